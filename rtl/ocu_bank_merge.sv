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

  assign insert = |insert_way;

  // an insert renumbers the valid entries 1 to n in their old order, since removes leave gaps
  logic [RANK_WIDTH-1:0] renumbered [WAYS];

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      renumbered[i] = RANK_WIDTH'(1);
      for (int j = 0; j < WAYS; j++) begin
        if (j != i && row[j].valid && row[j].rank < row[i].rank) begin
          renumbered[i] = renumbered[i] + 1'b1;
        end
      end
    end
  end

  // insert at rank 0, or clear one valid bit and leave the ranks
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
        merged_row[i].rank = renumbered[i];
      end else if (clear_way[i]) begin
        merged_row[i].valid = 1'b0;
      end
    end
  end

endmodule
