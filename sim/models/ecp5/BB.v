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

    // The pad and board delays of the SDRAM lanes, the only use, are applied
    // by the SDRAM model for the whole bus, because a waiting process in each
    // pad cell made the top-level run several times slower (see io_timing).
    // T high releases the pad.
    assign B = (T === 1'b0) ? I : 1'bz;
    assign O = B;

endmodule
