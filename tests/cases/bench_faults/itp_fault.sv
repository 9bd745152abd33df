// ITP with one injected fault

// Wraps the block, renamed itp_core by the run script, and corrupts one port
// behaviour chosen by a define. Each fault must make the testbench fail.
module itp (
  input  wire         clk,
  input  wire         pclk,
  input  wire         rst_n,
  input  wire         presetn,
  input  wire [1:0]   fetch_valid,
  input  wire [47:0]  fetch_addr0,
  input  wire [47:0]  fetch_addr1,
  input  wire         itlb_req_valid,
  input  wire [35:0]  itlb_req_vpn,
  output wire         itlb_rsp_valid,
  output wire         itlb_rsp_hit,
  output wire [39:0]  itlb_rsp_ppn,
  output wire         itlb_rsp_user,
  input  wire         fill_in_valid,
  input  wire [551:0] fill_in_data,
  output wire         fill_out_valid,
  output wire [551:0] fill_out_data,
  output wire         l2_req_valid,
  input  wire         l2_req_ready,
  output wire [51:0]  l2_req_addr,
  output wire [2:0]   l2_req_id,
  input  wire         l2_rsp_valid,
  output wire         l2_rsp_ready,
  input  wire [2:0]   l2_rsp_id,
  input  wire [63:0]  l2_rsp_pte,
  input  wire         redirect_valid,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  input  wire [3:0]   apb_pstrb,
  input  wire [2:0]   apb_pprot,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  wire         core_itlb_rsp_valid;
  wire         core_itlb_rsp_hit;
  wire [39:0]  core_itlb_rsp_ppn;
  wire         core_itlb_rsp_user;
  wire         core_fill_out_valid;
  wire [551:0] core_fill_out_data;
  wire         core_l2_req_valid;
  wire [51:0]  core_l2_req_addr;
  wire [31:0]  core_apb_prdata;
  wire         core_apb_pready;
  wire         core_apb_pslverr;
  reg  [5:0]   response_count = 0;
  wire [63:0]  core_l2_rsp_pte;
  wire         core_apb_psel;
  wire [31:0]  core_apb_pwdata;

  itp_core u_core (
    .clk, .pclk, .rst_n, .presetn,
    .fetch_valid, .fetch_addr0, .fetch_addr1,
    .itlb_req_valid, .itlb_req_vpn,
    .itlb_rsp_valid (core_itlb_rsp_valid),
    .itlb_rsp_hit   (core_itlb_rsp_hit),
    .itlb_rsp_ppn   (core_itlb_rsp_ppn),
    .itlb_rsp_user  (core_itlb_rsp_user),
    .fill_in_valid, .fill_in_data,
    .fill_out_valid (core_fill_out_valid),
    .fill_out_data  (core_fill_out_data),
    .l2_req_valid   (core_l2_req_valid),
    .l2_req_ready,
    .l2_req_addr    (core_l2_req_addr),
    .l2_req_id,
    .l2_rsp_valid, .l2_rsp_ready, .l2_rsp_id,
    .l2_rsp_pte     (core_l2_rsp_pte),
    .redirect_valid,
    .apb_psel       (core_apb_psel),
    .apb_penable, .apb_pwrite, .apb_paddr,
    .apb_pwdata     (core_apb_pwdata),
    .apb_pstrb, .apb_pprot,
    .apb_prdata     (core_apb_prdata),
    .apb_pready     (core_apb_pready),
    .apb_pslverr    (core_apb_pslverr),
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  always @(posedge clk) if (core_itlb_rsp_valid) response_count <= response_count + 1;

`ifdef FAULT_FILL_DATA
  // one payload bit wrong in some valid cycles
  assign fill_out_data  = core_fill_out_data ^ {451'd0, core_fill_out_valid && core_fill_out_data[7:0] == 8'h5A, 100'd0};
`elsif FAULT_FILL_HOLD
  // payload not held while invalid
  assign fill_out_data  = core_fill_out_data ^ {548'd0, !core_fill_out_valid, 3'd0};
`else
  assign fill_out_data  = core_fill_out_data;
`endif
  assign fill_out_valid = core_fill_out_valid;

`ifdef FAULT_PROBE_PPN
  assign itlb_rsp_ppn  = core_itlb_rsp_ppn ^ {39'd0, core_itlb_rsp_hit};
`elsif FAULT_HIT_LOST
  assign itlb_rsp_ppn  = 40'd0;
`elsif FAULT_MISS_NONZERO
  assign itlb_rsp_ppn  = core_itlb_rsp_ppn | {39'd0, core_itlb_rsp_valid && !core_itlb_rsp_hit};
`else
  assign itlb_rsp_ppn  = core_itlb_rsp_ppn;
`endif

`ifdef FAULT_PROBE_USER
  assign itlb_rsp_user = core_itlb_rsp_user ^ core_itlb_rsp_hit;
`elsif FAULT_HIT_LOST
  assign itlb_rsp_user = 1'b0;
`else
  assign itlb_rsp_user = core_itlb_rsp_user;
`endif

`ifdef FAULT_HIT_LOST
  // hits reported as misses
  assign itlb_rsp_hit  = 1'b0;
`else
  assign itlb_rsp_hit  = core_itlb_rsp_hit;
`endif

`ifdef FAULT_RESPONSE_LOST
  // one response in 64 missing
  assign itlb_rsp_valid = core_itlb_rsp_valid && response_count != 6'd37;
`else
  assign itlb_rsp_valid = core_itlb_rsp_valid;
`endif

`ifdef FAULT_L2_UNSTABLE
  // address moves in the second cycle that a request waits for ready
  reg waiting = 0;
  always @(posedge clk) waiting <= core_l2_req_valid && !l2_req_ready && !waiting;
  assign l2_req_addr  = core_l2_req_addr ^ {48'd0, core_l2_req_valid && waiting, 3'd0};
`else
  assign l2_req_addr  = core_l2_req_addr;
`endif
  assign l2_req_valid = core_l2_req_valid;

`ifdef FAULT_PTE_FRAME
  // a frame bit of every response lost
  assign core_l2_rsp_pte = l2_rsp_pte & ~64'h1000;
`else
  assign core_l2_rsp_pte = l2_rsp_pte;
`endif

`ifdef FAULT_LIMIT_HIGH
  // WALK_LIMIT values 1 to 6 stored one higher, and read back as written
  wire       ctrl_access   = apb_psel && apb_paddr[11:2] == 10'd0;
  wire [2:0] written_limit = apb_pwdata[6:4];
  wire [2:0] stored_limit  = core_apb_prdata[6:4];
  assign core_apb_pwdata = (ctrl_access && apb_pwrite && written_limit != 3'd0 && written_limit != 3'd7)
                         ? {apb_pwdata[31:7], written_limit + 3'd1, apb_pwdata[3:0]} : apb_pwdata;
  assign apb_prdata      = (ctrl_access && !apb_pwrite && stored_limit > 3'd1)
                         ? {core_apb_prdata[31:7], stored_limit - 3'd1, core_apb_prdata[3:0]} : core_apb_prdata;
`elsif FAULT_PRDATA_IDLE
  assign core_apb_pwdata = apb_pwdata;
  assign apb_prdata  = core_apb_prdata | {31'd0, !core_apb_pready};
`else
  assign core_apb_pwdata = apb_pwdata;
  assign apb_prdata  = core_apb_prdata;
`endif

`ifdef FAULT_NO_SLVERR
  assign apb_pslverr = 1'b0;
`else
  assign apb_pslverr = core_apb_pslverr;
`endif
  assign apb_pready  = core_apb_pready;

`ifdef FAULT_PSEL_IDLE
  // a slave that starts a transfer only after apb_psel was low once
  reg psel_was_low;
  always @(posedge pclk)
    if (!presetn || !apb_psel)
      psel_was_low <= 1'b1;
    else if (core_apb_pready)
      psel_was_low <= 1'b0;
  assign core_apb_psel = apb_psel & psel_was_low;
`else
  assign core_apb_psel = apb_psel;
`endif

endmodule
