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

    input  wire        cfg_open,
    output wire        cfg_release,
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

    input  wire        arp_pending,
    output wire        arp_replying,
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
    reg [2:0]  lane;
    reg        frame_arp;
    reg        frame_poison;
    reg [15:0] identification;

    reg [63:0] word;
    reg        word_last;

    reg [7:0]  send_byte;
    reg [1:0]  send_kind;

    assign arp_replying = frame_arp && state != IDLE;

    // ========================================================================
    // IPv4 header checksum
    // ========================================================================

    // The sum takes one header byte per cycle and turns its 16-bit word by a
    // byte each time, which adds bytes in their word lanes modulo 0xFFFF.
    // The carry is added back in the next step. During the preamble the
    // header select reads the addresses (bytes 26 to 33), and the constant
    // words 0x4500, 0x4000 and 0x4011 are preloaded as 0xC511. Three empty
    // steps after byte 19 clear the carry and leave the sum byte-swapped.
    reg  [7:0]  header_byte;
    reg         checksum_add;
    reg         checksum_step;
    reg  [16:0] checksum_sum;
    wire [15:0] checksum = ~{checksum_sum[7:0], checksum_sum[15:8]};

    always @(posedge eth_tx_clk)
        if (state == IDLE)
            checksum_sum <= 17'h0C511;
        else if (checksum_step)
            checksum_sum <= {1'b0, checksum_sum[7:0], checksum_sum[15:8]} +
                            {8'd0, checksum_sum[16], checksum_add ? header_byte : 8'h00};

    // ========================================================================
    // Header bytes
    // ========================================================================

    // The IPv4 length (bytes 16 and 17) and the UDP length (bytes 38 and
    // 39) share one adder. It is registered one byte ahead of use, and
    // count[5] tells the two halves of the header apart.
    reg  [10:0] payload_length;
    reg  [11:0] header_length;

    always @(posedge eth_tx_clk)
        header_length <= {1'b0, payload_length} + (count[5] ? 12'd8 : 12'd28);

    // One-hot header positions, one register per frame kind. The UDP
    // register also walks bytes 26 to 33 during the preamble for the
    // checksum. There is no asynchronous reset, so the IDLE load maps onto
    // the sync set and clear of the flip-flops. IDLE holds through a reset.
    reg  [41:0] udp_select;
    reg  [41:0] arp_select;
    wire        header_start = state == PREAMBLE && count == 6'd33;

    always @(posedge eth_tx_clk)
        if (state == IDLE) begin
            udp_select <= 42'd1 << 26;
            arp_select <= 42'd0;
        end else if (header_start) begin
            udp_select <= {41'd0, !frame_arp};
            arp_select <= {41'd0, frame_arp};
        end else begin
            udp_select <= udp_select << 1;
            arp_select <= arp_select << 1;
        end

    // Field byte i is taken where select bit i is set. Fields are big-endian
    // and left-aligned in the value.
    function [7:0] pick;
        input [47:0] value;
        input [5:0]  select;
        integer i;
        begin
            pick = 8'h00;
            for (i = 0; i < 6; i = i + 1)
                pick = pick | (value[47 - 8 * i -: 8] & {8{select[i]}});
        end
    endfunction

    // UDP frame
    wire [7:0] udp_byte =
        pick(cfg_remote_mac,                        udp_select[5:0]) |
        pick({32'h08004500, 16'd0},                 {2'd0, udp_select[15:12]}) |
        pick({4'd0, header_length, 32'd0},          {4'd0, udp_select[17:16] | udp_select[39:38]}) |
        pick({identification, 32'd0},               {4'd0, udp_select[19:18]}) |
        pick({32'h40004011, 16'd0},                 {2'd0, udp_select[23:20]}) |
        pick({checksum, 32'd0},                     {4'd0, udp_select[25:24]}) |
        pick({cfg_remote_ip, 16'd0},                {2'd0, udp_select[33:30]}) |
        pick({cfg_local_udp, cfg_remote_udp, 16'd0}, {2'd0, udp_select[37:34]});

    // ARP reply, its addresses read from the receiver
    wire [47:0] arp_mac = arp_data[79:32];
    wire [31:0] arp_ip  = arp_data[31:0];

    wire [7:0] arp_byte =
        pick(arp_mac,                               arp_select[5:0] | arp_select[37:32]) |
        pick(48'h080600010800,                      arp_select[17:12]) |
        pick({32'h06040002, 16'd0},                 {2'd0, arp_select[21:18]}) |
        pick({arp_ip, 16'd0},                       {2'd0, arp_select[41:38]});

    // Fields of both
    wire [7:0] shared_byte =
        pick(cfg_local_mac,                         udp_select[11:6] | arp_select[11:6] | arp_select[27:22]) |
        pick({cfg_local_ip, 16'd0},                 {2'd0, udp_select[29:26] | arp_select[31:28]});

    wire [7:0] next_byte = udp_byte | arp_byte | shared_byte;

    always @(posedge eth_tx_clk) begin
        header_byte   <= next_byte;
        checksum_add  <= state == PREAMBLE ||
                         (state == HEADER && count >= 6'd16 && count <= 6'd19);
        checksum_step <= state == PREAMBLE ||
                         (state == HEADER && count >= 6'd16 && count <= 6'd22);
    end

    // ========================================================================
    // Sequencer
    // ========================================================================

    // Ready depends on registered state and the head flag only, never on
    // valid, to keep the FIFO read path short.
    reg  [2:0] bytes_left;
    wire       lane_done   = bytes_left == 3'd0;
    // From the header on, count holds the bytes sent so far, up to the 60
    // that need no padding.
    wire       next_short  = count != 6'd59;
    wire [5:0] position_up = count + {5'd0, next_short};
    wire       word_usable = payload_valid && !payload_first;

    // The ready conditions are registered one cycle ahead, so that ready is
    // a single LUT on the head flag in front of the FIFO's stall control.
    // The rest term covers IDLE and a payload word's last byte when more
    // words follow, and the head term the last UDP header byte.
    reg  ready_rest;
    reg  ready_head;
    wire frame_start = cfg_open && (arp_pending || (payload_valid && payload_first));
    wire next_word_done = payload_count[2:0] == 3'd1 && !payload_last;

    always @(posedge eth_tx_clk or posedge eth_tx_rst)
        if (eth_tx_rst) begin
            ready_rest <= 1'b1;
            ready_head <= 1'b0;
        end else begin
            ready_head <= state == HEADER && udp_select[40];
            case (state)
                IDLE:
                    ready_rest <= !frame_start;
                HEADER:
                    ready_rest <= udp_select[41] && payload_valid && payload_first && next_word_done;
                PAYLOAD:
                    ready_rest <= lane_done ? !word_last && word_usable && next_word_done :
                                              !word_last && bytes_left == 3'd1;
                PREAMBLE, PAD, FCS:
                    ready_rest <= 1'b0;
                GAP:
                    ready_rest <= count == 6'd10;
                default:
                    ready_rest <= 1'b1;
            endcase
        end

    always @(*)
        payload_ready = (ready_rest && !payload_first) || (ready_head && payload_first);

    // The addresses are read from the held copy in core, which is reloaded
    // only after the window has been released. The window is kept from the
    // frame start through the last header byte, and from the last payload
    // word to the next IDLE, so back-to-back frames find it open. Only a core
    // reset closes it early, and the frame then goes out poisoned.
    assign cfg_release = (state == IDLE && !frame_start) ||
                         (state == HEADER && count == 6'd41) ||
                         (state == PAYLOAD && !word_last);

    always @(posedge eth_tx_clk or posedge eth_tx_rst)
        if (eth_tx_rst) begin
            state          <= IDLE;
            count          <= 6'd0;
            frame_arp      <= 1'b0;
            frame_poison   <= 1'b0;
            identification <= 16'd0;
            send_byte      <= 8'h00;
            send_kind      <= KIND_IDLE;
            ev_frame_sent  <= 1'b0;
            ev_arp_sent    <= 1'b0;
        end else begin
            ev_frame_sent <= 1'b0;
            ev_arp_sent   <= 1'b0;

            case (state)
                IDLE: begin
                    send_kind <= KIND_IDLE;
                    send_byte <= 8'h00;
                    count     <= 6'd26;
                    if (arp_pending && cfg_open) begin
                        state        <= PREAMBLE;
                        frame_arp    <= 1'b1;
                        frame_poison <= 1'b0;
                    end else if (frame_start) begin
                        state        <= PREAMBLE;
                        frame_arp    <= 1'b0;
                        frame_poison <= payload_meta[11];
                    end
                end

                PREAMBLE: begin
                    if (!cfg_open)
                        frame_poison <= 1'b1;
                    send_kind <= KIND_PREAMBLE;
                    send_byte <= (count == 6'd33) ? 8'hD5 : 8'h55;
                    count     <= count + 6'd1;
                    if (count == 6'd33) begin
                        state <= HEADER;
                        count <= 6'd0;
                    end
                end

                HEADER: begin
                    if (!cfg_open)
                        frame_poison <= 1'b1;
                    send_kind <= KIND_DATA;
                    send_byte <= next_byte;
                    count     <= count + 6'd1;
                    if (count == 6'd41) begin
                        if (frame_arp)
                            state <= PAD;
                        else if (payload_valid && payload_first) begin
                            state <= PAYLOAD;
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
                    count     <= position_up;
                    if (lane_done) begin
                        if (word_last)
                            state <= next_short ? PAD : FCS;
                        else if (word_usable) begin
                            if (payload_last && payload_error)
                                frame_poison <= 1'b1;
                        end else begin
                            state        <= next_short ? PAD : FCS;
                            frame_poison <= 1'b1;
                        end
                    end
                    if (lane_done && (word_last || !word_usable) && !next_short)
                        count <= 6'd0;
                end

                PAD: begin
                    send_kind <= KIND_DATA;
                    send_byte <= 8'h00;
                    count     <= position_up;
                    if (!next_short) begin
                        state <= FCS;
                        count <= 6'd0;
                    end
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
                        if (!frame_arp)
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

    // Payload word and lengths
    // These registers have no reset, because each is loaded in IDLE or in
    // the header before the UDP header or PAYLOAD reads it.
    wire take_word = state == HEADER ||
                     (state == PAYLOAD && lane_done && !word_last && word_usable);

    always @(posedge eth_tx_clk) begin
        if (state == IDLE)
            payload_length <= payload_meta[10:0];

        if (take_word) begin
            word       <= payload_data;
            bytes_left <= payload_count[2:0] - 3'd1;
            word_last  <= payload_last;
        end else
            bytes_left <= bytes_left - 3'd1;

        if (state != PAYLOAD || lane_done)
            lane <= 3'd0;
        else
            lane <= lane + 3'd1;
    end

    // ========================================================================
    // FCS and output register
    // ========================================================================

    reg  [31:0] crc;
    reg  [7:0]  tx_byte;
    reg         tx_en;
    wire [31:0] crc_next;

    // The FCS bytes go through the CRC as data, which shifts the register by
    // a byte. The register is preset in every cycle outside a frame, so it
    // needs no reset.
    eth_crc32 frame_crc (
        .crc_in  (crc),
        .data    (send_kind == KIND_FCS ? crc[7:0] : send_byte),
        .crc_out (crc_next)
    );

    always @(posedge eth_tx_clk)
        if (send_kind == KIND_DATA || send_kind == KIND_FCS)
            crc <= crc_next;
        else
            crc <= 32'hFFFFFFFF;

    // A poisoned frame sends the register without the final inversion,
    // so its FCS is wrong in every bit.
    always @(posedge eth_tx_clk or posedge eth_tx_rst)
        if (eth_tx_rst) begin
            tx_byte <= 8'h00;
            tx_en   <= 1'b0;
        end else begin
            tx_byte <= (send_kind == KIND_FCS) ? crc[7:0] ^ {8{!frame_poison}} : send_byte;
            tx_en   <= send_kind != KIND_IDLE;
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
