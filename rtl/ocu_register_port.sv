module ocu_register_port (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        core_out_of_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_word,
  input  logic [3:0]  reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        held_write,
  output logic [5:0]  held_word,
  output logic [3:0]  held_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_sampled;
  logic ack_seen;
  logic ack_q;
  logic start;

  // an acknowledge sampled while the core is in reset, or still inside the synchronizer when the core reset
  // asserts, is dropped, so that the access waits and is performed again against reset values
  ocu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (reg_clk),
    .reset_n  (reg_reset_n & core_out_of_reset),
    .async_in (core_ack),
    .sync_out (ack_sampled)
  );

  assign ack_seen = ack_sampled & core_out_of_reset;

  // a new access waits until the core has dropped the acknowledge of the previous one
  assign start = reg_reset_n & reg_req & ~request & ~ack_q & ~ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request <= 1'b0;
      ack_q <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (request && ack_seen) begin
        request <= 1'b0;
      end

      if (request && ack_seen) begin
        ack_q <= 1'b1;
      end else if (!reg_req) begin
        ack_q <= 1'b0;
      end

      if (request && ack_seen) begin
        reg_rdata <= core_rdata;
      end
    end
  end

  // the held fields have no reset, so that a port reset never changes them while the core may still sample them
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= reg_we;
      held_word <= reg_word;
      held_wdata <= reg_wdata;
    end
  end

  // the acknowledge is gated by the asynchronously asserted port reset
  assign reg_ack = ack_q & reg_reset_n;

  held_fields_stable: assert property (@(posedge reg_clk) disable iff (!reg_reset_n)
    request && $past(request) |-> $stable(held_write) && $stable(held_word) && $stable(held_wdata));

endmodule
