// Instruction-fill pipeline

module itp_fill_pipeline (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         fill_in_valid,
    input  wire [551:0] fill_in_data,
    output wire         fill_out_valid,
    output wire [551:0] fill_out_data
);

    // Valid flops, ungated and without reset so no fill is lost to a reset
    reg stage1_valid_q;
    reg stage2_valid_q;

    always @(posedge clk) begin
        stage1_valid_q <= fill_in_valid;
        stage2_valid_q <= stage1_valid_q;
    end

    // Gate each payload stage by the valid of the stage before
    wire stage1_clk;
    wire stage2_clk;

    itp_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (fill_in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    itp_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid_q),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    reg [551:0] stage1_data_q;
    reg [551:0] stage2_data_q;

    always @(posedge stage1_clk) begin
        stage1_data_q <= fill_in_data;
    end

    always @(posedge stage2_clk) begin
        stage2_data_q <= stage1_data_q;
    end

    assign fill_out_valid = stage2_valid_q;
    assign fill_out_data = stage2_data_q;

endmodule
