// ============================================================================
// tb_common.v  Smoke test of SECDED and the frame FIFO
// ============================================================================
`timescale 1ns/1ps

module tb_common;

    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*48-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", label, $time);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // SECDED 64
    // ------------------------------------------------------------------------

    reg  [63:0] data;
    wire [7:0]  check_bits;
    reg  [71:0] corrupt;
    wire [63:0] corrected;
    wire        single;
    wire        double;

    secded_encode #(.DATA_WIDTH(64)) encoder (.data(data), .check(check_bits));
    secded_decode #(.DATA_WIDTH(64)) decoder (
        .data_in(corrupt[63:0]), .check_in(corrupt[71:64]),
        .data_out(corrected), .single_error(single), .double_error(double));

    integer trial, first_bit, second_bit;
    reg secded_ok;

    initial begin
        secded_ok = 1;
        for (trial = 0; trial < 40; trial = trial + 1) begin
            data = {$random, $random};
            #1;
            corrupt = {check_bits, data};
            #1;
            if (single || double || corrected != data) secded_ok = 0;
            for (first_bit = 0; first_bit < 72; first_bit = first_bit + 1) begin
                corrupt = {check_bits, data} ^ (72'd1 << first_bit);
                #1;
                if (!single || double || corrected != data) secded_ok = 0;
                second_bit = (first_bit + 1 + trial) % 72;
                corrupt = corrupt ^ (72'd1 << second_bit);
                #1;
                if (single || !double) secded_ok = 0;
            end
        end
        check(secded_ok, "secded single and double errors");
    end

    // ------------------------------------------------------------------------
    // Frame FIFO, 90 MHz writer, 125 MHz reader
    // ------------------------------------------------------------------------

    reg wr_clk = 0, rd_clk = 0, wr_rst = 1, rd_rst = 1;
    always #5.55 wr_clk = !wr_clk;
    always #4.0  rd_clk = !rd_clk;

    reg         in_valid = 0, in_first = 0, in_last = 0, in_drop = 0, in_abort = 0;
    reg  [63:0] in_data = 0;
    reg  [3:0]  in_count = 8;
    reg  [19:0] in_meta = 0;
    wire        in_ready;
    wire        out_valid, out_first, out_last, out_error;
    wire [63:0] out_data;
    wire [3:0]  out_count;
    wire [19:0] out_meta;
    reg         out_ready = 0;

    frame_fifo_async #(.ADDR_WIDTH(6), .META_WIDTH(20)) fifo (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .in_valid(in_valid), .in_ready(in_ready),
        .in_data(in_data), .in_first(in_first), .in_last(in_last), .in_count(in_count), .in_meta(in_meta),
        .in_drop(in_drop), .in_abort(in_abort), .in_pointer_error(),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .out_valid(out_valid), .out_ready(out_ready),
        .out_data(out_data), .out_first(out_first), .out_last(out_last), .out_count(out_count),
        .out_meta(out_meta), .out_error(out_error),
        .pointer_error(), .ecc_corrected(), .ecc_uncorrectable(), .scrub_wrap());

    // frame f has f%9+1 words, data word w = {f, w}, dropped when f%5 == 3;
    // frame 22 loses two copies of its write pointer in mid-frame and must vanish
    task send_frame;
        input integer frame;
        integer word, words;
        begin
            words = frame % 9 + 1;
            for (word = 0; word < words; word = word + 1) begin
                if (frame == 22 && word == 1) begin
                    #1;
                    fifo.wr_pointer_register.register_a.q = fifo.wr_pointer_register.register_a.q ^ 7'd1;
                    fifo.wr_pointer_register.register_b.q = fifo.wr_pointer_register.register_b.q ^ 7'd1;
                end
                in_valid <= 1;
                in_data  <= {frame[31:0], word[31:0]};
                in_first <= word == 0;
                in_last  <= word == words - 1;
                in_count <= (word == words - 1) ? (frame % 8) + 1 : 8;
                in_meta  <= frame;
                in_drop  <= (word == words - 1) && (frame % 5 == 3);
                @(posedge wr_clk);
                while (!in_ready) @(posedge wr_clk);
            end
            in_valid <= 0;
            in_last  <= 0;
            in_drop  <= 0;
        end
    endtask

    integer frame_sent, expected_frame, expected_word, frames_seen;
    reg fifo_ok;

    initial begin
        #100;
        wr_rst = 0;
        rd_rst = 0;
        repeat (5) @(posedge wr_clk);
        for (frame_sent = 0; frame_sent < 60; frame_sent = frame_sent + 1)
            send_frame(frame_sent);
    end

    always @(posedge rd_clk) out_ready <= ($random % 4) != 0;

    initial begin
        fifo_ok = 1;
        expected_frame = 0;
        expected_word = 0;
        frames_seen = 0;
    end

    always @(posedge rd_clk)
        if (out_valid && out_ready) begin
            while (expected_frame % 5 == 3 || expected_frame == 22)
                expected_frame = expected_frame + 1;
            if (out_data != {expected_frame[31:0], expected_word[31:0]} || out_meta != expected_frame ||
                out_first != (expected_word == 0) || out_error) begin
                fifo_ok = 0;
                $display("mismatch frame %0d word %0d got %h meta %0d", expected_frame, expected_word, out_data, out_meta);
            end
            if (out_last) begin
                if (expected_word != expected_frame % 9 || out_count != (expected_frame % 8) + 1) fifo_ok = 0;
                expected_frame = expected_frame + 1;
                expected_word = 0;
                frames_seen = frames_seen + 1;
            end else
                expected_word = expected_word + 1;
        end

    initial begin
        #60000;
        check(fifo_ok, "frame fifo data, order and drop");
        check(frames_seen == 47, "frame fifo frame count");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
