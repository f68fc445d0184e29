=====================================
Readout Transport Endpoint: Interface
=====================================

The endpoint is seen from outside through its pins, the SPI register port of
the crate controller, and the transport packets on its four Ethernet ports.
Formats, rules and figures named here are defined in the specification, which
is cited by section.

-------
1  Pins
-------

Ball assignments are in the LPF. The following tables give every top-level
signal with its bank, I/O standard and direction. Index p is the Ethernet
port (0 to 3), c the SDRAM channel (0 or 1) and n the front-end link (0 to
7). The bank plan is in the specification, Section 9, Pin and bank plan, and
the timing budget of every interface is in Section 6.

1.1  Ethernet
=============

The following table gives the RGMII and management pins. Ports 0 and 1 are
in bank 0 and ports 2 and 3 in bank 1.

=====================  ======  ============  =========  ===========================================
Signal                 Bank    I/O standard  Direction  Use
=====================  ======  ============  =========  ===========================================
rgmii_txc[p]           0, 1    LVCMOS25      out        transmit clock, 125 MHz, centred in data
rgmii_tx_ctl[p]        0, 1    LVCMOS25      out        TX_EN on the rising edge, TX_ERR xor TX_EN
                                                        on the falling edge
rgmii_txd[4p+3:4p]     0, 1    LVCMOS25      out        transmit data, DDR
rgmii_rxc[p]           0, 1    LVCMOS25      in         receive clock on PCLKT0_0, PCLKT0_1,
                                                        PCLKT1_0, PCLKT1_1 for p = 0 to 3
rgmii_rx_ctl[p]        0, 1    LVCMOS25      in         RX_DV and RX_ERR, DDR
rgmii_rxd[4p+3:4p]     0, 1    LVCMOS25      in         receive data, DDR
mdc                    0       LVCMOS25      out        management clock, 2.5 MHz or less
mdio                   0       LVCMOS25      inout      management data, shared by the four PHYs
phy_rst_n              0       LVCMOS25      out        PHY reset, low while CONTROL bit 0 is 1 or
                                                        the reg domain is in reset
=====================  ======  ============  =========  ===========================================

1.2  SDRAM
==========

The following table gives the pins of SDRAM channel c. Channel 0 uses bank 2
and 18 pins of bank 3, and channel 1 uses 46 pins of bank 3 and 20 of bank 4.
The control and address pins of channel 0 are in bank 2 and those of channel 1
in bank 3.

=====================  ======  ============  =========  ===========================================
Signal                 Bank    I/O standard  Direction  Use
=====================  ======  ============  =========  ===========================================
sdram{c}_clk           2 to 4  LVCMOS33      out        100 MHz clock, forwarded by ODDRX1F
sdram{c}_cke           2 to 4  LVCMOS33      out        clock enable
sdram{c}_cs_n          2 to 4  LVCMOS33      out        chip select
sdram{c}_ras_n         2 to 4  LVCMOS33      out        command
sdram{c}_cas_n         2 to 4  LVCMOS33      out        command
sdram{c}_we_n          2 to 4  LVCMOS33      out        command
sdram{c}_ba[1:0]       2 to 4  LVCMOS33      out        bank address
sdram{c}_a[12:0]       2 to 4  LVCMOS33      out        row and column address
sdram{c}_dqm[4:0]      2 to 4  LVCMOS33      out        held low, because byte masks are never used
sdram{c}_dq[31:0]      2 to 4  LVCMOS33      inout      data, in banks 2 and 3 (channel 0) or 3 and
                                                        4 (channel 1)
sdram{c}_cb[7:0]       2 to 4  LVCMOS33      inout      check bits, in bank 3 (channel 0) or 4
                                                        (channel 1)
=====================  ======  ============  =========  ===========================================

1.3  Front-end links
====================

The following table gives the LVDS inputs, all in bank 7 at 2.5 V. Each is
named by its true pin, and the LPF places the pair.

=====================  ======  ============  =========  ===========================================
Signal                 Bank    I/O standard  Direction  Use
=====================  ======  ============  =========  ===========================================
fe_clk_p               7       LVDS          in         forwarded 200 MHz clock on a PCLK pair
fe_link_p[n]           7       LVDS          in         link n, 400 Mb/s, 8b/10b
=====================  ======  ============  =========  ===========================================

1.4  System
===========

The following table gives the system pins, all in bank 6 at 3.3 V.

=====================  ======  ============  =========  ===========================================
Signal                 Bank    I/O standard  Direction  Use
=====================  ======  ============  =========  ===========================================
osc_25m                6       LVCMOS33      in         25 MHz oscillator on LLC_GPLL0T_IN
spi_sck                6       LVCMOS33      in         SPI clock, 10 MHz or less
spi_cs_n               6       LVCMOS33      in         SPI chip select
spi_mosi               6       LVCMOS33      in         SPI data in
spi_miso               6       LVCMOS33      out        SPI data out, low from 80 ns after
                                                        spi_cs_n rises until it falls
wdog_reload_n          6       LVCMOS33      out        held low from watchdog expiry, wired to
                                                        PROGRAMN
led[3:0]               6       LVCMOS33      out        status, active high (Section 3.1)
=====================  ======  ============  =========  ===========================================

---------------
2  SPI protocol
---------------

2.1  Frames
===========

The SPI port is a slave in mode 0 (clock idle low, data sampled on the rising
edge), most significant bit first. A frame starts when spi_cs_n falls and ends
when it rises. The following table gives the two frames. Addresses are 16-bit
byte addresses of 32-bit registers, and data is sent most significant byte
first.

