// ============================================================================
// fe_symbol_aligner.v  Gearbox, comma alignment and 8b/10b decode
// ============================================================================

module fe_symbol_aligner #(
    parameter ACQUIRE_COMMAS = 3,
    parameter LOSS_ERRORS    = 4,
    parameter GOOD_RUN       = 16
) (
    input  wire       fe_clk,
    input  wire       fe_rst,
    input  wire [3:0] bits,
    output reg        symbol_valid,
    output reg  [7:0] symbol_data,
    output reg        symbol_k,
    output reg        symbol_error,
    output reg        aligned
);

    // K28.5 in both disparities, bit a at index 0
    localparam [9:0] COMMA_NEGATIVE = 10'b0101111100;
    localparam [9:0] COMMA_POSITIVE = 10'b1010000011;

    // ------------------------------------------------------------------------
    // Gearbox
    // ------------------------------------------------------------------------

    // The newest four bits enter at the top, and fill counts the newest bits
    // not yet taken into a symbol.
    reg  [15:0] raw;
    reg  [3:0]  fill;
    reg  [9:0]  symbol;
    reg         symbol_ready;

    wire [15:0] raw_next  = {bits, raw[15:4]};
    wire [3:0]  fill_next = fill + 4'd4;

    // The comma compare runs on the incoming bits and is registered beside
    // them, so the gearbox cuts its symbol from raw one cycle later and the
    // compare stays out of the boundary select.
    wire [3:0] comma_next;
    reg  [3:0] comma_at;

    genvar start;
    generate
        for (start = 0; start < 4; start = start + 1) begin : windows
            wire [9:0] incoming = raw_next[start + 3 +: 10];

            assign comma_next[start] = incoming == COMMA_NEGATIVE || incoming == COMMA_POSITIVE;
        end
    endgenerate

    // window start of the symbol due in this cycle at the current alignment
    wire       due     = fill_next >= 4'd10;
    wire [1:0] current = 2'd3 - (fill_next[1:0] - 2'd2);
    wire       comma   = |comma_at;
    wire [1:0] found   = comma_at[0] ? 2'd0 : comma_at[1] ? 2'd1 : comma_at[2] ? 2'd2 : 2'd3;
    wire       in_step = comma && due && found == current;

    // hysteresis state
    reg [1:0] comma_count;
    reg [2:0] error_count;
    reg [4:0] good_count;
    wire      realign = !aligned && comma && !in_step;

    // The window is selected in two 2:1 steps, by one bit and then by two,
    // because a single 4:1 choice of the four windows took about 30 LUTs more.
    wire [1:0]  select  = realign ? found : current;
    wire [11:0] halfway = select[0] ? raw[15:4] : raw[14:3];
    wire [9:0]  shifted = select[1] ? halfway[11:2] : halfway[9:0];

    always @(posedge fe_clk or posedge fe_rst)
        if (fe_rst) begin
            raw          <= 16'd0;
            comma_at     <= 4'd0;
            fill         <= 4'd0;
            symbol       <= 10'd0;
            symbol_ready <= 1'b0;
        end else begin
            raw          <= raw_next;
            comma_at     <= comma_next;
            symbol_ready <= due || realign;
            if (realign || due)
                symbol <= shifted;
            if (realign)
                fill <= 4'd3 - found;
            else if (due)
                fill <= fill_next - 4'd10;
            else
                fill <= fill_next;
        end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    // The decoder holds its 6b results for one cycle, so decoded_* belong
    // to the symbol taken in the previous cycle (decode_ready).
    reg        disparity;
    reg        symbol_comma;
    reg        decode_ready;
    reg        decode_comma;
    reg        output_comma;
    wire [7:0] decoded_data;
    wire       decoded_k;
    wire       decoded_error;
    wire       disparity_next;

    decode_8b10b #(.REGISTERED(1)) decoder (
        .clk    (fe_clk),
        .enable (symbol_ready),
        .symbol (symbol),
        .rd_in  (disparity),
        .data   (decoded_data),
        .k      (decoded_k),
        .error  (decoded_error),
        .rd_out (disparity_next)
    );

    always @(posedge fe_clk or posedge fe_rst)
        if (fe_rst) begin
            symbol_comma <= 1'b0;
            decode_ready <= 1'b0;
            decode_comma <= 1'b0;
            disparity    <= 1'b0;
            symbol_valid <= 1'b0;
        end else begin
            symbol_comma <= realign || in_step;
            decode_ready <= symbol_ready;
            symbol_valid <= decode_ready;
            if (symbol_ready)
                decode_comma <= symbol_comma;
            if (decode_ready)
                disparity <= disparity_next;
        end

    // symbol fields, read only with symbol_valid
    always @(posedge fe_clk)
        if (decode_ready) begin
            output_comma <= decode_comma;
            symbol_data  <= decoded_data;
            symbol_k     <= decoded_k;
            symbol_error <= decoded_error;
        end

    // ------------------------------------------------------------------------
    // Alignment hysteresis
    // ------------------------------------------------------------------------

    // A comma in step counts towards lock, a comma out of step moves the
    // boundary while unlocked. Once locked, only code errors can lose lock,
    // and a run of good symbols forgives one error.
    // The counters act on the registered decoder outputs, to keep the decoder
    // out of the counter enables. The realign strobe is delayed by the same
    // two cycles, so it still clears the count before the comma that caused
    // it is counted.
    reg  [1:0] realign_delay;
    wire       realigned     = realign_delay[1];
    wire       counted_comma = symbol_valid && output_comma && !symbol_error;

    always @(posedge fe_clk or posedge fe_rst)
        if (fe_rst)
            realign_delay <= 2'd0;
        else
            realign_delay <= {realign_delay[0], realign};

    always @(posedge fe_clk or posedge fe_rst)
        if (fe_rst) begin
            aligned     <= 1'b0;
            comma_count <= 2'd0;
            error_count <= 3'd0;
            good_count  <= 5'd0;
        end else if (!aligned) begin
            error_count <= 3'd0;
            good_count  <= 5'd0;
            if (realigned)
                comma_count <= 2'd0;
            else if (symbol_valid && symbol_error)
                comma_count <= 2'd0;
            else if (counted_comma) begin
                if (comma_count == ACQUIRE_COMMAS - 1)
                    aligned <= 1'b1;
                else
                    comma_count <= comma_count + 2'd1;
            end
        end else if (symbol_valid) begin
            if (symbol_error) begin
                good_count <= 5'd0;
                if (error_count == LOSS_ERRORS - 1) begin
                    aligned     <= 1'b0;
                    comma_count <= 2'd0;
                end else
                    error_count <= error_count + 3'd1;
            end else if (error_count != 3'd0) begin
                if (good_count == GOOD_RUN - 1) begin
                    good_count  <= 5'd0;
                    error_count <= error_count - 3'd1;
                end else
                    good_count <= good_count + 5'd1;
            end
        end

endmodule
