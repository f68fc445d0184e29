// ============================================================================
// eth_mac_arp_sync.v  ARP request handshake from eth_rx to eth_tx
// ============================================================================

module eth_mac_arp_sync (
    input  wire eth_rx_clk,
    input  wire rx_core_rst,
    input  wire rx_request,
    output wire rx_busy,

    input  wire eth_tx_clk,
    input  wire tx_open,
    input  wire tx_current,
    input  wire tx_replying,
    output wire tx_pending,
    input  wire tx_done
);

    // The receiver holds the sender fields while a request is open, and the
    // transmitter reads them there. The receiver steps a two-bit Gray count,
    // which crosses like a FIFO pointer, and the transmitter copies it back
    // once it has acted on it. A count of odd parity asks for a reply, and
    // the step after it closes the request once the reply is done. Neither
    // count has a reset, so a reset of eth_rx or eth_tx alone never drops an
    // open request or frees the fields under a reply in progress.
    reg [1:0] request = 2'b00;
    reg [1:0] done    = 2'b00;

    (* async_reg = "true" *) reg [1:0] request_meta = 2'b00;
    (* async_reg = "true" *) reg [1:0] request_sync = 2'b00;
    (* async_reg = "true" *) reg [1:0] done_meta    = 2'b00;
    (* async_reg = "true" *) reg [1:0] done_sync    = 2'b00;

    // receive side
    // A core reset returns the port addresses to their reset values, so the
    // receiver closes an open request on its own clock once RXC runs.
    wire asking = ^request;

    assign rx_busy = asking || request != done_sync;

    always @(posedge eth_rx_clk) begin
        done_meta <= done;
        done_sync <= done_meta;
        if (rx_request || (asking && (request == done_sync || rx_core_rst)))
            request <= {request[0], !request[1]};
    end

    // transmit side
    // The request carries the core reset count of the addresses that it was
    // matched against. While the held copy is open, a request whose count
    // differs from the copy's is copied back unanswered, because a core
    // reset has come since, and the eth_tx clock may have been stopped
    // through all of it. A closed request is copied back at once, but not
    // while a reply is on the wire, whose end then copies it.
    wire wanted = ^request_sync;
    wire stale  = tx_open && !tx_current;

    assign tx_pending = wanted && request_sync != done && !stale;

    always @(posedge eth_tx_clk) begin
        request_meta <= request;
        request_sync <= request_meta;
        if (tx_done || (!tx_replying && (!wanted || stale)))
            done <= request_sync;
    end

endmodule
