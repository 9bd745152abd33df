// Reset synchronizer

module itp_reset_synchronizer (
    input  wire clk,
    input  wire rst_n_raw,
    input  wire test_mode,
    output wire rst
);

    reg stage1_q;
    reg stage2_q;

    // Sample the raw reset
    always @(posedge clk) begin
        stage1_q <= rst_n_raw;
        stage2_q <= stage1_q;
    end

    // Bypass the flops in test mode so the tester controls reset directly
    assign rst = test_mode ? ~rst_n_raw : ~stage2_q;

endmodule
