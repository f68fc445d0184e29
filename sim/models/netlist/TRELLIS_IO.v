// ============================================================================
// TRELLIS_IO.v  I/O buffer model for netlist simulation
// ============================================================================

`timescale 1ns / 1ps

// The yosys cell model tests T against z for outputs without an enable,
// which Verilator rejects. Here an output drives its pad unless T is 1.
module TRELLIS_IO (
    inout  B,
    input  I,
    input  T,
    output O
);
    parameter DIR = "INPUT";

    generate
        if (DIR == "INPUT") begin : input_buffer
            assign B = 1'bz;
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_buffer
            assign B = (T === 1'b1) ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidirectional_buffer
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule
