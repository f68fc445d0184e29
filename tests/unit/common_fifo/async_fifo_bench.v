// ============================================================================
// async_fifo_bench.v  Traffic, level and reset checks of async_fifo
// ============================================================================
`timescale 1ns/1ps

module async_fifo_bench #(
    parameter      LUTRAM     = 0,
    parameter real WR_HALF    = 5.5556,
    parameter real RD_HALF    = 4.0,
    parameter real RD_START   = 0.7,
    parameter      ADDR_WIDTH = 4
) (
    output reg [31:0] passed,
    output reg [31:0] failed,
    output reg        done
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    task check;
        input            condition;
        input [8*64-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL async_fifo lutram=%0d wr %0.1f ns: %0s at %0t", LUTRAM, 2 * WR_HALF, label, $time);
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

    reg                 wr_valid = 0;
    wire                wr_ready;
    reg  [15:0]         wr_data = 0;
    wire [ADDR_WIDTH:0] wr_level;
    wire                rd_valid;
    reg                 rd_ready = 0;
    wire [15:0]         rd_data;
    wire [ADDR_WIDTH:0] rd_level;

    async_fifo #(.WIDTH(16), .ADDR_WIDTH(ADDR_WIDTH), .LUTRAM(LUTRAM)) dut (
        .wr_clk   (wr_clk),
        .wr_rst   (wr_rst),
        .wr_valid (wr_valid),
        .wr_ready (wr_ready),
        .wr_data  (wr_data),
        .wr_level (wr_level),
        .rd_clk   (rd_clk),
        .rd_rst   (rd_rst),
        .rd_valid (rd_valid),
        .rd_ready (rd_ready),
        .rd_data  (rd_data),
        .rd_level (rd_level)
    );

    // ------------------------------------------------------------------------
    // Source and sink
    // ------------------------------------------------------------------------

    // Words carry a running number. A word offered stays offered until taken.
    reg        sending = 0;
    reg        receiving = 0;
    integer    source_idle_percent = 30;
    integer    sink_idle_percent = 30;
    reg [15:0] written = 0;
    reg [15:0] popped = 0;
    reg [15:0] expected = 0;
    integer    order_errors = 0;
    integer    level_errors = 0;
    integer    full_seen = 0;
    integer    ready_in_reset = 0;

    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready)
            written = written + 1;
        if (!(wr_valid && !wr_ready))
            wr_valid <= sending && ({$random} % 100 >= source_idle_percent);
        wr_data <= written;
    end

    always @(posedge rd_clk) begin
        if (rd_valid && rd_ready) begin
            if (rd_data !== expected) begin
                order_errors = order_errors + 1;
                if (order_errors < 5)
                    $display("  async_fifo lutram=%0d: got %0d want %0d at %0t", LUTRAM, rd_data, expected, $time);
            end
            expected = rd_data + 1;
            popped   = popped + 1;
        end
        rd_ready <= receiving && ({$random} % 100 >= sink_idle_percent);
    end

    // Levels against the words in flight. The write side sees the read
    // pointer late and counts the output register as read, and the read side
    // sees the write pointer late.
    wire [15:0] occupancy = written - popped;

    always @(posedge wr_clk)
        if (!wr_rst && !rd_rst && !dut.wr_side_rst) begin
            if (wr_level > DEPTH || wr_level + 2 < occupancy || wr_ready && wr_level == DEPTH) begin
                level_errors = level_errors + 1;
                if (level_errors < 5)
                    $display("  async_fifo lutram=%0d: wr_level %0d ready %b with %0d words at %0t",
                             LUTRAM, wr_level, wr_ready, occupancy, $time);
            end
            if (!wr_ready)
                full_seen = full_seen + 1;
        end

    always @(posedge rd_clk)
        if (!wr_rst && !rd_rst && !dut.rd_side_rst)
            if (rd_level > occupancy + 1 || rd_valid && rd_level == 0) begin
                level_errors = level_errors + 1;
                if (level_errors < 5)
                    $display("  async_fifo lutram=%0d: rd_level %0d with %0d words at %0t",
                             LUTRAM, rd_level, occupancy, $time);
            end

    // neither side ready while either reset is asserted
    always @(posedge wr_clk)
        if ((wr_rst || rd_rst) && wr_ready)
            ready_in_reset = ready_in_reset + 1;
    always @(posedge rd_clk)
        if ((wr_rst || rd_rst) && rd_valid)
            ready_in_reset = ready_in_reset + 1;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task settle;
        begin
            sending = 0;
            repeat (4) @(posedge wr_clk);
            receiving = 1;
            sink_idle_percent = 0;
            repeat (4 * DEPTH + 20) @(posedge rd_clk);
            receiving = 0;
            repeat (10) @(posedge wr_clk);
        end
    endtask

    // Reset one side alone while words are in flight. The FIFO must come back
    // empty, and the word offered in the first cycle after reset must arrive.
    task reset_one_side;
        input write_side;
        integer wait_cycles;
        begin
            sending = 1;
            receiving = 1;
            source_idle_percent = 50;
            sink_idle_percent = 10;
            repeat (3 * DEPTH) @(posedge wr_clk);
            #1.9;
            if (write_side) wr_rst = 1; else rd_rst = 1;
            source_idle_percent = 0;
            #0.1;
            check(!wr_ready && !rd_valid, "ready and valid drop at reset");
            repeat (5) @(posedge wr_clk);
            #2.3;
            wr_rst = 0;
            rd_rst = 0;

            // the sink restarts its count at the word now offered
            expected = written;
            popped   = written;
            wait_cycles = 0;
            while (!wr_ready && wait_cycles < 10) begin
                @(posedge wr_clk);
                wait_cycles = wait_cycles + 1;
            end
            check(wait_cycles <= 3, "write side ready within three cycles of reset end");
            check(wr_level == 0, "write level empty after reset");
            repeat (3 * DEPTH) @(posedge wr_clk);
            settle;
            check(expected == written, "first word after reset and the rest delivered");
            check(wr_level == 0 && rd_level == 0 && !rd_valid, "empty after reset traffic");
        end
    endtask

    integer phase;

    initial begin
        passed = 0;
        failed = 0;
        done   = 0;
        #40;
        wr_rst = 0;
        rd_rst = 0;
        repeat (4) @(posedge wr_clk);

        // random stalls, then the sink starved and the source flooding
        for (phase = 0; phase < 12; phase = phase + 1) begin
            sending = 1;
            receiving = 1;
            source_idle_percent = (phase % 3 == 0) ? 0 : {$random} % 60;
            sink_idle_percent   = (phase % 3 == 1) ? 90 : {$random} % 60;
            repeat (400) @(posedge wr_clk);
            if (phase % 4 == 3) begin
                // full back-pressure, nothing read for a while
                receiving = 0;
                source_idle_percent = 0;
                repeat (3 * DEPTH) @(posedge wr_clk);
                check(!wr_ready && wr_level == DEPTH, "full FIFO holds the writer");
                receiving = 1;
            end
        end
        settle;
        $display("async_fifo lutram=%0d wr %0.1f ns: %0d words, %0d full cycles",
                 LUTRAM, 2 * WR_HALF, written, full_seen);
        check(order_errors == 0, "every word once and in order");
        check(popped == written && expected == written, "no word lost under back-pressure");
        check(level_errors == 0, "levels within bounds");
        check(wr_level == 0 && rd_level == 0, "levels zero when empty");
        check(full_seen > 0, "full state reached");
        popped   = written;
        expected = written;

        // levels when still
        sending = 1;
        receiving = 0;
        repeat (DEPTH / 2) @(posedge wr_clk);
        sending = 0;
        repeat (10) @(posedge wr_clk);
        check(rd_level == occupancy && (wr_level == occupancy || wr_level + 1 == occupancy && rd_valid),
              "levels equal the words held");
        settle;
        popped   = written;
        expected = written;

        order_errors = 0;
        level_errors = 0;
        reset_one_side(1);
        reset_one_side(0);
        check(order_errors == 0, "no stale word after a reset of one side");
        check(ready_in_reset == 0, "not ready while either side is in reset");
        done = 1;
    end

endmodule
