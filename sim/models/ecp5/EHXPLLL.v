// ============================================================================
// EHXPLLL.v  Behavioural model of the ECP5 PLL
// ============================================================================

`timescale 1ns / 1ps

module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // Only feedback from CLKOP is modelled. Lock comes after 32 steady input
    // periods and drops when the input stops for two periods or on RST.
    localparam integer LOCK_EDGES = 32;

    real    input_period;
    real    last_edge;
    real    vco_period;
    real    start_time;
    real    late_ns;
    integer late_us;
    integer lock_edges;
    integer steady;
    reg     running;
    reg [8*256-1:0] path;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    initial begin
        input_period = 0.0;
        last_edge    = 0.0;
        steady       = 0;
        running      = 1'b0;
        LOCK         = 1'b0;
        CLKOP        = 1'b0;
        CLKOS        = 1'b0;
        CLKOS2       = 1'b0;
        CLKOS3       = 1'b0;

        // The PLLs of the device lock each on its own. +eth_pll_late_us=N
        // holds off the clocks and the lock of the Ethernet PLL for N us
        // after the lock condition, at every lock.
        late_ns = 0.0;
        late_us = 0;
        $sformat(path, "%m");
        if (path[63:0] == ".eth_pll" && $value$plusargs("eth_pll_late_us=%d", late_us))
            late_ns = late_us * 1000.0;
    end

    // input period and lock
    always @(posedge CLKI or posedge RST or posedge STDBY)
        if (RST || STDBY) begin
            steady  = 0;
            running = 1'b0;
            LOCK    = 1'b0;
        end else begin
            if (last_edge > 0.0) begin
                if (input_period > 0.0 && ($realtime - last_edge) > 0.99 * input_period
                                       && ($realtime - last_edge) < 1.01 * input_period)
                    steady = steady + 1;
                else
                    steady = 0;
                input_period = $realtime - last_edge;
            end
            last_edge  = $realtime;
            lock_edges = LOCK_EDGES + (input_period > 0.0 ? $rtoi(late_ns / input_period) : 0);
            if (steady >= lock_edges && !running) begin
                vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
                start_time = $realtime + input_period;
                running    = 1'b1;
            end
            if (steady >= lock_edges + 4)
                LOCK = 1'b1;
        end

    // loss of the input clock
    always begin
        if (running && input_period > 0.0 && ($realtime - last_edge) > 2.0 * input_period) begin
            steady  = 0;
            running = 1'b0;
            LOCK    = 1'b0;
        end
        #(input_period > 0.0 ? input_period / 2.0 : 10.0);
    end

    // Edges are scheduled from absolute times so that the outputs keep
    // their ratio and phase over long runs.
    task automatic drive;
        input integer which;
        input integer divider;
        input integer cphase;
        input integer fphase;
        real          offset;
        real          edge_time;
        real          half;
        integer       count;
        begin
            offset    = ((cphase + fphase / 8.0) - (CLKOP_CPHASE + CLKOP_FPHASE / 8.0)) * vco_period;
            half      = vco_period * divider / 2.0;
            while (offset < 0.0)
                offset = offset + 2.0 * half;
            count     = 0;
            edge_time = start_time + offset;
            while (running) begin
                if (edge_time > $realtime)
                    #(edge_time - $realtime);
                if (running)
                    case (which)
                        0 : CLKOP  = !count[0];
                        1 : CLKOS  = !count[0];
                        2 : CLKOS2 = !count[0];
                        default : CLKOS3 = !count[0];
                    endcase
                count     = count + 1;
                edge_time = start_time + offset + count * half;
            end
            case (which)
                0 : CLKOP  = 1'b0;
                1 : CLKOS  = 1'b0;
                2 : CLKOS2 = 1'b0;
                default : CLKOS3 = 1'b0;
            endcase
        end
    endtask

    always begin
        wait (running);
        if (CLKOP_ENABLE == "ENABLED")
            drive(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
        else
            wait (!running);
    end

    always begin
        wait (running);
        if (CLKOS_ENABLE == "ENABLED")
            drive(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
        else
            wait (!running);
    end

    always begin
        wait (running);
        if (CLKOS2_ENABLE == "ENABLED")
            drive(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
        else
            wait (!running);
    end

    always begin
        wait (running);
        if (CLKOS3_ENABLE == "ENABLED")
            drive(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
        else
            wait (!running);
    end

endmodule
