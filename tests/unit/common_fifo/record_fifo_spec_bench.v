// ============================================================================
// record_fifo_spec_bench.v  Record FIFO checks against its specification
// ============================================================================
`timescale 1ns/1ps

// Internal references: the RAM array for error injection, and two copies of
// each triplicated pointer for pointer upsets
`define RECORD_MEMORY      dut.record_memory.memory
`define WRITE_POINTER_A    dut.wr_pointer_register.register_a.q
`define WRITE_POINTER_B    dut.wr_pointer_register.register_b.q
`define FRAME_START_C      dut.frame_start_register.register_c.q
`define WORD_COUNT_A       dut.word_count_register.register_a.q
`define PUBLISHED_B        dut.published_register.register_b.q
`define COMMITTED_C        dut.committed_register.register_c.q
`define READ_POINTER_A     dut.read_pointer_register.register_a.q
`define READ_POINTER_B     dut.read_pointer_register.register_b.q

module record_fifo_spec_bench #(
    parameter real WR_HALF  = 4.0,
    parameter real RD_HALF  = 5.5556,
    parameter real RD_START = 1.1,
    parameter      SEED     = 1
) (
    output reg [31:0] passed,
    output reg [31:0] failed,
    output reg        done
);

    localparam WIDTH     = 45;
    localparam DEPTH     = 512;
    localparam INTERVAL  = 64;
    localparam PASS      = DEPTH * INTERVAL;
    localparam QUEUE     = 4096;

    localparam real WR_PERIOD = 2.0 * WR_HALF;
    localparam real RD_PERIOD = 2.0 * RD_HALF;

    reg [8*48-1:0] scenario = "start";

    task check;
        input             condition;
        input [8*100-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL record_fifo_spec wr %0.2f rd %0.2f ns, %0s: %0s at %0t",
                         WR_PERIOD, RD_PERIOD, scenario, label, $time);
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

    reg              in_valid = 0;
    wire             in_ready;
    reg  [WIDTH-1:0] in_data = 0;
    reg              in_first = 0;
    reg              in_last = 0;
    reg              in_abort = 0;
    wire             in_pointer_error;
    wire             out_valid;
    reg              out_ready = 0;
    wire [WIDTH-1:0] out_data;
    wire             out_error;
    wire             pointer_error;
    wire             ecc_corrected;
    wire             ecc_uncorrectable;
    wire             scrub_wrap;

    record_fifo_async #(.WIDTH(WIDTH), .ADDR_WIDTH(9), .SCRUB_INTERVAL(INTERVAL)) dut (
        .wr_clk            (wr_clk),
        .wr_rst            (wr_rst),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .in_data           (in_data),
        .in_first          (in_first),
        .in_last           (in_last),
        .in_abort          (in_abort),
        .in_pointer_error  (in_pointer_error),
        .rd_clk            (rd_clk),
        .rd_rst            (rd_rst),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .out_data          (out_data),
        .out_error         (out_error),
        .pointer_error     (pointer_error),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .scrub_wrap        (scrub_wrap)
    );

    integer random_state = SEED;

    // ------------------------------------------------------------------------
    // Write side reference
    // ------------------------------------------------------------------------

    // Committed records in order, with the error planted in each word and
    // the time of the write that committed its frame
    reg [WIDTH-1:0] expect_data     [0:QUEUE-1];
    reg [1:0]       expect_kind     [0:QUEUE-1];
    reg             expect_optional [0:QUEUE-1];
    real            expect_commit   [0:QUEUE-1];
    integer         expect_index    [0:QUEUE-1];
    integer         expect_head = 0;
    integer         expect_tail = 0;

    reg [WIDTH-1:0] open_data [0:1023];
    reg [1:0]       open_kind [0:1023];
    integer         open_count = 0;
    reg             open_bad = 0;
    reg             synced = 0;
    reg             tail_optional = 0;
    integer         optional_start = 0;

    integer wr_cycle = 0;
    integer accepted_total = 0;
    integer committed_total = 0;
    integer dropped_unsynced = 0;
    reg     edge_taken = 0;
    real    last_write_time = 0.0;
    integer reset_epoch = 0;

    // loads into the output register, counted just after each read edge
    integer loads_total = 0;
    real    last_load_time = 0.0;

    // space the FIFO may report, checked against in_ready
    reg     space_watch = 1;
    reg     exact_watch = 0;
    integer count_before = 0;
    integer ready_over = 0;
    integer exact_misses = 0;
    integer ready_in_reset = 0;
    integer in_pointer_errors = 0;
    integer record_index;

    task commit_open;
        begin
            for (record_index = 0; record_index < open_count; record_index = record_index + 1) begin
                expect_data[expect_tail % QUEUE]     = open_data[record_index];
                expect_kind[expect_tail % QUEUE]     = open_kind[record_index];
                expect_optional[expect_tail % QUEUE] = tail_optional && record_index >= optional_start;
                expect_commit[expect_tail % QUEUE]   = $realtime;
                expect_index[expect_tail % QUEUE]    = record_index;
                expect_tail = expect_tail + 1;
            end
            committed_total = committed_total + open_count;
            tail_optional = 0;
        end
    endtask

    always @(posedge wr_clk) begin
        wr_cycle = wr_cycle + 1;
        edge_taken = in_valid && in_ready;
        if ((wr_rst || rd_rst) && in_ready !== 1'b0) begin
            ready_in_reset = ready_in_reset + 1;
            if (ready_in_reset < 4)
                $display("  %0s: in_ready %b at a write edge in reset", scenario, in_ready);
        end
        if (in_pointer_error === 1'b1) begin
            in_pointer_errors = in_pointer_errors + 1;
            open_count = 0;
            open_bad = 0;
        end

        // in_ready high only with 510 records or fewer in use before the previous edge
        if (in_ready === 1'b1 && space_watch && count_before > 510) begin
            ready_over = ready_over + 1;
            if (ready_over < 4)
                $display("  %0s: in_ready high with %0d records in use, %0d committed, %0d loaded, %0d open",
                         scenario, count_before, committed_total, loads_total, open_count);
        end
        if (exact_watch && count_before >= 400 && in_ready !== (count_before < 511)) begin
            exact_misses = exact_misses + 1;
            if (exact_misses < 4)
                $display("  %0s: in_ready %b with %0d records in use", scenario, in_ready, count_before);
        end
        count_before = committed_total - loads_total + (open_bad ? 0 : open_count);

        if (edge_taken) begin
            accepted_total = accepted_total + 1;
            last_write_time = $realtime;
        end
        if (in_abort) begin
            open_count = 0;
            open_bad = 0;
        end else if (edge_taken) begin
            if (!synced && !in_first)
                dropped_unsynced = dropped_unsynced + 1;
            else begin
                if (in_first && open_count > 0)
                    open_bad = 1;
                synced = 1;
                open_data[open_count % 1024] = in_data;
                open_kind[open_count % 1024] = 0;
                open_count = open_count + 1;
                if (in_last) begin
                    if (!open_bad)
                        commit_open;
                    open_count = 0;
                    open_bad = 0;
                end
            end
        end
    end

    // A reset of either side empties the FIFO, and the writer must start
    // again with in_first.
    always @(posedge wr_rst or posedge rd_rst) begin
        reset_epoch = reset_epoch + 1;
        expect_head = expect_tail;
        open_count = 0;
        open_bad = 0;
        synced = 0;
        committed_total = 0;
        loads_total = 0;
        count_before = 0;
    end

    // ------------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------------

    integer serial = 1;
    integer valid_percent = 100;
    integer write_patience = 20000;
    reg     writer_stop = 0;
    reg     writer_break = 0;
    reg     offer_taken = 0;
    integer offer_waits = 0;

    function [WIDTH-1:0] record_word;
        input integer number;
        input integer mix;
        begin
            record_word = {number[23:0], mix[20:0] ^ {number[6:0], 14'h2A55}};
        end
    endfunction

    // One record (or an abort alone when valid is 0), held until taken.
    // Inputs change only while wr_clk is low, and the task returns at a
    // falling edge.
    task offer;
        input             valid;
        input [WIDTH-1:0] data;
        input             first;
        input             last;
        input             abort;
        begin
            if (wr_clk)
                @(negedge wr_clk);
            while (valid && valid_percent < 100 && ({$random(random_state)} % 100) >= valid_percent)
                @(negedge wr_clk);
            in_valid = valid;
            in_data  = data;
            in_first = first;
            in_last  = last;
            in_abort = abort;
            offer_taken = 0;
            offer_waits = 0;
            while (!offer_taken && offer_waits < write_patience && !writer_stop && !writer_break) begin
                @(posedge wr_clk);
                #0.01;
                offer_taken = edge_taken || abort;
                offer_waits = offer_waits + 1;
                @(negedge wr_clk);
            end
            in_valid = 0;
            in_first = 0;
            in_last  = 0;
            in_abort = 0;
        end
    endtask

    // A frame of length records. abort_at >= 0 aborts there, with the record
    // at that index when abort_with is set. no_last leaves the frame open.
    integer frame_index;
    integer frame_stalls = 0;

    task send_frame;
        input integer length;
        input integer abort_at;
        input         abort_with;
        input         no_last;
        integer       index;
        begin
            while (writer_break)
                @(negedge wr_clk);
            index = 0;
            while (index < length && !writer_stop && !writer_break) begin
                if (index == abort_at && !abort_with) begin
                    offer(0, 0, 0, 0, 1);
                    index = length;
                end else begin
                    offer(1, record_word(serial, $random(random_state)), index == 0,
                          index == length - 1 && !no_last, index == abort_at);
                    if (offer_taken)
                        serial = serial + 1;
                    else if (!writer_stop && !writer_break) begin
                        frame_stalls = frame_stalls + 1;
                        index = length;
                    end
                    index = (index == abort_at) ? length : index + 1;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------

    localparam READ_STALL  = 0;
    localparam READ_READY  = 1;
    localparam READ_RANDOM = 2;
    localparam READ_MANUAL = 3;

    integer read_mode = READ_READY;
    integer ready_percent = 70;

    always @(negedge rd_clk)
        case (read_mode)
            READ_STALL:  out_ready <= 1'b0;
            READ_READY:  out_ready <= 1'b1;
            READ_RANDOM: out_ready <= ({$random(random_state)} % 100) < ready_percent;
            default: ;
        endcase

    // ------------------------------------------------------------------------
    // Read side monitor
    // ------------------------------------------------------------------------

    integer rd_cycle = 0;
    real    rd_edge_time = 0.0;
    real    cycle_start = 0.0;
    reg     valid_before = 0;
    reg     taken_before = 0;
    reg [WIDTH-1:0] held_data = 0;
    reg     held_error = 0;
    reg     new_offer;

    integer offers = 0;
    integer taken_total = 0;
    integer mismatches = 0;
    integer skipped_optional = 0;
    integer resync_dropped = 0;
    reg     resync_allowed = 0;
    integer hold_cycles = 0;
    integer hold_changes = 0;
    integer valid_in_reset = 0;
    integer offer_head;
    integer search;
    reg     search_found;

    // pulses that belong to a record and those of scrub words
    integer record_corrected = 0;
    integer record_uncorrectable = 0;
    integer pulse_misses = 0;
    integer scrub_corrected = 0;
    integer scrub_uncorrectable = 0;
    integer scrub_log_count = 0;
    integer scrub_log_cycle [0:255];
    reg     scrub_log_double [0:255];
    integer wraps = 0;
    integer wrap_cycle [0:15];
    integer pointer_errors = 0;
    integer error_flags = 0;

    // latency and rate
    reg     latency_watch = 0;
    integer first_late = 0;
    integer later_late = 0;
    integer later_slow = 0;
    real    first_worst = 0.0;
    real    previous_offer_time = 0.0;
    real    offer_bound;
    reg     lag_watch = 0;
    reg     lag_open = 0;
    integer lag_start = 0;
    integer lag_widest = 0;
    integer lag_late = 0;
    integer take_cycle [0:4095];

    always @(posedge rd_clk) begin
        rd_cycle = rd_cycle + 1;
        cycle_start = rd_edge_time;
        rd_edge_time = $realtime;
        if (wr_rst || rd_rst) begin
            if (out_valid !== 1'b0) begin
                valid_in_reset = valid_in_reset + 1;
                if (valid_in_reset < 4)
                    $display("  %0s: out_valid %b at a read edge in reset", scenario, out_valid);
            end
            valid_before = 0;
            taken_before = 0;
            lag_open = 0;
        end else begin
            new_offer = out_valid && (!valid_before || taken_before);

            if (new_offer) begin
                offers = offers + 1;
                while (expect_head != expect_tail && expect_optional[expect_head % QUEUE] &&
                       out_data !== expect_data[expect_head % QUEUE]) begin
                    expect_head = expect_head + 1;
                    skipped_optional = skipped_optional + 1;
                end
                if (resync_allowed && expect_head != expect_tail && out_data !== expect_data[expect_head % QUEUE]) begin
                    search_found = 0;
                    for (search = expect_head; search < expect_tail && !search_found; search = search + 1)
                        if (out_data === expect_data[search % QUEUE]) begin
                            resync_dropped = resync_dropped + search - expect_head;
                            expect_head = search;
                            search_found = 1;
                        end
                end
                offer_head = expect_head;
                if (expect_head == expect_tail) begin
                    mismatches = mismatches + 1;
                    if (mismatches < 6)
                        $display("  %0s: record %h offered with none expected", scenario, out_data);
                end else if (expect_kind[offer_head % QUEUE] == 2 ? out_error !== 1'b1
                             : (out_error !== 1'b0 || out_data !== expect_data[offer_head % QUEUE])) begin
                    mismatches = mismatches + 1;
                    if (mismatches < 6)
                        $display("  %0s: offered %h error %b, expected %h kind %0d", scenario, out_data,
                                 out_error, expect_data[offer_head % QUEUE], expect_kind[offer_head % QUEUE]);
                end

                // the pulses of this cycle belong to the record
                if (expect_head != expect_tail) begin
                    if (ecc_corrected !== (expect_kind[offer_head % QUEUE] == 1) ||
                        ecc_uncorrectable !== (expect_kind[offer_head % QUEUE] == 2)) begin
                        pulse_misses = pulse_misses + 1;
                        if (pulse_misses < 6)
                            $display("  %0s: record %h of kind %0d offered with corrected %b uncorrectable %b",
                                     scenario, out_data, expect_kind[offer_head % QUEUE], ecc_corrected, ecc_uncorrectable);
                    end
                end
                if (ecc_corrected === 1'b1)     record_corrected = record_corrected + 1;
                if (ecc_uncorrectable === 1'b1) record_uncorrectable = record_uncorrectable + 1;

                if (latency_watch && expect_head != expect_tail) begin
                    offer_bound = expect_commit[offer_head % QUEUE]
                                  + (2 + expect_index[offer_head % QUEUE]) * WR_PERIOD + 8 * RD_PERIOD;
                    if (expect_index[offer_head % QUEUE] == 0) begin
                        if (cycle_start - expect_commit[offer_head % QUEUE] > first_worst)
                            first_worst = cycle_start - expect_commit[offer_head % QUEUE];
                        if (cycle_start > offer_bound + 0.01) begin
                            first_late = first_late + 1;
                            $display("  %0s: first record offered %0.2f ns after its commit", scenario,
                                     cycle_start - expect_commit[offer_head % QUEUE]);
                        end
                    end else begin
                        if (previous_offer_time + RD_PERIOD > offer_bound)
                            offer_bound = previous_offer_time + RD_PERIOD;
                        if (cycle_start > offer_bound + RD_PERIOD + 0.01)
                            later_late = later_late + 1;
                        else if (cycle_start > offer_bound + 0.01)
                            later_slow = later_slow + 1;
                    end
                end
                previous_offer_time = cycle_start;

                if (lag_open) begin
                    if (rd_cycle - lag_start > lag_widest) lag_widest = rd_cycle - lag_start;
                    if (rd_cycle - lag_start > 1) lag_late = lag_late + 1;
                    lag_open = 0;
                end
            end else begin
                if (out_valid) begin
                    hold_cycles = hold_cycles + 1;
                    if (out_data !== held_data || out_error !== held_error) begin
                        hold_changes = hold_changes + 1;
                        if (hold_changes < 4)
                            $display("  %0s: offered record changed from %h to %h before it was taken",
                                     scenario, held_data, out_data);
                    end
                end
                if (ecc_corrected === 1'b1 || ecc_uncorrectable === 1'b1) begin
                    if (ecc_corrected === 1'b1)     scrub_corrected = scrub_corrected + 1;
                    if (ecc_uncorrectable === 1'b1) scrub_uncorrectable = scrub_uncorrectable + 1;
                    if (scrub_log_count < 256) begin
                        scrub_log_cycle[scrub_log_count]  = rd_cycle;
                        scrub_log_double[scrub_log_count] = ecc_uncorrectable === 1'b1;
                    end
                    scrub_log_count = scrub_log_count + 1;
                end
            end

            if (scrub_wrap === 1'b1) begin
                if (wraps < 16) wrap_cycle[wraps] = rd_cycle;
                wraps = wraps + 1;
            end
            if (pointer_error === 1'b1) pointer_errors = pointer_errors + 1;
            if (out_valid && out_error) error_flags = error_flags + new_offer;

            if (out_valid && out_ready) begin
                if (taken_total < 4096) take_cycle[taken_total] = rd_cycle;
                taken_total = taken_total + 1;
                if (expect_head != expect_tail)
                    expect_head = expect_head + 1;
                if (lag_watch && expect_head != expect_tail) begin
                    lag_open = 1;
                    lag_start = rd_cycle;
                end
            end

            valid_before = out_valid;
            taken_before = out_valid && out_ready;
            held_data    = out_data;
            held_error   = out_error;
        end
    end

    // Loads into the output register, seen just after the read edge. The
    // out_ready of that edge holds until the next falling edge.
    reg load_valid_before = 0;

    always @(posedge rd_clk) begin
        #0.05;
        if (wr_rst || rd_rst)
            load_valid_before = 0;
        else begin
            if (out_valid && (!load_valid_before || out_ready)) begin
                loads_total = loads_total + 1;
                last_load_time = $realtime - 0.05;
            end
            load_valid_before = out_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs change only at their own clock edge or a reset edge
    // ------------------------------------------------------------------------

    real    wr_edge_time = 0.0;
    real    reset_edge_time = 0.0;
    integer unregistered = 0;

    always @(posedge wr_clk) wr_edge_time = $realtime;
    always @(posedge wr_rst or negedge wr_rst or posedge rd_rst or negedge rd_rst)
        reset_edge_time = $realtime;

    // The comparison waits for the end of the time step, so the edge and
    // the change need not be seen in order.
    real write_change_time;
    real read_change_time;

    always @(in_ready or in_pointer_error) begin
        write_change_time = $realtime;
        #0.001;
        if (write_change_time > 20.0 && write_change_time != wr_edge_time && write_change_time != reset_edge_time) begin
            unregistered = unregistered + 1;
            if (unregistered < 4)
                $display("  %0s: write side output changed away from a write edge", scenario);
        end
    end

    always @(out_valid or out_data or out_error or pointer_error or ecc_corrected or
             ecc_uncorrectable or scrub_wrap) begin
        read_change_time = $realtime;
        #0.001;
        if (read_change_time > 20.0 && read_change_time != rd_edge_time && read_change_time != reset_edge_time) begin
            unregistered = unregistered + 1;
            if (unregistered < 4)
                $display("  %0s: read side output changed away from a read edge", scenario);
        end
    end

    // in_ready rise, for the bound after loads
    real ready_rise_time = 0.0;
    always @(posedge in_ready) ready_rise_time = $realtime;

    // ------------------------------------------------------------------------
    // Sequencing tasks
    // ------------------------------------------------------------------------

    task wait_read;
        input integer cycles;
        begin
            repeat (cycles) @(negedge rd_clk);
        end
    endtask

    task wait_write;
        input integer cycles;
        begin
            repeat (cycles) @(negedge wr_clk);
        end
    endtask

    task clear_counts;
        begin
            mismatches = 0;
            pulse_misses = 0;
            skipped_optional = 0;
            resync_dropped = 0;
            record_corrected = 0;
            record_uncorrectable = 0;
            scrub_corrected = 0;
            scrub_uncorrectable = 0;
            scrub_log_count = 0;
            wraps = 0;
            pointer_errors = 0;
            in_pointer_errors = 0;
            error_flags = 0;
            frame_stalls = 0;
            dropped_unsynced = 0;
            first_late = 0;
            later_late = 0;
            later_slow = 0;
            first_worst = 0.0;
            lag_widest = 0;
            lag_late = 0;
            offers = 0;
            taken_total = 0;
            accepted_total = 0;
        end
    endtask

    // Both sides reset, then idle with the reader ready
    task reset_both;
        begin
            @(negedge wr_clk);
            #0.3;
            wr_rst = 1;
            rd_rst = 1;
            wait_write(4);
            wait_read(4);
            #0.7;
            wr_rst = 0;
            rd_rst = 0;
            wait_write(6);
            wait_read(6);
            clear_counts;
            read_mode = READ_READY;
            valid_percent = 100;
            @(negedge wr_clk);
        end
    endtask

    // Every committed record delivered, once and in order
    task drain;
        input [8*100-1:0] label;
        integer           waited;
        begin
            waited = 0;
            read_mode = READ_READY;
            while (expect_head != expect_tail && waited < 3 * DEPTH + 200) begin
                @(negedge rd_clk);
                waited = waited + 1;
            end
            wait_read(30);
            if (expect_head != expect_tail)
                $display("  %0s: %0d committed records never delivered", scenario, expect_tail - expect_head);
            check(mismatches == 0 && expect_head == expect_tail && !out_valid, label);
        end
    endtask

    // Error planting, layout free: one bit flipped is a single error and two
    // bits a double error in any extended Hamming codeword.
    reg [51:0] shadow [0:DEPTH-1];
    integer    scan;
    integer    changed_address;
    integer    changed_count;

    task take_snapshot;
        begin
            for (scan = 0; scan < DEPTH; scan = scan + 1)
                shadow[scan] = `RECORD_MEMORY[scan];
        end
    endtask

    task find_written;
        begin
            changed_count = 0;
            changed_address = -1;
            for (scan = 0; scan < DEPTH; scan = scan + 1)
                if (`RECORD_MEMORY[scan] !== shadow[scan]) begin
                    if (changed_count == 0) changed_address = scan;
                    changed_count = changed_count + 1;
                    shadow[scan] = `RECORD_MEMORY[scan];
                end
        end
    endtask

    integer plant_address [0:63];
    integer plant_kind    [0:63];
    integer plant_bit     [0:63];
    integer plant_total = 0;

    task flip;
        input integer address;
        input integer kind;
        input integer bit_a;
        begin
            `RECORD_MEMORY[address] = `RECORD_MEMORY[address] ^ (52'd1 << bit_a);
            if (kind == 2)
                `RECORD_MEMORY[address] = `RECORD_MEMORY[address] ^ (52'd1 << ((bit_a + 17) % 52));
        end
    endtask

    task plant;
        input integer address;
        input integer kind;
        input integer bit_a;
        begin
            flip(address, kind, bit_a);
            plant_address[plant_total] = address;
            plant_kind[plant_total]    = kind;
            plant_bit[plant_total]     = bit_a;
            plant_total = plant_total + 1;
        end
    endtask

    // Planted errors stay in the RAM until the word is written again, so
    // they are taken out before the next scenario that writes nothing.
    task unplant;
        begin
            while (plant_total > 0) begin
                plant_total = plant_total - 1;
                flip(plant_address[plant_total], plant_kind[plant_total], plant_bit[plant_total]);
            end
        end
    endtask

    // Sends a frame slowly with the reader stalled, and finds the RAM word of
    // every record. Records named in plant get their error before the last
    // record commits the frame, so none can have been read yet.
    integer frame_address [0:127];
    integer locate_misses = 0;
    integer plant_cycle = 0;

    task send_located;
        input integer length;
        input [127:0] single_mask;
        input [127:0] double_mask;
        integer       index;
        begin
            take_snapshot;
            for (index = 0; index < length; index = index + 1) begin
                if (index == length - 1) plant_cycle = rd_cycle;
                if (index == length - 1)
                    for (scan = 0; scan < length - 1; scan = scan + 1)
                        if (single_mask[scan] || double_mask[scan]) begin
                            plant(frame_address[scan], double_mask[scan] ? 2 : 1, (scan * 7 + 3) % 52);
                            open_kind[scan] = double_mask[scan] ? 2 : 1;
                        end
                offer(1, record_word(serial, $random(random_state)), index == 0, index == length - 1, 0);
                serial = serial + 1;
                wait_write(4);
                if (index < length - 1) begin
                    find_written;
                    frame_address[index] = changed_address;
                    if (changed_count != 1) locate_misses = locate_misses + 1;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Scrub timing, found from the pulses of planted errors on an idle FIFO
    // ------------------------------------------------------------------------

    reg     scrub_known = 0;
    integer scrub_base_cycle = 0;
    integer scrub_base_address = 0;
    integer cadence_misses = 0;

    task flip_set;
        input integer step;
        input integer bit_number;
        integer       address;
        begin
            for (address = 0; address < DEPTH; address = address + 1)
                if (bit_number < 0 || (((address - step + 4 * DEPTH) % DEPTH) >> bit_number) % 2 == 1)
                    `RECORD_MEMORY[address] = `RECORD_MEMORY[address] ^ 52'd1;
        end
    endtask

    task calibrate_scrub;
        integer step;
        integer seen;
        begin
            scrub_known = 0;
            cadence_misses = 0;
            wait_read(4);
            seen = scrub_log_count;
            flip_set(0, -1);
            step = 0;
            while (scrub_log_count == seen && step < 3 * INTERVAL) begin
                @(negedge rd_clk);
                step = step + 1;
            end
            flip_set(0, -1);
            if (scrub_log_count > seen) begin
                scrub_base_cycle = scrub_log_cycle[seen];
                scrub_base_address = 0;
                for (step = 1; step <= 9; step = step + 1) begin
                    while (rd_cycle < scrub_base_cycle + INTERVAL * step - INTERVAL / 2)
                        @(negedge rd_clk);
                    seen = scrub_log_count;
                    flip_set(step, step - 1);
                    while (rd_cycle < scrub_base_cycle + INTERVAL * step + INTERVAL / 2 - 2)
                        @(negedge rd_clk);
                    flip_set(step, step - 1);
                    if (scrub_log_count > seen) begin
                        scrub_base_address = scrub_base_address + (1 << (step - 1));
                        if (scrub_log_count - seen != 1 || scrub_log_cycle[seen] != scrub_base_cycle + INTERVAL * step)
                            cadence_misses = cadence_misses + 1;
                    end
                end
                scrub_known = 1;
            end
            $display("record_fifo_spec wr %0.2f rd %0.2f ns: scrub of word %0d seen at read cycle %0d, %0d cadence misses",
                     WR_PERIOD, RD_PERIOD, scrub_base_address, scrub_base_cycle, cadence_misses);
        end
    endtask

    // read cycle of the pulse for a scrub read of address at or after cycle
    function integer scrub_pulse_cycle;
        input integer address;
        input integer after;
        integer       cycle;
        begin
            cycle = scrub_base_cycle + INTERVAL * ((address - scrub_base_address + 2 * DEPTH) % DEPTH);
            while (cycle < after)
                cycle = cycle + PASS;
            scrub_pulse_cycle = cycle;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer round;
    integer frame;
    integer length;
    integer count;
    integer address;
    integer waited;
    integer limit;
    integer pops;
    integer rises;
    integer rise_late;
    integer rise_early;
    integer ticks;
    integer first_cycle;
    integer minimum;
    integer maximum;
    integer predicted;
    integer pulse_cycle;
    integer expected_wrap;
    integer before_total;
    integer error_address [0:7];
    reg     error_double  [0:7];
    integer error_seen    [0:7];
    integer error_off     [0:7];
    reg [51:0] saved_word [0:7];
    real    load_time;
    real    worst_rise;
    real    reset_end;
    reg     ready_seen;
    reg     bad;

    initial begin
        passed = 0;
        failed = 0;
        done   = 0;
        #30;
        wr_rst = 0;
        rd_rst = 0;
        wait_write(8);

        // --------------------------------------------------------------------
        // Random traffic in three handshake mixes
        // --------------------------------------------------------------------

        for (round = 0; round < 3; round = round + 1) begin
            case (round)
                0: scenario = "traffic, reader always ready";
                1: scenario = "traffic, both sides random";
                default: scenario = "traffic, slow reader";
            endcase
            reset_both;
            case (round)
                0: begin valid_percent = 100; read_mode = READ_READY; end
                1: begin valid_percent = 70; read_mode = READ_RANDOM; ready_percent = 70; end
                default: begin valid_percent = 90; read_mode = READ_RANDOM; ready_percent = 20; end
            endcase
            count = 0;
            while (count < 900) begin
                length = 1 + {$random(random_state)} % 64;
                if ({$random(random_state)} % 12 == 0)
                    send_frame(length, {$random(random_state)} % length, {$random(random_state)} % 2, 0);
                else if ({$random(random_state)} % 25 == 0)
                    send_frame(length, -1, 0, 1);
                else
                    send_frame(length, -1, 0, 0);
                count = count + length;
            end
            drain("every committed record delivered once and in order");
            $display("record_fifo_spec wr %0.2f rd %0.2f ns: %0s, %0d records taken, %0d write stalls",
                     WR_PERIOD, RD_PERIOD, scenario, taken_total, frame_stalls);
            check(taken_total > 300, "traffic delivered records");
            check(pulse_misses == 0 && record_corrected == 0 && record_uncorrectable == 0 && error_flags == 0,
                  "no error flag or pulse on clean records");
            check(pointer_errors == 0 && in_pointer_errors == 0, "no pointer error in traffic");
            if (round > 0)
                check(scrub_corrected == 0 && scrub_uncorrectable == 0, "no scrub pulse once every word was written");
        end

        // --------------------------------------------------------------------
        // Commit, abort and the first-record rules
        // --------------------------------------------------------------------

        scenario = "commit";
        reset_both;
        read_mode = READ_READY;
        fork
            send_frame(40, -1, 0, 0);
            begin
                bad = 0;
                limit = 0;
                while (accepted_total < 40 && limit < 2000) begin
                    @(posedge rd_clk);
                    if (out_valid) bad = 1;
                    limit = limit + 1;
                end
            end
        join
        check(!bad, "no record of a frame offered before its last record is written");
        drain("frame delivered after its commit");

        scenario = "abort";
        reset_both;
        read_mode = READ_STALL;
        send_frame(6, -1, 0, 0);
        send_frame(9, 5, 0, 0);         // abort alone after five records
        send_frame(3, -1, 0, 0);
        send_frame(7, 3, 1, 0);         // abort with the fourth record
        send_frame(4, 3, 1, 0);         // abort with the last record
        send_frame(2, -1, 0, 0);
        offer(0, 0, 0, 0, 1);           // abort between frames
        send_frame(5, -1, 0, 0);
        wait_read(40);
        drain("aborted frames leave no trace, the others delivered");

        scenario = "first flag after reset";
        reset_both;
        read_mode = READ_READY;
        offer(1, record_word(serial, 1), 0, 0, 0); serial = serial + 1;
        offer(1, record_word(serial, 2), 0, 1, 0); serial = serial + 1;
        offer(1, record_word(serial, 3), 0, 1, 0); serial = serial + 1;
        send_frame(4, -1, 0, 0);
        wait_read(40);
        check(dropped_unsynced == 3, "records without in_first after a reset taken");
        drain("records before the first in_first after a reset dropped");

        scenario = "first flag in an open frame";
        reset_both;
        read_mode = READ_RANDOM;
        ready_percent = 50;
        send_frame(3, -1, 0, 0);
        send_frame(5, -1, 0, 1);        // left open
        send_frame(6, -1, 0, 0);        // its first record marks both for dropping
        send_frame(2, -1, 0, 0);
        send_frame(4, -1, 0, 1);        // left open
        send_frame(1, -1, 0, 0);        // one record with in_first and in_last
        send_frame(3, -1, 0, 0);
        send_frame(1, -1, 0, 1);        // one record left open
        send_frame(2, -1, 0, 0);
        send_frame(2, -1, 0, 0);
        wait_read(60);
        drain("a first record in an open frame drops both frames, no merge");
        check(taken_total == 10, "exactly the ten records of the four whole frames delivered");

        // --------------------------------------------------------------------
        // Capacity and in_ready
        // --------------------------------------------------------------------

        scenario = "capacity, frames of eight";
        reset_both;
        read_mode = READ_STALL;
        exact_watch = 1;
        exact_misses = 0;
        ready_over = 0;
        fork
            begin
                while (!writer_stop) send_frame(8, -1, 0, 0);
            end
            begin
                waited = 0;
                limit = 0;
                while (waited < 40 && limit < 4000) begin
                    @(negedge wr_clk);
                    waited = in_ready ? 0 : waited + 1;
                    limit = limit + 1;
                end
                exact_watch = 0;
                $display("record_fifo_spec wr %0.2f rd %0.2f ns: %0d records taken with the reader stalled, %0d loaded",
                         WR_PERIOD, RD_PERIOD, accepted_total, loads_total);
                check(accepted_total == 513 && loads_total == 1, "513 records held, 512 in the RAM and one offered");
                check(exact_misses == 0, "in_ready falls at 511 records in use, one write late");

                // single pops: in_ready rises after a load only at 510 or fewer
                rises = 0;
                rise_late = 0;
                rise_early = 0;
                worst_rise = 0.0;
                read_mode = READ_MANUAL;
                for (pops = 0; pops < 12; pops = pops + 1) begin
                    wait_read(3);
                    before_total = loads_total;
                    out_ready = 1;
                    @(negedge rd_clk);
                    out_ready = 0;

                    // the next record loads in the cycle after the pop, or
                    // up to four cycles later when a scrub read displaced it
                    waited = 0;
                    while (loads_total == before_total && waited < 6) begin
                        @(negedge rd_clk);
                        waited = waited + 1;
                    end
                    load_time = last_load_time;
                    count = committed_total + open_count - loads_total;
                    ready_seen = 0;
                    waited = 0;
                    while (waited < 40) begin
                        @(negedge wr_clk);
                        if (in_ready && !ready_seen) begin
                            ready_seen = 1;
                            if (ready_rise_time - load_time > worst_rise) worst_rise = ready_rise_time - load_time;
                            if (ready_rise_time - load_time > 2 * RD_PERIOD + 5 * WR_PERIOD + 0.01)
                                rise_late = rise_late + 1;
                        end
                        waited = waited + 1;
                    end
                    if (loads_total != before_total + 1) rise_early = rise_early + 100;
                    if (ready_seen) rises = rises + 1;
                    if (ready_seen != (count <= 510)) begin
                        rise_early = rise_early + 1;
                        $display("  %0s: pop %0d with %0d in use, in_ready rose %b", scenario, pops, count, ready_seen);
                    end
                end
                $display("record_fifo_spec wr %0.2f rd %0.2f ns: in_ready rose after %0d of 12 pops, %0.2f ns after the load at most",
                         WR_PERIOD, RD_PERIOD, rises, worst_rise);
                check(rises == 6 && rise_early == 0, "in_ready rises after a load exactly when 510 or fewer are in use");
                check(rise_late == 0, "in_ready within two read and five write cycles of the load");
                writer_stop = 1;
            end
        join
        writer_stop = 0;
        wait_write(2);
        in_valid = 0;
        // the frame cut off by the stop is still open
        offer(0, 0, 0, 0, 1);
        drain("records held at capacity delivered in order");
        check(ready_over == 0, "in_ready never high with more than 510 records in use");

        scenario = "capacity, frames of one";
        reset_both;
        read_mode = READ_STALL;
        fork
            begin
                while (!writer_stop) send_frame(1, -1, 0, 0);
            end
            begin
                waited = 0;
                limit = 0;
                while (waited < 40 && limit < 4000) begin
                    @(negedge wr_clk);
                    waited = in_ready ? 0 : waited + 1;
                    limit = limit + 1;
                end
                writer_stop = 1;
            end
        join
        writer_stop = 0;
        wait_read(20);
        check(accepted_total == 513 && loads_total == 1, "513 committed records held, 512 in the RAM and one offered");
        check(pointer_errors == 0, "a full FIFO of committed records raises no pointer_error");
        drain("513 one-record frames delivered in order");

        scenario = "capacity, one open frame";
        reset_both;
        read_mode = READ_STALL;
        write_patience = 60;
        send_frame(600, -1, 0, 0);
        write_patience = 20000;
        check(accepted_total == 512 && !in_ready, "an open frame fills exactly 512 words");
        check(!out_valid, "nothing offered from an open frame");
        offer(0, 0, 0, 0, 1);
        waited = 0;
        while (!in_ready && waited < 20) begin
            @(negedge wr_clk);
            waited = waited + 1;
        end
        check(waited <= 2, "in_ready back within two write cycles of an abort without in_ready");
        send_frame(5, -1, 0, 0);
        send_frame(3, -1, 0, 0);
        drain("frames after an aborted full frame delivered");

        // --------------------------------------------------------------------
        // Latency and rate bounds
        // --------------------------------------------------------------------

        scenario = "first record on an empty FIFO";
        reset_both;
        read_mode = READ_READY;
        latency_watch = 1;
        first_cycle = rd_cycle;
        for (round = 0; round < 16; round = round + 1) begin
            case (round % 4)
                0: length = 1;
                1: length = 2;
                2: length = 9;
                default: length = 64;
            endcase
            wait_read(30 + {$random(random_state)} % 17);
            send_frame(length, -1, 0, 0);
            wait_read(length + 40);
        end
        latency_watch = 0;
        ticks = (rd_cycle - first_cycle) / INTERVAL + 1;
        $display("record_fifo_spec wr %0.2f rd %0.2f ns: first record %0.2f ns after its commit at most, bound %0.2f, later records %0d slow",
                 WR_PERIOD, RD_PERIOD, first_worst, 2 * WR_PERIOD + 8 * RD_PERIOD, later_slow);
        check(first_late == 0, "first record within two write and eight read cycles of the last write");
        check(later_late == 0, "record k within k write cycles of the first or one read cycle of the one before");
        check(later_slow <= ticks, "later records one read cycle slow only at scrub reads");
        drain("frames of the latency runs delivered");

        scenario = "full rate from a full FIFO";
        reset_both;
        read_mode = READ_STALL;
        for (frame = 0; frame < 40; frame = frame + 1)
            send_frame(12, -1, 0, 0);
        wait_read(20);
        first_cycle = rd_cycle;
        lag_watch = 1;
        read_mode = READ_READY;
        drain("preloaded records delivered at full rate");
        lag_watch = 0;
        ticks = (take_cycle[taken_total - 1] - take_cycle[0]) / INTERVAL + 1;
        $display("record_fifo_spec wr %0.2f rd %0.2f ns: %0d records in %0d read cycles, %0d idle cycles, %0d scrub ticks",
                 WR_PERIOD, RD_PERIOD, taken_total, take_cycle[taken_total - 1] - take_cycle[0] + 1, lag_late, ticks);
        check(taken_total == 480, "all 480 records taken");
        check(lag_widest <= 2 && lag_late <= ticks, "one record per read cycle, one idle cycle per scrub read");

        scenario = "slow consumer";
        reset_both;
        read_mode = READ_STALL;
        for (frame = 0; frame < 30; frame = frame + 1)
            send_frame(15, -1, 0, 0);
        wait_read(20);
        lag_watch = 1;
        first_cycle = rd_cycle;
        read_mode = READ_RANDOM;
        ready_percent = 35;
        while (expect_head != expect_tail && rd_cycle < first_cycle + 4000)
            @(negedge rd_clk);
        lag_watch = 0;
        ticks = (rd_cycle - first_cycle) / INTERVAL + 1;
        $display("record_fifo_spec wr %0.2f rd %0.2f ns: slow consumer, %0d late records, widest lag %0d, %0d scrub ticks",
                 WR_PERIOD, RD_PERIOD, lag_late, lag_widest, ticks);
        check(lag_late <= ticks && lag_widest <= 4, "next record in the cycle after a pop, or within four after a scrub");
        drain("records delivered to a slow consumer");

        // --------------------------------------------------------------------
        // Errors in records
        // --------------------------------------------------------------------

        scenario = "errors in records";
        reset_both;
        read_mode = READ_STALL;
        locate_misses = 0;
        send_frame(2, -1, 0, 0);
        send_located(12, 128'h0110, 128'h0040);
        send_located(6, 128'h0000, 128'h0004);
        send_located(5, 128'h0001, 128'h0000);
        send_frame(3, -1, 0, 0);
        read_mode = READ_RANDOM;
        ready_percent = 60;
        drain("records around errors delivered, double errors flagged in place");
        $display("record_fifo_spec wr %0.2f rd %0.2f ns: %0s, corrected %0d, uncorrectable %0d, flagged %0d, scrub %0d and %0d",
                 WR_PERIOD, RD_PERIOD, scenario, record_corrected, record_uncorrectable, error_flags,
                 scrub_corrected, scrub_uncorrectable);
        check(locate_misses == 0, "every record takes exactly one RAM word");
        check(pulse_misses == 0 && record_corrected == 3 && record_uncorrectable == 2,
              "one pulse for each record with an error, in its first offered cycle");
        check(error_flags == 2, "out_error with exactly the two records that had a double error");
        check(scrub_corrected <= 3 && scrub_uncorrectable <= 2, "no other pulse than a scrub of a planted word");
        check(pointer_errors == 0 && in_pointer_errors == 0, "errors in records raise no pointer error");
        unplant;

        // A double error on the first record of a frame while the reader is
        // stalled, so the flag must hold with the record
        scenario = "double error held on the output";
        reset_both;
        read_mode = READ_STALL;
        send_located(3, 128'h0, 128'h1);
        wait_read(30);
        check(out_valid && out_error, "out_error high with the stalled record");
        drain("record with a double error held, then taken with the others");
        check(error_flags == 1 && record_uncorrectable == 1 && pulse_misses == 0,
              "one record flagged and one pulse for a record held on the output");
        unplant;

        // --------------------------------------------------------------------
        // Scrub
        // --------------------------------------------------------------------

        scenario = "scrub timing";
        reset_both;
        calibrate_scrub;
        check(scrub_known, "scrub reads report planted errors on an idle FIFO");
        check(cadence_misses == 0, "one scrub read every 64 read cycles, at the next address");

        // Stalled output with errors in the records held in the read
        // pipeline, so that scrub reads displace them
        scenario = "scrub through a stall";
        read_mode = READ_STALL;
        scrub_log_count = 0;
        scrub_corrected = 0;
        scrub_uncorrectable = 0;
        send_located(10, 128'h01F, 128'h120);
        wait_read(8 * INTERVAL);
        read_mode = READ_READY;
        drain("records displaced by scrub reads delivered once");
        wait_read(10);
        minimum = 0;
        maximum = 0;
        for (scan = 0; scan < 9; scan = scan + 1)
            if (scan != 6 && scan != 7) begin
                pulse_cycle = scrub_pulse_cycle(frame_address[scan], plant_cycle - 20);
                if (pulse_cycle > plant_cycle + 20 && pulse_cycle < rd_cycle - 20)
                    minimum = minimum + 1;
                if (pulse_cycle < rd_cycle + 20)
                    maximum = maximum + 1;
            end
        $display("record_fifo_spec wr %0.2f rd %0.2f ns: %0s, record pulses %0d and %0d, scrub pulses %0d and %0d, %0d to %0d scrub hits predicted",
                 WR_PERIOD, RD_PERIOD, scenario, record_corrected, record_uncorrectable, scrub_corrected,
                 scrub_uncorrectable, minimum, maximum);
        for (scan = 0; scan < scrub_log_count && scan < 8; scan = scan + 1)
            $display("  %0s: scrub pulse at read cycle %0d, %0d cycles after the errors were planted, double %b",
                     scenario, scrub_log_cycle[scan], scrub_log_cycle[scan] - plant_cycle, scrub_log_double[scan]);
        check(pulse_misses == 0 && record_corrected == 5 && record_uncorrectable == 2 && error_flags == 2,
              "records read again after a scrub reported once, in their first offered cycle");
        check(scrub_known && scrub_corrected + scrub_uncorrectable >= minimum &&
              scrub_corrected + scrub_uncorrectable <= maximum, "no scrub pulse beyond the planted words it read");
        unplant;

        // Two passes of an idle FIFO with errors planted across the RAM
        scenario = "scrub pass";
        read_mode = READ_READY;
        wait_read(INTERVAL);
        error_address[0] = 0;   error_double[0] = 0;
        error_address[1] = 1;   error_double[1] = 0;
        error_address[2] = 100; error_double[2] = 1;
        error_address[3] = 255; error_double[3] = 0;
        error_address[4] = 256; error_double[4] = 0;
        error_address[5] = 400; error_double[5] = 1;
        error_address[6] = 510; error_double[6] = 0;
        error_address[7] = 511; error_double[7] = 0;
        @(negedge rd_clk);
        first_cycle = rd_cycle + INTERVAL;
        while (rd_cycle < scrub_base_cycle || (rd_cycle - scrub_base_cycle) % INTERVAL != INTERVAL / 2)
            @(negedge rd_clk);
        first_cycle = rd_cycle;
        for (scan = 0; scan < 8; scan = scan + 1) begin
            plant(error_address[scan], error_double[scan] ? 2 : 1, 5 + scan * 5);
            saved_word[scan] = `RECORD_MEMORY[error_address[scan]];
            error_seen[scan] = 0;
            error_off[scan] = 0;
        end
        scrub_log_count = 0;
        scrub_corrected = 0;
        scrub_uncorrectable = 0;
        record_corrected = 0;
        wraps = 0;
        wait_read(2 * PASS);
        for (round = 0; round < scrub_log_count && round < 256; round = round + 1) begin
            bad = 1;
            for (scan = 0; scan < 8; scan = scan + 1) begin
                pulse_cycle = scrub_pulse_cycle(error_address[scan], first_cycle);
                if ((scrub_log_cycle[round] == pulse_cycle || scrub_log_cycle[round] == pulse_cycle + PASS) &&
                    scrub_log_double[round] == error_double[scan]) begin
                    error_seen[scan] = error_seen[scan] + 1;
                    bad = 0;
                end
            end
            if (bad) begin
                cadence_misses = cadence_misses + 1;
                if (cadence_misses < 4)
                    $display("  %0s: scrub pulse at read cycle %0d, double %b, at no planted word",
                             scenario, scrub_log_cycle[round], scrub_log_double[round]);
            end
        end
        bad = 0;
        for (scan = 0; scan < 8; scan = scan + 1) begin
            if (error_seen[scan] != 2) begin
                bad = 1;
                $display("  %0s: word %0d reported %0d times in two passes", scenario, error_address[scan], error_seen[scan]);
            end
            if (`RECORD_MEMORY[error_address[scan]] !== saved_word[scan])
                error_off[scan] = 1;
        end
        expected_wrap = scrub_pulse_cycle(DEPTH - 1, first_cycle);
        $display("record_fifo_spec wr %0.2f rd %0.2f ns: %0s, %0d pulses, %0d wraps at read cycles %0d and %0d, word 511 read at %0d",
                 WR_PERIOD, RD_PERIOD, scenario, scrub_log_count, wraps, wrap_cycle[0], wrap_cycle[1], expected_wrap);
        check(scrub_known && !bad && cadence_misses == 0, "every planted word reported once per pass, in address order");
        check(scrub_corrected == 12 && scrub_uncorrectable == 4 && record_corrected == 0,
              "scrub pulses of single and double errors counted apart");
        check(wraps == 2 && wrap_cycle[1] - wrap_cycle[0] == PASS, "scrub_wrap once per pass of 32,768 read cycles");
        check(wraps >= 1 && wrap_cycle[0] >= expected_wrap - INTERVAL && wrap_cycle[0] <= expected_wrap + INTERVAL,
              "scrub_wrap at the end of the pass, next to the read of word 511");
        check(error_off[0] + error_off[1] + error_off[2] + error_off[3] + error_off[4] + error_off[5] +
              error_off[6] + error_off[7] == 0, "scrub never writes a word back");
        unplant;

        // The scrub read takes the RAM read of its cycle, so traffic does
        // not stretch the pass.
        scenario = "scrub pass under traffic";
        expected_wrap = wrap_cycle[1] + PASS;
        wraps = 0;
        writer_stop = 0;
        fork
            begin
                while (!writer_stop)
                    send_frame(1 + {$random(random_state)} % 64, -1, 0, 0);
            end
            begin
                read_mode = READ_READY;
                while (rd_cycle < expected_wrap + 200)
                    @(negedge rd_clk);
                writer_stop = 1;
            end
        join
        writer_stop = 0;
        offer(0, 0, 0, 0, 1);
        $display("record_fifo_spec wr %0.2f rd %0.2f ns: %0s, %0d records taken, wrap at %0d, expected %0d",
                 WR_PERIOD, RD_PERIOD, scenario, taken_total, wrap_cycle[0], expected_wrap);
        check(taken_total > 10000, "traffic through the pass");
        check(wraps == 1 && wrap_cycle[0] == expected_wrap, "scrub pass of 32,768 read cycles under full traffic");
        drain("traffic through a scrub pass delivered");

        // --------------------------------------------------------------------
        // Pointer upsets
        // --------------------------------------------------------------------

        scenario = "one pointer copy upset";
        reset_both;
        read_mode = READ_RANDOM;
        ready_percent = 60;
        fork
            for (frame = 0; frame < 60; frame = frame + 1)
                send_frame(4 + frame % 23, -1, 0, 0);
            for (round = 0; round < 6; round = round + 1) begin
                wait_read(120);
                case (round)
                    0: `WRITE_POINTER_A = `WRITE_POINTER_A ^ 10'h004;
                    1: `FRAME_START_C   = `FRAME_START_C ^ 10'h101;
                    2: `WORD_COUNT_A    = `WORD_COUNT_A ^ 10'h002;
                    3: `PUBLISHED_B     = `PUBLISHED_B ^ 10'h200;
                    4: `COMMITTED_C     = `COMMITTED_C ^ 10'h208;
                    default: `READ_POINTER_B = `READ_POINTER_B ^ 10'h200;
                endcase
            end
        join
        drain("an upset of one pointer copy is masked");
        check(pointer_errors == 0 && in_pointer_errors == 0, "a masked upset raises no pointer error");

        scenario = "write pointer upset";
        reset_both;
        read_mode = READ_READY;
        send_frame(5, -1, 0, 0);
        send_frame(6, -1, 0, 1);        // the frame to be hit, left open
        wait_write(3);
        `WRITE_POINTER_A = `WRITE_POINTER_A ^ 10'h001;
        `WRITE_POINTER_B = `WRITE_POINTER_B ^ 10'h001;
        wait_write(4);
        optional_start = open_count;
        tail_optional = 1;
        offer(1, record_word(serial, 9), 0, 1, 0);
        serial = serial + 1;
        tail_optional = 0;
        send_frame(4, -1, 0, 0);
        send_frame(7, -1, 0, 0);
        drain("open frame dropped on a write pointer disagreement, others delivered");
        $display("record_fifo_spec wr %0.2f rd %0.2f ns: %0s, in_pointer_error %0d, %0d records taken, tail %0s",
                 WR_PERIOD, RD_PERIOD, scenario, in_pointer_errors, taken_total,
                 skipped_optional ? "dropped" : "delivered");
        check(in_pointer_errors == 1, "in_pointer_error pulses once");
        check(pointer_errors == 0, "no read side pointer_error");

        scenario = "read pointer upset";
        reset_both;
        read_mode = READ_STALL;
        space_watch = 0;
        send_frame(10, -1, 0, 0);
        send_frame(10, -1, 0, 0);
        wait_read(20);
        `READ_POINTER_A = `READ_POINTER_A ^ 10'h200;
        `READ_POINTER_B = `READ_POINTER_B ^ 10'h200;
        wait_read(20);
        resync_allowed = 1;
        read_mode = READ_READY;
        wait_read(40);
        before_total = taken_total;
        send_frame(6, -1, 0, 0);
        send_frame(3, -1, 0, 0);
        drain("records after a read pointer error delivered in order");
        resync_allowed = 0;
        space_watch = 1;
        $display("record_fifo_spec wr %0.2f rd %0.2f ns: %0s, pointer_error %0d, %0d of 20 records taken before the new frames",
                 WR_PERIOD, RD_PERIOD, scenario, pointer_errors, before_total);
        check(pointer_errors == 1 && in_pointer_errors == 0, "pointer_error pulses once");
        check(before_total <= 4 && taken_total == before_total + 9, "records in between dropped, later frames intact");

        // --------------------------------------------------------------------
        // Reset of one side alone in mid-traffic
        // --------------------------------------------------------------------

        for (round = 0; round < 4; round = round + 1) begin
            case (round)
                0: scenario = "write reset, frame goes on";
                1: scenario = "read reset, frame goes on";
                2: scenario = "write reset, new frame";
                default: scenario = "read reset, new frame";
            endcase
            reset_both;
            read_mode = READ_RANDOM;
            ready_percent = 50;
            valid_percent = 80;
            fork
                begin
                    for (frame = 0; frame < 12; frame = frame + 1)
                        send_frame(20 + frame * 3, -1, 0, 0);
                    // the cut frame, then frames after the reset
                    send_frame(30, -1, 0, 0);
                    for (frame = 0; frame < 6; frame = frame + 1)
                        send_frame(3 + frame, -1, 0, 0);
                end
                begin
                    limit = 0;
                    while (!(accepted_total > 200 && open_count > 3 && out_valid) && limit < 20000) begin
                        @(negedge wr_clk);
                        limit = limit + 1;
                    end
                    #1.1;
                    if (round % 2 == 0) wr_rst = 1;
                    else                rd_rst = 1;
                    valid_percent = 100;
                    #0.1;
                    check(!in_ready && !out_valid, "in_ready and out_valid low as the reset is asserted");
                    if (round >= 2) begin
                        writer_break = 1;
                        wait_write(2);
                        writer_break = 0;
                    end
                    // reader ready from before the reset ends
                    read_mode = READ_READY;
                    if (round % 2 == 0) wait_write(5);
                    else                wait_read(5);
                    #0.9;
                    wr_rst = 0;
                    rd_rst = 0;
                    reset_end = $realtime;
                    waited = 0;
                    while (!in_ready && waited < 40) begin
                        @(negedge wr_clk);
                        waited = waited + 1;
                    end
                    check(in_valid, "a record offered through the end of the reset");
                    @(posedge wr_clk);
                    #0.01;
                    check(edge_taken, "the record offered in the first cycle of in_ready taken");
                    $display("record_fifo_spec wr %0.2f rd %0.2f ns: %0s, in_ready %0d write cycles after the reset",
                             WR_PERIOD, RD_PERIOD, scenario, waited);
                    check(waited <= 4, "in_ready within four write cycles of the reset end");
                end
            join
            wait_read(100);
            drain("after the reset only whole frames written after it, each once");
            if (round < 2)
                check(dropped_unsynced > 0, "the rest of the cut frame dropped for want of in_first");
            check(taken_total > 0 && pointer_errors == 0 && in_pointer_errors == 0 && scrub_uncorrectable == 0,
                  "records delivered after the reset with no error pulse");
        end

        // access in the first cycle after a reset ends, on an idle FIFO
        for (round = 0; round < 2; round = round + 1) begin
            scenario = round == 0 ? "first cycle after a write reset" : "first cycle after a read reset";
            reset_both;
            read_mode = READ_READY;
            send_frame(3, -1, 0, 0);
            wait_read(30);
            #1.3;
            if (round == 0) wr_rst = 1;
            else            rd_rst = 1;
            wait_write(4);
            wait_read(4);
            fork
                send_frame(2, -1, 0, 0);
                begin
                    wait_write(2);
                    #0.9;
                    wr_rst = 0;
                    rd_rst = 0;
                end
            join
            check(accepted_total == 5 && frame_stalls == 0, "record offered through the reset taken after it");
            send_frame(4, -1, 0, 0);
            drain("frames from the first cycle after the reset delivered");
            check(taken_total == 9, "frames before and after the reset delivered once each");
        end

        // --------------------------------------------------------------------
        // Monitors over every scenario
        // --------------------------------------------------------------------

        scenario = "whole run";
        $display("record_fifo_spec wr %0.2f rd %0.2f ns: %0d held cycles, %0d write cycles, %0d read cycles",
                 WR_PERIOD, RD_PERIOD, hold_cycles, wr_cycle, rd_cycle);
        check(ready_in_reset == 0 && valid_in_reset == 0, "in_ready and out_valid low while either side is in reset");
        check(hold_cycles > 1000 && hold_changes == 0, "a record offered stays unchanged until taken");
        check(unregistered == 0, "outputs change only at their own clock edge or a reset");
        check(ready_over == 0, "in_ready never high with more than 510 records in use");

        done = 1;
    end

endmodule