======  =====================================  ==========================================
Frame   MOSI bytes                             MISO bytes
======  =====================================  ==========================================
write   0x02, address (2), data (4)            zero
read    0x03, address (2), dummy (1)           zero for 4 bytes, then data (4)
======  =====================================  ==========================================

A write is performed when the last data bit has been received. A frame that
ends earlier writes nothing. Bytes after the last data byte are ignored. A
frame with another command byte is ignored and returns zero. Note that a read
frame that ends before its last data bit leaves the unsent bits in the MISO
shift register. MISO is held low while spi_cs_n is high, so the next frame
starts with a 0 in place of the first unsent bit, and the bits after it
follow.

2.2  Timing
===========

SPI is oversampled by the 50 MHz register clock. The following table gives
the timing at the pins.

=========================================================  =======  =========
Parameter                                                  Limit    Unit
=========================================================  =======  =========
SCK frequency                                              10       MHz, max
SCK high time, SCK low time                                40       ns, min
spi_cs_n low to first SCK rising edge                      100      ns, min
last SCK falling edge to spi_cs_n high                     100      ns, min
spi_cs_n high between frames                               100      ns, min
MISO valid after the SCK rising edge of the previous bit   80       ns, max
MISO low after spi_cs_n rises                              80       ns, max
=========================================================  =======  =========

At 10 MHz the MISO limit leaves 20 ns for the board and the master's setup
time. Section 6.7 gives the budget of these limits.

2.3  Access outcomes
====================

A read of an unmapped address returns 0, and a write to it or to a read-only
register is ignored. A read returns a value sampled during the dummy byte. An
access to a core register that gets no answer within 30 reg cycles (600 ns),
for example while the core domain is in reset, times out. A read then returns
0xDEAD0BAD, a write is lost, and BUS_STATUS bit 0 is set.

----------------
3  Register map
----------------

The following table gives the address blocks. Bits 1:0 of an address are
ignored. Register bits that a table does not list read 0, and writes to them
are ignored. The write-only registers WDOG_KICK and MDIO_COMMAND read 0.

=================  ============================================  =========
Addresses          Block                                         Domain
=================  ============================================  =========
0x0000 to 0x00FF   system, watchdog, MDIO, clock monitors        reg
0x0100 to 0x01FF   scrubber and upset counters                   core
0x0200 to 0x027F   front-end links, 0x10 per link                core
0x1000 + 0x400 p   Ethernet port p, 0x400 bytes each             core
=================  ============================================  =========

Event counters are held in SECDED block RAM as 16-bit lanes, four to a
64-bit word. A counter that has a register of its own joins two lanes and is
32 bits wide. A register that holds two counters holds two 16-bit counters,
the first in bits 15:0 and the second in bits 31:16. The following table
gives the width of every counter.

=====================================================  ========  =======
Registers                                              Counters  Width
=====================================================  ========  =======
ENGINE_COUNT, DATAPATH_COUNT, MAC_COUNT, CONN_RESETS   1         32 bits
LINK_POINTER                                           1         32 bits
LINK_FRAMES, LINK_ERRORS                               2         16 bits
SCRUB_ECC, SCRUB_PASS, SCRUB_POISON                    2         16 bits
=====================================================  ========  =======

Counters wrap, are not cleared by a read, and are cleared by a core reset.

An event is first held in a pending count of its own. Each counter RAM visits
its words round robin, one word in every core cycle that no register read
takes, and adds the pending counts of the word and any event in the cycle of
the visit in a read-correct-write that also scrubs it. The RAM of the port and
link blocks is read only on a register access, and the RAM of the scrubber
block is read at the register address in every third cycle. The following
table gives the figures that follow from this.

=====================================  ==========================  ==============
Quantity                               Port and link blocks        Scrubber block
=====================================  ==========================  ==============
counter words                          80                          47
core cycles between visits, at most    80, or 81 with a read       71
pending events held per counter        5                           5
rated event rate per counter, at most  1 in 16 cycles              1 in 16 cycles
=====================================  ==========================  ==============

A counter loses no event while its source fires at most five times between
two visits of its word and once more in the cycle of the visit, which the
rated rate ensures. Sources that fire at the same time never delay one
another. An engine event counter fires at most once in 7 core cycles, and a
burst above the rated rate, for example for a CONTROL frame of many stale
records, loses whatever exceeds five events of one counter between two
visits, plus the one taken in the visit cycle.

A count appears in its register at most 100 core cycles (1.1 us) after its
event. The first pass of each counter RAM after a core reset clears it, and
every counter reads 0 until that pass has ended.

3.1  System registers
=====================

The following table gives the system registers.

=======  ==================  ====  ==========  ===============================================
Offset   Name                Type  Reset       Content
=======  ==================  ====  ==========  ===============================================
0x0000   ID                  RO    0x52540100  design identifier
0x0004   PLL_LOCK            RO    (none)      bit 0 core, bit 1 Ethernet, bit 2 SDRAM PLL
                                               locked
0x0008   CLOCK_PRESENT       RO    (none)      bits 3:0 RXC present per port, bit 4
                                               forwarded clock present
0x000C   CONTROL             RW    0           bit 0: 1 drives phy_rst_n low
0x0010   BUS_STATUS          RW1C  0           bit 0 a core access timed out
0x0020   WDOG_KICK           WO    (none)      0x4B49434B reloads the watchdog, other
                                               values are ignored
0x0024   WDOG_TIMEOUT        RW    2400        bits 15:0 timeout in units of 1,024
                                               oscillator cycles (2,400 is about 1 s)
