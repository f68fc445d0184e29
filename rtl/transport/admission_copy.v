// ============================================================================
// admission_copy.v  One copy of the admission and tracker control
// ============================================================================

`include "engine_defs.vh"

(* keep_hierarchy *)
module admission_copy #(
    parameter COPY     = 0,
    parameter FB_WIDTH = `ENGINE_STATE_BITS
) (
    input  wire                      clk,
    input  wire                      rst,

    // new packets
    input  wire                      new_valid,
    output wire                      new_take,
    input  wire [7:0]                new_conn,
    input  wire                      new_class,
    input  wire [10:0]               new_length,
    input  wire                      new_parity,

    // control records
    input  wire                      ctrl_valid,
    output wire                      ctrl_take,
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
    output wire                      crd_en,
    output wire [9:0]                crd_addr,
    input  wire [71:0]               record_raw,
    output wire                      cwr_en,
    output wire [9:0]                cwr_addr,
    output wire [63:0]               cwr_data,

    // tracker
    output wire                      trd_en,
    output wire [11:0]               trd_addr,
    input  wire [71:0]               entry_raw,
    output wire                      twr_en,
    output wire [11:0]               twr_addr,
    output wire [63:0]               twr_data,

    // outputs, voted outside
    output wire                      rel_valid,
    output wire [`RELEASE_WIDTH-1:0] rel_word,
    output wire                      resp_valid,
    output wire [60:0]               resp_word,
    output wire                      cmd_done,
    output wire [1:0]                cmd_result,
    output wire [15:0]               ev_counts,
    output wire [3:0]                ev_flags,
    output wire                      probe_valid,
    output wire [7:0]                probe_conn,
    output wire [15:0]               probe_incarnation,
    output wire                      sweep_wrap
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
        .push_out          (push_out),
        .push_a            (push_a),
        .push_b            (push_b),
        .push_c            (push_c),
        .crd_en            (crd_en),
        .crd_addr          (crd_addr),
        .record_raw        (record_raw),
        .cwr_en            (cwr_en),
        .cwr_addr          (cwr_addr),
        .cwr_data          (cwr_data),
        .trd_en            (trd_en),
        .trd_addr          (trd_addr),
        .entry_raw         (entry_raw),
        .twr_en            (twr_en),
        .twr_addr          (twr_addr),
        .twr_data          (twr_data),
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
