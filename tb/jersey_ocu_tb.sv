`timescale 1ns/1ps

module jersey_ocu_tb;
  import jersey_ocu_tb_pkg::*;

  localparam int MAX_PIECES = 65536;
  localparam int SCRIPT_WORDS = 32768;
  localparam int LATENCY_LIMIT = 14;
  localparam int INIT_MIN = 200;
  localparam int INIT_MAX = 400;
  localparam int HISTORY = 4096;

  // clocks, resets and ports
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic dec_valid;
  logic dec_ready = 1'b0;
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

  // clk_hold stops clk low
  bit clk_hold = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_hold)
        clk = ~clk;
    end
  end

  // a reset held low from time zero makes no falling edge, so the reset
  // synchronizers would wait for the first clock edge; both resets fall at 1 ps
  initial begin
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #0.001;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  // reg_clk phase is kept off the clk grid
  initial begin
    #3.37;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // run state
  string test_name = "workload";
  bit zero_fill = 1'b0;
  bit trace_on = 1'b0;
  longint cycle = 0;
  longint watchdog_limit = 200000;
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  // pieces
  typedef struct {
    logic [1:0] op;
    logic [47:0] lba;
    int count;
    logic [23:0] pointer;
    logic [15:0] tag;
    int state;
    int slot;
    int source;
    logic [1:0] first_verdict;
    logic [1:0] final_verdict;
    bit held;
    bit measure;
    bit complete_when_final;
    bit completion_queued;
    int delay_min;
    int delay_max;
    longint accept_cycle;
    longint decision_cycle;
    longint complete_cycle;
    longint release_cycle;
    logic [95:0] first_word;
    logic [95:0] release_word;
    logic [95:0] retire_word;
  } piece_t;

  piece_t pieces [MAX_PIECES];
  int piece_count = 0;
  int oldest_live = 0;
  int first_pending [$];
  int slot_owner [SLOTS];
  int tag_piece [int];
  int completion_order = 0;

  // register model, since the last core reset
  int unsigned m_commands = 0;
  int unsigned m_completions = 0;
  int unsigned m_retires = 0;
  int unsigned m_forwards = 0;
  int unsigned m_holds = 0;
  int unsigned m_rejects = 0;
  int unsigned m_dropped = 0;
  logic [3:0] m_errors = '0;
  bit m_repeat_open = 1'b0;
  logic m_accept = 1'b1;
  int m_occupancy = 0;
  int unsigned history_commands [HISTORY];
  int unsigned history_completions [HISTORY];
  int unsigned history_retires [HISTORY];

  // statistics
  longint accept_log [$];
  longint complete_log [$];
  int latency_max = 0;
  int latency_samples = 0;

  // drivers
  typedef struct {
    logic [127:0] word;
    bit complete_when_final;
    int delay_min;
    int delay_max;
    bit measure;
  } command_item_t;

  typedef struct {
    int slot;
    longint due;
    int piece;
  } completion_item_t;

  command_item_t command_queue [$];
  command_item_t current_command;
  completion_item_t completion_queue [$];
  bit cmd_taken = 1'b0;
  bit cpl_taken = 1'b0;
  bit dec_taken = 1'b0;
  bit cmd_pause = 1'b0;
  bit cpl_pause = 1'b0;
  int cmd_gap_percent = 0;
  int dec_ready_percent = 100;
  bit core_reset_request = 1'b1;
  bit auto_complete = 1'b1;
  int auto_delay_min = 0;
  int auto_delay_max = 4;
  logic [23:0] next_pointer = 24'h80_0000;
  logic [15:0] next_tag = 16'h8000;

  // sampled port state, as seen by the next edge
  logic s_cmd_ready = 1'b0;
  logic s_cpl_ready = 1'b0;
  logic s_dec_valid = 1'b0;
  logic [95:0] s_dec_data = '0;
  bit in_init = 1'b0;
  longint init_start = 0;
  longint init_cpl_ready_cycle = -1;
  longint init_end_cycle = 0;
  longint first_ready_edge = -1;
  longint reset_release_cycle = 0;
  longint accept_stop_cycle = -1;

  // evaluation scratch
  int eval_kind [$];
  int eval_source [$];
  int eval_candidates [$];
  int eval_status [$];

  event tick;

  // small functions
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

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, cycle, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic string piece_text(int id);
    return $sformatf("piece %0d tag %04h %s lba %012h count %0d pointer %06h state %s slot %0d accepted %0d completed %0d",
                     id, pieces[id].tag, op_name(pieces[id].op), pieces[id].lba, pieces[id].count,
                     pieces[id].pointer, state_name(pieces[id].state), pieces[id].slot,
                     pieces[id].accept_cycle,
                     (pieces[id].state == ST_COMPLETING || pieces[id].state == ST_RETIRED) ? pieces[id].complete_cycle : -1);
  endfunction

  function automatic string verdict_name(logic [1:0] verdict);
    case (verdict)
      V_ISSUE: return "issue";
      V_FORWARD: return "forward";
      V_HOLD: return "hold";
      default: return "zero-fill";
    endcase
  endfunction

  function automatic void report_candidates(int id);
    $display("  decided: %s", piece_text(id));
    foreach (eval_candidates[i])
      $display("  older overlapping %s: %s", (eval_status[i] == 0) ? "outstanding" : "completing, not yet retired",
               piece_text(eval_candidates[i]));
    foreach (eval_kind[i])
      $display("  allowed: %s%s", verdict_name(2'(eval_kind[i])),
               (eval_kind[i] inside {V_FORWARD, V_ZERO}) ? $sformatf(" from piece %0d", eval_source[i]) : "");
  endfunction

  // conflict rules
  function automatic void add_outcome(int kind, int source);
    foreach (eval_kind[i])
      if (eval_kind[i] == kind && eval_source[i] == source)
        return;
    eval_kind.push_back(kind);
    eval_source.push_back(source);
  endfunction

  // each older candidate either counts (status 0) or is free (status 1): its
  // completion was transferred but its retire was not, so the unit may have
  // removed it or not, as a whole piece in both granules
  function automatic bit kept_with(int position, logic [47:0] part_lba, int part_count, int choice);
    if (position < 0 || eval_status[position] == 0)
      return 1'b1;
    if (!ranges_overlap(part_lba, part_count, pieces[eval_candidates[position]].lba,
                        pieces[eval_candidates[position]].count))
      return 1'b1;
    return choice >= 0 && position <= choice;
  endfunction

  function automatic void read_outcomes(int id);
    logic [47:0] part_lba [2];
    int part_count [2];
    int parts;
    int options [2][$];
    part_count[0] = first_part(pieces[id].lba, pieces[id].count);
    part_lba[0] = pieces[id].lba;
    part_count[1] = pieces[id].count - part_count[0];
    part_lba[1] = pieces[id].lba + 48'(part_count[0]);
    parts = (part_count[1] > 0) ? 2 : 1;

    // possible youngest write or trim in each granule, -1 for none
    for (int part = 0; part < parts; part++) begin
      int youngest;
      youngest = -1;
      foreach (eval_candidates[c])
        if (eval_status[c] == 0 &&
            ranges_overlap(part_lba[part], part_count[part], pieces[eval_candidates[c]].lba,
                           pieces[eval_candidates[c]].count))
          youngest = c;
      options[part].push_back(youngest);
      foreach (eval_candidates[c])
        if (c > youngest && eval_status[c] == 1 &&
            ranges_overlap(part_lba[part], part_count[part], pieces[eval_candidates[c]].lba,
                           pieces[eval_candidates[c]].count))
          options[part].push_back(c);
    end
    if (parts == 1)
      options[1].push_back(-1);

    foreach (options[0][i])
      foreach (options[1][j]) begin
        int first;
        int second;
        int source;
        first = options[0][i];
        second = options[1][j];
        if (parts == 2 && (!kept_with(first, part_lba[1], part_count[1], second) ||
                           !kept_with(second, part_lba[0], part_count[0], first)))
          continue;
        if (first < 0 && (parts == 1 || second < 0)) begin
          add_outcome(V_ISSUE, -1);
          continue;
        end
        source = (first >= 0) ? eval_candidates[first] : -1;
        if (first >= 0 && (parts == 1 || second == first) &&
            (pieces[source].op == OP_WRITE || (zero_fill && pieces[source].op == OP_TRIM)) &&
            range_covers(pieces[source].lba, pieces[source].count, part_lba[0], part_count[0]) &&
            (parts == 1 || range_covers(pieces[source].lba, pieces[source].count, part_lba[1], part_count[1])))
          add_outcome((pieces[source].op == OP_WRITE) ? V_FORWARD : V_ZERO, source);
        else
          add_outcome(V_HOLD, -1);
      end
  endfunction

  // outcomes allowed for a first or release decision transferred now; a
  // completion transferred on the same edge is handled after the decision,
  // so its piece still counts
  function automatic void evaluate(int id);
    bit present;
    bit maybe;
    eval_kind.delete();
    eval_source.delete();
    eval_candidates.delete();
    eval_status.delete();
    for (int other = oldest_live; other < id; other++) begin
      int state;
      state = pieces[other].state;
      if (!(state inside {ST_FLIGHT, ST_HELD, ST_FINAL, ST_COMPLETING}))
        continue;
      if (pieces[id].op == OP_READ && pieces[other].op == OP_READ)
        continue;
      if (!ranges_overlap(pieces[id].lba, pieces[id].count, pieces[other].lba, pieces[other].count))
        continue;
      eval_candidates.push_back(other);
      eval_status.push_back((state == ST_COMPLETING) ? 1 : 0);
    end

    if (pieces[id].op != OP_READ) begin
      present = 1'b0;
      maybe = 1'b0;
      foreach (eval_status[i]) begin
        if (eval_status[i] == 0)
          present = 1'b1;
        else
          maybe = 1'b1;
      end
      if (present) begin
        add_outcome(V_HOLD, -1);
      end else begin
        add_outcome(V_ISSUE, -1);
        if (maybe)
          add_outcome(V_HOLD, -1);
      end
      return;
    end
    read_outcomes(id);
  endfunction

  function automatic int match_outcome(int id, logic [1:0] verdict, logic [23:0] pointer, logic [4:0] offset);
    foreach (eval_kind[i]) begin
      int source;
      if (eval_kind[i] != int'(verdict))
        continue;
      source = eval_source[i];
      if (verdict == V_ZERO)
        return source;
      if (verdict != V_FORWARD)
        return -1;
      if (pieces[source].pointer == pointer && (pieces[id].lba - pieces[source].lba) == 48'(offset))
        return source;
    end
    return -2;
  endfunction

  // completions
  function automatic void queue_completion(int slot, longint due, int id);
    completion_item_t item;
    int position;
    item.slot = slot;
    item.due = due;
    item.piece = id;
    position = completion_queue.size();
    while (position > 0 && completion_queue[position-1].due > due)
      position--;
    completion_queue.insert(position, item);
  endfunction

  function automatic void schedule_completion(int id);
    if (pieces[id].state != ST_FINAL || pieces[id].completion_queued || !pieces[id].complete_when_final)
      return;
    pieces[id].completion_queued = 1'b1;
    queue_completion(pieces[id].slot, cycle + longint'(random_range(pieces[id].delay_min, pieces[id].delay_max)), id);
  endfunction

  function automatic void request_completion(int id);
    pieces[id].complete_when_final = 1'b1;
    pieces[id].delay_min = 0;
    pieces[id].delay_max = 0;
    schedule_completion(id);
  endfunction

  // port events
  function automatic void on_command(command_item_t item);
    int id;
    logic [127:0] word;
    word = item.word;
    if (trace_on)
      $display("EVENT %0d cmd %032h", cycle, word);
    if (piece_count >= MAX_PIECES)
      fail("piece table full");
    id = piece_count;
    piece_count++;
    pieces[id].op = word[1:0];
    pieces[id].count = int'(word[6:2]) + 1;
    pieces[id].lba = word[54:7];
    pieces[id].pointer = word[78:55];
    pieces[id].tag = word[94:79];
    pieces[id].state = ST_FLIGHT;
    pieces[id].slot = -1;
    pieces[id].source = -1;
    pieces[id].first_verdict = V_ISSUE;
    pieces[id].final_verdict = V_ISSUE;
    pieces[id].held = 1'b0;
    pieces[id].measure = item.measure;
    pieces[id].complete_when_final = item.complete_when_final;
    pieces[id].completion_queued = 1'b0;
    pieces[id].delay_min = item.delay_min;
    pieces[id].delay_max = item.delay_max;
    pieces[id].accept_cycle = cycle;
    pieces[id].decision_cycle = -1;
    pieces[id].complete_cycle = -1;
    pieces[id].release_cycle = -1;
    pieces[id].first_word = '0;
    pieces[id].release_word = '0;
    pieces[id].retire_word = '0;
    first_pending.push_back(id);
    tag_piece[int'(pieces[id].tag)] = id;
    accept_log.push_back(cycle);
    m_commands++;
    if (pieces[id].op == OP_RESERVED) begin
      m_rejects++;
      m_errors = m_errors | E_RESERVED;
    end else begin
      m_occupancy++;
    end
    if (accept_stop_cycle >= 0 && cycle > accept_stop_cycle)
      fail($sformatf("command accepted at cycle %0d after CONTROL.accept=0 was acknowledged at cycle %0d", cycle, accept_stop_cycle));
    if (first_ready_edge == cycle)
      $display("first command after reset accepted at cycle %0d", cycle);
  endfunction

  function automatic void on_completion(int slot);
    int owner;
    if (trace_on)
      $display("EVENT %0d cpl %0d", cycle, slot);
    owner = slot_owner[slot];
    if (owner < 0) begin
      m_dropped++;
      m_errors = m_errors | E_FREE;
      return;
    end
    case (pieces[owner].state)
      ST_HELD: begin
        m_dropped++;
        m_errors = m_errors | E_HELD;
      end
      // the unit may free the slot before this one is checked, so the bit
      // is the duplicate or the free-slot one, settled at the next ERRORS read
      ST_COMPLETING: begin
        m_dropped++;
        m_repeat_open = 1'b1;
      end
      ST_FINAL: begin
        pieces[owner].state = ST_COMPLETING;
        pieces[owner].complete_cycle = cycle;
        completion_order++;
        m_completions++;
        complete_log.push_back(cycle);
      end
      default: fail($sformatf("bench sent a completion for slot %0d in state %s", slot, state_name(pieces[owner].state)));
    endcase
  endfunction

  function automatic void decision_failure(string message, int id, logic [95:0] word);
    $display("BENCH FAIL decision %024h at cycle %0d: %s", word, cycle, message);
    if (id >= 0)
      report_candidates(id);
    fail(message);
  endfunction

  function automatic void on_first_decision(logic [95:0] word);
    int id;
    int source;
    logic [1:0] verdict;
    logic [9:0] slot;
    verdict = word[1:0];
    slot = word[13:4];
    if (first_pending.size() == 0)
      decision_failure("first decision with no command waiting for one", -1, word);
    id = first_pending.pop_front();
    if (word[29:14] != pieces[id].tag || word[31:30] != pieces[id].op)
      decision_failure($sformatf("first decision out of command order, expected %s", piece_text(id)), -1, word);
    pieces[id].decision_cycle = cycle;
    pieces[id].first_word = word;
    if (pieces[id].measure) begin
      int latency;
      latency = int'(cycle - pieces[id].accept_cycle);
      latency_samples++;
      if (latency > latency_max)
        latency_max = latency;
    end
    if (pieces[id].op == OP_RESERVED) begin
      if (!word[3] || verdict != V_ISSUE || slot != 0 || word[60:32] != 0)
        decision_failure("reserved opcode not answered by a clean reject", -1, word);
      pieces[id].state = ST_REJECTED;
      return;
    end
    if (word[3])
      decision_failure("reject flag on a valid opcode", id, word);
    if (slot_owner[slot] >= 0)
      decision_failure($sformatf("slot %0d still belongs to %s", slot, piece_text(slot_owner[slot])), id, word);
    if (verdict == V_ZERO && !zero_fill)
      decision_failure("zero-fill verdict in the base revision", id, word);
    slot_owner[slot] = id;
    pieces[id].slot = int'(slot);
    evaluate(id);
    source = match_outcome(id, verdict, word[55:32], word[60:56]);
    if (source == -2)
      decision_failure($sformatf("first decision %s is not allowed by the conflict rules", verdict_name(verdict)), id, word);
    pieces[id].first_verdict = verdict;
    if (verdict == V_HOLD) begin
      pieces[id].state = ST_HELD;
      pieces[id].held = 1'b1;
      m_holds++;
      return;
    end
    if (verdict == V_FORWARD)
      m_forwards++;
    pieces[id].source = source;
    pieces[id].final_verdict = verdict;
    pieces[id].state = ST_FINAL;
    schedule_completion(id);
  endfunction

  function automatic void on_release(logic [95:0] word);
    int id;
    int source;
    logic [1:0] verdict;
    verdict = word[1:0];
    id = slot_owner[word[13:4]];
    if (id < 0)
      decision_failure($sformatf("release for free slot %0d", word[13:4]), -1, word);
    if (pieces[id].state != ST_HELD)
      decision_failure($sformatf("release for a piece that is not held: %s", piece_text(id)), -1, word);
    if (word[29:14] != pieces[id].tag || word[31:30] != pieces[id].op)
      decision_failure($sformatf("release names the wrong piece, slot belongs to %s", piece_text(id)), -1, word);
    if (verdict == V_HOLD || verdict == V_ZERO)
      decision_failure("release with a hold or zero-fill verdict", id, word);
    pieces[id].release_cycle = cycle;
    pieces[id].release_word = word;
    evaluate(id);
    source = match_outcome(id, verdict, word[55:32], word[60:56]);
    if (source == -2)
      decision_failure($sformatf("release %s while the conflict rules still hold the piece or give another verdict",
                                 verdict_name(verdict)), id, word);
    if (verdict == V_FORWARD)
      m_forwards++;
    pieces[id].source = source;
    pieces[id].final_verdict = verdict;
    pieces[id].state = ST_FINAL;
    schedule_completion(id);
  endfunction

  function automatic void on_retire(logic [95:0] word);
    int id;
    id = slot_owner[word[13:4]];
    if (word[1:0] != V_ISSUE || word[2] || word[3])
      decision_failure("retire with verdict, release or reject set", -1, word);
    if (id < 0)
      decision_failure($sformatf("retire for free slot %0d", word[13:4]), -1, word);
    if (pieces[id].state != ST_COMPLETING)
      decision_failure($sformatf("retire without an accepted completion: %s", piece_text(id)), -1, word);
    if (word[29:14] != pieces[id].tag || word[31:30] != pieces[id].op)
      decision_failure($sformatf("retire names the wrong piece, slot belongs to %s", piece_text(id)), -1, word);
    pieces[id].state = ST_RETIRED;
    pieces[id].retire_word = word;
    m_retires++;
    slot_owner[word[13:4]] = -1;
    m_occupancy--;
  endfunction

  function automatic void on_decision(logic [95:0] word);
    if (trace_on)
      $display("EVENT %0d dec %024h", cycle, word);
    if (word[95:62] != 0)
      decision_failure("nonzero bits above the retire flag", -1, word);
    if (word[1:0] != V_FORWARD && word[60:32] != 0)
      decision_failure("forward pointer or offset without a forward verdict", -1, word);
    if (word[61])
      on_retire(word);
    else if (word[2]) begin
      if (word[3])
        decision_failure("release with reject flag", -1, word);
      on_release(word);
    end else
      on_first_decision(word);
  endfunction

  function automatic void scoreboard_reset();
    for (int id = oldest_live; id < piece_count; id++)
      if (pieces[id].state inside {ST_FLIGHT, ST_HELD, ST_FINAL, ST_COMPLETING})
        pieces[id].state = ST_LOST;
    first_pending.delete();
    completion_queue.delete();
    tag_piece.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      slot_owner[slot] = -1;
    m_commands = 0;
    m_completions = 0;
    m_retires = 0;
    m_forwards = 0;
    m_holds = 0;
    m_rejects = 0;
    m_dropped = 0;
    m_errors = '0;
    m_repeat_open = 1'b0;
    m_accept = 1'b1;
    m_occupancy = 0;
    accept_stop_cycle = -1;
    // a presented completion becomes stale; keep its slot clear of the first allocations
    if (cpl_valid && cpl_slot < 10'd64)
      cpl_slot = 10'd1000 - cpl_slot;
  endfunction

  function automatic void prune();
    while (oldest_live < piece_count && pieces[oldest_live].state inside {ST_REJECTED, ST_LOST, ST_RETIRED})
      oldest_live++;
  endfunction

  // cycle loop: transfers at the edge, drive at 20%, sample at 60%
  task automatic at_edge();
    cmd_taken = 1'b0;
    cpl_taken = 1'b0;
    dec_taken = 1'b0;
    if (rst_n) begin
      if (s_dec_valid && dec_ready) begin
        dec_taken = 1'b1;
        on_decision(s_dec_data);
      end
      if (cpl_valid && s_cpl_ready) begin
        cpl_taken = 1'b1;
        on_completion(int'(cpl_slot));
      end
      if (cmd_valid && s_cmd_ready) begin
        cmd_taken = 1'b1;
        on_command(current_command);
      end
    end
    history_commands[cycle % HISTORY] = m_commands;
    history_completions[cycle % HISTORY] = m_completions;
    history_retires[cycle % HISTORY] = m_retires;
    if (cycle % 64 == 0)
      prune();
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
  endtask

  task automatic drive();
    if (rst_n && core_reset_request) begin
      rst_n = 1'b0;
      if (trace_on)
        $display("EVENT %0d reset core begin", cycle);
      scoreboard_reset();
    end else if (!rst_n && !core_reset_request) begin
      rst_n = 1'b1;
      if (trace_on)
        $display("EVENT %0d reset core end", cycle);
      in_init = 1'b1;
      init_start = cycle;
      init_cpl_ready_cycle = -1;
      reset_release_cycle = cycle;
    end

    if (cmd_taken)
      cmd_valid = 1'b0;
    if (!cmd_valid && command_queue.size() > 0 && !cmd_pause && !chance(cmd_gap_percent)) begin
      current_command = command_queue.pop_front();
      cmd_data = current_command.word;
      cmd_valid = 1'b1;
    end

    if (cpl_taken)
      cpl_valid = 1'b0;
    if (!cpl_valid && completion_queue.size() > 0 && !cpl_pause && completion_queue[0].due <= cycle) begin
      completion_item_t item;
      item = completion_queue.pop_front();
      cpl_slot = 10'(item.slot);
      cpl_valid = 1'b1;
    end

    dec_ready = (dec_ready_percent >= 100) ? 1'b1 : chance(dec_ready_percent);
  endtask

  task automatic sample();
    logic previous_valid;
    logic [95:0] previous_data;
    previous_valid = s_dec_valid;
    previous_data = s_dec_data;
    s_cmd_ready = cmd_ready;
    s_cpl_ready = cpl_ready;
    s_dec_valid = dec_valid;
    s_dec_data = dec_data;
    if (!rst_n) begin
      if (s_cmd_ready || s_cpl_ready || s_dec_valid)
        fail($sformatf("cmd_ready %b cpl_ready %b dec_valid %b while rst_n is low", s_cmd_ready, s_cpl_ready, s_dec_valid));
      return;
    end
    if (previous_valid && !dec_taken && (!s_dec_valid || s_dec_data != previous_data))
      fail($sformatf("decision %024h withdrawn or changed before its transfer", previous_data));
    if (in_init) begin
      if (s_dec_valid)
        fail("dec_valid during initialization");
      if (s_cpl_ready && init_cpl_ready_cycle < 0)
        init_cpl_ready_cycle = cycle;
      if (s_cmd_ready) begin
        in_init = 1'b0;
        init_end_cycle = cycle + 1;
        first_ready_edge = cycle + 1;
        $display("initialization took %0d cycles after rst_n rose", init_end_cycle - init_start);
        if (init_end_cycle - init_start < INIT_MIN || init_end_cycle - init_start > INIT_MAX)
          fail($sformatf("initialization took %0d cycles, outside %0d to %0d", init_end_cycle - init_start, INIT_MIN, INIT_MAX));
        if (init_cpl_ready_cycle >= 0 && cycle - init_cpl_ready_cycle > 4)
          fail($sformatf("cpl_ready rose at cycle %0d, well before cmd_ready at %0d", init_cpl_ready_cycle, cycle));
      end else if (cycle - init_start > INIT_MAX) begin
        fail("cmd_ready did not rise after reset");
      end
    end
  endtask

  initial begin : cycle_loop
    for (int slot = 0; slot < SLOTS; slot++)
      slot_owner[slot] = -1;
    for (int i = 0; i < HISTORY; i++) begin
      history_commands[i] = 0;
      history_completions[i] = 0;
      history_retires[i] = 0;
    end
    forever begin
      @(posedge clk);
      cycle++;
      at_edge();
      #(period_ns * 0.2);
      drive();
      #(period_ns * 0.4);
      sample();
      ->tick;
    end
  end

  // register port
  bit reg_busy = 1'b0;
  int reg_accesses = 0;
  longint reg_request_cycle = 0;
  longint reg_ack_cycle = 0;
  logic reg_ack_seen = 1'b0;
  logic reg_req_seen = 1'b0;
  int reg_acks = 0;
  bit reg_core_reset = 1'b0;
  logic [31:0] reg_ack_data = '0;

  // four-phase handshake, one acknowledge per request
  initial begin : reg_monitor
    forever begin
      @(posedge reg_clk);
      #0.5;
      if (!reg_rst_n && reg_ack)
        fail("reg_ack high while reg_rst_n is low");
      if (reg_ack && !reg_ack_seen && !reg_req)
        fail("reg_ack rose without a request");
      if (!rst_n)
        reg_core_reset = 1'b1;
      if (!reg_rst_n || (reg_req && !reg_req_seen)) begin
        reg_acks = 0;
        reg_core_reset = !rst_n;
      end
      if (reg_ack && !reg_ack_seen) begin
        reg_acks++;
        reg_ack_data = reg_rdata;
        if (reg_acks > 1)
          fail("reg_ack rose twice for one request");
      end
      if (reg_ack_seen && !reg_ack && reg_req && reg_rst_n && !reg_core_reset)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack_seen && reg_ack && !reg_we && reg_rdata !== reg_ack_data)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", reg_ack_data, reg_rdata));
      reg_ack_seen = reg_ack;
      reg_req_seen = reg_req;
    end
  end

  // directed cases
  logic [63:0] script [SCRIPT_WORDS];
  int script_first_piece = 0;
  bit script_auto = 1'b0;
  int script_delay_min = 0;
  int script_delay_max = 0;
  bit background = 1'b0;
  logic [42:0] background_base = 43'h7ff_0000_0000;

  `include "jersey_ocu_tb_tests.svh"

  bench_steps steps = new;

  initial begin : background_traffic
    forever begin
      @(tick);
      if (background && command_queue.size() < 2)
        steps.push_auto(steps.random_op(45, 40, 15), steps.hot_lba(background_base, 12), steps.random_count());
    end
  end


  // register polling beside traffic
  bit poll_registers = 1'b0;

  initial begin : register_poller
    forever begin
      wait (poll_registers);
      if (!reg_busy && rst_n && !in_init) begin
        steps.reg_check_counter(R_COMMANDS);
        if (poll_registers && rst_n && !in_init)
          steps.reg_check_counter(R_COMPLETIONS);
      end
      #200.0;
    end
  end

  task automatic run_test(input string name);
    case (name)
      "workload": steps.test_workload();
      "one_bank": steps.test_one_bank();
      "one_bank_plain": steps.test_one_bank_plain();
      "read_write": steps.test_read_write();
      "latency": steps.test_latency();
      "forward": steps.test_forward();
      "holds": steps.test_holds();
      "full_set": steps.test_full_set();
      "errors": steps.test_errors();
      "core_reset": steps.test_core_reset();
      "reg_reset": steps.test_reg_reset();
      "registers": steps.test_registers();
      "stress": steps.test_stress();
      "zero_fill": steps.test_zero_fill();
      "full_set_drain": steps.test_full_set_drain();
      "long_lived_entry": steps.test_long_lived_entry();
      "latency_after_removes": steps.test_latency_after_removes();
      "zero_fill_two_trims": steps.test_zero_fill_two_trims();
      "flagged_blocker": steps.test_flagged_blocker();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    int seed;
    int first;
    string revision;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("revision=%s", revision))
      case (revision)
        "base": zero_fill = 1'b0;
        "zero_fill": zero_fill = 1'b1;
        default: fail($sformatf("unknown revision %s", revision));
      endcase
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    if (random_state == 0)
      random_state = 64'h1;
    trace_on = $test$plusargs("trace");
    steps.power_up();

    // +test=forward+zero_fill runs the named tests one after the other
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == "+") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    steps.drain("end of run");
    $display("FIGURE cycles %0d", cycle);
    $display("%0d commands accepted, %0d valid completions", piece_count, completion_order);
    $display("BENCH PASS");
    $finish;
  end

endmodule
