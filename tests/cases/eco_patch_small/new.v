// Small netlist of the changed RTL
module itp (clk, a_in, b_in, y, z);
  input clk;
  input a_in;
  input b_in;
  output y;
  output z;
  wire a_n, b_n, c_n, d_n, e_n, nand_y, a_inv, c_inv, nor_y, xor_y, and_y, gclk;

  DFFHQNx1_ASAP7_75t_L \u_core.a_reg$_DFF_P_  (.CLK(clk), .D(a_in), .QN(a_n));
  DFFHQNx1_ASAP7_75t_L \u_core.b_reg$_DFF_P_  (.CLK(clk), .D(b_in), .QN(b_n));
  DFFHQNx1_ASAP7_75t_L \u_core.c_reg$_DFF_P_  (.CLK(gclk), .D(nor_y), .QN(c_n));
  DFFHQNx1_ASAP7_75t_L \u_core.d_reg$_DFF_P_  (.CLK(clk), .D(xor_y), .QN(d_n));
  DFFHQNx1_ASAP7_75t_L \u_core.e_reg$_DFF_P_  (.CLK(gclk), .D(and_y), .QN(e_n));
  ICGx1_ASAP7_75t_L \u_core.u_gate.u_icg  (.CLK(clk), .ENA(a_n), .SE(1'b0), .GCLK(gclk));
  NAND2x1_ASAP7_75t_L _201_ (.A(a_n), .B(b_n), .Y(nand_y));
  INVx1_ASAP7_75t_L _202_ (.A(a_n), .Y(a_inv));
  INVx1_ASAP7_75t_L _203_ (.A(c_n), .Y(c_inv));
  NOR2x1_ASAP7_75t_L _204_ (.A(a_inv), .B(c_inv), .Y(nor_y));
  XOR2xp5_ASAP7_75t_L _205_ (.A(b_n), .B(c_n), .Y(xor_y));
  AND2x2_ASAP7_75t_L _206_ (.A(b_n), .B(a_n), .Y(and_y));
  assign y = nand_y;
  assign z = nand_y;
endmodule
