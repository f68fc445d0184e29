// ============================================================================
// admission_copy_lean.v  One copy of the micro-sequenced admission control
// ============================================================================

`include "engine_defs.vh"
`include "../transport/lean_defs.vh"

module admission_copy_lean #(
    parameter COPY = 0
) (
    input  wire                        clk,
    input  wire                        rst,

    // event sources
    input  wire                        new_valid,
    input  wire [7:0]                  new_conn,
    input  wire                        new_class,
    input  wire [10:0]                 new_length,
    input  wire                        new_parity,
    input  wire                        ctrl_valid,
    input  wire [1:0]                  ctrl_type,
    input  wire                        ctrl_class,
    input  wire [7:0]                  ctrl_conn,
    input  wire [15:0]                 ctrl_value,
    input  wire [15:0]                 ctrl_incarnation,
    input  wire                        ctrl_parity,
    input  wire                        rel_ready,
    input  wire                        probe_ready,
    input  wire                        done_valid,
    input  wire [11:0]                 done_slot,
    input  wire                        rd_error_valid,
    input  wire [11:0]                 rd_error_slot,
    input  wire                        cmd_valid,
    input  wire [`CMD_WIDTH-1:0]       cmd_data,
    input  wire [`CFG_WIDTH-1:0]       cfg,
    input  wire                        port_down,
    input  wire                        scrub_tick,

    // voted feedback
    output wire [`LEAN_STATE_BITS-1:0] state_out,
    input  wire [`LEAN_STATE_BITS-1:0] state_a,
    input  wire [`LEAN_STATE_BITS-1:0] state_b,
    input  wire [`LEAN_STATE_BITS-1:0] state_c,
    output wire [8:0]                  next_out,
    input  wire [8:0]                  next_a,
    input  wire [8:0]                  next_b,
    input  wire [8:0]                  next_c,
    output wire [`LEAN_WRITE_BITS-1:0] write_out,
    input  wire [`LEAN_WRITE_BITS-1:0] write_a,
    input  wire [`LEAN_WRITE_BITS-1:0] write_b,
    input  wire [`LEAN_WRITE_BITS-1:0] write_c,

    // shared RAMs, voted outside
    input  wire [71:0]                 word_raw,
    output wire                        table_rd,
    output wire                        tracker_rd,
    output wire [11:0]                 rd_addr,
    output wire                        table_wr,
    output wire                        tracker_wr,
    output wire [11:0]                 wr_addr,
    output wire                        free_rd,
    output wire                        free_wr,

    // outputs, voted outside
    output wire                        new_take,
    output wire                        ctrl_take,
    output wire                        resp_valid,
    output wire                        rel_valid,
    output wire                        probe_valid,
    output wire [63:0]                 out_word,
    output wire                        cmd_done,
    output wire [1:0]                  cmd_result,
    output wire [4:0]                  ev_code,
    output wire [3:0]                  ev_flags
);

