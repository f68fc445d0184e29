// ============================================================================
// eth_mac_timing.v  Register harness for timing one MAC
// ============================================================================

module eth_mac_timing (
    input  wire       core_clk,
    input  wire       eth_tx_clk,
    input  wire       eth_tx_clk90,
    input  wire       harness_rst,
    input  wire       serial_in,
    output reg        fold_out,

    input  wire       rgmii_rxc,
    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd
);

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_rst;
    wire eth_tx_rst;
    wire eth_rx_rst;

    reset_sync core_reset   (.clk(core_clk),   .arst_in(harness_rst), .rst(core_rst));
    reset_sync eth_tx_reset (.clk(eth_tx_clk), .arst_in(harness_rst), .rst(eth_tx_rst));
    reset_sync eth_rx_reset (.clk(rgmii_rxc),  .arst_in(harness_rst), .rst(eth_rx_rst));

    // ========================================================================
    // Core-side stimulus
    // ========================================================================

    // configuration shift register
    reg [191:0] config_chain;

    always @(posedge core_clk)
        config_chain <= {config_chain[190:0], serial_in};

    // The serial input also enters the LFSR, so synthesis cannot treat the
    // sequence from reset as known and fold the transmit bus into constants.
    reg [79:0] lfsr;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            lfsr <= 80'h1;
        else
            lfsr <= {lfsr[78:0], lfsr[79] ^ lfsr[78] ^ lfsr[42] ^ lfsr[41] ^ serial_in};

    // ========================================================================
    // MAC
    // ========================================================================

    wire        tx_ready;
    wire        ctrl_valid;
    wire [1:0]  ctrl_type;
    wire        ctrl_class;
    wire [7:0]  ctrl_conn;
    wire [15:0] ctrl_value;
    wire [15:0] ctrl_incarnation;
    wire        ctrl_parity;
    wire        ev_ecc_corrected;
    wire        ev_ecc_uncorrectable;
    wire        ev_scrub_wrap;
    wire [7:0]  ev_counts;

    eth_mac #(
        .PORT (0)
    ) mac (
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .eth_tx_clk           (eth_tx_clk),
        .eth_tx_clk90         (eth_tx_clk90),
        .eth_tx_rst           (eth_tx_rst),
        .eth_rx_clk           (rgmii_rxc),
        .eth_rx_rst           (eth_rx_rst),
        .rgmii_txc            (rgmii_txc),
        .rgmii_tx_ctl         (rgmii_tx_ctl),
        .rgmii_txd            (rgmii_txd),
        .rgmii_rx_ctl         (rgmii_rx_ctl),
        .rgmii_rxd            (rgmii_rxd),
        .cfg_local_mac        (config_chain[191:144]),
        .cfg_remote_mac       (config_chain[143:96]),
        .cfg_local_ip         (config_chain[95:64]),
        .cfg_remote_ip        (config_chain[63:32]),
        .cfg_local_udp        (config_chain[31:16]),
        .cfg_remote_udp       (config_chain[15:0]),
        .tx_valid             (lfsr[0]),
        .tx_ready             (tx_ready),
        .tx_data              (lfsr[79:16]),
        .tx_first             (lfsr[1]),
        .tx_last              (lfsr[2]),
        .tx_count             (lfsr[6:3]),
        .tx_poison            (lfsr[7] & lfsr[8]),
        .ctrl_valid           (ctrl_valid),
        .ctrl_ready           (lfsr[9]),
        .ctrl_type            (ctrl_type),
        .ctrl_class           (ctrl_class),
        .ctrl_conn            (ctrl_conn),
        .ctrl_value           (ctrl_value),
        .ctrl_incarnation     (ctrl_incarnation),
        .ctrl_parity          (ctrl_parity),
        .scrub_tick           (lfsr[10] & lfsr[11] & lfsr[12]),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
        .ev_scrub_wrap        (ev_scrub_wrap),
        .ev_counts            (ev_counts)
    );

    // ========================================================================
    // Output fold
    // ========================================================================

    // The outputs are registered once before the fold, as a consumer in the
    // core would take them, so the fold tree is not timed as part of the MAC.
    reg [56:0] outputs;

    always @(posedge core_clk) begin
        outputs  <= {tx_ready, ctrl_valid, ctrl_type, ctrl_class, ctrl_conn, ctrl_value,
                     ctrl_incarnation, ctrl_parity, ev_ecc_corrected, ev_ecc_uncorrectable,
                     ev_scrub_wrap, ev_counts};
        fold_out <= ^outputs;
    end

endmodule
