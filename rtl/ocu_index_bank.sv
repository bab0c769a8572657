module ocu_index_bank
  import ocu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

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
  output logic init_done,
  output logic overflow
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // the partition's own synchronizer asserts its reset at once and releases
  // it on a clock edge, so no flop runs a cycle on a stale reset
  logic reset_n;
  logic reset;

  ocu_reset_sync u_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (reset_n)
  );

  assign reset = !reset_n;

  logic read_request;
  logic [SET_WIDTH-1:0] read_set;
  logic write_request;
  logic [SET_WIDTH-1:0] write_set;
  way_entry_t [WAYS-1:0] write_row;
  way_entry_t [WAYS-1:0] read_row;
  way_entry_t [WAYS-1:0] captured_row;

  ocu_bank_set_memory u_set_memory (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_request(read_request),
    .read_set(read_set),
    .write_request(write_request),
    .write_set(write_set),
    .write_row(write_row),
    .read_row(read_row),
    .captured_row(captured_row),
    .init_done(init_done)
  );

  way_entry_t [WAYS-1:0] row;
  way_entry_t [WAYS-1:0] merged_row;
  way_entry_t new_entry;
  logic [1:0] compare_kind;
  logic compare_fold_valid;
  logic [WAYS-1:0] own_match;
  logic [WAYS-1:0] fold_match;
  logic [USED_WIDTH-1:0] valid_count;
  logic [WAYS-1:0] insert_way;
  logic [WAYS-1:0] clear_way;
  logic found;
  logic [1:0] code;
  logic [SLOT_WIDTH-1:0] blocker;
  logic [BLOCK_WIDTH-1:0] forward_offset;
  logic fold_found;
  logic fold_pair;
  logic [USED_WIDTH-1:0] used;
  logic nearly_full;

  ocu_bank_pipeline u_pipeline (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .init_done(init_done),
    .txn_valid(txn_valid),
    .txn_kind(txn_kind),
    .txn_set(txn_set),
    .txn_tag(txn_tag),
    .txn_first(txn_first),
    .txn_last(txn_last),
    .txn_start(txn_start),
    .txn_cont(txn_cont),
    .txn_pair(txn_pair),
    .txn_opcode(txn_opcode),
    .txn_slot(txn_slot),
    .txn_fold_valid(txn_fold_valid),
    .txn_fold_slot(txn_fold_slot),
    .read_request(read_request),
    .read_set(read_set),
    .write_request(write_request),
    .write_set(write_set),
    .write_row(write_row),
    .read_row(read_row),
    .captured_row(captured_row),
    .row(row),
    .compare_kind(compare_kind),
    .new_entry(new_entry),
    .compare_fold_valid(compare_fold_valid),
    .own_match(own_match),
    .fold_match(fold_match),
    .valid_count(valid_count),
    .merged_row(merged_row),
    .found(found),
    .code(code),
    .blocker(blocker),
    .forward_offset(forward_offset),
    .fold_found(fold_found),
    .fold_pair(fold_pair),
    .used(used),
    .nearly_full(nearly_full),
    .res_valid(res_valid),
    .res_kind(res_kind),
    .res_set(res_set),
    .res_slot(res_slot),
    .res_found(res_found),
    .res_code(res_code),
    .res_blocker(res_blocker),
    .res_fwd_offset(res_fwd_offset),
    .res_fold_found(res_fold_found),
    .res_fold_pair(res_fold_pair),
    .res_used(res_used),
    .res_nearly_full(res_nearly_full),
    .overflow(overflow)
  );

  ocu_bank_compare u_compare (
    .row(row),
    .kind(compare_kind),
    .insert_tag(new_entry.tag),
    .insert_opcode(new_entry.opcode),
    .insert_offset(new_entry.offset),
    .insert_length(new_entry.length),
    .insert_cont(new_entry.cont),
    .fold_valid(compare_fold_valid),
    .own_match(own_match),
    .fold_match(fold_match),
    .valid_count(valid_count),
    .insert_way(insert_way),
    .clear_way(clear_way),
    .found(found),
    .code(code),
    .blocker(blocker),
    .forward_offset(forward_offset),
    .fold_found(fold_found),
    .fold_pair(fold_pair),
    .used(used),
    .nearly_full(nearly_full)
  );

  ocu_bank_merge u_merge (
    .row(row),
    .new_entry(new_entry),
    .insert_way(insert_way),
    .clear_way(clear_way),
    .merged_row(merged_row)
  );

endmodule
