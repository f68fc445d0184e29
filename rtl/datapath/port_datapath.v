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
    output wire [11:0]  rd_error_slot,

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

`include "secded_functions.vh"

    localparam BUFFERS = 16;

    integer i;

    // ========================================================================
    // Buffer state
    // ========================================================================

    // A buffer is free when in_use is clear. held marks a buffer that the
    // engine accepted, whose slot is in the slot table and may be looked up.
    reg [BUFFERS-1:0]  in_use;
    reg [BUFFERS-1:0]  held;
    reg [BUFFERS-1:0]  copied;
    reg [BUFFERS-1:0]  sent;
    wire [BUFFERS-1:0] sending;
    wire [BUFFERS-1:0] finished;

    // lowest free and lowest evictable buffer
    function [3:0] lowest;
        input [BUFFERS-1:0] mask;
        reg   [1:0]         group;
        reg   [3:0]         nibble;
        begin
            group  = mask[3:0] != 0 ? 2'd0 : mask[7:4] != 0 ? 2'd1 : mask[11:8] != 0 ? 2'd2 : 2'd3;
            nibble = mask[4*group +: 4];
            lowest = {group, nibble[0] ? 2'd0 : nibble[1] ? 2'd1 : nibble[2] ? 2'd2 : 2'd3};
        end
    endfunction

    wire [BUFFERS-1:0] free_mask   = ~in_use;
    wire [BUFFERS-1:0] evict_mask  = held & copied & ~sent & ~sending;
    wire [3:0]         first_free  = lowest(free_mask);
    wire [3:0]         first_evict = lowest(evict_mask);

    // ========================================================================
    // Staging RAM, 16 buffers of 128 words
    // ========================================================================

    wire        stage_wr_en;
    wire [10:0] stage_wr_addr;
    reg         stage_rd_en;
    reg  [10:0] stage_rd_addr;
    wire        stage_back_en;
    wire [63:0] stage_rd_data;
    wire        stage_single;
    wire        stage_double;
    wire [27:0] stage_back_low;
    reg         desc_capture;
    wire [35:0] desc_read_word;

    // Collision free: ingest writes only a buffer that no sequencer reads,
    // a scrub read waits while ingest writes, and the scrub write-back goes
    // through the read port in a cycle with no read and no ingest. The codec
    // is kept as hierarchy, because flattened synthesis spreads it into the
    // output multiplexers and spends over 100 more LUTs.
    (* keep_hierarchy *)
    staging_ram #(.ADDR_WIDTH(11)) staging (
        .clk       (core_clk),
        .wr_en     (stage_wr_en),
        .wr_addr   (stage_wr_addr),
        .wr_data   (pkt_data),
        .rd_en     (stage_rd_en),
        .rd_addr   (stage_rd_addr),
        .back_en   (stage_back_en),
        .desc_en   (desc_capture),
        .desc_word (desc_read_word),
        .rd_data   (stage_rd_data),
        .rd_single (stage_single),
        .rd_double (stage_double),
        .back_low  (stage_back_low)
    );

    // ========================================================================
    // Ingest
    // ========================================================================

    reg        ingest_active;
    reg [3:0]  ingest_buffer;
    reg [6:0]  ingest_word;

    // Whole packets wait here for the engine's answer, in arrival order. One
    // at a time is offered on new_*, which with answer_buffer holds its
    // fields until the answer comes. Every queued packet keeps its own buffer
    // in use until it is answered, so the 16 places never overflow, and the
    // pointers carry a lap bit to tell a full queue from an empty one.
    reg [4:0]         answer_head;
    reg [4:0]         answer_tail;
    reg [3:0]         answer_buffer;
    reg [BUFFERS-1:0] answer_select;
    reg               answer_wait;
    reg               answer_read;

    wire ingest_buffer_ok = ingest_active || (|free_mask);
    wire scrub_writeback;
    reg  [2:0] desc_write_part;

    assign pkt_ready = !core_rst && ingest_buffer_ok && !scrub_writeback &&
                       !(|desc_write_part);

    wire        ingest        = pkt_valid && pkt_ready;
    wire [3:0]  ingest_target = ingest_active ? ingest_buffer : first_free;
    // Every word but the last carries eight bytes, so the length follows
    // from the word count and the last count.
    wire [7:0]  ingest_eights = {1'b0, ingest_word} + {7'd0, pkt_count[3]};
    wire [10:0] ingest_length = {ingest_eights, pkt_count[2:0]};
    wire        ingest_whole  = ingest && pkt_last && !pkt_error;

    // No buffer is evicted in a cycle where the scheduler may pick one, which
    // keeps the slot lookup out of the eviction path. Nor is one evicted
    // while another buffer frees itself or is dropped, since that one is
    // free in the next cycle.
    reg  [2:0] send_state;
    wire       scheduler_picking;
    wire       dropping;
    wire       evict = pkt_valid && !ingest_active && !(|free_mask) && (|evict_mask) && !scheduler_picking &&
                       !(|finished) && !dropping;

    // buffer numbers in arrival order
    wire [3:0] answer_queue_head;

    ram_lut_dc #(.WIDTH(4), .ADDR_WIDTH(4)) answer_queue (
        .wr_clk  (core_clk),
        .wr_en   (ingest_whole),
        .wr_addr (answer_tail[3:0]),
        .wr_data (ingest_target),
        .rd_addr (answer_head[3:0]),
        .rd_data (answer_queue_head)
    );

    // Ingest does not wait for the engine. After a credit stall the engine
    // can hold new_ready low for longer than the link FIFOs last while it
    // releases the backlog, so packets gather in staging instead.
    // The offer reads part 0 of the head buffer's descriptor and takes the
    // packet fields one cycle later, unchecked. It waits for a header fetch,
    // a descriptor write-back and the retire walk after an answer, and the
    // scrub waits for it.
    wire        header_grant;
    reg  [2:0]  header_fetch_part;
    wire        header_fetch = |header_fetch_part;
    reg  [11:0] scrub_address;
    reg         scrub_finish;
    reg         scrub_correct;
    wire        desc_scrub_read;
    wire        desc_scrub_finish = scrub_finish && scrub_address[11];
    reg         retire_pending;
    reg         retire;
    wire        offer      = answer_tail != answer_head && !answer_wait && !header_fetch && !desc_scrub_finish &&
                             !retire_pending && !retire;
    wire        resp_taken = resp_valid && resp_accept;

    assign new_parity = ^{new_conn, new_class, new_length};

    // ========================================================================
    // Buffer descriptors
    // ========================================================================

    // Every buffer has three descriptor words at {buffer, part} in one block
    // RAM. Each word holds 28 data bits and the check bits of the (72,64)
    // code, whose upper 36 data bits are zero and not stored.
    //   part 0  {connection, class, length, slot[11:4]}
    //   part 1  {slot[3:0], sequence, order[15:8]}
    //   part 2  {order[7:0], incarnation}
    // Ingest writes part 0 with the packet fields. An accepted answer writes
    // the three parts in the next three cycles, part 0 again from new_*, so
    // the descriptor holds the fields that the engine was offered.
    reg  [3:0]  desc_write_buffer;
    reg  [47:0] desc_answer;         // sequence, order, incarnation
    wire        desc_scrub_back;
    reg  [27:0] desc_write_data;
    reg  [5:0]  desc_write_address;
    wire [7:0]  desc_write_check;
    wire        desc_write_en = ingest_whole || (|desc_write_part) || desc_scrub_back;
    reg  [5:0]  desc_read_address;
    reg  [3:0]  desc_read_buffer;
    reg  [11:0] retire_slot;

    // Write sources, at most one per cycle. The selects come from registers
    // only, so a write-back that a header fetch blocks still selects its
    // data but does not write.
    wire desc_back_select  = desc_scrub_finish && scrub_correct && !(|desc_write_part);
    wire desc_ingest_write = !(|desc_write_part) && !(desc_scrub_finish && scrub_correct);

    always @* begin
        desc_write_data    = ({28{desc_write_part[0]}} & {new_conn, new_class, new_length, retire_slot[11:4]}) |
                             ({28{desc_write_part[1]}} & {retire_slot[3:0], desc_answer[47:24]}) |
                             ({28{desc_write_part[2]}} & {4'd0, desc_answer[23:0]}) |
                             ({28{desc_back_select}}   & stage_back_low) |
                             ({28{desc_ingest_write}}  & {pkt_conn, pkt_class, ingest_length, 8'd0});
        desc_write_address = ({6{|desc_write_part}}   & {desc_write_buffer, desc_write_part[2], desc_write_part[1]}) |
                             ({6{desc_back_select}}   & scrub_address[5:0]) |
                             ({6{desc_ingest_write}}  & {ingest_target, 2'd0});
    end

    // Check bits of the (72,64) code for the low 28 data bits. The overall
    // parity is taken straight from the data bits, not from the Hamming
    // bits, which keeps the encoder behind the write select two LUTs deep.
    function [27:0] desc_coverage;
        input integer n;
        integer j;
        integer k;
        integer weight;
        begin
            for (j = 0; j < 28; j = j + 1) begin
                weight = 0;
                for (k = 0; k < 7; k = k + 1)
                    weight = weight + ((secded_position(j) >> k) & 1);
                desc_coverage[j] = n < 7 ? ((secded_position(j) >> n) & 1) == 1 : weight % 2 == 0;
            end
        end
    endfunction

    genvar check_bit;
    generate
        for (check_bit = 0; check_bit < 8; check_bit = check_bit + 1) begin : desc_check
            localparam [27:0] MASK = desc_coverage(check_bit);
            assign desc_write_check[check_bit] = ^(desc_write_data & MASK);
        end
    endgenerate

    staging_memory #(.WIDTH(36), .ADDR_WIDTH(6)) desc_memory (
        .clk       (core_clk),
        .wr_en     (desc_write_en),
        .wr_addr   (desc_write_address),
        .wr_data   ({desc_write_check, desc_write_data}),
        .rd_en     (1'b1),
        .rd_addr   (desc_read_address),
        .rd_data   (desc_read_word),
        .back_en   (1'b0),
        .back_data (36'd0)
    );

    // The decoded descriptor leaves the staging decoder one part per cycle.
    reg  [2:0]  header_capture_part;
    reg  [2:0]  header_decode_part;
    wire [27:0] desc_part = stage_rd_data[27:0];

    // ========================================================================
    // Header port
    // ========================================================================

    // The copy and send sequencers take turns on the descriptor read and the
    // header fields. The owner reads descriptor parts 0 to 2 in the three
    // cycles after its grant, and each enters the staging decoder one cycle
    // later and loads its header fields the cycle after. Then header words
    // 0 to 2 are pushed into the owner's output word. No staging read is
    // issued during the fetch, so a read issued in the grant cycle is the
    // last one to land before part 0.
    reg        header_busy;
    reg        header_ready;
    reg        header_for_copy;
    reg        header_probe;
    reg        header_retx;
    reg [2:0]  header_word;        // one-hot, words 0 to 2
    reg [10:0] header_length;
    reg [15:0] header_incarnation;
    reg [7:0]  header_conn;
    reg        header_class;
    reg [31:0] header_sequence;    // sequence number and order index, as sent
    wire       header_push;
    wire       probe_grant;

    // The decoded descriptor or the probe request loads the header fields,
    // and the word to push is formed from them and header_word.
    always @(posedge core_clk)
        if (probe_grant) begin
            header_incarnation <= probe_incarnation;
            header_conn        <= probe_conn;
            header_class       <= 1'b0;
            header_length      <= 0;
            header_sequence    <= 0;
        end else begin
            if (header_decode_part[0]) begin
                header_conn   <= desc_part[27:20];
                header_class  <= desc_part[19];
                header_length <= desc_part[18:8];
            end
            if (header_decode_part[1])
                header_sequence[23:0] <= {desc_part[7:0], desc_part[15:8], desc_part[23:16]};
            if (header_decode_part[2]) begin
                header_sequence[31:24] <= desc_part[23:16];
                header_incarnation     <= desc_part[15:0];
            end
        end

    wire [63:0] header_word_0 = {header_incarnation[7:0], header_incarnation[15:8], header_conn, 8'd0,
                                 7'd0, header_retx, 7'd0, header_class, 6'd0, header_probe, !header_probe,
                                 8'd1};
    wire [63:0] header_word_1 = {8'd0, PORT[7:0], header_length[7:0], 5'd0, header_length[10:8],
                                 header_sequence};
    wire [63:0] header_data   = ({64{header_word[0]}} & header_word_0) |
                                ({64{header_word[1]}} & header_word_1);

    wire header_first_word = header_word[0];
    wire header_last_word  = header_word[2];

    // The index of the last payload word (127 for 1,024 bytes) is formed
    // from the registered length and loaded with the last header word, which
    // keeps the subtraction out of the cycle of the descriptor decode.
    wire [6:0] header_last_index = header_length[9:3] - (header_length[2:0] == 3'd0);

    // ========================================================================
    // Release queue
    // ========================================================================

    // {slot, retransmission, connection, class, sequence}
    wire [37:0] release_entry;
    reg  [3:0]  release_head;
    reg  [3:0]  release_tail;
    reg  [3:0]  release_count;

    // The packet in service keeps its entry at the head until it is done,
    // so nine entries leave eight waiting.
    assign rel_ready = !core_rst && release_count < 9;

    ram_lut_dc #(.WIDTH(38), .ADDR_WIDTH(4)) release_queue (
        .wr_clk  (core_clk),
        .wr_en   (rel_valid && rel_ready),
        .wr_addr (release_tail),
        .wr_data ({rel_slot, rel_retransmit, rel_conn, rel_class, rel_seq}),
        .rd_addr (release_head),
        .rd_data (release_entry)
    );

    wire [11:0] head_slot = release_entry[37:26];
    wire        head_retx = release_entry[25];

    // The SDRAM channel and the fields for the header check of an SDRAM
    // read are taken from a register, which keeps the LUT RAM read out of
    // the path into the send output word. The head changes only when it is
    // done, and an SDRAM read starts only after a lookup has walked all 16
    // buffers, so the register holds the head by then.
    reg  [25:0] head_check;
    wire        send_channel = head_check[25];
    wire [7:0]  head_conn    = head_check[24:17];
    wire        head_class   = head_check[16];
    wire [15:0] head_seq     = head_check[15:0];

    always @(posedge core_clk)
        head_check <= {release_entry[26], release_entry[24:0]};

    // ========================================================================
    // Slot search
    // ========================================================================

    // The slots of the accepted buffers are kept in LUT RAM, and a walk
    // compares one buffer per cycle. After an accepted answer the walk
    // retires every other held buffer that names the same slot. A lookup
    // walks until it finds the head's slot and claims that buffer in the
    // same cycle. A retire waits for a running lookup, and a lookup and the
    // next offer wait for the retire, so retire_slot and desc_write_buffer
    // hold still for its walk.
    reg  [3:0]  search_index;
    wire [11:0] search_value;
    wire [11:0] search_slot = retire ? retire_slot : head_slot;

    ram_lut_dc #(.WIDTH(12), .ADDR_WIDTH(4)) slot_table (
        .wr_clk  (core_clk),
        .wr_en   (resp_taken),
        .wr_addr (answer_buffer),
        .wr_data (resp_slot),
        .rd_addr (search_index),
        .rd_data (search_value)
    );

    wire               search_equal  = held[search_index] && search_value == search_slot;
    wire               search_last   = search_index == 4'd15;
    wire [BUFFERS-1:0] search_select = 1'b1 << search_index;
    wire               retire_hit    = retire && search_equal && search_index != desc_write_buffer;

    // ========================================================================
    // SDRAM copy queue
    // ========================================================================

    // accepted buffers, one place each, pointers with a lap bit
    wire [3:0] copy_queue_head;
    reg  [4:0] copy_head;
    reg  [4:0] copy_tail;

    ram_lut_dc #(.WIDTH(4), .ADDR_WIDTH(4)) copy_queue (
        .wr_clk  (core_clk),
        .wr_en   (resp_taken),
        .wr_addr (copy_tail[3:0]),
        .wr_data (answer_buffer),
        .rd_addr (copy_head[3:0]),
        .rd_data (copy_queue_head)
    );

    // ========================================================================
    // Copy sequencer
    // ========================================================================

    reg        copy_active;
    reg        copy_payload;
    reg [3:0]  copy_buffer;
    reg [11:0] copy_slot;
    reg [6:0]  copy_last;
    reg        copy_bad;
    reg [6:0]  copy_word;
    reg        copy_issue_done;
    reg        copy_read_issued;
    reg        copy_read_pending;
    reg [6:0]  copy_issued_index;
    reg [6:0]  copy_pending_index;
    reg        copy_issued_last;
    reg        copy_read_last;

    // copy output word: {poison, first, last, data}
    reg  [66:0] copy_entry;
    reg         copy_held;
    reg         copy_ready_seen;

    wire copy_idle  = !copy_held && !copy_read_issued && !copy_read_pending;
    wire copy_grant = !copy_active && copy_tail != copy_head && copy_idle && !header_busy;
    wire copy_last_word = copy_word == copy_last;

    // ========================================================================
    // Send sequencer
    // ========================================================================

    localparam SEND_IDLE    = 3'd0,
               SEND_WAIT    = 3'd1,
               SEND_HEADER  = 3'd2,
               SEND_STAGED  = 3'd3,
               SEND_DONE    = 3'd4,
               SEND_REQUEST = 3'd5,
               SEND_SDRAM   = 3'd6,
               SEND_LOOKUP  = 3'd7;

    reg [3:0]         send_buffer;
    reg [BUFFERS-1:0] send_select;
    reg               send_staged;
    reg [6:0]         send_last;
    reg [2:0]         send_tail;
    reg               send_bad;
    reg [6:0]         send_word;
    reg               send_issue_done;
    reg               send_error;
    reg [1:0]         sdram_word_index;
    reg               send_read_issued;
    reg               send_read_pending;
    reg [6:0]         send_issued_index;
    reg [6:0]         send_pending_index;
    reg               send_issued_last;
    reg               send_read_last;

    // send output word: {poison, first, last, count, data}
    reg  [70:0] send_entry;
    reg         send_held;
    reg         send_ready_seen;

    wire send_idle = !send_held && !send_read_issued && !send_read_pending;

    // One send from staging runs at a time, so its buffer is the one that
    // send_select holds from the claim to the end of the send.
    assign sending = {BUFFERS{send_staged}} & send_select;
    wire send_last_word = send_word == send_last;

    // A buffer both copied and sent is freed at this edge, so it is not found.
    wire head_found = send_state == SEND_LOOKUP && search_equal &&
                      !(copied[search_index] && sent[search_index]);
    wire [3:0] send_last_count = {send_tail == 3'd0, send_tail};

    assign scheduler_picking = (send_state == SEND_IDLE && !port_down && release_count != 0) ||
                               send_state == SEND_LOOKUP;

    assign probe_grant = send_state == SEND_IDLE && !port_down && probe_valid && send_idle &&
                       !header_busy && !copy_grant;
    wire lookup      = send_state == SEND_IDLE && !port_down && !probe_valid && release_count != 0 &&
                       !retire_pending && !retire;
    wire send_grant  = send_state == SEND_WAIT && send_idle && !header_busy && !copy_grant;
    assign header_grant = copy_grant || send_grant;

    assign probe_ready = !core_rst && probe_grant;

    // a read error is reported with the done of its slot
    assign rd_error_slot = done_slot;

    // the last staged word has reached the output word
    wire send_complete = send_state == SEND_DONE && !send_read_issued && !send_read_pending;

    // SDRAM read of the channel that holds the slot
    wire        sdram_word_valid = sd_rd_valid[send_channel];
    wire [63:0] sdram_word       = send_channel ? sd_rd_data[127:64] : sd_rd_data[63:0];
    wire        sdram_word_first = sd_rd_first[send_channel];
    wire        sdram_word_last  = sd_rd_last[send_channel];
    wire [3:0]  sdram_word_count = send_channel ? sd_rd_count[7:4] : sd_rd_count[3:0];
    wire        sdram_word_error = sd_rd_error[send_channel];

    // A slot whose header is not the released packet's (a write lost in an
    // SDRAM reset) is handled like an uncorrectable read.
    wire header_mismatch =
        (sdram_word_index == 2'd0 && (sdram_word[15:8] != 8'd1 || sdram_word[23:16] != {7'd0, head_class} ||
                                      sdram_word[47:32] != {head_conn, 8'd0})) ||
        (sdram_word_index == 2'd1 && sdram_word[15:0] != {head_seq[7:0], head_seq[15:8]});
    wire sdram_bad  = send_error | sdram_word_error | header_mismatch;
    wire sdram_take = send_state == SEND_SDRAM && sdram_word_valid && !send_held;

    assign sd_rd_ready     = (send_state == SEND_SDRAM && !send_held) ?
                             (send_channel ? 2'b10 : 2'b01) : 2'b00;
    assign sd_rd_req_valid = send_state == SEND_REQUEST ? (send_channel ? 2'b10 : 2'b01) : 2'b00;
    assign sd_rd_req_slot  = head_slot[11:1];

    // ========================================================================
    // Staging read port: send, copy, scrub
    // ========================================================================

    localparam SCRUB_LAST = 12'd2111;

    reg        scrub_due;
    reg        scrub_issued;
    reg        scrub_pending;
    reg        scrub_dirty;
    reg        scrub_single;

    // Scrub addresses 0 to 2,047 are staging words and 2,048 to 2,111 are
    // descriptor words. Any descriptor write during a descriptor scrub
    // marks its read stale.
    wire desc_write_functional = ingest_whole || (|desc_write_part);
    wire scrub_target  = scrub_address[11] ? desc_write_functional :
                         ingest && {ingest_target, ingest_word} == scrub_address[10:0];
    wire scrub_filling = ingest_active && ingest_buffer == scrub_address[10:7] && !scrub_address[11];

    // The send sequencer has the read port first. Reads run ahead of the
    // single output word and are replayed when a word lands on a full
    // output. A path that saw its consumer stall stops issuing, so a long
    // stall leaves the port to the other path and the scrub.
    wire send_wants_read = send_state == SEND_STAGED && !send_issue_done && (!send_held || send_ready_seen) &&
                           !scrub_finish && !header_fetch;
    wire copy_wants_read = copy_payload && !copy_issue_done && (!copy_held || copy_ready_seen) &&
                           !scrub_finish && !header_fetch;
    wire copy_read_grant = copy_wants_read && !send_wants_read;
    wire scrub_free      = scrub_due && !scrub_issued && !scrub_pending && !scrub_finish &&
                           !send_wants_read && !copy_wants_read && !header_fetch;
    wire stage_scrub_read = scrub_free && !scrub_address[11] && !ingest;

    // A descriptor word is not read while a write may reach it in the same
    // cycle, which for ingest is part 0 of its target buffer.
    assign desc_scrub_read = scrub_free && scrub_address[11] && !(|desc_write_part) && !offer &&
                             !(ingest && scrub_address[1:0] == 2'd0 && scrub_address[5:2] == ingest_target);
    wire   scrub_read      = stage_scrub_read || desc_scrub_read;

    always @* begin
        stage_rd_en   = send_wants_read || copy_wants_read || stage_scrub_read;
        stage_rd_addr = send_wants_read ? {send_buffer, send_word} :
                        copy_wants_read ? {copy_buffer, copy_word} :
                                          scrub_address[10:0];
    end

    // The descriptor RAM reads in every cycle, and only the read of a fetch,
    // an offer or a scrub is taken. This keeps the scrub's collision check
    // with ingest off the clock enable, and an idle read that meets a write
    // is never used.
    always @* begin
        desc_read_address = header_fetch ? {desc_read_buffer, header_fetch_part[2], header_fetch_part[1]} :
                            offer        ? {answer_queue_head, 2'd0} :
                                           scrub_address[5:0];
    end

    // The scrub write-back reaches the read port at scrub_address, because
    // no read is issued in its cycle. It goes only to a buffer that is not
    // filling, and an ingest write between read and write-back cancels it.
    // Ingest is still held off for the write-back cycle, which keeps
    // pkt_ready as it was when the write-back took the write port.
    assign scrub_writeback = scrub_finish && scrub_correct;
    assign stage_back_en   = scrub_writeback && !scrub_filling && !scrub_address[11];

    // A descriptor write-back goes through the write port, which an answer
    // may hold in that cycle, and a fetch may read the word. The scrub then
    // reads the word again at the next tick instead of moving on.
    assign desc_scrub_back = desc_scrub_finish && scrub_correct && !(|desc_write_part) && !header_fetch;
    wire   scrub_retry     = desc_scrub_finish && scrub_single && !desc_scrub_back;
    assign stage_wr_en     = ingest;
    assign stage_wr_addr   = {ingest_target, ingest_word};

    // ========================================================================
    // Output words
    // ========================================================================

    // A header word and a staging read word share one bus into the output
    // words, so a header word waits while a read lands. The bus select is
    // a register, which keeps the consumers' ready inputs off the 64-bit mux.
    wire copy_pop         = copy_held && sd_wr_ready[copy_slot[0]];
    wire send_pop         = send_held && tx_ready;
    wire copy_open        = !copy_held || copy_pop;
    wire send_open        = !send_held || send_pop;

    wire stage_landing    = copy_read_pending || send_read_pending;
    wire header_push_copy = header_ready && header_for_copy && copy_open && !stage_landing;
    wire header_push_send = header_ready && !header_for_copy && send_open && !stage_landing;
    assign header_push    = header_push_copy || header_push_send;
    wire [63:0] staged_word = stage_landing ? stage_rd_data : header_data;

    // A word that lands on a full output is read again, and the reads
    // behind it are cancelled.
    wire copy_accept = copy_read_pending && copy_open;
    wire send_accept = send_read_pending && send_open;
    wire copy_reject = copy_read_pending && !copy_open;
    wire send_reject = send_read_pending && !send_open;

    // copy path
    wire copy_push = header_push_copy || copy_accept;

    wire [66:0] copy_push_entry = {copy_bad | (stage_double && !header_push_copy),
                                   header_push_copy && header_first_word,
                                   copy_read_last && !header_push_copy,
                                   staged_word};

    always @(posedge core_clk)
        if (copy_push)
            copy_entry <= copy_push_entry;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            copy_held <= 1'b0;
        else
            copy_held <= copy_push || (copy_held && !copy_pop);

    assign sd_wr_valid  = !copy_held ? 2'b00 : copy_slot[0] ? 2'b10 : 2'b01;
    assign sd_wr_data   = copy_entry[63:0];
    assign sd_wr_poison = copy_entry[66];
    assign sd_wr_first  = copy_entry[65];
    assign sd_wr_last   = copy_entry[64];
    assign sd_wr_slot   = copy_slot[11:1];

    // send path
    wire send_push = header_push_send || sdram_take || send_accept;
    reg [70:0] send_push_entry;

    always @*
        if (sdram_take)
            // the stored header has a clear retransmission flag, so it is set here
            send_push_entry = {sdram_bad, sdram_word_first, sdram_word_last, sdram_word_count,
                               sdram_word[63:25], sdram_word[24] | (head_retx && sdram_word_first),
                               sdram_word[23:0]};
        else if (header_push_send)
            send_push_entry = {send_bad, header_first_word, header_probe && header_last_word, 4'd8,
                               staged_word};
        else
            send_push_entry = {stage_double, 1'b0, send_read_last, send_read_last ? send_last_count : 4'd8,
                               staged_word};

    always @(posedge core_clk)
        if (send_push)
            send_entry <= send_push_entry;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            send_held <= 1'b0;
        else
            send_held <= send_push || (send_held && !send_pop);

    assign tx_valid  = send_held;
    assign tx_data   = send_entry[63:0];
    assign tx_poison = send_entry[70];
    assign tx_first  = send_entry[69];
    assign tx_last   = send_entry[68];
    assign tx_count  = send_entry[67:64];

    // ========================================================================
    // Buffer state update
    // ========================================================================

    wire copy_finished = copy_pop && copy_entry[64];
    wire send_finished = send_complete;
    wire send_claim    = head_found;
    wire fill_start    = ingest && !ingest_active;
    wire fill_drop     = ingest && pkt_last && pkt_error;

    // a buffer both copied and sent, or retired and copied, is no longer needed
    assign finished = in_use & copied & ~sending & (sent | ~held) & ~({BUFFERS{send_claim}} & search_select);
    assign dropping = resp_valid && !resp_accept;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            in_use       <= 0;
            held         <= 0;
            copied       <= 0;
            sent         <= 0;
        end else
            for (i = 0; i < BUFFERS; i = i + 1) begin
                if (finished[i] || (evict && first_evict == i)) begin
                    in_use[i] <= 1'b0;
                    held[i]   <= 1'b0;
                end

                // at the start of a fill the target is the lowest free buffer
                if (fill_start && ingest_target == i) begin
                    in_use[i] <= 1'b1;
                    copied[i] <= 1'b0;
                    sent[i]   <= 1'b0;
                end

                // a packet with an uncorrectable front-end word is dropped before it has a sequence number
                if (fill_drop && ingest_target == i)
                    in_use[i] <= 1'b0;

                // A slot taken again retires any stale buffer that still names it.
                // The buffer stays in use until its queued SDRAM copy has read it,
                // so ingest cannot overwrite it under the copy.
                if (retire_hit && search_select[i])
                    held[i] <= 1'b0;

                if (resp_valid && answer_select[i]) begin
                    if (resp_accept)
                        held[i] <= 1'b1;
                    else
                        in_use[i] <= 1'b0;
                end

                // copied once the last word is with the controller, so a later read sees it
                if (copy_finished && copy_buffer == i)
                    copied[i] <= 1'b1;

                if (send_finished && send_select[i])
                    sent[i] <= 1'b1;
            end

    // ========================================================================
    // Sequential
    // ========================================================================

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            ingest_active        <= 1'b0;
            ingest_word          <= 0;
            new_valid            <= 1'b0;
            new_conn             <= 0;
            new_class            <= 1'b0;
            new_length           <= 0;
            answer_head          <= 0;
            answer_tail          <= 0;
            answer_wait          <= 1'b0;
            answer_read          <= 1'b0;
            retire_pending       <= 1'b0;
            retire               <= 1'b0;
            search_index         <= 0;
            desc_write_part      <= 0;
            desc_capture         <= 1'b0;
            header_busy          <= 1'b0;
            header_fetch_part    <= 0;
            header_capture_part  <= 0;
            header_decode_part   <= 0;
            header_ready         <= 1'b0;
            header_for_copy      <= 1'b0;
            header_probe         <= 1'b0;
            header_retx          <= 1'b0;
            header_word          <= 3'b001;
            release_head         <= 0;
            release_tail         <= 0;
            release_count        <= 0;
            copy_head            <= 0;
            copy_tail            <= 0;
            copy_active          <= 1'b0;
            copy_payload         <= 1'b0;
            copy_issue_done      <= 1'b0;
            copy_read_issued     <= 1'b0;
            copy_read_pending    <= 1'b0;
            send_state           <= SEND_IDLE;
            send_staged          <= 1'b0;
            send_issue_done      <= 1'b0;
            send_read_issued     <= 1'b0;
            send_read_pending    <= 1'b0;
            done_valid           <= 1'b0;
            rd_error_valid       <= 1'b0;
            scrub_address        <= 0;
            scrub_due            <= 1'b0;
            scrub_issued         <= 1'b0;
            scrub_pending        <= 1'b0;
            scrub_dirty          <= 1'b0;
            scrub_finish         <= 1'b0;
            scrub_correct        <= 1'b0;
            ev_ecc_corrected     <= 1'b0;
            ev_ecc_uncorrectable <= 1'b0;
            ev_scrub_wrap        <= 1'b0;
            ev_counts            <= 0;
        end else begin
            done_valid     <= 1'b0;
            rd_error_valid <= 1'b0;
            ev_scrub_wrap  <= 1'b0;
            ev_counts      <= 0;

            ev_counts[4] <= evict;

            // ---------------- ingest ----------------
            if (ingest) begin
                ingest_active <= !pkt_last;
                ingest_word   <= pkt_last ? 7'd0 : ingest_word + 1'b1;
                if (pkt_last && pkt_error) begin
                    ev_counts[6] <= 1'b1;
                end else if (pkt_last) begin
                    answer_tail  <= answer_tail + 1'b1;
                    ev_counts[0] <= 1'b1;
                end
            end

            // ---------------- engine request ----------------
            if (offer) begin
                answer_wait   <= 1'b1;
                answer_head   <= answer_head + 1'b1;
            end

            answer_read <= offer;
            if (answer_read) begin
                new_valid <= 1'b1;
                {new_conn, new_class, new_length} <= desc_read_word[27:8];
            end

            if (new_valid && new_ready)
                new_valid <= 1'b0;

            // ---------------- engine answer ----------------
            if (resp_valid) begin
                answer_wait <= 1'b0;
                if (resp_accept)
                    copy_tail <= copy_tail + 1'b1;
                else
                    ev_counts[7] <= 1'b1;
            end
            // ---------------- retire walk ----------------
            if (resp_taken)
                retire_pending <= 1'b1;
            if (retire_pending && send_state != SEND_LOOKUP) begin
                retire_pending <= 1'b0;
                retire         <= 1'b1;
            end
            if (retire && search_last)
                retire <= 1'b0;
            search_index <= retire || send_state == SEND_LOOKUP ? search_index + 1'b1 : 4'd0;


            // ---------------- descriptor write ----------------
            desc_write_part <= {desc_write_part[1:0], resp_taken};

            // ---------------- header port ----------------
            header_fetch_part   <= {header_fetch_part[1:0], header_grant};
            header_capture_part <= header_fetch_part;
            header_decode_part  <= header_capture_part;
            desc_capture        <= header_fetch || desc_scrub_read;

            if (header_grant) begin
                header_busy      <= 1'b1;
                header_for_copy  <= copy_grant;
                header_probe     <= 1'b0;
                header_retx      <= send_grant && head_retx;
                header_word      <= 3'b001;
            end

            if (probe_grant) begin
                header_busy     <= 1'b1;
                header_ready    <= 1'b1;
                header_for_copy <= 1'b0;
                header_probe    <= 1'b1;
                header_retx     <= 1'b0;
                header_word     <= 3'b001;
            end

            if (header_decode_part[2])
                header_ready <= 1'b1;

            if (header_push) begin
                header_word <= {header_word[1:0], 1'b0};
                if (header_last_word) begin
                    header_busy  <= 1'b0;
                    header_ready <= 1'b0;
                end
            end

            // ---------------- SDRAM copy ----------------
            if (copy_grant) begin
                copy_active <= 1'b1;
                copy_head   <= copy_head + 1'b1;
            end

            if (header_push_copy && header_last_word) begin
                copy_payload    <= 1'b1;
                copy_issue_done <= 1'b0;
            end

            if (copy_read_grant && copy_last_word)
                copy_issue_done <= 1'b1;

            if (copy_reject)
                copy_issue_done <= 1'b0;

            if (copy_accept && copy_read_last) begin
                copy_payload <= 1'b0;
                copy_active  <= 1'b0;
            end

            copy_read_issued  <= copy_read_grant && !copy_reject;
            copy_read_pending <= copy_read_issued && !copy_reject;

            // ---------------- send sequencer ----------------
            if (rel_valid && rel_ready)
                release_tail <= release_tail + 1'b1;

            send_read_issued  <= send_wants_read && !send_reject;
            send_read_pending <= send_read_issued && !send_reject;

            if (probe_grant)
                send_state <= SEND_HEADER;

            case (send_state)
                SEND_IDLE:
                    if (lookup)
                        send_state <= SEND_LOOKUP;

                SEND_LOOKUP:
                    if (head_found) begin
                        send_staged <= 1'b1;
                        send_state  <= SEND_WAIT;
                    end else if (search_last)
                        send_state <= SEND_REQUEST;

                SEND_WAIT:
                    if (send_grant)
                        send_state <= SEND_HEADER;

                SEND_HEADER:
                    if (header_push_send && header_last_word) begin
                        send_issue_done <= 1'b0;
                        if (header_probe) begin
                            send_state   <= SEND_IDLE;
                            ev_counts[3] <= 1'b1;
                        end else
                            send_state <= SEND_STAGED;
                    end

                SEND_STAGED: begin
                    if (send_wants_read && send_last_word)
                        send_issue_done <= 1'b1;

                    if (send_reject)
                        send_issue_done <= 1'b0;

                    if (send_accept && send_read_last)
                        send_state <= SEND_DONE;
                end

                SEND_DONE:
                    // wait until the last staged word has reached the buffer
                    if (send_complete) begin
                        send_staged  <= 1'b0;
                        done_valid   <= 1'b1;
                        release_head <= release_head + 1'b1;
                        send_state   <= SEND_IDLE;
                        ev_counts[1] <= 1'b1;
                    end

                SEND_REQUEST:
                    if (sd_rd_req_ready[send_channel])
                        send_state <= SEND_SDRAM;

                SEND_SDRAM:
                    if (sdram_take && sdram_word_last) begin
                            done_valid     <= 1'b1;
                            rd_error_valid <= sdram_bad;
                            release_head   <= release_head + 1'b1;
                            send_state     <= SEND_IDLE;
                            ev_counts[2]   <= 1'b1;
                            ev_counts[5]   <= sdram_bad;
                    end

                default:
                    send_state <= SEND_IDLE;
            endcase

            release_count <= release_count + (rel_valid && rel_ready)
                           - (send_complete ||
                              (sdram_take && sdram_word_last));


            // ---------------- scrub (read, correct, write back) ----------------
            if (scrub_tick)
                scrub_due <= 1'b1;
            if (scrub_read)
                scrub_due <= 1'b0;

            // A write to the word between its scrub read and write-back makes
            // the read stale, so that write-back is dropped.
            scrub_issued  <= scrub_read;
            scrub_pending <= scrub_issued;
            scrub_finish  <= scrub_pending;
            scrub_dirty   <= scrub_issued && scrub_target;
            scrub_correct <= stage_single && !scrub_dirty && !scrub_target && !scrub_filling;
            if (scrub_finish && !scrub_retry) begin
                scrub_address <= scrub_address == SCRUB_LAST ? 12'd0 : scrub_address + 1'b1;
                ev_scrub_wrap <= scrub_address == SCRUB_LAST;
            end

            // replayed and discarded reads are not counted
            ev_ecc_corrected     <= (scrub_pending || copy_accept || send_accept) && stage_single;
            ev_ecc_uncorrectable <= (scrub_pending || copy_accept || send_accept) && stage_double;
        end

    // ========================================================================
    // Sequential, data registers
    // ========================================================================

    // These registers are read only under a control flag that reset clears,
    // so they take no reset.
    always @(posedge core_clk) begin
        if (ingest && !ingest_active)
            ingest_buffer <= first_free;

        if (offer) begin
            answer_buffer <= answer_queue_head;
            answer_select <= 1'b1 << answer_queue_head;
        end

        if (resp_taken) begin
            desc_write_buffer <= answer_buffer;
            retire_slot       <= resp_slot;
            desc_answer       <= {resp_seq, resp_order, resp_incarnation};
        end

        if (header_grant)
            desc_read_buffer <= copy_grant ? copy_queue_head : send_buffer;

        // copy sequencer
        if (copy_grant)
            copy_buffer <= copy_queue_head;

        if (header_for_copy) begin
            if (header_decode_part[0]) begin
                copy_slot[11:4] <= desc_part[7:0];
                copy_bad        <= stage_double;
            end
            if (header_decode_part[1])
                copy_slot[3:0] <= desc_part[27:24];
            if (header_decode_part[1] || header_decode_part[2])
                copy_bad <= copy_bad | stage_double;
        end

        if (header_push_copy && header_last_word) begin
            copy_last <= header_last_index;
            copy_word <= 0;
        end
        if (copy_read_grant)
            copy_word <= copy_word + 1'b1;
        if (copy_reject)
            copy_word <= copy_pending_index;

        copy_issued_index  <= copy_word;
        copy_issued_last   <= copy_last_word;
        copy_pending_index <= copy_issued_index;
        copy_read_last     <= copy_issued_last;
        copy_ready_seen    <= sd_wr_ready[copy_slot[0]];

        // send sequencer
        send_issued_index  <= send_word;
        send_issued_last   <= send_last_word;
        send_pending_index <= send_issued_index;
        send_read_last     <= send_issued_last;
        send_ready_seen    <= tx_ready;

        if (!header_for_copy) begin
            if (header_decode_part[0]) begin
                send_tail <= desc_part[10:8];
                send_bad  <= stage_double;
            end
            if (header_decode_part[1] || header_decode_part[2])
                send_bad <= send_bad | stage_double;
        end
        if (probe_grant)
            send_bad <= 1'b0;

        case (send_state)
            SEND_IDLE:
                if (lookup) begin
                    send_error       <= 1'b0;
                    sdram_word_index <= 0;
                end

            SEND_LOOKUP:
                if (head_found) begin
                    send_buffer <= search_index;
                    send_select <= search_select;
                end

            SEND_HEADER:
                if (header_push_send && header_last_word) begin
                    send_last <= header_last_index;
                    send_word <= 0;
                end

            SEND_STAGED: begin
                if (send_wants_read)
                    send_word <= send_word + 1'b1;
                if (send_reject)
                    send_word <= send_pending_index;
            end

            SEND_DONE:
                if (send_complete)
                    done_slot <= head_slot;

            SEND_SDRAM:
                if (sdram_take) begin
                    send_error <= sdram_bad;
                    if (sdram_word_index != 2'd2)
                        sdram_word_index <= sdram_word_index + 1'b1;
                    if (sdram_word_last)
                        done_slot <= head_slot;
                end

            default: ;
        endcase

        scrub_single <= stage_single;
    end

endmodule
