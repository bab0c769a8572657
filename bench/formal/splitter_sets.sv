module splitter_sets (
  input logic [94:0] command
);

  logic [1:0]  opcode;
  logic [1:0]  bank;
  logic        pair;
  logic [3:0]  bank_mask;
  logic [3:0][7:0] bank_set;
  logic [32:0] tag0;
  logic        tag_carry;
  logic [4:0]  first;
  logic [4:0]  last0;
  logic [4:0]  last1;
  logic [23:0] pointer;
  logic [15:0] piece_tag;

  ocu_splitter u_splitter (.*);

  // the location word of a piece is {pair, bank_set[bank + 1], bank_set[bank], bank}
  always_comb begin
`ifdef ANY_BANK
    assert (bank_set[bank] == bank_set[bank + 2'd1]);
`else
    if (bank != 2'd3)
      assert (bank_set[bank] == bank_set[bank + 2'd1]);
`endif
  end

endmodule
