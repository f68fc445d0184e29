=========================================
Readout Transport Endpoint: Specification
=========================================

---------
1  Design
---------

The endpoint takes detector data from eight LVDS front-end links and sends it
to the counting room over four RGMII gigabit Ethernet ports with a reliable
transport. Links 2p and 2p+1 feed port p. Each link receiver decodes 8b/10b,
checks each frame and queues it for the packet builder of its port, which
packs consecutive frames of one connection and class into a transport packet
of at most 1,024 payload bytes.

Every packet is accepted on arrival. The retransmit tracker of the port gives
it a slot, the port datapath writes it to staging and to SDRAM, and the
admission engine assigns its sequence number and order index and appends it
to its connection's list for its class. The admission engine releases the
packet to the scheduler once the window, the credit and, on an ordered
connection, the release order allow it. A released packet is sent from
staging if it is still held there and otherwise read back from SDRAM. The
packet stays in its slot until the far end acknowledges it, and is sent again
on a negative acknowledgement or a timeout.

The admission and retransmit control, the connection state of the events in
flight and the configuration registers are triplicated and voted in every
feedback path. Every block RAM carries SECDED and is scrubbed.

1.1  Device and resources
=========================

The device is an LFE5U-85F, speed grade 8, in the CABGA756 package (83,640
LUTs, 208 EBRs, 365 user I/O). The following table gives the units with their
estimated size. The estimates are neither padded nor cut to match a total.

=================================================  =====  =========  =========  ==========
Unit                                               Count  LUTs each  EBRs each  EBRs total
=================================================  =====  =========  =========  ==========
Ethernet MAC with IP/UDP framing                       4      3,000          4          16
Front-end link receiver (with packet builder)          8        700          2          16
Admission engine, triplicated control                  4      4,500         10          40
Retransmit tracker                                     4      1,800         20          80
Transmit staging and scheduler                         4        600          9          36
SDRAM controller with ECC                              2      1,900          4           8
RAM scrubber and upset counters                        1      1,200          0           0
Register bus, watchdog, clock monitors                 1      1,000          0           0
Total                                                        51,200                    196
=================================================  =====  =========  =========  ==========

The requirement gives 148 EBRs. Four units need more, so the figure of 196
(94% of the device) is kept with its arithmetic. Each SDRAM controller holds
a write buffer and a read buffer written from different clock domains, and a
512 x 72 buffer needs two EBRs, so the controller needs 4 EBRs rather than 2.
The admission engine keeps its connection records in one table of
1,024 x 72 (4 EBRs) and adds two block RAMs per copy for its control store
(Section 3.4), so it needs 10 EBRs rather than 4. The tracker adds its
free-slot queue of 4,096 x 18 (4 EBRs) to the 16 EBRs of its entries, so it
needs 20 rather than 16. The port datapath keeps its buffer descriptors in
one EBR beside the 8 EBRs of staging (Section 3.6), which saves 22
distributed RAMs per port, so it needs 9 rather than 8. The LUT total of the estimates is 61% of the device.

1.2  Synthesized size
=====================

The full design was synthesized with ``make synth`` and packed with ``make
pack`` on the RTL of commit 7e5ccef (Full-Design Synthesis and Pack, Section
1). The following table gives the figures of the pack.

============  =======  =======  =====
Resource         Used   Device    Use
============  =======  =======  =====
TRELLIS_COMB   65,797   83,640  78.7%
TRELLIS_FF     38,401   83,640    46%
DP16KD            200      208    96%
TRELLIS_IO        202      365    55%
EHXPLLL             3        4    75%
============  =======  =======  =====

Each engine copy takes 2,535 cells and two control-store block RAMs, a
port's engine and tracker about 6,600 LUT sites and 30 EBRs. The engines of
the earlier designs took 149% (wide sequencer) and 169% (pipeline) of the
device together with the rest. Adders and comparators of up to 14 bits are
built from LUTs, because on carry chains nextpnr added about 3,300 feed-in
and feed-out cells for them. The design holds 360 distributed RAMs. The 200
EBRs exceed the 192 of Section 1.1 by the two event counter RAMs of the
register block and the scrubber (2 EBRs each), for which the estimate gives
none, and by the descriptor RAM of each port datapath.

Most units exceed the estimate of the requirement. The following table gives
each unit synthesized with its hierarchy kept (``make area`` on the RTL of
commit 5ebe8f3), in LUT sites (LUT4, two per CCU2C and six per DPR16X4),
beside its estimate.

========================================  =====  ========  =========
Unit                                      Count  Estimate  LUT sites
========================================  =====  ========  =========
admission engine and tracker              4      6,300         6,596
front-end link receiver                   8      700           1,158
Ethernet MAC with IP/UDP framing          4      3,000         2,347
port datapath (staging and scheduler)     4      600           1,538
packet builder                            4      (none)          523
SDRAM controller with ECC                 2      1,900         2,573
register block (configuration, counters)  1      (none)        5,250
RAM scrubber and upset counters           1      1,200           933
register bus, watchdog, clock monitors    5      1,000         1,197
========================================  =====  ========  =========

The engine's estimate is the sum of the requirement's 4,500 for the
triplicated admission control and 1,800 for the retransmit tracker.

---------------
2  Data formats
---------------

Multi-byte fields are big-endian, with the most significant byte first on the
wire. Bit 0 is the least significant bit of a field.

2.1  Front-end frame
====================

Each link carries 8b/10b symbols (standard code, running disparity starting
negative, bit a of ``abcdei fghj`` first on the wire) at 400 Mb/s, one bit on
each edge of the shared 200 MHz forwarded clock, with the clock edge centred
in the bit. Frames are separated by at least one K28.5 idle. The following
table gives the frame.

==========  ===========  ================================================
Position    Length       Content
==========  ===========  ================================================
SOF         1 symbol     K27.7
Header      4 bytes      byte 0 connection (0 to 255), byte 1 bit 0 class
                         (0 request, 1 data) with bits 7:1 zero, bytes 2
                         and 3 payload length (1 to 1,024)
Payload     1 to 1,024
CRC         2 bytes      CRC-16/CCITT-FALSE over header and payload
EOF         1 symbol     K29.7
==========  ===========  ================================================

The CRC uses polynomial 0x1021, initial value 0xFFFF, no reflection and no
final XOR, and is sent most significant byte first. A frame with a code
error, a disparity error, a length outside 1 to 1,024, an EOF that does not
follow the stated length, a nonzero reserved header bit or a CRC error is
dropped and counted. The receiver acquires word alignment after three K28.5
symbols at one bit offset with no code error between them. It loses alignment
after four code or disparity errors, where each run of 16 good symbols cancels
one error.

2.2  Stream word and frame header
=================================

Inside the core, frames and packets move as 64-bit words on valid/ready
interfaces with a ``first``, a ``last`` and a 4-bit ``count`` beside the
data. A word moves when valid and ready are both high. Byte i of the stream
is ``data[8*i+7:8*i]``, and ``count`` is the number of valid bytes (1 to 8),
which are the low bytes. Every word except the last has a count of 8.

Each stream FIFO holds its frames in one block RAM of (72,64) SECDED
codewords. A frame takes one header word followed by its data words at
consecutive addresses, modulo the depth of 512 words. Addresses are carried
with a lap bit above the 9-bit RAM address. The following table gives the
header word, where M is the metadata width of the FIFO.

==========  ==========================================================
Bits        Content
==========  ==========================================================
2:0         byte count of the last data word modulo 8 (0 stands for 8)
12:3        address of the last data word, with its lap bit
22:13       address of the header word itself, with its lap bit
22+M:23     metadata of the frame
47:23+M     zero
63:48       0x5AC3
==========  ==========================================================

The metadata of each FIFO is given with its unit in Section 3. The following
table gives the metadata width of each FIFO and whether it drops its
read-ahead words on a stall (``FLUSH_ON_STALL``, described below).

==================  =====  ========  ==============
FIFO                Words  Metadata  FLUSH_ON_STALL
==================  =====  ========  ==============
link FIFO           512    20 bits   1
MAC transmit FIFO   512    12 bits   1
SDRAM write buffer  512    22 bits   0
SDRAM read buffer   512    3 bits    1
==================  =====  ========  ==============

The write side keeps the header word of the frame being written in reserve
and writes the data words after it. With the last word it registers the
header, and in the next write cycle, the reserve cycle, it writes the header
into the reserved word, commits the frame and reserves the header word of
the next frame. A frame whose last word carries ``in_drop``, a frame cut by
``in_abort`` and a frame whose pointers disagree are rewound to their header
word and leave no trace on the read side, and a reserve cycle follows the
rewind. ``in_ready`` is low in every reserve cycle, that is in the cycle
after a last word is accepted and in the cycle after an abort, unless the
abort itself falls in a reserve cycle. It is also
registered, so it lags one write and falls when 510 words or more are in
use, headers included. The header word of the first frame is reserved at
reset, so ``in_ready`` rises as the reset ends.

Every word is offered with ``in_first``, which marks the first word of a
frame. A reset of either side empties the FIFO, but the producer can be
inside a frame and offer the rest of it once ``in_ready`` rises. After a
reset the write side therefore takes and drops words until one carries
``in_first``, so a frame cut by a reset leaves no trace. A word with
``in_first`` inside an open frame marks that frame for dropping up to its
last word, so an upset of this state never merges two frames. The following
table gives the source of ``in_first`` at each FIFO.

==================  ==========================================================
FIFO                ``in_first``
==================  ==========================================================
link FIFO           first word that the frame parser offers for a frame
MAC transmit FIFO   ``tx_first`` of the port datapath
SDRAM write buffer  first word of the frame granted to a port
SDRAM read buffer   first word that the sequencer pushes for a read
==================  ==========================================================

The frame parser is reset with either side of the link FIFO, the SDRAM
controller drops a port's frame that starts without ``wr_first``, and the
sequencer takes no read beat of a read cut by a reset, so at these three
FIFOs the flag is a second guard. At the MAC transmit FIFO it is the only one.

Each side releases its reset through three two-flop synchronizers and their
vote once both reset inputs are low. An upset in one synchronizer is
outvoted, because a side reset alone would let the read side read old frames
again or lose frames in flight. The scrub has a synchronizer of ``rd_rst``
alone, and it keeps its period, its error pulses and ``scrub_wrap`` while the
write side alone is held in reset, for instance while ``fe_clk`` is lost at a
link FIFO.

The committed pointer is the address of the next header word to be
written. It moves by a whole frame at a commit, so it crosses to the read
side by a toggle handshake with a held value (Section 5.4). A new value is
sent at the commit if the handshake is idle, and otherwise as soon as the
previous value has been acknowledged, which takes up to three read and three
write cycles.

The handshake state is triplicated with voted feedback like the pointers
below, because a single upset in it could stop the FIFO until a reset. On the
write side this is the held value, the flag of a value waiting to be sent and
the request toggle. On the read side it is the read side's copy of the
committed pointer, the count of committed words not yet read, the flag of a
word that left in the last cycle and the acknowledge toggle. Each toggle is
sampled by three separate two-flop synchronizers whose outputs are voted.

The read side reads the RAM in address order up to the committed pointer,
as one stream of header and data words. A read word passes the RAM output
register, the pipeline register and the decoder into the output register,
which drives the outputs. Each stage holds while the stage after it is full,
so a word offered on the outputs stays unchanged until it is taken, and a
frame streams at one word per read cycle while ``out_ready`` is held high.
The triplicated read pointer counts the words that have left the pipeline
register, headers included, and the two stages behind it are read ahead at
the read pointer plus the number of words they hold.

The first word after a reset and the word after the last data word of a
frame are taken as headers. A header is decoded into the output register in
a cycle in which that register is empty or its word is taken, and is checked
there in the next cycle, the check cycle, in which the pipeline register
holds and no word is offered. A header passes if it has no double error,
carries 0x5AC3 in bits 63:48 and holds its own address in bits 22:13. Its
metadata, last-word address and byte count then go to the frame registers,
and its data words follow, with ``out_first`` on the first and ``out_last``
and the byte count on the one at the last-word address. ``out_meta`` is the
metadata of the frame registers and holds until the last word is taken.

The frame registers can hold a frame at the head for a long time (up to
124 us in the link FIFO after a credit stall), so they carry one parity bit,
formed from the decoded header in the check cycle. A parity failure is
reported from the cycle after the upset up to the next header on
``out_meta_error`` and on ``out_error``, so the last word of the frame is
marked. The frame registers take no reset, so they are not checked from a
reset up to the first header. The following table gives what each consumer does with such a frame.

==================  ==========================================================
FIFO                Frame with a parity failure
==================  ==========================================================
link FIFO           dropped by the packet builder like a double error
                    (``pkt_error``)
MAC transmit FIFO   sent with a bad FCS, as a poisoned packet
SDRAM write buffer  not written (the sequencer drains it), so a read of its
                    slot fails the header check of the port datapath. A
                    failure after the write has started poisons the rest of
                    the frame.
SDRAM read buffer   delivered with ``rd_error``, which the port handles like
                    an uncorrectable read
==================  ==========================================================

A header that fails the check is dropped with its frame. It raises
``ecc_uncorrectable`` if it has a double error and ``pointer_error``
otherwise. The read side then tries each following word as a header until
one passes, which costs two read cycles per word, and these tries raise no
further ``pointer_error``. A double error in a header therefore costs its
own frame, and the next frame is found by its header. A data word is taken
for a header only if it carries the pattern and its own address in those
bits. ``ecc_corrected`` and ``ecc_uncorrectable`` pulse once for each header,
data word and scrub word that leaves the pipeline register with a single or
a double error.

Five pointer registers are triplicated, and every copy is loaded from one
vote of the three. The write side keeps the write pointer, the frame start
(the address of the header word) and the word count (headers included), and
the read side keeps the read pointer and the frame end with the flag of an
open frame. A frame whose write pointer disagrees with its frame start plus
its word count is dropped up to its last word, so an upset in two copies of
one pointer costs at most the frame being written. The read pointer only
ever steps by one word.

