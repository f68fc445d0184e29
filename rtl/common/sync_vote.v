// ============================================================================
// sync_vote.v  Three two-flop synchronizers and a vote
// ============================================================================

module sync_vote (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    wire [1:0] chain_a;
    wire [1:0] chain_b;
    wire [1:0] chain_c;

    // Each chain is its own kept module so synthesis cannot merge the three.
    (* keep_hierarchy *) tmr_register_copy #(.WIDTH(2)) sync_a (
        .clk (clk), .rst (rst), .d ({chain_a[0], d}), .q (chain_a));
    (* keep_hierarchy *) tmr_register_copy #(.WIDTH(2)) sync_b (
        .clk (clk), .rst (rst), .d ({chain_b[0], d}), .q (chain_b));
    (* keep_hierarchy *) tmr_register_copy #(.WIDTH(2)) sync_c (
        .clk (clk), .rst (rst), .d ({chain_c[0], d}), .q (chain_c));

    vote3 #(.WIDTH(1)) voter (
        .a (chain_a[1]),
        .b (chain_b[1]),
        .c (chain_c[1]),
        .y (q)
    );

endmodule
