// ============================================================================
// readout_top.v  Readout transport endpoint top level
// ============================================================================

module readout_top #(
    parameter CLOCK_WINDOW_CYCLES   = 100,
    parameter CLOCK_PRESENT_WINDOWS = 50,
    parameter WDOG_UNIT_CYCLES      = 1024
) (
    input  wire        osc_25m,

    // RGMII, shared management
    output wire [3:0]  rgmii_txc,
    output wire [3:0]  rgmii_tx_ctl,
    output wire [15:0] rgmii_txd,
    input  wire [3:0]  rgmii_rxc,
    input  wire [3:0]  rgmii_rx_ctl,
    input  wire [15:0] rgmii_rxd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_rst_n,

    // front-end links, LVDS
    input  wire        fe_clk_p,
    input  wire [7:0]  fe_link_p,

    // SDRAM channel 0
    output wire        sdram0_clk,
    output wire        sdram0_cke,
    output wire        sdram0_cs_n,
    output wire        sdram0_ras_n,
    output wire        sdram0_cas_n,
    output wire        sdram0_we_n,
    output wire [1:0]  sdram0_ba,
    output wire [12:0] sdram0_a,
    output wire [4:0]  sdram0_dqm,
    inout  wire [31:0] sdram0_dq,
    inout  wire [7:0]  sdram0_cb,

    // SDRAM channel 1
    output wire        sdram1_clk,
    output wire        sdram1_cke,
    output wire        sdram1_cs_n,
    output wire        sdram1_ras_n,
    output wire        sdram1_cas_n,
    output wire        sdram1_we_n,
    output wire [1:0]  sdram1_ba,
    output wire [12:0] sdram1_a,
    output wire [4:0]  sdram1_dqm,
    inout  wire [31:0] sdram1_dq,
    inout  wire [7:0]  sdram1_cb,

    // crate controller and board
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        wdog_reload_n,
    output wire [3:0]  led
);

    localparam PORTS    = 4;
    localparam LINKS    = 8;
    localparam CMD_BITS = 72;
    localparam CFG_BITS = 26;
    localparam GROUPS   = 22;

    // ========================================================================
    // Clocks
    // ========================================================================
    wire core_clk;
    wire reg_clk;
    wire core_locked;
    wire eth_tx_clk;
    wire eth_tx_clk90;
    wire eth_locked;
    wire sdram_clk;
    wire sdram_capture_clk;
    wire sdram_locked;
    wire fe_eclk;
    wire fe_clk;
    wire wdog_clk;
    wire reg_clk_pll;
    wire eth_tx_clk90_pll;
    wire sdram_capture_clk_pll;
    wire wdog_clk_oscillator;

    // Only the eight low primary clocks reach block RAM clock pins, and
    // nextpnr hands them out in the order it routes the clocks. The clocks it
    // promotes itself are routed first, so the eight clocks that drive block
    // RAMs (core, eth_tx, fe, sdram and the four RXCs) are left to it, and the
    // four clocks below, which reach only flip-flops and I/O cells, get their
    // buffers here and are routed after them. The oscillator reaches the
    // lower-left PLL on its dedicated input and the two far PLLs on general
    // routing, because all sixteen primary clocks would otherwise be needed.
    DCCA reg_clk_buffer (
        .CLKI (reg_clk_pll),
        .CE   (1'b1),
        .CLKO (reg_clk)
    );

    DCCA eth_tx_clk90_buffer (
        .CLKI (eth_tx_clk90_pll),
        .CE   (1'b1),
        .CLKO (eth_tx_clk90)
    );

    DCCA sdram_capture_clk_buffer (
        .CLKI (sdram_capture_clk_pll),
        .CE   (1'b1),
        .CLKO (sdram_capture_clk)
    );

    DCCA wdog_clk_buffer (
        .CLKI (wdog_clk_oscillator),
        .CE   (1'b1),
        .CLKO (wdog_clk)
    );

    // core PLL, 25 MHz on its dedicated input, VCO 450 MHz
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    (* FREQUENCY_PIN_CLKOS = "50" *)
    EHXPLLL #(
        .CLKI_DIV     (5),
        .CLKFB_DIV    (18),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (2),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOS_DIV    (9),
        .CLKOS_CPHASE (2),
        .CLKOS_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) core_pll (
        .CLKI         (osc_25m),
        .CLKFB        (core_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (core_clk),
        .CLKOS        (reg_clk_pll),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (core_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Ethernet PLL, VCO 625 MHz; CLKOS lags by 2 ns (90 degrees) for TXC
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (5),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (2),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOS_DIV    (5),
        .CLKOS_CPHASE (3),
        .CLKOS_FPHASE (2),
        .CLKOS_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) eth_pll (
        .CLKI         (osc_25m),
        .CLKFB        (eth_tx_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (eth_tx_clk),
        .CLKOS        (eth_tx_clk90_pll),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (eth_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // SDRAM PLL, VCO 600 MHz; the capture clock lags by 7.5 ns (270 degrees)
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "100" *)
    (* FREQUENCY_PIN_CLKOS = "100" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (4),
        .CLKOP_DIV    (6),
        .CLKOP_CPHASE (2),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        // Capture clock 4.5 VCO periods behind. The phase comes from the
        // pin budget of the read data, and the controller's capture latency
        // is set for it.
        .CLKOS_DIV    (6),
        .CLKOS_CPHASE (6),
        .CLKOS_FPHASE (4),
        .CLKOS_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) sdram_pll (
        .CLKI         (osc_25m),
        .CLKFB        (sdram_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (sdram_clk),
        .CLKOS        (sdram_capture_clk_pll),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (sdram_locked),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // watchdog oscillator, 310 MHz / 128
    OSCG #(
        .DIV (128)
    ) wdog_oscillator (
        .OSC (wdog_clk_oscillator)
    );

    // front-end edge clock and its divided word clock
    ECLKSYNCB fe_eclk_sync (
        .ECLKI (fe_clk_p),
        .STOP  (1'b0),
        .ECLKO (fe_eclk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) fe_divider (
        .CLKI    (fe_eclk),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (fe_clk)
    );

    // ========================================================================
    // Resets
    // ========================================================================
    wire [2:0]       core_rst_tmr;
    wire             core_rst;
    wire             reg_rst;
    wire [2:0]       reg_rst_tmr;
    wire             eth_tx_rst;
    wire [PORTS-1:0] eth_rx_rst;
    wire             fe_rst;
    wire             sdram_rst;
    wire [4:0]       clock_lost;
    wire [14:0]      clock_lost_tmr;

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : core_reset
            (* keep_hierarchy *)
            reset_sync sync (
                .clk     (core_clk),
                .arst_in (!core_locked),
                .rst     (core_rst_tmr[i])
            );
        end
    endgenerate

    vote3 core_reset_voter (
        .a (core_rst_tmr[0]),
        .b (core_rst_tmr[1]),
        .c (core_rst_tmr[2]),
        .y (core_rst)
    );

    reset_sync reg_reset (
        .clk     (reg_clk),
        .arst_in (!core_locked),
        .rst     (reg_rst)
    );

    // the clock-loss flags have one reset per copy
    generate
        for (i = 0; i < 3; i = i + 1) begin : reg_reset_copy
            (* keep_hierarchy *)
            reset_sync sync (
                .clk     (reg_clk),
                .arst_in (!core_locked),
                .rst     (reg_rst_tmr[i])
            );
        end
    endgenerate

    reset_sync eth_tx_reset (
        .clk     (eth_tx_clk),
        .arst_in (!eth_locked),
        .rst     (eth_tx_rst)
    );

    // A lost RXC holds its own receiver in reset until it has been back 100 us.
    generate
        for (i = 0; i < PORTS; i = i + 1) begin : eth_rx_reset
            reset_sync sync (
                .clk     (rgmii_rxc[i]),
                .arst_in (clock_lost[i]),
                .rst     (eth_rx_rst[i])
            );
        end
    endgenerate

    reset_sync fe_reset (
        .clk     (fe_clk),
        .arst_in (clock_lost[4]),
        .rst     (fe_rst)
    );

    reset_sync sdram_reset (
        .clk     (sdram_clk),
        .arst_in (!sdram_locked),
        .rst     (sdram_rst)
    );

    // ========================================================================
    // Register side
    // ========================================================================
    wire        bus_valid;
    wire        bus_write;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    wire [31:0] bus_rdata;
    wire        core_req_valid;
    wire        core_req_ready;
    wire        core_req_write;
    wire [15:0] core_req_addr;
    wire [31:0] core_req_wdata;
    wire        core_resp_valid;
    wire [31:0] core_resp_rdata;
    wire [39:0] clock_count;
    wire        wdog_expired;
    wire        wdog_kick;
    wire        wdog_timeout_write;
    wire [15:0] wdog_timeout;
    wire        mdio_start;
    wire        mdio_read;
    wire [4:0]  mdio_phy;
    wire [4:0]  mdio_register;
    wire [15:0] mdio_wdata;
    wire        mdio_busy;
    wire [15:0] mdio_rdata;
    wire        mdio_out;
    wire        mdio_oe;
    wire        phy_reset;

    spi_slave spi (
        .reg_clk   (reg_clk),
        .reg_rst   (reg_rst),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .bus_valid (bus_valid),
        .bus_write (bus_write),
        .bus_addr  (bus_addr),
        .bus_wdata (bus_wdata),
        .bus_rdata (bus_rdata)
    );

    regbus registers (
        .reg_clk            (reg_clk),
        .reg_rst            (reg_rst),
        .bus_valid          (bus_valid),
        .bus_write          (bus_write),
        .bus_addr           (bus_addr),
        .bus_wdata          (bus_wdata),
        .bus_rdata          (bus_rdata),
        .core_valid         (core_req_valid),
        .core_ready         (core_req_ready),
        .core_write         (core_req_write),
        .core_addr          (core_req_addr),
        .core_wdata         (core_req_wdata),
        .core_resp_valid    (core_resp_valid),
        .core_resp_rdata    (core_resp_rdata),
        .pll_locked         ({sdram_locked, eth_locked, core_locked}),
        .clock_present      (~clock_lost),
        .clock_count        (clock_count),
        .wdog_expired       (wdog_expired),
        .wdog_kick          (wdog_kick),
        .wdog_timeout_write (wdog_timeout_write),
        .wdog_timeout       (wdog_timeout),
        .mdio_start         (mdio_start),
        .mdio_read          (mdio_read),
        .mdio_phy           (mdio_phy),
        .mdio_register      (mdio_register),
        .mdio_wdata         (mdio_wdata),
        .mdio_busy          (mdio_busy),
        .mdio_rdata         (mdio_rdata),
        .phy_reset          (phy_reset)
    );

    mdio_master management (
        .reg_clk  (reg_clk),
        .reg_rst  (reg_rst),
        .start    (mdio_start),
        .read     (mdio_read),
        .phy      (mdio_phy),
        .register (mdio_register),
        .wdata    (mdio_wdata),
        .busy     (mdio_busy),
        .rdata    (mdio_rdata),
        .mdc      (mdc),
        .mdio_out (mdio_out),
        .mdio_oe  (mdio_oe),
        .mdio_in  (mdio)
    );

    assign mdio      = mdio_oe ? mdio_out : 1'bz;
    assign phy_rst_n = !(phy_reset || reg_rst);

    watchdog #(
        .UNIT_CYCLES (WDOG_UNIT_CYCLES)
    ) wdog (
        .wdog_clk      (wdog_clk),
        .reg_clk       (reg_clk),
        .reg_rst       (reg_rst),
        .kick          (wdog_kick),
        .timeout_write (wdog_timeout_write),
        .timeout       (wdog_timeout),
        .expired_reg   (wdog_expired),
        .reload_n      (wdog_reload_n)
    );

    clock_monitor #(
        .CLOCKS          (5),
        .WINDOW_CYCLES   (CLOCK_WINDOW_CYCLES),
        .PRESENT_WINDOWS (CLOCK_PRESENT_WINDOWS)
    ) clocks (
        .reg_clk       (reg_clk),
        .reg_rst_tmr   (reg_rst_tmr),
        .monitored_clk ({fe_clk, rgmii_rxc}),
        .lost_tmr      (clock_lost_tmr),
        .lost          (clock_lost),
        .edge_count    (clock_count)
    );

    assign led = {!clock_lost[4], sdram_locked, eth_locked, core_locked};

    // ========================================================================
    // Core registers and scrubber
    // ========================================================================
    wire [48*PORTS-1:0]          cfg_local_mac;
    wire [48*PORTS-1:0]          cfg_remote_mac;
    wire [32*PORTS-1:0]          cfg_local_ip;
    wire [32*PORTS-1:0]          cfg_remote_ip;
    wire [16*PORTS-1:0]          cfg_local_udp;
    wire [16*PORTS-1:0]          cfg_remote_udp;
    wire [16*PORTS-1:0]          cfg_flush_cycles;
    wire [7*LINKS-1:0]           cfg_delay;
    wire [3*PORTS-1:0]           cmd_valid_tmr;
    wire [3*CMD_BITS*PORTS-1:0]  cmd_data_tmr;
    wire [3*PORTS-1:0]           cmd_done_tmr;
    wire [6*PORTS-1:0]           cmd_result_tmr;
    wire [3*CFG_BITS*PORTS-1:0]  cfg_tmr;
    wire [3*PORTS-1:0]           port_down_tmr;
    wire [PORTS-1:0]             port_down;
    wire [5*LINKS-1:0]           link_events;
    wire [LINKS-1:0]             link_aligned;
    wire [16*PORTS-1:0]          engine_events;
    wire [8*PORTS-1:0]           datapath_events;
    wire [8*PORTS-1:0]           mac_events;
    wire [PORTS-1:0]             conn_reset_events;
    wire [7:0]                   scrub_address;
    wire [31:0]                  scrub_rdata;
    wire                         scrub_clear;
    wire [31:0]                  scrub_clear_mask;
    wire                         scrub_tick;
    wire [GROUPS-1:0]            ev_ecc_corrected;
    wire [GROUPS-1:0]            ev_ecc_uncorrectable;
    wire [GROUPS-1:0]            ev_scrub_wrap;
    wire [1:0]                   ev_poison_written;

    core_registers #(
        .PORTS    (PORTS),
        .LINKS    (LINKS),
        .CMD_BITS (CMD_BITS),
        .CFG_BITS (CFG_BITS)
    ) configuration (
        .core_clk          (core_clk),
        .core_rst_tmr      (core_rst_tmr),
        .reg_clk           (reg_clk),
        .reg_rst           (reg_rst),
        .req_valid         (core_req_valid),
        .req_ready         (core_req_ready),
        .req_write         (core_req_write),
        .req_addr          (core_req_addr),
        .req_wdata         (core_req_wdata),
        .resp_valid        (core_resp_valid),
        .resp_rdata        (core_resp_rdata),
        .cfg_local_mac     (cfg_local_mac),
        .cfg_remote_mac    (cfg_remote_mac),
        .cfg_local_ip      (cfg_local_ip),
        .cfg_remote_ip     (cfg_remote_ip),
        .cfg_local_udp     (cfg_local_udp),
        .cfg_remote_udp    (cfg_remote_udp),
        .cfg_flush_cycles  (cfg_flush_cycles),
        .cfg_delay         (cfg_delay),
        .cmd_valid_tmr     (cmd_valid_tmr),
        .cmd_data_tmr      (cmd_data_tmr),
        .cmd_done_tmr      (cmd_done_tmr),
        .cmd_result_tmr    (cmd_result_tmr),
        .cfg_tmr           (cfg_tmr),
        .clock_lost_tmr    (clock_lost_tmr[11:0]),
        .port_down_tmr     (port_down_tmr),
        .port_down         (port_down),
        .link_events       (link_events),
        .link_aligned      (link_aligned),
        .engine_events     (engine_events),
        .datapath_events   (datapath_events),
        .mac_events        (mac_events),
        .conn_reset_events (conn_reset_events),
        .scrub_address     (scrub_address),
        .scrub_rdata       (scrub_rdata),
        .scrub_clear       (scrub_clear),
        .scrub_clear_mask  (scrub_clear_mask)
    );

    scrubber #(
        .GROUPS (GROUPS)
    ) scrub (
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .scrub_tick           (scrub_tick),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
        .ev_scrub_wrap        (ev_scrub_wrap),
        .ev_poison_written    (ev_poison_written),
        .address              (scrub_address),
        .rdata                (scrub_rdata),
        .clear                (scrub_clear),
        .clear_mask           (scrub_clear_mask)
    );

    // ========================================================================
    // Front-end links
    // ========================================================================
    wire [LINKS-1:0]     frame_valid;
    wire [LINKS-1:0]     frame_ready;
    wire [64*LINKS-1:0]  frame_data;
    wire [LINKS-1:0]     frame_first;
    wire [LINKS-1:0]     frame_last;
    wire [4*LINKS-1:0]   frame_count;
    wire [8*LINKS-1:0]   frame_conn;
    wire [LINKS-1:0]     frame_class;
    wire [11*LINKS-1:0]  frame_length;
    wire [LINKS-1:0]     frame_error;

    generate
        for (i = 0; i < LINKS; i = i + 1) begin : link
            fe_link_receiver #(
                .LINK (i)
            ) receiver (
                .fe_eclk              (fe_eclk),
                .fe_clk               (fe_clk),
                .fe_rst               (fe_rst),
                .link_pad             (fe_link_p[i]),
                .core_clk             (core_clk),
                .core_rst             (core_rst),
                .cfg_delay            (cfg_delay[7*i +: 7]),
                .frame_valid          (frame_valid[i]),
                .frame_ready          (frame_ready[i]),
                .frame_data           (frame_data[64*i +: 64]),
                .frame_first          (frame_first[i]),
                .frame_last           (frame_last[i]),
                .frame_count          (frame_count[4*i +: 4]),
                .frame_conn           (frame_conn[8*i +: 8]),
                .frame_class          (frame_class[i]),
                .frame_length         (frame_length[11*i +: 11]),
                .frame_error          (frame_error[i]),
                .aligned              (link_aligned[i]),
                .ev_frame_ok          (link_events[5*i]),
                .ev_crc_error         (link_events[5*i + 1]),
                .ev_code_error        (link_events[5*i + 2]),
                .ev_overflow          (link_events[5*i + 3]),
                .ev_pointer_error     (link_events[5*i + 4]),
                .ev_ecc_corrected     (ev_ecc_corrected[i]),
                .ev_ecc_uncorrectable (ev_ecc_uncorrectable[i]),
                .ev_scrub_wrap        (ev_scrub_wrap[i])
            );
        end
    endgenerate

    // ========================================================================
    // Ports
    // ========================================================================
    // SDRAM side, one bundle per channel, port p at index p
    wire [2*PORTS-1:0]   sd_wr_valid;
    wire [2*PORTS-1:0]   sd_wr_ready;
    wire [64*PORTS-1:0]  sd_wr_data;
    wire [PORTS-1:0]     sd_wr_first;
    wire [PORTS-1:0]     sd_wr_last;
    wire [11*PORTS-1:0]  sd_wr_slot;
    wire [PORTS-1:0]     sd_wr_poison;
    wire [2*PORTS-1:0]   sd_rd_req_valid;
    wire [2*PORTS-1:0]   sd_rd_req_ready;
    wire [11*PORTS-1:0]  sd_rd_req_slot;
    wire [2*PORTS-1:0]   sd_rd_valid;
    wire [2*PORTS-1:0]   sd_rd_ready;
    wire [128*PORTS-1:0] sd_rd_data;
    wire [2*PORTS-1:0]   sd_rd_first;
    wire [2*PORTS-1:0]   sd_rd_last;
    wire [8*PORTS-1:0]   sd_rd_count;
    wire [2*PORTS-1:0]   sd_rd_error;

    // channel-major views for the controllers, channel c port p at c*PORTS + p
    wire [2*PORTS-1:0]   channel_wr_valid;
    wire [2*PORTS-1:0]   channel_wr_ready;
    wire [2*PORTS-1:0]   channel_rd_req_valid;
    wire [2*PORTS-1:0]   channel_rd_req_ready;
    wire [2*PORTS-1:0]   channel_rd_valid;
    wire [2*PORTS-1:0]   channel_rd_ready;
    wire [128*PORTS-1:0] channel_rd_data;
    wire [2*PORTS-1:0]   channel_rd_first;
    wire [2*PORTS-1:0]   channel_rd_last;
    wire [8*PORTS-1:0]   channel_rd_count;
    wire [2*PORTS-1:0]   channel_rd_error;

    genvar ch;
    generate
        for (i = 0; i < PORTS; i = i + 1) begin : port
            // packet builder to datapath
            wire        pkt_valid;
            wire        pkt_ready;
            wire [63:0] pkt_data;
            wire        pkt_first;
            wire        pkt_last;
            wire [3:0]  pkt_count;
            wire [7:0]  pkt_conn;
            wire        pkt_class;
            wire        pkt_error;

            // datapath and engine
            wire        new_valid;
            wire        new_ready;
            wire [7:0]  new_conn;
            wire        new_class;
            wire [10:0] new_length;
            wire        new_parity;
            wire        resp_valid;
            wire        resp_accept;
            wire [11:0] resp_slot;
            wire [15:0] resp_seq;
            wire [15:0] resp_order;
            wire [15:0] resp_incarnation;
            wire        rel_valid;
            wire        rel_ready;
            wire [11:0] rel_slot;
            wire [7:0]  rel_conn;
            wire        rel_class;
            wire [15:0] rel_seq;
            wire        rel_retransmit;
            wire        done_valid;
            wire [11:0] done_slot;
            wire        rd_error_valid;
            wire [11:0] rd_error_slot;
            wire        probe_valid;
            wire        probe_ready;
            wire [7:0]  probe_conn;
            wire [15:0] probe_incarnation;

            // MAC and engine
            wire        ctrl_valid;
            wire        ctrl_ready;
            wire [1:0]  ctrl_type;
            wire        ctrl_class;
            wire [7:0]  ctrl_conn;
            wire [15:0] ctrl_value;
            wire [15:0] ctrl_incarnation;
            wire        ctrl_parity;

            // datapath and MAC
            wire        tx_valid;
            wire        tx_ready;
            wire [63:0] tx_data;
            wire        tx_first;
            wire        tx_last;
            wire [3:0]  tx_count;
            wire        tx_poison;

            packet_builder builder (
                .core_clk         (core_clk),
                .core_rst         (core_rst),
                .cfg_flush_cycles (cfg_flush_cycles[16*i +: 16]),
                .a_frame_valid    (frame_valid[2*i]),
                .a_frame_ready    (frame_ready[2*i]),
                .a_frame_data     (frame_data[64*(2*i) +: 64]),
                .a_frame_first    (frame_first[2*i]),
                .a_frame_last     (frame_last[2*i]),
                .a_frame_count    (frame_count[4*(2*i) +: 4]),
                .a_frame_conn     (frame_conn[8*(2*i) +: 8]),
                .a_frame_class    (frame_class[2*i]),
                .a_frame_length   (frame_length[11*(2*i) +: 11]),
                .a_frame_error    (frame_error[2*i]),
                .b_frame_valid    (frame_valid[2*i+1]),
                .b_frame_ready    (frame_ready[2*i+1]),
                .b_frame_data     (frame_data[64*(2*i+1) +: 64]),
                .b_frame_first    (frame_first[2*i+1]),
                .b_frame_last     (frame_last[2*i+1]),
                .b_frame_count    (frame_count[4*(2*i+1) +: 4]),
                .b_frame_conn     (frame_conn[8*(2*i+1) +: 8]),
                .b_frame_class    (frame_class[2*i+1]),
                .b_frame_length   (frame_length[11*(2*i+1) +: 11]),
                .b_frame_error    (frame_error[2*i+1]),
                .pkt_valid        (pkt_valid),
                .pkt_ready        (pkt_ready),
                .pkt_data         (pkt_data),
                .pkt_first        (pkt_first),
                .pkt_last         (pkt_last),
                .pkt_count        (pkt_count),
                .pkt_conn         (pkt_conn),
                .pkt_class        (pkt_class),
                .pkt_error        (pkt_error)
            );

            port_datapath #(
                .PORT (i)
            ) datapath (
                .core_clk             (core_clk),
                .core_rst             (core_rst),
                .pkt_valid            (pkt_valid),
                .pkt_ready            (pkt_ready),
                .pkt_data             (pkt_data),
                .pkt_first            (pkt_first),
                .pkt_last             (pkt_last),
                .pkt_count            (pkt_count),
                .pkt_conn             (pkt_conn),
                .pkt_class            (pkt_class),
                .pkt_error            (pkt_error),
                .new_valid            (new_valid),
                .new_ready            (new_ready),
                .new_conn             (new_conn),
                .new_class            (new_class),
                .new_length           (new_length),
                .new_parity           (new_parity),
                .resp_valid           (resp_valid),
                .resp_accept          (resp_accept),
                .resp_slot            (resp_slot),
                .resp_seq             (resp_seq),
                .resp_order           (resp_order),
                .resp_incarnation     (resp_incarnation),
                .rel_valid            (rel_valid),
                .rel_ready            (rel_ready),
                .rel_slot             (rel_slot),
                .rel_conn             (rel_conn),
                .rel_class            (rel_class),
                .rel_seq              (rel_seq),
                .rel_retransmit       (rel_retransmit),
                .done_valid           (done_valid),
                .done_slot            (done_slot),
                .rd_error_valid       (rd_error_valid),
                .rd_error_slot        (rd_error_slot),
                .probe_valid          (probe_valid),
                .probe_ready          (probe_ready),
                .probe_conn           (probe_conn),
                .probe_incarnation    (probe_incarnation),
                .sd_wr_valid          (sd_wr_valid[2*i +: 2]),
                .sd_wr_ready          (sd_wr_ready[2*i +: 2]),
                .sd_wr_data           (sd_wr_data[64*i +: 64]),
                .sd_wr_first          (sd_wr_first[i]),
                .sd_wr_last           (sd_wr_last[i]),
                .sd_wr_slot           (sd_wr_slot[11*i +: 11]),
                .sd_wr_poison         (sd_wr_poison[i]),
                .sd_rd_req_valid      (sd_rd_req_valid[2*i +: 2]),
                .sd_rd_req_ready      (sd_rd_req_ready[2*i +: 2]),
                .sd_rd_req_slot       (sd_rd_req_slot[11*i +: 11]),
                .sd_rd_valid          (sd_rd_valid[2*i +: 2]),
                .sd_rd_ready          (sd_rd_ready[2*i +: 2]),
                .sd_rd_data           (sd_rd_data[128*i +: 128]),
                .sd_rd_first          (sd_rd_first[2*i +: 2]),
                .sd_rd_last           (sd_rd_last[2*i +: 2]),
                .sd_rd_count          (sd_rd_count[8*i +: 8]),
                .sd_rd_error          (sd_rd_error[2*i +: 2]),
                .tx_valid             (tx_valid),
                .tx_ready             (tx_ready),
                .tx_data              (tx_data),
                .tx_first             (tx_first),
                .tx_last              (tx_last),
                .tx_count             (tx_count),
                .tx_poison            (tx_poison),
                .port_down            (port_down[i]),
                .scrub_tick           (scrub_tick),
                .ev_ecc_corrected     (ev_ecc_corrected[12 + i]),
                .ev_ecc_uncorrectable (ev_ecc_uncorrectable[12 + i]),
                .ev_scrub_wrap        (ev_scrub_wrap[12 + i]),
                .ev_counts            (datapath_events[8*i +: 8])
            );

            transport_engine #(
                .PORT (i)
            ) engine (
                .core_clk             (core_clk),
                .core_rst_tmr         (core_rst_tmr),
                .new_valid            (new_valid),
                .new_ready            (new_ready),
                .new_conn             (new_conn),
                .new_class            (new_class),
                .new_length           (new_length),
                .new_parity           (new_parity),
                .resp_valid           (resp_valid),
                .resp_accept          (resp_accept),
                .resp_slot            (resp_slot),
                .resp_seq             (resp_seq),
                .resp_order           (resp_order),
                .resp_incarnation     (resp_incarnation),
                .ctrl_valid           (ctrl_valid),
                .ctrl_ready           (ctrl_ready),
                .ctrl_type            (ctrl_type),
                .ctrl_class           (ctrl_class),
                .ctrl_conn            (ctrl_conn),
                .ctrl_value           (ctrl_value),
                .ctrl_incarnation     (ctrl_incarnation),
                .ctrl_parity          (ctrl_parity),
                .rel_valid            (rel_valid),
                .rel_ready            (rel_ready),
                .rel_slot             (rel_slot),
                .rel_conn             (rel_conn),
                .rel_class            (rel_class),
                .rel_seq              (rel_seq),
                .rel_retransmit       (rel_retransmit),
                .done_valid           (done_valid),
                .done_slot            (done_slot),
                .rd_error_valid       (rd_error_valid),
                .rd_error_slot        (rd_error_slot),
                .probe_valid          (probe_valid),
                .probe_ready          (probe_ready),
                .probe_conn           (probe_conn),
                .probe_incarnation    (probe_incarnation),
                .cmd_valid_tmr        (cmd_valid_tmr[3*i +: 3]),
                .cmd_data_tmr         (cmd_data_tmr[3*CMD_BITS*i +: 3*CMD_BITS]),
                .cmd_done_tmr         (cmd_done_tmr[3*i +: 3]),
                .cmd_result_tmr       (cmd_result_tmr[6*i +: 6]),
                .cfg_tmr              (cfg_tmr[3*CFG_BITS*i +: 3*CFG_BITS]),
                .port_down_tmr        (port_down_tmr[3*i +: 3]),
                .scrub_tick           (scrub_tick),
                .ev_ecc_corrected     (ev_ecc_corrected[8 + i]),
                .ev_ecc_uncorrectable (ev_ecc_uncorrectable[8 + i]),
                .ev_scrub_wrap        (ev_scrub_wrap[8 + i]),
                .ev_conn_reset        (conn_reset_events[i]),
                .ev_counts            (engine_events[16*i +: 16])
            );

            eth_mac #(
                .PORT (i)
            ) mac (
                .core_clk             (core_clk),
                .core_rst             (core_rst),
                .eth_tx_clk           (eth_tx_clk),
                .eth_tx_clk90         (eth_tx_clk90),
                .eth_tx_rst           (eth_tx_rst),
                .eth_rx_clk           (rgmii_rxc[i]),
                .eth_rx_rst           (eth_rx_rst[i]),
                .rgmii_txc            (rgmii_txc[i]),
                .rgmii_tx_ctl         (rgmii_tx_ctl[i]),
                .rgmii_txd            (rgmii_txd[4*i +: 4]),
                .rgmii_rx_ctl         (rgmii_rx_ctl[i]),
                .rgmii_rxd            (rgmii_rxd[4*i +: 4]),
                .cfg_local_mac        (cfg_local_mac[48*i +: 48]),
                .cfg_remote_mac       (cfg_remote_mac[48*i +: 48]),
                .cfg_local_ip         (cfg_local_ip[32*i +: 32]),
                .cfg_remote_ip        (cfg_remote_ip[32*i +: 32]),
                .cfg_local_udp        (cfg_local_udp[16*i +: 16]),
                .cfg_remote_udp       (cfg_remote_udp[16*i +: 16]),
                .tx_valid             (tx_valid),
                .tx_ready             (tx_ready),
                .tx_data              (tx_data),
                .tx_first             (tx_first),
                .tx_last              (tx_last),
                .tx_count             (tx_count),
                .tx_poison            (tx_poison),
                .ctrl_valid           (ctrl_valid),
                .ctrl_ready           (ctrl_ready),
                .ctrl_type            (ctrl_type),
                .ctrl_class           (ctrl_class),
                .ctrl_conn            (ctrl_conn),
                .ctrl_value           (ctrl_value),
                .ctrl_incarnation     (ctrl_incarnation),
                .ctrl_parity          (ctrl_parity),
                .scrub_tick           (scrub_tick),
                .ev_ecc_corrected     (ev_ecc_corrected[16 + i]),
                .ev_ecc_uncorrectable (ev_ecc_uncorrectable[16 + i]),
                .ev_scrub_wrap        (ev_scrub_wrap[16 + i]),
                .ev_counts            (mac_events[8*i +: 8])
            );

            // port-major to channel-major
            for (ch = 0; ch < 2; ch = ch + 1) begin : channel_view
                assign channel_wr_valid[PORTS*ch + i]     = sd_wr_valid[2*i + ch];
                assign sd_wr_ready[2*i + ch]              = channel_wr_ready[PORTS*ch + i];
                assign channel_rd_req_valid[PORTS*ch + i] = sd_rd_req_valid[2*i + ch];
                assign sd_rd_req_ready[2*i + ch]          = channel_rd_req_ready[PORTS*ch + i];
                assign sd_rd_valid[2*i + ch]              = channel_rd_valid[PORTS*ch + i];
                assign channel_rd_ready[PORTS*ch + i]     = sd_rd_ready[2*i + ch];
                assign sd_rd_data[128*i + 64*ch +: 64]    = channel_rd_data[64*(PORTS*ch + i) +: 64];
                assign sd_rd_first[2*i + ch]              = channel_rd_first[PORTS*ch + i];
                assign sd_rd_last[2*i + ch]               = channel_rd_last[PORTS*ch + i];
                assign sd_rd_count[8*i + 4*ch +: 4]       = channel_rd_count[4*(PORTS*ch + i) +: 4];
                assign sd_rd_error[2*i + ch]              = channel_rd_error[PORTS*ch + i];
            end
        end
    endgenerate

    // ========================================================================
    // SDRAM channels
    // ========================================================================
    sdram_controller #(
        .CHANNEL (0)
    ) sdram0 (
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .sdram_clk            (sdram_clk),
        .sdram_capture_clk    (sdram_capture_clk),
        .sdram_rst            (sdram_rst),
        .wr_valid             (channel_wr_valid[0 +: PORTS]),
        .wr_ready             (channel_wr_ready[0 +: PORTS]),
        .wr_data              (sd_wr_data),
        .wr_first             (sd_wr_first),
        .wr_last              (sd_wr_last),
        .wr_slot              (sd_wr_slot),
        .wr_poison            (sd_wr_poison),
        .rd_req_valid         (channel_rd_req_valid[0 +: PORTS]),
        .rd_req_ready         (channel_rd_req_ready[0 +: PORTS]),
        .rd_req_slot          (sd_rd_req_slot),
        .rd_valid             (channel_rd_valid[0 +: PORTS]),
        .rd_ready             (channel_rd_ready[0 +: PORTS]),
        .rd_data              (channel_rd_data[0 +: 64*PORTS]),
        .rd_first             (channel_rd_first[0 +: PORTS]),
        .rd_last              (channel_rd_last[0 +: PORTS]),
        .rd_count             (channel_rd_count[0 +: 4*PORTS]),
        .rd_error             (channel_rd_error[0 +: PORTS]),
        .sdram_clk_pad        (sdram0_clk),
        .sdram_cke            (sdram0_cke),
        .sdram_cs_n           (sdram0_cs_n),
        .sdram_ras_n          (sdram0_ras_n),
        .sdram_cas_n          (sdram0_cas_n),
        .sdram_we_n           (sdram0_we_n),
        .sdram_ba             (sdram0_ba),
        .sdram_a              (sdram0_a),
        .sdram_dqm            (sdram0_dqm),
        .sdram_dq             (sdram0_dq),
        .sdram_cb             (sdram0_cb),
        .scrub_tick           (scrub_tick),
        .ev_ecc_corrected     (ev_ecc_corrected[20]),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable[20]),
        .ev_scrub_wrap        (ev_scrub_wrap[20]),
        .ev_poison_written    (ev_poison_written[0])
    );

    sdram_controller #(
        .CHANNEL (1)
    ) sdram1 (
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .sdram_clk            (sdram_clk),
        .sdram_capture_clk    (sdram_capture_clk),
        .sdram_rst            (sdram_rst),
        .wr_valid             (channel_wr_valid[PORTS +: PORTS]),
        .wr_ready             (channel_wr_ready[PORTS +: PORTS]),
        .wr_data              (sd_wr_data),
        .wr_first             (sd_wr_first),
        .wr_last              (sd_wr_last),
        .wr_slot              (sd_wr_slot),
        .wr_poison            (sd_wr_poison),
        .rd_req_valid         (channel_rd_req_valid[PORTS +: PORTS]),
        .rd_req_ready         (channel_rd_req_ready[PORTS +: PORTS]),
        .rd_req_slot          (sd_rd_req_slot),
        .rd_valid             (channel_rd_valid[PORTS +: PORTS]),
        .rd_ready             (channel_rd_ready[PORTS +: PORTS]),
        .rd_data              (channel_rd_data[64*PORTS +: 64*PORTS]),
        .rd_first             (channel_rd_first[PORTS +: PORTS]),
        .rd_last              (channel_rd_last[PORTS +: PORTS]),
        .rd_count             (channel_rd_count[4*PORTS +: 4*PORTS]),
        .rd_error             (channel_rd_error[PORTS +: PORTS]),
        .sdram_clk_pad        (sdram1_clk),
        .sdram_cke            (sdram1_cke),
        .sdram_cs_n           (sdram1_cs_n),
        .sdram_ras_n          (sdram1_ras_n),
        .sdram_cas_n          (sdram1_cas_n),
        .sdram_we_n           (sdram1_we_n),
        .sdram_ba             (sdram1_ba),
        .sdram_a              (sdram1_a),
        .sdram_dqm            (sdram1_dqm),
        .sdram_dq             (sdram1_dq),
        .sdram_cb             (sdram1_cb),
        .scrub_tick           (scrub_tick),
        .ev_ecc_corrected     (ev_ecc_corrected[21]),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable[21]),
        .ev_scrub_wrap        (ev_scrub_wrap[21]),
        .ev_poison_written    (ev_poison_written[1])
    );

endmodule
