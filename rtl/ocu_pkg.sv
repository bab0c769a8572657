package ocu_pkg;

  // sizing
  localparam int WAYS = 10;
  localparam int RESULT_QUEUE_DEPTH = 16;
  localparam int CPL_QUEUE_DEPTH = 4;
  localparam int DECISION_QUEUE_DEPTH = 20;
  localparam int DECISION_CREDIT_BITS = $clog2(DECISION_QUEUE_DEPTH + 1);
  localparam int FIRST_WINDOW = 13;

  // field widths
  localparam int SLOT_WIDTH = 10;
  localparam int TAG_WIDTH = 33;
  localparam int POINTER_WIDTH = 24;
  localparam int PIECE_TAG_WIDTH = 16;
  localparam int LOCATION_WIDTH = 19;
  localparam int SET_WIDTH = 8;
  localparam int BLOCK_WIDTH = 5;
  localparam int RANK_WIDTH = 4;
  localparam int USED_WIDTH = 4;

  // opcodes
  localparam logic [1:0] OPCODE_READ = 2'd0;
  localparam logic [1:0] OPCODE_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_TRIM = 2'd2;
  localparam logic [1:0] OPCODE_RESERVED = 2'd3;

  // transaction kinds
  localparam logic [1:0] KIND_INSERT = 2'd0;
  localparam logic [1:0] KIND_REMOVE = 2'd1;
  localparam logic [1:0] KIND_REPLAY = 2'd2;

  // result codes
  localparam logic [1:0] CODE_CLEAR = 2'd0;
  localparam logic [1:0] CODE_FORWARD = 2'd1;
  localparam logic [1:0] CODE_HOLD = 2'd2;
  localparam logic [1:0] CODE_ZERO_FILL = 2'd3;

  // index way entry, two per macro word
  typedef struct packed {
    logic [1:0] spare;
    logic [TAG_WIDTH-1:0] tag;
    logic [RANK_WIDTH-1:0] rank;
    logic [SLOT_WIDTH-1:0] slot;
    logic pair;
    logic cont;
    logic [BLOCK_WIDTH-1:0] length;
    logic [BLOCK_WIDTH-1:0] offset;
    logic [1:0] opcode;
    logic valid;
  } way_entry_t;

endpackage
