-- one rule is one clock cycle.  Blocks 0..5 form three granules of two
-- blocks: granules 0 and 2 are two sets of bank 0 and granule 1 is the one
-- set of bank 1, so a piece over blocks 3 and 4 uses banks 1 and 0.  Slots
-- share MACROS record macros by slot mod MACROS, as slot[1:0] selects one of
-- four in the design.  With as many macros as slots the two record words of
-- one op never share a macro, so the extra cycle the design takes then is not
-- modelled.  The reserved opcode, invalid completions, decision back-pressure
-- and the west and north input registers are left out.  Decision places are
-- few beside the first-decision window, so releases and retires are often
-- deferred although dec_ready stays high.

const
  PIECES: 3;
  SLOTS: 4;
  MACROS: 4;
  WAYS: 4;
  MARGIN: 3;
  BLOCKS: 6;
  GRANULES: 3;
  BANKS: 2;
  RESULT_DEPTH: 3;
  REMOVE_DEPTH: 1;
  REPLAY_DEPTH: 1;
  DECISION_DEPTH: 4;
  FIRST_WINDOW: 3;
  COMPLETION_DEPTH: 1;
  COMMAND_DEPTH: 2;
  PREFETCH_DEPTH: 2;
  WALK_DEPTH: 1;
  MENU_FIRST: 0;
  MENU_LAST: 7;
  NO_COMMAND: 10;
  DRAIN_BOUND: 60;
  AGES: 7;

  -- design choices; each false value is a weakened variant
  INSERT_WRITE_GAP: true;
  SAME_SET_GAP: true;
  ROW_BYPASS: true;
  PREVIOUS_ROW: true;
  VALID_MERGED_BYPASS: true;
  VALID_WRITE_BYPASS: true;
  COMPLETION_WAIT: true;
  RENUMBER: true;
  RECORD_FORWARDING: true;
  RECORD_STALL: true;
  SAVED_NEXT: true;
  FOLD_ONE_GRANULE_ONLY: true;

type
  piece_t: 0..PIECES-1;
  slot_t: 0..SLOTS-1;
  block_t: 0..BLOCKS-1;
  granule_t: 0..GRANULES-1;
  bank_t: 0..BANKS-1;
  way_t: 0..WAYS-1;
  rank_t: 0..WAYS-1;
  age_t: 0..AGES-1;
  count_t: 0..PIECES;
  menu_t: 0..NO_COMMAND;
  opcode_t: enum { READ, WRITE, TRIM };
  code_t: enum { ISSUE, FORWARD, HOLD };
  kind_t: enum { INSERT, REMOVE, REPLAY };
  state_t: enum { FREE, HELD, DECIDED, COMPLETING, RELEASING, RETIRING };
  decision_kind_t: enum { FIRST, RELEASE, RETIRE };
  op_kind_t: enum { OP_RESULT, OP_CHECK, OP_HEAD, OP_STEP, OP_POP_RELEASE, OP_POP_RETIRE };

  entry_t: record
    slot: slot_t;
    opcode: opcode_t;
    low: block_t;
    high: block_t;
    start: block_t;
    pair: boolean;
    rank: rank_t;
  end;

  row_t: array [way_t] of entry_t;
  bits_t: array [way_t] of boolean;

  bank_result_t: record
    found: boolean;
    code: code_t;
    blocker: slot_t;
    offset: block_t;
    fold_found: boolean;
    fold_pair: boolean;
    used: 0..WAYS;
  end;

  stage_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    piece: piece_t;
    mask: array [granule_t] of boolean;
    fold_valid: boolean;
    fold_slot: slot_t;
    result: array [granule_t] of bank_result_t;
  end;

  hres_t: record
    kind: kind_t;
    slot: slot_t;
    piece: piece_t;
    code: code_t;
    blocker: slot_t;
    offset: block_t;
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

  write_t: record
    valid: boolean;
    slot: slot_t;
  end;

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    result: hres_t;
    slot: slot_t;
    place: boolean;
    read_record: array [0..1] of write_t;
    read_link: write_t;
    record_data: array [0..1] of record_t;
    link_data: link_t;
    record_write: array [0..1] of write_t;
    record_value: array [0..1] of record_t;
    link_write: write_t;
    link_value: link_t;
  end;

  walk_item_t: record
    slot: slot_t;
    fold_taken: boolean;
    fold_slot: slot_t;
    saved_next_valid: boolean;
    saved_next: slot_t;
  end;

  remove_request_t: record
    slot: slot_t;
    fold_valid: boolean;
    fold_slot: slot_t;
  end;

  decision_t: record
    kind: decision_kind_t;
    code: code_t;
    slot: slot_t;
    tag: piece_t;
    pointer: piece_t;
    offset: block_t;
  end;

  piece_record_t: record
    opcode: opcode_t;
    low: block_t;
    high: block_t;
    slot: slot_t;
    held_seen: boolean;
    final_seen: boolean;
    completion_sent: boolean;
    done: boolean;
    holds_slot: boolean;
    retire_seen: boolean;
    forwarded_from_valid: boolean;
    forwarded_from: piece_t;
  end;

var
  -- top
  command_count: 0..COMMAND_DEPTH;
  prefetch: array [0..PREFETCH_DEPTH-1] of slot_t;
  prefetch_count: 0..PREFETCH_DEPTH;
  result_credits: 0..RESULT_DEPTH;
  nearly_full: array [granule_t] of boolean;
  remove_queue: array [0..REMOVE_DEPTH-1] of remove_request_t;
  remove_count: 0..REMOVE_DEPTH;
  replay_queue: array [0..REPLAY_DEPTH-1] of slot_t;
  replay_count: 0..REPLAY_DEPTH;
  decisions: array [0..DECISION_DEPTH-1] of decision_t;
  decision_count: 0..DECISION_DEPTH;

  -- spine and banks, one row and one set of valid flops for each granule,
  -- and the merged-row and valid write registers for each bank
  pipe: array [age_t] of stage_t;
  captured: array [3..4] of array [granule_t] of row_t;
  read_bits: array [granule_t] of bits_t;
  captured_bits: array [granule_t] of bits_t;
  merged_row: array [bank_t] of row_t;
  merged_bits: array [bank_t] of bits_t;
  previous_row: array [bank_t] of row_t;
  pending: array [bank_t] of boolean;
  pending_granule: array [bank_t] of granule_t;
  pending_bits: array [bank_t] of bits_t;
  macro: array [granule_t] of row_t;
  flops: array [granule_t] of bits_t;

  -- hazard
  results: array [0..RESULT_DEPTH-1] of hres_t;
  result_count: 0..RESULT_DEPTH;
  stage: array [2..3] of op_t;
  records: array [slot_t] of record_t;
  links: array [slot_t] of link_t;
  free_map: array [slot_t] of boolean;
  push_valid: boolean;
  push_slot: slot_t;
  completions: array [0..COMPLETION_DEPTH-1] of slot_t;
  completion_count: 0..COMPLETION_DEPTH;
  check_busy: boolean;
  remove_credits: 0..REMOVE_DEPTH;
  replay_credits: 0..REPLAY_DEPTH;
  decision_credits: 0..DECISION_DEPTH;
  window: 0..FIRST_WINDOW;
  release_top_valid: boolean;
  release_top: slot_t;
  retire_top_valid: boolean;
  retire_top: slot_t;
  walk_place: boolean;
  walk_tag: piece_t;
  walk_queue: array [0..WALK_DEPTH-1] of walk_item_t;
  walk_count: 0..WALK_DEPTH;
  walk_reserved: 0..WALK_DEPTH;
  walk_busy: boolean;
  walk_waiting: boolean;
  walk_cur_valid: boolean;
  walk_cur: slot_t;

  -- reference state
  arch_row: array [granule_t] of row_t;
  arch_bits: array [granule_t] of bits_t;
  arch_record: array [slot_t] of record_t;
  arch_link: array [slot_t] of link_t;
  waits_on_valid: array [slot_t] of boolean;
  waits_on: array [slot_t] of slot_t;
  piece: array [piece_t] of piece_record_t;
  next_piece: count_t;
  next_first: count_t;
  draining: boolean;
  quiet: 0..DRAIN_BOUND;

