// ============================================================================
// ECLKSYNCB.v  Behavioural model of the ECP5 edge clock gate
// ============================================================================

`timescale 1ns / 1ps

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    reg stopped;

    initial stopped = 1'b0;

    // STOP takes effect while the clock is low, so no pulse is cut short
    always @(ECLKI or STOP)
        if (!ECLKI)
            stopped = STOP;

    assign ECLKO = ECLKI && !stopped;

endmodule
