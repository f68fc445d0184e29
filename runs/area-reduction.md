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

Section 8 left the design at 80.7% of the LUT sites, and router2's lowest overuse near 31,000 wires (runs/full-pnr.md, Section 11). The fifth pass went through every unit again for wire more than for LUT sites: copies of values that are already held elsewhere, wide registers and buses that cross the device, and the asynchronous resets of data registers, which bind the flip-flops of a slice to one reset net and whose nets span the device. The following table gives each unit synthesized alone before and after, from the subsections below (LUT sites as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4).

| Unit, instances       | LUT sites before | LUT sites after | FF before | FF after | Section |
|-----------------------|-----------------:|----------------:|----------:|---------:|--------:|
| engine, 4             | 27,108           | 26,384          | 7,784     | 7,652    | 9.1     |
| port datapath, 4      | 6,558            | 6,101           | 3,936     | 3,144    | 9.2     |
| Ethernet MAC, 4       | 9,352            | 9,336           | 9,872     | 8,732    | 9.3     |
| register block, 1     | 5,255            | 5,254           | 5,590     | 5,590    | 9.4     |
| clock monitors, 1     | 500              | 454             | 298       | 302      | 9.4     |
| link receiver, 8      | 9,280            | 9,408           | 7,200     | 7,200    | 9.5     |
| packet builder, 4     | 2,084            | 2,044           | 812       | 816      | 9.5     |
| SDRAM controller, 2   | 5,240            | 5,190           | 3,896     | 3,560    | 9.6     |

The link receiver's LUT4 figures lie within the spread of yosys between runs (Section 9.5). The twenty stream FIFOs kept their size, and 1,846 of their flip-flops left the side resets (Section 9.7). The full design of commit 7e5ccef, which holds every change of this pass, packs into 65,797 TRELLIS_COMB (78.7%) and 38,401 flip-flops, against 66,912 and 40,001 at commit 5c3e173 (runs/synthesis-pack.md). The largest effect is not in LUT sites. In the register block the configuration state lost its asynchronous reset, the block's nets fell from 97,845 to 43,775 tiles of wire, and router2's lowest overuse on one seed fell from 31,951 to 21,382 wires (Section 9.4). runs/full-pnr.md, Section 12 gives the full design placed and routed after the pass.

### 9.1 Admission engine

#### 9.1.1 Cause and fix

Each of the twelve engine copies voted 238 state bits, 9 fetch-address bits and 26 register-file write bits from all three copies, so every copy sent 273 nets to the other two regions. Part of the voted state did not need a vote, and the shared logic selected the held read word through a voted select. Three changes took these out without a change at the engine's ports (commits 911484d, 2503142 and ff812c9).

Commit 911484d keeps the read, sweep and write delay lines (`read_pipe`, `sweep_pipe` and `wrote`, 9 bits) per copy. Rule 2 of Section 6.1 of the Specification asks a vote only of feedback registers, and none of these is one. The following table gives the reason for each bit.

| Register         | Bits | Loaded from                                                    | Read by                                                                  |
|------------------|-----:|----------------------------------------------------------------|--------------------------------------------------------------------------|
| `read_pipe[0]`   | 1    | execute phase (voted) and the read code of the control word    | `read_pipe[1]` only                                                      |
| `read_pipe[1]`   | 1    | `read_pipe[0]`                                                 | enable of the decoded word `word`, which is not voted either             |
| `sweep_pipe[0]`  | 1    | `sweep_issue`, formed from voted phase, `ready`, `sweep_held`, queue pointers and the control word | `sweep_pipe[1]`, the sweep slot                                          |
| `sweep_pipe[2:1]`| 2    | the stage before                                               | enable of `swept`, `fix_ready`, `finding_ready`, the sweep slot          |
| `sweep_pipe[3]`  | 1    | `sweep_pipe[2]`                                                | `sweep_fix` and `sweep_finding`, which reach only voted state, the copy's write request and its finding queue |
| `wrote[2:0]`     | 3    | `sequencer_write`, formed from the voted phase and the control word, then the stage before | `sweep_fix` only                                                         |

None of the nine depends on its own value, and every loop through them (for example `sweep_pipe[3]` to `attn_wr` to `sweep_issue` to `sweep_pipe[0]`) closes through a voted state register. A flip in one of them acts like a flip of the copy's decoded word, its sweep registers or its finding queue entry, which were already unvoted per-copy registers, so it is outvoted at every voted output and state bit.

Commit 2503142 takes the program counter out of the voted state. The step address `pc` was kept beside `pc_step`, which is always `pc + 1`, and was read only by a hold step that stays. Such a step now takes `pc_step - 1` into its registered fall successor, and `pc_step` into its registered step successor. The stay side of a hold step is never fetched ahead (`expect_jump` is set for every hold), so the decrement feeds only the fall register and not the store address. This is the opposite of the change of Section 7.1.4, which kept `pc` and formed `pc + 1` on the way to the store, and was slower on both seeds tried.

Commit ff812c9 forms the held read word as the OR of the connection table, tracker and free-slot queue outputs. At most one of the three is read in a cycle, because the table and free reads are sequencer reads of different codes and the sweep reads only when the sequencer reads nothing. `ram_sdp` takes a parameter `ZERO_IDLE` that clears the read data in a cycle without a read, and yosys maps it onto the synchronous output reset of the DP16KD (`RESETMODE` SYNC, `RSTB` from the voted read enable), so it costs no LUT. The read select and its two state bits (`read_free`, `read_last`) go. Sections 3.4 and 6.1 of the Specification give the three changes.

#### 9.1.2 Result

`transport_engine` was synthesized alone with the commands of `flow/synth.sh` (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread, copies kept as hierarchy) on exports of commit 5c3e173 and of each commit. The following table gives the result, with LUT sites counted as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4. Every copy keeps 37 CCU2C, 24 DPR16X4 and 2 DP16KD, and every engine 30 DP16KD.

| Commit  | Change                      | Copy LUT4 | Copy sites | Copy FF | Shared LUT4 | Shared FF | Engine sites | Engine FF | Voted state bits |
|---------|-----------------------------|----------:|-----------:|--------:|------------:|----------:|-------------:|----------:|-----------------:|
| 5c3e173 | before                      | 1,889     | 2,107      | 624     | 456         | 74        | 6,777        | 1,946     | 238              |
| 911484d | delay lines per copy        | 1,870     | 2,088      | 624     | 458         | 74        | 6,722        | 1,946     | 229              |
| 2503142 | no program counter          | 1,859     | 2,077      | 615     | 451         | 74        | 6,682        | 1,919     | 220              |
| ff812c9 | held word as an OR          | 1,859     | 2,077      | 613     | 365         | 74        | 6,596        | 1,913     | 218              |

Over the four engines the LUT sites fall from 27,108 to 26,384 (-724, 2.7%) and the flip-flops from 7,784 to 7,652 (-132). The copies give 360 of the sites and the shared logic 364. The nets between the copies were counted in the synthesized engine (a script on the yosys JSON in the build folder, not in the repository). The following table gives them per engine.

| Nets of one engine                                  | 5c3e173 | ff812c9 |
|-----------------------------------------------------|--------:|--------:|
| copy outputs that leave their copy                  | 1,152   | 1,092   |
| of these, nets that reach another copy              | 819     | 759     |
| sink pins outside the driving copy                  | 2,157   | 2,034   |

Scaled by the 61,000 tiles that the voted state of the four engines took in the placed full design (238 bits), the 18 bits that the copies read are worth about 4,600 tiles of the 725,000 (`read_free` and `read_last` reached only the shared logic). This is an estimate, because the full design was not placed or routed with these commits.

The full design was synthesized by `make synth` and packed by `flow/pack.sh` on the tree of ff812c9 and on an export of 5c3e173. The following table gives the packed figures of nextpnr-ecp5.

| Resource      | 5c3e173 | ff812c9 | Change |
|---------------|--------:|--------:|-------:|
| TRELLIS_COMB  | 66,912  | 66,191  | -721   |
| LUT4 at synthesis | 62,951 | 62,230 | -721 |
| TRELLIS_FF    | 40,001  | 39,869  | -132   |
| DP16KD        | 200     | 200     | 0      |

The packed design falls from 80.0% to 79.1% of the device's LUT sites. `flow/check_tmr.py` in `make synth` found three equal copies of 2,535 cells in each of the four engines (2,576 before) and rejected the netlist with two copies merged.

The engine was placed and routed out of context by `flow/ooc_unit.sh transport_engine "core_clk=120" rtl/common/files.f rtl/transport/files.f` with seeds 1 to 4, two seeds at a time, on exports of 5c3e173 and ff812c9. The following table gives the post-route maximum frequency of `core_clk` in MHz.

| RTL     | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Lowest | Spread |
|---------|-------:|-------:|-------:|-------:|-------:|-------:|
| 5c3e173 | 105.98 | 105.91 | 104.25 | 101.65 | 101.65 | 4.33   |
| ff812c9 | 106.27 | 106.00 | 105.66 | 104.69 | 104.69 | 1.58   |

The lowest seed rose by 3.04 MHz. Before, every worst path ran from an operand, adder or state register of a copy to a voted state register. After, seeds 1, 3 and 4 end the same way, and seed 2 runs from a state register of copy b through the phase decode, the sweep issue and the read voter to the new output reset of the tracker RAM, which has a setup of 0.45 ns:

    Info:   clk-to-q  0.40  0.40 Source copy_b.state_out_TRELLIS_FF_Q_147.Q
    Info:      logic  0.18  4.94 Source copy_b.sweep_issue_LUT4_Z.F
    Info:      logic  0.18  7.40 Source tracker_rd[2]_LUT4_D.F
    Info:      setup  0.45  9.43 Source tracker_table.memory.0.10.RSTB

The placer's wire length at the end of placement (`wirelen` in the nextpnr log) was 40,603, 41,888, 39,351 and 39,651 before and 42,242, 39,292, 38,704 and 39,787 after, within the spread of the seeds. Out of context the copies are not held in their regions, so this figure does not show the wire between regions.

#### 9.1.3 Tests

The following table gives the tests run on the RTL of commit ff812c9. The later commits abeadcd, f7be4b2 and b81c3a3 change only the Specification. Of the intermediate commits, 911484d also passed both unit benches under Icarus (34 and 131 passed), and 2503142 was checked by the side-by-side bench below only.

| Test                                                           | Result                               |
|----------------------------------------------------------------|--------------------------------------|
| `tests/run_unit.sh transport_engine icarus`                    | 34 passed, 0 failed                  |
| `tests/run_unit.sh transport_engine verilator`                 | 34 passed, 0 failed                  |
| `tests/run_unit.sh transport_engine_spec icarus`               | 131 passed, 0 failed                 |
| `tests/run_unit.sh transport_engine_spec verilator`            | 131 passed, 0 failed                 |
| `tests/upset/run_campaign.sh verilator` (JOBS=2)               | 37 passed, 0 failed                  |
| the campaign's simulator with only the 9 delay-line bits listed, one copy | 6 runs, 560 flips, all masked |
| the same, each flip into all three copies (control)            | 2 runs, unmasked as required         |
| `make top` (`tests/top/run_top.sh short`), RTL engine          | 52 passed, 0 failed                  |
| `make top`, engine model                                       | 52 passed, 0 failed                  |
| `flow/lint.sh`                                                 | PASS                                 |
| `python3 -m pytest -q model/tests tests/flow`                  | 154 passed                           |
| `tests/top/run_top.sh retransmit`                              | 35 passed, 0 failed                  |
| `tests/top/run_top.sh stall`                                   | 43 passed, 0 failed                  |
| `tests/top/run_top.sh dr01`                                    | 43 passed, 0 failed                  |
| `tests/top/run_top.sh rate`                                    | 44 passed, 0 failed, 79.0 to 79.1 of 79.3 MB/s per port |
| `make fourstate` (`tests/release/fourstate.sh`)                | 13 passed, 0 failed                  |
| `make synth` with `flow/check_tmr.py`, `flow/pack.sh`          | PASS, PASS                           |
| `make netlist-smoke` (netlist of the full design, Verilator)   | 34 passed, 0 failed                  |

