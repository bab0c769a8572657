module ocu_spine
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
  input  logic [9:0]       command_slot,

  output logic [3:0]       txn_valid,
  output logic [3:0][1:0]  txn_kind,
  output logic [3:0][7:0]  txn_set,
  output logic [3:0][32:0] txn_tag,
  output logic [3:0][4:0]  txn_first,
  output logic [3:0][4:0]  txn_last,
  output logic [3:0][4:0]  txn_start,
  output logic [3:0]       txn_cont,
  output logic [3:0]       txn_pair,
  output logic [3:0][1:0]  txn_opcode,
  output logic [3:0][9:0]  txn_slot,
  output logic [3:0]       txn_fold_valid,
  output logic [3:0][9:0]  txn_fold_slot,

  output logic             side_valid,
  output logic [1:0]       side_kind,
  output logic [9:0]       side_slot,
  output logic [15:0]      side_piece_tag,
  output logic [1:0]       side_opcode,
  output logic [23:0]      side_pointer,
  output logic [18:0]      side_location,
  output logic             side_fold_valid,
  output logic [9:0]       side_fold_slot,
  output logic             busy
);

  localparam logic [1:0] KIND_REJECT = 2'd3;
  localparam int SIDE_BITS = 84;
  localparam int SIDE_STAGES = 6;

  logic [32:0]          command_tag1;
  logic [7:0]           command_set0;
  logic [7:0]           command_set1;
  logic                 command_reserved;
  logic [SIDE_BITS-1:0] side_in;
  logic [SIDE_BITS-1:0] side_data [SIDE_STAGES];
  logic [SIDE_STAGES-1:0] side_stage_valid;

  assign command_tag1 = command_tag0 + 33'(command_tag_carry);
  assign command_reserved = command_opcode == OPCODE_RESERVED;
  assign command_set0 = command_bank_set[command_bank];
  assign command_set1 = command_bank_set[command_bank + 2'd1];

  // crossbar: each bank loads from the one head that owns it, the scheduler decides the valid
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      txn_valid <= '0;
      txn_kind <= '0;
      txn_set <= '0;
      txn_tag <= '0;
      txn_first <= '0;
      txn_last <= '0;
      txn_start <= '0;
      txn_cont <= '0;
      txn_pair <= '0;
      txn_opcode <= '0;
      txn_slot <= '0;
      txn_fold_valid <= '0;
      txn_fold_slot <= '0;
    end else begin
      txn_valid <= bank_issue;
      for (int k = 0; k < 4; k++) begin
        if (source_remove[k]) begin
          txn_kind[k] <= KIND_REMOVE;
          txn_set[k] <= (2'(k) == remove_location[1:0]) ? remove_location[9:2] : remove_location[17:10];
          txn_tag[k] <= '0;
          txn_first[k] <= '0;
          txn_last[k] <= '0;
          txn_start[k] <= '0;
          txn_cont[k] <= 1'b0;
          txn_pair[k] <= 1'b0;
          txn_opcode[k] <= '0;
          txn_slot[k] <= remove_slot;
          txn_fold_valid[k] <= remove_fold_valid;
          txn_fold_slot[k] <= remove_fold_slot;
        end else if (source_replay[k]) begin
          txn_kind[k] <= KIND_REPLAY;
          txn_set[k] <= (2'(k) == replay_location[1:0]) ? replay_location[9:2] : replay_location[17:10];
          txn_tag[k] <= '0;
          txn_first[k] <= '0;
          txn_last[k] <= '0;
          txn_start[k] <= '0;
          txn_cont[k] <= 1'b0;
          txn_pair[k] <= 1'b0;
          txn_opcode[k] <= '0;
          txn_slot[k] <= replay_slot;
          txn_fold_valid[k] <= 1'b0;
          txn_fold_slot[k] <= '0;
        end else if (source_command[k]) begin
          txn_kind[k] <= KIND_INSERT;
          txn_set[k] <= command_bank_set[k];
          txn_tag[k] <= (2'(k) == command_bank) ? command_tag0 : command_tag1;
          txn_first[k] <= (2'(k) == command_bank) ? command_first : 5'd0;
          txn_last[k] <= (2'(k) == command_bank) ? command_last0 : command_last1;
          txn_start[k] <= command_first;
          txn_cont[k] <= 2'(k) != command_bank;
          txn_pair[k] <= command_pair;
          txn_opcode[k] <= command_opcode;
          txn_slot[k] <= command_slot;
          txn_fold_valid[k] <= 1'b0;
          txn_fold_slot[k] <= '0;
        end
      end
    end
  end

  // side data for the merge, delayed by the bank latency
  always_comb begin
    if (issue_remove) begin
      side_in = {KIND_REMOVE, remove_slot, 16'd0, 2'd0, 24'd0, remove_location, remove_fold_valid, remove_fold_slot};
    end else if (issue_replay) begin
      side_in = {KIND_REPLAY, replay_slot, replay_tag, replay_opcode, 24'd0, replay_location, 1'b0, 10'd0};
    end else if (command_reserved) begin
      side_in = {KIND_REJECT, 10'd0, command_piece_tag, command_opcode, 24'd0, 19'd0, 1'b0, 10'd0};
    end else begin
      side_in = {KIND_INSERT, command_slot, command_piece_tag, command_opcode, command_pointer,
                 command_pair, command_set1, command_set0, command_bank, 1'b0, 10'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_stage_valid <= '0;
    end else begin
      side_stage_valid <= {side_stage_valid[SIDE_STAGES-2:0], issue_remove | issue_replay | issue_command};
    end
  end

  always_ff @(posedge clk) begin
    side_data[0] <= side_in;
    for (int i = 1; i < SIDE_STAGES; i++) begin
      side_data[i] <= side_data[i - 1];
    end
  end

  assign side_valid = side_stage_valid[SIDE_STAGES-1];
  assign {side_kind, side_slot, side_piece_tag, side_opcode, side_pointer, side_location,
          side_fold_valid, side_fold_slot} = side_data[SIDE_STAGES-1];
  assign busy = side_stage_valid != '0;

  for (genvar k = 0; k < 4; k++) begin : g_check
    same_set_apart: assert property (@(posedge clk) disable iff (!reset_n)
      txn_valid[k] && $past(txn_valid[k], 1) |-> txn_set[k] != $past(txn_set[k], 1));
    read_clear_of_write: assert property (@(posedge clk) disable iff (!reset_n)
      txn_valid[k] |-> !($past(txn_valid[k], 3) && $past(txn_kind[k], 3) == KIND_INSERT));
  end

endmodule
