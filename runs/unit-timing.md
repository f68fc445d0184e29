# Unit Timing with the Current Common Library

## 1. Method

Every unit was synthesized alone with `synth_ecp5 -nowidelut` (yosys 0.69, which runs ABC9 by default) and placed and routed by nextpnr-ecp5 0.11.1 with `--85k --package CABGA756 --speed 8 --placer static`, once with seed 1 and once with seed 2. The common library is the one at commit 3558b9f, in which the frame FIFO has a registered RAM output ahead of its decoder, registered flow control and triplicated pointers. Each clock was constrained about a third above its real frequency. The following table gives the targets.

| Clock | Real | Target |
|---|---|---|
| core_clk | 90 MHz | 120 MHz |
| fe_clk | 100 MHz | 133 MHz |
| sdram_clk | 100 MHz | 133 MHz |
| eth_tx_clk, eth_rx_clk | 125 MHz | 167 MHz |
| reg_clk | 50 MHz | 67 MHz |
| frame FIFO wr_clk, rd_clk | 125 MHz | 167 MHz |

The frame FIFO was timed with both sides at the fastest clock of any of its instances, which is the Ethernet clock.

Five units were run out of context by `flow/ooc_unit.sh`, which sets each clock by `ctx.addClock` in a pre-pack script and runs the two seeds side by side:

    flow/ooc_unit.sh frame_fifo_async "wr_clk=167 rd_clk=167" rtl/common/files.f
    flow/ooc_unit.sh fe_link_receiver "fe_clk=133 core_clk=120" rtl/common/files.f rtl/frontend/files.f
    flow/ooc_unit.sh packet_builder "core_clk=120" rtl/common/files.f rtl/frontend/files.f
    flow/ooc_unit.sh port_datapath "core_clk=120" rtl/common/files.f rtl/datapath/files.f
    flow/ooc_unit.sh core_registers "core_clk=120 reg_clk=67" rtl/system/files.f

In the link receiver the DELAYF is replaced by a wire and the IDDRX2F by four flops on `fe_clk`, because nextpnr cannot place either without a pad. The `fe_eclk` path is therefore not timed. The SDRAM controller was run by `tests/unit/sdram_controller/ooc_timing.sh`, which gives its 66 pads sites on banks 2 and 3 and constrains every clock at 133 MHz, so its `core_clk` was held to 133 MHz rather than 120 MHz. The MAC cannot run out of context, because its IDDRX1F and ODDRX1F need placed pads. It was run in context inside the register harness `eth_mac_timing` (core-side buses from a shift register and an LFSR, outputs folded into one flop) with its LPF of 20 pin sites, and the clocks were set to the targets above.

## 2. Results

The figures in this section are the post-route maximum frequencies of the runs above. A figure below its target is marked *miss*, and one below the real clock is marked **below real clock**.

The following table gives the frame FIFO alone.

| Clock | Seed 1 | Seed 2 | Target | Real |
|---|---|---|---|---|
| wr_clk | 138.87 *miss* | 128.40 *miss* | 167 | 125 |
| rd_clk | 137.42 *miss* | 133.71 *miss* | 167 | 125 |

The following table gives the front-end link receiver.

| Clock | Seed 1 | Seed 2 | Target | Real |
|---|---|---|---|---|
| fe_clk | 116.46 *miss* | 121.71 *miss* | 133 | 100 |
| core_clk | 139.57 | 129.08 | 120 | 90 |

The following table gives the packet builder.

| Clock | Seed 1 | Seed 2 | Target | Real |
|---|---|---|---|---|
| core_clk | 165.34 | 171.17 | 120 | 90 |

The following table gives the Ethernet MAC in its harness.

| Clock | Seed 1 | Seed 2 | Target | Real |
|---|---|---|---|---|
| eth_tx_clk | 129.62 *miss* | 130.41 *miss* | 167 | 125 |
| eth_rx_clk | 115.94 **below real clock** | 116.01 **below real clock** | 167 | 125 |
| core_clk | 113.52 *miss* | 115.74 *miss* | 120 | 90 |

The `eth_tx_clk90` clock drives only the TXC output register and has no register-to-register path, so nextpnr gives no figure for it.

The following table gives the SDRAM controller.

| Clock | Seed 1 | Seed 2 | Target | Real |
|---|---|---|---|---|
| sdram_clk | 118.84 *miss* | 118.46 *miss* | 133 | 100 |
| core_clk | 124.61 | 128.75 | 120 (run at 133) | 90 |
| sdram_capture_clk | 702.74 | 1418.44 | 133 | 100 |

The following table gives the port datapath.

| Clock | Seed 1 | Seed 2 | Target | Real |
|---|---|---|---|---|
| core_clk | 68.00 **below real clock** | 68.85 **below real clock** | 120 | 90 |

The following table gives the core registers.

