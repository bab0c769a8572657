module ocu_bank_valid_array
  import ocu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [SET_WIDTH-1:0] read_set,
  output logic [WAYS-1:0] read_valid,
  input  logic [15:0] write_high,
  input  logic [15:0] write_low,
  input  logic [WAYS-1:0] write_valid
);

  localparam int SETS = 1 << SET_WIDTH;

  logic [WAYS-1:0] valid_q [SETS];

  // the written set comes as two one-hot halves of its number, so that each set's enable is one gate deep;
  // synthesis turns the enables into clock gates, which the reset opens too and wins over a write
  for (genvar s = 0; s < SETS; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q[s] <= '0;
      end else if (write_high[s / 16] && write_low[s % 16]) begin
        valid_q[s] <= write_valid;
      end
    end
  end

  assign read_valid = valid_q[read_set];

  one_high_half: assert property (@(negedge clk) disable iff (reset) $onehot0(write_high));
  one_low_half: assert property (@(negedge clk) disable iff (reset) |write_high |-> $onehot(write_low));

endmodule
