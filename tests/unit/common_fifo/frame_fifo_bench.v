// ============================================================================
// frame_fifo_bench.v  Traffic, reset, ECC and upset checks of frame_fifo_async
// ============================================================================
`timescale 1ns/1ps

module frame_fifo_bench #(
    parameter real WR_HALF         = 5.5556,
    parameter real RD_HALF         = 4.0,
    parameter real RD_START        = 1.1,
    parameter      FLUSH_ON_STALL  = 1
) (
    output reg [31:0] passed,
    output reg [31:0] failed,
    output reg        done
);

    localparam DEPTH = 512;

    // frame fates
    localparam PENDING   = 0;
    localparam COMMITTED = 1;
    localparam DROPPED   = 2;
    localparam ABORTED   = 3;
    localparam ABANDONED = 4;
    localparam FLUSHED   = 5;

    reg [8*40-1:0] scenario = "start";

    task check;
        input            condition;
        input [8*64-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL frame_fifo wr %0.1f ns, %0s: %0s at %0t", 2 * WR_HALF, scenario, label, $time);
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

    reg         in_valid = 0;
    wire        in_ready;
    reg  [63:0] in_data = 0;
    reg         in_first = 0;
    reg         in_last = 0;
    reg  [3:0]  in_count = 8;
    reg  [19:0] in_meta = 0;
    reg         in_drop = 0;
    reg         in_abort = 0;
    wire        in_pointer_error;
    wire        out_valid;
    reg         out_ready = 0;
    wire [63:0] out_data;
    wire        out_first;
    wire        out_last;
    wire [3:0]  out_count;
    wire [19:0] out_meta;
    wire        out_error;
    wire        pointer_error;
    wire        ecc_corrected;
    wire        ecc_uncorrectable;
    wire        scrub_wrap;

    frame_fifo_async #(.ADDR_WIDTH(9), .META_WIDTH(20), .FLUSH_ON_STALL(FLUSH_ON_STALL)) dut (
        .wr_clk            (wr_clk),
        .wr_rst            (wr_rst),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .in_data           (in_data),
        .in_first          (in_first),
        .in_last           (in_last),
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

    // ------------------------------------------------------------------------
    // Frame records, indexed by frame number modulo 4096
    // ------------------------------------------------------------------------

    reg [2:0]  fate        [0:4095];
    reg [7:0]  frame_words [0:4095];
    reg [3:0]  frame_count [0:4095];
    reg [19:0] frame_meta  [0:4095];
    real       commit_time [0:4095];

    // word of a frame: frame number, word number, and a mix of both
    function [63:0] frame_word;
        input [11:0] id;
        input [7:0]  index;
        reg   [31:0] mix;
        begin
            mix = ({20'd0, id} * 32'h9E3779B1) ^ ({24'd0, index} * 32'h85EBCA77) ^ 32'h5A17C3E9;
            frame_word = {4'h0, id, 8'h00, index, mix};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Source
    // ------------------------------------------------------------------------

    integer source_frames = 0;   // frames still to start
    integer length_min = 1;
    integer length_max = 131;
    integer source_idle_percent = 20;
    integer drop_percent = 0;
    integer abort_percent = 0;
    reg     source_flush = 0;

    reg     in_frame = 0;
    reg     frame_drop = 0;
    reg     frame_abort = 0;
    integer abort_at = 0;
    integer frame_id = 0;
    integer frame_length = 0;
    integer frame_index = 0;
    integer next_id = 0;
    integer words_accepted = 0;
    integer cut_id = -1;         // frame cut by a reset that the source finishes
    reg     aborting;

    always @(posedge wr_clk) begin
        in_abort <= 1'b0;
        aborting  = 1'b0;
        if (source_flush) begin
            if (in_frame)
                fate[frame_id % 4096] = ABANDONED;
            in_frame = 0;
            in_valid <= 1'b0;
            in_last  <= 1'b0;
            in_drop  <= 1'b0;
        end else begin
            if (in_valid && in_ready) begin
                words_accepted = words_accepted + 1;
                if (in_last) begin
                    fate[frame_id % 4096] = (frame_id == cut_id) ? FLUSHED : in_drop ? DROPPED : COMMITTED;
                    commit_time[frame_id % 4096] = $realtime;
                    in_frame = 0;
                end else
                    frame_index = frame_index + 1;
            end

            // abort mid-frame, with no word offered in that cycle
            if (in_frame && frame_abort && frame_index == abort_at) begin
                in_abort <= 1'b1;
                fate[frame_id % 4096] = ABORTED;
                in_frame = 0;
                aborting = 1'b1;
            end

            if (!in_frame && !aborting && source_frames > 0) begin
                source_frames = source_frames - 1;
                frame_id      = next_id;
                next_id       = next_id + 1;
                frame_length  = length_min + {$random} % (length_max - length_min + 1);
                frame_index   = 0;
                fate[frame_id % 4096]        = PENDING;
                frame_words[frame_id % 4096] = frame_length;
                frame_count[frame_id % 4096] = 1 + {$random} % 8;
                frame_meta[frame_id % 4096]  = {frame_id[11:0], 8'd0} | ({$random} & 8'hFF);
                frame_drop  = ({$random} % 100) < drop_percent;
                frame_abort = !frame_drop && frame_length > 1 && ({$random} % 100) < abort_percent;
                abort_at    = 1 + {$random} % (frame_length > 1 ? frame_length - 1 : 1);
                in_frame    = 1;
            end

            if (in_frame && !aborting) begin
                if (!(in_valid && !in_ready))
                    in_valid <= ({$random} % 100) >= source_idle_percent;
                in_data  <= frame_word(frame_id, frame_index);
                in_first <= frame_index == 0;
                in_last  <= frame_index == frame_length - 1;
                in_count <= (frame_index == frame_length - 1) ? frame_count[frame_id % 4096] : 4'd8;
                in_meta  <= frame_meta[frame_id % 4096];
                in_drop  <= frame_drop && frame_index == frame_length - 1;
            end else begin
                in_valid <= 1'b0;
                in_last  <= 1'b0;
                in_drop  <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sink and scoreboard
    // ------------------------------------------------------------------------

    reg     sink_on = 0;
    integer sink_idle_percent = 20;
    reg     sink_half_rate = 0;
    integer half_rate_gaps = 0;
    reg     sink_flush = 0;
    integer tolerated = -1;      // frame an upset may drop or flag
    reg     head_is_next = 0;    // the next frame out is the next one expected

    reg     sink_in_frame = 0;
    integer sink_id = 0;
    integer sink_index = 0;
    integer sink_next = 0;
    reg     sink_frame_bad = 0;
    integer idle_cycles = 0;
    integer frames_good = 0;
    integer frames_flagged = 0;
    integer frames_bad = 0;
    integer frames_lost = 0;
    integer frames_unexpected = 0;
    integer tolerated_lost = 0;
    integer tolerated_flagged = 0;
    integer tolerated_bad = 0;
    integer scan;
    integer distance;

    always @(posedge rd_clk) begin
        if (sink_half_rate && sink_in_frame && !out_valid && !sink_flush)
            half_rate_gaps = half_rate_gaps + 1;
        if (sink_flush) begin
            sink_in_frame = 0;
            idle_cycles = 0;
        end else if (out_valid && out_ready) begin
            idle_cycles = 0;

            // start of frame: account for the frames skipped before it
            if (!sink_in_frame) begin
                sink_id  = head_is_next ? sink_next : sink_next + ((out_meta[19:8] - sink_next) & 12'hFFF);
                head_is_next = 0;
                distance = sink_id - sink_next;
                sink_frame_bad = 1'b0;
                if (!out_first) begin
                    sink_frame_bad = 1'b1;
                    $display("  %0s: frame %0d starts without out_first", scenario, sink_id);
                end
                if (distance >= 2048 || sink_id >= next_id) begin
                    frames_unexpected = frames_unexpected + 1;
                    $display("  %0s: frame number %0d out of order (next %0d)", scenario, sink_id, sink_next);
                    sink_id = sink_next - 4096 + distance;
                end else begin
                    for (scan = sink_next; scan < sink_id; scan = scan + 1)
                        if (fate[scan % 4096] == COMMITTED) begin
                            if (scan == tolerated)
                                tolerated_lost = tolerated_lost + 1;
                            else begin
                                frames_lost = frames_lost + 1;
                                $display("  %0s: frame %0d lost", scenario, scan);
                            end
                        end
                    if (fate[sink_id % 4096] != COMMITTED) begin
                        frames_unexpected = frames_unexpected + 1;
                        $display("  %0s: frame %0d appeared with fate %0d", scenario, sink_id, fate[sink_id % 4096]);
                    end
                    sink_next = sink_id + 1;
                end
                sink_in_frame = 1;
                sink_index    = 0;
            end else if (out_first)
                sink_frame_bad = 1'b1;

            // the word itself
            if (out_meta !== frame_meta[sink_id % 4096] ||
                sink_index >= frame_words[sink_id % 4096] ||
                out_data !== frame_word(sink_id, sink_index) ||
                out_last !== (sink_index == frame_words[sink_id % 4096] - 1) ||
                out_count !== (out_last ? frame_count[sink_id % 4096] : 4'd8)) begin
                if (!sink_frame_bad && sink_id != tolerated)
                    $display("  %0s: frame %0d word %0d: data %h meta %h last %b count %0d", scenario,
                             sink_id, sink_index, out_data, out_meta, out_last, out_count);
                sink_frame_bad = 1'b1;
            end

            // end of frame: classify
            if (out_last) begin
                if (out_error) begin
                    if (sink_id == tolerated)
                        tolerated_flagged = tolerated_flagged + 1;
                    else begin
                        frames_flagged = frames_flagged + 1;
                        $display("  %0s: frame %0d flagged with out_error", scenario, sink_id);
                    end
                end else if (sink_frame_bad) begin
                    if (sink_id == tolerated) begin
                        tolerated_bad = tolerated_bad + 1;
                        $display("  %0s: damaged frame %0d delivered without out_error", scenario, sink_id);
                    end else
                        frames_bad = frames_bad + 1;
                end else
                    frames_good = frames_good + 1;
                sink_in_frame = 0;
            end
            sink_index = sink_index + 1;
        end else
            idle_cycles = idle_cycles + 1;

        // A half-rate sink waits at the first word, then takes a word in
        // every second cycle and needs one in every cycle until the last.
        if (sink_half_rate)
            out_ready <= sink_on && (sink_in_frame ? !out_ready : ({$random} % 100) >= 90);
        else
            out_ready <= sink_on && ({$random} % 100) >= sink_idle_percent;
    end

    // ------------------------------------------------------------------------
    // Status strobes and reset monitors
    // ------------------------------------------------------------------------

    integer count_pointer_error = 0;
    integer count_in_pointer_error = 0;
    integer count_corrected = 0;
    integer count_uncorrectable = 0;
    integer count_scrub_wrap = 0;
    integer ready_in_reset = 0;
    real    last_wrap_time = 0.0;

    always @(posedge rd_clk) begin
        if (pointer_error)     count_pointer_error = count_pointer_error + 1;
        if (ecc_corrected)     count_corrected = count_corrected + 1;
        if (ecc_uncorrectable) count_uncorrectable = count_uncorrectable + 1;
        if (scrub_wrap) begin
            count_scrub_wrap = count_scrub_wrap + 1;
            last_wrap_time = $realtime;
        end
        if ((wr_rst || rd_rst) && out_valid)
            ready_in_reset = ready_in_reset + 1;
    end

    // The header of a frame is written in the cycle after its last word,
    // and a rewound frame reserves its header word again.
    reg     closed_before = 0;
    integer ready_after_last = 0;
    integer closed_frames = 0;

    always @(posedge wr_clk) begin
        if (in_pointer_error) count_in_pointer_error = count_in_pointer_error + 1;
        if ((wr_rst || rd_rst) && in_ready)
            ready_in_reset = ready_in_reset + 1;
        if (closed_before && in_ready)
            ready_after_last = ready_after_last + 1;
        closed_before = (in_valid && in_ready && in_last) || in_abort;
        if (in_valid && in_ready && in_last)
            closed_frames = closed_frames + 1;
    end

    // Read cycles from the last word of a frame to the first word of the
    // next, and the time from a commit to the first word on an empty FIFO
    integer rd_cycle = 0;
    integer last_end_cycle = -1;
    integer widest_gap = 0;
    real    first_word_time = -1.0;

    always @(posedge rd_clk) begin
        rd_cycle = rd_cycle + 1;
        if (out_valid && first_word_time < 0.0)
            first_word_time = $realtime;
        if (out_valid && out_ready) begin
            if (out_first && last_end_cycle >= 0 && rd_cycle - last_end_cycle > widest_gap)
                widest_gap = rd_cycle - last_end_cycle;
            if (out_last)
                last_end_cycle = rd_cycle;
        end
    end

    // A word offered and not taken must stay on the outputs unchanged
    // until it is taken, because the read pipeline holds behind it.
    reg        held_before = 0;
    reg [93:0] held_outputs;
    integer    hold_violations = 0;
    integer    hold_cycles = 0;
    integer    flush_cycles = 0;
    integer    steal_cycles = 0;
    integer    streaming_scrubs = 0;

    always @(posedge rd_clk) begin
        if (held_before && !wr_rst && !rd_rst && !dut.rd_side_rst) begin
            hold_cycles = hold_cycles + 1;
            if (!out_valid || {out_data, out_first, out_last, out_count, out_meta, out_error} !== held_outputs) begin
                hold_violations = hold_violations + 1;
                if (hold_violations < 4)
                    $display("  %0s: held word changed while out_ready was low", scenario);
            end
        end
        held_before  = out_valid && !out_ready && !wr_rst && !rd_rst;
        held_outputs = {out_data, out_first, out_last, out_count, out_meta, out_error};
        if (dut.flush_ahead)
            flush_cycles = flush_cycles + 1;
        if (dut.scrub_read && dut.scrub_steal && !dut.output_free)
            steal_cycles = steal_cycles + 1;
        if (dut.scrub_read && out_valid && out_ready)
            streaming_scrubs = streaming_scrubs + 1;
    end

    // Read cycles between two words of one frame, with the output always
    // ready in the rate scenario
    integer word_cycle = 0;
    integer last_word_cycle = -1;
    integer widest_word_gap = 0;
    integer word_gaps = 0;

    always @(posedge rd_clk) begin
        word_cycle = word_cycle + 1;
        if (out_valid && out_ready) begin
            if (!out_first && last_word_cycle >= 0 && word_cycle - last_word_cycle > 1)
                word_gaps = word_gaps + 1;
            if (!out_first && last_word_cycle >= 0 && word_cycle - last_word_cycle > widest_word_gap)
                widest_word_gap = word_cycle - last_word_cycle;
            last_word_cycle = word_cycle;
        end
    end

    // The released pointer crosses in Gray code, so on clean traffic it may
    // change in one bit per read cycle at most.
    reg       watch_gray = 0;
    integer   gray_jumps = 0;
    integer   gray_bits;
    integer   gray_index;
    reg [9:0] gray_last = 0;

    always @(posedge rd_clk) begin
        gray_bits = 0;
        for (gray_index = 0; gray_index < 10; gray_index = gray_index + 1)
            gray_bits = gray_bits + (dut.released_gray[gray_index] ^ gray_last[gray_index]);
        if (watch_gray && !wr_rst && !rd_rst && gray_bits > 1) begin
            gray_jumps = gray_jumps + 1;
            if (gray_jumps < 4)
                $display("  %0s: released_gray %b after %b", scenario, dut.released_gray, gray_last);
        end
        gray_last = dut.released_gray;
    end

    // ------------------------------------------------------------------------
    // Sequencing tasks
    // ------------------------------------------------------------------------

    task clear_counts;
        begin
            frames_good = 0;
            frames_flagged = 0;
            frames_bad = 0;
            frames_lost = 0;
            frames_unexpected = 0;
            tolerated_lost = 0;
            tolerated_flagged = 0;
            tolerated_bad = 0;
            count_pointer_error = 0;
            count_in_pointer_error = 0;
            count_corrected = 0;
            count_uncorrectable = 0;
            count_scrub_wrap = 0;
            words_accepted = 0;
        end
    endtask

    // Reset one side (1 write, 2 read) or both (3). Everything held is lost,
    // and the source offers its next frame while the reset is still on.
    task reset_fifo;
        input [1:0]   sides;
        input integer frames_after;
        begin
            @(posedge wr_clk);
            #1.7;
            if (sides[0]) wr_rst = 1;
            if (sides[1]) rd_rst = 1;
            source_flush = 1;
            sink_flush   = 1;
            #0.1;
            check(!in_ready && !out_valid, "in_ready and out_valid drop at reset");
            repeat (3) @(posedge wr_clk);
            repeat (3) @(posedge rd_clk);
            for (scan = sink_next; scan < next_id; scan = scan + 1)
                if (fate[scan % 4096] == COMMITTED || fate[scan % 4096] == PENDING)
                    fate[scan % 4096] = FLUSHED;
            sink_next = next_id;
            source_frames = frames_after;
            #0.3;
            source_flush = 0;
            repeat (2) @(posedge wr_clk);
            @(posedge rd_clk);
            sink_flush = 0;
            #1.3;
            wr_rst = 0;
            rd_rst = 0;
        end
    endtask

    // Wait until every committed frame has come out, or report a stall.
    task drain;
        input integer limit;
        reg   pending;
        begin
            pending = 1;
            idle_cycles = 0;
            while (pending && idle_cycles < limit) begin
                @(posedge rd_clk);
                pending = in_frame || source_frames > 0 || sink_in_frame;
                for (scan = sink_next; scan < next_id && !pending; scan = scan + 1)
                    if (fate[scan % 4096] == COMMITTED && scan != tolerated)
                        pending = 1;
            end
            if (pending) begin
                $display("  %0s: stalled, %0d frames written, %0d out, dut wr_pointer %0d released_seen %0d in_ready %b",
                         scenario, next_id, sink_next, dut.wr_pointer, dut.released_seen, in_ready);
                for (scan = sink_next; scan < next_id; scan = scan + 1)
                    if (fate[scan % 4096] == COMMITTED)
                        fate[scan % 4096] = FLUSHED;
            end else
                for (scan = sink_next; scan < next_id; scan = scan + 1)
                    if (fate[scan % 4096] == COMMITTED && scan == tolerated)
                        tolerated_lost = tolerated_lost + 1;
            check(!pending, "no stall, every frame out");
            sink_next = next_id;
        end
    endtask

    task traffic_checks;
        begin
            check(frames_lost == 0,       "no committed frame lost");
            check(frames_unexpected == 0, "no dropped, aborted or stale frame out");
            check(frames_bad == 0,        "every frame intact");
            check(frames_flagged == 0,    "no frame flagged");
        end
    endtask

    task start_traffic;
        input integer frames;
        input integer shortest;
        input integer longest;
        begin
            length_min    = shortest;
            length_max    = longest;
            source_frames = frames;
            sink_on       = 1;
        end
    endtask

    // flip one bit of a pointer register, off the clock edge of its side
    task upset;
        input integer target;
        input integer bit_index;
        begin
            case (target)
                0: dut.frame_end_register.register_a.q = dut.frame_end_register.register_a.q ^ (10'd1 << bit_index);
                1: dut.read_pointer_register.register_a.q = dut.read_pointer_register.register_a.q ^ (10'd1 << bit_index);
                2: dut.released_gray = dut.released_gray ^ (10'd1 << bit_index);
                3: dut.wr_pointer_register.register_a.q = dut.wr_pointer_register.register_a.q ^ (10'd1 << bit_index);
                4: dut.frame_start_register.register_a.q = dut.frame_start_register.register_a.q ^ (10'd1 << bit_index);
                5: dut.word_count_register.register_a.q = dut.word_count_register.register_a.q ^ (10'd1 << bit_index);
            endcase
        end
    endtask

    function [8*12-1:0] target_name;
        input integer target;
        case (target)
            0: target_name = "frame_end";
            1: target_name = "read_pointer";
            2: target_name = "released_gray";
            3: target_name = "wr_pointer";
            4: target_name = "frame_start";
            default: target_name = "word_count";
        endcase
    endfunction

    // One upset between frames or in mid-frame, then twelve more frames.
    // Only the frame hit may be dropped or flagged.
    task pointer_upset;
        input integer target;
        input integer bit_index;
        input         mid_frame;
        integer       waited;
        begin
            $sformat(scenario, "upset %0s bit %0d %0s", target_name(target), bit_index,
                     mid_frame ? "mid-frame" : "between frames");
            reset_fifo(3, 0);
            clear_counts;
            source_idle_percent = 20;
            sink_idle_percent   = 20;
            drop_percent        = 0;
            abort_percent       = 0;
            start_traffic(6, 4, 24);
            repeat (200) @(posedge rd_clk);
            source_frames = 40;
            waited = 0;

            if (target >= 3) begin
                // write side, at a word boundary or inside a frame
                @(posedge wr_clk);
                while (!(mid_frame ? in_frame && frame_index >= 2 && frame_index + 2 <= frame_length
                                   : in_valid && in_ready && in_last) && waited < 5000) begin
                    @(posedge wr_clk);
                    waited = waited + 1;
                end
                #1;
                upset(target, bit_index);
                tolerated = in_frame ? frame_id : next_id;
            end else begin
                // read side, inside a frame or as its last word is taken
                @(posedge rd_clk);
                while (!(mid_frame ? dut.active && !dut.first_pending && dut.read_pointer != dut.frame_end
                                   : out_valid && out_ready && out_last) && waited < 5000) begin
                    @(posedge rd_clk);
                    waited = waited + 1;
                end
                #1;
                upset(target, bit_index);
                tolerated = sink_in_frame ? sink_id : sink_next;
            end
            source_frames = 12;
            drain(4000);

            $display("frame_fifo wr %0.1f ns: %0s bit %0d %0s: frame %0d lost %0d flagged %0d bad %0d, %0d good, pointer_error %0d, in_pointer_error %0d",
                     2 * WR_HALF, target_name(target), bit_index, mid_frame ? "mid-frame" : "between frames",
                     tolerated, tolerated_lost, tolerated_flagged, tolerated_bad, frames_good,
                     count_pointer_error, count_in_pointer_error);
            check(waited < 5000, "upset point reached");
            traffic_checks;
            check(tolerated_bad == 0, "damaged frame dropped or flagged, never silent");
            check(tolerated_lost == 0 || count_pointer_error + count_in_pointer_error > 0,
                  "dropped frame reported as pointer error");
            tolerated = -1;
        end
    endtask

    // flip one bit of the committed-pointer handshake in copy a
    task handshake_flip;
        input integer target;
        input integer bit_index;
        begin
            case (target)
                0: dut.commit_register.register_a.q = dut.commit_register.register_a.q ^ (12'd1 << bit_index);
                1: dut.committed_register.register_a.q = dut.committed_register.register_a.q ^ (22'd1 << bit_index);
                2: dut.request_sync.sync_a.q = dut.request_sync.sync_a.q ^ (2'd1 << bit_index);
                3: dut.acknowledge_sync.sync_a.q = dut.acknowledge_sync.sync_a.q ^ (2'd1 << bit_index);
            endcase
        end
    endtask

    // Handshake registers and their bits: the held value with the pending
    // flag and the request toggle, the read side's copy and remaining count
    // with the acknowledge toggle, and both synchronizers.
    function integer handshake_bits;
        input integer target;
        case (target)
            0: handshake_bits = 12;
            1: handshake_bits = 22;
            default: handshake_bits = 2;
        endcase
    endfunction

    // One handshake upset on an empty FIFO or while a commit crosses, then
    // twelve more frames. No frame may be lost or flagged.
    task handshake_upset;
        input integer target;
        input integer bit_index;
        input         empty;
        integer       waited;
        begin
            $sformat(scenario, "handshake %0d bit %0d %0s", target, bit_index, empty ? "empty" : "crossing");
            reset_fifo(3, 0);
            clear_counts;
            source_idle_percent = 20;
            sink_idle_percent   = 20;
            drop_percent        = 0;
            abort_percent       = 0;
            start_traffic(6, 4, 24);
            waited = 0;
            if (empty) begin
                drain(2000);
                repeat (20) @(posedge rd_clk);
            end else begin
                repeat (60) @(posedge wr_clk);
                source_frames = 20;
                while (dut.commit_request == dut.commit_acknowledge_sync && waited < 5000) begin
                    @(posedge wr_clk);
                    waited = waited + 1;
                end
            end
            if (target == 0 || target == 3)
                @(posedge wr_clk);
            else
                @(posedge rd_clk);
            #1;
            handshake_flip(target, bit_index);
            source_frames = source_frames + 12;
            drain(4000);
            check(waited < 5000, "handshake crossing reached");
            traffic_checks;
            check(tolerated_lost == 0 && count_pointer_error == 0, "handshake upset masked");
        end
    endtask

    // A released pointer upset on the write side lasts one cycle and can
    // let at most one extra word into a full FIFO, which the two reserve
    // words take.
    task released_upset;
        input integer bit_index;
        integer       waited;
        begin
            $sformat(scenario, "released_seen bit %0d full", bit_index);
            reset_fifo(3, 0);
            clear_counts;
            source_idle_percent = 0;
            drop_percent        = 0;
            abort_percent       = 0;
            start_traffic(60, 20, 40);
            sink_on = 0;
            waited = 0;
            while (in_ready && waited < 5000) begin
                @(posedge wr_clk);
                waited = waited + 1;
            end
            repeat (10) @(posedge wr_clk);
            #1;
            dut.released_seen = dut.released_seen ^ (10'd1 << bit_index);
            repeat (10) @(posedge wr_clk);
            sink_on = 1;
            drain(8000);
            check(waited < 5000, "FIFO filled");
            traffic_checks;
            check(count_pointer_error == 0, "released pointer upset masked");
        end
    endtask

    // One bit of the frame registers flipped while the first word of a
    // frame waits at the head. That frame must come out flagged.
    task frame_register_upset;
        input integer bit_index;
        integer       waited;
        begin
            $sformat(scenario, "frame register bit %0d", bit_index);
            reset_fifo(3, 0);
            clear_counts;
            source_idle_percent = 20;
            drop_percent        = 0;
            abort_percent       = 0;
            start_traffic(8, 2, 20);
            sink_on = 0;
            waited = 0;
            @(posedge rd_clk);
            while (!(out_valid && out_first) && waited < 5000) begin
                @(posedge rd_clk);
                waited = waited + 1;
            end
            repeat (20) @(posedge rd_clk);
            #1;
            if (bit_index < 20)
                dut.frame_meta = dut.frame_meta ^ (20'd1 << bit_index);
            else
                dut.frame_tail = dut.frame_tail ^ (3'd1 << (bit_index - 20));
            tolerated    = sink_next;
            head_is_next = 1;
            repeat (2) @(posedge rd_clk);
            sink_on = 1;
            drain(4000);
            check(waited < 5000, "frame held at the head");
            traffic_checks;
            check(tolerated_flagged == 1 && tolerated_bad == 0 && tolerated_lost == 0,
                  "frame with an upset frame register flagged");
            tolerated = -1;
        end
    endtask

    // Reset one side (1 write, 2 read) in mid-frame while the source goes on
    // with its frame. No part of that frame may come out.
    task reset_under_source;
        input [1:0] sides;
        integer     waited;
        integer     first_id;
        integer     good_before;
        begin
            $sformat(scenario, "%0s reset under a held word", sides == 1 ? "write" : "read");
            reset_fifo(3, 0);
            clear_counts;
            source_idle_percent = 10;
            sink_idle_percent   = 20;
            drop_percent        = 0;
            abort_percent       = 0;
            first_id = next_id;
            start_traffic(10, 30, 60);
            waited = 0;
            @(posedge wr_clk);
            while (!(in_frame && frame_index >= 10 && frame_id >= first_id + 2) && waited < 5000) begin
                @(posedge wr_clk);
                waited = waited + 1;
            end
            #1.7;
            cut_id = frame_id;
            if (sides[0]) wr_rst = 1;
            if (sides[1]) rd_rst = 1;
            sink_flush = 1;
            good_before = frames_good;
            repeat (3) @(posedge wr_clk);
            repeat (3) @(posedge rd_clk);
            for (scan = sink_next; scan < cut_id; scan = scan + 1)
                if (fate[scan % 4096] == COMMITTED)
                    fate[scan % 4096] = FLUSHED;
            sink_next = cut_id;
            #1.3;
            wr_rst = 0;
            rd_rst = 0;
            @(posedge rd_clk);
            sink_flush = 0;
            drain(4000);
            check(waited < 5000, "source in mid-frame");
            traffic_checks;
            check(fate[cut_id % 4096] == FLUSHED && frames_good - good_before == 9 - (cut_id - first_id),
                  "frames after the cut frame delivered");
            cut_id = -1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer segment;
    integer target;
    integer round;
    integer address;
    integer held_words;
    integer first_frame;
    integer wait_cycles;
    reg [71:0] snapshot [0:DEPTH-1];
    integer    changed;
    real       reset_end;

    initial begin
        passed = 0;
        failed = 0;
        done   = 0;
        #30;
        wr_rst = 0;
        rd_rst = 0;
        repeat (4) @(posedge wr_clk);

        // --------------------------------------------------------------------
        // Random traffic from reset, below one pointer lap
        // --------------------------------------------------------------------

        scenario = "random traffic";
        watch_gray = 1;
        for (segment = 0; segment < 8; segment = segment + 1) begin
            reset_fifo(3, 0);
            words_accepted = 0;
            source_idle_percent = {$random} % 50;
            sink_idle_percent   = (segment % 3 == 2) ? 85 : {$random} % 50;
            drop_percent        = 12;
            abort_percent       = 12;
            start_traffic(1000, 1, 131);
            while (words_accepted < 850) @(posedge wr_clk);
            source_frames = 0;
            drain(4000);
        end
        $display("frame_fifo wr %0.1f ns: random traffic, %0d frames out", 2 * WR_HALF, frames_good);
        traffic_checks;
        check(count_pointer_error == 0 && count_in_pointer_error == 0 && count_uncorrectable == 0,
              "no error strobes on clean traffic");
        check(gray_jumps == 0, "released pointer steps one Gray bit at a time");
        check(closed_frames > 0 && ready_after_last == 0, "in_ready low in the cycle after a last word or an abort");
        check(hold_cycles > 0 && hold_violations == 0, "held word unchanged while out_ready is low");
        if (FLUSH_ON_STALL)
            check(flush_cycles > 0, "read-ahead flush exercised");
        else
            check(flush_cycles == 0, "no read-ahead flush without FLUSH_ON_STALL");
        watch_gray = 0;

        // --------------------------------------------------------------------
        // Full back-pressure on long and on short frames
        // --------------------------------------------------------------------

        scenario = "full data";
        reset_fifo(3, 0);
        clear_counts;
        drop_percent = 0;
        abort_percent = 0;
        source_idle_percent = 0;
        first_frame = next_id;
        start_traffic(14, 40, 60);
        sink_on = 0;
        repeat (700) @(posedge wr_clk);
        held_words = words_accepted + next_id - first_frame;
        wait_cycles = 0;
        repeat (100) @(posedge wr_clk)
            if (in_ready) wait_cycles = wait_cycles + 1;
        $display("frame_fifo wr %0.1f ns: full FIFO holds %0d words with the headers", 2 * WR_HALF, held_words);
        check(wait_cycles == 0 && words_accepted + next_id - first_frame == held_words, "full FIFO holds in_ready low");
        // The first header has been taken by the stalled reader and released.
        check(held_words >= DEPTH - 4 && held_words <= DEPTH + 1, "full FIFO holds nearly 512 words");
        sink_on = 1;
        drain(4000);
        traffic_checks;
        check(frames_good == 14, "every frame out after back-pressure");

        // A header word per frame fills the RAM before the data words do.
        scenario = "full of short frames";
        reset_fifo(3, 0);
        clear_counts;
        start_traffic(300, 1, 2);
        sink_on = 0;
        repeat (800) @(posedge wr_clk);
        check(!in_ready && source_frames > 0, "RAM full of short frames holds in_ready low");
        sink_on = 1;
        drain(4000);
        traffic_checks;
        check(frames_good == 300, "every short frame out after back-pressure");

        // --------------------------------------------------------------------
        // Frames waiting at a stalled output
        // --------------------------------------------------------------------

        scenario = "frames waiting";
        reset_fifo(3, 0);
        clear_counts;
        start_traffic(3, 5, 9);
        sink_on = 0;
        repeat (200) @(posedge rd_clk);
        check(out_valid && out_first && out_meta == frame_meta[(next_id - 3) % 4096],
              "head frame meta visible before it is taken");
        sink_on = 1;
        drain(2000);
        repeat (20) @(posedge rd_clk);
        check(!out_valid, "no word when empty");
        traffic_checks;

        // --------------------------------------------------------------------
        // Frame spacing and fall-through latency
        // --------------------------------------------------------------------

        scenario = "frame spacing";
        reset_fifo(3, 0);
        clear_counts;
        source_idle_percent = 0;
        sink_idle_percent   = 0;
        start_traffic(12, 1, 3);
        sink_on = 0;
        repeat (200) @(posedge wr_clk);
        last_end_cycle = -1;
        widest_gap     = 0;
        sink_on = 1;
        drain(2000);
        traffic_checks;
        $display("frame_fifo wr %0.1f ns: back-to-back frames leave %0d read cycles apart at most",
                 2 * WR_HALF, widest_gap);
        check(frames_good == 12, "every back-to-back frame out");
        check(widest_gap > 0 && widest_gap <= 4, "back-to-back frames at most four read cycles apart");

        scenario = "word rate";
        reset_fifo(3, 0);
        clear_counts;
        start_traffic(6, 40, 60);
        sink_on = 0;
        repeat (400) @(posedge wr_clk);
        widest_word_gap = 0;
        word_gaps = 0;
        streaming_scrubs = 0;
        sink_on = 1;
        drain(2000);
        traffic_checks;
        $display("frame_fifo wr %0.1f ns: words of one frame leave %0d read cycles apart at most, %0d scrub reads while streaming",
                 2 * WR_HALF, widest_word_gap, streaming_scrubs);
        if (FLUSH_ON_STALL)
            check(streaming_scrubs >= 2, "scrub reads go on under a steady stream");
        check(frames_good == 6, "every frame out at full rate");
        // Without FLUSH_ON_STALL a scrub read that waited through the stall
        // takes one read slot after it.
        if (FLUSH_ON_STALL)
            check(widest_word_gap == 1 && word_gaps == 0, "one word per read cycle with the output always ready");
        else
            check(widest_word_gap <= 3 && word_gaps <= 12, "one word per read cycle but two slots per frame");

        // The source is slower than the sink, so new frames are committed
        // while a frame is being read.
        scenario = "half-rate sink";
        reset_fifo(3, 0);
        clear_counts;
        source_idle_percent = 75;
        sink_half_rate      = 1;
        half_rate_gaps      = 0;
        steal_cycles        = 0;
        start_traffic(200, 1, 40);
        drain(8000);
        sink_half_rate = 0;
        traffic_checks;
        $display("frame_fifo wr %0.1f ns: half-rate sink, %0d frames, %0d gaps inside frames, %0d scrub reads in place of a word",
                 2 * WR_HALF, frames_good, half_rate_gaps, steal_cycles);
        check(frames_good == 200, "every frame out to a half-rate sink");
        check(steal_cycles > 0, "scrub read in place of a word read ahead");
        if (!FLUSH_ON_STALL)
            check(half_rate_gaps == 0, "a half-rate sink finds a word in every cycle of a frame");
        source_idle_percent = 0;
        sink_idle_percent   = 0;

        scenario = "fall-through latency";
        reset_fifo(3, 0);
        clear_counts;
        repeat (20) @(posedge rd_clk);
        first_word_time = -1.0;
        start_traffic(1, 2, 2);
        drain(2000);
        traffic_checks;
        $display("frame_fifo wr %0.1f ns: first word %0.1f ns after the commit on an empty FIFO",
                 2 * WR_HALF, first_word_time - commit_time[(next_id - 1) % 4096]);
        check(first_word_time > commit_time[(next_id - 1) % 4096], "first word after its commit");
        check(first_word_time - commit_time[(next_id - 1) % 4096] <= 2 * WR_HALF + 9 * 2 * RD_HALF,
              "first word within one write and nine read cycles of the commit");
        source_idle_percent = 20;
        sink_idle_percent   = 20;

        // --------------------------------------------------------------------
        // Reset of one side alone in mid-frame
        // --------------------------------------------------------------------

        for (round = 1; round <= 2; round = round + 1) begin
            scenario = (round == 1) ? "write reset alone" : "read reset alone";
            reset_fifo(3, 0);
            clear_counts;
            source_idle_percent = 10;
            sink_idle_percent   = 60;
            start_traffic(30, 10, 50);
            wait_cycles = 0;
            @(posedge wr_clk);
            while (!(in_frame && frame_index >= 3 && dut.active) && wait_cycles < 5000) begin
                @(posedge wr_clk);
                wait_cycles = wait_cycles + 1;
            end
            check(wait_cycles < 5000, "both sides in mid-frame");
            reset_fifo(round, 6);

            // the frame offered during the reset is taken at once
            wait_cycles = 0;
            while (!in_ready && wait_cycles < 10) begin
                @(posedge wr_clk);
                wait_cycles = wait_cycles + 1;
            end
            check(wait_cycles <= 3, "in_ready within three cycles of reset end");
            check(!out_valid, "read side empty after reset");
            drain(4000);
            traffic_checks;
            check(frames_good == 6, "frames written after the reset delivered");
        end
        check(ready_in_reset == 0, "neither side ready while either is in reset");

        // --------------------------------------------------------------------
        // SECDED on data words and headers
        // --------------------------------------------------------------------

        for (round = 0; round < 4; round = round + 1) begin
            case (round)
                0: scenario = "data single upset";
                1: scenario = "data double upset";
                2: scenario = "header single upset";
                3: scenario = "header double upset";
            endcase
            reset_fifo(3, 0);
            clear_counts;
            source_idle_percent = 0;
            length_min = 120;
            length_max = 120;
            source_frames = 1;
            sink_on = 0;
            repeat (140) @(posedge wr_clk);
            length_min = 10;
            length_max = 10;
            source_frames = 3;
            repeat (80) @(posedge wr_clk);
            target = {$random} % 72;
            #1;
            case (round)
                0: dut.data_memory.memory[100] = dut.data_memory.memory[100] ^ (72'd1 << target);
                1: dut.data_memory.memory[100] = dut.data_memory.memory[100] ^ (72'd1 << target)
                                                                          ^ (72'd1 << ((target + 7) % 72));
                2: dut.data_memory.memory[132] = dut.data_memory.memory[132] ^ (72'd1 << target);
                3: dut.data_memory.memory[132] = dut.data_memory.memory[132] ^ (72'd3 << (target % 71));
            endcase
            tolerated = (round == 1) ? next_id - 4 : (round == 3) ? next_id - 2 : -1;
            sink_on = 1;
            drain(3000);
            traffic_checks;
            case (round)
                0: begin
                    check(frames_good == 4, "single upset corrected in the frame");
                    check(count_corrected == 1 && count_uncorrectable == 0, "single upset counted once");
                end
                1: begin
                    check(tolerated_flagged == 1, "double upset marks out_error on the last word");
                    check(frames_good == 3, "frames after a double upset intact");
                    check(count_uncorrectable == 1 && count_corrected == 0, "double upset counted once");
                end
                2: begin
                    check(frames_good == 4, "header single upset corrected");
                    check(count_corrected == 1 && count_uncorrectable == 0, "header single upset counted once");
                end
                3: begin
                    check(tolerated_lost == 1 && frames_good == 3, "header double upset drops that frame only");
                    check(count_uncorrectable == 1, "header double upset counted");
                end
            endcase
            tolerated = -1;
        end

        // A header that waits in the pipeline register behind a stalled
        // one-word frame is decoded only when it is taken, so an upset of
        // one bit there is corrected. A scrub read may flush it first.
        scenario = "waiting header upset";
        reset_fifo(3, 0);
        clear_counts;
        start_traffic(3, 1, 1);
        sink_on = 0;
        repeat (120) @(posedge rd_clk);
        check(dut.stage_data && !dut.active, "second header waits in the pipeline register");
        target = {$random} % 72;
        #1;
        dut.stage_word = dut.stage_word ^ (72'd1 << target);
        repeat (2) @(posedge rd_clk);
        sink_on = 1;
        drain(2000);
        traffic_checks;
        check(frames_good == 3, "waiting header upset leaves every frame intact");
        check(count_pointer_error == 0 && count_uncorrectable == 0 && count_corrected <= 1,
              "waiting header upset raises no pointer or double error");

        // --------------------------------------------------------------------
        // Scrub pass, read-only
        // --------------------------------------------------------------------

        scenario = "scrub";
        reset_fifo(3, 0);
        reset_end = $realtime;
        clear_counts;
        start_traffic(4, 20, 30);
        sink_on = 0;
        repeat (200) @(posedge wr_clk);
        #1;
        dut.data_memory.memory[300] = dut.data_memory.memory[300] ^ (72'd1 << 17);
        dut.data_memory.memory[301] = dut.data_memory.memory[301] ^ (72'd3 << 40);
        for (address = 0; address < DEPTH; address = address + 1)
            snapshot[address] = dut.data_memory.memory[address];
        wait_cycles = 0;
        while (count_scrub_wrap == 0 && wait_cycles < 40000) begin
            @(posedge rd_clk);
            wait_cycles = wait_cycles + 1;
        end
        changed = 0;
        for (address = 0; address < DEPTH; address = address + 1)
            if (dut.data_memory.memory[address] !== snapshot[address])
                changed = changed + 1;
        $display("frame_fifo wr %0.1f ns: scrub pass in %0.0f read cycles, %0d corrected, %0d uncorrectable",
                 2 * WR_HALF, (last_wrap_time - reset_end) / (2 * RD_HALF), count_corrected, count_uncorrectable);
        check(changed == 0, "scrub never writes the RAM");
        if (FLUSH_ON_STALL) begin
            check(count_scrub_wrap == 1, "scrub_wrap once per pass");
            check((last_wrap_time - reset_end) / (2 * RD_HALF) < 512 * 64 + 600, "scrub pass within 512 x 64 read cycles");
            check(count_corrected >= 1 && count_uncorrectable >= 1, "scrub reports single and double upsets");
        end else
            check(count_scrub_wrap == 0, "scrub held while the output stalls");
        #1;
        dut.data_memory.memory[300] = snapshot[300] ^ (72'd1 << 17);
        dut.data_memory.memory[301] = snapshot[301] ^ (72'd3 << 40);
        sink_on = 1;
        drain(2000);
        traffic_checks;
        check(frames_good == 4, "frames intact after a scrub pass");

        // --------------------------------------------------------------------
        // Pointer upsets
        // --------------------------------------------------------------------

        for (target = 0; target < 6; target = target + 1) begin
            pointer_upset(target, 0, 0);
            pointer_upset(target, 0, 1);
            pointer_upset(target, 9, 0);
            pointer_upset(target, 9, 1);
        end

        // --------------------------------------------------------------------
        // Committed-pointer handshake and released pointer upsets
        // --------------------------------------------------------------------

        for (target = 0; target < 4; target = target + 1)
            for (round = 0; round < handshake_bits(target); round = round + 1) begin
                handshake_upset(target, round, 1);
                handshake_upset(target, round, 0);
            end
        for (round = 0; round < 10; round = round + 1)
            released_upset(round);
        sink_on = 1;

        // --------------------------------------------------------------------
        // Frame register upsets
        // --------------------------------------------------------------------

        for (round = 0; round < 23; round = round + 1)
            frame_register_upset(round);

        // --------------------------------------------------------------------
        // Reset of one side while the source finishes its frame
        // --------------------------------------------------------------------

        for (round = 1; round <= 2; round = round + 1)
            reset_under_source(round);

        // --------------------------------------------------------------------
        // Long random traffic across pointer laps
        // --------------------------------------------------------------------

        scenario = "traffic across laps";
        reset_fifo(3, 0);
        clear_counts;
        source_idle_percent = 15;
        sink_idle_percent   = 25;
        drop_percent        = 10;
        abort_percent       = 10;
        gray_jumps = 0;
        hold_violations = 0;
        hold_cycles = 0;
        watch_gray = 1;
        start_traffic(150, 1, 131);
        drain(4000);
        watch_gray = 0;
        $display("frame_fifo wr %0.1f ns: long traffic, %0d words written, %0d frames out",
                 2 * WR_HALF, words_accepted, frames_good);
        traffic_checks;
        check(gray_jumps == 0, "released pointer steps one Gray bit at a time across laps");
        check(hold_cycles > 0 && hold_violations == 0, "held word unchanged while out_ready is low across laps");

        done = 1;
    end

endmodule
