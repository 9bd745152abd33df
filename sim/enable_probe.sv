// Enable-activity probe

// Count a bank's enable and value changes in the cycles out of reset
module itp_probe_bank #(
    parameter string BANK   = "",
    parameter string ENABLE = "",
    parameter string DOMAIN = "clk",
    parameter int    COPIES = 1,
    parameter int    WIDTH  = 1
) (
    input logic                    clk,
    input logic                    rst,
    input logic [COPIES-1:0]       enable,
    input logic [COPIES*WIDTH-1:0] value
);
    longint                  cycles = 0;
    longint                  enabled [COPIES];
    longint                  changed [COPIES];
    logic [COPIES*WIDTH-1:0] sampled;
    bit                      counted = 0;

    initial begin
        for (int i = 0; i < COPIES; i++) begin
            enabled[i] = 0;
            changed[i] = 0;
        end
    end

    always @(posedge clk) begin
        counted = rst === 1'b0;
        sampled = value;
        if (counted) begin
            cycles++;
            for (int i = 0; i < COPIES; i++)
                if (enable[i] === 1'b1) enabled[i]++;
        end
    end

    // Compare at the falling edge, once the rising edge has loaded the registers
    always @(negedge clk) begin
        if (counted)
            for (int i = 0; i < COPIES; i++)
                if (value[i*WIDTH +: WIDTH] !== sampled[i*WIDTH +: WIDTH]) changed[i]++;
    end

    final begin
        for (int i = 0; i < COPIES; i++)
            $display("ENABLE_PROBE\tbank\t%m\t%s\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d",
                     BANK, ENABLE, DOMAIN, COPIES, WIDTH, i, cycles, enabled[i], changed[i]);
    end
endmodule

// Count a clock gate's enable in both domains, and keep the one whose edges it shares
module itp_probe_gate (
    input logic clk,
    input logic enable,
    input logic test_enable
);
    longint edges = 0;
    longint clk_edges = 0;
    longint pclk_edges = 0;
    longint cycles [2] = '{0, 0};
    longint enabled [2] = '{0, 0};
    longint tested = 0;

    always @(posedge itp.clk) clk_edges++;
    always @(posedge itp.pclk) pclk_edges++;

    always @(posedge clk) begin
        edges++;
        if (itp.rst === 1'b0) begin
            cycles[0]++;
            if (enable === 1'b1) enabled[0]++;
        end
        if (itp.prst === 1'b0) begin
            cycles[1]++;
            if (enable === 1'b1) enabled[1]++;
        end
        if (test_enable !== 1'b0) tested++;
    end

    final begin
        if (edges == clk_edges)
            $display("ENABLE_PROBE\tgate\t%m\tclock gate\tenable\tclk\t1\t0\t0\t%0d\t%0d\t%0d",
                     cycles[0], enabled[0], tested);
        else if (edges == pclk_edges)
            $display("ENABLE_PROBE\tgate\t%m\tclock gate\tenable\tpclk\t1\t0\t0\t%0d\t%0d\t%0d",
                     cycles[1], enabled[1], tested);
        else
            $display("ENABLE_PROBE\terror\t%m\tclock of %0d edges is neither clk (%0d) nor pclk (%0d)",
                     edges, clk_edges, pclk_edges);
    end
endmodule

// Count the cycles of each domain, in and out of reset
module itp_probe_domains (
    input logic clk,
    input logic pclk,
    input logic rst,
    input logic prst
);
    longint clk_edges = 0;
    longint clk_running = 0;
    longint pclk_edges = 0;
    longint pclk_running = 0;

    always @(posedge clk) begin
        clk_edges++;
        if (rst === 1'b0) clk_running++;
    end

    always @(posedge pclk) begin
        pclk_edges++;
        if (prst === 1'b0) pclk_running++;
    end

    final begin
        $display("ENABLE_PROBE\tdomain\tclk\t%0d\t%0d", clk_edges, clk_running);
        $display("ENABLE_PROBE\tdomain\tpclk\t%0d\t%0d", pclk_edges, pclk_running);
    end
endmodule

`ifndef ITP_PROBE_GATES_ONLY

// Prefetch TLB entries and fill pointer
module itp_prefetch_tlb_probe (
    input logic        clk,
    input logic        rst,
    input logic [15:0] fill_select,
    input logic        fill_write,
    input logic [15:0] fill_hit,
    input logic [35:0] entry_vpn_q [16],
    input logic [39:0] entry_ppn_q [16],
    input logic [15:0] entry_user_q,
    input logic [3:0]  fill_pointer_q
);
    logic [16*77-1:0] entries;

    for (genvar i = 0; i < 16; i++) begin : gen_entry
        assign entries[77*i +: 77] = {entry_vpn_q[i], entry_ppn_q[i], entry_user_q[i]};
    end

    itp_probe_bank #(.BANK("entry_vpn_q/entry_ppn_q/entry_user_q"), .ENABLE("fill_select[i]"),
                     .COPIES(16), .WIDTH(77)) u_entries (
        .clk(clk), .rst(rst), .enable(fill_select), .value(entries));

    itp_probe_bank #(.BANK("fill_pointer_q"), .ENABLE("fill_write & ~|fill_hit"), .WIDTH(4)) u_fill_pointer (
        .clk(clk), .rst(rst), .enable(fill_write & ~|fill_hit), .value(fill_pointer_q));
endmodule

// Recent-page entries, insert pointer and offer registers
module itp_recent_pages_probe (
    input logic        clk,
    input logic        rst,
    input logic        first_valid,
    input logic        second_valid,
    input logic [3:0]  insert_pointer_q,
    input logic [35:0] entry_vpn_q [16],
    input logic [35:0] offer_vpn_q,
    input logic [35:0] hold_vpn_q
);
    logic [16*36-1:0] entries;
    logic [15:0]      insert;

    for (genvar i = 0; i < 16; i++) begin : gen_entry
        assign entries[36*i +: 36] = entry_vpn_q[i];
        assign insert[i] = first_valid && insert_pointer_q == i;
    end

    itp_probe_bank #(.BANK("entry_vpn_q"), .ENABLE("first_valid && insert_pointer_q == i"),
                     .COPIES(16), .WIDTH(36)) u_entries (
        .clk(clk), .rst(rst), .enable(insert), .value(entries));

    itp_probe_bank #(.BANK("insert_pointer_q"), .ENABLE("first_valid"), .WIDTH(4)) u_insert_pointer (
        .clk(clk), .rst(rst), .enable(first_valid), .value(insert_pointer_q));

    // Offer and hold load every cycle, so the valid loaded beside each is shown as the enable it could take
    itp_probe_bank #(.BANK("offer_vpn_q"), .ENABLE("every cycle (first_valid: 1)"), .WIDTH(36)) u_offer_always (
        .clk(clk), .rst(rst), .enable(1'b1), .value(offer_vpn_q));
    itp_probe_bank #(.BANK("offer_vpn_q"), .ENABLE("first_valid (not in the RTL)"), .WIDTH(36)) u_offer (
        .clk(clk), .rst(rst), .enable(first_valid), .value(offer_vpn_q));
    itp_probe_bank #(.BANK("hold_vpn_q"), .ENABLE("every cycle (second_valid: 1)"), .WIDTH(36)) u_hold_always (
        .clk(clk), .rst(rst), .enable(1'b1), .value(hold_vpn_q));
    itp_probe_bank #(.BANK("hold_vpn_q"), .ENABLE("second_valid (not in the RTL)"), .WIDTH(36)) u_hold (
        .clk(clk), .rst(rst), .enable(second_valid), .value(hold_vpn_q));
endmodule

// Crossing queue entries
module itp_crossing_queue_probe (
    input logic        clk,
    input logic        rst,
    input logic [3:0]  push_slot,
    input logic        shift,
    input logic [35:0] entry_vpn_q [4]
);
    logic [4*36-1:0] entries;

    for (genvar i = 0; i < 4; i++) begin : gen_entry
        assign entries[36*i +: 36] = entry_vpn_q[i];
    end

    itp_probe_bank #(.BANK("entry_vpn_q"), .ENABLE("push_slot[i] | shift (entry 3: push_slot[3])"),
                     .COPIES(4), .WIDTH(36)) u_entries (
        .clk(clk), .rst(rst), .enable({push_slot[3], push_slot[2:0] | {3{shift}}}), .value(entries));
endmodule

// Last page of the crossing detector
module itp_crossing_detector_probe (
    input logic        clk,
    input logic        rst,
    input logic [1:0]  fetch_valid_q,
    input logic [35:0] last_vpn_q
);
    itp_probe_bank #(.BANK("last_vpn_q"), .ENABLE("|fetch_valid_q"), .WIDTH(36)) u_last_vpn (
        .clk(clk), .rst(rst), .enable(|fetch_valid_q), .value(last_vpn_q));
endmodule

// Walk pipeline fill queue, fill register, masks and pointers
module itp_walk_pipeline_probe (
    input logic        clk,
    input logic        rst,
    input logic        fill_push,
    input logic        fill_read,
    input logic [2:0]  fill_tail,
    input logic [2:0]  fill_head,
    input logic        invalidate,
    input logic [1:0]  queue_target [8],
    input logic [1:0]  queue_level [8],
    input logic [27:0] queue_tag [8],
    input logic [7:0]  queue_index [8],
    input logic [39:0] queue_frame [8],
    input logic        queue_user [8],
    input logic        done_issue,
    input logic [35:0] fill_vpn,
    input logic [39:0] fill_ppn,
    input logic        fill_user,
    input logic [35:0] walk_end_vpn,
    input logic        lookup_issue,
    input logic [5:0]  lookup_mask,
    input logic [5:0]  done_mask,
    input logic        clear_drain,
    input logic        clear_run,
    input logic        busy_any,
    input logic [7:0]  clear_count
);
    logic [8*81-1:0] entries;
    logic [7:0]      push;

    for (genvar i = 0; i < 8; i++) begin : gen_entry
        assign entries[81*i +: 81] = {queue_target[i], queue_level[i], queue_tag[i], queue_index[i],
                                      queue_frame[i], queue_user[i]};
        assign push[i] = fill_push && fill_tail == i;
    end

    itp_probe_bank #(.BANK("queue_target/level/tag/index/frame/user"), .ENABLE("fill_push && fill_tail == i"),
                     .COPIES(8), .WIDTH(81)) u_fill_queue (
        .clk(clk), .rst(rst), .enable(push), .value(entries));

    itp_probe_bank #(.BANK("fill_vpn/fill_ppn/fill_user/walk_end_vpn"), .ENABLE("done_issue"),
                     .WIDTH(113)) u_fill_register (
        .clk(clk), .rst(rst), .enable(done_issue), .value({fill_vpn, fill_ppn, fill_user, walk_end_vpn}));

    itp_probe_bank #(.BANK("fill_tail"), .ENABLE("fill_push | invalidate"), .WIDTH(3)) u_fill_tail (
        .clk(clk), .rst(rst), .enable(fill_push | invalidate), .value(fill_tail));
    itp_probe_bank #(.BANK("fill_head"), .ENABLE("fill_read | invalidate"), .WIDTH(3)) u_fill_head (
        .clk(clk), .rst(rst), .enable(fill_read | invalidate), .value(fill_head));
    itp_probe_bank #(.BANK("lookup_mask"), .ENABLE("lookup_issue"), .WIDTH(6)) u_lookup_mask (
        .clk(clk), .rst(rst), .enable(lookup_issue), .value(lookup_mask));
    itp_probe_bank #(.BANK("done_mask"), .ENABLE("done_issue"), .WIDTH(6)) u_done_mask (
        .clk(clk), .rst(rst), .enable(done_issue), .value(done_mask));
    itp_probe_bank #(.BANK("clear_count"), .ENABLE("~invalidate & (clear_drain ? ~|busy : clear_run)"),
                     .WIDTH(8)) u_clear_count (
        .clk(clk), .rst(rst), .enable(~invalidate & (clear_drain ? ~busy_any : clear_run)), .value(clear_count));
endmodule

// Walk-context datapath, which takes its next value every cycle
module itp_walk_context_probe (
    input logic         clk,
    input logic         rst,
    input logic         start,
    input logic [2:0]   state,
    input logic [162:0] current,
    input logic [162:0] next
);
    localparam string BANK = "vpn..req_low (13 registers)";

    itp_probe_bank #(.BANK(BANK), .ENABLE("state != IDLE"), .WIDTH(163)) u_busy (
        .clk(clk), .rst(rst), .enable(state != 3'd0), .value(current));
    itp_probe_bank #(.BANK(BANK), .ENABLE("state != IDLE | start"), .WIDTH(163)) u_busy_start (
        .clk(clk), .rst(rst), .enable(state != 3'd0 || start), .value(current));
    itp_probe_bank #(.BANK(BANK), .ENABLE("any *_next != register"), .WIDTH(163)) u_next (
        .clk(clk), .rst(rst), .enable(next != current), .value(current));
endmodule

// L2-port read table, staging and port registers
module itp_l2_port_probe (
    input logic         clk,
    input logic         rst,
    input logic [7:0]   allocate,
    input logic [23:0]  table_context,
    input logic [7:0]   table_host,
    input logic [15:0]  table_level,
    input logic [287:0] table_key,
    input logic [7:0]   table_user,
    input logic         stage_load,
    input logic         port_load,
    input logic [48:0]  stage_addr,
    input logic [2:0]   stage_id,
    input logic [5:0]   read_mask,
    input logic [51:0]  l2_req_addr,
    input logic [2:0]   l2_req_id
);
    logic [8*43-1:0] entries;

    for (genvar e = 0; e < 8; e++) begin : gen_entry
        assign entries[43*e +: 43] = {table_context[3*e +: 3], table_host[e], table_level[2*e +: 2],
                                      table_key[36*e +: 36], table_user[e]};
    end

    itp_probe_bank #(.BANK("gen_entry: entry_context_q/host/level/key/user"), .ENABLE("allocate[e]"),
                     .COPIES(8), .WIDTH(43)) u_entries (
        .clk(clk), .rst(rst), .enable(allocate), .value(entries));

    itp_probe_bank #(.BANK("stage_addr/stage_id"), .ENABLE("stage_load"), .WIDTH(52)) u_stage (
        .clk(clk), .rst(rst), .enable(stage_load), .value({stage_addr, stage_id}));
    itp_probe_bank #(.BANK("read_mask"), .ENABLE("stage_load"), .WIDTH(6)) u_read_mask (
        .clk(clk), .rst(rst), .enable(stage_load), .value(read_mask));
    itp_probe_bank #(.BANK("l2_req_addr/l2_req_id"), .ENABLE("port_load"), .WIDTH(55)) u_port (
        .clk(clk), .rst(rst), .enable(port_load), .value({l2_req_addr, l2_req_id}));
endmodule

// Registers behind the existing clock gates of a walk cache or the nested TLB, and its LFSR
module itp_way_probe #(
    parameter int WIDTH = 1
) (
    input logic               clk,
    input logic               rst,
    input logic               read_r,
    input logic               fill_c,
    input logic               clear_load,
    input logic [4*WIDTH-1:0] capture,
    input logic [4*WIDTH-1:0] write,
    input logic [7:0]         lfsr
);
    itp_probe_bank #(.BANK("gen_way: capture_* (gated)"), .ENABLE("read_r"), .COPIES(4), .WIDTH(WIDTH)) u_capture (
        .clk(clk), .rst(rst), .enable({4{read_r}}), .value(capture));
    itp_probe_bank #(.BANK("gen_way: write_* (gated)"), .ENABLE("fill_c | clear_load"), .COPIES(4),
                     .WIDTH(WIDTH)) u_write (
        .clk(clk), .rst(rst), .enable({4{fill_c | clear_load}}), .value(write));
    itp_probe_bank #(.BANK("lfsr"), .ENABLE("fill_c"), .WIDTH(8)) u_lfsr (
        .clk(clk), .rst(rst), .enable(fill_c), .value(lfsr));
endmodule

// Fill-bus payload stages behind the existing clock gates
module itp_fill_pipeline_probe (
    input logic         clk,
    input logic         fill_in_valid,
    input logic         stage1_valid_q,
    input logic [551:0] stage1_data_q,
    input logic [551:0] stage2_data_q
);
    itp_probe_bank #(.BANK("stage1_data_q (gated)"), .ENABLE("fill_in_valid"), .WIDTH(552)) u_stage1 (
        .clk(clk), .rst(itp.rst), .enable(fill_in_valid), .value(stage1_data_q));
    itp_probe_bank #(.BANK("stage2_data_q (gated)"), .ENABLE("stage1_valid_q"), .WIDTH(552)) u_stage2 (
        .clk(clk), .rst(itp.rst), .enable(stage1_valid_q), .value(stage2_data_q));
endmodule

// Counters, configuration, APB hold and response registers
module itp_registers_probe (
    input logic        clk,
    input logic        rst,
    input logic        pclk,
    input logic        prst,
    input logic        write_count_clear,
    input logic [10:0] event_q,
    input logic [2:0]  event_squashed_q,
    input logic [31:0] counter_q [12],
    input logic        write_ctrl,
    input logic        write_lookahead,
    input logic        write_gcr3_low,
    input logic        write_gcr3_high,
    input logic        write_ncr3_low,
    input logic        write_ncr3_high,
    input logic [2:0]  ctrl_q,
    input logic [11:0] threshold_q,
    input logic [19:0] gcr3_low_q,
    input logic [19:0] gcr3_high_q,
    input logic [19:0] ncr3_low_q,
    input logic [19:0] ncr3_high_q,
    input logic        transfer_start,
    input logic [9:0]  held_addr_q,
    input logic        held_write_q,
    input logic [31:0] held_wdata_q,
    input logic [3:0]  held_strobe_q,
    input logic        access,
    input logic [31:0] response_data_q,
    input logic        response_error_q
);
    logic [12*32-1:0] counters;
    logic [11:0]      count;

    // Take each counter's event bit as the RTL adds it
    for (genvar i = 0; i < 12; i++) begin : gen_counter
        assign counters[32*i +: 32] = counter_q[i];
        if (i == 8) begin : gen_squashed
            assign count[i] = write_count_clear | (|event_squashed_q);
        end else if (i < 8) begin : gen_low
            assign count[i] = write_count_clear | event_q[i];
        end else begin : gen_high
            assign count[i] = write_count_clear | event_q[i-1];
        end
    end

    itp_probe_bank #(.BANK("counter_q"), .ENABLE("write_count_clear | event bit"), .COPIES(12), .WIDTH(32)) u_counters (
        .clk(clk), .rst(rst), .enable(count), .value(counters));

    itp_probe_bank #(.BANK("ctrl_q"), .ENABLE("write_ctrl"), .WIDTH(3)) u_ctrl (
        .clk(clk), .rst(rst), .enable(write_ctrl), .value(ctrl_q));
    itp_probe_bank #(.BANK("threshold_q"), .ENABLE("write_lookahead"), .WIDTH(12)) u_threshold (
        .clk(clk), .rst(rst), .enable(write_lookahead), .value(threshold_q));
    itp_probe_bank #(.BANK("gcr3_low_q"), .ENABLE("write_gcr3_low"), .WIDTH(20)) u_gcr3_low (
        .clk(clk), .rst(rst), .enable(write_gcr3_low), .value(gcr3_low_q));
    itp_probe_bank #(.BANK("gcr3_high_q"), .ENABLE("write_gcr3_high"), .WIDTH(20)) u_gcr3_high (
        .clk(clk), .rst(rst), .enable(write_gcr3_high), .value(gcr3_high_q));
    itp_probe_bank #(.BANK("ncr3_low_q"), .ENABLE("write_ncr3_low"), .WIDTH(20)) u_ncr3_low (
        .clk(clk), .rst(rst), .enable(write_ncr3_low), .value(ncr3_low_q));
    itp_probe_bank #(.BANK("ncr3_high_q"), .ENABLE("write_ncr3_high"), .WIDTH(20)) u_ncr3_high (
        .clk(clk), .rst(rst), .enable(write_ncr3_high), .value(ncr3_high_q));

    itp_probe_bank #(.BANK("held_addr_q/held_write_q/held_wdata_q/held_strobe_q"), .ENABLE("transfer_start"),
                     .DOMAIN("pclk"), .WIDTH(47)) u_held (
        .clk(pclk), .rst(prst), .enable(transfer_start),
        .value({held_addr_q, held_write_q, held_wdata_q, held_strobe_q}));

    itp_probe_bank #(.BANK("response_data_q/response_error_q"), .ENABLE("access && !rst"), .WIDTH(33)) u_response (
        .clk(clk), .rst(rst), .enable(access), .value({response_data_q, response_error_q}));
endmodule

bind itp_prefetch_tlb itp_prefetch_tlb_probe u_enable_probe (
    .clk(clk), .rst(rst), .fill_select(fill_select), .fill_write(fill_write), .fill_hit(fill_hit),
    .entry_vpn_q(entry_vpn_q), .entry_ppn_q(entry_ppn_q), .entry_user_q(entry_user_q),
    .fill_pointer_q(fill_pointer_q));

bind itp_recent_pages itp_recent_pages_probe u_enable_probe (
    .clk(clk), .rst(rst), .first_valid(first_valid), .second_valid(second_valid),
    .insert_pointer_q(insert_pointer_q), .entry_vpn_q(entry_vpn_q), .offer_vpn_q(offer_vpn_q),
    .hold_vpn_q(hold_vpn_q));

bind itp_crossing_queue itp_crossing_queue_probe u_enable_probe (
    .clk(clk), .rst(rst), .push_slot(push_slot), .shift(shift), .entry_vpn_q(entry_vpn_q));

bind itp_crossing_detector itp_crossing_detector_probe u_enable_probe (
    .clk(clk), .rst(rst), .fetch_valid_q(fetch_valid_q), .last_vpn_q(last_vpn_q));

bind itp_walk_pipeline itp_walk_pipeline_probe u_enable_probe (
    .clk(clk), .rst(rst), .fill_push(fill_push), .fill_read(fill_read), .fill_tail(fill_tail),
    .fill_head(fill_head), .invalidate(invalidate), .queue_target(queue_target), .queue_level(queue_level),
    .queue_tag(queue_tag), .queue_index(queue_index), .queue_frame(queue_frame), .queue_user(queue_user),
    .done_issue(done_issue), .fill_vpn(fill_vpn), .fill_ppn(fill_ppn), .fill_user(fill_user),
    .walk_end_vpn(walk_end_vpn), .lookup_issue(lookup_issue), .lookup_mask(lookup_mask), .done_mask(done_mask),
    .clear_drain(clear_drain), .clear_run(clear_run), .busy_any(|busy), .clear_count(clear_count));

bind itp_walk_context itp_walk_context_probe u_enable_probe (
    .clk(clk), .rst(rst), .start(start), .state(state),
    .current({vpn, guest_page, host_frame, guest_level, host_level, user, final_step, fault, host_read,
              req_host, req_level, req_tag, req_low}),
    .next({vpn_next, guest_page_next, host_frame_next, guest_level_next, host_level_next, user_next, final_next,
           fault_next, host_read_next, req_host_next, req_level_next, req_tag_next, req_low_next}));

bind itp_l2_port itp_l2_port_probe u_enable_probe (
    .clk(clk), .rst(rst), .allocate(allocate), .table_context(table_context), .table_host(table_host),
    .table_level(table_level), .table_key(table_key), .table_user(table_user), .stage_load(stage_load),
    .port_load(port_load), .stage_addr(stage_addr), .stage_id(stage_id), .read_mask(read_mask),
    .l2_req_addr(l2_req_addr), .l2_req_id(l2_req_id));

bind itp_walk_cache itp_way_probe #(.WIDTH(70)) u_enable_probe (
    .clk(clk), .rst(rst), .read_r(read_r), .fill_c(fill_c), .clear_load(clear_load),
    .capture({gen_way[3].capture_valid, gen_way[3].capture_level, gen_way[3].capture_tag, gen_way[3].capture_frame,
              gen_way[2].capture_valid, gen_way[2].capture_level, gen_way[2].capture_tag, gen_way[2].capture_frame,
              gen_way[1].capture_valid, gen_way[1].capture_level, gen_way[1].capture_tag, gen_way[1].capture_frame,
              gen_way[0].capture_valid, gen_way[0].capture_level, gen_way[0].capture_tag, gen_way[0].capture_frame}),
    .write({gen_way[3].write_valid, gen_way[3].write_level, gen_way[3].write_tag, gen_way[3].write_frame,
            gen_way[2].write_valid, gen_way[2].write_level, gen_way[2].write_tag, gen_way[2].write_frame,
            gen_way[1].write_valid, gen_way[1].write_level, gen_way[1].write_tag, gen_way[1].write_frame,
            gen_way[0].write_valid, gen_way[0].write_level, gen_way[0].write_tag, gen_way[0].write_frame}),
    .lfsr(lfsr));

bind itp_nested_tlb itp_way_probe #(.WIDTH(69)) u_enable_probe (
    .clk(clk), .rst(rst), .read_r(read_r), .fill_c(fill_c), .clear_load(clear_load),
    .capture({gen_way[3].capture_valid, gen_way[3].capture_tag, gen_way[3].capture_page,
              gen_way[2].capture_valid, gen_way[2].capture_tag, gen_way[2].capture_page,
              gen_way[1].capture_valid, gen_way[1].capture_tag, gen_way[1].capture_page,
              gen_way[0].capture_valid, gen_way[0].capture_tag, gen_way[0].capture_page}),
    .write({gen_way[3].write_valid, gen_way[3].write_tag, gen_way[3].write_page,
            gen_way[2].write_valid, gen_way[2].write_tag, gen_way[2].write_page,
            gen_way[1].write_valid, gen_way[1].write_tag, gen_way[1].write_page,
            gen_way[0].write_valid, gen_way[0].write_tag, gen_way[0].write_page}),
    .lfsr(lfsr));

bind itp_fill_pipeline itp_fill_pipeline_probe u_enable_probe (
    .clk(clk), .fill_in_valid(fill_in_valid), .stage1_valid_q(stage1_valid_q), .stage1_data_q(stage1_data_q),
    .stage2_data_q(stage2_data_q));

bind itp_registers itp_registers_probe u_enable_probe (
    .clk(clk), .rst(rst), .pclk(pclk), .prst(prst), .write_count_clear(write_count_clear), .event_q(event_q),
    .event_squashed_q(event_squashed_q), .counter_q(counter_q), .write_ctrl(write_ctrl),
    .write_lookahead(write_lookahead), .write_gcr3_low(write_gcr3_low), .write_gcr3_high(write_gcr3_high),
    .write_ncr3_low(write_ncr3_low), .write_ncr3_high(write_ncr3_high), .ctrl_q(ctrl_q), .threshold_q(threshold_q),
    .gcr3_low_q(gcr3_low_q), .gcr3_high_q(gcr3_high_q), .ncr3_low_q(ncr3_low_q), .ncr3_high_q(ncr3_high_q),
    .transfer_start(transfer_start), .held_addr_q(held_addr_q), .held_write_q(held_write_q),
    .held_wdata_q(held_wdata_q), .held_strobe_q(held_strobe_q), .access(access), .response_data_q(response_data_q),
    .response_error_q(response_error_q));

`endif

bind itp_clock_gate itp_probe_gate u_enable_probe (.clk(clk), .enable(enable), .test_enable(test_enable));

bind itp itp_probe_domains u_enable_probe (.clk(clk), .pclk(pclk), .rst(rst), .prst(prst));
