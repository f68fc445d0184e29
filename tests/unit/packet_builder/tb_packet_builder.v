// ============================================================================
// tb_packet_builder.v  Testbench of the packet builder
// ============================================================================

`timescale 1ns / 1ps

module tb_packet_builder;

    reg core_clk = 1'b0;
    reg core_rst = 1'b1;

    always #5.556 core_clk = !core_clk;

    // ------------------------------------------------------------------------
    // Sources, builder and sink
    // ------------------------------------------------------------------------

    wire        a_valid, a_ready, a_first, a_last, a_class, a_error;
    wire [63:0] a_data;
    wire [3:0]  a_count;
    wire [7:0]  a_conn;
    wire [10:0] a_length;
    wire        b_valid, b_ready, b_first, b_last, b_class, b_error;
    wire [63:0] b_data;
    wire [3:0]  b_count;
    wire [7:0]  b_conn;
    wire [10:0] b_length;

    link_source #(.LINK(0)) source_a (
        .clk (core_clk), .rst (core_rst),
        .frame_valid (a_valid), .frame_ready (a_ready), .frame_data (a_data), .frame_first (a_first),
        .frame_last (a_last), .frame_count (a_count), .frame_conn (a_conn), .frame_class (a_class),
        .frame_length (a_length), .frame_error (a_error)
    );

    link_source #(.LINK(1)) source_b (
        .clk (core_clk), .rst (core_rst),
        .frame_valid (b_valid), .frame_ready (b_ready), .frame_data (b_data), .frame_first (b_first),
        .frame_last (b_last), .frame_count (b_count), .frame_conn (b_conn), .frame_class (b_class),
        .frame_length (b_length), .frame_error (b_error)
    );

    reg  [15:0] cfg_flush_cycles = 16'd200;
    reg         pkt_ready        = 1'b1;
    wire        pkt_valid;
    wire [63:0] pkt_data;
    wire        pkt_first;
    wire        pkt_last;
    wire [3:0]  pkt_count;
    wire [7:0]  pkt_conn;
    wire        pkt_class;
    wire        pkt_error;

    packet_builder dut (
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .cfg_flush_cycles (cfg_flush_cycles),
        .a_frame_valid (a_valid), .a_frame_ready (a_ready), .a_frame_data (a_data), .a_frame_first (a_first),
        .a_frame_last (a_last), .a_frame_count (a_count), .a_frame_conn (a_conn), .a_frame_class (a_class),
        .a_frame_length (a_length), .a_frame_error (a_error),
        .b_frame_valid (b_valid), .b_frame_ready (b_ready), .b_frame_data (b_data), .b_frame_first (b_first),
        .b_frame_last (b_last), .b_frame_count (b_count), .b_frame_conn (b_conn), .b_frame_class (b_class),
        .b_frame_length (b_length), .b_frame_error (b_error),
        .pkt_valid (pkt_valid), .pkt_ready (pkt_ready), .pkt_data (pkt_data), .pkt_first (pkt_first),
        .pkt_last (pkt_last), .pkt_count (pkt_count), .pkt_conn (pkt_conn), .pkt_class (pkt_class),
        .pkt_error (pkt_error)
    );

    // ------------------------------------------------------------------------
    // Checking
    // ------------------------------------------------------------------------

    integer passed = 0;
    integer failed = 0;

    task check;
        input            condition;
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

    // Every connection is carried by one link, so every packet names its
    // link. Link A carries connections below 128 and link B the others,
    // except where a case moves one.
    reg        conn_link [0:255];
    integer    i_conn;

    initial
        for (i_conn = 0; i_conn < 256; i_conn = i_conn + 1)
            conn_link[i_conn] = i_conn >= 128;

    reg [7:0]  packet_bytes [0:2047];
    integer    packet_fill     = 0;
    integer    packet_words    = 0;
    integer    packets         = 0;
    integer    packet_errors   = 0;
    integer    flag_errors     = 0;
    integer    frames_done [0:1];
    integer    bytes_done  [0:1];
    integer    last_frames     = 0;
    integer    last_size       = 0;
    integer    last_link       = 0;
    reg        last_error      = 1'b0;
    integer    last_close_time = 0;
    integer    least_size      = 2048;
    reg [7:0]  open_conn;
    reg        open_class;
    reg        in_packet       = 1'b0;

    // link sequence of the recent packets
    reg [63:0] link_history = 64'd0;

    initial begin
        frames_done[0] = 0;
        frames_done[1] = 0;
        bytes_done[0]  = 0;
        bytes_done[1]  = 0;
    end

    task packet_check;
        integer link;
        integer frame;
        integer offset;
        integer i;
        integer frame_count;
        reg     good;
        reg     error;
        begin
            link        = conn_link[pkt_conn];
            frame       = frames_done[link];
            offset      = 0;
            good        = packet_fill <= 1024 && packet_fill > 0;
            error       = 1'b0;
            frame_count = 0;
            while (good && offset < packet_fill) begin
                if (link == 0) begin
                    if (frame >= source_a.tail || source_a.list_conn[frame] != open_conn ||
                        source_a.list_class[frame] != open_class)
                        good = 1'b0;
                    else begin
                        for (i = 0; i < source_a.list_length[frame]; i = i + 1)
                            if (offset + i >= packet_fill ||
                                packet_bytes[offset + i] != source_a.list_bytes[source_a.list_start[frame] + i])
                                good = 1'b0;
                        offset = offset + source_a.list_length[frame];
                        error  = error | source_a.list_error[frame];
                    end
                end else begin
                    if (frame >= source_b.tail || source_b.list_conn[frame] != open_conn ||
                        source_b.list_class[frame] != open_class)
                        good = 1'b0;
                    else begin
                        for (i = 0; i < source_b.list_length[frame]; i = i + 1)
                            if (offset + i >= packet_fill ||
                                packet_bytes[offset + i] != source_b.list_bytes[source_b.list_start[frame] + i])
                                good = 1'b0;
                        offset = offset + source_b.list_length[frame];
                        error  = error | source_b.list_error[frame];
                    end
                end
                frame       = frame + 1;
                frame_count = frame_count + 1;
            end
            if (!good || offset != packet_fill || error != pkt_error) begin
                packet_errors = packet_errors + 1;
                $display("FAIL at %0t: packet %0d of %0d bytes on link %0d does not match its frames",
                         $time, packets, packet_fill, link);
            end
            frames_done[link] = frame;
            bytes_done[link]  = bytes_done[link] + packet_fill;
            last_frames       = frame_count;
            last_size         = packet_fill;
            last_link         = link;
            last_error        = pkt_error;
            last_close_time   = $time;
            if (packet_fill < least_size)
                least_size = packet_fill;
            link_history      = {link_history[62:0], link[0]};
            packets           = packets + 1;
        end
    endtask

    integer i_sink;

    always @(posedge core_clk)
        if (pkt_valid && pkt_ready) begin
            if (pkt_first != !in_packet || (!pkt_last && pkt_count != 4'd8) || pkt_count == 4'd0)
                flag_errors = flag_errors + 1;
            if (pkt_first) begin
                packet_fill = 0;
                open_conn   = pkt_conn;
                open_class  = pkt_class;
            end
            if (pkt_conn != open_conn || pkt_class != open_class)
                flag_errors = flag_errors + 1;
            for (i_sink = 0; i_sink < pkt_count && packet_fill < 2048; i_sink = i_sink + 1) begin
                packet_bytes[packet_fill] = pkt_data[8*i_sink +: 8];
                packet_fill = packet_fill + 1;
            end
            in_packet = !pkt_last;
            if (pkt_last)
                packet_check;
        end

    // The data word is selected by a register of its own, which must equal
    // link in every state but IDLE.
    integer select_errors = 0;

    always @(posedge core_clk)
        if (!core_rst && dut.state != 0 && dut.data_link !== dut.link)
            select_errors = select_errors + 1;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task wait_idle;
        integer quiet;
        begin
            quiet = 0;
            while (quiet < 400) begin
                @(posedge core_clk);
                if (a_valid || b_valid || pkt_valid || dut.state != 0)
                    quiet = 0;
                else
                    quiet = quiet + 1;
            end
        end
    endtask

    task frames_a;
        input integer count;
        input [7:0]   connection;
        input         traffic_class;
        input integer length;
        integer i;
        for (i = 0; i < count; i = i + 1)
            source_a.add_frame(connection, traffic_class, length, 1'b0);
    endtask

    // Both links send frames of one connection each, back to back at the
    // full link rate of 40 MB/s. A frame of L payload bytes takes L + 9
    // symbols of 25 ns with its one K28.5, so every next frame arrives far
    // inside a flush time-out of 900 cycles (10 us) and each packet must
    // close full.
    task both_links_full;
        input integer length;
        integer count;
        integer sent;
        integer start_bytes_a;
        integer start_bytes_b;
        integer first_packet;
        integer start_dropped;
        real    period;
        real    start;
        begin
            count            = 32;
            period           = (length + 9) * 25.0;
            cfg_flush_cycles = 16'd900;
            first_packet     = packets;
            start_bytes_a    = bytes_done[0];
            start_bytes_b    = bytes_done[1];
            start_dropped    = source_a.dropped + source_b.dropped;
            least_size       = 2048;
            conn_link[21]    = 1'b1;

            @(posedge core_clk);
            start = $realtime;
            sent  = 0;
            while (sent < count) begin
                if ($realtime - start >= sent * period) begin
                    source_a.add_frame(8'd20, 1'b1, length, 1'b0);
                    source_b.add_frame(8'd21, 1'b1, length, 1'b0);
                    sent = sent + 1;
                end
                @(posedge core_clk);
            end
            wait_idle;
            conn_link[21] = 1'b0;

            $display("%0d-byte frames on both links at the link rate: %0d packets, smallest %0d bytes",
                     length, packets - first_packet, least_size);
            check(source_a.dropped + source_b.dropped == start_dropped &&
                  frames_done[0] == source_a.tail && frames_done[1] == source_b.tail,
                  "every frame delivered with both links at the link rate");
            check(packets - first_packet == 2 * count * length / 1024 && least_size == 1024 &&
                  bytes_done[0] - start_bytes_a == count * length &&
                  bytes_done[1] - start_bytes_b == count * length,
                  "both links at the link rate fill every packet");
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer i;
    integer start_packets;
    integer start_time;
    integer arrival;
    integer next_a;
    integer next_b;
    integer latest;
    reg     alternating;

    initial begin
        repeat (5) @(posedge core_clk);
        core_rst <= 1'b0;
        @(posedge core_clk);

        // packing with byte realignment
        start_packets = packets;
        source_a.add_frame(8'd1, 1'b0, 11'd1, 1'b0);
        source_a.add_frame(8'd1, 1'b0, 11'd7, 1'b0);
        source_a.add_frame(8'd1, 1'b0, 11'd8, 1'b0);
        source_a.add_frame(8'd1, 1'b0, 11'd9, 1'b0);
        source_a.add_frame(8'd1, 1'b0, 11'd3, 1'b0);
        source_a.add_frame(8'd1, 1'b0, 11'd5, 1'b0);
        wait_idle;
        check(packets - start_packets == 1 && last_size == 33 && last_frames == 6,
              "six odd frames packed into one packet of 33 bytes");

        // closure on full, on a frame that does not fit, on another connection or class
        start_packets = packets;
        frames_a(4, 8'd2, 1'b1, 256);
        frames_a(1, 8'd2, 1'b1, 10);
        wait_idle;
        check(packets - start_packets == 2, "four 256-byte frames close a full packet");
        check(last_size == 10, "frame after a full packet starts the next one");

        start_packets = packets;
        frames_a(10, 8'd3, 1'b0, 100);
        frames_a(1, 8'd3, 1'b0, 100);
        wait_idle;
        check(packets - start_packets == 2 && last_size == 100, "eleventh 100-byte frame does not fit");

        start_packets = packets;
        frames_a(2, 8'd4, 1'b0, 20);
        frames_a(2, 8'd5, 1'b0, 20);
        frames_a(2, 8'd5, 1'b1, 20);
        wait_idle;
        check(packets - start_packets == 3 && last_size == 40, "new connection or class closes the packet");

        // flush time-out, and a frame arriving before it joins the packet
        cfg_flush_cycles = 16'd60;
        start_packets = packets;
        source_a.add_frame(8'd6, 1'b0, 11'd16, 1'b0);
        repeat (40) @(posedge core_clk);
        source_a.add_frame(8'd6, 1'b0, 11'd16, 1'b0);
        start_time = $time;
        wait_idle;
        check(packets - start_packets == 1 && last_size == 32, "frame within the flush time joins the packet");
        check(last_close_time - start_time >= 60 * 11 && last_close_time - start_time < 90 * 11,
              "packet closes after the flush time");

        // round robin between the links
        start_packets = packets;
        for (i = 0; i < 4; i = i + 1) begin
            source_a.add_frame(8'd10 + i, 1'b0, 11'd40, 1'b0);
            source_b.add_frame(8'd140 + i, 1'b1, 11'd40, 1'b0);
        end
        wait_idle;
        alternating = 1'b1;
        for (i = 1; i < 8; i = i + 1)
            if (link_history[i] == link_history[i-1])
                alternating = 1'b0;
        check(packets - start_packets == 8 && alternating, "links alternate at packet boundaries");

        // errored frame marks its packet
        start_packets = packets;
        source_b.add_frame(8'd150, 1'b0, 11'd12, 1'b0);
        source_b.add_frame(8'd150, 1'b0, 11'd12, 1'b1);
        wait_idle;
        check(packets - start_packets == 1 && last_error, "uncorrectable frame flags its packet");

        // output stalls
        start_packets = packets;
        for (i = 0; i < 30; i = i + 1) begin
            source_a.add_frame(8'd20 + (i / 7), 1'b0, 1 + (i * 37) % 200, 1'b0);
            source_b.add_frame(8'd160, 1'b1, 1 + (i * 53) % 150, 1'b0);
        end
        for (i = 0; i < 3000; i = i + 1) begin
            @(negedge core_clk) pkt_ready = ($random % 3) != 0;
        end
        @(negedge core_clk) pkt_ready = 1'b1;
        wait_idle;
        check(frames_done[0] == source_a.tail && frames_done[1] == source_b.tail,
              "every frame delivered under output stalls");

        // 1-byte frames at the full link rate on both links, one frame per
        // 22.5 core cycles on each
        cfg_flush_cycles = 16'd1000;
        start_packets = packets;
        next_a = 0;
        next_b = 11;
        latest = 0;
        for (arrival = 0; arrival < 4000 * 45; arrival = arrival + 1) begin
            @(posedge core_clk);
            if (arrival * 2 >= next_a * 45 && next_a < 4000) begin
                source_a.add_frame(8'd30, 1'b0, 11'd1, 1'b0);
                next_a = next_a + 1;
            end
            if (arrival * 2 >= next_b * 45 + 11 && next_b < 4000) begin
                source_b.add_frame(8'd170, 1'b1, 11'd1, 1'b0);
                next_b = next_b + 1;
            end
        end
        wait_idle;
        check(source_a.dropped == 0 && source_b.dropped == 0, "no 1-byte frame lost at the full link rate");
        check(frames_done[0] == source_a.tail && frames_done[1] == source_b.tail,
              "every 1-byte frame delivered");
        $display("1-byte frames: %0d packets for %0d frames", packets - start_packets, 2 * 4000);

        // full rate with a mix of sizes
        start_packets = packets;
        for (arrival = 0; arrival < 300; arrival = arrival + 1) begin
            i = 1 + {$random} % 300;
            source_a.add_frame(8'd40 + arrival % 2, 1'b0, i, 1'b0);
            source_b.add_frame(8'd180, arrival % 3 == 0, 1 + {$random} % 40, 1'b0);
            repeat ((i + 10) * 9 / 4) @(posedge core_clk);
        end
        wait_idle;
        check(source_a.dropped == 0 && source_b.dropped == 0, "no frame lost with mixed sizes at the link rate");
        check(frames_done[0] == source_a.tail && frames_done[1] == source_b.tail,
              "every mixed frame delivered");

        // both links busy, packets closed on the packing rules alone
        both_links_full(64);
        both_links_full(128);

        // reset in mid-traffic, then a frame in the first cycle after it
        for (i = 0; i < 10; i = i + 1)
            source_a.add_frame(8'd50, 1'b0, 11'd64, 1'b0);
        repeat (30) @(posedge core_clk);
        core_rst <= 1'b1;
        @(posedge core_clk);
        check(!a_ready && !b_ready && !pkt_valid, "nothing accepted or offered in reset");
        @(posedge core_clk);
        core_rst <= 1'b0;
        @(posedge core_clk);
        frames_done[0] = source_a.tail;
        frames_done[1] = source_b.tail;
        in_packet      = 1'b0;
        start_packets  = packets;
        source_a.add_frame(8'd51, 1'b1, 11'd21, 1'b0);
        wait_idle;
        check(packets - start_packets == 1 && last_size == 21, "frame offered right after reset is packed");

        check(packet_errors == 0, "every packet holds whole frames of one link, connection and class");
        check(flag_errors == 0, "first, last and count flags");
        check(select_errors == 0, "data select equals link outside IDLE");
        $display("%0d packets", packets);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
