module ocu_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      reset_n <= stage;
    end
  end

endmodule
