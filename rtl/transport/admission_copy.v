// ============================================================================
// admission_copy.v  One copy of the admission and tracker control
// ============================================================================

`include "engine_defs.vh"

(* keep_hierarchy *)
module admission_copy #(
    parameter COPY = 0,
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
    output wire                    sweep_wrap
);

    // Every copy instantiates the same core, so the copies are synthesized
    // alike and their cell counts match whatever COPY is.
    (* keep_hierarchy *)
    admission_core #(.FB_WIDTH(FB_WIDTH)) core (
        .clk               (clk),
        .rst               (rst),
        .new_valid         (new_valid),
        .new_take          (new_take),
        .new_conn          (new_conn),
        .new_class         (new_class),
        .new_length        (new_length),
        .new_parity        (new_parity),
        .ctrl_valid        (ctrl_valid),
        .ctrl_take         (ctrl_take),
        .ctrl_type         (ctrl_type),
        .ctrl_class        (ctrl_class),
        .ctrl_conn         (ctrl_conn),
        .ctrl_value        (ctrl_value),
        .ctrl_incarnation  (ctrl_incarnation),
        .ctrl_parity       (ctrl_parity),
        .done_valid        (done_valid),
        .done_slot         (done_slot),
        .rel_take          (rel_take),
        .probe_take        (probe_take),
        .rd_error_valid    (rd_error_valid),
        .rd_error_slot     (rd_error_slot),
        .cmd_valid         (cmd_valid),
        .cmd_data          (cmd_data),
        .cfg               (cfg),
        .port_down         (port_down),
        .scrub_tick        (scrub_tick),
        .fb_out            (fb_out),
        .fb_a              (fb_a),
        .fb_b              (fb_b),
        .fb_c              (fb_c),
        .spawn_out         (spawn_out),
        .spawn_a           (spawn_a),
        .spawn_b           (spawn_b),
        .spawn_c           (spawn_c),
        .release_out       (release_out),
        .release_a         (release_a),
        .release_b         (release_b),
        .release_c         (release_c),
        .rd_en             (rd_en),
        .rd_conn           (rd_conn),
        .rd_slot           (rd_slot),
        .record_raw        (record_raw),
        .entry_raw         (entry_raw),
        .wr_record         (wr_record),
        .wr_entry          (wr_entry),
        .wr_record_en      (wr_record_en),
        .wr_conn           (wr_conn),
        .wr_entry_en       (wr_entry_en),
        .wr_slot           (wr_slot),
        .rel_valid         (rel_valid),
        .rel_word          (rel_word),
        .resp_valid        (resp_valid),
        .resp_word         (resp_word),
        .cmd_done          (cmd_done),
        .cmd_result        (cmd_result),
        .ev_counts         (ev_counts),
        .ev_flags          (ev_flags),
        .probe_valid       (probe_valid),
        .probe_conn        (probe_conn),
        .probe_incarnation (probe_incarnation),
        .sweep_wrap        (sweep_wrap)
    );

endmodule
