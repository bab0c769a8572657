`timescale 1ns/1ps

module scan_reset_tb;
  import scan_shift_setup_pkg::*;

  localparam time HALF_PERIOD = 5ns;
  localparam int RESET_CYCLES = 8;
  localparam int READY_LIMIT = 1000;
  localparam int ACCEPT_LIMIT = 20;
  localparam int DECISION_LIMIT = 100;
  localparam logic [47:0] COMMAND_LBA = 48'h0;
  localparam logic [23:0] COMMAND_POINTER = 24'h00_5a3;
  localparam logic [15:0] COMMAND_TAG = 16'h3c5a;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic ready;
  logic cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic dec_ready = 1'b0;
  logic dec_valid;
  logic [95:0] dec_data;

  bit pattern [CHAINS][CYCLES];
  int first_known [CHAINS];
  int seen_invert [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  scan_shift_dut dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ready(ready),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .dec_ready(dec_ready),
    .dec_valid(dec_valid),
    .dec_data(dec_data)
  );

  int misses = 0;

  // inputs change while clk is low, and outputs are sampled 1 ns before the rising edge
  task automatic settle();
    #(HALF_PERIOD - 1ns);
  endtask

  task automatic clock();
    #1ns clk = 1'b1;
    #(HALF_PERIOD) clk = 1'b0;
  endtask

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

  task automatic load();
    scan_en = 1'b1;
    for (int cycle = 0; cycle < RELOAD; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = LOAD[chain][cycle];
      settle();
      clock();
    end
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // both resets as the integration notes give them, with no functional edge between the shift and the reset
  task automatic reset_core();
    int waited;
    bit seen;
    if (!SKIP_CORE_RESET)
      rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      settle();
      clock();
    end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (waited = 0; waited < READY_LIMIT; waited++) begin
      settle();
      seen = ready === 1'b1;
      clock();
      if (seen)
        break;
    end
    if (!seen) begin
      $display("MISS ready is %b %0d cycles after the reset", ready, READY_LIMIT);
      misses++;
    end else begin
      $display("reset: %s%s, ready %0d cycles after release",
               SKIP_CORE_RESET ? "rst_n held high" : $sformatf("rst_n low for %0d cycles", RESET_CYCLES),
               REGISTER_PORT ? $sformatf(", reg_rst_n low for %0d cycles", RESET_CYCLES) : "", waited);
    end
  endtask

  // each chain is reloaded as it unloads, so that the command after the next reset meets the same state
  task automatic unload();
    int misread [CHAINS];
    int checked [CHAINS];
    scan_en = 1'b1;
    for (int cycle = 0; cycle < RELOAD; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = LOAD[chain][cycle];
      settle();
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!CHECKED[chain][cycle])
          continue;
        checked[chain]++;
        if (scan_out[chain] !== UNLOAD[chain][cycle]) begin
          $display("unload chain %0d cycle %0d read %b", chain, cycle, scan_out[chain]);
          misread[chain]++;
        end
      end
      clock();
    end
    scan_en = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("unload chain %0d: %0d flops checked, %0d wrong", chain, checked[chain], misread[chain]);
      misses += misread[chain] != 0;
    end
  endtask

  // the state the reset left, but with every valid flop set, as a shift after the reset would leave it
  task automatic revive();
    bit seen [CHAINS][RELOAD];
    int delay;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < RELOAD; cycle++) begin
      settle();
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        delay = RELOAD - LENGTH[chain];
        if (VALID[chain][cycle])
          scan_in[chain] = LOAD[chain][cycle];
        else if (cycle >= delay && delay >= 0 && LENGTH[chain] > 0 && INVERT[chain] >= 0)
          scan_in[chain] = seen[chain][cycle - delay] ^ INVERT[chain][0];
        else
          scan_in[chain] = 1'b0;
      end
      clock();
    end
    scan_en = 1'b0;
    scan_in = '0;
    $display("reset then shift: every valid flop set, the rest kept");
  endtask

  function automatic logic [127:0] command_word(logic [1:0] opcode, logic [47:0] lba, logic [23:0] pointer,
                                                logic [15:0] tag);
    return {33'd0, tag, pointer, lba, 5'd0, opcode};
  endfunction

  // one command and its first decision, which must match expected in every field but the slot
  task automatic command(string what, string outcome, logic [127:0] word, logic [95:0] expected);
    int waited;
    bit seen;
    logic [95:0] decision;
    cmd_data = word;
    cmd_valid = 1'b1;
    for (waited = 0; waited < ACCEPT_LIMIT; waited++) begin
      settle();
      seen = ready === 1'b1;
      clock();
      if (seen)
        break;
    end
    cmd_valid = 1'b0;
    cmd_data = '0;
    if (!seen) begin
      $display("MISS %s not accepted in %0d cycles", what, ACCEPT_LIMIT);
      misses++;
      return;
    end

    for (waited = 0; waited < DECISION_LIMIT; waited++) begin
      settle();
      seen = dec_valid === 1'b1;
      decision = dec_data;
      clock();
      if (seen)
        break;
    end
    expected[13:4] = decision[13:4];
    if (!seen) begin
      $display("MISS no decision %0d cycles after the %s, which must be %s", DECISION_LIMIT, what, outcome);
      misses++;
    end else if ($isunknown(decision) || decision !== expected) begin
      $display("MISS first decision of the %s is %h, expected %h (%s) in slot %0d", what, decision, expected,
               outcome, decision[13:4]);
      misses++;
    end else begin
      $display("reset then command: %s %s in slot %0d, decision %h after %0d cycles", what, outcome, decision[13:4],
               decision, waited);
    end
  endtask

  // a write of block 0 must issue and a read of it behind the write must forward from it; entries revived in
  // set 0 of bank 0 would hold the write or fill the set, so that the read does not forward
  task automatic write_then_read();
    dec_ready = 1'b1;
    command("write of block 0", "issued", command_word(2'd1, COMMAND_LBA, COMMAND_POINTER, COMMAND_TAG),
            {34'd0, 1'b0, 5'd0, 24'd0, 2'd1, COMMAND_TAG, 10'd0, 1'b0, 1'b0, 2'd0});
    command("read of block 0", "forwarded from the write", command_word(2'd0, COMMAND_LBA, 24'd0, ~COMMAND_TAG),
            {34'd0, 1'b0, 5'd0, COMMAND_POINTER, 2'd0, ~COMMAND_TAG, 10'd0, 1'b0, 1'b0, 2'd1});
    dec_ready = 1'b0;
  endtask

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

    if (RESET) begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      load();
      reset_core();
      unload();
      if (COMMAND) begin
        reset_core();
        if (REVIVE)
          revive();
        write_then_read();
      end
    end

    if (failed == 0 && misses == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d of %0d chains, %0d misses after the flush", failed, CHAINS, misses);
    $finish;
  end

endmodule
