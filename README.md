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

Status and figures are in the section below, which names the commit and run
each figure comes from.
