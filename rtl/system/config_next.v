// ============================================================================
// config_next.v  Next state of the core configuration
// ============================================================================

module config_next #(
    parameter PORTS      = 4,
    parameter LINKS      = 8,
    parameter STATE_BITS = PORTS * 315 + 7 * LINKS + 2
) (
    input  wire [STATE_BITS-1:0]  voted,
    input  wire [48:0]            request,
    input  wire                   request_seen,
    input  wire [31:0]            current,
    input  wire [PORTS-1:0]       cmd_done,
    input  wire [2*PORTS-1:0]     cmd_result,

    output wire                   prepare,
    output wire                   issue,
    output wire [STATE_BITS-1:0]  next,
    output wire [5*PORTS-1:0]     enable,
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

    // ========================================================================
    // Request alignment
    // ========================================================================
    // The three synchronizer chains can resolve one cycle apart. A count
    // starts once two copies have seen the request, and the write is made two
    // cycles later, when every chain holds the complete data. The register at
    // the request address is sampled in the cycle before.
    wire [1:0] stage = voted[STAGE_BASE +: 2];

    assign prepare = (stage == 2'd2);
    assign issue   = (stage == 2'd3);

    assign next[STAGE_BASE +: 2]   = (stage != 2'd0) ? stage + 2'd1 :
                                     request_seen ? 2'd1 : 2'd0;

    // ========================================================================
    // Register writes
    // ========================================================================
    wire        write    = request[48];
    wire [15:0] address  = {request[47:34], 2'b00};
    wire [31:0] wdata    = request[31:0];
    wire [9:0]  offset   = address[9:0];
    wire        writing  = issue && write;
    wire        port_hit = writing && (address[15:12] == 4'h1);
    wire        link_hit = writing && (address[15:8] == 8'h02)
                           && (address[3:0] == REG_LINK_DELAY[3:0]);

    // The fields that only the engine copies read are written by inverting
    // the bits that change, with only the written register enabled, so that
    // the vote and the write of a bit share one LUT. The value before the
    // write comes from the copies' own samples of the register. The fields
    // voted out to other units keep a plain write multiplexer, because the
    // inversion shows for one cycle on every register at the same bit
    // positions.
    wire [31:0] toggle = writing ? wdata ^ current : 32'd0;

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
            wire flush           = hit && (offset == REG_FLUSH_CYCLES[9:0]);
            wire retransmit      = hit && (offset == REG_RETRANSMIT[9:0]);
            wire probe           = hit && (offset == REG_PROBE_INTERVAL[9:0]);
            wire target          = hit && (offset == REG_CONN_TARGET[9:0]);
            wire quota           = hit && (offset == REG_CONN_QUOTA[9:0]);
            wire windows         = hit && (offset == REG_CONN_WINDOWS[9:0]);

            // a command while one is pending is dropped
            wire start = hit && (offset == REG_CONN_COMMAND[9:0])
                         && !voted[B + F_PENDING] && (wdata[1:0] != 2'd0);

            assign command[p] = start;

            // voted outputs
            assign next[B + F_LOCAL_MAC + 32 +: 16]  = local_mac_high  ? wdata[15:0]  : voted[B + F_LOCAL_MAC + 32 +: 16];
            assign next[B + F_LOCAL_MAC +: 32]       = local_mac_low   ? wdata        : voted[B + F_LOCAL_MAC +: 32];
            assign next[B + F_REMOTE_MAC + 32 +: 16] = remote_mac_high ? wdata[15:0]  : voted[B + F_REMOTE_MAC + 32 +: 16];
            assign next[B + F_REMOTE_MAC +: 32]      = remote_mac_low  ? wdata        : voted[B + F_REMOTE_MAC +: 32];
            assign next[B + F_LOCAL_IP +: 32]        = local_ip        ? wdata        : voted[B + F_LOCAL_IP +: 32];
            assign next[B + F_REMOTE_IP +: 32]       = remote_ip       ? wdata        : voted[B + F_REMOTE_IP +: 32];
            assign next[B + F_LOCAL_UDP +: 16]       = udp_ports       ? wdata[15:0]  : voted[B + F_LOCAL_UDP +: 16];
            assign next[B + F_REMOTE_UDP +: 16]      = udp_ports       ? wdata[31:16] : voted[B + F_REMOTE_UDP +: 16];
            assign next[B + F_FLUSH +: 16]           = flush           ? wdata[15:0]  : voted[B + F_FLUSH +: 16];


            // engine fields
            assign next[B + F_RETX +: 6]             = voted[B + F_RETX +: 6]          ^ toggle[5:0];
            assign next[B + F_MAX_RETRY +: 4]        = voted[B + F_MAX_RETRY +: 4]     ^ toggle[19:16];
            assign next[B + F_PROBE +: 16]           = voted[B + F_PROBE +: 16]        ^ toggle[15:0];
            assign next[B + F_CONN +: 8]             = voted[B + F_CONN +: 8]          ^ toggle[7:0];
            assign next[B + F_ORDERED]               = voted[B + F_ORDERED]            ^ toggle[8];
            assign next[B + F_INCARNATION +: 16]     = voted[B + F_INCARNATION +: 16]  ^ toggle[31:16];
            assign next[B + F_QUOTA +: 13]           = voted[B + F_QUOTA +: 13]        ^ toggle[12:0];
            assign next[B + F_REQ_WINDOW +: 16]      = voted[B + F_REQ_WINDOW +: 16]   ^ toggle[15:0];
            assign next[B + F_DATA_WINDOW +: 16]     = voted[B + F_DATA_WINDOW +: 16]  ^ toggle[31:16];

            assign enable[5*p +: 5] = {!writing || windows, !writing || quota, !writing || target,
                                       !writing || probe, !writing || retransmit};

            // command status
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
