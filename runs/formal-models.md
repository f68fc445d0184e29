# Murphi Model Runs

## 1. Transport message model

The transport message model (formal/transport_messages.m) describes the endpoint's admission engine and retransmit tracker as seen from the wire, and the far end that receives its packets and returns control frames. It is checked with rumur by `make -C formal model`, which also runs four seeded variants that must fail. The check is run outside CI.

The following table gives the size that was checked.

| Quantity                          | Value                                   |
|-----------------------------------|-----------------------------------------|
| Connections                       | 2 (0 ordered, 1 unordered)              |
| Classes                           | request and data on both connections    |
| Window per class                  | 2                                       |
| Slot quota per connection         | 2                                       |
| Tracker slots shared by the port  | 3                                       |
| Sequence space, first number      | 4, starting at 3                        |
| Order index space                 | 8                                       |
| Far-end credit buffer             | 1 data packet                           |
| Packets per incarnation           | 3 on connection 0, 2 on connection 1    |
| Incarnations                      | 0 and 1, one close and reopen of connection 0 |
| Frames in flight                  | 1 towards the far end, 1 towards the endpoint |

Loss of any frame, of any single record of a control frame, and repetition of any frame are allowed at every step. Retransmit timeouts, NAK records and PROBEs are modelled. A slot acknowledged while its send is queued is kept until the send is done.

## 2. Results

The following table lists the run of `make -C formal model` on 15 threads. A seeded variant passes the check when rumur reports the error named in its header.

| Model                                   | Expect | Result | States     | Rules fired | Time (s) | Error reported |
|-----------------------------------------|--------|--------|------------|-------------|----------|----------------|
| transport_messages                      | pass   | pass   | 15,275,650 | 124,699,623 | 172      |                |
| transport_messages_no_incarnation_check | fail   | fail   | 29,554     | 157,892     | 1        | data of an incarnation the far end never opened |
| transport_messages_no_probe             | fail   | fail   | 13,494     | 67,082      | 0        | deadlock |
| transport_messages_free_busy_on_ack     | fail   | fail   | 122,156    | 737,586     | 2        | invariant "slot queued exactly while busy" failed |
| transport_messages_far_end_ignores_order | fail  | fail   | 54,407     | 308,253     | 0        | payload delivered out of order or twice |

The state counts of the failing variants change from run to run, because the first error found depends on the thread schedule. Each counterexample is kept as a replay scenario in tests/cases (model_no_incarnation_check.txt, model_no_probe.txt, model_free_busy_on_ack.txt, model_far_end_ignores_order.txt, model_order_index_wrap.txt).

The runner was also given four bad inputs and reported each one as a deviation with exit status 1: a seeded variant marked as passing, a model with no expect line, a variant whose expected error text was wrong, and a file that rumur cannot parse. A run of the real model with a 5 s limit was reported as a time-out deviation.

## 3. Cutting the model down

The first configuration had two frames in flight each way, unbounded traffic with all counters modular, timeouts at any time, and a rumur liveness property (from every state, every slot can become free once traffic stops). It had explored 30 million states when it was stopped at 600 s. Bounding the traffic per incarnation and letting timers expire only on a quiet wire brought it to 7.4 million states in 211 s, but rumur's liveness pass then proved about 5,000 states per second and would have needed about 25 minutes.

The liveness property was replaced by rumur's stuttering deadlock check, armed by a rule that stops new traffic. From that point every state in which no enabled rule changes the state is reported, unless every slot is free. Adding the loss of single control records, which the PROBE rule needs in order to matter, pushed the two-frame configuration past 300 s, so both channels were cut to one frame.

The following table compares the configurations.

| Configuration                                                     | States       | Time (s)     |
|-------------------------------------------------------------------|--------------|--------------|
| Two frames each way, unbounded traffic, liveness                  | over 30 M    | over 600     |
| One frame each way, 5 + 3 packets, quiet-wire timers, liveness    | 7.4 M        | 211 plus liveness pass not finished |
| Two frames towards the far end, 4 + 2 packets, deadlock check     | 8.3 M        | 134          |
| Same with single-record loss                                      | over 18.9 M  | over 300     |
| One frame each way, 3 + 2 packets, single-record loss (kept)      | 15.3 M       | 172          |

## 4. What the model leaves out