-- pieces and the reference rules

function granule_of(b: block_t): granule_t;
begin
  return b / 2;
end;

function bank_of(g: granule_t): bank_t;
begin
  return g % BANKS;
end;

function in_granule(p: piece_t; g: granule_t): boolean;
begin
  return granule_of(piece[p].low) <= g & g <= granule_of(piece[p].high);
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

function hold_legal(p: piece_t): boolean;
begin
  for q: piece_t do
    if q < p & conflicts(q, p) & !piece[q].retire_seen then
      return true;
    endif;
  endfor;
  return false;
end;

function owner(s: slot_t): count_t;
begin
  for p: piece_t do
    if p < next_piece & piece[p].holds_slot & piece[p].slot = s then
      return p;
    endif;
  endfor;
  return PIECES;
end;

-- 0 w[1,2]  1 w[2,2]  2 r[1,2]  3 t[1,2]  4 r[1,1]  5 w[1,1]  6 r[0,1]  7 w[0,0]
-- 8 w[4,4]  9 w[3,4]
function menu_opcode(i: menu_t): opcode_t;
begin
  switch i
  case 0, 1, 5, 7, 8, 9: return WRITE;
  case 3: return TRIM;
  else return READ;
  endswitch;
end;

function menu_low(i: menu_t): block_t;
begin
  switch i
  case 1: return 2;
  case 6, 7: return 0;
  case 8: return 4;
  case 9: return 3;
  else return 1;
  endswitch;
end;

function menu_high(i: menu_t): block_t;
begin
  switch i
  case 4, 5, 6: return 1;
  case 7: return 0;
  case 8, 9: return 4;
  else return 2;
  endswitch;
end;

-- bank function

function used_ways(bits: bits_t): 0..WAYS;
var
  n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if bits[w] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- youngest conflicting entry older than first_rank
procedure compare(row: row_t; bits: bits_t; opcode: opcode_t; low: block_t; high: block_t;
                  start: block_t; first_rank: 0..WAYS; var result: bank_result_t);
var
  best: 0..WAYS;
  e: entry_t;
begin
  result.code := ISSUE;
  undefine result.blocker;
  undefine result.offset;
  best := WAYS;
  for w: way_t do
    if bits[w] then
      e := row[w];
      if e.rank >= first_rank & e.rank < best & e.low <= high & low <= e.high
         & (opcode != READ | e.opcode != READ) then
        best := e.rank;
        result.blocker := e.slot;
        if opcode = READ & e.opcode = WRITE & e.low <= low & high <= e.high then
          result.code := FORWARD;
          result.offset := (start + BLOCKS - e.start) % BLOCKS;
        else
          result.code := HOLD;
          undefine result.offset;
        endif;
      endif;
    endif;
  endfor;
end;

function way_of(row: row_t; bits: bits_t; s: slot_t): 0..WAYS;
begin
  for w: way_t do
    if bits[w] then
      if row[w].slot = s then
        return w;
      endif;
    endif;
  endfor;
  return WAYS;
end;

-- the compare, and the merged row with its valid bits after the transaction
procedure bank_step(g: granule_t; var st: stage_t; source: row_t; source_bits: bits_t;
                    var merged: row_t; var bits: bits_t);
var
  row: row_t;
  w: 0..WAYS;
  f: 0..WAYS;
  e: entry_t;
  p: piece_t;
  lower: 0..WAYS;
  ranks: array [way_t] of rank_t;
  fold_result: bank_result_t;
begin
  row := source;
  bits := source_bits;
  undefine st.result[g];
  st.result[g].fold_found := false;
  switch st.kind
  case INSERT:
    p := st.piece;
    e.slot := st.slot;
    e.opcode := piece[p].opcode;
    e.low := (piece[p].low > 2 * g ? piece[p].low : 2 * g);
    e.high := (piece[p].high < 2 * g + 1 ? piece[p].high : 2 * g + 1);
    e.start := piece[p].low;
    e.pair := granule_of(piece[p].low) != granule_of(piece[p].high);
    e.rank := 0;
    compare(row, bits, e.opcode, e.low, e.high, e.start, 0, st.result[g]);
    w := WAYS;
    for k: way_t do
      if w = WAYS & !bits[k] then
        w := k;
      endif;
    endfor;
    assert w < WAYS "insert met a full set";
    st.result[g].found := true;

    -- new rank is one more than the count of valid entries below it
    for k: way_t do
      if bits[k] then
        if RENUMBER then
          lower := 0;
          for j: way_t do
            if bits[j] & row[j].rank < row[k].rank then
              lower := lower + 1;
            endif;
          endfor;
          ranks[k] := lower + 1;
        else
          assert row[k].rank < WAYS - 1 "rank overflow";
          ranks[k] := row[k].rank + 1;
        endif;
      endif;
    endfor;
    for k: way_t do
      if bits[k] then
        row[k].rank := ranks[k];
      endif;
    endfor;
    row[w] := e;
    bits[w] := true;
  case REMOVE:
    w := way_of(row, bits, st.slot);
    assert w < WAYS "remove found no entry";
    st.result[g].found := true;
    bits[w] := false;
    if st.fold_valid then
      f := way_of(row, bits, st.fold_slot);
      if f < WAYS then
        e := row[f];
        compare(row, bits, e.opcode, e.low, e.high, e.start, e.rank + 1, fold_result);
        st.result[g].code := fold_result.code;
        if fold_result.code != ISSUE then
          st.result[g].blocker := fold_result.blocker;
        endif;
        if fold_result.code = FORWARD then
          st.result[g].offset := fold_result.offset;
        endif;
        st.result[g].fold_found := true;
        st.result[g].fold_pair := e.pair;
      endif;
    endif;
  case REPLAY:
    w := way_of(row, bits, st.slot);
    assert w < WAYS "replay found no entry";
    st.result[g].found := true;
    e := row[w];
    compare(row, bits, e.opcode, e.low, e.high, e.start, e.rank + 1, st.result[g]);
  endswitch;
  st.result[g].used := used_ways(bits);
  merged := row;
end;

-- top merge of granule results

procedure take_code(var h: hres_t; a: bank_result_t);
begin
  h.code := a.code;
  undefine h.blocker;
  undefine h.offset;
  if a.code != ISSUE then
    h.blocker := a.blocker;
  endif;
  if a.code = FORWARD then
    h.offset := a.offset;
  endif;
end;

