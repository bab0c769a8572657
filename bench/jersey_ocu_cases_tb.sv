`timescale 1ns/1ps

module jersey_ocu_cases_tb;
  import jersey_ocu_tb_pkg::*;

  localparam int PIECES = 16384;
  localparam int LATENCY_BOUND = 14;
  localparam int BANK_WINDOW = 5;

  real period_ns = 1.25;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic [95:0] dec_data;
  logic cpl_valid = 1'b0;
  logic cpl_ready;
  logic [9:0] cpl_slot = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  jersey_ocu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_slot(cpl_slot),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks; in a power-up case clk stays low until the case drops clk_held
  bit clk_held = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    clk_held = $test$plusargs("case=power_up");
    wait (!clk_held);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.37;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // run state
  string case_name = "";
  string wrong_case = "";
  string revision = "base";
  bit zero_fill = 1'b0;
  bit trace_on = 1'b0;
  longint cycle = 0;
  longint watchdog = 400000;
  logic [63:0] random_state = 64'h2f6b_13d7_a5c1_9e03;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL case=%s cycle=%0d: %s", case_name, cycle, message);
    $finish;
  endfunction

  // +wrong_expectation=NAME swaps one expectation of case NAME for a wrong one
  function automatic bit wrong(string name);
    return wrong_case == name;
  endfunction

  // pieces
  typedef struct {
    logic [1:0] op;
    logic [47:0] lba;
    int count;
    logic [23:0] pointer;
    logic [15:0] tag;
    int state;
    int slot;
    int auto_delay;
    longint earliest;
    longint accept_cycle;
    longint offer_cycle;
    longint first_cycle;
    longint release_cycle;
    longint complete_cycle;
    longint retire_cycle;
    longint removed_cycle;
    logic [1:0] first_verdict;
    logic [1:0] release_verdict;
    int first_source;
    int release_source;
    bit held;
    int epoch;
  } piece_t;

  piece_t pieces [PIECES];
  int pushed = 0;
  int accepted = 0;
  int oldest_live = 0;
  int first_pending [$];
  int slot_owner [SLOTS];
  int command_queue [$];
  int completion_queue [$];
  int current_command = -1;
  int current_completion = -1;
  longint completion_log [$];
  int completed_piece [$];
  int epoch = 0;
  bit cpl_ready_low [longint];
  bit dec_ready_low [longint];

  // sampled just before each edge
  logic s_cmd_ready = 1'b0;
  logic s_cpl_ready = 1'b0;
  logic s_dec_valid = 1'b0;
  logic [95:0] s_dec_data = '0;
  bit cmd_taken = 1'b0;
  bit cpl_taken = 1'b0;
  bit dec_taken = 1'b0;

  event tick;

  function automatic string piece_text(int id);
    return $sformatf("piece %0d %s lba %012h count %0d slot %0d accepted %0d completed %0d retired %0d",
                     id, op_name(pieces[id].op), pieces[id].lba, pieces[id].count, pieces[id].slot,
                     pieces[id].accept_cycle, pieces[id].complete_cycle, pieces[id].retire_cycle);
  endfunction

  function automatic string verdict_text(logic [1:0] verdict, int source);
    case (verdict)
      V_ISSUE: return "issue";
      V_FORWARD: return $sformatf("forward from piece %0d", source);
      V_HOLD: return "hold";
      default: return "zero-fill";
    endcase
  endfunction

  function automatic bit live(int id);
    return pieces[id].state inside {ST_FLIGHT, ST_HELD, ST_FINAL, ST_COMPLETING};
  endfunction

  function automatic bit gone(int id);
    return pieces[id].state inside {ST_RETIRED, ST_REJECTED, ST_LOST};
  endfunction

  // the verdicts the decision rules allow for piece id decided now, and for each verdict the completing pieces
  // that some lookup giving it can have counted
  int allowed_verdict [$];
  int allowed_source [$];
  bit countable [longint];
  int decide_maybe [$];

  function automatic longint outcome_key(int verdict, int source, int other);
    return (longint'(verdict) << 48) | (longint'(source + 1) << 24) | longint'(other);
  endfunction

  function automatic void allow(int verdict, int source);
    foreach (allowed_verdict[i])
      if (allowed_verdict[i] == verdict && allowed_source[i] == source)
        return;
    allowed_verdict.push_back(verdict);
    allowed_source.push_back(source);
  endfunction

  // a read is split at its first granule boundary; a one-granule read has an empty part 1
  function automatic logic [47:0] part_lba(int id, int part);
    return pieces[id].lba + ((part == 0) ? 48'd0 : 48'(first_part(pieces[id].lba, pieces[id].count)));
  endfunction

  function automatic int part_count(int id, int part);
    int head;
    head = first_part(pieces[id].lba, pieces[id].count);
    return (part == 0) ? head : pieces[id].count - head;
  endfunction

  function automatic bit meets_part(int id, int part, int other);
    return ranges_overlap(part_lba(id, part), part_count(id, part), pieces[other].lba, pieces[other].count);
  endfunction

  // verdict for read id from the youngest counted piece of each part, -1 where none is counted
  function automatic void read_verdict(int id, int youngest [2], output int verdict, output int source);
    int parts;
    parts = (part_count(id, 1) > 0) ? 2 : 1;
    verdict = V_ISSUE;
    source = -1;
    if (youngest[0] < 0 && youngest[1] < 0)
      return;
    verdict = V_HOLD;
    for (int part = 0; part < parts; part++)
      if (youngest[part] < 0 ||
          !(pieces[youngest[part]].op == OP_WRITE || (zero_fill && pieces[youngest[part]].op == OP_TRIM)) ||
          !range_covers(pieces[youngest[part]].lba, pieces[youngest[part]].count, part_lba(id, part),
                        part_count(id, part)) ||
          youngest[part] != youngest[0])
        return;
    verdict = (pieces[youngest[0]].op == OP_WRITE) ? V_FORWARD : V_ZERO;
    source = youngest[0];
  endfunction

  // every subset of the maybe pieces, kept to cross-check the youngest pairs on small sets
  function automatic void allow_subsets(int id, int certain [$], int maybe [$]);
    for (int mask = 0; mask < (1 << maybe.size()); mask++) begin
      int youngest [2];
      int verdict;
      int source;
      youngest = '{-1, -1};
      for (int part = 0; part < 2; part++) begin
        foreach (certain[c])
          if (certain[c] > youngest[part] && meets_part(id, part, certain[c]))
            youngest[part] = certain[c];
        foreach (maybe[m])
          if (mask[m] && maybe[m] > youngest[part] && meets_part(id, part, maybe[m]))
            youngest[part] = maybe[m];
      end
      read_verdict(id, youngest, verdict, source);
      allow(verdict, source);
      foreach (maybe[m])
        if (mask[m])
          countable[outcome_key(verdict, source, maybe[m])] = 1'b1;
    end
  endfunction

  // The verdict depends only on the youngest counted piece of each part. That piece is the youngest certain
  // one or a maybe piece younger than it, and a pair of choices is kept when one subset of the maybe pieces
  // gives it: a chosen maybe piece counts in the other part too, and every younger maybe piece meeting a part
  // stays out.
  function automatic void allow_youngest_pairs(int id, int certain [$], int maybe [$]);
    int certain_youngest [2];
    int choices_0 [$];
    int choices_1 [$];
    certain_youngest = '{-1, -1};
    for (int part = 0; part < 2; part++)
      foreach (certain[c])
        if (certain[c] > certain_youngest[part] && meets_part(id, part, certain[c]))
          certain_youngest[part] = certain[c];
    choices_0.push_back(certain_youngest[0]);
    choices_1.push_back(certain_youngest[1]);
    foreach (maybe[m]) begin
      if (maybe[m] > certain_youngest[0] && meets_part(id, 0, maybe[m]))
        choices_0.push_back(maybe[m]);
      if (maybe[m] > certain_youngest[1] && meets_part(id, 1, maybe[m]))
        choices_1.push_back(maybe[m]);
    end

    foreach (choices_0[a])
      foreach (choices_1[b]) begin
        int youngest [2];
        bit feasible;
        int verdict;
        int source;
        youngest = '{choices_0[a], choices_1[b]};
        feasible = 1'b1;
        for (int part = 0; part < 2; part++)
          if (youngest[1 - part] > youngest[part] && meets_part(id, part, youngest[1 - part]))
            feasible = 1'b0;
        if (!feasible)
          continue;
        read_verdict(id, youngest, verdict, source);
        allow(verdict, source);
        foreach (maybe[m]) begin
          bit left_out;
          left_out = 1'b0;
          for (int part = 0; part < 2; part++)
            if (maybe[m] > youngest[part] && meets_part(id, part, maybe[m]))
              left_out = 1'b1;
          if (!left_out)
            countable[outcome_key(verdict, source, maybe[m])] = 1'b1;
        end
      end
  endfunction

  function automatic void cross_check(int id, int certain [$], int maybe [$]);
    int verdicts [$];
    int sources [$];
    bit keys [longint];
    bit same;
    verdicts = allowed_verdict;
    sources = allowed_source;
    keys = countable;
    allowed_verdict.delete();
    allowed_source.delete();
    countable.delete();
    allow_subsets(id, certain, maybe);
    same = verdicts.size() == allowed_verdict.size() && keys.size() == countable.size();
    foreach (verdicts[i]) begin
      bit found;
      found = 1'b0;
      foreach (allowed_verdict[j])
        if (allowed_verdict[j] == verdicts[i] && allowed_source[j] == sources[i])
          found = 1'b1;
      same &= found;
    end
    foreach (keys[key])
      same &= countable.exists(key);
    if (!same)
      fail($sformatf("youngest pairs give %0d verdicts and %0d countable pieces, subsets %0d and %0d, for %s",
                     verdicts.size(), keys.size(), allowed_verdict.size(), countable.size(), piece_text(id)));
  endfunction

  // An older piece counts until its completion is transferred, is free to count until its retire, and no longer
  // counts after that. A piece that a matched decision cannot have counted is removed for every later decision.
  function automatic void decide(int id);
    int certain [$];
    int maybe [$];
    allowed_verdict.delete();
    allowed_source.delete();
    countable.delete();
    for (int other = oldest_live; other < id; other++) begin
      if (pieces[other].state == ST_RETIRED && pieces[other].retire_cycle >= 0)
        continue;
      if (pieces[other].state == ST_LOST || pieces[other].removed_cycle >= 0)
        continue;
      if (pieces[id].op == OP_READ && pieces[other].op == OP_READ)
        continue;
      if (!ranges_overlap(pieces[id].lba, pieces[id].count, pieces[other].lba, pieces[other].count))
        continue;
      if (pieces[other].complete_cycle < 0)
        certain.push_back(other);
      else
        maybe.push_back(other);
    end
    decide_maybe = maybe;

    // writes and trims
    if (pieces[id].op != OP_READ) begin
      if (certain.size() == 0)
        allow(V_ISSUE, -1);
      if (certain.size() > 0 || maybe.size() > 0)
        allow(V_HOLD, -1);
      foreach (maybe[m])
        countable[outcome_key(V_HOLD, -1, maybe[m])] = 1'b1;
      return;
    end

    // reads
    allow_youngest_pairs(id, certain, maybe);
    if (maybe.size() <= 8)
      cross_check(id, certain, maybe);
  endfunction

  function automatic int match_decision(int id, logic [95:0] word, string kind);
    logic [1:0] verdict;
    int matched [$];
    string names;
    verdict = word[1:0];
    decide(id);
    foreach (allowed_verdict[i]) begin
      int source;
      source = allowed_source[i];
      if (allowed_verdict[i] != int'(verdict))
        continue;
      if (verdict == V_FORWARD &&
          !(pieces[source].pointer == word[55:32] && pieces[id].lba - pieces[source].lba == 48'(word[60:56])))
        continue;
      matched.push_back(i);
    end
    if (matched.size() == 0) begin
      names = "";
      foreach (allowed_verdict[i])
        names = {names, " ", verdict_text(2'(allowed_verdict[i]), allowed_source[i])};
      fail($sformatf("%s decision %024h for %s is not legal; allowed:%s", kind, word, piece_text(id), names));
      return -2;
    end

    // removals
    foreach (decide_maybe[m]) begin
      bit counted;
      counted = 1'b0;
      foreach (matched[k])
        if (countable.exists(outcome_key(allowed_verdict[matched[k]], allowed_source[matched[k]], decide_maybe[m])))
          counted = 1'b1;
      if (!counted)
        pieces[decide_maybe[m]].removed_cycle = cycle;
    end

    return (verdict == V_FORWARD) ? allowed_source[matched[0]] : -1;
  endfunction

  // completions
  function automatic void queue_completion(int id, longint earliest);
    pieces[id].earliest = earliest;
    completion_queue.push_back(id);
  endfunction

  function automatic void became_final(int id);
    if (pieces[id].auto_delay >= 0)
      queue_completion(id, cycle + 1 + longint'(pieces[id].auto_delay));
  endfunction

  // port events
  function automatic void on_first(logic [95:0] word);
    int id;
    int source;
    if (first_pending.size() == 0)
      fail($sformatf("first decision %024h with no command waiting for one", word));
    id = first_pending.pop_front();
    if (word[29:14] != pieces[id].tag || word[31:30] != pieces[id].op)
      fail($sformatf("first decision %024h out of command order, expected %s", word, piece_text(id)));
    // a command with the reserved opcode takes no slot and leaves with its reject decision
    if (pieces[id].op == OP_RESERVED) begin
      if (!word[3] || word[2] || word[1:0] != V_ISSUE || word[13:4] != 0 || word[60:32] != 0)
        fail($sformatf("first decision %024h is not a clean reject of %s", word, piece_text(id)));
      pieces[id].first_cycle = cycle;
      pieces[id].retire_cycle = cycle;
      pieces[id].state = ST_REJECTED;
      return;
    end
    if (word[3] || word[2])
      fail($sformatf("first decision %024h has reject or release set", word));
    if (slot_owner[word[13:4]] >= 0)
      fail($sformatf("slot %0d of %s still belongs to %s", word[13:4], piece_text(id),
                     piece_text(slot_owner[word[13:4]])));
    slot_owner[word[13:4]] = id;
    pieces[id].slot = int'(word[13:4]);
    pieces[id].first_cycle = cycle;
    if (wrong("scoreboard") && word[1:0] == V_FORWARD)
      word[60:56] = word[60:56] + 5'd1;
    source = match_decision(id, word, "first");
    pieces[id].first_verdict = word[1:0];
    pieces[id].first_source = source;
    if (word[1:0] == V_HOLD) begin
      pieces[id].state = ST_HELD;
      pieces[id].held = 1'b1;
    end else begin
      pieces[id].state = ST_FINAL;
      became_final(id);
    end
  endfunction

  function automatic void on_release(logic [95:0] word);
    int id;
    id = slot_owner[word[13:4]];
    if (id < 0 || pieces[id].state != ST_HELD)
      fail($sformatf("release %024h for slot %0d, which holds no held piece", word, word[13:4]));
    if (word[29:14] != pieces[id].tag || word[31:30] != pieces[id].op)
      fail($sformatf("release %024h names the wrong piece, slot belongs to %s", word, piece_text(id)));
    if (word[3] || !(word[1:0] inside {V_ISSUE, V_FORWARD}))
      fail($sformatf("release %024h with reject, hold or zero-fill", word));
    pieces[id].release_cycle = cycle;
    pieces[id].release_source = match_decision(id, word, "release");
    pieces[id].release_verdict = word[1:0];
    pieces[id].state = ST_FINAL;
    became_final(id);
  endfunction

  function automatic void on_retire(logic [95:0] word);
    int id;
    id = slot_owner[word[13:4]];
    if (word[1:0] != V_ISSUE || word[2] || word[3])
      fail($sformatf("retire %024h with a verdict, release or reject", word));
    if (id < 0 || pieces[id].state != ST_COMPLETING)
      fail($sformatf("retire %024h for slot %0d without an accepted completion", word, word[13:4]));
    if (word[29:14] != pieces[id].tag || word[31:30] != pieces[id].op)
      fail($sformatf("retire %024h names the wrong piece, slot belongs to %s", word, piece_text(id)));
    pieces[id].retire_cycle = cycle;
    pieces[id].state = ST_RETIRED;
    slot_owner[word[13:4]] = -1;
  endfunction

  function automatic void on_decision(logic [95:0] word);
    if (trace_on) begin
      if (wrong("trace") && !word[61] && !word[2] && word[1:0] == V_ISSUE && first_pending.size() > 0 &&
          pieces[first_pending[0]].op == OP_WRITE)
        $display("EVENT %0d dec %024h", cycle, {word[95:2], V_FORWARD});
      else
        $display("EVENT %0d dec %024h", cycle, word);
    end
    if (word[95:62] != 0)
      fail($sformatf("decision %024h has bits above the retire flag", word));
    if (word[1:0] != V_FORWARD && word[60:32] != 0)
      fail($sformatf("decision %024h has a pointer or offset without a forward", word));
    if (word[1:0] == V_ZERO && !zero_fill)
      fail($sformatf("decision %024h has the zero-fill verdict in the base revision", word));
    if (word[61])
      on_retire(word);
    else if (word[2])
      on_release(word);
    else
      on_first(word);
  endfunction

  function automatic void on_completion(int id);
    if (trace_on)
      $display("EVENT %0d cpl %0d", cycle, pieces[id].slot);
    if (pieces[id].state != ST_FINAL)
      fail($sformatf("bench completed %s, which is not final", piece_text(id)));
    pieces[id].state = ST_COMPLETING;
    pieces[id].complete_cycle = cycle;
    completion_log.push_back(cycle);
    completed_piece.push_back(id);
  endfunction

  function automatic void on_command(int id);
    if (trace_on)
      $display("EVENT %0d cmd %032h", cycle, cmd_data);
    if (id != accepted)
      fail($sformatf("command %0d accepted out of order", id));
    accepted++;
    pieces[id].state = ST_FLIGHT;
    pieces[id].accept_cycle = cycle;
    pieces[id].epoch = epoch;
    first_pending.push_back(id);
  endfunction

  // transfers at the edge, drive at 20%, sample at 80%
  task automatic at_edge();
    dec_taken = s_dec_valid && dec_ready;
    cpl_taken = cpl_valid && s_cpl_ready;
    cmd_taken = cmd_valid && s_cmd_ready;
    if (dec_taken)
      on_decision(s_dec_data);
    if (cpl_taken)
      on_completion(current_completion);
    if (cmd_taken)
      on_command(current_command);
    if (!dec_ready)
      dec_ready_low[cycle] = 1'b1;
    if (cycle % 256 == 0)
      while (oldest_live < accepted && gone(oldest_live))
        oldest_live++;
    if (cycle > watchdog)
      fail($sformatf("watchdog: still running after %0d cycles", watchdog));
  endtask

  // core reset in traffic
  bit reset_request = 1'b0;
  bit in_core_reset = 1'b0;
  longint reset_begin_cycle = -1;
  longint reset_end_cycle = -1;
  logic reg_ack_at_reset = 1'b0;

  // every accepted piece is dropped with its slot. A presented completion is withdrawn while ready is low,
  // because a new piece could take its slot before the unit checks it.
  function automatic void drop_pieces();
    for (int id = oldest_live; id < pushed; id++)
      if (pieces[id].state != ST_NONE && !gone(id))
        pieces[id].state = ST_LOST;
    first_pending.delete();
    completion_queue.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      slot_owner[slot] = -1;
    cpl_valid = 1'b0;
    current_completion = -1;
  endfunction

  task automatic drive();
    if (reset_request && !in_core_reset) begin
      rst_n = 1'b0;
      in_core_reset = 1'b1;
      reset_begin_cycle = cycle;
      reg_ack_at_reset = reg_ack;
      epoch++;
      if (trace_on)
        $display("EVENT %0d reset core begin", cycle);
      drop_pieces();
    end else if (!reset_request && in_core_reset) begin
      rst_n = 1'b1;
      in_core_reset = 1'b0;
      reset_end_cycle = cycle;
      if (trace_on)
        $display("EVENT %0d reset core end", cycle);
    end

    if (cmd_taken)
      cmd_valid = 1'b0;
    if (!cmd_valid && command_queue.size() > 0 && pieces[command_queue[0]].earliest <= cycle + 1) begin
      int id;
      id = command_queue.pop_front();
      current_command = id;
      cmd_data = command_word(pieces[id].op, pieces[id].lba, pieces[id].count, pieces[id].pointer,
                              pieces[id].tag, 33'(random64()));
      cmd_valid = 1'b1;
    end
    if (cpl_taken)
      cpl_valid = 1'b0;
    if (!cpl_valid && completion_queue.size() > 0 && pieces[completion_queue[0]].earliest <= cycle + 1) begin
      current_completion = completion_queue.pop_front();
      cpl_slot = 10'(pieces[current_completion].slot);
      cpl_valid = 1'b1;
      pieces[current_completion].offer_cycle = cycle + 1;
    end
  endtask

  longint cmd_ready_rise = -1;

  task automatic sample();
    logic previous_valid;
    logic [95:0] previous_data;
    previous_valid = s_dec_valid;
    previous_data = s_dec_data;
    if (cmd_ready && !s_cmd_ready)
      cmd_ready_rise = cycle;
    s_cmd_ready = cmd_ready;
    s_cpl_ready = cpl_ready;
    s_dec_valid = dec_valid;
    s_dec_data = dec_data;
    if (!s_cpl_ready)
      cpl_ready_low[cycle] = 1'b1;
    if (rst_n && previous_valid && !dec_taken && (!s_dec_valid || s_dec_data != previous_data))
      fail($sformatf("decision %024h withdrawn or changed before its transfer", previous_data));
  endtask

  initial begin : cycle_loop
    for (int slot = 0; slot < SLOTS; slot++)
      slot_owner[slot] = -1;
    forever begin
      @(posedge clk);
      cycle++;
      at_edge();
      #(period_ns * 0.2);
      drive();
      #(period_ns * 0.6);
      sample();
      ->tick;
    end
  end

  // stimulus
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // granule k of set `set` in bank `bank`, inside a region of its own
  function automatic logic [42:0] set_granule(int region, int bank, int set, int k);
    return {25'(region), 8'(k), 8'(set) ^ 8'(k), 2'(bank)};
  endfunction

  function automatic logic [47:0] block(logic [42:0] granule, int offset);
    return {granule, 5'(offset)};
  endfunction

  // auto_delay: cycles from the final verdict to the completion, -1 for none
  function automatic int push(logic [1:0] op, logic [47:0] lba, int count, int auto_delay, longint earliest = 0);
    int id;
    id = pushed;
    if (id >= PIECES)
      fail("piece table full");
    pushed++;
    pieces[id].op = op;
    pieces[id].lba = lba;
    pieces[id].count = count;
    pieces[id].pointer = 24'h40_0000 + 24'(id);
    pieces[id].tag = 16'(id) ^ 16'h5000;
    pieces[id].state = ST_NONE;
    pieces[id].slot = -1;
    pieces[id].auto_delay = auto_delay;
    pieces[id].earliest = earliest;
    pieces[id].accept_cycle = -1;
    pieces[id].offer_cycle = -1;
    pieces[id].first_cycle = -1;
    pieces[id].release_cycle = -1;
    pieces[id].complete_cycle = -1;
    pieces[id].retire_cycle = -1;
    pieces[id].removed_cycle = -1;
    pieces[id].first_verdict = V_ISSUE;
    pieces[id].release_verdict = V_ISSUE;
    pieces[id].first_source = -1;
    pieces[id].release_source = -1;
    pieces[id].held = 1'b0;
    pieces[id].epoch = -1;
    command_queue.push_back(id);
    return id;
  endfunction

  task automatic wait_first(int id, int limit = 2000);
    int waited;
    waited = 0;
    while (pieces[id].first_cycle < 0) begin
      @(tick);
      if (++waited > limit)
        fail($sformatf("no first decision within %0d cycles for %s", limit, piece_text(id)));
    end
  endtask

  task automatic wait_final(int id, int limit = 2000);
    int waited;
    wait_first(id, limit);
    waited = 0;
    while (pieces[id].state == ST_HELD) begin
      @(tick);
      if (++waited > limit)
        fail($sformatf("not released within %0d cycles: %s", limit, piece_text(id)));
    end
  endtask

  task automatic wait_retired(int id, int limit = 2000);
    int waited;
    waited = 0;
    while (pieces[id].state != ST_RETIRED) begin
      @(tick);
      if (++waited > limit)
        fail($sformatf("no retire within %0d cycles: %s", limit, piece_text(id)));
    end
  endtask

  // completion of a final piece, transferred at edge `at` or as soon after as the unit takes it
  task automatic complete(int id, longint at = 0);
    wait_final(id);
    if (pieces[id].state != ST_FINAL || pieces[id].auto_delay >= 0)
      fail($sformatf("case completes %s twice", piece_text(id)));
    pieces[id].auto_delay = 0;
    queue_completion(id, at);
  endtask

  // everything pushed so far is accepted, completed and retired
  task automatic finish_all(string what);
    int waited;
    waited = 0;
    forever begin
      bit done;
      done = command_queue.size() == 0 && !cmd_valid && completion_queue.size() == 0 && !cpl_valid &&
             first_pending.size() == 0;
      for (int id = oldest_live; id < pushed; id++) begin
        if (pieces[id].state == ST_FINAL && pieces[id].auto_delay < 0) begin
          pieces[id].auto_delay = 0;
          queue_completion(id, 0);
        end
        if (!gone(id))
          done = 1'b0;
      end
      if (done)
        break;
      @(tick);
      if (++waited > 20000) begin
        for (int id = oldest_live; id < pushed; id++)
          if (!gone(id))
            $display("  not retired: %s", piece_text(id));
        fail($sformatf("%s: pieces never retired", what));
      end
    end
    repeat (16) begin
      @(tick);
      if (s_dec_valid)
        fail($sformatf("%s: decision %024h after every piece retired", what, s_dec_data));
    end
  endtask

  // a read that one outstanding trim fully covers is held on the base revision and zero-filled on the other
  function automatic logic [1:0] trim_covered_verdict();
    return zero_fill ? V_ZERO : V_HOLD;
  endfunction

  // expectations
  task automatic expect_first(int id, logic [1:0] verdict, int source, string what);
    wait_first(id);
    if (pieces[id].first_verdict != verdict || (verdict == V_FORWARD && pieces[id].first_source != source))
      fail($sformatf("%s: first decision %s, expected %s, for %s", what,
                     verdict_text(pieces[id].first_verdict, pieces[id].first_source), verdict_text(verdict, source),
                     piece_text(id)));
  endtask

  // the meeting rule leaves two outcomes open; the one without the completed piece is forced after its retire
  task automatic expect_first_met(int id, logic [1:0] with_verdict, int with_source, logic [1:0] without_verdict,
                                  int met, string what);
    bit with_ok;
    bit without_ok;
    wait_first(id);
    with_ok = pieces[id].first_verdict == with_verdict &&
              (with_verdict != V_FORWARD || pieces[id].first_source == with_source);
    without_ok = pieces[id].first_verdict == without_verdict;
    if (pieces[met].retire_cycle >= 0 && pieces[met].retire_cycle < pieces[id].first_cycle)
      with_ok = 1'b0;
    if (pieces[met].complete_cycle < 0 || pieces[met].complete_cycle >= pieces[id].first_cycle)
      without_ok = 1'b0;
    if (!with_ok && !without_ok)
      fail($sformatf("%s: first decision %s for %s, expected %s while piece %0d counts or %s without it (%s)",
                     what, verdict_text(pieces[id].first_verdict, pieces[id].first_source), piece_text(id),
                     verdict_text(with_verdict, with_source), met, verdict_text(without_verdict, -1),
                     piece_text(met)));
  endtask

  task automatic expect_release(int id, logic [1:0] verdict, int source, int after, string what);
    wait_final(id);
    if (!pieces[id].held || pieces[id].release_verdict != verdict ||
        (verdict == V_FORWARD && pieces[id].release_source != source))
      fail($sformatf("%s: release %s, expected %s, for %s", what,
                     verdict_text(pieces[id].release_verdict, pieces[id].release_source),
                     verdict_text(verdict, source), piece_text(id)));
    if (after >= 0 && (pieces[after].complete_cycle < 0 || pieces[id].release_cycle <= pieces[after].complete_cycle))
      fail($sformatf("%s: %s released at cycle %0d, before the completion of %s", what, piece_text(id),
                     pieces[id].release_cycle, piece_text(after)));
  endtask

  task automatic expect_still_held(int id, string what);
    if (pieces[id].state != ST_HELD)
      fail($sformatf("%s: %s was released at cycle %0d while an older conflicting piece is outstanding",
                     what, piece_text(id), pieces[id].release_cycle));
  endtask

  // rst_n low for `low_cycles` edges, then back to the first edge where a command can transfer
  task automatic core_reset(int low_cycles);
    int waited;
    reset_request = 1'b1;
    while (!in_core_reset)
      @(tick);
    wait_cycles(low_cycles);
    reset_request = 1'b0;
    while (in_core_reset)
      @(tick);
    waited = 0;
    while (!s_cmd_ready) begin
      @(tick);
      if (++waited > 1000)
        fail("cmd_ready never rose after the core reset");
    end
  endtask

  // rst_n low for exactly `low_cycles` clk cycles, from the drive point of one cycle to that of another
  task automatic core_reset_pulse(int low_cycles);
    reset_request = 1'b1;
    while (!in_core_reset)
      @(tick);
    wait_cycles(low_cycles - 1);
    reset_request = 1'b0;
    while (in_core_reset)
      @(tick);
    if (reset_end_cycle - reset_begin_cycle != low_cycles)
      fail($sformatf("core reset held for %0d cycles, not %0d", reset_end_cycle - reset_begin_cycle, low_cycles));
  endtask

  // register port, driven 1 ns after a reg_clk edge
  localparam int REG_ACK_LIMIT = 40;
  string reg_what = "register access";
  longint reg_raise_cycle = -1;
  longint reg_ack_cycle = -1;
  logic [31:0] reg_value = '0;

  task automatic reg_raise(bit write, logic [7:0] address, logic [31:0] data);
    @(posedge reg_clk);
    #1.0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_raise_cycle = cycle;
  endtask

  task automatic reg_wait_ack(int limit, string what);
    int waited;
    waited = 0;
    while (!reg_ack) begin
      @(posedge reg_clk);
      #1.0;
      if (++waited > limit)
        fail($sformatf("%s: no reg_ack within %0d reg_clk cycles", what, limit));
    end
    reg_value = reg_rdata;
    reg_ack_cycle = cycle;
  endtask

  task automatic reg_drop();
    int waited;
    @(posedge reg_clk);
    #1.0;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      @(posedge reg_clk);
      #1.0;
      if (++waited > REG_ACK_LIMIT)
        fail("reg_ack stays high after reg_req dropped");
    end
  endtask

  function automatic string access_kind(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic void trace_access(bit write, logic [7:0] address, logic [31:0] value);
    if (trace_on)
      $display("EVENT %0d reg %s %02h %08h from %0d", cycle, access_kind(write), address, value, reg_raise_cycle);
  endfunction

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    reg_raise(write, address, data);
    reg_wait_ack(REG_ACK_LIMIT, $sformatf("register %s of %02h", access_kind(write), address));
    value = reg_value;
    trace_access(write, address, write ? data : value);
    reg_drop();
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // an access in flight waits through a core reset with reg_ack low
  always @(posedge reg_ack)
    if (reg_req && !rst_n)
      fail($sformatf("%s: reg_ack rose at %0.3f ns while rst_n was low, access raised at cycle %0d", reg_what,
                     $realtime, reg_raise_cycle));

  `include "jersey_ocu_cases.svh"

  // power-up
  task automatic power_up();
    int waited;
    #0.001;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    if (trace_on) begin
      $display("EVENT 0 reset core begin");
      $display("EVENT 0 reset reg begin");
    end
    repeat (6) @(posedge reg_clk);
    #2.1;
    reg_rst_n = 1'b1;
    if (trace_on)
      $display("EVENT %0d reset reg end", cycle);
    wait_cycles(6);
    rst_n = 1'b1;
    if (trace_on)
      $display("EVENT %0d reset core end", cycle);
    waited = 0;
    while (!s_cmd_ready) begin
      @(tick);
      if (++waited > 1000)
        fail("cmd_ready never rose after reset");
    end
  endtask

  task automatic run_case(string name);
    case_name = name;
    case (name)
      "same_set": case_same_set();
      "remove_distance": case_remove_distance();
      "age_order": case_age_order();
      "folded_replay": case_folded_replay();
      "latency": case_latency();
      "latency_after_waits": case_latency_after_waits();
      "one_bank": case_one_bank();
      "reset_clears_index": case_reset_clears_index();
      "reset_every_bank": case_reset_every_bank();
      "two_granule_removes_clear": case_two_granule_removes_clear();
      "every_set": case_every_set();
      "reg_write_across_reset": case_reg_write_across_reset();
      "reg_read_across_reset": case_reg_read_across_reset();
      "power_up_status_read": case_power_up(1'b0);
      "power_up_control_write": case_power_up(1'b1);
      "status_during_init": case_status_during_init();
      "decision_stall_completions": case_decision_stall_completions();
      "decision_stall_releases": case_decision_stall_releases();
      "decision_stall_back_end": case_decision_stall_back_end();
      "decision_stall_commands": case_decision_stall_commands();
      "decision_queue_drain": case_decision_queue_drain();
      "held_pairs_rate": case_held_pairs_rate();
      "held_reads_rate": case_held_reads_rate();
      "idle_with_decision_waiting": case_idle_with_decision_waiting();
      default: play_file(name, {"tests/cases/release2/", name, ".txt"});
    endcase
    finish_all(name);
    $display("case %s done at cycle %0d", name, cycle);
  endtask

  initial begin : main
    string names;
    int seed;
    int first;
    if (!$value$plusargs("case=%s", names))
      names = "same_set+remove_distance+age_order+folded_replay";
    void'($value$plusargs("wrong_expectation=%s", wrong_case));
    void'($value$plusargs("revision=%s", revision));
    if (!(revision inside {"base", "zero_fill"}))
      fail($sformatf("unknown revision %s", revision));
    zero_fill = revision == "zero_fill";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    trace_on = $test$plusargs("trace");
    if (!$test$plusargs("case=power_up"))
      power_up();
    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == "+") begin
        run_case(names.substr(first, i - 1));
        first = i + 1;
      end
    case_name = names;
    report_bound();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d commands accepted, %0d completions", accepted, completion_log.size());
    $display("BENCH PASS");
    $finish;
  end

endmodule
