# Top-Level Short Case

## 1. Run

The short case of tests/top/run_top.sh ran under Verilator on commit 2ec0da8 (the engine with probes), with the real top level, all eight links, four ports and both SDRAM channels. Front-end frames come from `refmodel.stimulus --seed 1 --frames 24 --connections 4 --max-payload 256 --error-rate 0.05`, and the far-end peers lose data frames and control frames at their configured rates, withhold the credit of one connection for 40 us, go silent for 20 us, and the RXC of port 3 stops for 30 us. The build took 45 s and the run 140 s of wall time for 1,232 us of simulated time (391 us of traffic).

The following table lists what each far-end peer counted.

| Port | Delivered | Bytes | Retransmissions | Duplicates dropped | Data frames lost | Control frames lost | Probes answered |
|------|-----------|-------|-----------------|--------------------|------------------|---------------------|-----------------|
| 0    | 36        | 6,174 | 0               | 0                  | 0                | 5                   | 4               |
| 1    | 41        | 4,590 | 6               | 4                  | 2                | 2                   | 4               |
| 2    | 36        | 5,842 | 3               | 2                  | 1                | 4                   | 4               |
| 3    | 40        | 6,264 | 9               | 8                  | 1                | 5                   | 4               |

```
check_delivery: 16 connections, 186 frames in 153 packets, 22870 bytes, all delivered once and in order
trace_port1.txt: 275 events replayed, all match (CFG=3 CMD=4 CTRL=129 DONE=47 NEW=41 PROBE=4 REL=47)
testbench: 38 passed, 0 failed
44 passed, 0 failed
```

Every payload arrived exactly once, in order on the ordered connections, no protocol or order error was seen, and every port's engine trace replays against the reference model. The same case with the behavioural engine model in place of the RTL engine also passes (117 s wall).

## 2. Before and after

| Engine           | Result                | Cause                                              |
|------------------|-----------------------|----------------------------------------------------|
| commit cfae200   | nothing delivered     | no PROBE, so no connection left OPENING            |
| commit 2ec0da8   | 44 passed, 0 failed   | probes decided at each connection's scrub visit    |

An earlier run with the behavioural engine found every SDRAM read shifted by one 32-bit beat. The capture clock of the top level lagged by 180 degrees while the controller's capture latency was set for 90; the PLL phase was changed to 90 degrees.

## 3. Longer cases

The cases dr01, retransmit and stall ran under Verilator on a clean export of commit 3dafb38, side by side with place-and-route runs. The stall case first stopped at its file read, because one link needs 71,166 stimulus words and the testbench held 65,536, and the runner now sizes the arrays to the stimulus (commit after 3dafb38). The following table gives the results.

| Case       | Stimulus                                  | Scenario                                           | Frames in packets | Result               | Wall time |
|------------|-------------------------------------------|----------------------------------------------------|-------------------|----------------------|----------:|
| dr01       | seed 2, 100 frames per link, 1 KB payload | credit of one connection on port 0 withheld 600 us | 800 in 747        | 42 passed, 0 failed  | 390 s     |
| retransmit | seed 3, 60 frames, 2 connections per port | 10% of data and control frames lost, credit of every port withheld 300 us | 480 in 424 | 34 passed, 0 failed | 307 s |
| stall      | seed 4, 120 frames, 1 KB payload          | credit of every port withheld for 800 us           | 900 on 4 ports    | 39 passed, 3 failed  | 1,363 s   |

In the dr01 case every port delivered 70 to 76 MB/s while the one connection waited, and in the retransmit case the peers lost 49 data frames and 65 control frames, and every payload still arrived exactly once and in order. The stall case failed on port 2:

```
RATE port=2 in_bytes=116809 in_MBps=64.4 delivered_bytes=113275 delivered_MBps=73.2
check_delivery: delivery_port2.txt:145: port 2 conn 99 order 39 differs from frame 39 at packet byte 0
check_delivery: delivery_port2.txt:159: port 2 conn 139 order 38 differs from frame 41 at packet byte 0
check_delivery: failed with 4 finding(s)
trace_port2.txt: 1562 events replayed, all match (CFG=3 CMD=4 CTRL=868 DONE=225 NEW=225 PROBE=12 REL=225)
```

No packet carried a wrong payload. Five front-end frames of port 2 were dropped when the link FIFOs of links 4 and 5 overflowed (`ev_overflow` at 1,749 to 1,860 us, fill up to 510 of 512 words), and each flagged packet is the first one after a gap. The missing frames add up to 3,534 bytes, exactly the shortfall. After the credit came back at 1,646 us the engine released the backlog one send at a time, inside control-record events that wait for room in the release queue, so it did not take a new packet for about 124 us. The port datapath, however, took no further packet from the builder while one waited for the engine's answer, so ingest stopped with 13 staging buffers free, and the link FIFOs, which last about 103 us, overflowed.

