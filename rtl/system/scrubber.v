// ============================================================================
// scrubber.v  Scrub tick, upset counters and coverage check
// ============================================================================

module scrubber #(
    parameter GROUPS          = 22,
    parameter TICK_CYCLES     = 64,
    parameter COVERAGE_CYCLES = 45000,
    parameter COVERAGE_LIMIT  = 20
) (
    input  wire              core_clk,
    input  wire              core_rst,

    output reg               scrub_tick,

    input  wire [GROUPS-1:0] ev_ecc_corrected,
    input  wire [GROUPS-1:0] ev_ecc_uncorrectable,
    input  wire [GROUPS-1:0] ev_scrub_wrap,
    input  wire [1:0]        ev_poison_written,

    input  wire [7:0]        address,
    output reg  [31:0]       rdata,
    input  wire              clear,
    input  wire [31:0]       clear_mask
);

    // ========================================================================
    // Tick generator
    // ========================================================================
    reg [5:0] tick_count;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            tick_count <= 6'd0;
            scrub_tick <= 1'b0;
        end else begin
            scrub_tick <= (tick_count == TICK_CYCLES - 1);
            tick_count <= (tick_count == TICK_CYCLES - 1) ? 6'd0 : tick_count + 6'd1;
        end

    // ========================================================================
    // Coverage clock
    // ========================================================================
    // Each group counts coverage ticks since its last wrap. COVERAGE_LIMIT
    // ticks of COVERAGE_CYCLES make 10 ms; a group that reaches the limit has
    // gone at least 9.5 ms without a wrap and is reported.
    reg [15:0] coverage_count;
    reg        coverage_tick;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            coverage_count <= 16'd0;
            coverage_tick  <= 1'b0;
        end else begin
            coverage_tick  <= (coverage_count == COVERAGE_CYCLES - 1);
            coverage_count <= (coverage_count == COVERAGE_CYCLES - 1) ? 16'd0 : coverage_count + 16'd1;
        end

    // ========================================================================
    // Per-group counters
    // ========================================================================
    reg [16*GROUPS-1:0] corrected;
    reg [16*GROUPS-1:0] uncorrectable;
    reg [16*GROUPS-1:0] passes;
    reg [16*GROUPS-1:0] misses;
    reg [5*GROUPS-1:0]  age;
    reg [GROUPS-1:0]    missed;
    reg [31:0]          poisoned;
    integer g;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            corrected     <= {16*GROUPS{1'b0}};
            uncorrectable <= {16*GROUPS{1'b0}};
            passes        <= {16*GROUPS{1'b0}};
            misses        <= {16*GROUPS{1'b0}};
            age           <= {5*GROUPS{1'b0}};
            missed        <= {GROUPS{1'b0}};
            poisoned      <= 32'd0;
        end else begin
            for (g = 0; g < GROUPS; g = g + 1) begin
                if (ev_ecc_corrected[g])
                    corrected[16*g +: 16] <= corrected[16*g +: 16] + 16'd1;
                if (ev_ecc_uncorrectable[g])
                    uncorrectable[16*g +: 16] <= uncorrectable[16*g +: 16] + 16'd1;

                if (clear && clear_mask[g])
                    missed[g] <= 1'b0;

                if (ev_scrub_wrap[g]) begin
                    passes[16*g +: 16] <= passes[16*g +: 16] + 16'd1;
                    age[5*g +: 5]      <= 5'd0;
                end else if (coverage_tick) begin
                    if (age[5*g +: 5] == COVERAGE_LIMIT - 1) begin
                        age[5*g +: 5]      <= 5'd0;
                        missed[g]          <= 1'b1;
                        misses[16*g +: 16] <= misses[16*g +: 16] + 16'd1;
                    end else
                        age[5*g +: 5] <= age[5*g +: 5] + 5'd1;
                end
            end

            if (ev_poison_written[0])
                poisoned[15:0] <= poisoned[15:0] + 16'd1;
            if (ev_poison_written[1])
                poisoned[31:16] <= poisoned[31:16] + 16'd1;
        end

    // ========================================================================
    // Register read, one cycle after the address
    // ========================================================================
    wire [4:0] group = address[7:3];

    always @(posedge core_clk)
        if (address == 8'hF0)
            rdata <= {{(32-GROUPS){1'b0}}, missed};
        else if (address == 8'hF4)
            rdata <= poisoned;
        else if (group < GROUPS)
            rdata <= address[2] ? {misses[16*group +: 16], passes[16*group +: 16]}
                                : {uncorrectable[16*group +: 16], corrected[16*group +: 16]};
        else
            rdata <= 32'd0;

endmodule
