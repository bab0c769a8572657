`timescale 1ns/1ps

module reset_tb;

  localparam time CLK_HALF = 0.625ns;
  localparam time REG_HALF = 5ns;
  localparam int RESET_REG_CYCLES = 6;
  localparam int INIT_LIMIT = 1000;
  localparam int ACK_LIMIT = 20;
  localparam int DECISION_LIMIT = 100;
  localparam int REPORT_LIMIT = 20;
  localparam logic [7:0] STATUS = 8'h04;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic reg_rst_n = 1'bx;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = 'x;
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [95:0] dec_data;
  logic cpl_valid = 1'b0;
  logic cpl_ready;
  logic [9:0] cpl_slot = 'x;
  logic reg_req = 1'b0;
  logic reg_we = 1'bx;
  logic [7:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  jersey_ocu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_slot(cpl_slot),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #CLK_HALF clk = ~clk;

  // reg_clk is kept off the clk grid
  initial begin
    #1.37ns;
    forever #REG_HALF reg_clk = ~reg_clk;
  end

  bit core_watch = 1'b0;
  bit reg_watch = 1'b0;
  int errors = 0;
  int core_cycles = 0;
  int reg_cycles = 0;

  function automatic void miss(string what);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISS at %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic void check_core(string when);
    if (rst_n === 1'b0) begin
      if (cmd_ready !== 1'b0 || cpl_ready !== 1'b0 || dec_valid !== 1'b0)
        miss($sformatf("%s, rst_n low: cmd_ready %b cpl_ready %b dec_valid %b", when, cmd_ready, cpl_ready,
                       dec_valid));
    end else begin
      if ($isunknown({cmd_ready, cpl_ready, dec_valid}))
        miss($sformatf("%s: cmd_ready %b cpl_ready %b dec_valid %b", when, cmd_ready, cpl_ready, dec_valid));
      if (dec_valid === 1'b1 && $isunknown(dec_data))
        miss($sformatf("%s: dec_data %h with dec_valid high", when, dec_data));
    end
  endfunction

  function automatic void check_port(string when);
    if (reg_rst_n === 1'b0) begin
      if (reg_ack !== 1'b0)
        miss($sformatf("%s, reg_rst_n low: reg_ack %b", when, reg_ack));
    end else begin
      if ($isunknown(reg_ack))
        miss($sformatf("%s: reg_ack %b", when, reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        miss($sformatf("%s: reg_rdata %h with reg_ack high", when, reg_rdata));
    end
  endfunction

  // outputs are sampled in the middle of each cycle, and watched for any change while a reset is low
  always @(negedge clk) begin
    if (core_watch) begin
      core_cycles++;
      check_core($sformatf("clk cycle %0d", core_cycles));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_watch) begin
      reg_cycles++;
      check_port($sformatf("reg_clk cycle %0d", reg_cycles));
    end
  end

  always @(cmd_ready or cpl_ready or dec_valid) begin
    if (core_watch && rst_n === 1'b0)
      check_core("change");
  end

  always @(reg_ack) begin
    if (reg_watch && reg_rst_n === 1'b0)
      check_port("change");
  end

  function automatic logic [127:0] read_command(logic [47:0] lba, logic [15:0] tag);
    return {33'd0, tag, 24'd0, lba, 5'd0, 2'd0};
  endfunction

  initial begin
    int wait_cycles;
    int init_cycles;

    #0.2ns;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_watch = 1'b1;
    reg_watch = 1'b1;
    #100ps;
    check_core("100 ps after assertion");
    check_port("100 ps after assertion");

    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    #1.7ns;
    $display("rst_n held low for %0d clk and %0d reg_clk cycles", core_cycles, reg_cycles);
    rst_n = 1'b1;
    #3.1ns;
    reg_rst_n = 1'b1;

    init_cycles = 0;
    while (cmd_ready !== 1'b1 && init_cycles < INIT_LIMIT) begin
      @(negedge clk);
      init_cycles++;
    end
    if (cmd_ready !== 1'b1)
      miss($sformatf("cmd_ready still %b %0d clk cycles after rst_n rose", cmd_ready, INIT_LIMIT));
    else
      $display("cmd_ready rose %0d clk cycles after rst_n rose", init_cycles);
    wait_cycles = 0;
    while (cpl_ready !== 1'b1 && wait_cycles < INIT_LIMIT) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (cpl_ready !== 1'b1)
      miss($sformatf("cpl_ready still %b after initialization", cpl_ready));

    // STATUS through the register port
    @(negedge reg_clk);
    reg_addr = STATUS;
    reg_we = 1'b0;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < ACK_LIMIT) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1)
      miss($sformatf("reg_ack still %b %0d reg_clk cycles after reg_req", reg_ack, ACK_LIMIT));
    else if (reg_rdata[0] !== 1'b1)
      miss($sformatf("STATUS reads %h after initialization", reg_rdata));
    reg_req = 1'b0;
    reg_addr = 'x;
    reg_we = 1'bx;
    repeat (4) @(negedge reg_clk);

    // one read, and its decision
    @(negedge clk);
    dec_ready = 1'b1;
    cmd_data = read_command(48'h100, 16'h1234);
    cmd_valid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (cmd_ready !== 1'b1 && wait_cycles < ACK_LIMIT);
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_data = 'x;
    wait_cycles = 0;
    while (dec_valid !== 1'b1 && wait_cycles < DECISION_LIMIT) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (dec_valid !== 1'b1)
      miss($sformatf("no decision %0d clk cycles after the command", DECISION_LIMIT));
    else
      $display("decision %h after %0d clk cycles", dec_data, wait_cycles);
    repeat (20) @(negedge clk);

    $display("checked %0d clk and %0d reg_clk cycles from reset assertion", core_cycles, reg_cycles);
    if (errors == 0)
      $display("RESET PASS");
    else
      $error("RESET FAIL: %0d misses", errors);
    $finish;
  end

endmodule
