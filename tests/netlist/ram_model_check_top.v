// ============================================================================
// ram_model_check_top.v  Block RAM shapes of the design, for model checks
// ============================================================================

module ram_model_check_top (
    input  wire         clk,
    input  wire         wr_clk,
    input  wire [4:0]   wr_en,
    input  wire [11:0]  wr_addr,
    input  wire [71:0]  wr_data,
    input  wire         rd_en,
    input  wire [11:0]  rd_addr,
    output wire [431:0] rd_data
);

    // ========================================================================
    // Single-clock RAMs, 4,096, 2,048 and 1,024 words
    // ========================================================================
    ram_sdp #(.WIDTH(72), .ADDR_WIDTH(12)) deep (
        .clk (clk), .wr_en (wr_en[0]), .wr_addr (wr_addr), .wr_data (wr_data),
        .rd_en (rd_en), .rd_addr (rd_addr), .rd_data (rd_data[71:0])
    );

    ram_sdp #(.WIDTH(72), .ADDR_WIDTH(11)) staging (
        .clk (clk), .wr_en (wr_en[1]), .wr_addr (wr_addr[10:0]), .wr_data (wr_data),
        .rd_en (rd_en), .rd_addr (rd_addr[10:0]), .rd_data (rd_data[143:72])
    );

    ram_sdp #(.WIDTH(72), .ADDR_WIDTH(10)) table_ram (
        .clk (clk), .wr_en (wr_en[2]), .wr_addr (wr_addr[9:0]), .wr_data (wr_data),
        .rd_en (rd_en), .rd_addr (rd_addr[9:0]), .rd_data (rd_data[215:144])
    );

    // ========================================================================
    // Dual-clock RAM, 512 words
    // ========================================================================
    ram_sdp_dc #(.WIDTH(72), .ADDR_WIDTH(9)) fifo_ram (
        .wr_clk (wr_clk), .wr_en (wr_en[3]), .wr_addr (wr_addr[8:0]), .wr_data (wr_data),
        .rd_clk (clk), .rd_en (rd_en), .rd_addr (rd_addr[8:0]), .rd_data (rd_data[287:216])
    );

    // ========================================================================
    // Staging RAM with write-back on the read port, 2,048 words
    // ========================================================================
    // Its owner never writes both ports, or writes one and reads the other,
    // at one address in one cycle.
    wire apart = wr_addr[10:0] != rd_addr[10:0];

    staging_memory #(.WIDTH(72), .ADDR_WIDTH(11)) write_back (
        .clk (clk), .wr_en (wr_en[1] && apart), .wr_addr (wr_addr[10:0]), .wr_data (wr_data),
        .rd_en (rd_en), .rd_addr (rd_addr[10:0]), .rd_data (rd_data[431:360]),
        .back_en (wr_en[4] && apart), .back_data ({wr_data[35:0], wr_data[71:36]})
    );

    // ========================================================================
    // ROM with contents, 512 words
    // ========================================================================
    reg [71:0] rom [0:511];
    reg [71:0] rom_data;

    integer word;
    initial
        for (word = 0; word < 512; word = word + 1)
            rom[word] = {word[7:0] ^ 8'h5A, word[8:0], 9'h1A5 - word[8:0], ~word[8:0], 9'h0F0 ^ word[8:0],
                         word[8:0] + 9'd77, 9'h155 & word[8:0], 9'h0AA | word[8:0]};

    always @(posedge clk)
        if (rd_en)
            rom_data <= rom[rd_addr[8:0]];

    assign rd_data[359:288] = rom_data;

endmodule
