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

    // The counter RAM of this block is counted as one more group.
    localparam ALL       = GROUPS + 1;
    localparam WORDS     = 2 * ALL + 1;
    localparam WORD_BITS = 6;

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
    // Coverage age and miss flags
    // ========================================================================
    // Ages count coverage ticks in a five-bit linear feedback sequence, which
    // needs no carry. LIMIT_STATE is the age after COVERAGE_LIMIT - 1 ticks.
    function [4:0] age_step;
        input [4:0] age;
        age_step = {age[3:0], !(age[4] ^ age[2])};
    endfunction

    function [4:0] age_after;
        input integer ticks;
        integer count;
        begin
            age_after = 5'd0;
            for (count = 0; count < ticks; count = count + 1)
                age_after = age_step(age_after);
        end
    endfunction

    localparam [4:0] LIMIT_STATE = age_after(COVERAGE_LIMIT - 1);

    wire [ALL-1:0]   corrected;
    wire [ALL-1:0]   uncorrectable;
    wire [ALL-1:0]   wrap;
    wire [ALL-1:0]   miss;
    reg  [5*ALL-1:0] age;
    reg  [ALL-1:0]   missed;
    integer g;

    genvar index;
    generate
        for (index = 0; index < ALL; index = index + 1) begin : coverage
            wire [4:0] own_age = age[5*index +: 5];

            assign miss[index] = coverage_tick && !wrap[index] && own_age == LIMIT_STATE;

            always @(posedge core_clk)
                if (core_rst || wrap[index] || miss[index])
                    age[5*index +: 5] <= 5'd0;
                else if (coverage_tick)
                    age[5*index +: 5] <= age_step(own_age);
        end
    endgenerate

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            missed <= {ALL{1'b0}};
        else
            for (g = 0; g < ALL; g = g + 1)
                if (miss[g])
                    missed[g] <= 1'b1;
                else if (clear && clear_mask[g])
                    missed[g] <= 1'b0;

    // ========================================================================
    // Counters
    // ========================================================================
    // Group g has word 2g (corrected, uncorrectable) and word 2g + 1 (passes,
    // coverage misses) in lanes 0 and 2. The last word counts poisoned SDRAM
    // words. Every register shows 16 bits of a counter.
    wire [4*WORDS-1:0]   lanes;
    wire [WORD_BITS-1:0] read_word = (address == 8'hF4) ? 2 * ALL : address[WORD_BITS+1:2];
    wire [63:0]          pair;
    wire                 read_done;

    generate
        for (index = 0; index < ALL; index = index + 1) begin : group
            assign lanes[8*index +: 8] = {1'b0, miss[index], 1'b0, wrap[index],
                                          1'b0, uncorrectable[index], 1'b0, corrected[index]};
        end
    endgenerate

    assign lanes[8*ALL +: 4] = {1'b0, ev_poison_written[1], 1'b0, ev_poison_written[0]};

    // The block RAM is read every third cycle at the register address, so a
    // read answers within seven cycles of an address change, and a word is
    // visited at least every 71 cycles.
    counter_ram #(
        .WORDS     (WORDS),
        .WORD_BITS (WORD_BITS),
        .READ_GAP  (3),
        .LANES     (4'b0101)
    ) counters (
        .clk              (core_clk),
        .rst              (core_rst),
        .events           (lanes),
        .read_request     (1'b1),
        .read_word        (read_word),
        .read_done        (read_done),
        .read_data        (pair),
        .ev_corrected     (corrected[GROUPS]),
        .ev_uncorrectable (uncorrectable[GROUPS]),
        .ev_pass          (wrap[GROUPS])
    );

    assign corrected[GROUPS-1:0]     = ev_ecc_corrected;
    assign uncorrectable[GROUPS-1:0] = ev_ecc_uncorrectable;
    assign wrap[GROUPS-1:0]          = ev_scrub_wrap;

    // ========================================================================
    // Register read
    // ========================================================================
    always @(posedge core_clk)
        if (address == 8'hF0)
            rdata <= {{(32-ALL){1'b0}}, missed};
        else if (address[7:3] >= ALL && address != 8'hF4)
            rdata <= 32'd0;
        else if (read_done)
            rdata <= {pair[47:32], pair[15:0]};

endmodule