| Clock | Seed 1 | Seed 2 | Target | Real |
|---|---|---|---|---|
| core_clk | 92.10 *miss* | 89.29 **below real clock** | 120 | 90 |
| reg_clk | 210.79 | 175.75 | 67 | 50 |

Every cross-domain path reported by nextpnr is short. The longest register-to-register crossing is 2.06 ns (core registers, `core_clk` to `reg_clk`, seed 2), and the pin paths of the MAC harness are at most 4.08 ns.

The following table gives the size of each unit after packing.

| Unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| frame_fifo_async | 1,189 | 516 | 44 | 2 | 0 |
| fe_link_receiver | 1,712 | 745 | 44 | 2 | 0 |
| packet_builder | 650 | 203 | 0 | 0 | 0 |
| eth_mac harness | 3,922 | 3,273 | 70 | 4 | 0 |
| sdram_controller | 4,121 | 1,875 | 94 | 4 | 0 |
| port_datapath | 3,451 | 866 | 100 | 8 | 0 |
| core_registers | 5,955 | 5,586 | 0 | 2 | 1 |

## 3. Change from the previous library

The units that hold a frame FIFO were last timed before commit b7489ad, with one seed and with all clocks at 133 MHz (receiver and SDRAM controller) or with `core_clk` at 90 MHz (MAC harness). The following table sets those figures beside the worse of the two seeds now.

| Unit and clock | Before | Now, worse seed |
|---|---|---|
| fe_link_receiver fe_clk | 128.70 | 116.46 |
| fe_link_receiver core_clk | 128.88 | 129.08 |
| eth_mac eth_tx_clk | 82.21 | 129.62 |
| eth_mac eth_rx_clk | 119.15 | 115.94 |
| eth_mac core_clk | 89.12 | 113.52 |
| sdram_controller sdram_clk | 126.12 | 118.46 |
| sdram_controller core_clk | 125.09 | 124.61 |

The registered RAM output lifted the read side by the MAC transmitter from 82 MHz to 130 MHz. The write side lost 4 MHz to 12 MHz in every instance, because the pointer check now runs through the voters.

## 4. Critical paths of the misses

**Frame FIFO write side** (`wr_clk` alone, `fe_clk` in the receiver, `eth_rx_clk` in the MAC, `sdram_clk` seed 2 in the SDRAM controller, `core_clk` seed 2 in the MAC). The path starts at one copy of `frame_start_register` or `word_count_register`, passes its voter, the adder and comparator of `consistent` (rtl/common/frame_fifo_async.v, line 106), `commit` and the next-state mux, and ends at a copy of `wr_pointer_register`. It has 10 to 18 logic steps, and about two thirds of the delay is routing. From the receiver, seed 1:

    Info:   clk-to-q  0.40  0.40 Source link_fifo.frame_start_register.register_b.q_TRELLIS_FF_Q_9.Q
    Info:      logic  0.18  6.59 Source link_fifo.commit_LUT4_Z.F
    Info:      setup  0.00  8.59 Source link_fifo.wr_pointer_register.register_b.q_TRELLIS_FF_Q_9.M
    Info: 2.71 ns logic, 5.88 ns routing

The loop can be cut by keeping `frame_start + word_count` as its own triplicated register, or by registering `consistent` and acting on it one write later. Either is an RTL change to the common library and was not tried.

**Frame FIFO read side** (`rd_clk` alone, `eth_tx_clk` seed 2 in the MAC). The path runs from `stage_word` through the 64-bit SECDED decoder into the write data of the four-entry LUT-RAM output buffer, at 7.28 ns to 7.67 ns with 9 or 10 logic steps. The `eth_tx_clk` path of seed 1 (7.72 ns) runs from the descriptor FIFO output to `stage_scrub`. In the SDRAM controller, seed 1, the worst `sdram_clk` path (8.41 ns) runs from `stage_valid` through the `issue` sum (line 281), `scrub_read` and `rd_en` to the CEB of the data EBR.

**Ethernet MAC core side** (`core_clk` seed 1). The path runs from `rx_fifo.buffer_head` through the LUT-RAM read of the FIFO output buffer and the control record fields into the 43-bit parity of `ctrl_parity` (rtl/mac/eth_mac.v, line 360), 8.81 ns with 9 logic steps and 6.79 ns of routing.

**Port datapath** (`core_clk`). The staging EBR is read without its output register (`ecc_ram_sdp` with `REGISTER_OUTPUT` left at 0), so its 4.26 ns clock-to-out, the SECDED decoder and the entry mux of `send_words_buffer` fall in one cycle:

    Info:   clk-to-q  4.26  4.26 Source staging.memory.memory.0.1.DOB1
    Info:      logic  0.18 11.42 Source stage_rd_data_LUT4_Z_25.F
    Info:      setup  0.00 14.70 Source send_words_buffer.memory.0.10$DPRAM_COMB3.WD
    Info: 6.60 ns logic, 8.10 ns routing

