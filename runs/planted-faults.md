# Planted-Fault Runs

## 1. Table and first run

The table in tests/mutations/table.csv was drawn by `flow/mutation.py draw --count 5 --seed 20261220` and committed before its first run. Each row names a line, an operator from the fixed list in flow/mutation.py and the check that must fail on the changed copy. The first run of `flow/mutation.py run` gave the following result.

| Row | File                          | Operator          | Check                         | Result   |
|-----|-------------------------------|-------------------|-------------------------------|----------|
| 1   | rtl/common/secded_decode.v    | and_to_or         | common unit testbench         | caught   |
| 2   | constraints/readout_top.lpf   | swap_io_standard  | pin, bank and standard check  | caught   |
| 3   | rtl/datapath/port_datapath.v  | invert_condition  | datapath unit testbench       | caught   |
| 4   | rtl/common/frame_fifo_async.v | and_to_or         | common unit testbench         | MISSED   |
| 5   | flow/tmr_regions.py           | narrow_stripe_gap | stripe plan check             | caught   |

Row 4 changes the condition that ends the discard of a frame whose triplicated pointers disagree. No test made two copies of a pointer disagree, so the discard path never ran. The fault is not equivalent: with it, the rest of such a frame is written from the frame start and committed short.

## 2. Fix and second run

The common smoke testbench now flips the same bit in two copies of the write pointer in the middle of frame 22 and expects that frame, and no other, to be missing. The rerun of row 4 reported it caught, and every row of the table is now caught. Row 2 was run against the netlist of the synthesis run in build/synth at that time, because the pin check reads the top-level ports from it.

## 3. After the registered pointer check

Registering the frame FIFO's pointer agreement check moved row 4's line and delayed the discard by one cycle, so the two-copy upset at word 3 of frame 22 was seen only at the frame's last word and row 4 went uncaught again. The upset now lands at word 1, which leaves two words for the discard path, and the runner finds a row's line when it has moved. The mutation stage of the CI run on a clean clone of 7cdbaee caught all five rows in 56 s.

## 4. Wider stripes and the frame FIFO benches

Widening the copy stripes to 18 columns removed row 5's line, so row 5 leaves the table as removed and row 6 was drawn in its place by `flow/mutation.py draw --count 1 --seed 7`. It weakens the rewind condition of the frame FIFO (`in_abort || !consistent` to `in_abort && !consistent`), so an abort no longer drops the frame being written.

The CI run on a clean clone of b3e7b75 missed row 6: its check, the common smoke testbench, has three checks and none aborts a frame. The target map of flow/mutation.py named that bench alone for the frame FIFO, although the FIFO's own bench (common_fifo, 1,185 checks) exists. With common_fifo alone, row 6 was caught and row 4 was missed, so the map and both FIFO rows now run both benches. The following table gives the rerun.

| Row | Check                               | Result |
|-----|-------------------------------------|--------|
| 4   | common, then common_fifo            | caught (common failed, 3 s) |
| 6   | common, then common_fifo            | caught (common_fifo failed, 69 s) |

That the frame FIFO bench does not catch row 4 (a discard cleared on any write) and the smoke bench does not catch row 6 is a weakness of each bench taken alone.

## 5. Port datapath bench on other seeds

The port datapath bench takes its stimulus seed from `+seed=N`, and seed 0 is the committed stimulus. On the RTL of commit 5f5af5e, which this section leaves unchanged, the bench as it was failed 11 of seeds 1 to 40. "Retransmissions of held packets come from staging" failed on seeds 1, 4, 5, 15, 24, 25, 30 and 36, and "packet after reset sent once" on seeds 9, 15, 16, 30 and 34. Both were faults of the bench.

The early retransmission is queued when the first send is done while the slot's SDRAM copy is still running. It then waits in the release queue behind earlier first sends, and the copy can end before it reaches the head. The buffer is then sent and copied and is freed (Specification, Section 3.6), so the lookup misses it and the packet is read from SDRAM, as specified. The trace of seed 1 shows this for slot 718.

```
cycle 14170  release of slot 718, retransmission
cycle 14191  last SDRAM write word of slot 718
cycle 14246  lookup of slot 718, not found
cycle 14258  SDRAM read request of slot 718
```

In that phase the SDRAM model now holds the last word of each copy until the slot's second send is done or a read of the slot is requested, so the buffer is still held at the lookup. A new check fails any SDRAM read request for a slot whose copy has not ended, because its buffer cannot have been freed. With the hold taken out, seeds 1, 4, 5, 15, 24, 25, 30 and 36 read 1 to 3 of their 4 early retransmissions from SDRAM and the new check did not fire once, so the RTL chose as specified.

The packet held on the builder port across the reset in mid-traffic was dropped by the engine model, which still had the 10% drop rate of the traffic before the reset, and no send of it was due. The engine model now accepts that packet.

The following table gives the bench before and after the fix on the same RTL.

| Bench  | Seeds   | Passed | Failed | Early retransmissions from staging |
|--------|---------|--------|--------|------------------------------------|
| before | 0 to 40 | 30     | 11     | 1 to 4 of 4                        |
| after  | 0 to 64 | 65     | 0      | 4 of 4 on every seed               |

Two faults were planted by hand in a copy of the RTL and run with `tests/run_unit.sh port_datapath icarus` on seeds 0 and 15. The following table gives the result.

| Planted fault                                                          | Result on seed 0                                                                                                 |
|------------------------------------------------------------------------|------------------------------------------------------------------------------------------------------------------|
| the lookup skips a sent buffer whose copy is running (`slot_match & ~sent`) | "no SDRAM read of a packet still held in staging" 4 times and "retransmissions of held packets come from staging", 1616 passed, 5 failed |
| no done for a send from staging                                        | "packet after reset sent once" among 75 failures, 945 passed                                                      |

Seed 15 gave the same failures. No single-line fault was found that loses only the packet after a reset in mid-traffic, because every reset value of the datapath also sets its state after power-up, so the second fault fails most checks of the bench.

`tests/run_unit.sh` now runs the bench once per seed listed in the unit's seeds file (or in `UNIT_SEEDS`), and each run must pass and show its seed. The port datapath runs seeds 0 and 15, in 12.6 s instead of 7.5 s. The bench was not run under Verilator, which the unit stage does not use for it.
