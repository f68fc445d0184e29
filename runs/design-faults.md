# Design Faults: Port Down, Packing, Eviction Count and ARP

Each fault below was first caught by a new check that failed on the RTL before its mend (65c0f82 for Sections 1 to 4), then mended. Each bench was run on the old RTL and on the mended one. Figures are from Icarus Verilog 13 and Verilator 5.046 unless a line says otherwise.

## 1. A port that is down stops its engine

Cause. In the scrub slot an OPENING connection went straight to the PROBE step, which held on PRBRDY, and the port datapath grants no PROBE while the port is down. The engine then ran no other event for as long as RXC was stopped: no packet was accepted and no command answered. The RELRDY holds of a release and of a retransmission had the same form when the release queue could not drain. An OPEN connection was not affected, because its scrub slot tests DOWN first.

Fix (8ce9c9b, e99b925, 710e1f4). The scrub slot tests DOWN ahead of the OPENING branch, and the PROBE step polls its request and leaves when the port goes down. A release or retransmission checks for room in the release queue before it changes the entry, and gives up when the port goes down: a release stops, a NAK is ignored and counted, and a timeout leaves its entry SENT for the sweep to find again. The behavioural engine model and the reference model follow (955c08b, 693e5c3); the reference replay now fails on a PROBE logged while the port is down. 710e1f4 put every event entry address back where it was, because e99b925 had moved constants on the critical path: out of context the engine reached 105.1 to 106.2 MHz on seeds 1 to 4 (104.4 to 108.5 before, 100.5 to 102.9 in between). The engine alone grew from 5,942 to 5,948 LUT4.

| Check | RTL of 65c0f82 | Mended |
|---|---|---|
| transport_engine_spec, four port-down cases (OPENING before and after the drop, release and NAK retransmission waiting for room) | 144 passed, 8 failed (`_accepts`, `_command_answered` of each) | 152 passed, 0 failed |
| top-level `opening_down` (RXC of port 2 stops 30 us after an OPENING open) | 42 passed, 2 failed: close pending after 710.2 us, 0 packets accepted | 49 passed, 0 failed (with the pin models, 384daa8) |
| top-level `down_opening` (open after PORT_STATUS reads down) | 43 passed, 2 failed | 50 passed, 0 failed (with the pin models, 384daa8) |

The two scene-setting checks of the waiting-release cases first asked for a held offer on `rel_valid`. The mended engine waits without raising it, so they failed on it (150 passed, 2 failed) and were changed to accept a packet that is accepted and not yet released (af63ae6). The outcome checks are unchanged, and the bench still fails 8 checks on the old engine.

Not checked. The top-level cases use a close, because the engine trace replay knows only OPEN and CLOSE; the configure is checked in the engine bench. A NAK walk that spans the drop checks the port only at its start, and a release that passed its port check just before the drop still leaves about 40 to 60 cycles later (counted from the microcode, not measured).

## 2. The packet builder closed packets when both links were busy

Cause. The builder closed a packet in its gap state once the other link had waited 384 core cycles, a rule that Specification, Section 3.2 does not have. With both links at the full rate, every packet closed after one to three frames.

Fix (5d3c57c). The wait of each link is kept as a backlog in link time that carries across packets, and a packet closes between frames only once the other link's backlog reaches 3,200 cycles (35.6 us). Sections 3.2, 8.4 and 8.5 give the rule and its derivation: 32-byte frames at the full rate of both links still fill 1,024 bytes within 31.8 us, and the link FIFO cover leaves 40.6 us. A bound of 3,200 cycles per packet alone filled the packets but lost 43 frames in the bench's case of mixed sizes at the link rate, which is why the backlog carries across packets. The four builders grew the design by about 650 LUT sites.

| Case (tests/unit/packet_builder) | RTL of 65c0f82 | Mended |
|---|---|---|
| 32 frames of 64 bytes on each link at the link rate | 12 packets, smallest 128 bytes | 4 packets of 1,024 bytes |
| 32 frames of 128 bytes on each link at the link rate | 17 packets, smallest 256 bytes | 8 packets of 1,024 bytes |
| bench | 21 passed, 2 failed | 23 passed, 0 failed |

The rate case still delivers 79.0 to 79.1 MB/s per port (44 passed without the pin models, 49 with them on 384daa8). Frames below 32 bytes at the full rate of both links can still close packets early, and while one link is behind, the other link's packets close after one frame.

## 3. DATAPATH_COUNT[4] counted a sent buffer

Cause. `evict_mask = held & copied & ~sending` included buffers already sent. In the cycle in which such a buffer frees itself, the evict could pick it and count it, or give up another unsent buffer a cycle before a buffer came free.

Fix (8e83d3c). Only a buffer whose packet has not been sent can be evicted, and none in a cycle in which another buffer frees itself or is dropped.