`include "../transport/lean_entries.vh"

    // ========================================================================
    // Voted state
    // ========================================================================
    wire [`LEAN_STATE_BITS-1:0] voted;

    vote3 #(.WIDTH(`LEAN_STATE_BITS)) state_voter (
        .a (state_a), .b (state_b), .c (state_c), .y (voted)
    );

    wire [8:0]  pc_step, ret_pc;
    wire [15:0] acc, flags, interval;
    wire [7:0]  conn, scrub_ptr, prescale, probe_epoch;
    wire        klass, derr, serr, ready, scrub_pending, cmd_pending, rderr_pending;
    wire        sweep_held;
    wire [1:0]  ctype, kind, blocked, phase;
    wire [2:0]  chunk;
    wire [12:0] free_head, free_tail, linger;
    wire [4:0]  done_wr, done_rd, attn_wr, attn_rd, cont_wr, cont_rd;
    wire [11:0] sweep_ptr, rderr_slot;
    wire [3:0]  epoch, scrub_pass;

    // The last five fields are also voted by the shared logic, at the
    // LEAN_* positions of the state word.
    assign {pc_step, ret_pc, ctype, kind, flags, chunk, blocked, derr, serr, ready,
            done_wr, done_rd, attn_wr, attn_rd, cont_wr, cont_rd,
            sweep_ptr, phase, epoch, prescale, interval, probe_epoch,
            scrub_pending, scrub_ptr, scrub_pass, cmd_pending, rderr_pending, rderr_slot, linger,
            sweep_held, free_head, free_tail, acc, conn, klass} = voted;

    reg [8:0]  pc_step_next, ret_next;
    reg [15:0] acc_next, flags_next, interval_next;
    reg [7:0]  conn_next, scrub_ptr_next, prescale_next, probe_epoch_next;
    reg        klass_next, derr_next, serr_next, ready_next, scrub_pending_next, cmd_pending_next;
    reg        rderr_pending_next, sweep_held_next;
    reg [1:0]  ctype_next, kind_next, blocked_next, phase_next;
    reg [2:0]  chunk_next;
    reg [12:0] free_head_next, free_tail_next, linger_next;
    reg [4:0]  done_wr_next, done_rd_next, attn_wr_next, attn_rd_next, cont_wr_next, cont_rd_next;
    reg [11:0] sweep_ptr_next, rderr_slot_next;
    reg [3:0]  epoch_next, scrub_pass_next;

    // ========================================================================
    // Step phases
    // ========================================================================
    // Every step takes an operand cycle and an execute cycle. The next word
    // is fetched during the operand cycle on the expected side of the
    // branch and the other side during the execute cycle, so a step that
    // goes the other way costs one refetch cycle. The refetch code is zero,
    // which is also the phase out of reset.
    localparam [1:0] PH_REFETCH = 2'd0, PH_OPERAND = 2'd1, PH_EXECUTE = 2'd2;

    wire operand_cycle = phase == PH_OPERAND;
    wire execute = phase == PH_EXECUTE;

    // The rebuild step clears one slot in every operand cycle and stays in
    // that phase up to the last slot, which it executes as programmed. This
    // keeps the rebuild after a core reset at one cycle per slot.
    wire burst;

    // ========================================================================
    // Control store
    // ========================================================================
    wire [3:0] u_ra, u_msel, u_op, u_wa;
    wire [1:0] u_lane, u_asrc, u_wl, u_rd, u_rd_word, u_wr, u_linger, u_result, u_conn_ld, u_class_ld;
    wire [2:0] u_st, u_wmode;
    wire [3:0] u_fl_op;
    wire [4:0] u_ev;
    wire [5:0] u_cond;
    wire [8:0] u_target;
    wire       u_ra_c, u_lane_c, u_acc_we, u_wa_c, u_wl_c, u_likely;
    wire       u_push_free, u_pop_free, u_pop_done, u_pop_attn, u_push_cont;
    wire       u_clr_rderr, u_clr_cmd, u_chunk_clr, u_chunk_inc, u_blk_set;
    wire       u_err_clr, u_ready_set, u_take_new, u_take_ctrl, u_resp, u_rel, u_probe, u_cmd_done;
    wire       u_conn_reset, u_hold, u_inv, u_call, u_tail, u_ret, u_retc, u_dispatch;

    // The store is addressed with the vote of the three copies' fetch
    // addresses, and a copy in reset fetches the first word.
    wire [8:0] fetch;
    wire [8:0] fetch_voted;

    vote3 #(.WIDTH(9)) next_voter (
        .a (next_a), .b (next_b), .c (next_c), .y (fetch_voted)
    );

    assign next_out = fetch;

    lean_microcode_rom rom (
        .clk (clk), .rst (rst), .address (rst ? 9'd0 : fetch_voted), .load (!operand_cycle),
        .target (u_target), .cond (u_cond), .inv (u_inv), .ra (u_ra), .ra_c (u_ra_c), .lane (u_lane),
        .lane_c (u_lane_c), .asrc (u_asrc), .wmode (u_wmode), .wa (u_wa), .wl (u_wl), .acc_we (u_acc_we),
        .op (u_op), .msel (u_msel), .ev (u_ev), .rd (u_rd), .wr (u_wr), .rd_word (u_rd_word),
        .class_ld (u_class_ld), .fl_op (u_fl_op), .err_clr (u_err_clr), .call (u_call), .retc (u_retc),
        .likely (u_likely), .ret (u_ret),
        .wa_c (u_wa_c), .wl_c (u_wl_c), .push_free (u_push_free), .pop_free (u_pop_free),
        .pop_done (u_pop_done), .pop_attn (u_pop_attn), .push_cont (u_push_cont), .clr_rderr (u_clr_rderr),
        .clr_cmd (u_clr_cmd), .chunk_clr (u_chunk_clr), .chunk_inc (u_chunk_inc), .blk_set (u_blk_set),
        .ready_set (u_ready_set), .take_new (u_take_new), .take_ctrl (u_take_ctrl), .resp (u_resp),
        .probe (u_probe), .cmd_done (u_cmd_done), .conn_reset (u_conn_reset), .tail (u_tail),
        .dispatch (u_dispatch), .st (u_st), .conn_ld (u_conn_ld), .linger (u_linger), .rel (u_rel),
        .result (u_result), .hold (u_hold)
    );

    assign burst = operand_cycle && u_wr == WR_REBUILD && acc[11:0] != 12'hFFF;

    // ========================================================================
    // Register file and small queues
    // ========================================================================
    // The register file holds the connection record, two tracker entries, a
    // zero word and temporaries, in 16-bit lanes with nibble enables.
    reg [63:0] file [0:15];
    reg [11:0] done_queue [0:15];
    reg [11:0] attn_queue [0:15];
    reg [7:0]  cont_queue [0:15];

    wire        loading = u_wmode == WM_LOAD;
    wire        clearing = u_wmode == WM_CLEAR;
    wire [3:0]  write_word = u_wa_c ? {u_wa[3:1], klass} : u_wa;
    wire [3:0]  read_word = u_ra_c ? {u_ra[3:1], klass} : u_ra;
    wire [63:0] rf_read = file[read_word];
    wire [1:0]  lane_index = u_lane_c ? {u_lane[1], klass} : u_lane;
    wire [15:0] lane_read = rf_read[16*lane_index +: 16];

    // ========================================================================
    // Decoders
    // ========================================================================
    wire [63:0] word_decoded;
    wire        word_decoded_single, word_decoded_double;

    secded_decode #(.DATA_WIDTH(64)) word_decoder (
        .data_in (word_raw[63:0]), .check_in (word_raw[71:64]),
        .data_out (word_decoded), .single_error (word_decoded_single), .double_error (word_decoded_double)
    );

    // Decoded words are registered in the copy, each taken two cycles after
    // its own read and kept until the next one, so the sequencer's reads and
    // the sweep's reads do not replace each other's words. A free slot
    // arrives as a word of the (72,64) code shortened to its 12 bits, which
    // is the code of the free-slot queue.
    reg [63:0] word, swept;
    reg        word_single, word_double, swept_single, swept_double;
    reg [1:0]  read_pipe;
    reg [3:0]  sweep_pipe;

    always @(posedge clk) begin
        if (read_pipe[1]) begin
            word        <= word_decoded;
            word_single <= word_decoded_single;
            word_double <= word_decoded_double;
        end
        if (sweep_pipe[1]) begin
            swept        <= word_decoded;
            swept_single <= word_decoded_single;
            swept_double <= word_decoded_double;
        end
    end

    // ========================================================================
    // Operands
    // ========================================================================
    wire [`CMD_WIDTH-1:0] command = cmd_data;
    reg  [15:0] misc;

    always @* begin
        case (u_msel)
            M_ACC:    misc = acc;
            M_NEWL3:  misc = {`LS_WAITING, conn, klass, 4'd0};
            M_CVAL:   misc = ctrl_value;
            M_CMDINC: misc = command[`CMD_INC];
            M_CMDQ:   misc = {3'd0, command[`CMD_QUOTA]};
            M_CMDW0:  misc = command[`CMD_REQ_WINDOW];
            M_CMDW1:  misc = command[`CMD_DATA_WINDOW];
            M_FLAGS:  misc = flags;
            M_FSLOT:  misc = {4'd0, word[11:0]};
            M_DSLOT:  misc = {4'd0, done_queue[done_rd[3:0]]};
            M_ASLOT:  misc = {4'd0, attn_queue[attn_rd[3:0]]};
            M_RSLOT:  misc = {4'd0, rderr_slot};
            default:  misc = 16'bx;
        endcase
    end

    wire [15:0] operand_read = u_asrc == 2'd0 ? lane_read :
                               u_asrc == 2'd1 ? {4'd0, lane_read[11:0]} : misc;

    // one adder for pass, add, subtract both ways, increment and decrement
    wire [15:0] adder_x_read = (u_op == OP_ADD || u_op == OP_SUB) ? acc :
                               u_op == OP_RSUB ? ~acc :
                               u_op == OP_DEC ? 16'hFFFF : 16'd0;
    wire [15:0] adder_y_read = u_op == OP_SUB ? ~operand_read : operand_read;
    wire        adder_in_read = u_op == OP_SUB || u_op == OP_RSUB || u_op == OP_INC;

    // ========================================================================
    // Event selection, highest first
    // ========================================================================
    wire done_waiting = done_wr != done_rd;
    wire attn_waiting = attn_wr != attn_rd;
    wire cont_waiting = cont_wr != cont_rd;
    wire cont_room = !(cont_wr[4] != cont_rd[4] && cont_wr[3:0] == cont_rd[3:0]);

    reg [8:0] entry, entry_return;
    reg [1:0] entry_kind;
    reg [2:0] source;

    localparam S_NONE = 3'd0, S_NEW = 3'd1, S_CTRL = 3'd2, S_SCRUB = 3'd3, S_CONT = 3'd4;

    always @* begin
        entry_kind = 2'd0;
        entry_return = ENTRY_IDLE;
        source = S_NONE;
        if (done_waiting)
            entry = ENTRY_DONE;
        else if (rderr_pending)
            entry = ENTRY_RDERR;
        else if (cmd_pending) begin
            entry = ENTRY_CMD;
            entry_kind = 2'd2;
        end else if (scrub_pending && cont_room) begin
            entry = ENTRY_SCRUB;
            source = S_SCRUB;
        end else if (attn_waiting)
            entry = ENTRY_ATTN;
        else if (ctrl_valid && cont_room) begin
            entry = ENTRY_LOADREC;
            entry_return = ENTRY_CTRL_POST;
            entry_kind = 2'd1;
            source = S_CTRL;
        end else if (new_valid && cont_room) begin
            entry = ENTRY_LOADREC;
            entry_return = ENTRY_NEW_POST;
            entry_kind = 2'd3;
            source = S_NEW;
        end else if (cont_waiting) begin
            entry = ENTRY_LOADREC;
            entry_return = ENTRY_CONT_POST;
            source = S_CONT;
        end else
            entry = ENTRY_IDLE;
    end

    // ========================================================================
    // Next addresses
    // ========================================================================
    // Both successors of the step are worked out in the operand cycle, and
    // the condition picks one in the execute cycle. The address after the
    // step is kept as voted state, so no incrementer lies on the way to the
    // store. A hold step that stays goes back to the address below that one.
    // Its stay side is never fetched ahead, so the decrement only reaches a
    // register.
    wire [8:0] fall_plain = u_call ? u_target : u_ret ? ret_pc : pc_step;
    wire [8:0] jump_plain = u_retc && !u_hold ? ret_pc : u_target;
    wire [8:0] fall = u_dispatch ? entry : u_hold ? pc_step - 9'd1 : fall_plain;
    wire [8:0] jump = u_dispatch ? entry : jump_plain;

    // Only unconditional steps call, so the return address needs no
    // condition.
    wire [8:0] return_next = u_dispatch ? entry_return : !u_call ? ret_pc : u_tail ? ENTRY_STOREREC : pc_step;

    // The event selection is long, so the entry address reaches the store
    // through a single multiplexer.
    wire       expect_jump = u_hold || (u_cond != C_NONE && u_likely);
    wire [8:0] expected = u_dispatch ? entry : expect_jump ? jump_plain : fall_plain;
    wire [8:0] jump_step = jump + 9'd1;
    wire [8:0] fall_step = !u_dispatch && u_hold ? pc_step : fall + 9'd1;

    // ========================================================================
    // Conditions settled in the operand cycle
    // ========================================================================
    wire [1:0] state = flags[`LF_STATE];
    wire       hu0 = flags[`LF_HU0];
    wire       hu1 = flags[`LF_HU1];
    wire       new_bad = ^{new_conn, new_class, new_length, new_parity};
    wire       ctrl_bad = ^{ctrl_type, ctrl_class, ctrl_conn, ctrl_value, ctrl_incarnation, ctrl_parity};
    wire [1:0] command_op = command[`CMD_OP];
    wire       cand0 = hu0 && !blocked[0];
    wire       cand1 = hu1 && !blocked[1];
    wire       derr_now = derr || (loading && word_double);

    wire [5:0] timeout = cfg[`CFG_TIMEOUT];
    wire [3:0] timeout_cap = timeout > 6'd15 ? 4'd15 : timeout[3:0];

    function due;
        input [63:0] entry;
        input        double;
        reg   [3:0]  age;
        begin
            age = epoch - entry[`LE_STAMP];
            due = entry[`LE_STATE] == `LS_SENT && !port_down && timeout != 6'd0 && age >= timeout_cap &&
                  !double;
        end
    endfunction

    reg settled;

    always @*
        case (u_cond)
            C_ALWAYS:  settled = 1'b1;
            C_CLOSED:  settled = state == `CONN_CLOSED;
            C_OPENING: settled = state == `CONN_OPENING;
            C_ORDERED: settled = flags[`LF_ORDERED];
            C_HU0:     settled = hu0;
            C_HU1:     settled = hu1;
            C_HUC:     settled = klass ? hu1 : hu0;
            C_HUANY:   settled = hu0 || hu1;
            C_CONT:    settled = flags[`LF_CONT];
            C_DRAIN:   settled = flags[`LF_DRAIN];
            C_CAND0:   settled = cand0;
            C_CANDANY: settled = cand0 || cand1;
            C_STAMPEQ: settled = flags[`LF_STAMP] == probe_epoch;
            C_CLASS:   settled = klass;
            C_DOWN:    settled = port_down;
            C_NEWPAR:  settled = new_bad;
            C_CTRLPAR: settled = ctrl_bad;
            C_DERRC:   settled = derr_now;
            C_SERR:    settled = serr;
            C_CHUNK:   settled = chunk == 3'd7;
            C_LINGER:  settled = linger != 13'd0;
            C_DUEW:    settled = due(word, word_double);
            C_KCMD:    settled = kind == 2'd2;
            C_KCTRL:   settled = kind == 2'd1;
            C_ACCLAST: settled = acc[11:0] == 12'hFFF;
            C_FERR:    settled = word_double;
            C_TCRED:   settled = ctype == 2'd2;
            C_TNAK:    settled = ctype == 2'd3;
            C_COPEN:   settled = command_op == 2'd1;
            C_CCLOSE:  settled = command_op == 2'd2;
            C_CCFG:    settled = command_op == 2'd3;
            C_NEWDROP: settled = new_bad || state == `CONN_CLOSED || free_head == free_tail;
            C_CTRLBAD: settled = ctrl_bad || state == `CONN_CLOSED;
            C_NOREL:   settled = state != `CONN_OPEN || port_down || !(hu0 || hu1);
            C_STOPREL: settled = port_down || !(cand0 || cand1) || chunk == 3'd7;
            // only a broken link leads a list walk to an entry of another connection
            C_BADENT:  settled = derr_now || word[`LE_STATE] == `LS_FREE || word[`LE_CONN] != conn;
            C_SCRUBALL: settled = word[63:62] != `CONN_CLOSED || word_single || word_double ||
                                  scrub_pass == 4'd0;
            default:   settled = 1'b0;
        endcase

    // ========================================================================
    // Operand registers
    // ========================================================================
    // Loaded in every operand cycle from voted state and the held control
    // word, so they need no voter. An upset here spoils one step of one copy.
    reg [15:0] operand, adder_x, adder_y;
    reg [63:0] rf;
    reg        adder_in, settled_q, expect_q, expect_true, split_q;
    reg [8:0]  jump_q, fall_q, return_q, jump_step_q, fall_step_q;
    reg [1:0]  entry_kind_q;
    reg [2:0]  source_q;

    always @(posedge clk)
        if (operand_cycle) begin
            operand        <= operand_read;
            adder_x        <= adder_x_read;
            adder_y        <= adder_y_read;
            adder_in       <= adder_in_read;
            settled_q      <= settled;
            jump_q         <= jump;
            fall_q         <= fall;
            jump_step_q    <= jump_step;
            fall_step_q    <= fall_step;
            return_q       <= return_next;
            expect_q       <= expect_jump;
            expect_true    <= expect_jump ^ u_inv;
            split_q        <= u_cond != C_NONE && jump != fall;
            entry_kind_q   <= entry_kind;
            source_q       <= source;
        end

    // ========================================================================
    // Arithmetic unit
    // ========================================================================
    wire [16:0] sum = {1'b0, adder_x} + {1'b0, adder_y} + {16'd0, adder_in};

    wire [3:0]  max_retry = cfg[`CFG_RETRY];
    wire [2:0]  retry = operand[15:13];
    wire        retry_room = {1'b0, retry} < max_retry && retry != 3'd7;
    wire        retry_hit = retry_room && {1'b0, retry + 3'd1} == max_retry;

    // The field operations pass the operand through the adder and replace
    // only their own bits. The program tests no zero flag after them.
    reg [15:0] result;

    always @* begin
        result = sum[15:0];
        case (u_op)
            OP_TOPSET: result[15] = 1'b1;
            OP_SETST:  {result[15:13], result[3:0]} = {u_st, epoch};
            OP_RETRY:  result[15:13] = retry_room ? retry + 3'd1 : retry;
            default: ;
        endcase
    end

    // Zero tests of the sum straight from the adder inputs, in parallel with
    // the carry chain. With every lower sum bit zero, the carry into bit i
    // is x[i-1] | y[i-1], so bit i is zero exactly when x[i] ^ y[i] equals it.
    wire [15:0] carry_if_zero = {adder_x[14:0] | adder_y[14:0], adder_in};
    wire [15:0] bit_zero = ~(adder_x ^ adder_y ^ carry_if_zero);
    wire        low_zero = &bit_zero[14:0];
    wire        byte_zero = &bit_zero[7:0];
    wire        result_zero = low_zero && !sum[15];
    wire        ahead = low_zero == sum[15];

    // ========================================================================
    // Conditions of the execute cycle
    // ========================================================================
    wire [2:0] entry_state = rf[`LE_STATE];
    wire       word_busy = entry_state == `LS_BUSY;
    wire       quota_full = sum[16];

    reg condition;

    always @*
        case (u_cond)
            C_AZ:      condition = operand == 16'd0;
            C_Z:       condition = result_zero;
            C_CARRY:   condition = sum[16];
            C_AHEAD:   condition = ahead;
            C_GT:      condition = sum[16] && !result_zero;
            C_RELRDY:  condition = rel_ready;
            C_PRBRDY:  condition = probe_ready;
            C_EFREE:   condition = entry_state == `LS_FREE;
            C_EBUSY:   condition = word_busy;
            C_ESENT:   condition = entry_state == `LS_SENT;
            C_EACKED:  condition = entry_state == `LS_ACKED;
            C_RHIT:    condition = retry_hit;
            // operand - 1 above 4,095, taken from the operand itself
            C_RANGE:   condition = operand[15:12] != 4'd0 || operand[11:0] == 12'd0;
            C_NEWDROP: condition = settled_q || quota_full;
            C_CTRLBAD: condition = settled_q || operand != ctrl_incarnation;
            C_BYTEZ:   condition = byte_zero;
            default:   condition = settled_q;
        endcase

    wire advance = !u_hold || condition;
    wire take = condition ^ u_inv;
    wire miss = split_q && condition != expect_true;

    // ========================================================================
    // Working registers
    // ========================================================================
    wire [2:0] started = execute && u_dispatch ? source_q : S_NONE;

    always @* begin
        pc_step_next = pc_step;
        ret_next = ret_pc;
        kind_next = kind;
        phase_next = PH_OPERAND;
        if (operand_cycle && !burst)
            phase_next = PH_EXECUTE;
        if (execute) begin
            pc_step_next = take ? jump_step_q : fall_step_q;
            ret_next = return_q;
            if (u_dispatch)
                kind_next = entry_kind_q;
            if (miss)
                phase_next = PH_REFETCH;
        end
    end

    assign fetch = operand_cycle ? expected : expect_q ? fall_q : jump_q;

    always @* begin
        acc_next = burst ? acc + 16'd1 : execute && u_acc_we ? result : acc;

        case (started)
            S_NEW:   conn_next = new_conn;
            S_CTRL:  conn_next = ctrl_conn;
            S_SCRUB: conn_next = scrub_ptr;
            S_CONT:  conn_next = cont_queue[cont_rd[3:0]];
            default:
                case (execute ? u_conn_ld : 2'd0)
                    CONN_CMD:   conn_next = command[`CMD_CONN];
                    CONN_ENTRY: conn_next = rf[`LE_CONN];
                    CONN_ACC:   conn_next = acc[7:0];
                    default:    conn_next = conn;
                endcase
        endcase

        case (started)
            S_NEW:  klass_next = new_class;
            S_CTRL: klass_next = ctrl_class;
            default:
                case (execute ? u_class_ld : 2'd0)
                    CLASS_ENTRY: klass_next = rf[`LE_CLASS];
                    CLASS_ZERO:  klass_next = 1'b0;
                    CLASS_ONE:   klass_next = 1'b1;
                    default:     klass_next = klass;
                endcase
        endcase

        ctype_next = started == S_CTRL ? ctrl_type : ctype;

        // connection flags
        flags_next = flags;
        if (execute && (loading || clearing) && write_word == 4'd3)
            flags_next = loading ? word[63:48] : 16'd0;
        if (execute && advance)
            case (u_fl_op)
                FL_SET_OPEN:  flags_next[`LF_STATE] = `CONN_OPEN;
                FL_CLOSE: begin
                    flags_next[`LF_STATE] = `CONN_CLOSED;
                    flags_next[`LF_CONT]  = 1'b0;
                    flags_next[`LF_DRAIN] = 1'b1;
                    flags_next[`LF_HU0]   = 1'b0;
                    flags_next[`LF_HU1]   = 1'b0;
                end
                FL_INIT_OPEN: flags_next = {`CONN_OPENING, command[`CMD_ORDERED], 5'd0, ~probe_epoch};
                FL_CLR_CONT:  flags_next[`LF_CONT] = 1'b0;
                FL_SET_CONT:  flags_next[`LF_CONT] = 1'b1;
                FL_SET_HU:    flags_next[klass ? `LF_HU1 : `LF_HU0] = 1'b1;
                FL_CLR_HU_Z:  if (result_zero) flags_next[klass ? `LF_HU1 : `LF_HU0] = 1'b0;
                FL_STAMP:     flags_next[`LF_STAMP] = probe_epoch;
                default: ;
            endcase

        chunk_next = chunk;
        blocked_next = blocked;
        if (execute && u_chunk_clr) begin
            chunk_next = 3'd0;
            blocked_next = 2'd0;
        end
        if (execute && u_chunk_inc && advance && chunk != 3'd7)
            chunk_next = chunk + 3'd1;
        if (execute && u_blk_set)
            blocked_next[klass] = 1'b1;

        // errors of the sequencer's reads
        derr_next = derr;
        serr_next = serr;
        if (execute) begin
            derr_next = (u_err_clr ? 1'b0 : derr) | (loading && word_double);
            serr_next = (u_err_clr ? 1'b0 : serr) | (loading && word_single);
        end

        ready_next = ready | (execute && u_ready_set);

        linger_next = linger;
        if (execute && (u_linger == LINGER_INC || (u_linger == LINGER_DEC && linger != 13'd0)))
            linger_next = linger + {{12{u_linger == LINGER_DEC}}, 1'b1};
    end

    // ========================================================================
    // Queues and pending events
    // ========================================================================
    wire done_full = done_wr[4] != done_rd[4] && done_wr[3:0] == done_rd[3:0];
    wire done_push = done_valid && !done_full;

    wire sequencer_read = execute && u_rd == RD_TRACKER;
    wire sequencer_write = (execute && (u_wr == WR_TRACKER || u_wr == WR_REBUILD)) || burst;

    // The sweep reads in execute cycles that leave the tracker port free,
    // judges the word three cycles later and acts on it in the fourth. Three
    // places of the finding queue are kept free for the reads in flight.
    wire [4:0]  attn_count = attn_wr - attn_rd;
    wire        sweep_issue = execute && ready && !sweep_held && u_rd == 2'd0 && !sequencer_write &&
                              attn_count < 5'd14;
    wire [1:0]  sweep_later = {1'b0, sweep_pipe[0]} + {1'b0, sweep_pipe[1]} + {1'b0, sweep_pipe[2]};
    wire [11:0] sweep_slot = sweep_ptr - 12'd1 - {10'd0, sweep_later};

    reg       fix_ready, finding_ready;
    reg [2:0] wrote;

    always @(posedge clk) begin
        fix_ready     <= sweep_pipe[2] && swept_single && !due(swept, swept_double);
        finding_ready <= sweep_pipe[2] && (due(swept, swept_double) || swept_double);
    end

    // Read, sweep and write delay lines
    // They only delay strobes formed from voted state and the control word,
    // so they are kept per copy without a vote. A flip in one of them acts
    // like a flip of this copy's read word or sweep registers.
    always @(posedge clk or posedge rst)
        if (rst) begin
            read_pipe  <= 2'd0;
            sweep_pipe <= 4'd0;
            wrote      <= 3'd0;
        end else begin
            read_pipe  <= {read_pipe[0], execute && u_rd != 2'd0};
            sweep_pipe <= {sweep_pipe[2:0], sweep_issue};
            wrote      <= {wrote[1:0], sequencer_write};
        end

    // A corrected word goes straight back unless the sequencer wrote the
    // tracker since the sweep read it, because that write may be newer. It
    // is then left for the next pass, so the sequencer never spends an event
    // on a single error.
    wire       sweep_fix = sweep_pipe[3] && execute && fix_ready && !sequencer_write && wrote == 3'd0 &&
                           !sequencer_read;
    wire       sweep_finding = sweep_pipe[3] && finding_ready;
    wire       sweep_wrap = sweep_issue && sweep_ptr == 12'hFFF;

    always @* begin
        free_head_next = free_head + {12'd0, execute && u_pop_free};
        free_tail_next = free_tail + {12'd0, free_wr};
        done_wr_next   = done_wr + {4'd0, done_push};
        done_rd_next   = done_rd + {4'd0, execute && u_pop_done};
        attn_wr_next   = attn_wr + {4'd0, sweep_finding};
        attn_rd_next   = attn_rd + {4'd0, execute && u_pop_attn};
        cont_wr_next   = cont_wr + {4'd0, execute && u_push_cont};
        cont_rd_next   = cont_rd + {4'd0, started == S_CONT};

        sweep_ptr_next  = sweep_ptr + {11'd0, sweep_issue};
        sweep_held_next = (sweep_held && !(execute && u_dispatch)) || (execute && u_fl_op == FL_SWEEP_OFF);
        epoch_next      = epoch + {3'd0, sweep_wrap && !port_down};

        scrub_pending_next = (scrub_pending && started != S_SCRUB) || scrub_tick;
        scrub_ptr_next     = scrub_ptr + {7'd0, started == S_SCRUB};
        scrub_pass_next    = scrub_pass + {3'd0, started == S_SCRUB && scrub_ptr == 8'hFF};
        cmd_pending_next   = (cmd_pending && !(execute && u_clr_cmd)) || cmd_valid;
        rderr_pending_next = (rderr_pending && !(execute && u_clr_rderr)) || rd_error_valid;
        rderr_slot_next    = rd_error_valid && (!rderr_pending || (execute && u_clr_rderr)) ? rd_error_slot :
                             rderr_slot;
    end

    // Probe intervals of 256 cycles times the configured count. A count of
    // zero acts as one without a test of its own, because the interval
    // never reaches 16'hFFFF and so interval + 1 is never below one.
    wire        interval_end = prescale == 8'hFF && interval + 16'd1 >= cfg[`CFG_PROBE];

    always @* begin
        prescale_next = prescale + 8'd1;
        interval_next = prescale == 8'hFF ? (interval_end ? 16'd0 : interval + 16'd1) : interval;
        probe_epoch_next = probe_epoch + {7'd0, interval_end};
    end

    // ========================================================================
    // Register file and queue writes, voted
    // ========================================================================
    // A loaded word comes from the copy's own decoder. Every copy decodes the
    // same held codeword, so only the enables, the address and the arithmetic
    // result, which depend on the copy's register file, are voted.
    wire        rf_write = execute && u_wmode != WM_NONE;
    wire [1:0]  write_lane = u_wl_c ? {u_wl[1], klass} : u_wl;
    wire        write_all = loading || clearing;
    wire        write_low = u_wmode == WM_LANE12;

    assign write_out = {rf_write, write_all, loading, write_low, write_lane, write_word, result};

    wire [`LEAN_WRITE_BITS-1:0] write;

    vote3 #(.WIDTH(`LEAN_WRITE_BITS)) write_voter (
        .a (write_a), .b (write_b), .c (write_c), .y (write)
    );

    wire        v_rf_write, v_write_all, v_loading, v_write_low;
    wire [1:0]  v_write_lane;
    wire [3:0]  v_write_word;
    wire [15:0] v_result;

    assign {v_rf_write, v_write_all, v_loading, v_write_low, v_write_lane, v_write_word, v_result} = write;

    genvar nibble;
    generate
        for (nibble = 0; nibble < 16; nibble = nibble + 1) begin : rf_nibble
            wire enable = v_rf_write && (v_write_all ||
                          (nibble / 4 == v_write_lane && (!v_write_low || nibble % 4 != 3)));

            always @(posedge clk)
                if (enable)
                    file[v_write_word][4*nibble +: 4] <= !v_write_all ? v_result[4*(nibble % 4) +: 4] :
                                                         v_loading ? word[4*nibble +: 4] : 4'd0;
        end
    endgenerate

    always @(posedge clk) begin
        if (done_push)
            done_queue[done_wr[3:0]] <= done_slot;
        if (sweep_finding)
            attn_queue[attn_wr[3:0]] <= sweep_slot;
        if (execute && u_push_cont)
            cont_queue[cont_wr[3:0]] <= conn;
    end

    // ========================================================================
    // RAM requests
    // ========================================================================
    assign table_rd   = execute && u_rd == RD_TABLE;
    assign tracker_rd = sequencer_read || sweep_issue;
    assign rd_addr    = u_rd == RD_TABLE ? {2'd0, conn, u_rd_word} :
                        u_rd == RD_TRACKER ? operand[11:0] : sweep_ptr;

    // Writes leave the copy through a register and reach the RAM in the
    // next cycle, which is never an execute cycle, so no read meets them.
    // The sweep writes back only from an execute cycle for that reason.
    reg        table_write, tracker_write;
    reg [11:0] write_addr;

    always @(posedge clk or posedge rst)
        if (rst) begin
            table_write   <= 1'b0;
            tracker_write <= 1'b0;
        end else begin
            table_write   <= (execute && (u_wr == WR_TABLE || u_wr == WR_REBUILD)) || burst;
            tracker_write <= sequencer_write || sweep_fix;
        end

    // The register-file word is also the write data. It stays unchanged in
    // the cycle after the execute cycle, in which the write lands, and takes
    // the swept word for a sweep write-back and zero for a rebuild write.
    always @(posedge clk)
        if (burst)
            rf <= 64'd0;
        else if (operand_cycle)
            rf <= rf_read;
        else if (sweep_fix)
            rf <= swept;

    always @(posedge clk)
        write_addr <= sweep_fix ? sweep_slot : u_wr == WR_TABLE ? {2'd0, conn, u_rd_word} : acc[11:0];

    assign table_wr   = table_write;
    assign tracker_wr = tracker_write;
    assign wr_addr    = write_addr;

    // The free-slot queue takes its pointers and data from the voted state
    // in the engine.
    assign free_rd    = execute && u_rd == RD_FIFO;
    assign free_wr    = (execute && u_push_free) || burst;

    // ========================================================================
    // State register
    // ========================================================================
    reg [`LEAN_STATE_BITS-1:0] held;

    // all zero but the step after address 0
    localparam [`LEAN_STATE_BITS-1:0] RESET_STATE = {9'd1, {(`LEAN_STATE_BITS - 9){1'b0}}};

    always @(posedge clk or posedge rst)
        if (rst)
            held <= RESET_STATE;
        else
            held <= {pc_step_next, ret_next, ctype_next, kind_next, flags_next,
                     chunk_next, blocked_next, derr_next, serr_next, ready_next,
                     done_wr_next, done_rd_next, attn_wr_next, attn_rd_next,
                     cont_wr_next, cont_rd_next, sweep_ptr_next, phase_next, epoch_next,
                     prescale_next, interval_next, probe_epoch_next, scrub_pending_next, scrub_ptr_next, scrub_pass_next,
                     cmd_pending_next, rderr_pending_next, rderr_slot_next, linger_next,
                     sweep_held_next,
                     free_head_next, free_tail_next, acc_next, conn_next, klass_next};

    assign state_out = held;

    // ========================================================================
    // Outputs
    // ========================================================================
    assign new_take    = execute && u_take_new;
    assign ctrl_take   = execute && u_take_ctrl;
    assign resp_valid  = execute && u_resp;
    assign rel_valid   = execute && u_rel;
    assign probe_valid = execute && u_probe;
    assign out_word    = rf;
    assign cmd_done    = execute && u_cmd_done;
    assign cmd_result  = u_result;
    assign ev_code     = {u_ev[4] && advance && execute, u_ev[3:0]};
    assign ev_flags    = {sweep_wrap, execute && u_conn_reset,
                          execute && (loading || u_pop_free) && word_double,
                          (execute && (loading || u_pop_free) && word_single) || sweep_fix};

endmodule
