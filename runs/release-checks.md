# Release Checks

## 1. Four-state run

The four-state run simulates the real top level (`readout_top`) under Icarus
Verilog (`iverilog -g2005`), in which every register without a reset or an
initial value starts unknown. The monitor `fourstate_monitor.v` is compiled as
a second root module beside the testbench and reads the pins and a few pad
signals by hierarchical name, so neither the RTL nor the top-level testbench
is changed. `make fourstate` builds both runs, starts them side by side
together with the injected runs of Section 1.3, and ends with
`<N> passed, <M> failed`.

### 1.1 Output groups

Each group is sampled on both edges of its clock, 0.2 ns after the edge. The
check of a group starts 16 cycles of its clock after the last of its resets
ends, and stops while any of them is asserted. A reset that is unknown counts
as asserted. The following table gives the groups.

| Group    | Outputs                                                                               | Clock        | Resets           |
|----------|---------------------------------------------------------------------------------------|--------------|------------------|
| `rgmii`  | `rgmii_txc`, `rgmii_tx_ctl`, `rgmii_txd` of all four ports                            | `eth_tx_clk` | eth_tx, core     |
| `sdram0` | clock, CKE, CS, RAS, CAS, WE, BA, A, DQM, DQ and CB enable, DQ and CB data while driven | `sdram_clk`  | sdram, core      |
| `sdram1` | as `sdram0`                                                                           | `sdram_clk`  | sdram, core      |
| `board`  | `mdc`, MDIO enable, MDIO data while driven, `phy_rst_n`, `spi_miso`, `wdog_reload_n`, `led` | `reg_clk` | reg             |

The DQ and CB enable is taken at the pin register (`release_pipe`), because
the pad model turns an unknown enable into Z, which would hide it.

### 1.2 Runs

The following table gives the two clean runs. A clean run passes when its
testbench ends with `<N> passed, 0 failed`, every group was sampled, a
bidirectional pin was sampled while driven, and no unknown was seen.

| Run       | Testbench                             | Resets                                                                                           | Activity |
|-----------|---------------------------------------|--------------------------------------------------------------------------------------------------|----------|
| `resets`  | `tests/release/tb_fourstate_resets.v` | power-up, then each alone: core PLL (core and reg), Ethernet PLL (eth_tx), SDRAM PLL (sdram), RXC 0 to 3 (eth_rx), forwarded clock (fe) | idle, one MDIO write, and after every reset a read of `REG_ID` and of a core register, started in the first reg cycle after the reset ends |
| `traffic` | `tests/top/tb_readout_top.v`          | power-up, RXC 3 stopped for 10 us in mid-traffic (eth_rx)                                        | configuration over SPI, one connection per port, two frames per link, delivery checked by the testbench |

A PLL reset is made by forcing the PLL's `RST` input for 2 us, which drops
its lock. A clock reset stops the clock until the clock monitor declares it
lost, and the clock then runs again for five windows. The traffic run keeps
the testbench unchanged except for its parameter `PRESENT_WINDOWS`, which is
set to 5 to shorten the wait for the clocks at power-up.

### 1.3 Injected unknowns

Three further runs of the reset testbench force one driver to X for 1 us at
20 us (`+inject_unknown=<target>`) and stop at the first unknown
(`+stop_on_unknown`). Each must report the group given in the following
table, or the run fails.

| Target             | Forced signal                                  | Group    |
|--------------------|------------------------------------------------|----------|
| `mac_tx_enable`    | `tx_en` of the port 1 transmitter              | `rgmii`  |
| `sdram_dq_release` | `release_pipe` of the channel 1 pads           | `sdram1` |
| `mdio_enable`      | `mdio_oe` at the top level                     | `board`  |

The check was also run once on a copy of the RTL outside the repository, in
which the reset of `phy_reset` in `regbus.v` was removed. The reset testbench
then stopped at the first sample of the board group (1,843 ns) with
`phy_rst_n` unknown.

## 2. Line coverage

`make coverage` builds the `short` case of `tests/top/run_top.sh` under
Verilator with `--coverage-line` and nothing else added, and runs it with the
same stimulus and plusargs, which are read from the case table of that
script. Unit testbenches are not merged in, because the release criterion
asks for the coverage of the top-level testbench. `verilator_coverage --write-info`
gives one entry per source line that carries a coverage point, and
`line_coverage.py` counts a line as covered when any instance executed it.
Only files under `rtl/` are counted. The check fails below 90%, when the
short case does not pass, or when the report cannot be read.

Lines inside functions that are evaluated only at elaboration (the SECDED
position functions, `age_after` in the scrubber and `carry_map` in the core
registers, 37 lines) are never executed at run time and count as missed.
They are left in the figure.

## 3. Results

The figures below are from the RTL of commit 3dafb38 with the scripts of this record.

