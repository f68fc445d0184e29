=========================================
Readout Transport Endpoint: Design Review
=========================================

-----------
1  Method
-----------

The plan was reviewed before any design work, in passes that had no part in
writing it and were given only the requirements and the plan. Each pass set
out to break the plan by working concrete cases through it step by step
(rates, buffer depths, clock crossings, resources and pins), and by
recomputing its budgets. Only faults that could be shown with a failing case
were reported. The plan was then fixed, and no requirement was eased. The
first round found DR-01 to DR-15, and a second round on the fixed plan found
DR-16 to DR-20. The change of the admission engine from a pipeline to a
sequential engine was reviewed in the same way and found DR-21 to DR-30. The
change of the stream FIFOs from a descriptor queue in LUT RAM to an in-band
SECDED frame header in the data RAM was reviewed in the same way and found
DR-31 to DR-35. The record FIFO that carries the control records of the MAC
receiver, and its use in the MAC, were reviewed in the same way and found
DR-36 to DR-40. That review found the Gray crossing of the published pointer,
the frame and abort rules, the read rate against the record rate of the wire
and the MAC's drop of a record with a double error correct. The ARP request
handshake across core resets and PLL losses was reviewed in the same way and
found DR-41 to DR-44. That review found no stale reply and no stuck handshake
in the lock orders, stopped clocks, repeated resets and one-domain resets it
worked through. Later changes to the architecture, such as the priority class
in the release logic, get the same review and add rows.

----------------
2  Review table
----------------

The following table lists every finding with its fix and the test or run that
covers it. Rows DR-21 to DR-30 come from the review of the change to a
sequential engine, and their fixes are those of the micro-sequenced engine
that was built (Specification, Section 3.4). Rows DR-31 to DR-35 come from the
review of the in-band frame headers, and their fixes are in Sections 2.2 and
3.7 of the specification. Rows DR-36 to DR-40 come from the review of the
record FIFO, and their fixes are in Sections 2.9, 3.3 and 8.5. Rows DR-41 to
DR-44 come from the review of the ARP handshake, and their fixes are in
Sections 3.3 and 5.4 of the specification and Section 4.2 of the interface.
Each test or run is marked "passes", "fails (listed miss)", "not yet
written", "not yet run" or "to be covered" with the test that should be
written. A seeded model variant "fails as it must" when the checker reports
the error that the variant was seeded for. A part of a fix that has no RTL yet is marked "not built".

=====  =========================================  ========  =========================================  ================================================
ID     Failing case                               Severity  Fix                                        Covered by
=====  =========================================  ========  =========================================  ================================================
DR-01  A data frame without credit had nowhere    high      Every packet gets a slot and its SDRAM     top-level case ``dr01`` of tests/top/run_top.sh
       to wait. Holding it stopped the whole                copy on arrival and waits on its           (not yet run). tests/unit/transport_engine_spec,
       port and overflowed the link FIFOs in                connection's list. A quota per connection  others_released_beside_starved_connection,
       about 100 us, and dropping it lost data.             bounds its slots.                          starved_connection_releases_nothing and
                                                                                                       starved_connection_drops_at_quota (pass on
                                                                                                       commit cc998b2).
DR-02  With one mixed list per connection, a      high      One list per class per connection, freed   tests/unit/transport_engine, lost request with
       data ACK behind a lost request either                by that class's ACK. Ordered release       later data acknowledged (passes).
       freed the request or left acknowledged               merges the two heads by order index.       tests/unit/transport_engine_spec,
       data timing out.                                                                                lost_request_retransmitted and
                                                                                                       acknowledged_data_not_retransmitted (pass on
                                                                                                       commit cc998b2).
                                                                                                       model/tests/test_engine_rules.py covers the rule
                                                                                                       (passes).