Setting `REGISTER_OUTPUT` to 1 on the staging RAM and adding one cycle to the send path is the expected fix.

**Core registers** (`core_clk`). The register read computes `port_start = PORT_WORD + PORT_WORDS * read_port` (rtl/system/core_registers.v, line 321), which yosys maps to a MULT18X18D. The path runs from the address decode (`port_block`) through the multiplier (3.07 ns) and two carry chains into `counter_word`, 10.86 ns to 11.20 ns. Since `PORT_WORDS` is a constant, a case table or shifts and adds for `port_start` would take the multiplier out, and the read address could also be registered ahead of the mux.

## 5. Not run or not checked

Hold was not reported by nextpnr in any of these runs and was not checked. The DELAYF and IDDRX2F of the link receiver and the `fe_eclk` domain were not timed, because stand-ins replace them. The IDDRX1F and ODDRX1F timing of the MAC pads and the RGMII interface budget were not checked by these runs. In the harness of Section 7 the three internal clocks enter on separate pins, so `eth_tx_clk90` has no phase relation to `eth_tx_clk` and the TXC output is not timed against the data.

The MAC figures of Section 2 came from a harness that was not kept, and they cannot be rerun. The harness of Section 7 (`tests/unit/eth_mac/eth_mac_timing.v` with its LPF) and its script `tests/unit/eth_mac/harness_timing.sh` are in the repository and rerun from a checkout. The pin sites and clock sources of the earlier harness were not recorded, so the MAC rows of Sections 2 and 7 compare two different harnesses.

The SDRAM controller `core_clk` figure was run at 133 MHz rather than 120 MHz in both sections, because its script sets one frequency for every clock. That script also synthesizes with `-abc9` and without the LUT adders of the other units. For the link receiver in Section 2, ABC aborted in its `&mfs` step (assertion in `Abc_LitIsCompl`) and yosys went on with the netlist that ABC had written after `&if`, so that netlist lacks the `&mfs` optimization. The abort did not recur on the RTL of Section 7. No seed other than 1 and 2 was run, and apart from the fixes of Section 6 no RTL change was tried.

## 6. After the fixes

Two of the causes above were removed and the units timed again with seed 1 only. The datapath's staging RAM output is now registered with a two-stage read, its decoded descriptors are registered, and the slot lookup left the eviction path. The frame FIFO's pointer agreement check is registered.

| Unit           | Clock    | Before (seed 1) | After (seed 1) | Target | Real |
|----------------|----------|-----------------|----------------|--------|------|
| port_datapath  | core_clk | 68.00           | 96.80          | 120    | 90   |
| frame_fifo_async | wr_clk | 138.87          | 138.77         | 167    | 125  |
| frame_fifo_async | rd_clk | 137.42          | 133.40         | 167    | 125  |

The datapath now meets its real clock alone but not the one-third margin; its worst path runs from the release queue head through the slot lookup to the scheduler's state. The FIFO alone kept its figure, so the MAC receive side, where the FIFO's write side was the worst path at 116 MHz, was not timed again and remains a listed weakness.

## 7. Current RTL

### 7.1 Method

The units were timed again on the RTL of commit e6395d5. Since Section 2 the frame FIFO decodes its descriptors with the data decoder (c9cb4d3), the SDRAM controller has narrower counters and a request queue in flip-flops (4fca31b), the MAC forms the IPv4 checksum byte-serially (23f46e7), and the port datapath keeps one output word per path (f5cb3f1). Since commit 411fa7d, `flow/ooc_unit.sh` also builds adders and comparators up to 14 bits from LUTs, as the full-design synthesis does. The five units of Section 1 were run with the same commands and targets for seeds 1 and 2. The SDRAM controller was run by `tests/unit/sdram_controller/ooc_timing.sh` once per seed, so its `core_clk` was again held to 133 MHz.

The MAC was run in the harness `eth_mac_timing` of commit 3508c3a by `tests/unit/eth_mac/harness_timing.sh`. The harness drives the core-side buses of one `eth_mac` from a 192-bit configuration shift register and an 80-bit LFSR, both fed from one input pin, and registers the 57 output bits before folding them into one flip-flop. Its LPF gives the twelve RGMII pins the port-0 sites and I/O standards of the project LPF, all in bank 0, with RXC on PCLKT0_0. The internal clocks `core_clk`, `eth_tx_clk` and `eth_tx_clk90` stand in for the PLL outputs and enter on PCLKT0_1, PCLKT1_0 and PCLKT1_1, which are free because the harness holds port 0 alone. The script synthesizes the harness as `flow/synth.sh` synthesizes the full design, places and routes both seeds in context, and prints the post-route figure of every clock. It exits with 1 when nextpnr fails or a clock has no figure, and with 2 when a target is missed.

