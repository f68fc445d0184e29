# Area Reduction Outside the Engines

## 1. Cause

The full design at commit adf2ba7 needed 141,630 TRELLIS_COMB sites at pack, 169% of the LFE5U-85F, and 95% of its flip-flops (runs/synthesis-pack.md). Besides the twelve engine copies, every unit was above its estimate, chiefly the twenty frame FIFOs, the port datapaths and the register block. Yosys also emulated the old-data read of every single-clock block RAM that is read and written in one clock, which costs about 85 LUT4 and 154 flip-flops per 72-bit RAM.

## 2. Fixes

The frame FIFO keeps five triplicated pointers instead of six and a descriptor with first and last word, which removed three adders, and the MAC FIFOs and the SDRAM write buffers take 16 descriptors. The port datapath shares one descriptor path and one slot comparator bank between its sequencers and holds buffer state in bit vectors. The register block packs its counters into 16-bit lanes, writes the engine fields by inverting changed bits, and lost its read multiplier. Block RAMs whose owner never reads the address it writes in the same cycle take the COLLISION_FREE option of ram_sdp, which drops the bypass (staging RAM, counter RAMs). Each of these units passed its testbench and the top-level short case afterwards (commit messages of 4fbd4e8, 3dff381 and 988306e).

## 3. Result

`flow/area_by_unit.sh` (yosys 0.69, `synth_ecp5 -nowidelut`, the listed units kept as hierarchy) was run on clean exports of the commit before the work (c5e0041) and of commit 988306e. The comb column is LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4, which overstates what nextpnr packs, because a DPR16X4 takes four LUT sites and one RAMW site.

| Unit                  | Count | c5e0041 comb | 988306e comb | c5e0041 FF | 988306e FF |
|-----------------------|------:|-------------:|-------------:|-----------:|-----------:|
| eth_mac               | 4     | 15,028       | 13,676       | 12,104     | 11,684     |
| port_datapath         | 4     | 13,452       | 10,156       | 4,468      | 2,940      |
| fe_link_receiver      | 8     | 13,222       | 12,596       | 6,336      | 5,960      |
| sdram_controller      | 2     | 7,670        | 6,978        | 3,754      | 3,554      |
| core_registers        | 1     | 5,894        | 5,126        | 5,586      | 5,365      |
| packet_builder        | 4     | 2,512        | 2,512        | 812        | 812        |
| scrubber              | 1     | 1,477        | 910          | 874        | 679        |
| clock monitor, watchdog, regbus, MDIO, SPI | 5 | 1,347 | 1,347 | 985     | 985        |
| All but the engines   |       | 60,612       | 53,311       | 34,947     | 32,007     |
| transport_engine      | 4     | 75,296       | 75,296       | 44,908     | 44,908     |

The same design with the four engines replaced by empty stubs (a flow test only, not a result of the design) packed into 47,619 TRELLIS_COMB sites (56%), 29,224 flip-flops (34%), 819 RAMW sites, 76 DP16KD, 202 I/O and 3 PLLs in nextpnr-ecp5 0.11.1. The engines therefore have about 26,000 LUT sites, 6,500 per port, if the device is to stay below 88%.

## 4. Not reached

None of the units reached the target it was given: the frame FIFO is 914 to 1,157 LUT cells against 600, because its SECDED encoder and decoder, descriptor codec, 32-deep descriptor RAM and output buffer alone take about 870; the port datapath is 2,432 against 1,800; the register block 4,990 (flattened) against 3,500. The register block still shares one voter in front of its next-state logic, a listed departure from rule 2 of the Specification, Section 6.1.

## 5. Second pass at 93%

At 93.1% of the LUT sites (commit cee09ee) router2 could not route the full design (runs/full-pnr.md, Sections 7 and 8), so every unit was examined again for LUT sites that could go without a change at its ports. Each unit was synthesized alone as `flow/synth.sh` does it, with its real parameters, before and after. The following table gives the result, in LUT sites (LUT4 + 2 x CCU2C + 6 x DPR16X4).

| Unit, instances               | Before | After  | Commits | Change |
|-------------------------------|-------:|-------:|---------|--------|
| engine copy, 12               | 2,296  | 2,192  | b8a99c7 to e7e9c0f | field operations through the adder, jump and fall successors with one return address, the probe interval compared with the count |
| engine shared logic, 4        | 548    | 502    | a92ca77 | one voter for the response, release and probe words |
| port datapath, 4              | 2,082  | 1,892  | d8a4c3c to 98d46fe | scrub write-back through the staging RAM's read port, one header word register, buffer search by nibbles |
| front-end link receiver, 8    | 1,559  | 1,385  | 4299107 to cd64f85 | one write enable per payload lane, 8b/10b tables XORed with the received bits, window select in two steps |

Each changed unit passed its unit testbench, the top-level short case with the RTL engine and with the engine model, lint and pytest, and the engine also its specification bench under both simulators and the upset campaign (37 passed). The changed datapath and link receiver were also run side by side with the old RTL on random stimulus, with every port compared in every cycle and no difference found (a scratch check outside the repository, seen to fail on a planted fault). The engine's port traces under the upset bench matched the old RTL. Out of context the datapath improved (121.3 and 120.8 to 124.3 and 123.0 MHz at 120), the link receiver's fe_clk improved and its core_clk fell from 149.4 to 147.0 MHz at the worst of four seeds (still above 120, on a path in the unchanged frame FIFO), and the engine went from 104.9 and 103.5 to 102.3 and 104.2 MHz.

The full design of commit 9c090f1 packs into 74,657 TRELLIS_COMB sites (89.3%) instead of 77,870 (runs/synthesis-pack.md).

Three more changes were measured and not taken. The MAC saved 50 LUT sites by feeding the FCS back through the CRC and dropping the CRC register's reset, too little against the risk of unknown values after reset. The register block saved 460 by writing the engine fields with a registered toggle word, but an upset in that word in the cycle before a write would corrupt all three copies of the field, a new single point of failure. The frame FIFO, twenty instances of 791 to 1,017 LUT sites, gave nothing within the rules: its SECDED codecs, 32-deep descriptor store, output buffer and triplicated pointers take about 690 of the link FIFO's 1,017 sites, and every smaller change stayed within the 20 LUT4 of yosys's own spread. A read pipeline that stalls on the consumer instead of the output buffer would save about 1,800 sites over the twenty FIFOs, but it changes the read-side timing at the ports and was not made.

## 6. Stalling read pipeline in the frame FIFO

### 6.1 Cause and fix

At 89.3% of the LUT sites the router still could not route the full design, and the twenty frame FIFOs were the largest block outside the engine copies. Section 5 left one change untried, a read pipeline that stalls on the consumer in place of the eight-entry output buffer, which took 17 TRELLIS_DPR16X4 in every instance.

The buffer is gone (commits d451c96, 7e7497b and 50272a2). The RAM output register, the pipeline register and the decoded output register now hold while the stage after them is full. The triplicated read pointer counts the words that have entered the output register, and the two words behind it are read at the read pointer plus their number, so they can be dropped and read again without touching the pointer. During a stall a due scrub read replaces the word in the RAM output register, and with `FLUSH_ON_STALL` set a scrub word or a new head descriptor that waits for the decoder also drops the pipeline word. The SDRAM write buffer clears `FLUSH_ON_STALL`, because its sequencer reads each word in the cycle before it pops it and poisons a beat that finds no word. Section 2.2 of the Specification gives the new read side and Section 6.3 the scrub of a stalled FIFO.

The first version held back one read for a new head descriptor, as the old RTL did. In the top-level engine-model case that left the SDRAM write buffer empty for one cycle after a scrub read had replaced a read-ahead word. The sequencer poisoned the low half of word 10 of port 3, slot 17, and a later retransmission of that slot reset its connection, so one frame of connection 11 was never delivered:

    924949000 DBG tb_readout_top.dut.sdram0 GAP beat 20 md1 ms0 sd1 ss0 sdesc0 of0 act1 ia0 fd0 dv1 fr1 R514 F523
    997643000 DBG tb_readout_top.dut.sdram0.sequencer read error beat 20 double 1 hbad 0 len 53392 port 3
    check_delivery: port 3 conn 11: 1 of 11 frames never delivered, first missing frame 10

The lines come from display statements in a scratch copy, not from the repository. Putting the old FIFO back in the SDRAM write buffer alone made the case pass, and so did the old FIFO in the link receivers alone, which only moved the timing. Commit 7e7497b lets the descriptor take the pipeline register in a cycle in which the word there moves to the output, while the word in the RAM output register waits one cycle. A descriptor is also taken only after a decode that followed the previous frame's last word, because a stall can otherwise leave no gap to refresh the decoded copy before it is used.

The frame FIFO bench did not find this gap at first, because its half-rate sink read from a FIFO that was always ahead of it, so no head descriptor arrived in mid-frame. With a source slower than the sink, the bench failed on the RTL of commit d451c96 (4 gaps) and also on commit 7e7497b (1 gap, and back-to-back frames seven read cycles apart in one bench instance), where a descriptor took the pipeline register as the first word of a frame moved into an empty output register and the sink took that word at once. The descriptor now takes the pipeline register only in a cycle in which a word is taken from the output (commit 50272a2), and the bench finds no gap.

### 6.2 Result

Each instance type was synthesized alone as `flow/synth.sh` does it (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread), with its parameters set by `chparam`, on exports of commit 697bef4 and of commit 50272a2. The following table gives LUT sites as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4, which overstates the packed sites, because a DPR16X4 takes four LUT sites and one RAMW site.

| Instance type, count        | META, descriptors | LUT4 before | LUT4 after | DPR16X4 before | DPR16X4 after | Sites before | Sites after | Change | FF before | FF after |
|-----------------------------|-------------------|------------:|-----------:|---------------:|--------------:|-------------:|------------:|-------:|----------:|---------:|
| link FIFO, 8                | 20, 32            | 756         | 786        | 43             | 26            | 1,014        | 942         | -72    | 543       | 533      |
| MAC transmit FIFO, 4        | 12, 16            | 666         | 724        | 28             | 11            | 834          | 790         | -44    | 511       | 501      |
| MAC receive FIFO, 4         | 1, 16             | 650         | 688        | 25             | 8             | 800          | 736         | -64    | 478       | 468      |
| SDRAM write buffer, 2       | 22, 16            | 707         | 721        | 30             | 13            | 887          | 799         | -88    | 541       | 531      |
| SDRAM read buffer, 2        | 3, 16             | 659         | 700        | 25             | 8             | 809          | 748         | -61    | 484       | 474      |

Over the twenty instances this is 1,306 sites in the counted measure and 200 flip-flops. The 340 DPR16X4 that left take 2,040 of the counted sites but about 1,360 LUT sites and 340 RAMW sites when packed, against 734 more LUT4, so the packed design should gain about 630 LUT sites, less than the counted figure suggests. The following table gives the units that hold the FIFOs, synthesized alone in the same way.

| Unit, instances          | Sites before | Sites after | Change | FF before | FF after |
|--------------------------|-------------:|------------:|-------:|----------:|---------:|
| fe_link_receiver, 8      | 1,389        | 1,319       | -70    | 871       | 861      |
| eth_mac, 4               | 2,840        | 2,701       | -139   | 3,092     | 3,066    |
| sdram_controller, 2      | 2,756        | 2,613       | -143   | 1,846     | 1,826    |

The units give 1,402 sites over the design. The full design with these commits (commit db2bde7, the same RTL as 50272a2) packs into 73,190 TRELLIS_COMB sites (87.5%) and 43,708 flip-flops, against 74,657 and 43,948 before, so the packed gain is 1,467 LUT sites, more than the estimate above.

### 6.3 Tests

The following table gives the tests run on the tree of commit 50272a2.

| Test                                          | Result                                 |
|-----------------------------------------------|----------------------------------------|
| `tests/run_unit.sh common_fifo icarus`        | 1624 passed, 0 failed                  |
| `tests/run_unit.sh common icarus`             | 3 passed, 0 failed                     |
| `tests/run_unit.sh fe_link_receiver icarus`   | 128 passed, 0 failed                   |
| `tests/run_unit.sh eth_mac icarus`            | 102 passed, 0 failed                   |
| `tests/run_unit.sh eth_mac verilator`         | 102 passed, 0 failed                   |
| `tests/run_unit.sh sdram_controller icarus`   | 25 passed, 0 failed                    |
| `tests/run_unit.sh packet_builder icarus`     | 18 passed, 0 failed                    |
| `tests/run_unit.sh port_datapath icarus`      | 1579 passed, 0 failed                  |
| `make top`, RTL engine                        | 45 passed, 0 failed                    |
| `make top`, engine model                      | 45 passed, 0 failed                    |
| `make lint`                                   | pass                                   |
| `make pytest`                                 | 166 passed                             |
| `flow/mutation.sh`                            | 5 rows caught, row 5 removed           |

The frame FIFO bench gained an eighth instance without `FLUSH_ON_STALL` and checks that a held word stays unchanged on every output while `out_ready` is low, that a frame waiting in the FIFO streams at one word per read cycle, that the read-ahead flush and the scrub read in place of a word are exercised, and that a sink taking one word in two cycles finds a word in every cycle of a frame when the flush is off. Each new check was seen to fail on a changed copy of the RTL. Loading the output register in every cycle failed the held-word check, removing the flush and the scrub replacement failed the scrub and look-ahead checks under a stall, issuing only into an empty RAM output register failed the word-rate check, and the flush in the SDRAM-buffer mode failed the half-rate check.

The upset campaign (`make upset`) covers the engine only and was not run. The planted-fault table has two rows on this file, both on the write side, which did not change, and both were caught. Row 2 was reported caught in 0 s although no netlist of `flow/synth.sh` existed in the clone. Its check stops on the missing file, and the runner counts that as a catch, because it never runs the check on the unchanged design. Commit 6e09c0b makes the runner run every check on an unchanged copy of the tree first and fail when one fails there.

### 6.4 What got worse