The upset campaign draws its flips over all 38,572 storage bits of a copy, most of them in the control store, so it would hit one of the nine new unvoted bits about once in 4,300 flips, and its 240 flips most likely hit none. The targeted runs above therefore used the campaign's Verilator build with a flip-flop list of only `read_pipe`, `sweep_pipe` and `wrote`, 40 or 200 flips per run into copies a, b and c, compared with the clean trace by `tests/upset/compare.py`.

Old and new RTL were run side by side in a scratch bench outside the repository. Both engines took the same random stimulus: new packets and control records on ten connections and on random ones (with bad parity now and then), open, configure and close commands, done reports of released slots and of random slots, SDRAM read errors, port-down periods, configuration changes, release and probe backpressure, core resets in mid-traffic, and single and double bit flips in the tracker, the connection table and the free-slot queue, written into both engines at once. Every output, the words included, was compared in every cycle. The following table gives the runs.

| New RTL               | Seeds and cycles                         | RAM flips per run | Differences |
|-----------------------|------------------------------------------|------------------:|------------:|
| 911484d               | 1 (60,000), 2 and 3 (150,000)            | 4 to 8            | 0           |
| 2503142               | 1 and 2 (150,000)                        | 4 and 9           | 0           |
| ff812c9               | 1 and 2 (150,000)                        | 4 and 9           | 0           |
| ff812c9               | 3 and 4 (150,000), flips 28 times as often | 197 and 211     | 0           |
| ff812c9               | 5 and 6 (150,000), flips 7 times as often | 54 and 44        | 0           |
| netlist of ff812c9    | 1 (60,000), no RAM flips                 | 0                 | 0, and 3,001 cycles that differ only where the old RTL shows unknown bits |

The netlist run used the synthesized engine of 9.1.2, written out by yosys with the ECP5 cell models and `sim/models/netlist/DP16KD.v`, which checks the mapping of `ZERO_IDLE` onto the block RAM reset. The comparison was seen to fail on planted faults in copies of the new RTL. A hold step that stays at `pc_step` instead of `pc_step - 1` gave 47,891 differences on seed 1, the sweep slot counted without `sweep_pipe[1]` 47,243, the free-slot queue without `ZERO_IDLE` 200,059 (its unread output is unknown in simulation and spoils the OR), and a free word without its check bit 0 gave 78 (ECC strobes of corrected pops). The write check `wrote == 3'd0` narrowed to `wrote[1:0] == 2'd0` was not caught in 60,000 cycles of seed 1, with 4 and with 405 RAM flips, nor by the two unit benches (34 and 131 passed). This fault is equivalent: a write-back in execute cycle t follows a sweep read in execute cycle t - 4, and two execute cycles four apart have operand cycles at t - 3 and t - 1, in which the sequencer writes the tracker only during the rebuild, before the sweep starts. Only `wrote[1]` can be set when it is tested.

#### 9.1.4 Open points

What got worse: the nine delay-line bits are no longer repaired by a vote in the next cycle. A flip there now leaves the same lasting trace as a flip of the copy's decoded word or finding queue entry, which is outvoted but stays until rewritten, so a second flip in another copy's same entry would not be masked, as for the register file and queues before. The read enable of the tracker now drives the reset input of its block RAMs, which adds 0.45 ns of setup on a path that was the worst one on seed 2. The read ports of the 24 engine block RAMs now have their clock enable tied high and read in every cycle, with the output reset taking the place of the enable, so they draw more power, which was not estimated. The held read word carries zero in cycles after no read instead of the last word read, which no copy loads.

Not run or open: the full design was not placed or routed, so the effect on router2's overuse is not measured. The long case full, line coverage and the planted-fault runner were not run. The upset campaign ran under Verilator only. The side-by-side bench is not part of the repository. The write delay line `wrote` keeps three bits of which only the middle one can be set when `sweep_fix` tests it (Section 9.1.3), so two flip-flops per copy could go, which was not made. The measured and not made changes are listed below.

- Clearing only the 5-bit strobe code of the control word at reset, and not its other 66 bits, which are read only in operand and execute cycles, takes 66 flip-flops per copy off the copy's reset net. It was measured in `gen_microcode.py` and gave 1,878 LUT4 per copy instead of 1,859, so it was not made.
- The control word of each copy is held in 71 flip-flops after the control-store RAM. The DP16KD output register (`REGMODE` OUTREG with its clock enable) could hold it and save 852 flip-flops over the twelve copies, but yosys does not map an output register, so the store would have to be instantiated with its contents as parameters, and its clock-to-out would lie on the critical path. It was not tried.
- The command of a connection reaches each copy as 72 parallel bits (`cmd_data_tmr`, about 11,000 tiles in the placed design), while the microcode reads it in 16-bit lanes at separate steps. A lane-serial command port would take out about three quarters of these nets, but it changes the register block as well and was not made.
- Of the remaining 218 voted bits, each is a feedback register (counters, pointers, held event fields, flags and the step and return addresses). Merging the event kind and control type (4 bits into 3) and voting the 3-bit write mode in place of four decoded write strobes would each save one bit and were not made.
- The probe stamp (8 bits) is held both in the voted connection flags and in lane 3 of record word 3 in the register file. Testing and setting it in the register file would take 8 voted bits out, but the record store, the open command and the probe step would each need a byte write of lane 3, which adds a write mode and steps to the program, and it was not made.
- Reserved flag bit 8 of the connection record is carried in the voted flags although it is always zero. Holding it at zero would save one bit, but after a double error in record word 3 it could change an output word outside its valid cycle, so it was left.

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

### 9.3 Ethernet MAC

#### 9.3.1 Cause and fix

The placed full design gave the configuration path into the MAC the largest wire block outside the engines: `config_sync.held` 15,344 tiles of half-perimeter wire length over the four MACs, `tx_config` 8,300 and `rx_config` 4,991. Each MAC held the 192-bit port configuration once in `core` (`held`), once more in `eth_tx` for the transmitter (`tx_config`) and its 96 receive bits once more in `eth_rx` (`rx_config`). The receiver also captured the destination MAC, the IPv4 or ARP target and the UDP port of every frame in 96 flip-flops and compared them with `rx_config` at the end of the frame. Most data registers of the transmitter and the receiver took their domain's asynchronous reset although they are loaded before they are read.

Commit 1a22bf6 removes `tx_config`. The transmitter reads `held` in place while its request is open, which is its window. `held` is reloaded only after both links have acknowledged the last offer, and the acknowledge reaches the load through two `core` synchronizer flip-flops, so the copy cannot change while the window is open and changes at least two `core` cycles after a release. The transmitter holds the acknowledge from the frame start through the last header byte and releases it there and in an idle cycle with no frame to start. A `core` or `eth_tx` reset closes the window at once through the link reset, and a frame whose preamble or header sees the window closed is poisoned. Commit d311379 also releases the window in the payload before its last word. The window is then held only from the last payload word through the gap and the next header, which keeps back-to-back frames at their old timing, and an upset of `held` or `rx_config` lasts until the next load, about 10 `eth_tx` cycles in a payload and at most about 90 cycles around a header, where with 1a22bf6 alone it could last a whole frame.

The port timing changes in one place. A frame that finds the transmitter idle waits for the next offer, at most 10 `eth_tx` cycles with `core` at 90 MHz (68 ns: four `core` cycles for the acknowledge, the metastable one included, and three `eth_tx` cycles for the request). The last release of a frame comes at least 16 cycles before the next frame can start. An ARP reply whose header is cut by a `core` reset now leaves poisoned and is not sent again, where it went out whole before. Sections 3.3 and 5.4 of the Specification give the window, the argument, the wait and the repair time (commits 1a22bf6, 44d4fe2 and d311379).

Commit f9f5598 compares the destination MAC (bytes 0 to 5), the IPv4 target (30 to 33), the ARP target (38 to 41) and the UDP port (36 and 37) byte by byte with `rx_config` as they arrive, into four mismatch flags that are cleared outside a frame. The three capture registers and the three end-of-frame comparators leave. `rx_config` keeps its value through a reset of `eth_rx`, so a frame that starts before the copy is offered again is compared with the right address, as before.

Commit e7d9c07 takes the reset off registers that are loaded before they are read: the transmitter's payload word, byte count, last flag, byte lane and payload length, which move into a process of their own, and the receiver's input byte, held record word, record count and record lane.

#### 9.3.2 Result

The MAC was synthesized alone with the commands of `flow/synth.sh` (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, `YOSYS_MAX_THREADS=1`, `PORT` 0, flattened), on exports of commit 5c3e173 and of each RTL commit. `PORT` selects nothing in the RTL, so the four instances are four times one. The following table gives one instance. LUT sites are LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

| Measure         | 5c3e173 | 1a22bf6 | f9f5598 | e7d9c07 | d311379 | Change, one | Change, four |
|-----------------|--------:|--------:|--------:|--------:|--------:|------------:|-------------:|
| LUT4            | 2,286   | 2,278   | 2,274   | 2,252   | 2,282   | -4          | -16          |
| CCU2C           | 26      | 26      | 26      | 26      | 26      | 0           | 0            |
| TRELLIS_DPR16X4 | 0       | 0       | 0       | 0       | 0       | 0           | 0            |
| LUT sites       | 2,338   | 2,330   | 2,326   | 2,304   | 2,334   | -4          | -16          |
| TRELLIS_FF      | 2,468   | 2,274   | 2,183   | 2,183   | 2,183   | -285        | -1,140       |
| DP16KD          | 4       | 4       | 4       | 4       | 4       | 0           | 0            |

With every module whose name contains `eth_mac` kept as hierarchy, as `flow/area_by_unit.sh` keeps it, one MAC went from 2,370 to 2,359 LUT sites and from 2,469 to 2,184 flip-flops. The LUT figures move by up to 30 LUT4 between runs for changes of one or two LUTs (d311379 adds one term to the release and gave +30 flat and +4 kept), so the change in LUT sites is within the spread of synthesis. The gain of this pass is in flip-flops and nets.

The following table gives the nets that carry the configuration and the resets in the flattened netlist of one MAC (sinks counted on cell inputs).

| Net group                    | 5c3e173   | d311379   |
|------------------------------|----------:|----------:|
| `held`, 192 bits             | 288 sinks | 288 sinks |
| `tx_config`, 192 bits        | 192 sinks | removed   |
| `rx_config`, 96 bits         | 141 sinks | 96 sinks  |
| flip-flops on `eth_tx_rst`   | 137       | 54        |
| flip-flops on `eth_rx_rst`   | 93        | 30        |

The 192 nets from `held` into `tx_config` and the 192 nets from `tx_config` into the header select became 192 nets from `held` into the header select, so per MAC 192 nets and 192 flip-flops leave the crossing. The long leg from the configuration registers into `held` did not change.

The full design was synthesized by `flow/synth.sh` and packed by `flow/pack.sh` on exports of 5c3e173 and d311379 (7 minutes 16 s and 7 minutes 25 s of synthesis on one thread, `flow/check_tmr.py` passed on both). The following table gives the result.

| Measure                 | 5c3e173 | d311379 | Change |
|-------------------------|--------:|--------:|-------:|
| LUT sites, synthesis    | 66,525  | 66,445  | -80    |
| TRELLIS_FF, synthesis   | 40,001  | 38,861  | -1,140 |
| TRELLIS_COMB, pack      | 66,912  | 66,832  | -80    |
| TRELLIS_COMB, pack, %   | 80      | 79      |        |
| DP16KD, pack            | 200     | 200     | 0      |

Both netlists were also placed without routing by the placement step of `flow/pnr.sh` (static placer, pre-place script and LPF of the flow, `--no-route`), seeds 2 and 4, which legalised in about 9 minutes each. The half-perimeter wire length was taken from the placed netlist by a scratch script outside the repository, over every net of 2 to 500 placed pins, in tiles, with each net named by its shortest name. The following table gives the total, the nets of the four MACs and the groups of the task's list.

| Nets                        | 5c3e173, seed 2 | d311379, seed 2 | 5c3e173, seed 4 | d311379, seed 4 |
|-----------------------------|----------------:|----------------:|----------------:|----------------:|
| all                         | 724,603         | 711,763         | 722,471         | 718,262         |
| the four MACs               | 108,341         | 90,674          | 107,493         | 91,815          |
| `held`, 768 nets            | 14,072          | 8,983           | 14,068          | 9,114           |
| `tx_config`, 768 nets       | 8,483           | removed         | 8,692           | removed         |
| `rx_config`, 384 nets       | 5,068           | 4,762           | 5,119           | 5,171           |
| ARP sender fields, 320 nets | 3,976           | 4,623           | 3,627           | 4,196           |
| `rx_fifo.memory_word`       | 5,260           | 5,831           | 4,797           | 6,104           |