DR-03  Two new packets in S3 and S4 both saw the  high      The engine takes one event at a time, and  tests/unit/transport_engine, full tracker from 4
       last free slot, and the second overwrote             only the new-packet event pops a slot      connections (passes).
       a live entry.                                        from the free-slot queue, so no two        tests/unit/transport_engine_spec,
                                                            events see the same free slot.             full_tracker_no_slot_twice and the invariant
                                                                                                       slot_never_handed_out_twice (pass on commit
                                                                                                       cc998b2). Sequencer model checks slot ownership
                                                                                                       and that a new packet never takes a slot in use
                                                                                                       (passes, Specification, Section 11.3). No seeded
                                                                                                       variant covers it.
DR-04  A retransmission from a 1 KB slot could    high      Header and payload share a 2 KB slot, and  tests/unit/port_datapath, retransmission from
       not rebuild its header, and the tracker              the tracker entry is one 64-bit codeword.  SDRAM with the stored header (passes). Top-level
       entry needed 69 bits in a 58-bit word.                                                          case ``retransmit`` (not yet run).
DR-05  A scrub write-back into a dual-clock FIFO  high      Dual-clock FIFOs are scrubbed read-only.   tests/unit/common_fifo checks that the scrub
       landed after a newer word and sent                   Read-correct-write is used only in         never writes the RAM (passes).
       corrupt data with good ECC.                          single-clock RAMs by their owner.          tests/unit/port_datapath, staging scrub
                                                                                                       write-back with packets arriving (passes). The
                                                                                                       sequencer model leaves scrub events out, so no
                                                                                                       model covers the scrub of the connection tables.
DR-06  A packet waiting for SDRAM was overtaken   medium    The scheduler sends each connection's      tests/unit/port_datapath, releases held back and
       by later packets of its ordered                      packets in release order.                  shuffled, sends in release order (passes). The
       connection still in staging.                                                                    far-end peer checks that first sends follow
                                                                                                       release order in top-level case ``short`` with
                                                                                                       the behavioural engine (passes).
DR-07  With a register after the encoder, the     high      The engine takes one event at a time and   tests/unit/transport_engine, back-to-back events
       next event of a connection read the old              writes a connection's words back before    on one connection (passes).
       word and reused a sequence number.                   it selects the next event, so no event     tests/unit/transport_engine_spec,
                                                            reads a stale word and no interlock is     back_to_back_all_accepted,
                                                            needed.                                    back_to_back_sequence_numbers and
                                                                                                       back_to_back_all_released (pass on commit
                                                                                                       cc998b2). Sequencer model invariant "list holds
                                                                                                       its own consecutive sequence numbers" (passes).
DR-08  The watchdog ran on a PLL clock, so a      high      The watchdog runs on the internal          tests/unit/system_watchdog with the core PLL
       lost lock held it in reset and the reload            oscillator with a power-on reset only.     lock held low (passes)
       never came.
DR-09  A double error before the SDRAM copy was   high      Such a frame is dropped like a CRC error.  tests/unit/sdram_controller, double error to
       retransmitted poisoned for ever, stalling            A poisoned SDRAM word resets its           ``rd_error`` and poison (passes).
       an ordered connection.                               connection when read.                      tests/unit/port_datapath, ``rd_error`` to a
                                                                                                       poisoned frame and ``rd_error_valid`` (passes).
                                                                                                       Drop of a packet with ``pkt_error`` (not yet
                                                                                                       written). tests/unit/transport_engine_spec,
                                                                                                       read_error_resets_connection and
                                                                                                       read_error_leaves_other_connections (pass on
                                                                                                       commit cc998b2).
DR-10  Single reset, command and clock-loss       high      These flip-flops are triplicated per       Upset injection into these flip-flops in
       flip-flops fed all three copies, so one              copy, a core reset rebuilds the tables,    core_registers and clock_monitor (not yet run).
       upset could clear them all or repeat an              and events from single units carry         Upset Injection on the Transport Engine, Section
       open command.                                        parity.                                    4, leaves them out.
DR-11  64-byte frames gave 1.1 M packets/s per    high      The builder packs frames of a connection,  full-length runs at the smallest mean packet and
       port, 135% of the wire, against a claimed            bursts are as long as the packet, and the  below it, where frames are dropped and counted
       812,000.                                             smallest mean packet is derived and        (not yet run)
                                                            stated.
