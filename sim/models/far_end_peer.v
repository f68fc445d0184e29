// ============================================================================
// far_end_peer.v  Counting-room end of one transport port
// ============================================================================

`timescale 1ns / 1ps

module far_end_peer #(
    parameter integer PORT          = 0,
    parameter [47:0]  ENDPOINT_MAC  = 48'h02_00_00_00_00_10,
    parameter [47:0]  PEER_MAC      = 48'h02_00_00_00_00_20,
    parameter [31:0]  ENDPOINT_IP   = 32'h0A_00_00_10,
    parameter [31:0]  PEER_IP       = 32'h0A_00_00_20,
    parameter [15:0]  ENDPOINT_UDP  = 16'd5000,
    parameter [15:0]  PEER_UDP      = 16'd6000,
    parameter integer SEED          = 1,
    parameter integer HOLD_ENTRIES  = 128,
    parameter integer RECORD_DEPTH  = 2048
) (
    // frames from the endpoint, through the PHY
    input  wire        rx_clk,
    input  wire        rx_valid,
    input  wire [7:0]  rx_byte,
    input  wire        rx_end,
    input  wire        rx_fcs_ok,
    input  wire        rx_preamble_ok,
    input  wire        rx_error,

    // frames to the endpoint, through the PHY
    input  wire        tx_clk,
    output reg         tx_valid,
    input  wire        tx_ready,
    output reg  [7:0]  tx_byte,
    output reg         tx_last,
    output reg         tx_bad_fcs
);

    localparam [7:0] TYPE_DATA    = 8'd1,
                     TYPE_PROBE   = 8'd2,
                     TYPE_CONTROL = 8'd3;
    localparam [7:0] RECORD_ACK    = 8'd1,
                     RECORD_CREDIT = 8'd2,
                     RECORD_NAK    = 8'd3;

    // ========================================================================
    // Settings, changed by the testbench at run time
    // ========================================================================
    integer data_loss_permille;
    integer control_loss_permille;
    integer ack_every;
    integer credit_every;
    real    credit_period_ns;
    integer credit_window;
    reg     nak_enable;
    real    hold_all_until;
    integer hold_conn;
    real    hold_conn_until;
    real    mute_until;
    integer verbose;

    // ========================================================================
    // Counters and log
    // ========================================================================
    reg [7:0] frame [0:2047];
    integer   frame_length;
    integer log_handle;
    integer frames_seen;
    integer bad_frames;
    integer protocol_errors;
    integer order_errors;
    integer data_first;
    integer data_retransmitted;
    integer data_lost;
    integer duplicates;
    integer stale;
    integer hold_full;
    integer delivered_packets;
    integer delivered_bytes;
    integer probes_seen;
    integer probes_unanswered;
    integer records_queued;
    integer control_frames;
    integer control_lost;
    integer naks_sent;
    integer arp_requests_sent;
    integer arp_replies_seen;
    real    first_delivery_ns;
    real    last_delivery_ns;

    initial begin
        data_loss_permille    = 0;
        control_loss_permille = 0;
        ack_every             = 1;
        credit_every          = 1;
        credit_period_ns      = 20000.0;
        credit_window         = 8;
        nak_enable            = 1'b1;
        hold_all_until        = 0.0;
        hold_conn             = -1;
        hold_conn_until       = 0.0;
        mute_until            = 0.0;
        verbose               = 0;
        log_handle            = 0;
        frames_seen           = 0;
        bad_frames            = 0;
        protocol_errors       = 0;
        order_errors          = 0;
        data_first            = 0;
        data_retransmitted    = 0;
        data_lost             = 0;
        duplicates            = 0;
        stale                 = 0;
        hold_full             = 0;
        delivered_packets     = 0;
        delivered_bytes       = 0;
        probes_seen           = 0;
        probes_unanswered     = 0;
        records_queued        = 0;
        control_frames        = 0;
        control_lost          = 0;
        naks_sent             = 0;
        arp_requests_sent     = 0;
        arp_replies_seen      = 0;
        first_delivery_ns     = 0.0;
        last_delivery_ns      = 0.0;
    end

    task open_log;
        input [8*256-1:0] path;
        begin
            log_handle = $fopen(path, "w");
            if (log_handle == 0) begin
                $display("far_end_peer %0d: cannot open the delivery log", PORT);
                protocol_errors = protocol_errors + 1;
            end
        end
    endtask

    task close_log;
        begin
            if (log_handle != 0)
                $fclose(log_handle);
            log_handle = 0;
        end
    endtask

    task complain;
        input [8*64-1:0] text;
        input integer    value;
        integer i;
        begin
            protocol_errors = protocol_errors + 1;
            if (protocol_errors <= 20)
                $display("%0t far_end_peer %0d: %0s (%0d)", $time, PORT, text, value);
            if (protocol_errors <= 3) begin
                $write("    frame bytes 0..79:");
                for (i = 0; i < 80; i = i + 1)
                    $write(" %02x", frame[i]);
                $write("\n");
            end
        end
    endtask

    // ========================================================================
    // Seeded random numbers, identical in every simulator
    // ========================================================================
    reg [31:0] random_state;

    initial random_state = 32'h9E3779B9 ^ (SEED * 32'h01000193) ^ (PORT + 1);

    task draw;
        output integer permille;
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            permille = random_state % 1000;
        end
    endtask

    // ========================================================================
    // Connection state
    // ========================================================================
    reg        known      [0:255];
    reg        deaf       [0:255];
    reg        expected   [0:255];
    reg        ordered    [0:255];
    reg [15:0] incarnation [0:255];
    reg [15:0] opened_incarnation [0:255];
    reg [15:0] next_expected [0:511];
    reg [15:0] next_order [0:255];
    reg [15:0] limit      [0:255];
    reg        granted    [0:255];
    reg        nak_armed  [0:511];
    reg [15:0] nak_value  [0:511];
    integer    unacked    [0:511];
    integer    since_credit [0:255];
    reg        dirty      [0:255];
    reg        first_seen [0:511];
    reg [15:0] first_last_seq [0:511];
    reg        order_seen [0:255];
    reg [15:0] order_last [0:255];
    reg [31:0] digest [0:131071];

    integer n;

    initial
        for (n = 0; n < 256; n = n + 1) begin
            known[n]    = 1'b0;
            expected[n] = 1'b0;
            deaf[n]     = 1'b0;
            ordered[n]  = 1'b0;
            dirty[n]    = 1'b0;
        end

    // PROBEs of a deaf connection are counted and never answered
    task ignore_probes;
        input integer conn;
        deaf[conn] = 1'b1;
    endtask

    // the testbench names every connection it opens
    task expect_connection;
        input integer conn;
        input integer connection_incarnation;
        input integer connection_ordered;
        begin
            expected[conn]           = 1'b1;
            opened_incarnation[conn] = connection_incarnation;
            ordered[conn]            = connection_ordered != 0;
        end
    endtask

    function seq_before;
        input [15:0] a;
        input [15:0] b;
        reg   [15:0] distance;
        begin
            distance   = b - a;
            seq_before = distance >= 16'd1 && distance <= 16'h8000;
        end
    endfunction

    // ========================================================================
    // Held packets
    // ========================================================================
    reg         hold_used  [0:HOLD_ENTRIES-1];
    reg  [7:0]  hold_conn_of [0:HOLD_ENTRIES-1];
    reg         hold_class [0:HOLD_ENTRIES-1];
    reg  [15:0] hold_seq   [0:HOLD_ENTRIES-1];
    reg  [15:0] hold_order [0:HOLD_ENTRIES-1];
    reg  [10:0] hold_length [0:HOLD_ENTRIES-1];
    reg         hold_in_sequence [0:HOLD_ENTRIES-1];
    reg  [7:0]  hold_data  [0:HOLD_ENTRIES*1024-1];

    initial
        for (n = 0; n < HOLD_ENTRIES; n = n + 1)
            hold_used[n] = 1'b0;

    function integer find_held;
        input [7:0]  conn;
        input        traffic_class;
        input [15:0] seq;
        integer i;
        begin
            find_held = -1;
            for (i = 0; i < HOLD_ENTRIES; i = i + 1)
                if (find_held < 0 && hold_used[i] && hold_conn_of[i] == conn &&
                    hold_class[i] == traffic_class && hold_seq[i] == seq)
                    find_held = i;
        end
    endfunction

    function integer find_order;
        input [7:0]  conn;
        input [15:0] order;
        integer i;
        begin
            find_order = -1;
            for (i = 0; i < HOLD_ENTRIES; i = i + 1)
                if (find_order < 0 && hold_used[i] && hold_conn_of[i] == conn && hold_order[i] == order)
                    find_order = i;
        end
    endfunction

    function integer free_entry;
        input dummy;
        integer i;
        begin
            free_entry = -1;
            for (i = 0; i < HOLD_ENTRIES; i = i + 1)
                if (free_entry < 0 && !hold_used[i])
                    free_entry = i;
        end
    endfunction

    task drop_connection_entries;
        input [7:0] conn;
        integer i;
        begin
            for (i = 0; i < HOLD_ENTRIES; i = i + 1)
                if (hold_used[i] && hold_conn_of[i] == conn)
                    hold_used[i] = 1'b0;
        end
    endtask

    // ========================================================================
    // Control records, coalesced per type, class and connection
    // ========================================================================
    reg [63:0] record_queue [0:RECORD_DEPTH-1];
    integer    record_head;
    integer    record_tail;

    initial begin
        record_head = 0;
        record_tail = 0;
    end

    task queue_record;
        input [7:0]  record_type;
        input        traffic_class;
        input [7:0]  conn;
        input [15:0] value;
        integer i;
        reg     merged;
        reg [63:0] entry;
        begin
            entry  = {record_type, 7'd0, traffic_class, 8'd0, conn, value, incarnation[conn]};
            merged = 1'b0;
            for (i = record_head; i < record_tail; i = i + 1)
                if (!merged && record_type != RECORD_NAK &&
                    record_queue[i % RECORD_DEPTH][63:32] == entry[63:32] &&
                    record_queue[i % RECORD_DEPTH][15:0] == entry[15:0]) begin
                    record_queue[i % RECORD_DEPTH] = entry;
                    merged = 1'b1;
                end
            if (!merged) begin
                if (record_tail - record_head >= RECORD_DEPTH)
                    complain("record queue overflow", record_tail - record_head);
                else begin
                    record_queue[record_tail % RECORD_DEPTH] = entry;
                    record_tail = record_tail + 1;
                end
            end
            records_queued = records_queued + 1;
        end
    endtask

    task queue_ack;
        input [7:0] conn;
        input       traffic_class;
        queue_record(RECORD_ACK, traffic_class, conn, next_expected[2*conn + traffic_class]);
    endtask

    task queue_credit;
        input [7:0] conn;
        reg [15:0] candidate;
        reg        held;
        begin
            held = granted[conn] &&
                   ($realtime < hold_all_until || (hold_conn == conn && $realtime < hold_conn_until));
            candidate = next_expected[2*conn + 1] + credit_window;
            if (held || (granted[conn] && !seq_before(limit[conn], candidate)))
                candidate = limit[conn];
            limit[conn]        = candidate;
            granted[conn]      = 1'b1;
            since_credit[conn] = 0;
            queue_record(RECORD_CREDIT, 1'b1, conn, candidate);
        end
    endtask

    // ========================================================================
    // Frame receive
    // ========================================================================
    initial frame_length = 0;

    function [15:0] field16;
        input integer offset;
        field16 = {frame[offset], frame[offset + 1]};
    endfunction

    function [31:0] field32;
        input integer offset;
        field32 = {frame[offset], frame[offset + 1], frame[offset + 2], frame[offset + 3]};
    endfunction

    function [47:0] field48;
        input integer offset;
        field48 = {frame[offset], frame[offset + 1], frame[offset + 2],
                   frame[offset + 3], frame[offset + 4], frame[offset + 5]};
    endfunction

    always @(posedge rx_clk) begin
        if (rx_valid && frame_length < 2048) begin
            frame[frame_length] = rx_byte;
            frame_length = frame_length + 1;
        end
        if (rx_end) begin
            frames_seen = frames_seen + 1;
            if (!rx_fcs_ok || !rx_preamble_ok || rx_error || frame_length < 64)
                bad_frames = bad_frames + 1;
            else
                take_frame(frame_length - 4);
            frame_length = 0;
        end
        periodic_records;
    end

    integer ip_sum;
    integer k;

    task take_frame;
        input integer length;
        integer payload_length;
        integer padded;
        integer roll;
        begin
            if (field16(12) == 16'h0806)
                take_arp(length);
            else if (field16(12) != 16'h0800)
                complain("unknown ethertype", field16(12));
            else begin
                ip_sum = 0;
                for (k = 14; k < 34; k = k + 2)
                    ip_sum = ip_sum + field16(k);
                ip_sum = (ip_sum & 16'hFFFF) + (ip_sum >> 16);
                ip_sum = (ip_sum & 16'hFFFF) + (ip_sum >> 16);
                payload_length = field16(54);
                padded = 66 + payload_length;
                if (padded < 60)
                    padded = 60;

                if (field48(0) != PEER_MAC)                complain("destination MAC", 0);
                else if (field48(6) != ENDPOINT_MAC)       complain("source MAC", 0);
                else if (frame[14] != 8'h45)               complain("IPv4 version or IHL", frame[14]);
                else if (field16(16) != 52 + payload_length) complain("IPv4 total length", field16(16));
                else if (frame[20] != 8'h40 || frame[21] != 8'h00) complain("IPv4 flags", frame[20]);
                else if (frame[22] != 8'd64)               complain("IPv4 TTL", frame[22]);
                else if (frame[23] != 8'd17)               complain("IPv4 protocol", frame[23]);
                else if (ip_sum != 16'hFFFF)               complain("IPv4 checksum", ip_sum);
                else if (field32(26) != ENDPOINT_IP)       complain("source IP", 0);
                else if (field32(30) != PEER_IP)           complain("destination IP", 0);
                else if (field16(34) != ENDPOINT_UDP)      complain("source UDP port", field16(34));
                else if (field16(36) != PEER_UDP)          complain("destination UDP port", field16(36));
                else if (field16(38) != 32 + payload_length) complain("UDP length", field16(38));
                else if (field16(40) != 16'd0)             complain("UDP checksum", field16(40));
                else if (frame[42] != 8'd1)                complain("transport version", frame[42]);
                else if (frame[56] != PORT)                complain("port field", frame[56]);
                else if (length != padded)                 complain("frame length", length);
                else if (frame[43] == TYPE_PROBE)
                    take_probe(field16(46), field16(48), payload_length);
                else if (frame[43] == TYPE_DATA) begin
                    draw(roll);
                    if (roll < data_loss_permille)
                        data_lost = data_lost + 1;
                    else
                        take_data(field16(46), frame[44], frame[45], field16(48), field16(50),
                                  field16(52), payload_length);
                end else
                    complain("packet type", frame[43]);
            end
        end
    endtask

    // ========================================================================
    // PROBE
    // ========================================================================
    task take_probe;
        input [15:0] conn_field;
        input [15:0] probe_incarnation;
        input integer payload_length;
        reg   [7:0]  conn;
        begin
            conn = conn_field[7:0];
            probes_seen = probes_seen + 1;
            if (conn_field > 255 || payload_length != 0)
                complain("PROBE fields", conn_field);
            else if (!expected[conn])
                complain("PROBE of a connection never opened", conn);
            else if (probe_incarnation != opened_incarnation[conn])
                complain("PROBE incarnation", probe_incarnation);
            else if (deaf[conn])
                probes_unanswered = probes_unanswered + 1;
            else begin
                if (!known[conn] || incarnation[conn] != probe_incarnation) begin
                    known[conn]       = 1'b1;
                    incarnation[conn] = probe_incarnation;
                    next_order[conn]  = 16'd0;
                    limit[conn]       = 16'd0;
                    granted[conn]     = 1'b0;
                    order_seen[conn]  = 1'b0;
                    since_credit[conn] = 0;
                    for (k = 0; k < 2; k = k + 1) begin
                        next_expected[2*conn + k]  = 16'd0;
                        nak_armed[2*conn + k]      = 1'b0;
                        unacked[2*conn + k]        = 0;
                        first_seen[2*conn + k]     = 1'b0;
                    end
                    drop_connection_entries(conn);
                end
                queue_ack(conn, 1'b0);
                queue_ack(conn, 1'b1);
                queue_credit(conn);
            end
        end
    endtask

    // ========================================================================
    // DATA
    // ========================================================================
    reg [31:0] packet_digest;

    task take_data;
        input [15:0] conn_field;
        input [7:0]  class_field;
        input [7:0]  flags;
        input [15:0] data_incarnation;
        input [15:0] seq;
        input [15:0] order;
        input integer payload_length;
        reg   [7:0]  conn;
        reg          traffic_class;
        integer      slot;
        integer      index;
        begin
            conn          = conn_field[7:0];
            traffic_class = class_field[0];
            index         = 2*conn + traffic_class;

            packet_digest = {order, 5'd0, payload_length[10:0]};
            for (k = 0; k < payload_length; k = k + 1)
                packet_digest = {packet_digest[26:0], packet_digest[31:27]} ^ {24'd0, frame[66 + k]};

            if (conn_field > 255 || class_field > 1 || flags[7:1] != 7'd0 ||
                payload_length < 1 || payload_length > 1024)
                complain("DATA fields", conn_field);
            else if (!known[conn])
                complain("DATA before the connection was probed", conn);
            else if (data_incarnation != incarnation[conn])
                stale = stale + 1;
            else if (traffic_class && !(granted[conn] && seq_before(seq, limit[conn])))
                complain("data class sent without credit", seq);
            else begin
                if (flags[0])
                    data_retransmitted = data_retransmitted + 1;
                else begin
                    data_first = data_first + 1;

                    // first sends leave in release order
                    if (first_seen[index] && !seq_before(first_last_seq[index], seq)) begin
                        order_errors = order_errors + 1;
                        if (order_errors <= 10)
                            $display("%0t far_end_peer %0d: conn %0d class %0d first send seq %0d after %0d",
                                     $time, PORT, conn, traffic_class, seq, first_last_seq[index]);
                    end
                    first_seen[index]     = 1'b1;
                    first_last_seq[index] = seq;
                    if (ordered[conn]) begin
                        if (order_seen[conn] && !seq_before(order_last[conn], order)) begin
                            order_errors = order_errors + 1;
                            if (order_errors <= 10)
                                $display("%0t far_end_peer %0d: conn %0d first send order %0d after %0d",
                                         $time, PORT, conn, order, order_last[conn]);
                        end
                        order_seen[conn] = 1'b1;
                        order_last[conn] = order;
                    end
                end

                slot = find_held(conn, traffic_class, seq);
                if (seq_before(seq, next_expected[index]) || slot >= 0) begin
                    duplicates = duplicates + 1;
                    if (digest[{conn, traffic_class, seq[7:0]}] != packet_digest)
                        complain("copy differs from the first", seq);
                    queue_ack(conn, traffic_class);
                    if (traffic_class)
                        queue_credit(conn);
                end else begin
                    slot = free_entry(0);
                    if (slot < 0)
                        hold_full = hold_full + 1;
                    else begin
                        hold_used[slot]        = 1'b1;
                        hold_conn_of[slot]     = conn;
                        hold_class[slot]       = traffic_class;
                        hold_seq[slot]         = seq;
                        hold_order[slot]       = order;
                        hold_length[slot]      = payload_length;
                        hold_in_sequence[slot] = 1'b0;
                        for (k = 0; k < payload_length; k = k + 1)
                            hold_data[slot*1024 + k] = frame[66 + k];
                        digest[{conn, traffic_class, seq[7:0]}] = packet_digest;

                        if (seq != next_expected[index] && nak_enable &&
                            !(nak_armed[index] && nak_value[index] == next_expected[index])) begin
                            nak_armed[index] = 1'b1;
                            nak_value[index] = next_expected[index];
                            naks_sent = naks_sent + 1;
                            queue_record(RECORD_NAK, traffic_class, conn, next_expected[index]);
                        end

                        advance(conn, traffic_class);
                        dirty[conn]    = 1'b1;
                        unacked[index] = unacked[index] + 1;
                        if (unacked[index] >= ack_every) begin
                            unacked[index] = 0;
                            queue_ack(conn, traffic_class);
                        end
                        if (traffic_class) begin
                            since_credit[conn] = since_credit[conn] + 1;
                            if (since_credit[conn] >= credit_every)
                                queue_credit(conn);
                        end
                    end
                end
            end
        end
    endtask

    // ========================================================================
    // Delivery
    // ========================================================================
    task advance;
        input [7:0] conn;
        input       traffic_class;
        integer slot;
        integer index;
        reg     going;
        begin
            index = 2*conn + traffic_class;
            going = 1'b1;
            while (going) begin
                slot = find_held(conn, traffic_class, next_expected[index]);
                if (slot < 0)
                    going = 1'b0;
                else begin
                    hold_in_sequence[slot] = 1'b1;
                    next_expected[index]   = next_expected[index] + 16'd1;
                    if (!ordered[conn])
                        deliver(slot);
                end
            end

            going = ordered[conn];
            while (going) begin
                slot = find_order(conn, next_order[conn]);
                if (slot < 0 || !hold_in_sequence[slot])
                    going = 1'b0;
                else begin
                    deliver(slot);
                    next_order[conn] = next_order[conn] + 16'd1;
                end
            end
        end
    endtask

    task deliver;
        input integer slot;
        integer i;
        begin
            if (log_handle != 0) begin
                $fwrite(log_handle, "DELIVER port=%0d conn=%0d inc=%0d class=%0d seq=%0d order=%0d len=%0d t=%0d data=",
                        PORT, hold_conn_of[slot], incarnation[hold_conn_of[slot]], hold_class[slot],
                        hold_seq[slot], hold_order[slot], hold_length[slot], $time);
                for (i = 0; i < hold_length[slot]; i = i + 1)
                    $fwrite(log_handle, "%02x", hold_data[slot*1024 + i]);
                $fwrite(log_handle, "\n");
            end
            if (delivered_packets == 0)
                first_delivery_ns = $realtime;
            last_delivery_ns  = $realtime;
            delivered_packets = delivered_packets + 1;
            delivered_bytes   = delivered_bytes + hold_length[slot];
            hold_used[slot]   = 1'b0;
        end
    endtask

    // ========================================================================
    // Periodic acknowledgement and credit
    // ========================================================================
    real next_periodic;

    initial next_periodic = 0.0;

    task periodic_records;
        integer conn;
        begin
            if ($realtime >= next_periodic) begin
                next_periodic = $realtime + credit_period_ns;
                for (conn = 0; conn < 256; conn = conn + 1)
                    if (known[conn] && dirty[conn]) begin
                        dirty[conn] = 1'b0;
                        queue_ack(conn, 1'b0);
                        queue_ack(conn, 1'b1);
                        queue_credit(conn);
                    end
            end
        end
    endtask

    // the credit held back by a stall is handed out at its end
    task release_held_credit;
        integer conn;
        begin
            for (conn = 0; conn < 256; conn = conn + 1)
                if (known[conn])
                    dirty[conn] = 1'b1;
            next_periodic = $realtime;
        end
    endtask

    // ========================================================================
    // ARP
    // ========================================================================
    reg arp_request_pending;
    reg arp_reply_pending;
    reg [47:0] arp_reply_mac;
    reg [31:0] arp_reply_ip;

    initial begin
        arp_request_pending = 1'b0;
        arp_reply_pending   = 1'b0;
    end

    task take_arp;
        input integer length;
        begin
            if (field16(14) != 16'h0001 || field16(16) != 16'h0800 || frame[18] != 8'd6 || frame[19] != 8'd4)
                complain("ARP header", field16(14));
            else if (field16(20) == 16'd2) begin
                if (field48(22) != ENDPOINT_MAC || field32(28) != ENDPOINT_IP ||
                    field48(32) != PEER_MAC || field32(38) != PEER_IP || field48(0) != PEER_MAC)
                    complain("ARP reply addresses", 0);
                else
                    arp_replies_seen = arp_replies_seen + 1;
            end else if (field16(20) == 16'd1) begin
                if (field32(38) == PEER_IP) begin
                    arp_reply_pending = 1'b1;
                    arp_reply_mac     = field48(22);
                    arp_reply_ip      = field32(28);
                end
            end else
                complain("ARP operation", field16(20));
        end
    endtask

    // ========================================================================
    // Frame transmit
    // ========================================================================
    reg [7:0] out_frame [0:1599];
    integer   out_length;
    integer   out_index;
    reg       sending;

    initial begin
        tx_valid   = 1'b0;
        tx_byte    = 8'h00;
        tx_last    = 1'b0;
        tx_bad_fcs = 1'b0;
        sending    = 1'b0;
        out_length = 0;
        out_index  = 0;
    end

    task put16;
        input integer offset;
        input [15:0]  value;
        begin
            out_frame[offset]     = value[15:8];
            out_frame[offset + 1] = value[7:0];
        end
    endtask

    task put32;
        input integer offset;
        input [31:0]  value;
        begin
            put16(offset, value[31:16]);
            put16(offset + 2, value[15:0]);
        end
    endtask

    task put48;
        input integer offset;
        input [47:0]  value;
        begin
            put16(offset, value[47:32]);
            put32(offset + 2, value[31:0]);
        end
    endtask

    task build_arp;
        input        reply;
        input [47:0] target_mac;
        input [31:0] target_ip;
        integer i;
        begin
            for (i = 0; i < 60; i = i + 1)
                out_frame[i] = 8'h00;
            put48(0, reply ? target_mac : 48'hFFFFFFFFFFFF);
            put48(6, PEER_MAC);
            put16(12, 16'h0806);
            put16(14, 16'h0001);
            put16(16, 16'h0800);
            out_frame[18] = 8'd6;
            out_frame[19] = 8'd4;
            put16(20, reply ? 16'd2 : 16'd1);
            put48(22, PEER_MAC);
            put32(28, PEER_IP);
            put48(32, reply ? target_mac : 48'd0);
            put32(38, target_ip);
            out_length = 60;
        end
    endtask

    reg [15:0] ip_identification;
    integer    checksum;

    initial ip_identification = 16'd0;

    task build_control;
        output integer records;
        integer i;
        begin
            records = record_tail - record_head;
            if (records > 64)
                records = 64;
            put48(0, ENDPOINT_MAC);
            put48(6, PEER_MAC);
            put16(12, 16'h0800);
            put16(14, 16'h4500);
            put16(16, 52 + 8*records);
            put16(18, ip_identification);
            put16(20, 16'h4000);
            put16(22, 16'h4011);
            put16(24, 16'h0000);
            put32(26, PEER_IP);
            put32(30, ENDPOINT_IP);
            checksum = 0;
            for (i = 14; i < 34; i = i + 2)
                checksum = checksum + {out_frame[i], out_frame[i + 1]};
            checksum = (checksum & 16'hFFFF) + (checksum >> 16);
            checksum = (checksum & 16'hFFFF) + (checksum >> 16);
            put16(24, ~checksum[15:0]);
            put16(34, PEER_UDP);
            put16(36, ENDPOINT_UDP);
            put16(38, 32 + 8*records);
            put16(40, 16'h0000);
            for (i = 42; i < 66; i = i + 1)
                out_frame[i] = 8'h00;
            out_frame[42] = 8'd1;
            out_frame[43] = TYPE_CONTROL;
            put16(54, 8*records);
            out_frame[56] = PORT;
            for (i = 0; i < records; i = i + 1) begin
                put32(66 + 8*i, record_queue[(record_head + i) % RECORD_DEPTH][63:32]);
                put32(70 + 8*i, record_queue[(record_head + i) % RECORD_DEPTH][31:0]);
            end
            record_head       = record_head + records;
            out_length        = 66 + 8*records;
            ip_identification = ip_identification + 16'd1;
        end
    endtask

    integer records_in_frame;
    integer loss_roll;

    // Outputs change with NBA so the PHY, which samples on the same edge,
    // sees the byte that was offered before it.
    always @(posedge tx_clk) begin
        if (sending) begin
            if (tx_ready && tx_valid) begin
                if (tx_last) begin
                    tx_valid <= 1'b0;
                    tx_last  <= 1'b0;
                    sending  =  1'b0;
                end else begin
                    out_index = out_index + 1;
                    tx_byte  <= out_frame[out_index];
                    tx_last  <= out_index == out_length - 1;
                end
            end
        end else if (!tx_valid) begin
            if (arp_reply_pending) begin
                arp_reply_pending = 1'b0;
                build_arp(1'b1, arp_reply_mac, arp_reply_ip);
                sending = 1'b1;
            end else if (arp_request_pending) begin
                arp_request_pending = 1'b0;
                arp_requests_sent   = arp_requests_sent + 1;
                build_arp(1'b0, 48'd0, ENDPOINT_IP);
                sending = 1'b1;
            end else if (record_tail != record_head && $realtime >= mute_until) begin
                build_control(records_in_frame);
                control_frames = control_frames + 1;
                draw(loss_roll);
                if (loss_roll < control_loss_permille)
                    control_lost = control_lost + 1;
                else
                    sending = 1'b1;
            end
            if (sending) begin
                out_index = 0;
                tx_valid <= 1'b1;
                tx_byte  <= out_frame[0];
                tx_last  <= out_length == 1;
            end
        end
    end

    // ========================================================================
    // Summary
    // ========================================================================
    task report;
        begin
            $display("PEER port=%0d delivered=%0d bytes=%0d first_sends=%0d retransmissions=%0d duplicates=%0d lost_data=%0d stale=%0d hold_full=%0d probes=%0d control_frames=%0d lost_control=%0d naks=%0d bad_frames=%0d arp_replies=%0d protocol_errors=%0d order_errors=%0d",
                     PORT, delivered_packets, delivered_bytes, data_first, data_retransmitted, duplicates,
                     data_lost, stale, hold_full, probes_seen, control_frames, control_lost, naks_sent,
                     bad_frames, arp_replies_seen, protocol_errors, order_errors);
        end
    endtask

endmodule
