// ============================================================================
// DELAYF.v  Behavioural model of the ECP5 input delay
// ============================================================================

`timescale 1ns / 1ps

module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);

    // The tap step is an assumed nominal figure, not a characterised one.
    parameter real STEP_NS = 0.025;

    integer tap;

    initial begin
        tap = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
        Z   = 1'b0;
    end

    // LOADN low restores the default, a rising MOVE steps one tap
    // (DIRECTION 0 adds delay, 1 removes it)
    always @(negedge LOADN or posedge MOVE)
        if (!LOADN)
            tap = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
        else if (!DIRECTION && tap < 127)
            tap = tap + 1;
        else if (DIRECTION && tap > 0)
            tap = tap - 1;

    assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);

    // Transport delay through a queue of pending changes. An intra-assignment
    // delay loses changes under Verilator when the input changes again
    // within the delay, which the RGMII data windows do.
    real    due [0:63];
    reg     level [0:63];
    integer head = 0;
    integer tail = 0;

    always @(A) begin
        due[tail % 64]   = $realtime + tap * STEP_NS;
        level[tail % 64] = A;
        tail = tail + 1;
    end

    always begin
        wait (head != tail);
        if (due[head % 64] > $realtime)
            #(due[head % 64] - $realtime);
        Z = level[head % 64];
        head = head + 1;
    end

endmodule
