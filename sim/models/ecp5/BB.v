// ============================================================================
// BB.v  Behavioural model of the ECP5 bidirectional pad buffer
// ============================================================================

`timescale 1ns / 1ps

module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);

    // T high releases the pad
    assign B = (T === 1'b0) ? I : 1'bz;
    assign O = B;

endmodule