The script was seen to fail on two broken inputs. With the RXC site changed to a pin that does not exist, nextpnr stopped while packing and the script exited with 1.

    seed 1: ERROR: IO pin 'rgmii_rxc$tr_io' constrained to pin 'Z99', which does not exist for package 'CABGA756'.
    seed 1: nextpnr exit status 125

In a copy of the harness whose receiver was clocked from `eth_tx_clk`, the receive clock had no figure and the script exited with 1.

    clock               seed 1    target
    eth_tx_clk     136.46 miss    167.00
    rgmii_rxc             none         -
    core_clk       108.42 miss    120.00

### 7.2 Results

The following table gives the post-route maximum frequencies in MHz, marked as in Section 2. The MAC receive clock is the RXC net `rgmii_rxc`, which is `eth_rx_clk` inside the MAC.

| Unit             | Clock                  | Seed 1        | Seed 2        | Target           | Real |
|------------------|------------------------|---------------|---------------|------------------|------|
| frame_fifo_async | wr_clk                 | 161.00 *miss* | 167.64        | 167              | 125  |
| frame_fifo_async | rd_clk                 | 140.49 *miss* | 137.46 *miss* | 167              | 125  |
| fe_link_receiver | fe_clk                 | 160.85        | 154.97        | 133              | 100  |
| fe_link_receiver | core_clk               | 138.26        | 150.15        | 120              | 90   |
| packet_builder   | core_clk               | 146.13        | 149.43        | 120              | 90   |
| port_datapath    | core_clk               | 106.76 *miss* | 105.42 *miss* | 120              | 90   |
| core_registers   | core_clk               | 144.57        | 137.36        | 120              | 90   |
| core_registers   | reg_clk                | 155.52        | 180.60        | 67               | 50   |
| sdram_controller | sdram_clk              | 143.18        | 140.29        | 133              | 100  |
| sdram_controller | core_clk               | 136.91        | 137.57        | 120 (run at 133) | 90   |
| sdram_controller | sdram_capture_clk      | 1282.05       | 1282.05       | 133              | 100  |
| eth_mac harness  | eth_tx_clk             | 127.39 *miss* | 133.99 *miss* | 167              | 125  |
| eth_mac harness  | eth_rx_clk (rgmii_rxc) | 143.23 *miss* | 148.61 *miss* | 167              | 125  |
| eth_mac harness  | core_clk               | 109.54 *miss* | 118.61 *miss* | 120              | 90   |

Every clock now meets its real frequency in both seeds. The harness script printed the following summary and exited with 2.

    clock               seed 1        seed 2    target
    eth_tx_clk     127.39 miss   133.99 miss    167.00
    rgmii_rxc      143.23 miss   148.61 miss    167.00
    core_clk       109.54 miss   118.61 miss    120.00

Every register-to-register crossing reported by nextpnr is short. The longest is 3.40 ns (MAC harness, seed 1), from the `eth_tx_clk` reset synchronizer to the write-side reset synchronizer of the transmit FIFO. The longest crossing of the SDRAM controller is 2.91 ns, and the pin paths of the MAC harness are at most 4.38 ns.

The following table sets the worse seed of Section 2 beside the worse seed now.

| Unit and clock             | Section 2 | Now    |
|----------------------------|-----------|--------|
| frame_fifo_async wr_clk    | 128.40    | 161.00 |
| frame_fifo_async rd_clk    | 133.71    | 137.46 |
| fe_link_receiver fe_clk    | 116.46    | 154.97 |
| fe_link_receiver core_clk  | 129.08    | 138.26 |
| packet_builder core_clk    | 165.34    | 146.13 |
| port_datapath core_clk     | 68.00     | 105.42 |
| core_registers core_clk    | 89.29     | 137.36 |
| core_registers reg_clk     | 175.75    | 155.52 |
| sdram_controller sdram_clk | 118.46    | 140.29 |
| sdram_controller core_clk  | 124.61    | 136.91 |
| eth_mac eth_tx_clk         | 129.62    | 127.39 |
| eth_mac eth_rx_clk         | 115.94    | 143.23 |
| eth_mac core_clk           | 113.52    | 109.54 |

The register block no longer maps any logic to a multiplier, and its `core_clk` path of Section 4 is gone. The RTL of the packet builder has not changed since Section 2, but its figure fell from 165 to 146 MHz. The LUT adders of commit 411fa7d are the only change on its side, although that cause was not isolated. The MAC rows compare two different harnesses.

The following table gives the size of each unit after packing, seed 1. Of the MAC flip-flops, 336 belong to the harness.

| Unit             | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD | MULT18X18D |
|------------------|--------------|------------|--------------|--------|------------|
| frame_fifo_async | 1,011        | 473        | 43           | 2      | 0          |
| fe_link_receiver | 1,502        | 751        | 43           | 2      | 0          |
| packet_builder   | 649          | 203        | 0            | 0      | 0          |
| eth_mac harness  | 2,877        | 3,300      | 50           | 4      | 0          |
| sdram_controller | 2,905        | 1,698      | 55           | 4      | 0          |
| port_datapath    | 2,075        | 929        | 39           | 8      | 0          |
| core_registers   | 5,606        | 5,685      | 0            | 2      | 0          |