Every instance gained 14 to 58 LUT4 for the read-ahead address and the stall control. The consumer's ready now drives the enables of the three read stages, the block RAM clock enable and, through the issue decision, its read address, which is a new combinational path from each consumer into its FIFO.

The MAC harness (`tests/unit/eth_mac/harness_timing.sh`) and the FIFO alone (`flow/ooc_unit.sh`, both sides at 167 MHz) were placed and routed with seed 1 only, on exports of commits 697bef4 and 50272a2. Seed 2 was not run. The following table gives the post-route maximum frequencies in MHz.

| Unit             | Clock       | 697bef4 | 50272a2 | Target | Real |
|------------------|-------------|--------:|--------:|-------:|-----:|
| eth_mac harness  | eth_tx_clk  | 131.54  | 129.77  | 167    | 125  |
| eth_mac harness  | rgmii_rxc   | 143.60  | 140.23  | 167    | 125  |
| eth_mac harness  | core_clk    | 114.03  | 131.72  | 120    | 90   |
| frame_fifo_async | rd_clk      | not run | 151.98  | 167    | 125  |
| frame_fifo_async | wr_clk      | not run | 145.18  | 167    | 125  |

The MAC core clock lost its old path from the receive FIFO's buffer head through the LUT-RAM read. Its transmit clock is now limited by the new path, from the transmit FIFO's stall control through `stage_free` and the issue decision into the read address of the data EBR, 7.71 ns with 2.01 ns of logic, which leaves 0.29 ns at the real 125 MHz:

    Info:   clk-to-q  0.40  0.40 Source mac.tx_fifo.desc_sample_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q.Q
    Info:      logic  0.18  3.03 Source mac.tx_fifo.stage_free_LUT4_Z_C_LUT4_Z.F
    Info:      setup  0.17  7.71 Source mac.tx_fifo.data_memory.memory.0.1.ADB13

The receive clock did not change in RTL and moved by placement. The link receiver and the SDRAM controller were not placed and routed. With `FLUSH_ON_STALL` set, a word can lag the pop before it by three read cycles after a flush. In the SDRAM write buffer a stall holds the look-ahead and all but one scrub read, so its scrub pass rests on the sequencer's alternation of reads and writes, which bounds a stall at about 300 sdram cycles by its schedule but not by a test.

The read latency fell by one read cycle. The first word on an empty FIFO left 75 to 99 ns after its commit in the bench (85 to 114 ns before), and back-to-back frames still leave at most six read cycles apart.

### 6.5 Not taken

The link FIFO keeps 32 descriptors. Section 8.5 of the Specification derives that depth, and 16 would halve its cover of short frames. No other change to the FIFO was measured.

## 7. Third pass

### 7.1 Admission engine copies

#### 7.1.1 Cause and fix

The twelve copies of `admission_copy_lean` were the largest block of the design at 2,192 LUT sites each, with 502 more in the shared logic of each `transport_engine`. Three changes took LUT sites, flip-flops and copy outputs out without a change of function, protection or clock rate (commits 48356fc and e8e5ce8).

The register-file word register of a copy is now also the write data of the connection table and the tracker. It stays unchanged in the cycle in which a write lands, and it takes the swept word for a sweep write-back and zero for a rebuild write, so the 64-bit write-data register of every copy and the 64-bit write-data voter went, and the output voter now serves the datapath outputs and the RAM writes. The free-slot pointers and data, the connection and class of the outputs and the read select are fields of the voted state, and the shared logic now votes them from the three state registers instead of from copies of them sent out by each copy. The incarnation test of a control record takes the operand register, which holds the same lane, and the retry count of a RETRY step is formed in the execute cycle, so two operand-cycle registers went.

The (18,12) code of the free-slot queue is the (72,64) code shortened to 12 data bits, because check bits 5 and 6 of the (72,64) code cover none of them. The held read word therefore also takes the free-slot queue output, with the missing bits at zero, and each copy decodes a popped slot with its 64-bit decoder. The 12-bit decoder, its 14 registers and the 18-bit free word input of each copy went, at the cost of one voted state bit and a wider select in front of the held word. `gen_microcode.py` now fails when a popped slot is not taken two plain steps after its read, and when the incarnation test does not read a whole lane. Sections 3.4, 6.1 and 6.2 of the Specification describe the new paths.

#### 7.1.2 Result

`transport_engine` was synthesized alone as `flow/synth.sh` does it (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread, copies kept as hierarchy) on exports of commit 621eb20 and of commit e8e5ce8. The following table gives LUT sites as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

| Instance, count          | LUT4 before | LUT4 after | CCU2C | DPR16X4 | Sites before | Sites after | Change | FF before | FF after |
|--------------------------|------------:|-----------:|------:|--------:|-------------:|------------:|-------:|----------:|---------:|
| engine copy, 12          | 1,974       | 1,889      | 37    | 24      | 2,192        | 2,107       | -85    | 720       | 624      |
| engine shared logic, 4   | 502         | 456        | 0     | 0       | 502          | 456         | -46    | 92        | 74       |
| engine with copies, 4    | 6,424       | 6,123      | 111   | 72      | 7,078        | 6,777       | -301   | 2,252     | 1,946    |
| all engines              | 25,696      | 24,492     | 444   | 288     | 28,312       | 27,108      | -1,204 | 9,008     | 7,784    |

The twelve copies give 1,020 of the 1,204 sites and the shared logic 184, with 1,224 fewer flip-flops. The CCU2C and DPR16X4 counts did not change. Each copy now has 384 output bits instead of 493 and 18 fewer input bits. The bits that reach only the shared logic fell from 221 to 111, and the shared logic now also reads 47 bits of the state buses, whose nets run between the copies anyway. `flow/check_tmr.py`, run on the engine netlist wrapped in a `readout_top` of four engines, found three equal copies of 2,576 cells (2,757 before) and rejected the netlist with one copy removed. The full design was not synthesized or placed.

The 24 distributed RAMs of a copy stay. The register file needs its 16, because loads and stores move whole 64-bit words and every nibble column holds a lane of a record word or a tracker entry. The done, findings and continuation queues hold 16 places each, which Sections 3.4 and 4.11 of the Specification fix, 16 is also the depth of a DPR16X4, and their widths are a slot number or a connection number.

`flow/ooc_unit.sh transport_engine "core_clk=120"` was run with seeds 1 to 4 on both commits. The following table gives the post-route maximum frequency of `core_clk` in MHz.

| Commit  | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst  |
|---------|-------:|-------:|-------:|-------:|-------:|
| 621eb20 | 102.25 | 104.24 | 101.46 | 103.17 | 101.46 |
| e8e5ce8 | 106.95 | 104.16 | 105.71 | 106.88 | 104.16 |

On seed 2 the critical path is the one of commit 621eb20, from the adder inputs through the carry chain, the zero test and the condition to a voted state register, 9.60 ns against 9.59 ns before. On seeds 3 and 4 the old engine ended at the operand-cycle retry count, which is gone.

    Info:   clk-to-q  0.40  0.40 Source copy_a.adder_in_TRELLIS_FF_Q.Q
    Info:      setup  0.00  9.60 Source copy_a.state_out_TRELLIS_FF_Q_51.DI
    Info: 2.52 ns logic, 7.08 ns routing

#### 7.1.3 Tests

The following table gives the tests run on the tree of commit e8e5ce8. The four-state run used the tree of commit 4278909, which has the same RTL.

| Test                                               | Result                        |
|----------------------------------------------------|-------------------------------|
| `tests/run_unit.sh transport_engine icarus`        | 34 passed, 0 failed           |
| `tests/run_unit.sh transport_engine verilator`     | 34 passed, 0 failed           |
| `tests/run_unit.sh transport_engine_spec icarus`   | 131 passed, 0 failed          |
| `tests/run_unit.sh transport_engine_spec verilator`| 131 passed, 0 failed          |
| `tests/upset/run_campaign.sh verilator`            | 37 passed, 0 failed           |
| `tests/top/run_top.sh short`, RTL engine           | 45 passed, 0 failed           |
| `tests/top/run_top.sh short`, engine model         | 45 passed, 0 failed           |
| `flow/lint.sh`                                     | pass                          |
| `python3 -m pytest -q model/tests tests/flow`      | 154 passed                    |
| `tests/release/fourstate.sh`                       | 13 passed, 0 failed           |

The traces of 38 of the 39 upset runs, the two clean runs included, are equal to those of commit 621eb20. The run that flips the same flip-flops in all three copies differs, as expected, because the flip-flop list changed. The old and new engines were also run side by side in a scratch bench outside the repository, on eight seeds of 400,000 cycles each, with random commands, new packets, control records, done reports, SDRAM read errors, port-down periods, configuration changes, ready stalls and single and double bit flips in the tracker, connection table and free-slot queue, written into both engines at once. Every control output and event strobe was compared in every cycle and the response, release and probe words in their valid cycles, with no difference. Outside their valid cycles the output words differed in 97 to 167 cycles per run, where the register-file word carried a swept word. The bench found a difference with the sweep write-back taken out of the register-file word, and with a popped free slot's double error left out of the event flags. The bench did not exercise every microcode path, and the microcode itself, which did not change, was not compared.

#### 7.1.4 Not taken

Commit 76efe0e incremented only the low 12 bits of the accumulator in the rebuild burst, which never carries further, and so moved the count from a carry chain to LUTs. The copy fell from 2,107 to 2,096 LUT sites (31 CCU2C instead of 37), but out of context the engine reached only 97.65, 94.15, 97.46 and 101.22 MHz on seeds 1 to 4, with the critical path moved to the tracker read enable and to the settled condition, so commit ef6d6a3 took it back. The following changes were measured and not made. Taking the voted step address out of the state (pc + 1 formed from the voted program counter) saved 44 LUT4 and 27 flip-flops per copy, but the incrementer then lay on the way to the control store and the engine fell to 101.63 and 99.78 MHz on seeds 1 and 2, with the critical path ending at the address of the control-store RAM. Renumbering the condition codes so that the execute-cycle conditions share one block, moving one sparse strobe into the spare bit of the second control store, and forming the successor step of a dispatch from the entry address each changed the copy by less than 5 LUT4. Registering the other successor for the execute-cycle fetch gave +18 LUT4 alone and -21 LUT4 together with a miss test on the taken side, both within the spread of yosys between equivalent netlists.

#### 7.1.5 Weaknesses

The response, release and probe words now carry the swept word or zero in some cycles in which their valid is low, which the datapath must continue to ignore. The RAM write data and the datapath words now share one voter, so a fault in it reaches both. A popped free slot now passes through the held word, so the microcode must take it two steps after its read with no branch between, which `gen_microcode.py` checks but the engine does not.

The out-of-context figures moved by up to 10 MHz between netlists that differ in a few cells (Section 7.1.4), so the timing of Section 7.1.2 need not carry over to the full design, which was neither synthesized nor placed with these changes. The packed gain in LUT sites is therefore not known. The upset campaign ran under Verilator only, and the side-by-side bench is not part of the repository.

### 7.2 Port datapath

At 87.5% of the LUT sites router2 still could not route the full design (runs/full-pnr.md, Section 9), and every port datapath held 39 TRELLIS_DPR16X4: the descriptor RAM (22, 88 bits), the release queue (10), the answer queue (6) and the copy queue (1). The answer queue carried the connection, class and length of every whole packet, and the descriptor RAM stored the same 20 bits again once the engine had answered. The descriptor also had an 80-bit decoder of its own (195 LUT4) beside the 64-bit decoder of the staging RAM, and the header was pushed from a 64-bit word register that was shifted from word 0 to word 2.

Three commits changed this. In b1a208e the answer queue holds only buffer numbers. The packet fields are written at ingest into a per-buffer RAM that forms the top 20 bits of the descriptor codeword, and the descriptor RAM keeps the answer fields and the check bits of the whole codeword, which are formed from `new_*` as before. An offer now loads the descriptor read address with the head buffer, and `new_valid` rises one cycle later than before. In 37daa5c the header word is selected from the held header fields by `header_word`, so the word register and its shift are gone. In 08f5b68 the staging decoder is built for the 80-bit code, whose first 64 data bits are the 64-bit code of a staging word, and a fetched descriptor takes the decoder's pipeline register in place of a read word. No staging read and no offer is started while a fetch is open, which costs one or two cycles per header. Section 3.6 of the Specification gives the new behaviour.

Each instance was synthesized alone as `flow/synth.sh` does it (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread), with `PORT` set by `hierarchy -chparam`, on exports of commit 621eb20 and of commit 08f5b68. The following table gives the result, with LUT sites counted as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

| Instance    | LUT4 before | LUT4 after | DPR16X4 before | DPR16X4 after | Sites before | Sites after | Change | FF before | FF after |
|-------------|------------:|-----------:|---------------:|--------------:|-------------:|------------:|-------:|----------:|---------:|
| port 0      | 1,644       | 1,548      | 39             | 34            | 1,890        | 1,764       | -126   | 924       | 940      |
| port 1      | 1,647       | 1,555      | 39             | 34            | 1,893        | 1,771       | -122   | 924       | 940      |
| port 2      | 1,650       | 1,555      | 39             | 34            | 1,896        | 1,771       | -125   | 924       | 940      |
| port 3      | 1,657       | 1,551      | 39             | 34            | 1,903        | 1,767       | -136   | 924       | 940      |
| all four    | 6,598       | 6,209      | 156            | 136           | 7,582        | 7,073       | -509   | 3,696     | 3,760    |

Every instance keeps its 6 CCU2C and 8 DP16KD. For port 0 the steps were 1,890 to 1,867 sites (b1a208e, 5 DPR16X4 fewer, 7 LUT4 and 33 flip-flops more), 1,823 (37daa5c, 44 LUT4 and 34 flip-flops fewer) and 1,764 (08f5b68, 59 LUT4 fewer and 17 flip-flops more). Over the four ports 389 LUT4 and 20 distributed RAMs leave, which by the packing of Section 6.2 is about 470 LUT sites and 20 RAMW sites. The staging codec, which now also holds a 72-bit select in front of the decoder's pipeline register, grew from 249 to 368 LUT4 and replaced the 195 LUT4 of the descriptor decoder.

