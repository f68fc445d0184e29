// ============================================================================
// frame_fifo_spec_bench.v  Frame FIFO checks against its specification
// ============================================================================
`timescale 1ns/1ps

module frame_fifo_spec_bench #(
    parameter real WR_HALF        = 5.5556,
    parameter real RD_HALF        = 4.0,
    parameter real RD_START       = 1.1,
    parameter      FLUSH_ON_STALL = 1
) (
    output reg [31:0] passed,
    output reg [31:0] failed,
    output reg        done
);

    localparam DEPTH   = 512;
    localparam META    = 20;
    localparam PATTERN = 16'h5AC3;

    reg [8*40-1:0] scenario = "start";

    task check;
        input            condition;
        input [8*100-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL frame_fifo_spec wr %0.1f ns flush %0d, %0s: %0s at %0t",
                         2 * WR_HALF, FLUSH_ON_STALL, scenario, label, $time);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks and device
    // ------------------------------------------------------------------------

    reg wr_clk = 0;
    reg rd_clk = 0;
    reg wr_rst = 1;
    reg rd_rst = 1;

    always #(WR_HALF) wr_clk = !wr_clk;
    initial begin
        #(RD_START);
        forever #(RD_HALF) rd_clk = !rd_clk;
    end

    reg             in_valid = 0;
    wire            in_ready;
    reg  [63:0]     in_data = 0;
    reg             in_last = 0;
    reg             in_first = 0;
    reg  [3:0]      in_count = 8;
    reg  [META-1:0] in_meta = 0;
    reg             in_drop = 0;
    reg             in_abort = 0;
    wire            in_pointer_error;
    wire            out_valid;
    reg             out_ready = 0;
    wire [63:0]     out_data;
    wire            out_first;
    wire            out_last;
    wire [3:0]      out_count;
    wire [META-1:0] out_meta;
    wire            out_error;
    wire            pointer_error;
    wire            ecc_corrected;
    wire            ecc_uncorrectable;
    wire            scrub_wrap;

    frame_fifo_async #(.ADDR_WIDTH(9), .META_WIDTH(META), .FLUSH_ON_STALL(FLUSH_ON_STALL)) dut (
        .wr_clk            (wr_clk),
        .wr_rst            (wr_rst),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .in_data           (in_data),
        .in_last           (in_last),
        .in_first          (in_first),
        .in_count          (in_count),
        .in_meta           (in_meta),
        .in_drop           (in_drop),
        .in_abort          (in_abort),
        .in_pointer_error  (in_pointer_error),
        .rd_clk            (rd_clk),
        .rd_rst            (rd_rst),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .out_data          (out_data),
        .out_first         (out_first),
        .out_last          (out_last),
        .out_count         (out_count),
        .out_meta          (out_meta),
        .out_error         (out_error),
        .pointer_error     (pointer_error),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .scrub_wrap        (scrub_wrap)
    );

    // Codewords for words written into the RAM by the bench
    reg  [63:0] encode_data = 0;
    wire [7:0]  encode_check;

    secded_encode #(.DATA_WIDTH(64)) encoder (
        .data  (encode_data),
        .check (encode_check)
    );

    reg  [71:0] decode_word = 0;
    wire [63:0] decode_data;
    wire        decode_single;
    wire        decode_double;

    secded_decode #(.DATA_WIDTH(64)) decoder (
        .data_in      (decode_word[63:0]),
        .check_in     (decode_word[71:64]),
        .data_out     (decode_data),
        .single_error (decode_single),
        .double_error (decode_double)
    );

    // stream word: frame tag, word index and a mix of both
    function [63:0] frame_word;
        input [15:0] tag;
        input [15:0] index;
        begin
            frame_word = {tag, index, ({16'd0, tag} * 32'h9E3779B1) ^ ({16'd0, index} * 32'h85EBCA77)};
        end
    endfunction

    function [META-1:0] frame_meta;
        input [15:0] tag;
        begin
            frame_meta = {tag[11:0], 8'h00} ^ {4'hA, 16'h0000} ^ ({4'd0, tag} * 20'h3B5);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // Expected frames, in commit order
    reg [15:0]     expect_tag   [0:1023];
    reg [15:0]     expect_start [0:1023];
    reg [15:0]     expect_words [0:1023];
    reg [3:0]      expect_count [0:1023];
    reg [META-1:0] expect_meta  [0:1023];
    integer        expect_total = 0;

    integer reset_epoch = 0;
    integer wr_cycle = 0;
    integer words_accepted = 0;
    integer frames_committed = 0;
    integer write_limit = 5000;
    real    last_commit_time = 0.0;
    reg     frame_cut = 0;
    integer current_tag = 0;
    integer current_index = 0;

    always @(posedge wr_clk) wr_cycle = wr_cycle + 1;

    // One frame, offered word by word. Inputs change at the falling edge,
    // where in_ready is settled, so the bench and the device agree on every
    // transfer under either simulator. A write reset abandons the frame, as
    // the source shares that reset. After a read reset alone the source goes
    // on, so only the words accepted after it are expected.
    integer    special_index = -1;
    reg [63:0] special_word = 0;

    task put_frame;
        input [15:0]     tag;
        input integer    length;
        input [3:0]      count;
        input            drop;
        input integer    abort_at;
        integer          index;
        integer          start;
        integer          epoch;
        integer          waited;
        reg              accepted;
        real             accept_time;
        begin
            index = 0;
            start = 0;
            epoch = reset_epoch;
            frame_cut = 0;
            waited = 0;
            while (index < length && !frame_cut) begin
                @(negedge wr_clk);
                if (index == abort_at) begin
                    in_valid = 1'b0;
                    in_last  = 1'b0;
                    in_drop  = 1'b0;
                    in_abort = 1'b1;
                    @(posedge wr_clk);
                    #0.1;
                    in_abort = 1'b0;
                    frame_cut = 1;
                end else begin
                    in_valid = 1'b1;
                    in_data  = (index == special_index) ? special_word : frame_word(tag, index);
                    in_first = index == 0;
                    in_last  = index == length - 1;
                    in_count = (index == length - 1) ? count : 4'd8;
                    in_meta  = frame_meta(tag);
                    in_drop  = drop && index == length - 1;
                    accepted = in_ready;
                    @(posedge wr_clk);
                    accept_time = $realtime;
                    #0.1;
                    if (accepted) begin
                        if (reset_epoch != epoch) begin
                            start = index;
                            epoch = reset_epoch;
                        end
                        index = index + 1;
                        current_tag = tag;
                        current_index = index;
                        waited = 0;
                    end else begin
                        waited = waited + 1;
                        if (waited >= write_limit)
                            frame_cut = 1;
                    end
                    if (wr_rst && index > 0)
                        frame_cut = 1;
                end
            end
            in_valid = 1'b0;
            in_last  = 1'b0;
            in_drop  = 1'b0;
            // words after a reset are dropped up to the next first word
            if (!frame_cut && !drop && reset_epoch == epoch && start == 0) begin
                expect_tag[expect_total % 1024]   = tag;
                expect_start[expect_total % 1024] = start;
                expect_words[expect_total % 1024] = length - start;
                expect_count[expect_total % 1024] = count;
                expect_meta[expect_total % 1024]  = frame_meta(tag);
                expect_total = expect_total + 1;
                last_commit_time = accept_time;
            end
        end
    endtask

    always @(posedge wr_clk)
        if (in_valid && in_ready) begin
            words_accepted = words_accepted + 1;
            if (in_last && !in_drop)
                frames_committed = frames_committed + 1;
        end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    localparam SINK_STALL  = 0;
    localparam SINK_READY  = 1;
    localparam SINK_HALF   = 2;
    localparam SINK_RANDOM = 3;

    integer sink_mode = SINK_READY;
    integer sink_idle = 0;
    integer rd_cycle = 0;

    reg [63:0]     take_data  [0:8191];
    reg            take_first [0:8191];
    reg            take_last  [0:8191];
    reg [3:0]      take_count [0:8191];
    reg [META-1:0] take_meta  [0:8191];
    integer        take_cycle [0:8191];
    real           take_time  [0:8191];
    integer        take_total = 0;

    always @(posedge rd_clk) begin
        rd_cycle = rd_cycle + 1;
        if (out_valid && out_ready && take_total < 8192) begin
            take_data[take_total]  = out_data;
            take_first[take_total] = out_first;
            take_last[take_total]  = out_last;
            take_count[take_total] = out_count;
            take_meta[take_total]  = out_meta;
            take_cycle[take_total] = rd_cycle;
            take_time[take_total]  = $realtime;
            take_total = take_total + 1;
        end
        case (sink_mode)
            SINK_STALL:  out_ready <= 1'b0;
            SINK_READY:  out_ready <= 1'b1;
            SINK_HALF: begin
                if (out_valid && out_ready)
                    sink_idle = 1 + {$random} % 3;
                else if (sink_idle > 0)
                    sink_idle = sink_idle - 1;
                out_ready <= sink_idle == 0;
            end
            default:     out_ready <= ({$random} % 100) < 70;
        endcase
    end

    // Compare the words taken with the frames expected, in order.
    integer compare_word;
    integer compare_frame;
    integer compare_index;
    integer compare_errors;

    task compare_frames;
        input [8*100-1:0] label;
        reg   [15:0]     tag;
        begin
            compare_word   = 0;
            compare_errors = 0;
            for (compare_frame = 0; compare_frame < expect_total && compare_errors == 0; compare_frame = compare_frame + 1) begin
                tag = expect_tag[compare_frame % 1024];
                for (compare_index = 0; compare_index < expect_words[compare_frame % 1024] && compare_errors == 0;
                     compare_index = compare_index + 1) begin
                    if (compare_word >= take_total ||
                        take_data[compare_word] !== frame_word(tag, expect_start[compare_frame % 1024] + compare_index) ||
                        take_first[compare_word] !== (compare_index == 0) ||
                        take_last[compare_word] !== (compare_index == expect_words[compare_frame % 1024] - 1) ||
                        take_meta[compare_word] !== expect_meta[compare_frame % 1024] ||
                        (take_last[compare_word] && take_count[compare_word] !== expect_count[compare_frame % 1024])) begin
                        compare_errors = compare_errors + 1;
                        if (compare_word >= take_total)
                            $display("  %0s: frame %0d word %0d missing", scenario, tag, compare_index);
                        else
                            $display("  %0s: frame %0d word %0d: data %h first %b last %b count %0d meta %h",
                                     scenario, tag, compare_index, take_data[compare_word], take_first[compare_word],
                                     take_last[compare_word], take_count[compare_word], take_meta[compare_word]);
                    end
                    compare_word = compare_word + 1;
                end
            end
            if (compare_errors == 0 && compare_word != take_total) begin
                compare_errors = 1;
                $display("  %0s: %0d words taken beyond the %0d expected (first %h)", scenario,
                         take_total - compare_word, compare_word, take_data[compare_word]);
            end
            check(compare_errors == 0, label);
        end
    endtask

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    integer count_pointer_error = 0;
    integer count_in_pointer_error = 0;
    integer count_corrected = 0;
    integer count_uncorrectable = 0;
    integer count_scrub_wrap = 0;

    always @(posedge rd_clk) begin
        if (pointer_error)     count_pointer_error = count_pointer_error + 1;
        if (ecc_corrected)     count_corrected = count_corrected + 1;
        if (ecc_uncorrectable) count_uncorrectable = count_uncorrectable + 1;
        if (scrub_wrap)        count_scrub_wrap = count_scrub_wrap + 1;
    end

    always @(posedge wr_clk)
        if (in_pointer_error) count_in_pointer_error = count_in_pointer_error + 1;

    // Neither side is ready while either is in reset.
    integer ready_in_reset = 0;

    always @(posedge wr_clk)
        if ((wr_rst || rd_rst) && in_ready) ready_in_reset = ready_in_reset + 1;
    always @(posedge rd_clk)
        if ((wr_rst || rd_rst) && out_valid) ready_in_reset = ready_in_reset + 1;

    // in_ready is low in every reserve cycle, after a last word or after
    // an abort that does not itself fall in a reserve cycle.
    reg     reserve_due = 0;
    integer reserve_cycles = 0;
    integer reserve_ready = 0;

    // after a reset, words are dropped and leave no header up to the next first word
    reg     synced = 0;

    always @(posedge wr_clk) begin
        if (wr_rst || rd_rst) begin
            reserve_due = 0;
            synced = 0;
        end else begin
            if (reserve_due) begin
                reserve_cycles = reserve_cycles + 1;
                if (in_ready) begin
                    reserve_ready = reserve_ready + 1;
                    if (reserve_ready < 4)
                        $display("  %0s: in_ready high in a reserve cycle", scenario);
                end
            end
            reserve_due = (in_valid && in_ready && in_last && (synced || in_first)) || (in_abort && !reserve_due);
            if (in_valid && in_ready && in_first)
                synced = 1;
        end
    end

    // A word offered and not taken stays unchanged until it is taken.
    reg         held_before = 0;
    reg [90:0]  held_outputs = 0;
    integer     hold_cycles = 0;
    integer     hold_changes = 0;

    always @(posedge rd_clk) begin
        if (held_before && !wr_rst && !rd_rst) begin
            hold_cycles = hold_cycles + 1;
            if (!out_valid || {out_data, out_first, out_last, out_count, out_meta, out_error} !== held_outputs)
                hold_changes = hold_changes + 1;
        end
        held_before  = out_valid && !out_ready && !wr_rst && !rd_rst;
        held_outputs = {out_data, out_first, out_last, out_count, out_meta, out_error};
    end

    // With the reader stalled after the first header, in_ready follows the
    // words in use at the start of the cycle before, headers included. The
    // header of the first frame is reserved at reset.
    reg     capacity_watch = 0;
    reg     capacity_started = 0;
    reg     capacity_reserve = 0;
    integer capacity_now = 0;
    integer capacity_before = 0;
    integer capacity_misses = 0;

    always @(posedge wr_clk) begin
        if (wr_rst || rd_rst) begin
            capacity_now     = 1;
            capacity_before  = 1;
            capacity_reserve = 0;
            capacity_started = 0;
        end else begin
            if (capacity_watch && !capacity_started) begin
                capacity_now     = capacity_now - 1;
                capacity_before  = capacity_before - 1;
                capacity_started = 1;
            end
            if (capacity_watch && in_ready !== (!capacity_reserve && capacity_before < DEPTH - 2)) begin
                capacity_misses = capacity_misses + 1;
                if (capacity_misses < 4)
                    $display("  %0s: in_ready %b with %0d words in use the cycle before", scenario, in_ready, capacity_before);
            end
            capacity_before  = capacity_now;
            capacity_now     = capacity_now + (in_valid && in_ready) + capacity_reserve;
            capacity_reserve = in_valid && in_ready && in_last;
        end
    end

    // Read cycles from a pop inside a frame until the next word is offered
    reg     lag_open = 0;
    integer lag = 0;
    integer lag_widest = 0;
    integer lag_late = 0;

    always @(posedge rd_clk) begin
        if (wr_rst || rd_rst)
            lag_open = 0;
        if (lag_open) begin
            if (out_valid) begin
                if (lag > 1) lag_late = lag_late + 1;
                if (lag > lag_widest) lag_widest = lag;
                lag_open = 0;
            end else
                lag = lag + 1;
        end
        if (out_valid && out_ready && !out_last) begin
            lag_open = 1;
            lag = 1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencing tasks
    // ------------------------------------------------------------------------

    task clear_counts;
        begin
            count_pointer_error = 0;
            count_in_pointer_error = 0;
            count_corrected = 0;
            count_uncorrectable = 0;
            count_scrub_wrap = 0;
            expect_total = 0;
            take_total = 0;
            words_accepted = 0;
            frames_committed = 0;
        end
    endtask

    // Reset both sides, then start from empty lists.
    task reset_both;
        begin
            @(posedge wr_clk);
            #1.3;
            wr_rst = 1;
            rd_rst = 1;
            reset_epoch = reset_epoch + 1;
            repeat (4) @(posedge wr_clk);
            repeat (4) @(posedge rd_clk);
            clear_counts;
            #0.7;
            wr_rst = 0;
            rd_rst = 0;
            repeat (3) @(posedge wr_clk);
            repeat (3) @(posedge rd_clk);
        end
    endtask

    task wait_read;
        input integer cycles;
        begin
            repeat (cycles) @(posedge rd_clk);
        end
    endtask

    task set_word;
        input integer    address;
        input [63:0]     data;
        begin
            encode_data = data;
            #1;
            dut.data_memory.memory[address] = {encode_check, data};
        end
    endtask

    // Header fields as the table of the specification gives them
    task check_header;
        input integer    address;
        input integer    last_address;
        input [3:0]      count;
        input [META-1:0] meta;
        input [8*100-1:0] label;
        begin
            decode_word = dut.data_memory.memory[address % DEPTH];
            #1;
            if (!(!decode_single && !decode_double && decode_data[63:48] == PATTERN &&
                  decode_data[47:23+META] == 0 && decode_data[22+META:23] == meta &&
                  decode_data[22:13] == address % 1024 && decode_data[12:3] == last_address % 1024 &&
                  decode_data[2:0] == count[2:0]))
                $display("  %0s: header at %0d is %h, expected last %0d count %0d meta %h", scenario,
                         address, decode_word, last_address % 1024, count % 8, meta);
            check(!decode_single && !decode_double && decode_data[63:48] == PATTERN &&
                  decode_data[47:23+META] == 0 && decode_data[22+META:23] == meta &&
                  decode_data[22:13] == address % 1024 && decode_data[12:3] == last_address % 1024 &&
                  decode_data[2:0] == count[2:0], label);
        end
    endtask

    // Forget the first frames expected and the first words taken, to
    // compare only what follows a reset.
    integer shift;

    task forget;
        input integer frames;
        input integer words;
        begin
            for (shift = 0; shift + frames < expect_total; shift = shift + 1) begin
                expect_tag[shift]   = expect_tag[shift + frames];
                expect_start[shift] = expect_start[shift + frames];
                expect_words[shift] = expect_words[shift + frames];
                expect_count[shift] = expect_count[shift + frames];
                expect_meta[shift]  = expect_meta[shift + frames];
            end
            expect_total = expect_total - frames;
            for (shift = 0; shift + words < take_total; shift = shift + 1) begin
                take_data[shift]  = take_data[shift + words];
                take_first[shift] = take_first[shift + words];
                take_last[shift]  = take_last[shift + words];
                take_count[shift] = take_count[shift + words];
                take_meta[shift]  = take_meta[shift + words];
                take_cycle[shift] = take_cycle[shift + words];
                take_time[shift]  = take_time[shift + words];
            end
            take_total = take_total - words;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer round;
    integer frame;
    integer frames;
    integer length;
    integer address;
    integer word;
    integer gap;
    integer gaps;
    integer lags;
    integer widest;
    integer ticks;
    integer used;
    integer wait_cycles;
    integer low_cycles;
    integer frames_before;
    integer words_before;
    integer stale_tag;
    integer stale_index;
    integer stale;
    integer bit_index;
    reg     ready_seen;
    reg     valid_before_commit;
    reg     header_written;
    reg [71:0] saved;
    real    start_time;
    real    commit_time;

    initial begin
        passed = 0;
        failed = 0;
        done   = 0;
        #40;
        wr_rst = 0;
        rd_rst = 0;
        repeat (6) @(posedge wr_clk);

        // --------------------------------------------------------------------
        // Header layout, and the RAM word layout the bench relies on
        // --------------------------------------------------------------------

        scenario = "header layout";
        reset_both;
        sink_mode = SINK_STALL;
        put_frame(1, 5, 3, 0, -1);
        put_frame(2, 1, 8, 0, -1);
        put_frame(3, 8, 1, 0, -1);
        wait_read(30);
        decode_word = dut.data_memory.memory[1];
        #1;
        check(decode_word[63:0] == frame_word(1, 0) && !decode_single && !decode_double,
              "RAM word holds data in bits 63:0, check bits above");
        check_header(0, 5, 3, frame_meta(1), "first header at address 0 with last address, count, meta, pattern");
        check_header(6, 7, 8, frame_meta(2), "header of a one-word frame, count 8 stored as 0");
        check_header(8, 16, 1, frame_meta(3), "header after a one-word frame");
        sink_mode = SINK_READY;
        wait_read(60);
        compare_frames("frames of the header layout delivered");

        // header and data across the lap of the 9-bit address
        scenario = "header lap";
        reset_both;
        sink_mode = SINK_READY;
        for (frame = 0; frame < 5; frame = frame + 1)
            put_frame(10 + frame, 100, 8, 0, -1);
        put_frame(15, 100, 5, 0, -1);
        put_frame(16, 20, 2, 0, -1);
        wait_read(300);
        check_header(505, 605, 5, frame_meta(15), "header before the lap, last word after it with lap bit");
        check_header(606, 626, 2, frame_meta(16), "header after the lap carries its lap bit");
        compare_frames("frames across the lap delivered");

        // --------------------------------------------------------------------
        // Commit rule
        // --------------------------------------------------------------------

        scenario = "commit";
        reset_both;
        sink_mode = SINK_READY;
        valid_before_commit = 0;
        header_written = 0;
        fork
            put_frame(20, 30, 4, 0, -1);
            begin
                while (frames_committed == 0) begin
                    @(posedge rd_clk);
                    if (out_valid) valid_before_commit = 1;
                end
                wait_cycles = 0;
                while (!out_valid && wait_cycles < 200) begin
                    @(posedge rd_clk);
                    wait_cycles = wait_cycles + 1;
                end
                decode_word = dut.data_memory.memory[0];
                #1;
                header_written = out_valid && decode_data[63:48] == PATTERN && decode_data[12:3] == 30;
            end
        join
        check(!valid_before_commit, "no word of a frame offered before its last word");
        check(header_written, "header in the RAM when the first word is offered");
        wait_read(60);
        compare_frames("committed frame delivered");

        // dropped frames of several sizes leave no trace
        scenario = "drop";
        reset_both;
        sink_mode = SINK_STALL;
        put_frame(30, 6, 8, 0, -1);
        put_frame(31, 9, 2, 1, -1);
        put_frame(32, 1, 5, 1, -1);
        put_frame(33, 4, 6, 0, -1);
        wait_read(40);
        check_header(7, 11, 6, frame_meta(33), "frame after two drops has its header at the dropped header word");
        sink_mode = SINK_READY;
        wait_read(80);
        compare_frames("dropped frames leave no trace on the read side");
        check(count_pointer_error == 0 && count_corrected == 0 && count_uncorrectable == 0,
              "drops raise no error strobe");

        // aborted frame, an abort in a reserve cycle and one between frames
        scenario = "abort";
        reset_both;
        sink_mode = SINK_STALL;
        put_frame(40, 6, 8, 0, -1);
        put_frame(41, 12, 8, 0, 7);
        put_frame(42, 3, 7, 0, -1);
        in_abort = 1'b1;
        @(negedge wr_clk);
        ready_seen = in_ready;
        @(posedge wr_clk);
        #0.1;
        in_abort = 1'b0;
        @(negedge wr_clk);
        check(!ready_seen, "in_ready low in the reserve cycle that an abort falls in");
        check(in_ready, "an abort in a reserve cycle adds no reserve cycle");
        repeat (3) @(posedge wr_clk);
        put_frame(43, 2, 1, 0, 0);
        @(negedge wr_clk);
        ready_seen = in_ready;
        @(negedge wr_clk);
        check(!ready_seen, "in_ready low in the cycle after an abort between frames");
        check(in_ready, "in_ready high in the second cycle after an abort");
        put_frame(44, 2, 3, 0, -1);
        wait_read(40);
        check_header(7, 10, 7, frame_meta(42), "frame after an abort has its header at the aborted header word");
        check_header(11, 13, 3, frame_meta(44), "aborts in a reserve cycle and between frames keep the frames");
        sink_mode = SINK_READY;
        wait_read(80);
        compare_frames("aborted frames leave no trace on the read side");

        // --------------------------------------------------------------------
        // in_ready between back-to-back frames
        // --------------------------------------------------------------------

        scenario = "reserve cycles";
        reset_both;
        sink_mode = SINK_READY;
        @(posedge wr_clk);
        start_time = $realtime;
        for (frame = 0; frame < 20; frame = frame + 1)
            put_frame(50 + frame, 1 + (frame * 7) % 13, 8, 0, -1);
        used = (last_commit_time - start_time) / (2 * WR_HALF);
        wait_read(200);
        $display("frame_fifo_spec wr %0.1f ns flush %0d: %0d words of 20 frames in %0d write cycles",
                 2 * WR_HALF, FLUSH_ON_STALL, words_accepted, used);
        check(used == words_accepted + 19, "back-to-back frames lose exactly one write cycle each");
        compare_frames("back-to-back frames delivered");

        // --------------------------------------------------------------------
        // Capacity with headers
        // --------------------------------------------------------------------

        for (round = 0; round < 7; round = round + 1) begin
            case (round)
                0: length = 1;
                1: length = 2;
                2: length = 7;
                3: length = 8;
                4: length = 63;
                5: length = 128;
                default: length = 200;
            endcase
            $sformat(scenario, "capacity %0d-word frames", length);
            reset_both;
            sink_mode = SINK_STALL;
            frames = 600 / (length + 1) + 2;
            capacity_misses = 0;
            fork
                for (frame = 0; frame < frames; frame = frame + 1)
                    put_frame(100 + frame, length, 1 + frame % 8, 0, -1);
                begin
                    wait_cycles = 0;
                    while (words_accepted < 100 && wait_cycles < 4000) begin
                        @(posedge wr_clk);
                        wait_cycles = wait_cycles + 1;
                    end
                    capacity_watch = 1;
                    low_cycles = 0;
                    while (low_cycles < 60 && wait_cycles < 4000) begin
                        @(negedge wr_clk);
                        wait_cycles = wait_cycles + 1;
                        low_cycles = in_ready ? 0 : low_cycles + 1;
                    end
                    used = words_accepted + frames_committed;
                    $display("frame_fifo_spec wr %0.1f ns flush %0d: %0d frames of %0d words and %0d words more fit, %0d words in use",
                             2 * WR_HALF, FLUSH_ON_STALL, frames_committed, length,
                             words_accepted - frames_committed * length, used);
                    // One write in the lag and the header reserved after it can
                    // take the count from 510 to the full 512.
                    check(used >= 510 && used <= DEPTH, "in_ready falls at 510 words in use, lagging one write");
                    check(capacity_misses == 0, "in_ready follows the words in use of the cycle before exactly");
                    capacity_watch = 0;
                    sink_mode = SINK_READY;
                end
            join
            wait_read(2 * DEPTH + 100);
            compare_frames("frames held at full capacity delivered");
            check(count_pointer_error == 0 && count_in_pointer_error == 0, "no pointer error at full capacity");
        end

        // --------------------------------------------------------------------
        // First-word and frame-gap bounds
        // --------------------------------------------------------------------

        scenario = "first word, idle handshake";
        reset_both;
        sink_mode = SINK_READY;
        wait_read(40);
        put_frame(200, 2, 8, 0, -1);
        commit_time = last_commit_time;
        wait_read(40);
        $display("frame_fifo_spec wr %0.1f ns flush %0d: first word %0.1f ns after the last word on an empty FIFO",
                 2 * WR_HALF, FLUSH_ON_STALL, take_time[0] - commit_time);
        check(take_total == 2 && take_time[0] - commit_time <= 2 * WR_HALF + 9 * 2 * RD_HALF + 0.01,
              "first word within one write and nine read cycles of the last word");

        scenario = "first word, busy handshake";
        reset_both;
        sink_mode = SINK_READY;
        wait_read(40);
        put_frame(201, 1, 8, 0, -1);
        put_frame(202, 1, 8, 0, -1);
        commit_time = last_commit_time;
        wait_read(60);
        $display("frame_fifo_spec wr %0.1f ns flush %0d: second frame %0.1f ns after its last word",
                 2 * WR_HALF, FLUSH_ON_STALL, take_time[1] - commit_time);
        check(take_total == 2 && take_time[1] - commit_time <= 4 * 2 * WR_HALF + 12 * 2 * RD_HALF + 0.01,
              "first word within four write and twelve read cycles behind a busy handshake");
        compare_frames("frames behind a busy handshake delivered");

        scenario = "frame gap";
        reset_both;
        sink_mode = SINK_STALL;
        for (frame = 0; frame < 40; frame = frame + 1)
            put_frame(300 + frame, 1 + (frame * 5) % 11, 8, 0, -1);
        wait_read(40);
        sink_mode = SINK_READY;
        wait_read(500);
        compare_frames("preloaded frames delivered at full rate");
        widest = 0;
        gaps = 0;
        lags = 0;
        for (word = 1; word < take_total; word = word + 1) begin
            gap = take_cycle[word] - take_cycle[word - 1];
            if (take_first[word] && gap > widest)
                widest = gap;
            if (take_first[word] && gap == 4)
                gaps = gaps + 1;
            if (!take_first[word] && gap > 1)
                lags = lags + 1;
        end
        ticks = (take_cycle[take_total - 1] - take_cycle[0]) / 64 + 1;
        $display("frame_fifo_spec wr %0.1f ns flush %0d: frames %0d read cycles apart at most, %0d gaps of four, %0d gaps inside frames, %0d scrub ticks",
                 2 * WR_HALF, FLUSH_ON_STALL, widest, gaps, lags, ticks);
        check(widest <= 4, "first word at most four read cycles after the last word of the frame before");
        check(gaps <= ticks, "a gap of four only where a scrub read falls between frames");
        if (FLUSH_ON_STALL)
            check(lags == 0, "one word per read cycle inside frames with out_ready held high");
        else
            check(lags <= 2, "at most two one-cycle gaps after a stall without FLUSH_ON_STALL");

        // stall across many scrub ticks, then full rate
        scenario = "long stall";
        reset_both;
        sink_mode = SINK_STALL;
        put_frame(410, 60, 8, 0, -1);
        put_frame(411, 60, 8, 0, -1);
        wait_read(64 * 12);
        sink_mode = SINK_READY;
        wait_read(200);
        compare_frames("frames delivered after a long stall");
        lags = 0;
        widest = 0;
        for (word = 1; word < 60 && word < take_total; word = word + 1) begin
            gap = take_cycle[word] - take_cycle[word - 1];
            if (gap > 1) lags = lags + 1;
            if (gap > widest) widest = gap;
        end
        if (FLUSH_ON_STALL)
            check(lags == 0 && widest == 1, "frame read after a stall streams without a gap");
        else
            check(lags <= 2 && widest <= 2, "frame read after a stall has two one-cycle gaps at most");

        // --------------------------------------------------------------------
        // Consumer of at most one word in two cycles
        // --------------------------------------------------------------------

        scenario = "slow consumer";
        reset_both;
        sink_mode = SINK_STALL;
        for (frame = 0; frame < 6; frame = frame + 1)
            put_frame(400 + frame, 70, 8, 0, -1);
        lag_late = 0;
        lag_widest = 0;
        sink_mode = SINK_HALF;
        wait_read(2400);
        compare_frames("frames delivered to a consumer of one word in two to four cycles");
        ticks = (take_cycle[take_total - 1] - take_cycle[0]) / 64 + 1;
        $display("frame_fifo_spec wr %0.1f ns flush %0d: slow consumer, %0d late words, widest lag %0d, %0d scrub ticks",
                 2 * WR_HALF, FLUSH_ON_STALL, lag_late, lag_widest, ticks);
        if (FLUSH_ON_STALL) begin
            check(lag_late <= ticks, "next word in the cycle after each pop except after a scrub drop");
            check(lag_widest <= 3, "after a scrub drop the next word lags the pop by three read cycles at most");
        end else
            check(lag_late == 0 && lag_widest == 1, "next word in the cycle after each pop without FLUSH_ON_STALL");

        // --------------------------------------------------------------------
        // Bad headers, pointer_error and ECC counts
        // --------------------------------------------------------------------

        for (round = 0; round < 7; round = round + 1) begin
            case (round)
                0: scenario = "data single error";
                1: scenario = "data double error";
                2: scenario = "header single error";
                3: scenario = "header double error";
                4: scenario = "header without pattern";
                5: scenario = "header with a wrong address";
                default: scenario = "pattern words in a lost frame";
            endcase
            reset_both;
            sink_mode = SINK_STALL;

            // headers at 0, 21 and 52, the scrub still at the bottom
            put_frame(500, 20, 8, 0, -1);
            put_frame(501, 30, 6, 0, -1);
            put_frame(502, 10, 4, 0, -1);
            wait_read(10);
            // data bits in a field for the single errors, so an uncorrected
            // header would fail its check
            case (round)
                0: bit_index = 37;
                1: bit_index = 5;
                2: bit_index = 15;
                default: bit_index = 20;
            endcase
            #0.1;
            case (round)
                0: dut.data_memory.memory[40] = dut.data_memory.memory[40] ^ (72'd1 << bit_index);
                1: dut.data_memory.memory[40] = dut.data_memory.memory[40] ^ (72'd1 << bit_index)
                                                                     ^ (72'd1 << (bit_index + 39));
                2: dut.data_memory.memory[21] = dut.data_memory.memory[21] ^ (72'd1 << bit_index);
                3: dut.data_memory.memory[21] = dut.data_memory.memory[21] ^ (72'd1 << bit_index)
                                                                     ^ (72'd1 << (bit_index + 30));
                4: set_word(21, dut.data_memory.memory[21][63:0] ^ 64'h0001_0000_0000_0000);
                5: set_word(21, dut.data_memory.memory[21][63:0] ^ 64'h0000_0000_0000_2000);
                default: begin
                    // words that carry the pattern but not their own address
                    set_word(21, dut.data_memory.memory[21][63:0] ^ 64'h0001_0000_0000_0000);
                    for (address = 22; address < 52; address = address + 1)
                        set_word(address, {PATTERN, 25'd0, address[9:0] ^ 10'd1, 10'd51, 3'd6});
                end
            endcase
            sink_mode = SINK_READY;
            wait_read(250);
            $display("frame_fifo_spec wr %0.1f ns flush %0d: %0s, %0d words out, corrected %0d, uncorrectable %0d, pointer_error %0d",
                     2 * WR_HALF, FLUSH_ON_STALL, scenario, take_total, count_corrected, count_uncorrectable,
                     count_pointer_error);

            // a lost frame is taken out of the expected list
            if (round >= 3) begin
                expect_tag[1]   = expect_tag[2];
                expect_words[1] = expect_words[2];
                expect_count[1] = expect_count[2];
                expect_meta[1]  = expect_meta[2];
                expect_total    = 2;
            end

            case (round)
                0: begin
                    compare_frames("single data error corrected in the frame");
                    check(count_corrected == 1 && count_uncorrectable == 0 && count_pointer_error == 0,
                          "single data error counted once as corrected");
                end
                1: begin
                    // the word with the double error is not compared
                    if (take_total > 38 && take_data[38] !== frame_word(501, 18)) begin
                        take_data[38] = frame_word(501, 18);
                        $display("  %0s: word with the double error delivered as is", scenario);
                    end
                    compare_frames("double data error keeps the framing of every frame");
                    check(count_uncorrectable == 1 && count_corrected == 0 && count_pointer_error == 0,
                          "double data error counted once as uncorrectable");
                end
                2: begin
                    compare_frames("single header error corrected, frame delivered");
                    check(count_corrected == 1 && count_uncorrectable == 0 && count_pointer_error == 0,
                          "single header error counted once as corrected");
                end
                3: begin
                    compare_frames("double header error drops its frame only, next found by its header");
                    check(count_uncorrectable == 1 && count_pointer_error == 0,
                          "double header error raises ecc_uncorrectable once and no pointer_error");
                end
                4, 5: begin
                    compare_frames("failed header drops its frame only, next found by its header");
                    check(count_pointer_error == 1 && count_uncorrectable == 0 && count_corrected == 0,
                          "failed header raises pointer_error once, the search none");
                end
                default: begin
                    compare_frames("words with the pattern but not their address never taken as headers");
                    check(count_pointer_error == 1 && count_uncorrectable == 0,
                          "search over pattern words raises no further pointer_error");
                end
            endcase
        end

        // the pattern and its own address inside a frame are plain data
        scenario = "header-like data";
        reset_both;
        sink_mode = SINK_READY;
        put_frame(510, 3, 8, 0, -1);
        special_index = 0;
        special_word  = {PATTERN, 25'd0, 10'd5, 10'd6, 3'd2};
        put_frame(511, 2, 6, 0, -1);
        special_index = -1;
        wait_read(60);
        check(take_total == 5 && take_data[3] == {PATTERN, 25'd0, 10'd5, 10'd6, 3'd2} &&
              take_first[3] && !take_last[3] && take_last[4] && take_count[4] == 6 && take_meta[4] == frame_meta(511),
              "a data word shaped like its own header passes as data");
        check(count_pointer_error == 0, "header-like data raises no pointer_error");

        // --------------------------------------------------------------------
        // Scrub counts over one pass of an idle FIFO
        // --------------------------------------------------------------------

        scenario = "scrub pass";
        reset_both;
        sink_mode = SINK_READY;
        #0.1;
        dut.data_memory.memory[300] = dut.data_memory.memory[300] ^ (72'd1 << 9);
        dut.data_memory.memory[301] = dut.data_memory.memory[301] ^ (72'd5 << 60);
        saved = dut.data_memory.memory[300];
        wait_cycles = 0;
        while (count_scrub_wrap == 0 && wait_cycles < 80 * DEPTH) begin
            @(posedge rd_clk);
            wait_cycles = wait_cycles + 1;
        end
        count_corrected = 0;
        count_uncorrectable = 0;
        wait_cycles = 0;
        while (count_scrub_wrap == 1 && wait_cycles < 80 * DEPTH) begin
            @(posedge rd_clk);
            wait_cycles = wait_cycles + 1;
        end
        $display("frame_fifo_spec wr %0.1f ns flush %0d: scrub pass of %0d read cycles, corrected %0d, uncorrectable %0d",
                 2 * WR_HALF, FLUSH_ON_STALL, wait_cycles, count_corrected, count_uncorrectable);
        check(count_scrub_wrap == 2 && wait_cycles <= 64 * DEPTH + 64, "scrub pass of 512 words in 512 ticks of 64 read cycles");
        check(count_corrected == 1 && count_uncorrectable == 1, "scrub word counted once per pass for each error");
        check(dut.data_memory.memory[300] == saved, "scrub never writes the corrected word back");
        #0.1;
        dut.data_memory.memory[300] = dut.data_memory.memory[300] ^ (72'd1 << 9);
        dut.data_memory.memory[301] = dut.data_memory.memory[301] ^ (72'd5 << 60);

        // The output stalls on the first word of a frame for more than a
        // pass. Without FLUSH_ON_STALL the stall holds all but one scrub read.
        scenario = "scrub through a stall";
        reset_both;
        sink_mode = SINK_STALL;
        put_frame(520, 20, 8, 0, -1);
        wait_read(20);
        #0.1;
        dut.data_memory.memory[300] = dut.data_memory.memory[300] ^ (72'd1 << 9);
        wait_read(64 * DEPTH + 200);
        $display("frame_fifo_spec wr %0.1f ns flush %0d: stalled output, %0d scrub passes, corrected %0d",
                 2 * WR_HALF, FLUSH_ON_STALL, count_scrub_wrap, count_corrected);
        if (FLUSH_ON_STALL)
            check(count_scrub_wrap == 1 && count_corrected == 1, "scrub pass completes under a stalled output");
        else
            check(count_scrub_wrap == 0 && count_corrected == 0, "stalled output holds the scrub without FLUSH_ON_STALL");
        #0.1;
        dut.data_memory.memory[300] = dut.data_memory.memory[300] ^ (72'd1 << 9);
        sink_mode = SINK_READY;
        wait_read(100);
        compare_frames("frame held through the scrub pass delivered");

        // --------------------------------------------------------------------
        // Reset of one side alone in mid-traffic
        // --------------------------------------------------------------------

        for (round = 0; round < 4; round = round + 1) begin
            case (round)
                0: scenario = "write reset in mid-traffic";
                1: scenario = "read reset in mid-traffic";
                2: scenario = "write reset with frames held";
                default: scenario = "read reset with frames held";
            endcase
            reset_both;
            sink_mode = SINK_RANDOM;
            fork
                for (frame = 0; frame < 40; frame = frame + 1)
                    put_frame(600 + frame, 5 + (frame * 13) % 40, 1 + frame % 8, 0, -1);
                begin
                    wait_cycles = 0;
                    while (!(take_total > 40 && in_valid && !in_last && out_valid && !out_last) && wait_cycles < 5000) begin
                        @(posedge wr_clk);
                        wait_cycles = wait_cycles + 1;
                    end
                    if (round >= 2) begin
                        sink_mode = SINK_STALL;
                        repeat (100) @(posedge wr_clk);
                    end
                    #1.3;
                    if (round % 2 == 0) wr_rst = 1;
                    else                rd_rst = 1;
                    reset_epoch   = reset_epoch + 1;
                    frames_before = expect_total;
                    words_before  = take_total;
                    stale_tag     = current_tag;
                    stale_index   = current_index;
                    #0.1;
                    check(!in_ready && !out_valid, "in_ready and out_valid drop as the reset is asserted");
                    if (round % 2 == 0) repeat (5) @(posedge wr_clk);
                    else                repeat (5) @(posedge rd_clk);
                    #0.9;
                    wr_rst = 0;
                    rd_rst = 0;
                    sink_mode = SINK_READY;
                    wait_cycles = 0;
                    @(negedge wr_clk);
                    while (!in_ready && wait_cycles < 50) begin
                        @(negedge wr_clk);
                        wait_cycles = wait_cycles + 1;
                    end
                    $display("frame_fifo_spec wr %0.1f ns flush %0d: %0s, in_ready %0d write cycles after the reset",
                             2 * WR_HALF, FLUSH_ON_STALL, scenario, wait_cycles);
                    check(wait_cycles <= 4 + 3 * RD_HALF / WR_HALF,
                          "in_ready within four write and three read cycles of the reset end");
                end
            join
            wait_read(400);

            // no word accepted before the reset comes out after it
            stale = 0;
            for (word = words_before; word < take_total; word = word + 1)
                if (take_data[word][63:48] < stale_tag ||
                    (take_data[word][63:48] == stale_tag && take_data[word][47:32] < stale_index))
                    stale = stale + 1;
            check(words_before >= take_total || take_first[words_before], "first word after the reset starts a frame");
            check(stale == 0, "no word accepted before the reset comes out after it");
            forget(frames_before, words_before);
            check(expect_total >= 10, "frames written after the reset");
            compare_frames("frames written after the reset delivered intact");
            check(count_pointer_error == 0 && count_uncorrectable == 0 && count_in_pointer_error == 0,
                  "reset raises no error strobe");
        end

        // access in the first cycle after each reset ends, on an idle FIFO
        for (round = 0; round < 3; round = round + 1) begin
            case (round)
                0: scenario = "first write after write reset";
                1: scenario = "first write after read reset";
                default: scenario = "first write after both resets";
            endcase
            reset_both;
            sink_mode = SINK_READY;
            put_frame(700, 4, 8, 0, -1);
            wait_read(30);
            @(posedge wr_clk);
            #1.3;
            if (round != 1) wr_rst = 1;
            if (round != 0) rd_rst = 1;
            reset_epoch = reset_epoch + 1;
            expect_total = 0;
            repeat (4) @(posedge wr_clk);
            repeat (4) @(posedge rd_clk);
            take_total = 0;
            // two words, so a word taken during the reset would cut the frame
            fork
                put_frame(701, 2, 3, 0, -1);
                begin
                    repeat (2) @(posedge wr_clk);
                    #0.9;
                    wr_rst = 0;
                    rd_rst = 0;
                end
            join
            check(!frame_cut, "word offered through the reset accepted after it");
            put_frame(702, 3, 5, 0, -1);
            wait_read(60);
            compare_frames("frame offered from the first cycle after the reset delivered");
        end

        // --------------------------------------------------------------------
        // Monitors over every scenario
        // --------------------------------------------------------------------

        scenario = "whole run";
        $display("frame_fifo_spec wr %0.1f ns flush %0d: %0d reserve cycles, %0d held cycles",
                 2 * WR_HALF, FLUSH_ON_STALL, reserve_cycles, hold_cycles);
        check(ready_in_reset == 0, "neither side ready while either is in reset");
        check(reserve_cycles > 100 && reserve_ready == 0, "in_ready low in every reserve cycle");
        check(hold_cycles > 100 && hold_changes == 0, "a word offered stays unchanged until taken");

        done = 1;
    end

endmodule
