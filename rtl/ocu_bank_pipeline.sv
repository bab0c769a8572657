module ocu_bank_pipeline
  import ocu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic init_done,

  input  logic txn_valid,
  input  logic [1:0] txn_kind,
  input  logic [SET_WIDTH-1:0] txn_set,
  input  logic [TAG_WIDTH-1:0] txn_tag,
  input  logic [BLOCK_WIDTH-1:0] txn_first,
  input  logic [BLOCK_WIDTH-1:0] txn_last,
  input  logic [BLOCK_WIDTH-1:0] txn_start,
  input  logic txn_cont,
  input  logic txn_pair,
  input  logic [1:0] txn_opcode,
  input  logic [SLOT_WIDTH-1:0] txn_slot,
  input  logic txn_fold_valid,
  input  logic [SLOT_WIDTH-1:0] txn_fold_slot,

  output logic read_request,
  output logic [SET_WIDTH-1:0] read_set,
  output logic write_request,
  output logic [SET_WIDTH-1:0] write_set,
  output way_entry_t [WAYS-1:0] write_row,
  input  way_entry_t [WAYS-1:0] read_row,
  input  way_entry_t [WAYS-1:0] captured_row,

  output way_entry_t [WAYS-1:0] row,
  output logic [1:0] compare_kind,
  output way_entry_t new_entry,
  output logic compare_fold_valid,
  output logic [WAYS-1:0] own_match,
  output logic [WAYS-1:0] fold_match,
  output logic [USED_WIDTH-1:0] valid_count,
  input  way_entry_t [WAYS-1:0] merged_row,
  input  logic found,
  input  logic [1:0] code,
  input  logic [SLOT_WIDTH-1:0] blocker,
  input  logic [BLOCK_WIDTH-1:0] forward_offset,
  input  logic fold_found,
  input  logic fold_pair,
  input  logic [USED_WIDTH-1:0] used,
  input  logic nearly_full,

  output logic res_valid,
  output logic [1:0] res_kind,
  output logic [SET_WIDTH-1:0] res_set,
  output logic [SLOT_WIDTH-1:0] res_slot,
  output logic res_found,
  output logic [1:0] res_code,
  output logic [SLOT_WIDTH-1:0] res_blocker,
  output logic [BLOCK_WIDTH-1:0] res_fwd_offset,
  output logic res_fold_found,
  output logic res_fold_pair,
  output logic [USED_WIDTH-1:0] res_used,
  output logic res_nearly_full,
  output logic overflow
);

  localparam int MACROS = WAYS / 2;

  typedef struct packed {
    logic [1:0] kind;
    logic [SET_WIDTH-1:0] set;
    logic [TAG_WIDTH-1:0] tag;
    logic [SLOT_WIDTH-1:0] slot;
    logic [1:0] opcode;
    logic [BLOCK_WIDTH-1:0] offset;
    logic [BLOCK_WIDTH-1:0] length;
    logic cont;
    logic pair;
    logic fold_valid;
  } stage_t;

  function automatic logic [WAYS-1:0] valid_of(input way_entry_t [WAYS-1:0] entries);
    for (int i = 0; i < WAYS; i++) begin
      valid_of[i] = entries[i].valid;
    end
  endfunction

  // valid chain, the result register is stage 5
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      valid_1 <= txn_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      res_valid <= valid_4;
    end
  end

  // input register
  logic [1:0] kind_1;
  logic [SET_WIDTH-1:0] set_1;
  logic [TAG_WIDTH-1:0] tag_1;
  logic [BLOCK_WIDTH-1:0] first_1;
  logic [BLOCK_WIDTH-1:0] last_1;
  logic [BLOCK_WIDTH-1:0] start_1;
  logic cont_1;
  logic pair_1;
  logic [1:0] opcode_1;
  logic [SLOT_WIDTH-1:0] slot_1;
  logic fold_valid_1;
  logic [SLOT_WIDTH-1:0] fold_slot_1;

  always_ff @(posedge clk) begin
    kind_1 <= txn_kind;
    set_1 <= txn_set;
    tag_1 <= txn_tag;
    first_1 <= txn_first;
    last_1 <= txn_last;
    start_1 <= txn_start;
    cont_1 <= txn_cont;
    pair_1 <= txn_pair;
    opcode_1 <= txn_opcode;
    slot_1 <= txn_slot;
    fold_valid_1 <= txn_fold_valid;
    fold_slot_1 <= txn_fold_slot;
  end

  assign read_request = valid_1;
  assign read_set = set_1;

  // set address stage, macro read at its end
  logic stage_2_clk;
  logic stage_3_clk;
  logic stage_4_clk;
  logic result_clk;
  stage_t stage_2;
  stage_t stage_3;
  stage_t stage_4;
  logic [SLOT_WIDTH-1:0] fold_slot_2;
  logic [SLOT_WIDTH-1:0] fold_slot_3;
  way_entry_t [WAYS-1:0] merged_q;
  way_entry_t [WAYS-1:0] previous_q;

  ocu_clock_gate u_stage_2_gate (
    .clk(clk),
    .enable(valid_1),
    .scan_en(scan_en),
    .gated_clk(stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    stage_2.kind <= kind_1;
    stage_2.set <= set_1;
    stage_2.tag <= tag_1;
    stage_2.slot <= slot_1;
    stage_2.opcode <= opcode_1;
    stage_2.offset <= start_1;
    stage_2.length <= last_1 - first_1;
    stage_2.cont <= cont_1;
    stage_2.pair <= pair_1;
    stage_2.fold_valid <= fold_valid_1;
    fold_slot_2 <= fold_slot_1;
  end

  // valid flops of every set, read in stage 2 with the macro read and registered. The flops are written a
  // cycle after the result, so the updates of the transactions three and four cycles ahead, which they do not
  // hold yet, come from the merged-row register and the write register
  logic [WAYS-1:0] flop_valid;
  logic [WAYS-1:0] read_valid_next;
  logic [WAYS-1:0] read_valid;
  logic update;
  logic pending;
  logic [SET_WIDTH-1:0] pending_set;
  logic [WAYS-1:0] pending_valid;
  logic [15:0] write_high;
  logic [15:0] write_low;

  assign update = res_valid && res_kind != KIND_REPLAY;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      write_high <= '0;
    end else begin
      pending <= update;
      write_high <= update ? 16'(1) << res_set[7:4] : '0;
    end
  end

  always_ff @(posedge clk) begin
    pending_set <= res_set;
    pending_valid <= valid_of(merged_q);
    write_low <= 16'(1) << res_set[3:0];
  end

  ocu_bank_valid_array u_valid_array (
    .clk(clk),
    .reset(reset),
    .read_set(stage_2.set),
    .read_valid(flop_valid),
    .write_high(write_high),
    .write_low(write_low),
    .write_valid(pending_valid)
  );

  assign read_valid_next = (res_valid && res_set == stage_2.set) ? valid_of(merged_q)
                         : (pending && pending_set == stage_2.set) ? pending_valid
                         : flop_valid;

  // bypass select, decoded a cycle ahead; only a transaction two cycles earlier has an update that neither the
  // macros nor the registered valid bits hold, and a transaction in the cycle between moves its row to previous_q
  logic match_5;
  logic take_merged_next;
  logic take_previous_next;
  logic take_captured_next;
  logic [WAYS-1:0] take_merged;
  logic [WAYS-1:0] take_previous;
  logic [WAYS-1:0] take_captured;

  assign match_5 = res_valid && res_set == stage_3.set;
  assign take_merged_next = match_5 && !valid_4;
  assign take_previous_next = match_5 && valid_4;
  assign take_captured_next = !match_5;

  // slot matches and occupancy of the row that the compare will select, a cycle early
  logic [WAYS-1:0] next_valid;
  logic [WAYS-1:0] own_match_next;
  logic [WAYS-1:0] fold_match_next;
  logic [USED_WIDTH-1:0] valid_count_next;
  logic [USED_WIDTH-1:0] merged_count;
  logic [USED_WIDTH-1:0] read_count;

  // each source counted on its own, so that the count waits for no select
  always_comb begin
    merged_count = '0;
    read_count = '0;
    for (int i = 0; i < WAYS; i++) begin
      merged_count += USED_WIDTH'(merged_q[i].valid);
      read_count += USED_WIDTH'(read_valid[i]);
    end
  end

  assign next_valid = match_5 ? valid_of(merged_q) : read_valid;
  assign valid_count_next = match_5 ? merged_count : read_count;

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      logic [SLOT_WIDTH-1:0] slot;
      slot = match_5 ? merged_q[i].slot : read_row[i].slot;
      own_match_next[i] = next_valid[i] && slot == stage_3.slot;
      fold_match_next[i] = next_valid[i] && slot == fold_slot_3;
    end
  end

  ocu_clock_gate u_stage_3_gate (
    .clk(clk),
    .enable(valid_2),
    .scan_en(scan_en),
    .gated_clk(stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    stage_3 <= stage_2;
    fold_slot_3 <= fold_slot_2;
    read_valid <= read_valid_next;
  end

  // compare stage registers and bypass select
  ocu_clock_gate u_stage_4_gate (
    .clk(clk),
    .enable(valid_3),
    .scan_en(scan_en),
    .gated_clk(stage_4_clk)
  );

  logic [WAYS-1:0] compare_valid;

  always_ff @(posedge stage_4_clk) begin
    stage_4 <= stage_3;
    take_merged <= {WAYS{take_merged_next}};
    take_previous <= {WAYS{take_previous_next}};
    take_captured <= {WAYS{take_captured_next}};
    compare_valid <= next_valid;
    own_match <= own_match_next;
    fold_match <= fold_match_next;
    valid_count <= valid_count_next;
  end

  // compare stage
  // each way has its own copy of the select registers, because one copy drove every bit of the row through
  // about 270 ps of buffers on the bank loop
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      row[i] = ({$bits(way_entry_t){take_merged[i]}} & merged_q[i])
             | ({$bits(way_entry_t){take_previous[i]}} & previous_q[i])
             | ({$bits(way_entry_t){take_captured[i]}} & captured_row[i]);
      row[i].valid = compare_valid[i];
    end
  end

  assign compare_kind = stage_4.kind;
  assign compare_fold_valid = stage_4.fold_valid;

  always_comb begin
    new_entry = '0;
    new_entry.valid = 1'b1;
    new_entry.opcode = stage_4.opcode;
    new_entry.offset = stage_4.offset;
    new_entry.length = stage_4.length;
    new_entry.cont = stage_4.cont;
    new_entry.pair = stage_4.pair;
    new_entry.slot = stage_4.slot;
    new_entry.tag = stage_4.tag;
  end

  // merged rows, the bypass sources and the write data
  for (genvar k = 0; k < MACROS; k++) begin : g_merged
    logic merged_clk;
    way_entry_t [1:0] merged_pair_q;
    way_entry_t [1:0] previous_pair_q;

    ocu_clock_gate u_merged_gate (
      .clk(clk),
      .enable(valid_4),
      .scan_en(scan_en),
      .gated_clk(merged_clk)
    );

    always_ff @(posedge merged_clk) begin
      merged_pair_q <= merged_row[2*k+:2];
      previous_pair_q <= merged_pair_q;
    end

    assign merged_q[2*k+:2] = merged_pair_q;
    assign previous_q[2*k+:2] = previous_pair_q;
  end

  // result register
  ocu_clock_gate u_result_gate (
    .clk(clk),
    .enable(valid_4),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_kind <= stage_4.kind;
    res_set <= stage_4.set;
    res_slot <= stage_4.slot;
    res_found <= found;
    res_code <= code;
    res_blocker <= blocker;
    res_fwd_offset <= forward_offset;
    res_fold_found <= fold_found;
    res_fold_pair <= fold_pair;
    res_used <= used;
    res_nearly_full <= nearly_full;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow <= 1'b0;
    end else if (valid_4 && stage_4.kind == KIND_INSERT && !found) begin
      overflow <= 1'b1;
    end
  end

  // an insert writes its merged row three cycles after its read, the macro controls taking the request a cycle
  // ahead; the valid bit of the macro word is written 0 and never read
  logic write_now;

  assign write_request = valid_4 && stage_4.kind == KIND_INSERT;
  assign write_set = stage_4.set;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_now <= 1'b0;
    end else begin
      write_now <= write_request;
    end
  end

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      write_row[i] = {$bits(way_entry_t){write_now}} & merged_q[i];
      write_row[i].valid = 1'b0;
    end
  end

  // checks sample on the falling edge, since a partition's reset synchronizer
  // whose input starts low is reset only at the first rising edge, where a check
  // would see the random start state
  // checks
  same_set_apart: assert property (@(negedge clk) disable iff (reset) txn_valid && valid_1 |-> txn_set != set_1);
  read_clear_of_write: assert property (@(negedge clk) disable iff (reset)
    txn_valid |-> !(valid_3 && stage_3.kind == KIND_INSERT));
  start_after_init: assert property (@(negedge clk) disable iff (reset) txn_valid |-> init_done);
  known_kind: assert property (@(negedge clk) disable iff (reset) txn_valid |-> txn_kind != 2'd3);
  insert_finds_free_way: assert property (@(negedge clk) disable iff (reset) valid_4 && stage_4.kind == KIND_INSERT |-> found);
  entry_found: assert property (@(negedge clk) disable iff (reset) valid_4 && stage_4.kind != KIND_INSERT |-> found);

endmodule
