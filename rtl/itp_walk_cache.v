// Walk cache
module itp_walk_cache #(
    parameter USER_BIT = 1
) (
    input clk,
    input rst,
    input scan_en,

    // access in slot A
    input lookup_valid,
    input fill_valid,
    input [5:0] access_index,
    input [1:0] access_level,
    input [26:0] access_tag,
    input [39:0] fill_frame,
    input fill_user,

    // invalidate and clear
    input cancel,
    input clear_valid,
    input [5:0] clear_index,
    input clear_load,

    // fills in flight
    output write_hold,
    output read_fill_valid,
    output [5:0] read_fill_index,
    output merge_fill_valid,
    output [5:0] merge_fill_index,

    // lookup result in stage N
    output reg hit,
    output reg [39:0] frame,
    output user
);
    // stage R
    reg read_r;
    reg fill_r;
    reg [5:0] index_r;
    reg [1:0] level_r;
    reg [26:0] tag_r;
    reg [39:0] frame_r;
    reg user_r;

    // stage C
    reg fill_c;
    reg [5:0] index_c;
    reg [1:0] level_c;
    reg [26:0] tag_c;
    reg [39:0] frame_c;
    reg user_c;

    // write slot
    reg write_w;
    reg [5:0] index_w;

    reg [7:0] lfsr;

    wire [255:0] tag_rdata;
    wire [255:0] pointer_rdata;
    wire [255:0] tag_wdata;
    wire [255:0] pointer_wdata;

    wire capture_clk;
    wire write_clk;

    // advance the operation flags
    always @(posedge clk) begin
        if (rst) begin
            read_r <= 1'b0;
            fill_r <= 1'b0;
            fill_c <= 1'b0;
            write_w <= 1'b0;
        end else begin
            read_r <= lookup_valid | fill_valid;
            fill_r <= fill_valid & ~cancel;
            fill_c <= fill_r & ~cancel;
            write_w <= fill_c & ~cancel;
        end
    end

    // carry key and fill data
    always @(posedge clk) begin
        index_r <= access_index;
        level_r <= access_level;
        tag_r <= access_tag;
        frame_r <= fill_frame;
        user_r <= fill_user;
        index_c <= index_r;
        level_c <= level_r;
        tag_c <= tag_r;
        frame_c <= frame_r;
        user_c <= user_r;
        index_w <= index_c;
    end

    assign write_hold = write_w;
    assign read_fill_valid = fill_r;
    assign read_fill_index = index_r;
    assign merge_fill_valid = fill_c;
    assign merge_fill_index = index_c;

    // drive the macro pins
    wire write_now = write_w & ~cancel;
    wire ram_ce = lookup_valid | fill_valid | write_now | clear_valid;
    wire ram_we = write_now | clear_valid;
    wire [5:0] ram_addr = write_w ? index_w : (clear_valid ? clear_index : access_index);

    itp_sram_64x256 u_tag_ram (
        .clk(clk),
        .ce(ram_ce),
        .we(ram_we),
        .addr(ram_addr),
        .wdata(tag_wdata),
        .rdata(tag_rdata)
    );

    itp_sram_64x256 u_pointer_ram (
        .clk(clk),
        .ce(ram_ce),
        .we(ram_we),
        .addr(ram_addr),
        .wdata(pointer_wdata),
        .rdata(pointer_rdata)
    );

    itp_clock_gate u_capture_gate (
        .clk(clk),
        .enable(read_r),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    itp_clock_gate u_write_gate (
        .clk(clk),
        .enable(fill_c | clear_load),
        .test_enable(scan_en),
        .gated_clk(write_clk)
    );

    wire [3:0] match;
    wire [3:0] empty;
    wire [159:0] way_frame;
    wire [3:0] chosen;

    // pick the way a fill takes
    wire [3:0] lowest_match = match & ~(match - 4'd1);
    wire [3:0] lowest_empty = empty & ~(empty - 4'd1);
    wire [3:0] random_way = 4'd1 << lfsr[1:0];
    assign chosen = (|match) ? lowest_match : ((|empty) ? lowest_empty : random_way);

    // step the replacement LFSR on every merge
    always @(posedge clk) begin
        if (rst)
            lfsr <= 8'hb5;
        else if (fill_c)
            lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    end

    // register the lookup result
    always @(posedge clk) begin
        hit <= |match;
        frame <= ({40{match[0]}} & way_frame[39:0])
               | ({40{match[1]}} & way_frame[79:40])
               | ({40{match[2]}} & way_frame[119:80])
               | ({40{match[3]}} & way_frame[159:120]);
    end

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : gen_way
            reg capture_valid;
            reg [1:0] capture_level;
            reg [26:0] capture_tag;
            reg [39:0] capture_frame;
            reg write_valid;
            reg [1:0] write_level;
            reg [26:0] write_tag;
            reg [39:0] write_frame;

            wire take_new = chosen[w] & ~clear_load;
            wire keep_old = ~chosen[w] & ~clear_load;

            // capture the rows
            always @(posedge capture_clk) begin
                capture_valid <= tag_rdata[64*w+63];
                capture_level <= tag_rdata[64*w+62:64*w+61];
                capture_tag <= tag_rdata[64*w+26:64*w];
                capture_frame <= pointer_rdata[64*w+39:64*w];
            end

            // compare the way
            assign match[w] = capture_valid & (capture_level == level_c) & (capture_tag == tag_c);
            assign empty[w] = ~capture_valid;
            assign way_frame[40*w+39:40*w] = capture_frame;

            // merge the fill into its way; while the clear drains, load a zero row for it to write
            always @(posedge write_clk) begin
                write_valid <= take_new | (keep_old & capture_valid);
                write_level <= ({2{take_new}} & level_c) | ({2{keep_old}} & capture_level);
                write_tag <= ({27{take_new}} & tag_c) | ({27{keep_old}} & capture_tag);
                write_frame <= ({40{take_new}} & frame_c) | ({40{keep_old}} & capture_frame);
            end

            assign tag_wdata[64*w+63:64*w] = {write_valid, write_level, 34'b0, write_tag};
            assign pointer_wdata[64*w+39:64*w] = write_frame;
        end

        // carry the U/S bit in pointer bit 40
        if (USER_BIT != 0) begin : gen_user
            reg [3:0] capture_user_q;
            reg [3:0] write_user;
            reg hit_user;

            always @(posedge capture_clk) begin
                capture_user_q <= {pointer_rdata[232], pointer_rdata[168], pointer_rdata[104], pointer_rdata[40]};
            end

            always @(posedge write_clk) begin
                write_user <= (chosen & {4{user_c & ~clear_load}}) | (~chosen & {4{~clear_load}} & capture_user_q);
            end

            always @(posedge clk) begin
                hit_user <= |(match & capture_user_q);
            end

            assign user = hit_user;
            for (w = 0; w < 4; w = w + 1) begin : gen_way_user
                assign pointer_wdata[64*w+63:64*w+40] = {23'b0, write_user[w]};
            end
        end else begin : gen_no_user
            assign user = 1'b0;
            for (w = 0; w < 4; w = w + 1) begin : gen_way_user
                assign pointer_wdata[64*w+63:64*w+40] = 24'b0;
            end
        end
    endgenerate

    // row bits that no entry uses are written as zero and never captured
    wire unused_rows = ^{tag_rdata[252:219], tag_rdata[188:155], tag_rdata[124:91], tag_rdata[60:27],
                         pointer_rdata[255:233], pointer_rdata[191:169], pointer_rdata[127:105], pointer_rdata[63:41],
                         pointer_rdata[232], pointer_rdata[168], pointer_rdata[104], pointer_rdata[40],
                         user_c};
endmodule
