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
    // transmitter reads them there. The receiver steps a three-bit Gray
    // count, which crosses like a FIFO pointer, and the transmitter copies
    // back the count that it answered or found closed. A count of odd parity
    // asks for a reply, and the step after it closes the request. Neither
    // count has a reset, so a reset of eth_rx or eth_tx alone never drops an
    // open request or frees the fields under a reply in progress.
    reg [2:0] request = 3'b000;
    reg [2:0] answer  = 3'b000;
    reg [2:0] done    = 3'b000;
    reg [2:0] replied = 3'b000;

    (* async_reg = "true" *) reg [2:0] request_meta = 3'b000;
    (* async_reg = "true" *) reg [2:0] request_sync = 3'b000;
    (* async_reg = "true" *) reg       reset_meta   = 1'b0;
    (* async_reg = "true" *) reg       reset_sync   = 1'b0;
    (* async_reg = "true" *) reg [2:0] done_meta    = 3'b000;
    (* async_reg = "true" *) reg [2:0] done_sync    = 3'b000;

    function [2:0] to_binary;
        input [2:0] gray;
        to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
    endfunction

    function [2:0] to_gray;
        input [2:0] binary;
        to_gray = binary ^ (binary >> 1);
    endfunction

    // receive side
    // A core reset returns the port addresses to their reset values, so the
    // receiver closes an open request in the first eth_rx cycle of the
    // reset. The reset is released at least one cycle later, so the close
    // and the release cross in that order.
    // A closed request frees the sender fields, because its reply has ended
    // or will not start, so the next request need not wait for the copy of
    // the close. The count runs at most four steps ahead of the copy, which
    // keeps the distance unambiguous in three bits.
    wire       asking = ^request;
    wire [2:0] ahead  = to_binary(request) - to_binary(done_sync);

    assign rx_busy = asking || ahead > 3'd2;

    always @(posedge eth_rx_clk) begin
        done_meta <= done;
        done_sync <= done_meta;
        if (rx_request || (asking && (request == done_sync || rx_core_rst)))
            request <= to_gray(to_binary(request) + 3'd1);
    end

    // transmit side
    // No reply starts while the receiver's core reset is seen, because RXC
    // can stop with the oscillator and leave a request of the earlier
    // addresses open until the receiver closes it. A reply answers the count
    // that it started on, since a later request can open while it is on the
    // wire. A closed request is answered at once, but not while a reply is
    // on the wire.
    // The answer can move several steps at once, while the receiver may
    // already ask on a later count, so the crossing copy follows it one Gray
    // step per cycle and never shows a mix of two counts.
    wire wanted = ^request_sync;

    assign tx_pending = wanted && request_sync != answer && !reset_sync;

    always @(posedge eth_tx_clk) begin
        request_meta <= request;
        request_sync <= request_meta;
        reset_meta   <= rx_core_rst;
        reset_sync   <= reset_meta;
        if (!tx_replying)
            replied <= request_sync;
        if (tx_done)
            answer <= replied;
        else if (!tx_replying && !wanted)
            answer <= request_sync;
        if (done != answer)
            done <= to_gray(to_binary(done) + 3'd1);
    end

endmodule
