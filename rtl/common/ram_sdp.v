// ============================================================================
// ram_sdp.v  Single-clock simple dual-port RAM
// ============================================================================

module ram_sdp #(
    parameter WIDTH      = 72,
    parameter ADDR_WIDTH = 9
) (
    input  wire                  clk,
    input  wire                  wr_en,
    input  wire [ADDR_WIDTH-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data,
    input  wire                  rd_en,
    input  wire [ADDR_WIDTH-1:0] rd_addr,
    output reg  [WIDTH-1:0]      rd_data
);

    reg [WIDTH-1:0] memory [0:(1<<ADDR_WIDTH)-1];

    // Block and distributed RAM hold zeros after configuration.
    integer word;
    initial
        for (word = 0; word < (1 << ADDR_WIDTH); word = word + 1)
            memory[word] = {WIDTH{1'b0}};

    always @(posedge clk) begin
        if (wr_en)
            memory[wr_addr] <= wr_data;
        if (rd_en)
            rd_data <= memory[rd_addr];
    end

endmodule
