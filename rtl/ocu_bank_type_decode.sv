module ocu_bank_type_decode
  import ocu_pkg::*;
(
  input  logic [1:0] piece_opcode,
  input  logic [1:0] entry_opcode,
  input  logic overlap,
  input  logic [BLOCK_WIDTH-1:0] piece_low,
  input  logic [BLOCK_WIDTH-1:0] piece_high,
  input  logic [BLOCK_WIDTH-1:0] entry_low,
  input  logic [BLOCK_WIDTH-1:0] entry_high,
  output logic [1:0] way_class
);

  logic covered;

  assign covered = (entry_low <= piece_low) && (piece_high <= entry_high);

  always_comb begin
    way_class = CODE_CLEAR;
    if (overlap) begin
      if (piece_opcode != OPCODE_READ) begin
        way_class = CODE_HOLD;
      end else if (entry_opcode == OPCODE_WRITE && covered) begin
        way_class = CODE_FORWARD;
      end else if (entry_opcode != OPCODE_READ) begin
        way_class = CODE_HOLD;
      end
    end
  end

endmodule
