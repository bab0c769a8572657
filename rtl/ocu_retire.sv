module ocu_retire (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        walk_push,
  input  logic [9:0]  walk_slot,
  input  logic        walk_fold_taken,
  input  logic [9:0]  walk_fold_slot,
  input  logic        walk_next_valid,
  input  logic [9:0]  walk_next_slot,

  input  logic        rpl_credit,
  output logic        rpl_valid,
  output logic [9:0]  rpl_slot,
  output logic [18:0] rpl_location,
  output logic [15:0] rpl_tag,
  output logic [1:0]  rpl_opcode,

  input  logic        release_room,
  output logic        request,
  output logic        request_decision,
  output logic        request_emit,
  output logic        read_own,
  output logic        read_link,
  output logic        write_own,
  output logic [9:0]  slot,
  input  logic        grant,

  input  logic [10:0] own_head,
  input  logic [2:0]  own_state,
  input  logic [18:0] own_location,
  input  logic [28:0] own_link,
  output logic        write_own_enable,
  output logic [56:0] write_own_record,

  output logic        decision_valid,
  output logic [61:0] decision,
  output logic        free_valid,
  output logic [9:0]  free_slot,
  output logic        walk_release,

  output logic        busy
);

  localparam int WALK_DEPTH = 8;
  localparam int REPLAY_CREDITS = 4;
  localparam logic STEP_HEAD = 1'b0;
  localparam logic STEP_WAITER = 1'b1;
  localparam logic [2:0] STATE_HELD = 3'd1;
  localparam logic [2:0] STATE_COMPLETING = 3'd3;
  localparam logic [2:0] STATE_RETIRING = 3'd5;

  logic        rpl_credit_q;
  logic [31:0] entry [WALK_DEPTH];
  logic [WALK_DEPTH-1:0] entry_clk;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [31:0] item;
  logic [9:0]  item_slot;
  logic        item_fold_taken;
  logic [9:0]  item_fold_slot;
  logic        item_next_valid;
  logic [9:0]  item_next_slot;

  logic        step;
  logic        in_flight;
  logic [9:0]  current;
  logic [2:0]  credits;
  logic        next_valid_raw;
  logic [9:0]  next_slot_raw;
  logic        skip;
  logic        next_valid;
  logic [9:0]  next_slot;
  logic        step_done;
  logic        ending;
  logic        replay_clk;
  logic [15:0] item_tag;
  logic [1:0]  item_opcode;
  logic        holds_place;
  logic        draining;
  logic        drain_start;
  logic        walk_done;
  logic        drain_done;
  logic        head_done;
  logic [9:0]  retire_top;
  logic        retire_top_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_credit_q <= 1'b0;
    end else begin
      rpl_credit_q <= rpl_credit;
    end
  end

  // walk queue, places reserved by the completion check
  for (genvar i = 0; i < WALK_DEPTH; i++) begin : g_entry
    ocu_clock_gate u_gate (
      .clk       (clk),
      .enable    (walk_push & (write_pointer == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [31:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= {walk_next_slot, walk_next_valid, walk_fold_slot, walk_fold_taken, walk_slot};
    end

    assign entry[i] = word;
  end

  assign item = entry[read_pointer];
  assign item_slot = item[9:0];
  assign item_fold_taken = item[10];
  assign item_fold_slot = item[20:11];
  assign item_next_valid = item[21];
  assign item_next_slot = item[31:22];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(walk_push);
      read_pointer <= read_pointer + 3'(ending);
      count <= count + 4'(walk_push) - 4'(ending);
    end
  end

  // the head step frees the record, since no lookup can name the slot after its remove result, and a waiter step
  // holds the decision port in case it is the last. The head step takes a decision place only while more than the
  // first-decision window is free; without one it makes the record retiring and pushes the piece on the retire
  // stack, which is popped ahead of the next walk once places are free again
  assign drain_start = retire_top_valid & release_room & (step == STEP_HEAD);

  always_comb begin
    request = 1'b0;
    request_decision = 1'b0;
    request_emit = 1'b0;
    read_own = 1'b0;
    read_link = 1'b0;
    write_own = 1'b0;
    slot = item_slot;
    if (!in_flight && drain_start) begin
      request = 1'b1;
      request_decision = 1'b1;
      request_emit = 1'b1;
      read_own = 1'b1;
      read_link = 1'b1;
      write_own = 1'b1;
      slot = retire_top;
    end else if (!in_flight && count != '0) begin
      if (step == STEP_HEAD) begin
        request = 1'b1;
        request_decision = release_room;
        request_emit = release_room;
        read_own = 1'b1;
        read_link = 1'b1;
        write_own = 1'b1;
      end else begin
        request = credits != '0;
        request_emit = holds_place;
        read_own = 1'b1;
        read_link = 1'b1;
        slot = current;
      end
    end
  end

  // the folded waiter was replayed with the remove, so its saved next is taken instead
  assign step_done = in_flight;
  assign walk_done = in_flight & ~draining;
  assign drain_done = in_flight & draining;
  assign head_done = walk_done & (step == STEP_HEAD);
  assign ending = walk_done & ~next_valid;
  assign next_valid_raw = (step == STEP_HEAD) ? own_head[0] : own_link[0];
  assign next_slot_raw = (step == STEP_HEAD) ? own_head[10:1] : own_link[10:1];
  assign skip = item_fold_taken & next_valid_raw & (next_slot_raw == item_fold_slot);
  assign next_valid = skip ? item_next_valid : next_valid_raw;
  assign next_slot = skip ? item_next_slot : next_slot_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_HEAD;
      in_flight <= 1'b0;
    end else begin
      if (grant) begin
        in_flight <= 1'b1;
      end else if (step_done) begin
        in_flight <= 1'b0;
      end
      if (walk_done) begin
        step <= next_valid ? STEP_WAITER : STEP_HEAD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else if (grant) begin
      draining <= drain_start;
    end
  end

  always_ff @(posedge clk) begin
    if (grant && !drain_start && step == STEP_HEAD) begin
      holds_place <= release_room;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_done) begin
      current <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_done && step == STEP_HEAD) begin
      item_tag <= own_link[26:11];
      item_opcode <= own_link[28:27];
    end
  end

  // retire stack, linked through the head field of each piece's record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_top_valid <= 1'b0;
    end else if (head_done && !holds_place) begin
      retire_top_valid <= 1'b1;
    end else if (drain_done) begin
      retire_top_valid <= own_head[0];
    end
  end

  always_ff @(posedge clk) begin
    if (head_done && !holds_place) begin
      retire_top <= item_slot;
    end else if (drain_done) begin
      retire_top <= own_head[10:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(REPLAY_CREDITS);
    end else begin
      credits <= credits - 3'(grant & ~drain_start & (step == STEP_WAITER)) + 3'(rpl_credit_q);
    end
  end

  // replay request for a waiter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_valid <= 1'b0;
    end else begin
      rpl_valid <= walk_done & (step == STEP_WAITER);
    end
  end

  ocu_clock_gate u_replay_gate (
    .clk       (clk),
    .enable    (walk_done & (step == STEP_WAITER)),
    .scan_en   (scan_en),
    .gated_clk (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    rpl_slot <= current;
    rpl_location <= own_location;
    rpl_tag <= own_link[26:11];
    rpl_opcode <= own_link[28:27];
  end

  // record freed or made retiring at the head, slot returned and retired at the end
  assign write_own_enable = head_done | drain_done;
  assign write_own_record = (head_done && !holds_place) ? {retire_top, retire_top_valid, STATE_RETIRING, 43'b0} : '0;
  assign decision_valid = (ending & holds_place) | drain_done;
  always_comb begin
    if (drain_done) begin
      decision = {1'b1, 29'b0, own_link[28:27], own_link[26:11], retire_top, 4'b0};
    end else if (step == STEP_HEAD) begin
      decision = {1'b1, 29'b0, own_link[28:27], own_link[26:11], item_slot, 4'b0};
    end else begin
      decision = {1'b1, 29'b0, item_opcode, item_tag, item_slot, 4'b0};
    end
  end
  assign free_valid = (ending & holds_place) | drain_done;
  assign free_slot = drain_done ? retire_top : item_slot;
  assign walk_release = ending;

  assign busy = (count != '0) | retire_top_valid;

  // checks sample on the falling edge, since a partition's reset synchronizer
  // whose input starts low is reset only at the first rising edge, where a check
  // would see the random start state
  a_walk_queue_bound: assert property (@(negedge clk) disable iff (!rst_n)
    !(walk_push && count == 4'(WALK_DEPTH)));
  a_credit_bound: assert property (@(negedge clk) disable iff (!rst_n)
    !(credits > 3'(REPLAY_CREDITS)));
  a_head_completing: assert property (@(negedge clk) disable iff (!rst_n)
    !(walk_done && step == STEP_HEAD && own_state != STATE_COMPLETING));
  a_waiter_held: assert property (@(negedge clk) disable iff (!rst_n)
    !(walk_done && step == STEP_WAITER && own_state != STATE_HELD));
  a_drain_retiring: assert property (@(negedge clk) disable iff (!rst_n)
    !(drain_done && own_state != STATE_RETIRING));

endmodule
