module ocu_bank_compare
  import ocu_pkg::*;
(
  input  way_entry_t [WAYS-1:0] row,
  input  logic [1:0] kind,
  input  logic [TAG_WIDTH-1:0] insert_tag,
  input  logic [1:0] insert_opcode,
  input  logic [BLOCK_WIDTH-1:0] insert_offset,
  input  logic [BLOCK_WIDTH-1:0] insert_length,
  input  logic insert_cont,
  input  logic fold_valid,
  input  logic [WAYS-1:0] own_match,
  input  logic [WAYS-1:0] fold_match,
  input  logic [USED_WIDTH-1:0] valid_count,
  output logic [WAYS-1:0] insert_way,
  output logic [WAYS-1:0] clear_way,
  output logic found,
  output logic [1:0] code,
  output logic [SLOT_WIDTH-1:0] blocker,
  output logic [BLOCK_WIDTH-1:0] forward_offset,
  output logic fold_found,
  output logic fold_pair,
  output logic [USED_WIDTH-1:0] used,
  output logic nearly_full
);

  logic insert;
  logic remove;
  logic replay;
  logic [WAYS-1:0] valid;
  logic [WAYS-1:0] empty;
  logic [WAYS-1:0] first_empty;
  logic [WAYS-1:0] subject;
  logic [BLOCK_WIDTH-1:0] low [WAYS];
  logic [BLOCK_WIDTH-1:0] high [WAYS];
  logic [WAYS-1:0] above [WAYS];

  assign insert = kind == KIND_INSERT;
  assign remove = kind == KIND_REMOVE;
  assign replay = kind == KIND_REPLAY;

  // per way fields
  for (genvar i = 0; i < WAYS; i++) begin : g_way
    assign valid[i] = row[i].valid;
    assign low[i] = row[i].cont ? '0 : row[i].offset;
    assign high[i] = low[i] + row[i].length;
    for (genvar j = 0; j < WAYS; j++) begin : g_order
      assign above[i][j] = row[i].rank > row[j].rank;
    end
  end

  // free way pick, lowest index first
  assign empty = ~valid;
  assign first_empty = empty & (~empty + 1'b1);
  assign insert_way = insert ? first_empty : '0;

  // own entry, and the folded waiter once the completing entry is cleared
  assign clear_way = remove ? own_match : '0;
  assign subject = replay ? own_match : (remove && fold_valid) ? fold_match & ~own_match : '0;

  // the piece under test
  logic [TAG_WIDTH-1:0] subject_tag;
  logic [1:0] subject_opcode;
  logic [BLOCK_WIDTH-1:0] subject_low;
  logic [BLOCK_WIDTH-1:0] subject_high;
  logic subject_pair;

  always_comb begin
    subject_tag = '0;
    subject_opcode = '0;
    subject_low = '0;
    subject_high = '0;
    subject_pair = 1'b0;
    for (int i = 0; i < WAYS; i++) begin
      if (subject[i]) begin
        subject_tag |= row[i].tag;
        subject_opcode |= row[i].opcode;
        subject_low |= low[i];
        subject_high |= high[i];
        subject_pair |= row[i].pair;
      end
    end
  end

  logic [TAG_WIDTH-1:0] piece_tag;
  logic [1:0] piece_opcode;
  logic [BLOCK_WIDTH-1:0] piece_low;
  logic [BLOCK_WIDTH-1:0] piece_high;
  logic [BLOCK_WIDTH-1:0] insert_low;

  assign insert_low = insert_cont ? '0 : insert_offset;
  assign piece_tag = insert ? insert_tag : subject_tag;
  assign piece_opcode = insert ? insert_opcode : subject_opcode;
  assign piece_low = insert ? insert_low : subject_low;
  assign piece_high = insert ? insert_low + insert_length : subject_high;

  // older entries, conflict class and youngest conflict
  logic [WAYS-1:0] older;
  logic [WAYS-1:0] candidate;
  logic [WAYS-1:0] youngest;
  logic [1:0] way_class [WAYS];
  logic [BLOCK_WIDTH-1:0] distance [WAYS];

  for (genvar i = 0; i < WAYS; i++) begin : g_class
    logic overlap;

    assign older[i] = insert ? valid[i] : valid[i] && !clear_way[i] && |(subject & above[i]);
    assign overlap = low[i] <= piece_high && piece_low <= high[i];
    assign distance[i] = piece_low - row[i].offset;

    ocu_bank_type_decode u_type_decode (
      .piece_opcode(piece_opcode),
      .entry_opcode(row[i].opcode),
      .overlap(overlap),
      .piece_low(piece_low),
      .piece_high(piece_high),
      .entry_low(low[i]),
      .entry_high(high[i]),
      .way_class(way_class[i])
    );

    assign candidate[i] = older[i] && row[i].tag == piece_tag && way_class[i] != CODE_CLEAR;
    assign youngest[i] = candidate[i] && !(|(candidate & above[i]));
  end

  // result fields
  logic [BLOCK_WIDTH-1:0] youngest_distance;

  always_comb begin
    code = CODE_CLEAR;
    blocker = '0;
    youngest_distance = '0;
    for (int i = 0; i < WAYS; i++) begin
      if (youngest[i]) begin
        code |= way_class[i];
        blocker |= row[i].slot;
        youngest_distance |= distance[i];
      end
    end
  end

  assign forward_offset = code == CODE_FORWARD ? youngest_distance : '0;
  assign found = insert ? |first_empty : |own_match;
  assign fold_found = remove && |subject;
  assign fold_pair = remove && subject_pair;

  // occupancy after the transaction
  logic [USED_WIDTH-1:0] count_up;
  logic [USED_WIDTH-1:0] count_down;
  logic grow;
  logic shrink;

  assign count_up = valid_count + 1'b1;
  assign count_down = valid_count - 1'b1;
  assign grow = insert && |first_empty;
  assign shrink = remove && |own_match;
  assign used = grow ? count_up : shrink ? count_down : valid_count;
  assign nearly_full = grow ? count_up >= USED_WIDTH'(WAYS - 3)
                     : shrink ? count_down >= USED_WIDTH'(WAYS - 3)
                     : valid_count >= USED_WIDTH'(WAYS - 3);

endmodule
