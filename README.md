# Readout transport endpoint

Radiation-tolerant image of a detector-readout transport endpoint on an
LFE5U-85F, speed grade 8, CABGA756. Eight 400 Mb/s 8b/10b LVDS front-end
links feed four RGMII gigabit Ethernet ports through a reliable transport.
Every packet is held in one of two SDR SDRAM channels with ECC until the far
end acknowledges it. Each port has an admission engine with triplicated
control, closed at 90 MHz, and every block RAM carries SECDED and is scrubbed.

The design is described in `doc/specification.rst`, its pins, registers and
wire protocol in `doc/interface.rst`, and the review findings with the test
or run that covers each one in `doc/design_review.rst`.

## Test command

The test command is

    make ci

It runs, in order: Verilator lint of the whole design, pytest (reference
model, pin-plan generator, delivery checker), the unit testbenches, the
self-checking top-level testbench (`short` case), synthesis of the full
design with the check of the three engine copies, the pin, bank and clock
check, packing for the device, and the planted-fault table. `.ci/run`
installs the Debian packages it needs and then runs the same stages through
`flow/ci.sh`, which ends with `<N> passed, <M> failed`.

Tests that are known to fail are listed with their reason in
`tests/known_misses.txt`. A listed test still runs and its failure is shown;
a listed test that passes fails the run until the list is updated.

## Other targets

| Target | What it does |
|---|---|
| `make model` | Murphi models (Debian's rumur), each against its expected result, five minutes at most each |
| `make pnr SEED=n` | place, route and pack the full design for one seed, with the copy stripes |
| `make seeds` | seeds 1 to 4 side by side |
| `make full` | CI, models, four seeds and the long top-level cases |

Build products go to `build/`, which may be a link to a cache folder. A
stage is redone when the content of its inputs changes.

## Tools

yosys 0.69 (synth_ecp5), nextpnr-ecp5 0.11, ecppack, Verilator 5.046,
Icarus Verilog 13 and rumur, with Python 3 and pytest from Debian. The EDA
tools are part of the machine image; `.ci/run` fails at once when one is
missing.

## Status

The design is complete at full size in RTL and simulates self-checking at the
top level, but it does not fit the device. Every figure below names the run
record or test it comes from; the records name their commits.

### Met

| Item | Evidence |
|---|---|
| All units at full size: 8 link receivers, 4 packet builders, 4 triplicated engines with 4,096-entry trackers, 4 port datapaths, 2 SDRAM controllers, 4 MACs, register side | `rtl/system/readout_top.v`, synthesized by `make synth` |
| Every pin with its bank and I/O standard from the bank plan, RXC on PCLKT0_0, PCLKT0_1, PCLKT1_0, PCLKT1_1, three PLLs | `constraints/readout_top.lpf` (generated), checked by `flow/check_lpf.py` in `make pack` |
| Self-checking top level, all links, ports and SDRAM channels, losses, stalls, clock loss of one port, drifting clocks: every payload once and in order, engine traces replay against the reference model | `runs/top-level-short.md` (44 passed, 0 failed) |
| Unit testbenches (13 units, Icarus; engine also Verilator) | `make unit` |
| Protocol models: message model and admission pipeline model pass, all seven seeded variants fail as they must, each under five minutes | `runs/formal-models.md`, `make model` |
| Reference model with 127 pytest cases written from the specification | `make pytest` |
| Three engine copies kept apart in the netlist with equal cell counts; the check rejects a netlist with two copies merged | `flow/check_tmr.py` in `make synth` |
| Single upsets in one engine copy: 240 flips under traffic, all masked cycle for cycle; single RAM flips corrected | `runs/upset-campaign.md` |
| SDRAM controller sustains 97.0% of the raw rate for 1 KB writes, 93.1% with one read per write | `tests/unit/sdram_controller` |
| Planted faults: five rows, each caught | `runs/planted-faults.md`, `make mutation` |

### Open

| Item | Best figure and cause |
|---|---|
| Fit | The full design needs about 169% of the LUTs (TRELLIS_COMB 141,630 of 83,640) and 95% of the flip-flops at `make pack` on commit adf2ba7; the twelve engine copies take about 8,400 cells each. `runs/synthesis-pack.md`. It has not been placed or routed, so no clock has a routed figure and no bitstream is packed. Specification, Section 1.2 |
| Core clock 90 MHz | Engine alone routes at 66 to 70 MHz (S0 selection loop); port datapath alone at 96.8 MHz; register block 89 to 92 MHz. `runs/unit-timing.md` |
| Other unit clocks | Every unit meets its real clock alone except the MAC receive side (116 MHz of 125, frame FIFO write side). No unit reaches the one-third margin except the packet builder. `runs/unit-timing.md` |
| Double errors | a double error in a tracker entry resets its owner, found by the timer sweep, about one sweep after detection; one double error in a connection word changed the order of two first sends of another connection (not analysed), listed miss `upset-engine`. Broken free and acknowledged-busy entries are only counted, and their slot can be lost |
| NAK | not built in the engine (hint only; the timeout covers it) |
| Engine against the specification | the engine checks an ACK against the next sequence number rather than the release frontier of Specification, Section 4.5; the configure command is always rejected; the quota is not range-checked; a window from 4,096 to 32,768 acts as 4,096. Interface, Section 3.5 |
| Block RAMs | 180 DP16KD against the 152 of the plan, because the engine's connection record needs five table words |
| Release runs | four seeds, hold, crossing delays in the routed design, line coverage, netlist smoke, four-state run, full-length rate runs and the DR-01, retransmit and stall cases were not run |

The known misses that CI runs and reports without failing are listed in
`tests/known_misses.txt`.
