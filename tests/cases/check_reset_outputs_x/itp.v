// Bad input for check_reset_outputs: l2_req_valid comes from a flop that
// no reset reaches, the other control outputs from reset flops
module itp (clk, pclk, rst_n, presetn, l2_req_valid, l2_rsp_ready, itlb_rsp_valid, itlb_rsp_hit,
            apb_pready, apb_pslverr, fill_out_valid, fill_in_valid);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input fill_in_valid;
  output l2_req_valid;
  output l2_rsp_ready;
  output itlb_rsp_valid;
  output itlb_rsp_hit;
  output apb_pready;
  output apb_pslverr;
  output fill_out_valid;
  wire held_n, cleared_n, fill_n, pclk_n;
  DFFHQNx1_ASAP7_75t_L held (.QN(held_n), .D(held_n), .CLK(clk));
  DFFHQNx1_ASAP7_75t_L cleared (.QN(cleared_n), .D(rst_n), .CLK(clk));
  DFFHQNx1_ASAP7_75t_L fill (.QN(fill_n), .D(fill_in_valid), .CLK(clk));
  DFFHQNx1_ASAP7_75t_L apb (.QN(pclk_n), .D(presetn), .CLK(pclk));
  assign l2_req_valid = held_n;
  assign l2_rsp_ready = cleared_n;
  assign itlb_rsp_valid = cleared_n;
  assign itlb_rsp_hit = cleared_n;
  assign apb_pready = pclk_n;
  assign apb_pslverr = pclk_n;
  assign fill_out_valid = fill_n;
endmodule