### 7.3 Critical paths of the misses

**Frame FIFO read side** (`rd_clk` alone in both seeds, `eth_tx_clk` in the MAC in both seeds). This is the path of Section 4. It starts at `stage_word`, passes the 64-bit SECDED decoder (`data_decoder`, rtl/common/frame_fifo_async.v, line 302) and its double-error flag, and ends at the write data of the four-entry LUT-RAM output buffer. Alone it takes 7.12 ns and 7.28 ns with 8 logic levels, and in the MAC 7.85 ns and 7.46 ns with 9. Routing is 73% to 75% of the delay. From the MAC, seed 1:

    Info:   clk-to-q  0.40  0.40 Source mac.tx_fifo.stage_word_TRELLIS_FF_Q_53.Q
    Info:      logic  0.18  4.23 Source mac.tx_fifo.data_decoder.parity_LUT4_Z.F
    Info:      setup  0.00  7.85 Source mac.tx_fifo.output_buffer.memory.0.14$DPRAM_COMB3.WD
    Info: 2.02 ns logic, 5.84 ns routing

A register between the decoder and the output buffer would take the decoder out of this cycle at the cost of one cycle of read latency. It is an RTL change to the common library and was not tried.

**Frame FIFO write side** (`wr_clk` alone, seed 1). The worst write-side path starts at `desc_word`, passes the SECDED encoder of the zero-padded descriptor (`desc_encoder`, line 208) and ends at the write data of the descriptor LUT RAM in `desc_fifo`. It takes 6.21 ns with 7 logic levels, of which 4.56 ns is routing. Seed 2 has the same path at 5.97 ns and meets the target.

**MAC receive side** (`eth_rx_clk`, both seeds). Both paths start at one copy of the triplicated `wr_pointer_register` of the receive FIFO and pass its voter. In seed 1 the path goes on through the 10-bit increment `wr_pointer_plus` (line 122), which the flow builds from LUTs, and the next-state mux into another copy of the write pointer. It takes 6.98 ns with 10 logic levels and 69% routing. In seed 2 it goes on through the subtraction `used` (line 95) and its compare into the `space` register, 6.73 ns with 9 logic levels and 70% routing. Holding the increment as its own triplicated register, or leaving these adders on a carry chain, would shorten both paths. Neither was tried.

**MAC core side** (`core_clk`, both seeds). This is the path of Section 4. It starts at `rx_fifo.buffer_head`, reads the LUT-RAM output buffer of the receive FIFO, passes the 44-bit SECDED decoder of the control record (`record_decode`, rtl/mac/eth_mac.v, line 334) and ends at `ctrl_parity` (line 360). It takes 9.13 ns with 11 logic levels and 74% routing in seed 1, and 8.43 ns with 9 logic levels and 76% routing in seed 2. Seed 2 misses the target by 0.10 ns. Forming the parity from the registered record in a second stage would cut the path, but it changes the timing of the control interface and was not tried.

**Port datapath** (`core_clk`, both seeds). The staging RAM path of Section 4 is gone. The path starts at `desc_read_buffer`, reads the 16-entry LUT-RAM descriptor store (`desc_ram`, rtl/datapath/port_datapath.v, line 237), passes the SECDED decoder of the 80-bit descriptor and the subtraction of `desc_last_word` (line 258), and ends at `copy_last`. It takes 9.37 ns with 10 logic levels in seed 1 and 9.49 ns with 9 in seed 2, and 77% to 79% of it is routing. From seed 1:

    Info:   clk-to-q  0.40  0.40 Source desc_read_buffer_TRELLIS_FF_Q_1.Q
    Info:      logic  0.18  1.88 Source desc_ram.memory.0.0$DPRAM_COMB3.F
    Info:      logic  0.18  9.05 Source desc_last_word_LUT4_Z_1.F
    Info:      setup  0.00  9.37 Source copy_last_word_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_1.M
    Info: 2.19 ns logic, 7.17 ns routing

Registering the decoded descriptor ahead of `desc_last_word` would cut the path at the cost of one cycle per descriptor fetch. It was not tried.

## 8. Registers after the decoders

### 8.1 Changes

Two misses of Section 7.3 were cut with a register. In the frame FIFO (commit 3728f4a) the decoded word and its double-error flag are registered ahead of the LUT-RAM output buffer (`decoded_word`, `decoded_double`). The output buffer grew from four to eight entries, which fit in the same LUT RAM, and a read is issued while fewer than five words are in flight, so a frame still streams at one word per read cycle. A scrub read is now held off in the cycle in which a descriptor is popped, because its word would take the decode cycle of the new head descriptor and delay the next frame. Without this hold-off, one bench left two back-to-back frames seven read cycles apart. The read latency grew by one read cycle. Back-to-back frames now leave six read cycles apart, where the old RTL gave five in the bench (six by its logic when a scrub read met the descriptor pop), and the first word on an empty FIFO leaves within one write and ten read cycles of its commit instead of nine. The old bounds, which the specification did not give, failed on the new RTL in all three frame FIFO benches (6 of 1,185 checks). Section 2.2 of the Specification now gives the new bounds, and the bench checks them in place of the old ones.

