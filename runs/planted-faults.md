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
