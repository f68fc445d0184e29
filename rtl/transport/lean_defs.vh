// ============================================================================
// lean_defs.vh  Widths and layouts of the lean admission engine
// ============================================================================

`ifndef LEAN_DEFS_VH
`define LEAN_DEFS_VH

// ============================================================================
// Copy buses
// ============================================================================
`define LEAN_STATE_BITS 218
`define LEAN_WRITE_BITS 26

// state fields read by the shared logic, at the low end of the state word
`define LEAN_FREE_HEAD  49:38
`define LEAN_FREE_TAIL  36:25
`define LEAN_ACC_SLOT   20:9
`define LEAN_CONN       8:1
`define LEAN_CLASS      0

// ============================================================================
// Tracker entry, lanes of 16 bits
// ============================================================================
`define LE_STATE    63:61
`define LE_CONN     60:53
`define LE_CLASS    52
`define LE_STAMP    51:48
`define LE_SEQ      47:32
`define LE_ORDER    31:16
`define LE_RETRY    15:13
`define LE_NEXT     11:0

`define LS_FREE     3'd0
`define LS_WAITING  3'd1
`define LS_BUSY     3'd3
`define LS_SENT     3'd4
`define LS_ACKED    3'd5

// ============================================================================
// Connection flags, lane 3 of record word 3
// ============================================================================
`define LF_STATE    15:14
`define LF_ORDERED  13
`define LF_CONT     12
`define LF_DRAIN    11
`define LF_HU0      10
`define LF_HU1      9
`define LF_STAMP    7:0

`endif
