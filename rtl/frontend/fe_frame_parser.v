// ============================================================================
// fe_frame_parser.v  Front-end frame check and payload packing
// ============================================================================

module fe_frame_parser (
    input  wire        fe_clk,
    input  wire        fe_rst,

    input  wire        symbol_valid,
    input  wire [7:0]  symbol_data,
    input  wire        symbol_k,
    input  wire        symbol_error,
    input  wire        aligned,

    output reg         in_valid,
    input  wire        in_ready,
    output wire [63:0] in_data,
    output reg         in_first,
    output reg         in_last,
    output wire [3:0]  in_count,
    output wire [19:0] in_meta,
    output reg         in_abort,

    output reg         ev_frame_ok,
    output reg         ev_code_error,
    output reg         ev_crc_error,
    output reg         ev_overflow
);

    localparam [7:0] K_IDLE = 8'hBC;
    localparam [7:0] K_SOF  = 8'hFB;
    localparam [7:0] K_EOF  = 8'hFD;

    localparam [2:0] IDLE    = 3'd0,
                     DISCARD = 3'd1,
                     HEADER  = 3'd2,
                     PAYLOAD = 3'd3,
                     CHECK   = 3'd4,
                     TAIL    = 3'd5;

    // ------------------------------------------------------------------------
    // Symbol class
    // ------------------------------------------------------------------------

    // The symbol is classed one cycle ahead of the state machine, which then
    // sees exactly one of these flags per symbol and no byte compares.
    reg       link_up;
    reg       class_error;
    reg       class_idle;
    reg       class_start;
    reg       class_end;
    reg       class_other;
    reg       class_byte;
    reg [7:0] byte_value;
    reg       byte_zero;
    reg       byte_one;
    reg       byte_class_ok;
    reg       byte_length_ok;

    wire good_k = symbol_valid && !symbol_error && symbol_k;

    // byte value and its tests, read only with class_byte
    always @(posedge fe_clk) begin
        byte_value     <= symbol_data;
        byte_zero      <= symbol_data == 8'd0;
        byte_one       <= symbol_data == 8'd1;
        byte_class_ok  <= symbol_data[7:1] == 7'd0;
        byte_length_ok <= symbol_data[7:3] == 5'd0;
    end

    always @(posedge fe_clk or posedge fe_rst)
        if (fe_rst) begin
            link_up        <= 1'b0;
            class_error    <= 1'b0;
            class_idle     <= 1'b0;
            class_start    <= 1'b0;
            class_end      <= 1'b0;
            class_other    <= 1'b0;
            class_byte     <= 1'b0;
        end else begin
            link_up        <= aligned;
            class_error    <= symbol_valid && symbol_error;
            class_idle     <= good_k && symbol_data == K_IDLE;
            class_start    <= good_k && symbol_data == K_SOF;
            class_end      <= good_k && symbol_data == K_EOF;
            class_other    <= good_k && symbol_data != K_IDLE && symbol_data != K_SOF && symbol_data != K_EOF;
            class_byte     <= symbol_valid && !symbol_error && !symbol_k;
        end

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    reg [2:0]  state;
    reg [1:0]  header_index;
    reg        check_index;
    reg [7:0]  connection;
    reg        traffic_class;
    reg [2:0]  length_high;
    reg [10:0] length;
    reg [10:0] position;
    reg        last_byte;
    reg [15:0] crc;
    reg        overflow;
    reg        word_offered;
    wire [63:0] lanes;

    function [15:0] crc_byte;
        input [15:0] value;
        input [7:0]  data;
        integer i;
        reg [15:0] next;
        begin
            next = value ^ {data, 8'h00};
            for (i = 0; i < 8; i = i + 1)
                next = next[15] ? {next[14:0], 1'b0} ^ 16'h1021 : {next[14:0], 1'b0};
            crc_byte = next;
        end
    endfunction

    wire in_header  = state == HEADER;
    wire in_payload = state == PAYLOAD;
    wire in_check   = state == CHECK;
    wire in_tail    = state == TAIL;
    wire in_frame   = in_header || in_payload || in_check || in_tail;

    // conditions of the symbol in hand
    wire lost_frame   = !link_up && in_frame;
    wire take_start   = link_up && class_start;
    wire take_byte    = link_up && class_byte;
    wire misplaced_k  = ((class_idle || class_start) && in_frame) || (class_end && !in_tail) || class_other;
    wire fault        = link_up && (class_error || misplaced_k);
    wire short_frame  = fault && in_frame && class_end;
    wire frame_end    = link_up && class_end && in_tail;
    wire crc_good     = crc == 16'd0;

    wire header_byte  = take_byte && in_header;
    wire payload_byte = take_byte && in_payload;
    wire length_good  = !(length_high == 3'd0 && byte_zero) && (!length_high[2] || (length_high == 3'd4 && byte_zero));
    wire header_bad   = (header_index == 2'd1 && !byte_class_ok)
                     || (header_index == 2'd2 && !byte_length_ok)
                     || (header_index == 2'd3 && !length_good);
    wire length_byte  = header_byte && header_index == 2'd3;

    assign in_data  = lanes;
    assign in_count = {1'b0, length[2:0]} + {length[2:0] == 3'd0, 3'd0};
    assign in_meta  = {connection, traffic_class, length};

    // state
    always @(posedge fe_clk or posedge fe_rst)
        if (fe_rst)
            state <= IDLE;
        else if (!link_up)
            state <= IDLE;
        else if (class_start)
            state <= HEADER;
        else if (class_idle || frame_end)
            state <= IDLE;
        else if (fault || (class_byte && (state == IDLE || in_tail || (in_header && header_bad))))
            state <= DISCARD;
        else if (length_byte)
            state <= PAYLOAD;
        else if (payload_byte && last_byte)
            state <= CHECK;
        else if (take_byte && in_check && check_index)
            state <= TAIL;

    // header fields
    always @(posedge fe_clk)
        if (take_start)
            header_index <= 2'd0;
        else if (header_byte)
            header_index <= header_index + 2'd1;

    // The header fields are written before any flag that reads them is set,
    // so neither they nor the byte register above take the reset.
    always @(posedge fe_clk)
        if (header_byte)
            case (header_index)
            2'd0:    connection    <= byte_value;
            2'd1:    traffic_class <= byte_value[0];
            2'd2:    length_high   <= byte_value[2:0];
            default: length        <= {length_high, byte_value};
            endcase

    // The payload position counts up from 2, so the byte after the current
    // one is the last when the position equals the length. The preset is a
    // constant and goes to the flip-flops' own set and reset inputs. The
    // lane of a byte is its position minus 2.
    always @(posedge fe_clk)
        if (length_byte)
            position <= 11'd2;
        else if (payload_byte)
            position <= position + 11'd1;

    wire [2:0] lane = position[2:0] - 3'd2;

    always @(posedge fe_clk or posedge fe_rst)
        if (fe_rst)
            last_byte <= 1'b0;
        else if (length_byte)
            last_byte <= length_high == 3'd0 && byte_one;
        else if (payload_byte)
            last_byte <= position == length;

    // check bytes
    always @(posedge fe_clk or posedge fe_rst)
        if (fe_rst)
            check_index <= 1'b0;
        else if (payload_byte)
            check_index <= 1'b0;
        else if (take_byte && in_check)
            check_index <= 1'b1;

    // The CRC and the header index are preset by every SOF before they are
    // read, so neither has a reset.
    always @(posedge fe_clk)
        if (take_start)
            crc <= 16'hFFFF;
        else if (take_byte && (in_header || in_payload || in_check))
            crc <= crc_byte(crc, byte_value);

    // Each lane has its own write enable, because a part-select written by
    // the lane index was synthesized as a shifter of the whole word. The
    // lanes start at zero from configuration and keep their bytes through a
    // reset. Bytes above the count of a last word are encoded with it, so
    // they must never be unknown in simulation.
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : payload_lanes
            reg [7:0] value = 8'd0;

            always @(posedge fe_clk)
                if (payload_byte && lane == index)
                    value <= byte_value;

            assign lanes[8*index +: 8] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // FIFO writes and events
    // ------------------------------------------------------------------------

    // Each word is offered once. A refused word drops the rest of the frame,
    // because the link cannot be held back.
    wire refused = in_valid && !in_ready;

    always @(posedge fe_clk or posedge fe_rst)
        if (fe_rst)
            overflow <= 1'b0;
        else if (take_start)
            overflow <= 1'b0;
        else if (refused)
            overflow <= 1'b1;

    always @(posedge fe_clk or posedge fe_rst)
        if (fe_rst) begin
            in_valid      <= 1'b0;
            in_first      <= 1'b0;
            in_last       <= 1'b0;
            word_offered  <= 1'b0;
            in_abort      <= 1'b0;
            ev_frame_ok   <= 1'b0;
            ev_code_error <= 1'b0;
            ev_crc_error  <= 1'b0;
            ev_overflow   <= 1'b0;
        end else begin
            in_valid      <= (payload_byte && lane == 3'd7 && !last_byte && !overflow)
                          || (frame_end && crc_good && !overflow);
            in_first      <= !word_offered;
            in_last       <= frame_end && crc_good && !overflow;
            if (take_start)
                word_offered <= 1'b0;
            else if (in_valid)
                word_offered <= 1'b1;
            in_abort      <= refused || lost_frame || (fault && in_frame) || (take_byte && in_tail)
                          || (frame_end && (!crc_good || overflow));
            ev_frame_ok   <= in_valid && in_ready && in_last;
            ev_code_error <= lost_frame || (fault && !short_frame && state != DISCARD)
                          || (take_byte && state == IDLE);
            ev_crc_error  <= short_frame || (header_byte && header_bad) || (take_byte && in_tail)
                          || (frame_end && !crc_good);
            ev_overflow   <= (refused && in_last) || (frame_end && crc_good && overflow);
        end

endmodule
