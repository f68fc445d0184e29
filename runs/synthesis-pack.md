# Full-Design Synthesis and Pack

## 1. Runs

Each run synthesized the whole design with `make synth` (yosys 0.69, `synth_ecp5 -nowidelut`) on a clean export of the named commit and packed it with `flow/pack.sh` (nextpnr-ecp5 0.11.1 `--pack-only` with the LPF, LFE5U-85F, CABGA756). `flow/check_tmr.py` found three equal copies in every engine and rejected the netlist with one copy removed in every run up to 9d822f1 (for later runs see below), and `flow/check_lpf.py` placed all 202 pins in their banks with their I/O standards. The following table gives the packed figures.

| Commit  | Engine                              | TRELLIS_COMB      | TRELLIS_FF      | DP16KD | Cells per copy |
|---------|-------------------------------------|-------------------|-----------------|-------:|---------------:|
| adf2ba7 | pipelined, five-word record         | 141,630 (169%)    | 79,742 (95%)    | 180    | 8,410          |
| e344be6 | wide sequencer, four-word record    | 125,096 (149%)    | 50,012 (59%)    | 156    | 6,166          |
| cc998b2 | micro-sequenced, narrow datapath    | 85,404 (102%)     | 34,924 (41%)    | 184    | 2,222          |
| c707945 | the same, 16 link FIFO descriptors  | 84,493 (101%)     | 36,401 (43%)    | 184    | 2,222          |
| ebaf619 | micro-sequenced, two control stores | 82,517 (98.7%)    | 36,465 (44%)    | 196    | 1,969 LUT cells |
| 411fa7d | the same, short adders in LUTs      | 79,463 (95.0%)    | 36,465 (44%)    | 196    | 2,097 cells     |
| b9e103b | the same, reset synchronizers kept apart, clock buffers | 79,312 (94.8%) | 36,778 (44%) | 196 | 2,076 cells |
| f5cb3f1 | the same, smaller frame FIFO, SDRAM controller, MAC and datapath | 73,830 (88.3%) | 36,624 (44%) | 196 | 2,076 cells |
| 2cf009d | two-cycle micro-steps                | 77,584 (92.8%)    | 42,852 (51%)    | 196    | 2,882 cells     |
| cee09ee | the same, frame FIFO decoded-word register, SDRAM request parity | 77,870 (93.1%) | 44,220 (53%) | 196 | 2,882 cells |
| 9c090f1 | the same, smaller engine copy, datapath and link receiver | 74,657 (89.3%) | 43,948 (53%) | 196 | 2,757 cells |
| db2bde7 | the same, stalling frame FIFO read pipeline | 73,190 (87.5%) | 43,708 (52%) | 196 | 2,757 cells |
| 9e278df | the same, third area pass of the engine, datapath, register block and front end | 70,384 (84.2%) | 42,413 (51%) | 196 | 2,576 cells |
| 003552b | the same, in-band frame headers in the stream FIFOs, smaller MAC | 68,051 (81.4%) | 39,213 (47%) | 196 | 2,576 cells |
| 361458c | the same, review fixes of the stream FIFOs, datapath descriptors in block RAM, one code on the MAC records | 68,513 (81.9%) | 40,977 (49%) | 200 | 2,576 cells |
| 6699ac3 | the same, record FIFO on the MAC receive path | 67,629 (80.9%) | 40,697 (49%) | 200 | 2,576 cells |
| fc55f1a | the same, review fixes DR-36 to DR-40 of the record FIFO | 67,538 (80.7%) | 40,633 (49%) | 200 | 2,576 cells |
| b2f3c99 | the same, voted reset synchronizers of the frame FIFO | 67,431 (80.6%) | 40,793 (49%) | 200 | 2,576 cells |
| 5c3e173 | the same, port datapath of the fifth area pass | 66,912 (80.0%) | 40,001 (48%) | 200 | 2,576 cells |
| 7e5ccef | the same, fifth area pass of the engine, MAC, register block, front end and SDRAM controller | 65,797 (78.7%) | 38,401 (46%) | 200 | 2,535 cells |
| 9d822f1 | the same, packet builder's cut-frame drop and stream FIFO resets | 65,863 (78.7%) | 38,437 (46%) | 200 | 2,535 cells |
| b9ca6da | the same, ARP reply held while the receiver's core reset is seen | 66,604 (79.6%) | 38,579 (46%) | 200 | 2,537 cells |
| d1262bb | the same, three-bit ARP counts with a stepped copy | 66,750 (79.8%) | 38,627 (46%) | 200 | 2,537, 2,537 and 2,554 cells |

