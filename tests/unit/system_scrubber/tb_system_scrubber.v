// ============================================================================
// tb_system_scrubber.v  Scrub tick, upset counters and coverage
// ============================================================================
`timescale 1ns / 1ps

module tb_system_scrubber;

    integer passed = 0;
    integer failed = 0;

    task check;
        input            condition;
        input [8*56-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", label, $time);
            end
        end
    endtask

    reg core_clk = 1'b0;
    reg core_rst = 1'b1;

    always #5.556 core_clk = !core_clk;

    reg  [21:0] corrected = 22'd0;
    reg  [21:0] uncorrectable = 22'd0;
    reg  [21:0] wrap = 22'd0;
    reg  [1:0]  poison = 2'd0;
    reg  [7:0]  address = 8'd0;
    reg         clear = 1'b0;
    reg  [31:0] clear_mask = 32'd0;
    wire        scrub_tick;
    wire [31:0] rdata;

    // Coverage ticks of 100 cycles, so 20 of them stand for the 10 ms limit.
    scrubber #(
        .GROUPS          (22),
        .TICK_CYCLES     (64),
        .COVERAGE_CYCLES (100),
        .COVERAGE_LIMIT  (20)
    ) dut (
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .scrub_tick           (scrub_tick),
        .ev_ecc_corrected     (corrected),
        .ev_ecc_uncorrectable (uncorrectable),
        .ev_scrub_wrap        (wrap),
        .ev_poison_written    (poison),
        .address              (address),
        .rdata                (rdata),
        .clear                (clear),
        .clear_mask           (clear_mask)
    );

    // ========================================================================
    // Tick spacing
    // ========================================================================
    integer cycle = 0;
    integer last_tick = -1;
    integer tick_count = 0;
    integer bad_spacing = 0;
    integer ticks_in_reset = 0;

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (scrub_tick) begin
            if (core_rst)
                ticks_in_reset = ticks_in_reset + 1;
            if (last_tick >= 0 && cycle - last_tick != 64)
                bad_spacing = bad_spacing + 1;
            last_tick  = cycle;
            tick_count = tick_count + 1;
        end
    end

    // Groups 0..20 wrap every 1,500 cycles, group 21 only while enabled.
    reg     group21_wraps = 1'b1;
    integer phase;

    always @(negedge core_clk) begin
        wrap = 22'd0;
        if (!core_rst)
            for (phase = 0; phase < 22; phase = phase + 1)
                if ((cycle + 37 * phase) % 1500 == 0 && (phase != 21 || group21_wraps))
                    wrap[phase] = 1'b1;
    end

    task strobe;
        input integer group;
        input integer times;
        input         double;
        integer       i;
        begin
            for (i = 0; i < times; i = i + 1) begin
                @(negedge core_clk);
                if (double) uncorrectable[group] = 1'b1; else corrected[group] = 1'b1;
                @(negedge core_clk);
                uncorrectable = 22'd0;
                corrected     = 22'd0;
            end
        end
    endtask

    // Counts reach the RAM within one pass of 94 cycles, and a read answers
    // within seven cycles of its address.
    task drain;
        begin
            repeat (200) @(posedge core_clk);
        end
    endtask

    task read;
        input  [7:0]  where;
        output [31:0] value;
        begin
            @(negedge core_clk);
            address = where;
            repeat (8) @(posedge core_clk);
            #1;
            value = rdata;
        end
    endtask

    reg [31:0] value;
    reg [31:0] previous;
    reg [31:0] start_count [0:22];
    reg [71:0] saved;
    integer    missed_at;
    integer    i;
    integer    lost;

    initial begin
        repeat (5) @(posedge core_clk);
        @(negedge core_clk) core_rst = 1'b0;

        // counts per group
        strobe(3, 7, 1'b0);
        strobe(3, 2, 1'b1);
        strobe(20, 5, 1'b1);
        @(negedge core_clk) poison = 2'b10;
        @(negedge core_clk) poison = 2'b00;
        drain;
        read(8'h18, value);
        check(value == {16'd2, 16'd7}, "group 3 ECC counts");
        read(8'hA0, value);
        check(value == {16'd5, 16'd0}, "group 20 ECC counts");
        read(8'hF4, value);
        check(value == 32'h0001_0000, "poison count of channel 1");

        // several thousand cycles with every group wrapping
        repeat (6000) @(posedge core_clk);
        read(8'h04, value);
        check(value[15:0] >= 16'd3 && value[31:16] == 16'd0, "group 0 passes, no miss");
        read(8'hF0, value);
        check(value == 32'd0, "no coverage miss");
        check(tick_count > 90 && bad_spacing == 0, "scrub tick every 64 cycles");

        // group 21 stops wrapping: flagged after 19 to 20 coverage ticks
        wait (wrap[21]);
        missed_at = cycle;
        group21_wraps = 1'b0;
        wait (dut.missed[21]);
        check(cycle - missed_at >= 1900 && cycle - missed_at <= 2001, "miss flagged at the limit");
        read(8'hF0, value);
        check(value == 32'h0020_0000, "only group 21 flagged");
        drain;
        read(8'hAC, value);
        check(value[31:16] == 16'd1, "group 21 miss counted");

        // write one to clear
        @(negedge core_clk) begin clear = 1'b1; clear_mask = 32'h0020_0000; end
        @(negedge core_clk) clear = 1'b0;
        read(8'hF0, value);
        check(value == 32'd0, "miss flag cleared");
        group21_wraps = 1'b1;

        // reset in mid-count clears the counters and the tick restarts
        core_rst = 1'b1;
        repeat (3) @(posedge core_clk);
        check(ticks_in_reset == 0, "no tick in reset");

        // an event in the first cycle after the reset ends is counted
        @(negedge core_clk) begin core_rst = 1'b0; corrected[3] = 1'b1; end
        @(negedge core_clk) corrected = 22'd0;
        last_tick = -1;
        drain;
        read(8'h18, value);
        check(value == 32'd1, "count right after reset");
        read(8'hA0, value);
        check(value == 32'd0, "counters cleared by reset");
        repeat (200) @(posedge core_clk);
        check(bad_spacing == 0, "tick spacing after reset");

        // ====================================================================
        // Counter RAM
        // ====================================================================
        // every source at once, 40 times, 17 cycles apart so that events meet every slot phase
        for (i = 0; i < 22; i = i + 1) begin
            read(8 * i, value);
            start_count[i] = value;
        end
        read(8'hF4, value);
        start_count[22] = value;
        for (i = 0; i < 40; i = i + 1) begin
            @(negedge core_clk) begin
                corrected     = {22{1'b1}};
                uncorrectable = {22{1'b1}};
                poison        = 2'b11;
            end
            @(negedge core_clk) begin
                corrected     = 22'd0;
                uncorrectable = 22'd0;
                poison        = 2'b00;
            end
            repeat (15) @(negedge core_clk);
        end
        drain;
        lost = 0;
        for (i = 0; i < 22; i = i + 1) begin
            read(8 * i, value);
            if (value != start_count[i] + 32'h0028_0028)
                lost = lost + 1;
        end
        read(8'hF4, value);
        if (value != start_count[22] + 32'h0028_0028)
            lost = lost + 1;
        check(lost == 0, "simultaneous increments all counted");

        // a single-bit upset in the word of group 3 is corrected in one pass
        read(8'h18, previous);
        saved = dut.counters.memory.memory.memory[6];
        dut.counters.memory.memory.memory[6][9] = !saved[9];
        drain;
        check(dut.counters.memory.memory.memory[6] == saved, "counter word rewritten");
        read(8'h18, value);
        check(value == previous, "counter intact after upset");
        read(8'hB0, value);
        check(value == 32'h0000_0001, "upset counted in group 22");

        // a double error clears its word and is counted
        saved = dut.counters.memory.memory.memory[46];
        dut.counters.memory.memory.memory[46][3:2] = ~saved[3:2];
        drain;
        read(8'hF4, value);
        check(value == 32'd0, "double error clears the word");
        read(8'hB0, value);
        check(value == 32'h0001_0001, "double error counted in group 22");
        read(8'hB4, value);
        check(value[15:0] > 16'd0 && value[31:16] == 16'd0, "group 22 passes, no miss");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
