`timescale 1ns/1ps

module ocu_index_bank_tb;
  import ocu_pkg::*;

  localparam int SETS = 256;
  localparam int SLOTS = 1024;
  localparam int LATENCY = 5;
  // two synchronizer edges, one edge to load the first sweep address, then one row written on each of
  // 256 edges; init_done rises on the edge that writes set 255
  localparam int INIT_EDGES = 2 + 1 + SETS;
  localparam int NEARLY_FULL_FREE = 3;
  // the top removes or replays a piece only after its decision, long after the insert's result
  localparam int SETTLE_CYCLES = 12;
  localparam int RANDOM_CYCLES = 5000;
  localparam int MIDDLE_RESETS = 2;
  localparam int HOT_SETS = 4;
  localparam int TAGS = 3;
  localparam int LIVE_LIMIT = 600;

  typedef enum int {
    PHASE_RESET, PHASE_INIT, PHASE_EVERY_SET, PHASE_RANDOM, PHASE_DRAIN, PHASE_FILL, PHASE_OVERFILL,
    PHASE_AFTER_OVERFILL, PHASE_FINAL_RESET, PHASE_DONE
  } phase_t;

  typedef struct packed {
    logic valid;
    logic [TAG_WIDTH-1:0] tag;
    logic [RANK_WIDTH-1:0] rank;
    logic [SLOT_WIDTH-1:0] slot;
    logic pair;
    logic cont;
    logic [BLOCK_WIDTH-1:0] length;
    logic [BLOCK_WIDTH-1:0] offset;
    logic [1:0] opcode;
  } entry_t;

  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic [SET_WIDTH-1:0] set;
    logic [SLOT_WIDTH-1:0] slot;
    logic found;
    logic code_known;
    logic [1:0] code;
    logic [SLOT_WIDTH-1:0] blocker;
    logic offset_known;
    logic [BLOCK_WIDTH-1:0] offset;
    logic fold_found;
    logic fold_pair;
    logic [USED_WIDTH-1:0] used;
  } expect_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [SET_WIDTH-1:0] set;
    logic [TAG_WIDTH-1:0] tag;
    logic [BLOCK_WIDTH-1:0] first;
    logic [BLOCK_WIDTH-1:0] last;
    logic [BLOCK_WIDTH-1:0] start;
    logic cont;
    logic pair;
    logic [1:0] opcode;
    logic [SLOT_WIDTH-1:0] slot;
    logic fold_valid;
    logic [SLOT_WIDTH-1:0] fold_slot;
  } txn_t;

  real period_ns = 1.25;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic txn_valid = 1'b0;
  logic [1:0] txn_kind = '0;
  logic [SET_WIDTH-1:0] txn_set = '0;
  logic [TAG_WIDTH-1:0] txn_tag = '0;
  logic [BLOCK_WIDTH-1:0] txn_first = '0;
  logic [BLOCK_WIDTH-1:0] txn_last = '0;
  logic [BLOCK_WIDTH-1:0] txn_start = '0;
  logic txn_cont = 1'b0;
  logic txn_pair = 1'b0;
  logic [1:0] txn_opcode = '0;
  logic [SLOT_WIDTH-1:0] txn_slot = '0;
  logic txn_fold_valid = 1'b0;
  logic [SLOT_WIDTH-1:0] txn_fold_slot = '0;

  logic res_valid;
  logic [1:0] res_kind;
  logic [SET_WIDTH-1:0] res_set;
  logic [SLOT_WIDTH-1:0] res_slot;
  logic res_found;
  logic [1:0] res_code;
  logic [SLOT_WIDTH-1:0] res_blocker;
  logic [BLOCK_WIDTH-1:0] res_fwd_offset;
  logic res_fold_found;
  logic res_fold_pair;
  logic [USED_WIDTH-1:0] res_used;
  logic res_nearly_full;
  logic init_done;
  logic overflow;
  logic [1:0] scan_out;

  ocu_index_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .txn_valid      (txn_valid),
    .txn_kind       (txn_kind),
    .txn_set        (txn_set),
    .txn_tag        (txn_tag),
    .txn_first      (txn_first),
    .txn_last       (txn_last),
    .txn_start      (txn_start),
    .txn_cont       (txn_cont),
    .txn_pair       (txn_pair),
    .txn_opcode     (txn_opcode),
    .txn_slot       (txn_slot),
    .txn_fold_valid (txn_fold_valid),
    .txn_fold_slot  (txn_fold_slot),
    .res_valid      (res_valid),
    .res_kind       (res_kind),
    .res_set        (res_set),
    .res_slot       (res_slot),
    .res_found      (res_found),
    .res_code       (res_code),
    .res_blocker    (res_blocker),
    .res_fwd_offset (res_fwd_offset),
    .res_fold_found (res_fold_found),
    .res_fold_pair  (res_fold_pair),
    .res_used       (res_used),
    .res_nearly_full(res_nearly_full),
    .init_done      (init_done),
    .overflow       (overflow)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run state
  phase_t phase = PHASE_RESET;
  longint cycle = 0;
  longint phase_start = 0;
  longint reset_fall = 0;
  longint reset_rise = -1;
  int reset_length = 4;
  int resets_done = 0;
  longint next_reset = -1;
  bit zero_fill_revision = 1'b0;
  bit full_set_run = 1'b0;
  logic [63:0] random_state = 64'h3b5d_0e71_c4a9_62f8;

  // reference index
  entry_t index_sets [SETS][WAYS];
  int piece_set [SLOTS];
  longint piece_cycle [SLOTS];
  int live_slots [SLOTS];
  int live_index [SLOTS];
  int live_count = 0;

  // issue history for the start rule and the expected results
  expect_t expected [8];
  bit insert_at [8];
  longint set_cycle [SETS];
  longint results_known_from = 0;
  bit overflow_expected = 1'b0;
  longint overflow_from = -1;

  bit next_valid = 1'b0;
  txn_t next_txn = '0;

  int hot_sets [HOT_SETS];
  logic [TAG_WIDTH-1:0] tag_pool [TAGS];
  int every_set_order [SETS];
  int every_set_next = 0;
  int middle_resets_left = MIDDLE_RESETS;

  // full-set case
  int fill_set = 0;
  int fill_count = 0;
  logic [TAG_WIDTH-1:0] fill_tag = '0;
  logic [TAG_WIDTH-1:0] dropped_tag = '0;
  logic [SLOT_WIDTH-1:0] dropped_slot = '0;
  int fill_step = 0;

  // figures
  int results_checked = 0;
  int kind_count [3] = '{0, 0, 0};
  int code_count [4] = '{0, 0, 0, 0};
  int folds_requested = 0;
  int folds_found = 0;
  int folds_found_pair = 0;
  int full_results = 0;
  int nearly_full_results = 0;
  int back_to_back = 0;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL cycle=%0d phase=%s: %s", cycle, phase.name(), message);
    $finish;
  endfunction

  // reference model

  function automatic int entry_low(entry_t entry);
    return entry.cont ? 0 : int'(entry.offset);
  endfunction

  function automatic int entry_high(entry_t entry);
    return entry_low(entry) + int'(entry.length);
  endfunction

  function automatic logic [1:0] entry_class(logic [1:0] piece_opcode, int piece_low, int piece_high, entry_t entry);
    bit covers;
    if (piece_opcode != OPCODE_READ)
      return CODE_HOLD;
    if (entry.opcode == OPCODE_READ)
      return CODE_CLEAR;
    covers = entry_low(entry) <= piece_low && piece_high <= entry_high(entry);
    if (!covers)
      return CODE_HOLD;
    if (entry.opcode == OPCODE_WRITE)
      return CODE_FORWARD;
    return zero_fill_revision ? CODE_ZERO_FILL : CODE_HOLD;
  endfunction

  // youngest older entry whose class is not clear; older means rank above rank_floor
  function automatic void evaluate(int set, logic [TAG_WIDTH-1:0] tag, logic [1:0] opcode, int piece_low,
                                   int piece_high, logic [BLOCK_WIDTH-1:0] piece_start, logic piece_cont,
                                   int rank_floor, ref expect_t result);
    int best = -1;
    logic [1:0] best_class = CODE_CLEAR;
    entry_t entry;

    for (int way = 0; way < WAYS; way++) begin
      logic [1:0] way_class;
      entry = index_sets[set][way];
      if (!entry.valid || int'(entry.rank) <= rank_floor || entry.tag != tag)
        continue;
      if (entry_high(entry) < piece_low || entry_low(entry) > piece_high)
        continue;
      way_class = entry_class(opcode, piece_low, piece_high, entry);
      if (way_class == CODE_CLEAR)
        continue;
      if (best < 0 || entry.rank < index_sets[set][best].rank) begin
        best = way;
        best_class = way_class;
      end
    end

    result.code_known = 1'b1;
    result.code = best_class;
    result.blocker = '0;
    result.offset = '0;
    // the top takes the offset from the piece's first granule only
    result.offset_known = !piece_cont;
    if (best >= 0) begin
      entry = index_sets[set][best];
      result.blocker = entry.slot;
      if (best_class == CODE_FORWARD)
        result.offset = entry.cont ? BLOCK_WIDTH'(32 - int'(entry.offset) + int'(piece_start))
                                   : BLOCK_WIDTH'(int'(piece_start) - int'(entry.offset));
    end
  endfunction

  function automatic int used_ways(int set);
    int used = 0;
    for (int way = 0; way < WAYS; way++)
      used += int'(index_sets[set][way].valid);
    return used;
  endfunction

  function automatic int find_way(int set, logic [SLOT_WIDTH-1:0] slot);
    for (int way = 0; way < WAYS; way++)
      if (index_sets[set][way].valid && index_sets[set][way].slot == slot)
        return way;
    return -1;
  endfunction

  function automatic void live_add(int slot, int set);
    piece_set[slot] = set;
    piece_cycle[slot] = cycle;
    live_index[slot] = live_count;
    live_slots[live_count] = slot;
    live_count++;
  endfunction

  function automatic void live_drop(int slot);
    int index = live_index[slot];
    live_count--;
    live_slots[index] = live_slots[live_count];
    live_index[live_slots[index]] = index;
    piece_set[slot] = -1;
  endfunction

  function automatic void clear_index();
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++)
        index_sets[set][way] = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      piece_set[slot] = -1;
    live_count = 0;
  endfunction

  function automatic expect_t model_insert(txn_t txn);
    expect_t result = '0;
    int set = int'(txn.set);
    int free_way = -1;
    entry_t entry;

    evaluate(set, txn.tag, txn.opcode, int'(txn.first), int'(txn.last), txn.start, txn.cont, -1,
             result);
    for (int way = WAYS - 1; way >= 0; way--)
      if (!index_sets[set][way].valid)
        free_way = way;
    result.found = free_way >= 0;

    if (free_way >= 0) begin
      entry_t old_row [WAYS];
      old_row = index_sets[set];
      for (int way = 0; way < WAYS; way++) begin
        int younger = 0;
        if (!old_row[way].valid)
          continue;
        for (int other = 0; other < WAYS; other++)
          if (old_row[other].valid && old_row[other].rank < old_row[way].rank)
            younger++;
        index_sets[set][way].rank = RANK_WIDTH'(younger + 1);
      end
      entry = '0;
      entry.valid = 1'b1;
      entry.tag = txn.tag;
      entry.rank = '0;
      entry.slot = txn.slot;
      entry.pair = txn.pair;
      entry.cont = txn.cont;
      entry.length = txn.last - txn.first;
      entry.offset = txn.cont ? txn.start : txn.first;
      entry.opcode = txn.opcode;
      index_sets[set][free_way] = entry;
      live_add(int'(txn.slot), set);
    end
    return result;
  endfunction

  function automatic expect_t model_replay(txn_t txn);
    expect_t result = '0;
    int set = int'(txn.set);
    int way = find_way(set, txn.slot);
    entry_t own;

    if (way < 0)
      fail($sformatf("bench replays slot %0d, which is not in set %0d", txn.slot, set));
    own = index_sets[set][way];
    evaluate(set, own.tag, own.opcode, entry_low(own), entry_high(own), own.offset, own.cont,
             int'(own.rank), result);
    result.found = 1'b1;
    return result;
  endfunction

  function automatic expect_t model_remove(txn_t txn);
    expect_t result = '0;
    int set = int'(txn.set);
    int way = find_way(set, txn.slot);
    int fold_way;
    entry_t waiter;

    if (way < 0)
      fail($sformatf("bench removes slot %0d, which is not in set %0d", txn.slot, set));
    index_sets[set][way].valid = 1'b0;
    live_drop(int'(txn.slot));
    result.found = 1'b1;

    fold_way = txn.fold_valid ? find_way(set, txn.fold_slot) : -1;
    if (fold_way >= 0) begin
      waiter = index_sets[set][fold_way];
      evaluate(set, waiter.tag, waiter.opcode, entry_low(waiter), entry_high(waiter), waiter.offset,
               waiter.cont, int'(waiter.rank), result);
      result.fold_found = 1'b1;
      result.fold_pair = waiter.pair;
    end
    return result;
  endfunction

  // traffic

  // a transaction picked at a falling edge is visible from the next rising edge on
  function automatic longint issue_cycle();
    return cycle + 1;
  endfunction

  function automatic bit may_start(int set);
    if (insert_at[(issue_cycle() - 3) % 8])
      return 1'b0;
    return set_cycle[set] != issue_cycle() - 1;
  endfunction

  function automatic int free_slot();
    int slot;
    do
      slot = below(SLOTS);
    while (piece_set[slot] >= 0);
    return slot;
  endfunction

  function automatic bit settled(int slot);
    return piece_cycle[slot] <= cycle - SETTLE_CYCLES;
  endfunction

  function automatic int settled_in_set(int set, int other_than);
    int candidates [WAYS];
    int count = 0;
    for (int way = 0; way < WAYS; way++) begin
      entry_t entry = index_sets[set][way];
      if (entry.valid && int'(entry.slot) != other_than && settled(int'(entry.slot)))
        candidates[count++] = int'(entry.slot);
    end
    if (count == 0)
      return -1;
    return candidates[below(count)];
  endfunction

  function automatic int settled_anywhere();
    int slot;
    if (live_count == 0)
      return -1;
    slot = live_slots[below(live_count)];
    return settled(slot) ? slot : -1;
  endfunction

  // removes and replays mostly go to the hot sets, so that those fill and drain through every way
  function automatic int pick_piece();
    if (chance(70))
      return settled_in_set(hot_sets[below(HOT_SETS)], -1);
    return settled_anywhere();
  endfunction

  function automatic txn_t junk_txn();
    txn_t txn;
    logic [127:0] bits;
    // one draw a statement, so that every simulator takes the same sequence
    bits[63:0] = random64();
    bits[127:64] = random64();
    txn = txn_t'(bits[$bits(txn_t)-1:0]);
    txn.fold_valid = 1'b0;
    return txn;
  endfunction

  function automatic logic [TAG_WIDTH-1:0] piece_tag();
    if (chance(85))
      return tag_pool[below(TAGS)];
    return TAG_WIDTH'(random64());
  endfunction

  function automatic txn_t make_insert(int set, logic [TAG_WIDTH-1:0] tag);
    txn_t txn;
    int length;
    int form;

    txn = junk_txn();
    form = below(100);
    txn.kind = KIND_INSERT;
    txn.set = SET_WIDTH'(set);
    txn.tag = tag;
    txn.slot = SLOT_WIDTH'(free_slot());
    case (below(20))
      0, 1, 2, 3, 4, 5, 6, 7: txn.opcode = OPCODE_READ;
      8, 9, 10, 11, 12, 13, 14: txn.opcode = OPCODE_WRITE;
      default: txn.opcode = OPCODE_TRIM;
    endcase

    // reads short and writes long, so that covering writes are common
    if (form < 60) begin
      txn.first = BLOCK_WIDTH'(below(32));
      if (txn.opcode == OPCODE_READ || chance(30))
        length = below(4);
      else
        length = below(32);
      if (int'(txn.first) + length > 31)
        length = 31 - int'(txn.first);
      txn.last = BLOCK_WIDTH'(int'(txn.first) + length);
      txn.start = txn.first;
      txn.cont = 1'b0;
      txn.pair = 1'b0;
    end else if (form < 80) begin
      txn.first = BLOCK_WIDTH'(1 + below(31));
      txn.last = 5'd31;
      txn.start = txn.first;
      txn.cont = 1'b0;
      txn.pair = 1'b1;
    end else begin
      // second granule, at most 32 blocks in the piece
      txn.start = BLOCK_WIDTH'(1 + below(31));
      txn.first = '0;
      txn.last = BLOCK_WIDTH'(below(int'(txn.start)));
      txn.cont = 1'b1;
      txn.pair = 1'b1;
    end
    return txn;
  endfunction

  function automatic txn_t make_remove(int slot);
    txn_t txn = junk_txn();
    int set = piece_set[slot];
    int waiter;

    txn.kind = KIND_REMOVE;
    txn.set = SET_WIDTH'(set);
    txn.slot = SLOT_WIDTH'(slot);
    txn.fold_valid = chance(85);
    case (below(10))
      0, 1, 2, 3, 4, 5: waiter = settled_in_set(set, slot);
      6, 7: waiter = settled_anywhere();
      default: waiter = free_slot();
    endcase
    if (waiter < 0 || waiter == slot)
      waiter = free_slot();
    txn.fold_slot = SLOT_WIDTH'(waiter);
    return txn;
  endfunction

  function automatic txn_t make_replay(int slot);
    txn_t txn = junk_txn();
    txn.kind = KIND_REPLAY;
    txn.set = SET_WIDTH'(piece_set[slot]);
    txn.slot = SLOT_WIDTH'(slot);
    return txn;
  endfunction

  function automatic bit insert_room(int set);
    return used_ways(set) < WAYS;
  endfunction

  // one attempt at a legal transaction for this cycle; returns 0 when none fits
  function automatic bit pick_random(output txn_t txn);
    int choice = below(100);
    int slot;
    int set;

    if (choice < 6)
      return 1'b0;
    if (choice < 50 && live_count < LIVE_LIMIT) begin
      set = chance(80) ? hot_sets[below(HOT_SETS)] : below(SETS);
      if (!insert_room(set) || !may_start(set))
        return 1'b0;
      txn = make_insert(set, piece_tag());
      return 1'b1;
    end
    slot = pick_piece();
    if (slot < 0 || !may_start(piece_set[slot]))
      return 1'b0;
    txn = choice < 82 ? make_remove(slot) : make_replay(slot);
    return 1'b1;
  endfunction

  function automatic bit pick_drain(output txn_t txn);
    int slot;
    if (live_count == 0)
      return 1'b0;
    slot = live_slots[below(live_count)];
    if (!settled(slot) || !may_start(piece_set[slot]))
      return 1'b0;
    txn = chance(85) ? make_remove(slot) : make_replay(slot);
    return 1'b1;
  endfunction

  // every set once after a reset, each insert the set's only entry
  function automatic bit pick_every_set(output txn_t txn);
    int set = every_set_order[every_set_next];
    if (!may_start(set))
      return 1'b0;
    txn = make_insert(set, piece_tag());
    every_set_next++;
    return 1'b1;
  endfunction

  // fills one set with pieces of one tag, then an insert of another tag meets the full set
  function automatic bit pick_fill(output txn_t txn);
    if (!may_start(fill_set))
      return 1'b0;
    txn = make_insert(fill_set, fill_tag);
    fill_count++;
    return 1'b1;
  endfunction

  function automatic void issue(txn_t txn);
    expect_t result;

    case (txn.kind)
      KIND_INSERT: result = model_insert(txn);
      KIND_REMOVE: result = model_remove(txn);
      default: result = model_replay(txn);
    endcase
    result.valid = 1'b1;
    result.kind = txn.kind;
    result.set = txn.set;
    result.slot = txn.slot;
    result.used = USED_WIDTH'(used_ways(int'(txn.set)));
    expected[(issue_cycle() + LATENCY) % 8] = result;

    if (set_cycle[txn.set] == issue_cycle() - 2)
      back_to_back++;
    set_cycle[txn.set] = issue_cycle();
    insert_at[issue_cycle() % 8] = txn.kind == KIND_INSERT;
    if (txn.kind == KIND_REMOVE && txn.fold_valid)
      folds_requested++;

    next_valid = 1'b1;
    next_txn = txn;
  endfunction

  function automatic void idle();
    next_valid = 1'b0;
    next_txn = junk_txn();
    insert_at[issue_cycle() % 8] = 1'b0;
  endfunction

  // checks

  function automatic void check_field(string name, logic [31:0] seen, logic [31:0] wanted, expect_t result);
    if (seen !== wanted)
      fail($sformatf("%s is %0d, expected %0d (kind %0d set %0d slot %0d)", name, seen, wanted, result.kind,
                     result.set, result.slot));
  endfunction

  function automatic void check_result();
    expect_t result = expected[cycle % 8];
    expected[cycle % 8] = '0;

    if (cycle < results_known_from)
      return;
    if (res_valid !== result.valid)
      fail($sformatf("res_valid is %b, expected %b", res_valid, result.valid));
    if (!result.valid)
      return;

    check_field("res_kind", 32'(res_kind), 32'(result.kind), result);
    check_field("res_set", 32'(res_set), 32'(result.set), result);
    check_field("res_slot", 32'(res_slot), 32'(result.slot), result);
    check_field("res_found", 32'(res_found), 32'(result.found), result);
    check_field("res_used", 32'(res_used), 32'(result.used), result);
    check_field("res_nearly_full", 32'(res_nearly_full), 32'(WAYS - int'(result.used) <= NEARLY_FULL_FREE), result);

    // a fold flag says the waiter's entry was found, so it is low wherever no waiter was looked up
    check_field("res_fold_found", 32'(res_fold_found), 32'(result.fold_found), result);
    if (result.fold_found)
      check_field("res_fold_pair", 32'(res_fold_pair), 32'(result.fold_pair), result);

    // a remove's code is the fold's, so it has none without a found waiter
    if (result.code_known) begin
      check_field("res_code", 32'(res_code), 32'(result.code), result);
      if (result.code != CODE_CLEAR)
        check_field("res_blocker", 32'(res_blocker), 32'(result.blocker), result);
      if (result.offset_known && (result.code == CODE_FORWARD || result.code == CODE_ZERO_FILL))
        check_field("res_fwd_offset", 32'(res_fwd_offset), 32'(result.offset), result);
      code_count[result.code]++;
    end

    results_checked++;
    kind_count[result.kind]++;
    if (result.fold_found) begin
      folds_found++;
      folds_found_pair += int'(result.fold_pair);
    end
    if (int'(result.used) == WAYS)
      full_results++;
    if (WAYS - int'(result.used) <= NEARLY_FULL_FREE)
      nearly_full_results++;
  endfunction

  function automatic void check_levels();
    bit init_expected;

    if (!rst_n) begin
      // both flags reset on the first edge of the reset; at power-on the synchronizer, whose input starts
      // low, takes the reset only at the first edge, so the flags follow one edge later
      if (cycle - reset_fall >= (resets_done == 0 && reset_rise < 0 ? 2 : 1)) begin
        if (init_done !== 1'b0)
          fail("init_done high in reset");
        if (overflow !== 1'b0)
          fail("overflow high in reset");
      end
      return;
    end

    init_expected = cycle - reset_rise >= INIT_EDGES;
    if (init_done !== init_expected)
      fail($sformatf("init_done is %b %0d edges after the reset release, expected %b", init_done,
                     cycle - reset_rise, init_expected));

    if (overflow_from < 0 || cycle < overflow_from) begin
      if (overflow !== 1'b0)
        fail("overflow raised under legal traffic");
    end else if (cycle > overflow_from) begin
      if (overflow !== 1'b1)
        fail("overflow not raised, or not held, after an insert met a full set");
    end
  endfunction

  // phase sequencing

  function automatic void enter(phase_t next);
    phase = next;
    phase_start = cycle;
  endfunction

  function automatic void start_reset();
    clear_index();
    rst_n = 1'b0;
    reset_fall = cycle;
    reset_length = 4 + below(5);
    results_known_from = cycle + LATENCY + 2;
    overflow_expected = 1'b0;
    overflow_from = -1;
    for (int index = 0; index < 8; index++) begin
      expected[index] = '0;
      insert_at[index] = 1'b0;
    end
    idle();
  endfunction

  function automatic void start_every_set();
    for (int set = 0; set < SETS; set++)
      every_set_order[set] = set;
    for (int set = SETS - 1; set > 0; set--) begin
      int other = below(set + 1);
      int held = every_set_order[set];
      every_set_order[set] = every_set_order[other];
      every_set_order[other] = held;
    end
    every_set_next = 0;
    enter(PHASE_EVERY_SET);
  endfunction

  function automatic void drive();
    txn_t txn;
    bit picked = 1'b0;

    case (phase)
      PHASE_RESET: begin
        idle();
        if (cycle - reset_fall >= reset_length) begin
          rst_n = 1'b1;
          reset_rise = cycle;
          enter(PHASE_INIT);
        end
        return;
      end
      PHASE_INIT: begin
        // the first transaction is visible in the first cycle of init_done
        if (cycle - reset_rise < INIT_EDGES - 1) begin
          idle();
          return;
        end
        start_every_set();
      end
      PHASE_EVERY_SET: begin
        if (every_set_next == SETS) begin
          enter(PHASE_RANDOM);
          next_reset = middle_resets_left > 0 ? cycle + 600 + below(RANDOM_CYCLES - 1200) : -1;
        end
      end
      PHASE_RANDOM: begin
        if (cycle == next_reset) begin
          middle_resets_left--;
          resets_done++;
          start_reset();
          enter(PHASE_RESET);
          return;
        end
        if (cycle - phase_start >= RANDOM_CYCLES)
          enter(PHASE_DRAIN);
      end
      PHASE_DRAIN: begin
        if (live_count == 0) begin
          if (!full_set_run) begin
            idle();
            enter(PHASE_DONE);
            return;
          end
          fill_set = below(SETS);
          fill_tag = tag_pool[0];
          fill_count = 0;
          enter(PHASE_FILL);
        end
      end
      PHASE_FILL: begin
        if (fill_count == WAYS)
          enter(PHASE_OVERFILL);
      end
      default: ;
    endcase

    case (phase)
      PHASE_EVERY_SET: picked = pick_every_set(txn);
      PHASE_RANDOM: begin
        for (int attempt = 0; attempt < 4 && !picked; attempt++)
          picked = pick_random(txn);
      end
      PHASE_DRAIN: begin
        for (int attempt = 0; attempt < 8 && !picked; attempt++)
          picked = pick_drain(txn);
      end
      PHASE_FILL: picked = pick_fill(txn);
      PHASE_OVERFILL: begin
        // a write over the whole granule under a tag that no entry of the set has
        if (may_start(fill_set)) begin
          txn = make_insert(fill_set, ~fill_tag);
          txn.opcode = OPCODE_WRITE;
          txn.first = '0;
          txn.last = 5'd31;
          txn.start = '0;
          txn.cont = 1'b0;
          txn.pair = 1'b0;
          dropped_tag = txn.tag;
          dropped_slot = txn.slot;
          overflow_expected = 1'b1;
          overflow_from = issue_cycle() + LATENCY;
          picked = 1'b1;
          fill_step = 0;
          enter(PHASE_AFTER_OVERFILL);
        end
      end
      PHASE_AFTER_OVERFILL: begin
        // free a way, then a read under the dropped write's tag must find nothing to forward from
        if (fill_step == 0 && cycle - phase_start >= SETTLE_CYCLES) begin
          int slot = settled_in_set(fill_set, -1);
          if (slot >= 0 && may_start(fill_set)) begin
            txn = make_remove(slot);
            picked = 1'b1;
            fill_step = 1;
          end
        end else if (fill_step == 1 && may_start(fill_set)) begin
          txn = make_insert(fill_set, dropped_tag);
          txn.opcode = OPCODE_READ;
          txn.first = 5'd4;
          txn.last = 5'd6;
          txn.start = 5'd4;
          txn.cont = 1'b0;
          txn.pair = 1'b0;
          picked = 1'b1;
          fill_step = 2;
        end else if (fill_step == 2 && cycle - phase_start >= 3 * SETTLE_CYCLES) begin
          resets_done++;
          start_reset();
          enter(PHASE_FINAL_RESET);
          return;
        end
      end
      PHASE_FINAL_RESET: begin
        idle();
        if (rst_n == 1'b0 && cycle - reset_fall >= reset_length) begin
          rst_n = 1'b1;
          reset_rise = cycle;
        end else if (rst_n && init_done) begin
          enter(PHASE_DONE);
        end
        return;
      end
      default: ;
    endcase

    if (picked)
      issue(txn);
    else
      idle();
  endfunction

  // the top drives its transactions from flops
  always @(posedge clk) begin
    txn_valid <= next_valid;
    txn_kind <= next_txn.kind;
    txn_set <= next_txn.set;
    txn_tag <= next_txn.tag;
    txn_first <= next_txn.first;
    txn_last <= next_txn.last;
    txn_start <= next_txn.start;
    txn_cont <= next_txn.cont;
    txn_pair <= next_txn.pair;
    txn_opcode <= next_txn.opcode;
    txn_slot <= next_txn.slot;
    txn_fold_valid <= next_txn.fold_valid;
    txn_fold_slot <= next_txn.fold_slot;
  end

  always @(negedge clk) begin
    cycle++;
    check_levels();
    check_result();
    if (phase != PHASE_DONE)
      drive();
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    zero_fill_revision = $test$plusargs("zero_fill");
    full_set_run = $test$plusargs("full_set");

    for (int index = 0; index < TAGS; index++)
      tag_pool[index] = TAG_WIDTH'(random64());
    hot_sets[0] = 0;
    hot_sets[1] = SETS - 1;
    for (int index = 2; index < HOT_SETS; index++)
      hot_sets[index] = 1 + below(SETS - 2);
    for (int set = 0; set < SETS; set++)
      set_cycle[set] = -8;
    clear_index();
    start_reset();

    wait (phase == PHASE_DONE);
    repeat (LATENCY + 2) @(negedge clk);

    if (code_count[CODE_CLEAR] == 0 || code_count[CODE_FORWARD] == 0 || code_count[CODE_HOLD] == 0)
      fail("a result code was never seen");
    if (zero_fill_revision && code_count[CODE_ZERO_FILL] == 0)
      fail("no zero-fill result");
    if (folds_found == 0 || folds_found_pair == 0 || folds_found == folds_found_pair)
      fail("folds did not find both one- and two-granule waiters");
    if (full_results == 0 || kind_count[KIND_REPLAY] == 0)
      fail("no full set or no replay");
    if (resets_done != MIDDLE_RESETS + int'(full_set_run))
      fail("a reset was not run");

    $display("FIGURE results %0d: inserts %0d removes %0d replays %0d, in %0d cycles", results_checked,
             kind_count[KIND_INSERT], kind_count[KIND_REMOVE], kind_count[KIND_REPLAY], cycle);
    $display("FIGURE codes clear %0d forward %0d hold %0d zero-fill %0d", code_count[CODE_CLEAR],
             code_count[CODE_FORWARD], code_count[CODE_HOLD], code_count[CODE_ZERO_FILL]);
    $display("FIGURE folds requested %0d found %0d (two-granule %0d), full sets %0d, nearly full %0d",
             folds_requested, folds_found, folds_found_pair, full_results, nearly_full_results);
    $display("FIGURE same set two cycles apart %0d, resets %0d", back_to_back, resets_done + 1);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(period_ns * 100000.0);
    fail("watchdog");
  end

endmodule
