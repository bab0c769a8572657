module ocu_scheduler
  import ocu_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,

  input  logic            command_valid,
  input  logic [1:0]      command_opcode,
  input  logic [3:0]      command_bank_mask,
  input  logic [3:0][7:0] command_bank_set,
  output logic            command_pop,

  input  logic            rmv_valid,
  input  logic [9:0]      rmv_slot,
  input  logic [18:0]     rmv_location,
  input  logic            rmv_fold_valid,
  input  logic [9:0]      rmv_fold_slot,
  output logic            rmv_credit,

  input  logic            rpl_valid,
  input  logic [9:0]      rpl_slot,
  input  logic [18:0]     rpl_location,
  input  logic [15:0]     rpl_tag,
  input  logic [1:0]      rpl_opcode,
  output logic            rpl_credit,

  input  logic            slot_push_valid,
  input  logic [9:0]      slot_push_id,
  output logic            slot_pop,

  input  logic            hres_credit,
  input  logic            completion_ready,
  input  logic            first_sent,

  input  logic [3:0]      res_valid,
  input  logic [3:0][7:0] res_set,
  input  logic [3:0]      res_nearly_full,

  output logic            issue_remove,
  output logic            issue_replay,
  output logic            issue_command,
  output logic [3:0]      bank_issue,
  output logic [3:0]      source_remove,
  output logic [3:0]      source_replay,
  output logic [3:0]      source_command,

  output logic [9:0]      remove_head_slot,
  output logic [18:0]     remove_head_location,
  output logic            remove_head_fold_valid,
  output logic [9:0]      remove_head_fold_slot,
  output logic [9:0]      replay_head_slot,
  output logic [18:0]     replay_head_location,
  output logic [15:0]     replay_head_tag,
  output logic [1:0]      replay_head_opcode,
  output logic [9:0]      slot_head,
  output logic            busy
);

  localparam int CREDIT_BITS = $clog2(RESULT_QUEUE_DEPTH + 1);

  logic                   remove_head_valid;
  logic                   replay_head_valid;
  logic [2:0]             remove_count;
  logic [2:0]             replay_count;
  logic                   slot_valid;
  logic [CREDIT_BITS-1:0] credits;
  logic [$clog2(FIRST_WINDOW + 1)-1:0] first_window;
  logic                   credit_available;
  logic [3:0]             last_started;
  logic [3:0][7:0]        last_set;
  logic [3:0][2:0]        inserted;
  logic [3:0][7:0]        remove_set;
  logic [3:0][7:0]        replay_set;
  logic [3:0][7:0]        issue_set;
  logic [3:0]             remove_free;
  logic [3:0]             replay_free;
  logic [3:0]             command_free;
  logic [3:0][255:0]      nearly_full;
  logic [3:0]             set_full;
  logic [3:0]             mask_remove;
  logic [3:0]             mask_replay;
  logic [3:0]             mask_command;
  logic                   command_reserved;
  logic                   remove_ready;
  logic                   replay_ready;
  logic                   command_ready;
  logic                   issue_any;
  logic                   slot_pop_now;

  function automatic logic [3:0] bank_mask(input logic [1:0] bank, input logic pair);
    logic [3:0] mask;
    mask = 4'b0001 << bank;
    if (pair) begin
      mask = mask | (4'b0001 << (bank + 2'd1));
    end
    return mask;
  endfunction

  // request queues from the hazard partition
  ocu_queue #(
    .WIDTH (40),
    .DEPTH (4)
  ) u_remove_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (rmv_valid),
    .push_data  ({rmv_slot, rmv_location, rmv_fold_valid, rmv_fold_slot}),
    .pop        (issue_remove),
    .head_valid (remove_head_valid),
    .head_data  ({remove_head_slot, remove_head_location, remove_head_fold_valid, remove_head_fold_slot}),
    .count      (remove_count)
  );

  ocu_queue #(
    .WIDTH (47),
    .DEPTH (4)
  ) u_replay_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (rpl_valid),
    .push_data  ({rpl_slot, rpl_location, rpl_tag, rpl_opcode}),
    .pop        (issue_replay),
    .head_valid (replay_head_valid),
    .head_data  ({replay_head_slot, replay_head_location, replay_head_tag, replay_head_opcode}),
    .count      (replay_count)
  );

  ocu_queue #(
    .WIDTH (10),
    .DEPTH (4)
  ) u_slot_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (slot_push_valid),
    .push_data  (slot_push_id),
    .pop        (slot_pop_now),
    .head_valid (slot_valid),
    .head_data  (slot_head),
    .count      ()
  );

  // nearly-full map, written in the cycle a result reaches the top
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nearly_full <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (res_valid[k]) begin
          nearly_full[k][res_set[k]] <= res_nearly_full[k];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      set_full[k] = nearly_full[k][command_bank_set[k]];
    end
  end

  // start rule per bank: no start at the set of the last cycle's start, and none three cycles after an insert,
  // whose row write takes the macro cycle of this start's read
  function automatic logic [3:0][7:0] sets_of(input logic [18:0] location);
    for (int k = 0; k < 4; k++) begin
      sets_of[k] = (2'(k) == location[1:0]) ? location[9:2] : location[17:10];
    end
  endfunction

  assign remove_set = sets_of(remove_head_location);
  assign replay_set = sets_of(replay_head_location);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      remove_free[k] = ~inserted[k][2] & ~(last_started[k] & (last_set[k] == remove_set[k]));
      replay_free[k] = ~inserted[k][2] & ~(last_started[k] & (last_set[k] == replay_set[k]));
      command_free[k] = ~inserted[k][2] & ~(last_started[k] & (last_set[k] == command_bank_set[k]));
    end
  end

  // a lower priority never takes a bank that a waiting higher priority needs
  assign command_reserved = command_opcode == OPCODE_RESERVED;
  assign mask_remove = remove_head_valid ? bank_mask(remove_head_location[1:0], remove_head_location[18]) : 4'b0000;
  assign mask_replay = replay_head_valid ? bank_mask(replay_head_location[1:0], replay_head_location[18]) : 4'b0000;
  assign mask_command = (command_valid & ~command_reserved) ? command_bank_mask : 4'b0000;

  assign source_remove = mask_remove;
  assign source_replay = mask_replay & ~mask_remove;
  assign source_command = mask_command & ~mask_remove & ~mask_replay;

  assign credit_available = credits != '0;
  assign remove_ready = remove_head_valid & credit_available & ((mask_remove & ~remove_free) == 4'b0000);
  assign replay_ready = replay_head_valid & credit_available & ((mask_replay & ~(replay_free & source_replay)) == 4'b0000);
  // a command waits while the completion queue is full, so that completions and their removes drain before new
  // pieces enter; otherwise held pieces pile up and starve the completion checks of record cycles
  // it also waits while FIRST_WINDOW commands are under way to their first decisions, whose places the hazard
  // partition keeps free
  assign command_ready = command_valid & credit_available & completion_ready & (first_window != '0)
                       & (command_reserved
                          | (slot_valid
                             & ((mask_command & ~(command_free & source_command)) == 4'b0000)
                             & ((mask_command & set_full) == 4'b0000)));

  assign issue_remove = remove_ready;
  assign issue_replay = replay_ready & ~remove_ready;
  assign issue_command = command_ready & ~remove_ready & ~replay_ready;
  assign issue_any = issue_remove | issue_replay | issue_command;
  assign bank_issue = (issue_remove ? mask_remove : 4'b0000)
                    | (issue_replay ? mask_replay : 4'b0000)
                    | (issue_command ? mask_command : 4'b0000);
  assign command_pop = issue_command;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      issue_set[k] = issue_remove ? remove_set[k] : issue_replay ? replay_set[k] : command_bank_set[k];
    end
  end
  assign slot_pop_now = issue_command & ~command_reserved;

  always_ff @(posedge clk) begin
    last_set <= issue_set;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_started <= '0;
      inserted <= '0;
      credits <= CREDIT_BITS'(RESULT_QUEUE_DEPTH);
      first_window <= $bits(first_window)'(FIRST_WINDOW);
      rmv_credit <= 1'b0;
      rpl_credit <= 1'b0;
      slot_pop <= 1'b0;
    end else begin
      last_started <= bank_issue;
      for (int k = 0; k < 4; k++) begin
        inserted[k] <= {inserted[k][1:0], issue_command & mask_command[k]};
      end
      credits <= credits - CREDIT_BITS'(issue_any) + CREDIT_BITS'(hres_credit);
      first_window <= first_window - $bits(first_window)'(issue_command) + $bits(first_window)'(first_sent);
      rmv_credit <= issue_remove;
      rpl_credit <= issue_replay;
      slot_pop <= slot_pop_now;
    end
  end

  assign busy = (remove_count != '0) | (replay_count != '0) | (credits != CREDIT_BITS'(RESULT_QUEUE_DEPTH));

  credit_range: assert property (@(posedge clk) disable iff (!reset_n)
    credits <= CREDIT_BITS'(RESULT_QUEUE_DEPTH));

  credit_spent_only_when_held: assert property (@(posedge clk) disable iff (!reset_n)
    issue_any |-> credit_available);

  credit_returned_only_when_spent: assert property (@(posedge clk) disable iff (!reset_n)
    hres_credit |-> (credits != CREDIT_BITS'(RESULT_QUEUE_DEPTH)) || issue_any);

  for (genvar k = 0; k < 4; k++) begin : g_check
    start_rule: assert property (@(posedge clk) disable iff (!reset_n)
      bank_issue[k] |-> !inserted[k][2] && !(last_started[k] && last_set[k] == issue_set[k]));
  end

  first_window_range: assert property (@(posedge clk) disable iff (!reset_n)
    first_window <= $bits(first_window)'(FIRST_WINDOW));
  one_issue_per_cycle: assert property (@(posedge clk) disable iff (!reset_n)
    $onehot0({issue_remove, issue_replay, issue_command}));

endmodule