0x0028   WDOG_STATUS         RO    (none)      bit 0 expired
0x0030   MDIO_COMMAND        WO    (none)      bit 30 1 read and 0 write, bits 25:21 PHY
                                               address, bits 20:16 register, bits 15:0
                                               write data. A write starts a frame and is
                                               ignored while MDIO_STATUS shows busy.
0x0034   MDIO_STATUS         RO    0           bit 31 busy, bits 15:0 data of the last
                                               read
0x0040   CLOCK_COUNT         RO    0           at 0x0040 + 4 i, bits 7:0 count the
                                               transitions of RXC i (i = 0 to 3) or of the
                                               100 MHz front-end word clock (i = 4),
                                               divided by 16, in the last 2 us window
=======  ==================  ====  ==========  ===============================================

A write to WDOG_TIMEOUT changes the limit at once but does not reload the
watchdog, so a value at or below the elapsed count makes it expire. Only the
power-on reset of the watchdog clears an expiry. The watchdog keeps its count
and limit through a reset of reg or core, but WDOG_TIMEOUT reads the value
last written since the last reg reset.

A 125 MHz RXC reads about 31 in CLOCK_COUNT and the front-end word clock
about 25, and the count saturates at 255. A clock is reported absent in
CLOCK_PRESENT after two 2 us windows without a transition, and present again
after 50 windows in a row with transitions, so every clock reads absent for
about the first 100 us after a reg reset. The status LEDs show core PLL lock
(led[0]), Ethernet PLL lock (led[1]), SDRAM PLL lock (led[2]) and the
forwarded clock present (led[3]).

3.2  Scrubber and upset counters
================================

The RAMs are counted in 24 groups, one per unit instance and one for each
counter RAM. The following table gives the groups.

========  =============================================================
Group g   RAMs
========  =============================================================
0 to 7    link FIFO of link g
8 to 11   connection table, tracker and free-slot queue of port g - 8
12 to 15  staging buffer of port g - 12
16 to 19  MAC transmit and receive FIFOs of port g - 16
20, 21    SDRAM buffers and array of channel g - 20
22        counter RAM of the scrubber block
23        counter RAM of the port and link blocks
========  =============================================================

The following table gives the registers of the block.

================  ===============  ====  ====================================================
Address           Name             Type  Content
================  ===============  ====  ====================================================
0x0100 + 8 g      SCRUB_ECC        RO    bits 15:0 corrected, bits 31:16 uncorrectable
0x0104 + 8 g      SCRUB_PASS       RO    bits 15:0 passes, bits 31:16 coverage misses
0x01F0            SCRUB_MISSED     RW1C  bit g set when group g (0 to 22) missed a 10 ms
                                           window
0x01F4            SCRUB_POISON     RO    poisoned SDRAM words written, bits 15:0 channel
                                           0, bits 31:16 channel 1
================  ===============  ====  ====================================================

The SDRAM array is not scrubbed, so its errors appear only as reads are made.
An engine reports a pass of its group at the end of each tracker sweep, so
the pass count of groups 8 to 11 does not show the connection table pass.
The free-slot queue and the engine's control stores are not scrubbed (the
specification, Section 4.11, Departures of the engine).
A counter RAM is scrubbed by its own round robin (Section 3), so group 23
never counts a coverage miss and has no SCRUB_MISSED bit. A double error in
a counter word clears every counter of the word.

3.3  Link registers
===================

The following table gives the registers of link n at 0x0200 + 0x10 n.

=======  ==============  ====  ======  ==================================================
Offset   Name            Type  Reset   Content
=======  ==============  ====  ======  ==================================================
0x0      LINK_DELAY      RW    0       bits 6:0 DELAYF tap, bit 16 aligned (RO)
0x4      LINK_FRAMES     RO    0       bits 15:0 good frames, bits 31:16 frames with
                                       a CRC, header or length error
0x8      LINK_ERRORS     RO    0       bits 15:0 code errors, bits 31:16 frames
                                       dropped with the FIFO full
0xC      LINK_POINTER    RO    0       frame FIFO pointer errors, 32 bits
=======  ==============  ====  ======  ==================================================

A code error is an 8b/10b code or disparity error, a control symbol out of
place, a data byte outside a frame, or loss of alignment within a frame.
Every dropped frame is counted once. An EOF before the stated length counts
as a length error in LINK_FRAMES bits 31:16, a frame dropped for a code or
disparity error counts only in LINK_ERRORS bits 15:0, and a good frame that
finds the link FIFO full counts only in LINK_ERRORS bits 31:16. LINK_FRAMES
bits 15:0 therefore count the frames written to the link FIFO. A
new tap is loaded into the DELAYF when the value of LINK_DELAY changes and
after every fe reset.

3.4  Port registers
===================

The following table gives the configuration and status registers of port p
at offsets from 0x1000 + 0x400 p. The configuration is triplicated in core.

========  ==================  ====  ========  ==========================================
Offset    Name                Type  Reset     Content
========  ==================  ====  ========  ==========================================
0x000     LOCAL_MAC_HIGH      RW    0         bits 15:0 MAC address bits 47:32
0x004     LOCAL_MAC_LOW       RW    0         MAC address bits 31:0
0x008     REMOTE_MAC_HIGH     RW    0         far-end MAC address bits 47:32
0x00C     REMOTE_MAC_LOW      RW    0         far-end MAC address bits 31:0
0x010     LOCAL_IP            RW    0         IPv4 address of the port
0x014     REMOTE_IP           RW    0         IPv4 address of the far end
0x018     UDP_PORTS           RW    0         bits 31:16 far-end port, bits 15:0
                                              local port
