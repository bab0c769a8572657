module jersey_ocu
  import ocu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [95:0]  dec_data,

  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [9:0]   cpl_slot,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic core_reset_n;
  logic reg_reset_n;
  logic core_out_of_reset;

  // command head
  logic        command_valid;
  logic [1:0]  command_opcode;
  logic [1:0]  command_bank;
  logic        command_pair;
  logic [3:0]  command_bank_mask;
  logic [3:0][7:0] command_bank_set;
  logic [32:0] command_tag0;
  logic        command_tag_carry;
  logic [4:0]  command_first;
  logic [4:0]  command_last0;
  logic [4:0]  command_last1;
  logic [23:0] command_pointer;
  logic [15:0] command_piece_tag;
  logic        command_pop;
  logic [10:0] occupancy;
  logic        command_accepted;
  logic        command_rejected;
  logic        command_busy;

  // scheduler
  logic        issue_remove;
  logic        issue_replay;
  logic        issue_command;
  logic [3:0]  bank_issue;
  logic [3:0]  source_remove;
  logic [3:0]  source_replay;
  logic [3:0]  source_command;
  logic [9:0]  remove_head_slot;
  logic [18:0] remove_head_location;
  logic        remove_head_fold_valid;
  logic [9:0]  remove_head_fold_slot;
  logic [9:0]  replay_head_slot;
  logic [18:0] replay_head_location;
  logic [15:0] replay_head_tag;
  logic [1:0]  replay_head_opcode;
  logic [9:0]  slot_head;
  logic        scheduler_busy;

  // spine to the banks
  logic [3:0]       txn_valid;
  logic [3:0][1:0]  txn_kind;
  logic [3:0][7:0]  txn_set;
  logic [3:0][32:0] txn_tag;
  logic [3:0][4:0]  txn_first;
  logic [3:0][4:0]  txn_last;
  logic [3:0][4:0]  txn_start;
  logic [3:0]       txn_cont;
  logic [3:0]       txn_pair;
  logic [3:0][1:0]  txn_opcode;
  logic [3:0][9:0]  txn_slot;
  logic [3:0]       txn_fold_valid;
  logic [3:0][9:0]  txn_fold_slot;

  // bank results
  logic [3:0]       res_valid;
  logic [3:0][1:0]  res_kind;
  logic [3:0][7:0]  res_set;
  logic [3:0][9:0]  res_slot;
  logic [3:0]       res_found;
  logic [3:0][1:0]  res_code;
  logic [3:0][9:0]  res_blocker;
  logic [3:0][4:0]  res_fwd_offset;
  logic [3:0]       res_fold_found;
  logic [3:0]       res_fold_pair;
  logic [3:0][3:0]  res_used;
  logic [3:0]       res_nearly_full;
  logic [3:0]       bank_init_done;
  logic [3:0]       bank_overflow;

  // side data at the merge
  logic        side_valid;
  logic [1:0]  side_kind;
  logic [9:0]  side_slot;
  logic [15:0] side_piece_tag;
  logic [1:0]  side_opcode;
  logic [23:0] side_pointer;
  logic [18:0] side_location;
  logic        side_fold_valid;
  logic [9:0]  side_fold_slot;
  logic        spine_busy;

  // hazard partition
  logic        hres_valid;
  logic [1:0]  hres_kind;
  logic [9:0]  hres_slot;
  logic [15:0] hres_tag;
  logic [1:0]  hres_opcode;
  logic [23:0] hres_pointer;
  logic [18:0] hres_location;
  logic [1:0]  hres_code;
  logic [9:0]  hres_blocker;
  logic [4:0]  hres_offset;
  logic        hres_fold_accept;
  logic [9:0]  hres_fold_slot;
  logic        hres_fold_valid;
  logic        hres_credit;
  logic        slot_push_valid;
  logic [9:0]  slot_push_id;
  logic        slot_pop;
  logic        hcpl_valid;
  logic [9:0]  hcpl_slot;
  logic        hcpl_credit;
  logic        rmv_valid;
  logic [9:0]  rmv_slot;
  logic [18:0] rmv_location;
  logic        rmv_fold_valid;
  logic [9:0]  rmv_fold_slot;
  logic        rmv_credit;
  logic        rpl_valid;
  logic [9:0]  rpl_slot;
  logic [18:0] rpl_location;
  logic [15:0] rpl_tag;
  logic [1:0]  rpl_opcode;
  logic        rpl_credit;
  logic        hdec_valid;
  logic [95:0] hdec_data;
  logic        hdec_credit;
  logic        hazard_init_done;
  logic        hazard_busy;
  logic        err_free;
  logic        err_held;
  logic        err_duplicate;
  logic        valid_completion;
  logic        forward_pulse;
  logic        hold_pulse;

  // decisions, completions, registers
  logic        retire;
  logic        first_sent;
  logic        decision_busy;
  logic        completion_busy;
  logic        init_done;
  logic        idle;
  logic        accept_next;
  logic        request;
  logic        held_write;
  logic [5:0]  held_word;
  logic [3:0]  held_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  // resets
  ocu_reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (core_reset_n)
  );

  ocu_reset_sync u_reg_reset_sync (
    .clk           (reg_clk),
    .async_reset_n (reg_rst_n),
    .reset_n       (reg_reset_n)
  );

  // the register port sees the core reset at once and its release two reg_clk edges late
  ocu_reset_sync u_port_core_reset_sync (
    .clk           (reg_clk),
    .async_reset_n (rst_n),
    .reset_n       (core_out_of_reset)
  );

  // the core reports ready once every partition has swept its memories
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &{bank_init_done, hazard_init_done};
    end
  end

  // west input
  ocu_command_input u_command_input (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data[94:0]),
    .init_done      (init_done),
    .accept_enable  (accept_next),
    .retire         (retire),
    .pop            (command_pop),
    .head_valid     (command_valid),
    .head_opcode    (command_opcode),
    .head_bank      (command_bank),
    .head_pair      (command_pair),
    .head_bank_mask (command_bank_mask),
    .head_bank_set  (command_bank_set),
    .head_tag0      (command_tag0),
    .head_tag_carry (command_tag_carry),
    .head_first     (command_first),
    .head_last0     (command_last0),
    .head_last1     (command_last1),
    .head_pointer   (command_pointer),
    .head_piece_tag (command_piece_tag),
    .occupancy      (occupancy),
    .accepted       (command_accepted),
    .rejected       (command_rejected),
    .busy           (command_busy)
  );

  ocu_scheduler u_scheduler (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .command_valid          (command_valid),
    .command_opcode         (command_opcode),
    .command_bank_mask      (command_bank_mask),
    .command_bank_set       (command_bank_set),
    .command_pop            (command_pop),
    .rmv_valid              (rmv_valid),
    .rmv_slot               (rmv_slot),
    .rmv_location           (rmv_location),
    .rmv_fold_valid         (rmv_fold_valid),
    .rmv_fold_slot          (rmv_fold_slot),
    .rmv_credit             (rmv_credit),
    .rpl_valid              (rpl_valid),
    .rpl_slot               (rpl_slot),
    .rpl_location           (rpl_location),
    .rpl_tag                (rpl_tag),
    .rpl_opcode             (rpl_opcode),
    .rpl_credit             (rpl_credit),
    .slot_push_valid        (slot_push_valid),
    .slot_push_id           (slot_push_id),
    .slot_pop               (slot_pop),
    .hres_credit            (hres_credit),
    .completion_ready       (cpl_ready),
    .first_sent             (first_sent),
    .res_valid              (res_valid),
    .res_set                (res_set),
    .res_nearly_full        (res_nearly_full),
    .issue_remove           (issue_remove),
    .issue_replay           (issue_replay),
    .issue_command          (issue_command),
    .bank_issue             (bank_issue),
    .source_remove          (source_remove),
    .source_replay          (source_replay),
    .source_command         (source_command),
    .remove_head_slot       (remove_head_slot),
    .remove_head_location   (remove_head_location),
    .remove_head_fold_valid (remove_head_fold_valid),
    .remove_head_fold_slot  (remove_head_fold_slot),
    .replay_head_slot       (replay_head_slot),
    .replay_head_location   (replay_head_location),
    .replay_head_tag        (replay_head_tag),
    .replay_head_opcode     (replay_head_opcode),
    .slot_head              (slot_head),
    .busy                   (scheduler_busy)
  );

  ocu_spine u_spine (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .issue_remove      (issue_remove),
    .issue_replay      (issue_replay),
    .issue_command     (issue_command),
    .bank_issue        (bank_issue),
    .source_remove     (source_remove),
    .source_replay     (source_replay),
    .source_command    (source_command),
    .remove_slot       (remove_head_slot),
    .remove_location   (remove_head_location),
    .remove_fold_valid (remove_head_fold_valid),
    .remove_fold_slot  (remove_head_fold_slot),
    .replay_slot       (replay_head_slot),
    .replay_location   (replay_head_location),
    .replay_tag        (replay_head_tag),
    .replay_opcode     (replay_head_opcode),
    .command_opcode    (command_opcode),
    .command_bank      (command_bank),
    .command_pair      (command_pair),
    .command_bank_set  (command_bank_set),
    .command_tag0      (command_tag0),
    .command_tag_carry (command_tag_carry),
    .command_first     (command_first),
    .command_last0     (command_last0),
    .command_last1     (command_last1),
    .command_pointer   (command_pointer),
    .command_piece_tag (command_piece_tag),
    .command_slot      (slot_head),
    .txn_valid         (txn_valid),
    .txn_kind          (txn_kind),
    .txn_set           (txn_set),
    .txn_tag           (txn_tag),
    .txn_first         (txn_first),
    .txn_last          (txn_last),
    .txn_start         (txn_start),
    .txn_cont          (txn_cont),
    .txn_pair          (txn_pair),
    .txn_opcode        (txn_opcode),
    .txn_slot          (txn_slot),
    .txn_fold_valid    (txn_fold_valid),
    .txn_fold_slot     (txn_fold_slot),
    .side_valid        (side_valid),
    .side_kind         (side_kind),
    .side_slot         (side_slot),
    .side_piece_tag    (side_piece_tag),
    .side_opcode       (side_opcode),
    .side_pointer      (side_pointer),
    .side_location     (side_location),
    .side_fold_valid   (side_fold_valid),
    .side_fold_slot    (side_fold_slot),
    .busy              (spine_busy)
  );

  // index banks
  ocu_index_bank u_bank0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .txn_valid       (txn_valid[0]),
    .txn_kind        (txn_kind[0]),
    .txn_set         (txn_set[0]),
    .txn_tag         (txn_tag[0]),
    .txn_first       (txn_first[0]),
    .txn_last        (txn_last[0]),
    .txn_start       (txn_start[0]),
    .txn_cont        (txn_cont[0]),
    .txn_pair        (txn_pair[0]),
    .txn_opcode      (txn_opcode[0]),
    .txn_slot        (txn_slot[0]),
    .txn_fold_valid  (txn_fold_valid[0]),
    .txn_fold_slot   (txn_fold_slot[0]),
    .res_valid       (res_valid[0]),
    .res_kind        (res_kind[0]),
    .res_set         (res_set[0]),
    .res_slot        (res_slot[0]),
    .res_found       (res_found[0]),
    .res_code        (res_code[0]),
    .res_blocker     (res_blocker[0]),
    .res_fwd_offset  (res_fwd_offset[0]),
    .res_fold_found  (res_fold_found[0]),
    .res_fold_pair   (res_fold_pair[0]),
    .res_used        (res_used[0]),
    .res_nearly_full (res_nearly_full[0]),
    .init_done       (bank_init_done[0]),
    .overflow        (bank_overflow[0])
  );

  ocu_index_bank u_bank1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .txn_valid       (txn_valid[1]),
    .txn_kind        (txn_kind[1]),
    .txn_set         (txn_set[1]),
    .txn_tag         (txn_tag[1]),
    .txn_first       (txn_first[1]),
    .txn_last        (txn_last[1]),
    .txn_start       (txn_start[1]),
    .txn_cont        (txn_cont[1]),
    .txn_pair        (txn_pair[1]),
    .txn_opcode      (txn_opcode[1]),
    .txn_slot        (txn_slot[1]),
    .txn_fold_valid  (txn_fold_valid[1]),
    .txn_fold_slot   (txn_fold_slot[1]),
    .res_valid       (res_valid[1]),
    .res_kind        (res_kind[1]),
    .res_set         (res_set[1]),
    .res_slot        (res_slot[1]),
    .res_found       (res_found[1]),
    .res_code        (res_code[1]),
    .res_blocker     (res_blocker[1]),
    .res_fwd_offset  (res_fwd_offset[1]),
    .res_fold_found  (res_fold_found[1]),
    .res_fold_pair   (res_fold_pair[1]),
    .res_used        (res_used[1]),
    .res_nearly_full (res_nearly_full[1]),
    .init_done       (bank_init_done[1]),
    .overflow        (bank_overflow[1])
  );

  ocu_index_bank u_bank2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .txn_valid       (txn_valid[2]),
    .txn_kind        (txn_kind[2]),
    .txn_set         (txn_set[2]),
    .txn_tag         (txn_tag[2]),
    .txn_first       (txn_first[2]),
    .txn_last        (txn_last[2]),
    .txn_start       (txn_start[2]),
    .txn_cont        (txn_cont[2]),
    .txn_pair        (txn_pair[2]),
    .txn_opcode      (txn_opcode[2]),
    .txn_slot        (txn_slot[2]),
    .txn_fold_valid  (txn_fold_valid[2]),
    .txn_fold_slot   (txn_fold_slot[2]),
    .res_valid       (res_valid[2]),
    .res_kind        (res_kind[2]),
    .res_set         (res_set[2]),
    .res_slot        (res_slot[2]),
    .res_found       (res_found[2]),
    .res_code        (res_code[2]),
    .res_blocker     (res_blocker[2]),
    .res_fwd_offset  (res_fwd_offset[2]),
    .res_fold_found  (res_fold_found[2]),
    .res_fold_pair   (res_fold_pair[2]),
    .res_used        (res_used[2]),
    .res_nearly_full (res_nearly_full[2]),
    .init_done       (bank_init_done[2]),
    .overflow        (bank_overflow[2])
  );

  ocu_index_bank u_bank3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .txn_valid       (txn_valid[3]),
    .txn_kind        (txn_kind[3]),
    .txn_set         (txn_set[3]),
    .txn_tag         (txn_tag[3]),
    .txn_first       (txn_first[3]),
    .txn_last        (txn_last[3]),
    .txn_start       (txn_start[3]),
    .txn_cont        (txn_cont[3]),
    .txn_pair        (txn_pair[3]),
    .txn_opcode      (txn_opcode[3]),
    .txn_slot        (txn_slot[3]),
    .txn_fold_valid  (txn_fold_valid[3]),
    .txn_fold_slot   (txn_fold_slot[3]),
    .res_valid       (res_valid[3]),
    .res_kind        (res_kind[3]),
    .res_set         (res_set[3]),
    .res_slot        (res_slot[3]),
    .res_found       (res_found[3]),
    .res_code        (res_code[3]),
    .res_blocker     (res_blocker[3]),
    .res_fwd_offset  (res_fwd_offset[3]),
    .res_fold_found  (res_fold_found[3]),
    .res_fold_pair   (res_fold_pair[3]),
    .res_used        (res_used[3]),
    .res_nearly_full (res_nearly_full[3]),
    .init_done       (bank_init_done[3]),
    .overflow        (bank_overflow[3])
  );

  ocu_result_merge u_result_merge (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .side_valid       (side_valid),
    .side_kind        (side_kind),
    .side_slot        (side_slot),
    .side_piece_tag   (side_piece_tag),
    .side_opcode      (side_opcode),
    .side_pointer     (side_pointer),
    .side_location    (side_location),
    .side_fold_valid  (side_fold_valid),
    .side_fold_slot   (side_fold_slot),
    .res_valid        (res_valid),
    .res_kind         (res_kind),
    .res_slot         (res_slot),
    .res_found        (res_found),
    .res_code         (res_code),
    .res_blocker      (res_blocker),
    .res_fwd_offset   (res_fwd_offset),
    .res_fold_found   (res_fold_found),
    .res_fold_pair    (res_fold_pair),
    .res_used         (res_used),
    .overflow         (bank_overflow),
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
    .hres_fold_valid  (hres_fold_valid)
  );

  // hazard partition
  ocu_hazard u_hazard (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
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
    .slot_push_valid  (slot_push_valid),
    .slot_push_id     (slot_push_id),
    .slot_pop         (slot_pop),
    .hcpl_valid       (hcpl_valid),
    .hcpl_slot        (hcpl_slot),
    .hcpl_credit      (hcpl_credit),
    .rmv_valid        (rmv_valid),
    .rmv_slot         (rmv_slot),
    .rmv_location     (rmv_location),
    .rmv_fold_valid   (rmv_fold_valid),
    .rmv_fold_slot    (rmv_fold_slot),
    .rmv_credit       (rmv_credit),
    .rpl_valid        (rpl_valid),
    .rpl_slot         (rpl_slot),
    .rpl_location     (rpl_location),
    .rpl_tag          (rpl_tag),
    .rpl_opcode       (rpl_opcode),
    .rpl_credit       (rpl_credit),
    .hdec_valid       (hdec_valid),
    .hdec_data        (hdec_data),
    .hdec_credit      (hdec_credit),
    .init_done        (hazard_init_done),
    .busy             (hazard_busy),
    .err_free         (err_free),
    .err_held         (err_held),
    .err_duplicate    (err_duplicate),
    .valid_completion (valid_completion),
    .forward_pulse    (forward_pulse),
    .hold_pulse       (hold_pulse)
  );

  // east output
  ocu_decision_output u_decision_output (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .hdec_valid  (hdec_valid),
    .hdec_data   (hdec_data),
    .hdec_credit (hdec_credit),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .retire      (retire),
    .first_sent  (first_sent),
    .busy        (decision_busy)
  );

  // north input
  ocu_completion_input u_completion_input (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .init_done   (init_done),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_slot    (cpl_slot),
    .hcpl_valid  (hcpl_valid),
    .hcpl_slot   (hcpl_slot),
    .hcpl_credit (hcpl_credit),
    .busy        (completion_busy)
  );

  // register port
  ocu_register_port u_register_port (
    .reg_clk           (reg_clk),
    .reg_reset_n       (reg_reset_n),
    .core_out_of_reset (core_out_of_reset),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_word          (reg_addr[7:2]),
    .reg_wdata         (reg_wdata[3:0]),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request           (request),
    .held_write        (held_write),
    .held_word         (held_word),
    .held_wdata        (held_wdata),
    .core_ack          (core_ack),
    .core_rdata        (core_rdata)
  );

  assign idle = init_done & (occupancy == '0) & ~command_busy & ~scheduler_busy & ~spine_busy & ~hres_valid
              & ~decision_busy & ~completion_busy & ~hazard_busy;

  ocu_registers u_registers (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .request          (request),
    .held_write       (held_write),
    .held_word        (held_word),
    .held_wdata       (held_wdata),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .init_done        (init_done),
    .idle             (idle),
    .occupancy        (occupancy),
    .command_accepted (command_accepted),
    .command_rejected (command_rejected),
    .valid_completion (valid_completion),
    .forward_pulse    (forward_pulse),
    .hold_pulse       (hold_pulse),
    .err_free         (err_free),
    .err_held         (err_held),
    .err_duplicate    (err_duplicate),
    .accept_next      (accept_next)
  );

  // top chains are stitched after synthesis
  assign scan_out[11:10] = '0;

  no_command_in_reset: assert property (@(posedge clk)
    !core_reset_n || !init_done |-> !(cmd_valid && cmd_ready));

  no_completion_in_reset: assert property (@(posedge clk)
    !core_reset_n || !init_done |-> !(cpl_valid && cpl_ready));

  no_decision_in_reset: assert property (@(posedge clk)
    !core_reset_n |-> !(dec_valid && dec_ready));

  no_ack_in_reset: assert property (@(posedge reg_clk)
    !reg_reset_n |-> !reg_ack);

endmodule
