// ============================================================================
// tb_sdram_controller.v  Self-checking testbench of one SDRAM channel
// ============================================================================

`timescale 1ns / 1ps

module tb_sdram_controller #(
    parameter CAPTURE_CYCLES = 5
);

    localparam INIT_CYCLES = 200;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg core_clk          = 1'b0;
    reg sdram_clk         = 1'b0;
    reg sdram_capture_clk = 1'b0;
    reg core_rst          = 1'b1;
    reg sdram_rst         = 1'b1;

    always #5.55 core_clk = !core_clk;
    always #5.0  sdram_clk = !sdram_clk;

    // Capture clock lags by 270 degrees, made as the inverse lagging by 90
    // degrees, because Verilator mistimes a delayed update that is issued
    // while an earlier one is still pending.
    always @(sdram_clk) sdram_capture_clk <= #2.5 !sdram_clk;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    wire [3:0]   wr_valid;
    wire [3:0]   wr_ready;
    wire [255:0] wr_data;
    wire [3:0]   wr_first;
    wire [3:0]   wr_last;
    wire [43:0]  wr_slot;
    wire [3:0]   wr_poison;
    wire [3:0]   rd_req_valid;
    wire [3:0]   rd_req_ready;
    wire [43:0]  rd_req_slot;
    wire [3:0]   rd_valid;
    wire [3:0]   rd_ready;
    wire [255:0] rd_data;
    wire [3:0]   rd_first;
    wire [3:0]   rd_last;
    wire [15:0]  rd_count;
    wire [3:0]   rd_error;

    wire        sdram_clk_pad;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [4:0]  sdram_dqm;
    wire [31:0] sdram_dq;
    wire [7:0]  sdram_cb;

    wire ev_ecc_corrected;
    wire ev_ecc_uncorrectable;
    wire ev_scrub_wrap;
    wire ev_poison_written;

    reg  driver_abort = 1'b0;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            sdram_port_driver #(.PORT(p)) driver (
                .clk          (core_clk),
                .abort        (driver_abort),
                .wr_valid     (wr_valid[p]),
                .wr_ready     (wr_ready[p]),
                .wr_data      (wr_data[64*p +: 64]),
                .wr_first     (wr_first[p]),
                .wr_last      (wr_last[p]),
                .wr_slot      (wr_slot[11*p +: 11]),
                .wr_poison    (wr_poison[p]),
                .rd_req_valid (rd_req_valid[p]),
                .rd_req_ready (rd_req_ready[p]),
                .rd_req_slot  (rd_req_slot[11*p +: 11]),
                .rd_valid     (rd_valid[p]),
                .rd_ready     (rd_ready[p]),
                .rd_data      (rd_data[64*p +: 64]),
                .rd_first     (rd_first[p]),
                .rd_last      (rd_last[p]),
                .rd_count     (rd_count[4*p +: 4]),
                .rd_error     (rd_error[p])
            );
        end
    endgenerate

    sdram_controller #(
        .CHANNEL        (0),
        .INIT_CYCLES    (INIT_CYCLES),
        .CAPTURE_CYCLES (CAPTURE_CYCLES)
    ) dut (
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .sdram_clk            (sdram_clk),
        .sdram_capture_clk    (sdram_capture_clk),
        .sdram_rst            (sdram_rst),
        .wr_valid             (wr_valid),
        .wr_ready             (wr_ready),
        .wr_data              (wr_data),
        .wr_first             (wr_first),
        .wr_last              (wr_last),
        .wr_slot              (wr_slot),
        .wr_poison            (wr_poison),
        .rd_req_valid         (rd_req_valid),
        .rd_req_ready         (rd_req_ready),
        .rd_req_slot          (rd_req_slot),
        .rd_valid             (rd_valid),
        .rd_ready             (rd_ready),
        .rd_data              (rd_data),
        .rd_first             (rd_first),
        .rd_last              (rd_last),
        .rd_count             (rd_count),
        .rd_error             (rd_error),
        .sdram_clk_pad        (sdram_clk_pad),
        .sdram_cke            (sdram_cke),
        .sdram_cs_n           (sdram_cs_n),
        .sdram_ras_n          (sdram_ras_n),
        .sdram_cas_n          (sdram_cas_n),
        .sdram_we_n           (sdram_we_n),
        .sdram_ba             (sdram_ba),
        .sdram_a              (sdram_a),
        .sdram_dqm            (sdram_dqm),
        .sdram_dq             (sdram_dq),
        .sdram_cb             (sdram_cb),
        .scrub_tick           (1'b0),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
        .ev_scrub_wrap        (ev_scrub_wrap),
        .ev_poison_written    (ev_poison_written)
    );

    sdram_model #(
        .PAGES          (256),
        .REFRESH_SLACK  (2),
        .INIT_CYCLES    (INIT_CYCLES)
    ) model (
        .clk   (sdram_clk_pad),
        .cke   (sdram_cke),
        .cs_n  (sdram_cs_n),
        .ras_n (sdram_ras_n),
        .cas_n (sdram_cas_n),
        .we_n  (sdram_we_n),
        .ba    (sdram_ba),
        .a     (sdram_a),
        .dqm   (sdram_dqm),
        .dq    (sdram_dq),
        .cb    (sdram_cb)
    );

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    integer corrected_events     = 0;
    integer uncorrectable_events = 0;
    integer poison_events        = 0;
    integer wrap_events          = 0;
    integer ready_in_core_reset  = 0;
    integer ready_in_sdram_reset = 0;
    integer unknown_outputs      = 0;

    always @(posedge core_clk) begin
        corrected_events     = corrected_events + (ev_ecc_corrected === 1'b1);
        uncorrectable_events = uncorrectable_events + (ev_ecc_uncorrectable === 1'b1);
        poison_events        = poison_events + (ev_poison_written === 1'b1);
        wrap_events          = wrap_events + (ev_scrub_wrap === 1'b1);
    end

    // sampled mid-cycle, away from the edges that assert the resets
    always @(negedge core_clk) begin
        if (core_rst && (wr_ready != 0 || rd_req_ready != 0))
            ready_in_core_reset = ready_in_core_reset + 1;
        if (sdram_rst && (wr_ready != 0 || rd_req_ready != 0))
            ready_in_sdram_reset = ready_in_sdram_reset + 1;
        if (!core_rst && (^{wr_ready, rd_req_ready, rd_valid} === 1'bx))
            unknown_outputs = unknown_outputs + 1;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8*72-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
                $display("pass  %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL  %0s", name);
            end
        end
    endtask

    function integer total_mismatches;
        input dummy;
        total_mismatches = port[0].driver.mismatches + port[1].driver.mismatches +
                           port[2].driver.mismatches + port[3].driver.mismatches;
    endfunction

    function integer total_error_frames;
        input dummy;
        total_error_frames = port[0].driver.error_frames + port[1].driver.error_frames +
                             port[2].driver.error_frames + port[3].driver.error_frames;
    endfunction

    function integer total_pending;
        input dummy;
        total_pending = (port[0].driver.pending_tail - port[0].driver.pending_head) +
                        (port[1].driver.pending_tail - port[1].driver.pending_head) +
                        (port[2].driver.pending_tail - port[2].driver.pending_head) +
                        (port[3].driver.pending_tail - port[3].driver.pending_head);
    endfunction

    task wait_reads_done;
        input integer limit_cycles;
        integer n;
        begin
            n = 0;
            while (total_pending(0) != 0 && n < limit_cycles) begin
                @(posedge core_clk);
                n = n + 1;
            end
        end
    endtask

    // beat b of channel slot s of port p: page A holds beats 0..255, page B the rest
    task flip_slot_beat;
        input [1:0]  port_number;
        input [10:0] slot;
        input integer beat;
        input [39:0] mask;
        begin
            model.flip_bits({slot[0], beat >= 256}, {1'b0, port_number, slot[10:1]}, beat % 256, mask);
        end
    endtask

    // ------------------------------------------------------------------------
    // Read order against earlier writes of the same slot
    // ------------------------------------------------------------------------

    // Times by port and slot: the last word of a write accepted, the start
    // of that write in the sequencer and the acceptance of a read request.
    // A read that starts while an earlier accepted write of its slot has not
    // started has overtaken it.
    real    write_accepted_time [0:8191];
    real    write_started_time  [0:8191];
    real    request_time        [0:8191];
    integer reads_overtaking = 0;
    integer order_index;
    integer request_port_index;

    initial
        for (order_index = 0; order_index < 8192; order_index = order_index + 1) begin
            write_accepted_time[order_index] = -1.0;
            write_started_time[order_index]  = -1.0;
            request_time[order_index]        = -1.0;
        end

    always @(posedge core_clk) begin
        if (dut.write_move && dut.write_in_last && !dut.write_discard)
            write_accepted_time[{dut.write_port, dut.write_slot_now}] = $realtime;
        for (request_port_index = 0; request_port_index < 4; request_port_index = request_port_index + 1)
            if (rd_req_valid[request_port_index] && rd_req_ready[request_port_index])
                request_time[{request_port_index[1:0], rd_req_slot[11*request_port_index +: 11]}] = $realtime;
    end

    always @(posedge sdram_clk) begin
        if (dut.sequencer.start_write)
            write_started_time[{dut.write_out_meta[21:20], dut.write_out_meta[19:9]}] = $realtime;
        order_index = {dut.request_port, dut.request_slot};
        if (dut.sequencer.start_read && write_accepted_time[order_index] >= 0.0 &&
            write_accepted_time[order_index] < request_time[order_index] &&
            write_started_time[order_index] < write_accepted_time[order_index]) begin
            reads_overtaking = reads_overtaking + 1;
            $display("read of port %0d slot %0d overtook its write at %0t", dut.request_port, dut.request_slot, $time);
        end
    end

    // The sequencer takes the port of a read frame from transfer_port when
    // the first beat's tag arrives, and the sdram side reads a waiting
    // request from the crossing's output register. Neither may change under
    // a frame or request in flight.
    integer port_changes_in_flight = 0;
    integer arrivals_while_held    = 0;

    always @(posedge sdram_clk) begin
        if ((dut.sequencer.start_read || dut.sequencer.start_write) &&
            ((dut.sequencer.tag_pipe & {(CAPTURE_CYCLES + 2){2'b01}}) != 0 || dut.sequencer.read_tag[0]))
            port_changes_in_flight = port_changes_in_flight + 1;
        if (dut.request_arrived && dut.request_held)
            arrivals_while_held = arrivals_while_held + 1;
    end

    // A double error is placed in the header word of the next frame that the
    // write buffer commits, after the header is written and before it is read.
    reg     spoil_next_header = 1'b0;
    integer spoil_address;

    always @(negedge core_clk)
        if (spoil_next_header && dut.write_buffer.header_due) begin
            spoil_address = dut.write_buffer.frame_start[8:0];
            @(posedge core_clk);
            #1;
            dut.write_buffer.data_memory.memory[spoil_address] =
                dut.write_buffer.data_memory.memory[spoil_address] ^ 72'h300;
            spoil_next_header = 1'b0;
        end

    // The same for the next header committed into the read buffer
    reg     spoil_next_read_header = 1'b0;
    integer spoil_read_address;

    always @(negedge sdram_clk)
        if (spoil_next_read_header && dut.read_buffer.header_due) begin
            spoil_read_address = dut.read_buffer.frame_start[8:0];
            @(posedge sdram_clk);
            #1;
            dut.read_buffer.data_memory.memory[spoil_read_address] =
                dut.read_buffer.data_memory.memory[spoil_read_address] ^ 72'h300;
            spoil_next_read_header = 1'b0;
        end

    // Slot bit 0 of the write buffer's frame registers flipped as the next
    // frame's header is checked, before the sequencer sees its first word
    reg spoil_next_slot = 1'b0;

    always @(posedge sdram_clk)
        if (spoil_next_slot && dut.write_buffer.checking) begin
            #1;
            dut.write_buffer.frame_meta = dut.write_buffer.frame_meta ^ (22'd1 << 9);
            spoil_next_slot = 1'b0;
        end

    // ------------------------------------------------------------------------
    // Upsets on the read side
    // ------------------------------------------------------------------------

    // One cycle of the read buffer's pointer disagreement while a frame of the
    // port is pushed. The write side drops that frame up to its last word.
    task lose_read_frame;
        input [1:0] port_number;
        integer n;
        begin
            n = 0;
            @(posedge sdram_clk);
            while (!(dut.push_valid && dut.push_port == port_number) && n < 20000) begin
                @(posedge sdram_clk);
                n = n + 1;
            end
            @(negedge sdram_clk);
            if (n < 20000)
                dut.read_buffer.disagree = 1'b1;
        end
    endtask

    // Port 0 stops taking words while three of its frames fill the read
    // buffer, so later requests wait in the sequencer and in the queue.
    task fill_read_buffer;
        input [10:0] first_slot;
        begin
            port[0].driver.read_stall_percent = 100;
            port[0].driver.request_read(first_slot, 1'b0);
            port[0].driver.request_read(first_slot + 1, 1'b0);
            port[0].driver.request_read(first_slot + 2, 1'b0);
            repeat (3000) @(posedge core_clk);
        end
    endtask

    // Each group of upsets starts from a core reset, so that a failure of
    // one group leaves the next one untouched.
    task restart_channel;
        begin
            @(posedge core_clk);
            core_rst     = 1'b1;
            driver_abort = 1'b1;
            repeat (12) @(posedge core_clk);
            core_rst     = 1'b0;
            driver_abort = 1'b0;
            repeat (20) @(posedge core_clk);
        end
    endtask

    task drain_read_buffer;
        port[0].driver.read_stall_percent = 0;
    endtask

    task request_on_port;
        input [1:0]  port_number;
        input [10:0] slot;
        input        error_allowed;
        case (port_number)
            2'd0: port[0].driver.request_read(slot, error_allowed);
            2'd1: port[1].driver.request_read(slot, error_allowed);
            2'd2: port[2].driver.request_read(slot, error_allowed);
            default: port[3].driver.request_read(slot, error_allowed);
        endcase
    endtask

    function integer port_pending;
        input [1:0] port_number;
        case (port_number)
            2'd0: port_pending = port[0].driver.pending_tail - port[0].driver.pending_head;
            2'd1: port_pending = port[1].driver.pending_tail - port[1].driver.pending_head;
            2'd2: port_pending = port[2].driver.pending_tail - port[2].driver.pending_head;
            default: port_pending = port[3].driver.pending_tail - port[3].driver.pending_head;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Background traffic, 1 KB packets on every port
    // ------------------------------------------------------------------------

    reg     traffic_on   = 1'b0;
    reg [3:0] traffic_ports = 4'b1111;
    integer read_every   = 0;
    integer traffic_base = 32;

    generate
        for (p = 0; p < 4; p = p + 1) begin : traffic
            integer sequence_number;
            integer slot_number;

            initial begin
                sequence_number = 0;
                forever begin
                    wait (traffic_on && traffic_ports[p]);
                    while (traffic_on && traffic_ports[p]) begin
                        slot_number = traffic_base + (sequence_number % 8);
                        port[p].driver.write_packet(slot_number, 1024, sequence_number % 256, -1);
                        if (read_every != 0 && sequence_number % read_every == read_every - 1 && traffic_on)
                            port[p].driver.request_read(slot_number, 1'b0);
                        sequence_number = sequence_number + 1;
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer    length_index;
    integer    beats_before;
    integer    reads_before;
    integer    refreshes_before;
    integer    errors_before;
    integer    events_before;
    integer    frames_before [0:3];
    integer    frames_in_window;
    real       time_before;
    real       window_ns;
    real       write_rate;
    real       total_rate;
    real       efficiency;
    integer    n;
    reg        fair;
    reg [10:0] lengths [0:3];
    integer    losses;
    integer    served_after [1:3];
    integer    queue_entry;

    initial begin
        lengths[0] = 11'd1;
        lengths[1] = 11'd8;
        lengths[2] = 11'd9;
        lengths[3] = 11'd1024;

        #100;
        @(posedge sdram_clk) sdram_rst = 1'b0;
        @(posedge core_clk) core_rst = 1'b0;

        // initialization
        repeat (INIT_CYCLES + 100) @(posedge sdram_clk);
        check(model.mode_set && model.errors == 0 && model.refreshes == 8,
              "initialization: wait, precharge, 8 refreshes, mode");

        // every port and length, both bank pairs
        fork
            for (length_index = 0; length_index < 4; length_index = length_index + 1)
                port[0].driver.write_packet(2 + length_index, lengths[length_index], 8'h10, -1);
            for (n = 0; n < 4; n = n + 1)
                port[1].driver.write_packet(2 + n, lengths[n], 8'h11, -1);
            begin : port_two_writes
                integer k;
                for (k = 0; k < 4; k = k + 1)
                    port[2].driver.write_packet(2 + k, lengths[k], 8'h12, -1);
            end
            begin : port_three_writes
                integer k;
                for (k = 0; k < 4; k = k + 1)
                    port[3].driver.write_packet(2 + k, lengths[k], 8'h13, -1);
            end
        join
        fork
            begin : reads_zero
                integer k;
                for (k = 0; k < 4; k = k + 1) port[0].driver.request_read(2 + k, 1'b0);
            end
            begin : reads_one
                integer k;
                for (k = 0; k < 4; k = k + 1) port[1].driver.request_read(2 + k, 1'b0);
            end
            begin : reads_two
                integer k;
                for (k = 0; k < 4; k = k + 1) port[2].driver.request_read(2 + k, 1'b0);
            end
            begin : reads_three
                integer k;
                for (k = 0; k < 4; k = k + 1) port[3].driver.request_read(2 + k, 1'b0);
            end
        join
        wait_reads_done(20000);
        check(total_pending(0) == 0 && total_mismatches(0) == 0 && total_error_frames(0) == 0 &&
              port[0].driver.frames_read + port[1].driver.frames_read + port[2].driver.frames_read +
              port[3].driver.frames_read == 16,
              "four ports, lengths 1, 8, 9 and 1024 bytes read back");

        // read immediately after write on the same slot
        port[1].driver.write_packet(7, 200, 8'h21, -1);
        port[1].driver.request_read(7, 1'b0);
        wait_reads_done(5000);
        check(total_pending(0) == 0 && total_mismatches(0) == 0, "read right after write of the same slot");

        // slot mapping: single flips placed by the mapping in both pages
        events_before = corrected_events;
        flip_slot_beat(2, 5, 0, 40'h00_0000_0008);
        flip_slot_beat(2, 5, 261, 40'h01_0000_0000);
        port[2].driver.request_read(5, 1'b0);
        wait_reads_done(5000);
        repeat (40) @(posedge core_clk);
        $display("corrected events %0d, error frames %0d", corrected_events - events_before, total_error_frames(0));
        check(total_pending(0) == 0 && total_mismatches(0) == 0 && total_error_frames(0) == 0 &&
              corrected_events == events_before + 2,
              "slot mapping and single-error correction in both pages");

        // single error in a check bit
        events_before = corrected_events;
        flip_slot_beat(0, 4, 5, 40'h20_0000_0000);
        port[0].driver.request_read(4, 1'b0);
        wait_reads_done(5000);
        repeat (40) @(posedge core_clk);
        $display("corrected events %0d, error frames %0d", corrected_events - events_before, total_error_frames(0));
        check(total_mismatches(0) == 0 && total_error_frames(0) == 0 && corrected_events == events_before + 1,
              "single check-bit error corrected");

        // double error in the payload
        events_before = uncorrectable_events;
        flip_slot_beat(1, 3, 6, 40'h00_0000_0300);
        port[1].driver.slot_damaged[3] = 1'b1;
        port[1].driver.request_read(3, 1'b0);
        wait_reads_done(5000);
        repeat (40) @(posedge core_clk);
        $display("uncorrectable events %0d, error frames %0d", uncorrectable_events - events_before,
                 port[1].driver.error_frames);
        check(total_mismatches(0) == 0 && port[1].driver.error_frames == 1 &&
              uncorrectable_events > events_before,
              "double error in payload sets rd_error");

        // double error in the length field ends the read after the header
        flip_slot_beat(3, 5, 3, 40'h00_0000_0101);
        port[3].driver.slot_damaged[5] = 1'b1;
        port[3].driver.request_read(5, 1'b0);
        port[3].driver.request_read(2, 1'b0);
        wait_reads_done(5000);
        check(total_pending(0) == 0 && total_mismatches(0) == 0 && port[3].driver.error_frames == 1,
              "double error in header ends the frame, next read clean");

        // poison
        events_before = poison_events;
        port[0].driver.write_packet(6, 64, 8'h31, 4);
        port[0].driver.request_read(6, 1'b0);
        wait_reads_done(5000);
        repeat (60) @(posedge core_clk);
        check(total_mismatches(0) == 0 && port[0].driver.error_frames == 1 &&
              poison_events == events_before + 7,
              "poisoned word written and read back as error");

        // A read requested one cycle after the last word of its write, while
        // the commit handshake still carries the frame before
        fork
            port[2].driver.write_packet(12, 8, 8'h41, -1);
            begin
                @(posedge core_clk);
                port[3].driver.write_packet(12, 8, 8'h42, -1);
                port[3].driver.request_read(12, 1'b0);
            end
        join
        wait_reads_done(5000);
        check(total_pending(0) == 0 && total_mismatches(0) == 0 && reads_overtaking == 0,
              "read right after a write behind another frame");

        // A 1 KB write frame whose header has a double error is searched word
        // by word, for longer than a request waits on an empty write buffer.
        // A read of the slot written behind it must still see the new data.
        port[1].driver.write_packet(13, 64, 8'h43, -1);
        wait_reads_done(5000);
        spoil_next_header = 1'b1;
        port[0].driver.write_packet(13, 1024, 8'h44, -1);
        port[1].driver.write_packet(13, 64, 8'h45, -1);
        port[1].driver.request_read(13, 1'b0);
        wait_reads_done(5000);
        $display("read behind a header search: %0d reads unanswered, %0d mismatches, %0d reads overtaking",
                 total_pending(0), total_mismatches(0), reads_overtaking);
        check(total_pending(0) == 0 && total_mismatches(0) == 0 && reads_overtaking == 0,
              "read waits for a write behind a header search");

        // A 1 KB frame of port 1 whose header has a double error in the read
        // buffer, and a short frame of port 2 behind it, with no request
        // queued. Only port 1 may get an error word.
        port[1].driver.write_packet(14, 1024, 8'h46, -1);
        port[2].driver.write_packet(14, 8, 8'h47, -1);
        errors_before = port[1].driver.error_frames;
        n             = port[2].driver.error_frames;
        spoil_next_read_header = 1'b1;
        port[1].driver.request_read(14, 1'b1);
        port[2].driver.request_read(14, 1'b0);
        wait_reads_done(20000);
        repeat (400) @(posedge core_clk);
        $display("read header search: %0d reads unanswered, %0d mismatches, error frames port 1 %0d port 2 %0d",
                 total_pending(0), total_mismatches(0), port[1].driver.error_frames - errors_before,
                 port[2].driver.error_frames - n);
        check(total_pending(0) == 0 && total_mismatches(0) == 0 && port[1].driver.error_frames == errors_before + 1 &&
              port[2].driver.error_frames == n, "read buffer header search keeps the read side busy");

        // A write frame whose slot bit is flipped in the frame registers is
        // not written, so the neighbouring slot keeps its data.
        port[3].driver.write_packet(17, 64, 8'h48, -1);
        port[3].driver.request_read(17, 1'b0);
        wait_reads_done(5000);
        time_before = write_started_time[{2'd3, 11'd17}];
        spoil_next_slot = 1'b1;
        port[3].driver.write_packet(16, 64, 8'h49, -1);
        repeat (200) @(posedge core_clk);
        port[3].driver.request_read(17, 1'b0);
        wait_reads_done(5000);
        $display("write buffer slot upset: %0d mismatches, slot 17 written again %0d",
                 total_mismatches(0), write_started_time[{2'd3, 11'd17}] != time_before);
        check(total_pending(0) == 0 && total_mismatches(0) == 0 && write_started_time[{2'd3, 11'd17}] == time_before &&
              write_started_time[{2'd3, 11'd16}] < 0.0, "write frame with a bad slot parity is not written");

        // write throughput, refresh under load
        read_every = 0;
        traffic_on = 1'b1;
        repeat (1500) @(posedge sdram_clk);
        beats_before     = model.write_beats;
        refreshes_before = model.refreshes;
        errors_before    = model.errors;
        time_before      = $realtime;
        repeat (4000) @(posedge sdram_clk);
        window_ns  = $realtime - time_before;
        write_rate = (model.write_beats - beats_before) * 4.0 * 1000.0 / window_ns;
        efficiency = write_rate / 400.0 * 100.0;
        $display("write only: %0.1f MB/s of slot data, %0.1f%% of 400 MB/s, payload %0.1f MB/s",
                 write_rate, efficiency, write_rate * 1024.0 / 1048.0);
        check(efficiency > 83.0, "write throughput over 83% with 1 KB packets");
        check(model.errors == errors_before && model.refreshes - refreshes_before >= 4,
              "refresh under load, no timing violation");

        // mixed throughput: one retransmit read per write
        read_every = 1;
        repeat (1500) @(posedge sdram_clk);
        beats_before = model.write_beats;
        reads_before = port[0].driver.bytes_read + port[1].driver.bytes_read +
                       port[2].driver.bytes_read + port[3].driver.bytes_read;
        for (n = 0; n < 4; n = n + 1)
            frames_before[n] = 0;
        frames_before[0] = port[0].driver.frames_read;
        frames_before[1] = port[1].driver.frames_read;
        frames_before[2] = port[2].driver.frames_read;
        frames_before[3] = port[3].driver.frames_read;
        time_before = $realtime;
        repeat (4000) @(posedge sdram_clk);
        window_ns  = $realtime - time_before;
        total_rate = ((model.write_beats - beats_before) * 4.0 +
                      (port[0].driver.bytes_read + port[1].driver.bytes_read +
                       port[2].driver.bytes_read + port[3].driver.bytes_read - reads_before)) * 1000.0 / window_ns;
        efficiency = total_rate / 400.0 * 100.0;
        $display("writes and reads: %0.1f MB/s of slot data, %0.1f%% of 400 MB/s", total_rate, efficiency);
        check(efficiency > 83.0, "mixed throughput over 83% with 1 KB packets");
        frames_in_window = port[0].driver.frames_read + port[1].driver.frames_read + port[2].driver.frames_read +
                           port[3].driver.frames_read - frames_before[0] - frames_before[1] - frames_before[2] -
                           frames_before[3];
        fair = port[0].driver.frames_read - frames_before[0] > frames_in_window / 8 &&
               port[1].driver.frames_read - frames_before[1] > frames_in_window / 8 &&
               port[2].driver.frames_read - frames_before[2] > frames_in_window / 8 &&
               port[3].driver.frames_read - frames_before[3] > frames_in_window / 8;
        $display("reads per port in the window: %0d %0d %0d %0d",
                 port[0].driver.frames_read - frames_before[0], port[1].driver.frames_read - frames_before[1],
                 port[2].driver.frames_read - frames_before[2], port[3].driver.frames_read - frames_before[3]);
        check(fair && frames_in_window > 0, "reads of every port served under write load");
        check(total_mismatches(0) == 0 && total_error_frames(0) == 4, "traffic data intact");

        // core reset alone in mid-traffic
        errors_before = model.errors;
        @(posedge core_clk);
        core_rst     = 1'b1;
        driver_abort = 1'b1;
        traffic_on   = 1'b0;
        repeat (12) @(posedge core_clk);
        core_rst     = 1'b0;
        driver_abort = 1'b0;
        fork
            port[0].driver.write_packet(20, 100, 8'h41, -1);
            port[1].driver.request_read(2, 1'b0);
        join
        port[0].driver.request_read(20, 1'b0);
        wait_reads_done(20000);
        $display("after core reset: %0d reads pending, %0d mismatches, %0d ready cycles in reset",
                 total_pending(0), total_mismatches(0), ready_in_core_reset);
        check(total_pending(0) == 0 && total_mismatches(0) == 0 && ready_in_core_reset == 0,
              "core reset: no ready in reset, first-cycle access works");
        check(model.errors == errors_before, "core reset: refresh and timing kept");

        // sdram reset alone in mid-traffic, with reads outstanding
        traffic_base  = 48;
        traffic_ports = 4'b0111;
        read_every    = 1;
        traffic_on    = 1'b1;
        repeat (2000) @(posedge sdram_clk);
        errors_before = model.errors;
        @(posedge sdram_clk);
        sdram_rst = 1'b1;
        model.warm_reset_begin;
        read_every = 0;
        traffic_on = 1'b0;
        $display("reads outstanding at the sdram reset: %0d", total_pending(0));
        reads_before = total_pending(0);
        port[0].driver.allow_errors;
        port[1].driver.allow_errors;
        port[2].driver.allow_errors;
        port[3].driver.allow_errors;
        repeat (20) @(posedge sdram_clk);
        sdram_rst = 1'b0;
        port[3].driver.write_packet(21, 300, 8'h51, -1);
        port[3].driver.request_read(21, 1'b0);
        wait_reads_done(40000);
        check(total_pending(0) == 0 && ready_in_sdram_reset == 0 && reads_before > 0,
              "sdram reset: pending reads answered, no ready in reset");
        check(total_mismatches(0) == 0 && model.errors == errors_before,
              "sdram reset: first-cycle access works after initialization");
        check(unknown_outputs == 0, "no unknown control output after reset");

        // one read frame lost on the read side
        traffic_on    = 1'b0;
        traffic_ports = 4'b1111;
        for (n = 0; n < 4; n = n + 1)
            fork
                port[0].driver.write_packet(8 + n, 1024, 8'h60 + n, -1);
                port[1].driver.write_packet(8 + n, 1024, 8'h64 + n, -1);
                port[2].driver.write_packet(8 + n, 1024, 8'h68 + n, -1);
                port[3].driver.write_packet(8 + n, 1024, 8'h6C + n, -1);
            join
        errors_before = total_error_frames(0);
        fork
            port[2].driver.request_read(8, 1'b1);
            lose_read_frame(2);
        join
        time_before = $realtime;
        wait_reads_done(20000);
        $display("lost frame: port 2 has %0d reads unanswered, %0d error frames, %0d mismatches, %0.0f ns",
                 port_pending(2), total_error_frames(0) - errors_before, total_mismatches(0),
                 $realtime - time_before);
        check(total_pending(0) == 0 && total_error_frames(0) == errors_before + 1 && total_mismatches(0) == 0,
              "lost read frame answered with one error word");

        // two more lost frames, each loss followed by a clean read
        port[3].driver.request_read(10, 1'b0);
        wait_reads_done(20000);
        served_after[1] = port_pending(3) == 0;
        for (losses = 2; losses <= 3; losses = losses + 1) begin
            fork
                request_on_port(losses - 2, 9, 1'b1);
                lose_read_frame(losses - 2);
            join
            port[3].driver.request_read(10, 1'b0);
            wait_reads_done(20000);
            served_after[losses] = port_pending(3) == 0;
        end
        $display("clean read of port 3 served after 1, 2, 3 lost frames: %0d %0d %0d, %0d reads unanswered",
                 served_after[1], served_after[2], served_after[3], total_pending(0));
        check(served_after[1] && served_after[2] && served_after[3] && total_pending(0) == 0 &&
              total_mismatches(0) == 0, "reads go on after three lost frames");

        restart_channel;

        // request cleared in the sequencer while it waits for buffer space
        fill_read_buffer(8);
        port[1].driver.request_read(11, 1'b1);
        repeat (50) @(posedge sdram_clk);
        @(negedge sdram_clk);
        dut.request_held = 1'b0;
        port[2].driver.request_read(11, 1'b0);
        drain_read_buffer;
        wait_reads_done(20000);
        $display("lost request: %0d reads unanswered, %0d mismatches", total_pending(0), total_mismatches(0));
        check(total_pending(0) == 0 && total_mismatches(0) == 0, "request lost in the sequencer answered");

        restart_channel;

        // queued request of port 2 turned into one of port 3
        fill_read_buffer(8);
        port[1].driver.request_read(10, 1'b0);
        port[2].driver.request_read(9, 1'b1);
        queue_entry = (dut.queue_tail - 1) % 4;
        dut.request_queue.memory[queue_entry] = dut.request_queue.memory[queue_entry] ^ (23'd1 << 11);
        errors_before = port[2].driver.error_frames;
        drain_read_buffer;
        wait_reads_done(20000);
        $display("queued port flipped: %0d reads unanswered, %0d mismatches, port 2 error frames %0d",
                 total_pending(0), total_mismatches(0), port[2].driver.error_frames - errors_before);
        check(total_pending(0) == 0 && total_mismatches(0) == 0 && port[2].driver.error_frames == errors_before + 1,
              "queued request with a flipped port bit reaches no other port");

        restart_channel;

        // queued request of port 2 turned into one of another slot
        fill_read_buffer(8);
        port[1].driver.request_read(10, 1'b0);
        port[2].driver.request_read(10, 1'b1);
        queue_entry = (dut.queue_tail - 1) % 4;
        dut.request_queue.memory[queue_entry] = dut.request_queue.memory[queue_entry] ^ 23'd1;
        errors_before = port[2].driver.error_frames;
        drain_read_buffer;
        wait_reads_done(20000);
        $display("queued slot flipped: %0d reads unanswered, %0d mismatches, port 2 error frames %0d",
                 total_pending(0), total_mismatches(0), port[2].driver.error_frames - errors_before);
        check(total_pending(0) == 0 && total_mismatches(0) == 0 && port[2].driver.error_frames == errors_before + 1,
              "queued request with a flipped slot bit returns no other slot as valid");

        restart_channel;

        // request of port 2 turned into one of port 3 while it waits in the sequencer
        fill_read_buffer(8);
        port[2].driver.request_read(11, 1'b1);
        repeat (50) @(posedge sdram_clk);
        @(negedge sdram_clk);
        dut.request_crossing.dst_data = dut.request_crossing.dst_data ^ (23'd1 << 11);
        errors_before = port[2].driver.error_frames;
        drain_read_buffer;
        wait_reads_done(20000);
        $display("held port flipped: %0d reads unanswered, %0d mismatches, port 2 error frames %0d",
                 total_pending(0), total_mismatches(0), port[2].driver.error_frames - errors_before);
        check(total_pending(0) == 0 && total_mismatches(0) == 0 && port[2].driver.error_frames == errors_before + 1,
              "waiting request with a flipped port bit reaches no other port");

        restart_channel;

        // clean reads on every port afterwards
        fork
            port[0].driver.request_read(11, 1'b0);
            port[1].driver.request_read(11, 1'b0);
            port[2].driver.request_read(11, 1'b0);
            port[3].driver.request_read(11, 1'b0);
        join
        wait_reads_done(20000);
        check(total_pending(0) == 0 && total_mismatches(0) == 0, "every port reads after the upsets");

        check(reads_overtaking == 0, "no read overtook an earlier write of its slot");
        $display("in flight: %0d port changes, %0d arrivals while held", port_changes_in_flight, arrivals_while_held);
        check(port_changes_in_flight == 0 && arrivals_while_held == 0,
              "read port and waiting request held while in flight");

        $display("model: %0d commands, %0d refreshes, %0d runaway beats in the sdram reset",
                 model.commands, model.refreshes, model.runaway_beats);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // stop a hung run
    initial begin
        #20000000;
        $display("time limit reached");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
