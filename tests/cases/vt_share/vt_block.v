module vt_block (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire first_q;
 wire middle;
 wire second_q;

 DFFHQNx1_ASAP7_75t_R first (.CLK(clk),
    .D(d),
    .QN(first_q));
 INVx1_ASAP7_75t_SL invert (.A(first_q),
    .Y(middle));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk),
    .D(middle),
    .QN(second_q));
 BUFx2_ASAP7_75t_L output_buffer (.A(second_q),
    .Y(q));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
