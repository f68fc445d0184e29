// ============================================================================
// tb_port_datapath.v  Port datapath against engine, SDRAM and MAC models
// ============================================================================
`timescale 1ns/1ps

module tb_port_datapath;

    localparam PORT     = 2;
    localparam SLOTS    = 48;
    localparam PACKETS  = 4096;
    localparam WORDS    = 131;
    localparam RING     = 512;
    localparam BUFFERS  = 16;

    integer passed = 0;
    integer failed = 0;
    integer cycle  = 0;

    task fail;
        input [8*64-1:0] label;
        begin
            failed = failed + 1;
            if (failed <= 40)
                $display("FAIL %0s at cycle %0d", label, cycle);
        end
    endtask

    task check;
        input condition;
        input [8*64-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else
                fail(label);
        end
    endtask

    // ========================================================================
    // Clock, reset and DUT
    // ========================================================================

    reg core_clk = 1'b0;
    reg core_rst = 1'b1;
    always #5 core_clk = ~core_clk;

    reg          pkt_valid = 1'b0;
    wire         pkt_ready;
    reg  [63:0]  pkt_data = 64'd0;
    reg          pkt_first = 1'b0;
    reg          pkt_last = 1'b0;
    reg  [3:0]   pkt_count = 4'd0;
    reg  [7:0]   pkt_conn = 8'd0;
    reg          pkt_class = 1'b0;

    wire         new_valid;
    reg          new_ready = 1'b0;
    wire [7:0]   new_conn;
    wire         new_class;
    wire [10:0]  new_length;
    wire         new_parity;
    reg          resp_valid = 1'b0;
    reg          resp_accept = 1'b0;
    reg  [11:0]  resp_slot = 12'd0;
    reg  [15:0]  resp_seq = 16'd0;
    reg  [15:0]  resp_order = 16'd0;
    reg  [15:0]  resp_incarnation = 16'd0;

    reg          rel_valid = 1'b0;
    wire         rel_ready;
    reg  [11:0]  rel_slot = 12'd0;
    reg  [7:0]   rel_conn = 8'd0;
    reg          rel_class = 1'b0;
    reg  [15:0]  rel_seq = 16'd0;
    reg          rel_retransmit = 1'b0;
    wire         done_valid;
    wire [11:0]  done_slot;
    reg          probe_valid = 1'b0;
    wire         probe_ready;
    reg  [7:0]   probe_conn = 8'd0;
    reg  [15:0]  probe_incarnation = 16'd0;
    wire         rd_error_valid;
    wire [11:0]  rd_error_slot;

    wire [1:0]   sd_wr_valid;
    reg  [1:0]   sd_wr_ready = 2'b00;
    wire [63:0]  sd_wr_data;
    wire         sd_wr_first;
    wire         sd_wr_last;
    wire [10:0]  sd_wr_slot;
    wire         sd_wr_poison;

    wire [1:0]   sd_rd_req_valid;
    reg  [1:0]   sd_rd_req_ready = 2'b00;
    wire [10:0]  sd_rd_req_slot;
    reg  [1:0]   sd_rd_valid = 2'b00;
    wire [1:0]   sd_rd_ready;
    reg  [127:0] sd_rd_data = 128'd0;
    reg  [1:0]   sd_rd_first = 2'b00;
    reg  [1:0]   sd_rd_last = 2'b00;
    reg  [7:0]   sd_rd_count = 8'd0;
    reg  [1:0]   sd_rd_error = 2'b00;

    wire         tx_valid;
    reg          tx_ready = 1'b0;
    wire [63:0]  tx_data;
    wire         tx_first;
    wire         tx_last;
    wire [3:0]   tx_count;
    wire         tx_poison;

    reg          port_down = 1'b0;
    reg          scrub_tick = 1'b0;
    wire         ev_ecc_corrected;
    wire         ev_ecc_uncorrectable;
    wire         ev_scrub_wrap;
    wire [7:0]   ev_counts;

    port_datapath #(.PORT(PORT)) dut (
        .core_clk (core_clk), .core_rst (core_rst),
        .pkt_valid (pkt_valid), .pkt_ready (pkt_ready), .pkt_data (pkt_data),
        .pkt_first (pkt_first), .pkt_last (pkt_last), .pkt_count (pkt_count),
        .pkt_conn (pkt_conn), .pkt_class (pkt_class), .pkt_error (1'b0),
        .new_valid (new_valid), .new_ready (new_ready), .new_conn (new_conn),
        .new_class (new_class), .new_length (new_length), .new_parity (new_parity),
        .resp_valid (resp_valid), .resp_accept (resp_accept), .resp_slot (resp_slot),
        .resp_seq (resp_seq), .resp_order (resp_order), .resp_incarnation (resp_incarnation),
        .rel_valid (rel_valid), .rel_ready (rel_ready), .rel_slot (rel_slot),
        .rel_conn (rel_conn), .rel_class (rel_class), .rel_seq (rel_seq),
        .rel_retransmit (rel_retransmit),
        .done_valid (done_valid), .done_slot (done_slot),
        .probe_valid (probe_valid), .probe_ready (probe_ready), .probe_conn (probe_conn),
        .probe_incarnation (probe_incarnation),
        .rd_error_valid (rd_error_valid), .rd_error_slot (rd_error_slot),
        .sd_wr_valid (sd_wr_valid), .sd_wr_ready (sd_wr_ready), .sd_wr_data (sd_wr_data),
        .sd_wr_first (sd_wr_first), .sd_wr_last (sd_wr_last), .sd_wr_slot (sd_wr_slot),
        .sd_wr_poison (sd_wr_poison),
        .sd_rd_req_valid (sd_rd_req_valid), .sd_rd_req_ready (sd_rd_req_ready),
        .sd_rd_req_slot (sd_rd_req_slot),
        .sd_rd_valid (sd_rd_valid), .sd_rd_ready (sd_rd_ready), .sd_rd_data (sd_rd_data),
        .sd_rd_first (sd_rd_first), .sd_rd_last (sd_rd_last), .sd_rd_count (sd_rd_count),
        .sd_rd_error (sd_rd_error),
        .tx_valid (tx_valid), .tx_ready (tx_ready), .tx_data (tx_data), .tx_first (tx_first),
        .tx_last (tx_last), .tx_count (tx_count), .tx_poison (tx_poison),
        .port_down (port_down), .scrub_tick (scrub_tick),
        .ev_ecc_corrected (ev_ecc_corrected), .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
        .ev_scrub_wrap (ev_scrub_wrap), .ev_counts (ev_counts)
    );

    // ========================================================================
    // Random numbers
    // ========================================================================

    function [31:0] xorshift;
        input [31:0] x;
        reg [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            xorshift = y ^ (y << 5);
        end
    endfunction

    reg [31:0] rng_source;
    reg [31:0] rng_engine;
    reg [31:0] rng_release;
    reg [31:0] rng_sdram;
    reg [31:0] rng_mac;
    reg [31:0] rng_upset;
    integer    seed;

    // Seed 0 is the committed stimulus. The states are set here and not in
    // their declarations, because the order of the two at time zero is free.
    initial begin
        rng_source  = 32'h1234_5678;
        rng_engine  = 32'h9E37_79B9;
        rng_release = 32'h85EB_CA6B;
        rng_sdram   = 32'hC2B2_AE35;
        rng_mac     = 32'h27D4_EB2F;
        rng_upset   = 32'h1656_67B1;
        seed        = 0;

        if ($value$plusargs("seed=%d", seed)) begin
            if (seed != 0) begin
                rng_source  = xorshift(rng_source ^ (seed * 32'h9E37_79B9));
                rng_engine  = xorshift(rng_engine ^ (seed * 32'h85EB_CA6B));
                rng_release = xorshift(rng_release ^ (seed * 32'hC2B2_AE35));
                rng_sdram   = xorshift(rng_sdram ^ (seed * 32'h27D4_EB2F));
                rng_mac     = xorshift(rng_mac ^ (seed * 32'h1656_67B1));
                rng_upset   = xorshift(rng_upset ^ (seed * 32'h2545_F491));
            end

            // xorshift never leaves a state of zero
            if (rng_source == 0 || rng_engine == 0 || rng_release == 0 || rng_sdram == 0 || rng_mac == 0 ||
                rng_upset == 0) begin
                $display("seed %0d gives a random state of zero", seed);
                $finish;
            end
            $display("seed %0d", seed);
        end
    end

    // ========================================================================
    // Packets, connections and slots
    // ========================================================================

    reg  [7:0]  packet_conn   [0:PACKETS-1];
    reg         packet_class  [0:PACKETS-1];
    reg  [10:0] packet_length [0:PACKETS-1];
    reg  [15:0] packet_seq    [0:PACKETS-1];
    reg  [15:0] packet_order  [0:PACKETS-1];
    reg  [15:0] packet_inc    [0:PACKETS-1];

    reg  [7:0]  conn_number [0:7];
    reg  [15:0] conn_inc    [0:255];
    reg  [15:0] conn_order  [0:255];
    reg  [15:0] class_seq   [0:511];

    reg  [11:0] slot_number [0:SLOTS-1];
    reg         slot_busy   [0:SLOTS-1];
    integer     slot_packet [0:SLOTS-1];
    integer     slot_outstanding [0:SLOTS-1];
    reg         slot_queued [0:SLOTS-1];
    reg         slot_held   [0:SLOTS-1];
    integer     slot_sends  [0:SLOTS-1];
    reg         slot_read_error [0:SLOTS-1];
    integer     slot_error_word [0:SLOTS-1];
    reg         slot_bad_header [0:SLOTS-1];
    integer     slot_error_expected [0:SLOTS-1];

    // expected SDRAM writes per slot, oldest first
    integer     write_expected [0:SLOTS*4-1];
    integer     write_pending  [0:SLOTS-1];

    reg  [63:0] store [0:SLOTS*WORDS-1];

    function [7:0] payload_byte;
        input integer id;
        input integer index;
        begin
            payload_byte = id * 53 + index + (index >> 8) * 7 + 8'h5A;
        end
    endfunction

    function integer words_of;
        input integer length;
        begin
            words_of = 3 + (length + 7) / 8;
        end
    endfunction

    // word w of a DATA packet (header first), or of a PROBE when probe is set
    function [63:0] expected_word;
        input integer id;
        input         retransmission;
        input         probe;
        input [7:0]   probe_connection;
        input [15:0]  probe_inc;
        input integer w;
        reg   [7:0]   bytes [0:7];
        integer       j;
        reg   [63:0]  word;
        begin
            for (j = 0; j < 8; j = j + 1)
                bytes[j] = 8'd0;
            if (w == 0) begin
                bytes[0] = 8'd1;
                bytes[1] = probe ? 8'd2 : 8'd1;
                bytes[2] = probe ? 8'd0 : {7'd0, packet_class[id]};
                bytes[3] = {7'd0, retransmission};
                bytes[4] = 8'd0;
                bytes[5] = probe ? probe_connection : packet_conn[id];
                bytes[6] = probe ? probe_inc[15:8] : packet_inc[id][15:8];
                bytes[7] = probe ? probe_inc[7:0] : packet_inc[id][7:0];
            end else if (w == 1) begin
                if (!probe) begin
                    bytes[0] = packet_seq[id][15:8];
                    bytes[1] = packet_seq[id][7:0];
                    bytes[2] = packet_order[id][15:8];
                    bytes[3] = packet_order[id][7:0];
                    bytes[4] = {5'd0, packet_length[id][10:8]};
                    bytes[5] = packet_length[id][7:0];
                end
                bytes[6] = PORT;
            end else if (w >= 3 && !probe) begin
                for (j = 0; j < 8; j = j + 1)
                    bytes[j] = payload_byte(id, (w - 3) * 8 + j);
            end
            for (j = 0; j < 8; j = j + 1)
                word[8*j +: 8] = bytes[j];
            expected_word = word;
        end
    endfunction

    function [63:0] byte_mask;
        input [3:0] count;
        integer j;
        begin
            for (j = 0; j < 8; j = j + 1)
                byte_mask[8*j +: 8] = (j < count) ? 8'hFF : 8'h00;
        end
    endfunction

    function integer slot_index;
        input [11:0] slot;
        integer k;
        begin
            slot_index = -1;
            for (k = 0; k < SLOTS; k = k + 1)
                if (slot_number[k] == slot)
                    slot_index = k;
        end
    endfunction

    // ========================================================================
    // Test controls, set by the sequence between clock edges
    // ========================================================================

    integer source_budget = 0;
    integer source_gap = 0;
    integer new_ready_rate = 70;
    integer drop_rate = 0;
    integer release_hold = 0;
    integer release_gap = 20;
    integer acknowledge = 0;
    integer allocate_lowest = 0;
    integer tx_rate = 100;
    integer sdram_rate = 90;
    integer probes_wanted = 0;
    integer down_watch = 0;
    integer present_at_reset = 0;
    integer retransmit_early = 0;
    integer fixed_length = 0;
    integer write_budget = -1;

    // ========================================================================
    // Model state
    // ========================================================================

    integer next_packet = 0;
    integer source_active = 0;
    integer source_id = 0;
    integer source_word = 0;

    integer new_queue [0:RING-1];
    integer new_head = 0, new_tail = 0;

    integer resp_id [0:RING-1];
    integer resp_slot_index [0:RING-1];
    integer resp_due [0:RING-1];
    reg     resp_ok [0:RING-1];
    integer resp_head = 0, resp_tail = 0;
    integer resp_last_due = 0;

    integer hold_list [0:SLOTS-1];
    integer hold_count = 0;

    integer release_queue [0:RING-1];
    reg     release_retx [0:RING-1];
    integer release_head = 0, release_tail = 0;

    integer send_id [0:RING-1];
    reg     send_retx [0:RING-1];
    reg     send_error [0:RING-1];
    reg     send_bad_header [0:RING-1];
    integer send_head = 0, send_tail = 0;

    reg [7:0]  probe_expected_conn [0:RING-1];
    reg [15:0] probe_expected_inc  [0:RING-1];
    integer probe_head = 0, probe_tail = 0;

    // transmit checker
    integer tx_active = 0;
    integer tx_word = 0;
    integer tx_words = 0;
    integer tx_id = 0;
    reg     tx_retx = 1'b0;
    reg     tx_probe = 1'b0;
    reg     tx_want_poison = 1'b0;
    reg     tx_skip_header = 1'b0;
    reg     tx_poison_seen = 1'b0;
    reg     tx_good = 1'b1;
    reg [7:0]  tx_probe_conn = 8'd0;
    reg [15:0] tx_probe_inc = 16'd0;

    // SDRAM channel models
    integer write_active [0:1];
    integer write_slot   [0:1];
    integer write_id     [0:1];
    integer write_word   [0:1];
    reg     write_good   [0:1];

    integer read_queue [0:15];
    integer read_head [0:1];
    integer read_tail [0:1];
    integer read_active [0:1];
    integer read_slot [0:1];
    integer read_word [0:1];
    integer read_words [0:1];
    reg     read_inject [0:1];
    integer read_inject_word [0:1];
    reg     read_corrupt [0:1];

    // statistics
    integer sdram_reads = 0;
    integer sends_done = 0;
    integer packets_accepted = 0;
    integer packets_dropped = 0;
    integer probes_sent = 0;
    integer retransmissions_sent = 0;
    integer reset_cycles = 0;
    integer after_reset = 0;
    integer first_cycle_taken = -1;
    integer first_cycle_packet = -1;
    integer ack_pointer = 0;
    integer tx_starts_down = 0;
    integer early_retransmissions = 0;

    // DATAPATH_COUNT[4] against the first sends read from SDRAM, and the
    // accepted packets never sent, which bound it from above
    integer given_up = 0;
    integer first_sdram_sends = 0;
    integer never_sent = 0;

    integer k, j, c, id, w, length, start;
    reg [63:0] word, expected, mask;
    reg [31:0] pick;
    reg        last;

    // a read of the slot is queued in the SDRAM model
    function read_waiting;
        input integer slot;
        integer channel, entry;
        begin
            read_waiting = 1'b0;
            for (channel = 0; channel < 2; channel = channel + 1)
                for (entry = read_head[channel]; entry < read_tail[channel]; entry = entry + 1)
                    if (read_queue[channel * 8 + entry % 8] == slot)
                        read_waiting = 1'b1;
        end
    endfunction

    // ========================================================================
    // Models, one clocked block so that their updates are ordered
    // ========================================================================

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        scrub_tick <= (cycle % 64) == 0;

        if (core_rst) begin
            // ---------------- reset: interfaces idle, models cleared ----------------
            reset_cycles = reset_cycles + 1;
            if (pkt_ready || rel_ready || probe_ready || sd_rd_ready != 2'b00)
                fail("a ready is high during reset");
            if (new_valid || tx_valid || sd_wr_valid != 2'b00 || sd_rd_req_valid != 2'b00 ||
                done_valid || rd_error_valid)
                fail("a valid is high during reset");
            new_head = 0; new_tail = 0;
            resp_head = 0; resp_tail = 0; resp_last_due = 0;
            release_head = 0; release_tail = 0;
            send_head = 0; send_tail = 0;
            probe_head = 0; probe_tail = 0;
            hold_count = 0;
            tx_active = 0;
            for (k = 0; k < SLOTS; k = k + 1) begin
                if (slot_busy[k] && slot_sends[k] == 0)
                    never_sent = never_sent + 1;
                slot_busy[k] = 1'b0;
                slot_outstanding[k] = 0;
                slot_queued[k] = 1'b0;
                slot_held[k] = 1'b0;
                slot_sends[k] = 0;
                slot_read_error[k] = 1'b0;
                slot_bad_header[k] = 1'b0;
                slot_error_expected[k] = 0;
                write_pending[k] = 0;
            end
            for (c = 0; c < 2; c = c + 1) begin
                write_active[c] = 0;
                read_active[c] = 0;
                read_head[c] = 0;
                read_tail[c] = 0;
            end
            resp_valid <= 1'b0;
            rel_valid <= 1'b0;
            probe_valid <= 1'b0;
            sd_rd_valid <= 2'b00;
            after_reset = 1;

            // the builder holds a new packet on its port as reset ends
            if (!(present_at_reset && source_active && source_id == first_cycle_packet)) begin
                source_active = 0;
                pkt_valid <= 1'b0;
            end
            if (present_at_reset && source_budget > 0 && !source_active) begin
                id = next_packet;
                next_packet = next_packet + 1;
                packet_conn[id] = conn_number[id % 8];
                packet_class[id] = id % 3 == 0;
                packet_length[id] = 20;
                source_active = 1;
                source_id = id;
                source_word = 0;
                first_cycle_packet = id;
                pkt_valid <= 1'b1;
                pkt_first <= 1'b1;
                pkt_last <= 1'b0;
                pkt_count <= 4'd8;
                pkt_conn <= packet_conn[id];
                pkt_class <= packet_class[id];
                for (j = 0; j < 8; j = j + 1)
                    word[8*j +: 8] = payload_byte(id, j);
                pkt_data <= word;
            end
        end else begin

            given_up = given_up + ev_counts[4];

            if (after_reset) begin
                if (first_cycle_packet >= 0)
                    first_cycle_taken = pkt_valid && pkt_ready;
                after_reset = 0;
            end

            // ---------------- packet source: handshake ----------------
            if (pkt_valid && pkt_ready) begin
                if (pkt_last) begin
                    new_queue[new_tail % RING] = source_id;
                    new_tail = new_tail + 1;
                    source_active = 0;
                    source_budget = source_budget - 1;
                end else
                    source_word = source_word + 1;
            end

            // ---------------- engine: new packet ----------------
            if (new_valid && new_ready) begin
                if (new_head == new_tail)
                    fail("new packet without a packet from the builder");
                else begin
                    id = new_queue[new_head % RING];
                    new_head = new_head + 1;
                    check(new_conn == packet_conn[id] && new_class == packet_class[id] &&
                          new_length == packet_length[id], "new_* fields");
                    check(new_parity == ^{new_conn, new_class, new_length}, "new_parity even");

                    rng_engine = xorshift(rng_engine);
                    k = -1;
                    if (rng_engine % 100 >= drop_rate) begin
                        start = allocate_lowest ? 0 : (rng_engine >> 8) % SLOTS;
                        for (j = 0; j < SLOTS; j = j + 1)
                            if (k < 0 && !slot_busy[(start + j) % SLOTS] &&
                                write_pending[(start + j) % SLOTS] == 0)
                                k = (start + j) % SLOTS;
                    end
                    rng_engine = xorshift(rng_engine);
                    resp_last_due = (resp_last_due > cycle ? resp_last_due : cycle) + 1 + rng_engine % 4;
                    resp_id[resp_tail % RING] = id;
                    resp_due[resp_tail % RING] = resp_last_due;
                    resp_ok[resp_tail % RING] = k >= 0;
                    resp_slot_index[resp_tail % RING] = k;
                    if (k >= 0) begin
                        slot_busy[k] = 1'b1;
                        slot_packet[k] = id;
                        slot_sends[k] = 0;
                        c = packet_conn[id];
                        packet_seq[id] = class_seq[c * 2 + packet_class[id]];
                        class_seq[c * 2 + packet_class[id]] = packet_seq[id] + 1;
                        packet_order[id] = conn_order[c];
                        conn_order[c] = packet_order[id] + 1;
                        packet_inc[id] = conn_inc[c];
                        write_expected[k * 4 + write_pending[k]] = id;
                        write_pending[k] = write_pending[k] + 1;
                    end
                    resp_tail = resp_tail + 1;
                end
            end

            // ---------------- engine: release driver ----------------
            if (rel_valid && rel_ready) begin
                k = release_queue[release_head % RING];
                send_id[send_tail % RING] = slot_packet[k];
                send_retx[send_tail % RING] = release_retx[release_head % RING];
                send_error[send_tail % RING] = slot_read_error[k];
                send_bad_header[send_tail % RING] = slot_bad_header[k];
                if (slot_read_error[k] || slot_bad_header[k])
                    slot_error_expected[k] = slot_error_expected[k] + 1;
                send_tail = send_tail + 1;
                release_head = release_head + 1;
                slot_outstanding[k] = slot_outstanding[k] + 1;
                slot_queued[k] = 1'b0;
            end
            rng_release = xorshift(rng_release);
            if ((rel_valid && !rel_ready) ||
                (release_head != release_tail && rng_release % 100 >= release_gap)) begin
                k = release_queue[release_head % RING];
                rel_valid <= 1'b1;
                rel_slot <= slot_number[k];
                rel_conn <= packet_conn[slot_packet[k]];
                rel_class <= packet_class[slot_packet[k]];
                rel_seq <= packet_seq[slot_packet[k]];
                rel_retransmit <= release_retx[release_head % RING];
            end else
                rel_valid <= 1'b0;

            // ---------------- engine: response driver ----------------
            resp_valid <= 1'b0;
            if (resp_head != resp_tail && resp_due[resp_head % RING] <= cycle) begin
                id = resp_id[resp_head % RING];
                k = resp_slot_index[resp_head % RING];
                resp_valid <= 1'b1;
                resp_accept <= resp_ok[resp_head % RING];
                resp_slot <= k >= 0 ? slot_number[k] : 12'hFFF;
                resp_seq <= packet_seq[id];
                resp_order <= packet_order[id];
                resp_incarnation <= packet_inc[id];
                if (resp_ok[resp_head % RING]) begin
                    packets_accepted = packets_accepted + 1;
                    if (release_hold) begin
                        hold_list[hold_count] = k;
                        hold_count = hold_count + 1;
                        slot_held[k] = 1'b1;
                    end else begin
                        release_queue[release_tail % RING] = k;
                        release_retx[release_tail % RING] = 1'b0;
                        release_tail = release_tail + 1;
                        slot_queued[k] = 1'b1;
                    end
                end else
                    packets_dropped = packets_dropped + 1;
                resp_head = resp_head + 1;
            end
            rng_engine = xorshift(rng_engine);
            new_ready <= rng_engine % 100 < new_ready_rate;

            // ---------------- engine: done and read error ----------------
            if (done_valid) begin
                k = slot_index(done_slot);
                if (k < 0 || slot_outstanding[k] == 0)
                    fail("done for a slot without a release outstanding");
                else begin
                    slot_outstanding[k] = slot_outstanding[k] - 1;
                    slot_sends[k] = slot_sends[k] + 1;
                    sends_done = sends_done + 1;
                    passed = passed + 1;

                    // a NAK before the SDRAM copy ends sends the packet again from staging
                    if (retransmit_early && slot_sends[k] == 1 && write_pending[k] != 0 &&
                        !slot_queued[k]) begin
                        release_queue[release_tail % RING] = k;
                        release_retx[release_tail % RING] = 1'b1;
                        release_tail = release_tail + 1;
                        slot_queued[k] = 1'b1;
                        early_retransmissions = early_retransmissions + 1;
                    end
                end
            end
            if (rd_error_valid) begin
                k = slot_index(rd_error_slot);
                if (k < 0 || slot_error_expected[k] == 0)
                    fail("rd_error_valid for a slot read without error");
                else begin
                    slot_error_expected[k] = slot_error_expected[k] - 1;
                    passed = passed + 1;
                end
            end

            // ---------------- engine: acknowledgement frees slots ----------------
            if (acknowledge) begin
                k = ack_pointer;
                ack_pointer = (ack_pointer + 1) % SLOTS;
                if (slot_busy[k] && !slot_held[k] && !slot_queued[k] && slot_outstanding[k] == 0 &&
                    slot_sends[k] > 0 && write_pending[k] == 0)
                    slot_busy[k] = 1'b0;
            end

            // ---------------- engine: probes ----------------
            if (probe_valid && probe_ready) begin
                probe_expected_conn[probe_tail % RING] = probe_conn;
                probe_expected_inc[probe_tail % RING] = probe_incarnation;
                probe_tail = probe_tail + 1;
                probes_wanted = probes_wanted - 1;
            end
            if (probe_valid && !probe_ready)
                probe_valid <= 1'b1;
            else if (probes_wanted > 0) begin
                rng_engine = xorshift(rng_engine);
                c = conn_number[rng_engine % 8];
                probe_valid <= 1'b1;
                probe_conn <= c;
                probe_incarnation <= conn_inc[c];
            end else
                probe_valid <= 1'b0;

            // ---------------- SDRAM: writes ----------------
            if (sd_wr_valid == 2'b11)
                fail("both SDRAM write channels valid at once");
            for (c = 0; c < 2; c = c + 1)
                if (sd_wr_valid[c] && sd_wr_ready[c]) begin
                    if (write_budget > 0)
                        write_budget = write_budget - 1;
                    if (sd_wr_first) begin
                        if (write_active[c])
                            fail("SDRAM write restarts before its last word");
                        write_active[c] = 1;
                        write_word[c] = 0;
                        write_good[c] = 1'b1;
                        k = slot_index({sd_wr_slot, c[0]});
                        write_slot[c] = k;
                        if (k < 0 || write_pending[k] == 0) begin
                            fail("SDRAM write to a slot or channel without a packet");
                            write_id[c] = -1;
                        end else
                            write_id[c] = write_expected[k * 4];
                    end else if (!write_active[c])
                        fail("SDRAM write word without a first word");
                    if (write_active[c] && write_id[c] >= 0) begin
                        k = write_slot[c];
                        id = write_id[c];
                        w = write_word[c];
                        length = packet_length[id];
                        last = w == words_of(length) - 1;
                        mask = (w == words_of(length) - 1 && length % 8 != 0) ?
                               byte_mask(length % 8) : {64{1'b1}};
                        expected = expected_word(id, 1'b0, 1'b0, 8'd0, 16'd0, w);
                        if (w < WORDS)
                            store[k * WORDS + w] = sd_wr_data;
                        if (((sd_wr_data ^ expected) & mask) != 64'd0) begin
                            if (write_good[c])
                                $display("  SDRAM slot %0d packet %0d word %0d: %h, expected %h",
                                         slot_number[k], id, w, sd_wr_data, expected);
                            write_good[c] = 1'b0;
                        end
                        if (sd_wr_last != last || sd_wr_poison)
                            write_good[c] = 1'b0;
                        write_word[c] = w + 1;
                        if (sd_wr_last || w + 1 >= words_of(length) + 2) begin
                            check(write_good[c] && sd_wr_last && last, "SDRAM slot content and framing");
                            for (j = 0; j < 3; j = j + 1)
                                write_expected[k * 4 + j] = write_expected[k * 4 + j + 1];
                            write_pending[k] = write_pending[k] - 1;
                            write_active[c] = 0;
                        end
                    end else if (sd_wr_last)
                        write_active[c] = 0;
                end
            // The last word of a copy waits for the second send of its slot, so the
            // buffer is still held when the early retransmission is looked up. A read
            // request for the slot ends the wait, so that a wrong read cannot deadlock.
            rng_sdram = xorshift(rng_sdram);
            for (c = 0; c < 2; c = c + 1)
                sd_wr_ready[c] <= rng_sdram[8*(1-c) +: 8] % 100 < sdram_rate && write_budget != 0 &&
                                  !(retransmit_early && write_active[c] && write_id[c] >= 0 &&
                                    write_word[c] == words_of(packet_length[write_id[c]]) - 1 &&
                                    slot_sends[write_slot[c]] < 2 && !read_waiting(write_slot[c]));

            // ---------------- SDRAM: read requests ----------------
            for (c = 0; c < 2; c = c + 1)
                if (sd_rd_req_valid[c] && sd_rd_req_ready[c]) begin
                    k = slot_index({sd_rd_req_slot, c[0]});
                    if (k < 0)
                        fail("SDRAM read of a slot or channel without a packet");
                    else begin
                        check(write_pending[k] == 0, "no SDRAM read of a packet still held in staging");
                        if (slot_sends[k] == 0)
                            first_sdram_sends = first_sdram_sends + 1;
                        read_queue[c * 8 + read_tail[c] % 8] = k;
                        read_tail[c] = read_tail[c] + 1;
                    end
                end
            rng_sdram = xorshift(rng_sdram);
            sd_rd_req_ready <= {read_tail[1] - read_head[1] < 7 && rng_sdram[7:0] % 100 < sdram_rate,
                                read_tail[0] - read_head[0] < 7 && rng_sdram[15:8] % 100 < sdram_rate};

            // ---------------- SDRAM: read data ----------------
            for (c = 0; c < 2; c = c + 1) begin
                if (sd_rd_valid[c] && sd_rd_ready[c]) begin
                    read_word[c] = read_word[c] + 1;
                    if (read_word[c] == read_words[c]) begin
                        read_active[c] = 0;
                        sdram_reads = sdram_reads + 1;
                    end
                end
                // a read waits for the slot's write, as the controller orders them
                if (!read_active[c] && read_head[c] != read_tail[c]) begin
                    k = read_queue[c * 8 + read_head[c] % 8];
                    if (write_pending[k] == 0) begin
                        read_head[c] = read_head[c] + 1;
                        read_active[c] = 1;
                        read_slot[c] = k;
                        read_word[c] = 0;
                        length = {store[k * WORDS + 1][39:32], store[k * WORDS + 1][47:40]};
                        if (length < 1 || length > 1024) begin
                            fail("SDRAM slot header holds a bad length");
                            length = 8;
                        end
                        read_words[c] = words_of(length);
                        read_inject[c] = slot_read_error[k];
                        read_inject_word[c] = slot_error_word[k] < read_words[c] ? slot_error_word[k] :
                                              read_words[c] - 1;
                        read_corrupt[c] = slot_bad_header[k];
                        slot_read_error[k] = 1'b0;
                        slot_bad_header[k] = 1'b0;
                    end
                end
            end
            rng_sdram = xorshift(rng_sdram);
            for (c = 0; c < 2; c = c + 1) begin
                if (sd_rd_valid[c] && !sd_rd_ready[c]) begin
                    // hold the word
                end else if (read_active[c] && rng_sdram[8*c +: 8] % 100 < sdram_rate) begin
                    k = read_slot[c];
                    w = read_word[c];
                    word = store[k * WORDS + w];
                    if (w == 1 && read_corrupt[c])
                        word[15:8] = ~word[15:8];
                    length = {store[k * WORDS + 1][39:32], store[k * WORDS + 1][47:40]};
                    sd_rd_valid[c] <= 1'b1;
                    sd_rd_data[64*c +: 64] <= word;
                    sd_rd_first[c] <= w == 0;
                    sd_rd_last[c] <= w == read_words[c] - 1;
                    sd_rd_count[4*c +: 4] <= (w == read_words[c] - 1 && length % 8 != 0) ? length % 8 : 8;
                    sd_rd_error[c] <= read_inject[c] && w == read_inject_word[c];
                end else
                    sd_rd_valid[c] <= 1'b0;
            end

            // ---------------- MAC: transmit checker ----------------
            if (tx_valid && tx_ready) begin
                if (tx_first) begin
                    if (tx_active)
                        fail("transmit packet starts before the last word of the previous one");
                    if (down_watch)
                        tx_starts_down = tx_starts_down + 1;
                    tx_active = 1;
                    tx_word = 0;
                    tx_good = 1'b1;
                    tx_poison_seen = 1'b0;
                    tx_probe = tx_data[15:8] == 8'd2;
                    tx_skip_header = 1'b0;
                    tx_want_poison = 1'b0;
                    if (tx_probe) begin
                        if (probe_head == probe_tail) begin
                            fail("PROBE sent without a probe request");
                            tx_good = 1'b0;
                        end else begin
                            tx_probe_conn = probe_expected_conn[probe_head % RING];
                            tx_probe_inc = probe_expected_inc[probe_head % RING];
                            probe_head = probe_head + 1;
                        end
                        tx_words = 3;
                    end else if (send_head == send_tail) begin
                        fail("DATA sent without a release");
                        tx_good = 1'b0;
                        tx_words = 3;
                    end else begin
                        tx_id = send_id[send_head % RING];
                        tx_retx = send_retx[send_head % RING];
                        tx_want_poison = send_error[send_head % RING] || send_bad_header[send_head % RING];
                        tx_skip_header = send_bad_header[send_head % RING];
                        send_head = send_head + 1;
                        tx_words = words_of(packet_length[tx_id]);
                    end
                end else if (!tx_active)
                    fail("transmit word outside a packet");

                if (tx_active) begin
                    tx_poison_seen = tx_poison_seen | tx_poison;
                    w = tx_word;
                    expected = expected_word(tx_id, tx_retx, tx_probe, tx_probe_conn, tx_probe_inc, w);
                    if (!tx_probe && w == tx_words - 1 && packet_length[tx_id] % 8 != 0)
                        mask = byte_mask(packet_length[tx_id] % 8);
                    else
                        mask = {64{1'b1}};
                    if (tx_skip_header && w == 1)
                        mask = mask & ~64'h0000_0000_0000_FFFF;
                    if (((tx_data ^ expected) & mask) != 64'd0) begin
                        if (tx_good)
                            $display("  %0s packet %0d word %0d: %h, expected %h",
                                     tx_probe ? "PROBE" : "DATA", tx_id, w, tx_data, expected);
                        tx_good = 1'b0;
                    end
                    if (tx_count != ((mask == {64{1'b1}} || (tx_skip_header && w == 1)) ? 4'd8 :
                                     packet_length[tx_id] % 8)) begin
                        if (tx_good)
                            $display("  packet %0d word %0d: count %0d", tx_id, w, tx_count);
                        tx_good = 1'b0;
                    end
                    if (tx_last != (w == tx_words - 1))
                        tx_good = 1'b0;
                    tx_word = w + 1;
                    if (tx_last || w + 1 > tx_words + 2) begin
                        if (tx_poison_seen != tx_want_poison)
                            $display("  packet %0d: poison %0d, expected %0d",
                                     tx_id, tx_poison_seen, tx_want_poison);
                        check(tx_good && tx_last && tx_poison_seen == tx_want_poison,
                              tx_probe ? "PROBE header and framing" :
                              "DATA header, payload and framing");
                        if (tx_probe)
                            probes_sent = probes_sent + 1;
                        else if (tx_retx)
                            retransmissions_sent = retransmissions_sent + 1;
                        tx_active = 0;
                    end
                end
            end
            rng_mac = xorshift(rng_mac);
            tx_ready <= rng_mac % 100 < tx_rate;

            // ---------------- packet source: next word ----------------
            rng_source = xorshift(rng_source);
            if (!(pkt_valid && !pkt_ready)) begin
                if (!source_active && source_budget > 0 && rng_source % 100 >= source_gap) begin
                    id = next_packet;
                    next_packet = next_packet + 1;
                    rng_source = xorshift(rng_source);
                    packet_conn[id] = conn_number[rng_source % 8];
                    packet_class[id] = rng_source[8];
                    case (rng_source[19:16])
                        0: length = 1;
                        1: length = 8;
                        2: length = 9;
                        3: length = 1024;
                        4: length = 1023;
                        5: length = 7;
                        6: length = 16;
                        7: length = 17;
                        default: length = 1 + (rng_source[31:20] % 300);
                    endcase
                    if (fixed_length > 0)
                        length = fixed_length;
                    packet_length[id] = length;
                    source_active = 1;
                    source_id = id;
                    source_word = 0;
                end
                rng_source = xorshift(rng_source);
                if (source_active && rng_source % 100 >= source_gap / 2) begin
                    id = source_id;
                    length = packet_length[id];
                    w = source_word;
                    for (j = 0; j < 8; j = j + 1)
                        word[8*j +: 8] = payload_byte(id, w * 8 + j);
                    pkt_valid <= 1'b1;
                    pkt_data <= word;
                    pkt_first <= w == 0;
                    pkt_last <= (w + 1) * 8 >= length;
                    pkt_count <= (w + 1) * 8 >= length ? length - w * 8 : 8;
                    pkt_conn <= packet_conn[id];
                    pkt_class <= packet_class[id];
                end else
                    pkt_valid <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Sequence helpers
    // ========================================================================

    integer guard;

    function quiet;
        input dummy;
        integer m;
        begin
            quiet = source_budget == 0 && !source_active && new_head == new_tail &&
                    resp_head == resp_tail && release_head == release_tail &&
                    send_head == send_tail && probe_head == probe_tail && probes_wanted == 0 &&
                    !tx_active && !tx_valid && !new_valid;
            for (m = 0; m < SLOTS; m = m + 1)
                if (slot_outstanding[m] != 0 || write_pending[m] != 0)
                    quiet = 1'b0;
        end
    endfunction

    task drain;
        input [8*40-1:0] label;
        begin
            guard = 0;
            while (!quiet(1'b0) && guard < 20000) begin
                @(negedge core_clk);
                guard = guard + 1;
            end
            if (guard >= 20000) begin
                fail(label);
                $display("  drain state: budget %0d new %0d/%0d resp %0d/%0d rel %0d/%0d send %0d/%0d probe %0d/%0d",
                         source_budget, new_head, new_tail, resp_head, resp_tail,
                         release_head, release_tail, send_head, send_tail, probe_head, probe_tail);
            end else
                passed = passed + 1;
            repeat (20) @(negedge core_clk);
        end
    endtask

    task release_held;
        input shuffle;
        integer m, other, temporary;
        begin
            if (shuffle)
                for (m = hold_count - 1; m > 0; m = m - 1) begin
                    rng_release = xorshift(rng_release);
                    other = rng_release % (m + 1);
                    temporary = hold_list[m];
                    hold_list[m] = hold_list[other];
                    hold_list[other] = temporary;
                end
            for (m = 0; m < hold_count; m = m + 1) begin
                release_queue[release_tail % RING] = hold_list[m];
                release_retx[release_tail % RING] = 1'b0;
                release_tail = release_tail + 1;
                slot_queued[hold_list[m]] = 1'b1;
                slot_held[hold_list[m]] = 1'b0;
            end
            hold_count = 0;
        end
    endtask

    task retransmit;
        input integer k;
        begin
            release_queue[release_tail % RING] = k;
            release_retx[release_tail % RING] = 1'b1;
            release_tail = release_tail + 1;
            slot_queued[k] = 1'b1;
        end
    endtask

    task free_all;
        integer m;
        begin
            for (m = 0; m < SLOTS; m = m + 1)
                if (slot_outstanding[m] == 0 && !slot_queued[m] && !slot_held[m])
                    slot_busy[m] = 1'b0;
        end
    endtask

    function integer sent_slot;
        input integer skip;
        integer m, found;
        begin
            found = -1;
            for (m = 0; m < SLOTS; m = m + 1)
                if (found < 0 && slot_busy[m] && slot_sends[m] > 0 && slot_outstanding[m] == 0 &&
                    !slot_queued[m] && write_pending[m] == 0 && m >= skip)
                    found = m;
            sent_slot = found;
        end
    endfunction

    task wait_cycles;
        input integer count;
        begin
            repeat (count) @(negedge core_clk);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    integer reads_before, accepted_before, retx_before, target, other_target, m;
    integer probes_before, sends_before, given_up_before;
    integer held_slots [0:7];
    integer stale_errors;

    // ========================================================================
    // Descriptor upsets
    // ========================================================================

    // One bit of a held buffer's three descriptor words is flipped now and
    // then, at most once while the buffer stays held, so a fetch sees no more
    // than a single error. The header and slot checks then cover its correction.
    reg [BUFFERS-1:0] desc_upset_done = 0;
    integer           desc_upsets = 0;
    integer           desc_buffer;
    integer           desc_bit;

    always @(posedge core_clk)
        if (!core_rst) begin
            desc_upset_done = desc_upset_done & dut.held;
            rng_upset = xorshift(rng_upset);
            desc_buffer = (rng_upset >> 8) % BUFFERS;
            desc_bit    = (rng_upset >> 16) % 108;
            if (rng_upset % 211 == 0 && dut.held[desc_buffer] && !desc_upset_done[desc_buffer]) begin
                desc_upset_done[desc_buffer] = 1'b1;
                desc_upsets = desc_upsets + 1;
                dut.desc_memory.memory[4 * desc_buffer + desc_bit / 36] =
                    dut.desc_memory.memory[4 * desc_buffer + desc_bit / 36] ^ (36'd1 << (desc_bit % 36));
            end
        end

    // ========================================================================
    // Staging upsets
    // ========================================================================

    integer     corrected_seen = 0;
    integer     uncorrectable_seen = 0;
    reg  [10:0] upset_address = 11'd0;
    reg  [63:0] upset_data = 64'd0;
    wire [7:0]  upset_check;
    reg  [63:0] writeback_data = 64'd0;
    reg  [7:0]  writeback_check = 8'd0;
    integer     writeback_seen = 0;
    integer     writeback_held_off = 0;
    integer     tries;

    secded_encode #(.DATA_WIDTH(64)) upset_encoder (
        .data  (upset_data),
        .check (upset_check)
    );

    always @(posedge core_clk)
        if (!core_rst) begin
            corrected_seen = corrected_seen + ev_ecc_corrected;
            uncorrectable_seen = uncorrectable_seen + ev_ecc_uncorrectable;
            if (dut.scrub_writeback && pkt_valid)
                writeback_held_off = writeback_held_off + 1;
            if (dut.staging.memory.back_en && dut.staging.memory.rd_addr == upset_address) begin
                writeback_seen = writeback_seen + 1;
                writeback_data = dut.staging.memory.back_data[63:0];
                writeback_check = dut.staging.memory.back_data[71:64];
            end
        end

    // Write a word with one flipped bit through the staging write port,
    // just ahead of the scrub and into a free buffer.
    task upset_next_scrub;
        input integer bit_index;
        begin
            guard = 0;
            while ((dut.scrub_address >= 12'd2047 ||
                    dut.in_use[dut.scrub_address[10:7] + (dut.scrub_address[6:0] == 7'h7F)]) && guard < 20000) begin
                @(negedge core_clk);
                guard = guard + 1;
            end
            upset_address = dut.scrub_address + 11'd1;
            upset_data = {$random, $random};
            #1;
            force dut.staging.memory.wr_en = 1'b1;
            force dut.staging.memory.wr_addr = upset_address;
            force dut.staging.memory.wr_data = {upset_check, upset_data} ^ (72'd1 << bit_index);
            @(posedge core_clk);
            #1;
            release dut.staging.memory.wr_en;
            release dut.staging.memory.wr_addr;
            release dut.staging.memory.wr_data;
            // the forced write itself may show on the collapsed port nets
            writeback_seen = 0;
        end
    endtask

    // ========================================================================
    // Descriptor scrub
    // ========================================================================

    integer     desc_scrub_reads = 0;
    integer     desc_scrub_backs = 0;
    integer     desc_scrub_retries = 0;
    integer     scrub_wraps = 0;
    integer     desc_scrub_word;
    reg  [35:0] desc_scrub_flip;
    reg  [35:0] desc_scrub_saved;

    always @(posedge core_clk)
        if (!core_rst) begin
            desc_scrub_reads   = desc_scrub_reads + dut.desc_scrub_read;
            desc_scrub_backs   = desc_scrub_backs + dut.desc_scrub_back;
            desc_scrub_retries = desc_scrub_retries + dut.scrub_retry;
            scrub_wraps        = scrub_wraps + ev_scrub_wrap;
        end

    // Move the scrub to a word while no scrub read is in flight.
    task park_scrub;
        input integer address;
        begin
            @(negedge core_clk);
            while (dut.scrub_issued || dut.scrub_pending || dut.scrub_finish)
                @(negedge core_clk);
            dut.scrub_address = address;
        end
    endtask

    task wait_scrub_past;
        begin
            guard = 0;
            while (dut.scrub_address != upset_address + 11'd1 && guard < 2000) begin
                @(negedge core_clk);
                guard = guard + 1;
            end
            check(guard < 2000, "scrub reaches the upset word");
            wait_cycles(4);
        end
    endtask

    initial begin
        conn_number[0] = 8'd0;   conn_number[1] = 8'd1;   conn_number[2] = 8'd2;
        conn_number[3] = 8'd37;  conn_number[4] = 8'd128; conn_number[5] = 8'd200;
        conn_number[6] = 8'd254; conn_number[7] = 8'd255;
        for (m = 0; m < 256; m = m + 1) begin
            conn_inc[m] = 16'h8001 ^ (m * 16'h0F3B);
            conn_order[m] = 16'hFFF0 + m[3:0];
            class_seq[2 * m] = 16'hFFFA + m[2:0];
            class_seq[2 * m + 1] = 16'h00FE ^ {m[7:0], 8'h00};
        end
        for (m = 0; m < SLOTS; m = m + 1) begin
            slot_number[m] = (m * 1237 + 5) % 4096;
            slot_error_word[m] = 0;
        end
        for (m = 0; m < SLOTS * WORDS; m = m + 1)
            store[m] = 64'd0;

        repeat (5) @(posedge core_clk);
        core_rst <= 1'b0;
        wait_cycles(10);

        // the descriptor words are scrubbed first, under the first traffic
        park_scrub(2048);

        // ---------------- sends from staging ----------------
        $display("staged sends");
        acknowledge = 1; source_gap = 85; tx_rate = 100; sdram_rate = 90;
        reads_before = sdram_reads;
        source_budget = 40;
        drain("drain after staged sends");
        check(sdram_reads == reads_before, "prompt first sends come from staging");

        // ---------------- mixed traffic with drops and probes ----------------
        $display("mixed traffic");
        source_gap = 10; tx_rate = 60; sdram_rate = 70; drop_rate = 15; release_gap = 30;
        probes_wanted = 6;
        source_budget = 120;
        drain("drain after mixed traffic");
        check(packets_dropped > 0, "some packets dropped by the engine");
        drop_rate = 0;

        // ---------------- late release evicts staging ----------------
        $display("late release");
        wait_cycles(200);
        free_all;
        acknowledge = 0; release_hold = 1; source_gap = 0; tx_rate = 80; sdram_rate = 80;
        reads_before = sdram_reads;
        accepted_before = packets_accepted;
        source_budget = 40;
        drain("drain while packets are held");
        check(packets_accepted - accepted_before == 40, "40 held packets accepted");
        release_held(1'b1);
        release_hold = 0;
        drain("drain after late release");
        $display("  %0d of %0d late sends read from SDRAM", sdram_reads - reads_before,
                 packets_accepted - accepted_before);
        check(sdram_reads - reads_before == packets_accepted - accepted_before - BUFFERS,
              "late sends beyond staging read from SDRAM");

        // ---------------- sent buffer freed with staging full ----------------
        // Sixteen held packets fill staging. The SDRAM copy of the first ends,
        // and the copy of the second stops after five words, so the first is
        // the only copied buffer. The first is released and sent from staging,
        // and a seventeenth packet arrives during that send. The sent buffer
        // is freed as the send ends, while no buffer is free yet, and the
        // packet takes it. No buffer is given up before its first send.
        $display("sent buffer freed with staging full");
        wait_cycles(200);
        free_all;
        check(dut.in_use == 0, "staging empty before the full-staging send");
        acknowledge = 0; release_hold = 1; source_gap = 0; tx_rate = 100; sdram_rate = 90;
        fixed_length = 1024;
        write_budget = words_of(1024) + 5;
        reads_before = sdram_reads;
        accepted_before = packets_accepted;
        given_up_before = given_up;
        source_budget = BUFFERS;
        guard = 0;
        while ((hold_count < BUFFERS || write_budget != 0) && guard < 20000) begin
            @(negedge core_clk);
            guard = guard + 1;
        end
        check(hold_count == BUFFERS && write_budget == 0, "staging full of held packets");
        target = hold_list[0];
        for (m = 1; m < hold_count; m = m + 1)
            hold_list[m - 1] = hold_list[m];
        hold_count = hold_count - 1;
        slot_held[target] = 1'b0;
        release_queue[release_tail % RING] = target;
        release_retx[release_tail % RING] = 1'b0;
        release_tail = release_tail + 1;
        slot_queued[target] = 1'b1;
        guard = 0;
        while (!(tx_active && tx_id == slot_packet[target]) && guard < 20000) begin
            @(negedge core_clk);
            guard = guard + 1;
        end
        source_budget = 1;
        while (!pkt_valid && guard < 20000) begin
            @(negedge core_clk);
            guard = guard + 1;
        end
        check(guard < 20000 && tx_active && tx_id == slot_packet[target] && slot_sends[target] == 0 &&
              dut.in_use == {BUFFERS{1'b1}}, "a packet waits with staging full during the send");
        wait_cycles(400);
        write_budget = -1;
        release_held(1'b0);
        release_hold = 0;
        drain("drain after the full-staging send");
        fixed_length = 0;
        $display("  %0d buffers given up, %0d SDRAM reads", given_up - given_up_before,
                 sdram_reads - reads_before);
        check(packets_accepted - accepted_before == BUFFERS + 1 && sdram_reads == reads_before,
              "every packet of the full-staging send sent from staging");
        check(given_up == given_up_before, "a buffer freed by its send is not given up");

        // ---------------- retransmissions ----------------
        $display("retransmissions");
        reads_before = sdram_reads;
        retx_before = retransmissions_sent;
        for (m = 0; m < 12; m = m + 1) begin
            target = sent_slot(m * 3);
            if (target >= 0 && !slot_queued[target])
                retransmit(target);
        end
        drain("drain after retransmissions");
        check(retransmissions_sent - retx_before >= 10, "retransmissions sent");
        check(sdram_reads - reads_before == retransmissions_sent - retx_before,
              "retransmissions of sent packets read from SDRAM");

        // ---------------- retransmission while the packet is in staging ----------------
        $display("retransmission from staging");
        source_gap = 0; tx_rate = 100; sdram_rate = 10;
        reads_before = sdram_reads;
        retx_before = retransmissions_sent;
        retransmit_early = 1;
        source_budget = 4;
        drain("drain after early retransmissions");
        retransmit_early = 0;
        sdram_rate = 80;
        check(early_retransmissions > 0 && retransmissions_sent - retx_before == early_retransmissions,
              "retransmissions before the SDRAM copy ends");
        $display("  %0d retransmissions before the SDRAM copy ends, %0d SDRAM reads",
                 early_retransmissions, sdram_reads - reads_before);
        check(sdram_reads == reads_before, "retransmissions of held packets come from staging");

        // ---------------- uncorrectable SDRAM read ----------------
        $display("SDRAM read error");
        target = sent_slot(0);
        other_target = sent_slot(target + 1);
        slot_read_error[target] = 1'b1;
        slot_error_word[target] = 4;
        slot_read_error[other_target] = 1'b1;
        slot_error_word[other_target] = 200;
        retransmit(target);
        retransmit(other_target);
        drain("drain after read errors");
        check(slot_error_expected[target] == 0 && slot_error_expected[other_target] == 0,
              "rd_error_valid for each errored read");

        // ---------------- stored header differs from the release ----------------
        $display("SDRAM header check");
        target = sent_slot(5);
        slot_bad_header[target] = 1'b1;
        retransmit(target);
        drain("drain after header mismatch");
        check(slot_error_expected[target] == 0, "a read with the wrong header is handled as uncorrectable");
        slot_error_expected[target] = 0;

        // ---------------- aborted slots taken again ----------------
        $display("slot reuse after abort");
        free_all;
        allocate_lowest = 1; release_hold = 1; source_gap = 0;
        source_budget = 6;
        drain("drain of packets to abort");
        for (m = 0; m < hold_count; m = m + 1) begin
            held_slots[m] = hold_list[m];
            slot_busy[hold_list[m]] = 1'b0;
            slot_held[hold_list[m]] = 1'b0;
        end
        never_sent = never_sent + hold_count;
        check(hold_count == 6, "six packets held for abort");
        hold_count = 0;
        release_hold = 0;
        source_budget = 6;
        drain("drain after slot reuse");
        allocate_lowest = 0;

        // ---------------- port down ----------------
        $display("port down");
        acknowledge = 1;
        port_down = 1'b1;
        wait_cycles(400);
        down_watch = 1;
        accepted_before = packets_accepted;
        probes_before = probes_sent;
        probes_wanted = 3;
        source_gap = 20;
        source_budget = 8;
        wait_cycles(3000);
        check(tx_starts_down == 0, "no send starts while the port is down");
        check(packets_accepted > accepted_before &&
              (release_tail - release_head) + (send_tail - send_head) == packets_accepted - accepted_before,
              "releases wait while the port is down");
        check(probes_sent == probes_before, "no PROBE while the port is down");
        down_watch = 0;
        port_down = 1'b0;
        drain("drain after port up");

        // ---------------- scrub correction ----------------
        $display("scrub correction");
        m = corrected_seen;
        upset_next_scrub(37);
        wait_scrub_past;
        check(corrected_seen == m + 1, "scrub reports the corrected word");
        if (!(writeback_seen == 1 && writeback_data === upset_data))
            $display("  write-back seen %0d, %h, expected %h at %h", writeback_seen, writeback_data, upset_data, upset_address);
        check(writeback_seen == 1 && writeback_data === upset_data, "scrub writes the corrected word back");
        check(writeback_check === upset_check, "scrub writes the check bits of the corrected word");

        // a flipped Hamming check bit, then a flipped overall parity bit
        for (tries = 0; tries < 2; tries = tries + 1) begin
            m = corrected_seen;
            upset_next_scrub(tries ? 71 : 66);
            wait_scrub_past;
            check(corrected_seen == m + 1, "scrub reports a corrected check bit");
            check(writeback_seen == 1 && writeback_data === upset_data && writeback_check === upset_check,
                  "scrub writes a corrected check bit back");
        end

        // the write-back holds ingest off for its cycle while packets arrive
        source_gap = 0; tx_rate = 80; sdram_rate = 80;
        for (tries = 0; tries < 4; tries = tries + 1) begin
            upset_next_scrub(tries * 17);
            // packets start as the scrub read lands, so the write-back meets them
            guard = 0;
            while (!(dut.scrub_issued && dut.scrub_address == upset_address) && guard < 2000) begin
                @(negedge core_clk);
                guard = guard + 1;
            end
            source_budget = 4;
            wait_scrub_past;
            drain("drain after a scrub correction under traffic");
        end
        $display("  %0d write-backs met a packet word", writeback_held_off);
        check(writeback_held_off > 0, "a scrub write-back meets a packet word");
        check(uncorrectable_seen == 0, "no uncorrectable staging word");

        // ---------------- descriptor scrub ----------------
        $display("descriptor scrub");
        $display("  %0d descriptor scrub reads, %0d write-backs, %0d retries, %0d scrub passes",
                 desc_scrub_reads, desc_scrub_backs, desc_scrub_retries, scrub_wraps);
        check(desc_scrub_reads >= 64, "scrub reads every descriptor word under traffic");
        check(scrub_wraps >= 1, "scrub pass covers staging and descriptors");

        // Part 3 of a buffer is never written, so only the scrub sees an upset
        // there: a data bit, a Hamming check bit, the parity bit, then a double
        // error. Last, a data bit in part 0 of the buffer that ingest fills next,
        // which the scrub must pass while the link is idle.
        for (tries = 0; tries < 5; tries = tries + 1) begin
            desc_scrub_word = tries == 4 ? 4 * dut.first_free : 4 * (4 * tries + 1) + 3;
            desc_scrub_flip = tries == 0 ? 36'd1 << 9 : tries == 1 ? 36'd1 << 30 :
                              tries == 2 ? 36'd1 << 35 : tries == 3 ? 36'h3 : 36'd1 << 3;
            desc_scrub_saved = tries == 4 ? dut.desc_memory.memory[desc_scrub_word] : 36'd0;
            m = corrected_seen;
            other_target = uncorrectable_seen;
            park_scrub(2048 + desc_scrub_word);
            dut.desc_memory.memory[desc_scrub_word] = desc_scrub_saved ^ desc_scrub_flip;
            guard = 0;
            while (dut.scrub_address != 2049 + desc_scrub_word && guard < 2000) begin
                @(negedge core_clk);
                guard = guard + 1;
            end
            check(guard < 2000, "scrub reaches the descriptor word");
            wait_cycles(4);
            if (tries != 3) begin
                check(corrected_seen == m + 1 && uncorrectable_seen == other_target,
                      "scrub reports a corrected descriptor word");
                check(dut.desc_memory.memory[desc_scrub_word] === desc_scrub_saved,
                      "scrub writes the corrected descriptor word back");
            end else begin
                check(uncorrectable_seen == other_target + 1 && corrected_seen == m,
                      "scrub reports an uncorrectable descriptor word");
                check(dut.desc_memory.memory[desc_scrub_word] === 36'h3,
                      "scrub leaves an uncorrectable descriptor word");
                dut.desc_memory.memory[desc_scrub_word] = 36'd0;
            end
        end

        // ---------------- reset in mid-traffic ----------------
        $display("reset in mid-traffic");
        source_gap = 10; tx_rate = 70; sdram_rate = 75; drop_rate = 10;
        probes_wanted = 2;
        source_budget = 60;
        wait_cycles(600);
        // the reset is placed on the next send in progress while packets still arrive
        repeat (2000) if (!(source_budget > 0 && tx_active)) @(negedge core_clk);
        check(source_budget > 0 && tx_active, "reset falls in mid-traffic");
        present_at_reset = 1;
        source_budget = 1;
        probes_wanted = 0;
        // the engine accepts the packet after reset, so one send of it is due
        drop_rate = 0;
        core_rst = 1'b1;
        wait_cycles(4);
        @(posedge core_clk);
        core_rst <= 1'b0;
        sends_before = sends_done;
        wait_cycles(2);
        present_at_reset = 0;
        drain("drain of the packet after reset");
        check(first_cycle_taken == 1, "packet word taken in the first cycle after reset");
        check(sends_done == sends_before + 1, "packet after reset sent once");

        source_budget = 60;
        probes_wanted = 2;
        drop_rate = 10;
        drain("drain after reset traffic");

        for (m = 0; m < SLOTS; m = m + 1)
            if (slot_error_expected[m] != 0 || slot_outstanding[m] != 0)
                fail("release without done or expected rd_error at the end");

        $display("%0d buffers given up before the first send, %0d first sends read from SDRAM, %0d packets never sent",
                 given_up, first_sdram_sends, never_sent);
        check(given_up >= first_sdram_sends && given_up <= first_sdram_sends + never_sent,
              "buffers given up before the first send");

        $display("%0d descriptor upsets", desc_upsets);
        check(desc_upsets > 0, "single upsets in held descriptors");

        $display("%0d accepted, %0d dropped, %0d sends, %0d SDRAM reads, %0d retransmissions, %0d probes",
                 packets_accepted, packets_dropped, sends_done, sdram_reads,
                 retransmissions_sent, probes_sent);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50000000;
        fail("time limit");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
