// ============================================================================
// OSCG.v  Behavioural model of the ECP5 internal oscillator
// ============================================================================

`timescale 1ns / 1ps

module OSCG #(
    parameter DIV = 128
) (
    output reg OSC
);

    // nominal 310 MHz before the divider
    localparam real HALF_PERIOD = DIV * 1000.0 / 310.0 / 2.0;

    initial begin
        OSC = 1'b0;
        forever begin
            #(HALF_PERIOD);
            OSC = !OSC;
        end
    end

endmodule
