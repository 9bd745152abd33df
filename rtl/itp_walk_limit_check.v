// Walk limit check, bound into the walk pipeline (itp_walk_pipeline.v)
module itp_walk_limit_check #(
    parameter WALK_CONTEXTS = 4
) (
    input clk,
    input rst,
    input [WALK_CONTEXTS-1:0] busy,
    input [WALK_CONTEXTS-1:0] start,
    input queue_valid,
    input queue_pop,
    input walk_enable,
    input clearing,
    input kill,
    input [2:0] walk_limit
);
    // Count the busy contexts with $countones and $past rather than the pipeline's adder and
    // registers, so that a fault in either shows here. A limit of 0, or of WALK_CONTEXTS or
    // more, allows every start.
    always @(posedge clk) begin
        // start one walk, in a free context, only below the limit
        walk_over_limit: assert (rst || (start == 0 && !queue_pop)
            || ($onehot(start) && (start & busy) == 0 && queue_pop && queue_valid && walk_enable
                && !clearing && !kill
                && (walk_limit == 0 || walk_limit >= WALK_CONTEXTS
                    || $countones($past(busy)) + ($past(start) != 0) < walk_limit)));

        // start a waiting crossing in the cycle that allows it
        walk_held_back: assert (rst || start != 0
            || !(queue_valid && walk_enable && !clearing && !kill && busy != {WALK_CONTEXTS{1'b1}}
                 && (walk_limit == 0 || walk_limit >= WALK_CONTEXTS
                     || $countones($past(busy)) + ($past(start) != 0) < walk_limit)));

        // keep the busy count within the limit, or within the count of the cycle before
        busy_over_limit: assert (rst || $past(rst) || $countones(busy) <= $countones($past(busy))
            || $past(walk_limit) == 0 || $past(walk_limit) >= WALK_CONTEXTS
            || $countones(busy) <= $past(walk_limit));
    end
endmodule

// Bind the check as the one-way checks of the caches are, for the same reason
bind itp_walk_pipeline itp_walk_limit_check #(
    .WALK_CONTEXTS(WALK_CONTEXTS)
) u_limit_check (
    .clk(clk),
    .rst(rst),
    .busy(busy),
    .start(start),
    .queue_valid(queue_valid),
    .queue_pop(queue_pop),
    .walk_enable(walk_enable),
    .clearing(clearing),
    .kill(kill),
    .walk_limit(walk_limit)
);