0x020     RETRANSMIT          RW    0xF0004   bits 5:0 timeout in sweeps, bits 19:16
                                              retry limit
0x024     PROBE_INTERVAL      RW    3516      bits 15:0 in units of 256 core cycles
                                              (3,516 is about 10 ms)
0x028     FLUSH_CYCLES        RW    900       bits 15:0 flush time-out in core
                                              cycles (900 is 10 us)
0x02C     PORT_STATUS         RO    (none)    bit 0 port down
========  ==================  ====  ========  ==========================================

The specification gives the use of the timeout and the retry limit in Section
4.8, Timeout and retry, of the probe interval in Section 4.9, Probe, and of
the flush time-out in Section 3.2, Packet builder. A timeout above 15 acts
as 15. The retry count of a tracker entry holds 3 bits and stops at the
limit, so reaching a limit of 1 to 7 is counted once, and a limit of 0 or
above 7 is never counted. A change takes effect for the next decision that
uses it.

3.5  Connection commands
========================

A connection is opened, configured or closed by writing its parameters and
then the command. The following table gives the registers, at offsets from
0x1000 + 0x400 p.

=======  ==================  ====  ======  ============================================
Offset   Name                Type  Reset   Content
=======  ==================  ====  ======  ============================================
0x040    CONN_TARGET         RW    0       bits 31:16 incarnation, bit 8 ordered, bits
                                           7:0 connection
0x044    CONN_QUOTA          RW    0       bits 12:0 quota
0x048    CONN_WINDOWS        RW    0       bits 31:16 data window, bits 15:0 request
                                           window
0x04C    CONN_COMMAND        RW    0       write: bits 1:0 operation (1 open, 2 close,
                                           3 configure) on the connection of
                                           CONN_TARGET. Read: bits 15:8 count of
                                           completed commands, bit 4 pending, bits
                                           1:0 result of the last completed command
=======  ==================  ====  ======  ============================================

The following table gives the result codes.

====  ========  ===================================================================
Code  Result    Cause
====  ========  ===================================================================
0     ok        the command was carried out
1     rejected  open on a connection that is not CLOSED, close or configure on a
                CLOSED connection, and open or configure with a quota or window
                outside 1 to 4,095
2     busy      open on a connection that was closed since its last open, while
                any tracker entry of the port is ACKED_BUSY (the specification,
                Section 4.11, Departures of the engine)
====  ========  ===================================================================

Configure replaces the quota and both windows of a connection that is not
CLOSED and keeps its state, sequence numbers, order index, credit limit,
incarnation and ordered flag. It takes the connection from CONN_TARGET and
ignores the incarnation and ordered flag there. A raised window or quota
takes effect at once, and a lower one only holds back later packets. Close
likewise takes only the connection from CONN_TARGET. Rejected commands are
counted (engine event 15), and busy ones are not.

The engine reads the command fields when it carries the command out, not
when the command is written. It takes the connection, ordered flag,
incarnation, quota and windows from CONN_TARGET, CONN_QUOTA and CONN_WINDOWS,
and the operation from bits 1:0 of the data of the last register access that
crossed into the core domain. A command can wait for the running engine event
for up to about 32,000 core cycles (360 us). The controller must therefore
write no register from the command write until pending reads clear. Note that
a register read carries the data of the last SPI write across, so a write to
any register, a watchdog kick included, followed by a poll of CONN_COMMAND
can change the operation.

A write with operation 0 is ignored, and so is a command written while one is
pending. The count of completed commands is 8 bits wide, wraps, and is
cleared by a core reset with the rest of the port configuration. To issue a
command, the controller reads CONN_COMMAND, checks that pending is clear and
notes the count, writes the command, and polls until pending is clear and the
count has advanced by one. Open, configure and close follow the
specification, Section 4.1, Connection states and incarnation, and Section
4.10, Close. The incarnation must differ from the one the connection last
used.

3.6  Port counters
==================

The following table gives the counters of port p, at offsets from
0x1000 + 0x400 p. Each counter has its own register.

==============  ==========================  ============================================================
Offset          Name                        Counts
==============  ==========================  ============================================================
0x100 + 4 i     ENGINE_COUNT, i = 0 to 15   engine events, in the next table
0x140 + 4 i     DATAPATH_COUNT, i = 0 to 7  datapath events, in the table after it
0x160 + 4 i     MAC_COUNT, i = 0 to 7       MAC events, in the last table
0x180           CONN_RESETS                 connections reset by a double error
==============  ==========================  ============================================================

The following table gives the engine events. Index i is the bit of the
engine's event strobes.

===  ========================================================================
i    Counts
===  ========================================================================
0    new packets accepted
1    new packets dropped, connection CLOSED or its table word lost to a
     double error
2    new packets dropped, connection at its quota
3    new packets dropped, no free slot
4    new packets dropped for bad parity
5    first releases
6    retransmissions by timeout
7    control records dropped for bad parity
8    control records whose incarnation differs from that of the OPENING or
     OPEN connection
9    control records ignored (connection CLOSED, ACK or NAK value out of
     range, NAK of an entry that is not SENT, or NAK while the port is down)
10   done reports for a slot that is neither BUSY nor ACKED_BUSY
11   connections opened
12   connections closed by command
13   entries whose retry count reached the retry limit
14   CREDIT records behind the current limit
15   commands rejected
===  ========================================================================

The following table gives the datapath events.

