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
