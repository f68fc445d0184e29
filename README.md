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

Tests that are known to fail are listed with their reason and the
patterns of their failing check lines in `tests/known_misses.txt`. A listed
test still runs and its failing lines are shown. It counts as its listed
miss only when every failing line matches one of its patterns and every
pattern matches a failing line; any other failure, or a listed test that
passes, fails the run.

## Other targets

| Target | What it does |
|---|---|
| `make model` | Murphi models (Debian's rumur), each against its expected result, five minutes at most each |
| `make area` | synthesized size of every unit, hierarchy kept |
| `make pnr SEED=n` | place the full design for one seed with the engine copies packed into their regions, then route and pack it in a second nextpnr run (placement 4 hours and routing 8 hours at most; routing stops and fails once router2's overuse has stayed above its lowest for four iterations and exceeds it by a quarter) |
| `make seeds` | seeds 1 to 4 side by side; fails unless the committed seed (SEED) and at least one other meet every clock, hold and crossing check |
| `make fourstate` | the top level under Icarus after every reset, failing on any unknown output |
| `make coverage` | line coverage of the RTL by the top-level short case, at least 90% |
| `make netlist-smoke` | a small top-level case on the synthesized netlist, in Verilator |
| `make full` | CI, models, four seeds, the release checks above and the long top-level cases (dr01, retransmit, stall, full, rate, the five resets of one domain, a port down with an OPENING connection in both orders, an ARP request across a PLL loss with RXC stopped, `arp_wire` and `arp_wait`, and one matched before the Ethernet PLL locks, `arp_late`) |

Build products go to `build/`, which may be a link to a cache folder. A
stage is redone when the content of its inputs changes.

## Tools

yosys 0.69 (synth_ecp5), nextpnr-ecp5 0.11, ecppack, Verilator 5.046,
Icarus Verilog 13 and rumur, with Python 3 and pytest from Debian. The EDA
tools are part of the machine image; `.ci/run` fails at once when one is
missing.

## Status

The design is complete at full size in RTL, simulates self-checking at the
top level in CI with the pin delays of its timing budgets, passes the long
top-level cases, the rate case and the release simulations, and packs into
79.8% of the device's LUT sites (66,750 TRELLIS_COMB on the RTL of commit
d1262bb, 78.7% on 7e5ccef). It is placed legally with every engine copy inside its region,
but it has not been routed. After the fifth area pass router2's lowest
overuse is 24,252 to 26,280 wires on four seeds (24,566 to 27,461 with the
stream FIFO resets of commit 9d822f1), reached at the seventh or eighth
iteration, after which it rises (runs/full-pnr.md, Section 12). Every
figure below names the run record or commit it comes from.

### Met

| Item | Evidence |
|---|---|
| All units at full size: 8 link receivers, 4 packet builders, 4 triplicated micro-sequenced engines with 4,096-entry trackers, 4 port datapaths, 2 SDRAM controllers, 4 MACs, register side | `rtl/system/readout_top.v`, synthesized by `make synth` |
| The whole design packs into the LFE5U-85F: 66,750 TRELLIS_COMB (79.8%), 38,627 flip-flops (46%), 200 DP16KD (96%), 202 I/O, 3 PLLs on the RTL of commit d1262bb (runs/synthesis-pack.md, Section 1); 66,604 TRELLIS_COMB on b9ca6da; 66,640 TRELLIS_COMB on 54cf51d (runs/top-level-short.md, Section 10); 66,585 TRELLIS_COMB on 384daa8 (the packet builder's backlog bound adds about 650); 65,797 TRELLIS_COMB (78.7%), 38,401 flip-flops, 360 distributed RAMs on commit 7e5ccef after the fifth area pass (66,912 and 40,001 on 5c3e173, 67,629 on 6699ac3, 81.9% on 361458c, 87.5% on db2bde7, 93.1% on cee09ee); the RTL of fc55f1a, with the review fixes DR-36 to DR-40, packs into 67,538 TRELLIS_COMB (80.7%) and 40,633 flip-flops, and that of b2f3c99, with the frame FIFO's voted reset synchronizers, into 67,431 (80.6%) and 40,793 (CI run of 24be1ec) | `runs/synthesis-pack.md`, runs/area-reduction.md, Sections 5 to 9 |
| Timing budget of every external interface (SDRAM both ways, RGMII receive and transmit, front-end links, MDIO, SPI) from the speed-8 database figures, assumed figures marked: SDRAM read capture at 270 degrees with 1.889 ns setup and 3.482 ns hold slack, write data 5.122 and 0.822 ns, RGMII receive through a 78-tap DELAYF with 0.395 and 0.403 ns | Interface, Section 6; runs/pin-timing.md |
| Simulation models with the pin delays, read windows and setup and hold checks of the budgets: the short case fails on the old capture phase (every RGMII receive register on hold, all 80 SDRAM read lanes on setup) and passes on the new one, 57 passed, 0 failed with the RTL engine and with the engine model on commit 384daa8, and again on 54cf51d (runs/top-level-short.md, Section 10) | runs/pin-timing.md, `make top` |
| A port that is down no longer stops its engine: with an OPENING connection, or a release waiting for room, new packets are accepted and commands answered while RXC is stopped (engine bench 152 passed, 8 of its checks fail on the old engine; top-level `opening_down` and `down_opening` fail 2 checks each on the old RTL) | runs/design-faults.md, Section 1 |
| Packets fill when both links of a port are busy: 64-byte frames at the full rate of both links give packets of 1,024 bytes (12 packets, none full, before), with the other link's wait bounded by a backlog of 3,200 cycles derived in Specification, Sections 3.2 and 8.5 | runs/design-faults.md, Section 2 |
| DATAPATH_COUNT[4] counts only buffers given up before their first send, and no sent buffer is evicted | runs/design-faults.md, Section 3 |
| No ARP reply with the reset addresses after a PLL loss, in either order of reply and oscillator stop, also when RXC stops with the oscillator and returns after the PLLs have locked: MAC bench 148 passed (142 passed, 6 failed on the RTL before f2dd2a1), top-level `arp_wire` and `arp_wait` pass every ARP check on 54cf51d and fail 3 of them on 29e1851; both fail only the listed SDRAM refresh interval | runs/design-faults.md, Sections 4 and 5, runs/top-level-short.md, Section 10 |
| An ARP request matched after a core reset is answered once eth_tx runs, whatever the order of the PLL locks, also when the reset closed an earlier request, and none matched before it is answered, also through sixteen resets with RXC and eth_tx stopped or across a frame that the reset cuts: MAC bench 188 of its checks pass on d1262bb (8 of them fail on 8456244, 8 or 2 with the reply hold or the whole-frame rule taken out, and 2 on b9ca6da), top-level `arp_late` with the Ethernet PLL locking 200 us late passes every ARP check on b9ca6da and d1262bb and fails 2 of them on 8456244 | runs/design-faults.md, Section 6, runs/top-level-short.md, Section 11 |
| `make seeds` fails unless the committed seed and one other pass; the two fixed-phase SDRAM transfers are bounded by their phase, hold is checked across them, and every clock of the clock plan is required; a listed known miss is matched on its failing check lines; each has a flow test that failed on the old scripts | runs/release-checks.md, Section 5, `tests/flow` |
| Every pin with its bank and I/O standard from the bank plan, RXC on PCLKT0_0, PCLKT0_1, PCLKT1_0, PCLKT1_1, three PLLs | `constraints/readout_top.lpf` (generated), checked by `flow/check_lpf.py` in `make pack` |
| All twelve clocks on global networks, checked in every run; in the routing run of the placed netlist the clock-only buffers are served last (`flow/route_settings.py`) | `flow/check_globals.py`, runs/full-pnr.md, Sections 5 and 7 |
| Full design placed legally with every engine-copy cell inside its region of 9 by 41 tiles, one column apart, and the engine block RAMs under their port's columns, in about 20 minutes per seed (seeds 80 to 83 of the netlist of 6699ac3, 80.9%, flow of daa376b; four columns apart on seeds 64 to 67 of the netlist of 361458c, 81.9%; seeds 60 and 61 of db2bde7, 87.5%; seeds 20 and 21 of 9c090f1; earlier regions on seeds 4 to 6 and 8 to 13 of b5a679d) | `flow/place_copies.py`, `flow/check_regions.py`, runs/full-pnr.md, Sections 7 and 8 |
| Self-checking top level, all links, ports and SDRAM channels, losses, stalls, clock loss of one port, eth_tx resets in mid-traffic, drifting clocks: every payload once and in order, engine traces replay against the reference model | `runs/top-level-short.md`, 45 passed, 0 failed on commit 2cf009d, with the RTL engine and with the engine model; 52 passed, 0 failed with the eth_tx resets on commit eef3361 (Section 6), and again with both engines on the RTL of 5ebe8f3 and of 9d822f1; 57 passed, 0 failed with both engines and the pin models on commit 384daa8 (Section 9) and on 54cf51d (Section 10); 57 passed, 0 failed on the RTL of b9ca6da (Section 11) |
| Long top-level cases: dr01 (one connection starved for 600 us), retransmit (10% of data and control frames lost) and stall (credit of every port withheld for 800 us) each deliver every payload once and in order, no frame lost to a full link FIFO | `runs/top-level-short.md`, Section 5, on commits 2cf009d, ca2b467, 1376e88 and db2bde7; 43, 35 and 43 passed on commit e624e97 (RTL of 361458c), and again on commit e87fc97 (RTL of 6699ac3), on commit 37fa8ff (RTL of fc55f1a), on commit 24be1ec and on the RTL of 5ebe8f3 and of 9d822f1; 48, 40 and 48 passed with the pin models on commit 384daa8 (Section 9) and on 54cf51d (Section 10); 48, 40 and 48 passed on the RTL of b9ca6da (Section 11). The full case (400 frames per link, 1% CRC errors, 10% of frames lost, 16 connections) passed 48 of 48 on the RTL of b9ca6da, delivering 3,170 frames in 2,875 packets once and in order (Section 11) |
| Rate case: 1,024-byte frames on all eight links, 317.2 MB/s offered and 316.1 MB/s delivered (79.0 to 79.1 MB/s per port) | `runs/top-level-short.md`, Section 5, on commits 2cf009d, ca2b467, 1376e88 and db2bde7, and 79.0 to 79.1 MB/s per port (44 passed) on commits e624e97, e87fc97, 37fa8ff, 24be1ec and on the RTL of 5ebe8f3 and of 9d822f1, and again (49 passed) with the packet builder's backlog bound and the pin models on 384daa8 and on 54cf51d (runs/top-level-short.md, Sections 9 and 10), `tests/top/check_rates.py`, and again (49 passed, 79.0 to 79.1 MB/s per port) on the RTL of b9ca6da (Section 11) |
| Four-state run under Icarus after every reset alone, idle and with traffic: no unknown output, 13 passed | `runs/release-checks.md`, Section 3.9, commit 13055c7 (RTL of db2bde7); `make fourstate` also passed 13 of 13 on commits 361458c, 37fa8ff and 24be1ec, on the RTL of 5ebe8f3 and of 9d822f1, and with the pin models on f94ddca and 54cf51d (runs/top-level-short.md, Sections 9 and 10); 13 of 13 on the RTL of b9ca6da (Section 11) |
| Resets of one domain alone in mid-traffic, each with an access in the first cycle after it: core (52 passed), eth_rx (48 passed) and fe (43 passed, after the packet builder drops a packet whose frame the reset cut), with the delivery check extended to the frames that a reset may lose | `runs/top-level-short.md`, Section 8, RTL of 5ebe8f3, and the same results on the RTL of 9d822f1; with the pin models on 384daa8 and on 54cf51d core 57, eth_rx 53 and fe 48 passed (Sections 9 and 10), `make full`; reset_sdram and reset_reg are open, below; core 57, eth_rx 53 and fe 48 passed on the RTL of b9ca6da (Section 11) |
| Line coverage of the RTL by the top-level short case: 93.5% (3,082 of 3,297 lines) | `runs/release-checks.md`, Section 3.9, commit 13055c7 (RTL of db2bde7), `make coverage` |
| Smoke case on the synthesized netlist: 34 passed, 0 failed, with the block RAM model checked against the RTL and seen to fail without port B writes | `runs/release-checks.md`, Section 4, netlists of 48085d6 and db2bde7, `make netlist-smoke`; also 34 passed on the netlist of 361458c after the wrapper followed the engine's new voters, on the netlist of 6699ac3, on the netlist of 5ebe8f3 (65,841 TRELLIS_COMB), and 37 passed with the pin models on the netlists of the RTL of 384daa8 and of 54cf51d, and 37 passed on the netlist of b9ca6da |
| Engine testbench written from the specification, 131 checks (open, configure, ranges, quota, window, credit, ordered release, ACK range, slot reuse while BUSY, NAK, timeouts, probes, close, resets, DR-01, DR-02, DR-03, DR-07, probe interval length): 131 passed under Icarus and Verilator, and each off-by-one planted in the interval compare fails one check | `tests/unit/transport_engine_spec`, bench of commit ddfe593 on the RTL of 5f5af5e |
| A connection reset by a double error is purged: every live tracker entry of it is freed, also behind a broken list link | engine unit testbench, 34 passed under Icarus and Verilator, commit 2cf009d |
| Unit testbenches of every unit, Icarus; engine and MAC also Verilator | `make unit` |
| Protocol models: message model, admission sequencer model and ARP request handshake model pass, all sixteen seeded variants fail as they must, each under five minutes; the ARP model of d1262bb takes each crossing bit on its own and covers every order of PLL locks and RXC stops with one core reset after power-on, and failed on the jumping copy of c84cb6c | `runs/formal-models.md`, Sections 2, 6 and 7, `make model` |
| Reference model with 127 pytest cases written from the specification | `make pytest` |
| Three engine copies kept apart in the netlist with equal counts of every cell type but LUT4, and LUT4 within 2% (2,537 cells each on the RTL of b9ca6da and of 384daa8, 2,537, 2,537 and 2,554 on d1262bb, 2,535 on commit 7e5ccef; 2,576 on 361458c); the check rejects a netlist with two copies merged, one with a flip-flop taken from a copy and one with 5% of a copy's LUTs taken | `flow/check_tmr.py` in `make synth`, runs/synthesis-pack.md, Section 1 |
| Single upsets in one engine copy under traffic, flip-flops, register files and control stores: all masked; single RAM flips corrected; double errors in table words and tracker entries reset only their connection | `tests/upset`, 37 passed, 0 failed on commits 2cf009d and 361458c |
| SDRAM read side under upsets: a lost read frame, a request with a flipped port or slot bit in the queue or while it waits, and three lost frames in a row each end with every read answered, the bad ones by one error word, and no data of another slot or port delivered as valid (7 checks that fail on the earlier RTL) | `tests/unit/sdram_controller`, 25 passed, 0 failed under Icarus and Verilator on commit 47620ac |
| SDRAM controller with 1 KB packets: writes alone 387.0 MB/s of slot data (96.8% of the raw 400 MB/s), writes with reads 411.4 MB/s | `tests/unit/sdram_controller` on commit ca2b467 |
| Every unit but the engine meets its real clock out of context on seeds 1 and 2; the link receiver, packet builder, register block and SDRAM controller (Section 7, commit e6395d5) and the port datapath (121.3 and 120.8 MHz of 120, Section 8, commit 09c1490) also meet the one-third margin; with the capture clock at 270 degrees the SDRAM controller's `sdram_clk` meets it again on seeds 1 to 4 (147.34, 139.49, 136.84 and 136.61 MHz of 133, `core_clk` 123.62 MHz or more of 120, commit 54cf51d, Section 9), the frame FIFO change behind it proved equal at the ports | `runs/unit-timing.md`, `tests/unit/common_fifo/equivalence.sh` |
| Hold check of a routed netlist from the routed net delays and the fast-corner figures of the timing database, seen to fail on a database with a large hold time | `flow/check_hold.py`, `tests/flow/test_check_hold.py` |
| Copy LUTs that the placer leaves outside their region are moved back before routing and the region check passes (1,353 to 1,602 cells at 88%, 479 in the 71% diagnostic; none since the copies are packed) | `flow/restore_regions.py`, runs/full-pnr.md, Sections 5 to 7 |
| Generated files match their generators | `tests/flow/test_generated_files.py` |
| Stream FIFOs with in-band SECDED frame headers, reviewed against the plan: the five findings DR-31 to DR-35 are fixed, and each fix has a check that failed on the RTL before it | doc/design_review.rst, runs/area-reduction.md, Section 7.5 |
| Stream FIFO bench written from the specification: 362 checks in three clock pairings, each seen to fail on at least one of 44 planted faults (two not caught, one equivalent, one inside the stated bound) | `tests/unit/common_fifo/frame_fifo_spec_bench.v`, runs/planted-faults.md, Section 6 |
| Record FIFO bench written from the specification: 327 checks in three clock pairings, passing under Icarus and Verilator, and 80 of its 109 distinct checks seen to fail on at least one of 27 planted faults (five not caught) | `tests/unit/common_fifo/record_fifo_spec_bench.v`, runs/planted-faults.md, Section 7 |
| Planted faults: every open row caught, after every check has passed on the unchanged tree (a check that cannot run fails the run, seen on a tree without a netlist) | `runs/planted-faults.md`, `make mutation`, `tests/flow/test_mutation.py` |
| Flow test of the full device with empty engines placed and routed: 38 clock crossings, each below its destination period | `runs/full-pnr.md`, Section 1 |

### Open

| Item | Best figure and cause |
|---|---|
| Route of the full design | Not achieved in ten attempts (runs/full-pnr.md, Sections 3 to 12). The copies are packed into their regions before placement and annealed there by wire length and by the nets that enter each tile, the engine block RAMs are placed under their port's columns, and routing runs without timing weights on the placed netlist. Router2's lowest overuse fell from 64,135 wires at 87.5% of the LUT sites (seed 60, db2bde7) to 30,396 to 33,729 at 80.0% (seeds 100 to 103, 5c3e173) and to 24,252 to 26,280 at 78.7% after the fifth area pass (seeds 110 to 113, 7e5ccef), reached at the seventh or eighth iteration, after which it rises on every seed. The stream FIFO resets of 9d822f1 left it within that spread (24,566 to 27,461). The largest single gain of that pass came from taking the asynchronous reset off the configuration state (runs/area-reduction.md, Section 9.4). Diagnostic netlists with the engines of one, two or all four ports replaced by stubs (71.8%, 63.7% and 47.3%) still stop at about 24,000, 12,000 and 9,000 to 13,000 overused wires. Without engines the overuse gathers next to the RGMII banks, where the placer puts the MACs and the configuration block, so that block and the MACs form a hot spot of their own (Section 12). The heap placer (two densities), placement without timing weights, router settings, other region shapes, blocker cells, an area-oriented ABC script and the configuration copies in the engine regions did not help or could not run (Sections 8 to 12). The engines now take half of the placed wire (322,000 of 658,000 tiles on seed 112). What limits the route is still the wire that the design asks for: the engine copies' 64-bit datapaths and the voting between them, the remaining asynchronous resets of wide registers that span the device, and the MAC and configuration hot spot. No routed timing, crossing, hold or bitstream figure of the full design exists |
| Core clock 90 MHz | The engine with two-cycle micro-steps reaches 104.9 and 103.5 MHz out of context (seeds 1 and 2, commit 2cf009d), and 105.1 to 106.2 MHz on seeds 1 to 4 with the port-down microcode of commit 710e1f4, which meets 90 MHz alone but not the 120 MHz that leaves room for the full device. This is the third engine design that missed the margin (wide sequencer, one-cycle micro-steps at 43.5 MHz, two-cycle). After the area changes of commit e7e9c0f the engine reaches 102.3 and 104.2 MHz. After placement on the full device nextpnr estimated 26.8 to 28.0 MHz for core_clk with the copies in their regions (seeds 110 to 113, netlist of 7e5ccef), 27.4 to 28.9 MHz on seeds 80 to 83 of 6699ac3, 27.0 to 28.3 MHz on seeds 64 to 67 of 361458c, 26.2 MHz on seed 60 of db2bde7, 26.8 MHz on seed 21 of 9c090f1, and 37.6 MHz without regions (92.8%). Specification, Section 3.4 |
| Engine throughput | Two-cycle steps take about 2.2 times the cycles per event: at the full port rate the engine keeps up with packets of 165 bytes or more on average, and unpacked 64-byte frames exceed it (Specification, Section 8.6). The sweep visits entries less often under load than with one-cycle steps, and its pass time was not measured |
| Other clocks | Out of context the frame FIFO (read side 164.4 and 142.4 MHz, write side 155.2 and 152.6 MHz of 167) and the MAC (eth_tx_clk 131.5 and 140.5, receive 143.6 and 148.6 of 167, core 114.0 and 115.5 of 120) miss the one-third margin on seeds 1 and 2 (`runs/unit-timing.md`, Section 8, commit 3728f4a). The FIFO read side is now the 64-bit decoder alone, and its write side is the voted pointer path. The stalling read pipeline of the frame FIFO (commit 50272a2) put a new path from the transmit FIFO's stall control into the read address of its block RAM, which limits the MAC harness's eth_tx_clk to 129.8 MHz, 0.29 ns inside the real 125 MHz (seed 1 only; runs/area-reduction.md, Section 6.4). After the third area pass the link FIFO reaches 150.1 and 150.0 MHz on its write side and 146.6 and 146.8 MHz on its read side of 167 (seeds 1 and 2, runs/area-reduction.md, Section 7.5.5), and the MAC harness's eth_tx_clk 138.4 and 141.2 MHz (Section 7.8). With the record FIFO the MAC harness reaches eth_tx_clk 136.7 and 141.4, rgmii_rxc 157.1 and 155.6 and core_clk 144.9 and 152.4 MHz (seeds 1 and 2, runs/area-reduction.md, Section 8.1). Placement estimates on the full device are below (seeds 110 to 113 of the netlist of 7e5ccef: eth_tx_clk 97.1 to 111.0, fe_clk 83.2 to 106.1, sdram_clk 71.8 to 85.1, RGMII receive clocks 74.1 to 109.3 MHz). No routed figure |
| Hold | The check exists, but no routed netlist of the full design exists to run it on |
| Copy packing | `flow/place_copies.py` orders a copy's cells by a force-directed layout and anneals them by wire length and by the nets entering each tile, not by timing. The copies' own nets took 126,417 tiles of wire length on seed 21 of 9c090f1, about what the placer reached without regions, and the voting between the regions of one port crossed 4 to 26 columns (84,860 tiles); since commit daa376b it crosses 1 to 20. The tile-input cost cut the nets entering a copy's tiles by 10% (runs/full-pnr.md, Section 9) |
| Clock buffer order | The routing run serves the clock-only buffers last by renaming them, which relies on nextpnr handing out global networks in reverse name order. `flow/check_globals.py` fails any run in which a clock is left off the global networks |
| Engine departures | Listed once in Specification, Section 4.11: control stores in block RAM without SECDED or scrub, free-slot queue not scrubbed, long single events for ACK walks, owner search and purge, timeouts above 15 sweeps act as 15, the broken tracker entry's own slot is lost |
| Register block | One voter in front of the shared next-state logic, a departure from rule 2 of Specification, Section 6.1 |
| Configuration regions | Every triplicated item, the configuration registers among them, is to be placed in three separated regions. Only the engine copies have regions. The three configuration copies are kept apart in synthesis but placed freely (Specification, Section 6.1). A plan that packed each configuration copy into the free tiles of the matching engine copy's regions left half-filled slices, and the static placer's strict legalisation did not finish in 30 minutes (runs/full-pnr.md, Section 10). Packing them as lone flip-flops beside the engine copies' LUTs placed every cell, but the placer moved 917 flip-flops of copy c away from their places, and with region constraints added its legalisation did not finish in 32 minutes (Section 11) |
| Engine commands | The engine reads a command's fields when it runs it, up to about 32,000 cycles after the request, so a register write while a command is pending can change it; Interface, Section 3.5 forbids such writes |
| Tracker scrub under load | The sweep pass has no upper bound while the sequencer is busy, so the 10 ms coverage of the tracker is not guaranteed (Specification, Section 4.11) |
| Link FIFO margin after a long stall | New packets rank below control records in the engine's dispatch. The stall case passes with the two-cycle engine, but the link FIFO peaks were not measured again, and a longer backlog can still overflow the link FIFOs. The top-level testbench fails on any frame lost to a full link FIFO (`runs/top-level-short.md`, Section 3). The MAC receive FIFO is held to 256 records, which the engine clears in about 196 us against the 207 us of staging, a margin that rests on the 55-cycle average of a control record (Design Review, DR-40) |
| Unprotected storage | The datapath's release, answer and copy queues and word buffers in LUT RAM carry no SECDED. The frame FIFO's frame registers (metadata and byte count) carry one parity bit, checked one cycle late, so an upset in the cycle before the word that uses them goes unflagged, and a parity failure after an SDRAM write has started poisons the rest of that frame; an upset in its single buffer count can skew the released pointer by up to four words; the new decoded-word register and stage bits of the frame FIFO were not included in an upset campaign. In the SDRAM controller the per-port counts of owed reads, the sequencer's own copies of the port of a read in progress (`transfer_port`, `frame_port`, the tag pipe) and the request toggle of the crossing are unprotected, so one upset can send a frame to another port, duplicate a read or make the recovery send an error word that was not asked for. An upset in `header_length` of the port datapath between the descriptor fetch and header word 2 changes the payload word count as well as the header. The frame FIFO's descriptor queue (`async_fifo`) keeps its write and read pointers in single flip-flops, so one upset can create or lose a descriptor (found by reading the RTL). The port datapath's slot table is LUT RAM without ECC, so an upset that makes two held buffers name one slot makes the lookup take the lower one, and the wrong data leaves with good framing (runs/area-reduction.md, Section 9.2.4). The frame FIFO's read-ahead flags (`memory_data`, `stage_data`) are single flip-flops that set the read-ahead address, so an upset can repeat or skip one word of a frame without an ECC event, as the stage bits before them could; the stalling read pipeline was not included in an upset campaign. The record FIFO's released pointer crosses to the write side through single flip-flops, and its in_ready comes from one flip-flop, so one upset with a full FIFO can let in a record that overwrites one not yet read (seen in a simulation that flipped that flip-flop, found by reading the RTL). Its other single flip-flops (scrub flags, timer and address, `output_double`, `unsynced`, `discard`, `disagree`) can drop, lose or repeat committed records or give a false error pulse, but by reading the RTL none offers a word that was not committed. The MAC's `ctrl_valid` is a single flip-flop whose upset repeats the last accepted record (Design Review, DR-39). A stream FIFO still stops its scrub while its own read side is in reset, as Specification, Section 6.3 states, so the MAC transmit FIFOs are not scrubbed during an eth_tx reset and the SDRAM write buffers not during an sdram reset (a PLL out of lock), and the scrub's own reset synchronizer in the frame and record FIFOs is a single one, whose upset restarts a scrub pass and can drop one error pulse |
| SDRAM read recovery | A read frame lost on the SDRAM read side, or a request with bad parity, is answered with one error word once the channel's read side has been quiet for 128 core cycles (Specification, Section 3.7), so a steady stream of reads by other ports delays the answer without a fixed bound. The margin of the plain 7-bit quiet counter against an upset rests on the unit testbench, in which the other conditions never held for more than 6 cycles in a row. A spurious `frame_done` or `active` in a frame FIFO can jam the read buffer until a reset (found by reading the RTL, not simulated) |
| Proof and test gaps | The frame FIFO's carry-based write-pointer check was proved equal to the adder for 10 bits but is not simulated on its own, and its header's metadata width limit of 25 bits is not checked at elaboration. While the read side searches past a bad header, a data word passes as a header about once in 2^26 words. The MAC's byte-serial checksum was compared with the earlier RTL only by random simulation. The port datapath's unit check of the re-read path is sensitive to testbench timing, and re-read traffic under stop-and-go was not exercised. The upset testbench runs close to its time limit with the two-cycle engine. The specification bench measures the probe interval only at 64 units with the scrub tick held high. It catches an interval compare one unit long or short and a register of 0 taken as 32 units or more, but cannot tell 0 from a count below about 24 units, and it relies on the reading that a connection's first scrub slot in an interval sends its PROBE, which Specification, Section 4.9 does not state. The bench's PROBE gap record is not reset when a connection is reopened. The port datapath loads header word 1 from the descriptor decoder one or more cycles after the fetch, which is timed as a single cycle and is correct only because the descriptor address holds; no assertion checks it. `flow/check_tmr.py` allows the engine copies' LUT4 counts to differ by 2%, because ABC maps the same RTL differently as yosys's internal names shift (1,861 and 1,879 LUT4 in one netlist), so a copy that loses less than 2% of its LUTs and no flip-flop, RAM or carry cell passes it |
| Testbenches | The frame FIFO's two benches each miss one planted fault that the other catches (`runs/planted-faults.md`, Section 4); under Verilator the MAC bench's checks for unknown outputs cannot fail; the netlist smoke case has no loss, stall or reset. The port datapath bench runs seeds 0 and 15 in the unit stage, and seeds 0 to 64 passed on the RTL of commit 5f5af5e (runs/planted-faults.md, Section 5). Its check of the packet after a reset in mid-traffic is seen to fail only on a planted fault that fails most of the bench, and its early-retransmission phase holds the SDRAM copy, so a retransmission queued while the copy runs and read from SDRAM after it ends is checked only by the read-request check. The datapath bench was not run under Verilator. The specification bench of the frame FIFO missed 2 of 44 faults planted by hand, one equivalent and one that lengthens a lag within the bound of Specification, Section 2.2, and its bound for in_ready after a reset is its own, because the specification gives none (runs/planted-faults.md, Section 6). The record FIFO's specification bench missed 5 of 27 planted faults: two that add one write cycle inside the bounds of Specification, Section 2.9, one equivalent, a wrap pulse one scrub read late and a Gray crossing that steps by more than one, which simulation cannot show. It also has its own bound for in_ready after a reset, and runs one seed per clock pairing (runs/planted-faults.md, Section 7). Under Verilator, which CI does not use for this unit, the record benches change the stimulus of the frame FIFO bench, and on commit bf4e26d its check of at most four read cycles between back-to-back frames failed once with five. The cause, the FIFO or a case outside the condition of Specification, Section 2.2, was not analysed |
| Frame FIFO after a read reset alone | Fixed by DR-35: every writer drives `in_first`, and after a reset the FIFO drops words up to the next first word, so a cut frame leaves no trace (unit benches). The top-level short case resets eth_tx in mid-traffic with a frame partly written into a MAC transmit FIFO and fails when the drop is removed (`runs/top-level-short.md`, Section 6), and the reset cases of `runs/top-level-short.md`, Section 8 reset the sdram, fe and core domains alone in mid-traffic, but the drop of the rest of a copy cut in the SDRAM write buffer was not checked word by word there. The netlist smoke case leaves the eth_tx resets out |
| Third area pass | Listed with each unit in runs/area-reduction.md, Section 7. The engine's RAM write data and its datapath words share one voter, its response, release and probe words carry other data while their valid is low, and a popped free slot must be taken two steps after its read, which the microcode generator checks but the hardware does not. The port datapath offers the engine packet fields before they are corrected, changes its port timing (a header six cycles after its grant, `pkt_ready` low for three cycles after each answer), counts a correction twice when a scrub write-back is blocked, and leaves the 448 unused words of its descriptor block RAM unscrubbed. The MAC's record drop on the FIFO's `ecc_uncorrectable` pulse was replaced by the record FIFO's per-word error flag (Section 8.1). A receive clock that stops delays configuration changes to its transmitter until the receive side is reset. The register block's read pairs rely on `(* keep *)` and on how ABC maps them in yosys 0.69. Seven front-end registers have no reset and are set before use. |
| Fourth area pass | The MAC's receive path moved to a record FIFO (runs/area-reduction.md, Section 8.1, 768 LUT sites fewer over the four MACs). Its read-side pipeline flags and output register are single flip-flops, as in the frame FIFO, so an upset there can drop a record or deliver a stale one that passes the parity check. Its sum check covers only the write pointers, so an upset in two copies of the published or committed pointer can expose records that are not committed or were already read, and when the read side's range check restarts it the released pointer jumps for one cycle, which the Gray crossing does not cover. A pointer disagreement drops the whole next frame, as in the frame FIFO. A record reaches the engine up to 10 core cycles earlier or 6 later than before, which was compared on random stimulus without upsets or ECC errors. Reading the RTL also showed that a one-word frame with both `in_first` and `in_last` inside an open frame is committed merged with that frame in `frame_fifo_async`, which only an upset of its producer can cause |
| Fifth area pass | Listed with each unit in runs/area-reduction.md, Section 9. The port datapath's slot lookup takes up to 16 cycles and the next offer after an answer waits for a retire walk of up to 33 cycles, and its registered head-check fields rest on an ordering argument without an assertion. The engine's nine delay-line bits per copy are no longer voted, so an upset there lasts until it is rewritten (still outvoted), the tracker read enable now drives a block RAM reset on the worst path of one seed, and the engine's block RAMs read in every cycle. The MAC transmitter reads the held configuration only while its request window is open, so a frame that finds the transmitter idle waits up to 10 eth_tx cycles, a stopped receive clock holds back its port's transmitter until the receiver is reset (at most 10 us), an ARP reply cut by a core reset is sent poisoned, and the MAC harness's crossing check exceeded its margin target on 2 of 4 seeds (6.05 and 6.22 ns against 5.99, below the 8 ns period). The core reset reaches the configuration copies through the voters, so it takes effect only with core_clk running, and those paths (about 1,500 loads) were timed out of context only (6.61 ns). The SDRAM controller's merged bank timer is correct by argument, since its limits never bind in the unit bench, and its request queue is back in LUT RAM. Registers that lost their reset keep their values through a reset and are loaded before use. In the stream FIFOs 1,846 flip-flops left the side resets, their output flags and frame fields keep values through a reset while `out_valid` is low, an upset of the frame registers between a reset and the next header no longer raises `out_meta_error`, and out of context the write clock's lowest of seeds 1 to 4 fell from 159.90 to 151.33 MHz, within the spread of eight seeds but not of four (Section 9.7). None of these changes went through the upset campaign except the engine's, and none was put through a design review |
| Resets of one domain alone | Two of the five reset cases fail and are listed in `tests/known_misses.txt` (`runs/top-level-short.md`, Section 8). After an sdram reset the 200 us initialization issues no refresh while the array holds live slots, and Specification, Section 3.7 asks for both. The same initialization after a loss of PLL lock fails the refresh check of the ARP cases `arp_wire`, `arp_wait` and `arp_late`, which are listed for it. A reg reset restarts every clock monitor with its clock lost, as Interface, Section 3.1 states, so every port and link goes down for about 100 us, against Specification, Section 5.3. Monitors that restart with their clocks present passed the reg case but changed the start-up of the short case, whose first eth_tx reset then no longer met every port sending, so that fix was not taken. After a core reset the engines see their port down for two cycles, and a write burst cut by an sdram reset runs on over the rest of its row because DQM is tied low (found by reading the RTL). The MDIO cut, the FIFO scrub during each reset, a core reset with a command pending and an sdram reset with a read in flight were not provoked |
| Pin timing | The budgets rest on assumed figures for the clock network (1.5 to 2.5 ns), the DELAYF step (25 ps), the fabric paths (0 to 5 ns, since the design is not routed), the SDRAM part, the PHYs and the board (Interface, Section 6.1). The capture edge at 270 degrees lies 0.80 ns before the centre of the read window, so the smallest SDRAM slack is the write hold, 0.822 ns; 300 degrees would give at least 1.655 ns but lies outside the window of the models with their delays off. The RGMII receive slack is about 0.4 ns each side, and the DELAYF and the clock network do not track each other. The IDDRX1F latency of one edge, on which CAPTURE_CYCLES rests, is taken from the project's models, not the device. Out of context `sdram_clk` leaves about 0.2 ns to the one-third margin on seeds 3 and 4 (runs/unit-timing.md, Section 9). The pin models slow the top-level simulation about fivefold, do not model the turnaround of the bidirectional pads, and report falling-edge samples of the SDRAM IDDRX1F cells, which the design does not use, without failing (runs/pin-timing.md, Section 4) |
| Port down and packing | A PROBE can still be overtaken by a waiting release, so the PROBE bound of Specification, Section 4.9 can be missed under load (found by reading the RTL). A NAK walk that spans the drop checks the port only at its start, and a release that passed its port check just before the drop leaves about 40 to 60 cycles later. The scrub slot takes 12.37 cycles on average in the upset testbench against the 12.9 of Specification, Section 8.6. The builder's backlog bound still closes packets early for frames below 32 bytes at the full rate of both links, and while one link is behind the other link's packets close after one frame, which the SDRAM check of Section 8.4 leaves out. |
| ARP across a core reset | While eth_tx has no clock the receiver takes at most two requests, the second after a core reset has closed the first, and drops and counts the rest (Interface, Section 4.2). A request frame that ends inside a core reset is not counted, and no event counts a request closed by a core reset. This is stated, and the MAC bench case that expects the frame counted is a listed miss (Design Review, DR-42). The bench does not catch a reply that answers the count in hand at its end, a receiver without the two-step limit or a copy that jumps two Gray steps, which only the handshake model's variants show. An upset of the crossed receiver reset while a stopped RXC holds a request open sends that reply, an upset of the request count at rest sends a reply built from the last sender fields, and one of the answer count can close a waiting request (found by reading the RTL, not injected). The top-level ARP cases stop RXC of one port only, with no PLL loss in mid-traffic, and the peer asks for the same addresses before and after the loss (runs/design-faults.md, Section 6). The change to the handshake was reviewed, but not put through the upset campaign. The handshake is safe only while the routed skew between the request count and the crossed reset stays below one RXC period (Murphi Model Runs, Section 7), and the crossing check bounds each path only below the eth_tx period. The handshake model of d1262bb allows one core reset after power-on and checks liveness only before it, and its pass takes 201 to 232 s of its five minutes (Murphi Model Runs, Section 7) |
| Release checks | `flow/timing_summary.py` takes eth_tx_clk90 and fe_eclk from the nextpnr log, because nextpnr reports no path of theirs, the crossing and hold checks take the two outputs of one PLL as arriving together, and none of the new checks has run on the full design, which does not route, so `make seeds` and `make full` fail there (runs/release-checks.md, Section 5) |
| Release runs | Four seeds with routed figures and routed crossing delays with the engines were not run. The SDRAM write buffer's scrub pass under stalls rests on the sequencer's alternation of reads and writes (about 1.5 ms per pass, an estimate), which no test checks |

The known misses that CI runs and reports without failing are listed in
`tests/known_misses.txt`, which lists reset_sdram, reset_reg, arp_wire,
arp_wait and arp_late (all in `make full`) and the MAC bench under both
engines (in CI), each with the patterns of its failing check
lines. The last completed run of `bash .ci/run` on a clean clone with an
empty home folder, of commit 3e71e94, passed 8 of 8 stages in about 33
minutes beside other runs (lint 15 s, pytest 66 s, unit 336 s, top 775 s,
upset 83 s, synthesis 1,275 s beside them, pack 13 s, planted faults 542 s).
`make model` on a clean clone of the same commit gave all 19 models as
expected, the ARP model's pass in 208 s. Later commits change only the
README.
