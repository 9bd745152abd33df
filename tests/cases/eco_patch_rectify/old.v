// Small netlist the layout was built from
module itp (clk, d_in, y);
  input clk;
  input [7:0] d_in;
  output y;
  wire r0, r1, r2, r3, r4, r5, r6, r7, t1, t2, t3, either, w, v, x, q_n;

  DFFHQNx1_ASAP7_75t_L \u_core.r0_reg$_DFF_P_  (.CLK(clk), .D(d_in[0]), .QN(r0));
  DFFHQNx1_ASAP7_75t_L \u_core.r1_reg$_DFF_P_  (.CLK(clk), .D(d_in[1]), .QN(r1));
  DFFHQNx1_ASAP7_75t_L \u_core.r2_reg$_DFF_P_  (.CLK(clk), .D(d_in[2]), .QN(r2));
  DFFHQNx1_ASAP7_75t_L \u_core.r3_reg$_DFF_P_  (.CLK(clk), .D(d_in[3]), .QN(r3));
  DFFHQNx1_ASAP7_75t_L \u_core.r4_reg$_DFF_P_  (.CLK(clk), .D(d_in[4]), .QN(r4));
  DFFHQNx1_ASAP7_75t_L \u_core.r5_reg$_DFF_P_  (.CLK(clk), .D(d_in[5]), .QN(r5));
  DFFHQNx1_ASAP7_75t_L \u_core.r6_reg$_DFF_P_  (.CLK(clk), .D(d_in[6]), .QN(r6));
  DFFHQNx1_ASAP7_75t_L \u_core.r7_reg$_DFF_P_  (.CLK(clk), .D(d_in[7]), .QN(r7));
  NAND2x1_ASAP7_75t_L _101_ (.A(r0), .B(r1), .Y(t1));
  NOR2x1_ASAP7_75t_L _102_ (.A(r2), .B(r3), .Y(t2));
  OAI21x1_ASAP7_75t_L _103_ (.A1(t1), .A2(t2), .B(r4), .Y(t3));
  XOR2xp5_ASAP7_75t_L _104_ (.A(t3), .B(r5), .Y(x));
  DFFHQNx1_ASAP7_75t_L \u_core.q_reg$_DFF_P_  (.CLK(clk), .D(x), .QN(q_n));
  assign y = q_n;
endmodule
