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

    io_timing timing ();

    reg         rise_sample;
    reg         fall_sample;
    real        d_changed;
    real        rise_at;
    real        fall_at;
    integer     violations;
    integer     seed;
    integer     k;
    reg [8*200-1:0] name;

    initial begin
        rise_sample = 1'b0;
        fall_sample = 1'b0;
        Q0          = 1'b0;
        Q1          = 1'b0;
        d_changed   = -1.0e9;
        rise_at     = -1.0e9;
        fall_at     = -1.0e9;
        violations  = 0;
        $sformat(name, "%m");
        seed = 7;
        for (k = 0; k < 200; k = k + 1)
            seed = seed * 31 + name[8*k +: 8];
    end

    // The first violation of each edge is reported, every one counted. One
    // on the falling edge is only noted, because a single data rate lane
    // leaves Q1 open and its falling edge then sits in the data transition.
    integer fall_violations;

    initial fall_violations = 0;

    task violation;
        input [8*8-1:0] edge_name;
        input [8*8-1:0] limit_name;
        input real      apart;
        input real      limit;
        begin
            if (edge_name == "rising") begin
                if (violations == 0)
                    $display("%0t FAIL IDDRX1F %m: D changed %0.3f ns from the rising SCLK edge, %0s %0.3f ns",
                             $time, apart, limit_name, limit);
                violations = violations + 1;
            end else begin
                if (fall_violations == 0)
                    $display("%0t IDDRX1F %m: D changed %0.3f ns from the falling SCLK edge, %0s %0.3f ns, Q1 pseudo-random",
                             $time, apart, limit_name, limit);
                fall_violations = fall_violations + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Setup and hold, both edges
    // ------------------------------------------------------------------------

    // A sample taken inside the setup and hold window is pseudo-random. The
    // first known level of D after power-up is no change, and a change in
    // the time step of the edge comes from zero-delay logic, such as the
    // release of a bidirectional pad, and counts as after it. A hold
    // violation marks its edge, and the sample of that edge is replaced when
    // it is presented.
    wire checking = !timing.zero;
    reg  d_known;
    real rise_hit;
    real fall_hit;

    initial begin
        d_known  = 1'b0;
        rise_hit = -2.0e9;
        fall_hit = -2.0e9;
    end

    always @(D) begin
        if (d_known)
            d_changed = $realtime;
        if (D === 1'b0 || D === 1'b1)
            d_known = 1'b1;
        if (checking && $realtime - d_changed < 0.0005 && $realtime - rise_at > 0.0005 &&
            $realtime - rise_at < timing.IDDR_HOLD) begin
            violation("rising", "hold", $realtime - rise_at, timing.IDDR_HOLD);
            rise_hit = rise_at;
        end
        if (checking && $realtime - d_changed < 0.0005 && $realtime - fall_at > 0.0005 &&
            $realtime - fall_at < timing.IDDR_HOLD) begin
            violation("falling", "hold", $realtime - fall_at, timing.IDDR_HOLD);
            fall_hit = fall_at;
        end
    end

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------

    // Rising sample is the earlier bit, both presented at the next rising edge
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_sample <= 1'b0;
            Q0          <= 1'b0;
            Q1          <= 1'b0;
        end else begin
            Q0 <= (rise_hit == rise_at) ? $random(seed) : rise_sample;
            Q1 <= (fall_hit == fall_at) ? $random(seed) : fall_sample;
            rise_at = $realtime;
            if (checking && $realtime - d_changed > 0.0005 && $realtime - d_changed < timing.IDDR_SETUP) begin
                violation("rising", "setup", $realtime - d_changed, timing.IDDR_SETUP);
                rise_sample <= $random(seed);
            end else
                rise_sample <= D;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else begin
            fall_at = $realtime;
            if (checking && $realtime - d_changed > 0.0005 && $realtime - d_changed < timing.IDDR_SETUP) begin
                violation("falling", "setup", $realtime - d_changed, timing.IDDR_SETUP);
                fall_sample <= $random(seed);
            end else
                fall_sample <= D;
        end

endmodule