procedure merge_code(var h: hres_t; a: bank_result_t; b: bank_result_t; two: boolean);
begin
  take_code(h, a);
  if !two | a.code = HOLD then
    return;
  endif;
  if b.code = HOLD then
    h.code := HOLD;
    h.blocker := b.blocker;
    undefine h.offset;
  elsif a.code = ISSUE & b.code = ISSUE then
  elsif a.code = FORWARD & b.code = FORWARD & a.blocker = b.blocker then
  elsif a.code = FORWARD then
    h.code := HOLD;
    undefine h.offset;
  else
    h.code := HOLD;
    h.blocker := b.blocker;
    undefine h.offset;
  endif;
end;

procedure top_merge(st: stage_t; var h: hres_t);
var
  first: 0..GRANULES;
  second: 0..GRANULES;
begin
  undefine h;
  h.kind := st.kind;
  h.slot := st.slot;
  h.fold_valid := false;
  h.fold_accept := false;
  first := GRANULES;
  second := GRANULES;
  for g: granule_t do
    if st.mask[g] then
      if first = GRANULES then
        first := g;
      else
        second := g;
      endif;
    endif;
  endfor;
  switch st.kind
  case INSERT, REPLAY:
    h.piece := st.piece;
    if second < GRANULES then
      merge_code(h, st.result[first], st.result[second], true);
    else
      merge_code(h, st.result[first], st.result[first], false);
    endif;
  case REMOVE:
    h.fold_valid := st.fold_valid;
    if st.fold_valid then
      h.fold_slot := st.fold_slot;
      for g: granule_t do
        if st.mask[g] & !h.fold_accept then
          if st.result[g].fold_found then
            h.fold_accept := !(FOLD_ONE_GRANULE_ONLY & st.result[g].fold_pair);
            if h.fold_accept then
              take_code(h, st.result[g]);
            endif;
          endif;
        endif;
      endfor;
    endif;
  endswitch;
end;

-- record pipeline functions

function macro_of(s: slot_t): 0..MACROS-1;
begin
  return s % MACROS;
end;

-- record word seen by the op in stage 2: the word read in stage 1, with the
-- writes of the op in stage 3 forwarded
procedure forwarded_record(s: slot_t; var value: record_t);
var
  k: 0..2;
begin
  k := 2;
  for i: 0..1 do
    if k = 2 & stage[2].read_record[i].valid then
      if stage[2].read_record[i].slot = s then
        k := i;
      endif;
    endif;
  endfor;
  assert k < 2 "record word used without a read";
  value := stage[2].record_data[k];
  if RECORD_FORWARDING & stage[3].valid then
    for i: 0..1 do
      if stage[3].record_write[i].valid then
        if stage[3].record_write[i].slot = s then
          value := stage[3].record_value[i];
        endif;
      endif;
    endfor;
  endif;
  assert value = arch_record[s] "record pipeline read a stale record";
end;

procedure forwarded_link(s: slot_t; var value: link_t);
begin
  assert stage[2].read_link.valid & stage[2].read_link.slot = s "link word used without a read";
  value := stage[2].link_data;
  if RECORD_FORWARDING & stage[3].valid then
    if stage[3].link_write.valid then
      if stage[3].link_write.slot = s then
        value := stage[3].link_value;
      endif;
    endif;
  endif;
  assert value = arch_link[s] "record pipeline read a stale link";
end;

procedure write_record(s: slot_t; value: record_t);
var
  i: 0..1;
begin
  i := (stage[2].record_write[0].valid ? 1 : 0);
  assert !stage[2].record_write[i].valid "three record writes";
  stage[2].record_write[i].valid := true;
  stage[2].record_write[i].slot := s;
  stage[2].record_value[i] := value;
  arch_record[s] := value;
end;

procedure write_link(s: slot_t; value: link_t);
begin
  assert !stage[2].link_write.valid "two link writes";
  stage[2].link_write.valid := true;
  stage[2].link_write.slot := s;
  stage[2].link_value := value;
  arch_link[s] := value;
end;

-- decisions and the checks made where they are formed

procedure send_decision(var outgoing: decision_t; var out_valid: boolean; d: decision_t);
begin
  assert !out_valid "two decisions in one cycle";
  outgoing := d;
  out_valid := true;
end;

procedure form_decision(x: slot_t; code: code_t; blocker: slot_t; offset: block_t;
                        kind: decision_kind_t; var d: decision_t);
var
  p: count_t;
  source: record_t;
  own: record_t;
begin
  p := owner(x);
  assert p < PIECES "decision for a slot nobody owns";
  d.kind := kind;
  d.code := code;
  d.slot := x;
  d.tag := p;
  d.offset := 0;
  if code = HOLD then
    assert hold_legal(p) "hold without a conflict";
    d.pointer := p;
  elsif code = FORWARD then
    forwarded_record(blocker, source);
    d.pointer := source.pointer;
    d.offset := offset;
    assert forward_legal(p, d.pointer) "forward from the wrong write";
  else
    assert issue_legal(p) "issued ahead of an older conflicting piece";
    d.pointer := p;
  endif;
end;

-- stage 2 of the record pipeline: act on a result for piece x
procedure act(x: slot_t; code: code_t; blocker: slot_t; offset: block_t;
              kind: decision_kind_t; place: boolean; var d: decision_t; var d_valid: boolean);
var
  own: record_t;
  head: record_t;
  link: link_t;
begin
  if kind = FIRST then
    own.state := HELD;
    own.pointer := owner(x);
    own.head_valid := false;
    undefine own.head;
  else
    forwarded_record(x, own);
    assert own.state = HELD "result for a piece that is not held";
  endif;
  if code = HOLD then
    forwarded_record(blocker, head);
    assert head.state != FREE & head.state != RETIRING "push onto a free record";
    assert !waits_on_valid[x] "piece pushed onto a second list";
    waits_on_valid[x] := true;
    waits_on[x] := blocker;
    link.tag := owner(x);
    link.next_valid := head.head_valid;
    if head.head_valid then
      link.next := head.head;
    else
      undefine link.next;
    endif;
    head.head_valid := true;
    head.head := x;
    if kind = FIRST then
      write_record(x, own);
    endif;
    write_record(blocker, head);
    write_link(x, link);
    if kind = FIRST then
      form_decision(x, code, blocker, offset, kind, d);
      d_valid := true;
    endif;
  elsif !place then
    -- deferred release, pushed on the stack through the link word
    assert code = ISSUE "release with a forward deferred";
    own.state := RELEASING;
    write_record(x, own);
    link.tag := owner(x);
    link.next_valid := release_top_valid;
    if release_top_valid then
      link.next := release_top;
    else
      undefine link.next;
    endif;
    write_link(x, link);
    release_top_valid := true;
    release_top := x;
  else
    own.state := DECIDED;
    write_record(x, own);
    if kind = FIRST then
      link.tag := owner(x);
      link.next_valid := false;
      undefine link.next;
      write_link(x, link);
    endif;
    form_decision(x, code, blocker, offset, kind, d);
    d_valid := true;
  endif;
end;

-- the words an op reads in stage 1
procedure read_record_word(var o: op_t; s: slot_t);
var
  i: 0..1;
begin
  i := (o.read_record[0].valid ? 1 : 0);
  o.read_record[i].valid := true;
  o.read_record[i].slot := s;
end;

