// ============================================================================
// tb_fourstate_resets.v  Every reset of the top level, idle
// ============================================================================

`timescale 1ns / 1ps

module tb_fourstate_resets;

    `include "register_map.vh"

    // ========================================================================
    // Board clocks
    // ========================================================================
    reg       osc_25m;
    reg       fe_clk_p;
    reg       fe_running;
    reg [3:0] rxc;
    reg [3:0] rxc_running;

    initial begin
        osc_25m = 1'b0;
        #(3.1);
        forever #(20.0) osc_25m = !osc_25m;
    end

    initial begin
        fe_clk_p   = 1'b0;
        fe_running = 1'b1;
        #(1.7);
        forever begin
            #(2.5);
            fe_clk_p = fe_running ? !fe_clk_p : 1'b0;
        end
    end

    initial begin
        rxc         = 4'b0000;
        rxc_running = 4'b1111;
        #(0.9);
        forever begin
            #(4.0);
            rxc = ~rxc & rxc_running;
        end
    end

    // ========================================================================
    // Device under test
    // ========================================================================
    wire [3:0]  rgmii_txc;
    wire [3:0]  rgmii_tx_ctl;
    wire [15:0] rgmii_txd;
    wire        mdc;
    wire        mdio;
    wire        phy_rst_n;
    wire        spi_sck;
    wire        spi_cs_n;
    wire        spi_mosi;
    wire        spi_miso;
    wire        wdog_reload_n;
    wire [3:0]  led;

    wire        sdram0_clk, sdram0_cke, sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n;
    wire [1:0]  sdram0_ba;
    wire [12:0] sdram0_a;
    wire [4:0]  sdram0_dqm;
    wire [31:0] sdram0_dq;
    wire [7:0]  sdram0_cb;
    wire        sdram1_clk, sdram1_cke, sdram1_cs_n, sdram1_ras_n, sdram1_cas_n, sdram1_we_n;
    wire [1:0]  sdram1_ba;
    wire [12:0] sdram1_a;
    wire [4:0]  sdram1_dqm;
    wire [31:0] sdram1_dq;
    wire [7:0]  sdram1_cb;

    pullup (mdio);

    // a lost clock is declared after two windows and back after five
    readout_top #(
        .CLOCK_PRESENT_WINDOWS (5)
    ) dut (
        .osc_25m       (osc_25m),
        .rgmii_txc     (rgmii_txc),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .rgmii_txd     (rgmii_txd),
        .rgmii_rxc     (rxc),
        .rgmii_rx_ctl  (4'b0000),
        .rgmii_rxd     (16'h0000),
        .mdc           (mdc),
        .mdio          (mdio),
        .phy_rst_n     (phy_rst_n),
        .fe_clk_p      (fe_clk_p),
        .fe_link_p     (8'h00),
        .sdram0_clk    (sdram0_clk),
        .sdram0_cke    (sdram0_cke),
        .sdram0_cs_n   (sdram0_cs_n),
        .sdram0_ras_n  (sdram0_ras_n),
        .sdram0_cas_n  (sdram0_cas_n),
        .sdram0_we_n   (sdram0_we_n),
        .sdram0_ba     (sdram0_ba),
        .sdram0_a      (sdram0_a),
        .sdram0_dqm    (sdram0_dqm),
        .sdram0_dq     (sdram0_dq),
        .sdram0_cb     (sdram0_cb),
        .sdram1_clk    (sdram1_clk),
        .sdram1_cke    (sdram1_cke),
        .sdram1_cs_n   (sdram1_cs_n),
        .sdram1_ras_n  (sdram1_ras_n),
        .sdram1_cas_n  (sdram1_cas_n),
        .sdram1_we_n   (sdram1_we_n),
        .sdram1_ba     (sdram1_ba),
        .sdram1_a      (sdram1_a),
        .sdram1_dqm    (sdram1_dqm),
        .sdram1_dq     (sdram1_dq),
        .sdram1_cb     (sdram1_cb),
        .spi_sck       (spi_sck),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .wdog_reload_n (wdog_reload_n),
        .led           (led)
    );

    sdram_model #(
        .PAGES (16)
    ) memory0 (
        .clk   (sdram0_clk),
        .cke   (sdram0_cke),
        .cs_n  (sdram0_cs_n),
        .ras_n (sdram0_ras_n),
        .cas_n (sdram0_cas_n),
        .we_n  (sdram0_we_n),
        .ba    (sdram0_ba),
        .a     (sdram0_a),
        .dqm   (sdram0_dqm),
        .dq    (sdram0_dq),
        .cb    (sdram0_cb)
    );

    sdram_model #(
        .PAGES (16)
    ) memory1 (
        .clk   (sdram1_clk),
        .cke   (sdram1_cke),
        .cs_n  (sdram1_cs_n),
        .ras_n (sdram1_ras_n),
        .cas_n (sdram1_cas_n),
        .we_n  (sdram1_we_n),
        .ba    (sdram1_ba),
        .a     (sdram1_a),
        .dqm   (sdram1_dqm),
        .dq    (sdram1_dq),
        .cb    (sdram1_cb)
    );

    spi_master #(
        .HALF_PERIOD (50.0)
    ) crate (
        .sck  (spi_sck),
        .cs_n (spi_cs_n),
        .mosi (spi_mosi),
        .miso (spi_miso)
    );

    // ========================================================================
    // Checks
    // ========================================================================
    integer    passed;
    integer    failed;
    reg [31:0] read_data;

    initial begin
        passed = 0;
        failed = 0;
    end

    task check;
        input            condition;
        input [8*64-1:0] text;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("%0t FAIL %0s", $time, text);
            end
        end
    endtask

    // The read starts in the reg cycle after the reset has ended, so MISO
    // and the core request path are used straight out of reset.
    task access_after;
        input [8*24-1:0] name;
        begin
            @(posedge dut.reg_clk);
            crate.read(REG_ID, read_data);
            check(read_data == REG_ID_VALUE, "ID register after a reset");
            crate.read(REG_PORT_BASE + REG_PROBE_INTERVAL, read_data);
            check(^read_data !== 1'bx, "core register after a reset");
            $display("%0t %0s reset done, probe interval %h", $time, name, read_data);
        end
    endtask

    // ------------------------------------------------------------------------
    // Loss of lock of one PLL
    // ------------------------------------------------------------------------
    task pll_reset;
        input integer which;
        begin
            $display("%0t PLL %0d reset", $time, which);
            case (which)
                0: force dut.core_pll.RST = 1'b1;
                1: force dut.eth_pll.RST = 1'b1;
                default: force dut.sdram_pll.RST = 1'b1;
            endcase
            #(2000.0);
            case (which)
                0: release dut.core_pll.RST;
                1: release dut.eth_pll.RST;
                default: release dut.sdram_pll.RST;
            endcase
            case (which)
                0: begin
                    wait (dut.core_rst === 1'b1 && dut.reg_rst === 1'b1);
                    wait (dut.core_rst === 1'b0 && dut.reg_rst === 1'b0);
                end
                1: begin
                    wait (dut.eth_tx_rst === 1'b1);
                    wait (dut.eth_tx_rst === 1'b0);
                end
                default: begin
                    wait (dut.sdram_rst === 1'b1);
                    wait (dut.sdram_rst === 1'b0);
                end
            endcase
        end
    endtask

    // ------------------------------------------------------------------------
    // Loss of one monitored clock
    // ------------------------------------------------------------------------
    task clock_stop;
        input integer which;
        begin
            $display("%0t clock %0d stopped", $time, which);
            if (which == 4)
                fe_running = 1'b0;
            else
                rxc_running[which] = 1'b0;
            wait (dut.clock_lost[which] === 1'b1);
            #(1000.0);
            if (which == 4)
                check(dut.fe_rst === 1'b1, "fe reset while the forwarded clock is lost");
            else
                check(dut.eth_rx_rst[which] === 1'b1, "eth_rx reset while its RXC is lost");

            if (which == 4)
                fe_running = 1'b1;
            else
                rxc_running[which] = 1'b1;
            wait (dut.clock_lost[which] === 1'b0);
            if (which == 4)
                wait (dut.fe_rst === 1'b0);
            else
                wait (dut.eth_rx_rst[which] === 1'b0);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    integer which;

    initial begin
        wait (dut.core_locked === 1'b1 && dut.eth_locked === 1'b1 && dut.sdram_locked === 1'b1);
        wait (dut.reg_rst === 1'b0);
        access_after("power-up");

        // MDC and MDIO driven once
        crate.write(REG_MDIO_COMMAND, {1'b0, 1'b0, 5'd1, 5'd0, 16'h1140});
        #(20000.0);

        for (which = 0; which < 3; which = which + 1) begin
            pll_reset(which);
            access_after(which == 0 ? "core and reg" : which == 1 ? "eth_tx" : "sdram");
        end

        for (which = 0; which < 5; which = which + 1) begin
            clock_stop(which);
            access_after(which == 4 ? "fe" : "eth_rx");
        end

        #(5000.0);
        fourstate_monitor.report;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