A data word is released to the write side when it leaves the output
register and a header after its check cycle, so the released pointer is the
read pointer less one while the output register is full or in a check
cycle. It crosses in Gray code and moves by at most one word per read cycle.
``out_pending`` is high while the read side holds a committed word that has
not been taken, which includes headers in their check and words passed over
by a header search.
The released pointer is not triplicated, because every stage of it (the Gray
value, both synchronizer stages and the write side's binary copy) is loaded
again in every cycle from the triplicated read pointer. An upset there is
wrong for one cycle in each later stage. If it lowers the count of words in
use while the FIFO is full, at most one extra word is written, and it falls
into a word that has already been released. If it raises the count,
``in_ready`` is low for a few cycles.

While the output is stalled, the decoder is held on the word in the pipeline
register. A scrub read that falls due then takes the place of the word in
the RAM output register. With ``FLUSH_ON_STALL`` set, a scrub word that waits
for the decoder also drops the word in the pipeline register, and the
dropped words are read again at once. A consumer that takes at most one word
in two cycles finds the next word in the cycle after each pop, except after
such a drop, when the next word can lag the pop by three read cycles. The
SDRAM sequencer reads each word in the cycle before it pops it, so the SDRAM
write buffer clears ``FLUSH_ON_STALL``. There a stall holds the read-ahead
and all but one scrub read until the output moves, and a frame read at full
rate after a stall can have two one-cycle gaps.

A scrub read that is due when a header leaves the pipeline register takes that
cycle's RAM read, and the first data word, read ahead, is dropped and read
again after it. Under a steady stream the scrub word therefore passes the
decoder between two frames and never inside one. With the output always ready
and the next frame committed and seen by the read side, the first word of that
frame leaves at most three read cycles after the last word of the frame before
it, or four when a scrub read falls between them. On an empty FIFO the first
word of a frame leaves within one write cycle and nine read cycles of the
write of its last word while the handshake is idle, and up to three write and
three read cycles later when a value for an earlier frame is still on its way.

2.3  Transport packet
=====================

A transport packet is an Ethernet II frame carrying IPv4 (20-byte header
without options, type of service 0, TTL 64, DF set, protocol 17,
identification incrementing per frame) and UDP (checksum 0). The UDP payload
is the 24-byte transport header of Section 2.4 followed by the packet payload.
Frames shorter than 60 bytes before the FCS are padded with zeros. The MAC
addresses, IPv4 addresses and UDP ports are set per port by registers.

2.4  Transport header
=====================

The following table gives the transport header. Stream word 0 holds bytes 0
to 7, word 1 bytes 8 to 15 and word 2 bytes 16 to 23.

========  ==================  =================================================
Bytes     Field               Values
========  ==================  =================================================
0         version             1
1         type                1 DATA, 2 PROBE, 3 CONTROL
2         class               0 request, 1 data (DATA only, else 0)
3         flags               bit 0 retransmission, bits 7:1 zero
4 to 5    connection          0 to 255
6 to 7    incarnation         set by the open command of the connection
8 to 9    sequence number     per connection and class (DATA only)
10 to 11  order index         per connection across both classes (DATA only)
12 to 13  payload length      DATA 1 to 1,024, PROBE 0, CONTROL 8 x records
14        port                0 to 3, the sending port
15 to 23  reserved            0
========  ==================  =================================================

2.5  Control records
====================

The far end sends CONTROL packets whose payload is 1 to 64 records of 8 bytes.
Acknowledgements and credit limits are cumulative, so a lost or repeated
record is harmless. The following table gives a record.

=======  ============  ==========================================================
Bytes    Field         Values
=======  ============  ==========================================================
0        type          1 ACK, 2 CREDIT, 3 NAK
1        class         0 request, 1 data (ignored for CREDIT, which is data)
2 to 3   connection    0 to 255
4 to 5   value         ACK: next expected sequence number. CREDIT: credit
                       limit. NAK: sequence number to send again.
6 to 7   incarnation   the incarnation the far end holds for the connection
=======  ============  ==========================================================

Inside the core a record moves as the fields ``type``, ``class``, ``conn``,
``value`` and ``incarnation`` with one even parity bit over all of them. The
receive FIFO of the MAC holds the records of one CONTROL packet as a frame,
one record per word, and carries no count.

2.6  SDRAM slot
===============

Tracker slot s of port p is stored in SDRAM channel s mod 2 at channel slot
index k = {p[1:0], s[11:1]} (13 bits, 8,192 slots of 2 KB, 16 MB per
channel). The assumed part has 4 banks of 8,192 rows of 256 columns of 40 bits
(32 data and 8 check), so a page holds 1 KB of data. Slot k uses row k >> 1 in
the bank pair {2(k & 1), 2(k & 1) + 1}. Its first 1 KB lies in the even bank
and the rest in the odd bank, so the second page is activated during the
first burst.

A slot holds the UDP payload as first sent, which is the three header words
followed by the payload words. Each 64-bit word is two beats, low 32 bits first. Each beat
carries its own SECDED(39,32) code in check bits 6:0, and check bit 7 is 0.
A poisoned beat is written with check bits 0 and 1 inverted, which decodes
as a double error. The read side learns the payload length from header word
1 (bytes 12 and 13) and ends the burst after 3 + ceil(length / 8) words.
Byte masks are never used.

2.7  Tracker entry
==================

A tracker entry is one 64-bit word under one (72,64) SECDED code. The header
and length of the packet are held in SDRAM with the payload, not in the entry.
The fields lie on the 16-bit lanes of the engine's register file. The
following table gives the layout.

=======  ============  ===========================================================
Bits     Field         Use
=======  ============  ===========================================================
63:61    state         code from the next table
60:53    connection    owner of the slot
52       class         0 request, 1 data
51:48    stamp         sweep epoch at the last change of state, which for a SENT
                       entry is its done (Section 4.8)
47:32    sequence      sequence number of the packet
31:16    order         order index of the packet
15:13    retry         retransmissions by timeout, stopping at the retry limit
12       reserved      0
11:0     next          next slot on the class list
=======  ============  ===========================================================

The following table gives the state codes. Free slots are held in the
free-slot queue (Section 3.5), and a free entry is all zero.

====  ==========  ========================================================
Code  State       Meaning
====  ==========  ========================================================
0     FREE        not in use
1     WAITING     on its class list and not yet released, admitted or not
3     BUSY        released, and its send or SDRAM read is queued or running
4     SENT        sent and not yet acknowledged
5     ACKED_BUSY  acknowledged or aborted while BUSY, freed on done
====  ==========  ========================================================

Codes 2, 6 and 7 are never written.

2.8  Connection table entry
===========================

Each connection has four 64-bit words at address 4 x conn + word of one
1,024 x 72 table, each under its own (72,64) SECDED code. An event that
works on a connection reads the four words, one per cycle, and an event that
changes the record writes all four back. Each word holds four 16-bit lanes,
and the 12-bit fields lie in bits 11:0 of their lane with the upper bits
zero. The following table gives the lanes. Lane 0 is bits 15:0 and lane 3
bits 63:48.

====  ===================  ===================  ===================  ===================
Word  Lane 0               Lane 1               Lane 2               Lane 3
====  ===================  ===================  ===================  ===================
0     request next         request count (12)   request head (12)    request tail (12)
      sequence
1     data next sequence   data count (12)      data head (12)       data tail (12)
2     request release      data release (12)    request window (12)  data window (12)
      (12)
3     incarnation          credit limit         quota (12)           flags
====  ===================  ===================  ===================  ===================

The count of a class is the number of entries on its list. The release
pointer of a class names its first unreleased entry and is valid only while
the unreleased flag of the class is set. Windows and quota lie in 1 to 4,095.
The following table gives the flags, which are bits 63:48 of word 3.

=======  =====================  ==================================================
Bits     Field                  Use
=======  =====================  ==================================================
15:14    state                  0 CLOSED, 1 OPENING, 2 OPEN (3 never written)
13       ordered                1 for release in arrival order across both classes
12       continuation queued    the connection is in the continuation queue
11       closed                 set by a close, cleared by the next open
10       request unreleased     the request list has an unreleased entry
9        data unreleased        the data list has an unreleased entry
8        reserved               0
7:0      probe epoch            probe interval of the last PROBE (Section 4.9)
=======  =====================  ==================================================

The other quantities of a class are derived. The acknowledged sequence number
is the next sequence number minus the count. The release frontier is the
sequence number of the entry at the release pointer, or the next sequence
number when nothing is unreleased. The order index of a new packet is the sum
of the two next sequence numbers, because both start at 0 at the open and
every packet advances one of them, so it is not stored. The slots held by a
connection are the two counts together. A core reset writes every word to
zero, which is a CLOSED connection.

2.9  Record FIFO
================

The record FIFO (``record_fifo_async``) carries one-word records from a
writing clock to a reading clock. It holds the control records of the MAC
receiver on their way from ``eth_rx[p]`` to ``core``, with a record width of
45 bits and 256 records. Each record takes exactly one word of a block RAM,
coded as a (52,45) extended Hamming codeword, and there are no header words.
The producer writes the records of a frame one at a time. They become visible
to the read side only when the last record of the frame is written, and a
frame that is aborted or dropped leaves no trace on the read side.

The following table gives the parameters and their values at the MAC.

==================  =====  ==================================================
Parameter           MAC    Meaning
==================  =====  ==================================================
``WIDTH``           45     record width in bits
``ADDR_WIDTH``      8      depth of 2^ADDR_WIDTH records
``SCRUB_INTERVAL``  64     read cycles between two scrub reads
==================  =====  ==================================================

The depths and times below are given for 512 records, the size at which the
unit is tested on its own. At the MAC every depth is halved, and a scrub pass
takes 16,384 read cycles (182 us).

The following table gives the ports. Every output comes from a register,
and ``in_ready`` and ``out_valid`` are also gated by the reset of their side.

=====================  =====  ==========  ===================================================
Port                   Dir    Clock       Function
=====================  =====  ==========  ===================================================
``wr_clk``             in                 write clock
``wr_rst``             in     async       write side reset, active high
``in_valid``           in     ``wr_clk``  a record is offered
``in_ready``           out    ``wr_clk``  the FIFO takes the record offered
``in_data``            in     ``wr_clk``  record, ``WIDTH`` bits
``in_first``           in     ``wr_clk``  the record is the first of its frame
``in_last``            in     ``wr_clk``  the record is the last of its frame and commits it
``in_abort``           in     ``wr_clk``  drop the open frame (needs no ``in_ready``)
``in_pointer_error``   out    ``wr_clk``  pulse, write pointers disagreed
``rd_clk``             in                 read clock
``rd_rst``             in     async       read side reset, active high
``out_valid``          out    ``rd_clk``  a record is offered
``out_ready``          in     ``rd_clk``  the consumer takes the record offered
``out_data``           out    ``rd_clk``  record, corrected, ``WIDTH`` bits
``out_error``          out    ``rd_clk``  the record offered had a double error
``pointer_error``      out    ``rd_clk``  pulse, read pointers out of range
``ecc_corrected``      out    ``rd_clk``  pulse, a word with a single error was read
``ecc_uncorrectable``  out    ``rd_clk``  pulse, a word with a double error was read
``scrub_wrap``         out    ``rd_clk``  pulse, the scrub address wrapped
=====================  =====  ==========  ===================================================

A record is written when ``in_valid`` and ``in_ready`` are both high. The
records written since the last commit form the open frame. A record written
with ``in_last`` commits the open frame, and all its records become visible
to the read side in the order written. ``in_abort`` drops the open frame in
the cycle in which it is high, and a record written in that cycle is dropped
with it. ``in_ready`` is registered, so it lags one write. It is low while
either side is in reset and falls when 511 or more written records, committed
or not, have not yet been loaded into the output register. The FIFO therefore
holds at most 513 records, 512 in its RAM and one on its outputs. After the
read side loads records into the output register, ``in_ready`` rises within
two read cycles and five write cycles.

Every record is offered with ``in_first``, which marks the first record of a
frame. After a reset the write side takes and drops records until one carries
``in_first``. A record with ``in_first`` while a frame is open marks that
frame for dropping up to and including the next record with ``in_last``, so
an upset of the open-frame state never merges two frames. Three pointers of
the write side are triplicated with voted feedback: the write pointer, the
frame start (the commit point) and the count of records in the open frame.
When the write pointer disagrees with the frame start plus the count, the
open frame is dropped and ``in_pointer_error`` pulses.

The read side offers the committed records in the order written, one record
per handshake, and a record on the outputs stays unchanged until it is taken.
``out_data`` is the corrected record. ``out_error`` is high while the offered
record had a double error, and such a record must be dropped by the consumer,
which alone loses it. The records before and after it are delivered as
usual. ``ecc_corrected`` and ``ecc_uncorrectable`` pulse once for each record
with a single or a double error, in the first cycle in which that record is
offered, and once for each scrub word with such an error, in a cycle in which
no record is newly offered. A pulse therefore belongs to a record exactly
when ``out_valid`` rises with it or a new record follows a taken one in that
cycle.

The triplicated read pointer counts the records loaded into the output
register and crosses to the write side in Gray code as the released pointer.
The commit point reaches the read side through a triplicated published
pointer, which follows the frame start by one record per write cycle, so it
too crosses in Gray code. Each copy of it is sampled by its own two-flop
synchronizer, the three samples are voted on the read side, and the read
side keeps the committed pointer in a triplicated register. The valid flags
of the RAM output, pipeline and output registers are triplicated in the same
way, because after a scrub read those registers can hold a record of an
aborted frame, which one upset of a lone flag would offer. When the
committed pointer is more than 512 records ahead of the read pointer, counted
modulo 1,024, which a working FIFO never shows, ``pointer_error`` pulses, no
record is read, and the read pointer is moved to the committed pointer,
dropping the records in between.

A record is read from the RAM into the RAM output register, then into the
pipeline register, and is decoded into the output register. The following
table gives the latency and rate bounds, in which a write cycle is a cycle of
``wr_clk`` and a read cycle one of ``rd_clk``.

=========================================  ====================================================
Case                                       Bound
=========================================  ====================================================
first record of a frame on an empty FIFO   offered within 2 write and 8 read cycles of the
with ``out_ready`` high                    write of the last record of its frame
later records of the same frame            record k of a frame becomes visible at most k write
                                           cycles after the first
committed records waiting, ``out_ready``   one record per read cycle, with one idle read
held high                                  cycle for each scrub read
next record after a pop                    offered in the cycle after the pop, or within 4
                                           read cycles when a scrub read fell due during the
                                           stall before it
=========================================  ====================================================

A scrub read is issued every ``SCRUB_INTERVAL`` read cycles, at the next
address in turn, and takes the RAM read of its cycle. It is read-only and is
never written back. When the output is stalled, the scrub read replaces the
record waiting in the RAM output register, and the scrub word then replaces
the record in the pipeline register. Both records are read again from the
RAM and are not reported twice. A pass over 512 words takes 32,768 read
cycles (364 us at ``core``), and ``scrub_wrap`` pulses once at the end of
each pass.

A reset of either side resets both sides and empties the FIFO, committed and
open records alike, and a record on the outputs is lost. Each side releases
its reset through three synchronizers and their vote once both reset inputs
are low, and ``in_ready`` and ``out_valid`` are low until then. An upset in
one synchronizer is outvoted, so it never resets one side alone. The scrub has
a reset of ``rd_rst`` alone and keeps its period, its error pulses and
``scrub_wrap`` while the write side alone is held in reset. No record is
delivered twice across a reset, and no part of a frame cut by a reset is
delivered, because its earlier records were never committed and the rest of it
is dropped for want of ``in_first``. A write in the first cycle in which
``in_ready`` is high after a reset is taken.

--------
3  Units
--------

3.1  Front-end link receiver
============================

Each of the eight receivers takes one LVDS input through a DELAYF with a
static tap (0 to 127, from its link register) into an IDDRX2F on the 200 MHz
edge clock, which gives four bits per 100 MHz ``fe_clk`` cycle. A gearbox
forms 10-bit symbols, the comma detector aligns them (Section 2.1), and the
decoder checks code and running disparity. The frame parser checks each frame
and writes its payload into the link FIFO (512 words, SECDED, ``fe`` to
``core``), whose frame metadata is the connection, the class and the
payload length. A frame that fails a check or finds the FIFO full is dropped
and counted. The packet builder decides whether a frame fits from the
frame's own metadata once that frame is at the head of the link FIFO.

3.2  Packet builder
===================

One packet builder per port takes the frames of links 2p and 2p+1 and serves
them round robin at packet boundaries. A packet holds consecutive frames of
one link, one connection and one class, with payload bytes packed without
gaps, and at most 1,024 payload bytes. The builder closes a packet when it is
full, when the next frame would not fit, when the next frame belongs to
another connection or class, or when no next frame has arrived for the flush
time-out (in core cycles, from the port register). A flush time-out of 0
closes a packet as soon as the link has no complete frame waiting. Between two
frames the builder also closes a packet once the backlog of the other link has
reached 3,200 core cycles (35.6 us), which bounds the wait of that link
(Section 8.5). The backlog of a link is counted in link time. It starts from
zero at the end of an empty spell of the link FIFO (16 core cycles without a
complete frame), grows by one every core cycle and falls by the link time of
every frame that the builder takes after the first of the spell, (L + 9) x 9/4
core cycles for L payload bytes. It is therefore never less than the wait of
the oldest frame in the link FIFO, also across packets. A link that falls
behind by more than one packet per turn thus gets every other packet, and the
packets of the other link close after one frame each until the backlog is
below the bound again. A packet whose frame is cut by a reset of the link FIFO
is dropped and never reaches the engine. The builder sees the cut as the first
word of a later frame while its frame is still open, and closes the packet
there with ``pkt_error`` set. A double error in a link FIFO word is flagged on
the last word of its packet (``pkt_error``).

3.3  Ethernet MAC with IP/UDP framing
=====================================

The transmitter takes the UDP payload from the port datapath into its
transmit FIFO (512 words, SECDED, ``core`` to ``eth_tx``, metadata length and
poison), so the IPv4 and UDP lengths are known before the frame starts. On
``eth_tx`` it sends preamble, SFD, the Ethernet, IPv4 and UDP headers, the
payload, padding and the FCS, then a 12-byte gap, through ODDRX1F cells. TXC
is forwarded by an ODDRX1F on the 90-degree clock so that it is centred in
the data. A poisoned frame or a frame with a double error in the FIFO is sent
with an inverted FCS.

The receiver captures RGMII with IDDRX1F on its own RXC (the PHY delays RXC so
that it is centred in the data, an assumed PHY setting). RXC reaches the
IDDRX1F through the global network, so RXD and RX_CTL pass a DELAYF with a
fixed tap of 78 (Interface, Section 6.3). A frame starts at the SFD (0xD5)
after one or more 0x55 bytes, and any other byte before the SFD drops it up to
the next idle. False carrier is ignored. Runts and oversize frames get no
length check of their own, because the length is checked only through the IPv4
and UDP lengths of a CONTROL frame and the length of an ARP request. The
receiver checks FCS, destination MAC (local, or broadcast for ARP), IPv4
destination, UDP port, transport version and type CONTROL with a record count
that matches the UDP length. The records of a good CONTROL frame go through
the receive FIFO, a record FIFO of 256 records (Section 2.9, ``eth_rx[p]`` to
``core``), and leave it one per cycle with parity. The receiver offers the
first record of a frame with ``in_first`` and commits the frame with its last
record once the frame has passed every check above, and otherwise aborts it.
An ARP request for the local IPv4 address is answered by the transmitter
between frames, ahead of the next data frame. Every other frame is dropped and
counted.

Each record is written into the receive FIFO as one 45-bit word, which the
FIFO codes with its own (52,45) SECDED code. The following table gives the
record word.

=======  ===================================================================
Bits     Content
=======  ===================================================================
15:0     incarnation
31:16    value
39:32    connection, low byte
40       class, bit 0
42:41    type, bits 1:0
43       malformed (type 0 or above 3, class above 1, connection above 255)
44       even parity over bits 43:0
=======  ===================================================================

The receiver forms the parity from the record bytes as they arrive, so an
upset in its record registers or in the FIFO output register shows as a
parity error. The FIFO marks a record whose word has a double error with
``out_error``, which stays with the record until it is taken. On ``core`` a
record is dropped and counted (MAC event 7) when it is malformed, when its
word has a double error or when its parity is wrong, and the records after it
are delivered. A parity error without a double error is also reported as an
uncorrectable error. An accepted record leaves with the parity bit of its
word as ``ctrl_parity``, which then equals the even parity of its fields. The
record fields are loaded only with an accepted record, so an upset of
``ctrl_valid`` can repeat that record but never offers a rejected one or a
scrubbed word.

One reply can wait at a time. The receiver holds the sender addresses of the
request until its reply has been sent, and the transmitter reads them there,
so a request that arrives while a reply waits is dropped and counted with
the other dropped frames. A reply that a reset of ``eth_tx`` alone cuts is
sent again after the reset. The port addresses cross from ``core`` through
one held copy that serves both MAC clocks (Section 5.4). The transmitter
reads the held copy in place, and the receiver keeps its own copy through
every reset. A frame that finds the transmitter idle starts once the held
copy is offered to it, at most 10 ``eth_tx`` cycles later.

A ``core`` reset returns the port addresses to their reset values, so a
request matched against the earlier ones must not be answered. The reset
therefore closes a request whose reply has not been sent, and the receiver
matches no ARP request or CONTROL frame from the start of the reset until
the held copy has been offered to it again. A reply whose header the reset
cuts is sent with an inverted FCS. A reply that is cut or not yet started is
not sent again, whichever of ``eth_tx`` and ``eth_rx`` keeps its clock. A
request matched after the reset is answered once ``eth_tx`` runs.

On a loss of PLL lock, RXC can stop with the oscillator, and each PLL locks
again on its own, so ``eth_tx`` can start long before or after ``eth_rx``.
The receiver therefore ends the request on its own clock. It closes an open
request in the first cycle of its ``core`` reset, which is released at least
one cycle later, and the transmitter starts no reply while it sees that
reset. A request left open by a stopped RXC thus waits until RXC runs and is
then closed. A closed request frees the sender addresses at once, because
its reply has ended or will not start, so the receiver can take the next
request before the transmitter has copied the close back. It opens one only
while its count is at most two steps ahead of that copy, so while ``eth_tx``
has no clock it takes at most two requests, the second after a core reset
has closed the first, and drops and counts the rest. The receiver
matches an ARP request only if the addresses were loaded through its whole
frame, so a frame that a reset cuts is not answered even when the addresses
are loaded again before it ends.

3.4  Admission engine
=====================

The admission engine of a port applies the rules of Section 4 to one event at
a time. Each of its three copies (``copy_a``, ``copy_b`` and ``copy_c``,
instances of ``admission_copy_lean``) runs a micro-sequencer that moves
16-bit fields through one adder, so no copy holds a whole connection record
or tracker entry in flip-flops. An event reads the four words of its
connection record into the register file of each copy, works on them and on
the tracker entries it needs, and writes the changed words back before the
next event is selected. Events never overlap, so the engine has no interlock
and no bypass.

The register file of a copy holds 16 words of 64 bits in LUT RAM and is
written in 4-bit nibbles. It contains the connection record in hand, two
tracker entries, temporaries and a zero word. Beside it are a 16-bit
accumulator, the flag and pointer registers, and three queues of 16 places in
LUT RAM for done reports, sweep findings and release continuations. The
control store has 280 words held in two block RAMs of 512 x 36 per copy.
The first holds the densest fields (branch target and condition,
register-file address and lane, operand select, write mode and accumulator
enable), the second the busiest control fields as they are and a 5-bit code
for the 30 combinations of the sparse strobes and the return strobe, decoded
after the read. The output register of the second store resets to zero, so no
strobe leaves a copy in the cycle it enters reset. ``gen_microcode.py``
assembles the program into ``lean_microcode_rom.v`` and ``lean_entries.vh``,
which are generated and are not edited by hand.

Each micro-step takes an operand cycle and an execute cycle. In the operand
cycle the copy reads its register file, latches the operand, the adder inputs,
the register-file word and the settled condition inputs into registers of its
own, and fetches the successor that the program marks as likely. The jump and
fall successors and the return address are registered there, and a hold step
carries its exit address in its target field. The voted state holds the
address after the step but not the step's own address. A hold step that stays
is fetched again from one below that address, which is formed only into the
registered fall successor, because that side is never fetched ahead. In the
execute cycle the adder runs, the condition selects the successor, the voted
state is loaded and the other successor is fetched. A step that branches
against its prediction costs one refetch cycle. The field operations of the
tracker entry (top bit, state with stamp, retry count) pass the operand
through the adder and replace only their own bits of the sum. The control word
is held in flip-flops after the store, because the block RAM output (4.26 ns
clock to out) is too slow to use in the same cycle. RAM writes leave each copy
through a register and land in the cycle after the execute cycle, in which no
read is issued. The rebuild after a reset clears one slot in every operand
cycle. ``gen_microcode.py`` fails when a step that reads a RAM word is
followed, after a refetch, by a step that loads it. It also fails on a call
with a condition, because the return address is chosen before the condition is
known, and on a zero test after a field operation, because the zero flags are
taken from the adder inputs.

A RAM read is issued in cycle t and decoded by each copy in cycle t + 2 from
one held word, which is the OR of the outputs of the connection table, the
tracker and the free-slot queue. At most one of the three is read in a cycle,
and the output register of a block RAM that was not read is cleared by its
synchronous reset, so the OR needs no select. A free slot enters the held word
with the data and check bits that the shortened code leaves out set to zero,
so the copy decodes it with the decoder of the table words. The following
table gives the RAMs of one port.

===================  =======================  ====  ==========================================
RAM                  Words                    EBRs  Contents
===================  =======================  ====  ==========================================
connection table     1,024 x 72               4     four words per connection (Section 2.8)
tracker              4,096 x 72               16    one entry per slot (Section 2.7)
free-slot queue      4,096 x 18               4     free slot numbers, (18,12) SECDED code
control store        512 x 36, two per copy   6     microcode fields, no code
===================  =======================  ====  ==========================================

The dispatcher starts the first ready source of the following table when the
previous event has ended. Control records, new packets and scrub slots wait
while the continuation queue is full, so that the continuation which such an
event may post always finds a place. The cycle counts include the dispatch.
They are the averages seen under the traffic of the upset testbench with the
two-cycle steps, in which most new packets are released in their own event.
The SDRAM read error and the release continuation were not exercised by that
traffic, and their figures are estimates.

========  ====================  ================================================  ======
Priority  Source                Work                                              Cycles
========  ====================  ================================================  ======
1         done report           BUSY to SENT, or ACKED_BUSY freed                     14
2         SDRAM read error      entry read, owner closed as by a close                45
3         register command      open, configure or close                              56
4         scrub slot            one connection word, or the whole record when       12.9
                                the connection is open
5         sweep finding         timeout retransmission or tracker double error       30
6         control record        ACK, CREDIT or NAK and the releases it allows         55
7         new packet            accept or drop, append, release in place             108
8         release continuation  up to seven first sends                               25
========  ====================  ================================================  ======

An event releases at most seven packets. A connection that still has an
admissible packet after that is posted to the continuation queue, unless its
continuation flag (Section 2.8) shows that it is queued already. A release or
retransmission waits for room in the release queue before it changes the
tracker entry, and one that is still waiting when the port goes down is given
up and leaves the entry as it was, because no send starts while the port is
down. A NAK given up in this way is ignored and counted, and a timeout is found
again by the sweep once the port is up. On an ordered connection with
unreleased packets of both classes, the entries at both release pointers are
read and the one with the earlier order index is released. With one cycle per
step, freeing by ACK or close cost 6 cycles per entry and every first send
after the first about 18. These and the figures of
the next paragraph were measured with one cycle per step and were not
measured again; two-cycle steps take about 2.2 times as many cycles.

Freeing by ACK and by close, the walk of a NAK from the head of its class list
(5 cycles per entry) and the search for the owner of a broken tracker entry
each run in one event, bounded only by the length of the lists. Freeing the
4,095 entries of one connection takes about 24,600 cycles. The owner search
reads up to 256 records and 4,096 entries in about 32,000 cycles
(Section 4.11, item 3). A connection reset by a double error is then purged
in the same event: every tracker entry is read, from slot 4,095 down, two
cycles each, and each live entry of the connection is freed, BUSY ones on
done. The purge takes about 8,200 cycles, and the sweep is held from the
start of such an event to its end, so that the timeouts it would find in
that time are not sent at once after the reset.

The following table gives the size and speed of one port's engine with its
tracker, synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed out of context with nextpnr-ecp5 at a 120 MHz target
(``flow/ooc_unit.sh``), with one cycle per step (commit b9e103b), with two,
with two after the area changes of commit e7e9c0f (jump and fall
successors, field operations through the adder, one output voter), after
those of commit e8e5ce8 (register-file word as write data, shared fields
voted from state, free slots through the word decoder), and after those of
commit ff812c9 (delay lines kept per copy, no program counter in the voted
state, held read word as the OR of the RAM outputs).

=======================  ================  ================  ================  ================  ================
Quantity                 One-cycle steps   Two-cycle steps   Commit e7e9c0f    Commit e8e5ce8    Commit ff812c9
=======================  ================  ================  ================  ================  ================
LUT sites                6,550             7,436             7,078             6,777             6,596
LUT sites per copy       1,997             2,296             2,192             2,107             2,077
flip-flops               758               2,315             2,252             1,946             1,913
DP16KD                   30                30                30                30                30
fmax, seed 1             43.5 MHz          104.9 MHz         102.3 MHz         107.0 MHz         106.3 MHz
fmax, seed 2             43.2 MHz          103.5 MHz         104.2 MHz         104.2 MHz         106.0 MHz
=======================  ================  ================  ================  ================  ================

The LUT figure compares with the 6,300 LUTs that the requirement gives to the
admission engine and tracker of a port. With one cycle per step, the critical
path, about 23 ns, ran from the output of the control-store RAM through the
register-file read, the operand select, the adder and the branch condition to
the next address, voted across the three copies. With two, it is about
9.5 ns, from the adder inputs through the low carry bits and the zero test to
the condition and the next flags, followed by the register-file read of the
operand cycle and the vote of the fetch address (about 10.5 ns). After
commit e7e9c0f the critical path on both seeds still runs from the adder
inputs or the settled condition to the voted state (9.8 and 9.6 ns), and
after commit e8e5ce8 from the adder inputs through the zero test and the
condition to the voted state (9.4 and 9.6 ns). After commit ff812c9 it runs
on seed 1 from the control word to the voted state, and on seed 2 from the
voted state through the phase decode, the sweep issue and the read voter to
the output reset of the tracker RAM (9.4 ns on both). The engine alone meets
90 MHz but not the 120 MHz that leaves room for the full device.

The control of the engine has three copies under the rules of Section 6.1.
The tables, the free-slot queue, the encoders and the held read words are
single.

3.5  Retransmit tracker
=======================

The tracker holds 4,096 entries (Section 2.7) in one SECDED RAM, and the free
slots in a free-slot queue of 4,096 words of 18 bits. The queue is a ring
whose head and tail pointers are voted registers of each copy. The class
lists run through the next pointers of the entries, and a free entry holds no
pointer. After a core reset the engine writes every connection table word
and every tracker entry to zero and pushes slots 0 to 4,095 into the queue in
order, one per cycle. It takes no new packet or control record until this is
done, 4,096 core cycles later. The new-packet event pops a slot only after the
packet has passed the drop checks, so a dropped packet takes no slot. Freed
slots are pushed at the tail.

The timer sweep starts after the rebuild. It may read one tracker entry every
second cycle, and does so when the sequencer reads no RAM and writes no
tracker entry in that cycle, so a pass takes at least 8,192 cycles (91 us) and
has no upper bound under load. With no event but the scrub slots, a pass takes
8,456 cycles (94 us) while every connection is CLOSED and 10,488 cycles (117
us) while all 256 are OPENING (run record Document figures, Section 1). A
4-bit sweep epoch advances at the end of each pass while the port is up. The
sweep never holds an entry. It posts a SENT entry that is due (Section 4.8),
or an entry with a double error, to the findings queue, and it waits while
fewer than three places are free there. The finding event reads the entry
again and acts only if the entry now in the slot is due by its own stamp, so
an entry that was freed or reused after the sweep read is left alone. A single
error is written back by the sweep two cycles after its read, unless the
sequencer has written the tracker since that read, in which case the word is
left for the next pass.

The free-slot queue is read only when a slot is popped and is not scrubbed
(Section 4.11, item 8). The tracker's control is triplicated with the
engine's.

3.6  Transmit staging and scheduler
===================================

The port datapath holds 16 staging buffers of 128 words (1,024 payload bytes
each) in one SECDED RAM of 2,048 words. A packet from the builder is written
to a free buffer, and once it is whole its buffer number joins a queue of
packets that wait for the engine. The queue offers one packet at a time on
``new_*`` and holds it until the engine answers, and ingest goes on
meanwhile, because after a long credit stall the engine can take longer to
answer than the link FIFOs last (Section 8).

Each buffer has a descriptor of three words in one block RAM of 512 x 36,
at address 4 x buffer + part. Each word holds 28 data bits and the check bits
of the (72,64) code of every block RAM, whose upper 36 data bits are zero and
not stored. The following table gives the layout. Address 4 x buffer + 3 is
not used and holds zeros.

====  ===========================================================
Part  Data bits 27 to 0
====  ===========================================================
0     connection, class, length, slot bits 11 to 4
1     slot bits 3 to 0, sequence number, order index bits 15 to 8
2     zero (4 bits), order index bits 7 to 0, incarnation
====  ===========================================================

Ingest writes part 0 with the packet's connection, class and length when the
packet is whole. An accepted answer writes parts 0, 1 and 2 in the next three
cycles, part 0 again from ``new_*``, so the descriptor always holds the
fields that the engine was offered. ``pkt_ready`` is low in these three
cycles, because ingest and the answer share the write port. An offer reads
part 0 of the buffer at the head of the queue, and ``new_valid`` rises in the
next cycle with the packet fields as read, without correction. An upset in
part 0 before the offer can therefore reach the engine, as in a RAM without
check bits, but the descriptor stays consistent with it. An offer does not
start while a header fetch reads the descriptor RAM, in the cycle in which a
descriptor scrub may write back, or before the retire walk of the last
accepted answer has ended.

An accepted packet is written to its SDRAM slot with the header built from its
descriptor. The buffer is freed when the packet has been sent and its SDRAM
write is complete, or earlier when all 16 buffers are taken and the write is
complete, in which case the first send is read from SDRAM. Only a buffer whose
packet has not been sent is given up early, and none in a cycle in which
another buffer is freed, so datapath event 4 (Interface, Section 3.6) counts
only buffers given up before their first send. A packet that the engine drops
frees its buffer at once. A packet is not accepted from the builder while no
buffer is free. A packet whose last word carries ``pkt_error`` is dropped
before the engine is asked for a slot, so it never gets a sequence number.

The SDRAM copy and the send share the descriptor RAM and one header
generator, and the copy is served first when both ask. The path that is
served reads descriptor parts 0, 1 and 2 in the three cycles after its
grant, and no staging read is issued in these cycles. Each part takes the
staging decoder's pipeline register in place of a read word one cycle after
its read, so it is decoded and corrected by the staging decoder with its
upper data bits at zero. In the next cycle its fields are loaded into the
header registers, and a double error in any part marks the packet as
poisoned. The header is ready six cycles after the grant, and header words 0
to 2 are formed from the header registers and pushed. The index
of the last payload word is formed from the registered length and loaded with
header word 2, before the first payload read, so the descriptor decode and
this subtraction fall in different cycles. A PROBE loads the header registers
from the request and takes the same header path as a send from staging.

The slot of every accepted buffer is written to a slot table of 16 entries
in LUT RAM, which one walk reads at one buffer per cycle. After an accepted
answer the walk visits all 16 buffers and retires every other held buffer
that still names the answered slot for an earlier packet. The walk starts in
the cycle after the answer, or after a running lookup ends, and takes 16
cycles. A retired buffer stays in use until its queued SDRAM copy has read
it, so a new packet cannot overwrite it under the copy.

The SDRAM copy and the send each hold one output word, and staging reads run
ahead of it. A word that arrives while its output word is full is read again,
together with the reads behind it, and a path issues no read after a cycle in
which its consumer did not take a word. A header word enters its output word
in a cycle in which no staging read arrives. A word read from SDRAM is taken
only while the send output word is empty, so ``sd_rd_ready`` is high at most
in every other cycle. Each staging word counts toward the ECC events once,
when it enters an output word or is read by the scrub.

The staging RAM and the descriptor RAM have no read-write bypass, and their
accesses are arranged so that a read and a write never meet on one word.
Ingest writes only a staging buffer that is free or filling, which no
sequencer reads. The scrub reads one word
per scrub tick, after the send and copy reads and never while ingest writes
or a descriptor fetch is open. A word with a single error is written back
three cycles after its read, through the read port of the block RAM, and no
read is issued in the cycle in which a scrub may write back. The write-back
carries the corrected data and check bits, so a flipped check bit is repaired
as well. The write-back cycle also holds ``pkt_ready`` low, although the write
port is free in that cycle. The write-back is cancelled when ingest writes the
word between the scrub read and the write-back, and it is never made to a
buffer that is filling.

One scrub pass reads the 2,048 staging words and then the 64 descriptor
words, one word per scrub tick, and ``ev_scrub_wrap`` marks the end of the
pass. A descriptor word takes the staging decoder like a fetched part and is
read only in a cycle with no staging read, no offer, no header fetch, no
descriptor write of an answer, and no ingest that could write the same word.
A word with a single error is written back three cycles after its read
through the write port, with its data corrected and its check bits formed
again. The write-back holds ``pkt_ready`` low for its cycle. It is dropped
when the descriptor RAM is written between the read and the write-back. When
it is dropped, or when an answer or a header fetch holds the descriptor RAM
in its cycle, the scrub reads the same word again at the next tick instead
of moving on, so the error is counted once more.

Releases from the engine enter a release queue. The packet in service keeps
its entry until it is done, so ``rel_ready`` allows nine entries, the packet
in service and eight waiting. The scheduler serves the queue strictly in
release order. It looks the slot of the head up among the held buffers and
sends the packet from staging if it is found, or else reads it from SDRAM,
and the next release waits until the head is done. A packet that waits for
its SDRAM read therefore holds back every later release of the port. The
lookup walks the slot table from buffer 0 and claims the first held buffer
that names the slot, in the cycle in which it reads that entry, so it takes
1 to 16 cycles, and 16 for a packet that is read from SDRAM. A lookup does
not start while a retire walk is pending or running, and no buffer is
evicted during a lookup. Nothing is sent while the port is down.

A PROBE is header only. It is taken when ``probe_valid`` is high and the send
path is empty, ahead of a waiting release, and ``probe_ready`` is raised only
in that cycle. The header is sent with flag bit 0 set for a retransmission.
The connection, class and sequence number of every header read back from
SDRAM are checked against its release, and a mismatch is handled as an
uncorrectable read. The datapath reports done for the slot when the last
word of a send from staging has entered the send output word, or when the
last word of an SDRAM read has been taken.

The following table gives the datapath synthesized alone and placed and
routed out of context by ``flow/ooc_unit.sh`` at 120 MHz, seeds 1 and 2, on
commit 039a8b0, on commit a570f7a, which has the write-back through the
read port and the header word register, on commit 621eb20, on commit
08f5b68, which holds the packet fields per buffer and decodes the descriptor
in the staging decoder, on commit 1d753a0, whose datapath RTL is that of
08f5b68, on commit 831d9ac, which holds the descriptors in block RAM, and on
commit ead9d60, which walks a slot table in LUT RAM in place of the slot
comparators. LUT sites count LUT4, two per CCU2C and six per
TRELLIS_DPR16X4.

=======  =========  ==========  ======  ==================
Commit   LUT sites  Flip-flops  DP16KD  core_clk fmax, MHz
=======  =========  ==========  ======  ==================
039a8b0  2,091      929         8       121.30, 120.79
a570f7a  1,894      924         8       124.27, 123.00
621eb20  1,895      924         8       120.73, 121.91
08f5b68  1,759      940         8       122.07, 132.00
1d753a0  1,759      940         8       128.78, 128.24
831d9ac  1,646      984         9       132.96, 132.56
ead9d60  1,522      786         9       130.94, 136.17
=======  =========  ==========  ======  ==================

Commit 621eb20 has 39 TRELLIS_DPR16X4, commits 08f5b68 and 1d753a0 have 34,
commit 831d9ac has 12 and commit ead9d60 has 15. Commits 039a8b0, a570f7a,
08f5b68, 831d9ac and ead9d60 pass the unit testbench and the top-level short
case. On commit 08f5b68 the
critical path of seed 1 runs from the staging decoder's pipeline register
through the decoder and the selects of the staged word and the send output
word into ``send_entry``. On seeds 3 and 4 commit 1d753a0 reaches 127.24 and 125.83 MHz,
commit 831d9ac reaches 129.90 and 132.08 MHz, and commit ead9d60 reaches
134.61 and 134.41 MHz. The datapath remains about two and a half times the
600 LUTs of its estimate in Section 1.1.

3.7  SDRAM controller with ECC
==============================

Each of the two controllers drives one 40-bit SDR SDRAM channel at 100 MHz and
serves the four ports' writes and reads round robin at burst granularity, so
neither writes nor reads starve. Each packet is one burst as long as the
packet, in full-page mode with burst terminate, and the two pages of a slot
lie in different banks (Section 2.6). A read accepted after the last word of a
write to the same slot returns the written data. Address, command and data
leave through I/O registers, the SDRAM clock is forwarded inverted by an
ODDRX1F, and read data is captured by IDDRX1F on ``sdram_capture_clk``. That
clock lags ``sdram_clk`` by 270 degrees, 7.5 ns (PLL output CLKOS at 4.5 VCO
periods), the phase for which the capture latency of the controller is set
(CAPTURE_CYCLES 5). The pin budget (Interface, Section 6.2) places this
capture edge 1.889 ns after the start and 3.482 ns before the end of the read
window at every corner of its figures, and gives the write data 5.122 ns of
setup slack and 0.822 ns of hold slack at the SDRAM. The DQ and CB pin
registers run on the capture clock, because an IOLOGIC has one clock. Write
beats and the drive enable reach them from ``sdram_clk`` registers in 7.5 ns.
A captured beat leaves the IDDRX1F at the next capture edge, crosses to a
register on the falling edge of ``sdram_clk`` in 7.5 ns, and reaches
``read_beat`` 5 ns later. The write buffer and
the read buffer (512 words each, SECDED, ``core`` to ``sdram`` and back) take
4 EBRs. A refresh falls due every 780 cycles (the assumed interval), waits for
the running burst and is never dropped, so two refreshes can lie up to about
1,050 cycles apart (the longest burst of Section 8.3 after a due time). The
initialization sequence (200 us wait, precharge all, 8 auto refresh, mode
register) runs after every ``sdram`` reset.

A read is kept behind every write accepted before it in the following way. The
``core`` side counts the write frames whose last word the write buffer has
accepted, and each read request carries that count. The sequencer counts the
write frames it starts and starts a read only when its own count has reached
the request's. The port datapath counts its copy of a packet as finished at
the same edge at which the controller counts the frame, so a request for that
slot, which can follow a few ``core`` cycles later when the buffer is evicted
at once, always carries the frame in its count. The commit of the frame may
still be waiting on the write buffer's handshake, and the read then waits
until the frame has started. A write frame lost to an upset is never started,
so a request that has waited 64 ``sdram`` cycles while the write buffer
presents no word and holds no committed word is let through. A header search
after a double error in the write buffer holds committed words for up to 262
cycles, and the read waits for it.

Read requests wait in a four-entry queue in LUT RAM in the ``core`` domain and
cross one at a time, and the next crosses when the sequencer's taken toggle
has come back. A read starts only while fewer than three frames are counted
between the start of their read and the departure of their last word from the
read buffer, which leaves room for a third frame of the largest size (131
words and a header word). The sequencer pushes a word into the read buffer at
most every second ``sdram`` cycle, so no push meets the reserve cycle that
follows a last word (Section 2.2), and the read buffer's ``in_ready`` is not
used. The count is kept in the ``core`` domain and reaches the sequencer as a
level up to seven ``sdram`` cycles after a start. The shortest read keeps the
sequencer busy for 17 cycles, so no read starts on a stale level. A write
opens both banks of its pair, because its length is known only at its last
word.

DQM is held low, so the SDRAM and the controller must never drive the data
pins at once. After a read the controller drives them again at the earliest
15.8 ns after the SDRAM has released them (Interface, Section 6.2). In the
SDRAM controller testbench with its pin delays off, the gap is at least
17.1 ns (run record Document figures, Section 2).

The following table gives the assumed timing of the part, which the load
budget of Section 8.3 uses.

==========  =========  ============================================
Parameter   Cycles     Note
==========  =========  ============================================
CL          2          the load budget takes 3 to cover a slower part
tRCD        2          20 ns
tRP         2          20 ns
tRAS        4          40 ns
tRC         6          60 ns
tRRD        2          20 ns
tWR         2          20 ns
tRFC        7          70 ns
tMRD        2          20 ns
tREFI       780        7.8 us
==========  =========  ============================================

Each queue entry (write-frame count, port and slot, 22 bits) carries one even
parity bit, which crosses with the request. The ``sdram`` side checks it on
arrival and again in every cycle while the request waits, one cycle late. A
request with bad parity is reported taken without a read, so it never reads
the slot of another port or another slot, and the read it owes is answered by
the recovery below.

A read can be lost after its request has left the queue, for example when the
read buffer drops a frame on a pointer disagreement or a header double
error, or when an upset clears a waiting request. The controller then relies
on the state of the read side, which is quiet while the sequencer holds no
read in progress, the read buffer holds no committed word (``out_pending``,
Section 2.2) and no request leaves the queue. A header search in the read
buffer therefore keeps the read side from being quiet, because the frames of
other ports behind the bad header are still delivered, and a search of 131
words takes 262 ``core`` cycles. After 128 consecutive quiet ``core`` cycles
(1.4 us), every frame that was counted has left or was lost, and the following
table gives the actions taken in that cycle.

======================================================  ===================================================
Condition                                               Action
======================================================  ===================================================
always                                                  the frame count is cleared
a request has crossed, and is neither held nor taken    the request handshake is released for the next one
no request is queued, crossing or held, and a port is   every read still owed to a port is answered with
owed a read                                             one error word, as after an ``sdram`` reset
======================================================  ===================================================

The port handles an error word like an uncorrectable read (Section 6.4), so a
single upset on the read side costs one connection and never stops a port or
the channel. The data of an error word is undefined, and its error flag is
set. The answer waits until the read side of the channel is quiet, so a
continuous stream of reads by the other ports delays it.

The unit testbench injects one upset at a time by a deposit. The following
table gives the outcome on the RTL of commit e6395d5 and with the parity and
the recovery (commit 11a24b2), under Icarus and Verilator alike.

==============================================  ===================================  ==============================
Upset                                           e6395d5                              11a24b2
==============================================  ===================================  ==============================
read buffer pointer disagreement during a push  the read is never answered           one error word
the same, three times in a row                  no later read of the channel starts  every port reads on
waiting request cleared in the sequencer        no later read of the channel starts  one error word, reads go on
port bit of a queued request flipped            frame delivered to another port      one error word to the owner
slot bit of a queued request flipped            another slot delivered as valid      one error word
port bit of a waiting request flipped           frame delivered to another port      one error word to the owner
==============================================  ===================================  ==============================

A lost frame of 1 KB is answered 4.06 us after its request was accepted. The
following table gives the controller before and after the parity and the
recovery, synthesized alone with the synthesis commands of ``make area`` (LUT
sites count LUT4, two per CCU2C and six per DPR16X4), and placed and routed
out of context by ``tests/unit/sdram_controller/ooc_timing.sh`` with seeds 1
and 2.

==========  =========  ==========  ==================  ==================
Commit      LUT sites  Flip-flops  core_clk fmax, MHz  sdram_clk fmax, MHz
==========  =========  ==========  ==================  ==================
e6395d5     2,701      1,698       136.9, 137.6        143.2, 140.3
11a24b2     2,736      1,706       129.7, 129.1        139.2, 152.3
==========  =========  ==========  ==================  ==================

The slot parity of each port is formed ahead of the port pick, which keeps
the parity off the grant path. The critical path of ``core_clk`` is the same
before and after, from ``write_port`` through the word pick and the write
buffer's encoder to the EBR, and it now has about 0.4 ns more routing. Both
seeds of ``core_clk`` stay above the 120 MHz to which units are timed out of
context, but below the 133 MHz that the script sets.

The transfers between ``sdram_clk`` and ``sdram_capture_clk`` (Section 5.4)
were routed by the same script on the RTL with the capture clock at 270
degrees. The following table gives their routed delays, clock to output and
setup included, against the time of each.

==========================================  ======  ==========  ==========
Path                                        Time    Seed 1, ns  Seed 2, ns
==========================================  ======  ==========  ==========
``write_beat`` and drive enable to the pin  7.5     2.093       2.149
registers
IDDRX1F to the falling-edge register        7.5     1.563       1.496
falling-edge register to ``read_beat``      5.0     2.029       2.029
drive enable to the DQ and CB pads          none    2.963       3.619
==========================================  ======  ==========  ==========

On commit 54cf51d the same script reached 147.34, 139.49, 136.84 and
136.61 MHz for ``sdram_clk`` on seeds 1 to 4, and 123.62, 125.91, 129.97 and
131.16 MHz for ``core_clk``. The worst ``sdram_clk`` paths run through the
sequencer's end-of-burst compare or its choice of transfer, or through the
write buffer's read decision to the enable of its EBR. The worst ``core_clk``
path runs from ``write_port`` through the word pick and the write buffer's
encoder to the EBR. In these runs the write beats and the drive enable reached
the pin registers in at most 2.24 ns, a captured beat reached the
falling-edge register in at most 1.69 ns, and the drive enable reached the
pads in at most 2.69 ns.

The quiet time is counted by a plain 7-bit counter. In the unit testbench
without upsets, the conditions of the flush other than the quiet time never
held for more than 6 cycles in a row, and a single upset of the counter still
leaves at least 57 cycles to count, so it cannot start a flush while a frame
is on its way.

Two weaknesses remain. The sequencer's own copies of the port during a read
(``transfer_port``, ``frame_port``) carry no parity, and an upset there
delivers the frame to another port. The counts of reads owed to each port
carry no protection either. An upset in one makes the recovery answer a read
that was never requested, and the flush then holds the read buffer until that
port takes its word.

3.8  RAM scrubber and upset counters
====================================

The scrubber sends a scrub tick to every RAM owner once per 64 core cycles,
and counts the corrected and uncorrectable errors and the completed passes per
RAM group. A unit reports a pass of its group once every RAM that it scrubs
has completed a pass since its last report. Coverage is timed in ticks of
45,000 core cycles (0.5 ms), and a group that completes no pass for 20 ticks,
between 9.5 ms and 10 ms, sets its coverage flag, which stays set until
cleared by a register write. The counts are 16-bit counters in a SECDED block
RAM inside the scrubber, which is read at the register address every third
cycle and scrubbed by its own round robin (Interface, Section 3). The scrub
rules are in Section 6.3.

3.9  Register bus, watchdog and clock monitors
==============================================

The crate controller reaches the registers over SPI, which is oversampled in
the ``reg`` domain. The register bus carries accesses to the ``reg``, ``core``
and ``wdog`` domains by the crossings of Section 5.4. The configuration
registers of the ports are held triplicated in ``core``, and the watchdog
registers triplicated in ``wdog``. The clock monitors and the watchdog are
described in Section 7. The MDIO master runs MDC at 2.5 MHz or less and is
driven by registers. The protocol and the register map are in the interface
specification.

------------------
4  Transport rules
------------------

These rules hold per port. Sequence arithmetic is modulo 2^16. Sequence a is
before b when (b - a) mod 2^16 lies in 1 to 2^15.

4.1  Connection states and incarnation
======================================

A connection is CLOSED, OPENING or OPEN. An open command on a CLOSED
connection writes its ordered flag, quota, windows and incarnation, sets both
next sequence numbers, the next order index and the credit limit to 0, and
moves it to OPENING. An open command on a connection that is not CLOSED, or
with a quota or window outside 1 to 4,095, is rejected. A configure command on
a connection that is not CLOSED replaces its quota and windows and changes
nothing else, and on a CLOSED connection it is rejected. A lower quota or
window only holds back later packets. An OPENING connection accepts and admits
packets but releases none, and sends PROBEs (Section 4.9). The first control
record that carries the connection's incarnation moves it to OPEN and is then
applied. A control record whose incarnation differs from that of an OPENING or
OPEN connection is dropped and counted as stale, and every record for a CLOSED
connection is dropped and counted as ignored, whatever its incarnation
(Interface, Section 3.6, engine events 8 and 9). Every DATA, PROBE and CONTROL
packet carries the incarnation, so data from before a reset is never
acknowledged by the far end's new state.

4.2  Sequence numbers and wrap
==============================

Sequence numbers are assigned per connection and class in arrival order, from
0 at each open, and wrap modulo 2^16. The order index is assigned per
connection across both classes in arrival order and wraps the same way. A
window never exceeds 4,095, far below half of the sequence space, so the
"before" relation is never ambiguous.

4.3  Acceptance and quota
=========================

A new packet is dropped and counted when its connection is CLOSED, when the
connection already holds its quota of list entries, when no slot is free, or
when its parity is wrong. Otherwise it takes a slot, gets the next sequence
number of its class and the next order index, enters the state WAITING and is
appended to its class list. A slot that is ACKED_BUSY no longer counts
against the quota.

Slots are handed out in the order of the free-slot queue (Section 3.5),
which holds slots 0 to 4,095 in order after a core reset and then takes freed
slots in the order they are freed. The reference model checks slot numbers
for ownership only (a slot is never handed out while in use).

4.4  Admission and release
==========================

A packet of class c with sequence number q is admitted when (q - acked[c])
mod 2^16 is less than the window of c and, for the data class, q is before
the credit limit. Admission is tested at the release frontier of each class
in list order. Because the acknowledged sequence number and the credit limit
only move forward, a packet that passes stays admissible until it is
released.

Only an OPEN connection releases. An unordered connection releases a packet as
soon as it is admitted. An ordered connection releases in order index across
both classes, so an admitted packet whose connection still has an earlier
unreleased packet stays WAITING. A released packet enters BUSY and is sent,
and enters SENT on done. A port that is down releases nothing (Section 7).

4.5  Acknowledgement
====================

An ACK of class c with value v frees the entries of class c from the head of
its list while their sequence number is before v. A value outside the range
from acked[c] to the release frontier of c is ignored and counted. A freed
entry in SENT returns to the free-slot queue. A freed entry in BUSY enters
ACKED_BUSY and returns to the queue only on done, so a slot whose send or
read is still queued is never reused. An ACK of one class never frees an entry
of the other class.

4.6  Credit
===========

A CREDIT with value v sets the credit limit to v when the limit is before v,
and is otherwise ignored. A CREDIT equal to the limit is not counted, and one
behind it is counted as stale.

4.7  Negative acknowledgement
=============================

A NAK of class c with value v sends the entry of class c with sequence number
v again if that entry is SENT. The entry enters BUSY and is released as a
retransmission. A NAK for an entry that is not SENT, with a value outside
the range from acked[c] to the release frontier, or while the port is down,
is ignored and counted. A NAK is a hint, and the timeout covers its loss.

4.8  Timeout and retry
======================

Every entry keeps the sweep epoch of its last change of state as its stamp, so
a SENT entry carries the epoch of its done. The epoch advances at the end of
each sweep pass while the port is up. A SENT entry is due when the epoch has
moved on from its stamp by the retransmit timeout (in sweeps, from the port
register), and the sweep then has it sent again as a retransmission. The
retransmission therefore follows the done by between (timeout - 1) and
(timeout + 1) sweep passes of at least 8,192 core cycles (8,456 to 10,488 with
the engine otherwise idle, Section 3.5), plus the queueing time. A timeout of
0 disables retransmission by timeout, and a timeout above 15 acts as 15,
because the epoch is 4 bits wide. Each retransmission by timeout raises the
retry count by one up to the retry limit (0 to 7, from the port register), and
reaching a limit of 1 or more is counted once. The entry keeps being sent and
is never dropped by the timeout.

4.9  Probe
==========

A global probe timer divides time into probe intervals (in units of 256 core
cycles, from the port register, where 0 acts as 1), numbered modulo 256 as the
probe epoch. PROBEs are decided in the scrub slots of Section 6.3. A PROBE
carrying the connection's incarnation is sent for an OPENING connection, and
for an OPEN connection that has packets waiting for window or credit with none
released and unacknowledged. At most one PROBE per connection is sent per
probe interval. While the port is up, the first PROBE after an open is sent
within one probe interval plus one connection table pass, and while the
condition holds, each further PROBE within one probe interval plus one
connection table pass (16,384 core cycles) after the previous one. No PROBE
is requested while the port is down, and a request that the datapath has not
taken when the port goes down is dropped. The far end answers every PROBE
with an ACK record for each class and a CREDIT record.

4.10  Close
===========

A close command on a connection that is not CLOSED moves it to CLOSED and
frees every entry of the connection in the same event. Entries in BUSY enter
ACKED_BUSY and are freed on done. The request list is freed first and then
the data list, each from its head, so the free-slot queue receives the slots
in that order. The command is answered when the freeing
starts. An open command on that connection is answered busy while entries
in ACKED_BUSY remain (Section 4.11, item 4). A close on a CLOSED connection
is rejected. A double error in a connection table word or
a tracker entry resets the connection as a close does (Section 6.4).

4.11  Departures of the engine
==============================

The admission engine of commit cc998b2 departs from this specification in
the following points.

1. A double error in a connection table word clears the record without the
   closed flag, after the purge of Section 3.4. An open that follows is
   therefore not answered busy while purged entries of the connection are
   still ACKED_BUSY (Section 4.10).
2. The broken tracker entry itself is not freed. One that the sweep finds is
   cleared and its slot is lost. One that an event meets stays in place until
   the sweep clears it, and its slot is then lost as well. A list walk stops
   at an entry that names another connection, because only a broken link
   leads there.
3. Freeing by ACK and by close, the NAK walk and the owner search run in one
   event each, bounded only by the length of the lists (Section 3.4). No
   other event runs in that time, so in the longest of them (about 32,000
   cycles, 356 us) staging can fill and the link FIFOs can overflow, and
   frames are then dropped and counted.
4. An open on a connection that was closed since its last open is answered
   busy while any entry of the port is ACKED_BUSY, not only an entry of that
   connection.
5. A sweep pass takes at least 8,192 cycles and has no upper bound under
   load, so the tracker scrub time of Section 6.3 and the timeout of Section
   4.8 hold only while the sequencer leaves the tracker idle often enough.
6. The command fields must stay unchanged from the write of a command until
   its result (Interface, Section 3.5).
7. A done report that finds the done queue full is lost, and so is a second
   SDRAM read error while one is pending. The done queue holds 16 reports,
   which is the nine releases that the datapath can hold plus the seven of
   one event, so it does not overflow with the datapath of Section 3.6. An
   uncorrectable slot is reported again when it is next read.
8. The free-slot queue is not scrubbed. A word that gathers two upsets while
   it waits loses its slot (Section 6.4).
9. The control store in block RAM carries no SECDED code and is not
   scrubbed. An upset in one copy's store is outvoted, because each copy
   fetches from its own store, but it persists until the device is
   configured again.
10. A configure command is not held back while the continuation queue is
    full. If it posts a continuation, the oldest one in the queue is
    overwritten, and the queue pointers then show room, so later posts can
    overwrite further continuations until the queue has drained. A connection
    whose continuation is lost keeps its continuation flag and is released
    only by its own events, at most seven packets each, until it is closed.

-----------------------
5  Clock and reset plan
-----------------------

5.1  Clocks
===========

All PLLs take one 25 MHz board oscillator (an assumed part). The lower-left
PLL takes it on its dedicated input and the other two on general routing,
which leaves the primary clocks to the domains. The following table gives the
clock domains. Twelve primary clocks are used.

==============  ==========  ====================================  =====================================
Domain          Frequency   Source                                Used by
==============  ==========  ====================================  =====================================
core            90 MHz      core PLL, lower left                  admission, tracker, staging, packets
reg             50 MHz      core PLL                              SPI, register bus, clock monitors
wdog            2.4 MHz     OSCG internal oscillator              watchdog only
eth_tx          125 MHz     Ethernet PLL, upper corner            four MAC transmitters
eth_tx_clk90    125 MHz     Ethernet PLL, 90 degrees              TXC forwarding only
eth_rx[0..3]    125 MHz     RXC of each PHY                       one MAC receiver each
fe_eclk         200 MHz     forwarded LVDS clock, edge clock      IDDRX2F gearing
fe              100 MHz     CLKDIVF, fe_eclk / 2                  eight link receivers
sdram           100 MHz     SDRAM PLL, lower right                two SDRAM controllers
sdram_capture   100 MHz     SDRAM PLL, 270 degrees behind         SDRAM pin registers of DQ and CB
==============  ==========  ====================================  =====================================

The SPI clock (at most 10 MHz) is oversampled in ``reg`` and is not a clock
of the design. The link receivers get ``fe_clk`` itself at their boundary,
and ``fe_eclk`` only at the IDDRX2F.

Only primary clocks 0 to 7 reach the clock pins of block RAMs in nextpnr, and
eight domains drive block RAMs (core, eth_tx, fe, sdram and the four
eth_rx). nextpnr routes the clocks that it buffers itself before those with a
buffer in the netlist, so these eight are left to it, and ``reg``, ``wdog``,
``eth_tx_clk90`` and ``sdram_capture``, which reach only flip-flops and I/O
cells, have a DCCA in the top level. A check on the place-and-route log
(``flow/check_globals.py``) fails unless all twelve are routed on primary
clocks.

5.2  Resets
===========

Each domain has its own reset, asserted asynchronously and released
synchronously by a two-flop synchronizer in the domain. A domain is held in
reset while its PLL is unlocked. The core domain has one synchronizer per
triplicated copy. The ``eth_rx[p]`` reset is also held while the clock
monitor reports RXC p lost, and the ``fe`` reset while the forwarded clock is
lost. The watchdog has a power-on reset only. A reset on either side of an
asynchronous FIFO resets both sides, and neither side is ready until both
have left reset. No interface accepts a transfer while the logic behind it
is in reset.

5.3  Reset of one domain alone
==============================

The following table gives the effect of a reset of each domain while the
others run.

===============  ============================================================
Domain           Effect
===============  ============================================================
core             Every connection becomes CLOSED and every slot free, the
                 port configuration returns to its reset values, and the core
                 counters clear. Every FIFO with a core side is emptied on
                 both sides. An ARP request that waits for its reply is
                 closed without one (Section 3.3). The engine is not ready
                 until the tracker has been rebuilt (Section 3.5). Register
                 accesses to the core during the reset time out, and writes
                 are lost. The scrub of the MAC transmit FIFOs and the SDRAM
                 write buffers continues.
reg              An SPI frame in progress is discarded, and a write whose last
                 data byte had not arrived is not performed. An MDIO
                 transaction is cut. The clock monitors restart in the state
                 present. Core and watchdog registers keep their values.
wdog             Power-on only.
eth_tx           The four transmitters stop, a frame on the wire is cut and
                 reaches the far end with a bad FCS, and the transmit FIFOs
                 are emptied. Lost packets are recovered by timeout.
eth_rx[p]        The receiver of port p and its receive FIFO are emptied.
                 Control records in flight are lost, which is harmless.
                 The scrub of the receive FIFO continues.
fe               The eight link receivers lose alignment and the link FIFOs
                 are emptied. A frame being received is lost, and a packet
                 whose frame is cut in the builder is dropped (Section 3.2).
                 The scrub of the link FIFOs continues.
sdram            Both controllers rerun their initialization (200 us) and
                 their buffers are emptied. Writes not yet in the array are
                 lost and their slots are caught by the header check on
                 read (Section 3.6). Staging fills in about 200 us at full
                 rate, after which frames are dropped and counted. The
                 scrub of the read buffers continues.
===============  ============================================================

5.4  Clock crossings
====================

Crossings use four forms only: an asynchronous FIFO with Gray-coded pointers,
a two-flop synchronizer for a level, a toggle synchronizer for a rare pulse
(pulses at least three destination cycles apart), and a handshake with held
data for a multi-bit value, whose request and answer are toggles or, for the
ARP request, three-bit Gray counts. The following table gives every crossing.
Because nextpnr does not honour false paths, every synchronized crossing path
is bounded below the destination clock period in the routed timing report.
The two fixed-phase SDRAM transfers have windows of their own, given at the
end of this section.

===============  ===============  ===========================================  =================
From             To               Signal                                       Method
===============  ===============  ===========================================  =================
fe               core             link frames, x8                              frame FIFO
fe               core             frame and error strobes, x8                  toggle pulse
fe               core             aligned, x8                                  two-flop level
core             fe               DELAYF tap, x8                               handshake
core             eth_tx           UDP payloads, x4                             frame FIFO
core             eth_tx           addresses and UDP ports, x4                  handshake, read
eth_tx           core             frame and error strobes, x4                  toggle pulse
eth_rx[p]        core             control records                              record FIFO
eth_rx[p]        core             frame and error strobes                      toggle pulse
core             eth_rx[p]        addresses and UDP port                       handshake
eth_rx[p]        eth_tx           ARP request (sender MAC and IPv4), reset     Gray handshake
core             sdram            write words, x2                              FIFO
core             sdram            read requests, x2                            handshake
sdram            core             read request taken, x2                       two-flop level
core             sdram            read buffer full, x2                         two-flop level
sdram            core             read in progress, request held, x2           two-flop level
sdram            core             read words, x2                               FIFO
sdram            core             error and poison counts, x2                  handshake
sdram            core             initialization done, x2                      two-flop level
sdram_capture    sdram, falling   read data, x2                                fixed phase, timed
sdram            sdram_capture    write data and drive enable, x2              fixed phase, timed
reg              core             register writes and commands, per copy       handshake
core             reg              register read data and command results       handshake
reg              core             clock-loss flags, per copy                   two-flop level
eth_rx[p]        reg              divided RXC toggle, x4                       two-flop level
fe               reg              divided fe_clk toggle                        two-flop level
reg              wdog             kick, per copy                               toggle pulse
reg              wdog             timeout value, per copy                      handshake
wdog             reg              expired flag, voted                          two-flop level
pins             reg              SPI SCK, CS_N, MOSI and MDIO in              two-flop level
any              any              reset release                                reset synchronizer
===============  ===============  ===========================================  =================

A frame FIFO crosses its released pointer in Gray code and its committed
pointer, which moves by a whole frame at a time, by a toggle handshake with
held data (Section 2.2). The record FIFO crosses both in Gray code, because
its published pointer follows the commit point one record at a time (Section
2.9). The ARP request is a handshake with held data whose request and
answer are three-bit Gray counts in place of toggles. The receiver steps its
count to ask for a reply and once more to close the request, and the
transmitter answers with the count that its reply started on, or with the
count in hand once it is closed. The answer can move several steps at once,
so the copy that crosses back follows it one Gray step per ``eth_tx`` cycle,
and the receiver samples only counts that the copy has held. The count runs
at most four steps ahead of the copy, so the distance between them is
unambiguous in three bits. The receiver closes an answered request when the
copy equals its count, which the copy of an unanswered open count never
does. The receiver's ``core`` reset crosses beside the count, through a
two-flop synchronizer, and holds back the reply (Section 3.3). It rises
asynchronously, and a request can step within the same ``eth_rx`` cycle, but
the same reset closes the transmitter's window on the held copy at once, so
no reply can start in that gap. The receiver closes an open request at least
one cycle before the reset is released, so the close and the release cross
in that order.

A toggle pulse synchronizer keeps its toggle and its synchronizer chain
through a reset of either side, since neither has a reset. A reset of one
domain alone therefore invents no event, and an event in flight when the
source is reset still arrives. After its own reset the destination takes one
cycle to settle, in which it takes the toggle as its reference and gives no
pulse, so an event that reaches it during its reset or in that cycle is not
seen.

The MAC configuration crossing holds one copy of the port addresses in
``core`` for both MAC clocks. The copy is reloaded from the configuration
registers only when both links have acknowledged the last offer, and every
load toggles the request of each link that is out of reset, so it is offered
again as soon as both links have taken it. The receiver copies it into its
own register one cycle after its acknowledge, which it gives at once. The
transmitter has no copy. It reads the held copy in place while its request
is open, which is its window, and holds the acknowledge back from the start
of a frame through the last header byte and from its last payload word until
the next frame starts. It releases the window in the last header byte, in
every payload byte before the last word and in an idle cycle without a frame
to start, so back-to-back frames find it open. The read is safe for the
following reasons.

1. The held copy is loaded only in a cycle in which ``core`` has seen the
   acknowledge of the last offer. While the window is open that acknowledge
   has not been given, so the copy cannot change.
2. The acknowledge reaches the load through two ``core`` synchronizer
   flip-flops, so the copy changes at least two ``core`` cycles (22 ns)
   after the edge that releases the window. The addresses are read before
   that edge, and the last header byte is sent at it.
3. A reset of ``core`` or ``eth_tx`` closes the window at once through the
   link reset, while the copy follows the configuration registers during a
   ``core`` reset. A frame in ``PREAMBLE`` or ``HEADER`` with the window
   closed is poisoned.

The MAC testbench checks every load against the window and every frame
whose header was read with the window closed against its poison flag. With
``core`` at 90 MHz a new offer reaches the transmitter at most 10 ``eth_tx``
cycles after a release (four ``core`` cycles for the acknowledge, the
metastable one included, and three ``eth_tx`` cycles for the request, 68 ns),
because the receive link acknowledges the same offer in about the same time.
The testbench saw at most 6 cycles. The last release of a frame comes at
least 16 cycles before the next frame can start (a byte of the last word,
four FCS bytes and eleven gap cycles), or 33 cycles when the payload is one
word. An upset of the held copy or of the receive copy lasts until the next
load. That is about 10 cycles while the transmitter is idle or in a payload,
and at most about 90 cycles from the last payload word of one frame through
the header of the next (8 for the last word, 17 of padding, 4 of FCS, 12 of
gap, 8 of preamble and 42 of header). While a stopped receive clock holds
back its acknowledge, nothing is reloaded and the transmitter waits in its
idle state until the clock monitor resets that receiver, at most 10 us
later.

The SDRAM read and write data are the two transfers outside the four forms.
The ``sdram_capture`` clock has the frequency of ``sdram`` and comes from the
same PLL 7.5 ns later, so neither transfer is synchronized. CLKOS is set to
CPHASE 6 and FPHASE 4 against CPHASE 2 and FPHASE 0 of CLKOP, which is 4.5
periods of the 600 MHz VCO. Read data leaves the IDDRX1F input registers on
``sdram_capture`` and is taken on the falling edge of ``sdram``
(``read_beat_fall``), from which it reaches ``read_beat`` within the clock.
Write data and its drive enable leave ``sdram`` registers (``write_beat``,
``write_drive``) and are taken by the ODDRX1F data registers and
``release_pipe`` on ``sdram_capture``. nextpnr does not relate two outputs of
one PLL and leaves both transfers unconstrained. The following table gives
their windows in ns, with edge times counted from a rising edge of ``sdram``.
The setup window runs from the launching edge to the next capturing edge, and
the hold window from the capturing edge before the launch to the launch.

=============================================  ======  =======  =====  ====
Transfer                                       Launch  Capture  Setup  Hold
=============================================  ======  =======  =====  ====
read, sdram_capture to falling edge of sdram   7.5     15.0     7.5    2.5
write, sdram to sdram_capture                  0.0     7.5      7.5    2.5
=============================================  ======  =======  =====  ====

``flow/check_crossings.py`` derives both windows from the PLL settings of the
top level and fails a routed path of either transfer that is not shorter than
its setup window. ``flow/check_hold.py`` checks hold across both on the routed
netlist with the minimum delays, against the hold window less the difference
between the two clock arrivals, each taken from its PLL output. The path from
``read_beat_fall`` to ``read_beat`` is a half-period path within ``sdram``,
which nextpnr times itself.

----------------------
6  Radiation tolerance
----------------------

6.1  Triplication
=================

Triplicated are the control of the admission engine and the tracker
(micro-sequencer, register file, queues, pointers, sweep, timers), the
connection record and tracker entries while an event works on them, the
configuration registers, the pointer registers of every frame FIFO and of
the record FIFO, the reset synchronizers of every frame FIFO, the read valid
flags and reset synchronizers of the record FIFO, the watchdog, and every
flip-flop whose upset would reach all three copies at once: the core reset
synchronizers, the command and configuration synchronizers and the
clock-loss flags. Events that enter from units that are
not triplicated carry parity from the point where their CRC or ECC was last
checked, and an event with bad parity is dropped and counted. The
per-connection and per-packet tables are single, in SECDED RAM. Triplication
follows these rules.

1. The copies are separate instances ``copy_a``, ``copy_b`` and ``copy_c`` of
   one module with a copy parameter, kept as hierarchy through synthesis.
   The synthesized netlist must hold three copies with equal cell counts.
2. Each feedback register of a copy is loaded from that copy's own voter of
   the three copies.
3. A RAM shared by the copies takes its address, write enable and write data
   from a voter with no register in between. Write data is encoded after the
   vote and may be registered once after the encoder.
4. Each copy decodes RAM read data with its own decoder.
5. Every signal to a unit that is not triplicated is voted.
6. The copies are placed in the three regions of Section 10.

In the engine every persistent flip-flop of a copy, the step phase included,
is loaded from that copy's vote of the three copies' state. The operand,
control-word, decoded-word and write-request registers of a copy are reloaded
in every step from voted state, the store at the voted address or the shared
RAMs, and they are not voted, because an upset there spoils one step of one
copy and is outvoted. The delay lines that mark the word load after a table or
tracker read, the stages of a sweep read and the cycles after a tracker write
are not voted either. They only delay strobes formed from voted state and the
control word, so every loop through them closes through voted state, and a
flip in one of them acts like a flip of the copy's decoded word or sweep
registers. Each copy fetches from its own control store at the vote of the
three copies' fetch addresses, and a copy in reset fetches word 0. Each copy
registers its RAM write request before the voter in ``transport_engine``, so
the voter still feeds the RAM directly. The write data is the copy's
register-file word in hand, which stays unchanged in the cycle in which the
write lands and is loaded with the swept word for a sweep write-back and with
zero for a rebuild write. Register-file writes take the vote of the three
copies' enables, word, lane and arithmetic result, and a word loaded from a
RAM comes from the copy's own decoder, because every copy decodes the same
held codeword. The queues are written from voted state or from shared inputs.
Each copy has its own adder, which the netlist check counts with the copy's
cells. RAM requests and the outputs to the datapath are voted in
``transport_engine``, and write data is encoded after the vote with no
register in between. The response, release and probe outputs are slices of the
same register-file word as the write data, so one voter serves all three and
the RAM writes. Their connection and class and the pointers and data of the
free-slot queue are fields of the voted state, and ``transport_engine`` votes
them straight from the three copies' state registers. Outside its valid cycles
an output word can carry a swept word or zero. An upset in a copy's register
file or queues is outvoted and remains until that word is written again. The
two held read words after the RAMs are single registers, and an upset there is
a single error of the codeword, which every copy corrects. The control store
carries no code and is not scrubbed (Section 4.11, item 9).

The configuration registers depart from rule 2 to save area. Their three
copies share one voter and one next-state path per bit, which would
otherwise be built three times. Each copy decodes the write address from its
own end of the register crossing into select registers, one for each port,
each port register and each link, and the selects are voted. A port register
is selected when the voted selects of its port and of its register are both
set. The next state of a field is the written word in the cycle in which
its register is selected and the vote in every other cycle. The operation of
a connection command is not stored, and each copy takes it from its own end
of the register crossing.

The configuration fields in the copies have no reset of their own. While
the voted core reset is asserted, the shared voter gives their reset values
in place of the vote, so every copy takes them at the first ``core_clk``
edge of a core reset, and the two-flop release of the reset synchronizers
makes sure that this edge comes. Until that edge the per-copy command and
configuration outputs to the engine copies keep their old values, while the
voted outputs show the reset values at once. A reset asserted by one copy's
synchronizer alone is outvoted and changes none of these fields. The request
stage and the command status (pending, result and completed count) are
cleared at the same edge by the reset of their own copy, so the reset does
not pass through the completed-command incrementer.

An upset in the flip-flops of one copy is outvoted and repaired in the next
cycle. A fault in the shared voter or in the shared next-state logic reaches
all three copies at once, and these are the listed
departures from rule 2. The pointer registers of the frame FIFOs and of
the record FIFO (Sections 2.2 and 2.9) share one voter and one next-state
path in the same way. The FIFO
pointers and the configuration registers are not placed in the regions of
Section 10, which hold only the engine copies.

The event counters are not triplicated. They are held in SECDED block RAM
and scrubbed by their own read-correct-write (Interface, Section 3).

6.2  SECDED
===========

Every EBR word is a (72,64) extended Hamming codeword, the frame headers of
the stream FIFOs included, except the records of the MAC receive FIFO, which
are (52,45) codewords. Every SDRAM beat is a SECDED(39,32) codeword.
The free-slot queue words are (18,12) codewords, which are (72,64) codewords
shortened to 12 data bits, because check bits 5 and 6 of the (72,64) code
cover none of those bits. The control stores of the engine carry no code
(Section 4.11, item 9). A single error is corrected on every read and
counted. A double error is counted and handled by Section 6.4.

6.3  Scrubbing
==============

In a RAM whose ports share one clock (connection table, tracker, staging) the
owner performs a read-correct-write in its own port schedule, so a scrub write
never overwrites a newer functional write. The connection table takes the
scrub slot as an event of the engine, which visits one connection per slot. A
CLOSED connection without errors costs one read of word 3, which holds its
state, and every sixteenth pass reads all four words. An OPEN or OPENING
connection has its whole record read and written back. A scrub slot waits for
the running event, and ticks that arrive meanwhile are merged, so a long event
lengthens the pass. The tracker is scrubbed by its sweep (Section 3.5).
Staging cancels a scrub write-back when a functional write reaches the same
word between the scrub read and its write-back. Dual-clock FIFOs are scrubbed
read-only from the read side in the first read cycle after each 64-cycle tick
in which the RAM output register is free, the output is stalled or a header
leaves the pipeline register (Section 2.2), and are never written back. The
record FIFO of the MAC takes the RAM read of the cycle in which its scrub
read falls due (Section 2.9), so its pass takes 182 us under any traffic and
through a reset of ``eth_rx[p]`` alone. A frame FIFO likewise keeps its scrub
through a reset of its write domain alone and stops it only while its read
domain is in reset, so the link FIFOs are still scrubbed while ``fe_clk`` is
lost.
SDRAM is not scrubbed. The following table gives the pass time of each RAM.

======================  ==========  ===============================  =========
RAM                     Words       Pass                             Time
======================  ==========  ===============================  =========
tracker                 4,096       sweep, one read per 2 idle       91 us or
                                    cycles                           more
connection table        1,024       one connection per 64 cycles,    2.9 ms
                                    all words every 16th pass
free-slot queue         4,096       not scrubbed (Section 4.11)
control stores          3 x 512     not scrubbed (Section 4.11)
staging, descriptors    2,112       one word per 64 cycles           1.50 ms
link FIFO               512         one word per 64 core cycles      364 us
MAC transmit FIFO       512         one word per 64 eth_tx cycles    262 us
MAC receive FIFO        256         one word per 64 core cycles      182 us
SDRAM write buffer      512         one word per 64 sdram cycles     328 us
SDRAM read buffer       512         one word per 64 core cycles      364 us
======================  ==========  ===============================  =========

Every pass completes well within the 10 ms of the requirement when the read
ports of the FIFOs are idle or stalled at least one cycle in 64 and the engine
leaves room for its sweep and scrub slots. Under a steady stream a due scrub
read of a FIFO waits for the next header, so each word takes at most 64 read
cycles plus one frame and its gap, 200 cycles with the 128-word frames of a
link, and a pass of the link FIFO takes at most 1.14 ms. The SDRAM write
buffer takes one scrub read per stall of its output, so its pass is 512 times
the longer of 64 cycles and its longest stall. The sequencer alternates reads
and writes, which bounds that stall by one read burst and a refresh, about 300
sdram cycles and a pass of 1.5 ms. This bound is an estimate from the
sequencer's schedule and is not checked by a test.

6.4  Double errors
==================

A double error is counted and reported, and its effect stays within one
connection. The following table gives the effect in each RAM.

======================  ==================================================================
RAM                     Effect of a double error
======================  ==================================================================
link FIFO data          the frame is dropped and counted like a CRC error, before it has
                        a sequence number
link FIFO header        the frame is dropped, and the next frame is found by its own
                        header (Section 2.2)
staging                 the SDRAM copy of the word is written poisoned and the first send
                        goes out with a bad FCS, and the connection is reset when the
                        poisoned slot is read back
SDRAM write buffer      the word is written poisoned, and the connection is reset when it
                        is read back
SDRAM array             the read reports an uncorrectable word and the connection is reset
SDRAM read buffer       handled like an uncorrectable SDRAM word
MAC transmit FIFO       the frame goes out with a bad FCS and the retransmission from SDRAM
                        recovers it
MAC receive FIFO        the record alone is dropped and counted, which is harmless
connection table        the connection is purged and its record cleared (Section 3.4,
                        Section 4.11, item 1)
tracker entry           met by an event on the lists of a connection, that connection's
                        lists are emptied, and it is closed and purged. Found by the
                        sweep, the entry is cleared and its slot lost, and the connection
                        whose list head is the slot or whose entry links to it is closed
                        and purged (Section 4.11, item 2). A done report or SDRAM read
                        error that reads the entry leaves it to the sweep.
free-slot queue         the slot is lost, and the new packet that popped it is dropped
                        and counted as finding no free slot
control store           no code, so an error is not detected (Section 4.11, item 9)
======================  ==================================================================

A connection reset by a double error is counted, and ``ev_conn_reset`` pulses.
The crate controller reopens it with a new incarnation.

--------------------------
7  Clock loss and watchdog
--------------------------

Each RXC and ``fe_clk`` drive a divided toggle that is counted in ``reg`` in
windows of 2 us (100 reg cycles). A clock with no toggle in two consecutive
windows is declared lost, between 4 us and 6 us after its last edge plus the
synchronizer delay, within the 10 us of the requirement. A lost clock is
declared present again after 50 consecutive windows with toggles (100 us).

A lost RXC p holds ``eth_rx[p]`` in reset and sets the port-down flag of port
p. Until the loss is declared the port sends as usual, and after it the MAC
transmit FIFO still sends the frames that it holds. While a port is down, its
engine releases nothing, the sweep epoch stops, so no entry falls due, new
packets are accepted up to the quota, and the sweep and the scrub continue.
When RXC p is declared present again, the reset of ``eth_rx[p]`` and the
port-down flag are released. A frame in progress at that moment is ignored up
to its end (RX_DV low) and is not counted, and the receiver takes the next
frame. The outstanding packets of the port are then sent again as their
timeouts expire. A lost ``fe_clk`` holds the ``fe`` domain in reset,
which drops the eight links and leaves the ports running. A PLL that loses
lock holds its domains in reset.

The watchdog runs on OSCG at 2.4 MHz with a power-on reset only, in three
voted copies, and counts on while the core PLL is unlocked. The oscillator is
taken to lie within 15% of its nominal frequency, 2.04 to 2.76 MHz (assumed),
and the clock constraint uses 2.8 MHz. The watchdog starts at power-on with
its reset timeout. A write of the kick key restarts the whole count, so the
watchdog expires the timeout times 1,024 oscillator cycles after the last
kick, 0.89 s to 1.20 s for the reset timeout of 2,400.
On expiry it drives the reload output low and holds it low. The board wires this output to PROGRAMN (an assumed board connection), and the
image is packed with a boot address that points at the golden image in
flash.

--------------------------
8  Rates and buffer depths
--------------------------

8.1  Front-end rate
===================

A link carries 400 Mb/s of 8b/10b symbols, which is 40 MB/s of bytes. Each
frame adds 9 bytes (SOF, header, CRC, EOF and one idle), so with 1,024-byte
frames a link delivers 40 x 1,024 / 1,033 = 39.65 MB/s of payload, and the
eight links 317.2 MB/s. The requirement states 320 MB/s of payload, which is
the link rate without framing. The external link rate is kept, and every
budget below uses 317.2 MB/s, which is 79.3 MB/s and 77,400 packets/s per
port with 1,024-byte packets. Smaller frames deliver less payload, so using
this figure at every packet size overstates the load slightly.

8.2  Port load
==============

The following table gives the wire bytes of one packet of P payload bytes.

=========================  =====
Item                       Bytes
=========================  =====
transport header           24
UDP header                 8
IPv4 header                20
Ethernet header            14
FCS                        4
preamble and SFD           8
inter-frame gap            12
overhead per packet        90
=========================  =====

With P = 1,024 a port carries 79.3 x 1,114 / 1,024 = 86.3 MB/s of 125 MB/s
(69%), and 94.9 MB/s (76%) with 10% retransmissions. The four ports carry
345 MB/s.

8.3  SDRAM load
===============

Two channels of 32 bits at 100 MHz give 800 MB/s raw. In normal operation
SDRAM takes every packet once (317 MB/s of writes) and 10% retransmit reads
(32 MB/s), while first sends come from staging. After a stall of all ports,
for example a credit stall, staging is full and every first send is read from
SDRAM, so the load is 317 MB/s of writes, 317 MB/s of first reads and 32 MB/s
of retransmit reads, 666 MB/s or 83.3% of raw. The controller must therefore
carry payload at more than 83.3% of raw with bank interleave.

The per-burst overhead follows from the assumed timing of Section 3.7. With
the next burst's activate issued during the current burst, the data bus is
idle for at most CL + 1 = 4 cycles at a change between read and write, plus
tWR + tRP + tRCD = 6 cycles when the next burst needs a bank that the current
one holds open, so at most 10 cycles per burst. Refresh costs about 15 cycles
(terminate, precharge all, tRFC, activate) every 780 cycles, 1.9%. A
1,024-byte packet is 131 words with its header, 262 beats, so a burst takes at
most 272 cycles. In the stall case each channel carries 325,300 bursts/s,
which is 88.5% of its cycles, and with refresh 90.4%. The available cycles
give 301 per burst, so the overhead may reach 39 cycles before the channel
saturates. The payload efficiency at 1,024 bytes is 1,024 / (272 x 4) x
(1 - 0.019) = 92.3% of raw, above the 83.3% needed. In normal operation the
channels are 48% busy.

8.4  Smallest mean packet
=========================

For a mean packet of P payload bytes (a multiple of 8) a burst takes
2 (3 + P / 8) + 10 cycles. The smallest P at full rate is set by each limit
as follows.

=====================================  =====================================================  ======
Limit                                  Condition                                              P
=====================================  =====================================================  ======
wire, with 10% retransmissions         (P + 90) / P x 79.3 x 1.1 <= 125 MB/s                  208 B
SDRAM, normal operation                1.1 x 158.6 MB/s / P x (16 + P / 4) x 10 ns <= 0.981   56 B
SDRAM, recovery after a stall          2.1 x 158.6 MB/s / P x (16 + P / 4) x 10 ns <= 0.981   360 B
=====================================  =====================================================  ======

The smallest mean packet at full rate is therefore 360 bytes, set by the
recovery from a stall of all ports. The steady state alone allows 208 bytes.
The detector data is assumed to give a mean packet of at least 360 bytes at
full rate. Below 208 bytes the wire saturates, the tracker fills to the
quotas and frames are dropped and counted.

The backlog bound of the packet builder (Section 3.2, 35.6 us) closes a packet
before the data does only when the other link has waited that long. With both
links at full rate this takes frames below 32 bytes (Section 8.5), which carry
at most 2 x 40 MB/s x 31 / 40 = 62 MB/s per port, and it adds at most one
packet per 35.6 us (28,100 packets/s) to a port. With the data's own packets
at 360 bytes, the recovery after a stall then needs 2.1 x (2 x (62 MB/s / 360
B + 28,100/s) x 16 + 124 MB/s / 4) x 10 ns = 0.79 of a channel, within the
0.981 of the table. Packets that close after one frame while the other link
catches up (Section 3.2) are not part of this figure. They occur only while
one link receives more packets per turn than it is served, which means that
its own packets are shorter than those of the other link.

8.5  Buffer depths
==================

The following table gives the depth of each buffer and the time it covers
at full rate.

======================  ==========================  ===============================================
Buffer                  Depth                       Covers
======================  ==========================  ===============================================
link FIFO               512 words (4 KB), one       64 us of one link or more, against a wait of at
                        header word per frame       most 59 us: the backlog bound of Section 3.2 (35.6
                                                    us), one frame of the other link (1.4 us) and one
                                                    staging buffer (Section 8.3, about 22 us at worst)
staging                 16 x 1,024 bytes per port   207 us of the port with 1,024-byte packets
tracker                 4,096 slots per port        52.9 ms with 1,024-byte packets, 18.6 ms with 360
SDRAM                   2 x 16 MB                   one 2 KB slot for every tracker slot
MAC transmit FIFO       512 words                   3 packets, so a whole packet is held before send
MAC receive FIFO        256 records                 4 CONTROL packets of 64 records
SDRAM buffers           512 words each              3 bursts of 1,024-byte packets
======================  ==========================  ===============================================

A frame of L payload bytes takes ceil(L / 8) + 1 words of a link FIFO and L +
9 bytes of the link, so the FIFO covers 512 / (ceil(L / 8) + 1) frames, or 512
/ (ceil(L / 8) + 1) x (L + 9) / 40 MB/s. The cover is least for 1-byte frames,
256 x 10 / 40 MB/s = 64 us, and is 102 us for 1,024-byte frames and 104 us for
64-byte frames. The other FIFOs of the table hold the stated number of frames
with their header words. A credit stall of 1 ms leaves 77 packets of 1,024
bytes (220 of 360 bytes) outstanding per port, far inside the tracker. The
wire's spare 30 MB/s per port then drains that backlog in 2.9 ms at full
input.

The backlog bound of the packet builder (Section 3.2) lies between two limits.
With both links at full rate, a packet of L-byte frames fills while
floor(1,024 / L) - 1 further frames arrive after its first, in (floor(1,024 /
L) - 1) x (L + 9) / 40 MB/s, and the backlog of a link that waits meanwhile
grows by about as much. That is 27.4 us for 64-byte frames and 31.8 us for
32-byte frames, the most for frames of 32 bytes and more, so the bound must
exceed 31.8 us, with a margin for the few cycles that the builder spends on
each frame, for such frames to fill their packets. Once the bound is reached,
the open packet closes after at most one more frame (129 words, 1.4 us), and
the waiting link is served next. With one staging buffer of wait (22 us) the
oldest frame of that link has then waited at most 35.6 + 1.4 + 22 = 59 us,
inside the least cover of 64 us, so the bound must stay below 64 - 23.4 = 40.6
us. The bound of 3,200 core cycles (35.6 us) lies between the two.

The MAC receive FIFO holds its records without header words in two EBRs, and
its depth is set by the engine, not by the RAM. Control records rank above new
packets and take about 55 cycles each, and the scrub slots leave 80% of the
cycles, so N queued records hold new packets back for N x 55 / 72 MHz. Staging
covers 207 us, which allows 270 records, and the depth is therefore 256
records (196 us). With 512 records a burst of nine CONTROL packets, whose
average rate stays below the 1.6 M records/s of Section 8.6, would hold new
packets back for 390 us, more than staging and the link FIFOs cover together.

The engine does not take new packets while it releases a backlog, because
new packets rank below control records (Section 3.4), and a release waits
for room in the release queue, which frees one place per send. After a
credit stall of 800 us the engine of one port took no new packet for about
124 us. Staging holds the packets that arrive in that time (207 us), so the
link FIFOs do not fill, but the margin of the link FIFO row above does not
count this wait, and a longer backlog can exceed the staging margin.

8.6  Engine load and sweep
==========================

The engine takes one event at a time with the cycle counts of Section 3.4. A
packet costs its new-packet event, in which it is usually released, its done
report and a share of the control records. The following table derives the
load of one port's engine at 90 MHz.

==========================================  ==============================  ==================
Quantity                                    Derivation                      Value
==========================================  ==============================  ==================
scrub slots                                 12.9 cycles per 64              20% of cycles
packet, one control record per two packets  108 + 14 + 55 / 2               150 cycles
sustained rate                              90 MHz x 0.80 / 150             0.48 M packets/s
packet, 1.5 control records per packet      108 + 14 + 1.5 x 55             205 cycles
sustained rate                              90 MHz x 0.80 / 205             0.35 M packets/s
load with 1,024-byte packets                77,400 packets/s x 150 cycles   13% of cycles
load with 360-byte packets                  220,000 packets/s x 150 cycles  37% of cycles
==========================================  ==============================  ==================

A retransmission by timeout adds a sweep finding and a done report (44
cycles). At the full 79.3 MB/s of a port the engine keeps up with packets of
165 bytes and more on average (79.3 MB/s / 0.48 M packets/s), below the 208
bytes at which the wire saturates (Section 8.4). With 64-byte frames that are
not packed a port sees 1.1 M packets/s, more than the engine takes. Control
records are served ahead of new packets, so a far end that sends more than
one record per 55 cycles, about 1.6 M records/s per port, holds new packets
back until staging fills. The figures leave out the unbounded events of
Section 4.11, item 3. The sweep reads at most once per step, so it visits
each of the 4,096 entries less often than once per 8,192 cycles (91 us), the
figure with one-cycle steps, and its pass time under load was not measured.
The rate case of the top-level testbench (1,024-byte packets at the full
front-end rate) is the only full-length measurement.

--------------------
9  Pin and bank plan
--------------------

The board fixes the sides and voltages. The following table gives the bank
plan. Ball assignments are in the LPF.

=============  ======  ======  =====  ===========================================  ====
Side           Bank    Pins    VCCIO  Use                                          Used
=============  ======  ======  =====  ===========================================  ====
Top            0       56      2.5 V  RGMII ports 0 and 1, MDC, MDIO, PHY reset    27
Top            1       48      2.5 V  RGMII ports 2 and 3                          24
Right          2       48      3.3 V  SDRAM channel 0                              48
Right          3       64      3.3 V  SDRAM channels 0 (18 pins) and 1 (46 pins)   64
Bottom         4       24      3.3 V  SDRAM channel 1                              20
Left           7       48      2.5 V  eight LVDS pairs, forwarded clock pair       18
Left           6       64      3.3 V  oscillator, SPI, reload, status LEDs         10
Configuration  8       13      (n/a)  configuration flash                          0
=============  ======  ======  =====  ===========================================  ====

An RGMII port has 12 pins (TXC, TX_CTL, TXD[3:0], RXC, RX_CTL, RXD[3:0]), and
an SDRAM channel 66 (clock, CKE, CS_N, RAS_N, CAS_N, WE_N, BA[1:0], A[12:0],
DQM[4:0], DQ[31:0], CB[7:0]), so SDRAM takes 132 of the 136 pins of banks 2, 3
and 4. The four RXC inputs use the primary clock pins PCLKT0_0, PCLKT0_1,
PCLKT1_0 and PCLKT1_1. The forwarded clock uses a PCLK pair of bank 7 that
drives the bank's edge clock. The oscillator uses LLC_GPLL0T_IN, the
dedicated input of the lower-left PLL, in bank 6. The PHY, SDRAM and
oscillator figures are for assumed parts.

-------------
10  Floorplan
-------------

The logic columns of the device are 2 to 124, with 85 logic tiles each (8
LUTs per tile) in rows 2 to 93. The three copies of each port's engine are
placed in three regions of 9 columns and 41 rows, side by side with one
column between them, so they share neither logic tiles nor configuration
frames. Ports 0 and 1 take the upper band of rows and ports 2 and 3 the
lower band, and the 62 columns between the left and right groups are left to
the datapaths and MACs. The following table gives the regions
(``flow/tmr_regions.py``).

====  ==========  ==========  ==========  ========
Port  copy_a      copy_b      copy_c      Rows
====  ==========  ==========  ==========  ========
0     3 to 11     13 to 21    23 to 31    4 to 44
1     94 to 102   104 to 112  114 to 122  4 to 44
2     3 to 11     13 to 21    23 to 31    50 to 90
3     94 to 102   104 to 112  114 to 122  50 to 90
====  ==========  ==========  ==========  ========

One copy of one port's engine with its tracker control takes about 2,200 LUT
sites and is packed into about 295 of the 304 logic tiles that the placer may
use in its region. Every copy sends its state registers to the two other
copies, whose voters take them (237 state bits, 26 write bits and 9
sequencer bits), so each copy receives 544 wires from the others, across 1
to 20 columns. The regions were four columns apart before, and router2's
lowest overuse fell by about 7% with one column (Full-Device Place and
Route, Section 11). Before that the regions were 13 columns wide, and the
voting crossed up to 38 columns. Earlier plans placed the copies in full-height
stripes of six columns, interleaved with the copies of another port, and
before that in stripes of 18 columns split into four bands. A copy packed
into a region five or six columns wide spreads its own nets over some 60
rows, which costs more wire than the shorter voting saves (Full-Device Place
and Route, Sections 7 and 8).

The pre-place script constrains every cell of a copy to its region, one
column inside on the left, because the placer may put the feed-in LUT of a
carry chain one column left of the chain. It then packs each copy into its
region and fixes it there (``flow/place_copies.py``), because at the density
of the full design the placers leave the regions full of other logic that
their legaliser cannot move. The cells of a copy are grouped into items
whose cells keep fixed places in a tile: a carry chain, a distributed RAM with
its write port, a LUT with the flip-flop on its D input, and lone LUTs,
flip-flops and block RAMs. A small force-directed layout of the copy's own
nets orders the items, which are given tiles in that order in a band in the
middle of the region. An annealing of swaps between single items of equal
size then shortens the copy's nets, counting every net that leaves the copy
as reaching the middle column of the port's centre region, so the cells that
talk to the other copies and to the engine's shared logic gather on the side
that faces them. The annealing also counts the nets that enter each tile from
outside it, and every such net above 14 adds 3 to the cost of the tile,
because router2's overuse at a tile grows with that count (Full-Device Place
and Route, Section 9). The items are then bound in their tiles, carry chains
and RAMs first, every tile checked by the device's legality rules, and an
item that finds no legal place in its tile takes the nearest tile that has
one.