procedure plan_reads(var o: op_t);
begin
  for i: 0..1 do
    o.read_record[i].valid := false;
    undefine o.read_record[i].slot;
  endfor;
  o.read_link.valid := false;
  undefine o.read_link.slot;
  switch o.kind
  case OP_RESULT:
    switch o.result.kind
    case INSERT:
      if o.result.code != ISSUE then
        read_record_word(o, o.result.blocker);
      endif;
    case REPLAY:
      read_record_word(o, o.result.slot);
      if o.result.code != ISSUE then
        read_record_word(o, o.result.blocker);
      endif;
    case REMOVE:
      if o.result.fold_valid then
        o.read_link.valid := true;
        o.read_link.slot := o.result.fold_slot;
        if o.result.fold_accept then
          read_record_word(o, o.result.fold_slot);
          if o.result.code != ISSUE then
            read_record_word(o, o.result.blocker);
          endif;
        endif;
      endif;
    endswitch;
  case OP_CHECK:
    read_record_word(o, o.slot);
  case OP_HEAD, OP_STEP, OP_POP_RELEASE, OP_POP_RETIRE:
    read_record_word(o, o.slot);
    o.read_link.valid := true;
    o.read_link.slot := o.slot;
  endswitch;
end;

-- a stage 1 read that meets a stage 3 write on one macro must wait
function read_blocked(o: op_t; writer: op_t): boolean;
begin
  if !writer.valid then
    return false;
  endif;
  for k: 0..1 do
    if o.read_record[k].valid then
      for i: 0..1 do
        if writer.record_write[i].valid then
          if macro_of(writer.record_write[i].slot) = macro_of(o.read_record[k].slot) then
            return true;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  if o.read_link.valid & writer.link_write.valid then
    if macro_of(writer.link_write.slot) = macro_of(o.read_link.slot) then
      return true;
    endif;
  endif;
  return false;
end;

function decisions_needed(o: op_t): 0..1;
begin
  switch o.kind
  case OP_RESULT:
    switch o.result.kind
    case INSERT: return 1;
    case REPLAY: return ((o.result.code != HOLD & o.place) ? 1 : 0);
    case REMOVE: return ((o.result.fold_accept & o.result.code != HOLD & o.place) ? 1 : 0);
    endswitch;
  case OP_HEAD:
    return (o.place ? 1 : 0);
  case OP_POP_RELEASE, OP_POP_RETIRE:
    return 1;
  else
    return 0;
  endswitch;
end;

function replay_pending(x: slot_t): boolean;
begin
  for i: 0..REPLAY_DEPTH-1 do
    if i < replay_count & replay_queue[i] = x then
      return true;
    endif;
  endfor;
  for a: 0..6 do
    if pipe[a].valid & pipe[a].kind = REPLAY & pipe[a].slot = x then
      return true;
    endif;
  endfor;
  for i: 0..RESULT_DEPTH-1 do
    if i < result_count & results[i].kind = REPLAY & results[i].slot = x then
      return true;
    endif;
  endfor;
  if stage[2].valid & stage[2].kind = OP_RESULT then
    if stage[2].result.kind = REPLAY & stage[2].result.slot = x then
      return true;
    endif;
  endif;
  return false;
end;

function remove_pending(x: slot_t): boolean;
begin
  for i: 0..REMOVE_DEPTH-1 do
    if i < remove_count & remove_queue[i].slot = x then
      return true;
    endif;
  endfor;
  for a: 0..6 do
    if pipe[a].valid & pipe[a].kind = REMOVE & pipe[a].slot = x then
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

function bank_used(st: stage_t; b: bank_t): boolean;
begin
  return st.valid & exists g: granule_t do st.mask[g] & bank_of(g) = b endexists;
end;

-- called after the shift, so pipe[1] started one cycle before the new
-- transaction and pipe[3] three cycles before it; a bank that a waiting
-- transaction of higher priority needs is taken by no other
function banks_free(mask: array [granule_t] of boolean; reserved: array [bank_t] of boolean): boolean;
begin
  for g: granule_t do
    if mask[g] then
      if reserved[bank_of(g)] then
        return false;
      endif;
      if SAME_SET_GAP & pipe[1].valid & pipe[1].mask[g] then
        return false;
      endif;
      if INSERT_WRITE_GAP & bank_used(pipe[3], bank_of(g)) & pipe[3].kind = INSERT then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function all_retired(): boolean;
begin
  for p: piece_t do
    if p < next_piece & !piece[p].retire_seen then
      return false;
    endif;
  endfor;
  return true;
end;

-- walk: the folded waiter was acted on with the remove, so the walk goes on
-- at the next pointer saved before the fold
procedure walk_follow();
var
  x: slot_t;
begin
  if walk_cur_valid then
    if walk_queue[0].fold_taken & walk_cur = walk_queue[0].fold_slot then
      x := walk_cur;
      if SAVED_NEXT then
        walk_cur_valid := walk_queue[0].saved_next_valid;
        if walk_cur_valid then
          walk_cur := walk_queue[0].saved_next;
        endif;
      else
        walk_cur_valid := arch_link[x].next_valid;
        if walk_cur_valid then
          walk_cur := arch_link[x].next;
        endif;
      endif;
      if !walk_cur_valid then
        undefine walk_cur;
      endif;
    endif;
  endif;
end;

function walk_op(k: op_kind_t): boolean;
begin
  return k = OP_HEAD | k = OP_STEP | k = OP_POP_RETIRE;
end;

function releases(h: hres_t): boolean;
begin
  return (h.kind = REPLAY | (h.kind = REMOVE & h.fold_valid & h.fold_accept)) & h.code != HOLD;
end;

function release_moved(o: op_t): boolean;
begin
  if !o.valid then
    return false;
  endif;
  if o.kind = OP_POP_RELEASE then
    return true;
  endif;
  return o.kind = OP_RESULT & !o.place;
end;

-- the walk engine pops the retire stack between walks, and its head step
-- takes a decision place only while more are free than the window keeps
procedure pick_walk(var o: op_t; var enter: boolean; room: boolean);
begin
  if !walk_waiting & !walk_busy & retire_top_valid & room then
    undefine o;
    o.valid := true;
    o.kind := OP_POP_RETIRE;
    o.slot := retire_top;
    o.place := true;
    enter := true;
  elsif !walk_waiting & !walk_busy & walk_count > 0 then
    undefine o;
    o.valid := true;
    o.kind := OP_HEAD;
    o.slot := walk_queue[0].slot;
    o.place := room;
    enter := true;
  elsif !walk_waiting & walk_busy & walk_cur_valid & replay_credits > 0 then
    undefine o;
    o.valid := true;
    o.kind := OP_STEP;
    o.slot := walk_cur;
    o.place := true;
    enter := true;
  endif;
end;

-- the slot is returned in the cycle that sends the retire decision
procedure retire_slot(s: slot_t; tag: piece_t; var d: decision_t; var d_valid: boolean);
var
  p: count_t;
begin
  p := owner(s);
  assert p < PIECES "walk for a slot nobody owns";
  assert !waits_on_valid[s] "freed slot waits on a list";
  for x: slot_t do
    assert !(waits_on_valid[x] & waits_on[x] = s) "slot freed with a waiter on its list";
  endfor;
  assert !remove_pending(s) "slot freed with a remove in flight";
  assert !replay_pending(s) "slot freed with a replay in flight";
  d.kind := RETIRE;
  d.code := ISSUE;
  d.slot := s;
  d.tag := tag;
  d.pointer := 0;
  d.offset := 0;
  d_valid := true;
  piece[p].holds_slot := false;
end;