The datapath now takes packets into staging while the engine has not answered and offers them to the engine one at a time from its answer queue (commit after 5737095). The following table gives the cases before and after.

| Case       | Before               | After                |
|------------|----------------------|----------------------|
| short      | 44 passed, 0 failed  | 44 passed, 0 failed  |
| dr01       | 42 passed, 0 failed  | 42 passed, 0 failed  |
| retransmit | 34 passed, 0 failed  | 34 passed, 0 failed  |
| stall      | 39 passed, 3 failed  | 42 passed, 0 failed  |

In the stall case after the fix, port 2 filled all 16 staging buffers while packets waited for the engine, and links 4 and 5 peaked at 225 and 266 of 512 words, which leaves about 50 us of further engine wait. A longer backlog can still overflow the link FIFOs, because new packets rank below control records in the engine's dispatch.

The testbench now reads the overflow counter of every link (LINK_ERRORS) at the end of each case and fails if a frame was lost to a full link FIFO, so such a drop no longer shows up only as a payload mismatch. With the datapath before the fix the stall case fails the new check as it must:

```
link 4: 3 frames lost to a full link FIFO
link 5: 2 frames lost to a full link FIFO
8914823000 FAIL no frame lost to a full link FIFO
39 passed, 4 failed
```

With the fix, on the RTL of commit 1a5ff0f, the short case gave 45 passed, dr01 43, retransmit 35 and stall 43, each with no failure.

## 4. Full case

The full case ran under Verilator on a clean export of commit b9e103b (`tests/top/run_top.sh full`: seed 5, 400 frames per link with payloads of 1 to 1,024 bytes and up to 8 extra idles before each frame, 1% of frames with a CRC error, 10% of data and control frames lost by the peers, 16 connections). It passed in 1,108 s of wall time for 6.5 ms of simulated time:

```
RATE port=0 in_bytes=411261 in_MBps=73.4 delivered_bytes=411261 delivered_MBps=76.0
RATE port=1 in_bytes=426360 in_MBps=76.1 delivered_bytes=426360 delivered_MBps=75.9
RATE port=2 in_bytes=410266 in_MBps=73.2 delivered_bytes=410266 delivered_MBps=76.2
RATE port=3 in_bytes=409910 in_MBps=73.2 delivered_bytes=409910 delivered_MBps=76.7
check_delivery: 16 connections, 3170 frames in 2934 packets, 1657797 bytes, all delivered once and in order
43 passed, 0 failed
```

The front end offered 296 MB/s of payload over the 5.7 ms of traffic and the four ports delivered it at the same rate, with 36 retransmissions. The offered rate is below the 317.2 MB/s of the Specification, Section 8.1. With its mean payload of 523 bytes, 9 framing bytes and a mean of 4 extra idles per frame, this stimulus can offer at most about 312 MB/s at the 400 Mb/s line rate, and the testbench divides each port's bytes by the span until the last of the eight links has finished, while the links carry different byte counts.

The rate case (`tests/top/run_top.sh rate`: seed 6, 300 frames of 1,024 bytes per link, no extra idles, no losses) was added for the stated rate and ran on a clean export of commit d2ecffb in 1,133 s of wall time for 8.7 ms of simulated time. Every port was offered and delivered its share of the front-end rate:

```
RATE port=0 in_bytes=614400 in_MBps=79.3 delivered_bytes=614400 delivered_MBps=79.1
port   offered MB/s delivered MB/s
total         317.2        316.4
RESULT PASS
44 passed, 0 failed
```

`tests/top/check_rates.py` fails the case unless it offers at least 97% of 317.2 MB/s and every port delivers all its bytes at 97% of its offered rate or more. On the figures of the full case above it fails as it must (`the case offered 295.9 MB/s, below 97% of 317.2`).

## 5. Two-cycle engine steps

With the two-cycle micro-steps of commit 2cf009d the engine takes about 2.2 times as many cycles per event (Specification, Section 3.4). The short case and the long cases ran again on that RTL under Verilator, with the following results.

| Case       | Checks               | Delivered                                   |
|------------|----------------------|---------------------------------------------|
| short      | 45 passed, 0 failed  | every payload once and in order; also 45 passed with the engine model |
| dr01       | 43 passed, 0 failed  | 800 frames in 748 packets                   |
| retransmit | 35 passed, 0 failed  | 480 frames in 424 packets                   |
| stall      | 43 passed, 0 failed  | 960 frames in 901 packets, no frame lost to a full link FIFO |
| rate       | 44 passed, 0 failed  | offered 317.2 MB/s, delivered 316.1 MB/s (79.0 to 79.1 MB/s per port) |

