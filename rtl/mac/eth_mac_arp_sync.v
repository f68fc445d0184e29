// ============================================================================
// eth_mac_arp_sync.v  ARP request handshake from eth_rx to eth_tx
// ============================================================================

module eth_mac_arp_sync (
    input  wire eth_rx_clk,
    input  wire rx_core_rst,
    input  wire rx_request,
    output wire rx_busy,

    input  wire eth_tx_clk,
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
    (* async_reg = "true" *) reg       reset_meta   = 1'b0;
    (* async_reg = "true" *) reg       reset_sync   = 1'b0;
    (* async_reg = "true" *) reg [1:0] done_meta    = 2'b00;
    (* async_reg = "true" *) reg [1:0] done_sync    = 2'b00;

    // receive side
    // A core reset returns the port addresses to their reset values, so the
    // receiver closes an open request in the first eth_rx cycle of the
    // reset. The reset is released at least one cycle later, so the close
    // and the release cross in that order, one bit at a time.
    wire asking = ^request;

    assign rx_busy = asking || request != done_sync;

    always @(posedge eth_rx_clk) begin
        done_meta <= done;
        done_sync <= done_meta;
        if (rx_request || (asking && (request == done_sync || rx_core_rst)))
            request <= {request[0], !request[1]};
    end

    // transmit side
    // No reply starts while the receiver's core reset is seen, because RXC
    // can stop with the oscillator and leave a request of the earlier
    // addresses open until the receiver closes it. A closed request is
    // copied back at once, but not while a reply is on the wire, whose end
    // then copies it.
    wire wanted = ^request_sync;

    assign tx_pending = wanted && request_sync != done && !reset_sync;

    always @(posedge eth_tx_clk) begin
        request_meta <= request;
        request_sync <= request_meta;
        reset_meta   <= rx_core_rst;
        reset_sync   <= reset_meta;
        if (tx_done || (!tx_replying && !wanted))
            done <= request_sync;
    end

endmodule