procedure walk_end(tag: piece_t; var d: decision_t; var d_valid: boolean);
begin
  if walk_place then
    retire_slot(walk_queue[0].slot, tag, d, d_valid);
  endif;
  walk_place := false;
  undefine walk_tag;
  for i: 0..WALK_DEPTH-1 do
    if i + 1 < walk_count then
      walk_queue[i] := walk_queue[i + 1];
    endif;
  endfor;
  walk_count := walk_count - 1;
  undefine walk_queue[walk_count];
  walk_reserved := walk_reserved - 1;
  walk_busy := false;
  undefine walk_cur;
  walk_cur_valid := false;
end;

-- one clock cycle

procedure cycle(offer: menu_t; complete: 0..PIECES);
var
  old_pipe: array [age_t] of stage_t;
  old_nearly_full: array [granule_t] of boolean;
  new_captured: array [granule_t] of row_t;
  new_read_bits: array [granule_t] of bits_t;
  new_captured_bits: array [granule_t] of bits_t;
  loaded: array [bank_t] of boolean;
  new_merged_row: array [bank_t] of row_t;
  new_merged_bits: array [bank_t] of bits_t;
  source: row_t;
  b: bank_t;
  reserved: array [bank_t] of boolean;
  completion_ready: boolean;
  h: hres_t;
  issue: stage_t;
  picked: boolean;
  mask: array [granule_t] of boolean;
  p: count_t;
  d: decision_t;
  d_valid: boolean;
  hazard_decision: decision_t;
  hazard_decision_valid: boolean;
  remove_out: remove_request_t;
  remove_out_valid: boolean;
  replay_out: slot_t;
  replay_out_valid: boolean;
  o: op_t;
  value: record_t;
  link: link_t;
  item: walk_item_t;
  s: slot_t;
  old3: op_t;
  old_records: array [slot_t] of record_t;
  old_links: array [slot_t] of link_t;
  entering: op_t;
  enter: boolean;
  free_slot: 0..SLOTS;
  result_credit_back: boolean;
  progress: boolean;
  room: boolean;
  walk_first: boolean;
  old_release_top_valid: boolean;
  old_release_top: slot_t;
