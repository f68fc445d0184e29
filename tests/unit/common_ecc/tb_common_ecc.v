// ============================================================================
// tb_common_ecc.v  SECDED, ECC RAM, voter and synchronizer tests
// ============================================================================
`timescale 1ns/1ps

module tb_common_ecc;

    integer passed = 0;
    integer failed = 0;

    task check;
        input            condition;
        input [8*72-1:0] label;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", label, $time);
            end
        end
    endtask

    reg secded_done = 0;
    reg ram_done    = 0;
    reg vote_done   = 0;
    reg bus_done    = 0;
    reg pulse_done  = 0;
    reg reset_done  = 0;

    // ------------------------------------------------------------------------
    // SECDED encode and decode at five widths
    // ------------------------------------------------------------------------

    reg [4:0] width_done = 0;

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : width
            localparam W = (g == 0) ? 64 : (g == 1) ? 32 : (g == 2) ? 80 : (g == 3) ? 43 : 12;
            localparam C = (W <= 26) ? 6 : (W <= 57) ? 7 : 8;
            localparam N = W + C;

            reg  [W-1:0] data;
            reg  [N-1:0] word;
            wire [C-1:0] check_bits;
            wire [W-1:0] data_out;
            wire         single_error;
            wire         double_error;

            secded_encode #(.DATA_WIDTH(W)) encoder (
                .data  (data),
                .check (check_bits)
            );

            secded_decode #(.DATA_WIDTH(W)) decoder (
                .data_in      (word[W-1:0]),
                .check_in     (word[N-1:W]),
                .data_out     (data_out),
                .single_error (single_error),
                .double_error (double_error)
            );

            integer sample;
            integer first_bit;
            integer second_bit;
            integer pick;
            integer clean_bad;
            integer single_bad;
            integer double_bad;
            integer double_tried;
            reg [N-1:0] codeword;

            initial begin
                clean_bad    = 0;
                single_bad   = 0;
                double_bad   = 0;
                double_tried = 0;
                #1;
                check(encoder.CHECK_WIDTH == C && decoder.CHECK_WIDTH == C, "secded check width");

                for (sample = 0; sample < 24; sample = sample + 1) begin
                    // corner words first, then random
                    if (sample == 0)
                        data = {W{1'b0}};
                    else if (sample == 1)
                        data = {W{1'b1}};
                    else if (sample == 2)
                        data = {(W+1)/2{2'b01}};
                    else
                        data = {$random, $random, $random};
                    #1;
                    codeword = {check_bits, data};

                    // clean word
                    word = codeword;
                    #1;
                    if (single_error || double_error || data_out !== data) begin
                        clean_bad = clean_bad + 1;
                        $display("  width %0d clean word %h flagged %b%b", W, data, single_error, double_error);
                    end

                    // every single-bit error
                    for (first_bit = 0; first_bit < N; first_bit = first_bit + 1) begin
                        word = codeword ^ ({{N-1{1'b0}}, 1'b1} << first_bit);
                        #1;
                        if (!single_error || double_error || data_out !== data) begin
                            single_bad = single_bad + 1;
                            if (single_bad < 4)
                                $display("  width %0d bit %0d: single %b double %b data %h want %h",
                                         W, first_bit, single_error, double_error, data_out, data);
                        end
                    end

                    // double errors, every pair on the first samples, random pairs after
                    for (first_bit = 0; first_bit < N; first_bit = first_bit + 1)
                        for (pick = 0; pick < ((sample < 3) ? N : 3); pick = pick + 1) begin
                            if (sample < 3)
                                second_bit = pick;
                            else
                                second_bit = (first_bit + 1 + ({$random} % (N - 1))) % N;
                            if (second_bit != first_bit) begin
                                word = codeword ^ ({{N-1{1'b0}}, 1'b1} << first_bit)
                                                ^ ({{N-1{1'b0}}, 1'b1} << second_bit);
                                #1;
                                double_tried = double_tried + 1;
                                if (!double_error || single_error) begin
                                    double_bad = double_bad + 1;
                                    if (double_bad < 4)
                                        $display("  width %0d bits %0d,%0d: single %b double %b",
                                                 W, first_bit, second_bit, single_error, double_error);
                                end
                            end
                        end
                end

                $display("secded width %0d: %0d double errors tried", W, double_tried);
                check(clean_bad == 0,  "secded clean words unflagged");
                check(single_bad == 0, "secded every single error corrected and flagged");
                check(double_bad == 0, "secded double errors flagged double only");
                width_done[g] = 1'b1;
            end
        end
    endgenerate

    always @(width_done)
        if (&width_done)
            secded_done = 1;

    // ------------------------------------------------------------------------
    // Clocks, 90 MHz and 125 MHz with drifting phase
    // ------------------------------------------------------------------------

    reg clock_slow = 0;
    reg clock_fast = 0;

    always #5.5556 clock_slow = !clock_slow;
    initial begin
        #1.3;
        forever #3.9997 clock_fast = !clock_fast;
    end

    // ------------------------------------------------------------------------
    // ECC RAM, with and without the output register
    // ------------------------------------------------------------------------

    reg         ram_wr_en   = 0;
    reg  [4:0]  ram_wr_addr = 0;
    reg  [63:0] ram_wr_data = 0;
    reg         ram_rd_en   = 0;
    reg  [4:0]  ram_rd_addr = 0;
    wire [63:0] direct_data;
    wire        direct_single;
    wire        direct_double;
    wire [63:0] piped_data;
    wire        piped_single;
    wire        piped_double;

    ecc_ram_sdp #(.ADDR_WIDTH(5), .REGISTER_OUTPUT(0)) ram_direct (
        .clk       (clock_slow),
        .wr_en     (ram_wr_en),
        .wr_addr   (ram_wr_addr),
        .wr_data   (ram_wr_data),
        .rd_en     (ram_rd_en),
        .rd_addr   (ram_rd_addr),
        .rd_data   (direct_data),
        .rd_single (direct_single),
        .rd_double (direct_double)
    );

    ecc_ram_sdp #(.ADDR_WIDTH(5), .REGISTER_OUTPUT(1)) ram_piped (
        .clk       (clock_slow),
        .wr_en     (ram_wr_en),
        .wr_addr   (ram_wr_addr),
        .wr_data   (ram_wr_data),
        .rd_en     (ram_rd_en),
        .rd_addr   (ram_rd_addr),
        .rd_data   (piped_data),
        .rd_single (piped_single),
        .rd_double (piped_double)
    );

    reg [63:0] ram_model [0:31];

    // Reads issued at each edge, with the expected word and error kind two
    // edges deep. Kind 0 clean, 1 single, 2 double, 3 no read.
    reg [63:0] issued_data [0:1];
    reg [1:0]  issued_kind [0:1];
    reg [1:0]  next_kind = 3;
    integer    direct_bad = 0;
    integer    piped_bad  = 0;
    integer    ram_reads  = 0;

    initial begin
        issued_kind[0] = 3;
        issued_kind[1] = 3;
    end

    always @(posedge clock_slow) begin
        issued_data[1] <= issued_data[0];
        issued_kind[1] <= issued_kind[0];
        issued_data[0] <= ram_model[ram_rd_addr];
        issued_kind[0] <= ram_rd_en ? next_kind : 2'd3;
    end

    // sample between edges: direct output one edge after the read, piped two
    always @(negedge clock_slow) begin
        if (issued_kind[0] != 3) begin
            ram_reads = ram_reads + 1;
            if (direct_data !== issued_data[0] && issued_kind[0] != 2 ||
                direct_single !== (issued_kind[0] == 1) || direct_double !== (issued_kind[0] == 2)) begin
                direct_bad = direct_bad + 1;
                if (direct_bad < 4)
                    $display("  direct RAM: got %h %b%b want %h kind %0d", direct_data,
                             direct_single, direct_double, issued_data[0], issued_kind[0]);
            end
        end
        if (issued_kind[1] != 3)
            if (piped_data !== issued_data[1] && issued_kind[1] != 2 ||
                piped_single !== (issued_kind[1] == 1) || piped_double !== (issued_kind[1] == 2)) begin
                piped_bad = piped_bad + 1;
                if (piped_bad < 4)
                    $display("  piped RAM: got %h %b%b want %h kind %0d", piped_data,
                             piped_single, piped_double, issued_data[1], issued_kind[1]);
            end
    end

    // flip bits of one stored word in both RAMs
    task ram_upset;
        input [4:0]  address;
        input [71:0] mask;
        begin
            ram_direct.memory.memory[address] = ram_direct.memory.memory[address] ^ mask;
            ram_piped.memory.memory[address]  = ram_piped.memory.memory[address] ^ mask;
        end
    endtask

    task ram_read;
        input [4:0] address;
        input [1:0] kind;
        begin
            ram_rd_en   <= 1'b1;
            ram_rd_addr <= address;
            next_kind   <= kind;
            @(posedge clock_slow);
            ram_rd_en   <= 1'b0;
        end
    endtask

    integer address;
    integer ram_bit;
    integer other_bit;
    integer pair;
    integer reads_before;

    initial begin
        @(posedge clock_slow);

        // fill
        for (address = 0; address < 32; address = address + 1) begin
            ram_model[address] = {$random, $random};
            ram_wr_en   <= 1'b1;
            ram_wr_addr <= address;
            ram_wr_data <= ram_model[address];
            @(posedge clock_slow);
        end
        ram_wr_en <= 1'b0;
        @(posedge clock_slow);

        // back-to-back reads of clean words fix the latency of each form
        reads_before = ram_reads;
        for (address = 0; address < 64; address = address + 1) begin
            ram_rd_en   <= 1'b1;
            ram_rd_addr <= (address * 7) % 32;
            next_kind   <= 2'd0;
            @(posedge clock_slow);
        end
        ram_rd_en <= 1'b0;
        repeat (3) @(posedge clock_slow);
        check(ram_reads - reads_before == 64, "ecc ram back-to-back reads sampled");
        check(direct_bad == 0, "ecc ram data one cycle after rd_en");
        check(piped_bad == 0,  "ecc ram registered data two cycles after rd_en");

        // every single-bit upset, corrected and flagged single
        for (ram_bit = 0; ram_bit < 72; ram_bit = ram_bit + 1) begin
            address = {$random} % 32;
            @(negedge clock_slow);
            ram_upset(address, 72'd1 << ram_bit);
            @(posedge clock_slow);
            ram_read(address, 2'd1);
            ram_read((address + 1) % 32, 2'd0);
            repeat (2) @(posedge clock_slow);
            @(negedge clock_slow);
            ram_upset(address, 72'd1 << ram_bit);
        end
        repeat (2) @(posedge clock_slow);
        check(direct_bad == 0, "ecc ram single upsets corrected");
        check(piped_bad == 0,  "ecc ram registered single upsets corrected");

        // sampled double upsets, flagged double only
        for (pair = 0; pair < 40; pair = pair + 1) begin
            address   = {$random} % 32;
            ram_bit   = {$random} % 72;
            other_bit = (ram_bit + 1 + {$random} % 71) % 72;
            @(negedge clock_slow);
            ram_upset(address, (72'd1 << ram_bit) | (72'd1 << other_bit));
            @(posedge clock_slow);
            ram_read(address, 2'd2);
            repeat (2) @(posedge clock_slow);
            @(negedge clock_slow);
            ram_upset(address, (72'd1 << ram_bit) | (72'd1 << other_bit));
        end
        repeat (2) @(posedge clock_slow);
        check(direct_bad == 0, "ecc ram double upsets flagged");
        check(piped_bad == 0,  "ecc ram registered double upsets flagged");
        check(ram_reads == 248, "ecc ram every read sampled");
        ram_done = 1;
    end

    // ------------------------------------------------------------------------
    // Voter
    // ------------------------------------------------------------------------

    reg  [15:0] vote_a, vote_b, vote_c;
    wire [15:0] vote_y;
    reg  [2:0]  bit_inputs;
    wire        bit_y;

    vote3 #(.WIDTH(16)) voter (.a(vote_a), .b(vote_b), .c(vote_c), .y(vote_y));
    vote3 #(.WIDTH(1))  voter_bit (.a(bit_inputs[0]), .b(bit_inputs[1]), .c(bit_inputs[2]), .y(bit_y));

    integer vote_trial;
    integer vote_bad;
    reg [15:0] good;
    reg [15:0] bad;

    initial begin
        vote_bad = 0;
        for (vote_trial = 0; vote_trial < 8; vote_trial = vote_trial + 1) begin
            bit_inputs = vote_trial;
            #1;
            if (bit_y !== (bit_inputs[0] + bit_inputs[1] + bit_inputs[2] >= 2))
                vote_bad = vote_bad + 1;
        end
        check(vote_bad == 0, "vote3 truth table");

        vote_bad = 0;
        for (vote_trial = 0; vote_trial < 300; vote_trial = vote_trial + 1) begin
            good = $random;
            bad  = $random;
            vote_a = good;
            vote_b = good;
            vote_c = good;
            case (vote_trial % 3)
                0: vote_a = bad;
                1: vote_b = bad;
                2: vote_c = bad;
            endcase
            #1;
            if (vote_y !== good)
                vote_bad = vote_bad + 1;
        end
        check(vote_bad == 0, "vote3 masks one disagreeing input");
        vote_done = 1;
    end

    // ------------------------------------------------------------------------
    // sync_bus, both directions
    // ------------------------------------------------------------------------

    reg        bus_up_src_rst = 1, bus_up_dst_rst = 1;
    reg        bus_down_src_rst = 1, bus_down_dst_rst = 1;
    reg        bus_up_valid = 0, bus_down_valid = 0;
    reg [15:0] bus_up_data = 0, bus_down_data = 0;
    wire       bus_up_ready, bus_down_ready;
    wire       bus_up_dst_valid, bus_down_dst_valid;
    wire [15:0] bus_up_dst_data, bus_down_dst_data;

    sync_bus #(.WIDTH(16)) bus_up (
        .src_clk   (clock_slow),
        .src_rst   (bus_up_src_rst),
        .src_valid (bus_up_valid),
        .src_data  (bus_up_data),
        .src_ready (bus_up_ready),
        .dst_clk   (clock_fast),
        .dst_rst   (bus_up_dst_rst),
        .dst_valid (bus_up_dst_valid),
        .dst_data  (bus_up_dst_data)
    );

    sync_bus #(.WIDTH(16)) bus_down (
        .src_clk   (clock_fast),
        .src_rst   (bus_down_src_rst),
        .src_valid (bus_down_valid),
        .src_data  (bus_down_data),
        .src_ready (bus_down_ready),
        .dst_clk   (clock_slow),
        .dst_rst   (bus_down_dst_rst),
        .dst_valid (bus_down_dst_valid),
        .dst_data  (bus_down_dst_data)
    );

    // sources send consecutive values and hold each until accepted
    reg        up_sending = 0, down_sending = 0;
    reg [15:0] up_sent = 0, down_sent = 0;

    always @(posedge clock_slow) begin
        if (bus_up_valid && bus_up_ready)
            up_sent = up_sent + 1;
        bus_up_valid <= up_sending && ($random % 3 != 0 || bus_up_valid && !bus_up_ready);
        bus_up_data  <= up_sent;
    end

    always @(posedge clock_fast) begin
        if (bus_down_valid && bus_down_ready)
            down_sent = down_sent + 1;
        bus_down_valid <= down_sending && ($random % 3 != 0 || bus_down_valid && !bus_down_ready);
        bus_down_data  <= down_sent;
    end

    // Receivers expect consecutive values. After a reset the next value
    // must be the first one the source offers after it.
    reg [15:0] up_expect = 0, down_expect = 0;
    integer    up_bad = 0, down_bad = 0;
    integer    up_received = 0, down_received = 0;
    integer    up_ready_in_reset = 0, down_ready_in_reset = 0;

    always @(posedge clock_fast)
        if (bus_up_dst_valid) begin
            up_received = up_received + 1;
            if (bus_up_dst_data !== up_expect) begin
                up_bad = up_bad + 1;
                $display("  sync_bus up: got %0d want %0d at %0t", bus_up_dst_data, up_expect, $time);
            end
            up_expect = bus_up_dst_data + 1;
        end

    always @(posedge clock_slow)
        if (bus_down_dst_valid) begin
            down_received = down_received + 1;
            if (bus_down_dst_data !== down_expect) begin
                down_bad = down_bad + 1;
                $display("  sync_bus down: got %0d want %0d at %0t", bus_down_dst_data, down_expect, $time);
            end
            down_expect = bus_down_dst_data + 1;
        end

    // no source may see ready while either side is in reset
    always @(posedge clock_slow)
        if ((bus_up_src_rst || bus_up_dst_rst) && bus_up_ready)
            up_ready_in_reset = up_ready_in_reset + 1;

    always @(posedge clock_fast)
        if ((bus_down_src_rst || bus_down_dst_rst) && bus_down_ready)
            down_ready_in_reset = down_ready_in_reset + 1;

    // Reset one side mid-transfer. Values in flight may be lost, but a value
    // sent before the reset must not arrive after it.
    task bus_up_reset;
        input source_side;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            while (!(bus_up_valid && !bus_up_ready)) @(posedge clock_slow);
            #2.1;
            if (source_side) bus_up_src_rst = 1; else bus_up_dst_rst = 1;
            #0.1;
            up_expect = up_sent + 1;
            check(!bus_up_ready && !bus_up_dst_valid, "sync_bus up outputs cleared at reset");
            repeat (4) @(posedge clock_slow);
            #1.7;
            bus_up_src_rst = 0;
            bus_up_dst_rst = 0;
            up_expect = up_sent;

            // the value offered in the first cycle after the reset must arrive
            while (!bus_up_ready && wait_cycles < 10) begin
                @(posedge clock_slow);
                wait_cycles = wait_cycles + 1;
            end
            check(wait_cycles <= 3, "sync_bus up ready within three cycles of reset end");
            repeat (40) @(posedge clock_slow);
        end
    endtask

    task bus_down_reset;
        input source_side;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            while (!(bus_down_valid && !bus_down_ready)) @(posedge clock_fast);
            #1.3;
            if (source_side) bus_down_src_rst = 1; else bus_down_dst_rst = 1;
            #0.1;
            down_expect = down_sent + 1;
            check(!bus_down_ready && !bus_down_dst_valid, "sync_bus down outputs cleared at reset");
            repeat (4) @(posedge clock_fast);
            #1.1;
            bus_down_src_rst = 0;
            bus_down_dst_rst = 0;
            down_expect = down_sent;
            while (!bus_down_ready && wait_cycles < 10) begin
                @(posedge clock_fast);
                wait_cycles = wait_cycles + 1;
            end
            check(wait_cycles <= 3, "sync_bus down ready within three cycles of reset end");
            repeat (40) @(posedge clock_fast);
        end
    endtask

    initial begin
        #20;
        bus_up_src_rst = 0;
        bus_up_dst_rst = 0;
        bus_down_src_rst = 0;
        bus_down_dst_rst = 0;
        up_sending = 1;
        down_sending = 1;
        #40000;
        check(up_bad == 0 && up_received > 500,     "sync_bus up every value once in order");
        check(down_bad == 0 && down_received > 500, "sync_bus down every value once in order");

        // the expected value is forced past the one in flight, so a stale
        // delivery shows as a mismatch
        up_bad = 0;
        down_bad = 0;
        bus_up_reset(1);
        bus_up_reset(0);
        bus_down_reset(1);
        bus_down_reset(0);
        up_sending = 0;
        down_sending = 0;
        #2000;
        check(up_bad == 0,   "sync_bus up no stale value after a reset of one side");
        check(down_bad == 0, "sync_bus down no stale value after a reset of one side");
        check(up_expect == up_sent && down_expect == down_sent, "sync_bus values after reset delivered");
        check(up_ready_in_reset == 0 && down_ready_in_reset == 0, "sync_bus not ready while either side in reset");
        bus_done = 1;
    end

    // ------------------------------------------------------------------------
    // sync_pulse, both directions
    // ------------------------------------------------------------------------

    reg  up_src_rst = 1, up_dst_rst = 1, down_src_rst = 1, down_dst_rst = 1;
    reg  up_pulse = 0, down_pulse = 0;
    wire up_out, down_out;

    sync_pulse pulse_up (
        .src_clk   (clock_slow),
        .src_rst   (up_src_rst),
        .src_pulse (up_pulse),
        .dst_clk   (clock_fast),
        .dst_rst   (up_dst_rst),
        .dst_pulse (up_out)
    );

    sync_pulse pulse_down (
        .src_clk   (clock_fast),
        .src_rst   (down_src_rst),
        .src_pulse (down_pulse),
        .dst_clk   (clock_slow),
        .dst_rst   (down_dst_rst),
        .dst_pulse (down_out)
    );

    integer up_pulses_sent = 0, up_pulses_seen = 0;
    integer down_pulses_sent = 0, down_pulses_seen = 0;
    reg     up_last_out = 0, down_last_out = 0;
    integer pulse_wide = 0;

    always @(posedge clock_fast) begin
        if (up_out) up_pulses_seen = up_pulses_seen + 1;
        if (up_out && up_last_out) pulse_wide = pulse_wide + 1;
        up_last_out = up_out;
    end

    always @(posedge clock_slow) begin
        if (down_out) down_pulses_seen = down_pulses_seen + 1;
        if (down_out && down_last_out) pulse_wide = pulse_wide + 1;
        down_last_out = down_out;
    end

    // pulses at least three destination cycles apart
    task send_up_pulses;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                @(posedge clock_slow);
                up_pulse <= 1'b1;
                up_pulses_sent = up_pulses_sent + 1;
                @(posedge clock_slow);
                up_pulse <= 1'b0;
                repeat (2 + {$random} % 6) @(posedge clock_slow);
            end
        end
    endtask

    task send_down_pulses;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                @(posedge clock_fast);
                down_pulse <= 1'b1;
                down_pulses_sent = down_pulses_sent + 1;
                @(posedge clock_fast);
                down_pulse <= 1'b0;
                repeat (4 + {$random} % 8) @(posedge clock_fast);
            end
        end
    endtask

    // Reset one side alone with the source toggle set. No pulse may follow.
    // Then reset it again and pulse in the first source cycle after the
    // reset ends, which must arrive exactly once.
    task pulse_up_reset;
        input source_side;
        input first_cycle_pulse;
        integer seen_before;
        begin
            send_up_pulses(1 + {$random} % 3);
            if (!pulse_up.src_toggle)
                send_up_pulses(1);
            repeat (20) @(posedge clock_slow);
            check(up_pulses_seen == up_pulses_sent, "sync_pulse up count before reset");
            seen_before = up_pulses_seen;
            #3.3;
            if (source_side) up_src_rst = 1; else up_dst_rst = 1;
            repeat (3) @(posedge clock_slow);
            @(posedge clock_fast);
            #1;
            up_src_rst = 0;
            up_dst_rst = 0;
            up_pulse <= first_cycle_pulse;
            @(posedge clock_slow);
            up_pulse <= 1'b0;
            repeat (20) @(posedge clock_slow);
            if (up_pulses_seen - seen_before != first_cycle_pulse)
                $display("  sync_pulse up: %0d pulses after %0s reset, want %0d",
                         up_pulses_seen - seen_before, source_side ? "source" : "destination",
                         first_cycle_pulse);
            if (first_cycle_pulse)
                check(up_pulses_seen - seen_before == 1,
                      source_side ? "sync_pulse up first-cycle pulse after source reset"
                                  : "sync_pulse up first-cycle pulse after destination reset");
            else
                check(up_pulses_seen == seen_before,
                      source_side ? "sync_pulse up no spurious pulse after source reset"
                                  : "sync_pulse up no spurious pulse after destination reset");
            up_pulses_seen = up_pulses_sent;
        end
    endtask

    task pulse_down_reset;
        input source_side;
        input first_cycle_pulse;
        integer seen_before;
        begin
            send_down_pulses(1 + {$random} % 3);
            if (!pulse_down.src_toggle)
                send_down_pulses(1);
            repeat (30) @(posedge clock_fast);
            check(down_pulses_seen == down_pulses_sent, "sync_pulse down count before reset");
            seen_before = down_pulses_seen;
            #2.9;
            if (source_side) down_src_rst = 1; else down_dst_rst = 1;
            repeat (3) @(posedge clock_slow);
            @(posedge clock_slow);
            #1;
            down_src_rst = 0;
            down_dst_rst = 0;
            down_pulse <= first_cycle_pulse;
            @(posedge clock_fast);
            down_pulse <= 1'b0;
            repeat (30) @(posedge clock_fast);
            if (down_pulses_seen - seen_before != first_cycle_pulse)
                $display("  sync_pulse down: %0d pulses after %0s reset, want %0d",
                         down_pulses_seen - seen_before, source_side ? "source" : "destination",
                         first_cycle_pulse);
            if (first_cycle_pulse)
                check(down_pulses_seen - seen_before == 1,
                      source_side ? "sync_pulse down first-cycle pulse after source reset"
                                  : "sync_pulse down first-cycle pulse after destination reset");
            else
                check(down_pulses_seen == seen_before,
                      source_side ? "sync_pulse down no spurious pulse after source reset"
                                  : "sync_pulse down no spurious pulse after destination reset");
            down_pulses_seen = down_pulses_sent;
        end
    endtask

    initial begin
        #25;
        up_src_rst = 0;
        up_dst_rst = 0;
        down_src_rst = 0;
        down_dst_rst = 0;
        #20;
        fork
            send_up_pulses(400);
            send_down_pulses(400);
        join
        #200;
        check(up_pulses_seen == up_pulses_sent,     "sync_pulse up every pulse delivered once");
        check(down_pulses_seen == down_pulses_sent, "sync_pulse down every pulse delivered once");

        pulse_up_reset(1, 0);
        pulse_up_reset(0, 0);
        pulse_down_reset(1, 0);
        pulse_down_reset(0, 0);
        pulse_up_reset(1, 1);
        pulse_up_reset(0, 1);
        pulse_down_reset(1, 1);
        pulse_down_reset(0, 1);
        check(pulse_wide == 0, "sync_pulse output one cycle wide");
        pulse_done = 1;
    end

    // ------------------------------------------------------------------------
    // reset_sync
    // ------------------------------------------------------------------------

    reg  gated_enable = 1;
    reg  gated_clock  = 0;
    reg  arst = 1;
    wire synced_rst;

    always @(clock_slow)
        if (gated_enable)
            gated_clock = clock_slow;

    reset_sync reset_synchronizer (
        .clk     (gated_clock),
        .arst_in (arst),
        .rst     (synced_rst)
    );

    integer edges;

    initial begin
        repeat (4) @(posedge gated_clock);

        // release between edges, reset ends on the second edge
        #3.1;
        arst = 0;
        @(posedge gated_clock);
        #0.1;
        check(synced_rst === 1'b1, "reset_sync held after first edge");
        @(posedge gated_clock);
        #0.1;
        check(synced_rst === 1'b0, "reset_sync released on second edge");
        repeat (3) @(posedge gated_clock);
        #0.1;
        check(synced_rst === 1'b0, "reset_sync stays released");

        // assertion between edges takes effect at once
        #2.0;
        arst = 1;
        #0.1;
        check(synced_rst === 1'b1, "reset_sync asserts asynchronously");
        #0.5;
        arst = 0;
        @(posedge gated_clock);
        #0.1;
        check(synced_rst === 1'b1, "reset_sync short pulse held after first edge");
        @(posedge gated_clock);
        #0.1;
        check(synced_rst === 1'b0, "reset_sync short pulse released on second edge");

        // assertion with the clock stopped
        @(negedge gated_clock);
        gated_enable = 0;
        #30;
        arst = 1;
        #0.1;
        check(synced_rst === 1'b1, "reset_sync asserts with the clock stopped");
        #30;
        arst = 0;
        #50;
        check(synced_rst === 1'b1, "reset_sync holds until clock edges arrive");
        gated_enable = 1;
        edges = 0;
        while (synced_rst) begin
            @(posedge gated_clock);
            #0.1;
            edges = edges + 1;
        end
        check(edges == 2, "reset_sync releases two edges after the clock resumes");
        reset_done = 1;
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    initial begin
        wait (secded_done && ram_done && vote_done && bus_done && pulse_done && reset_done);
        #10;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL timeout");
        failed = failed + 1;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