The connection table, tracker and free-slot queue of each port (24 block
RAMs) are given sites in the block RAM rows under the port's own columns,
nearest the middle of its centre region. Left to the placer, with 94% of the
block RAMs in use, they were spread over the whole width of the device. A
check on the placed design, run before routing, fails on any cell outside its
region and on copies of one port that touch.

--------------------
11  Protocol models
--------------------

Three Murphi models check the transport protocol, the admission sequencer
and the ARP request handshake of the MAC at the smallest sizes at which
requests collide. All three are run by ``make model`` outside CI, each with
seeded variants that must fail. Each counterexample of the first two is kept
as a test case.

11.1  Transport message model
=============================

The model covers the admission engine and the retransmit tracker as seen from
the wire, and the far end that takes their packets and returns control
frames. It has two connections (connection 0 ordered, connection 1
unordered), both classes, a window of two per class, a quota of two slots per
connection and three tracker slots for the port. Sequence numbers run in a
space of 4 from 3, so they wrap, and the order index in a space of 8. The far
end grants credit for one data packet. Connection 0 sends three packets,
connection 1 two, and connection 0 is closed and reopened once under a new
incarnation. One frame is in flight in each direction. Any frame can be lost
or repeated, and any single record of a control frame lost, at every step.
Timeouts, NAK records and PROBEs are modelled, and a timer expires only while
the wire is quiet. A message that a state does not expect is an error. The
model checks slot ownership, exactly-once delivery, order, the window and
credit bounds, and deadlock once new traffic stops.

