module set_memory_sweep
  import ocu_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic read_request,
  input logic [SET_WIDTH-1:0] read_set,
  input logic write_request,
  input logic [SET_WIDTH-1:0] write_set,
  input way_entry_t [WAYS-1:0] write_row,
  input logic [SET_WIDTH-1:0] row
);

  `define SET_MEMORY_OUTPUTS \
    way_entry_t [WAYS-1:0] read_row; \
    way_entry_t [WAYS-1:0] captured_row; \
    logic init_done;

  if (1) begin : original
    `SET_MEMORY_OUTPUTS
    ocu_bank_set_memory u_set_memory (.*, .scan_en(1'b0));
  end

  if (1) begin : mutant
    `SET_MEMORY_OUTPUTS
    ocu_bank_set_memory_mutant u_set_memory (.*, .scan_en(1'b0));
  end

  // one row, picked freely and held, and whether its last write since reset was all zeros
  logic [SET_WIDTH-1:0] previous_row;
  logic original_zero;
  logic mutant_zero;
  logic was_done;

  // inputs as the bank pipeline drives them
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // the sweep depends on nothing but the reset, so one bounded run from a reset in any state covers
  // every sweep; after it, the two copies must stay in step without another reset
`ifdef AFTER_SWEEP
  always_comb begin
    assume (!reset);
    if (!started) begin
      assume (original.init_done && mutant.init_done);
      assume (!original.u_set_memory.sweep_active && !mutant.u_set_memory.sweep_active);
      assume (original.u_set_memory.macro_enable == mutant.u_set_memory.macro_enable);
      assume (original.u_set_memory.macro_write == mutant.u_set_memory.macro_write);
      assume (original.u_set_memory.macro_set == mutant.u_set_memory.macro_set);
      assume (original.u_set_memory.read_done == mutant.u_set_memory.read_done);
    end
  end
`else
  always_comb begin
    if (!started)
      assume (reset);
  end
`endif

  always_comb begin
    if (!original.init_done)
      assume (!read_request && !write_request && write_row == '0);
    assume (!(read_request && write_request));
  end

  always @(posedge clk) begin
    previous_row <= row;
  end

  always_comb begin
    if (started)
      assume (row == previous_row);
  end

  always @(posedge clk) begin
    was_done <= original.init_done;
    if (reset) begin
      original_zero <= 1'b0;
      mutant_zero <= 1'b0;
    end else begin
      if (original.u_set_memory.macro_enable && original.u_set_memory.macro_write
          && original.u_set_memory.macro_set == row)
        original_zero <= write_row == '0;
      if (mutant.u_set_memory.macro_enable && mutant.u_set_memory.macro_write
          && mutant.u_set_memory.macro_set == row)
        mutant_zero <= write_row == '0;
    end
  end

  // macro pins, capture enable and init_done
  always @(posedge clk) begin
    if (started) begin
      assert (original.init_done == mutant.init_done);
      assert (original.u_set_memory.sweep_active == mutant.u_set_memory.sweep_active);
      assert (original.u_set_memory.macro_enable == mutant.u_set_memory.macro_enable);
      assert (original.u_set_memory.macro_write == mutant.u_set_memory.macro_write);
      assert (original.u_set_memory.read_done == mutant.u_set_memory.read_done);
      if (original.u_set_memory.macro_enable && !original.init_done)
        assert (original.u_set_memory.macro_write);
      if (original.init_done) begin
        assert (!original.u_set_memory.sweep_active);
        assert (original.u_set_memory.macro_set == mutant.u_set_memory.macro_set);
      end
      if (original.init_done && !was_done)
        assert (original_zero && mutant_zero);
    end
  end

endmodule
