// ============================================================================
// staging_memory.v  Staging block RAM with write-back on the read port
// ============================================================================

module staging_memory #(
    parameter WIDTH      = 72,
    parameter ADDR_WIDTH = 11
) (
    input  wire                  clk,
    input  wire                  wr_en,
    input  wire [ADDR_WIDTH-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data,
    input  wire                  rd_en,
    input  wire [ADDR_WIDTH-1:0] rd_addr,
    output reg  [WIDTH-1:0]      rd_data,
    input  wire                  back_en,
    input  wire [WIDTH-1:0]      back_data
);

    // The owner never reads or writes back the word that the write port
    // writes in the same cycle, so synthesis drops the bypass between the
    // ports. Such a read returns unknown data in simulation.
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:(1<<ADDR_WIDTH)-1];

    // Block RAM holds zeros after configuration.
    integer word;
    initial
        for (word = 0; word < (1 << ADDR_WIDTH); word = word + 1)
            memory[word] = {WIDTH{1'b0}};

    always @(posedge clk)
        if (wr_en)
            memory[wr_addr] <= wr_data;

    // A write-back cycle also reads the old word, which the owner ignores, so
    // the port maps onto the read-before-write mode of the DP16KD.
    always @(posedge clk)
        if (rd_en || back_en) begin
            if (back_en)
                memory[rd_addr] <= back_data;
            rd_data <= memory[rd_addr];
`ifndef SYNTHESIS
            if (wr_en && wr_addr == rd_addr)
                rd_data <= {WIDTH{1'bx}};
`endif
        end

endmodule