The model leaves out reordering on the wire, more than one frame in flight in
each direction, timeouts and probes that expire while a frame is on the wire,
and livelock. It also leaves out a reset of the unordered connection, the
port-down state, the retry limit, a send cancelled before it reaches the
wire, other events between the records of one control frame, and the choice
between staging and SDRAM for a send. The first configuration, with two
frames each way, unbounded traffic and a liveness property, ran past 600 s
and was cut down to the one above.

The seeded variants confirm four rules. A control record is taken only with
the connection's own incarnation, and only such a record moves OPENING to
OPEN. A PROBE is sent while packets wait for window or credit with none
outstanding. A slot acknowledged while its send is queued stays allocated
until done. The far end of an ordered connection delivers only the next order
index. The following table lists what the model forced or its writer had to
decide.

=====  ==========================================================  ==============
Item   Decision                                                    Origin
=====  ==========================================================  ==============
1      The far end identifies a duplicate by its class sequence    counterexample
       number, and on an ordered connection delivers a packet
       only when both its sequence number and its order index
       are next. Matching by order index alone fails when a
       request stays unacknowledged while the data class runs a
       whole order space ahead (65,536 packets at full size).
2      The far end adopts a new incarnation only from a PROBE      model writing
       whose incarnation is ahead of its own, drops frames of
       older incarnations, and treats data of an incarnation it
       has not adopted as an error.
