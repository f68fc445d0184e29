// ============================================================================
// transport_engine.v  Triplicated admission engine and retransmit tracker
// ============================================================================

`include "engine_defs.vh"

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

    localparam FB_WIDTH = `ENGINE_STATE_BITS;

    // ========================================================================
    // Copy buses
    // ========================================================================
    wire [FB_WIDTH-1:0]       fb         [0:2];
    wire [`PUSH_WIDTH-1:0]    push       [0:2];
    wire                      take_new   [0:2];
    wire                      take_ctrl  [0:2];
    wire                      crd_en     [0:2];
    wire [9:0]                crd_addr   [0:2];
    wire                      cwr_en     [0:2];
    wire [9:0]                cwr_addr   [0:2];
    wire [63:0]               cwr_data   [0:2];
    wire                      trd_en     [0:2];
    wire [11:0]               trd_addr   [0:2];
    wire                      twr_en     [0:2];
    wire [11:0]               twr_addr   [0:2];
    wire [63:0]               twr_data   [0:2];
    wire                      rel_out    [0:2];
    wire [`RELEASE_WIDTH-1:0] rel_word   [0:2];
    wire                      resp_out   [0:2];
    wire [60:0]               resp_word  [0:2];
    wire [15:0]               counts     [0:2];
    wire [3:0]                flags      [0:2];
    wire                      wrap       [0:2];
    wire                      probe_out  [0:2];
    wire [7:0]                probe_conns[0:2];
    wire [15:0]               probe_incs [0:2];
    wire                      probe_take;
    wire                      rel_take;

    wire [71:0] record_raw;
    wire [71:0] entry_raw;

    // ========================================================================
    // Three copies
    // ========================================================================
    (* keep_hierarchy *)
    admission_copy #(.COPY(0), .FB_WIDTH(FB_WIDTH)) copy_a (
        .clk (core_clk), .rst (core_rst_tmr[0]),
        .new_valid (new_valid), .new_take (take_new[0]), .new_conn (new_conn), .new_class (new_class),
        .new_length (new_length), .new_parity (new_parity),
        .ctrl_valid (ctrl_valid), .ctrl_take (take_ctrl[0]), .ctrl_type (ctrl_type), .ctrl_class (ctrl_class),
        .ctrl_conn (ctrl_conn), .ctrl_value (ctrl_value), .ctrl_incarnation (ctrl_incarnation),
        .ctrl_parity (ctrl_parity),
        .done_valid (done_valid), .done_slot (done_slot), .rel_take (rel_take),
        .probe_take (probe_take), .rd_error_valid (rd_error_valid), .rd_error_slot (rd_error_slot),
        .cmd_valid (cmd_valid_tmr[0]), .cmd_data (cmd_data_tmr[0*`CMD_WIDTH +: `CMD_WIDTH]),
        .cfg (cfg_tmr[0*`CFG_WIDTH +: `CFG_WIDTH]), .port_down (port_down_tmr[0]), .scrub_tick (scrub_tick),
        .fb_out (fb[0]), .fb_a (fb[0]), .fb_b (fb[1]), .fb_c (fb[2]),
        .push_out (push[0]), .push_a (push[0]), .push_b (push[1]), .push_c (push[2]),
        .crd_en (crd_en[0]), .crd_addr (crd_addr[0]), .record_raw (record_raw),
        .cwr_en (cwr_en[0]), .cwr_addr (cwr_addr[0]), .cwr_data (cwr_data[0]),
        .trd_en (trd_en[0]), .trd_addr (trd_addr[0]), .entry_raw (entry_raw),
        .twr_en (twr_en[0]), .twr_addr (twr_addr[0]), .twr_data (twr_data[0]),
        .rel_valid (rel_out[0]), .rel_word (rel_word[0]), .resp_valid (resp_out[0]), .resp_word (resp_word[0]),
        .cmd_done (cmd_done_tmr[0]), .cmd_result (cmd_result_tmr[2*0 +: 2]),
        .ev_counts (counts[0]), .ev_flags (flags[0]), .sweep_wrap (wrap[0]),
        .probe_valid (probe_out[0]), .probe_conn (probe_conns[0]), .probe_incarnation (probe_incs[0])
    );

    (* keep_hierarchy *)
    admission_copy #(.COPY(1), .FB_WIDTH(FB_WIDTH)) copy_b (
        .clk (core_clk), .rst (core_rst_tmr[1]),
        .new_valid (new_valid), .new_take (take_new[1]), .new_conn (new_conn), .new_class (new_class),
        .new_length (new_length), .new_parity (new_parity),
        .ctrl_valid (ctrl_valid), .ctrl_take (take_ctrl[1]), .ctrl_type (ctrl_type), .ctrl_class (ctrl_class),
        .ctrl_conn (ctrl_conn), .ctrl_value (ctrl_value), .ctrl_incarnation (ctrl_incarnation),
        .ctrl_parity (ctrl_parity),
        .done_valid (done_valid), .done_slot (done_slot), .rel_take (rel_take),
        .probe_take (probe_take), .rd_error_valid (rd_error_valid), .rd_error_slot (rd_error_slot),
        .cmd_valid (cmd_valid_tmr[1]), .cmd_data (cmd_data_tmr[1*`CMD_WIDTH +: `CMD_WIDTH]),
        .cfg (cfg_tmr[1*`CFG_WIDTH +: `CFG_WIDTH]), .port_down (port_down_tmr[1]), .scrub_tick (scrub_tick),
        .fb_out (fb[1]), .fb_a (fb[0]), .fb_b (fb[1]), .fb_c (fb[2]),
        .push_out (push[1]), .push_a (push[0]), .push_b (push[1]), .push_c (push[2]),
        .crd_en (crd_en[1]), .crd_addr (crd_addr[1]), .record_raw (record_raw),
        .cwr_en (cwr_en[1]), .cwr_addr (cwr_addr[1]), .cwr_data (cwr_data[1]),
        .trd_en (trd_en[1]), .trd_addr (trd_addr[1]), .entry_raw (entry_raw),
        .twr_en (twr_en[1]), .twr_addr (twr_addr[1]), .twr_data (twr_data[1]),
        .rel_valid (rel_out[1]), .rel_word (rel_word[1]), .resp_valid (resp_out[1]), .resp_word (resp_word[1]),
        .cmd_done (cmd_done_tmr[1]), .cmd_result (cmd_result_tmr[2*1 +: 2]),
        .ev_counts (counts[1]), .ev_flags (flags[1]), .sweep_wrap (wrap[1]),
        .probe_valid (probe_out[1]), .probe_conn (probe_conns[1]), .probe_incarnation (probe_incs[1])
    );

    (* keep_hierarchy *)
    admission_copy #(.COPY(2), .FB_WIDTH(FB_WIDTH)) copy_c (
        .clk (core_clk), .rst (core_rst_tmr[2]),
        .new_valid (new_valid), .new_take (take_new[2]), .new_conn (new_conn), .new_class (new_class),
        .new_length (new_length), .new_parity (new_parity),
        .ctrl_valid (ctrl_valid), .ctrl_take (take_ctrl[2]), .ctrl_type (ctrl_type), .ctrl_class (ctrl_class),
        .ctrl_conn (ctrl_conn), .ctrl_value (ctrl_value), .ctrl_incarnation (ctrl_incarnation),
        .ctrl_parity (ctrl_parity),
        .done_valid (done_valid), .done_slot (done_slot), .rel_take (rel_take),
        .probe_take (probe_take), .rd_error_valid (rd_error_valid), .rd_error_slot (rd_error_slot),
        .cmd_valid (cmd_valid_tmr[2]), .cmd_data (cmd_data_tmr[2*`CMD_WIDTH +: `CMD_WIDTH]),
        .cfg (cfg_tmr[2*`CFG_WIDTH +: `CFG_WIDTH]), .port_down (port_down_tmr[2]), .scrub_tick (scrub_tick),
        .fb_out (fb[2]), .fb_a (fb[0]), .fb_b (fb[1]), .fb_c (fb[2]),
        .push_out (push[2]), .push_a (push[0]), .push_b (push[1]), .push_c (push[2]),
        .crd_en (crd_en[2]), .crd_addr (crd_addr[2]), .record_raw (record_raw),
        .cwr_en (cwr_en[2]), .cwr_addr (cwr_addr[2]), .cwr_data (cwr_data[2]),
        .trd_en (trd_en[2]), .trd_addr (trd_addr[2]), .entry_raw (entry_raw),
        .twr_en (twr_en[2]), .twr_addr (twr_addr[2]), .twr_data (twr_data[2]),
        .rel_valid (rel_out[2]), .rel_word (rel_word[2]), .resp_valid (resp_out[2]), .resp_word (resp_word[2]),
        .cmd_done (cmd_done_tmr[2]), .cmd_result (cmd_result_tmr[2*2 +: 2]),
        .ev_counts (counts[2]), .ev_flags (flags[2]), .sweep_wrap (wrap[2]),
        .probe_valid (probe_out[2]), .probe_conn (probe_conns[2]), .probe_incarnation (probe_incs[2])
    );

    // ========================================================================
    // Connection table
    // ========================================================================
    wire        record_read;
    wire [9:0]  record_read_addr;
    wire        record_write;
    wire [9:0]  record_write_addr;
    wire [63:0] record_write_data;
    wire [7:0]  record_check;

    vote3 #(.WIDTH(11)) record_read_voter (
        .a ({crd_en[0], crd_addr[0]}),
        .b ({crd_en[1], crd_addr[1]}),
        .c ({crd_en[2], crd_addr[2]}),
        .y ({record_read, record_read_addr})
    );

    vote3 #(.WIDTH(75)) record_write_voter (
        .a ({cwr_en[0], cwr_addr[0], cwr_data[0]}),
        .b ({cwr_en[1], cwr_addr[1], cwr_data[1]}),
        .c ({cwr_en[2], cwr_addr[2], cwr_data[2]}),
        .y ({record_write, record_write_addr, record_write_data})
    );

    secded_encode #(.DATA_WIDTH(64)) record_encoder (
        .data  (record_write_data),
        .check (record_check)
    );

    wire [71:0] record_ram;

    ram_sdp #(.WIDTH(72), .ADDR_WIDTH(10)) connection_table (
        .clk     (core_clk),
        .wr_en   (record_write),
        .wr_addr (record_write_addr),
        .wr_data ({record_check, record_write_data}),
        .rd_en   (record_read),
        .rd_addr (record_read_addr),
        .rd_data (record_ram)
    );

    // ========================================================================
    // Tracker
    // ========================================================================
    wire        entry_read;
    wire [11:0] entry_read_addr;
    wire        entry_write;
    wire [11:0] entry_write_addr;
    wire [63:0] entry_write_data;
    wire [7:0]  entry_check;

    vote3 #(.WIDTH(13)) entry_read_voter (
        .a ({trd_en[0], trd_addr[0]}),
        .b ({trd_en[1], trd_addr[1]}),
        .c ({trd_en[2], trd_addr[2]}),
        .y ({entry_read, entry_read_addr})
    );

    vote3 #(.WIDTH(77)) entry_write_voter (
        .a ({twr_en[0], twr_addr[0], twr_data[0]}),
        .b ({twr_en[1], twr_addr[1], twr_data[1]}),
        .c ({twr_en[2], twr_addr[2], twr_data[2]}),
        .y ({entry_write, entry_write_addr, entry_write_data})
    );

    secded_encode #(.DATA_WIDTH(64)) entry_encoder (
        .data  (entry_write_data),
        .check (entry_check)
    );

    wire [71:0] entry_ram;

    ram_sdp #(.WIDTH(72), .ADDR_WIDTH(12)) tracker_table (
        .clk     (core_clk),
        .wr_en   (entry_write),
        .wr_addr (entry_write_addr),
        .wr_data ({entry_check, entry_write_data}),
        .rd_en   (entry_read),
        .rd_addr (entry_read_addr),
        .rd_data (entry_ram)
    );

    // ========================================================================
    // Read data registers
    // ========================================================================
    // Held once for all copies. An upset here is a single-bit error of the
    // word, which every copy corrects.
    reg [71:0] record_held;
    reg [71:0] entry_held;

    always @(posedge core_clk) begin
        record_held <= record_ram;
        entry_held  <= entry_ram;
    end

    assign record_raw = record_held;
    assign entry_raw  = entry_held;

    // ========================================================================
    // Voted outputs
    // ========================================================================
    vote3 #(.WIDTH(2)) ready_voter (
        .a ({take_new[0], take_ctrl[0]}),
        .b ({take_new[1], take_ctrl[1]}),
        .c ({take_new[2], take_ctrl[2]}),
        .y ({new_ready, ctrl_ready})
    );

    wire [`RELEASE_WIDTH-1:0] rel_voted;

    vote3 #(.WIDTH(`RELEASE_WIDTH + 1)) release_voter (
        .a ({rel_out[0], rel_word[0]}),
        .b ({rel_out[1], rel_word[1]}),
        .c ({rel_out[2], rel_word[2]}),
        .y ({rel_valid, rel_voted})
    );

    assign rel_take       = rel_valid && rel_ready;
    assign rel_slot       = rel_voted[37:26];
    assign rel_conn       = rel_voted[25:18];
    assign rel_class      = rel_voted[17];
    assign rel_seq        = rel_voted[16:1];
    assign rel_retransmit = rel_voted[0];

    wire [60:0] resp_voted;

    vote3 #(.WIDTH(62)) response_voter (
        .a ({resp_out[0], resp_word[0]}),
        .b ({resp_out[1], resp_word[1]}),
        .c ({resp_out[2], resp_word[2]}),
        .y ({resp_valid, resp_voted})
    );

    assign resp_accept      = resp_voted[60];
    assign resp_slot        = resp_voted[59:48];
    assign resp_seq         = resp_voted[47:32];
    assign resp_order       = resp_voted[31:16];
    assign resp_incarnation = resp_voted[15:0];

    wire [3:0] flags_voted;

    vote3 #(.WIDTH(21)) status_voter (
        .a ({counts[0], flags[0], wrap[0]}),
        .b ({counts[1], flags[1], wrap[1]}),
        .c ({counts[2], flags[2], wrap[2]}),
        .y ({ev_counts, flags_voted, ev_scrub_wrap})
    );

    assign ev_ecc_corrected     = flags_voted[0];
    assign ev_ecc_uncorrectable = flags_voted[1];
    assign ev_conn_reset        = flags_voted[3];

    vote3 #(.WIDTH(25)) probe_voter (
        .a ({probe_out[0], probe_conns[0], probe_incs[0]}),
        .b ({probe_out[1], probe_conns[1], probe_incs[1]}),
        .c ({probe_out[2], probe_conns[2], probe_incs[2]}),
        .y ({probe_valid, probe_conn, probe_incarnation})
    );

    assign probe_take = probe_valid && probe_ready;

endmodule
