// ============================================================================
// admission_core.v  Admission and tracker control of one copy
// ============================================================================

`include "engine_defs.vh"

(* keep_hierarchy *)
module admission_core #(
    parameter FB_WIDTH = 333
) (
    input  wire                    clk,
    input  wire                    rst,

    // new packets
    input  wire                    new_valid,
    output wire                    new_take,
    input  wire [7:0]              new_conn,
    input  wire                    new_class,
    input  wire [10:0]             new_length,
    input  wire                    new_parity,

    // control records
    input  wire                    ctrl_valid,
    output wire                    ctrl_take,
    input  wire [1:0]              ctrl_type,
    input  wire                    ctrl_class,
    input  wire [7:0]              ctrl_conn,
    input  wire [15:0]             ctrl_value,
    input  wire [15:0]             ctrl_incarnation,
    input  wire                    ctrl_parity,

    input  wire                    done_valid,
    input  wire [11:0]             done_slot,
    input  wire                    rel_take,
    input  wire                    probe_take,
    input  wire                    rd_error_valid,
    input  wire [11:0]             rd_error_slot,

    input  wire                    cmd_valid,
    input  wire [`CMD_WIDTH-1:0]   cmd_data,
    input  wire [`CFG_WIDTH-1:0]   cfg,
    input  wire                    port_down,
    input  wire                    scrub_tick,

    // voted feedback
    output wire [FB_WIDTH-1:0]     fb_out,
    input  wire [FB_WIDTH-1:0]     fb_a,
    input  wire [FB_WIDTH-1:0]     fb_b,
    input  wire [FB_WIDTH-1:0]     fb_c,
    output wire [`PASS_WIDTH:0]    spawn_out,
    input  wire [`PASS_WIDTH:0]    spawn_a,
    input  wire [`PASS_WIDTH:0]    spawn_b,
    input  wire [`PASS_WIDTH:0]    spawn_c,
    output wire [38:0]             release_out,
    input  wire [38:0]             release_a,
    input  wire [38:0]             release_b,
    input  wire [38:0]             release_c,

    // table reads in S1
    output wire                    rd_en,
    output wire [7:0]              rd_conn,
    output wire [11:0]             rd_slot,

    // raw read words in S2
    input  wire [5*72-1:0]         record_raw,
    input  wire [71:0]             entry_raw,

    // S4 words for the voter and encoder
    output wire [`RECORD_WIDTH-1:0] wr_record,
    output wire [63:0]             wr_entry,

    // W stage
    output wire                    wr_record_en,
    output wire [7:0]              wr_conn,
    output wire                    wr_entry_en,
    output wire [11:0]             wr_slot,

    // outputs, voted outside
    output wire                    rel_valid,
    output wire [37:0]             rel_word,
    output wire                    resp_valid,
    output wire [60:0]             resp_word,
    output wire                    cmd_done,
    output wire [1:0]              cmd_result,
    output wire [15:0]             ev_counts,
    output wire [3:0]              ev_flags,
    output wire                    probe_valid,
    output wire [7:0]              probe_conn,
    output wire [15:0]             probe_incarnation,
    output reg                     sweep_wrap
);

    localparam DEPTH = 16;

    // ========================================================================
    // Voted feedback state
    // ========================================================================
    wire [FB_WIDTH-1:0] fb;

    vote3 #(.WIDTH(FB_WIDTH)) feedback_voter (
        .a (fb_a), .b (fb_b), .c (fb_c), .y (fb)
    );

    wire [3:0]              cq_wr      = fb[3:0];
    wire [3:0]              cq_rd      = fb[7:4];
    wire [4:0]              cq_count   = fb[12:8];
    wire [3:0]              rq_wr      = fb[16:13];
    wire [3:0]              rq_rd      = fb[20:17];
    wire [4:0]              rq_count   = fb[25:21];
    wire [47:0]             pool       = fb[73:26];
    wire [2:0]              pool_count = fb[76:74];
    wire [11:0]             a_head     = fb[88:77];
    wire                    a_valid    = fb[89];
    wire [11:0]             b_head     = fb[101:90];
    wire                    b_valid    = fb[102];
    wire [12:0]             free_total = fb[115:103];
    wire                    alloc_busy = fb[116];
    wire [11:0]             sweep_ptr  = fb[128:117];
    wire [5:0]              pass_count = fb[134:129];
    wire                    sweep_turn = fb[135];
    wire [7:0]              scrub_ptr  = fb[143:136];
    wire                    scrub_due  = fb[144];
    wire [`CMD_WIDTH-1:0]   command    = fb[216:145];
    wire                    cmd_due    = fb[217];
    wire [12:0]             rebuild    = fb[230:218];
    wire                    rebuilding = fb[231];
    wire                    probe_pending  = fb[232];
    wire [7:0]              probe_target   = fb[240:233];
    wire [15:0]             probe_inc      = fb[256:241];
    wire [7:0]              probe_prescale = fb[264:257];
    wire [15:0]             probe_count    = fb[280:265];
    wire [1:0]              probe_epoch    = fb[282:281];
    wire                    rderr_due      = fb[283];
    wire [11:0]             rderr_slot     = fb[295:284];
    wire                    cmd_window_bad = fb[296];
    wire [1:0]              fix_phase      = fb[298:297];
    wire [11:0]             fix_slot       = fb[310:299];
    wire [7:0]              fix_owner      = fb[318:311];
    wire                    fix_found      = fb[319];
    wire [12:0]             fix_count      = fb[332:320];

    // tracker repair phases
    localparam FIX_IDLE   = 2'd0;
    localparam FIX_SEARCH = 2'd1;
    localparam FIX_RESET  = 2'd2;
    localparam FIX_PURGE  = 2'd3;

    // A phase ends after this many sweep passes, one full sweep plus the
    // passes that were beyond S3 when it began.
    localparam FIX_SPAN = 13'd4104;

    // ========================================================================
    // Continuation and release queues
    // ========================================================================
    // Each copy keeps its own LUT-RAM queues and writes them with the voted
    // word, so an upset in one copy's word is outvoted when it is read.
    wire [`PASS_WIDTH:0] spawn_voted;
    wire [38:0]          release_voted;

    vote3 #(.WIDTH(`PASS_WIDTH+1)) spawn_voter (
        .a (spawn_a), .b (spawn_b), .c (spawn_c), .y (spawn_voted)
    );
    vote3 #(.WIDTH(39)) release_voter (
        .a (release_a), .b (release_b), .c (release_c), .y (release_voted)
    );

    reg [`PASS_WIDTH-1:0] cont_queue [0:DEPTH-1];
    reg [37:0]            rel_queue  [0:DEPTH-1];

    always @(posedge clk) begin
        if (spawn_voted[`PASS_WIDTH])
            cont_queue[cq_wr] <= spawn_voted[`PASS_WIDTH-1:0];
        if (release_voted[38])
            rel_queue[rq_wr] <= release_voted[37:0];
    end

    wire [`PASS_WIDTH-1:0] cont_head = cont_queue[cq_rd];
    assign rel_valid = (rq_count != 5'd0) && !rebuilding;
    assign rel_word  = rel_queue[rq_rd];

    // ========================================================================
    // Pipeline registers
    // ========================================================================
    reg                     s1_valid, s1r_valid, s2_valid, s3_valid, s3c_valid, s3b_valid, s4_valid, w_valid;
    reg [`PASS_WIDTH-1:0]   s1_pass, s1r_pass, s2_pass, s3_pass, s3c_pass, s3b_pass, s4_pass, w_pass;

    // ========================================================================
    // S0 select
    // ========================================================================
    // The first read-error pass only reads the entry, its second pass
    // (flag set) resets the owner and locks like any connection pass.
    function locks;
        input [3:0] kind;
        input       flag;
        begin
            locks = !(kind == `K_DONE || kind == `K_SWEEP || kind == `K_ALLOC ||
                      kind == `K_REBUILD || kind == `K_NONE || (kind == `K_RDERR && !flag));
        end
    endfunction

    // The pass in W does not block S0, because its write lands at the end of
    // that cycle, before the waiting pass reads in S1. A pending probe blocks
    // its connection until it leaves, so no later event of that connection
    // is taken ahead of it.
    reg        s1_lock, s1r_lock, s2_lock, s3_lock, s3c_lock, s3b_lock, s4_lock;
    wire [7:0] stage_locks = {probe_pending, s1_lock, s1r_lock, s2_lock, s3_lock, s3c_lock, s3b_lock,
                              s4_lock};
    wire [63:0] stage_conns = {probe_target, s1_pass[`P_CONN], s1r_pass[`P_CONN], s2_pass[`P_CONN],
                               s3_pass[`P_CONN], s3c_pass[`P_CONN], s3b_pass[`P_CONN], s4_pass[`P_CONN]};

    function blocked;
        input [7:0]  conn;
        input [7:0]  busy;
        input [63:0] conns;
        integer      stage;
        begin
            blocked = 1'b0;
            for (stage = 0; stage < 8; stage = stage + 1)
                if (busy[stage] && conns[8*stage +: 8] == conn)
                    blocked = 1'b1;
        end
    endfunction

    wire [3:0] in_flight = {3'd0, s1_valid} + {3'd0, s1r_valid} + {3'd0, s2_valid} + {3'd0, s3_valid} +
                           {3'd0, s3c_valid} + {3'd0, s3b_valid} + {3'd0, s4_valid} + {3'd0, w_valid};

    // room for every pass in flight to spawn and to release once more
    wire room_rq = {1'b0, rq_count} + {2'd0, in_flight} < 6'd15;
    wire room    = room_rq && ({1'b0, cq_count} + {2'd0, in_flight} < 6'd14);

    wire new_bad_parity  = ^{new_conn, new_class, new_length, new_parity};
    wire ctrl_bad_parity = ^{ctrl_type, ctrl_class, ctrl_conn, ctrl_value, ctrl_incarnation, ctrl_parity};
    wire new_has_slot    = pool_count != 3'd0;
    wire new_waits_slot  = !new_has_slot && free_total != 13'd0;

    wire pick_rebuild = rebuilding;
    wire pick_done    = !pick_rebuild && done_valid;
    wire pick_cont    = !pick_rebuild && !pick_done && cq_count != 5'd0 && room_rq &&
                        !blocked(cont_head[`P_CONN], stage_locks, stage_conns);
    wire quiet        = !pick_rebuild && !pick_done && !pick_cont && room;
    wire pick_alloc   = quiet && !alloc_busy && pool_count < 3'd4 && a_valid;
    wire free_slot_0  = quiet && !pick_alloc;
    wire pick_scrub   = free_slot_0 && scrub_due && !blocked(scrub_ptr, stage_locks, stage_conns);
    wire pick_cmd     = free_slot_0 && !pick_scrub && cmd_due && !blocked(command[`CMD_CONN], stage_locks, stage_conns);
    wire pick_rderr   = free_slot_0 && !pick_scrub && !pick_cmd && rderr_due;
    wire pick_repair  = free_slot_0 && !pick_scrub && !pick_cmd && !rderr_due && fix_phase == FIX_RESET &&
                        !blocked(fix_owner, stage_locks, stage_conns);
    wire free_slot_1  = free_slot_0 && !pick_scrub && !pick_cmd && !rderr_due && !pick_repair;
    wire pick_sweep_1 = free_slot_1 && sweep_turn;
    wire pick_ctrl    = free_slot_1 && !sweep_turn && ctrl_valid && !blocked(ctrl_conn, stage_locks, stage_conns);
    wire pick_new     = free_slot_1 && !sweep_turn && !pick_ctrl && new_valid &&
                        !new_waits_slot && !blocked(new_conn, stage_locks, stage_conns);
    wire pick_sweep   = pick_sweep_1 || (free_slot_1 && !sweep_turn && !pick_ctrl && !pick_new);

    // Each stage carries its lock bit, so the interlock needs no kind decode.
    wire s0_lock = pick_cont ? locks(cont_head[`P_KIND], cont_head[`P_FLAG]) :
                   (pick_scrub || pick_cmd || pick_repair || pick_ctrl || pick_new);

    assign new_take  = pick_new;
    assign ctrl_take = pick_ctrl;

    reg [`PASS_WIDTH-1:0] s0_pass;
    reg                   s0_valid;

    always @* begin
        s0_pass  = {`PASS_WIDTH{1'b0}};
        s0_valid = 1'b1;
        if (pick_rebuild) begin
            s0_pass[`P_KIND]  = `K_REBUILD;
            s0_pass[`P_SLOT]  = rebuild[11:0];
            s0_pass[`P_CONN]  = rebuild[7:0];
        end else if (pick_done) begin
            s0_pass[`P_KIND]  = `K_DONE;
            s0_pass[`P_SLOT]  = done_slot;
        end else if (pick_cont) begin
            s0_pass = cont_head;
        end else if (pick_alloc) begin
            s0_pass[`P_KIND]  = `K_ALLOC;
            s0_pass[`P_SLOT]  = a_head;
        end else if (pick_scrub) begin
            s0_pass[`P_KIND]  = `K_SCRUB;
            s0_pass[`P_CONN]  = scrub_ptr;
        end else if (pick_rderr) begin
            s0_pass[`P_KIND]  = `K_RDERR;
            s0_pass[`P_SLOT]  = rderr_slot;
        end else if (pick_repair) begin
            s0_pass[`P_KIND]  = `K_RDERR;
            s0_pass[`P_FLAG]  = 1'b1;
            s0_pass[`P_TYPE]  = 2'd1;
            s0_pass[`P_CONN]  = fix_owner;
            s0_pass[`P_SLOT]  = fix_slot;
        end else if (pick_cmd) begin
            s0_pass[`P_KIND]  = `K_COMMAND;
            s0_pass[`P_CONN]  = command[`CMD_CONN];
        end else if (pick_ctrl) begin
            s0_pass[`P_KIND]  = `K_CTRL;
            s0_pass[`P_CONN]  = ctrl_conn;
            s0_pass[`P_CLASS] = ctrl_class;
            s0_pass[`P_VALUE] = ctrl_value;
            s0_pass[`P_AUX]   = ctrl_incarnation;
            s0_pass[`P_TYPE]  = ctrl_type;
            s0_pass[`P_FLAG]  = ctrl_bad_parity;
        end else if (pick_new) begin
            s0_pass[`P_KIND]  = `K_NEW;
            s0_pass[`P_CONN]  = new_conn;
            s0_pass[`P_CLASS] = new_class;
            s0_pass[`P_SLOT]  = pool[11:0];
            s0_pass[`P_VALUE] = {15'd0, new_has_slot};
            s0_pass[`P_FLAG]  = new_bad_parity;
        end else if (pick_sweep) begin
            s0_pass[`P_KIND]  = `K_SWEEP;
            s0_pass[`P_SLOT]  = sweep_ptr;
            s0_pass[`P_CONN]  = sweep_ptr[7:0];
        end else begin
            s0_valid = 1'b0;
        end
    end

    // ========================================================================
    // S1 read, S1R output register, S2 decode
    // ========================================================================
    assign rd_en   = s1_valid;
    assign rd_conn = s1_pass[`P_CONN];
    assign rd_slot = s1_pass[`P_SLOT];

    wire [`RECORD_WIDTH-1:0] record_read;
    wire [4:0]               record_single, record_double;
    wire [63:0]              entry_read;
    wire                     entry_single, entry_double;

    genvar word;
    generate
        for (word = 0; word < 5; word = word + 1) begin : record_decoders
            secded_decode #(.DATA_WIDTH(64)) decoder (
                .data_in      (record_raw[72*word +: 64]),
                .check_in     (record_raw[72*word+64 +: 8]),
                .data_out     (record_read[64*word +: 64]),
                .single_error (record_single[word]),
                .double_error (record_double[word])
            );
        end
    endgenerate

    secded_decode #(.DATA_WIDTH(64)) entry_decoder (
        .data_in      (entry_raw[63:0]),
        .check_in     (entry_raw[71:64]),
        .data_out     (entry_read),
        .single_error (entry_single),
        .double_error (entry_double)
    );

    reg [`RECORD_WIDTH-1:0] s3_record;
    reg [63:0]              s3_entry;
    reg                     s3_record_single, s3_record_double, s3_entry_single, s3_entry_double;

    // ========================================================================
    // S3 next state
    // ========================================================================
    wire [5:0]  cfg_timeout   = cfg[`CFG_TIMEOUT];
    wire [3:0]  cfg_max_retry = cfg[`CFG_RETRY];

    function seq_before;
        input [15:0] a;
        input [15:0] b;
        reg   [15:0] d;
        begin
            d = b - a;
            seq_before = d != 16'd0 && d <= 16'h8000;
        end
    endfunction

    function [119:0] list_of;
        input [`RECORD_WIDTH-1:0] rec;
        input                     klass;
        begin
            list_of = klass ? rec[`LIST_BASE+`LIST_WIDTH +: `LIST_WIDTH]
                            : rec[`LIST_BASE +: `LIST_WIDTH];
        end
    endfunction

    reg [`RECORD_WIDTH-1:0] record;
    reg [63:0]              entry;
    reg [119:0]             list;
    reg [119:0]             old_list;
    reg                     record_en, entry_en, entry_push;
    reg                     spawn_valid;
    reg [`PASS_WIDTH-1:0]   spawn;
    reg                     release_valid;
    reg [37:0]              release_word;
    reg                     resp_en;
    reg [60:0]              resp_data;
    reg                     done_en;
    reg [1:0]               done_result;
    reg [15:0]              counts;
    reg                     alloc_done;
    reg                     conn_reset;
    reg                     pool_return;

    reg [3:0]   kind;
    reg [7:0]   conn;
    reg         klass;
    reg [11:0]  slot;
    reg         owned;
    reg         link_pending;
    reg [15:0]  seq_value;
    reg [15:0]  ack_low, ack_high;
    reg [5:0]   age;

    // distance within half the sequence space, the test behind seq_before
    function in_half;
        input [15:0] d;
        begin
            in_half = d != 16'd0 && d <= 16'h8000;
        end
    endfunction

    // {pending, admissible, freeable} of one class list. With bump set the
    // list is taken as if one more entry were released. The sums are split
    // so that no more than two adders are in series before a compare.
    function [2:0] class_inputs;
        input [119:0] l;
        input [15:0]  limit;
        input         data;
        input         bump;
        reg   [15:0]  span, ahead, credit, behind;
        reg   [12:0]  unreleased;
        reg           pending;
        begin
            span       = l[`L_NEXT_SEQ] - l[`L_ACKED];
            unreleased = bump ? l[`L_LENGTH] + ~l[`L_RELEASED] : l[`L_LENGTH] - l[`L_RELEASED];
            pending    = l[`L_RELEASED] < l[`L_LENGTH] && (!bump || unreleased != 13'd0);
            ahead      = span - {3'd0, unreleased};
            credit     = (limit - l[`L_NEXT_SEQ]) + {3'd0, unreleased};
            behind     = {3'd0, l[`L_LENGTH]} - span;
            class_inputs = {pending,
                            pending && ahead < {3'd0, l[`L_WINDOW]} && (!data || in_half(credit)),
                            l[`L_LENGTH] != 13'd0 && in_half(behind)};
        end
    endfunction

    // chain-step inputs of a record: {state, ordered, request first,
    // length nonzero 1/0, freeable 1/0, admissible 1/0, head 1/0, release 1/0},
    // with after set as if the entry at the release pointer of class k were
    // released and the pointer moved to the entry behind it (moved)
    function [57:0] step_inputs;
        input [`RECORD_WIDTH-1:0] rec;
        input                     after;
        input                     k;
        input [24:0]              moved;
        reg   [119:0] l0, l1;
        reg   [2:0]   c0, c1;
        reg   [11:0]  rel0, rel1;
        reg   [12:0]  order0, order1;
        reg           first1;
        begin
            l0 = list_of(rec, 1'b0);
            l1 = list_of(rec, 1'b1);
            c0 = class_inputs(l0, rec[`C_LIMIT], 1'b0, after && !k);
            c1 = class_inputs(l1, rec[`C_LIMIT], 1'b1, after && k);
            rel0   = after && !k ? moved[11:0]  : l0[`L_REL];
            rel1   = after && k  ? moved[11:0]  : l1[`L_REL];
            order0 = after && !k ? moved[24:12] : l0[`L_REL_ORDER];
            order1 = after && k  ? moved[24:12] : l1[`L_REL_ORDER];
            first1 = c1[2] && (!c0[2] || ((order1 - order0) & 13'h1000) != 13'd0);
            step_inputs = {rec[`C_STATE], rec[`C_ORDERED], first1,
                           l1[`L_LENGTH] != 13'd0, l0[`L_LENGTH] != 13'd0,
                           c1[0], c0[0], c1[1], c0[1],
                           l1[`L_HEAD], l0[`L_HEAD], rel1, rel0};
        end
    endfunction

    // next chain step as {valid, kind, class, slot}
    function [17:0] step_of;
        input [57:0] f;
        input        hold;
        reg          use1;
        begin
            step_of = 18'd0;
            if (f[57:56] == `CONN_CLOSED) begin
                if (f[53] || f[52]) begin
                    use1 = !f[52];
                    step_of = {1'b1, `K_CLOSE, use1, use1 ? f[47:36] : f[35:24]};
                end
            end else if (f[50]) begin
                step_of = {1'b1, `K_FREE, 1'b0, f[35:24]};
            end else if (f[51]) begin
                step_of = {1'b1, `K_FREE, 1'b1, f[47:36]};
            end else if (f[57:56] == `CONN_OPEN && !hold) begin
                use1 = f[55] ? f[54] : !f[48];
                if (use1 ? f[49] : f[48])
                    step_of = {1'b1, `K_RELEASE, use1, use1 ? f[23:12] : f[11:0]};
            end
        end
    endfunction

    task free_or_hold;
        begin
            if (entry[`E_STATE] == `S_BUSY) begin
                entry[`E_STATE] = `S_ACKED_BUSY;
            end else begin
                entry[`E_STATE] = `S_FREE;
                entry_push = 1'b1;
                record[`C_HELD] = record[`C_HELD] - 13'd1;
            end
            entry_en = 1'b1;
        end
    endtask

    // remove the head entry of the working list
    task unlink_head;
        begin
            list[`L_HEAD] = entry[`E_NEXT];
            if (list[`L_RELEASED] != 13'd0) begin
                list[`L_RELEASED] = list[`L_RELEASED] - 13'd1;
            end else begin
                list[`L_REL]       = entry[`E_NEXT];
                list[`L_REL_ORDER] = entry[`E_NEXT_ORDER];
            end
            list[`L_LENGTH] = list[`L_LENGTH] - 13'd1;
        end
    endtask

    reg [57:0]              inputs_before, inputs_after;
    reg [17:0]              step_before, step_after, step;
    reg                     evaluate_step, release_candidate, release_hit;
    reg                     accepted, link_spawn;
    reg                     probe_candidate;
    wire [15:0]             cfg_probe = cfg[`CFG_PROBE];
    reg                     entry_live, entry_broken;
    reg                     fix_trigger, fix_match;
    reg [7:0]               fix_match_owner;
    reg [119:0]             request_list, data_list;

    function list_reaches;
        input [119:0] l;
        input [11:0]  target;
        begin
            list_reaches = l[`L_LENGTH] != 13'd0 && (l[`L_HEAD] == target || l[`L_TAIL] == target);
        end
    endfunction

    always @* begin
        kind   = s3_pass[`P_KIND];
        conn   = s3_pass[`P_CONN];
        klass  = s3_pass[`P_CLASS];
        slot   = s3_pass[`P_SLOT];
        record = s3_record;
        entry  = s3_entry;
        list   = list_of(s3_record, klass);
        old_list = list;

        record_en     = 1'b0;
        entry_en      = 1'b0;
        entry_push    = 1'b0;
        spawn_valid   = 1'b0;
        spawn         = {`PASS_WIDTH{1'b0}};
        release_valid = 1'b0;
        release_word  = 38'd0;
        resp_en       = 1'b0;
        resp_data     = 61'd0;
        done_en       = 1'b0;
        done_result   = 2'd0;
        counts        = 16'd0;
        alloc_done    = 1'b0;
        conn_reset    = 1'b0;
        pool_return   = 1'b0;
        evaluate_step = 1'b0;
        release_candidate = 1'b0;
        accepted      = 1'b0;
        owned         = s3_entry[`E_STATE] != `S_FREE && s3_entry[`E_CONN] == conn &&
                        s3_entry[`E_CLASS] == klass;
        link_pending  = s3_entry[`E_HAS_NEXT] == 1'b0 && list[`L_TAIL] != slot;
        seq_value     = s3_entry[`E_SEQ];
        ack_low       = 16'd0;
        ack_high      = 16'd0;
        age           = pass_count - s3_entry[`E_STAMP];

        // tracker double errors
        entry_live   = s3_entry[`E_STATE] == `S_WAITING || s3_entry[`E_STATE] == `S_BUSY ||
                       s3_entry[`E_STATE] == `S_SENT;
        entry_broken = s3_entry_double &&
                       (kind == `K_LINK || kind == `K_FREE || kind == `K_RELEASE || kind == `K_FINISH ||
                        kind == `K_TIMEOUT || kind == `K_DONE ||
                        ((kind == `K_CLOSE || kind == `K_RDERR) && !s3_pass[`P_FLAG]));
        fix_trigger  = entry_broken || (kind == `K_SWEEP && s3_entry_double);

        // owner search on the sweep, by a live next pointer or a list end
        request_list    = list_of(s3_record, 1'b0);
        data_list       = list_of(s3_record, 1'b1);
        fix_match       = 1'b0;
        fix_match_owner = conn;
        if (kind == `K_SWEEP) begin
            if (!s3_entry_double && entry_live && s3_entry[`E_HAS_NEXT] && s3_entry[`E_NEXT] == fix_slot &&
                slot != fix_slot) begin
                fix_match       = 1'b1;
                fix_match_owner = s3_entry[`E_CONN];
            end else if (!s3_record_double && (list_reaches(request_list, fix_slot) ||
                                               list_reaches(data_list, fix_slot))) begin
                fix_match = 1'b1;
            end
        end

        // per-kind update of the working list and the connection word
        if (locks(kind, s3_pass[`P_FLAG]) && kind != `K_COMMAND && s3_record_double) begin
            // A double error in a connection word resets the connection. Its
            // tracker entries are left behind because their list is lost.
            record     = {`RECORD_WIDTH{1'b0}};
            list       = 120'd0;
            record_en  = 1'b1;
            conn_reset = 1'b1;
            if (kind == `K_NEW) begin
                resp_en = 1'b1;
                pool_return = s3_pass[`P_HAS_SLOT];
                entry = 64'd0;
                counts[`EV_DROP_CLOSED] = 1'b1;
            end
        end else if (entry_broken) begin
            // The entry is left as it is and the chain ends here, so no pass
            // acts on a corrupt state or follows a corrupt pointer.
            record_en = 1'b0;
        end else begin
            case (kind)
            `K_REBUILD: begin
                entry = 64'd0;
                entry[`E_NEXT]     = slot + 12'd1;
                entry[`E_HAS_NEXT] = slot != 12'hFFF;
                entry_en = 1'b1;
                record = {`RECORD_WIDTH{1'b0}};
                list   = 120'd0;
                record_en = slot < 12'd256;
            end

            `K_ALLOC: begin
                alloc_done = 1'b1;
            end

            `K_SCRUB: begin
                record_en = 1'b1;
            end

            `K_NEW: begin
                resp_en = 1'b1;
                if (s3_pass[`P_FLAG]) begin
                    counts[`EV_DROP_PARITY] = 1'b1;
                    pool_return = s3_pass[`P_HAS_SLOT];
                    entry = 64'd0;
                end else if (record[`C_STATE] == `CONN_CLOSED) begin
                    counts[`EV_DROP_CLOSED] = 1'b1;
                    pool_return = s3_pass[`P_HAS_SLOT];
                    entry = 64'd0;
                end else if (record[`C_HELD] >= record[`C_QUOTA]) begin
                    counts[`EV_DROP_QUOTA] = 1'b1;
                    pool_return = s3_pass[`P_HAS_SLOT];
                    entry = 64'd0;
                end else if (!s3_pass[`P_HAS_SLOT]) begin
                    counts[`EV_DROP_NOSLOT] = 1'b1;
                end else begin
                    accepted = 1'b1;
                    counts[`EV_ACCEPTED] = 1'b1;
                    seq_value = list[`L_NEXT_SEQ];
                    resp_data = {1'b1, slot, seq_value, record[`C_NEXT_ORDER], record[`C_INC]};
                    entry = 64'd0;
                    entry[`E_STATE] = `S_WAITING;
                    entry[`E_CONN]  = conn;
                    entry[`E_CLASS] = klass;
                    entry[`E_SEQ]   = seq_value;
                    entry[`E_STAMP] = pass_count;
                    entry_en  = 1'b1;
                    record_en = 1'b1;

                    // append, linking the old tail in a later pass
                    if (list[`L_LENGTH] == 13'd0)
                        list[`L_HEAD] = slot;
                    if (list[`L_RELEASED] == list[`L_LENGTH]) begin
                        list[`L_REL]       = slot;
                        list[`L_REL_ORDER] = record[31:19];
                    end
                    list[`L_TAIL]     = slot;
                    list[`L_NEXT_SEQ] = seq_value + 16'd1;
                    list[`L_LENGTH]   = list[`L_LENGTH] + 13'd1;
                    record[`C_NEXT_ORDER] = record[`C_NEXT_ORDER] + 16'd1;
                    record[`C_HELD]       = record[`C_HELD] + 13'd1;
                    evaluate_step     = 1'b1;
                    release_candidate = 1'b1;
                end
            end

            `K_LINK: begin
                record_en = 1'b1;
                if (owned) begin
                    entry[`E_NEXT]       = s3_pass[36:25];
                    entry[`E_NEXT_ORDER] = s3_pass[53:41];
                    entry[`E_HAS_NEXT]   = 1'b1;
                    entry_en = 1'b1;
                end
                evaluate_step = 1'b1;
            end

            `K_CTRL: begin
                if (s3_pass[`P_FLAG]) begin
                    counts[`EV_CTRL_PARITY] = 1'b1;
                end else if (record[`C_STATE] == `CONN_CLOSED) begin
                    counts[`EV_CTRL_IGNORED] = 1'b1;
                end else if (s3_pass[`P_AUX] != record[`C_INC]) begin
                    counts[`EV_CTRL_STALE] = 1'b1;
                end else begin
                    record_en = 1'b1;
                    record[`C_STATE] = `CONN_OPEN;
                    seq_value = s3_pass[`P_VALUE];
                    case (s3_pass[`P_TYPE])
                    2'd1: begin
                        // both distances stay below 2^15 exactly when the
                        // value lies from acked to next, since the span is short
                        ack_low  = seq_value - list[`L_ACKED];
                        ack_high = list[`L_NEXT_SEQ] - seq_value;
                        if (ack_low[15] || ack_high[15])
                            counts[`EV_CTRL_IGNORED] = 1'b1;
                        else
                            list[`L_ACKED] = seq_value;
                    end
                    2'd2: begin
                        if (seq_before(record[`C_LIMIT], seq_value))
                            record[`C_LIMIT] = seq_value;
                        else if (seq_value != record[`C_LIMIT])
                            counts[`EV_CREDIT_STALE] = 1'b1;
                    end
                    default: counts[`EV_CTRL_IGNORED] = 1'b1;
                    endcase
                    evaluate_step = 1'b1;
                end
            end

            `K_FREE: begin
                record_en = 1'b1;
                if (owned && list[`L_LENGTH] != 13'd0 && list[`L_HEAD] == slot && !link_pending &&
                    seq_before(s3_entry[`E_SEQ], list[`L_ACKED])) begin
                    unlink_head;
                    free_or_hold;
                end
                evaluate_step = 1'b1;
            end

            `K_CLOSE: begin
                record_en = 1'b1;
                if (s3_pass[`P_FLAG]) begin
                    // purge after a tracker double error, the lists are already gone
                    if (record[`C_STATE] == `CONN_CLOSED) begin
                        if (s3_pass[`P_HAS_SLOT] && s3_entry_double) begin
                            entry      = 64'd0;
                            entry_en   = 1'b1;
                            entry_push = 1'b1;
                        end else if (!s3_entry_double && entry_live && s3_entry[`E_CONN] == conn) begin
                            entry[`E_STATE] = s3_entry[`E_STATE] == `S_BUSY ? `S_ACKED_BUSY : `S_FREE;
                            entry_en   = 1'b1;
                            entry_push = s3_entry[`E_STATE] != `S_BUSY;
                        end

                        // held is kept from before the reset, unless a connection word was lost too
                        if (entry_push && record[`C_HELD] != 13'd0)
                            record[`C_HELD] = record[`C_HELD] - 13'd1;
                    end
                end else begin
                    if (owned && list[`L_LENGTH] != 13'd0 && list[`L_HEAD] == slot && !link_pending) begin
                        unlink_head;
                        free_or_hold;
                    end
                    evaluate_step = 1'b1;
                end
            end

            `K_RELEASE: begin
                record_en = 1'b1;
                evaluate_step     = 1'b1;
                release_candidate = owned && !link_pending;
            end

            `K_DONE: begin
                if (s3_entry[`E_STATE] == `S_BUSY || s3_entry[`E_STATE] == `S_ACKED_BUSY) begin
                    spawn_valid     = 1'b1;
                    spawn[`P_KIND]  = `K_FINISH;
                    spawn[`P_CONN]  = s3_entry[`E_CONN];
                    spawn[`P_CLASS] = s3_entry[`E_CLASS];
                    spawn[`P_SLOT]  = slot;
                end else
                    counts[`EV_DONE_UNEXPECT] = 1'b1;
            end

            `K_FINISH: begin
                record_en = 1'b1;
                if (s3_entry[`E_STATE] == `S_BUSY && s3_entry[`E_CONN] == conn) begin
                    entry[`E_STATE] = `S_SENT;
                    entry[`E_STAMP] = pass_count;
                    entry_en = 1'b1;
                end else if (s3_entry[`E_STATE] == `S_ACKED_BUSY && s3_entry[`E_CONN] == conn) begin
                    entry[`E_STATE] = `S_FREE;
                    entry_en   = 1'b1;
                    entry_push = 1'b1;
                    record[`C_HELD] = record[`C_HELD] - 13'd1;
                end
            end

            `K_SWEEP: begin
                if (fix_phase == FIX_PURGE &&
                    (s3_entry_double ? slot == fix_slot : entry_live && s3_entry[`E_CONN] == fix_owner)) begin
                    spawn_valid         = 1'b1;
                    spawn[`P_KIND]      = `K_CLOSE;
                    spawn[`P_FLAG]      = 1'b1;
                    spawn[`P_CONN]      = fix_owner;
                    spawn[`P_SLOT]      = slot;
                    spawn[`P_HAS_SLOT]  = s3_entry_double;
                end else if (!s3_entry_double && s3_entry[`E_STATE] == `S_SENT && cfg_timeout != 6'd0 &&
                             age >= cfg_timeout && !port_down) begin
                    spawn_valid     = 1'b1;
                    spawn[`P_KIND]  = `K_TIMEOUT;
                    spawn[`P_CONN]  = s3_entry[`E_CONN];
                    spawn[`P_CLASS] = s3_entry[`E_CLASS];
                    spawn[`P_SLOT]  = slot;
                end
            end

            `K_TIMEOUT: begin
                record_en = 1'b1;
                if (s3_entry[`E_STATE] == `S_SENT && s3_entry[`E_CONN] == conn && !port_down &&
                    record[`C_STATE] == `CONN_OPEN && age >= cfg_timeout) begin
                    entry[`E_STATE] = `S_BUSY;
                    if (s3_entry[`E_RETRY] < cfg_max_retry) begin
                        entry[`E_RETRY] = s3_entry[`E_RETRY] + 4'd1;
                        counts[`EV_RETRY_LIMIT] = s3_entry[`E_RETRY] + 4'd1 == cfg_max_retry;
                    end
                    entry_en = 1'b1;
                    release_valid = 1'b1;
                    release_word  = {slot, conn, s3_entry[`E_CLASS], s3_entry[`E_SEQ], 1'b1};
                    counts[`EV_RETRANSMIT] = 1'b1;
                end
            end

            `K_RDERR: begin
                if (!s3_pass[`P_FLAG]) begin
                    if (s3_entry[`E_STATE] != `S_FREE && s3_entry[`E_STATE] != `S_ACKED_BUSY) begin
                        spawn_valid     = 1'b1;
                        spawn[`P_KIND]  = `K_RDERR;
                        spawn[`P_FLAG]  = 1'b1;
                        spawn[`P_CONN]  = s3_entry[`E_CONN];
                        spawn[`P_SLOT]  = slot;
                    end
                end else if (s3_pass[`P_TYPE] == 2'd1) begin
                    // owner of a broken tracker entry, its lists are dropped
                    // and the sweep frees its entries
                    record[`LIST_BASE +: 2*`LIST_WIDTH] = {2*`LIST_WIDTH{1'b0}};
                    record[`C_STATE] = `CONN_CLOSED;
                    list          = 120'd0;
                    record_en     = 1'b1;
                    conn_reset    = 1'b1;
                end else if (record[`C_STATE] != `CONN_CLOSED) begin
                    record[`C_STATE] = `CONN_CLOSED;
                    record_en     = 1'b1;
                    conn_reset    = 1'b1;
                    evaluate_step = 1'b1;
                end
            end

            `K_COMMAND: begin
                done_en = 1'b1;
                if (command[`CMD_OP] == 2'd1) begin
                    if (!s3_record_double && record[`C_STATE] != `CONN_CLOSED) begin
                        done_result = 2'd1;
                        counts[`EV_CMD_REJECT] = 1'b1;
                    end else if ((!s3_record_double && record[`C_HELD] != 13'd0) ||
                                 (fix_phase[1] && fix_owner == conn)) begin
                        done_result = 2'd2;
                    end else if (cmd_window_bad) begin
                        done_result = 2'd1;
                        counts[`EV_CMD_REJECT] = 1'b1;
                    end else begin
                        record = {`RECORD_WIDTH{1'b0}};
                        record[`C_STATE]   = `CONN_OPENING;
                        record[`C_ORDERED] = command[`CMD_ORDERED];
                        record[`C_INC]     = command[`CMD_INC];
                        record[`C_QUOTA]   = command[`CMD_QUOTA];
                        record[`LIST_BASE+`LIST_WIDTH +: 13] = |command[15:12] ? 13'h1000 : command[12:0];
                        list = 120'd0;
                        list[`L_WINDOW] = |command[31:28] ? 13'h1000 : command[28:16];
                        record_en = 1'b1;
                        counts[`EV_OPEN] = 1'b1;
                    end
                end else if (command[`CMD_OP] == 2'd2) begin
                    if (s3_record_double || record[`C_STATE] == `CONN_CLOSED) begin
                        done_result = 2'd1;
                        counts[`EV_CMD_REJECT] = 1'b1;
                    end else begin
                        record[`C_STATE] = `CONN_CLOSED;
                        record_en = 1'b1;
                        counts[`EV_CLOSE] = 1'b1;
                        evaluate_step = 1'b1;
                    end
                end else begin
                    done_result = 2'd1;
                    counts[`EV_CMD_REJECT] = 1'b1;
                end
            end

            default: ;
            endcase
        end

        // working list back into the record
        if (klass)
            record[`LIST_BASE+`LIST_WIDTH +: `LIST_WIDTH] = list;
        else
            record[`LIST_BASE +: `LIST_WIDTH] = list;

        link_spawn = accepted && old_list[`L_LENGTH] != 13'd0;
        if (link_spawn) begin
            spawn_valid     = 1'b1;
            spawn           = {`PASS_WIDTH{1'b0}};
            spawn[`P_KIND]  = `K_LINK;
            spawn[`P_CONN]  = conn;
            spawn[`P_CLASS] = klass;
            spawn[`P_SLOT]  = old_list[`L_TAIL];
            spawn[`P_VALUE] = {4'd0, slot};
            spawn[`P_AUX]   = {3'd0, s3_record[31:19]};
        end

        // probe at the scrub visit, unless a release step is due
        probe_candidate = kind == `K_SCRUB && !s3_record_double && !port_down &&
                          (cfg_probe < 16'd64 || s3_record[`C_EPOCH] != probe_epoch) &&
                          (s3_record[`C_STATE] == `CONN_OPENING ||
                           (s3_record[`C_STATE] == `CONN_OPEN &&
                            s3_record[`LIST_BASE+58 +: 13] == 13'd0 &&
                            s3_record[`LIST_BASE+`LIST_WIDTH+58 +: 13] == 13'd0 &&
                            (s3_record[`LIST_BASE+45 +: 13] != 13'd0 ||
                             s3_record[`LIST_BASE+`LIST_WIDTH+45 +: 13] != 13'd0)));
    end

    // ========================================================================
    // S3C chain-step inputs
    // ========================================================================
    reg [`RECORD_WIDTH-1:0] s3c_record;
    reg [63:0]              s3c_entry;
    reg                     s3c_record_en, s3c_entry_en, s3c_push;
    reg                     s3c_spawn_valid, s3c_link, s3c_evaluate, s3c_candidate;
    reg [`PASS_WIDTH-1:0]   s3c_spawn;
    reg                     s3c_release_valid;
    reg [37:0]              s3c_release;
    reg                     s3c_resp;
    reg [60:0]              s3c_resp_data;
    reg                     s3c_done;
    reg [1:0]               s3c_done_result;
    reg [15:0]              s3c_counts;
    reg [3:0]               s3c_flags;
    reg                     s3c_alloc, s3c_pool_return;
    reg [11:0]              s3c_alloc_next;
    reg                     s3c_alloc_has_next;
    reg [15:0]              s3c_seq;
    reg                     s3c_probe;

    reg [12:0]              s3c_next_order;
    reg [9:0]               s3c_fix, s3b_fix, s4_fix, w_fix;
    always @(posedge clk) begin
        s3c_pass           <= s3_pass;
        s3c_record         <= record;
        s3c_entry          <= entry;
        s3c_record_en      <= record_en;
        s3c_entry_en       <= entry_en;
        s3c_push           <= entry_push;
        s3c_spawn_valid    <= spawn_valid;
        s3c_link           <= link_spawn;
        s3c_evaluate       <= evaluate_step;
        s3c_candidate      <= release_candidate;
        s3c_spawn          <= spawn;
        s3c_release_valid  <= release_valid;
        s3c_release        <= release_word;
        s3c_resp           <= resp_en;
        s3c_resp_data      <= resp_data;
        s3c_done           <= done_en;
        s3c_done_result    <= done_result;
        s3c_counts         <= counts;
        s3c_flags          <= {conn_reset,
                             locks(kind, s3_pass[`P_FLAG]) ? s3_record_double : s3_entry_double,
                             s3_entry_double || (s3_record_double && kind != `K_SWEEP),
                             s3_entry_single || (s3_record_single && kind != `K_SWEEP)};
        s3c_fix            <= {fix_trigger, fix_match, fix_match_owner};
        s3c_alloc          <= alloc_done;
        s3c_pool_return    <= pool_return;
        s3c_alloc_next     <= s3_entry[`E_NEXT];
        s3c_alloc_has_next <= s3_entry[`E_HAS_NEXT];
        s3c_seq            <= seq_value;
        s3c_probe          <= probe_candidate;
        s3c_next_order     <= s3_entry[`E_NEXT_ORDER];
    end

    reg [119:0] list_next;
    reg [24:0]  moved;

    always @* begin
        list_next = list_of(s3c_record, s3c_pass[`P_CLASS]);
        moved = {list_next[`L_REL_ORDER], list_next[`L_REL]};
        if (list_next[`L_RELEASED] + 13'd1 != list_next[`L_LENGTH])
            moved = {s3c_next_order, s3c_alloc_next};
        inputs_before = step_inputs(s3c_record, 1'b0, s3c_pass[`P_CLASS], 25'd0);
        inputs_after  = step_inputs(s3c_record, 1'b1, s3c_pass[`P_CLASS], {s3c_next_order, s3c_alloc_next});
    end

    // ========================================================================
    // S3B release decision
    // ========================================================================
    reg [`RECORD_WIDTH-1:0] s3b_record;
    reg [37:0]              s3b_released;
    reg [63:0]              s3b_entry;
    reg [57:0]              s3b_before, s3b_after;
    reg                     s3b_record_en, s3b_entry_en, s3b_push;
    reg                     s3b_spawn_valid, s3b_link, s3b_evaluate, s3b_candidate;
    reg [`PASS_WIDTH-1:0]   s3b_spawn;
    reg                     s3b_release_valid;
    reg [37:0]              s3b_release;
    reg                     s3b_resp;
    reg [60:0]              s3b_resp_data;
    reg                     s3b_done;
    reg [1:0]               s3b_done_result;
    reg [15:0]              s3b_counts;
    reg [3:0]               s3b_flags;
    reg                     s3b_alloc, s3b_pool_return;
    reg [11:0]              s3b_alloc_next;
    reg                     s3b_alloc_has_next;
    reg [15:0]              s3b_seq;
    reg                     s3b_probe;

    always @(posedge clk) begin
        s3b_pass           <= s3c_pass;
        s3b_record         <= s3c_record;
        s3b_released       <= {moved, list_next[`L_RELEASED] + 13'd1};
        s3b_entry          <= s3c_entry;
        s3b_before         <= inputs_before;
        s3b_after          <= inputs_after;
        s3b_record_en      <= s3c_record_en;
        s3b_entry_en       <= s3c_entry_en;
        s3b_push           <= s3c_push;
        s3b_spawn_valid    <= s3c_spawn_valid;
        s3b_link           <= s3c_link;
        s3b_evaluate       <= s3c_evaluate;
        s3b_candidate      <= s3c_candidate;
        s3b_spawn          <= s3c_spawn;
        s3b_release_valid  <= s3c_release_valid;
        s3b_release        <= s3c_release;
        s3b_resp           <= s3c_resp;
        s3b_resp_data      <= s3c_resp_data;
        s3b_done           <= s3c_done;
        s3b_done_result    <= s3c_done_result;
        s3b_counts         <= s3c_counts;
        s3b_flags          <= s3c_flags;
        s3b_alloc          <= s3c_alloc;
        s3b_pool_return    <= s3c_pool_return;
        s3b_alloc_next     <= s3c_alloc_next;
        s3b_alloc_has_next <= s3c_alloc_has_next;
        s3b_seq            <= s3c_seq;
        s3b_probe          <= s3c_probe;
        s3b_fix            <= s3c_fix;
    end

    wire        s3b_klass = s3b_pass[`P_CLASS];
    wire [11:0] s3b_slot  = s3b_pass[`P_SLOT];

    reg [`RECORD_WIDTH-1:0] out_record;
    reg [63:0]              out_entry;
    reg                     out_entry_en, out_release_valid, out_spawn_valid, out_probe;
    reg [37:0]              out_release;
    reg [`PASS_WIDTH-1:0]   out_spawn;
    reg [15:0]              out_counts;

    always @* begin
        step_before = step_of(s3b_before, port_down);
        step_after  = step_of(s3b_after, port_down);
        release_hit = s3b_candidate && step_before[17] && step_before[16:13] == `K_RELEASE &&
                      step_before[11:0] == s3b_slot && step_before[12] == s3b_klass;

        out_record        = s3b_record;
        out_entry         = s3b_entry;
        out_entry_en      = s3b_entry_en;
        out_release_valid = s3b_release_valid;
        out_release       = s3b_release;
        out_counts        = s3b_counts;
        if (release_hit) begin
            if (s3b_klass)
                out_record[`LIST_BASE+`LIST_WIDTH+58 +: 13] = s3b_released[12:0];
            else
                out_record[`LIST_BASE+58 +: 13] = s3b_released[12:0];
            if (s3b_klass)
                {out_record[`LIST_BASE+`LIST_WIDTH+107 +: 13], out_record[`LIST_BASE+`LIST_WIDTH+83 +: 12]} =
                    s3b_released[37:13];
            else
                {out_record[`LIST_BASE+107 +: 13], out_record[`LIST_BASE+83 +: 12]} = s3b_released[37:13];
            out_entry[`E_STATE] = `S_BUSY;
            out_entry_en        = 1'b1;
            out_release_valid   = 1'b1;
            out_release         = {s3b_slot, s3b_pass[`P_CONN], s3b_klass, s3b_seq, 1'b0};
            out_counts[`EV_RELEASE] = 1'b1;
        end

        step = release_hit ? step_after : step_before;
        out_spawn_valid = s3b_spawn_valid;
        out_spawn       = s3b_spawn;
        if (s3b_evaluate && !s3b_link) begin
            out_spawn = {`PASS_WIDTH{1'b0}};
            out_spawn[`P_CONN]  = s3b_pass[`P_CONN];
            out_spawn[`P_KIND]  = step[16:13];
            out_spawn[`P_CLASS] = step[12];
            out_spawn[`P_SLOT]  = step[11:0];
            out_spawn_valid     = step[17];

            // a stale or early release step ends its chain, the link pass resumes it
            if (s3b_pass[`P_KIND] == `K_RELEASE && !release_hit && step[16:13] == `K_RELEASE)
                out_spawn_valid = step[17] && !(step[11:0] == s3b_slot && step[12] == s3b_klass);
        end

        out_probe = s3b_probe && !probe_pending && !port_down &&
                    (s3b_record[`C_STATE] == `CONN_OPENING || !step_before[17]);
        if (out_probe)
            out_record[`C_EPOCH] = probe_epoch;
    end

    // ========================================================================
    // S4 and W registers
    // ========================================================================
    reg [`RECORD_WIDTH-1:0] s4_record;
    reg [63:0]              s4_entry;
    reg                     s4_record_en, s4_entry_en, s4_push;
    reg                     s4_spawn_valid;
    reg [`PASS_WIDTH-1:0]   s4_spawn;
    reg                     s4_release_valid;
    reg [37:0]              s4_release;
    reg                     s4_resp;
    reg [60:0]              s4_resp_data;
    reg                     s4_done;
    reg [1:0]               s4_done_result;
    reg [15:0]              s4_counts;
    reg [3:0]               s4_flags;
    reg                     s4_alloc, s4_pool_return;
    reg [11:0]              s4_alloc_next;
    reg                     s4_alloc_has_next;
    reg                     s4_probe;
    reg [15:0]              s4_probe_inc;

    reg                     w_record_en, w_entry_en, w_push;
    reg                     w_spawn_valid;
    reg [`PASS_WIDTH-1:0]   w_spawn;
    reg                     w_release_valid;
    reg [37:0]              w_release;
    reg                     w_resp;
    reg [60:0]              w_resp_data;
    reg                     w_done;
    reg [1:0]               w_done_result;
    reg [15:0]              w_counts;
    reg [3:0]               w_flags;
    reg                     w_alloc;
    reg [11:0]              w_alloc_next;
    reg                     w_alloc_has_next;

    // a freed entry joins the push list, forwarded past a push in W
    wire [11:0] push_next  = (w_valid && w_push) ? w_pass[`P_SLOT] : b_head;
    wire        push_chain = (w_valid && w_push) || b_valid;

    assign wr_record = s4_record;
    assign wr_entry  = s4_push ? {s4_entry[63:54], push_chain, 13'd0, push_next, s4_entry[27:0]}
                               : s4_entry;

    assign wr_record_en = w_valid && w_record_en;
    assign wr_conn      = w_pass[`P_CONN];
    assign wr_entry_en  = w_valid && w_entry_en;
    assign wr_slot      = w_pass[`P_SLOT];

    assign spawn_out    = {w_valid && w_spawn_valid, w_spawn};
    assign release_out  = {w_valid && w_release_valid, w_release};
    assign resp_valid   = w_valid && w_resp;
    assign resp_word    = w_resp_data;
    assign cmd_done     = w_valid && w_done;
    assign cmd_result   = w_done_result;
    assign ev_counts    = w_valid ? w_counts : 16'd0;
    assign ev_flags     = w_valid ? w_flags : 4'd0;

    always @(posedge clk or posedge rst) begin
        if (rst)
            sweep_wrap <= 1'b0;
        else
            sweep_wrap <= pick_sweep && sweep_ptr == 12'hFFF;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            {s1_lock, s1r_lock, s2_lock, s3_lock, s3c_lock, s3b_lock, s4_lock} <= 7'd0;
            s1_valid <= 1'b0;
            s1r_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s3c_valid <= 1'b0;
            s3b_valid <= 1'b0;
            s4_valid <= 1'b0;
            w_valid  <= 1'b0;
        end else begin
            s1_lock   <= s0_lock;
            s1r_lock  <= s1_lock;
            s2_lock   <= s1r_lock;
            s3_lock   <= s2_lock;
            s3c_lock  <= s3_lock;
            s3b_lock  <= s3c_lock;
            s4_lock   <= s3b_lock;
            s1_valid  <= s0_valid;
            s1r_valid <= s1_valid;
            s2_valid  <= s1r_valid;
            s3_valid  <= s2_valid;
            s3c_valid <= s3_valid;
            s3b_valid <= s3c_valid;
            s4_valid  <= s3b_valid;
            w_valid   <= s4_valid;
        end
    end

    always @(posedge clk) begin
        s1_pass  <= s0_pass;
        s1r_pass <= s1_pass;
        s2_pass  <= s1r_pass;
        s3_pass  <= s2_pass;
        s4_pass  <= s3b_pass;
        w_pass   <= s4_pass;

        s3_record        <= record_read;
        s3_entry         <= entry_read;
        s3_record_single <= |record_single;
        s3_record_double <= |record_double;
        s3_entry_single  <= entry_single;
        s3_entry_double  <= entry_double;

        s4_record         <= out_record;
        s4_entry          <= out_entry;
        s4_record_en      <= s3b_record_en;
        s4_entry_en       <= out_entry_en;
        s4_push           <= s3b_push || s3b_pool_return;
        s4_spawn_valid    <= out_spawn_valid;
        s4_spawn          <= out_spawn;
        s4_release_valid  <= out_release_valid;
        s4_release        <= out_release;
        s4_resp           <= s3b_resp;
        s4_resp_data      <= s3b_resp_data;
        s4_done           <= s3b_done;
        s4_done_result    <= s3b_done_result;
        s4_counts         <= out_counts;
        s4_flags          <= s3b_flags;
        s4_alloc          <= s3b_alloc;
        s4_pool_return    <= s3b_pool_return;
        s4_alloc_next     <= s3b_alloc_next;
        s4_alloc_has_next <= s3b_alloc_has_next;
        s4_probe          <= out_probe;
        s4_probe_inc      <= s3b_record[`C_INC];
        s4_fix            <= s3b_fix;

        w_record_en      <= s4_record_en;
        w_entry_en       <= s4_entry_en || s4_pool_return;
        w_push           <= s4_push;
        w_spawn_valid    <= s4_spawn_valid;
        w_spawn          <= s4_spawn;
        w_release_valid  <= s4_release_valid;
        w_release        <= s4_release;
        w_resp           <= s4_resp;
        w_resp_data      <= s4_resp_data;
        w_done           <= s4_done;
        w_done_result    <= s4_done_result;
        w_counts         <= s4_counts;
        w_flags          <= s4_flags;
        w_alloc          <= s4_alloc;
        w_alloc_next     <= s4_alloc_next;
        w_alloc_has_next <= s4_alloc_has_next;
        w_fix            <= s4_fix;
    end

    // ========================================================================
    // Feedback next state
    // ========================================================================
    reg [3:0]            n_cq_wr, n_cq_rd, n_rq_wr, n_rq_rd;
    reg [4:0]            n_cq_count, n_rq_count;
    reg [47:0]           n_pool;
    reg [2:0]            n_pool_count;
    reg [11:0]           n_a_head, n_b_head;
    reg                  n_a_valid, n_b_valid;
    reg [12:0]           n_free_total;
    reg                  n_alloc_busy;
    reg [11:0]           n_sweep_ptr;
    reg [5:0]            n_pass_count;
    reg                  n_sweep_turn;
    reg [7:0]            n_scrub_ptr;
    reg                  n_scrub_due;
    reg [`CMD_WIDTH-1:0] n_command;
    reg                  n_cmd_due;
    reg [12:0]           n_rebuild;
    reg                  n_rebuilding;
    reg                  w_push_now, swap;
    reg                  n_probe_pending;
    reg [7:0]            n_probe_target, n_probe_prescale;
    reg [15:0]           n_probe_inc, n_probe_count;
    reg [1:0]            n_probe_epoch;
    reg                  n_rderr_due;
    reg [11:0]           n_rderr_slot;
    reg                  n_cmd_window_bad;
    reg [1:0]            n_fix_phase;
    reg [11:0]           n_fix_slot;
    reg [7:0]            n_fix_owner;
    reg                  n_fix_found;
    reg [12:0]           n_fix_count;
    reg                  w_sweep;

    always @* begin
        n_cq_wr = cq_wr;  n_cq_rd = cq_rd;  n_cq_count = cq_count;
        n_rq_wr = rq_wr;  n_rq_rd = rq_rd;  n_rq_count = rq_count;
        n_pool = pool;  n_pool_count = pool_count;
        n_a_head = a_head;  n_a_valid = a_valid;
        n_b_head = b_head;  n_b_valid = b_valid;
        n_free_total = free_total;
        n_alloc_busy = alloc_busy;
        n_sweep_ptr = sweep_ptr;  n_pass_count = pass_count;
        n_sweep_turn = !sweep_turn;
        n_scrub_ptr = scrub_ptr;  n_scrub_due = scrub_due || scrub_tick;
        n_command = command;  n_cmd_due = cmd_due;  n_cmd_window_bad = cmd_window_bad;
        n_rebuild = rebuild;  n_rebuilding = rebuilding;
        n_probe_pending = probe_pending && !probe_take && !port_down;
        n_rderr_due  = (rderr_due && !pick_rderr) || rd_error_valid;
        n_rderr_slot = rd_error_valid && !(rderr_due && !pick_rderr) ? rd_error_slot : rderr_slot;
        n_probe_target = probe_target;  n_probe_inc = probe_inc;
        n_probe_prescale = probe_prescale + 8'd1;
        n_probe_count = probe_count;  n_probe_epoch = probe_epoch;
        n_fix_phase = fix_phase;  n_fix_slot = fix_slot;  n_fix_owner = fix_owner;
        n_fix_found = fix_found;  n_fix_count = fix_count;

        // continuation queue
        if (spawn_voted[`PASS_WIDTH]) begin
            n_cq_wr = cq_wr + 4'd1;
            n_cq_count = n_cq_count + 5'd1;
        end
        if (pick_cont) begin
            n_cq_rd = cq_rd + 4'd1;
            n_cq_count = n_cq_count - 5'd1;
        end

        // release queue
        if (release_voted[38]) begin
            n_rq_wr = rq_wr + 4'd1;
            n_rq_count = n_rq_count + 5'd1;
        end
        if (rel_take && rq_count != 5'd0 && !rebuilding) begin
            n_rq_rd = rq_rd + 4'd1;
            n_rq_count = n_rq_count - 5'd1;
        end

        // slot pool, filled from the pop list and taken in S0
        if (pick_new && new_has_slot) begin
            n_pool = {12'd0, pool[47:12]};
            n_pool_count = pool_count - 3'd1;
            n_free_total = free_total - 13'd1;
        end
        if (pick_alloc) begin
            n_alloc_busy = 1'b1;
        end
        if (w_valid && w_alloc) begin
            case (n_pool_count[1:0])
            2'd0: n_pool[11:0]  = w_pass[`P_SLOT];
            2'd1: n_pool[23:12] = w_pass[`P_SLOT];
            2'd2: n_pool[35:24] = w_pass[`P_SLOT];
            2'd3: n_pool[47:36] = w_pass[`P_SLOT];
            endcase
            n_pool_count = n_pool_count + 3'd1;
            n_a_head  = w_alloc_next;
            n_a_valid = w_alloc_has_next;
            n_alloc_busy = 1'b0;
        end

        // push list, swapped in when the pop list runs dry
        w_push_now = w_valid && w_push;
        if (w_push_now) begin
            n_b_head = w_pass[`P_SLOT];
            n_b_valid = 1'b1;
            n_free_total = n_free_total + 13'd1;
        end
        swap = !n_a_valid && !alloc_busy && !(s4_valid && s4_push) && n_b_valid && !pick_alloc;
        if (swap) begin
            n_a_head  = n_b_head;
            n_a_valid = 1'b1;
            n_b_valid = 1'b0;
        end

        // sweep
        if (pick_sweep) begin
            n_sweep_ptr = sweep_ptr + 12'd1;
            if (sweep_ptr == 12'hFFF && !port_down)
                n_pass_count = pass_count + 6'd1;
        end

        // scrub slot
        if (pick_scrub) begin
            n_scrub_ptr = scrub_ptr + 8'd1;
            n_scrub_due = scrub_tick;
        end

        // commands
        if (cmd_valid && !cmd_due) begin
            n_command = cmd_data;
            n_cmd_window_bad = cmd_data[`CMD_REQ_WINDOW] > 16'h8000 || cmd_data[`CMD_DATA_WINDOW] > 16'h8000;
            n_cmd_due = 1'b1;
        end
        if (pick_cmd)
            n_cmd_due = 1'b0;

        // probe interval timer, 0 acting as 1
        if (probe_prescale == 8'hFF) begin
            if (probe_count + 16'd1 >= cfg_probe) begin
                n_probe_count = 16'd0;
                n_probe_epoch = probe_epoch + 2'd1;
            end else
                n_probe_count = probe_count + 16'd1;
        end

        // probe handed over from S4
        if (s4_valid && s4_probe) begin
            n_probe_pending = 1'b1;
            n_probe_target  = s4_pass[`P_CONN];
            n_probe_inc     = s4_probe_inc;
        end

        // tracker repair, search and purge ride on the sweep
        w_sweep = w_valid && w_pass[`P_KIND] == `K_SWEEP;
        case (fix_phase)
        FIX_IDLE:
            if (w_valid && w_fix[9]) begin
                n_fix_phase = FIX_SEARCH;
                n_fix_slot  = w_pass[`P_SLOT];
                n_fix_found = 1'b0;
                n_fix_count = 13'd0;
            end
        FIX_SEARCH:
            if (w_sweep) begin
                n_fix_count = fix_count + 13'd1;
                if (w_fix[8]) begin
                    n_fix_found = 1'b1;
                    n_fix_owner = w_fix[7:0];
                end
                if (fix_count == FIX_SPAN - 13'd1)
                    n_fix_phase = (fix_found || w_fix[8]) ? FIX_RESET : FIX_IDLE;
            end
        FIX_RESET:
            if (pick_repair) begin
                n_fix_phase = FIX_PURGE;
                n_fix_count = 13'd0;
            end
        default:
            if (w_sweep) begin
                n_fix_count = fix_count + 13'd1;
                if (fix_count == FIX_SPAN - 13'd1)
                    n_fix_phase = FIX_IDLE;
            end
        endcase

        // table rebuild after reset
        if (pick_rebuild) begin
            n_rebuild = rebuild + 13'd1;
            if (rebuild == 13'd4095) begin
                n_rebuilding = 1'b0;
                n_a_head     = 12'd0;
                n_a_valid    = 1'b1;
                n_b_valid    = 1'b0;
                n_free_total = 13'd4096;
                n_pool_count = 3'd0;
            end
        end
    end

    reg [FB_WIDTH-1:0] state;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= {FB_WIDTH{1'b0}};
            state[231] <= 1'b1;
        end else begin
            state <= {n_fix_count, n_fix_found, n_fix_owner, n_fix_slot, n_fix_phase,
                      n_cmd_window_bad, n_rderr_slot, n_rderr_due, n_probe_epoch, n_probe_count, n_probe_prescale, n_probe_inc, n_probe_target,
                      n_probe_pending, n_rebuilding, n_rebuild, n_cmd_due, n_command, n_scrub_due, n_scrub_ptr,
                      n_sweep_turn, n_pass_count, n_sweep_ptr, n_alloc_busy, n_free_total,
                      n_b_valid, n_b_head, n_a_valid, n_a_head, n_pool_count, n_pool,
                      n_rq_count, n_rq_rd, n_rq_wr, n_cq_count, n_cq_rd, n_cq_wr};
        end
    end

    assign fb_out = state;

    assign probe_valid       = state[232];
    assign probe_conn        = state[240:233];
    assign probe_incarnation = state[256:241];

endmodule
