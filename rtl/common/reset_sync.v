// ============================================================================
// reset_sync.v  Asynchronous-assert synchronous-release reset
// ============================================================================

// Every instance keeps its own flip-flops, so a reset net stays local to its
// unit instead of being merged with its twins into one net across the device.
(* keep_hierarchy *)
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