begin
  progress := false;
  hazard_decision_valid := false;
  remove_out_valid := false;
  replay_out_valid := false;
  result_credit_back := false;
  undefine hazard_decision;
  undefine remove_out;
  undefine replay_out;
  completion_ready := completion_count < COMPLETION_DEPTH;

  -- user takes a decision (dec_ready held high)
  if decision_count > 0 then
    d := decisions[0];
    for i: 0..DECISION_DEPTH-1 do
      if i + 1 < decision_count then
        decisions[i] := decisions[i + 1];
      endif;
    endfor;
    decision_count := decision_count - 1;
    undefine decisions[decision_count];
    decision_credits := decision_credits + 1;
    progress := true;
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
      assert !piece[p].holds_slot "retire ahead of the slot's return";
      piece[p].retire_seen := true;
    endswitch;
    if d.kind != RETIRE & d.code = FORWARD then
      assert !piece[d.pointer].retire_seen "forward after the write retired";
      assert forward_legal(p, d.pointer) "forward delivered from the wrong write";
      assert d.offset = piece[p].low - piece[d.pointer].low "wrong forward offset";
      piece[p].forwarded_from_valid := true;
      piece[p].forwarded_from := d.pointer;
    endif;
  endif;

  -- user sends a completion
  if complete < PIECES then
    assert completion_count < COMPLETION_DEPTH "completion without credit";
    completions[completion_count] := piece[complete].slot;
    completion_count := completion_count + 1;
    piece[complete].completion_sent := true;
    progress := true;
  endif;

  -- banks: macro and valid flop read at the end of age 2, row captured at
  -- the end of age 3, compare and merged-row load in age 4, result and an
  -- insert's macro write in age 5, valid flop write in age 6.  The result
  -- also sets the nearly-full bit that the scheduler sees next cycle
  old_nearly_full := nearly_full;
  old_pipe := pipe;
  undefine new_captured;
  undefine new_read_bits;
  undefine new_captured_bits;
  undefine new_merged_row;
  undefine new_merged_bits;
  for b: bank_t do
    loaded[b] := false;
    assert !(bank_used(old_pipe[2], b) & bank_used(old_pipe[5], b) & old_pipe[5].kind = INSERT)
      "macro read and write in one cycle";
  endfor;
  for g: granule_t do
    b := bank_of(g);

    -- only a transaction to the set from two cycles before has an update that
    -- the macros and flops lack; one at the bank in the cycle between has
    -- since pushed its merged row to the previous register
    if old_pipe[4].valid & old_pipe[4].mask[g] then
      if ROW_BYPASS & old_pipe[6].valid & old_pipe[6].mask[g] then
        if PREVIOUS_ROW & bank_used(old_pipe[5], b) then
          source := previous_row[b];
        else
          source := merged_row[b];
        endif;
      else
        source := captured[4][g];
      endif;
      assert captured_bits[g] = arch_bits[g] "compare used stale valid bits";
      assert forall w: way_t do arch_bits[g][w] -> source[w] = arch_row[g][w] endforall
        "compare used a stale row";
      bank_step(g, old_pipe[4], source, captured_bits[g], new_merged_row[b], new_merged_bits[b]);
      loaded[b] := true;
      arch_bits[g] := new_merged_bits[b];
      if old_pipe[4].kind = INSERT then
        arch_row[g] := new_merged_row[b];
      endif;
      for w: way_t do
        if !arch_bits[g][w] then
          undefine arch_row[g][w];
        endif;
      endfor;
    endif;

    -- compare bits, select as for the row
    if old_pipe[3].valid & old_pipe[3].mask[g] then
      if old_pipe[5].valid & old_pipe[5].mask[g] then
        new_captured_bits[g] := merged_bits[b];
      else
        new_captured_bits[g] := read_bits[g];
      endif;
    endif;

    -- the flops lack the bits of the transactions to the set from three and
    -- four cycles before, which are still in the merged-row register and the
    -- write register; the write register's own write lands at the end of
    -- this cycle
    if old_pipe[2].valid & old_pipe[2].mask[g] then
      new_captured[g] := macro[g];
      if VALID_MERGED_BYPASS & old_pipe[5].valid & old_pipe[5].mask[g] then
        new_read_bits[g] := merged_bits[b];
      elsif VALID_WRITE_BYPASS & pending[b] & pending_granule[b] = g then
        new_read_bits[g] := pending_bits[b];
      else
        new_read_bits[g] := flops[g];
      endif;
    endif;

    -- writes at the end of age 5
    if old_pipe[5].valid & old_pipe[5].mask[g] then
      if old_pipe[5].kind = INSERT then
        macro[g] := merged_row[b];
      endif;
      nearly_full[g] := WAYS - old_pipe[5].result[g].used <= MARGIN;
    endif;
  endfor;

  -- valid write register: flop write at the end of age 6, loaded at the
  -- end of age 5 by an insert or a remove
  for b: bank_t do
    if pending[b] then
      flops[pending_granule[b]] := pending_bits[b];
    endif;
    pending[b] := false;
    undefine pending_granule[b];
    undefine pending_bits[b];
    for g: granule_t do
      if bank_of(g) = b & old_pipe[5].valid & old_pipe[5].mask[g] & old_pipe[5].kind != REPLAY then
        pending[b] := true;
        pending_granule[b] := g;
        pending_bits[b] := merged_bits[b];
      endif;
    endfor;
  endfor;

  -- every transaction loads its merged row, and the row there moves on
  for b: bank_t do
    if loaded[b] then
      previous_row[b] := merged_row[b];
      merged_row[b] := new_merged_row[b];
      merged_bits[b] := new_merged_bits[b];
    endif;
  endfor;

  -- top merge at age 6 into the hazard result queue
  if old_pipe[6].valid then
    top_merge(old_pipe[6], h);
    assert result_count < RESULT_DEPTH "result queue overflow";
    results[result_count] := h;
    result_count := result_count + 1;
    for g: granule_t do
      undefine old_pipe[6].result[g];
    endfor;
  endif;

  -- shift the spine and bank pipeline
  for a: age_t do
    if a > 0 then
      pipe[AGES - a] := old_pipe[AGES - a - 1];
    endif;
  endfor;
  captured[4] := captured[3];
  captured[3] := new_captured;
  read_bits := new_read_bits;
  captured_bits := new_captured_bits;
  undefine pipe[0];
  pipe[0].valid := false;

  -- registers that no transaction reads again are cleared to keep the state
  -- space small; a merged row serves its own ages 5 and 6, its bits age 5
  for b: bank_t do
    if !bank_used(pipe[5], b) then
      undefine merged_bits[b];
      if !bank_used(pipe[6], b) then
        undefine merged_row[b];
      endif;
    endif;
    if !(bank_used(pipe[5], b) & bank_used(pipe[6], b)) then
      undefine previous_row[b];
    endif;
  endfor;

  -- record pipeline, stage 3: writes land at the end of this cycle
  old3 := stage[3];
  old_release_top_valid := release_top_valid;
  if release_top_valid then
    old_release_top := release_top;
  else
    undefine old_release_top;
  endif;
  old_records := records;
  old_links := links;
  if stage[3].valid then
    for i: 0..1 do
      if stage[3].record_write[i].valid then
        records[stage[3].record_write[i].slot] := stage[3].record_value[i];
      endif;
    endfor;
    if stage[3].link_write.valid then
      links[stage[3].link_write.slot] := stage[3].link_value;
    endif;
  endif;

  -- record pipeline, stage 2: decide with forwarding from stage 3
  d_valid := false;
  if stage[2].valid then
    o := stage[2];
    stage[2].record_write[0].valid := false;
    stage[2].record_write[1].valid := false;
    stage[2].link_write.valid := false;
    switch o.kind
    case OP_RESULT:
      h := o.result;
      switch h.kind
      case INSERT:
        act(h.slot, h.code, h.blocker, h.offset, FIRST, true, d, d_valid);
      case REPLAY:
        act(h.slot, h.code, h.blocker, h.offset, RELEASE, o.place, d, d_valid);
      case REMOVE:
        assert arch_record[h.slot].state = COMPLETING "remove result for a record not completing";
        undefine item;
        item.slot := h.slot;
        item.fold_taken := h.fold_valid & h.fold_accept;
        item.saved_next_valid := false;
        if h.fold_valid then
          forwarded_link(h.fold_slot, link);
          item.fold_slot := h.fold_slot;
          item.saved_next_valid := link.next_valid;
          if link.next_valid then
            item.saved_next := link.next;
          endif;
        endif;
        if h.fold_valid & h.fold_accept then
          assert waits_on_valid[h.fold_slot] & waits_on[h.fold_slot] = h.slot
            "folded waiter does not wait on the completing piece";
          waits_on_valid[h.fold_slot] := false;
          undefine waits_on[h.fold_slot];
          act(h.fold_slot, h.code, h.blocker, h.offset, RELEASE, o.place, d, d_valid);
        endif;
        assert walk_count < WALK_DEPTH "walk queue overflow";
        walk_queue[walk_count] := item;
        walk_count := walk_count + 1;
      endswitch;
    case OP_CHECK:
      forwarded_record(o.slot, value);
      assert value.state = DECIDED "valid completion dropped";
      p := owner(o.slot);
      piece[p].done := true;
      remove_out.slot := o.slot;
      remove_out.fold_valid := value.head_valid;
      if value.head_valid then
        remove_out.fold_slot := value.head;
      endif;
      remove_out_valid := true;
      value.state := COMPLETING;
      write_record(o.slot, value);
      check_busy := false;
    case OP_HEAD:
      forwarded_record(o.slot, value);
      forwarded_link(o.slot, link);
      assert value.state = COMPLETING "walk head for a record not completing";
      walk_place := o.place;
      walk_tag := link.tag;
      walk_cur_valid := value.head_valid;
      if value.head_valid then
        walk_cur := value.head;
      else
        undefine walk_cur;
      endif;
      undefine value;
      if o.place then
        value.state := FREE;
        value.head_valid := false;
      else
        value.state := RETIRING;
        value.head_valid := retire_top_valid;
        if retire_top_valid then
          value.head := retire_top;
        endif;
        retire_top_valid := true;
        retire_top := o.slot;
      endif;
      write_record(o.slot, value);
      walk_follow();
      if !walk_cur_valid then
        walk_end(link.tag, d, d_valid);
      endif;
      walk_waiting := false;
    case OP_STEP:
      forwarded_record(o.slot, value);
      forwarded_link(o.slot, link);
      assert value.state = HELD "walk met a piece that is not held";
      assert waits_on_valid[o.slot] & waits_on[o.slot] = walk_queue[0].slot
        "walk replays a piece of another list";
      waits_on_valid[o.slot] := false;
      undefine waits_on[o.slot];
      replay_out := o.slot;
      replay_out_valid := true;
      walk_cur_valid := link.next_valid;
      if link.next_valid then
        walk_cur := link.next;
      else
        undefine walk_cur;
      endif;
      walk_follow();
      if !walk_cur_valid then
        walk_end(walk_tag, d, d_valid);
      endif;
      walk_waiting := false;
    case OP_POP_RELEASE:
      forwarded_record(o.slot, value);
      forwarded_link(o.slot, link);
      assert value.state = RELEASING "popped a piece that is not releasing";
      release_top_valid := link.next_valid;
      if link.next_valid then
        release_top := link.next;
      else
        undefine release_top;
      endif;
      value.state := DECIDED;
      write_record(o.slot, value);
      form_decision(o.slot, ISSUE, o.slot, 0, RELEASE, d);
      d_valid := true;
    case OP_POP_RETIRE:
      forwarded_record(o.slot, value);
      forwarded_link(o.slot, link);
      assert value.state = RETIRING "popped a piece that is not retiring";
      retire_top_valid := value.head_valid;
      if value.head_valid then
        retire_top := value.head;
      else
        undefine retire_top;
      endif;
      undefine value;
      value.state := FREE;
      value.head_valid := false;
      write_record(o.slot, value);
      retire_slot(o.slot, link.tag, d, d_valid);
      walk_waiting := false;
    endswitch;
    if d_valid then
      send_decision(hazard_decision, hazard_decision_valid, d);
    endif;
  endif;

  -- advance
  stage[3] := stage[2];
  if stage[3].valid then
    undefine stage[3].record_data;
    undefine stage[3].link_data;
    undefine stage[3].read_record;
    undefine stage[3].read_link;
    undefine stage[3].result;
  else
    undefine stage[3];
    stage[3].valid := false;
  endif;
  undefine stage[2];
  stage[2].valid := false;

  -- stage 1: the walk goes ahead unless it went in the cycle before, then a
  -- release pop, a result, a completion and the walk; the words are read at
  -- the end of this cycle, which a write on the same macro blocks
  enter := false;
  undefine entering;
  room := decision_credits > FIRST_WINDOW;
  walk_first := !(stage[3].valid & walk_op(stage[3].kind));
  if walk_first then
    pick_walk(entering, enter, room);
  endif;

  -- the stack top is a register loaded at stage 2, so a pop waits a cycle
  -- after a push or a pop
  if !enter & old_release_top_valid & room & !release_moved(stage[3]) then
    undefine entering;
    entering.valid := true;
    entering.kind := OP_POP_RELEASE;
    entering.slot := old_release_top;
    entering.place := true;
    enter := true;
  endif;
  if !enter & result_count > 0 then
    undefine entering;
    entering.valid := true;
    entering.kind := OP_RESULT;
    entering.result := results[0];
    entering.slot := results[0].slot;
    entering.place := !releases(results[0]) | room;
    assert results[0].kind != INSERT | decision_credits > 0 "first decision waits for a place";
    enter := decision_credits >= decisions_needed(entering)
             & (entering.place | !releases(results[0]) | results[0].code != FORWARD);
  endif;
  if !enter & completion_count > 0 & !check_busy & remove_credits > 0
     & walk_reserved < WALK_DEPTH then
    undefine entering;
    entering.valid := true;
    entering.kind := OP_CHECK;
    entering.slot := completions[0];
    enter := true;
  endif;
  if !enter & !walk_first then
    pick_walk(entering, enter, room);
  endif;
  if enter then
    plan_reads(entering);
    if RECORD_STALL & read_blocked(entering, old3) then
      enter := false;
    endif;
  endif;
  if enter then
    for i: 0..1 do
      if entering.read_record[i].valid then
        entering.record_data[i] := old_records[entering.read_record[i].slot];
      endif;
    endfor;
    if entering.read_link.valid then
      entering.link_data := old_links[entering.read_link.slot];
    endif;
    entering.record_write[0].valid := false;
    entering.record_write[1].valid := false;
    entering.link_write.valid := false;
    stage[2] := entering;
    decision_credits := decision_credits - decisions_needed(entering);
    switch entering.kind
    case OP_RESULT:
      for i: 0..RESULT_DEPTH-1 do
        if i + 1 < result_count then
          results[i] := results[i + 1];
        endif;
      endfor;
      result_count := result_count - 1;
      undefine results[result_count];
      result_credit_back := true;
    case OP_CHECK:
      for i: 0..COMPLETION_DEPTH-1 do
        if i + 1 < completion_count then
          completions[i] := completions[i + 1];
        endif;
      endfor;
      completion_count := completion_count - 1;
      undefine completions[completion_count];
      check_busy := true;
      remove_credits := remove_credits - 1;
      walk_reserved := walk_reserved + 1;
    case OP_HEAD:
      walk_busy := true;
      walk_waiting := true;
    case OP_STEP:
      walk_waiting := true;
      replay_credits := replay_credits - 1;
    case OP_POP_RETIRE:
      walk_waiting := true;
    case OP_POP_RELEASE:
    endswitch;
  endif;

  -- hazard outputs reach the top queues
  if hazard_decision_valid then
    assert decision_count < DECISION_DEPTH "decision queue overflow";
    decisions[decision_count] := hazard_decision;
    decision_count := decision_count + 1;
  endif;
  if remove_out_valid then
    assert remove_count < REMOVE_DEPTH "remove queue overflow";
    remove_queue[remove_count] := remove_out;
    remove_count := remove_count + 1;
  endif;
  if replay_out_valid then
    assert replay_count < REPLAY_DEPTH "replay queue overflow";
    replay_queue[replay_count] := replay_out;
    replay_count := replay_count + 1;
  endif;

  -- scheduler: remove, then replay, then the command at the head
  picked := false;
  undefine issue;
  for b: bank_t do
    reserved[b] := false;
  endfor;
  if remove_count > 0 & result_credits > 0 then
    p := owner(remove_queue[0].slot);
    for g: granule_t do
      mask[g] := in_granule(p, g);
    endfor;
    if banks_free(mask, reserved) then
      picked := true;
      issue.kind := REMOVE;
      issue.slot := remove_queue[0].slot;
      issue.piece := p;
      issue.fold_valid := remove_queue[0].fold_valid;
      if remove_queue[0].fold_valid then
        issue.fold_slot := remove_queue[0].fold_slot;
      endif;
      for i: 0..REMOVE_DEPTH-1 do
        if i + 1 < remove_count then
          remove_queue[i] := remove_queue[i + 1];
        endif;
      endfor;
      remove_count := remove_count - 1;
      undefine remove_queue[remove_count];
      remove_credits := remove_credits + 1;
    endif;
  endif;
  if remove_count > 0 then
    p := owner(remove_queue[0].slot);
    for g: granule_t do
      if in_granule(p, g) then
        reserved[bank_of(g)] := true;
      endif;
    endfor;
  endif;
  if !picked & replay_count > 0 & result_credits > 0 then
    p := owner(replay_queue[0]);
    for g: granule_t do
      mask[g] := in_granule(p, g);
    endfor;
    if banks_free(mask, reserved) then
      picked := true;
      issue.kind := REPLAY;
      issue.slot := replay_queue[0];
      issue.piece := p;
      issue.fold_valid := false;
      for i: 0..REPLAY_DEPTH-1 do
        if i + 1 < replay_count then
          replay_queue[i] := replay_queue[i + 1];
        endif;
      endfor;
      replay_count := replay_count - 1;
      undefine replay_queue[replay_count];
      replay_credits := replay_credits + 1;
    endif;
  endif;
  if replay_count > 0 then
    p := owner(replay_queue[0]);
    for g: granule_t do
      if in_granule(p, g) then
        reserved[bank_of(g)] := true;
      endif;
    endfor;
  endif;

  -- a command also waits while the completion queue is full (cpl_ready low)
  if !picked & command_count > 0 & prefetch_count > 0 & result_credits > 0 & window > 0
     & (completion_ready | !COMPLETION_WAIT) then
    p := next_piece - command_count;
    for g: granule_t do
      mask[g] := in_granule(p, g);
    endfor;
    if banks_free(mask, reserved)
       & forall g: granule_t do !(mask[g] & old_nearly_full[g]) endforall then
      picked := true;
      window := window - 1;
      issue.kind := INSERT;
      issue.slot := prefetch[0];
      issue.piece := p;
      issue.fold_valid := false;
      assert owner(prefetch[0]) = PIECES "slot has two owners";
      piece[p].slot := prefetch[0];
      piece[p].holds_slot := true;
      for i: 0..PREFETCH_DEPTH-1 do
        if i + 1 < prefetch_count then
          prefetch[i] := prefetch[i + 1];
        endif;
      endfor;
      prefetch_count := prefetch_count - 1;
      undefine prefetch[prefetch_count];
      command_count := command_count - 1;
    endif;
  endif;
  if picked then
    issue.valid := true;
    for g: granule_t do
      issue.mask[g] := mask[g];
    endfor;
    result_credits := result_credits - 1;
    pipe[0] := issue;
  endif;
  if result_credit_back then
    result_credits := result_credits + 1;
  endif;

  -- free map and slot prefetch
  if push_valid then
    prefetch[prefetch_count] := push_slot;
    prefetch_count := prefetch_count + 1;
    push_valid := false;
    undefine push_slot;
  endif;
  if hazard_decision_valid then
    if hazard_decision.kind = RETIRE then
      free_map[hazard_decision.slot] := true;
    endif;
  endif;
  if prefetch_count < PREFETCH_DEPTH then
    free_slot := SLOTS;
    for x: slot_t do
      if free_slot = SLOTS & free_map[x] then
        free_slot := x;
      endif;
    endfor;
    if free_slot < SLOTS then
      free_map[free_slot] := false;
      push_valid := true;
      push_slot := free_slot;
    endif;
  endif;

  -- command accepted into the command queue
  if offer != NO_COMMAND then
    assert command_count < COMMAND_DEPTH "command without ready";
    p := next_piece;
    piece[p].opcode := menu_opcode(offer);
    piece[p].low := menu_low(offer);
    piece[p].high := menu_high(offer);
    piece[p].held_seen := false;
    piece[p].final_seen := false;
    piece[p].completion_sent := false;
    piece[p].done := false;
    piece[p].holds_slot := false;
    piece[p].retire_seen := false;
    piece[p].forwarded_from_valid := false;
    next_piece := next_piece + 1;
    command_count := command_count + 1;
  endif;

  if draining then
    if progress then
      quiet := 0;
    else
      assert quiet < DRAIN_BOUND "no progress while draining";
      quiet := quiet + 1;
    endif;
  endif;
