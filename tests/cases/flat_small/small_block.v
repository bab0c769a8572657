module small_block (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clk_local;
 wire first_q;
 wire middle;
 wire second_q;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_local));
 DFFHQNx1_ASAP7_75t_R first (.CLK(clk_local),
    .D(d),
    .QN(first_q));
 INVx1_ASAP7_75t_R invert (.A(first_q),
    .Y(middle));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk_local),
    .D(middle),
    .QN(second_q));
 BUFx2_ASAP7_75t_R output_buffer (.A(second_q),
    .Y(q));
endmodule
