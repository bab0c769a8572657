-- message-level model of the overlap protocol: pieces, bank transactions
-- and their results, completions, folded replays, the walk, decisions and
-- the user's buffer.  A bank transaction is atomic at issue (the pipeline
-- model checks that the bypasses make it so) and results are processed in
-- issue order.  Blocks 0..3 form two granules of two blocks, one per bank,
-- with one set each.  The back end may hold dec_ready low for as long as a
-- completion of its own waits.  The reserved opcode, the register port and
-- resets are left out.

const
  PIECES: 4;
  SLOTS: 4;
  BLOCKS: 4;
  GRANULES: 2;
  RESULT_DEPTH: 2;
  REMOVE_DEPTH: 1;
  REPLAY_DEPTH: 1;
  DECISION_DEPTH: 2;
  FIRST_WINDOW: 1;
  COMPLETION_DEPTH: 1;
  WALK_DEPTH: 1;
  BAD_COMPLETIONS: 0;
  MENU_LAST: 8;
  PROVE_LIVENESS: true;

  -- the ECO revision zero-fills a read that one trim covers, and its menu trades
  -- the write of block 0 for a trim of granule 0 and adds one of granule 1
  ECO_REVISION: false;

  -- design choices; each false value is a weakened variant
  FOLD_ONE_GRANULE_ONLY: true;
  SAVED_NEXT: true;
  WALK_RESERVED: true;
  HEAD_AT_WALK: true;
  RETIRE_DECISION: true;
  CHECK_COMPLETION: true;
  DEFER_DECISIONS: true;
  WINDOW_KEPT: true;
  BANK_ZERO_FILL: true;
  MERGE_ZERO_FILL: true;

type
  piece_t: 0..PIECES-1;
  slot_t: 0..SLOTS-1;
  block_t: 0..BLOCKS-1;
  granule_t: 0..GRANULES-1;
  count_t: 0..PIECES;
  menu_t: 0..MENU_LAST;
  opcode_t: enum { READ, WRITE, TRIM };
  code_t: enum { ISSUE, FORWARD, HOLD, ZERO_FILL };
  kind_t: enum { INSERT, REMOVE, REPLAY };
  state_t: enum { FREE, HELD, DECIDED, COMPLETING, RELEASING, RETIRING };
  decision_kind_t: enum { FIRST, RELEASE, RETIRE };

  entry_t: record
    slot: slot_t;
    opcode: opcode_t;
    low: block_t;
    high: block_t;
    start: block_t;
    pair: boolean;
  end;

  set_t: record
    used: 0..SLOTS;
    way: array [0..SLOTS-1] of entry_t;
  end;

  result_t: record
    code: code_t;
    blocker: slot_t;
    offset: block_t;
  end;

  transaction_t: record
    kind: kind_t;
    slot: slot_t;
    piece: piece_t;
    outcome: result_t;
    fold_valid: boolean;
    fold_slot: slot_t;
    fold_accept: boolean;
  end;

  record_t: record
    state: state_t;
    pointer: piece_t;
    head_valid: boolean;
    head: slot_t;
  end;

  link_t: record
    next_valid: boolean;
    next: slot_t;
    tag: piece_t;
  end;

  remove_request_t: record
    slot: slot_t;
    fold_valid: boolean;
    fold_slot: slot_t;
  end;

  walk_item_t: record
    slot: slot_t;
    fold_taken: boolean;
    fold_slot: slot_t;
    saved_next_valid: boolean;
    saved_next: slot_t;
    head_valid: boolean;
    head: slot_t;
  end;

  decision_t: record
    kind: decision_kind_t;
    code: code_t;
    slot: slot_t;
    tag: piece_t;
    pointer: piece_t;
    offset: block_t;
  end;

  completion_t: record
    slot: slot_t;
    bad: boolean;
  end;

  piece_record_t: record
    accepted: boolean;
    opcode: opcode_t;
    low: block_t;
    high: block_t;
    slot: slot_t;
    held_seen: boolean;
    final_seen: boolean;
    completion_sent: boolean;
    done: boolean;
    slot_freed: boolean;
    retire_seen: boolean;
    forwarded_from_valid: boolean;
    forwarded_from: piece_t;
  end;

