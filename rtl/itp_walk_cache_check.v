// One-way match check of the walk cache, bound into it (itp_walk_cache.v)
module itp_walk_cache_check (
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

// The check is bound rather than written into the cache. Synthesis reads the
// RTL with Yosys's Verilog reader, which drops a bind, and an assertion
// inside the cache would put a keep attribute on the netlist's top.
bind itp_walk_cache itp_walk_cache_check u_one_way_check (
    .clk(clk),
    .rst(rst),
    .read_r(read_r),
    .match(match)
);
