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

## 6. Specification bench of the frame FIFO

A second frame FIFO bench (`frame_fifo_spec_bench.v` in tests/unit/common_fifo) was written from Specification, Sections 2.2, 5.2 to 5.4, 6.2 and 6.3 and the FIFO's port list, without the body of the RTL. It checks the header fields in the RAM, the commit rule, drops and aborts, in_ready in reserve cycles and at capacity, the first-word and frame-gap bounds, FLUSH_ON_STALL, bad headers with their strobes, one scrub pass, and resets of either side alone. Its only internal reference is the RAM array, which it reads for the header fields and writes for error injection. Three instances run in the unit: 90 MHz writes to 125 MHz reads, 100 MHz to 90 MHz (the link FIFO), and 90 MHz to 100 MHz with FLUSH_ON_STALL cleared (the SDRAM write buffer). With the first bench the unit passed 1892 checks, 362 of them new, under Icarus and under Verilator on the RTL of 003552b with the bench of commit 1b2656b, and again with that of 8a3c9c7, which gave the same counts and the same planted-fault results. No check failed on the RTL. The unit took 44 s under Icarus instead of 30 s.

The following table gives the measured figures against the bounds of Section 2.2.

| Figure                                              | 90 to 125 MHz     | 100 to 90 MHz     | 90 to 100 MHz, no flush |
|-----------------------------------------------------|-------------------|-------------------|-------------------------|
| first word after the last word, idle handshake      | 78.8 of 83.1 ns   | 99.8 of 110.0 ns  | 97.5 of 101.1 ns        |
| first word after the last word, busy handshake      | 97.9 of 140.4 ns  | 139.9 of 173.3 ns | 120.8 of 164.4 ns       |
| read cycles between frames, widest                  | 4                 | 4                 | 4                       |
| gaps inside frames at full rate                     | 0                 | 0                 | 0                       |
| late words, one word in two to four cycles          | 5, widest lag 2   | 5, widest lag 2   | 0                       |
| write cycles to in_ready after a reset of one side  | 1 to 2            | 1 to 2            | 2                       |

With the reader stalled after the first header, the following frames fit before in_ready stays low. The count of words in use includes the headers and the reserved header word, less the first header, which the reader has released. It reaches the full 512 words when the write in the lag of in_ready is a last word and the reserve cycle after it takes one more word, as Section 2.2 allows.

| Frame length (words) | Frames  | Words of the next frame | Words in use |
|----------------------|---------|-------------------------|--------------|
| 1                    | 256     | 0                       | 512          |
| 2                    | 170     | 1                       | 511          |
| 7                    | 64      | 0                       | 512          |
| 8                    | 56      | 7                       | 511          |
| 63                   | 8       | 0                       | 512          |
| 128                  | 3       | 124                     | 511          |
| 200                  | 2       | 109                     | 511          |

Forty-four faults were planted by hand, one at a time, in a copy of rtl/common outside the repository, and the three instances were run on each. Forty-two were caught, and each of the bench's 74 distinct checks failed on at least one fault. The following table gives the faults and the number of distinct checks that failed.