### 3.1 Four-state run

`make fourstate` passed with 13 checks and no failure in 894 s of wall
time, with the two clean runs side by side on a shared machine (671 s in an
earlier run under less load). The following table gives the result of each
clean run.

| Run       | Simulated time | Wall time | Testbench            | Samples (rgmii, sdram, board) | Driven samples | Group check starts | Unknowns |
|-----------|----------------|-----------|----------------------|-------------------------------|----------------|--------------------|----------|
| `resets`  | 237 us         | 7 min     | 23 passed, 0 failed  | 56,969, 45,550, 23,110        | 2,020          | 8                  | 0        |
| `traffic` | 515 us         | 14 min    | 26 passed, 0 failed  | 127,082, 101,659, 50,814      | 808            | 3                  | 0        |

In the traffic run the connections were open and traffic started at 384 us.
The 16 frames were delivered in 6 packets, and the run ended 131 us after
traffic started. The sample counts are those of the last progress line
(510 us). An unknown after it would still have been printed and caught. The
traffic run takes longer than the ten minutes planned for a short four-state
run, because the testbench spends 384 us of simulated time on configuration
over SPI before any frame is sent.

Each injected run stopped at its first unknown, 3 to 7 ns after the force,
in the expected group.

### 3.2 Line coverage

The short case passed (38 passed, 0 failed in the testbench) and covered
2,875 of 3,098 lines, or 92.8%, which meets the 90% minimum. Three runs gave
the same figure, each with a build of about 90 s and a run of 92 to 163 s. The following table gives the line coverage of each RTL
file. `vote3.v` and `tmr_register.v` hold only continuous assignments, which
carry no line points, and are not listed.

| File                                   | Lines |   Hit | Covered |
|----------------------------------------|-------|-------|---------|
| `rtl/common/async_fifo.v`              |    42 |    42 |  100.0% |
| `rtl/common/ecc_ram_sdp.v`             |     3 |     3 |  100.0% |
| `rtl/common/frame_fifo_async.v`        |   110 |   108 |   98.2% |
| `rtl/common/ram_lut_dc.v`              |     6 |     6 |  100.0% |
| `rtl/common/ram_sdp.v`                 |    10 |     9 |   90.0% |
| `rtl/common/ram_sdp_dc.v`              |     9 |     9 |  100.0% |
| `rtl/common/reset_sync.v`              |     4 |     4 |  100.0% |
| `rtl/common/secded_decode.v`           |     9 |     3 |   33.3% |
| `rtl/common/secded_encode.v`           |     6 |     0 |    0.0% |
| `rtl/common/sync_bit.v`                |     4 |     4 |  100.0% |
| `rtl/common/sync_bus.v`                |    18 |    18 |  100.0% |
| `rtl/common/sync_pulse.v`              |    14 |    14 |  100.0% |
| `rtl/common/tmr_register_copy.v`       |     4 |     4 |  100.0% |
| `rtl/datapath/port_datapath.v`         |   345 |   337 |   97.7% |
| `rtl/frontend/decode_8b10b.v`          |    96 |    82 |   85.4% |
| `rtl/frontend/fe_frame_parser.v`       |   128 |   127 |   99.2% |
| `rtl/frontend/fe_link_receiver.v`      |    56 |    48 |   85.7% |
| `rtl/frontend/fe_symbol_aligner.v`     |    75 |    73 |   97.3% |
| `rtl/frontend/packet_builder.v`        |   107 |   107 |  100.0% |
| `rtl/include/secded_functions.vh`      |    11 |     0 |    0.0% |
| `rtl/mac/eth_crc32.v`                  |     8 |     8 |  100.0% |
| `rtl/mac/eth_mac.v`                    |    45 |    45 |  100.0% |
| `rtl/mac/eth_mac_event_bridge.v`       |    12 |    12 |  100.0% |
| `rtl/mac/eth_mac_rx.v`                 |   212 |   206 |   97.2% |
| `rtl/mac/eth_mac_tx.v`                 |   168 |   158 |   94.0% |
| `rtl/sdram/sdram_controller.v`         |   153 |   150 |   98.0% |
| `rtl/sdram/sdram_pads.v`               |     7 |     7 |  100.0% |
| `rtl/sdram/sdram_sequencer.v`          |   250 |   237 |   94.8% |
| `rtl/system/clock_monitor.v`           |    46 |    46 |  100.0% |
| `rtl/system/config_copy.v`             |    14 |    14 |  100.0% |
| `rtl/system/config_next.v`             |    22 |    22 |  100.0% |
| `rtl/system/copy_flag.v`               |     4 |     4 |  100.0% |
| `rtl/system/core_registers.v`          |    93 |    73 |   78.5% |
| `rtl/system/counter_ram.v`             |    70 |    69 |   98.6% |
| `rtl/system/mdio_master.v`             |    37 |    15 |   40.5% |
| `rtl/system/power_on_reset.v`          |     3 |     3 |  100.0% |
| `rtl/system/readout_top.v`             |     1 |     1 |  100.0% |
| `rtl/system/regbus.v`                  |    71 |    51 |   71.8% |
| `rtl/system/scrubber.v`                |    43 |    30 |   69.8% |
| `rtl/system/spi_slave.v`               |    46 |    46 |  100.0% |
| `rtl/system/watchdog.v`                |    21 |    16 |   76.2% |
| `rtl/transport/admission_copy_lean.v`  |   246 |   208 |   84.6% |
| `rtl/transport/lean_microcode.v`       |     9 |     6 |   66.7% |
| `rtl/transport/lean_microcode_rom.v`   |   455 |   445 |   97.8% |
| `rtl/transport/transport_engine.v`     |     5 |     5 |  100.0% |
| total                                  | 3,098 | 2,875 |   92.8% |

