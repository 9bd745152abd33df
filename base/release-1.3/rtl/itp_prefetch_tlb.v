// Prefetch TLB

module itp_prefetch_tlb (
    input  wire        clk,
    input  wire        rst,
    input  wire        itlb_req_valid,
    input  wire [35:0] itlb_req_vpn,
    output wire        itlb_rsp_valid,
    output wire        itlb_rsp_hit,
    output wire [39:0] itlb_rsp_ppn,
    output wire        itlb_rsp_user,
    input  wire        fill_valid,
    input  wire [35:0] fill_vpn,
    input  wire [39:0] fill_ppn,
    input  wire        fill_user,
    input  wire        fill_cancel,
    input  wire        clear,
    input  wire        scan_en,
    output wire        event_probe,
    output wire        event_hit
);

    localparam ENTRIES = 16;

    reg [ENTRIES-1:0] entry_valid_q;
    wire [35:0]       entry_vpn_q [0:ENTRIES-1];
    wire [39:0]       entry_ppn_q [0:ENTRIES-1];
    wire [ENTRIES-1:0] entry_user_q;
    reg [3:0]         fill_pointer_q;

    // Probe port flops
    reg        probe_valid_q;
    reg [35:0] probe_vpn_q;

    always @(posedge clk) begin
        if (rst)
            probe_valid_q <= 1'b0;
        else
            probe_valid_q <= itlb_req_valid;
    end

    always @(posedge clk) begin
        probe_vpn_q <= itlb_req_vpn;
    end

    // Look up the probe in every entry and select the hit
    reg [ENTRIES-1:0] probe_hit;
    reg [39:0]        probe_ppn;
    reg               probe_user;
    integer i;

    always @(*) begin
        probe_ppn = 40'd0;
        probe_user = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            probe_hit[i] = probe_valid_q & entry_valid_q[i] & (entry_vpn_q[i] == probe_vpn_q);
            probe_ppn = probe_ppn | ({40{probe_hit[i]}} & entry_ppn_q[i]);
            probe_user = probe_user | (probe_hit[i] & entry_user_q[i]);
        end
    end

    // Response flops
    reg        response_valid_q;
    reg        response_hit_q;
    reg [39:0] response_ppn_q;
    reg        response_user_q;

    always @(posedge clk) begin
        if (rst) begin
            response_valid_q <= 1'b0;
            response_hit_q <= 1'b0;
            response_ppn_q <= 40'd0;
            response_user_q <= 1'b0;
        end else begin
            response_valid_q <= probe_valid_q;
            response_hit_q <= |probe_hit;
            response_ppn_q <= probe_ppn;
            response_user_q <= probe_user;
        end
    end

    assign itlb_rsp_valid = response_valid_q;
    assign itlb_rsp_hit = response_hit_q;
    assign itlb_rsp_ppn = response_ppn_q;
    assign itlb_rsp_user = response_user_q;

    assign event_probe = probe_valid_q;
    assign event_hit = response_hit_q;

    // Overwrite the entry of the same page, else take the FIFO pointer's entry
    wire              fill_write = fill_valid & ~fill_cancel & ~clear;
    reg [ENTRIES-1:0] fill_hit;
    reg [ENTRIES-1:0] fill_select;

    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1)
            fill_hit[i] = entry_valid_q[i] & (entry_vpn_q[i] == fill_vpn);
    end

    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (|fill_hit)
                fill_select[i] = fill_write & fill_hit[i];
            else
                fill_select[i] = fill_write & (fill_pointer_q == i[3:0]);
        end
    end

    always @(posedge clk) begin
        if (rst)
            fill_pointer_q <= 4'd0;
        else if (fill_write && !(|fill_hit))
            fill_pointer_q <= fill_pointer_q + 4'd1;
    end

    // Empty every entry on a clear
    always @(posedge clk) begin
        if (rst || clear)
            entry_valid_q <= {ENTRIES{1'b0}};
        else
            entry_valid_q <= entry_valid_q | fill_select;
    end

    // Clock each entry only in the cycle that writes it
    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : gen_entry
            wire       entry_clk;
            reg [35:0] vpn_q;
            reg [39:0] ppn_q;
            reg        user_q;

            itp_clock_gate u_gate (
                .clk         (clk),
                .enable      (fill_select[entry]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                vpn_q <= fill_vpn;
                ppn_q <= fill_ppn;
                user_q <= fill_user;
            end

            assign entry_vpn_q[entry] = vpn_q;
            assign entry_ppn_q[entry] = ppn_q;
            assign entry_user_q[entry] = user_q;
        end
    endgenerate

endmodule