var
  bank: array [granule_t] of set_t;
  results: array [0..RESULT_DEPTH-1] of transaction_t;
  result_count: 0..RESULT_DEPTH;
  records: array [slot_t] of record_t;
  links: array [slot_t] of link_t;
  allocated: array [slot_t] of boolean;
  remove_queue: array [0..REMOVE_DEPTH-1] of remove_request_t;
  remove_count: 0..REMOVE_DEPTH;
  replay_queue: array [0..REPLAY_DEPTH-1] of slot_t;
  replay_count: 0..REPLAY_DEPTH;
  decisions: array [0..DECISION_DEPTH-1] of decision_t;
  decision_count: 0..DECISION_DEPTH;
  window: 0..FIRST_WINDOW;
  dec_ready: boolean;
  release_top_valid: boolean;
  release_top: slot_t;
  retire_top_valid: boolean;
  retire_top: slot_t;
  completions: array [0..COMPLETION_DEPTH-1] of completion_t;
  completion_count: 0..COMPLETION_DEPTH;
  walk_queue: array [0..WALK_DEPTH-1] of walk_item_t;
  walk_count: 0..WALK_DEPTH;
  walk_reserved: 0..WALK_DEPTH;
  walk_active: boolean;
  walk_place: boolean;
  walk_cur_valid: boolean;
  walk_cur: slot_t;
  waits_on_valid: array [slot_t] of boolean;
  waits_on: array [slot_t] of slot_t;
  piece: array [piece_t] of piece_record_t;
  next_piece: count_t;
  next_first: count_t;
  bad_left: 0..BAD_COMPLETIONS;

-- block functions

function granule_of(b: block_t): granule_t;
begin
  return b / 2;
end;

function first_granule(p: piece_t): granule_t;
begin
  return granule_of(piece[p].low);
end;

function last_granule(p: piece_t): granule_t;
begin
  return granule_of(piece[p].high);
end;

function overlaps(a: piece_t; b: piece_t): boolean;
begin
  return piece[a].low <= piece[b].high & piece[b].low <= piece[a].high;
end;

function covers_block(p: piece_t; b: block_t): boolean;
begin
  return piece[p].low <= b & b <= piece[p].high;
end;

function conflicts(older: piece_t; younger: piece_t): boolean;
begin
  if !overlaps(older, younger) then
    return false;
  endif;
  if piece[younger].opcode = READ then
    return piece[older].opcode != READ;
  endif;
  return true;
end;

function owner(s: slot_t): count_t;
begin
  for p: piece_t do
    if p < next_piece & piece[p].slot = s & !piece[p].slot_freed then
      return p;
    endif;
  endfor;
  return PIECES;
end;

-- reference rules over the ghost pieces

-- the piece whose data a read must see in block b: the youngest older
-- write or trim over b, or PIECES if none
function version(p: piece_t; b: block_t): count_t;
var
  found: count_t;
begin
  found := PIECES;
  for q: piece_t do
    if q < p & piece[q].opcode != READ & covers_block(q, b) then
      found := q;
    endif;
  endfor;
  return found;
end;

function issue_legal(p: piece_t): boolean;
begin
  for q: piece_t do
    if q < p & conflicts(q, p) & !piece[q].done then
      return false;
    endif;
  endfor;
  return true;
end;

function forward_legal(p: piece_t; source: piece_t): boolean;
begin
  if piece[p].opcode != READ | piece[source].opcode != WRITE then
    return false;
  endif;
  for b: block_t do
    if covers_block(p, b) & version(p, b) != source then
      return false;
    endif;
  endfor;
  return true;
end;

-- zeros are right for a block whose youngest older write or trim is a trim
function zeros_legal(p: piece_t): boolean;
var
  v: count_t;
begin
  for b: block_t do
    if covers_block(p, b) then
      v := version(p, b);
      if v = PIECES then
        return false;
      endif;
      if piece[v].opcode != TRIM then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- the rule of the ECO revision: one trim is the version of every block
function zero_fill_legal(p: piece_t; source: piece_t): boolean;
begin
  if piece[p].opcode != READ | piece[source].opcode != TRIM then
    return false;
  endif;
  for b: block_t do
    if covers_block(p, b) & version(p, b) != source then
      return false;
    endif;
  endfor;
  return true;
end;

function one_trim_covers(p: piece_t): boolean;
begin
  for q: piece_t do
    if q < p & zero_fill_legal(p, q) then
      return true;
    endif;
  endfor;
  return false;
end;

function hold_legal(p: piece_t): boolean;
begin
  for q: piece_t do
    if q < p & conflicts(q, p) & !piece[q].retire_seen then
      return true;
    endif;
  endfor;
  return false;
end;

-- the user takes a write's buffer back once the write is known to be done
-- and every read seen forwarded from it has completed
function buffer_released(w: piece_t): boolean;
begin
  if !(RETIRE_DECISION ? piece[w].retire_seen : piece[w].completion_sent) then
    return false;
  endif;
  for q: piece_t do
    if q < next_piece & piece[q].forwarded_from_valid & piece[q].forwarded_from = w
       & !piece[q].done then
      return false;
    endif;
  endfor;
  return true;
end;

-- bank

procedure compare(g: granule_t; opcode: opcode_t; low: block_t; high: block_t;
                  start: block_t; first_rank: 0..SLOTS; var outcome: result_t);
var
  found: boolean;
  e: entry_t;
