// ============================================================================
// OB.v  Behavioural model of the ECP5 output pad buffer
// ============================================================================

`timescale 1ns / 1ps

module OB (
    input  wire I,
    output wire O
);

    assign O = I;

endmodule
