// ============================================================================
// secded_encode.v  Extended Hamming SECDED check-bit generator
// ============================================================================

module secded_encode #(
    parameter DATA_WIDTH  = 64,
    parameter CHECK_WIDTH = (DATA_WIDTH <= 1) ? 3 : (DATA_WIDTH <= 4) ? 4 : (DATA_WIDTH <= 11) ? 5 :
                         (DATA_WIDTH <= 26) ? 6 : (DATA_WIDTH <= 57) ? 7 : (DATA_WIDTH <= 120) ? 8 : 9
) (
    input  wire [DATA_WIDTH-1:0]  data,
    output wire [CHECK_WIDTH-1:0] check
);

`include "secded_functions.vh"

    localparam HAMMING_BITS = CHECK_WIDTH - 1;

    // data bits covered by Hamming bit n
    function [DATA_WIDTH-1:0] coverage;
        input integer n;
        integer j;
        begin
            coverage = {DATA_WIDTH{1'b0}};
            for (j = 0; j < DATA_WIDTH; j = j + 1)
                coverage[j] = ((secded_position(j) >> n) & 1) == 1;
        end
    endfunction

    wire [HAMMING_BITS-1:0] hamming;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < HAMMING_BITS; bit_index = bit_index + 1) begin : hamming_bit
            localparam [DATA_WIDTH-1:0] MASK = coverage(bit_index);
            assign hamming[bit_index] = ^(data & MASK);
        end
    endgenerate

    // overall parity over data and Hamming bits
    assign check = {^data ^ ^hamming, hamming};

endmodule
