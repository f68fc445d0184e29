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

    localparam FB_WIDTH = 333;

    // ========================================================================
    // Copy buses
    // ========================================================================
    wire [FB_WIDTH-1:0]      fb          [0:2];
    wire [`PASS_WIDTH:0]     spawn       [0:2];
    wire [38:0]              release_bus [0:2];
    wire                     take_new    [0:2];
    wire                     take_ctrl   [0:2];
    wire                     rd_en       [0:2];
    wire [7:0]               rd_conn     [0:2];
    wire [11:0]              rd_slot     [0:2];
    wire [`RECORD_WIDTH-1:0] wr_record   [0:2];
    wire [63:0]              wr_entry    [0:2];
    wire                     wr_record_en[0:2];
    wire [7:0]               wr_conn     [0:2];
    wire                     wr_entry_en [0:2];
    wire [11:0]              wr_slot     [0:2];
    wire                     rel_out     [0:2];
    wire [37:0]              rel_word    [0:2];
    wire                     resp_out    [0:2];
    wire [60:0]              resp_word   [0:2];
    wire [15:0]              counts      [0:2];
    wire [3:0]               flags       [0:2];
    wire                     wrap        [0:2];
    wire [2:0]               probe_out;
    wire [3*8-1:0]           probe_conns;
    wire [3*16-1:0]          probe_incs;
    wire                     probe_take;

    wire [5*72-1:0] record_raw;
    wire [71:0]     entry_raw;
    wire            rel_take;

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
        .cmd_valid (cmd_valid_tmr[0]), .cmd_data (cmd_data_tmr[0 +: `CMD_WIDTH]),
        .cfg (cfg_tmr[0 +: `CFG_WIDTH]), .port_down (port_down_tmr[0]), .scrub_tick (scrub_tick),
        .fb_out (fb[0]), .fb_a (fb[0]), .fb_b (fb[1]), .fb_c (fb[2]),
        .spawn_out (spawn[0]), .spawn_a (spawn[0]), .spawn_b (spawn[1]), .spawn_c (spawn[2]),
        .release_out (release_bus[0]), .release_a (release_bus[0]), .release_b (release_bus[1]),
        .release_c (release_bus[2]),
        .rd_en (rd_en[0]), .rd_conn (rd_conn[0]), .rd_slot (rd_slot[0]),
        .record_raw (record_raw), .entry_raw (entry_raw),
        .wr_record (wr_record[0]), .wr_entry (wr_entry[0]),
        .wr_record_en (wr_record_en[0]), .wr_conn (wr_conn[0]), .wr_entry_en (wr_entry_en[0]),
        .wr_slot (wr_slot[0]),
        .rel_valid (rel_out[0]), .rel_word (rel_word[0]), .resp_valid (resp_out[0]), .resp_word (resp_word[0]),
        .cmd_done (cmd_done_tmr[0]), .cmd_result (cmd_result_tmr[1:0]),
        .ev_counts (counts[0]), .ev_flags (flags[0]), .sweep_wrap (wrap[0]),
        .probe_valid (probe_out[0]), .probe_conn (probe_conns[0 +: 8]),
        .probe_incarnation (probe_incs[0 +: 16])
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
        .cmd_valid (cmd_valid_tmr[1]), .cmd_data (cmd_data_tmr[`CMD_WIDTH +: `CMD_WIDTH]),
        .cfg (cfg_tmr[`CFG_WIDTH +: `CFG_WIDTH]), .port_down (port_down_tmr[1]), .scrub_tick (scrub_tick),
        .fb_out (fb[1]), .fb_a (fb[0]), .fb_b (fb[1]), .fb_c (fb[2]),
        .spawn_out (spawn[1]), .spawn_a (spawn[0]), .spawn_b (spawn[1]), .spawn_c (spawn[2]),
        .release_out (release_bus[1]), .release_a (release_bus[0]), .release_b (release_bus[1]),
        .release_c (release_bus[2]),
        .rd_en (rd_en[1]), .rd_conn (rd_conn[1]), .rd_slot (rd_slot[1]),
        .record_raw (record_raw), .entry_raw (entry_raw),
        .wr_record (wr_record[1]), .wr_entry (wr_entry[1]),
        .wr_record_en (wr_record_en[1]), .wr_conn (wr_conn[1]), .wr_entry_en (wr_entry_en[1]),
        .wr_slot (wr_slot[1]),
        .rel_valid (rel_out[1]), .rel_word (rel_word[1]), .resp_valid (resp_out[1]), .resp_word (resp_word[1]),
        .cmd_done (cmd_done_tmr[1]), .cmd_result (cmd_result_tmr[3:2]),
        .ev_counts (counts[1]), .ev_flags (flags[1]), .sweep_wrap (wrap[1]),
        .probe_valid (probe_out[1]), .probe_conn (probe_conns[8 +: 8]),
        .probe_incarnation (probe_incs[16 +: 16])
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
        .spawn_out (spawn[2]), .spawn_a (spawn[0]), .spawn_b (spawn[1]), .spawn_c (spawn[2]),
        .release_out (release_bus[2]), .release_a (release_bus[0]), .release_b (release_bus[1]),
        .release_c (release_bus[2]),
        .rd_en (rd_en[2]), .rd_conn (rd_conn[2]), .rd_slot (rd_slot[2]),
        .record_raw (record_raw), .entry_raw (entry_raw),
        .wr_record (wr_record[2]), .wr_entry (wr_entry[2]),
        .wr_record_en (wr_record_en[2]), .wr_conn (wr_conn[2]), .wr_entry_en (wr_entry_en[2]),
        .wr_slot (wr_slot[2]),
        .rel_valid (rel_out[2]), .rel_word (rel_word[2]), .resp_valid (resp_out[2]), .resp_word (resp_word[2]),
        .cmd_done (cmd_done_tmr[2]), .cmd_result (cmd_result_tmr[5:4]),
        .ev_counts (counts[2]), .ev_flags (flags[2]), .sweep_wrap (wrap[2]),
        .probe_valid (probe_out[2]), .probe_conn (probe_conns[16 +: 8]),
        .probe_incarnation (probe_incs[32 +: 16])
    );

    // ========================================================================
    // Table reads
    // ========================================================================
    wire        read_en;
    wire [7:0]  read_conn;
    wire [11:0] read_slot;

    vote3 #(.WIDTH(21)) read_voter (
        .a ({rd_en[0], rd_conn[0], rd_slot[0]}),
        .b ({rd_en[1], rd_conn[1], rd_slot[1]}),
        .c ({rd_en[2], rd_conn[2], rd_slot[2]}),
        .y ({read_en, read_conn, read_slot})
    );

    // ========================================================================
    // Table writes
    // ========================================================================
    wire [`RECORD_WIDTH-1:0] record_voted;
    wire [63:0]              entry_voted;

    vote3 #(.WIDTH(`RECORD_WIDTH + 64)) data_voter (
        .a ({wr_record[0], wr_entry[0]}),
        .b ({wr_record[1], wr_entry[1]}),
        .c ({wr_record[2], wr_entry[2]}),
        .y ({record_voted, entry_voted})
    );

    wire        write_record;
    wire [7:0]  write_conn;
    wire        write_entry;
    wire [11:0] write_slot;

    vote3 #(.WIDTH(22)) write_voter (
        .a ({wr_record_en[0], wr_conn[0], wr_entry_en[0], wr_slot[0]}),
        .b ({wr_record_en[1], wr_conn[1], wr_entry_en[1], wr_slot[1]}),
        .c ({wr_record_en[2], wr_conn[2], wr_entry_en[2], wr_slot[2]}),
        .y ({write_record, write_conn, write_entry, write_slot})
    );

    wire [5*72-1:0] record_ram;
    wire [71:0]     entry_ram;

    // encode after the vote, registered once into W
    wire [5*8-1:0] record_check;
    wire [7:0]     entry_check;
    reg  [5*72-1:0] record_code;
    reg  [71:0]     entry_code;

    genvar word;
    generate
        for (word = 0; word < 5; word = word + 1) begin : record_words
            secded_encode #(.DATA_WIDTH(64)) encoder (
                .data  (record_voted[64*word +: 64]),
                .check (record_check[8*word +: 8])
            );

            always @(posedge core_clk)
                record_code[72*word +: 72] <= {record_check[8*word +: 8], record_voted[64*word +: 64]};

            ram_sdp #(.WIDTH(72), .ADDR_WIDTH(8)) record_table (
                .clk     (core_clk),
                .wr_en   (write_record),
                .wr_addr (write_conn),
                .wr_data (record_code[72*word +: 72]),
                .rd_en   (read_en),
                .rd_addr (read_conn),
                .rd_data (record_ram[72*word +: 72])
            );
        end
    endgenerate

    secded_encode #(.DATA_WIDTH(64)) entry_encoder (
        .data  (entry_voted),
        .check (entry_check)
    );

    always @(posedge core_clk)
        entry_code <= {entry_check, entry_voted};

    ram_sdp #(.WIDTH(72), .ADDR_WIDTH(12)) tracker_table (
        .clk     (core_clk),
        .wr_en   (write_entry),
        .wr_addr (write_slot),
        .wr_data (entry_code),
        .rd_en   (read_en),
        .rd_addr (read_slot),
        .rd_data (entry_ram)
    );

    // EBR output register
    reg [5*72-1:0] record_held;
    reg [71:0]     entry_held;

    always @(posedge core_clk) begin
        record_held <= record_ram;
        entry_held  <= entry_ram;
    end

    assign record_raw = record_held;
    assign entry_raw  = entry_held;

    // ========================================================================
    // Voted outputs
    // ========================================================================
    wire take_new_voted, take_ctrl_voted;

    vote3 #(.WIDTH(2)) ready_voter (
        .a ({take_new[0], take_ctrl[0]}),
        .b ({take_new[1], take_ctrl[1]}),
        .c ({take_new[2], take_ctrl[2]}),
        .y ({take_new_voted, take_ctrl_voted})
    );

    assign new_ready  = take_new_voted;
    assign ctrl_ready = take_ctrl_voted;

    wire [37:0] rel_voted;
    wire        rel_valid_voted;

    vote3 #(.WIDTH(39)) release_output_voter (
        .a ({rel_out[0], rel_word[0]}),
        .b ({rel_out[1], rel_word[1]}),
        .c ({rel_out[2], rel_word[2]}),
        .y ({rel_valid_voted, rel_voted})
    );

    assign rel_valid      = rel_valid_voted;
    assign rel_take       = rel_valid_voted && rel_ready;
    assign rel_slot       = rel_voted[37:26];
    assign rel_conn       = rel_voted[25:18];
    assign rel_class      = rel_voted[17];
    assign rel_seq        = rel_voted[16:1];
    assign rel_retransmit = rel_voted[0];

    wire [60:0] resp_voted;
    wire        resp_valid_voted;

    vote3 #(.WIDTH(62)) response_voter (
        .a ({resp_out[0], resp_word[0]}),
        .b ({resp_out[1], resp_word[1]}),
        .c ({resp_out[2], resp_word[2]}),
        .y ({resp_valid_voted, resp_voted})
    );

    assign resp_valid       = resp_valid_voted;
    assign resp_accept      = resp_voted[60];
    assign resp_slot        = resp_voted[59:48];
    assign resp_seq         = resp_voted[47:32];
    assign resp_order       = resp_voted[31:16];
    assign resp_incarnation = resp_voted[15:0];

    wire [3:0] flags_voted;
    wire       wrap_voted;

    vote3 #(.WIDTH(21)) status_voter (
        .a ({counts[0], flags[0], wrap[0]}),
        .b ({counts[1], flags[1], wrap[1]}),
        .c ({counts[2], flags[2], wrap[2]}),
        .y ({ev_counts, flags_voted, wrap_voted})
    );

    assign ev_ecc_corrected     = flags_voted[0];
    assign ev_ecc_uncorrectable = flags_voted[1];
    assign ev_conn_reset        = flags_voted[3];
    assign ev_scrub_wrap        = wrap_voted;

    wire probe_valid_voted;

    vote3 #(.WIDTH(25)) probe_voter (
        .a ({probe_out[0], probe_conns[7:0],   probe_incs[15:0]}),
        .b ({probe_out[1], probe_conns[15:8],  probe_incs[31:16]}),
        .c ({probe_out[2], probe_conns[23:16], probe_incs[47:32]}),
        .y ({probe_valid_voted, probe_conn, probe_incarnation})
    );

    assign probe_valid = probe_valid_voted;
    assign probe_take  = probe_valid_voted && probe_ready;

endmodule
