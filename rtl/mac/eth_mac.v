// ============================================================================
// eth_mac.v  RGMII MAC with IPv4/UDP framing and ARP reply
// ============================================================================

module eth_mac #(
    parameter PORT = 0
) (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        eth_tx_clk,
    input  wire        eth_tx_clk90,
    input  wire        eth_tx_rst,
    input  wire        eth_rx_clk,
    input  wire        eth_rx_rst,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,

    input  wire [47:0] cfg_local_mac,
    input  wire [47:0] cfg_remote_mac,
    input  wire [31:0] cfg_local_ip,
    input  wire [31:0] cfg_remote_ip,
    input  wire [15:0] cfg_local_udp,
    input  wire [15:0] cfg_remote_udp,

    input  wire        tx_valid,
    output wire        tx_ready,
    input  wire [63:0] tx_data,
    input  wire        tx_first,
    input  wire        tx_last,
    input  wire [3:0]  tx_count,
    input  wire        tx_poison,

    output reg         ctrl_valid,
    input  wire        ctrl_ready,
    output reg  [1:0]  ctrl_type,
    output reg         ctrl_class,
    output reg  [7:0]  ctrl_conn,
    output reg  [15:0] ctrl_value,
    output reg  [15:0] ctrl_incarnation,
    output reg         ctrl_parity,

    input  wire        scrub_tick,
    output wire        ev_ecc_corrected,
    output wire        ev_ecc_uncorrectable,
    output reg         ev_scrub_wrap,
    output wire [7:0]  ev_counts
);

    // ========================================================================
    // Link resets
    // ========================================================================

    // The link between core and each MAC clock is reset from both ends, in
    // each of its two clocks. The configuration crossing and the event
    // bridge of a link share its synchronizers.
    wire core_tx_rst;
    wire core_rx_rst;
    wire tx_link_rst;
    wire rx_link_rst;

    reset_sync core_tx_reset (
        .clk     (core_clk),
        .arst_in (core_rst | eth_tx_rst),
        .rst     (core_tx_rst)
    );

    reset_sync core_rx_reset (
        .clk     (core_clk),
        .arst_in (core_rst | eth_rx_rst),
        .rst     (core_rx_rst)
    );

    reset_sync tx_link_reset (
        .clk     (eth_tx_clk),
        .arst_in (core_rst | eth_tx_rst),
        .rst     (tx_link_rst)
    );

    reset_sync rx_link_reset (
        .clk     (eth_rx_clk),
        .arst_in (core_rst | eth_rx_rst),
        .rst     (rx_link_rst)
    );

    // core reset alone, for the ARP handshake
    wire rx_core_rst;

    reset_sync rx_core_reset (
        .clk     (eth_rx_clk),
        .arst_in (core_rst),
        .rst     (rx_core_rst)
    );

    // ========================================================================
    // Configuration crossings
    // ========================================================================

    // The configuration is offered again after every transfer. The
    // transmitter reads the held copy while its window is open, and the
    // receiver keeps its own copy through a reset of another domain.
    wire [191:0] held_config;
    wire         tx_config_open;
    wire         tx_config_release;
    wire         rx_config_loaded;
    wire [95:0]  rx_config;

    eth_mac_config_sync config_sync (
        .core_clk    (core_clk),
        .core_tx_rst (core_tx_rst),
        .core_rx_rst (core_rx_rst),
        .core_config ({cfg_local_mac, cfg_remote_mac, cfg_local_ip, cfg_remote_ip,
                       cfg_local_udp, cfg_remote_udp}),
        .held        (held_config),
        .eth_tx_clk  (eth_tx_clk),
        .tx_link_rst (tx_link_rst),
        .tx_release  (tx_config_release),
        .tx_open     (tx_config_open),
        .eth_rx_clk  (eth_rx_clk),
        .rx_link_rst (rx_link_rst),
        .rx_loaded   (rx_config_loaded),
        .rx_config   (rx_config)
    );

    // ========================================================================
    // Transmit FIFO, core to eth_tx
    // ========================================================================

    reg  [10:0] tx_length;
    reg         tx_poisoned;

    wire [10:0] frame_length   = (tx_first ? 11'd0 : tx_length) + {7'd0, tx_count};
    wire        frame_poisoned = (!tx_first && tx_poisoned) || tx_poison;
    wire        tx_take        = tx_valid && tx_ready;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            tx_length   <= 11'd0;
            tx_poisoned <= 1'b0;
        end else if (tx_take) begin
            tx_length   <= tx_last ? 11'd0 : frame_length;
            tx_poisoned <= !tx_last && frame_poisoned;
        end

    wire        payload_valid;
    wire        payload_ready;
    wire [63:0] payload_data;
    wire        payload_first;
    wire        payload_last;
    wire [3:0]  payload_count;
    wire [11:0] payload_meta;
    wire        payload_error;
    wire        tx_fifo_write_error;
    wire        tx_fifo_pointer_error;
    wire        tx_fifo_corrected;
    wire        tx_fifo_uncorrectable;
    wire        tx_fifo_scrub_wrap;

    frame_fifo_async #(
        .ADDR_WIDTH      (9),
        .META_WIDTH      (12)
    ) tx_fifo (
        .wr_clk            (core_clk),
        .wr_rst            (core_rst),
        .in_valid          (tx_valid),
        .in_ready          (tx_ready),
        .in_data           (tx_data),
        .in_first          (tx_first),
        .in_last           (tx_last),
        .in_count          (tx_count),
        .in_meta           ({frame_poisoned, frame_length}),
        .in_drop           (1'b0),
        .in_abort          (1'b0),
        .in_pointer_error  (tx_fifo_write_error),
        .rd_clk            (eth_tx_clk),
        .rd_rst            (eth_tx_rst),
        .out_valid         (payload_valid),
        .out_ready         (payload_ready),
        .out_data          (payload_data),
        .out_first         (payload_first),
        .out_last          (payload_last),
        .out_count         (payload_count),
        .out_meta          (payload_meta),
        .out_error         (payload_error),
        .out_pending       (),
        .out_meta_error    (),
        .pointer_error     (tx_fifo_pointer_error),
        .ecc_corrected     (tx_fifo_corrected),
        .ecc_uncorrectable (tx_fifo_uncorrectable),
        .scrub_wrap        (tx_fifo_scrub_wrap)
    );

    // ========================================================================
    // Transmitter
    // ========================================================================

    wire        arp_pending;
    wire        arp_replying;
    wire [79:0] arp_data;
    wire        tx_frame_sent;
    wire        tx_arp_sent;

    eth_mac_tx transmitter (
        .eth_tx_clk     (eth_tx_clk),
        .eth_tx_clk90   (eth_tx_clk90),
        .eth_tx_rst     (eth_tx_rst),
        .rgmii_txc      (rgmii_txc),
        .rgmii_tx_ctl   (rgmii_tx_ctl),
        .rgmii_txd      (rgmii_txd),
        .cfg_open       (tx_config_open),
        .cfg_release    (tx_config_release),
        .cfg_local_mac  (held_config[191:144]),
        .cfg_remote_mac (held_config[143:96]),
        .cfg_local_ip   (held_config[95:64]),
        .cfg_remote_ip  (held_config[63:32]),
        .cfg_local_udp  (held_config[31:16]),
        .cfg_remote_udp (held_config[15:0]),
        .payload_valid  (payload_valid),
        .payload_ready  (payload_ready),
        .payload_data   (payload_data),
        .payload_first  (payload_first),
        .payload_last   (payload_last),
        .payload_count  (payload_count),
        .payload_meta   (payload_meta),
        .payload_error  (payload_error),
        .arp_pending    (arp_pending),
        .arp_replying   (arp_replying),
        .arp_data       (arp_data),
        .ev_frame_sent  (tx_frame_sent),
        .ev_arp_sent    (tx_arp_sent)
    );

    // ========================================================================
    // Receiver
    // ========================================================================

    wire        record_valid;
    wire        record_ready;
    wire [63:0] record_data;
    wire        record_first;
    wire        record_last;
    wire        record_abort;
    wire        arp_request;
    wire        arp_busy;
    wire        rx_frame_good;
    wire        rx_fcs_error;
    wire        rx_control;
    wire        rx_dropped;
    wire        rx_overflow;

    eth_mac_rx receiver (
        .eth_rx_clk    (eth_rx_clk),
        .eth_rx_rst    (eth_rx_rst),
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rgmii_rxd     (rgmii_rxd),
        .cfg_loaded    (rx_config_loaded),
        .cfg_local_mac (rx_config[95:48]),
        .cfg_local_ip  (rx_config[47:16]),
        .cfg_local_udp (rx_config[15:0]),
        .record_valid  (record_valid),
        .record_ready  (record_ready),
        .record_data   (record_data),
        .record_first  (record_first),
        .record_last   (record_last),
        .record_abort  (record_abort),
        .arp_request   (arp_request),
        .arp_busy      (arp_busy),
        .arp_data      (arp_data),
        .ev_frame_good (rx_frame_good),
        .ev_fcs_error  (rx_fcs_error),
        .ev_control    (rx_control),
        .ev_dropped    (rx_dropped),
        .ev_overflow   (rx_overflow)
    );

    // The reply reads the sender fields from the receiver, which holds them
    // until the handshake returns.
    eth_mac_arp_sync arp_sync (
        .eth_rx_clk  (eth_rx_clk),
        .rx_core_rst (rx_core_rst),
        .rx_request  (arp_request),
        .rx_busy     (arp_busy),
        .eth_tx_clk  (eth_tx_clk),
        .tx_replying (arp_replying),
        .tx_pending  (arp_pending),
        .tx_done     (tx_arp_sent)
    );

    // ========================================================================
    // Receive FIFO, eth_rx to core
    // ========================================================================

    wire        rx_fifo_valid;
    wire        rx_fifo_ready;
    wire [44:0] record;
    wire        record_double;
    wire        rx_fifo_write_error;
    wire        rx_fifo_pointer_error;
    wire        rx_fifo_corrected;
    wire        rx_fifo_uncorrectable;
    wire        rx_fifo_scrub_wrap;

    // The engine serves control records ahead of new packets, so the depth
    // is held to 256 records, which it clears within the staging cover.
    record_fifo_async #(
        .WIDTH      (45),
        .ADDR_WIDTH (8)
    ) rx_fifo (
        .wr_clk            (eth_rx_clk),
        .wr_rst            (eth_rx_rst),
        .in_valid          (record_valid),
        .in_ready          (record_ready),
        .in_data           (record_data[44:0]),
        .in_first          (record_first),
        .in_last           (record_last),
        .in_abort          (record_abort),
        .in_pointer_error  (rx_fifo_write_error),
        .rd_clk            (core_clk),
        .rd_rst            (core_rst),
        .out_valid         (rx_fifo_valid),
        .out_ready         (rx_fifo_ready),
        .out_data          (record),
        .out_error         (record_double),
        .pointer_error     (rx_fifo_pointer_error),
        .ecc_corrected     (rx_fifo_corrected),
        .ecc_uncorrectable (rx_fifo_uncorrectable),
        .scrub_wrap        (rx_fifo_scrub_wrap)
    );

    // ========================================================================
    // Control records to the engine
    // ========================================================================

    // A record word is {parity, bad, type, class, connection, value,
    // incarnation}, and the FIFO flags a word with a double error.
    wire record_parity = ^record;
    wire record_take   = rx_fifo_valid && rx_fifo_ready;
    wire record_reject = record[43] || record_double || record_parity;

    assign rx_fifo_ready = !ctrl_valid || ctrl_ready;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            ctrl_valid <= 1'b0;
        else if (rx_fifo_ready)
            ctrl_valid <= rx_fifo_valid && !record_reject;

    // The parity of an accepted record equals that of its fields, since
    // its bad flag is clear and its word parity is even. The fields load
    // only with an accepted record, because on an idle port the FIFO output
    // follows scrub words, and an upset of ctrl_valid would then offer a
    // record of a rejected frame.
    always @(posedge core_clk)
        if (record_take && !record_reject) begin
            ctrl_type        <= record[42:41];
            ctrl_class       <= record[40];
            ctrl_conn        <= record[39:32];
            ctrl_value       <= record[31:16];
            ctrl_incarnation <= record[15:0];
            ctrl_parity      <= record[44];
        end

    // ========================================================================
    // Events
    // ========================================================================

    wire [4:0] tx_events;
    wire [5:0] rx_events;

    // Frames sent, ARP replies and scrub passes come at most once in 84
    // cycles, so their lanes hold a single pending flag.
    eth_mac_event_bridge #(
        .COUNT (5),
        .RARE  (5'b10011)
    ) tx_event_bridge (
        .src_clk      (eth_tx_clk),
        .src_side_rst (tx_link_rst),
        .src_event    ({tx_fifo_scrub_wrap, tx_fifo_uncorrectable | tx_fifo_pointer_error,
                        tx_fifo_corrected, tx_arp_sent, tx_frame_sent}),
        .dst_clk      (core_clk),
        .dst_side_rst (core_tx_rst),
        .dst_event    (tx_events)
    );

    eth_mac_event_bridge #(.COUNT(6)) rx_event_bridge (
        .src_clk      (eth_rx_clk),
        .src_side_rst (rx_link_rst),
        .src_event    ({rx_fifo_write_error, rx_overflow, rx_dropped, rx_control,
                        rx_fcs_error, rx_frame_good}),
        .dst_clk      (core_clk),
        .dst_side_rst (core_rx_rst),
        .dst_event    (rx_events)
    );

    assign ev_counts = {record_take && record_reject, rx_events[4:0], tx_events[1:0]};

    // A parity error without a FIFO double error comes from an upset
    // between the receiver and the FIFO encoder or after the FIFO decoder.
    assign ev_ecc_corrected     = tx_events[2] | rx_fifo_corrected;
    assign ev_ecc_uncorrectable = tx_events[3] | rx_events[5] | rx_fifo_uncorrectable |
                                  rx_fifo_pointer_error | tx_fifo_write_error |
                                  (record_take && record_parity && !record_double);

    // A scrub pass counts once both FIFOs have been covered
    reg  tx_wrapped;
    reg  rx_wrapped;
    wire tx_covered = tx_wrapped || tx_events[4];
    wire rx_covered = rx_wrapped || rx_fifo_scrub_wrap;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            tx_wrapped    <= 1'b0;
            rx_wrapped    <= 1'b0;
            ev_scrub_wrap <= 1'b0;
        end else begin
            ev_scrub_wrap <= tx_covered && rx_covered;
            tx_wrapped    <= tx_covered && !rx_covered;
            rx_wrapped    <= rx_covered && !tx_covered;
        end

endmodule
