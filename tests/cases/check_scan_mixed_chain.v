// Bad input for scripts/check_scan.tcl: a clk flop on the pclk chain (chain 7)
module itp (clk, pclk, rst_n, scan_en, scan_in, scan_out);
  input clk, pclk, rst_n, scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire apb_qn, chain0_qn, chain1_qn, chain2_qn, chain3_qn, chain4_qn, chain5_qn, core_qn, sync_stage1_qn, sync_stage2_qn;
  SDFHx1_ASAP7_75t_L chain0_q (.CLK(clk), .D(chain0_qn), .SI(scan_in[0]), .SE(scan_en), .QN(chain0_qn));
  SDFHx1_ASAP7_75t_L chain1_q (.CLK(clk), .D(chain1_qn), .SI(scan_in[1]), .SE(scan_en), .QN(chain1_qn));
  SDFHx1_ASAP7_75t_L chain2_q (.CLK(clk), .D(chain2_qn), .SI(scan_in[2]), .SE(scan_en), .QN(chain2_qn));
  SDFHx1_ASAP7_75t_L chain3_q (.CLK(clk), .D(chain3_qn), .SI(scan_in[3]), .SE(scan_en), .QN(chain3_qn));
  SDFHx1_ASAP7_75t_L chain4_q (.CLK(clk), .D(chain4_qn), .SI(scan_in[4]), .SE(scan_en), .QN(chain4_qn));
  SDFHx1_ASAP7_75t_L chain5_q (.CLK(clk), .D(chain5_qn), .SI(scan_in[5]), .SE(scan_en), .QN(chain5_qn));
  SDFHx1_ASAP7_75t_L sync_stage1_q (.CLK(clk), .D(rst_n), .SI(scan_in[6]), .SE(scan_en), .QN(sync_stage1_qn));
  SDFHx1_ASAP7_75t_L sync_stage2_q (.CLK(clk), .D(sync_stage1_qn), .SI(sync_stage1_qn), .SE(scan_en), .QN(sync_stage2_qn));
  SDFHx1_ASAP7_75t_L apb_q (.CLK(pclk), .D(apb_qn), .SI(scan_in[7]), .SE(scan_en), .QN(apb_qn));
  SDFHx1_ASAP7_75t_L core_q (.CLK(clk), .D(core_qn), .SI(apb_qn), .SE(scan_en), .QN(core_qn));
  assign scan_out[0] = chain0_qn;
  assign scan_out[1] = chain1_qn;
  assign scan_out[2] = chain2_qn;
  assign scan_out[3] = chain3_qn;
  assign scan_out[4] = chain4_qn;
  assign scan_out[5] = chain5_qn;
  assign scan_out[6] = sync_stage2_qn;
  assign scan_out[7] = core_qn;
endmodule
