// ============================================================================
// ram_sdp.v  Single-clock simple dual-port RAM
// ============================================================================

module ram_sdp #(
    parameter WIDTH          = 72,
    parameter ADDR_WIDTH     = 9,
    parameter COLLISION_FREE = 0,
    parameter ZERO_IDLE      = 0
) (
    input  wire                  clk,
    input  wire                  wr_en,
    input  wire [ADDR_WIDTH-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data,
    input  wire                  rd_en,
    input  wire [ADDR_WIDTH-1:0] rd_addr,
    output reg  [WIDTH-1:0]      rd_data
);

    // With COLLISION_FREE set the owner never reads the address it writes in
    // the same cycle, so synthesis drops the old-data bypass. Such a read
    // returns unknown data in simulation to expose a broken promise.
    (* no_rw_check = COLLISION_FREE *)
    reg [WIDTH-1:0] memory [0:(1<<ADDR_WIDTH)-1];

    // Block and distributed RAM hold zeros after configuration.
    integer word;
    initial
        for (word = 0; word < (1 << ADDR_WIDTH); word = word + 1)
            memory[word] = {WIDTH{1'b0}};

    // With ZERO_IDLE set the read data is zero after a cycle without a read,
    // which the block RAM's synchronous output reset does at no LUT cost.
    always @(posedge clk) begin
        if (wr_en)
            memory[wr_addr] <= wr_data;
        if (rd_en)
            rd_data <= memory[rd_addr];
        else if (ZERO_IDLE)
            rd_data <= {WIDTH{1'b0}};
`ifndef SYNTHESIS
        if (COLLISION_FREE && rd_en && wr_en && rd_addr == wr_addr)
            rd_data <= {WIDTH{1'bx}};
`endif
    end

endmodule
