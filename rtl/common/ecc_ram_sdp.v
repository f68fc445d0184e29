// ============================================================================
// ecc_ram_sdp.v  SECDED-protected single-clock block RAM, 64 data bits
// ============================================================================

module ecc_ram_sdp #(
    parameter ADDR_WIDTH      = 9,
    parameter REGISTER_OUTPUT = 0,
    parameter COLLISION_FREE  = 0
) (
    input  wire                  clk,
    input  wire                  wr_en,
    input  wire [ADDR_WIDTH-1:0] wr_addr,
    input  wire [63:0]           wr_data,
    input  wire                  rd_en,
    input  wire [ADDR_WIDTH-1:0] rd_addr,
    output wire [63:0]           rd_data,
    output wire                  rd_single,
    output wire                  rd_double
);

    wire [7:0]  wr_check;
    wire [71:0] raw;

    secded_encode #(.DATA_WIDTH(64)) encoder (
        .data  (wr_data),
        .check (wr_check)
    );

    ram_sdp #(.WIDTH(72), .ADDR_WIDTH(ADDR_WIDTH), .COLLISION_FREE(COLLISION_FREE)) memory (
        .clk     (clk),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data ({wr_check, wr_data}),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (raw)
    );

    // optional pipeline register between the EBR and the decoder
    reg  [71:0] raw_registered;
    wire [71:0] codeword = REGISTER_OUTPUT ? raw_registered : raw;

    always @(posedge clk)
        raw_registered <= raw;

    secded_decode #(.DATA_WIDTH(64)) decoder (
        .data_in      (codeword[63:0]),
        .check_in     (codeword[71:64]),
        .data_out     (rd_data),
        .single_error (rd_single),
        .double_error (rd_double)
    );

endmodule
