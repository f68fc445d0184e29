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

The ARP request handshake model (formal/arp_handshake.m) follows one MAC port edge by edge in core, eth_tx and eth_rx with free relative rates. It holds the three-bit Gray request count, the transmitter's replied and answer registers, the crossing copy done that steps one Gray count per eth_tx edge toward answer, the receiver's rule that opens a request while its count is at most two steps ahead of its copy of done, the receiver's core reset rx_core_rst with its own synchronizer into eth_tx, the held copy of the addresses with its offers to both links, the link and core reset synchronizers, and the receiver's sender_open and frame_loaded. Each crossing bit is sampled on its own and may be taken one sample late until the next edge of its source clock. The counts and their copies in eth_tx are kept modulo 16, so the true distances are checked.

The model of c84cb6c failed in 10 s: done took a closed count two steps at once (Gray 000 to 011), eth_rx read the mix 010, which was the Gray code of the request just matched, and closed that request without a reply. d1262bb keeps the answer in its own register and steps done one Gray count per eth_tx edge toward it. The model of d1262bb passes. The variant copy_jumps restores the one-edge copy and fails with the same error in the same way.

The model had to be cut to finish within five minutes. It allows one core reset after power-on (three before), and its liveness properties are required only of states that no core reset after power-on has reached, so liveness after a core reset is not checked. With the reset inside the liveness properties, the safety part finished without an error, but the liveness proof had 18,269,485 constraints left and proved about 1,600 per second. With two core resets the safety part found no error in the first 50,380,000 states (474 s) and was stopped. The variants no_ahead_limit and two_bit_count run with two core resets, because the count passes four steps ahead of done only after a second reset. With one reset no_ahead_limit timed out at 6,670,000 states and two_bit_count ran past 2,700,000 states without an error.

The following table is the run of `make model` (16 min 23 s wall, rc 0, all 19 models as expected).

```
model                                        expect result         states          rules  seconds  error
admission_sequencer                          pass   pass         37075580       61462875       41  
admission_sequencer_drop_continuation        fail   fail          5498924        8897526        5  deadlock
admission_sequencer_free_busy                fail   fail             3071           4635        0  invariant "queued send matches its slot" failed
admission_sequencer_no_order_merge           fail   fail             4903           7465        0  release out of order index
admission_sequencer_no_timeout_recheck       fail   fail            14598          22476        0  retransmission of a slot that is not SENT
arp_handshake                                pass   pass         19417788      134381190      225  
arp_handshake_copy_in_reset                  fail   fail           125080         818599        4  matched request closed without a reply
arp_handshake_copy_jumps                     fail   fail           672141        4063212       19  matched request closed without a reply
arp_handshake_done_at_end                    fail   fail          1476328        8976590       51  matched request closed without a reply
arp_handshake_no_ahead_limit                 fail   fail          4937809       32711302      194  invariant "request count at most four steps ahead of done" failed
arp_handshake_no_frame_loaded                fail   fail            41637         269270        2  request matched from a frame that a core reset cut
arp_handshake_no_reset_hold                  fail   fail           211178        1245988        7  reply started for a request older than a core reset
arp_handshake_release_with_close             fail   fail           236149        1390551        9  reply started for a request older than a core reset
arp_handshake_two_bit_count                  fail   fail          4925103       32654378      161  invariant "request count at most four steps ahead of done" failed
transport_messages                           pass   pass         15275650      124699623      102  
transport_messages_far_end_ignores_order     fail   fail            46789         282448        4  payload delivered out of order or twice
transport_messages_free_busy_on_ack          fail   fail           173862        1116175       12  invariant "slot queued exactly while busy" failed
transport_messages_no_incarnation_check      fail   fail            26273         148699        2  data of an incarnation the far end never opened
transport_messages_no_probe                  fail   fail            35346         207343        2  deadlock
```

In copy_in_reset the transmitter answers the request in hand while its own three-stage core reset is still asserted after the Ethernet PLL locks. In copy_jumps done takes a closed count two steps at once and eth_rx reads the open count. In done_at_end the end of a reply answers the count in hand, a request matched during the tail after a core reset. In no_ahead_limit the Ethernet PLL never locks and two core resets each close a request, so the count reaches five steps ahead of done. In no_frame_loaded a frame that starts before a core reset and ends after the reload is matched. In no_reset_hold a reply starts while the receiver's reset is seen. In release_with_close the release and the close share an eth_rx edge, and eth_tx takes the request bit late and the release on time. In two_bit_count the count four steps ahead of done reads as level with it and the receiver opens a fifth. Each trace was read and each fails on its own fault.

The ARP model now runs on six threads, and its pass took between 201 s and 232 s in three runs on a shared machine, so it has little margin under the 300 s limit. The settling-rule experiment of the earlier record was not rerun on this design. The counterexamples are not kept as cycle tables, and the MAC testbench was not run for this record.

An earlier form of the model, on the two-bit counts of b9ca6da, showed that the order of the close before the release of the receiver's reset holds only while the routed skew between the request count and the crossed reset stays below one RXC period, and the crossing check bounds each path only below the `eth_tx` period of the same nominal 8 ns.
