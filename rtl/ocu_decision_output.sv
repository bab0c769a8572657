module ocu_decision_output
  import ocu_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        hdec_valid,
  input  logic [95:0] hdec_data,
  output logic        hdec_credit,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [95:0] dec_data,
  output logic        retire,
  output logic        first_sent,
  output logic        busy
);

  logic        east_valid;
  logic [61:0] east_data;
  logic        queue_valid;
  logic [61:0] queue_head;
  logic [$clog2(DECISION_QUEUE_DEPTH + 1)-1:0] queue_count;
  logic        take;
  logic        bypass;

  // dec_valid is gated by the asynchronously asserted reset so that no decision transfers on a resetting edge
  assign dec_valid = east_valid & reset_n;
  assign dec_data = {34'd0, east_data};
  assign take = ~east_valid | dec_ready;
  assign bypass = take & ~queue_valid;

  ocu_queue #(
    .WIDTH (62),
    .DEPTH (DECISION_QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (hdec_valid & ~bypass),
    .push_data  (hdec_data[61:0]),
    .pop        (take & queue_valid),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  // east output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_valid <= 1'b0;
      east_data <= '0;
      hdec_credit <= 1'b0;
      first_sent <= 1'b0;
    end else begin
      first_sent <= dec_valid & dec_ready & ~east_data[2] & ~east_data[61];
      if (take) begin
        east_valid <= queue_valid | hdec_valid;
        east_data <= queue_valid ? queue_head : hdec_data[61:0];
      end
      hdec_credit <= take & (queue_valid | hdec_valid);
    end
  end

  assign retire = hdec_valid & hdec_data[61];
  assign busy = east_valid | (queue_count != '0);

  upper_bits_zero: assert property (@(posedge clk) disable iff (!reset_n)
    hdec_valid |-> hdec_data[95:62] == '0);

  decision_held: assert property (@(posedge clk) disable iff (!reset_n)
    dec_valid && !dec_ready |=> dec_valid && $stable(dec_data));

endmodule
