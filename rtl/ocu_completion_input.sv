module ocu_completion_input
  import ocu_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       init_done,
  input  logic       cpl_valid,
  output logic       cpl_ready,
  input  logic [9:0] cpl_slot,
  output logic       hcpl_valid,
  output logic [9:0] hcpl_slot,
  input  logic       hcpl_credit,
  output logic       busy
);

  localparam int CREDIT_BITS = $clog2(CPL_QUEUE_DEPTH + 1);

  logic                   ready_q;
  logic                   transfer;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;

  // ready is gated by the asynchronously asserted reset so that no completion transfers on a resetting edge
  assign cpl_ready = ready_q & reset_n;
  assign transfer = cpl_valid & cpl_ready;
  assign credits_next = credits - CREDIT_BITS'(transfer) + CREDIT_BITS'(hcpl_credit);

  // north input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      credits <= CREDIT_BITS'(CPL_QUEUE_DEPTH);
      hcpl_valid <= 1'b0;
      hcpl_slot <= '0;
    end else begin
      ready_q <= init_done & (credits_next != '0);
      credits <= credits_next;
      hcpl_valid <= transfer;
      if (transfer) begin
        hcpl_slot <= cpl_slot;
      end
    end
  end

  assign busy = hcpl_valid | (credits != CREDIT_BITS'(CPL_QUEUE_DEPTH));

  credit_range: assert property (@(posedge clk) disable iff (!reset_n)
    credits <= CREDIT_BITS'(CPL_QUEUE_DEPTH));

  credit_spent_only_when_held: assert property (@(posedge clk) disable iff (!reset_n)
    transfer |-> credits != '0);

  credit_returned_only_when_spent: assert property (@(posedge clk) disable iff (!reset_n)
    hcpl_credit |-> credits != CREDIT_BITS'(CPL_QUEUE_DEPTH) || transfer);

endmodule