begin
  outcome.code := ISSUE;
  found := false;
  for r: 0..SLOTS-1 do
    if !found & r >= first_rank & r < bank[g].used then
      e := bank[g].way[r];
      if e.low <= high & low <= e.high then
        if opcode != READ then
          found := true;
          outcome.code := HOLD;
          outcome.blocker := e.slot;
        elsif e.opcode != READ then
          found := true;
          outcome.blocker := e.slot;
          if e.opcode = WRITE & e.low <= low & high <= e.high then
            outcome.code := FORWARD;
            outcome.offset := (start + BLOCKS - e.start) % BLOCKS;
          elsif ECO_REVISION & BANK_ZERO_FILL & e.opcode = TRIM & e.low <= low & high <= e.high then
            outcome.code := ZERO_FILL;
          else
            outcome.code := HOLD;
          endif;
        endif;
      endif;
    endif;
  endfor;
end;

function rank_of(g: granule_t; s: slot_t): 0..SLOTS;
begin
  for r: 0..SLOTS-1 do
    if r < bank[g].used & bank[g].way[r].slot = s then
      return r;
    endif;
  endfor;
  return SLOTS;
end;

-- forward and zero-fill pass only with the same code and blocker in both
-- granules, and any other mix holds on the first granule that found a source
procedure merge(var total: result_t; part: result_t; first: boolean);
begin
  if first then
    total := part;
    return;
  endif;
  if total.code = HOLD then
    return;
  endif;
  if part.code = HOLD then
    total := part;
  elsif total.code = ISSUE & part.code = ISSUE then
    total := part;
  elsif !MERGE_ZERO_FILL & (total.code = ISSUE | total.code = ZERO_FILL)
        & (part.code = ISSUE | part.code = ZERO_FILL) then
    total := part;
  elsif total.code = part.code & total.blocker = part.blocker then
  elsif total.code != ISSUE then
    total.code := HOLD;
    undefine total.offset;
  else
    total.code := HOLD;
    total.blocker := part.blocker;
    undefine total.offset;
  endif;
end;

procedure insert_entry(g: granule_t; p: piece_t);
var
  e: entry_t;
begin
  assert bank[g].used < SLOTS "insert into a full set";
  e.slot := piece[p].slot;
  e.opcode := piece[p].opcode;
  e.low := (piece[p].low > 2 * g ? piece[p].low : 2 * g);
  e.high := (piece[p].high < 2 * g + 1 ? piece[p].high : 2 * g + 1);
  e.start := piece[p].low;
  e.pair := first_granule(p) != last_granule(p);
  for r: 0..SLOTS-1 do
    if SLOTS - 1 - r > 0 & SLOTS - 1 - r <= bank[g].used then
      bank[g].way[SLOTS - 1 - r] := bank[g].way[SLOTS - 2 - r];
    endif;
  endfor;
  bank[g].way[0] := e;
  bank[g].used := bank[g].used + 1;
end;

procedure clear_entry(g: granule_t; s: slot_t; var found: boolean);
var
  r: 0..SLOTS;
begin
  r := rank_of(g, s);
  found := r < SLOTS;
  if found then
    for k: 0..SLOTS-2 do
      if k >= r & k + 1 < bank[g].used then
        bank[g].way[k] := bank[g].way[k + 1];
      endif;
    endfor;
    bank[g].used := bank[g].used - 1;
    undefine bank[g].way[bank[g].used];
  endif;
end;

procedure replay_in_set(g: granule_t; s: slot_t; var outcome: result_t; var found: boolean; var pair: boolean);
var
  r: 0..SLOTS;
  e: entry_t;
begin
  r := rank_of(g, s);
  found := r < SLOTS;
  if found then
    e := bank[g].way[r];
    pair := e.pair;
    compare(g, e.opcode, e.low, e.high, e.start, r + 1, outcome);
  endif;
end;

-- queues

procedure push_result(t: transaction_t);
begin
  assert result_count < RESULT_DEPTH "result queue overflow";
  results[result_count] := t;
  result_count := result_count + 1;
end;

procedure pop_result();
begin
  for i: 0..RESULT_DEPTH-1 do
    if i + 1 < result_count then
      results[i] := results[i + 1];
    endif;
  endfor;
  result_count := result_count - 1;
  undefine results[result_count];
end;

procedure push_decision(d: decision_t);
begin
  assert decision_count < DECISION_DEPTH "decision queue overflow";
  decisions[decision_count] := d;
  decision_count := decision_count + 1;
end;

procedure pop_decision();
begin
  for i: 0..DECISION_DEPTH-1 do
    if i + 1 < decision_count then
      decisions[i] := decisions[i + 1];
    endif;
  endfor;
  decision_count := decision_count - 1;
  undefine decisions[decision_count];
end;

-- decision places: the walk's head step holds one for the retire until
-- the walk ends

function free_places(): -1..DECISION_DEPTH;
begin
  return DECISION_DEPTH - decision_count - (walk_place ? 1 : 0);
end;

function room(): boolean;
begin
  if WINDOW_KEPT then
    return free_places() > FIRST_WINDOW;
  endif;
  return free_places() >= FIRST_WINDOW;
end;

function inserts_queued(): 0..RESULT_DEPTH;
var
  n: 0..RESULT_DEPTH;
