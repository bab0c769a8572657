module jersey_ocu (clk, reg_clk, scan_en, scan_in, scan_out);
  input clk;
  input reg_clk;
  input scan_en;
  input [11:0] scan_in;
  output [11:0] scan_out;
  wire q_first;
  wire q_core;
  wire q_register;

  ocu_index_bank u_bank0 (.clk(clk), .scan_en(scan_en), .scan_in({ scan_in[1], scan_in[0] }), .scan_out({ scan_out[1], scan_out[0] }));
  ocu_index_bank u_bank1 (.clk(clk), .scan_en(scan_en), .scan_in({ scan_in[3], scan_in[2] }), .scan_out({ scan_out[3], scan_out[2] }));
  ocu_index_bank u_bank2 (.clk(clk), .scan_en(scan_en), .scan_in({ scan_in[5], scan_in[4] }), .scan_out({ scan_out[5], scan_out[4] }));
  ocu_index_bank u_bank3 (.clk(clk), .scan_en(scan_en), .scan_in({ scan_in[7], scan_in[6] }), .scan_out({ scan_out[7], scan_out[6] }));
  ocu_hazard u_hazard (.clk(clk), .scan_en(scan_en), .scan_in({ scan_in[9], scan_in[8] }), .scan_out({ scan_out[9], scan_out[8] }));
  SDFHx1_ASAP7_75t_R \u_registers.u_request_sync.stage  (.CLK(clk), .D(q_core), .SE(scan_en), .SI(scan_in[10]), .QN(q_first));
  SDFHx1_ASAP7_75t_R f_core (.CLK(clk), .D(q_first), .SE(scan_en), .SI(q_first), .QN(q_core));
  SDFHx1_ASAP7_75t_R f_register (.CLK(reg_clk), .D(q_register), .SE(scan_en), .SI(scan_in[11]), .QN(q_register));
  assign scan_out[10] = q_core;
  assign scan_out[11] = q_register;
endmodule
