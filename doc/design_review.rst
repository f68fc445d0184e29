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
DR-16 to DR-20. Later changes to the architecture, such as the priority
class in the release logic, get the same review and add rows.

----------------
2  Review table
----------------

The following table lists every finding with its fix and the test or run
that covers it. Each test or run is marked "passes", "fails (listed miss)",
"not yet written" or "not yet run". A seeded model variant "fails as it
must" when the checker reports the error that the variant was seeded for. A
part of a fix that has no RTL yet is marked "not built".

=====  =========================================  ========  =========================================  ================================================
ID     Failing case                               Severity  Fix                                        Covered by
=====  =========================================  ========  =========================================  ================================================
DR-01  A data frame without credit had nowhere    high      Every packet gets a slot and its SDRAM     top-level case ``dr01`` of tests/top/run_top.sh
       to wait. Holding it stopped the whole                copy on arrival and waits on its           (not yet run). tests/unit/transport_engine_spec,
       port and overflowed the link FIFOs in                connection's list. A quota per connection  others_released_beside_starved_connection,
       about 100 us, and dropping it lost data.             bounds its slots.                          starved_connection_releases_nothing and
                                                                                                       starved_connection_drops_at_quota (pass against
                                                                                                       the engine of commit c2f68e1).
DR-02  With one mixed list per connection, a      high      One list per class per connection, freed   tests/unit/transport_engine, lost request with
       data ACK behind a lost request either                by that class's ACK. Ordered release       later data acknowledged (passes).
       freed the request or left acknowledged               merges the two heads by order index.       tests/unit/transport_engine_spec,
       data timing out.                                                                                lost_request_retransmitted and
                                                                                                       acknowledged_data_not_retransmitted (pass
                                                                                                       against the engine of commit c2f68e1).
                                                                                                       model/tests/test_engine_rules.py covers the rule
                                                                                                       (passes).
DR-03  Two new packets in S3 and S4 both saw the  high      Port-wide resources are allocated outside  tests/unit/transport_engine, full tracker from 4
       last free slot, and the second overwrote             the pipeline or reserved in S0.            connections (passes).
       a live entry.                                                                                   tests/unit/transport_engine_spec,
                                                                                                       full_tracker_no_slot_twice and the invariant
                                                                                                       slot_never_handed_out_twice (pass against the
                                                                                                       engine of commit c2f68e1). Sequencer model
                                                                                                       checks slot ownership and that a new packet
                                                                                                       never takes a slot in use (passes,
                                                                                                       Specification, Section 11.3). No seeded variant
                                                                                                       covers it.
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
DR-07  With a register after the encoder, the     high      The interlock covers S1 to S4. A pass in   tests/unit/transport_engine, back-to-back events
       next event of a connection read the old              the write register needs none, because     on one connection (passes).
       word and reused a sequence number.                   its write lands before the waiting pass    tests/unit/transport_engine_spec,
                                                            reads.                                     back_to_back_all_accepted,
                                                                                                       back_to_back_sequence_numbers and
                                                                                                       back_to_back_all_released (pass against the
                                                                                                       engine of commit c2f68e1). Sequencer model
                                                                                                       invariant "list holds its own consecutive
                                                                                                       sequence numbers" (passes).
DR-08  The watchdog ran on a PLL clock, so a      high      The watchdog runs on the internal          tests/unit/system_watchdog with the core PLL
       lost lock held it in reset and the reload            oscillator with a power-on reset only.     lock held low (passes)
       never came.
DR-09  A double error before the SDRAM copy was   high      Such a frame is dropped like a CRC error.  tests/unit/sdram_controller, double error to
       retransmitted poisoned for ever, stalling            A poisoned SDRAM word resets its           ``rd_error`` and poison (passes).
       an ordered connection.                               connection when read.                      tests/unit/port_datapath, ``rd_error`` to a
                                                                                                       poisoned frame and ``rd_error_valid`` (passes).
                                                                                                       Drop of a packet with ``pkt_error`` (not yet
                                                                                                       written). Connection reset by the engine on
                                                                                                       ``rd_error`` (not built).
DR-10  Single reset, command and clock-loss       high      These flip-flops are triplicated per       Upset injection into these flip-flops in
       flip-flops fed all three copies, so one              copy, a core reset rebuilds the tables,    core_registers and clock_monitor (not yet run).
       upset could clear them all or repeat an              and events from single units carry         Upset Injection on the Transport Engine, Section
       open command.                                        parity.                                    4, leaves them out.
DR-11  64-byte frames gave 1.1 M packets/s per    high      The builder packs frames of a connection,  full-length runs at the smallest mean packet and
       port, 135% of the wire, against a claimed            bursts are as long as the packet, and the  below it, where frames are dropped and counted
       812,000.                                             smallest mean packet is derived and        (not yet run)
                                                            stated.
DR-12  A tracker entry split over two words did   high      One codeword per entry, and the owner is   A double error in a tracker entry in the upset
       not fit, and a double error loses the                found from the list pointer that reaches   campaign (Upset Injection on the Transport
       owner.                                               the entry.                                 Engine) resets only its owner (passes); the
                                                                                                       engine testbench checks it (passes).
DR-13  An SDRAM controller cannot hold a write    medium    Four EBRs per controller, with the         ``make synth`` gives 180 DP16KD of 208, more
       and a read buffer from two clock domains             arithmetic recorded in the specification.  than the 152 of the plan and the 168 of the
       in two EBRs.                                                                                    estimate, because the connection record needs
                                                                                                       five table words (Specification, Section 1.2).
                                                                                                       The LUT check of ``make pack`` fails (listed
                                                                                                       miss).
DR-14  A 64-bit word with start, end and count    medium    Each stream FIFO has a SECDED descriptor   tests/unit/common_fifo, descriptor single and
       needs 77 bits with ECC, and in-band                  FIFO in LUT RAM.                           double errors (passes)
       boundaries let one double error misframe
       every later frame.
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
                                                            pointers disagree is dropped, and a read
                                                            pointer that disagrees with the next
                                                            descriptor is reloaded from it.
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
=====  =========================================  ========  =========================================  ================================================
