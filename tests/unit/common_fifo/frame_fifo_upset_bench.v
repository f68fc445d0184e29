// ============================================================================
// frame_fifo_upset_bench.v  Frame FIFO reset upsets and scrub in reset
// ============================================================================
`timescale 1ns/1ps

// Flip-flops hit by the upsets: one stage of one reset synchronizer of
// each side
`define WRITE_RESET_STAGE  dut.wr_reset_a.chain[1]
`define READ_RESET_STAGE   dut.rd_reset_c.chain[0]
`define DATA_MEMORY        dut.data_memory.memory

module frame_fifo_upset_bench #(
    parameter real WR_HALF        = 4.0,
    parameter real RD_HALF        = 5.5556,
    parameter real RD_START       = 1.37,
    parameter      FLUSH_ON_STALL = 1
) (
    output reg [31:0] passed,
    output reg [31:0] failed,
    output reg        done
);

    localparam DEPTH    = 512;
    localparam META     = 20;
    localparam INTERVAL = 64;
    localparam PASS     = DEPTH * INTERVAL;
    localparam QUEUE    = 4096;

    reg [8*48-1:0] scenario = "start";

    task check;
        input             condition;
        input [8*100-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL frame_fifo_upset flush %0d, %0s: %0s at %0t", FLUSH_ON_STALL, scenario, label, $time);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks and device
    // ------------------------------------------------------------------------

    reg wr_clk = 0;
    reg rd_clk = 0;
    reg wr_rst = 1;
    reg rd_rst = 1;

    always #(WR_HALF) wr_clk = !wr_clk;
    initial begin
        #(RD_START);
        forever #(RD_HALF) rd_clk = !rd_clk;
    end

    reg             in_valid = 0;
    wire            in_ready;
    reg  [63:0]     in_data = 0;
    reg             in_first = 0;
    reg             in_last = 0;
    reg  [META-1:0] in_meta = 0;
    wire            in_pointer_error;
    wire            out_valid;
    reg             out_ready = 1;
    wire [63:0]     out_data;
    wire            out_first;
    wire            out_last;
    wire [3:0]      out_count;
    wire [META-1:0] out_meta;
    wire            out_error;
    wire            out_pending;
    wire            out_meta_error;
    wire            pointer_error;
    wire            ecc_corrected;
    wire            ecc_uncorrectable;
    wire            scrub_wrap;

    frame_fifo_async #(.ADDR_WIDTH(9), .META_WIDTH(META), .SCRUB_INTERVAL(INTERVAL),
                       .FLUSH_ON_STALL(FLUSH_ON_STALL)) dut (
        .wr_clk            (wr_clk),
        .wr_rst            (wr_rst),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .in_data           (in_data),
        .in_first          (in_first),
        .in_last           (in_last),
        .in_count          (4'd8),
        .in_meta           (in_meta),
        .in_drop           (1'b0),
        .in_abort          (1'b0),
        .in_pointer_error  (in_pointer_error),
        .rd_clk            (rd_clk),
        .rd_rst            (rd_rst),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .out_data          (out_data),
        .out_first         (out_first),
        .out_last          (out_last),
        .out_count         (out_count),
        .out_meta          (out_meta),
        .out_error         (out_error),
        .out_pending       (out_pending),
        .out_meta_error    (out_meta_error),
        .pointer_error     (pointer_error),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .scrub_wrap        (scrub_wrap)
    );

    // ------------------------------------------------------------------------
    // Writer and expected words
    // ------------------------------------------------------------------------

    reg [63:0]     expect_data  [0:QUEUE-1];
    reg            expect_first [0:QUEUE-1];
    reg            expect_last  [0:QUEUE-1];
    reg [META-1:0] expect_meta  [0:QUEUE-1];
    integer expect_head = 0;
    integer expect_tail = 0;
    integer serial = 1;
    integer frame_number = 1;

    function [63:0] frame_word;
        input integer frame;
        input integer number;
        begin
            frame_word = {16'hC0DE, frame[15:0], number[31:0]};
        end
    endfunction

    // One word held until taken. Inputs change at the falling edge, where
    // in_ready is settled. A word not taken within 5,000 cycles is counted
    // and given up.
    integer put_waits;
    integer put_lost = 0;
    reg     accepted;

    task put;
        input [63:0]     data;
        input            first;
        input            last;
        input [META-1:0] meta;
        begin
            @(negedge wr_clk);
            in_valid = 1;
            in_data  = data;
            in_first = first;
            in_last  = last;
            in_meta  = meta;
            put_waits = 0;
            accepted  = in_ready;
            while (!accepted && put_waits < 5000) begin
                @(negedge wr_clk);
                accepted  = in_ready;
                put_waits = put_waits + 1;
            end
            if (accepted)
                @(posedge wr_clk);
            else
                put_lost = put_lost + 1;
            #0.1;
            in_valid = 0;
            in_first = 0;
            in_last  = 0;
        end
    endtask

    task send_frame;
        input integer length;
        integer index;
        begin
            for (index = 0; index < length; index = index + 1) begin
                expect_data[expect_tail % QUEUE]  = frame_word(frame_number, serial);
                expect_first[expect_tail % QUEUE] = index == 0;
                expect_last[expect_tail % QUEUE]  = index == length - 1;
                expect_meta[expect_tail % QUEUE]  = frame_number[META-1:0];
                expect_tail = expect_tail + 1;
                put(frame_word(frame_number, serial), index == 0, index == length - 1, frame_number[META-1:0]);
                serial = serial + 1;
            end
            frame_number = frame_number + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Read side monitor
    // ------------------------------------------------------------------------

    integer taken = 0;
    integer unexpected = 0;
    integer pointer_errors = 0;
    integer wraps = 0;
    integer corrected = 0;
    integer read_cycle = 0;
    reg     read_pattern = 0;

    // Ready drops in every third cycle while the pattern is on, so frames
    // queue up behind the output.
    always @(negedge rd_clk) begin
        read_cycle = read_cycle + 1;
        out_ready  = !read_pattern || read_cycle % 3 != 0;
    end

    always @(posedge rd_clk) begin
        if (scrub_wrap === 1'b1)    wraps = wraps + 1;
        if (ecc_corrected === 1'b1) corrected = corrected + 1;
        if (pointer_error === 1'b1) pointer_errors = pointer_errors + 1;
        if (out_valid === 1'b1 && out_ready) begin
            taken = taken + 1;
            if (expect_head == expect_tail || out_data !== expect_data[expect_head % QUEUE] ||
                out_first !== expect_first[expect_head % QUEUE] || out_last !== expect_last[expect_head % QUEUE] ||
                out_meta !== expect_meta[expect_head % QUEUE]) begin
                unexpected = unexpected + 1;
                if (unexpected < 4)
                    $display("  %0s: took %h first %b last %b, expected %h", scenario, out_data, out_first, out_last,
                             expect_head == expect_tail ? 64'd0 : expect_data[expect_head % QUEUE]);
            end else
                expect_head = expect_head + 1;
        end
    end

    task wait_read;
        input integer cycles;
        begin
            repeat (cycles) @(negedge rd_clk);
        end
    endtask

    task reset_both;
        begin
            @(negedge wr_clk);
            wr_rst = 1;
            rd_rst = 1;
            wait_read(4);
            wr_rst = 0;
            rd_rst = 0;
            wait_read(8);
            expect_head = 0;
            expect_tail = 0;
            taken = 0;
            unexpected = 0;
            pointer_errors = 0;
            wraps = 0;
            corrected = 0;
        end
    endtask

    task drain_until_empty;
        integer waited;
        begin
            waited = 0;
            while (expect_head != expect_tail && waited < 8 * DEPTH) begin
                @(negedge rd_clk);
                waited = waited + 1;
            end
            wait_read(40);
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    integer frame;
    integer round;
    integer before;

    initial begin
        passed = 0;
        failed = 0;
        done   = 0;
        #30;
        wr_rst = 0;
        rd_rst = 0;
        wait_read(8);

        // One stage of a reset synchronizer upset while frames are being
        // written and read, after the RAM has gone round once so that old
        // frames lie in every word.
        for (round = 0; round < 2; round = round + 1) begin
            scenario = round == 0 ? "write reset synchronizer upset" : "read reset synchronizer upset";
            reset_both;
            for (frame = 0; frame < 80; frame = frame + 1)
                send_frame(7);
            drain_until_empty;
            check(expect_head == expect_tail && unexpected == 0, "frames before the upset delivered");
            read_pattern = 1;
            fork
                for (frame = 0; frame < 60; frame = frame + 1)
                    send_frame(7);
                begin
                    wait (frame == 30);
                    wait (in_valid && !in_first && !in_last);
                    if (round == 0) begin
                        @(posedge wr_clk);
                        #0.5;
                        `WRITE_RESET_STAGE = 1'b1;
                    end else begin
                        @(posedge rd_clk);
                        #0.5;
                        `READ_RESET_STAGE = 1'b1;
                    end
                end
            join
            drain_until_empty;
            read_pattern = 0;
            $display("frame_fifo_upset: %0s, %0d of %0d words delivered in order, %0d unexpected, pointer_error %0d",
                     scenario, expect_head, expect_tail, unexpected, pointer_errors);
            check(expect_head == expect_tail, "every frame in flight delivered");
            check(unexpected == 0, "no word lost, repeated or out of order");
            check(pointer_errors == 0, "no pointer error");
        end

        // A write reset held as for a lost write clock. The scrub must keep
        // its pass, and a single error planted meanwhile must be reported.
        scenario = "scrub through a write reset";
        reset_both;
        send_frame(8);
        drain_until_empty;
        before = taken;
        @(negedge wr_clk);
        wr_rst = 1;
        wait_read(100);
        `DATA_MEMORY[300] = `DATA_MEMORY[300] ^ 72'h000000000000100000;
        wait_read(2 * PASS + 2000);
        $display("frame_fifo_upset: %0s, %0d scrub wraps and %0d corrected words in %0d read cycles",
                 scenario, wraps, corrected, 2 * PASS + 2100);
        check(wraps >= 2, "two scrub passes while the write side is held in reset");
        check(corrected >= 1, "a single error found by the scrub while the write side is held in reset");
        check(taken == before, "no word offered while the write side is held in reset");
        wr_rst = 0;
        `DATA_MEMORY[300] = `DATA_MEMORY[300] ^ 72'h000000000000100000;
        wait_read(10);
        send_frame(5);
        send_frame(3);
        drain_until_empty;
        check(expect_head == expect_tail && unexpected == 0, "frames delivered after the write reset");

        scenario = "whole run";
        check(put_lost == 0, "every word offered was taken");
        done = 1;
    end

endmodule
