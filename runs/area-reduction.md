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