| Check (tests/unit/port_datapath, seeds 0 and 15) | RTL of 65c0f82 | Mended |
|---|---|---|
| directed: a copied buffer sent from staging with a 17th packet waiting, event 4 stays 0 | fails on both seeds | passes |
| whole run: event 4 between first SDRAM sends and that plus the packets never sent | seed 0: 121 against 94 to 111 | passes |
| bench | 3,560 passed, 4 failed | 3,564 passed, 0 failed |

## 4. ARP replies with the reset addresses after a PLL loss

Cause. The ARP handshake between receiver and transmitter kept a waiting request through every reset, and the transmitter sent it again after its own reset, while the core reset had returned the port addresses to 0. A PLL loss resets core and eth_tx together.

Fix (7e6cae9). The handshake is a pair of two-bit Gray counts. A core reset, seen on the receive clock, closes an open request, and the receiver matches no request from the start of a core reset until the addresses are offered again. An eth_tx reset alone still resends a cut reply.

| Case (tests/unit/eth_mac, oscillator stopped, RXC running) | RTL of 65c0f82 | Mended |
|---|---|---|
| (a) reply on the wire when the oscillator stops | reply with source and sender 0 and a good FCS | no reply |
| (b) request ended 1.2 us before the stop, reply waiting | reply with source and sender 0 | no reply |
| bench | 129 passed, 4 failed | 133 passed, 0 failed |

Not checked. The case runs at unit level only, so the path through the register block, PLL lock and reset synchronizers is not exercised. If RXC stops with the oscillator and returns only after the addresses are offered again, a waiting reply can still leave with the reset addresses (found by reading the RTL). A request closed by a core reset is counted by no event.

## 5. ARP reply after a PLL loss with RXC stopped

Cause. The mend of Section 4 closed an open request on the receive side only, on the core reset synchronized to RXC. When RXC stops with the oscillator that side does not run, while the transmitter forms its pending request from counts that no reset clears. After its own reset eth_tx therefore still saw the request open and sent the reply with the reset addresses once the held configuration was offered, 0.67 us after the PLLs locked, with RXC still stopped.

Fix (f2dd2a1). The core reset also reaches eth_tx, through a synchronizer of three stages. While it is asserted the transmitter offers no reply and copies back the request count in hand as if its reply had been sent, so the receiver closes the request on the handshake once RXC runs. The three stages let the count pass both synchronizer stages after the eth_tx clock returns before the copy ends.

The MAC bench stops the eth_tx clock and RXC together with all three resets, brings eth_tx back first, offers new addresses and returns RXC last, in three cases: reply on the wire, reply waiting behind a data frame, and a request matched after the eth_tx clock stopped with the Ethernet PLL locking 2 us after the core PLL. The top-level cases gate the oscillator, so the three PLL models lose lock, and stop RXC of port 2 at the same moment once every payload has been delivered: `arp_wire` with the reply on the wire (20 us stop, RXC back 120 us after the lock) and `arp_wait` with the reply waiting behind a retransmitted data frame (2 us stop, RXC back 5 us after the lock). The port addresses are written over SPI from 30 us after the lock, and a new request must then be answered once with them.

| Bench | RTL of 29e1851 | RTL of f2dd2a1 |
|---|---|---|
| MAC bench, Icarus and Verilator | 142 passed, 6 failed (a reply with source and sender 0 and a good FCS in each case) | 148 passed, 0 failed |
| MAC bench, transmitter synchronizer cut to two stages | | 146 passed, 2 failed (late-lock case) |
| top level `arp_wire` | 43 passed, 5 failed | 46 passed, 2 failed |
| top level `arp_wait` | 43 passed, 5 failed | 46 passed, 2 failed |

On the old RTL the top-level cases fail the stale reply, the zero source or sender and the far end's protocol check. On both RTLs they fail the refresh interval of both SDRAM channels, because the PLL loss resets sdram and its 200 us initialization issues no refresh, the cause listed for reset_sdram. Both cases are listed in `tests/known_misses.txt` on those lines only. The release runs of Section 10 of runs/top-level-short.md repeat them on the RTL of 54cf51d.

Not checked. A request that arrives between the lock of the core PLL and that of the Ethernet PLL is matched and then taken as answered without a reply, and no event counts it or a request closed by a core reset (seen in a unit run that was not committed). Only RXC of port 2 stops in the top-level cases, and no PLL loss falls in mid-traffic. The new cases were not run under Icarus.

## 6. ARP request after a core reset while the Ethernet PLL is unlocked

Cause. The mend of Section 5 formed a copy of the core reset in a three-stage synchronizer on `eth_tx_clk`, and the transmitter took the request count in hand as answered while that copy was asserted. Only `eth_tx_clk` edges release it, so while the Ethernet PLL was still unlocked it stayed asserted after the core reset had ended. A request that the receiver matched in that time, against the new addresses, was copied back without a reply in the first `eth_tx` cycles after the Ethernet PLL locked.

