module ocu_bank_valid_array
  import ocu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [SET_WIDTH-1:0] read_set,
  output logic [WAYS-1:0] read_valid,
  input  logic write_enable,
  input  logic [SET_WIDTH-1:0] write_set,
  input  logic [WAYS-1:0] write_valid
);

  localparam int SETS = 1 << SET_WIDTH;

  logic [WAYS-1:0] valid_q [SETS];

  // one enable a set, which synthesis turns into a clock gate; reset opens every gate and wins over a write
  for (genvar s = 0; s < SETS; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q[s] <= '0;
      end else if (write_enable && write_set == SET_WIDTH'(s)) begin
        valid_q[s] <= write_valid;
      end
    end
  end

  assign read_valid = valid_q[read_set];

endmodule
