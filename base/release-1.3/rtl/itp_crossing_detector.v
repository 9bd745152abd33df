// Crossing detector

module itp_crossing_detector (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  fetch_valid,
    input  wire [47:0] fetch_addr0,
    input  wire [47:0] fetch_addr1,
    input  wire        taken_enable,
    input  wire        seq_enable,
    input  wire [11:0] threshold,
    input  wire        squash,
    output wire [1:0]  cand_valid,
    output wire [35:0] cand_vpn0,
    output wire [35:0] cand_vpn1
);

    // Fetch port flops (cycle F)
    reg [1:0]  fetch_valid_q;
    reg [47:0] fetch_addr0_q;
    reg [47:0] fetch_addr1_q;

    always @(posedge clk) begin
        if (rst)
            fetch_valid_q <= 2'b00;
        else
            fetch_valid_q <= fetch_valid;
    end

    always @(posedge clk) begin
        fetch_addr0_q <= fetch_addr0;
        fetch_addr1_q <= fetch_addr1;
    end

    // Page of the last valid slot
    reg        last_valid_q;
    reg [35:0] last_vpn_q;

    wire [35:0] page0 = fetch_addr0_q[47:12];
    wire [35:0] page1 = fetch_addr1_q[47:12];

    always @(posedge clk) begin
        if (rst)
            last_valid_q <= 1'b0;
        else if (|fetch_valid_q)
            last_valid_q <= 1'b1;
    end

    always @(posedge clk) begin
        if (fetch_valid_q[1])
            last_vpn_q <= page1;
        else if (fetch_valid_q[0])
            last_vpn_q <= page0;
    end

    // Compare each slot with the slot before it (cycle D)
    wire page0_same_last = page0 == last_vpn_q;
    wire page1_same_last = page1 == last_vpn_q;
    wire page1_same_page0 = page1 == page0;

    wire taken0 = taken_enable & ~(last_valid_q & page0_same_last);
    wire taken1 = taken_enable & (fetch_valid_q[0] ? ~page1_same_page0 : ~(last_valid_q & page1_same_last));

    wire sequential0 = seq_enable & (fetch_addr0_q[11:0] >= threshold);
    wire sequential1 = seq_enable & (fetch_addr1_q[11:0] >= threshold);

    // Form the next pages
    wire [35:0] page0_next = page0 + 36'd1;
    wire [35:0] page1_next = page1 + 36'd1;

    // Form at most one candidate per slot
    wire        next_valid0 = fetch_valid_q[0] & (taken0 | sequential0);
    wire        next_valid1 = fetch_valid_q[1] & (taken1 | sequential1);
    wire [35:0] next_vpn0 = taken0 ? page0 : page0_next;
    wire [35:0] next_vpn1 = taken1 ? page1 : page1_next;

    // Candidate register; a squash drops both candidates
    reg [1:0]  cand_valid_q;
    reg [35:0] cand_vpn0_q;
    reg [35:0] cand_vpn1_q;

    always @(posedge clk) begin
        if (rst || squash)
            cand_valid_q <= 2'b00;
        else
            cand_valid_q <= {next_valid1, next_valid0};
    end

    always @(posedge clk) begin
        cand_vpn0_q <= next_vpn0;
        cand_vpn1_q <= next_vpn1;
    end

    assign cand_valid = cand_valid_q;
    assign cand_vpn0 = cand_vpn0_q;
    assign cand_vpn1 = cand_vpn1_q;

endmodule
