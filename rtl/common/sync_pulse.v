// ============================================================================
// sync_pulse.v  Toggle-based pulse synchronizer
// ============================================================================

module sync_pulse (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);

    // A reset on either side clears both toggles, so no false pulse follows it.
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

    reg src_toggle;

    always @(posedge src_clk or posedge src_side_rst)
        if (src_side_rst)
            src_toggle <= 1'b0;
        else if (src_pulse)
            src_toggle <= !src_toggle;

    wire dst_toggle;
    reg  dst_toggle_last;

    sync_bit sync (
        .clk (dst_clk),
        .rst (dst_side_rst),
        .d   (src_toggle),
        .q   (dst_toggle)
    );

    always @(posedge dst_clk or posedge dst_side_rst)
        if (dst_side_rst)
            dst_toggle_last <= 1'b0;
        else
            dst_toggle_last <= dst_toggle;

    assign dst_pulse = dst_toggle ^ dst_toggle_last;

endmodule
