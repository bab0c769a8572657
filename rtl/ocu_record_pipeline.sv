module ocu_record_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        result_request,
  input  logic        result_continue,
  input  logic        result_emit,
  input  logic        result_read_blocker,
  input  logic        result_read_own,
  input  logic        result_read_link,
  input  logic        result_write_blocker,
  input  logic        result_write_own,
  input  logic        result_write_link,
  input  logic [9:0]  result_blocker_slot,
  input  logic [9:0]  result_own_slot,
  output logic        result_grant,

  input  logic        check_request,
  input  logic [9:0]  check_slot,
  output logic        check_grant,

  input  logic        walk_request,
  input  logic        walk_emit,
  input  logic        walk_read_own,
  input  logic        walk_read_link,
  input  logic        walk_write_own,
  input  logic [9:0]  walk_slot,
  output logic        walk_grant,

  output logic [56:0] blocker_record,
  output logic [56:0] own_record,
  output logic [28:0] own_link,
  output logic [56:0] background_record,
  output logic [28:0] background_link,

  input  logic        write_blocker,
  input  logic [56:0] write_blocker_record,
  input  logic        write_own,
  input  logic [56:0] write_own_record,
  input  logic        write_link,
  input  logic [28:0] write_link_word,
  input  logic        write_background,
  input  logic [56:0] write_background_record,

  output logic        busy,
  output logic        init_done
);

  logic [7:0] sweep_row;

  logic [3:0]       record_pending_valid;
  logic [3:0][7:0]  record_pending_row;
  logic [3:0][56:0] record_pending_data;
  logic [3:0]       link_pending_valid;
  logic [3:0][7:0]  link_pending_row;
  logic [3:0][28:0] link_pending_data;

  logic [3:0] record_drain_demand;
  logic [3:0] link_drain_demand;

  logic [3:0] result_record_use;
  logic [3:0] result_link_use;
  logic [3:0] check_record_use;
  logic [3:0] walk_record_use;
  logic [3:0] walk_link_use;
  logic       check_fits;
  logic       walk_fits;

  logic result_ready;
  logic check_ready;
  logic walk_ready;
  logic result_first;
  logic walk_first;
  logic check_candidate;
  logic walk_candidate;
  logic background_turn;

  logic       stage_result_valid;
  logic       stage_write_blocker;
  logic       stage_write_own;
  logic       stage_write_link;
  logic [9:0] stage_blocker_slot;
  logic [9:0] stage_own_slot;
  logic       stage_background_valid;
  logic       stage_walk_valid;
  logic       stage_write_background;
  logic [9:0] stage_background_slot;
  logic [9:0] background_slot;

  logic [3:0]        record_result_blocker_hit;
  logic [3:0]        record_result_own_hit;
  logic [3:0]        record_background_hit;
  logic [3:0]        record_read_hit;
  logic [3:0]        record_drain;
  logic [3:0]        record_load_blocker;
  logic [3:0]        record_load_own;
  logic [3:0]        record_load_background;
  logic [3:0]        record_load;
  logic [3:0]        record_pending_clk;
  logic [3:0]        record_enable;
  logic [3:0]        record_write;
  logic [3:0][7:0]   record_row;
  logic [3:0][63:0]  record_write_data;
  logic [3:0][63:0]  record_read_data;

  logic [3:0]        link_result_hit;
  logic [3:0]        link_background_hit;
  logic [3:0]        link_read_hit;
  logic [3:0]        link_drain;
  logic [3:0]        link_load;
  logic [3:0]        link_pending_clk;
  logic [3:0]        link_enable;
  logic [3:0]        link_write;
  logic [3:0][7:0]   link_row;
  logic [3:0][31:0]  link_write_data;
  logic [3:0][31:0]  link_read_data;

  // sweep to state free after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_row <= sweep_row + 8'd1;
      init_done <= sweep_row == 8'd255;
    end
  end

  // a pending write that stage b must replace has to reach its macro this cycle
  for (genvar m = 0; m < 4; m++) begin : g_demand
    assign record_drain_demand[m] = record_pending_valid[m]
                                  & ((stage_write_blocker
                                      & (stage_blocker_slot[1:0] == 2'(m))
                                      & (record_pending_row[m] != stage_blocker_slot[9:2]))
                                   | (stage_write_own
                                      & (stage_own_slot[1:0] == 2'(m))
                                      & (record_pending_row[m] != stage_own_slot[9:2]))
                                   | (stage_write_background
                                      & (stage_background_slot[1:0] == 2'(m))
                                      & (record_pending_row[m] != stage_background_slot[9:2])));
    assign link_drain_demand[m] = link_pending_valid[m]
                                & stage_write_link
                                & (stage_own_slot[1:0] == 2'(m))
                                & (link_pending_row[m] != stage_own_slot[9:2]);
  end

  // macros each access group reads or writes
  for (genvar m = 0; m < 4; m++) begin : g_use
    assign result_record_use[m] = ((result_read_blocker | result_write_blocker) & (result_blocker_slot[1:0] == 2'(m)))
                                | ((result_read_own | result_write_own) & (result_own_slot[1:0] == 2'(m)));
    assign result_link_use[m] = (result_read_link | result_write_link) & (result_own_slot[1:0] == 2'(m));
    assign check_record_use[m] = check_slot[1:0] == 2'(m);
    assign walk_record_use[m] = (walk_read_own | walk_write_own) & (walk_slot[1:0] == 2'(m));
    assign walk_link_use[m] = walk_read_link & (walk_slot[1:0] == 2'(m));
  end

  assign check_fits = ~|(result_record_use & check_record_use);
  assign walk_fits = ~|(result_record_use & walk_record_use)
                   & ~|(result_link_use & walk_link_use)
                   & ~(result_emit & walk_emit);

  // stage a: a result group and a background group issue together when their macros differ
  assign result_ready = init_done
                      & result_request
                      & ~((result_read_blocker & record_drain_demand[result_blocker_slot[1:0]])
                        | (result_read_own & record_drain_demand[result_own_slot[1:0]])
                        | (result_read_link & link_drain_demand[result_own_slot[1:0]]));
  assign check_ready = init_done & check_request & ~record_drain_demand[check_slot[1:0]];
  assign walk_ready = init_done
                    & walk_request
                    & ~((walk_read_own & record_drain_demand[walk_slot[1:0]])
                      | (walk_read_link & link_drain_demand[walk_slot[1:0]]));

  // a check that lost to a conflicting result goes first next time. The walk goes ahead of a conflicting
  // result, since its steps bound the completion rate, but never in two cycles running.
  assign result_first = result_continue | ~background_turn;
  assign walk_first = ~result_continue & ~stage_walk_valid;

  always_comb begin
    check_candidate = check_ready;
    walk_candidate = walk_ready;
    if (result_first && result_ready) begin
      check_candidate = check_ready & check_fits;
      walk_candidate = walk_ready & (walk_fits | walk_first);
    end
    walk_grant = walk_candidate;
    check_grant = check_candidate & ~walk_candidate;
    result_grant = result_ready
                 & ~(check_grant & ~check_fits)
                 & ~(walk_grant & ~walk_fits);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      background_turn <= 1'b0;
    end else begin
      if (check_grant | walk_grant) begin
        background_turn <= 1'b0;
      end else if (result_grant & (check_ready | walk_ready)) begin
        background_turn <= 1'b1;
      end
    end
  end

  assign background_slot = check_grant ? check_slot : walk_slot;

  // stage b
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_result_valid <= 1'b0;
      stage_write_blocker <= 1'b0;
      stage_write_own <= 1'b0;
      stage_write_link <= 1'b0;
      stage_background_valid <= 1'b0;
      stage_walk_valid <= 1'b0;
      stage_write_background <= 1'b0;
    end else begin
      stage_result_valid <= result_grant;
      stage_write_blocker <= result_grant & result_write_blocker;
      stage_write_own <= result_grant & result_write_own;
      stage_write_link <= result_grant & result_write_link;
      stage_background_valid <= check_grant | walk_grant;
      stage_walk_valid <= walk_grant;
      stage_write_background <= check_grant | (walk_grant & walk_write_own);
    end
  end

  always_ff @(posedge clk) begin
    stage_blocker_slot <= result_blocker_slot;
    stage_own_slot <= result_own_slot;
    stage_background_slot <= background_slot;
  end

  assign busy = stage_result_valid | stage_background_valid;

  // record macros: sweep, else read, else drain the pending write
  for (genvar m = 0; m < 4; m++) begin : g_record_port
    assign record_result_blocker_hit[m] = result_grant & result_read_blocker & (result_blocker_slot[1:0] == 2'(m));
    assign record_result_own_hit[m] = result_grant & result_read_own & (result_own_slot[1:0] == 2'(m));
    assign record_background_hit[m] = (check_grant | (walk_grant & walk_read_own)) & (background_slot[1:0] == 2'(m));
    assign record_read_hit[m] = record_result_blocker_hit[m] | record_result_own_hit[m] | record_background_hit[m];
    assign record_drain[m] = init_done & record_pending_valid[m] & ~record_read_hit[m];

    assign record_enable[m] = ~init_done | record_read_hit[m] | record_pending_valid[m];
    assign record_write[m] = ~init_done | record_drain[m];
    assign record_write_data[m] = {7'b0, record_pending_data[m] & {57{init_done}}};

    always_comb begin
      if (!init_done) begin
        record_row[m] = sweep_row;
      end else if (record_result_blocker_hit[m]) begin
        record_row[m] = result_blocker_slot[9:2];
      end else if (record_result_own_hit[m]) begin
        record_row[m] = result_own_slot[9:2];
      end else if (record_background_hit[m]) begin
        record_row[m] = background_slot[9:2];
      end else begin
        record_row[m] = record_pending_row[m];
      end
    end

    assign record_load_blocker[m] = write_blocker & (stage_blocker_slot[1:0] == 2'(m));
    assign record_load_own[m] = write_own & (stage_own_slot[1:0] == 2'(m));
    assign record_load_background[m] = write_background & (stage_background_slot[1:0] == 2'(m));
    assign record_load[m] = record_load_blocker[m] | record_load_own[m] | record_load_background[m];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_pending_valid[m] <= 1'b0;
      end else if (record_load[m]) begin
        record_pending_valid[m] <= 1'b1;
      end else if (record_drain[m]) begin
        record_pending_valid[m] <= 1'b0;
      end
    end

    ocu_clock_gate u_record_pending_gate (
      .clk       (clk),
      .enable    (record_load[m]),
      .scan_en   (scan_en),
      .gated_clk (record_pending_clk[m])
    );

    logic [7:0]  pending_row;
    logic [56:0] pending_data;

    always_ff @(posedge record_pending_clk[m]) begin
      if (record_load_blocker[m]) begin
        pending_row <= stage_blocker_slot[9:2];
        pending_data <= write_blocker_record;
      end else if (record_load_own[m]) begin
        pending_row <= stage_own_slot[9:2];
        pending_data <= write_own_record;
      end else begin
        pending_row <= stage_background_slot[9:2];
        pending_data <= write_background_record;
      end
    end

    assign record_pending_row[m] = pending_row;
    assign record_pending_data[m] = pending_data;
  end

  // link macros
  for (genvar m = 0; m < 4; m++) begin : g_link_port
    assign link_result_hit[m] = result_grant & result_read_link & (result_own_slot[1:0] == 2'(m));
    assign link_background_hit[m] = walk_grant & walk_read_link & (walk_slot[1:0] == 2'(m));
    assign link_read_hit[m] = link_result_hit[m] | link_background_hit[m];
    assign link_drain[m] = init_done & link_pending_valid[m] & ~link_read_hit[m];

    assign link_enable[m] = ~init_done | link_read_hit[m] | link_pending_valid[m];
    assign link_write[m] = ~init_done | link_drain[m];
    assign link_write_data[m] = {3'b0, link_pending_data[m] & {29{init_done}}};

    always_comb begin
      if (!init_done) begin
        link_row[m] = sweep_row;
      end else if (link_result_hit[m]) begin
        link_row[m] = result_own_slot[9:2];
      end else if (link_background_hit[m]) begin
        link_row[m] = walk_slot[9:2];
      end else begin
        link_row[m] = link_pending_row[m];
      end
    end

    assign link_load[m] = write_link & (stage_own_slot[1:0] == 2'(m));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_pending_valid[m] <= 1'b0;
      end else if (link_load[m]) begin
        link_pending_valid[m] <= 1'b1;
      end else if (link_drain[m]) begin
        link_pending_valid[m] <= 1'b0;
      end
    end

    ocu_clock_gate u_link_pending_gate (
      .clk       (clk),
      .enable    (link_load[m]),
      .scan_en   (scan_en),
      .gated_clk (link_pending_clk[m])
    );

    logic [7:0]  pending_row;
    logic [28:0] pending_data;

    always_ff @(posedge link_pending_clk[m]) begin
      pending_row <= stage_own_slot[9:2];
      pending_data <= write_link_word;
    end

    assign link_pending_row[m] = pending_row;
    assign link_pending_data[m] = pending_data;
  end

  ocu_slot_table u_slot_table (
    .clk        (clk),
    .enable     (record_enable),
    .write      (record_write),
    .row        (record_row),
    .write_data (record_write_data),
    .read_data  (record_read_data)
  );

  ocu_waiter_links u_waiter_links (
    .clk        (clk),
    .enable     (link_enable),
    .write      (link_write),
    .row        (link_row),
    .write_data (link_write_data),
    .read_data  (link_read_data)
  );

  // stage b read data: a pending write of the same row is newer than the macro
  always_comb begin
    if (record_pending_valid[stage_blocker_slot[1:0]]
        && record_pending_row[stage_blocker_slot[1:0]] == stage_blocker_slot[9:2]) begin
      blocker_record = record_pending_data[stage_blocker_slot[1:0]];
    end else begin
      blocker_record = record_read_data[stage_blocker_slot[1:0]][56:0];
    end
  end

  always_comb begin
    if (record_pending_valid[stage_own_slot[1:0]]
        && record_pending_row[stage_own_slot[1:0]] == stage_own_slot[9:2]) begin
      own_record = record_pending_data[stage_own_slot[1:0]];
    end else begin
      own_record = record_read_data[stage_own_slot[1:0]][56:0];
    end
  end

  always_comb begin
    if (link_pending_valid[stage_own_slot[1:0]]
        && link_pending_row[stage_own_slot[1:0]] == stage_own_slot[9:2]) begin
      own_link = link_pending_data[stage_own_slot[1:0]];
    end else begin
      own_link = link_read_data[stage_own_slot[1:0]][28:0];
    end
  end

  always_comb begin
    if (record_pending_valid[stage_background_slot[1:0]]
        && record_pending_row[stage_background_slot[1:0]] == stage_background_slot[9:2]) begin
      background_record = record_pending_data[stage_background_slot[1:0]];
    end else begin
      background_record = record_read_data[stage_background_slot[1:0]][56:0];
    end
  end

  always_comb begin
    if (link_pending_valid[stage_background_slot[1:0]]
        && link_pending_row[stage_background_slot[1:0]] == stage_background_slot[9:2]) begin
      background_link = link_pending_data[stage_background_slot[1:0]];
    end else begin
      background_link = link_read_data[stage_background_slot[1:0]][28:0];
    end
  end

  // checks sample on the falling edge, since a partition's reset synchronizer
  // whose input starts low is reset only at the first rising edge, where a check
  // would see the random start state
  // invariants
  a_continue_granted: assert property (@(negedge clk) disable iff (!rst_n)
    !(result_continue && !result_grant));
  a_one_background: assert property (@(negedge clk) disable iff (!rst_n)
    !(check_grant && walk_grant));
  a_pair_apart: assert property (@(negedge clk) disable iff (!rst_n)
    !(result_grant && check_grant && !check_fits) && !(result_grant && walk_grant && !walk_fits));
  a_result_reads_apart: assert property (@(negedge clk) disable iff (!rst_n)
    !(result_grant && result_read_blocker && result_read_own
      && result_blocker_slot[1:0] == result_own_slot[1:0]));
  a_blocker_write_announced: assert property (@(negedge clk) disable iff (!rst_n)
    !(write_blocker && !stage_write_blocker));
  a_own_write_announced: assert property (@(negedge clk) disable iff (!rst_n)
    !(write_own && !stage_write_own));
  a_link_write_announced: assert property (@(negedge clk) disable iff (!rst_n)
    !(write_link && !stage_write_link));
  a_background_write_announced: assert property (@(negedge clk) disable iff (!rst_n)
    !(write_background && !stage_write_background));

  for (genvar m = 0; m < 4; m++) begin : g_port_checks
    a_record_one_source: assert property (@(negedge clk) disable iff (!rst_n)
      (32'(record_load_blocker[m]) + 32'(record_load_own[m]) + 32'(record_load_background[m])) <= 1);
    a_record_one_read: assert property (@(negedge clk) disable iff (!rst_n)
      (32'(record_result_blocker_hit[m]) + 32'(record_result_own_hit[m]) + 32'(record_background_hit[m])) <= 1);
    a_link_one_read: assert property (@(negedge clk) disable iff (!rst_n)
      !(link_result_hit[m] && link_background_hit[m]));
    a_record_no_lost_write: assert property (@(negedge clk) disable iff (!rst_n)
      !(record_load[m] && record_pending_valid[m] && !record_drain[m]
        && record_pending_row[m] != (record_load_blocker[m] ? stage_blocker_slot[9:2]
                                   : record_load_own[m] ? stage_own_slot[9:2]
                                   : stage_background_slot[9:2])));
    a_link_no_lost_write: assert property (@(negedge clk) disable iff (!rst_n)
      !(link_load[m] && link_pending_valid[m] && !link_drain[m]
        && link_pending_row[m] != stage_own_slot[9:2]));
  end

endmodule
