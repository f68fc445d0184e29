// ============================================================================
// staging_ram.v  SECDED staging RAM, scrub write-back and descriptor decode
// ============================================================================

module staging_ram #(
    parameter ADDR_WIDTH = 11
) (
    input  wire                  clk,
    input  wire                  wr_en,
    input  wire [ADDR_WIDTH-1:0] wr_addr,
    input  wire [63:0]           wr_data,
    input  wire                  rd_en,
    input  wire [ADDR_WIDTH-1:0] rd_addr,
    input  wire                  back_en,
    input  wire                  desc_en,
    input  wire [35:0]           desc_word,
    output wire [63:0]           rd_data,
    output wire                  rd_single,
    output wire                  rd_double,
    output wire [27:0]           back_low
);

`include "secded_functions.vh"

    wire [7:0]  wr_check;
    wire [71:0] raw;
    reg  [71:0] codeword;
    reg  [71:0] corrected;

    secded_encode #(.DATA_WIDTH(64)) encoder (
        .data  (wr_data),
        .check (wr_check)
    );

    staging_memory #(.WIDTH(72), .ADDR_WIDTH(ADDR_WIDTH)) memory (
        .clk       (clk),
        .wr_en     (wr_en),
        .wr_addr   (wr_addr),
        .wr_data   ({wr_check, wr_data}),
        .rd_en     (rd_en),
        .rd_addr   (rd_addr),
        .rd_data   (raw),
        .back_en   (back_en),
        .back_data (corrected)
    );

    // Pipeline register between the EBR and the decoder. A descriptor word
    // takes it in place of the read word. It holds {check, 28 data bits} of
    // the same code, decoded with its upper 36 data bits at zero.
    always @(posedge clk)
        codeword <= desc_en ? {desc_word[35:28], 36'd0, desc_word[27:0]} : raw;

    // ========================================================================
    // Decoder
    // ========================================================================

    // The decoder of secded_decode is written out here, because the
    // write-back also needs its syndrome to correct a check bit.
    function [63:0] coverage;
        input integer n;
        integer j;
        begin
            coverage = 64'd0;
            for (j = 0; j < 64; j = j + 1)
                coverage[j] = ((secded_position(j) >> n) & 1) == 1;
        end
    endfunction

    wire [6:0] syndrome;
    wire       parity = ^codeword;
    reg [63:0] data_out;

    genvar index;
    generate
        for (index = 0; index < 7; index = index + 1) begin : syndrome_bit
            localparam [63:0] MASK = coverage(index);
            assign syndrome[index] = codeword[64 + index] ^ ^(codeword[63:0] & MASK);
        end

        for (index = 0; index < 64; index = index + 1) begin : correct_bit
            localparam [6:0] POSITION = secded_position(index);
            always @*
                data_out[index] = codeword[index] ^ (parity && syndrome == POSITION);
        end
    endgenerate

    assign rd_data   = data_out;
    assign rd_single = parity;
    assign rd_double = !parity && (syndrome != 0);

    // ========================================================================
    // Corrected codeword for the write-back
    // ========================================================================

    // A Hamming check bit in error leaves its own position 2^n as the
    // syndrome, and the overall parity bit leaves a zero syndrome.
    reg [7:0] check_flip;
    integer   bit_index;

    always @* begin
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1)
            check_flip[bit_index] = parity && syndrome == (7'd1 << bit_index);
        check_flip[7] = parity && syndrome == 7'd0;
    end

    always @(posedge clk)
        corrected <= {codeword[71:64] ^ check_flip, data_out};

    assign back_low = corrected[27:0];

endmodule
