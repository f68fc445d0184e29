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
    output reg         record_first,
    output reg         record_last,
    output wire        record_abort,

    output wire        arp_request,
    input  wire        arp_busy,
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

    // RXC reaches the IDDRX1F through its PCLK pin and the global network,
    // and the data pins do not. Each data pin is delayed by 78 taps (1.95 ns
    // nominal) so that the clock edge falls back inside the data window.
    localparam RX_DELAY_TAPS = 78;

    wire       ctl_rise;
    wire       ctl_fall;
    wire [3:0] nibble_low;
    wire [3:0] nibble_high;
    wire [4:0] rx_pins = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] rx_delayed;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : input_delay
            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (RX_DELAY_TAPS)
            ) delay (
                .A         (rx_pins[bit_index]),
                .LOADN     (1'b1),
                .MOVE      (1'b0),
                .DIRECTION (1'b0),
                .Z         (rx_delayed[bit_index]),
                .CFLAG     ()
            );
        end
    endgenerate

    IDDRX1F ctl_iddr (
        .D    (rx_delayed[4]),
        .SCLK (eth_rx_clk),
        .RST  (1'b0),
        .Q0   (ctl_rise),
        .Q1   (ctl_fall)
    );

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : data_iddr
            IDDRX1F iddr (
                .D    (rx_delayed[bit_index]),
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

    // The byte is read only with rx_dv, so it needs no reset
    always @(posedge eth_rx_clk or posedge eth_rx_rst)
        if (eth_rx_rst) begin
            rx_dv <= 1'b0;
            rx_er <= 1'b0;
        end else begin
            rx_dv <= ctl_rise;
            rx_er <= ctl_rise ^ ctl_fall;
        end

    always @(posedge eth_rx_clk)
        rx_byte <= {nibble_high, nibble_low};

    // ========================================================================
    // Preamble and frame state
    // ========================================================================

    localparam [1:0] WAIT_IDLE = 2'd0,
                     IDLE      = 2'd1,
                     PREAMBLE  = 2'd2,
                     FRAME     = 2'd3;

    reg [1:0]  state;
    reg [65:0] position;
    reg        arp_minimum_seen;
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
        if (eth_rx_rst)
            state <= WAIT_IDLE;
        else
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

    // The frame checks are preset in every cycle outside a frame, and a
    // reset holds the state outside one, so they need no reset of their own.
    always @(posedge eth_rx_clk)
        if (state != FRAME) begin
            crc        <= 32'hFFFFFFFF;
            error_seen <= 1'b0;
        end else if (rx_dv) begin
            crc <= crc_next;
            if (rx_er)
                error_seen <= 1'b1;
        end

    // One-hot byte position, up to the last transport header byte (65).
    // Positions past it read as zero. The register needs no reset because
    // it is reloaded in every cycle outside a frame.
    always @(posedge eth_rx_clk)
        if (state != FRAME) begin
            position         <= 66'd1;
            arp_minimum_seen <= 1'b0;
        end else if (rx_dv) begin
            position <= position << 1;
            if (position[45])
                arp_minimum_seen <= 1'b1;
        end

    // ========================================================================
    // Header fields
    // ========================================================================

    reg [15:0] ip_total_length;
    reg [15:0] udp_length;
    reg [15:0] transport_length;
    reg [47:0] sender_mac;
    reg [31:0] sender_ip;
    reg [16:0] ip_sum;
    reg        ip_bad;
    reg        arp_bad;
    reg        broadcast;

    // The sender fields stay with an open ARP request until its reply has
    // been sent. A frame that starts while one is open does not capture them.
    reg sender_open;

    always @(posedge eth_rx_clk)
        if (state != FRAME)
            sender_open <= !arp_busy && !arp_request;

    always @(posedge eth_rx_clk)
        if (frame_byte) begin
            if (|position[17:16])
                ip_total_length <= {ip_total_length[7:0], rx_byte};
            if (sender_open && (|position[27:22]))
                sender_mac <= {sender_mac[39:0], rx_byte};
            if (sender_open && (|position[31:28]))
                sender_ip <= {sender_ip[23:0], rx_byte};
            if (|position[39:38])
                udp_length <= {udp_length[7:0], rx_byte};
            if (|position[55:54])
                transport_length <= {transport_length[7:0], rx_byte};
        end

    // Address compares
    // Each address byte is compared with the local configuration as it
    // arrives. The receive copy keeps its value through a reset of this side,
    // so a frame that starts before the copy is offered again is still
    // compared with the right address, and the loaded flag is checked at the
    // end of the frame.
    reg [7:0] local_byte;
    reg       mac_differs;
    reg       ip_differs;
    reg       arp_ip_differs;
    reg       udp_differs;

    always @(*) begin
        local_byte =
            ({8{position[0]}}  & cfg_local_mac[47:40]) |
            ({8{position[1]}}  & cfg_local_mac[39:32]) |
            ({8{position[2]}}  & cfg_local_mac[31:24]) |
            ({8{position[3]}}  & cfg_local_mac[23:16]) |
            ({8{position[4]}}  & cfg_local_mac[15:8])  |
            ({8{position[5]}}  & cfg_local_mac[7:0])   |
            ({8{position[30] | position[38]}} & cfg_local_ip[31:24]) |
            ({8{position[31] | position[39]}} & cfg_local_ip[23:16]) |
            ({8{position[32] | position[40]}} & cfg_local_ip[15:8])  |
            ({8{position[33] | position[41]}} & cfg_local_ip[7:0])   |
            ({8{position[36]}} & cfg_local_udp[15:8]) |
            ({8{position[37]}} & cfg_local_udp[7:0]);
    end

    wire byte_differs = rx_byte != local_byte;

    // The IPv4 target is bytes 30 to 33 and the ARP target bytes 38 to 41
    always @(posedge eth_rx_clk)
        if (state != FRAME) begin
            mac_differs    <= 1'b0;
            ip_differs     <= 1'b0;
            arp_ip_differs <= 1'b0;
            udp_differs    <= 1'b0;
        end else if (rx_dv && byte_differs) begin
            if (|position[5:0])
                mac_differs <= 1'b1;
            if (|position[33:30])
                ip_differs <= 1'b1;
            if (|position[41:38])
                arp_ip_differs <= 1'b1;
            if (|position[37:36])
                udp_differs <= 1'b1;
        end

    // IPv4 header checksum over bytes 14 to 33. Each step turns the sum by a
    // byte and adds the new byte and the carry, which adds every byte in its
    // word lane modulo 0xFFFF.
    always @(posedge eth_rx_clk)
        if (state != FRAME)
            ip_sum <= 17'd0;
        else if (rx_dv && (|position[33:14]))
            ip_sum <= {1'b0, ip_sum[7:0], ip_sum[15:8]} + {8'd0, ip_sum[16], rx_byte};

    // Broadcast destination, for ARP requests only
    always @(posedge eth_rx_clk)
        if (state != FRAME)
            broadcast <= 1'b1;
        else if (frame_byte && (|position[5:0]) && rx_byte != 8'hFF)
            broadcast <= 1'b0;

    // Fixed bytes of both frame kinds
    reg ip_mismatch;
    reg arp_mismatch;

    always @(*) begin
        ip_mismatch = (position[12] && rx_byte != 8'h08) ||
                      (position[13] && rx_byte != 8'h00) ||
                      (position[14] && rx_byte != 8'h45) ||
                      (position[20] && (rx_byte[7] || rx_byte[5] || rx_byte[4:0] != 5'd0)) ||
                      (position[21] && rx_byte != 8'h00) ||
                      (position[23] && rx_byte != 8'h11) ||
                      (position[42] && rx_byte != 8'h01) ||
                      (position[43] && rx_byte != 8'h03);

        arp_mismatch = (position[12] && rx_byte != 8'h08) ||
                       (position[13] && rx_byte != 8'h06) ||
                       (position[14] && rx_byte != 8'h00) ||
                       (position[15] && rx_byte != 8'h01) ||
                       (position[16] && rx_byte != 8'h08) ||
                       (position[17] && rx_byte != 8'h00) ||
                       (position[18] && rx_byte != 8'h06) ||
                       (position[19] && rx_byte != 8'h04) ||
                       (position[20] && rx_byte != 8'h00) ||
                       (position[21] && rx_byte != 8'h01);
    end

    always @(posedge eth_rx_clk)
        if (state != FRAME) begin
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
    reg        ip_match;
    reg        arp_ip_match;
    reg        udp_match;

    // Lengths in units of 8 bytes. The record area holds 1 to 64 records,
    // the IPv4 length is 52 bytes more and the UDP length 32 bytes more.
    wire [6:0] records    = transport_length[9:3];
    wire       records_ok = transport_length[15:10] == 6'd0 && transport_length[2:0] == 3'd0 &&
                            (transport_length[9] ? records[5:0] == 6'd0 : records[5:0] != 6'd0);

    wire ip_length_ok  = ip_total_length[15:10] == 6'd0 && ip_total_length[2:0] == 3'd4 &&
                         ip_total_length[9:3] == records + 7'd6;
    wire udp_length_ok = udp_length[15:10] == 6'd0 && udp_length[2:0] == 3'd0 &&
                         udp_length[9:3] == records + 7'd4;

    // A sum of 0xFFFF or 0x1FFFE is zero modulo 0xFFFF. An all-zero header
    // leaves the sum at zero and fails, as it must.
    wire sum_zero = ip_sum[16] ? (ip_sum[15:0] == 16'hFFFE) : (ip_sum[15:0] == 16'hFFFF);

    always @(posedge eth_rx_clk) begin
        length_ok    <= records_ok && ip_length_ok && udp_length_ok;
        checksum_ok  <= sum_zero;
        address_ok   <= cfg_loaded && !mac_differs;
        ip_match     <= !ip_differs;
        arp_ip_match <= !arp_ip_differs;
        udp_match    <= !udp_differs;
    end

    // ========================================================================
    // Control records
    // ========================================================================

    reg        records_on;
    reg [6:0]  records_left;
    reg        records_done;
    reg [2:0]  trailer_bytes;
    reg [2:0]  record_lane;
    reg [55:0] record_shift;
    reg        packed_strobe;
    reg [43:0] packed_record;
    reg        packed_parity;
    reg        lane_parity;
    reg        lane_bad;

    wire [63:0] record_bytes = {record_shift, rx_byte};
    wire [7:0]  field_type   = record_bytes[63:56];
    wire [7:0]  field_class  = record_bytes[55:48];
    wire [7:0]  field_upper  = record_bytes[47:40];
    wire        record_bad   = (field_type == 8'd0) || (field_type > 8'd3) ||
                               (field_class > 8'd1) || (field_upper != 8'd0);

    always @(posedge eth_rx_clk or posedge eth_rx_rst)
        if (eth_rx_rst) begin
            records_on    <= 1'b0;
            records_done  <= 1'b0;
            trailer_bytes <= 3'd0;
            packed_strobe <= 1'b0;
        end else begin
            packed_strobe <= 1'b0;
            if (!frame_byte) begin
                if (state != FRAME) begin
                    records_on    <= 1'b0;
                    records_done  <= 1'b0;
                    trailer_bytes <= 3'd0;
                end
            end else if (position[65]) begin
                records_on <= !ip_bad && length_ok;
            end else if (records_on) begin
                if (record_lane == 3'd7) begin
                    packed_strobe <= 1'b1;
                    if (records_left == 7'd1) begin
                        records_on   <= 1'b0;
                        records_done <= 1'b1;
                    end
                end
            end else if (records_done && trailer_bytes != 3'd4)
                trailer_bytes <= trailer_bytes + 3'd1;
        end

    // Record count and byte lane, loaded at the last header byte before
    // records_on can be set, so they need no reset
    always @(posedge eth_rx_clk)
        if (frame_byte && position[65]) begin
            records_left <= transport_length[9:3];
            record_lane  <= 3'd0;
        end else if (frame_byte && records_on) begin
            record_lane <= record_lane + 3'd1;
            if (record_lane == 3'd7)
                records_left <= records_left - 7'd1;
        end

    // The frame is long enough once the four FCS bytes follow the last record
    wire records_closed = records_done && trailer_bytes == 3'd4;

    // Record packing {bad, type, class, connection, value, incarnation}
    always @(posedge eth_rx_clk) begin
        if (frame_byte && records_on)
            record_shift <= record_bytes[55:0];
        if (frame_byte && records_on && record_lane == 3'd7)
            packed_record <= {record_bad, field_type[1:0], field_class[0],
                              record_bytes[39:0]};
    end

    // Record parity, formed from the received bytes rather than from the
    // packed record, so that an upset in the shift or packed register
    // reaches the core as a parity error. The bad flag is formed again from
    // the bytes and folded in after the upper connection byte.
    always @(posedge eth_rx_clk)
        if (frame_byte && records_on)
            case (record_lane)
                3'd0: begin
                    lane_parity <= ^rx_byte[1:0];
                    lane_bad    <= rx_byte == 8'd0 || rx_byte > 8'd3;
                end
                3'd1: begin
                    lane_parity <= lane_parity ^ rx_byte[0];
                    lane_bad    <= lane_bad || rx_byte > 8'd1;
                end
                3'd2:
                    lane_parity <= lane_parity ^ (lane_bad || rx_byte != 8'd0);
                3'd7:
                    packed_parity <= lane_parity ^ (^rx_byte);
                default:
                    lane_parity <= lane_parity ^ (^rx_byte);
            endcase

    // ========================================================================
    // Receive FIFO writes
    // ========================================================================

    // The newest record is held back so that it can carry the frame's last
    // flag once the FCS has been checked. A rejected frame is rewound with
    // the abort strobe, which needs no free space. The FIFO is not ready
    // while either of its sides is in reset, so a frame that sees it not
    // ready at any time is dropped whole rather than delivered in part.
    reg        held_valid;
    reg [44:0] held_word;
    reg        frame_written;
    reg        record_sent;
    reg        overflow;
    reg        abort;

    // The decision is taken in the cycle after the last byte, from
    // registered checks only.
    reg        closing;
    reg        fcs_good;
    reg        frame_loaded;
    reg        long_enough;
    reg        arp_long_enough;
    reg        held_valid_next;
    reg        overflow_next;

    assign arp_data = {sender_mac, sender_ip};

    wire control_ok = !ip_bad && address_ok && ip_match && udp_match &&
                      checksum_ok && length_ok && long_enough;

    wire arp_ok = !arp_bad && cfg_loaded && frame_loaded && arp_ip_match &&
                  arp_long_enough && (address_ok || broadcast) && sender_open;

    assign arp_request = closing && fcs_good && !control_ok && arp_ok;

    // Valid never waits on ready here. A final word that finds the FIFO
    // full is lost, and the abort below rewinds the rest of its frame.
    wire starting     = state == PREAMBLE && rx_dv && rx_byte == 8'hD5;
    wire middle_write = record_valid && !record_last;
    wire accept       = record_last && record_ready;

    assign record_data  = {19'd0, held_word};
    assign record_abort = abort;

    // An ARP request is matched only against addresses that were loaded
    // through its whole frame. A core reset inside the frame unloads them
    // for at least two cycles, and the frame can end after a new load.
    always @(posedge eth_rx_clk)
        if (starting)
            frame_loaded <= cfg_loaded;
        else if (!cfg_loaded)
            frame_loaded <= 1'b0;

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
                        checksum_ok && length_ok && records_closed;
    wire room_next    = (held_valid || packed_strobe) && !overflow && record_ready;
    wire middle_next  = strobe_next && room_next;
    wire final_next   = frame_end && room_next && fcs_next && control_next;

    // The held record is read by the FIFO only with record_valid
    always @(posedge eth_rx_clk)
        if (packed_strobe)
            held_word <= {packed_parity, packed_record};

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
            long_enough     <= records_closed;
            arp_long_enough <= arp_minimum_seen;
        end

    always @(posedge eth_rx_clk or posedge eth_rx_rst)
        if (eth_rx_rst) begin
            held_valid    <= 1'b0;
            frame_written <= 1'b0;
            overflow      <= 1'b0;
            record_valid  <= 1'b0;
            record_first  <= 1'b0;
            record_last   <= 1'b0;
            record_sent   <= 1'b0;
            abort         <= 1'b0;
            ev_frame_good <= 1'b0;
            ev_fcs_error  <= 1'b0;
            ev_control    <= 1'b0;
            ev_dropped    <= 1'b0;
            ev_overflow   <= 1'b0;
        end else begin
            abort         <= 1'b0;
            ev_frame_good <= 1'b0;
            ev_fcs_error  <= 1'b0;
            ev_control    <= 1'b0;
            ev_dropped    <= 1'b0;
            ev_overflow   <= 1'b0;

            held_valid   <= held_valid_next;
            overflow     <= overflow_next;
            record_valid <= middle_next || final_next;
            record_first <= !record_sent;
            record_last  <= final_next;

            if (starting)
                record_sent <= 1'b0;
            else if (middle_next || final_next)
                record_sent <= 1'b1;

            if (starting)
                frame_written <= 1'b0;

            if (packed_strobe && middle_write)
                frame_written <= 1'b1;

            if (closing) begin
                abort <= frame_written && !accept;

                ev_frame_good <= fcs_good;
                ev_fcs_error  <= !fcs_good;
                ev_control    <= accept;
                ev_overflow   <= fcs_good && control_ok && !accept;

                ev_dropped <= fcs_good && !control_ok && !arp_ok;
            end
        end

endmodule
