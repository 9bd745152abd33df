// Walk pipeline
module itp_walk_pipeline #(
    parameter WALK_CONTEXTS = 4
) (
    input clk,
    input rst,
    input scan_en,

    // crossing queue head
    input queue_valid,
    input [35:0] queue_vpn,
    output queue_pop,

    // control and status
    input walk_enable,
    input [2:0] walk_limit,
    input [39:0] gcr3_frame,
    input [39:0] ncr3_frame,
    input squash,
    input invalidate,
    output reg invalidate_done,
    output clearing,
    output reg walking,

    // prefetch fill register
    output reg fill_valid,
    output reg [35:0] fill_vpn,
    output reg [39:0] fill_ppn,
    output reg fill_user,
    output reg walk_end_valid,
    output reg [35:0] walk_end_vpn,

    // L2 page-table port
    output l2_req_valid,
    input l2_req_ready,
    output [51:0] l2_req_addr,
    output [2:0] l2_req_id,
    input l2_rsp_valid,
    output l2_rsp_ready,
    input [2:0] l2_rsp_id,
    input [63:0] l2_rsp_pte,

    // events
    output reg event_lookup_waiting,
    output reg event_lookup_issued,
    output reg event_walk_started,
    output reg event_walk_filled,
    output reg event_walk_faulted,
    output reg [2:0] event_walks_squashed,
    output event_l2_read
);
    localparam N = WALK_CONTEXTS;
    localparam TARGET_GUEST = 2'd0;
    localparam TARGET_HOST = 2'd1;
    localparam TARGET_NESTED = 2'd2;

    // round-robin pick, lowest request at or above the mask first
    function [N-1:0] pick;
        input [N-1:0] request;
        input [N-1:0] mask;
        reg [N-1:0] upper;
        begin
            upper = request & mask;
            if (|upper)
                pick = upper & (~upper + 1'b1);
            else
                pick = request & (~request + 1'b1);
        end
    endfunction

    wire kill = squash | invalidate;

    // context signals
    wire [N-1:0] busy;
    wire [N-1:0] live;
    wire [N-1:0] start;
    wire [N-1:0] request_valid;
    wire [N-1:0] request_host;
    wire [2*N-1:0] request_level;
    wire [27*N-1:0] request_tag;
    wire [9*N-1:0] request_low;
    wire [N-1:0] request_taken;
    wire [N-1:0] result_valid;
    wire [N-1:0] read_valid;
    wire [N-1:0] read_host;
    wire [2*N-1:0] read_level;
    wire [36*N-1:0] read_key;
    wire [40*N-1:0] read_frame;
    wire [N-1:0] read_user;
    wire [N-1:0] read_taken;
    wire [N-1:0] response_valid;
    wire response_ok;
    wire response_leaf;
    wire [39:0] response_page;
    wire response_user;
    wire [N-1:0] done_valid;
    wire [N-1:0] done_ok;
    wire [36*N-1:0] done_vpn;
    wire [40*N-1:0] done_page;
    wire [N-1:0] done_user;
    wire [N-1:0] done_taken;

    // lookup result in stage N
    wire result_hit;
    wire result_translated;
    wire [39:0] result_frame;
    wire result_user;

    // cache state
    wire guest_write_hold;
    wire guest_read_fill_valid;
    wire [5:0] guest_read_fill_index;
    wire guest_merge_fill_valid;
    wire [5:0] guest_merge_fill_index;
    wire guest_hit;
    wire [39:0] guest_frame;
    wire guest_user;
    wire host_write_hold;
    wire host_read_fill_valid;
    wire [5:0] host_read_fill_index;
    wire host_merge_fill_valid;
    wire [5:0] host_merge_fill_index;
    wire host_hit;
    wire [39:0] host_frame;
    wire host_user;
    wire nested_write_hold;
    wire nested_read_fill_valid;
    wire [7:0] nested_read_fill_index;
    wire nested_merge_fill_valid;
    wire [7:0] nested_merge_fill_index;
    wire nested_hit;
    wire [39:0] nested_page;

    // clear sequencer state
    reg clear_drain;
    reg clear_run;
    reg [7:0] clear_count;
    reg clear_report;

    assign clearing = clear_drain | clear_run;

    // start a walk in the lowest free context
    wire [N-1:0] free = ~busy;
    wire [N-1:0] free_lowest = free & (~free + 1'b1);

    // count the busy contexts for the walk limit
    reg [3:0] busy_count;
    integer b;

    always @(*) begin
        busy_count = 4'd0;
        for (b = 0; b < N; b = b + 1)
            busy_count = busy_count + {3'd0, busy[b]};
    end

    // The limit compares the contexts busy in the cycle before, plus the walk
    // started then, which bound those busy now. The registered count keeps the
    // adder off the start's own path. Keep the limit as one net, so that a
    // metal-only change can gate the start logic with it.
    reg [3:0] busy_count_q;

    always @(posedge clk) begin
        if (rst)
            busy_count_q <= 4'd0;
        else
            busy_count_q <= busy_count;
    end

    wire [3:0] busy_bound = busy_count_q + {3'd0, event_walk_started};
    (* keep *) wire below_limit = (walk_limit == 3'd0) || ({1'b0, walk_limit} >= N) ||
                                  (busy_bound < {1'b0, walk_limit});

    assign queue_pop = queue_valid & walk_enable & ~clearing & ~kill & (|free) & below_limit;
    assign start = queue_pop ? free_lowest : {N{1'b0}};

    genvar c;
    generate
        for (c = 0; c < N; c = c + 1) begin : gen_context
            itp_walk_context u_context (
                .clk(clk),
                .rst(rst),
                .scan_en(scan_en),
                .start(start[c]),
                .start_vpn(queue_vpn),
                .gcr3_frame(gcr3_frame),
                .ncr3_frame(ncr3_frame),
                .squash(kill),
                .busy(busy[c]),
                .live(live[c]),
                .request_valid(request_valid[c]),
                .request_host(request_host[c]),
                .request_level(request_level[2*c +: 2]),
                .request_tag(request_tag[27*c +: 27]),
                .request_low(request_low[9*c +: 9]),
                .request_taken(request_taken[c]),
                .result_valid(result_valid[c]),
                .result_hit(result_hit),
                .result_translated(result_translated),
                .result_frame(result_frame),
                .result_user(result_user),
                .read_valid(read_valid[c]),
                .read_host(read_host[c]),
                .read_level(read_level[2*c +: 2]),
                .read_key(read_key[36*c +: 36]),
                .read_frame(read_frame[40*c +: 40]),
                .read_user(read_user[c]),
                .read_taken(read_taken[c]),
                .response_valid(response_valid[c]),
                .response_ok(response_ok),
                .response_leaf(response_leaf),
                .response_page(response_page),
                .response_user(response_user),
                .done_valid(done_valid[c]),
                .done_ok(done_ok[c]),
                .done_vpn(done_vpn[36*c +: 36]),
                .done_page(done_page[40*c +: 40]),
                .done_user(done_user[c]),
                .done_taken(done_taken[c])
            );
        end
    endgenerate

    // arbitrate the lookup slot; a fill write or the clear holds it
    reg [N-1:0] lookup_mask;
    wire slot_hold = guest_write_hold | host_write_hold | nested_write_hold | clear_run;
    wire lookup_waiting = |request_valid;
    wire [N-1:0] lookup_pick = pick(request_valid, lookup_mask);
    wire [N-1:0] lookup_grant = slot_hold ? {N{1'b0}} : lookup_pick;
    wire lookup_issue = |lookup_grant;

    assign request_taken = lookup_grant;

    always @(posedge clk) begin
        if (rst)
            lookup_mask <= {N{1'b1}};
        else if (lookup_issue)
            lookup_mask <= ~((lookup_grant << 1) - 1'b1);
    end

    // Select the picked request, and steer the caches' keys by it before the
    // slot hold is applied. A cache that the hold stops has its enable low, so
    // the key at its pins is not used, and the hold leaves the key path.
    reg grant_host;
    reg [1:0] grant_level;
    reg [26:0] grant_tag;
    reg [8:0] grant_low;
    integer r;

    always @* begin
        grant_host = 1'b0;
        grant_level = 2'd0;
        grant_tag = 27'b0;
        grant_low = 9'b0;
        for (r = 0; r < N; r = r + 1) begin
            grant_host = grant_host | (lookup_pick[r] & request_host[r]);
            grant_level = grant_level | ({2{lookup_pick[r]}} & request_level[2*r +: 2]);
            grant_tag = grant_tag | ({27{lookup_pick[r]}} & request_tag[27*r +: 27]);
            grant_low = grant_low | ({9{lookup_pick[r]}} & request_low[9*r +: 9]);
        end
    end

    wire guest_lookup = lookup_issue & ~grant_host;
    wire host_lookup = lookup_issue & grant_host;
    wire nested_lookup = host_lookup & (grant_level == 2'd1);
    wire guest_key = lookup_waiting & ~grant_host;
    wire host_key = lookup_waiting & grant_host;
    wire nested_key = host_key & (grant_level == 2'd1);

    // fill queue
    wire [1:0] queue_target [0:7];
    wire [1:0] queue_level [0:7];
    wire [27:0] queue_tag [0:7];
    wire [7:0] queue_index [0:7];
    wire [39:0] queue_frame [0:7];
    wire queue_user [0:7];
    reg [2:0] fill_head;
    reg [2:0] fill_tail;
    reg [3:0] fill_count;

    wire fill_push;
    wire [1:0] push_target;
    wire [1:0] push_level;
    wire [27:0] push_tag;
    wire [7:0] push_index;
    wire [39:0] push_frame;
    wire push_user;

    wire [1:0] head_target = queue_target[fill_head];
    wire [1:0] head_level = queue_level[fill_head];
    wire [27:0] head_tag = queue_tag[fill_head];
    wire [7:0] head_index = queue_index[fill_head];
    wire [39:0] head_frame = queue_frame[fill_head];
    wire head_user = queue_user[fill_head];
    wire head_guest = head_target == TARGET_GUEST;
    wire head_host = head_target == TARGET_HOST;
    wire head_nested = head_target == TARGET_NESTED;

    // hold a fill to a set that an earlier fill has read and not yet written
    wire fill_conflict =
        (head_guest & guest_read_fill_valid & (guest_read_fill_index == head_index[5:0]))
      | (head_guest & guest_merge_fill_valid & (guest_merge_fill_index == head_index[5:0]))
      | (head_host & host_read_fill_valid & (host_read_fill_index == head_index[5:0]))
      | (head_host & host_merge_fill_valid & (host_merge_fill_index == head_index[5:0]))
      | (head_nested & nested_read_fill_valid & (nested_read_fill_index == head_index))
      | (head_nested & nested_merge_fill_valid & (nested_merge_fill_index == head_index));

    // read for a fill in a slot the lookup leaves free
    wire fill_read = (fill_count != 4'd0) & ~slot_hold & ~clearing & ~invalidate & ~fill_conflict
                   & ~(lookup_issue & (grant_host == ~head_guest));
    wire guest_fill = fill_read & head_guest;
    wire host_fill = fill_read & head_host;
    wire nested_fill = fill_read & head_nested;

    wire [3:0] fill_count_next = invalidate ? 4'd0 : (fill_count + {3'b0, fill_push} - {3'b0, fill_read});
    wire fill_room = fill_count_next <= 4'd5;

    always @(posedge clk) begin
        if (rst | invalidate) begin
            fill_head <= 3'd0;
            fill_tail <= 3'd0;
        end else begin
            if (fill_push)
                fill_tail <= fill_tail + 3'd1;
            if (fill_read)
                fill_head <= fill_head + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (rst)
            fill_count <= 4'd0;
        else
            fill_count <= fill_count_next;
    end

    // clock each queue entry only in the cycle that pushes into it
    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : gen_queue
            wire entry_clk;
            reg [1:0] target_q;
            reg [1:0] level_q;
            reg [27:0] tag_q;
            reg [7:0] index_q;
            reg [39:0] frame_q;
            reg user_q;

            itp_clock_gate u_gate (
                .clk(clk),
                .enable(fill_push & (fill_tail == q)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                target_q <= push_target;
                level_q <= push_level;
                tag_q <= push_tag;
                index_q <= push_index;
                frame_q <= push_frame;
                user_q <= push_user;
            end

            assign queue_target[q] = target_q;
            assign queue_level[q] = level_q;
            assign queue_tag[q] = tag_q;
            assign queue_index[q] = index_q;
            assign queue_frame[q] = frame_q;
            assign queue_user[q] = user_q;
        end
    endgenerate

    // walk caches and nested TLB
    wire walk_clear = clear_run & (clear_count[7:6] == 2'b00);

    itp_walk_cache #(
        .USER_BIT(1)
    ) u_guest_cache (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .lookup_valid(guest_lookup),
        .fill_valid(guest_fill),
        .access_index(guest_key ? grant_tag[5:0] : head_index[5:0]),
        .access_level(guest_key ? grant_level : head_level),
        .access_tag(guest_key ? grant_tag : head_tag[26:0]),
        .fill_frame(head_frame),
        .fill_user(head_user),
        .cancel(invalidate),
        .clear_valid(walk_clear),
        .clear_index(clear_count[5:0]),
        .clear_load(clear_drain),
        .write_hold(guest_write_hold),
        .read_fill_valid(guest_read_fill_valid),
        .read_fill_index(guest_read_fill_index),
        .merge_fill_valid(guest_merge_fill_valid),
        .merge_fill_index(guest_merge_fill_index),
        .hit(guest_hit),
        .frame(guest_frame),
        .user(guest_user)
    );

    itp_walk_cache #(
        .USER_BIT(0)
    ) u_host_cache (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .lookup_valid(host_lookup),
        .fill_valid(host_fill),
        .access_index(host_key ? grant_tag[5:0] : head_index[5:0]),
        .access_level(host_key ? grant_level : head_level),
        .access_tag(host_key ? grant_tag : head_tag[26:0]),
        .fill_frame(head_frame),
        .fill_user(1'b0),
        .cancel(invalidate),
        .clear_valid(walk_clear),
        .clear_index(clear_count[5:0]),
        .clear_load(clear_drain),
        .write_hold(host_write_hold),
        .read_fill_valid(host_read_fill_valid),
        .read_fill_index(host_read_fill_index),
        .merge_fill_valid(host_merge_fill_valid),
        .merge_fill_index(host_merge_fill_index),
        .hit(host_hit),
        .frame(host_frame),
        .user(host_user)
    );

    itp_nested_tlb u_nested_tlb (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .lookup_valid(nested_lookup),
        .fill_valid(nested_fill),
        .access_index(nested_key ? grant_low[7:0] : head_index),
        .access_tag(nested_key ? {grant_tag, grant_low[8]} : head_tag),
        .fill_page(head_frame),
        .cancel(invalidate),
        .clear_valid(clear_run),
        .clear_index(clear_count),
        .clear_load(clear_drain),
        .write_hold(nested_write_hold),
        .read_fill_valid(nested_read_fill_valid),
        .read_fill_index(nested_read_fill_index),
        .merge_fill_valid(nested_merge_fill_valid),
        .merge_fill_index(nested_merge_fill_index),
        .hit(nested_hit),
        .page(nested_page)
    );

    // carry the context and kind of each lookup
    reg lookup_valid_r;
    reg lookup_valid_c;
    reg lookup_valid_n;
    reg [N-1:0] lookup_context_r;
    reg [N-1:0] lookup_context_c;
    reg [N-1:0] lookup_context_n;
    reg lookup_host_r;
    reg lookup_host_c;
    reg lookup_host_n;
    reg [1:0] lookup_level_r;
    reg [1:0] lookup_level_c;
    reg [1:0] lookup_level_n;

    always @(posedge clk) begin
        if (rst) begin
            lookup_valid_r <= 1'b0;
            lookup_valid_c <= 1'b0;
            lookup_valid_n <= 1'b0;
        end else begin
            lookup_valid_r <= lookup_issue;
            lookup_valid_c <= lookup_valid_r;
            lookup_valid_n <= lookup_valid_c;
        end
    end

    always @(posedge clk) begin
        lookup_context_r <= lookup_grant;
        lookup_context_c <= lookup_context_r;
        lookup_context_n <= lookup_context_c;
        lookup_host_r <= grant_host;
        lookup_host_c <= lookup_host_r;
        lookup_host_n <= lookup_host_c;
        lookup_level_r <= grant_level;
        lookup_level_c <= lookup_level_r;
        lookup_level_n <= lookup_level_c;
    end

    // hand the result to its context; a nested-TLB hit wins
    assign result_valid = lookup_valid_n ? lookup_context_n : {N{1'b0}};
    assign result_translated = lookup_host_n & (lookup_level_n == 2'd1) & nested_hit;
    assign result_hit = lookup_host_n ? host_hit : guest_hit;
    assign result_frame = ~lookup_host_n ? guest_frame : (result_translated ? nested_page : host_frame);
    assign result_user = guest_user;

    // L2 port
    itp_l2_port #(
        .WALK_CONTEXTS(N)
    ) u_l2_port (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .read_valid(read_valid),
        .read_host(read_host),
        .read_level(read_level),
        .read_key(read_key),
        .read_frame(read_frame),
        .read_user(read_user),
        .read_taken(read_taken),
        .squash(squash),
        .invalidate(invalidate),
        .fill_room(fill_room),
        .l2_req_valid(l2_req_valid),
        .l2_req_ready(l2_req_ready),
        .l2_req_addr(l2_req_addr),
        .l2_req_id(l2_req_id),
        .l2_rsp_valid(l2_rsp_valid),
        .l2_rsp_ready(l2_rsp_ready),
        .l2_rsp_id(l2_rsp_id),
        .l2_rsp_pte(l2_rsp_pte),
        .response_valid(response_valid),
        .response_ok(response_ok),
        .response_leaf(response_leaf),
        .response_page(response_page),
        .response_user(response_user),
        .fill_push(fill_push),
        .fill_target(push_target),
        .fill_level(push_level),
        .fill_tag(push_tag),
        .fill_index(push_index),
        .fill_frame(push_frame),
        .fill_user(push_user),
        .event_l2_read(event_l2_read)
    );

    // clear every set after reset or an invalidate, once the pipeline has drained
    always @(posedge clk) begin
        if (rst) begin
            clear_drain <= 1'b1;
            clear_run <= 1'b0;
            clear_count <= 8'd0;
            clear_report <= 1'b0;
            invalidate_done <= 1'b0;
        end else begin
            invalidate_done <= 1'b0;
            if (invalidate) begin
                clear_drain <= 1'b1;
                clear_run <= 1'b0;
                clear_report <= 1'b1;
            end else if (clear_drain) begin
                if (~|busy) begin
                    clear_drain <= 1'b0;
                    clear_run <= 1'b1;
                    clear_count <= 8'd0;
                end
            end else if (clear_run) begin
                clear_count <= clear_count + 8'd1;
                if (clear_count == 8'hff) begin
                    clear_run <= 1'b0;
                    clear_report <= 1'b0;
                    invalidate_done <= clear_report;
                end
            end
        end
    end

    // take one finished walk a cycle into the prefetch fill register
    reg [N-1:0] done_mask;
    wire [N-1:0] done_grant = pick(done_valid, done_mask);
    wire done_issue = (|done_valid) & ~kill;

    assign done_taken = done_issue ? done_grant : {N{1'b0}};

    reg grant_ok;
    reg [35:0] grant_vpn;
    reg [39:0] grant_page;
    reg grant_user;
    integer d;

    always @* begin
        grant_ok = 1'b0;
        grant_vpn = 36'b0;
        grant_page = 40'b0;
        grant_user = 1'b0;
        for (d = 0; d < N; d = d + 1) begin
            grant_ok = grant_ok | (done_grant[d] & done_ok[d]);
            grant_vpn = grant_vpn | ({36{done_grant[d]}} & done_vpn[36*d +: 36]);
            grant_page = grant_page | ({40{done_grant[d]}} & done_page[40*d +: 40]);
            grant_user = grant_user | (done_grant[d] & done_user[d]);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            done_mask <= {N{1'b1}};
            fill_valid <= 1'b0;
            walk_end_valid <= 1'b0;
        end else begin
            if (done_issue)
                done_mask <= ~((done_grant << 1) - 1'b1);
            fill_valid <= done_issue & grant_ok;
            walk_end_valid <= done_issue;
        end
    end

    // clock the finished walk's registers only when a walk is taken
    wire done_clk;

    itp_clock_gate u_done_gate (
        .clk(clk),
        .enable(done_issue),
        .test_enable(scan_en),
        .gated_clk(done_clk)
    );

    always @(posedge done_clk) begin
        fill_vpn <= grant_vpn;
        fill_ppn <= grant_page;
        fill_user <= grant_user;
        walk_end_vpn <= grant_vpn;
    end

    // Count squashed walks. A walk waiting in the fill register during a squash
    // counts as squashed, not filled or faulted, because its fill is dropped.
    reg [2:0] squash_count;
    integer k;

    always @* begin
        squash_count = {2'b00, walk_end_valid};
        for (k = 0; k < N; k = k + 1)
            squash_count = squash_count + {2'b00, live[k]};
    end

    // register the events
    always @(posedge clk) begin
        if (rst) begin
            event_lookup_waiting <= 1'b0;
            event_lookup_issued <= 1'b0;
            event_walk_started <= 1'b0;
            event_walk_filled <= 1'b0;
            event_walk_faulted <= 1'b0;
            event_walks_squashed <= 3'd0;
            walking <= 1'b0;
        end else begin
            event_lookup_waiting <= lookup_waiting & ~slot_hold;
            event_lookup_issued <= lookup_issue;
            event_walk_started <= queue_pop;
            event_walk_filled <= fill_valid & ~kill;
            event_walk_faulted <= walk_end_valid & ~fill_valid & ~kill;
            event_walks_squashed <= kill ? squash_count : 3'd0;
            walking <= |busy;
        end
    end

    wire unused_host_user = host_user;
endmodule
