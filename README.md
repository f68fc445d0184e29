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
top level in CI, passes the long top-level cases and the release simulations
that were run, and packs into 95% of the device's LUT sites. The static
placer places it legally, but only by moving 7% of the engine-copy cells out
of their stripes, and it has not been routed, because the routers do not
resolve the congestion. Every figure below names the run record or commit it
comes from.

### Met

| Item | Evidence |
|---|---|
| All units at full size: 8 link receivers, 4 packet builders, 4 triplicated micro-sequenced engines with 4,096-entry trackers, 4 port datapaths, 2 SDRAM controllers, 4 MACs, register side | `rtl/system/readout_top.v`, synthesized by `make synth` |
| The whole design packs into the LFE5U-85F: 79,463 TRELLIS_COMB (95.0%), 36,465 flip-flops (44%), 196 DP16KD (94%), 202 I/O, 3 PLLs, on commit 411fa7d | `runs/synthesis-pack.md` |
| Every pin with its bank and I/O standard from the bank plan, RXC on PCLKT0_0, PCLKT0_1, PCLKT1_0, PCLKT1_1, three PLLs | `constraints/readout_top.lpf` (generated), checked by `flow/check_lpf.py` in `make pack` |
| Self-checking top level, all links, ports and SDRAM channels, losses, stalls, clock loss of one port, drifting clocks: every payload once and in order, engine traces replay against the reference model | `runs/top-level-short.md`, 45 passed, 0 failed on commit 7cc5222 (44 before the check of the link overflow counters) |
| Long top-level cases: dr01 (one connection starved for 600 us), retransmit (10% of data and control frames lost) and stall (credit of every port withheld for 800 us) each deliver every payload once and in order | `runs/top-level-short.md`, Section 3; stall on commit fc0172a |
| Four-state run under Icarus after every reset alone, idle and with traffic: no unknown output, 13 passed on commit 7cc5222 | `runs/release-checks.md`, `make fourstate` |
| Line coverage of the RTL by the top-level short case: 93.0% on commit 7cc5222 | `runs/release-checks.md`, `make coverage` |
| Smoke case on the synthesized netlist: 33 passed, 0 failed on commit 7cc5222 | `runs/release-checks.md`, Section 4, `make netlist-smoke` |
| Engine testbench written from the specification, 126 checks (open, configure, ranges, quota, window, credit, ordered release, ACK range, slot reuse while BUSY, NAK, timeouts, probes, close, resets, DR-01, DR-02, DR-03, DR-07): 126 passed under Icarus and Verilator | `tests/unit/transport_engine_spec` |
| A connection reset by a double error is purged: every live tracker entry of it is freed, also behind a broken list link | engine unit testbench, 34 passed under Icarus and Verilator (commit 5737095) |
| Unit testbenches of every unit, Icarus; engine and MAC also Verilator | `make unit` |
| Protocol models: message model and admission sequencer model pass, all eight seeded variants fail as they must, each under five minutes | `runs/formal-models.md`, `make model` |
| Reference model with 127 pytest cases written from the specification | `make pytest` |
| Three engine copies kept apart in the netlist with equal cell counts; the check rejects a netlist with two copies merged | `flow/check_tmr.py` in `make synth` |
| Single upsets in one engine copy under traffic, flip-flops, register files and control stores: all masked; single RAM flips corrected; double errors in table words and tracker entries reset only their connection | `tests/upset`, 37 passed, 0 failed |
| SDRAM controller sustains 97.0% of the raw rate for 1 KB writes, 93.1% with one read per write | `tests/unit/sdram_controller` |
| Hold check of a routed netlist from the routed net delays and the fast-corner figures of the timing database, seen to fail on a database with a large hold time | `flow/check_hold.py`, `tests/flow/test_check_hold.py` |
| Planted faults: every open row caught | `runs/planted-faults.md`, `make mutation` |
| Flow test of the full device with empty engines placed and routed: 38 clock crossings, each below its destination period | `runs/full-pnr.md`, Section 1 |

