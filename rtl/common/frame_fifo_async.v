// ============================================================================
// frame_fifo_async.v  SECDED frame FIFO with in-band frame headers
// ============================================================================

module frame_fifo_async #(
    parameter ADDR_WIDTH      = 9,
    parameter META_WIDTH      = 20,
    parameter SCRUB_INTERVAL  = 64,
    parameter FLUSH_ON_STALL  = 1
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  in_valid,
    output wire                  in_ready,
    input  wire [63:0]           in_data,
    input  wire                  in_first,
    input  wire                  in_last,
    input  wire [3:0]            in_count,
    input  wire [META_WIDTH-1:0] in_meta,
    input  wire                  in_drop,
    input  wire                  in_abort,
    output reg                   in_pointer_error,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    output wire                  out_valid,
    input  wire                  out_ready,
    output wire [63:0]           out_data,
    output wire                  out_first,
    output wire                  out_last,
    output wire [3:0]            out_count,
    output wire [META_WIDTH-1:0] out_meta,
    output wire                  out_error,
    output wire                  out_pending,
    output reg                   out_meta_error,
    output reg                   pointer_error,
    output reg                   ecc_corrected,
    output reg                   ecc_uncorrectable,
    output reg                   scrub_wrap
);

    localparam DEPTH        = 1 << ADDR_WIDTH;
    localparam HEADER_WIDTH = META_WIDTH + 2 * (ADDR_WIDTH + 1) + 3;

    // The top 16 bits of a header word hold a fixed pattern and the bits
    // between it and the fields are zero. A word is taken for a header only
    // if it carries the pattern and its own address, so META_WIDTH must
    // leave the top 16 bits free.
    localparam [15:0] MARKER = 16'h5AC3;

    // joint reset of both sides
    wire [2:0] wr_reset_copies;
    wire [2:0] rd_reset_copies;
    wire       wr_side_rst;
    wire       rd_side_rst;

    // An upset in a lone synchronizer would reset all three copies of one
    // side's pointers, so each side votes three synchronizers. A majority
    // LUT does not glitch while only one of its inputs changes.
    reset_sync wr_reset_a (.clk (wr_clk), .arst_in (wr_rst | rd_rst), .rst (wr_reset_copies[0]));
    reset_sync wr_reset_b (.clk (wr_clk), .arst_in (wr_rst | rd_rst), .rst (wr_reset_copies[1]));
    reset_sync wr_reset_c (.clk (wr_clk), .arst_in (wr_rst | rd_rst), .rst (wr_reset_copies[2]));

    vote3 wr_reset_voter (
        .a (wr_reset_copies[0]),
        .b (wr_reset_copies[1]),
        .c (wr_reset_copies[2]),
        .y (wr_side_rst)
    );

    reset_sync rd_reset_a (.clk (rd_clk), .arst_in (wr_rst | rd_rst), .rst (rd_reset_copies[0]));
    reset_sync rd_reset_b (.clk (rd_clk), .arst_in (wr_rst | rd_rst), .rst (rd_reset_copies[1]));
    reset_sync rd_reset_c (.clk (rd_clk), .arst_in (wr_rst | rd_rst), .rst (rd_reset_copies[2]));

    vote3 rd_reset_voter (
        .a (rd_reset_copies[0]),
        .b (rd_reset_copies[1]),
        .c (rd_reset_copies[2]),
        .y (rd_side_rst)
    );

    // The scrub has a reset of the read domain alone, so it keeps its pass
    // while the write side is held in reset for a lost write clock.
    wire scrub_rst;

    reset_sync scrub_reset (.clk (rd_clk), .arst_in (rd_rst), .rst (scrub_rst));

    function [ADDR_WIDTH:0] to_gray;
        input [ADDR_WIDTH:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    function [ADDR_WIDTH:0] from_gray;
        input [ADDR_WIDTH:0] value;
        integer i;
        begin
            from_gray[ADDR_WIDTH] = value[ADDR_WIDTH];
            for (i = ADDR_WIDTH - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i+1] ^ value[i];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // triplicated pointers
    wire [ADDR_WIDTH:0] wr_pointer;
    wire [ADDR_WIDTH:0] frame_start;
    wire [ADDR_WIDTH:0] word_count;
    reg  [ADDR_WIDTH:0] wr_pointer_next;
    reg  [ADDR_WIDTH:0] frame_start_next;
    reg  [ADDR_WIDTH:0] word_count_next;
    reg  [ADDR_WIDTH:0] released_gray;
    reg                 discard;
    reg                 reserve;
    reg                 header_due;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] released_gray_meta;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] released_gray_sync;
    reg  [ADDR_WIDTH:0] released_seen;
    reg                 space;
    reg                 unsynced;
    wire [ADDR_WIDTH:0] used = wr_pointer - released_seen;

    // After a reset of either side the producer can still be inside a
    // frame, so words are taken and dropped up to one that starts a frame.
    wire                write = in_valid && in_ready && (in_first || !unsynced);

    // Ready comes from registers and lags one write, so two words of the
    // data RAM are held in reserve. It is also low in the cycle that
    // reserves the header word of the next frame, in which the header of
    // the frame before is written.
    assign in_ready = !wr_side_rst && space && !reserve;

    // The write pointer must equal the frame start plus the word count. The
    // sum is checked without a carry chain: if it holds, the carry out of
    // every bit follows from that bit of the three pointers alone. The check
    // is registered, so a disagreement is acted on one cycle after it
    // appears.
    wire [ADDR_WIDTH:0] sum_carry = (frame_start & word_count) | ((frame_start | word_count) & ~wr_pointer);
    wire [ADDR_WIDTH:0] sum_error = frame_start ^ word_count ^ wr_pointer ^ {sum_carry[ADDR_WIDTH-1:0], 1'b0};
    reg                 disagree;
    wire consistent   = !disagree;
    wire frame_closed = write && in_last;

    // A frame is rewound to its start on an abort, on a disagreement and
    // at a last word that is not committed.
    wire rewind = in_abort || !consistent || (frame_closed && (in_drop || discard));
    wire commit = frame_closed && !rewind;

    // The frame start is the address of the header word. A reserve cycle
    // follows every commit and every rewind and moves the frame start to
    // the write pointer and the write pointer one word on, so both sums are
    // still formed from the voted pointers alone.
    wire [ADDR_WIDTH:0] wr_pointer_plus = wr_pointer + 1'b1;
    wire [ADDR_WIDTH:0] word_count_plus = word_count + 1'b1;

    always @* begin
        wr_pointer_next  = reserve ? wr_pointer_plus : rewind ? frame_start : write ? wr_pointer_plus : wr_pointer;
        frame_start_next = reserve ? wr_pointer : frame_start;
        word_count_next  = reserve ? {{ADDR_WIDTH{1'b0}}, 1'b1} : rewind ? {(ADDR_WIDTH + 1){1'b0}} :
                           write ? word_count_plus : word_count;
    end

    // The header word of the first frame is reserved at reset.
    tmr_register #(.WIDTH(ADDR_WIDTH + 1), .RESET_VALUE(1)) wr_pointer_register (
        .clk (wr_clk), .rst (wr_side_rst), .d (wr_pointer_next), .q (wr_pointer));
    tmr_register #(.WIDTH(ADDR_WIDTH + 1)) frame_start_register (
        .clk (wr_clk), .rst (wr_side_rst), .d (frame_start_next), .q (frame_start));
    tmr_register #(.WIDTH(ADDR_WIDTH + 1), .RESET_VALUE(1)) word_count_register (
        .clk (wr_clk), .rst (wr_side_rst), .d (word_count_next), .q (word_count));

    always @(posedge wr_clk or posedge wr_side_rst)
        if (wr_side_rst) begin
            discard            <= 1'b0;
            disagree           <= 1'b0;
            reserve            <= 1'b0;
            header_due         <= 1'b0;
            released_gray_meta <= 0;
            released_gray_sync <= 0;
            space              <= 1'b1;
            unsynced           <= 1'b1;
            in_pointer_error   <= 1'b0;
        end else begin
            released_gray_meta <= released_gray;
            released_gray_sync <= released_gray_meta;
            space              <= used < DEPTH - 2;
            in_pointer_error   <= 1'b0;
            disagree           <= |sum_error;
            reserve            <= commit || (rewind && !reserve);
            header_due         <= commit;

            if (!consistent && !in_abort)
                in_pointer_error <= 1'b1;
            if (write && in_first)
                unsynced <= 1'b0;

            // A first word inside an open frame, which an upset of unsynced
            // can cause, discards the frame so that no two frames merge.
            if (in_abort || (write && in_last))
                discard <= 1'b0;
            else if (!consistent || (write && in_first && word_count != 1))
                discard <= 1'b1;
        end

    // The released pointer is decoded from the cleared synchronizer in every
    // cycle and read only through space, which the reset holds, so the
    // decoded value needs no reset of its own.
    always @(posedge wr_clk)
        released_seen <= from_gray(released_gray_sync);

    // The header holds the metadata, the addresses of the header itself and
    // of the last word, and the byte count of the last word modulo 8. It is
    // registered at the last word and written with the data encoder in the
    // reserve cycle after it.
    reg  [HEADER_WIDTH-1:0] header;
    wire [63:0]             memory_input = header_due ? {MARKER, {(48 - HEADER_WIDTH){1'b0}}, header} : in_data;
    wire [7:0]              memory_check;
    wire [71:0]             memory_word;
    wire                    memory_read;
    wire [ADDR_WIDTH-1:0]   memory_address;

    always @(posedge wr_clk)
        header <= {in_meta, frame_start, wr_pointer, in_count[2:0]};

    secded_encode #(.DATA_WIDTH(64)) data_encoder (
        .data  (memory_input),
        .check (memory_check)
    );

    ram_sdp_dc #(.WIDTH(72), .ADDR_WIDTH(ADDR_WIDTH)) data_memory (
        .wr_clk  (wr_clk),
        .wr_en   (header_due || (write && !in_abort && consistent && !discard)),
        .wr_addr (header_due ? frame_start[ADDR_WIDTH-1:0] : wr_pointer[ADDR_WIDTH-1:0]),
        .wr_data ({memory_check, memory_input}),
        .rd_clk  (rd_clk),
        .rd_en   (memory_read),
        .rd_addr (memory_address),
        .rd_data (memory_word)
    );

    // The committed pointer is the frame start, which moves by a whole frame
    // at a commit, so it crosses by a toggle handshake with a held value
    // instead of in Gray code. A new value leaves as soon as the previous
    // one has been acknowledged.
    //
    // The handshake state is triplicated like the pointers, because one
    // upset there can stop the FIFO for good. Each side samples the voted
    // toggle of the other through three separate synchronizers.
    wire                commit_request;
    wire                commit_pending;
    wire [ADDR_WIDTH:0] commit_held;
    wire                commit_acknowledge;
    wire                commit_acknowledge_sync;

    wire commit_free = commit_request == commit_acknowledge_sync;
    wire publish     = commit_free && (header_due || commit_pending);

    tmr_register #(.WIDTH(2)) commit_register (
        .clk (wr_clk),
        .rst (wr_side_rst),
        .d   ({commit_request ^ publish, (header_due || commit_pending) && !commit_free}),
        .q   ({commit_request, commit_pending}));

    // The held value is read only after a toggle of the request, which
    // loads it in the same cycle, so it needs no reset.
    tmr_register #(.WIDTH(ADDR_WIDTH + 1)) commit_held_register (
        .clk (wr_clk),
        .rst (1'b0),
        .d   (publish ? frame_start_next : commit_held),
        .q   (commit_held));

    sync_vote acknowledge_sync (
        .clk (wr_clk), .rst (wr_side_rst), .d (commit_acknowledge), .q (commit_acknowledge_sync));

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // Reads go RAM -> RAM output register -> pipeline register -> decoder ->
    // output register, and every stage holds while the stage after it is
    // full. The RAM is read as one stream of header and data words up to the
    // committed pointer. The triplicated read pointer counts the words that
    // have left the pipeline register, and the words behind it are read
    // ahead at the read pointer plus their number.
    //
    // A header is decoded into the output register while that register is
    // free, and in the next cycle, the check cycle, it is checked there and
    // loaded into the frame registers. The pipeline register holds for the
    // check cycle, which keeps the decoder out of the frame control.
    wire [ADDR_WIDTH:0] read_pointer;
    wire [ADDR_WIDTH:0] frame_end;
    wire                active;
    reg  [ADDR_WIDTH:0] read_pointer_next;
    reg  [ADDR_WIDTH+1:0] frame_next;

    wire                commit_request_sync;
    wire [ADDR_WIDTH:0] committed;
    wire [ADDR_WIDTH:0] unread;
    wire                left;

    reg                  first_pending;
    reg                  frame_bad;
    reg                  hunting;
    reg                  framed;
    reg                  checking;
    reg [ADDR_WIDTH:0]   header_address;
    reg [META_WIDTH-1:0] frame_meta;
    reg [2:0]            frame_tail;
    reg                  frame_parity;

    reg         memory_data;
    reg         memory_scrub;
    reg         stage_data;
    reg         stage_scrub;
    reg  [71:0] stage_word;
    reg         output_full;
    reg  [63:0] output_word;
    reg         output_first;
    reg         output_last;
    reg         output_double;
    reg         output_bad;
    reg  [6:0]  scrub_timer;
    reg  [ADDR_WIDTH-1:0] scrub_address;

    wire [63:0] word_data;
    wire        word_single;
    wire        word_double;

    secded_decode #(.DATA_WIDTH(64)) data_decoder (
        .data_in      (stage_word[63:0]),
        .check_in     (stage_word[71:64]),
        .data_out     (word_data),
        .single_error (word_single),
        .double_error (word_double)
    );

    // header fields in the check cycle
    wire [2:0]            header_tail = output_word[2:0];
    wire [ADDR_WIDTH:0]   header_last = output_word[ADDR_WIDTH+3:3];
    wire [ADDR_WIDTH:0]   header_own  = output_word[2*ADDR_WIDTH+4:ADDR_WIDTH+4];
    wire [META_WIDTH-1:0] header_meta = output_word[HEADER_WIDTH-1:2*ADDR_WIDTH+5];
    wire header_good = !output_double && header_own == header_address && output_word[63:48] == MARKER;

    // pipeline flow
    wire output_free  = !output_full || out_ready;
    wire leave        = stage_data && output_free && !checking;
    wire advance      = leave && active;
    wire take         = leave && !active;
    wire stalled      = stage_data && !output_free;
    wire memory_valid = memory_data || memory_scrub;
    wire scrub_due    = scrub_timer == 0;
    wire last_word    = read_pointer == frame_end;

    // A stalled output holds the decoder on the pipeline word. A scrub read
    // that is due then replaces the word read ahead in the RAM output
    // register. With FLUSH_ON_STALL set, a scrub word that waits for the
    // decoder also drops the pipeline word. Dropped words are read again at
    // once from the read pointer, which does not count them, but the next
    // word can then lag a pop by three cycles. A consumer that needs a word
    // in every cycle of a frame clears FLUSH_ON_STALL, and its stalls then
    // hold the scrub and the read-ahead.
    wire flush_ahead  = FLUSH_ON_STALL && stalled && memory_scrub;
    wire stage_free   = !(stalled || (stage_data && checking)) || flush_ahead;
    wire memory_free  = !memory_valid || stage_free;

    // Words are read while the read address is short of the committed
    // pointer. The distance to it is registered one cycle behind the read
    // pointer and corrected by the word that left since, so only a short
    // compare follows the late flush decision. A distance of half a lap or
    // more is taken as none.
    wire                commit_seen  = commit_request_sync != commit_acknowledge;
    wire [ADDR_WIDTH:0] committed_next = commit_seen ? commit_held : committed;
    wire [1:0]          ahead          = memory_data + stage_data;
    wire [ADDR_WIDTH:0] ahead_address  = read_pointer + ahead;
    wire                readable_now   = !unread[ADDR_WIDTH] && (unread[ADDR_WIDTH-1:2] != 0 || unread[1:0] > left);
    wire                readable_ahead = !unread[ADDR_WIDTH] && (unread[ADDR_WIDTH-1:2] != 0 || unread[1:0] > ahead + left);

    // A due scrub read takes the RAM read of the cycle in which a header
    // leaves the pipeline register, and the first data word waiting in the
    // RAM output register is dropped and read again after it. Under a
    // steady stream the scrub word then passes the decoder in the gap
    // between two frames and never inside one.
    wire scrub_take = scrub_due && take;

    // The read is decided for a free and for a full output register from
    // registers alone, and the consumer's ready only selects between the
    // two, which keeps it two LUTs from the RAM address.
    wire holding      = stage_data && checking;
    wire free_room    = !memory_valid || !holding;
    wire issue_free   = readable_ahead && free_room && !(scrub_due && stage_data && !checking && !active) && !rd_side_rst;
    wire scrub_free   = !issue_free && scrub_due && free_room && !scrub_rst;
    wire flush_full   = FLUSH_ON_STALL && stage_data && memory_scrub;
    wire full_room    = !memory_valid || !stage_data || flush_full;
    wire issue_full   = (flush_full ? readable_now : readable_ahead && full_room) && !rd_side_rst;
    wire scrub_steal  = stage_data && memory_data && !flush_full && scrub_due;
    wire scrub_full   = !issue_full && scrub_due && (full_room || scrub_steal) && !scrub_rst;
    wire issue        = output_free ? issue_free : issue_full;
    wire scrub_read   = output_free ? scrub_free : scrub_full;
    wire returned     = leave || stage_scrub;
    wire pop          = out_valid && out_ready;

    wire [ADDR_WIDTH:0] free_address = issue_free ? ahead_address : {1'b0, scrub_address};
    wire [ADDR_WIDTH:0] full_address = !issue_full ? {1'b0, scrub_address} :
                                       flush_full ? read_pointer : ahead_address;

    assign memory_read    = output_free ? issue_free || scrub_free : issue_full || scrub_full;
    assign memory_address = output_free ? free_address[ADDR_WIDTH-1:0] : full_address[ADDR_WIDTH-1:0];

    always @(posedge rd_clk)
        if (stage_free)
            stage_word <= memory_word;

    always @(posedge rd_clk)
        if (output_free)
            output_word <= word_data;

    wire [ADDR_WIDTH:0] read_pointer_plus = read_pointer + 1'b1;

    always @* begin
        read_pointer_next = leave ? read_pointer_plus : read_pointer;
        frame_next        = checking ? {header_good, header_last} :
                            {active && !(advance && last_word), frame_end};
    end

    tmr_register #(.WIDTH(ADDR_WIDTH + 1)) read_pointer_register (
        .clk (rd_clk), .rst (rd_side_rst), .d (read_pointer_next), .q (read_pointer));
    tmr_register #(.WIDTH(ADDR_WIDTH + 2)) frame_end_register (
        .clk (rd_clk), .rst (rd_side_rst), .d (frame_next), .q ({active, frame_end}));

    // committed pointer
    sync_vote request_sync (
        .clk (rd_clk), .rst (rd_side_rst), .d (commit_request), .q (commit_request_sync));

    tmr_register #(.WIDTH(ADDR_WIDTH + 2)) committed_register (
        .clk (rd_clk),
        .rst (rd_side_rst),
        .d   ({commit_request_sync, committed_next}),
        .q   ({commit_acknowledge, committed}));

    // The distance is formed in every cycle from cleared registers, so the
    // first edge of a reset loads zero. Until that edge it is read only
    // under the reset's own gates.
    tmr_register #(.WIDTH(ADDR_WIDTH + 2)) unread_register (
        .clk (rd_clk),
        .rst (1'b0),
        .d   ({leave, committed_next - read_pointer}),
        .q   ({left, unread}));

    // A header word is released after its check cycle, in which the output
    // register is always empty, so the released pointer moves by at most
    // one word per cycle.
    always @(posedge rd_clk or posedge rd_side_rst)
        if (rd_side_rst) begin
            first_pending       <= 1'b0;
            frame_bad           <= 1'b0;
            hunting             <= 1'b0;
            framed              <= 1'b0;
            checking            <= 1'b0;
            out_meta_error      <= 1'b0;
            released_gray       <= 0;
            memory_data         <= 1'b0;
            stage_data          <= 1'b0;
            output_full         <= 1'b0;
            pointer_error       <= 1'b0;
        end else begin
            released_gray     <= to_gray(read_pointer - (output_full | checking));
            checking          <= take;
            pointer_error     <= checking && !output_double && !header_good && !hunting;

            // After a bad header every following word is tried as a header
            // until one carries the pattern and its own address.
            if (checking) begin
                hunting       <= !header_good;
                framed        <= 1'b1;
                first_pending <= 1'b1;
                frame_bad     <= 1'b0;
            end

            // The frame registers can wait at the head for a long time, so
            // they carry a parity bit. A failure marks the frame from the
            // cycle after the upset up to the next header. The registers
            // take no reset, so the check waits for the first header.
            out_meta_error <= !checking && (out_meta_error || (framed && (^{frame_meta, frame_tail}) != frame_parity));

            // reads ahead of the output
            if (memory_free || scrub_read)
                memory_data <= issue;
            if (stage_free)
                stage_data <= memory_data && !scrub_take;

            if (output_free)
                output_full <= advance;
            if (advance) begin
                first_pending <= 1'b0;
                frame_bad     <= frame_bad | word_double;
            end
        end

    // The header address, the frame registers and the flags of the output
    // word are read only in the check cycle or with a full output register,
    // which the reset clears, so they take no reset.
    always @(posedge rd_clk) begin
        if (take)
            header_address <= read_pointer;
        if (checking) begin
            frame_meta   <= header_meta;
            frame_tail   <= header_tail;
            frame_parity <= ^{header_meta, header_tail};
        end

        // output register
        if (output_free) begin
            output_first  <= first_pending;
            output_last   <= last_word;
            output_double <= word_double;
            output_bad    <= frame_bad;
        end
    end

    // read-only scrub, never written back
    always @(posedge rd_clk or posedge scrub_rst)
        if (scrub_rst) begin
            memory_scrub      <= 1'b0;
            stage_scrub       <= 1'b0;
            scrub_timer       <= SCRUB_INTERVAL - 1;
            scrub_address     <= 0;
            ecc_corrected     <= 1'b0;
            ecc_uncorrectable <= 1'b0;
            scrub_wrap        <= 1'b0;
        end else begin
            ecc_corrected     <= returned && word_single;
            ecc_uncorrectable <= returned && word_double;
            scrub_wrap        <= 1'b0;

            if (memory_free || scrub_read)
                memory_scrub <= scrub_read;
            if (stage_free)
                stage_scrub <= memory_scrub;

            if (scrub_read) begin
                scrub_timer   <= SCRUB_INTERVAL - 1;
                scrub_address <= scrub_address + 1'b1;
                scrub_wrap    <= &scrub_address;
            end else if (scrub_timer != 0)
                scrub_timer <= scrub_timer - 1'b1;
        end

    // The metadata and the byte count of the last word come from the frame
    // registers, which hold until that word has left, since the next header
    // is taken only into an empty or emptying output register.
    //
    // The read side reset clears output_full at once, so out_valid takes no
    // gate of its own. Such a gate would put the reset voter and its fanout
    // ahead of a consumer's ready that is formed from out_valid.
    assign out_valid = output_full;
    assign out_data  = output_word;
    assign out_last  = output_last;
    assign out_first = output_first;
    assign out_error = output_bad | output_double | out_meta_error;
    assign out_count = (out_last && frame_tail != 0) ? {1'b0, frame_tail} : 4'd8;
    assign out_meta  = frame_meta;

    // committed words not yet taken, headers and searched words included
    assign out_pending = output_full || (unread != 0 && !rd_side_rst);

endmodule