===  ========================================================================
i    Counts
===  ========================================================================
0    packets written to staging
1    sends from staging
2    sends read from SDRAM
3    PROBE packets sent
4    staging buffers given up before the first send
5    SDRAM reads with an uncorrectable word or a header mismatch
6    packets dropped for an uncorrectable front-end word
7    packets dropped by the engine
===  ========================================================================

The following table gives the MAC events.

===  ========================================================================
i    Counts
===  ========================================================================
0    frames sent, ARP replies excluded
1    ARP replies sent, including a reply cut by a core reset
2    frames received with a good FCS
3    frames received with a bad FCS or with RX_ERR
4    CONTROL frames accepted
5    good frames dropped as not a CONTROL frame to the port, including ARP
     requests that are not answered
6    CONTROL frames dropped with the receive FIFO full
7    control records dropped by the MAC (type 0 or above 3, class above 1,
     connection above 255, a receive FIFO word with a double error, or a
     record with bad parity)
===  ========================================================================

---------------------------
4  Transport wire protocol
---------------------------

4.1  Packets from the endpoint
==============================

Port p sends DATA and PROBE packets from LOCAL_MAC, LOCAL_IP and the local
UDP port to REMOTE_MAC, REMOTE_IP and the far-end UDP port, in the format of
the specification, Section 2.3, Transport packet, and Section 2.4, Transport
header. A DATA packet carries 1 to 1,024 payload bytes of one connection and
class. A retransmission is identical to the first send except for flag bit 0
and the IPv4 identification. A PROBE carries no payload, and its class,
sequence and order fields are 0. The endpoint sends ARP replies but no ARP
requests, and never sends CONTROL.

4.2  Packets to the endpoint
============================

The endpoint accepts on port p an Ethernet II frame with a good FCS and no
RX_ERR to LOCAL_MAC, carrying IPv4 without options and unfragmented to
LOCAL_IP and UDP to the local port, whose transport header has version 1,
type CONTROL and a payload length of 8 N for N records (1 to 64). The IPv4
total length must be 52 + 8 N, the UDP length 32 + 8 N, and the IPv4 header
checksum must be correct. The source addresses are not checked. The records
(specification, Section 2.5, Control records) are applied in the order they
appear. Every other frame is counted and dropped, except an ARP request for
LOCAL_IP, which is answered unless a core reset comes before the ARP payload
of its reply has been sent (specification, Section 3.3, Ethernet MAC with
IP/UDP framing). One request is held at a time, and a request that arrives
while an earlier one is held is dropped and counted. While eth_tx has no
clock, as while the Ethernet PLL is unlocked, at most two requests are taken,
the second after a core reset has closed the first, and the rest are dropped
and counted. A request whose frame overlaps a
core reset, or the time until the port addresses are loaded into the
receiver again, is dropped, and it is counted if its frame ends after the
reset.

4.3  Far-end duties
===================

The far end keeps, per connection, the incarnation, the next expected
sequence number of each class, the next order index on an ordered connection,
and the credit limit it grants. It must:

1. on a PROBE whose incarnation differs from the one it holds, take the new
   incarnation and reset its state of the connection (both next expected
   sequence numbers, the order index and the credit limit back to 0),
2. discard DATA whose incarnation differs from the one it holds,
3. deliver each DATA payload once, discard duplicates by sequence number, and
   on an ordered connection deliver in order index across both classes,
4. send ACK records with the next expected sequence number of a class, and
   CREDIT records with a limit that never moves back, carrying the
   connection's incarnation,
5. answer every PROBE with an ACK record for each class and a CREDIT record,
   carrying the probe's incarnation.

A NAK record asks for the SENT entry of its class with the given sequence
number to be sent again as a retransmission. The engine finds the entry by
walking the class list from its head, at 5 core cycles per entry, so a NAK
far behind the head holds the engine for up to about 20,000 cycles. A NAK of
an entry that is not SENT, with a value outside the range from the
acknowledged sequence number to the release frontier, or while the port is
down, is ignored and counted (engine event 9). A NAK is a hint, and the
timeout covers its loss.

The endpoint sends data of a connection only after it has received a record
with the connection's current incarnation, so the far end has reset its state
before the first DATA of an incarnation arrives. The rule for PROBE assumes
that frames are not reordered between the endpoint and the far end, so a
PROBE with another incarnation is newer than every frame before it. Sequence
numbers start at 0 at each open and wrap modulo 2^16, and the far end
compares them as the specification defines in Section 4, Transport rules.

4.4  Opening a connection
=========================

The crate controller opens connection k of port p as follows.

1. Read CONN_COMMAND, check that pending is clear and note the count in bits
   15:8.
2. Write CONN_TARGET with connection k, a new incarnation and the ordered
   flag, then CONN_QUOTA and CONN_WINDOWS.
3. Write CONN_COMMAND with operation 1.
4. Read CONN_COMMAND until pending is clear and bits 15:8 hold the noted
   count plus one (modulo 256), and check result 0.

The connection then sends PROBEs until the far end answers, and data flows
once it is OPEN. Frames of connection k that arrive while it is CLOSED are
counted as dropped with the connection CLOSED (engine event 1).

-----------------------
5  Concurrent requests
-----------------------

The engine takes one event at a time in the priority order of the
specification, Section 3.4, Admission engine, and writes back the words of
its connection before it selects the next, so events are applied one after
the other. The following table gives the outcome wherever requests can meet
on one address or resource.

=============================================  ================================================================
Requests                                       Outcome
=============================================  ================================================================
an ACK and a new packet of one connection in   The ACK is applied first. The new packet enters after it and gets
one cycle                                      the next sequence number, and the ACK cannot cover it, because
                                               its value is checked against the release frontier held before
                                               the packet entered.
