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

## 5. Admission pipeline model

The admission pipeline model (formal/admission_pipeline.m) follows one port's pipeline cycle by cycle through S0, S1, S1R (registered EBR output), S2, S3, S3C, S3B, S4 and the registered write W, at two connections (one ordered), three slots, quota two, window two and both classes, with the connection table, the tracker entries and their lists, the slot reserved in S0 and the scrub slot. The interlock is decided in S0 and covers S1 to S4 (seven stages); a pass in W does not block, because its write lands at the clock edge before the waiting pass reads. The first version had five stages and an interlock of five (6,794,150 states, 84 s); the split of S3 in the engine lengthened both, and the model was changed with it.

The following table is the last run of `make -C formal model`, after that change, on the loaded machine.

| Model                                   | Expect | Result | States     | Rules fired | Time (s) | Error reported |
|-----------------------------------------|--------|--------|------------|-------------|----------|----------------|
| admission_pipeline                      | pass   | pass   | 9,036,558  | 24,012,278  | 92       |                |
| admission_pipeline_short_interlock      | fail   | fail   | 20,283     | 24,032      | 0        | pass computed from a stale read |
| admission_pipeline_late_allocation      | fail   | fail   | 7,801      | 9,067       | 0        | invariant "slot ownership" failed |
| admission_pipeline_outside_scrub        | fail   | fail   | 5,361      | 6,544       | 0        | scrub write-back overwrote a newer word |
| transport_messages                      | pass   | pass   | 15,275,650 | 124,699,623 | 138      |                |
| transport_messages_far_end_ignores_order | fail  | fail   | 18,625     | 98,979      | 0        | payload delivered out of order or twice |
| transport_messages_free_busy_on_ack     | fail   | fail   | 193,165    | 1,150,944   | 1        | invariant "slot queued exactly while busy" failed |
| transport_messages_no_incarnation_check | fail   | fail   | 49,663     | 268,203     | 0        | data of an incarnation the far end never opened |
| transport_messages_no_probe             | fail   | fail   | 5,552      | 23,061      | 0        | deadlock |

The short-interlock variant uses an interlock of six, one stage short, and finds the stale read of DR-07. The late-allocation variant takes the slot in S3 and writes it in S4, and finds two packets on one slot (DR-03). The outside-scrub variant writes a scrub correction back outside the owner's schedule. Each counterexample is kept in tests/cases (pipeline_short_interlock.txt, pipeline_late_allocation.txt, pipeline_outside_scrub.txt).

The pipeline model leaves out the tracker sweep and timeouts, NAK, probes and the pending-probe lock, port down, read-error passes, the RTL's continuation passes (an ACK or a release is one pass in the model), modular sequence arithmetic (sequence numbers are relative to the oldest unacknowledged one), the real free-list structure (a set with the slot reserved in S0) and idle cycles.
