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

    reg [2:0]  state;
    reg [1:0]  header_index;
    reg        check_index;
    reg [7:0]  connection;
    reg        traffic_class;
    reg [2:0]  length_high;
    reg [10:0] length;
    reg [10:0] received;
    reg [15:0] crc;
    reg [63:0] lanes;
    reg        overflow;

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

    wire [15:0] crc_next    = crc_byte(crc, symbol_data);
    wire [10:0] length_next = {length_high, symbol_data};
    wire        header_good = length_next != 11'd0 && length_next <= 11'd1024;
    wire        in_frame    = state == HEADER || state == PAYLOAD || state == CHECK || state == TAIL;
    wire        data_symbol = symbol_valid && !symbol_error && !symbol_k;
    wire        last_byte   = received + 11'd1 == length;

    assign in_data  = lanes;
    assign in_count = {1'b0, length[2:0]} + {length[2:0] == 3'd0, 3'd0};
    assign in_meta  = {connection, traffic_class, length};

    // control symbols in their place
    wire idle_symbol  = symbol_k && symbol_data == K_IDLE;
    wire start_symbol = symbol_k && symbol_data == K_SOF;
    wire end_symbol   = symbol_k && symbol_data == K_EOF;
    wire expected_k   = (!in_frame && (idle_symbol || start_symbol)) || (state == TAIL && end_symbol);
    wire fault        = symbol_error || (symbol_k && !expected_k);

    always @(posedge fe_clk or posedge fe_rst)
        if (fe_rst) begin
            state         <= IDLE;
            header_index  <= 2'd0;
            check_index   <= 1'b0;
            connection    <= 8'd0;
            traffic_class <= 1'b0;
            length_high   <= 3'd0;
            length        <= 11'd0;
            received      <= 11'd0;
            crc           <= 16'hFFFF;
            lanes         <= 64'd0;
            overflow      <= 1'b0;
            in_valid      <= 1'b0;
            in_last       <= 1'b0;
            in_abort      <= 1'b0;
            ev_frame_ok   <= 1'b0;
            ev_code_error <= 1'b0;
            ev_crc_error  <= 1'b0;
            ev_overflow   <= 1'b0;
        end else begin
            in_valid      <= 1'b0;
            in_last       <= 1'b0;
            in_abort      <= 1'b0;
            ev_frame_ok   <= 1'b0;
            ev_code_error <= 1'b0;
            ev_crc_error  <= 1'b0;
            ev_overflow   <= 1'b0;

            // Each word is offered once. A refused word drops the rest of the
            // frame, because the link cannot be held back.
            if (in_valid && !in_ready) begin
                in_abort <= 1'b1;
                overflow <= 1'b1;
                if (in_last)
                    ev_overflow <= 1'b1;
            end else if (in_valid && in_last)
                ev_frame_ok <= 1'b1;

            if (!aligned) begin
                if (in_frame) begin
                    in_abort      <= 1'b1;
                    ev_code_error <= 1'b1;
                end
                state <= IDLE;

            // code errors and misplaced control symbols
            end else if (symbol_valid && fault) begin
                if (in_frame && end_symbol && !symbol_error)
                    ev_crc_error <= 1'b1;
                else if (state != DISCARD)
                    ev_code_error <= 1'b1;
                if (in_frame)
                    in_abort <= 1'b1;
                state <= DISCARD;
                if (!symbol_error && idle_symbol)
                    state <= IDLE;
                if (!symbol_error && start_symbol) begin
                    state        <= HEADER;
                    header_index <= 2'd0;
                    crc          <= 16'hFFFF;
                    overflow     <= 1'b0;
                end

            end else if (symbol_valid && symbol_k) begin
                state <= IDLE;
                if (start_symbol) begin
                    state        <= HEADER;
                    header_index <= 2'd0;
                    crc          <= 16'hFFFF;
                    overflow     <= 1'b0;
                end
                if (end_symbol) begin
                    if (crc != 16'd0) begin
                        in_abort     <= 1'b1;
                        ev_crc_error <= 1'b1;
                    end else if (overflow) begin
                        in_abort    <= 1'b1;
                        ev_overflow <= 1'b1;
                    end else begin
                        in_valid <= 1'b1;
                        in_last  <= 1'b1;
                    end
                end

            // data bytes
            end else if (symbol_valid) begin
                case (state)
                IDLE: begin
                    ev_code_error <= 1'b1;
                    state         <= DISCARD;
                end
                HEADER: begin
                    crc          <= crc_next;
                    header_index <= header_index + 2'd1;
                    case (header_index)
                    2'd0: connection    <= symbol_data;
                    2'd1: traffic_class <= symbol_data[0];
                    2'd2: length_high   <= symbol_data[2:0];
                    default: begin
                        length   <= length_next;
                        received <= 11'd0;
                        state    <= PAYLOAD;
                    end
                    endcase
                    if ((header_index == 2'd1 && symbol_data[7:1] != 7'd0) ||
                        (header_index == 2'd2 && symbol_data[7:3] != 5'd0) ||
                        (header_index == 2'd3 && !header_good)) begin
                        ev_crc_error <= 1'b1;
                        state        <= DISCARD;
                    end
                end
                PAYLOAD: begin
                    crc                         <= crc_next;
                    lanes[8*received[2:0] +: 8] <= symbol_data;
                    received                    <= received + 11'd1;
                    if (received[2:0] == 3'd7 && !last_byte && !overflow)
                        in_valid <= 1'b1;
                    if (last_byte) begin
                        state       <= CHECK;
                        check_index <= 1'b0;
                    end
                end
                CHECK: begin
                    crc         <= crc_next;
                    check_index <= 1'b1;
                    if (check_index)
                        state <= TAIL;
                end
                TAIL: begin
                    // a data byte where the end of frame belongs
                    in_abort     <= 1'b1;
                    ev_crc_error <= 1'b1;
                    state        <= DISCARD;
                end
                default: ;
                endcase
            end
        end

endmodule
