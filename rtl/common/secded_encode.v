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

    reg [HAMMING_BITS:0] check_bits;
    integer bit_index;
    integer data_index;

    always @* begin
        for (bit_index = 0; bit_index < HAMMING_BITS; bit_index = bit_index + 1) begin
            check_bits[bit_index] = 1'b0;
            for (data_index = 0; data_index < DATA_WIDTH; data_index = data_index + 1)
                if ((secded_position(data_index) & (1 << bit_index)) != 0)
                    check_bits[bit_index] = check_bits[bit_index] ^ data[data_index];
        end

        // overall parity over data and Hamming bits
        check_bits[HAMMING_BITS] = ^data ^ ^check_bits[HAMMING_BITS-1:0];
    end

    assign check = check_bits;

endmodule
