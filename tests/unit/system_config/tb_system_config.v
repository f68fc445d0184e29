// ============================================================================
// tb_system_config.v  Configuration writes under single upsets
// ============================================================================
`timescale 1ns / 1ps

module tb_system_config;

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
    reg core_clk  = 1'b0;
    reg reg_clk   = 1'b0;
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
    // Register block under test
    // ========================================================================
    localparam [15:0] PORT0 = 16'h1000;
    localparam [15:0] PORT2 = 16'h1800;
    localparam [15:0] PORT3 = 16'h1C00;

    reg          req_valid = 1'b0;
    wire         req_ready;
    reg          req_write = 1'b0;
    reg  [15:0]  req_addr  = 16'd0;
    reg  [31:0]  req_wdata = 32'd0;
    wire         resp_valid;
    wire [31:0]  resp_rdata;

    wire [191:0] cfg_local_mac;
    wire [191:0] cfg_remote_mac;
    wire [127:0] cfg_local_ip;
    wire [127:0] cfg_remote_ip;
    wire [63:0]  cfg_local_udp;
    wire [63:0]  cfg_remote_udp;
    wire [63:0]  cfg_flush_cycles;
    wire [55:0]  cfg_delay;
    wire [11:0]  cmd_valid_tmr;
    wire [863:0] cmd_data_tmr;
    reg  [11:0]  cmd_done_tmr   = 12'd0;
    reg  [23:0]  cmd_result_tmr = 24'd0;
    wire [311:0] cfg_tmr;
    wire [11:0]  port_down_tmr;
    wire [3:0]   port_down;

    core_registers dut (
        .core_clk(core_clk), .core_rst_tmr(core_rst_tmr),
        .reg_clk(reg_clk), .reg_rst(reg_rst),
        .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write),
        .req_addr(req_addr), .req_wdata(req_wdata),
        .resp_valid(resp_valid), .resp_rdata(resp_rdata),
        .cfg_local_mac(cfg_local_mac), .cfg_remote_mac(cfg_remote_mac),
        .cfg_local_ip(cfg_local_ip), .cfg_remote_ip(cfg_remote_ip),
        .cfg_local_udp(cfg_local_udp), .cfg_remote_udp(cfg_remote_udp),
        .cfg_flush_cycles(cfg_flush_cycles), .cfg_delay(cfg_delay),
        .cmd_valid_tmr(cmd_valid_tmr), .cmd_data_tmr(cmd_data_tmr),
        .cmd_done_tmr(cmd_done_tmr), .cmd_result_tmr(cmd_result_tmr), .cfg_tmr(cfg_tmr),
        .clock_lost_tmr(12'd0), .port_down_tmr(port_down_tmr), .port_down(port_down),
        .link_events(40'd0), .link_aligned(8'd0),
        .engine_events(64'd0), .datapath_events(32'd0), .mac_events(32'd0),
        .conn_reset_events(4'd0),
        .scrub_address(), .scrub_rdata(32'd0),
        .scrub_clear(), .scrub_clear_mask());

    // ========================================================================
    // Engine stand-in and monitors
    // ========================================================================
    // Every copy answers its own command two cycles later with result 0.
    reg [11:0] command_delay = 12'd0;
    integer    command_pulses = 0;
    integer    split_commands = 0;
    integer    p;

    always @(posedge core_clk) begin
        command_delay <= cmd_valid_tmr;
        cmd_done_tmr  <= command_delay;
        for (p = 0; p < 4; p = p + 1)
            if (cmd_valid_tmr[3*p +: 3] != 3'b000 && cmd_valid_tmr[3*p +: 3] != 3'b111)
                split_commands = split_commands + 1;
        if (cmd_valid_tmr != 12'd0)
            command_pulses = command_pulses + 1;
    end

    // The voted outputs must only ever show the old or the new value.
    reg  [191:0] expected_local_mac  = 192'd0;
    reg  [127:0] expected_local_ip   = 128'd0;
    reg  [127:0] written_local_ip    = 128'd0;
    reg  [55:0]  expected_delay      = 56'd0;
    reg          watching            = 1'b0;
    integer      output_glitches     = 0;

    always @(negedge core_clk)
        if (watching && ((cfg_local_ip !== expected_local_ip && cfg_local_ip !== written_local_ip)
                         || cfg_local_mac !== expected_local_mac || cfg_delay !== expected_delay))
            output_glitches = output_glitches + 1;

    task write_port2_ip;
        input [31:0] data;
        begin
            written_local_ip         = expected_local_ip;
            written_local_ip[95:64]  = data;
            write_register(PORT2 + REG_LOCAL_IP, data);
            expected_local_ip[95:64] = data;
        end
    endtask

    // ========================================================================
    // Access and upset tasks
    // ========================================================================
    task access;
        input         write;
        input  [15:0] address;
        input  [31:0] data;
        output [31:0] answer;
        begin
            @(negedge reg_clk);
            while (!req_ready) @(negedge reg_clk);
            req_valid = 1'b1;
            req_write = write;
            req_addr  = address;
            req_wdata = data;
            @(negedge reg_clk);
            req_valid = 1'b0;
            while (!resp_valid) @(negedge reg_clk);
            answer = resp_rdata;
        end
    endtask

    reg [31:0] value;

    task write_register;
        input [15:0] address;
        input [31:0] data;
        begin
            access(1'b1, address, data, value);
        end
    endtask

    task read_register;
        input  [15:0] address;
        output [31:0] answer;
        begin
            access(1'b0, address, 32'd0, answer);
        end
    endtask

    // Flip one bit of one copy, a select bit or a state bit, after the
    // given number of core cycles counted from the write issue. A second
    // select bit of the same copy can be flipped with it.
    integer upset_copy;
    integer upset_bit;
    integer upset_second;
    integer upset_delay;
    reg     upset_select;
    reg     upset_armed = 1'b0;
    reg     upset_done  = 1'b0;

    task flip;
        input integer copy;
        input         in_select;
        input integer bit_index;
        begin
            case (copy)
                0 : if (in_select)
                        dut.copy[0].registers.select[bit_index] = !dut.copy[0].registers.select[bit_index];
                    else
                        dut.copy[0].registers.state[bit_index] = !dut.copy[0].registers.state[bit_index];
                1 : if (in_select)
                        dut.copy[1].registers.select[bit_index] = !dut.copy[1].registers.select[bit_index];
                    else
                        dut.copy[1].registers.state[bit_index] = !dut.copy[1].registers.state[bit_index];
                default :
                    if (in_select)
                        dut.copy[2].registers.select[bit_index] = !dut.copy[2].registers.select[bit_index];
                    else
                        dut.copy[2].registers.state[bit_index] = !dut.copy[2].registers.state[bit_index];
            endcase
        end
    endtask

    always @(negedge core_clk)
        if (upset_armed && dut.issue) begin
            upset_armed = 1'b0;
            repeat (upset_delay) @(negedge core_clk);
            flip(upset_copy, upset_select, upset_bit);
            if (upset_second >= 0)
                flip(upset_copy, 1'b1, upset_second);
            upset_done = 1'b1;
        end

    task arm_upset;
        input integer copy;
        input         in_select;
        input integer bit_index;
        input integer delay;
        begin
            upset_copy   = copy;
            upset_select = in_select;
            upset_bit    = bit_index;
            upset_second = -1;
            upset_delay  = delay;
            upset_done   = 1'b0;
            upset_armed  = 1'b1;
        end
    endtask

    task flip_crossing;
        input integer copy;
        input integer bit_index;
        begin
            case (copy)
                0 : dut.copy[0].crossing.dst_data[bit_index] = !dut.copy[0].crossing.dst_data[bit_index];
                1 : dut.copy[1].crossing.dst_data[bit_index] = !dut.copy[1].crossing.dst_data[bit_index];
                default :
                    dut.copy[2].crossing.dst_data[bit_index] = !dut.copy[2].crossing.dst_data[bit_index];
            endcase
        end
    endtask

    function copies_agree;
        input dummy;
        begin
            copies_agree = dut.copy[0].registers.state == dut.copy[1].registers.state
                           && dut.copy[0].registers.state == dut.copy[2].registers.state
                           && dut.copy[0].registers.select == dut.copy[1].registers.select
                           && dut.copy[0].registers.select == dut.copy[2].registers.select;
        end
    endfunction

    // ========================================================================
    // Sequence
    // ========================================================================
    // select bits of port 2, of two port fields and of link 5
    localparam S_PORT_2     = 2;
    localparam S_LOCAL_IP   = 4 + 4;
    localparam S_COMMAND    = 4 + 13;
    localparam S_LINK_5     = 4 + 14 + 5;

    integer i;
    integer copy;
    integer misses;
    integer disagreements;

    initial begin
        #200;
        core_arst = 1'b0;
        reg_arst  = 1'b0;
        #500;

        // plain writes of every class
        write_register(PORT2 + REG_LOCAL_IP, 32'h0A00_0002);
        expected_local_ip[95:64] = 32'h0A00_0002;
        write_register(PORT0 + REG_LOCAL_MAC_HIGH, 32'h0000_0203);
        write_register(PORT0 + REG_LOCAL_MAC_LOW, 32'h0405_0607);
        expected_local_mac[47:0] = 48'h0203_0405_0607;
        write_register(16'h0250, 32'h0000_0033);
        expected_delay[41:35] = 7'h33;
        write_register(PORT3 + REG_RETRANSMIT, 32'h0005_0011);
        write_register(PORT3 + REG_CONN_TARGET, 32'h1234_01A5);
        write_register(PORT3 + REG_CONN_WINDOWS, 32'h0040_0020);
        check(cfg_local_ip[95:64] == 32'h0A00_0002, "local IP of port 2");
        check(cfg_local_mac[47:0] == 48'h0203_0405_0607, "local MAC of port 0");
        check(cfg_delay[41:35] == 7'h33, "link 5 delay");
        check(cfg_tmr[9*26 +: 26] == {6'h11, DEFAULT_PROBE, 4'h5}, "port 3 engine configuration");
        check(cmd_data_tmr[9*72 +: 70] == {1'b1, 8'hA5, 16'h1234, 13'd0, 16'h0020, 16'h0040},
              "port 3 connection fields");
        read_register(PORT3 + REG_CONN_TARGET, value);
        check(value == 32'h1234_01A5, "connection target read back");
        read_register(PORT3 + REG_RETRANSMIT, value);
        check(value == 32'h0005_0011, "retransmit read back");
        check(copies_agree(0), "copies agree after plain writes");

        // ====================================================================
        // Upset of a select in one copy at the write cycle
        // ====================================================================
        // The port or the field select of the write is cleared in one copy:
        // the write still lands.
        watching = 1'b1;
        misses = 0;
        disagreements = 0;
        for (copy = 0; copy < 3; copy = copy + 1)
            for (i = 0; i < 2; i = i + 1) begin
                arm_upset(copy, 1'b1, i ? S_LOCAL_IP : S_PORT_2, 0);
                write_port2_ip(32'h0B00_0000 + 2 * copy + i);
                if (!upset_done || cfg_local_ip[95:64] != 32'h0B00_0000 + 2 * copy + i)
                    misses = misses + 1;
                if (!copies_agree(0))
                    disagreements = disagreements + 1;
            end
        check(misses == 0, "write lands with one select lost");
        check(disagreements == 0, "copies repaired after a lost select");

        // A wrong select in one copy at the write cycle writes nothing.
        misses = 0;
        disagreements = 0;
        for (copy = 0; copy < 3; copy = copy + 1) begin
            arm_upset(copy, 1'b1, S_LINK_5, 0);
            write_port2_ip(32'h0C00_0000 + copy);
            if (!upset_done || cfg_delay[41:35] != 7'h33)
                misses = misses + 1;
            if (!copies_agree(0))
                disagreements = disagreements + 1;
        end
        check(misses == 0, "wrong select in one copy writes nothing");
        check(disagreements == 0, "copies repaired after a wrong select");

        // A wrong command select in one copy starts no command. The port and
        // the field select are both set, which alone would start one.
        command_pulses = 0;
        for (copy = 0; copy < 3; copy = copy + 1) begin
            arm_upset(copy, 1'b1, S_PORT_2, 1);
            upset_second = S_COMMAND;
            read_register(PORT2 + REG_LOCAL_IP, value);
        end
        check(command_pulses == 0, "wrong command select starts nothing");
        read_register(PORT2 + REG_CONN_COMMAND, value);
        check(value == 32'd0, "command status untouched");

        // An upset in one copy's end of the crossing turns the address into
        // that of REMOTE_IP (address bit 2) in that copy only.
        misses = 0;
        disagreements = 0;
        for (copy = 0; copy < 3; copy = copy + 1) begin
            fork
                write_port2_ip(32'h0E00_0000 + copy);
                begin
                    @(negedge core_clk);
                    while (!dut.prepare)
                        @(negedge core_clk);
                    flip_crossing(copy, 34);
                end
            join
            if (cfg_local_ip[95:64] != 32'h0E00_0000 + copy || cfg_remote_ip[95:64] != 32'd0)
                misses = misses + 1;
            if (!copies_agree(0))
                disagreements = disagreements + 1;
        end
        check(misses == 0, "crossing upset in one copy masked");
        check(disagreements == 0, "copies agree after a crossing upset");

        // ====================================================================
        // Upset of a state bit around the write cycle
        // ====================================================================
        // Bit 0 of the port 2 local IP, from the sampling cycle to two
        // cycles after the write, in every copy.
        misses = 0;
        disagreements = 0;
        for (copy = 0; copy < 3; copy = copy + 1)
            for (i = 0; i < 4; i = i + 1) begin
                arm_upset(copy, 1'b0, 2 * 315 + 96, i);
                write_port2_ip(32'h0D00_0000 + 4 * copy + i);
                read_register(PORT2 + REG_LOCAL_IP, value);
                if (!upset_done || value != 32'h0D00_0000 + 4 * copy + i)
                    misses = misses + 1;
                if (!copies_agree(0))
                    disagreements = disagreements + 1;
            end
        check(misses == 0, "state upset near a write masked");
        check(disagreements == 0, "state upset near a write repaired");

        // the incarnation of port 2 in one copy, seen by that engine copy only
        arm_upset(1, 1'b0, 2 * 315 + 243, 3);
        read_register(PORT0 + REG_LOCAL_IP, value);
        check(copies_agree(0), "engine field repaired");

        // ====================================================================
        // Commands
        // ====================================================================
        command_pulses = 0;
        write_register(PORT2 + REG_CONN_TARGET, 32'h5555_0107);
        write_register(PORT2 + REG_CONN_COMMAND, {30'd0, CONN_OP_OPEN});
        check(command_pulses == 1, "one command pulse");
        check(split_commands == 0, "command reaches all copies together");
        read_register(PORT2 + REG_CONN_COMMAND, value);
        check(value == 32'h0000_0100, "command completed");

        // the command select lost in one copy still starts exactly one command
        arm_upset(2, 1'b1, S_COMMAND, 0);
        write_register(PORT2 + REG_CONN_COMMAND, {30'd0, CONN_OP_CLOSE});
        check(command_pulses == 2, "command with one select lost");
        check(split_commands == 0, "still no split command");
        read_register(PORT2 + REG_CONN_COMMAND, value);
        check(value == 32'h0000_0200, "second command completed");

        // an op of zero is no command
        write_register(PORT2 + REG_CONN_COMMAND, 32'd0);
        check(command_pulses == 2, "op zero ignored");

        watching = 1'b0;
        check(output_glitches == 0, "no wrong value at the voted outputs");
        check(copies_agree(0), "copies agree at the end");

        // ====================================================================
        // Resets
        // ====================================================================
        // A reset upset in one copy's synchronizer changes nothing.
        watching = 1'b1;
        for (copy = 0; copy < 3; copy = copy + 1) begin
            @(negedge core_clk);
            case (copy)
                0 : core_reset[0].sync.chain[0] = 1'b1;
                1 : core_reset[1].sync.chain[0] = 1'b1;
                default : core_reset[2].sync.chain[0] = 1'b1;
            endcase
            repeat (4) @(negedge core_clk);
        end
        watching = 1'b0;
        check(output_glitches == 0, "reset upset in one copy masked");
        check(copies_agree(0) && cmd_data_tmr[6*72 +: 70] == cmd_data_tmr[7*72 +: 70],
              "copies agree after a reset upset");

        // A core reset in mid-traffic returns every field to its reset value.
        // The write that it cuts gets no answer, so its wait is ended here.
        fork
            begin : cut_write
                write_register(PORT2 + REG_FLUSH_CYCLES, 32'd77);
            end
            begin
                @(negedge core_clk);
                while (!dut.prepare)
                    @(negedge core_clk);
                core_arst = 1'b1;
                repeat (3) @(negedge core_clk);
                core_arst = 1'b0;
                repeat (100) @(negedge core_clk);
                disable cut_write;
            end
        join
        for (i = 0; i < 4; i = i + 1)
            check(cfg_flush_cycles[16*i +: 16] == DEFAULT_FLUSH, "flush cycles reset");
        check(cfg_local_ip == 128'd0 && cfg_local_mac == 192'd0 && cfg_delay == 56'd0,
              "addresses and delays reset");
        check(cmd_data_tmr[0 +: 70] == 70'd0 && cmd_data_tmr[11*72 +: 70] == 70'd0,
              "connection fields reset in every copy");
        check(cfg_tmr[0 +: 26] == {DEFAULT_RETX_SWEEPS, DEFAULT_PROBE, DEFAULT_MAX_RETRY}
              && cfg_tmr[11*26 +: 26] == {DEFAULT_RETX_SWEEPS, DEFAULT_PROBE, DEFAULT_MAX_RETRY},
              "engine configuration reset in every copy");
        check(copies_agree(0), "copies agree after the reset");

        // An access in the first cycle after the reset ends.
        @(negedge core_clk);
        while (dut.core_rst)
            @(negedge core_clk);
        write_register(PORT3 + REG_UDP_PORTS, 32'h1111_2222);
        read_register(PORT3 + REG_UDP_PORTS, value);
        check(value == 32'h1111_2222, "write right after the reset");
        read_register(PORT3 + REG_RETRANSMIT, value);
        check(value == {12'd0, DEFAULT_MAX_RETRY, 10'd0, DEFAULT_RETX_SWEEPS}, "retransmit reset value read");
        read_register(PORT2 + REG_CONN_COMMAND, value);
        check(value == 32'd0, "command status reset");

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
