// ============================================================================
// DCCA.v  Behavioural model of the ECP5 global clock buffer
// ============================================================================

`timescale 1ns / 1ps

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CLKI && CE;

endmodule
