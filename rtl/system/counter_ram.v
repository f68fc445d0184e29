// ============================================================================
// counter_ram.v  Event counters held in SECDED block RAM
// ============================================================================

module counter_ram #(
    parameter WORDS     = 94,
    parameter WORD_BITS = 7
) (
    input  wire                   clk,
    input  wire                   rst,

    // lane l of word w counts events[2*w + l]
    input  wire [2*WORDS-1:0]     events,

    // register read, word held until done
    input  wire                   read_request,
    input  wire [WORD_BITS-1:0]   read_word,
    output reg                    read_done,
    output reg  [63:0]            read_data,

    // upsets of this RAM and completed passes
    output reg                    ev_corrected,
    output reg                    ev_uncorrectable,
    output reg                    ev_pass
);

    // ========================================================================
    // Pending increments
    // ========================================================================
    // An event is held here until the round robin reaches its word. Each
    // lane counts in a three-bit linear feedback sequence, which needs no
    // carry, and stops at its sixth state. A lane therefore loses nothing
    // while its source fires at most six times between two visits of its
    // word. A visit comes every 94 cycles in both users, and an event source
    // fires at most about once every 25 core cycles, so six leaves margin.
    // Bursts of engine events are the exception and can saturate a lane.
    // The clear is synchronous so that it can use the flip-flop
    // set/reset input, and an event in the cycle of the clear is added on the
    // way to the RAM instead.
    localparam [2:0] LAST = 3'b100;

    reg  [2:0]           pending [0:2*WORDS-1];
    reg  [WORD_BITS-1:0] pointer;
    reg                  last_read;
    reg                  read_wanted;
    wire                 read_slot  = read_wanted && !last_read;
    wire                 drain_slot = !read_slot;
    reg  [WORDS-1:0]     select;
    reg  [3:0]           low_state;
    reg  [3:0]           high_state;
    integer              lane;

    always @(posedge clk)
        for (lane = 0; lane < 2*WORDS; lane = lane + 1)
            if (rst || (drain_slot && select[lane / 2]))
                pending[lane] <= 3'b000;
            else if (events[lane] && pending[lane] != LAST)
                pending[lane] <= {pending[lane][1:0], !(pending[lane][2] ^ pending[lane][1])};

    always @(*) begin
        low_state  = 4'd0;
        high_state = 4'd0;
        for (lane = 0; lane < WORDS; lane = lane + 1) begin
            select[lane] = (pointer == lane);
            if (select[lane]) begin
                low_state  = low_state | {events[2*lane], pending[2*lane]};
                high_state = high_state | {events[2*lane + 1], pending[2*lane + 1]};
            end
        end
    end

    function [3:0] count_of;
        input [3:0] state;
        begin
            case (state[2:0])
                3'b001  : count_of = 4'd1;
                3'b011  : count_of = 4'd2;
                3'b110  : count_of = 4'd3;
                3'b101  : count_of = 4'd4;
                3'b010  : count_of = 4'd5;
                3'b100  : count_of = 4'd6;
                default : count_of = 4'd0;
            endcase
            count_of = count_of + state[3];
        end
    endfunction

    // ========================================================================
    // Slot sequence
    // ========================================================================
    // Every drain slot is a read-correct-write of its word, so one pass of the
    // round robin is also the scrub of the RAM. A register read takes at most
    // every other slot. The first pass after a reset writes the pending counts
    // without reading, which clears the RAM.
    reg                    clearing;
    wire                   pass_end = drain_slot && pointer == WORDS - 1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pointer     <= {WORD_BITS{1'b0}};
            last_read   <= 1'b0;
            read_wanted <= 1'b0;
            clearing    <= 1'b1;
        end else begin
            last_read   <= read_slot;
            read_wanted <= read_request || (read_wanted && !read_slot);
            if (drain_slot)
                pointer <= pass_end ? {WORD_BITS{1'b0}} : pointer + 1'b1;
            if (pass_end)
                clearing <= 1'b0;
        end

    // ========================================================================
    // Read, correct, add, write
    // ========================================================================
    reg  [2:0]                drain_stage;
    reg  [2:0]                read_stage;
    reg  [3:0]                clear_stage;
    reg  [WORD_BITS-1:0]      address_1;
    reg  [WORD_BITS-1:0]      address_2;
    reg  [3:0]                add_low_1;
    reg  [3:0]                add_high_1;
    reg  [3:0]                add_low_2;
    reg  [3:0]                add_high_2;
    reg  [63:0]               sum;
    reg  [WORD_BITS-1:0]      sum_address;
    wire [63:0]               corrected;
    wire                      single_error;
    wire                      double_error;

    ecc_ram_sdp #(
        .ADDR_WIDTH      (WORD_BITS),
        .REGISTER_OUTPUT (1)
    ) memory (
        .clk       (clk),
        .wr_en     (drain_stage[2]),
        .wr_addr   (sum_address),
        .wr_data   (sum),
        .rd_en     (1'b1),
        .rd_addr   (read_slot ? read_word : pointer),
        .rd_data   (corrected),
        .rd_single (single_error),
        .rd_double (double_error)
    );

    // A double error clears both counters of the word.
    wire [63:0] base = (clear_stage[1] || double_error) ? 64'd0 : corrected;

    always @(posedge clk or posedge rst)
        if (rst) begin
            drain_stage      <= 3'd0;
            read_stage       <= 3'd0;
            clear_stage      <= 4'd0;
            read_done        <= 1'b0;
            ev_corrected     <= 1'b0;
            ev_uncorrectable <= 1'b0;
            ev_pass          <= 1'b0;
        end else begin
            drain_stage      <= {drain_stage[1:0], drain_slot};
            read_stage       <= {read_stage[1:0], read_slot};
            clear_stage      <= {clear_stage[2:0], drain_slot && clearing};
            read_done        <= read_stage[1];
            ev_corrected     <= drain_stage[1] && !clear_stage[1] && single_error;
            ev_uncorrectable <= drain_stage[1] && !clear_stage[1] && double_error;
            ev_pass          <= pass_end && !clearing;
        end

    always @(posedge clk) begin
        address_1   <= pointer;
        address_2   <= address_1;
        sum_address <= address_2;
        add_low_1   <= count_of(low_state);
        add_high_1  <= count_of(high_state);
        add_low_2   <= add_low_1;
        add_high_2  <= add_high_1;
        sum[31:0]   <= base[31:0] + add_low_2;
        sum[63:32]  <= base[63:32] + add_high_2;
        // zero until the last clearing write has landed
        if (read_stage[1])
            read_data <= (clearing || clear_stage != 4'd0) ? 64'd0 : corrected;
    end

endmodule