The run of c707945 also carries the timing fixes of the register block (+590 LUT cells), the link receiver and the frame FIFO. Its 16-descriptor link FIFOs dropped two frames of the top-level short case and were taken back in 12f1a4d. Commit ebaf619 moved most of the engine's microcode control bits into a second block RAM per copy and is the first that packs into the device. The same netlist synthesized with `-abc2` packed to the same figures, and `-dff` stopped yosys on an internal assertion (abc9_ops.cc:1039). With `-noccu2` it packed into 79,160 sites, which located the 3,296 cells that nextpnr had added at pack in the carry chains. Commit 411fa7d therefore maps every `$alu` cell of up to 14 bits to LUTs before the carry mapping, and keeps the wider adders of the engine datapath on carry chains. The following table gives the trial runs of that threshold on the RTL of commit 1bf5247.

| `$alu` cells mapped to LUTs  | Cells | TRELLIS_COMB   | Carry LUTs |
|------------------------------|------:|---------------:|-----------:|
| none                         | 0     | 82,517 (98.7%) | 7,672      |
| up to 6 bits                 | 605   | 81,093 (97.0%) | 6,452      |
| up to 10 bits                | 928   | 79,724 (95.3%) | 3,268      |
| up to 14 bits                | 1,015 | 79,463 (95.0%) | 1,694      |
| all (`-noccu2`)              | all   | 79,160 (94.6%) | 0          |

Commit b9e103b keeps every reset synchronizer as its own instance, because yosys had merged the equal synchronizers of all eight links or all four MACs into single nets of up to 2,394 loads across the device, and adds four clock buffers (+87 LUT sites, +313 flip-flops). The next four commits reduce the frame FIFO (one decoder for data and descriptors), the SDRAM controller (request queue in flip-flops, narrower counters), the MAC (byte-serial checksum, one-hot header positions) and the port datapath (one output word per path instead of 4-word LUT-RAM buffers), which took 5,482 LUT sites and 166 distributed RAMs out of the pack (1,098 DPR16X4 left). The following table gives each unit synthesized alone before and after.

| Unit, instances          | LUT sites before | LUT sites after |
|--------------------------|-----------------:|----------------:|
| frame FIFO, 20           | 19,422           | 17,888          |
| SDRAM controller, 2      | 3,400 each       | 2,774 each      |
| Ethernet MAC, 4          | 3,294 each       | 2,938 each      |
| port datapath, 4         | about 2,506 each | about 2,079 each |

The MAC and SDRAM figures include their frame FIFOs before the FIFO change.