begin
  n := 0;
  for i: 0..RESULT_DEPTH-1 do
    if i < result_count & results[i].kind = INSERT then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- a release with verdict forward needs its source's pointer, so only a
-- release with verdict issue is deferred
function release_goes(outcome: result_t): boolean;
begin
  return outcome.code = HOLD | room() | (DEFER_DECISIONS & outcome.code != FORWARD);
end;

function result_goes(t: transaction_t): boolean;
begin
  switch t.kind
  case INSERT:
    return free_places() > 0;
  case REPLAY:
    return release_goes(t.outcome);
  case REMOVE:
    return !(t.fold_valid & t.fold_accept) | release_goes(t.outcome);
  endswitch;
end;

-- hazard actions

procedure push_waiter(x: slot_t; b: slot_t);
begin
  assert records[b].state = DECIDED | records[b].state = HELD | records[b].state = COMPLETING
         | records[b].state = RELEASING
    "push onto a free record";
  assert !waits_on_valid[x] "piece pushed onto a second list";
  waits_on_valid[x] := true;
  waits_on[x] := b;
  links[x].next_valid := records[b].head_valid;
  if records[b].head_valid then
    links[x].next := records[b].head;
  else
    undefine links[x].next;
  endif;
  records[b].head_valid := true;
  records[b].head := x;
end;

procedure decide(x: slot_t; outcome: result_t; kind: decision_kind_t);
var
  d: decision_t;
  p: count_t;
begin
  p := owner(x);
  assert p < PIECES "decision for a slot nobody owns";
  assert links[x].tag = p "link tag is not the owner";
  d.kind := kind;
  d.code := outcome.code;
  d.slot := x;
  d.tag := links[x].tag;
  if outcome.code = HOLD then
    assert kind = FIRST "release with a hold";
    assert hold_legal(p) "hold without a conflict";
    d.pointer := records[x].pointer;
    d.offset := 0;
  elsif outcome.code = FORWARD then
    d.pointer := records[outcome.blocker].pointer;
    d.offset := outcome.offset;
    assert forward_legal(p, d.pointer) "forward from the wrong write";
  elsif outcome.code = ZERO_FILL then
    -- the unit sends pointer zero; the model keeps the trim there for the checks
    assert kind = FIRST "zero-fill in a release";
    assert zeros_legal(p) "zero-fill over live data";
    d.pointer := records[outcome.blocker].pointer;
    d.offset := 0;
    assert zero_fill_legal(p, d.pointer) "zero-fill from the wrong trim";
  else
    assert issue_legal(p) "issued ahead of an older conflicting piece";
    d.pointer := records[x].pointer;
    d.offset := 0;
  endif;
  push_decision(d);
end;

procedure act(x: slot_t; outcome: result_t; kind: decision_kind_t);
begin
  assert records[x].state = HELD "result for a piece that is not held";
  if outcome.code = HOLD then
    assert !(ECO_REVISION & one_trim_covers(owner(x))) "read held under one trim";
    push_waiter(x, outcome.blocker);
    if kind = FIRST then
      decide(x, outcome, kind);
    endif;
  elsif kind = RELEASE & outcome.code != FORWARD & !room() then
    assert DEFER_DECISIONS "release without a place";
    assert outcome.code = ISSUE "zero-fill in a release";
    records[x].state := RELEASING;
    links[x].next_valid := release_top_valid;
    if release_top_valid then
      links[x].next := release_top;
    else
      undefine links[x].next;
    endif;
    release_top_valid := true;
    release_top := x;
  else
    records[x].state := DECIDED;
    decide(x, outcome, kind);
  endif;
end;

-- requests in flight

function replay_pending(x: slot_t): boolean;
begin
  for i: 0..REPLAY_DEPTH-1 do
    if i < replay_count & replay_queue[i] = x then
      return true;
    endif;
  endfor;
  for i: 0..RESULT_DEPTH-1 do
    if i < result_count & results[i].kind = REPLAY & results[i].slot = x then
      return true;
    endif;
  endfor;
  return false;
end;

function remove_pending(x: slot_t): boolean;
begin
  for i: 0..REMOVE_DEPTH-1 do
    if i < remove_count & remove_queue[i].slot = x then
      return true;
    endif;
  endfor;
  for i: 0..RESULT_DEPTH-1 do
    if i < result_count & results[i].kind = REMOVE & results[i].slot = x then
      return true;
    endif;
  endfor;
  return false;
end;

-- the slot is returned in the step that sends the retire decision
procedure retire(s: slot_t);
var
  d: decision_t;
  p: count_t;
