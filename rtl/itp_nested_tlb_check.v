// One-way match check of the nested TLB, bound into it (itp_nested_tlb.v)
module itp_nested_tlb_check (
    input clk,
    input rst,
    input read_r,
    input [3:0] match
);
    // check that the key of every read matches one way at most
    always @(posedge clk) begin
        assert (rst || !$past(read_r) || $onehot0(match));
    end
endmodule

// The check is bound rather than written into the TLB. Synthesis reads the
// RTL with Yosys's Verilog reader, which drops a bind, and an assertion
// inside the TLB would put a keep attribute on the netlist's top.
bind itp_nested_tlb itp_nested_tlb_check u_one_way_check (
    .clk(clk),
    .rst(rst),
    .read_r(read_r),
    .match(match)
);
