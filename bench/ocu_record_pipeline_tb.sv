`timescale 1ns/1ps

module ocu_record_pipeline_tb;

  localparam int SLOTS = 1024;
  localparam int RANDOM_CYCLES = 20000;
  localparam int STEADY_CYCLES = 400;
  localparam int SETTLE_CYCLES = 8;
  // under a steady conflict the turns alternate, so a group is refused once between grants; two allows
  // for the cycle in which a pending write drains
  localparam int STEADY_WAIT_LIMIT = 2;
  localparam int RANDOM_WAIT_LIMIT = 200;

  typedef struct packed {
    logic       request;
    logic       emit;
    logic       read_blocker;
    logic       read_own;
    logic       read_link;
    logic       write_blocker;
    logic       write_own;
    logic       write_link;
    logic [9:0] blocker_slot;
    logic [9:0] own_slot;
  } result_group_t;

  typedef struct packed {
    logic       request;
    logic [9:0] slot;
  } check_group_t;

  typedef struct packed {
    logic       request;
    logic       emit;
    logic       read_own;
    logic       read_link;
    logic       write_own;
    logic [9:0] slot;
  } walk_group_t;

  typedef enum int {PHASE_RANDOM, PHASE_CHECK_TURNS, PHASE_WALK_TURNS, PHASE_DONE} phase_t;

  real period_ns = 1.25;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  result_group_t result = '0;
  check_group_t check = '0;
  walk_group_t walk = '0;
  logic result_grant;
  logic check_grant;
  logic walk_grant;

  logic [56:0] blocker_record;
  logic [56:0] own_record;
  logic [28:0] own_link;
  logic [56:0] background_record;
  logic [28:0] background_link;

  logic        write_blocker = 1'b0;
  logic [56:0] write_blocker_record = '0;
  logic        write_own = 1'b0;
  logic [56:0] write_own_record = '0;
  logic        write_link = 1'b0;
  logic [28:0] write_link_word = '0;
  logic        write_background = 1'b0;
  logic [56:0] write_background_record = '0;

  logic busy;
  logic init_done;

  ocu_record_pipeline dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .result_request          (result.request),
    .result_continue         (1'b0),
    .result_emit             (result.emit),
    .result_read_blocker     (result.read_blocker),
    .result_read_own         (result.read_own),
    .result_read_link        (result.read_link),
    .result_write_blocker    (result.write_blocker),
    .result_write_own        (result.write_own),
    .result_write_link       (result.write_link),
    .result_blocker_slot     (result.blocker_slot),
    .result_own_slot         (result.own_slot),
    .result_grant            (result_grant),
    .check_request           (check.request),
    .check_slot              (check.slot),
    .check_grant             (check_grant),
    .walk_request            (walk.request),
    .walk_emit               (walk.emit),
    .walk_read_own           (walk.read_own),
    .walk_read_link          (walk.read_link),
    .walk_write_own          (walk.write_own),
    .walk_slot               (walk.slot),
    .walk_grant              (walk_grant),
    .blocker_record          (blocker_record),
    .own_record              (own_record),
    .own_link                (own_link),
    .background_record       (background_record),
    .background_link         (background_link),
    .write_blocker           (write_blocker),
    .write_blocker_record    (write_blocker_record),
    .write_own               (write_own),
    .write_own_record        (write_own_record),
    .write_link              (write_link),
    .write_link_word         (write_link_word),
    .write_background        (write_background),
    .write_background_record (write_background_record),
    .busy                    (busy),
    .init_done               (init_done)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run state
  phase_t phase = PHASE_RANDOM;
  longint cycle = 0;
  int phase_cycle = 0;
  logic [63:0] random_state = 64'h6c1d_93a4_0b7e_25f1;

  logic [56:0] records [SLOTS];
  logic [28:0] links [SLOTS];

  result_group_t stage_result = '0;
  logic stage_check = 1'b0;
  walk_group_t stage_walk = '0;
  logic [9:0] stage_check_slot = '0;

  int result_wait = 0;
  int check_wait = 0;
  int walk_wait = 0;
  int longest_result_wait [4] = '{0, 0, 0, 0};
  int longest_check_wait [4] = '{0, 0, 0, 0};
  int longest_walk_wait [4] = '{0, 0, 0, 0};
  int result_grants = 0;
  int check_grants = 0;
  int walk_grants = 0;
  int paired_grants = 0;
  int reads_checked = 0;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(random64() % 64'd100) < percent;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL cycle=%0d phase=%s: %s", cycle, phase.name(), message);
    $finish;
  endfunction

  // a few hot slots in every macro give conflicts and back-to-back updates of one slot
  function automatic logic [9:0] any_slot();
    if (chance(60))
      return 10'(random64() % 64'd24);
    return 10'(random64());
  endfunction

  function automatic logic [9:0] slot_in_macro(logic [1:0] macro);
    return {8'(random64() % 64'd8), macro};
  endfunction

  function automatic logic [9:0] slot_apart(logic [9:0] other);
    logic [9:0] slot;
    slot = any_slot();
    if (slot[1:0] == other[1:0])
      slot[1:0] = other[1:0] + 2'd1;
    return slot;
  endfunction

  // result groups in the shapes that result processing asks for
  function automatic result_group_t random_result();
    result_group_t group;
    group = '0;
    group.request = 1'b1;
    group.own_slot = any_slot();
    group.blocker_slot = slot_apart(group.own_slot);
    case (random64() % 64'd7)
      0: begin
        // insert, issue
        group.emit = 1'b1;
        group.write_own = 1'b1;
        group.write_link = 1'b1;
      end
      1: begin
        // insert, hold
        group.emit = 1'b1;
        group.read_blocker = 1'b1;
        group.write_blocker = 1'b1;
        group.write_own = 1'b1;
        group.write_link = 1'b1;
      end
      2: begin
        // insert, forward, whose blocker may share the own macro
        if (chance(30))
          group.blocker_slot = {8'(random64()), group.own_slot[1:0]};
        group.emit = 1'b1;
        group.read_blocker = 1'b1;
        group.write_own = 1'b1;
        group.write_link = 1'b1;
      end
      3: begin
        // wake, issue
        group.emit = 1'b1;
        group.read_own = 1'b1;
        group.read_link = chance(50);
        group.write_own = 1'b1;
      end
      4: begin
        // wake, hold
        group.read_blocker = 1'b1;
        group.write_blocker = 1'b1;
        group.write_link = 1'b1;
      end
      5: begin
        // wake, forward
        group.emit = 1'b1;
        group.read_blocker = 1'b1;
        group.read_own = 1'b1;
        group.read_link = chance(50);
        group.write_own = 1'b1;
      end
      default: begin
        // reject
        group.emit = 1'b1;
      end
    endcase
    if (group.blocker_slot == group.own_slot)
      group.blocker_slot = group.blocker_slot ^ 10'h3fc;
    return group;
  endfunction

  function automatic walk_group_t random_walk();
    walk_group_t group;
    group = '0;
    group.request = 1'b1;
    group.slot = any_slot();
    case (random64() % 64'd3)
      0: begin
        // head
        group.emit = 1'b1;
        group.read_own = 1'b1;
        group.read_link = 1'b1;
        group.write_own = 1'b1;
      end
      1: begin
        // waiter
        group.read_own = 1'b1;
        group.read_link = 1'b1;
      end
      default: begin
        // end
        group.emit = 1'b1;
        group.write_own = 1'b1;
      end
    endcase
    return group;
  endfunction

  // macros that each group needs
  function automatic logic [3:0] result_records(result_group_t group);
    logic [3:0] used;
    used = '0;
    if (group.read_blocker || group.write_blocker)
      used[group.blocker_slot[1:0]] = 1'b1;
    if (group.read_own || group.write_own)
      used[group.own_slot[1:0]] = 1'b1;
    return used;
  endfunction

  function automatic logic [3:0] result_links(result_group_t group);
    return (group.read_link || group.write_link) ? 4'(1 << group.own_slot[1:0]) : 4'b0;
  endfunction

  function automatic logic [3:0] walk_records(walk_group_t group);
    return (group.read_own || group.write_own) ? 4'(1 << group.slot[1:0]) : 4'b0;
  endfunction

  function automatic logic [3:0] walk_links(walk_group_t group);
    return group.read_link ? 4'(1 << group.slot[1:0]) : 4'b0;
  endfunction

  // stage b reads against the reference copy, which holds every write made before this cycle
  function automatic void check_reads();
    if (stage_result.read_blocker) begin
      if (blocker_record !== records[stage_result.blocker_slot])
        fail($sformatf("blocker record of slot %0d is %015h, expected %015h", stage_result.blocker_slot,
                       blocker_record, records[stage_result.blocker_slot]));
      reads_checked++;
    end
    if (stage_result.read_own) begin
      if (own_record !== records[stage_result.own_slot])
        fail($sformatf("own record of slot %0d is %015h, expected %015h", stage_result.own_slot,
                       own_record, records[stage_result.own_slot]));
      reads_checked++;
    end
    if (stage_result.read_link) begin
      if (own_link !== links[stage_result.own_slot])
        fail($sformatf("own link of slot %0d is %08h, expected %08h", stage_result.own_slot,
                       own_link, links[stage_result.own_slot]));
      reads_checked++;
    end
    if (stage_check) begin
      if (background_record !== records[stage_check_slot])
        fail($sformatf("check record of slot %0d is %015h, expected %015h", stage_check_slot,
                       background_record, records[stage_check_slot]));
      reads_checked++;
    end
    if (stage_walk.read_own) begin
      if (background_record !== records[stage_walk.slot])
        fail($sformatf("walk record of slot %0d is %015h, expected %015h", stage_walk.slot,
                       background_record, records[stage_walk.slot]));
      reads_checked++;
    end
    if (stage_walk.read_link) begin
      if (background_link !== links[stage_walk.slot])
        fail($sformatf("walk link of slot %0d is %08h, expected %08h", stage_walk.slot,
                       background_link, links[stage_walk.slot]));
      reads_checked++;
    end
  endfunction

  function automatic void apply_writes();
    if (write_blocker)
      records[stage_result.blocker_slot] = write_blocker_record;
    if (write_own)
      records[stage_result.own_slot] = write_own_record;
    if (write_link)
      links[stage_result.own_slot] = write_link_word;
    if (write_background)
      records[stage_check ? stage_check_slot : stage_walk.slot] = write_background_record;
  endfunction

  // groups granted together must need different macros and at most one decision
  function automatic void check_granted_pairs();
    if (result_grant && !result.request)
      fail("result granted without a request");
    if (check_grant && !check.request)
      fail("check granted without a request");
    if (walk_grant && !walk.request)
      fail("walk granted without a request");
    if (check_grant && walk_grant)
      fail("check and walk granted together");
    if (result_grant && check_grant && (result_records(result) & 4'(1 << check.slot[1:0])) != '0)
      fail($sformatf("result (blocker %0d, own %0d) and check (slot %0d) granted on one record macro",
                     result.blocker_slot, result.own_slot, check.slot));
    if (result_grant && walk_grant) begin
      if ((result_records(result) & walk_records(walk)) != '0)
        fail($sformatf("result (blocker %0d, own %0d) and walk (slot %0d) granted on one record macro",
                       result.blocker_slot, result.own_slot, walk.slot));
      if ((result_links(result) & walk_links(walk)) != '0)
        fail($sformatf("result (own %0d) and walk (slot %0d) granted on one link macro", result.own_slot, walk.slot));
      if (result.emit && walk.emit)
        fail("result and walk granted with a decision each");
    end
    if (result_grant && (check_grant || walk_grant))
      paired_grants++;
  endfunction

  function automatic void count_waits();
    int limit;
    limit = (phase == PHASE_RANDOM) ? RANDOM_WAIT_LIMIT : STEADY_WAIT_LIMIT;
    result_wait = (result.request && !result_grant) ? result_wait + 1 : 0;
    check_wait = (check.request && !check_grant) ? check_wait + 1 : 0;
    walk_wait = (walk.request && !walk_grant) ? walk_wait + 1 : 0;
    if (result_wait > longest_result_wait[phase])
      longest_result_wait[phase] = result_wait;
    if (check_wait > longest_check_wait[phase])
      longest_check_wait[phase] = check_wait;
    if (walk_wait > longest_walk_wait[phase])
      longest_walk_wait[phase] = walk_wait;
    if (result_wait > limit)
      fail($sformatf("result refused %0d cycles in a row", result_wait));
    if (check_wait > limit)
      fail($sformatf("check of slot %0d refused %0d cycles in a row", check.slot, check_wait));
    if (walk_wait > limit)
      fail($sformatf("walk step of slot %0d refused %0d cycles in a row", walk.slot, walk_wait));
  endfunction

  // writes of stage b, each announced by the group granted in stage a
  function automatic void schedule_writes();
    write_blocker <= result_grant && result.write_blocker && chance(90);
    write_blocker_record <= 57'(random64());
    write_own <= result_grant && result.write_own && chance(90);
    write_own_record <= 57'(random64());
    write_link <= result_grant && result.write_link && chance(90);
    write_link_word <= 29'(random64());
    write_background <= (check_grant && chance(50)) || (walk_grant && walk.write_own && chance(90));
    write_background_record <= 57'(random64());
  endfunction

  // requests, each held until granted
  function automatic void next_groups();
    result_group_t next_result;
    check_group_t next_check;
    walk_group_t next_walk;
    logic [1:0] macro;
    bit settling;

    next_result = result_grant ? '0 : result;
    next_check = check_grant ? '0 : check;
    next_walk = walk_grant ? '0 : walk;
    settling = phase_cycle >= ((phase == PHASE_RANDOM) ? RANDOM_CYCLES : STEADY_CYCLES);
    macro = (phase == PHASE_CHECK_TURNS) ? 2'd1 : 2'd2;

    case (phase)
      PHASE_RANDOM: if (!settling) begin
        if (!next_result.request && chance(70))
          next_result = random_result();
        if (!next_check.request && chance(25)) begin
          next_check.request = 1'b1;
          next_check.slot = any_slot();
        end
        // the walk asks at most every other cycle
        if (!next_walk.request && !walk_grant && chance(40))
          next_walk = random_walk();
      end
      // steady conflict on one macro, so that the turns must alternate
      PHASE_CHECK_TURNS: if (!settling) begin
        if (!next_result.request) begin
          next_result.request = 1'b1;
          next_result.read_blocker = 1'b1;
          next_result.blocker_slot = slot_in_macro(macro);
        end
        if (!next_check.request) begin
          next_check.request = 1'b1;
          next_check.slot = slot_in_macro(macro);
        end
      end
      PHASE_WALK_TURNS: if (!settling) begin
        if (!next_result.request) begin
          next_result.request = 1'b1;
          next_result.read_own = 1'b1;
          next_result.read_link = 1'b1;
          next_result.own_slot = slot_in_macro(macro);
        end
        if (!next_walk.request && !walk_grant) begin
          next_walk.request = 1'b1;
          next_walk.read_own = 1'b1;
          next_walk.read_link = 1'b1;
          next_walk.slot = slot_in_macro(macro);
        end
      end
      default: ;
    endcase

    result <= next_result;
    check <= next_check;
    walk <= next_walk;
  endfunction

  function automatic void next_phase();
    int length;
    length = (phase == PHASE_RANDOM) ? RANDOM_CYCLES : STEADY_CYCLES;
    phase_cycle++;
    if (phase_cycle < length + SETTLE_CYCLES || phase == PHASE_DONE)
      return;
    if (result.request || check.request || walk.request || busy)
      fail("requests still open after the phase");
    phase = phase_t'(int'(phase) + 1);
    phase_cycle = 0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && init_done) begin
      check_reads();
      apply_writes();
      check_granted_pairs();
      count_waits();
      result_grants += int'(result_grant);
      check_grants += int'(check_grant);
      walk_grants += int'(walk_grant);

      stage_result <= result_grant ? result : '0;
      stage_check <= check_grant;
      stage_check_slot <= check.slot;
      stage_walk <= walk_grant ? walk : '0;

      schedule_writes();
      next_groups();
      next_phase();
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    for (int i = 0; i < SLOTS; i++) begin
      records[i] = '0;
      links[i] = '0;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // the sweep takes 256 cycles
    repeat (300) @(posedge clk);
    if (!init_done)
      fail("no init_done 300 cycles after reset");

    wait (phase == PHASE_DONE);
    @(posedge clk);
    $display("FIGURE grants result %0d check %0d walk %0d, together %0d, reads checked %0d", result_grants,
             check_grants, walk_grants, paired_grants, reads_checked);
    $display("FIGURE longest_wait random: result %0d check %0d walk %0d", longest_result_wait[PHASE_RANDOM],
             longest_check_wait[PHASE_RANDOM], longest_walk_wait[PHASE_RANDOM]);
    $display("FIGURE longest_wait steady: result %0d check %0d, result %0d walk %0d",
             longest_result_wait[PHASE_CHECK_TURNS], longest_check_wait[PHASE_CHECK_TURNS],
             longest_result_wait[PHASE_WALK_TURNS], longest_walk_wait[PHASE_WALK_TURNS]);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(period_ns * 200000.0);
    fail("watchdog");
  end

endmodule
