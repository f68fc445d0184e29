// ============================================================================
// transport_engine.v  Lean triplicated admission engine and tracker
// ============================================================================

`include "engine_defs.vh"
`include "../transport/lean_defs.vh"

module transport_engine #(
    parameter PORT = 0
) (
    input  wire        core_clk,
    input  wire [2:0]  core_rst_tmr,

    input  wire        new_valid,
    output wire        new_ready,
    input  wire [7:0]  new_conn,
    input  wire        new_class,
    input  wire [10:0] new_length,
    input  wire        new_parity,
    output wire        resp_valid,
    output wire        resp_accept,
    output wire [11:0] resp_slot,
    output wire [15:0] resp_seq,
    output wire [15:0] resp_order,
    output wire [15:0] resp_incarnation,

    input  wire        ctrl_valid,
    output wire        ctrl_ready,
    input  wire [1:0]  ctrl_type,
    input  wire        ctrl_class,
    input  wire [7:0]  ctrl_conn,
    input  wire [15:0] ctrl_value,
    input  wire [15:0] ctrl_incarnation,
    input  wire        ctrl_parity,

    output wire        rel_valid,
    input  wire        rel_ready,
    output wire [11:0] rel_slot,
    output wire [7:0]  rel_conn,
    output wire        rel_class,
    output wire [15:0] rel_seq,
    output wire        rel_retransmit,

    input  wire        done_valid,
    input  wire [11:0] done_slot,

    output wire        probe_valid,
    input  wire        probe_ready,
    output wire [7:0]  probe_conn,
    output wire [15:0] probe_incarnation,

    input  wire [2:0]  cmd_valid_tmr,
    input  wire [3*`CMD_WIDTH-1:0] cmd_data_tmr,
    output wire [2:0]  cmd_done_tmr,
    output wire [3*2-1:0] cmd_result_tmr,
    input  wire [3*`CFG_WIDTH-1:0] cfg_tmr,
    input  wire [2:0]  port_down_tmr,

    input  wire        scrub_tick,
    output wire        ev_ecc_corrected,
    output wire        ev_ecc_uncorrectable,
    output wire        ev_scrub_wrap,
    output wire        ev_conn_reset,
    output wire [15:0] ev_counts,

    input  wire        rd_error_valid,
    input  wire [11:0] rd_error_slot
);

    // ========================================================================
    // Copy buses
    // ========================================================================
    wire [`LEAN_STATE_BITS-1:0] state [0:2];
    wire [`LEAN_WRITE_BITS-1:0] write [0:2];
    wire [8:0]                  next  [0:2];
    wire        table_rd   [0:2];
    wire        tracker_rd [0:2];
    wire [11:0] rd_addr    [0:2];
    wire        table_wr   [0:2];
    wire        tracker_wr [0:2];
    wire [11:0] wr_addr    [0:2];
    wire        free_rd    [0:2];
    wire        free_wr    [0:2];
    wire        new_take   [0:2];
    wire        ctrl_take  [0:2];
    wire        resp_out   [0:2];
    wire        rel_out    [0:2];
    wire        probe_out  [0:2];
    wire [63:0] out_word   [0:2];
    wire [4:0]  codes      [0:2];
    wire [3:0]  flags      [0:2];

    wire [71:0] word_raw;

    // ========================================================================
    // Three copies
    // ========================================================================
    (* keep_hierarchy *)
    admission_copy_lean #(.COPY(0)) copy_a (
        .clk (core_clk), .rst (core_rst_tmr[0]),
        .new_valid (new_valid), .new_conn (new_conn), .new_class (new_class), .new_length (new_length),
        .new_parity (new_parity), .ctrl_valid (ctrl_valid), .ctrl_type (ctrl_type), .ctrl_class (ctrl_class),
        .ctrl_conn (ctrl_conn), .ctrl_value (ctrl_value), .ctrl_incarnation (ctrl_incarnation),
        .ctrl_parity (ctrl_parity), .rel_ready (rel_ready), .probe_ready (probe_ready),
        .done_valid (done_valid), .done_slot (done_slot), .rd_error_valid (rd_error_valid),
        .rd_error_slot (rd_error_slot), .cmd_valid (cmd_valid_tmr[0]),
        .cmd_data (cmd_data_tmr[0*`CMD_WIDTH +: `CMD_WIDTH]), .cfg (cfg_tmr[0*`CFG_WIDTH +: `CFG_WIDTH]),
        .port_down (port_down_tmr[0]), .scrub_tick (scrub_tick),
        .state_out (state[0]), .state_a (state[0]), .state_b (state[1]), .state_c (state[2]),
        .next_out (next[0]), .next_a (next[0]), .next_b (next[1]), .next_c (next[2]),
        .write_out (write[0]), .write_a (write[0]), .write_b (write[1]), .write_c (write[2]),
        .word_raw (word_raw),
        .table_rd (table_rd[0]), .tracker_rd (tracker_rd[0]), .rd_addr (rd_addr[0]),
        .table_wr (table_wr[0]), .tracker_wr (tracker_wr[0]), .wr_addr (wr_addr[0]),
        .free_rd (free_rd[0]), .free_wr (free_wr[0]),
        .new_take (new_take[0]), .ctrl_take (ctrl_take[0]),
        .resp_valid (resp_out[0]), .rel_valid (rel_out[0]), .probe_valid (probe_out[0]),
        .out_word (out_word[0]),
        .cmd_done (cmd_done_tmr[0]), .cmd_result (cmd_result_tmr[0 +: 2]),
        .ev_code (codes[0]), .ev_flags (flags[0])
    );

    (* keep_hierarchy *)
    admission_copy_lean #(.COPY(1)) copy_b (
        .clk (core_clk), .rst (core_rst_tmr[1]),
        .new_valid (new_valid), .new_conn (new_conn), .new_class (new_class), .new_length (new_length),
        .new_parity (new_parity), .ctrl_valid (ctrl_valid), .ctrl_type (ctrl_type), .ctrl_class (ctrl_class),
        .ctrl_conn (ctrl_conn), .ctrl_value (ctrl_value), .ctrl_incarnation (ctrl_incarnation),
        .ctrl_parity (ctrl_parity), .rel_ready (rel_ready), .probe_ready (probe_ready),
        .done_valid (done_valid), .done_slot (done_slot), .rd_error_valid (rd_error_valid),
        .rd_error_slot (rd_error_slot), .cmd_valid (cmd_valid_tmr[1]),
        .cmd_data (cmd_data_tmr[1*`CMD_WIDTH +: `CMD_WIDTH]), .cfg (cfg_tmr[1*`CFG_WIDTH +: `CFG_WIDTH]),
        .port_down (port_down_tmr[1]), .scrub_tick (scrub_tick),
        .state_out (state[1]), .state_a (state[0]), .state_b (state[1]), .state_c (state[2]),
        .next_out (next[1]), .next_a (next[0]), .next_b (next[1]), .next_c (next[2]),
        .write_out (write[1]), .write_a (write[0]), .write_b (write[1]), .write_c (write[2]),
        .word_raw (word_raw),
        .table_rd (table_rd[1]), .tracker_rd (tracker_rd[1]), .rd_addr (rd_addr[1]),
        .table_wr (table_wr[1]), .tracker_wr (tracker_wr[1]), .wr_addr (wr_addr[1]),
        .free_rd (free_rd[1]), .free_wr (free_wr[1]),
        .new_take (new_take[1]), .ctrl_take (ctrl_take[1]),
        .resp_valid (resp_out[1]), .rel_valid (rel_out[1]), .probe_valid (probe_out[1]),
        .out_word (out_word[1]),
        .cmd_done (cmd_done_tmr[1]), .cmd_result (cmd_result_tmr[2 +: 2]),
        .ev_code (codes[1]), .ev_flags (flags[1])
    );

    (* keep_hierarchy *)
    admission_copy_lean #(.COPY(2)) copy_c (
        .clk (core_clk), .rst (core_rst_tmr[2]),
        .new_valid (new_valid), .new_conn (new_conn), .new_class (new_class), .new_length (new_length),
        .new_parity (new_parity), .ctrl_valid (ctrl_valid), .ctrl_type (ctrl_type), .ctrl_class (ctrl_class),
        .ctrl_conn (ctrl_conn), .ctrl_value (ctrl_value), .ctrl_incarnation (ctrl_incarnation),
        .ctrl_parity (ctrl_parity), .rel_ready (rel_ready), .probe_ready (probe_ready),
        .done_valid (done_valid), .done_slot (done_slot), .rd_error_valid (rd_error_valid),
        .rd_error_slot (rd_error_slot), .cmd_valid (cmd_valid_tmr[2]),
        .cmd_data (cmd_data_tmr[2*`CMD_WIDTH +: `CMD_WIDTH]), .cfg (cfg_tmr[2*`CFG_WIDTH +: `CFG_WIDTH]),
        .port_down (port_down_tmr[2]), .scrub_tick (scrub_tick),
        .state_out (state[2]), .state_a (state[0]), .state_b (state[1]), .state_c (state[2]),
        .next_out (next[2]), .next_a (next[0]), .next_b (next[1]), .next_c (next[2]),
        .write_out (write[2]), .write_a (write[0]), .write_b (write[1]), .write_c (write[2]),
        .word_raw (word_raw),
        .table_rd (table_rd[2]), .tracker_rd (tracker_rd[2]), .rd_addr (rd_addr[2]),
        .table_wr (table_wr[2]), .tracker_wr (tracker_wr[2]), .wr_addr (wr_addr[2]),
        .free_rd (free_rd[2]), .free_wr (free_wr[2]),
        .new_take (new_take[2]), .ctrl_take (ctrl_take[2]),
        .resp_valid (resp_out[2]), .rel_valid (rel_out[2]), .probe_valid (probe_out[2]),
        .out_word (out_word[2]),
        .cmd_done (cmd_done_tmr[2]), .cmd_result (cmd_result_tmr[4 +: 2]),
        .ev_code (codes[2]), .ev_flags (flags[2])
    );

    // ========================================================================
    // Voted outputs and state fields
    // ========================================================================
    vote3 #(.WIDTH(2)) ready_voter (
        .a ({new_take[0], ctrl_take[0]}),
        .b ({new_take[1], ctrl_take[1]}),
        .c ({new_take[2], ctrl_take[2]}),
        .y ({new_ready, ctrl_ready})
    );

    // The response, release and probe outputs are slices of the entry word
    // in hand, which is also the write data of the RAMs, so one vote serves
    // them all.
    wire [63:0] out_entry;

    vote3 #(.WIDTH(67)) output_voter (
        .a ({resp_out[0], rel_out[0], probe_out[0], out_word[0]}),
        .b ({resp_out[1], rel_out[1], probe_out[1], out_word[1]}),
        .c ({resp_out[2], rel_out[2], probe_out[2], out_word[2]}),
        .y ({resp_valid, rel_valid, probe_valid, out_entry})
    );

    // Fields of the copies' state are voted straight from the three state
    // registers.
    wire [11:0] free_read_addr, free_write_addr, free_write_data;

    vote3 #(.WIDTH(45)) field_voter (
        .a ({state[0][`LEAN_FREE_HEAD], state[0][`LEAN_FREE_TAIL], state[0][`LEAN_ACC_SLOT],
             state[0][`LEAN_CONN], state[0][`LEAN_CLASS]}),
        .b ({state[1][`LEAN_FREE_HEAD], state[1][`LEAN_FREE_TAIL], state[1][`LEAN_ACC_SLOT],
             state[1][`LEAN_CONN], state[1][`LEAN_CLASS]}),
        .c ({state[2][`LEAN_FREE_HEAD], state[2][`LEAN_FREE_TAIL], state[2][`LEAN_ACC_SLOT],
             state[2][`LEAN_CONN], state[2][`LEAN_CLASS]}),
        .y ({free_read_addr, free_write_addr, free_write_data, rel_conn, rel_class})
    );

    assign {resp_incarnation, resp_seq, resp_order} = out_entry[63:16];
    assign resp_accept       = out_entry[15];
    assign resp_slot         = out_entry[11:0];
    assign rel_slot          = out_entry[11:0];
    assign rel_seq           = out_entry[47:32];
    assign rel_retransmit    = out_entry[15];
    assign probe_conn        = rel_conn;
    assign probe_incarnation = out_entry[15:0];

    // ========================================================================
    // Connection table and tracker
    // ========================================================================
    wire        table_read, tracker_read, table_write, tracker_write;
    wire [11:0] read_addr, write_addr;
    wire [7:0]  write_check;

    vote3 #(.WIDTH(14)) read_voter (
        .a ({table_rd[0], tracker_rd[0], rd_addr[0]}),
        .b ({table_rd[1], tracker_rd[1], rd_addr[1]}),
        .c ({table_rd[2], tracker_rd[2], rd_addr[2]}),
        .y ({table_read, tracker_read, read_addr})
    );

    vote3 #(.WIDTH(14)) write_voter (
        .a ({table_wr[0], tracker_wr[0], wr_addr[0]}),
        .b ({table_wr[1], tracker_wr[1], wr_addr[1]}),
        .c ({table_wr[2], tracker_wr[2], wr_addr[2]}),
        .y ({table_write, tracker_write, write_addr})
    );

    secded_encode #(.DATA_WIDTH(64)) word_encoder (
        .data  (out_entry),
        .check (write_check)
    );

    wire [71:0] table_q;
    wire [71:0] tracker_q;

    // The copies never read a word in the cycle they write it, so the RAMs
    // need no read-write bypass.
    ram_sdp #(.WIDTH(72), .COLLISION_FREE(1), .ZERO_IDLE(1), .ADDR_WIDTH(10)) connection_table (
        .clk     (core_clk),
        .wr_en   (table_write),
        .wr_addr (write_addr[9:0]),
        .wr_data ({write_check, out_entry}),
        .rd_en   (table_read),
        .rd_addr (read_addr[9:0]),
        .rd_data (table_q)
    );

    ram_sdp #(.WIDTH(72), .COLLISION_FREE(1), .ZERO_IDLE(1), .ADDR_WIDTH(12)) tracker_table (
        .clk     (core_clk),
        .wr_en   (tracker_write),
        .wr_addr (write_addr),
        .wr_data ({write_check, out_entry}),
        .rd_en   (tracker_read),
        .rd_addr (read_addr),
        .rd_data (tracker_q)
    );

    // ========================================================================
    // Free-slot queue
    // ========================================================================
    wire       free_read, free_write;
    wire [5:0] free_check;

    vote3 #(.WIDTH(2)) free_voter (
        .a ({free_rd[0], free_wr[0]}),
        .b ({free_rd[1], free_wr[1]}),
        .c ({free_rd[2], free_wr[2]}),
        .y ({free_read, free_write})
    );

    secded_encode #(.DATA_WIDTH(12)) free_encoder (
        .data  (free_write_data),
        .check (free_check)
    );

    wire [17:0] free_q;

    ram_sdp #(.WIDTH(18), .COLLISION_FREE(1), .ZERO_IDLE(1), .ADDR_WIDTH(12)) free_queue (
        .clk     (core_clk),
        .wr_en   (free_write),
        .wr_addr (free_write_addr),
        .wr_data ({free_check, free_write_data}),
        .rd_en   (free_read),
        .rd_addr (free_read_addr),
        .rd_data (free_q)
    );

    // ========================================================================
    // Held read word
    // ========================================================================
    // One held word serves every copy. An upset in it is a single error of
    // the codeword, which each copy corrects. The (18,12) code of the
    // free-slot queue is the (72,64) code shortened to its 12 data bits,
    // whose check bits 5 and 6 are zero, so a free slot takes the same
    // decoder as the table words. At most one of the three RAMs is read in a
    // cycle and the others then put out zero, so the held word is their OR.
    wire [71:0] free_word = {free_q[17], 2'b00, free_q[16:12], 52'd0, free_q[11:0]};
    reg  [71:0] word_held;

    always @(posedge core_clk)
        word_held <= tracker_q | free_word | table_q;

    assign word_raw = word_held;

    // ========================================================================
    // Event strobes
    // ========================================================================
    wire [4:0] ev_code;

    vote3 #(.WIDTH(9)) status_voter (
        .a ({codes[0], flags[0]}),
        .b ({codes[1], flags[1]}),
        .c ({codes[2], flags[2]}),
        .y ({ev_code, ev_scrub_wrap, ev_conn_reset, ev_ecc_uncorrectable, ev_ecc_corrected})
    );

    assign ev_counts = ev_code[4] ? 16'd1 << ev_code[3:0] : 16'd0;

endmodule