| Fault                                                         | Checks failed | Among them |
|---------------------------------------------------------------|---------------|------------|
| header pattern 0x5AC2                                         | 9  | header fields in the RAM, header in the RAM at the first word |
| byte count 8 stored as 1                                      | 19 | count 8 stored as 0 |
| header's own address without its lap bit                      | 6  | header after the lap carries its lap bit |
| data and check bits swapped in the RAM word                   | 50 | RAM word layout |
| first header word not reserved at reset                      | 39 | first header at address 0 |
| committed pointer sent at every write, header check off       | 24 | no word offered before the last word |
| in_drop ignored                                               | 2  | dropped frames leave no trace |
| abort does not rewind                                         | 3  | aborted frames leave no trace |
| abort in a reserve cycle reserves again                       | 2  | an abort in a reserve cycle adds no reserve cycle |
| in_ready high when an abort falls in a reserve cycle          | 2  | in_ready low in the reserve cycle of an abort |
| abort between frames reserves nothing                         | 5  | in_ready low after an abort between frames |
| abort in a reserve cycle keeps the frame start                | 3  | frames kept by an abort in a reserve cycle |
| in_ready low a second cycle after an abort                    | 1  | an abort in a reserve cycle adds no reserve cycle |
| two reserve cycles per frame                                  | 4  | in_ready high in the second cycle after an abort |
| in_ready high in reserve cycles                               | 33 | in_ready low in every reserve cycle |
| in_ready falls at 509 words                                   | 1  | in_ready follows the words in use exactly |
| in_ready falls at 512 words                                   | 3  | in_ready falls at 510 words |
| third flop on the commit toggle                               | 1  | first word within one write and nine read cycles |
| committed value not re-sent after an acknowledge              | 6  | first word behind a busy handshake |
| check cycle two cycles long                                   | 26 | frames at most four read cycles apart |
| RAM read at most every second cycle                           | 10 | one word per read cycle inside frames |
| read-ahead flushed on every stall                             | 20 | next word in the cycle after each pop |
| flush regardless of FLUSH_ON_STALL                            | 2  | stalled output holds the scrub |
| dropped words re-read four cycles late                        | 2  | lag of three read cycles at most |
| no correction on the output                                   | 3  | single data error corrected |
| header taken without correction                               | 2  | single header error corrected |
| ecc_corrected for scrub words only                            | 2  | single data error counted once |
| ecc_corrected for stream words only                           | 2  | scrub word counted once per pass |
| ecc_uncorrectable for scrub words only                        | 2  | double data error counted once |
| double error ends the frame                                   | 1  | double data error keeps the framing |
| search compares the address one word on                       | 3  | next frame found by its header |
| pointer_error at every try of the search                      | 3  | the search raises no pointer_error |
| header check without the own address                          | 3  | pattern words never taken as headers |
| data word with the pattern ends the frame                     | 1  | header-like data passes as data |
| data word with the pattern raises pointer_error               | 1  | header-like data raises no pointer_error |
| scrub tick of 65 cycles                                       | 2  | scrub pass in 512 ticks of 64 |
| scrub writes the corrected word back                          | 3  | scrub never writes back |
| in_ready not held low in reset                                | 6  | word offered through the reset, neither side ready in reset |
| in_ready 15 write cycles late after a reset                   | 2  | in_ready within four write and three read cycles |
| read side not reset by the write reset                        | 7  | first word after the reset starts a frame |
| write side not reset by the read reset                        | 5  | no word from before the reset after it |
| output word loaded while held                                 | 15 | word offered stays unchanged until taken |
| a dropped frame's header written and committed                | 0  | equivalent |
| dropped words re-read one cycle late                          | 0  | within the bound |

The first of the two faults that were not caught writes the header of a dropped frame into its own reserved word and sends the committed pointer again with the value it already had, so nothing changes at the ports. The second lengthens the lag after a scrub drop from two to three read cycles, which Section 2.2 allows. The bound of four write and three read cycles for in_ready after a reset is the bench's own, taken from the two-flop synchronizers of Section 5.2, because Section 2.2 says only that in_ready rises as the reset ends.

After a reset of the read side alone the source on the write side goes on with its frame, because nothing tells it of the reset. The FIFO then commits the words accepted after the reset as a frame of their own, with out_first on the first of them and the metadata of the whole frame. The bench expects exactly that, and the RTL does it. Sections 3.2 and 5.3 do not say what happens to such a tail after a core reset alone, where the link FIFO's metadata gives a payload length longer than the frame that arrives.

## 7. Record FIFO bench

A specification bench of the record FIFO (`record_fifo_spec_bench.v` in tests/unit/common_fifo) was written from Specification, Sections 2.9, 5.2 and 5.3 and the FIFO's port list, before the body of the RTL was read. It checks the order and single delivery of committed records under random handshakes, the commit, abort and first-record rules, capacity and in_ready, the latency and rate bounds, single and double errors with `out_error` and the pulses of each record, the scrub cadence, address order, wrap and read-only pass, pointer upsets, and a reset of either side alone in mid-traffic with an access in the first cycle after it. Its internal references are the RAM array and two copies of each triplicated pointer, whose instance names were taken from the RTL. Errors are planted without knowledge of the word layout, because one flipped bit is a single error and two a double error in any extended Hamming code, and the word of each record is found by comparing the array before and after its write. The bench finds the scrub timing from planted errors on an idle FIFO in ten scrub reads and then predicts every scrub pulse of a pass.

