// ============================================================================
// eth_mac_arp_sync.v  ARP request handshake from eth_rx to eth_tx
// ============================================================================

module eth_mac_arp_sync (
    input  wire eth_rx_clk,
    input  wire rx_request,
    output wire rx_busy,

    input  wire eth_tx_clk,
    output wire tx_pending,
    input  wire tx_done
);

    // The receiver holds the sender fields while a request is open, and the
    // transmitter reads them there. Neither toggle nor chain has a reset, so
    // a reset of one side alone never drops an open request or frees the
    // fields under a reply in progress.
    reg request = 1'b0;
    reg done    = 1'b0;

    (* async_reg = "true" *) reg [1:0] request_chain = 2'b00;
    (* async_reg = "true" *) reg [1:0] done_chain    = 2'b00;

    // receive side
    always @(posedge eth_rx_clk) begin
        done_chain <= {done_chain[0], done};
        if (rx_request)
            request <= !request;
    end

    assign rx_busy = request != done_chain[1];

    // transmit side
    always @(posedge eth_tx_clk) begin
        request_chain <= {request_chain[0], request};
        if (tx_done)
            done <= !done;
    end

    assign tx_pending = request_chain[1] != done;

endmodule
