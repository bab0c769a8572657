module vt_top (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire [3:0] link;
 wire out_q;
 wire [7:0] rd_out;
 wire dout_copy;

 DFFHQNx1_ASAP7_75t_R input_flop (.CLK(clk),
    .D(din),
    .QN(link[0]));
 vt_block u_block0 (.clk(clk),
    .d(link[0]),
    .q(link[1]));
 vt_block u_block1 (.clk(clk),
    .d(link[1]),
    .q(link[2]));
 vt_block u_block2 (.clk(clk),
    .d(link[2]),
    .q(link[3]));
 DFFHQNx1_ASAP7_75t_R output_flop (.CLK(clk),
    .D(link[3]),
    .QN(out_q));
 BUFx2_ASAP7_75t_SRAM output_buffer (.A(out_q),
    .Y(dout));
 INVx1_ASAP7_75t_R spare_inverter (.A(din),
    .Y());
 INVx1_ASAP7_75t_L spare_inverter_low (.A(din),
    .Y());
 fakeram_256x64 u_memory (.clk(clk),
    .rd_out(rd_out));
 assign dout_copy = out_q;
endmodule
