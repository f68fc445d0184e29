// ============================================================================
// config_next.v  Next state of the core configuration
// ============================================================================

module config_next #(
    parameter PORTS      = 4,
    parameter LINKS      = 8,
    parameter STATE_BITS = PORTS * 317 + 7 * LINKS + 2
) (
    input  wire [STATE_BITS-1:0]  voted,
    input  wire [48:0]            request,
    input  wire                   request_seen,
    input  wire [PORTS-1:0]       cmd_done,
    input  wire [2*PORTS-1:0]     cmd_result,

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
    localparam F_OP          = 315;
    localparam PORT_BITS     = 317;
    localparam LINK_BASE     = PORTS * PORT_BITS;
    localparam STAGE_BASE    = LINK_BASE + 7 * LINKS;

    // ========================================================================
    // Request alignment
    // ========================================================================
    // The three synchronizer chains can resolve one cycle apart. A count
    // starts once two copies have seen the request, and the write is made two
    // cycles later, when every chain holds the complete data.
    wire [1:0] stage = voted[STAGE_BASE +: 2];

    assign issue = (stage == 2'd3);

    assign next[STAGE_BASE +: 2] = (stage != 2'd0) ? stage + 2'd1 :
                                   request_seen ? 2'd1 : 2'd0;

    // ========================================================================
    // Register writes
    // ========================================================================
    wire        write    = request[48];
    wire [15:0] address  = {request[47:34], 2'b00};
    wire [31:0] wdata    = request[31:0];
    wire [9:0]  offset   = address[9:0];
    wire        port_hit = issue && write && (address[15:12] == 4'h1);
    wire        link_hit = issue && write && (address[15:8] == 8'h02)
                           && (address[3:0] == REG_LINK_DELAY[3:0]);

    genvar p;
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : port
            localparam B = p * PORT_BITS;

            wire hit = port_hit && (address[11:10] == p);

            wire local_mac_high  = hit && (offset == REG_LOCAL_MAC_HIGH[9:0]);
            wire local_mac_low   = hit && (offset == REG_LOCAL_MAC_LOW[9:0]);
            wire remote_mac_high = hit && (offset == REG_REMOTE_MAC_HIGH[9:0]);
            wire remote_mac_low  = hit && (offset == REG_REMOTE_MAC_LOW[9:0]);
            wire local_ip        = hit && (offset == REG_LOCAL_IP[9:0]);
            wire remote_ip       = hit && (offset == REG_REMOTE_IP[9:0]);
            wire udp_ports       = hit && (offset == REG_UDP_PORTS[9:0]);
            wire retransmit      = hit && (offset == REG_RETRANSMIT[9:0]);
            wire probe           = hit && (offset == REG_PROBE_INTERVAL[9:0]);
            wire flush           = hit && (offset == REG_FLUSH_CYCLES[9:0]);
            wire target          = hit && (offset == REG_CONN_TARGET[9:0]);
            wire quota           = hit && (offset == REG_CONN_QUOTA[9:0]);
            wire windows         = hit && (offset == REG_CONN_WINDOWS[9:0]);

            // a command while one is pending is dropped
            wire start = hit && (offset == REG_CONN_COMMAND[9:0])
                         && !voted[B + F_PENDING] && (wdata[1:0] != 2'd0);

            assign command[p] = start;

            assign next[B + F_LOCAL_MAC + 32 +: 16]  = local_mac_high  ? wdata[15:0]  : voted[B + F_LOCAL_MAC + 32 +: 16];
            assign next[B + F_LOCAL_MAC +: 32]       = local_mac_low   ? wdata        : voted[B + F_LOCAL_MAC +: 32];
            assign next[B + F_REMOTE_MAC + 32 +: 16] = remote_mac_high ? wdata[15:0]  : voted[B + F_REMOTE_MAC + 32 +: 16];
            assign next[B + F_REMOTE_MAC +: 32]      = remote_mac_low  ? wdata        : voted[B + F_REMOTE_MAC +: 32];
            assign next[B + F_LOCAL_IP +: 32]        = local_ip        ? wdata        : voted[B + F_LOCAL_IP +: 32];
            assign next[B + F_REMOTE_IP +: 32]       = remote_ip       ? wdata        : voted[B + F_REMOTE_IP +: 32];
            assign next[B + F_LOCAL_UDP +: 16]       = udp_ports       ? wdata[15:0]  : voted[B + F_LOCAL_UDP +: 16];
            assign next[B + F_REMOTE_UDP +: 16]      = udp_ports       ? wdata[31:16] : voted[B + F_REMOTE_UDP +: 16];
            assign next[B + F_RETX +: 6]             = retransmit      ? wdata[5:0]   : voted[B + F_RETX +: 6];
            assign next[B + F_MAX_RETRY +: 4]        = retransmit      ? wdata[19:16] : voted[B + F_MAX_RETRY +: 4];
            assign next[B + F_PROBE +: 16]           = probe           ? wdata[15:0]  : voted[B + F_PROBE +: 16];
            assign next[B + F_FLUSH +: 16]           = flush           ? wdata[15:0]  : voted[B + F_FLUSH +: 16];
            assign next[B + F_CONN +: 8]             = target          ? wdata[7:0]   : voted[B + F_CONN +: 8];
            assign next[B + F_ORDERED]               = target          ? wdata[8]     : voted[B + F_ORDERED];
            assign next[B + F_INCARNATION +: 16]     = target          ? wdata[31:16] : voted[B + F_INCARNATION +: 16];
            assign next[B + F_QUOTA +: 13]           = quota           ? wdata[12:0]  : voted[B + F_QUOTA +: 13];
            assign next[B + F_REQ_WINDOW +: 16]      = windows         ? wdata[15:0]  : voted[B + F_REQ_WINDOW +: 16];
            assign next[B + F_DATA_WINDOW +: 16]     = windows         ? wdata[31:16] : voted[B + F_DATA_WINDOW +: 16];
            assign next[B + F_OP +: 2]               = start           ? wdata[1:0]   : voted[B + F_OP +: 2];
            assign next[B + F_PENDING]               = start || (voted[B + F_PENDING] && !cmd_done[p]);
            assign next[B + F_RESULT +: 2]           = cmd_done[p] ? cmd_result[2*p +: 2] : voted[B + F_RESULT +: 2];
            assign next[B + F_COMPLETED +: 8]        = voted[B + F_COMPLETED +: 8] + cmd_done[p];
        end

        for (p = 0; p < LINKS; p = p + 1) begin : link
            wire hit = link_hit && (address[7:4] == p);

            assign next[LINK_BASE + 7*p +: 7] = hit ? wdata[6:0] : voted[LINK_BASE + 7*p +: 7];
        end
    endgenerate

endmodule
