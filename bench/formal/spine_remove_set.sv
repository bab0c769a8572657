module spine_remove_set
  import ocu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             issue_remove,
  input  logic             issue_replay,
  input  logic             issue_command,
  input  logic [3:0]       bank_issue,
  input  logic [3:0]       source_remove,
  input  logic [3:0]       source_replay,
  input  logic [3:0]       source_command,
  input  logic [9:0]       remove_slot,
  input  logic [18:0]      remove_location,
  input  logic             remove_fold_valid,
  input  logic [9:0]       remove_fold_slot,
  input  logic [9:0]       replay_slot,
  input  logic [18:0]      replay_location,
  input  logic [15:0]      replay_tag,
  input  logic [1:0]       replay_opcode,
  input  logic [1:0]       command_opcode,
  input  logic [1:0]       command_bank,
  input  logic             command_pair,
  input  logic [3:0][7:0]  command_bank_set,
  input  logic [32:0]      command_tag0,
  input  logic             command_tag_carry,
  input  logic [4:0]       command_first,
  input  logic [4:0]       command_last0,
  input  logic [4:0]       command_last1,
  input  logic [23:0]      command_pointer,
  input  logic [15:0]      command_piece_tag,
  input  logic [9:0]       command_slot
);

  `define SPINE_OUTPUTS \
    logic [3:0]       txn_valid; \
    logic [3:0][1:0]  txn_kind; \
    logic [3:0][7:0]  txn_set; \
    logic [3:0][32:0] txn_tag; \
    logic [3:0][4:0]  txn_first; \
    logic [3:0][4:0]  txn_last; \
    logic [3:0][4:0]  txn_start; \
    logic [3:0]       txn_cont; \
    logic [3:0]       txn_pair; \
    logic [3:0][1:0]  txn_opcode; \
    logic [3:0][9:0]  txn_slot; \
    logic [3:0]       txn_fold_valid; \
    logic [3:0][9:0]  txn_fold_slot; \
    logic             side_valid; \
    logic [1:0]       side_kind; \
    logic [9:0]       side_slot; \
    logic [15:0]      side_piece_tag; \
    logic [1:0]       side_opcode; \
    logic [23:0]      side_pointer; \
    logic [18:0]      side_location; \
    logic             side_fold_valid; \
    logic [9:0]       side_fold_slot; \
    logic             busy; \
    logic [3:0][76:0] txn; \
    logic [84:0]      side; \
    assign txn = {txn_valid, txn_kind, txn_set, txn_tag, txn_first, txn_last, txn_start, txn_cont, txn_pair, \
                  txn_opcode, txn_slot, txn_fold_valid, txn_fold_slot}; \
    assign side = {side_valid, side_kind, side_slot, side_piece_tag, side_opcode, side_pointer, side_location, \
                   side_fold_valid, side_fold_slot};

  if (1) begin : original
    `SPINE_OUTPUTS
    ocu_spine u_spine (.*);
  end

  if (1) begin : mutant
    `SPINE_OUTPUTS
    ocu_spine_mutant u_spine (.*);
  end

  // a reset first; the side pipeline has no reset and fills in six cycles
  logic [3:0] cycles = '0;

  always @(posedge clk) begin
    if (cycles != 4'd15)
      cycles <= cycles + 4'd1;
  end

  always_comb begin
    if (cycles == '0)
      assume (!reset_n);
  end

  // a location word names the same set in both granules unless its first granule is in bank 3
`ifndef ANY_LOCATION
  always_comb begin
    if (remove_location[1:0] != 2'd3)
      assume (remove_location[9:2] == remove_location[17:10]);
  end
`endif

  always @(posedge clk) begin
    if (cycles != '0) begin
      assert (original.txn == mutant.txn);
      assert (original.busy == mutant.busy);
    end
    if (cycles > 4'd6)
      assert (original.side == mutant.side);
  end

  // the changed compare is reached: a remove at bank 1 whose first granule is in bank 0 or 1
  always @(posedge clk) begin
    cover (reset_n && source_remove[1] && remove_location[1] == 1'b0 && remove_location[9:2] != 8'd0);
  end

endmodule
