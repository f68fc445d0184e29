// ============================================================================
// IDDRX1F.v  Behavioural model of the ECP5 x1 input DDR
// ============================================================================

`timescale 1ns / 1ps

module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_sample;
    reg fall_sample;

    initial begin
        rise_sample = 1'b0;
        fall_sample = 1'b0;
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    // Rising sample is the earlier bit, both presented at the next rising edge
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_sample <= 1'b0;
            Q0          <= 1'b0;
            Q1          <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0          <= rise_sample;
            Q1          <= fall_sample;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

endmodule
