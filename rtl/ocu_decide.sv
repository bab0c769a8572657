module ocu_decide
  import ocu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  input  logic [9:0]  head_slot,
  input  logic [15:0] head_tag,
  input  logic [1:0]  head_opcode,
  input  logic [23:0] head_pointer,
  input  logic [18:0] head_location,
  input  logic [1:0]  head_code,
  input  logic [9:0]  head_blocker,
  input  logic [4:0]  head_offset,
  input  logic        head_fold_valid,
  input  logic        head_fold_accept,
  input  logic [9:0]  head_fold_slot,
  output logic        head_pop,

  input  logic        decision_available,
  input  logic        release_room,
  output logic        request,
  output logic        request_continue,
  output logic        request_decision,
  output logic        request_emit,
  output logic        read_blocker,
  output logic        read_own,
  output logic        read_link,
  output logic        write_blocker,
  output logic        write_own,
  output logic        write_link,
  output logic [9:0]  blocker_slot,
  output logic [9:0]  own_slot,
  input  logic        grant,

  input  logic [56:0] blocker_record,
  input  logic [56:0] own_record,
  input  logic [28:0] own_link,

  output logic        write_blocker_enable,
  output logic [56:0] write_blocker_record,
  output logic        write_own_enable,
  output logic [56:0] write_own_record,
  output logic        write_link_enable,
  output logic [28:0] write_link_word,

  output logic        decision_valid,
  output logic [61:0] decision,
  output logic        forward_event,
  output logic        hold_event,

  output logic        walk_push,
  output logic [9:0]  walk_slot,
  output logic        walk_fold_taken,
  output logic [9:0]  walk_fold_slot,
  output logic        walk_next_valid,
  output logic [9:0]  walk_next_slot,

  output logic        busy
);

  localparam logic [1:0] KIND_REJECT = 2'd3;
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_HELD = 3'd1;
  localparam logic [2:0] STATE_DECIDED = 3'd2;
  localparam logic [2:0] STATE_RELEASING = 3'd4;
  localparam logic [1:0] PHASE_WHOLE = 2'd0;
  localparam logic [1:0] PHASE_FIRST = 2'd1;
  localparam logic [1:0] PHASE_SECOND = 2'd2;

  logic       head_insert;
  logic       head_remove;
  logic       head_replay;
  logic       head_reject;
  logic       head_fold_taken;
  logic       head_wake;
  logic [9:0] head_own;
  logic       head_hold;
  logic       head_forward;
  logic       head_split;
  logic       head_first;
  logic       head_release;
  logic       head_release_issue;
  logic       head_defer;
  logic       head_blocked;
  logic       head_decision;
  logic       pop_release;
  logic       continue_pending;
  logic       load;
  logic       load_clk;

  logic        stage_valid;
  logic [1:0]  stage_phase;
  logic [1:0]  stage_kind;
  logic [9:0]  stage_slot;
  logic [9:0]  stage_own;
  logic [15:0] stage_tag;
  logic [1:0]  stage_opcode;
  logic [23:0] stage_pointer;
  logic [18:0] stage_location;
  logic [1:0]  stage_code;
  logic [9:0]  stage_blocker;
  logic [4:0]  stage_offset;
  logic        stage_fold_taken;
  logic        stage_defer;
  logic        stage_pop;
  logic [9:0]  release_top;
  logic        release_top_valid;
  logic [23:0] pointer_hold;

  logic        stage_insert;
  logic        stage_remove;
  logic        stage_reject;
  logic        stage_wake;
  logic        stage_hold;
  logic        stage_forward;
  logic        first_half;
  logic        finishing;
  logic [15:0] waiter_tag;
  logic [1:0]  waiter_opcode;
  logic [23:0] source_pointer;
  logic [56:0] pushed_blocker;
  logic [28:0] pushed_link;
  logic [56:0] released_record;
  logic [61:0] release_decision;
  logic [61:0] first_decision;
  logic [61:0] reject_decision;

  // stage a: accesses of the result at the head
  assign head_insert = head_kind == KIND_INSERT;
  assign head_remove = head_kind == KIND_REMOVE;
  assign head_replay = head_kind == KIND_REPLAY;
  assign head_reject = head_kind == KIND_REJECT;
  assign head_fold_taken = head_fold_valid & head_fold_accept;
  assign head_wake = head_replay | (head_remove & head_fold_taken);
  assign head_own = head_remove ? head_fold_slot : head_slot;
  assign head_hold = head_code == CODE_HOLD;
  assign head_forward = head_code == CODE_FORWARD;
  assign head_first = head_insert | head_reject;
  assign head_release = head_wake & ~head_hold;
  assign head_release_issue = head_release & ~head_forward;

  // a release with verdict issue never waits for a decision place, so that removals go on while dec_ready is low:
  // while the free places are kept for first decisions, its piece is marked releasing and pushed on a stack that is
  // linked through the link words
  assign head_defer = head_release_issue & ~release_room;
  assign head_blocked = (head_first & ~decision_available) | (head_release & ~head_release_issue & ~release_room);
  assign head_decision = head_first | (head_release & ~head_defer);

  // the stack is popped ahead of new results once places are free again, but not right after a push or a pop,
  // whose new top is known only at stage b
  assign pop_release = release_top_valid & release_room & ~(stage_valid & stage_defer) & ~stage_pop;

  // two record writes, or two record reads, on one macro take two passes
  assign head_split = (head_blocker[1:0] == head_own[1:0])
                    & ((head_insert & head_hold) | (head_wake & head_forward));

  assign continue_pending = stage_valid & (stage_phase == PHASE_FIRST);

  always_comb begin
    if (continue_pending) begin
      read_blocker = 1'b0;
      read_own = stage_wake;
      read_link = stage_remove;
      write_blocker = 1'b0;
      write_own = 1'b1;
      write_link = 1'b0;
      blocker_slot = stage_blocker;
      own_slot = stage_own;
    end else if (pop_release) begin
      read_blocker = 1'b0;
      read_own = 1'b1;
      read_link = 1'b1;
      write_blocker = 1'b0;
      write_own = 1'b1;
      write_link = 1'b0;
      blocker_slot = release_top;
      own_slot = release_top;
    end else begin
      read_blocker = (head_insert | head_wake) & (head_hold | head_forward);
      read_own = head_wake & ~head_hold & ~head_split;
      read_link = head_remove & head_fold_taken & ~head_split;
      write_blocker = (head_insert | head_wake) & head_hold;
      write_own = (head_insert | (head_wake & ~head_hold)) & ~head_split;
      write_link = head_insert | (head_wake & head_hold) | head_defer;
      blocker_slot = head_blocker;
      own_slot = head_own;
    end
  end

  assign request = continue_pending | pop_release | (head_valid & ~head_blocked);
  assign request_continue = continue_pending;
  assign request_decision = ~continue_pending & (pop_release | head_decision);
  assign request_emit = continue_pending ? stage_wake : (pop_release | head_decision);
  assign head_pop = grant & ~continue_pending & ~pop_release;
  assign load = grant & ~continue_pending;

  // stage b register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_pop <= 1'b0;
      stage_phase <= PHASE_WHOLE;
    end else begin
      stage_valid <= grant;
      stage_pop <= grant & ~continue_pending & pop_release;
      if (continue_pending) begin
        stage_phase <= PHASE_SECOND;
      end else if (head_split && !pop_release) begin
        stage_phase <= PHASE_FIRST;
      end else begin
        stage_phase <= PHASE_WHOLE;
      end
    end
  end

  ocu_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    stage_kind <= head_kind;
    stage_slot <= head_slot;
    stage_own <= pop_release ? release_top : head_own;
    stage_tag <= head_tag;
    stage_opcode <= head_opcode;
    stage_pointer <= head_pointer;
    stage_location <= head_location;
    stage_code <= pop_release ? CODE_CLEAR : head_code;
    stage_blocker <= head_blocker;
    stage_offset <= head_offset;
    stage_fold_taken <= head_fold_taken;
    stage_defer <= ~pop_release & head_defer;
  end

  // stage b: act on the records
  assign stage_insert = ~stage_pop & (stage_kind == KIND_INSERT);
  assign stage_remove = ~stage_pop & (stage_kind == KIND_REMOVE);
  assign stage_reject = ~stage_pop & (stage_kind == KIND_REJECT);
  assign stage_wake = ~stage_pop & ((stage_kind == KIND_REPLAY) | (stage_remove & stage_fold_taken));
  assign stage_hold = stage_code == CODE_HOLD;
  assign stage_forward = stage_code == CODE_FORWARD;
  assign first_half = stage_phase != PHASE_SECOND;
  assign finishing = stage_phase != PHASE_FIRST;

  // a folded waiter's tag and opcode come from its own link word
  assign waiter_tag = (stage_remove | stage_pop) ? own_link[26:11] : stage_tag;
  assign waiter_opcode = (stage_remove | stage_pop) ? own_link[28:27] : stage_opcode;
  assign source_pointer = (stage_phase == PHASE_SECOND) ? pointer_hold : blocker_record[23:0];

  always_ff @(posedge clk) begin
    if (stage_valid && stage_phase == PHASE_FIRST) begin
      pointer_hold <= blocker_record[23:0];
    end
  end

  ocu_wake u_wake (
    .code             (stage_code),
    .waiter           (stage_own),
    .tag              (waiter_tag),
    .opcode           (waiter_opcode),
    .blocker_record   (blocker_record),
    .own_head         (own_record[56:46]),
    .own_body         (own_record[42:0]),
    .source_pointer   (source_pointer),
    .offset           (stage_offset),
    .pushed_blocker   (pushed_blocker),
    .pushed_link      (pushed_link),
    .released_record  (released_record),
    .release_decision (release_decision)
  );

  assign write_blocker_enable = stage_valid & first_half & (stage_insert | stage_wake) & stage_hold;
  assign write_blocker_record = pushed_blocker;

  assign write_link_enable = stage_valid & first_half & (stage_insert | (stage_wake & stage_hold) | stage_defer);
  always_comb begin
    if (stage_insert && !stage_hold) begin
      write_link_word = {stage_opcode, stage_tag, 11'b0};
    end else if (stage_defer) begin
      write_link_word = {waiter_opcode, waiter_tag, release_top, release_top_valid};
    end else begin
      write_link_word = pushed_link;
    end
  end

  assign write_own_enable = stage_valid
                          & ((stage_insert & (stage_phase != PHASE_FIRST))
                           | (stage_wake & ~stage_hold & finishing)
                           | stage_pop);
  always_comb begin
    if (stage_insert) begin
      write_own_record = {11'b0, stage_hold ? STATE_HELD : STATE_DECIDED, stage_location, stage_pointer};
    end else if (stage_defer) begin
      write_own_record = {released_record[56:46], STATE_RELEASING, released_record[42:0]};
    end else begin
      write_own_record = released_record;
    end
  end

  // decisions
  assign first_decision = {1'b0,
                           stage_forward ? stage_offset : 5'd0,
                           stage_forward ? source_pointer : 24'd0,
                           stage_opcode,
                           stage_tag,
                           stage_own,
                           1'b0,
                           1'b0,
                           stage_code};
  assign reject_decision = {30'b0, stage_opcode, stage_tag, 10'b0, 1'b1, 3'b0};

  assign decision_valid = stage_valid
                        & ((stage_insert & first_half)
                         | stage_reject
                         | (stage_wake & ~stage_hold & finishing & ~stage_defer)
                         | stage_pop);

  always_comb begin
    if (stage_insert) begin
      decision = first_decision;
    end else if (stage_reject) begin
      decision = reject_decision;
    end else begin
      decision = release_decision;
    end
  end

  assign forward_event = decision_valid & ~stage_reject & stage_forward;
  assign hold_event = decision_valid & stage_insert & stage_hold;

  // the fold waiter's next pointer is kept before the waiter is pushed again
  assign walk_push = stage_valid & stage_remove & finishing;
  assign walk_slot = stage_slot;
  assign walk_fold_taken = stage_fold_taken;
  assign walk_fold_slot = stage_own;
  assign walk_next_valid = stage_fold_taken & own_link[0];
  assign walk_next_slot = own_link[10:1];

  // release stack
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_top_valid <= 1'b0;
    end else if (stage_valid && stage_defer) begin
      release_top_valid <= 1'b1;
    end else if (stage_pop) begin
      release_top_valid <= own_link[0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && stage_defer) begin
      release_top <= stage_own;
    end else if (stage_pop) begin
      release_top <= own_link[10:1];
    end
  end

  assign busy = stage_valid | release_top_valid;

  // checks sample on the falling edge, since a partition's reset synchronizer
  // whose input starts low is reset only at the first rising edge, where a check
  // would see the random start state
  a_release_from_held: assert property (@(negedge clk) disable iff (!rst_n)
    !(write_own_enable && stage_wake && own_record[45:43] != STATE_HELD));
  a_pop_releasing: assert property (@(negedge clk) disable iff (!rst_n)
    !(stage_pop && own_record[45:43] != STATE_RELEASING));
  a_defer_whole: assert property (@(negedge clk) disable iff (!rst_n)
    !(stage_valid && stage_defer && stage_phase != PHASE_WHOLE));
  a_push_onto_outstanding: assert property (@(negedge clk) disable iff (!rst_n)
    !(write_blocker_enable && blocker_record[45:43] == STATE_FREE));
  a_forward_from_outstanding: assert property (@(negedge clk) disable iff (!rst_n)
    !(forward_event && stage_phase == PHASE_WHOLE && blocker_record[45:43] == STATE_FREE));

endmodule
