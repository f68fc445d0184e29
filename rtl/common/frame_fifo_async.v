// ============================================================================
// frame_fifo_async.v  SECDED frame FIFO with protected descriptors
// ============================================================================

module frame_fifo_async #(
    parameter ADDR_WIDTH      = 9,
    parameter DESC_ADDR_WIDTH = 5,
    parameter META_WIDTH      = 20,
    parameter SCRUB_INTERVAL  = 64,
    parameter FLUSH_ON_STALL  = 1
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  in_valid,
    output wire                  in_ready,
    input  wire [63:0]           in_data,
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
    output wire                  next_meta_valid,
    output wire [META_WIDTH-1:0] next_meta,
    output reg                   pointer_error,
    output reg                   ecc_corrected,
    output reg                   ecc_uncorrectable,
    output reg                   scrub_wrap
);

    localparam DEPTH      = 1 << ADDR_WIDTH;
    localparam DESC_DEPTH = 1 << DESC_ADDR_WIDTH;
    localparam DESC_WIDTH = META_WIDTH + 2 * (ADDR_WIDTH + 1) + 3;
    localparam DESC_CHECK = (DESC_WIDTH <= 11) ? 5 : (DESC_WIDTH <= 26) ? 6 :
                            (DESC_WIDTH <= 57) ? 7 : 8;

    // joint reset of both sides
    wire wr_side_rst;
    wire rd_side_rst;

    reset_sync wr_reset (
        .clk     (wr_clk),
        .arst_in (wr_rst | rd_rst),
        .rst     (wr_side_rst)
    );

    reset_sync rd_reset (
        .clk     (rd_clk),
        .arst_in (wr_rst | rd_rst),
        .rst     (rd_side_rst)
    );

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
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] released_gray_meta;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] released_gray_sync;
    reg  [ADDR_WIDTH:0] released_seen;
    reg                 space;
    wire [ADDR_WIDTH:0] used = wr_pointer - released_seen;
    wire [DESC_ADDR_WIDTH:0] desc_level;
    wire                write = in_valid && in_ready;

    // Ready comes from registers and lags one write, so two words of the
    // data RAM and two descriptors are held in reserve.
    assign in_ready = !wr_side_rst && space;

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

    // Both sums are formed from the voted pointers alone and the strobes
    // only select among them, so the frame end of the writer never runs
    // through a carry chain.
    wire [ADDR_WIDTH:0] wr_pointer_plus = wr_pointer + 1'b1;
    wire [ADDR_WIDTH:0] word_count_plus = word_count + 1'b1;

    always @* begin
        wr_pointer_next  = rewind ? frame_start : write ? wr_pointer_plus : wr_pointer;
        frame_start_next = commit ? wr_pointer_plus : frame_start;
        word_count_next  = (rewind || frame_closed) ? {(ADDR_WIDTH + 1){1'b0}} :
                           write ? word_count_plus : word_count;
    end

    tmr_register #(.WIDTH(ADDR_WIDTH + 1)) wr_pointer_register (
        .clk (wr_clk), .rst (wr_side_rst), .d (wr_pointer_next), .q (wr_pointer));
    tmr_register #(.WIDTH(ADDR_WIDTH + 1)) frame_start_register (
        .clk (wr_clk), .rst (wr_side_rst), .d (frame_start_next), .q (frame_start));
    tmr_register #(.WIDTH(ADDR_WIDTH + 1)) word_count_register (
        .clk (wr_clk), .rst (wr_side_rst), .d (word_count_next), .q (word_count));

    always @(posedge wr_clk or posedge wr_side_rst)
        if (wr_side_rst) begin
            discard            <= 1'b0;
            disagree           <= 1'b0;
            released_gray_meta <= 0;
            released_gray_sync <= 0;
            released_seen      <= 0;
            space              <= 1'b1;
            in_pointer_error   <= 1'b0;
        end else begin
            released_gray_meta <= released_gray;
            released_gray_sync <= released_gray_meta;
            released_seen      <= from_gray(released_gray_sync);
            space              <= used < DEPTH - 2 && desc_level < DESC_DEPTH - 2;
            in_pointer_error   <= 1'b0;
            disagree           <= |sum_error;

            if (!consistent && !in_abort)
                in_pointer_error <= 1'b1;
            if (in_abort || (write && in_last))
                discard <= 1'b0;
            else if (!consistent)
                discard <= 1'b1;
        end

    // data words
    wire [7:0]            data_check;
    wire [71:0]           memory_word;
    wire                  memory_read;
    wire [ADDR_WIDTH-1:0] memory_address;

    secded_encode #(.DATA_WIDTH(64)) data_encoder (
        .data  (in_data),
        .check (data_check)
    );

    ram_sdp_dc #(.WIDTH(72), .ADDR_WIDTH(ADDR_WIDTH)) data_memory (
        .wr_clk  (wr_clk),
        .wr_en   (write && !in_abort && consistent && !discard),
        .wr_addr (wr_pointer[ADDR_WIDTH-1:0]),
        .wr_data ({data_check, in_data}),
        .rd_clk  (rd_clk),
        .rd_en   (memory_read),
        .rd_addr (memory_address),
        .rd_data (memory_word)
    );

    // The descriptor holds the addresses of the first and the last word and
    // the byte count of the last word modulo 8. It is registered before the
    // encoder to keep the metadata of the user off the LUT RAM inputs.
    //
    // The descriptor is coded as a data word with its upper bits zero, so the
    // read side can decode it with the data decoder. Up to 26 bits leave the
    // top two Hamming bits at zero and up to 57 bits the top one, and those
    // bits are not stored. META_WIDTH must not exceed 41.
    reg                   desc_push;
    reg  [DESC_WIDTH-1:0] desc_word;
    wire [63:0]           desc_padded = desc_word;
    wire [7:0]            desc_check;

    always @(posedge wr_clk or posedge wr_side_rst)
        if (wr_side_rst) begin
            desc_push <= 1'b0;
            desc_word <= 0;
        end else begin
            desc_push <= commit;
            desc_word <= {in_meta, frame_start, wr_pointer, in_count[2:0]};
        end

    secded_encode #(.DATA_WIDTH(64)) desc_encoder (
        .data  (desc_padded),
        .check (desc_check)
    );

    wire                             desc_present;
    wire                             desc_pop;
    wire [DESC_CHECK+DESC_WIDTH-1:0] desc_raw;

    async_fifo #(
        .WIDTH      (DESC_CHECK + DESC_WIDTH),
        .ADDR_WIDTH (DESC_ADDR_WIDTH),
        .LUTRAM     (1)
    ) desc_fifo (
        .wr_clk   (wr_clk),
        .wr_rst   (wr_rst),
        .wr_valid (desc_push),
        .wr_ready (),
        .wr_data  ({desc_check[7], desc_check[DESC_CHECK-2:0], desc_word}),
        .wr_level (desc_level),
        .rd_clk   (rd_clk),
        .rd_rst   (rd_rst),
        .rd_valid (desc_present),
        .rd_ready (desc_pop),
        .rd_data  (desc_raw),
        .rd_level ()
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // The head descriptor goes through the data decoder in every cycle in
    // which the pipeline register takes no RAM word, and the result is held
    // in desc. The copy is rewritten at each such gap, so an upset in it
    // lasts until the next gap, and the gaps before a frame is taken refresh
    // it. It is not valid from a pop until the new head has been decoded.
    // A stall can leave the pipeline without a gap until the last word of a
    // frame has gone, so a descriptor is taken only after a decode that
    // followed that word into the output register.
    reg                  desc_valid;
    reg                  desc_fresh;
    reg [DESC_WIDTH-1:0] desc;
    reg                  desc_single;
    reg                  desc_double;

    // stored descriptor back to a full codeword
    function [71:0] desc_codeword;
        input [DESC_CHECK+DESC_WIDTH-1:0] stored;
        integer i;
        begin
            desc_codeword = 72'd0;
            desc_codeword[DESC_WIDTH-1:0] = stored[DESC_WIDTH-1:0];
            for (i = 0; i < DESC_CHECK - 1; i = i + 1)
                desc_codeword[64+i] = stored[DESC_WIDTH+i];
            desc_codeword[71] = stored[DESC_CHECK+DESC_WIDTH-1];
        end
    endfunction

    wire [META_WIDTH-1:0] desc_meta  = desc[DESC_WIDTH-1 -: META_WIDTH];
    wire [ADDR_WIDTH:0]   desc_start = desc[2*(ADDR_WIDTH+1)+2 -: ADDR_WIDTH+1];
    wire [ADDR_WIDTH:0]   desc_end   = desc[ADDR_WIDTH+3 -: ADDR_WIDTH+1];
    wire [2:0]            desc_tail  = desc[2:0];

    // current frame
    reg                  active;
    reg                  frame_done;
    reg                  issued_all;
    reg                  first_pending;
    reg                  frame_bad;
    reg [META_WIDTH-1:0] frame_meta;
    reg [2:0]            frame_tail;

    // Reads go RAM -> RAM output register -> pipeline register -> decoder ->
    // output register, and every stage holds while the stage after it is
    // full. The triplicated read pointer counts the words that have entered
    // the output register, and the words behind it are read ahead at the
    // read pointer plus their number. A released word is one that has left
    // the output, so the released pointer is the read pointer less the
    // output register.
    wire [ADDR_WIDTH:0] read_pointer;
    wire [ADDR_WIDTH:0] frame_end;
    reg  [ADDR_WIDTH:0] read_pointer_next;
    reg  [ADDR_WIDTH:0] frame_end_next;

    reg         memory_data;
    reg         memory_scrub;
    reg         stage_data;
    reg         stage_scrub;
    reg         stage_desc;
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

    // pipeline flow
    wire output_free  = !output_full || out_ready;
    wire advance      = stage_data && output_free;
    wire stalled      = stage_data && !output_free;
    wire memory_valid = memory_data || memory_scrub;
    wire desc_needed  = desc_present && !desc_valid && !stage_desc;
    wire scrub_due    = scrub_timer == 0;

    // A stalled output holds the decoder on the pipeline word. A scrub read
    // that is due then replaces the word read ahead in the RAM output
    // register. With FLUSH_ON_STALL set, a scrub word or a new head
    // descriptor that waits for the decoder also drops the pipeline word.
    // Dropped words are read again at once from the read pointer, which does
    // not count them, but the next word can then lag a pop by three cycles.
    // A consumer that needs a word in every cycle of a frame clears
    // FLUSH_ON_STALL, and its stalls then hold the scrub and the look-ahead.
    wire flush_ahead  = FLUSH_ON_STALL && stalled && (desc_needed || memory_scrub);
    wire stage_free   = !stalled || flush_ahead;
    wire scrub_steal  = stalled && memory_data && !flush_ahead && scrub_due;

    // A new head descriptor takes the pipeline register as a word leaves it
    // to replace a word taken from the output, and the word in the RAM
    // output register waits one cycle. Taken in any other cycle, it could
    // leave the output empty at the next pop of a consumer that takes a
    // word in every second cycle.
    wire desc_take    = desc_needed && advance && output_full && out_ready && memory_data;
    wire memory_free  = !memory_valid || (stage_free && !desc_take);
    wire keep_memory  = memory_scrub || (memory_data && !flush_ahead && !desc_take);

    wire [1:0]          ahead        = memory_data + stage_data;
    wire [ADDR_WIDTH:0] read_address = flush_ahead ? read_pointer : read_pointer + ahead;
    wire                pop          = out_valid && out_ready;
    wire                issue        = active && (!issued_all || flush_ahead) && memory_free && !rd_side_rst;
    wire                load         = !active && !frame_done && desc_valid && desc_fresh && !rd_side_rst;
    wire                take         = load && !desc_double;
    wire                last_word    = read_pointer == frame_end;
    wire                returned     = advance || stage_scrub;
    wire                desc_sample  = stage_free && !keep_memory && desc_present && !desc_pop;

    assign desc_pop = load;

    // A scrub read is held off in the cycle a descriptor is popped. Its word
    // would fill the decode gap of the new head and delay the first read of
    // the frame by one cycle.
    wire scrub_read = !issue && !load && scrub_due && (memory_free || scrub_steal) && !rd_side_rst;

    assign memory_read    = issue || scrub_read;
    assign memory_address = issue ? read_address[ADDR_WIDTH-1:0] : scrub_address;

    // pipeline register, shared by data and descriptors
    always @(posedge rd_clk)
        if (stage_free) begin
            if (keep_memory)
                stage_word <= memory_word;
            else
                stage_word <= desc_codeword(desc_raw);
        end

    always @(posedge rd_clk)
        if (stage_desc && !desc_pop)
            {desc, desc_single, desc_double} <= {word_data[DESC_WIDTH-1:0], word_single, word_double};

    always @(posedge rd_clk)
        if (output_free)
            output_word <= word_data;

    wire [ADDR_WIDTH:0] read_pointer_plus = read_pointer + 1'b1;

    always @* begin
        read_pointer_next = take ? desc_start : advance ? read_pointer_plus : read_pointer;
        frame_end_next    = take ? desc_end : frame_end;
    end

    tmr_register #(.WIDTH(ADDR_WIDTH + 1)) read_pointer_register (
        .clk (rd_clk), .rst (rd_side_rst), .d (read_pointer_next), .q (read_pointer));
    tmr_register #(.WIDTH(ADDR_WIDTH + 1)) frame_end_register (
        .clk (rd_clk), .rst (rd_side_rst), .d (frame_end_next), .q (frame_end));

    always @(posedge rd_clk or posedge rd_side_rst)
        if (rd_side_rst) begin
            active            <= 1'b0;
            frame_done        <= 1'b0;
            issued_all        <= 1'b0;
            first_pending     <= 1'b0;
            frame_bad         <= 1'b0;
            frame_meta        <= 0;
            frame_tail        <= 0;
            desc_valid        <= 1'b0;
            desc_fresh        <= 1'b0;
            released_gray     <= 0;
            memory_data       <= 1'b0;
            memory_scrub      <= 1'b0;
            stage_data        <= 1'b0;
            stage_scrub       <= 1'b0;
            stage_desc        <= 1'b0;
            output_full       <= 1'b0;
            output_first      <= 1'b0;
            output_last       <= 1'b0;
            output_double     <= 1'b0;
            output_bad        <= 1'b0;
            scrub_timer       <= SCRUB_INTERVAL - 1;
            scrub_address     <= 0;
            pointer_error     <= 1'b0;
            ecc_corrected     <= 1'b0;
            ecc_uncorrectable <= 1'b0;
            scrub_wrap        <= 1'b0;
        end else begin
            released_gray     <= to_gray(read_pointer - output_full);
            pointer_error     <= take && desc_start != read_pointer;
            ecc_corrected     <= (take && desc_single) || (returned && word_single);
            ecc_uncorrectable <= (load && desc_double) || (returned && word_double);
            scrub_wrap        <= 1'b0;

            // decoded head descriptor
            stage_desc <= desc_sample;
            if (desc_pop)
                desc_valid <= 1'b0;
            else if (stage_desc)
                desc_valid <= 1'b1;
            if (stage_desc && !desc_pop)
                desc_fresh <= 1'b1;
            if (advance && last_word)
                desc_fresh <= 1'b0;

            // next descriptor
            if (take) begin
                active        <= 1'b1;
                issued_all    <= 1'b0;
                first_pending <= 1'b1;
                frame_bad     <= 1'b0;
                frame_meta    <= desc_meta;
                frame_tail    <= desc_tail;
            end

            // reads ahead of the output
            if (memory_free || scrub_read) begin
                memory_data  <= issue;
                memory_scrub <= scrub_read;
            end
            if (stage_free) begin
                stage_data  <= memory_data && !flush_ahead && !desc_take;
                stage_scrub <= memory_scrub;
            end
            if (flush_ahead || (scrub_read && scrub_steal))
                issued_all <= 1'b0;
            if (issue && read_address == frame_end)
                issued_all <= 1'b1;

            // output register
            if (output_free) begin
                output_full   <= stage_data;
                output_first  <= first_pending;
                output_last   <= last_word;
                output_double <= word_double;
                output_bad    <= frame_bad;
            end
            if (advance) begin
                first_pending <= 1'b0;
                frame_bad     <= frame_bad | word_double;
                if (last_word) begin
                    active     <= 1'b0;
                    frame_done <= 1'b1;
                end
            end
            if (pop && out_last)
                frame_done <= 1'b0;

            // read-only scrub, never written back
            if (scrub_read) begin
                scrub_timer   <= SCRUB_INTERVAL - 1;
                scrub_address <= scrub_address + 1'b1;
                scrub_wrap    <= &scrub_address;
            end else if (scrub_timer != 0)
                scrub_timer <= scrub_timer - 1'b1;
        end

    // The byte count of the last word comes from frame_tail, which holds
    // until that word has left, since the next descriptor is taken only
    // after it.
    assign out_valid       = output_full && !rd_side_rst;
    assign out_data        = output_word;
    assign out_last        = output_last;
    assign out_first       = output_first;
    assign out_error       = output_bad | output_double;
    assign out_count       = (out_last && frame_tail != 0) ? {1'b0, frame_tail} : 4'd8;
    assign out_meta        = frame_meta;
    assign next_meta_valid = desc_valid && !desc_double && (active || frame_done);
    assign next_meta       = desc_meta;

endmodule
