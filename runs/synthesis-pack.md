# Full-Design Synthesis and Pack

## 1. Run

The CI entry (`bash .ci/run`) ran on a clean clone of commit 7cdbaee with an empty home folder. `make synth` (yosys `synth_ecp5 -nowidelut`, 727 s) synthesized the whole design, the copy check kept three equal engine copies of 7,803 cells per port and rejected the netlist with copy_b of port 0 removed, and the pin check placed all 202 top-level pins in their planned banks with their I/O standards. `make pack` then packed the netlist with the LPF for the LFE5U-85F in CABGA756.

```
Info:           TRELLIS_IO:     202/    365    55%
Info:               DP16KD:     180/    208    86%
Info:              EHXPLLL:       3/      4    75%
Info:           TRELLIS_FF:   78710/  83640    94%
Info:         TRELLIS_COMB:  135942/  83640   162%
pack: over the device: TRELLIS_COMB:
```

The design needs 162% of the device's LUTs and does not fit, so it was not placed or routed. The pack stage is a listed miss.

## 2. Where the LUTs go

The following table splits the synthesized cells between the twelve engine copies and the rest of the design, from the hierarchy of the same run.

| Part                          | LUT4    | CCU2C | DPR16X4 | FF     | DP16KD |
|-------------------------------|---------|-------|---------|--------|--------|
| 12 engine copies (admission_core) | 52,248 | 4,224 | 300  | 36,864 | 0      |
| 3 configuration copies        | 6       | 0     | 0       | 3,993  | 0      |
| Everything else               | 54,030  | 3,163 | 1,220   | 33,701 | 180    |
| Total                         | 106,581 | 7,387 | 1,520   | 78,710 | 180    |

Each engine copy is about 4,350 LUT4 and 3,070 flip-flops, so one port's engine with its voters and encoders is about 16,800 LUT cells against the estimate of 6,300 for the admission engine and tracker together. The copies work on a 320-bit connection record read as five 64-bit words and decode all five in each copy. The rest of the design is also over its estimates, chiefly the frame FIFOs (about 860 LUT cells each, twenty of them) and the port datapath.

## 3. Earlier runs

A synthesis of the working tree at 16:54, with the first engine, gave 129,606 LUT cells (154%), and one at 17:15, with a partly reworked engine, gave 133,318 (159%). Neither was from a commit. Before the register block moved its counters into block RAM and shared its next-state logic, that block alone took about 16,400 LUT cells; it now takes about 5,900.

## 4. Last run

The same CI entry on a clean clone of commit adf2ba7, which adds the engine's repair of tracker entries with a double error, passed all eight stages (pack and the upset campaign as listed misses) in about 23 minutes: lint 10 s, pytest 6 s, unit 341 s, top 201 s, upset 68 s, synth 690 s, pack 24 s, planted faults 51 s. The repair grew each engine copy from 7,803 to 8,410 cells.

```
Info:           TRELLIS_FF:   79742/  83640    95%
Info:         TRELLIS_COMB:  141630/  83640   169%
```

## 5. Not done

No placement, routing, timing, hold or bitstream exists for the full design. The copy stripes of flow/tmr_regions.py were drawn for copies of about 1,500 LUTs and are too small for copies of this size.
