// ============================================================================
// tb_system_clock_monitor.v  Clock loss and return detection
// ============================================================================
`timescale 1ns / 1ps

module tb_system_clock_monitor;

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

    // ========================================================================
    // Clocks: reg 50 MHz, four RXC at 125 MHz with drift, fe at 100 MHz
    // ========================================================================
    reg       reg_clk = 1'b0;
    reg       reg_arst = 1'b1;
    reg [4:0] running = 5'b11111;
    reg [4:0] clocks = 5'b00000;
    wire [2:0] reg_rst_tmr;
    wire       reg_rst = reg_rst_tmr[0];

    always #10.0 reg_clk = !reg_clk;
    always #4.0002 if (running[0]) clocks[0] = !clocks[0];
    always #3.9998 if (running[1]) clocks[1] = !clocks[1];
    always #4.0001 if (running[2]) clocks[2] = !clocks[2];
    always #3.9999 if (running[3]) clocks[3] = !clocks[3];
    always #5.0    if (running[4]) clocks[4] = !clocks[4];

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : reg_reset
            reset_sync sync (.clk(reg_clk), .arst_in(reg_arst), .rst(reg_rst_tmr[c]));
        end
    endgenerate

    wire [14:0] lost_tmr;
    wire [4:0]  lost;
    wire [39:0] edge_count;

    clock_monitor #(
        .CLOCKS          (5),
        .WINDOW_CYCLES   (100),
        .PRESENT_WINDOWS (50)
    ) dut (
        .reg_clk       (reg_clk),
        .reg_rst_tmr   (reg_rst_tmr),
        .monitored_clk (clocks),
        .lost_tmr      (lost_tmr),
        .lost          (lost),
        .edge_count    (edge_count)
    );

    // ========================================================================
    // Event times
    // ========================================================================
    realtime lost_at [0:4];
    realtime back_at [0:4];
    integer  k;

    always @(lost) begin
        for (k = 0; k < 5; k = k + 1) begin
            if (lost[k] && lost_at[k] < 0.0)
                lost_at[k] = $realtime;
            if (!lost[k] && back_at[k] < 0.0)
                back_at[k] = $realtime;
        end
    end

    task clear_times;
        begin
            for (k = 0; k < 5; k = k + 1) begin
                lost_at[k] = -1.0;
                back_at[k] = -1.0;
            end
        end
    endtask

    integer  copies_split = 0;

    always @(posedge reg_clk)
        for (k = 0; k < 5; k = k + 1)
            if (!(lost_tmr[3*k] == lost_tmr[3*k+1] && lost_tmr[3*k] == lost_tmr[3*k+2]))
                copies_split = copies_split + 1;

    realtime start;
    realtime stop;
    integer  trial;

    initial begin
        clear_times;
        #100;
        reg_arst = 1'b0;
        @(negedge reg_rst);
        clear_times;
        start = $realtime;

        // start-up: every clock counts as lost until 100 us present
        check(lost == 5'b11111, "all clocks lost out of reset");
        #99_000;
        check(lost == 5'b11111, "no clock back before 100 us");
        #5_000;
        check(lost == 5'b00000, "all clocks back after 100 us");
        check(back_at[2] - start >= 99_000.0 && back_at[2] - start <= 102_100.0,
              "RXC present time is 100 us");
        check(edge_count[7:0] >= 8'd30 && edge_count[7:0] <= 8'd33, "RXC rate register");
        check(edge_count[39:32] >= 8'd24 && edge_count[39:32] <= 8'd26, "fe rate register");

        // RXC 2 stops at several phases of the window: lost within 10 us
        for (trial = 0; trial < 5; trial = trial + 1) begin
            clear_times;
            #(400.0 * trial + 13.0);
            stop = $realtime;
            running[2] = 1'b0;
            #12_000;
            check(lost_at[2] > 0.0 && lost_at[2] - stop <= 10_000.0, "RXC loss within 10 us");
            check(lost_at[2] - stop >= 2_000.0, "RXC loss not before two windows");
            check(lost == 5'b00100, "only the stopped clock is lost");

            // back: held lost for 100 us of presence
            start = $realtime;
            running[2] = 1'b1;
            #98_000;
            check(lost[2] == 1'b1, "RXC held lost below 100 us");
            #6_000;
            check(lost[2] == 1'b0, "RXC back after 100 us");
            check(back_at[2] - start >= 98_000.0 && back_at[2] - start <= 102_100.0,
                  "RXC back time is 100 us");
        end

        // a 3.8 us gap empties at most one window and is not a loss
        clear_times;
        for (trial = 0; trial < 4; trial = trial + 1) begin
            #(500.0 * trial + 7.0);
            running[1] = 1'b0;
            #3_800;
            running[1] = 1'b1;
            #6_000;
        end
        check(lost_at[1] < 0.0, "3.8 us gap is not a loss");

        // fe clock lost
        clear_times;
        stop = $realtime;
        running[4] = 1'b0;
        #12_000;
        check(lost == 5'b10000 && lost_at[4] - stop <= 10_000.0, "fe clock loss within 10 us");
        running[4] = 1'b1;
        #104_000;
        check(lost == 5'b00000, "fe clock back");

        // a flipped flag in one copy is outvoted and repaired
        @(negedge reg_clk);
        dut.clock[3].copy[0].own[7] = 1'b1;
        #1;
        check(lost[3] == 1'b0, "flag upset masked");
        @(posedge reg_clk);
        #1;
        check(dut.clock[3].copy[0].own[7] == 1'b0, "flag upset repaired");
        check(copies_split == 1, "copies agree apart from the upset cycle");

        // reg reset alone: clocks must prove presence again
        reg_arst = 1'b1;
        #200;
        reg_arst = 1'b0;
        @(negedge reg_rst);
        check(lost == 5'b11111, "reg reset marks clocks lost");
        #104_000;
        check(lost == 5'b00000, "clocks back after a reg reset");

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
