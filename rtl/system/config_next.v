// ============================================================================
// config_next.v  Next state of the core configuration
// ============================================================================

module config_next #(
    parameter PORTS      = 4,
    parameter LINKS      = 8,
    parameter STATE_BITS = PORTS * 315 + 7 * LINKS + 2,
    parameter SELECTS    = PORTS + 14 + LINKS
) (
    input  wire [STATE_BITS-1:0]  voted,
    input  wire [48:0]            request,
    input  wire                   request_seen,
    input  wire [SELECTS-1:0]     written,
    input  wire [PORTS-1:0]       cmd_done,
    input  wire [2*PORTS-1:0]     cmd_result,

    output wire                   prepare,
    output wire                   issue,
    output wire [STATE_BITS-1:0]  next,
    output wire [PORTS-1:0]       command
);

    `include "register_map.vh"

    // ========================================================================
    // State layout
    // ========================================================================
    localparam F_LOCAL_MAC   = 0;
    localparam F_REMOTE_MAC  = 48;
    localparam F_LOCAL_IP    = 96;
    localparam F_REMOTE_IP   = 128;
    localparam F_LOCAL_UDP   = 160;
    localparam F_REMOTE_UDP  = 176;
    localparam F_RETX        = 192;
    localparam F_MAX_RETRY   = 198;
    localparam F_PROBE       = 202;
    localparam F_FLUSH       = 218;
    localparam F_CONN        = 234;
    localparam F_ORDERED     = 242;
    localparam F_INCARNATION = 243;
    localparam F_QUOTA       = 259;
    localparam F_REQ_WINDOW  = 272;
    localparam F_DATA_WINDOW = 288;
    localparam F_PENDING     = 304;
    localparam F_RESULT      = 305;
    localparam F_COMPLETED   = 307;
    localparam PORT_BITS     = 315;
    localparam LINK_BASE     = PORTS * PORT_BITS;
    localparam STAGE_BASE    = LINK_BASE + 7 * LINKS;

    // write selects, decoded in the copies
    // A port field is written when its port select and its field select are
    // both voted high. The AND folds into the data multiplexer of every bit,
    // so the copies hold one select per port and one per field.
    localparam S_LOCAL_MAC_HIGH  = 0;
    localparam S_LOCAL_MAC_LOW   = 1;
    localparam S_REMOTE_MAC_HIGH = 2;
    localparam S_REMOTE_MAC_LOW  = 3;
    localparam S_LOCAL_IP        = 4;
    localparam S_REMOTE_IP       = 5;
    localparam S_UDP_PORTS       = 6;
    localparam S_RETRANSMIT      = 7;
    localparam S_PROBE           = 8;
    localparam S_FLUSH           = 9;
    localparam S_TARGET          = 10;
    localparam S_QUOTA           = 11;
    localparam S_WINDOWS         = 12;
    localparam S_COMMAND         = 13;
    localparam FIELD_SELECT      = PORTS;
    localparam LINK_SELECT       = PORTS + 14;

    // ========================================================================
    // Request alignment
    // ========================================================================
    // The three synchronizer chains can resolve one cycle apart. A count
    // starts once two copies have seen the request. Two cycles later every
    // chain holds the complete data, and each copy decodes the address from
    // its own chain and samples the register there. The write is made in the
    // cycle after.
    wire [1:0] stage = voted[STAGE_BASE +: 2];

    assign prepare = (stage == 2'd2);
    assign issue   = (stage == 2'd3);

    assign next[STAGE_BASE +: 2] = (stage != 2'd0) ? stage + 2'd1 :
                                   request_seen ? 2'd1 : 2'd0;

    // ========================================================================
    // Register writes
    // ========================================================================
    wire [31:0] wdata = request[31:0];

    genvar p;
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : port
            localparam B = p * PORT_BITS;

            wire [13:0] select = {14{written[p]}} & written[FIELD_SELECT +: 14];

            // a command while one is pending is dropped
            wire start = select[S_COMMAND] && !voted[B + F_PENDING];

            assign command[p] = start;

            // voted outputs
            assign next[B + F_LOCAL_MAC + 32 +: 16]  = select[S_LOCAL_MAC_HIGH]  ? wdata[15:0]  : voted[B + F_LOCAL_MAC + 32 +: 16];
            assign next[B + F_LOCAL_MAC +: 32]       = select[S_LOCAL_MAC_LOW]   ? wdata        : voted[B + F_LOCAL_MAC +: 32];
            assign next[B + F_REMOTE_MAC + 32 +: 16] = select[S_REMOTE_MAC_HIGH] ? wdata[15:0]  : voted[B + F_REMOTE_MAC + 32 +: 16];
            assign next[B + F_REMOTE_MAC +: 32]      = select[S_REMOTE_MAC_LOW]  ? wdata        : voted[B + F_REMOTE_MAC +: 32];
            assign next[B + F_LOCAL_IP +: 32]        = select[S_LOCAL_IP]        ? wdata        : voted[B + F_LOCAL_IP +: 32];
            assign next[B + F_REMOTE_IP +: 32]       = select[S_REMOTE_IP]       ? wdata        : voted[B + F_REMOTE_IP +: 32];
            assign next[B + F_LOCAL_UDP +: 16]       = select[S_UDP_PORTS]       ? wdata[15:0]  : voted[B + F_LOCAL_UDP +: 16];
            assign next[B + F_REMOTE_UDP +: 16]      = select[S_UDP_PORTS]       ? wdata[31:16] : voted[B + F_REMOTE_UDP +: 16];
            assign next[B + F_FLUSH +: 16]           = select[S_FLUSH]           ? wdata[15:0]  : voted[B + F_FLUSH +: 16];

            // engine fields
            assign next[B + F_RETX +: 6]             = select[S_RETRANSMIT]      ? wdata[5:0]   : voted[B + F_RETX +: 6];
            assign next[B + F_MAX_RETRY +: 4]        = select[S_RETRANSMIT]      ? wdata[19:16] : voted[B + F_MAX_RETRY +: 4];
            assign next[B + F_PROBE +: 16]           = select[S_PROBE]           ? wdata[15:0]  : voted[B + F_PROBE +: 16];
            assign next[B + F_CONN +: 8]             = select[S_TARGET]          ? wdata[7:0]   : voted[B + F_CONN +: 8];
            assign next[B + F_ORDERED]               = select[S_TARGET]          ? wdata[8]     : voted[B + F_ORDERED];
            assign next[B + F_INCARNATION +: 16]     = select[S_TARGET]          ? wdata[31:16] : voted[B + F_INCARNATION +: 16];
            assign next[B + F_QUOTA +: 13]           = select[S_QUOTA]           ? wdata[12:0]  : voted[B + F_QUOTA +: 13];
            assign next[B + F_REQ_WINDOW +: 16]      = select[S_WINDOWS]         ? wdata[15:0]  : voted[B + F_REQ_WINDOW +: 16];
            assign next[B + F_DATA_WINDOW +: 16]     = select[S_WINDOWS]         ? wdata[31:16] : voted[B + F_DATA_WINDOW +: 16];

            // command status
            assign next[B + F_PENDING]               = start || (voted[B + F_PENDING] && !cmd_done[p]);
            assign next[B + F_RESULT +: 2]           = cmd_done[p] ? cmd_result[2*p +: 2] : voted[B + F_RESULT +: 2];
            assign next[B + F_COMPLETED +: 8]        = voted[B + F_COMPLETED +: 8] + cmd_done[p];
        end

        for (p = 0; p < LINKS; p = p + 1) begin : link
            assign next[LINK_BASE + 7*p +: 7] = written[LINK_SELECT + p] ? wdata[6:0] : voted[LINK_BASE + 7*p +: 7];
        end
    endgenerate

endmodule