DR-12  A tracker entry split over two words did   high      One codeword per entry. The owner is       tests/unit/transport_engine, tracker double
       not fit, and a double error loses the                found from the list that reaches the       error resets the owner and other connection
       owner.                                               entry, and the connection is closed and    continues after tracker double error (both
                                                            purged: every tracker entry is read and    pass). Upset campaign ram2entry runs (pass).
                                                            each live entry of the connection freed
                                                            (Specification, Section 3.4). The broken
                                                            entry's own slot is lost.
DR-13  An SDRAM controller cannot hold a write    medium    Four EBRs per controller, with the         ``make synth`` gives 180 DP16KD of 208, more
       and a read buffer from two clock domains             arithmetic recorded in the specification.  than the 152 of the plan and the 168 of the
       in two EBRs.                                                                                    estimate, because the record of the earlier
                                                                                                       pipelined engine took five table words
                                                                                                       (Specification, Section 1.2). The LUT check of
                                                                                                       ``make pack`` fails (listed miss).
DR-14  A 64-bit word with start, end and count    medium    Each frame has a SECDED header word ahead  tests/unit/common_fifo, header single and double
       needs 77 bits with ECC, and in-band                  of its data in the FIFO RAM, with a fixed  errors (passes)
       boundaries let one double error misframe             pattern and its own address. A header
       every later frame.                                   that fails is dropped with its frame, and
                                                            the read side tries each following word
                                                            until one passes as a header.
DR-15  The tracker scrub stopped while a port     medium    The sweep and the scrub run on while a     clock-loss test of several milliseconds with
       was down, and a PHY re-link takes                    port is down, with ages frozen.            scrub counts checked (not yet written)
       seconds, beyond the 10 ms coverage.
DR-16  After a connection reset the far end       high      Each open takes a new incarnation, which   Message model variant
       acknowledged new data under its old state            every DATA, PROBE and control frame        transport_messages_no_incarnation_check (fails
       and discarded it, so data was lost.                  carries. Mismatches are discarded, and     as it must, Murphi Model Runs, Section 2).
                                                            data is sent only after the far end        Top-level reopen test with old frames in flight
                                                            confirms (OPENING).                        (not yet written).
DR-17  After a stall of all ports every first     high      The controller interleaves banks and       tests/unit/sdram_controller measures 97.0% of
       send is an SDRAM read, so SDRAM must                 bursts as long as the packet, and          400 MB/s for 1 KB packet writes and 93.1% with
       carry 666 MB/s where the plan had 560                sustains over 83% of the 800 MB/s raw.     one read per write (passes). Top-level case
       usable.                                                                                         ``stall``, recovery after a credit stall (not
                                                                                                       yet run).
DR-18  An upset in a stream FIFO pointer shifted  high      The write pointer, frame start and word    tests/unit/common_fifo, upsets in each of the
       every later frame, with data that looked             count on the write side and the read       five pointers and in the released pointer,
       valid.                                               pointer and frame end on the read side of  between and within frames (passes).
                                                            the frame FIFO are triplicated with voted  tests/unit/common, upset in two copies of the
                                                            feedback. A frame being written whose      write pointer (passes).
                                                            pointers disagree is dropped, and a
                                                            header that disagrees with the read
                                                            pointer is dropped and the next header is
                                                            searched for.
DR-19  A slot was reused while its                high      A slot with a queued read or send is       Message model variant
       retransmission read was still queued, so             BUSY. An ACK makes it ACKED_BUSY, and it   transport_messages_free_busy_on_ack and
       a packet that was never admitted went                is freed only on done. The datapath keeps  sequencer model variant
       out.                                                 a buffer until its send is done.           admission_sequencer_free_busy (fail as they
                                                                                                       must). model/tests/test_engine_rules.py,
                                                                                                       test_ack_of_busy_slot_frees_it_only_on_done
                                                                                                       (passes).