The following are not covered by the kept configuration.

- Reordering on the wire. The ports are point-to-point links, and with the small sequence space an unbounded reordering would alias numbers that cannot alias with 16 bits.
- More than one frame in flight in each direction. Old frames of a closed incarnation still meet the new incarnation, because a slot closed while its send is queued goes out after the reopen.
- Retransmit timeouts and probes that expire while a frame is on the wire. Duplicate frames still arise from repetition and from NAK records.
- Livelock. Only states with no state-changing rule are found.
- A reset of the unordered connection, the port-down state, the retry count and its limit, and a send cancelled before it reaches the wire.
- Interleaving of other events between the records of one control frame, which the model applies together.
- The choice between staging and SDRAM for a send. Every send reads the slot.

## 5. Findings and decisions

The ordered connection first failed with the far end matching a retransmitted request by its order index. The request had stayed unacknowledged while the data class carried a full order space of packets, because the two classes are acknowledged separately, so its order index aliased the next one expected. The far end now identifies duplicates by the class sequence number and requires both the sequence number and the order index to be next before it delivers. With 16-bit order indices the same case needs 65,536 data packets past a stuck request, which a request whose acknowledgements are lost for its whole retry budget can reach.

The seeded variants confirm four rules. A control record is taken only with the connection's own incarnation, and only such a record moves OPENING to OPEN. A PROBE is sent in OPEN while packets wait for window or credit with none outstanding. A slot acknowledged while its send is queued stays allocated until the send is done. The far end of an ordered connection delivers only the next order index and drops packets that arrive ahead.

The following were decided while writing the model. The far end adopts a new incarnation only from a PROBE whose incarnation is ahead of its own, drops frames of older incarnations, and treats data of an incarnation it has not adopted as an error. A timeout or NAK never queues a slot that is already queued, so the release queue needs one entry per tracker slot. The slot quota counts only slots on a connection's lists, not acknowledged slots that wait for their send. An acknowledgement or NAK that covers a packet never released is an error.

## 6. Admission sequencer model

The admission sequencer model (formal/admission_sequencer.m) follows one port's sequential engine cycle by cycle. An event is selected by priority (register command, control record, done, timeout, new packet, continuation), the four connection words are read one per cycle into the record registers, the event reads and writes the tracker entries it needs, one bounded step frees one acknowledged entry or releases one packet, and the words are written back one per cycle before the next event is selected. The model holds the connection table, the tracker entries with their class lists and the free list linked through them (freed slots pushed at the head), the timeout, done, continuation and release queues, and the sweep, which may read an entry in any cycle in which the sequencer leaves the tracker read port idle. It replaces the admission pipeline model, whose interlock, S0 allocation and scrub slot no longer exist in the engine.

The following table gives the size that was checked.

| Quantity                          | Value                                            |
|-----------------------------------|--------------------------------------------------|
| Connections                       | 2 (0 ordered with both classes, 1 unordered with requests only) |
| Tracker slots                     | 3                                                |
| Slot quota, window per class      | 2, 2                                             |
| Packets per connection            | 2, over all its openings                         |
| Close commands                    | 1, on either connection, which may then be reopened |
| Timeouts found by the sweep       | 2                                                |
| Entries freed or released per event | 1                                              |
| Continuation queue                | 1 place                                          |
| Timeout queue                     | 1 place                                          |
| Release and done queues           | 3 places each, one per slot                      |

The model checks slot ownership (every slot is on the free list, on exactly one class list, or ACKED_BUSY in flight), that a new packet never takes a slot in use, that a queued send still names the packet in its slot, consecutive sequence numbers on every class list, release inside the window and credit, release on the ordered connection in order index, and that a timeout never retransmits a slot that is not SENT or that holds another packet. Once traffic stops, a state in which nothing can change is reported as a deadlock unless every admissible packet is released, every acknowledged entry freed and every queue empty.

The following table is the run of `make -C formal model` on the loaded machine.