The unit was placed and routed out of context by `flow/ooc_unit.sh port_datapath "core_clk=120"` on seeds 1 and 2. The following table gives the post-route maximum frequencies in MHz.

| Commit  | Seed 1 | Seed 2 | Target | Real |
|---------|-------:|-------:|-------:|-----:|
| 621eb20 | 120.73 | 121.91 | 120    | 90   |
| 37daa5c | 127.86 | 129.87 | 120    | 90   |
| 08f5b68 | 122.07 | 132.00 | 120    | 90   |

Before the work the worst path of seed 1 read the descriptor RAM through its decoder into `header_data`, 8.28 ns. On 08f5b68 it starts at the decoder's pipeline register and passes the widened decoder and the selects of the staged word and the send output word, 8.19 ns in seed 1 and 7.58 ns in seed 2:

    Info:   clk-to-q  0.40  0.40 Source staging.codeword_TRELLIS_FF_Q_83.Q
    Info:      logic  0.18  7.08 Source staged_word_LUT4_Z_45.F
    Info:      setup  0.00  8.19 Source tx_data_TRELLIS_FF_Q_21.DI
    Info: 2.02 ns logic, 6.18 ns routing

The following table gives the tests run on the RTL of commit 08f5b68. The unit bench was run as it was at 621eb20 and as commit 9459f2c has it, with descriptor upsets.

| Test                                                        | Bench of 621eb20        | Bench of 9459f2c        |
|-------------------------------------------------------------|-------------------------|-------------------------|
| `tests/run_unit.sh port_datapath icarus`, seeds 0 and 15    | 3238 passed, 0 failed   | 3240 passed, 0 failed   |
| the same with `UNIT_SEEDS` 0 to 31                          | 52010 passed, 0 failed  | 52042 passed, 0 failed  |
| `make top`, RTL engine                                      | 45 passed, 0 failed     |                         |
| `make top`, engine model                                    | 45 passed, 0 failed     |                         |
| `tests/top/run_top.sh` dr01, retransmit, stall              | 43, 35 and 43 passed, 0 failed |                  |
| `flow/lint.sh`                                              | PASS                    |                         |
| `python3 -m pytest -q model/tests tests/flow`               | 154 passed              |                         |

Two checks were made in scratch copies outside the repository. The unit bench was run with the RTL of b1a208e and of 37daa5c side by side on the same stimulus, every output compared in every cycle, on seeds 0 to 31 (1,064,728 cycles), with no difference. With the PROBE type bit of the new RTL planted wrong, the same check reported 22 differences on seed 0. The first and third commits change the timing at the ports, so they were checked against the bench's model only. The bench injected no upset into a descriptor, so in a scratch copy one bit of a random held buffer's 88-bit codeword was flipped about every 211 cycles, at most once per descriptor. Seeds 0, 3, 7 and 15 passed on 08f5b68 with 53 to 79 flips each, as did seeds 0 and 15 on 37daa5c. With two bits flipped per descriptor, both RTLs poisoned 48 to 57 SDRAM copies and 45 to 50 sends on each of seeds 0 and 15, and the bench failed as it must. Commit 9459f2c puts the single flips into the bench, with 56 to 92 per seed over seeds 0 to 31. With the correction of the upper 16 descriptor bits removed from the decoder, the new bench failed on seed 0 and the bench of 621eb20 passed.

Three more changes were measured and not taken. A shared word incrementer for the copy and send reads, a one-hot copy buffer select and a free condition without `in_use` each moved the count by 4 LUT4 or less. Three others were weighed and not made. Sharing the staging encoder with the descriptor encoder would need a select of 64 bits, which costs as much as the encoder. The release queue keeps its 38 bits, because the connection, class and sequence number are needed for the check of every header read back from SDRAM. The descriptor cannot move into the staging block RAM, whose 16 buffers of 128 words fill its 2,048 words. One more DP16KD per port (200 of 208) could hold the descriptors as three 36-bit codewords and take out up to 22 distributed RAMs per port, but it needs a three-cycle write at the answer, a fetch over several cycles and a scrub of its own, and it was not made.

What got worse: `new_valid` rises one cycle later after each offer, an offer also waits for a header fetch, and the other sequencer's staging reads and the scrub pause for one or two cycles per header. Each instance has 16 flip-flops more, mostly the upper data bits of the decoder's pipeline register. The packet fields have no check bits from ingest until the offer reads them, as in the answer queue before. The answer and copy queues of buffer numbers and the release queue still have no ECC. The bench injects no double error into a descriptor, and the upset campaign (`make upset`), which covers the engine only, was not run. The full design was not synthesized or placed with these commits, and the out-of-context run used seeds 1 and 2 only.

### 7.3 Register block

#### 7.3.1 Cause and fix

The register block (`core_registers` with its three configuration copies, the shared voter and next state, the event counter RAM and the read path) was synthesized alone as `flow/synth.sh` does it (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread), with PORTS 4, LINKS 8, CMD_BITS 72 and CFG_BITS 26, on exports of commit 621eb20 and of each commit below. Two parts could lose LUTs without a change at the ports.

Each copy registered one write select for every register of every port, 64 with the links. It now registers one select per port, one per port register and one per link, 26 in all, and a port register is written when the voted selects of its port and of its register are both set (commit 65f5487). The data multiplexer of every bit takes the two selects as two of its four inputs, so the AND needs no gate of its own. An upset select in one copy is still outvoted.

The read path decoded the 10-bit register offset in a case statement for every port. The offset and the port are now decoded into one-hot registers in the cycle that the address already waited before the configuration is sampled. Each port word is an AND-OR of the voted fields into a sample register that is cleared unless its port is addressed, and the answer is the OR of the samples (commit b4296c4). ABC still mapped the AND-OR at about 0.9 LUT4 per input bit, so the fields of a word are now taken in kept pairs, each of which fills one LUT4 ahead of the OR (commit dac9b27). The answer is the same word in the same cycle as before.

#### 7.3.2 Result

The following table gives the block after each commit. LUT sites are LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4, and since the block has one instance, the figures are also those over the design.

| Commit  | Change                              | LUT4  | CCU2C | DPR16X4 | LUT sites | FF    | DP16KD |
|---------|-------------------------------------|------:|------:|--------:|----------:|------:|-------:|
| 621eb20 | before                              | 5,536 | 36    | 0       | 5,608     | 5,685 | 2      |
| 65f5487 | selects per port, register and link | 5,402 | 36    | 0       | 5,474     | 5,571 | 2      |
| b4296c4 | one-hot read selects                | 5,342 | 36    | 0       | 5,414     | 5,590 | 2      |
| dac9b27 | kept pairs in the read words        | 5,179 | 36    | 0       | 5,251     | 5,590 | 2      |

The block loses 357 LUT sites (6.4%) and 95 flip-flops. It holds no distributed RAM before or after. The read selects add 19 flip-flops to the 114 that the copies lose.

The block was timed out of context by `flow/ooc_unit.sh core_registers "core_clk=120 reg_clk=67" rtl/system/files.f` on exports of 621eb20 and dac9b27, with seeds 1 to 5. The following table gives the post-route maximum frequencies in MHz.

| Clock    | Commit  | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Target | Real |
|----------|---------|-------:|-------:|-------:|-------:|-------:|-------:|-----:|
| core_clk | 621eb20 | 143.91 | 147.47 | 155.04 | 145.92 | 147.65 | 120    | 90   |
| core_clk | dac9b27 | 151.22 | 152.60 | 148.85 | 146.39 | 145.45 | 120    | 90   |
| reg_clk  | 621eb20 | 162.47 | 177.24 | 193.05 | 225.48 | 206.48 | 67     | 50   |
| reg_clk  | dac9b27 | 206.10 | 230.15 | 188.47 | 192.23 | 208.77 | 67     | 50   |

Before the change, the read path from the address to a port sample was the critical core_clk path of seed 2:

    Info:   clk-to-q  0.40  0.40 Source scrub_address_TRELLIS_FF_Q_4.Q
    Info:      setup  0.29  6.78 Source port_sample_TRELLIS_FF_Q_93.LSR

After it, every critical core_clk path of the five seeds lies in unchanged logic of the counter RAM (its SECDED decoder, the sum into the RAM, the drain into `add_1`), and every reg_clk path, before and after, in the source side of the register crossing (its reset or request into the enable of `held`). Because these paths did not change, the spread between seeds is as large as the change. The intermediate commit b4296c4 reached 135.89 and 147.02 MHz on seeds 1 and 2, both at the counter RAM's decoder.

#### 7.3.3 Tests

The following table gives the tests run on the tree of commit dac9b27.

| Test                                         | Result                     |
|----------------------------------------------|----------------------------|
| `tests/run_unit.sh system_config icarus`     | 28 passed, 0 failed        |
| `tests/run_unit.sh system_counters icarus`   | 12 passed, 0 failed        |
| `tests/run_unit.sh system_regbus icarus`     | 47 passed, 0 failed        |
| `make top`, RTL engine                       | 45 passed, 0 failed        |
| `make top`, engine model                     | 45 passed, 0 failed        |
| `make lint`                                  | pass                       |
| `python3 -m pytest -q model/tests tests/flow`| 154 passed                 |
| `make pytest`                                | 170 passed                 |
| `make fourstate`                             | 13 passed, 0 failed        |

The configuration bench now flips the port select and the register select of a write in each copy in turn, and for the stray command it sets both selects in one copy, which alone would start a command. With the select voter replaced by copy 0 alone, the bench failed 8 of its 28 checks. The upset campaign (`make upset`) builds the engine alone and was not run. The planted-fault runner was not run, and none of its rows is on these files.

The old and new RTL were also run side by side in a scratch bench outside the repository, with every output of the block compared on every edge of both clocks. The stimulus was random register traffic over mapped and unmapped addresses (reads, writes with random data, commands with every operation), random command answers, events, link alignment and clock-loss flags, an upset of one state bit of one copy about every 64 core cycles applied to both, and core and register resets in mid-traffic. Four seeds of 4,000 accesses each (about 480,000 core cycles) showed no difference on b4296c4 and on dac9b27. A quota read from a shifted bit and a retransmit read from the probe field were each seen to fail it. Upsets of the select registers were not compared, because their layout changed, and the configuration bench covers them.

#### 7.3.4 Not taken

Every state bit takes one LUT4 for its vote and one for its data multiplexer. The vote is needed by the voted outputs and the read path in any case, and the multiplexer uses all four inputs, so writing one field per cycle through a shared 32-bit path or a toggle word moves that LUT but does not remove it. With `-nowidelut` there is no wider LUT to merge the two. The connection fields are read-write registers of full width in the interface specification, and the engine reads them when it carries the command out, up to about 32,000 cycles after the write, so they can be neither narrowed nor shared between ports without a change of the register map. The 175 counter lanes in use and their drain multiplexer take 736 LUT4 and 595 flip-flops (measured by removing the drain), about four LUT4 per lane, and kept pairs in the drain multiplexer gave 6 LUT4 more. A lane needs its three bits for the five events that it must hold between visits. A shadow of the configuration in the spare words of the counter RAM would remove the read words (about 975 LUT4), but a read would then return the written value rather than the voted state, which is what a controller checks a configuration against, so it was not made.

What crosses the device did not change. Every engine copy reads its command fields directly at the step that uses them and its configuration continuously, so each copy needs its 98 bits held for as long as a command can be pending, and every MAC takes its 192 voted bits in parallel. Inside the block the select outputs of the copies fell from 192 to 78 nets. Nets with 16 or more sinks went from 129 to 124 and sink pins from 25,317 to 25,090 (the block alone, copies and crossings kept as hierarchy). The full design was not synthesized, placed or routed here.

### 7.4 Link receiver and packet builder

The packet builder wrote its held word and its output word through a select of the merged word in every cycle. A held byte is now written only where the merged word takes the incoming byte, so held has byte enables and no select, and the output word selects held or the incoming bytes per lane (commit f3e5d79). The flush and starve timers are cleared synchronously in the states that do not read them and lost their asynchronous reset, so the clear goes to the flip-flops' own reset input (commit f89c85a). The packet byte count is cleared in IDLE and takes each frame's length at its last word through the adder that also tests whether the next frame fits, which removes the length select at the packet start (commit 8a8cac3).

In the link receiver the frame parser counts the payload position up from 2 and compares it with the header length, so the position is preset to a constant instead of loaded with the length, and the CRC and the header index, which every SOF presets before they are read, lost their reset (commit 8dc63ac). The five event pulse registers are gone, because a holdoff of 3 marks the cycle after a strobe, and the DELAYF tap moves count up to the loaded tap (commit b6cd7be). The 8b/10b generator now decides the alternate x.7 rules from the 6b value ahead of the split register, so the second stage only selects by the middle disparity (commit 0713f72). The ports of both units are unchanged cycle by cycle, so the Specification did not change.

Each unit was synthesized alone as `flow/synth.sh` does it (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread) on exports of commit 621eb20 and commit 0713f72. The following table gives the result per instance and over all instances, with LUT sites counted as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

| Unit, instances         | LUT4 before | LUT4 after | CCU2C | DPR16X4 | Sites before | Sites after | All before | All after | FF before | FF after | All FF before | All FF after |
|-------------------------|------------:|-----------:|------:|--------:|-------------:|------------:|-----------:|----------:|----------:|---------:|--------------:|-------------:|
| packet_builder, 4       | 607         | 489        | 16    | 0       | 639          | 521         | 2,556      | 2,084     | 203       | 203      | 812           | 812          |
| fe_link_receiver, 8     | 1,163       | 1,182      | 0     | 26      | 1,319        | 1,338       | 10,552     | 10,704    | 861       | 856      | 6,888         | 6,848        |

The builder result holds with the source files read in reverse order (640 to 520). The receiver result does not. Its flattened netlist moves by up to 33 LUT4 with the order of the source files alone, which is more than the change, so the receiver was also measured in three other ways. The following table gives its LUT sites per instance.

