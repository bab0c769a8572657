module ocu_result_merge
  import ocu_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,

  input  logic            side_valid,
  input  logic [1:0]      side_kind,
  input  logic [9:0]      side_slot,
  input  logic [15:0]     side_piece_tag,
  input  logic [1:0]      side_opcode,
  input  logic [23:0]     side_pointer,
  input  logic [18:0]     side_location,
  input  logic            side_fold_valid,
  input  logic [9:0]      side_fold_slot,

  input  logic [3:0]      res_valid,
  input  logic [3:0][1:0] res_kind,
  input  logic [3:0][9:0] res_slot,
  input  logic [3:0]      res_found,
  input  logic [3:0][1:0] res_code,
  input  logic [3:0][9:0] res_blocker,
  input  logic [3:0][4:0] res_fwd_offset,
  input  logic [3:0]      res_fold_found,
  input  logic [3:0]      res_fold_pair,
  input  logic [3:0][3:0] res_used,
  input  logic [3:0]      overflow,

  output logic            hres_valid,
  output logic [1:0]      hres_kind,
  output logic [9:0]      hres_slot,
  output logic [15:0]     hres_tag,
  output logic [1:0]      hres_opcode,
  output logic [23:0]     hres_pointer,
  output logic [18:0]     hres_location,
  output logic [1:0]      hres_code,
  output logic [9:0]      hres_blocker,
  output logic [4:0]      hres_offset,
  output logic            hres_fold_accept,
  output logic [9:0]      hres_fold_slot,
  output logic            hres_fold_valid
);

  localparam logic [1:0] KIND_REJECT = 2'd3;

  logic [1:0] bank0;
  logic [1:0] bank1;
  logic       pair;
  logic [1:0] code0;
  logic [1:0] code1;
  logic [9:0] blocker0;
  logic [9:0] blocker1;
  logic       fold_found0;
  logic       fold_found1;
  logic [1:0] fold_bank;
  logic       fold_accept;
  logic [1:0] piece_code;
  logic [9:0] piece_blocker;
  logic [1:0] merged_code;
  logic [9:0] merged_blocker;
  logic [4:0] merged_offset;
  logic [3:0] expected_banks;

  assign bank0 = side_location[1:0];
  assign bank1 = side_location[1:0] + 2'd1;
  assign pair = side_location[18];
  assign code0 = res_code[bank0];
  assign code1 = res_code[bank1];
  assign blocker0 = res_blocker[bank0];
  assign blocker1 = res_blocker[bank1];

  // granule results of an insert or replay
  always_comb begin
    piece_code = code0;
    piece_blocker = blocker0;
    if (pair) begin
      if (code0 == CODE_HOLD) begin
        piece_code = CODE_HOLD;
        piece_blocker = blocker0;
      end else if (code1 == CODE_HOLD) begin
        piece_code = CODE_HOLD;
        piece_blocker = blocker1;
      end else if (code0 == code1 && (code0 == CODE_CLEAR || blocker0 == blocker1)) begin
        piece_code = code0;
        piece_blocker = blocker0;
      end else begin
        // forward or zero-fill in one granule only, or naming two sources: wait on one of them
        piece_code = CODE_HOLD;
        piece_blocker = (code0 != CODE_CLEAR) ? blocker0 : blocker1;
      end
    end
  end

  // folded replay of the head waiter
  assign fold_found0 = res_fold_found[bank0];
  assign fold_found1 = pair & res_fold_found[bank1];
  assign fold_bank = fold_found0 ? bank0 : bank1;
  assign fold_accept = side_fold_valid & (fold_found0 | fold_found1) & ~res_fold_pair[fold_bank];

  always_comb begin
    merged_code = piece_code;
    merged_blocker = piece_blocker;
    merged_offset = res_fwd_offset[bank0];
    if (side_kind == KIND_REMOVE) begin
      merged_code = res_code[fold_bank];
      merged_blocker = res_blocker[fold_bank];
      merged_offset = res_fwd_offset[fold_bank];
    end else if (side_kind == KIND_REJECT) begin
      merged_code = CODE_CLEAR;
      merged_blocker = '0;
      merged_offset = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hres_valid <= 1'b0;
      hres_kind <= '0;
      hres_slot <= '0;
      hres_tag <= '0;
      hres_opcode <= '0;
      hres_pointer <= '0;
      hres_location <= '0;
      hres_code <= '0;
      hres_blocker <= '0;
      hres_offset <= '0;
      hres_fold_accept <= 1'b0;
      hres_fold_slot <= '0;
      hres_fold_valid <= 1'b0;
    end else begin
      hres_valid <= side_valid;
      hres_kind <= side_kind;
      hres_slot <= side_slot;
      hres_tag <= side_piece_tag;
      hres_opcode <= side_opcode;
      hres_pointer <= side_pointer;
      hres_location <= side_location;
      hres_code <= merged_code;
      hres_blocker <= merged_blocker;
      hres_offset <= merged_offset;
      hres_fold_accept <= fold_accept;
      hres_fold_slot <= side_fold_slot;
      hres_fold_valid <= side_fold_valid;
    end
  end

  // every bank result belongs to the transaction at the end of the side line
  assign expected_banks = (side_valid && side_kind != KIND_REJECT)
                        ? ((4'b0001 << bank0) | (pair ? (4'b0001 << bank1) : 4'b0000))
                        : 4'b0000;

  bank_results_aligned: assert property (@(posedge clk) disable iff (!reset_n)
    res_valid == expected_banks);

  for (genvar k = 0; k < 4; k++) begin : g_check
    bank_result_echo: assert property (@(posedge clk) disable iff (!reset_n)
      res_valid[k] |-> res_kind[k] == side_kind && res_slot[k] == side_slot);

    bank_entry_found: assert property (@(posedge clk) disable iff (!reset_n)
      res_valid[k] |-> res_found[k]);

    bank_ways_in_range: assert property (@(posedge clk) disable iff (!reset_n)
      res_valid[k] |-> int'(res_used[k]) <= WAYS);

    bank_no_overflow: assert property (@(posedge clk) disable iff (!reset_n)
      !overflow[k]);
  end

endmodule
