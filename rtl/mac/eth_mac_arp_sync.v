// ============================================================================
// eth_mac_arp_sync.v  ARP request handshake from eth_rx to eth_tx
// ============================================================================

module eth_mac_arp_sync (
    input  wire eth_rx_clk,
    input  wire rx_core_rst,
    input  wire rx_request,
    output wire rx_busy,

    input  wire eth_tx_clk,
    input  wire tx_core_rst,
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
    // A core reset returns the port addresses that the request was matched
    // against to their reset values, so each side ends an open request on its
    // own clock, and a reply that has not started is never sent.
    wire asking = ^request;

    assign rx_busy = asking || request != done_sync;

    always @(posedge eth_rx_clk) begin
        done_meta <= done;
        done_sync <= done_meta;
        if (rx_request || (asking && (request == done_sync || rx_core_rst)))
            request <= {request[0], !request[1]};
    end

    // transmit side
    // A closed request is copied back at once, but not while a reply is on
    // the wire, whose end then copies it. During a core reset the request in
    // hand is copied back as if answered, because RXC can stop with the
    // oscillator and leave the receiver unable to close it. tx_core_rst is
    // held for at least three eth_tx cycles after the clock returns, so the
    // count has passed both synchronizer stages before the copy ends.
    wire wanted = ^request_sync;

    assign tx_pending = wanted && request_sync != done && !tx_core_rst;

    always @(posedge eth_tx_clk) begin
        request_meta <= request;
        request_sync <= request_meta;
        if (tx_done || (!tx_replying && (!wanted || tx_core_rst)))
            done <= request_sync;
    end

endmodule
