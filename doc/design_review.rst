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
that covers it. A covering test that does not exist yet is marked "not yet
written" (or "not yet run" for a run).

=====  =========================================  ========  =========================================  ==========================================
ID     Failing case                               Severity  Fix                                        Covered by
=====  =========================================  ========  =========================================  ==========================================
DR-01  A data frame without credit had nowhere    high      Every packet gets a slot and its SDRAM     top-level test with one connection starved
       to wait. Holding it stopped the whole                copy on arrival and waits on its           of credit while the others run at full
       port and overflowed the link FIFOs in                connection's list. A quota per             rate (not yet written)
       about 100 us, and dropping it lost data.             connection bounds its slots.
DR-02  With one mixed list per connection, a      high      One list per class per connection, freed   engine test with a lost request and later
       data ACK behind a lost request either                by that class's ACK. Ordered release       data acknowledged (not yet written)
       freed the request or left acknowledged               merges the two heads by order index.
       data timing out.
DR-03  Two new packets in S3 and S4 both saw      high      Port-wide resources are allocated outside  engine test at a full tracker with several
       the last free slot, and the second                   the pipeline or reserved in S0.            connections (not yet written), pipeline
       overwrote a live entry.                                                                         model variant (not yet run)
DR-04  A retransmission from a 1 KB slot could    high      Header and payload share a 2 KB slot,      retransmission test on an ordered
       not rebuild its header, and the tracker              and the tracker entry is one 64-bit        connection (not yet written)
       entry needed 69 bits in a 58-bit word.               codeword.
DR-05  A scrub write-back into a dual-clock       high      Dual-clock FIFOs are scrubbed read-only.   upset test with a scrub pass over a FIFO
       FIFO landed after a newer word and sent              Read-correct-write is used only in         under traffic (not yet written)
       corrupt data with good ECC.                          single-clock RAMs by their owner.
DR-06  A packet waiting for SDRAM was overtaken   medium    The scheduler sends each connection's      test with staging full on an ordered
       by later packets of its ordered                      packets in release order.                  connection (not yet written)
       connection still in staging.
DR-07  With a register after the encoder, the     high      The interlock covers every stage up to     pipeline model variant (not yet run),
       next event of a connection read the old              the EBR write, and a timing register       engine test with back-to-back events on
       word and reused a sequence number.                   lengthens it.                              one connection (not yet written)
DR-08  The watchdog ran on a PLL clock, so a      high      The watchdog runs on the internal          watchdog test with the core PLL lock held
       lost lock held it in reset and the                   oscillator with a power-on reset only.     low (not yet written)
       reload never came.
DR-09  A double error before the SDRAM copy was   high      Such a frame is dropped like a CRC error.  double-error injection in the link FIFO,
       retransmitted poisoned for ever, stalling            A poisoned SDRAM word resets its           SDRAM write buffer and SDRAM model (not
       an ordered connection.                               connection when read.                      yet written)
DR-10  Single reset, command and clock-loss       high      These flip-flops are triplicated per       upset campaign including these flip-flops
       flip-flops fed all three copies, so one              copy, a core reset rebuilds the tables,    (not yet written)
       upset could clear them all or repeat an              and events from single units carry
       open command.                                        parity.
DR-11  64-byte frames gave 1.1 M packets/s per    high      The builder packs frames of a              full-length runs at the smallest mean
       port, 135% of the wire, against a claimed            connection, bursts are as long as the      packet and below it, where frames are
       812,000.                                             packet, and the smallest mean packet is    dropped and counted (not yet run)
                                                            derived and stated.
DR-12  A tracker entry split over two words did   high      One codeword per entry, and the owner is   double-error injection into a tracker
       not fit, and a double error loses the                found from the list pointer that reaches   entry (not yet written)
       owner.                                               the entry.
DR-13  An SDRAM controller cannot hold a write    medium    Four EBRs per controller, with the         utilization report of the full-size run
       and a read buffer from two clock domains             arithmetic recorded in the                 (not yet run)
       in two EBRs.                                         specification.
DR-14  A 64-bit word with start, end and count    medium    Each stream FIFO has a SECDED descriptor   double-error injection into a descriptor
       needs 77 bits with ECC, and in-band                  FIFO in LUT RAM.                           (not yet written)
       boundaries let one double error misframe
       every later frame.
DR-15  The tracker scrub stopped while a port     medium    The sweep and the scrub run on while a     clock-loss test of several milliseconds
       was down, and a PHY re-link takes                    port is down, with ages frozen.            with scrub counts checked (not yet
       seconds, beyond the 10 ms coverage.                                                             written)
DR-16  After a connection reset the far end       high      Each open takes a new incarnation, which   transport message model with the check
       acknowledged new data under its old                  every DATA, PROBE and control frame        removed (not yet run), top-level reopen
       state and discarded it, so data was                  carries. Mismatches are discarded, and     test with old frames in flight (not yet
       lost.                                                data is sent only after the far end        written)
                                                            confirms (OPENING).
DR-17  After a stall of all ports every first     high      The controller interleaves banks and       SDRAM controller throughput figure (not
       send is an SDRAM read, so SDRAM must                 bursts as long as the packet, and          yet written), full-length recovery run at
       carry 666 MB/s where the plan had 560                sustains over 83% of the 800 MB/s raw.     full input after a 1 ms credit stall (not
       usable.                                                                                         yet run)
DR-18  An upset in a stream FIFO pointer          high      Each descriptor holds its frame's start    upset injection into the FIFO pointers
       shifted every later frame, with data                 address, compared with the read pointer    (not yet written)
       that looked valid.                                   at every frame start. A mismatch drops
                                                            the frame and reloads the pointer.
DR-19  A slot was reused while its                high      A slot with a queued read or send is       transport message model (not yet run),
       retransmission read was still queued, so             BUSY. An ACK makes it ACKED_BUSY, and      engine test with an ACK for a slot whose
       a packet that was never admitted went                it is freed only on done.                  retransmission is queued (not yet
       out.                                                                                            written)
DR-20  A lost CREDIT record blocked its           high      While packets wait for window or credit    top-level test with a CREDIT record lost
       connection for ever, because nothing                 and none are outstanding, a PROBE goes     (not yet written), model variant without
       else made the far end send another.                  out every probe interval, and the far      the probe (not yet run)
                                                            end answers with its ACK and CREDIT.
=====  =========================================  ========  =========================================  ==========================================
