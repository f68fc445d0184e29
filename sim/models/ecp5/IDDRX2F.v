// ============================================================================
// IDDRX2F.v  Behavioural model of the ECP5 x2 input DDR
// ============================================================================

`timescale 1ns / 1ps

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);

    reg       rise_sample;
    reg [1:0] pair_last;
    reg [1:0] pair_previous;

    initial begin
        rise_sample   = 1'b0;
        pair_last     = 2'b00;
        pair_previous = 2'b00;
        {Q3, Q2, Q1, Q0} = 4'b0000;
    end

    // samples on both edges
    always @(posedge ECLK or posedge RST)
        if (RST)
            rise_sample <= 1'b0;
        else
            rise_sample <= D;

    // Pairs are formed on the falling edge, so the word transfer on the SCLK
    // edge (coincident with a rising ECLK edge) never races a sample.
    always @(negedge ECLK or posedge RST)
        if (RST) begin
            pair_last     <= 2'b00;
            pair_previous <= 2'b00;
        end else begin
            pair_last     <= {D, rise_sample};
            pair_previous <= pair_last;
        end

    // word transfer, Q0 is the earliest bit
    always @(posedge SCLK or posedge RST)
        if (RST)
            {Q3, Q2, Q1, Q0} <= 4'b0000;
        else
            {Q3, Q2, Q1, Q0} <= {pair_last, pair_previous};

endmodule
