module ocu_bank_merge
  import ocu_pkg::*;
(
  input  way_entry_t [WAYS-1:0] row,
  input  way_entry_t new_entry,
  input  logic [WAYS-1:0] insert_way,
  input  logic [WAYS-1:0] clear_way,
  output way_entry_t [WAYS-1:0] merged_row
);

  logic insert;
  logic clear;
  logic [RANK_WIDTH-1:0] clear_rank;

  assign insert = |insert_way;
  assign clear = |clear_way;

  always_comb begin
    clear_rank = '0;
    for (int i = 0; i < WAYS; i++) begin
      if (clear_way[i]) begin
        clear_rank |= row[i].rank;
      end
    end
  end

  // insert at rank 0 and age the rest, or clear and close the gap
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      merged_row[i] = row[i];
      merged_row[i].spare = '0;
      if (insert_way[i]) begin
        merged_row[i] = new_entry;
        merged_row[i].valid = 1'b1;
        merged_row[i].rank = '0;
        merged_row[i].spare = '0;
      end else if (insert && row[i].valid) begin
        merged_row[i].rank = row[i].rank + 1'b1;
      end else if (clear_way[i]) begin
        merged_row[i].valid = 1'b0;
      end else if (clear && row[i].valid && row[i].rank > clear_rank) begin
        merged_row[i].rank = row[i].rank - 1'b1;
      end
    end
  end

endmodule
