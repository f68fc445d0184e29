// ============================================================================
// copy_flag.v  One flip-flop of a triplicated flag
// ============================================================================

// Instances carry keep_hierarchy, so that synthesis cannot merge the three
// flip-flops of a flag whose inputs are equal.
module copy_flag (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output reg  q
);

    always @(posedge clk or posedge rst)
        if (rst)
            q <= 1'b0;
        else
            q <= d;

endmodule