an open command to a connection with packets   Rejected (result 1), and nothing changes.
outstanding
a close command to a connection with packets   Completed (result 0). SENT and WAITING entries are freed in the
outstanding                                    same event, BUSY entries become ACKED_BUSY and are freed on done,
                                               and a packet already queued may still go out with the old
                                               incarnation, which the far end discards after the next open.
an open command after a close while an entry   Busy (result 2). The controller writes the command again.
of the port is ACKED_BUSY
a command and a register write while it is     The write can change the command (Section 3.5).
pending
a configure command while the continuation     The command is carried out, and a continuation that it posts
queue is full                                  overwrites a queued one (the specification, Section 4.11).
a scrub slot and a functional write of one     The scrub slot is an event of its own and waits for the running
connection table word                          event, so its write-back never overwrites a newer write.
a scrub of a staging word and a packet write   The packet write wins. A packet write to the word between the
of that word                                   scrub read and its write-back cancels the write-back, and the
                                               write-back cycle holds pkt_ready low, so the two never meet at the
                                               write port.
staging reads for a send, an SDRAM copy and a  The send reads first, then the copy, then the scrub, which also
scrub in one cycle                             waits while a packet word is written. No read is issued in the
                                               cycle in which a scrub may write back.
an SDRAM copy and a send that both need the    The copy takes the descriptor RAM and header generator first,
staging descriptor and header path             and the send waits for the copy's three header words.
a packet's last word and the descriptor write  pkt_ready is low in the three cycles after an accepted answer,
of an engine answer                            so the answer writes its three descriptor words alone.
an offer, a header fetch and a descriptor      The header fetch reads the descriptor RAM first, then the offer,
scrub read in one cycle                        then the scrub. An offer also waits in the cycle in which a
                                               descriptor scrub may write back.
a scrub of a descriptor word and a write of    The write wins. A descriptor write between the scrub read and
the descriptor RAM                             its write-back, or an answer's write or a header fetch in the
                                               write-back cycle, drops the write-back, and the scrub reads the
                                               word again at the next tick.
a PROBE request and a waiting release          The PROBE goes first once the send path is empty, and
                                               probe_ready is raised only then. The release waits.
releases of different connections              Sent strictly in release order. A release that is read from
                                               SDRAM holds back every later release of the port.
a release queued before an ACK or a close of   The packet may still be sent, and it leaves, if at all, before
its connection                                 any release queued after the ACK or the close.
a frame that waits in a link FIFO or the       The packet takes the incarnation that the connection holds when
builder while its connection is closed and     the engine accepts it, so it is sent with the new incarnation.
opened again
an engine answer that reuses a slot still      A walk of 16 cycles after the answer retires the stale buffer,
named by a staging buffer, and the lookup of   and the lookup and the next offer wait for it. The stale buffer
that slot for a send                           stays in use until its queued SDRAM copy has read it.
a sweep read and a functional write of one     The sweep writes a corrected single error back only if the
tracker entry                                  engine has not written the tracker since the sweep read. An event
                                               that acts on a sweep finding reads the entry again and acts only
                                               if it is still due.
an ACK for a slot whose retransmission is      The slot becomes ACKED_BUSY. The retransmission is sent or
queued                                         cancelled (the order is free), and the slot returns to the
                                               free-slot queue only on done.
a NAK and an ACK or a timeout for one entry    The first to be applied acts. After an ACK the NAK is out of
                                               range, and after a retransmission the entry is BUSY, so the
                                               other request is ignored (a NAK is counted as engine event 9).
two ports' SDRAM writes to one channel         Served round robin, one whole burst at a time. The order between
                                               ports is free, and each port's writes keep their order.
an SDRAM read and a write of one slot          A read accepted after the last word of the write returns the
                                               written data.
a CREDIT and a timeout for one connection      A sweep finding that is queued when the CREDIT arrives is served
                                               first. The CREDIT then releases up to seven packets, and a
                                               continuation event releases the rest.
a control record with a stale incarnation      Dropped with no change in any state. It is counted as engine event
                                               8 while the connection is OPENING or OPEN, and as event 9, whatever
                                               its incarnation, while it is CLOSED.
a close command and a control record of one    The command is applied first, and the record then finds the
connection in one cycle                        connection CLOSED and is dropped and counted (engine event 9).
frames of links 2p and 2p+1                    Served round robin at packet boundaries. The order between the
                                               links is free, and each link's frames keep their order.
a register read and a counter increment        The read returns the count before or after the increment, and
                                               the order is free. The count is in the RAM at most 100 core
                                               cycles after the event.
a watchdog kick and expiry in one cycle        The order is free. If the expiry wins, the image is reloaded.
a register access and a core reset             The access times out (Section 2.3).
=============================================  ================================================================

------------------
6  Timing budgets
------------------

Every external interface is budgeted by calculation, because nextpnr does not
time the pads. Times are in ns. Each figure is taken at whichever end of its
range is worse for the check, independently of the others, so every slack
below holds at every corner of the stated figures. A negative slack is a
violation.

6.1  Figures
============

The following table gives the figures of the budgets. Device figures are the
speed-8 figures of the Trellis timing database that the flow uses, minimum to
maximum. Figures of the SDRAM part, the PHYs, the front end and the board are
assumed, and so are the device figures that the database does not hold.

