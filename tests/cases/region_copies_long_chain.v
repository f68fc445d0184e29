// ============================================================================
// region_copies_long_chain.v  Copies with a carry chain wider than a region
// ============================================================================

module chain_unit(input clk, input [127:0] d, output [127:0] q);
  reg [127:0] count;
  always @(posedge clk) count <= count + d;
  assign q = count;
endmodule
module engine_unit(input clk, input [127:0] d, output [127:0] q);
  wire [127:0] a, b, c;
  (* keep_hierarchy *) chain_unit copy_a(.clk(clk), .d(d), .q(a));
  (* keep_hierarchy *) chain_unit copy_b(.clk(clk), .d(d ^ 128'h1), .q(b));
  (* keep_hierarchy *) chain_unit copy_c(.clk(clk), .d(d ^ 128'h2), .q(c));
  assign q = (a & b) | (b & c) | (a & c);
endmodule
module region_copies_long_chain(input clk, input [127:0] d, output [3:0] q);
  genvar p;
  generate for (p = 0; p < 4; p = p + 1) begin : port
    wire [127:0] voted;
    engine_unit engine(.clk(clk), .d(d ^ p), .q(voted));
    assign q[p] = ^voted;
  end endgenerate
endmodule
