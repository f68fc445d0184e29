// ============================================================================
// engine_defs.vh  Transport engine widths, kinds and field positions
// ============================================================================

`ifndef ENGINE_DEFS_VH
`define ENGINE_DEFS_VH

`ifndef CMD_WIDTH
`define CMD_WIDTH 72
`endif
`ifndef CFG_WIDTH
`define CFG_WIDTH 26
`endif

// ============================================================================
// Command and configuration fields
// ============================================================================
// cmd: {op[1:0], ordered, conn[7:0], incarnation[15:0], quota[12:0],
//       req_window[15:0], data_window[15:0]}
`define CMD_OP          71:70
`define CMD_ORDERED     69
`define CMD_CONN        68:61
`define CMD_INC         60:45
`define CMD_QUOTA       44:32
`define CMD_REQ_WINDOW  31:16
`define CMD_DATA_WINDOW 15:0
// cfg: {retx_timeout_sweeps[5:0], probe_interval[15:0], max_retry[3:0]}
`define CFG_TIMEOUT     25:20
`define CFG_PROBE       19:4
`define CFG_RETRY       3:0

// ============================================================================
// Event counter strobes (ev_counts bit positions)
// ============================================================================
`define EV_ACCEPTED       0
`define EV_DROP_CLOSED    1
`define EV_DROP_QUOTA     2
`define EV_DROP_NOSLOT    3
`define EV_DROP_PARITY    4
`define EV_RELEASE        5
`define EV_RETRANSMIT     6
`define EV_CTRL_PARITY    7
`define EV_CTRL_STALE     8
`define EV_CTRL_IGNORED   9
`define EV_DONE_UNEXPECT  10
`define EV_OPEN           11
`define EV_CLOSE          12
`define EV_RETRY_LIMIT    13
`define EV_CREDIT_STALE   14
`define EV_CMD_REJECT     15

// ============================================================================
// Tracker entry, one 64-bit word
// ============================================================================
`define E_STATE      63:61
`define E_CONN       60:53
`define E_CLASS      52
`define E_SEQ        51:36
`define E_NEXT       35:24
`define E_ORDER      23:8
`define E_STAMP      7:3
`define E_RETRY      2:0

`define S_FREE       3'd0
`define S_WAITING    3'd1
`define S_ADMITTED   3'd2
`define S_BUSY       3'd3
`define S_SENT       3'd4
`define S_ACKED_BUSY 3'd5

// ============================================================================
// Connection table, four 64-bit words at {conn, word}
// ============================================================================
`define W_REQUEST    2'd0
`define W_CONNECTION 2'd1
`define W_DATA       2'd2
`define W_RELEASE    2'd3

// list word, one per class
`define L_SEQ        63:48
`define L_OUT        47:36
`define L_HEAD       35:24
`define L_TAIL       23:12
`define L_WINDOW     11:0

// connection word
`define C_STATE      63:62
`define C_ORDERED    61
`define C_QUOTA      59:48
`define C_INC        47:32
`define C_ORDER      31:16
`define C_LIMIT      15:0

// release word
`define R_REL0       63:52
`define R_REL1       51:40
`define R_RLS0       39:28
`define R_RLS1       27:16
`define R_EPOCH      15:14
`define R_LINGER     11:0

`define CONN_CLOSED  2'd0
`define CONN_OPENING 2'd1
`define CONN_OPEN    2'd2

// ============================================================================
// Copy interface
// ============================================================================
// release queue word {slot, conn, class, seq, retransmit}
`define RELEASE_WIDTH 38
// continuation word {kind[1:0], conn, class, value}
`define CONT_WIDTH    27
`define CONT_ACK      2'd0
`define CONT_CLOSE    2'd1
`define CONT_RELEASE  2'd2
// pushes {release valid, release word, continuation valid, continuation word}
`define PUSH_WIDTH    67
// voted state of one copy, checked against the field list in admission_core
`define ENGINE_STATE_BITS 612

`endif
