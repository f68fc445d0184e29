// ============================================================================
// fe_sender.v  Behavioural front-end link sender
// ============================================================================
//
// Frame file format (HEX_FILE, read with $readmemh, so // comments and blank
// lines may appear). One 32-bit word per line, eight hex digits, tag in the
// top digit:
//
//   1ECCLLLL  frame header: E inject (0 none, 1 code error, 2 CRC error),
//             CC connection, LLLL = class * 0x1000 + length (so 1000100A
//             is connection 0, class 1, length 10)
//   200000BB  one payload byte BB, in wire order after its header
//   3000NNNN  NNNN extra K28.5 idles
//   00000000  end of the stimulus (so is the end of the file)
//
// The length field is sent as written and the payload words that follow are
// sent as they are, so a file can describe a frame with a bad length. Every
// frame is followed by one K28.5 idle, and idles are sent whenever the queue
// is empty.

`timescale 1ns / 1ps

module fe_sender #(
    parameter real    SKEW        = 0.0,
    parameter         HEX_FILE    = "",
    parameter integer FILE_DEPTH  = 65536,
    parameter integer START_BITS  = 0
) (
    input  wire fwd_clk,
    output reg  link_data
);

    localparam real    BIT_NS      = 2.5;
    localparam integer QUEUE_BITS  = 17;
    localparam integer QUEUE_DEPTH = 1 << QUEUE_BITS;

    // ------------------------------------------------------------------------
    // Symbol queue
    // ------------------------------------------------------------------------

    // entry: {inject code error, k, byte}
    reg [9:0]  queue [0:QUEUE_DEPTH-1];
    integer    queue_write;
    integer    queue_read;
    integer    frames_queued;
    integer    frames_started;
    integer    symbols_sent;

    reg [7:0]  frame_payload [0:2047];

    initial begin
        queue_write   = 0;
        queue_read    = 0;
        frames_queued  = 0;
        frames_started = 0;
        symbols_sent   = 0;
        link_data     = 1'b0;
    end

    function integer queue_free;
        input dummy;
        queue_free = QUEUE_DEPTH - 1 - (queue_write - queue_read);
    endfunction

    task push;
        input       error;
        input       k;
        input [7:0] value;
        begin
            while (queue_write - queue_read >= QUEUE_DEPTH - 1)
                @(posedge fwd_clk);
            queue[queue_write % QUEUE_DEPTH] = {error, k, value};
            queue_write = queue_write + 1;
        end
    endtask

    function [15:0] crc_byte;
        input [15:0] crc;
        input [7:0]  value;
        integer i;
        reg [15:0] next;
        begin
            next = crc ^ {value, 8'h00};
            for (i = 0; i < 8; i = i + 1)
                next = next[15] ? {next[14:0], 1'b0} ^ 16'h1021 : {next[14:0], 1'b0};
            crc_byte = next;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Frame tasks
    // ------------------------------------------------------------------------

    // inject: 0 none, 1 code error on the middle payload byte, 2 CRC error,
    // 3 header length one larger than the bytes sent
    task queue_frame;
        input [7:0]  connection;
        input        traffic_class;
        input [10:0] length;
        input [1:0]  inject;
        integer i;
        reg [15:0] crc;
        reg [10:0] header_length;
        begin
            header_length = (inject == 2'd3) ? length + 11'd1 : length;
            crc = 16'hFFFF;
            push(1'b0, 1'b1, 8'hFB);
            push(1'b0, 1'b0, connection);
            crc = crc_byte(crc, connection);
            push(1'b0, 1'b0, {7'd0, traffic_class});
            crc = crc_byte(crc, {7'd0, traffic_class});
            push(1'b0, 1'b0, {5'd0, header_length[10:8]});
            crc = crc_byte(crc, {5'd0, header_length[10:8]});
            push(1'b0, 1'b0, header_length[7:0]);
            crc = crc_byte(crc, header_length[7:0]);
            for (i = 0; i < length; i = i + 1) begin
                push(inject == 2'd1 && i == length / 2, 1'b0, frame_payload[i]);
                crc = crc_byte(crc, frame_payload[i]);
            end
            if (inject == 2'd2)
                crc = crc ^ 16'h0001;
            push(1'b0, 1'b0, crc[15:8]);
            push(1'b0, 1'b0, crc[7:0]);
            push(1'b0, 1'b1, 8'hFD);
            push(1'b0, 1'b1, 8'hBC);
            frames_queued = frames_queued + 1;
        end
    endtask

    task queue_idles;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                push(1'b0, 1'b1, 8'hBC);
        end
    endtask

    // all queued symbols are on the wire
    task wait_empty;
        begin
            while (queue_read != queue_write)
                @(posedge fwd_clk);
            repeat (8) @(posedge fwd_clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Frame file
    // ------------------------------------------------------------------------

    reg [31:0] file_words [0:FILE_DEPTH-1];

    initial begin : file_reader
        integer index;
        integer count;
        reg [31:0] header;
        reg        done;
        if (HEX_FILE != "") begin
            for (index = 0; index < FILE_DEPTH; index = index + 1)
                file_words[index] = 32'd0;
            $readmemh(HEX_FILE, file_words);
            index = 0;
            done  = 1'b0;
            while (!done && index < FILE_DEPTH) begin
                header = file_words[index];
                index  = index + 1;
                case (header[31:28])
                4'h1: begin
                    count = 0;
                    while (index < FILE_DEPTH && file_words[index][31:28] == 4'h2) begin
                        frame_payload[count] = file_words[index][7:0];
                        count = count + 1;
                        index = index + 1;
                    end
                    queue_file_frame(header, count);
                end
                4'h3: queue_idles(header[15:0]);
                default: done = 1'b1;
                endcase
            end
        end
    end

    task queue_file_frame;
        input [31:0]  header;
        input integer count;
        integer i;
        reg [15:0] crc;
        begin
            crc = 16'hFFFF;
            push(1'b0, 1'b1, 8'hFB);
            push(1'b0, 1'b0, header[23:16]);
            crc = crc_byte(crc, header[23:16]);
            push(1'b0, 1'b0, {7'd0, header[12]});
            crc = crc_byte(crc, {7'd0, header[12]});
            push(1'b0, 1'b0, {5'd0, header[10:8]});
            crc = crc_byte(crc, {5'd0, header[10:8]});
            push(1'b0, 1'b0, header[7:0]);
            crc = crc_byte(crc, header[7:0]);
            for (i = 0; i < count; i = i + 1) begin
                push(header[27:24] == 4'd1 && i == count / 2, 1'b0, frame_payload[i]);
                crc = crc_byte(crc, frame_payload[i]);
            end
            if (header[27:24] == 4'd2)
                crc = crc ^ 16'h0001;
            push(1'b0, 1'b0, crc[15:8]);
            push(1'b0, 1'b0, crc[7:0]);
            push(1'b0, 1'b1, 8'hFD);
            push(1'b0, 1'b1, 8'hBC);
            frames_queued = frames_queued + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // 8b/10b encoder
    // ------------------------------------------------------------------------

    // codes in abcdei and fghj order, bit a in the most significant place
    function [5:0] six_negative;
        input [4:0] value;
        case (value)
        5'd0:  six_negative = 6'b100111;  5'd1:  six_negative = 6'b011101;
        5'd2:  six_negative = 6'b101101;  5'd3:  six_negative = 6'b110001;
        5'd4:  six_negative = 6'b110101;  5'd5:  six_negative = 6'b101001;
        5'd6:  six_negative = 6'b011001;  5'd7:  six_negative = 6'b111000;
        5'd8:  six_negative = 6'b111001;  5'd9:  six_negative = 6'b100101;
        5'd10: six_negative = 6'b010101;  5'd11: six_negative = 6'b110100;
        5'd12: six_negative = 6'b001101;  5'd13: six_negative = 6'b101100;
        5'd14: six_negative = 6'b011100;  5'd15: six_negative = 6'b010111;
        5'd16: six_negative = 6'b011011;  5'd17: six_negative = 6'b100011;
        5'd18: six_negative = 6'b010011;  5'd19: six_negative = 6'b110010;
        5'd20: six_negative = 6'b001011;  5'd21: six_negative = 6'b101010;
        5'd22: six_negative = 6'b011010;  5'd23: six_negative = 6'b111010;
        5'd24: six_negative = 6'b110011;  5'd25: six_negative = 6'b100110;
        5'd26: six_negative = 6'b010110;  5'd27: six_negative = 6'b110110;
        5'd28: six_negative = 6'b001110;  5'd29: six_negative = 6'b101110;
        5'd30: six_negative = 6'b011110;  default: six_negative = 6'b101011;
        endcase
    endfunction

    function [3:0] four_negative;
        input [2:0] value;
        input       alternate;
        case (value)
        3'd0: four_negative = 4'b1011;  3'd1: four_negative = 4'b1001;
        3'd2: four_negative = 4'b0101;  3'd3: four_negative = 4'b1100;
        3'd4: four_negative = 4'b1101;  3'd5: four_negative = 4'b1010;
        3'd6: four_negative = 4'b0110;
        default: four_negative = alternate ? 4'b0111 : 4'b1110;
        endcase
    endfunction

    function [3:0] four_k28_negative;
        input [2:0] value;
        case (value)
        3'd0: four_k28_negative = 4'b1011;  3'd1: four_k28_negative = 4'b0110;
        3'd2: four_k28_negative = 4'b1010;  3'd3: four_k28_negative = 4'b1100;
        3'd4: four_k28_negative = 4'b1101;  3'd5: four_k28_negative = 4'b0101;
        3'd6: four_k28_negative = 4'b1001;  default: four_k28_negative = 4'b0111;
        endcase
    endfunction

    function integer ones;
        input [9:0] bits;
        integer i;
        begin
            ones = 0;
            for (i = 0; i < 10; i = i + 1)
                ones = ones + bits[i];
        end
    endfunction

    // returns {rd after, symbol abcdeifghj}, rd 1 = positive
    function [10:0] encode;
        input [7:0] value;
        input       k;
        input       rd;
        reg   [5:0] six;
        reg   [3:0] four;
        reg         middle;
        reg         alternate;
        begin
            if (k && value[4:0] == 5'd28)
                six = 6'b001111;
            else
                six = six_negative(value[4:0]);
            if (rd && (ones({4'd0, six}) != 3 || six == 6'b111000))
                six = ~six;
            middle = (ones({4'd0, six}) == 3) ? rd : !rd;

            alternate = k || (!middle && (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20))
                          || ( middle && (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14));
            if (k && value[4:0] == 5'd28) begin
                four = four_k28_negative(value[7:5]);
                if (middle)
                    four = ~four;
            end else begin
                four = four_negative(value[7:5], alternate);
                if (middle && (ones({6'd0, four}) != 2 || four == 4'b1100))
                    four = ~four;
            end
            encode = {(ones({6'd0, four}) == 2) ? middle : !middle, six, four};
        end
    endfunction

    // Invalid symbols with the disparity of the replaced one, so the running
    // disparity of the stream stays in step after the error.
    function [9:0] bad_symbol;
        input [9:0] good;
        input       rd;
        begin
            if (ones(good) == 5)
                bad_symbol = rd ? 10'b1110001001 : 10'b0001111001;
            else
                bad_symbol = rd ? 10'b1110000100 : 10'b0001111011;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Serializer
    // ------------------------------------------------------------------------

    reg     [9:0]  shift;
    integer        bit_index;
    integer        slip_count;
    reg            disparity;
    reg     [10:0] coded;
    reg     [9:0]  entry;

    initial begin
        disparity  = 1'b0;
        coded      = encode(8'hBC, 1'b1, 1'b0);
        shift      = coded[9:0];
        disparity  = coded[10];
        bit_index  = START_BITS % 10;
        slip_count = 0;
    end

    // drop bits from the stream, which moves the symbol boundary
    task slip_bits;
        input integer count;
        slip_count = slip_count + count;
    endtask

    task load_symbol;
        begin
            if (queue_read != queue_write) begin
                entry      = queue[queue_read % QUEUE_DEPTH];
                queue_read = queue_read + 1;
                if (entry == {1'b0, 1'b1, 8'hFB})
                    frames_started = frames_started + 1;
            end else
                entry = {1'b0, 1'b1, 8'hBC};
            coded = encode(entry[7:0], entry[8], disparity);
            shift = entry[9] ? bad_symbol(coded[9:0], disparity) : coded[9:0];
            disparity    = coded[10];
            bit_index    = 0;
            symbols_sent = symbols_sent + 1;
        end
    endtask

    // The next bit leaves a quarter clock period after each edge, so every
    // clock edge sits in the middle of a bit before the skew is added.
    always @(fwd_clk)
        if (fwd_clk === 1'b0 || fwd_clk === 1'b1) begin
            if (bit_index == 10)
                load_symbol;
            while (slip_count > 0) begin
                bit_index  = bit_index + 1;
                slip_count = slip_count - 1;
                if (bit_index == 10)
                    load_symbol;
            end
            link_data <= #(BIT_NS / 2.0 + SKEW * BIT_NS) shift[9 - bit_index];
            bit_index = bit_index + 1;
        end

endmodule