The MAC nets lost 15,678 and 17,667 tiles, of which `tx_config` and `held` account for 13,572 and 13,646. The total fell by 12,840 and 4,209 tiles, so the rest of the design moved by several thousand tiles with placement. nextpnr's own wire length at the end of placement went from 725,727 to 712,770 (seed 2) and from 723,571 to 719,237 (seed 4). The placements were not routed, so the effect on the router's overuse is not known.

`flow/ooc_unit.sh eth_mac` was not run, because the MAC's IDDRX1F and ODDRX1F need placed pads (Unit Timing with the Current Common Library, Section 1). The MAC was placed and routed in its harness by `SEEDS="1 2" tests/unit/eth_mac/harness_timing.sh` and `SEEDS="3 4"` (nextpnr-ecp5 0.11.1, in context with the harness LPF), as in Section 8.1, on the same exports. Its targets are the one-third margins, 167 MHz for `eth_tx_clk` and `rgmii_rxc` and 120 MHz for `core_clk`. The following table gives the post-route maximum frequencies in MHz.

| Clock      | Seed | 5c3e173 | 1a22bf6 | f9f5598 | e7d9c07 | d311379 |
|------------|-----:|--------:|--------:|--------:|--------:|--------:|
| eth_tx_clk | 1    | 142.51  | 135.17  | 128.19  | 134.55  | 144.78  |
| eth_tx_clk | 2    | 136.74  | 131.27  | 144.76  | 143.04  | 138.18  |
| eth_tx_clk | 3    | 132.22  | 139.49  | 134.66  | 141.76  | 138.37  |
| eth_tx_clk | 4    | 147.06  | 141.96  | 138.85  | 140.85  | 140.33  |
| rgmii_rxc  | 1    | 163.45  | 140.39  | 142.27  | 156.69  | 148.92  |
| rgmii_rxc  | 2    | 157.83  | 153.80  | 150.31  | 151.98  | 150.85  |
| rgmii_rxc  | 3    | 155.47  | 151.58  | 146.86  | 148.41  | 155.64  |
| rgmii_rxc  | 4    | 158.98  | 151.61  | 143.33  | 150.08  | 151.52  |
| core_clk   | 1    | 140.41  | 146.56  | 148.10  | 144.55  | 152.32  |
| core_clk   | 2    | 150.63  | 145.52  | 151.47  | 147.67  | 149.28  |
| core_clk   | 3    | 147.65  | 150.51  | 156.91  | 144.07  | 148.57  |
| core_clk   | 4    | 141.90  | 151.38  | 149.63  | 149.61  | 156.89  |

On d311379 the lowest seed of `eth_tx_clk` rose from 132.22 to 138.18 MHz and that of `core_clk` from 140.41 to 148.57 MHz. The lowest seed of `rgmii_rxc` fell from 155.47 to 148.92 MHz, 6.55 MHz against a spread of 7.98 MHz over the four seeds of 5c3e173, and its mean fell from 158.93 to 151.73 MHz. The intermediate commits 1a22bf6 and f9f5598 fell further (140.39 and 142.27 MHz), below that spread. The worst `rgmii_rxc` paths of d311379 in seeds 1, 3 and 4 are unchanged RTL, from `rx_byte` into the clock enable of `arp_bad` and in the record FIFO's write pointer and frame start registers. In seed 2 the new compare is the worst path, from the position register through the local byte select into the clock enable of a mismatch flag (6.63 ns, 1.84 ns of logic). e7d9c07 seed 2 had the same path:

    Info:   clk-to-q  0.40  0.40 Source mac.receiver.position_TRELLIS_FF_Q_33.Q
    Info:      setup  0.00  6.58 Source mac.receiver.mac_differs_TRELLIS_FF_Q.CE
    Info: 1.84 ns logic, 4.74 ns routing

Selecting the local byte one cycle ahead was built and measured and not taken (Section 9.3.4).

`flow/check_crossings.py` was run on the routed report of every seed. The worst `core_clk` to `eth_tx_clk` crossing was 5.05 to 5.87 ns on 5c3e173, all below the 5.99 ns of the harness target, and 4.96 to 6.22 ns on d311379, where seeds 2 and 4 exceed it (6.05 and 6.22 ns). e7d9c07 and 1a22bf6 also failed in two seeds each. In every failing seed the path is the transmit FIFO's commit handshake, from `tx_fifo.commit_register` through the vote into `tx_fifo.committed_register`, whose RTL did not change:

    Info:   clk-to-q  0.40  0.40 Source mac.tx_fifo.commit_register.register_c.q_TRELLIS_FF_Q_11.Q
    Info:      setup  0.00  6.60 Source mac.tx_fifo.committed_register.register_b.q_TRELLIS_FF_Q_5.M
    Info: 1.84 ns logic, 4.76 ns routing

The new crossing from `held` into the header byte was the worst path of the pair in seed 3 of d311379 only, at 4.97 ns (`config_sync.held` bit 154 into a transmitter flip-flop). In the other seeds its delay is not reported. Every crossing stays below the 8.0 ns of the real transmit clock.

#### 9.3.3 Tests

The following table gives the tests run on the RTL of commit d311379. The top-level cases and the four-state run ran in clean `git archive` exports of the commit.

| Test                                          | Result                                  |
|-----------------------------------------------|-----------------------------------------|
| `tests/run_unit.sh eth_mac icarus`            | 127 passed, 0 failed                    |
| `tests/run_unit.sh eth_mac verilator`         | 127 passed, 0 failed                    |
| `flow/lint.sh`                                | PASS                                    |
| `python3 -m pytest -q model/tests tests/flow` | 154 passed                              |
| `make top`, RTL engine                        | 52 passed, 0 failed                     |
| `make top`, engine model                      | 52 passed, 0 failed                     |
| `tests/top/run_top.sh rate`                   | 44 passed, 0 failed, 79.0 to 79.1 MB/s  |
| `make fourstate`                              | 13 passed, 0 failed                     |
| `tests/top/run_top.sh retransmit`             | 35 passed, 0 failed                     |
| `tests/top/run_top.sh stall`                  | 43 passed, 0 failed                     |

Commit 5fcb9a9 changes two RTL comments only, after which the unit bench under Icarus and Verilator (127 passed each) and lint gave the same results. The rate case delivered 79.0, 79.0, 79.1 and 79.0 MB/s on ports 0 to 3 of the 79.3 MB/s offered, every frame once and in order, in 795 s of wall time. On e7d9c07 the rate case gave the same figures (44 passed), `make top` passed both runs with 52 checks and `make fourstate` passed 13 checks with no unknown output.

The MAC bench gained four checks. A monitor counts every load of `held` in a cycle in which the transmit window is open, and every frame whose preamble or header was read with the window closed and that reaches its FCS unpoisoned, and the bench ends with a check that both counts are zero. A case sends an ARP request and asserts a 10-cycle `core` reset in the eighth header byte of the reply, which must reach the peer with a bad FCS. A frame that finds the transmitter idle must wait at most 10 `eth_tx` cycles for the window (6 seen), and `held` must be reloaded during payloads. In scratch copies outside the repository, a copy without the poison on a closed window failed the first two checks, a copy whose load does not wait for the transmit acknowledge failed the window check and the FCS checks of the UDP and ARP frames, a six-stage acknowledge synchronizer gave an 11-cycle wait and failed the wait check, and the RTL of e7d9c07 failed the reload check.

The MAC of each RTL commit was also run against its predecessor in a scratch bench outside the repository, both designs on one RGMII receive stream from the behavioural PHY, each with its own transmit driver on its own ready, and a random `ctrl_ready` that stalls a quarter of the cycles. The receive stream is 400 frames of twelve kinds: CONTROL frames of 1 to 12 records with malformed records, frames with one bit flipped in the destination MAC, the IPv4 target or the UDP port, frames with a bad FCS, broadcast CONTROL frames, CONTROL frames with a changed byte 38 to 41, and ARP requests for the local address, for a neighbouring address, to the local MAC and to a foreign MAC. The transmit stream is 300 frames of 1 to 1,048 bytes with poison and idle gaps. In the strict mode `tx_ready`, `ctrl_valid`, the record fields while valid and the event outputs were compared in every `core` cycle, and TX_CTL and TXD at both edges of `eth_tx_clk`.

| Pair                      | Mode                     | Seeds                      | Result                         | Planted difference                               |
|---------------------------|--------------------------|----------------------------|--------------------------------|--------------------------------------------------|
| f9f5598 against 1a22bf6   | strict                   | 1 to 4, 5 and 6 with resets | no difference                  | ARP target compare without byte 41: differences  |
| e7d9c07 against f9f5598   | strict                   | 1 to 3, 4 to 6 with resets  | no difference                  | record count skips a decrement: differences      |
| d311379 against e7d9c07   | strict                   | 1 to 3, 4 and 5 with resets | no difference                  |                                                  |
| 1a22bf6 against 5c3e173   | frames, records, totals  | 1 to 4                     | equal, starts -1 to +6 cycles     | local UDP port from the far-end port: 289 frames differ |
| d311379 against 5c3e173   | frames, records, totals  | 1 to 4                     | equal, starts -1 to +6 cycles     |                                                  |

Each run carried about 350 transmitted frames, 64 ARP replies at most and 435 to 568 records. Because 1a22bf6 changes the start of a frame, the frames were compared one by one by a signature of their bytes. In seeds 1 to 4 (353, 354, 317 and 352 frames) every frame was equal and in the same order, and so were the record streams and the totals of every MAC event. 261 to 321 frames per run started later than before, and in seed 4 26 frames started one cycle earlier, which was not traced. Resets were not used in the frame comparison, because the two designs cut different frames.

#### 9.3.4 Open points

What got worse: a frame that finds the transmitter idle waits up to 10 `eth_tx` cycles for the window (6 seen in the bench). A receive clock that stops now holds back the transmitter of its port after its current frame, until the clock monitor resets that receiver, at most 10 us later, where before it held back only a change of the configuration. An ARP reply cut by a `core` reset is lost, and the far end must ask again. Around each header an upset of `held` or `rx_config` can last up to about 90 cycles, against about 20 before. The lowest `rgmii_rxc` seed of the harness fell by 6.55 MHz, within the spread, and the worst `core_clk` to `eth_tx_clk` crossing of the harness now exceeds the 5.99 ns of its margin target in two of four seeds, on the transmit FIFO's commit handshake, whose RTL did not change. In the two placements the nets of the ARP sender fields grew by 569 to 647 tiles and `rx_fifo.memory_word` by 571 to 1,307 tiles, unchanged logic that moved with the rest. The receiver compares address bytes at their arrival, so a frame that arrives before the first offer after power-up is compared with the unloaded copy and dropped, where it could pass before if the offer came before its end. A change of the configuration during a frame can mix the old and the new address in either design. The window flags (`tx_request`, `tx_acknowledge` and its synchronizers) are single flip-flops as before, and an upset that opens the window while `held` is reloaded can send one header with a mixed address and a good FCS, as an upset of the old `tx_valid` could.

Measured and not taken: selecting the receiver's local byte one cycle ahead from the next position registered the select (8 flip-flops) and cost 23 LUT4, and `rgmii_rxc` gave 149.32, 148.68, 145.58 and 163.93 MHz in seeds 1 to 4, its lowest seed 2.83 MHz below e7d9c07, because the worst paths stay in the record FIFO. Keeping only bits 9:3 of the three length fields and checking the other bits as they arrive saved 26 flip-flops and gave 278 against 282 LUT4 for the receiver alone, but +22 LUT4 for the flat MAC, so it was left out. Not built: reading the payload bytes from the transmit FIFO's output register instead of the 64-bit `word` register would save 64 flip-flops, but it leaves one cycle instead of eight for the FIFO to present the next word, and a scrub read in the read pipeline could then starve a frame. A receive copy of the configuration in distributed RAM, loaded a byte at a time, would trade 96 flip-flops for about 45 LUT sites of RAM, address and select. The record FIFO's two EBRs hold 52-bit words at 256 of their 512 addresses, and one EBR would hold the 256 records as two 26-bit halves, which saves one EBR per MAC and half of `memory_word`, but it rebuilds the triplicated pointers, the read pipeline and the scrub of the record FIFO and was left for a later pass.