3      A timeout or NAK never queues a slot that is already        model writing
       queued, so the release queue needs one entry per tracker
       slot.
4      The quota counts only the slots on a connection's lists,    model writing
       not ACKED_BUSY slots that wait for their send.
5      An ACK or NAK that covers a packet never released is an     model writing
       error of the far end.
=====  ==========================================================  ==============

11.2  Admission sequencer model
===============================

The model follows the sequential admission engine of one port cycle by
cycle, as one copy with error-free RAM. An event is selected by priority
(register command, control record, done, timeout, new packet, continuation),
the four connection words are read one per cycle, the event reads and writes
the tracker entries it needs, one bounded step frees one acknowledged entry
or releases one packet, and the words are written back one per cycle before
the next event is selected. The model holds the connection table, the
tracker entries with their class lists and the free list linked through them
(freed slots pushed at the head), and the timeout, done, continuation and
release queues. The sweep may read an entry in any cycle in which the
sequencer leaves the tracker read port idle, and it may then find any SENT
entry due. The following table gives the size that was checked.

==================================  ==========================================
Quantity                            Value
==================================  ==========================================
connections                         2, connection 0 ordered with both classes,
                                    connection 1 unordered with requests only
tracker slots                       3
slot quota, window per class        2, 2
packets per connection              2, over all its openings
close commands                      1, on either connection, which may then be
                                    reopened