DR-20  A lost CREDIT record blocked its           high      While packets wait for window or credit    Message model variant
       connection for ever, because nothing else            and none are outstanding, a PROBE goes     transport_messages_no_probe (fails as it must).
       made the far end send another.                       out every probe interval, and the far end  tests/unit/transport_engine, PROBE check (not
                                                            answers with its ACK and CREDIT.           yet run in the top-level test).
DR-21  The sweep read an entry between an ACK's   high      The sweep only reads. A due entry or a     tests/unit/transport_engine_spec,
       read and write, wrote the corrected old              double error goes to a findings queue,     retransmission_only_of_sent_entry,
       SENT word back over the freed entry and              and its event reads the entry again and    timeout_retransmission_timing and the
       queued a timeout, so an acknowledged or              acts only if it is due by its own stamp.   reset_mid_traffic checks (pass on commit
       reused slot was sent again.                          A single error is written back only if     cc998b2). Sequencer model variant
                                                            the sequencer has not written the tracker  admission_sequencer_no_timeout_recheck (fails as
                                                            since the sweep read. The sweep starts     it must). Upset campaign ram1 runs (pass on
                                                            after the rebuild.                         commit cc998b2). No test places a sweep read
                                                                                                       between an event's read and write of one entry.
DR-22  With free slots linked through the         high      Free slots sit in their own SECDED queue   tests/unit/transport_engine_spec,
       entries, two packets that closed during              of 4,096 x 18, which only the new-packet   full_tracker_no_slot_twice,
       one long event both took slot 100, or a              event pops.                                full_tracker_takes_every_free_slot and
       late head update lost a freed slot.                                                             slot_never_handed_out_twice (pass on commit
                                                                                                       cc998b2). The sequencer model links its free
                                                                                                       list and does not cover the queue. Top-level
                                                                                                       test with packets closing on both links at once
                                                                                                       (not yet written).
DR-23  A late ACK freed a slot whose              high      ACK and close turn a BUSY entry into       tests/unit/transport_engine_spec,
       retransmission read was queued, the slot             ACKED_BUSY, which is freed only on done.   acked_busy_slot_not_reused,
       was reused, and the read sent another                Done carries only the slot and is not      acked_busy_slot_held_until_done,
       connection's packet before its admission.            matched on connection and sequence, which  acked_busy_slot_returns_on_done and
                                                            is safe because a BUSY slot is never       retransmitting_slot_not_reused_before_done (pass
                                                            reused.                                    on commit cc998b2). Variants
                                                                                                       admission_sequencer_free_busy and
                                                                                                       transport_messages_free_busy_on_ack (fail as
                                                                                                       they must).
DR-24  A double error in the next pointer of a    high      Free entries hold no pointer. A double     None. No test injects an error into the
       free entry cut off the rest of the free              error in a free-slot queue word loses      free-slot queue.
       list, and the port dropped every frame               that slot only, and the packet that pops
       until a core reset.                                  it is dropped as finding no slot and
                                                            counted. The queue is not scrubbed
                                                            (Specification, Section 4.11).
DR-25  A double error in a list word or a next    medium    Fixed. A connection reset by a double      tests/unit/transport_engine, other connection
       pointer left the entries of a reset                  error in a list word, a next pointer or a  continues after tracker double error (passes).
       connection on no list. They kept timing              connection word is purged: every tracker   Upset campaign ram2record and ram2entry runs
       out after the reopen and leaked slots.               entry is read, and each live entry of the  (pass). No test in the repository checks the
                                                            connection is freed, BUSY ones on done.    free slot count after a double error in a list
                                                            The sweep is held during the event. The    word.
                                                            broken entry's slot is lost
                                                            (Specification, Section 4.11).
DR-26  An owner search or a long close walked up  medium    Partly fixed. Releases are bounded at      None. No test runs a long walk at full rate.
       to 4,096 entries in one event while new              seven per event, with a continuation for
       packets waited, and a link FIFO                      the rest. Freeing by ACK and close, the
       overflowed.                                          NAK walk and the owner search each still
                                                            run as one event of up to about 25,000
                                                            cycles, 32,000 for the owner search
                                                            (Specification, Section 4.11).
