// Registers, counters and APB slave

module itp_registers #(
    parameter WALK_CONTEXTS = 4
) (
    // APB side
    input  wire        pclk,
    input  wire        prst,
    input  wire        apb_psel,
    input  wire        apb_pwrite,
    input  wire [11:2] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    // Core side
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    output wire        walk_enable,
    output wire        taken_enable,
    output wire        seq_enable,
    output wire [11:0] threshold,
    output wire [39:0] gcr3_frame,
    output wire [39:0] ncr3_frame,
    output wire        invalidate,
    input  wire        invalidate_done,
    input  wire        clearing,
    input  wire        walking,

    // Events
    input  wire        event_offered,
    input  wire        event_taken,
    input  wire        event_dropped,
    input  wire        event_lookup_waiting,
    input  wire        event_lookup_issued,
    input  wire        event_walk_started,
    input  wire        event_walk_filled,
    input  wire        event_walk_faulted,
    input  wire [2:0]  event_walks_squashed,
    input  wire        event_l2_read,
    input  wire        event_probe,
    input  wire        event_hit
);

    // Word addresses
    localparam [9:0] ADDR_CTRL           = 10'h000;
    localparam [9:0] ADDR_LOOKAHEAD      = 10'h001;
    localparam [9:0] ADDR_GCR3_LO        = 10'h002;
    localparam [9:0] ADDR_GCR3_HI        = 10'h003;
    localparam [9:0] ADDR_NCR3_LO        = 10'h004;
    localparam [9:0] ADDR_NCR3_HI        = 10'h005;
    localparam [9:0] ADDR_INVALIDATE     = 10'h006;
    localparam [9:0] ADDR_STATUS         = 10'h007;
    localparam [9:0] ADDR_COUNT_CLEAR    = 10'h008;
    localparam [9:0] ADDR_COUNTER_FIRST  = 10'h010;
    localparam [9:0] ADDR_COUNTER_LAST   = 10'h01B;

    localparam COUNTERS = 12;

    // APB slave on pclk
    reg        request_q;
    reg [9:0]  held_addr_q;
    reg        held_write_q;
    reg [31:0] held_wdata_q;
    reg [3:0]  held_strobe_q;

    reg        pready_q;
    reg        pslverr_q;
    reg [31:0] prdata_q;

    wire       acknowledge_sync;
    wire       clk_reset_sync;

    reg        acknowledge_q;
    reg        response_error_q;
    reg [31:0] response_data_q;

    // Bring the acknowledge and the core reset state to pclk
    itp_synchronizer #(.WIDTH(1)) u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge_q),
        .q   (acknowledge_sync)
    );

    itp_synchronizer #(.WIDTH(1)) u_reset_state_sync (
        .clk (pclk),
        .d   (rst),
        .q   (clk_reset_sync)
    );

    // Start a transfer once the last acknowledge is seen low
    wire transfer_open = apb_psel & ~pready_q & ~request_q;
    wire transfer_start = transfer_open & ~clk_reset_sync & ~acknowledge_sync;
    wire transfer_reject = transfer_open & clk_reset_sync;
    wire transfer_finish = request_q & acknowledge_sync & ~clk_reset_sync;
    wire transfer_cut = request_q & clk_reset_sync;

    always @(posedge pclk) begin
        if (prst) begin
            request_q <= 1'b0;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= 32'd0;
        end else begin
            if (transfer_start)
                request_q <= 1'b1;
            else if (transfer_finish || transfer_cut)
                request_q <= 1'b0;

            pready_q <= transfer_reject | transfer_finish | transfer_cut;
            pslverr_q <= transfer_reject | transfer_cut | (transfer_finish & response_error_q);

            if (transfer_finish && !held_write_q && !response_error_q)
                prdata_q <= response_data_q;
            else
                prdata_q <= 32'd0;
        end
    end

    // Load the held request registers while the request is low
    wire held_clk;

    itp_clock_gate u_held_gate (
        .clk         (pclk),
        .enable      (transfer_start),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_addr_q <= apb_paddr[11:2];
        held_write_q <= apb_pwrite;
        held_wdata_q <= apb_pwdata;
        held_strobe_q <= apb_pstrb;
    end

    assign apb_pready = pready_q;
    assign apb_pslverr = pslverr_q;
    assign apb_prdata = prdata_q;

    // Bring the request to clk
    wire request_sync;

    itp_synchronizer #(.WIDTH(1)) u_request_sync (
        .clk (clk),
        .d   (request_q),
        .q   (request_sync)
    );

    reg        invalidate_wait_q;
    reg        request_lost_q;
    reg        invalidate_q;

    reg [2:0]  ctrl_q;
    reg [11:0] threshold_q;
    reg [19:0] gcr3_low_q;
    reg [19:0] gcr3_high_q;
    reg [19:0] ncr3_low_q;
    reg [19:0] ncr3_high_q;

    // Register the status and events ahead of the counters
    reg        clearing_q;
    reg        walking_q;
    reg [10:0] event_q;
    reg [2:0]  event_squashed_q;

    always @(posedge clk) begin
        if (rst) begin
            clearing_q <= 1'b0;
            walking_q <= 1'b0;
            event_q <= 11'd0;
            event_squashed_q <= 3'd0;
        end else begin
            clearing_q <= clearing;
            walking_q <= walking;
            event_q <= {event_hit, event_probe, event_l2_read, event_walk_faulted,
                        event_walk_filled, event_walk_started, event_lookup_issued,
                        event_lookup_waiting, event_dropped, event_taken, event_offered};
            event_squashed_q <= event_walks_squashed;
        end
    end

    // Decode the held request
    wire access = request_sync & ~acknowledge_q & ~invalidate_wait_q;
    wire access_write = access & held_write_q;

    wire address_counter = (held_addr_q >= ADDR_COUNTER_FIRST) && (held_addr_q <= ADDR_COUNTER_LAST);
    wire address_mapped = (held_addr_q <= ADDR_COUNT_CLEAR) || address_counter;
    wire [3:0] counter_index = held_addr_q[3:0];

    wire [31:0] strobe_mask = {{8{held_strobe_q[3]}}, {8{held_strobe_q[2]}},
                               {8{held_strobe_q[1]}}, {8{held_strobe_q[0]}}};
    wire [31:0] write_bits = held_wdata_q & strobe_mask;

    wire write_ctrl = access_write && held_addr_q == ADDR_CTRL;
    wire write_lookahead = access_write && held_addr_q == ADDR_LOOKAHEAD;
    wire write_gcr3_low = access_write && held_addr_q == ADDR_GCR3_LO;
    wire write_gcr3_high = access_write && held_addr_q == ADDR_GCR3_HI;
    wire write_ncr3_low = access_write && held_addr_q == ADDR_NCR3_LO;
    wire write_ncr3_high = access_write && held_addr_q == ADDR_NCR3_HI;
    wire write_invalidate = access_write && held_addr_q == ADDR_INVALIDATE && write_bits[0];
    wire write_count_clear = access_write && held_addr_q == ADDR_COUNT_CLEAR && write_bits[0];

    // Write the control registers through the byte strobes
    always @(posedge clk) begin
        if (rst)
            ctrl_q <= 3'd0;
        else if (write_ctrl)
            ctrl_q <= (ctrl_q & ~strobe_mask[2:0]) | write_bits[2:0];
    end

    // Clock each wider register only in reset and in the cycle that writes it
    wire threshold_clk;
    wire gcr3_low_clk;
    wire gcr3_high_clk;
    wire ncr3_low_clk;
    wire ncr3_high_clk;

    itp_clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (rst | write_lookahead),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    itp_clock_gate u_gcr3_low_gate (
        .clk         (clk),
        .enable      (rst | write_gcr3_low),
        .test_enable (scan_en),
        .gated_clk   (gcr3_low_clk)
    );

    itp_clock_gate u_gcr3_high_gate (
        .clk         (clk),
        .enable      (rst | write_gcr3_high),
        .test_enable (scan_en),
        .gated_clk   (gcr3_high_clk)
    );

    itp_clock_gate u_ncr3_low_gate (
        .clk         (clk),
        .enable      (rst | write_ncr3_low),
        .test_enable (scan_en),
        .gated_clk   (ncr3_low_clk)
    );

    itp_clock_gate u_ncr3_high_gate (
        .clk         (clk),
        .enable      (rst | write_ncr3_high),
        .test_enable (scan_en),
        .gated_clk   (ncr3_high_clk)
    );

    always @(posedge threshold_clk) begin
        threshold_q <= rst ? 12'hC00 : (threshold_q & ~strobe_mask[11:0]) | write_bits[11:0];
    end

    always @(posedge gcr3_low_clk) begin
        gcr3_low_q <= rst ? 20'd0 : (gcr3_low_q & ~strobe_mask[31:12]) | write_bits[31:12];
    end

    always @(posedge gcr3_high_clk) begin
        gcr3_high_q <= rst ? 20'd0 : (gcr3_high_q & ~strobe_mask[19:0]) | write_bits[19:0];
    end

    always @(posedge ncr3_low_clk) begin
        ncr3_low_q <= rst ? 20'd0 : (ncr3_low_q & ~strobe_mask[31:12]) | write_bits[31:12];
    end

    always @(posedge ncr3_high_clk) begin
        ncr3_high_q <= rst ? 20'd0 : (ncr3_high_q & ~strobe_mask[19:0]) | write_bits[19:0];
    end

    // Count events; a clear in the same cycle wins
    wire [31:0] counter_q [0:COUNTERS-1];

    genvar counter;
    generate
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : gen_counter
            wire [2:0] step;
            wire       counter_clk;
            reg [31:0] count_q;

            // Counter 8 takes the squashed walks, a count of up to six; the later ones move up one event
            assign step = counter == 8 ? event_squashed_q : {2'd0, event_q[counter < 8 ? counter : counter - 1]};

            // Clock the counter only when it counts or clears
            itp_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | write_count_clear | (|step)),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always @(posedge counter_clk) begin
                if (rst || write_count_clear)
                    count_q <= 32'd0;
                else
                    count_q <= count_q + {29'd0, step};
            end

            assign counter_q[counter] = count_q;
        end
    endgenerate

    // Select the read data
    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        case (held_addr_q)
            ADDR_CTRL:      read_data = {29'd0, ctrl_q};
            ADDR_LOOKAHEAD: read_data = {20'd0, threshold_q};
            ADDR_GCR3_LO:   read_data = {gcr3_low_q, 12'd0};
            ADDR_GCR3_HI:   read_data = {12'd0, gcr3_high_q};
            ADDR_NCR3_LO:   read_data = {ncr3_low_q, 12'd0};
            ADDR_NCR3_HI:   read_data = {12'd0, ncr3_high_q};
            ADDR_STATUS:    read_data = {24'd0, WALK_CONTEXTS[3:0], 2'd0, walking_q, clearing_q};
            default:        read_data = 32'd0;
        endcase
        if (address_counter)
            read_data = counter_q[counter_index];
    end

    // Complete the access, holding an invalidate until its clear is done
    always @(posedge clk) begin
        if (rst) begin
            acknowledge_q <= 1'b0;
            invalidate_wait_q <= 1'b0;
            request_lost_q <= 1'b0;
            invalidate_q <= 1'b0;
        end else begin
            invalidate_q <= write_invalidate;

            if (write_invalidate) begin
                invalidate_wait_q <= 1'b1;
                request_lost_q <= 1'b0;
            end else if (invalidate_wait_q && invalidate_done) begin
                invalidate_wait_q <= 1'b0;
            end else if (invalidate_wait_q && !request_sync) begin
                request_lost_q <= 1'b1;
            end

            if (access && !write_invalidate)
                acknowledge_q <= 1'b1;
            else if (invalidate_wait_q && invalidate_done && !request_lost_q && request_sync)
                acknowledge_q <= 1'b1;
            else if (!request_sync)
                acknowledge_q <= 1'b0;
        end
    end

    // Hold the response through a reset, so an acknowledge already on its way to pclk keeps its data
    wire response_clk;

    itp_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (access & ~rst),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        response_error_q <= ~address_mapped;
        response_data_q <= read_data;
    end

    assign walk_enable = ctrl_q[0];
    assign taken_enable = ctrl_q[1];
    assign seq_enable = ctrl_q[2];
    assign threshold = threshold_q;
    assign gcr3_frame = {gcr3_high_q, gcr3_low_q};
    assign ncr3_frame = {ncr3_high_q, ncr3_low_q};
    assign invalidate = invalidate_q;

endmodule
