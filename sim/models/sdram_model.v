// ============================================================================
// sdram_model.v  Behavioural SDR SDRAM, 40 bits, with timing checks
// ============================================================================

`timescale 1ns / 1ps

module sdram_model #(
    parameter PAGES          = 256,
    parameter CAS_LATENCY    = 2,
    parameter T_RCD          = 2,
    parameter T_RP           = 2,
    parameter T_RAS          = 4,
    parameter T_RC           = 6,
    parameter T_RRD          = 2,
    parameter T_WR           = 2,
    parameter T_RFC          = 7,
    parameter T_MRD          = 2,
    parameter REFRESH_CYCLES = 780,
    parameter REFRESH_SLACK  = 8,
    parameter INIT_CYCLES    = 20000
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [4:0]  dqm,
    inout  wire [31:0] dq,
    inout  wire [7:0]  cb
);

    // ------------------------------------------------------------------------
    // Storage, one page per entry, allocated on first activate
    // ------------------------------------------------------------------------

    reg [39:0] cells [0:PAGES*256-1];
    reg [15:0] page_tag [0:PAGES-1];
    reg        page_used [0:PAGES-1];

    // A reset of the controller alone leaves a running burst going until the
    // precharge of its next initialization, so the testbench declares it.
    reg warm_reset;

    integer errors;
    integer refresh_errors;
    integer runaway_beats;
    integer commands;
    integer write_beats;
    integer read_beats;
    integer refreshes;
    integer mode_sets;
    integer page_misses;
    integer i;

    initial begin
        errors      = 0;
        refresh_errors = 0;
        runaway_beats = 0;
        warm_reset  = 1'b0;
        commands    = 0;
        write_beats = 0;
        read_beats  = 0;
        refreshes   = 0;
        mode_sets   = 0;
        page_misses = 0;
        for (i = 0; i < PAGES; i = i + 1)
            page_used[i] = 1'b0;
        for (i = 0; i < PAGES * 256; i = i + 1)
            cells[i] = 40'd0;
    end

    function integer find_page;
        input [1:0]  bank;
        input [12:0] row_address;
        integer n;
        begin
            find_page = -1;
            for (n = 0; n < PAGES; n = n + 1)
                if (find_page < 0 && page_used[n] && page_tag[n] == {1'b0, bank, row_address})
                    find_page = n;
        end
    endfunction

    function integer take_page;
        input [1:0]  bank;
        input [12:0] row_address;
        integer n;
        begin
            take_page = find_page(bank, row_address);
            for (n = 0; n < PAGES; n = n + 1)
                if (take_page < 0 && !page_used[n]) begin
                    page_used[n] = 1'b1;
                    page_tag[n]  = {1'b0, bank, row_address};
                    take_page    = n;
                end
        end
    endfunction

    task report;
        input [8*48-1:0] text;
        begin
            errors = errors + 1;
            $display("%0t sdram_model: %0s", $time, text);
        end
    endtask

    task warm_reset_begin;
        warm_reset = 1'b1;
    endtask

    // error injection, one or more bits of one stored beat
    task flip_bits;
        input [1:0]  bank;
        input [12:0] row_address;
        input [7:0]  column;
        input [39:0] mask;
        integer n;
        begin
            n = find_page(bank, row_address);
            if (n < 0)
                $display("%0t sdram_model: flip_bits on a page never written", $time);
            else
                cells[n*256 + column] = cells[n*256 + column] ^ mask;
        end
    endtask

    // ------------------------------------------------------------------------
    // Bank state and timers, counted in clock cycles
    // ------------------------------------------------------------------------

    reg [39:0] now;
    reg        bank_active [0:3];
    reg [12:0] bank_row [0:3];
    integer    bank_page [0:3];
    reg [39:0] last_activate [0:3];
    reg [39:0] last_precharge [0:3];
    reg [39:0] last_write [0:3];
    reg [39:0] last_activate_any;
    reg [39:0] last_refresh;
    reg [39:0] last_mode;
    reg [39:0] ready_at;
    reg        mode_set;
    integer    init_refreshes;
    integer    refresh_debt;
    reg [39:0] refresh_timer;

    // burst
    reg        burst_active;
    reg        burst_write;
    reg [1:0]  burst_bank;
    reg [7:0]  burst_column;

    // read output pipeline
    reg        pipe_valid [0:7];
    reg [39:0] pipe_data [0:7];
    reg        drive;
    reg [39:0] drive_value;

    assign dq = drive ? drive_value[31:0] : 32'bz;
    assign cb = drive ? drive_value[39:32] : 8'bz;

    initial begin
        now               = 0;
        last_activate_any = 0;
        last_refresh      = 0;
        last_mode         = 0;
        ready_at          = INIT_CYCLES;
        mode_set          = 1'b0;
        init_refreshes    = 0;
        refresh_debt      = 0;
        refresh_timer     = 0;
        burst_active      = 1'b0;
        burst_write       = 1'b0;
        burst_bank        = 0;
        burst_column      = 0;
        drive             = 1'b0;
        drive_value       = 40'd0;
        for (i = 0; i < 4; i = i + 1) begin
            bank_active[i]    = 1'b0;
            bank_row[i]       = 0;
            bank_page[i]      = -1;
            last_activate[i]  = 0;
            last_precharge[i] = 0;
            last_write[i]     = 0;
        end
        for (i = 0; i < 8; i = i + 1) begin
            pipe_valid[i] = 1'b0;
            pipe_data[i]  = 40'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Setup and hold at the pins
    // ------------------------------------------------------------------------

    // Clock, command and write data come through alike ODDRX1F cells, pads
    // and traces, left out here, so the relative timing at the pins is kept.
    // The launch spread widens each limit, because the clock edge can be
    // that much earlier and an input change that much earlier too.
    io_timing timing ();

    wire [24:0] command_pins = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};

    real    clock_rose;
    real    command_changed;
    real    data_changed;
    reg     write_edge;
    integer timing_reports;

    initial begin
        clock_rose      = -1.0e9;
        command_changed = -1.0e9;
        data_changed    = -1.0e9;
        write_edge      = 1'b0;
        timing_reports  = 0;
    end

    function real launch_spread;
        input dummy;
        launch_spread = timing.zero_sdram ? 0.0 : timing.SDRAM_LAUNCH_SPREAD;
    endfunction

    function real pad_delay;
        input dummy;
        pad_delay = timing.zero_sdram ? 0.0 : timing.SDRAM_OUT_MAX;
    endfunction

    function real return_min;
        input dummy;
        return_min = timing.zero_sdram ? 0.0 : timing.SDRAM_RETURN_MIN;
    endfunction

    function real return_max;
        input dummy;
        return_max = timing.zero_sdram ? 0.0 : timing.SDRAM_RETURN_MAX;
    endfunction

    task timing_violation;
        input [8*8-1:0] limit_name;
        input real      apart;
        input real      limit;
        begin
            errors = errors + 1;
            if (timing_reports < 10)
                $display("%0t FAIL %m: %0s violated, %0.3f ns at the pins against %0.3f ns with the launch spread",
                         $time, limit_name, apart, limit);
            timing_reports = timing_reports + 1;
        end
    endtask

    always @(posedge clk) begin
        if ($realtime - command_changed < timing.SDRAM_T_CMS + launch_spread(1'b0))
            timing_violation("tCMS", $realtime - command_changed, timing.SDRAM_T_CMS + launch_spread(1'b0));
        clock_rose = $realtime;
    end

    always @(command_pins) begin
        if ($realtime - clock_rose < timing.SDRAM_T_CMH + launch_spread(1'b0))
            timing_violation("tCMH", $realtime - clock_rose, timing.SDRAM_T_CMH + launch_spread(1'b0));
        command_changed = $realtime;
    end

    // the model's own read data is no input
    always @(dq or cb)
        if (!drive) begin
            if (write_edge && $realtime - clock_rose < timing.SDRAM_T_DH + launch_spread(1'b0))
                timing_violation("tDH", $realtime - clock_rose, timing.SDRAM_T_DH + launch_spread(1'b0));
            data_changed = $realtime;
        end

    // read beats handed to the bus processes
    reg        beat_parity;
    reg        out_valid_last;
    reg        beat_valid_q [0:1];
    reg [39:0] beat_data_q  [0:1];
    event      beat_even;
    event      beat_odd;

    initial begin
        beat_parity    = 1'b0;
        out_valid_last = 1'b0;
    end

    wire [3:0] command = {cs_n, ras_n, cas_n, we_n};
    wire [39:0] bus = {cb, dq};

    integer    n;
    reg        beat_valid;
    reg [39:0] beat_data;
    reg        out_valid;
    reg [39:0] out_data;
    integer    page;

    always @(posedge clk) if (cke === 1'b1) begin
        now = now + 1;

        // data beat of a running burst, before the command can end it
        beat_valid = 1'b0;
        beat_data  = 40'd0;

        // command decode
        if (command !== 4'b0111 && cs_n !== 1'b1) begin
            commands = commands + 1;
            if (now < ready_at)
                report("command before the power-up wait ended");
            if (^command === 1'bx)
                report("unknown command");
        end

        if (cs_n === 1'b0) case ({ras_n, cas_n, we_n})

            // ACTIVE
            3'b011: begin
                if (!mode_set)
                    report("activate before mode register set");
                if (bank_active[ba])
                    report("activate to an open bank");
                if (now - last_precharge[ba] < T_RP)
                    report("tRP violated");
                if (now - last_activate[ba] < T_RC && last_activate[ba] != 0)
                    report("tRC violated");
                if (now - last_activate_any < T_RRD && last_activate_any != 0)
                    report("tRRD violated");
                if (now - last_refresh < T_RFC && last_refresh != 0)
                    report("tRFC violated before activate");
                bank_active[ba]   = 1'b1;
                bank_row[ba]      = a;
                last_activate[ba] = now;
                last_activate_any = now;
                page = take_page(ba, a);
                if (page < 0) begin
                    page_misses = page_misses + 1;
                    report("model page store full");
                end
                bank_page[ba] = page;
            end

            // READ and WRITE
            3'b101, 3'b100: begin
                if (!bank_active[ba])
                    report("read or write to a closed bank");
                if (now - last_activate[ba] < T_RCD)
                    report("tRCD violated");
                if (a[10])
                    report("auto precharge not expected");
                if (dqm !== 5'b00000)
                    report("byte mask not low");
                burst_active = 1'b1;
                burst_write  = !we_n;
                burst_bank   = ba;
                burst_column = a[7:0];
            end

            // BURST TERMINATE
            3'b110:
                burst_active = 1'b0;

            // PRECHARGE
            3'b010: begin
                for (n = 0; n < 4; n = n + 1)
                    if (a[10] || ba == n) begin
                        if (bank_active[n] && now - last_activate[n] < T_RAS)
                            report("tRAS violated");
                        if (bank_active[n] && now - last_write[n] < T_WR && last_write[n] != 0 && !warm_reset)
                            report("tWR violated");
                        if (burst_active && burst_bank == n) begin
                            if (burst_write && !warm_reset)
                                report("write burst cut by precharge");
                            burst_active = 1'b0;
                        end
                        if (bank_active[n])
                            last_precharge[n] = now;
                        bank_active[n] = 1'b0;
                    end
            end

            // AUTO REFRESH
            3'b001: begin
                for (n = 0; n < 4; n = n + 1) begin
                    if (bank_active[n])
                        report("refresh with a bank open");
                    if (now - last_precharge[n] < T_RP && last_precharge[n] != 0)
                        report("tRP violated before refresh");
                end
                if (now - last_refresh < T_RFC && last_refresh != 0)
                    report("tRFC violated");
                last_refresh = now;
                refreshes    = refreshes + 1;
                init_refreshes = init_refreshes + 1;
                if (mode_set)
                    refresh_debt = refresh_debt - 1;
            end

            // LOAD MODE REGISTER
            3'b000: begin
                for (n = 0; n < 4; n = n + 1)
                    if (bank_active[n])
                        report("mode register set with a bank open");
                if (init_refreshes < 8)
                    report("fewer than 8 refreshes in initialization");
                init_refreshes = 0;
                warm_reset     = 1'b0;
                if (now - last_refresh < T_RFC)
                    report("tRFC violated before mode register set");
                if (a[2:0] != 3'b111 || a[3] != 1'b0)
                    report("burst length is not full page");
                if (a[6:4] != CAS_LATENCY)
                    report("CAS latency differs from the model");
                mode_set      = 1'b1;
                mode_sets     = mode_sets + 1;
                last_mode     = now;
                refresh_timer = now;
            end

            default: ;
        endcase

        if (cs_n === 1'b0 && {ras_n, cas_n, we_n} != 3'b111 && mode_set && now - last_mode < T_MRD &&
            now != last_mode)
            report("tMRD violated");

        // burst data at this edge
        write_edge = burst_active && burst_write;
        if (burst_active) begin
            page = bank_page[burst_bank];
            if (burst_write) begin
                if ($realtime - data_changed < timing.SDRAM_T_DS + launch_spread(1'b0))
                    timing_violation("tDS", $realtime - data_changed, timing.SDRAM_T_DS + launch_spread(1'b0));
                if (^bus === 1'bx && warm_reset)
                    runaway_beats = runaway_beats + 1;
                else if (^bus === 1'bx)
                    report("write beat not driven");
                if (drive)
                    report("bus driven by both ends");
                if (page >= 0)
                    cells[page*256 + burst_column] = bus;
                write_beats = write_beats + 1;
                last_write[burst_bank] = now;
            end else begin
                beat_valid = 1'b1;
                read_beats = read_beats + 1;
                beat_data  = (page >= 0) ? cells[page*256 + burst_column] : 40'd0;
            end
            burst_column = burst_column + 1'b1;
        end

        // refresh interval
        if (mode_set && now - refresh_timer >= REFRESH_CYCLES) begin
            refresh_timer = refresh_timer + REFRESH_CYCLES;
            refresh_debt  = refresh_debt + 1;
            if (refresh_debt > REFRESH_SLACK) begin
                refresh_errors = refresh_errors + 1;
                report("refresh interval exceeded");
            end
        end

        // CAS latency pipeline
        out_valid = pipe_valid[CAS_LATENCY-2];
        out_data  = pipe_data[CAS_LATENCY-2];
        for (n = 7; n > 0; n = n - 1) begin
            pipe_valid[n] = pipe_valid[n-1];
            pipe_data[n]  = pipe_data[n-1];
        end
        pipe_valid[0] = beat_valid;
        pipe_data[0]  = beat_data;

        // one process per beat in turn, because the window of a beat at the
        // IDDRX1F ends after the next rising clock
        if (out_valid_last || out_valid) begin
            beat_parity               = !beat_parity;
            beat_valid_q[beat_parity] = out_valid;
            beat_data_q[beat_parity]  = out_data;
            if (beat_parity)
                -> beat_odd;
            else
                -> beat_even;
        end
        out_valid_last = out_valid;
    end

    // ------------------------------------------------------------------------
    // Read data on the bus
    // ------------------------------------------------------------------------

    // Read data is invalid from tOH after the earliest clock edge that the
    // launch spread allows to tAC after this one, at the pins of the part.
    // The bus carries it as the IDDRX1F sees it, so the output cell, pad and
    // trace of the clock come before and the return trace and pad after.
    // Every bit toggles there on the noise grid, the last grid point taking
    // the inverse of the new beat. The beat after the last one is invalid
    // as well before the bus is released.
    task automatic drive_beat;
        input        valid;
        input [39:0] data;
        real         left;
        real         step;
        begin
            #(pad_delay(1'b0) + timing.SDRAM_T_OH - launch_spread(1'b0) + return_min(1'b0));
            drive_value = ~drive_value;
            drive       = 1'b1;
            left        = timing.SDRAM_T_AC - timing.SDRAM_T_OH + launch_spread(1'b0) +
                          return_max(1'b0) - return_min(1'b0);
            step        = timing.noise_step(1'b0);
            while (step < left - 0.0005) begin
                #(step);
                left        = left - step;
                step        = timing.noise_step(1'b0);
                drive_value = (step < left - 0.0005) ? ~drive_value : ~data;
            end
            #(left);
            drive       = valid;
            drive_value = data;
        end
    endtask

    always @(beat_even)
        drive_beat(beat_valid_q[0], beat_data_q[0]);

    always @(beat_odd)
        drive_beat(beat_valid_q[1], beat_data_q[1]);

endmodule
