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
