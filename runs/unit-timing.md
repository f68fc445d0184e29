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

Hold was not reported by nextpnr in any of these runs and was not checked. The DELAYF and IDDRX2F of the link receiver and the `fe_eclk` domain were not timed, because stand-ins replace them. The IDDRX1F and ODDRX1F timing of the MAC pads and the RGMII interface budget were not checked by these runs. The MAC harness and its LPF are not in the repository, so the MAC figures cannot be rerun from a checkout. The SDRAM controller `core_clk` figure was run at 133 MHz rather than 120 MHz, because its script sets one frequency for every clock. For the link receiver, ABC aborted in its `&mfs` step (assertion in `Abc_LitIsCompl`) and yosys went on with the netlist that ABC had written after `&if`, so that netlist lacks the `&mfs` optimization. No seed other than 1 and 2 was run, and no RTL change was tried.

## After the fixes

Two of the causes above were removed and the units timed again with seed 1 only. The datapath's staging RAM output is now registered with a two-stage read, its decoded descriptors are registered, and the slot lookup left the eviction path. The frame FIFO's pointer agreement check is registered.

| Unit           | Clock    | Before (seed 1) | After (seed 1) | Target | Real |
|----------------|----------|-----------------|----------------|--------|------|
| port_datapath  | core_clk | 68.00           | 96.80          | 120    | 90   |
| frame_fifo_async | wr_clk | 138.87          | 138.77         | 167    | 125  |
| frame_fifo_async | rd_clk | 137.42          | 133.40         | 167    | 125  |

The datapath now meets its real clock alone but not the one-third margin; its worst path runs from the release queue head through the slot lookup to the scheduler's state. The FIFO alone kept its figure, so the MAC receive side, where the FIFO's write side was the worst path at 116 MHz, was not timed again and remains a listed weakness.