In the port datapath (commit 09c1490) the index of the last payload word is no longer subtracted from the decoder output. It is formed from `header_length`, which holds the decoded length from the cycle after the fetch, and is loaded into `copy_last` or `send_last` with header word 2, before the first payload read. The datapath has no new register and its header fetch keeps its cycle count.

The new FIFO registers are data and flags of the read pipeline. `decoded_word` and `decoded_double` are covered like `stage_word` by the ECC events and the end-to-end checks. The third bits of `stage_valid`, `stage_first` and `stage_last` are single flip-flops like the two bits before them, so an upset in one of them does what an upset in the second bit did before. The triplicated pointers are unchanged.

### 8.2 Results

The units were run with the commands of Section 1 and the MAC with the harness script of Section 7.1, for seeds 1 and 2. The runs before the change were repeated on commit 677f648 and gave the figures of Section 7.2 to the last digit. After the change the frame FIFO and the MAC were run on commit 3728f4a and the datapath on commit 09c1490. The following table gives the post-route maximum frequencies in MHz.

| Unit             | Clock                  | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 | Target | Real |
|------------------|------------------------|----------------|----------------|---------------|---------------|--------|------|
| frame_fifo_async | rd_clk                 | 140.49 *miss*  | 137.46 *miss*  | 164.37 *miss* | 142.35 *miss* | 167    | 125  |
| frame_fifo_async | wr_clk                 | 161.00 *miss*  | 167.64         | 155.21 *miss* | 152.56 *miss* | 167    | 125  |
| eth_mac harness  | eth_tx_clk             | 127.39 *miss*  | 133.99 *miss*  | 131.54 *miss* | 140.47 *miss* | 167    | 125  |
| eth_mac harness  | eth_rx_clk (rgmii_rxc) | 143.23 *miss*  | 148.61 *miss*  | 143.60 *miss* | 148.61 *miss* | 167    | 125  |
| eth_mac harness  | core_clk               | 109.54 *miss*  | 118.61 *miss*  | 114.03 *miss* | 115.51 *miss* | 120    | 90   |
| port_datapath    | core_clk               | 106.76 *miss*  | 105.42 *miss*  | 121.30        | 120.79        | 120    | 90   |

The datapath now meets its target in both seeds, with 0.05 ns to spare in seed 2. Its worst path still reads `desc_ram` through the 80-bit decoder, but it now ends at registers loaded from the decoded fields (`copy_slot`, which drives `sd_wr_slot`, in seed 2), 8.24 ns and 8.28 ns with 9 logic levels and 76% routing:

    Info:   clk-to-q  0.40  0.40 Source desc_read_buffer_TRELLIS_FF_Q_1.Q
    Info:      logic  0.18  1.64 Source desc_ram.memory.0.13$DPRAM_COMB1.F
    Info:      logic  0.18  8.16 Source desc_LUT4_Z_14.F
    Info:      setup  0.00  8.28 Source sd_wr_slot_TRELLIS_FF_Q_7.DI
    Info: 2.02 ns logic, 6.26 ns routing

The FIFO read side gained 24 MHz in seed 1 and 5 MHz in seed 2 but still misses. The output buffer has left the path, which is now the 64-bit decoder alone, from `stage_word` through the parity tree of `data_decoder` into `decoded_word` or `decoded_double`. It takes 6.08 ns and 7.03 ns with 8 logic levels alone, and 7.60 ns and 7.12 ns with 10 and 9 logic levels in the MAC, with 70% to 74% routing. From the FIFO alone, seed 2:

    Info:   clk-to-q  0.40  0.40 Source stage_word_TRELLIS_FF_Q_2.Q
    Info:      logic  0.18  1.68 Source data_decoder.parity_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
    Info:      logic  0.18  6.71 Source word_double_LUT4_Z.F
    Info:      setup  0.00  7.03 Source decoded_double_TRELLIS_FF_Q.M
    Info: 1.84 ns logic, 5.19 ns routing

The correction of every data bit waits for the overall parity of 72 bits, which synthesis builds six or seven LUTs deep. Correcting on the syndrome alone would take the parity out of the data path, because a word with a nonzero syndrome and even parity is flagged as uncorrectable anyway. The descriptor of the read side is decoded by the same decoder into `desc` in one cycle, so splitting the decoder with a register would also lengthen the descriptor decode. Neither was tried.

