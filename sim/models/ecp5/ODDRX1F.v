// ============================================================================
// ODDRX1F.v  Behavioural model of the ECP5 x1 output DDR
// ============================================================================

`timescale 1ns / 1ps

module ODDRX1F (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);

    reg first_half;
    reg second_half;

    initial begin
        first_half  = 1'b0;
        second_half = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first_half  <= 1'b0;
            second_half <= 1'b0;
        end else begin
            first_half  <= D0;
            second_half <= D1;
        end

    // D0 is driven while SCLK is high, D1 while it is low. CLK to IOLDO is
    // applied together with the pad by the SDRAM model and by the RGMII
    // paths of the testbench (see io_timing), because a waiting process in
    // each of these cells halved the speed of the top-level run.
    assign Q = SCLK ? first_half : second_half;

endmodule
