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

    reg [HAMMING_BITS-1:0] syndrome;
    reg                    parity;
    integer bit_index;
    integer data_index;

    always @* begin
        for (bit_index = 0; bit_index < HAMMING_BITS; bit_index = bit_index + 1) begin
            syndrome[bit_index] = check_in[bit_index];
            for (data_index = 0; data_index < DATA_WIDTH; data_index = data_index + 1)
                if ((secded_position(data_index) & (1 << bit_index)) != 0)
                    syndrome[bit_index] = syndrome[bit_index] ^ data_in[data_index];
        end

        parity = ^data_in ^ ^check_in;

        // flip the data bit the syndrome points at
        for (data_index = 0; data_index < DATA_WIDTH; data_index = data_index + 1)
            data_out[data_index] = data_in[data_index] ^
                (parity && (syndrome == secded_position(data_index)));
    end

    // A set parity with a zero syndrome is an error in the parity bit itself.
    assign single_error = parity;
    assign double_error = !parity && (syndrome != 0);

endmodule