The lowest figures come from features that the short case does not use.
No MDIO transaction is made (`mdio_master.v`), the watchdog is never kicked
or set and the PHY control and bus time-out registers are never accessed
(`regbus.v`, `watchdog.v`), and no counter or port status is read back and
no scrub coverage is missed (`core_registers.v`, `scrubber.v`). The engine
(`admission_copy_lean.v`, `lean_microcode.v`) is given no close or
configure command, no event with bad parity, no SDRAM read error and no
tracker double error. The link receiver sees no invalid 8b/10b code and
never steps its input delay (`decode_8b10b.v`, `fe_link_receiver.v`). The
SECDED files are low only because of the elaboration-time functions of
Section 2.

### 3.3 Not covered

The PLL resets and the loss of the forwarded clock are run only with the
device idle, because a core reset during traffic closes every connection and
the top-level testbench would then fail its delivery checks. The traffic run
has no loss, so no retransmission is read back from SDRAM under Icarus. An
unknown that clears within the 16 settling cycles after a reset, or that
lasts less than half a clock period between two samples, is not reported.
The line figure counts only lines that carry a Verilator coverage point, so
continuous assignments are not part of it.

### 3.4 Repeat on commit 7cc5222

Both checks ran again on a clean export of commit 7cc5222, which carries the
engine purge, the datapath fix and the link overflow check of the top-level
testbench. `make fourstate` passed with 13 checks and no failure in 863 s,
and `make coverage` gave 2,909 of 3,128 lines, 93.0%.

### 3.5 Repeat on commit 8b71f18

Both checks ran again on a clean export of commit 8b71f18, whose RTL carries
the smaller frame FIFO, SDRAM controller, MAC and port datapath and the new
clock buffers. `make fourstate` passed with 13 checks and no failure in 617 s,
and `make coverage` gave 2,943 of 3,160 lines, 93.1%.

### 3.6 Repeat on commit 262d30e

Both checks ran again on a clean export of commit 262d30e, whose engine takes
two cycles per micro-step. `make fourstate` passed with 13 checks and no
failure in 588 s, and `make coverage` gave 3,068 of 3,271 lines, 93.8%.

### 3.7 Repeat on commit ca2b467

Both checks ran again on a clean export of commit ca2b467, with the frame
FIFO's decoded-word register, the datapath's last-word index and the SDRAM
request parity and read recovery. `make fourstate` passed with 13 checks and
no failure in 907 s, and `make coverage` gave 3,086 of 3,293 lines, 93.7%.

### 3.8 Repeat on commit 1376e88

Both checks ran again in the working tree of commit 1376e88, with the smaller
engine copy, port datapath and link receiver. `make fourstate` passed with 13
checks and no failure in 701 s, and `make coverage` gave 3,064 of 3,279
lines, 93.4%.

### 3.9 Repeat on commit 13055c7

Both checks ran again in the working tree of commit 13055c7, whose RTL is
that of db2bde7 with the stalling read pipeline of the frame FIFO.
`make fourstate` passed with 13 checks and no failure in 488 s, and
`make coverage` gave 3,082 of 3,297 lines, 93.5%.

## 4. Netlist smoke test

`make netlist-smoke` runs `tests/netlist/run_netlist.sh` on the netlist of
`make synth`, which must carry the stamp of the current sources. yosys writes
the netlist as Verilog with the ECP5 cells as instances, and LUT RAM contents
that synthesis left undefined are set to zero, as the device powers up. The
cells come from the yosys simulation library, except DP16KD, MULT18X18D and
TRELLIS_IO, for which `sim/models/netlist/` has models of its own. The DP16KD
model is first checked on a small design with the block RAM shapes of the
full design against its RTL (5,997 reads), and a copy of the model with its
36-bit halves swapped must fail the same check. A generated wrapper gives
the top-level testbench the internal signals that it reads, voting eight of
them per port from the three copies where synthesis merged the voter away.

