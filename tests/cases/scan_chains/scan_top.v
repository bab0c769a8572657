module scan_top (clk,
    reg_clk,
    scan_en,
    enable,
    data,
    result,
    scan_in,
    scan_out);
 input clk;
 input reg_clk;
 input scan_en;
 input enable;
 input data;
 output result;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire block_result;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire q5;
 wire q6;
 wire d6;

 BUFx2_ASAP7_75t_R rebuffer1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R rebuffer2 (.A(scan_in[1]),
    .Y(net2));
 scan_block u_block (.clk(clk),
    .scan_en(scan_en),
    .enable(enable),
    .data(data),
    .result(block_result),
    .scan_in({net2,
    net1}),
    .scan_out({net4,
    net3}));
 BUFx2_ASAP7_75t_R output0 (.A(net3),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output1 (.A(net4),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \sixth$_DFF_P_  (.CLK(reg_clk),
    .QN(q5),
    .D(block_result),
    .SE(scan_en),
    .SI(scan_in[2]));
 XOR2xp5_ASAP7_75t_R xor1 (.A(q5),
    .B(block_result),
    .Y(d6));
 SDFHx1_ASAP7_75t_R \seventh$_DFF_P_  (.CLK(reg_clk),
    .QN(q6),
    .D(d6),
    .SE(scan_en),
    .SI(q5));
 BUFx2_ASAP7_75t_R output2 (.A(q6),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R output3 (.A(q6),
    .Y(result));
endmodule
