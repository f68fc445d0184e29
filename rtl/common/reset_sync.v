// ============================================================================
// reset_sync.v  Asynchronous-assert synchronous-release reset
// ============================================================================

module reset_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire arst_in,
    output wire rst
);

    (* async_reg = "true" *) reg [STAGES-1:0] chain;

    always @(posedge clk or posedge arst_in)
        if (arst_in)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};

    assign rst = chain[STAGES-1];

endmodule