Three instances run in the unit: 125 MHz writes to 90 MHz reads (the MAC), 90 to 125 MHz and 100 to 99 MHz. With the bench of commit 273dbf2 on the RTL of d2488ba, the unit passed 5923 checks, 327 of them new, under Icarus and under Verilator. No check failed on the RTL. Five faults of the bench were found and fixed on the way, and none was a fault of the RTL. Errors planted by one case were left in the RAM and upset the scrub timing of the next. The scrub pulses of the timing run were counted in the case after it. The count of loads into the output register took `out_ready` from the edge before. Verilator did not run a block that waits on a level change of the reset inputs, so the bench now waits on their edges. A pop whose next record had been displaced by a scrub read loads up to four cycles later, as Section 2.9 allows, and the bench had counted the records in use before that load.

The following table gives the measured figures against the bounds of Section 2.9.

| Figure                                                  | 125 to 90 MHz     | 90 to 125 MHz     | 100 to 99 MHz     |
|---------------------------------------------------------|-------------------|-------------------|-------------------|
| first record after the last write, empty FIFO           | 73.9 of 104.9 ns  | 57.7 of 86.2 ns   | 75.6 of 100.8 ns  |
| in_ready after the load that leaves 510 in use          | 40.8 of 62.2 ns   | 52.0 of 71.6 ns   | 49.3 of 70.2 ns   |
| records held with the reader stalled                    | 513               | 513               | 513               |
| records of one open frame held                          | 512               | 512               | 512               |
| read cycles for 480 waiting records, scrub reads        | 488, 8            | 488, 8            | 488, 8            |
| records late after a pop, scrub reads, widest lag       | 10 of 21, 3       | 7 of 22, 3        | 10 of 20, 3       |
| read cycles between two scrub wraps, idle and busy      | 32,768            | 32,768            | 32,768            |
| write cycles to in_ready after a reset of one side      | 2 to 3            | 2 to 3            | 2                 |

Section 2.9 gives no bound for in_ready after a reset, so the bench uses four write cycles of its own, from a two-flop synchronizer and a registered in_ready. After a two-copy upset of the write pointer, the RTL also drops the rest of the frame up to its last record. The text says only that the open frame is dropped, so the bench accepts that tail either way. After a two-copy upset of the read pointer, only the record on the outputs was delivered of the 20 waiting, and the frames written after it came out whole.

Twenty-seven faults were planted by hand, one at a time, in a copy of the RTL outside the repository, and the three instances were run on each under Icarus. In the first round of twenty, five faults were missed. Three of them (F04, F12, F20) were missed because no case reached them: a FIFO full of committed records only, a first record after an open frame of one record, and a double-error record held on a stalled output. Three cases with 18 checks were added for them, and all three faults are now caught. The following table gives the result with the bench of commit 273dbf2, with the number of distinct checks that failed. Of the bench's 109 distinct checks, 80 failed on at least one fault.

| Fault | Change                                                   | Checks failed | Among them |
|-------|----------------------------------------------------------|---------------|------------|
| F01   | in_ready falls at 512 in use                             | 11            | 513 records held, records at capacity delivered in order |
| F02   | in_ready falls at 510 in use                             | 5             | 513 records held |
| F03   | Gray decode from the Gray neighbour bit                  | 35, time-out  | every committed record delivered once and in order |
| F04   | overrun at exactly 512 unread                            | 4             | a full FIFO of committed records raises no pointer_error |
| F05   | double-error flag not carried to `out_error`             | 8             | out_error with exactly the records that had a double error |
| F06   | scrub_wrap every half pass                               | 4             | scrub_wrap once per pass of 32,768 read cycles |
| F07   | scrub_wrap one scrub read late                           | 0             | missed |
| F08   | reset does not set the wait for in_first                 | 3             | records before the first in_first after a reset dropped |
| F09   | scrub tick of 63 cycles                                  | 4             | every planted word reported once per pass, in address order |
| F10   | scrub words not reported                                 | 5             | scrub reads report planted errors on an idle FIFO |
| F11   | single error reported again while stalled                | 1             | no scrub pulse beyond the planted words it read |
| F12   | first record after an open frame of one record missed    | 2             | a first record in an open frame drops both frames |
| F13   | abort with a last record commits the frame               | 5             | aborted frames leave no trace |
| F14   | published pointer jumps to the frame start               | 0             | missed |
| F15   | output register loaded while stalled                     | 1             | a record offered stays unchanged until taken |
| F16   | in_ready not gated by the reset                          | 13            | in_ready and out_valid low while either side is in reset |
| F17   | read side not reset by the write reset                   | 5             | only whole frames written after the reset |
| F18   | pointer disagreement never flagged                       | 2             | in_pointer_error pulses once |
| F19   | read stops one record short of the committed pointer     | 53            | every committed record delivered once and in order |
| F20   | `out_error` cleared while the output is stalled          | 2             | out_error high with the stalled record |
| F21   | third flip-flop on the released pointer                  | 0             | missed, within the bound |
| F22   | frame start registered once more before publishing       | 0             | missed, within the bound |
| F23   | RAM read only into an empty RAM output register          | 29, time-out  | preloaded records delivered at full rate |
| F24   | two idle read cycles for each scrub read                 | 2             | one record per read cycle, one idle cycle per scrub read |
| F25   | ecc_corrected one cycle late                             | 4             | one pulse for each record with an error, in its first offered cycle |
| F26   | out_valid not gated by the reset                         | 0             | equivalent |
| F27   | in_pointer_error held high                               | 2             | in_pointer_error pulses once |

