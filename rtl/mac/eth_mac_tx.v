// ============================================================================
// eth_mac_tx.v  UDP and ARP frame transmitter, RGMII output
// ============================================================================

module eth_mac_tx (
    input  wire        eth_tx_clk,
    input  wire        eth_tx_clk90,
    input  wire        eth_tx_rst,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,

    input  wire        cfg_loaded,
    input  wire [47:0] cfg_local_mac,
    input  wire [47:0] cfg_remote_mac,
    input  wire [31:0] cfg_local_ip,
    input  wire [31:0] cfg_remote_ip,
    input  wire [15:0] cfg_local_udp,
    input  wire [15:0] cfg_remote_udp,

    input  wire        payload_valid,
    output reg         payload_ready,
    input  wire [63:0] payload_data,
    input  wire        payload_first,
    input  wire        payload_last,
    input  wire [3:0]  payload_count,
    input  wire [11:0] payload_meta,
    input  wire        payload_error,

    input  wire        arp_valid,
    input  wire [79:0] arp_data,

    output reg         ev_frame_sent,
    output reg         ev_arp_sent
);

    // ========================================================================
    // Frame state
    // ========================================================================

    localparam [2:0] IDLE     = 3'd0,
                     PREAMBLE = 3'd1,
                     HEADER   = 3'd2,
                     PAYLOAD  = 3'd3,
                     PAD      = 3'd4,
                     FCS      = 3'd5,
                     GAP      = 3'd6;

    localparam [1:0] KIND_IDLE     = 2'd0,
                     KIND_PREAMBLE = 2'd1,
                     KIND_DATA     = 2'd2,
                     KIND_FCS      = 2'd3;

    reg [2:0]  state;
    reg [5:0]  count;
    reg [10:0] position;
    reg [2:0]  lane;
    reg        frame_arp;
    reg        frame_poison;
    reg [15:0] identification;

    reg [63:0] word;
    reg        word_last;

    reg        arp_pending;
    reg [47:0] arp_mac;
    reg [31:0] arp_ip;

    reg [7:0]  send_byte;
    reg [1:0]  send_kind;

    // ========================================================================
    // IPv4 header checksum
    // ========================================================================

    reg  [15:0] total_length;
    reg  [15:0] udp_length;

    reg [19:0] checksum_sum;
    reg [16:0] checksum_fold;
    reg [15:0] checksum;
    reg [15:0] checksum_term;

    // Version, DF, TTL and protocol words add up to 0xC511. The sum runs as
    // a short pipeline during the preamble and is settled long before the
    // checksum bytes leave at header byte 24.
    always @(posedge eth_tx_clk)
        if (state != PREAMBLE)
            checksum_term <= 16'h0000;
        else
            case (count[2:0])
                3'd0:    checksum_term <= 16'hC511;
                3'd1:    checksum_term <= total_length;
                3'd2:    checksum_term <= identification;
                3'd3:    checksum_term <= cfg_local_ip[31:16];
                3'd4:    checksum_term <= cfg_local_ip[15:0];
                3'd5:    checksum_term <= cfg_remote_ip[31:16];
                3'd6:    checksum_term <= cfg_remote_ip[15:0];
                default: checksum_term <= 16'h0000;
            endcase

    always @(posedge eth_tx_clk) begin
        if (state == IDLE)
            checksum_sum <= 20'd0;
        else
            checksum_sum <= checksum_sum + {4'h0, checksum_term};
        checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
        checksum      <= ~(checksum_fold[15:0] + {15'd0, checksum_fold[16]});
    end

    // ========================================================================
    // Header bytes
    // ========================================================================

    wire [335:0] udp_header = {
        cfg_remote_mac, cfg_local_mac, 16'h0800,
        16'h4500, total_length, identification, 16'h4000, 16'h4011, checksum,
        cfg_local_ip, cfg_remote_ip,
        cfg_local_udp, cfg_remote_udp, udp_length, 16'h0000
    };

    wire [335:0] arp_header = {
        arp_mac, cfg_local_mac, 16'h0806,
        16'h0001, 16'h0800, 16'h0604, 16'h0002,
        cfg_local_mac, cfg_local_ip, arp_mac, arp_ip
    };

    // Byte order is reversed so that the select index needs no subtraction
    wire [335:0] udp_bytes;
    wire [335:0] arp_bytes;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 42; byte_index = byte_index + 1) begin : header_order
            assign udp_bytes[8 * byte_index +: 8] = udp_header[335 - 8 * byte_index -: 8];
            assign arp_bytes[8 * byte_index +: 8] = arp_header[335 - 8 * byte_index -: 8];
        end
    endgenerate

    wire [7:0] udp_byte = udp_bytes[{count, 3'b000} +: 8];
    wire [7:0] arp_byte = arp_bytes[{count, 3'b000} +: 8];

    // ========================================================================
    // Sequencer
    // ========================================================================

    // Ready depends on registered state and the head flag only, never on
    // valid, to keep the FIFO read path short.
    reg  [2:0] bytes_left;
    wire       lane_done   = bytes_left == 3'd0;
    wire       next_short  = position < 11'd59;
    wire       word_usable = payload_valid && !payload_first;

    always @(*) begin
        payload_ready = 1'b0;
        case (state)
            IDLE:
                payload_ready = !payload_first;
            HEADER:
                payload_ready = !frame_arp && count == 6'd41 && payload_first;
            PAYLOAD:
                payload_ready = lane_done && !word_last && !payload_first;
            default:
                payload_ready = 1'b0;
        endcase
    end

    always @(posedge eth_tx_clk or posedge eth_tx_rst)
        if (eth_tx_rst) begin
            state          <= IDLE;
            count          <= 6'd0;
            position       <= 11'd0;
            lane           <= 3'd0;
            frame_arp      <= 1'b0;
            frame_poison   <= 1'b0;
            total_length   <= 16'd0;
            udp_length     <= 16'd0;
            identification <= 16'd0;
            word           <= 64'd0;
            bytes_left     <= 3'd0;
            word_last      <= 1'b0;
            arp_pending    <= 1'b0;
            arp_mac        <= 48'd0;
            arp_ip         <= 32'd0;
            send_byte      <= 8'h00;
            send_kind      <= KIND_IDLE;
            ev_frame_sent  <= 1'b0;
            ev_arp_sent    <= 1'b0;
        end else begin
            ev_frame_sent <= 1'b0;
            ev_arp_sent   <= 1'b0;

            // A request that arrives while a reply is pending is dropped,
            // because the requester repeats it.
            if (arp_valid && !arp_pending) begin
                arp_pending <= 1'b1;
                arp_mac     <= arp_data[79:32];
                arp_ip      <= arp_data[31:0];
            end

            case (state)
                IDLE: begin
                    send_kind <= KIND_IDLE;
                    send_byte <= 8'h00;
                    count     <= 6'd0;
                    if (arp_pending && cfg_loaded) begin
                        state        <= PREAMBLE;
                        frame_arp    <= 1'b1;
                        frame_poison <= 1'b0;
                    end else if (cfg_loaded && payload_valid && payload_first) begin
                        state          <= PREAMBLE;
                        frame_arp      <= 1'b0;
                        frame_poison   <= payload_meta[11];
                        total_length   <= {5'd0, payload_meta[10:0]} + 16'd28;
                        udp_length     <= {5'd0, payload_meta[10:0]} + 16'd8;
                    end
                end

                PREAMBLE: begin
                    send_kind <= KIND_PREAMBLE;
                    send_byte <= (count == 6'd7) ? 8'hD5 : 8'h55;
                    count     <= count + 6'd1;
                    position  <= 11'd0;
                    if (count == 6'd7) begin
                        state <= HEADER;
                        count <= 6'd0;
                    end
                end

                HEADER: begin
                    send_kind <= KIND_DATA;
                    send_byte <= frame_arp ? arp_byte : udp_byte;
                    count     <= count + 6'd1;
                    position  <= position + 11'd1;
                    if (count == 6'd41) begin
                        lane <= 3'd0;
                        if (frame_arp)
                            state <= PAD;
                        else if (payload_valid && payload_first) begin
                            state      <= PAYLOAD;
                            word       <= payload_data;
                            bytes_left <= payload_count[2:0] - 3'd1;
                            word_last  <= payload_last;
                            if (payload_last && payload_error)
                                frame_poison <= 1'b1;
                        end else begin
                            // Frame lost from the FIFO by a reset of its write side
                            state        <= PAD;
                            frame_poison <= 1'b1;
                        end
                    end
                end

                PAYLOAD: begin
                    send_kind <= KIND_DATA;
                    send_byte <= word[8 * lane +: 8];
                    position  <= position + 11'd1;
                    lane       <= lane + 3'd1;
                    bytes_left <= bytes_left - 3'd1;
                    if (lane_done) begin
                        lane <= 3'd0;
                        if (word_last)
                            state <= next_short ? PAD : FCS;
                        else if (word_usable) begin
                            word       <= payload_data;
                            bytes_left <= payload_count[2:0] - 3'd1;
                            word_last  <= payload_last;
                            if (payload_last && payload_error)
                                frame_poison <= 1'b1;
                        end else begin
                            state        <= next_short ? PAD : FCS;
                            frame_poison <= 1'b1;
                        end
                    end
                    count <= 6'd0;
                end

                PAD: begin
                    send_kind <= KIND_DATA;
                    send_byte <= 8'h00;
                    position  <= position + 11'd1;
                    count     <= 6'd0;
                    if (!next_short)
                        state <= FCS;
                end

                FCS: begin
                    send_kind <= KIND_FCS;
                    count     <= count + 6'd1;
                    if (count == 6'd3) begin
                        state <= GAP;
                        count <= 6'd0;
                    end
                end

                GAP: begin
                    send_kind <= KIND_IDLE;
                    send_byte <= 8'h00;
                    count     <= count + 6'd1;
                    if (count == 6'd0) begin
                        ev_frame_sent <= !frame_arp;
                        ev_arp_sent   <= frame_arp;
                        if (frame_arp)
                            arp_pending <= 1'b0;
                        else
                            identification <= identification + 16'd1;
                    end
                    // The IDLE cycle makes the twelfth gap byte
                    if (count == 6'd10)
                        state <= IDLE;
                end

                default:
                    state <= IDLE;
            endcase
        end

    // ========================================================================
    // FCS and output register
    // ========================================================================

    reg  [31:0] crc;
    reg  [7:0]  tx_byte;
    reg         tx_en;
    wire [31:0] crc_next;

    eth_crc32 frame_crc (
        .crc_in  (crc),
        .data    (send_byte),
        .crc_out (crc_next)
    );

    // A poisoned frame sends the register without the final inversion,
    // so its FCS is wrong in every bit.
    always @(posedge eth_tx_clk or posedge eth_tx_rst)
        if (eth_tx_rst) begin
            crc     <= 32'hFFFFFFFF;
            tx_byte <= 8'h00;
            tx_en   <= 1'b0;
        end else begin
            case (send_kind)
                KIND_PREAMBLE: begin
                    crc     <= 32'hFFFFFFFF;
                    tx_byte <= send_byte;
                    tx_en   <= 1'b1;
                end
                KIND_DATA: begin
                    crc     <= crc_next;
                    tx_byte <= send_byte;
                    tx_en   <= 1'b1;
                end
                KIND_FCS: begin
                    crc     <= {8'h00, crc[31:8]};
                    tx_byte <= crc[7:0] ^ {8{!frame_poison}};
                    tx_en   <= 1'b1;
                end
                default: begin
                    tx_byte <= 8'h00;
                    tx_en   <= 1'b0;
                end
            endcase
        end

    // ========================================================================
    // RGMII output DDR registers
    // ========================================================================

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : data_oddr
            ODDRX1F oddr (
                .D0   (tx_byte[bit_index]),
                .D1   (tx_byte[bit_index + 4]),
                .SCLK (eth_tx_clk),
                .RST  (1'b0),
                .Q    (rgmii_txd[bit_index])
            );
        end
    endgenerate

    ODDRX1F ctl_oddr (
        .D0   (tx_en),
        .D1   (tx_en),
        .SCLK (eth_tx_clk),
        .RST  (1'b0),
        .Q    (rgmii_tx_ctl)
    );

    // TXC rises a quarter period after the data changes
    ODDRX1F clock_oddr (
        .D0   (1'b1),
        .D1   (1'b0),
        .SCLK (eth_tx_clk90),
        .RST  (1'b0),
        .Q    (rgmii_txc)
    );

endmodule
