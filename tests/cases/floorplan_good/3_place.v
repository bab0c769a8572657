module ocu_index_bank (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0;
  wire q1;
  wire si0;

  CKINVDCx16_ASAP7_75t_R ck0 (.A(scan_in[0]), .Y(si0));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(q1), .SE(scan_en), .SI(si0), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(scan_in[1]), .QN(q1));
  assign scan_out[0] = q0;
  assign scan_out[1] = q1;
endmodule
