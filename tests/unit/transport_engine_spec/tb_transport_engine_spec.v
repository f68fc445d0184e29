// ============================================================================
// tb_transport_engine_spec.v  Transport engine checks against the transport rules
// ============================================================================

`timescale 1ns/1ps
`include "engine_defs.vh"

module tb_transport_engine_spec;

    // Slack on the sweep period so that a slower sweep still passes the
    // upper bound. The lower bound keeps the 8,192-cycle sweep.
    localparam SWEEP_CYCLES = 8192;
    localparam SWEEP_MAX    = 32768;
    localparam REBUILD_MIN  = 4000;
    localparam PROBE_UNITS  = 16;
    localparam PROBE_CYCLES = PROBE_UNITS * 256;
    localparam TABLE_PASS   = 16384;
    localparam PROBE_LONG_UNITS  = 64;
    localparam PROBE_LONG_CYCLES = PROBE_LONG_UNITS * 256;
    localparam PROBE_SPREAD      = 3;
    localparam DOWN_GRACE   = 32;     // releases already in flight when the port drops
    localparam EVENT_WAIT   = 32000;  // longest wait of a command for the running event
    localparam LOG_SIZE     = 32768;
    localparam QUIET        = 400;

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
    reg  [10:0] new_length = 11'd64;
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
    reg         probe_ready = 1'b1;
    wire [7:0]  probe_conn;
    wire [15:0] probe_incarnation;

    reg  [2:0]            cmd_valid_tmr = 3'd0;
    reg  [`CMD_WIDTH-1:0] command = {`CMD_WIDTH{1'b0}};
    wire [2:0]            cmd_done_tmr;
    wire [5:0]            cmd_result_tmr;
    reg  [`CFG_WIDTH-1:0] config_word = {`CFG_WIDTH{1'b0}};
    reg  [2:0]            port_down_tmr = 3'd0;
    reg                   rd_error_valid = 1'b0;
    reg  [11:0]           rd_error_slot = 12'd0;
    reg                   scrub_tick = 1'b0;
    wire                  ev_ecc_corrected, ev_ecc_uncorrectable, ev_scrub_wrap, ev_conn_reset;
    wire [15:0]           ev_counts;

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
        .probe_valid (probe_valid), .probe_ready (probe_ready), .probe_conn (probe_conn),
        .probe_incarnation (probe_incarnation),
        .cmd_valid_tmr (cmd_valid_tmr), .cmd_data_tmr ({3{command}}), .cmd_done_tmr (cmd_done_tmr),
        .cmd_result_tmr (cmd_result_tmr), .cfg_tmr ({3{config_word}}), .port_down_tmr (port_down_tmr),
        .scrub_tick (scrub_tick), .ev_ecc_corrected (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable), .ev_scrub_wrap (ev_scrub_wrap),
        .ev_conn_reset (ev_conn_reset), .ev_counts (ev_counts),
        .rd_error_valid (rd_error_valid), .rd_error_slot (rd_error_slot)
    );

    // The tick is held high only to measure the probe interval, so that a
    // connection is visited many times in one interval.
    reg scrub_continuous = 1'b0;
    always @(posedge clk)
        scrub_tick <= scrub_continuous || (cycle % 64) == 63;

    // ========================================================================
    // Results
    // ========================================================================
    integer passed = 0;
    integer failed = 0;

    task check;
        input            condition;
        input [8*48-1:0] name;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s (cycle %0d)", name, cycle);
            end
        end
    endtask

    // Invariants watched on every cycle, reported once each at the end
    localparam V_READY_IN_RESET   = 0;
    localparam V_SLOT_TWICE       = 1;
    localparam V_RESP_FIELDS      = 2;
    localparam V_ACCEPT_CLOSED    = 3;
    localparam V_ACCEPT_QUOTA     = 4;
    localparam V_REL_NOT_HELD     = 5;
    localparam V_REL_TWICE        = 6;
    localparam V_REL_LIST_ORDER   = 7;
    localparam V_REL_WINDOW       = 8;
    localparam V_REL_CREDIT       = 9;
    localparam V_REL_ORDER_INDEX  = 10;
    localparam V_REL_NOT_OPEN     = 11;
    localparam V_REL_PORT_DOWN    = 12;
    localparam V_RETX_NOT_SENT    = 13;
    localparam V_RETX_TIMEOUT     = 14;
    localparam V_PROBE_FIELDS     = 15;
    localparam V_PROBE_INTERVAL   = 16;
    localparam V_COPIES_DIFFER    = 17;
    localparam V_RESP_UNASKED     = 18;
    localparam V_KINDS            = 19;

    integer          violations [0:V_KINDS-1];
    reg [8*48-1:0]   violation_name [0:V_KINDS-1];
    integer          kind;

    initial begin
        violation_name[V_READY_IN_RESET]  = "ready_low_in_reset";
        violation_name[V_SLOT_TWICE]      = "slot_never_handed_out_twice";
        violation_name[V_RESP_FIELDS]     = "sequence_order_incarnation_assigned";
        violation_name[V_ACCEPT_CLOSED]   = "closed_connection_never_accepts";
        violation_name[V_ACCEPT_QUOTA]    = "quota_never_exceeded";
        violation_name[V_REL_NOT_HELD]    = "release_matches_held_slot";
        violation_name[V_REL_TWICE]       = "first_release_once";
        violation_name[V_REL_LIST_ORDER]  = "release_in_list_order";
        violation_name[V_REL_WINDOW]      = "release_inside_window";
        violation_name[V_REL_CREDIT]      = "release_before_credit_limit";
        violation_name[V_REL_ORDER_INDEX] = "ordered_release_by_order_index";
        violation_name[V_REL_NOT_OPEN]    = "release_only_when_open";
        violation_name[V_REL_PORT_DOWN]   = "no_release_while_port_down";
        violation_name[V_RETX_NOT_SENT]   = "retransmission_only_of_sent_entry";
        violation_name[V_RETX_TIMEOUT]    = "timeout_retransmission_timing";
        violation_name[V_PROBE_FIELDS]    = "probe_of_live_connection_and_incarnation";
        violation_name[V_PROBE_INTERVAL]  = "probe_at_most_once_per_interval";
        violation_name[V_COPIES_DIFFER]   = "command_answers_agree_across_copies";
        violation_name[V_RESP_UNASKED]    = "response_only_for_new_transfer";
        for (kind = 0; kind < V_KINDS; kind = kind + 1)
            violations[kind] = 0;
    end

    task violation;
        input integer      which;
        input [8*96-1:0]   detail;
        begin
            if (violations[which] < 3)
                $display("  violation %0s at cycle %0d: %0s", violation_name[which], cycle, detail);
            violations[which] = violations[which] + 1;
        end
    endtask

    // ========================================================================
    // Model state
    // ========================================================================
    localparam SLOT_FREE     = 2'd0;
    localparam SLOT_LIVE     = 2'd1;
    localparam SLOT_ACKBUSY  = 2'd2;

    localparam CONN_CLOSED   = 2'd0;
    localparam CONN_OPENING  = 2'd1;
    localparam CONN_OPEN     = 2'd2;

    // per slot
    reg  [1:0]  slot_state    [0:4095];
    reg  [7:0]  slot_conn     [0:4095];
    reg         slot_class    [0:4095];
    reg  [15:0] slot_seq      [0:4095];
    reg  [15:0] slot_order    [0:4095];
    reg  [11:0] slot_next     [0:4095];
    reg         slot_released [0:4095];
    reg         slot_busy     [0:4095];
    reg         slot_hold     [0:4095];
    reg         conn_hold     [0:255];
    reg         slot_nak      [0:4095];
    reg         slot_former   [0:4095];
    integer     slot_done_at  [0:4095];
    integer     slot_retx     [0:4095];
    integer     slot_retx_gap [0:4095];

    // per connection
    reg  [1:0]  conn_state      [0:255];
    reg         conn_ordered    [0:255];
    reg  [15:0] conn_inc        [0:255];
    reg  [12:0] conn_quota      [0:255];
    reg  [15:0] conn_limit      [0:255];
    reg  [15:0] conn_next_order [0:255];
    integer     conn_closed_at  [0:255];

    // per connection and class, index 2 * conn + class
    reg  [15:0] list_window    [0:511];
    reg  [15:0] list_next_seq  [0:511];
    reg  [11:0] list_head      [0:511];
    reg  [11:0] list_tail      [0:511];
    integer     list_count     [0:511];
    reg  [11:0] list_unrel     [0:511];
    integer     list_unrel_cnt [0:511];

    // observed activity per connection
    integer first_releases [0:255];
    integer retransmits    [0:255];
    integer probes         [0:255];
    integer probe_last     [0:255];
    integer probe_before   [0:255];
    integer probe_gap_max  [0:255];

    integer event_total [0:15];
    integer conn_resets = 0;

    reg         port_down = 1'b0;
    integer     release_at = 0;
    integer     port_down_at = 0;
    integer     index;

    task model_clear;
        begin
            for (index = 0; index < 4096; index = index + 1) begin
                slot_state[index]    = SLOT_FREE;
                slot_conn[index]     = 8'd0;
                slot_class[index]    = 1'b0;
                slot_seq[index]      = 16'd0;
                slot_order[index]    = 16'd0;
                slot_next[index]     = 12'd0;
                slot_released[index] = 1'b0;
                slot_busy[index]     = 1'b0;
                slot_hold[index]     = 1'b0;
                slot_nak[index]      = 1'b0;
                slot_former[index]   = 1'b0;
                slot_done_at[index]  = 0;
                slot_retx[index]     = 0;
                slot_retx_gap[index] = 0;
            end
            for (index = 0; index < 256; index = index + 1) begin
                conn_state[index]      = CONN_CLOSED;
                conn_ordered[index]    = 1'b0;
                conn_inc[index]        = 16'd0;
                conn_quota[index]      = 13'd0;
                conn_limit[index]      = 16'd0;
                conn_next_order[index] = 16'd0;
                conn_closed_at[index]  = 0;
                conn_hold[index]       = 1'b0;
            end
            for (index = 0; index < 512; index = index + 1) begin
                list_window[index]    = 16'd0;
                list_next_seq[index]  = 16'd0;
                list_head[index]      = 12'd0;
                list_tail[index]      = 12'd0;
                list_count[index]     = 0;
                list_unrel[index]     = 12'd0;
                list_unrel_cnt[index] = 0;
            end
        end
    endtask

    initial begin
        model_clear;
        for (index = 0; index < 256; index = index + 1) begin
            first_releases[index] = 0;
            retransmits[index]    = 0;
            probes[index]         = 0;
            probe_last[index]     = -1;
            probe_before[index]   = -1;
            probe_gap_max[index]  = 0;
        end
        for (index = 0; index < 16; index = index + 1)
            event_total[index] = 0;
    end

    // "a before b" in 16-bit sequence space
    function seq_before;
        input [15:0] a;
        input [15:0] b;
        reg   [15:0] distance;
        begin
            distance = b - a;
            seq_before = distance != 16'd0 && distance <= 16'd32768;
        end
    endfunction

    // Free an entry taken off its list. A BUSY entry waits for done.
    task model_drop_entry;
        input [11:0] slot;
        begin
            if (slot_busy[slot])
                slot_state[slot] = SLOT_ACKBUSY;
            else
                slot_state[slot] = SLOT_FREE;
            slot_former[slot] = 1'b1;
            slot_nak[slot] = 1'b0;
        end
    endtask

    task model_close;
        input [7:0] conn;
        integer     klass, list, step;
        reg  [11:0] slot;
        begin
            for (klass = 0; klass < 2; klass = klass + 1) begin
                list = 2 * conn + klass;
                slot = list_head[list];
                for (step = 0; step < list_count[list]; step = step + 1) begin
                    model_drop_entry(slot);
                    slot = slot_next[slot];
                end
                list_count[list] = 0;
                list_unrel_cnt[list] = 0;
            end
            conn_state[conn] = CONN_CLOSED;
            conn_closed_at[conn] = cycle;
        end
    endtask

    task model_open;
        input [7:0]  conn;
        input [15:0] incarnation;
        input        ordered;
        input [12:0] quota;
        input [15:0] req_window;
        input [15:0] data_window;
        begin
            if (list_count[2*conn] != 0 || list_count[2*conn+1] != 0)
                model_close(conn);
            conn_state[conn]        = CONN_OPENING;
            conn_ordered[conn]      = ordered;
            conn_inc[conn]          = incarnation;
            conn_quota[conn]        = quota;
            conn_limit[conn]        = 16'd0;
            conn_next_order[conn]   = 16'd0;
            list_window[2*conn]     = req_window;
            list_window[2*conn+1]   = data_window;
            list_next_seq[2*conn]   = 16'd0;
            list_next_seq[2*conn+1] = 16'd0;
        end
    endtask

    // ========================================================================
    // Drivers
    // ========================================================================
    // new packets: queue filled by the scenario or by the traffic source
    reg  [7:0]  newq_conn  [0:LOG_SIZE-1];
    reg         newq_class [0:LOG_SIZE-1];
    reg         newq_bad   [0:LOG_SIZE-1];
    integer     newq_head = 0;
    integer     newq_tail = 0;
    reg         new_fire = 1'b0;

    reg         traffic_on = 1'b0;
    reg  [7:0]  traffic_base = 8'd0;
    integer     traffic_conns = 1;
    integer     traffic_step = 0;

    always @(negedge clk) begin
        if (new_valid && new_fire) begin
            new_valid = 1'b0;
            newq_head = newq_head + 1;
        end
        if (traffic_on && newq_head == newq_tail) begin
            newq_conn[newq_tail % LOG_SIZE]  = traffic_base + traffic_step % traffic_conns;
            newq_class[newq_tail % LOG_SIZE] = (traffic_step % 5) == 2;
            newq_bad[newq_tail % LOG_SIZE]   = 1'b0;
            newq_tail = newq_tail + 1;
            traffic_step = traffic_step + 1;
        end
        if (newq_head != newq_tail) begin
            new_valid  = 1'b1;
            new_conn   = newq_conn[newq_head % LOG_SIZE];
            new_class  = newq_class[newq_head % LOG_SIZE];
            new_length = 11'd1 + ((newq_head * 37) % 1024);
            new_parity = ^{new_conn, new_class, new_length} ^ newq_bad[newq_head % LOG_SIZE];
        end
    end

    // control records: queue, plus an acknowledger that follows the releases
    reg  [1:0]  ctrlq_type  [0:1023];
    reg         ctrlq_class [0:1023];
    reg  [7:0]  ctrlq_conn  [0:1023];
    reg  [15:0] ctrlq_value [0:1023];
    reg  [15:0] ctrlq_inc   [0:1023];
    reg         ctrlq_bad   [0:1023];
    integer     ctrlq_head = 0;
    integer     ctrlq_tail = 0;
    reg         ctrl_fire = 1'b0;

    reg         acker_on = 1'b0;
    reg  [7:0]  acker_base = 8'd0;
    integer     acker_conns = 1;
    integer     acker_step = 0;
    integer     acker_list;
    reg  [15:0] acker_value;

    always @(negedge clk) begin
        if (ctrl_valid && ctrl_fire) begin
            ctrl_valid = 1'b0;
            ctrlq_head = ctrlq_head + 1;
        end
        if (acker_on && ctrlq_head == ctrlq_tail) begin
            acker_list  = 2 * (acker_base + (acker_step / 2) % acker_conns) + acker_step % 2;
            acker_value = list_next_seq[acker_list] - list_unrel_cnt[acker_list];
            if (list_count[acker_list] > list_unrel_cnt[acker_list]) begin
                ctrlq_type[ctrlq_tail % 1024]  = 2'd1;
                ctrlq_class[ctrlq_tail % 1024] = acker_list % 2;
                ctrlq_conn[ctrlq_tail % 1024]  = acker_list / 2;
                ctrlq_value[ctrlq_tail % 1024] = acker_value;
                ctrlq_inc[ctrlq_tail % 1024]   = conn_inc[acker_list / 2];
                ctrlq_bad[ctrlq_tail % 1024]   = 1'b0;
                ctrlq_tail = ctrlq_tail + 1;
            end
            acker_step = acker_step + 1;
        end
        if (ctrlq_head != ctrlq_tail) begin
            ctrl_valid       = 1'b1;
            ctrl_type        = ctrlq_type[ctrlq_head % 1024];
            ctrl_class       = ctrlq_class[ctrlq_head % 1024];
            ctrl_conn        = ctrlq_conn[ctrlq_head % 1024];
            ctrl_value       = ctrlq_value[ctrlq_head % 1024];
            ctrl_incarnation = ctrlq_inc[ctrlq_head % 1024];
            ctrl_parity      = ^{ctrl_type, ctrl_class, ctrl_conn, ctrl_value, ctrl_incarnation}
                               ^ ctrlq_bad[ctrlq_head % 1024];
        end
    end

    // done reports: a few cycles after each release unless held
    reg  [11:0] doneq_slot [0:8191];
    integer     doneq_due  [0:8191];
    integer     doneq_head = 0;
    integer     doneq_tail = 0;

    always @(negedge clk) begin
        done_valid = 1'b0;
        if (doneq_head != doneq_tail && doneq_due[doneq_head % 8192] <= cycle) begin
            done_valid = 1'b1;
            done_slot  = doneq_slot[doneq_head % 8192];
            doneq_head = doneq_head + 1;
        end
    end

    task done_push;
        input [11:0] slot;
        input integer due;
        begin
            doneq_slot[doneq_tail % 8192] = slot;
            doneq_due[doneq_tail % 8192]  = due;
            doneq_tail = doneq_tail + 1;
        end
    endtask

    // ========================================================================
    // Logs
    // ========================================================================
    reg  [7:0]  pend_conn   [0:LOG_SIZE-1];
    reg         pend_class  [0:LOG_SIZE-1];
    integer     pend_at     [0:LOG_SIZE-1];
    integer     pend_count = 0;

    reg         resp_lost   [0:LOG_SIZE-1];
    reg         resp_ok     [0:LOG_SIZE-1];
    reg  [11:0] resp_slot_log  [0:LOG_SIZE-1];
    reg  [15:0] resp_seq_log   [0:LOG_SIZE-1];
    reg  [15:0] resp_order_log [0:LOG_SIZE-1];
    reg  [15:0] resp_inc_log   [0:LOG_SIZE-1];
    integer     resp_count = 0;

    reg  [11:0] rel_slot_log  [0:LOG_SIZE-1];
    reg  [7:0]  rel_conn_log  [0:LOG_SIZE-1];
    reg         rel_class_log [0:LOG_SIZE-1];
    reg  [15:0] rel_seq_log   [0:LOG_SIZE-1];
    reg         rel_retx_log  [0:LOG_SIZE-1];
    integer     rel_at_log    [0:LOG_SIZE-1];
    integer     rel_count = 0;

    reg  [7:0]  probe_conn_log [0:LOG_SIZE-1];
    integer     probe_at_log   [0:LOG_SIZE-1];
    integer     probe_count = 0;

    reg         cmd_answered = 1'b0;
    reg  [1:0]  cmd_result = 2'd0;
    reg         cmd_in_flight = 1'b0;
    integer     ctrl_last_at = 0;
    reg         ctrl_stuck = 1'b0;

    // last release offered while rel_ready is low
    integer     held_offers = 0;
    reg  [11:0] held_slot = 12'd0;
    reg         held_retransmit = 1'b0;

    always @(posedge clk)
        if (rel_valid && !rel_ready) begin
            held_offers     <= held_offers + 1;
            held_slot       <= rel_slot;
            held_retransmit <= rel_retransmit;
        end

    // ========================================================================
    // Monitor and model update
    // ========================================================================
    // A control record is applied in the cycle the engine takes it, never
    // later than the engine applies it, so the model is never stricter than
    // the rules.
    reg  [8*96-1:0] text;
    integer     list, other, released, count, step, limit_timeout;
    reg  [11:0] slot;
    reg  [15:0] value, acked_seq;
    reg  [7:0]  conn;
    reg         klass, all_reset, was_reset;

    initial was_reset = 1'b1;

    always @(posedge clk) begin
        all_reset = rst == 3'b111;
        new_fire  = new_valid && new_ready;
        ctrl_fire = ctrl_valid && ctrl_ready;

        // reset
        if (all_reset && (new_ready || ctrl_ready))
            violation(V_READY_IN_RESET, "ready high while every copy is in reset");
        if (all_reset && !was_reset) begin
            model_clear;
            for (count = resp_count; count < pend_count; count = count + 1)
                resp_lost[count % LOG_SIZE] = 1'b1;
            resp_count = pend_count;
            doneq_head = doneq_tail;
            cmd_in_flight = 1'b0;
        end
        was_reset = all_reset;

        if (!all_reset) begin

            // command answers
            if (cmd_done_tmr != 3'b000 && (cmd_done_tmr != 3'b111 ||
                cmd_result_tmr[1:0] != cmd_result_tmr[3:2] || cmd_result_tmr[1:0] != cmd_result_tmr[5:4]))
                violation(V_COPIES_DIFFER, "copies give different command answers");
            if (cmd_done_tmr[0]) begin
                cmd_answered = 1'b1;
                cmd_result   = cmd_result_tmr[1:0];
                cmd_in_flight = 1'b0;
                if (cmd_result_tmr[1:0] == 2'd0) begin
                    conn = command[`CMD_CONN];
                    case (command[`CMD_OP])
                        2'd1: model_open(conn, command[`CMD_INC], command[`CMD_ORDERED], command[`CMD_QUOTA],
                                         command[`CMD_REQ_WINDOW], command[`CMD_DATA_WINDOW]);
                        2'd2: model_close(conn);
                        2'd3: begin
                            conn_quota[conn]    = command[`CMD_QUOTA];
                            list_window[2*conn]   = command[`CMD_REQ_WINDOW];
                            list_window[2*conn+1] = command[`CMD_DATA_WINDOW];
                        end
                        default: ;
                    endcase
                end
            end

            // control records
            if (ctrl_fire) begin
                ctrl_last_at = cycle;
                conn = ctrl_conn;
                if (ctrl_parity == ^{ctrl_type, ctrl_class, ctrl_conn, ctrl_value, ctrl_incarnation} &&
                    conn_state[conn] != CONN_CLOSED && ctrl_incarnation == conn_inc[conn]) begin
                    conn_state[conn] = CONN_OPEN;
                    list      = 2 * conn + ctrl_class;
                    released  = list_count[list] - list_unrel_cnt[list];
                    acked_seq = list_next_seq[list] - list_count[list];
                    value     = ctrl_value - acked_seq;
                    case (ctrl_type)
                        2'd1: if (value <= released) begin
                            for (step = 0; step < value; step = step + 1) begin
                                slot = list_head[list];
                                list_head[list] = slot_next[slot];
                                model_drop_entry(slot);
                            end
                            list_count[list] = list_count[list] - value;
                        end
                        2'd2: if (seq_before(conn_limit[conn], ctrl_value))
                            conn_limit[conn] = ctrl_value;
                        2'd3: if (value < released) begin
                            slot = list_head[list];
                            for (step = 0; step < value; step = step + 1)
                                slot = slot_next[slot];
                            if (!slot_busy[slot])
                                slot_nak[slot] = 1'b1;
                        end
                        default: ;
                    endcase
                end
            end

            // new packets offered
            if (new_fire) begin
                pend_conn[pend_count % LOG_SIZE]  = new_conn;
                pend_class[pend_count % LOG_SIZE] = new_class;
                pend_at[pend_count % LOG_SIZE]    = cycle;
                resp_lost[pend_count % LOG_SIZE]  = 1'b0;
                pend_count = pend_count + 1;
            end

            // responses
            if (resp_valid) begin
                if (resp_count >= pend_count)
                    violation(V_RESP_UNASKED, "response without a new-packet transfer");
                else begin
                    count = resp_count % LOG_SIZE;
                    resp_ok[count]        = resp_accept;
                    resp_slot_log[count]  = resp_slot;
                    resp_seq_log[count]   = resp_seq;
                    resp_order_log[count] = resp_order;
                    resp_inc_log[count]   = resp_incarnation;
                    resp_count = resp_count + 1;
                    if (resp_accept) begin
                        conn  = pend_conn[count];
                        klass = pend_class[count];
                        list  = 2 * conn + klass;
                        slot  = resp_slot;
                        if (slot_state[slot] != SLOT_FREE) begin
                            $sformat(text, "slot %0d given to conn %0d while held by conn %0d", slot, conn,
                                     slot_conn[slot]);
                            violation(V_SLOT_TWICE, text);
                        end
                        if (conn_state[conn] == CONN_CLOSED && !cmd_in_flight) begin
                            $sformat(text, "conn %0d accepted a packet while closed", conn);
                            violation(V_ACCEPT_CLOSED, text);
                        end
                        if (list_count[2*conn] + list_count[2*conn+1] >= conn_quota[conn] &&
                            conn_state[conn] != CONN_CLOSED) begin
                            $sformat(text, "conn %0d accepted with %0d entries at quota %0d", conn,
                                     list_count[2*conn] + list_count[2*conn+1], conn_quota[conn]);
                            violation(V_ACCEPT_QUOTA, text);
                        end
                        if (resp_seq != list_next_seq[list] || resp_order != conn_next_order[conn] ||
                            resp_incarnation != conn_inc[conn]) begin
                            $sformat(text, "conn %0d class %0d got seq %0d order %0d inc %0d, expected %0d %0d %0d",
                                     conn, klass, resp_seq, resp_order, resp_incarnation, list_next_seq[list],
                                     conn_next_order[conn], conn_inc[conn]);
                            violation(V_RESP_FIELDS, text);
                        end
                        slot_state[slot]    = SLOT_LIVE;
                        slot_conn[slot]     = conn;
                        slot_class[slot]    = klass;
                        slot_seq[slot]      = resp_seq;
                        slot_order[slot]    = resp_order;
                        slot_released[slot] = 1'b0;
                        slot_busy[slot]     = 1'b0;
                        slot_nak[slot]      = 1'b0;
                        slot_former[slot]   = 1'b0;
                        if (list_count[list] == 0)
                            list_head[list] = slot;
                        else
                            slot_next[list_tail[list]] = slot;
                        list_tail[list] = slot;
                        list_count[list] = list_count[list] + 1;
                        if (list_unrel_cnt[list] == 0)
                            list_unrel[list] = slot;
                        list_unrel_cnt[list] = list_unrel_cnt[list] + 1;
                        list_next_seq[list]   = resp_seq + 16'd1;
                        conn_next_order[conn] = resp_order + 16'd1;
                    end
                end
            end

            // done reports
            if (done_valid) begin
                slot = done_slot;
                if (slot_state[slot] == SLOT_LIVE && slot_busy[slot]) begin
                    slot_busy[slot] = 1'b0;
                    slot_done_at[slot] = cycle;
                end else if (slot_state[slot] == SLOT_ACKBUSY) begin
                    slot_state[slot] = SLOT_FREE;
                    slot_busy[slot] = 1'b0;
                end
            end

            // releases
            if (rel_valid && rel_ready) begin
                count = rel_count % LOG_SIZE;
                rel_slot_log[count]  = rel_slot;
                rel_conn_log[count]  = rel_conn;
                rel_class_log[count] = rel_class;
                rel_seq_log[count]   = rel_seq;
                rel_retx_log[count]  = rel_retransmit;
                rel_at_log[count]    = cycle;
                rel_count = rel_count + 1;
                slot = rel_slot;
                conn = rel_conn;
                list = 2 * conn + rel_class;
                if (rel_retransmit)
                    retransmits[conn] = retransmits[conn] + 1;
                else
                    first_releases[conn] = first_releases[conn] + 1;

                // A slot freed by an ACK or a close may still carry a send that
                // was queued before, as long as nothing else holds the slot.
                if (slot_conn[slot] != rel_conn || slot_class[slot] != rel_class || slot_seq[slot] != rel_seq ||
                    (slot_state[slot] == SLOT_FREE && !slot_former[slot])) begin
                    $sformat(text, "slot %0d released as conn %0d class %0d seq %0d", slot, rel_conn, rel_class,
                             rel_seq);
                    violation(V_REL_NOT_HELD, text);
                end else if (slot_state[slot] == SLOT_LIVE && !rel_retransmit) begin
                    if (slot_released[slot]) begin
                        $sformat(text, "slot %0d first-released again", slot);
                        violation(V_REL_TWICE, text);
                    end else begin
                        if (list_unrel_cnt[list] == 0 || list_unrel[list] != slot) begin
                            $sformat(text, "conn %0d class %0d seq %0d released ahead of its list", conn,
                                     rel_class, rel_seq);
                            violation(V_REL_LIST_ORDER, text);
                        end
                        acked_seq = list_next_seq[list] - list_count[list];
                        value = rel_seq - acked_seq;
                        if (value >= list_window[list]) begin
                            $sformat(text, "conn %0d class %0d seq %0d released at window %0d", conn, rel_class,
                                     rel_seq, list_window[list]);
                            violation(V_REL_WINDOW, text);
                        end
                        if (rel_class && !seq_before(rel_seq, conn_limit[conn])) begin
                            $sformat(text, "conn %0d data seq %0d released at credit limit %0d", conn, rel_seq,
                                     conn_limit[conn]);
                            violation(V_REL_CREDIT, text);
                        end
                        other = 2 * conn + !rel_class;
                        if (conn_ordered[conn] && list_unrel_cnt[other] != 0 &&
                            !seq_before(slot_order[slot], slot_order[list_unrel[other]])) begin
                            $sformat(text, "conn %0d order %0d released before order %0d", conn, slot_order[slot],
                                     slot_order[list_unrel[other]]);
                            violation(V_REL_ORDER_INDEX, text);
                        end
                        if (conn_state[conn] != CONN_OPEN) begin
                            $sformat(text, "conn %0d released while in state %0d", conn, conn_state[conn]);
                            violation(V_REL_NOT_OPEN, text);
                        end
                        if (port_down && cycle - port_down_at > DOWN_GRACE) begin
                            $sformat(text, "conn %0d released while the port is down", conn);
                            violation(V_REL_PORT_DOWN, text);
                        end
                        slot_released[slot] = 1'b1;
                        if (list_unrel_cnt[list] != 0 && list_unrel[list] == slot) begin
                            list_unrel[list] = slot_next[slot];
                            list_unrel_cnt[list] = list_unrel_cnt[list] - 1;
                        end
                    end
                end else if (slot_state[slot] == SLOT_LIVE) begin
                    slot_retx[slot] = slot_retx[slot] + 1;
                    slot_retx_gap[slot] = cycle - slot_done_at[slot];
                    if (!slot_released[slot] || slot_busy[slot]) begin
                        $sformat(text, "slot %0d retransmitted while %0s", slot,
                                 slot_busy[slot] ? "BUSY" : "never released");
                        violation(V_RETX_NOT_SENT, text);
                    end else if (slot_nak[slot])
                        slot_nak[slot] = 1'b0;
                    else begin
                        limit_timeout = config_word[`CFG_TIMEOUT] > 31 ? 31 : config_word[`CFG_TIMEOUT];
                        if (limit_timeout == 0) begin
                            $sformat(text, "slot %0d retransmitted with the timeout at 0", slot);
                            violation(V_RETX_TIMEOUT, text);
                        end else if (cycle - slot_done_at[slot] < (limit_timeout - 1) * SWEEP_CYCLES - 16) begin
                            $sformat(text, "slot %0d retransmitted %0d cycles after its send", slot,
                                     cycle - slot_done_at[slot]);
                            violation(V_RETX_TIMEOUT, text);
                        end
                    end
                end
                if (slot_state[slot] == SLOT_LIVE)
                    slot_busy[slot] = 1'b1;
                if (!slot_hold[slot] && !conn_hold[conn])
                    done_push(slot, cycle + 4);
            end

            // probes
            if (probe_valid && probe_ready) begin
                conn = probe_conn;
                probe_conn_log[probe_count % LOG_SIZE] = conn;
                probe_at_log[probe_count % LOG_SIZE]   = cycle;
                probe_count = probe_count + 1;
                if (probe_incarnation != conn_inc[conn] ||
                    (conn_state[conn] == CONN_CLOSED && cycle - conn_closed_at[conn] > 64)) begin
                    $sformat(text, "probe of conn %0d inc %0d in state %0d", conn, probe_incarnation,
                             conn_state[conn]);
                    violation(V_PROBE_FIELDS, text);
                end
                if (probe_before[conn] >= 0 && cycle - probe_before[conn] < PROBE_CYCLES) begin
                    $sformat(text, "conn %0d probed three times in %0d cycles", conn, cycle - probe_before[conn]);
                    violation(V_PROBE_INTERVAL, text);
                end
                if (probe_last[conn] >= 0 && cycle - probe_last[conn] > probe_gap_max[conn])
                    probe_gap_max[conn] = cycle - probe_last[conn];
                probe_before[conn] = probe_last[conn];
                probe_last[conn]   = cycle;
                probes[conn] = probes[conn] + 1;
            end

            // event strobes
            for (count = 0; count < 16; count = count + 1)
                if (ev_counts[count])
                    event_total[count] = event_total[count] + 1;
            if (ev_conn_reset)
                conn_resets = conn_resets + 1;
        end
    end

    // ========================================================================
    // Scenario tasks
    // ========================================================================
    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(negedge clk);
        end
    endtask

    // queue one packet and return its transfer index
    task new_packet;
        input  [7:0] conn_in;
        input        class_in;
        output integer number;
        begin
            @(negedge clk);
            number = newq_tail;
            newq_conn[newq_tail % LOG_SIZE]  = conn_in;
            newq_class[newq_tail % LOG_SIZE] = class_in;
            newq_bad[newq_tail % LOG_SIZE]   = 1'b0;
            newq_tail = newq_tail + 1;
        end
    endtask

    task new_packet_bad;
        input  [7:0] conn_in;
        input        class_in;
        output integer number;
        begin
            @(negedge clk);
            number = newq_tail;
            newq_conn[newq_tail % LOG_SIZE]  = conn_in;
            newq_class[newq_tail % LOG_SIZE] = class_in;
            newq_bad[newq_tail % LOG_SIZE]   = 1'b1;
            newq_tail = newq_tail + 1;
        end
    endtask

    // Transfer numbers equal response numbers while no core reset
    // intervenes, because the queue and the pending log advance together.
    // The wait gives up after 20,000 cycles without a new response.
    task wait_response;
        input integer number;
        integer waited, seen_count;
        begin
            waited = 0;
            seen_count = resp_count;
            while ((newq_head <= number || resp_count <= number) && waited < 20000) begin
                @(negedge clk);
                waited = waited + 1;
                if (resp_count != seen_count) begin
                    seen_count = resp_count;
                    waited = 0;
                end
            end
        end
    endtask

    task wait_all_responses;
        begin
            wait_response(newq_tail - 1);
        end
    endtask

    function accepted;
        input integer number;
        begin
            accepted = resp_count > number && !resp_lost[number % LOG_SIZE] && resp_ok[number % LOG_SIZE];
        end
    endfunction

    function dropped;
        input integer number;
        begin
            dropped = resp_count > number && !resp_lost[number % LOG_SIZE] && !resp_ok[number % LOG_SIZE];
        end
    endfunction

    task control;
        input [1:0]  type_in;
        input        class_in;
        input [7:0]  conn_in;
        input [15:0] value_in;
        input [15:0] inc_in;
        input        bad;
        integer waited;
        begin
            @(negedge clk);
            ctrlq_type[ctrlq_tail % 1024]  = type_in;
            ctrlq_class[ctrlq_tail % 1024] = class_in;
            ctrlq_conn[ctrlq_tail % 1024]  = conn_in;
            ctrlq_value[ctrlq_tail % 1024] = value_in;
            ctrlq_inc[ctrlq_tail % 1024]   = inc_in;
            ctrlq_bad[ctrlq_tail % 1024]   = bad;
            ctrlq_tail = ctrlq_tail + 1;
            waited = 0;
            while (ctrlq_head != ctrlq_tail && waited < 20000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            ctrl_stuck = ctrlq_head != ctrlq_tail;
        end
    endtask

    task ack;
        input        class_in;
        input [7:0]  conn_in;
        input [15:0] value_in;
        begin
            control(2'd1, class_in, conn_in, value_in, conn_inc[conn_in], 1'b0);
        end
    endtask

    task credit;
        input [7:0]  conn_in;
        input [15:0] value_in;
        begin
            control(2'd2, 1'b1, conn_in, value_in, conn_inc[conn_in], 1'b0);
        end
    endtask

    task nak;
        input        class_in;
        input [7:0]  conn_in;
        input [15:0] value_in;
        begin
            control(2'd3, class_in, conn_in, value_in, conn_inc[conn_in], 1'b0);
        end
    endtask

    // command in one cycle; result 3 means no answer
    task issue;
        input [1:0]  op;
        input [7:0]  conn_in;
        input [15:0] inc_in;
        input        ordered;
        input [12:0] quota;
        input [15:0] req_window;
        input [15:0] data_window;
        output [1:0] result;
        integer waited;
        begin
            @(negedge clk);
            command = {op, ordered, conn_in, inc_in, quota, req_window, data_window};
            cmd_valid_tmr = 3'b111;
            cmd_answered = 1'b0;
            cmd_in_flight = 1'b1;
            @(negedge clk);
            cmd_valid_tmr = 3'b000;
            waited = 0;
            while (!cmd_answered && waited < 60000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            result = cmd_answered ? cmd_result : 2'd3;
            cmd_in_flight = 1'b0;
        end
    endtask

    // open, repeating while busy; OPEN as well when go_open is set
    task open_conn;
        input [7:0]  conn_in;
        input [15:0] inc_in;
        input        ordered;
        input [12:0] quota;
        input [15:0] req_window;
        input [15:0] data_window;
        input        go_open;
        output [1:0] result;
        integer tries;
        begin
            tries = 0;
            result = 2'd2;
            while (result == 2'd2 && tries < 200) begin
                if (tries != 0)
                    idle(256);
                issue(2'd1, conn_in, inc_in, ordered, quota, req_window, data_window, result);
                tries = tries + 1;
            end
            if (go_open && result == 2'd0)
                control(2'd1, 1'b0, conn_in, 16'd0, inc_in, 1'b0);
        end
    endtask

    task close_conn;
        input  [7:0] conn_in;
        output [1:0] result;
        begin
            issue(2'd2, conn_in, 16'd0, 1'b0, 13'd0, 16'd0, 16'd0, result);
        end
    endtask

    task close_all;
        reg [1:0] result;
        integer   number;
        begin
            for (number = 0; number < 256; number = number + 1)
                if (conn_state[number] != CONN_CLOSED)
                    close_conn(number, result);
        end
    endtask

    // first log position at or after from holding slot and retx, or -1
    function integer find_release;
        input integer from;
        input [11:0]  slot_in;
        input         retx;
        integer       number;
        begin
            find_release = -1;
            for (number = rel_count - 1; number >= from; number = number - 1)
                if (rel_slot_log[number % LOG_SIZE] == slot_in && rel_retx_log[number % LOG_SIZE] == retx)
                    find_release = number;
        end
    endfunction

    // wait until a connection has made a total of wanted first releases
    task wait_first_releases;
        input [7:0]   conn_in;
        input integer wanted;
        input integer cycles;
        integer waited;
        begin
            waited = 0;
            while (first_releases[conn_in] < wanted && waited < cycles) begin
                @(negedge clk);
                waited = waited + 1;
            end
        end
    endtask

    task wait_release_of;
        input  integer from;
        input  [11:0]  slot_in;
        input          retx;
        input  integer cycles;
        output integer position;
        integer waited;
        begin
            waited = 0;
            position = find_release(from, slot_in, retx);
            while (position < 0 && waited < cycles) begin
                repeat (16) @(negedge clk);
                waited = waited + 16;
                position = find_release(from, slot_in, retx);
            end
        end
    endtask

    task set_config;
        input [5:0]  timeout;
        input [15:0] interval;
        input [3:0]  retry;
        begin
            @(negedge clk);
            config_word[`CFG_TIMEOUT] = timeout;
            config_word[`CFG_PROBE]   = interval;
            config_word[`CFG_RETRY]   = retry;
        end
    endtask

    task set_port_down;
        input down;
        begin
            @(negedge clk);
            port_down_tmr = {3{down}};
            port_down = down;
            probe_ready = !down;    // no PROBE grant from the datapath while down
            port_down_at = cycle;
        end
    endtask

    task give_done;
        input [11:0] slot_in;
        begin
            @(negedge clk);
            slot_hold[slot_in] = 1'b0;
            done_push(slot_in, cycle);
        end
    endtask

    // Release the core reset on a falling edge with an open command placed
    // in the first cycle out of reset, and wait for its answer.
    task release_with_open;
        input  [7:0]  conn_in;
        input  [15:0] inc_in;
        output [1:0]  result;
        integer waited;
        begin
            rst = 3'b000;
            release_at = cycle;
            command = {2'd1, 1'b0, conn_in, inc_in, 13'd8, 16'd4, 16'd4};
            cmd_valid_tmr = 3'b111;
            cmd_answered = 1'b0;
            cmd_in_flight = 1'b1;
            @(negedge clk);
            cmd_valid_tmr = 3'b000;
            waited = 0;
            while (!cmd_answered && waited < 60000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            result = cmd_answered ? cmd_result : 2'd3;
            cmd_in_flight = 1'b0;
        end
    endtask

    // queue a packet without waiting for a clock edge
    task queue_packet;
        input [7:0] conn_in;
        input       class_in;
        begin
            newq_conn[newq_tail % LOG_SIZE]  = conn_in;
            newq_class[newq_tail % LOG_SIZE] = class_in;
            newq_bad[newq_tail % LOG_SIZE]   = 1'b0;
            newq_tail = newq_tail + 1;
        end
    endtask

    function integer accepted_between;
        input integer from;
        input integer to;
        input [7:0]   conn_in;
        integer       number;
        begin
            accepted_between = 0;
            for (number = from; number < to; number = number + 1)
                if (pend_conn[number % LOG_SIZE] == conn_in && accepted(number))
                    accepted_between = accepted_between + 1;
        end
    endfunction

    function integer violations_total;
        input dummy;
        integer which;
        begin
            violations_total = 0;
            for (which = 0; which < V_KINDS; which = which + 1)
                violations_total = violations_total + violations[which];
        end
    endfunction

    // Command answered within a bound. A later answer still reaches the
    // model, so the command fields are left in place until finish_command.
    task issue_within;
        input  [1:0]   op;
        input  [7:0]   conn_in;
        input  [15:0]  inc_in;
        input  [12:0]  quota;
        input  [15:0]  req_window;
        input  [15:0]  data_window;
        output [1:0]   result;
        output integer took;
        begin
            @(negedge clk);
            command = {op, 1'b0, conn_in, inc_in, quota, req_window, data_window};
            cmd_valid_tmr = 3'b111;
            cmd_answered = 1'b0;
            cmd_in_flight = 1'b1;
            @(negedge clk);
            cmd_valid_tmr = 3'b000;
            took = 1;
            while (!cmd_answered && took < EVENT_WAIT) begin
                @(negedge clk);
                took = took + 1;
            end
            result = cmd_answered ? cmd_result : 2'd3;
        end
    endtask

    task finish_command;
        integer waited;
        begin
            waited = 0;
            while (!cmd_answered && waited < 60000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            cmd_in_flight = 1'b0;
        end
    endtask

    // Four packets and a configure on an OPEN connection with credit while
    // the port is down. All must be answered within the longest wait of a
    // command, and nothing may be released.
    reg  [8*48-1:0] check_name;
    integer         down_first, down_last, down_start, down_rel, down_took, down_base;
    reg  [1:0]      down_result;

    task down_traffic;
        input [7:0]      conn_in;
        input [8*32-1:0] prefix;
        integer          taken_here, packet;
        begin
            down_rel  = rel_count;
            down_base = first_releases[conn_in];
            @(negedge clk);
            down_start = cycle;
            down_first = newq_tail;
            for (packet = 0; packet < 4; packet = packet + 1)
                queue_packet(conn_in, 1'b1);
            down_last = newq_tail;
            issue_within(2'd3, conn_in, 16'd0, 13'd4095, 16'd4095, 16'd4095, down_result, down_took);
            while (resp_count < down_last && cycle - down_start < EVENT_WAIT)
                @(negedge clk);
            taken_here = accepted_between(down_first, down_last, conn_in);
            $display("%0s: %0d of 4 packets accepted in %0d cycles, configure %0s after %0d cycles", prefix,
                     taken_here, cycle - down_start, down_result == 2'd3 ? "unanswered" : "answered", down_took);
            $sformat(check_name, "%0s_accepts", prefix);
            check(taken_here == 4, check_name);
            $sformat(check_name, "%0s_command_answered", prefix);
            check(down_result == 2'd0, check_name);
            idle(QUIET);
            $sformat(check_name, "%0s_releases_nothing", prefix);
            check(rel_count == down_rel, check_name);
        end
    endtask

    // after the port returns, the packets of down_traffic go out on a CREDIT
    task down_recover;
        input [7:0]      conn_in;
        input [8*32-1:0] prefix;
        begin
            finish_command;
            wait_response(down_last - 1);
            credit(conn_in, 16'd64);
            wait_first_releases(conn_in, down_base + 4, EVENT_WAIT);
            $sformat(check_name, "%0s_released_when_up", prefix);
            check(first_releases[conn_in] == down_base + 4, check_name);
        end
    endtask

    // any send of a slot, first or again, from a log position on
    task wait_any_release_of;
        input  integer from;
        input  [11:0]  slot_in;
        input  integer cycles;
        output integer position;
        integer waited;
        begin
            waited = 0;
            position = find_release(from, slot_in, 1'b0);
            if (position < 0)
                position = find_release(from, slot_in, 1'b1);
            while (position < 0 && waited < cycles) begin
                repeat (16) @(negedge clk);
                waited = waited + 16;
                position = find_release(from, slot_in, 1'b0);
                if (position < 0)
                    position = find_release(from, slot_in, 1'b1);
            end
        end
    endtask

    // ========================================================================
    // Scenario
    // ========================================================================
    reg  [1:0]  result, second;
    integer     first, last, base, events, events_b, position, waited, start;
    integer     round, gap, gap_min, gap_max, found, duplicates, taken, held, before_reset;
    integer     n0, n1, n2, n3, n4, sentinel_at, opened_at, events_c, fill_at, fill_first, fill_last;
    reg  [11:0] slot_a, slot_b, lost_slot, acked_slot;
    reg         seen [0:4095];
    reg         flag;
    integer     probed_at, probed_before, probed_conn, burst, burst_size, burst_start, burst_gap;
    integer     burst_length, spacing_min, spacing_max, complete_bursts, broken_bursts, probe_group;
    reg         in_burst [0:255];
    integer     probes_in_window   [0:255];
    integer     probe_in_window_at [0:255];
    integer     fewest_at_zero, zero_gap;

    initial begin
        config_word = {6'd0, 16'd0, 4'd2};
        config_word[`CFG_PROBE] = PROBE_UNITS;

        // ====================================================================
        // Power-up reset with transfers waiting
        // ====================================================================
        queue_packet(8'd3, 1'b0);
        ctrlq_type[0] = 2'd1; ctrlq_class[0] = 1'b0; ctrlq_conn[0] = 8'd3;
        ctrlq_value[0] = 16'd0; ctrlq_inc[0] = 16'd7; ctrlq_bad[0] = 1'b0;
        ctrlq_tail = 1;
        idle(24);
        check(newq_head == 0 && ctrlq_head == 0, "reset_takes_no_transfer");

        // release, with a command in the first cycle out of reset
        @(negedge clk);
        release_with_open(8'd5, 16'd5, result);
        check(result == 2'd0 || result == 2'd2, "reset_first_cycle_command_answered");
        if (result == 2'd2)
            open_conn(8'd5, 16'd5, 1'b0, 13'd8, 16'd4, 16'd4, 1'b0, result);
        check(result == 2'd0, "reset_open_after_rebuild");

        wait_response(0);
        waited = 0;
        while (ctrlq_head == 0 && waited < 60000) begin
            @(negedge clk);
            waited = waited + 1;
        end
        check(newq_head == 1 && pend_at[0] - release_at >= REBUILD_MIN, "reset_new_not_ready_until_rebuilt");
        check(ctrlq_head == 1 && ctrl_last_at - release_at >= REBUILD_MIN, "reset_ctrl_not_ready_until_rebuilt");
        check(dropped(0) && event_total[`EV_DROP_CLOSED] >= 1, "reset_first_access_dropped_closed");
        $display("rebuild: new packet taken %0d cycles, control record %0d cycles after reset",
                 pend_at[0] - release_at, ctrl_last_at - release_at);

        // a SENT entry that must never time out while the timeout is 0
        open_conn(8'd6, 16'h0060, 1'b0, 13'd4, 16'd4, 16'd4, 1'b1, result);
        credit(8'd6, 16'd1);
        new_packet(8'd6, 1'b1, n0);
        wait_first_releases(8'd6, 1, 2000);
        sentinel_at = cycle;

        // ====================================================================
        // Open, configure and incarnation
        // ====================================================================
        $display("commands from cycle %0d", cycle);
        events = event_total[`EV_CMD_REJECT];
        issue(2'd1, 8'd20, 16'h1234, 1'b0, 13'd4, 16'd2, 16'd2, result);
        check(result == 2'd0, "open_closed_ok");
        issue(2'd1, 8'd20, 16'h1235, 1'b0, 13'd4, 16'd2, 16'd2, result);
        check(result == 2'd1, "open_not_closed_rejected");
        idle(20);
        check(event_total[`EV_CMD_REJECT] == events + (result == 2'd1), "rejected_command_counted");

        issue(2'd1, 8'd21, 16'h21, 1'b0, 13'd0, 16'd2, 16'd2, result);
        check(result == 2'd1, "open_quota_0_rejected");
        issue(2'd1, 8'd22, 16'h22, 1'b0, 13'd4096, 16'd2, 16'd2, result);
        check(result == 2'd1, "open_quota_4096_rejected");
        issue(2'd1, 8'd23, 16'h23, 1'b0, 13'd4, 16'd0, 16'd2, result);
        check(result == 2'd1, "open_request_window_0_rejected");
        issue(2'd1, 8'd24, 16'h24, 1'b0, 13'd4, 16'd4096, 16'd2, result);
        check(result == 2'd1, "open_request_window_4096_rejected");
        issue(2'd1, 8'd25, 16'h25, 1'b0, 13'd4, 16'd2, 16'd0, result);
        check(result == 2'd1, "open_data_window_0_rejected");
        issue(2'd1, 8'd26, 16'h26, 1'b0, 13'd4, 16'd2, 16'd4096, result);
        check(result == 2'd1, "open_data_window_4096_rejected");
        issue(2'd3, 8'd27, 16'h27, 1'b0, 13'd4, 16'd2, 16'd2, result);
        check(result == 2'd1, "configure_closed_rejected");
        for (n0 = 21; n0 < 27; n0 = n0 + 1)
            if (conn_state[n0] != CONN_CLOSED)
                close_conn(n0, result);

        // OPENING accepts and holds
        base = first_releases[20];
        new_packet(8'd20, 1'b0, n0);
        new_packet(8'd20, 1'b0, n1);
        wait_all_responses;
        check(accepted(n0) && accepted(n1) && resp_seq_log[n0] == 16'd0 && resp_seq_log[n1] == 16'd1 &&
              resp_order_log[n1] == 16'd1 && resp_inc_log[n1] == 16'h1234, "opening_accepts");
        idle(QUIET);
        check(first_releases[20] == base, "opening_releases_nothing");

        // stale incarnation leaves it OPENING
        events = event_total[`EV_CTRL_STALE];
        control(2'd2, 1'b1, 8'd20, 16'd8, 16'h9999, 1'b0);
        control(2'd1, 1'b0, 8'd20, 16'd0, 16'h1233, 1'b0);
        idle(QUIET);
        check(first_releases[20] == base, "stale_incarnation_does_not_open");
        check(event_total[`EV_CTRL_STALE] == events + 2, "stale_incarnation_counted");

        // matching incarnation opens it
        ack(1'b0, 8'd20, 16'd0);
        wait_first_releases(8'd20, base + 2, 3000);
        check(first_releases[20] == base + 2, "matching_record_opens");

        // stale incarnation on an OPEN connection
        base = first_releases[20];
        new_packet(8'd20, 1'b1, n0);
        wait_response(n0);
        control(2'd2, 1'b1, 8'd20, 16'd4, 16'h1236, 1'b0);
        idle(QUIET);
        check(accepted(n0) && first_releases[20] == base, "stale_incarnation_no_effect_when_open");
        credit(8'd20, 16'd4);
        wait_first_releases(8'd20, base + 1, 3000);
        check(first_releases[20] == base + 1, "own_incarnation_credit_applies");

        // configure keeps sequence and incarnation
        open_conn(8'd28, 16'h0280, 1'b0, 13'd2, 16'd1, 16'd1, 1'b1, result);
        credit(8'd28, 16'd16);
        base = first_releases[28];
        events = event_total[`EV_DROP_QUOTA];
        new_packet(8'd28, 1'b1, n0);
        new_packet(8'd28, 1'b1, n1);
        new_packet(8'd28, 1'b1, n2);
        wait_all_responses;
        idle(20);
        check(accepted(n0) && accepted(n1) && dropped(n2), "quota_drop");
        check(event_total[`EV_DROP_QUOTA] == events + 1, "quota_drop_counted");
        wait_first_releases(8'd28, base + 1, 2000);
        idle(500);
        check(first_releases[28] == base + 1, "window_holds_second_packet");
        issue(2'd3, 8'd28, 16'h0BAD, 1'b1, 13'd4, 16'd4, 16'd4, result);
        check(result == 2'd0, "configure_open_ok");
        new_packet(8'd28, 1'b1, n3);
        wait_response(n3);
        check(accepted(n3), "configure_raises_quota");
        check(accepted(n3) && resp_seq_log[n3] == 16'd2 && resp_order_log[n3] == 16'd2,
              "configure_keeps_sequence");
        check(accepted(n3) && resp_inc_log[n3] == 16'h0280, "configure_keeps_incarnation");
        wait_first_releases(8'd28, base + 3, 3000);
        check(first_releases[28] == base + 3, "configure_raises_window");

        // ====================================================================
        // Parity, window, credit, release order
        // ====================================================================
        $display("admission from cycle %0d", cycle);
        open_conn(8'd30, 16'h0300, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        events = event_total[`EV_DROP_PARITY];
        new_packet_bad(8'd30, 1'b0, n0);
        wait_response(n0);
        idle(20);
        check(dropped(n0), "new_bad_parity_dropped");
        check(event_total[`EV_DROP_PARITY] == events + 1, "new_bad_parity_counted");
        base = first_releases[30];
        new_packet(8'd30, 1'b1, n1);
        wait_response(n1);
        events = event_total[`EV_CTRL_PARITY];
        control(2'd2, 1'b1, 8'd30, 16'd4, 16'h0300, 1'b1);
        idle(QUIET);
        check(event_total[`EV_CTRL_PARITY] == events + 1, "ctrl_bad_parity_counted");
        check(first_releases[30] == base, "ctrl_bad_parity_no_effect");

        // request window
        open_conn(8'd31, 16'h0310, 1'b0, 13'd8, 16'd2, 16'd2, 1'b1, result);
        base = first_releases[31];
        for (n0 = 0; n0 < 4; n0 = n0 + 1)
            new_packet(8'd31, 1'b0, n1);
        wait_all_responses;
        wait_first_releases(8'd31, base + 2, 2000);
        idle(QUIET);
        check(first_releases[31] == base + 2, "request_window_holds");
        ack(1'b0, 8'd31, 16'd1);
        wait_first_releases(8'd31, base + 3, 2000);
        idle(500);
        check(first_releases[31] == base + 3, "ack_slides_window_by_one");

        // credit limit
        open_conn(8'd32, 16'h0320, 1'b0, 13'd8, 16'd8, 16'd8, 1'b1, result);
        base = first_releases[32];
        for (n0 = 0; n0 < 5; n0 = n0 + 1)
            new_packet(8'd32, 1'b1, n1);
        wait_all_responses;
        idle(QUIET);
        check(first_releases[32] == base, "no_credit_no_release");
        credit(8'd32, 16'd3);
        wait_first_releases(8'd32, base + 3, 2000);
        idle(500);
        check(first_releases[32] == base + 3, "credit_admits_up_to_limit");
        events = event_total[`EV_CREDIT_STALE];
        credit(8'd32, 16'd2);
        idle(100);
        check(event_total[`EV_CREDIT_STALE] == events + 1, "credit_behind_counted_stale");
        credit(8'd32, 16'd2);
        idle(100);
        check(event_total[`EV_CREDIT_STALE] == events + 2, "credit_limit_never_moves_back");
        credit(8'd32, 16'd3);
        idle(100);
        check(event_total[`EV_CREDIT_STALE] == events + 2, "credit_equal_not_counted");
        credit(8'd32, 16'd5);
        wait_first_releases(8'd32, base + 5, 2000);
        check(first_releases[32] == base + 5, "credit_forward_releases");

        // ordered release across classes
        open_conn(8'd33, 16'h0330, 1'b1, 13'd8, 16'd4, 16'd4, 1'b1, result);
        base = first_releases[33];
        new_packet(8'd33, 1'b1, n0);
        new_packet(8'd33, 1'b0, n1);
        new_packet(8'd33, 1'b1, n2);
        new_packet(8'd33, 1'b0, n3);
        wait_all_responses;
        idle(QUIET);
        check(first_releases[33] == base, "ordered_request_waits_for_earlier_data");
        events = event_total[`EV_CTRL_IGNORED];
        ack(1'b0, 8'd33, 16'd1);
        idle(200);
        check(event_total[`EV_CTRL_IGNORED] == events + 1, "ack_beyond_frontier_counted");
        first = rel_count;
        credit(8'd33, 16'd2);
        wait_first_releases(8'd33, base + 4, 3000);
        check(find_release(first, resp_slot_log[n1], 1'b0) >= 0, "ack_beyond_frontier_ignored");
        flag = first_releases[33] == base + 4;
        if (flag) begin
            n4 = 0;
            for (position = first; position < rel_count; position = position + 1)
                if (rel_conn_log[position % LOG_SIZE] == 8'd33) begin
                    if (n4 == 0) flag = flag && rel_slot_log[position % LOG_SIZE] == resp_slot_log[n0];
                    if (n4 == 1) flag = flag && rel_slot_log[position % LOG_SIZE] == resp_slot_log[n1];
                    if (n4 == 2) flag = flag && rel_slot_log[position % LOG_SIZE] == resp_slot_log[n2];
                    if (n4 == 3) flag = flag && rel_slot_log[position % LOG_SIZE] == resp_slot_log[n3];
                    n4 = n4 + 1;
                end
        end
        check(flag, "ordered_release_follows_order_index");

        // unordered: requests pass waiting data
        open_conn(8'd34, 16'h0340, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        base = first_releases[34];
        first = rel_count;
        new_packet(8'd34, 1'b1, n0);
        new_packet(8'd34, 1'b0, n1);
        new_packet(8'd34, 1'b0, n2);
        wait_all_responses;
        wait_first_releases(8'd34, base + 2, 2000);
        idle(300);
        check(first_releases[34] == base + 2 && find_release(first, resp_slot_log[n0], 1'b0) < 0,
              "unordered_requests_pass_waiting_data");

        // port down
        open_conn(8'd35, 16'h0350, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        credit(8'd35, 16'd4);
        set_port_down(1'b1);
        idle(50);
        base = first_releases[35];
        new_packet(8'd35, 1'b1, n0);
        new_packet(8'd35, 1'b0, n1);
        wait_all_responses;
        check(accepted(n0) && accepted(n1), "port_down_accepts");
        idle(QUIET);
        check(first_releases[35] == base, "port_down_releases_nothing");
        set_port_down(1'b0);
        credit(8'd35, 16'd5);
        wait_first_releases(8'd35, base + 2, 3000);
        check(first_releases[35] == base + 2, "port_up_releases_waiting");

        // ====================================================================
        // Acknowledgement and negative acknowledgement
        // ====================================================================
        $display("acknowledgement from cycle %0d", cycle);
        open_conn(8'd36, 16'h0360, 1'b0, 13'd3, 16'd4, 16'd4, 1'b1, result);
        credit(8'd36, 16'd8);
        base = first_releases[36];
        for (n0 = 0; n0 < 3; n0 = n0 + 1)
            new_packet(8'd36, 1'b1, n1);
        wait_first_releases(8'd36, base + 3, 2000);
        idle(100);
        ack(1'b1, 8'd36, 16'd2);
        idle(200);
        new_packet(8'd36, 1'b1, n0);
        new_packet(8'd36, 1'b1, n1);
        new_packet(8'd36, 1'b1, n2);
        wait_all_responses;
        check(accepted(n0) && accepted(n1) && dropped(n2), "ack_frees_from_head");

        // one class never frees the other
        open_conn(8'd37, 16'h0370, 1'b0, 13'd2, 16'd4, 16'd4, 1'b1, result);
        credit(8'd37, 16'd4);
        base = first_releases[37];
        new_packet(8'd37, 1'b0, n0);
        new_packet(8'd37, 1'b1, n1);
        wait_first_releases(8'd37, base + 2, 2000);
        idle(100);
        slot_a = resp_slot_log[n1];
        ack(1'b0, 8'd37, 16'd1);
        idle(200);
        new_packet(8'd37, 1'b1, n2);
        new_packet(8'd37, 1'b1, n3);
        wait_all_responses;
        check(accepted(n2) && dropped(n3), "ack_frees_only_its_class");
        wait_first_releases(8'd37, base + 3, 2000);
        idle(100);

        // NAK of a SENT entry
        base = retransmits[37];
        first = rel_count;
        nak(1'b1, 8'd37, 16'd0);
        wait_release_of(first, slot_a, 1'b1, 3000, position);
        check(position >= 0, "nak_sent_entry_retransmitted");
        check(position >= 0 && rel_seq_log[position % LOG_SIZE] == 16'd0 &&
              rel_class_log[position % LOG_SIZE] == 1'b1, "nak_retransmission_fields");
        idle(100);

        // NAK outside acked..frontier
        base = retransmits[37];
        events = event_total[`EV_CTRL_IGNORED];
        nak(1'b1, 8'd37, 16'd5);
        idle(QUIET);
        check(retransmits[37] == base && event_total[`EV_CTRL_IGNORED] == events + 1, "nak_outside_range_ignored");

        // ACKED_BUSY leaves the quota, keeps the slot
        open_conn(8'd38, 16'h0380, 1'b0, 13'd2, 16'd4, 16'd4, 1'b1, result);
        credit(8'd38, 16'd4);
        conn_hold[38] = 1'b1;
        base = first_releases[38];
        new_packet(8'd38, 1'b1, n0);
        new_packet(8'd38, 1'b1, n1);
        wait_first_releases(8'd38, base + 2, 2000);
        idle(100);
        base = retransmits[38];
        nak(1'b1, 8'd38, 16'd0);
        idle(QUIET);
        check(retransmits[38] == base, "nak_busy_entry_ignored");
        ack(1'b1, 8'd38, 16'd2);
        idle(200);
        first = rel_count;
        new_packet(8'd38, 1'b1, n2);
        wait_response(n2);
        check(accepted(n2), "acked_busy_not_counted_in_quota");
        check(!accepted(n2) || (resp_slot_log[n2] != resp_slot_log[n0] && resp_slot_log[n2] != resp_slot_log[n1]),
              "acked_busy_slot_not_reused");
        idle(100);
        conn_hold[38] = 1'b0;
        give_done(resp_slot_log[n0]);
        give_done(resp_slot_log[n1]);
        if (accepted(n2) && find_release(first, resp_slot_log[n2], 1'b0) >= 0)
            give_done(resp_slot_log[n2]);
        idle(100);

        // ====================================================================
        // One connection without credit beside running ones
        // ====================================================================
        $display("starved connection from cycle %0d", cycle);
        open_conn(8'd40, 16'h0400, 1'b0, 13'd8, 16'd16, 16'd16, 1'b1, result);
        open_conn(8'd41, 16'h0410, 1'b0, 13'd64, 16'd64, 16'd64, 1'b1, result);
        open_conn(8'd42, 16'h0420, 1'b0, 13'd64, 16'd64, 16'd64, 1'b1, result);
        credit(8'd41, 16'd200);
        credit(8'd42, 16'd200);
        n1 = first_releases[41];
        n2 = first_releases[42];
        base = first_releases[40];
        events = event_total[`EV_DROP_QUOTA];
        @(negedge clk);
        first = newq_tail;
        for (n0 = 0; n0 < 90; n0 = n0 + 1)
            queue_packet(8'd40 + n0 % 3, 1'b1);
        last = newq_tail;
        wait_all_responses;
        waited = 0;
        while ((first_releases[41] < n1 + 30 || first_releases[42] < n2 + 30) && waited < 5000) begin
            @(negedge clk);
            waited = waited + 1;
        end
        check(first_releases[41] == n1 + 30 && first_releases[42] == n2 + 30,
              "others_released_beside_starved_connection");
        check(first_releases[40] == base, "starved_connection_releases_nothing");
        check(accepted_between(first, last, 8'd40) == 8 && event_total[`EV_DROP_QUOTA] == events + 22,
              "starved_connection_drops_at_quota");

        // ====================================================================
        // Back-to-back events on one connection
        // ====================================================================
        $display("back-to-back from cycle %0d", cycle);
        open_conn(8'd43, 16'h0430, 1'b1, 13'd256, 16'd64, 16'd64, 1'b1, result);
        credit(8'd43, 16'd1000);
        base = first_releases[43];
        acker_base = 8'd43;
        acker_conns = 1;
        acker_on = 1'b1;
        @(negedge clk);
        first = newq_tail;
        for (n0 = 0; n0 < 96; n0 = n0 + 1)
            queue_packet(8'd43, (n0 % 3) == 1);
        last = newq_tail;
        wait_all_responses;
        start = pend_at[first % LOG_SIZE];
        wait_first_releases(8'd43, base + 96, 20000);
        acker_on = 1'b0;
        idle(200);
        n1 = 0;
        n2 = 0;
        flag = 1'b1;
        for (n0 = first; n0 < last; n0 = n0 + 1) begin
            flag = flag && accepted(n0) && resp_order_log[n0 % LOG_SIZE] == n0 - first;
            if ((n0 - first) % 3 == 1) begin
                flag = flag && resp_seq_log[n0 % LOG_SIZE] == n1;
                n1 = n1 + 1;
            end else begin
                flag = flag && resp_seq_log[n0 % LOG_SIZE] == n2;
                n2 = n2 + 1;
            end
        end
        check(accepted_between(first, last, 8'd43) == 96, "back_to_back_all_accepted");
        check(flag, "back_to_back_sequence_numbers");
        check(first_releases[43] == base + 96, "back_to_back_all_released");
        $display("back-to-back: 96 packets taken in %0d cycles", pend_at[(last - 1) % LOG_SIZE] - start + 1);

        // ====================================================================
        // Close
        // ====================================================================
        $display("close from cycle %0d", cycle);
        open_conn(8'd44, 16'h0440, 1'b0, 13'd1000, 16'd1, 16'd1, 1'b1, result);
        conn_hold[44] = 1'b1;
        base = first_releases[44];
        new_packet(8'd44, 1'b0, n0);
        wait_first_releases(8'd44, base + 1, 2000);
        slot_a = resp_slot_log[n0];
        @(negedge clk);
        first = newq_tail;
        for (n1 = 0; n1 < 200; n1 = n1 + 1)
            queue_packet(8'd44, 1'b1);
        last = newq_tail;
        wait_all_responses;
        check(accepted_between(first, last, 8'd44) == 200, "close_setup_accepted");
        close_conn(8'd44, result);
        check(result == 2'd0, "close_open_ok");
        new_packet(8'd44, 1'b1, n1);
        wait_response(n1);
        check(dropped(n1), "closed_connection_drops");
        issue(2'd1, 8'd44, 16'h0441, 1'b0, 13'd8, 16'd4, 16'd4, second);
        check(second == 2'd2, "open_during_freeing_busy");
        idle(500);
        conn_hold[44] = 1'b0;
        give_done(slot_a);
        if (second != 2'd0)
            open_conn(8'd44, 16'h0441, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        check(result == 2'd0 || second == 2'd0, "open_after_freeing_ok");
        new_packet(8'd44, 1'b0, n2);
        wait_response(n2);
        check(accepted(n2) && resp_seq_log[n2] == 16'd0 && resp_order_log[n2] == 16'd0 &&
              resp_inc_log[n2] == 16'h0441, "reopen_restarts_sequence");
        close_conn(8'd44, result);
        close_conn(8'd44, result);
        check(result == 2'd1, "close_closed_rejected");

        // ====================================================================
        // Uncorrectable SDRAM read
        // ====================================================================
        $display("read error from cycle %0d", cycle);
        if (cycle - sentinel_at < 3 * SWEEP_CYCLES)
            idle(3 * SWEEP_CYCLES - (cycle - sentinel_at));
        check(retransmits[6] == 0, "timeout_zero_disables_retransmission");
        open_conn(8'd70, 16'h0700, 1'b0, 13'd4, 16'd4, 16'd4, 1'b1, result);
        open_conn(8'd71, 16'h0710, 1'b0, 13'd4, 16'd4, 16'd4, 1'b1, result);
        credit(8'd70, 16'd4);
        credit(8'd71, 16'd4);
        base = first_releases[70];
        new_packet(8'd70, 1'b1, n0);
        wait_first_releases(8'd70, base + 1, 2000);
        idle(50);
        events = conn_resets;
        @(negedge clk);
        rd_error_valid = 1'b1;
        rd_error_slot  = resp_slot_log[n0];
        @(negedge clk);
        rd_error_valid = 1'b0;
        waited = 0;
        while (conn_resets == events && waited < 40000) begin
            @(negedge clk);
            waited = waited + 1;
        end
        check(conn_resets == events + 1, "read_error_resets_connection");
        model_close(8'd70);
        idle(100);
        new_packet(8'd70, 1'b1, n1);
        base = first_releases[71];
        new_packet(8'd71, 1'b1, n2);
        wait_all_responses;
        wait_first_releases(8'd71, base + 1, 2000);
        check(dropped(n1), "read_error_connection_closed");
        check(accepted(n2) && first_releases[71] == base + 1, "read_error_leaves_other_connections");
        open_conn(8'd70, 16'h0701, 1'b0, 13'd4, 16'd4, 16'd4, 1'b1, result);
        check(result == 2'd0, "read_error_connection_reopens");

        // ====================================================================
        // Probe interval length
        // ====================================================================
        // Every third connection is left OPENING and the tick is held high,
        // so a table pass is far shorter than the interval. Each interval
        // then starts a burst of one PROBE per connection of the group.
        $display("probe interval length from cycle %0d", cycle);
        close_all;
        set_config(6'd0, PROBE_LONG_UNITS, 4'd2);
        scrub_continuous = 1'b1;
        first = probe_count;
        probe_group = 0;
        for (n0 = 0; n0 < 256; n0 = n0 + PROBE_SPREAD) begin
            open_conn(n0, 16'h0900 + n0, 1'b0, 13'd4, 16'd4, 16'd4, 1'b0, result);
            probe_group = probe_group + 1;
        end
        idle(4 * PROBE_LONG_CYCLES + PROBE_LONG_CYCLES / 4);
        last = probe_count;

        // bursts split at silences of a quarter interval
        burst = -1;
        burst_size = 0;
        burst_start = 0;
        burst_gap = 0;
        burst_length = 0;
        spacing_min = 1 << 30;
        spacing_max = 0;
        complete_bursts = 0;
        broken_bursts = 0;
        probed_before = 0;
        for (position = first; position < last; position = position + 1) begin
            probed_at = probe_at_log[position % LOG_SIZE];
            probed_conn = probe_conn_log[position % LOG_SIZE];

            // The first burst holds the PROBEs of the opens and is skipped.
            if (position == first || probed_at - probed_before > PROBE_LONG_CYCLES / 4) begin
                if (burst >= 1) begin
                    if (burst_size == probe_group)
                        complete_bursts = complete_bursts + 1;
                    else
                        broken_bursts = broken_bursts + 1;
                    if (probed_at - burst_start < spacing_min) spacing_min = probed_at - burst_start;
                    if (probed_at - burst_start > spacing_max) spacing_max = probed_at - burst_start;
                end
                burst = burst + 1;
                burst_size = 0;
                burst_start = probed_at;
                for (n0 = 0; n0 < 256; n0 = n0 + 1)
                    in_burst[n0] = 1'b0;
            end else if (burst >= 1) begin
                if (probed_at - probed_before > burst_gap) burst_gap = probed_at - probed_before;
                if (probed_at - burst_start > burst_length) burst_length = probed_at - burst_start;
            end

            // a repeat or a connection outside the group spoils the count
            if (probed_conn % PROBE_SPREAD == 0 && !in_burst[probed_conn])
                burst_size = burst_size + 1;
            else
                burst_size = burst_size + 256;
            in_burst[probed_conn] = 1'b1;
            probed_before = probed_at;
        end
        $display("probe interval: %0d bursts of up to %0d cycles, starts %0d to %0d cycles apart for %0d, largest gap %0d",
                 burst + 1, burst_length, spacing_min, spacing_max, PROBE_LONG_CYCLES, burst_gap);

        // A burst starts in the first slot of a group connection in its
        // interval, so less than one gap late. Starts one unit off move by
        // 256 cycles, which the bounds catch while the gap is below 128.
        check(burst >= 3 && burst_gap > 0 && burst_gap < 128, "probe_interval_resolved_to_half_a_unit");
        check(complete_bursts >= 2 && broken_bursts == 0, "probe_once_per_connection_per_interval");
        check(burst >= 3 && spacing_min >= PROBE_LONG_CYCLES - burst_gap, "probe_interval_not_shorter_than_set");
        check(burst >= 3 && spacing_max <= PROBE_LONG_CYCLES + burst_gap, "probe_interval_not_longer_than_set");

        // A register of 0 acts as 1. Only a count taken as 32 units or more
        // is caught, because every scrub slot sends a PROBE while the
        // interval is shorter than a pass.
        set_config(6'd0, 16'd0, 4'd2);
        first = probe_count;
        idle(2 * PROBE_LONG_CYCLES);
        scrub_continuous = 1'b0;
        for (n0 = 0; n0 < 256; n0 = n0 + 1) begin
            probes_in_window[n0] = 0;
            probe_in_window_at[n0] = -1;
        end
        zero_gap = 0;
        for (position = first; position < probe_count; position = position + 1) begin
            probed_at = probe_at_log[position % LOG_SIZE];
            probed_conn = probe_conn_log[position % LOG_SIZE];
            if (probe_in_window_at[probed_conn] >= 0 && probed_at - probe_in_window_at[probed_conn] > zero_gap)
                zero_gap = probed_at - probe_in_window_at[probed_conn];
            probe_in_window_at[probed_conn] = probed_at;
            probes_in_window[probed_conn] = probes_in_window[probed_conn] + 1;
        end
        fewest_at_zero = 1 << 30;
        for (n0 = 0; n0 < 256; n0 = n0 + PROBE_SPREAD)
            if (probes_in_window[n0] < fewest_at_zero)
                fewest_at_zero = probes_in_window[n0];
        $display("probe interval of 0: at least %0d PROBEs per connection in %0d cycles, largest gap %0d",
                 fewest_at_zero, 2 * PROBE_LONG_CYCLES, zero_gap);
        check(fewest_at_zero >= 3 && zero_gap < PROBE_LONG_CYCLES / 2, "probe_interval_zero_keeps_probing");
        set_config(6'd0, PROBE_UNITS, 4'd2);

        // Later sections reopen some of these connections, and their PROBE
        // gaps must not reach back to this section.
        for (n0 = 0; n0 < 256; n0 = n0 + PROBE_SPREAD) begin
            probe_last[n0]   = -1;
            probe_before[n0] = -1;
        end

        // ====================================================================
        // Reset of one copy under traffic
        // ====================================================================
        $display("one-copy reset from cycle %0d", cycle);
        close_all;
        for (n0 = 72; n0 < 75; n0 = n0 + 1) begin
            open_conn(n0, 16'h0720 + n0, 1'b0, 13'd64, 16'd32, 16'd32, 1'b1, result);
            credit(n0, 16'd30000);
        end
        acker_base = 8'd72;
        acker_conns = 3;
        acker_on = 1'b1;
        traffic_base = 8'd72;
        traffic_conns = 3;
        traffic_on = 1'b1;
        idle(200);
        base = first_releases[72] + first_releases[73] + first_releases[74];
        idle(1000);
        n1 = first_releases[72] + first_releases[73] + first_releases[74] - base;
        events = violations_total(1'b0);
        events_b = event_total[`EV_DROP_CLOSED];
        @(negedge clk);
        rst = 3'b010;
        idle(16);
        rst = 3'b000;
        idle(200);
        base = first_releases[72] + first_releases[73] + first_releases[74];
        idle(1000);
        n2 = first_releases[72] + first_releases[73] + first_releases[74] - base;
        $display("one-copy reset: %0d releases in 1,000 cycles before, %0d after", n1, n2);
        check(n1 > 0 && 2 * n2 >= n1 && event_total[`EV_DROP_CLOSED] == events_b,
              "one_copy_reset_traffic_continues");
        check(violations_total(1'b0) == events, "one_copy_reset_masked");

        // ====================================================================
        // Core reset under traffic
        // ====================================================================
        $display("core reset from cycle %0d", cycle);
        events_b = event_total[`EV_DROP_CLOSED];
        @(negedge clk);
        rst = 3'b111;
        before_reset = newq_head;
        idle(16);
        check(newq_head == before_reset, "reset_mid_traffic_takes_nothing");
        traffic_on = 1'b0;
        acker_on = 1'b0;
        release_with_open(8'd80, 16'h0800, result);
        check(result == 2'd0 || result == 2'd2, "reset_mid_traffic_command_answered");
        wait_all_responses;
        check(newq_head > before_reset && pend_at[before_reset % LOG_SIZE] - release_at >= REBUILD_MIN,
              "reset_mid_traffic_not_ready_until_rebuilt");
        check(dropped(before_reset) && event_total[`EV_DROP_CLOSED] > events_b, "reset_closes_connections");
        $display("core reset: first packet taken %0d cycles after release",
                 pend_at[before_reset % LOG_SIZE] - release_at);

        open_conn(8'd72, 16'h0801, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        check(result == 2'd0, "reset_reopen_ok");
        new_packet(8'd72, 1'b0, n0);
        wait_response(n0);
        $display("core reset: first packet after the rebuild got slot %0d, seq %0d, order %0d",
                 resp_slot_log[n0 % LOG_SIZE], resp_seq_log[n0 % LOG_SIZE], resp_order_log[n0 % LOG_SIZE]);
        check(accepted(n0) && resp_slot_log[n0 % LOG_SIZE] == 12'd0 && resp_seq_log[n0 % LOG_SIZE] == 16'd0 &&
              resp_order_log[n0 % LOG_SIZE] == 16'd0, "reset_first_slot_and_sequence_zero");

        // ====================================================================
        // Probes, timeouts and a full tracker
        // ====================================================================
        $display("probes, timeouts and full tracker from cycle %0d", cycle);
        close_all;
        set_config(6'd2, PROBE_UNITS, 4'd1);

        // lost request beside acknowledged data
        open_conn(8'd60, 16'h0600, 1'b0, 13'd4, 16'd4, 16'd4, 1'b1, result);
        credit(8'd60, 16'd4);
        base = first_releases[60];
        new_packet(8'd60, 1'b0, n0);
        new_packet(8'd60, 1'b1, n1);
        wait_first_releases(8'd60, base + 2, 2000);
        idle(50);
        lost_slot = resp_slot_log[n0];
        acked_slot = resp_slot_log[n1];
        ack(1'b1, 8'd60, 16'd1);
        events   = event_total[`EV_RETRANSMIT];
        events_b = event_total[`EV_RETRY_LIMIT];
        start = rel_count;
        n4 = slot_retx[lost_slot];
        n1 = retransmits[60];

        // OPENING, starving, outstanding and idle connections
        open_conn(8'd50, 16'h0500, 1'b0, 13'd8, 16'd4, 16'd4, 1'b0, result);
        opened_at = cycle;
        first = probe_count;
        open_conn(8'd51, 16'h0510, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        new_packet(8'd51, 1'b1, n2);
        open_conn(8'd52, 16'h0520, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        credit(8'd52, 16'd1);
        base = first_releases[52];
        n3 = retransmits[52];
        new_packet(8'd52, 1'b1, n2);
        new_packet(8'd52, 1'b1, n2);
        open_conn(8'd53, 16'h0530, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        wait_all_responses;
        wait_first_releases(8'd52, base + 1, 2000);
        idle(100);
        for (n0 = 50; n0 < 54; n0 = n0 + 1) begin
            probes[n0] = 0;
            probe_gap_max[n0] = 0;
        end

        // BUSY slot acknowledged before the tracker fills
        open_conn(8'd14, 16'h0140, 1'b0, 13'd4, 16'd4, 16'd4, 1'b1, result);
        open_conn(8'd15, 16'h0150, 1'b0, 13'd4, 16'd4, 16'd4, 1'b1, result);
        credit(8'd14, 16'd4);
        credit(8'd15, 16'd4);
        conn_hold[14] = 1'b1;
        conn_hold[15] = 1'b1;
        base = first_releases[14];
        new_packet(8'd14, 1'b1, n0);
        wait_first_releases(8'd14, base + 1, 2000);
        slot_a = resp_slot_log[n0];
        ack(1'b1, 8'd14, 16'd1);

        // fill the tracker from four OPENING connections
        for (n0 = 10; n0 < 14; n0 = n0 + 1)
            open_conn(n0, 16'h0100 + n0, 1'b0, 13'd1100, 16'd1, 16'd1, 1'b0, result);
        events_c = event_total[`EV_DROP_NOSLOT];
        held = 0;
        for (n0 = 0; n0 < 4096; n0 = n0 + 1)
            if (slot_state[n0] != SLOT_FREE)
                held = held + 1;
        fill_at = cycle;
        @(negedge clk);
        fill_first = newq_tail;
        for (n0 = 0; n0 < 4100; n0 = n0 + 1)
            queue_packet(8'd10 + n0 % 4, 1'b1);
        fill_last = newq_tail;

        // watch until three probes each and two retransmissions
        gap_min = 1 << 30;
        gap_max = 0;
        round = 0;
        waited = 0;
        while ((probes[50] < 3 || probes[51] < 3 || round < 2) && waited < 3 * SWEEP_MAX + 2048) begin
            idle(64);
            waited = waited + 64;
            if (slot_retx[lost_slot] - n4 > round) begin
                round = slot_retx[lost_slot] - n4;
                if (slot_retx_gap[lost_slot] < gap_min) gap_min = slot_retx_gap[lost_slot];
                if (slot_retx_gap[lost_slot] > gap_max) gap_max = slot_retx_gap[lost_slot];
            end
        end
        found = -1;
        for (position = first; position < probe_count; position = position + 1)
            if (found < 0 && probe_conn_log[position % LOG_SIZE] == 8'd50)
                found = probe_at_log[position % LOG_SIZE];
        $display("probes in %0d cycles: opening %0d, starving %0d, largest gaps %0d and %0d cycles", waited,
                 probes[50], probes[51], probe_gap_max[50], probe_gap_max[51]);
        $display("timeout: %0d retransmissions, %0d to %0d cycles after the previous send", round, gap_min,
                 gap_max);

        check(probes[50] >= 2 && found >= 0 && found - opened_at <= PROBE_CYCLES + TABLE_PASS + 1024,
              "opening_connection_probed");
        check(probes[51] >= 2, "starving_open_connection_probed");
        check(probe_gap_max[50] <= PROBE_CYCLES + TABLE_PASS + 512 &&
              probe_gap_max[51] <= PROBE_CYCLES + TABLE_PASS + 512, "probe_repeats_within_interval_and_pass");
        check(probes[52] == 0, "no_probe_with_packet_unacknowledged");
        check(probes[53] == 0, "no_probe_for_idle_open_connection");

        check(round >= 1, "lost_request_retransmitted");
        check(find_release(start, acked_slot, 1'b1) < 0, "acknowledged_data_not_retransmitted");
        check(round >= 1 && gap_min >= SWEEP_CYCLES - 16, "timeout_not_before_timeout_minus_one_sweeps");
        check(round >= 2 && gap_max <= 3 * SWEEP_MAX, "timeout_within_timeout_plus_one_sweeps");
        check(event_total[`EV_RETRANSMIT] - events == retransmits[60] - n1 + retransmits[52] - n3,
              "timeout_retransmissions_counted");
        check(round >= 2, "retry_limit_keeps_sending");
        // The packet outstanding on connection 52 times out as well and
        // reaches the limit of 1 with its first retransmission.
        check(event_total[`EV_RETRY_LIMIT] - events_b == 1 + (retransmits[52] != n3), "retry_limit_counted_once");
        // the fill must leave exactly the held slots
        wait_response(fill_last - 1);
        idle(20);
        for (n0 = 0; n0 < 4096; n0 = n0 + 1)
            seen[n0] = 1'b0;
        duplicates = 0;
        taken = 0;
        for (n0 = fill_first; n0 < fill_last; n0 = n0 + 1)
            if (accepted(n0)) begin
                if (seen[resp_slot_log[n0 % LOG_SIZE]])
                    duplicates = duplicates + 1;
                seen[resp_slot_log[n0 % LOG_SIZE]] = 1'b1;
                taken = taken + 1;
            end
        $display("full tracker: %0d of 4,100 packets answered in %0d cycles, %0d accepted with %0d slots held",
                 resp_count - fill_first, pend_at[(fill_last - 1) % LOG_SIZE] - fill_at, taken, held);
        check(duplicates == 0, "full_tracker_no_slot_twice");
        check(taken == 4096 - held, "full_tracker_takes_every_free_slot");
        check(event_total[`EV_DROP_NOSLOT] == events_c + (fill_last - fill_first - taken),
              "full_tracker_drops_for_want_of_slot");
        check(!seen[slot_a], "acked_busy_slot_not_reused_before_done");
        new_packet(8'd10, 1'b1, n2);
        wait_response(n2);
        check(dropped(n2), "acked_busy_slot_held_until_done");

        // done returns the slot, which then carries a retransmission
        give_done(slot_a);
        idle(200);
        new_packet(8'd15, 1'b1, n3);
        wait_response(n3);
        check(accepted(n3) && resp_slot_log[n3 % LOG_SIZE] == slot_a, "acked_busy_slot_returns_on_done");
        wait_first_releases(8'd15, first_releases[15] + 1, 2000);
        give_done(slot_a);
        idle(100);
        first = rel_count;
        nak(1'b1, 8'd15, 16'd0);
        check(!ctrl_stuck, "control_record_taken_with_tracker_full");
        wait_release_of(first, slot_a, 1'b1, 3 * SWEEP_MAX, position);
        check(position >= 0, "retransmission_offered_for_acked_test");
        ack(1'b1, 8'd15, 16'd1);
        idle(200);
        new_packet(8'd10, 1'b1, n2);
        wait_response(n2);
        check(dropped(n2), "retransmitting_slot_not_reused_before_done");
        give_done(slot_a);
        idle(300);
        new_packet(8'd11, 1'b1, n4);
        wait_response(n4);
        check(accepted(n4) && resp_slot_log[n4 % LOG_SIZE] == slot_a, "retransmitting_slot_returns_on_done");
        ack(1'b0, 8'd60, 16'd1);
        set_config(6'd0, PROBE_UNITS, 4'd2);

        // ====================================================================
        // Port down with an OPENING connection or a held release
        // ====================================================================
        // The datapath grants no PROBE and drains no release while the port
        // is down, so an event that waits for either would never end.
        $display("port down with a waiting event from cycle %0d", cycle);
        close_all;

        // OPENING connection, then the port drops
        open_conn(8'd91, 16'h0910, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        credit(8'd91, 16'd32);
        open_conn(8'd92, 16'h0920, 1'b0, 13'd8, 16'd4, 16'd4, 1'b0, result);
        idle(2700);
        set_port_down(1'b1);
        idle(TABLE_PASS + 1024);
        down_traffic(8'd91, "opening_then_down");
        set_port_down(1'b0);
        down_recover(8'd91, "opening_then_down");
        ack(1'b1, 8'd91, 16'd4);
        close_conn(8'd91, result);
        close_conn(8'd92, result);

        // port down, then a connection opened
        open_conn(8'd94, 16'h0940, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        credit(8'd94, 16'd32);
        set_port_down(1'b1);
        idle(50);
        issue_within(2'd1, 8'd95, 16'h0950, 13'd8, 16'd4, 16'd4, result, waited);
        check(result == 2'd0, "down_then_opening_open_ok");
        finish_command;
        idle(TABLE_PASS + 1024);
        down_traffic(8'd94, "down_then_opening");
        set_port_down(1'b0);
        down_recover(8'd94, "down_then_opening");
        ack(1'b1, 8'd94, 16'd4);
        close_conn(8'd94, result);
        close_conn(8'd95, result);

        // A release held by a full release queue when the port drops. The
        // timeout of 2 sweeps sends the held packet again if the engine
        // leaves its release to the timeout.
        set_config(6'd2, PROBE_UNITS, 4'd2);
        open_conn(8'd97, 16'h0970, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        credit(8'd97, 16'd32);
        open_conn(8'd98, 16'h0980, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        credit(8'd98, 16'd32);
        // The engine may wait for room without raising rel_valid, so the
        // bench sees the waiting release only as a packet accepted and not
        // yet released.
        @(negedge clk);
        rel_ready = 1'b0;
        events = held_offers;
        first = rel_count;
        new_packet(8'd97, 1'b1, n0);
        wait_response(n0);
        idle(100);
        slot_a = resp_slot_log[n0 % LOG_SIZE];
        check(accepted(n0) && rel_count == first &&
              (held_offers == events || held_slot == slot_a && !held_retransmit),
              "held_release_waiting_before_drop");
        set_port_down(1'b1);
        idle(200);
        down_traffic(8'd98, "held_release_down");
        set_port_down(1'b0);
        idle(100);
        first = rel_count;
        @(negedge clk);
        rel_ready = 1'b1;
        wait_any_release_of(first, slot_a, 3 * SWEEP_MAX + TABLE_PASS, position);
        check(position >= 0, "held_release_sent_when_up");
        down_recover(8'd98, "held_release_down");
        ack(1'b1, 8'd97, 16'd1);
        ack(1'b1, 8'd98, 16'd4);

        // a NAK retransmission held by a full release queue when the port drops
        open_conn(8'd100, 16'h1000, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        credit(8'd100, 16'd32);
        open_conn(8'd101, 16'h1010, 1'b0, 13'd8, 16'd4, 16'd4, 1'b1, result);
        credit(8'd101, 16'd32);
        base = first_releases[100];
        new_packet(8'd100, 1'b1, n0);
        wait_first_releases(8'd100, base + 1, 2000);
        idle(50);
        slot_b = resp_slot_log[n0 % LOG_SIZE];
        @(negedge clk);
        rel_ready = 1'b0;
        events = held_offers;
        first = rel_count;
        nak(1'b1, 8'd100, 16'd0);
        idle(100);
        check(rel_count == first && (held_offers == events || held_slot == slot_b && held_retransmit),
              "held_retransmission_waiting_before_drop");
        set_port_down(1'b1);
        idle(200);
        down_traffic(8'd101, "held_retransmission_down");
        set_port_down(1'b0);
        idle(100);
        first = rel_count;
        @(negedge clk);
        rel_ready = 1'b1;
        wait_any_release_of(first, slot_b, 3 * SWEEP_MAX + TABLE_PASS, position);
        check(position >= 0, "held_retransmission_sent_when_up");
        down_recover(8'd101, "held_retransmission_down");
        ack(1'b1, 8'd100, 16'd1);
        ack(1'b1, 8'd101, 16'd4);
        set_config(6'd0, PROBE_UNITS, 4'd2);

        // ====================================================================
        // Invariants
        // ====================================================================
        for (kind = 0; kind < V_KINDS; kind = kind + 1)
            check(violations[kind] == 0, violation_name[kind]);
        $display("%0d cycles simulated", cycle);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
