// Walk context
module itp_walk_context (
    input clk,
    input rst,
    input scan_en,

    input start,
    input [35:0] start_vpn,
    input [39:0] gcr3_frame,
    input [39:0] ncr3_frame,
    input squash,
    output busy,
    output live,

    // lookup request register
    output request_valid,
    output request_host,
    output [1:0] request_level,
    output [26:0] request_tag,
    output [8:0] request_low,
    input request_taken,

    // lookup result in stage N
    input result_valid,
    input result_hit,
    input result_translated,
    input [39:0] result_frame,
    input result_user,

    // L2 read
    output read_valid,
    output read_host,
    output [1:0] read_level,
    output [35:0] read_key,
    output [39:0] read_frame,
    output read_user,
    input read_taken,

    input response_valid,
    input response_ok,
    input response_leaf,
    input [39:0] response_page,
    input response_user,

    // finished walk
    output done_valid,
    output done_ok,
    output [35:0] done_vpn,
    output [39:0] done_page,
    output done_user,
    input done_taken
);
    localparam IDLE = 3'd0;
    localparam LOOKUP = 3'd1;
    localparam INFLIGHT = 3'd2;
    localparam READ = 3'd3;
    localparam RESPONSE = 3'd4;
    localparam DONE = 3'd5;

    // walk-cache tag at a level (1 to 3 for levels 2 to 4) from key bits 35:9
    function [26:0] level_tag;
        input [26:0] prefix;
        input [1:0] level;
        begin
            case (level)
                2'd1: level_tag = prefix;
                2'd2: level_tag = {9'b0, prefix[26:9]};
                default: level_tag = {18'b0, prefix[26:18]};
            endcase
        end
    endfunction

    // control state
    reg [2:0] state;
    reg squashed;

    // a copy of state == LOOKUP held in a register of its own, so that the
    // slot arbiter starts from a flop rather than from a decode of state
    reg lookup_wait;

    // walk state; levels are held as level minus 1
    reg [35:0] vpn;
    reg [39:0] guest_page;
    reg [39:0] host_frame;
    reg [1:0] guest_level;
    reg [1:0] host_level;
    reg user;
    reg final_step;
    reg fault;
    reg host_read;

    // request register
    reg req_host;
    reg [1:0] req_level;
    reg [26:0] req_tag;
    reg [8:0] req_low;

    reg [2:0] state_next;
    reg squashed_next;
    reg [39:0] guest_page_next;
    reg [39:0] host_frame_next;
    reg [1:0] guest_level_next;
    reg [1:0] host_level_next;
    reg user_next;
    reg final_next;
    reg fault_next;
    reg host_read_next;

    reg load_vpn;
    reg load_guest;
    reg load_host;
    reg do_lookup;
    reg lookup_host;
    reg [1:0] lookup_level;
    reg [35:0] lookup_key;
    reg do_host_step;
    reg [39:0] step_page;
    reg step_final;
    reg do_host_done;
    reg [39:0] host_page;

    always @* begin
        state_next = state;
        squashed_next = squashed;
        guest_page_next = response_page;
        host_frame_next = response_page;
        guest_level_next = guest_level;
        host_level_next = host_level;
        user_next = user;
        final_next = final_step;
        fault_next = fault;
        host_read_next = host_read;

        load_vpn = 1'b0;
        load_guest = 1'b0;
        load_host = 1'b0;
        do_lookup = 1'b0;
        lookup_host = 1'b0;
        lookup_level = 2'd1;
        lookup_key = vpn;
        do_host_step = 1'b0;
        step_page = response_page;
        step_final = 1'b0;
        do_host_done = 1'b0;
        host_page = response_page;

        case (state)
            IDLE: begin
                // take a new page, probe the guest cache at level 2
                if (start) begin
                    load_vpn = 1'b1;
                    user_next = 1'b1;
                    fault_next = 1'b0;
                    do_lookup = 1'b1;
                    lookup_key = start_vpn;
                end
            end

            LOOKUP: begin
                if (request_taken)
                    state_next = INFLIGHT;
            end

            INFLIGHT: begin
                if (result_valid & ~req_host) begin
                    // guest cache result
                    if (result_hit) begin
                        load_guest = 1'b1;
                        guest_page_next = result_frame;
                        guest_level_next = req_level - 2'd1;
                        user_next = result_user;
                        do_host_step = 1'b1;
                        step_page = result_frame;
                    end else if (req_level != 2'd3) begin
                        do_lookup = 1'b1;
                        lookup_level = req_level + 2'd1;
                    end else begin
                        load_guest = 1'b1;
                        guest_page_next = gcr3_frame;
                        guest_level_next = 2'd3;
                        user_next = 1'b1;
                        do_host_step = 1'b1;
                        step_page = gcr3_frame;
                    end
                end else if (result_valid) begin
                    // nested TLB and host cache result
                    if (result_translated) begin
                        do_host_done = 1'b1;
                        host_page = result_frame;
                    end else if (result_hit) begin
                        load_host = 1'b1;
                        host_frame_next = result_frame;
                        host_level_next = req_level - 2'd1;
                        host_read_next = 1'b1;
                        state_next = READ;
                    end else if (req_level != 2'd3) begin
                        do_lookup = 1'b1;
                        lookup_host = 1'b1;
                        lookup_level = req_level + 2'd1;
                        lookup_key = guest_page[35:0];
                    end else begin
                        load_host = 1'b1;
                        host_frame_next = ncr3_frame;
                        host_level_next = 2'd3;
                        host_read_next = 1'b1;
                        state_next = READ;
                    end
                end
            end

            READ: begin
                if (read_taken)
                    state_next = RESPONSE;
            end

            RESPONSE: begin
                if (response_valid & ~response_ok) begin
                    fault_next = 1'b1;
                    state_next = DONE;
                end else if (response_valid & host_read) begin
                    // host entry
                    if (response_leaf) begin
                        do_host_done = 1'b1;
                    end else begin
                        load_host = 1'b1;
                        host_frame_next = response_page;
                        host_level_next = host_level - 2'd1;
                        state_next = READ;
                    end
                end else if (response_valid) begin
                    // guest entry; translate its frame or the final page
                    user_next = user & response_user;
                    load_guest = 1'b1;
                    guest_page_next = response_page;
                    if (~response_leaf)
                        guest_level_next = guest_level - 2'd1;
                    do_host_step = 1'b1;
                    step_final = response_leaf;
                end
            end

            DONE: begin
                if (done_taken)
                    state_next = IDLE;
            end

            default: begin
                state_next = IDLE;
            end
        endcase

        // end a host walk: read the guest entry, or finish
        if (do_host_done) begin
            load_host = 1'b1;
            host_frame_next = host_page;
            host_read_next = 1'b0;
            state_next = final_step ? DONE : READ;
        end

        // check the guest physical page before a host step
        if (do_host_step) begin
            if (|step_page[39:36]) begin
                fault_next = 1'b1;
                state_next = DONE;
            end else begin
                final_next = step_final;
                do_lookup = 1'b1;
                lookup_host = 1'b1;
                lookup_level = 2'd1;
                lookup_key = step_page[35:0];
            end
        end

        if (do_lookup)
            state_next = LOOKUP;

        // drop the walk; a lookup in the pipeline is waited for
        if (squashed & result_valid) begin
            state_next = IDLE;
            squashed_next = 1'b0;
        end else if (squash & (state != IDLE) & ~squashed) begin
            if (((state == INFLIGHT) & ~result_valid) | ((state == LOOKUP) & request_taken)) begin
                state_next = INFLIGHT;
                squashed_next = 1'b1;
            end else begin
                state_next = IDLE;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            lookup_wait <= 1'b0;
            squashed <= 1'b0;
        end else begin
            state <= state_next;
            lookup_wait <= state_next == LOOKUP;
            squashed <= squashed_next;
        end
    end

    always @(posedge clk) begin
        user <= user_next;
        final_step <= final_next;
        fault <= fault_next;
    end

    // clock each group of walk registers only in a cycle that loads it
    wire vpn_clk;
    wire request_clk;
    wire guest_clk;
    wire host_clk;

    itp_clock_gate u_vpn_gate (
        .clk(clk),
        .enable(load_vpn),
        .test_enable(scan_en),
        .gated_clk(vpn_clk)
    );

    itp_clock_gate u_request_gate (
        .clk(clk),
        .enable(do_lookup),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    itp_clock_gate u_guest_gate (
        .clk(clk),
        .enable(load_guest),
        .test_enable(scan_en),
        .gated_clk(guest_clk)
    );

    itp_clock_gate u_host_gate (
        .clk(clk),
        .enable(load_host),
        .test_enable(scan_en),
        .gated_clk(host_clk)
    );

    always @(posedge vpn_clk) begin
        vpn <= start_vpn;
    end

    always @(posedge request_clk) begin
        req_host <= lookup_host;
        req_level <= lookup_level;
        req_tag <= level_tag(lookup_key[35:9], lookup_level);
        req_low <= lookup_key[8:0];
    end

    always @(posedge guest_clk) begin
        guest_page <= guest_page_next;
        guest_level <= guest_level_next;
    end

    always @(posedge host_clk) begin
        host_frame <= host_frame_next;
        host_level <= host_level_next;
        host_read <= host_read_next;
    end

    assign busy = state != IDLE;
    assign live = busy & ~squashed;

    assign request_valid = lookup_wait;
    assign request_host = req_host;
    assign request_level = req_level;
    assign request_tag = req_tag;
    assign request_low = req_low;

    assign read_valid = state == READ;
    assign read_host = host_read;
    assign read_level = host_read ? host_level : guest_level;
    assign read_key = host_read ? guest_page[35:0] : vpn;
    assign read_frame = host_frame;
    assign read_user = user;

    assign done_valid = state == DONE;
    assign done_ok = ~fault;
    assign done_vpn = vpn;
    assign done_page = host_frame;
    assign done_user = user;
endmodule
