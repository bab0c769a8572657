  // removes and inserts of one set in adjacent cycles, commands shifted against three back-to-back completions
  task automatic case_same_set();
    for (int shift = -6; shift <= 6; shift++) begin
      logic [42:0] granule [6];
      int write [6];
      int read_met;
      int write_met;
      int read_kept;
      int write_kept;
      int read_last;
      longint base;

      for (int k = 0; k < 6; k++) begin
        granule[k] = set_granule(16 + shift + 6, 1, 77, k);
        write[k] = push(OP_WRITE, block(granule[k], 0), 16, -1);
      end
      for (int k = 0; k < 6; k++)
        expect_first(write[k], V_ISSUE, -1, "same_set fill");
      wait_cycles(30);

      base = cycle + 8;
      complete(write[0], base);
      complete(write[1], base + 1);
      complete(write[2], base + 2);
      read_met = push(OP_READ, block(granule[0], 2), 4, 0, base + shift);
      write_met = push(OP_WRITE, block(granule[1], 8), 2, 0, base + shift + 1);
      read_kept = push(OP_READ, block(granule[3], 4), 8, 0, base + shift + 2);
      write_kept = push(OP_WRITE, block(granule[4], 0), 1, 0, base + shift + 3);
      read_last = push(OP_READ, block(granule[2], 15), 1, 0, base + shift + 4);

      expect_first_met(read_met, V_FORWARD, write[0], V_ISSUE, write[0], "same_set read on a completed write");
      expect_first_met(write_met, V_HOLD, -1, V_ISSUE, write[1], "same_set write on a completed write");
      expect_first(read_kept, wrong("same_set") ? V_ISSUE : V_FORWARD, write[3], "same_set read on a kept write");
      expect_first(write_kept, V_HOLD, -1, "same_set write on a kept write");
      expect_first_met(read_last, V_FORWARD, write[2], V_ISSUE, write[2], "same_set read on the last completed write");
      $display("same_set shift %0d: completions at %0d %0d %0d, commands at %0d %0d %0d %0d %0d", shift,
               pieces[write[0]].complete_cycle - base, pieces[write[1]].complete_cycle - base,
               pieces[write[2]].complete_cycle - base, pieces[read_met].accept_cycle - base,
               pieces[write_met].accept_cycle - base, pieces[read_kept].accept_cycle - base,
               pieces[write_kept].accept_cycle - base, pieces[read_last].accept_cycle - base);

      for (int k = 3; k < 6; k++)
        complete(write[k]);
      expect_release(write_kept, V_ISSUE, -1, write[4], "same_set write released");
      finish_all("same_set");
    end
  endtask

  // a lookup 1 to 8 edges after the completion of a piece in its set
  task automatic case_remove_distance();
    for (int distance = 1; distance <= 8; distance++) begin
      logic [42:0] granule;
      logic [42:0] neighbour;
      int write;
      int other;
      int read;
      int clear;
      int behind;
      longint base;

      granule = set_granule(40 + distance, 2, 140, 0);
      neighbour = set_granule(40 + distance, 2, 140, 1);
      write = push(OP_WRITE, block(granule, 0), 32, -1);
      other = push(OP_WRITE, block(neighbour, 0), 8, -1);
      expect_first(write, V_ISSUE, -1, "remove_distance write");
      expect_first(other, V_ISSUE, -1, "remove_distance neighbour");
      wait_cycles(30);

      base = cycle + 6;
      complete(write, base);
      read = push(OP_READ, block(granule, 8), 8, -1, base + distance);
      wait_first(read);
      if (pieces[read].accept_cycle - pieces[write].complete_cycle != distance)
        fail($sformatf("remove_distance: read transferred %0d edges after the completion, wanted %0d",
                       pieces[read].accept_cycle - pieces[write].complete_cycle, distance));
      expect_first_met(read, V_FORWARD, write, V_ISSUE, write, "remove_distance read");

      // once the write has retired its entry is gone, and the read's own entry is in
      wait_retired(write);
      $display("remove_distance %0d: read %s, decided %0d edges after the completion, write retired %0d edges after it",
               distance, verdict_text(pieces[read].first_verdict, pieces[read].first_source),
               pieces[read].first_cycle - pieces[write].complete_cycle,
               pieces[write].retire_cycle - pieces[write].complete_cycle);
      clear = push(OP_WRITE, block(granule, 20), 2, 0);
      behind = push(OP_WRITE, block(granule, 12), 2, 0);
      expect_first(clear, (wrong("remove_distance") && distance == 1) ? V_HOLD : V_ISSUE, -1,
                   "remove_distance write over the retired write alone");
      expect_first(behind, V_HOLD, -1, "remove_distance write over the read");
      complete(read);
      expect_release(behind, V_ISSUE, -1, read, "remove_distance write released");
      finish_all("remove_distance");
    end
  endtask

  // a set filled to its nearly-full limit, most entries removed, and inserts again; forwards name the youngest write
  task automatic case_age_order();
    logic [42:0] granule [8];
    int whole;
    int others [5];
    int front;
    int read_front;
    int middle;
    int read_middle;
    int late;
    int read_tail;
    int read_far;
    int read_split;

    for (int k = 0; k < 8; k++)
      granule[k] = set_granule(60, 3, 201, k);
    whole = push(OP_WRITE, block(granule[0], 0), 32, -1);
    for (int k = 0; k < 5; k++)
      others[k] = push(OP_WRITE, block(granule[k + 1], 0), 4, -1);
    front = push(OP_WRITE, block(granule[0], 0), 8, -1);
    expect_first(whole, V_ISSUE, -1, "age_order first write");
    for (int k = 0; k < 5; k++)
      expect_first(others[k], V_ISSUE, -1, "age_order fill");
    expect_first(front, V_HOLD, -1, "age_order write under the first");

    // seven entries leave three ways free, so the next insert waits for a remove
    read_front = push(OP_READ, block(granule[0], 2), 4, -1);
    wait_cycles(80);
    if (pieces[read_front].first_cycle >= 0)
      fail($sformatf("age_order: %s decided while its set was nearly full", piece_text(read_front)));
    for (int k = 0; k < 5; k++)
      complete(others[k], cycle + 2 + k);
    expect_first(read_front, V_FORWARD, front, "age_order read after the removes");
    if (pieces[read_front].first_cycle <= pieces[others[0]].complete_cycle)
      fail("age_order: read decided before any entry of its set was freed");

    middle = push(OP_WRITE, block(granule[0], 2), 4, -1);
    read_middle = push(OP_READ, block(granule[0], 3), 1, -1);
    late = push(OP_WRITE, block(granule[6], 0), 4, -1);
    read_tail = push(OP_READ, block(granule[0], 6), 2, -1);
    read_far = push(OP_READ, block(granule[0], 20), 4, -1);
    read_split = push(OP_READ, block(granule[0], 4), 4, -1);
    expect_first(middle, V_HOLD, -1, "age_order write over the read");
    expect_first(read_middle, V_FORWARD, wrong("age_order") ? front : middle, "age_order youngest covering write");
    expect_first(late, V_ISSUE, -1, "age_order insert after the removes");
    expect_first(read_tail, V_FORWARD, front, "age_order older write beyond the youngest");
    expect_first(read_far, V_FORWARD, whole, "age_order oldest write");
    expect_first(read_split, V_HOLD, -1, "age_order youngest write covers part");

    complete(whole);
    expect_release(front, V_ISSUE, -1, whole, "age_order write after the first");
    wait_cycles(40);
    expect_still_held(middle, "age_order write behind a read and a write");
    complete(read_front);
    complete(front);
    expect_release(middle, V_ISSUE, -1, front, "age_order middle write");
    wait_cycles(40);
    expect_still_held(read_split, "age_order read behind the middle write");
    complete(middle);
    expect_release(read_split, V_ISSUE, -1, middle, "age_order read released");
  endtask

  // a held read whose blocker completes while entries of its set are removed and inserted around it
  task automatic case_folded_replay();
    logic [42:0] granule [6];
    int others [3];
    int low;
    int blocker;
    int waiter;
    int younger_write;
    int younger_read;
    int inserted [2];

    for (int k = 0; k < 6; k++)
      granule[k] = set_granule(80, 0, 33, k);
    for (int k = 0; k < 3; k++)
      others[k] = push(OP_WRITE, block(granule[k + 1], 0), 4, -1);
    low = push(OP_WRITE, block(granule[0], 0), 4, -1);
    blocker = push(OP_WRITE, block(granule[0], 4), 8, -1);
    waiter = push(OP_READ, block(granule[0], 2), 4, -1);
    younger_write = push(OP_WRITE, block(granule[0], 2), 4, -1);
    younger_read = push(OP_READ, block(granule[0], 2), 4, -1);
    for (int k = 0; k < 3; k++)
      expect_first(others[k], V_ISSUE, -1, "folded_replay fill");
    expect_first(low, V_ISSUE, -1, "folded_replay low write");
    expect_first(blocker, V_ISSUE, -1, "folded_replay blocker");
    expect_first(waiter, V_HOLD, -1, "folded_replay waiter");
    expect_first(younger_write, V_HOLD, -1, "folded_replay younger write");
    expect_first(younger_read, V_FORWARD, younger_write, "folded_replay read on the held younger write");
    wait_cycles(40);

    complete(others[0]);
    complete(others[1], cycle + 2);
    wait_cycles(30);
    inserted[0] = push(OP_WRITE, block(granule[4], 0), 4, -1);
    expect_first(inserted[0], V_ISSUE, -1, "folded_replay insert before the fold");
    wait_cycles(30);

    // the fold finds the low write older than the waiter and keeps it held
    complete(blocker);
    wait_retired(blocker);
    wait_cycles(40);
    if (wrong("folded_replay"))
      expect_release(waiter, V_ISSUE, -1, blocker, "folded_replay waiter after its blocker");
    expect_still_held(waiter, "folded_replay waiter after its blocker");
    complete(others[2]);
    inserted[1] = push(OP_WRITE, block(granule[5], 0), 4, -1, cycle + 2);
    expect_first(inserted[1], V_ISSUE, -1, "folded_replay insert beside a remove");
    wait_cycles(40);
    expect_still_held(waiter, "folded_replay waiter after the renumbering");

    complete(low);
    expect_release(waiter, V_ISSUE, -1, low, "folded_replay waiter released");
    wait_cycles(40);
    expect_still_held(younger_write, "folded_replay younger write behind the waiter");
    complete(waiter);
    complete(younger_read);
    expect_release(younger_write, V_ISSUE, -1, waiter, "folded_replay younger write released");
  endtask

  // latency of first decisions, with the bound asserted where the interface gives it
  function automatic bit shares_bank(int a, int b);
    logic [1:0] a_bank;
    logic [1:0] b_bank;
    bit a_pair;
    bit b_pair;
    a_bank = pieces[a].lba[6:5];
    b_bank = pieces[b].lba[6:5];
    a_pair = first_part(pieces[a].lba, pieces[a].count) < pieces[a].count;
    b_pair = first_part(pieces[b].lba, pieces[b].count) < pieces[b].count;
    return a_bank == b_bank || (a_pair && a_bank + 2'd1 == b_bank) || (b_pair && b_bank + 2'd1 == a_bank);
  endfunction

  // no other command to one of its banks transferred in the five edges before it
  function automatic bit bank_quiet(int id, int first, int last);
    for (int other = first; other <= last; other++)
      if (other != id && pieces[other].accept_cycle < pieces[id].accept_cycle &&
          pieces[other].accept_cycle >= pieces[id].accept_cycle - BANK_WINDOW && shares_bank(id, other))
        return 1'b0;
    return 1'b1;
  endfunction

  // no completion in flight and no release while the command waits for its decision
  function automatic bit unit_quiet(int id, int first, int last);
    for (int other = first; other <= last; other++) begin
      if (other == id)
        continue;
      if (pieces[other].complete_cycle >= 0 && pieces[other].complete_cycle <= pieces[id].first_cycle &&
          pieces[other].retire_cycle >= pieces[id].accept_cycle - 1)
        return 1'b0;
      if (pieces[other].release_cycle >= pieces[id].accept_cycle - 1 &&
          pieces[other].release_cycle <= pieces[id].first_cycle)
        return 1'b0;
      if (pieces[other].accept_cycle < pieces[id].accept_cycle && pieces[other].first_cycle > pieces[id].accept_cycle &&
          pieces[other].first_verdict == V_HOLD)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The latency condition at the ports, judged from the edge `at` that transferred each decided command. Earlier
  // pieces and completions are those since the last core reset.
  localparam int BOUND_UNDECIDED = 0;
  localparam int BOUND_MET = 1;
  localparam int BOUND_EARLIER = 2;
  localparam int BOUND_BANK = 3;
  localparam int BOUND_COMPLETION = 4;
  localparam int BOUND_HELD = 5;
  localparam int BOUND_CPL_READY = 6;
  localparam int BOUND_SETS = 7;
  localparam int BOUND_DEC_READY = 8;
  localparam longint NEVER = 64'd1 << 40;

  string bound_missed_name [9] = '{"", "", "earlier decision", "decision of a command to its banks",
                                   "completion in the unit", "held piece", "cpl_ready low", "set or slots full",
                                   "dec_ready low"};
  int bound_state [PIECES];

  function automatic int granules_of(int id, output logic [42:0] granule [2]);
    granule[0] = granule_of(pieces[id].lba);
    granule[1] = granule[0] + 43'd1;
    return (first_part(pieces[id].lba, pieces[id].count) < pieces[id].count) ? 2 : 1;
  endfunction

  function automatic void judge_bound();
    int oldest;
    int completion;
    int held_next;
    int current_epoch;
    longint latest_retire;
    longint latest_release;
    oldest = 0;
    completion = 0;
    held_next = 0;
    current_epoch = -1;
    latest_retire = -1;
    latest_release = -1;
    for (int id = 0; id < pushed; id++) begin
      longint at;
      logic [42:0] granule [2];
      int granules;
      int outstanding;
      int in_set [2];

      bound_state[id] = BOUND_UNDECIDED;
      if (pieces[id].accept_cycle < 0 || pieces[id].first_cycle < 0)
        continue;
      at = pieces[id].accept_cycle;
      if (pieces[id].epoch != current_epoch) begin
        current_epoch = pieces[id].epoch;
        latest_retire = -1;
        latest_release = -1;
      end

      // completions and held pieces so far
      while (completion < completed_piece.size() && pieces[completed_piece[completion]].complete_cycle <= at + 11)
      begin
        int other;
        other = completed_piece[completion++];
        if (pieces[other].epoch == current_epoch)
          latest_retire = (pieces[other].retire_cycle < 0) ? NEVER :
                          (pieces[other].retire_cycle > latest_retire) ? pieces[other].retire_cycle : latest_retire;
      end
      for (; held_next < id; held_next++)
        if (pieces[held_next].epoch == current_epoch && pieces[held_next].held)
          latest_release = (pieces[held_next].release_cycle < 0) ? NEVER :
                           (pieces[held_next].release_cycle > latest_release) ? pieces[held_next].release_cycle :
                           latest_release;

      // outstanding pieces in its sets
      while (oldest < id && (pieces[oldest].epoch != current_epoch ||
                             (pieces[oldest].retire_cycle >= 0 && pieces[oldest].retire_cycle < at)))
        oldest++;
      granules = granules_of(id, granule);
      outstanding = 0;
      in_set = '{0, 0};
      for (int other = oldest; other < id; other++) begin
        logic [42:0] other_granule [2];
        int other_granules;
        if (pieces[other].epoch != current_epoch ||
            (pieces[other].retire_cycle >= 0 && pieces[other].retire_cycle < at))
          continue;
        outstanding++;
        other_granules = granules_of(other, other_granule);
        for (int k = 0; k < granules; k++)
          for (int j = 0; j < other_granules; j++)
            if (bank_of(granule[k]) == bank_of(other_granule[j]) && set_of(granule[k]) == set_of(other_granule[j]))
            begin
              in_set[k]++;
              break;
            end
      end

      bound_state[id] = BOUND_MET;
      if (id > 0 && pieces[id - 1].epoch == current_epoch && pieces[id - 1].first_cycle > at + 11)
        bound_state[id] = BOUND_EARLIER;
      else begin
        for (int other = id - 1; other >= 0 && pieces[other].epoch == current_epoch &&
                                 pieces[other].first_cycle > at + 10; other--)
          if (shares_bank(id, other)) begin
            bound_state[id] = BOUND_BANK;
            break;
          end
      end
      if (bound_state[id] != BOUND_MET)
        continue;
      if (latest_retire > at + 9)
        bound_state[id] = BOUND_COMPLETION;
      else if (latest_release > at + 9)
        bound_state[id] = BOUND_HELD;
      else if (cpl_ready_low.exists(at) || cpl_ready_low.exists(at + 1) || cpl_ready_low.exists(at + 2))
        bound_state[id] = BOUND_CPL_READY;
      else if (outstanding > SLOTS - 5 || in_set[0] > WAYS - 4 || in_set[1] > WAYS - 4)
        bound_state[id] = BOUND_SETS;
      else
        // the bound is given with dec_ready held high
        for (longint later = at; later <= at + LATENCY_BOUND; later++)
          if (dec_ready_low.exists(later)) begin
            bound_state[id] = BOUND_DEC_READY;
            break;
          end
    end
  endfunction

  function automatic string bound_summary(int first, int last);
    int met;
    int largest;
    judge_bound();
    met = 0;
    largest = 0;
    for (int id = first; id <= last; id++)
      if (bound_state[id] == BOUND_MET) begin
        int latency;
        latency = int'(pieces[id].first_cycle - pieces[id].accept_cycle);
        met++;
        largest = (latency > largest) ? latency : largest;
      end
    return $sformatf("%0d of %0d commands meet the bound's condition at the ports, %0d edges at most", met,
                     last - first + 1, largest);
  endfunction

  // every decided command of the run that meets the condition is held to the bound
  task automatic report_bound();
    int bound;
    int decided;
    int met;
    int largest;
    int over;
    int missed [9];
    string text;
    bound = wrong("latency_bound") ? LATENCY_BOUND - 1 : LATENCY_BOUND;
    judge_bound();
    decided = 0;
    met = 0;
    largest = 0;
    over = 0;
    missed = '{default: 0};
    for (int id = 0; id < pushed; id++) begin
      int latency;
      if (bound_state[id] == BOUND_UNDECIDED)
        continue;
      decided++;
      if (bound_state[id] != BOUND_MET) begin
        missed[bound_state[id]]++;
        continue;
      end
      met++;
      latency = int'(pieces[id].first_cycle - pieces[id].accept_cycle);
      largest = (latency > largest) ? latency : largest;
      if (latency > bound) begin
        over++;
        if (over <= 10)
          $display("over the latency bound: %s, first decision %0d edges after its command", piece_text(id),
                   latency);
      end
    end
    text = "";
    for (int state = BOUND_EARLIER; state <= BOUND_DEC_READY; state++)
      text = {text, (state == BOUND_EARLIER) ? " " : ", ", $sformatf("%0d %s", missed[state],
                                                                      bound_missed_name[state])};
    $display("latency bound: %0d of %0d decided commands meet the condition at the ports; the others miss it by:%s",
             met, decided, text);
    $display("FIGURE bound_latency_commands %0d %0d", met, decided);
    $display("FIGURE bound_latency_max %0d", largest);
    // $finish takes effect at the next wait, which keeps the pass line out
    if (over > 0) begin
      fail($sformatf("%0d commands that meet the condition at the ports decided after more than %0d edges", over,
                     bound));
      @(tick);
    end
  endtask

  task automatic burst(string name, logic [47:0] lba [3], int count [3], int bound);
    int id [3];
    int edges [3] = '{0, 3, 4};
    longint base;
    finish_all(name);
    wait_cycles(40);
    base = cycle + 4;
    for (int i = 0; i < 3; i++)
      id[i] = push(i == 1 ? OP_READ : OP_WRITE, lba[i], count[i], 2, base + edges[i]);
    for (int i = 0; i < 3; i++) begin
      int latency;
      wait_first(id[i]);
      if (pieces[id[i]].accept_cycle != base + edges[i])
        fail($sformatf("%s: command %0d transferred at edge %0d, not %0d", name, i, pieces[id[i]].accept_cycle - base,
                       edges[i]));
      latency = int'(pieces[id[i]].first_cycle - pieces[id[i]].accept_cycle);
      $display("FIGURE %s_latency_edges_%0d %0d", name, edges[i], latency);
      if (bank_quiet(id[i], id[0], id[2])) begin
        $display("%s: command at edge %0d meets the bound's condition, %0d edges", name, edges[i], latency);
        if (latency > bound)
          fail($sformatf("%s: command at edge %0d decided after %0d edges, bound %0d", name, edges[i], latency, bound));
      end else
        $display("%s: command at edge %0d follows a command to its bank, %0d edges (not judged)", name, edges[i],
                 latency);
    end
    finish_all(name);
    judge_bound();
    for (int i = 0; i < 3; i++)
      $display("%s: command at edge %0d %s", name, edges[i], (bound_state[id[i]] == BOUND_MET) ?
               "meets the condition at the ports" :
               {"misses the condition at the ports (", bound_missed_name[bound_state[id[i]]], ")"});
  endtask

  task automatic case_latency();
    logic [47:0] lba [3];
    int count [3];
    int bound;
    int first;
    int last;
    int judged;
    int judged_max;
    int busy;
    int busy_max;
    int busy_over;
    int other;
    int other_max;
    longint next;

    bound = wrong("latency") ? 11 : LATENCY_BOUND;

    // one bank, three sets
    lba[0] = block(set_granule(100, 1, 10, 0), 0);
    lba[1] = block(set_granule(100, 1, 20, 0), 4);
    lba[2] = block(set_granule(100, 1, 30, 0), 8);
    count = '{4, 8, 2};
    burst("burst", lba, count, bound);

    // a two-granule piece at edge 3 in banks 1 and 2, then bank 3 alone at edge 4
    lba[0] = block(set_granule(101, 1, 11, 0), 0);
    lba[1] = block(set_granule(101, 1, 21, 0), 28);
    lba[2] = block(set_granule(101, 3, 31, 0), 0);
    count = '{4, 8, 4};
    burst("burst_pair", lba, count, bound);

    // random gaps and banks, completions answered promptly
    first = pushed;
    next = cycle + 4;
    for (int i = 0; i < 3000; i++) begin
      int id;
      int offset;
      logic [1:0] op;
      offset = random_range(0, 31);
      op = (random_range(0, 99) < 50) ? OP_READ : (random_range(0, 99) < 70) ? OP_WRITE : OP_TRIM;
      id = push(op, block({25'd102, 18'(random_range(0, 4095))}, offset), random_range(1, 32), random_range(0, 2), next);
      while (pieces[id].accept_cycle < 0)
        @(tick);
      next = pieces[id].accept_cycle + random_range(1, 8);
    end
    last = pushed - 1;
    finish_all("latency");

    judged = 0;
    judged_max = 0;
    busy = 0;
    busy_max = 0;
    busy_over = 0;
    other = 0;
    other_max = 0;
    for (int id = first; id <= last; id++) begin
      int latency;
      latency = int'(pieces[id].first_cycle - pieces[id].accept_cycle);
      if (!bank_quiet(id, first, last)) begin
        other++;
        other_max = (latency > other_max) ? latency : other_max;
      end else if (!unit_quiet(id, first, last)) begin
        busy++;
        busy_over += int'(latency > LATENCY_BOUND);
        busy_max = (latency > busy_max) ? latency : busy_max;
      end else begin
        judged++;
        judged_max = (latency > judged_max) ? latency : judged_max;
        if (latency > bound)
          fail($sformatf("latency: %s decided after %0d edges with nothing contending, bound %0d", piece_text(id),
                         latency, bound));
      end
    end
    $display("latency: %0d commands meet the bound's condition, %0d meet the bank condition with completions or releases in flight (%0d of them over %0d edges), %0d follow a command to one of their banks",
             judged, busy, busy_over, LATENCY_BOUND, other);
    $display("FIGURE random_latency_max_uncontended %0d", judged_max);
    $display("FIGURE random_latency_max_bank_quiet_with_completions %0d", busy_max);
    $display("FIGURE random_latency_max_after_bank_command %0d", other_max);
    $display("FIGURE random_latency_commands %0d %0d %0d", judged, busy, other);
    if (judged == 0)
      fail("latency: no random command met the bound's condition, so none was judged");
    $display("latency: %s, with completions answered promptly", bound_summary(first, last));

    // the same traffic with completions held back and sent in batches, so that the unit is free of them between
    // the batches
    first = pushed;
    next = cycle + 4;
    for (int i = 0; i < 1500; i++) begin
      int id;
      int offset;
      logic [1:0] op;
      offset = random_range(0, 31);
      op = (random_range(0, 99) < 50) ? OP_READ : (random_range(0, 99) < 70) ? OP_WRITE : OP_TRIM;
      id = push(op, block({25'd103, 18'(random_range(0, 4095))}, offset), random_range(1, 32), -1, next);
      while (pieces[id].accept_cycle < 0)
        @(tick);
      next = pieces[id].accept_cycle + random_range(1, 8);
      if (i % 32 == 31)
        for (int other = first; other < pushed; other++)
          if (pieces[other].state == ST_FINAL && pieces[other].auto_delay < 0) begin
            pieces[other].auto_delay = 0;
            queue_completion(other, 0);
          end
    end
    last = pushed - 1;
    finish_all("latency batches");
    $display("latency: %s, with completions in batches", bound_summary(first, last));
  endtask

  // commands to five sets of one bank at edges -10, -7, -6, -1 and 0, the one at -7 refused once by the row write
  // of the one at -10 and the one at -6 waiting behind it; those at -6 and 0 miss the condition at the ports
  task automatic case_latency_after_waits();
    int edges [5] = '{-10, -7, -6, -1, 0};
    int decided [5] = '{2, 6, 7, 11, 12};
    int condition [5] = '{BOUND_MET, BOUND_MET, BOUND_EARLIER, BOUND_MET, BOUND_BANK};
    int id [5];
    string latencies;
    longint base;

    if (wrong("latency_after_waits"))
      condition[4] = BOUND_MET;
    finish_all("latency_after_waits");
    wait_cycles(40);
    base = cycle + 14;
    for (int i = 0; i < 5; i++)
      id[i] = push((i % 2 == 1) ? OP_READ : OP_WRITE, block(set_granule(104, 2, 40 + 10 * i, 0), 4 * i), 8, -1,
                   base + edges[i]);

    // transfer and decision edges
    latencies = "";
    for (int i = 0; i < 5; i++) begin
      wait_first(id[i]);
      if (pieces[id[i]].accept_cycle != base + edges[i])
        fail($sformatf("latency_after_waits: command %0d transferred at edge %0d, not %0d", i,
                       pieces[id[i]].accept_cycle - base, edges[i]));
      if (pieces[id[i]].first_cycle != base + decided[i])
        fail($sformatf("latency_after_waits: command at edge %0d decided at edge %0d, not %0d", edges[i],
                       pieces[id[i]].first_cycle - base, decided[i]));
      latencies = {latencies, $sformatf(" %0d", decided[i] - edges[i])};
    end
    $display("FIGURE waits_latency_edges%s", latencies);
    finish_all("latency_after_waits");

    // the condition at the ports, and the bound where it holds
    judge_bound();
    for (int i = 0; i < 5; i++) begin
      int latency;
      latency = int'(pieces[id[i]].first_cycle - pieces[id[i]].accept_cycle);
      if (bound_state[id[i]] != condition[i])
        fail($sformatf("latency_after_waits: command at edge %0d %s, expected %s", edges[i],
                       (bound_state[id[i]] == BOUND_MET) ? "meets the condition at the ports" :
                       {"misses the condition (", bound_missed_name[bound_state[id[i]]], ")"},
                       (condition[i] == BOUND_MET) ? "to meet it" :
                       {"to miss it (", bound_missed_name[condition[i]], ")"}));
      if (bound_state[id[i]] == BOUND_MET && latency > LATENCY_BOUND)
        fail($sformatf("latency_after_waits: command at edge %0d meets the condition and decided after %0d edges",
                       edges[i], latency));
      $display("latency_after_waits: command at edge %0d decided %0d edges after it, %s", edges[i], latency,
               (bound_state[id[i]] == BOUND_MET) ? "meets the condition at the ports" :
               {"misses the condition at the ports (", bound_missed_name[bound_state[id[i]]], ")"});
    end
  endtask

  // one-granule pieces in one bank, each completed as soon as its decision arrives
  task automatic case_one_bank();
    int total;
    int first;
    int window_first;
    int window_last;
    int completions;
    real per_command;
    real per_completion;
    real limit;
    longint window_start;
    longint window_end;
    total = 2000;
    limit = wrong("one_bank") ? 3.0 : 4.0;
    finish_all("one_bank");
    first = pushed;
    for (int i = 0; i < total; i++) begin
      int offset;
      logic [1:0] op;
      while (command_queue.size() >= 4)
        @(tick);
      offset = random_range(0, 31);
      op = (random_range(0, 99) < 60) ? OP_READ : (random_range(0, 99) < 75) ? OP_WRITE : OP_TRIM;
      void'(push(op, block(set_granule(110 + i / 256, 2, i % 256, 0), offset), random_range(1, 32 - offset), 0));
    end
    while (accepted < pushed)
      @(tick);
    window_first = first + total / 5;
    window_last = first + total * 4 / 5;
    window_start = pieces[window_first].accept_cycle;
    window_end = pieces[window_last].accept_cycle;
    per_command = real'(window_end - window_start) / real'(window_last - window_first);
    completions = 0;
    foreach (completion_log[i])
      if (completion_log[i] > window_start && completion_log[i] <= window_end)
        completions++;
    per_completion = real'(window_end - window_start) / real'(completions);
    $display("FIGURE one_bank_plain_cycles_per_command %0.3f", per_command);
    $display("FIGURE one_bank_plain_cycles_per_completion %0.3f", per_completion);
    if (per_command > limit)
      fail($sformatf("one_bank: %0.3f cycles a command, the interface allows %0.1f", per_command, limit));
  endtask

  // granule of set `set` in bank `bank` whose tag is 0, so its block 0 matches a row swept to zero
  function automatic logic [42:0] swept_granule(int bank, int set);
    return {33'd0, 8'(set), 2'(bank)};
  endfunction

  // entries written, forwarded and held in sets of every bank, a burst of commands and completions
  // cut by a core reset, then writes that would meet any entry the reset left behind
  task automatic case_reset_clears_index();
    int sets [8] = '{0, 1, 2, 63, 128, 170, 254, 255};
    logic [42:0] granule [4][8];
    int write [4][8];
    int read [4][8];
    int held [4][8];
    int burst [12];
    int swept [4][8];
    int again [4][8];
    int lost;
    longint base;

    // three entries in each set
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 8; i++) begin
        granule[bank][i] = set_granule(120, bank, sets[i], 1 + i);
        write[bank][i] = push(OP_WRITE, block(granule[bank][i], 0), 16, -1);
        read[bank][i] = push(OP_READ, block(granule[bank][i], 4), 4, -1);
        held[bank][i] = push((i % 2 == 1) ? OP_TRIM : OP_WRITE, block(granule[bank][i], 8), 4, -1);
      end
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 8; i++) begin
        expect_first(write[bank][i], V_ISSUE, -1, "reset_clears_index write");
        expect_first(read[bank][i], V_FORWARD, write[bank][i], "reset_clears_index read");
        expect_first(held[bank][i], V_HOLD, -1, "reset_clears_index held piece");
      end
    wait_cycles(30);

    // completions, releases and new commands in flight at the reset
    base = cycle + 4;
    for (int i = 0; i < 4; i++) begin
      complete(write[0][i], base + i);
      complete(read[1][i], base + 2 * i);
      complete(read[2][i + 4], base + 3 * i);
    end
    for (int i = 0; i < 12; i++) begin
      logic [1:0] op;
      op = (i % 3 == 0) ? OP_READ : (i % 3 == 1) ? OP_WRITE : OP_TRIM;
      burst[i] = push(op, block(set_granule(121, i % 4, sets[i % 8], i), 2 * i), 8, 0, base + i);
    end
    wait_cycles(int'(base + 6 - cycle));
    core_reset(10);

    // commands that waited through the reset meet an empty index
    lost = 0;
    foreach (burst[i])
      if (pieces[burst[i]].state == ST_LOST)
        lost++;
      else
        expect_first(burst[i], V_ISSUE, -1, "reset_clears_index command across the reset");
    $display("reset_clears_index: %0d of 12 burst commands lost to the reset", lost);

    // block 0 of the tag-0 granule in every set used, then the granules used before the reset
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 8; i++)
        swept[bank][i] = push(OP_WRITE, block(swept_granule(bank, sets[i]), 0), 1 + (5 * i + bank) % 32, 0);
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 8; i++)
        again[bank][i] = push(OP_WRITE, block(granule[bank][i], 0), 16, 0);
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 8; i++)
        expect_first(swept[bank][i], (wrong("reset_clears_index") && bank == 0 && i == 0) ? V_HOLD : V_ISSUE, -1,
                     "reset_clears_index write over a swept row");
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 8; i++)
        expect_first(again[bank][i], V_ISSUE, -1, "reset_clears_index write over an entry from before the reset");
  endtask

  // random traffic in granules below 1,024, with the reset at an edge and for a length the seed picks,
  // then a write over block 0 of every granule that was used
  task automatic case_reset_every_bank();
    int sets [6] = '{0, 3, 64, 129, 200, 255};
    bit anchored [1024];
    bit used [1024];
    int anchor [4][6];
    int over [4][6];
    int reset_at;
    int low_cycles;
    int first_check;
    int checks;

    // one outstanding piece at block 0 of a granule in each of six sets of every bank, and a piece over it that
    // waits on it, except that the read inside a trim is zero-filled on the zero-fill revision
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 6; i++) begin
        logic [42:0] granule;
        logic [1:0] op;
        granule = swept_granule(bank, sets[i]);
        op = (i % 3 == 0) ? OP_READ : (i % 3 == 1) ? OP_WRITE : OP_TRIM;
        anchored[int'(granule)] = 1'b1;
        used[int'(granule)] = 1'b1;
        anchor[bank][i] = push(op, block(granule, 0), 4 + 4 * i, -1);
        over[bank][i] = push(op == OP_TRIM ? OP_READ : OP_WRITE, block(granule, 2), 2, -1);
      end
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 6; i++) begin
        expect_first(anchor[bank][i], V_ISSUE, -1, "reset_every_bank anchor");
        expect_first(over[bank][i], (pieces[anchor[bank][i]].op == OP_TRIM) ? trim_covered_verdict() : V_HOLD, -1,
                     "reset_every_bank piece over the anchor");
      end

    // traffic around the anchors, answered promptly
    reset_at = random_range(80, 240);
    low_cycles = random_range(4, 40);
    for (int i = 0; i < 320; i++) begin
      int offset;
      int count;
      int g;
      logic [1:0] op;
      if (i == reset_at) begin
        $display("reset_every_bank: core reset after %0d commands, %0d edges low, %0d commands waiting", i,
                 low_cycles + 1, command_queue.size() + int'(cmd_valid));
        core_reset(low_cycles);
      end
      while (command_queue.size() >= 3)
        @(tick);
      offset = random_range(0, 31);
      count = random_range(1, 32);
      do
        g = random_range(0, 1023);
      while (anchored[g] || (offset + count > 32 && anchored[(g + 1) % 1024]));
      used[g] = 1'b1;
      if (offset + count > 32 && g < 1023)
        used[g + 1] = 1'b1;
      op = (random_range(0, 99) < 45) ? OP_READ : (random_range(0, 99) < 65) ? OP_WRITE : OP_TRIM;
      void'(push(op, block(43'(g), offset), count, random_range(0, 12)));
    end
    finish_all("reset_every_bank traffic");

    // nothing is outstanding, so every write issues
    first_check = pushed;
    for (int g = 0; g < 1024; g++)
      if (used[g])
        void'(push(OP_WRITE, block(43'(g), 0), random_range(1, 32), 0));
    checks = pushed - first_check;
    for (int id = first_check; id < pushed; id++)
      expect_first(id, (wrong("reset_every_bank") && id == first_check) ? V_HOLD : V_ISSUE, -1,
                   "reset_every_bank write over block 0 after the reset");
    $display("reset_every_bank: %0d granules written after the reset", checks);
  endtask

  // two-granule pieces over banks b and b + 1, the wrap from bank 3 to bank 0 and the wrap of the LBA space
  // included; after their retires, writes in each granule find nothing left
  int pair_check_low [$];
  int pair_check_high [$];
  int pair_check_read [$];

  task automatic check_pair_removed(logic [42:0] granule, bit flip);
    int id;
    id = push(OP_WRITE, block(granule, 16), 16, -1);
    pair_check_low.push_back(id);
    expect_first(id, flip ? V_HOLD : V_ISSUE, -1, "two_granule_removes_clear write in the first granule after the retires");
    id = push(OP_WRITE, block(granule + 43'd1, 0), 16, -1);
    pair_check_high.push_back(id);
    expect_first(id, V_ISSUE, -1, "two_granule_removes_clear write in the second granule after the retires");
    id = push(OP_READ, block(granule, 20), 24, -1);
    pair_check_read.push_back(id);
    expect_first(id, V_HOLD, -1, "two_granule_removes_clear read over two writes");
  endtask

  task automatic case_two_granule_removes_clear();
    logic [42:0] granule [$];
    int write [$];
    int read [$];
    int trim [$];

    // no set takes more than four entries; in bank 3 the two sets differ, except where the carry also
    // turns the upper field (sets 128 and 128, and the wrap to granule 0)
    for (int bank = 0; bank < 4; bank++) begin
      granule.push_back(set_granule(130, bank, 17 + 40 * bank, 0));
      granule.push_back(set_granule(131, bank, 200 + 7 * bank, 5));
    end
    granule.push_back({25'd132, 8'd3, 8'hff, 2'd3});
    granule.push_back({25'd133, 8'd127, 8'hff, 2'd3});
    granule.push_back({25'd134, 8'd40, 8'h7f, 2'd3});
    granule.push_back('1);
    pair_check_low.delete();
    pair_check_high.delete();
    pair_check_read.delete();

    // neighbours in both granules, a write across them, a read forwarded from it, and on every
    // second pair a trim held on both
    foreach (granule[n]) begin
      logic [42:0] next;
      int low;
      int high;
      next = granule[n] + 43'd1;
      $display("two_granule_removes_clear: granule %011h bank %0d set %0d, then bank %0d set %0d", granule[n],
               bank_of(granule[n]), set_of(granule[n]), bank_of(next), set_of(next));
      low = push(OP_WRITE, block(granule[n], 0), 8, -1);
      high = push(OP_WRITE, block(next, 24), 8, -1);
      write.push_back(push(OP_WRITE, block(granule[n], 16), 32, -1));
      read.push_back(push(OP_READ, block(granule[n], 24), 16, -1));
      trim.push_back((n % 2 == 0) ? push(OP_TRIM, block(granule[n], 28), 8, -1) : -1);
      expect_first(low, V_ISSUE, -1, "two_granule_removes_clear neighbour in the first granule");
      expect_first(high, V_ISSUE, -1, "two_granule_removes_clear neighbour in the second granule");
    end
    foreach (granule[n]) begin
      expect_first(write[n], V_ISSUE, -1, "two_granule_removes_clear write");
      expect_first(read[n], V_FORWARD, write[n], "two_granule_removes_clear read");
      if (trim[n] >= 0)
        expect_first(trim[n], V_HOLD, -1, "two_granule_removes_clear trim");
    end
    wait_cycles(30);

    // write and read removed in either order
    foreach (granule[n]) begin
      if (n % 4 < 2) begin
        complete(write[n]);
        complete(read[n], cycle + 3);
      end else begin
        complete(read[n]);
        complete(write[n], cycle + 3);
      end
    end
    foreach (granule[n])
      if (trim[n] < 0) begin
        wait_retired(write[n]);
        wait_retired(read[n]);
        check_pair_removed(granule[n], wrong("two_granule_removes_clear") && n == 1);
      end

    // the trims go once both pieces have been removed
    foreach (granule[n])
      if (trim[n] >= 0) begin
        expect_release(trim[n], V_ISSUE, -1, -1, "two_granule_removes_clear trim released");
        if (pieces[trim[n]].release_cycle <= pieces[write[n]].complete_cycle ||
            pieces[trim[n]].release_cycle <= pieces[read[n]].complete_cycle)
          fail($sformatf("two_granule_removes_clear: %s released before the write and the read completed",
                         piece_text(trim[n])));
        complete(trim[n]);
      end
    foreach (granule[n])
      if (trim[n] >= 0) begin
        wait_retired(write[n]);
        wait_retired(read[n]);
        wait_retired(trim[n]);
        check_pair_removed(granule[n], 1'b0);
      end

    foreach (pair_check_low[i]) begin
      complete(pair_check_low[i]);
      complete(pair_check_high[i], cycle + 2);
    end
    foreach (pair_check_read[i])
      expect_release(pair_check_read[i], V_ISSUE, -1, pair_check_high[i], "two_granule_removes_clear read released");
  endtask

  // a write in each of the 256 sets of every bank, read back through a forward while it is outstanding,
  // a quarter of the sets at a time so that 520 slots are held
  function automatic logic [42:0] every_set_granule(int bank, int set);
    return set_granule(140, bank, set, 1 + bank);
  endfunction

  function automatic int every_set_start(int bank, int set);
    return (set + bank) % 8;
  endfunction

  function automatic int every_set_length(int bank, int set);
    return 32 - every_set_start(bank, set) - set % 4;
  endfunction

  task automatic case_every_set();
    for (int quarter = 0; quarter < 4; quarter++) begin
      int next;
      int first;
      int write [4][64];
      int read [4][64];
      int spacer [4][2];
      longint base;
      longint at;

      // In each bank the reads trail the writes by one set. Every read's lookup then follows an insert into an
      // empty set and every write follows another insert, so a set whose valid bits copy the bank's last written
      // row puts its write in a way that its read no longer sees. Spacer writes into empty sets of the next
      // quarter keep that order for the first write and the last read. Commands transfer at every second edge,
      // eight edges apart in a bank, so that each lookup finds the previous insert of its bank already written
      // into the valid flops.
      next = 64 * ((quarter + 1) % 4);
      first = pushed;
      base = cycle + 4;
      at = base;
      for (int bank = 0; bank < 4; bank++) begin
        spacer[bank][0] = push(OP_WRITE, block(set_granule(141, bank, next, 2), 0), 32, -1, at);
        at += 2;
      end
      for (int i = 0; i <= 64; i++) begin
        if (i < 64)
          for (int bank = 0; bank < 4; bank++) begin
            int set;
            set = 64 * quarter + i;
            write[bank][i] = push(OP_WRITE, block(every_set_granule(bank, set), every_set_start(bank, set)),
                                  every_set_length(bank, set), -1, at);
            at += 2;
          end
        else
          for (int bank = 0; bank < 4; bank++) begin
            spacer[bank][1] = push(OP_WRITE, block(set_granule(141, bank, next + 1, 2), 0), 32, -1, at);
            at += 2;
          end
        if (i > 0)
          for (int bank = 0; bank < 4; bank++) begin
            int set;
            int offset;
            int length;
            set = 64 * quarter + i - 1;
            length = every_set_length(bank, set);
            offset = (3 * set + bank) % length;
            read[bank][i - 1] = push(OP_READ,
                                     block(every_set_granule(bank, set), every_set_start(bank, set) + offset),
                                     1 + (5 * set + bank) % (length - offset), -1, at);
            at += 2;
          end
      end

      // every write issues and every read forwards from its own write
      for (int bank = 0; bank < 4; bank++) begin
        expect_first(spacer[bank][0], V_ISSUE, -1, "every_set spacer");
        expect_first(spacer[bank][1], V_ISSUE, -1, "every_set spacer");
      end
      for (int i = 0; i < 64; i++)
        for (int bank = 0; bank < 4; bank++) begin
          expect_first(write[bank][i], V_ISSUE, -1, "every_set write");
          if (wrong("every_set") && quarter == 2 && bank == 1 && i == 37)
            expect_first(read[bank][i], V_ISSUE, -1, "every_set read");
          else
            expect_first(read[bank][i], V_FORWARD, write[bank][i], "every_set read");
        end
      for (int id = first; id < pushed; id++)
        if (pieces[id].accept_cycle != base + 2 * (id - first))
          fail($sformatf("every_set: %s transferred at edge %0d of the quarter, not %0d", piece_text(id),
                         pieces[id].accept_cycle - base, 2 * (id - first)));
      $display("every_set: sets %0d to %0d of every bank forwarded, %0d commands from edge %0d", 64 * quarter,
               64 * quarter + 63, pushed - first, base);
      finish_all($sformatf("every_set quarter %0d", quarter));
    end
  endtask

  // case files of the pipeline model, read at run time
  string words [$];
  int stated_release [$];
  int stated_piece [$];
  int stated_verdicts [$];
  int stated_source [$];
  int stated_offset [$];
  int stated_after [$];

  function automatic void split_words(string text);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] inside {" ", "\t", "\n", "\r", ","}) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
        if (i < text.len() && text[i] == ",")
          words.push_back(",");
      end else
        word = {word, string'(text[i])};
  endfunction

  function automatic string stated_text(int clause);
    string text;
    text = "";
    for (int verdict = 0; verdict < 4; verdict++)
      if (stated_verdicts[clause][verdict]) begin
        if (text.len() > 0)
          text = {text, " or "};
        if (verdict == V_FORWARD)
          text = {text, $sformatf("forward from piece %0d", stated_source[clause])};
        else
          text = {text, verdict_text(2'(verdict), -1)};
      end
    return text;
  endfunction

  // one clause of an expected line: first|release K VERDICT [or VERDICT] [after completion J], where VERDICT is
  // issue, hold, zero-fill or forward from piece J [with offset N]
  function automatic void read_clause(string path, int start, int stop, int commands);
    int position;
    int verdicts;
    int source;
    int offset;
    int after;
    string clause;
    clause = "";
    for (int i = start; i < stop; i++)
      clause = {clause, (i > start) ? " " : "", words[i]};
    if (stop - start < 3 || !(words[start] inside {"first", "release"}) || words[start + 1].atoi() >= commands ||
        words[start + 1] != $sformatf("%0d", words[start + 1].atoi()))
      fail($sformatf("%s: cannot read expectation \"%s\"", path, clause));
    verdicts = 0;
    source = -1;
    offset = -1;
    after = -1;
    position = start + 2;
    forever begin
      if (position < stop && words[position] == "issue") begin
        verdicts[V_ISSUE] = 1'b1;
        position++;
      end else if (position < stop && words[position] == "hold") begin
        verdicts[V_HOLD] = 1'b1;
        position++;
      end else if (position < stop && words[position] == "zero-fill") begin
        verdicts[V_ZERO] = 1'b1;
        position++;
      end else if (position + 3 < stop && words[position] == "forward" && words[position + 1] == "from" &&
                   words[position + 2] == "piece") begin
        verdicts[V_FORWARD] = 1'b1;
        source = words[position + 3].atoi();
        position += 4;
        if (position + 2 < stop && words[position] == "with" && words[position + 1] == "offset") begin
          offset = words[position + 2].atoi();
          position += 3;
        end
      end else
        fail($sformatf("%s: cannot read the verdict of \"%s\"", path, clause));
      if (position < stop && words[position] == "or")
        position++;
      else
        break;
    end
    if (position + 2 < stop && words[position] == "after" && words[position + 1] == "completion") begin
      after = words[position + 2].atoi();
      position += 3;
    end
    if (position != stop || source >= commands || after >= commands)
      fail($sformatf("%s: cannot read expectation \"%s\"", path, clause));
    stated_release.push_back(words[start] == "release");
    stated_piece.push_back(words[start + 1].atoi());
    stated_verdicts.push_back(verdicts);
    stated_source.push_back(source);
    stated_offset.push_back(offset);
    stated_after.push_back(after);
  endfunction

  function automatic void read_expectations(string path, string text, int commands);
    int start;
    split_words(text);
    words.push_back(",");
    start = 0;
    foreach (words[i])
      if (words[i] == ",") begin
        if (i > start)
          read_clause(path, start, i, commands);
        start = i + 1;
      end
  endfunction

  // the last first decision with one stated verdict gets another
  function automatic void spoil_expectation(string path);
    for (int clause = stated_piece.size() - 1; clause >= 0; clause--)
      if (!stated_release[clause] && $countones(stated_verdicts[clause]) == 1) begin
        stated_verdicts[clause] = stated_verdicts[clause][V_ISSUE] ? (1 << V_HOLD) : (1 << V_ISSUE);
        return;
      end
    fail($sformatf("%s: no first decision with one verdict to spoil", path));
  endfunction

  function automatic void check_stated(string path, int first, int commands);
    bit [1:0] stated [];
    stated = new[commands];
    foreach (stated_piece[clause]) begin
      int id;
      int verdict;
      int source;
      string kind;
      id = first + stated_piece[clause];
      stated[stated_piece[clause]][stated_release[clause]] = 1'b1;
      if (stated_release[clause]) begin
        if (!pieces[id].held)
          continue;
        kind = "release";
        verdict = pieces[id].release_verdict;
        source = pieces[id].release_source;
      end else begin
        kind = "first decision";
        verdict = pieces[id].first_verdict;
        source = pieces[id].first_source;
      end
      if (!stated_verdicts[clause][verdict] ||
          (verdict == V_FORWARD && (source != first + stated_source[clause] ||
                                    (stated_offset[clause] >= 0 &&
                                     pieces[id].lba - pieces[source].lba != 48'(stated_offset[clause])))))
      begin
        fail($sformatf("%s: %s %s, expected %s, for piece %0d", path, kind,
                       verdict_text(2'(verdict), source - first), stated_text(clause), stated_piece[clause]));
        return;
      end
      if (stated_release[clause] && stated_after[clause] >= 0 &&
          pieces[id].release_cycle <= pieces[first + stated_after[clause]].complete_cycle) begin
        fail($sformatf("%s: piece %0d released at cycle %0d, not after the completion of piece %0d at cycle %0d",
                       path, stated_piece[clause], pieces[id].release_cycle, stated_after[clause],
                       pieces[first + stated_after[clause]].complete_cycle));
        return;
      end
    end
    for (int index = 0; index < commands; index++) begin
      if (!stated[index][0]) begin
        fail($sformatf("%s: states no first decision for piece %0d", path, index));
        return;
      end
      if (pieces[first + index].held && !stated[index][1]) begin
        fail($sformatf("%s: piece %0d was held and the file states no release", path, index));
        return;
      end
    end
  endfunction

  function automatic string edges_text(int first, int commands, int which);
    string text;
    longint base;
    base = pieces[first].accept_cycle;
    text = "";
    for (int id = first; id < first + commands; id++) begin
      longint at;
      case (which)
        0: at = pieces[id].accept_cycle;
        1: at = pieces[id].first_cycle;
        default: at = pieces[id].complete_cycle;
      endcase
      text = {text, $sformatf(" %0d", at - base)};
    end
    return text;
  endfunction

  // Commands and completions queue on their ports in file order and only a wait line takes cycles, as in the
  // main testbench. A cpl line waits for the final decision of its piece, so that its slot is known.
  task automatic play_file(string name, string path);
    int file;
    int first;
    int commands;
    int line_number;
    int waited;
    string line;
    string expected;
    string revision_expected;
    string where;

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("case file %s not found", path));
    stated_release.delete();
    stated_piece.delete();
    stated_verdicts.delete();
    stated_source.delete();
    stated_offset.delete();
    stated_after.delete();
    first = pushed;
    commands = 0;
    line_number = 0;
    expected = "";
    revision_expected = "";
    line = "";
    while ($fgets(line, file) > 0) begin
      string keyword;
      string letter;
      logic [63:0] lba;
      int count;
      int pointer;
      int index;
      int id;
      line_number++;
      where = $sformatf("%s line %0d", path, line_number);
      split_words(line);
      if (words.size() == 0)
        continue;
      if (words[0][0] == "#") begin
        if (words.size() > 1 && words[0] == "#" && words[1] == "expected:") begin
          expected = {expected, ","};
          for (int i = 2; i < words.size(); i++)
            expected = {expected, " ", words[i]};
        end else if (words.size() > 2 && words[0] == "#" && words[1] == "expected" && words[2] == {revision, ":"})
        begin
          revision_expected = {revision_expected, ","};
          for (int i = 3; i < words.size(); i++)
            revision_expected = {revision_expected, " ", words[i]};
        end
        continue;
      end
      keyword = words[0];
      if (keyword == "cmd") begin
        lba = '0;
        count = 0;
        if ($sscanf(line, "%s %s %d %d", keyword, letter, lba, count) != 4 || count < 1 || count > 32 ||
            lba >= 64'h1_0000_0000_0000 || !(letter inside {"r", "w", "t"}))
          fail($sformatf("%s: malformed command", where));
        id = push(letter == "r" ? OP_READ : letter == "w" ? OP_WRITE : OP_TRIM, lba[47:0], count, -1);
        if ($sscanf(line, "%s %s %d %d %d", keyword, letter, lba, count, pointer) == 5)
          pieces[id].pointer = 24'(pointer);
        commands++;
      end else if (keyword == "cpl") begin
        index = -1;
        if ($sscanf(line, "%s %d", keyword, index) != 2 || index < 0 || index >= commands)
          fail($sformatf("%s: completion names no command of the case", where));
        complete(first + index);
      end else if (keyword == "wait") begin
        count = -1;
        if ($sscanf(line, "%s %d", keyword, count) != 2 || count < 0)
          fail($sformatf("%s: malformed wait", where));
        wait_cycles(count);
      end else
        fail($sformatf("%s: unknown line %s", where, keyword));
    end
    $fclose(file);
    if (commands == 0)
      fail($sformatf("case file %s holds no command", path));

    // lines of the revision replace the common ones
    if (revision_expected.len() > 0)
      expected = revision_expected;
    read_expectations(path, expected, commands);
    if (stated_piece.size() == 0)
      fail($sformatf("case file %s states no expected decisions", path));
    if (wrong(name))
      spoil_expectation(path);

    // the file must complete every piece itself
    waited = 0;
    for (int id = first; id < first + commands; id++)
      while (pieces[id].state != ST_RETIRED) begin
        @(tick);
        if (++waited > 4000)
          fail($sformatf("%s: piece %0d never retired: %s", path, id - first, piece_text(id)));
      end

    check_stated(path, first, commands);
    $display("%s: %0d pieces, commands at edges%s", name, commands, edges_text(first, commands, 0));
    $display("%s: first decisions at edges%s", name, edges_text(first, commands, 1));
    $display("%s: completions at edges%s", name, edges_text(first, commands, 2));
    for (int id = first; id < first + commands; id++)
      $display("%s: piece %0d %s lba %0d count %0d, first %s%s", name, id - first, op_name(pieces[id].op),
               pieces[id].lba, pieces[id].count, verdict_text(pieces[id].first_verdict, pieces[id].first_source - first),
               pieces[id].held ? {", release ", verdict_text(pieces[id].release_verdict,
                                                            pieces[id].release_source - first)} : "");
  endtask

  // STATUS.ready, polled until initialization after a core reset has ended
  task automatic wait_status_ready(string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(R_STATUS, status);
      if (status[0])
        break;
      if (cycle - start > 2000)
        fail($sformatf("%s: STATUS.ready still 0 %0d cycles after the core reset", what, cycle - start));
    end
  endtask

  // reg_clk cycles from the release of rst_n to the acknowledge of an access that waited through the reset
  localparam int RESET_ACK_LIMIT = 60;

  // rst_n falls at clk edge offset + 1 after the raise of reg_req and stays low for `low_cycles`. crossed is 0
  // when reg_ack had already risen at the fall, so that the access ended before the reset.
  task automatic access_across_reset(bit write, logic [7:0] address, int offset, int low_cycles, string what,
                                     output bit crossed, output logic [31:0] value);
    reg_what = what;
    reg_raise(write, address, 32'h0);
    wait_cycles(offset);
    core_reset_pulse(low_cycles);
    if (reset_begin_cycle - reg_raise_cycle != offset + 1)
      fail($sformatf("%s: rst_n fell at clk edge %0d after reg_req rose", what, reset_begin_cycle - reg_raise_cycle));
    crossed = !reg_ack_at_reset;
    value = 32'h0;
    if (crossed) begin
      reg_wait_ack(RESET_ACK_LIMIT, what);
      value = reg_value;
      trace_access(write, address, value);
    end
    reg_what = "register access";
    reg_drop();
  endtask

  // clk cycles from the raise of reg_req to the rise of reg_ack in an access without a reset
  function automatic int access_span();
    return int'(reg_ack_cycle - reg_raise_cycle);
  endfunction

  // CONTROL = 0 written across a core reset at every clk offset of the access
  task automatic case_reg_write_across_reset();
    int lengths [4] = '{60, 11, 5, 4};
    logic [31:0] value;
    int span;
    int swept;

    watchdog = cycle + 1000000;
    reg_write(R_CONTROL, 32'h0);
    span = access_span();
    reg_read(R_CONTROL, value);
    if (value != 32'h0)
      fail($sformatf("reg_write_across_reset: CONTROL reads %08h after a write of 0 without a reset", value));
    reg_write(R_CONTROL, 32'h1);
    $display("reg_write_across_reset: a write of CONTROL spans %0d clk cycles from reg_req to reg_ack", span);

    swept = 0;
    foreach (lengths[l])
      for (int offset = 0; offset <= span + 2; offset++) begin
        bit crossed;
        string what;
        longint release_cycle;
        int waited;

        what = $sformatf("reg_write_across_reset: CONTROL = 0, rst_n low %0d cycles from clk edge %0d after reg_req rose",
                         lengths[l], offset + 1);
        if (!s_cmd_ready)
          fail($sformatf("%s: unit not ready before the access", what));
        access_across_reset(1'b1, R_CONTROL, offset, lengths[l], what, crossed, value);
        release_cycle = reset_end_cycle;
        if (!crossed) begin
          wait_status_ready(what);
          reg_write(R_CONTROL, 32'h1);
          while (!s_cmd_ready)
            @(tick);
          break;
        end
        swept++;

        // performed against reset values, so accept stays 0
        wait_status_ready(what);
        reg_read(R_CONTROL, value);
        if (value != 32'h0)
          fail($sformatf("%s: CONTROL reads %08h after initialization, expected 00000000", what, value));
        wait_cycles(50);
        if (s_cmd_ready || cmd_ready_rise >= release_cycle)
          fail($sformatf("%s: cmd_ready rose at cycle %0d, %0d cycles after the release, with CONTROL.accept 0",
                         what, cmd_ready_rise, cmd_ready_rise - release_cycle));

        reg_write(R_CONTROL, 32'h1);
        waited = 0;
        while (!s_cmd_ready) begin
          @(tick);
          if (++waited > 200)
            fail($sformatf("%s: cmd_ready stays low after CONTROL.accept is written 1", what));
        end
      end
    $display("reg_write_across_reset: %0d resets across the access, lengths 60, 11, 5 and 4 cycles", swept);
  endtask

  // COMMANDS read across a core reset at every clk offset of the access, after five commands
  task automatic five_commands(int round);
    for (int i = 0; i < 5; i++)
      void'(push((i % 2 == 0) ? OP_WRITE : OP_READ, block(set_granule(160, i % 4, (round + 7 * i) % 256, i), 4 * i),
                 4, 0));
    finish_all("five commands");
  endtask

  task automatic case_reg_read_across_reset();
    int lengths [4] = '{60, 11, 5, 4};
    logic [31:0] value;
    int span;
    int swept;
    int round;

    watchdog = cycle + 1000000;
    round = 0;
    five_commands(round++);
    reg_read(R_COMMANDS, value);
    span = access_span();
    if (value != 32'd5)
      fail($sformatf("reg_read_across_reset: COMMANDS reads %0d after five commands without a reset", value));
    $display("reg_read_across_reset: a read of COMMANDS spans %0d clk cycles from reg_req to reg_ack", span);

    swept = 0;
    foreach (lengths[l])
      for (int offset = 0; offset <= span + 2; offset++) begin
        bit crossed;
        string what;
        int waited;

        what = $sformatf("reg_read_across_reset: COMMANDS, rst_n low %0d cycles from clk edge %0d after reg_req rose",
                         lengths[l], offset + 1);
        five_commands(round++);
        access_across_reset(1'b0, R_COMMANDS, offset, lengths[l], what, crossed, value);
        if (crossed) begin
          swept++;
          if (value != 32'd0)
            fail($sformatf("%s: read returned %0d, expected 0", what, value));
        end
        waited = 0;
        while (!s_cmd_ready) begin
          @(tick);
          if (++waited > 2000)
            fail($sformatf("%s: cmd_ready never rose after the reset", what));
        end
        if (!crossed)
          break;
      end
    $display("reg_read_across_reset: %0d resets across the access, lengths 60, 11, 5 and 4 cycles", swept);
  endtask

  // Both resets low from time 0 with clk stopped. The access is raised two reg_clk cycles after reg_rst_n rises,
  // clk starts 30 reg_clk cycles later at a phase the seed picks, and rst_n rises 6 clk cycles after that.
  task automatic case_power_up(bit write);
    string what;
    logic [31:0] value;
    real phase_ns;
    longint release_cycle;

    what = write ? "power_up_control_write: CONTROL = 0 raised before clk runs" :
                   "power_up_status_read: STATUS read raised before clk runs";
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    if (trace_on) begin
      $display("EVENT 0 reset core begin");
      $display("EVENT 0 reset reg begin");
    end
    repeat (5) @(posedge reg_clk);
    #2.1;
    reg_rst_n = 1'b1;
    if (trace_on)
      $display("EVENT 0 reset reg end");
    repeat (1) @(posedge reg_clk);
    reg_what = what;
    reg_raise(write, write ? R_CONTROL : R_STATUS, 32'h0);

    phase_ns = real'(random_range(0, 99)) * 0.1;
    repeat (30) @(posedge reg_clk);
    #(phase_ns);
    clk_held = 1'b0;
    repeat (6) @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    release_cycle = cycle;
    if (trace_on)
      $display("EVENT %0d reset core end", cycle);
    $display("%s: clk started %0.1f ns after a reg_clk edge, rst_n released at %0.3f ns", what, phase_ns,
             $realtime);

    reg_wait_ack(RESET_ACK_LIMIT, what);
    value = reg_value;
    reg_what = "register access";
    reg_drop();
    if (!write && value != 32'h0)
      fail($sformatf("%s: read returned %08h, expected the reset value 00000000", what, value));
    wait_status_ready(what);
    if (write) begin
      reg_read(R_CONTROL, value);
      if (value != 32'h0)
        fail($sformatf("%s: CONTROL reads %08h after initialization, expected 00000000", what, value));
      wait_cycles(50);
      if (s_cmd_ready || cmd_ready_rise >= release_cycle)
        fail($sformatf("%s: cmd_ready rose at cycle %0d with CONTROL.accept 0", what, cmd_ready_rise));
      reg_write(R_CONTROL, 32'h1);
    end
    while (!s_cmd_ready)
      @(tick);
  endtask

  // STATUS read in the first 200 clk cycles after core resets of 4 to 11 cycles; ready 0 makes idle 0 too
  task automatic case_status_during_init();
    int starts [3] = '{0, 5, 13};
    logic [31:0] value;
    int reads;
    int during;

    reads = 0;
    during = 0;
    reg_read(R_STATUS, value);
    if (value != 32'h3)
      fail($sformatf("status_during_init: STATUS reads %08h when idle after power-up, expected 00000003", value));
    for (int low_cycles = 4; low_cycles <= 11; low_cycles++)
      foreach (starts[s]) begin
        longint release_cycle;
        int waited;

        core_reset_pulse(low_cycles);
        release_cycle = reset_end_cycle;
        wait_cycles(starts[s]);
        while (cycle - release_cycle < 200) begin
          reg_read(R_STATUS, value);
          reads++;
          if (value != (value[0] ? 32'h3 : 32'h0))
            fail($sformatf("status_during_init: STATUS reads %08h, raised %0d clk cycles after a %0d-cycle core reset, expected 00000000 during initialization or 00000003 once idle",
                           value, reg_raise_cycle - release_cycle, low_cycles));
          if (!value[0])
            during++;
        end
        waited = 0;
        while (!s_cmd_ready) begin
          @(tick);
          if (++waited > 2000)
            fail($sformatf("status_during_init: cmd_ready never rose after a %0d-cycle core reset", low_cycles));
        end
        reg_read(R_STATUS, value);
        if (value != 32'h3)
          fail($sformatf("status_during_init: STATUS reads %08h when idle after a %0d-cycle core reset, expected 00000003",
                         value, low_cycles));
      end
    $display("status_during_init: %0d reads after 24 core resets, %0d of them with ready 0", reads, during);
  endtask

  // decisions that the back end waits on before taking: first decisions other than hold and reject, and releases
  function automatic bit final_decision(logic [95:0] word);
    return !word[61] && !word[3] && (word[2] || word[1:0] != V_HOLD);
  endfunction

  // the completions offered so far are taken, each within `limit` cycles of its offer
  task automatic expect_completions_taken(int ids [$], int limit, string what);
    foreach (ids[i])
      while (pieces[ids[i]].complete_cycle < 0) begin
        @(tick);
        if (cpl_valid && current_completion >= 0 && cycle - pieces[current_completion].offer_cycle > limit)
          fail($sformatf("%s: completion of %s offered at cycle %0d not taken within %0d cycles while dec_ready is low; %0d of %0d taken",
                         what, piece_text(current_completion), pieces[current_completion].offer_cycle, limit, i,
                         ids.size()));
      end
  endtask

  // Pieces in `count` sets are issued, `held` of them with a piece held behind, then dec_ready goes low and a
  // read to another set waits at the port. Their completions are offered back to back 40 cycles later.
  task automatic stall_round(int region, int count, int held, string what);
    int issued [$];
    int behind [$];
    int waiting;
    int waited;

    finish_all(what);
    for (int i = 0; i < count; i++) begin
      int id;
      logic [1:0] op;
      op = (held > 0 && i % (count / held) == 0 && behind.size() < held) ? OP_WRITE : OP_READ;
      id = push(op, block(set_granule(region, i % 4, 3 + 5 * i, 0), 0), op == OP_WRITE ? 8 : 2, -1);
      issued.push_back(id);
      expect_first(id, V_ISSUE, -1, {what, " piece before the stall"});
      if (op == OP_WRITE) begin
        id = push((behind.size() % 2 == 0) ? OP_WRITE : OP_TRIM, block(set_granule(region, i % 4, 3 + 5 * i, 0), 2), 4,
                  -1);
        behind.push_back(id);
        expect_first(id, V_HOLD, -1, {what, " piece behind a write"});
      end
    end

    // first decision of the last read left waiting at the port
    @(tick);
    dec_ready = 1'b0;
    waiting = push(OP_READ, block(set_granule(region, 1, 250, 0), 0), 2, -1);
    waited = 0;
    while (pieces[waiting].accept_cycle < 0 || !s_dec_valid) begin
      @(tick);
      if (++waited > 200)
        break;
    end
    wait_cycles(40);
    foreach (issued[i])
      complete(issued[i]);
    expect_completions_taken(issued, 200, what);
    $display("%s: %0d completions taken with dec_ready low, the last at cycle %0d, %0d held pieces behind them",
             what, count, pieces[issued[count - 1]].complete_cycle, held);

    @(tick);
    dec_ready = 1'b1;
    expect_first(waiting, V_ISSUE, -1, {what, " read after the stall"});
    foreach (behind[i])
      expect_release(behind[i], V_ISSUE, -1, -1, {what, " piece behind a completed write"});
    finish_all(what);
  endtask

  task automatic case_decision_stall_completions();
    stall_round(161, 24, 0, "decision_stall_completions");
  endtask

  task automatic case_decision_stall_releases();
    stall_round(162, 32, 8, "decision_stall_releases round of 32");
    stall_round(163, 40, 10, "decision_stall_releases round of 40");
    stall_round(164, 40, 20, "decision_stall_releases round of 40 with 20 held");
  endtask

  // A back end that works on one piece at a time for 50 to 400 cycles and holds the next final decision at the
  // port until then. Other decisions are taken at once.
  task automatic case_decision_stall_back_end();
    int rounds;
    int commands;
    logic [42:0] pool [16];

    rounds = 6;
    commands = 200;
    watchdog = cycle + 2000000;
    for (int round = 0; round < rounds; round++) begin
      int first;
      int oldest;
      int issued;
      int holds;
      longint start;
      longint last_transfer;

      finish_all("decision_stall_back_end");
      foreach (pool[g])
        pool[g] = set_granule(170 + round, g % 4, 16 * g + round, 0);
      first = pushed;
      oldest = first;
      issued = 0;
      start = cycle;
      last_transfer = cycle;
      forever begin
        bit busy;
        @(tick);

        if (issued < commands && command_queue.size() < 2) begin
          int offset;
          logic [1:0] op;
          offset = random_range(0, 31);
          op = (random_range(0, 99) < 45) ? OP_READ : (random_range(0, 99) < 65) ? OP_WRITE : OP_TRIM;
          void'(push(op, block(pool[random_range(0, 15)], offset), random_range(1, 32), random_range(49, 399)));
          issued++;
        end

        while (oldest < pushed && gone(oldest))
          oldest++;
        busy = 1'b0;
        for (int id = oldest; id < pushed; id++)
          if (pieces[id].state == ST_FINAL)
            busy = 1'b1;
        dec_ready = !(s_dec_valid && final_decision(s_dec_data) && busy);

        if (cmd_taken || cpl_taken || dec_taken)
          last_transfer = cycle;
        if (issued == commands && oldest == pushed)
          break;
        if (cycle - last_transfer >= 5000)
          fail($sformatf("decision_stall_back_end round %0d: no transfer for 5000 cycles after %0d of %0d commands, %0d pieces outstanding, cpl_ready %b, dec_valid %b",
                         round, accepted - first, commands, pushed - oldest, s_cpl_ready, s_dec_valid));
      end
      dec_ready = 1'b1;
      holds = 0;
      for (int id = first; id < pushed; id++)
        holds += int'(pieces[id].held);
      $display("decision_stall_back_end round %0d: %0d commands, %0d held, retired in %0d cycles", round, commands,
               holds, cycle - start);
    end
  endtask

  // Groups of four pieces in one granule each: a write (a trim in odd groups) of blocks 0 to 7, a write of 4 to
  // 11 held behind it, and reads of 0 to 3 and 6 to 9. The first read is forwarded from the write, or held on the
  // trim (zero-filled on the zero-fill revision), and the second is forwarded from the held write.
  function automatic int push_groups(int region, int first_set, int groups, int delay_low, int delay_high,
                                     longint earliest);
    int first;
    first = pushed;
    for (int g = 0; g < groups; g++) begin
      logic [42:0] granule;
      granule = set_granule(region, g % 4, first_set + 11 * g, 0);
      void'(push((g % 2 == 0) ? OP_WRITE : OP_TRIM, block(granule, 0), 8, random_range(delay_low, delay_high),
                 earliest));
      void'(push(OP_WRITE, block(granule, 4), 8, random_range(delay_low, delay_high), earliest));
      void'(push(OP_READ, block(granule, 0), 4, random_range(delay_low, delay_high), earliest));
      void'(push(OP_READ, block(granule, 6), 4, random_range(delay_low, delay_high), earliest));
    end
    return first;
  endfunction

  function automatic void check_completion_wait(int limit, string what);
    if (cpl_valid && current_completion >= 0 && cycle - pieces[current_completion].offer_cycle > limit)
      fail($sformatf("%s: completion of %s offered at cycle %0d not taken within %0d cycles while dec_ready is low",
                     what, piece_text(current_completion), pieces[current_completion].offer_cycle, limit));
  endfunction

  // every piece retired and STATUS idle with no slot held
  task automatic expect_idle(string what);
    logic [31:0] value;
    finish_all(what);
    reg_read(R_STATUS, value);
    if (value != 32'h3)
      fail($sformatf("%s: STATUS reads %08h after every piece retired, expected 00000003", what, value));
    reg_read(R_OCCUPANCY, value);
    if (value != 32'h0)
      fail($sformatf("%s: OCCUPANCY reads %08h after every piece retired, expected 00000000", what, value));
  endtask

  // Reads in 24 sets (two to a set when there are 48) are issued with dec_ready high. With dec_ready low, their
  // completions are offered `spacing` cycles apart and 40 further commands `lag` cycles after the first
  // completion, each as soon as cmd_ready allows.
  task automatic stall_commands_round(int region, int reads, int spacing, int lag, string what);
    int issued [$];
    int first;
    int during;
    longint stall_start;

    finish_all(what);
    for (int i = 0; i < reads; i++)
      issued.push_back(push(OP_READ, block(set_granule(region, i % 4, 3 + 5 * (i % 24), i / 24), 0), 2, -1));
    foreach (issued[i])
      expect_first(issued[i], V_ISSUE, -1, {what, " read before the stall"});

    @(tick);
    dec_ready = 1'b0;
    stall_start = cycle;
    foreach (issued[i])
      complete(issued[i], stall_start + 1 + spacing * i);
    first = push_groups(region, 130, 10, -1, -1, stall_start + 1 + lag);
    expect_completions_taken(issued, 200, what);

    // the stream keeps pressing after the last completion
    wait_cycles(60);
    during = 0;
    for (int id = first; id < pushed; id++)
      during += int'(pieces[id].accept_cycle >= 0);
    $display("%s: %0d completions taken with dec_ready low, the last %0d cycles in, %0d of 40 commands accepted",
             what, reads, pieces[issued[reads - 1]].complete_cycle - stall_start, during);

    @(tick);
    dec_ready = 1'b1;
    for (int g = 0; g < 10; g++) begin
      int id;
      id = first + 4 * g;
      expect_first(id, V_ISSUE, -1, {what, " write or trim of a group"});
      expect_first(id + 1, V_HOLD, -1, {what, " write over a write or trim"});
      expect_first(id + 2, (g % 2 == 0) ? V_FORWARD : trim_covered_verdict(), id,
                   {what, " read inside a write or trim"});
      expect_first(id + 3, V_FORWARD, id + 1, {what, " read inside a held write"});
    end
    finish_all(what);
    for (int g = 0; g < 10; g++) begin
      int id;
      id = first + 4 * g;
      expect_release(id + 1, V_ISSUE, -1, id, {what, " write over a write or trim"});
      if (g % 2 == 1 && !zero_fill)
        expect_release(id + 2, V_ISSUE, -1, id, {what, " read inside a trim"});
    end
    expect_idle(what);
  endtask

  // The last round sends enough completions first for the release and retire places to fill before the stream
  // arrives, and keeps them coming once the first decisions have taken the rest.
  task automatic case_decision_stall_commands();
    stall_commands_round(190, 24, 5, 0, "decision_stall_commands together");
    stall_commands_round(191, 24, 5, 40, "decision_stall_commands 40 cycles later");
    stall_commands_round(192, 48, 5, 60, "decision_stall_commands 48 reads, 60 cycles later");
  endtask

  // dec_ready high for one cycle (pattern 1) or for 1 to 3 (pattern 2), then low for 24 or for 4 to 40
  task automatic take_in_pattern(int pattern, int bursts, string what);
    for (int burst = 0; burst < bursts; burst++) begin
      dec_ready = 1'b1;
      wait_cycles((pattern == 1) ? 1 : random_range(1, 3));
      dec_ready = 1'b0;
      repeat ((pattern == 1) ? 24 : random_range(4, 40)) begin
        @(tick);
        check_completion_wait(200, what);
      end
    end
  endtask

  // Writes in 16 sets are issued, eight of them with a write or trim held behind. With dec_ready low, the writes
  // complete at once and 24 commands follow `lag` cycles later, so that releases and retires take their places
  // before the first decisions fill the rest. The decisions are then taken at once (pattern 0) or in bursts, and
  // once the first stream has drained, a second one of 24 refills the unit. Pieces complete 0 to 12 cycles after
  // their final verdict.
  task automatic drain_round(int region, int pattern, int lag, string what);
    int issued [$];
    int behind [$];
    int first;
    int stalled;
    int run;
    longint stall_start;
    longint drain_start;

    finish_all(what);
    for (int i = 0; i < 16; i++) begin
      logic [42:0] granule;
      granule = set_granule(region, i % 4, 3 + 7 * i, 0);
      issued.push_back(push(OP_WRITE, block(granule, 0), 8, -1));
      if (i % 2 == 0)
        behind.push_back(push((i % 4 == 0) ? OP_WRITE : OP_TRIM, block(granule, 4), 8, random_range(0, 12)));
    end
    foreach (issued[i])
      expect_first(issued[i], V_ISSUE, -1, {what, " write before the stall"});
    foreach (behind[i])
      expect_first(behind[i], V_HOLD, -1, {what, " piece behind a write"});

    @(tick);
    dec_ready = 1'b0;
    stall_start = cycle;
    foreach (issued[i])
      complete(issued[i]);
    first = push_groups(region, 120, 6, 0, 12, stall_start + 1 + lag);
    expect_completions_taken(issued, 200, what);
    while (cycle - stall_start < 300) begin
      @(tick);
      check_completion_wait(200, what);
    end
    stalled = 0;
    for (int id = first; id < pushed; id++)
      stalled += int'(pieces[id].accept_cycle >= 0);

    if (pattern == 0)
      void'(push_groups(region, 186, 6, 0, 12, 0));
    else begin
      take_in_pattern(pattern, 40, what);
      void'(push_groups(region, 186, 6, 0, 12, 0));
      wait_cycles(100);
      take_in_pattern(pattern, 30, what);
    end

    // then all of them, back to back
    @(tick);
    dec_ready = 1'b1;
    drain_start = cycle;
    run = 0;
    do begin
      @(tick);
      run += int'(dec_taken);
    end while (dec_taken);
    $display("%s: %0d of 24 commands accepted in the stall, %0d decisions back to back %0d cycles in", what,
             stalled, run, drain_start - stall_start);

    finish_all(what);
    foreach (behind[i])
      expect_release(behind[i], V_ISSUE, -1, issued[2 * i], {what, " piece behind a completed write"});
    expect_idle(what);
  endtask

  task automatic case_decision_queue_drain();
    drain_round(193, 0, 60, "decision_queue_drain at once");
    drain_round(194, 1, 60, "decision_queue_drain single cycles");
    drain_round(195, 2, 60, "decision_queue_drain bursts");
    drain_round(196, 1, 0, "decision_queue_drain single cycles, commands first");
  endtask

  // Pairs of pieces over the same two granules, the second held on the first, one command offered every cycle
  // and each piece completed on the first edge after its final verdict. With `reads`, the first of a pair is a
  // write over part of the blocks and the second a read of all of them.
  task automatic held_pair_rate(string name, string figure, bit reads);
    int total;
    int first;
    int last;
    int holds;
    longint first_completion;
    longint last_completion;
    logic [42:0] recent [$];
    real per_command;
    real per_completion;

    total = 6000;
    watchdog = cycle + 200000;
    finish_all(name);
    first = pushed;
    for (int pair = 0; pair < total / 2; pair++) begin
      logic [42:0] granule;
      logic [47:0] lba;
      bit clash;
      do begin
        granule = {25'd180, 18'(random64())};
        clash = 1'b0;
        foreach (recent[r])
          if (granule + 43'd1 >= recent[r] && granule <= recent[r] + 43'd1)
            clash = 1'b1;
      end while (clash);
      recent.push_back(granule);
      if (recent.size() > 32)
        void'(recent.pop_front());
      lba = block(granule, random_range(1, 31));
      if (reads) begin
        int length;
        int start;
        length = random_range(1, 31);
        start = random_range(0, 32 - length);
        void'(push(OP_WRITE, lba + 48'(start), length, 0));
        void'(push(OP_READ, lba, 32, 0));
      end else begin
        void'(push((random_range(0, 1) == 0) ? OP_WRITE : OP_TRIM, lba, 32, 0));
        void'(push(OP_WRITE, lba, 32, 0));
      end
    end
    last = pushed - 1;
    for (int id = first; id <= last; id++)
      wait_retired(id, 20000);

    holds = 0;
    first_completion = pieces[first].complete_cycle;
    last_completion = pieces[first].complete_cycle;
    for (int id = first; id <= last; id++) begin
      holds += int'(pieces[id].held);
      if (pieces[id].complete_cycle < first_completion)
        first_completion = pieces[id].complete_cycle;
      if (pieces[id].complete_cycle > last_completion)
        last_completion = pieces[id].complete_cycle;
    end
    per_command = real'(pieces[last].accept_cycle - pieces[first].accept_cycle) / real'(total - 1);
    per_completion = real'(last_completion - first_completion) / real'(total - 1);
    $display("%s: %0d commands, %0d of them held, accepted from cycle %0d to %0d, completed from %0d to %0d", name,
             total, holds, pieces[first].accept_cycle, pieces[last].accept_cycle, first_completion, last_completion);
    $display("FIGURE %s_cycles_per_command %0.3f", figure, per_command);
    $display("FIGURE %s_cycles_per_completion %0.3f", figure, per_completion);
    if (per_command > 4.0 || per_completion > 4.0)
      fail($sformatf("%s: %0.3f cycles a command and %0.3f a completion, the interface allows 4.0", name,
                     per_command, per_completion));
  endtask

  task automatic case_held_pairs_rate();
    held_pair_rate("held_pairs_rate", "held_pairs", 1'b0);
  endtask

  task automatic case_held_reads_rate();
    held_pair_rate("held_reads_rate", "held_reads", 1'b1);
  endtask

  // One decision that holds no slot waits at the decision port with dec_ready low while the rest of the unit is
  // empty: a retire decision, sent after its slot was freed, or the reject decision of a reserved opcode. STATUS
  // must read ready without idle on every read until the decision transfers, and ready with idle after it.
  task automatic expect_busy_while_waiting(int id, bit reject, int settle, string what);
    logic [31:0] value;
    int waited;
    string kind;
    longint arrived;

    kind = reject ? "reject" : "retire";
    waited = 0;
    while (!(s_dec_valid && (reject ? s_dec_data[3] : s_dec_data[61]))) begin
      @(tick);
      if (++waited > 400)
        fail($sformatf("%s: no %s decision at the port within 400 cycles for %s", what, kind, piece_text(id)));
    end
    arrived = cycle;
    wait_cycles(settle);
    for (int i = 0; i < 3; i++) begin
      reg_read(R_STATUS, value);
      if (value != (wrong("idle_with_decision_waiting") ? 32'h3 : 32'h1))
        fail($sformatf("%s: STATUS read %0d reads %08h while the %s decision of %s waits at the port with dec_ready low, expected 00000001 (ready, not idle)",
                       what, i, value, kind, piece_text(id)));
    end
    reg_read(R_OCCUPANCY, value);
    if (reject && value != 32'h0)
      fail($sformatf("%s: OCCUPANCY reads %08h while only a reject waits at the port, expected 00000000", what, value));
    $display("%s: %s decision waited %0d cycles at the port, STATUS 00000001 on 3 reads, OCCUPANCY %0d", what, kind,
             cycle - arrived, value);
    if (!s_dec_valid || gone(id))
      fail($sformatf("%s: the %s decision of %s left the port while dec_ready was low", what, kind, piece_text(id)));
    @(tick);
    dec_ready = 1'b1;
    waited = 0;
    while (!gone(id)) begin
      @(tick);
      if (++waited > 10)
        fail($sformatf("%s: the waiting %s decision of %s not taken within 10 cycles of dec_ready", what, kind,
                       piece_text(id)));
    end
    expect_idle(what);
    if (reject) begin
      reg_read(R_ERRORS, value);
      if (value != 32'(E_RESERVED))
        fail($sformatf("%s: ERRORS reads %08h after a reserved opcode, expected %08h", what, value, 32'(E_RESERVED)));
      reg_write(R_ERRORS, 32'(E_RESERVED));
      reg_read(R_ERRORS, value);
      if (value != 32'h0)
        fail($sformatf("%s: ERRORS reads %08h after it was cleared", what, value));
    end
  endtask

  // the retire decisions of a write and of a read, then reject decisions, each read at once and after the unit
  // has settled
  task automatic case_idle_with_decision_waiting();
    int settles [3] = '{0, 20, 100};
    foreach (settles[s]) begin
      int id;
      string what;

      what = $sformatf("idle_with_decision_waiting: write retire after %0d cycles", settles[s]);
      id = push(OP_WRITE, block(set_granule(171, s, 7 + s, 0), 0), 8, -1);
      expect_first(id, V_ISSUE, -1, what);
      @(tick);
      dec_ready = 1'b0;
      complete(id);
      expect_busy_while_waiting(id, 1'b0, settles[s], what);

      what = $sformatf("idle_with_decision_waiting: read retire after %0d cycles", settles[s]);
      id = push(OP_READ, block(set_granule(171, s, 40 + s, 0), 3), 5, -1);
      expect_first(id, V_ISSUE, -1, what);
      @(tick);
      dec_ready = 1'b0;
      complete(id);
      expect_busy_while_waiting(id, 1'b0, settles[s], what);

      what = $sformatf("idle_with_decision_waiting: reject after %0d cycles", settles[s]);
      @(tick);
      dec_ready = 1'b0;
      id = push(OP_RESERVED, block(set_granule(171, s, 80 + s, 0), 0), 4, -1);
      expect_busy_while_waiting(id, 1'b1, settles[s], what);
    end
  endtask
