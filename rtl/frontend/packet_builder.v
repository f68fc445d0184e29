// ============================================================================
// packet_builder.v  Packs link frames into transport packets
// ============================================================================

module packet_builder #(
    parameter MAX_BYTES     = 1024,
    parameter STARVE_CYCLES = 3200,
    parameter DRAIN_CYCLES  = 16
) (
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire [15:0] cfg_flush_cycles,

    input  wire        a_frame_valid,
    output wire        a_frame_ready,
    input  wire [63:0] a_frame_data,
    input  wire        a_frame_first,
    input  wire        a_frame_last,
    input  wire [3:0]  a_frame_count,
    input  wire [7:0]  a_frame_conn,
    input  wire        a_frame_class,
    input  wire [10:0] a_frame_length,
    input  wire        a_frame_error,

    input  wire        b_frame_valid,
    output wire        b_frame_ready,
    input  wire [63:0] b_frame_data,
    input  wire        b_frame_first,
    input  wire        b_frame_last,
    input  wire [3:0]  b_frame_count,
    input  wire [7:0]  b_frame_conn,
    input  wire        b_frame_class,
    input  wire [10:0] b_frame_length,
    input  wire        b_frame_error,

    output wire        pkt_valid,
    input  wire        pkt_ready,
    output wire [63:0] pkt_data,
    output wire        pkt_first,
    output wire        pkt_last,
    output wire [3:0]  pkt_count,
    output wire [7:0]  pkt_conn,
    output wire        pkt_class,
    output wire        pkt_error
);

    localparam [1:0] IDLE  = 2'd0,
                     FRAME = 2'd1,
                     GAP   = 2'd2,
                     CLOSE = 2'd3;

    reg  [1:0] state;
    reg        link;
    reg        last_link;
    reg        data_link;

    // ------------------------------------------------------------------------
    // Selected link
    // ------------------------------------------------------------------------

    wire        head_valid  = link ? b_frame_valid  : a_frame_valid;
    wire [63:0] head_data   = data_link ? b_frame_data : a_frame_data;
    wire        head_first  = link ? b_frame_first  : a_frame_first;
    wire        head_last   = link ? b_frame_last   : a_frame_last;
    wire [3:0]  head_count  = link ? b_frame_count  : a_frame_count;
    wire [7:0]  head_conn   = link ? b_frame_conn   : a_frame_conn;
    wire        head_class  = link ? b_frame_class  : a_frame_class;
    wire [10:0] head_length = link ? b_frame_length : a_frame_length;
    wire        head_error  = link ? b_frame_error  : a_frame_error;
    wire        other_valid = link ? a_frame_valid  : b_frame_valid;

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    reg         out_valid;
    wire [63:0] out_data;
    reg         out_first;
    reg         out_last;
    reg  [3:0]  out_count;
    reg  [7:0]  out_conn;
    reg         out_class;
    reg         out_error;

    wire       out_free = !out_valid || pkt_ready;

    assign pkt_valid = out_valid;
    assign pkt_data  = out_data;
    assign pkt_first = out_first;
    assign pkt_last  = out_last;
    assign pkt_count = out_count;
    assign pkt_conn  = out_conn;
    assign pkt_class = out_class;
    assign pkt_error = out_error;

    // ------------------------------------------------------------------------
    // Byte packer
    // ------------------------------------------------------------------------

    // The held bytes (1 to 8 of them once a packet has started) are never
    // sent until more bytes or the close arrive, so the last word of a packet
    // can always be marked.
    wire [63:0] held;
    reg  [3:0]  fill;

    // An fe reset empties a link FIFO under an open frame, and the next word
    // is then the first of a later frame. The packet is closed with its error
    // flag there, and the word waits for the next packet.
    reg  frame_open;
    wire cut  = state == FRAME && frame_open && head_valid && head_first;
    wire take = state == FRAME && head_valid && out_free && !cut;

    assign a_frame_ready = take && !link;
    assign b_frame_ready = take && link;

    // rotate the incoming word up by the held byte count
    wire [63:0] rotate_1 = fill[0] ? {head_data[55:0], head_data[63:56]} : head_data;
    wire [63:0] rotate_2 = fill[1] ? {rotate_1[47:0], rotate_1[63:48]}   : rotate_1;
    wire [63:0] rotated  = fill[2] ? {rotate_2[31:0], rotate_2[63:32]}   : rotate_2;

    // bytes below the held count, which a take without overflow keeps
    reg [7:0] below;
    integer byte_index;

    always @*
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
            below[byte_index] = byte_index < fill;

    wire [4:0] total    = fill + head_count;
    wire       overflow = total > 5'd8;

    // A held byte is written only where the merged word takes the incoming
    // byte, so held needs no select of its own. The output word takes held
    // below the count and the incoming bytes above it, or all of held at the
    // close. Neither takes the reset. Both start at zero from configuration,
    // because the bytes above the count of a last word are sent as they are.
    wire closing   = state == CLOSE && out_free;
    wire send_word = take && overflow;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : byte_lanes
            reg [7:0] held_byte = 8'd0;
            reg [7:0] out_byte  = 8'd0;

            always @(posedge core_clk)
                if (take && (overflow || !below[lane]))
                    held_byte <= rotated[8*lane +: 8];

            always @(posedge core_clk)
                if (send_word || closing)
                    out_byte <= (closing || below[lane]) ? held_byte : rotated[8*lane +: 8];

            assign held[8*lane +: 8]     = held_byte;
            assign out_data[8*lane +: 8] = out_byte;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Packet control
    // ------------------------------------------------------------------------

    reg [7:0]  packet_conn;
    reg        packet_class;
    reg [10:0] packet_bytes;
    reg        packet_first;
    reg        packet_error;
    reg [15:0] flush_timer;

    // round robin at packet boundaries
    wire       prefer_b  = last_link ? !a_frame_valid : b_frame_valid;
    wire       any_valid = a_frame_valid || b_frame_valid;

    // The data word has a select of its own, which takes its 64 loads off
    // link. It follows the preferred link in IDLE and equals link in every
    // other state, since IDLE sets link to the same value on leaving.
    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            data_link <= 1'b0;
        else if (state == IDLE)
            data_link <= prefer_b;

    wire [11:0] joined   = packet_bytes + head_length;
    wire        fits     = joined <= MAX_BYTES;
    wire        same     = head_conn == packet_conn && head_class == packet_class;

    // Backlog of each link
    // The backlog is kept in link time, in core cycles. It grows by one
    // every cycle from the end of an empty spell of the link FIFO and falls
    // by the link time of every frame taken after the first, (L + 9) x 9/4
    // cycles for L payload bytes. The first frame's link time went by before
    // the count started, so the backlog is never less than the wait of the
    // oldest frame of the link, also across packets. The FIFO counts as empty
    // after DRAIN_CYCLES without a whole frame, longer than its gap between
    // two frames.
    reg  [4:0]  a_idle;
    reg  [4:0]  b_idle;
    reg         a_fresh;
    reg         b_fresh;
    reg  [12:0] a_backlog;
    reg  [12:0] b_backlog;

    wire        a_drained = a_idle == DRAIN_CYCLES;
    wire        b_drained = b_idle == DRAIN_CYCLES;
    wire        taken     = take && head_last;

    // only the link in service takes frames, so one subtraction serves both
    wire [11:0] framed    = head_length + 11'd9;
    wire [13:0] link_time = {framed, 1'b0} + framed[11:2];
    wire [12:0] served    = link ? b_backlog : a_backlog;
    wire [12:0] reduced   = {1'b0, served} > link_time ? served - link_time[12:0] : 13'd0;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            a_idle    <= DRAIN_CYCLES;
            b_idle    <= DRAIN_CYCLES;
            a_fresh   <= 1'b1;
            b_fresh   <= 1'b1;
            a_backlog <= 13'd0;
            b_backlog <= 13'd0;
        end else begin
            if (a_frame_valid)
                a_idle <= 5'd0;
            else if (!a_drained)
                a_idle <= a_idle + 5'd1;
            if (b_frame_valid)
                b_idle <= 5'd0;
            else if (!b_drained)
                b_idle <= b_idle + 5'd1;

            if (a_drained)
                a_fresh <= 1'b1;
            else if (taken && !link)
                a_fresh <= 1'b0;
            if (b_drained)
                b_fresh <= 1'b1;
            else if (taken && link)
                b_fresh <= 1'b0;

            if (a_drained)
                a_backlog <= 13'd0;
            else if (taken && !link && !a_fresh)
                a_backlog <= reduced;
            else if (!(&a_backlog))
                a_backlog <= a_backlog + 13'd1;
            if (b_drained)
                b_backlog <= 13'd0;
            else if (taken && link && !b_fresh)
                b_backlog <= reduced;
            else if (!(&b_backlog))
                b_backlog <= b_backlog + 13'd1;
        end

    // STARVE_CYCLES (35.6 us) is longer than frames of 32 bytes and more
    // take to fill a packet at the full link rate, and short enough for the
    // link FIFO of the waiting link.
    wire [12:0] other_backlog = link ? a_backlog : b_backlog;
    wire        starving      = other_valid && other_backlog >= STARVE_CYCLES;

    // The byte count takes each frame's length at its last word, through the
    // adder that also tests whether the next frame fits.
    always @(posedge core_clk)
        if (state == IDLE)
            packet_bytes <= 11'd0;
        else if (take && head_last)
            packet_bytes <= joined[10:0];

    // The flush timer is cleared synchronously in the states that do not
    // read it, which maps onto the flip-flop's own reset input instead of a
    // LUT. It needs no asynchronous reset, because IDLE clears it first.
    always @(posedge core_clk)
        if (state != GAP)
            flush_timer <= 16'd0;
        else
            flush_timer <= flush_timer + 16'd1;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            state        <= IDLE;
            frame_open   <= 1'b0;
            link         <= 1'b0;
            last_link    <= 1'b1;
            fill         <= 4'd0;
            packet_conn  <= 8'd0;
            packet_class <= 1'b0;
            packet_first <= 1'b0;
            packet_error <= 1'b0;
            out_valid    <= 1'b0;
            out_first    <= 1'b0;
            out_last     <= 1'b0;
            out_count    <= 4'd0;
            out_conn     <= 8'd0;
            out_class    <= 1'b0;
            out_error    <= 1'b0;
        end else begin
            if (pkt_ready)
                out_valid <= 1'b0;

            case (state)
            IDLE:
                if (any_valid) begin
                    link  <= prefer_b;
                    state <= FRAME;
                    if (prefer_b) begin
                        packet_conn  <= b_frame_conn;
                        packet_class <= b_frame_class;
                    end else begin
                        packet_conn  <= a_frame_conn;
                        packet_class <= a_frame_class;
                    end
                    packet_first <= 1'b1;
                    packet_error <= 1'b0;
                    fill         <= 4'd0;
                end

            FRAME:
                if (cut) begin
                    frame_open   <= 1'b0;
                    packet_error <= 1'b1;
                    state        <= CLOSE;
                end else if (take) begin
                    frame_open   <= !head_last;
                    packet_error <= packet_error | head_error;
                    if (overflow) begin
                        out_valid    <= 1'b1;
                        out_first    <= packet_first;
                        out_last     <= 1'b0;
                        out_count    <= 4'd8;
                        out_conn     <= packet_conn;
                        out_class    <= packet_class;
                        out_error    <= packet_error | head_error;
                        packet_first <= 1'b0;
                        fill         <= total - 5'd8;
                    end else
                        fill <= total;
                    if (head_last)
                        state <= GAP;
                end

            GAP:
                if (packet_bytes == MAX_BYTES || starving)
                    state <= CLOSE;
                else if (head_valid) begin
                    if (same && fits)
                        state <= FRAME;
                    else
                        state <= CLOSE;
                end else if (flush_timer >= cfg_flush_cycles)
                    state <= CLOSE;

            default:
                if (out_free) begin
                    out_valid    <= 1'b1;
                    out_first    <= packet_first;
                    out_last     <= 1'b1;
                    out_count    <= fill;
                    out_conn     <= packet_conn;
                    out_class    <= packet_class;
                    out_error    <= packet_error;
                    packet_first <= 1'b0;
                    last_link    <= link;
                    state        <= IDLE;
                end
            endcase
        end

endmodule
