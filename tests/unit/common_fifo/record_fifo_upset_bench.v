// ============================================================================
// record_fifo_upset_bench.v  Record FIFO upsets outside its pointers
// ============================================================================
`timescale 1ns/1ps

// Flip-flops hit by the upsets: one stage of one reset synchronizer of
// each side and one copy of each valid flag of the read pipeline
`define WRITE_RESET_STAGE  dut.wr_reset_a.chain[1]
`define READ_RESET_STAGE   dut.rd_reset_b.chain[1]
`define MEMORY_DATA        dut.valid_register.register_a.q[2]
`define STAGE_DATA         dut.valid_register.register_b.q[1]
`define OUTPUT_FULL        dut.valid_register.register_c.q[0]
`define SCRUB_ADDRESS      dut.scrub_address
`define RECORD_MEMORY      dut.record_memory.memory

module record_fifo_upset_bench #(
    parameter real WR_HALF  = 4.0,
    parameter real RD_HALF  = 5.5556,
    parameter real RD_START = 1.37
) (
    output reg [31:0] passed,
    output reg [31:0] failed,
    output reg        done
);

    localparam WIDTH    = 45;
    localparam DEPTH    = 512;
    localparam INTERVAL = 64;
    localparam PASS     = DEPTH * INTERVAL;
    localparam QUEUE    = 2048;

    // committed records carry GOOD in their top bits, aborted ones BAD
    localparam [3:0] GOOD = 4'hA;
    localparam [3:0] BAD  = 4'h5;

    reg [8*48-1:0] scenario = "start";

    task check;
        input             condition;
        input [8*100-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL record_fifo_upset, %0s: %0s at %0t", scenario, label, $time);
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

    reg              in_valid = 0;
    wire             in_ready;
    reg  [WIDTH-1:0] in_data = 0;
    reg              in_first = 0;
    reg              in_last = 0;
    reg              in_abort = 0;
    wire             in_pointer_error;
    wire             out_valid;
    reg              out_ready = 1;
    wire [WIDTH-1:0] out_data;
    wire             out_error;
    wire             pointer_error;
    wire             ecc_corrected;
    wire             ecc_uncorrectable;
    wire             scrub_wrap;

    record_fifo_async #(.WIDTH(WIDTH), .ADDR_WIDTH(9), .SCRUB_INTERVAL(INTERVAL)) dut (
        .wr_clk            (wr_clk),
        .wr_rst            (wr_rst),
        .in_valid          (in_valid),
        .in_ready          (in_ready),
        .in_data           (in_data),
        .in_first          (in_first),
        .in_last           (in_last),
        .in_abort          (in_abort),
        .in_pointer_error  (in_pointer_error),
        .rd_clk            (rd_clk),
        .rd_rst            (rd_rst),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .out_data          (out_data),
        .out_error         (out_error),
        .pointer_error     (pointer_error),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .scrub_wrap        (scrub_wrap)
    );

    // ------------------------------------------------------------------------
    // Writer and expected records
    // ------------------------------------------------------------------------

    reg [WIDTH-1:0] expect_data [0:QUEUE-1];
    integer expect_head = 0;
    integer expect_tail = 0;
    integer serial = 1;
    integer index;

    function [WIDTH-1:0] record_word;
        input [3:0]   tag;
        input integer number;
        begin
            record_word = {tag, 17'h0A5A5, number[23:0]};
        end
    endfunction

    // One record held until taken, returning at a falling edge. A record
    // not taken within 5,000 cycles is counted and given up.
    integer put_waits;
    integer put_lost = 0;

    task put;
        input [WIDTH-1:0] data;
        input             first;
        input             last;
        begin
            @(negedge wr_clk);
            in_valid = 1;
            in_data  = data;
            in_first = first;
            in_last  = last;
            put_waits = 0;
            @(posedge wr_clk);
            while (!in_ready && put_waits < 5000) begin
                @(posedge wr_clk);
                put_waits = put_waits + 1;
            end
            if (!in_ready)
                put_lost = put_lost + 1;
            @(negedge wr_clk);
            in_valid = 0;
            in_first = 0;
            in_last  = 0;
        end
    endtask

    task send_frame;
        input integer length;
        begin
            for (index = 0; index < length; index = index + 1) begin
                put(record_word(GOOD, serial), index == 0, index == length - 1);
                expect_data[expect_tail % QUEUE] = record_word(GOOD, serial);
                expect_tail = expect_tail + 1;
                serial = serial + 1;
            end
        end
    endtask

    // a frame written whole and then dropped with in_abort
    task send_aborted;
        input integer length;
        begin
            for (index = 0; index < length; index = index + 1) begin
                put(record_word(BAD, serial), index == 0, 1'b0);
                serial = serial + 1;
            end
            in_abort = 1;
            @(negedge wr_clk);
            in_abort = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Read side monitor
    // ------------------------------------------------------------------------

    integer taken = 0;
    integer unexpected = 0;
    integer aborted_seen = 0;
    integer pointer_errors = 0;
    integer wraps = 0;
    integer corrected = 0;

    always @(posedge rd_clk) begin
        if (scrub_wrap === 1'b1)    wraps = wraps + 1;
        if (ecc_corrected === 1'b1) corrected = corrected + 1;
        if (pointer_error === 1'b1) pointer_errors = pointer_errors + 1;
        if (out_valid === 1'b1 && out_ready) begin
            taken = taken + 1;
            if (out_data[WIDTH-1 -: 4] === BAD)
                aborted_seen = aborted_seen + 1;
            if (expect_head == expect_tail || out_data !== expect_data[expect_head % QUEUE]) begin
                unexpected = unexpected + 1;
                if (unexpected < 4)
                    $display("  %0s: took %h, expected %h", scenario, out_data,
                             expect_head == expect_tail ? {WIDTH{1'b0}} : expect_data[expect_head % QUEUE]);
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
            aborted_seen = 0;
            pointer_errors = 0;
            wraps = 0;
            corrected = 0;
        end
    endtask

    task drain_until_empty;
        integer waited;
        begin
            waited = 0;
            while (expect_head != expect_tail && waited < 4 * DEPTH)
                begin
                    @(negedge rd_clk);
                    waited = waited + 1;
                end
            wait_read(20);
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

        // One stage of a reset synchronizer upset on an idle FIFO. The
        // pointers stand at 700 after a write upset (the stale half of the
        // RAM lies ahead of the read pointer) and at 300 after a read upset.
        for (round = 0; round < 2; round = round + 1) begin
            scenario = round == 0 ? "write reset synchronizer upset" : "read reset synchronizer upset";
            reset_both;
            for (frame = 0; frame < (round == 0 ? 140 : 60); frame = frame + 1)
                send_frame(5);
            drain_until_empty;
            check(taken == (round == 0 ? 700 : 300) && unexpected == 0, "records before the upset delivered");
            before = taken;
            if (round == 0) begin
                @(posedge wr_clk);
                #0.5;
                `WRITE_RESET_STAGE = 1'b1;
            end else begin
                @(posedge rd_clk);
                #0.5;
                `READ_RESET_STAGE = 1'b1;
            end
            wait_read(400);
            $display("record_fifo_upset: %0s, %0d records offered again, pointer_error %0d",
                     scenario, taken - before, pointer_errors);
            check(taken == before && unexpected == 0, "no record delivered twice after the upset");
            send_frame(4);
            send_frame(6);
            drain_until_empty;
            check(expect_head == expect_tail, "frames after the upset delivered");
        end

        // A write reset held as for a lost RXC. The scrub must keep its
        // pass, and a single error planted meanwhile must be reported.
        scenario = "scrub through a write reset";
        reset_both;
        send_frame(8);
        drain_until_empty;
        @(negedge wr_clk);
        wr_rst = 1;
        wait_read(100);
        `RECORD_MEMORY[300] = `RECORD_MEMORY[300] ^ 52'h0000000100000;
        wait_read(2 * PASS + 2000);
        $display("record_fifo_upset: %0s, %0d scrub wraps and %0d corrected words in %0d read cycles",
                 scenario, wraps, corrected, 2 * PASS + 2100);
        check(wraps >= 2, "two scrub passes while the write side is held in reset");
        check(corrected >= 1, "a single error found by the scrub while the write side is held in reset");
        wr_rst = 0;
        `RECORD_MEMORY[300] = `RECORD_MEMORY[300] ^ 52'h0000000100000;
        wait_read(10);
        send_frame(5);
        drain_until_empty;
        check(expect_head == expect_tail && unexpected == 0, "records delivered after the write reset");

        // An upset of one read valid flag on an idle FIFO, just after the
        // scrub has read a record of an aborted frame (addresses 4 to 7).
        for (round = 0; round < 3; round = round + 1) begin
            case (round)
                0: scenario = "memory_data upset";
                1: scenario = "stage_data upset";
                default: scenario = "output_full upset";
            endcase
            reset_both;
            send_frame(4);
            send_aborted(4);
            drain_until_empty;
            while (`SCRUB_ADDRESS != 6)
                @(negedge rd_clk);
            wait_read(4);
            case (round)
                0: `MEMORY_DATA = 1'b1;
                1: `STAGE_DATA  = 1'b1;
                default: `OUTPUT_FULL = 1'b1;
            endcase
            wait_read(40);
            $display("record_fifo_upset: %0s, %0d records of the aborted frame delivered, %0d unexpected",
                     scenario, aborted_seen, unexpected);
            check(aborted_seen == 0 && unexpected == 0, "no record of an aborted frame delivered");
            send_frame(3);
            drain_until_empty;
            check(expect_head == expect_tail, "frames after the upset delivered");
        end

        scenario = "whole run";
        check(put_lost == 0, "every record offered was taken");
        done = 1;
    end

endmodule
