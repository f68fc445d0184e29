# Readout transport endpoint

Radiation-tolerant image of a detector-readout transport endpoint on an
LFE5U-85F, speed grade 8, CABGA756. Eight 400 Mb/s 8b/10b LVDS front-end
links feed four RGMII gigabit Ethernet ports through a reliable transport.
Every packet is held in one of two SDR SDRAM channels with ECC until the far
end acknowledges it. Each port has an admission engine with triplicated
control, to be closed at 90 MHz, and every block RAM of the data and state
carries SECDED and is scrubbed.

The design is described in `doc/specification.rst`, its pins, registers and
wire protocol in `doc/interface.rst`, and the review findings with the test
or run that covers each one in `doc/design_review.rst`.

## Test command

The test command is

    make ci

It runs Verilator lint of the whole design, pytest (reference model,
pin-plan generator, delivery checker), the unit testbenches, the
self-checking top-level testbench (`short` case) and the upset campaign,
while synthesis of the full design with the check of the three engine copies
runs beside them; then the pin, bank and clock check, packing for the device,
and the planted-fault table. The tests of a stage run side by side. `.ci/run`
installs the Debian packages it needs and then runs the same stages through
`flow/ci.sh`, which ends with `<N> passed, <M> failed`.

Tests that are known to fail are listed with their reason in
`tests/known_misses.txt`. A listed test still runs and its failure is shown;
a listed test that passes fails the run until the list is updated.

## Other targets