On commit 166d435, which registers the frame FIFO's decoded word and forms the datapath's last-word index from the registered length, dr01 (43 passed), retransmit (35), stall (43) and rate (44, 316.1 of 317.2 MB/s delivered) passed again with no failure. On commit ca2b467, with the SDRAM request parity and read recovery, dr01 (43 passed), retransmit (35), stall (43) and rate (44, 316.1 of 317.2 MB/s delivered) passed again with no failure. On commit 1376e88, with the smaller engine copy, port datapath and link receiver, dr01 (43 passed), retransmit (35), stall (43) and rate (44, 79.0 to 79.1 MB/s delivered per port, 316.1 of 317.2 MB/s) passed again with no failure, in 230, 165, 270 and 925 s of simulation. On the RTL of commit db2bde7, with the stalling read pipeline of the frame FIFO, dr01 (43 passed), retransmit (35), stall (43) and rate (44, 79.0 to 79.1 MB/s delivered per port, 316.1 of 317.2 MB/s) passed again with no failure, in 289, 255, 344 and 972 s of wall time in the working tree of commit 13055c7. The full case was not run again on any of these RTLs.

## 6. eth_tx reset in mid-traffic

The eth_tx domain has one reset source, the lock of the Ethernet PLL, and has neither a soft reset nor a clock monitor. The testbench therefore asserts its reset by forcing the input of the eth_tx reset synchronizer (`dut.eth_tx_reset.arst_in`). The short case applies two such resets (`+tx_reset_port=0 +tx_reset_at_us=5 +tx_reset_gap_us=50`). The first lasts four eth_tx cycles. It is asserted at the first eth_tx edge, at least 5 us into the traffic, at which the MAC of every port is sending a frame or holds one, and at least 8 words of a frame of port 0 are written into its MAC transmit FIFO while the datapath offers a word that is not the last. The second is asserted 50 us later between two frames of port 0 and is held until the datapath offers the first word of the next one. After each reset the testbench records the transfer in the first cycle in which the FIFO's write side is out of reset. The checks follow Specification, Section 5.3, and are listed in the following table.

| Check | Condition |
|-------|-----------|
| rest of the cut frame taken in the first cycle after the reset | after the first reset, the next word of the cut frame is offered and accepted in that cycle |
| next frame taken in the first cycle after the reset | after the second reset, the first word of a frame is offered and accepted in that cycle |
| no transmit FIFO ready while eth_tx is in reset | `tx_ready` of every port is low at every core edge while `eth_tx_rst` is asserted |
| frames lost only from the transmit FIFOs at a reset | a frame accepted whole by a MAC either starts on the pins or was still in the MAC at a reset, and no frame starts while none is pending (ARP replies aside) |
| frames cut on the wire, and only those, fail the FCS | each far end counts as many bad frames as the resets cut on its port |

The far-end peers check the FCS, the Ethernet, IPv4 and UDP headers, the transport header and the frame length of every frame, and the delivery check requires every payload once and in order. The case ran under Verilator on commit eef3361:

```
869173000 eth_tx reset for 4 cycles, 8 words of a frame written on port 0, ports sending 1111, frames cut 1110
919207000 eth_tx reset between frames of port 0, ports sending 0111, frames cut 0111
919287000 eth_tx reset released after 0.1 us, next frame of port 0 waiting: 1
check_delivery: 16 connections, 186 frames in 153 packets, 22870 bytes, all delivered once and in order
testbench: 46 passed, 0 failed
52 passed, 0 failed
```

The following table gives the frame counts of each port over the run. Frames started exclude the ARP reply of port 0, and frames lost are those accepted by the MAC and not yet started on the pins when a reset came.

| Port | Accepted whole | Started | Lost in the MAC | Cut on the wire | Bad frames at the far end | Retransmissions |
|------|----------------|---------|-----------------|-----------------|---------------------------|-----------------|
| 0    | 43             | 41      | 2               | 1               | 1                         | 4               |
| 1    | 49             | 48      | 1               | 2               | 2                         | 4               |
| 2    | 45             | 44      | 1               | 2               | 2                         | 5               |
| 3    | 47             | 47      | 0               | 1               | 1                         | 2               |

No protocol or order error was seen, and every engine trace replays against the reference model. The same case with the behavioural engine model passes all 52 checks. Its first reset found every port with a frame on the wire, and its held reset lasted 0.6 us.

The case was seen to fail on a planted fault. In a scratch copy of commit eef3361, the write condition of `rtl/common/frame_fifo_async.v` was reduced to `in_valid && in_ready`, which removes the drop of words up to the next first word after a reset. The tail of the cut frame was then committed as a frame of its own, and the MAC sent it with the IPv4 length of the whole packet and payload bytes in place of the transport header:

```
870541000 far_end_peer 0: IPv4 total length (169)
eth_tx reset port=0 offered=43 started=42 lost_in_fifo=2 unexpected=1 cut_on_wire=1 bad_frames=1 ready_in_reset=0
1276823000 FAIL no transport protocol error at the far ends
1276823000 FAIL frames lost only from the transmit FIFOs at a reset
50 passed, 2 failed
```

