`timescale 1ns/1ps

module scan_shift_tb;
  import scan_shift_setup_pkg::*;

  localparam time HALF_PERIOD = 5ns;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][CYCLES];
  int first_known [CHAINS];
  int seen_invert [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  scan_shift_dut dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // each chain gets its own sequence, so crossed chains show
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[7];
      end
      first_known[chain] = -1;
      seen_invert[chain] = -1;
      first_wrong[chain] = -1;
    end
  endfunction

  // before the edge of a cycle the chain has shifted that many times, so its last flop holds the bit
  // driven LENGTH cycles earlier; until then it still holds the unknown start state
  function automatic void check(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic out = scan_out[chain];
      logic expected = 1'bx;
      if (first_known[chain] < 0 && !$isunknown(out)) begin
        first_known[chain] = cycle;
        if (LENGTH[chain] >= 0 && cycle >= LENGTH[chain])
          seen_invert[chain] = out ^ pattern[chain][cycle - LENGTH[chain]];
      end
      if (LENGTH[chain] < 0)
        continue;
      if (cycle >= LENGTH[chain] && INVERT[chain] >= 0)
        expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain][0];
      else if (cycle >= LENGTH[chain] && seen_invert[chain] >= 0)
        expected = pattern[chain][cycle - LENGTH[chain]] ^ seen_invert[chain][0];
      if (out !== expected) begin
        wrong[chain]++;
        if (first_wrong[chain] < 0)
          first_wrong[chain] = cycle;
      end
    end
  endfunction

  initial begin
    int failed;
    bit good;
    failed = 0;
    make_patterns();
    scan_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(HALF_PERIOD - 1ns);
      check(cycle);
      #1ns clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      good = LENGTH[chain] >= 0 && first_known[chain] == LENGTH[chain] && wrong[chain] == 0
             && (INVERT[chain] < 0 || seen_invert[chain] == INVERT[chain]);
      $display("chain %0d: first bit out after %0d shifts, expected %0d, inversion seen %0d, expected %0d, %0d of %0d bits wrong (first at %0d): %s",
               chain, first_known[chain], LENGTH[chain], seen_invert[chain], INVERT[chain], wrong[chain], CYCLES,
               first_wrong[chain], good ? "PASS" : "FAIL");
      failed += !good;
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
