module scan_block (clk,
    scan_en,
    enable,
    data,
    result,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input enable;
 input data;
 output result;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire d1;
 wire d2;
 wire si0;
 wire si3;
 wire se;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se));
 ICGx1_ASAP7_75t_R \clockgate$_1  (.CLK(clk),
    .ENA(enable),
    .SE(se),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(si0));
 SDFHx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clk),
    .QN(q0),
    .D(data),
    .SE(se),
    .SI(si0));
 INVx1_ASAP7_75t_R invert1 (.A(q0),
    .Y(d1));
 SDFHx2_ASAP7_75t_L \second$_DFF_P_  (.CLK(gated_clk),
    .QN(q1),
    .D(d1),
    .SE(se),
    .SI(q0));
 AND2x2_ASAP7_75t_R and2 (.A(q1),
    .B(q0),
    .Y(d2));
 SDFHx1_ASAP7_75t_R \third$_DFF_P_  (.CLK(clk),
    .QN(q2),
    .D(d2),
    .SE(se),
    .SI(q1));
 HB1xp67_ASAP7_75t_R hold0 (.A(q2),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_R input1 (.A(scan_in[1]),
    .Y(si3));
 SDFHx1_ASAP7_75t_R \fourth$_DFF_P_  (.CLK(gated_clk),
    .QN(q3),
    .D(d2),
    .SE(se),
    .SI(si3));
 SDFHx1_ASAP7_75t_L \fifth$_DFF_P_  (.CLK(clk),
    .QN(q4),
    .D(q3),
    .SE(se),
    .SI(q3));
 BUFx2_ASAP7_75t_R output1 (.A(q4),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output2 (.A(q4),
    .Y(result));
endmodule
