module ocu_free_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        slot_pop,
  output logic        slot_push_valid,
  output logic [9:0]  slot_push_id,

  input  logic        free_valid,
  input  logic [9:0]  free_slot
);

  localparam int PREFETCH_DEPTH = 4;

  logic [31:0][31:0] free_map;
  logic [31:0]       group_free;
  logic [4:0]        group_first;
  logic              group_any;
  logic [4:0]        group_q;
  logic              group_valid_q;
  logic [31:0]       word;
  logic [31:0]       lower_free;
  logic [31:0]       pick;
  logic [4:0]        pick_index;
  logic              slot_pop_q;
  logic [2:0]        fill;
  logic              push;
  logic              free_valid_q;
  logic [9:0]        free_slot_q;

  // level one: first group that still has a free slot
  for (genvar g = 0; g < 32; g++) begin : g_group
    assign group_free[g] = |free_map[g];
  end

  always_comb begin
    group_first = '0;
    for (int g = 31; g >= 0; g--) begin
      if (group_free[g]) group_first = 5'(g);
    end
  end

  assign group_any = |group_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid_q <= 1'b0;
    end else begin
      group_valid_q <= group_any;
    end
  end

  always_ff @(posedge clk) begin
    group_q <= group_first;
  end

  // level two: first free slot in that group, taken from the live map
  assign word = free_map[group_q];

  assign lower_free[0] = 1'b0;

  for (genvar b = 1; b < 32; b++) begin : g_lower
    assign lower_free[b] = lower_free[b - 1] | word[b - 1];
  end

  assign pick = word & ~lower_free;

  always_comb begin
    pick_index = '0;
    for (int b = 0; b < 32; b++) begin
      if (pick[b]) pick_index = pick_index | 5'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pop_q <= 1'b0;
      free_valid_q <= 1'b0;
    end else begin
      slot_pop_q <= slot_pop;
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_slot_q <= free_slot;
  end

  // keep the prefetch queue at the top full
  assign push = init_done & group_valid_q & (|word) & (fill != 3'(PREFETCH_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      slot_push_valid <= 1'b0;
    end else begin
      fill <= fill + 3'(push) - 3'(slot_pop_q);
      slot_push_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_push_id <= {group_q, pick_index};
    end
  end

  for (genvar g = 0; g < 32; g++) begin : g_map
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_map[g] <= '1;
      end else begin
        for (int b = 0; b < 32; b++) begin
          if (push && group_q == 5'(g) && pick[b]) begin
            free_map[g][b] <= 1'b0;
          end else if (free_valid_q && free_slot_q == 10'(g * 32 + b)) begin
            free_map[g][b] <= 1'b1;
          end
        end
      end
    end
  end

  // checks sample on the falling edge, since a partition's reset synchronizer
  // whose input starts low is reset only at the first rising edge, where a check
  // would see the random start state
  a_free_allocated: assert property (@(negedge clk) disable iff (!rst_n)
    !(free_valid_q && free_map[free_slot_q[9:5]][free_slot_q[4:0]]));
  a_fill_bound: assert property (@(negedge clk) disable iff (!rst_n)
    !(fill > 3'(PREFETCH_DEPTH)) && !(slot_pop_q && fill == '0));

endmodule