| Synthesis of fe_link_receiver                                 | 621eb20 | 0713f72 |
|---------------------------------------------------------------|--------:|--------:|
| as `flow/synth.sh`                                            | 1,319   | 1,338   |
| source files in reverse order                                 | 1,326   | 1,305   |
| LINK set by `chparam`, every value from 0 to 7                | 1,313   | 1,312   |
| `flow/ooc_unit.sh`, with its stand-ins for DELAYF and IDDRX2F | 1,302   | 1,273   |
| mean of the four                                              | 1,315   | 1,307   |
| hierarchy kept, the receiver's own logic outside the FIFO     | 406     | 387     |

With the hierarchy kept the link FIFO stays at 932 sites and 533 flip-flops, the symbol aligner goes from 187 to 177 sites (its decoder from 99 to 89), the parser from 137 to 130 and the receiver's own top level from 62 to 60. The flip-flops fall by 5 per receiver in every measure, because five pulse registers and three parser registers went and the decoder gained three. Over both units the design should lose about 470 LUT sites in the builders and a figure within the spread in the receivers, and 40 flip-flops. No distributed RAM was removed, because neither unit holds one outside the link FIFO.

Both units were placed and routed out of context by `flow/ooc_unit.sh` (nextpnr-ecp5, fe_clk at 133 MHz and core_clk at 120 MHz) for seeds 1 to 6 on the same two exports. The following table gives the maximum frequencies in MHz.

| Unit and clock             | Seeds 1 to 6, 621eb20                          | Seeds 1 to 6, 0713f72                          | Worst before | Worst after | Mean before | Mean after |
|----------------------------|------------------------------------------------|------------------------------------------------|-------------:|------------:|------------:|-----------:|
| packet_builder core_clk    | 146.13, 149.43, 145.43, 136.59, 148.72, 153.52 | 150.20, 143.37, 146.46, 155.69, 137.84, 153.54 | 136.59       | 137.84      | 146.6       | 147.9      |
| fe_link_receiver fe_clk    | 153.33, 156.62, 144.01, 151.33, 157.18, 146.01 | 143.97, 156.81, 148.92, 149.50, 149.05, 153.85 | 144.01       | 143.97      | 151.4       | 150.4      |
| fe_link_receiver core_clk  | 138.50, 134.34, 135.12, 130.94, 137.84, 140.90 | 137.16, 129.40, 131.91, 127.65, 140.15, 135.87 | 130.94       | 127.65      | 136.3       | 133.7      |

The builder's worst path is the same before and after, from `link` through the count select and the byte total into an enable of the byte lanes, with one logic level fewer after the change (seed 2):

    Info:   clk-to-q  0.40  0.40 Source link_TRELLIS_FF_Q.Q
    Info:      setup  0.00  6.97 Source packet_first_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_D_B_LUT4_B_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_Z_4_B_TRELLIS_FF_Q.CE
    Info: 1.84 ns logic, 5.14 ns routing

In every run of the receiver, before and after, the worst path of both clocks lies inside the link FIFO (its triplicated write pointers on fe_clk, its read pipeline and scrub control on core_clk), whose RTL did not change. The core_clk figures after the change were also seen at commit b6cd7be (mean 133.2, worst 125.9), before the decoder change. With the FIFO kept as its own hierarchy, core_clk went from a mean of 140.8 to 138.5 and a worst of 133.6 to 135.5, and fe_clk from 161.6 to 153.2 and 156.1 to 143.9, again on FIFO paths only, which differ in routing. Every run meets both targets.

The following table gives the tests run on commit 0713f72. Of the release checks only the four-state run was made.

| Test                                                       | Result                 |
|------------------------------------------------------------|------------------------|
| `tests/run_unit.sh packet_builder icarus`                  | 18 passed, 0 failed    |
| `tests/run_unit.sh fe_link_receiver icarus`                | 128 passed, 0 failed   |
| `flow/lint.sh`                                             | pass                   |
| `python3 -m pytest -q model/tests tests/flow`              | 154 passed             |
| `make top`, RTL engine                                     | 45 passed, 0 failed    |
| `make top`, engine model                                   | 45 passed, 0 failed    |
| `make pytest`                                              | 170 passed             |
| `tests/release/fourstate.sh`                               | 13 passed, 0 failed    |

The old and new RTL were also run side by side in scratch benches outside the repository, with every port compared in every cycle. The builder bench drove both links with random frames of 1 to 1,024 bytes, random stalls of the sink, changes of the flush time-out and resets, for three runs of 2,000,000 cycles (about 20,000 packets each), and found no difference. Each of five planted faults failed it (the held-byte compare, the starve limit, the flush compare, the fit test and the full-packet test). The receiver bench fed both receivers from one sender with random frames, injected code, CRC and length errors, stray symbols, bit slips, tap changes, fe and core resets and stalls long enough to overflow the link FIFO, for two runs of 2 ms and three of 4 ms of fe time. It compared every port in every core cycle and the FIFO write port, the events, the alignment and the DELAYF controls in every fe cycle, and found no difference. A planted fault in the last-byte look-ahead failed it at the ports, a shortened event holdoff failed it at the ports in two cycles of 1 ms, and one extra tap move failed it only at the DELAYF controls. The decoder was compared on all 2,048 inputs, with error and rd_out required equal everywhere and data and k on every valid code, and a swap of the two x.7 tests gave 24 differences.

The benches did not inject upsets or FIFO errors, and the DELAYF and IDDRX2F were the simulation models. The registers that lost their reset (the two builder timers and byte count, the parser CRC, header index and position, and the tap move count) rely on IDLE or SOF to set them before they are read, and hold unknown values in simulation until then. The four-state run of the top level, which covers every reset alone, found no unknown output after them. The packet byte count now takes the frame length at the frame's last word instead of its first, which is the same value only while the link FIFO offers the same descriptor with every word of a frame, as it does now. An upset in a holdoff that sets it to 3 now sends an event, as an upset in the old pulse register did.

### 7.5 Frame FIFO with in-band headers

#### 7.5.1 Cause and fix

The twenty frame FIFOs held 326 of the design's 770 TRELLIS_DPR16X4, all in their descriptor queues, and about a third of each FIFO was the descriptor path (its own 64-bit encoder, the Gray-pointer queue in LUT RAM and the descriptor mux in front of the pipeline register). The descriptor queue is gone (commits 9aead1d and 4977240). Each frame now takes one header word in the data RAM ahead of its data words, with its metadata, its own address, the last-word address, the byte count of the last word and the pattern 0x5AC3 in bits 63:48, coded by the data encoder and read through the data pipeline and decoder. The header is written in a reserve cycle after the last word, in which `in_ready` is low, and the frame is committed then. Section 2.2 of the Specification gives the layout and the rules.

The committed pointer moves by a whole frame, so it crosses by a toggle handshake with a held value and not in Gray code. The released pointer still crosses in Gray code and now never jumps. A header that fails its check (double error, wrong pattern or wrong own address) is dropped with its frame, and the read side tries each following word until one passes as a header, so a double error in a header costs its own frame as the descriptor double error did. The look-ahead outputs `next_meta_valid` and `next_meta` are removed with the link receiver's `next_*` outputs and the packet builder's unused inputs, and `async_fifo.v`, which had no other user, left with its bench.

Two first versions were slower and were changed before the commits. Checking the header in the cycle of its decode put the decoder into the frame control, and `rd_clk` fell to 122.79 and 118.98 MHz, so the header is now checked one cycle later from the output register. Forming the read decision after `out_ready` left the MAC transmit clock at 120.34 and 122.26 MHz, below the real 125 MHz, on a path from the transmitter's ready through the flush into the read address (commit 9aead1d). Commit 4977240 forms the decision for a free and a full output register from registers and lets `out_ready` select:

    Info:   clk-to-q  0.40  0.40 Source mac.tx_fifo.memory_scrub_..._TRELLIS_FF_Q.Q
    Info:      setup  0.17  7.72 Source mac.tx_fifo.data_memory.memory.0.0.ADB13
    Info: 2.19 ns logic, 5.53 ns routing

#### 7.5.2 Result

Each instance type was synthesized alone as `flow/synth.sh` does it (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread), with its parameters set by `chparam`, on exports of commit 621eb20 and of commit 4977240. No instance has a CCU2C before or after. The following table gives LUT sites as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

| Instance type, count   | META | LUT4 before | LUT4 after | DPR16X4 before | DPR16X4 after | Sites before | Sites after | Change | FF before | FF after |
|------------------------|-----:|------------:|-----------:|---------------:|--------------:|-------------:|------------:|-------:|----------:|---------:|
| link FIFO, 8           | 20   | 785         | 727        | 26             | 0             | 941          | 727         | -214   | 533       | 486      |
| MAC transmit FIFO, 4   | 12   | 710         | 725        | 11             | 0             | 776          | 725         | -51    | 501       | 470      |
| MAC receive FIFO, 4    | 1    | 677         | 735        | 8              | 0             | 725          | 735         | +10    | 468       | 448      |
| SDRAM write buffer, 2  | 22   | 715         | 683        | 13             | 0             | 793          | 683         | -110   | 531       | 490      |
| SDRAM read buffer, 2   | 3    | 680         | 726        | 8              | 0             | 728          | 726         | -2     | 474       | 452      |
| All twenty             |      | 14,618      | 14,474     | 326            | 0             | 16,574       | 14,474      | -2,100 | 10,150    | 9,444    |

All 326 DPR16X4 and 706 flip-flops leave, and the LUT4 count falls by 144. The FIFOs with short metadata gained LUT4, because the header mux in front of the shared encoder and the header check cost more than their small descriptor path. Packed, a DPR16X4 takes four LUT sites and one RAMW site, so the design should gain about 1,450 LUT sites and 326 RAMW sites. The same RTL without the read decision of commit 4977240 (commit 9aead1d) gave 13,644 sites, 2,930 fewer than before. The SDRAM controller synthesized and packed out of context by its own script went from 2,830 to 2,700 TRELLIS_COMB and from 21 to 0 RAMW.

The link FIFO alone was placed and routed with `flow/ooc_unit.sh frame_fifo_async "wr_clk=167 rd_clk=167" rtl/common/files.f`, seeds 1 and 2, on the same exports. The MAC harness (`tests/unit/eth_mac/harness_timing.sh`) and the SDRAM channel (`tests/unit/sdram_controller/ooc_timing.sh`, every clock at 133 MHz) were run as well, because both hold FIFOs on their critical paths. The following table gives the post-route maximum frequencies in MHz.

| Unit             | Clock      | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 | Target | Real |
|------------------|------------|---------------:|---------------:|--------------:|--------------:|-------:|-----:|
| frame_fifo_async | wr_clk     | 145.18         | 146.56         | 168.69        | 149.79        | 167    | 125  |
| frame_fifo_async | rd_clk     | 151.98         | 147.23         | 149.70        | 150.40        | 167    | 125  |
| eth_mac harness  | eth_tx_clk | 129.77         | 129.97         | 140.11        | 129.52        | 167    | 125  |
| eth_mac harness  | rgmii_rxc  | 140.23         | 151.26         | 140.85        | 147.12        | 167    | 125  |
| eth_mac harness  | core_clk   | 131.72         | 130.94         | 129.89        | 133.99        | 120    | 90   |
| sdram_controller | core_clk   | 122.58         | 122.73         | 129.55        | 132.03        | 133    | 90   |
| sdram_controller | sdram_clk  | 141.02         | 135.87         | 138.48        | 158.48        | 133    | 100  |

The worse of the two seeds improved for every clock except the MAC transmit clock (129.52 against 129.77 MHz) and the MAC core clock (129.89 against 130.94 MHz). The FIFO's worst paths are now the data decoder into the output register and, on the write side, the header mux and the encoder into the RAM data input. Two seeds resolve only large changes. Runs of intermediate versions of the same logic moved the FIFO's `rd_clk` between 144 and 162 MHz and the MAC transmit clock between 120 and 140 MHz, and deleting one unused wire from commit 4977240 moved the MAC receive clock from 140.85 and 147.12 to 130.31 and 135.24 MHz, so the wire was left in place. Seeds 3 and 4 were therefore run as well on both commits. The following table gives the lowest and the mean of the four seeds in MHz.

| Unit             | Clock      | Before, lowest | Before, mean | After, lowest | After, mean |
|------------------|------------|---------------:|-------------:|--------------:|------------:|
| frame_fifo_async | wr_clk     | 145.18         | 153.4        | 149.79        | 157.6       |
| frame_fifo_async | rd_clk     | 135.28         | 142.8        | 149.63        | 151.3       |
| eth_mac harness  | eth_tx_clk | 120.21         | 126.0        | 123.00        | 131.5       |
| eth_mac harness  | rgmii_rxc  | 140.23         | 145.1        | 137.78        | 143.7       |
| eth_mac harness  | core_clk   | 121.57         | 127.7        | 129.89        | 133.9       |

The MAC transmit clock falls below its real 125 MHz in two seeds of four before the change and in one after it, on the path from the transmitter's ready into the transmit FIFO's read address. The MAC receive clock is 2.5 MHz lower at its worst seed and 1.4 MHz lower on the mean, still 10% above its real clock.

Back-to-back frames leave at most three read cycles apart, four with a scrub read between them, where the old RTL allowed six. On an empty FIFO with an idle handshake the first word leaves within one write and nine read cycles of the last word (77 to 105 ns in the bench, 75 to 99 ns before), and up to three write and three read cycles later when the handshake still carries an earlier frame. That worst case is three write and two read cycles longer than the bound of the old RTL (one write and ten read cycles). The rate case below still delivers every port's offered load.

#### 7.5.3 Tests

The following table gives the tests run on the tree of commit 4977240, except the rate case, which ran on commit 9aead1d.

