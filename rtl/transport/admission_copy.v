// ============================================================================
// admission_copy.v  One copy of the admission and tracker control
// ============================================================================

`include "engine_defs.vh"

(* keep_hierarchy *)
module admission_copy #(
    parameter COPY = 0,
    parameter FB_WIDTH = 232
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
    reg                     s1_valid, s1r_valid, s2_valid, s3_valid, s4_valid, w_valid;
    reg [`PASS_WIDTH-1:0]   s1_pass, s1r_pass, s2_pass, s3_pass, s4_pass, w_pass;

    // ========================================================================
    // S0 select
    // ========================================================================
    function locks;
        input [3:0] kind;
        begin
            locks = !(kind == `K_DONE || kind == `K_SWEEP || kind == `K_ALLOC ||
                      kind == `K_REBUILD || kind == `K_NONE);
        end
    endfunction

    // The pass in W does not block S0, because its write lands at the end of
    // that cycle, before the waiting pass reads in S1.
    wire [4:0] stage_locks = {s1_valid  && locks(s1_pass[`P_KIND]),
                              s1r_valid && locks(s1r_pass[`P_KIND]),
                              s2_valid  && locks(s2_pass[`P_KIND]),
                              s3_valid  && locks(s3_pass[`P_KIND]),
                              s4_valid  && locks(s4_pass[`P_KIND])};
    wire [39:0] stage_conns = {s1_pass[`P_CONN], s1r_pass[`P_CONN], s2_pass[`P_CONN],
                               s3_pass[`P_CONN], s4_pass[`P_CONN]};

    function blocked;
        input [7:0]  conn;
        input [4:0]  busy;
        input [39:0] conns;
        integer      stage;
        begin
            blocked = 1'b0;
            for (stage = 0; stage < 5; stage = stage + 1)
                if (busy[stage] && conns[8*stage +: 8] == conn)
                    blocked = 1'b1;
        end
    endfunction

    wire [2:0] in_flight = {2'd0, s1_valid} + {2'd0, s1r_valid} + {2'd0, s2_valid} +
                           {2'd0, s3_valid} + {2'd0, s4_valid} + {2'd0, w_valid};

    // room for every pass in flight to spawn and to release once more
    wire room_rq = {1'b0, rq_count} + {3'd0, in_flight} < 6'd15;
    wire room    = room_rq && ({1'b0, cq_count} + {3'd0, in_flight} < 6'd14);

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
    wire free_slot_1  = free_slot_0 && !pick_scrub && !pick_cmd;
    wire pick_sweep_1 = free_slot_1 && sweep_turn;
    wire pick_ctrl    = free_slot_1 && !sweep_turn && ctrl_valid && !blocked(ctrl_conn, stage_locks, stage_conns);
    wire pick_new     = free_slot_1 && !sweep_turn && !pick_ctrl && new_valid &&
                        !new_waits_slot && !blocked(new_conn, stage_locks, stage_conns);
    wire pick_sweep   = pick_sweep_1 || (free_slot_1 && !sweep_turn && !pick_ctrl && !pick_new);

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
    reg [15:0]  span;
    reg [5:0]   age;
    reg         hold_release;

    // admission of the first unreleased entry of a class
    function admissible;
        input [`RECORD_WIDTH-1:0] rec;
        input                     k;
        reg   [119:0]             l;
        reg   [15:0]              q;
        begin
            l = list_of(rec, k);
            q = l[`L_NEXT_SEQ] - {3'd0, l[`L_LENGTH]} + {3'd0, l[`L_RELEASED]};
            admissible = ({3'd0, l[`L_RELEASED]} < {3'd0, l[`L_LENGTH]}) &&
                         ((q - l[`L_ACKED]) < {3'd0, l[`L_WINDOW]}) &&
                         (!k || seq_before(q, rec[`C_LIMIT]));
        end
    endfunction

    // pick the next chain step from a record
    task evaluate;
        input [`RECORD_WIDTH-1:0] rec;
        reg   [119:0] l0, l1;
        reg           pending0, pending1, use1;
        reg   [15:0]  head_seq0, head_seq1;
        begin
            l0 = list_of(rec, 1'b0);
            l1 = list_of(rec, 1'b1);
            head_seq0 = l0[`L_NEXT_SEQ] - {3'd0, l0[`L_LENGTH]};
            head_seq1 = l1[`L_NEXT_SEQ] - {3'd0, l1[`L_LENGTH]};
            pending0  = l0[`L_RELEASED] < l0[`L_LENGTH];
            pending1  = l1[`L_RELEASED] < l1[`L_LENGTH];
            spawn = {`PASS_WIDTH{1'b0}};
            spawn[`P_CONN] = conn;
            spawn_valid = 1'b0;
            if (rec[`C_STATE] == `CONN_CLOSED) begin
                if (l0[`L_LENGTH] != 13'd0 || l1[`L_LENGTH] != 13'd0) begin
                    use1 = l0[`L_LENGTH] == 13'd0;
                    spawn[`P_KIND]  = `K_CLOSE;
                    spawn[`P_CLASS] = use1;
                    spawn[`P_SLOT]  = use1 ? l1[`L_HEAD] : l0[`L_HEAD];
                    spawn_valid = 1'b1;
                end
            end else if (l0[`L_LENGTH] != 13'd0 && seq_before(head_seq0, l0[`L_ACKED])) begin
                spawn[`P_KIND]  = `K_FREE;
                spawn[`P_CLASS] = 1'b0;
                spawn[`P_SLOT]  = l0[`L_HEAD];
                spawn_valid = 1'b1;
            end else if (l1[`L_LENGTH] != 13'd0 && seq_before(head_seq1, l1[`L_ACKED])) begin
                spawn[`P_KIND]  = `K_FREE;
                spawn[`P_CLASS] = 1'b1;
                spawn[`P_SLOT]  = l1[`L_HEAD];
                spawn_valid = 1'b1;
            end else if (rec[`C_STATE] == `CONN_OPEN && !hold_release) begin
                if (rec[`C_ORDERED]) begin
                    use1 = pending1 && (!pending0 ||
                           ((l1[`L_REL_ORDER] - l0[`L_REL_ORDER]) & 13'h1000) != 13'd0);
                    if (use1 ? admissible(rec, 1'b1) : (pending0 && admissible(rec, 1'b0))) begin
                        spawn[`P_KIND]  = `K_RELEASE;
                        spawn[`P_CLASS] = use1;
                        spawn[`P_SLOT]  = use1 ? l1[`L_REL] : l0[`L_REL];
                        spawn_valid = 1'b1;
                    end
                end else if (admissible(rec, 1'b0) || admissible(rec, 1'b1)) begin
                    use1 = !admissible(rec, 1'b0);
                    spawn[`P_KIND]  = `K_RELEASE;
                    spawn[`P_CLASS] = use1;
                    spawn[`P_SLOT]  = use1 ? l1[`L_REL] : l0[`L_REL];
                    spawn_valid = 1'b1;
                end
            end
        end
    endtask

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

    task put_list;
        begin
            if (klass)
                record[`LIST_BASE+`LIST_WIDTH +: `LIST_WIDTH] = list;
            else
                record[`LIST_BASE +: `LIST_WIDTH] = list;
        end
    endtask

    always @* begin
        hold_release = port_down;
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
        owned         = s3_entry[`E_STATE] != `S_FREE && s3_entry[`E_CONN] == conn &&
                        s3_entry[`E_CLASS] == klass;
        link_pending  = s3_entry[`E_HAS_NEXT] == 1'b0 && list[`L_TAIL] != slot;
        seq_value     = 16'd0;
        span          = 16'd0;
        age           = pass_count - s3_entry[`E_STAMP];

        // A double error in a connection word resets the connection. Its
        // tracker entries are left behind because their list is lost.
        if (locks(kind) && kind != `K_COMMAND && s3_record_double) begin
            record     = {`RECORD_WIDTH{1'b0}};
            record_en  = 1'b1;
            conn_reset = 1'b1;
            if (kind == `K_NEW) begin
                resp_en = 1'b1;
                pool_return = s3_pass[`P_HAS_SLOT];
                    entry = 64'd0;
                counts[`EV_DROP_CLOSED] = 1'b1;
            end
        end else begin
            case (kind)
            `K_REBUILD: begin
                entry = 64'd0;
                entry[`E_NEXT]     = slot + 12'd1;
                entry[`E_HAS_NEXT] = slot != 12'hFFF;
                entry_en = 1'b1;
                record = {`RECORD_WIDTH{1'b0}};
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
                    put_list;
                    record[`C_NEXT_ORDER] = record[`C_NEXT_ORDER] + 16'd1;
                    record[`C_HELD]       = record[`C_HELD] + 13'd1;

                    // release at once when the new entry is the one due
                    evaluate(record);
                    if (spawn_valid && spawn[`P_KIND] == `K_RELEASE && spawn[`P_SLOT] == slot &&
                        spawn[`P_CLASS] == klass) begin
                        list = list_of(record, klass);
                        list[`L_RELEASED] = list[`L_RELEASED] + 13'd1;
                        put_list;
                        entry[`E_STATE] = `S_BUSY;
                        release_valid = 1'b1;
                        release_word  = {slot, conn, klass, seq_value, 1'b0};
                        counts[`EV_RELEASE] = 1'b1;
                        evaluate(record);
                    end
                    if (old_list[`L_LENGTH] != 13'd0) begin
                        spawn_valid     = 1'b1;
                        spawn           = {`PASS_WIDTH{1'b0}};
                        spawn[`P_KIND]  = `K_LINK;
                        spawn[`P_CONN]  = conn;
                        spawn[`P_CLASS] = klass;
                        spawn[`P_SLOT]  = old_list[`L_TAIL];
                        spawn[`P_VALUE] = {4'd0, slot};
                        spawn[`P_AUX]   = {3'd0, s3_record[31:19]};
                    end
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
                evaluate(record);
            end

            `K_CTRL: begin
                record_en = 1'b1;
                if (s3_pass[`P_FLAG]) begin
                    counts[`EV_CTRL_PARITY] = 1'b1;
                    record_en = 1'b0;
                end else if (record[`C_STATE] == `CONN_CLOSED) begin
                    counts[`EV_CTRL_IGNORED] = 1'b1;
                    record_en = 1'b0;
                end else if (s3_pass[`P_AUX] != record[`C_INC]) begin
                    counts[`EV_CTRL_STALE] = 1'b1;
                    record_en = 1'b0;
                end else begin
                    record[`C_STATE] = `CONN_OPEN;
                    seq_value = s3_pass[`P_VALUE];
                    case (s3_pass[`P_TYPE])
                    2'd1: begin
                        span = list[`L_NEXT_SEQ] - list[`L_ACKED];
                        if ((seq_value - list[`L_ACKED]) > span)
                            counts[`EV_CTRL_IGNORED] = 1'b1;
                        else begin
                            list[`L_ACKED] = seq_value;
                            put_list;
                        end
                    end
                    2'd2: begin
                        if (seq_before(record[`C_LIMIT], seq_value))
                            record[`C_LIMIT] = seq_value;
                        else if (seq_value != record[`C_LIMIT])
                            counts[`EV_CREDIT_STALE] = 1'b1;
                    end
                    default: counts[`EV_CTRL_IGNORED] = 1'b1;
                    endcase
                    evaluate(record);
                end
            end

            `K_FREE: begin
                record_en = 1'b1;
                if (owned && list[`L_LENGTH] != 13'd0 && list[`L_HEAD] == slot && !link_pending &&
                    seq_before(s3_entry[`E_SEQ], list[`L_ACKED])) begin
                    unlink_head;
                    put_list;
                    free_or_hold;
                end
                evaluate(record);
            end

            `K_CLOSE: begin
                record_en = 1'b1;
                if (owned && list[`L_LENGTH] != 13'd0 && list[`L_HEAD] == slot && !link_pending) begin
                    unlink_head;
                    put_list;
                    free_or_hold;
                end
                evaluate(record);
            end

            `K_RELEASE: begin
                record_en = 1'b1;
                evaluate(record);
                if (spawn_valid && spawn[`P_KIND] == `K_RELEASE && spawn[`P_SLOT] == slot &&
                    spawn[`P_CLASS] == klass && owned && !link_pending) begin
                    if (list[`L_RELEASED] + 13'd1 != list[`L_LENGTH]) begin
                        list[`L_REL]       = entry[`E_NEXT];
                        list[`L_REL_ORDER] = entry[`E_NEXT_ORDER];
                    end
                    list[`L_RELEASED] = list[`L_RELEASED] + 13'd1;
                    put_list;
                    entry[`E_STATE] = `S_BUSY;
                    entry_en = 1'b1;
                    release_valid = 1'b1;
                    release_word  = {slot, conn, klass, s3_entry[`E_SEQ], 1'b0};
                    counts[`EV_RELEASE] = 1'b1;
                    evaluate(record);
                end else if (spawn_valid && spawn[`P_KIND] == `K_RELEASE) begin
                    // a stale or early step ends its chain, the link pass resumes it
                    spawn_valid = !(spawn[`P_SLOT] == slot && spawn[`P_CLASS] == klass);
                end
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
                if (s3_entry[`E_STATE] == `S_SENT && cfg_timeout != 6'd0 && age >= cfg_timeout &&
                    !port_down) begin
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

            `K_COMMAND: begin
                done_en = 1'b1;
                if (command[`CMD_OP] == 2'd1) begin
                    if (!s3_record_double && record[`C_STATE] != `CONN_CLOSED) begin
                        done_result = 2'd1;
                        counts[`EV_CMD_REJECT] = 1'b1;
                    end else if (!s3_record_double && record[`C_HELD] != 13'd0) begin
                        done_result = 2'd2;
                    end else if (command[`CMD_REQ_WINDOW] > 16'h8000 || command[`CMD_DATA_WINDOW] > 16'h8000) begin
                        done_result = 2'd1;
                        counts[`EV_CMD_REJECT] = 1'b1;
                    end else begin
                        record = {`RECORD_WIDTH{1'b0}};
                        record[`C_STATE]   = `CONN_OPENING;
                        record[`C_ORDERED] = command[`CMD_ORDERED];
                        record[`C_INC]     = command[`CMD_INC];
                        record[`C_QUOTA]   = command[`CMD_QUOTA];
                        record[`LIST_BASE +: 13] = |command[31:28] ? 13'h1000 : command[28:16];
                        record[`LIST_BASE+`LIST_WIDTH +: 13] = |command[15:12] ? 13'h1000 : command[12:0];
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
                        evaluate(record);
                    end
                end else begin
                    done_result = 2'd1;
                    counts[`EV_CMD_REJECT] = 1'b1;
                end
            end

            default: ;
            endcase
        end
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
            s1_valid <= 1'b0;
            s1r_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            w_valid  <= 1'b0;
        end else begin
            s1_valid  <= s0_valid;
            s1r_valid <= s1_valid;
            s2_valid  <= s1r_valid;
            s3_valid  <= s2_valid;
            s4_valid  <= s3_valid;
            w_valid   <= s4_valid;
        end
    end

    always @(posedge clk) begin
        s1_pass  <= s0_pass;
        s1r_pass <= s1_pass;
        s2_pass  <= s1r_pass;
        s3_pass  <= s2_pass;
        s4_pass  <= s3_pass;
        w_pass   <= s4_pass;

        s3_record        <= record_read;
        s3_entry         <= entry_read;
        s3_record_single <= |record_single;
        s3_record_double <= |record_double;
        s3_entry_single  <= entry_single;
        s3_entry_double  <= entry_double;

        s4_record         <= record;
        s4_entry          <= entry;
        s4_record_en      <= record_en;
        s4_entry_en       <= entry_en;
        s4_push           <= entry_push || pool_return;
        s4_spawn_valid    <= spawn_valid;
        s4_spawn          <= spawn;
        s4_release_valid  <= release_valid;
        s4_release        <= release_word;
        s4_resp           <= resp_en;
        s4_resp_data      <= resp_data;
        s4_done           <= done_en;
        s4_done_result    <= done_result;
        s4_counts         <= counts;
        s4_flags          <= {conn_reset,
                              locks(kind) ? s3_record_double : s3_entry_double,
                              s3_entry_double || s3_record_double,
                              s3_entry_single || s3_record_single};
        s4_alloc          <= alloc_done;
        s4_pool_return    <= pool_return;
        s4_alloc_next     <= s3_entry[`E_NEXT];
        s4_alloc_has_next <= s3_entry[`E_HAS_NEXT];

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
        n_command = command;  n_cmd_due = cmd_due;
        n_rebuild = rebuild;  n_rebuilding = rebuilding;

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
            n_cmd_due = 1'b1;
        end
        if (pick_cmd)
            n_cmd_due = 1'b0;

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
            state <= {n_rebuilding, n_rebuild, n_cmd_due, n_command, n_scrub_due, n_scrub_ptr,
                      n_sweep_turn, n_pass_count, n_sweep_ptr, n_alloc_busy, n_free_total,
                      n_b_valid, n_b_head, n_a_valid, n_a_head, n_pool_count, n_pool,
                      n_rq_count, n_rq_rd, n_rq_wr, n_cq_count, n_cq_rd, n_cq_wr};
        end
    end

    assign fb_out = state;

endmodule
