// ============================================================================
// tb_engine_upset.v  Transport engine under traffic with injected upsets
// ============================================================================

`timescale 1ns/1ps
`include "engine_defs.vh"

module tb_engine_upset;

`ifdef VERILATOR
    import "DPI-C" function int upset_log(input string path);
    import "DPI-C" function int upset_flops(input string path);
    import "DPI-C" function int upset_list(input string scope);
    import "DPI-C" function int upset_flip(input string scope, input int index);
    import "DPI-C" function int upset_flip_word(input string memory, input int address, input bit [127:0] mask);
`define UPSET_LOG(path)                  upset_log(path)
`define UPSET_FLOPS(path)                upset_flops(path)
`define UPSET_LIST(scope)                upset_list(scope)
`define UPSET_FLIP(scope, index)         upset_flip(scope, index)
`define UPSET_FLIP_WORD(memory, a, mask) upset_flip_word(memory, a, mask)
`define TOP "tb_engine_upset"
`else
`define UPSET_LOG(path)                  $upset_log(path)
`define UPSET_FLOPS(path)                $upset_flops(path)
`define UPSET_LIST(scope)                $upset_list(scope)
`define UPSET_FLIP(scope, index)         $upset_flip(scope, index)
`define UPSET_FLIP_WORD(memory, a, mask) $upset_flip_word(memory, a, mask)
`define TOP "tb_engine_upset"
`endif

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
    reg  [`CFG_WIDTH-1:0]   config_word = {6'd1, 16'd64, 4'd3};
    reg  [2:0]              port_down_tmr = 3'd0;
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
        .rd_error_valid (1'b0), .rd_error_slot (12'd0)
    );

    always @(posedge clk)
        scrub_tick <= (cycle % 64) == 63;

    // ========================================================================
    // Run settings
    // ========================================================================
    localparam CONNECTIONS = 8;
    localparam TRAFFIC     = 30000;
    localparam PACKETS     = 2500;
    localparam DRAIN       = 4000;
    localparam ACK_DELAY   = 400;
    localparam FAST_DELAY  = 40;

    reg [8*16-1:0]  mode;
    reg [8*200-1:0] trace_name, log_name, flops_name;
    integer trace, seed, flips, copy, victim, steady;
    integer traffic_start, traffic_end;

    initial begin
        if (!$value$plusargs("mode=%s", mode))         mode = "clean";
        if (!$value$plusargs("trace=%s", trace_name))  trace_name = "engine_trace.txt";
        if (!$value$plusargs("log=%s", log_name))      log_name = "upset_log.txt";
        if (!$value$plusargs("flops=%s", flops_name))  flops_name = "";
        if (!$value$plusargs("seed=%d", seed))         seed = 1;
        if (!$value$plusargs("flips=%d", flips))       flips = 4;
        if (!$value$plusargs("copy=%d", copy))         copy = 0;
        if (!$value$plusargs("steady=%d", steady))     steady = 0;
        trace = $fopen(trace_name, "w");
    end

    // deterministic generators, one for traffic and one for upsets
    reg [31:0] traffic_state = 32'h1234_5678;
    reg [31:0] upset_state;

    function [31:0] step;
        input [31:0] state;
        begin
            step = state * 32'd1664525 + 32'd1013904223;
        end
    endfunction

    // ========================================================================
    // Far end state
    // ========================================================================
    reg [15:0] incarnation [0:255];
    integer    release_total = 0;

    // control queues: fast (credit, NAK), slow (ACK)
    reg [1:0]  fast_type  [0:4095];
    reg        fast_class [0:4095];
    reg [7:0]  fast_conn  [0:4095];
    reg [15:0] fast_value [0:4095];
    integer    fast_due   [0:4095];
    integer    fast_head = 0, fast_tail = 0;

    reg        slow_class [0:4095];
    reg [7:0]  slow_conn  [0:4095];
    reg [15:0] slow_value [0:4095];
    integer    slow_due   [0:4095];
    integer    slow_head = 0, slow_tail = 0;

    task push_fast;
        input [1:0]  kind;
        input        klass;
        input [7:0]  conn;
        input [15:0] value;
        input integer delay;
        begin
            fast_type[fast_tail % 4096]  = kind;
            fast_class[fast_tail % 4096] = klass;
            fast_conn[fast_tail % 4096]  = conn;
            fast_value[fast_tail % 4096] = value;
            fast_due[fast_tail % 4096]   = cycle + delay;
            fast_tail = fast_tail + 1;
        end
    endtask

    // ========================================================================
    // Output monitors
    // ========================================================================
    reg  [7:0]  pend_conn [0:65535];
    integer     pend_count = 0;
    integer     resp_count = 0;

    reg  [11:0] done_queue [0:4095];
    integer     done_due   [0:4095];
    integer     done_head = 0;
    integer     done_tail = 0;

    integer corrected = 0, uncorrectable = 0, conn_resets = 0, copy_disagree = 0;
    wire    cmd_done_voted = (cmd_done_tmr[0] & cmd_done_tmr[1]) | (cmd_done_tmr[0] & cmd_done_tmr[2]) |
                             (cmd_done_tmr[1] & cmd_done_tmr[2]);
    wire [1:0] cmd_result_voted = (cmd_result_tmr[1:0] & cmd_result_tmr[3:2]) |
                                  (cmd_result_tmr[1:0] & cmd_result_tmr[5:4]) |
                                  (cmd_result_tmr[3:2] & cmd_result_tmr[5:4]);
    reg  [7:0]  last_reset_conn = 8'd0;

    always @(posedge clk) begin
        if (new_valid && new_ready)
            $fdisplay(trace, "%0d TAKE_NEW conn=%0d", cycle, new_conn);
        if (ctrl_valid && ctrl_ready)
            $fdisplay(trace, "%0d TAKE_CTRL conn=%0d", cycle, ctrl_conn);

        if (resp_valid) begin
            $fdisplay(trace, "%0d RESP conn=%0d accept=%0d slot=%0d seq=%0d order=%0d inc=%0d", cycle,
                      pend_conn[resp_count % 65536], resp_accept, resp_slot, resp_seq, resp_order,
                      resp_incarnation);
            resp_count = resp_count + 1;
        end

        if (rel_valid && rel_ready) begin
            $fdisplay(trace, "%0d REL conn=%0d slot=%0d class=%0d seq=%0d retx=%0d", cycle, rel_conn, rel_slot,
                      rel_class, rel_seq, rel_retransmit);
            done_queue[done_tail % 4096] = rel_slot;
            done_due[done_tail % 4096]   = cycle + 4;
            done_tail = done_tail + 1;
            release_total = release_total + 1;

            // The far end answers every first send, except the requests of
            // connection 7 in the first half, which then time out.
            if (!rel_retransmit && !(!steady && rel_conn == 8'd7 && !rel_class && cycle < traffic_start + TRAFFIC / 2)) begin
                if (rel_class)
                    push_fast(2'd2, 1'b1, rel_conn, rel_seq + 16'd6, FAST_DELAY);
                if (release_total % 37 == 0)
                    push_fast(2'd3, rel_class, rel_conn, rel_seq, FAST_DELAY);
                slow_class[slow_tail % 4096] = rel_class;
                slow_conn[slow_tail % 4096]  = rel_conn;
                slow_value[slow_tail % 4096] = rel_seq + 16'd1;
                slow_due[slow_tail % 4096]   = cycle + ACK_DELAY;
                slow_tail = slow_tail + 1;
            end
        end

        if (probe_valid)
            $fdisplay(trace, "%0d PROBE conn=%0d inc=%0d", cycle, probe_conn, probe_incarnation);

        if (cmd_done_voted)
            $fdisplay(trace, "%0d CMD conn=%0d result=%0d", cycle, command[`CMD_CONN], cmd_result_voted);
        if (cmd_done_tmr != 3'b000 && cmd_done_tmr != 3'b111)
            copy_disagree = copy_disagree + 1;
        if (cmd_done_voted && (cmd_result_tmr[1:0] != cmd_result_tmr[3:2] ||
                               cmd_result_tmr[1:0] != cmd_result_tmr[5:4]))
            copy_disagree = copy_disagree + 1;

        if (ev_counts != 16'd0 || ev_scrub_wrap)
            $fdisplay(trace, "%0d EV counts=%h wrap=%0d", cycle, ev_counts, ev_scrub_wrap);
        if (ev_ecc_corrected || ev_ecc_uncorrectable || ev_conn_reset)
            $fdisplay(trace, "%0d ECC corrected=%0d uncorrectable=%0d conn_reset=%0d", cycle,
                      ev_ecc_corrected, ev_ecc_uncorrectable, ev_conn_reset);
        if (ev_ecc_corrected)     corrected = corrected + 1;
        if (ev_ecc_uncorrectable) uncorrectable = uncorrectable + 1;
        if (ev_conn_reset)        conn_resets = conn_resets + 1;
    end

    always @(negedge clk) begin
        done_valid <= 1'b0;
        if (done_head != done_tail && done_due[done_head % 4096] <= cycle) begin
            done_valid <= 1'b1;
            done_slot  <= done_queue[done_head % 4096];
            done_head = done_head + 1;
        end
        rel_ready <= (cycle % 7) != 3;
    end

    // ========================================================================
    // Stimulus tasks
    // ========================================================================
    task send_new;
        input [7:0]  conn;
        input        klass;
        input [10:0] length;
        begin
            @(negedge clk);
            new_valid  = 1'b1;
            new_conn   = conn;
            new_class  = klass;
            new_length = length;
            new_parity = ^{conn, klass, length};
            #1;
            while (!new_ready) begin
                @(negedge clk);
                #1;
            end
            pend_conn[pend_count % 65536] = conn;
            pend_count = pend_count + 1;
            @(posedge clk);
            #1;
            new_valid = 1'b0;
        end
    endtask

    task send_ctrl;
        input [1:0]  kind;
        input        klass;
        input [7:0]  conn;
        input [15:0] value;
        begin
            @(negedge clk);
            ctrl_valid       = 1'b1;
            ctrl_type        = kind;
            ctrl_class       = klass;
            ctrl_conn        = conn;
            ctrl_value       = value;
            ctrl_incarnation = incarnation[conn];
            ctrl_parity      = ^{kind, klass, conn, value, incarnation[conn]};
            #1;
            while (!ctrl_ready) begin
                @(negedge clk);
                #1;
            end
            @(posedge clk);
            #1;
            ctrl_valid = 1'b0;
        end
    endtask

    task run_command;
        input [1:0]  op;
        input [7:0]  conn;
        input [15:0] inc;
        input        ordered;
        integer limit;
        begin
            @(negedge clk);
            command = {op, ordered, conn, inc, 13'd48, 16'd8, 16'd8};
            cmd_valid_tmr = 3'b111;
            @(negedge clk);
            cmd_valid_tmr = 3'b000;
            limit = 0;
            while (!cmd_done_voted && limit < 400) begin
                @(posedge clk);
                limit = limit + 1;
            end
            @(posedge clk);
        end
    endtask

    task open_connection;
        input [7:0]  conn;
        input [15:0] inc;
        begin
            incarnation[conn] = inc;
            run_command(2'd1, conn, inc, conn[0] == 1'b0);
            push_fast(2'd2, 1'b1, conn, 16'd5, FAST_DELAY);
        end
    endtask

    // ========================================================================
    // Traffic sources
    // ========================================================================
    reg traffic_on = 1'b0;
    reg control_on = 1'b0;

    initial begin : new_packets
        integer gap;
        wait (traffic_on);
        while (pend_count < PACKETS) begin
            traffic_state = step(traffic_state);
            gap = traffic_state[31:29];
            repeat (gap) @(posedge clk);
            traffic_state = step(traffic_state);
            if (traffic_state[31:27] == 5'd0)
                send_new(8'd40, traffic_state[26], 11'd64);
            else
                send_new(8'd1 + traffic_state[31:29], traffic_state[26], 11'd1 + traffic_state[25:16] % 1024);
        end
    end

    initial begin : control_records
        wait (control_on);
        while (control_on) begin
            if (fast_head != fast_tail && fast_due[fast_head % 4096] <= cycle) begin
                send_ctrl(fast_type[fast_head % 4096], fast_class[fast_head % 4096], fast_conn[fast_head % 4096],
                          fast_value[fast_head % 4096]);
                fast_head = fast_head + 1;
            end else if (slow_head != slow_tail && slow_due[slow_head % 4096] <= cycle) begin
                send_ctrl(2'd1, slow_class[slow_head % 4096], slow_conn[slow_head % 4096],
                          slow_value[slow_head % 4096]);
                slow_head = slow_head + 1;
            end else
                @(posedge clk);
        end
    end

    // ========================================================================
    // Upsets
    // ========================================================================
    reg [8*64-1:0] copy_name;
    integer        scope_bits;

    function integer pick;
        input integer range;
        begin
            upset_state = step(upset_state);
            pick = upset_state[31:8] % range;
        end
    endfunction

    task flip_copy;
        input integer index;
        integer result;
        begin
            case (copy)
            0: result = `UPSET_FLIP({`TOP, ".dut.copy_a"}, index);
            1: result = `UPSET_FLIP({`TOP, ".dut.copy_b"}, index);
            default: result = `UPSET_FLIP({`TOP, ".dut.copy_c"}, index);
            endcase
            if (result != 0) begin
                $display("ERROR flip of bit %0d failed", index);
                $finish;
            end
        end
    endtask

    task flip_record;
        input integer word;
        input integer address;
        input [127:0] mask;
        begin
            if (`UPSET_FLIP_WORD({`TOP, ".dut.connection_table.memory"}, 4 * address + word, mask) != 0) begin
                $display("ERROR record flip failed");
                $finish;
            end
        end
    endtask

    task flip_entry;
        input integer address;
        input [127:0] mask;
        begin
            if (`UPSET_FLIP_WORD({`TOP, ".dut.tracker_table.memory"}, address, mask) != 0) begin
                $display("ERROR tracker flip failed");
                $finish;
            end
        end
    endtask

    function [127:0] two_bits;
        input integer first;
        input integer second;
        begin
            two_bits = ({127'd0, 1'b1} << first) | ({127'd0, 1'b1} << second);
        end
    endfunction

    // victim entry: a tracker word that holds a live packet of the victim
    function integer live_entry;
        input integer conn;
        input integer start;
        integer index, slot;
        reg [71:0] word;
        begin
            live_entry = -1;
            for (index = 0; index < 4096 && live_entry < 0; index = index + 1) begin
                slot = (start + index) % 4096;
                word = dut.tracker_table.memory[slot];
                if (word[`E_STATE] != `S_FREE && word[`E_CONN] == conn)
                    live_entry = slot;
            end
        end
    endfunction

    integer injection_cycle [0:255];
    integer injected = 0;

    initial begin : upsets
        integer index, target, address, word, first, second, result, tries;
        upset_state = seed * 32'd2654435761 + 32'd1;
        result = `UPSET_LOG(log_name);
        if (flops_name != "")
            result = `UPSET_FLOPS(flops_name);
        case (copy)
        0: scope_bits = `UPSET_LIST({`TOP, ".dut.copy_a"});
        1: scope_bits = `UPSET_LIST({`TOP, ".dut.copy_b"});
        default: scope_bits = `UPSET_LIST({`TOP, ".dut.copy_c"});
        endcase
        if (scope_bits <= 0) begin
            $display("ERROR no register bits in the copy");
            $finish;
        end
        $display("copy %0d holds %0d register bits", copy, scope_bits);

        // sorted injection cycles inside the traffic window
        wait (traffic_on);
        for (index = 0; index < flips; index = index + 1)
            injection_cycle[index] = traffic_start + 200 + (TRAFFIC - 400) / flips * index +
                                     pick((TRAFFIC - 400) / flips);

        if (mode == "flop") begin
            for (index = 0; index < flips; index = index + 1) begin
                while (cycle < injection_cycle[index]) @(negedge clk);
                target = pick(scope_bits);
                $display("INJECT cycle=%0d copy=%0d index=%0d", cycle, copy, target);
                flip_copy(target);
                injected = injected + 1;
            end
        end else if (mode == "flop3") begin
            // control run: one bit flipped in all three copies at once
            for (index = 0; index < flips; index = index + 1) begin
                while (cycle < injection_cycle[index]) @(negedge clk);
                target = pick(scope_bits);
                $display("INJECT cycle=%0d copy=all index=%0d", cycle, target);
                for (copy = 0; copy < 3; copy = copy + 1)
                    flip_copy(target);
                injected = injected + 1;
            end
        end else if (mode == "ram1") begin
            for (index = 0; index < flips; index = index + 1) begin
                while (cycle < injection_cycle[index]) @(negedge clk);
                first = pick(72);
                if (pick(2) == 0) begin
                    word = pick(4);
                    address = 1 + pick(CONNECTIONS);
                    $display("INJECT cycle=%0d record=%0d conn=%0d bit=%0d", cycle, word, address, first);
                    flip_record(word, address, two_bits(first, first));
                end else begin
                    address = live_entry(1 + pick(CONNECTIONS), pick(4096));
                    if (address < 0) address = pick(4096);
                    $display("INJECT cycle=%0d entry=%0d bit=%0d", cycle, address, first);
                    flip_entry(address, two_bits(first, first));
                end
                injected = injected + 1;
            end
        end else if (mode == "ram2record" || mode == "ram2entry") begin
            // A functional write can land on the word before it is read, so
            // the double flip is repeated until a read reports it.
            while (cycle < injection_cycle[0]) @(negedge clk);
            index = 0;
            while (index < 5 && uncorrectable == 0) begin
                first = pick(72);
                second = (first + 1 + pick(71)) % 72;
                if (mode == "ram2record") begin
                    word = pick(4);
                    $display("INJECT cycle=%0d record=%0d conn=%0d bits=%0d,%0d", cycle, word, victim, first, second);
                    flip_record(word, victim, two_bits(first, second));
                end else begin
                    // The victim may hold no entry at this moment, so the
                    // search is repeated for a while before the run fails.
                    address = live_entry(victim, pick(4096));
                    tries = 0;
                    while (address < 0 && tries < 200) begin
                        repeat (50) @(negedge clk);
                        address = live_entry(victim, pick(4096));
                        tries = tries + 1;
                    end
                    if (address < 0) begin
                        $display("ERROR no live tracker entry of connection %0d", victim);
                        $finish;
                    end
                    $display("INJECT cycle=%0d entry=%0d conn=%0d bits=%0d,%0d", cycle, address, victim, first,
                             second);
                    flip_entry(address, two_bits(first, second));
                end
                injected = injected + 1;
                index = index + 1;
                repeat (20000) begin
                    if (uncorrectable == 0) @(negedge clk);
                end
            end
        end
    end

    // A run that stalls ends as incomplete. The engine takes about 55 cycles
    // per packet of this traffic, so the traffic alone lasts about 140,000.
    localparam CYCLE_LIMIT = 900000;

    always @(posedge clk)
        if (cycle == CYCLE_LIMIT) begin
            $fclose(trace);
            $display("ERROR cycle limit reached with %0d of %0d packets taken, %0d releases", pend_count, PACKETS,
                     release_total);
            $finish;
        end

    // ========================================================================
    // Scenario
    // ========================================================================
    integer conn;

    initial begin
        traffic_end = 0;
        if (!$value$plusargs("victim=%d", victim)) victim = 3;
        for (conn = 0; conn < 256; conn = conn + 1)
            incarnation[conn] = 16'd0;
        repeat (5) @(posedge clk);
        rst = 3'b000;

        // table rebuild
        repeat (4200) @(posedge clk);

        control_on = 1'b1;
        for (conn = 1; conn <= CONNECTIONS; conn = conn + 1)
            open_connection(conn, 16'd100 + conn);

        // A fixed number of packets is sent, so a run that slows down still
        // sees the same packets.
        traffic_start = cycle;
        traffic_on = 1'b1;
        wait (pend_count >= PACKETS / 2);

        // one connection is closed and opened again under traffic
        if (!steady) begin
            run_command(2'd2, 8'd5, 16'd0, 1'b0);
            repeat (300) @(posedge clk);
            open_connection(8'd5, 16'd205);
        end
        wait (pend_count >= PACKETS);
        traffic_end = cycle;

        traffic_on = 1'b0;
        repeat (DRAIN) @(posedge clk);
        control_on = 1'b0;
        repeat (50) @(posedge clk);

        if ((mode == "ram2record" || mode == "ram2entry") && uncorrectable == 0)
            $display("NOTE double flip not exercised");
        $fclose(trace);
        $display("SUMMARY mode=%0s injections=%0d responses=%0d releases=%0d corrected=%0d uncorrectable=%0d conn_resets=%0d copy_disagree=%0d",
                 mode, injected, resp_count, release_total, corrected, uncorrectable, conn_resets, copy_disagree);
        $finish;
    end

endmodule