| Test                                          | Result                                         |
|-----------------------------------------------|------------------------------------------------|
| `tests/run_unit.sh common_fifo icarus`        | 1530 passed, 0 failed                          |
| `tests/run_unit.sh common icarus`             | 3 passed, 0 failed                             |
| `tests/run_unit.sh fe_link_receiver icarus`   | 139 passed, 0 failed                           |
| `tests/run_unit.sh packet_builder icarus`     | 18 passed, 0 failed                            |
| `tests/run_unit.sh eth_mac icarus`            | 102 passed, 0 failed                           |
| `tests/run_unit.sh eth_mac verilator`         | 102 passed, 0 failed                           |
| `tests/run_unit.sh sdram_controller icarus`   | 25 passed, 0 failed                            |
| `tests/run_unit.sh port_datapath icarus`      | 3245 passed, 0 failed                          |
| `tests/top/run_top.sh short`, RTL engine      | 45 passed, 0 failed                            |
| `tests/top/run_top.sh short`, engine model    | 45 passed, 0 failed                            |
| `tests/top/run_top.sh rate` (commit 9aead1d)  | 44 passed, 0 failed, 79.0 to 79.1 of 79.3 MB/s delivered per port |
| `flow/lint.sh`                                | PASS                                           |
| `python3 -m pytest -q model/tests tests/flow` | 154 passed                                     |

The FIFO bench lost its four `async_fifo` instances and the checks of `next_meta`. Where the old layout forced a check, it was adapted: the RAM is filled with short frames in place of the descriptor queue, the full-FIFO count includes the header words (and one more word, the first header, which the stalled reader has already released), a header word is upset in place of a descriptor, and a header waiting in the pipeline register in place of the decoded descriptor. The bench now also checks that `in_ready` is low after each last word and abort, that scrub reads go on under a steady stream, and the new bounds on the frame gap and the first word. The link receiver bench overflows its FIFO with 48 frames of 88 bytes instead of 3 bytes, because 48 three-byte frames now fit, and the packet builder's link model counts one header word per frame.

Old and new RTL were compared on random stimulus in a scratch bench outside the repository: 3,000 frames of 1 to 131 words with drops, aborts and output stalls, three seeds, about 127,000 words each, with each FIFO driven by its own source through its own `in_ready`. Every word, flag, count and metadata value matched in order, and no error strobe fired. A planted fault (no reserve cycle after a rewind) gave 125,755 mismatches. The timing differs, so this comparison is at the frame level only. The RTL of commits 9aead1d and 4977240 was compared cycle by cycle at every port, for both `FLUSH_ON_STALL` settings and two seeds, with no difference, and a planted fault (no scrub at a header) was found.

#### 7.5.4 Not run or open

The upset campaign covers the engine only and was not run. The unused wire `pop` remains in the FIFO, for the reason given above. The full design was neither synthesized nor placed. `make mutation` caught rows 1, 3, 4 and 6, but its result is FAIL because the LPF check of row 2 needs the netlist of `flow/synth.sh`, which does not exist in this clone, and row 2 is reported caught for the same reason. Rows 4 and 6 name write-side lines of the FIFO, which were kept word for word, and `flow/mutation.py run 4 6` passed on commit 4977240 (both caught).

The handshake registers of the committed pointer (`commit_held`, `committed`, `unread`) are single flip-flops, like the pointers of the old descriptor queue. An upset there can let the reader read words that are not yet committed. A distance of half a lap or more stops the reads, and a stale word taken for a header fails its check, but no test injects this upset. A data word is taken for a header during the search only if its top 16 bits are 0x5AC3 and bits 22:13 hold its own address, about one word in 2^26 of random data. The search takes two read cycles per word. The registered `frame_meta`, `frame_tail`, `hunting` and `first_pending` are single flip-flops as their counterparts were before, while the open-frame flag is now triplicated with the frame end. This change to the architecture was not given a separate review, and design review rows DR-14 and DR-18 were rewritten for the new fix.

#### 7.5.5 Review findings

The review of the in-band headers found five faults (design review rows DR-31 to DR-35). Each was fixed in its own commit, with the RTL, the Specification and the row updated and a bench check that fails on the RTL before it.

The committed-pointer handshake (DR-32) is now triplicated like the five pointers. The held value, its pending flag and the request toggle form one voted register on the write side, and the read side's copy, the 10-bit count of unread words, the flag of the word that left and the acknowledge toggle form another. Each toggle crosses through three two-flop chains with a vote (`sync_vote`). The released pointer stays single, because every stage of it is loaded again in every cycle from the triplicated read pointer (commit db40c99).

The read of DR-34 cannot overtake its write as built. Each read request carries the count of write frames accepted before it, and the sequencer starts it only after as many write frames have started. The datapath marks its copy finished at the edge at which the controller counts the frame. The gap was the 64-cycle escape for lost write frames, which a header search in the write buffer (262 cycles for a 1 KB frame) outlasts. The FIFO now has `out_pending`, high while the read side holds a committed word, and the escape counts only while the write buffer's is low (commit 8a0e541). The same output replaces `out_valid` in the quiet test of the read side, so a header search in the read buffer no longer lets the recovery answer ports whose frames are still behind it (DR-31, commit f4bfa6f).

The frame registers carry a parity bit formed from the decoded header (DR-33). A failure sets `out_meta_error` from the cycle after the upset to the next header and is ORed into `out_error`, and the SDRAM sequencer drains a write-buffer frame with that flag unwritten (commit 1e06592). Every writer now offers `in_first`, and after a reset of either side the write side drops words until one carries it (DR-35, commit 48de223). A first word inside an open frame drops that frame, so an upset of the new flag cannot merge two frames.

A later attempt kept the unread count as a flag of more than three words and two low bits (commit 4862851). It saved 29 LUT4 and 21 flip-flops but put a reduction behind the subtractor, and `rd_clk` fell to 129.50 MHz on seed 3. It was reverted (commit 54de413), so the RTL of the final commit equals that of 48de223.

The link FIFO (`META_WIDTH` 20, `FLUSH_ON_STALL` 1) and the SDRAM controller with both its buffers were each synthesized alone with the commands of `flow/synth.sh` (one thread, adders up to 14 bits from LUTs). The following table gives LUT sites as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4 and flip-flops.

| Commit                       | Link FIFO sites | Link FIFO FF | SDRAM controller sites | SDRAM controller FF |
|------------------------------|----------------:|-------------:|-----------------------:|--------------------:|
| 1d753a0, before              |             727 |          486 |                  2,486 |               1,766 |
| f4bfa6f, DR-32, DR-34, DR-31 |             775 |          562 |                  2,582 |               1,918 |
| 48de223, all five            |             802 |          565 |                  2,615 |               1,928 |
| 4862851, reverted            |             773 |          544 |                  2,598 |               1,886 |

The link FIFO grows by 75 LUT4 (10%) and 79 flip-flops, most of it the 34 voted handshake bits with their copies and the parity tree. Neither unit has a DPR16X4, and the SDRAM controller keeps its 4 CCU2C. Over the twenty FIFOs of the design this is about 1,500 LUT4 and 1,600 flip-flops, which the full synthesis has not confirmed.

The link FIFO was placed and routed with `flow/ooc_unit.sh frame_fifo_async "wr_clk=167 rd_clk=167" rtl/common/files.f` on exports of each commit. The following table gives the post-route maximum frequencies in MHz for seeds 1, 2, 3 and 4.

| Commit  | wr_clk                         | rd_clk                         | rd_clk lowest | rd_clk mean |
|---------|--------------------------------|--------------------------------|--------------:|------------:|
| 1d753a0 | 168.69, 149.79, 158.86, 152.88 | 149.70, 150.40, 155.59, 149.63 |        149.63 |       151.3 |
| 48de223 | 150.13, 149.99, 156.62, 153.96 | 146.63, 146.84, 155.88, 146.43 |        146.43 |       148.9 |
| 4862851 | 147.58, 155.06, 158.05, 151.86 | 142.19, 140.73, 129.50, 135.65 |        129.50 |       137.0 |

The worst `wr_clk` seed is unchanged (149.79 and 149.99 MHz). `rd_clk` loses 3.2 MHz at its worst seed and 2.4 MHz on the mean, and it stays 17% above the MAC transmit clock of 125 MHz, the fastest real read clock of a FIFO. Its critical path at seed 1 now runs from a copy of the read side's handshake register through the vote into the read decision and the RAM address:

    Info:   clk-to-q  0.40  0.40 Source committed_register.register_b.q_TRELLIS_FF_Q_5.Q
    Info:    routing  0.68  1.07 Net committed_register.copy_b[8] (62,41) -> (62,41)
    Info:      logic  0.18  5.24 Source data_memory.rd_addr_LUT4_Z_6_D_LUT4_Z_1.F

The MAC harness and the SDRAM channel, whose clocks carry these FIFOs on their critical paths, were not placed and routed again.

The following table gives the tests run on the tree of commit 54de413.

| Test                                                     | Result                |
|----------------------------------------------------------|-----------------------|
| `tests/run_unit.sh common_fifo icarus`                   | 5234 passed, 0 failed |
| `tests/run_unit.sh common icarus`                        | 3 passed, 0 failed    |
| `tests/run_unit.sh fe_link_receiver icarus`              | 142 passed, 0 failed  |
| `tests/run_unit.sh packet_builder icarus`                | 18 passed, 0 failed   |
| `tests/run_unit.sh eth_mac icarus`                       | 104 passed, 0 failed  |
| `tests/run_unit.sh eth_mac verilator`                    | 104 passed, 0 failed  |
| `tests/run_unit.sh sdram_controller icarus`              | 30 passed, 0 failed   |
| `tests/run_unit.sh port_datapath icarus`, seeds 0 and 15 | 3240 passed, 0 failed |
| `make top`, RTL engine                                   | 45 passed, 0 failed   |
| `make top`, engine model                                 | 45 passed, 0 failed   |
| `flow/lint.sh`                                           | PASS                  |
| `python3 -m pytest -q model/tests tests/flow`            | 154 passed            |

The new checks were each run once against the RTL before their fix, with the results below. The handshake upsets ran against commit 1d753a0 with the old register names substituted in a copy of the bench.

| Check                                                                | RTL     | Result on that RTL                         |
|----------------------------------------------------------------------|---------|--------------------------------------------|
| common_fifo, handshake upsets on an empty FIFO and in a crossing     | 1d753a0 | 122 checks failed, frames lost for 18 bits |
| common_fifo, released_seen upsets on a full FIFO                     | 1d753a0 | passed, as the argument above expects      |
| sdram_controller, read waits for a write behind a header search      | 1d753a0 | the read overtook its write, 11 mismatches |
| sdram_controller, read buffer header search keeps the read side busy | 8a0e541 | port 2 got error words                     |
| common_fifo, frame register upsets                                   | f4bfa6f | all 23 bits went out unflagged (92 checks) |
| fe_link_receiver, frame with an upset connection field flagged       | f4bfa6f | delivered unflagged                        |
| sdram_controller, write frame with a bad slot parity is not written  | f4bfa6f | slot 17 overwritten, 11 mismatches         |
| common_fifo, write and read reset under a held word                  | 1e06592 | the tail came out as a frame (16 checks)   |

Some points stay open. The parity of the frame registers is checked one cycle late, so an upset in the cycle before the word that uses the metadata is taken goes unflagged. A parity failure in the SDRAM write buffer after the sequencer has started the write poisons the rest of the frame, which costs its connection although the write landed in the right slot. The top-level case with an eth_tx reset in mid-traffic (DR-35) is not written, and the upset campaign, the full synthesis and placement, `make mutation`, the MAC harness and the SDRAM channel out of context were not run. The frame FIFO's ports gained `in_first`, `out_pending` and `out_meta_error`, and a bench that instantiates it must drive `in_first`, or no word is taken after reset.

### 7.6 Ethernet MAC

#### 7.6.1 Cause and fix

Outside its two frame FIFOs each MAC held the port configuration three times on its way into each MAC clock, as the source copy of a `sync_bus` in core, its destination copy and a local copy that survives a core reset. The 80-bit ARP request was held four times on its way from the receiver to the transmitter. These crossings (`tx_config_sync`, `tx_config_data`, `rx_config_data`, `arp_*`) were among the longest net groups of the full design (runs/full-pnr.md, Section 6).

Commit 168a1db replaces them. One held copy in core (`eth_mac_config_sync`) serves the transmit and the receive link, and each destination register is loaded from it directly. The receiver now holds the sender fields of an ARP request until its reply has been sent, the transmitter reads them there, and `eth_mac_arp_sync` carries only a request and a done toggle, which have no reset. Two behaviours at the ports change. A request that arrives while a reply waits is dropped and counted as a dropped frame (MAC event 5), where it was lost silently in the transmitter before, and a reply cut by a reset of `eth_tx` is sent again. Section 3.3 of the Specification says so.

Commit 2745868 feeds the four FCS bytes back into the transmit CRC as data, which shifts the register by a byte, and presets the transmit and receive CRC registers and the receiver's error and mismatch flags in every cycle outside a frame instead of by a reset. Section 5 rejected a similar change because of unknown values after reset. Here a reset holds both sequencers outside a frame, so the registers are known from the first clock edge of any reset. Commit 65a6592 lets the header count go on counting the bytes for the padding decision. Commit fc63f71 makes the four link reset synchronizers once and shares them between the configuration crossing and the two event bridges.

Commits 26abafc and 37864b3 shorten the path from the transmitter into the transmit FIFO. In the timing runs of commits 2745868 to fc63f71 the worst `eth_tx_clk` path of several seeds started at a transmitter register, took three LUT levels of the ready decode and then the FIFO's stall control into the read address of its data EBR, as it did in seeds 3 and 4 of commit 621eb20. The ready conditions are now registered one cycle ahead, so the ready is one LUT on the FIFO's head flag.

#### 7.6.2 Result

The MAC was synthesized alone as `flow/synth.sh` does it (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread, `PORT` 0), on exports of commit 621eb20 and of commit 37864b3. The following table gives one instance and the four instances of the design. LUT sites are LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

| Measure           | 621eb20, one | 37864b3, one | 621eb20, four | 37864b3, four | Change, four |
|-------------------|-------------:|-------------:|--------------:|--------------:|-------------:|
| LUT4              | 2,538        | 2,505        | 10,152        | 10,020        | -132         |
| CCU2C             | 26           | 26           | 104           | 104           | 0            |
| TRELLIS_DPR16X4   | 19           | 19           | 76            | 76            | 0            |
| LUT sites         | 2,704        | 2,671        | 10,816        | 10,684        | -132         |
| TRELLIS_FF        | 3,066        | 2,424        | 12,264        | 9,696         | -2,568       |

