// ============================================================================
// secded_decode.v  Extended Hamming SECDED decoder and corrector
// ============================================================================

module secded_decode #(
    parameter DATA_WIDTH  = 64,
    parameter CHECK_WIDTH = (DATA_WIDTH <= 1) ? 3 : (DATA_WIDTH <= 4) ? 4 : (DATA_WIDTH <= 11) ? 5 :
                         (DATA_WIDTH <= 26) ? 6 : (DATA_WIDTH <= 57) ? 7 : (DATA_WIDTH <= 120) ? 8 : 9
) (
    input  wire [DATA_WIDTH-1:0]  data_in,
    input  wire [CHECK_WIDTH-1:0] check_in,
    output reg  [DATA_WIDTH-1:0]  data_out,
    output wire                   single_error,
    output wire                   double_error
);

`include "secded_functions.vh"

    localparam HAMMING_BITS = CHECK_WIDTH - 1;

    function [DATA_WIDTH-1:0] coverage;
        input integer n;
        integer j;
        begin
            coverage = {DATA_WIDTH{1'b0}};
            for (j = 0; j < DATA_WIDTH; j = j + 1)
                coverage[j] = ((secded_position(j) >> n) & 1) == 1;
        end
    endfunction

    wire [HAMMING_BITS-1:0] syndrome;
    wire                    parity = ^data_in ^ ^check_in;

    genvar index;
    generate
        for (index = 0; index < HAMMING_BITS; index = index + 1) begin : syndrome_bit
            localparam [DATA_WIDTH-1:0] MASK = coverage(index);
            assign syndrome[index] = check_in[index] ^ ^(data_in & MASK);
        end

        // flip the data bit the syndrome points at
        for (index = 0; index < DATA_WIDTH; index = index + 1) begin : correct_bit
            localparam [HAMMING_BITS-1:0] POSITION = secded_position(index);
            always @*
                data_out[index] = data_in[index] ^ (parity && syndrome == POSITION);
        end
    endgenerate

    // A set parity with a zero syndrome is an error in the parity bit itself.
    assign single_error = parity;
    assign double_error = !parity && (syndrome != 0);

endmodule
