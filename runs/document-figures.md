# Document Figures

Two figures of the specification come from short simulations that are not part of any test. Both benches are given here whole, so either figure can be made again with Icarus Verilog 13 from the RTL of the commit named.

## 1. Sweep pass with the engine idle

The bench drives one `transport_engine` with no new packets, no control records and no done reports, the scrub tick of the scrubber (one in 64 cycles) and a 90 MHz clock. After the rebuild it opens all 256 connections (quota and windows 100), or none for the first row with the open loop removed, and prints the cycles between two ends of the sweep pass (`ev_scrub_wrap`). The far end never answers, so every open connection stays OPENING. The probe interval was 1, 64 and 3,516 units and the port up or down.

RTL of commit f94ddca, engine microcode with the port-down tests of the scrub slot and the release steps (the same figures came from the RTL of 65c0f82):

| Connections | Probe interval | Port | Cycles per pass |
|---|---|---|---|
| all CLOSED | 64 | up | 8,456 to 8,458 |
| 256 OPENING | 1 or 64 | up or down | 10,272 to 10,285 |
| 256 OPENING | 3,516 | up or down | 10,488 |

The specification, Sections 3.5 and 4.8, gives 8,456 cycles (94 us) and 10,488 cycles (117 us). Passes under load were not measured.

```verilog
`timescale 1ns/1ps
module tb_idle2;
    reg clk = 0; always #5.555 clk = ~clk;
    reg [2:0] rst = 3'b111;
    reg tick = 0; reg [5:0] tc = 0;
    always @(posedge clk) begin tc <= tc + 1; tick <= (tc == 63); end
    wire wrap; wire [2:0] done;
    reg [71:0] command = 0; reg [2:0] cv = 0;
    reg [25:0] cfgw;
    initial cfgw = {6'd2, 16'd`PI, 4'd15};
    transport_engine dut(.core_clk(clk), .core_rst_tmr(rst), .new_valid(1'b0), .new_conn(8'd0), .new_class(1'b0), .new_length(11'd0), .new_parity(1'b0),
      .ctrl_valid(1'b0), .ctrl_type(2'd0), .ctrl_class(1'b0), .ctrl_conn(8'd0), .ctrl_value(16'd0), .ctrl_incarnation(16'd0), .ctrl_parity(1'b0),
      .rel_ready(1'b1), .done_valid(1'b0), .done_slot(12'd0), .probe_ready(1'b1), .cmd_valid_tmr(cv), .cmd_data_tmr({3{command}}), .cmd_done_tmr(done),
      .cfg_tmr({3{cfgw}}), .port_down_tmr({3{1'b`DOWN}}), .scrub_tick(tick), .ev_scrub_wrap(wrap), .rd_error_valid(1'b0), .rd_error_slot(12'd0));
    integer cyc = 0, last = 0, n = 0, k;
    reg go = 0;
    always @(posedge clk) begin
        cyc <= cyc + 1;
        if (wrap && go) begin $display("wrap at %0d delta %0d", cyc, cyc - last); last <= cyc; n <= n + 1; if (n == 5) $finish; end
        else if (wrap) last <= cyc;
    end
    initial begin #200 rst = 0; repeat (20000) @(posedge clk);
        for (k = 0; k < 256; k = k + 1) begin
            @(negedge clk); command = {2'd1, 1'b0, k[7:0], 16'd5, 13'd100, 16'd100, 16'd100}; cv = 3'b111;
            @(negedge clk); cv = 0;
            while (!done[0]) @(posedge clk);
            @(posedge clk);
        end
        $display("opened at %0d", cyc); go = 1;
        #20000000 $finish; end
endmodule
```

Build and run, from the repository root, with the bench saved as tb_idle2.v:

```
iverilog -g2005 -DPI=3516 -DDOWN=0 -I rtl/include -s tb_idle2 -o idle.vvp \
    $(sed 's/#.*//' rtl/common/files.f rtl/transport/files.f) tb_idle2.v && vvp -n idle.vvp
```

## 2. Read-to-write turnaround on the SDRAM data pins

The SDRAM controller unit testbench was run under Icarus with one monitor added, which records the time at which the SDRAM model stops driving DQ and the time at which the controller's pads start to drive it (`release_pipe[1]` falling). The run used `+zero_io_delays`, so the pin models carry no delay.

| RTL | Capture lag | Gaps seen (12 read-to-write changes) |
|---|---|---|
| 65c0f82 | 90 degrees | 22.10 ns (9), 92.10 ns (3) |
| f94ddca | 270 degrees | 17.10 ns (9), 87.10 ns (3) |

At 270 degrees the drive enable is taken on the capture clock straight from the `sdram_clk` register, which moved the first driven edge 5 ns earlier. The specification, Section 3.7, gives 17.1 ns. With the pin delays on, the model's drive signal is taken at the IDDRX1F rather than the pin, so its 12.19 ns is not a pin figure; the pin figure is the budget's, Interface, Section 6.2.

```verilog
    // added before the final endmodule of tests/unit/sdram_controller/tb_sdram_controller.v
    realtime model_off = 0; reg prev_drive = 0, prev_t = 1;
    always @(model.drive or dut.pads.release_pipe[1]) begin
        if (prev_drive && !model.drive) model_off = $realtime;
        if (prev_t && !dut.pads.release_pipe[1] && model_off > 0) begin
            if ($realtime - model_off < 200) $display("GAP %0t model released %0t fpga drives, gap %0.2f ns", model_off, $realtime, $realtime - model_off);
        end
        prev_drive = model.drive; prev_t = dut.pads.release_pipe[1];
    end
```