The following table splits one instance into the two frame FIFOs, which were kept as hierarchy in a second run, and the rest. The FIFOs did not change. The sums are 56 to 63 LUT sites above the flat figures, because the FIFOs are then not optimized together with the rest.

| Part of one MAC                 | LUT sites before | LUT sites after | FF before | FF after |
|---------------------------------|-----------------:|----------------:|----------:|---------:|
| transmit FIFO                   | 770              | 770             | 501       | 501      |
| receive FIFO                    | 729              | 729             | 468       | 468      |
| MAC logic outside the FIFOs     | 1,268            | 1,228           | 2,127     | 1,486    |

Of the 641 flip-flops, 624 held copies of the configuration and of the ARP request, and the rest belonged to the old handshakes, their reset synchronizers and the position counter. The registered ready costs about 14 LUT4 of the LUT sites that the CRC and count changes saved.

The MAC harness (`tests/unit/eth_mac/harness_timing.sh`, nextpnr-ecp5 0.11.1) was placed and routed on the same two exports with seeds 1 to 4. The following table gives the post-route maximum frequencies in MHz, with targets of 167 MHz for `eth_tx_clk` and `rgmii_rxc` and 120 MHz for `core_clk`.

| Clock       | Seed | 621eb20 | 37864b3 |
|-------------|-----:|--------:|--------:|
| eth_tx_clk  | 1    | 129.77  | 131.58  |
| eth_tx_clk  | 2    | 129.97  | 141.56  |
| eth_tx_clk  | 3    | 120.21  | 143.04  |
| eth_tx_clk  | 4    | 124.01  | 138.81  |
| rgmii_rxc   | 1    | 140.23  | 140.43  |
| rgmii_rxc   | 2    | 151.26  | 147.97  |
| rgmii_rxc   | 3    | 142.25  | 142.92  |
| rgmii_rxc   | 4    | 146.67  | 152.35  |
| core_clk    | 1    | 131.72  | 122.55  |
| core_clk    | 2    | 130.94  | 128.16  |
| core_clk    | 3    | 121.57  | 133.90  |
| core_clk    | 4    | 126.47  | 134.35  |

Every `eth_tx_clk` path of 37864b3 now lies inside the transmit FIFO, for example from `desc_fifo.rd_pointer` to `scrub_read` in seed 3:

    Info:   clk-to-q  0.40  0.40 Source mac.tx_fifo.desc_fifo.rd_pointer_TRELLIS_FF_Q_3.Q
    Info:      setup  0.00  6.99 Source mac.tx_fifo.scrub_read_LUT4_Z_C_LUT4_Z_C_LUT4_Z_1_C_LUT4_C_Z_TRELLIS_FF_CE_1_Q_TRELLIS_FF_Q_1.CE
    Info: 1.84 ns logic, 5.16 ns routing

The receive and core paths are those of Section 7.3 of runs/unit-timing.md, in the receive FIFO's write side, `final_next` and `ctrl_parity`, and none of them changed in RTL. Their figures moved with placement in both directions. Commit fc63f71, the last before the registered ready, gave 124.16, 129.05, 115.11 and 128.21 MHz for `eth_tx_clk` in seeds 1 to 4, with the worst paths of seeds 1 and 3 on the ready path, so the reductions alone would have made the transmit clock slower.

`flow/check_crossings.py` passes on all eight reports. The path from the receiver's sender fields through the ARP bytes of the header select into `header_byte` is a new crossing from `rgmii_rxc` to `eth_tx_clk` of 4.62 to 5.05 ns, against 1.90 to 2.07 ns for the old handshake register, and it is below the 5.99 ns limit of the harness target.

#### 7.6.3 Tests

The following table gives the tests run on the tree of commit 37864b3.

| Test                                          | Result              |
|-----------------------------------------------|---------------------|
| `tests/run_unit.sh eth_mac icarus`            | 104 passed, 0 failed |
| `tests/run_unit.sh eth_mac verilator`         | 104 passed, 0 failed |
| `flow/lint.sh`                                | pass                |
| `python3 -m pytest -q model/tests tests/flow` | 154 passed          |
| `make top`, RTL engine                        | 45 passed, 0 failed |
| `make top`, engine model                      | 45 passed, 0 failed |

The MAC bench gained one check, that a second ARP request while the first reply waits behind a 1,048-byte frame gives one reply and one dropped-frame event. It fails on commit 621eb20, where the second request is lost without a count.

The old and the new MAC were also run side by side in a scratch bench outside the repository on random stimulus: control frames with up to 64 records and every header fault, malformed records, ARP requests, runts, garbage, RX_ER, short gaps and preambles on the receive side, random frames with stalls and poison on the transmit side, a random `ctrl_ready` and scrub ticks, and in some runs resets of one domain in mid-traffic. Each design had its own transmit driver on its own ready. Without ARP traffic every output was equal in every cycle in nine runs of 400 receive frames, with resets and with a mostly stalled `ctrl_ready`, and so was the ready into the transmit FIFO. With ARP traffic, the requests spaced so that none was dropped, the replies left earlier, and the data frames, ARP replies, control records and event totals were equal in three runs. The bench failed with the local UDP port of the receive configuration taken from the far-end port in a copy of the new RTL. ARP traffic together with resets was not compared, because the two designs then cut different frames, and a change of the configuration during traffic was not compared either.

#### 7.6.4 Not taken

Two changes were measured and left out. Loading the record's last five bytes from the receiver's shift register instead of a 44-bit packed register saved 40 flip-flops but cost 5 to 20 LUT4. One header select register for both frame kinds saved 40 flip-flops and cost 93 LUT4. Three more were not built. A serial configuration crossing would narrow the crossing to one byte, but its 192-to-8 multiplexer in core would take about 130 LUT4 per MAC by the count of its inputs. Dropping the reset of the transmitter's data registers needs its sequencer split into two processes. Single pending flags for the receive event lanes would lose counts of frames closer than eight receive cycles.

#### 7.6.5 Open points

The MAC's own logic gave only 40 LUT sites, because its transmit header multiplexer, receive checks, CRCs and record codec are close to their size for the function. The transmit clock is still limited by the read side of the transmit FIFO. The new crossing from the receiver's sender fields into the transmit header leaves 0.94 ns below the harness limit, and its bound in the full design was not checked. Because the held copy is reloaded only when both links have taken it, a receive clock that stops holds back a configuration change for the transmitter of its port until the clock monitor asserts the receive reset, at most 10 us later. The figures of the unchanged receive and core paths move by up to 9 MHz with placement, and `core_clk` of seeds 1 and 2 fell from 131.72 and 130.94 MHz to 122.55 and 128.16 MHz, still above the target. The full design was not synthesized, packed or routed with these commits, so the effect on router congestion is not measured. The four-state release run, the netlist smoke test, the planted-fault check (`flow/mutation.sh`) and the upset campaign were not run. The ARP handshake toggles have power-up values and no reset, as in `sync_pulse`, and `flow/lint.vlt` waives the power-up values for that file.

### 7.7 Port datapath descriptors in block RAM

#### 7.7.1 Cause and fix

After Section 7.2 each port datapath still held 34 TRELLIS_DPR16X4, and 22 of them were the buffer descriptors: 20 bits of packet fields and 68 bits of answer fields and check bits for each of the 16 buffers. Commit cd70ba7 moves the descriptors into one DP16KD per port, used as 512 x 36. Each buffer has three words at address 4 x buffer + part, and each word holds 28 data bits with the check bits of the (72,64) code, whose upper 36 data bits are zero and not stored. A 72-bit word spread over two addresses would have saved one address per buffer, but its scrub would need two reads and two write-backs per codeword. With 28 data bits per address every word is read, corrected and written back alone, and the block RAM count stays at one per port (9 per port, 196 EBRs in the estimate of Section 1.1 of the Specification).

Ingest writes part 0 with the packet fields. An accepted answer writes parts 0 to 2 in the next three cycles from `new_*`, the registered slot and 48 new flip-flops of answer fields, and `pkt_ready` is low in those cycles, because ingest and the answer share the write port. The offer reads part 0 raw, as the distributed RAM was read before, so `new_valid` keeps its timing. A header fetch reads the three parts in the three cycles after its grant through the staging decoder, which now decodes 64 data bits instead of 80, so the header is ready six cycles after the grant instead of three or four. The scrub pass covers the 2,048 staging words and then the 64 descriptor words, one word per tick (1.50 ms per pass at 90 MHz). A descriptor write-back goes through the write port three cycles after its read. When a descriptor write falls between the read and the write-back, or an answer or a fetch holds the descriptor RAM in the write-back cycle, the scrub reads the word again at the next tick.

Two commits followed. In cd70ba7 the scrub waited whenever its word was part 0 of the buffer that ingest would fill next, which on an idle link never changes, so the pass stopped there for good. Commit 0197f61 makes it wait only in a cycle in which a packet word is taken, and the bench gained a check that fails on cd70ba7. Commit 831d9ac takes the write selects from registers only, reads the descriptor RAM in every cycle so that the scrub's collision check stays off its clock enable, and forms the check bits of the 28-bit words locally with the overall parity taken straight from the data bits. The local check bits equal those of `secded_encode` with 64 data bits for each of the 28 single-bit inputs, and the code is linear.

#### 7.7.2 Result

Each instance was synthesized alone as `flow/synth.sh` does it (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread), with `PORT` set by `hierarchy -chparam`, on checkouts of commit 1d753a0 and of commit 831d9ac. The following table gives the result, with LUT sites counted as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4. Every instance keeps its 6 CCU2C.

| Instance | LUT4 before | LUT4 after | DPR16X4 before | DPR16X4 after | Sites before | Sites after | Change | FF before | FF after | DP16KD before | DP16KD after |
|----------|------------:|-----------:|---------------:|--------------:|-------------:|------------:|-------:|----------:|---------:|--------------:|-------------:|
| port 0   | 1,548       | 1,553      | 34             | 12            | 1,764        | 1,637       | -127   | 940       | 984      | 8             | 9            |
| port 1   | 1,555       | 1,560      | 34             | 12            | 1,771        | 1,644       | -127   | 940       | 984      | 8             | 9            |
| port 2   | 1,555       | 1,560      | 34             | 12            | 1,771        | 1,644       | -127   | 940       | 984      | 8             | 9            |
| port 3   | 1,551       | 1,549      | 34             | 12            | 1,767        | 1,633       | -134   | 940       | 984      | 8             | 9            |
| all four | 6,209       | 6,222      | 136            | 48            | 7,073        | 6,558       | -515   | 3,760     | 3,936    | 32            | 36           |

Over the four ports 88 distributed RAMs leave for 13 LUT4 more. In the run of `flow/ooc_unit.sh` (default `PORT`) the staging codec fell from 368 to 289 LUT4 and from 160 to 144 flip-flops, because its decoder and pipeline register lost the upper 16 data bits, and the rest of the datapath grew from 1,175 to 1,273 LUT4, mostly the select of the five write sources in front of the new encoder. The 80-bit encoder of the old descriptor is gone. On cd70ba7 and 0197f61 the four instances took 6,290 and 6,302 LUT4.

The unit was placed and routed out of context by `flow/ooc_unit.sh port_datapath "core_clk=120"`. The following table gives the post-route maximum frequencies in MHz.

| Commit  | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target | Real |
|---------|-------:|-------:|-------:|-------:|-------:|-----:|
| 1d753a0 | 128.78 | 128.24 | 127.24 | 125.83 | 120    | 90   |
| cd70ba7 | 123.55 | 134.34 | 129.03 | 128.62 | 120    | 90   |
| 0197f61 | 132.86 | 122.14 | 128.55 | 126.10 | 120    | 90   |
| 831d9ac | 132.96 | 132.56 | 129.90 | 132.08 | 120    | 90   |

A first version before cd70ba7, in which the offer waited for a descriptor scrub read that itself waited for ingest, gave 122.59 MHz on seed 1 with `pkt_last` through `ingest`, `scrub_read` and `offer` into the descriptor read address. On cd70ba7 seed 1 was limited by a path that the change does not touch, from the release queue through the header check of an SDRAM read into the send output word. On 0197f61 seed 2 ran from `header_fetch_part` through the write select and the encoder into the write data (8.19 ns), and with the write select from registers alone seed 1 ran from the ingest target through the new collision check into the read enable (120.35 MHz, not committed). Commit 831d9ac removes both. Its worst paths run into the buffer state flags in seed 1 (7.52 ns) and from the staging decoder into `tx_data` in seed 2:

    Info:   clk-to-q  0.40  0.40 Source staging.codeword_TRELLIS_FF_Q.Q
    Info:      setup  0.00  7.54 Source tx_data_TRELLIS_FF_Q_24.DI
    Info: 2.02 ns logic, 5.53 ns routing

#### 7.7.3 Tests

The following table gives the tests run on the RTL of commit 831d9ac.

| Test                                                       | Result                 |
|------------------------------------------------------------|------------------------|
| `tests/run_unit.sh port_datapath icarus`, seeds 0 and 15   | 3235 passed, 0 failed  |
| the same with `UNIT_SEEDS` 0 to 31                         | 52512 passed, 0 failed |
| `make top`, RTL engine                                     | 45 passed, 0 failed    |
| `make top`, engine model                                   | 45 passed, 0 failed    |
| `tests/top/run_top.sh rate`                                | 44 passed, 0 failed    |
| `flow/lint.sh`                                             | PASS                   |
| `python3 -m pytest -q model/tests tests/flow`              | 154 passed             |

In the rate case every port was offered 79.3 MB/s and delivered 79.0 to 79.1 MB/s. On cd70ba7 the same unit runs gave 3317 and 52386 passed, `make top` 45 and 45 passed, and `tests/top/run_top.sh rate` 44 passed, 0 failed.

