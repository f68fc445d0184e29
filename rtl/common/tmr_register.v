// ============================================================================
// tmr_register.v  Triplicated register with voted feedback
// ============================================================================

module tmr_register #(
    parameter             WIDTH       = 10,
    parameter [WIDTH-1:0] RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    wire [WIDTH-1:0] copy_a;
    wire [WIDTH-1:0] copy_b;
    wire [WIDTH-1:0] copy_c;

    // The copies are kept as separate modules so synthesis cannot merge
    // flip-flops whose inputs are equal.
    (* keep_hierarchy *) tmr_register_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) register_a (
        .clk (clk), .rst (rst), .d (d), .q (copy_a));
    (* keep_hierarchy *) tmr_register_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) register_b (
        .clk (clk), .rst (rst), .d (d), .q (copy_b));
    (* keep_hierarchy *) tmr_register_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) register_c (
        .clk (clk), .rst (rst), .d (d), .q (copy_c));

    vote3 #(.WIDTH(WIDTH)) voter (
        .a (copy_a),
        .b (copy_b),
        .c (copy_c),
        .y (q)
    );

endmodule