begin
  p := owner(s);
  assert p < PIECES "walk for a slot nobody owns";
  assert links[s].tag = p "link tag is not the owner";
  assert !waits_on_valid[s] "freed slot waits on a list";
  for x: slot_t do
    assert !(waits_on_valid[x] & waits_on[x] = s) "slot freed with a waiter on its list";
  endfor;
  for i: 0..WALK_DEPTH-1 do
    if i < walk_count & (i > 0 | !walk_active) then
      assert walk_queue[i].slot != s "slot freed with a second walk pending";
    endif;
  endfor;
  assert !remove_pending(s) "slot freed with a remove in flight";
  assert !replay_pending(s) "slot freed with a replay in flight";

  d.kind := RETIRE;
  d.code := ISSUE;
  d.slot := s;
  d.tag := links[s].tag;
  d.pointer := 0;
  d.offset := 0;
  push_decision(d);

  undefine records[s];
  records[s].state := FREE;
  records[s].head_valid := false;
  undefine links[s];
  allocated[s] := false;
  piece[p].slot_freed := true;
end;

-- user side

-- commands are drawn from a short list that still makes every collision of
-- interest: partial and two-granule writes, covered and uncovered reads, a
-- two-granule trim, and writes that touch one reader only
function menu_opcode(i: menu_t): opcode_t;
begin
  if ECO_REVISION & (i = 3 | i = 9) then
    return TRIM;
  endif;
  switch i
  case 0, 1, 2, 3: return WRITE;
  case 8: return TRIM;
  else return READ;
  endswitch;
end;

function menu_low(i: menu_t): block_t;
begin
  switch i
  case 0, 1, 4, 5: return 1;
  case 2, 7, 9: return 2;
  case 8: return 1;
  else return 0;
  endswitch;
end;

function menu_high(i: menu_t): block_t;
begin
  if ECO_REVISION & i = 3 then
    return 1;
  endif;
  switch i
  case 0, 4, 6: return 1;
  case 3: return 0;
  case 9: return 3;
  else return 2;
  endswitch;
end;

ruleset choice: menu_t do
  rule "command"
    next_piece < PIECES & result_count < RESULT_DEPTH & window > 0
    & remove_count = 0 & replay_count = 0
    & exists s: slot_t do !allocated[s] endexists
  ==>
  var
    p: piece_t;
    op: opcode_t;
    low: block_t;
    high: block_t;
    s: slot_t;
    t: transaction_t;
    part: result_t;
    first: boolean;
  begin
    p := next_piece;
    op := menu_opcode(choice);
    low := menu_low(choice);
    high := menu_high(choice);
    s := 0;
    while allocated[s] do
      s := s + 1;
    endwhile;
    assert records[s].state = FREE "allocated a record in use";
    assert owner(s) = PIECES "slot has two owners";
    allocated[s] := true;
    window := window - 1;
    piece[p].accepted := true;
    piece[p].opcode := op;
    piece[p].low := low;
    piece[p].high := high;
    piece[p].slot := s;
    piece[p].held_seen := false;
    piece[p].final_seen := false;
    piece[p].completion_sent := false;
    piece[p].done := false;
    piece[p].slot_freed := false;
    piece[p].retire_seen := false;
    piece[p].forwarded_from_valid := false;
    next_piece := next_piece + 1;

    first := true;
    for g: granule_t do
      if first_granule(p) <= g & g <= last_granule(p) then
        compare(g, op, (low > 2 * g ? low : 2 * g), (high < 2 * g + 1 ? high : 2 * g + 1),
                low, 0, part);
        merge(t.outcome, part, first);
        first := false;
      endif;
    endfor;
    for g: granule_t do
      if first_granule(p) <= g & g <= last_granule(p) then
        insert_entry(g, p);
      endif;
    endfor;
    t.kind := INSERT;
    t.slot := s;
    t.piece := p;
    t.fold_valid := false;
    t.fold_accept := false;
    push_result(t);
  end;
endruleset;

rule "take decision"
  dec_ready & decision_count > 0
==>
var
  d: decision_t;
  p: piece_t;
begin
  d := decisions[0];
  pop_decision();
  p := d.tag;
  assert piece[p].slot = d.slot "decision names the wrong slot";
  switch d.kind
  case FIRST:
    assert p = next_first "first decision out of order";
    for q: piece_t do
      assert !(q < p & piece[q].slot = d.slot & !piece[q].retire_seen)
        "first decision ahead of the retire of its slot";
    endfor;
    next_first := next_first + 1;
    window := window + 1;
    if d.code = HOLD then
      piece[p].held_seen := true;
    else
      piece[p].final_seen := true;
    endif;
  case RELEASE:
    assert piece[p].held_seen & !piece[p].final_seen "release for a piece not held";
    piece[p].final_seen := true;
  case RETIRE:
    assert piece[p].done & !piece[p].retire_seen "retire without a completion";
    assert piece[p].final_seen "retire ahead of the final decision";
    assert piece[p].slot_freed "retire ahead of the slot's return";
    piece[p].retire_seen := true;
  endswitch;
  if d.kind != RETIRE & d.code = FORWARD then
    assert !piece[d.pointer].retire_seen "forward after the write retired";
    assert !buffer_released(d.pointer) "forward from a released buffer";
    assert forward_legal(p, d.pointer) "forward delivered from the wrong write";
    assert d.offset = piece[p].low - piece[d.pointer].low "wrong forward offset";
    piece[p].forwarded_from_valid := true;
    piece[p].forwarded_from := d.pointer;
  endif;