DR-27  A control frame that needed 64             medium    A continuation queue of 16 places and a    Sequencer model variant
       continuations overflowed the small                   flag in the record, so a connection is     admission_sequencer_drop_continuation (fails as
       continuation queue, and a lost CREDIT                queued once. Control records, new packets  it must). No test fills the queue.
       continuation left admitted packets                   and scrub slots start only while the
       unreleased for good.                                 queue has room. A configure command is
                                                            not held back and can overflow a full
                                                            queue (Specification, Section 4.11).
DR-28  An event costs at least 12 cycles rather   medium    The budget is restated from measured       Cycle counts under the upset testbench traffic
       than 8, and scrub slots as events took               event costs, about 1.1 M packets/s per     on commit cc998b2. Full-length run with a busy
       20% of the engine, so the claimed 1.5 to             port with one control record per two       count per engine (not yet run).
       2.2 M packets/s was not reached.                     packets and 0.82 M with 1.5, and a CLOSED
                                                            connection costs a scrub slot of one
                                                            word. The priority is stated
                                                            (Specification, Sections 3.4 and 8.6).
DR-29  One arithmetic unit shared by the copies   low       Each copy has its own 16-bit adder and     Synthesis of commit cc998b2 alone gives 2,220
       gave all three the same wrong credit                 operand path, counted with the copy's      LUT cells in each copy. Upset campaign flop runs
       limit after one upset in its operand                 cells.                                     into one copy (pass on commit cc998b2).
       register.
DR-30  The plan's budgets and its pipeline model  low       A sequencer model replaces the pipeline    make model, admission_sequencer passes and its
       still described the pipeline, and that               model. It was written for the plan, so it  four variants fail as they must (Specification,
       model could not find DR-21 to DR-23.                 does not cover the free-slot queue, the    Section 11.3).
                                                            findings queue or the sweep write-back of
                                                            the RTL (Specification, Section 11.2).
DR-31  In the SDRAM read buffer frame E of port   high      A header search, and any committed word    tests/unit/sdram_controller, read buffer header
       0 is being sent, and behind it lie frame             not yet read, keep the read side of the    search keeps the read side busy: a 1 KB frame of
       F of port 1, whose header has a double               read buffer from counting as quiet         port 1 with a header double error and a frame of
       error, and frame G of port 2, with no                (out_pending of the frame FIFO), so the    port 2 behind it, no request queued. Port 1 gets
       request queued. The search through the               recovery acts only on an empty buffer      one error word and port 2 its frame (passes; on
       131 data words of F takes 262 core cycles            (Specification, Section 3.7).              commit 8a0e541 port 2 got error words).
       with no word presented, so after 128 of
       them the recovery clears the frame count
       and answers ports 1 and 2 with error
       words. The connection of G is reset
       although G is intact, and G then reaches
       port 2 unrequested. With a request queued
       instead, the cleared count lets three
       more frames in on top of G and the rest
       of F, and with the ports draining at
       their wire rate the pushes pass 512
       words, since ``in_ready`` is not used.
DR-32  The committed pointer is not among the     high      The held value with its pending flag and   tests/unit/common_fifo, handshake upsets: each
       five triplicated pointers. In an empty               the request toggle, and the read side's    bit of the held value, the read side's copy and
       link FIFO at address 100, an upset of bit            copy, its count of unread words, the flag  count and each toggle and synchronizer stage, on
       8 of the read side's copy makes it 356.              of the word that left and the acknowledge  an empty FIFO and while a commit crosses, with
       The read side fails the stale header at              toggle, are triplicated with voted         no frame lost (passes; on commit 1d753a0 frames
       100, searches the stale words up to 355              feedback like the other five pointers.     were lost for 18 of these bits). released_seen
       and finds none, because each carries the             Each toggle crosses through three voted    upsets on a full FIFO (pass, as before the fix).
       other lap bit. The released pointer then             synchronizers. The released pointer is
       lies 246 words ahead of the write                    reloaded from the read pointer in every
       pointer, so the write side sees 778 words            cycle and stays single (Specification,
       in use and holds ``in_ready`` low. No                Section 2.2).
       frame commits, the value is never sent
       again, and the link drops every frame
       until a reset. An upset of the held value
       while it crosses does the same, and one
       of the acknowledge toggle leaves the
       write side waiting for good.
