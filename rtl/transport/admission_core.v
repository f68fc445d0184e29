// ============================================================================
// admission_core.v  Sequential admission and tracker control of one copy
// ============================================================================

`include "engine_defs.vh"

(* keep_hierarchy *)
module admission_core #(
    parameter FB_WIDTH = `ENGINE_STATE_BITS
) (
    input  wire                      clk,
    input  wire                      rst,

    // new packets
    input  wire                      new_valid,
    output reg                       new_take,
    input  wire [7:0]                new_conn,
    input  wire                      new_class,
    input  wire [10:0]               new_length,
    input  wire                      new_parity,

    // control records
    input  wire                      ctrl_valid,
    output reg                       ctrl_take,
    input  wire [1:0]                ctrl_type,
    input  wire                      ctrl_class,
    input  wire [7:0]                ctrl_conn,
    input  wire [15:0]               ctrl_value,
    input  wire [15:0]               ctrl_incarnation,
    input  wire                      ctrl_parity,

    input  wire                      done_valid,
    input  wire [11:0]               done_slot,
    input  wire                      rel_take,
    input  wire                      probe_take,
    input  wire                      rd_error_valid,
    input  wire [11:0]               rd_error_slot,

    input  wire                      cmd_valid,
    input  wire [`CMD_WIDTH-1:0]     cmd_data,
    input  wire [`CFG_WIDTH-1:0]     cfg,
    input  wire                      port_down,
    input  wire                      scrub_tick,

    // voted feedback
    output wire [FB_WIDTH-1:0]       fb_out,
    input  wire [FB_WIDTH-1:0]       fb_a,
    input  wire [FB_WIDTH-1:0]       fb_b,
    input  wire [FB_WIDTH-1:0]       fb_c,
    output wire [`PUSH_WIDTH-1:0]    push_out,
    input  wire [`PUSH_WIDTH-1:0]    push_a,
    input  wire [`PUSH_WIDTH-1:0]    push_b,
    input  wire [`PUSH_WIDTH-1:0]    push_c,

    // connection table
    output reg                       crd_en,
    output reg  [9:0]                crd_addr,
    input  wire [71:0]               record_raw,
    output reg                       cwr_en,
    output reg  [9:0]                cwr_addr,
    output reg  [63:0]               cwr_data,

    // tracker
    output reg                       trd_en,
    output reg  [11:0]               trd_addr,
    input  wire [71:0]               entry_raw,
    output reg                       twr_en,
    output reg  [11:0]               twr_addr,
    output reg  [63:0]               twr_data,

    // outputs, voted outside
    output wire                      rel_valid,
    output wire [`RELEASE_WIDTH-1:0] rel_word,
    output reg                       resp_valid,
    output reg  [60:0]               resp_word,
    output reg                       cmd_done,
    output reg  [1:0]                cmd_result,
    output reg  [15:0]               ev_counts,
    output reg  [3:0]                ev_flags,
    output wire                      probe_valid,
    output wire [7:0]                probe_conn,
    output wire [15:0]               probe_incarnation,
    output reg                       sweep_wrap
);

    // ========================================================================
    // Phases, kinds and repair modes
    // ========================================================================
    localparam P_REBUILD = 4'd0;
    localparam P_IDLE    = 4'd1;
    localparam P_LOAD    = 4'd2;
    localparam P_WALK    = 4'd3;
    localparam P_NAK     = 4'd4;
    localparam P_ADVANCE = 4'd5;
    localparam P_STORE   = 4'd6;
    localparam P_ENTRY   = 4'd7;
    localparam P_LINGER  = 4'd8;
    localparam P_START   = 4'd9;

    localparam K_NEW      = 4'd0;
    localparam K_CTRL     = 4'd1;
    localparam K_COMMAND  = 4'd2;
    localparam K_SCRUB    = 4'd3;
    localparam K_ACK      = 4'd4;
    localparam K_CLOSE    = 4'd5;
    localparam K_RELEASE  = 4'd6;
    localparam K_FIXRESET = 4'd7;
    localparam K_RDRESET  = 4'd8;
    localparam K_DONE     = 4'd9;
    localparam K_TIMEOUT  = 4'd10;
    localparam K_PURGE    = 4'd11;
    localparam K_RDERR    = 4'd12;
    localparam K_REFREE   = 4'd13;

    localparam FIX_IDLE   = 3'd0;
    localparam FIX_SEARCH = 3'd1;
    localparam FIX_RESET  = 3'd2;
    localparam FIX_PURGE  = 3'd3;
    localparam FIX_REFREE = 3'd4;

    localparam [11:0] WALK_LIMIT = 12'd64;

    // ========================================================================
    // Voted state
    // ========================================================================
    wire [FB_WIDTH-1:0] state;

    vote3 #(.WIDTH(FB_WIDTH)) state_voter (
        .a (fb_a), .b (fb_b), .c (fb_c), .y (state)
    );

    wire [3:0]  phase, step, kind;
    wire [7:0]  ev_conn;
    wire        ev_class;
    wire [15:0] ev_value, ev_inc;
    wire [1:0]  ev_type;
    wire [11:0] ev_slot, link, count;
    wire [6:0]  iter;
    wire        pick, both, free_ok, link_pending, rec_double, turn;
    wire [15:0] r_seq0, r_seq1, r_inc, r_order, r_limit;
    wire [11:0] r_out0, r_out1, r_head0, r_head1, r_tail0, r_tail1, r_win0, r_win1;
    wire [1:0]  r_state, r_pepoch;
    wire        r_ordered;
    wire [11:0] r_quota, r_rel0, r_rel1, r_rls0, r_rls1, r_linger;
    wire [11:0] free_head;
    wire [12:0] free_count;
    wire [3:0]  rq_wr, rq_rd, dq_wr, dq_rd, cq_wr, cq_rd;
    wire [4:0]  rq_count, dq_count, cq_count;
    wire [11:0] sweep_ptr, post_slot;
    wire [4:0]  epoch, epoch_div;
    wire        sweep_pass, post_valid, post_kind;
    wire [2:0]  fix_phase;
    wire [11:0] fix_slot, fix_start;
    wire [7:0]  fix_owner;
    wire        fix_found, fix_hasslot;
    wire [12:0] fix_count;
    wire [8:0]  fix_scrub;
    wire [7:0]  scrub_ptr;
    wire        scrub_due, scrub_pass;
    wire [7:0]  prescale;
    wire [15:0] probe_count;
    wire [1:0]  probe_epoch;
    wire        probe_pending;
    wire [7:0]  probe_target;
    wire [15:0] probe_inc;
    wire        cmd_pending;
    wire [1:0]  cmd_op;
    wire [7:0]  cmd_conn;
    wire        rderr_pending;
    wire [11:0] rderr_slot;
    wire        bg_active, bg_step;
    wire [7:0]  bg_conn;

    assign {phase, step, kind, ev_conn, ev_class, ev_value, ev_inc, ev_type, ev_slot, link, count, iter,
            pick, both, free_ok, link_pending, rec_double, turn,
            r_seq0, r_out0, r_head0, r_tail0, r_win0,
            r_state, r_ordered, r_quota, r_inc, r_order, r_limit,
            r_seq1, r_out1, r_head1, r_tail1, r_win1,
            r_rel0, r_rel1, r_rls0, r_rls1, r_pepoch, r_linger,
            free_head, free_count,
            rq_wr, rq_rd, rq_count, dq_wr, dq_rd, dq_count, cq_wr, cq_rd, cq_count,
            sweep_ptr, epoch, epoch_div, sweep_pass, post_valid, post_kind, post_slot,
            fix_phase, fix_slot, fix_owner, fix_found, fix_hasslot, fix_count, fix_scrub, fix_start,
            scrub_ptr, scrub_due, scrub_pass,
            prescale, probe_count, probe_epoch, probe_pending, probe_target, probe_inc,
            cmd_pending, cmd_op, cmd_conn,
            rderr_pending, rderr_slot,
            bg_active, bg_step, bg_conn} = state;

    reg [3:0]  n_phase, n_step, n_kind;
    reg [7:0]  n_ev_conn;
    reg        n_ev_class;
    reg [15:0] n_ev_value, n_ev_inc;
    reg [1:0]  n_ev_type;
    reg [11:0] n_ev_slot, n_link, n_count;
    reg [6:0]  n_iter;
    reg        n_pick, n_both, n_free_ok, n_link_pending, n_rec_double, n_turn;
    reg [15:0] n_seq0, n_seq1, n_inc, n_order, n_limit;
    reg [11:0] n_out0, n_out1, n_head0, n_head1, n_tail0, n_tail1, n_win0, n_win1;
    reg [1:0]  n_state, n_pepoch;
    reg        n_ordered;
    reg [11:0] n_quota, n_rel0, n_rel1, n_rls0, n_rls1, n_linger;
    reg [11:0] n_free_head;
    reg [12:0] n_free_count;
    reg [3:0]  n_rq_wr, n_rq_rd, n_dq_wr, n_dq_rd, n_cq_wr, n_cq_rd;
    reg [4:0]  n_rq_count, n_dq_count, n_cq_count;
    reg [11:0] n_sweep_ptr, n_post_slot;
    reg [4:0]  n_epoch, n_epoch_div;
    reg        n_sweep_pass, n_post_valid, n_post_kind;
    reg [2:0]  n_fix_phase;
    reg [11:0] n_fix_slot, n_fix_start;
    reg [7:0]  n_fix_owner;
    reg        n_fix_found, n_fix_hasslot;
    reg [12:0] n_fix_count;
    reg [8:0]  n_fix_scrub;
    reg [7:0]  n_scrub_ptr;
    reg        n_scrub_due, n_scrub_pass;
    reg [7:0]  n_prescale;
    reg [15:0] n_probe_count;
    reg [1:0]  n_probe_epoch;
    reg        n_probe_pending;
    reg [7:0]  n_probe_target;
    reg [15:0] n_probe_inc;
    reg        n_cmd_pending;
    reg [1:0]  n_cmd_op;
    reg [7:0]  n_cmd_conn;
    reg        n_rderr_pending;
    reg [11:0] n_rderr_slot;
    reg        n_bg_active, n_bg_step;
    reg [7:0]  n_bg_conn;

    wire [FB_WIDTH-1:0] next_state = {
            n_phase, n_step, n_kind, n_ev_conn, n_ev_class, n_ev_value, n_ev_inc, n_ev_type, n_ev_slot, n_link,
            n_count, n_iter,
            n_pick, n_both, n_free_ok, n_link_pending, n_rec_double, n_turn,
            n_seq0, n_out0, n_head0, n_tail0, n_win0,
            n_state, n_ordered, n_quota, n_inc, n_order, n_limit,
            n_seq1, n_out1, n_head1, n_tail1, n_win1,
            n_rel0, n_rel1, n_rls0, n_rls1, n_pepoch, n_linger,
            n_free_head, n_free_count,
            n_rq_wr, n_rq_rd, n_rq_count, n_dq_wr, n_dq_rd, n_dq_count, n_cq_wr, n_cq_rd, n_cq_count,
            n_sweep_ptr, n_epoch, n_epoch_div, n_sweep_pass, n_post_valid, n_post_kind, n_post_slot,
            n_fix_phase, n_fix_slot, n_fix_owner, n_fix_found, n_fix_hasslot, n_fix_count, n_fix_scrub,
            n_fix_start,
            n_scrub_ptr, n_scrub_due, n_scrub_pass,
            n_prescale, n_probe_count, n_probe_epoch, n_probe_pending, n_probe_target, n_probe_inc,
            n_cmd_pending, n_cmd_op, n_cmd_conn,
            n_rderr_pending, n_rderr_slot,
            n_bg_active, n_bg_step, n_bg_conn};

    // Held as two registers, because the upset injection reaches at most
    // 512 bits of one register.
    localparam LOW_WIDTH = 256;

    reg [LOW_WIDTH-1:0]          state_low;
    reg [FB_WIDTH-1:LOW_WIDTH]   state_high;

    // A reset leaves every field zero, which is the rebuild phase.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state_low  <= {LOW_WIDTH{1'b0}};
            state_high <= {(FB_WIDTH-LOW_WIDTH){1'b0}};
        end else begin
            state_low  <= next_state[LOW_WIDTH-1:0];
            state_high <= next_state[FB_WIDTH-1:LOW_WIDTH];
        end
    end

    assign fb_out = {state_high, state_low};

    // ========================================================================
    // Queues in distributed RAM
    // ========================================================================
    // Each copy writes its own queues with the voted push, so one upset copy
    // is outvoted at every use and rewritten by the next push.
    wire [`PUSH_WIDTH-1:0] push;

    vote3 #(.WIDTH(`PUSH_WIDTH)) push_voter (
        .a (push_a), .b (push_b), .c (push_c), .y (push)
    );

    wire                      rel_push      = push[`PUSH_WIDTH-1];
    wire [`RELEASE_WIDTH-1:0] rel_push_word = push[`PUSH_WIDTH-2 -: `RELEASE_WIDTH];
    wire                      cont_push      = push[`CONT_WIDTH];
    wire [`CONT_WIDTH-1:0]    cont_push_word = push[`CONT_WIDTH-1:0];

    reg [`RELEASE_WIDTH-1:0] release_queue [0:15];
    reg [`CONT_WIDTH-1:0]    cont_queue    [0:15];
    reg [11:0]               done_queue    [0:15];

    always @(posedge clk) begin
        if (rel_push)
            release_queue[rq_wr] <= rel_push_word;
        if (cont_push)
            cont_queue[cq_wr] <= cont_push_word;
        if (done_valid && dq_count != 5'd16)
            done_queue[dq_wr] <= done_slot;
    end

    wire [`CONT_WIDTH-1:0] cont_head = cont_queue[cq_rd];
    wire [11:0]            done_head = done_queue[dq_rd];

    assign rel_valid = rq_count != 5'd0;
    assign rel_word  = release_queue[rq_rd];

    assign probe_valid       = probe_pending;
    assign probe_conn        = probe_target;
    assign probe_incarnation = probe_inc;

    // ========================================================================
    // Read data
    // ========================================================================
    wire [63:0] record_fixed, entry_fixed;
    wire        record_single, record_double, entry_single, entry_double;

    secded_decode #(.DATA_WIDTH(64)) record_decoder (
        .data_in      (record_raw[63:0]),
        .check_in     (record_raw[71:64]),
        .data_out     (record_fixed),
        .single_error (record_single),
        .double_error (record_double)
    );

    secded_decode #(.DATA_WIDTH(64)) entry_decoder (
        .data_in      (entry_raw[63:0]),
        .check_in     (entry_raw[71:64]),
        .data_out     (entry_fixed),
        .single_error (entry_single),
        .double_error (entry_double)
    );

    // Decoded words are registered in every cycle. Table data arrives three
    // cycles after its read, tracker data four (see the tracker address).
    reg [63:0] rec, ent;
    reg [15:0] order_prev;
    reg        rec_bad, ent_bad, ent_fix, prev_bad, rec_fix;
    reg [2:0]  rec_tag1, rec_tag2, rec_tag3;
    reg        ent_tag1, ent_tag2, ent_tag3;
    reg        sweep_v0, sweep_v1, sweep_v2, sweep_v3;
    reg [11:0] sweep_s0, sweep_s1, sweep_s2, sweep_s3;
    reg        dirty1, dirty2, dirty3;
    reg        rewind_q;
    reg [11:0] rewind_slot;
    reg        free_q, free_q_push;
    reg [11:0] free_q_slot;
    reg        repair_q_owner, repair_q_unknown;
    reg [11:0] repair_q_slot;
    reg [7:0]  repair_q_conn;

    always @(posedge clk) begin
        rec          <= record_fixed;
        rec_fix      <= record_single;
        rec_bad      <= record_double;
        ent          <= entry_fixed;
        ent_fix      <= entry_single;
        ent_bad      <= entry_double;
        order_prev   <= ent[`E_ORDER];
        prev_bad     <= ent_bad;
    end

    // ========================================================================
    // Derived record figures, registered for the next decision
    // ========================================================================
    function seq_before;
        input [15:0] a;
        input [15:0] b;
        reg   [15:0] d;
        begin
            d = b - a;
            seq_before = d != 16'd0 && d <= 16'h8000;
        end
    endfunction

    function live;
        input [2:0] code;
        begin
            live = code == `S_WAITING || code == `S_ADMITTED || code == `S_BUSY || code == `S_SENT;
        end
    endfunction

    wire [11:0] unreleased0 = r_out0 - r_rls0;
    wire [11:0] unreleased1 = r_out1 - r_rls1;
    wire [11:0] out_c       = ev_class ? r_out1 : r_out0;
    wire [11:0] rls_c       = ev_class ? r_rls1 : r_rls0;
    wire [15:0] seq_c       = ev_class ? r_seq1 : r_seq0;
    wire [15:0] acked_c     = seq_c - {4'd0, out_c};
    wire [15:0] span        = ev_value - acked_c;
    wire [15:0] credit_gap  = r_limit - r_seq1 + {4'd0, unreleased1};
    wire [12:0] held        = {1'b0, r_out0} + {1'b0, r_out1};

    wire [12:0] cmd_quota  = cmd_data[`CMD_QUOTA];
    wire [15:0] cmd_req    = cmd_data[`CMD_REQ_WINDOW];
    wire [15:0] cmd_dat    = cmd_data[`CMD_DATA_WINDOW];
    wire        cmd_ranges = cmd_quota != 13'd0 && cmd_quota < 13'd4096 && cmd_req != 16'd0 &&
                             cmd_req < 16'd4096 && cmd_dat != 16'd0 && cmd_dat < 16'd4096;

    reg        f_u0, f_u1, f_adm0, f_adm1, f_full, f_inc_ok, f_ack_ok, f_nak_ok;
    reg        f_closed, f_busy, f_fix_idle, f_noslot, f_release;

    // The decision step and the kind, registered the step before, so the
    // decision starts from local flip-flops.
    reg        decide, is_new, is_ctrl, is_command, is_scrub, is_ack, is_close, is_release, is_fixreset;

    always @(posedge clk) begin
        decide      <= phase == P_LOAD && step == 4'd7;
        is_new      <= kind == K_NEW;
        is_ctrl     <= kind == K_CTRL;
        is_command  <= kind == K_COMMAND;
        is_scrub    <= kind == K_SCRUB;
        is_ack      <= kind == K_ACK;
        is_close    <= kind == K_CLOSE;
        is_release  <= kind == K_RELEASE;
        is_fixreset <= kind == K_FIXRESET;
    end
    reg        f_credit_ahead, f_credit_same, f_probe, f_search, f_range, f_work;
    reg [11:0] f_span;

    always @(posedge clk) begin
        f_u0           <= unreleased0 != 12'd0;
        f_u1           <= unreleased1 != 12'd0;
        f_adm0         <= r_rls0 < r_win0;
        f_adm1         <= r_rls1 < r_win1 && credit_gap != 16'd0 && credit_gap <= 16'h8000;
        f_full         <= held >= {1'b0, r_quota};
        f_inc_ok       <= ev_inc == r_inc;
        f_ack_ok       <= span[15:12] == 4'd0 && span[11:0] <= rls_c;
        f_nak_ok       <= span[15:6] == 10'd0 && span[11:0] < rls_c;
        f_span         <= span[11:0];
        f_credit_ahead <= seq_before(r_limit, ev_value);
        f_credit_same  <= r_limit == ev_value;
        f_probe        <= r_state == `CONN_OPENING ||
                          (r_state == `CONN_OPEN && (unreleased0 != 12'd0 || unreleased1 != 12'd0) &&
                           r_rls0 == 12'd0 && r_rls1 == 12'd0);
        f_search       <= fix_phase == FIX_SEARCH && fix_hasslot &&
                          ((r_out0 != 12'd0 && r_head0 == fix_slot) || (r_out1 != 12'd0 && r_head1 == fix_slot));
        f_range        <= cmd_ranges;
        f_closed       <= r_state == `CONN_CLOSED;
        f_busy         <= held != 13'd0 || r_linger != 12'd0 ||
                          (fix_owner == ev_conn && (fix_phase == FIX_RESET || fix_phase == FIX_PURGE));
        f_fix_idle     <= fix_phase == FIX_IDLE;
        f_noslot       <= !free_ok || free_count == 13'd0;
        // a new packet is released at once when its list has nothing
        // unreleased, it is admissible and, if ordered, the other list has
        // nothing unreleased either
        f_release      <= r_state == `CONN_OPEN && !port_down &&
                          (ev_class ? unreleased1 == 12'd0 && r_rls1 < r_win1 && credit_gap != 16'd0 &&
                                      credit_gap <= 16'h8000
                                    : unreleased0 == 12'd0 && r_rls0 < r_win0) &&
                          (!r_ordered || (ev_class ? unreleased0 : unreleased1) == 12'd0);
        f_work         <= r_state == `CONN_OPEN && !port_down &&
                          ((unreleased0 != 12'd0 && r_rls0 < r_win0) || (unreleased1 != 12'd0 && r_rls1 < r_win1));
    end

    // release loop has a head to try, credit included
    wire admissible = r_ordered && f_u0 && f_u1 || f_u0 && f_adm0 || f_u1 && f_adm1;

    // ========================================================================
    // Configuration
    // ========================================================================
    wire [5:0]  cfg_timeout = cfg[`CFG_TIMEOUT];
    wire [15:0] cfg_probe   = cfg[`CFG_PROBE];
    wire [3:0]  cfg_retry   = cfg[`CFG_RETRY];

    // Configuration is static, so its derived values are registered.
    reg [4:0]  timeout;
    reg [2:0]  retry_limit;
    reg [15:0] probe_last;
    reg        probe_short;

    always @(posedge clk) begin
        timeout     <= cfg_timeout > 6'd31 ? 5'd31 : cfg_timeout[4:0];
        retry_limit <= cfg_retry > 4'd7 ? 3'd7 : cfg_retry[2:0];
        probe_last  <= cfg_probe == 16'd0 ? 16'd0 : cfg_probe - 16'd1;
        probe_short <= cfg_probe < 16'd64;
    end

    // Bit j is set when an entry stamped in epoch j is due for a timeout, so
    // the check at a visit is a lookup rather than a subtraction.
    reg [31:0] due;
    integer    stamp;

    always @(posedge clk)
        for (stamp = 0; stamp < 32; stamp = stamp + 1)
            due[stamp] <= timeout != 5'd0 && !port_down && ((epoch - stamp[4:0]) & 5'h1F) >= timeout;

    // ========================================================================
    // Event selection
    // ========================================================================
    // Room in the queues, one cycle old, with a margin for that cycle
    reg rq_room, cq_room;

    always @(posedge clk) begin
        rq_room <= rq_count < 5'd12;
        cq_room <= cq_count < 5'd13;
    end

    wire new_bad_parity  = ^{new_conn, new_class, new_length, new_parity};
    wire ctrl_bad_parity = ^{ctrl_type, ctrl_class, ctrl_conn, ctrl_value, ctrl_incarnation, ctrl_parity};

    wire idle      = phase == P_IDLE;
    wire sel_done  = idle && dq_count != 5'd0;
    wire sel_rderr = idle && !sel_done && rderr_pending;
    wire sel_scrub = idle && !sel_done && !rderr_pending && scrub_due && cq_room;
    wire quiet_1   = idle && !sel_done && !rderr_pending && !sel_scrub;
    wire sel_cmd   = quiet_1 && cmd_pending && cq_room;
    wire sel_fix   = quiet_1 && !sel_cmd && fix_phase == FIX_RESET;
    wire sel_post  = quiet_1 && !sel_cmd && !sel_fix && post_valid && rq_room;
    wire quiet_2   = quiet_1 && !sel_cmd && !sel_fix && !sel_post;
    wire sel_cont  = quiet_2 && cq_count != 5'd0 && (turn || !(ctrl_valid && cq_room) && !(new_valid && rq_room));
    wire sel_ctrl  = quiet_2 && !sel_cont && ctrl_valid && cq_room;
    wire sel_new   = quiet_2 && !sel_cont && !sel_ctrl && new_valid && rq_room;

    // choice and taken inputs, used in the start cycle after the choice
    reg [8:0]  chose;
    reg [43:0] ctrl_taken;
    reg [9:0]  new_taken;

    always @(posedge clk) begin
        chose      <= {sel_done, sel_rderr, sel_scrub, sel_cmd, sel_fix, sel_post, sel_cont, sel_ctrl, sel_new};
        ctrl_taken <= {ctrl_bad_parity, ctrl_type, ctrl_conn, ctrl_class, ctrl_value, ctrl_incarnation};
        new_taken  <= {new_bad_parity, new_conn, new_class};
    end

    // ========================================================================
    // Tracker reads
    // ========================================================================
    wire [11:0] walk_head  = pick ? r_head1 : r_head0;
    wire [11:0] rel_c      = pick ? r_rel1 : r_rel0;

    // Steps in which the sequencer may read the tracker, which the sweep leaves
    // alone whether or not the read is made.
    wire read_step = (phase == P_LOAD && kind == K_NEW && (step == 4'd0 || step == 4'd6)) ||
                     ((phase == P_WALK || phase == P_NAK || phase == P_ENTRY) && step == 4'd0) ||
                     (phase == P_ADVANCE && (step == 4'd2 || step == 4'd3 || step == 4'd8));

    // tracker reads of the sequencer, by phase and step
    reg        fsm_read;
    reg [11:0] fsm_slot;

    always @* begin
        fsm_read = 1'b0;
        fsm_slot = ev_slot;
        case (phase)
        P_LOAD:
            if (kind == K_NEW && step == 4'd0 && free_count != 13'd0) begin
                fsm_read = 1'b1;
                fsm_slot = free_head;
            end else if (kind == K_NEW && step == 4'd6 && out_c != 12'd0) begin
                fsm_read = 1'b1;
                fsm_slot = ev_class ? r_tail1 : r_tail0;
            end
        P_WALK:
            if (step == 4'd0 && count != 12'd0 && iter != 7'd64) begin
                fsm_read = kind == K_CLOSE ? (r_out0 != 12'd0 || r_out1 != 12'd0) : out_c != 12'd0;
                fsm_slot = kind == K_CLOSE ? (r_out0 != 12'd0 ? r_head0 : r_head1) : (ev_class ? r_head1 : r_head0);
            end
        P_NAK:
            if (step == 4'd0 && (count != 12'd0 || rq_room)) begin
                fsm_read = 1'b1;
                fsm_slot = link;
            end
        P_ADVANCE:
            if (step == 4'd2 && both) begin
                fsm_read = 1'b1;
                fsm_slot = r_rel0;
            end else if (step == 4'd3) begin
                fsm_read = 1'b1;
                fsm_slot = both ? r_rel1 : rel_c;
            end else if (step == 4'd8 && (pick ? f_adm1 : f_adm0)) begin
                fsm_read = 1'b1;
                fsm_slot = rel_c;
            end
        P_ENTRY:
            if (step == 4'd0 && (kind != K_TIMEOUT || rq_room))
                fsm_read = 1'b1;
        default: ;
        endcase
    end

    // ========================================================================
    // Sweep
    // ========================================================================
    // The sweep takes the tracker read port in every cycle the sequencer
    // leaves. A visit whose slot the sequencer wrote while it was in flight,
    // or that must post while the post register is full, is read again.
    wire       timed_out = due[ent[`E_STAMP]];

    wire sweep_cleanup = sweep_v3 &&
                         ((fix_phase == FIX_PURGE && !ent_bad && live(ent[`E_STATE]) && ent[`E_CONN] == fix_owner) ||
                          (fix_phase == FIX_REFREE && !ent_bad && ent[`E_STATE] == `S_FREE) ||
                          (ent_bad && fix_hasslot && sweep_s3 == fix_slot &&
                           (fix_phase == FIX_PURGE || fix_phase == FIX_REFREE)));
    wire sweep_post    = sweep_cleanup || sweep_v3 && !ent_bad && ent[`E_STATE] == `S_SENT && timed_out;
    wire stale         = dirty3 || (twr_en && twr_addr == sweep_s3);
    wire rewind        = sweep_v3 && !rewind_q && (sweep_post && (post_valid || stale) ||
                                                   stale && fix_phase == FIX_REFREE);
    wire sweep_visit   = sweep_v3 && !rewind_q && !rewind;
    wire sweep_read    = phase != P_REBUILD && !read_step && !rewind_q;

    // The sequencer leaves the tracker write port free in these steps.
    wire port_free     = !free_q && phase != P_REBUILD && !(phase == P_LOAD && step == 4'd8) &&
                         !(phase == P_STORE && step == 4'd1) &&
                         !(phase == P_ADVANCE && (step == 4'd7 || step == 4'd12)) &&
                         !((phase == P_WALK || phase == P_NAK || phase == P_ENTRY) && step == 4'd4);

    // The tracker address is registered, because it fans out to sixteen
    // block RAMs. Tracker data therefore arrives four cycles after the
    // decision to read, one cycle later than table data.
    always @(posedge clk or posedge rst) begin
        if (rst)
            trd_en <= 1'b0;
        else
            trd_en <= fsm_read || sweep_read;
    end

    always @(posedge clk)
        trd_addr <= fsm_read ? fsm_slot : sweep_ptr;

    // ========================================================================
    // Connection table reads
    // ========================================================================
    always @* begin
        crd_en   = 1'b0;
        crd_addr = {ev_conn, step[1:0]};
        if (phase == P_LOAD && step < 4'd4)
            crd_en = 1'b1;
        if (phase == P_LINGER && step == 4'd0) begin
            crd_en   = 1'b1;
            crd_addr = {ev_conn, `W_RELEASE};
        end
    end

    // ========================================================================
    // Next state
    // ========================================================================
    reg                       o_cwr_en, o_twr_en;
    reg [9:0]                 o_cwr_addr;
    reg [11:0]                o_twr_addr;
    reg [63:0]                o_cwr_data, o_twr_data;
    reg                       o_resp;
    reg [60:0]                o_resp_word;
    reg                       o_cmd_done;
    reg [1:0]                 o_cmd_result;
    reg [15:0]                o_counts;
    reg                       o_conn_reset;
    reg                       o_rel_push, o_cont_push;
    reg [`RELEASE_WIDTH-1:0]  o_rel_word;
    reg [`CONT_WIDTH-1:0]     o_cont_word;
    reg                       o_wrap;

    reg         release_now, owned, walk_done, push_free, refree_start;
    reg [2:0]   next_retry;
    reg [11:0]  free_slot;
    reg         free_now, allocate, free_push;
    reg         repair_unknown, repair_owner;
    reg [11:0]  repair_slot;

    // push a freed slot, except during a free-list rebuild for a slot the
    // rebuild pass has not visited yet, which that pass will collect
    function visited;
        input [11:0] slot;
        input [11:0] start;
        input [12:0] done;
        reg   [11:0] offset;
        begin
            offset  = slot - start;
            visited = {1'b0, offset} < done;
        end
    endfunction

    task free_entry;
        input [11:0] slot;
        begin
            free_now  = 1'b1;
            free_slot = slot;
        end
    endtask

    task zero_record;
        begin
            n_seq0 = 16'd0; n_out0 = 12'd0; n_head0 = 12'd0; n_tail0 = 12'd0; n_win0 = 12'd0;
            n_seq1 = 16'd0; n_out1 = 12'd0; n_head1 = 12'd0; n_tail1 = 12'd0; n_win1 = 12'd0;
            n_state = `CONN_CLOSED; n_ordered = 1'b0; n_quota = 12'd0; n_inc = 16'd0; n_order = 16'd0;
            n_limit = 16'd0;
            n_rel0 = 12'd0; n_rel1 = 12'd0; n_rls0 = 12'd0; n_rls1 = 12'd0; n_pepoch = 2'd0;
            n_linger = 12'd0;
        end
    endtask

    task release_entry;
        input [63:0] word;
        input        klass;
        input [11:0] slot;
        begin
            o_twr_en   = 1'b1;
            o_twr_addr = slot;
            o_twr_data = word;
            o_twr_data[`E_STATE] = `S_BUSY;
            o_rel_push = 1'b1;
            o_rel_word = {slot, ev_conn, klass, word[`E_SEQ], 1'b0};
            o_counts[`EV_RELEASE] = 1'b1;
            if (klass) begin
                n_rls1 = r_rls1 + 12'd1;
                n_rel1 = word[`E_NEXT];
            end else begin
                n_rls0 = r_rls0 + 12'd1;
                n_rel0 = word[`E_NEXT];
            end
            n_iter = iter + 7'd1;
            n_step = 4'd0;
        end
    endtask

    task post_continuation;
        input [1:0] which;
        begin
            o_cont_push = 1'b1;
            o_cont_word = {which, ev_conn, ev_class, ev_value};
        end
    endtask

    always @* begin
        // hold everything by default
        {n_phase, n_step, n_kind, n_ev_conn, n_ev_class, n_ev_value, n_ev_inc, n_ev_type, n_ev_slot, n_link,
         n_count, n_iter, n_pick, n_both, n_free_ok, n_link_pending, n_rec_double, n_turn,
         n_seq0, n_out0, n_head0, n_tail0, n_win0,
         n_state, n_ordered, n_quota, n_inc, n_order, n_limit,
         n_seq1, n_out1, n_head1, n_tail1, n_win1,
         n_rel0, n_rel1, n_rls0, n_rls1, n_pepoch, n_linger,
         n_free_head, n_free_count,
         n_rq_wr, n_rq_rd, n_rq_count, n_dq_wr, n_dq_rd, n_dq_count, n_cq_wr, n_cq_rd, n_cq_count,
         n_sweep_ptr, n_epoch, n_epoch_div, n_sweep_pass, n_post_valid, n_post_kind, n_post_slot,
         n_fix_phase, n_fix_slot, n_fix_owner, n_fix_found, n_fix_hasslot, n_fix_count, n_fix_scrub,
         n_fix_start,
         n_scrub_ptr, n_scrub_due, n_scrub_pass,
         n_prescale, n_probe_count, n_probe_epoch, n_probe_pending, n_probe_target, n_probe_inc,
         n_cmd_pending, n_cmd_op, n_cmd_conn,
         n_rderr_pending, n_rderr_slot,
         n_bg_active, n_bg_step, n_bg_conn} = state;

        o_cwr_en = 1'b0;  o_cwr_addr = {ev_conn, 2'd0};  o_cwr_data = 64'd0;
        o_twr_en = 1'b0;  o_twr_addr = ev_slot;          o_twr_data = 64'd0;
        o_resp = 1'b0;    o_resp_word = 61'd0;
        o_cmd_done = 1'b0;  o_cmd_result = 2'd0;
        o_counts = 16'd0;  o_conn_reset = 1'b0;
        o_rel_push = 1'b0;  o_rel_word = {`RELEASE_WIDTH{1'b0}};
        o_cont_push = 1'b0; o_cont_word = {`CONT_WIDTH{1'b0}};
        o_wrap = 1'b0;
        new_take = 1'b0;  ctrl_take = 1'b0;
        free_now = 1'b0;  free_slot = 12'd0;  allocate = 1'b0;  free_push = 1'b0;
        repair_unknown = 1'b0;  repair_owner = 1'b0;  repair_slot = 12'd0;
        release_now = 1'b0;  owned = 1'b0;  walk_done = 1'b0;
        push_free = 1'b0;
        refree_start = 1'b0;
        next_retry = ent[`E_RETRY] < retry_limit ? ent[`E_RETRY] + 3'd1 : ent[`E_RETRY];

        // ====================================================================
        // Inputs without handshake
        // ====================================================================
        if (done_valid && dq_count != 5'd16) begin
            n_dq_wr = dq_wr + 4'd1;
            n_dq_count = n_dq_count + 5'd1;
        end

        if (rd_error_valid && !rderr_pending) begin
            n_rderr_pending = 1'b1;
            n_rderr_slot    = rd_error_slot;
        end

        if (cmd_valid && !cmd_pending) begin
            n_cmd_pending = 1'b1;
            n_cmd_op      = cmd_data[`CMD_OP];
            n_cmd_conn    = cmd_data[`CMD_CONN];
        end

        if (scrub_tick)
            n_scrub_due = 1'b1;

        // ====================================================================
        // Queue pointers
        // ====================================================================
        if (rel_push) begin
            n_rq_wr = rq_wr + 4'd1;
            n_rq_count = n_rq_count + 5'd1;
        end
        if (rel_take && rq_count != 5'd0) begin
            n_rq_rd = rq_rd + 4'd1;
            n_rq_count = n_rq_count - 5'd1;
        end
        if (cont_push) begin
            n_cq_wr = cq_wr + 4'd1;
            n_cq_count = n_cq_count + 5'd1;
        end

        // ====================================================================
        // Timers
        // ====================================================================
        // One prescaler of 256 cycles drives the probe interval and, while
        // the port is up, the sweep epoch of 8,192 cycles.
        n_prescale = prescale + 8'd1;
        if (prescale == 8'hFF) begin
            if (probe_count >= probe_last) begin
                n_probe_count = 16'd0;
                n_probe_epoch = probe_epoch + 2'd1;
            end else
                n_probe_count = probe_count + 16'd1;
            if (!port_down) begin
                n_epoch_div = epoch_div + 5'd1;
                if (epoch_div == 5'd31)
                    n_epoch = epoch + 5'd1;
            end
        end

        if (probe_take && probe_pending)
            n_probe_pending = 1'b0;

        // ====================================================================
        // Background write of the last two record words
        // ====================================================================
        if (bg_active) begin
            o_cwr_en   = 1'b1;
            o_cwr_addr = {bg_conn, bg_step ? `W_RELEASE : `W_DATA};
            o_cwr_data = bg_step ? {r_rel0, r_rel1, r_rls0, r_rls1, r_pepoch, 2'd0, r_linger}
                                 : {r_seq1, r_out1, r_head1, r_tail1, r_win1};
            n_bg_step   = !bg_step;
            n_bg_active = !bg_step;
        end

        // ====================================================================
        // Record words arriving from a load
        // ====================================================================
        if (rec_tag3[2]) begin
            n_rec_double = rec_double || rec_bad;
            case (rec_tag3[1:0])
            `W_REQUEST: {n_seq0, n_out0, n_head0, n_tail0, n_win0} = rec;
            `W_CONNECTION: begin
                n_state   = rec[`C_STATE];
                n_ordered = rec[`C_ORDERED];
                n_quota   = rec[`C_QUOTA];
                n_inc     = rec[`C_INC];
                n_order   = rec[`C_ORDER];
                n_limit   = rec[`C_LIMIT];
            end
            `W_DATA: {n_seq1, n_out1, n_head1, n_tail1, n_win1} = rec;
            default: begin
                n_rel0   = rec[`R_REL0];
                n_rel1   = rec[`R_REL1];
                n_rls0   = rec[`R_RLS0];
                n_rls1   = rec[`R_RLS1];
                n_pepoch = rec[`R_EPOCH];
                n_linger = rec[`R_LINGER];
            end
            endcase
        end

        // ====================================================================
        // Sequencer
        // ====================================================================
        case (phase)

        // --------------------------------------------------------------------
        // Table rebuild after reset
        // --------------------------------------------------------------------
        P_REBUILD: begin
            o_twr_en   = 1'b1;
            o_twr_addr = ev_slot;
            o_twr_data = 64'd0;
            o_twr_data[`E_NEXT] = ev_slot + 12'd1;
            o_cwr_en   = ev_slot[11:10] == 2'd0;
            o_cwr_addr = ev_slot[9:0];
            o_cwr_data = 64'd0;
            n_ev_slot  = ev_slot + 12'd1;
            if (ev_slot == 12'hFFF) begin
                n_phase      = P_IDLE;
                n_free_head  = 12'd0;
                n_free_count = 13'd4096;
            end
        end

        // --------------------------------------------------------------------
        // Event selection
        // --------------------------------------------------------------------
        P_IDLE: begin
            n_step = 4'd0;
            n_iter = 7'd0;
            n_count = 12'd0;
            n_link_pending = 1'b0;
            ctrl_take = sel_ctrl;
            new_take  = sel_new;
            if (sel_done || sel_rderr || sel_scrub || sel_cmd || sel_fix || sel_post || sel_cont || sel_ctrl ||
                sel_new)
                n_phase = P_START;
            if (sel_cont)
                n_turn = 1'b0;
            if (sel_ctrl || sel_new)
                n_turn = 1'b1;
        end

        // The event chosen in the cycle before is loaded here, from the
        // inputs captured then or from the state that chose it.
        P_START: begin
            n_phase = P_IDLE;
            if (chose[8]) begin
                n_kind    = K_DONE;
                n_ev_slot = done_head;
                n_dq_rd   = dq_rd + 4'd1;
                n_dq_count = n_dq_count - 5'd1;
                n_phase   = P_ENTRY;
            end
            if (chose[7]) begin
                n_kind    = K_RDERR;
                n_ev_slot = rderr_slot;
                n_rderr_pending = rd_error_valid;
                n_rderr_slot    = rd_error_slot;
                n_phase   = P_ENTRY;
            end
            if (chose[6]) begin
                n_kind      = K_SCRUB;
                n_ev_conn   = scrub_ptr;
                n_ev_class  = 1'b0;
                n_scrub_ptr = scrub_ptr + 8'd1;
                n_scrub_due = scrub_tick;
                n_phase     = P_LOAD;
            end
            if (chose[5]) begin
                n_kind     = K_COMMAND;
                n_ev_conn  = cmd_conn;
                n_ev_type  = cmd_op;
                n_ev_class = 1'b0;
                n_cmd_pending = cmd_valid;
                n_cmd_op      = cmd_data[`CMD_OP];
                n_cmd_conn    = cmd_data[`CMD_CONN];
                n_phase    = P_LOAD;
            end
            if (chose[4]) begin
                n_kind     = K_FIXRESET;
                n_ev_conn  = fix_owner;
                n_ev_class = 1'b0;
                n_phase    = P_LOAD;
            end
            if (chose[3]) begin
                n_kind       = post_kind ? (fix_phase == FIX_REFREE ? K_REFREE : K_PURGE) : K_TIMEOUT;
                n_ev_slot    = post_slot;
                n_post_valid = 1'b0;
                n_phase      = P_ENTRY;
            end
            if (chose[2]) begin
                n_kind     = cont_head[26:25] == `CONT_ACK ? K_ACK :
                             cont_head[26:25] == `CONT_CLOSE ? K_CLOSE : K_RELEASE;
                n_ev_conn  = cont_head[24:17];
                n_ev_class = cont_head[16];
                n_ev_value = cont_head[15:0];
                n_cq_rd    = cq_rd + 4'd1;
                n_cq_count = n_cq_count - 5'd1;
                n_phase    = P_LOAD;
            end
            if (chose[1]) begin
                n_kind     = K_CTRL;
                n_ev_conn  = ctrl_taken[40:33];
                n_ev_class = ctrl_taken[32];
                n_ev_value = ctrl_taken[31:16];
                n_ev_inc   = ctrl_taken[15:0];
                n_ev_type  = ctrl_taken[42:41];
                if (ctrl_taken[43])
                    o_counts[`EV_CTRL_PARITY] = 1'b1;
                else
                    n_phase = P_LOAD;
            end
            if (chose[0]) begin
                n_kind     = K_NEW;
                n_ev_conn  = new_taken[8:1];
                n_ev_class = new_taken[0];
                if (new_taken[9]) begin
                    o_resp = 1'b1;
                    o_counts[`EV_DROP_PARITY] = 1'b1;
                end else
                    n_phase = P_LOAD;
            end
        end

        // --------------------------------------------------------------------
        // Record load, check and decision
        // --------------------------------------------------------------------
        P_LOAD: begin
            n_step = step + 4'd1;
            if (step == 4'd0)
                n_rec_double = 1'b0;

            // head of the free list, read in step 0
            if (kind == K_NEW && step == 4'd4) begin
                n_free_ok = free_count != 13'd0 && !ent_bad && ent[`E_STATE] == `S_FREE;
                n_link    = ent[`E_NEXT];
                if (free_count != 13'd0 && ent_bad) begin
                    repair_unknown = 1'b1;
                    repair_slot    = free_head;
                end
            end

            if (decide) begin
                n_step = 4'd0;
                n_phase = P_IDLE;
                n_iter = 7'd0;

                if (rec_double) begin
                    // A connection word with a double error resets the
                    // connection. Its lists may be lost, so the sweep frees
                    // every entry that names it.
                    zero_record;
                    o_conn_reset = 1'b1;
                    if (f_fix_idle) begin
                        n_fix_phase   = FIX_PURGE;
                        n_fix_owner   = ev_conn;
                        n_fix_hasslot = 1'b0;
                        n_fix_count   = 13'd0;
                    end
                    if (is_new) begin
                        o_resp = 1'b1;
                        o_counts[`EV_DROP_CLOSED] = 1'b1;
                    end
                    if (is_command) begin
                        o_cmd_done   = 1'b1;
                        o_cmd_result = ev_type == 2'd2 ? 2'd0 : ev_type == 2'd1 ? 2'd2 : 2'd1;
                    end
                    n_phase = P_STORE;
                end else begin
                    case (1'b1)
                    is_new: begin
                        o_resp = 1'b1;
                        if (f_closed)
                            o_counts[`EV_DROP_CLOSED] = 1'b1;
                        else if (f_full)
                            o_counts[`EV_DROP_QUOTA] = 1'b1;
                        else if (f_noslot)
                            o_counts[`EV_DROP_NOSLOT] = 1'b1;
                        else begin
                            release_now = f_release;
                            o_resp_word = {1'b1, free_head, seq_c, r_order, r_inc};
                            o_counts[`EV_ACCEPTED] = 1'b1;

                            o_twr_en   = 1'b1;
                            o_twr_addr = free_head;
                            o_twr_data = {release_now ? `S_BUSY : `S_WAITING, ev_conn, ev_class, seq_c, free_head,
                                          r_order, epoch, 3'd0};
                            if (release_now) begin
                                o_rel_push = 1'b1;
                                o_rel_word = {free_head, ev_conn, ev_class, seq_c, 1'b0};
                                o_counts[`EV_RELEASE] = 1'b1;
                            end

                            if (ev_class) begin
                                n_seq1  = r_seq1 + 16'd1;
                                n_out1  = r_out1 + 12'd1;
                                n_tail1 = free_head;
                                if (r_out1 == 12'd0)
                                    n_head1 = free_head;
                                if (!f_u1) begin
                                    if (release_now)
                                        n_rls1 = r_rls1 + 12'd1;
                                    else
                                        n_rel1 = free_head;
                                end
                            end else begin
                                n_seq0  = r_seq0 + 16'd1;
                                n_out0  = r_out0 + 12'd1;
                                n_tail0 = free_head;
                                if (r_out0 == 12'd0)
                                    n_head0 = free_head;
                                if (!f_u0) begin
                                    if (release_now)
                                        n_rls0 = r_rls0 + 12'd1;
                                    else
                                        n_rel0 = free_head;
                                end
                            end
                            n_order        = r_order + 16'd1;
                            n_free_head    = link;
                            allocate       = 1'b1;
                            n_ev_slot      = free_head;
                            n_count        = ev_class ? r_tail1 : r_tail0;
                            n_link_pending = out_c != 12'd0;
                            n_phase        = P_STORE;
                        end
                    end

                    is_ctrl: begin
                        if (f_closed)
                            o_counts[`EV_CTRL_IGNORED] = 1'b1;
                        else if (!f_inc_ok)
                            o_counts[`EV_CTRL_STALE] = 1'b1;
                        else begin
                            n_state = `CONN_OPEN;
                            n_phase = P_ADVANCE;
                            case (ev_type)
                            2'd1:
                                if (!f_ack_ok)
                                    o_counts[`EV_CTRL_IGNORED] = 1'b1;
                                else if (f_span != 12'd0) begin
                                    n_count = f_span;
                                    n_phase = P_WALK;
                                end
                            2'd2:
                                if (f_credit_ahead)
                                    n_limit = ev_value;
                                else if (!f_credit_same)
                                    o_counts[`EV_CREDIT_STALE] = 1'b1;
                            2'd3:
                                if (!f_nak_ok)
                                    o_counts[`EV_CTRL_IGNORED] = 1'b1;
                                else begin
                                    n_count = f_span;
                                    n_link  = ev_class ? r_head1 : r_head0;
                                    n_phase = P_NAK;
                                end
                            default:
                                o_counts[`EV_CTRL_IGNORED] = 1'b1;
                            endcase
                        end
                    end

                    is_command: begin
                        o_cmd_done = 1'b1;
                        case (ev_type)
                        2'd1:
                            if (!f_closed) begin
                                o_cmd_result = 2'd1;
                                o_counts[`EV_CMD_REJECT] = 1'b1;
                            end else if (f_busy) begin
                                o_cmd_result = 2'd2;
                            end else if (!f_range) begin
                                o_cmd_result = 2'd1;
                                o_counts[`EV_CMD_REJECT] = 1'b1;
                            end else begin
                                zero_record;
                                n_state   = `CONN_OPENING;
                                n_ordered = cmd_data[`CMD_ORDERED];
                                n_quota   = cmd_data[43:32];
                                n_inc     = cmd_data[`CMD_INC];
                                n_win0    = cmd_data[27:16];
                                n_win1    = cmd_data[11:0];
                                o_counts[`EV_OPEN] = 1'b1;
                                n_phase = P_STORE;
                            end
                        2'd2:
                            if (r_state == `CONN_CLOSED) begin
                                o_cmd_result = 2'd1;
                                o_counts[`EV_CMD_REJECT] = 1'b1;
                            end else begin
                                n_state = `CONN_CLOSED;
                                o_counts[`EV_CLOSE] = 1'b1;
                                if (r_out0 != 12'd0 || r_out1 != 12'd0)
                                    post_continuation(`CONT_CLOSE);
                                n_phase = P_STORE;
                            end
                        2'd3:
                            if (r_state == `CONN_CLOSED || !f_range) begin
                                o_cmd_result = 2'd1;
                                o_counts[`EV_CMD_REJECT] = 1'b1;
                            end else begin
                                n_quota = cmd_data[43:32];
                                n_win0  = cmd_data[27:16];
                                n_win1  = cmd_data[11:0];
                                n_phase = P_ADVANCE;
                            end
                        default: begin
                            o_cmd_result = 2'd1;
                            o_counts[`EV_CMD_REJECT] = 1'b1;
                        end
                        endcase
                    end

                    is_scrub: begin
                        if (f_search) begin
                            n_fix_found = 1'b1;
                            n_fix_owner = ev_conn;
                        end
                        if (fix_phase == FIX_SEARCH && !fix_scrub[8])
                            n_fix_scrub = fix_scrub + 9'd1;
                        if (ev_conn == 8'hFF)
                            n_scrub_pass = 1'b1;
                        n_phase = f_work ? P_ADVANCE : P_STORE;
                    end

                    is_ack:
                        if (r_state != `CONN_CLOSED && f_ack_ok && f_span != 12'd0) begin
                            n_count = f_span;
                            n_phase = P_WALK;
                        end else
                            n_phase = P_ADVANCE;

                    is_close: begin
                        n_count = 12'd1;
                        n_phase = P_WALK;
                    end

                    is_release:
                        n_phase = P_ADVANCE;

                    is_fixreset: begin
                        zero_record;
                        o_conn_reset  = 1'b1;
                        n_fix_phase   = FIX_PURGE;
                        n_fix_count   = 13'd0;
                        n_phase       = P_STORE;
                    end

                    default:
                        // connection of a slot with an uncorrectable SDRAM read
                        if (r_state != `CONN_CLOSED) begin
                            n_state = `CONN_CLOSED;
                            o_conn_reset = 1'b1;
                            if (r_out0 != 12'd0 || r_out1 != 12'd0)
                                post_continuation(`CONT_CLOSE);
                            n_phase = P_STORE;
                        end
                    endcase
                end
            end
        end

        // --------------------------------------------------------------------
        // Freeing from the head of a class list
        // --------------------------------------------------------------------
        // An acknowledgement walks its class while count is nonzero, and a
        // close walks the request list and then the data list to the end.
        P_WALK: begin
            n_step = step + 4'd1;
            if (step == 4'd0) begin
                n_pick = kind == K_CLOSE ? r_out0 == 12'd0 : ev_class;
                walk_done = kind == K_CLOSE ? (r_out0 == 12'd0 && r_out1 == 12'd0) : (count == 12'd0 || out_c == 12'd0);
                if (walk_done || iter == 7'd64) begin
                    if (!walk_done)
                        post_continuation(kind == K_CLOSE ? `CONT_CLOSE : `CONT_ACK);
                    if (kind == K_CLOSE && walk_done) begin
                        n_rls0 = 12'd0;
                        n_rls1 = 12'd0;
                    end
                    if (walk_done)
                        n_count = 12'd0;
                    n_step = 4'd0;
                    n_iter = 7'd0;
                    n_phase = kind == K_CLOSE ? P_STORE : P_ADVANCE;
                end
            end else if (step == 4'd4) begin
                n_step = 4'd0;
                owned = !ent_bad && live(ent[`E_STATE]) && ent[`E_CONN] == ev_conn && ent[`E_CLASS] == pick;
                if (!owned) begin
                    repair_owner = 1'b1;
                    repair_slot  = walk_head;
                    n_phase      = P_STORE;
                end else begin
                    o_twr_en   = 1'b1;
                    o_twr_addr = walk_head;
                    if (ent[`E_STATE] == `S_BUSY) begin
                        o_twr_data = ent;
                        o_twr_data[`E_STATE] = `S_ACKED_BUSY;
                        n_linger = r_linger + 12'd1;
                    end else
                        free_entry(walk_head);
                    if (pick) begin
                        n_head1 = ent[`E_NEXT];
                        n_out1  = r_out1 - 12'd1;
                        if (r_rls1 != 12'd0)
                            n_rls1 = r_rls1 - 12'd1;
                    end else begin
                        n_head0 = ent[`E_NEXT];
                        n_out0  = r_out0 - 12'd1;
                        if (r_rls0 != 12'd0)
                            n_rls0 = r_rls0 - 12'd1;
                    end
                    if (kind != K_CLOSE)
                        n_count = count - 12'd1;
                    n_iter = iter + 7'd1;
                end
            end
        end

        // --------------------------------------------------------------------
        // Negative acknowledgement, found by walking from the head
        // --------------------------------------------------------------------
        P_NAK: begin
            if (step == 4'd0) begin
                if (fsm_read)
                    n_step = 4'd1;
            end else if (step != 4'd4)
                n_step = step + 4'd1;
            else begin
                n_step = 4'd0;
                owned = !ent_bad && live(ent[`E_STATE]) && ent[`E_CONN] == ev_conn && ent[`E_CLASS] == ev_class;
                if (!owned) begin
                    repair_owner = 1'b1;
                    repair_slot  = link;
                    n_phase      = P_STORE;
                end else if (count != 12'd0) begin
                    n_link  = ent[`E_NEXT];
                    n_count = count - 12'd1;
                end else begin
                    if (ent[`E_STATE] == `S_SENT && !port_down) begin
                        o_twr_en   = 1'b1;
                        o_twr_addr = link;
                        o_twr_data = ent;
                        o_twr_data[`E_STATE] = `S_BUSY;
                        o_rel_push = 1'b1;
                        o_rel_word = {link, ev_conn, ev_class, ent[`E_SEQ], 1'b1};
                    end else
                        o_counts[`EV_CTRL_IGNORED] = 1'b1;
                    n_phase = P_ADVANCE;
                end
            end
        end

        // --------------------------------------------------------------------
        // Release loop
        // --------------------------------------------------------------------
        // Step 0 lets the figures of the record settle, step 1 decides and
        // step 3 reads the head entry, which is released in step 7. When both
        // classes wait on an ordered connection, steps 2 and 3 read both
        // heads, step 7 compares their order indices, and the earlier head is
        // read again in step 8 and released in step 12.
        P_ADVANCE: begin
            n_step = step + 4'd1;
            case (step)
            4'd1: begin
                n_both = r_ordered && f_u0 && f_u1;
                n_pick = !(f_u0 && f_adm0);
                if (r_state != `CONN_OPEN || port_down || !rq_room || iter == 7'd64 || !admissible) begin
                    // Repost only while a head is admissible, or a connection held by
                    // credit reposts itself until the queue locks out control records.
                    // An acknowledgement walk that posted its own continuation leaves
                    // count nonzero, so an event never posts twice.
                    if (admissible && count == 12'd0 && r_state == `CONN_OPEN && !port_down)
                        post_continuation(`CONT_RELEASE);
                    n_step  = 4'd0;
                    n_phase = P_STORE;
                end
            end
            4'd7, 4'd12:
                if (both && step == 4'd7) begin
                    // both heads read, the earlier order index goes first
                    n_pick = !prev_bad && !ent_bad && seq_before(ent[`E_ORDER], order_prev);
                end else begin
                    owned = !ent_bad && ent[`E_STATE] == `S_WAITING && ent[`E_CONN] == ev_conn &&
                            ent[`E_CLASS] == pick;
                    if (!owned) begin
                        repair_owner = 1'b1;
                        repair_slot  = rel_c;
                        n_step  = 4'd0;
                        n_phase = P_STORE;
                    end else if (pick ? f_adm1 : f_adm0)
                        release_entry(ent, pick, rel_c);
                    else begin
                        n_step = 4'd0;
                        n_phase = P_STORE;
                    end
                end
            4'd8:
                if (!(pick ? f_adm1 : f_adm0)) begin
                    n_step = 4'd0;
                    n_phase = P_STORE;
                end
            default: ;
            endcase
        end

        // --------------------------------------------------------------------
        // Record store
        // --------------------------------------------------------------------
        P_STORE: begin
            o_cwr_en = 1'b1;
            if (step == 4'd0) begin
                o_cwr_addr = {ev_conn, `W_REQUEST};
                o_cwr_data = {r_seq0, r_out0, r_head0, r_tail0, r_win0};
                n_step = 4'd1;

                // probe at the scrub visit, from the figures of the final record
                if (kind == K_SCRUB && !rec_double && f_probe && !port_down && !probe_pending &&
                    (probe_short || r_pepoch != probe_epoch)) begin
                    n_probe_pending = 1'b1;
                    n_probe_target  = ev_conn;
                    n_probe_inc     = r_inc;
                    n_pepoch        = probe_epoch;
                end

            end else begin
                o_cwr_addr  = {ev_conn, `W_CONNECTION};
                o_cwr_data  = {r_state, r_ordered, 1'b0, r_quota, r_inc, r_order, r_limit};
                n_bg_active = 1'b1;
                n_bg_step   = 1'b0;
                n_bg_conn   = ev_conn;
                n_step      = 4'd0;
                n_phase     = P_IDLE;

                // link the old tail of a new packet's list, read in the load
                if (link_pending) begin
                    if (!ent_bad && live(ent[`E_STATE]) && ent[`E_CONN] == ev_conn && ent[`E_CLASS] == ev_class) begin
                        o_twr_en   = 1'b1;
                        o_twr_addr = count;
                        o_twr_data = ent;
                        o_twr_data[`E_NEXT] = ev_slot;
                    end else begin
                        repair_owner = 1'b1;
                        repair_slot  = count;
                    end
                end
            end
        end

        // --------------------------------------------------------------------
        // Single tracker entry
        // --------------------------------------------------------------------
        P_ENTRY: begin
            if (step == 4'd0) begin
                if (fsm_read)
                    n_step = 4'd1;
            end else if (step != 4'd4)
                n_step = step + 4'd1;
            else begin
                n_step  = 4'd0;
                n_phase = P_IDLE;
                if (ent_bad) begin
                    if (!(kind == K_PURGE && fix_hasslot && ev_slot == fix_slot)) begin
                        repair_unknown = 1'b1;
                        repair_slot    = ev_slot;
                    end
                end
                case (kind)
                K_DONE:
                    if (!ent_bad && ent[`E_STATE] == `S_BUSY) begin
                        o_twr_en   = 1'b1;
                        o_twr_data = ent;
                        o_twr_data[`E_STATE] = `S_SENT;
                        o_twr_data[`E_STAMP] = epoch;
                    end else if (!ent_bad && ent[`E_STATE] == `S_ACKED_BUSY) begin
                        free_entry(ev_slot);
                        n_ev_conn = ent[`E_CONN];
                        n_phase   = P_LINGER;
                    end else if (!ent_bad)
                        o_counts[`EV_DONE_UNEXPECT] = 1'b1;

                K_TIMEOUT:
                    if (!ent_bad && ent[`E_STATE] == `S_SENT && timed_out) begin
                        o_twr_en   = 1'b1;
                        o_twr_data = ent;
                        o_twr_data[`E_STATE] = `S_BUSY;
                        o_twr_data[`E_RETRY] = next_retry;
                        o_rel_push = 1'b1;
                        o_rel_word = {ev_slot, ent[`E_CONN], ent[`E_CLASS], ent[`E_SEQ], 1'b1};
                        o_counts[`EV_RETRANSMIT]   = 1'b1;
                        o_counts[`EV_RETRY_LIMIT]  = next_retry != ent[`E_RETRY] && next_retry == retry_limit;
                    end

                K_PURGE:
                    if (ent_bad) begin
                        if (fix_hasslot && ev_slot == fix_slot)
                            free_entry(ev_slot);
                    end else if (live(ent[`E_STATE]) && ent[`E_CONN] == fix_owner) begin
                        if (ent[`E_STATE] == `S_BUSY) begin
                            o_twr_en   = 1'b1;
                            o_twr_data = ent;
                            o_twr_data[`E_STATE] = `S_ACKED_BUSY;
                        end else
                            free_entry(ev_slot);
                    end

                K_REFREE:
                    if (ent_bad || ent[`E_STATE] == `S_FREE) begin
                        free_entry(ev_slot);
                        free_push = 1'b1;
                    end

                default:
                    if (!ent_bad && live(ent[`E_STATE])) begin
                        n_kind     = K_RDRESET;
                        n_ev_conn  = ent[`E_CONN];
                        n_ev_class = 1'b0;
                        n_phase    = P_LOAD;
                    end
                endcase
            end
        end

        // --------------------------------------------------------------------
        // Count of an acknowledged slot that finished
        // --------------------------------------------------------------------
        P_LINGER: begin
            n_step = step + 4'd1;
            if (step == 4'd3) begin
                n_step  = 4'd0;
                n_phase = P_IDLE;
                if (!rec_bad) begin
                    o_cwr_en   = 1'b1;
                    o_cwr_addr = {ev_conn, `W_RELEASE};
                    o_cwr_data = rec;
                    if (rec[`R_LINGER] != 12'd0)
                        o_cwr_data[`R_LINGER] = rec[`R_LINGER] - 12'd1;
                end
            end
        end

        default:
            n_phase = P_IDLE;
        endcase

        // ====================================================================
        // Freed slots
        // ====================================================================
        // The write and the push of a freed slot follow one cycle after the
        // decision, in a step where the sequencer never writes the tracker.
        if (free_q) begin
            push_free = free_q_push || fix_phase != FIX_REFREE || visited(free_q_slot, fix_start, fix_count);
            o_twr_en   = 1'b1;
            o_twr_addr = free_q_slot;
            o_twr_data = 64'd0;
            o_twr_data[`E_NEXT] = push_free ? free_head : free_q_slot;
            if (push_free)
                n_free_head = free_q_slot;
        end
        if (allocate && !push_free)
            n_free_count = free_count - 13'd1;
        else if (push_free && !allocate)
            n_free_count = free_count + 13'd1;

        // ====================================================================
        // Sweep
        // ====================================================================
        if (rewind_q)
            n_sweep_ptr = rewind_slot;
        else if (sweep_read)
            n_sweep_ptr = sweep_ptr + 12'd1;

        if (sweep_visit) begin
            if (sweep_post) begin
                n_post_valid = 1'b1;
                n_post_kind  = sweep_cleanup;
                n_post_slot  = sweep_s3;
            end

            if (ent_bad && !(fix_hasslot && sweep_s3 == fix_slot)) begin
                repair_unknown = 1'b1;
                repair_slot    = sweep_s3;
            end

            if (fix_phase == FIX_SEARCH && !ent_bad && live(ent[`E_STATE]) && ent[`E_NEXT] == fix_slot &&
                sweep_s3 != fix_slot) begin
                n_fix_found = 1'b1;
                n_fix_owner = ent[`E_CONN];
            end

            if (fix_phase == FIX_SEARCH || fix_phase == FIX_PURGE || fix_phase == FIX_REFREE)
                n_fix_count = fix_count + 13'd1;

            if (sweep_s3 == 12'hFFF)
                n_sweep_pass = 1'b1;

            // a corrected entry is written back when the write port is free
            if (ent_fix && !ent_bad && !stale && port_free) begin
                o_twr_en   = 1'b1;
                o_twr_addr = sweep_s3;
                o_twr_data = ent;
            end
        end

        // ====================================================================
        // Tracker repair
        // ====================================================================
        case (fix_phase)
        FIX_IDLE:
            if (repair_q_owner) begin
                n_fix_phase   = FIX_RESET;
                n_fix_slot    = repair_q_slot;
                n_fix_hasslot = 1'b1;
                n_fix_owner   = repair_q_conn;
            end else if (repair_q_unknown) begin
                n_fix_phase   = FIX_SEARCH;
                n_fix_slot    = repair_q_slot;
                n_fix_hasslot = 1'b1;
                n_fix_found   = 1'b0;
                n_fix_count   = 13'd0;
                n_fix_scrub   = 9'd0;
            end
        FIX_SEARCH:
            if (fix_count[12] && fix_scrub[8]) begin
                if (fix_found)
                    n_fix_phase = FIX_RESET;
                else begin
                    // No live entry owns the slot, so it was free or waiting
                    // for its done. The free list is collected again in one
                    // pass, because its chain may end at the broken entry.
                    n_fix_phase  = FIX_REFREE;
                    refree_start = 1'b1;
                    n_fix_count  = 13'd0;
                    n_fix_start  = sweep_ptr;
                    n_free_count = 13'd0;
                end
            end
        FIX_PURGE, FIX_REFREE:
            if (fix_count[12] && !post_valid)
                n_fix_phase = FIX_IDLE;
        default: ;
        endcase

        // ====================================================================
        // Scrub pass mark
        // ====================================================================
        if (scrub_pass && sweep_pass) begin
            o_wrap = 1'b1;
            n_scrub_pass = 1'b0;
            n_sweep_pass = 1'b0;
        end
    end

    // ========================================================================
    // Read tags and sweep pipeline
    // ========================================================================
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rec_tag1 <= 3'd0;  rec_tag2 <= 3'd0;  rec_tag3 <= 3'd0;
            ent_tag1 <= 1'b0;  ent_tag2 <= 1'b0;  ent_tag3 <= 1'b0;
            sweep_v0 <= 1'b0;  sweep_v1 <= 1'b0;  sweep_v2 <= 1'b0;  sweep_v3 <= 1'b0;
            rewind_q <= 1'b0;  free_q <= 1'b0;
            repair_q_owner <= 1'b0;  repair_q_unknown <= 1'b0;
        end else begin
            rec_tag1 <= {crd_en && phase == P_LOAD, crd_addr[1:0]};
            rec_tag2 <= rec_tag1;
            rec_tag3 <= rec_tag2;
            ent_tag1 <= trd_en;
            ent_tag2 <= ent_tag1;
            ent_tag3 <= ent_tag2;
            sweep_v0 <= sweep_read;
            sweep_v1 <= sweep_v0 && !rewind_q;
            sweep_v2 <= sweep_v1 && !rewind_q;
            sweep_v3 <= sweep_v2 && !rewind_q;
            // a rebuild of the free list restarts the sweep at its first slot
            rewind_q <= rewind || refree_start;
            free_q   <= free_now;
            repair_q_owner   <= repair_owner;
            repair_q_unknown <= repair_unknown;
        end
    end

    // Dirty marks a visit whose slot was written from one cycle before the
    // read on, so the read may have missed the write.
    always @(posedge clk) begin
        sweep_s0 <= sweep_ptr;
        sweep_s1 <= sweep_s0;
        sweep_s2 <= sweep_s1;
        sweep_s3 <= sweep_s2;
        dirty1   <= twr_en && twr_addr == sweep_s0;
        dirty2   <= dirty1 || (twr_en && twr_addr == sweep_s1);
        dirty3   <= dirty2 || (twr_en && twr_addr == sweep_s2);
        rewind_slot   <= refree_start ? sweep_ptr : sweep_s3;
        free_q_slot   <= free_slot;
        free_q_push   <= free_push;
        repair_q_slot <= repair_slot;
        repair_q_conn <= ev_conn;
    end

    // ========================================================================
    // Output registers
    // ========================================================================
    wire                     linger_read = phase == P_LINGER && step == 4'd3;
    reg                      rel_push_q, cont_push_q;
    reg [`RELEASE_WIDTH-1:0] rel_word_q;
    reg [`CONT_WIDTH-1:0]    cont_word_q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cwr_en      <= 1'b0;
            twr_en      <= 1'b0;
            resp_valid  <= 1'b0;
            cmd_done    <= 1'b0;
            ev_counts   <= 16'd0;
            ev_flags    <= 4'd0;
            rel_push_q  <= 1'b0;
            cont_push_q <= 1'b0;
            sweep_wrap  <= 1'b0;
        end else begin
            cwr_en      <= o_cwr_en;
            twr_en      <= o_twr_en;
            resp_valid  <= o_resp;
            cmd_done    <= o_cmd_done;
            ev_counts   <= o_counts;
            ev_flags    <= {o_conn_reset, 1'b0,
                            (rec_tag3[2] || linger_read) && rec_bad || ent_tag3 && ent_bad,
                            (rec_tag3[2] || linger_read) && rec_fix && !rec_bad ||
                            ent_tag3 && ent_fix && !ent_bad};
            rel_push_q  <= o_rel_push;
            cont_push_q <= o_cont_push;
            sweep_wrap  <= o_wrap;
        end
    end

    always @(posedge clk) begin
        cwr_addr    <= o_cwr_addr;
        cwr_data    <= o_cwr_data;
        twr_addr    <= o_twr_addr;
        twr_data    <= o_twr_data;
        resp_word   <= o_resp_word;
        cmd_result  <= o_cmd_result;
        rel_word_q  <= o_rel_word;
        cont_word_q <= o_cont_word;
    end

    assign push_out = {rel_push_q, rel_word_q, cont_push_q, cont_word_q};

endmodule