end;

ruleset p: piece_t do
  rule "complete"
    p < next_piece & piece[p].final_seen & !piece[p].completion_sent & !piece[p].done
    & completion_count < COMPLETION_DEPTH
  ==>
  begin
    piece[p].completion_sent := true;
    completions[completion_count].slot := piece[p].slot;
    completions[completion_count].bad := false;
    completion_count := completion_count + 1;
  end;

endruleset;

-- the back end lowers dec_ready while decisions wait and raises it only
-- once its own completions have been taken
rule "lower dec_ready"
  dec_ready & decision_count > 0
==>
begin
  dec_ready := false;
end;

rule "raise dec_ready"
  !dec_ready & completion_count = 0
==>
begin
  dec_ready := true;
end;

-- a second completion during the walk finds the record free
ruleset s: slot_t do
  rule "bad completion"
    bad_left > 0 & completion_count < COMPLETION_DEPTH
    & (records[s].state = HELD | records[s].state = COMPLETING
       | records[s].state = RELEASING | records[s].state = RETIRING
       | (records[s].state = FREE
          & (!allocated[s] | (walk_active & walk_queue[0].slot = s))))
  ==>
  begin
    bad_left := bad_left - 1;
    completions[completion_count].slot := s;
    completions[completion_count].bad := true;
    completion_count := completion_count + 1;
  end;
endruleset;

-- top scheduler

rule "issue remove"
  remove_count > 0 & result_count < RESULT_DEPTH
==>
var
  request: remove_request_t;
  t: transaction_t;
  p: count_t;
  found: boolean;
  any: boolean;
  fold_found: boolean;
  fold_pair: boolean;
  part: result_t;
  outcome: result_t;
begin
  request := remove_queue[0];
  for i: 0..REMOVE_DEPTH-1 do
    if i + 1 < remove_count then
      remove_queue[i] := remove_queue[i + 1];
    endif;
  endfor;
  remove_count := remove_count - 1;
  undefine remove_queue[remove_count];

  p := owner(request.slot);
  assert p < PIECES "remove for a slot nobody owns";
  any := false;
  fold_found := false;
  t.fold_accept := false;
  for g: granule_t do
    if first_granule(p) <= g & g <= last_granule(p) then
      clear_entry(g, request.slot, found);
      any := any | found;
      if request.fold_valid & !fold_found then
        replay_in_set(g, request.fold_slot, part, found, fold_pair);
        if found then
          fold_found := true;
          outcome := part;
          t.fold_accept := !(FOLD_ONE_GRANULE_ONLY & fold_pair);
        endif;
      endif;
    endif;
  endfor;
  assert any "remove found no entry";
  t.kind := REMOVE;
  t.slot := request.slot;
  t.piece := p;
  t.fold_valid := request.fold_valid;
  if request.fold_valid then
    t.fold_slot := request.fold_slot;
  endif;
  if t.fold_accept then
    t.outcome := outcome;
  endif;
  push_result(t);
end;

rule "issue replay"
  remove_count = 0 & replay_count > 0 & result_count < RESULT_DEPTH
==>
var
  x: slot_t;
  t: transaction_t;
  p: count_t;
  found: boolean;
  pair: boolean;
  first: boolean;
  part: result_t;
begin
  x := replay_queue[0];
  for i: 0..REPLAY_DEPTH-1 do
    if i + 1 < replay_count then
      replay_queue[i] := replay_queue[i + 1];
    endif;
  endfor;
  replay_count := replay_count - 1;
  undefine replay_queue[replay_count];

  p := owner(x);
  assert p < PIECES "replay for a slot nobody owns";
  first := true;
  for g: granule_t do
    if first_granule(p) <= g & g <= last_granule(p) then
      replay_in_set(g, x, part, found, pair);
      assert found "replay found no entry";
      merge(t.outcome, part, first);
      first := false;
    endif;
  endfor;
  t.kind := REPLAY;
  t.slot := x;
  t.piece := p;
  t.fold_valid := false;
  t.fold_accept := false;
  push_result(t);
end;

-- hazard: results in order

rule "process result"
  result_count > 0 & result_goes(results[0])
  & (WALK_RESERVED | results[0].kind != REMOVE | walk_count < WALK_DEPTH)
==>
var
  t: transaction_t;
  item: walk_item_t;
