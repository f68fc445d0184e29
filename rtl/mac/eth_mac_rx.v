// ============================================================================
// eth_mac_rx.v  RGMII receiver, control frame parser, ARP detect
// ============================================================================

module eth_mac_rx (
    input  wire        eth_rx_clk,
    input  wire        eth_rx_rst,

    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,

    input  wire        cfg_loaded,
    input  wire [47:0] cfg_local_mac,
    input  wire [31:0] cfg_local_ip,
    input  wire [15:0] cfg_local_udp,

    output reg         record_valid,
    input  wire        record_ready,
    output wire [63:0] record_data,
    output reg         record_last,
    output wire        record_abort,

    output reg         arp_valid,
    input  wire        arp_ready,
    output wire [79:0] arp_data,

    output reg         ev_frame_good,
    output reg         ev_fcs_error,
    output reg         ev_control,
    output reg         ev_dropped,
    output reg         ev_overflow
);

    // ========================================================================
    // Input DDR registers
    // ========================================================================

    wire       ctl_rise;
    wire       ctl_fall;
    wire [3:0] nibble_low;
    wire [3:0] nibble_high;

    IDDRX1F ctl_iddr (
        .D    (rgmii_rx_ctl),
        .SCLK (eth_rx_clk),
        .RST  (1'b0),
        .Q0   (ctl_rise),
        .Q1   (ctl_fall)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : data_iddr
            IDDRX1F iddr (
                .D    (rgmii_rxd[bit_index]),
                .SCLK (eth_rx_clk),
                .RST  (1'b0),
                .Q0   (nibble_low[bit_index]),
                .Q1   (nibble_high[bit_index])
            );
        end
    endgenerate

    reg       rx_dv;
    reg       rx_er;
    reg [7:0] rx_byte;

    always @(posedge eth_rx_clk or posedge eth_rx_rst)
        if (eth_rx_rst) begin
            rx_dv   <= 1'b0;
            rx_er   <= 1'b0;
            rx_byte <= 8'h00;
        end else begin
            rx_dv   <= ctl_rise;
            rx_er   <= ctl_rise ^ ctl_fall;
            rx_byte <= {nibble_high, nibble_low};
        end

    // ========================================================================
    // Preamble and frame state
    // ========================================================================

    localparam [1:0] WAIT_IDLE = 2'd0,
                     IDLE      = 2'd1,
                     PREAMBLE  = 2'd2,
                     FRAME     = 2'd3;

    reg [1:0]  state;
    reg [10:0] index;
    reg [31:0] crc;
    reg        error_seen;

    wire [31:0] crc_next;

    eth_crc32 frame_crc (
        .crc_in  (crc),
        .data    (rx_byte),
        .crc_out (crc_next)
    );

    wire frame_byte = (state == FRAME) && rx_dv;
    wire frame_end  = (state == FRAME) && !rx_dv;

    always @(posedge eth_rx_clk or posedge eth_rx_rst)
        if (eth_rx_rst) begin
            state      <= WAIT_IDLE;
            index      <= 11'd0;
            crc        <= 32'hFFFFFFFF;
            error_seen <= 1'b0;
        end else begin
            case (state)
                WAIT_IDLE:
                    if (!rx_dv)
                        state <= IDLE;
                IDLE:
                    if (rx_dv)
                        state <= (rx_byte == 8'h55) ? PREAMBLE : WAIT_IDLE;
                PREAMBLE:
                    if (!rx_dv)
                        state <= IDLE;
                    else if (rx_byte == 8'hD5)
                        state <= FRAME;
                    else if (rx_byte != 8'h55)
                        state <= WAIT_IDLE;
                FRAME:
                    if (!rx_dv)
                        state <= IDLE;
            endcase

            if (state != FRAME) begin
                index      <= 11'd0;
                crc        <= 32'hFFFFFFFF;
                error_seen <= 1'b0;
            end else if (rx_dv) begin
                if (index != 11'h7FF)
                    index <= index + 11'd1;
                crc <= crc_next;
                if (rx_er)
                    error_seen <= 1'b1;
            end
        end

    // ========================================================================
    // Header fields
    // ========================================================================

    // Addresses are captured here and compared only at the end of the frame,
    // so a frame that starts just after a reset of this side is not lost
    // while the configuration is still crossing.
    reg [47:0] destination_mac;
    reg [31:0] target_ip;
    reg [31:0] arp_target_ip;
    reg [15:0] target_udp;
    reg [15:0] ip_total_length;
    reg [15:0] udp_length;
    reg [15:0] transport_length;
    reg [47:0] sender_mac;
    reg [31:0] sender_ip;
    reg [7:0]  previous_byte;
    reg [19:0] ip_sum;
    reg        ip_bad;
    reg        arp_bad;

    always @(posedge eth_rx_clk)
        if (frame_byte) begin
            previous_byte <= rx_byte;
            case (index)
                11'd0, 11'd1, 11'd2, 11'd3, 11'd4, 11'd5:
                    destination_mac <= {destination_mac[39:0], rx_byte};
                11'd16, 11'd17:
                    ip_total_length <= {ip_total_length[7:0], rx_byte};
                11'd22, 11'd23, 11'd24, 11'd25, 11'd26, 11'd27:
                    sender_mac <= {sender_mac[39:0], rx_byte};
                11'd28, 11'd29, 11'd30, 11'd31:
                    sender_ip <= {sender_ip[23:0], rx_byte};
                11'd36, 11'd37:
                    target_udp <= {target_udp[7:0], rx_byte};
                11'd38, 11'd39:
                    udp_length <= {udp_length[7:0], rx_byte};
                11'd54, 11'd55:
                    transport_length <= {transport_length[7:0], rx_byte};
                default: ;
            endcase

            // Target IP: 30..33 in IPv4, 38..41 in ARP
            if (index >= 11'd30 && index <= 11'd33)
                target_ip <= {target_ip[23:0], rx_byte};
            if (index >= 11'd38 && index <= 11'd41)
                arp_target_ip <= {arp_target_ip[23:0], rx_byte};
        end

    // IPv4 header checksum over bytes 14..33
    always @(posedge eth_rx_clk)
        if (state != FRAME)
            ip_sum <= 20'd0;
        else if (rx_dv && index[0] && index >= 11'd15 && index <= 11'd33)
            ip_sum <= ip_sum + {4'h0, previous_byte, rx_byte};

    // Fixed bytes of both frame kinds
    reg ip_mismatch;
    reg arp_mismatch;

    always @(*) begin
        ip_mismatch = 1'b0;
        case (index)
            11'd12: ip_mismatch = rx_byte != 8'h08;
            11'd13: ip_mismatch = rx_byte != 8'h00;
            11'd14: ip_mismatch = rx_byte != 8'h45;
            11'd20: ip_mismatch = rx_byte[7] || rx_byte[5] || (rx_byte[4:0] != 5'd0);
            11'd21: ip_mismatch = rx_byte != 8'h00;
            11'd23: ip_mismatch = rx_byte != 8'h11;
            11'd42: ip_mismatch = rx_byte != 8'h01;
            11'd43: ip_mismatch = rx_byte != 8'h03;
            default: ip_mismatch = 1'b0;
        endcase

        arp_mismatch = 1'b0;
        case (index)
            11'd12: arp_mismatch = rx_byte != 8'h08;
            11'd13: arp_mismatch = rx_byte != 8'h06;
            11'd14: arp_mismatch = rx_byte != 8'h00;
            11'd15: arp_mismatch = rx_byte != 8'h01;
            11'd16: arp_mismatch = rx_byte != 8'h08;
            11'd17: arp_mismatch = rx_byte != 8'h00;
            11'd18: arp_mismatch = rx_byte != 8'h06;
            11'd19: arp_mismatch = rx_byte != 8'h04;
            11'd20: arp_mismatch = rx_byte != 8'h00;
            11'd21: arp_mismatch = rx_byte != 8'h01;
            default: arp_mismatch = 1'b0;
        endcase
    end

    always @(posedge eth_rx_clk or posedge eth_rx_rst)
        if (eth_rx_rst) begin
            ip_bad  <= 1'b0;
            arp_bad <= 1'b0;
        end else if (state != FRAME) begin
            ip_bad  <= 1'b0;
            arp_bad <= 1'b0;
        end else if (rx_dv) begin
            if (ip_mismatch)
                ip_bad <= 1'b1;
            if (arp_mismatch)
                arp_bad <= 1'b1;
        end

    // ========================================================================
    // Frame checks, registered as the fields settle
    // ========================================================================

    reg        length_ok;
    reg        checksum_ok;
    reg        address_ok;
    reg        broadcast;
    reg        ip_match;
    reg        udp_match;
    reg [10:0] control_end;

    wire [16:0] sum_fold1 = {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
    wire [15:0] sum_fold2 = sum_fold1[15:0] + {15'd0, sum_fold1[16]};

    always @(posedge eth_rx_clk) begin
        length_ok   <= (transport_length[2:0] == 3'd0) &&
                       (transport_length >= 16'd8) && (transport_length <= 16'd512) &&
                       (ip_total_length == transport_length + 16'd52) &&
                       (udp_length == transport_length + 16'd32);
        control_end <= transport_length[10:0] + 11'd70;
        checksum_ok <= sum_fold2 == 16'hFFFF;
        address_ok  <= cfg_loaded && (destination_mac == cfg_local_mac);
        broadcast   <= destination_mac == 48'hFFFFFFFFFFFF;
        ip_match    <= (ip_bad ? arp_target_ip : target_ip) == cfg_local_ip;
        udp_match   <= target_udp == cfg_local_udp;
    end

    // ========================================================================
    // Control records
    // ========================================================================

    reg        records_on;
    reg [6:0]  records_left;
    reg [2:0]  record_lane;
    reg [55:0] record_shift;
    reg        packed_strobe;
    reg [43:0] packed_record;

    wire [63:0] record_bytes = {record_shift, rx_byte};
    wire [7:0]  field_type   = record_bytes[63:56];
    wire [7:0]  field_class  = record_bytes[55:48];
    wire [7:0]  field_upper  = record_bytes[47:40];
    wire        record_bad   = (field_type == 8'd0) || (field_type > 8'd3) ||
                               (field_class > 8'd1) || (field_upper != 8'd0);

    always @(posedge eth_rx_clk or posedge eth_rx_rst)
        if (eth_rx_rst) begin
            records_on    <= 1'b0;
            records_left  <= 7'd0;
            record_lane   <= 3'd0;
            packed_strobe <= 1'b0;
        end else begin
            packed_strobe <= 1'b0;
            if (!frame_byte) begin
                if (state != FRAME)
                    records_on <= 1'b0;
            end else if (index == 11'd65) begin
                records_on   <= !ip_bad && length_ok;
                records_left <= transport_length[9:3];
                record_lane  <= 3'd0;
            end else if (records_on) begin
                record_lane <= record_lane + 3'd1;
                if (record_lane == 3'd7) begin
                    packed_strobe <= 1'b1;
                    records_left  <= records_left - 7'd1;
                    if (records_left == 7'd1)
                        records_on <= 1'b0;
                end
            end
        end

    // Record packing {bad, type, class, connection, value, incarnation}
    always @(posedge eth_rx_clk) begin
        if (frame_byte && records_on)
            record_shift <= record_bytes[55:0];
        if (frame_byte && records_on && record_lane == 3'd7)
            packed_record <= {record_bad, field_type[1:0], field_class[0],
                              record_bytes[39:0]};
    end

    wire [6:0] packed_check;

    secded_encode #(.DATA_WIDTH(44)) record_encode (
        .data  (packed_record),
        .check (packed_check)
    );

    // ========================================================================
    // Receive FIFO writes
    // ========================================================================

    // The newest record is held back so that it can carry the frame's last
    // flag once the FCS has been checked. A rejected frame is rewound with
    // the abort strobe, which needs no free space. The FIFO is not ready
    // while either of its sides is in reset, so a frame that sees it not
    // ready at any time is dropped whole rather than delivered in part.
    reg        held_valid;
    reg [50:0] held_word;
    reg        frame_written;
    reg        overflow;
    reg        abort;

    // The decision is taken in the cycle after the last byte, from
    // registered checks only.
    reg        closing;
    reg        fcs_good;
    reg        long_enough;
    reg        arp_long_enough;
    reg        held_valid_next;
    reg        overflow_next;

    // The sender fields hold until byte 22 of the next frame, long after the
    // crossing has taken them.
    assign arp_data = {sender_mac, sender_ip};

    wire control_ok = !ip_bad && address_ok && ip_match && udp_match &&
                      checksum_ok && length_ok && long_enough;

    wire arp_ok = !arp_bad && cfg_loaded && ip_match && arp_long_enough &&
                  (address_ok || broadcast);

    // Valid never waits on ready here. A final word that finds the FIFO
    // full is lost, and the abort below rewinds the rest of its frame.
    wire starting     = state == PREAMBLE && rx_dv && rx_byte == 8'hD5;
    wire middle_write = record_valid && !record_last;
    wire accept       = record_last && record_ready;

    assign record_data  = {13'd0, held_word};
    assign record_abort = abort;

    always @* begin
        held_valid_next = held_valid;
        if (starting)
            held_valid_next = 1'b0;
        if (packed_strobe)
            held_valid_next = 1'b1;
        if (closing)
            held_valid_next = 1'b0;

        overflow_next = overflow;
        if (starting)
            overflow_next = !record_ready;
        else if (state == FRAME && !record_ready)
            overflow_next = 1'b1;
    end

    // The FIFO write strobes are registered, so the verdict on the last
    // record is formed in the frame_end cycle. A frame that holds a record
    // ends at least 18 bytes after its last header field, so the checks have
    // settled by then. Closing and starting are low inside a frame, which
    // reduces the next held and overflow states to room_next.
    wire strobe_next  = frame_byte && records_on && record_lane == 3'd7;
    wire fcs_next     = (crc == 32'hDEBB20E3) && !error_seen;
    wire control_next = !ip_bad && address_ok && ip_match && udp_match &&
                        checksum_ok && length_ok && index >= control_end;
    wire room_next    = (held_valid || packed_strobe) && !overflow && record_ready;
    wire middle_next  = strobe_next && room_next;
    wire final_next   = frame_end && room_next && fcs_next && control_next;

    // ========================================================================
    // End of frame
    // ========================================================================

    always @(posedge eth_rx_clk or posedge eth_rx_rst)
        if (eth_rx_rst) begin
            closing         <= 1'b0;
            fcs_good        <= 1'b0;
            long_enough     <= 1'b0;
            arp_long_enough <= 1'b0;
        end else begin
            closing         <= frame_end;
            fcs_good        <= fcs_next;
            long_enough     <= index >= control_end;
            arp_long_enough <= index >= 11'd46;
        end

    always @(posedge eth_rx_clk or posedge eth_rx_rst)
        if (eth_rx_rst) begin
            held_valid    <= 1'b0;
            held_word     <= 51'd0;
            frame_written <= 1'b0;
            overflow      <= 1'b0;
            record_valid  <= 1'b0;
            record_last   <= 1'b0;
            abort         <= 1'b0;
            arp_valid     <= 1'b0;
            ev_frame_good <= 1'b0;
            ev_fcs_error  <= 1'b0;
            ev_control    <= 1'b0;
            ev_dropped    <= 1'b0;
            ev_overflow   <= 1'b0;
        end else begin
            abort         <= 1'b0;
            arp_valid     <= 1'b0;
            ev_frame_good <= 1'b0;
            ev_fcs_error  <= 1'b0;
            ev_control    <= 1'b0;
            ev_dropped    <= 1'b0;
            ev_overflow   <= 1'b0;

            held_valid   <= held_valid_next;
            overflow     <= overflow_next;
            record_valid <= middle_next || final_next;
            record_last  <= final_next;

            if (starting)
                frame_written <= 1'b0;

            if (packed_strobe) begin
                held_word <= {packed_check, packed_record};
                if (middle_write)
                    frame_written <= 1'b1;
            end

            if (closing) begin
                abort <= frame_written && !accept;

                ev_frame_good <= fcs_good;
                ev_fcs_error  <= !fcs_good;
                ev_control    <= accept;
                ev_overflow   <= fcs_good && control_ok && !accept;

                if (fcs_good && !control_ok) begin
                    if (arp_ok && arp_ready)
                        arp_valid <= 1'b1;
                    else
                        ev_dropped <= 1'b1;
                end
            end
        end

endmodule