The write side of the FIFO has the same RTL as before, but it lost 6 MHz and 15 MHz and now misses in both seeds. Its worst path is the pointer path of Section 4, from one copy of `wr_pointer_register` through its voter and the next-state logic of `frame_start` and `wr_pointer` into another copy, 6.44 ns and 6.55 ns with 8 logic levels and 72% routing. The loss comes from placement alone, and the fix of Section 4 was not tried. The MAC receive clock moved by less than 1 MHz. The MAC core clock still has the path of Section 7.3 from `rx_fifo.buffer_head` through the output buffer, which now has a third address bit, into `ctrl_parity`, 8.77 ns and 8.66 ns, and it moved by 4.49 MHz and -3.10 MHz.

The following table gives the size of each unit as synthesized alone by `flow/ooc_unit.sh` (`synth_ecp5 -nowidelut`). LUT sites count LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

| Unit             | LUT sites before | LUT sites after | Flip-flops before | Flip-flops after |
|------------------|------------------|-----------------|-------------------|------------------|
| frame_fifo_async | 1,009            | 1,008           | 473               | 543              |
| port_datapath    | 2,065            | 2,091           | 929               | 929              |

The FIFO gained 70 flip-flops (the 64-bit decoded word, its flag, three stage bits and one more bit in each buffer pointer), which is 1,400 flip-flops over its 20 instances. The output buffer kept its 17 TRELLIS_DPR16X4. The datapath gained 26 LUTs with no new register. In the full design synthesized by `flow/synth.sh`, the FIFO change took the flip-flops from 42,852 to 44,204 and the LUT4 cells from 68,947 to 69,096 (commit 677f648 against commit 3728f4a), with CCU2C, TRELLIS_DPR16X4 and DP16KD unchanged. The full design was not synthesized on commit 09c1490.

### 8.3 Tests

The following table gives the tests run on each commit.

| Test                                        | Commit 3728f4a                   | Commit 09c1490                   |
|---------------------------------------------|----------------------------------|----------------------------------|
| `tests/run_unit.sh common_fifo icarus`      | 1185 passed, 0 failed            | 1185 passed, 0 failed            |
| `tests/run_unit.sh fe_link_receiver icarus` | 128 passed, 0 failed             | 128 passed, 0 failed             |
| `tests/run_unit.sh eth_mac icarus`          | 102 passed, 0 failed             | 102 passed, 0 failed             |
| `tests/run_unit.sh eth_mac verilator`       | 102 passed, 0 failed             | 102 passed, 0 failed             |
| `tests/run_unit.sh sdram_controller icarus` | 18 passed, 0 failed              | 18 passed, 0 failed              |
| `tests/run_unit.sh port_datapath icarus`    | 1572 passed, 0 failed            | 1572 passed, 0 failed            |
| `tests/top/run_top.sh short`                | 45 passed, 0 failed              | 45 passed, 0 failed              |
| `flow/lint.sh`                              | PASS                             | PASS                             |
| `make mutation`                             | RESULT PASS, 5 caught, 1 removed | RESULT PASS, 5 caught, 1 removed |

Mutation row 2 checks the LPF against the netlist of `flow/synth.sh`, which was synthesized from the RTL of commit 3728f4a for both runs. The datapath change does not touch any port of the top level.

### 8.4 Not run or not checked

The link receiver and the SDRAM controller, which hold frame FIFOs, were not timed again, and the full design was not placed. Hold was not checked, and no seed other than 1 and 2 was run. The frame FIFO read and write sides and every MAC clock still miss their targets.

No upset was injected into the new FIFO registers, and the upset campaign was not run. The argument of Section 8.1 rests on their likeness to the existing stage flags. In the datapath `header_length` now also sets the payload word count. An upset in it between the fetch and header word 2, three cycles or more, now changes the number of payload words read as well as the length field of the header, where it changed only the length field before. `copy_last` and `send_last` were already single registers held for the whole payload.

## 9. SDRAM controller after the capture change

### 9.1 Cause

With the capture clock at 270 degrees (runs/pin-timing.md) `sdram_clk` fell to 130.55 MHz on seed 1, below the 133 MHz of the one-third margin. The path started at a copy of the write buffer's read-side reset synchronizer, passed its voter, because the frame FIFO gated `out_valid` with the voted reset, and went on through the sequencer's pop, `output_free`, `leave`, `take`, `issue` and the read address mux to the ADB pins of the data EBR, 8 LUTs and 5.65 ns of routing. The reset net has 127 sinks. Seed 1 of main f2dd2a1 (`tests/unit/sdram_controller/ooc_timing.sh`):

    clk-to-q   0.40  0.40 write_buffer.rd_reset_c.rst_TRELLIS_FF_Q.Q
    logic      0.18  1.12 write_buffer.committed_register.rst_LUT4_Z.F
    logic      0.18  2.98 write_buffer.output_free_LUT4_Z.F
    logic      0.18  5.84 write_buffer.issue_LUT4_Z.F
    setup      0.17  7.66 write_buffer.data_memory.memory.0.0.ADB13
    2.01 ns logic, 5.65 ns routing

