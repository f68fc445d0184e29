// ============================================================================
// tb_fe_link_receiver.v  Testbench of the front-end link receiver
// ============================================================================

`timescale 1ns / 1ps

`ifndef TB_LIMIT
`define TB_LIMIT 5000000
`endif

module tb_fe_link_receiver;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg fwd_clk  = 1'b0;
    reg core_clk = 1'b0;

    always #2.5   fwd_clk  = !fwd_clk;
    always #5.556 core_clk = !core_clk;

    wire fe_eclk;
    wire fe_clk;
    reg  divider_rst = 1'b1;
    reg  fe_rst      = 1'b1;
    reg  core_rst    = 1'b1;

    ECLKSYNCB edge_gate (
        .ECLKI (fwd_clk),
        .STOP  (1'b0),
        .ECLKO (fe_eclk)
    );

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI    (fe_eclk),
        .RST     (divider_rst),
        .ALIGNWD (1'b0),
        .CDIVX   (fe_clk)
    );

    // ------------------------------------------------------------------------
    // Sender and receiver
    // ------------------------------------------------------------------------

    wire link_pad;

    fe_sender #(.SKEW(0.2)) sender (
        .fwd_clk   (fwd_clk),
        .link_data (link_pad)
    );

    reg  [6:0]  cfg_delay   = 7'd0;
    reg         frame_ready = 1'b1;
    wire        frame_valid;
    wire [63:0] frame_data;
    wire        frame_first;
    wire        frame_last;
    wire [3:0]  frame_count;
    wire [7:0]  frame_conn;
    wire        frame_class;
    wire [10:0] frame_length;
    wire        frame_error;
    wire        aligned;
    wire        ev_frame_ok;
    wire        ev_code_error;
    wire        ev_crc_error;
    wire        ev_overflow;
    wire        ev_ecc_corrected;
    wire        ev_ecc_uncorrectable;
    wire        ev_pointer_error;
    wire        ev_scrub_wrap;

    fe_link_receiver #(.LINK(0)) dut (
        .fe_eclk              (fe_eclk),
        .fe_clk               (fe_clk),
        .fe_rst               (fe_rst),
        .link_pad             (link_pad),
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .cfg_delay            (cfg_delay),
        .frame_valid          (frame_valid),
        .frame_ready          (frame_ready),
        .frame_data           (frame_data),
        .frame_first          (frame_first),
        .frame_last           (frame_last),
        .frame_count          (frame_count),
        .frame_conn           (frame_conn),
        .frame_class          (frame_class),
        .frame_length         (frame_length),
        .frame_error          (frame_error),
        .aligned              (aligned),
        .ev_frame_ok          (ev_frame_ok),
        .ev_code_error        (ev_code_error),
        .ev_crc_error         (ev_crc_error),
        .ev_overflow          (ev_overflow),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
        .ev_pointer_error     (ev_pointer_error),
        .ev_scrub_wrap        (ev_scrub_wrap)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------

    integer passed = 0;
    integer failed = 0;

    task check;
        input       condition;
        input [8*64-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL at %0t: %0s", $time, name);
            end
        end
    endtask

    // expected frames
    localparam MAX_FRAMES = 4096;
    localparam MAX_BYTES  = 1 << 20;

    reg [7:0]  expected_conn     [0:MAX_FRAMES-1];
    reg        expected_class    [0:MAX_FRAMES-1];
    reg [10:0] expected_length   [0:MAX_FRAMES-1];
    integer    expected_start    [0:MAX_FRAMES-1];
    reg        expected_optional [0:MAX_FRAMES-1];
    reg [7:0]  expected_bytes    [0:MAX_BYTES-1];
    integer    expected_count = 0;
    integer    expected_next  = 0;
    integer    byte_fill      = 0;
    integer    frames_checked = 0;
    integer    frames_skipped = 0;
    reg        flag_expected  = 1'b0;
    integer    frames_flagged = 0;

    // frame with random payload; only clean frames are expected
    task send_frame;
        input [7:0]  connection;
        input        traffic_class;
        input [10:0] length;
        input [1:0]  inject;
        input        optional;
        integer i;
        begin
            for (i = 0; i < length; i = i + 1)
                sender.frame_payload[i] = $random;
            if (inject == 2'd0) begin
                expected_conn[expected_count]     = connection;
                expected_class[expected_count]    = traffic_class;
                expected_length[expected_count]   = length;
                expected_start[expected_count]    = byte_fill;
                expected_optional[expected_count] = optional;
                for (i = 0; i < length; i = i + 1)
                    expected_bytes[(byte_fill + i) % MAX_BYTES] = sender.frame_payload[i];
                byte_fill      = byte_fill + length;
                expected_count = expected_count + 1;
            end
            sender.queue_frame(connection, traffic_class, length, inject);
        end
    endtask

    // received frames
    reg [7:0]  received_bytes [0:2047];
    integer    received_fill = 0;
    reg [7:0]  received_conn;
    reg        received_class;
    reg [10:0] received_length;
    reg        received_error;
    reg        in_frame = 1'b0;
    integer    word_errors = 0;

    function frame_matches;
        input integer index;
        integer i;
        begin
            frame_matches = expected_conn[index] == received_conn
                         && expected_class[index] == received_class
                         && expected_length[index] == received_length
                         && received_fill == received_length;
            for (i = 0; i < received_fill && i < 2048; i = i + 1)
                if (expected_bytes[(expected_start[index] + i) % MAX_BYTES] != received_bytes[i])
                    frame_matches = 1'b0;
        end
    endfunction

    task finish_frame;
        reg matched;
        begin
            matched = 1'b0;
            if (flag_expected && received_error) begin
                frames_flagged = frames_flagged + 1;
                expected_next  = expected_next + 1;
                matched        = 1'b1;
            end else begin
                if (expected_next < expected_count && !frame_matches(expected_next))
                    $display("  mismatch: expected conn %0d class %0d length %0d first %h optional %b, got conn %0d length %0d first %h",
                             expected_conn[expected_next], expected_class[expected_next], expected_length[expected_next],
                             expected_bytes[expected_start[expected_next] % MAX_BYTES], expected_optional[expected_next],
                             received_conn, received_length, received_bytes[0]);
                while (!matched && expected_next < expected_count) begin
                    if (frame_matches(expected_next))
                        matched = 1'b1;
                    else if (expected_optional[expected_next]) begin
                        frames_skipped = frames_skipped + 1;
                        expected_next  = expected_next + 1;
                    end else
                        expected_next = expected_count;
                end
                check(matched && !received_error, "received frame matches the next expected frame");
                if (!matched)
                    $display("  frame conn %0d class %0d length %0d bytes %0d error %b, first %h expected %0d of %0d",
                             received_conn, received_class, received_length, received_fill, received_error,
                             received_bytes[0], expected_next, expected_count);
                else
                    expected_next = expected_next + 1;
            end
            frames_checked = frames_checked + 1;
        end
    endtask

    integer i_word;

    always @(posedge core_clk) begin
        if (core_rst && frame_valid) begin
            word_errors = word_errors + 1;
            $display("FAIL at %0t: frame_valid during core reset", $time);
        end
        if (frame_valid && frame_ready) begin
            if (frame_first != !in_frame)
                word_errors = word_errors + 1;
            if (frame_first) begin
                received_fill   = 0;
                received_conn   = frame_conn;
                received_class  = frame_class;
                received_length = frame_length;
                received_error  = 1'b0;
            end
            if (!frame_last && frame_count != 4'd8)
                word_errors = word_errors + 1;
            if (frame_conn != received_conn || frame_class != received_class)
                word_errors = word_errors + 1;
            for (i_word = 0; i_word < frame_count && received_fill < 2048; i_word = i_word + 1) begin
                received_bytes[received_fill] = frame_data[8*i_word +: 8];
                received_fill = received_fill + 1;
            end
            received_error = received_error | frame_error;
            in_frame = !frame_last;
            if (frame_last)
                finish_frame;
        end
    end

    // event counters
    integer count_ok       = 0;
    integer count_code     = 0;
    integer count_crc      = 0;
    integer count_overflow = 0;
    integer count_pointer  = 0;
    integer count_ecc      = 0;

    always @(posedge core_clk)
        if (core_rst === 1'b0) begin
            count_ok       = count_ok + (ev_frame_ok === 1'b1);
            count_code     = count_code + (ev_code_error === 1'b1);
            count_crc      = count_crc + (ev_crc_error === 1'b1);
            count_overflow = count_overflow + (ev_overflow === 1'b1);
            count_pointer  = count_pointer + (ev_pointer_error !== 1'b0);
            count_ecc      = count_ecc + (ev_ecc_uncorrectable !== 1'b0);
            if (ev_pointer_error !== 1'b0 || ev_ecc_uncorrectable !== 1'b0)
                $display("note at %0t: pointer event %b, uncorrectable %b", $time, ev_pointer_error,
                         ev_ecc_uncorrectable);
        end

    // ------------------------------------------------------------------------
    // Decoder against the sender's encoder
    // ------------------------------------------------------------------------

    reg  [9:0] probe_symbol = 10'd0;
    reg        probe_rd     = 1'b0;
    wire [7:0] probe_data;
    wire       probe_k;
    wire       probe_error;
    wire       probe_rd_out;

    decode_8b10b probe (
        .clk    (1'b0),
        .enable (1'b0),
        .symbol (probe_symbol),
        .rd_in  (probe_rd),
        .data   (probe_data),
        .k      (probe_k),
        .error  (probe_error),
        .rd_out (probe_rd_out)
    );

    function [9:0] wire_order;
        input [9:0] code;
        integer i;
        for (i = 0; i < 10; i = i + 1)
            wire_order[i] = code[9 - i];
    endfunction

    // decoder results, {accepted, k, data} by {rd, symbol}
    integer bad_encode;
    integer bad_accept;
    integer accepted;
    reg [9:0] accepted_table [0:2047];

    task check_decoder;
        integer value;
        integer rd;
        reg [10:0] coded;
        reg        k;
        reg        all_good;
        reg        accept_good;
        reg        count_good;
        reg [10:0] candidate;
        begin
            bad_encode = 0;
            bad_accept = 0;
            accepted   = 0;
            for (rd = 0; rd < 2; rd = rd + 1)
                for (value = 0; value < 268; value = value + 1) begin
                    k = value >= 256;
                    case (value)
                    256: coded = sender.encode(8'h1C, 1'b1, rd);
                    257: coded = sender.encode(8'h3C, 1'b1, rd);
                    258: coded = sender.encode(8'h5C, 1'b1, rd);
                    259: coded = sender.encode(8'h7C, 1'b1, rd);
                    260: coded = sender.encode(8'h9C, 1'b1, rd);
                    261: coded = sender.encode(8'hBC, 1'b1, rd);
                    262: coded = sender.encode(8'hDC, 1'b1, rd);
                    263: coded = sender.encode(8'hFC, 1'b1, rd);
                    264: coded = sender.encode(8'hF7, 1'b1, rd);
                    265: coded = sender.encode(8'hFB, 1'b1, rd);
                    266: coded = sender.encode(8'hFD, 1'b1, rd);
                    267: coded = sender.encode(8'hFE, 1'b1, rd);
                    default: coded = sender.encode(value, 1'b0, rd);
                    endcase
                    probe_symbol = wire_order(coded[9:0]);
                    probe_rd     = rd;
                    #1;
                    if (probe_error || probe_k != k || probe_rd_out != coded[10] ||
                        (!k && probe_data != value))
                        bad_encode = bad_encode + 1;
                end
            all_good = bad_encode == 0;
            check(all_good, "every character decodes after encoding, both disparities");

            // every accepted symbol is exactly the encoding of what it decodes to
            for (rd = 0; rd < 2; rd = rd + 1)
                for (candidate = 0; candidate < 11'd1024; candidate = candidate + 11'd1) begin
                    probe_symbol = candidate[9:0];
                    probe_rd     = rd;
                    #1;
                    accepted_table[{rd[0], candidate[9:0]}] = {!probe_error, probe_k, probe_data};
                end
            for (value = 0; value < 2048; value = value + 1)
                if (accepted_table[value][9]) begin
                    accepted = accepted + 1;
                    coded = sender.encode(accepted_table[value][7:0], accepted_table[value][8], value / 1024);
                    if (wire_order(coded[9:0]) != value % 1024)
                        bad_accept = bad_accept + 1;
                end
            accept_good = bad_accept == 0;
            count_good  = accepted == 536;
            check(accept_good, "decoder accepts only valid symbols");
            check(count_good, "decoder accepts 268 characters in each disparity");
        end
    endtask

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task wait_drained;
        integer guard;
        begin
            sender.wait_empty;
            guard = 0;
            while ((expected_next < expected_count || frame_valid) && guard < 20000) begin
                @(posedge core_clk);
                guard = guard + 1;
            end
            repeat (50) @(posedge core_clk);
        end
    endtask

    task wait_aligned;
        input integer limit_ns;
        integer waited;
        begin
            waited = 0;
            while (!aligned && waited < limit_ns) begin
                #10;
                waited = waited + 10;
            end
        end
    endtask

    // raw symbols for frames that the sender cannot form
    localparam [7:0] K_IDLE  = 8'hBC;
    localparam [7:0] K_SOF   = 8'hFB;
    localparam [7:0] K_EOF   = 8'hFD;
    localparam [7:0] K_OTHER = 8'h1C;

    task push_k;
        input [7:0] value;
        sender.push(1'b0, 1'b1, value);
    endtask

    task push_header;
        input [7:0] connection;
        input [7:0] class_byte;
        input [7:0] length_high;
        input [7:0] length_low;
        begin
            push_k(K_SOF);
            sender.push(1'b0, 1'b0, connection);
            sender.push(1'b0, 1'b0, class_byte);
            sender.push(1'b0, 1'b0, length_high);
            sender.push(1'b0, 1'b0, length_low);
        end
    endtask

    task push_bytes;
        input integer count;
        integer i;
        for (i = 0; i < count; i = i + 1)
            sender.push(1'b0, 1'b0, $random);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer seed;
    integer offset;
    integer i;
    integer base_ok;
    integer base_code;
    integer base_crc;
    integer base_overflow;
    integer sent_before;

    initial begin
        seed   = 17;
        offset = {$random(seed)} % 10;
        sender.slip_bits(offset);

        check_decoder;

        // resets, each released on its own clock
        #100;
        @(posedge fwd_clk) divider_rst = 1'b0;
        #(37 + offset);
        @(posedge fe_clk)   fe_rst   <= 1'b0;
        @(posedge core_clk) core_rst <= 1'b0;

        // alignment from a random bit offset
        wait_aligned(20000);
        check(aligned, "link aligned after reset");
        $display("aligned at %0t, bit offset %0d", $time, offset);

        // first frame right after alignment
        send_frame(8'd1, 1'b0, 11'd1, 2'd0, 1'b0);
        send_frame(8'd2, 1'b1, 11'd7, 2'd0, 1'b0);
        send_frame(8'd3, 1'b0, 11'd8, 2'd0, 1'b0);
        send_frame(8'd4, 1'b1, 11'd9, 2'd0, 1'b0);
        send_frame(8'd5, 1'b1, 11'd1024, 2'd0, 1'b0);
        send_frame(8'd6, 1'b0, 11'd16, 2'd0, 1'b0);
        send_frame(8'd7, 1'b1, 11'd17, 2'd0, 1'b0);
        wait_drained;
        check(expected_next == 7 && frames_checked == 7, "frames of 1, 7, 8, 9, 1024, 16 and 17 bytes");
        check(count_ok == 7, "seven frames counted good");

        // errors
        base_code = count_code;
        base_crc  = count_crc;
        send_frame(8'd10, 1'b0, 11'd20, 2'd0, 1'b0);
        send_frame(8'd11, 1'b0, 11'd20, 2'd2, 1'b0);
        send_frame(8'd12, 1'b1, 11'd33, 2'd0, 1'b0);
        send_frame(8'd13, 1'b1, 11'd33, 2'd1, 1'b0);
        send_frame(8'd14, 1'b0, 11'd5, 2'd0, 1'b0);
        send_frame(8'd15, 1'b0, 11'd12, 2'd3, 1'b0);
        send_frame(8'd16, 1'b0, 11'd64, 2'd0, 1'b0);
        wait_drained;
        check(expected_next == expected_count, "good frames around the bad ones delivered");
        check(count_crc - base_crc == 2, "CRC error and length error counted");
        check(count_code - base_code == 1, "code error counted once");
        $display("errors: %0d CRC or length, %0d code", count_crc - base_crc, count_code - base_code);
        check(aligned, "alignment kept through one code error");

        // misplaced control symbols and bad headers
        base_code = count_code;
        base_crc  = count_crc;
        base_ok   = count_ok;
        push_k(K_IDLE);
        push_bytes(3);
        push_k(K_IDLE);
        push_k(K_EOF);
        push_k(K_IDLE);
        push_k(K_OTHER);
        push_k(K_IDLE);
        push_header(8'd70, 8'd0, 8'd0, 8'd16);
        push_bytes(5);
        send_frame(8'd71, 1'b1, 11'd24, 2'd0, 1'b0);
        push_header(8'd72, 8'd0, 8'd0, 8'd20);
        push_bytes(4);
        push_k(K_IDLE);
        push_header(8'd73, 8'd1, 8'd0, 8'd20);
        push_bytes(2);
        push_k(K_OTHER);
        push_k(K_IDLE);
        wait_drained;
        check(count_code - base_code == 6, "stray data, EOF, K28.0, idle or SOF counted as code errors");
        check(count_crc == base_crc, "no CRC error counted for misplaced control symbols");
        check(expected_next == expected_count, "frame after an SOF inside a frame delivered");

        base_code = count_code;
        push_header(8'd74, 8'd0, 8'd0, 8'd10);
        push_bytes(3);
        push_k(K_EOF);
        push_k(K_IDLE);
        push_header(8'd75, 8'd0, 8'd0, 8'd4);
        push_bytes(4 + 2 + 1);
        push_k(K_EOF);
        push_k(K_IDLE);
        push_header(8'd76, 8'd2, 8'd0, 8'd4);
        push_bytes(4 + 2);
        push_k(K_EOF);
        push_k(K_IDLE);
        push_header(8'd77, 8'd0, 8'd8, 8'd4);
        push_bytes(4 + 2);
        push_k(K_EOF);
        push_k(K_IDLE);
        push_header(8'd78, 8'd0, 8'd0, 8'd0);
        send_frame(8'd80, 1'b0, 11'd1, 2'd0, 1'b0);
        push_header(8'd79, 8'd1, 8'd4, 8'd1);
        send_frame(8'd81, 1'b1, 11'd1024, 2'd0, 1'b0);
        wait_drained;
        check(count_crc - base_crc == 6, "early or missing EOF, bad header bits or length counted");
        check(count_code == base_code, "no code error counted for frame format errors");
        check(count_ok - base_ok == 3, "only the three clean frames counted good");
        check(expected_next == expected_count, "clean frames after the format errors delivered");
        check(aligned, "alignment kept through format errors");
        $display("format errors: %0d CRC or length, %0d code", count_crc - base_crc, count_code - base_code);

        // back-to-back short frames with a slow reader
        for (i = 0; i < 40; i = i + 1)
            send_frame(i, i % 2, 1 + (i % 9), 2'd0, 1'b0);
        wait_drained;
        check(expected_next == expected_count, "forty short frames back to back");

        // reset of fe alone in mid-traffic
        sent_before = expected_count;
        send_frame(8'd40, 1'b0, 11'd100, 2'd0, 1'b1);
        send_frame(8'd41, 1'b1, 11'd1024, 2'd0, 1'b1);
        send_frame(8'd42, 1'b0, 11'd100, 2'd0, 1'b1);
        #12000;
        @(posedge fe_clk) fe_rst <= 1'b1;
        repeat (20) @(posedge fe_clk);
        fe_rst <= 1'b0;
        sender.wait_empty;
        wait_aligned(20000);
        check(aligned, "link aligned again after fe reset");
        send_frame(8'd43, 1'b1, 11'd50, 2'd0, 1'b0);
        send_frame(8'd44, 1'b0, 11'd1, 2'd0, 1'b0);
        wait_drained;
        check(expected_next == expected_count, "frames after the fe reset delivered intact");
        $display("fe reset: %0d frames skipped", frames_skipped);

        // reset of core alone in mid-traffic, reading in the first cycle after it
        send_frame(8'd50, 1'b0, 11'd300, 2'd0, 1'b1);
        send_frame(8'd51, 1'b1, 11'd300, 2'd0, 1'b1);
        send_frame(8'd52, 1'b0, 11'd300, 2'd0, 1'b1);
        #9000;
        @(posedge core_clk) core_rst <= 1'b1;
        repeat (6) @(posedge core_clk);
        core_rst <= 1'b0;
        send_frame(8'd53, 1'b1, 11'd9, 2'd0, 1'b0);
        send_frame(8'd54, 1'b0, 11'd1024, 2'd0, 1'b0);
        wait_drained;
        check(expected_next == expected_count, "frames after the core reset delivered intact");
        check(word_errors == 0, "word flags and no valid during reset");

        // Overflow while the reader stalls. Each frame takes twelve words of
        // the link FIFO with its header, so 48 of them cannot fit.
        base_overflow = count_overflow;
        base_ok       = count_ok;
        sent_before   = frames_checked;
        @(negedge core_clk) frame_ready = 1'b0;
        for (i = 0; i < 48; i = i + 1)
            send_frame(8'd60 + i, 1'b0, 11'd88, 2'd0, 1'b1);
        sender.wait_empty;
        repeat (100) @(posedge core_clk);
        @(negedge core_clk) frame_ready = 1'b1;
        wait_drained;
        check(count_overflow - base_overflow > 0, "overflow counted while the reader stalls");
        check((count_overflow - base_overflow) + (count_ok - base_ok) == 48, "every frame counted good or overflow");
        check(frames_checked - sent_before == count_ok - base_ok, "every frame counted good is delivered");
        send_frame(8'd120, 1'b1, 11'd200, 2'd0, 1'b0);
        wait_drained;
        check(expected_next == expected_count, "frame after the overflow delivered");

        // bit slip: alignment is lost after repeated errors and found again
        sender.slip_bits(3);
        sender.queue_idles(40);
        sender.wait_empty;
        wait_aligned(20000);
        check(aligned, "realigned after a bit slip");
        send_frame(8'd121, 1'b0, 11'd77, 2'd0, 1'b0);
        wait_drained;
        check(expected_next == expected_count, "frame after the bit slip delivered");

        // new delay tap
        cfg_delay <= 7'd30;
        #3000;
        wait_aligned(20000);
        send_frame(8'd122, 1'b1, 11'd64, 2'd0, 1'b0);
        wait_drained;
        check(expected_next == expected_count, "frame after a delay change delivered");

        // Connection bit 1 of a 1 KB frame waiting at the head of the link
        // FIFO flipped. The frame must come out with frame_error.
        @(negedge core_clk) frame_ready = 1'b0;
        flag_expected = 1'b1;
        send_frame(8'd5, 1'b1, 11'd1024, 2'd0, 1'b0);
        sender.wait_empty;
        repeat (100) @(posedge core_clk);
        #1;
        dut.link_fifo.frame_meta = dut.link_fifo.frame_meta ^ (20'd1 << 13);
        @(negedge core_clk) frame_ready = 1'b1;
        wait_drained;
        flag_expected = 1'b0;
        check(frames_flagged == 1 && expected_next == expected_count, "frame with an upset connection field flagged");
        send_frame(8'd123, 1'b0, 11'd40, 2'd0, 1'b0);
        wait_drained;
        check(expected_next == expected_count, "frame after the flagged frame delivered");

        check(word_errors == 0, "no word flag errors");
        check(count_pointer == 0, "no pointer events");
        check(count_ecc == 0, "no uncorrectable or unknown ECC events");

        $display("%0d frames checked, %0d skipped", frames_checked, frames_skipped);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #(`TB_LIMIT);
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
