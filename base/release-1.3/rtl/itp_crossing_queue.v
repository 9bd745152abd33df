// Crossing queue

module itp_crossing_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        offer_valid,
    input  wire [35:0] offer_vpn,
    input  wire        squash,
    input  wire        pop,
    output wire        head_valid,
    output wire [35:0] head_vpn,
    output wire        drop_valid,
    output wire [35:0] drop_vpn
);

    localparam DEPTH = 4;

    // Entry 0 is the head; valid bits are packed from entry 0 up
    reg [DEPTH-1:0] entry_valid_q;
    wire [35:0]     entry_vpn_q [0:DEPTH-1];

    wire full = entry_valid_q[DEPTH-1];
    wire take_head = pop & head_valid;

    // Drop the oldest when a push meets a full queue that is not popped
    assign drop_valid = offer_valid & ~squash & full & ~take_head;
    assign drop_vpn = entry_vpn_q[0];

    // Shift down on a pop or a drop
    wire shift = take_head | drop_valid;

    reg [DEPTH-1:0] shifted_valid;
    reg [35:0]      shifted_vpn [0:DEPTH-1];
    reg [DEPTH-1:0] push_slot;
    integer i;

    always @(*) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (i == DEPTH - 1) begin
                shifted_valid[i] = shift ? 1'b0 : entry_valid_q[i];
                shifted_vpn[i] = entry_vpn_q[i];
            end else begin
                shifted_valid[i] = shift ? entry_valid_q[i+1] : entry_valid_q[i];
                shifted_vpn[i] = shift ? entry_vpn_q[i+1] : entry_vpn_q[i];
            end
        end
    end

    // Push into the lowest free entry after the shift
    always @(*) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (i == 0)
                push_slot[i] = offer_valid & ~shifted_valid[i];
            else
                push_slot[i] = offer_valid & ~shifted_valid[i] & shifted_valid[i-1];
        end
    end

    // Empty the queue on a squash and take no push
    always @(posedge clk) begin
        if (rst || squash)
            entry_valid_q <= {DEPTH{1'b0}};
        else
            entry_valid_q <= shifted_valid | push_slot;
    end

    // Clock each entry only when it takes a push or the shift
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : gen_entry
            wire       entry_clk;
            reg [35:0] vpn_q;

            itp_clock_gate u_gate (
                .clk         (clk),
                .enable      (push_slot[entry] | (shift & (entry != DEPTH - 1))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            // The last entry only ever takes a push
            always @(posedge entry_clk) begin
                vpn_q <= (push_slot[entry] || entry == DEPTH - 1) ? offer_vpn : shifted_vpn[entry];
            end

            assign entry_vpn_q[entry] = vpn_q;
        end
    endgenerate

    // Offer no head in a squash cycle
    assign head_valid = entry_valid_q[0] & ~squash;
    assign head_vpn = entry_vpn_q[0];

endmodule