The gate changed no value, since the same reset clears `output_full` asynchronously.

### 9.2 Fix and proof

Commit 54cf51d takes `out_valid` from `output_full` alone, so `output_free` is one LUT of four registers and the reset voter leaves the path (15 LUTs fewer in the controller). `tests/unit/common_fifo/equivalence.sh f2dd2a1` proves the new frame FIFO equal to the old one for the parameter sets of the link FIFO, the MAC transmit FIFO and the SDRAM write and read buffers (40,691, 40,651, 40,701 and 40,606 points, `equiv_simple` and `equiv_induct`, RAM mapped to flip-flops). On a copy with `out_valid = output_full || checking` it leaves `out_valid` unproven in each set and exits 1. The proof matches state by name and assumes a common start for the data registers and the RAM, which have no reset.

### 9.3 Results

The following table gives the script's figures, every clock constrained at 133 MHz, before (f2dd2a1) and after (54cf51d).

| Clock     | Seed 1        | Seed 2 | Seed 3 | Seed 4        | Target |
|-----------|---------------|--------|--------|---------------|--------|
| sdram_clk before | 130.55 *miss* | 134.41 | 139.26 | 116.23 *miss* | 133 |
| sdram_clk after  | 147.34        | 139.49 | 136.84 | 136.61        | 133 |
| core_clk before  | 131.18        | 133.23 | 136.37 | 131.32        | 120 |
| core_clk after   | 123.62        | 125.91 | 129.97 | 131.16        | 120 |

The worst `sdram_clk` paths are now the sequencer's end-of-burst compare into the `write_beat` enable (6.79 ns, seed 1) or its transfer choice, and the write buffer's unread count into the EBR enable (7.17 ns, seed 2). The other users of the FIFO, timed on seeds 1 and 2 with the scripts of Section 7.1, moved within their spread: link receiver `core_clk` 137.36 and 131.46 MHz (139.94 and 132.35 before), MAC harness `eth_tx_clk` 138.91 and 146.63 MHz (132.66 and 135.67 before, still below its 167 MHz target on the transmit FIFO's unread compare). The unit benches of the common library, SDRAM controller (Icarus and Verilator), link receiver, MAC and port datapath and the lint passed on 54cf51d.

### 9.4 Not checked

Seeds 3 and 4 leave about 0.2 ns to the margin. `core_clk` fell on every seed, to 123.62 MHz on seed 1, because synthesis maps the unchanged write-side encoder cone one LUT deeper. The worst paths were ranked from the routed net delays with fixed cell delays beside nextpnr's single critical path per clock.

## 10. MAC after the ARP handshake change

The MAC was placed and routed in its harness by `SEEDS="1 2" tests/unit/eth_mac/harness_timing.sh` (nextpnr-ecp5 0.11.1, in context with the harness LPF) on the working tree of 99a25e9, which carried a 4-bit core reset count with the addresses, and of b9ca6da, which holds the reply while the receiver's core reset is seen (runs/design-faults.md, Section 6). The targets are the one-third margins, 167 MHz for `eth_tx_clk` and `rgmii_rxc` and 120 MHz for `core_clk`. The following table gives the post-route maximum frequencies in MHz, with those of 54cf51d from Section 9.3.

| Clock      | 54cf51d, seeds 1 and 2 | 99a25e9, seeds 1 and 2 | b9ca6da, seeds 1 and 2 | Target |
|------------|------------------------|------------------------|------------------------|--------|
| eth_tx_clk | 138.91, 146.63         | 135.91, 136.78         | 151.42, 152.14         | 167    |
| rgmii_rxc  |                        | 147.17, 143.99         | 152.70, 146.09         | 167    |
| core_clk   |                        | 154.46, 151.38         | 150.44, 148.63         | 120    |

On 99a25e9 the worst `eth_tx_clk` paths of both seeds run from the transmit FIFO's unread count (`unread_register.copy_c`) into its scrub logic (7.36 and 7.32 ns), the path of the earlier runs, and the worst `rgmii_rxc` path of seed 1 runs from the receive FIFO's write-side reset synchronizers to its frame-start register. Neither the count compare nor the new crossing bit appears on a worst path. The harness still misses its 167 MHz targets for `eth_tx_clk` and `rgmii_rxc` on the transmit and receive FIFO paths, as before, and the figures moved within the spread of earlier runs. On b9ca6da nextpnr's worst `eth_tx_clk` paths start at the transmit FIFO's unread count (seed 1) and scrub logic (seed 2), and its worst `rgmii_rxc` paths start at the receiver's header position into its IPv4 address compare (seed 1) and at the receive FIFO's write-side reset synchronizers (seed 2), none at the handshake. Only nextpnr's single critical path per clock was read, and seeds 3 and 4 were not run.