==============================================================  ==================  =================
Figure                                                          Value               Source
==============================================================  ==================  =================
ODDRX1F, clock to output                                        0.739 to 0.743      database
IDDRX1F setup, hold                                             0.305, 0.197        database
IDDRX2F setup, hold, to ECLK                                    0.284, 0.098        database
IDDRX2F and LVDS input, least ECLK high or low                  1.250               database
LVCMOS33 output, PADDO to pad                                   1.819 to 2.193      database
LVCMOS33 tristate, PADDT to pad                                 2.113 to 2.542      database
LVCMOS33 input, pad to PADDI                                    0.921 to 0.970      database
LVCMOS25 output, PADDO to pad                                   1.736 to 1.766      database
LVCMOS25 input, pad to PADDI                                    0.826 to 0.876      database
LVDS input, pad to PADDI                                        0.437               database
slice flip-flop hold                                            0.232               database
PCLK pin clock, PADDI through the global network to an IOLOGIC  1.5 to 2.5          assumed
insertion of two outputs of one PLL                             equal               assumed
PLL output duty cycle                                           50 %                assumed
DELAYF, per tap, and at tap 0                                   0.025, 0            assumed
fabric path between a pad buffer and its flip-flop              0 to 5.0            assumed
board trace, each clock or data line                            0 to 0.5            assumed
SDRAM tAC, tOH                                                  5.4 max, 2.7 min    assumed part
SDRAM tDS, tCMS                                                 1.5                 assumed part
SDRAM tDH, tCMH                                                 0.8                 assumed part
SDRAM tHZ, output off after a clock rise                        5.4 max             assumed part
RGMII RXD, RX_CTL valid about each RXC edge at the FPGA pins    -1.2 to +1.2        assumed PHY
RGMII TXD, TX_CTL setup and hold about TXC at the PHY pins      1.0, 1.0            assumed PHY
MDIO setup and hold about MDC rising at the PHY                 10, 10              assumed PHY
MDIO driven by the PHY after MDC rising                         0 to 300            assumed PHY
front-end data eye at the FPGA pins, per bit of 2.5 ns          1.5 min             assumed front end
forwarded front-end clock, high or low time                     2.25 min            assumed front end
==============================================================  ==================  =================

The RGMII receive figures are those of RGMII version 2.0 with the RXC delay
inside the PHY, and the MDIO figures those of IEEE 802.3, Clause 22. The
database holds no figure for the clock network. nextpnr times no clock net in
its report, and its ECP5 chip database gives the switches of the network only
a default delay, so the insertion of a pin clock is an assumed figure. The
fabric path includes the clock to output of the flip-flop, and it is assumed
because the design has not been routed.

6.2  SDRAM
==========

Times are measured from the ``sdram_clk`` rising edge at which the output
registers take a command (t = 0). The clock is forwarded inverted, so it
rises at the SDRAM after the falling edge at 5.0 ns. The DQ and CB registers
run on ``sdram_capture_clk``, which lags by 7.5 ns (270 degrees), so they
take the beat of a command at -2.5 ns. Each output path is an ODDRX1F, an
LVCMOS33 output and a trace. The following table gives the outputs at the
SDRAM pins.

==========================  ==========  ========  ========
Output                      Launch      Earliest  Latest
==========================  ==========  ========  ========
command and address         0           2.558     3.436
write data                  -2.5        0.058     0.936
clock, rising               5.0         7.558     8.436
==========================  ==========  ========  ========

The following table gives the checks at the SDRAM input registers. An output
stays valid until its next launch, 10 ns later.

==========================  ================================  =======
Check                       Calculation                       Slack
==========================  ================================  =======
command setup, tCMS         7.558 - 3.436 - 1.5               2.622
command hold, tCMH          12.558 - 8.436 - 0.8              3.322
write data setup, tDS       7.558 - 0.936 - 1.5               5.122
write data hold, tDH        10.058 - 8.436 - 0.8              0.822
==========================  ================================  =======

The SDRAM drives each read beat tAC after one clock rise and holds it for tOH
after the next. The path back is a trace and an LVCMOS33 input into the
IDDRX1F. The following table gives the read window.

============================================================  ======  ======
Step                                                          Start   End
============================================================  ======  ======
beat valid at the SDRAM pins (8.436 + 5.4, 7.558 + 10 + 2.7)  13.836  20.258
beat valid at the IDDRX1F                                     15.306  21.179
capture edge allowed (IDDRX1F setup, hold)                    15.611  20.982
capture edge, ``sdram_capture_clk`` rising                    17.500  17.500
slack                                                         1.889   3.482
============================================================  ======  ======

The window is 5.37 ns wide and centred at 18.30 ns. The capture edge is
placed at 270 degrees, 0.80 ns before the centre, because it then also lies
inside the window of the testbench's pin models without delay, which ends at
17.7 ns. The edges at 7.5 and 27.5 ns lie outside the window by 8.1 and 6.5
ns.

The DQ and CB drive enable is a fabric register on the capture clock, which
reaches the pins through the fabric path and the LVCMOS33 tristate path. It
turns the pins on one capture cycle before the first write beat leaves its
register, so they are driven at least 5.0 ns before that beat, and off three
cycles after the last beat. A write that follows a read drives the pins at the
earliest 21.2 ns after the clock rise that follows the last read beat, 15.8 ns
after the SDRAM has released them (tHZ).

The pin registers and the controller exchange beats across the fixed phase
of the two PLL outputs. The following table gives the time of each internal
path. The routed delays of these paths are given in the specification,
Section 3.7.

