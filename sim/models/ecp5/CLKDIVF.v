// ============================================================================
// CLKDIVF.v  Behavioural model of the ECP5 edge clock divider
// ============================================================================

`timescale 1ns / 1ps

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);

    localparam integer HALF = (DIV == "4.0") ? 2 : 1;

    integer count;
    reg     slip;

    initial begin
        count = 0;
        slip  = 1'b0;
        CDIVX = 1'b0;
    end

    // Only the ratios 2 and 4 are modelled. ALIGNWD holds the output for one
    // input cycle, which shifts the word boundary by two bits.
    always @(posedge CLKI or posedge RST)
        if (RST) begin
            count <= 0;
            slip  <= 1'b0;
            CDIVX <= 1'b0;
        end else if (ALIGNWD && !slip) begin
            slip <= 1'b1;
        end else begin
            slip <= ALIGNWD;
            if (count == HALF - 1) begin
                count <= 0;
                CDIVX <= !CDIVX;
            end else
                count <= count + 1;
        end

endmodule
