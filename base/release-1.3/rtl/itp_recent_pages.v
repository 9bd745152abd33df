// Recent-page table and filter

module itp_recent_pages (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [1:0]  cand_valid,
    input  wire [35:0] cand_vpn0,
    input  wire [35:0] cand_vpn1,
    input  wire        squash,
    input  wire        clear,
    input  wire        drop_valid,
    input  wire [35:0] drop_vpn,
    input  wire        walk_end_valid,
    input  wire [35:0] walk_end_vpn,
    output wire        offer_valid,
    output wire [35:0] offer_vpn
);

    localparam ENTRIES = 16;

    reg [ENTRIES-1:0] entry_valid_q;
    reg [ENTRIES-1:0] entry_pending_q;
    wire [35:0]       entry_vpn_q [0:ENTRIES-1];
    reg [3:0]         insert_pointer_q;

    reg               hold_valid_q;
    reg [35:0]        hold_vpn_q;

    reg               offer_valid_q;
    reg [35:0]        offer_vpn_q;

    // Compare both candidates with every entry
    reg [ENTRIES-1:0] cand0_hit;
    reg [ENTRIES-1:0] cand1_hit;
    reg [ENTRIES-1:0] drop_hit;
    reg [ENTRIES-1:0] walk_end_hit;
    integer i;

    always @(*) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            cand0_hit[i] = entry_valid_q[i] & (entry_vpn_q[i] == cand_vpn0);
            cand1_hit[i] = entry_valid_q[i] & (entry_vpn_q[i] == cand_vpn1);
            drop_hit[i] = drop_valid & (entry_vpn_q[i] == drop_vpn);
            walk_end_hit[i] = walk_end_valid & (entry_vpn_q[i] == walk_end_vpn);
        end
    end

    // Compare the three pages with each other
    wire cand0_same_hold = hold_valid_q & (cand_vpn0 == hold_vpn_q);
    wire cand1_same_hold = hold_valid_q & (cand_vpn1 == hold_vpn_q);
    wire cand1_same_cand0 = cand_valid[0] & (cand_vpn1 == cand_vpn0);

    // Keep the pages that are new, in order hold, slot 0, slot 1. The held page
    // needs no table compare: it was new last cycle, and only the page offered
    // beside it, which differs from it, has entered the table since.
    wire hold_survives = ~squash & hold_valid_q;
    wire cand0_survives = ~squash & cand_valid[0] & ~(|cand0_hit) & ~cand0_same_hold;
    wire cand1_survives = ~squash & cand_valid[1] & ~(|cand1_hit) & ~cand1_same_hold & ~cand1_same_cand0;

    // Offer the first survivor and hold the second; a third is discarded
    wire        first_valid = hold_survives | cand0_survives | cand1_survives;
    wire [35:0] first_vpn = hold_survives ? hold_vpn_q :
                            cand0_survives ? cand_vpn0 : cand_vpn1;
    wire        second_valid = hold_survives ? (cand0_survives | cand1_survives) :
                               (cand0_survives & cand1_survives);
    wire [35:0] second_vpn = (hold_survives & cand0_survives) ? cand_vpn0 : cand_vpn1;

    always @(posedge clk) begin
        if (rst) begin
            offer_valid_q <= 1'b0;
            hold_valid_q <= 1'b0;
        end else begin
            offer_valid_q <= first_valid;
            hold_valid_q <= second_valid;
        end
    end

    always @(posedge clk) begin
        offer_vpn_q <= first_vpn;
        hold_vpn_q <= second_vpn;
    end

    // Insert the offered page at the FIFO pointer
    always @(posedge clk) begin
        if (rst)
            insert_pointer_q <= 4'd0;
        else if (first_valid)
            insert_pointer_q <= insert_pointer_q + 4'd1;
    end

    // Remove on clear, squash of a pending page or drop; end of walk clears pending
    always @(posedge clk) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (rst) begin
                entry_valid_q[i] <= 1'b0;
                entry_pending_q[i] <= 1'b0;
            end else if (first_valid && insert_pointer_q == i[3:0]) begin
                entry_valid_q[i] <= 1'b1;
                entry_pending_q[i] <= 1'b1;
            end else begin
                entry_valid_q[i] <= entry_valid_q[i] & ~clear & ~(squash & entry_pending_q[i]) & ~drop_hit[i];
                entry_pending_q[i] <= entry_pending_q[i] & ~walk_end_hit[i];
            end
        end
    end

    // Clock each entry's page only in the cycle that inserts it
    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : gen_entry
            wire       entry_clk;
            reg [35:0] vpn_q;

            itp_clock_gate u_gate (
                .clk         (clk),
                .enable      (first_valid && insert_pointer_q == entry),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                vpn_q <= first_vpn;
            end

            assign entry_vpn_q[entry] = vpn_q;
        end
    endgenerate

    // Hide the registered offer in a squash cycle, because the queue is emptied then
    assign offer_valid = offer_valid_q & ~squash;
    assign offer_vpn = offer_vpn_q;

endmodule
