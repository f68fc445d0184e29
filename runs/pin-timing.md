# Pin Timing: Budgets, Capture Phase and Delayed Pin Models

## 1. Cause

The SDRAM capture phase (CLKOS 1.5 VCO periods, 90 degrees) and CAPTURE_CYCLES = 4 had been set against simulation models of the I/O cells, pads and SDRAM without delay. With the speed-8 figures of the Trellis timing database, the assumed part (tAC 5.4 ns, tOH 2.7 ns) and assumed traces of 0 to 0.5 ns, a read beat is valid at the IDDRX1F from 15.306 to 21.179 ns after the command edge, so the capture edge must lie between 15.611 and 20.982 ns. The edges at 12.5 and 22.5 ns missed it by 3.1 and 1.5 ns. The write data met tDS by 0.12 ns. RGMII receive had the same kind of gap: RXC reaches the IDDRX1F through a PCLK pin and the global network (assumed 1.5 to 2.5 ns), while RXD and RX_CTL entered directly, which gives a hold slack of -1.547 ns.

## 2. Fix

- SDRAM (579ac90). CLKOS lags by 4.5 VCO periods (CPHASE 6, FPHASE 4), 270 degrees, and CAPTURE_CYCLES is 5. Read beats cross to `sdram_clk` through a register on its falling edge, and write beats and the drive enable go straight from `sdram_clk` registers to the capture clock, 7.5 ns each. Slacks at every corner of the stated figures: read capture 1.889 ns setup and 3.482 ns hold, write data 5.122 and 0.822 ns, command and address 2.622 and 3.322 ns. The centre of the read window (300 degrees) would give 2.72 and 2.65 ns, but its edge lies outside the window of the pin models with their delays off, which the comparison runs use.
- RGMII receive (e8469a8). RXD and RX_CTL pass a DELAYF with a fixed tap of 78 (1.95 ns, assumed 25 ps per tap): 0.395 ns setup and 0.403 ns hold slack, for any clock insertion from 1.11 to 2.90 ns.
- Budgets of every external interface in Interface, Section 6 (579ac90, e40e1cb): RGMII transmit 0.466 ns each side at the PHY, front-end links 0.546 ns each side of a centred tap, MDIO and SPI with tens of ns. Every figure that is not in the database is marked assumed there.
- Out of context (tests/unit/sdram_controller/ooc_timing.sh, seeds 1 and 2) the three fixed-phase paths routed in 2.09 and 2.15, 1.56 and 1.50, and 2.03 and 2.03 ns against 7.5, 7.5 and 5.0 ns. `sdram_clk` reached 130.55 and 134.41 MHz (151.79 and 140.39 before), on a path in the write buffer.

## 3. Pin models

The models now carry the same figures (2560e83, b2416e2, 723251d, 83cb15a), all in `sim/models/ecp5/io_timing.v`. Each delay runs at its maximum and each check widens its limit by the spread of the paths that feed it, so one run covers every corner. The IDDRX1F model checks setup and hold on both edges and takes a pseudo-random sample on a violation. The SDRAM model toggles its read data on a 0.5 ns grid from tOH to tAC plus the pad and trace paths, and checks its own input setup and hold. The PHY model holds receive data valid for 1.2 ns each side of RXC and checks transmit setup and hold. `+zero_io_delays` (or `=sdram`, `=rgmii`) turns the path delays off for comparison.

Short case, Verilator, RTL before the fix (models of b2416e2 on the RTL of 65c0f82):

| Run | Testbench | run_top.sh |
|---|---|---|
| before the models | 46 passed, 0 failed | pass |
| all delays | 37 passed, 10 failed (every RGMII IDDRX1F from 6 us: hold) | 43 passed, 12 failed |
| SDRAM delays only | 41 passed, 6 failed (all 80 read lanes, 8,230 of 22,870 bytes delivered) | 46 passed, 9 failed |
| `+zero_io_delays` | 47 passed, 0 failed | 55 passed, 0 failed |

```
6000 FAIL IDDRX1F tb_readout_top.dut.port[0].mac.receiver.ctl_iddr.violation: D changed 0.060 ns from the rising SCLK edge, hold 0.197 ns
886260000 FAIL IDDRX1F tb_readout_top.dut.sdram0.pads.data_lane[0].in_register.violation: D changed 0.274 ns from the rising SCLK edge, setup 0.305 ns
```

The MAC unit bench with its receive paths modelled (56b37cf) passes 133 of 133 with the 78-tap DELAYF and fails 9 checks on IDDRX1F hold with tap 0. The SDRAM controller bench, whose capture clock follows the new phase, passes 31 of 31 and fails 21 with CAPTURE_CYCLES 4 at the new phase.

The pin models slow the simulation about fivefold: the short case simulated 1.1 ms of its 1.26 ms in 420 s alone on the machine, against 81 s for the whole case before, so the wall-clock limits of the top-level cases were raised about fourfold (f94ddca).

## 4. Not checked

The IDDRX1F latency of one edge is taken from the project's models, not from the device; if it differs, CAPTURE_CYCLES is one off. The clock insertion, the DELAYF step and the fabric paths are assumed, since the design is not routed. The models' IDDRX1F reports falling-edge samples on the SDRAM lanes, which the design does not use, without failing. Bus turnaround through the bidirectional pad's enable is not modelled. Verilator mistimes an intra-assignment delay whose input changes again inside the delay, which affects the DELAYF model under noise; the runs above and below passed under Verilator, but this was not analysed further.
