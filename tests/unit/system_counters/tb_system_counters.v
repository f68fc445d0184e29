// ============================================================================
// tb_system_counters.v  Counter RAM lanes, carries, rates and reads
// ============================================================================
`timescale 1ns / 1ps

module tb_system_counters;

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
    // Counter RAM under test
    // ========================================================================
    // Words 0 to 3 hold four 16-bit lanes, words 4 to 11 two 32-bit counters,
    // and word 11 keeps its upper lanes apart, as in the register block.
    localparam WORDS = 12;
    localparam [2*WORDS-1:0] CARRY = 24'b01_11_11_11_11_11_11_11_00_00_00_00;

    reg              clk = 1'b0;
    reg              rst = 1'b1;
    reg  [4*WORDS-1:0] events = {4*WORDS{1'b0}};
    reg              read_request = 1'b0;
    reg  [3:0]       read_word = 4'd0;
    wire             read_done;
    wire [63:0]      read_data;
    wire             ev_corrected;
    wire             ev_uncorrectable;
    wire             ev_pass;

    always #5.556 clk = !clk;

    counter_ram #(
        .WORDS     (WORDS),
        .WORD_BITS (4),
        .READ_GAP  (2),
        .CARRY     (CARRY)
    ) dut (
        .clk              (clk),
        .rst              (rst),
        .events           (events),
        .read_request     (read_request),
        .read_word        (read_word),
        .read_done        (read_done),
        .read_data        (read_data),
        .ev_corrected     (ev_corrected),
        .ev_uncorrectable (ev_uncorrectable),
        .ev_pass          (ev_pass)
    );

    // check bits for a word placed straight into the RAM
    reg  [63:0] preset;
    wire [7:0]  preset_check;

    secded_encode #(.DATA_WIDTH(64)) encoder (.data(preset), .check(preset_check));

    // ========================================================================
    // Monitors
    // ========================================================================
    integer unknown_reads = 0;
    integer corrected_count = 0;
    integer uncorrectable_count = 0;

    always @(posedge clk) begin
        if (read_done && ^read_data === 1'bx)
            unknown_reads = unknown_reads + 1;
        if (ev_corrected)
            corrected_count = corrected_count + 1;
        if (ev_uncorrectable)
            uncorrectable_count = uncorrectable_count + 1;
    end

    // ========================================================================
    // Helpers
    // ========================================================================
    task wait_pointer;
        input integer word;
        begin
            @(negedge clk);
            while (dut.pointer != word)
                @(negedge clk);
        end
    endtask

    // Place a value in a word while the round robin is well away from it.
    task place;
        input integer     word;
        input [63:0]      value;
        begin
            wait_pointer((word + 5) % WORDS);
            preset = value;
            #1;
            dut.memory.memory.memory[word] = {preset_check, preset};
        end
    endtask

    task read;
        input  integer word;
        output [63:0]  value;
        begin
            @(negedge clk);
            read_word    = word;
            read_request = 1'b1;
            @(negedge clk);
            read_request = 1'b0;
            while (!read_done)
                @(negedge clk);
            value = read_data;
        end
    endtask

    task pulse;
        input integer lane;
        begin
            @(negedge clk) events[lane] = 1'b1;
            @(negedge clk) events[lane] = 1'b0;
        end
    endtask

    task settle;
        begin
            repeat (3 * WORDS) @(negedge clk);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    reg [63:0] value;
    reg [63:0] start;
    reg [71:0] saved;
    integer    i;
    integer    phase;
    integer    lost;

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        settle;

        // carry from lane 0 into lane 1 of a joined word
        place(5, {32'h0001_FFFF, 32'h0000_FFFE});
        pulse(4*5);
        pulse(4*5);
        pulse(4*5);
        pulse(4*5 + 2);
        settle;
        read(5, value);
        check(value == {32'h0002_0000, 32'h0001_0001}, "carry between joined lanes");

        // no carry between separate lanes
        place(2, {16'hAAAA, 16'h5555, 16'h1234, 16'hFFFF});
        pulse(4*2);
        pulse(4*2);
        pulse(4*2 + 3);
        settle;
        read(2, value);
        check(value == {16'hAAAB, 16'h5555, 16'h1234, 16'h0001}, "separate lanes wrap alone");

        // word 11 joins its low lanes only
        place(11, {16'h0000, 16'hFFFF, 16'h0000, 16'hFFFF});
        pulse(4*11);
        pulse(4*11 + 2);
        pulse(4*11 + 3);
        settle;
        read(11, value);
        check(value == {16'h0001, 16'h0000, 16'h0001, 16'h0000}, "mixed word");

        // every lane at one event in 16 cycles, at every phase to the visits
        read(7, start);
        for (phase = 0; phase < 16; phase = phase + 1) begin
            repeat (phase) @(negedge clk);
            for (i = 0; i < 30; i = i + 1) begin
                @(negedge clk) events = {4*WORDS{1'b1}};
                @(negedge clk) events = {4*WORDS{1'b0}};
                repeat (14) @(negedge clk);
            end
        end
        settle;
        read(7, value);
        check(value[31:0] - start[31:0] == 32'd480 && value[63:32] - start[63:32] == 32'd480,
              "rated rate at every phase");
        read(1, value);
        lost = (value[15:0] != 16'd480) + (value[31:16] != 16'd480)
               + (value[47:32] != 16'd480) + (value[63:48] != 16'd480);
        check(lost == 0, "rated rate on 16-bit lanes");

        // a burst keeps five events and the event of the visit
        read(9, start);
        wait_pointer(10);
        for (i = 0; i < 8; i = i + 1) begin
            events[4*9] = 1'b1;
            @(negedge clk);
        end
        events[4*9] = 1'b0;
        settle;
        read(9, value);
        check(value[31:0] - start[31:0] == 32'd5, "burst saturates at five");

        // one event before the visit, one in it and ten after it
        read(9, start);
        wait_pointer(8);
        for (i = 0; i < 12; i = i + 1) begin
            events[4*9] = 1'b1;
            @(negedge clk);
        end
        events[4*9] = 1'b0;
        settle;
        read(9, value);
        check(value[31:0] - start[31:0] == 32'd7, "event of the visit added on the way");

        // reads of every word at every offset to the write-back
        for (i = 0; i < 4 * WORDS; i = i + 1) begin
            read(i % WORDS, value);
            repeat (i % 5) @(negedge clk);
        end
        check(unknown_reads == 0, "no read meets the write of its word");

        // a single upset is corrected and counted, a double one clears the word
        wait_pointer(8);
        saved = dut.memory.memory.memory[3];
        dut.memory.memory.memory[3][17] = !saved[17];
        // the write-back lands four cycles after the visit
        wait_pointer(8);
        check(dut.memory.memory.memory[3] == saved, "single upset rewritten");
        check(corrected_count == 1, "single upset counted");
        wait_pointer(8);
        dut.memory.memory.memory[3][20] = !dut.memory.memory.memory[3][20];
        dut.memory.memory.memory[3][21] = !dut.memory.memory.memory[3][21];
        settle;
        read(3, value);
        check(value == 64'd0, "double upset clears the word");
        check(uncorrectable_count == 1, "double upset counted");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
