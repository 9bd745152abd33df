// Nested TLB
module itp_nested_tlb (
    input clk,
    input rst,
    input scan_en,

    // access in slot A
    input lookup_valid,
    input fill_valid,
    input [7:0] access_index,
    input [27:0] access_tag,
    input [39:0] fill_page,

    // invalidate and clear
    input cancel,
    input clear_valid,
    input [7:0] clear_index,
    input clear_load,

    // fills in flight
    output write_hold,
    output read_fill_valid,
    output [7:0] read_fill_index,
    output merge_fill_valid,
    output [7:0] merge_fill_index,

    // lookup result in stage N
    output reg hit,
    output reg [39:0] page
);
    // stage R
    reg read_r;
    reg fill_r;
    reg [7:0] index_r;
    reg [27:0] tag_r;
    reg [39:0] page_r;

    // stage C
    reg fill_c;
    reg [7:0] index_c;
    reg [27:0] tag_c;
    reg [39:0] page_c;

    // write slot
    reg write_w;
    reg [7:0] index_w;

    reg [7:0] lfsr;

    wire [127:0] tag_rdata;
    wire [127:0] translation_rdata_0;
    wire [127:0] translation_rdata_1;
    wire [127:0] tag_wdata;
    wire [127:0] translation_wdata_0;
    wire [127:0] translation_wdata_1;
    wire [255:0] translation_rdata = {translation_rdata_1, translation_rdata_0};
    wire [255:0] translation_wdata;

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
        tag_r <= access_tag;
        page_r <= fill_page;
        index_c <= index_r;
        tag_c <= tag_r;
        page_c <= page_r;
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
    wire [7:0] ram_addr = write_w ? index_w : (clear_valid ? clear_index : access_index);

    itp_sram_256x128 u_tag_ram (
        .clk(clk),
        .ce(ram_ce),
        .we(ram_we),
        .addr(ram_addr),
        .wdata(tag_wdata),
        .rdata(tag_rdata)
    );

    itp_sram_256x128 u_translation_ram_0 (
        .clk(clk),
        .ce(ram_ce),
        .we(ram_we),
        .addr(ram_addr),
        .wdata(translation_wdata_0),
        .rdata(translation_rdata_0)
    );

    itp_sram_256x128 u_translation_ram_1 (
        .clk(clk),
        .ce(ram_ce),
        .we(ram_we),
        .addr(ram_addr),
        .wdata(translation_wdata_1),
        .rdata(translation_rdata_1)
    );

    assign translation_wdata_0 = translation_wdata[127:0];
    assign translation_wdata_1 = translation_wdata[255:128];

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
    wire [159:0] way_page;
    wire [3:0] chosen;

    // pick the way a fill takes
    wire [3:0] lowest_match = match & ~(match - 4'd1);
    wire [3:0] lowest_empty = empty & ~(empty - 4'd1);
    wire [3:0] random_way = 4'd1 << lfsr[1:0];
    assign chosen = (|match) ? lowest_match : ((|empty) ? lowest_empty : random_way);

    // step the replacement LFSR on every merge
    always @(posedge clk) begin
        if (rst)
            lfsr <= 8'h6d;
        else if (fill_c)
            lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    end

    // register the lookup result
    always @(posedge clk) begin
        hit <= |match;
        page <= ({40{match[0]}} & way_page[39:0])
              | ({40{match[1]}} & way_page[79:40])
              | ({40{match[2]}} & way_page[119:80])
              | ({40{match[3]}} & way_page[159:120]);
    end

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : gen_way
            reg capture_valid;
            reg [27:0] capture_tag;
            reg [39:0] capture_page;
            reg write_valid;
            reg [27:0] write_tag;
            reg [39:0] write_page;

            wire take_new = chosen[w] & ~clear_load;
            wire keep_old = ~chosen[w] & ~clear_load;

            // capture the rows
            always @(posedge capture_clk) begin
                capture_valid <= translation_rdata[64*w+63];
                capture_page <= translation_rdata[64*w+39:64*w];
                capture_tag <= tag_rdata[32*w+27:32*w];
            end

            // compare the way
            assign match[w] = capture_valid & (capture_tag == tag_c);
            assign empty[w] = ~capture_valid;
            assign way_page[40*w+39:40*w] = capture_page;

            // merge the fill into its way; while the clear drains, load a zero row for it to write
            always @(posedge write_clk) begin
                write_valid <= take_new | (keep_old & capture_valid);
                write_tag <= ({28{take_new}} & tag_c) | ({28{keep_old}} & capture_tag);
                write_page <= ({40{take_new}} & page_c) | ({40{keep_old}} & capture_page);
            end

            assign tag_wdata[32*w+31:32*w] = {4'b0, write_tag};
            assign translation_wdata[64*w+63:64*w] = {write_valid, 23'b0, write_page};
        end
    endgenerate

    // row bits that no entry uses are written as zero and never captured
    wire unused_rows = ^{tag_rdata[127:124], tag_rdata[95:92], tag_rdata[63:60], tag_rdata[31:28],
                         translation_rdata[254:232], translation_rdata[190:168],
                         translation_rdata[126:104], translation_rdata[62:40]};
endmodule
