// ============================================================================
// rgmii_phy.v  Behavioural RGMII PHY with a far-end peer port
// ============================================================================

`timescale 1ns / 1ps

module rgmii_phy #(
    parameter real    RX_PERIOD_NS = 8.0,
    parameter integer RX_PPM       = 0,
    parameter real    RX_PHASE_NS  = 0.0
) (
    input  wire        rgmii_txc,
    input  wire        rgmii_tx_ctl,
    input  wire [3:0]  rgmii_txd,
    output reg         rgmii_rxc,
    output wire        rgmii_rx_ctl,
    output wire [3:0]  rgmii_rxd,

    // frames sent by the MAC, changing on falling TXC, sampled on rising TXC
    output wire        peer_rx_clk,
    output reg         peer_rx_valid,
    output reg  [7:0]  peer_rx_byte,
    output reg         peer_rx_end,
    output reg         peer_rx_fcs_ok,
    output reg         peer_rx_preamble_ok,
    output reg         peer_rx_error,
    output reg  [15:0] peer_rx_length,
    output reg  [15:0] peer_rx_gap,

    // frames to the MAC, one byte per peer_tx_clk cycle once ready
    output wire        peer_tx_clk,
    input  wire        peer_tx_valid,
    output reg         peer_tx_ready,
    input  wire [7:0]  peer_tx_byte,
    input  wire        peer_tx_last,
    input  wire        peer_tx_bad_fcs
);

    function [31:0] crc_step;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        reg [31:0] c;
        begin
            c = crc ^ {24'h000000, data};
            for (i = 0; i < 8; i = i + 1)
                c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
            crc_step = c;
        end
    endfunction

    // ========================================================================
    // Receive clock, drifted and shifted
    // ========================================================================

    io_timing timing ();

    // RXC is delayed by a quarter period inside the PHY, so every edge sits
    // in the middle of its nibble. The nibble is held valid only for the
    // assumed window about each edge. Outside it every bit takes the
    // inverse of the last nibble, then, from the launch edge in the middle,
    // the inverse of the next, so it changes at both ends of the window and
    // the pad path downstream stays invalid throughout.
    reg       launch;
    reg       invalid;
    reg [4:0] noise;
    reg [7:0] line_byte;
    reg       line_dv;
    real      quarter;
    real      valid;

    initial begin
        launch     = 1'b0;
        invalid    = 1'b0;
        noise      = 5'd0;
        rgmii_rxc  = 1'b0;
        quarter    = RX_PERIOD_NS * (1.0 + RX_PPM * 1.0e-6) / 4.0;
        valid      = timing.RGMII_RX_VALID;
        #(RX_PHASE_NS);
        forever begin
            launch    = 1'b1;
            #(quarter - valid);
            invalid   = 1'b0;
            #(valid);
            rgmii_rxc = 1'b1;
            #(valid);
            invalid   = 1'b1;
            #(quarter - valid);
            launch    = 1'b0;
            #(quarter - valid);
            invalid   = 1'b0;
            #(valid);
            rgmii_rxc = 1'b0;
            #(valid);
            invalid   = 1'b1;
            #(quarter - valid);
        end
    end

    wire [4:0] nibble = {line_dv, launch ? line_byte[3:0] : line_byte[7:4]};

    always @(posedge invalid or nibble)
        if (invalid)
            noise = ~nibble;

    assign peer_tx_clk = launch;

    // ========================================================================
    // Peer to MAC
    // ========================================================================

    localparam [2:0] SEND_IDLE     = 3'd0,
                     SEND_PREAMBLE = 3'd1,
                     SEND_DATA     = 3'd2,
                     SEND_FCS      = 3'd3,
                     SEND_GAP      = 3'd4;

    reg [2:0]  send_state;
    reg [4:0]  send_count;
    reg [31:0] send_crc;
    reg        send_bad;

    initial begin
        send_state    = SEND_IDLE;
        send_count    = 5'd0;
        send_crc      = 32'hFFFFFFFF;
        send_bad      = 1'b0;
        line_byte     = 8'h00;
        line_dv       = 1'b0;
        peer_tx_ready = 1'b0;
    end

    assign rgmii_rxd    = invalid ? noise[3:0] : nibble[3:0];
    assign rgmii_rx_ctl = invalid ? noise[4] : nibble[4];

    always @(posedge launch) begin
        case (send_state)
            SEND_IDLE: begin
                line_dv   <= 1'b0;
                line_byte <= 8'h00;
                if (peer_tx_valid) begin
                    send_state <= SEND_PREAMBLE;
                    send_count <= 5'd1;
                    line_dv    <= 1'b1;
                    line_byte  <= 8'h55;
                end
            end

            SEND_PREAMBLE: begin
                line_dv    <= 1'b1;
                line_byte  <= (send_count == 5'd7) ? 8'hD5 : 8'h55;
                send_count <= send_count + 5'd1;
                if (send_count == 5'd7) begin
                    send_state    <= SEND_DATA;
                    send_crc      <= 32'hFFFFFFFF;
                    peer_tx_ready <= 1'b1;
                end
            end

            SEND_DATA: begin
                if (peer_tx_valid) begin
                    line_dv   <= 1'b1;
                    line_byte <= peer_tx_byte;
                    send_crc  <= crc_step(send_crc, peer_tx_byte);
                    if (peer_tx_last) begin
                        send_state    <= SEND_FCS;
                        send_count    <= 5'd0;
                        send_bad      <= peer_tx_bad_fcs;
                        peer_tx_ready <= 1'b0;
                    end
                end else begin
                    // Peer ran dry: the frame is cut short without an FCS
                    line_dv       <= 1'b0;
                    line_byte     <= 8'h00;
                    send_state    <= SEND_GAP;
                    send_count    <= 5'd0;
                    peer_tx_ready <= 1'b0;
                end
            end

            SEND_FCS: begin
                line_dv    <= 1'b1;
                line_byte  <= ~send_crc[8 * send_count[1:0] +: 8] ^ {7'd0, send_bad && send_count == 5'd0};
                send_count <= send_count + 5'd1;
                if (send_count == 5'd3) begin
                    send_state <= SEND_GAP;
                    send_count <= 5'd0;
                end
            end

            SEND_GAP: begin
                line_dv    <= 1'b0;
                line_byte  <= 8'h00;
                send_count <= send_count + 5'd1;
                if (send_count == 5'd10)
                    send_state <= SEND_IDLE;
            end

            default:
                send_state <= SEND_IDLE;
        endcase
    end

    // ========================================================================
    // MAC to peer
    // ========================================================================

    assign peer_rx_clk = rgmii_txc;

    reg [3:0]  low_nibble;
    reg        ctl_rise;
    reg        in_frame;
    reg        in_data;
    reg [3:0]  preamble_count;
    reg        preamble_good;
    reg        error_seen;
    reg [31:0] receive_crc;
    reg [15:0] receive_length;
    reg [15:0] idle_count;

    initial begin
        low_nibble          = 4'd0;
        ctl_rise            = 1'b0;
        in_frame            = 1'b0;
        in_data             = 1'b0;
        preamble_count      = 4'd0;
        preamble_good       = 1'b0;
        error_seen          = 1'b0;
        receive_crc         = 32'hFFFFFFFF;
        receive_length      = 16'd0;
        idle_count          = 16'd0;
        peer_rx_valid       = 1'b0;
        peer_rx_byte        = 8'h00;
        peer_rx_end         = 1'b0;
        peer_rx_fcs_ok      = 1'b0;
        peer_rx_preamble_ok = 1'b0;
        peer_rx_error       = 1'b0;
        peer_rx_length      = 16'd0;
        peer_rx_gap         = 16'd0;
    end

    // ------------------------------------------------------------------------
    // Transmit setup and hold at the PHY pins
    // ------------------------------------------------------------------------

    // Both TXC and the data come through the ODDRX1F, the pad and the board
    // at their max delays, so each limit is widened by the launch spread.
    real    txc_edge;
    real    tx_data_changed;
    integer timing_errors;

    initial begin
        txc_edge        = -1.0e9;
        tx_data_changed = -1.0e9;
        timing_errors   = 0;
    end

    function real launch_spread;
        input dummy;
        launch_spread = timing.zero_rgmii ? 0.0 : timing.RGMII_LAUNCH_SPREAD;
    endfunction

    task timing_violation;
        input [8*8-1:0] limit_name;
        input real      apart;
        input real      limit;
        begin
            if (timing_errors < 10)
                $display("%0t FAIL %m: TXD or TX_CTL %0s violated, %0.3f ns at the pins against %0.3f ns with the launch spread",
                         $time, limit_name, apart, limit);
            timing_errors = timing_errors + 1;
        end
    endtask

    // the first known levels after power-up are no edge and no change
    reg       txc_known;
    reg [4:0] tx_data_last;

    initial begin
        txc_known    = 1'b0;
        tx_data_last = 5'bxxxxx;
    end

    always @(rgmii_txc) begin
        if (txc_known && (rgmii_txc === 1'b0 || rgmii_txc === 1'b1)) begin
            if ($realtime - tx_data_changed < timing.RGMII_TX_SETUP + launch_spread(1'b0))
                timing_violation("setup", $realtime - tx_data_changed, timing.RGMII_TX_SETUP + launch_spread(1'b0));
            txc_edge = $realtime;
        end
        txc_known = rgmii_txc === 1'b0 || rgmii_txc === 1'b1;
    end

    always @(rgmii_txd or rgmii_tx_ctl) begin
        if (^tx_data_last !== 1'bx) begin
            if ($realtime - txc_edge < timing.RGMII_TX_HOLD + launch_spread(1'b0))
                timing_violation("hold", $realtime - txc_edge, timing.RGMII_TX_HOLD + launch_spread(1'b0));
            tx_data_changed = $realtime;
        end
        tx_data_last = {rgmii_tx_ctl, rgmii_txd};
    end

    // ------------------------------------------------------------------------
    // Frames from the MAC
    // ------------------------------------------------------------------------
    always @(posedge rgmii_txc) begin
        low_nibble <= rgmii_txd;
        ctl_rise   <= rgmii_tx_ctl;
    end

    always @(negedge rgmii_txc) begin : receive_byte
        reg [7:0] data;
        data = {rgmii_txd, low_nibble};

        peer_rx_valid <= 1'b0;
        peer_rx_end   <= 1'b0;

        if (ctl_rise) begin
            if (ctl_rise != rgmii_tx_ctl)
                error_seen = 1'b1;
            if (!in_frame) begin
                in_frame       = 1'b1;
                in_data        = 1'b0;
                preamble_count = 4'd0;
                preamble_good  = 1'b1;
                receive_crc    = 32'hFFFFFFFF;
                receive_length = 16'd0;
                peer_rx_gap   <= idle_count;
            end
            if (!in_data) begin
                if (data == 8'hD5) begin
                    in_data = 1'b1;
                    if (preamble_count != 4'd7)
                        preamble_good = 1'b0;
                end else begin
                    if (data != 8'h55)
                        preamble_good = 1'b0;
                    preamble_count = preamble_count + 4'd1;
                end
            end else begin
                receive_crc    = crc_step(receive_crc, data);
                receive_length = receive_length + 16'd1;
                peer_rx_valid <= 1'b1;
                peer_rx_byte  <= data;
            end
            idle_count = 16'd0;
        end else begin
            if (in_frame) begin
                peer_rx_end         <= 1'b1;
                peer_rx_fcs_ok      <= receive_crc == 32'hDEBB20E3;
                peer_rx_preamble_ok <= preamble_good && in_data;
                peer_rx_error       <= error_seen;
                peer_rx_length      <= receive_length;
                in_frame   = 1'b0;
                in_data    = 1'b0;
                error_seen = 1'b0;
            end
            if (idle_count != 16'hFFFF)
                idle_count = idle_count + 16'd1;
        end
    end

endmodule