### Open

| Item | Best figure and cause |
|---|---|
| Route of the full design | Not achieved, three attempts (runs/full-pnr.md, Sections 3 and 4). At 98.7% of the LUT sites no placer found a legal placement. At 95.0% (short adders in LUTs, netlist of commit 3dafb38) the static placer legalises seeds 1 to 3 but puts 1,862 of the 27,192 engine-copy cells outside their stripes, and the heap placer, which keeps the stripes, finds no legal placement. Router1 left over 90% of 349,834 arcs unrouted; router2 stalled at about 83,000 overused wires after four iterations (seeds 1 to 3, also with 10 threads). Congestion in the stripe columns is 40% above the rest of the device, and the high-fanout resets are the most congested nets. What limits it is the LUT count (every unit above its estimate, the engine copies at their share) together with the stripe floorplan. No routed timing, crossing, hold or bitstream figure of the full design exists |
| Core clock 90 MHz | The micro-sequenced engine reaches 43.5 MHz out of context (commit 5737095; critical path: control store, register file, adder, branch condition, next address voted across copies, about 23 ns). After placement on the full device nextpnr estimated 27.2 MHz for core_clk, with the copies in stripes about 22 columns apart. Specification, Section 3.4 |
| Other clocks | Placement estimates on the full device (netlist of 3dafb38, seed 1): eth_tx_clk 90.7, fe_clk 89.4, sdram_clk 93.1, rgmii_rxc 65.8 to 116.1 MHz of 125, 100, 100, 125; reg_clk 100.2 of 50 met. No routed figure |
| Hold | The check exists, but no routed netlist of the full design exists to run it on |
| Engine departures | Listed once in Specification, Section 4.11: control stores in block RAM without SECDED or scrub, free-slot queue not scrubbed, long single events for ACK walks, owner search and purge, timeouts above 15 sweeps act as 15, the broken tracker entry's own slot is lost |
| Register block | One voter in front of the shared next-state logic, a departure from rule 2 of Specification, Section 6.1 |
| Engine commands | The engine reads a command's fields when it runs it, up to about 32,000 cycles after the request, so a register write while a command is pending can change it; Interface, Section 3.5 forbids such writes |
| Tracker scrub under load | The sweep pass has no upper bound while the sequencer is busy, so the 10 ms coverage of the tracker is not guaranteed (Specification, Section 4.11) |
| Link FIFO margin after a long stall | New packets rank below control records in the engine's dispatch, so after the 800 us stall the engine took no new packet for about 124 us; staging now absorbs it with about 50 us to spare, and a longer backlog can still overflow the link FIFOs. The top-level testbench fails on any frame lost to a full link FIFO (`runs/top-level-short.md`, Section 3) |
| Unprotected storage | The datapath's release, answer and copy queues and word buffers in LUT RAM carry no SECDED; the frame FIFO's decoded head descriptor is exposed for one cycle; an upset in its single buffer count can skew the released pointer by up to four words |
| Testbenches | The frame FIFO's two benches each miss one planted fault that the other catches (`runs/planted-faults.md`, Section 4); under Verilator the MAC bench's checks for unknown outputs cannot fail; the netlist smoke case has no loss, stall or reset |
| Release runs | four seeds with routed figures, routed crossing delays with the engines, full-length rate runs (the `full` case) were not run |

The known misses that CI runs and reports without failing are listed in
`tests/known_misses.txt`, which is empty at present. The last run of
`bash .ci/run` on a clean clone of commit 7cc5222 with an empty home folder
passed 8 of 8 stages in 19 minutes (lint 18 s, pytest 36 s, unit 319 s, top
188 s, upset 111 s, synthesis 938 s beside them, pack 25 s, planted faults
184 s), with the release checks running beside it on the same machine.
