// Port recorder

`timescale 1ns/1ps

module itp_port_recorder (
    input  wire         clk,
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         presetn,
    input  wire [1:0]   fetch_valid,
    input  wire [47:0]  fetch_addr0,
    input  wire [47:0]  fetch_addr1,
    input  wire         itlb_req_valid,
    input  wire [35:0]  itlb_req_vpn,
    input  wire         itlb_rsp_valid,
    input  wire         itlb_rsp_hit,
    input  wire [39:0]  itlb_rsp_ppn,
    input  wire         itlb_rsp_user,
    input  wire         fill_in_valid,
    input  wire [551:0] fill_in_data,
    input  wire         fill_out_valid,
    input  wire [551:0] fill_out_data,
    input  wire         l2_req_valid,
    input  wire         l2_req_ready,
    input  wire [51:0]  l2_req_addr,
    input  wire [2:0]   l2_req_id,
    input  wire         l2_rsp_valid,
    input  wire         l2_rsp_ready,
    input  wire [2:0]   l2_rsp_id,
    input  wire [63:0]  l2_rsp_pte,
    input  wire         redirect_valid,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    input  wire [2:0]   apb_pprot,
    input  wire [31:0]  apb_prdata,
    input  wire         apb_pready,
    input  wire         apb_pslverr,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    input  wire [7:0]   scan_out
);

    integer record = 0;
    string  record_path;
    longint clk_cycle = 0;
    longint pclk_cycle = 0;
    bit     clk_first = 1;
    bit     pclk_first = 1;

    initial begin
        if (!$value$plusargs("port_record=%s", record_path))
            $fatal(1, "port recorder: no +port_record=FILE");
        record = $fopen(record_path, "w");
        if (record == 0)
            $fatal(1, "port recorder: cannot write %s", record_path);
    end

    // Write a port at an edge of a clock when it differs from the last edge of
    // that clock. Each edge samples the values settled before it, so a
    // register that the same edge loads still shows its old value.
`define ITP_RECORD(clock, cycle, first, port) \
    begin \
        static logic [$bits(port)-1:0] last = '0; \
        if (first || port != last) \
            $fwrite(record, "%0.3f %s %0d %s %h\n", $realtime, clock, cycle, `"port`", port); \
        last = port; \
    end

`define ITP_RECORD_ALL(clock, cycle, first) \
    `ITP_RECORD(clock, cycle, first, clk) \
    `ITP_RECORD(clock, cycle, first, pclk) \
    `ITP_RECORD(clock, cycle, first, rst_n) \
    `ITP_RECORD(clock, cycle, first, presetn) \
    `ITP_RECORD(clock, cycle, first, fetch_valid) \
    `ITP_RECORD(clock, cycle, first, fetch_addr0) \
    `ITP_RECORD(clock, cycle, first, fetch_addr1) \
    `ITP_RECORD(clock, cycle, first, itlb_req_valid) \
    `ITP_RECORD(clock, cycle, first, itlb_req_vpn) \
    `ITP_RECORD(clock, cycle, first, itlb_rsp_valid) \
    `ITP_RECORD(clock, cycle, first, itlb_rsp_hit) \
    `ITP_RECORD(clock, cycle, first, itlb_rsp_ppn) \
    `ITP_RECORD(clock, cycle, first, itlb_rsp_user) \
    `ITP_RECORD(clock, cycle, first, fill_in_valid) \
    `ITP_RECORD(clock, cycle, first, fill_in_data) \
    `ITP_RECORD(clock, cycle, first, fill_out_valid) \
    `ITP_RECORD(clock, cycle, first, fill_out_data) \
    `ITP_RECORD(clock, cycle, first, l2_req_valid) \
    `ITP_RECORD(clock, cycle, first, l2_req_ready) \
    `ITP_RECORD(clock, cycle, first, l2_req_addr) \
    `ITP_RECORD(clock, cycle, first, l2_req_id) \
    `ITP_RECORD(clock, cycle, first, l2_rsp_valid) \
    `ITP_RECORD(clock, cycle, first, l2_rsp_ready) \
    `ITP_RECORD(clock, cycle, first, l2_rsp_id) \
    `ITP_RECORD(clock, cycle, first, l2_rsp_pte) \
    `ITP_RECORD(clock, cycle, first, redirect_valid) \
    `ITP_RECORD(clock, cycle, first, apb_psel) \
    `ITP_RECORD(clock, cycle, first, apb_penable) \
    `ITP_RECORD(clock, cycle, first, apb_pwrite) \
    `ITP_RECORD(clock, cycle, first, apb_paddr) \
    `ITP_RECORD(clock, cycle, first, apb_pwdata) \
    `ITP_RECORD(clock, cycle, first, apb_pstrb) \
    `ITP_RECORD(clock, cycle, first, apb_pprot) \
    `ITP_RECORD(clock, cycle, first, apb_prdata) \
    `ITP_RECORD(clock, cycle, first, apb_pready) \
    `ITP_RECORD(clock, cycle, first, apb_pslverr) \
    `ITP_RECORD(clock, cycle, first, scan_en) \
    `ITP_RECORD(clock, cycle, first, test_mode) \
    `ITP_RECORD(clock, cycle, first, scan_in) \
    `ITP_RECORD(clock, cycle, first, scan_out) \
    first = 0;

    always @(posedge clk) begin
        clk_cycle++;
        `ITP_RECORD_ALL("clk", clk_cycle, clk_first)
    end

    always @(posedge pclk) begin
        pclk_cycle++;
        `ITP_RECORD_ALL("pclk", pclk_cycle, pclk_first)
    end

    final begin
        $fwrite(record, "%0.3f end %0d %0d\n", $realtime, clk_cycle, pclk_cycle);
        $fclose(record);
    end

endmodule

bind itp itp_port_recorder port_recorder (.*);