Every payload was still delivered once and in order, because the far end dropped the frame with the wrong header and the packet was sent again, so the failure comes from the header check and the frame count. The following table compares the two runs.

| RTL | Result | Port 0 at the far end |
|-----|--------|-----------------------|
| commit eef3361 | 52 passed, 0 failed | one bad frame, the one cut on the wire |
| first-word drop removed | 50 passed, 2 failed | one bad frame, and the tail of the cut frame sent as a frame with a good FCS |

Run one after the other, with one or two Icarus runs beside them, the short case took 107 s of wall time on commit e87fc97 (29 s build) and 117 s and 95 s on commits eab4afc and eef3361 (30 s build). `make top`, which runs the short case with the RTL engine and with the engine model side by side, took 111 s on commit e87fc97 and 94 s and 117 s on commits eab4afc and eef3361. The resets thus add less than the spread between runs, and the case stays in the short case. It simulates 1,276.8 us against 1,458.8 us without the resets, because the last delivery of port 3 comes about 185 us earlier, which was not analysed further. Under Icarus the case gave the same log lines and frame counts, with 52 passed, in 850 s of wall time on commit eab4afc and 672 s on commit eef3361. An Icarus run of commit 92aad65 showed every TX_CTL pin going from zero to unknown before the power-up reset of eth_tx, a posedge that the frame count of that commit took for a start. Commit eab4afc ignored it only because `frame_arp` was unknown at the same time, and commit eef3361 counts only a rise to one.

The netlist smoke case leaves the scenario out, because the netlist wrapper carries no MAC probes, and it was not run. Line coverage, the four-state release run and the long cases were not run again either, and the planted fault was run under Verilator only. The resets of the sdram, core and fe domains alone are not applied in mid-traffic by any top-level case.

## 7. Not run

The four-state run under Icarus (about 1.5 us of simulated time per second, so the short case would take 20 to 30 minutes), the run on the synthesized netlist and line coverage were not run. The replay does not check timeouts, because the trace has no SWEEP lines, and slot numbers are checked for ownership only (`--alloc any`).

## 8. Resets of one domain alone

### Cause

Specification, Section 5.3 gives the effect of a reset of each domain while the others run, and Section 5.2 requires that no interface accepts a transfer while the logic behind it is in reset. Until now only eth_tx was reset in mid-traffic (Section 6), and eth_rx only through the clock loss of port 3. The new cases reset the sdram, fe, core, reg and eth_rx domains alone, each in mid-traffic and each with an access in the first cycle after the reset ends.

### Cases

Each case is a run of `tests/top/run_top.sh reset_<domain>` under Verilator with the real top level, all eight links, four ports and both SDRAM channels, and peers that lose 3% of data and control frames. The testbench asserts the reset by forcing the input of the domain's reset synchronizers (`+reset_domain`), which the PLL lock or the clock monitor drives in the design. No domain has a reset input of its own, and the core and reg resets share the core PLL lock, so forcing the synchronizers is the only way to reset one of them alone. Front-end frames come from `refmodel.stimulus --seed 7 --frames 32 --connections 4 --max-payload 256`. The core case sends 64 frames of 512 to 1,024 bytes per link instead, because the ports are set up again over SPI after its reset, which takes about 1 ms, and smaller packets overflow the link FIFOs even without a reset (a run of that stimulus with 1 to 256 bytes and no reset lost 59 to 81 frames per link, below the smallest mean packet of Specification, Section 8.4).

The following table gives the scenario and the checks of each case.

| Case | Reset and first access | Checks of the testbench |
|------|------------------------|-------------------------|
| reset_sdram | `sdram_reset` input for 2 us while a copy of a packet is 4 words into the write buffer of channel 0. The copy still offered in the first core cycle after the reset ends. Every connection that an SDRAM read error resets is opened again with the next incarnation, as the crate controller does (Specification, Section 6.4). | no write taken and no read word offered while a channel's core side is in reset; a copy offered in the first cycle and taken within 2 cycles; both channels run their initialization again (two mode register sets); SDRAM timing and protocol; every reset connection opened again |
| reset_fe | `fe_reset` input for 1 us while the builder of port 0 is inside a frame of link 0 | no word taken from a link FIFO in reset; link FIFO empty in the first cycle after the reset; the builder held part of a frame when its link FIFO reset; every link lost alignment and aligned again |
| reset_core | the three core synchronizers for 40 us after a release of port 0; a register read and write during the reset; a write that waits at the register crossing when the reset ends; ports set up and every connection opened again with the next incarnation | read during the reset returns 0xDEAD0BAD and sets BUS_STATUS; the write during the reset is not performed; no register access taken in reset; the waiting write taken in the first reg cycle after the reset and performed; port configuration at its reset values; no packet or record taken for 4,096 cycles of tracker rebuild |
| reset_reg | reg synchronizers for 0.5 us inside an SPI write frame, then a second reset and an SPI write frame that starts in the first reg cycle after it | the cut write is not performed; the write of the first cycle is performed; core registers keep their values; every clock present afterwards; no clock declared lost and no receiver reset by the reg reset |
| reset_eth_rx | `eth_rx_reset[1]` input for 200 ns, 16 ns into a frame from the far end of port 1, so the frame is still on the wire in the first RXC cycle after the reset | no record written to the receive FIFO in reset; the cut frame is not taken as good; the next frame is taken |