end;

function busy(): boolean;
begin
  return !all_retired() | command_count > 0 | decision_count > 0 | completion_count > 0
    | walk_count > 0 | result_count > 0
    | exists a: age_t do pipe[a].valid endexists
    | exists i: 2..3 do stage[i].valid endexists;
end;

function can_complete(p: count_t): boolean;
begin
  if p = PIECES then
    return true;
  endif;
  return p < next_piece & piece[p].final_seen & !piece[p].completion_sent
    & completion_count < COMPLETION_DEPTH;
end;

ruleset offer: menu_t; complete: 0..PIECES do
  rule "cycle"
    !draining
    & (offer = NO_COMMAND
       | (MENU_FIRST <= offer & offer <= MENU_LAST & next_piece < PIECES & command_count < COMMAND_DEPTH))
    & can_complete(complete)
  ==>
  begin
    cycle(offer, complete);
  end;
endruleset;

-- from any state the user may stop sending commands and answer every
-- decision at once; the pipelines must then drain within a bound
rule "drain"
  !draining
==>
begin
  draining := true;
  quiet := 0;
end;

rule "drain cycle"
  draining & busy()
==>
var
  pick: 0..PIECES;
begin
  pick := PIECES;
  for p: piece_t do
    if pick = PIECES & p < next_piece & can_complete(p) then
      pick := p;
    endif;
  endfor;
  cycle(NO_COMMAND, pick);