The bench now flips one bit of a held buffer's three descriptor words in the block RAM, 59 to 87 times per seed. It starts the scrub at the descriptor words, so all 64 are scrubbed under the first traffic, with 77 write-backs and 14 repeated reads over seeds 0 to 31. It then places a data bit, a Hamming check bit, the parity bit and a double error in the unused fourth word of four buffers, and a data bit in part 0 of the buffer that ingest fills next on an idle link, and checks the event and the written-back word. In scratch copies outside the repository, the bench failed on seed 0 with the sequence-number bytes of part 1 swapped in the header load, with the descriptor write-back removed, and on the RTL of cd70ba7 with the idle-link check. Old and new RTL were not compared cycle by cycle, because the header timing and `pkt_ready` change at the ports.

#### 7.7.4 Not run or open

What got worse: the header is ready two or three cycles later per fetch, `pkt_ready` is low for three cycles after every accepted answer, and each instance has 44 flip-flops more, mostly the held answer fields. The packet fields of part 0 carry check bits from ingest on and are scrubbed, but the offer still takes them uncorrected, so an upset before the offer reaches the engine as before. A descriptor scrub word that is read again is counted again in `ev_ecc_corrected`. The descriptor scrub waits while packet words of the buffer whose part 0 it has reached are taken, which can hold the pass for one packet. The descriptor RAM now reads in every cycle, which costs some power. The release queue (10 TRELLIS_DPR16X4) and the answer and copy queues (one each) remain in distributed RAM without ECC, and the 448 unused words of the new block RAM are neither used nor scrubbed. The full design was not synthesized, packed or routed, so the change of router overuse is not measured, and the upset campaign (`make upset`) was not run.

### 7.8 Control records of the MAC

#### 7.8.1 Cause and fix

Every control record was coded twice on its way to the engine. The receiver coded the 44-bit record with its own (51,44) SECDED code (`record_encode`), the receive FIFO coded the word again with its (72,64) code, and `eth_mac` decoded the record code once more (`record_decode`) to drop a record with a double error. The FIFO already reports a double error per word, but its `out_error` stays set for the rest of a frame after the first bad word, so it would drop the records behind a bad one as well.

Commit 0dc7a30 removes the record code. The receiver forms one even parity bit over the record (bad flag, type, class, connection, value and incarnation) from the bytes as they arrive, and carries it in bit 44 of the FIFO word. On `core` the MAC takes the FIFO's `ecc_uncorrectable` pulse in the cycle in which a word is first offered, which is the cycle after it leaves the pipeline register, and holds it with the word while the engine stalls. A pulse in any other cycle comes from a header or a scrub word and is ignored. A record is dropped and counted as MAC event 7 when it is malformed, when its word has a double error or when its parity is wrong, and a parity error without a double error is also reported as uncorrectable. The parity bit of an accepted record goes out as `ctrl_parity`. Section 3.3 of the Specification gives the record word and these rules, and MAC event 7 in the Interface names the parity error.

The record code protected the held record register of the receiver, the FIFO input (which feeds the FIFO encoder without a register) and the FIFO output register, where it corrected a single upset. The parity now detects such an upset and the record is dropped, which is harmless because acknowledgements and credit limits are cumulative. It also covers the shift and packed record registers, which the old code, formed from the packed register, did not.

#### 7.8.2 Result

The MAC was synthesized alone as `flow/synth.sh` does it (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread, `PORT` 0), on exports of commit 1d753a0 and of commit 0dc7a30. The starting figure is below the 2,671 LUT sites of Section 7.6, because the frame FIFOs lost their descriptor FIFOs in Section 7.5. The following table gives one instance and the four instances of the design.

| Measure           | 1d753a0, one | 0dc7a30, one | 1d753a0, four | 0dc7a30, four | Change, four |
|-------------------|-------------:|-------------:|--------------:|--------------:|-------------:|
| LUT4              | 2,537        | 2,400        | 10,148        | 9,600         | -548         |
| CCU2C             | 26           | 26           | 104           | 104           | 0            |
| TRELLIS_DPR16X4   | 0            | 0            | 0             | 0             | 0            |
| LUT sites         | 2,589        | 2,452        | 10,356        | 9,808         | -548         |
| TRELLIS_FF        | 2,390        | 2,386        | 9,560         | 9,544         | -16          |
| DP16KD            | 4            | 4            | 16            | 16            | 0            |

The MAC harness (`tests/unit/eth_mac/harness_timing.sh`, nextpnr-ecp5 0.11.1) was placed and routed on the same two exports with seeds 1 to 4. The following table gives the post-route maximum frequencies in MHz, with targets of 167 MHz for `eth_tx_clk` and `rgmii_rxc` and 120 MHz for `core_clk`.

| Clock       | Seed | 1d753a0 | 0dc7a30 |
|-------------|-----:|--------:|--------:|
| eth_tx_clk  | 1    | 126.58  | 138.39  |
| eth_tx_clk  | 2    | 143.76  | 141.22  |
| eth_tx_clk  | 3    | 137.34  | 151.08  |
| eth_tx_clk  | 4    | 137.38  | 138.60  |
| rgmii_rxc   | 1    | 138.85  | 148.48  |
| rgmii_rxc   | 2    | 136.04  | 150.83  |
| rgmii_rxc   | 3    | 135.21  | 153.80  |
| rgmii_rxc   | 4    | 140.73  | 149.79  |
| core_clk    | 1    | 133.21  | 136.46  |
| core_clk    | 2    | 130.46  | 142.49  |
| core_clk    | 3    | 128.22  | 137.06  |
| core_clk    | 4    | 128.32  | 132.19  |

The worst `core_clk` path of 1d753a0 in seed 2 ran from the FIFO output register through the record decoder into `ctrl_parity`:

    Info:   clk-to-q  0.40  0.40 Source mac.rx_fifo.output_word_TRELLIS_FF_Q_41.Q
    Info:      setup  0.00  7.66 Source mac.ctrl_parity_TRELLIS_FF_Q.DI
    Info: 2.02 ns logic, 5.65 ns routing

In 0dc7a30 every worst path of the three clocks lies inside a frame FIFO, for `core_clk` into the read address of the receive FIFO's data EBR. The transmit side did not change, and its figure of seed 2 is 2.5 MHz lower by placement alone.

#### 7.8.3 Tests

The following table gives the tests run on the tree of commit cd314f5.

| Test                                          | Result               |
|-----------------------------------------------|----------------------|
| `tests/run_unit.sh eth_mac icarus`            | 113 passed, 0 failed |
| `tests/run_unit.sh eth_mac verilator`         | 113 passed, 0 failed |
| `flow/lint.sh`                                | pass                 |
| `python3 -m pytest -q model/tests tests/flow` | 154 passed           |
| `make top`, RTL engine                        | 45 passed, 0 failed  |
| `make top`, engine model                      | 45 passed, 0 failed  |

The MAC bench gained nine checks in three cases. Double errors in two words of one frame, one waiting in the FIFO output during a stall and one in the FIFO check bits alone, drop their own records and no others. A scrub double error reported in the cycle in which the engine takes a good waiting record drops nothing. Upsets planted in the receiver's packed and held record registers drop their own records and are reported once each. The cases fail on commit 1d753a0, where the check-bit double error and the two upsets deliver records, on a copy that takes the FIFO pulse in every cycle (scrub case) and on a copy that does not hold the pulse with a waiting word (stall case).

The MAC of commits 1d753a0 and 0dc7a30 was also run side by side in a scratch bench outside the repository on random stimulus, as in Section 7.6.3. In twelve runs of 400 receive frames, with ARP traffic, resets of one domain in mid-traffic and a mostly stalled `ctrl_ready` in some runs, every core output was equal in every cycle, with the record fields compared only while `ctrl_valid` is high, and so were the transmitted frames. The bench failed in all twelve runs on a copy of the new receiver that leaves bit 7 of the last record byte out of the parity. Upsets were not injected in this bench, because the two designs are meant to differ there.

#### 7.8.4 Open points

The MAC relies on the FIFO pulsing `ecc_uncorrectable` for a data word in the cycle in which that word is first offered. Section 2.2 of the Specification says only that the pulse comes once per word, so a change of the FIFO that moves the pulse would drop the wrong record, and the three new bench cases are the guard. The two flags that carry the pulse are single flip-flops, and an upset in them can drop one good record or pass one record with a FIFO double error. A single upset after the FIFO decoder or in the receiver now costs its record where the record code corrected it, and it is counted as uncorrectable where it was counted as corrected. The record shift register was not protected before and now is. The full design was not synthesized, packed or routed, and the upset campaign, the four-state release run, the netlist smoke test and `flow/mutation.sh` were not run.

## 8. Fourth pass

### 8.1 Receive record FIFO of the MAC

#### 8.1.1 Cause and fix

Each MAC carried its control records from `eth_rx` to `core` through a full frame FIFO (`rx_fifo`, `ADDR_WIDTH` 9, `META_WIDTH` 1). A record is one 45-bit word, but the FIFO gave every CONTROL frame a header word with its check and search logic, coded each word with the 64-bit SECDED codec, crossed the commit point by the triplicated toggle handshake and kept five triplicated pointers. Kept as hierarchy it took 785 LUT4 of the MAC.

Commit d2488ba adds `record_fifo_async`, described in Section 2.9 of the Specification, which commit 85c1b15 put in place before the RTL. A record is one (52,45) codeword and there are no header words. The write side keeps the write pointer, the frame start and the word count of the frame FIFO, triplicated with its carry-free sum check, together with the `in_first` guard after a reset and the rewind on `in_abort`. The commit point reaches the read side through a triplicated published pointer that follows the frame start by one record per write cycle. It therefore crosses in Gray code, each of its three Gray copies through its own synchronizer, and the read side votes them into a triplicated committed register. The released pointer crosses back in Gray code as before. The read pipeline and the read-only scrub of one word per 64 core cycles are kept. A due scrub read takes the RAM read of its cycle, and under a stall it displaces the records read ahead, which are read again and reported once. A double error travels with its record as `out_error`.

Commit 673ca7d puts the record FIFO into `eth_mac`, drops a record on that flag and removes the two flip-flops that held the `ecc_uncorrectable` pulse with a waiting word, so the drop no longer depends on the timing of the pulse. Commit 6a8c013 loads the three Gray registers from the voted published pointer one cycle later, which takes the step logic off their inputs (Section 8.1.2). The depth stays at 512 records, because a 52-bit word takes two EBRs in the 512 x 36 mode just as a 72-bit word does. That is twice the 256 records that the frame FIFO held at two words per record, at no cost in block RAM.

#### 8.1.2 Result

The MAC was synthesized alone as `flow/synth.sh` does it (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread, `PORT` 0), on exports of commit 4568f7b and of commit 6a8c013. The following table gives one instance and the four instances of the design. LUT sites are LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

| Measure           | 4568f7b, one | 6a8c013, one | 4568f7b, four | 6a8c013, four | Change, four |
|-------------------|-------------:|-------------:|--------------:|--------------:|-------------:|
| LUT4              | 2,517        | 2,325        | 10,068        | 9,300         | -768         |
| CCU2C             | 26           | 26           | 104           | 104           | 0            |
| TRELLIS_DPR16X4   | 0            | 0            | 0             | 0             | 0            |
| LUT sites         | 2,569        | 2,377        | 10,276        | 9,508         | -768         |
| TRELLIS_FF        | 2,544        | 2,474        | 10,176        | 9,896         | -280         |
| DP16KD            | 4            | 4            | 16            | 16            | 0            |

In a second run the FIFOs were kept as hierarchy. The following table gives the split of one instance. The flip-flops of the triplicated registers sit in their own kept modules and are not in these FIFO figures.

| Part of one MAC             | LUT sites before | LUT sites after | FF before | FF after |
|-----------------------------|-----------------:|----------------:|----------:|---------:|
| receive FIFO                | 785              | 541             | 256       | 167      |
| transmit FIFO               | 789              | 789             | 278       | 278      |
| MAC logic outside the FIFOs | 1,099            | 1,095           | 1,479     | 1,477    |

The flat run saves 192 LUT sites per MAC rather than the 244 of the split, because in the flat netlist synthesis had already removed the old FIFO's logic behind the outputs that the MAC leaves unconnected. Of the new FIFO's 541 LUT4, the (52,45) encoder and decoder take 56 and 115 when synthesized alone.

The MAC harness (`tests/unit/eth_mac/harness_timing.sh`, nextpnr-ecp5 0.11.1) was placed and routed with seeds 1 and 2. The following table gives the post-route maximum frequencies in MHz, with targets of 167 MHz for `eth_tx_clk` and `rgmii_rxc` and 120 MHz for `core_clk`.

| Clock       | Seed | 4568f7b | d2488ba | 6a8c013 |
|-------------|-----:|--------:|--------:|--------:|
| eth_tx_clk  | 1    | 141.26  | 141.06  | 136.69  |
| eth_tx_clk  | 2    | 138.41  | 137.46  | 141.44  |
| rgmii_rxc   | 1    | 159.39  | 153.66  | 157.11  |
| rgmii_rxc   | 2    | 149.03  | 144.32  | 155.55  |
| core_clk    | 1    | 138.64  | 145.77  | 144.86  |
| core_clk    | 2    | 133.89  | 138.58  | 152.35  |

On d2488ba both `rgmii_rxc` seeds were limited by the step of the published pointer, from a copy through the voter, the compare with the frame start and the increment into a Gray register:

    Info:   clk-to-q  0.40  0.40 Source mac.rx_fifo.published_register.register_c.q_TRELLIS_FF_Q.Q
    Info:      setup  0.00  6.51 Source mac.rx_fifo.published_gray_register_b.q_TRELLIS_FF_Q_6.M
    Info: 1.84 ns logic, 4.67 ns routing

On 6a8c013 the worst `rgmii_rxc` paths run into the word count register (6.36 and 6.43 ns), in seed 1 from the write side's reset synchronizer through `in_ready`, and the worst `core_clk` paths run into the transmit FIFO's data EBR (seed 1) and from the read pointer into the clock enable of the record EBR (seed 2). The transmit side did not change, and its figures moved by placement alone. The harness still misses its 167 MHz margin targets for `eth_tx_clk` and `rgmii_rxc`, as it did before.

