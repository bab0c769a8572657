module ocu_bank_set_memory
  import ocu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic read_request,
  input  logic [SET_WIDTH-1:0] read_set,
  input  logic write_request,
  input  logic [SET_WIDTH-1:0] write_set,
  input  way_entry_t [WAYS-1:0] write_row,
  output way_entry_t [WAYS-1:0] read_row,
  output way_entry_t [WAYS-1:0] captured_row,
  output logic init_done
);

  localparam int MACROS = WAYS / 2;

  // reset sweep
  logic sweep_active;
  logic [SET_WIDTH-1:0] sweep_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
      init_done <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_set <= sweep_set + 1'b1;
        sweep_active <= sweep_set != '1;
      end
      init_done <= !sweep_active;
    end
  end

  // macro controls, straight from flops
  logic macro_enable;
  logic macro_write;
  logic [SET_WIDTH-1:0] macro_set;
  logic read_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      read_done <= 1'b0;
    end else begin
      macro_enable <= sweep_active || read_request || write_request;
      macro_write <= sweep_active || write_request;
      read_done <= macro_enable && !macro_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      macro_set <= sweep_set;
    end else if (write_request) begin
      macro_set <= write_set;
    end else begin
      macro_set <= read_set;
    end
  end

  // macros and capture flops at the pin row
  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    logic [127:0] read_word;
    logic [127:0] captured_word;
    logic capture_clk;

    ocu_sram_256x128 u_sram (
      .clk(clk),
      .enable(macro_enable),
      .write_enable(macro_write),
      .address(macro_set),
      .write_data({write_row[2*k+1], write_row[2*k]}),
      .read_data(read_word)
    );

    ocu_clock_gate u_capture_gate (
      .clk(clk),
      .enable(read_done),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured_word <= read_word;
    end

    assign read_row[2*k] = read_word[63:0];
    assign read_row[2*k+1] = read_word[127:64];
    assign captured_row[2*k] = captured_word[63:0];
    assign captured_row[2*k+1] = captured_word[127:64];
  end

  // checks sample on the falling edge, since a partition's reset synchronizer
  // whose input starts low is reset only at the first rising edge, where a check
  // would see the random start state
  // the sweep writes whatever write_row carries, which the pipeline holds at zero until its first write
  sweep_row_zero: assert property (@(negedge clk) disable iff (reset) macro_write && !init_done |-> write_row == '0);
  read_write_apart: assert property (@(negedge clk) disable iff (reset) !(read_request && write_request));
  no_access_in_sweep: assert property (@(negedge clk) disable iff (reset) sweep_active |-> !(read_request || write_request));

endmodule