| Model                                   | Expect | Result | States     | Rules fired | Time (s) | Error reported |
|-----------------------------------------|--------|--------|------------|-------------|----------|----------------|
| admission_sequencer                     | pass   | pass   | 37,075,580 | 61,462,875  | 105      |                |
| admission_sequencer_drop_continuation   | fail   | fail   | 3,526,534  | 5,691,269   | 12       | deadlock |
| admission_sequencer_free_busy           | fail   | fail   | 2,167      | 3,246       | 0        | invariant "queued send matches its slot" failed |
| admission_sequencer_no_order_merge      | fail   | fail   | 8,657      | 13,203      | 0        | release out of order index |
| admission_sequencer_no_timeout_recheck  | fail   | fail   | 29,803     | 46,092      | 0        | retransmission of a slot that is not SENT |
| transport_messages                      | pass   | pass   | 15,275,650 | 124,699,623 | 188      |                |
| transport_messages_far_end_ignores_order | fail  | fail   | 36,733     | 195,905     | 0        | payload delivered out of order or twice |
| transport_messages_free_busy_on_ack     | fail   | fail   | 59,761     | 340,690     | 0        | invariant "slot queued exactly while busy" failed |
| transport_messages_no_incarnation_check | fail   | fail   | 53,686     | 297,452     | 1        | data of an incarnation the far end never opened |
| transport_messages_no_probe             | fail   | fail   | 2,229      | 7,187       | 0        | deadlock |

The no-timeout-recheck variant retransmits what the sweep saw without reading the entry again, and the entry was freed by an ACK after the sweep read it. The free-busy variant returns a BUSY entry to the free list when it is acknowledged, while its send is still queued. The drop-continuation variant selects events while the continuation queue is full and drops the continuation, so an acknowledged entry is never freed. The no-order-merge variant releases the first admissible class head on the ordered connection without reading the other head, and a data packet overtakes an earlier request. Each counterexample is kept as a cycle table in tests/cases (model_sequencer_no_timeout_recheck.txt, model_sequencer_free_busy.txt, model_sequencer_drop_continuation.txt, model_sequencer_no_order_merge.txt), made by formal/trace_steps.py from a run without symmetry reduction. The state counts of the failing variants change from run to run, but each variant reported the same error in at least three runs.

### 6.1 Cutting the model down

The first configuration took inputs in every cycle and let the sweep find any SENT entry due in every idle port cycle without bound. It was stopped past 125 million states. Inputs and the scheduler were then moved between events, because the sequencer only looks at them when it selects, and the sweep reads were limited to the cycle that selects an event and the last cycle of an event. These stand for every idle port cycle, because an entry changes only at a tracker write, the sequencer never leaves an idle port cycle between its read and write of one entry, and a queued timeout is only taken at the next selection. Scrub events were left out last, because a scrub event only rereads and rewrites one connection's words through the sequencer and so only delays other events, which the inputs already do.

The following table compares the configurations.

| Configuration                                                                | States       | Time (s)  |
|------------------------------------------------------------------------------|--------------|-----------|
| 3 + 2 packets, both classes on both connections, 2 continuation places, 1 close, scrub and timeouts unbounded, inputs in any cycle | over 125 M | over 300 |
| Same, inputs and scheduler between events only                              | over 92 M    | over 300  |
| Same, 2 timeouts and 1 scrub event                                           | over 49 M    | over 120  |
| Same, sweep at selection and end of event only                               | over 27 M    | over 120  |
| 2 + 2 packets, no close, 1 timeout                                           | over 43 M    | over 120  |
| Same, connection 1 requests only, 1 continuation place                       | 10.1 M       | 31        |
| Same with one close                                                          | over 50 M    | over 120  |
| Same without scrub events, no close                                          | 2.5 M        | 8         |
| Without scrub events, one close, 1 timeout                                   | 19.8 M       | 50        |
| Without scrub events, one close, 2 timeouts (kept)                           | 37.1 M       | 105       |

### 6.2 What the model leaves out

The following are not covered by the kept configuration.

- Scrub events, NAK records, probes, the OPENING state and incarnations, the port-down state, double errors and SDRAM read errors, and the retry count.
- The three copies and their voters, and SECDED. The model is one copy with error-free RAM.
- The ADMITTED state. An admitted packet that waits on the ordered connection stays WAITING.
- The age and the sweep position. In a cycle where the sweep may read, any SENT entry may be found due.
- RAM latency and compute cycles, which are folded into the cycles around them.
- The data class on connection 1, and modular sequence arithmetic. Sequence numbers and order indices start at 0 at each open and never wrap.
- Interleaving of other connections between the continuation steps of one connection. With one place in the continuation queue, only done events run between them, and an open command never meets a connection whose close is still freeing entries.
- Livelock. Only states in which nothing can change are found.

