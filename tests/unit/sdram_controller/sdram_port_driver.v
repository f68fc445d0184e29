// ============================================================================
// sdram_port_driver.v  One port's writer, reader and scoreboard
// ============================================================================

`timescale 1ns / 1ps

module sdram_port_driver #(
    parameter PORT = 0
) (
    input  wire        clk,
    input  wire        abort,

    output reg         wr_valid,
    input  wire        wr_ready,
    output reg  [63:0] wr_data,
    output reg         wr_first,
    output reg         wr_last,
    output reg  [10:0] wr_slot,
    output reg         wr_poison,

    output reg         rd_req_valid,
    input  wire        rd_req_ready,
    output reg  [10:0] rd_req_slot,

    input  wire        rd_valid,
    output reg         rd_ready,
    input  wire [63:0] rd_data,
    input  wire        rd_first,
    input  wire        rd_last,
    input  wire [3:0]  rd_count,
    input  wire        rd_error
);

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    reg [10:0] slot_length [0:2047];
    reg [7:0]  slot_generation [0:2047];
    integer    slot_poison [0:2047];
    reg        slot_damaged [0:2047];

    reg [10:0] pending_slot [0:127];
    reg        pending_error_allowed [0:127];
    integer    pending_head;
    integer    pending_tail;

    integer write_stall_percent;
    integer read_stall_percent;
    integer frames_written;
    integer frames_read;
    integer error_frames;
    integer mismatches;
    integer bytes_written;
    integer bytes_read;
    integer i;

    initial begin
        wr_valid      = 1'b0;
        wr_data       = 64'd0;
        wr_first      = 1'b0;
        wr_last       = 1'b0;
        wr_slot       = 11'd0;
        wr_poison     = 1'b0;
        rd_req_valid  = 1'b0;
        rd_req_slot   = 11'd0;
        rd_ready      = 1'b1;
        pending_head  = 0;
        pending_tail  = 0;
        write_stall_percent = 0;
        read_stall_percent  = 0;
        frames_written = 0;
        frames_read    = 0;
        error_frames   = 0;
        mismatches     = 0;
        bytes_written  = 0;
        bytes_read     = 0;
        for (i = 0; i < 2048; i = i + 1) begin
            slot_length[i]     = 11'd0;
            slot_generation[i] = 8'd0;
            slot_poison[i]     = -1;
            slot_damaged[i]    = 1'b0;
        end
    end

    function [63:0] pattern;
        input [10:0] slot;
        input [7:0]  generation;
        input [8:0]  index;
        input [10:0] length;
        begin
            if (index == 9'd1)
                pattern = {16'h0000, length[7:0], 5'd0, length[10:8], generation, slot[7:0], 6'd0, PORT[1:0], 8'h2B};
            else
                pattern = {generation, slot, PORT[1:0], 3'b101, index, index ^ 9'h1AB, slot ^ 11'h5A5,
                           generation ^ 8'h3C, 3'b011};
        end
    endfunction

    function integer words_of;
        input [10:0] length;
        words_of = 3 + (length + 7) / 8;
    endfunction

    // ------------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------------

    integer word;
    integer word_total;
    integer stall_draw;

    task write_packet;
        input [10:0] slot;
        input [10:0] length;
        input [7:0]  generation;
        input integer poison_word;
        begin
            word_total = words_of(length);
            word = 0;
            while (word < word_total && !abort) begin
                @(negedge clk);
                stall_draw = $unsigned($random) % 100;
                if (write_stall_percent > 0 && stall_draw < write_stall_percent) begin
                    wr_valid = 1'b0;
                end else begin
                    wr_valid  = 1'b1;
                    wr_data   = pattern(slot, generation, word, length);
                    wr_first  = word == 0;
                    wr_last   = word == word_total - 1;
                    wr_slot   = slot;
                    wr_poison = word == poison_word;
                    #1;
                    while (!wr_ready && !abort) begin
                        @(negedge clk);
                        #1;
                    end
                    if (!abort) begin
                        @(posedge clk);
                        word = word + 1;
                    end
                end
            end
            @(negedge clk);
            wr_valid  = 1'b0;
            wr_poison = 1'b0;
            if (!abort) begin
                slot_length[slot]     = length;
                slot_generation[slot] = generation;
                slot_poison[slot]     = poison_word;
                slot_damaged[slot]    = 1'b0;
                frames_written        = frames_written + 1;
                bytes_written         = bytes_written + 8 * word_total;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------

    task request_read;
        input [10:0] slot;
        input        error_allowed;
        begin
            @(negedge clk);
            rd_req_valid = 1'b1;
            rd_req_slot  = slot;
            #1;
            while (!rd_req_ready && !abort) begin
                @(negedge clk);
                #1;
            end
            if (!abort) begin
                pending_slot[pending_tail % 128]          = slot;
                pending_error_allowed[pending_tail % 128] = error_allowed;
                pending_tail = pending_tail + 1;
                @(posedge clk);
            end
            @(negedge clk);
            rd_req_valid = 1'b0;
        end
    endtask

    // every pending read may now end in an error frame
    task allow_errors;
        integer n;
        begin
            for (n = pending_head; n < pending_tail; n = n + 1)
                pending_error_allowed[n % 128] = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------

    integer    frame_word;
    reg        frame_open;
    reg        frame_error_seen;
    reg [10:0] frame_slot;
    integer    expected_words;
    integer    poison_at;
    reg [63:0] expected;
    reg        error_expected;

    initial begin
        frame_word       = 0;
        frame_open       = 1'b0;
        frame_error_seen = 1'b0;
    end

    always @(negedge clk)
        rd_ready = !(read_stall_percent > 0 && ($unsigned($random) % 100) < read_stall_percent);

    always @(posedge clk)
        if (abort) begin
            pending_head = pending_tail;
            frame_open   = 1'b0;
        end else if (rd_valid && rd_ready) begin
            if (rd_first) begin
                if (frame_open) begin
                    $display("%0t port %0d: frame start inside a frame", $time, PORT);
                    mismatches = mismatches + 1;
                end
                frame_open       = 1'b1;
                frame_word       = 0;
                frame_error_seen = 1'b0;
                if (pending_head == pending_tail) begin
                    $display("%0t port %0d: read data without a request", $time, PORT);
                    mismatches = mismatches + 1;
                end
                frame_slot = pending_slot[pending_head % 128];
            end

            poison_at      = slot_poison[frame_slot];
            error_expected = poison_at >= 0 || slot_damaged[frame_slot];
            expected_words = (poison_at == 1) ? 3 : words_of(slot_length[frame_slot]);
            expected       = pattern(frame_slot, slot_generation[frame_slot], frame_word, slot_length[frame_slot]);
            frame_error_seen = frame_error_seen | rd_error;

            if (!frame_open) begin
                $display("%0t port %0d: word outside a frame", $time, PORT);
                mismatches = mismatches + 1;
            end else if (!rd_error && !error_expected && rd_data !== expected) begin
                $display("%0t port %0d: slot %0d word %0d is %h, expected %h", $time, PORT,
                         frame_slot, frame_word, rd_data, expected);
                mismatches = mismatches + 1;
            end

            if (rd_last && frame_open) begin
                if (frame_error_seen) begin
                    error_frames = error_frames + 1;
                    if (!error_expected && !pending_error_allowed[pending_head % 128]) begin
                        $display("%0t port %0d: slot %0d read with an unexpected error", $time, PORT, frame_slot);
                        mismatches = mismatches + 1;
                    end
                end else begin
                    if (error_expected) begin
                        $display("%0t port %0d: slot %0d read without its expected error", $time, PORT, frame_slot);
                        mismatches = mismatches + 1;
                    end
                    if (frame_word != expected_words - 1) begin
                        $display("%0t port %0d: slot %0d ended after %0d words, expected %0d", $time, PORT,
                                 frame_slot, frame_word + 1, expected_words);
                        mismatches = mismatches + 1;
                    end
                    if (rd_count != ((slot_length[frame_slot] % 8 == 0) ? 8 : slot_length[frame_slot] % 8)) begin
                        $display("%0t port %0d: slot %0d last count %0d", $time, PORT, frame_slot, rd_count);
                        mismatches = mismatches + 1;
                    end
                end
                frames_read  = frames_read + 1;
                bytes_read   = bytes_read + 8 * (frame_word + 1);
                pending_head = pending_head + 1;
                frame_open   = 1'b0;
            end
            frame_word = frame_word + 1;
        end

endmodule
