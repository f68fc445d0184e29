// ============================================================================
// eth_mac_config_sync.v  Port configuration into both MAC clocks
// ============================================================================

module eth_mac_config_sync (
    input  wire         core_clk,
    input  wire         core_tx_rst,
    input  wire         core_rx_rst,
    input  wire [191:0] core_config,

    output reg  [191:0] held,

    input  wire         eth_tx_clk,
    input  wire         tx_link_rst,
    input  wire         tx_release,
    output wire         tx_open,

    input  wire         eth_rx_clk,
    input  wire         rx_link_rst,
    output reg          rx_loaded,
    output reg  [95:0]  rx_config
);

    // Each link is reset from both of its ends, so no stale request survives
    // a reset of either. The receive register keeps its value through every
    // reset, and its loaded flag is cleared by the link reset, because after
    // a core reset the copy no longer holds the port addresses.

    // ========================================================================
    // Core side
    // ========================================================================

    // One held copy serves both links. It is reloaded only when every link
    // that is out of reset has taken the last one, and the configuration is
    // offered again after every load.
    reg          tx_request;
    reg          rx_request;
    reg          tx_acknowledge;
    reg          rx_acknowledge;
    wire         tx_acknowledge_sync;
    wire         rx_acknowledge_sync;

    wire tx_idle = core_tx_rst || tx_request == tx_acknowledge_sync;
    wire rx_idle = core_rx_rst || rx_request == rx_acknowledge_sync;
    wire load    = tx_idle && rx_idle;

    always @(posedge core_clk)
        if (load)
            held <= core_config;

    always @(posedge core_clk or posedge core_tx_rst)
        if (core_tx_rst)
            tx_request <= 1'b0;
        else if (load)
            tx_request <= !tx_request;

    always @(posedge core_clk or posedge core_rx_rst)
        if (core_rx_rst)
            rx_request <= 1'b0;
        else if (load)
            rx_request <= !rx_request;

    sync_bit tx_acknowledge_crossing (
        .clk (core_clk),
        .rst (core_tx_rst),
        .d   (tx_acknowledge),
        .q   (tx_acknowledge_sync)
    );

    sync_bit rx_acknowledge_crossing (
        .clk (core_clk),
        .rst (core_rx_rst),
        .d   (rx_acknowledge),
        .q   (rx_acknowledge_sync)
    );

    // ========================================================================
    // Transmit side
    // ========================================================================

    // The transmitter reads the held copy in place while the request is open,
    // and acknowledges it only once it has stopped reading. The copy changes
    // at least two core cycles after the acknowledge toggles, so the last
    // read may share the cycle of the toggle.
    wire tx_request_sync;

    sync_bit tx_request_crossing (
        .clk (eth_tx_clk),
        .rst (tx_link_rst),
        .d   (tx_request),
        .q   (tx_request_sync)
    );

    always @(posedge eth_tx_clk or posedge tx_link_rst)
        if (tx_link_rst)
            tx_acknowledge <= 1'b0;
        else if (tx_release)
            tx_acknowledge <= tx_request_sync;

    assign tx_open = tx_request_sync != tx_acknowledge;

    // ========================================================================
    // Receive side
    // ========================================================================

    reg  rx_valid;
    wire rx_request_sync;

    sync_bit rx_request_crossing (
        .clk (eth_rx_clk),
        .rst (rx_link_rst),
        .d   (rx_request),
        .q   (rx_request_sync)
    );

    always @(posedge eth_rx_clk or posedge rx_link_rst)
        if (rx_link_rst) begin
            rx_acknowledge <= 1'b0;
            rx_valid       <= 1'b0;
        end else begin
            rx_acknowledge <= rx_request_sync;
            rx_valid       <= rx_request_sync != rx_acknowledge;
        end

    // local MAC, local IPv4 address and local UDP port
    always @(posedge eth_rx_clk)
        if (rx_valid)
            rx_config <= {held[191:144], held[95:64], held[31:16]};

    always @(posedge eth_rx_clk or posedge rx_link_rst)
        if (rx_link_rst)
            rx_loaded <= 1'b0;
        else if (rx_valid)
            rx_loaded <= 1'b1;

endmodule
