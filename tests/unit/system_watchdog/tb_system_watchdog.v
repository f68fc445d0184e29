// ============================================================================
// tb_system_watchdog.v  Watchdog expiry, kicks and PLL loss
// ============================================================================
`timescale 1ns / 1ps

module tb_system_watchdog;

    integer passed = 0;
    integer failed = 0;

    task check;
        input            condition;
        input [8*56-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", label, $time);
            end
        end
    endtask

    // ========================================================================
    // Clocks: board oscillator, core PLL for the reg clock, internal oscillator
    // ========================================================================
    reg  osc = 1'b0;
    wire core_clk;
    wire reg_clk;
    wire locked;
    wire wdog_clk;
    wire reg_rst;

    always #20 osc = !osc;

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(5), .CLKOP_CPHASE(2),
        .CLKOS_DIV(9), .CLKOS_CPHASE(2), .CLKOS_ENABLE("ENABLED")
    ) pll (
        .CLKI(osc), .CLKFB(core_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clk), .CLKOS(reg_clk), .CLKOS2(), .CLKOS3(), .LOCK(locked),
        .INTLOCK(), .REFCLK(), .CLKINTFB());

    OSCG #(.DIV(128)) oscillator (.OSC(wdog_clk));

    reset_sync reg_reset (.clk(reg_clk), .arst_in(!locked), .rst(reg_rst));

    // ========================================================================
    // Watchdog: 16-cycle units, 8 units by default
    // ========================================================================
    reg         kick = 1'b0;
    reg         timeout_write = 1'b0;
    reg  [15:0] timeout = 16'd0;
    wire        expired_reg;
    wire        reload_n;

    watchdog #(
        .UNIT_CYCLES     (16),
        .DEFAULT_TIMEOUT (8)
    ) dut (
        .wdog_clk      (wdog_clk),
        .reg_clk       (reg_clk),
        .reg_rst       (reg_rst),
        .kick          (kick),
        .timeout_write (timeout_write),
        .timeout       (timeout),
        .expired_reg   (expired_reg),
        .reload_n      (reload_n)
    );

    // ========================================================================
    // Helpers
    // ========================================================================
    integer wdog_cycles = 0;
    integer fired_at;

    always @(posedge wdog_clk)
        wdog_cycles = wdog_cycles + 1;

    always @(negedge reload_n)
        fired_at = wdog_cycles;

    // reconfiguration: the power-on reset runs again in every copy
    task power_on;
        begin
            @(negedge wdog_clk);
            dut.copy[0].reset.shift = 4'b0000;
            dut.copy[1].reset.shift = 4'b0000;
            dut.copy[2].reset.shift = 4'b0000;
            @(posedge wdog_clk);
            #1;
            wdog_cycles = 0;
            fired_at    = -1;
        end
    endtask

    // a register write, one reg cycle long, driven on the falling edge
    task pulse_kick;
        begin
            @(negedge reg_clk) kick = 1'b1;
            @(negedge reg_clk) kick = 1'b0;
        end
    endtask

    task wait_wdog;
        input integer cycles;
        integer       i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                @(posedge wdog_clk);
        end
    endtask

    integer round;

    initial begin
        fired_at = -1;
        wait (locked);
        @(negedge reg_rst);

        // expiry with no kick: 8 units of 16 cycles after power-on
        power_on;
        wait_wdog(120);
        check(reload_n == 1'b1, "no reload before the time-out");
        wait_wdog(20);
        check(reload_n == 1'b0, "reload after the time-out");
        check(fired_at >= 126 && fired_at <= 132, "reload at 128 cycles");
        repeat (4) @(posedge reg_clk);
        check(expired_reg == 1'b1, "expiry seen in the reg domain");
        pulse_kick;
        wait_wdog(20);
        check(reload_n == 1'b0, "reload stays asserted after a late kick");

        // kicks every 64 cycles hold it off
        power_on;
        for (round = 0; round < 12; round = round + 1) begin
            wait_wdog(64);
            pulse_kick;
        end
        check(reload_n == 1'b1, "kicked watchdog does not fire");
        check(fired_at == -1, "no reload pulse while kicked");
        wait_wdog(140);
        check(reload_n == 1'b0, "reload once kicks stop");

        // core PLL lock forced low: reg domain in reset, kicks cannot land
        power_on;
        force pll.LOCK = 1'b0;
        for (round = 0; round < 4; round = round + 1) begin
            wait_wdog(30);
            pulse_kick;
        end
        check(reg_rst == 1'b1, "reg domain held in reset by the PLL");
        wait_wdog(20);
        check(reload_n == 1'b0, "reload with the core PLL unlocked");
        check(fired_at >= 126 && fired_at <= 132, "PLL loss does not stop the count");
        release pll.LOCK;
        wait (locked);
        @(negedge reg_rst);

        // kick in the first reg cycle after the reset ends
        power_on;
        wait_wdog(100);
        force pll.LOCK = 1'b0;
        #200;
        release pll.LOCK;
        @(negedge reg_rst);
        @(negedge reg_clk) kick = 1'b1;
        @(negedge reg_clk) kick = 1'b0;
        wait_wdog(60);
        check(reload_n == 1'b1, "kick right after reg reset lands");
        wait_wdog(100);
        check(reload_n == 1'b0, "fires again after that kick");

        // shorter time-out through the register path
        power_on;
        @(negedge reg_clk) begin timeout = 16'd4; timeout_write = 1'b1; end
        @(negedge reg_clk) timeout_write = 1'b0;
        wait_wdog(56);
        check(reload_n == 1'b1, "no reload before the new time-out");
        wait_wdog(16);
        check(reload_n == 1'b0, "reload at the new time-out");

        // upsets in one copy are outvoted and repaired
        power_on;
        wait_wdog(10);
        @(negedge wdog_clk);
        dut.copy[1].fired = 1'b1;
        dut.copy[2].count = 20'hFFFF0;
        #1;
        check(reload_n == 1'b1, "single upset does not fire");
        @(posedge wdog_clk);
        #1;
        check(dut.copy[1].fired == 1'b0, "upset expiry flag repaired");
        check(dut.copy[2].count == dut.copy[0].count, "upset count repaired");
        wait_wdog(100);
        check(reload_n == 1'b1, "timing unchanged by the upset");
        wait_wdog(30);
        check(reload_n == 1'b0, "reload after the upset run");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
