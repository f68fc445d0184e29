// ============================================================================
// sdram_sequencer.v  SDRAM command sequencer and beat paths
// ============================================================================

module sdram_sequencer #(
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
    parameter CAPTURE_CYCLES = 5
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        link_rst,

    // write buffer head
    input  wire        write_valid,
    input  wire        write_first,
    input  wire        write_last,
    input  wire        write_error,
    input  wire [63:0] write_data,
    input  wire [1:0]  write_port,
    input  wire [10:0] write_slot,
    input  wire [8:0]  write_poison_index,
    input  wire        write_pending,
    input  wire        write_skip,
    output wire        write_pop,

    // read requests
    input  wire        request_valid,
    input  wire [1:0]  request_port,
    input  wire [10:0] request_slot,
    input  wire [8:0]  request_after,
    output wire        request_pop,

    // read buffer
    output reg         push_valid,
    output wire [63:0] push_data,
    output reg         push_first,
    output reg         push_last,
    output reg  [3:0]  push_count,
    output reg  [1:0]  push_port,
    output reg         push_error,
    input  wire        read_full,
    output wire        reading,

    // pin registers
    output reg         command_cke,
    output reg         command_cs_n,
    output reg         command_ras_n,
    output reg         command_cas_n,
    output reg         command_we_n,
    output reg  [1:0]  command_ba,
    output reg  [12:0] command_a,
    output reg  [39:0] write_beat,
    output reg         write_drive,
    input  wire [39:0] read_beat,

    output reg         event_corrected,
    output reg         event_uncorrectable,
    output reg         event_poison
);

    // ------------------------------------------------------------------------
    // Commands and sizes
    // ------------------------------------------------------------------------

    localparam [3:0] CMD_INHIBIT   = 4'b1111;
    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_TERMINATE = 4'b0110;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;

    // full page, sequential, burst writes
    localparam [12:0] MODE_WORD = {3'b000, 1'b0, 2'b00, CAS_LATENCY[2:0], 1'b0, 3'b111};

    localparam       PAGE_BEATS    = 256;
    localparam       SLOT_BEATS    = 512;
    localparam       READ_DELAY    = CAS_LATENCY + CAPTURE_CYCLES;
    localparam       ROW_CYCLES    = (T_RC - T_RP > T_RAS) ? T_RC - T_RP : T_RAS;
    localparam       ACTIVATE_SPAN = (ROW_CYCLES > T_RRD) ? ROW_CYCLES : T_RRD;
    localparam       ACTIVATE_BITS = $clog2(ACTIVATE_SPAN + 1);
    localparam       RECOVERY_BITS = $clog2(T_WR + 1);

    // The power-up wait runs on the refresh timer, a first part of INIT_REST
    // cycles and then INIT_LAPS whole intervals, so wait_count only has to
    // span the command timings.
    localparam INIT_LAPS    = (INIT_CYCLES - 1) / REFRESH_CYCLES;
    localparam INIT_REST    = INIT_CYCLES - INIT_LAPS * REFRESH_CYCLES;
    localparam WAIT_RP_RFC  = (T_RP > T_RFC) ? T_RP : T_RFC;
    localparam WAIT_MRD_RCD = (T_MRD > T_RCD) ? T_MRD : T_RCD;
    localparam WAIT_WIDTH   = $clog2(((WAIT_RP_RFC > WAIT_MRD_RCD) ? WAIT_RP_RFC : WAIT_MRD_RCD) + 1);
    localparam COUNT_WIDTH  = $clog2(((INIT_LAPS > 8) ? INIT_LAPS : 8) + 1);

    localparam [3:0] ST_INIT_WAIT    = 4'd0;
    localparam [3:0] ST_INIT_REFRESH = 4'd1;
    localparam [3:0] ST_INIT_MODE    = 4'd2;
    localparam [3:0] ST_IDLE         = 4'd3;
    localparam [3:0] ST_ACTIVATE     = 4'd4;
    localparam [3:0] ST_BURST        = 4'd5;
    localparam [3:0] ST_CLOSE        = 4'd6;

    reg [3:0]  state;
    reg [WAIT_WIDTH-1:0]  wait_count;
    reg [COUNT_WIDTH-1:0] init_count;

    // transfer
    reg        is_write;
    reg [11:0] row;
    reg        bank_pair;
    reg [9:0]  beat;
    reg [7:0]  last_word;
    reg        length_known;
    reg        second_bank_open;
    reg [1:0]  transfer_port;
    reg [8:0]  poison_index;
    reg        poisoning;
    reg        prefer_read;
    reg        last_taken;
    reg        transfer_cut;
    reg        draining;

    // Bank timers, saturating. One timer counts from the latest activate,
    // because the second bank always opens after the first.
    localparam [ACTIVATE_BITS-1:0] ACTIVATE_FULL = {ACTIVATE_BITS{1'b1}};
    localparam [RECOVERY_BITS-1:0] RECOVERY_FULL = {RECOVERY_BITS{1'b1}};

    reg [ACTIVATE_BITS-1:0] since_activate;
    reg [RECOVERY_BITS-1:0] since_write_data;

    // refresh
    reg [9:0]  refresh_timer;
    reg [2:0]  refresh_debt;
    reg        refresh_tick;

    // The read buffer takes three frames of the largest size (3 x 131 words
    // of 512), and a read starts only while it holds two or fewer. The core
    // side counts them, and its level reaches space_ok up to seven cycles
    // after a start. The shortest read keeps the sequencer out of the idle
    // state for 17 cycles, so no read starts on a stale level.
    reg        space_ok;

    // length learnt from the header
    wire       length_valid;
    wire [7:0] length_last;
    wire       length_capture = state == ST_BURST && !is_write && !length_known && length_valid;

    // ------------------------------------------------------------------------
    // Write beat source
    // ------------------------------------------------------------------------

    wire        write_phase  = is_write && (state == ST_BURST || (state == ST_ACTIVATE && wait_count == 0));
    wire [8:0]  word_index   = beat[9:1];
    wire        poison_start = word_index == poison_index;
    wire        word_poison  = transfer_cut || !write_valid || write_error || poisoning || poison_start;
    wire [31:0] write_half   = beat[0] ? write_data[63:32] : write_data[31:0];
    wire [6:0]  write_check;

    secded_encode #(.DATA_WIDTH(32)) beat_encoder (
        .data  (write_half),
        .check (write_check)
    );

    // Inverting two check bits leaves the parity even with a nonzero syndrome,
    // which every decoder reports as a double error.
    wire [7:0] beat_check = {1'b0, write_check} ^ (word_poison ? 8'h03 : 8'h00);

    // A write ends after the high half of its last word and a read at the
    // length from its header. A read cut by a link reset ends at once, and its
    // beats are not tagged.
    wire burst_end = state == ST_BURST &&
                     ((is_write ? last_taken : length_known && word_index > last_word) || beat == SLOT_BEATS ||
                      (!is_write && (link_rst || transfer_cut)));

    wire beat_issued = write_phase && !burst_end;

    // A word leaves the buffer with its high half. The decision is registered
    // a cycle ahead, which keeps the beat logic off the buffer's read path.
    // A write cut by a link reset takes no more words and poisons the whole
    // slot, because its length went with the buffer.
    reg  write_pop_due;

    always @(posedge clk or posedge rst)
        if (rst)
            write_pop_due <= 1'b0;
        else
            write_pop_due <= is_write && ((state == ST_ACTIVATE && wait_count == 0) ||
                                          (state == ST_BURST && !burst_end && !beat[0]));

    wire burst_pop = write_pop_due && write_valid && !transfer_cut;

    assign write_pop = burst_pop || (draining && write_valid);

    // ------------------------------------------------------------------------
    // Transfer choice
    // ------------------------------------------------------------------------

    wire idle_ready  = state == ST_IDLE && wait_count == 0;
    wire can_write   = write_valid && write_first && !draining && !write_skip;

    // A frame whose port and slot fail their parity is drained unwritten,
    // so it cannot land on another live slot.
    wire skip_start  = state == ST_IDLE && write_valid && write_first && write_skip && !draining;

    // The head request waits while writes accepted before it have not
    // started. Once clear it stays clear, so the counters may wrap later.
    reg  [8:0]  write_frames_started;
    reg         head_clear;
    wire [8:0]  writes_ahead = request_after - write_frames_started;
    wire        head_ready   = head_clear || writes_ahead == 0 || writes_ahead[8];

    // A write frame lost to a pointer upset is never started, so a request
    // that waits on an empty write buffer for 64 cycles is let through. The
    // wait does not count while the buffer holds committed words, because a
    // header search after a double error can take 262 cycles with no word
    // presented, and a frame behind it must still be written first.
    reg  [5:0]  empty_wait;

    // head_clear is registered, so a request is served one cycle after it is
    // first seen ready, never in its first cycle at the head.
    wire can_read    = request_valid && space_ok && !link_rst && head_clear;
    wire start_read  = idle_ready && refresh_debt == 0 && can_read && (!can_write || prefer_read);
    wire start_write = idle_ready && refresh_debt == 0 && can_write && !start_read;

    assign request_pop = start_read;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always @(posedge clk or posedge rst)
        if (rst) begin
            state                 <= ST_INIT_WAIT;
            wait_count            <= 0;
            init_count            <= INIT_LAPS;
            command_cke           <= 1'b0;
            {command_cs_n, command_ras_n, command_cas_n, command_we_n} <= CMD_INHIBIT;
            command_ba            <= 2'd0;
            command_a             <= 13'd0;
            write_drive           <= 1'b0;
            is_write              <= 1'b0;
            length_known          <= 1'b0;
            second_bank_open      <= 1'b0;
            poisoning             <= 1'b0;
            prefer_read           <= 1'b0;
            last_taken            <= 1'b0;
            transfer_cut          <= 1'b0;
            draining              <= 1'b0;
            since_activate        <= ACTIVATE_FULL;
            since_write_data      <= RECOVERY_FULL;
            refresh_timer         <= INIT_REST - 1;
            refresh_debt          <= 3'd0;
            refresh_tick          <= 1'b0;
            write_frames_started  <= 9'd0;
            head_clear            <= 1'b0;
            space_ok              <= 1'b0;
            empty_wait            <= 6'd0;
            event_poison          <= 1'b0;
        end else begin
            command_cke  <= 1'b1;
            {command_cs_n, command_ras_n, command_cas_n, command_we_n} <= CMD_NOP;
            command_a    <= 13'd0;
            event_poison <= 1'b0;

            if (wait_count != 0)
                wait_count <= wait_count - 1'b1;

            if (since_activate != ACTIVATE_FULL)
                since_activate <= since_activate + 1'b1;
            if (since_write_data != RECOVERY_FULL)
                since_write_data <= since_write_data + 1'b1;

            // refresh interval, counted from the end of initialization
            refresh_tick <= 1'b0;
            if (state != ST_INIT_REFRESH && state != ST_INIT_MODE) begin
                if (refresh_timer == 0) begin
                    refresh_timer <= REFRESH_CYCLES - 1;
                    refresh_tick  <= state != ST_INIT_WAIT;
                end else
                    refresh_timer <= refresh_timer - 1'b1;
            end
            if (refresh_tick && !(idle_ready && refresh_debt != 0))
                refresh_debt <= (refresh_debt == 3'd7) ? refresh_debt : refresh_debt + 1'b1;
            else if (!refresh_tick && idle_ready && refresh_debt != 0)
                refresh_debt <= refresh_debt - 1'b1;

            // surplus words of an overlong frame
            if (draining && write_valid && write_last)
                draining <= 1'b0;
            if (skip_start)
                draining <= 1'b1;

            case (state)

                // power-up wait, then precharge all
                ST_INIT_WAIT:
                    if (refresh_timer == 0) begin
                        if (init_count != 0)
                            init_count <= init_count - 1'b1;
                        else begin
                            {command_cs_n, command_ras_n, command_cas_n, command_we_n} <= CMD_PRECHARGE;
                            command_a[10] <= 1'b1;
                            wait_count    <= T_RP - 1;
                            init_count    <= 8;
                            state         <= ST_INIT_REFRESH;
                        end
                    end

                ST_INIT_REFRESH:
                    if (wait_count == 0) begin
                        if (init_count != 0) begin
                            {command_cs_n, command_ras_n, command_cas_n, command_we_n} <= CMD_REFRESH;
                            wait_count <= T_RFC - 1;
                            init_count <= init_count - 1'b1;
                        end else begin
                            {command_cs_n, command_ras_n, command_cas_n, command_we_n} <= CMD_MODE;
                            command_ba <= 2'd0;
                            command_a  <= MODE_WORD;
                            wait_count <= T_MRD - 1;
                            state      <= ST_INIT_MODE;
                        end
                    end

                ST_INIT_MODE:
                    if (wait_count == 0)
                        state <= ST_IDLE;

                // every bank is closed here
                ST_IDLE:
                    if (wait_count == 0) begin
                        if (refresh_debt != 0) begin
                            {command_cs_n, command_ras_n, command_cas_n, command_we_n} <= CMD_REFRESH;
                            wait_count <= T_RFC - 1;
                        end else if (start_read || start_write) begin
                            {command_cs_n, command_ras_n, command_cas_n, command_we_n} <= CMD_ACTIVE;
                            is_write             <= start_write;
                            transfer_cut         <= 1'b0;
                            last_taken           <= 1'b0;
                            poisoning            <= 1'b0;
                            prefer_read          <= start_write;
                            second_bank_open     <= 1'b0;
                            since_activate       <= 1;
                            wait_count           <= T_RCD - 1;
                            state                <= ST_ACTIVATE;
                            // Slot k = {port, slot} is row k >> 1 of bank pair k[0]. Its first
                            // 1 KB is in the even bank and the rest in the odd bank, which is
                            // opened while the first page bursts.
                            if (start_write) begin
                                command_ba      <= {write_slot[0], 1'b0};
                                command_a       <= {1'b0, write_port, write_slot[10:1]};
                                write_drive     <= 1'b1;
                            end else begin
                                command_ba      <= {request_slot[0], 1'b0};
                                command_a       <= {1'b0, request_port, request_slot[10:1]};
                                length_known    <= 1'b0;
                            end
                        end
                    end

                // first page, column 0
                ST_ACTIVATE: begin
                    write_drive <= is_write;
                    if (wait_count == 0) begin
                        {command_cs_n, command_ras_n, command_cas_n, command_we_n} <= is_write ? CMD_WRITE : CMD_READ;
                        command_ba <= {bank_pair, 1'b0};
                        state      <= ST_BURST;
                    end
                end

                ST_BURST: begin
                    write_drive <= is_write;
                    if (burst_end) begin
                        {command_cs_n, command_ras_n, command_cas_n, command_we_n} <= CMD_TERMINATE;
                        draining <= is_write && !last_taken && !transfer_cut;
                        state    <= ST_CLOSE;
                    end else begin
                        if (beat == PAGE_BEATS) begin
                            {command_cs_n, command_ras_n, command_cas_n, command_we_n} <= is_write ? CMD_WRITE : CMD_READ;
                            command_ba <= {bank_pair, 1'b1};
                        end else if ((is_write || length_known && last_word[7]) && !second_bank_open &&
                                     since_activate >= T_RRD) begin
                            {command_cs_n, command_ras_n, command_cas_n, command_we_n} <= CMD_ACTIVE;
                            command_ba            <= {bank_pair, 1'b1};
                            command_a             <= {1'b0, row};
                            second_bank_open      <= 1'b1;
                            since_activate        <= 1;
                        end
                    end
                end

                // precharge all once write recovery and tRAS allow
                ST_CLOSE: begin
                    write_drive <= 1'b0;
                    if (since_write_data >= T_WR && since_activate >= ROW_CYCLES) begin
                        {command_cs_n, command_ras_n, command_cas_n, command_we_n} <= CMD_PRECHARGE;
                        command_a[10] <= 1'b1;
                        wait_count    <= T_RP - 1;
                        state         <= ST_IDLE;
                    end
                end

                default:
                    state <= ST_IDLE;

            endcase

            if (burst_pop && write_last)
                last_taken <= 1'b1;

            // write data, one beat per cycle of the burst
            if (beat_issued) begin
                poisoning        <= poisoning || poison_start;
                since_write_data <= 1;
                event_poison     <= beat[0] && word_poison;
            end

            // read length from the header
            if (length_capture)
                length_known <= 1'b1;

            if (start_write || skip_start)
                write_frames_started <= write_frames_started + 1'b1;
            head_clear <= request_valid && !start_read && (head_ready || empty_wait == 6'd63);
            space_ok   <= !read_full;
            if (request_valid && !head_ready && !write_valid && !write_pending)
                empty_wait <= empty_wait + 1'b1;
            else
                empty_wait <= 6'd0;

            if (link_rst) begin
                transfer_cut         <= 1'b1;
                write_frames_started <= 9'd0;
                head_clear           <= 1'b0;
                draining             <= 1'b0;
            end
        end

    // ------------------------------------------------------------------------
    // Transfer fields
    // ------------------------------------------------------------------------

    // These are loaded at the start of a transfer and read only while it
    // runs, so they take no reset. The last word counts only once
    // length_known is set, and the poison index only in a write.
    always @(posedge clk) begin
        if (start_read || start_write) begin
            row           <= start_write ? {write_port, write_slot[10:1]} : {request_port, request_slot[10:1]};
            bank_pair     <= start_write ? write_slot[0] : request_slot[0];
            transfer_port <= start_write ? write_port : request_port;
            poison_index  <= write_poison_index;
            beat          <= 10'd0;
        end else if (state == ST_ACTIVATE && wait_count == 0)
            beat <= 10'd1;
        else if (state == ST_BURST && !burst_end)
            beat <= beat + 1'b1;

        if (length_capture)
            last_word <= length_last;
    end

    // The data pins stay driven for a few cycles after a reset, so the beat
    // register keeps its reset and the bus shows zeros then.
    always @(posedge clk or posedge rst)
        if (rst)
            write_beat <= 40'd0;
        else if (beat_issued)
            write_beat <= {beat_check, write_half};

    // ------------------------------------------------------------------------
    // Read beat tags
    // ------------------------------------------------------------------------

    // One tag per issued read beat, delayed to the cycle its data reaches
    // read_beat. The tag carries no port. The first beat's tag arrives
    // READ_DELAY + 1 cycles after it was issued, long before the shortest
    // read ends, so transfer_port still holds the port of its read then.
    wire       read_beat_issued = !is_write && !transfer_cut && !link_rst &&
                                  ((state == ST_ACTIVATE && wait_count == 0) || (state == ST_BURST && !burst_end));
    wire [1:0] tag_in = {read_beat_issued, state == ST_ACTIVATE};
    reg  [2*READ_DELAY-1:0] tag_pipe;

    always @(posedge clk or posedge rst)
        if (rst)
            tag_pipe <= {2*READ_DELAY{1'b0}};
        else
            tag_pipe <= {tag_pipe[2*READ_DELAY-3:0], tag_in};

    wire [1:0] tag_out = tag_pipe[2*READ_DELAY-1 -: 2];

    // ------------------------------------------------------------------------
    // Read beat path
    // ------------------------------------------------------------------------

    wire [31:0] read_data_raw;
    wire        read_single_raw;
    wire        read_double_raw;

    secded_decode #(.DATA_WIDTH(32)) beat_decoder (
        .data_in      (read_beat[31:0]),
        .check_in     (read_beat[38:32]),
        .data_out     (read_data_raw),
        .single_error (read_single_raw),
        .double_error (read_double_raw)
    );

    // decoded beat, registered with its tag
    reg [31:0] read_data;
    reg        read_single;
    reg        read_double;
    reg [1:0]  read_tag;

    always @(posedge clk) begin
        read_data   <= read_data_raw;
        read_single <= read_single_raw;
        read_double <= read_double_raw;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            read_tag <= 2'd0;
        else
            read_tag <= tag_out;

    wire tag_valid = read_tag[1];
    wire tag_first = read_tag[0];

    // from the start of a read to its last word in the read buffer
    assign reading = (!is_write && (state == ST_ACTIVATE || state == ST_BURST || state == ST_CLOSE)) ||
                     |(tag_pipe & {READ_DELAY{2'b10}}) || read_tag[1] || push_valid;

    reg        frame_active;
    reg [8:0]  frame_beat;
    reg [31:0] low_half;
    reg [31:0] high_half;
    reg        frame_error;
    reg [1:0]  frame_port;
    reg [7:0]  frame_last;
    reg [3:0]  tail_count;
    reg        length_strobe;

    wire [15:0] header_length = {read_data[7:0], read_data[15:8]};
    // index of the last word, 2 + ceil(length / 8) for lengths up to 1,024
    wire [7:0]  header_last   = header_length[10:3] + ((header_length[2:0] != 3'd0) ? 8'd3 : 8'd2);
    wire        header_bad    = read_double || header_length > 16'd1024;
    wire [7:0]  decided_last  = read_double ? 8'd2 : header_bad ? 8'd130 : header_last;
    wire [3:0]  decided_tail  = (read_double || header_length[2:0] == 3'd0) ? 4'd8 : {1'b0, header_length[2:0]};

    // The header word is never the last, because every frame has three or more.
    wire        beat_taken  = tag_valid && (tag_first || frame_active);
    wire [8:0]  beat_number = tag_first ? 9'd0 : frame_beat;
    wire [7:0]  word_number = beat_number[8:1];
    wire        header_word = beat_number == 9'd3;
    wire        word_last   = beat_number[0] && !header_word && word_number == frame_last;
    wire        error_now   = (frame_error && !tag_first) || read_double ||
                              (header_word && header_bad);

    assign length_valid = length_strobe;
    assign length_last  = frame_last;

    // The low half of a pushed word stays in low_half, which the next word
    // overwrites only after the push.
    assign push_data = {high_half, low_half};

    always @(posedge clk or posedge link_rst)
        if (link_rst) begin
            frame_active        <= 1'b0;
            length_strobe       <= 1'b0;
            push_valid          <= 1'b0;
            event_corrected     <= 1'b0;
            event_uncorrectable <= 1'b0;
        end else begin
            push_valid          <= beat_taken && beat_number[0];
            length_strobe       <= beat_taken && header_word;
            event_corrected     <= beat_taken && read_single;
            event_uncorrectable <= beat_taken && read_double;

            if (beat_taken && tag_first)
                frame_active <= 1'b1;
            else if (beat_taken && word_last)
                frame_active <= 1'b0;
        end

    // frame and push fields, read only under frame_active and push_valid
    always @(posedge clk)
        if (beat_taken) begin
            frame_beat  <= beat_number + 1'b1;
            frame_error <= error_now;
            if (tag_first) begin
                frame_port <= transfer_port;
                frame_last <= 8'd130;
            end

            if (!beat_number[0])
                low_half <= read_data;
            else begin
                high_half  <= read_data;
                push_first <= word_number == 8'd0;
                push_last  <= word_last;
                push_count <= word_last ? tail_count : 4'd8;
                push_port  <= frame_port;
                push_error <= error_now;
            end

            if (header_word) begin
                frame_last <= decided_last;
                tail_count <= decided_tail;
            end
        end

endmodule
