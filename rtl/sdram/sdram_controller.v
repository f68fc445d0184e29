// ============================================================================
// sdram_controller.v  One SDRAM channel with ECC and port arbitration
// ============================================================================

module sdram_controller #(
    parameter CHANNEL        = 0,

    // assumed part, -7 grade, in cycles of 10 ns
    parameter CAS_LATENCY    = 2,
    parameter T_RCD          = 2,
    parameter T_RP           = 2,
    parameter T_RAS          = 4,
    parameter T_RC           = 6,
    parameter T_RRD          = 2,
    parameter T_WR           = 2,
    parameter T_RFC          = 7,
    parameter T_MRD          = 2,
    parameter REFRESH_CYCLES = 780,
    parameter INIT_CYCLES    = 20000,

    // Cycles from a command leaving its fabric register to its read beat
    // reaching read_beat, less the CAS latency. Five holds for the pin
    // registers as modelled, a capture lag of 270 degrees and the
    // falling-edge stage of the read crossing.
    parameter CAPTURE_CYCLES = 5
) (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         sdram_clk,
    input  wire         sdram_capture_clk,
    input  wire         sdram_rst,

    input  wire [3:0]   wr_valid,
    output wire [3:0]   wr_ready,
    input  wire [255:0] wr_data,
    input  wire [3:0]   wr_first,
    input  wire [3:0]   wr_last,
    input  wire [43:0]  wr_slot,
    input  wire [3:0]   wr_poison,

    input  wire [3:0]   rd_req_valid,
    output wire [3:0]   rd_req_ready,
    input  wire [43:0]  rd_req_slot,

    output wire [3:0]   rd_valid,
    input  wire [3:0]   rd_ready,
    output wire [255:0] rd_data,
    output wire [3:0]   rd_first,
    output wire [3:0]   rd_last,
    output wire [15:0]  rd_count,
    output wire [3:0]   rd_error,

    output wire         sdram_clk_pad,
    output wire         sdram_cke,
    output wire         sdram_cs_n,
    output wire         sdram_ras_n,
    output wire         sdram_cas_n,
    output wire         sdram_we_n,
    output wire [1:0]   sdram_ba,
    output wire [12:0]  sdram_a,
    output wire [4:0]   sdram_dqm,
    inout  wire [31:0]  sdram_dq,
    inout  wire [7:0]   sdram_cb,

    input  wire         scrub_tick,
    output wire         ev_ecc_corrected,
    output wire         ev_ecc_uncorrectable,
    output wire         ev_scrub_wrap,
    output wire         ev_poison_written
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The buffers and everything that counts their words share one reset from
    // either side. The sequencer itself resets with sdram_rst only, so a core
    // reset never stops refresh.
    wire core_link_rst;
    wire sdram_link_rst;
    wire sdram_lost;

    reset_sync core_link_reset (
        .clk     (core_clk),
        .arst_in (core_rst | sdram_rst),
        .rst     (core_link_rst)
    );

    reset_sync sdram_link_reset (
        .clk     (sdram_clk),
        .arst_in (core_rst | sdram_rst),
        .rst     (sdram_link_rst)
    );

    reset_sync sdram_lost_reset (
        .clk     (core_clk),
        .arst_in (sdram_rst),
        .rst     (sdram_lost)
    );

    // ------------------------------------------------------------------------
    // Write arbitration, core side
    // ------------------------------------------------------------------------

    reg        write_busy;
    reg        write_discard;
    reg [1:0]  write_port;
    reg [1:0]  write_turn;
    reg [10:0] write_slot_held;
    reg [8:0]  write_count;
    reg        write_poisoned;
    reg [8:0]  write_poison_at;

    wire [63:0] write_word;
    wire [10:0] write_slot_in;

    wire [3:0] write_request = wr_valid;
    reg  [1:0] write_grant;
    reg        write_grant_valid;
    integer    offset;

    always @* begin
        write_grant       = write_turn;
        write_grant_valid = 1'b0;
        for (offset = 3; offset >= 0; offset = offset - 1)
            if (write_request[write_turn + offset[1:0]]) begin
                write_grant       = write_turn + offset[1:0];
                write_grant_valid = 1'b1;
            end
    end

    // A frame cut by a reset continues without its first word. It is taken
    // and dropped up to its last word, so the port does not hang.
    wire        write_in_ready;
    wire        write_in_valid = write_busy && !write_discard && wr_valid[write_port] && !core_link_rst;
    wire        write_in_last  = wr_last[write_port];
    wire        write_take     = write_discard || write_in_ready;
    wire        write_move     = write_busy && wr_valid[write_port] && write_take && !core_link_rst;
    wire [10:0] write_slot_now = (write_count == 0) ? write_slot_in : write_slot_held;
    wire        poison_now     = write_poisoned || wr_poison[write_port];
    wire [8:0]  poison_at_now  = write_poisoned ? write_poison_at : write_count;
    wire [8:0]  words_now      = write_count[8] ? write_count : write_count + 1'b1;

    // The meta holds the index of the first poisoned word, or 511 for a clean
    // frame. The count stops at 256, the first word past a slot, so the two
    // never meet.
    wire [8:0]  clean_words    = poison_now ? poison_at_now : 9'd511;
    wire [21:0] write_meta_in  = {write_port, write_slot_now, clean_words};

    assign wr_ready = (write_busy && write_take && !core_link_rst) ? (4'b0001 << write_port) : 4'b0000;

    always @(posedge core_clk or posedge core_link_rst)
        if (core_link_rst) begin
            write_busy      <= 1'b0;
            write_discard   <= 1'b0;
            write_port      <= 2'd0;
            write_turn      <= 2'd0;
            write_slot_held <= 11'd0;
            write_count     <= 9'd0;
            write_poisoned  <= 1'b0;
            write_poison_at <= 9'd0;
        end else if (!write_busy) begin
            if (write_grant_valid) begin
                write_busy     <= 1'b1;
                write_discard  <= !wr_first[write_grant];
                write_port     <= write_grant;
                write_count    <= 9'd0;
                write_poisoned <= 1'b0;
            end
        end else if (write_move) begin
            write_slot_held <= write_slot_now;
            write_poisoned  <= poison_now;
            write_poison_at <= poison_at_now;
            write_count     <= words_now;
            if (write_in_last) begin
                write_busy <= 1'b0;
                write_turn <= write_port + 1'b1;
            end
        end

    // ------------------------------------------------------------------------
    // Write buffer
    // ------------------------------------------------------------------------

    wire        write_out_valid;
    wire        write_out_pop;
    wire [63:0] write_out_data;
    wire        write_out_first;
    wire        write_out_last;
    wire        write_out_error;
    wire        write_out_pending;
    wire        write_out_meta_error;
    wire [21:0] write_out_meta;
    wire        write_buffer_corrected;
    wire        write_buffer_uncorrectable;
    wire        write_buffer_pointer_error;
    wire        write_buffer_wrap;

    // The sequencer reads the head word one cycle before it pops it, so
    // after each pop the next word must be there at once. The buffer
    // therefore never drops its read-ahead words on a stall.
    frame_fifo_async #(
        .ADDR_WIDTH      (9),
        .META_WIDTH      (22),
        .FLUSH_ON_STALL  (0)
    ) write_buffer (
        .wr_clk            (core_clk),
        .wr_rst            (core_rst),
        .in_valid          (write_in_valid),
        .in_ready          (write_in_ready),
        .in_data           (write_word),
        .in_first          (write_count == 9'd0),
        .in_last           (write_in_last),
        .in_count          (4'd8),
        .in_meta           (write_meta_in),
        .in_drop           (1'b0),
        .in_abort          (1'b0),
        .in_pointer_error  (),
        .rd_clk            (sdram_clk),
        .rd_rst            (sdram_rst),
        .out_valid         (write_out_valid),
        .out_ready         (write_out_pop),
        .out_data          (write_out_data),
        .out_first         (write_out_first),
        .out_last          (write_out_last),
        .out_count         (),
        .out_meta          (write_out_meta),
        .out_error         (write_out_error),
        .out_pending       (write_out_pending),
        .out_meta_error    (write_out_meta_error),
        .pointer_error     (write_buffer_pointer_error),
        .ecc_corrected     (write_buffer_corrected),
        .ecc_uncorrectable (write_buffer_uncorrectable),
        .scrub_wrap        (write_buffer_wrap)
    );

    // ------------------------------------------------------------------------
    // Read requests, core side
    // ------------------------------------------------------------------------

    reg  [3:0] in_frame;
    reg        flushing;
    reg  [1:0] request_turn;
    reg  [1:0] request_grant;
    reg        request_grant_valid;

    always @* begin
        request_grant       = request_turn;
        request_grant_valid = 1'b0;
        for (offset = 3; offset >= 0; offset = offset - 1)
            if (rd_req_valid[request_turn + offset[1:0]]) begin
                request_grant       = request_turn + offset[1:0];
                request_grant_valid = 1'b1;
            end
    end

    wire        request_queue_full;
    wire        request_open = !request_queue_full && !flushing && !core_link_rst;
    wire        request_move = request_grant_valid && request_open;
    wire [10:0] request_slot_in;

    assign rd_req_ready = request_open ? (4'b0001 << request_grant) : 4'b0000;

    // A request carries the count of write frames accepted before it and is
    // served once that many have started, so a read never overtakes a write.
    // The write buffer holds up to 102 frames of the shortest packet (four
    // words and a header word each), so nine bits leave a margin of about
    // 150 frames lost to pointer upsets.
    reg  [8:0] write_frames_accepted;

    always @(posedge core_clk or posedge core_link_rst)
        if (core_link_rst)
            write_frames_accepted <= 9'd0;
        else if (write_move && write_in_last && !write_discard)
            write_frames_accepted <= write_frames_accepted + 1'b1;

    // Request queue, four entries in LUT RAM. Each entry has even parity,
    // which is checked on the sdram side up to the start of the read.
    reg  [2:0]  queue_head;
    reg  [2:0]  queue_tail;
    wire [22:0] queue_out;
    wire        queue_pop;
    wire        flush_start;

    assign request_queue_full = (queue_tail - queue_head) == 3'd4;

    // The slot parity of each port is formed ahead of the port pick, to keep
    // the parity tree off the grant path.
    wire        request_slot_parity;
    wire [21:0] queue_in     = {write_frames_accepted, request_grant, request_slot_in};
    wire        queue_in_odd = request_slot_parity ^ (^write_frames_accepted) ^ (^request_grant);

    ram_lut_dc #(.WIDTH(23), .ADDR_WIDTH(2)) request_queue (
        .wr_clk  (core_clk),
        .wr_en   (request_move),
        .wr_addr (queue_tail[1:0]),
        .wr_data ({queue_in_odd, queue_in}),
        .rd_addr (queue_head[1:0]),
        .rd_data (queue_out)
    );

    // A flush also drops a request accepted in its first cycle, which the
    // flush answers.
    always @(posedge core_clk or posedge core_link_rst)
        if (core_link_rst) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
        end else begin
            if (request_move)
                queue_tail <= queue_tail + 1'b1;
            if (flush_start)
                queue_head <= queue_tail + request_move;
            else if (queue_pop)
                queue_head <= queue_head + 1'b1;
        end

    // One request crosses at a time. The next is sent once the sequencer has
    // taken the last, which its toggle reports back.
    reg  request_sent;
    wire request_seen;
    wire request_bus_ready;
    wire request_rearm;

    assign queue_pop = queue_head != queue_tail && request_bus_ready && request_sent == request_seen &&
                       !core_link_rst;

    always @(posedge core_clk or posedge core_link_rst)
        if (core_link_rst)
            request_sent <= 1'b0;
        else if (request_rearm)
            request_sent <= request_seen;
        else if (queue_pop)
            request_sent <= !request_sent;

    wire        request_arrived;
    wire [22:0] request_fields;

    sync_bus #(.WIDTH(23)) request_crossing (
        .src_clk   (core_clk),
        .src_rst   (core_rst),
        .src_valid (queue_pop),
        .src_data  (queue_out),
        .src_ready (request_bus_ready),
        .dst_clk   (sdram_clk),
        .dst_rst   (sdram_rst),
        .dst_valid (request_arrived),
        .dst_data  (request_fields)
    );

    // ------------------------------------------------------------------------
    // Port selection
    // ------------------------------------------------------------------------

    // Synthesis maps a four-way pick to three LUTs a bit. Two suffice when the
    // first LUT passes the low select bit through for the upper pair, but the
    // mapper undoes that split, so the two LUTs are instantiated directly.
    // The simulation branch has the same structure.
    wire [86:0] pick_port0 = {^rd_req_slot[10:0],  rd_req_slot[10:0],
                              wr_slot[10:0],  wr_data[63:0]};
    wire [86:0] pick_port1 = {^rd_req_slot[21:11], rd_req_slot[21:11],
                              wr_slot[21:11], wr_data[127:64]};
    wire [86:0] pick_port2 = {^rd_req_slot[32:22], rd_req_slot[32:22],
                              wr_slot[32:22], wr_data[191:128]};
    wire [86:0] pick_port3 = {^rd_req_slot[43:33], rd_req_slot[43:33],
                              wr_slot[43:33], wr_data[255:192]};
    wire [86:0] picked;

    genvar lane;
    generate
        for (lane = 0; lane < 87; lane = lane + 1) begin : pick
            wire [1:0] select = (lane < 75) ? write_port : request_grant;
            wire       lower;
`ifdef SYNTHESIS
            LUT4 #(.INIT(16'hf0ca)) lower_lut (
                .A (pick_port0[lane]), .B (pick_port1[lane]), .C (select[0]), .D (select[1]), .Z (lower));
            LUT4 #(.INIT(16'hcaf0)) upper_lut (
                .A (pick_port2[lane]), .B (pick_port3[lane]), .C (lower), .D (select[1]), .Z (picked[lane]));
`else
            assign lower        = select[1] ? select[0] : select[0] ? pick_port1[lane] : pick_port0[lane];
            assign picked[lane] = select[1] ? (lower ? pick_port3[lane] : pick_port2[lane]) : lower;
`endif
        end
    endgenerate

    assign {request_slot_parity, request_slot_in, write_slot_in, write_word} = picked;

    // ------------------------------------------------------------------------
    // Read requests, sdram side
    // ------------------------------------------------------------------------

    reg         request_held;
    reg         request_good;
    reg         request_taken_toggle;
    wire        request_taken;
    wire        request_valid = request_held && request_good;
    wire [1:0]  request_port  = request_fields[12:11];
    wire [10:0] request_slot  = request_fields[10:0];
    wire [8:0]  request_after = request_fields[21:13];

    // The request is read from the crossing's own output register, which
    // changes only at the next arrival. The parity is checked on arrival and
    // again in every cycle while the request waits, one cycle late. A bad
    // request is reported taken without a read, and the core side answers it
    // once the read side is idle.
    always @(posedge sdram_clk or posedge sdram_link_rst)
        if (sdram_link_rst) begin
            request_held         <= 1'b0;
            request_good         <= 1'b0;
            request_taken_toggle <= 1'b0;
        end else if (request_arrived) begin
            request_held <= 1'b1;
            request_good <= !(^request_fields);
        end else if (request_taken || (request_held && !request_good)) begin
            request_held         <= 1'b0;
            request_taken_toggle <= !request_taken_toggle;
        end else
            request_good <= !(^request_fields);

    // A read is busy from its start to its last word in the read buffer, and
    // owed from the arrival of its request. Each is one register, so that
    // no gap opens at the start of a read between two crossings.
    wire sequencer_reading;
    reg  read_busy;
    reg  read_owed;

    always @(posedge sdram_clk or posedge sdram_link_rst)
        if (sdram_link_rst) begin
            read_busy <= 1'b0;
            read_owed <= 1'b0;
        end else begin
            read_busy <= request_taken || sequencer_reading;
            read_owed <= request_held || sequencer_reading;
        end

    wire read_busy_seen;
    wire read_owed_seen;
    wire read_full;
    wire read_full_seen;

    sync_bit read_busy_crossing (
        .clk (core_clk),
        .rst (core_link_rst),
        .d   (read_busy),
        .q   (read_busy_seen)
    );

    sync_bit read_owed_crossing (
        .clk (core_clk),
        .rst (core_link_rst),
        .d   (read_owed),
        .q   (read_owed_seen)
    );

    sync_bit read_full_crossing (
        .clk (sdram_clk),
        .rst (sdram_link_rst),
        .d   (read_full),
        .q   (read_full_seen)
    );

    sync_bit request_taken_crossing (
        .clk (core_clk),
        .rst (core_link_rst),
        .d   (request_taken_toggle),
        .q   (request_seen)
    );

    // ------------------------------------------------------------------------
    // Sequencer and pins
    // ------------------------------------------------------------------------

    wire        push_valid;
    wire [63:0] push_data;
    wire        push_first;
    wire        push_last;
    wire [3:0]  push_count;
    wire [1:0]  push_port;
    wire        push_error;

    wire        command_cke;
    wire        command_cs_n;
    wire        command_ras_n;
    wire        command_cas_n;
    wire        command_we_n;
    wire [1:0]  command_ba;
    wire [12:0] command_a;
    wire [39:0] write_beat;
    wire        write_drive;
    wire [39:0] read_beat;

    wire        beat_corrected;
    wire        beat_uncorrectable;
    wire        poison_written;

    sdram_sequencer #(
        .CAS_LATENCY    (CAS_LATENCY),
        .T_RCD          (T_RCD),
        .T_RP           (T_RP),
        .T_RAS          (T_RAS),
        .T_RC           (T_RC),
        .T_RRD          (T_RRD),
        .T_WR           (T_WR),
        .T_RFC          (T_RFC),
        .T_MRD          (T_MRD),
        .REFRESH_CYCLES (REFRESH_CYCLES),
        .INIT_CYCLES    (INIT_CYCLES),
        .CAPTURE_CYCLES (CAPTURE_CYCLES)
    ) sequencer (
        .clk                 (sdram_clk),
        .rst                 (sdram_rst),
        .link_rst            (sdram_link_rst),
        .write_valid         (write_out_valid),
        .write_first         (write_out_first),
        .write_last          (write_out_last),
        .write_error         (write_out_error),
        .write_data          (write_out_data),
        .write_port          (write_out_meta[21:20]),
        .write_slot          (write_out_meta[19:9]),
        .write_poison_index  (write_out_meta[8:0]),
        .write_pending       (write_out_pending),
        .write_skip          (write_out_meta_error),
        .write_pop           (write_out_pop),
        .request_valid       (request_valid),
        .request_port        (request_port),
        .request_slot        (request_slot),
        .request_after       (request_after),
        .request_pop         (request_taken),
        .push_valid          (push_valid),
        .push_data           (push_data),
        .push_first          (push_first),
        .push_last           (push_last),
        .push_count          (push_count),
        .push_port           (push_port),
        .push_error          (push_error),
        .read_full           (read_full_seen),
        .reading             (sequencer_reading),
        .command_cke         (command_cke),
        .command_cs_n        (command_cs_n),
        .command_ras_n       (command_ras_n),
        .command_cas_n       (command_cas_n),
        .command_we_n        (command_we_n),
        .command_ba          (command_ba),
        .command_a           (command_a),
        .write_beat          (write_beat),
        .write_drive         (write_drive),
        .read_beat           (read_beat),
        .event_corrected     (beat_corrected),
        .event_uncorrectable (beat_uncorrectable),
        .event_poison        (poison_written)
    );

    sdram_pads pads (
        .sdram_clk         (sdram_clk),
        .sdram_capture_clk (sdram_capture_clk),
        .command_cke       (command_cke),
        .command_cs_n      (command_cs_n),
        .command_ras_n     (command_ras_n),
        .command_cas_n     (command_cas_n),
        .command_we_n      (command_we_n),
        .command_ba        (command_ba),
        .command_a         (command_a),
        .write_beat        (write_beat),
        .write_drive       (write_drive),
        .read_beat         (read_beat),
        .sdram_clk_pad     (sdram_clk_pad),
        .sdram_cke         (sdram_cke),
        .sdram_cs_n        (sdram_cs_n),
        .sdram_ras_n       (sdram_ras_n),
        .sdram_cas_n       (sdram_cas_n),
        .sdram_we_n        (sdram_we_n),
        .sdram_ba          (sdram_ba),
        .sdram_a           (sdram_a),
        .sdram_dqm         (sdram_dqm),
        .sdram_dq          (sdram_dq),
        .sdram_cb          (sdram_cb)
    );

    // ------------------------------------------------------------------------
    // Read buffer
    // ------------------------------------------------------------------------

    wire        read_out_valid;
    wire        read_out_ready;
    wire [63:0] read_out_data;
    wire        read_out_first;
    wire        read_out_last;
    wire [3:0]  read_out_count;
    wire [2:0]  read_out_meta;
    wire        read_out_error;
    wire        read_out_pending;
    wire        read_buffer_corrected;
    wire        read_buffer_uncorrectable;
    wire        read_buffer_pointer_error;
    wire        read_buffer_wrap;

    frame_fifo_async #(
        .ADDR_WIDTH      (9),
        .META_WIDTH      (3)
    ) read_buffer (
        .wr_clk            (sdram_clk),
        .wr_rst            (sdram_rst),
        .in_valid          (push_valid),
        .in_ready          (),
        .in_data           (push_data),
        .in_first          (push_first),
        .in_last           (push_last),
        .in_count          (push_count),
        .in_meta           ({push_port, push_error}),
        .in_drop           (1'b0),
        .in_abort          (1'b0),
        .in_pointer_error  (),
        .rd_clk            (core_clk),
        .rd_rst            (core_rst),
        .out_valid         (read_out_valid),
        .out_ready         (read_out_ready),
        .out_data          (read_out_data),
        .out_first         (read_out_first),
        .out_last          (read_out_last),
        .out_count         (read_out_count),
        .out_meta          (read_out_meta),
        .out_error         (read_out_error),
        .out_pending       (read_out_pending),
        .out_meta_error    (),
        .pointer_error     (read_buffer_pointer_error),
        .ecc_corrected     (read_buffer_corrected),
        .ecc_uncorrectable (read_buffer_uncorrectable),
        .scrub_wrap        (read_buffer_wrap)
    );

    // ------------------------------------------------------------------------
    // Read delivery and flush after an sdram reset
    // ------------------------------------------------------------------------

    wire [1:0] head_port = read_out_meta[2:1];
    wire       head_pop  = read_out_valid && read_out_ready;

    assign read_out_ready = !flushing && rd_ready[head_port];

    wire [3:0] pending;
    wire [3:0] flush_valid = flushing ? pending : 4'b0000;

    wire [3:0] normal_valid = (read_out_valid && !flushing) ? (4'b0001 << head_port) : 4'b0000;
    wire [3:0] frame_done   = (normal_valid & rd_ready & {4{read_out_last}}) | (flush_valid & rd_ready);
    wire [3:0] frame_begun  = normal_valid & rd_ready & {4{read_out_first && !read_out_last}};

    // The data of a flush word is left as the buffer head shows it, because
    // the error flag already condemns the word and a gate would cost 64 LUTs.
    assign rd_valid = flushing ? flush_valid : normal_valid;
    assign rd_data  = {4{read_out_data}};
    assign rd_first = flushing ? ~in_frame : {4{read_out_first}};
    assign rd_last  = flushing ? 4'b1111 : {4{read_out_last}};
    assign rd_count = flushing ? {4{4'd8}} : {4{read_out_count}};
    assign rd_error = flushing ? 4'b1111 : {4{read_out_meta[0] | read_out_error}};

    // Requests lost in an sdram reset are answered with one error word each,
    // which ends a frame that was cut off or stands as a frame of its own.
    // At most eight reads of one port are open (four queued, one crossing or
    // held, three in the sequencer or the buffer), so 4 bits suffice.
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : read_count
            reg  [3:0] outstanding;
            wire       accepted = request_move && request_grant == port;

            always @(posedge core_clk or posedge core_rst)
                if (core_rst)
                    outstanding <= 4'd0;
                else if (accepted != frame_done[port])
                    outstanding <= outstanding + {{3{frame_done[port]}}, 1'b1};

            assign pending[port] = outstanding != 4'd0;
        end
    endgenerate

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            in_frame     <= 4'b0000;
            flushing     <= 1'b0;
            request_turn <= 2'd0;
        end else begin
            in_frame <= (in_frame | frame_begun) & ~frame_done;
            if (request_move)
                request_turn <= request_grant + 1'b1;
            if (sdram_lost || flush_start)
                flushing <= 1'b1;
            else if (flush_valid == 4'b0000)
                flushing <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Read buffer occupancy and recovery of lost reads
    // ------------------------------------------------------------------------

    // Frames between the start of their read and their last word leaving the
    // read buffer. The sequencer starts no read while three are counted.
    reg       request_seen_before;
    reg [1:0] frames_in_read;
    reg [6:0] read_quiet;

    wire read_started = request_seen != request_seen_before;
    wire read_emptied = head_pop && read_out_last && frames_in_read != 2'd0;

    // The read side is quiet while the sequencer has no read in progress and
    // the read buffer holds no committed word, shown or not. After 128 quiet
    // cycles every frame that was counted is gone, so the count is cleared. A
    // request that crossed and was never taken is written off, and once no
    // request is queued or held, every read still owed is answered with an
    // error word. A header search in the read buffer is not quiet, because
    // the frames behind the bad header are still to be delivered.
    wire quiet         = !read_busy_seen && !read_out_pending && !queue_pop;
    wire read_recover  = quiet && &read_quiet;
    wire request_lost  = request_sent != request_seen && !read_owed_seen;

    assign request_rearm = read_recover && request_lost;
    assign flush_start   = read_recover && pending != 4'b0000 && !read_owed_seen && request_sent == request_seen &&
                           queue_head == queue_tail;
    assign read_full     = frames_in_read == 2'd3;

    // A request dropped for bad parity also reports a start, so the count
    // holds at three instead of wrapping.
    wire [1:0] frames_kept = read_recover ? 2'd0 : frames_in_read - read_emptied;

    always @(posedge core_clk or posedge core_link_rst)
        if (core_link_rst) begin
            request_seen_before <= 1'b0;
            frames_in_read      <= 2'd0;
            read_quiet          <= 7'd0;
        end else begin
            request_seen_before <= request_seen;
            frames_in_read      <= frames_kept + (read_started && frames_kept != 2'd3);
            read_quiet          <= (quiet && !flushing) ? read_quiet + 1'b1 : 7'd0;
        end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    // sdram-side events are counted and the counts cross as a bus, so that
    // events closer together than the handshake are not lost.
    // Corrected and uncorrectable events can come on every beat for a whole
    // burst, faster than the core drains them, so their counts keep 8 bits.
    reg [7:0] sdram_corrected_count;
    reg [7:0] sdram_uncorrectable_count;
    reg [5:0] sdram_poison_count;
    reg [3:0] sdram_wrap_count;

    wire [1:0] corrected_new     = beat_corrected + write_buffer_corrected;
    wire [1:0] uncorrectable_new = beat_uncorrectable + write_buffer_uncorrectable + write_buffer_pointer_error;

    always @(posedge sdram_clk or posedge sdram_link_rst)
        if (sdram_link_rst) begin
            sdram_corrected_count     <= 8'd0;
            sdram_uncorrectable_count <= 8'd0;
            sdram_poison_count        <= 6'd0;
            sdram_wrap_count          <= 4'd0;
        end else begin
            sdram_corrected_count     <= sdram_corrected_count + corrected_new;
            sdram_uncorrectable_count <= sdram_uncorrectable_count + uncorrectable_new;
            sdram_poison_count        <= sdram_poison_count + poison_written;
            sdram_wrap_count          <= sdram_wrap_count + write_buffer_wrap;
        end

    wire [25:0] event_counts;

    sync_bus #(.WIDTH(26)) event_crossing (
        .src_clk   (sdram_clk),
        .src_rst   (sdram_rst),
        .src_valid (1'b1),
        .src_data  ({sdram_wrap_count, sdram_poison_count, sdram_uncorrectable_count, sdram_corrected_count}),
        .src_ready (),
        .dst_clk   (core_clk),
        .dst_rst   (core_rst),
        .dst_valid (),
        .dst_data  (event_counts)
    );

    reg [7:0] corrected_told;
    reg [7:0] uncorrectable_told;
    reg [5:0] poison_told;
    reg [3:0] wrap_told;
    reg       corrected_strobe;
    reg       uncorrectable_strobe;
    reg       poison_strobe;
    reg       write_buffer_wrapped;
    reg       read_buffer_wrapped;
    reg       wrap_strobe;

    wire corrected_due     = corrected_told != event_counts[7:0];
    wire uncorrectable_due = uncorrectable_told != event_counts[15:8];
    wire read_corrected    = read_buffer_corrected;
    wire read_bad          = read_buffer_uncorrectable || read_buffer_pointer_error;

    always @(posedge core_clk or posedge core_link_rst)
        if (core_link_rst) begin
            corrected_told       <= 8'd0;
            uncorrectable_told   <= 8'd0;
            poison_told          <= 6'd0;
            wrap_told            <= 4'd0;
            corrected_strobe     <= 1'b0;
            uncorrectable_strobe <= 1'b0;
            poison_strobe        <= 1'b0;
            write_buffer_wrapped <= 1'b0;
            read_buffer_wrapped  <= 1'b0;
            wrap_strobe          <= 1'b0;
        end else begin
            // a core-side event takes the cycle, a crossed one waits
            corrected_strobe <= read_corrected || corrected_due;
            if (!read_corrected && corrected_due)
                corrected_told <= corrected_told + 1'b1;

            uncorrectable_strobe <= read_bad || uncorrectable_due;
            if (!read_bad && uncorrectable_due)
                uncorrectable_told <= uncorrectable_told + 1'b1;

            poison_strobe <= poison_told != event_counts[21:16];
            if (poison_told != event_counts[21:16])
                poison_told <= poison_told + 1'b1;

            // one wrap once both buffers have completed a pass
            wrap_strobe <= 1'b0;
            if (wrap_told != event_counts[25:22]) begin
                wrap_told            <= wrap_told + 1'b1;
                write_buffer_wrapped <= 1'b1;
            end
            if (read_buffer_wrap)
                read_buffer_wrapped <= 1'b1;
            if (write_buffer_wrapped && read_buffer_wrapped) begin
                wrap_strobe          <= 1'b1;
                write_buffer_wrapped <= 1'b0;
                read_buffer_wrapped  <= 1'b0;
            end
        end

    assign ev_ecc_corrected     = corrected_strobe;
    assign ev_ecc_uncorrectable = uncorrectable_strobe;
    assign ev_poison_written    = poison_strobe;
    assign ev_scrub_wrap        = wrap_strobe;

endmodule
