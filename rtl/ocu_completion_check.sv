module ocu_completion_check
  import ocu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hcpl_valid,
  input  logic [9:0]  hcpl_slot,
  output logic        hcpl_credit,

  input  logic        rmv_credit,
  output logic        rmv_valid,
  output logic [9:0]  rmv_slot,
  output logic [18:0] rmv_location,
  output logic        rmv_fold_valid,
  output logic [9:0]  rmv_fold_slot,

  input  logic        walk_release,

  output logic        request,
  output logic [9:0]  slot,
  input  logic        grant,

  input  logic [56:0] own_record,
  output logic        write_own_enable,
  output logic [56:0] write_own_record,

  output logic        err_free,
  output logic        err_held,
  output logic        err_duplicate,
  output logic        valid_completion,

  output logic        busy
);

  localparam int REMOVE_CREDITS = 4;
  localparam int WALK_DEPTH = 8;
  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_HELD = 3'd1;
  localparam logic [2:0] STATE_DECIDED = 3'd2;
  localparam logic [2:0] STATE_COMPLETING = 3'd3;
  localparam logic [2:0] STATE_RELEASING = 3'd4;
  localparam logic [2:0] STATE_RETIRING = 3'd5;

  logic       hcpl_valid_q;
  logic [9:0] hcpl_slot_q;
  logic       rmv_credit_q;

  logic [9:0] queue [CPL_QUEUE_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] credits;
  logic [3:0] reserved;

  logic       stage_valid;
  logic [9:0] stage_slot;
  logic [2:0] state;
  logic       accept;
  logic       refund;
  logic       remove_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hcpl_valid_q <= 1'b0;
      rmv_credit_q <= 1'b0;
    end else begin
      hcpl_valid_q <= hcpl_valid;
      rmv_credit_q <= rmv_credit;
    end
  end

  always_ff @(posedge clk) begin
    hcpl_slot_q <= hcpl_slot;
  end

  // completion queue
  always_ff @(posedge clk) begin
    if (hcpl_valid_q) begin
      queue[write_pointer] <= hcpl_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(hcpl_valid_q);
      read_pointer <= read_pointer + 2'(grant);
      count <= count + 3'(hcpl_valid_q) - 3'(grant);
    end
  end

  // a check holds a remove credit and a walk place until it is known to be valid
  assign request = (count != '0) & (credits != '0) & (reserved != 4'(WALK_DEPTH));
  assign slot = queue[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= slot;
  end

  assign state = own_record[45:43];
  assign accept = stage_valid & (state == STATE_DECIDED);
  assign refund = stage_valid & ~accept;

  assign write_own_enable = accept;
  assign write_own_record = {own_record[56:46], STATE_COMPLETING, own_record[42:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(REMOVE_CREDITS);
      reserved <= '0;
    end else begin
      credits <= credits - 3'(grant) + 3'(rmv_credit_q) + 3'(refund);
      reserved <= reserved + 4'(grant) - 4'(refund) - 4'(walk_release);
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hcpl_credit <= 1'b0;
      rmv_valid <= 1'b0;
      err_free <= 1'b0;
      err_held <= 1'b0;
      err_duplicate <= 1'b0;
      valid_completion <= 1'b0;
    end else begin
      hcpl_credit <= grant;
      rmv_valid <= accept;
      err_free <= stage_valid & (state == STATE_FREE);
      err_held <= stage_valid & ((state == STATE_HELD) | (state == STATE_RELEASING));
      err_duplicate <= stage_valid & ((state == STATE_COMPLETING) | (state == STATE_RETIRING));
      valid_completion <= accept;
    end
  end

  ocu_clock_gate u_remove_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (remove_clk)
  );

  always_ff @(posedge remove_clk) begin
    rmv_slot <= stage_slot;
    rmv_location <= own_record[42:24];
    rmv_fold_valid <= own_record[46];
    rmv_fold_slot <= own_record[56:47];
  end

  assign busy = hcpl_valid_q | (count != '0) | stage_valid | (reserved != '0);

  // checks sample on the falling edge, since a partition's reset synchronizer
  // whose input starts low is reset only at the first rising edge, where a check
  // would see the random start state
  a_queue_bound: assert property (@(negedge clk) disable iff (!rst_n)
    !(hcpl_valid_q && !grant && count == 3'(CPL_QUEUE_DEPTH)));
  a_credit_bound: assert property (@(negedge clk) disable iff (!rst_n)
    !(credits > 3'(REMOVE_CREDITS)));
  a_walk_reservation: assert property (@(negedge clk) disable iff (!rst_n)
    !(reserved > 4'(WALK_DEPTH)) && !(walk_release && reserved == '0));
  a_state_legal: assert property (@(negedge clk) disable iff (!rst_n)
    !(stage_valid && state > STATE_RETIRING));

endmodule