| Target | What it does |
|---|---|
| `make model` | Murphi models (Debian's rumur), each against its expected result, five minutes at most each |
| `make area` | synthesized size of every unit, hierarchy kept |
| `make pnr SEED=n` | place, route and pack the full design for one seed, with the copy stripes |
| `make seeds` | seeds 1 to 4 side by side |
| `make fourstate` | the top level under Icarus after every reset, failing on any unknown output |
| `make coverage` | line coverage of the RTL by the top-level short case, at least 90% |
| `make netlist-smoke` | a small top-level case on the synthesized netlist, in Verilator |
| `make full` | CI, models, four seeds, the release checks above and the long top-level cases (dr01, retransmit, stall, full) |

Build products go to `build/`, which may be a link to a cache folder. A
stage is redone when the content of its inputs changes.

## Tools

yosys 0.69 (synth_ecp5), nextpnr-ecp5 0.11, ecppack, Verilator 5.046,
Icarus Verilog 13 and rumur, with Python 3 and pytest from Debian. The EDA
tools are part of the machine image; `.ci/run` fails at once when one is
missing.

## Status

The design is complete at full size in RTL, simulates self-checking at the
top level in CI and packs into the device, but it has not been placed with
its engines: at 98.7% of the LUT sites the placer finds no legal placement.
Every figure below names the run record or commit it comes from.

### Met

| Item | Evidence |
|---|---|
| All units at full size: 8 link receivers, 4 packet builders, 4 triplicated micro-sequenced engines with 4,096-entry trackers, 4 port datapaths, 2 SDRAM controllers, 4 MACs, register side | `rtl/system/readout_top.v`, synthesized by `make synth` |
| The whole design packs into the LFE5U-85F: 82,517 TRELLIS_COMB (98.7%), 36,465 flip-flops (44%), 196 DP16KD (94%), 202 I/O, 3 PLLs, on commit ebaf619 | `runs/synthesis-pack.md` |
| Every pin with its bank and I/O standard from the bank plan, RXC on PCLKT0_0, PCLKT0_1, PCLKT1_0, PCLKT1_1, three PLLs | `constraints/readout_top.lpf` (generated), checked by `flow/check_lpf.py` in `make pack` |
| Self-checking top level, all links, ports and SDRAM channels, losses, stalls, clock loss of one port, drifting clocks: every payload once and in order, engine traces replay against the reference model | `runs/top-level-short.md`, 44 passed, 0 failed in every CI run of this work |
| Engine testbench written from the specification, 126 checks (open, configure, ranges, quota, window, credit, ordered release, ACK range, slot reuse while BUSY, NAK, timeouts, probes, close, resets, DR-01, DR-02, DR-03, DR-07): 126 passed under Icarus and Verilator | `tests/unit/transport_engine_spec` |
| Unit testbenches of every unit, Icarus; engine also Verilator | `make unit` |
| Protocol models: message model and admission sequencer model pass, all eight seeded variants fail as they must, each under five minutes | `runs/formal-models.md`, `make model` |
| Reference model with 127 pytest cases written from the specification | `make pytest` |
| Three engine copies kept apart in the netlist with equal cell counts; the check rejects a netlist with two copies merged | `flow/check_tmr.py` in `make synth` |
| Single upsets in one engine copy under traffic, flip-flops, register files and control stores: all masked; single RAM flips corrected; double errors in table words and tracker entries reset only their connection | `tests/upset`, 37 passed, 0 failed |
| SDRAM controller sustains 97.0% of the raw rate for 1 KB writes, 93.1% with one read per write | `tests/unit/sdram_controller` |
| Planted faults: every open row caught | `runs/planted-faults.md`, `make mutation` |
| Flow test of the full device with empty engines placed and routed: 38 clock crossings, each below its destination period | `runs/full-pnr.md`, Section 1 |

### Open

| Item | Best figure and cause |
|---|---|
| Place and route of the full design | Not achieved. At 98.7% of the LUT sites (commit 2d9caa1, netlist of ebaf619) the heap placer stopped with "Unable to find legal placement for all cells" (also with a density target of 0.98 and 0.995), and the static placer did not bring its overlap below 23% in over 2,800 iterations. Three attempts to fit were made: area work outside the engines (60,612 to 53,311 LUT cells), a wide sequential engine (149% at pack), and a micro-sequenced engine with its control store in block RAM (98.7%). What limits it is the engine: 6,465 LUT cells per port against the 6,300 of the requirement's engine and tracker together, and everything else about 2x its estimate. `runs/full-pnr.md`, `runs/synthesis-pack.md` |
| Core clock 90 MHz | The micro-sequenced engine reaches 45.9 MHz out of context (critical path: control store, register file, adder, branch condition, next address voted across copies, about 23 ns); with empty engines the full device routed core_clk at 66.1 MHz, since improved in the register block (135.7 MHz alone). Specification, Section 3.4 |
| Other clocks | With empty engines: eth_tx_clk 108.7, fe_clk 92.0, rgmii_rxc 80.3 to 106.0 MHz of 125, 100, 125; the receive and link-receiver paths were cut since (out of context eth_rx 147 to 151, fe 148 to 157 MHz), eth_tx unchanged. `runs/full-pnr.md` |
| Hold | nextpnr-ecp5 0.11.1 printed no hold analysis, so hold is not checked |
| Engine departures | Listed once in Specification, Section 4.11: control stores in block RAM without SECDED or scrub, free-slot queue not scrubbed, long single events for ACK walks and owner search, timeouts above 15 sweeps act as 15, and the entries of a connection reset by a double error are not all freed (listed miss of the engine unit testbench) |
| Register block | One voter in front of the shared next-state logic, a departure from rule 2 of Specification, Section 6.1 |
| Engine commands | The engine reads a command's fields when it runs it, up to about 32,000 cycles after the request, so a register write while a command is pending can change it; Interface, Section 3.5 forbids such writes |
| Tracker scrub under load | The sweep pass has no upper bound while the sequencer is busy, so the 10 ms coverage of the tracker is not guaranteed (Specification, Section 4.11) |
| Unprotected storage | The datapath's release, answer and copy queues and word buffers in LUT RAM carry no SECDED; the frame FIFO's decoded head descriptor is exposed for one cycle; an upset in its single buffer count can skew the released pointer by up to four words |
| Testbenches | The MAC testbench does not build under Verilator (C++ error from its fork), so it runs under Icarus only; the frame FIFO's two benches each miss one planted fault that the other catches (`runs/planted-faults.md`, Section 4) |
| SDRAM overload recovery after a stall of all ports | the `stall` top-level case exists and has not been run |
| Release runs | four seeds, routed crossing delays with the engines, line coverage, netlist smoke, four-state run, full-length rate runs and the DR-01, retransmit and stall top-level cases were not run |

The known misses that CI runs and reports without failing are listed in
`tests/known_misses.txt`. The last run of `bash .ci/run` on a clean clone of
commit 57962f8 with an empty home folder passed 8 of 8 stages in 18 minutes
(unit 264 s, top 152 s, upset 143 s, synthesis 892 s beside them, pack 25 s,
planted faults 152 s).
