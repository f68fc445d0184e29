// ============================================================================
// tb_eth_mac.v  Self-checking testbench of the Ethernet MAC
// ============================================================================

`timescale 1ns / 1ps

module tb_eth_mac;

    // ========================================================================
    // Configuration
    // ========================================================================

    localparam [47:0] LOCAL_MAC  = 48'h02005E000010;
    localparam [47:0] REMOTE_MAC = 48'h02005E000080;
    localparam [31:0] LOCAL_IP   = 32'h0A000010;
    localparam [31:0] REMOTE_IP  = 32'h0A000080;
    localparam [15:0] LOCAL_UDP  = 16'h4A10;
    localparam [15:0] REMOTE_UDP = 16'h5B20;
    localparam [47:0] ASKER_MAC  = 48'h021122334455;
    localparam [31:0] ASKER_IP   = 32'h0A000099;

    // port addresses written after a PLL loss, and the host that asks then
    localparam [47:0] NEW_MAC    = 48'h02005E000020;
    localparam [31:0] NEW_IP     = 32'h0A000020;
    localparam [47:0] LATER_MAC  = 48'h02AABBCCDDEE;
    localparam [31:0] LATER_IP   = 32'h0A000077;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    // Stimulus changes 1 ns after a rising edge. A coroutine that assigns on
    // the edge itself races the clocked logic under Verilator.

    reg core_rst     = 1'b1;
    reg eth_tx_rst   = 1'b1;
    reg eth_rx_rst   = 1'b1;

    reg core_clk_free     = 1'b0;
    reg eth_tx_clk_free   = 1'b0;
    reg eth_tx_clk90_free = 1'b0;

    always #5.555 core_clk_free = !core_clk_free;
    always #4.0   eth_tx_clk_free = !eth_tx_clk_free;

    initial begin
        #2.0;
        forever #4.0 eth_tx_clk90_free = !eth_tx_clk90_free;
    end

    // The core and Ethernet PLLs share the board oscillator, so the clocks
    // of the device stop with it, and the eth_tx clocks also stay stopped
    // while the Ethernet PLL locks later than the core PLL. Each clock is
    // gated while low, so it stops and starts again without a runt pulse and
    // with its phase to the others unchanged.
    reg oscillator_stopped = 1'b0;
    reg eth_pll_unlocked   = 1'b0;
    reg core_clk_run       = 1'b1;
    reg eth_tx_clk_run     = 1'b1;
    reg eth_tx_clk90_run   = 1'b1;

    always @(negedge core_clk_free)     core_clk_run     <= !oscillator_stopped;
    always @(negedge eth_tx_clk_free)   eth_tx_clk_run   <= !oscillator_stopped && !eth_pll_unlocked;
    always @(negedge eth_tx_clk90_free) eth_tx_clk90_run <= !oscillator_stopped && !eth_pll_unlocked;

    wire core_clk     = core_clk_free && core_clk_run;
    wire eth_tx_clk   = eth_tx_clk_free && eth_tx_clk_run;
    wire eth_tx_clk90 = eth_tx_clk90_free && eth_tx_clk90_run;

    // port addresses, cleared by a core reset like the port registers
    reg [47:0] cfg_local_mac  = LOCAL_MAC;
    reg [47:0] cfg_remote_mac = REMOTE_MAC;
    reg [31:0] cfg_local_ip   = LOCAL_IP;
    reg [31:0] cfg_remote_ip  = REMOTE_IP;
    reg [15:0] cfg_local_udp  = LOCAL_UDP;
    reg [15:0] cfg_remote_udp = REMOTE_UDP;

    // ========================================================================
    // Device and PHY
    // ========================================================================

    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire [3:0]  rgmii_txd;
    wire        phy_rxc;
    wire        rgmii_rx_ctl;
    wire [3:0]  rgmii_rxd;
    wire        device_rxc;
    wire        device_rx_ctl;
    wire [3:0]  device_rxd;
    wire        eth_rx_clk = device_rxc;

    // A PHY that takes its clock from the board oscillator stops RXC with
    // it. RXC is gated while low, like the device clocks.
    reg  rxc_stopped = 1'b0;
    reg  rxc_run     = 1'b1;
    wire rgmii_rxc   = phy_rxc && rxc_run;

    always @(negedge phy_rxc) rxc_run <= !rxc_stopped;

    // pad, board and clock network paths of the receive pins
    io_delay #(
        .PATH ("rxc_in")
    ) rxc_path (
        .in  (rgmii_rxc),
        .out (device_rxc)
    );

    io_window #(
        .WIDTH (5),
        .PATH  ("rgmii_rx")
    ) rx_data_path (
        .in  ({rgmii_rx_ctl, rgmii_rxd}),
        .out ({device_rx_ctl, device_rxd})
    );

    reg         tx_valid  = 1'b0;
    wire        tx_ready;
    reg  [63:0] tx_data   = 64'd0;
    reg         tx_first  = 1'b0;
    reg         tx_last   = 1'b0;
    reg  [3:0]  tx_count  = 4'd0;
    reg         tx_poison = 1'b0;

    wire        ctrl_valid;
    reg         ctrl_ready = 1'b1;
    wire [1:0]  ctrl_type;
    wire        ctrl_class;
    wire [7:0]  ctrl_conn;
    wire [15:0] ctrl_value;
    wire [15:0] ctrl_incarnation;
    wire        ctrl_parity;

    wire        ev_ecc_corrected;
    wire        ev_ecc_uncorrectable;
    wire        ev_scrub_wrap;
    wire [7:0]  ev_counts;

    eth_mac #(.PORT(0)) dut (
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .eth_tx_clk           (eth_tx_clk),
        .eth_tx_clk90         (eth_tx_clk90),
        .eth_tx_rst           (eth_tx_rst),
        .eth_rx_clk           (eth_rx_clk),
        .eth_rx_rst           (eth_rx_rst),
        .rgmii_txc            (rgmii_txc),
        .rgmii_tx_ctl         (rgmii_tx_ctl),
        .rgmii_txd            (rgmii_txd),
        .rgmii_rx_ctl         (device_rx_ctl),
        .rgmii_rxd            (device_rxd),
        .cfg_local_mac        (cfg_local_mac),
        .cfg_remote_mac       (cfg_remote_mac),
        .cfg_local_ip         (cfg_local_ip),
        .cfg_remote_ip        (cfg_remote_ip),
        .cfg_local_udp        (cfg_local_udp),
        .cfg_remote_udp       (cfg_remote_udp),
        .tx_valid             (tx_valid),
        .tx_ready             (tx_ready),
        .tx_data              (tx_data),
        .tx_first             (tx_first),
        .tx_last              (tx_last),
        .tx_count             (tx_count),
        .tx_poison            (tx_poison),
        .ctrl_valid           (ctrl_valid),
        .ctrl_ready           (ctrl_ready),
        .ctrl_type            (ctrl_type),
        .ctrl_class           (ctrl_class),
        .ctrl_conn            (ctrl_conn),
        .ctrl_value           (ctrl_value),
        .ctrl_incarnation     (ctrl_incarnation),
        .ctrl_parity          (ctrl_parity),
        .scrub_tick           (1'b0),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
        .ev_scrub_wrap        (ev_scrub_wrap),
        .ev_counts            (ev_counts)
    );

    wire        peer_rx_clk;
    wire        peer_rx_valid;
    wire [7:0]  peer_rx_byte;
    wire        peer_rx_end;
    wire        peer_rx_fcs_ok;
    wire        peer_rx_preamble_ok;
    wire        peer_rx_error;
    wire [15:0] peer_rx_length;
    wire [15:0] peer_rx_gap;
    wire        peer_tx_clk;
    reg         peer_tx_valid   = 1'b0;
    wire        peer_tx_ready;
    reg  [7:0]  peer_tx_byte    = 8'h00;
    reg         peer_tx_last    = 1'b0;
    reg         peer_tx_bad_fcs = 1'b0;

    rgmii_phy #(
        .RX_PERIOD_NS (8.0),
        .RX_PPM       (100),
        .RX_PHASE_NS  (1.3)
    ) phy (
        .rgmii_txc           (rgmii_txc),
        .rgmii_tx_ctl        (rgmii_tx_ctl),
        .rgmii_txd           (rgmii_txd),
        .rgmii_rxc           (phy_rxc),
        .rgmii_rx_ctl        (rgmii_rx_ctl),
        .rgmii_rxd           (rgmii_rxd),
        .peer_rx_clk         (peer_rx_clk),
        .peer_rx_valid       (peer_rx_valid),
        .peer_rx_byte        (peer_rx_byte),
        .peer_rx_end         (peer_rx_end),
        .peer_rx_fcs_ok      (peer_rx_fcs_ok),
        .peer_rx_preamble_ok (peer_rx_preamble_ok),
        .peer_rx_error       (peer_rx_error),
        .peer_rx_length      (peer_rx_length),
        .peer_rx_gap         (peer_rx_gap),
        .peer_tx_clk         (peer_tx_clk),
        .peer_tx_valid       (peer_tx_valid),
        .peer_tx_ready       (peer_tx_ready),
        .peer_tx_byte        (peer_tx_byte),
        .peer_tx_last        (peer_tx_last),
        .peer_tx_bad_fcs     (peer_tx_bad_fcs)
    );

    // ========================================================================
    // Scoreboard
    // ========================================================================

    integer passed = 0;
    integer failed = 0;

    task check;
        input         condition;
        input [8*56-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0d ns: %0s", $time, label);
            end
        end
    endtask

    function [7:0] payload_byte;
        input integer seed;
        input integer offset;
        begin
            payload_byte = (seed * 37 + offset * 13 + (offset >> 8)) & 8'hFF;
        end
    endfunction

    // ========================================================================
    // Frames seen by the peer
    // ========================================================================

    reg [7:0] captured      [0:16*2048-1];
    integer   captured_len  [0:15];
    reg       captured_fcs  [0:15];
    reg       captured_pre  [0:15];
    integer   captured_gap  [0:15];
    integer   frames_seen   = 0;
    integer   bytes_seen    = 0;
    reg       loss_watch    = 1'b0;

    always @(posedge peer_rx_clk) begin
        if (peer_rx_valid) begin
            if (bytes_seen < 2048)
                captured[(frames_seen % 16) * 2048 + bytes_seen] = peer_rx_byte;
            bytes_seen = bytes_seen + 1;
        end
        if (peer_rx_end) begin
            captured_len[frames_seen % 16] = peer_rx_length;
            captured_fcs[frames_seen % 16] = peer_rx_fcs_ok && !peer_rx_error;
            captured_pre[frames_seen % 16] = peer_rx_preamble_ok;
            captured_gap[frames_seen % 16] = peer_rx_gap;
            frames_seen = frames_seen + 1;
            bytes_seen  = 0;
            if (loss_watch)
                watch_frame(frames_seen - 1);
        end
    end

    function [7:0] frame_byte;
        input integer frame;
        input integer offset;
        begin
            frame_byte = captured[(frame % 16) * 2048 + offset];
        end
    endfunction

    function [15:0] frame_word;
        input integer frame;
        input integer offset;
        begin
            frame_word = {frame_byte(frame, offset), frame_byte(frame, offset + 1)};
        end
    endfunction

    function [47:0] frame_mac;
        input integer frame;
        input integer offset;
        begin
            frame_mac = {frame_word(frame, offset), frame_word(frame, offset + 2),
                         frame_word(frame, offset + 4)};
        end
    endfunction

    function [31:0] frame_ip;
        input integer frame;
        input integer offset;
        begin
            frame_ip = {frame_word(frame, offset), frame_word(frame, offset + 2)};
        end
    endfunction

    task wait_frames;
        input integer count;
        integer cycles;
        begin
            cycles = 0;
            while (frames_seen < count && cycles < 40000) begin
                @(posedge core_clk);
                cycles = cycles + 1;
            end
        end
    endtask

    // UDP frame layout, checksum, payload, padding and FCS
    task check_udp_frame;
        input integer frame;
        input integer length;
        input integer seed;
        input [15:0]  identification;
        input         poisoned;
        integer errors;
        integer i;
        integer padded;
        reg [19:0] sum;
        reg [15:0] folded;
        begin
            errors = 0;
            padded = (42 + length < 60) ? 60 : 42 + length;
            if (captured_len[frame % 16] != padded + 4) errors = errors + 1;
            if (frame_mac(frame, 0) != REMOTE_MAC) errors = errors + 1;
            if (frame_mac(frame, 6) != LOCAL_MAC) errors = errors + 1;
            if (frame_word(frame, 12) != 16'h0800) errors = errors + 1;
            if (frame_word(frame, 14) != 16'h4500) errors = errors + 1;
            if (frame_word(frame, 16) != length + 28) errors = errors + 1;
            if (frame_word(frame, 18) != identification) errors = errors + 1;
            if (frame_word(frame, 20) != 16'h4000) errors = errors + 1;
            if (frame_word(frame, 22) != 16'h4011) errors = errors + 1;
            if (frame_ip(frame, 26) != LOCAL_IP) errors = errors + 1;
            if (frame_ip(frame, 30) != REMOTE_IP) errors = errors + 1;
            if (frame_word(frame, 34) != LOCAL_UDP) errors = errors + 1;
            if (frame_word(frame, 36) != REMOTE_UDP) errors = errors + 1;
            if (frame_word(frame, 38) != length + 8) errors = errors + 1;
            if (frame_word(frame, 40) != 16'h0000) errors = errors + 1;
            if (errors != 0)
                $display("  header mismatch in frame %0d (%0d)", frame, errors);
            check(errors == 0, "UDP frame header fields");

            sum = 20'd0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + frame_word(frame, i);
            folded = sum[15:0] + sum[19:16];
            check(folded == 16'hFFFF, "IPv4 header checksum");

            errors = 0;
            for (i = 0; i < length; i = i + 1)
                if (frame_byte(frame, 42 + i) != payload_byte(seed, i))
                    errors = errors + 1;
            check(errors == 0, "UDP payload bytes");

            errors = 0;
            for (i = 42 + length; i < padded; i = i + 1)
                if (frame_byte(frame, i) != 8'h00)
                    errors = errors + 1;
            check(errors == 0, "padding bytes are zero");

            check(captured_pre[frame % 16], "preamble and SFD");
            check(captured_fcs[frame % 16] == !poisoned,
                  poisoned ? "poisoned frame has a bad FCS" : "FCS good");
        end
    endtask

    // ========================================================================
    // Core-side transmit stream
    // ========================================================================

    task send_payload;
        input integer length;
        input integer seed;
        input         poison;
        integer offset;
        integer lane;
        reg     accepted;
        begin
            offset = 0;
            while (offset < length) begin
                for (lane = 0; lane < 8; lane = lane + 1)
                    tx_data[8 * lane +: 8] <= (offset + lane < length) ?
                                              payload_byte(seed, offset + lane) : 8'h00;
                tx_valid  <= 1'b1;
                tx_first  <= offset == 0;
                tx_last   <= offset + 8 >= length;
                tx_count  <= (offset + 8 >= length) ? length - offset : 8;
                tx_poison <= poison && offset + 8 >= length;
                accepted = 1'b0;
                while (!accepted) begin
                    @(negedge core_clk);
                    accepted = tx_ready;
                    @(posedge core_clk);
                    #1;
                end
                offset = offset + 8;
            end
            tx_valid  <= 1'b0;
            tx_first  <= 1'b0;
            tx_last   <= 1'b0;
            tx_poison <= 1'b0;
        end
    endtask

    // ========================================================================
    // Frames from the peer
    // ========================================================================

    reg [7:0] peer_frame [0:2047];
    integer   peer_length;

    task put_word;
        input integer offset;
        input [15:0]  value;
        begin
            peer_frame[offset]     = value[15:8];
            peer_frame[offset + 1] = value[7:0];
        end
    endtask

    task put_mac;
        input integer offset;
        input [47:0]  value;
        begin
            put_word(offset,     value[47:32]);
            put_word(offset + 2, value[31:16]);
            put_word(offset + 4, value[15:0]);
        end
    endtask

    // records to send and to expect
    reg [7:0]  record_type   [0:63];
    reg [7:0]  record_class  [0:63];
    reg [15:0] record_conn   [0:63];
    reg [15:0] record_value  [0:63];
    reg [15:0] record_inc    [0:63];

    reg [1:0]  expect_type   [0:255];
    reg        expect_class  [0:255];
    reg [7:0]  expect_conn   [0:255];
    reg [15:0] expect_value  [0:255];
    reg [15:0] expect_inc    [0:255];
    integer    expect_head = 0;
    integer    expect_tail = 0;

    task set_record;
        input integer index;
        input [7:0]   kind;
        input [7:0]   class_value;
        input [15:0]  conn;
        input [15:0]  value;
        input [15:0]  incarnation;
        begin
            record_type[index]  = kind;
            record_class[index] = class_value;
            record_conn[index]  = conn;
            record_value[index] = value;
            record_inc[index]   = incarnation;
        end
    endtask

    task expect_record;
        input integer k;
        begin
            if (record_type[k] >= 1 && record_type[k] <= 3 && record_class[k] <= 1 &&
                record_conn[k] <= 255) begin
                expect_type[expect_tail % 256]  = record_type[k][1:0];
                expect_class[expect_tail % 256] = record_class[k][0];
                expect_conn[expect_tail % 256]  = record_conn[k][7:0];
                expect_value[expect_tail % 256] = record_value[k];
                expect_inc[expect_tail % 256]   = record_inc[k];
                expect_tail = expect_tail + 1;
            end
        end
    endtask

    task expect_records;
        input integer count;
        integer k;
        begin
            for (k = 0; k < count; k = k + 1)
                expect_record(k);
        end
    endtask

    task build_control;
        input integer count;
        input [47:0]  destination;
        input [15:0]  port;
        integer k;
        integer i;
        reg [19:0] sum;
        reg [15:0] folded;
        begin
            put_mac(0, destination);
            put_mac(6, REMOTE_MAC);
            put_word(12, 16'h0800);
            put_word(14, 16'h4500);
            put_word(16, 20 + 8 + 24 + 8 * count);
            put_word(18, 16'h1234);
            put_word(20, 16'h4000);
            put_word(22, 16'h4011);
            put_word(24, 16'h0000);
            put_word(26, REMOTE_IP[31:16]);
            put_word(28, REMOTE_IP[15:0]);
            put_word(30, LOCAL_IP[31:16]);
            put_word(32, LOCAL_IP[15:0]);
            sum = 20'd0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + {peer_frame[i], peer_frame[i + 1]};
            folded = sum[15:0] + sum[19:16];
            put_word(24, ~folded);
            put_word(34, REMOTE_UDP);
            put_word(36, port);
            put_word(38, 8 + 24 + 8 * count);
            put_word(40, 16'h0000);
            for (i = 42; i < 66; i = i + 1)
                peer_frame[i] = 8'h00;
            peer_frame[42] = 8'h01;
            peer_frame[43] = 8'h03;
            put_word(54, 8 * count);
            for (k = 0; k < count; k = k + 1) begin
                peer_frame[66 + 8 * k]     = record_type[k];
                peer_frame[66 + 8 * k + 1] = record_class[k];
                put_word(66 + 8 * k + 2, record_conn[k]);
                put_word(66 + 8 * k + 4, record_value[k]);
                put_word(66 + 8 * k + 6, record_inc[k]);
            end
            peer_length = 66 + 8 * count;
        end
    endtask

    task build_arp_request_from;
        input [47:0] asker_mac;
        input [31:0] asker_ip;
        input [31:0] target;
        integer i;
        begin
            put_mac(0, 48'hFFFFFFFFFFFF);
            put_mac(6, asker_mac);
            put_word(12, 16'h0806);
            put_word(14, 16'h0001);
            put_word(16, 16'h0800);
            put_word(18, 16'h0604);
            put_word(20, 16'h0001);
            put_mac(22, asker_mac);
            put_word(28, asker_ip[31:16]);
            put_word(30, asker_ip[15:0]);
            put_mac(32, 48'h000000000000);
            put_word(38, target[31:16]);
            put_word(40, target[15:0]);
            for (i = 42; i < 60; i = i + 1)
                peer_frame[i] = 8'h00;
            peer_length = 60;
        end
    endtask

    task build_arp_request;
        input [31:0] target;
        build_arp_request_from(ASKER_MAC, ASKER_IP, target);
    endtask

    // Run the peer transmitter as a separate process and start it from the
    // sequence, so the sequence can act while a frame is on the line. A fork
    // in the long sequence does not compile under Verilator 5.046, which
    // splits the block into several C++ functions and loses the join counter.
    reg peer_busy    = 1'b0;
    reg peer_bad_fcs = 1'b0;

    always begin : peer_transmitter
        integer offset;
        reg     accepted;

        wait (peer_busy);
        offset = 0;
        @(posedge peer_tx_clk);
        #1;
        while (offset < peer_length) begin
            peer_tx_valid   <= 1'b1;
            peer_tx_byte    <= peer_frame[offset];
            peer_tx_last    <= offset == peer_length - 1;
            peer_tx_bad_fcs <= peer_bad_fcs;
            accepted = 1'b0;
            while (!accepted) begin
                @(negedge peer_tx_clk);
                accepted = peer_tx_ready;
                @(posedge peer_tx_clk);
                #1;
            end
            offset = offset + 1;
        end
        peer_tx_valid <= 1'b0;
        peer_tx_last  <= 1'b0;

        // wait for the FCS and the gap
        repeat (20) @(posedge peer_tx_clk);
        peer_busy = 1'b0;
    end

    task peer_start;
        input bad_fcs;
        begin
            peer_bad_fcs = bad_fcs;
            peer_busy    = 1'b1;
        end
    endtask

    task peer_wait;
        wait (!peer_busy);
    endtask

    task peer_send;
        input bad_fcs;
        begin
            peer_start(bad_fcs);
            peer_wait;
        end
    endtask

    // ========================================================================
    // Control record monitor
    // ========================================================================

    integer records_seen   = 0;
    integer record_errors  = 0;
    reg     random_stall   = 1'b0;
    reg     hold_ready     = 1'b0;

    // While count_only is set, records are counted and not compared
    reg     count_only     = 1'b0;
    integer records_counted = 0;

    always @(posedge core_clk) begin
        if (ctrl_valid && ctrl_ready && count_only)
            records_counted = records_counted + 1;
        else if (ctrl_valid && ctrl_ready) begin
            records_seen = records_seen + 1;
            if (expect_head == expect_tail) begin
                record_errors = record_errors + 1;
                $display("  unexpected record type %0d conn %0d value %h", ctrl_type,
                         ctrl_conn, ctrl_value);
            end else begin
                if (ctrl_type != expect_type[expect_head % 256] ||
                    ctrl_class != expect_class[expect_head % 256] ||
                    ctrl_conn != expect_conn[expect_head % 256] ||
                    ctrl_value != expect_value[expect_head % 256] ||
                    ctrl_incarnation != expect_inc[expect_head % 256]) begin
                    record_errors = record_errors + 1;
                    $display("  record mismatch: got %0d/%0d/%0d/%h/%h", ctrl_type, ctrl_class,
                             ctrl_conn, ctrl_value, ctrl_incarnation);
                end
                if (^{ctrl_type, ctrl_class, ctrl_conn, ctrl_value, ctrl_incarnation,
                      ctrl_parity} !== 1'b0) begin
                    record_errors = record_errors + 1;
                    $display("  record parity wrong");
                end
                expect_head = expect_head + 1;
            end
        end
    end

    always @(negedge core_clk)
        ctrl_ready <= hold_ready ? 1'b0 : random_stall ? ($random & 3) != 0 : 1'b1;

    task wait_records;
        integer cycles;
        begin
            cycles = 0;
            while (expect_head != expect_tail && cycles < 4000) begin
                @(posedge core_clk);
                cycles = cycles + 1;
            end
            repeat (200) @(posedge core_clk);
        end
    endtask

    // ========================================================================
    // Event counts
    // ========================================================================

    integer event_total [0:7];
    integer event_index;
    integer corrected_total     = 0;
    integer uncorrectable_total = 0;

    initial
        for (event_index = 0; event_index < 8; event_index = event_index + 1)
            event_total[event_index] = 0;

    always @(posedge core_clk) begin
        for (event_index = 0; event_index < 8; event_index = event_index + 1)
            if (ev_counts[event_index] === 1'b1)
                event_total[event_index] = event_total[event_index] + 1;
        if (ev_ecc_corrected === 1'b1)
            corrected_total = corrected_total + 1;
        if (ev_ecc_uncorrectable === 1'b1)
            uncorrectable_total = uncorrectable_total + 1;
    end

    // ========================================================================
    // Reset watch
    // ========================================================================

    integer reset_violations = 0;

    always @(posedge core_clk)
        if (core_rst && (tx_ready !== 1'b0 || ctrl_valid !== 1'b0))
            reset_violations = reset_violations + 1;

    integer unknown_outputs = 0;

    always @(posedge core_clk)
        if (!core_rst && (^{tx_ready, ctrl_valid, ev_counts, ev_ecc_corrected,
                            ev_ecc_uncorrectable, ev_scrub_wrap} === 1'bx))
        begin
            if (unknown_outputs == 0)
                $display("  unknown output: ready %b valid %b events %b %b %b %b", tx_ready,
                         ctrl_valid, ev_counts, ev_ecc_corrected, ev_ecc_uncorrectable,
                         ev_scrub_wrap);
            unknown_outputs = unknown_outputs + 1;
        end

    // ========================================================================
    // Configuration window
    // ========================================================================

    // The held configuration must not be reloaded while the transmit window
    // is open, and a frame whose header was read with the window closed must
    // leave poisoned.
    integer window_violations = 0;
    reg     read_closed       = 1'b0;

    // The held copy is reloaded during a payload, which repairs an upset
    // before the next header reads it.
    integer payload_loads = 0;

    always @(posedge core_clk)
        if (dut.config_sync.load && !dut.config_sync.core_tx_rst && dut.transmitter.state == 3'd3)
            payload_loads = payload_loads + 1;

    always @(posedge core_clk)
        if (dut.config_sync.load && dut.config_sync.tx_open === 1'b1) begin
            if (window_violations == 0)
                $display("  held configuration reloaded in an open window at %0t", $time);
            window_violations = window_violations + 1;
        end

    // A frame that finds the transmitter idle waits at most 10 cycles for
    // the window.
    integer window_wait     = 0;
    integer window_wait_max = 0;

    always @(posedge eth_tx_clk)
        if (!eth_tx_rst && !core_rst && dut.transmitter.state == 3'd0 &&
            (dut.transmitter.arp_pending ||
             (dut.transmitter.payload_valid && dut.transmitter.payload_first)) &&
            dut.config_sync.tx_open !== 1'b1) begin
            window_wait = window_wait + 1;
            if (window_wait > window_wait_max)
                window_wait_max = window_wait;
        end else
            window_wait = 0;

    always @(posedge eth_tx_clk) begin
        if (dut.transmitter.state == 3'd0)
            read_closed <= 1'b0;
        else if ((dut.transmitter.state == 3'd1 || dut.transmitter.state == 3'd2) &&
                 dut.config_sync.tx_open !== 1'b1)
            read_closed <= 1'b1;
        if (dut.transmitter.state == 3'd5 && read_closed && !dut.transmitter.frame_poison) begin
            if (window_violations == 0)
                $display("  header read outside the window at %0t", $time);
            window_violations = window_violations + 1;
        end
    end

    // ========================================================================
    // Block RAM contents after configuration
    // ========================================================================

    // The bitstream loads every EBR with zeros, which is a valid codeword.
    // The read-only scrub reads words that were never written, so the FIFO
    // memories start from that state here instead of from unknowns.
    integer address;

    localparam RX_RECORDS = 256;

    initial
        for (address = 0; address < 512; address = address + 1) begin
            dut.tx_fifo.data_memory.memory[address] = 72'd0;
            if (address < RX_RECORDS)
                dut.rx_fifo.record_memory.memory[address] = 52'd0;
        end

    // ========================================================================
    // Loss of the board oscillator
    // ========================================================================

    // The oscillator stops, and the core and Ethernet PLLs lose lock 1 us
    // later, which resets core and eth_tx together and clears the port
    // registers. The oscillator starts again after stop_ns, the PLLs lock
    // 1 us after that, and each reset is released on its own clock. The
    // port addresses stay clear until the register bus writes them again.
    task pll_loss;
        input integer stop_ns;
        begin
            oscillator_stopped = 1'b1;
            #1000;
            core_rst       = 1'b1;
            eth_tx_rst     = 1'b1;
            cfg_local_mac  = 48'd0;
            cfg_remote_mac = 48'd0;
            cfg_local_ip   = 32'd0;
            cfg_remote_ip  = 32'd0;
            cfg_local_udp  = 16'd0;
            cfg_remote_udp = 16'd0;
            #(stop_ns - 1000);
            oscillator_stopped = 1'b0;
            #1000;
            @(posedge core_clk) #1 core_rst = 1'b0;
            @(posedge eth_tx_clk) #1 eth_tx_rst = 1'b0;
        end
    endtask

    task write_addresses;
        begin
            cfg_local_mac  = LOCAL_MAC;
            cfg_remote_mac = REMOTE_MAC;
            cfg_local_ip   = LOCAL_IP;
            cfg_remote_ip  = REMOTE_IP;
            cfg_local_udp  = LOCAL_UDP;
            cfg_remote_udp = REMOTE_UDP;
        end
    endtask

    // frames sent from first on, after a PLL loss
    integer loss_replies;
    integer loss_wrong;
    integer loss_zero;

    task frames_after_loss;
        input integer first;
        integer frame;
        begin
            loss_replies = 0;
            loss_wrong   = 0;
            loss_zero    = 0;
            for (frame = first; frame < frames_seen; frame = frame + 1) begin
                $display("  frame %0d: %0d bytes, type %h, FCS %0s, source %h, sender %h %h, target %h %h",
                         frame, captured_len[frame % 16], frame_word(frame, 12),
                         captured_fcs[frame % 16] ? "good" : "bad",
                         frame_mac(frame, 6), frame_mac(frame, 22), frame_ip(frame, 28),
                         frame_mac(frame, 32), frame_ip(frame, 38));
                if (captured_fcs[frame % 16] && frame_mac(frame, 6) == 48'd0)
                    loss_zero = loss_zero + 1;
                if (captured_fcs[frame % 16] && frame_word(frame, 12) == 16'h0806) begin
                    loss_replies = loss_replies + 1;
                    if (!(frame_mac(frame, 0) == ASKER_MAC && frame_mac(frame, 6) == LOCAL_MAC &&
                          frame_mac(frame, 22) == LOCAL_MAC && frame_ip(frame, 28) == LOCAL_IP &&
                          frame_mac(frame, 32) == ASKER_MAC && frame_ip(frame, 38) == ASKER_IP))
                        loss_wrong = loss_wrong + 1;
                end
            end
        end
    endtask

    // ========================================================================
    // Loss of the oscillator and RXC together
    // ========================================================================

    // Every frame with a good FCS that leaves while loss_watch is set is
    // sorted here. A reply to the host that asked before the loss is stale,
    // and the one reply to the later host must carry the new addresses.
    integer watch_stale;
    integer watch_zero;
    integer watch_later;
    integer watch_other;
    real    watch_later_ns;

    task watch_start;
        begin
            watch_stale = 0;
            watch_zero  = 0;
            watch_later = 0;
            watch_other = 0;
            loss_watch  = 1'b1;
        end
    endtask

    task watch_frame;
        input integer frame;
        reg arp;
        begin
            arp = frame_word(frame, 12) == 16'h0806;
            $display("  frame %0d: %0d bytes, type %h, FCS %0s, source %h, sender %h %h, target %h %h",
                     frame, captured_len[frame % 16], frame_word(frame, 12),
                     captured_fcs[frame % 16] ? "good" : "bad",
                     frame_mac(frame, 6), frame_mac(frame, 22), frame_ip(frame, 28),
                     frame_mac(frame, 32), frame_ip(frame, 38));
            if (captured_fcs[frame % 16]) begin
                if (frame_mac(frame, 6) == 48'd0 ||
                    (arp && (frame_mac(frame, 22) == 48'd0 || frame_ip(frame, 28) == 32'd0)))
                    watch_zero = watch_zero + 1;
                if (arp && frame_mac(frame, 32) == ASKER_MAC)
                    watch_stale = watch_stale + 1;
                else if (arp && captured_len[frame % 16] == 64 && frame_mac(frame, 0) == LATER_MAC &&
                         frame_mac(frame, 6) == NEW_MAC && frame_word(frame, 14) == 16'h0001 &&
                         frame_word(frame, 16) == 16'h0800 && frame_word(frame, 18) == 16'h0604 &&
                         frame_word(frame, 20) == 16'h0002 && frame_mac(frame, 22) == NEW_MAC &&
                         frame_ip(frame, 28) == NEW_IP && frame_mac(frame, 32) == LATER_MAC &&
                         frame_ip(frame, 38) == LATER_IP)
                begin
                    if (watch_later == 0)
                        watch_later_ns = $realtime;
                    watch_later = watch_later + 1;
                end
                else if (arp)
                    watch_other = watch_other + 1;
            end
        end
    endtask

    // The PLLs lose lock, which resets core and eth_tx and clears the port
    // registers. The clock monitor has declared RXC lost, so eth_rx is held
    // in reset too.
    task pll_unlock;
        begin
            core_rst       = 1'b1;
            eth_tx_rst     = 1'b1;
            eth_rx_rst     = 1'b1;
            cfg_local_mac  = 48'd0;
            cfg_remote_mac = 48'd0;
            cfg_local_ip   = 32'd0;
            cfg_remote_ip  = 32'd0;
            cfg_local_udp  = 16'd0;
            cfg_remote_udp = 16'd0;
        end
    endtask

    // The oscillator starts again, and the core PLL locks 1 us later, the
    // Ethernet PLL eth_late_ns after it. The new port addresses are written
    // 10 us after the core lock and RXC returns rxc_ns after it. The clock
    // monitor releases eth_rx once RXC has been back for 400 cycles.
    real    relock_ns;
    reg     offered_first;

    task pll_relock;
        input integer eth_late_ns;
        input integer rxc_ns;
        begin
            eth_pll_unlocked   = eth_late_ns > 0;
            oscillator_stopped = 1'b0;
            #1000;
            relock_ns = $realtime;
            @(posedge core_clk) #1 core_rst = 1'b0;
            if (eth_late_ns > 0) begin
                #(eth_late_ns);
                eth_pll_unlocked = 1'b0;
                repeat (20) @(posedge eth_tx_clk);
            end
            @(posedge eth_tx_clk) #1 eth_tx_rst = 1'b0;
            if ($realtime < relock_ns + 10000.0)
                #(relock_ns + 10000.0 - $realtime);
            cfg_local_mac  = NEW_MAC;
            cfg_remote_mac = REMOTE_MAC;
            cfg_local_ip   = NEW_IP;
            cfg_remote_ip  = REMOTE_IP;
            cfg_local_udp  = LOCAL_UDP;
            cfg_remote_udp = REMOTE_UDP;
            if ($realtime < relock_ns + rxc_ns)
                #(relock_ns + rxc_ns - $realtime);
            offered_first = dut.held_config[191:144] == NEW_MAC && dut.held_config[95:64] == NEW_IP &&
                            !dut.tx_link_rst && dut.receiver.cfg_loaded == 1'b0;
            rxc_stopped = 1'b0;
            repeat (400) @(posedge eth_rx_clk);
            #1 eth_rx_rst = 1'b0;
        end
    endtask

    // A host that knows the new address asks once the port is up again.
    // Nothing else may leave for 20 us after its reply.
    task ask_after_loss;
        begin
            repeat (200) @(posedge core_clk);
            build_arp_request_from(LATER_MAC, LATER_IP, NEW_IP);
            peer_send(1'b0);
            repeat (2000) @(posedge core_clk);
        end
    endtask

    // ========================================================================
    // Core reset while the Ethernet PLL is unlocked
    // ========================================================================

    task clear_addresses;
        begin
            cfg_local_mac  = 48'd0;
            cfg_remote_mac = 48'd0;
            cfg_local_ip   = 32'd0;
            cfg_remote_ip  = 32'd0;
            cfg_local_udp  = 16'd0;
            cfg_remote_udp = 16'd0;
        end
    endtask

    task write_new_addresses;
        begin
            cfg_local_mac  = NEW_MAC;
            cfg_remote_mac = REMOTE_MAC;
            cfg_local_ip   = NEW_IP;
            cfg_remote_ip  = REMOTE_IP;
            cfg_local_udp  = LOCAL_UDP;
            cfg_remote_udp = REMOTE_UDP;
        end
    endtask

    // A core reset alone, which clears the port registers
    task core_reset_alone;
        input integer cycles;
        begin
            @(posedge core_clk) #1;
            core_rst = 1'b1;
            clear_addresses;
            repeat (cycles) @(posedge core_clk);
            #1 core_rst = 1'b0;
        end
    endtask

    // The Ethernet PLL loses lock, and eth_tx is held in reset 1 us after
    // its clocks stop.
    task eth_pll_unlock;
        begin
            eth_pll_unlocked = 1'b1;
            #1000;
            eth_tx_rst = 1'b1;
        end
    endtask

    real eth_start_ns;

    // addresses that the receiver compares
    wire [95:0] receiver_addresses = {dut.receiver.cfg_local_mac, dut.receiver.cfg_local_ip,
                                      dut.receiver.cfg_local_udp};

    task eth_pll_lock;
        begin
            eth_pll_unlocked = 1'b0;
            eth_start_ns     = $realtime;
            repeat (20) @(posedge eth_tx_clk);
            #1 eth_tx_rst = 1'b0;
        end
    endtask

    // The receiver holds the new addresses, then an ARP request for NEW_IP
    // arrives while eth_tx has no clock. Its count must step there.
    task ask_with_eth_tx_stopped;
        input [47:0] asker_mac;
        input [31:0] asker_ip;
        integer   cycles;
        reg [2:0] count_before;
        begin
            cycles = 0;
            while (!(dut.receiver.cfg_loaded === 1'b1 &&
                     receiver_addresses === {NEW_MAC, NEW_IP, LOCAL_UDP}) && cycles < 2000) begin
                @(posedge core_clk) #1;
                cycles = cycles + 1;
            end
            check(cycles < 2000 && !eth_tx_clk_run, "new addresses offered to the receiver, eth_tx stopped");
            repeat (200) @(posedge core_clk);
            count_before = dut.arp_sync.request;
            build_arp_request_from(asker_mac, asker_ip, NEW_IP);
            peer_send(1'b0);
            repeat (50) @(posedge core_clk);
            check(!eth_tx_clk_run && ^dut.arp_sync.request && dut.arp_sync.request != count_before,
                  "request for NEW_IP matched with eth_tx stopped");
        end
    endtask

    // An ARP request that fills a long frame, so that a short core reset
    // and the offer of the addresses after it fit inside the frame
    task build_long_arp_request;
        input [31:0]  target;
        input integer length;
        integer i;
        begin
            build_arp_request(target);
            for (i = 60; i < length; i = i + 1)
                peer_frame[i] = 8'h00;
            peer_length = length;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    integer base;
    integer saved;
    integer saved_fcs;
    integer saved_dropped;
    integer saved_sent;
    integer saved_errors;
    integer k;
    integer good_after;

    // ARP request once the first of two queued data frames is on the line
    reg arp_in_gap = 1'b0;

    always begin : arp_request_in_gap
        wait (arp_in_gap);
        wait (frames_seen == base && bytes_seen > 100);
        build_arp_request(LOCAL_IP);
        peer_send(1'b0);
        arp_in_gap = 1'b0;
    end

    initial begin
        repeat (5) @(posedge core_clk);
        @(posedge core_clk) #1 core_rst = 1'b0;
        @(posedge eth_tx_clk) #1 eth_tx_rst = 1'b0;
        @(posedge eth_rx_clk) #1 eth_rx_rst = 1'b0;
        repeat (40) @(posedge core_clk);

        // --------------------------------------------------------------------
        // UDP transmit
        // --------------------------------------------------------------------

        base = frames_seen;
        saved_sent = event_total[0];
        send_payload(100, 1, 1'b0);
        send_payload(5, 2, 1'b0);
        send_payload(18, 3, 1'b0);
        send_payload(1048, 4, 1'b0);
        wait_frames(base + 4);
        check(frames_seen == base + 4, "four UDP frames sent");
        check_udp_frame(base,     100,  1, 16'd0, 1'b0);
        check_udp_frame(base + 1, 5,    2, 16'd1, 1'b0);
        check_udp_frame(base + 2, 18,   3, 16'd2, 1'b0);
        check_udp_frame(base + 3, 1048, 4, 16'd3, 1'b0);
        check(captured_len[(base + 1) % 16] == 64, "short frame padded to 64 bytes");
        check(captured_gap[(base + 1) % 16] >= 12 && captured_gap[(base + 2) % 16] >= 12 &&
              captured_gap[(base + 3) % 16] >= 12, "inter-frame gap of 12 bytes");
        repeat (100) @(posedge core_clk);
        check(event_total[0] == saved_sent + 4, "frames-sent events");

        // poisoned frame, then a clean one
        base = frames_seen;
        send_payload(64, 5, 1'b1);
        send_payload(40, 6, 1'b0);
        wait_frames(base + 2);
        check(frames_seen == base + 2, "poisoned and clean frame sent");
        check_udp_frame(base,     64, 5, 16'd4, 1'b1);
        check_udp_frame(base + 1, 40, 6, 16'd5, 1'b0);

        // --------------------------------------------------------------------
        // Control frames
        // --------------------------------------------------------------------

        random_stall = 1'b1;
        set_record(0, 8'd1, 8'd0, 16'd7,   16'h0102, 16'hA001);
        set_record(1, 8'd2, 8'd1, 16'd200, 16'h8000, 16'hA002);
        set_record(2, 8'd3, 8'd1, 16'd255, 16'hFFFF, 16'h0000);
        build_control(3, LOCAL_MAC, LOCAL_UDP);
        expect_records(3);
        saved = records_seen;
        peer_send(1'b0);
        wait_records;
        check(records_seen == saved + 3 && record_errors == 0, "three control records and parity");

        // bad FCS: nothing delivered
        saved_fcs = event_total[3];
        set_record(0, 8'd1, 8'd1, 16'd9, 16'h1111, 16'h2222);
        build_control(1, LOCAL_MAC, LOCAL_UDP);
        saved = records_seen;
        peer_send(1'b1);
        repeat (300) @(posedge core_clk);
        check(records_seen == saved && record_errors == 0, "bad FCS frame dropped");
        check(event_total[3] == saved_fcs + 1, "FCS error counted");

        // wrong address, wrong port: nothing delivered
        build_control(1, 48'h02005E0000FF, LOCAL_UDP);
        peer_send(1'b0);
        build_control(1, LOCAL_MAC, LOCAL_UDP + 16'd1);
        peer_send(1'b0);
        repeat (300) @(posedge core_clk);
        check(records_seen == saved && record_errors == 0, "foreign frames dropped");

        // bad IPv4 header checksum, odd and even byte lane: nothing delivered
        saved_dropped = event_total[5];
        build_control(1, LOCAL_MAC, LOCAL_UDP);
        peer_frame[25] = peer_frame[25] ^ 8'h01;
        peer_send(1'b0);
        build_control(1, LOCAL_MAC, LOCAL_UDP);
        peer_frame[24] = peer_frame[24] ^ 8'h80;
        peer_send(1'b0);
        repeat (300) @(posedge core_clk);
        check(records_seen == saved && record_errors == 0, "bad IPv4 checksum dropped");
        check(event_total[5] == saved_dropped + 2, "bad IPv4 checksum counted as dropped");

        // a bad record is dropped alone
        set_record(0, 8'd1, 8'd0, 16'd1,   16'h0010, 16'h0001);
        set_record(1, 8'd4, 8'd0, 16'd2,   16'h0020, 16'h0001);
        set_record(2, 8'd2, 8'd0, 16'd256, 16'h0030, 16'h0001);
        set_record(3, 8'd3, 8'd0, 16'd3,   16'h0040, 16'h0001);
        for (k = 4; k < 64; k = k + 1)
            set_record(k, 8'd1 + k % 3, k % 2, k, 16'h1000 + k, 16'h0100 + k);
        build_control(64, LOCAL_MAC, LOCAL_UDP);
        expect_records(64);
        saved = records_seen;
        peer_send(1'b0);
        wait_records;
        check(records_seen == saved + 62 && record_errors == 0, "64 records, two malformed dropped");
        random_stall = 1'b0;

        // upsets in records that wait in the receive FIFO
        for (k = 0; k < 10; k = k + 1)
            set_record(k, 8'd1, 8'd1, 16'd60 + k, 16'h6000 + k, 16'h0060 + k);
        build_control(10, LOCAL_MAC, LOCAL_UDP);
        for (k = 0; k < 10; k = k + 1)
            if (k != 7)
                expect_record(k);
        saved      = records_seen;
        saved_fcs  = event_total[7];
        good_after = uncorrectable_total;
        base       = corrected_total;
        address    = dut.rx_fifo.wr_pointer[8:0];
        hold_ready = 1'b1;
        peer_send(1'b0);
        repeat (100) @(posedge core_clk);
        dut.rx_fifo.record_memory.memory[(address + 7) % RX_RECORDS] =
            dut.rx_fifo.record_memory.memory[(address + 7) % RX_RECORDS] ^ 52'h0000000000003;
        dut.rx_fifo.record_memory.memory[(address + 8) % RX_RECORDS] =
            dut.rx_fifo.record_memory.memory[(address + 8) % RX_RECORDS] ^ 52'h0000000000400;
        #1 hold_ready = 1'b0;
        wait_records;
        check(records_seen == saved + 9 && record_errors == 0, "double error drops one record");
        check(event_total[7] == saved_fcs + 1, "dropped record counted");
        check(uncorrectable_total > good_after, "uncorrectable error reported");
        check(corrected_total > base, "single error corrected and reported");
        dut.rx_fifo.record_memory.memory[(address + 7) % RX_RECORDS] =
            dut.rx_fifo.record_memory.memory[(address + 7) % RX_RECORDS] ^ 52'h0000000000003;
        dut.rx_fifo.record_memory.memory[(address + 8) % RX_RECORDS] =
            dut.rx_fifo.record_memory.memory[(address + 8) % RX_RECORDS] ^ 52'h0000000000400;

        expect_head  = expect_tail;
        saved_errors = record_errors;

        // Double errors in two words of one frame, the first held in the FIFO
        // output while the core stalls and the second streaming, one of them
        // in the check bits alone. Each costs its own record.
        for (k = 0; k < 10; k = k + 1)
            set_record(k, 8'd2, 8'd0, 16'd70 + k, 16'h7000 + k, 16'h0070 + k);
        build_control(10, LOCAL_MAC, LOCAL_UDP);
        for (k = 0; k < 10; k = k + 1)
            if (k != 1 && k != 4)
                expect_record(k);
        saved      = records_seen;
        saved_fcs  = event_total[7];
        good_after = uncorrectable_total;
        address    = dut.rx_fifo.wr_pointer[8:0];
        hold_ready = 1'b1;
        peer_start(1'b0);
        wait (dut.rx_fifo.wr_pointer[8:0] == (address + 5) % 512);
        dut.rx_fifo.record_memory.memory[(address + 1) % RX_RECORDS] =
            dut.rx_fifo.record_memory.memory[(address + 1) % RX_RECORDS] ^ 52'h0001000000010;
        dut.rx_fifo.record_memory.memory[(address + 4) % RX_RECORDS] =
            dut.rx_fifo.record_memory.memory[(address + 4) % RX_RECORDS] ^ 52'h6000000000000;
        peer_wait;
        repeat (300) @(posedge core_clk);
        #1 hold_ready = 1'b0;
        wait_records;
        check(records_seen == saved + 8 && record_errors == saved_errors,
              "double errors drop their own records alone");
        check(event_total[7] == saved_fcs + 2, "two dropped records counted");
        check(uncorrectable_total >= good_after + 2, "double errors reported");
        dut.rx_fifo.record_memory.memory[(address + 1) % RX_RECORDS] =
            dut.rx_fifo.record_memory.memory[(address + 1) % RX_RECORDS] ^ 52'h0001000000010;
        dut.rx_fifo.record_memory.memory[(address + 4) % RX_RECORDS] =
            dut.rx_fifo.record_memory.memory[(address + 4) % RX_RECORDS] ^ 52'h6000000000000;

        expect_head  = expect_tail;
        saved_errors = record_errors;

        // A scrub word with a double error passes the decoder while a good
        // record waits in the FIFO output. The core takes the record in the
        // cycle of the error pulse, and the record is kept.
        for (k = 0; k < 4; k = k + 1)
            set_record(k, 8'd1, 8'd0, 16'd80 + k, 16'h8000 + k, 16'h0080 + k);
        build_control(4, LOCAL_MAC, LOCAL_UDP);
        expect_records(4);
        saved      = records_seen;
        saved_fcs  = event_total[7];
        hold_ready = 1'b1;
        peer_send(1'b0);
        repeat (50) @(posedge core_clk);
        address = (dut.rx_fifo.scrub_address + 1) % RX_RECORDS;
        dut.rx_fifo.record_memory.memory[address] =
            dut.rx_fifo.record_memory.memory[address] ^ 52'h0000000000300;
        k = 0;
        while (!(dut.rx_fifo_uncorrectable && dut.rx_fifo_valid && !dut.rx_fifo_ready) && k < 1000) begin
            @(posedge core_clk) #1;
            k = k + 1;
        end
        hold_ready = 1'b0;
        check(k < 1000, "scrub double error seen during a stall");
        dut.rx_fifo.record_memory.memory[address] =
            dut.rx_fifo.record_memory.memory[address] ^ 52'h0000000000300;
        wait_records;
        check(records_seen == saved + 4 && record_errors == saved_errors,
              "scrub double error drops no record");
        check(event_total[7] == saved_fcs, "no record counted as dropped");

        expect_head  = expect_tail;
        saved_errors = record_errors;

        // Upsets in the receiver's packed and held records are caught by the
        // record parity, and each costs its own record.
        for (k = 0; k < 10; k = k + 1)
            set_record(k, 8'd3, 8'd1, 16'd90 + k, 16'h9000 + k, 16'h0090 + k);
        build_control(10, LOCAL_MAC, LOCAL_UDP);
        for (k = 0; k < 10; k = k + 1)
            if (k != 3 && k != 6)
                expect_record(k);
        saved      = records_seen;
        saved_fcs  = event_total[7];
        good_after = uncorrectable_total;
        peer_start(1'b0);
        for (k = 0; k < 4; k = k + 1)
            @(posedge dut.receiver.packed_strobe);
        @(negedge eth_rx_clk);
        dut.receiver.packed_record[20] = !dut.receiver.packed_record[20];
        for (k = 4; k < 7; k = k + 1)
            @(posedge dut.receiver.packed_strobe);
        @(negedge eth_rx_clk);
        @(negedge eth_rx_clk);
        dut.receiver.held_word[36] = !dut.receiver.held_word[36];
        peer_wait;
        wait_records;
        check(records_seen == saved + 8 && record_errors == saved_errors,
              "receiver upsets drop their own records alone");
        check(event_total[7] == saved_fcs + 2, "records with bad parity counted");
        check(uncorrectable_total == good_after + 2, "parity errors reported once");

        expect_head  = expect_tail;
        saved_errors = record_errors;

        // Double errors in two records that wait behind a stalled output,
        // where scrub reads displace them from the read pipeline and they
        // are read again. Each is dropped, counted and reported once.
        for (k = 0; k < 6; k = k + 1)
            set_record(k, 8'd1, 8'd1, 16'd100 + k, 16'hA000 + k, 16'h00A0 + k);
        build_control(6, LOCAL_MAC, LOCAL_UDP);
        for (k = 0; k < 6; k = k + 1)
            if (k != 2 && k != 3)
                expect_record(k);
        saved      = records_seen;
        saved_fcs  = event_total[7];
        good_after = uncorrectable_total;
        address    = dut.rx_fifo.wr_pointer[8:0];
        hold_ready = 1'b1;
        peer_start(1'b0);
        wait (dut.rx_fifo.wr_pointer[8:0] == (address + 5) % 512);
        dut.rx_fifo.record_memory.memory[(address + 2) % RX_RECORDS] =
            dut.rx_fifo.record_memory.memory[(address + 2) % RX_RECORDS] ^ 52'h0000000050000;
        dut.rx_fifo.record_memory.memory[(address + 3) % RX_RECORDS] =
            dut.rx_fifo.record_memory.memory[(address + 3) % RX_RECORDS] ^ 52'h0100000000001;
        peer_wait;
        repeat (400) @(posedge core_clk);
        #1 hold_ready = 1'b0;
        wait_records;
        check(records_seen == saved + 4 && record_errors == saved_errors,
              "double errors behind a stalled output drop their own records");
        check(event_total[7] == saved_fcs + 2, "records displaced by scrub reads counted once");
        check(uncorrectable_total == good_after + 2, "displaced double errors reported once each");
        dut.rx_fifo.record_memory.memory[(address + 2) % RX_RECORDS] =
            dut.rx_fifo.record_memory.memory[(address + 2) % RX_RECORDS] ^ 52'h0000000050000;
        dut.rx_fifo.record_memory.memory[(address + 3) % RX_RECORDS] =
            dut.rx_fifo.record_memory.memory[(address + 3) % RX_RECORDS] ^ 52'h0100000000001;

        // --------------------------------------------------------------------
        // ARP
        // --------------------------------------------------------------------

        base = frames_seen;
        build_arp_request(LOCAL_IP);
        peer_send(1'b0);
        wait_frames(base + 1);
        check(frames_seen == base + 1, "ARP reply sent");
        check(captured_len[base % 16] == 64 && captured_fcs[base % 16], "ARP reply length and FCS");
        check(frame_mac(base, 0) == ASKER_MAC && frame_mac(base, 6) == LOCAL_MAC &&
              frame_word(base, 12) == 16'h0806, "ARP reply Ethernet header");
        check(frame_word(base, 14) == 16'h0001 && frame_word(base, 16) == 16'h0800 &&
              frame_word(base, 18) == 16'h0604 && frame_word(base, 20) == 16'h0002,
              "ARP reply operation fields");
        check(frame_mac(base, 22) == LOCAL_MAC && frame_ip(base, 28) == LOCAL_IP &&
              frame_mac(base, 32) == ASKER_MAC && frame_ip(base, 38) == ASKER_IP,
              "ARP reply addresses");

        // request for another address is ignored
        build_arp_request(LOCAL_IP + 32'd1);
        peer_send(1'b0);
        repeat (400) @(posedge core_clk);
        check(frames_seen == base + 1, "ARP for another address ignored");

        // a reply goes between two queued data frames
        base = frames_seen;
        arp_in_gap = 1'b1;
        send_payload(400, 7, 1'b0);
        send_payload(400, 8, 1'b0);
        wait (!arp_in_gap);
        wait_frames(base + 3);
        check(frames_seen == base + 3, "two data frames and an ARP reply");
        check_udp_frame(base, 400, 7, 16'd6, 1'b0);
        check(frame_word(base + 1, 12) == 16'h0806 && captured_fcs[(base + 1) % 16],
              "ARP reply ahead of the next data frame");
        check_udp_frame(base + 2, 400, 8, 16'd7, 1'b0);


        // --------------------------------------------------------------------
        // Reset of eth_rx alone
        // --------------------------------------------------------------------

        set_record(0, 8'd1, 8'd0, 16'd40, 16'h4000, 16'h0040);
        set_record(1, 8'd1, 8'd1, 16'd41, 16'h4100, 16'h0041);
        set_record(2, 8'd2, 8'd0, 16'd42, 16'h4200, 16'h0042);
        set_record(3, 8'd3, 8'd1, 16'd43, 16'h4300, 16'h0043);
        build_control(4, LOCAL_MAC, LOCAL_UDP);
        saved = records_seen;
        peer_start(1'b0);
        repeat (80) @(posedge eth_rx_clk);
        #1 eth_rx_rst = 1'b1;
        repeat (6) @(posedge eth_rx_clk);
        #1 eth_rx_rst = 1'b0;
        peer_wait;
        repeat (300) @(posedge core_clk);
        check(records_seen == saved && record_errors == 0, "frame cut by eth_rx reset dropped");

        // frame whose preamble starts in the first cycle after the reset
        @(posedge eth_rx_clk) #1 eth_rx_rst = 1'b1;
        repeat (10) @(posedge eth_rx_clk);
        expect_records(4);
        peer_start(1'b0);
        @(posedge peer_tx_clk);
        @(posedge peer_tx_clk);
        @(posedge eth_rx_clk) #1 eth_rx_rst = 1'b0;
        peer_wait;
        wait_records;
        check(records_seen == saved + 4 && record_errors == 0,
              "frame in first cycle after eth_rx reset received");

        // Records committed and waiting in the receive FIFO are lost with a
        // reset of eth_rx alone and none leaves twice. The record already
        // held in the MAC output still leaves.
        for (k = 0; k < 6; k = k + 1)
            set_record(k, 8'd2, 8'd1, 16'd110 + k, 16'hB000 + k, 16'h00B0 + k);
        build_control(6, LOCAL_MAC, LOCAL_UDP);
        expect_record(0);
        saved      = records_seen;
        hold_ready = 1'b1;
        peer_send(1'b0);
        repeat (100) @(posedge core_clk);
        @(posedge eth_rx_clk) #1 eth_rx_rst = 1'b1;
        repeat (6) @(posedge eth_rx_clk);
        #1 eth_rx_rst = 1'b0;
        repeat (50) @(posedge core_clk);
        #1 hold_ready = 1'b0;
        wait_records;
        check(records_seen == saved + 1 && record_errors == 0,
              "records waiting in the FIFO lost with an eth_rx reset, none repeated");

        for (k = 0; k < 3; k = k + 1)
            set_record(k, 8'd1, 8'd0, 16'd116 + k, 16'hB600 + k, 16'h00B6 + k);
        build_control(3, LOCAL_MAC, LOCAL_UDP);
        expect_records(3);
        peer_send(1'b0);
        wait_records;
        check(records_seen == saved + 4 && record_errors == 0,
              "control frame after an eth_rx reset with records waiting");

        // --------------------------------------------------------------------
        // Reset of core alone
        // --------------------------------------------------------------------

        base = frames_seen;
        set_record(0, 8'd1, 8'd0, 16'd50, 16'h5000, 16'h0050);
        build_control(1, LOCAL_MAC, LOCAL_UDP);
        saved = records_seen;
        send_payload(600, 9, 1'b0);
        send_payload(300, 10, 1'b0);
        wait (bytes_seen > 200);
        peer_start(1'b0);
        repeat (20) @(posedge core_clk);
        #1 core_rst = 1'b1;
        repeat (150) @(posedge core_clk);
        #1 core_rst = 1'b0;
        send_payload(200, 11, 1'b0);
        peer_wait;
        wait_frames(base + 2);
        repeat (300) @(posedge core_clk);
        check(frames_seen == base + 2, "cut frame and new frame after core reset");
        check(!captured_fcs[base % 16], "frame cut by core reset has a bad FCS");
        check_udp_frame(base + 1, 200, 11, 16'd9, 1'b0);
        check(records_seen == saved && record_errors == 0, "control frame during core reset dropped");
        check(reset_violations == 0, "no ready or valid during core reset");

        // An ARP reply whose header is cut by a core reset is poisoned,
        // because the held addresses are reloaded under it.
        base = frames_seen;
        build_arp_request(LOCAL_IP);
        peer_send(1'b0);
        wait (dut.transmitter.state == 3'd2 && dut.transmitter.count == 6'd8);
        @(posedge core_clk) #1 core_rst = 1'b1;
        repeat (10) @(posedge core_clk);
        #1 core_rst = 1'b0;
        wait_frames(base + 1);
        repeat (300) @(posedge core_clk);
        check(frames_seen == base + 1 && frame_word(base, 12) == 16'h0806 &&
              !captured_fcs[base % 16], "ARP reply cut by a core reset poisoned");

        set_record(0, 8'd2, 8'd1, 16'd51, 16'h5100, 16'h0051);
        build_control(1, LOCAL_MAC, LOCAL_UDP);
        expect_records(1);
        peer_send(1'b0);
        wait_records;
        check(records_seen == saved + 1 && record_errors == 0, "control frame after core reset");

        // Records waiting in the receive FIFO and in the MAC output are lost
        // with a reset of core alone, and none leaves twice.
        for (k = 0; k < 6; k = k + 1)
            set_record(k, 8'd3, 8'd0, 16'd120 + k, 16'hC000 + k, 16'h00C0 + k);
        build_control(6, LOCAL_MAC, LOCAL_UDP);
        saved      = records_seen;
        hold_ready = 1'b1;
        peer_send(1'b0);
        repeat (100) @(posedge core_clk);
        #1 core_rst = 1'b1;
        repeat (20) @(posedge core_clk);
        #1 core_rst = 1'b0;
        hold_ready = 1'b0;
        repeat (300) @(posedge core_clk);
        check(records_seen == saved && record_errors == 0,
              "records waiting lost with a core reset, none repeated");

        // A short core reset inside a long control frame drops the whole
        // frame, and the next frame arrives whole.
        for (k = 0; k < 40; k = k + 1)
            set_record(k, 8'd1, 8'd1, 16'd130 + k, 16'hD000 + k, 16'h00D0 + k);
        build_control(40, LOCAL_MAC, LOCAL_UDP);
        address = dut.rx_fifo.wr_pointer[8:0];
        peer_start(1'b0);
        wait (dut.rx_fifo.wr_pointer[8:0] == (address + 10) % 512);
        @(posedge core_clk) #1 core_rst = 1'b1;
        repeat (10) @(posedge core_clk);
        #1 core_rst = 1'b0;
        peer_wait;
        repeat (300) @(posedge core_clk);
        check(records_seen == saved && record_errors == 0,
              "frame cut by a short core reset dropped whole");

        for (k = 0; k < 5; k = k + 1)
            set_record(k, 8'd2, 8'd0, 16'd170 + k, 16'hE000 + k, 16'h00E0 + k);
        build_control(5, LOCAL_MAC, LOCAL_UDP);
        expect_records(5);
        peer_send(1'b0);
        wait_records;
        check(records_seen == saved + 5 && record_errors == 0,
              "control frame after a core reset inside a frame");

        // --------------------------------------------------------------------
        // Reset of eth_tx alone
        // --------------------------------------------------------------------

        base = frames_seen;
        send_payload(600, 12, 1'b0);
        wait (bytes_seen > 300);
        @(posedge eth_tx_clk) #1 eth_tx_rst = 1'b1;
        repeat (20) @(posedge eth_tx_clk);
        #1 eth_tx_rst = 1'b0;
        @(posedge core_clk) #1;
        send_payload(120, 13, 1'b0);
        wait_frames(base + 2);
        check(frames_seen == base + 2, "cut frame and new frame after eth_tx reset");
        check(!captured_fcs[base % 16], "frame cut by eth_tx reset has a bad FCS");
        check_udp_frame(base + 1, 120, 13, 16'd0, 1'b0);

        // --------------------------------------------------------------------
        // Double error in a queued transmit frame
        // --------------------------------------------------------------------

        base = frames_seen;
        send_payload(1048, 14, 1'b0);
        address = dut.tx_fifo.wr_pointer[8:0];
        send_payload(100, 15, 1'b0);
        wait (bytes_seen > 200);
        dut.tx_fifo.data_memory.memory[(address + 3) % 512] =
            dut.tx_fifo.data_memory.memory[(address + 3) % 512] ^ 72'h000000000000110000;
        wait_frames(base + 2);
        check(frames_seen == base + 2, "frames around a transmit upset sent");
        check_udp_frame(base, 1048, 14, 16'd1, 1'b0);
        check(captured_len[(base + 1) % 16] == 146 && !captured_fcs[(base + 1) % 16],
              "double error in transmit FIFO poisons FCS");

        // --------------------------------------------------------------------
        // ARP request while a reply waits
        // --------------------------------------------------------------------

        base = frames_seen;
        saved_dropped = event_total[5];
        send_payload(1048, 16, 1'b0);
        wait (bytes_seen > 100);
        build_arp_request(LOCAL_IP);
        peer_send(1'b0);
        peer_send(1'b0);
        wait_frames(base + 2);
        repeat (400) @(posedge core_clk);
        check(frames_seen == base + 2 && frame_word(base + 1, 12) == 16'h0806 &&
              frame_mac(base + 1, 32) == ASKER_MAC && frame_ip(base + 1, 38) == ASKER_IP,
              "one ARP reply for two requests");
        check(event_total[5] == saved_dropped + 1, "ARP request during a waiting reply counted as dropped");

        // --------------------------------------------------------------------
        // Burst of control frames while the engine is busy
        // --------------------------------------------------------------------

        // Control records rank above new packets in the engine at 55 cycles
        // each, with 80% of the cycles left by the scrub slots, so the
        // records that the MAC holds must take no longer than the 207 us
        // that staging covers at full rate, which is 270 records.
        random_stall = 1'b0;
        hold_ready   = 1'b1;
        count_only   = 1'b1;
        records_counted = 0;
        for (k = 0; k < 64; k = k + 1)
            set_record(k, 8'd2, 8'd1, k, 16'h5000 + k, 16'h0050);
        for (base = 0; base < 6; base = base + 1) begin
            build_control(64, LOCAL_MAC, LOCAL_UDP);
            peer_send(1'b0);
        end
        repeat (50) @(posedge core_clk);
        hold_ready = 1'b0;
        repeat (1000) @(posedge core_clk);
        count_only = 1'b0;
        $display("control burst: %0d records of six 64-record frames held for the engine", records_counted);
        check(records_counted <= 270, "control burst held within the staging cover");

        // --------------------------------------------------------------------
        // Upset of ctrl_valid after a frame with a bad FCS
        // --------------------------------------------------------------------

        // The records of a rejected frame stay in the receive FIFO RAM, and
        // the scrub reads them. An upset that sets ctrl_valid on an idle
        // port may repeat the last accepted record but must never offer one
        // of them.
        random_stall = 1'b0;
        set_record(0, 8'd1, 8'd0, 16'd40, 16'h4000, 16'h0040);
        build_control(1, LOCAL_MAC, LOCAL_UDP);
        expect_records(1);
        peer_send(1'b0);
        wait_records;
        for (k = 0; k < 4; k = k + 1)
            set_record(k, 8'd1, 8'd0, 16'd77, 16'hBAD0 + k, 16'h0077);
        build_control(4, LOCAL_MAC, LOCAL_UDP);
        address = dut.rx_fifo.wr_pointer[8:0];
        peer_send(1'b1);
        wait (dut.rx_fifo.scrub_address == (address + 2) % RX_RECORDS);
        repeat (5) @(posedge core_clk);
        set_record(0, 8'd1, 8'd0, 16'd40, 16'h4000, 16'h0040);
        expect_records(1);
        saved        = records_seen;
        saved_errors = record_errors;
        @(negedge core_clk);
        dut.ctrl_valid = 1'b1;
        repeat (20) @(posedge core_clk);
        $display("ctrl_valid upset: %0d records offered, conn %0d value %h", records_seen - saved,
                 ctrl_conn, ctrl_value);
        check(records_seen == saved + 1 && record_errors == saved_errors,
              "ctrl_valid upset repeats only an accepted record");

        // --------------------------------------------------------------------
        // ARP request and a PLL loss
        // --------------------------------------------------------------------

        // The reply is on the wire when the oscillator stops. It leaves cut,
        // and is not sent again.
        repeat (200) @(posedge core_clk);
        base = frames_seen;
        build_arp_request(LOCAL_IP);
        peer_send(1'b0);
        wait (frames_seen == base && bytes_seen > 24);
        pll_loss(5000);
        repeat (900) @(posedge core_clk);
        write_addresses;
        repeat (1800) @(posedge core_clk);
        $display("ARP reply cut by a PLL loss:");
        frames_after_loss(base);
        check(frames_seen > base && !captured_fcs[base % 16], "ARP reply cut by a PLL loss has a bad FCS");
        check(loss_replies == 0, "ARP reply cut by a PLL loss not sent again");
        check(loss_zero == 0, "no frame with a zero source address after a PLL loss");

        // The request has ended and waits behind a data frame when the
        // oscillator stops, 1.2 us later. A reply after the PLLs lock again
        // carries the addresses that the request asked for.
        repeat (200) @(posedge core_clk);
        base = frames_seen;
        send_payload(1048, 17, 1'b0);
        wait (bytes_seen > 100);
        build_arp_request(LOCAL_IP);
        peer_send(1'b0);
        #1000;
        check(frames_seen == base && dut.arp_pending && !dut.transmitter.frame_arp,
              "ARP reply waits behind a data frame at the PLL loss");
        pll_loss(12000);
        repeat (900) @(posedge core_clk);
        write_addresses;
        repeat (1800) @(posedge core_clk);
        $display("ARP request waiting at a PLL loss:");
        frames_after_loss(base);
        check(loss_replies <= 1 && loss_wrong == 0, "ARP reply after a PLL loss carries the asked addresses");
        check(loss_zero == 0, "no frame with a zero source address after a PLL loss");

        // --------------------------------------------------------------------
        // ARP request and a PLL loss with RXC stopped
        // --------------------------------------------------------------------

        // The reply is on the wire when the oscillator and RXC stop together.
        // eth_tx and its resets come back first, the new addresses are
        // offered, and RXC returns last.
        repeat (200) @(posedge core_clk);
        watch_start;
        build_arp_request(LOCAL_IP);
        peer_start(1'b0);
        k = 0;
        while (!(dut.transmitter.frame_arp && dut.transmitter.state == 3'd2 && dut.transmitter.count == 6'd8) &&
               k < 2000) begin
            @(posedge eth_tx_clk) #1;
            k = k + 1;
        end
        $display("ARP reply on the wire, oscillator and RXC stopped:");
        check(dut.transmitter.frame_arp && dut.transmitter.state != 3'd0 && dut.transmitter.state != 3'd6,
              "ARP reply on the wire at the stop");
        oscillator_stopped = 1'b1;
        rxc_stopped        = 1'b1;
        peer_wait;
        #1000;
        pll_unlock;
        #4000;
        pll_relock(0, 20000);
        check(offered_first, "new addresses offered before RXC returns");
        ask_after_loss;
        loss_watch = 1'b0;
        check(watch_stale == 0, "no ARP reply to a request from before the PLL loss");
        check(watch_zero == 0, "no frame with a zero source or sender after the loss");
        check(watch_later == 1 && watch_other == 0, "request after the loss answered once, new addresses");

        // The request has ended and its reply waits behind a data frame when
        // the oscillator and RXC stop.
        write_addresses;
        repeat (200) @(posedge core_clk);
        watch_start;
        send_payload(1048, 18, 1'b0);
        wait (bytes_seen > 100);
        build_arp_request(LOCAL_IP);
        peer_start(1'b0);
        k = 0;
        while (!dut.arp_pending && k < 2000) begin
            @(posedge eth_tx_clk) #1;
            k = k + 1;
        end
        $display("ARP reply waiting behind a data frame, oscillator and RXC stopped:");
        check(dut.arp_pending && !dut.transmitter.frame_arp && dut.transmitter.state != 3'd0,
              "ARP reply waits behind a data frame at the stop");
        oscillator_stopped = 1'b1;
        rxc_stopped        = 1'b1;
        peer_wait;
        #1000;
        pll_unlock;
        #11000;
        pll_relock(0, 15000);
        check(offered_first, "new addresses offered before RXC returns");
        ask_after_loss;
        loss_watch = 1'b0;
        check(watch_stale == 0, "no ARP reply to a request from before the PLL loss");
        check(watch_zero == 0, "no frame with a zero source or sender after the loss");
        check(watch_later == 1 && watch_other == 0, "request after the loss answered once, new addresses");

        // The oscillator stops while the request arrives, so the count steps
        // after the eth_tx clock has stopped, and RXC stops before the PLLs
        // lose lock. The core PLL locks 2 us before the Ethernet PLL, so the
        // core reset ends while eth_tx has no clock and the count reaches
        // the transmitter only as the clock returns.
        write_addresses;
        repeat (200) @(posedge core_clk);
        watch_start;
        saved = dut.arp_sync.request;
        build_arp_request(LOCAL_IP);
        peer_start(1'b0);
        wait (phy.line_dv);
        #300;
        oscillator_stopped = 1'b1;
        k = 0;
        while (dut.arp_sync.request == saved[2:0] && k < 200) begin
            @(posedge eth_rx_clk);
            k = k + 1;
        end
        rxc_stopped = 1'b1;
        peer_wait;
        $display("ARP request matched after the eth_tx clock stopped, Ethernet PLL locks late:");
        check(^dut.arp_sync.request && dut.arp_sync.request_sync != dut.arp_sync.request,
              "request matched after the eth_tx clock stopped");
        #200;
        pll_unlock;
        #5000;
        pll_relock(2000, 20000);
        check(offered_first, "new addresses offered before RXC returns");
        ask_after_loss;
        loss_watch = 1'b0;
        check(watch_stale == 0, "no ARP reply to a request from before the PLL loss");
        check(watch_zero == 0, "no frame with a zero source or sender after the loss");
        check(watch_later == 1 && watch_other == 0, "request after the loss answered once, new addresses");

        // --------------------------------------------------------------------
        // ARP request matched after a core reset, eth_tx stopped
        // --------------------------------------------------------------------

        // The Ethernet PLL is unlocked across a core reset alone, and RXC
        // runs. The new addresses are written after the reset, and the
        // request for NEW_IP is matched while eth_tx has no clock, so no
        // core reset comes before its reply. The reply leaves once the
        // Ethernet PLL locks 150 us later. eth_tx is released 20 cycles after
        // its clock starts and the reply takes 0.6 us on the line, so 2 us
        // bounds it.
        write_addresses;
        repeat (200) @(posedge core_clk);
        $display("ARP request matched after a core reset alone, eth_tx stopped:");
        watch_start;
        saved_sent = event_total[1];
        eth_pll_unlock;
        #2000;
        core_reset_alone(20);
        relock_ns = $realtime;
        #2000;
        write_new_addresses;
        ask_with_eth_tx_stopped(LATER_MAC, LATER_IP);
        #(relock_ns + 150000.0 - $realtime);
        eth_pll_lock;
        repeat (2000) @(posedge core_clk);
        loss_watch = 1'b0;
        check(watch_stale == 0 && watch_zero == 0 && watch_other == 0,
              "core reset, eth_tx stopped: no other ARP reply");
        check(watch_later == 1, "core reset, eth_tx stopped: request answered once");
        check(watch_later == 1 && watch_later_ns - eth_start_ns <= 2000.0,
              "core reset, eth_tx stopped: reply within 2 us");
        check(event_total[1] == saved_sent + 1, "core reset, eth_tx stopped: reply is MAC event 1");

        // The oscillator stops and RXC runs on. Both PLLs lose lock, the core
        // PLL locks 1 us after the oscillator returns and the Ethernet PLL
        // 100 us after that.
        write_addresses;
        repeat (200) @(posedge core_clk);
        $display("ARP request matched after a PLL loss with RXC running, Ethernet PLL locks 100 us late:");
        watch_start;
        saved_sent = event_total[1];
        oscillator_stopped = 1'b1;
        #1000;
        core_rst   = 1'b1;
        eth_tx_rst = 1'b1;
        clear_addresses;
        #4000;
        eth_pll_unlocked   = 1'b1;
        oscillator_stopped = 1'b0;
        #1000;
        @(posedge core_clk) #1 core_rst = 1'b0;
        relock_ns = $realtime;
        #10000;
        write_new_addresses;
        ask_with_eth_tx_stopped(LATER_MAC, LATER_IP);
        #(relock_ns + 100000.0 - $realtime);
        eth_pll_lock;
        repeat (2000) @(posedge core_clk);
        loss_watch = 1'b0;
        check(watch_stale == 0 && watch_zero == 0 && watch_other == 0,
              "PLL loss, eth_tx late: no other ARP reply");
        check(watch_later == 1, "PLL loss, eth_tx late: request answered once");
        check(watch_later == 1 && watch_later_ns - eth_start_ns <= 2000.0,
              "PLL loss, eth_tx late: reply within 2 us");
        check(event_total[1] == saved_sent + 1, "PLL loss, eth_tx late: reply is MAC event 1");

        // --------------------------------------------------------------------
        // Second core reset before eth_tx runs
        // --------------------------------------------------------------------

        // The request is matched with eth_tx stopped as above. The
        // oscillator then stops with RXC, so a second core reset comes before
        // the reply and closes the request. eth_tx runs 30 us after the core
        // PLL locks again and RXC 20 us after that. A later request is
        // answered once.
        write_addresses;
        repeat (200) @(posedge core_clk);
        $display("ARP request matched with eth_tx stopped, second core reset with RXC stopped:");
        watch_start;
        eth_pll_unlock;
        #2000;
        core_reset_alone(20);
        #2000;
        write_new_addresses;
        ask_with_eth_tx_stopped(ASKER_MAC, ASKER_IP);
        #20000;
        oscillator_stopped = 1'b1;
        rxc_stopped        = 1'b1;
        #1000;
        pll_unlock;
        #4000;
        pll_relock(30000, 50000);
        check(offered_first, "second reset, RXC stopped: addresses offered before RXC");
        ask_after_loss;
        loss_watch = 1'b0;
        check(watch_stale == 0, "second reset, RXC stopped: earlier request unanswered");
        check(watch_zero == 0, "second reset, RXC stopped: no zero source or sender");
        check(watch_later == 1 && watch_other == 0, "second reset, RXC stopped: later request answered once");

        // The same with RXC running and a second core reset alone
        write_addresses;
        repeat (200) @(posedge core_clk);
        $display("ARP request matched with eth_tx stopped, second core reset with RXC running:");
        watch_start;
        eth_pll_unlock;
        #2000;
        core_reset_alone(20);
        #2000;
        write_new_addresses;
        ask_with_eth_tx_stopped(ASKER_MAC, ASKER_IP);
        #20000;
        core_reset_alone(20);
        relock_ns = $realtime;
        #2000;
        write_new_addresses;
        #(relock_ns + 100000.0 - $realtime);
        eth_pll_lock;
        ask_after_loss;
        loss_watch = 1'b0;
        check(watch_stale == 0, "second reset, RXC running: earlier request unanswered");
        check(watch_zero == 0, "second reset, RXC running: no zero source or sender");
        check(watch_later == 1 && watch_other == 0, "second reset, RXC running: later request answered once");

        // --------------------------------------------------------------------
        // Request after a core reset that closed another, eth_tx stopped
        // --------------------------------------------------------------------

        // The first request is matched with eth_tx stopped, and a core reset
        // alone with RXC running closes it. A second host asks after the
        // addresses are offered again, still with eth_tx stopped. No core
        // reset comes before its reply, so it must be answered once eth_tx
        // runs, and the closed request must not be.
        write_addresses;
        repeat (200) @(posedge core_clk);
        $display("ARP request after a core reset that closed another, eth_tx stopped:");
        watch_start;
        eth_pll_unlock;
        #2000;
        core_reset_alone(20);
        #2000;
        write_new_addresses;
        ask_with_eth_tx_stopped(ASKER_MAC, ASKER_IP);
        #20000;
        core_reset_alone(20);
        relock_ns = $realtime;
        #2000;
        write_new_addresses;
        $display("  request %b done_sync %b busy %b before the second request",
                 dut.arp_sync.request, dut.arp_sync.done_sync, dut.arp_busy);
        saved_dropped = event_total[5];
        ask_with_eth_tx_stopped(LATER_MAC, LATER_IP);
        repeat (200) @(posedge core_clk);
        $display("  request %b busy %b, MAC event 5 up by %0d after it",
                 dut.arp_sync.request, dut.arp_busy, event_total[5] - saved_dropped);
        #(relock_ns + 100000.0 - $realtime);
        eth_pll_lock;
        repeat (2000) @(posedge core_clk);
        loss_watch = 1'b0;
        check(watch_stale == 0, "closed request: earlier one unanswered");
        check(watch_later == 1 && watch_other == 0,
              "closed request: later one answered");

        // --------------------------------------------------------------------
        // ARP request across a short core reset
        // --------------------------------------------------------------------

        // A core reset of three cycles comes once the target address of a
        // long request has been compared. The addresses are written again in
        // the first cycle after the reset, and they are offered to the
        // receiver again well before the frame ends. The request was matched
        // against addresses that the reset cleared, so no reply may leave.
        write_addresses;
        repeat (400) @(posedge core_clk);
        $display("ARP request across a short core reset, target compared before it:");
        watch_start;
        build_long_arp_request(LOCAL_IP, 200);
        peer_start(1'b0);
        wait (dut.receiver.state == 2'd3 && dut.receiver.position[44]);
        core_reset_alone(3);
        write_addresses;
        wait (dut.receiver.closing);
        check(dut.receiver.cfg_loaded === 1'b1 && receiver_addresses === {LOCAL_MAC, LOCAL_IP, LOCAL_UDP},
              "addresses offered again before the request ended");
        peer_wait;
        repeat (2000) @(posedge core_clk);
        loss_watch = 1'b0;
        check(watch_stale == 0 && watch_other == 0, "request across a core reset after its target ignored");

        // The reset comes during the destination address instead, and the
        // addresses are offered again before the target address arrives.
        // The frame started before the reset, so it is not matched.
        repeat (200) @(posedge core_clk);
        $display("ARP request across a short core reset, offered again before its target:");
        watch_start;
        build_arp_request(LOCAL_IP);
        peer_start(1'b0);
        wait (dut.receiver.state == 2'd3 && dut.receiver.position[2]);
        core_reset_alone(3);
        write_addresses;
        wait (dut.receiver.position[38]);
        check(dut.receiver.cfg_loaded === 1'b1 && receiver_addresses === {LOCAL_MAC, LOCAL_IP, LOCAL_UDP},
              "addresses offered again before the target arrived");
        peer_wait;
        repeat (2000) @(posedge core_clk);
        loss_watch = 1'b0;
        check(watch_stale == 0 && watch_other == 0, "request begun before a core reset ignored");

        // The reset comes during the sender fields and lasts past the end of
        // the frame. The request overlaps the reset, so it is dropped and
        // counted as MAC event 5.
        repeat (200) @(posedge core_clk);
        $display("ARP request that ends inside a core reset:");
        watch_start;
        saved_dropped = event_total[5];
        build_arp_request(LOCAL_IP);
        peer_start(1'b0);
        wait (dut.receiver.state == 2'd3 && dut.receiver.position[24]);
        core_reset_alone(200);
        write_addresses;
        peer_wait;
        repeat (2000) @(posedge core_clk);
        loss_watch = 1'b0;
        check(watch_stale == 0 && watch_other == 0, "request ending inside a core reset ignored");
        check(event_total[5] == saved_dropped + 1, "request ending inside a core reset counted");

        // the handshake is free again
        base = frames_seen;
        build_arp_request(LOCAL_IP);
        peer_send(1'b0);
        wait_frames(base + 1);
        repeat (400) @(posedge core_clk);
        check(frames_seen == base + 1 && captured_fcs[base % 16] && frame_word(base, 12) == 16'h0806 &&
              frame_mac(base, 0) == ASKER_MAC && frame_mac(base, 22) == LOCAL_MAC &&
              frame_ip(base, 28) == LOCAL_IP && frame_ip(base, 38) == ASKER_IP,
              "request after the short core resets answered once");

        // --------------------------------------------------------------------
        // ARP request open through sixteen core resets
        // --------------------------------------------------------------------

        // The request is matched with eth_tx stopped, then RXC stops, so the
        // receiver cannot close it, and sixteen core resets come and go
        // before eth_tx runs. Each of them comes before the reply, which
        // must not be sent.
        write_addresses;
        repeat (200) @(posedge core_clk);
        $display("ARP request open through sixteen core resets, RXC and eth_tx stopped:");
        watch_start;
        eth_pll_unlock;
        #2000;
        core_reset_alone(20);
        #2000;
        write_new_addresses;
        ask_with_eth_tx_stopped(ASKER_MAC, ASKER_IP);
        rxc_stopped = 1'b1;
        #4000;
        eth_rx_rst = 1'b1;
        for (k = 0; k < 16; k = k + 1) begin
            core_reset_alone(20);
            #2000;
        end
        write_new_addresses;
        #10000;
        eth_pll_lock;
        #20000;
        rxc_stopped = 1'b0;
        repeat (400) @(posedge eth_rx_clk);
        #1 eth_rx_rst = 1'b0;
        ask_after_loss;
        loss_watch = 1'b0;
        check(watch_stale == 0, "sixteen core resets: earlier request unanswered");
        check(watch_zero == 0, "sixteen core resets: no zero source or sender");
        check(watch_later == 1 && watch_other == 0, "sixteen core resets: later request answered once");

        // --------------------------------------------------------------------
        // Result
        // --------------------------------------------------------------------

        check(unknown_outputs == 0, "no unknown core-side outputs after reset");
        check(window_violations == 0, "held configuration stable in every open window");
        $display("idle frame start waited at most %0d eth_tx cycles for the window", window_wait_max);
        check(window_wait_max <= 10, "idle frame start within 10 eth_tx cycles");
        check(payload_loads > 100, "held configuration reloaded during payloads");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL time-out");
        failed = failed + 1;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
