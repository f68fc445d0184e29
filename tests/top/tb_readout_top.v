// ============================================================================
// tb_readout_top.v  Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_readout_top #(
    parameter integer SDRAM_PAGES       = 1024,
    parameter integer PRESENT_WINDOWS   = 50,
    parameter integer LINK_FILE_DEPTH   = 65536,
    parameter integer EXPECTED_DEPTH    = 262144,
    parameter integer OPEN_DEPTH        = 4096
) ();

    `include "register_map.vh"

    // ========================================================================
    // Board clocks
    // ========================================================================

    // oscillator 25 MHz at +40 ppm, forwarded front-end clock 200 MHz at -60 ppm
    localparam real OSC_HALF_NS = 20.0 * (1.0 + 40.0e-6);
    localparam real FWD_HALF_NS = 2.5 * (1.0 - 60.0e-6);

    reg osc_25m;
    reg fe_clk_p;
    reg traffic_on;

    initial begin
        osc_25m = 1'b0;
        #(3.1);
        forever #(OSC_HALF_NS) osc_25m = !osc_25m;
    end

    // The oscillator is gated while low, so the PLLs see it stop and start
    // without a runt pulse.
    reg  osc_running;
    reg  osc_gate;
    wire osc_pin = osc_25m & osc_gate;

    initial begin
        osc_running = 1'b1;
        osc_gate    = 1'b1;
    end

    always @(negedge osc_25m)
        osc_gate <= osc_running;

    initial begin
        fe_clk_p = 1'b0;
        #(1.7);
        forever #(FWD_HALF_NS) fe_clk_p = !fe_clk_p;
    end

    // The senders see the forwarded clock only once traffic starts, and the
    // gate opens while the clock is low so no edge is cut.
    reg sender_gate;

    initial sender_gate = 1'b0;

    always @(negedge fe_clk_p)
        sender_gate <= traffic_on;

    wire sender_clk = fe_clk_p & sender_gate;

    // ========================================================================
    // Pins
    // ========================================================================
    wire [3:0]  rgmii_txc;
    wire [3:0]  rgmii_tx_ctl;
    wire [15:0] rgmii_txd;
    wire [3:0]  phy_rxc;
    wire [3:0]  rgmii_rxc;
    wire [3:0]  rgmii_rx_ctl;
    wire [15:0] rgmii_rxd;
    wire        mdc;
    wire        mdio;
    wire        phy_rst_n;
    wire [7:0]  fe_link_p;
    wire        spi_sck;
    wire        spi_cs_n;
    wire        spi_mosi;
    wire        spi_miso;
    wire        wdog_reload_n;
    wire [3:0]  led;

    wire        sdram0_clk, sdram0_cke, sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n;
    wire [1:0]  sdram0_ba;
    wire [12:0] sdram0_a;
    wire [4:0]  sdram0_dqm;
    wire [31:0] sdram0_dq;
    wire [7:0]  sdram0_cb;
    wire        sdram1_clk, sdram1_cke, sdram1_cs_n, sdram1_ras_n, sdram1_cas_n, sdram1_we_n;
    wire [1:0]  sdram1_ba;
    wire [12:0] sdram1_a;
    wire [4:0]  sdram1_dqm;
    wire [31:0] sdram1_dq;
    wire [7:0]  sdram1_cb;

    // board pull-up on the shared management line
    pullup (mdio);

    // a stopped RXC holds its last level at the pin
    reg [3:0] rxc_running;

    initial rxc_running = 4'b1111;

    assign rgmii_rxc = phy_rxc & rxc_running;

    // RGMII pads and traces, which the RTL leaves to the inferred buffers
    wire [3:0]  device_rxc;
    wire [3:0]  device_rx_ctl;
    wire [15:0] device_rxd;
    wire [3:0]  phy_txc;
    wire [3:0]  phy_tx_ctl;
    wire [15:0] phy_txd;

    // TXC and the data change at different times, so each has its own path
    io_delay #(
        .WIDTH (4),
        .PATH  ("rgmii_out")
    ) txc_path (
        .in  (rgmii_txc),
        .out (phy_txc)
    );

    io_delay #(
        .WIDTH (20),
        .PATH  ("rgmii_out")
    ) tx_data_path (
        .in  ({rgmii_tx_ctl, rgmii_txd}),
        .out ({phy_tx_ctl, phy_txd})
    );

    // ========================================================================
    // Device under test
    // ========================================================================
    readout_top #(
        .CLOCK_PRESENT_WINDOWS (PRESENT_WINDOWS)
    ) dut (
        .osc_25m       (osc_pin),
        .rgmii_txc     (rgmii_txc),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .rgmii_txd     (rgmii_txd),
        .rgmii_rxc     (device_rxc),
        .rgmii_rx_ctl  (device_rx_ctl),
        .rgmii_rxd     (device_rxd),
        .mdc           (mdc),
        .mdio          (mdio),
        .phy_rst_n     (phy_rst_n),
        .fe_clk_p      (fe_clk_p),
        .fe_link_p     (fe_link_p),
        .sdram0_clk    (sdram0_clk),
        .sdram0_cke    (sdram0_cke),
        .sdram0_cs_n   (sdram0_cs_n),
        .sdram0_ras_n  (sdram0_ras_n),
        .sdram0_cas_n  (sdram0_cas_n),
        .sdram0_we_n   (sdram0_we_n),
        .sdram0_ba     (sdram0_ba),
        .sdram0_a      (sdram0_a),
        .sdram0_dqm    (sdram0_dqm),
        .sdram0_dq     (sdram0_dq),
        .sdram0_cb     (sdram0_cb),
        .sdram1_clk    (sdram1_clk),
        .sdram1_cke    (sdram1_cke),
        .sdram1_cs_n   (sdram1_cs_n),
        .sdram1_ras_n  (sdram1_ras_n),
        .sdram1_cas_n  (sdram1_cas_n),
        .sdram1_we_n   (sdram1_we_n),
        .sdram1_ba     (sdram1_ba),
        .sdram1_a      (sdram1_a),
        .sdram1_dqm    (sdram1_dqm),
        .sdram1_dq     (sdram1_dq),
        .sdram1_cb     (sdram1_cb),
        .spi_sck       (spi_sck),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .wdog_reload_n (wdog_reload_n),
        .led           (led)
    );

    // ========================================================================
    // Front-end senders
    // ========================================================================
    fe_sender #(.SKEW( 0.00), .HEX_FILE("link0.hex"), .FILE_DEPTH(LINK_FILE_DEPTH), .START_BITS(0))
        sender0 (.fwd_clk(sender_clk), .link_data(fe_link_p[0]));
    fe_sender #(.SKEW( 0.12), .HEX_FILE("link1.hex"), .FILE_DEPTH(LINK_FILE_DEPTH), .START_BITS(3))
        sender1 (.fwd_clk(sender_clk), .link_data(fe_link_p[1]));
    fe_sender #(.SKEW(-0.15), .HEX_FILE("link2.hex"), .FILE_DEPTH(LINK_FILE_DEPTH), .START_BITS(7))
        sender2 (.fwd_clk(sender_clk), .link_data(fe_link_p[2]));
    fe_sender #(.SKEW( 0.25), .HEX_FILE("link3.hex"), .FILE_DEPTH(LINK_FILE_DEPTH), .START_BITS(1))
        sender3 (.fwd_clk(sender_clk), .link_data(fe_link_p[3]));
    fe_sender #(.SKEW(-0.25), .HEX_FILE("link4.hex"), .FILE_DEPTH(LINK_FILE_DEPTH), .START_BITS(5))
        sender4 (.fwd_clk(sender_clk), .link_data(fe_link_p[4]));
    fe_sender #(.SKEW( 0.05), .HEX_FILE("link5.hex"), .FILE_DEPTH(LINK_FILE_DEPTH), .START_BITS(9))
        sender5 (.fwd_clk(sender_clk), .link_data(fe_link_p[5]));
    fe_sender #(.SKEW(-0.08), .HEX_FILE("link6.hex"), .FILE_DEPTH(LINK_FILE_DEPTH), .START_BITS(2))
        sender6 (.fwd_clk(sender_clk), .link_data(fe_link_p[6]));
    fe_sender #(.SKEW( 0.20), .HEX_FILE("link7.hex"), .FILE_DEPTH(LINK_FILE_DEPTH), .START_BITS(6))
        sender7 (.fwd_clk(sender_clk), .link_data(fe_link_p[7]));

    wire [7:0] link_idle = {
        sender7.queue_read == sender7.queue_write, sender6.queue_read == sender6.queue_write,
        sender5.queue_read == sender5.queue_write, sender4.queue_read == sender4.queue_write,
        sender3.queue_read == sender3.queue_write, sender2.queue_read == sender2.queue_write,
        sender1.queue_read == sender1.queue_write, sender0.queue_read == sender0.queue_write};

    // ========================================================================
    // PHYs and far-end peers
    // ========================================================================
    // RXC drift and phase per port, against the oscillator's own offset
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : side
            wire       peer_rx_clk;
            wire       peer_rx_valid;
            wire [7:0] peer_rx_byte;
            wire       peer_rx_end;
            wire       peer_rx_fcs_ok;
            wire       peer_rx_preamble_ok;
            wire       peer_rx_error;
            wire       peer_tx_clk;
            wire       peer_tx_valid;
            wire       peer_tx_ready;
            wire [7:0] peer_tx_byte;
            wire       peer_tx_last;
            wire       peer_tx_bad_fcs;

            io_delay #(
                .PATH ("rxc_in")
            ) rxc_path (
                .in  (rgmii_rxc[p]),
                .out (device_rxc[p])
            );

            io_window #(
                .WIDTH (5),
                .PATH  ("rgmii_rx")
            ) rx_data_path (
                .in  ({rgmii_rx_ctl[p], rgmii_rxd[4*p +: 4]}),
                .out ({device_rx_ctl[p], device_rxd[4*p +: 4]})
            );

            rgmii_phy #(
                .RX_PERIOD_NS (8.0),
                .RX_PPM       ((p == 0) ? 250 : (p == 1) ? -180 : (p == 2) ? 320 : -90),
                .RX_PHASE_NS  (0.7 + 1.9 * p)
            ) phy (
                .rgmii_txc           (phy_txc[p]),
                .rgmii_tx_ctl        (phy_tx_ctl[p]),
                .rgmii_txd           (phy_txd[4*p +: 4]),
                .rgmii_rxc           (phy_rxc[p]),
                .rgmii_rx_ctl        (rgmii_rx_ctl[p]),
                .rgmii_rxd           (rgmii_rxd[4*p +: 4]),
                .peer_rx_clk         (peer_rx_clk),
                .peer_rx_valid       (peer_rx_valid),
                .peer_rx_byte        (peer_rx_byte),
                .peer_rx_end         (peer_rx_end),
                .peer_rx_fcs_ok      (peer_rx_fcs_ok),
                .peer_rx_preamble_ok (peer_rx_preamble_ok),
                .peer_rx_error       (peer_rx_error),
                .peer_rx_length      (),
                .peer_rx_gap         (),
                .peer_tx_clk         (peer_tx_clk),
                .peer_tx_valid       (peer_tx_valid),
                .peer_tx_ready       (peer_tx_ready),
                .peer_tx_byte        (peer_tx_byte),
                .peer_tx_last        (peer_tx_last),
                .peer_tx_bad_fcs     (peer_tx_bad_fcs)
            );

            far_end_peer #(
                .PORT         (p),
                .ENDPOINT_MAC (48'h02_52_54_00_01_00 + p),
                .PEER_MAC     (48'h02_43_52_00_02_00 + p),
                .ENDPOINT_IP  (32'h0A_00_10_01 + (p << 8)),
                .PEER_IP      (32'h0A_00_10_80 + (p << 8)),
                .ENDPOINT_UDP (16'd47000 + p),
                .PEER_UDP     (16'd48000 + p),
                .SEED         (11 + p)
            ) peer (
                .rx_clk         (peer_rx_clk),
                .rx_valid       (peer_rx_valid),
                .rx_byte        (peer_rx_byte),
                .rx_end         (peer_rx_end),
                .rx_fcs_ok      (peer_rx_fcs_ok),
                .rx_preamble_ok (peer_rx_preamble_ok),
                .rx_error       (peer_rx_error),
                .tx_clk         (peer_tx_clk),
                .tx_valid       (peer_tx_valid),
                .tx_ready       (peer_tx_ready),
                .tx_byte        (peer_tx_byte),
                .tx_last        (peer_tx_last),
                .tx_bad_fcs     (peer_tx_bad_fcs)
            );
        end
    endgenerate

    // ========================================================================
    // SDRAM and SPI
    // ========================================================================
    // The SDRAM keeps its full 200 us power-up wait, which runs while the
    // ports are configured over SPI.
    sdram_model #(
        .PAGES (SDRAM_PAGES)
    ) memory0 (
        .clk   (sdram0_clk),
        .cke   (sdram0_cke),
        .cs_n  (sdram0_cs_n),
        .ras_n (sdram0_ras_n),
        .cas_n (sdram0_cas_n),
        .we_n  (sdram0_we_n),
        .ba    (sdram0_ba),
        .a     (sdram0_a),
        .dqm   (sdram0_dqm),
        .dq    (sdram0_dq),
        .cb    (sdram0_cb)
    );

    sdram_model #(
        .PAGES (SDRAM_PAGES)
    ) memory1 (
        .clk   (sdram1_clk),
        .cke   (sdram1_cke),
        .cs_n  (sdram1_cs_n),
        .ras_n (sdram1_ras_n),
        .cas_n (sdram1_cas_n),
        .we_n  (sdram1_we_n),
        .ba    (sdram1_ba),
        .a     (sdram1_a),
        .dqm   (sdram1_dqm),
        .dq    (sdram1_dq),
        .cb    (sdram1_cb)
    );

    spi_master #(
        .HALF_PERIOD (50.0)
    ) crate (
        .sck  (spi_sck),
        .cs_n (spi_cs_n),
        .mosi (spi_mosi),
        .miso (spi_miso)
    );

    // ========================================================================
    // Checks and summary
    // ========================================================================
    integer passed;
    integer failed;

    initial begin
        passed = 0;
        failed = 0;
    end

    task check;
        input            condition;
        input [8*64-1:0] text;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", text, $time);
            end
        end
    endtask

    // progress for runs that end at the wall-clock limit
    initial
        forever begin
            #(50000.0);
            $display("%0t running", $time);
            $fflush;
        end

    // ========================================================================
    // Engine event trace, one file per port
    // ========================================================================
    reg [63:0] cycle;
    reg        trace_on;

    initial begin
        cycle    = 64'd0;
        trace_on = 1'b0;
    end

    always @(posedge dut.core_clk)
        cycle <= cycle + 64'd1;

    generate
        for (p = 0; p < 4; p = p + 1) begin : trace
            integer    handle;
            reg [71:0] command_queue [0:15];
            integer    command_head;
            integer    command_tail;
            reg [20:0] new_queue [0:63];
            integer    new_head;
            integer    new_tail;
            reg [2:0]  reason_queue [0:63];
            integer    reason_head;
            integer    reason_tail;
            reg [25:0] configuration;
            reg        port_down;
            reg        core_reset;
            reg [71:0] command;
            reg [20:0] packet;
            reg [2:0]  reason;

            wire [25:0] engine_cfg = dut.port[p].engine.cfg_tmr[25:0];
            wire        engine_down = dut.port[p].engine.port_down_tmr[0] & dut.port[p].engine.port_down_tmr[1] |
                                      dut.port[p].engine.port_down_tmr[1] & dut.port[p].engine.port_down_tmr[2] |
                                      dut.port[p].engine.port_down_tmr[0] & dut.port[p].engine.port_down_tmr[2];
            wire [2:0]  command_valid = dut.port[p].engine.cmd_valid_tmr;
            wire [2:0]  command_done  = dut.port[p].engine.cmd_done_tmr;
            wire [1:0]  command_result = dut.port[p].engine.cmd_result_tmr[1:0];
            wire [15:0] events = dut.port[p].engine.ev_counts;

            initial begin
                handle       = 0;
                command_head = 0;
                command_tail = 0;
                new_head     = 0;
                new_tail     = 0;
                reason_head  = 0;
                reason_tail  = 0;
                configuration = 26'h3FFFFFF;
                port_down    = 1'b0;
                core_reset   = 1'b0;
            end

            task open_trace;
                begin
                    case (p)
                        0: handle = $fopen("trace_port0.txt", "w");
                        1: handle = $fopen("trace_port1.txt", "w");
                        2: handle = $fopen("trace_port2.txt", "w");
                        default: handle = $fopen("trace_port3.txt", "w");
                    endcase
                    $fdisplay(handle, "# engine trace of port %0d", p);
                end
            endtask

            // drop reasons follow the engine event strobes
            function [8*8-1:0] reason_name;
                input [2:0] code;
                case (code)
                    3'd1:    reason_name = "closed";
                    3'd2:    reason_name = "quota";
                    3'd3:    reason_name = "noslot";
                    default: reason_name = "parity";
                endcase
            endfunction

            function [8*8-1:0] control_name;
                input [1:0] code;
                case (code)
                    2'd1:    control_name = "ACK";
                    2'd2:    control_name = "CREDIT";
                    2'd3:    control_name = "NAK";
                    default: control_name = "UNKNOWN";
                endcase
            endfunction

            function [8*8-1:0] result_name;
                input [1:0] code;
                case (code)
                    2'd0:    result_name = "OK";
                    2'd1:    result_name = "REJECT";
                    2'd2:    result_name = "BUSY";
                    default: result_name = "ERROR";
                endcase
            endfunction

            always @(posedge dut.core_clk) if (trace_on && handle != 0) begin
                // core reset and configuration
                if (dut.core_rst && !core_reset)
                    $fdisplay(handle, "RESET t=%0d port=%0d", cycle, p);
                core_reset = dut.core_rst;

                if (engine_cfg != configuration && !core_reset) begin
                    configuration = engine_cfg;
                    $fdisplay(handle, "CFG t=%0d port=%0d timeout=%0d probe=%0d retry=%0d",
                              cycle, p, configuration[25:20], configuration[19:4], configuration[3:0]);
                end

                if (engine_down != port_down && !core_reset) begin
                    port_down = engine_down;
                    $fdisplay(handle, "PORT t=%0d port=%0d state=%0s", cycle, p, port_down ? "DOWN" : "UP");
                end

                // commands, answered by a per-copy done pulse
                if (command_valid[0]) begin
                    command_queue[command_tail % 16] = dut.port[p].engine.cmd_data_tmr[71:0];
                    command_tail = command_tail + 1;
                end
                if (command_done[0]) begin
                    if (command_head == command_tail)
                        $fdisplay(handle, "# command done with no command pending t=%0d", cycle);
                    else begin
                        command = command_queue[command_head % 16];
                        command_head = command_head + 1;
                        if (command[71:70] == 2'd1)
                            $fdisplay(handle, "CMD t=%0d port=%0d op=OPEN conn=%0d inc=%0d ordered=%0d quota=%0d reqwin=%0d datawin=%0d -> %0s",
                                      cycle, p, command[68:61], command[60:45], command[69], command[44:32],
                                      command[31:16], command[15:0], result_name(command_result));
                        else
                            $fdisplay(handle, "CMD t=%0d port=%0d op=CLOSE conn=%0d -> %0s",
                                      cycle, p, command[68:61], result_name(command_result));
                    end
                end

                // new packets, answered in order
                if (dut.port[p].engine.new_valid && dut.port[p].engine.new_ready) begin
                    new_queue[new_tail % 64] = {dut.port[p].engine.new_parity, dut.port[p].engine.new_conn,
                                                dut.port[p].engine.new_class, dut.port[p].engine.new_length};
                    new_tail = new_tail + 1;
                end
                if (events[1] || events[2] || events[3] || events[4]) begin
                    reason_queue[reason_tail % 64] = events[1] ? 3'd1 : events[2] ? 3'd2 : events[3] ? 3'd3 : 3'd4;
                    reason_tail = reason_tail + 1;
                end
                if (dut.port[p].engine.resp_valid) begin
                    if (new_head == new_tail)
                        $fdisplay(handle, "# response with no packet pending t=%0d", cycle);
                    else begin
                        packet   = new_queue[new_head % 64];
                        new_head = new_head + 1;
                        if (dut.port[p].engine.resp_accept)
                            $fdisplay(handle, "NEW t=%0d port=%0d conn=%0d class=%0d len=%0d parity=%0d -> ACCEPT slot=%0d seq=%0d order=%0d inc=%0d",
                                      cycle, p, packet[19:12], packet[11], packet[10:0], packet[20],
                                      dut.port[p].engine.resp_slot, dut.port[p].engine.resp_seq,
                                      dut.port[p].engine.resp_order, dut.port[p].engine.resp_incarnation);
                        else if (reason_head == reason_tail)
                            $fdisplay(handle, "NEW t=%0d port=%0d conn=%0d class=%0d len=%0d parity=%0d -> DROP reason=unknown",
                                      cycle, p, packet[19:12], packet[11], packet[10:0], packet[20]);
                        else begin
                            reason      = reason_queue[reason_head % 64];
                            reason_head = reason_head + 1;
                            $fdisplay(handle, "NEW t=%0d port=%0d conn=%0d class=%0d len=%0d parity=%0d -> DROP reason=%0s",
                                      cycle, p, packet[19:12], packet[11], packet[10:0], packet[20], reason_name(reason));
                        end
                    end
                end

                // control records as the engine takes them
                if (dut.port[p].engine.ctrl_valid && dut.port[p].engine.ctrl_ready)
                    $fdisplay(handle, "CTRL t=%0d port=%0d type=%0s class=%0d conn=%0d value=%0d inc=%0d parity=%0d",
                              cycle, p, control_name(dut.port[p].engine.ctrl_type), dut.port[p].engine.ctrl_class,
                              dut.port[p].engine.ctrl_conn, dut.port[p].engine.ctrl_value,
                              dut.port[p].engine.ctrl_incarnation, dut.port[p].engine.ctrl_parity);

                if (dut.port[p].engine.done_valid)
                    $fdisplay(handle, "DONE t=%0d port=%0d slot=%0d", cycle, p, dut.port[p].engine.done_slot);

                if (dut.port[p].engine.rd_error_valid)
                    $fdisplay(handle, "RDERR t=%0d port=%0d slot=%0d", cycle, p, dut.port[p].engine.rd_error_slot);

                // decisions
                if (dut.port[p].engine.rel_valid && dut.port[p].engine.rel_ready)
                    $fdisplay(handle, "REL t=%0d port=%0d slot=%0d conn=%0d class=%0d seq=%0d retx=%0d",
                              cycle, p, dut.port[p].engine.rel_slot, dut.port[p].engine.rel_conn,
                              dut.port[p].engine.rel_class, dut.port[p].engine.rel_seq,
                              dut.port[p].engine.rel_retransmit);

                if (dut.port[p].engine.probe_valid && dut.port[p].engine.probe_ready)
                    $fdisplay(handle, "PROBE t=%0d port=%0d conn=%0d inc=%0d",
                              cycle, p, dut.port[p].engine.probe_conn, dut.port[p].engine.probe_incarnation);
            end
        end
    endgenerate

    // connections reset by an SDRAM read error, for the crate controller to reopen
    integer read_error_port [0:63];
    integer read_error_conn [0:63];
    integer read_errors;

    initial read_errors = 0;

    generate
        for (p = 0; p < 4; p = p + 1) begin : owner
            reg [7:0]  slot_conn [0:4095];
            reg [7:0]  offered [0:63];
            integer    offered_head;
            integer    offered_tail;

            initial begin
                offered_head = 0;
                offered_tail = 0;
            end

            always @(posedge dut.core_clk) begin
                if (dut.port[p].engine.new_valid && dut.port[p].engine.new_ready) begin
                    offered[offered_tail % 64] = dut.port[p].engine.new_conn;
                    offered_tail = offered_tail + 1;
                end
                if (dut.port[p].engine.resp_valid && offered_head != offered_tail) begin
                    if (dut.port[p].engine.resp_accept)
                        slot_conn[dut.port[p].engine.resp_slot] = offered[offered_head % 64];
                    offered_head = offered_head + 1;
                end
                if (dut.port[p].engine.rd_error_valid && read_errors < 64) begin
                    read_error_port[read_errors] = p;
                    read_error_conn[read_errors] = slot_conn[dut.port[p].engine.rd_error_slot];
                    read_errors = read_errors + 1;
                end
                if (dut.core_rst)
                    offered_head = offered_tail;
            end
        end
    endgenerate

    // ========================================================================
    // Unknown values on control outputs after reset
    // ========================================================================
    reg     x_watch;
    integer x_events;

    initial begin
        x_watch  = 1'b0;
        x_events = 0;
    end

    wire [63:0] watched = {
        rgmii_tx_ctl, rgmii_txd, mdc, phy_rst_n, spi_miso, wdog_reload_n, led,
        sdram0_cke, sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n, sdram0_dqm,
        sdram1_cke, sdram1_cs_n, sdram1_ras_n, sdram1_cas_n, sdram1_we_n, sdram1_dqm,
        dut.port[0].engine.rel_valid, dut.port[1].engine.rel_valid,
        dut.port[2].engine.rel_valid, dut.port[3].engine.rel_valid,
        dut.port[0].engine.new_ready, dut.port[1].engine.new_ready,
        dut.port[2].engine.new_ready, dut.port[3].engine.new_ready,
        dut.port[0].engine.resp_valid, dut.port[1].engine.resp_valid,
        dut.port[2].engine.resp_valid, dut.port[3].engine.resp_valid};

    always @(posedge dut.core_clk)
        if (x_watch && ^watched === 1'bx) begin
            x_events = x_events + 1;
            if (x_events <= 5)
                $display("%0t unknown value on a control output: %b", $time, watched);
        end

    // ========================================================================
    // Expected payload per port
    // ========================================================================
    reg [31:0] expected_words [0:EXPECTED_DEPTH-1];
    integer    expected_bytes [0:3];
    integer    expected_frames [0:3];

    task read_expected;
        integer index;
        integer port;
        integer length;
        begin
            for (index = 0; index < EXPECTED_DEPTH; index = index + 1)
                expected_words[index] = 32'hFFFFFFFF;
            for (port = 0; port < 4; port = port + 1) begin
                expected_bytes[port]  = 0;
                expected_frames[port] = 0;
            end
            $readmemh("expected.hex", expected_words);
            index = 0;
            while (index < EXPECTED_DEPTH && expected_words[index] != 32'hFFFFFFFF) begin
                port   = expected_words[index][27:26];
                length = expected_words[index][15:0];
                expected_bytes[port]  = expected_bytes[port] + length;
                expected_frames[port] = expected_frames[port] + 1;
                index = index + 1 + (length + 3) / 4;
            end
            check(index < EXPECTED_DEPTH, "expected.hex ends with its end word");
        end
    endtask

    // ========================================================================
    // Register access
    // ========================================================================
    reg [31:0] read_data;

    task write_register;
        input [15:0] address;
        input [31:0] data;
        crate.write(address, data);
    endtask

    task read_register;
        input  [15:0] address;
        output [31:0] data;
        crate.read(address, data);
    endtask

    function [15:0] port_register;
        input integer port;
        input [15:0]  offset;
        port_register = REG_PORT_BASE + REG_PORT_STRIDE * port + offset;
    endfunction

    task configure_port;
        input integer port;
        input integer timeout_sweeps;
        input integer probe_interval;
        begin
            write_register(port_register(port, REG_LOCAL_MAC_HIGH),  32'h0000_0252);
            write_register(port_register(port, REG_LOCAL_MAC_LOW),   32'h5400_0100 + port);
            write_register(port_register(port, REG_REMOTE_MAC_HIGH), 32'h0000_0243);
            write_register(port_register(port, REG_REMOTE_MAC_LOW),  32'h5200_0200 + port);
            write_register(port_register(port, REG_LOCAL_IP),        32'h0A00_1001 + (port << 8));
            write_register(port_register(port, REG_REMOTE_IP),       32'h0A00_1080 + (port << 8));
            write_register(port_register(port, REG_UDP_PORTS),       {16'd48000 + port[15:0], 16'd47000 + port[15:0]});
            write_register(port_register(port, REG_RETRANSMIT),      {12'd0, 4'd7, 10'd0, timeout_sweeps[5:0]});
            write_register(port_register(port, REG_PROBE_INTERVAL),  probe_interval);
            read_register(port_register(port, REG_UDP_PORTS), read_data);
            check(read_data == {16'd48000 + port[15:0], 16'd47000 + port[15:0]}, "UDP_PORTS reads back");
        end
    endtask

    task peer_expect;
        input integer port;
        input integer conn;
        input integer incarnation;
        input integer ordered;
        case (port)
            0: side[0].peer.expect_connection(conn, incarnation, ordered);
            1: side[1].peer.expect_connection(conn, incarnation, ordered);
            2: side[2].peer.expect_connection(conn, incarnation, ordered);
            default: side[3].peer.expect_connection(conn, incarnation, ordered);
        endcase
    endtask

    reg [47:0] open_writes [0:OPEN_DEPTH-1];
    integer    opens;

    task open_connections;
        integer index;
        integer port;
        integer polls;
        reg [15:0] address;
        reg [31:0] data;
        begin
            for (index = 0; index < OPEN_DEPTH; index = index + 1)
                open_writes[index] = 48'hFFFFFFFFFFFF;
            $readmemh("open.hex", open_writes);
            index = 0;
            opens = 0;
            while (index < OPEN_DEPTH && open_writes[index] != 48'hFFFFFFFFFFFF) begin
                address = open_writes[index][47:32];
                data    = open_writes[index][31:0];
                port    = (address - REG_PORT_BASE) / REG_PORT_STRIDE;
                if ((address & 16'h03FF) == REG_CONN_TARGET)
                    peer_expect(port, data[7:0], data[31:16], data[8]);
                write_register(address, data);
                if ((address & 16'h03FF) == REG_CONN_COMMAND) begin
                    polls = 0;
                    read_register(address, read_data);
                    while (read_data[4] && polls < 50) begin
                        polls = polls + 1;
                        read_register(address, read_data);
                    end
                    check(!read_data[4] && read_data[1:0] == 2'd0, "connection open completes with result ok");
                    opens = opens + 1;
                end
                index = index + 1;
            end
        end
    endtask

    // ========================================================================
    // Scenario
    // ========================================================================
    integer timeout_us;
    integer data_loss;
    integer control_loss;
    integer credit_window;
    integer ack_every;
    integer credit_every;
    integer credit_period_us;
    integer retransmit_sweeps;
    integer probe_interval;
    integer stop_port;
    integer stop_at_us;
    integer stop_us;
    integer starve_port;
    integer starve_conn;
    integer starve_at_us;
    integer starve_us;
    integer stall_at_us;
    integer stall_us;
    integer mute_at_us;
    integer mute_us;
    real    start_ns;
    real    locked_ns;
    real    inputs_done_ns;
    reg     timed_out;
    reg     reset_lossy;
    reg     reset_done;

    initial begin
        reset_lossy       = 1'b0;
        reset_done        = 1'b1;
        timeout_us        = 3000;
        data_loss         = 0;
        control_loss      = 0;
        credit_window     = 8;
        ack_every         = 1;
        credit_every      = 1;
        credit_period_us  = 20;
        retransmit_sweeps = 2;
        probe_interval    = 24;
        stop_port         = -1;
        stop_at_us        = 0;
        stop_us           = 0;
        starve_port       = -1;
        starve_conn       = -1;
        starve_at_us      = 0;
        starve_us         = 0;
        stall_at_us       = 0;
        stall_us          = 0;
        mute_at_us        = 0;
        mute_us           = 0;
        if ($value$plusargs("timeout_us=%d", timeout_us)) ;
        if ($value$plusargs("data_loss=%d", data_loss)) ;
        if ($value$plusargs("control_loss=%d", control_loss)) ;
        if ($value$plusargs("credit_window=%d", credit_window)) ;
        if ($value$plusargs("ack_every=%d", ack_every)) ;
        if ($value$plusargs("credit_every=%d", credit_every)) ;
        if ($value$plusargs("credit_period_us=%d", credit_period_us)) ;
        if ($value$plusargs("retransmit_sweeps=%d", retransmit_sweeps)) ;
        if ($value$plusargs("probe_interval=%d", probe_interval)) ;
        if ($value$plusargs("stop_port=%d", stop_port)) ;
        if ($value$plusargs("stop_at_us=%d", stop_at_us)) ;
        if ($value$plusargs("stop_us=%d", stop_us)) ;
        if ($value$plusargs("starve_port=%d", starve_port)) ;
        if ($value$plusargs("starve_conn=%d", starve_conn)) ;
        if ($value$plusargs("starve_at_us=%d", starve_at_us)) ;
        if ($value$plusargs("starve_us=%d", starve_us)) ;
        if ($value$plusargs("stall_at_us=%d", stall_at_us)) ;
        if ($value$plusargs("stall_us=%d", stall_us)) ;
        if ($value$plusargs("mute_at_us=%d", mute_at_us)) ;
        if ($value$plusargs("mute_us=%d", mute_us)) ;
    end

    // peer settings, the same on every port
    task set_peers;
        begin
            side[0].peer.data_loss_permille = data_loss;
            side[1].peer.data_loss_permille = data_loss;
            side[2].peer.data_loss_permille = data_loss;
            side[3].peer.data_loss_permille = data_loss;
            side[0].peer.control_loss_permille = control_loss;
            side[1].peer.control_loss_permille = control_loss;
            side[2].peer.control_loss_permille = control_loss;
            side[3].peer.control_loss_permille = control_loss;
            side[0].peer.credit_window = credit_window;
            side[1].peer.credit_window = credit_window;
            side[2].peer.credit_window = credit_window;
            side[3].peer.credit_window = credit_window;
            side[0].peer.ack_every = ack_every;
            side[1].peer.ack_every = ack_every;
            side[2].peer.ack_every = ack_every;
            side[3].peer.ack_every = ack_every;
            side[0].peer.credit_every = credit_every;
            side[1].peer.credit_every = credit_every;
            side[2].peer.credit_every = credit_every;
            side[3].peer.credit_every = credit_every;
            side[0].peer.credit_period_ns = credit_period_us * 1000.0;
            side[1].peer.credit_period_ns = credit_period_us * 1000.0;
            side[2].peer.credit_period_ns = credit_period_us * 1000.0;
            side[3].peer.credit_period_ns = credit_period_us * 1000.0;
        end
    endtask

    task open_logs;
        begin
            side[0].peer.open_log("delivery_port0.txt");
            side[1].peer.open_log("delivery_port1.txt");
            side[2].peer.open_log("delivery_port2.txt");
            side[3].peer.open_log("delivery_port3.txt");
        end
    endtask

    function integer peer_bytes;
        input integer port;
        case (port)
            0: peer_bytes = side[0].peer.delivered_bytes;
            1: peer_bytes = side[1].peer.delivered_bytes;
            2: peer_bytes = side[2].peer.delivered_bytes;
            default: peer_bytes = side[3].peer.delivered_bytes;
        endcase
    endfunction

    function peer_quiet;
        input integer port;
        case (port)
            0: peer_quiet = side[0].peer.record_head == side[0].peer.record_tail && !side[0].peer.sending;
            1: peer_quiet = side[1].peer.record_head == side[1].peer.record_tail && !side[1].peer.sending;
            2: peer_quiet = side[2].peer.record_head == side[2].peer.record_tail && !side[2].peer.sending;
            default: peer_quiet = side[3].peer.record_head == side[3].peer.record_tail && !side[3].peer.sending;
        endcase
    endfunction

    function all_delivered;
        input dummy;
        integer port;
        begin
            all_delivered = 1'b1;
            for (port = 0; port < 4; port = port + 1)
                if (peer_bytes(port) < expected_bytes[port] || !peer_quiet(port))
                    all_delivered = 1'b0;
        end
    endfunction

    // After a reset that may lose frames, the run ends once the front end has
    // sent everything, the scenario has ended and no port has delivered for
    // 400 us.
    function real last_delivery;
        input integer port;
        case (port)
            0: last_delivery = side[0].peer.last_delivery_ns;
            1: last_delivery = side[1].peer.last_delivery_ns;
            2: last_delivery = side[2].peer.last_delivery_ns;
            default: last_delivery = side[3].peer.last_delivery_ns;
        endcase
    endfunction

    function all_settled;
        input dummy;
        integer port;
        begin
            all_settled = link_idle == 8'hFF && inputs_done_ns > 0.0 && reset_done;
            for (port = 0; port < 4; port = port + 1)
                if (!peer_quiet(port) || $realtime < last_delivery(port) + 400000.0)
                    all_settled = 1'b0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Timed disturbances, from the start of traffic
    // ------------------------------------------------------------------------
    reg stop_seen_lost;
    reg stop_seen_down;
    reg stop_seen_up;

    initial begin
        stop_seen_lost = 1'b0;
        stop_seen_down = 1'b0;
        stop_seen_up   = 1'b0;
    end

    // The clock stops and restarts while the PHY holds it low, so no runt
    // pulse reaches the pin.
    task stop_rxc;
        begin
            #(stop_at_us * 1000.0);
            wait (phy_rxc[stop_port] == 1'b0);
            $display("%0t RXC of port %0d stopped for %0d us", $time, stop_port, stop_us);
            rxc_running[stop_port] = 1'b0;
            #(stop_us * 1000.0);
            wait (phy_rxc[stop_port] == 1'b0);
            rxc_running[stop_port] = 1'b1;
            $display("%0t RXC of port %0d running again", $time, stop_port);
        end
    endtask

    // clock-loss flag and port-down state seen at the engine
    always @(posedge dut.core_clk)
        if (stop_port >= 0 && traffic_on) begin
            if (dut.clock_lost[stop_port[1:0]])
                stop_seen_lost <= 1'b1;
            if (dut.port_down[stop_port[1:0]] && stop_seen_lost)
                stop_seen_down <= 1'b1;
            if (!dut.port_down[stop_port[1:0]] && stop_seen_down)
                stop_seen_up <= 1'b1;
        end

    task starve_connection;
        real end_ns;
        begin
            #(starve_at_us * 1000.0);
            end_ns = $realtime + starve_us * 1000.0;
            $display("%0t credit of port %0d connection %0d withheld for %0d us", $time, starve_port, starve_conn, starve_us);
            case (starve_port)
                0: begin side[0].peer.hold_conn = starve_conn; side[0].peer.hold_conn_until = end_ns; end
                1: begin side[1].peer.hold_conn = starve_conn; side[1].peer.hold_conn_until = end_ns; end
                2: begin side[2].peer.hold_conn = starve_conn; side[2].peer.hold_conn_until = end_ns; end
                default: begin side[3].peer.hold_conn = starve_conn; side[3].peer.hold_conn_until = end_ns; end
            endcase
            #(starve_us * 1000.0);
            case (starve_port)
                0: side[0].peer.release_held_credit;
                1: side[1].peer.release_held_credit;
                2: side[2].peer.release_held_credit;
                default: side[3].peer.release_held_credit;
            endcase
        end
    endtask

    task stall_all;
        real end_ns;
        begin
            #(stall_at_us * 1000.0);
            end_ns = $realtime + stall_us * 1000.0;
            $display("%0t credit withheld on every port for %0d us", $time, stall_us);
            side[0].peer.hold_all_until = end_ns;
            side[1].peer.hold_all_until = end_ns;
            side[2].peer.hold_all_until = end_ns;
            side[3].peer.hold_all_until = end_ns;
            #(stall_us * 1000.0);
            side[0].peer.release_held_credit;
            side[1].peer.release_held_credit;
            side[2].peer.release_held_credit;
            side[3].peer.release_held_credit;
        end
    endtask

    task mute_all;
        real end_ns;
        begin
            #(mute_at_us * 1000.0);
            end_ns = $realtime + mute_us * 1000.0;
            $display("%0t far ends silent for %0d us", $time, mute_us);
            side[0].peer.mute_until = end_ns;
            side[1].peer.mute_until = end_ns;
            side[2].peer.mute_until = end_ns;
            side[3].peer.mute_until = end_ns;
        end
    endtask

    initial begin
        wait (traffic_on === 1'b1);
        if (stop_port >= 0)
            stop_rxc;
    end

    initial begin
        wait (traffic_on === 1'b1);
        if (starve_port >= 0)
            starve_connection;
    end

    initial begin
        wait (traffic_on === 1'b1);
        if (stall_us > 0)
            stall_all;
    end

    initial begin
        wait (traffic_on === 1'b1);
        if (mute_us > 0)
            mute_all;
    end

    // ------------------------------------------------------------------------
    // Port down with an OPENING connection
    // ------------------------------------------------------------------------
    // A connection whose PROBEs the far end never answers is opened on the
    // port whose RXC stops, before the stop or once the port reads down.
    // One connection table pass later, while frames of the port's links
    // arrive, the OPENING connection is closed. The port must accept packets
    // and answer the close within the longest wait of a command for the
    // running event (Interface, Section 3.5), and release nothing
    // (Specification, Section 7).
    localparam real EVENT_WAIT_NS = 360000.0;

    integer opening_port;
    integer opening_conn;
    integer opening_after;

    initial begin
        opening_port  = -1;
        opening_conn  = -1;
        opening_after = 0;
        if ($value$plusargs("opening_port=%d", opening_port)) ;
        if ($value$plusargs("opening_conn=%d", opening_conn)) ;
        if ($value$plusargs("opening_after=%d", opening_after)) ;
    end

    function [15:0] opening_register;
        input [15:0] offset;
        opening_register = port_register(opening_port, offset);
    endfunction

    task open_unanswered;
        integer polls;
        begin
            case (opening_port)
                0: side[0].peer.ignore_probes(opening_conn);
                1: side[1].peer.ignore_probes(opening_conn);
                2: side[2].peer.ignore_probes(opening_conn);
                default: side[3].peer.ignore_probes(opening_conn);
            endcase
            peer_expect(opening_port, opening_conn, 16'h0606, 0);
            write_register(opening_register(REG_CONN_TARGET), {16'h0606, 8'd0, opening_conn[7:0]});
            write_register(opening_register(REG_CONN_QUOTA), 32'd64);
            write_register(opening_register(REG_CONN_WINDOWS), {16'd16, 16'd16});
            write_register(opening_register(REG_CONN_COMMAND), {30'd0, CONN_OP_OPEN});
            polls = 0;
            read_register(opening_register(REG_CONN_COMMAND), read_data);
            while (read_data[4] && polls < 50) begin
                polls = polls + 1;
                read_register(opening_register(REG_CONN_COMMAND), read_data);
            end
            $display("%0t port %0d connection %0d opened, its PROBEs unanswered", $time, opening_port, opening_conn);
            check(!read_data[4] && read_data[1:0] == 2'd0, "OPENING connection opened with result ok");
        end
    endtask

    task port_down_opening;
        real       command_ns;
        real       answered_ns;
        real       accepted_ns;
        real       read_ns;
        reg [31:0] status;
        reg [31:0] accepted_before;
        reg [31:0] released_before;
        reg [31:0] resent_before;
        reg [31:0] count;
        reg [7:0]  completed;
        reg [1:0]  result;
        integer    unanswered;
        begin
            // The open takes about 30 us of SPI writes, so its command lands
            // about 30 us before the stop.
            if (!opening_after) begin
                #((stop_at_us - 60) * 1000.0);
                open_unanswered;
            end else begin
                #(stop_at_us * 1000.0);
                status = 32'd0;
                while (!status[0] && $realtime < start_ns + (stop_at_us + 50) * 1000.0)
                    read_register(opening_register(REG_PORT_STATUS), status);
                check(status[0], "PORT_STATUS reads down after the RXC stops");
                open_unanswered;
            end

            // one table pass after the stop
            while ($realtime < start_ns + (stop_at_us + 250) * 1000.0)
                #(1000.0);
            read_register(opening_register(REG_PORT_STATUS), status);
            check(status[0], "port down one table pass after the RXC stops");
            read_register(opening_register(REG_ENGINE_COUNT + 16'd0), accepted_before);
            read_register(opening_register(REG_ENGINE_COUNT + 16'd20), released_before);
            read_register(opening_register(REG_ENGINE_COUNT + 16'd24), resent_before);
            read_register(opening_register(REG_CONN_COMMAND), read_data);
            completed = read_data[15:8];

            // close of the OPENING connection, polled beside the accept count
            write_register(opening_register(REG_CONN_TARGET), {16'h0606, 8'd0, opening_conn[7:0]});
            write_register(opening_register(REG_CONN_COMMAND), {30'd0, CONN_OP_CLOSE});
            command_ns  = $realtime;
            answered_ns = 0.0;
            accepted_ns = 0.0;
            result      = 2'd3;
            read_ns     = 0.0;
            while ((answered_ns == 0.0 || accepted_ns == 0.0) && $realtime < command_ns + 700000.0) begin
                read_ns = $realtime;
                read_register(opening_register(REG_CONN_COMMAND), read_data);
                read_ns = $realtime - read_ns;
                if (answered_ns == 0.0 && !read_data[4] && read_data[15:8] == completed + 8'd1) begin
                    answered_ns = $realtime;
                    result = read_data[1:0];
                end
                read_register(opening_register(REG_ENGINE_COUNT + 16'd0), count);
                if (accepted_ns == 0.0 && count != accepted_before)
                    accepted_ns = $realtime;
            end
            case (opening_port)
                0: unanswered = side[0].peer.probes_unanswered;
                1: unanswered = side[1].peer.probes_unanswered;
                2: unanswered = side[2].peer.probes_unanswered;
                default: unanswered = side[3].peer.probes_unanswered;
            endcase
            $display("%0t OPENING connection, port %0d down: %0d PROBEs unanswered, close %0s after %0.1f us, packets %0s after %0.1f us, %0d accepted",
                     $time, opening_port, unanswered, answered_ns > 0.0 ? "answered" : "pending",
                     ((answered_ns > 0.0 ? answered_ns : $realtime) - command_ns) / 1000.0,
                     accepted_ns > 0.0 ? "accepted" : "not accepted",
                     ((accepted_ns > 0.0 ? accepted_ns : $realtime) - command_ns) / 1000.0, count - accepted_before);

            // The bound adds one poll read, the resolution of the answer.
            check(answered_ns > 0.0 && answered_ns - command_ns <= EVENT_WAIT_NS + read_ns && result == 2'd0,
                  "close answered ok within the running event, port down");
            check(accepted_ns > 0.0 && accepted_ns - command_ns <= EVENT_WAIT_NS + 2.0 * read_ns,
                  "packets accepted while the port is down");
            read_register(opening_register(REG_ENGINE_COUNT + 16'd20), count);
            check(count == released_before, "no first release while the port is down");
            read_register(opening_register(REG_ENGINE_COUNT + 16'd24), count);
            check(count == resent_before, "no retransmission while the port is down");
            read_register(opening_register(REG_PORT_STATUS), status);
            check(status[0], "port still down at the end of the window");
        end
    endtask

    initial begin
        wait (traffic_on === 1'b1);
        if (opening_port >= 0)
            port_down_opening;
    end

    // ------------------------------------------------------------------------
    // eth_tx reset in mid-traffic
    // ------------------------------------------------------------------------
    // The netlist wrapper does not carry the MAC probes, so the netlist run
    // leaves this scenario out.
`ifndef NETLIST_DUT
    integer   tx_reset_port;
    integer   tx_reset_at_us;
    integer   tx_reset_words;
    integer   tx_reset_cycles;
    integer   tx_reset_gap_us;
    integer   tx_reset_step;
    reg       tx_reset_busy;
    reg       tx_reset_held;
    reg       tx_after_seen [1:2];
    reg [2:0] tx_after      [1:2];
    integer   tx_offered    [0:3];
    integer   tx_starts     [0:3];
    integer   tx_cut        [0:3];
    integer   tx_lost       [0:3];
    integer   tx_ready_in_reset [0:3];
    integer   tx_unexpected [0:3];
    integer   tx_index;

    initial begin
        tx_reset_port    = -1;
        tx_reset_at_us   = 0;
        tx_reset_words   = 8;
        tx_reset_cycles  = 4;
        tx_reset_gap_us  = 50;
        tx_reset_step    = 0;
        tx_reset_busy    = 1'b0;
        tx_reset_held    = 1'b0;
        tx_after_seen[1] = 1'b0;
        tx_after_seen[2] = 1'b0;
        tx_after[1]      = 3'b000;
        tx_after[2]      = 3'b000;
        for (tx_index = 0; tx_index < 4; tx_index = tx_index + 1) begin
            tx_offered[tx_index]        = 0;
            tx_starts[tx_index]         = 0;
            tx_cut[tx_index]            = 0;
            tx_lost[tx_index]           = 0;
            tx_ready_in_reset[tx_index] = 0;
            tx_unexpected[tx_index]     = 0;
        end
        if ($value$plusargs("tx_reset_port=%d", tx_reset_port)) ;
        if ($value$plusargs("tx_reset_at_us=%d", tx_reset_at_us)) ;
        if ($value$plusargs("tx_reset_words=%d", tx_reset_words)) ;
        if ($value$plusargs("tx_reset_cycles=%d", tx_reset_cycles)) ;
        if ($value$plusargs("tx_reset_gap_us=%d", tx_reset_gap_us)) ;
    end

    // datapath to MAC transfers and frames on the pins, per port
    generate
        for (p = 0; p < 4; p = p + 1) begin : transmit
            wire    valid      = dut.port[p].tx_valid;
            wire    ready      = dut.port[p].tx_ready;
            wire    first      = dut.port[p].tx_first;
            wire    last       = dut.port[p].tx_last;
            wire    fifo_reset = dut.port[p].mac.tx_fifo.wr_side_rst;
            wire    sending    = dut.port[p].mac.transmitter.state != 3'd0 || dut.port[p].mac.payload_valid;
            // The byte in the output register never reaches the pins once
            // the reset clears it, so a frame is cut if that byte belongs to
            // a frame that has already started on the pins.
            wire    on_wire    = dut.port[p].mac.transmitter.tx_en && rgmii_tx_ctl[p];
            integer words;
            reg     whole;
            reg     was_reset;

            initial begin
                words     = 0;
                whole     = 1'b0;
                was_reset = 1'b1;
            end

            always @(posedge dut.core_clk) begin
                if (valid && ready) begin
                    words <= last ? 0 : first ? 1 : words + 1;
                    if (last && (first || whole))
                        tx_offered[p] <= tx_offered[p] + 1;
                end
                if (fifo_reset)
                    whole <= 1'b0;
                else if (valid && ready)
                    whole <= !last && (first || whole);

                if (ready && dut.eth_tx_rst)
                    tx_ready_in_reset[p] <= tx_ready_in_reset[p] + 1;

                // transfer in the first cycle after a reset of the watched FIFO
                if (p == tx_reset_port && tx_reset_step > 0 && was_reset && !fifo_reset) begin
                    tx_after_seen[tx_reset_step] <= 1'b1;
                    tx_after[tx_reset_step]      <= {valid, valid && ready, first};
                end
                was_reset <= fifo_reset;
            end

            // A frame that starts with none pending was never accepted whole.
            // The unknown level that the pins take before reset is no start.
            always @(posedge rgmii_tx_ctl[p])
                if (rgmii_tx_ctl[p] === 1'b1 && dut.port[p].mac.transmitter.frame_arp === 1'b0) begin
                    tx_starts[p] = tx_starts[p] + 1;
                    if (tx_pending(p) < 0)
                        tx_unexpected[p] = tx_unexpected[p] + 1;
                end
        end
    endgenerate

    wire [3:0] tx_offering       = {transmit[3].valid, transmit[2].valid, transmit[1].valid, transmit[0].valid};
    wire [3:0] tx_offering_first = {transmit[3].first, transmit[2].first, transmit[1].first, transmit[0].first};
    wire [3:0] tx_offering_last  = {transmit[3].last, transmit[2].last, transmit[1].last, transmit[0].last};
    wire [3:0] tx_sending        = {transmit[3].sending, transmit[2].sending, transmit[1].sending, transmit[0].sending};
    wire [3:0] tx_on_wire        = {transmit[3].on_wire, transmit[2].on_wire, transmit[1].on_wire, transmit[0].on_wire};

    function integer open_words;
        input integer port;
        case (port)
            0: open_words = transmit[0].words;
            1: open_words = transmit[1].words;
            2: open_words = transmit[2].words;
            default: open_words = transmit[3].words;
        endcase
    endfunction

    function integer peer_bad_frames;
        input integer port;
        case (port)
            0: peer_bad_frames = side[0].peer.bad_frames;
            1: peer_bad_frames = side[1].peer.bad_frames;
            2: peer_bad_frames = side[2].peer.bad_frames;
            default: peer_bad_frames = side[3].peer.bad_frames;
        endcase
    endfunction

    // frames accepted by a MAC and not yet started on its pins, ARP replies aside
    function integer tx_pending;
        input integer port;
        tx_pending = tx_offered[port] + tx_unexpected[port] - tx_starts[port] - tx_lost[port];
    endfunction

    // The eth_tx domain has no soft reset and no clock monitor. Its reset is
    // applied by forcing the input of its reset synchronizer, which the
    // Ethernet PLL lock drives.
    task eth_tx_reset_on;
        input integer step;
        integer index;
        begin
            tx_reset_step = step;
            for (index = 0; index < 4; index = index + 1) begin
                if (tx_on_wire[index])
                    tx_cut[index] = tx_cut[index] + 1;
                tx_lost[index] = tx_lost[index] + tx_pending(index);
            end
            force dut.eth_tx_reset.arst_in = 1'b1;
        end
    endtask

    task reset_eth_tx;
        real    deadline;
        real    give_up;
        real    held_from;
        reg     found;
        begin
            #(tx_reset_at_us * 1000.0);

            // A frame of the watched port is partly written into its FIFO,
            // at a time when every port is sending if one comes soon.
            deadline = $realtime + 100000.0;
            give_up  = $realtime + 400000.0;
            found    = 1'b0;
            while (!found && $realtime < give_up) begin
                @(posedge dut.eth_tx_clk);
                #(2.0);
                found = open_words(tx_reset_port) >= tx_reset_words && tx_offering[tx_reset_port] &&
                        !tx_offering_last[tx_reset_port] && (tx_sending == 4'hF || $realtime > deadline);
            end
            if (!found)
                $display("%0t eth_tx reset not applied, no frame partly written on port %0d", $time, tx_reset_port);
            else begin
                tx_reset_busy = tx_sending == 4'hF;
                $display("%0t eth_tx reset for %0d cycles, %0d words of a frame written on port %0d, ports sending %b, frames cut %b",
                         $time, tx_reset_cycles, open_words(tx_reset_port), tx_reset_port, tx_sending, tx_on_wire);
                eth_tx_reset_on(1);
                repeat (tx_reset_cycles)
                    @(posedge dut.eth_tx_clk);
                #(2.0);
                release dut.eth_tx_reset.arst_in;

                // Between two frames of the watched port, and held until the
                // datapath offers it the first word of the next frame.
                #(tx_reset_gap_us * 1000.0);
                found = 1'b0;
                while (!found) begin
                    @(posedge dut.eth_tx_clk);
                    #(2.0);
                    found = open_words(tx_reset_port) == 0 && !tx_offering[tx_reset_port];
                end
                $display("%0t eth_tx reset between frames of port %0d, ports sending %b, frames cut %b",
                         $time, tx_reset_port, tx_sending, tx_on_wire);
                eth_tx_reset_on(2);
                held_from = $realtime;
                while (!(tx_offering[tx_reset_port] && tx_offering_first[tx_reset_port]) &&
                       $realtime < held_from + 200000.0)
                    @(posedge dut.core_clk);
                tx_reset_held = tx_offering[tx_reset_port] && tx_offering_first[tx_reset_port];
                @(posedge dut.eth_tx_clk);
                #(2.0);
                release dut.eth_tx_reset.arst_in;
                $display("%0t eth_tx reset released after %0.1f us, next frame of port %0d waiting: %0d",
                         $time, ($realtime - held_from) / 1000.0, tx_reset_port, tx_reset_held);
            end
        end
    endtask

    initial begin
        wait (traffic_on === 1'b1);
        if (tx_reset_port >= 0)
            reset_eth_tx;
    end

    task eth_tx_reset_checks;
        integer index;
        reg     frames_kept;
        reg     cut_bad;
        reg     ready_low;
        begin
            frames_kept = 1'b1;
            cut_bad     = 1'b1;
            ready_low   = 1'b1;
            for (index = 0; index < 4; index = index + 1) begin
                $display("eth_tx reset port=%0d offered=%0d started=%0d lost_in_fifo=%0d unexpected=%0d cut_on_wire=%0d bad_frames=%0d ready_in_reset=%0d",
                         index, tx_offered[index], tx_starts[index], tx_lost[index], tx_unexpected[index],
                         tx_cut[index], peer_bad_frames(index), tx_ready_in_reset[index]);
                // a frame still in the MAC at the end has not started
                if (tx_unexpected[index] != 0 || (tx_pending(index) > 0 && !tx_sending[index]))
                    frames_kept = 1'b0;
                if (peer_bad_frames(index) != tx_cut[index])
                    cut_bad = 1'b0;
                if (tx_ready_in_reset[index] != 0)
                    ready_low = 1'b0;
            end
            check(tx_reset_step == 2, "both eth_tx resets applied");
            check(tx_reset_busy, "first eth_tx reset while every port was sending");
            check(tx_after_seen[1] && tx_after[1] == 3'b110,
                  "rest of the cut frame taken in the first cycle after the reset");
            check(tx_reset_held && tx_after_seen[2] && tx_after[2] == 3'b111,
                  "next frame taken in the first cycle after the reset");
            check(ready_low, "no transmit FIFO ready while eth_tx is in reset");
            check(frames_kept, "frames lost only from the transmit FIFOs at a reset");
            check(cut_bad, "frames cut on the wire, and only those, fail the FCS");
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset of one domain alone in mid-traffic
    // ------------------------------------------------------------------------
    // Each domain's reset is applied by forcing the input of its reset
    // synchronizers, which its PLL lock or clock monitor drives.
    reg [8*8-1:0] reset_domain;
    integer       reset_at_us;
    integer       reset_ns;
    integer       reset_step;
    integer       reset_index;
    integer       lose_from    [0:7];
    integer       deliver_from [0:7];
    integer       frames_taken [0:7];
    integer       frames_safe  [0:7];
    reg   [7:0]   link_mid_frame;
    reg   [31:0]  reset_read;
    integer       core_reopen_failures;

    initial begin
        reset_domain = "none";
        reset_at_us  = 20;
        reset_ns     = 2000;
        reset_step   = 0;
        for (reset_index = 0; reset_index < 8; reset_index = reset_index + 1) begin
            lose_from[reset_index]    = 0;
            deliver_from[reset_index] = 0;
            frames_taken[reset_index] = 0;
            frames_safe[reset_index]  = 0;
        end
        link_mid_frame = 8'd0;
        core_reopen_failures = 0;
        if ($value$plusargs("reset_domain=%s", reset_domain)) ;
        if ($value$plusargs("reset_at_us=%d", reset_at_us)) ;
        if ($value$plusargs("reset_ns=%d", reset_ns)) ;
        reset_lossy = reset_domain == "fe" || reset_domain == "core" || reset_domain == "sdram";
        reset_done  = reset_domain == "none";
    end


    function integer frames_started;
        input integer link;
        case (link)
            0: frames_started = sender0.frames_started;
            1: frames_started = sender1.frames_started;
            2: frames_started = sender2.frames_started;
            3: frames_started = sender3.frames_started;
            4: frames_started = sender4.frames_started;
            5: frames_started = sender5.frames_started;
            6: frames_started = sender6.frames_started;
            default: frames_started = sender7.frames_started;
        endcase
    endfunction

    task force_domain_reset;
        begin
            case (reset_domain)
                "sdram": begin
                    memory0.warm_reset_begin;
                    memory1.warm_reset_begin;
                    force dut.sdram_reset.arst_in = 1'b1;
                end
                "fe":
                    force dut.fe_reset.arst_in = 1'b1;
                "eth_rx":
                    force dut.eth_rx_reset[1].sync.arst_in = 1'b1;
                "core": begin
                    force dut.core_reset[0].sync.arst_in = 1'b1;
                    force dut.core_reset[1].sync.arst_in = 1'b1;
                    force dut.core_reset[2].sync.arst_in = 1'b1;
                end
                default: begin
                    force dut.reg_reset.arst_in = 1'b1;
                    force dut.reg_reset_copy[0].sync.arst_in = 1'b1;
                    force dut.reg_reset_copy[1].sync.arst_in = 1'b1;
                    force dut.reg_reset_copy[2].sync.arst_in = 1'b1;
                end
            endcase
        end
    endtask

    task release_domain_reset;
        begin
            case (reset_domain)
                "sdram":
                    release dut.sdram_reset.arst_in;
                "fe":
                    release dut.fe_reset.arst_in;
                "eth_rx":
                    release dut.eth_rx_reset[1].sync.arst_in;
                "core": begin
                    release dut.core_reset[0].sync.arst_in;
                    release dut.core_reset[1].sync.arst_in;
                    release dut.core_reset[2].sync.arst_in;
                end
                default: begin
                    release dut.reg_reset.arst_in;
                    release dut.reg_reset_copy[0].sync.arst_in;
                    release dut.reg_reset_copy[1].sync.arst_in;
                    release dut.reg_reset_copy[2].sync.arst_in;
                end
            endcase
        end
    endtask

    // frames of each link in packets that the builder has closed
    generate
        for (p = 0; p < 8; p = p + 1) begin : link_watch
            wire    taken = dut.frame_valid[p] && dut.frame_ready[p];
            integer overflows;

            initial overflows = 0;

            always @(posedge dut.core_clk) begin
                if (dut.link[p].receiver.ev_overflow && reset_step > 0) begin
                    overflows = overflows + 1;
                    if (overflows == 1)
                        $display("%0t link %0d: first frame lost to a full link FIFO since the reset", $time, p);
                end
                if (dut.port[p / 2].pkt_valid && dut.port[p / 2].pkt_ready && dut.port[p / 2].pkt_last)
                    frames_safe[p] = frames_taken[p];
                if (taken && dut.frame_last[p])
                    frames_taken[p] = frames_taken[p] + 1;
                if (taken)
                    link_mid_frame[p] = !dut.frame_last[p];
                if (dut.link[p].receiver.link_fifo.rd_side_rst)
                    link_mid_frame[p] = 1'b0;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // sdram
    // ------------------------------------------------------------------------
    integer sd_taken_in_reset;
    integer sd_mode_sets_before;
    integer sd_first_seen;
    reg     sd_first_offered;
    integer sd_first_wait;
    reg     sd_busy_at_reset;
    reg     sd_link_was_reset;
    reg     sd_counting;

    initial begin
        sd_taken_in_reset = 0;
        sd_first_seen     = 0;
        sd_first_offered  = 1'b0;
        sd_first_wait     = -1;
        sd_busy_at_reset  = 1'b0;
        sd_link_was_reset = 1'b0;
        sd_counting       = 1'b0;
    end

    wire sd_channel_rst = dut.sdram0.core_link_rst || dut.sdram1.core_link_rst;

    always @(posedge dut.core_clk) if (reset_step > 0 && reset_domain == "sdram") begin
        if (sd_channel_rst && (dut.channel_wr_ready != 0 || dut.channel_rd_valid != 0))
            sd_taken_in_reset = sd_taken_in_reset + 1;

        // a copy offered in the first cycle after the reset, and the cycles until it is taken
        if (sd_link_was_reset && !sd_channel_rst && sd_first_seen == 0) begin
            sd_first_seen    = 1;
            sd_first_offered = dut.channel_wr_valid != 0;
            sd_counting      = sd_first_offered;
            sd_first_wait    = 0;
        end
        if (sd_counting) begin
            if ((dut.channel_wr_valid & dut.channel_wr_ready) != 0)
                sd_counting = 1'b0;
            else
                sd_first_wait = sd_first_wait + 1;
        end
        sd_link_was_reset = sd_channel_rst;
    end

    task reset_sdram;
        reg     found;
        integer reopened;
        integer link;
        begin
            // a copy partly written into the write buffer of channel 0
            found = 1'b0;
            while (!found) begin
                @(posedge dut.core_clk);
                #(1.0);
                found = dut.sdram0.write_busy && !dut.sdram0.write_discard && dut.sdram0.write_count >= 4 &&
                        (dut.channel_wr_valid[3:0] & ~dut.channel_wr_ready[3:0]) == 4'd0;
            end
            sd_busy_at_reset    = 1'b1;
            sd_mode_sets_before = memory0.mode_sets + memory1.mode_sets;
            $display("%0t sdram reset for %0d ns, %0d words of a copy of port %0d written on channel 0",
                     $time, reset_ns, dut.sdram0.write_count, dut.sdram0.write_port);
            reset_step = 1;
            force_domain_reset;
            #(reset_ns);
            release_domain_reset;
            reset_step = 2;

            // The crate controller reopens every connection that an SDRAM read
            // error resets, and frames started after that must arrive.
            reopened = 0;
            while (inputs_done_ns == 0.0 || $realtime < inputs_done_ns + 600000.0 || reopened < read_errors) begin
                if (reopened < read_errors) begin
                    #(5000.0);
                    reopen_connection(read_error_port[reopened], read_error_conn[reopened]);
                    reopened = reopened + 1;
                    for (link = 0; link < 8; link = link + 1)
                        deliver_from[link] = frames_started(link);
                end else
                    #(1000.0);
            end
            reset_done = 1'b1;
        end
    endtask

    task sdram_reset_checks;
        begin
            $display("sdram reset: taken_in_reset=%0d first_offered=%0d first_wait=%0d mode_sets=%0d",
                     sd_taken_in_reset, sd_first_offered, sd_first_wait,
                     memory0.mode_sets + memory1.mode_sets - sd_mode_sets_before);
            check(reset_step == 2 && sd_busy_at_reset, "sdram reset applied during a copy");
            check(sd_taken_in_reset == 0, "no SDRAM write taken or read word offered in reset");
            check(sd_first_seen == 1 && sd_first_offered, "a copy offered in the first cycle after the reset");
            check(sd_first_wait >= 0 && sd_first_wait <= 2 && !sd_counting,
                  "the copy offered after the reset is taken");
            check(memory0.mode_sets + memory1.mode_sets - sd_mode_sets_before == 2,
                  "both channels initialized again");
            check(core_reopen_failures == 0, "every connection reset by a read error opened again");
        end
    endtask

    // ------------------------------------------------------------------------
    // fe
    // ------------------------------------------------------------------------
    integer fe_taken_in_reset;
    reg     fe_cut_seen;
    reg     fe_aligned_lost;
    reg     fe_aligned_again;
    reg     fe_fifo_was_reset;
    reg     fe_first_seen;
    reg     fe_first_quiet;
    reg     fe_cut_armed;

    initial begin
        fe_taken_in_reset = 0;
        fe_cut_seen       = 1'b0;
        fe_aligned_lost   = 1'b0;
        fe_aligned_again  = 1'b0;
        fe_fifo_was_reset = 1'b0;
        fe_first_seen     = 1'b0;
        fe_first_quiet    = 1'b0;
        fe_cut_armed      = 1'b0;
    end

    wire [7:0] fe_fifo_rst = {dut.link[7].receiver.link_fifo.rd_side_rst, dut.link[6].receiver.link_fifo.rd_side_rst,
                              dut.link[5].receiver.link_fifo.rd_side_rst, dut.link[4].receiver.link_fifo.rd_side_rst,
                              dut.link[3].receiver.link_fifo.rd_side_rst, dut.link[2].receiver.link_fifo.rd_side_rst,
                              dut.link[1].receiver.link_fifo.rd_side_rst, dut.link[0].receiver.link_fifo.rd_side_rst};

    always @(posedge dut.core_clk) if (reset_step > 0 && reset_domain == "fe") begin
        if ((dut.frame_valid & dut.frame_ready & fe_fifo_rst) != 0)
            fe_taken_in_reset = fe_taken_in_reset + 1;

        // the builder of port 0 holds part of a frame of link 0 when its FIFO resets
        if (fe_fifo_rst[0] && !fe_fifo_was_reset && fe_cut_armed)
            fe_cut_seen = dut.port[0].builder.state == 2'd1 && dut.port[0].builder.link == 1'b0;

        // the builder's first cycle with the link FIFO out of reset
        if (!fe_fifo_rst[0] && fe_fifo_was_reset && !fe_first_seen) begin
            fe_first_seen  = 1'b1;
            fe_first_quiet = !dut.frame_valid[0];
        end
        fe_fifo_was_reset = fe_fifo_rst[0];

        if (dut.link_aligned != 8'hFF && reset_step >= 1)
            fe_aligned_lost = 1'b1;
    end

    task reset_fe;
        reg found;
        integer link;
        begin
            // the builder of port 0 in the middle of a frame of link 0
            found = 1'b0;
            while (!found) begin
                @(posedge dut.core_clk);
                #(1.0);
                found = link_mid_frame[0] && dut.port[0].builder.state == 2'd1 && dut.port[0].builder.link == 1'b0 &&
                        dut.frame_valid[0] && !dut.frame_last[0];
            end
            for (link = 0; link < 8; link = link + 1)
                lose_from[link] = frames_safe[link];
            $display("%0t fe reset for %0d ns, builder of port 0 in a frame of link 0, links in a frame %b",
                     $time, reset_ns, link_mid_frame);
            fe_cut_armed = 1'b1;
            reset_step = 1;
            force_domain_reset;
            #(reset_ns);
            release_domain_reset;
            reset_step = 2;

            // frames started once every receiver is aligned again must arrive
            wait (fe_aligned_lost);
            wait (dut.link_aligned == 8'hFF);
            fe_aligned_again = 1'b1;
            for (link = 0; link < 8; link = link + 1)
                deliver_from[link] = frames_started(link);
            reset_done = 1'b1;
            $display("%0t fe links aligned again, frames that may be lost: %0d..%0d %0d..%0d %0d..%0d %0d..%0d %0d..%0d %0d..%0d %0d..%0d %0d..%0d",
                     $time, lose_from[0], deliver_from[0] - 1, lose_from[1], deliver_from[1] - 1,
                     lose_from[2], deliver_from[2] - 1, lose_from[3], deliver_from[3] - 1,
                     lose_from[4], deliver_from[4] - 1, lose_from[5], deliver_from[5] - 1,
                     lose_from[6], deliver_from[6] - 1, lose_from[7], deliver_from[7] - 1);
        end
    endtask

    task fe_reset_checks;
        begin
            $display("fe reset: taken_in_reset=%0d cut_in_builder=%0d first_cycle_quiet=%0d realigned=%0d",
                     fe_taken_in_reset, fe_cut_seen, fe_first_quiet, fe_aligned_again);
            check(reset_step == 2 && fe_cut_seen, "fe reset reached the builder in a frame of link 0");
            check(fe_taken_in_reset == 0, "no word taken from a link FIFO in reset");
            check(fe_first_seen && fe_first_quiet, "link FIFO empty in the first cycle after the reset");
            check(fe_aligned_lost && fe_aligned_again, "every link lost alignment and aligned again");
        end
    endtask

    // ------------------------------------------------------------------------
    // core
    // ------------------------------------------------------------------------
    integer core_taken_in_reset;
    reg     core_first_seen;
    reg [1:0] core_first;
    reg     core_crossing_was_reset;
    integer core_rebuild_cycles [0:3];
    integer core_cycles_out;
    reg     core_read_timed_out;
    reg     core_status_after_reset;
    reg     core_write_lost;
    reg     core_first_performed;
    reg     core_configuration_reset;
    real    forced_ns;

    initial begin
        core_taken_in_reset     = 0;
        core_first_seen         = 1'b0;
        core_first              = 2'b00;
        core_crossing_was_reset = 1'b0;
        core_cycles_out         = -1;
        core_read_timed_out     = 1'b0;
        core_status_after_reset = 1'b0;
        core_write_lost         = 1'b0;
        core_first_performed    = 1'b0;
        core_configuration_reset = 1'b0;
        for (reset_index = 0; reset_index < 4; reset_index = reset_index + 1)
            core_rebuild_cycles[reset_index] = -1;
    end

    wire core_crossing_rst = dut.configuration.copy[0].crossing.src_side_rst || dut.configuration.copy[1].crossing.src_side_rst ||
                             dut.configuration.copy[2].crossing.src_side_rst;

    always @(posedge dut.reg_clk) if (reset_step > 0 && reset_domain == "core") begin
        if (dut.core_rst && dut.core_req_valid && dut.core_req_ready)
            core_taken_in_reset = core_taken_in_reset + 1;
        if (core_crossing_was_reset && !core_crossing_rst && !core_first_seen) begin
            core_first_seen = 1'b1;
            core_first      = {dut.core_req_valid, dut.core_req_valid && dut.core_req_ready};
        end
        core_crossing_was_reset = core_crossing_rst;
    end

    // cycles from the end of the reset until each engine takes a packet or record again
    always @(posedge dut.core_clk) if (reset_step >= 2 && reset_domain == "core") begin
        if (!dut.core_rst && core_cycles_out >= 0)
            core_cycles_out = core_cycles_out + 1;
        if (!dut.core_rst && core_cycles_out < 0)
            core_cycles_out = 0;
        for (reset_index = 0; reset_index < 4; reset_index = reset_index + 1)
            if (core_rebuild_cycles[reset_index] < 0 && core_cycles_out >= 0 && engine_ready(reset_index))
                core_rebuild_cycles[reset_index] = core_cycles_out;
    end

    function engine_ready;
        input integer port;
        case (port)
            0: engine_ready = dut.port[0].engine.new_ready || dut.port[0].engine.ctrl_ready;
            1: engine_ready = dut.port[1].engine.new_ready || dut.port[1].engine.ctrl_ready;
            2: engine_ready = dut.port[2].engine.new_ready || dut.port[2].engine.ctrl_ready;
            default: engine_ready = dut.port[3].engine.new_ready || dut.port[3].engine.ctrl_ready;
        endcase
    endfunction

    task reopen_connections;
        integer index;
        integer port;
        integer polls;
        reg [15:0] address;
        reg [31:0] data;
        begin
            index = 0;
            while (index < OPEN_DEPTH && open_writes[index] != 48'hFFFFFFFFFFFF) begin
                address = open_writes[index][47:32];
                data    = open_writes[index][31:0];
                port    = (address - REG_PORT_BASE) / REG_PORT_STRIDE;
                if ((address & 16'h03FF) == REG_CONN_TARGET) begin
                    data[31:16] = data[31:16] + 16'd1;
                    peer_expect(port, data[7:0], data[31:16], data[8]);
                end
                write_register(address, data);
                if ((address & 16'h03FF) == REG_CONN_COMMAND) begin
                    polls = 0;
                    read_register(address, read_data);
                    while (read_data[4] && polls < 50) begin
                        polls = polls + 1;
                        read_register(address, read_data);
                    end
                    if (read_data[4] || read_data[1:0] != 2'd0)
                        core_reopen_failures = core_reopen_failures + 1;
                end
                index = index + 1;
            end
        end
    endtask

    task reopen_connection;
        input integer port;
        input integer conn;
        integer index;
        integer step;
        integer tries;
        integer polls;
        reg [15:0] address;
        reg [31:0] data;
        reg        done;
        begin
            index = 0;
            while (index < OPEN_DEPTH && open_writes[index] != 48'hFFFFFFFFFFFF &&
                   !(open_writes[index][47:32] == port_register(port, REG_CONN_TARGET) &&
                     open_writes[index][7:0] == conn))
                index = index + 1;
            done  = 1'b0;
            tries = 0;
            while (!done && tries < 20 && open_writes[index] != 48'hFFFFFFFFFFFF) begin
                for (step = 0; step < 4; step = step + 1) begin
                    address = open_writes[index + step][47:32];
                    data    = open_writes[index + step][31:0];
                    if (step == 0) begin
                        data[31:16] = data[31:16] + 16'd1;
                        peer_expect(port, data[7:0], data[31:16], data[8]);
                    end
                    write_register(address, data);
                end
                polls = 0;
                read_register(address, read_data);
                while (read_data[4] && polls < 50) begin
                    polls = polls + 1;
                    read_register(address, read_data);
                end
                // an open is answered busy while purged entries of the port wait
                done  = !read_data[4] && read_data[1:0] == 2'd0;
                tries = tries + 1;
                if (!done)
                    #(20000.0);
            end
            if (!done)
                core_reopen_failures = core_reopen_failures + 1;
            $display("%0t port %0d connection %0d opened again after %0d tries", $time, port, conn, tries);
        end
    endtask

    task reset_core;
        reg found;
        integer link;
        begin
            // a send of port 0 leaving the engine
            found = 1'b0;
            while (!found) begin
                @(posedge dut.core_clk);
                #(1.0);
                found = dut.port[0].engine.rel_valid && dut.port[0].engine.rel_ready;
            end
            $display("%0t core reset, a release of port 0 in progress", $time);
            reset_step = 1;
            force_domain_reset;
            forced_ns = $realtime;

            // accesses during the reset
            read_register(port_register(2, REG_FLUSH_CYCLES), reset_read);
            core_read_timed_out = reset_read == BUS_TIMEOUT_VALUE;
            write_register(port_register(2, REG_FLUSH_CYCLES), 32'd777);
            read_register(REG_BUS_STATUS, reset_read);
            core_status_after_reset = reset_read[0];
            write_register(REG_BUS_STATUS, 32'd1);
            while ($realtime < forced_ns + reset_ns)
                #(100.0);

            // a write that waits at the crossing when the reset ends
            fork
                write_register(port_register(3, REG_FLUSH_CYCLES), 32'd555);
                begin
                    wait (dut.core_req_valid === 1'b1);
                    @(posedge dut.reg_clk);
                    #(1.0);
                    release_domain_reset;
                    reset_step = 2;
                end
            join
            $display("%0t core reset released", $time);
            read_register(REG_BUS_STATUS, reset_read);
            read_register(port_register(3, REG_FLUSH_CYCLES), read_data);
            core_first_performed = !reset_read[0] && read_data == 32'd555;
            read_register(port_register(2, REG_FLUSH_CYCLES), read_data);
            core_write_lost = read_data == 32'd900;
            read_register(port_register(1, REG_RETRANSMIT), read_data);
            core_configuration_reset = read_data == 32'h000F0004;

            // the tracker rebuild takes 4,096 cycles, and the ports are set up again
            while (core_rebuild_cycles[0] < 0 || core_rebuild_cycles[1] < 0 ||
                   core_rebuild_cycles[2] < 0 || core_rebuild_cycles[3] < 0)
                @(posedge dut.core_clk);
            write_register(port_register(3, REG_FLUSH_CYCLES), 32'd900);
            for (link = 0; link < 4; link = link + 1)
                configure_port(link, retransmit_sweeps, probe_interval);
            reopen_connections;
            for (link = 0; link < 8; link = link + 1)
                deliver_from[link] = frames_started(link);
            reset_done = 1'b1;
            $display("%0t connections open again, rebuild cycles %0d %0d %0d %0d", $time,
                     core_rebuild_cycles[0], core_rebuild_cycles[1], core_rebuild_cycles[2], core_rebuild_cycles[3]);
        end
    endtask

    task core_reset_checks;
        integer port;
        reg     rebuilt;
        begin
            rebuilt = 1'b1;
            for (port = 0; port < 4; port = port + 1)
                if (core_rebuild_cycles[port] < 4096)
                    rebuilt = 1'b0;
            $display("core reset: taken_in_reset=%0d first_cycle=%b read_timed_out=%0d timeout_flag=%0d write_lost=%0d first_performed=%0d config_reset=%0d reopen_failures=%0d",
                     core_taken_in_reset, core_first, core_read_timed_out, core_status_after_reset,
                     core_write_lost, core_first_performed, core_configuration_reset, core_reopen_failures);
            check(reset_step == 2, "core reset applied during a release");
            check(core_read_timed_out && core_status_after_reset, "core read during the reset times out");
            check(core_write_lost, "core write during the reset is not performed");
            check(core_taken_in_reset == 0, "no register access taken while the core is in reset");
            check(core_first_seen && core_first == 2'b11, "register write taken in the first cycle after the reset");
            check(core_first_performed, "register write of the first cycle performed and answered");
            check(core_configuration_reset, "port configuration back to its reset values");
            check(rebuilt, "no packet or record taken before the tracker is rebuilt");
            check(core_reopen_failures == 0, "every connection opened again");
        end
    endtask

    // ------------------------------------------------------------------------
    // reg
    // ------------------------------------------------------------------------
    integer reg_lost_seen;
    reg     reg_partial_lost;
    reg     reg_first_performed;
    reg     reg_kept;
    reg     reg_present;
    reg     reg_first_seen;
    reg     reg_first_started;

    initial begin
        reg_lost_seen       = 0;
        reg_partial_lost    = 1'b0;
        reg_first_performed = 1'b0;
        reg_kept            = 1'b0;
        reg_present         = 1'b0;
        reg_first_seen      = 1'b0;
        reg_first_started   = 1'b0;
    end

    // clocks declared lost, and receive or front-end resets, after the reg reset
    always @(posedge dut.reg_clk) if (reset_step > 0 && reset_domain == "reg")
        if (dut.clock_lost != 5'd0 || dut.eth_rx_rst != 4'd0 || dut.fe_rst)
            reg_lost_seen = reg_lost_seen + 1;

    task reset_reg;
        integer port;
        begin
            // a write frame cut after its address
            $display("%0t reg reset during an SPI write frame", $time);
            reset_step = 1;
            fork
                write_register(port_register(1, REG_FLUSH_CYCLES), 32'd333);
                begin
                    #(3500.0);
                    force_domain_reset;
                    #(reset_ns);
                    release_domain_reset;
                end
            join
            read_register(port_register(1, REG_FLUSH_CYCLES), read_data);
            reg_partial_lost = read_data == 32'd900;

            // a write frame that starts in the first cycle after the reset
            #(2000.0);
            force_domain_reset;
            #(reset_ns);
            release_domain_reset;
            wait (dut.reg_rst === 1'b0);
            @(posedge dut.reg_clk);
            reg_first_seen = 1'b1;
            write_register(port_register(1, REG_FLUSH_CYCLES), 32'd901);
            reset_step = 2;
            read_register(port_register(1, REG_FLUSH_CYCLES), read_data);
            reg_first_performed = read_data == 32'd901;
            write_register(port_register(1, REG_FLUSH_CYCLES), 32'd900);

            reg_kept = 1'b1;
            for (port = 0; port < 4; port = port + 1) begin
                read_register(port_register(port, REG_UDP_PORTS), read_data);
                if (read_data != {16'd48000 + port[15:0], 16'd47000 + port[15:0]})
                    reg_kept = 1'b0;
            end
            read_register(REG_CLOCK_PRESENT, read_data);
            reg_present = read_data[4:0] == 5'b11111;
            reset_done = 1'b1;
            $display("%0t reg resets done", $time);
        end
    endtask

    task reg_reset_checks;
        begin
            $display("reg reset: partial_write_lost=%0d first_performed=%0d core_kept=%0d present=%0d lost_cycles=%0d",
                     reg_partial_lost, reg_first_performed, reg_kept, reg_present, reg_lost_seen);
            check(reset_step == 2, "reg resets applied");
            check(reg_partial_lost, "SPI write cut by the reg reset is not performed");
            check(reg_first_performed, "SPI write starting in the first cycle after the reset performed");
            check(reg_kept, "core registers keep their values through a reg reset");
            check(reg_present, "every clock present after a reg reset");
            check(reg_lost_seen == 0, "no clock declared lost and no receiver reset by a reg reset");
        end
    endtask

    // ------------------------------------------------------------------------
    // eth_rx of port 1
    // ------------------------------------------------------------------------
    integer rx_taken_in_reset;
    reg     rx_was_reset;
    reg     rx_first_seen;
    reg     rx_first_in_frame;
    reg     rx_cut_over;
    reg     rx_cut_good;
    reg     rx_next_good;

    initial begin
        rx_taken_in_reset = 0;
        rx_was_reset      = 1'b0;
        rx_first_seen     = 1'b0;
        rx_first_in_frame = 1'b0;
        rx_cut_over       = 1'b0;
        rx_cut_good       = 1'b0;
        rx_next_good      = 1'b0;
    end

    always @(posedge rgmii_rxc[1]) if (reset_step > 0 && reset_domain == "eth_rx") begin
        if (dut.eth_rx_rst[1] && dut.port[1].mac.record_valid && dut.port[1].mac.record_ready)
            rx_taken_in_reset = rx_taken_in_reset + 1;

        // the receiver's first cycle out of reset falls inside a frame
        if (rx_was_reset && !dut.eth_rx_rst[1] && !rx_first_seen) begin
            rx_first_seen     = 1'b1;
            rx_first_in_frame = side[1].phy.line_dv;
        end
        if (rx_first_seen && !rx_cut_over && dut.port[1].mac.rx_frame_good)
            rx_cut_good = 1'b1;
        if (rx_cut_over && dut.port[1].mac.rx_frame_good)
            rx_next_good = 1'b1;
        rx_was_reset = dut.eth_rx_rst[1];
    end

    task reset_eth_rx;
        begin
            // a frame from the far end of port 1 has started, seen before
            // the pin noise of the PHY's invalid window
            @(posedge side[1].phy.line_dv);
            #(16.0);
            $display("%0t eth_rx reset of port 1 for %0d ns inside a frame", $time, reset_ns);
            reset_step = 1;
            force_domain_reset;
            #(reset_ns);
            release_domain_reset;
            reset_step = 2;
            @(posedge side[1].phy.line_dv);
            rx_cut_over = 1'b1;
            #(20000.0);
            reset_done = 1'b1;
        end
    endtask

    task eth_rx_reset_checks;
        begin
            $display("eth_rx reset: taken_in_reset=%0d first_cycle_in_frame=%0d cut_frame_good=%0d next_frame_good=%0d",
                     rx_taken_in_reset, rx_first_in_frame, rx_cut_good, rx_next_good);
            check(reset_step == 2 && rx_first_seen, "eth_rx reset of port 1 applied");
            check(rx_taken_in_reset == 0, "no record written to the receive FIFO in reset");
            check(rx_first_in_frame, "a frame on the wire in the first cycle after the reset");
            check(!rx_cut_good, "the frame cut by the reset is not taken as good");
            check(rx_next_good, "the next frame is taken");
        end
    endtask

    initial begin
        wait (traffic_on === 1'b1);
        if (reset_domain != "none") begin
            #(reset_at_us * 1000.0);
            case (reset_domain)
                "sdram": reset_sdram;
                "fe":    reset_fe;
                "core":  reset_core;
                "reg":   reset_reg;
                "eth_rx": reset_eth_rx;
                default: $display("FAIL unknown reset domain %0s", reset_domain);
            endcase
        end
    end

    task reset_window;
        integer handle;
        integer link;
        begin
            handle = $fopen("loss_window.txt", "w");
            $fdisplay(handle, "# frames of each link that the %0s reset may lose", reset_domain);
            for (link = 0; link < 8; link = link + 1)
                $fdisplay(handle, "LINK %0d %0d %0d", link, lose_from[link], deliver_from[link]);
            if (reset_domain == "sdram") begin
                // only connections reset by a read error may lose frames
                for (link = 0; link < read_errors; link = link + 1)
                    $fdisplay(handle, "CONN %0d %0d", read_error_port[link], read_error_conn[link]);
            end
            $fclose(handle);
        end
    endtask

    task domain_reset_checks;
        begin
            reset_window;
            case (reset_domain)
                "sdram": sdram_reset_checks;
                "fe":    fe_reset_checks;
                "core":  core_reset_checks;
                "reg":   reg_reset_checks;
                "eth_rx": eth_rx_reset_checks;
                default: check(1'b0, "known reset domain");
            endcase
        end
    endtask

    // ------------------------------------------------------------------------
    // ARP request across a loss of the oscillator
    // ------------------------------------------------------------------------
    // On a board whose PHYs take their clock from the oscillator, RXC stops
    // with it. Once every payload has been delivered, the oscillator and RXC
    // of one port stop together while the port's ARP reply is on the wire,
    // or while the reply waits behind a retransmission. The three PLLs lose
    // lock, which resets every domain and clears the port addresses. After
    // the lock the addresses are written again over SPI and RXC returns, each
    // at its own time, and a new request must be answered with the port's
    // own addresses. No reply to the earlier request and no frame with a
    // zero address may leave any port.
    integer arp_loss_port;
    integer arp_loss_wait;
    integer osc_stop_us;
    integer rxc_back_us;
    reg     arp_loss_watch;
    reg     arp_loss_asked;
    reg     arp_stop_watch;
    reg     arp_setup_ok;
    reg     arp_port_up;
    real    arp_stop_ns;
    real    arp_unlock_ns;
    real    arp_relock_ns;

    initial begin
        arp_loss_port  = -1;
        arp_loss_wait  = 0;
        osc_stop_us    = 10;
        rxc_back_us    = 60;
        arp_loss_watch = 1'b0;
        arp_loss_asked = 1'b0;
        arp_stop_watch = 1'b0;
        arp_setup_ok   = 1'b0;
        arp_port_up    = 1'b0;
        if ($value$plusargs("arp_loss_port=%d", arp_loss_port)) ;
        if ($value$plusargs("arp_loss_wait=%d", arp_loss_wait)) ;
        if ($value$plusargs("osc_stop_us=%d", osc_stop_us)) ;
        if ($value$plusargs("rxc_back_us=%d", rxc_back_us)) ;
    end

    // transmitter state and frames at the far end, per port
    generate
        for (p = 0; p < 4; p = p + 1) begin : arp_watch
            localparam [47:0] ENDPOINT_MAC = 48'h02_52_54_00_01_00 + p;
            localparam [31:0] ENDPOINT_IP  = 32'h0A_00_10_01 + (p << 8);
            localparam [47:0] PEER_MAC     = 48'h02_43_52_00_02_00 + p;
            localparam [31:0] PEER_IP      = 32'h0A_00_10_80 + (p << 8);

            wire       pending   = dut.port[p].mac.arp_pending;
            wire       frame_arp = dut.port[p].mac.transmitter.frame_arp;
            wire [2:0] state     = dut.port[p].mac.transmitter.state;
            wire [5:0] count     = dut.port[p].mac.transmitter.count;
            wire       long_data = !frame_arp && state == 3'd3 && dut.port[p].mac.transmitter.payload_length >= 11'd512;
            wire       loaded    = dut.port[p].mac.rx_config_loaded;
            wire       asking    = side[p].peer_tx_valid || side[p].phy.line_dv;
            wire [31:0] requests = side[p].peer.arp_requests_sent;

            reg [7:0] head [0:41];
            integer   length;
            integer   zero;
            integer   stale;
            integer   answered;
            integer   wrong;
            integer   taken;
            real      answered_ns;
            real      taken_ns;
            reg       reply_sent;
            reg       reply_started;

            wire [47:0] destination = {head[0], head[1], head[2], head[3], head[4], head[5]};
            wire [47:0] source      = {head[6], head[7], head[8], head[9], head[10], head[11]};
            wire [15:0] ethertype   = {head[12], head[13]};
            wire [15:0] operation   = {head[20], head[21]};
            wire [47:0] sender_mac  = {head[22], head[23], head[24], head[25], head[26], head[27]};
            wire [31:0] sender_ip   = {head[28], head[29], head[30], head[31]};
            wire [47:0] target_mac  = {head[32], head[33], head[34], head[35], head[36], head[37]};
            wire [31:0] target_ip   = {head[38], head[39], head[40], head[41]};

            initial begin
                length        = 0;
                zero          = 0;
                stale         = 0;
                answered      = 0;
                wrong         = 0;
                taken         = 0;
                answered_ns   = 0.0;
                taken_ns      = 0.0;
                reply_sent    = 1'b0;
                reply_started = 1'b0;
            end

            // Only frames with a good FCS count, because a frame that the
            // PLL loss cuts never reaches a host.
            always @(posedge side[p].peer_rx_clk) begin
                if (side[p].peer_rx_valid) begin
                    if (length < 42)
                        head[length] = side[p].peer_rx_byte;
                    length = length + 1;
                end
                if (side[p].peer_rx_end) begin
                    if (arp_loss_watch && side[p].peer_rx_fcs_ok && side[p].peer_rx_preamble_ok &&
                        !side[p].peer_rx_error && length >= 64) begin
                        if (source == 48'd0 || (ethertype == 16'h0806 && (sender_mac == 48'd0 || sender_ip == 32'd0)))
                            zero = zero + 1;
                        if (ethertype == 16'h0806 && operation == 16'd2) begin
                            $display("%0t ARP reply of port %0d after the PLL loss: source %h, sender %h %h, target %h %h",
                                     $time, p, source, sender_mac, sender_ip, target_mac, target_ip);
                            if (!arp_loss_asked)
                                stale = stale + 1;
                            else if (length == 64 && destination == PEER_MAC && source == ENDPOINT_MAC &&
                                     sender_mac == ENDPOINT_MAC && sender_ip == ENDPOINT_IP &&
                                     target_mac == PEER_MAC && target_ip == PEER_IP) begin
                                answered = answered + 1;
                                if (answered == 1)
                                    answered_ns = $realtime;
                            end else
                                wrong = wrong + 1;
                        end
                    end
                    length = 0;
                end
            end

            // requests matched by the receiver
            always @(posedge dut.port[p].mac.eth_rx_clk)
                if (arp_loss_watch && dut.port[p].mac.arp_request === 1'b1) begin
                    taken    = taken + 1;
                    taken_ns = $realtime;
                    $display("%0t ARP request taken by the receiver of port %0d", $time, p);
                end

            // replies sent or started between the stop and the loss of lock
            always @(posedge dut.eth_tx_clk)
                if (arp_stop_watch) begin
                    if (dut.port[p].mac.tx_arp_sent)
                        reply_sent <= 1'b1;
                    if (frame_arp && state == 3'd1)
                        reply_started <= 1'b1;
                end
        end
    endgenerate

    wire [3:0] arp_long_port    = {arp_watch[3].long_data, arp_watch[2].long_data, arp_watch[1].long_data, arp_watch[0].long_data};
    wire [3:0] arp_pending_port = {arp_watch[3].pending, arp_watch[2].pending, arp_watch[1].pending, arp_watch[0].pending};
    wire [3:0] arp_frame_port   = {arp_watch[3].frame_arp, arp_watch[2].frame_arp, arp_watch[1].frame_arp, arp_watch[0].frame_arp};
    wire [3:0] arp_loaded_port  = {arp_watch[3].loaded, arp_watch[2].loaded, arp_watch[1].loaded, arp_watch[0].loaded};
    wire [3:0] arp_replied_port = {arp_watch[3].reply_sent, arp_watch[2].reply_sent, arp_watch[1].reply_sent, arp_watch[0].reply_sent};
    wire [3:0] arp_started_port = {arp_watch[3].reply_started, arp_watch[2].reply_started, arp_watch[1].reply_started, arp_watch[0].reply_started};
    wire [3:0] arp_asking_port  = {arp_watch[3].asking, arp_watch[2].asking, arp_watch[1].asking, arp_watch[0].asking};

    function [2:0] arp_state;
        input integer port;
        case (port)
            0: arp_state = arp_watch[0].state;
            1: arp_state = arp_watch[1].state;
            2: arp_state = arp_watch[2].state;
            default: arp_state = arp_watch[3].state;
        endcase
    endfunction

    function [5:0] arp_count;
        input integer port;
        case (port)
            0: arp_count = arp_watch[0].count;
            1: arp_count = arp_watch[1].count;
            2: arp_count = arp_watch[2].count;
            default: arp_count = arp_watch[3].count;
        endcase
    endfunction

    // The last ACKs of the watched port are lost from the moment its last
    // payload arrives, so that port retransmits a packet whose payload has
    // already been delivered.
    generate
        for (p = 0; p < 4; p = p + 1) begin : ack_cut
            always @(side[p].peer.delivered_bytes)
                if (p == arp_loss_port && arp_loss_wait && expected_bytes[p] > 0 &&
                    side[p].peer.delivered_bytes >= expected_bytes[p])
                    side[p].peer.control_loss_permille = 1000;
        end
    endgenerate

    function [31:0] arp_requests;
        input integer port;
        case (port)
            0: arp_requests = arp_watch[0].requests;
            1: arp_requests = arp_watch[1].requests;
            2: arp_requests = arp_watch[2].requests;
            default: arp_requests = arp_watch[3].requests;
        endcase
    endfunction

    task ask_peer;
        input integer port;
        case (port)
            0: side[0].peer.arp_request_pending = 1'b1;
            1: side[1].peer.arp_request_pending = 1'b1;
            2: side[2].peer.arp_request_pending = 1'b1;
            default: side[3].peer.arp_request_pending = 1'b1;
        endcase
    endtask

    task arp_across_pll_loss;
        integer cycles;
        integer port;
        begin
            // a retransmission of the port, at least 512 bytes long, starts its payload
            if (arp_loss_wait) begin
                cycles = 0;
                while (!arp_long_port[arp_loss_port] && cycles < 125000) begin
                    @(posedge dut.eth_tx_clk);
                    #(1.0);
                    cycles = cycles + 1;
                end
                $display("%0t data frame of port %0d on the wire after every payload was delivered: %0d",
                         $time, arp_loss_port, cycles < 125000);
            end

            // The oscillator stops at the reply's ninth header byte, or as
            // soon as the reply is pending behind the data frame.
            ask_peer(arp_loss_port);
            cycles = 0;
            while (!(arp_loss_wait ? arp_pending_port[arp_loss_port] :
                     arp_frame_port[arp_loss_port] && arp_state(arp_loss_port) == 3'd2 && arp_count(arp_loss_port) == 6'd8) &&
                   cycles < 20000) begin
                @(posedge dut.eth_tx_clk);
                #(1.0);
                cycles = cycles + 1;
            end
            arp_setup_ok = arp_loss_wait ? arp_pending_port[arp_loss_port] && !arp_frame_port[arp_loss_port] &&
                                           arp_state(arp_loss_port) != 3'd0 :
                                           arp_frame_port[arp_loss_port] && arp_state(arp_loss_port) != 3'd0 &&
                                           arp_state(arp_loss_port) != 3'd6;
            arp_stop_watch = 1'b1;
            arp_loss_watch = 1'b1;
            osc_running    = 1'b0;
            wait (osc_gate == 1'b0);
            wait (phy_rxc[arp_loss_port] == 1'b0);
            rxc_running[arp_loss_port] = 1'b0;
            arp_stop_ns = $realtime;

            // The PLL loss resets sdram as an sdram reset alone does, so a
            // burst may be cut. The new initialization of 200 us issues no
            // refresh, which the model reports as the refresh interval
            // exceeded (Specification, Section 3.7).
            memory0.warm_reset_begin;
            memory1.warm_reset_begin;
            $display("%0t oscillator and RXC of port %0d stopped for %0d us, ARP reply %0s",
                     $time, arp_loss_port, osc_stop_us, arp_loss_wait ? "waiting behind a data frame" : "on the wire");

            // every PLL loses lock two input periods later
            while ((dut.core_locked || dut.eth_locked || dut.sdram_locked) && $realtime < arp_stop_ns + 2000.0)
                #(10.0);
            arp_stop_watch = 1'b0;
            arp_unlock_ns  = $realtime;
            if (arp_loss_wait ? arp_started_port[arp_loss_port] : arp_replied_port[arp_loss_port])
                arp_setup_ok = 1'b0;
            $display("%0t PLLs unlocked: core %0d eth %0d sdram %0d", $time, dut.core_locked, dut.eth_locked, dut.sdram_locked);

            #(arp_stop_ns + osc_stop_us * 1000.0 - $realtime);
            osc_running = 1'b1;
            while (!(dut.core_locked === 1'b1 && dut.eth_locked === 1'b1 && dut.sdram_locked === 1'b1) &&
                   $realtime < arp_stop_ns + osc_stop_us * 1000.0 + 10000.0)
                #(10.0);
            arp_relock_ns = $realtime;
            $display("%0t PLLs locked again", $time);

            // addresses over SPI 30 us after the lock, the watched port first
            fork
                begin
                    #(30000.0);
                    configure_port(arp_loss_port, retransmit_sweeps, probe_interval);
                    $display("%0t port %0d addresses written again", $time, arp_loss_port);
                    for (port = 0; port < 4; port = port + 1)
                        if (port != arp_loss_port)
                            configure_port(port, retransmit_sweeps, probe_interval);
                end
                begin
                    #(rxc_back_us * 1000.0);
                    wait (phy_rxc[arp_loss_port] == 1'b0);
                    rxc_running[arp_loss_port] = 1'b1;
                    $display("%0t RXC of port %0d running again", $time, arp_loss_port);
                end
            join

            // a new request once the port's receiver is up and loaded
            while (!(dut.eth_rx_rst[arp_loss_port] === 1'b0 && arp_loaded_port[arp_loss_port] === 1'b1) &&
                   $realtime < arp_relock_ns + (rxc_back_us + 400) * 1000.0)
                #(1000.0);
            arp_port_up = dut.eth_rx_rst[arp_loss_port] === 1'b0 && arp_loaded_port[arp_loss_port] === 1'b1;
            $display("%0t port %0d receiver up again: %0d", $time, arp_loss_port, arp_port_up);
            #(5000.0);
            arp_loss_asked = 1'b1;
            ask_peer(arp_loss_port);
            #(50000.0);
        end
    endtask

    task arp_loss_checks;
        integer zero;
        integer stale;
        integer answered;
        integer wrong;
        begin
            zero = arp_watch[0].zero + arp_watch[1].zero + arp_watch[2].zero + arp_watch[3].zero;
            case (arp_loss_port)
                0: begin stale = arp_watch[0].stale; answered = arp_watch[0].answered; wrong = arp_watch[0].wrong; end
                1: begin stale = arp_watch[1].stale; answered = arp_watch[1].answered; wrong = arp_watch[1].wrong; end
                2: begin stale = arp_watch[2].stale; answered = arp_watch[2].answered; wrong = arp_watch[2].wrong; end
                default: begin stale = arp_watch[3].stale; answered = arp_watch[3].answered; wrong = arp_watch[3].wrong; end
            endcase
            $display("ARP across a PLL loss: port=%0d stopped_at_us=%0.1f unlocked_after_ns=%0.1f locked_at_us=%0.1f stale=%0d answered=%0d wrong=%0d zero_address=%0d port_up=%0d",
                     arp_loss_port, arp_stop_ns / 1000.0, arp_unlock_ns - arp_stop_ns, arp_relock_ns / 1000.0,
                     stale, answered, wrong, zero, arp_port_up);
            check(arp_setup_ok, arp_loss_wait ? "ARP reply waits behind a data frame until the PLLs lose lock" :
                                                "ARP reply on the wire until the PLLs lose lock");
            check(stale == 0, "no ARP reply to the request from before the PLL loss");
            check(zero == 0, "no frame with a zero source or sender after the PLL loss");
            check(arp_port_up && answered == 1 && wrong == 0,
                  "ARP request after the PLL loss answered once, own addresses");
        end
    endtask

    // ------------------------------------------------------------------------
    // ARP request before the Ethernet PLL locks
    // ------------------------------------------------------------------------
    // A PHY with its own crystal keeps RXC running while the oscillator
    // stops. The core and SDRAM PLLs lock again first, and the Ethernet PLL
    // later (+eth_pll_late_us of the PLL model), so eth_tx has no clock for
    // that time. The addresses are written 30 us after the core lock, and a
    // request that ends on the port before the Ethernet PLL locks must be
    // answered once with them after it locks.
    localparam real ETH_LATE_MIN_NS = 180000.0;
    localparam real ETH_LATE_MAX_NS = 300000.0;
    localparam real REPLY_WITHIN_NS = 250000.0;

    integer arp_request_at_us;
    real    core_lock_ns;
    real    sdram_lock_ns;
    real    eth_lock_ns;
    real    arp_config_ns;
    real    arp_asked_ns;
    real    arp_request_end_ns;
    reg     arp_domains_ok;

    initial begin
        arp_request_at_us  = 0;
        core_lock_ns       = 0.0;
        sdram_lock_ns      = 0.0;
        eth_lock_ns        = 0.0;
        arp_config_ns      = 0.0;
        arp_asked_ns       = 0.0;
        arp_request_end_ns = 0.0;
        arp_domains_ok     = 1'b0;
        if ($value$plusargs("arp_request_at_us=%d", arp_request_at_us)) ;
    end

    // lock times
    always @(dut.core_locked)
        if (arp_request_at_us > 0) begin
            $display("%0t core PLL lock %0d", $time, dut.core_locked);
            if (dut.core_locked === 1'b1)
                core_lock_ns = $realtime;
        end

    always @(dut.sdram_locked)
        if (arp_request_at_us > 0) begin
            $display("%0t SDRAM PLL lock %0d", $time, dut.sdram_locked);
            if (dut.sdram_locked === 1'b1)
                sdram_lock_ns = $realtime;
        end

    always @(dut.eth_locked)
        if (arp_request_at_us > 0) begin
            $display("%0t Ethernet PLL lock %0d", $time, dut.eth_locked);
            if (dut.eth_locked === 1'b1)
                eth_lock_ns = $realtime;
        end

    task arp_before_eth_lock;
        integer port;
        integer sent;
        real    ask_ns;
        begin
            arp_loss_watch = 1'b1;
            osc_running    = 1'b0;
            wait (osc_gate == 1'b0);
            arp_stop_ns = $realtime;
            memory0.warm_reset_begin;
            memory1.warm_reset_begin;
            $display("%0t oscillator stopped for %0d us, RXC of port %0d running", $time, osc_stop_us, arp_loss_port);

            while ((dut.core_locked || dut.eth_locked || dut.sdram_locked) && $realtime < arp_stop_ns + 2000.0)
                #(10.0);
            arp_unlock_ns = $realtime;
            $display("%0t PLLs unlocked: core %0d eth %0d sdram %0d", $time, dut.core_locked, dut.eth_locked, dut.sdram_locked);

            // lock times after the stop only
            core_lock_ns  = 0.0;
            sdram_lock_ns = 0.0;
            eth_lock_ns   = 0.0;
            #(arp_stop_ns + osc_stop_us * 1000.0 - $realtime);
            osc_running = 1'b1;
            while (dut.core_locked !== 1'b1 && $realtime < arp_stop_ns + osc_stop_us * 1000.0 + 10000.0)
                #(10.0);
            arp_relock_ns = $realtime;

            // addresses over SPI 30 us after the core lock, the watched port first
            #(arp_relock_ns + 30000.0 - $realtime);
            configure_port(arp_loss_port, retransmit_sweeps, probe_interval);
            arp_config_ns = $realtime;
            $display("%0t port %0d addresses written again", $time, arp_loss_port);
            fork
                for (port = 0; port < 4; port = port + 1)
                    if (port != arp_loss_port)
                        configure_port(port, retransmit_sweeps, probe_interval);
                begin
                    // A request takes about 0.7 us from the ask to its end.
                    ask_ns = arp_relock_ns + arp_request_at_us * 1000.0 - 700.0;
                    while (!(dut.eth_rx_rst[arp_loss_port] === 1'b0 && arp_loaded_port[arp_loss_port] === 1'b1) &&
                           $realtime < arp_relock_ns + 400000.0)
                        #(100.0);
                    arp_port_up = dut.eth_rx_rst[arp_loss_port] === 1'b0 && arp_loaded_port[arp_loss_port] === 1'b1;
                    $display("%0t port %0d receiver up again: %0d", $time, arp_loss_port, arp_port_up);
                    if ($realtime < ask_ns)
                        #(ask_ns - $realtime);

                    sent = arp_requests(arp_loss_port);
                    arp_loss_asked = 1'b1;
                    arp_asked_ns   = $realtime;
                    ask_peer(arp_loss_port);
                    while (arp_requests(arp_loss_port) == sent && $realtime < arp_asked_ns + 20000.0)
                        #(1.0);
                    #(1.0);
                    while (arp_asking_port[arp_loss_port] && $realtime < arp_asked_ns + 20000.0)
                        #(1.0);
                    arp_request_end_ns = $realtime;
                    arp_domains_ok = dut.core_rst === 1'b0 && dut.eth_tx_rst === 1'b1 && dut.eth_locked === 1'b0;
                    $display("%0t ARP request of port %0d ended on the wire, %0.1f us after the core lock: core_rst %0d eth_tx_rst %0d eth_locked %0d",
                             $time, arp_loss_port, ($realtime - arp_relock_ns) / 1000.0,
                             dut.core_rst, dut.eth_tx_rst, dut.eth_locked);
                end
            join

            // the reply window after the Ethernet lock
            while (dut.eth_locked !== 1'b1 && $realtime < arp_relock_ns + ETH_LATE_MAX_NS + 100000.0)
                #(1000.0);
            if (dut.eth_locked === 1'b1 && $realtime < eth_lock_ns + REPLY_WITHIN_NS)
                #(eth_lock_ns + REPLY_WITHIN_NS - $realtime);
        end
    endtask

    task arp_late_checks;
        integer zero;
        integer stale;
        integer answered;
        integer wrong;
        integer taken;
        real    answered_ns;
        real    taken_ns;
        reg [31:0] replies;
        reg [31:0] dropped;
        begin
            zero = arp_watch[0].zero + arp_watch[1].zero + arp_watch[2].zero + arp_watch[3].zero;
            case (arp_loss_port)
                0: begin stale = arp_watch[0].stale; answered = arp_watch[0].answered; wrong = arp_watch[0].wrong;
                         taken = arp_watch[0].taken; taken_ns = arp_watch[0].taken_ns; answered_ns = arp_watch[0].answered_ns; end
                1: begin stale = arp_watch[1].stale; answered = arp_watch[1].answered; wrong = arp_watch[1].wrong;
                         taken = arp_watch[1].taken; taken_ns = arp_watch[1].taken_ns; answered_ns = arp_watch[1].answered_ns; end
                2: begin stale = arp_watch[2].stale; answered = arp_watch[2].answered; wrong = arp_watch[2].wrong;
                         taken = arp_watch[2].taken; taken_ns = arp_watch[2].taken_ns; answered_ns = arp_watch[2].answered_ns; end
                default: begin stale = arp_watch[3].stale; answered = arp_watch[3].answered; wrong = arp_watch[3].wrong;
                         taken = arp_watch[3].taken; taken_ns = arp_watch[3].taken_ns; answered_ns = arp_watch[3].answered_ns; end
            endcase
            read_register(port_register(arp_loss_port, REG_MAC_COUNT + 16'd4), replies);
            read_register(port_register(arp_loss_port, REG_MAC_COUNT + 16'd20), dropped);
            $display("ARP before the Ethernet lock: port=%0d stopped_at_us=%0.1f core_lock_us=%0.1f sdram_lock_us=%0.1f eth_lock_us=%0.1f addresses_us=%0.1f request_end_us=%0.1f taken=%0d taken_us=%0.1f reply_us=%0.1f",
                     arp_loss_port, arp_stop_ns / 1000.0, core_lock_ns / 1000.0, sdram_lock_ns / 1000.0, eth_lock_ns / 1000.0,
                     arp_config_ns / 1000.0, arp_request_end_ns / 1000.0, taken, taken_ns / 1000.0, answered_ns / 1000.0);
            $display("ARP before the Ethernet lock: stale=%0d answered=%0d wrong=%0d zero_address=%0d port_up=%0d mac_arp_replies=%0d mac_dropped=%0d",
                     stale, answered, wrong, zero, arp_port_up, replies, dropped);

            check(core_lock_ns > 0.0 && sdram_lock_ns > 0.0 && eth_lock_ns >= core_lock_ns + ETH_LATE_MIN_NS &&
                  eth_lock_ns <= core_lock_ns + ETH_LATE_MAX_NS,
                  "Ethernet PLL locks 180 to 300 us after the core PLL");
            check(arp_port_up && arp_request_end_ns > arp_config_ns && arp_request_end_ns < eth_lock_ns && arp_domains_ok,
                  "ARP request ends after the addresses, eth_tx in reset");
            check(taken == 1 && taken_ns > arp_config_ns && taken_ns < eth_lock_ns,
                  "receiver takes the ARP request before the Ethernet lock");
            check(stale == 0, "no ARP reply before the request");
            check(zero == 0, "no frame with a zero source or sender after the PLL loss");
            check(answered == 1 && wrong == 0 && answered_ns > eth_lock_ns && answered_ns <= eth_lock_ns + REPLY_WITHIN_NS,
                  "ARP request before the Ethernet lock answered once");
            check(replies == 1, "MAC event 1 counts the ARP reply");
        end
    endtask
`endif

    // ========================================================================
    // Main sequence
    // ========================================================================
    integer port;
    integer link;
    integer polls;
    real    now_us;

    initial begin
        traffic_on = 1'b0;
        timed_out  = 1'b0;
        start_ns   = 0.0;
        inputs_done_ns = 0.0;

        // power-up and lock
        read_expected;
        wait (dut.core_locked === 1'b1 && dut.eth_locked === 1'b1 && dut.sdram_locked === 1'b1);
        locked_ns = $realtime;
        wait (dut.reg_rst === 1'b0);
        #(2000.0);
        x_watch = 1'b1;
        read_register(REG_ID, read_data);
        check(read_data == REG_ID_VALUE, "ID register");
        read_register(REG_PLL_LOCK, read_data);
        check(read_data[2:0] == 3'b111, "all three PLLs locked");
        polls = 0;
        read_register(REG_CLOCK_PRESENT, read_data);
        while (read_data[4:0] != 5'b11111 && polls < 100) begin
            polls = polls + 1;
            #(5000.0);
            read_register(REG_CLOCK_PRESENT, read_data);
        end
        check(read_data[4:0] == 5'b11111, "every RXC and the forwarded clock present");

        // ports and connections
        trace[0].open_trace;
        trace[1].open_trace;
        trace[2].open_trace;
        trace[3].open_trace;
        trace_on = 1'b1;
        open_logs;
        set_peers;
        for (port = 0; port < 4; port = port + 1)
            configure_port(port, retransmit_sweeps, probe_interval);
        side[0].peer.arp_request_pending = 1'b1;
        open_connections;
        while ($realtime < locked_ns + 230000.0)
            #(1000.0);
        $display("%0t %0d connections opened, traffic starts", $time, opens);

        // traffic
        start_ns   = $realtime;
        traffic_on = 1'b1;
        while (link_idle != 8'hFF || $realtime < start_ns + 2000.0)
            #(1000.0);
        inputs_done_ns = $realtime;
        $display("%0t front-end stimulus sent", $time);

        while (!(reset_lossy ? all_settled(0) : all_delivered(0)) && $realtime < start_ns + timeout_us * 1000.0)
            #(1000.0);
        if (!(reset_lossy ? all_settled(0) : all_delivered(0))) begin
            timed_out = 1'b1;
            $display("%0t TIMEOUT after %0d us of traffic", $time, timeout_us);
        end
`ifndef NETLIST_DUT
        if (arp_loss_port >= 0 && arp_request_at_us > 0)
            arp_before_eth_lock;
        else if (arp_loss_port >= 0)
            arp_across_pll_loss;
`endif
        #(20000.0);
        finish_run;
    end

    task finish_run;
        real    in_rate;
        real    out_rate;
        real    span;
        integer link;
        integer overflows;
        begin
            trace_on = 1'b0;

            // A frame is dropped at a link FIFO only when its consumer falls
            // behind, which none of the cases forces.
            overflows = 0;
            for (link = 0; link < 8; link = link + 1) begin
                read_register(REG_LINK_BASE + 16'h0010 * link + REG_LINK_ERRORS, read_data);
                if (read_data[31:16] != 0)
                    $display("link %0d: %0d frames lost to a full link FIFO", link, read_data[31:16]);
                overflows = overflows + read_data[31:16];
            end
            for (port = 0; port < 4; port = port + 1) begin
                case (port)
                    0: side[0].peer.report;
                    1: side[1].peer.report;
                    2: side[2].peer.report;
                    default: side[3].peer.report;
                endcase
            end
            side[0].peer.close_log;
            side[1].peer.close_log;
            side[2].peer.close_log;
            side[3].peer.close_log;
            for (port = 0; port < 4; port = port + 1)
                case (port)
                    0: $fclose(trace[0].handle);
                    1: $fclose(trace[1].handle);
                    2: $fclose(trace[2].handle);
                    default: $fclose(trace[3].handle);
                endcase

            // rates over the time the front end was sending
            span = inputs_done_ns - start_ns;
            for (port = 0; port < 4; port = port + 1) begin
                in_rate = (span > 0.0) ? expected_bytes[port] * 1000.0 / span : 0.0;
                case (port)
                    0: out_rate = side[0].peer.delivered_bytes * 1000.0 / (side[0].peer.last_delivery_ns - start_ns + 1.0);
                    1: out_rate = side[1].peer.delivered_bytes * 1000.0 / (side[1].peer.last_delivery_ns - start_ns + 1.0);
                    2: out_rate = side[2].peer.delivered_bytes * 1000.0 / (side[2].peer.last_delivery_ns - start_ns + 1.0);
                    default: out_rate = side[3].peer.delivered_bytes * 1000.0 / (side[3].peer.last_delivery_ns - start_ns + 1.0);
                endcase
                $display("RATE port=%0d in_bytes=%0d in_MBps=%0.1f delivered_bytes=%0d delivered_MBps=%0.1f",
                         port, expected_bytes[port], in_rate, peer_bytes(port), out_rate);
            end

            check(!timed_out, "every expected payload delivered before the time-out");
            check(overflows == 0, "no frame lost to a full link FIFO");
            for (port = 0; port < 4; port = port + 1) begin
                if (peer_bytes(port) != expected_bytes[port])
                    $display("port %0d delivered %0d of %0d bytes", port, peer_bytes(port), expected_bytes[port]);
                // frames lost to a reset are judged by the delivery check
                if (!reset_lossy)
                    check(peer_bytes(port) == expected_bytes[port], "delivered bytes equal the expected bytes");
            end
            check(side[0].peer.protocol_errors == 0 && side[1].peer.protocol_errors == 0 &&
                  side[2].peer.protocol_errors == 0 && side[3].peer.protocol_errors == 0,
                  "no transport protocol error at the far ends");
            check(side[0].peer.order_errors == 0 && side[1].peer.order_errors == 0 &&
                  side[2].peer.order_errors == 0 && side[3].peer.order_errors == 0,
                  "first sends leave in release order");
            check(side[0].peer.arp_replies_seen == 1, "ARP request answered");
            check(side[0].phy.timing_errors == 0 && side[1].phy.timing_errors == 0 &&
                  side[2].phy.timing_errors == 0 && side[3].phy.timing_errors == 0,
                  "RGMII transmit setup and hold at the PHYs");
            check(memory0.errors == memory0.refresh_errors, "SDRAM channel 0 timing and protocol");
            check(memory1.errors == memory1.refresh_errors, "SDRAM channel 1 timing and protocol");
            check(memory0.refresh_errors == 0, "SDRAM channel 0 refresh interval");
            check(memory1.refresh_errors == 0, "SDRAM channel 1 refresh interval");
            check(memory0.write_beats > 0 && memory1.write_beats > 0, "both SDRAM channels written");
            check(x_events == 0, "no unknown value on a control output after reset");
            if (stop_port >= 0) begin
                check(stop_seen_lost, "stopped RXC declared lost");
                check(stop_seen_down && stop_seen_up, "stopped port went down and came back");
            end
`ifndef NETLIST_DUT
            if (tx_reset_port >= 0)
                eth_tx_reset_checks;
            if (reset_domain != "none")
                domain_reset_checks;
            if (arp_loss_port >= 0 && arp_request_at_us > 0)
                arp_late_checks;
            else if (arp_loss_port >= 0)
                arp_loss_checks;
`endif
            $display("SIM time_us=%0.1f traffic_us=%0.1f", $realtime / 1000.0, ($realtime - start_ns) / 1000.0);
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end
    endtask

endmodule
