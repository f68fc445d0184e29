// ============================================================================
// OB.v  Behavioural model of the ECP5 output pad buffer
// ============================================================================

`timescale 1ns / 1ps

module OB (
    input  wire I,
    output wire O
);

    // The pad and board delays of the SDRAM lanes, the only use, are applied
    // by the SDRAM model for the whole bus, because a waiting process in each
    // pad cell made the top-level run several times slower (see io_timing).
    assign O = I;

endmodule