DR-33  The metadata and byte count in the frame   medium    The frame registers carry a parity bit     tests/unit/common_fifo, frame register upsets:
       registers of the read side are single                formed from the decoded header, checked    each of the 23 bits of metadata and byte count
       flip-flops without parity, held until the            in every cycle and reported on             flipped while a frame waits at the head, and the
       last word is taken. A 1,024-byte link                out_meta_error and out_error. A link       frame is flagged (passes; on commit f4bfa6f
       frame of connection 5 waits at the head              frame that fails is dropped like a double  every bit went out unflagged).
       while the builder waits for staging, up              error (pkt_error), and a write buffer      tests/unit/fe_link_receiver, frame with an upset
       to 124 us after a credit stall. An upset             frame that fails is drained unwritten by   connection field flagged: the frame leaves the
       of bit 1 of its connection field puts its            the sequencer, so its slot is caught by    link FIFO with frame_error, which the packet
       payload in a packet of connection 7,                 the header check on read. Specification,   builder drops as in its double-error cases
       which the far end delivers with no error             Section 2.2 gives the other FIFOs.         (passes; fails on commit f4bfa6f).
       counted. In the SDRAM write buffer a                                                            tests/unit/sdram_controller, write frame with a
       flipped slot bit writes a packet over                                                           bad slot parity is not written (passes; on
       another live slot, and the read of that                                                         commit f4bfa6f it overwrote the neighbouring
       slot then resets an unrelated connection.                                                       slot).
DR-34  The interface promises that a read         high      The failing case cannot occur as built.    tests/unit/sdram_controller, read right after a
       accepted after the last word of a write              Each read request carries the count of     write behind another frame, read waits for a
       to one slot returns the written data. The            write frames accepted before it, and the   write behind a header search, and the monitor
       write commits one core cycle after its               sequencer starts it only after as many     that no read overtook an earlier write of its
       last word, and while the handshake still             write frames have started. The datapath    slot (pass; on commit 1d753a0 the read behind a
       carries the value of the frame before, it            counts a copy finished at the edge at      header search overtook its write).
       waits up to three sdram and three core               which the controller counts its frame, so
       cycles and then crosses in about three               the read of slot 12 waits for that write.
       sdram cycles. A read request on an idle              A request was let through after 64 sdram
       handshake arrives in about three sdram               cycles with no word presented, which a
       cycles. With all 16 buffers taken, the               header search after a double error
       datapath frees the buffer of slot 12 at              outlasts (262 cycles), so the wait now
       the last word of its copy, the release at            counts only while the write buffer holds
       the head of the queue finds no buffer and            no committed word (Specification, Section
       asks for a read, and the idle sequencer              3.7).
       reads slot 12 before it sees the write.
       The old packet fails the header check and
       the connection is reset.
DR-35  An eth_tx reset of a few cycles falls      medium    The write side takes a first flag          tests/unit/common_fifo, write reset and read
       after the datapath has written 50 of the             (in_first) with each word, and after a     reset under a held word: the source finishes its
       131 data words of a frame into the MAC               reset it drops words up to the next word   frame after a reset of either side, and no part
       transmit FIFO. The FIFO is emptied and               that carries it, so a frame cut by a       of it is read (pass; on commit 1e06592 the tail
       reserves a new header word, and the                  reset of either side leaves no trace. A    came out as a frame). Top-level case ``short``
       datapath, which is not reset, offers the             first word inside an open frame drops      of tests/top/run_top.sh, an eth_tx reset of four
       other 81 words when ``in_ready`` rises.              that frame. Every writer gives the flag    cycles while 8 words of a frame of port 0 are
       They are committed as a frame with the               (Specification, Section 2.2).              written and every port sends, and one held until
       metadata registered at the last word, so                                                        port 0 offers its next frame, each followed by a
       the MAC sends them with the IPv4 and UDP                                                        transfer in the first cycle after it (passes on
       lengths of the whole packet and payload                                                         commit eef3361). With the first-word drop
       in place of the transport header. The                                                           removed the tail went out with the IPv4 length
       SDRAM write buffer keeps a packet tail in                                                       of the whole packet, and the far end failed it.
       the same way after an sdram reset, and
       the read buffer, whose ``in_ready`` the
       sequencer does not use, after a core
       reset.