The delivery check (`tests/top/check_delivery.py`) takes the frames that a reset may lose from a window that the testbench writes. A frame of link n may be lost when its index on the link is at least the number of frames in packets that the builder had closed before the reset (fe) or 0 (core, sdram), and below the number of frames that the sender had started when every receiver was aligned again (fe) or when the connections were open again (core, sdram). Every other frame must be delivered once and in order. Lost frames of a connection form one run between two packets, so a packet that holds part of a cut frame fails. After a core or sdram reset a connection may continue under one new incarnation (`--reopen`), and its frames may then be lost only before the first packet of an incarnation or, on an unordered connection, where one class was held back. In the sdram case only the connections reset by a read error may lose frames. The pytest cases of `tests/top/test_check_delivery.py` include a cut packet, a loss outside the window, a second lost run, a gap inside one incarnation, a return to an old incarnation and a loss by a connection not named, and each is rejected.

### Results

The following table gives the results with the testbench of commit 7e5ccef on the RTL of commit 5c3e173.

| Case | Result | Wall time | Delivery |
|------|--------|----------:|----------|
| reset_sdram | 43 passed, 2 failed | 172 s | 249 of 256 frames, the 7 lost all of connection 190 of port 3, reset by a read error and opened again |
| reset_fe | 42 passed, 1 failed | 167 s | a cut packet on port 0 |
| reset_core | 52 passed, 0 failed | 323 s | 270 of 512 frames, every frame started after the connections were open again delivered |
| reset_reg | 41 passed, 8 failed | 349 s | 1,114 to 1,287 of 7,704 to 8,754 bytes per port before the time-out |
| reset_eth_rx | 48 passed, 0 failed | 118 s | every payload once and in order |
| short | 52 passed, 0 failed | 126 s | unchanged |

reset_fe, reset_reg and reset_sdram run in `make full` and are listed in `tests/known_misses.txt`. Every engine trace replays against the reference model in all five cases, the core case with its RESET line.

### Failures

**reset_fe, a cut packet reaches the far end.** The reset came at 861.29 us with the builder of port 0 in state FRAME on link 0, one word (8 bytes) into frame 2 of that link (169 bytes, connection 165, class 1). The link FIFO's read side (`link[0].receiver.link_fifo.rd_side_rst`) emptied the FIFO under the open frame. `rtl/frontend/packet_builder.v` has no input that tells it so: `take` is `state == FRAME && head_valid && out_free`, the builder resets only with `core_rst`, and `a_frame_first`/`b_frame_first` are not used. It therefore stays in FRAME with `packet_conn`, `packet_class` and `fill` of the cut frame, takes the first word of the next frame that arrives after the links align again (frame 4, 54 bytes) as the rest of the cut frame, and joins frame 5 (4 bytes) in GAP. Frame 3 of link 0 was lost in the emptied FIFO, which the window allows. `packet_error` stays low, so the datapath asks the engine for a slot and the packet goes out with a good FCS (the check counts the frames of the connection, in which frame 5 is frame 4 of the link):

```
check_delivery: delivery_port0.txt:5: port 0 conn 165 order 1 differs from frame 5 at packet byte 0
```

The delivered packet (order 1, sequence 1, 66 bytes) holds the first 8 bytes of frame 2 and frames 4 and 5 of link 0. Specification, Section 3.2 requires that such a packet is dropped. Here the next frame belonged to the same connection and class, but the builder does not compare them, so the tail could as well be another connection's frame.

**reset_reg, every clock declared lost.** `rtl/system/clock_monitor.v` loads `own <= 8'h80` on `reg_rst_tmr[c]`, so bit 7 (lost) of every copy is set by a reg reset, and `lost[k]` holds for all five clocks until 50 windows with toggles have passed. `readout_top` feeds `clock_lost[3:0]` to the eth_rx reset synchronizers, `clock_lost[4]` to the fe reset and `clock_lost_tmr` to the port-down flags of the engines. The testbench saw the lost flags or a receiver reset for 5,582 reg cycles (111.6 us), and the engine of port 0 went down at core cycle 77,701 and up at 87,747. The front-end traffic ended inside that time, so most frames were lost in the fe reset and the case timed out. Specification, Section 5.3 says that a reg reset restarts the clock monitors in the state present. Either reading of that sentence (present, or the state at the reset) excludes declaring running clocks lost. The SPI checks of the case passed: the cut write was not performed, the write in the first cycle after the reset was, and the core registers kept their values.

