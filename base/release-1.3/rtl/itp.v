// FEALE-ITP top level

module itp #(
    parameter WALK_CONTEXTS = 6
) (
    // Clocks and resets
    input  wire         clk,
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         presetn,

    // Fetch addresses
    input  wire [1:0]   fetch_valid,
    input  wire [47:0]  fetch_addr0,
    input  wire [47:0]  fetch_addr1,

    // iTLB probe
    input  wire         itlb_req_valid,
    input  wire [35:0]  itlb_req_vpn,
    output wire         itlb_rsp_valid,
    output wire         itlb_rsp_hit,
    output wire [39:0]  itlb_rsp_ppn,
    output wire         itlb_rsp_user,

    // Instruction-fill bus
    input  wire         fill_in_valid,
    input  wire [551:0] fill_in_data,
    output wire         fill_out_valid,
    output wire [551:0] fill_out_data,

    // L2 page-table port
    output wire         l2_req_valid,
    input  wire         l2_req_ready,
    output wire [51:0]  l2_req_addr,
    output wire [2:0]   l2_req_id,
    input  wire         l2_rsp_valid,
    output wire         l2_rsp_ready,
    input  wire [2:0]   l2_rsp_id,
    input  wire [63:0]  l2_rsp_pte,

    // Redirect
    input  wire         redirect_valid,

    // APB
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

    // Test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Synchronize the resets
    wire rst;
    wire prst;

    itp_reset_synchronizer u_clk_reset_sync (
        .clk       (clk),
        .rst_n_raw (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    itp_reset_synchronizer u_pclk_reset_sync (
        .clk       (pclk),
        .rst_n_raw (presetn),
        .test_mode (test_mode),
        .rst       (prst)
    );

    // Register the redirect
    reg redirect_q;

    always @(posedge clk) begin
        if (rst)
            redirect_q <= 1'b0;
        else
            redirect_q <= redirect_valid;
    end

    wire squash = redirect_q;

    // An invalidate also empties the front end, as a redirect does
    wire front_squash;

    // Control from the registers
    wire        walk_enable;
    wire        taken_enable;
    wire        seq_enable;
    wire [11:0] threshold;
    wire [39:0] gcr3_frame;
    wire [39:0] ncr3_frame;
    wire        invalidate;
    wire        invalidate_done;
    wire        clearing;
    wire        walking;

    // Crossing detector
    wire [1:0]  cand_valid;
    wire [35:0] cand_vpn0;
    wire [35:0] cand_vpn1;

    itp_crossing_detector u_crossing_detector (
        .clk          (clk),
        .rst          (rst),
        .fetch_valid  (fetch_valid),
        .fetch_addr0  (fetch_addr0),
        .fetch_addr1  (fetch_addr1),
        .taken_enable (taken_enable),
        .seq_enable   (seq_enable),
        .threshold    (threshold),
        .squash       (front_squash),
        .cand_valid   (cand_valid),
        .cand_vpn0    (cand_vpn0),
        .cand_vpn1    (cand_vpn1)
    );

    // Recent-page table
    wire        drop_valid;
    wire [35:0] drop_vpn;
    wire        walk_end_valid;
    wire [35:0] walk_end_vpn;
    wire        offer_valid;
    wire [35:0] offer_vpn;

    itp_recent_pages u_recent_pages (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .cand_valid     (cand_valid),
        .cand_vpn0      (cand_vpn0),
        .cand_vpn1      (cand_vpn1),
        .squash         (front_squash),
        .clear          (invalidate_done),
        .drop_valid     (drop_valid),
        .drop_vpn       (drop_vpn),
        .walk_end_valid (walk_end_valid),
        .walk_end_vpn   (walk_end_vpn),
        .offer_valid    (offer_valid),
        .offer_vpn      (offer_vpn)
    );

    // Crossing queue
    wire        head_valid;
    wire [35:0] head_vpn;
    wire        pop;

    itp_crossing_queue u_crossing_queue (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .offer_valid (offer_valid),
        .offer_vpn   (offer_vpn),
        .squash      (front_squash),
        .pop         (pop),
        .head_valid  (head_valid),
        .head_vpn    (head_vpn),
        .drop_valid  (drop_valid),
        .drop_vpn    (drop_vpn)
    );

    assign front_squash = squash | invalidate;

    // Walk pipeline
    wire        fill_valid;
    wire [35:0] fill_vpn;
    wire [39:0] fill_ppn;
    wire        fill_user;
    wire        event_lookup_waiting;
    wire        event_lookup_issued;
    wire        event_walk_started;
    wire        event_walk_filled;
    wire        event_walk_faulted;
    wire [2:0]  event_walks_squashed;
    wire        event_l2_read;

    itp_walk_pipeline #(
        .WALK_CONTEXTS (WALK_CONTEXTS)
    ) u_walk_pipeline (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .queue_valid          (head_valid),
        .queue_vpn            (head_vpn),
        .queue_pop            (pop),
        .walk_enable          (walk_enable),
        .gcr3_frame           (gcr3_frame),
        .ncr3_frame           (ncr3_frame),
        .squash               (squash),
        .invalidate           (invalidate),
        .invalidate_done      (invalidate_done),
        .clearing             (clearing),
        .walking              (walking),
        .fill_valid           (fill_valid),
        .fill_vpn             (fill_vpn),
        .fill_ppn             (fill_ppn),
        .fill_user            (fill_user),
        .walk_end_valid       (walk_end_valid),
        .walk_end_vpn         (walk_end_vpn),
        .l2_req_valid         (l2_req_valid),
        .l2_req_ready         (l2_req_ready),
        .l2_req_addr          (l2_req_addr),
        .l2_req_id            (l2_req_id),
        .l2_rsp_valid         (l2_rsp_valid),
        .l2_rsp_ready         (l2_rsp_ready),
        .l2_rsp_id            (l2_rsp_id),
        .l2_rsp_pte           (l2_rsp_pte),
        .event_lookup_waiting (event_lookup_waiting),
        .event_lookup_issued  (event_lookup_issued),
        .event_walk_started   (event_walk_started),
        .event_walk_filled    (event_walk_filled),
        .event_walk_faulted   (event_walk_faulted),
        .event_walks_squashed (event_walks_squashed),
        .event_l2_read        (event_l2_read)
    );

    // Prefetch TLB; a squash or an invalidate cancels the fill of its cycle
    wire event_probe;
    wire event_hit;

    itp_prefetch_tlb u_prefetch_tlb (
        .clk            (clk),
        .rst            (rst),
        .itlb_req_valid (itlb_req_valid),
        .itlb_req_vpn   (itlb_req_vpn),
        .itlb_rsp_valid (itlb_rsp_valid),
        .itlb_rsp_hit   (itlb_rsp_hit),
        .itlb_rsp_ppn   (itlb_rsp_ppn),
        .itlb_rsp_user  (itlb_rsp_user),
        .fill_valid     (fill_valid),
        .fill_vpn       (fill_vpn),
        .fill_ppn       (fill_ppn),
        .fill_user      (fill_user),
        .fill_cancel    (squash | invalidate),
        .clear          (invalidate),
        .scan_en        (scan_en),
        .event_probe    (event_probe),
        .event_hit      (event_hit)
    );

    // Instruction-fill bus
    itp_fill_pipeline u_fill_pipeline (
        .clk            (clk),
        .scan_en        (scan_en),
        .fill_in_valid  (fill_in_valid),
        .fill_in_data   (fill_in_data),
        .fill_out_valid (fill_out_valid),
        .fill_out_data  (fill_out_data)
    );

    // Registers and counters
    itp_registers #(
        .WALK_CONTEXTS (WALK_CONTEXTS)
    ) u_registers (
        .pclk                 (pclk),
        .prst                 (prst),
        .apb_psel             (apb_psel),
        .apb_pwrite           (apb_pwrite),
        .apb_paddr            (apb_paddr[11:2]),
        .apb_pwdata           (apb_pwdata),
        .apb_pstrb            (apb_pstrb),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr),
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .walk_enable          (walk_enable),
        .taken_enable         (taken_enable),
        .seq_enable           (seq_enable),
        .threshold            (threshold),
        .gcr3_frame           (gcr3_frame),
        .ncr3_frame           (ncr3_frame),
        .invalidate           (invalidate),
        .invalidate_done      (invalidate_done),
        .clearing             (clearing),
        .walking              (walking),
        .event_offered        (offer_valid),
        .event_taken          (offer_valid),
        .event_dropped        (drop_valid),
        .event_lookup_waiting (event_lookup_waiting),
        .event_lookup_issued  (event_lookup_issued),
        .event_walk_started   (event_walk_started),
        .event_walk_filled    (event_walk_filled),
        .event_walk_faulted   (event_walk_faulted),
        .event_walks_squashed (event_walks_squashed),
        .event_l2_read        (event_l2_read),
        .event_probe          (event_probe),
        .event_hit            (event_hit)
    );

    // Leave the scan chains to the flow; the access phase and protection are not needed
    wire unused_inputs = &{1'b0, scan_in, apb_penable, apb_pprot, apb_paddr[1:0]};

    assign scan_out = 8'd0;

endmodule
