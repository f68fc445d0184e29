// ============================================================================
// watchdog.v  Triplicated watchdog on the internal oscillator
// ============================================================================

module watchdog #(
    parameter UNIT_CYCLES     = 1024,
    parameter DEFAULT_TIMEOUT = 2400
) (
    input  wire        wdog_clk,

    // requests, reg domain
    input  wire        reg_clk,
    input  wire        reg_rst,
    input  wire        kick,
    input  wire        timeout_write,
    input  wire [15:0] timeout,
    output wire        expired_reg,

    output wire        reload_n
);

    localparam UNIT_BITS = $clog2(UNIT_CYCLES);

    // ========================================================================
    // Request hold, reg domain
    // ========================================================================
    reg  [2:0]  pending;
    reg  [17:0] request;
    wire [2:0]  src_ready;

    always @(posedge reg_clk or posedge reg_rst)
        if (reg_rst) begin
            pending <= 3'b000;
            request <= 18'd0;
        end else if (kick || timeout_write) begin
            pending <= 3'b111;
            request <= {kick, timeout_write, timeout};
        end else
            pending <= pending & ~src_ready;

    // ========================================================================
    // Copies
    // ========================================================================
    wire [2:0]  expired;
    wire [3*(UNIT_BITS+16)-1:0] count_state;
    wire [47:0] timeout_state;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire        por;
            wire        request_valid;
            wire [17:0] request_data;

            (* keep_hierarchy *)
            power_on_reset reset (
                .clk (wdog_clk),
                .rst (por)
            );

            (* keep_hierarchy *)
            sync_bus #(.WIDTH(18)) crossing (
                .src_clk   (reg_clk),
                .src_rst   (reg_rst),
                .src_valid (pending[c]),
                .src_data  (request),
                .src_ready (src_ready[c]),
                .dst_clk   (wdog_clk),
                .dst_rst   (por),
                .dst_valid (request_valid),
                .dst_data  (request_data)
            );

            wire [UNIT_BITS+15:0] count_voted;
            wire [15:0]           timeout_voted;
            wire                  expired_voted;

            (* keep_hierarchy *)
            vote3 #(.WIDTH(UNIT_BITS + 33)) voter (
                .a ({expired[0], timeout_state[15:0],  count_state[0 +: UNIT_BITS+16]}),
                .b ({expired[1], timeout_state[31:16], count_state[UNIT_BITS+16 +: UNIT_BITS+16]}),
                .c ({expired[2], timeout_state[47:32], count_state[2*(UNIT_BITS+16) +: UNIT_BITS+16]}),
                .y ({expired_voted, timeout_voted, count_voted})
            );

            reg [UNIT_BITS+15:0] count;
            reg [15:0]           limit;
            reg                  fired;

            assign count_state[c*(UNIT_BITS+16) +: UNIT_BITS+16] = count;
            assign timeout_state[16*c +: 16] = limit;
            assign expired[c] = fired;

            // Only the power-on reset clears a copy, so a core PLL that never
            // locks leaves the count running and the reload still comes.
            always @(posedge wdog_clk or posedge por)
                if (por) begin
                    count <= {(UNIT_BITS+16){1'b0}};
                    limit <= DEFAULT_TIMEOUT;
                    fired <= 1'b0;
                end else begin
                    limit <= (request_valid && request_data[16]) ? request_data[15:0] : timeout_voted;
                    fired <= expired_voted || (count_voted[UNIT_BITS +: 16] >= timeout_voted);
                    if (request_valid && request_data[17])
                        count <= {(UNIT_BITS+16){1'b0}};
                    else if (count_voted[UNIT_BITS +: 16] >= timeout_voted)
                        count <= count_voted;
                    else
                        count <= count_voted + 1'b1;
                end
        end
    endgenerate

    wire expired_any = (expired[0] & expired[1]) | (expired[0] & expired[2]) | (expired[1] & expired[2]);

    assign reload_n = !expired_any;

    sync_bit expired_sync (
        .clk (reg_clk),
        .rst (reg_rst),
        .d   (expired_any),
        .q   (expired_reg)
    );

endmodule