Not run: the routing of the full design, so the effect on router overuse is unmeasured, the netlist smoke test, `flow/mutation.sh`, the upset campaign (which covers the engine only) and the long top-level cases dr01 and full. No upset was injected into the new window or compare logic.

### 9.4 Register block

#### 9.4.1 Cause and fix

In the placed full design the configuration block took about 95,000 tiles of half-perimeter wire (97,845 by the measure of 9.4.2), most of it in the state of the three configuration copies and in the shared next state that goes back to them. Every one of the 3 x 1,318 state flip-flops took the asynchronous reset of its copy (`core_rst_tmr[c]`, 1,349 loads per copy inside `config_copy`). A slice has one LSR input for its flip-flops, so a copy's state could share slices only with flip-flops on the same copy reset. This is the likely cause, not verified, of the spread of the three copies of a bit and of the next-state LUT that feeds them.

Commit 2208468 takes the reset off the state flip-flops. The voted core reset takes the spare fourth input of each voter LUT, which gives the reset value in place of the vote, so every copy loads the reset values through the shared next state at the first `core_clk` edge of a core reset. The reset synchronizers release after two edges, so that edge always comes. A reset asserted by one copy's synchronizer alone is now outvoted and changes no state, where before it reset that copy for two cycles. The per-copy command and configuration outputs to the engine copies keep their old values until that first edge, while the voted outputs change at once.

Out of context with reset synchronizers in front of the block (a scratch wrapper, see 9.4.2) and with the link compare below, commit 2208468 put the reset on a new path through the voter into the completed-command incrementer, 6.97 ns with seven LUT levels (143.43 MHz, seed 1):

    Info:   clk-to-q  0.40  0.40 Source sync[2].core_reset.rst_TRELLIS_FF_Q.Q
    Info:      logic  0.18  1.49 Source inner.core_rst_LUT4_Z.F
    Info:      setup  0.00  6.97 Source inner.copy[1].registers.state_TRELLIS_FF_Q_193.M

Commit dab04af therefore leaves the voter ungated for the request stage and the command status (pending, result and completed count, 46 bits per copy), which each copy clears with a synchronous reset of its own. The other 1,272 bits per copy stay without reset. The same wrapper showed that the read of a link delay, a part-select at `7 * read_link`, was synthesized to a MULT18X18D (also the one MULT18X18D in the full netlists of `flow/synth.sh` of 5c3e173 and 2208468), 9.61 ns through the multiplier into `link_sample` (104.12 MHz, seed 1 of the RTL before this pass). The unit alone as top did not infer the multiplier, so the run of the unit did not show the path. Commit 6967625 selects the delay by a compare per link.