====================================================  =======================================  ====
Path                                                  Edges                                    Time
====================================================  =======================================  ====
``write_beat`` and drive enable to the pin registers  ``sdram_clk`` rising to capture rising   7.5
IDDRX1F to the falling-edge register                  capture rising to ``sdram_clk`` falling  7.5
falling-edge register to ``read_beat``                ``sdram_clk`` falling to rising          5.0
====================================================  =======================================  ====

6.3  RGMII receive
==================

RXC enters on its PCLK pin and reaches the IDDRX1F cells of its port through
the global network, while RXD and RX_CTL reach theirs through their input
buffers alone. Each data pin therefore passes a DELAYF with a fixed tap of 78
(1.95 ns), which brings the clock edge back inside the data window. Times are
measured from an RXC edge at the FPGA pin, rising or falling. The following
table gives the window at the IDDRX1F with the delay and, for comparison,
without it.

=====================================================================  ==============  ===============
Step                                                                   With delay      Without delay
=====================================================================  ==============  ===============
data valid at the IDDRX1F (-1.2 + 0.876, 1.2 + 0.826, and the DELAYF)  1.626 to 3.976  -0.324 to 2.026
RXC edge at the IDDRX1F (0.826 + 1.5, 0.876 + 2.5)                     2.326 to 3.376  2.326 to 3.376
setup slack                                                            0.395           2.345
hold slack                                                             0.403           -1.547
=====================================================================  ==============  ===============

Without the delay, hold fails at every clock insertion above 0.95 ns. With
it, the receiver works for an insertion from 1.11 to 2.90 ns, which covers
the assumed range with 0.4 ns to spare at each end.

6.4  RGMII transmit
===================

TXD and TX_CTL leave ODDRX1F registers on ``eth_tx_clk``, and TXC leaves an
ODDRX1F on ``eth_tx_clk90``, 2.0 ns later. Each path is an ODDRX1F, an
LVCMOS25 output and a trace. Times are measured from an ``eth_tx_clk`` edge,
rising or falling, at which the data changes. The following table gives the
budget at the PHY pins.

======================  ====================================  ==============
Step or check           Calculation                           Value
======================  ====================================  ==============
data change at the PHY  0.739 + 1.736 to 0.743 + 1.766 + 0.5  2.475 to 3.009
TXC edge at the PHY     2.0 + 2.475 to 2.0 + 3.009            4.475 to 5.009
setup slack             4.475 - 3.009 - 1.0                   0.466
hold slack              4.0 + 2.475 - 5.009 - 1.0             0.466
======================  ====================================  ==============

6.5  Front-end links
====================

Each link enters an IDDRX2F on the edge clock of the forwarded clock through
its own DELAYF, whose tap is set from LINK_DELAY. The tap range, 127 x 0.025
= 3.2 ns, exceeds the bit time of 2.5 ns, so a tap exists that centres the
sampling edge in the eye whatever the fixed offset between clock and data
(front end, board traces and edge clock insertion). The crate controller
sets each link's tap to the middle of the taps that give no code errors
(LINK_ERRORS). The following table gives the budget of one bit.

=========================================================  =====
Step                                                       Value
=========================================================  =====
data eye at the FPGA pins                                  1.500
IDDRX2F setup and hold                                     0.382
tap step                                                   0.025
slack at each side of the centred edge                     0.546
forwarded clock high or low time, least                    2.250
least ECLK high or low time of the IDDRX2F and LVDS input  1.250
clock pulse slack                                          1.000
=========================================================  =====

The LVDS inputs of clock and data have the same figure, which cancels. Drift
of the tap and of the edge clock after the tap has been set is not budgeted.

6.6  MDIO
=========

MDC runs at 2.5 MHz from ``reg_clk`` flip-flops, with no I/O register. MDIO
changes with the falling edge of MDC, and MDC rises 200 ns later. The
synchronizer of a read bit takes the pad 40 ns before the ``reg_clk`` edge
that raises MDC. Each output path is the fabric path, an LVCMOS25 output and
a trace, 1.736 to 7.266 ns, and the input path is a trace, an LVCMOS25 input
and the fabric path, 0.826 to 6.376 ns. The following table gives the
budget, with times measured from the ``reg_clk`` edge that raises MDC.

==================================  ===================================  =======
Check                               Calculation                          Slack
==================================  ===================================  =======
write setup at the PHY              200 + 1.736 - 7.266 - 10             184.470
write hold at the PHY               200 + 1.736 - 7.266 - 10             184.470
read setup at the synchronizer      -40 - (-400 + 7.266 + 300 + 6.376)   46.358
read hold at the synchronizer       1.736 + 0.826 + 40 - 0.232           42.330
==================================  ===================================  =======

6.7  SPI
========

SPI is sampled by ``reg_clk`` (20 ns) through two-flop synchronizers, and
MOSI is taken from its synchronizer at the same edge as the first SCK sample
that reads high. That edge comes 0 to 20 ns after SCK rises at the
synchronizer. The input paths differ by at most 5.049 ns (pad and fabric),
and MISO leaves a flip-flop two ``reg_clk`` edges after that edge. The
following table gives the budget at the FPGA pins against the limits of
Section 2.2, for a master that changes MOSI on the falling edge of SCK.

=============================  ==========================================  ======
Check                          Calculation                                 Slack
=============================  ==========================================  ======
MOSI setup, from SCK low time  40 - 5.049                                  34.951
MOSI hold, from SCK high time  40 - 20 - 5.049 - 0.232                     14.719
MISO valid after SCK rising    80 - (0.970 + 5.0 + 20 + 40 + 5.0 + 2.193)  6.837
=============================  ==========================================  ======
