// L2 page-table port
module itp_l2_port #(
    parameter WALK_CONTEXTS = 4
) (
    input clk,
    input rst,
    input scan_en,

    // reads wanted by the contexts
    input [WALK_CONTEXTS-1:0] read_valid,
    input [WALK_CONTEXTS-1:0] read_host,
    input [2*WALK_CONTEXTS-1:0] read_level,
    input [36*WALK_CONTEXTS-1:0] read_key,
    input [40*WALK_CONTEXTS-1:0] read_frame,
    input [WALK_CONTEXTS-1:0] read_user,
    output [WALK_CONTEXTS-1:0] read_taken,

    input squash,
    input invalidate,
    input fill_room,

    // L2 request and response
    output reg l2_req_valid,
    input l2_req_ready,
    output reg [51:0] l2_req_addr,
    output reg [2:0] l2_req_id,
    input l2_rsp_valid,
    output reg l2_rsp_ready,
    input [2:0] l2_rsp_id,
    input [63:0] l2_rsp_pte,

    // decoded response for its context
    output [WALK_CONTEXTS-1:0] response_valid,
    output response_ok,
    output response_leaf,
    output [39:0] response_page,
    output response_user,

    // fill of a walk cache or the nested TLB
    output fill_push,
    output [1:0] fill_target,
    output [1:0] fill_level,
    output [27:0] fill_tag,
    output [7:0] fill_index,
    output [39:0] fill_frame,
    output fill_user,

    output reg event_l2_read
);
    localparam TARGET_GUEST = 2'd0;
    localparam TARGET_HOST = 2'd1;
    localparam TARGET_NESTED = 2'd2;

    // round-robin pick, lowest request at or above the mask first
    function [WALK_CONTEXTS-1:0] pick;
        input [WALK_CONTEXTS-1:0] request;
        input [WALK_CONTEXTS-1:0] mask;
        reg [WALK_CONTEXTS-1:0] upper;
        begin
            upper = request & mask;
            if (|upper)
                pick = upper & (~upper + 1'b1);
            else
                pick = request & (~request + 1'b1);
        end
    endfunction

    // entry index of a level (0 to 3 for levels 1 to 4)
    function [8:0] level_index;
        input [35:0] key;
        input [1:0] level;
        begin
            case (level)
                2'd0: level_index = key[8:0];
                2'd1: level_index = key[17:9];
                2'd2: level_index = key[26:18];
                default: level_index = key[35:27];
            endcase
        end
    endfunction

    // staging register
    reg stage_valid;
    reg [48:0] stage_addr;
    reg [2:0] stage_id;

    // read table
    reg [7:0] table_busy;
    reg [7:0] table_squashed;
    reg [7:0] table_no_fill;
    wire [23:0] table_context;
    wire [7:0] table_host;
    wire [15:0] table_level;
    wire [287:0] table_key;
    wire [7:0] table_user;

    // response port flops
    reg response_taken_q;
    reg [2:0] response_id_q;
    reg [63:0] response_pte_q;

    reg [WALK_CONTEXTS-1:0] read_mask;

    wire kill = squash | invalidate;

    // pick a context read and a free ID
    wire [7:0] free_ids = ~table_busy;
    wire [7:0] free_lowest = free_ids & (~free_ids + 8'd1);
    wire [2:0] free_id = {|free_lowest[7:4], |(free_lowest[7:6] | free_lowest[3:2]),
                          free_lowest[7] | free_lowest[5] | free_lowest[3] | free_lowest[1]};

    // Refill staging only when it or the port is empty, so that the late
    // l2_req_ready drives nothing but the port register and the staging valid.
    wire stage_open = ~stage_valid | ~l2_req_valid;
    wire stage_accept = stage_open & (|free_ids) & ~kill;
    wire [WALK_CONTEXTS-1:0] read_grant = pick(read_valid, read_mask);
    wire stage_load = stage_accept & (|read_valid);
    assign read_taken = stage_accept ? read_grant : {WALK_CONTEXTS{1'b0}};

    // select the granted read
    reg [2:0] grant_context;
    reg grant_host;
    reg [1:0] grant_level;
    reg [35:0] grant_key;
    reg [39:0] grant_frame;
    reg grant_user;

    integer g;

    always @* begin
        grant_context = 3'd0;
        grant_host = 1'b0;
        grant_level = 2'd0;
        grant_key = 36'b0;
        grant_frame = 40'b0;
        grant_user = 1'b0;
        for (g = 0; g < WALK_CONTEXTS; g = g + 1) begin
            grant_context = grant_context | ({3{read_grant[g]}} & g[2:0]);
            grant_host = grant_host | (read_grant[g] & read_host[g]);
            grant_level = grant_level | ({2{read_grant[g]}} & read_level[2*g +: 2]);
            grant_key = grant_key | ({36{read_grant[g]}} & read_key[36*g +: 36]);
            grant_frame = grant_frame | ({40{read_grant[g]}} & read_frame[40*g +: 40]);
            grant_user = grant_user | (read_grant[g] & read_user[g]);
        end
    end

    // advance the round-robin mask past the granted context
    always @(posedge clk) begin
        if (rst)
            read_mask <= {WALK_CONTEXTS{1'b1}};
        else if (stage_load)
            read_mask <= ~((read_grant << 1) - 1'b1);
    end

    // move staging to the port, where a request is held until taken
    wire port_load = stage_valid & ~kill & (~l2_req_valid | l2_req_ready);

    always @(posedge clk) begin
        if (rst) begin
            l2_req_valid <= 1'b0;
            l2_req_addr <= 52'b0;
            l2_req_id <= 3'd0;
        end else if (port_load) begin
            l2_req_valid <= 1'b1;
            l2_req_addr <= {stage_addr, 3'b000};
            l2_req_id <= stage_id;
        end else if (l2_req_ready) begin
            l2_req_valid <= 1'b0;
        end
    end

    // load staging; a squash cancels it
    always @(posedge clk) begin
        if (rst)
            stage_valid <= 1'b0;
        else if (stage_load)
            stage_valid <= 1'b1;
        else if (port_load | kill)
            stage_valid <= 1'b0;
    end

    // clock the staging register only when it loads
    wire stage_clk;

    itp_clock_gate u_stage_gate (
        .clk(clk),
        .enable(stage_load),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_addr <= {grant_frame, level_index(grant_key, grant_level)};
        stage_id <= free_id;
    end

    // count reads the L2 took
    always @(posedge clk) begin
        if (rst)
            event_l2_read <= 1'b0;
        else
            event_l2_read <= l2_req_valid & l2_req_ready;
    end

    // register the response
    always @(posedge clk) begin
        if (rst) begin
            l2_rsp_ready <= 1'b0;
            response_taken_q <= 1'b0;
        end else begin
            l2_rsp_ready <= fill_room;
            response_taken_q <= l2_rsp_valid & l2_rsp_ready;
        end
    end

    always @(posedge clk) begin
        response_id_q <= l2_rsp_id;
        response_pte_q <= l2_rsp_pte;
    end

    // keep the read table
    wire stage_cancel = stage_valid & kill;
    wire [7:0] response_select = response_taken_q ? (8'd1 << response_id_q) : 8'd0;
    wire [7:0] cancel_select = stage_cancel ? (8'd1 << stage_id) : 8'd0;
    wire [7:0] allocate = stage_load ? free_lowest : 8'd0;

    always @(posedge clk) begin
        if (rst) begin
            table_busy <= 8'b0;
            table_squashed <= 8'b0;
            table_no_fill <= 8'b0;
        end else begin
            table_busy <= allocate | (table_busy & ~response_select & ~cancel_select);
            table_squashed <= ~allocate & (table_squashed | {8{kill}});
            table_no_fill <= ~allocate & (table_no_fill | {8{invalidate}});
        end
    end

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : gen_entry
            reg [2:0] entry_context_q;
            reg entry_host_q;
            reg [1:0] entry_level_q;
            reg [35:0] entry_key_q;
            reg entry_user_q;
            wire entry_clk;

            // clock the entry only in the cycle that allocates it
            itp_clock_gate u_gate (
                .clk(clk),
                .enable(allocate[e]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_context_q <= grant_context;
                entry_host_q <= grant_host;
                entry_level_q <= grant_level;
                entry_key_q <= grant_key;
                entry_user_q <= grant_user;
            end

            assign table_context[3*e +: 3] = entry_context_q;
            assign table_host[e] = entry_host_q;
            assign table_level[2*e +: 2] = entry_level_q;
            assign table_key[36*e +: 36] = entry_key_q;
            assign table_user[e] = entry_user_q;
        end
    endgenerate

    // decode the response against its table entry
    reg [2:0] entry_context;
    reg entry_host;
    reg [1:0] entry_level;
    reg [35:0] entry_key;
    reg entry_user;
    integer t;

    always @* begin
        entry_context = 3'd0;
        entry_host = 1'b0;
        entry_level = 2'd0;
        entry_key = 36'b0;
        entry_user = 1'b0;
        for (t = 0; t < 8; t = t + 1) begin
            if (response_id_q == t[2:0]) begin
                entry_context = table_context[3*t +: 3];
                entry_host = table_host[t];
                entry_level = table_level[2*t +: 2];
                entry_key = table_key[36*t +: 36];
                entry_user = table_user[t];
            end
        end
    end

    wire entry_squashed = table_squashed[response_id_q];
    wire entry_no_fill = table_no_fill[response_id_q];
    wire [63:0] pte = response_pte_q;

    wire large_1g = pte[7] & (entry_level == 2'd2);
    wire large_2m = pte[7] & (entry_level == 2'd1);
    wire leaf = (entry_level == 2'd0) | large_1g | large_2m;

    // reserved bits by level (52-bit physical addresses): a set one fails the entry
    wire guest_reserved = ((entry_level == 2'd3) & pte[7])
                        | (large_1g & (|pte[29:13]))
                        | (large_2m & (|pte[20:13]));
    wire [2:0] memory_type = pte[5:3];
    wire host_reserved = ((entry_level == 2'd3) & (|pte[7:3]))
                       | (~leaf & (entry_level != 2'd3) & (|pte[6:3]))
                       | (leaf & ((memory_type == 3'd2) | (memory_type == 3'd3) | (memory_type == 3'd7)))
                       | (large_1g & (|pte[29:12]))
                       | (large_2m & (|pte[20:12]));

    wire guest_ok = pte[0] & ~pte[63] & pte[5] & ~guest_reserved;
    wire host_ok = pte[0] & pte[2] & pte[8] & ~host_reserved;
    wire entry_ok = entry_host ? host_ok : guest_ok;

    reg [39:0] page;

    always @* begin
        if (large_1g)
            page = {pte[51:30], entry_key[17:0]};
        else if (large_2m)
            page = {pte[51:21], entry_key[8:0]};
        else
            page = pte[51:12];
    end

    genvar c;
    generate
        for (c = 0; c < WALK_CONTEXTS; c = c + 1) begin : gen_response
            assign response_valid[c] = response_taken_q & ~entry_squashed & (entry_context == c);
        end
    endgenerate

    assign response_ok = entry_ok;
    assign response_leaf = leaf;
    assign response_page = page;
    assign response_user = pte[2];

    // qualify the fill and form its key
    reg [27:0] prefix;

    always @* begin
        case (entry_level)
            2'd1: prefix = {1'b0, entry_key[35:9]};
            2'd2: prefix = {10'b0, entry_key[35:18]};
            default: prefix = {19'b0, entry_key[35:27]};
        endcase
    end

    wire nested_fill = entry_host & leaf;

    assign fill_push = response_taken_q & entry_ok & ~entry_no_fill & ~invalidate & (entry_host | ~leaf);
    assign fill_target = ~entry_host ? TARGET_GUEST : (leaf ? TARGET_NESTED : TARGET_HOST);
    assign fill_level = entry_level;
    assign fill_tag = nested_fill ? entry_key[35:8] : prefix;
    assign fill_index = nested_fill ? entry_key[7:0] : {2'b00, prefix[5:0]};
    assign fill_frame = page;
    assign fill_user = entry_user & pte[2];

    wire unused_pte = ^{pte[62:52], pte[11:9], pte[1]};
endmodule
