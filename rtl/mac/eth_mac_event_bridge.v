// ============================================================================
// eth_mac_event_bridge.v  Event strobes into the core domain
// ============================================================================

module eth_mac_event_bridge #(
    parameter             COUNT = 4,
    parameter [COUNT-1:0] RARE  = 0
) (
    input  wire             src_clk,
    input  wire             src_side_rst,
    input  wire [COUNT-1:0] src_event,

    input  wire             dst_clk,
    input  wire             dst_side_rst,
    output wire [COUNT-1:0] dst_event
);

    // Both sides are reset together by the link reset synchronizers, because
    // a toggle cleared on one side alone would arrive as a false event.

    // Pulses leave at most once every eight source cycles, which keeps them
    // at least three core cycles apart. Up to seven events wait per bit. A
    // rare event comes at most once in eight source cycles, so a single
    // pending flag loses none.
    reg [2:0] slot;

    always @(posedge src_clk or posedge src_side_rst)
        if (src_side_rst)
            slot <= 3'd0;
        else
            slot <= slot + 3'd1;

    genvar event_index;
    generate
        for (event_index = 0; event_index < COUNT; event_index = event_index + 1) begin : lane
            wire send;

            if (RARE[event_index]) begin : flag
                reg pending;

                assign send = (slot == 3'd0) && pending;

                always @(posedge src_clk or posedge src_side_rst)
                    if (src_side_rst)
                        pending <= 1'b0;
                    else
                        pending <= src_event[event_index] || (pending && !send);
            end else begin : counter
                reg [2:0] pending;

                assign send = (slot == 3'd0) && (pending != 3'd0);

                always @(posedge src_clk or posedge src_side_rst)
                    if (src_side_rst)
                        pending <= 3'd0;
                    else if (src_event[event_index] && !send) begin
                        if (pending != 3'd7)
                            pending <= pending + 3'd1;
                    end else if (!src_event[event_index] && send)
                        pending <= pending - 3'd1;
            end

            sync_pulse crossing (
                .src_clk   (src_clk),
                .src_rst   (src_side_rst),
                .src_pulse (send),
                .dst_clk   (dst_clk),
                .dst_rst   (dst_side_rst),
                .dst_pulse (dst_event[event_index])
            );
        end
    endgenerate

endmodule
