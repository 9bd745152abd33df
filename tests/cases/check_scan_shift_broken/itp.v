// Bad input for check_scan_shift: two chains of two scan flops, the
// second chain cut between its flops (SI tied low)
module itp (clk, pclk, rst_n, presetn, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0a, q0b, q1a, q1b;
  SDFHx1_ASAP7_75t_L c0a (.QN(q0a), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_L c0b (.QN(q0b), .D(1'b0), .SE(scan_en), .SI(q0a), .CLK(clk));
  SDFHx1_ASAP7_75t_L c1a (.QN(q1a), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .CLK(pclk));
  SDFHx1_ASAP7_75t_L c1b (.QN(q1b), .D(1'b0), .SE(scan_en), .SI(1'b0), .CLK(pclk));
  assign scan_out = {q1b, q0b};
endmodule
