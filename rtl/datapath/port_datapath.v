// ============================================================================
// port_datapath.v  Staging buffer, SDRAM copy and transmit scheduler
// ============================================================================

module port_datapath #(
    parameter PORT = 0
) (
    input  wire         core_clk,
    input  wire         core_rst,

    // packets from the builder
    input  wire         pkt_valid,
    output wire         pkt_ready,
    input  wire [63:0]  pkt_data,
    input  wire         pkt_first,
    input  wire         pkt_last,
    input  wire [3:0]   pkt_count,
    input  wire [7:0]   pkt_conn,
    input  wire         pkt_class,
    input  wire         pkt_error,

    // engine: new packet
    output reg          new_valid,
    input  wire         new_ready,
    output reg  [7:0]   new_conn,
    output reg          new_class,
    output reg  [10:0]  new_length,
    output wire         new_parity,
    input  wire         resp_valid,
    input  wire         resp_accept,
    input  wire [11:0]  resp_slot,
    input  wire [15:0]  resp_seq,
    input  wire [15:0]  resp_order,
    input  wire [15:0]  resp_incarnation,

    // engine: release, completion, probe, read error
    input  wire         rel_valid,
    output wire         rel_ready,
    input  wire [11:0]  rel_slot,
    input  wire [7:0]   rel_conn,
    input  wire         rel_class,
    input  wire [15:0]  rel_seq,
    input  wire         rel_retransmit,
    output reg          done_valid,
    output reg  [11:0]  done_slot,
    input  wire         probe_valid,
    output wire         probe_ready,
    input  wire [7:0]   probe_conn,
    input  wire [15:0]  probe_incarnation,
    output reg          rd_error_valid,
    output reg  [11:0]  rd_error_slot,

    // SDRAM write, to the channel of the slot's low bit
    output wire [1:0]   sd_wr_valid,
    input  wire [1:0]   sd_wr_ready,
    output wire [63:0]  sd_wr_data,
    output wire         sd_wr_first,
    output wire         sd_wr_last,
    output wire [10:0]  sd_wr_slot,
    output wire         sd_wr_poison,

    // SDRAM read
    output wire [1:0]   sd_rd_req_valid,
    input  wire [1:0]   sd_rd_req_ready,
    output wire [10:0]  sd_rd_req_slot,
    input  wire [1:0]   sd_rd_valid,
    output wire [1:0]   sd_rd_ready,
    input  wire [127:0] sd_rd_data,
    input  wire [1:0]   sd_rd_first,
    input  wire [1:0]   sd_rd_last,
    input  wire [7:0]   sd_rd_count,
    input  wire [1:0]   sd_rd_error,

    // transmit to the MAC
    output wire         tx_valid,
    input  wire         tx_ready,
    output wire [63:0]  tx_data,
    output wire         tx_first,
    output wire         tx_last,
    output wire [3:0]   tx_count,
    output wire         tx_poison,

    input  wire         port_down,
    input  wire         scrub_tick,
    output reg          ev_ecc_corrected,
    output reg          ev_ecc_uncorrectable,
    output reg          ev_scrub_wrap,
    output reg  [7:0]   ev_counts
);

    localparam BUFFERS = 16;

    integer b;

    // header word 0 and 1 of a transport packet, bytes in wire order
    function [63:0] header_word0;
        input [7:0]  packet_type;
        input        packet_class;
        input        retransmission;
        input [7:0]  connection;
        input [15:0] incarnation;
        header_word0 = {incarnation[7:0], incarnation[15:8], connection, 8'd0,
                        7'd0, retransmission, 7'd0, packet_class, packet_type, 8'd1};
    endfunction

    function [63:0] header_word1;
        input [15:0] sequence_number;
        input [15:0] order;
        input [10:0] length;
        header_word1 = {8'd0, PORT[7:0], length[7:0], 5'd0, length[10:8],
                        order[7:0], order[15:8], sequence_number[7:0], sequence_number[15:8]};
    endfunction

    // ========================================================================
    // Staging buffers
    // ========================================================================

    localparam SEND_IDLE = 3'd0, SEND_PROBE = 3'd1, SEND_STAGED = 3'd2,
               SEND_REQUEST = 3'd3, SEND_SDRAM = 3'd4, SEND_DONE = 3'd5;

    reg [2:0]  send_state;
    reg [7:0]  send_word;
    reg        send_retx;
    reg [11:0] send_slot;
    reg        send_channel;
    reg        send_error;
    reg        send_read_issued;
    reg        send_read_pending;
    reg        send_read_first;
    reg        send_read_last;
    reg [3:0]  send_read_count;
    reg        send_issued_last;
    reg [3:0]  send_issued_count;
    reg [7:0]  probe_conn_held;
    reg [15:0] probe_inc_held;

    localparam FREE = 2'd0, FILLING = 2'd1, WAITING = 2'd2, HELD = 2'd3;

    reg [1:0]  buffer_state [0:BUFFERS-1];
    reg        copied       [0:BUFFERS-1];
    reg        sent         [0:BUFFERS-1];
    reg        sending      [0:BUFFERS-1];
    reg [11:0] buffer_slot  [0:BUFFERS-1];

    // buffer descriptors in SECDED LUT RAM, one read copy for each sequencer
    // {connection, class, length, slot, sequence, order, incarnation}
    localparam DESC_WIDTH = 80;

    reg  [3:0]            desc_write_buffer;
    reg  [DESC_WIDTH-1:0] desc_write_data;
    reg                   desc_write;
    wire [7:0]            desc_write_check;
    wire [87:0]           copy_desc_raw;
    wire [87:0]           send_desc_raw;
    wire [DESC_WIDTH-1:0] copy_desc;
    wire [DESC_WIDTH-1:0] send_desc;
    wire                  copy_desc_double;
    wire                  send_desc_double;
    reg  [3:0]            copy_buffer;
    reg  [3:0]            send_buffer;

    secded_encode #(.DATA_WIDTH(DESC_WIDTH)) desc_encoder (
        .data  (desc_write_data),
        .check (desc_write_check)
    );

    ram_lut_dc #(.WIDTH(88), .ADDR_WIDTH(4)) copy_desc_ram (
        .wr_clk  (core_clk),
        .wr_en   (desc_write),
        .wr_addr (desc_write_buffer),
        .wr_data ({desc_write_check, desc_write_data}),
        .rd_addr (copy_buffer),
        .rd_data (copy_desc_raw)
    );

    ram_lut_dc #(.WIDTH(88), .ADDR_WIDTH(4)) send_desc_ram (
        .wr_clk  (core_clk),
        .wr_en   (desc_write),
        .wr_addr (desc_write_buffer),
        .wr_data ({desc_write_check, desc_write_data}),
        .rd_addr (send_buffer),
        .rd_data (send_desc_raw)
    );

    secded_decode #(.DATA_WIDTH(DESC_WIDTH)) copy_desc_decoder (
        .data_in      (copy_desc_raw[DESC_WIDTH-1:0]),
        .check_in     (copy_desc_raw[87:DESC_WIDTH]),
        .data_out     (copy_desc),
        .single_error (),
        .double_error (copy_desc_double)
    );

    secded_decode #(.DATA_WIDTH(DESC_WIDTH)) send_desc_decoder (
        .data_in      (send_desc_raw[DESC_WIDTH-1:0]),
        .check_in     (send_desc_raw[87:DESC_WIDTH]),
        .data_out     (send_desc),
        .single_error (),
        .double_error (send_desc_double)
    );

    // The decoded descriptors are registered, so each sequencer waits one
    // settling cycle after it changes buffer before it uses them.
    reg  [DESC_WIDTH-1:0] copy_desc_held;
    reg  [DESC_WIDTH-1:0] send_desc_held;
    reg                   copy_desc_bad;
    reg                   send_desc_bad;

    always @(posedge core_clk) begin
        copy_desc_held <= copy_desc;
        send_desc_held <= send_desc;
        copy_desc_bad  <= copy_desc_double;
        send_desc_bad  <= send_desc_double;
    end

    wire [7:0]  copy_conn  = copy_desc_held[79:72];
    wire        copy_class = copy_desc_held[71];
    wire [10:0] copy_len   = copy_desc_held[70:60];
    wire [11:0] copy_slot  = copy_desc_held[59:48];
    wire [15:0] copy_seq   = copy_desc_held[47:32];
    wire [15:0] copy_order = copy_desc_held[31:16];
    wire [15:0] copy_inc   = copy_desc_held[15:0];
    wire [7:0]  send_conn  = send_desc_held[79:72];
    wire        send_class = send_desc_held[71];
    wire [10:0] send_len   = send_desc_held[70:60];
    wire [15:0] send_seq   = send_desc_held[47:32];
    wire [15:0] send_order = send_desc_held[31:16];
    wire [15:0] send_inc   = send_desc_held[15:0];
    wire [7:0]  copy_words = 8'd3 + ((copy_len + 11'd7) >> 3);
    wire [7:0]  send_words = 8'd3 + ((send_len + 11'd7) >> 3);
    reg         copy_settle;
    reg         send_settle;

    // staging RAM, 16 buffers of 128 words
    reg         stage_wr_en;
    reg  [10:0] stage_wr_addr;
    reg  [63:0] stage_wr_data;
    reg         stage_rd_en;
    reg  [10:0] stage_rd_addr;
    wire [63:0] stage_rd_data;
    wire        stage_single;
    wire        stage_double;

    // the RAM output is registered ahead of the decoder, so a read takes two cycles
    ecc_ram_sdp #(.ADDR_WIDTH(11), .REGISTER_OUTPUT(1)) staging (
        .clk       (core_clk),
        .wr_en     (stage_wr_en),
        .wr_addr   (stage_wr_addr),
        .wr_data   (stage_wr_data),
        .rd_en     (stage_rd_en),
        .rd_addr   (stage_rd_addr),
        .rd_data   (stage_rd_data),
        .rd_single (stage_single),
        .rd_double (stage_double)
    );

    // ========================================================================
    // Release queue
    // ========================================================================

    wire [37:0] release_entry;
    reg  [2:0]  release_head;
    reg  [2:0]  release_tail;
    reg  [3:0]  release_count;

    assign rel_ready = !core_rst && release_count < 8;

    ram_lut_dc #(.WIDTH(38), .ADDR_WIDTH(3)) release_queue (
        .wr_clk  (core_clk),
        .wr_en   (rel_valid && rel_ready),
        .wr_addr (release_tail),
        .wr_data ({rel_slot, rel_retransmit, rel_conn, rel_class, rel_seq}),
        .rd_addr (release_head),
        .rd_data (release_entry)
    );

    wire [11:0] head_slot  = release_entry[37:26];
    wire        head_retx  = release_entry[25];
    wire [7:0]  head_conn  = release_entry[24:17];
    wire        head_class = release_entry[16];
    wire [15:0] head_seq   = release_entry[15:0];
    reg  [BUFFERS-1:0] head_match;
    reg         head_found;
    reg  [3:0]  head_buffer;

    always @* begin
        head_found  = 1'b0;
        head_buffer = 0;
        for (b = BUFFERS - 1; b >= 0; b = b - 1) begin
            head_match[b] = buffer_state[b] == HELD && buffer_slot[b] == head_slot;
            if (head_match[b]) begin
                head_found  = 1'b1;
                head_buffer = b;
            end
        end
    end

    // free and evictable buffers
    reg [BUFFERS-1:0] free_mask;
    reg [BUFFERS-1:0] evict_mask;
    reg [3:0]         first_free;
    reg [3:0]         first_evict;

    always @* begin
        free_mask   = 0;
        evict_mask  = 0;
        first_free  = 0;
        first_evict = 0;
        for (b = BUFFERS - 1; b >= 0; b = b - 1) begin
            free_mask[b]  = buffer_state[b] == FREE;
            evict_mask[b] = buffer_state[b] == HELD && copied[b] && !sending[b];
            if (free_mask[b])
                first_free = b;
            if (evict_mask[b])
                first_evict = b;
        end
    end

    // ========================================================================
    // Ingest
    // ========================================================================

    reg        ingest_active;
    reg [3:0]  ingest_buffer;
    reg [6:0]  ingest_word;
    reg [10:0] ingest_bytes;

    // buffers waiting for the engine's answer, in request order
    reg [3:0] answer_head;
    reg [3:0] answer_tail;
    reg [4:0] answer_count;

    wire ingest_buffer_ok = ingest_active || (|free_mask);
    wire ingest_end_ok    = !pkt_last || !new_valid;
    assign pkt_ready = !core_rst && ingest_buffer_ok && ingest_end_ok && answer_count < BUFFERS;
    wire ingest = pkt_valid && pkt_ready;
    wire [3:0] ingest_target = ingest_active ? ingest_buffer : first_free;
    // No buffer is evicted in a cycle where the scheduler may pick one, which
    // keeps the slot lookup out of the eviction path.
    wire scheduler_picking = send_state == SEND_IDLE && !port_down && release_count != 0;
    wire evict = pkt_valid && !ingest_active && !(|free_mask) && (|evict_mask) && !scheduler_picking;

    // {buffer, connection, class, length} of each packet waiting for its answer
    wire [23:0] answer_entry;
    reg  [7:0]  ingest_conn;
    reg         ingest_class;

    ram_lut_dc #(.WIDTH(24), .ADDR_WIDTH(4)) answer_queue (
        .wr_clk  (core_clk),
        .wr_en   (ingest && pkt_last && !pkt_error),
        .wr_addr (answer_tail),
        .wr_data ({ingest_target, ingest_active ? ingest_conn : pkt_conn,
                   ingest_active ? ingest_class : pkt_class, ingest_bytes + {7'd0, pkt_count}}),
        .rd_addr (answer_head),
        .rd_data (answer_entry)
    );

    wire [3:0] answer_buffer = answer_entry[23:20];

    assign new_parity = ^{new_conn, new_class, new_length};

    // ========================================================================
    // SDRAM copy queue
    // ========================================================================

    wire [3:0] copy_queue_head;
    reg [3:0] copy_head;
    reg [3:0] copy_tail;
    reg [4:0] copy_count;

    ram_lut_dc #(.WIDTH(4), .ADDR_WIDTH(4)) copy_queue (
        .wr_clk  (core_clk),
        .wr_en   (resp_valid && resp_accept),
        .wr_addr (copy_tail),
        .wr_data (answer_buffer),
        .rd_addr (copy_head),
        .rd_data (copy_queue_head)
    );

    // ========================================================================
    // Output word buffers (two entries each)
    // ========================================================================

    // copy path: {buffer, poison, channel, slot, first, last, data}
    wire [82:0] copy_entry;
    reg [1:0]  copy_out_head;
    reg [1:0]  copy_in_tail;
    reg [2:0]  copy_fill;

    // transmit path: {poison, first, last, count, data}
    wire [70:0] send_entry;
    reg [1:0]  send_out_head;
    reg [1:0]  send_in_tail;
    reg [2:0]  send_fill;

    wire [18:0] copy_head_flags = copy_entry[82:64];
    wire        copy_out_valid  = copy_fill != 0;
    wire        copy_channel    = copy_head_flags[13];
    wire        copy_pop        = copy_out_valid && sd_wr_ready[copy_channel];

    assign sd_wr_valid  = copy_out_valid ? (copy_channel ? 2'b10 : 2'b01) : 2'b00;
    assign sd_wr_data   = copy_entry[63:0];
    assign sd_wr_poison = copy_head_flags[14];
    assign sd_wr_slot   = copy_head_flags[12:2];
    assign sd_wr_first  = copy_head_flags[1];
    assign sd_wr_last   = copy_head_flags[0];

    wire [6:0] send_head_flags = send_entry[70:64];
    wire       send_out_valid  = send_fill != 0;
    wire       send_pop        = send_out_valid && tx_ready;

    assign tx_valid  = send_out_valid;
    assign tx_data   = send_entry[63:0];
    assign tx_poison = send_head_flags[6];
    assign tx_first  = send_head_flags[5];
    assign tx_last   = send_head_flags[4];
    assign tx_count  = send_head_flags[3:0];

    // ========================================================================
    // Copy sequencer
    // ========================================================================

    reg        copy_active;
    reg [7:0]  copy_word;          // 0..2 header, then payload
    reg        copy_read_issued;
    reg        copy_read_pending;
    reg        copy_issued_last;
    reg        copy_read_last;
    wire       copy_room  = copy_fill + copy_read_issued + copy_read_pending < 4;
    wire       copy_wants_read = copy_active && !copy_settle && copy_word >= 3 && copy_room;
    wire       copy_read_grant;
    // the next packet starts once the last reads of the previous one have landed,
    // because their words are tagged from the current descriptor
    wire       copy_start      = !copy_active && copy_count != 0 && !copy_read_issued && !copy_read_pending;

    // ========================================================================
    // Send sequencer
    // ========================================================================

    wire       send_room  = send_fill + send_read_issued + send_read_pending < 4;
    wire       send_wants_read = send_state == SEND_STAGED && !send_settle && send_word >= 3 && send_room;

    assign probe_ready = !core_rst && send_state == SEND_IDLE && !port_down;

    wire       sdram_word_valid = sd_rd_valid[send_channel];
    wire [63:0] sdram_word      = send_channel ? sd_rd_data[127:64] : sd_rd_data[63:0];
    wire       sdram_word_first = sd_rd_first[send_channel];
    wire       sdram_word_last  = sd_rd_last[send_channel];
    wire [3:0] sdram_word_count = send_channel ? sd_rd_count[7:4] : sd_rd_count[3:0];
    wire       sdram_word_error = sd_rd_error[send_channel];
    // A slot whose header is not the released packet's (a write lost in an
    // SDRAM reset) is handled like an uncorrectable read.
    reg  [7:0]  expect_conn;
    reg         expect_class;
    reg  [15:0] expect_seq;
    reg  [1:0]  header_word;
    wire        header_mismatch =
        (header_word == 2'd0 && (sdram_word[15:8] != 8'd1 || sdram_word[23:16] != {7'd0, expect_class} ||
                                 sdram_word[47:32] != {expect_conn, 8'd0})) ||
        (header_word == 2'd1 && sdram_word[15:0] != {expect_seq[7:0], expect_seq[15:8]});
    wire        sdram_bad = send_error | sdram_word_error | header_mismatch;
    wire       sdram_take       = send_state == SEND_SDRAM && sdram_word_valid &&
                                  send_fill < 4;

    assign sd_rd_ready     = (send_state == SEND_SDRAM && send_fill < 4) ?
                             (send_channel ? 2'b10 : 2'b01) : 2'b00;
    assign sd_rd_req_valid = send_state == SEND_REQUEST ? (send_channel ? 2'b10 : 2'b01) : 2'b00;
    assign sd_rd_req_slot  = send_slot[11:1];

    // ========================================================================
    // Word buffer pushes
    // ========================================================================

    // header words wait until the previous packet's reads have landed
    wire       copy_header_push = copy_active && !copy_settle && copy_word < 3 && copy_room &&
                                  !copy_read_issued && !copy_read_pending;
    wire       copy_push        = copy_header_push || copy_read_pending;
    reg [82:0] copy_push_entry;

    always @*
        if (copy_header_push)
            copy_push_entry = {copy_buffer, copy_desc_bad, copy_slot[0], copy_slot[11:1], copy_word == 0, 1'b0,
                               copy_word == 0 ? header_word0(8'd1, copy_class, 1'b0, copy_conn, copy_inc) :
                               copy_word == 1 ? header_word1(copy_seq, copy_order, copy_len) : 64'd0};
        else
            copy_push_entry = {copy_buffer, stage_double | copy_desc_bad, copy_slot[0], copy_slot[11:1], 1'b0,
                               copy_read_last, stage_rd_data};

    ram_lut_dc #(.WIDTH(83), .ADDR_WIDTH(2)) copy_words_buffer (
        .wr_clk  (core_clk),
        .wr_en   (copy_push && !core_rst),
        .wr_addr (copy_in_tail),
        .wr_data (copy_push_entry),
        .rd_addr (copy_out_head),
        .rd_data (copy_entry)
    );

    wire       probe_push  = send_state == SEND_PROBE && send_room;
    wire       staged_push = send_state == SEND_STAGED && !send_settle && send_word < 3 && send_room;
    wire       send_push   = probe_push || staged_push || sdram_take || send_read_pending;
    reg [70:0] send_push_entry;

    always @*
        if (probe_push)
            send_push_entry = {1'b0, send_word == 0, send_word == 2, 4'd8,
                               send_word == 0 ? header_word0(8'd2, 1'b0, 1'b0, probe_conn_held, probe_inc_held) :
                               send_word == 1 ? header_word1(16'd0, 16'd0, 11'd0) : 64'd0};
        else if (staged_push)
            send_push_entry = {send_desc_bad, send_word == 0, 1'b0, 4'd8,
                               send_word == 0 ? header_word0(8'd1, send_class, send_retx, send_conn, send_inc) :
                               send_word == 1 ? header_word1(send_seq, send_order, send_len) : 64'd0};
        else if (sdram_take)
            // the stored header has a clear retransmission flag, so it is set here
            send_push_entry = {sdram_bad, sdram_word_first, sdram_word_last, sdram_word_count,
                               sdram_word_first ? {sdram_word[63:25], sdram_word[24] | send_retx, sdram_word[23:0]}
                                                : sdram_word};
        else
            send_push_entry = {stage_double, 1'b0, send_read_last, send_read_count, stage_rd_data};

    ram_lut_dc #(.WIDTH(71), .ADDR_WIDTH(2)) send_words_buffer (
        .wr_clk  (core_clk),
        .wr_en   (send_push && !core_rst),
        .wr_addr (send_in_tail),
        .wr_data (send_push_entry),
        .rd_addr (send_out_head),
        .rd_data (send_entry)
    );

    // ========================================================================
    // Staging read port: send, copy, scrub
    // ========================================================================

    reg [10:0] scrub_address;
    reg        scrub_due;
    reg        scrub_issued;
    reg [10:0] scrub_issued_address;
    reg        scrub_issued_dirty;
    reg        scrub_pending;
    reg [10:0] scrub_pending_address;
    reg        scrub_pending_dirty;
    reg        scrub_writeback;
    reg [10:0] scrub_writeback_address;
    reg [63:0] scrub_writeback_data;
    wire       scrub_buffer_quiet = buffer_state[scrub_address[10:7]] != FILLING;
    wire       scrub_read = scrub_due && !send_wants_read && !copy_wants_read;

    // the send sequencer has the read port first
    assign copy_read_grant = copy_wants_read && !send_wants_read;

    always @* begin
        stage_rd_en   = send_wants_read || copy_wants_read || scrub_read;
        stage_rd_addr = send_wants_read ? {send_buffer, send_word[6:0] - 7'd3} :
                        copy_wants_read ? {copy_buffer, copy_word[6:0] - 7'd3} :
                                          scrub_address;
    end

    // Ingest owns the write port. A scrub write-back goes only to a buffer that
    // is not filling, and only when ingest leaves the port free.
    wire scrub_writeback_allowed = scrub_writeback && buffer_state[scrub_writeback_address[10:7]] != FILLING;

    always @* begin
        stage_wr_en   = ingest || scrub_writeback_allowed;
        stage_wr_addr = ingest ? {ingest_target, ingest_word} : scrub_writeback_address;
        stage_wr_data = ingest ? pkt_data : scrub_writeback_data;
    end

    // ========================================================================
    // Sequential
    // ========================================================================

    integer i;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            for (i = 0; i < BUFFERS; i = i + 1) begin
                buffer_state[i] <= FREE;
                copied[i]       <= 1'b0;
                sent[i]         <= 1'b0;
                sending[i]      <= 1'b0;
            end
            ingest_active     <= 1'b0;
            ingest_buffer     <= 0;
            ingest_word       <= 0;
            ingest_bytes      <= 0;
            new_valid         <= 1'b0;
            ingest_conn       <= 0;
            ingest_class      <= 1'b0;
            desc_write        <= 1'b0;
            desc_write_buffer <= 0;
            desc_write_data   <= 0;
            new_conn          <= 0;
            new_class         <= 1'b0;
            new_length        <= 0;
            answer_head       <= 0;
            answer_tail       <= 0;
            answer_count      <= 0;
            copy_head         <= 0;
            copy_tail         <= 0;
            copy_count        <= 0;
            release_head      <= 0;
            release_tail      <= 0;
            release_count     <= 0;
            copy_out_head     <= 0;
            copy_in_tail      <= 0;
            copy_fill         <= 0;
            send_out_head     <= 0;
            send_in_tail      <= 0;
            send_fill         <= 0;
            copy_active       <= 1'b0;
            copy_buffer       <= 0;
            copy_word         <= 0;
            copy_settle       <= 1'b0;
            send_settle       <= 1'b0;
            copy_read_issued  <= 1'b0;
            copy_read_pending <= 1'b0;
            copy_issued_last  <= 1'b0;
            copy_read_last    <= 1'b0;
            send_state        <= SEND_IDLE;
            send_buffer       <= 0;
            send_word         <= 0;
            send_retx         <= 1'b0;
            send_slot         <= 0;
            send_channel      <= 1'b0;
            send_error        <= 1'b0;
            expect_conn       <= 0;
            expect_class      <= 1'b0;
            expect_seq        <= 0;
            header_word       <= 0;
            send_read_issued  <= 1'b0;
            send_read_pending <= 1'b0;
            send_issued_last  <= 1'b0;
            send_issued_count <= 0;
            send_read_first   <= 1'b0;
            send_read_last    <= 1'b0;
            send_read_count   <= 0;
            probe_conn_held   <= 0;
            probe_inc_held    <= 0;
            done_valid        <= 1'b0;
            done_slot         <= 0;
            rd_error_valid    <= 1'b0;
            rd_error_slot     <= 0;
            scrub_address     <= 0;
            scrub_due         <= 1'b0;
            scrub_issued      <= 1'b0;
            scrub_issued_address <= 0;
            scrub_issued_dirty <= 1'b0;
            scrub_pending     <= 1'b0;
            scrub_pending_address <= 0;
            scrub_pending_dirty <= 1'b0;
            scrub_writeback   <= 1'b0;
            scrub_writeback_address <= 0;
            scrub_writeback_data <= 0;
            ev_ecc_corrected  <= 1'b0;
            ev_ecc_uncorrectable <= 1'b0;
            ev_scrub_wrap     <= 1'b0;
            ev_counts         <= 0;
        end else begin
            done_valid           <= 1'b0;
            rd_error_valid       <= 1'b0;
            ev_ecc_corrected     <= 1'b0;
            ev_ecc_uncorrectable <= 1'b0;
            ev_scrub_wrap        <= 1'b0;
            ev_counts            <= 0;

            // ---------------- ingest ----------------
            if (evict) begin
                buffer_state[first_evict] <= FREE;
                ev_counts[4]              <= 1'b1;
            end

            if (ingest) begin
                if (!ingest_active) begin
                    buffer_state[first_free] <= FILLING;
                    ingest_conn              <= pkt_conn;
                    ingest_class             <= pkt_class;
                    ingest_buffer            <= first_free;
                end
                ingest_active <= !pkt_last;
                ingest_word   <= pkt_last ? 7'd0 : ingest_word + 1'b1;
                ingest_bytes  <= pkt_last ? 11'd0 : ingest_bytes + pkt_count;
                // a packet with an uncorrectable front-end word is dropped before it has a sequence number
                if (pkt_last && pkt_error) begin
                    buffer_state[ingest_target] <= FREE;
                    ev_counts[6]                <= 1'b1;
                end else if (pkt_last) begin
                    buffer_state[ingest_target] <= WAITING;
                    new_valid                   <= 1'b1;
                    new_conn                    <= ingest_active ? ingest_conn : pkt_conn;
                    new_class                   <= ingest_active ? ingest_class : pkt_class;
                    new_length                  <= ingest_bytes + pkt_count;
                    answer_tail                 <= answer_tail + 1'b1;
                    ev_counts[0]                <= 1'b1;
                end
            end

            if (new_valid && new_ready)
                new_valid <= 1'b0;

            // ---------------- engine answer ----------------
            desc_write        <= resp_valid && resp_accept;
            desc_write_buffer <= answer_buffer;
            desc_write_data   <= {answer_entry[19:0], resp_slot, resp_seq, resp_order, resp_incarnation};
            if (resp_valid) begin
                answer_head <= answer_head + 1'b1;
                if (resp_accept) begin
                    // a slot taken again retires any stale buffer that still names it
                    for (i = 0; i < BUFFERS; i = i + 1)
                        if (buffer_state[i] == HELD && buffer_slot[i] == resp_slot)
                            buffer_state[i] <= FREE;
                    buffer_state[answer_buffer] <= HELD;
                    buffer_slot[answer_buffer]  <= resp_slot;
                    copied[answer_buffer]       <= 1'b0;
                    sent[answer_buffer]         <= 1'b0;
                    copy_tail                               <= copy_tail + 1'b1;
                end else begin
                    buffer_state[answer_buffer] <= FREE;
                    ev_counts[7]                            <= 1'b1;
                end
            end
            answer_count <= answer_count + (ingest && pkt_last && !pkt_error) - resp_valid;
            copy_count   <= copy_count + (resp_valid && resp_accept) - copy_start;

            // ---------------- SDRAM copy ----------------
            copy_settle <= copy_start;
            if (copy_start) begin
                copy_active <= 1'b1;
                copy_buffer <= copy_queue_head;
                copy_word   <= 0;
                copy_head   <= copy_head + 1'b1;
            end

            copy_read_issued  <= copy_read_grant;
            copy_issued_last  <= copy_word == copy_words - 1'b1;
            copy_read_pending <= copy_read_issued;
            copy_read_last    <= copy_issued_last;

            if (copy_header_push) begin
                copy_word <= copy_word + 1'b1;
            end else if (copy_read_grant) begin
                copy_word <= copy_word + 1'b1;
                if (copy_word == copy_words - 1'b1)
                    copy_active <= 1'b0;
            end

            if (copy_push)
                copy_in_tail <= copy_in_tail + 1'b1;

            // copied once the last word is with the controller, so a later read sees it
            if (copy_pop && copy_head_flags[0])
                copied[copy_head_flags[18:15]] <= 1'b1;

            copy_fill <= copy_fill + copy_push - copy_pop;
            if (copy_pop)
                copy_out_head <= copy_out_head + 1'b1;

            // ---------------- release queue ----------------
            if (rel_valid && rel_ready) begin
                release_tail               <= release_tail + 1'b1;
            end

            // ---------------- send sequencer ----------------
            send_read_issued  <= send_wants_read;
            send_settle       <= send_state == SEND_IDLE;
            send_read_pending <= send_read_issued;
            send_read_last    <= send_issued_last;
            send_read_count   <= send_issued_count;
            send_issued_last  <= send_word == send_words - 1'b1;
            send_issued_count <= (send_word == send_words - 1'b1) ?
                                 ((send_len[2:0] == 3'd0) ? 4'd8 : {1'b0, send_len[2:0]}) : 4'd8;

            case (send_state)
                SEND_IDLE:
                    if (!port_down) begin
                        if (probe_valid) begin
                            probe_conn_held <= probe_conn;
                            probe_inc_held  <= probe_incarnation;
                            send_word       <= 0;
                            send_state      <= SEND_PROBE;
                        end else if (release_count != 0) begin
                            send_slot    <= head_slot;
                            send_retx    <= head_retx;
                            expect_conn  <= head_conn;
                            expect_class <= head_class;
                            expect_seq   <= head_seq;
                            header_word  <= 2'd0;
                            send_channel <= head_slot[0];
                            send_word    <= 0;
                            send_error   <= 1'b0;
                            release_head <= release_head + 1'b1;
                            if (head_found) begin
                                send_buffer           <= head_buffer;
                                sending[head_buffer]  <= 1'b1;
                                send_state            <= SEND_STAGED;
                            end else
                                send_state <= SEND_REQUEST;
                        end
                    end

                SEND_PROBE:
                    if (send_room) begin
                        send_word                <= send_word + 1'b1;
                        if (send_word == 2) begin
                            send_state   <= SEND_IDLE;
                            ev_counts[3] <= 1'b1;
                        end
                    end

                SEND_STAGED: begin
                    if (staged_push) begin
                        send_word                <= send_word + 1'b1;
                    end else if (send_wants_read) begin
                        send_word <= send_word + 1'b1;
                        if (send_word == send_words - 1'b1)
                            send_state <= SEND_DONE;
                    end
                end

                SEND_REQUEST:
                    if (sd_rd_req_ready[send_channel])
                        send_state <= SEND_SDRAM;

                SEND_SDRAM:
                    if (sdram_take) begin
                        send_error               <= sdram_bad;
                        if (header_word != 2'd2)
                            header_word <= header_word + 1'b1;
                        if (sdram_word_last) begin
                            done_valid     <= 1'b1;
                            done_slot      <= send_slot;
                            rd_error_valid <= sdram_bad;
                            rd_error_slot  <= send_slot;
                            send_state     <= SEND_IDLE;
                            ev_counts[2]   <= 1'b1;
                            ev_counts[5]   <= sdram_bad;
                        end
                    end

                SEND_DONE:
                    // wait until the last staged word has reached the buffer
                    if (!send_read_issued && !send_read_pending) begin
                        done_valid           <= 1'b1;
                        done_slot            <= send_slot;
                        sent[send_buffer]    <= 1'b1;
                        sending[send_buffer] <= 1'b0;
                        send_state           <= SEND_IDLE;
                        ev_counts[1]         <= 1'b1;
                    end

                default:
                    send_state <= SEND_IDLE;
            endcase

            if (send_push)
                send_in_tail <= send_in_tail + 1'b1;

            send_fill <= send_fill + send_push - send_pop;
            if (send_pop)
                send_out_head <= send_out_head + 1'b1;

            release_count <= release_count + (rel_valid && rel_ready)
                           - (send_state == SEND_IDLE && !port_down && !probe_valid && release_count != 0);

            // a buffer both copied and sent is no longer needed
            for (i = 0; i < BUFFERS; i = i + 1)
                if (buffer_state[i] == HELD && copied[i] && sent[i] && !sending[i])
                    buffer_state[i] <= FREE;

            // ---------------- scrub (read, correct, write back) ----------------
            if (scrub_tick)
                scrub_due <= 1'b1;
            // an ingest write to the word between its scrub read and write-back
            // makes the read stale, so that write-back is dropped
            scrub_issued          <= scrub_read;
            scrub_issued_address  <= scrub_address;
            scrub_issued_dirty    <= 1'b0;
            scrub_pending         <= scrub_issued;
            scrub_pending_address <= scrub_issued_address;
            scrub_pending_dirty   <= scrub_issued_dirty ||
                                     (ingest && {ingest_target, ingest_word} == scrub_issued_address);
            if (scrub_read) begin
                scrub_due     <= 1'b0;
                scrub_address <= scrub_address + 1'b1;
                ev_scrub_wrap <= &scrub_address;
            end
            scrub_writeback <= 1'b0;
            if (scrub_pending) begin
                ev_ecc_corrected     <= stage_single;
                ev_ecc_uncorrectable <= stage_double;
                if (stage_single && buffer_state[scrub_pending_address[10:7]] != FILLING && !scrub_pending_dirty &&
                    !(ingest && {ingest_target, ingest_word} == scrub_pending_address)) begin
                    scrub_writeback         <= 1'b1;
                    scrub_writeback_address <= scrub_pending_address;
                    scrub_writeback_data    <= stage_rd_data;
                end
            end else if ((copy_read_pending || send_read_pending) && (stage_single || stage_double)) begin
                ev_ecc_corrected     <= stage_single;
                ev_ecc_uncorrectable <= stage_double;
            end
        end

endmodule