timeouts found by the sweep         2
continuation queue                  1 place
timeout queue                       1 place
release and done queues             3 places each, one per slot
==================================  ==========================================

The model checks slot ownership (every slot is on the free list, on exactly
one class list, or ACKED_BUSY in flight), that a new packet never takes a
slot in use, that a queued send still names the packet in its slot,
consecutive sequence numbers on every class list, release inside the window
and credit, release in order index on the ordered connection, and that a
timeout never retransmits a slot that is not SENT or that holds another
packet. Once traffic stops, a state in which nothing can change is reported
as a deadlock unless every admissible packet is released, every acknowledged
entry freed and every queue empty.

The seeded variants each break one rule, and each fails as it must. The
following table gives what each shows.

=====================  ==========================================================
Variant                Fault and what it shows
=====================  ==========================================================
no_timeout_recheck     The timeout event retransmits what the sweep saw without
                       reading the entry again, and an ACK freed the entry after
                       the sweep read it. The timeout event must read the entry
                       again.
free_busy              An acknowledged BUSY entry returns to the free list while
                       its send is still queued. It must wait in ACKED_BUSY
                       until done.
drop_continuation      Events are selected while the continuation queue is full
                       and the continuation is dropped, so an acknowledged entry
                       is never freed. Selection must hold back every event but
                       continuations and done while the queue is full.
