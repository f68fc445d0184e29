// ============================================================================
// ram_lut_dc.v  Distributed RAM, synchronous write, asynchronous read
// ============================================================================

module ram_lut_dc #(
    parameter WIDTH      = 32,
    parameter ADDR_WIDTH = 5
) (
    input  wire                  wr_clk,
    input  wire                  wr_en,
    input  wire [ADDR_WIDTH-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data,
    input  wire [ADDR_WIDTH-1:0] rd_addr,
    output wire [WIDTH-1:0]      rd_data
);

    (* ram_style = "distributed" *) reg [WIDTH-1:0] memory [0:(1<<ADDR_WIDTH)-1];

    // Block and distributed RAM hold zeros after configuration.
    integer word;
    initial
        for (word = 0; word < (1 << ADDR_WIDTH); word = word + 1)
            memory[word] = {WIDTH{1'b0}};

    always @(posedge wr_clk)
        if (wr_en)
            memory[wr_addr] <= wr_data;

    assign rd_data = memory[rd_addr];

endmodule