begin
  t := results[0];
  pop_result();
  switch t.kind
  case INSERT:
    records[t.slot].pointer := t.piece;
    records[t.slot].head_valid := false;
    undefine records[t.slot].head;
    records[t.slot].state := HELD;
    links[t.slot].next_valid := false;
    undefine links[t.slot].next;
    links[t.slot].tag := t.piece;
    act(t.slot, t.outcome, FIRST);
  case REPLAY:
    assert records[t.slot].state = HELD "replay result for a piece not held";
    act(t.slot, t.outcome, RELEASE);
  case REMOVE:
    assert records[t.slot].state = COMPLETING "remove result for a record not completing";
    item.slot := t.slot;
    item.fold_taken := t.fold_valid & t.fold_accept;
    item.saved_next_valid := false;
    if t.fold_valid then
      item.fold_slot := t.fold_slot;
      item.saved_next_valid := links[t.fold_slot].next_valid;
      if links[t.fold_slot].next_valid then
        item.saved_next := links[t.fold_slot].next;
      endif;
    endif;
    if !HEAD_AT_WALK then
      item.head_valid := t.fold_valid;
      if t.fold_valid then
        item.head := t.fold_slot;
      endif;
    endif;
    if t.fold_valid & t.fold_accept then
      assert waits_on_valid[t.fold_slot] & waits_on[t.fold_slot] = t.slot
        "folded waiter does not wait on the completing piece";
      waits_on_valid[t.fold_slot] := false;
      undefine waits_on[t.fold_slot];
      act(t.fold_slot, t.outcome, RELEASE);
    endif;
    assert walk_count < WALK_DEPTH "walk queue overflow";
    walk_queue[walk_count] := item;
    walk_count := walk_count + 1;
  endswitch;
end;

-- hazard: completion check

rule "check completion"
  completion_count > 0
  & remove_count < REMOVE_DEPTH
  & (!WALK_RESERVED | walk_reserved < WALK_DEPTH)
==>
var
  c: completion_t;
  s: slot_t;
  p: count_t;
begin
  c := completions[0];
  for i: 0..COMPLETION_DEPTH-1 do
    if i + 1 < completion_count then
      completions[i] := completions[i + 1];
    endif;
  endfor;
  completion_count := completion_count - 1;
  undefine completions[completion_count];

  s := c.slot;
  if records[s].state = DECIDED | (!CHECK_COMPLETION & records[s].state != FREE) then
    p := owner(s);
    assert p < PIECES "completion for a slot nobody owns";
    piece[p].done := true;
    piece[p].completion_sent := true;
    records[s].state := COMPLETING;
    remove_queue[remove_count].slot := s;
    remove_queue[remove_count].fold_valid := records[s].head_valid;
    if records[s].head_valid then
      remove_queue[remove_count].fold_slot := records[s].head;
    endif;
    remove_count := remove_count + 1;
    if WALK_RESERVED then
      walk_reserved := walk_reserved + 1;
    endif;
  else
    assert c.bad "valid completion dropped";
  endif;
end;

-- hazard: walk

procedure walk_end();
begin
  if walk_place then
    walk_place := false;
    retire(walk_queue[0].slot);
  endif;
  for i: 0..WALK_DEPTH-1 do
    if i + 1 < walk_count then
      walk_queue[i] := walk_queue[i + 1];
    endif;
  endfor;
  walk_count := walk_count - 1;
  undefine walk_queue[walk_count];
  if WALK_RESERVED then
    walk_reserved := walk_reserved - 1;
  endif;
  walk_active := false;
  undefine walk_cur;
  walk_cur_valid := false;
end;

-- the folded waiter was acted on with the remove, so the walk goes on at the
-- next pointer saved before the fold; a step that leaves no waiter ends the
-- walk
procedure walk_follow(var next_valid: boolean; var next: slot_t);
var
  x: slot_t;
begin
  walk_cur_valid := next_valid;
  if next_valid then
    walk_cur := next;
    if walk_queue[0].fold_taken & next = walk_queue[0].fold_slot then
      x := next;
      if SAVED_NEXT then
        walk_cur_valid := walk_queue[0].saved_next_valid;
        if walk_cur_valid then
          walk_cur := walk_queue[0].saved_next;
        endif;
      else
        walk_cur_valid := links[x].next_valid;
        if walk_cur_valid then
          walk_cur := links[x].next;
        endif;
      endif;
    endif;
  endif;
  if !walk_cur_valid then
    undefine walk_cur;
    walk_end();
  endif;
end;

-- the head step frees the record, since no lookup can name the slot after
-- its remove result; without a place it makes the record retiring and
-- pushes the piece on the retire stack, which keeps the slot
rule "walk head"
  walk_count > 0 & !walk_active & (DEFER_DECISIONS | room())
==>
var
  s: slot_t;
  head_valid: boolean;
  head: slot_t;
begin
  s := walk_queue[0].slot;
  assert records[s].state = COMPLETING "walk head for a record not completing";
  walk_active := true;
  walk_place := room();
  if HEAD_AT_WALK then
    head_valid := records[s].head_valid;
    if head_valid then
      head := records[s].head;
    endif;
  else
    head_valid := walk_queue[0].head_valid;
    if head_valid then
      head := walk_queue[0].head;
    endif;
  endif;
  undefine records[s];
  if walk_place then
    records[s].state := FREE;
    records[s].head_valid := false;
  else
    records[s].state := RETIRING;
    records[s].head_valid := retire_top_valid;
    if retire_top_valid then
      records[s].head := retire_top;
    endif;
    retire_top_valid := true;
    retire_top := s;
  endif;
  walk_follow(head_valid, head);