no_order_merge         The ordered connection releases the first admissible
                       class head without reading the other head, and a data
                       packet overtakes an earlier request. Both heads must be
                       compared by order index.
=====================  ==========================================================

Each counterexample is kept as a cycle table in tests/cases
(model_sequencer_no_timeout_recheck.txt, model_sequencer_free_busy.txt,
model_sequencer_drop_continuation.txt, model_sequencer_no_order_merge.txt).
No testbench replays them cycle by cycle. The rules that they break are
checked at the engine ports by the engine specification testbench, for
example by acked_busy_slot_not_reused, ordered_release_by_order_index and
retransmission_only_of_sent_entry (Transport Engine Specification
Testbench, Section 3).

The model leaves out scrub events, NAK records, probes, the OPENING state and
incarnations, the port-down state, double errors and SDRAM read errors, the
retry count, and the three copies with their voters and SECDED. An admitted
packet that waits on the ordered connection stays WAITING, because the
ADMITTED state is not modelled. The age and the sweep position are left out,
and RAM latency and compute cycles are folded into the cycles around them.
Connection 1 carries no data class, and sequence numbers and order indices
start at 0 at each open and never wrap. With one continuation place, only
done events run between the continuation steps of one connection, and an
open command never meets a connection whose close is still freeing entries.
Livelock is not checked. The first configuration took inputs in every cycle,
let the sweep find a due entry in every idle port cycle without bound and
included scrub events. It was stopped past 125 million states and was cut
down to the one above (Murphi Model Runs, Section 6.1).

