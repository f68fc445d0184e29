// ============================================================================
// record_fifo_async.v  SECDED FIFO of one-word records with frame commit
// ============================================================================

module record_fifo_async #(
    parameter WIDTH          = 45,
    parameter ADDR_WIDTH     = 9,
    parameter SCRUB_INTERVAL = 64
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    input  wire             in_first,
    input  wire             in_last,
    input  wire             in_abort,
    output reg              in_pointer_error,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data,
    output wire             out_error,
    output reg              pointer_error,
    output reg              ecc_corrected,
    output reg              ecc_uncorrectable,
    output reg              scrub_wrap
);

    localparam DEPTH        = 1 << ADDR_WIDTH;
    localparam CHECK_WIDTH  = (WIDTH <= 1) ? 3 : (WIDTH <= 4) ? 4 : (WIDTH <= 11) ? 5 :
                              (WIDTH <= 26) ? 6 : (WIDTH <= 57) ? 7 : (WIDTH <= 120) ? 8 : 9;
    localparam CODE_WIDTH   = WIDTH + CHECK_WIDTH;
    localparam TIMER_WIDTH  = $clog2(SCRUB_INTERVAL);
    localparam POINTER      = ADDR_WIDTH + 1;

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
    wire [ADDR_WIDTH:0] published;
    reg  [ADDR_WIDTH:0] wr_pointer_next;
    reg  [ADDR_WIDTH:0] frame_start_next;
    reg  [ADDR_WIDTH:0] word_count_next;

    reg                 discard;
    reg                 disagree;
    reg                 unsynced;
    reg                 space;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] released_gray_meta;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] released_gray_sync;
    reg  [ADDR_WIDTH:0] released_seen;
    reg  [ADDR_WIDTH:0] released_gray;
    wire [ADDR_WIDTH:0] used = wr_pointer - released_seen;

    // After a reset of either side the producer can still be inside a
    // frame, so records are taken and dropped up to one that starts a frame.
    wire write = in_valid && in_ready && (in_first || !unsynced);

    // Ready is registered and lags one write, so it falls one record short
    // of the depth.
    assign in_ready = !wr_side_rst && space;

    // The write pointer must equal the frame start plus the word count,
    // checked without a carry chain as in the frame FIFO.
    wire [ADDR_WIDTH:0] sum_carry = (frame_start & word_count) | ((frame_start | word_count) & ~wr_pointer);
    wire [ADDR_WIDTH:0] sum_error = frame_start ^ word_count ^ wr_pointer ^ {sum_carry[ADDR_WIDTH-1:0], 1'b0};
    wire                consistent = !disagree;

    // A first record inside an open frame drops that frame up to and
    // including its next last record, which may be this one.
    wire intrude      = write && in_first && word_count != 0;
    wire frame_closed = write && in_last;
    wire rewind       = in_abort || !consistent || (frame_closed && (discard || intrude));
    wire commit       = frame_closed && !rewind;

    wire [ADDR_WIDTH:0] wr_pointer_plus = wr_pointer + 1'b1;
    wire [ADDR_WIDTH:0] word_count_plus = word_count + 1'b1;

    always @* begin
        wr_pointer_next  = rewind ? frame_start : write ? wr_pointer_plus : wr_pointer;
        frame_start_next = commit ? wr_pointer_plus : frame_start;
        word_count_next  = (rewind || commit) ? {POINTER{1'b0}} : write ? word_count_plus : word_count;
    end

    tmr_register #(.WIDTH(POINTER)) wr_pointer_register (
        .clk (wr_clk), .rst (wr_side_rst), .d (wr_pointer_next), .q (wr_pointer));
    tmr_register #(.WIDTH(POINTER)) frame_start_register (
        .clk (wr_clk), .rst (wr_side_rst), .d (frame_start_next), .q (frame_start));
    tmr_register #(.WIDTH(POINTER)) word_count_register (
        .clk (wr_clk), .rst (wr_side_rst), .d (word_count_next), .q (word_count));

    always @(posedge wr_clk or posedge wr_side_rst)
        if (wr_side_rst) begin
            discard            <= 1'b0;
            disagree           <= 1'b0;
            unsynced           <= 1'b1;
            space              <= 1'b1;
            released_gray_meta <= 0;
            released_gray_sync <= 0;
            in_pointer_error   <= 1'b0;
        end else begin
            released_gray_meta <= released_gray;
            released_gray_sync <= released_gray_meta;
            space              <= used < DEPTH - 1;

            // A rewind leaves the pointers consistent, so the check of its
            // own cycle is not acted on again.
            disagree         <= !rewind && |sum_error;
            in_pointer_error <= !consistent && !in_abort;

            if (write && in_first)
                unsynced <= 1'b0;

            if (in_abort || frame_closed)
                discard <= 1'b0;
            else if (!consistent || intrude)
                discard <= 1'b1;
        end

    // decoded from the cleared synchronizer, read only through space
    always @(posedge wr_clk)
        released_seen <= from_gray(released_gray_sync);

    // Committed records are published one per cycle behind the frame start,
    // so the published pointer steps by one and can cross in Gray code. Its
    // Gray form is held in three copies, each with its own synchronizer on
    // the read side, because a wrong value there would read records that
    // are not committed. The Gray copies follow the voted pointer a cycle
    // later to keep the step logic out of their inputs.
    wire [ADDR_WIDTH:0] published_next = (published != frame_start) ? published + 1'b1 : published;
    wire [ADDR_WIDTH:0] published_gray = to_gray(published);
    wire [ADDR_WIDTH:0] published_gray_a;
    wire [ADDR_WIDTH:0] published_gray_b;
    wire [ADDR_WIDTH:0] published_gray_c;

    tmr_register #(.WIDTH(POINTER)) published_register (
        .clk (wr_clk), .rst (wr_side_rst), .d (published_next), .q (published));

    (* keep_hierarchy *) tmr_register_copy #(.WIDTH(POINTER)) published_gray_register_a (
        .clk (wr_clk), .rst (wr_side_rst), .d (published_gray), .q (published_gray_a));
    (* keep_hierarchy *) tmr_register_copy #(.WIDTH(POINTER)) published_gray_register_b (
        .clk (wr_clk), .rst (wr_side_rst), .d (published_gray), .q (published_gray_b));
    (* keep_hierarchy *) tmr_register_copy #(.WIDTH(POINTER)) published_gray_register_c (
        .clk (wr_clk), .rst (wr_side_rst), .d (published_gray), .q (published_gray_c));

    // record memory
    wire [CHECK_WIDTH-1:0] memory_check;
    wire [CODE_WIDTH-1:0]  memory_word;
    wire                   memory_read;
    wire [ADDR_WIDTH-1:0]  memory_address;

    secded_encode #(.DATA_WIDTH(WIDTH)) record_encoder (
        .data  (in_data),
        .check (memory_check)
    );

    ram_sdp_dc #(.WIDTH(CODE_WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) record_memory (
        .wr_clk  (wr_clk),
        .wr_en   (write),
        .wr_addr (wr_pointer[ADDR_WIDTH-1:0]),
        .wr_data ({memory_check, in_data}),
        .rd_clk  (rd_clk),
        .rd_en   (memory_read),
        .rd_addr (memory_address),
        .rd_data (memory_word)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // committed pointer
    wire [2*POINTER-1:0] published_chain_a;
    wire [2*POINTER-1:0] published_chain_b;
    wire [2*POINTER-1:0] published_chain_c;
    wire [ADDR_WIDTH:0]  published_seen;
    wire [ADDR_WIDTH:0]  committed;

    (* keep_hierarchy *) tmr_register_copy #(.WIDTH(2 * POINTER)) published_sync_a (
        .clk (rd_clk), .rst (rd_side_rst),
        .d   ({published_chain_a[POINTER-1:0], published_gray_a}), .q (published_chain_a));
    (* keep_hierarchy *) tmr_register_copy #(.WIDTH(2 * POINTER)) published_sync_b (
        .clk (rd_clk), .rst (rd_side_rst),
        .d   ({published_chain_b[POINTER-1:0], published_gray_b}), .q (published_chain_b));
    (* keep_hierarchy *) tmr_register_copy #(.WIDTH(2 * POINTER)) published_sync_c (
        .clk (rd_clk), .rst (rd_side_rst),
        .d   ({published_chain_c[POINTER-1:0], published_gray_c}), .q (published_chain_c));

    vote3 #(.WIDTH(POINTER)) published_voter (
        .a (published_chain_a[2*POINTER-1:POINTER]),
        .b (published_chain_b[2*POINTER-1:POINTER]),
        .c (published_chain_c[2*POINTER-1:POINTER]),
        .y (published_seen)
    );

    // The committed pointer is decoded from the cleared synchronizers in
    // every cycle, so the first edge of a reset loads zero. Until that edge
    // it is read only under the reset's own gates.
    tmr_register #(.WIDTH(POINTER)) committed_register (
        .clk (rd_clk), .rst (1'b0), .d (from_gray(published_seen)), .q (committed));

    // Reads go RAM -> RAM output register -> pipeline register -> decoder
    // -> output register, and each stage holds while the one after it is
    // full. The triplicated read pointer counts the records loaded into the
    // output register, and the records behind it are read ahead at the read
    // pointer plus their number.
    wire [ADDR_WIDTH:0] read_pointer;
    reg  [ADDR_WIDTH:0] read_pointer_next;

    // An upset of a valid flag would offer the word in its register, which
    // after a scrub read can be a record of an aborted frame, so the flags
    // are triplicated like the pointers.
    wire                  memory_data;
    wire                  stage_data;
    wire                  output_full;
    reg                   memory_data_next;
    reg                   stage_data_next;
    reg                   output_full_next;

    reg                   memory_scrub;
    reg                   stage_scrub;
    reg  [CODE_WIDTH-1:0] stage_word;
    reg  [WIDTH-1:0]      output_word;
    reg                   output_double;
    reg  [TIMER_WIDTH-1:0] scrub_timer;
    reg  [ADDR_WIDTH-1:0] scrub_address;

    wire [WIDTH-1:0] word_data;
    wire             word_single;
    wire             word_double;

    secded_decode #(.DATA_WIDTH(WIDTH)) record_decoder (
        .data_in      (stage_word[WIDTH-1:0]),
        .check_in     (stage_word[CODE_WIDTH-1:WIDTH]),
        .data_out     (word_data),
        .single_error (word_single),
        .double_error (word_double)
    );

    // More than a full RAM of committed records cannot happen in a working
    // FIFO, so the read side then stops and restarts at the committed
    // pointer.
    wire [ADDR_WIDTH:0] unread      = committed - read_pointer;
    wire                overrun     = unread[ADDR_WIDTH] && |unread[ADDR_WIDTH-1:0];

    // pipeline flow
    wire output_free  = !output_full || out_ready;
    wire stalled      = stage_data && !output_free;
    wire advance      = stage_data && output_free;
    wire scrub_due    = scrub_timer == 0;

    // A scrub word in the RAM output register replaces a stalled record in
    // the pipeline register, and a scrub read that falls due behind a full
    // pipeline replaces the record read ahead. Both records are read again,
    // since the read pointer does not count them.
    wire flush        = stalled && memory_scrub;
    wire stage_free   = !stalled || memory_scrub;
    wire memory_free  = !(memory_data || memory_scrub) || stage_free;
    wire scrub_read   = scrub_due && !scrub_rst;

    wire [ADDR_WIDTH:0] ahead_address = read_pointer + {memory_data && stage_data, memory_data ^ stage_data};
    wire readable = committed != ahead_address && !overrun;
    wire issue    = readable && memory_free && !scrub_due && !flush && !rd_side_rst;

    assign memory_read    = issue || scrub_read;
    assign memory_address = scrub_read ? scrub_address : ahead_address[ADDR_WIDTH-1:0];

    always @(posedge rd_clk)
        if (stage_free)
            stage_word <= memory_word;

    always @(posedge rd_clk)
        if (output_free)
            output_word <= word_data;

    always @* begin
        read_pointer_next = read_pointer;
        if (overrun)
            read_pointer_next = committed;
        else if (advance)
            read_pointer_next = read_pointer + 1'b1;
    end

    tmr_register #(.WIDTH(POINTER)) read_pointer_register (
        .clk (rd_clk), .rst (rd_side_rst), .d (read_pointer_next), .q (read_pointer));

    // reads ahead of the output
    always @* begin
        memory_data_next = memory_data;
        if (memory_free || scrub_read)
            memory_data_next = issue;

        stage_data_next = stage_data;
        if (stage_free)
            stage_data_next = memory_data;

        if (overrun) begin
            memory_data_next = 1'b0;
            stage_data_next  = 1'b0;
        end

        output_full_next = output_free ? advance : output_full;
    end

    tmr_register #(.WIDTH(3)) valid_register (
        .clk (rd_clk), .rst (rd_side_rst),
        .d   ({memory_data_next, stage_data_next, output_full_next}),
        .q   ({memory_data, stage_data, output_full}));

    always @(posedge rd_clk or posedge rd_side_rst)
        if (rd_side_rst) begin
            released_gray <= 0;
            pointer_error <= 1'b0;
        end else begin
            released_gray <= to_gray(read_pointer);
            pointer_error <= overrun;
        end

    always @(posedge rd_clk)
        if (output_free)
            output_double <= word_double;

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
            ecc_corrected     <= (advance || stage_scrub) && word_single;
            ecc_uncorrectable <= (advance || stage_scrub) && word_double;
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

    assign out_valid = output_full && !rd_side_rst;
    assign out_data  = output_word;
    assign out_error = output_double;

endmodule
