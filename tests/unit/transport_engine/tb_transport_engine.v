// ============================================================================
// tb_transport_engine.v  Smoke testbench of the transport engine
// ============================================================================

`timescale 1ns/1ps
`include "engine_defs.vh"

module tb_transport_engine;

    reg clk = 1'b0;
    always #5.5 clk = ~clk;

    reg [2:0] rst = 3'b111;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // ========================================================================
    // Engine
    // ========================================================================
    reg         new_valid = 1'b0;
    wire        new_ready;
    reg  [7:0]  new_conn = 8'd0;
    reg         new_class = 1'b0;
    reg  [10:0] new_length = 11'd0;
    reg         new_parity = 1'b0;
    wire        resp_valid, resp_accept;
    wire [11:0] resp_slot;
    wire [15:0] resp_seq, resp_order, resp_incarnation;

    reg         ctrl_valid = 1'b0;
    wire        ctrl_ready;
    reg  [1:0]  ctrl_type = 2'd0;
    reg         ctrl_class = 1'b0;
    reg  [7:0]  ctrl_conn = 8'd0;
    reg  [15:0] ctrl_value = 16'd0;
    reg  [15:0] ctrl_incarnation = 16'd0;
    reg         ctrl_parity = 1'b0;

    wire        rel_valid;
    reg         rel_ready = 1'b1;
    wire [11:0] rel_slot;
    wire [7:0]  rel_conn;
    wire        rel_class;
    wire [15:0] rel_seq;
    wire        rel_retransmit;

    reg         done_valid = 1'b0;
    reg  [11:0] done_slot = 12'd0;

    wire        probe_valid;
    wire [7:0]  probe_conn;
    wire [15:0] probe_incarnation;

    reg  [2:0]              cmd_valid_tmr = 3'd0;
    reg  [`CMD_WIDTH-1:0]   command = {`CMD_WIDTH{1'b0}};
    wire [2:0]              cmd_done_tmr;
    wire [5:0]              cmd_result_tmr;
    reg  [`CFG_WIDTH-1:0]   config_word = {6'd2, 16'd64, 4'd15};
    reg  [2:0]              port_down_tmr = 3'd0;
    reg                     rd_error_valid = 1'b0;
    reg  [11:0]             rd_error_slot = 12'd0;
    reg                     scrub_tick = 1'b0;
    wire                    ev_ecc_corrected, ev_ecc_uncorrectable, ev_scrub_wrap, ev_conn_reset;
    wire [15:0]             ev_counts;

    transport_engine #(.PORT(0)) dut (
        .core_clk (clk), .core_rst_tmr (rst),
        .new_valid (new_valid), .new_ready (new_ready), .new_conn (new_conn), .new_class (new_class),
        .new_length (new_length), .new_parity (new_parity),
        .resp_valid (resp_valid), .resp_accept (resp_accept), .resp_slot (resp_slot), .resp_seq (resp_seq),
        .resp_order (resp_order), .resp_incarnation (resp_incarnation),
        .ctrl_valid (ctrl_valid), .ctrl_ready (ctrl_ready), .ctrl_type (ctrl_type), .ctrl_class (ctrl_class),
        .ctrl_conn (ctrl_conn), .ctrl_value (ctrl_value), .ctrl_incarnation (ctrl_incarnation),
        .ctrl_parity (ctrl_parity),
        .rel_valid (rel_valid), .rel_ready (rel_ready), .rel_slot (rel_slot), .rel_conn (rel_conn),
        .rel_class (rel_class), .rel_seq (rel_seq), .rel_retransmit (rel_retransmit),
        .done_valid (done_valid), .done_slot (done_slot),
        .probe_valid (probe_valid), .probe_ready (1'b1), .probe_conn (probe_conn),
        .probe_incarnation (probe_incarnation),
        .cmd_valid_tmr (cmd_valid_tmr), .cmd_data_tmr ({3{command}}), .cmd_done_tmr (cmd_done_tmr),
        .cmd_result_tmr (cmd_result_tmr), .cfg_tmr ({3{config_word}}), .port_down_tmr (port_down_tmr),
        .scrub_tick (scrub_tick), .ev_ecc_corrected (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable), .ev_scrub_wrap (ev_scrub_wrap),
        .ev_conn_reset (ev_conn_reset), .ev_counts (ev_counts),
        .rd_error_valid (rd_error_valid), .rd_error_slot (rd_error_slot)
    );

    // ========================================================================
    // Checks and trace
    // ========================================================================
    integer passed = 0;
    integer failed = 0;
    integer trace;
    reg [8*200-1:0] trace_name;

    task check;
        input       condition;
        input [8*64-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at cycle %0d", name, cycle);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("trace=%s", trace_name))
            trace_name = "transport_engine_trace.txt";
        trace = $fopen(trace_name, "w");
    end

    // scrub slot every 64 cycles
    always @(posedge clk)
        scrub_tick <= (cycle % 64) == 63;

    // ========================================================================
    // Monitors
    // ========================================================================
    reg  [7:0]  pend_conn   [0:8191];
    reg         pend_class  [0:8191];
    reg  [10:0] pend_length [0:8191];
    reg         pend_parity [0:8191];
    integer     pend_count = 0;

    reg         resp_accept_log [0:8191];
    reg  [11:0] resp_slot_log   [0:8191];
    reg  [15:0] resp_seq_log    [0:8191];
    reg  [15:0] resp_order_log  [0:8191];
    integer     resp_count = 0;

    reg  [11:0] rel_slot_log  [0:8191];
    reg  [7:0]  rel_conn_log  [0:8191];
    reg         rel_class_log [0:8191];
    reg  [15:0] rel_seq_log   [0:8191];
    reg         rel_retx_log  [0:8191];
    integer     rel_count = 0;

    reg  [11:0] done_queue [0:8191];
    integer     done_due   [0:8191];
    integer     done_head = 0;
    integer     done_tail = 0;
    reg         auto_done = 1'b1;

    reg  [1:0]  last_result = 2'd0;
    reg         result_seen = 1'b0;
    integer     drops_noslot = 0;

    reg         probe_seen    [0:255];
    reg  [15:0] probe_inc_log [0:255];
    integer     probe_index;
    integer     conn_resets = 0;
    reg         broken_armed = 1'b0;
    reg  [11:0] broken_slot = 12'd0;

    initial
        for (probe_index = 0; probe_index < 256; probe_index = probe_index + 1)
            probe_seen[probe_index] = 1'b0;

    always @(posedge clk) begin
        if (resp_valid) begin
            resp_accept_log[resp_count] = resp_accept;
            resp_slot_log[resp_count]   = resp_slot;
            resp_seq_log[resp_count]    = resp_seq;
            resp_order_log[resp_count]  = resp_order;
            if (resp_accept)
                $fdisplay(trace, "NEW t=%0d port=0 conn=%0d class=%0d len=%0d parity=%0d -> ACCEPT slot=%0d seq=%0d order=%0d inc=%0d",
                          cycle, pend_conn[resp_count], pend_class[resp_count], pend_length[resp_count],
                          pend_parity[resp_count], resp_slot, resp_seq, resp_order, resp_incarnation);
            else
                $fdisplay(trace, "NEW t=%0d port=0 conn=%0d class=%0d len=%0d parity=%0d -> DROP reason=%0s",
                          cycle, pend_conn[resp_count], pend_class[resp_count], pend_length[resp_count],
                          pend_parity[resp_count],
                          ev_counts[`EV_DROP_PARITY] ? "parity" : ev_counts[`EV_DROP_CLOSED] ? "closed" :
                          ev_counts[`EV_DROP_QUOTA] ? "quota" : "noslot");
            if (!resp_accept && ev_counts[`EV_DROP_NOSLOT])
                drops_noslot = drops_noslot + 1;
            resp_count = resp_count + 1;
        end

        if (rel_valid && rel_ready) begin
            rel_slot_log[rel_count]  = rel_slot;
            rel_conn_log[rel_count]  = rel_conn;
            rel_class_log[rel_count] = rel_class;
            rel_seq_log[rel_count]   = rel_seq;
            rel_retx_log[rel_count]  = rel_retransmit;
            rel_count = rel_count + 1;
            $fdisplay(trace, "REL t=%0d port=0 slot=%0d conn=%0d class=%0d seq=%0d retx=%0d",
                      cycle, rel_slot, rel_conn, rel_class, rel_seq, rel_retransmit);
            done_queue[done_tail] = rel_slot;
            done_due[done_tail]   = cycle + 4;
            done_tail = done_tail + 1;
        end

        if (done_valid)
            $fdisplay(trace, "DONE t=%0d port=0 slot=%0d", cycle, done_slot);

        if (rd_error_valid)
            $fdisplay(trace, "RDERR t=%0d port=0 slot=%0d", cycle, rd_error_slot);

        if (ev_conn_reset)
            conn_resets = conn_resets + 1;

        // the reset is where the engine acts on a broken tracker entry
        if (ev_conn_reset && broken_armed) begin
            $fdisplay(trace, "DERR t=%0d port=0 target=entry index=%0d", cycle, broken_slot);
            broken_armed = 1'b0;
        end

        if (probe_valid) begin
            $fdisplay(trace, "PROBE t=%0d port=0 conn=%0d inc=%0d", cycle, probe_conn, probe_incarnation);
            probe_seen[probe_conn] = 1'b1;
            probe_inc_log[probe_conn] = probe_incarnation;
        end

        if (cmd_done_tmr[0]) begin
            last_result = cmd_result_tmr[1:0];
            result_seen = 1'b1;
            if (command[`CMD_OP] == 2'd1)
                $fdisplay(trace, "CMD t=%0d port=0 op=OPEN conn=%0d inc=%0d ordered=%0d quota=%0d reqwin=%0d datawin=%0d -> %0s",
                          cycle, command[`CMD_CONN], command[`CMD_INC], command[`CMD_ORDERED],
                          command[`CMD_QUOTA], command[`CMD_REQ_WINDOW], command[`CMD_DATA_WINDOW],
                          cmd_result_tmr[1:0] == 2'd0 ? "OK" : cmd_result_tmr[1:0] == 2'd1 ? "REJECT" : "BUSY");
            else
                $fdisplay(trace, "CMD t=%0d port=0 op=CLOSE conn=%0d -> %0s", cycle, command[`CMD_CONN],
                          cmd_result_tmr[1:0] == 2'd0 ? "OK" : cmd_result_tmr[1:0] == 2'd1 ? "REJECT" : "BUSY");
        end
    end

    // send or read finished a few cycles after each release
    always @(negedge clk) begin
        done_valid <= 1'b0;
        if (auto_done && done_head != done_tail && done_due[done_head] <= cycle) begin
            done_valid <= 1'b1;
            done_slot  <= done_queue[done_head];
            done_head = done_head + 1;
        end
    end

    // ========================================================================
    // Stimulus tasks
    // ========================================================================
    task send_new;
        input [7:0]  conn;
        input        klass;
        input [10:0] length;
        input        bad_parity;
        begin
            @(negedge clk);
            new_valid  = 1'b1;
            new_conn   = conn;
            new_class  = klass;
            new_length = length;
            new_parity = ^{conn, klass, length} ^ bad_parity;
            #1;
            while (!new_ready) begin
                @(negedge clk);
                #1;
            end
            pend_conn[pend_count]   = conn;
            pend_class[pend_count]  = klass;
            pend_length[pend_count] = length;
            pend_parity[pend_count] = new_parity;
            pend_count = pend_count + 1;
            @(posedge clk);
            #1;
            new_valid = 1'b0;
        end
    endtask

    task wait_responses;
        integer limit;
        begin
            limit = 0;
            while (resp_count < pend_count && limit < 2000) begin
                @(posedge clk);
                limit = limit + 1;
            end
        end
    endtask

    task send_ctrl;
        input [1:0]  kind;
        input        klass;
        input [7:0]  conn;
        input [15:0] value;
        input [15:0] incarnation;
        begin
            @(negedge clk);
            ctrl_valid       = 1'b1;
            ctrl_type        = kind;
            ctrl_class       = klass;
            ctrl_conn        = conn;
            ctrl_value       = value;
            ctrl_incarnation = incarnation;
            ctrl_parity      = ^{kind, klass, conn, value, incarnation};
            #1;
            while (!ctrl_ready) begin
                @(negedge clk);
                #1;
            end
            $fdisplay(trace, "CTRL t=%0d port=0 type=%0s class=%0d conn=%0d value=%0d inc=%0d",
                      cycle, kind == 2'd1 ? "ACK" : kind == 2'd2 ? "CREDIT" : "NAK", klass, conn, value,
                      incarnation);
            @(posedge clk);
            #1;
            ctrl_valid = 1'b0;
            repeat (8) @(posedge clk);
        end
    endtask

    task run_command;
        input [1:0]  op;
        input [7:0]  conn;
        input [15:0] incarnation;
        input        ordered;
        input [12:0] quota;
        input [15:0] req_window;
        input [15:0] data_window;
        integer limit;
        begin
            @(negedge clk);
            command = {op, ordered, conn, incarnation, quota, req_window, data_window};
            cmd_valid_tmr = 3'b111;
            result_seen = 1'b0;
            @(negedge clk);
            cmd_valid_tmr = 3'b000;
            limit = 0;
            while (!result_seen && limit < 200) begin
                @(posedge clk);
                limit = limit + 1;
            end
            @(posedge clk);
        end
    endtask

    task wait_probe;
        input [7:0] conn;
        integer limit;
        begin
            probe_seen[conn] = 1'b0;
            limit = 0;
            while (!probe_seen[conn] && limit < 40000) begin
                @(posedge clk);
                limit = limit + 1;
            end
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk);
        end
    endtask

    // ========================================================================
    // Scenario
    // ========================================================================
    integer index, first, releases_before, count, duplicates, other;
    reg     seen [0:4095];
    integer slot_request, slot_data;
    reg     found_request, found_data;

    initial begin
        $fdisplay(trace, "CFG t=0 port=0 timeout=2 probe=64 retry=15");
        repeat (5) @(posedge clk);
        rst = 3'b000;

        // table rebuild
        idle(4200);

        // commands
        run_command(2'd1, 8'd1, 16'd1, 1'b0, 13'd3, 16'd4, 16'd4);
        check(result_seen && last_result == 2'd0, "open accepted");
        run_command(2'd1, 8'd1, 16'd1, 1'b0, 13'd3, 16'd4, 16'd4);
        check(result_seen && last_result == 2'd1, "second open rejected");
        run_command(2'd2, 8'd9, 16'd0, 1'b0, 13'd0, 16'd0, 16'd0);
        check(result_seen && last_result == 2'd1, "close of closed rejected");

        // drops
        send_new(8'd9, 1'b0, 11'd64, 1'b0);
        wait_responses;
        check(!resp_accept_log[resp_count-1], "closed connection drops");
        send_new(8'd1, 1'b0, 11'd64, 1'b1);
        wait_responses;
        check(!resp_accept_log[resp_count-1], "bad parity drops");

        // opening connection accepts but holds
        releases_before = rel_count;
        send_new(8'd1, 1'b0, 11'd100, 1'b0);
        wait_responses;
        check(resp_accept_log[resp_count-1] && resp_seq_log[resp_count-1] == 16'd0 &&
              resp_order_log[resp_count-1] == 16'd0, "first packet accepted");
        idle(40);
        check(rel_count == releases_before, "no release while opening");

        // credit opens and releases the request
        send_ctrl(2'd2, 1'b1, 8'd1, 16'd1, 16'd1);
        idle(100);
        check(rel_count == releases_before + 1 && rel_class_log[rel_count-1] == 1'b0 &&
              rel_seq_log[rel_count-1] == 16'd0, "request released after open");

        // data against a credit limit of one
        send_new(8'd1, 1'b1, 11'd200, 1'b0);
        send_new(8'd1, 1'b1, 11'd200, 1'b0);
        wait_responses;
        idle(60);
        check(rel_count == releases_before + 2 && rel_class_log[rel_count-1] == 1'b1 &&
              rel_seq_log[rel_count-1] == 16'd0, "credit admits one data packet");

        // quota of three
        send_new(8'd1, 1'b0, 11'd50, 1'b0);
        wait_responses;
        check(!resp_accept_log[resp_count-1], "quota drops");

        // acknowledgement frees a slot
        send_ctrl(2'd1, 1'b0, 8'd1, 16'd1, 16'd1);
        idle(60);
        send_new(8'd1, 1'b0, 11'd50, 1'b0);
        wait_responses;
        check(resp_accept_log[resp_count-1] && resp_seq_log[resp_count-1] == 16'd1, "ack frees for quota");
        idle(100);

        // more credit releases the waiting data packet
        releases_before = rel_count;
        send_ctrl(2'd2, 1'b1, 8'd1, 16'd2, 16'd1);
        idle(150);
        check(rel_count == releases_before + 1 && rel_class_log[rel_count-1] == 1'b1 &&
              rel_seq_log[rel_count-1] == 16'd1, "credit releases the waiting packet");

        // ordered release across classes
        run_command(2'd1, 8'd2, 16'd7, 1'b1, 13'd8, 16'd4, 16'd4);
        check(last_result == 2'd0, "ordered open accepted");
        send_ctrl(2'd1, 1'b0, 8'd2, 16'd0, 16'd7);
        releases_before = rel_count;
        send_new(8'd2, 1'b1, 11'd300, 1'b0);
        send_new(8'd2, 1'b0, 11'd30, 1'b0);
        wait_responses;
        idle(60);
        check(rel_count == releases_before, "ordered request waits behind data");
        send_ctrl(2'd2, 1'b1, 8'd2, 16'd1, 16'd7);
        idle(200);
        check(rel_count == releases_before + 2 && rel_conn_log[releases_before] == 8'd2 &&
              rel_class_log[releases_before] == 1'b1 && rel_class_log[releases_before+1] == 1'b0,
              "ordered release in arrival order");

        // back-to-back packets of one connection
        run_command(2'd1, 8'd4, 16'd3, 1'b0, 13'd16, 16'd8, 16'd8);
        send_ctrl(2'd2, 1'b1, 8'd4, 16'd8, 16'd3);
        first = resp_count;
        send_new(8'd4, 1'b1, 11'd64, 1'b0);
        send_new(8'd4, 1'b1, 11'd64, 1'b0);
        send_new(8'd4, 1'b1, 11'd64, 1'b0);
        send_new(8'd4, 1'b1, 11'd64, 1'b0);
        wait_responses;
        check(resp_seq_log[first] == 16'd0 && resp_seq_log[first+1] == 16'd1 &&
              resp_seq_log[first+2] == 16'd2 && resp_seq_log[first+3] == 16'd3,
              "back-to-back sequence numbers");
        check(resp_order_log[first+3] == 16'd3 && resp_slot_log[first] != resp_slot_log[first+1] &&
              resp_slot_log[first+2] != resp_slot_log[first+3], "back-to-back orders and slots");
        idle(80);

        // lost request, later data acknowledged
        run_command(2'd1, 8'd5, 16'd9, 1'b0, 13'd8, 16'd4, 16'd4);
        send_ctrl(2'd2, 1'b1, 8'd5, 16'd4, 16'd9);
        first = resp_count;
        send_new(8'd5, 1'b0, 11'd20, 1'b0);
        send_new(8'd5, 1'b1, 11'd500, 1'b0);
        wait_responses;
        slot_request = resp_slot_log[first];
        slot_data    = resp_slot_log[first+1];
        idle(60);
        send_ctrl(2'd1, 1'b1, 8'd5, 16'd1, 16'd9);
        releases_before = rel_count;
        count = 0;
        found_request = 1'b0;
        found_data = 1'b0;
        while (!found_request && count < 40000) begin
            @(posedge clk);
            count = count + 1;
            for (index = releases_before; index < rel_count; index = index + 1) begin
                if (rel_retx_log[index] && rel_slot_log[index] == slot_request) found_request = 1'b1;
                if (rel_retx_log[index] && rel_slot_log[index] == slot_data)    found_data = 1'b1;
            end
        end
        check(found_request, "lost request retransmitted");
        check(!found_data, "acknowledged data not retransmitted");

        // close everything, then fill the tracker from several connections
        run_command(2'd2, 8'd1, 16'd0, 1'b0, 13'd0, 16'd0, 16'd0);
        run_command(2'd2, 8'd2, 16'd0, 1'b0, 13'd0, 16'd0, 16'd0);
        run_command(2'd2, 8'd4, 16'd0, 1'b0, 13'd0, 16'd0, 16'd0);
        run_command(2'd2, 8'd5, 16'd0, 1'b0, 13'd0, 16'd0, 16'd0);
        idle(400);
        for (index = 10; index < 14; index = index + 1)
            run_command(2'd1, index, 16'd2, 1'b0, 13'd4095, 16'd1, 16'd1);
        first = resp_count;
        drops_noslot = 0;
        count = 0;
        while (drops_noslot == 0 && count < 4200) begin
            send_new(8'd10 + (count % 4), 1'b1, 11'd1000, 1'b0);
            count = count + 1;
        end
        wait_responses;
        for (index = 0; index < 4096; index = index + 1)
            seen[index] = 1'b0;
        duplicates = 0;
        other = 0;
        for (index = first; index < resp_count; index = index + 1) begin
            if (resp_accept_log[index]) begin
                if (seen[resp_slot_log[index]]) duplicates = duplicates + 1;
                seen[resp_slot_log[index]] = 1'b1;
                other = other + 1;
            end
        end
        check(duplicates == 0, "full tracker gives no slot twice");
        check(other == 4096, "full tracker takes every slot");
        check(drops_noslot != 0, "full tracker drops for want of a slot");

        // closing frees the slots again
        for (index = 10; index < 14; index = index + 1)
            run_command(2'd2, index, 16'd0, 1'b0, 13'd0, 16'd0, 16'd0);
        idle(7000);
        run_command(2'd1, 8'd20, 16'd4, 1'b0, 13'd4, 16'd4, 16'd4);
        send_new(8'd20, 1'b0, 11'd10, 1'b0);
        wait_responses;
        check(resp_accept_log[resp_count-1], "slots return after close");

        // probes while opening and while starved of credit
        run_command(2'd1, 8'd30, 16'd11, 1'b0, 13'd4, 16'd4, 16'd4);
        wait_probe(8'd30);
        check(probe_seen[30] && probe_inc_log[30] == 16'd11, "opening connection probed");
        send_ctrl(2'd1, 1'b0, 8'd30, 16'd0, 16'd11);
        send_new(8'd30, 1'b1, 11'd80, 1'b0);
        wait_responses;
        wait_probe(8'd30);
        check(probe_seen[30], "connection without credit probed");
        releases_before = rel_count;
        send_ctrl(2'd2, 1'b1, 8'd30, 16'd1, 16'd11);
        idle(60);
        check(rel_count == releases_before + 1 && rel_conn_log[rel_count-1] == 8'd30,
              "credit after probe releases");

        // uncorrectable SDRAM read resets the owner of the slot
        run_command(2'd1, 8'd31, 16'd12, 1'b0, 13'd4, 16'd4, 16'd4);
        send_ctrl(2'd2, 1'b1, 8'd31, 16'd4, 16'd12);
        first = resp_count;
        send_new(8'd31, 1'b1, 11'd100, 1'b0);
        wait_responses;
        idle(40);
        count = conn_resets;
        @(negedge clk);
        rd_error_valid = 1'b1;
        rd_error_slot  = resp_slot_log[first];
        @(negedge clk);
        rd_error_valid = 1'b0;
        idle(150);
        check(conn_resets == count + 1, "read error resets the connection");
        send_new(8'd31, 1'b0, 11'd10, 1'b0);
        wait_responses;
        check(!resp_accept_log[resp_count-1], "connection closed after read error");
        run_command(2'd1, 8'd31, 16'd13, 1'b0, 13'd4, 16'd4, 16'd4);
        check(last_result == 2'd0, "connection opens again after read error");

        // double error in a live tracker entry resets its owner only
        run_command(2'd1, 8'd40, 16'd21, 1'b0, 13'd8, 16'd8, 16'd8);
        run_command(2'd1, 8'd41, 16'd22, 1'b0, 13'd8, 16'd8, 16'd8);
        send_ctrl(2'd2, 1'b1, 8'd40, 16'd8, 16'd21);
        send_ctrl(2'd2, 1'b1, 8'd41, 16'd8, 16'd22);
        first = resp_count;
        send_new(8'd40, 1'b1, 11'd100, 1'b0);
        send_new(8'd40, 1'b1, 11'd100, 1'b0);
        send_new(8'd40, 1'b1, 11'd100, 1'b0);
        wait_responses;
        idle(60);
        count = conn_resets;
        slot_data = resp_slot_log[first+1];
        @(negedge clk);
        broken_slot  = slot_data;
        broken_armed = 1'b1;
        dut.tracker_table.memory[slot_data] = dut.tracker_table.memory[slot_data] ^ 72'h4000_0010;
        index = 0;
        while (conn_resets == count && index < 80000) begin
            @(posedge clk);
            index = index + 1;
        end
        check(conn_resets == count + 1, "tracker double error resets the owner");
        releases_before = rel_count;
        send_new(8'd41, 1'b1, 11'd60, 1'b0);
        wait_responses;
        idle(150);
        check(resp_accept_log[resp_count-1] && rel_count == releases_before + 1 &&
              rel_conn_log[rel_count-1] == 8'd41, "other connection continues after tracker double error");
        send_new(8'd40, 1'b1, 11'd10, 1'b0);
        wait_responses;
        check(!resp_accept_log[resp_count-1], "owner closed after tracker double error");
        idle(20000);
        run_command(2'd1, 8'd40, 16'd23, 1'b0, 13'd8, 16'd8, 16'd8);
        check(last_result == 2'd0, "owner opens again after tracker purge");
        send_ctrl(2'd2, 1'b1, 8'd40, 16'd8, 16'd23);
        releases_before = rel_count;
        send_new(8'd40, 1'b1, 11'd10, 1'b0);
        wait_responses;
        idle(150);
        check(resp_accept_log[resp_count-1] && rel_count == releases_before + 1,
              "owner runs again after tracker purge");

        $fclose(trace);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
