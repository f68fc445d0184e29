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

    // The toggle and the synchronizer chain have no reset, so a reset of one
    // side alone neither makes a false pulse nor loses one after it ends.
    reg src_toggle = 1'b0;

    always @(posedge src_clk)
        if (src_pulse && !src_rst)
            src_toggle <= !src_toggle;

    (* async_reg = "true" *) reg [1:0] chain = 2'b00;

    always @(posedge dst_clk)
        chain <= {chain[0], src_toggle};

    // after a destination reset the first cycle only takes the reference
    reg last;
    reg settled;

    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            last    <= 1'b0;
            settled <= 1'b0;
        end else begin
            last    <= chain[1];
            settled <= 1'b1;
        end

    assign dst_pulse = settled && (chain[1] != last);

endmodule
