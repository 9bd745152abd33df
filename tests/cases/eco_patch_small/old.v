// Small netlist the layout was built from
module itp (clk, a_in, b_in, y, z);
  input clk;
  input a_in;
  input b_in;
  output y;
  output z;
  wire a_n, b_n, c_n, d_n, old_n, nand_y, buf_y, and_y, nor_y, gclk;

  DFFHQNx1_ASAP7_75t_L \u_core.a_reg$_DFF_P_  (.CLK(clk), .D(a_in), .QN(a_n));
  DFFHQNx1_ASAP7_75t_L \u_core.b_reg$_DFF_P_  (.CLK(clk), .D(b_in), .QN(b_n));
  DFFHQNx1_ASAP7_75t_L \u_core.c_reg$_DFF_P_  (.CLK(gclk), .D(and_y), .QN(c_n));
  DFFHQNx1_ASAP7_75t_L \u_core.d_reg$_DFF_P_  (.CLK(clk), .D(nor_y), .QN(d_n));
  DFFHQNx1_ASAP7_75t_L \u_core.old_reg$_DFF_P_  (.CLK(clk), .D(d_n), .QN(old_n));
  ICGx1_ASAP7_75t_L \u_core.u_gate.u_icg  (.CLK(clk), .ENA(a_n), .SE(1'b0), .GCLK(gclk));
  NAND2x1_ASAP7_75t_L _101_ (.A(a_n), .B(b_n), .Y(nand_y));
  BUFx2_ASAP7_75t_L _102_ (.A(nand_y), .Y(buf_y));
  AND2x2_ASAP7_75t_L _103_ (.A(a_n), .B(c_n), .Y(and_y));
  NOR2x1_ASAP7_75t_L _104_ (.A(b_n), .B(c_n), .Y(nor_y));
  assign y = buf_y;
  assign z = d_n;
endmodule
