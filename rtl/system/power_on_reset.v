// ============================================================================
// power_on_reset.v  Reset pulse after configuration
// ============================================================================

module power_on_reset (
    input  wire clk,
    output wire rst
);

    // The flip-flops come out of configuration cleared, and this initial
    // value states that for simulation. Nothing else can reset this chain.
    reg [3:0] shift = 4'b0000;

    always @(posedge clk)
        shift <= {shift[2:0], 1'b1};

    assign rst = !shift[3];

endmodule
