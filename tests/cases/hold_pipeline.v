// ============================================================================
// hold_pipeline.v  Small register pipeline for the hold check test
// ============================================================================

module hold_pipeline (
    input  wire       clk,
    input  wire [7:0] data_in,
    output reg  [7:0] data_out
);

    reg [7:0] first;
    reg [7:0] second;

    always @(posedge clk) begin
        first    <= data_in;
        second   <= first + 8'd1;
        data_out <= second ^ first;
    end

endmodule
