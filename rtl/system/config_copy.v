// ============================================================================
// config_copy.v  One copy of the triplicated core configuration
// ============================================================================

// The next state is computed once from the voted copies, so a copy holds only
// its flip-flops and its own request flag.
module config_copy #(
    parameter COPY       = 0,
    parameter PORTS      = 4,
    parameter LINKS      = 8,
    parameter STATE_BITS = PORTS * 317 + 7 * LINKS + 2
) (
    input  wire                   core_clk,
    input  wire                   core_rst,

    // this copy's end of the register crossing
    input  wire                   request_valid,
    input  wire                   issue,
    output reg                    seen,

    // shared next state
    input  wire [STATE_BITS-1:0]  next,
    input  wire [PORTS-1:0]       command,
    output reg  [STATE_BITS-1:0]  state,
    output reg  [PORTS-1:0]       cmd_valid
);

    `include "register_map.vh"

    localparam PORT_BITS = 317;
    localparam F_RETX    = 192;
    localparam F_FLUSH   = 218;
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
    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            state     <= reset_state;
            cmd_valid <= {PORTS{1'b0}};
            seen      <= 1'b0;
        end else begin
            state     <= next;
            cmd_valid <= command;
            if (issue)
                seen <= 1'b0;
            else if (request_valid)
                seen <= 1'b1;
        end

endmodule
