// ============================================================================
// config_copy.v  One copy of the triplicated core configuration
// ============================================================================

module config_copy #(
    parameter COPY       = 0,
    parameter PORTS      = 4,
    parameter LINKS      = 8,
    parameter STATE_BITS = PORTS * 315 + 7 * LINKS + 2,
    parameter SELECTS    = PORTS + 14 + LINKS,

    // state bits with a synchronous reset of their own, all to zero
    parameter [STATE_BITS-1:0] RESET_KEPT = {STATE_BITS{1'b0}}
) (
    input  wire                   core_clk,
    input  wire                   core_rst,

    // this copy's end of the register crossing
    input  wire                   request_valid,
    input  wire [48:0]            request,
    input  wire                   prepare,
    input  wire                   issue,
    output reg                    seen,

    // port, field and link write selects, one cycle ahead of the write
    output reg  [SELECTS-1:0]     select,

    // shared next state
    input  wire [STATE_BITS-1:0]  next,
    input  wire [PORTS-1:0]       command,
    output reg  [STATE_BITS-1:0]  state,
    output reg  [PORTS-1:0]       cmd_valid
);

    `include "register_map.vh"

    localparam FIELD_SELECT = PORTS;
    localparam LINK_SELECT  = PORTS + 14;

    // ========================================================================
    // Write decode
    // ========================================================================
    wire        write    = request[48];
    wire [15:0] address  = {request[47:34], 2'b00};
    wire [1:0]  op       = request[1:0];
    wire [9:0]  offset   = address[9:0];
    wire        writing  = prepare && write;
    wire        port_hit = writing && (address[15:12] == 4'h1);
    wire        link_hit = writing && (address[15:8] == 8'h02)
                           && (address[3:0] == REG_LINK_DELAY[3:0]);
    wire [SELECTS-1:0] decode;

    // command select first, local MAC high last
    assign decode[FIELD_SELECT +: 14] = {14{writing}} & {
        (offset == REG_CONN_COMMAND[9:0]) && (op != 2'd0),
        offset == REG_CONN_WINDOWS[9:0],
        offset == REG_CONN_QUOTA[9:0],
        offset == REG_CONN_TARGET[9:0],
        offset == REG_FLUSH_CYCLES[9:0],
        offset == REG_PROBE_INTERVAL[9:0],
        offset == REG_RETRANSMIT[9:0],
        offset == REG_UDP_PORTS[9:0],
        offset == REG_REMOTE_IP[9:0],
        offset == REG_LOCAL_IP[9:0],
        offset == REG_REMOTE_MAC_LOW[9:0],
        offset == REG_REMOTE_MAC_HIGH[9:0],
        offset == REG_LOCAL_MAC_LOW[9:0],
        offset == REG_LOCAL_MAC_HIGH[9:0]
    };

    genvar p;
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : port_decode
            assign decode[p] = port_hit && (address[11:10] == p);
        end

        for (p = 0; p < LINKS; p = p + 1) begin : link_decode
            assign decode[LINK_SELECT + p] = link_hit && (address[7:4] == p);
        end
    endgenerate

    // ========================================================================
    // Registers
    // ========================================================================
    // Most state bits have no reset of their own. The shared voter gives
    // their reset values while the voted core reset is asserted, so the
    // copies take them on the first clock edge of a reset. The bits of
    // RESET_KEPT are cleared by this copy's reset at the same edge.
    genvar index;
    generate
        for (index = 0; index < STATE_BITS; index = index + 1) begin : state_bit
            if (RESET_KEPT[index]) begin : kept
                always @(posedge core_clk)
                    if (core_rst)
                        state[index] <= 1'b0;
                    else
                        state[index] <= next[index];
            end else begin : plain
                always @(posedge core_clk)
                    state[index] <= next[index];
            end
        end
    endgenerate

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            select    <= {SELECTS{1'b0}};
            cmd_valid <= {PORTS{1'b0}};
            seen      <= 1'b0;
        end else begin
            select    <= decode;
            cmd_valid <= command;

            if (issue)
                seen <= 1'b0;
            else if (request_valid)
                seen <= 1'b1;
        end

endmodule
