// ============================================================================
// fourstate_monitor.v  Unknown values on the top-level outputs
// ============================================================================

`timescale 1ns / 1ps

`ifndef FOURSTATE_DUT
`define FOURSTATE_DUT tb_readout_top.dut
`endif

module fourstate_monitor;

    // clock cycles of a group between the end of its resets and its first check
    localparam integer SETTLE_CYCLES = 16;
    localparam real    SAMPLE_DELAY  = 0.2;

    // ========================================================================
    // Output groups
    // ========================================================================
    // The pad model of DQ and CB turns an unknown enable into Z, so the
    // enable is read at the pin register and the data only while it drives.
    wire [23:0] rgmii_pins = {`FOURSTATE_DUT.rgmii_txc, `FOURSTATE_DUT.rgmii_tx_ctl, `FOURSTATE_DUT.rgmii_txd};

    wire [25:0] sdram0_pins = {`FOURSTATE_DUT.sdram0_clk, `FOURSTATE_DUT.sdram0_cke, `FOURSTATE_DUT.sdram0_cs_n,
                               `FOURSTATE_DUT.sdram0_ras_n, `FOURSTATE_DUT.sdram0_cas_n, `FOURSTATE_DUT.sdram0_we_n,
                               `FOURSTATE_DUT.sdram0_ba, `FOURSTATE_DUT.sdram0_a, `FOURSTATE_DUT.sdram0_dqm};
    wire        sdram0_release = `FOURSTATE_DUT.sdram0.pads.release_pipe[1];
    wire [39:0] sdram0_drive   = `FOURSTATE_DUT.sdram0.pads.lane_pins_out;

    wire [25:0] sdram1_pins = {`FOURSTATE_DUT.sdram1_clk, `FOURSTATE_DUT.sdram1_cke, `FOURSTATE_DUT.sdram1_cs_n,
                               `FOURSTATE_DUT.sdram1_ras_n, `FOURSTATE_DUT.sdram1_cas_n, `FOURSTATE_DUT.sdram1_we_n,
                               `FOURSTATE_DUT.sdram1_ba, `FOURSTATE_DUT.sdram1_a, `FOURSTATE_DUT.sdram1_dqm};
    wire        sdram1_release = `FOURSTATE_DUT.sdram1.pads.release_pipe[1];
    wire [39:0] sdram1_drive   = `FOURSTATE_DUT.sdram1.pads.lane_pins_out;

    wire [8:0]  board_pins = {`FOURSTATE_DUT.mdc, `FOURSTATE_DUT.phy_rst_n, `FOURSTATE_DUT.spi_miso,
                              `FOURSTATE_DUT.wdog_reload_n, `FOURSTATE_DUT.led, `FOURSTATE_DUT.mdio_oe};
    wire        mdio_drive = `FOURSTATE_DUT.mdio_out;

    // ========================================================================
    // Resets and clocks per group
    // ========================================================================
    // An unknown reset counts as asserted.
    wire rgmii_reset = (`FOURSTATE_DUT.eth_tx_rst !== 1'b0) || (`FOURSTATE_DUT.core_rst !== 1'b0);
    wire sdram_reset = (`FOURSTATE_DUT.sdram_rst !== 1'b0) || (`FOURSTATE_DUT.core_rst !== 1'b0);
    wire board_reset = (`FOURSTATE_DUT.reg_rst !== 1'b0);

    wire rgmii_clock = `FOURSTATE_DUT.eth_tx_clk;
    wire sdram_clock = `FOURSTATE_DUT.sdram_clk;
    wire board_clock = `FOURSTATE_DUT.reg_clk;

    reg [7:0] rgmii_settle;
    reg [7:0] sdram_settle;
    reg [7:0] board_settle;

    initial begin
        rgmii_settle = 8'd0;
        sdram_settle = 8'd0;
        board_settle = 8'd0;
    end

    always @(posedge rgmii_clock or posedge rgmii_reset)
        if (rgmii_reset)
            rgmii_settle <= 8'd0;
        else if (rgmii_settle != SETTLE_CYCLES)
            rgmii_settle <= rgmii_settle + 8'd1;

    always @(posedge sdram_clock or posedge sdram_reset)
        if (sdram_reset)
            sdram_settle <= 8'd0;
        else if (sdram_settle != SETTLE_CYCLES)
            sdram_settle <= sdram_settle + 8'd1;

    always @(posedge board_clock or posedge board_reset)
        if (board_reset)
            board_settle <= 8'd0;
        else if (board_settle != SETTLE_CYCLES)
            board_settle <= board_settle + 8'd1;

    wire rgmii_checked = !rgmii_reset && rgmii_settle == SETTLE_CYCLES;
    wire sdram_checked = !sdram_reset && sdram_settle == SETTLE_CYCLES;
    wire board_checked = !board_reset && board_settle == SETTLE_CYCLES;

    // ========================================================================
    // Checks on both edges of each group clock
    // ========================================================================
    integer rgmii_samples;
    integer sdram_samples;
    integer board_samples;
    integer driven_samples;
    integer unknowns;
    integer settles;
    reg     stop_on_unknown;

    initial begin
        rgmii_samples   = 0;
        sdram_samples   = 0;
        board_samples   = 0;
        driven_samples  = 0;
        unknowns        = 0;
        settles         = 0;
        stop_on_unknown = $test$plusargs("stop_on_unknown");
    end

    task unknown;
        input [8*16-1:0] group;
        input [63:0]     value;
        begin
            unknowns = unknowns + 1;
            if (unknowns <= 20)
                $display("%0t FOURSTATE unknown group=%0s value=%b", $time, group, value);
            if (stop_on_unknown) begin
                report;
                $finish;
            end
        end
    endtask

    always @(rgmii_clock) begin
        #(SAMPLE_DELAY);
        if (rgmii_checked) begin
            rgmii_samples = rgmii_samples + 1;
            if (^rgmii_pins === 1'bx)
                unknown("rgmii", rgmii_pins);
        end
    end

    always @(sdram_clock) begin
        #(SAMPLE_DELAY);
        if (sdram_checked) begin
            sdram_samples = sdram_samples + 1;
            if (sdram0_release === 1'b0 || sdram1_release === 1'b0)
                driven_samples = driven_samples + 1;
            if (^{sdram0_pins, sdram0_release} === 1'bx || (sdram0_release === 1'b0 && ^sdram0_drive === 1'bx))
                unknown("sdram0", {sdram0_release, sdram0_pins});
            if (^{sdram1_pins, sdram1_release} === 1'bx || (sdram1_release === 1'b0 && ^sdram1_drive === 1'bx))
                unknown("sdram1", {sdram1_release, sdram1_pins});
        end
    end

    always @(board_clock) begin
        #(SAMPLE_DELAY);
        if (board_checked) begin
            board_samples = board_samples + 1;
            if (board_pins[0] === 1'b1)
                driven_samples = driven_samples + 1;
            if (^board_pins === 1'bx || (board_pins[0] === 1'b1 && mdio_drive !== 1'b0 && mdio_drive !== 1'b1))
                unknown("board", {mdio_drive, board_pins});
        end
    end

    // ========================================================================
    // Reset ends and progress
    // ========================================================================
    always @(posedge rgmii_checked) begin
        settles = settles + 1;
        $display("%0t FOURSTATE checking rgmii", $time);
    end

    always @(posedge sdram_checked) begin
        settles = settles + 1;
        $display("%0t FOURSTATE checking sdram", $time);
    end

    always @(posedge board_checked) begin
        settles = settles + 1;
        $display("%0t FOURSTATE checking board", $time);
    end

    task report;
        begin
            $display("%0t FOURSTATE samples rgmii=%0d sdram=%0d board=%0d driven=%0d settles=%0d unknowns=%0d",
                     $time, rgmii_samples, sdram_samples, board_samples, driven_samples, settles, unknowns);
            $fflush;
        end
    endtask

    initial
        forever begin
            #(10000.0);
            report;
        end

    // ========================================================================
    // Injected unknowns
    // ========================================================================
    // +inject_unknown=<target> forces one driver of an output to X for 1 us,
    // starting +inject_at_us after time zero, to show that the check fires.
    reg [8*24-1:0] inject_target;
    integer        inject_at_us;

    initial begin
        inject_target = "";
        inject_at_us  = 20;
        if ($value$plusargs("inject_at_us=%d", inject_at_us)) ;
        if ($value$plusargs("inject_unknown=%s", inject_target)) begin
            #(inject_at_us * 1000.0);
            $display("%0t FOURSTATE injecting %0s", $time, inject_target);
            case (inject_target)
                "mac_tx_enable":    force `FOURSTATE_DUT.port[1].mac.transmitter.tx_en = 1'bx;
                "sdram_dq_release": force `FOURSTATE_DUT.sdram1.pads.release_pipe = 2'bxx;
                "mdio_enable":      force `FOURSTATE_DUT.mdio_oe = 1'bx;
                default: begin
                    $display("FOURSTATE unknown injection target %0s", inject_target);
                    $finish;
                end
            endcase
            #(1000.0);
            case (inject_target)
                "mac_tx_enable":    release `FOURSTATE_DUT.port[1].mac.transmitter.tx_en;
                "sdram_dq_release": release `FOURSTATE_DUT.sdram1.pads.release_pipe;
                default:            release `FOURSTATE_DUT.mdio_oe;
            endcase
        end
    end

endmodule
