module ocu_wake
  import ocu_pkg::*;
(
  input  logic [1:0]  code,
  input  logic [9:0]  waiter,
  input  logic [15:0] tag,
  input  logic [1:0]  opcode,
  input  logic [56:0] blocker_record,
  input  logic [10:0] own_head,
  input  logic [42:0] own_body,
  input  logic [23:0] source_pointer,
  input  logic [4:0]  offset,

  output logic [56:0] pushed_blocker,
  output logic [28:0] pushed_link,
  output logic [56:0] released_record,
  output logic [61:0] release_decision
);

  localparam logic [2:0] STATE_DECIDED = 3'd2;

  logic forward;

  assign forward = code == CODE_FORWARD;

  // push: the waiter becomes the head, the old head its next
  assign pushed_blocker = {waiter, 1'b1, blocker_record[45:0]};
  assign pushed_link = {opcode, tag, blocker_record[56:46]};

  // release
  assign released_record = {own_head, STATE_DECIDED, own_body};
  assign release_decision = {1'b0,
                             forward ? offset : 5'd0,
                             forward ? source_pointer : 24'd0,
                             opcode,
                             tag,
                             waiter,
                             1'b0,
                             1'b1,
                             code};

endmodule
