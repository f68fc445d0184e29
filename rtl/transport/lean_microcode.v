// ============================================================================
// lean_microcode.v  Control store of the lean engine in LUTs (generated)
// ============================================================================
// Written by gen_microcode.py, edit the program there.

module lean_microcode (
    input  wire [8:0]  pc,
    output reg          ret
);

    always @* begin
        ret        = 1'd0;
        case (pc)
            9'd9: begin ret = 1'd1; end
            9'd14: begin ret = 1'd1; end
            9'd86: begin ret = 1'd1; end
            9'd222: begin ret = 1'd1; end
            9'd226: begin ret = 1'd1; end
            default: ;
        endcase
    end

endmodule