end;

rule "walk replay"
  walk_active & walk_cur_valid & replay_count < REPLAY_DEPTH
==>
var
  x: slot_t;
begin
  x := walk_cur;
  assert records[x].state = HELD "walk met a piece that is not held";
  assert waits_on_valid[x] & waits_on[x] = walk_queue[0].slot "walk replays a piece of another list";
  waits_on_valid[x] := false;
  undefine waits_on[x];
  replay_queue[replay_count] := x;
  replay_count := replay_count + 1;
  walk_follow(links[x].next_valid, links[x].next);
end;

-- deferred decisions leave once more places are free than the window keeps
rule "pop release"
  release_top_valid & room()
==>
var
  x: slot_t;
  outcome: result_t;
begin
  x := release_top;
  assert records[x].state = RELEASING "popped a piece that is not releasing";
  release_top_valid := links[x].next_valid;
  if release_top_valid then
    release_top := links[x].next;
  else
    undefine release_top;
  endif;
  links[x].next_valid := false;
  undefine links[x].next;
  records[x].state := DECIDED;
  outcome.code := ISSUE;
  decide(x, outcome, RELEASE);
end;

rule "pop retire"
  retire_top_valid & !walk_active & room()
==>
var
  s: slot_t;
begin
  s := retire_top;
  assert records[s].state = RETIRING "popped a piece that is not retiring";
  retire_top_valid := records[s].head_valid;
  if retire_top_valid then
    retire_top := records[s].head;
  else
    undefine retire_top;
  endif;
  retire(s);
end;

startstate
begin
  for g: granule_t do
    bank[g].used := 0;
    undefine bank[g].way;
  endfor;
  undefine results;
  result_count := 0;
  for s: slot_t do
    undefine records[s];
    records[s].state := FREE;
    records[s].head_valid := false;
    undefine links[s];
    allocated[s] := false;
    waits_on_valid[s] := false;
    undefine waits_on[s];
  endfor;
  undefine remove_queue;
  remove_count := 0;
  undefine replay_queue;
  replay_count := 0;
  undefine decisions;
  decision_count := 0;
  window := FIRST_WINDOW;
  dec_ready := true;
  release_top_valid := false;
  undefine release_top;
  retire_top_valid := false;
  undefine retire_top;
  undefine completions;
  completion_count := 0;
  undefine walk_queue;
  walk_count := 0;
  walk_reserved := 0;
  walk_active := false;
  walk_place := false;
  walk_cur_valid := false;
  undefine walk_cur;
  undefine piece;
  for p: piece_t do
    piece[p].accepted := false;
  endfor;
  next_piece := 0;
  next_first := 0;
  bad_left := BAD_COMPLETIONS;
end;

-- properties over whole states

invariant "held piece waits on one list or replays"
  forall x: slot_t do
    records[x].state = HELD -> (waits_on_valid[x] != replay_pending(x))
  endforall;

invariant "only held pieces wait"
  forall x: slot_t do
    waits_on_valid[x] -> records[x].state = HELD
  endforall;

cover "zero-fill from a held trim"
  !ECO_REVISION | exists i: 0..DECISION_DEPTH-1 do
    i < decision_count & decisions[i].kind = FIRST & decisions[i].code = ZERO_FILL
    & !piece[decisions[i].pointer].final_seen
  endexists;

invariant "one owner per slot"
  forall p: piece_t do
    forall q: piece_t do
      (p < q & q < next_piece & !piece[p].slot_freed & !piece[q].slot_freed)
        -> piece[p].slot != piece[q].slot
    endforall
  endforall;

invariant "first decisions under way find a place"
  inserts_queued() <= free_places();

invariant "releasing and retiring pieces are on their stacks"
  forall x: slot_t do
    (records[x].state = RELEASING -> release_top_valid)
    & (records[x].state = RETIRING -> retire_top_valid)
  endforall;

cover "release deferred"
  release_top_valid;

cover "retire deferred behind a waiter"
  retire_top_valid & walk_active & walk_cur_valid;

cover "completion checked while dec_ready is low behind a deferred retire"
  !dec_ready & retire_top_valid & remove_count > 0;

-- from every state the back end can reach a state where its completions
-- have been taken, and dec_ready stays low on the way there if it was low
liveness "completions are taken while dec_ready is low"
  !PROVE_LIVENESS | completion_count = 0;

liveness "every piece retires"
  !PROVE_LIVENESS | forall p: piece_t do
    p < next_piece -> piece[p].retire_seen
  endforall;

-- with the deadlock check set to states that have no rule left, this rule
-- marks the only state allowed to end a run
rule "drained"
  decision_count = 0 & result_count = 0 & completion_count = 0 & walk_count = 0
  & remove_count = 0 & replay_count = 0
  & forall p: piece_t do
      p < next_piece -> piece[p].retire_seen
    endforall
==>
begin
end;