**reset_sdram, no refresh during the new initialization.** Both channels ran their initialization again (two mode register sets), and no write was taken nor read word offered in reset. The copy offered in the first cycle after the reset was taken one cycle later, after the controller's grant (`write_busy` is clear after `core_link_rst`), and by the RTL (`write_discard`) the rest of a copy cut by the reset is taken and dropped, which the testbench did not check word by word. `rtl/sdram/sdram_sequencer.v` enters ST_INIT_WAIT on `rst` and waits 200 us with no refresh while the array holds live slots, as Specification, Section 3.7 states. Section 3.7 also states that refresh is issued at the assumed interval (7.8 us), and the two conflict during the wait. The SDRAM model reports the refresh interval exceeded from 70.8 us after the reset, when its debt passes 8 intervals, and keeps reporting after the initialization, because the controller then refreshes once per interval and the debt of about 26 intervals is never paid back. Only the first report is a new violation. The stated loss was seen: packet (port 3, connection 190, slot 4) was accepted 142 cycles before the reset and its copy was the one cut. Its first send (REL at core cycle 98,451, not a retransmission) was read from SDRAM, which Specification, Section 3.6 does only once all 16 staging buffers were taken while its copy counted as complete. The read failed (RDERR at cycle 99,475) and reset the connection. The testbench opened it again (one try), and its 7 lost frames fall in the window.

### Planted faults

Each fault was put into a copy of the RTL outside the repository and the case was run on it with `TOP_FILE_LIST` and `TOP_TAG`. Two candidate fixes were run the same way, to show that the failing cases pass once the cause is gone. Neither fix is committed.

| Case | RTL change | Result | Caught by |
|------|------------|--------|-----------|
| reset_fe | candidate fix: the builder closes its packet with `packet_error` when a first word arrives while a frame is open | 43 passed, 0 failed; 239 of 256 frames, 17 lost of 36 in the window | |
| reset_fe | RTL of main (the fix removed) | 42 passed, 1 failed | delivery check, cut packet |
| reset_reg | candidate fix: `own <= 8'h00` on reset | 49 passed, 0 failed | |
| reset_reg | candidate fix plus `spi_slave` reset tied low | 48 passed, 1 failed | SPI write cut by the reg reset is not performed |
| reset_core | `req_ready` of `core_registers` tied high | 49 passed, 3 failed | no register access taken while the core is in reset (3 taken); register write taken in the first cycle after the reset; register write of the first cycle performed and answered |
| reset_sdram | `rd_error_valid` of the port datapath never set | 42 passed, 3 failed | delivery check (port 3 conn 190 order 3 class 0 where frame 2 of class 1 is next); the SDRAM protocol checks fail as on main |
| reset_sdram | header check of an SDRAM read removed (`header_mismatch` held low) | 43 passed, 2 failed, as on main | not caught: the read of slot 4 was flagged by the read data itself, so the header check was not reached in this case |
| reset_eth_rx | MAC receiver's `eth_rx_rst` tied low | 47 passed, 1 failed | the frame cut by the reset is not taken as good |

### Fixes

Commit 5ebe8f3 takes the candidate fix of the builder into the RTL. In state FRAME a first word that arrives while a frame is open closes the packet with `pkt_error` set and is left for the next packet, and Specification, Section 3.2 now says so. On the RTL of that commit reset_fe passed 43 of 43 checks under Verilator, the unit bench of the builder 19 of 19 and the short case 52 of 52, so reset_fe left the known misses.

The candidate fix of the clock monitor, a restart with every clock present, passed reset_reg (49 of 49) and a changed unit bench, but the short case then failed 2 of 52 checks. With the ports no longer down for the first 100 us, the traffic of the four ports no longer started together, so the case's first eth_tx reset found no moment in which every port was sending, and port 0 offered no next frame within 200 us of its second reset. Interface, Section 3.1 also states that every clock reads absent for about 100 us after a reg reset, which conflicts with Specification, Section 5.3. The monitor was therefore left as it is and reset_reg stays a known miss, until the two documents agree and the short case's timing is set for the new start-up. reset_sdram stays a known miss, because Specification, Section 3.7 asks for both a 200 us initialization after every sdram reset and a refresh every 7.8 us.

On the RTL of commit 9d822f1, after the stream FIFO resets of runs/area-reduction.md, Section 9.7, the five cases gave the same results: reset_core 52 passed, reset_eth_rx 48, reset_fe 43, reset_sdram 43 passed and 2 failed, and reset_reg 41 passed and 8 failed. The short, dr01, retransmit and stall cases passed 52, 43, 35 and 43 checks on the same RTL.

### Other observations

