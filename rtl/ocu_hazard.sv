module ocu_hazard
  import ocu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        hres_valid,
  input  logic [1:0]  hres_kind,
  input  logic [9:0]  hres_slot,
  input  logic [15:0] hres_tag,
  input  logic [1:0]  hres_opcode,
  input  logic [23:0] hres_pointer,
  input  logic [18:0] hres_location,
  input  logic [1:0]  hres_code,
  input  logic [9:0]  hres_blocker,
  input  logic [4:0]  hres_offset,
  input  logic        hres_fold_accept,
  input  logic [9:0]  hres_fold_slot,
  input  logic        hres_fold_valid,
  output logic        hres_credit,

  output logic        slot_push_valid,
  output logic [9:0]  slot_push_id,
  input  logic        slot_pop,

  input  logic        hcpl_valid,
  input  logic [9:0]  hcpl_slot,
  output logic        hcpl_credit,

  output logic        rmv_valid,
  output logic [9:0]  rmv_slot,
  output logic [18:0] rmv_location,
  output logic        rmv_fold_valid,
  output logic [9:0]  rmv_fold_slot,
  input  logic        rmv_credit,

  output logic        rpl_valid,
  output logic [9:0]  rpl_slot,
  output logic [18:0] rpl_location,
  output logic [15:0] rpl_tag,
  output logic [1:0]  rpl_opcode,
  input  logic        rpl_credit,

  output logic        hdec_valid,
  output logic [95:0] hdec_data,
  input  logic        hdec_credit,

  output logic        init_done,
  output logic        busy,
  output logic        err_free,
  output logic        err_held,
  output logic        err_duplicate,
  output logic        valid_completion,
  output logic        forward_pulse,
  output logic        hold_pulse
);

  logic reset_n;

  logic        head_valid;
  logic [1:0]  head_kind;
  logic [9:0]  head_slot;
  logic [15:0] head_tag;
  logic [1:0]  head_opcode;
  logic [23:0] head_pointer;
  logic [18:0] head_location;
  logic [1:0]  head_code;
  logic [9:0]  head_blocker;
  logic [4:0]  head_offset;
  logic        head_fold_valid;
  logic        head_fold_accept;
  logic [9:0]  head_fold_slot;
  logic        head_pop;
  logic        queue_busy;

  logic        result_request;
  logic        result_continue;
  logic        result_decision;
  logic        result_emit;
  logic        result_read_blocker;
  logic        result_read_own;
  logic        result_read_link;
  logic        result_write_blocker;
  logic        result_write_own;
  logic        result_write_link;
  logic [9:0]  result_blocker_slot;
  logic [9:0]  result_own_slot;
  logic        result_grant;

  logic        check_request;
  logic [9:0]  check_slot;
  logic        check_grant;

  logic        walk_request;
  logic        walk_decision;
  logic        walk_emit;
  logic        walk_read_own;
  logic        walk_read_link;
  logic        walk_write_own;
  logic [9:0]  walk_slot;
  logic        walk_grant;

  logic [56:0] blocker_record;
  logic [56:0] own_record;
  logic [28:0] own_link;
  logic [56:0] background_record;
  logic [28:0] background_link;
  logic        pipeline_busy;
  logic        memory_ready;

  logic        decide_write_blocker;
  logic [56:0] decide_blocker_record;
  logic        decide_write_own;
  logic [56:0] decide_own_record;
  logic        decide_write_link;
  logic [28:0] decide_link_word;
  logic        decide_decision_valid;
  logic [61:0] decide_decision;
  logic        forward_event;
  logic        hold_event;
  logic        decide_busy;

  logic        walk_push;
  logic [9:0]  walk_push_slot;
  logic        walk_push_fold_taken;
  logic [9:0]  walk_push_fold_slot;
  logic        walk_push_next_valid;
  logic [9:0]  walk_push_next_slot;

  logic        check_write_own;
  logic [56:0] check_own_record;
  logic        check_busy;

  logic        retire_write_own;
  logic [56:0] retire_own_record;
  logic        retire_decision_valid;
  logic [61:0] retire_decision;
  logic        free_valid;
  logic [9:0]  free_slot;
  logic        walk_release;
  logic        retire_busy;

  logic        write_background;
  logic [56:0] write_background_record;

  logic        hdec_credit_q;
  logic [DECISION_CREDIT_BITS-1:0] decision_credits;
  logic        decision_available;
  logic [DECISION_CREDIT_BITS-1:0] decision_credits_next;
  logic        release_room;
  logic        decision_spend;
  logic        decision_load;
  logic        decision_clk;
  logic [61:0] decision_word;

  // the partition's own synchronizer asserts its reset at once and releases
  // it on a clock edge, so no flop runs a cycle on a stale reset
  ocu_reset_sync u_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (reset_n)
  );

  assign scan_out = '0;

  ocu_result_queue u_result_queue (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .hres_valid       (hres_valid),
    .hres_kind        (hres_kind),
    .hres_slot        (hres_slot),
    .hres_tag         (hres_tag),
    .hres_opcode      (hres_opcode),
    .hres_pointer     (hres_pointer),
    .hres_location    (hres_location),
    .hres_code        (hres_code),
    .hres_blocker     (hres_blocker),
    .hres_offset      (hres_offset),
    .hres_fold_accept (hres_fold_accept),
    .hres_fold_slot   (hres_fold_slot),
    .hres_fold_valid  (hres_fold_valid),
    .hres_credit      (hres_credit),
    .pop              (head_pop),
    .head_valid       (head_valid),
    .head_kind        (head_kind),
    .head_slot        (head_slot),
    .head_tag         (head_tag),
    .head_opcode      (head_opcode),
    .head_pointer     (head_pointer),
    .head_location    (head_location),
    .head_code        (head_code),
    .head_blocker     (head_blocker),
    .head_offset      (head_offset),
    .head_fold_valid  (head_fold_valid),
    .head_fold_accept (head_fold_accept),
    .head_fold_slot   (head_fold_slot),
    .busy             (queue_busy)
  );

  ocu_decide u_decide (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .head_valid           (head_valid),
    .head_kind            (head_kind),
    .head_slot            (head_slot),
    .head_tag             (head_tag),
    .head_opcode          (head_opcode),
    .head_pointer         (head_pointer),
    .head_location        (head_location),
    .head_code            (head_code),
    .head_blocker         (head_blocker),
    .head_offset          (head_offset),
    .head_fold_valid      (head_fold_valid),
    .head_fold_accept     (head_fold_accept),
    .head_fold_slot       (head_fold_slot),
    .head_pop             (head_pop),
    .decision_available   (decision_available),
    .release_room         (release_room),
    .request              (result_request),
    .request_continue     (result_continue),
    .request_decision     (result_decision),
    .request_emit         (result_emit),
    .read_blocker         (result_read_blocker),
    .read_own             (result_read_own),
    .read_link            (result_read_link),
    .write_blocker        (result_write_blocker),
    .write_own            (result_write_own),
    .write_link           (result_write_link),
    .blocker_slot         (result_blocker_slot),
    .own_slot             (result_own_slot),
    .grant                (result_grant),
    .blocker_record       (blocker_record),
    .own_record           (own_record),
    .own_link             (own_link),
    .write_blocker_enable (decide_write_blocker),
    .write_blocker_record (decide_blocker_record),
    .write_own_enable     (decide_write_own),
    .write_own_record     (decide_own_record),
    .write_link_enable    (decide_write_link),
    .write_link_word      (decide_link_word),
    .decision_valid       (decide_decision_valid),
    .decision             (decide_decision),
    .forward_event        (forward_event),
    .hold_event           (hold_event),
    .walk_push            (walk_push),
    .walk_slot            (walk_push_slot),
    .walk_fold_taken      (walk_push_fold_taken),
    .walk_fold_slot       (walk_push_fold_slot),
    .walk_next_valid      (walk_push_next_valid),
    .walk_next_slot       (walk_push_next_slot),
    .busy                 (decide_busy)
  );

  ocu_completion_check u_completion_check (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .hcpl_valid       (hcpl_valid),
    .hcpl_slot        (hcpl_slot),
    .hcpl_credit      (hcpl_credit),
    .rmv_credit       (rmv_credit),
    .rmv_valid        (rmv_valid),
    .rmv_slot         (rmv_slot),
    .rmv_location     (rmv_location),
    .rmv_fold_valid   (rmv_fold_valid),
    .rmv_fold_slot    (rmv_fold_slot),
    .walk_release     (walk_release),
    .request          (check_request),
    .slot             (check_slot),
    .grant            (check_grant),
    .own_record       (background_record),
    .write_own_enable (check_write_own),
    .write_own_record (check_own_record),
    .err_free         (err_free),
    .err_held         (err_held),
    .err_duplicate    (err_duplicate),
    .valid_completion (valid_completion),
    .busy             (check_busy)
  );

  ocu_retire u_retire (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .walk_push          (walk_push),
    .walk_slot          (walk_push_slot),
    .walk_fold_taken    (walk_push_fold_taken),
    .walk_fold_slot     (walk_push_fold_slot),
    .walk_next_valid    (walk_push_next_valid),
    .walk_next_slot     (walk_push_next_slot),
    .rpl_credit         (rpl_credit),
    .rpl_valid          (rpl_valid),
    .rpl_slot           (rpl_slot),
    .rpl_location       (rpl_location),
    .rpl_tag            (rpl_tag),
    .rpl_opcode         (rpl_opcode),
    .release_room       (release_room),
    .request            (walk_request),
    .request_decision   (walk_decision),
    .request_emit       (walk_emit),
    .read_own           (walk_read_own),
    .read_link          (walk_read_link),
    .write_own          (walk_write_own),
    .slot               (walk_slot),
    .grant              (walk_grant),
    .own_head           (background_record[56:46]),
    .own_state          (background_record[45:43]),
    .own_location       (background_record[42:24]),
    .own_link           (background_link),
    .write_own_enable   (retire_write_own),
    .write_own_record   (retire_own_record),
    .decision_valid     (retire_decision_valid),
    .decision           (retire_decision),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .walk_release       (walk_release),
    .busy               (retire_busy)
  );

  // the background group is a completion check or a walk step
  assign write_background = check_write_own | retire_write_own;
  assign write_background_record = check_write_own ? check_own_record : retire_own_record;

  ocu_record_pipeline u_record_pipeline (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .result_request       (result_request),
    .result_continue      (result_continue),
    .result_emit          (result_emit),
    .result_read_blocker  (result_read_blocker),
    .result_read_own      (result_read_own),
    .result_read_link     (result_read_link),
    .result_write_blocker (result_write_blocker),
    .result_write_own     (result_write_own),
    .result_write_link    (result_write_link),
    .result_blocker_slot  (result_blocker_slot),
    .result_own_slot      (result_own_slot),
    .result_grant         (result_grant),
    .check_request        (check_request),
    .check_slot           (check_slot),
    .check_grant          (check_grant),
    .walk_request         (walk_request),
    .walk_emit            (walk_emit),
    .walk_read_own        (walk_read_own),
    .walk_read_link       (walk_read_link),
    .walk_write_own       (walk_write_own),
    .walk_slot            (walk_slot),
    .walk_grant           (walk_grant),
    .blocker_record       (blocker_record),
    .own_record           (own_record),
    .own_link             (own_link),
    .background_record    (background_record),
    .background_link      (background_link),
    .write_blocker        (decide_write_blocker),
    .write_blocker_record (decide_blocker_record),
    .write_own            (decide_write_own),
    .write_own_record     (decide_own_record),
    .write_link           (decide_write_link),
    .write_link_word      (decide_link_word),
    .write_background        (write_background),
    .write_background_record (write_background_record),
    .busy                 (pipeline_busy),
    .init_done            (memory_ready)
  );

  ocu_free_map u_free_map (
    .clk             (clk),
    .rst_n           (reset_n),
    .init_done       (memory_ready),
    .slot_pop        (slot_pop),
    .slot_push_valid (slot_push_valid),
    .slot_push_id    (slot_push_id),
    .free_valid      (free_valid),
    .free_slot       (free_slot)
  );

  // decision credits. The scheduler keeps at most FIRST_WINDOW commands under way to their first decisions, and
  // release and retire decisions take a place only while more than FIRST_WINDOW are free, so a first decision
  // always finds one and no result waits for dec_ready
  assign decision_available = decision_credits != '0;
  assign decision_spend = (result_grant & result_decision) | (walk_grant & walk_decision);
  assign decision_credits_next = decision_credits - DECISION_CREDIT_BITS'(decision_spend)
                               + DECISION_CREDIT_BITS'(hdec_credit_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hdec_credit_q <= 1'b0;
      decision_credits <= DECISION_CREDIT_BITS'(DECISION_QUEUE_DEPTH);
      release_room <= DECISION_QUEUE_DEPTH > FIRST_WINDOW;
    end else begin
      hdec_credit_q <= hdec_credit;
      decision_credits <= decision_credits_next;
      release_room <= decision_credits_next > DECISION_CREDIT_BITS'(FIRST_WINDOW);
    end
  end

  assign decision_load = decide_decision_valid | retire_decision_valid;
  assign decision_word = retire_decision_valid ? retire_decision : decide_decision;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hdec_valid <= 1'b0;
    end else begin
      hdec_valid <= decision_load;
    end
  end

  ocu_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (decision_load),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    hdec_data[61:0] <= decision_word;
  end

  assign hdec_data[95:62] = '0;

  // status
  assign init_done = memory_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      forward_pulse <= 1'b0;
      hold_pulse <= 1'b0;
    end else begin
      busy <= queue_busy | decide_busy | pipeline_busy | check_busy | retire_busy;
      forward_pulse <= forward_event;
      hold_pulse <= hold_event;
    end
  end

  // checks sample on the falling edge, since a partition's reset synchronizer
  // whose input starts low is reset only at the first rising edge, where a check
  // would see the random start state
  a_decision_credit_bound: assert property (@(negedge clk) disable iff (!reset_n)
    !(decision_credits > DECISION_CREDIT_BITS'(DECISION_QUEUE_DEPTH)));
  a_room_matches: assert property (@(negedge clk) disable iff (!reset_n)
    !(release_room != (decision_credits > DECISION_CREDIT_BITS'(FIRST_WINDOW))));
  a_first_finds_place: assert property (@(negedge clk) disable iff (!reset_n)
    !(head_valid && head_kind != KIND_REMOVE && head_kind != KIND_REPLAY && !decision_available));
  a_one_decision: assert property (@(negedge clk) disable iff (!reset_n)
    !(decide_decision_valid && retire_decision_valid));
  a_one_background_write: assert property (@(negedge clk) disable iff (!reset_n)
    !(check_write_own && retire_write_own));

endmodule