The clock monitor counted its present windows with a binary adder and held 8-bit window and edge counters, of which the edge count could never reach its saturation value, because at most one edge is counted per `reg_clk` cycle and none in the window-end cycle. Commit 4b2276c counts the present windows in a six-bit linear feedback sequence, whose state after 49 windows is computed at elaboration, and gives the window timer and the edge counts the width of `WINDOW_CYCLES` without saturation. The lost flags, the loss and return times and the rate registers are unchanged cycle by cycle. Out of context the compare of the sequence state then lay on the worst `reg_clk` path of seed 1 (4.89 ns, four LUT levels from a copy's `seen` through its voter into `own[7]`), and the lowest of four seeds fell from 219.59 to 204.71 MHz, more than the spread of 8.25 MHz. Commit c91ff00 registers that compare one cycle ahead of the window end, which is exact because the voted count changes only at a window end, at a cost of 15 LUT4 and 15 flip-flops.

#### 9.4.2 Result

Each unit was synthesized alone with the commands of `flow/synth.sh` (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread) on exports of commit 5c3e173 and of commit c91ff00, with CLOCKS 5 for the clock monitor and GROUPS 22 for the scrubber. The following table gives the result, with LUT sites counted as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

| Unit           | LUT4 before | LUT4 after | CCU2C | DPR16X4 | Sites before | Sites after | FF before | FF after | DP16KD |
|----------------|------------:|-----------:|------:|--------:|-------------:|------------:|----------:|---------:|-------:|
| core_registers | 5,183       | 5,182      | 36    | 0       | 5,255        | 5,254       | 5,590     | 5,590    | 2      |
| clock_monitor  | 500         | 454        | 0     | 0       | 500          | 454         | 298       | 302      | 0      |
| watchdog       | 285         | 285        | 63    | 0       | 411          | 411         | 305       | 305      | 0      |
| scrubber       | 853         | 853        | 24    | 0       | 901          | 901         | 728       | 728      | 2      |

The register block keeps its size. Its gain is in the wire and in the reset loads. Inside each copy the loads of `core_rst_tmr[c]` fell from 1,349 to 77 (31 flip-flops with an asynchronous reset and the synchronous clear of the 46 stage and status bits), and the voted `core_rst` of the block went from 251 to 1,523 loads, most of them voter LUTs.

The full design was synthesized by `flow/synth.sh` and placed by the placement step of `flow/pnr.sh` (`--placer static`, seed 1, the pre-place region script, `--no-route`) on exports of commit 5c3e173 and of commit 2208468, and routed by its routing step with `flow/route_watch.py`. The third column is commit 6967625, synthesized, placed and routed the same way. The netlists have 40,001, 40,001 and 39,990 flip-flops and 66,912, 66,951 and 66,750 TRELLIS_COMB at placement, and the netlist of 6967625 holds no MULT18X18D. The following table gives nextpnr's placed wire length and the half-perimeter wire length of the block's nets in the placed netlist (a scratch script over the placed JSON, clock nets left out).

| Measure, full design, seed 1                 | 5c3e173 | 2208468 | 6967625 |
|----------------------------------------------|--------:|--------:|--------:|
| placed wire length (nextpnr, all nets)        | 745,728 | 664,176 | 657,321 |
| configuration block, all nets                 | 97,845  | 38,938  | 43,775  |
| configuration, shared next state              | 41,461  | 15,933  | 17,300  |
| configuration, copy state and other           | 41,940  | 9,154   | 11,930  |
| configuration, port samples                   | 5,729   | 5,845   | 6,075   |
| configuration, counters                       | 5,886   | 6,013   | 5,913   |
| `cmd_data_tmr`                                | 10,771  | 11,688  | 11,716  |
| voted configuration `cfg_*`                   | 7,054   | 4,571   | 4,471   |
| all other nets of the design                  | 621,587 | 600,661 | 589,371 |
| router2 lowest overused wires (iteration)     | 31,951 (7) | 21,002 (9) | 21,382 (8) |
| router2 at stop (iteration)                   | 42,570 (12) | 28,594 (14) | 27,282 (13) |

All three runs ended with `routing diverged`, so no routed timing, hold or bitstream figure exists. The run of 5c3e173 repeats the lowest overuse of about 31,000 wires at the seventh iteration of runs/full-pnr.md, Section 11. One seed was run of each netlist.

The block was placed and routed out of context by `flow/ooc_unit.sh core_registers "core_clk=120 reg_clk=67" rtl/system/files.f` with seeds 1 to 4, on exports of commit 5c3e173, of the RTL of commit 2208468 and of commit 6967625. The following table gives the post-route maximum frequencies in MHz and the placer's wire length.

| Clock or measure   | RTL     | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Lowest | Target | Real |
|--------------------|---------|-------:|-------:|-------:|-------:|-------:|-------:|-----:|
| core_clk           | 5c3e173 | 140.98 | 151.26 | 141.50 | 148.28 | 140.98 | 120    | 90   |
| core_clk           | 2208468 | 154.70 | 151.49 | 158.96 | 148.77 | 148.77 | 120    | 90   |
| core_clk           | 6967625 | 155.35 | 149.25 | 156.13 | 152.72 | 149.25 | 120    | 90   |
| reg_clk            | 5c3e173 | 211.77 | 151.45 | 183.25 | 190.01 | 151.45 | 67     | 50   |
| reg_clk            | 2208468 | 198.10 | 195.27 | 223.61 | 175.13 | 175.13 | 67     | 50   |
| reg_clk            | 6967625 | 173.61 | 203.58 | 226.60 | 183.72 | 173.61 | 67     | 50   |
| placed wire length | 5c3e173 | 46,457 | 43,786 | 42,520 | 44,535 |        |        |      |
| placed wire length | 2208468 | 17,029 | 17,611 | 16,312 | 18,265 |        |        |      |
| placed wire length | 6967625 | 19,376 | 17,362 | 17,786 | 19,432 |        |        |      |

Before, the worst core_clk paths of seeds 1, 2 and 4 ran from the counter RAM's sum register into its block RAM and that of seed 3 from a configuration copy through the voter and the next state back to a copy. After, every worst core_clk path lies in the counter RAM (its sum, read address and clear stage), whose RTL did not change, and every worst reg_clk path before and after in the source side of the register crossing. The block's own reset inputs are top-level ports out of context, so this run does not time any reset path.

The clock monitor was timed alone by `flow/ooc_unit.sh clock_monitor "reg_clk=67" rtl/system/files.f`, one seed per run. The following table gives `reg_clk` in MHz.

| RTL     | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Lowest | Target | Real |
|---------|-------:|-------:|-------:|-------:|-------:|-------:|-----:|
| 5c3e173 | 226.50 | 219.59 | 227.84 | 225.28 | 219.59 | 67     | 50   |
| 4b2276c | 204.71 | 224.87 | 213.86 | 223.16 | 204.71 | 67     | 50   |
| c91ff00 | 236.02 | 224.01 | 211.69 | 218.01 | 211.69 | 67     | 50   |

A scratch wrapper with three `reset_sync` instances in front of the block, timed the same way, covers the reset paths. The following table gives core_clk in MHz.

| RTL in the wrapper | Seed 1 | Seed 2 | Seed 3 | Worst path                                                    |
|--------------------|-------:|-------:|-------:|---------------------------------------------------------------|
| 5c3e173            | 104.12 |        |        | `read_address` through the MULT18X18D into `link_sample`       |
| 2208468            | 99.48  |        |        | the same                                                      |
| 2208468 with the link compare (not committed) | 143.43 | | | core reset through a voter into the completed-command incrementer (6.97 ns) |
| 6967625 with an asynchronous reset on the stage and status (not committed, rejected by lint for two always blocks on one vector) | 147.99 | 151.17 | 147.56 | counter RAM |
| 6967625            | 146.37 | 152.56 | 151.22 | counter RAM (seed 1), core reset through a voter and the read pair into `port_sample` (seeds 2 and 3, 6.55 and 6.61 ns) |

#### 9.4.3 Tests

The following table gives the tests run on the tree of commit c91ff00.

| Test                                                  | Result               |
|-------------------------------------------------------|----------------------|
| `tests/run_unit.sh system_config icarus`              | 41 passed, 0 failed  |
| `tests/run_unit.sh system_counters icarus`            | 12 passed, 0 failed  |
| `tests/run_unit.sh system_regbus icarus`              | 47 passed, 0 failed  |
| `tests/run_unit.sh system_clock_monitor icarus`       | 44 passed, 0 failed  |
| `tests/run_unit.sh system_watchdog icarus`            | 20 passed, 0 failed  |
| `tests/run_unit.sh system_scrubber icarus`            | 21 passed, 0 failed  |
| `make top`, RTL engine                                | 52 passed, 0 failed  |
| `make top`, engine model                              | 52 passed, 0 failed  |
| `tests/release/fourstate.sh`                          | 13 passed, 0 failed  |
| `flow/lint.sh`                                        | PASS                 |
| `python3 -m pytest -q model/tests tests/flow`         | 154 passed           |
| `make pytest`                                         | 170 passed           |

The configuration bench gained 13 checks: a reset upset in each copy's synchronizer alone changes no output and leaves the copies equal, a core reset in the middle of a write returns the voted outputs and every copy's command and configuration outputs to their reset values, and a write in the first cycles after the reset ends lands and reads back, as do the retransmit reset value and the cleared command status. With the reset values of the voter inverted in a scratch copy the bench failed 20 of 41 checks, and with no reset through the voter at all it timed out, because the state then stays unknown in simulation.

Old and new RTL were run side by side in scratch benches outside the repository. The register block bench drove both blocks with random register traffic (reads and writes over every port register, the link registers, the counters, the scrubber range and random addresses, commands with every operation), an engine stand-in that answers every command after 1 to 40 cycles with a random result, random events, link alignment and clock-loss flags in all or one copy, a flip of one state or select bit of one copy about every 64 core cycles in both blocks, and core and register resets in mid-traffic. Every output was compared on every edge of both clocks. On three seeds of 1,500 accesses each (94,040 to 104,559 compares, 16 to 18 commands, 914 to 1,012 upsets, 13 to 25 core resets) commit 2208468 showed no difference, except in the per-copy command and configuration outputs while a core reset was asserted (11 to 15 compares per seed), which is the first-edge difference of 9.4.1. On the RTL of 6967625 the same three seeds gave the same counts and again no difference outside those reset edges, and with the link delay read from the neighbouring link (index XOR 1) the bench found 630 differences on seed 1. With the maximum retry reset value planted wrong, the same bench found 38,005 differences on seed 1. The clock monitor bench ran the old and new monitors on five clocks that stop, restart and change rate at random, with reg resets and a flip of one bit of one copy's detector state every 50 cycles in both, for 5,635,512 compares (684 losses, 687 returns, 112,400 upsets) and found no difference. This was the RTL of 4b2276c. With the present state taken after 48 windows instead of 49 it found 8,050 differences, and the unit bench failed 12 of 44 checks. On the RTL of c91ff00 a second seed gave 5,206,884 compares (680 losses, 684 returns, 103,934 upsets) and no difference, and with the registered compare set one window late the bench found 7,700 differences.

#### 9.4.4 Open points

What got worse: the core reset now reaches the configuration through the voters, so a core reset takes effect in the copies only with `core_clk` running, and the reset paths from the synchronizers through the voted reset (about 1,500 loads) into the next state, the read samples and the voted outputs are timed as single-cycle paths. Out of context they reach 6.61 ns. In the full design that net is longer, and the routed full design, which does not route, gave no figure for it. The voted `core_rst` of the block is now its largest net. The clock monitor holds 4 flip-flops more than before the pass, and its lowest `reg_clk` seed fell from 219.59 to 211.69 MHz, within the spread of 8.25 MHz. During the first edge of a reset the per-copy command outputs still hold old values, while the engine copies are in reset.

Not taken: the read path with its field selects held per port and one sample register for all ports, in place of four port samples, gave 5,297 LUT sites (+42) for 55 flip-flops fewer, because the per-port decode takes 60 registers and LUTs in place of 19. Write data and field selects voted per port would cut the fan-out of the 61-load write-data nets, but each copy's crossing would then drive four voters across the device, which is more long wire, not less, and a per-port write register without three copies would be the single point of failure of Section 5. The read-path data registers (`read_data`, `counter_word`, `counter_half`, 40 flip-flops on `core_rst`) could lose their reset, which is within the spread of synthesis. The watchdog's adders (13 CCU2C per copy for the 26-bit count, 8 for the timeout compare) and the scrubber's counters were examined and not changed. A linear feedback prescaler has 1,023 states where the timeout unit is 1,024 cycles, the timeout compare must stay a magnitude compare because a timeout can be written below the count, and the scrubber's coverage counter would need its terminal state over 45,000 steps computed at elaboration.

Not run: the upset campaign (`make upset`, engine only), the long top-level cases, the planted-fault runner (none of its rows is on these files) and more than one seed of the full design. Section 1.2 of the Specification still gives the unit sizes of commit fc55f1a.

### 9.5 Link receiver, packet builder and stream FIFO

#### 9.5.1 Cause and fix

The high-fanout resets on general routing are the most congested single nets of the full design, among them `core_rst` and `link_rst`, each with several hundred overused wires (runs/full-pnr.md, Section 4). In the link receiver and the packet builder most of the flip-flops on these resets are data registers that nothing reads before a control flag that the reset clears has been set again.

Commit 27ef4bd takes the reset off 110 such flip-flops in each receiver: the eight payload lanes, the header fields, the byte register with its four byte tests and the symbol fields of the aligner. The header fields are written by their header byte before any flag that reads them is set, the byte register and its tests are read only with `class_byte`, and the symbol fields only with `symbol_valid`. Commit 943703d does the same for the tap target and the loaded tap, which are read only once `tap_known` and `tap_set` are set. Commit 6a4d65f takes the reset off the 128 held and output byte flip-flops of each packet builder and selects the incoming data word by a register of its own (`data_link`). That register follows the preferred link in IDLE and equals `link` in every other state, so the 64 select loads leave `link`, which starts the builder's critical paths.

The payload lanes of the parser and the byte lanes of the builder keep a power-up value of zero in place of the reset, because the bytes above the count of a last word are encoded or sent with that word. Without the reset and without the power-up value those parser bytes were unknown in simulation, the ECC flags of the first frames went unknown, and the receiver bench failed three checks (two frames and the ECC event count). The lint configuration waives PROCASSINIT for both files, as it already did for the other files with power-up values.

The ports of both units are unchanged cycle by cycle, except that `pkt_data` keeps its last bytes through a reset while `pkt_valid` is low, so the Specification did not change. The frame FIFO is unchanged. The changes measured on it and on the other two units and not kept are given in Section 9.5.4.

#### 9.5.2 Result

Each unit was synthesized alone with the commands of `flow/synth.sh` (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread), on exports of commit 5c3e173 and of commit 6a4d65f, with the frame FIFO's parameters set by `hierarchy -chparam`. The following table gives one instance of each type, with LUT sites counted as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4. No instance has a DPR16X4.

| Instance type, count            | LUT4 before | LUT4 after | CCU2C | Sites before | Sites after | FF before | FF after | EBR |
|---------------------------------|------------:|-----------:|------:|-------------:|------------:|----------:|---------:|----:|
| fe_link_receiver, 8             | 1,160       | 1,176      | 0     | 1,160        | 1,176       | 900       | 900      | 2   |
| packet_builder, 4               | 489         | 479        | 16    | 521          | 511         | 203       | 204      | 0   |
| link FIFO (META 20), 8          | 785         | 785        | 0     | 785          | 785         | 575       | 575      | 2   |
| MAC transmit FIFO (META 12), 4  | 795         | 795        | 0     | 795          | 795         | 559       | 559      | 2   |
| SDRAM write buffer (META 22), 2 | 775         | 775        | 0     | 775          | 775         | 579       | 579      | 2   |
| SDRAM read buffer (META 3), 2   | 800         | 800        | 0     | 800          | 800         | 541       | 541      | 2   |

The LUT4 counts of both units move within the spread of synthesis, and no LUT change is claimed. With the source files read in reverse order the receiver goes from 1,169 to 1,147 and the builder from 486 to 483, and commit 27ef4bd alone gave the receiver 1,166 LUT4 in the order of `flow/synth.sh` and 1,167 in reverse order. The builder gains one flip-flop for `data_link`.

The gain is in reset wiring. The following table gives the flip-flops of one instance whose LSR input is driven by each reset, counted in the synthesized netlist of the unit outside the triplicated registers of the link FIFO.

| Commit  | Change                                   | Receiver `link_rst` | Receiver `fe_rst` | Builder `core_rst` |
|---------|------------------------------------------|--------------------:|------------------:|-------------------:|
| 5c3e173 | before                                   | 138                 | 87                | 166                |
| 27ef4bd | parser and aligner data registers        | 39                  | 76                | 166                |
| 943703d | tap target and loaded tap                | 39                  | 62                | 166                |
| 6a4d65f | builder byte lanes, data select register | 39                  | 62                | 39                 |

Over the design, 792 sinks leave the eight `link_rst` nets, 200 leave `fe_rst` and 508 leave `core_rst`. The full design was not synthesized, packed or routed, so the effect on the router's overuse and on the wire length is not measured.

The units were placed and routed out of context by `flow/ooc_unit.sh` with the file lists of runs/unit-timing.md, Section 1: `fe_link_receiver "fe_clk=133 core_clk=120"`, `packet_builder "core_clk=120"` and `frame_fifo_async "wr_clk=167 rd_clk=167"`, seeds 1 to 4. The following table gives the post-route maximum frequencies in MHz. The frame FIFO was run before the change only, because its RTL did not change.

| Unit and clock                   | RTL     | Seeds 1 to 4                   | Lowest | Spread | Mean  |
|----------------------------------|---------|--------------------------------|-------:|-------:|------:|
| fe_link_receiver core_clk        | 5c3e173 | 136.67, 143.14, 145.10, 138.66 | 136.67 | 8.43   | 140.9 |
| fe_link_receiver core_clk        | 27ef4bd | 133.46, 134.03, 143.16, 134.26 | 133.46 | 9.70   | 136.2 |
| fe_link_receiver core_clk        | 943703d | 145.73, 142.25, 145.39, 141.82 | 141.82 | 3.91   | 143.8 |
| fe_link_receiver fe_clk          | 5c3e173 | 150.69, 144.40, 153.54, 158.65 | 144.40 | 14.25  | 151.8 |
| fe_link_receiver fe_clk          | 27ef4bd | 155.59, 146.39, 154.77, 150.83 | 146.39 | 9.20   | 151.9 |
| fe_link_receiver fe_clk          | 943703d | 156.25, 156.89, 149.97, 158.30 | 149.97 | 8.33   | 155.4 |
| packet_builder core_clk          | 5c3e173 | 154.82, 152.91, 147.34, 149.68 | 147.34 | 7.48   | 151.2 |
| packet_builder core_clk          | 6a4d65f | 160.26, 168.41, 145.86, 155.69 | 145.86 | 22.55  | 157.6 |
| frame_fifo_async wr_clk          | 5c3e173 | 159.90, 163.35, 161.00, 162.81 | 159.90 | 3.45   | 161.8 |
| frame_fifo_async rd_clk          | 5c3e173 | 147.69, 144.59, 138.48, 139.43 | 138.48 | 9.21   | 142.5 |

Every clock of the receiver and the builder meets its target on every seed. At 27ef4bd the lowest receiver `core_clk` seed fell by 3.2 MHz, within the spread of 8.43 MHz before. At 943703d both receiver clocks are above their figures before on the lowest seed and on the mean. The builder's lowest seed is 1.5 MHz below its figure before, within the spread of 7.48 MHz, and its critical path still runs from `link` through the length select and the byte total into the next state (seed 3):

    Info:   clk-to-q  0.40  0.40 Source link_TRELLIS_FF_Q.Q
    Info:    routing  0.83  1.23 Net link (61,38) -> (61,35)
    Info:      setup  0.00  6.86 Source a_frame_valid_LUT4_D_Z_LUT4_C_1_Z_LUT4_Z_1_D_LUT4_D_Z_LUT4_Z_C_TRELLIS_FF_Q.DI

The frame FIFO misses its target of 167 MHz on both clocks, as it did before this pass, and stays above the real 125 MHz.

#### 9.5.3 Tests

The following table gives the tests run on the tree of commit 6a4d65f. The receiver did not change after commit 943703d, and the rows marked so ran on that tree. Commit e005764 adds one check to the builder bench, which requires `data_link` to equal `link` in every state but IDLE. It failed, with five of the bench's own data checks, on a copy of the RTL whose select skips its update in the cycle that leaves IDLE.

| Test                                                          | Result                                        |
|---------------------------------------------------------------|-----------------------------------------------|
| `tests/run_unit.sh fe_link_receiver icarus`, 943703d          | 142 passed, 0 failed                          |
| `tests/run_unit.sh packet_builder icarus`, e005764            | 19 passed, 0 failed                           |
| `tests/run_unit.sh common_fifo icarus`                        | 5965 passed, 0 failed                         |
| `flow/lint.sh`                                                | PASS                                          |
| `python3 -m pytest -q model/tests tests/flow`                 | 154 passed                                    |
| `make top`, RTL engine (`tests/top/run_top.sh short`)         | 52 passed, 0 failed                           |
| `make top`, engine model                                      | 52 passed, 0 failed                           |
| `tests/top/run_top.sh rate`                                   | 44 passed, 0 failed, 79.0 to 79.1 of 79.3 MB/s delivered per port |
| `tests/release/fourstate.sh`                                  | 13 passed, 0 failed                           |
| `tests/top/run_top.sh stall`                                  | 43 passed, 0 failed                           |
| `make top`, both engines, 943703d                             | 52 and 52 passed, 0 failed                    |
| `tests/top/run_top.sh rate`, 943703d                          | 44 passed, 0 failed, 79.0 to 79.1 of 79.3 MB/s delivered per port |
| `tests/release/fourstate.sh`, 943703d                         | 13 passed, 0 failed                           |

The old and new receivers were run side by side in a scratch copy of the receiver bench outside the repository. Both took the same sender, resets, delay changes, stalls and the upset of a connection field, and every port of the receiver and its DELAYF controls and input were compared with `!==` on every edge of `fe_clk` and `core_clk`. Commit 943703d against 5c3e173 (bench seeds 17, 101 and 20202, which set the payload and the bit offset) gave no difference, and the bench itself passed in every run. The same bench had run earlier on the RTL of 27ef4bd together with the frame FIFO header change of Section 9.5.4 (seeds 17, 1, 2, 3, 101, 20202 and 3030303), also with no difference. A parser that takes the class from bit 1 of its byte gave 21,207 differences, and a loaded tap one above its target gave 564,074. The lanes without reset and without a power-up value were caught by the unit bench itself, as Section 9.5.1 says.

The builders were compared in a scratch bench outside the repository with two random link sources (frames of 1 to 1,024 bytes, connections chosen to join and split packets, random valid gaps and error flags), random sink stalls, changes of the flush time-out and resets. Every output was compared in every cycle, `pkt_data` in the cycles with `pkt_valid`. Commit 6a4d65f against 5c3e173 gave no difference in three runs of 2,000,000 cycles (seeds 1 to 3, 51,157 to 53,254 packets). A select register that skips its update in the cycle that leaves IDLE gave 77,023 differences, and a held byte that is written only above the count gave 91,900.

#### 9.5.4 Not taken

The following changes were measured and left out. Each was synthesized as above, and those with frequencies were also placed and routed out of context on seeds 1 to 4.

| Change                                                                 | Commit or copy               | Measured                                                                                                      | Reason not taken |
|------------------------------------------------------------------------|------------------------------|---------------------------------------------------------------------------------------------------------------|------------------|
| Builder byte lanes without reset, without the select register          | 3cce9d1, reverted by e064c3a | `core_rst` sinks 166 to 38, LUT4 489 to 487, seeds 1 to 4 of 144.38, 137.34, 147.71, 141.68 MHz              | lowest seed 10.0 MHz below 147.34, more than the spread of 7.48 |
| The same with the overflow test formed per link before the link select | scratch copy                 | LUT4 493, seeds 1 to 4 of 142.69, 139.63, 152.44, 144.30 MHz                                                  | lowest seed 0.23 MHz below the bound of 139.86, four more LUT4 |
| Frame FIFO header address taken from the voted frame start             | scratch copy                 | 10 flip-flops fewer in each of the 16 FIFOs, LUT4 within the spread, `wr_clk` seeds of 152.95, 150.78, 152.93, 148.39 MHz | lowest `wr_clk` seed 11.5 MHz below 159.90, because the voter now stands in front of the header select and the encoder |
| Parser event strobes formed without their registers                    | scratch copy                 | parser alone 133 to 130 LUT4 and 152 to 148 flip-flops                                                         | every event one `fe_clk` cycle earlier at the ports for 4 flip-flops |
| Aligner symbol register without reset                                  | uncommitted copy             | aligner alone 173 to 196 LUT4 and 78 to 86 flip-flops                                                          | larger after synthesis |
| Packet connection and class taken from the head frame in FRAME         | scratch copy                 | LUT4 493 to 485 with the per-link overflow test, no difference against the old builder in the side-by-side bench | an upset of the link FIFO's frame registers in the cycle before a last word would then name the packet's connection unflagged |

The builder's figures out of context move by about 10 MHz with changes that leave its logic alone. Two runs had a second select register that synthesis merges into `link`, so the netlist differed only in the order of its cells. On the RTL of 5c3e173 it gave 142.84, 159.54, 150.47 and 155.18 MHz (lowest 4.5 MHz below the run without it), and on that of 3cce9d1 it gave 155.11, 150.94, 146.84 and 150.78 MHz (lowest 9.5 MHz above). The figures of commit 6a4d65f therefore show that its timing is within the spread, not that the select register raised it.

The frame FIFO header change was compared in the four `frame_fifo_bench` instances of the FIFO bench, each with the old FIFO beside it and the same upsets applied to both, with no difference and 5965 checks passed. Taking the header address from the next frame start instead gave differences in all four instances and failed the bench.

The EBR output register (`REGMODE_B` set to `OUTREG`, enabled by the stage's enable) could replace the 72 pipeline flip-flops of every frame FIFO and the 72 nets from the block RAM to them, 1,152 flip-flops over the 16 FIFOs. It was not made. In the 512 x 36 mode, which yosys maps onto a DP16KD with 36-bit ports, half of the read data leaves on the DOA pins, whose output register nextpnr times from `CLKA`, the write clock. The netlist RAM model of the project models `NOREG` only, and no run could show how the silicon clocks that register in this mode. Keeping the tap target in the destination register of the tap crossing would save 7 flip-flops per receiver, but that register is cleared by a core reset alone, and the DELAYF would then be reloaded to tap 0 for a few cycles.

Kept as hierarchy, the link FIFO has 795 LUT4: 167 in its decoder, 77 in its encoder, 89 in its voters and 462 in its own logic, of which 64 select the header word into the encoder. Each of its nine adders and subtractors of up to 10 bits serves one pointer, count or timer, and no smaller change within the rules was found.

#### 9.5.5 Open points

The LUT counts did not fall beyond the spread of synthesis, and the flip-flop count rose by one per builder. The pass removes reset sinks, and the stream FIFO, the receiver's datapath and the builder's rotate and merge logic are unchanged. The full design was not synthesized, packed or routed, so the router's overuse and the wire of `core_rst`, `link_rst` and `fe_rst` after this change are not measured. The upset campaign (`make upset`), the netlist smoke test and `make mutation` were not run, and the MAC and SDRAM benches were not run, because the frame FIFO did not change. The registers that lost their reset hold their old values through a reset, and only the byte lanes have a power-up value. The side-by-side benches injected no RAM errors, and the DELAYF and IDDRX2F were their simulation models. The builder's `data_link` is checked by the unit bench only, and it is one more single flip-flop whose upset during a packet corrupts that packet's data without a flag, as an upset of `link` already does.

### 9.6 SDRAM controller

#### 9.6.1 Cause and fix

Outside its two frame FIFOs, which this pass did not touch, each channel held several registers that copied a value already held elsewhere, and most of its data registers took an asynchronous reset. The waiting read request was copied from the request crossing's output register into a second 23-bit register, the sequencer carried the port of a read in every stage of its beat tags although `transfer_port` still held it, and it kept the low half of every pushed word twice (`low_half` and `push_data`). The four-entry request queue took 92 flip-flops and a 23-lane four-way pick. Out of 1,372 flip-flops outside the triplicated copies, 825 had an asynchronous reset (190 on `sdram_rst`, 188 on the sequencer's link reset `sdram_link_rst`, 100 on `core_link_rst`).

Commit 2644e12 replaces the two bank timers by one saturating timer from the latest activate, because the second bank always opens after the first, so that timer always holds the tighter of the two row times. The timers take the width of their largest wait (3 and 2 bits instead of 4). Commit ad85200 takes the reset off the sequencer's transfer fields (row, bank pair, beat, last word, port, poison index), which a transfer loads at its start and reads only while it runs, and off the frame and push fields of the read path, which are read only under `frame_active` and `push_valid`. The low half of a pushed word is read from `low_half`, which the next word overwrites only after the push has been written, and the read beat tags lose their two port bits. The first beat's tag reaches the read path seven cycles after it was issued, while the shortest read keeps the sequencer out of the idle state for 17 cycles, so `frame_port` is taken from `transfer_port`. The write beat keeps its reset, because the data pins stay driven for a few cycles after a reset and showed the last beat instead of zeros without it. Commit f582ede reads the waiting request from the crossing's output register, which changes only at the next arrival, and checks its parity there as before. Commit dbed9ba holds the request queue in LUT RAM (`ram_lut_dc`, 23 bits with the parity, six TRELLIS_DPR16X4), read at the head and written at the tail as before.

Commit 2d59c0a took the reset off the write arbiter's frame fields as well, and commit c6c57ee reverts it, because with it `sdram_clk` out of context ended 16 to 19 MHz below the lowest seed before the pass on two seeds (Section 9.6.2). Commit 2c6811e corrects the comment on the width of the write-frame count, which still named 16 descriptors of an earlier write buffer. The in-band header buffer holds up to 102 frames of the shortest packet, which leaves the nine bits a margin of about 150 frames lost to upsets. Commit 824e0bd names the LUT RAM in Section 3.7 of the Specification, and commit 83fac64 adds a bench check on the two orderings that the copies removed by ad85200 and f582ede rest on.

#### 9.6.2 Result

The controller was synthesized alone with the commands of `flow/synth.sh` (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread) on `git archive` exports of commit 5c3e173 and of commit c6c57ee. The following table gives the result per channel and for both, with LUT sites counted as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4. Each channel keeps its 4 DP16KD.

| Instance     | LUT4 before | LUT4 after | CCU2C before | CCU2C after | DPR16X4 before | DPR16X4 after | Sites before | Sites after | Change | FF before | FF after |
|--------------|------------:|-----------:|-------------:|------------:|---------------:|--------------:|-------------:|------------:|-------:|----------:|---------:|
| one channel  | 2,612       | 2,551      | 4            | 4           | 0              | 6             | 2,620        | 2,595       | -25    | 1,948     | 1,780    |
| both         | 5,224       | 5,102      | 8            | 8           | 0              | 12            | 5,240        | 5,190       | -50    | 3,896     | 3,560    |

The following table gives the steps for one channel, flattened as above, and the sequencer and the controller's own logic with the hierarchy kept (frame FIFOs, crossings and codecs apart).

| Commit  | Change                                         | LUT4  | DPR16X4 | LUT sites | FF    | Sequencer LUT4 / FF | Controller LUT4 / FF |
|---------|------------------------------------------------|------:|--------:|----------:|------:|--------------------:|---------------------:|
| 5c3e173 | before                                         | 2,612 | 0       | 2,620     | 1,948 | 403 / 358           | 592 / 354            |
| 2644e12 | one activate timer, narrow timers              | 2,617 | 0       | 2,625     | 1,941 | 386 / 351           | 592 / 354            |
| ad85200 | sequencer fields without reset, tags, low half | 2,598 | 0       | 2,606     | 1,895 | 371 / 305           | 592 / 354            |
| f582ede | request read from the crossing register        | 2,595 | 0       | 2,603     | 1,872 | 371 / 305           | 589 / 331            |
| 2d59c0a | write fields without reset (reverted)          | 2,594 | 0       | 2,602     | 1,872 | 371 / 305           | 582 / 331            |
| dbed9ba | request queue in LUT RAM                       | 2,534 | 6       | 2,578     | 1,780 | 371 / 305           | 535 / 239            |
| c6c57ee | 2d59c0a reverted                               | 2,551 | 6       | 2,595     | 1,780 | 371 / 305           | 530 / 239            |

The flattened LUT4 count moves by up to 17 between runs that differ in a few registers, as 2644e12 (+5 flattened, -17 in the sequencer alone) and c6c57ee (+17 flattened, -5 in the controller alone) show, so the per-step LUT4 figures below about 20 are within the spread of synthesis. The flip-flop figures are exact. Of the 1,372 flip-flops outside the triplicated copies, 1,204 remain, and 614 of them take an asynchronous reset instead of 825 (`sdram_rst` 190 to 129, `sdram_link_rst` 188 to 38, `core_link_rst` 100). Packed out of context with `nextpnr-ecp5 --pack-only` on the same netlists, one channel went from 2,626 to 2,601 TRELLIS_COMB and from 0 to 6 TRELLIS_RAMW, and with the synthesis of the unit's timing script (`-abc9`) from 2,829 to 2,743 TRELLIS_COMB.

Two more changes were measured and not taken. With the eight event counter adders kept on carry chains the flattened channel gave 2,529 LUT4 and 22 CCU2C instead of 2,594 and 4 (on 2d59c0a), but packed only 9 TRELLIS_COMB fewer (2,599 against 2,608), and the flow maps every adder of up to 14 bits to LUTs, so the RTL would need instantiated CCU2C. The event path as a whole (counters, crossing, reported counts) costs 87 LUT4, the 4 CCU2C of the channel and 117 flip-flops, measured by tying the four event outputs low. Four kept copies of the write port select, to shorten the routes of the `core_clk` critical path, were merged back by synthesis and not pursued. The two timers of 2644e12 kept at 4 bits gave 2,609 LUT4, within the spread.

The channel was placed and routed out of context with a copy of `tests/unit/sdram_controller/ooc_timing.sh` outside the repository that adds `ctx.addClock` for `sdram_clk` at 133 MHz and `core_clk` at 120 MHz (the script itself constrains every clock at 133 MHz), seeds 1 to 4. The following table gives the post-route maximum frequencies in MHz.

| RTL     | Clock     | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target | Real |
|---------|-----------|-------:|-------:|-------:|-------:|-------:|-----:|
| 5c3e173 | sdram_clk | 144.82 | 153.87 | 149.75 | 147.36 | 133    | 100  |
| 5c3e173 | core_clk  | 127.45 | 130.68 | 130.02 | 130.82 | 120    | 90   |
| f582ede | sdram_clk | 144.55 | 151.70 | 143.47 |        | 133    | 100  |
| f582ede | core_clk  | 136.04 | 132.75 | 135.04 |        | 120    | 90   |
| 2d59c0a | sdram_clk | 126.55 | 144.09 | 141.64 |        | 133    | 100  |
| 2d59c0a | core_clk  | 117.88 | 129.82 | 126.23 |        | 120    | 90   |
| dbed9ba | sdram_clk | 125.82 | 129.13 | 140.63 | 136.39 | 133    | 100  |
| dbed9ba | core_clk  | 123.61 | 125.25 | 138.93 | 126.39 | 120    | 90   |
| c6c57ee | sdram_clk | 142.37 | 139.53 | 137.17 | 139.45 | 133    | 100  |
| c6c57ee | core_clk  | 124.72 | 131.46 | 128.19 | 134.10 | 120    | 90   |

Before the pass the lowest seeds were 144.82 MHz (spread 9.05) and 127.45 MHz (spread 3.37). On dbed9ba (the tree with 2d59c0a) `sdram_clk` fell to 125.82 MHz on seed 1, on a path of eight LUT levels inside the write buffer's read side, which this pass did not change:

    Info:   clk-to-q  0.40  0.40 Source write_buffer.committed_register.register_b.q_TRELLIS_FF_Q_3.Q
    Info:      setup  0.17  7.95 Source write_buffer.data_memory.memory.0.1.ADB6
    Info: 2.01 ns logic, 5.94 ns routing

The same path had six LUT levels and 5.26 ns of routing on 5c3e173. On c6c57ee the lowest seeds are 137.17 MHz and 124.72 MHz, 7.65 and 2.73 MHz below the lowest before-seeds and inside both spreads, so the unit meets the rule of this pass with 1.40 and 0.64 MHz to spare. Its worst `sdram_clk` path on seed 1 runs from `beat` through the page compare, which the script's `-abc9` synthesis puts on a carry chain, into `command_a` (7.02 ns), and the worst `core_clk` path is the one of Section 3.7 of the Specification, from `write_port` through the word pick and the write buffer's encoder into the EBR (8.02 ns on seed 1). The routed crossing from the falling-edge beat register to the capture clock grew from 2.46 to 3.51 ns on seed 1, inside the half period of 5 ns at 100 MHz.

The same placement was also run on netlists from the synthesis of `flow/synth.sh` instead of the script's `-abc9`, because that is the synthesis of the full design. The following table gives the result in MHz.

| RTL     | Clock     | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---------|-----------|-------:|-------:|-------:|-------:|
| 5c3e173 | sdram_clk | 142.78 | 151.24 | 140.45 | 139.82 |
| 5c3e173 | core_clk  | 125.82 | 129.87 | 132.28 | 117.86 |
| c6c57ee | sdram_clk | 146.41 | 132.86 | 139.86 | 152.81 |
| c6c57ee | core_clk  | 119.79 | 129.40 | 127.24 | 121.83 |

Here the lowest `sdram_clk` seed fell by 6.96 MHz against a spread of 11.42 MHz, and the lowest `core_clk` seed rose by 1.93 MHz. Seed 2 of `sdram_clk` ends below the 133 MHz target, on a path of nine LUT levels from the write buffer's decoder into the sequencer's beat logic with 5.69 ns of routing, and seed 4 before the pass and seed 1 after it end below 120 MHz on the `write_port` path. No clock came near its real frequency in any run.

#### 9.6.3 Tests

The following table gives the tests run on commit 83fac64, whose RTL is that of c6c57ee. The bench gained one check in 83fac64 and now has 31.

| Test                                                        | Result                |
|-------------------------------------------------------------|-----------------------|
| `tests/run_unit.sh sdram_controller icarus`                 | 31 passed, 0 failed   |
| `tests/run_unit.sh sdram_controller verilator`              | 31 passed, 0 failed   |
| `make top`, RTL engine                                      | 52 passed, 0 failed   |
| `make top`, engine model                                    | 52 passed, 0 failed   |
| `tests/top/run_top.sh rate`                                 | 44 passed, 0 failed   |
| `tests/release/fourstate.sh`                                | 13 passed, 0 failed   |
| `flow/lint.sh`                                              | PASS                  |
| `python3 -m pytest -q model/tests tests/flow`               | 154 passed            |

The rate case delivered 79.0 to 79.1 MB/s of the 79.3 MB/s offered to every port (316.1 of 317.2 MB/s in all) in 678 s. It gave the same figures on 2c6811e, the tree with 2d59c0a, where `make top` also passed with 52 and 52.

Old and new RTL were run side by side in a scratch copy of the unit bench outside the repository: the controller of 5c3e173 under renamed modules with its own SDRAM model, driven by the same port drivers, with write and read stall rates of 0 to 39% drawn per port from the seed, and with every upset of the bench applied to both (the queue and held-request flips to the old registers, the buffer and SDRAM flips to both). Every output, pins and tri-stated data bus included, was compared four times per `sdram_clk` period and on every `core_clk` edge with a four-state compare. Commit c6c57ee with the bench of 83fac64 gave no difference on seeds 0 to 7 (182,644 to 185,723 compares each), and each of the commits 2644e12, ad85200, f582ede, 2d59c0a and dbed9ba gave none on seeds 0 to 3. A first version of ad85200 without the reset of `write_beat` gave 12 differences on seed 0, zeros against the last beat on the data pins after the resets, and the reset was put back. With the precharge after a write planted one cycle late (`since_write_data >= T_WR + 1`) the comparison gave 150,521 differences on seed 0, while the bench itself passed all 31 checks. Raising the row-time or the activate-to-activate threshold by one gave no difference, because with the assumed part neither timer ever holds the sequencer in the bench, so the merged activate timer rests on the argument of 2644e12 (the latest activate holds the smaller count), not on the comparison.

The deposits of the bench moved with the registers: the held-request flip now goes into the crossing's output register and the queued flips into the LUT RAM word. With the waiting-cycle parity check removed the bench failed the held-request check and the final one (28 passed, 2 failed, 1 mismatch), and with both parity checks removed it failed the queued, held and final checks (26 passed, 4 failed). The new check of 83fac64 failed with the core side sending requests without waiting for the taken toggle (7 passed, 24 failed), and its start monitor fired with reads cut to four beats, where the bench ran into its time limit.

#### 9.6.4 Open points

What got worse: the channel uses 6 distributed RAMs and 6 RAMW sites, which the pass of Section 7.5 had brought to none. Without its reset, an upset in `frame_port` or in the crossing's output register behaves as before, but a new arrival while a request is held, which only a toggle upset can cause, now changes the fields one cycle before the parity flag that covers them is formed again. The same tree that gained the most (dbed9ba with 2d59c0a) ended up to 19 MHz below the lowest `sdram_clk` seed before the pass, on paths it did not change, and c6c57ee keeps the lowest seeds within the spreads by 1.40 and 0.64 MHz only, so the margin of this unit against placement noise is small. The orderings that ad85200 and f582ede rest on are checked by the unit bench and by no proof, and the remark of Section 3.7 on the unprotected port copies (`transfer_port`, `frame_port`) still holds. The full design was not synthesized, packed or routed, so the effect on router overuse is not measured. The out-of-context runs used a copy of the unit's script with per-clock targets, not the script itself, and the upset campaign and the other long top-level cases (stall, retransmit, dr01) were not run.

### 9.7 Stream FIFO resets

#### 9.7.1 Cause and fix

After the register block of Section 9.4, the largest asynchronous reset nets of the synthesized full design were the side resets of the stream FIFOs. Each of the 16 frame FIFOs (link FIFOs, MAC transmit FIFOs, SDRAM write and read buffers) and the 4 record FIFOs (MAC receive) votes one reset per side from three synchronizers, and on commit 01d5108 these 40 nets drove 6,890 flip-flops, 128 to 194 per net. A slice has one LSR input for its flip-flops, so a flip-flop on a FIFO side reset can share its slice only with flip-flops on the same net, as with the configuration copies of Section 9.4. Most of those loads were registers that are loaded before anything reads them, or that are loaded in every cycle from registers that the reset clears.

Commit 3960d02 takes the reset off the following flip-flops of the frame FIFO. The held commit value (3 x 10) is read on the read side only after a toggle of the request, which loads it in the same write cycle. The header address is loaded when a header is taken and read only in the check cycle that follows. The frame registers (metadata, byte count of the last word and their parity) are loaded in the check cycle and drive only `out_meta`, `out_count` and the parity check. The flags of the output word (first, last, double error, bad frame) are loaded with the output word whenever the output register is free, which includes every cycle of a reset, and are read with `out_valid` or in the check cycle. In this commit the frame registers had a power-up value of zero.

Commit 9e79d87 takes the reset off three registers that are loaded in every cycle from cleared registers, so the first edge of a reset loads the reset value: the write side's binary copy of the released pointer (decoded from the cleared synchronizer, read only through `space`, which the reset holds), and on the read side the count of committed words not yet read with the flag of a word that left in the last cycle (formed from the committed pointer, the read pointer and the handshake toggles). Until that first edge the count is read only under the reset's gates. The reads are already gated by the read-side reset, and `out_pending` gains that gate, so it is still low from the assertion of a reset. Both registers stay triplicated with voted feedback (a `tmr_register` with its reset input tied low). The same commit replaces the power-up value of the frame registers by a flag, set in the check cycle and cleared by the reset, that enables their parity check. A reset therefore still clears `out_meta_error`, no lint waiver is needed, and the FIFO gains one flip-flop.

Commit 0a96a2a does the same in the record FIFO for the write side's binary copy of the released pointer, the committed pointer (3 x 10 on the read side, decoded from the cleared synchronizer chains, read only by the gated read and by registers that the reset holds) and the error flag of the output record.

The reset stays on the pointers, the frame end and its flag, the valid flags of the read pipeline, the handshake toggles and their synchronizers, the released Gray pointer with the write side's synchronizer stages, and the record FIFO's published Gray copies with their read-side chains. These either hold their own value or cross to the other side, which keeps running while the clock of this side is lost. The published Gray copies without a reset would, for example, keep the old published pointer while the write clock is stopped, and the read side would take it for committed records.

The ports are unchanged cycle by cycle after a reset, with two exceptions. `out_meta`, `out_count`, `out_first`, `out_last` and `out_error` keep or load values through a reset while `out_valid` is low, as `out_data` did before. An upset of the frame registers between a reset and the next header used to raise `out_meta_error` while the output was empty, and it does not now, because the check waits for the first header (found by the side-by-side bench of 9.7.3). `out_meta_error` is cleared in every check cycle, so no offered word carries a different flag. Commit 9d822f1 adds this to the frame FIFO section of the Specification. The only consumer of `out_meta_error` outside the FIFO is the SDRAM sequencer, which reads it with a valid first word.

#### 9.7.2 Result

Each FIFO was synthesized alone with the commands of `flow/synth.sh` (yosys 0.69, `synth_ecp5 -nowidelut`, adders up to 14 bits from LUTs, one thread) with its default parameters (frame FIFO ADDR_WIDTH 9 and META_WIDTH 20, which is the link FIFO; record FIFO WIDTH 45 and ADDR_WIDTH 9) on exports of commit 01d5108 and of each commit. The flip-flops per reset net were counted after a flatten of the synthesized netlist, by the net on each TRELLIS_FF's LSR input (a scratch script). No FIFO has CCU2C or DPR16X4, so LUT sites equal LUT4. The following table gives the results.

| FIFO and commit             | LUT4 | FF  | DP16KD | Read-side reset | Write-side reset | Scrub reset | No reset |
|-----------------------------|-----:|----:|-------:|----------------:|-----------------:|------------:|---------:|
| frame FIFO, 01d5108         | 792  | 575 | 2      | 192             | 169              | 21          | 179      |
| frame FIFO, 3960d02         | 784  | 575 | 2      | 154             | 139              | 21          | 247      |
| frame FIFO, 9e79d87         | 789  | 576 | 2      | 122             | 129              | 21          | 290      |
| record FIFO, 01d5108        | 548  | 457 | 2      | 141             | 185              | 20          | 97       |
| record FIFO, 0a96a2a        | 550  | 457 | 2      | 110             | 175              | 20          | 138      |

The reset synchronizers themselves (14 flip-flops per FIFO) are left out of the table. The LUT4 counts move within the spread of synthesis. A variant of 9e79d87 with `out_pending` gated as a whole, `(output_full || unread != 0) && !rd_side_rst`, gave 808 LUT4 and one with no gate 788, so the form `output_full || (unread != 0 && !rd_side_rst)` was kept.

The full design was synthesized by `flow/synth.sh` and packed by `flow/pack.sh` on exports of commit 01d5108 and commit 0a96a2a. The following table gives the pack and the flip-flops on the FIFO side resets, counted by the same script over the hierarchy of the synthesized netlist.

| Measure, full design                              | 01d5108 | 0a96a2a |
|---------------------------------------------------|--------:|--------:|
| TRELLIS_COMB at pack                              | 65,841  | 65,863  |
| TRELLIS_FF at pack                                | 38,421  | 38,437  |
| flip-flops without a reset (constant LSR)         | 17,867  | 19,729  |
| flip-flops on the 40 FIFO side resets             | 6,890   | 5,044   |
| link FIFO, read side / write side (8 each)        | 192 / 169 | 122 / 129 |
| MAC transmit FIFO, read side / write side (4)     | 184 / 169 | 122 / 129 |
| SDRAM write buffer, read side / write side (2)    | 194 / 168 | 122 / 128 |
| SDRAM read buffer, read side / write side (2)     | 175 / 168 | 122 / 128 |
| MAC receive record FIFO, read side / write side (4) | 128 / 167 | 100 / 158 |

The 16 flip-flops more are the frame register flag of each frame FIFO. The full design of commit 9d822f1, which holds the same RTL, was placed and routed on seeds 110 to 113, and router2's lowest overuse stayed within the spread of the seeds (24,566 to 27,461 wires against 24,252 to 26,280, runs/full-pnr.md, Section 12).

The frame FIFO was placed and routed out of context by `flow/ooc_unit.sh frame_fifo_async "wr_clk=167 rd_clk=167" rtl/common/files.f` on exports of 01d5108 and 9e79d87 (the frame FIFO RTL of 0a96a2a), with seeds 1 to 4 and then seeds 5 to 8 to gauge the noise. The seeds were run two or one at a time. The following table gives the post-route maximum frequencies in MHz.

| Clock  | RTL     | Seeds 1 to 4                   | Lowest | Spread | Seeds 5 to 8                   | Lowest of 8 |
|--------|---------|--------------------------------|-------:|-------:|--------------------------------|------------:|
| wr_clk | 01d5108 | 159.90, 163.35, 161.00, 162.81 | 159.90 | 3.45   | 149.63, 147.95, 152.42, 151.61 | 147.95      |
| wr_clk | 9e79d87 | 155.23, 164.83, 151.33, 157.80 | 151.33 | 13.50  | 159.13, 161.50, 150.65, 151.15 | 150.65      |
| rd_clk | 01d5108 | 147.69, 144.59, 138.48, 139.43 | 138.48 | 9.21   | 139.57, 133.53, 132.26, 148.15 | 132.26      |
| rd_clk | 9e79d87 | 139.49, 139.39, 142.31, 141.64 | 139.39 | 2.92   | 136.31, 134.41, 138.79, 136.20 | 134.41      |

The figures of 01d5108 on seeds 1 to 4 repeat those of Section 9.5.2. `rd_clk` meets the rule on seeds 1 to 4. `wr_clk` does not, because its lowest seed (151.33 MHz) is 8.57 MHz below the lowest seed before, more than the spread of 3.45 MHz before. The worst `wr_clk` path after the change is the same path as the worst path of seed 1 before, from `header_due` through the header select and the SECDED encoder into the data input of the block RAM, whose logic did not change (6.61 ns on seed 3 after, 6.25 ns on seed 1 before):

    Info:   clk-to-q  0.40  0.40 Source commit_TRELLIS_FF_DI.Q
    Info:      logic  0.18  5.80 Source data_memory.wr_data_LUT4_Z.F
    Info:      setup  0.13  6.61 Source data_memory.memory.0.1.DIB17

On seeds 5 to 8, 01d5108 itself falls to 147.95 MHz on `wr_clk`, below every seed after the change, so the difference on seeds 1 to 4 is taken to be placement noise. This is a reading of eight seeds, not a proof. Both clocks miss the 167 MHz target before and after, as in Section 9.5.2, and stay above the real 125 MHz.

#### 9.7.3 Tests

The following table gives the tests run on the tree of commit 0a96a2a (9d822f1 changes the Specification only).

| Test                                                  | Result               |
|-------------------------------------------------------|----------------------|
| `tests/run_unit.sh common_fifo icarus`                | 5,965 passed, 0 failed (also on 3960d02 and 9e79d87) |
| `tests/run_unit.sh fe_link_receiver icarus`           | 142 passed, 0 failed |
| `tests/run_unit.sh eth_mac icarus`                    | 127 passed, 0 failed |
| `tests/run_unit.sh eth_mac verilator`                 | 127 passed, 0 failed |
| `tests/run_unit.sh sdram_controller icarus`           | 31 passed, 0 failed  |
| `tests/run_unit.sh sdram_controller verilator`        | 31 passed, 0 failed  |
| `tests/run_unit.sh packet_builder icarus`             | 19 passed, 0 failed  |
| `flow/lint.sh`                                        | PASS                 |
| `python3 -m pytest -q model/tests tests/flow`         | 155 passed           |
| `make top`, RTL engine                                | 52 passed, 0 failed  |
| `make top`, engine model                              | 52 passed, 0 failed  |
| `tests/release/fourstate.sh`                          | 13 passed, 0 failed (556 s) |
| `tests/top/run_top.sh rate`                           | 44 passed, 0 failed (705 s) |
| `flow/mutation.py run 4 6` (the rows on the FIFO files) | baseline passes, row 4 caught (its line moved from 202 to 200 and was found by its text), row 6 (line 148) caught, RESULT PASS |

The frame FIFO bench prints 12 notes "held word changed while out_ready was low" in its frame register upset checks, before and after, with the same pass count. The record FIFO has no row in the planted-fault table.

Old and new RTL were run side by side in scratch benches outside the repository, one for each FIFO, with the old module renamed. Each bench drives both FIFOs with random frames of 1 to 90 words (the record bench 1 to 40), random `in_valid` and `out_ready` in phases of steady, light and heavy stall, first words inside frames, aborts, drops and random byte counts, a reset of the write side, the read side or both every 0.5 to 6.5 us with a random length of 0.5 to 40 ns off the clock edges, and clock periods of 5 to 9 ns per side and seed. Every 100 to 500 ns the same upset is applied to both FIFOs, off the clock edges: a bit of one copy of the write pointer, the read pointer, the committed pointer, the read distance (the old FIFO's field of the same register), the held commit value, the write side's released pointer, the released Gray pointer, the frame metadata or a RAM word (the record bench: the write, read and committed pointers, a published Gray copy, a published synchronizer chain, the released pointers, the valid flags and a RAM word). The control outputs are compared with four states on every falling edge of their clock, and the data outputs (`out_data`, `out_first`, `out_last`, `out_count`, `out_meta`, `out_error`) whenever the old FIFO's `out_valid` is high. The following table gives the runs of 200,000 read cycles each on the RTL of 0a96a2a.

| Bench, seed, parameters           | Compares | Data compares | Words in | Resets | Upsets (frame registers) | Differences | `out_meta_error`, output empty |
|-----------------------------------|---------:|--------------:|---------:|-------:|-------------------------:|------------:|-------------------------------:|
| frame, 1, META 20, FLUSH 1        | 368,176  | 97,901        | 121,552  | 309    | 3,651 (414)              | 0           | 3,036                          |
| frame, 2, META 12, FLUSH 1        | 324,931  | 83,258        | 90,137   | 292    | 3,688 (384)              | 0           | 5,324                          |
| frame, 3, META 22, FLUSH 0        | 440,706  | 111,501       | 173,072  | 476    | 5,600 (623)              | 0           | 4,114                          |
| frame, 4, META 3, FLUSH 1         | 481,734  | 130,592       | 202,305  | 417    | 4,900 (533)              | 0           | 1,754                          |
| frame, 5, META 20, FLUSH 0        | 407,417  | 105,233       | 149,206  | 430    | 5,150 (561)              | 0           | 4,297                          |
| frame, 1, META 20, no frame register upsets | 368,176 | 99,237 | 121,072 | 314  | 3,673 (0)                | 0           | 0                              |
| record, 1, WIDTH 45, ADDR 8       | 368,176  | 131,135       | 121,874  | 341    | 3,686                    | 0           | none                           |
| record, 2, WIDTH 45, ADDR 9       | 324,931  | 110,234       | 92,865   | 309    | 3,654                    | 0           | none                           |
| record, 3, WIDTH 20, ADDR 8       | 440,706  | 155,375       | 169,731  | 457    | 5,639                    | 0           | none                           |

The last column counts the cycles in which only `out_meta_error` differed, with both `out_valid` low. These are the upsets of the frame registers between a reset and the next header of 9.7.1, and without frame register upsets there are none. With the power-up value of 3960d02 in place of the flag, seed 1 gave 4,161 such cycles in the other direction, a flag that an upset from before the reset raised again after it. The benches were seen to fail on planted differences: with `out_pending` not gated by the reset the frame bench found 98 differences on seed 1, all in the cycle after the assertion of a reset, with the read distance held through a reset in place of being loaded 481,917, and with the record FIFO's committed pointer held through a reset 65,477.

#### 9.7.4 Open points

What got worse: the lowest `wr_clk` seed of the frame FIFO out of context fell from 159.90 to 151.33 MHz, more than the spread before (see 9.7.2), on a path whose logic did not change. Each frame FIFO holds one flip-flop more, 16 in the design, and TRELLIS_COMB rose by 22 (0.03%). The registers without a reset now hold their old values, or toggle, through a reset, so a frame register upset that happened just before a reset is no longer cleared by it. It is only checked again after the next header loads the registers. `out_meta` and the flags of the output word are no longer zero after a reset while `out_valid` is low.

Not taken: the record FIFO's published synchronizer chains would sample the write side during a read-side reset without their own reset, and would then differ after the reset whenever the write side leaves its reset first and publishes. The first synchronizer stage of the released Gray pointer (10 flip-flops per FIFO, 200 in the design) looks safe by the same reasoning as 9.7.1, because the read side cannot release a word before the write side, which is in reset with it, has committed one. It was not changed or tested in the time of this pass. The frame FIFO's `disagree`, `header_due` and acknowledge toggle are single flip-flops whose stale value before the first edge of a reset would reach the RAM write enable or the other side. The read-path data registers of the SDRAM controller and the MAC were not examined.

Not run: placement and routing of the full design, so the gain in wire and in router2 overuse is not measured. `make upset` (engine only), the long top-level cases other than `rate`, and Verilator runs of `common_fifo` (the Makefile runs it under Icarus only). Section 1.2 of the Specification was not updated with the FIFO sizes.
