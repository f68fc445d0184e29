// ============================================================================
// fe_link_receiver.v  Front-end LVDS link receiver
// ============================================================================

module fe_link_receiver #(
    parameter LINK = 0
) (
    input  wire        fe_eclk,
    input  wire        fe_clk,
    input  wire        fe_rst,
    input  wire        link_pad,
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire [6:0]  cfg_delay,

    output wire        frame_valid,
    input  wire        frame_ready,
    output wire [63:0] frame_data,
    output wire        frame_first,
    output wire        frame_last,
    output wire [3:0]  frame_count,
    output wire [7:0]  frame_conn,
    output wire        frame_class,
    output wire [10:0] frame_length,
    output wire        frame_error,

    output wire        aligned,
    output wire        ev_frame_ok,
    output wire        ev_code_error,
    output wire        ev_crc_error,
    output wire        ev_overflow,
    output wire        ev_ecc_corrected,
    output wire        ev_ecc_uncorrectable,
    output wire        ev_pointer_error,
    output wire        ev_scrub_wrap
);

    // ------------------------------------------------------------------------
    // Delay tap
    // ------------------------------------------------------------------------

    // The tap is resent continuously, so the fe side picks it up again after
    // a reset of either side without a request from it.
    wire       tap_valid;
    wire [6:0] tap_value;

    sync_bus #(.WIDTH(7)) tap_crossing (
        .src_clk   (core_clk),
        .src_rst   (core_rst),
        .src_valid (1'b1),
        .src_data  (cfg_delay),
        .src_ready (),
        .dst_clk   (fe_clk),
        .dst_rst   (fe_rst),
        .dst_valid (tap_valid),
        .dst_data  (tap_value)
    );

    localparam [1:0] TAP_IDLE = 2'd0,
                     TAP_LOAD = 2'd1,
                     TAP_STEP = 2'd2,
                     TAP_HOLD = 2'd3;

    reg [1:0] tap_state;
    reg [6:0] tap_target;
    reg       tap_known;
    reg [6:0] tap_loaded;
    reg       tap_set;
    reg [6:0] tap_moves;
    reg       delay_loadn;
    reg       delay_move;

    // The target is read only once tap_known is set and the loaded tap only
    // once tap_set is, so neither takes the reset.
    always @(posedge fe_clk)
        if (tap_valid)
            tap_target <= tap_value;

    always @(posedge fe_clk)
        if (tap_state == TAP_IDLE && tap_known && (!tap_set || tap_target != tap_loaded))
            tap_loaded <= tap_target;

    // reload from zero, then one MOVE pulse per tap
    always @(posedge fe_clk or posedge fe_rst)
        if (fe_rst) begin
            tap_state   <= TAP_IDLE;
            tap_known   <= 1'b0;
            tap_set     <= 1'b0;
            delay_loadn <= 1'b0;
            delay_move  <= 1'b0;
        end else begin
            if (tap_valid)
                tap_known <= 1'b1;
            case (tap_state)
            TAP_IDLE: begin
                delay_loadn <= 1'b1;
                if (tap_known && (!tap_set || tap_target != tap_loaded)) begin
                    delay_loadn <= 1'b0;
                    tap_set     <= 1'b0;
                    tap_state   <= TAP_LOAD;
                end
            end
            TAP_LOAD: begin
                delay_loadn <= 1'b1;
                tap_state   <= TAP_STEP;
            end
            TAP_STEP:
                if (tap_moves == tap_loaded) begin
                    tap_set   <= 1'b1;
                    tap_state <= TAP_IDLE;
                end else begin
                    delay_move <= 1'b1;
                    tap_state  <= TAP_HOLD;
                end
            default: begin
                delay_move <= 1'b0;
                tap_state  <= TAP_STEP;
            end
            endcase
        end

    // The moves are counted up to the loaded tap from a clear in IDLE, which
    // the flip-flops' own reset input does.
    always @(posedge fe_clk)
        if (tap_state == TAP_IDLE)
            tap_moves <= 7'd0;
        else if (tap_state == TAP_HOLD)
            tap_moves <= tap_moves + 7'd1;

    // ------------------------------------------------------------------------
    // Input cells
    // ------------------------------------------------------------------------

    wire       delayed;
    wire [3:0] bits;

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
    ) input_delay (
        .A         (link_pad),
        .LOADN     (delay_loadn),
        .MOVE      (delay_move),
        .DIRECTION (1'b0),
        .Z         (delayed),
        .CFLAG     ()
    );

    IDDRX2F input_gearing (
        .D       (delayed),
        .SCLK    (fe_clk),
        .ECLK    (fe_eclk),
        .RST     (fe_rst),
        .ALIGNWD (1'b0),
        .Q0      (bits[0]),
        .Q1      (bits[1]),
        .Q2      (bits[2]),
        .Q3      (bits[3])
    );

    // ------------------------------------------------------------------------
    // Symbols and frames
    // ------------------------------------------------------------------------

    reg  [3:0] bits_held;
    wire       symbol_valid;
    wire [7:0] symbol_data;
    wire       symbol_k;
    wire       symbol_error;
    wire       link_aligned;

    always @(posedge fe_clk or posedge fe_rst)
        if (fe_rst)
            bits_held <= 4'd0;
        else
            bits_held <= bits;

    fe_symbol_aligner aligner (
        .fe_clk       (fe_clk),
        .fe_rst       (fe_rst),
        .bits         (bits_held),
        .symbol_valid (symbol_valid),
        .symbol_data  (symbol_data),
        .symbol_k     (symbol_k),
        .symbol_error (symbol_error),
        .aligned      (link_aligned)
    );

    // The parser shares the FIFO reset, so a core reset also ends the frame
    // being written and no partial frame can be committed afterwards.
    wire link_rst;

    reset_sync link_reset (
        .clk     (fe_clk),
        .arst_in (fe_rst | core_rst),
        .rst     (link_rst)
    );

    wire        in_valid;
    wire        in_ready;
    wire [63:0] in_data;
    wire        in_first;
    wire        in_last;
    wire [3:0]  in_count;
    wire [19:0] in_meta;
    wire        in_abort;
    wire        in_pointer_error;
    wire [3:0]  fe_events;

    fe_frame_parser parser (
        .fe_clk        (fe_clk),
        .fe_rst        (link_rst),
        .symbol_valid  (symbol_valid),
        .symbol_data   (symbol_data),
        .symbol_k      (symbol_k),
        .symbol_error  (symbol_error),
        .aligned       (link_aligned),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_first      (in_first),
        .in_last       (in_last),
        .in_count      (in_count),
        .in_meta       (in_meta),
        .in_abort      (in_abort),
        .ev_frame_ok   (fe_events[0]),
        .ev_code_error (fe_events[1]),
        .ev_crc_error  (fe_events[2]),
        .ev_overflow   (fe_events[3])
    );

    // ------------------------------------------------------------------------
    // Link FIFO
    // ------------------------------------------------------------------------

    wire [19:0] out_meta;
    wire        read_pointer_error;

    frame_fifo_async #(
        .ADDR_WIDTH      (9),
        .META_WIDTH      (20)
    ) link_fifo (
        .wr_clk            (fe_clk),
        .wr_rst            (fe_rst),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .in_data           (in_data),
        .in_first          (in_first),
        .in_last           (in_last),
        .in_count          (in_count),
        .in_meta           (in_meta),
        .in_drop           (1'b0),
        .in_abort          (in_abort),
        .in_pointer_error  (in_pointer_error),
        .rd_clk            (core_clk),
        .rd_rst            (core_rst),
        .out_valid         (frame_valid),
        .out_ready         (frame_ready),
        .out_data          (frame_data),
        .out_first         (frame_first),
        .out_last          (frame_last),
        .out_count         (frame_count),
        .out_meta          (out_meta),
        .out_error         (frame_error),
        .out_pending       (),
        .out_meta_error    (),
        .pointer_error     (read_pointer_error),
        .ecc_corrected     (ev_ecc_corrected),
        .ecc_uncorrectable (ev_ecc_uncorrectable),
        .scrub_wrap        (ev_scrub_wrap)
    );

    assign frame_conn   = out_meta[19:12];
    assign frame_class  = out_meta[11];
    assign frame_length = out_meta[10:0];

    // ------------------------------------------------------------------------
    // Status to the core domain
    // ------------------------------------------------------------------------

    sync_bit aligned_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (link_aligned),
        .q   (aligned)
    );

    // Strobes closer than four fe cycles are merged into one, which keeps
    // every toggle crossing at least three core cycles apart. The holdoff is
    // loaded with 3 only from 0, so its value 3 marks the cycle after a
    // strobe and serves as the pulse register.
    wire [4:0] raw_events = {in_pointer_error, fe_events};
    wire [4:0] core_events;

    genvar index;
    generate
        for (index = 0; index < 5; index = index + 1) begin : events
            reg       pending;
            reg [1:0] holdoff;

            always @(posedge fe_clk or posedge link_rst)
                if (link_rst) begin
                    pending <= 1'b0;
                    holdoff <= 2'd0;
                end else if (holdoff != 2'd0) begin
                    holdoff <= holdoff - 2'd1;
                    if (raw_events[index])
                        pending <= 1'b1;
                end else if (raw_events[index] || pending) begin
                    pending <= 1'b0;
                    holdoff <= 2'd3;
                end

            sync_pulse event_crossing (
                .src_clk   (fe_clk),
                .src_rst   (link_rst),
                .src_pulse (holdoff == 2'd3),
                .dst_clk   (core_clk),
                .dst_rst   (core_rst),
                .dst_pulse (core_events[index])
            );
        end
    endgenerate

    assign ev_frame_ok      = core_events[0];
    assign ev_code_error    = core_events[1];
    assign ev_crc_error     = core_events[2];
    assign ev_overflow      = core_events[3];
    assign ev_pointer_error = core_events[4] | read_pointer_error;

endmodule