### 6.3 Findings and decisions

The plan leaves the following open, and the model takes the simplest choice. Every event of a connection ends with one bounded step that frees one acknowledged entry or else releases one packet, and a step that did work with more pending queues its connection as a continuation. An ACK records the entries it covers in the release word (a count per class), and a close marks every list entry, so both are freed by steps. Acknowledged entries that are not yet freed still count against the quota. While the continuation queue is full, only a continuation or a done is selected, so the queue never overflows. Done is an event of its own that reads and writes only the tracker entry, and it sits after the control records in priority. The release and done queues have one place per slot.

The sweep never writes. A timeout carries the slot with the connection, class and sequence number that the sweep read, and the timeout event reads the entry again and retransmits only if the entry is still SENT and unchanged. Because the timeout sits above new packets in priority and events do not overlap, a slot freed after its sweep read is never reused before its timeout event runs in this model, so the recheck only had to catch a freed slot. In the RTL the reused case also needs the identity check if the sweep takes longer from its read to its queue write than an event takes to free a slot and the next to take it.

## 7. ARP request handshake model

The ARP request handshake model (formal/arp_handshake.m) follows one MAC port edge by edge in core, eth_tx and eth_rx with free relative rates. It holds the two-bit Gray request and done counts, the receiver's core reset rx_core_rst with its own two-flop synchronizer into eth_tx, the held copy of the addresses with its offers to both links, the link and core reset synchronizers, and the receiver's sender_open and frame_loaded. The Ethernet PLL can lose and regain lock and RXC can stop at any time, and any request frame can straddle a core reset. Each crossing bit is sampled on its own and may be taken one sample late until the next edge of its source clock, so the order of the close before the release of rx_core_rst is checked, not assumed.

A first version modelled the 4-bit core reset count of 99a25e9 and failed there: the request count was taken with sender_open from before the SFD, so a request matched in the cycle in which the handshake came back to rest kept an older count and was copied back without a reply. That design was replaced by the reset hold of b9ca6da, and the model was rewritten for it. The rewritten model passes with three core resets after power-on, both liveness properties included.

The following table is the run of `make model` (7 min 21 s wall, all 15 models as expected).

| Model                              | Expect | Result | States    | Rules fired | Time (s) | Error reported |
|------------------------------------|--------|--------|-----------|-------------|----------|----------------|
| arp_handshake                      | pass   | pass   | 6,380,884 | 52,309,734  | 85       |                |
| arp_handshake_copy_in_reset        | fail   | fail   | 184,638   | 1,353,730   | 2        | matched request closed without a reply |
| arp_handshake_no_frame_loaded      | fail   | fail   | 64,068    | 452,332     | 1        | request matched from a frame that a core reset cut |
| arp_handshake_no_reset_hold        | fail   | fail   | 298,442   | 2,065,074   | 4        | reply started for a request older than a core reset |
| arp_handshake_release_with_close   | fail   | fail   | 333,490   | 2,312,736   | 5        | reply started for a request older than a core reset |

In copy_in_reset the transmitter copies back the request in hand while its own three-stage core reset is asserted, and a request matched before the Ethernet PLL locks is closed without a reply. In no_reset_hold a request matched before a core reset with RXC stopped is answered once the held copy is offered again. In no_frame_loaded a frame that starts before a core reset and ends after the reload is matched. In release_with_close rx_core_rst is released in the cycle of the close, and the transmitter takes the request bit late and the release on time. With every bit sampled on time, release_with_close passes (4,368,394 states). With the settling rule removed, the design itself fails like release_with_close (526,219 states), so the ordering holds only while the routed skew between request[1:0] and rx_core_rst stays below one RXC period, and the crossing check bounds each path only below the eth_tx period of the same nominal 8 ns.

Two runs of make model before this one deviated on transport_messages_no_incarnation_check, which with four threads stopped on "acknowledgement of a packet never sent" (30,647 and 57,635 states). The variants of the transport and ARP models now run on one thread, and two runs of all variants gave equal state counts. The admission sequencer variants still run on several threads, because drop_continuation takes about 250 s on one. The counterexamples of the ARP model are not kept as cycle tables, and the MAC testbench was not run for this record.
