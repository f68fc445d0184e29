// ============================================================================
// region_copies.v  Twelve small copies named like the engine copies
// ============================================================================

module copy_unit(input clk, input [7:0] d, output [7:0] q);
  reg [7:0] r, s;
  always @(posedge clk) begin r <= r ^ d ^ {r[6:0], r[7]}; s <= s + (r & d); end
  assign q = s ^ r;
endmodule
module engine_unit(input clk, input [7:0] d, output [7:0] q);
  wire [7:0] a, b, c;
  (* keep_hierarchy *) copy_unit copy_a(.clk(clk), .d(d), .q(a));
  (* keep_hierarchy *) copy_unit copy_b(.clk(clk), .d(d ^ 8'h1), .q(b));
  (* keep_hierarchy *) copy_unit copy_c(.clk(clk), .d(d ^ 8'h2), .q(c));
  assign q = (a & b) | (b & c) | (a & c);
endmodule
module region_copies(input clk, input [7:0] d, output [31:0] q);
  genvar p;
  generate for (p = 0; p < 4; p = p + 1) begin : port
    engine_unit engine(.clk(clk), .d(d ^ p), .q(q[8*p+7:8*p]));
  end endgenerate
endmodule