First fix, not kept (99a25e9). The MAC counted core resets in a 4-bit count that travelled with the held addresses, and the transmitter answered a request only when the request's count equalled that of its own held copy. It passed the new cases of the MAC bench but answered a request left open through sixteen resets with RXC and `eth_tx` stopped, and the Murphi model of the handshake (formal/arp_handshake.m in its first form) found a race: the receiver took the count with the `sender_open` of the cycle before the SFD, so a request whose frame started as the handshake came to rest kept the count of an earlier frame and was dropped without a reply after a reset.

Fix (b9ca6da). The receiver already closes an open request in the first `eth_rx` cycle of its core reset, which is released at least one cycle later. That reset now crosses to `eth_tx` beside the Gray count, through its own two-flop synchronizer, and no reply starts while it is seen. The transmitter takes nothing as answered during a reset. A request left open by a stopped RXC therefore waits, whatever the order of the PLL locks and however many resets pass, until RXC runs and the receiver closes it. The receiver also matches a request only if the addresses were loaded through its whole frame, because a frame that a reset cuts could end after a new load and be matched against it in part. The new top-level case `arp_late` uses a PLL model option (`+eth_pll_late_us`) that locks the Ethernet PLL 200 us after the others.

| Bench | RTL of 8456244 | RTL of 99a25e9 | RTL of b9ca6da | RTL of d1262bb |
|---|---|---|---|---|
| MAC bench with the cases of the late `eth_tx` clock, a second reset, a request across a reset and sixteen resets, Icarus and Verilator | 173 passed, 8 failed | 180 passed, 1 failed (sixteen resets) | 181 passed, 0 failed | |
| the same with the two review cases | | | 186 passed, 3 failed | 188 passed, 1 failed (the listed uncounted frame) |
| the same without the reply hold, Icarus | | | 173 passed, 8 failed | 180 passed, 9 failed |
| the same without the whole-frame rule, Icarus | | | 179 passed, 2 failed | 186 passed, 3 failed |
| top level `arp_late` | 47 passed, 4 failed | 49 passed, 2 failed | 49 passed, 2 failed | 49 passed, 2 failed |
| top level `arp_wire`, `arp_wait` | 46 passed, 2 failed | | 46 passed, 2 failed each | 46 passed, 2 failed each |

On 8456244 `arp_late` fails the reply and MAC event 1 checks: the request ends 119.9 us after the core PLL locks and is taken by the receiver, the Ethernet PLL locks 80 us later, and no reply follows. On b9ca6da the reply leaves 0.72 us after the Ethernet PLL locks, with the addresses written after the loss. All top-level ARP cases fail the listed SDRAM refresh interval of both channels, as in Section 5. With the late lock taken out, `arp_late` fails its own set-up checks, so the order of locks is checked.

A review of the new handshake against Specification, Sections 3.3 and 5.4 and Interface, Section 4.2 (Design Review, DR-41 to DR-44) found no stale reply and no stuck handshake, and four places where the text was wrong. Two of them have MAC bench cases that fail as listed misses: a request closed by a core reset holds the handshake until `eth_tx` copies the close back, so with the Ethernet PLL unlocked a later request is dropped and counted, and a request frame that ends inside the core reset is not counted, because the event bridge and the counters are held in that reset. The texts stated both, and the cases were listed (186 passed, 3 failed with both engines).

Held request, mended (c84cb6c and d1262bb). A closed request frees the sender fields at once, because its reply has ended or will not start, so the receiver now opens the next request while its count is at most two steps ahead of the transmitter's copy, and no longer waits for the copy of the close. The counts have three bits, so the count runs at most four steps ahead and the distance stays unambiguous, and a reply answers the count that it started on, since a later request can open while it is on the wire. With `eth_tx` stopped the receiver now takes at most two requests, the second after a core reset has closed the first. The handshake model failed on c84cb6c: the transmitter copied a closed count back two Gray steps at once (000 to 011), and the receiver, already asking on the next count, sampled the mix 010, its own open count, and closed that request without a reply. In d1262bb the transmitter keeps its answer in a register of its own and the crossing copy follows it one Gray step per cycle. The review case of the held request passes, and only the uncounted frame stays listed. The bench does not fail when a reply copies back the count in hand at its end, when the receiver has no two-step limit, or when the copy jumps (188 passed, 1 failed, the listed line, for each of the first two under Icarus), because a simulation takes every bit of a crossing on time; only the handshake model's variants show those (Murphi Model Runs, Section 7).

Not checked. The ARP cases stop RXC of one port only, and no PLL loss falls in mid-traffic. The far-end peer of the top-level bench asks for the same addresses before and after the loss, so a reply with the earlier addresses cannot be told from a right one there. No upset of the handshake flip-flops was injected: by reading the RTL, an upset of the crossed reset while a stopped RXC holds a request open sends that reply, one of `request` or `request_sync` at rest sends a reply built from the last sender fields, and one of `done` or of the reset chain can close a waiting request.
