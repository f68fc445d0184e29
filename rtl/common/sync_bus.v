// ============================================================================
// sync_bus.v  Toggle-handshake bus crossing with held data
// ============================================================================

module sync_bus #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_ready,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data
);

    reg             request;
    reg             acknowledge;
    reg [WIDTH-1:0] held;
    wire            request_sync;
    wire            acknowledge_sync;

    // A reset on either side clears both toggles, so no stale request survives it.
    wire src_side_rst;
    wire dst_side_rst;

    reset_sync src_reset (
        .clk     (src_clk),
        .arst_in (src_rst | dst_rst),
        .rst     (src_side_rst)
    );

    reset_sync dst_reset (
        .clk     (dst_clk),
        .arst_in (src_rst | dst_rst),
        .rst     (dst_side_rst)
    );

    // source side
    sync_bit sync_acknowledge (
        .clk (src_clk),
        .rst (src_side_rst),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    assign src_ready = !src_side_rst && (request == acknowledge_sync);

    always @(posedge src_clk or posedge src_side_rst)
        if (src_side_rst) begin
            request <= 1'b0;
            held    <= {WIDTH{1'b0}};
        end else if (src_valid && src_ready) begin
            request <= !request;
            held    <= src_data;
        end

    // destination side
    sync_bit sync_request (
        .clk (dst_clk),
        .rst (dst_side_rst),
        .d   (request),
        .q   (request_sync)
    );

    // held is stable for the two-flop delay of request, so sampling it here is safe
    always @(posedge dst_clk or posedge dst_side_rst)
        if (dst_side_rst) begin
            acknowledge <= 1'b0;
            dst_valid   <= 1'b0;
            dst_data    <= {WIDTH{1'b0}};
        end else begin
            dst_valid <= 1'b0;
            if (request_sync != acknowledge) begin
                acknowledge <= request_sync;
                dst_valid   <= 1'b1;
                dst_data    <= held;
            end
        end

endmodule
