// Netlist the layout was built from: an enable read by two start paths and read back
module itp (clk, e_in, x_in, y_in, p1, p2, z);
  input clk;
  input e_in;
  input x_in;
  input y_in;
  output p1;
  output p2;
  output z;
  wire en_n, x_n, y_n, s1, s2, r1_n, r2_n, en_back;

  DFFHQNx1_ASAP7_75t_L \u_core.en_reg$_DFF_P_  (.CLK(clk), .D(e_in), .QN(en_n));
  DFFHQNx1_ASAP7_75t_L \u_core.x_reg$_DFF_P_  (.CLK(clk), .D(x_in), .QN(x_n));
  DFFHQNx1_ASAP7_75t_L \u_core.y_reg$_DFF_P_  (.CLK(clk), .D(y_in), .QN(y_n));
  NOR2x1_ASAP7_75t_L _201_ (.A(en_n), .B(x_n), .Y(s1));
  NOR2x1_ASAP7_75t_L _202_ (.A(en_n), .B(y_n), .Y(s2));
  INVx1_ASAP7_75t_L _204_ (.A(en_n), .Y(en_back));
  DFFHQNx1_ASAP7_75t_L \u_core.r1_reg$_DFF_P_  (.CLK(clk), .D(s1), .QN(r1_n));
  DFFHQNx1_ASAP7_75t_L \u_core.r2_reg$_DFF_P_  (.CLK(clk), .D(s2), .QN(r2_n));
  assign p1 = r1_n;
  assign p2 = r2_n;
  assign z = en_back;
endmodule