DR-36  Each side of the record FIFO leaves reset  medium    Each side votes three synchronizers, and   tests/unit/common_fifo, reset synchronizer
       through one two-flop synchronizer, which             the vote drives its resets, so an upset    upsets on an idle FIFO at 700 and 300 records:
       resets all three copies of its pointers.             in one of them is outvoted                 nothing offered again and later frames delivered
       On an idle receive FIFO with 700 records             (Specification, Section 2.9). The frame    (passes on commit d36cc6f; on commit e87fc97 324
       written and read, an upset in the last               FIFO has the same fix (Specification,      and 300 records came out again). The frame FIFO
       stage on the write side resets that side             Section 2.2).                              in both stall modes, tests/unit/common_fifo,
       alone. The published pointer falls to 0,                                                        reset synchronizer upsets on each side with
       and the read side reads the 324 records                                                         frames in flight: every word delivered once and
       from its read pointer to the end of the                                                         in order (passes on commit b2f3c99; on commit
       lap, each for the second time. The same                                                         94d9d00 a write-side upset gave 203 wrong words
       upset on the read side at 300 records                                                           and a pointer error, and a read-side upset left
       repeats all 300.                                                                                up to 325 of 980 words undelivered).
DR-37  A lost RXC holds eth_rx[p] in reset,       medium    The scrub timer, address, word flags and   tests/unit/common_fifo, scrub through a write
       which resets both sides of the receive               pulses have a reset of the read domain     reset of 67,636 read cycles: two wraps and the
       FIFO, and the scrub stops with the read              alone, so the scrub keeps its period       planted error found (passes on commit d36cc6f;
       side. A PHY that takes seconds to link               through a reset of the write side and      on commit e87fc97 no wrap and no error). The
       again leaves the RAM unscrubbed for that             reports what it finds (Specification,      frame FIFO in both stall modes,
       long against the 10 ms of the                        Section 2.9). The frame FIFO has the same  tests/unit/common_fifo, scrub through a write
       requirement, and the scrubber, which                 fix (Specification, Sections 2.2 and       reset of 67,636 read cycles: two wraps and the
       needs a wrap from the MAC every 10 ms,               6.3).                                      planted error found (passes on commit b2f3c99;
       reports a coverage miss (found by reading                                                       on commit 94d9d00 no wrap and no error).
       the RTL). With the write side held in
       reset for two pass times, no scrub read
       was made and a planted single error was
       not found.
DR-38  The read valid flags (memory_data,         high      The three flags form one triplicated       tests/unit/common_fifo, valid flag upsets: one
       stage_data, output_full) are single                  register with voted feedback, like the     copy of each flag set just after the scrub read
       flip-flops. On an idle receive FIFO the              pointers (Specification, Sections 2.9 and  a record of an aborted frame, and nothing
       RAM output, pipeline and output registers            6.1).                                      offered (passes on commit d36cc6f; on commit
       hold the last scrub word, which can be a                                                        e87fc97 each of the three flags offered that
       record of a frame that failed its FCS and                                                       record).
       was aborted. An upset that sets any one
       of the flags offers that word as a
       record. Its parity is good, because the
       receiver forms it from the received
       bytes, so a corrupted ACK can free
       packets that the far end never received.
