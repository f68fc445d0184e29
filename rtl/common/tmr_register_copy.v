// ============================================================================
// tmr_register_copy.v  One copy of a triplicated register
// ============================================================================

(* keep_hierarchy *)
module tmr_register_copy #(
    parameter             WIDTH       = 10,
    parameter [WIDTH-1:0] RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk or posedge rst)
        if (rst)
            q <= RESET_VALUE;
        else
            q <= d;

endmodule