#### 8.1.3 Tests

The following table gives the tests run on the RTL of commit 6a8c013.

| Test                                          | Result               |
|-----------------------------------------------|----------------------|
| `tests/run_unit.sh eth_mac icarus`            | 121 passed, 0 failed |
| `tests/run_unit.sh eth_mac verilator`         | 121 passed, 0 failed |
| `flow/lint.sh`                                | PASS                 |
| `python3 -m pytest -q model/tests tests/flow` | 154 passed           |
| `make top`, RTL engine                        | 45 passed, 0 failed  |
| `make top`, engine model                      | 45 passed, 0 failed  |

The bench now flips bits in the 52-bit record words, at the same record positions as before, because a record's address no longer skips a header. It gained eight checks in four cases. Double errors in two records that wait behind a stalled output, while scrub reads displace them from the read pipeline for 400 core cycles, drop those records alone and are counted and reported once each. Records committed and waiting in the FIFO are lost with a reset of `eth_rx` alone, none leaves twice, and the next frame arrives whole. The same holds for a reset of `core` alone. A 10-cycle core reset inside a 40-record frame drops the whole frame. In scratch copies outside the repository the new cases failed with the uncorrectable pulse taken from the pipeline register in every cycle, with the write side's reset taken from `wr_rst` alone (five checks) and with the read side's from `rd_rst` alone (seven checks). The existing double-error checks failed with `out_error` left out of the MAC's drop, and a copy that let a read issue in the cycle of a scrub displacement failed thirteen checks.

The MAC of commits 4568f7b and 6a8c013 was run side by side in a scratch bench outside the repository on random stimulus: CONTROL frames of 1 to 64 records with malformed records, bad FCS, a foreign UDP port and ARP requests, random transmit frames with poison, a random or held `ctrl_ready`, and in some runs resets of `eth_rx` or `core` in mid-traffic. In fourteen runs of 250 frames without resets the delivered records and the totals of every MAC event were equal, and the transmit outputs were equal in every cycle. `ctrl_valid` is not cycle-equivalent. In the runs of seeds 51 and 52 a record left between 10 core cycles earlier and 6 later than before, one cycle earlier at the median, and one record of seed 51 left 449 cycles earlier. In ten runs with resets both designs delivered the records in the order sent, with no duplicate and no record that was not sent, and the new one delivered up to one record more or less than the old around a reset. The bench failed without resets on a copy that ignores `in_abort`. It did not fail on that copy in its reset mode, because that fault only loses records. Upsets and ECC errors were not injected in this bench.

The bounds of Section 2.9 were measured on the FIFO alone in another scratch bench, at write and read periods of 8 and 11.1 ns, 11.1 and 8 ns, and 8 and 8.3 ns. The first record of a frame on an empty FIFO was offered at most 88.95, 77.62 and 73.65 ns after the write of its last record, against bounds of 104.89, 86.22 and 82.40 ns. The FIFO held at most 512 records, a stream had no more idle read cycles than scrub reads, and at the first two pairs of periods, after 200 stalls of 1 to 256 cycles each, the next record followed a pop by at most two read cycles. The rise of `in_ready` after a read was not measured.

#### 8.1.4 Open points

The timing of `ctrl_valid` at the MAC changes by a few cycles per record, within the bounds of Section 2.9, and Section 3.3 gives no latency of its own. The pipeline flags and the output register of the read side are single flip-flops, as in the frame FIFO, and an upset there can drop a record or deliver a stale one that passes the record parity. The sum check covers the write pointers only, so an upset in two copies of the published or committed pointer can make uncommitted or stale records readable, and the read side's range check catches only a distance above 512. Its restart at the committed pointer makes the released pointer jump, which the Gray crossing does not cover for that cycle. A pointer disagreement found between frames drops the whole next frame, as in the frame FIFO. The records of a frame become visible one per write cycle after its commit, which at 125 MHz against 90 MHz does not limit the rate.

The frame FIFO, which this pass did not change, commits a one-word frame whose word carries both `in_first` and `in_last` inside an open frame together with the words of that open frame, because its discard flag is set only by a first word that is not also the last. Only an upset of the producer or of `unsynced` can cause this. The record FIFO drops such a frame.

The flip-flop count fell by 70 per MAC, and the record FIFO's own share was not counted separately with its triplicated registers. The full design was not synthesized, packed or routed, so the effect on router overuse is not measured, and the upset campaign, the four-state release run, the netlist smoke test and `flow/mutation.sh` were not run. Timing was run on seeds 1 and 2 only.

## 9. Fifth pass

### 9.2 Port datapath

#### 9.2.1 Cause and fix

After Section 7.7 the largest block of each port datapath outside the staging codec was the slot comparator bank. It held the slots of the 16 buffers in 192 flip-flops and compared all of them with the head release or the answered slot in every cycle (151 LUT4 by a run with the bank removed), and its 12-bit key fanned out to 96 compare LUTs. Most data registers also took the asynchronous reset, so `core_rst` reached 772 flip-flops per port.

Commit 2d3cee1 keeps the slots in a 16-entry slot table in LUT RAM (three TRELLIS_DPR16X4), written at an accepted answer and read by a walk of one buffer per cycle. A lookup walks from buffer 0 and claims the first held buffer that names the head's slot in the cycle that reads it, so it takes 1 to 16 cycles. After an accepted answer a retire walk of 16 cycles retires every other held buffer that names the answered slot. The retire waits for a running lookup, and the next lookup and the next offer wait for the retire, so the retire slot and the answered buffer stay put for its walk. The engine does not hand out a slot again while it is BUSY or ACKED_BUSY (Section 2.7 of the Specification), so a lookup that runs before a pending retire never looks for the retired slot. Section 3.6 of the Specification and Section 5 of the Interface give the new waits.

Commit 863dc74 takes the reset off the data registers that are read only under a control flag that reset clears (buffer slots, output words, answer fields, word indices, select masks and the retire slot). Commit c5121fe registers the SDRAM channel and the header check fields of the release head (Section 9.2.2). Commit ead9d60 counts the answer and copy queues by their pointers, which carry a lap bit, and drops the answer count from `pkt_ready`, because every queued packet keeps its own buffer until it is answered and the 16 places cannot overflow.

#### 9.2.2 Result

Each instance was synthesized alone with the commands of `flow/synth.sh` (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread), with `PORT` set by `hierarchy -chparam`, on exports of commit de49563 and of commit ead9d60. The following table gives the result, with LUT sites counted as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4. Every instance keeps its 9 DP16KD.

| Instance | LUT4 before | LUT4 after | CCU2C before | CCU2C after | DPR16X4 before | DPR16X4 after | Sites before | Sites after | Change | FF before | FF after |
|----------|------------:|-----------:|-------------:|------------:|---------------:|--------------:|-------------:|------------:|-------:|----------:|---------:|
| port 0   | 1,553       | 1,436      | 6            | 0           | 12             | 15            | 1,637        | 1,526       | -111   | 984       | 786      |
| port 1   | 1,560       | 1,426      | 6            | 0           | 12             | 15            | 1,644        | 1,516       | -128   | 984       | 786      |
| port 2   | 1,560       | 1,440      | 6            | 0           | 12             | 15            | 1,644        | 1,530       | -114   | 984       | 786      |
| port 3   | 1,549       | 1,439      | 6            | 0           | 12             | 15            | 1,633        | 1,529       | -104   | 984       | 786      |
| all four | 6,222       | 5,741      | 24           | 0           | 48             | 60            | 6,558        | 6,101       | -457   | 3,936     | 3,144    |

The following table gives the steps for port 0 and the flip-flops on `core_rst` in the flattened datapath without its staging codec, whose 289 LUT4 and 144 flip-flops did not change.

| Commit  | Change                         | LUT sites | FF  | FF on core_rst |
|---------|--------------------------------|----------:|----:|---------------:|
| de49563 | before                         | 1,637     | 984 | 772            |
| 863dc74 | data registers without reset   | 1,635     | 984 | 199            |
| 2d3cee1 | slot table and walks           | 1,540     | 766 | 199            |
| c5121fe | registered head check fields   | 1,543     | 792 | 199            |
| ead9d60 | queue pointers with a lap bit  | 1,526     | 786 | 199            |

Over the four ports 481 LUT4, 24 CCU2C and 792 flip-flops leave for 12 distributed RAMs, and the 12-bit key that fed 96 compare LUTs and the 192 slot flip-flops are gone. Two changes were measured and not taken, each within the spread of synthesis. Freeing a buffer by a combinational finished mask instead of clearing its flags gave +9 LUT4, and decoding the answered buffer in place of the one-hot answer select gave +6 LUT4 for 16 flip-flops fewer.

The unit was placed and routed out of context by `flow/ooc_unit.sh port_datapath "core_clk=120"`. The following table gives the post-route maximum frequencies in MHz. The run of de49563 has the RTL of commit 831d9ac, which Section 7.7 gives at 132.96 and 132.56 MHz for seeds 1 and 2.

| RTL                                         | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target | Real |
|---------------------------------------------|-------:|-------:|-------:|-------:|-------:|-----:|
| de49563                                     | 133.49 | 134.63 | 133.26 | 127.63 | 120    | 90   |
| 2d3cee1                                     | 133.00 | 122.34 |        |        | 120    | 90   |
| check fields without the channel, not taken | 125.50 | 119.47 | 136.54 | 130.70 | 120    | 90   |
| ead9d60                                     | 130.94 | 136.17 | 134.61 | 134.41 | 120    | 90   |

On 2d3cee1 seed 2 ran from the release queue read through the header check of an SDRAM word into `tx_poison`, 8.17 ns with seven LUT levels, a path that was not the worst one before. Registering the check fields alone left the channel select of the SDRAM word on the path (119.47 MHz), so commit c5121fe registers the channel too. An SDRAM read starts more than 16 cycles after the head changes, because a lookup that finds nothing walks all 16 buffers, so the register holds the head by then. On ead9d60 the worst paths are ones that this pass did not touch, from `desc_write_part` through the write select and the encoder into the descriptor EBR in seed 1 and from the staging decoder into `send_entry` in seed 2:

    Info:   clk-to-q  0.40  0.40 Source desc_write_part_TRELLIS_FF_Q.Q
    Info:      setup  0.13  7.64 Source desc_memory.memory.0.0.DIB12
    Info: 1.96 ns logic, 5.67 ns routing

The lowest of four seeds rose from 127.63 to 130.94 MHz and the mean from 132.25 to 134.03 MHz, while seed 1 alone fell by 2.55 MHz.

#### 9.2.3 Tests

The following table gives the tests run on the RTL of commit ead9d60. The commit of this record changes one RTL comment, after which lint and the unit bench (seeds 0 and 15) gave the same results. The rate case delivered 79.0 to 79.1 MB/s of the 79.3 MB/s offered to every port, as on commit 831d9ac (Section 7.7.3), and the dr01, rate and extra unit seeds ran on the tree of that record commit.

| Test                                                        | Result                 |
|-------------------------------------------------------------|------------------------|
| `tests/run_unit.sh port_datapath icarus`, seeds 0 and 15    | 3358 passed, 0 failed  |
| the same with `UNIT_SEEDS` 0 to 15                          | 26902 passed, 0 failed |
| the same with `UNIT_SEEDS` 16 to 31                         | 26737 passed, 0 failed |
| `make top`, RTL engine                                      | 52 passed, 0 failed    |
| `make top`, engine model                                    | 52 passed, 0 failed    |
| `tests/top/run_top.sh retransmit`                           | 35 passed, 0 failed    |
| `tests/top/run_top.sh stall`                                | 43 passed, 0 failed    |
| `tests/top/run_top.sh dr01`                                 | 43 passed, 0 failed    |
| `tests/top/run_top.sh rate`                                 | 44 passed, 0 failed    |
| `tests/release/fourstate.sh`                                | 13 passed, 0 failed    |
| `flow/lint.sh`                                              | PASS                   |
| `python3 -m pytest -q model/tests tests/flow`               | 154 passed             |

Old and new RTL were run side by side in a scratch copy of the unit bench outside the repository, with the descriptor and staging upsets and the scrub moves applied to both. The ready, valid and event outputs were compared in every cycle and the data outputs in their valid cycles. Commit 863dc74 against de49563 (seeds 0 to 3 and 15) and commit ead9d60 against 2d3cee1 (seeds 0 to 7, and seeds 0 to 15 for the pointer change alone) gave no difference. With `send_ready_seen` tied high in the new RTL the check gave 99,446 differences on seed 0, where the bench itself passed. Commit 2d3cee1 changes the timing at the ports, so it was checked against the bench's model only. The bench failed on it with the retire walk taken out (183 checks over seeds 0 to 3) and with the answered buffer retired as well (73 checks). It passed with the copied-and-sent test left out of the lookup. The claim keeps such a buffer from being freed in its cycle, so without the test it would be sent from staging once more instead of being read from SDRAM.

#### 9.2.4 Open points

What got worse: a lookup now takes up to 16 cycles, 16 for every packet that is read from SDRAM, and no buffer is evicted during it, so a full staging holds ingest for up to 16 more cycles. After each accepted answer the next offer waits for the retire walk, up to 33 cycles when a lookup is running, which limits the offers to about one per 20 cycles (4.5 M per second), far above the 0.48 M new packets per second that the engine takes by Section 8.6 of the Specification. The slot table is LUT RAM without ECC, as the slot flip-flops were, so an upset that makes two held buffers name one slot makes the lookup take the lower one, and the known issue in the README still names `buffer_slots`. The registered head check fields rest on the ordering argument of Section 9.2.2 and on no assertion. The release queue keeps its 38 bits in 10 distributed RAMs. Its connection, class and sequence number could move into the 448 unused words of the descriptor block RAM, which needs a write slot for every release and a decoded read before each SDRAM read, and this was not done. The full design was not synthesized, packed or routed, so the effect on router overuse is not measured, and the upset campaign (`make upset`), which covers the engine only, was not run.