The following table lists what the plan left open and the model writer
decided.

=====  ==========================================================  ==================
Item   Decision                                                    Origin
=====  ==========================================================  ==================
1      Every event of a connection ends with one bounded step      model writing
       that frees one acknowledged entry or else releases one
       packet. A step that did work with more pending queues its
       connection as a continuation.
2      An ACK records the entries it covers in the release word    model writing
       (a count per class), and a close marks every list entry,
       so both are freed by steps. Acknowledged entries that are
       not yet freed still count against the quota.
3      While the continuation queue is full, only a continuation   drop_continuation
       or a done is selected, so the queue never overflows.
4      Done is an event of its own that reads and writes only the  model writing
       tracker entry, after the control records in priority.
5      The release and done queues have one place per slot.        model writing
6      The sweep never writes. A timeout carries the slot with     no_timeout_recheck
       the connection, class and sequence number that the sweep
       read, and the timeout event retransmits only if the entry
       is still SENT and unchanged.
=====  ==========================================================  ==================

In the model a slot freed after its sweep read is never reused before its
timeout event runs, because the timeout sits above new packets in priority
and events do not overlap. The recheck therefore only had to catch a freed
slot.

The model was written for the plan of a sequential engine before the
micro-sequenced RTL of Section 3.4, and it has not been compared with that
RTL. Its results hold for the RTL where the RTL follows the same rule: an
ACKED_BUSY entry is freed only on done, an ordered connection compares both
class heads by order index, a timeout is acted on only after its entry has
been read again, and control records and new packets wait while the
continuation queue is full. The RTL differs in the following points, which
the model does not cover.

- Free slots come from the free-slot queue and are pushed at its tail,
  where the model links free entries and pushes them at the head.
- The sweep posts findings to a queue of 16 places and writes single errors
  back, where the model's sweep never writes and its timeout queue has one
  place.
- A finding is acted on when the entry now in the slot is due by its own
  stamp, not when it is the entry that the sweep read. This also covers a
  reused slot.
- An event releases up to seven packets, and freeing by ACK or close runs
  through the whole range in one event, where the model takes one bounded
  step per event.
- The priority order differs (Section 3.4), and commands, done reports, read
  errors and sweep findings run while the continuation queue is full, where
  the model lets only continuations and done reports run.

11.3  Results
=============

The following table gives the last run of ``make model``, recorded in Murphi
Model Runs, Section 7. The variants of the transport and ARP models run on
one thread, so their first error and state count repeat from run to run. The
admission sequencer variants run on several threads, and their state counts
change from run to run, because the first error found depends on the thread
schedule.

===========================================  ======  ======  ==========  ====  ===========================================
Model                                        Expect  Result  States      Time  Error reported
===========================================  ======  ======  ==========  ====  ===========================================
admission_sequencer                          pass    pass    37,075,580  41
admission_sequencer_drop_continuation        fail    fail    5,498,924   5     deadlock
admission_sequencer_free_busy                fail    fail    3,071       0     invariant "queued send matches its slot"
                                                                               failed
admission_sequencer_no_order_merge           fail    fail    4,903       0     release out of order index
admission_sequencer_no_timeout_recheck       fail    fail    14,598      0     retransmission of a slot that is not SENT
arp_handshake                                pass    pass    19,417,788  225
arp_handshake_copy_in_reset                  fail    fail    125,080     4     matched request closed without a reply
arp_handshake_copy_jumps                     fail    fail    672,141     19    matched request closed without a reply
arp_handshake_done_at_end                    fail    fail    1,476,328   51    matched request closed without a reply
arp_handshake_no_ahead_limit                 fail    fail    4,937,809   194   invariant "request count at most four steps
                                                                               ahead of done" failed
arp_handshake_no_frame_loaded                fail    fail    41,637      2     request matched from a frame that a core
                                                                               reset cut
arp_handshake_no_reset_hold                  fail    fail    211,178     7     reply started for a request older than a
                                                                               core reset
arp_handshake_release_with_close             fail    fail    236,149     9     reply started for a request older than a
                                                                               core reset
arp_handshake_two_bit_count                  fail    fail    4,925,103   161   invariant "request count at most four steps
                                                                               ahead of done" failed
transport_messages                           pass    pass    15,275,650  102
transport_messages_far_end_ignores_order     fail    fail    46,789      4     payload delivered out of order or twice
transport_messages_free_busy_on_ack          fail    fail    173,862     12    invariant "slot queued exactly while busy"
                                                                               failed
transport_messages_no_incarnation_check      fail    fail    26,273      2     data of an incarnation the far end never
                                                                               opened
transport_messages_no_probe                  fail    fail    35,346      2     deadlock
===========================================  ======  ======  ==========  ====  ===========================================

Times are in seconds. Every model and variant ran as expected, and every
variant failed on its own fault. The ARP request handshake model is the cut
version of Section 11.4, with one ``core`` reset after power-on and its
liveness properties required only of states that no such reset has
reached. It runs on six threads, and the two passing models stay under the
five-minute limit.

11.4  ARP request handshake model
=================================

The model follows one MAC port edge by edge in ``core``, ``eth_tx`` and
``eth_rx``, with the three clocks free against each other. It holds the
three-bit Gray request count of the ARP handshake, the transmitter's
``replied`` and ``answer`` registers, the crossing copy ``done`` that steps
one Gray count per ``eth_tx`` edge toward ``answer``, the synchronizers of
both counts, the receiver's ``core`` reset (``rx_core_rst``) with its own
synchronizer into ``eth_tx``, the held copy of the addresses with its offers
to both links, the link and ``core`` reset synchronizers, and the
receiver's frame state with ``sender_open`` and ``frame_loaded``. The
receiver opens a request while it is not asking and its count is at most
two steps ahead of its copy of done. The transmitter decides on ``answer``
and runs idle, reply header, tail and gap, and each of these takes any
number of cycles. The Ethernet PLL can lose lock and lock again at any
time, which stops ``eth_tx_clk`` and asserts ``eth_tx_rst``. RXC can stop
and run again, and the clock monitor can then hold ``eth_rx_rst``. Every
received frame is an ARP request for the local address, and any frame can
straddle a ``core`` reset.

Each bit that crosses into ``eth_tx`` (``request[2:0]`` and
``rx_core_rst``) or back into ``eth_rx`` (``done[2:0]``) is sampled on its
own. A bit that changed at the last edge of its source clock can be taken
one sample late, and so can the asynchronous assertion of ``rx_core_rst``
until a sample has seen it. The next edge of the source clock, or a sample
that has taken the bit, settles it. This stands for a routed skew between
the bits of one crossing of less than one source period. A step of either
count moves one bit, so a late sample gives the count before the step.

The request count and its copies in ``eth_tx`` (``request_sync``,
``replied``, ``answer`` and ``done``) are kept as binary values modulo 16,
whose low three bits give the register. The true distance between the
counts is therefore checked, and not only its value modulo 8. All of them
are lowered by 8 together when the request count reaches 8, which changes
no register and no distance. The following table gives the size that was
checked.

==================================  ==========================================
Quantity                            Value
==================================  ==========================================
``core`` resets                     power-on, then 1 at any time (2 for
                                    no_ahead_limit and two_bit_count)
Ethernet PLL losses, RXC stops      any number, at any time
requests                            any number
reset synchronizers                 2 stages, 3 for the transmitter's
                                    ``core`` reset of copy_in_reset
==================================  ==========================================

The model checks that no reply starts for a request whose frame started
before a ``core`` reset, that no reply leaves with a good FCS after its
header was read across a ``core`` reset, and that no request is matched
from a frame that a ``core`` reset cut. A reply must start on the count of
the request whose sender fields are held, and only its own reply settles
that request. A request matched with no ``core`` reset after its frame
started must never be answered or closed without its reply. The held copy
must never be reloaded while the transmitter's window is open, and the
window opens only on a copy loaded after the last ``core`` reset. The
receiver may write the sender fields while the transmitter reads a reply
header only if a ``core`` reset has poisoned that reply, and a reply that
leaves with a good FCS must not have had its fields written during its
header. The request count must never run more than four steps ahead of
``answer`` or of ``done``, and ``done`` must never pass ``answer``. As rumur
liveness properties, which assume no fairness, every matched request is
answered and the handshake returns to rest (all counts equal and even).

The model was cut to finish within five minutes. It allows one ``core``
reset after power-on, where earlier versions allowed three, and the
liveness properties are required only of states after the last ``core``
reset that no ``core`` reset since power-on has reached. Every safety check
covers the ``core`` reset. Liveness after a ``core`` reset is not checked.
The variants no_ahead_limit and two_bit_count run with two ``core`` resets,
because the count can pass four steps ahead of done only after a second
reset, and with one they found no error.
With the reset included in the liveness properties, the safety part of the
run found no error over its whole state space, but the liveness proof had
18,269,485 constraints left after the exploration and proved about 1,600
per second. With two ``core`` resets, the safety part found no error over
the first 50,380,000 states in 474 s and was stopped there.

The model leaves out payload frames of the transmitter, received frames
other than ARP requests for the local address with their checks, the
address values and register writes to them. Resets of ``eth_tx`` and
``eth_rx`` come only from a lost Ethernet PLL or a lost RXC. Cycle counts
are left out, so the 10-cycle bound on an offer, the 42 header bytes and
the length of a received frame are not checked. The receiver's read of the
held copy one cycle after its acknowledge is not checked against the
reload in ``core``, which rests on the timing of Section 5.4, and
triplication and upsets are not modelled.

The model of the design passes (Section 11.3). The model of the design
before the answer register, in which ``done`` took the answer in one edge,
failed with "matched request closed without a reply", and the variant
copy_jumps keeps that fault. The following table gives the steps of its
counterexample that matter.

====  =========================================================================
Step  Event
====  =========================================================================
1     A request is matched, and the count goes from 0 to 1. ``eth_tx`` has
      not yet taken it.
2     A ``core`` reset starts, and the first ``eth_rx`` edge of the reset
      closes the request, so the count goes to 2.
3     ``eth_tx`` finds the request closed, and ``answer`` goes to 2.
4     The reset is released, the addresses are loaded into ``eth_rx`` again
      and the next request starts. The receiver, two steps ahead of its copy
      of done (0), takes it.
5     ``done`` takes ``answer`` in one edge, from 0 to 2 (Gray 000 to 011).
6     ``eth_rx`` takes bit 1 of done on time and bit 0 late, which gives
      010. The request is matched in the same cycle, and the count goes to
      3, whose Gray code is 010.
7     The copy of done equals the count, and the receiver closes the
      request, which has had no reply.
====  =========================================================================

A copy that jumps two steps can be read as the count beyond its end, and
that count can be the request that the receiver has just opened. Stepped
one count per edge, the copy shows only counts it has held, and it holds no
count past ``answer``.

The seeded variants each break one rule. The following table gives what
each shows.

===================  ==========================================================
Variant              Fault and what it shows
===================  ==========================================================
copy_in_reset        While its own ``core`` reset, synchronized in three
                     stages and released only by ``eth_tx`` edges, is
                     asserted, the transmitter answers the request in hand.
                     When the Ethernet PLL locks after the receiver has
                     matched a request of the new addresses, that request is
                     answered without a reply. The transmitter must take
                     nothing as answered during a reset.
no_reset_hold        The transmitter ignores the receiver's reset. With RXC
                     stopped through a ``core`` reset, a request matched
                     before the reset is answered once the held copy is
                     offered again. No reply may start while the reset is
                     seen.
no_frame_loaded      The receiver checks the loaded flag only at the end of
                     the frame. A frame that starts before a ``core`` reset
                     and ends after the addresses are loaded again is
                     matched. The flag must hold through the whole frame.
release_with_close   ``rx_core_rst`` is released in the same ``eth_rx``
                     cycle in which the receiver closes the request. The
                     transmitter takes the request bit one sample late and
                     the release on time, sees the earlier request open with
                     no reset, and answers it. The close must come at least
                     one cycle before the release.
done_at_end          At the end of a reply the transmitter answers with the
                     count in hand instead of ``replied``. A ``core`` reset
                     closes a request while its reply is on the wire, the
                     next request is matched before the reply ends, and the
                     end of the reply answers it.
no_ahead_limit       The receiver opens a request whenever it is not asking.
                     With ``eth_tx`` stopped, each ``core`` reset closes one
                     request and the next one opens, so after a second reset
                     the count is five steps ahead of done.
two_bit_count        The counts are two bits wide with the same limit of two
                     steps. Four steps ahead of done, the count reads as
                     level with it.
copy_jumps           ``done`` takes ``answer`` in one edge, as in the table
                     above.
===================  ==========================================================

With the settling rule removed, so that a bit can still be taken late after
a later edge of its source, the design as it stood before the three-bit
counts failed in the same way as release_with_close. The close and the
release then fall between two ``eth_tx`` samples. The ordering of the close
before the release therefore holds only while the routed skew between the
request count and ``rx_core_rst`` stays below one RXC period (8 ns).
Section 5.4 bounds each synchronized path below the ``eth_tx`` period, which
is the same 8 ns only nominally. This was not rerun on the present design.

The counterexamples are not kept as cycle tables. The rules that
copy_in_reset, no_reset_hold and no_frame_loaded break are exercised by the
MAC testbench cases with a late Ethernet PLL lock, with a ``core`` reset
while RXC is stopped, and with a request across a short ``core`` reset. No
testbench case shows release_with_close or copy_jumps, because a simulation
takes every bit of a crossing on time.
