// ============================================================================
// counter_ram.v  Event counters held in SECDED block RAM
// ============================================================================

module counter_ram #(
    parameter             WORDS     = 80,
    parameter             WORD_BITS = 7,
    parameter             READ_GAP  = 2,
    parameter [3:0]       LANES     = 4'b1111,
    parameter [2*WORDS-1:0] CARRY   = {2*WORDS{1'b0}}
) (
    input  wire                   clk,
    input  wire                   rst,

    // lane l of word w counts events[4*w + l] in bits 16*l and up
    input  wire [4*WORDS-1:0]     events,

    // register read, word held until done
    input  wire                   read_request,
    input  wire [WORD_BITS-1:0]   read_word,
    output wire                   read_done,
    output wire [63:0]            read_data,

    // upsets of this RAM and completed passes
    output reg                    ev_corrected,
    output reg                    ev_uncorrectable,
    output reg                    ev_pass
);

    // A word holds four 16-bit lanes, of which LANES are in use. CARRY bit 2w
    // joins lanes 0 and 1 of word w into one 32-bit counter, and bit 2w + 1
    // lanes 2 and 3. The upper lane of a joined pair has no events of its own.
    // A lane out of use is written as zero.

    // ========================================================================
    // Pending increments
    // ========================================================================
    // An event is held in its lane until the round robin reaches its word.
    // A lane counts in a three-bit shift sequence whose last state is a fixed
    // point, so the event drives the clock enable directly and needs no
    // carry. A lane therefore holds five events, which covers one event in 16
    // cycles while a word is visited at least every 81 cycles. An event in
    // the cycle of the visit is added on the way to the RAM, because the
    // clear of the lane wins over it.
    reg  [WORD_BITS-1:0]  pointer;
    wire                  read_slot;
    wire                  drain_slot = !read_slot;
    reg  [WORDS-1:0]      select;
    reg  [3*4*WORDS-1:0]  pending;
    reg  [15:0]           drained;
    integer               index;

    function [2:0] count_of;
        input [3:0] state;
        begin
            case (state[2:0])
                3'b001  : count_of = 3'd1;
                3'b010  : count_of = 3'd2;
                3'b101  : count_of = 3'd3;
                3'b011  : count_of = 3'd4;
                3'b111  : count_of = 3'd5;
                default : count_of = 3'd0;
            endcase
            count_of = count_of + state[3];
        end
    endfunction

    genvar word;
    genvar lane;
    generate
        for (word = 0; word < WORDS; word = word + 1) begin : lane_group
            wire clear = rst || (drain_slot && select[word]);


            for (lane = 0; lane < 4; lane = lane + 1) begin : counter
                wire [2:0] state = pending[12*word + 3*lane +: 3];

                always @(posedge clk)
                    if (clear)
                        pending[12*word + 3*lane +: 3] <= 3'b000;
                    else if (events[4*word + lane])
                        pending[12*word + 3*lane +: 3] <= {state[1:0], !state[0] | state[1] | state[2]};
            end
        end
    endgenerate

    // selected word with its events of this cycle
    always @(*) begin
        drained = 16'd0;
        for (index = 0; index < WORDS; index = index + 1)
            drained = drained | ({16{select[index]}}
                                 & {events[4*index + 3], pending[12*index + 9 +: 3],
                                    events[4*index + 2], pending[12*index + 6 +: 3],
                                    events[4*index + 1], pending[12*index + 3 +: 3],
                                    events[4*index],     pending[12*index +: 3]});
    end

    // ========================================================================
    // Slot sequence
    // ========================================================================
    // Every drain slot is a read-correct-write of its word, so one pass of the
    // round robin is also the scrub of the RAM. A register read takes at most
    // one slot in READ_GAP. The first pass after a reset writes the pending
    // counts without reading, which clears the RAM.
    reg                    clearing;
    reg                    read_wanted;
    reg  [1:0]             read_wait;
    reg  [3:0]             drain_stage;
    reg  [WORD_BITS-1:0]   sum_address;
    wire                   pass_end = drain_slot && pointer == WORDS - 1;

    // The word select is a one-hot copy of the pointer. Its first bit is
    // loaded from the end of the pass, so an upset in it is gone after one
    // pass. The RAM has no read-during-write bypass, so a read slot that
    // would read the word being written waits one cycle.
    assign read_slot = read_wanted && read_wait == 2'd0
                       && !(drain_stage[3] && sum_address == read_word);

    always @(posedge clk or posedge rst)
        if (rst) begin
            pointer     <= {WORD_BITS{1'b0}};
            select      <= {{(WORDS-1){1'b0}}, 1'b1};
            read_wanted <= 1'b0;
            read_wait   <= 2'd0;
            clearing    <= 1'b1;
        end else begin
            read_wanted <= read_request || (read_wanted && !read_slot);
            if (read_slot)
                read_wait <= READ_GAP - 1;
            else if (read_wait != 2'd0)
                read_wait <= read_wait - 2'd1;
            if (drain_slot) begin
                pointer <= pass_end ? {WORD_BITS{1'b0}} : pointer + 1'b1;
                select  <= {select[WORDS-2:0], pass_end};
            end
            if (pass_end)
                clearing <= 1'b0;
        end

    // ========================================================================
    // Read, correct, add, write
    // ========================================================================
    reg  [2:0]                read_stage;
    reg  [5:0]                clear_stage;
    reg  [WORD_BITS-1:0]      address_1;
    reg  [WORD_BITS-1:0]      address_2;
    reg  [WORD_BITS-1:0]      address_3;
    reg  [1:0]                linked;
    reg  [11:0]               add_1;
    reg  [11:0]               add_2;
    reg  [11:0]               add_3;
    reg  [63:0]               sum;
    wire [63:0]               corrected;
    wire                      single_error;
    wire                      double_error;
    reg  [63:0]               decoded;
    reg                       decoded_double;

    ecc_ram_sdp #(
        .ADDR_WIDTH      (WORD_BITS),
        .REGISTER_OUTPUT (1),
        .COLLISION_FREE  (1)
    ) memory (
        .clk       (clk),
        .wr_en     (drain_stage[3]),
        .wr_addr   (sum_address),
        .wr_data   (sum),
        .rd_en     (1'b1),
        .rd_addr   (read_slot ? read_word : pointer),
        .rd_data   (corrected),
        .rd_single (single_error),
        .rd_double (double_error)
    );

    // The decoded word is registered ahead of the adders for timing, so the
    // write-back lands four cycles after its slot.

    // A double error clears every counter of the word.
    wire [63:0] base   = (clear_stage[2] || decoded_double) ? 64'd0 : decoded;
    wire [16:0] lane_0 = base[15:0] + add_3[2:0];
    wire [16:0] lane_2 = base[47:32] + add_3[8:6];

    always @(posedge clk or posedge rst)
        if (rst) begin
            drain_stage      <= 4'd0;
            read_stage       <= 3'd0;
            clear_stage      <= 6'd0;
            ev_corrected     <= 1'b0;
            ev_uncorrectable <= 1'b0;
            ev_pass          <= 1'b0;
        end else begin
            drain_stage      <= {drain_stage[2:0], drain_slot};
            read_stage       <= {read_stage[1:0], read_slot};
            clear_stage      <= {clear_stage[4:0], drain_slot && clearing};
            ev_corrected     <= drain_stage[1] && !clear_stage[1] && single_error;
            ev_uncorrectable <= drain_stage[1] && !clear_stage[1] && double_error;
            ev_pass          <= pass_end && !clearing;
        end

    always @(posedge clk) begin
        address_1      <= pointer;
        address_2      <= address_1;
        address_3      <= address_2;
        sum_address    <= address_3;
        linked         <= CARRY[2*address_2 +: 2];
        add_1          <= {count_of(drained[15:12]), count_of(drained[11:8]),
                           count_of(drained[7:4]), count_of(drained[3:0])};
        add_2          <= add_1;
        add_3          <= add_2;
        decoded        <= corrected;
        decoded_double <= double_error;
        sum[15:0]      <= LANES[0] ? lane_0[15:0] : 16'd0;
        sum[31:16]     <= LANES[1] ? base[31:16] + (linked[0] ? lane_0[16] : add_3[5:3]) : 16'd0;
        sum[47:32]     <= LANES[2] ? lane_2[15:0] : 16'd0;
        sum[63:48]     <= LANES[3] ? base[63:48] + (linked[1] ? lane_2[16] : add_3[11:9]) : 16'd0;
    end

    // Valid in the cycle of read_done only. Zero until the last clearing
    // write has landed.
    assign read_done = read_stage[2];
    assign read_data = (clearing || clear_stage != 6'd0) ? 64'd0 : decoded;

endmodule
