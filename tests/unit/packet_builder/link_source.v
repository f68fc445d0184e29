// ============================================================================
// link_source.v  Behavioural link FIFO feeding the packet builder
// ============================================================================

`timescale 1ns / 1ps

module link_source #(
    parameter LINK        = 0,
    parameter WORDS       = 512,
    parameter GAP         = 3
) (
    input  wire        clk,
    input  wire        rst,
    output wire        frame_valid,
    input  wire        frame_ready,
    output reg  [63:0] frame_data,
    output wire        frame_first,
    output wire        frame_last,
    output wire [3:0]  frame_count,
    output wire [7:0]  frame_conn,
    output wire        frame_class,
    output wire [10:0] frame_length,
    output wire        frame_error
);

    localparam MAX_FRAMES = 16384;
    localparam MAX_BYTES  = 1 << 18;

    // every frame offered, in order; dropped ones are never listed
    reg [7:0]  list_conn   [0:MAX_FRAMES-1];
    reg        list_class  [0:MAX_FRAMES-1];
    reg [10:0] list_length [0:MAX_FRAMES-1];
    reg        list_error  [0:MAX_FRAMES-1];
    integer    list_start  [0:MAX_FRAMES-1];
    reg [7:0]  list_bytes  [0:MAX_BYTES-1];

    integer tail    = 0;
    integer head    = 0;
    integer fill    = 0;
    integer words_added = 0;
    integer words_taken = 0;
    integer dropped = 0;
    integer word    = 0;
    integer gap     = 0;

    function integer word_count;
        input integer length;
        word_count = (length + 7) / 8;
    endfunction

    // A frame arrives, with one header word ahead of its data. It is dropped
    // like the receiver drops it when full.
    task add_frame;
        input [7:0]  connection;
        input        traffic_class;
        input [10:0] length;
        input        error;
        integer i;
        begin
            if (words_added - words_taken + word_count(length) + 1 > WORDS)
                dropped = dropped + 1;
            else begin
                list_conn[tail % MAX_FRAMES]   = connection;
                list_class[tail % MAX_FRAMES]  = traffic_class;
                list_length[tail % MAX_FRAMES] = length;
                list_error[tail % MAX_FRAMES]  = error;
                list_start[tail % MAX_FRAMES]  = fill;
                for (i = 0; i < length; i = i + 1)
                    list_bytes[(fill + i) % MAX_BYTES] = $random;
                fill  = fill + length;
                words_added = words_added + word_count(length) + 1;
                tail  = tail + 1;
            end
        end
    endtask

    // head frame
    wire [31:0] slot        = head % MAX_FRAMES;
    wire        present     = head < tail;
    wire [10:0] head_length = list_length[slot];
    wire [31:0] head_words  = (head_length + 7) / 8;

    assign frame_valid  = present && gap == 0 && !rst;
    assign frame_first  = word == 0;
    assign frame_last   = word == head_words - 1;
    assign frame_count  = frame_last ? head_length - 8 * word : 4'd8;
    assign frame_conn   = list_conn[slot];
    assign frame_class  = list_class[slot];
    assign frame_length = head_length;
    assign frame_error  = list_error[slot] && frame_last;

    integer i_byte;

    // Data is refreshed on the falling edge, because a combinational read of
    // the whole byte store makes one simulator sensitive to every entry.
    always @(negedge clk) begin
        frame_data = 64'd0;
        for (i_byte = 0; i_byte < 8; i_byte = i_byte + 1)
            if (8 * word + i_byte < head_length)
                frame_data[8*i_byte +: 8] = list_bytes[(list_start[slot] + 8 * word + i_byte) % MAX_BYTES];
    end

    // a reset empties the FIFO, as the joint reset of the receiver does
    always @(posedge clk)
        if (rst) begin
            head        <= tail;
            word        <= 0;
            gap         <= 0;
            words_taken <= words_added;
        end else begin
            if (gap != 0)
                gap <= gap - 1;
            else if (frame_valid && frame_ready) begin
                if (frame_last) begin
                    words_taken <= words_taken + head_words + 1;
                    head  <= head + 1;
                    word  <= 0;
                    gap   <= GAP;
                end else
                    word <= word + 1;
            end
        end

endmodule