F03 and F23 slow the bench so much that the three instances reach their time limit, which also counts as a failure. F26 is equivalent, because the output flag is itself cleared by the same reset. F21 and F22 each add one write cycle to a path that Section 2.9 bounds. With F21, in_ready rose at most 61.5 ns after the load (bound 71.6 ns at 90 to 125 MHz), and with F22 the first record came at most 80.9 ns after its last write (bound 104.9 ns at 125 to 90 MHz). The bounds leave about one write cycle of slack, so the bench cannot catch these two. F07 moves the wrap pulse from the read of word 511 to that of word 0, which still falls at the end of a pass as Section 2.9 states it, and the bench accepts a wrap within one scrub interval of the read of word 511. F14 breaks the single-step Gray crossing of the published pointer, which a simulation without metastability cannot show, because every sample of the synchronizer is a consistent value.

The unit took 151 s and 175 s under Icarus in two runs on a shared machine (175 s from a clean build of commit 273dbf2) and 167 s under Verilator, where the frame FIFO benches alone took 86 s under Icarus. The record benches now set the unit's run time, because their scrub passes take about 1.3 ms of simulated time. The planted faults were run under Icarus only, with one seed for each instance. The CI flow and flow/mutation.py were not run, and the bench was not added to the drawn mutation table.

Commit 6a8c013 then loaded the Gray copies of the published pointer from the voted pointer, a write cycle later, which is the change of F22. On commit bf4e26d, which holds the same RTL and bench, the unit passed the same 5923 checks under Icarus. The first record came at most 80.9, 69.8 and 80.4 ns after its last write in the three pairings, and in_ready rose at most 43.0, 50.8 and 49.1 ns after the load. The 27 faults gave the same result on that RTL, except that F03 and F23 reached other checks before the time limit. F22 then adds a second write cycle and still stays inside the bound (81.0 of 86.2 ns at 90 to 125 MHz).

Under Verilator the merge commit failed one check of the first frame FIFO bench, and 5922 passed. Verilator's `$random` with a seed variable also advances the generator of plain `$random`, which Icarus keeps apart, so the record benches change the frame FIFO benches' stimulus under Verilator only. With that stimulus, the instance with 90 MHz writes and 125 MHz reads failed "back-to-back frames at most four read cycles apart" with a gap of five read cycles at 267.0 us. Built without the record benches, the same tree passed 5596 of 5596 under Verilator. Specification, Section 2.2 bounds that gap only once the next frame is committed and seen by the read side, and whether this case met that condition was not analysed. The record bench keeps its generator, so the case stays reproducible. The unit stage of CI runs common_fifo under Icarus only.

The RTL failed no check of the bench. Reading the RTL showed that the released pointer crosses to the write side through single flip-flops and that in_ready comes from one flip-flop (`space`). In a simulation of a full FIFO, one flip of `space` let a 514th record in, and it overwrote a record that had not been read. Section 2.9 does not say how the released pointer crosses, so no check of the bench covers this. It is listed with the unprotected storage in the README.
