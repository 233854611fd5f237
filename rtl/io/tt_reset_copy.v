// Local reset copy

// Keep every copy whole, so that Yosys does not merge the copies of one
// reset back into a single register with the whole fan-out
(* keep_hierarchy *)
module tt_reset_copy (
    input  clk,
    input  reset_in,
    output reset_out
);
    reg copy;

    // Start asserted at configuration. A set input that is already high at
    // time 0 gives a simulator no edge, and a copy would then start released
    // until the first clock edge.
    initial copy = 1'b1;

    // Assert with the domain reset, release one edge after it
    always @(posedge clk or posedge reset_in)
        if (reset_in)
            copy <= 1'b1;
        else
            copy <= 1'b0;

    assign reset_out = copy;
endmodule
