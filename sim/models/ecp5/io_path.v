// ============================================================================
// io_path.v  RGMII pad, board and clock network delays
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Clean delay at the max figure of a path
// ============================================================================
module io_delay #(
    parameter integer         WIDTH   = 1,
    parameter                 PATH    = "rgmii_out",
    parameter [WIDTH-1:0]     INITIAL = {WIDTH{1'b0}}
) (
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    io_timing timing ();

    // One waiting process per path, so every bit must change at the same
    // times and hold longer than the delay. A change inside the delay is
    // reported, because it would come out late.
    reg [WIDTH-1:0] late;
    reg             busy;
    integer         overruns;
    real            delay;
    real            started;

    initial begin
        late     = INITIAL;
        busy     = 1'b0;
        started  = 0.0;
        overruns = 0;
        case (PATH)
            "rgmii_out"    : delay = timing.RGMII_OUT_MAX;
            "rxc_in"       : delay = timing.RXC_INSERTION_MAX;
            default        : delay = 0.0;
        endcase
    end

    // the power-up level passes at once, since it is no edge
    always @(in)
        if (!timing.zero_rgmii && $realtime == 0.0)
            late = in;
        else if (!timing.zero_rgmii) begin
            busy    = 1'b1;
            started = $realtime;
            #(delay);
            late = in;
            busy = 1'b0;
        end

    always @(in)
        if (busy && $realtime > started) begin
            if (overruns == 0)
                $display("%0t FAIL %m: input changed again inside the path delay", $time);
            overruns = overruns + 1;
        end

    assign out = timing.zero_rgmii ? in : late;

endmodule

// ============================================================================
// Data path with an invalid window
// ============================================================================
module io_window #(
    parameter integer WIDTH = 1,
    parameter         PATH  = "rgmii_rx"
) (
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);

    io_timing timing ();

    // After an input change the output is invalid from the min delay until
    // the max delay after the last change, then takes the input. Every bit
    // changes on opening, on each point of the noise grid and on closing,
    // the last grid point taking the inverse of the input. The rgmii_rx max
    // also carries the spread of the RXC path, so the clock can keep clean
    // edges at its own max.
    real min_ns;
    real max_ns;

    initial
        case (PATH)
            "rgmii_rx" : begin
                min_ns = timing.LVCMOS25_IN_MIN;
                max_ns = timing.LVCMOS25_IN_MAX + timing.RXC_SPREAD;
            end
            default : begin
                min_ns = 0.0;
                max_ns = 0.0;
            end
        endcase

    reg [WIDTH-1:0] windowed;
    real            last_change;
    integer         changes;
    integer         served;

    initial begin
        windowed    = {WIDTH{1'b0}};
        last_change = 0.0;
        changes     = 0;
        served      = 0;
    end

    always @(in) begin
        last_change = $realtime;
        changes     = changes + 1;
    end

    real remaining;
    real step;

    always begin
        wait (changes != served && !timing.zero_rgmii);
        served = changes;
        #(min_ns);
        windowed  = ~windowed;
        remaining = last_change + max_ns - $realtime;
        while (remaining > 0.0005) begin
            step = timing.noise_step(1'b0);
            if (step < remaining - 0.0005) begin
                #(step);
                remaining = last_change + max_ns - $realtime;
                windowed  = (timing.noise_step(1'b0) < remaining - 0.0005) ? ~windowed : ~in;
            end else
                #(remaining > 0.001 ? remaining : 0.001);
            remaining = last_change + max_ns - $realtime;
        end
        served   = changes;
        windowed = in;
    end

    assign out = timing.zero_rgmii ? in : windowed;

endmodule
