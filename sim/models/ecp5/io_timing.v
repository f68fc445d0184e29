// ============================================================================
// io_timing.v  Pin timing figures of the simulation models
// ============================================================================

`timescale 1ns / 1ps

module io_timing ();

    // ------------------------------------------------------------------------
    // Device, Trellis timing database, speed grade 8 (cells.json), ns
    // ------------------------------------------------------------------------

    // IOLOGIC:MODE=ODDRX1F, CLK to IOLDO
    localparam real ODDR_CLK_TO_Q_MIN   = 0.739;
    localparam real ODDR_CLK_TO_Q_MAX   = 0.743;

    // IOLOGIC:MODE=IDDRX1F, DI to rising CLK (applied to the falling edge too)
    localparam real IDDR_SETUP          = 0.305;
    localparam real IDDR_HOLD           = 0.197;

    // PIO:IOTYPE=LVCMOS33, PADDO to PAD, PAD to PADDI
    localparam real LVCMOS33_OUT_MIN    = 1.819;
    localparam real LVCMOS33_OUT_MAX    = 2.193;
    localparam real LVCMOS33_IN_MIN     = 0.921;
    localparam real LVCMOS33_IN_MAX     = 0.970;

    // PIO:IOTYPE=LVCMOS25, PADDO to PAD, PAD to PADDI
    localparam real LVCMOS25_OUT_MIN    = 1.736;
    localparam real LVCMOS25_OUT_MAX    = 1.766;
    localparam real LVCMOS25_IN_MIN     = 0.826;
    localparam real LVCMOS25_IN_MAX     = 0.876;

    // ------------------------------------------------------------------------
    // Device, assumed
    // ------------------------------------------------------------------------

    // PADDI of a PCLK pin to the CLK of an IOLOGIC over the primary network.
    // The database has no figure for it, and nextpnr times each such pip
    // with its fixed 50 ps placeholder, so the range is assumed.
    localparam real PCLK_NETWORK_MIN    = 1.5;
    localparam real PCLK_NETWORK_MAX    = 2.5;

    // The outputs of one PLL reach their cells with equal insertion delay
    // (assumed), so the PLL clocks of the models carry none.

    // ------------------------------------------------------------------------
    // Board, assumed, every trace
    // ------------------------------------------------------------------------
    localparam real BOARD_MIN           = 0.0;
    localparam real BOARD_MAX           = 0.5;

    // ------------------------------------------------------------------------
    // SDRAM part, assumed, at its pins
    // ------------------------------------------------------------------------

    // access time and output hold from the rising clock
    localparam real SDRAM_T_AC          = 5.4;
    localparam real SDRAM_T_OH          = 2.7;

    // data and command setup and hold, usual figures of a 100 MHz part
    localparam real SDRAM_T_DS          = 1.5;
    localparam real SDRAM_T_DH          = 0.8;
    localparam real SDRAM_T_CMS         = 1.5;
    localparam real SDRAM_T_CMH         = 0.8;

    // ------------------------------------------------------------------------
    // RGMII PHY, assumed, at the FPGA pins for receive, its own for transmit
    // ------------------------------------------------------------------------

    // RXD and RX_CTL valid this long before and after each RXC edge, with
    // the clock delay inside the PHY
    localparam real RGMII_RX_VALID      = 1.2;

    // TXD and TX_CTL setup and hold about each TXC edge
    localparam real RGMII_TX_SETUP      = 1.0;
    localparam real RGMII_TX_HOLD       = 1.0;

    // ------------------------------------------------------------------------
    // Path figures of the models
    // ------------------------------------------------------------------------

    // A path that can carry a clock takes its max delay with clean edges.
    // Every check at a receiver widens its window by the min-to-max spread
    // of the clock and data paths that feed it, so one run covers the
    // intersection of all corners. The output cells, pads and traces of the
    // SDRAM are applied by the SDRAM model for the whole bus, the RGMII ones
    // by the testbench, since the RTL leaves those pads to inferred buffers.
    localparam real SDRAM_OUT_MAX       = ODDR_CLK_TO_Q_MAX + LVCMOS33_OUT_MAX + BOARD_MAX;
    localparam real SDRAM_RETURN_MIN    = BOARD_MIN + LVCMOS33_IN_MIN;
    localparam real SDRAM_RETURN_MAX    = BOARD_MAX + LVCMOS33_IN_MAX;
    localparam real SDRAM_LAUNCH_SPREAD = (ODDR_CLK_TO_Q_MAX - ODDR_CLK_TO_Q_MIN) +
                                          (LVCMOS33_OUT_MAX - LVCMOS33_OUT_MIN) +
                                          (BOARD_MAX - BOARD_MIN);

    localparam real RGMII_OUT_MAX       = ODDR_CLK_TO_Q_MAX + LVCMOS25_OUT_MAX + BOARD_MAX;
    localparam real RGMII_LAUNCH_SPREAD = (ODDR_CLK_TO_Q_MAX - ODDR_CLK_TO_Q_MIN) +
                                          (LVCMOS25_OUT_MAX - LVCMOS25_OUT_MIN) +
                                          (BOARD_MAX - BOARD_MIN);
    localparam real RXC_INSERTION_MAX   = LVCMOS25_IN_MAX + PCLK_NETWORK_MAX;
    localparam real RXC_SPREAD          = (LVCMOS25_IN_MAX - LVCMOS25_IN_MIN) +
                                          (PCLK_NETWORK_MAX - PCLK_NETWORK_MIN);

    // ------------------------------------------------------------------------
    // Noise grid
    // ------------------------------------------------------------------------

    // Invalid data toggles on a common 0.5 ns grid, inside the 0.502 ns
    // setup and hold window of an IDDRX1F, so a capture anywhere in an
    // invalid window sees a change. A common grid rather than steps of each
    // lane's own keeps the number of time steps, and the run time, low. The
    // grid is offset from whole nanoseconds so that no grid point falls on a
    // PLL clock edge, which the IDDRX1F model would take as a zero-delay
    // change.
    localparam real NOISE_GRID        = 0.5;
    localparam real NOISE_GRID_OFFSET = 0.137;

    // time to the next grid point, never below 1 ps after rounding
    function real noise_step;
        input dummy;
        begin
            noise_step = ($rtoi(($realtime - NOISE_GRID_OFFSET) / NOISE_GRID) + 1) * NOISE_GRID +
                         NOISE_GRID_OFFSET - $realtime;
            if (noise_step < 0.0015)
                noise_step = noise_step + NOISE_GRID;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Zero-delay comparison
    // ------------------------------------------------------------------------

    // +zero_io_delays drops the cell, pad, board and clock network delays,
    // and the setup and hold checks of the IDDRX1F cells with them. The part
    // figures of the SDRAM and the PHY stay. +zero_io_delays=sdram or
    // +zero_io_delays=rgmii drops the path delays of one interface only.
    reg           zero;
    reg           zero_sdram;
    reg           zero_rgmii;
    reg [8*8-1:0] interface_name;

    initial begin
        interface_name = "";
        if ($value$plusargs("zero_io_delays=%s", interface_name)) begin
            zero       = 1'b0;
            zero_sdram = interface_name == "sdram";
            zero_rgmii = interface_name == "rgmii";
        end else begin
            zero       = $test$plusargs("zero_io_delays");
            zero_sdram = zero;
            zero_rgmii = zero;
        end
    end

endmodule
