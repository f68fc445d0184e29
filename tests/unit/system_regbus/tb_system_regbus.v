// ============================================================================
// tb_system_regbus.v  SPI register access through the core handshake
// ============================================================================
`timescale 1ns / 1ps

module tb_system_regbus;

    `include "register_map.vh"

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
    // Clocks and resets
    // ========================================================================
    reg core_clk = 1'b0;
    reg reg_clk  = 1'b0;
    reg core_arst = 1'b1;
    reg reg_arst  = 1'b1;

    always #5.556 core_clk = !core_clk;
    always #10.0  reg_clk  = !reg_clk;

    wire [2:0] core_rst_tmr;
    wire       reg_rst;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : core_reset
            reset_sync sync (.clk(core_clk), .arst_in(core_arst), .rst(core_rst_tmr[c]));
        end
    endgenerate

    reset_sync reg_reset (.clk(reg_clk), .arst_in(reg_arst), .rst(reg_rst));

    // ========================================================================
    // Register side under test
    // ========================================================================
    wire        sck;
    wire        cs_n;
    wire        mosi;
    wire        miso;
    wire        bus_valid;
    wire        bus_write;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    wire [31:0] bus_rdata;
    wire        req_valid;
    wire        req_ready;
    wire        req_write;
    wire [15:0] req_addr;
    wire [31:0] req_wdata;
    wire        resp_valid;
    wire [31:0] resp_rdata;

    spi_master master (.sck(sck), .cs_n(cs_n), .mosi(mosi), .miso(miso));

    spi_slave spi (
        .reg_clk(reg_clk), .reg_rst(reg_rst),
        .spi_sck(sck), .spi_cs_n(cs_n), .spi_mosi(mosi), .spi_miso(miso),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_rdata(bus_rdata));

    regbus registers (
        .reg_clk(reg_clk), .reg_rst(reg_rst),
        .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_rdata(bus_rdata),
        .core_valid(req_valid), .core_ready(req_ready), .core_write(req_write),
        .core_addr(req_addr), .core_wdata(req_wdata),
        .core_resp_valid(resp_valid), .core_resp_rdata(resp_rdata),
        .pll_locked(3'b111), .clock_present(5'b11111), .clock_count(40'd0),
        .wdog_expired(1'b0),
        .wdog_kick(), .wdog_timeout_write(), .wdog_timeout(),
        .mdio_start(), .mdio_read(), .mdio_phy(), .mdio_register(), .mdio_wdata(),
        .mdio_busy(1'b0), .mdio_rdata(16'd0), .phy_reset());

    wire [191:0] cfg_local_mac;
    wire [191:0] cfg_remote_mac;
    wire [127:0] cfg_local_ip;
    wire [127:0] cfg_remote_ip;
    wire [63:0]  cfg_flush_cycles;
    wire [55:0]  cfg_delay;
    wire [11:0]  cmd_valid_tmr;
    wire [863:0] cmd_data_tmr;
    reg  [11:0]  cmd_done_tmr = 12'd0;
    reg  [23:0]  cmd_result_tmr = 24'd0;
    wire [311:0] cfg_tmr;
    wire [11:0]  port_down_tmr;
    wire [3:0]   port_down;
    reg  [39:0]  link_events = 40'd0;
    reg  [63:0]  engine_events = 64'd0;
    wire [7:0]   scrub_address;

    core_registers dut (
        .core_clk(core_clk), .core_rst_tmr(core_rst_tmr),
        .reg_clk(reg_clk), .reg_rst(reg_rst),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write),
        .req_addr(req_addr), .req_wdata(req_wdata),
        .resp_valid(resp_valid), .resp_rdata(resp_rdata),
        .cfg_local_mac(cfg_local_mac), .cfg_remote_mac(cfg_remote_mac),
        .cfg_local_ip(cfg_local_ip), .cfg_remote_ip(cfg_remote_ip),
        .cfg_local_udp(), .cfg_remote_udp(), .cfg_flush_cycles(cfg_flush_cycles),
        .cfg_delay(cfg_delay),
        .cmd_valid_tmr(cmd_valid_tmr), .cmd_data_tmr(cmd_data_tmr),
        .cmd_done_tmr(cmd_done_tmr), .cmd_result_tmr(cmd_result_tmr), .cfg_tmr(cfg_tmr),
        .clock_lost_tmr(12'b000000000111), .port_down_tmr(port_down_tmr), .port_down(port_down),
        .link_events(link_events), .link_aligned(8'b10100101),
        .engine_events(engine_events), .datapath_events(32'd0), .mac_events(32'd0),
        .conn_reset_events(4'd0),
        .scrub_address(scrub_address), .scrub_rdata({24'hC0FFEE, scrub_address}),
        .scrub_clear(), .scrub_clear_mask());

    // ========================================================================
    // Engine stand-in and monitors
    // ========================================================================
    // Each copy answers its own command three cycles later: open gives 0, other ops 1.
    reg [11:0] command_delay1 = 12'd0;
    reg [11:0] command_delay2 = 12'd0;
    integer    command_pulses = 0;
    integer    split_commands = 0;
    integer    ready_in_reset = 0;
    integer    deliveries_in_reset = 0;
    integer    p;

    always @(posedge core_clk) begin
        command_delay1 <= cmd_valid_tmr;
        command_delay2 <= command_delay1;
        cmd_done_tmr   <= command_delay2;
        for (p = 0; p < 4; p = p + 1) begin
            cmd_result_tmr[6*p +: 6] <= (cmd_data_tmr[216*p + 70 +: 2] == CONN_OP_OPEN) ? 6'd0 : 6'b010101;
            if (cmd_valid_tmr[3*p +: 3] != 3'b000 && cmd_valid_tmr[3*p +: 3] != 3'b111)
                split_commands = split_commands + 1;
        end
        if (cmd_valid_tmr != 12'd0)
            command_pulses = command_pulses + 1;
        if (|dut.request_valid & core_rst_tmr)
            deliveries_in_reset = deliveries_in_reset + 1;
    end

    always @(posedge reg_clk)
        if (req_ready && (reg_rst || core_rst_tmr != 3'b000))
            ready_in_reset = ready_in_reset + 1;

    // ========================================================================
    // Reset agent, started beside an SPI frame
    // ========================================================================
    localparam REG_PULSE    = 0;
    localparam CORE_RELEASE = 1;
    localparam CORE_PULSE   = 2;

    real    agent_delay;
    real    agent_width;
    integer agent_kind;
    reg     agent_busy = 1'b0;
    event   agent_start;

    always @(agent_start) begin
        agent_busy = 1'b1;
        if (agent_kind == CORE_RELEASE)
            core_arst = 1'b1;
        #(agent_delay);
        case (agent_kind)
            REG_PULSE : begin
                reg_arst = 1'b1;
                #(agent_width);
                reg_arst = 1'b0;
            end
            CORE_RELEASE :
                core_arst = 1'b0;
            default : begin
                core_arst = 1'b1;
                #(agent_width);
                core_arst = 1'b0;
            end
        endcase
        agent_busy = 1'b0;
    end

    task run_agent;
        input integer kind;
        input real    delay;
        input real    width;
        begin
            agent_kind  = kind;
            agent_delay = delay;
            agent_width = width;
            -> agent_start;
            #0;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    reg [31:0] value;
    reg [31:0] previous;
    reg [71:0] saved;
    integer    offset;
    integer    i;
    integer    good;
    integer    refused;
    integer    stale;

    localparam [15:0] PORT0 = 16'h1000;
    localparam [15:0] PORT1 = 16'h1400;
    localparam [15:0] PORT2 = 16'h1800;
    // SPI frame of 56 bits at 100 ns per bit
    localparam real   WRITE_FRAME = 50.0 + 56 * 100.0;

    initial begin
        #200;
        core_arst = 1'b0;
        reg_arst  = 1'b0;
        #500;

        // system block, reg domain
        master.read(REG_ID, value);
        check(value == REG_ID_VALUE, "ID register");
        master.read(REG_PLL_LOCK, value);
        check(value == 32'd7, "PLL lock register");

        // configuration round trip
        master.write(PORT1 + REG_LOCAL_IP, 32'hC0A8_0102);
        master.read(PORT1 + REG_LOCAL_IP, value);
        check(value == 32'hC0A8_0102, "local IP read back");
        check(cfg_local_ip[63:32] == 32'hC0A8_0102, "local IP at the MAC");
        master.write(PORT2 + REG_REMOTE_MAC_HIGH, 32'h0000_0A0B);
        master.write(PORT2 + REG_REMOTE_MAC_LOW, 32'h0C0D_0E0F);
        check(cfg_remote_mac[143:96] == 48'h0A0B_0C0D_0E0F, "remote MAC at the MAC");
        master.write(16'h0230, 32'h0000_0055);
        master.read(16'h0230, value);
        check(value == 32'h0000_0055, "link 3 delay read back");
        check(cfg_delay[27:21] == 7'h55, "link 3 delay at the receiver");
        master.read(16'h0200, value);
        check(value[16] == 1'b1, "link 0 aligned flag");
        master.write(PORT0 + REG_RETRANSMIT, 32'h0007_0021);
        master.write(PORT0 + REG_PROBE_INTERVAL, 32'h0000_1234);
        check(cfg_tmr[25:0] == {6'h21, 16'h1234, 4'h7}, "engine configuration copy a");
        check(cfg_tmr[51:26] == cfg_tmr[25:0] && cfg_tmr[77:52] == cfg_tmr[25:0],
              "engine configuration copies agree");
        master.read(PORT1 + REG_FLUSH_CYCLES, value);
        check(value == {16'd0, DEFAULT_FLUSH}, "flush time-out reset value");
        master.read(16'h0140, value);
        check(value == 32'hC0FF_EE40, "scrubber block forwarded");

        // counters
        for (i = 0; i < 5; i = i + 1) begin
            @(negedge core_clk) engine_events[16*2 + 3] = 1'b1;
            @(negedge core_clk) engine_events[16*2 + 3] = 1'b0;
        end
        for (i = 0; i < 2; i = i + 1) begin
            @(negedge core_clk) link_events[5*3 + 1] = 1'b1;
            @(negedge core_clk) link_events[5*3 + 1] = 1'b0;
        end
        master.read(PORT2 + REG_ENGINE_COUNT + 16'd12, value);
        check(value == 32'd5, "engine counter of port 2");
        master.read(16'h0234, value);
        check(value == 32'h0002_0000, "link 3 CRC error counter");

        // every link and engine source at once, 40 times, at the rated 16 cycles apart
        for (i = 0; i < 40; i = i + 1) begin
            @(negedge core_clk) begin
                link_events   = {40{1'b1}};
                engine_events = {64{1'b1}};
            end
            @(negedge core_clk) begin
                link_events   = 40'd0;
                engine_events = 64'd0;
            end
            repeat (14) @(negedge core_clk);
        end
        master.read(PORT2 + REG_ENGINE_COUNT + 16'd12, value);
        check(value == 32'd45, "engine counter after simultaneous events");
        master.read(PORT0 + REG_ENGINE_COUNT, value);
        check(value == 32'd40, "port 0 first engine counter");
        master.read(16'h1C00 + REG_ENGINE_COUNT + 16'd60, value);
        check(value == 32'd40, "port 3 last engine counter");
        master.read(16'h0234, value);
        check(value == 32'h002A_0028, "link 3 frame counters");
        master.read(16'h0208, value);
        check(value == 32'h0028_0028, "link 0 error counters");
        master.read(16'h027C, value);
        check(value == 32'd40, "link 7 pointer error counter");

        // single-bit upset in the counter RAM, word of port 2 engine events 2 and 3
        saved = dut.counters.memory.memory.memory[59];
        dut.counters.memory.memory.memory[59][35] = !saved[35];
        master.read(PORT2 + REG_ENGINE_COUNT + 16'd12, value);
        check(value == 32'd45, "counter corrected after upset");
        check(dut.counters.memory.memory.memory[59] == saved, "counter word rewritten");
        master.read(16'h01B8, value);
        check(value == 32'h0000_0001, "counter RAM upset counted");
        master.read(16'h01BC, value);
        check(value[15:0] != 16'd0 && value[31:16] == 16'd0, "counter RAM passes");

        // connection command
        master.write(PORT1 + REG_CONN_TARGET, 32'hBEEF_0117);
        master.write(PORT1 + REG_CONN_QUOTA, 32'h0000_0400);
        master.write(PORT1 + REG_CONN_WINDOWS, 32'h0020_0010);
        master.write(PORT1 + REG_CONN_COMMAND, {30'd0, CONN_OP_OPEN});
        check(command_pulses == 1, "one command pulse");
        check(split_commands == 0, "command reaches all copies together");
        check(cmd_data_tmr[216 +: 72] == {CONN_OP_OPEN, 1'b1, 8'h17, 16'hBEEF, 13'h400, 16'h0010, 16'h0020},
              "command data copy a");
        check(cmd_data_tmr[288 +: 72] == cmd_data_tmr[216 +: 72] &&
              cmd_data_tmr[360 +: 72] == cmd_data_tmr[216 +: 72], "command data copies agree");
        master.read(PORT1 + REG_CONN_COMMAND, value);
        check(value == 32'h0000_0100, "command completed with result 0");
        master.write(PORT1 + REG_CONN_COMMAND, {30'd0, CONN_OP_CLOSE});
        master.read(PORT1 + REG_CONN_COMMAND, value);
        check(value == 32'h0000_0201, "second command completed with result 1");

        // single upset in one copy is outvoted and repaired
        dut.copy[1].registers.state[96 + 317] = !dut.copy[1].registers.state[96 + 317];
        #1;
        check(cfg_local_ip[32] == 1'b0, "upset masked at the output");
        @(posedge core_clk);
        @(posedge core_clk);
        check(dut.copy[1].registers.state[96 + 317] == dut.copy[0].registers.state[96 + 317],
              "upset copy repaired");
        master.read(PORT1 + REG_LOCAL_IP, value);
        check(value == 32'hC0A8_0102, "value intact after upset");

        // ====================================================================
        // reg reset alone, swept across a write frame
        // ====================================================================
        good = 0;
        stale = 0;
        for (offset = 0; offset < 24; offset = offset + 1) begin
            master.read(PORT0 + REG_LOCAL_IP, previous);
            run_agent(REG_PULSE, WRITE_FRAME - 600.0 + 50.0 * offset, 40.0);
            master.write(PORT0 + REG_LOCAL_IP, 32'hA000_0000 + offset);
            wait (!agent_busy);
            #200;
            master.read(PORT0 + REG_LOCAL_IP, value);
            if (value == 32'hA000_0000 + offset)
                good = good + 1;
            else if (value == previous)
                stale = stale + 1;
            else
                check(1'b0, "reg reset left a wrong value");
        end
        $display("reg reset sweep: %0d written, %0d not written", good, stale);
        check(good + stale == 24, "reg reset: old or new value only");
        check(good > 0 && stale > 0, "reg reset sweep hit both outcomes");
        master.read(PORT1 + REG_LOCAL_IP, value);
        check(value == 32'hC0A8_0102, "reg reset keeps the core configuration");

        // access in the first cycle after a reg reset
        reg_arst = 1'b1;
        #100;
        reg_arst = 1'b0;
        @(negedge reg_rst);
        master.write(PORT0 + REG_LOCAL_IP, 32'h1234_5678);
        master.read(PORT0 + REG_LOCAL_IP, value);
        check(value == 32'h1234_5678, "write right after reg reset");

        // a frame already running when the reset ends is skipped whole
        run_agent(REG_PULSE, 0.0, 1000.0);
        master.write(PORT0 + REG_LOCAL_IP, 32'h0BAD_0BAD);
        wait (!agent_busy);
        #200;
        master.read(PORT0 + REG_LOCAL_IP, value);
        check(value == 32'h1234_5678, "frame cut by reg reset ignored");

        // ====================================================================
        // core reset alone, swept across a write frame
        // ====================================================================
        good = 0;
        refused = 0;
        for (offset = 0; offset < 24; offset = offset + 1) begin
            master.write(REG_BUS_STATUS, 32'd1);
            master.write(PORT0 + REG_LOCAL_IP, 32'h5555_0000);
            // reset ends between 0.6 us before and 1.2 us after the frame end
            run_agent(CORE_RELEASE, WRITE_FRAME - 600.0 + 75.0 * offset, 0.0);
            master.write(PORT0 + REG_LOCAL_IP, 32'hB000_0000 + offset);
            wait (!agent_busy);
            #1000;
            master.read(PORT0 + REG_LOCAL_IP, value);
            master.read(REG_BUS_STATUS, previous);
            if (value == 32'hB000_0000 + offset)
                good = good + 1;
            else if (value == 32'd0 && previous[0])
                refused = refused + 1;
            else
                check(1'b0, "core reset left a wrong value");
        end
        $display("core reset sweep: %0d written, %0d refused", good, refused);
        check(good + refused == 24, "core reset: written or refused and flagged");
        check(good > 0 && refused > 0, "core reset sweep hit both outcomes");

        // read in mid-flight while the core goes into reset
        master.read(PORT0 + REG_LOCAL_IP, previous);
        run_agent(CORE_PULSE, 2500.0, 300.0);
        master.read(PORT0 + REG_LOCAL_IP, value);
        wait (!agent_busy);
        check(value == BUS_TIMEOUT_VALUE || value == previous,
              "read across core reset ends cleanly");
        #1000;
        master.read(PORT1 + REG_FLUSH_CYCLES, value);
        check(value == {16'd0, DEFAULT_FLUSH}, "core reset restores defaults");
        master.read(PORT1 + REG_LOCAL_IP, value);
        check(value == 32'd0, "core reset clears the configuration");
        master.read(PORT2 + REG_ENGINE_COUNT + 16'd12, value);
        check(value == 32'd0, "core reset clears the counters");

        check(ready_in_reset == 0, "no request accepted in reset");
        check(deliveries_in_reset == 0, "no request delivered in reset");
        check(split_commands == 0, "no split command");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