end;

rule "drained"
  draining & !busy()
==>
begin
end;

startstate
begin
  command_count := 0;
  undefine prefetch;
  prefetch_count := 0;
  result_credits := RESULT_DEPTH;
  for g: granule_t do
    nearly_full[g] := false;
    for w: way_t do
      undefine macro[g][w];
      flops[g][w] := false;
    endfor;
    arch_row[g] := macro[g];
    arch_bits[g] := flops[g];
  endfor;
  undefine remove_queue;
  remove_count := 0;
  undefine replay_queue;
  replay_count := 0;
  undefine decisions;
  decision_count := 0;
  for a: age_t do
    undefine pipe[a];
    pipe[a].valid := false;
  endfor;
  undefine captured;
  undefine read_bits;
  undefine captured_bits;
  undefine merged_row;
  undefine merged_bits;
  undefine previous_row;
  for b: bank_t do
    pending[b] := false;
  endfor;
  undefine pending_granule;
  undefine pending_bits;
  undefine results;
  result_count := 0;
  for i: 2..3 do
    undefine stage[i];
    stage[i].valid := false;
  endfor;
  for s: slot_t do
    undefine records[s];
    records[s].state := FREE;
    records[s].head_valid := false;
    undefine links[s];
    free_map[s] := true;
    waits_on_valid[s] := false;
    undefine waits_on[s];
  endfor;
  arch_record := records;
  arch_link := links;
  push_valid := false;
  undefine push_slot;
  undefine completions;
  completion_count := 0;
  check_busy := false;
  remove_credits := REMOVE_DEPTH;
  replay_credits := REPLAY_DEPTH;
  decision_credits := DECISION_DEPTH;
  window := FIRST_WINDOW;
  release_top_valid := false;
  undefine release_top;
  retire_top_valid := false;
  undefine retire_top;
  walk_place := false;
  undefine walk_tag;
  undefine walk_queue;
  walk_count := 0;
  walk_reserved := 0;
  walk_busy := false;
  walk_waiting := false;
  walk_cur_valid := false;
  undefine walk_cur;
  undefine piece;
  next_piece := 0;
  next_first := 0;
  draining := false;
  quiet := 0;
end;

invariant "held piece waits on one list or replays"
  forall x: slot_t do
    arch_record[x].state = HELD -> (waits_on_valid[x] != replay_pending(x))
  endforall;

invariant "ranks of valid entries are distinct and below WAYS"
  forall g: granule_t do
    forall w: way_t do
      arch_bits[g][w] ->
        (arch_row[g][w].rank < WAYS
         & forall v: way_t do
             (v != w & arch_bits[g][v]) -> arch_row[g][v].rank != arch_row[g][w].rank
           endforall)
    endforall
  endforall;

invariant "rank order is insertion order"
  forall g: granule_t do
    forall w: way_t do
      forall v: way_t do
        (arch_bits[g][w] & arch_bits[g][v] & arch_row[g][v].rank < arch_row[g][w].rank)
          -> owner(arch_row[g][w].slot) < owner(arch_row[g][v].slot)
      endforall
    endforall
  endforall;

cover "set full"
  PIECES < WAYS | exists g: granule_t do used_ways(arch_bits[g]) = WAYS endexists;

cover "folded waiter held again"
  exists x: slot_t do
    waits_on_valid[x] & walk_count > 0 & walk_queue[0].fold_taken & walk_queue[0].fold_slot = x
  endexists;

cover "forward from a held write"
  exists p: piece_t do
    p < next_piece & piece[p].forwarded_from_valid & !piece[piece[p].forwarded_from].final_seen
  endexists;

cover "insert beside an insert to another set of its bank"
  MENU_LAST < 8 | exists b: bank_t do
    bank_used(pipe[0], b) & bank_used(pipe[1], b) & pipe[0].kind = INSERT & pipe[1].kind = INSERT
  endexists;

cover "compare takes the previous merged row"
  MENU_LAST < 8 | exists g: granule_t do
    pipe[4].valid & pipe[4].mask[g] & pipe[6].valid & pipe[6].mask[g] & bank_used(pipe[5], bank_of(g))
  endexists;

cover "remove cleared a bit two cycles before a compare of its set"
  WAYS < 8 | exists g: granule_t do
    pipe[4].valid & pipe[4].mask[g] & pipe[6].valid & pipe[6].kind = REMOVE & pipe[6].mask[g]
  endexists;

cover "flop read takes a remove's bits from the merged-row register"
  WAYS < 8 | exists g: granule_t do
    pipe[2].valid & pipe[2].mask[g] & pipe[5].valid & pipe[5].kind = REMOVE & pipe[5].mask[g]
  endexists;

cover "flop read takes the bits of the write register"
  exists g: granule_t do
    pipe[2].valid & pipe[2].mask[g] & pipe[6].valid & pipe[6].kind != REPLAY & pipe[6].mask[g]
  endexists;

cover "release deferred"
  release_top_valid;

cover "retire deferred"
  retire_top_valid;