The case is small: seed 7, four frames per link, one connection per port and
payloads of up to 128 bytes, without loss, stall or reset. The following table
gives the runs.

| Netlist of commit | Result               | Build   | Run   |
|-------------------|----------------------|---------|-------|
| b8892f2           | 32 passed, 0 failed  | 676 s   | 193 s |
| 5737095           | 32 passed, 0 failed  | 662 s   | 208 s |
| 7cc5222           | 33 passed, 0 failed  | 696 s   | 219 s |
| 8b71f18           | 33 passed, 0 failed  | 598 s   | 249 s |
| 262d30e           | 33 passed, 0 failed  | 573 s   | 169 s |
| ca2b467           | 33 passed, 0 failed  | 685 s   | 243 s |
| 48085d6 (netlist), 786dc06 (model) | 34 passed, 0 failed | 596 s | 196 s |
| db2bde7 (netlist), 13055c7 (model) | 34 passed, 0 failed | 465 s | 147 s |

The run on 7cc5222 includes the link overflow check of the testbench, hence one more check. From commit d8a4c3c the port datapath writes its scrub corrections back through the read port of the staging RAM, and the first run on that netlist stopped at the model's check for writes on port B, which it did not model. The model now writes either port of a RAM of 9 or 18 bits, half word by half word, because two 9-bit writes in one cycle may fall into the two halves of one stored word, and a first version that wrote whole words failed the RAM check for that reason. The RAM check design has the staging RAM's shape, and a copy of the model without port B writes must fail it (3,540 passed, 2,457 failed), which makes the one more check of the last run. On b8892f2 the engine traces and delivery logs were identical, cycle for
cycle, to an RTL run with the same stimulus. The generated evaluation code is
compiled at `-O1`, because one 21,000-line function took 47 minutes at the
default level. Icarus needed about 28 minutes to elaborate the netlist and
had not reached 50 us after 17 minutes, so only Verilator is used, and an
unknown value cannot be seen in this run. The run is a zero-delay functional
simulation.


## 5. Checks that could not fail

Three release checks passed on inputs that they must fail. Each now has a flow test that failed on the old script and passes on the new one.

| Check | What let it pass | Fix | Flow test, old scripts |
|---|---|---|---|
| `make seeds` (and `make full`) | the recipe's status was that of its last `tail`, so four failing seeds exited 0 | each seed's status is collected, and the recipe fails unless the committed seed (SEED) and one other pass; flow/pnr.sh no longer passes a cached seed whose crossing check failed (df32777) | `test_make_seeds.py`, 4 of 7 failed |
| crossing and hold checks | the two fixed-phase SDRAM transfers had the whole 10 ns period, and hold across them was checked nowhere; four clocks of the clock plan were not required | `flow/check_crossings.py` and `flow/check_hold.py` take the windows of the transfers from the PLL settings of the top level (`flow/pll_phase.py`), `flow/timing_summary.py` requires every clock of the plan (eth_tx_clk90 and fe_eclk from the nextpnr log, since nextpnr reports no path of theirs), and `flow/check_lpf.py` requires eth_tx_clk90, sdram_capture_clk and wdog_clk (74f1363, b4faccc) | `test_clock_checks.py`, 15 of 24 failed |
| listed known misses | any failure of a listed test counted as its miss, and no failing line was shown | `tests/known_misses.txt` names the failing check lines of each miss as patterns, and `flow/run_tests.sh` reports the miss only when every `FAIL` line matches a pattern, every pattern matches a line and the summary counts as many failures, and shows the lines either way (2aa0f59, 2d67914); the top-level testbench prints `FAIL <check> at <time>` and checks the SDRAM refresh interval apart from the rest of the protocol (6738d41) | `test_run_tests.py`, 8 of 11 failed |

After the capture phase moved to 270 degrees, the crossing cases follow it (cc40c92): write data from a rising edge of `sdram_clk` and read data to its falling edge have 7.5 ns each, and an 8 ns path on either fails. `check_hold.py` was seen to fail at -8,706 ps on a small routed design with the SDRAM PLL and an inflated hold time. The new reset_sdram and reset_reg entries matched their real logs (45 passed, 2 failed and 43 passed, 8 failed, and 48 passed, 2 failed and 46 passed, 8 failed on 384daa8), and a reset_reg log with the cut SPI write check failing was reported as a failure.

Not checked. None of the three was run on the full design, which does not route, so `make seeds` and `make full` now fail there. The clock insertion of the two PLL outputs is taken as equal, and each DCCA as no delay. The four-state run and the RAM-model check still print the time before `FAIL`; they do not run through `flow/run_tests.sh`.
