// ============================================================================
// config_copy.v  One copy of the triplicated core configuration
// ============================================================================

module config_copy #(
    parameter COPY       = 0,
    parameter PORTS      = 4,
    parameter LINKS      = 8,
    parameter STATE_BITS = PORTS * 315 + 7 * LINKS + 2
) (
    input  wire                   core_clk,
    input  wire                   core_rst,

    // this copy's end of the register crossing
    input  wire                   request_valid,
    input  wire                   issue,
    output reg                    seen,

    // register at the request address, sampled before a write
    input  wire                   prepare,
    input  wire [31:0]            value,
    output reg  [31:0]            current,

    // shared next state
    input  wire [STATE_BITS-1:0]  next,
    input  wire [5*PORTS-1:0]     enable,
    input  wire [PORTS-1:0]       command,
    output reg  [STATE_BITS-1:0]  state,
    output reg  [PORTS-1:0]       cmd_valid
);

    `include "register_map.vh"

    localparam PORT_BITS = 315;
    localparam F_RETX    = 192;
    localparam F_PROBE   = 202;
    localparam F_FLUSH   = 218;
    localparam F_CONN    = 234;
    localparam F_QUOTA   = 259;
    localparam F_WINDOWS = 272;
    localparam LINK_BASE = PORTS * PORT_BITS;

    // ========================================================================
    // Reset values
    // ========================================================================
    wire [STATE_BITS-1:0] reset_state;

    genvar p;
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : port
            assign reset_state[p*PORT_BITS +: PORT_BITS] = {
                {(PORT_BITS - F_FLUSH - 16){1'b0}},
                DEFAULT_FLUSH,
                DEFAULT_PROBE,
                DEFAULT_MAX_RETRY,
                DEFAULT_RETX_SWEEPS,
                {F_RETX{1'b0}}
            };
        end
    endgenerate

    assign reset_state[LINK_BASE +: STATE_BITS - LINK_BASE] = {(STATE_BITS - LINK_BASE){1'b0}};

    // ========================================================================
    // Registers
    // ========================================================================
    integer index;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            state     <= reset_state;
            cmd_valid <= {PORTS{1'b0}};
            seen      <= 1'b0;
            current   <= 32'd0;
        end else begin
            if (prepare)
                current <= value;

            // engine registers hold while another register is written
            state <= next;
            for (index = 0; index < PORTS; index = index + 1) begin
                if (!enable[5*index])
                    state[index*PORT_BITS + F_RETX +: 10]    <= state[index*PORT_BITS + F_RETX +: 10];
                if (!enable[5*index + 1])
                    state[index*PORT_BITS + F_PROBE +: 16]   <= state[index*PORT_BITS + F_PROBE +: 16];
                if (!enable[5*index + 2])
                    state[index*PORT_BITS + F_CONN +: 25]    <= state[index*PORT_BITS + F_CONN +: 25];
                if (!enable[5*index + 3])
                    state[index*PORT_BITS + F_QUOTA +: 13]   <= state[index*PORT_BITS + F_QUOTA +: 13];
                if (!enable[5*index + 4])
                    state[index*PORT_BITS + F_WINDOWS +: 32] <= state[index*PORT_BITS + F_WINDOWS +: 32];
            end

            cmd_valid <= command;

            if (issue)
                seen <= 1'b0;
            else if (request_valid)
                seen <= 1'b1;
        end

endmodule
