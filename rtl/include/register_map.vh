// ============================================================================
// register_map.vh  SPI register addresses and fields
// ============================================================================

// Included inside a module body, so it carries no include guard.
// Addresses are byte addresses of 32-bit registers; bits [1:0] are ignored.

// ============================================================================
// System block, reg domain
// ============================================================================
localparam [15:0] REG_ID              = 16'h0000;  // RO
localparam [15:0] REG_PLL_LOCK        = 16'h0004;  // RO [0] core [1] eth [2] sdram
localparam [15:0] REG_CLOCK_PRESENT   = 16'h0008;  // RO [3:0] RXC per port [4] fe
localparam [15:0] REG_CONTROL         = 16'h000C;  // RW [0] PHY reset asserted
localparam [15:0] REG_BUS_STATUS      = 16'h0010;  // RW1C [0] core access timed out
localparam [15:0] REG_WDOG_KICK       = 16'h0020;  // WO, kicks on WDOG_KICK_KEY
localparam [15:0] REG_WDOG_TIMEOUT    = 16'h0024;  // RW [15:0] units of 1,024 wdog cycles
localparam [15:0] REG_WDOG_STATUS     = 16'h0028;  // RO [0] expired
localparam [15:0] REG_MDIO_COMMAND    = 16'h0030;  // WO [30] read [25:21] PHY [20:16] reg [15:0] data
localparam [15:0] REG_MDIO_STATUS     = 16'h0034;  // RO [31] busy [15:0] read data
localparam [15:0] REG_CLOCK_COUNT     = 16'h0040;  // RO, +4*i, i = 0..3 RXC, 4 fe; divided edges per window

localparam [31:0] REG_ID_VALUE        = 32'h5254_0100;
localparam [31:0] WDOG_KICK_KEY       = 32'h4B49_434B;
localparam [31:0] BUS_TIMEOUT_VALUE   = 32'hDEAD_0BAD;

// ============================================================================
// Scrubber block, core domain
// ============================================================================
// Group g: 0..7 links, 8..11 transport engines, 12..15 port datapaths,
// 16..19 MACs, 20..21 SDRAM channels.
localparam [15:0] REG_SCRUB_BASE      = 16'h0100;
localparam [15:0] REG_SCRUB_ECC       = 16'h0100;  // RO, +8*g: [31:16] uncorrectable [15:0] corrected
localparam [15:0] REG_SCRUB_PASS      = 16'h0104;  // RO, +8*g: [31:16] coverage misses [15:0] passes
localparam [15:0] REG_SCRUB_MISSED    = 16'h01F0;  // RW1C [21:0] group missed its 10 ms coverage
localparam [15:0] REG_SCRUB_POISON    = 16'h01F4;  // RO [31:16] channel 1 [15:0] channel 0 poisoned words
localparam integer SCRUB_GROUPS       = 22;

// ============================================================================
// Link block, core domain, 0x10 per link
// ============================================================================
localparam [15:0] REG_LINK_BASE       = 16'h0200;
localparam [15:0] REG_LINK_DELAY      = 16'h0000;  // RW [6:0] DELAYF tap, RO [16] aligned
localparam [15:0] REG_LINK_FRAMES     = 16'h0004;  // RO [31:16] CRC errors [15:0] good frames
localparam [15:0] REG_LINK_ERRORS     = 16'h0008;  // RO [31:16] overflows [15:0] code errors
localparam [15:0] REG_LINK_POINTER    = 16'h000C;  // RO [15:0] pointer errors

// ============================================================================
// Port block, core domain, 0x400 per port
// ============================================================================
localparam [15:0] REG_PORT_BASE       = 16'h1000;
localparam [15:0] REG_PORT_STRIDE     = 16'h0400;
localparam [15:0] REG_LOCAL_MAC_HIGH  = 16'h0000;  // RW [15:0] = MAC [47:32]
localparam [15:0] REG_LOCAL_MAC_LOW   = 16'h0004;  // RW MAC [31:0]
localparam [15:0] REG_REMOTE_MAC_HIGH = 16'h0008;
localparam [15:0] REG_REMOTE_MAC_LOW  = 16'h000C;
localparam [15:0] REG_LOCAL_IP        = 16'h0010;
localparam [15:0] REG_REMOTE_IP       = 16'h0014;
localparam [15:0] REG_UDP_PORTS       = 16'h0018;  // RW [31:16] remote [15:0] local
localparam [15:0] REG_RETRANSMIT      = 16'h0020;  // RW [19:16] max retry [5:0] timeout in sweeps
localparam [15:0] REG_PROBE_INTERVAL  = 16'h0024;  // RW [15:0] units of 256 core cycles
localparam [15:0] REG_FLUSH_CYCLES    = 16'h0028;  // RW [15:0] core cycles
localparam [15:0] REG_PORT_STATUS     = 16'h002C;  // RO [0] port down
localparam [15:0] REG_CONN_TARGET     = 16'h0040;  // RW [31:16] incarnation [8] ordered [7:0] connection
localparam [15:0] REG_CONN_QUOTA      = 16'h0044;  // RW [12:0] slot quota
localparam [15:0] REG_CONN_WINDOWS    = 16'h0048;  // RW [31:16] data window [15:0] request window
localparam [15:0] REG_CONN_COMMAND    = 16'h004C;  // W [1:0] op; R [15:8] completed [4] pending [1:0] result
localparam [15:0] REG_ENGINE_COUNT    = 16'h0100;  // RO, +4*i, i = 0..15 engine ev_counts bit i
localparam [15:0] REG_DATAPATH_COUNT  = 16'h0140;  // RO, +4*i, i = 0..7
localparam [15:0] REG_MAC_COUNT       = 16'h0160;  // RO, +4*i, i = 0..7
localparam [15:0] REG_CONN_RESETS     = 16'h0180;  // RO connections reset by a double error

// Connection command operations
localparam [1:0]  CONN_OP_OPEN        = 2'd1;
localparam [1:0]  CONN_OP_CLOSE       = 2'd2;
localparam [1:0]  CONN_OP_CONFIGURE   = 2'd3;

// Reset values of the port configuration
localparam [5:0]  DEFAULT_RETX_SWEEPS = 6'd4;
localparam [3:0]  DEFAULT_MAX_RETRY   = 4'd15;
localparam [15:0] DEFAULT_PROBE       = 16'd3516;  // about 10 ms
localparam [15:0] DEFAULT_FLUSH       = 16'd900;   // 10 us
