module small_top (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire clk_top;
 wire into_block;
 wire between;
 wire from_block;
 wire out_q;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_top));
 DFFHQNx1_ASAP7_75t_R input_flop (.CLK(clk_top),
    .D(din),
    .QN(into_block));
 small_block u_block0 (.clk(clk),
    .d(into_block),
    .q(between));
 small_block u_block1 (.clk(clk),
    .d(between),
    .q(from_block));
 DFFHQNx1_ASAP7_75t_R output_flop (.CLK(clk_top),
    .D(from_block),
    .QN(out_q));
 BUFx2_ASAP7_75t_R output_buffer (.A(out_q),
    .Y(dout));
endmodule
