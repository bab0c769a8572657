package jersey_ocu_tb_pkg;

  localparam int SLOTS = 1024;
  localparam int WAYS = 10;
  localparam logic [31:0] CONFIG_VALUE = 32'h0400_000A;

  // opcodes and verdicts
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_TRIM = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;
  localparam logic [1:0] V_ISSUE = 2'd0;
  localparam logic [1:0] V_FORWARD = 2'd1;
  localparam logic [1:0] V_HOLD = 2'd2;
  localparam logic [1:0] V_ZERO = 2'd3;

  // register map
  localparam logic [7:0] R_CONTROL = 8'h00;
  localparam logic [7:0] R_STATUS = 8'h04;
  localparam logic [7:0] R_ERRORS = 8'h08;
  localparam logic [7:0] R_COMMANDS = 8'h0C;
  localparam logic [7:0] R_COMPLETIONS = 8'h10;
  localparam logic [7:0] R_FORWARDS = 8'h14;
  localparam logic [7:0] R_HOLDS = 8'h18;
  localparam logic [7:0] R_REJECTS = 8'h1C;
  localparam logic [7:0] R_DROPPED = 8'h20;
  localparam logic [7:0] R_OCCUPANCY = 8'h24;
  localparam logic [7:0] R_CONFIG = 8'h28;

  // sticky error bits
  localparam logic [3:0] E_RESERVED = 4'b0001;
  localparam logic [3:0] E_FREE = 4'b0010;
  localparam logic [3:0] E_HELD = 4'b0100;
  localparam logic [3:0] E_DUPLICATE = 4'b1000;

  // piece states in the scoreboard
  localparam int ST_NONE = 0;
  localparam int ST_FLIGHT = 1;
  localparam int ST_HELD = 2;
  localparam int ST_FINAL = 3;
  localparam int ST_COMPLETING = 4;
  localparam int ST_RETIRED = 5;
  localparam int ST_REJECTED = 6;
  localparam int ST_LOST = 7;

  function automatic logic [127:0] command_word(logic [1:0] op, logic [47:0] lba, int count,
                                                logic [23:0] pointer, logic [15:0] tag,
                                                logic [32:0] filler);
    logic [127:0] word;
    logic [4:0] length;
    length = 5'(count - 1);
    word = '0;
    word[1:0] = op;
    word[6:2] = length;
    word[54:7] = lba;
    word[78:55] = pointer;
    word[94:79] = tag;
    word[127:95] = filler;
    return word;
  endfunction

  function automatic logic [42:0] granule_of(logic [47:0] lba);
    return lba[47:5];
  endfunction

  function automatic logic [1:0] bank_of(logic [42:0] granule);
    return granule[1:0];
  endfunction

  function automatic logic [7:0] set_of(logic [42:0] granule);
    return granule[9:2] ^ granule[17:10];
  endfunction

  // blocks of a piece that fall in its first granule
  function automatic int first_part(logic [47:0] lba, int count);
    int room;
    room = 32 - int'(lba[4:0]);
    return (count < room) ? count : room;
  endfunction

  // block ranges are taken modulo 2^48, so the wrap counts as adjacency
  function automatic bit ranges_overlap(logic [47:0] a_lba, int a_count,
                                        logic [47:0] b_lba, int b_count);
    logic [47:0] a_to_b;
    logic [47:0] b_to_a;
    if (a_count <= 0 || b_count <= 0)
      return 1'b0;
    a_to_b = b_lba - a_lba;
    b_to_a = a_lba - b_lba;
    return (a_to_b < 48'(a_count)) || (b_to_a < 48'(b_count));
  endfunction

  function automatic bit range_covers(logic [47:0] outer_lba, int outer_count,
                                      logic [47:0] inner_lba, int inner_count);
    logic [47:0] distance;
    distance = inner_lba - outer_lba;
    return (distance < 48'(outer_count)) && (distance + 48'(inner_count) <= 48'(outer_count));
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      OP_READ: return "read";
      OP_WRITE: return "write";
      OP_TRIM: return "trim";
      default: return "reserved";
    endcase
  endfunction

  function automatic string state_name(int state);
    case (state)
      ST_FLIGHT: return "in-flight";
      ST_HELD: return "held";
      ST_FINAL: return "final";
      ST_COMPLETING: return "completing";
      ST_RETIRED: return "retired";
      ST_REJECTED: return "rejected";
      ST_LOST: return "lost-to-reset";
      default: return "none";
    endcase
  endfunction

endpackage