Commit 2cf009d gives every engine micro-step an operand and an execute cycle (Specification, Section 3.4). The operand, control-word and write-request registers add 1,557 flip-flops and 886 LUT sites per port, which took the pack from 88.3% to 92.8% of the LUT sites. The pack of 9c090f1 was run in the working tree of that commit, and its area changes are in runs/area-reduction.md, Section 5. On two clean clones of that commit yosys then stopped on a segmentation fault in `opt_clean`, at a different point each time, while a third run of the same RTL finished, so commit 48085d6 runs yosys on one thread (`YOSYS_MAX_THREADS=1`), which gave the same netlist figures in 11 minutes 47 seconds. The pack of cee09ee comes from the continuous-integration run on a clean clone of that commit; the frame FIFO's decoded-word register adds about 1,350 flip-flops over its twenty instances. The pack of db2bde7 was run in the working tree of that commit (synthesis 8 minutes on one thread), and its change is in runs/area-reduction.md, Section 6: the netlist holds 66,617 LUT4, 767 CCU2C and 770 DPR16X4 against 66,116, 767 and 1,098 on 9c090f1. The pack of 6699ac3 was run in the working tree of commit daa376b, which holds the same RTL, and its change is in runs/area-reduction.md, Section 8.1. The pack of fc55f1a was run in the working tree of commit 37fa8ff, which holds the same RTL, and that of b2f3c99 comes from the continuous-integration run on a clean clone of commit 24be1ec. The pack of 5c3e173 was run in the working tree of that commit (synthesis about 7 minutes on one thread). The pack of 7e5ccef was run in the working tree of commit 5fcb9a9, which holds the same RTL. Commit 5ebe8f3 then changed the packet builder's cut-frame drop, and its netlist packs into 65,841 TRELLIS_COMB and 38,421 flip-flops, on which `make netlist-smoke` passed 34 of 34 checks. The pack of 9d822f1 was run on a checkout that holds the same tree.

The pack of b9ca6da was run on a clean clone of that commit. Its MAC change takes out the three-stage core reset synchronizer on `eth_tx_clk` and adds a two-flop synchronizer and one frame flag per port, so the flip-flop count equals that of 54cf51d. The first attempt at that change, 99a25e9, which carried a 4-bit core reset count with the addresses, packed into 66,739 TRELLIS_COMB and 38,632 flip-flops, and `flow/check_tmr.py` failed on it: copy_c of every engine held 1,879 LUT4 against 1,861 in copy_a and copy_b, with every other cell count equal. The copies are the same RTL. In a synthesis of the engine alone the copies came out at 2,542 cells each, and after reading and processing the MAC first, which only advances yosys's counter of internal names, at 2,561, 2,535 and 2,537. ABC's mapping of a copy thus depends on the order of those names. Since aae490d the check demands equal counts of every cell type but LUT4, and LUT4 counts within 2% of the largest copy. It rejects, besides the netlist with a copy removed, one with a flip-flop taken from a copy and one with 5% of a copy's LUTs taken, on the netlists of 99a25e9, 54cf51d and b9ca6da. A copy that loses less than 2% of its LUTs and no flip-flop or RAM would pass it.

The pack of d1262bb was run on a clean clone of that commit. Its three-bit ARP counts, the transmitter's answer register and the receiver's distance compare add 146 LUT sites and 48 flip-flops over the four MACs against b9ca6da, of which copy_c's mapping (1,878 LUT4 against 1,861) accounts for 68 LUT sites. The check passed on it with that spread.

The engine alone, timed out of context with the 14-bit threshold, reached 44.8 MHz against 45.9 MHz before, within the spread of seeds. Synthesis without `-nowidelut` and with the 14-bit threshold packed into 84,341 sites (100.8%), so the wide-LUT muxes do not help.

## 2. Where the LUT sites go

nextpnr packs each TRELLIS_DPR16X4 into 6 LUT sites and a RAMW site (a test with eight DPR16X4 packed into 48 TRELLIS_COMB and 8 RAMW), and each CCU2C into 2. With these weights the cells of the c707945 netlist account for 81,194 sites (66,392 LUT4, 3,921 CCU2C, 1,160 DPR16X4), and nextpnr packed 3,299 more, about 4%, which were not traced to their source. A flow test with empty engines packed into 47,619 sites (runs/area-reduction.md), so the four micro-sequenced engines take about 37,800, about 9,400 per port.

## 3. Earlier record

Before this work the design needed 169% of the device at commit adf2ba7, and the register block alone took about 16,400 LUT cells before its counters moved into block RAM.