After every core reset the engines see their port down for two core cycles (PORT DOWN at core cycle 82,297 and UP at 82,299 on port 1 of the final core run), because the port-down synchronizers of `core_registers` reset to 1. Specification, Section 5.3 does not mention it, and the replay accepts it. By reading the RTL, `sdram_pads` ties DQM low, so a full-page write burst cut by an sdram reset runs on with an undriven bus until the precharge of the new initialization and writes over the rest of that row, which belongs to the cut slot. The SDRAM model counts such beats (`runaway_beats`) but the count was not read.

### Not run

The cases ran under Verilator. Under Icarus, with its check for unknown control outputs, reset_eth_rx passed 48 of 48 (765 s), reset_fe gave 42 passed, 1 failed with the same cut packet (1,006 s), and reset_sdram 43 passed, 2 failed with the same refresh reports and 9 frames of connection 190 lost instead of 7 (1,091 s). reset_reg gave 41 passed, 8 failed with the same lost clocks (5,582 reg cycles, 2,085 s). reset_core was not run under Icarus. No case ran on the netlist or with the engine model. The MDIO transaction cut by a reg reset, the scrub of the FIFOs during each reset, a core reset with a connection command pending, and an sdram reset with a read in flight were not provoked. Whether the SDRAM read error of the sdram case came from an uncorrectable word or from an error word was not traced. The sdram case does not fill staging long enough for frames to be dropped at the link FIFOs, so that statement of Section 5.3 was not checked. Line coverage, the four-state run and the long cases were not run again.

## 9. Pin models, port-down cases and the release runs of 384daa8

The models now carry the pin delays of Interface, Section 6 (runs/pin-timing.md). On the first runs with them, ports 0 to 2 of the short case received no frame (47 passed, 10 failed with the engine model), because the DELAYF model lost every change after the first under Verilator when its input changed again within its delay. With a queue of pending changes in the model (384daa8) the short case passed 57 of 57 with the RTL engine (717 s) and with the engine model (636 s), three runs side by side. The new cases `opening_down` and `down_opening` stop RXC of port 2 for 1,100 us with a connection OPENING and close it while the port is down (runs/design-faults.md, Section 1).

The following table gives the cases on the RTL of 384daa8, Verilator 5.046, eleven side by side beside a CI run.

| Case | Result | Wall time |
|---|---|---|
| dr01 | 48 passed, 0 failed | 1,381 s |
| retransmit | 40 passed, 0 failed | 1,102 s |
| stall | 48 passed, 0 failed | 1,504 s |
| rate | 49 passed, 0 failed, 79.0 to 79.1 MB/s delivered per port of 79.3 offered | 4,219 s |
| reset_core | 57 passed, 0 failed | 1,606 s |
| reset_eth_rx | 53 passed, 0 failed | 821 s |
| reset_fe | 48 passed, 0 failed | 1,006 s |
| reset_sdram | 48 passed, 2 failed, the listed refresh interval of both channels | 1,109 s |
| reset_reg | 46 passed, 8 failed, the listed lost clocks and the delivery they cost | 1,969 s |
| opening_down | 49 passed, 0 failed | 1,260 s |
| down_opening | 50 passed, 0 failed | 1,261 s |

The check counts rose against Section 8 by the pin checks of `run_top.sh` and the RGMII transmit and refresh checks of the testbench. `flow/run_tests.sh` reported reset_sdram and reset_reg as their listed misses, matched on their failing lines. The four-state run passed 13 of 13 under Icarus on the RTL of f94ddca (1,050 s), whose RTL and Icarus models equal those of 384daa8. The netlist smoke case passed 37 of 37 on the netlist of the same RTL (826 s). The full case was not run.

## 10. Release runs of 54cf51d

Commit 54cf51d carries the ARP mend of f2dd2a1 (runs/design-faults.md, Section 5) and the frame FIFO's `out_valid` without the reset gate (runs/unit-timing.md, Section 9), which is proved equal at the ports. The cases were run from a clean clone of that commit, thirteen side by side, and the two ARP cases afterwards on commit 2d6da30, whose RTL equals that of 54cf51d and whose testbench adds them. The following table gives the results, Verilator 5.046 with the pin models.

| Case | Result | Wall time |
|---|---|---|
| short, RTL engine | 57 passed, 0 failed | 808 s |
| short, engine model | 57 passed, 0 failed | 728 s |
| dr01 | 48 passed, 0 failed | 1,384 s |
| retransmit | 40 passed, 0 failed | 1,016 s |
| stall | 48 passed, 0 failed | 1,525 s |
| rate | 49 passed, 0 failed, 79.0 to 79.1 MB/s delivered per port of 79.3 offered | 4,249 s |
| reset_core | 57 passed, 0 failed | 1,594 s |
| reset_eth_rx | 53 passed, 0 failed | 726 s |
| reset_fe | 48 passed, 0 failed | 943 s |
| reset_sdram | 48 passed, 2 failed, the listed refresh interval of both channels | 1,083 s |
| reset_reg | 46 passed, 8 failed, the listed lost clocks and the delivery they cost | 2,057 s |
| opening_down | 49 passed, 0 failed | 1,268 s |
| down_opening | 50 passed, 0 failed | 1,253 s |
| arp_wire | 46 passed, 2 failed, the listed refresh interval of both channels | 548 s |
| arp_wait | 46 passed, 2 failed, the listed refresh interval of both channels | 602 s |

