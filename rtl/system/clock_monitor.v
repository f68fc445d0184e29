// ============================================================================
// clock_monitor.v  Clock presence check against the reg clock
// ============================================================================

module clock_monitor #(
    parameter CLOCKS          = 5,
    parameter WINDOW_CYCLES   = 100,
    parameter PRESENT_WINDOWS = 50
) (
    input  wire                reg_clk,
    input  wire [2:0]          reg_rst_tmr,
    input  wire [CLOCKS-1:0]   monitored_clk,

    output wire [3*CLOCKS-1:0] lost_tmr,
    output wire [CLOCKS-1:0]   lost,
    output wire [8*CLOCKS-1:0] edge_count
);

    wire reg_rst;

    vote3 reset_voter (
        .a (reg_rst_tmr[0]),
        .b (reg_rst_tmr[1]),
        .c (reg_rst_tmr[2]),
        .y (reg_rst)
    );

    // ========================================================================
    // Window timer
    // ========================================================================
    localparam COUNT_BITS = $clog2(WINDOW_CYCLES);

    reg  [COUNT_BITS-1:0] window_count;
    wire                  window_end = (window_count == WINDOW_CYCLES - 1);

    always @(posedge reg_clk or posedge reg_rst)
        if (reg_rst)
            window_count <= {COUNT_BITS{1'b0}};
        else
            window_count <= window_end ? {COUNT_BITS{1'b0}} : window_count + 1'b1;

    // ========================================================================
    // Per clock
    // ========================================================================
    // Present windows count in a six-bit linear feedback sequence, which
    // needs no carry. PRESENT_STATE is the count after PRESENT_WINDOWS - 1
    // windows.
    function [5:0] present_step;
        input [5:0] count;
        present_step = {count[4:0], !(count[5] ^ count[4])};
    endfunction

    function [5:0] present_after;
        input integer windows;
        integer window;
        begin
            present_after = 6'd0;
            for (window = 0; window < windows; window = window + 1)
                present_after = present_step(present_after);
        end
    endfunction

    localparam [5:0] PRESENT_STATE = present_after(PRESENT_WINDOWS - 1);

    genvar k;
    genvar c;
    generate
        for (k = 0; k < CLOCKS; k = k + 1) begin : clock
            // Divide by 16 in the monitored domain so the reg clock can sample it.
            wire      divider_rst;
            reg [3:0] divider;

            reset_sync divider_reset (
                .clk     (monitored_clk[k]),
                .arst_in (reg_rst),
                .rst     (divider_rst)
            );

            always @(posedge monitored_clk[k] or posedge divider_rst)
                if (divider_rst)
                    divider <= 4'd0;
                else
                    divider <= divider + 4'd1;

            // three copies of the detector, {seen, lost, missing, present[5:0]}
            wire [26:0] state;
            wire [2:0]  toggled;

            for (c = 0; c < 3; c = c + 1) begin : copy
                wire       sampled;
                reg        sampled_last;
                reg        seen;
                reg  [7:0] own;
                reg        present_done;
                wire [8:0] voted;

                (* keep_hierarchy *)
                vote3 #(.WIDTH(9)) voter (
                    .a (state[8:0]),
                    .b (state[17:9]),
                    .c (state[26:18]),
                    .y (voted)
                );

                (* keep_hierarchy *)
                sync_bit sync (
                    .clk (reg_clk),
                    .rst (reg_rst_tmr[c]),
                    .d   (divider[3]),
                    .q   (sampled)
                );

                assign toggled[c]        = sampled ^ sampled_last;
                assign state[9*c +: 9]   = {seen, own};
                assign lost_tmr[3*k + c] = own[7];

                // A clock is lost after two empty windows and back after
                // PRESENT_WINDOWS full ones in a row. The voted count changes
                // only at a window end, so its compare is registered one
                // cycle ahead of the next window end.
                always @(posedge reg_clk or posedge reg_rst_tmr[c])
                    if (reg_rst_tmr[c]) begin
                        sampled_last <= 1'b0;
                        seen         <= 1'b0;
                        own          <= 8'h80;
                        present_done <= 1'b0;
                    end else begin
                        sampled_last <= sampled;
                        present_done <= (voted[5:0] == PRESENT_STATE);
                        if (window_end) begin
                            seen <= 1'b0;
                            if (voted[8]) begin
                                own[6] <= 1'b0;
                                if (voted[7] && present_done) begin
                                    own[7]   <= 1'b0;
                                    own[5:0] <= 6'd0;
                                end else if (voted[7]) begin
                                    own[7]   <= 1'b1;
                                    own[5:0] <= present_step(voted[5:0]);
                                end else begin
                                    own[7]   <= 1'b0;
                                    own[5:0] <= 6'd0;
                                end
                            end else begin
                                own[5:0] <= 6'd0;
                                own[6]   <= 1'b1;
                                own[7]   <= voted[7] || voted[6];
                            end
                        end else begin
                            own  <= voted[7:0];
                            seen <= voted[8] || toggled[c];
                        end
                    end
            end

            assign lost[k] = (lost_tmr[3*k] & lost_tmr[3*k+1]) | (lost_tmr[3*k] & lost_tmr[3*k+2])
                             | (lost_tmr[3*k+1] & lost_tmr[3*k+2]);

            // divided edges per window, for the rate register
            // At most one edge is counted per reg cycle and none at the
            // window end, so the count never exceeds WINDOW_CYCLES - 1 and
            // needs no saturation.
            reg [COUNT_BITS-1:0] edges;
            reg [COUNT_BITS-1:0] rate;

            assign edge_count[8*k +: 8] = rate;

            always @(posedge reg_clk or posedge reg_rst)
                if (reg_rst) begin
                    edges <= {COUNT_BITS{1'b0}};
                    rate  <= {COUNT_BITS{1'b0}};
                end else if (window_end) begin
                    edges <= {COUNT_BITS{1'b0}};
                    rate  <= edges;
                end else if (toggled[0])
                    edges <= edges + 1'b1;
        end
    endgenerate

endmodule
