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
// Pass kinds
// ============================================================================
`define K_NONE     4'd0
`define K_NEW      4'd1
`define K_LINK     4'd2
`define K_CTRL     4'd3
`define K_FREE     4'd4
`define K_RELEASE  4'd5
`define K_DONE     4'd6
`define K_FINISH   4'd7
`define K_COMMAND  4'd8
`define K_CLOSE    4'd9
`define K_ALLOC    4'd10
`define K_SCRUB    4'd11
`define K_SWEEP    4'd12
`define K_TIMEOUT  4'd13
`define K_REBUILD  4'd14
`define K_RDERR    4'd15

// ============================================================================
// Pass record
// ============================================================================
// kind, conn, class, slot, value, aux, ctrl type, parity or slot flag
`define PASS_WIDTH   60
`define P_KIND       3:0
`define P_CONN       11:4
`define P_CLASS      12
`define P_SLOT       24:13
`define P_VALUE      40:25
`define P_AUX        56:41
`define P_TYPE       58:57
`define P_FLAG       59
`define P_HAS_SLOT   25

// ============================================================================
// Tracker entry, one 64-bit word
// ============================================================================
`define E_STATE      2:0
`define E_CONN       10:3
`define E_CLASS      11
`define E_SEQ        27:12
`define E_NEXT       39:28
`define E_NEXT_ORDER 52:40
`define E_HAS_NEXT   53
`define E_STAMP      59:54
`define E_RETRY      63:60

`define S_FREE       3'd0
`define S_WAITING    3'd1
`define S_BUSY       3'd2
`define S_SENT       3'd3
`define S_ACKED_BUSY 3'd4

// ============================================================================
// Connection record, five 64-bit words
// ============================================================================
`define C_STATE      1:0
`define C_ORDERED    2
`define C_INC        18:3
`define C_NEXT_ORDER 34:19
`define C_QUOTA      47:35
`define C_HELD       60:48
`define C_LIMIT      76:61
// per class, base 77 + 120 * class
`define L_WINDOW     12:0
`define L_NEXT_SEQ   28:13
`define L_ACKED      44:29
`define L_LENGTH     57:45
`define L_RELEASED   70:58
`define L_HEAD       82:71
`define L_REL        94:83
`define L_TAIL       106:95
`define L_REL_ORDER  119:107
`define C_EPOCH      318:317
`define LIST_BASE    77
`define LIST_WIDTH   120
`define RECORD_WIDTH 320

`define CONN_CLOSED  2'd0
`define CONN_OPENING 2'd1
`define CONN_OPEN    2'd2

`endif