`flow/run_tests.sh` reported reset_sdram, reset_reg, arp_wire and arp_wait as their listed misses, matched on their failing lines. The four-state run passed 13 of 13 under Icarus (1,010 s). Synthesis kept the three engine copies apart at 2,537 cells each, and the design packed into 66,640 TRELLIS_COMB (79.7%), 38,579 flip-flops, 200 DP16KD, 202 I/O and 3 PLLs, with every pin checked against the bank plan. The netlist smoke case passed 37 of 37 on that netlist (822 s). The full case and the route of the full design were not run.

## 11. Release runs of b9ca6da

Commit b9ca6da holds the reply of the ARP handshake while the receiver's core reset is seen (runs/design-faults.md, Section 6). The RTL has not changed since. The cases were run under Verilator 5.046 with the pin models from three clean clones: short, `arp_wire`, `arp_wait`, the four-state run, the netlist smoke case, reset_core, reset_eth_rx and the full case on b9ca6da, and the other long cases on 0696db6, whose testbench adds `arp_late` and whose PLL model can lock the Ethernet PLL late. Up to eleven cases ran side by side beside other work, so the wall times are longer than in Section 10. The following table gives the results.

| Case | Result | Wall time |
|---|---|---|
| short | 57 passed, 0 failed | 781 s |
| full (400 frames per link, 1% CRC errors, 10% of data and control frames lost, 16 connections) | 48 passed, 0 failed, 3,170 frames in 2,875 packets delivered once and in order | 3,994 s |
| dr01 | 48 passed, 0 failed | 1,408 s |
| retransmit | 40 passed, 0 failed | 1,035 s |
| stall | 48 passed, 0 failed | 1,679 s |
| rate | 49 passed, 0 failed, 79.0 to 79.1 MB/s delivered per port of 79.3 offered | 5,218 s |
| reset_core | 57 passed, 0 failed | 1,968 s |
| reset_eth_rx | 53 passed, 0 failed | 713 s |
| reset_fe | 48 passed, 0 failed | 939 s |
| reset_sdram | 48 passed, 2 failed, the listed refresh interval of both channels | 1,058 s |
| reset_reg | 46 passed, 8 failed, the listed lost clocks and the delivery they cost | 2,255 s |
| opening_down | 49 passed, 0 failed | 1,240 s |
| down_opening | 50 passed, 0 failed | 1,207 s |
| arp_wire | 46 passed, 2 failed, the listed refresh interval of both channels | 699 s |
| arp_wait | 46 passed, 2 failed, the listed refresh interval of both channels | 723 s |
| arp_late | 49 passed, 2 failed, the listed refresh interval of both channels | 937 s |

`flow/run_tests.sh` reported reset_sdram, reset_reg, `arp_wire`, `arp_wait` and `arp_late` as their listed misses, matched on their failing lines. The four-state run passed 13 of 13 under Icarus (1,051 s). Synthesis kept the three engine copies apart at 2,537 cells each, and the design packed into 66,604 TRELLIS_COMB (79.6%), 38,579 flip-flops, 200 DP16KD, 202 I/O and 3 PLLs, with every pin checked against the bank plan. The netlist smoke case passed 37 of 37 on that netlist (1,064 s). The continuous-integration run on a clean clone of f41801a, with the engine model beside the RTL engine in its top stage, passed 8 of 8 stages. The full case ran for the first time with the pin models and the two-cycle engine. Place and route of the full design was not run.

Commit d1262bb then changed the ARP handshake to three-bit counts with a stepped copy (runs/design-faults.md, Section 6), and the cases that reach the MAC's handshake or its resets were run again on a clean clone of that commit. The following table gives the results.

| Case | Result | Wall time |
|---|---|---|
| short | 57 passed, 0 failed | 805 s |
| reset_core | 57 passed, 0 failed | 1,834 s |
| reset_eth_rx | 53 passed, 0 failed | 695 s |
| arp_wire | 46 passed, 2 failed, the listed refresh interval of both channels | 734 s |
| arp_wait | 46 passed, 2 failed, the listed refresh interval of both channels | 787 s |
| arp_late | 49 passed, 2 failed, the listed refresh interval of both channels | 886 s |

The four-state run passed 13 of 13 (1,060 s), and the netlist smoke case 37 of 37 (1,036 s) on the netlist of d1262bb, which packed into 66,750 TRELLIS_COMB (79.8%) and 38,627 flip-flops. The full, dr01, retransmit, stall, rate, reset_fe, reset_sdram, reset_reg, opening_down and down_opening cases were not run again on d1262bb; their figures above are of b9ca6da.