DR-39  The MAC loaded the record fields toward    high      The fields load only with an accepted      tests/unit/eth_mac, ctrl_valid upset after a
       the engine in every cycle in which it was            record, so the same upset repeats the      frame with a bad FCS: the last accepted record
       ready, so on an idle port they followed              last accepted record, which is harmless    is repeated (passes on commit fc55f1a under
       the FIFO output register and with it the             (Specification, Section 3.3). ctrl_valid   Icarus and Verilator; on the MAC of commit
       scrub words. An upset that sets                      stays a single flip-flop.                  d36cc6f the rejected record was offered).
       ctrl_valid then offers a record of a
       rejected frame with good parity. After a
       CONTROL frame with a bad FCS the engine
       got its record for connection 77 with
       value BAD1.
DR-40  The engine serves control records ahead    medium    The MAC instantiates the FIFO with 256     tests/unit/eth_mac, burst of six 64-record
       of new packets at about 55 cycles each,              records in the same two EBRs, which the    CONTROL frames with the engine not ready: at
       with 80% of its cycles left by the scrub             engine clears in 196 us (Specification,    most 270 records held (passes with 256 on commit
       slots. Six CONTROL frames of 64 records              Section 8.5). The margin of 11 us rests    fc55f1a under Icarus and Verilator; on commit
       that arrive in 29 us while the engine is             on the 55-cycle average, and records that  3c429cb 384 were held).
       busy all fit the 512-record FIFO, and the            free many entries take longer. The
       engine then spends 384 x 55 / 72 MHz =               dispatch order of the engine, which
       293 us on them without taking a new                  causes the wait, is not changed and stays
       packet, against the 207 us that staging              listed with the known issues.
       covers at full rate. Nine frames (43 us
       on the wire, 1.3 M records/s over the 433
       us that follow, below the 1.6 M records/s
       of Specification, Section 8.6) fill it,
       which is 390 us of such work, more than
       staging and the link FIFOs cover
       together, so front-end frames are
       dropped. The top level was not simulated
       with such a burst.
DR-41  A request is closed by a core reset while  low       A closed request frees the sender fields   tests/unit/eth_mac, request after a core reset
       eth_tx has no clock. The close waits for             at once, so the receiver opens the next    that closed another: passes on commit d1262bb
       eth_tx, so the receiver stays busy, and a            request while its count is at most two     under Icarus and Verilator (fails on b9ca6da).
       second request for the new address,                  steps ahead of the transmitter's copy.     formal/arp_handshake.m passes with one core
       matched after the addresses are offered              The counts have three bits, a reply        reset, and its variants without the two-step
       again, is dropped and never answered.                answers the count it started on, and the   limit, with the answer taken at the end of the
                                                            copy follows the answer one Gray step per  reply and with a copy that jumps fail as they
                                                            cycle (Specification, Sections 3.3 and     must (Murphi Model Runs, Section 7).
                                                            5.4).
DR-42  A request frame cut by a core reset that   low       Text: such a frame is counted only if it   tests/unit/eth_mac, request that ends inside a
       outlasts the frame is not counted,                   ends after the reset, because the event    core reset: fails (listed miss) on commit
       against the interface's new sentence that            bridge and the counters are held in the    b9ca6da under Icarus and Verilator.
       it is dropped and counted.                           reset (Interface, Section 4.2).
DR-43  A core reset that hits a reply in its      low       Text: a reply is cancelled only if the     Worked by hand. The poisoned header is checked
       padding lets a good reply with the                   reset comes before its ARP payload has     by tests/unit/eth_mac, ARP reply cut by a PLL
       earlier addresses leave, and MAC event 1             left, and event 1 counts a cut reply       loss (passes on b9ca6da).
       counts a reply cut in its header.                    (Interface, Section 4.2 and the MAC
                                                            events).
DR-44  The crossing argument of Specification,    low       Text: the receiver compares the copy for   formal/arp_handshake.m, with the three bits
       Section 5.4 was wrong. The copy jumps two            equality only, and the same reset closes   crossing on separate synchronizers: passes, and
       steps when a request closed by a reset is            the transmitter's window at once           its variant that releases the reset with the
       copied back, and the reset rises                     (Specification, Section 5.4).              close fails as it must (Murphi Model Runs,
       asynchronously, so a request can step in                                                        Section 7).
       the same cycle.
=====  =========================================  ========  =========================================  ================================================
