// ============================================================================
// eth_crc32.v  Ethernet FCS update, one byte
// ============================================================================

module eth_crc32 (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output wire [31:0] crc_out
);

    // Reflected polynomial 0xEDB88320, bit 0 of the byte first
    function [31:0] crc_step;
        input [31:0] crc;
        input [7:0]  byte_in;
        integer i;
        reg [31:0] c;
        begin
            c = crc ^ {24'h000000, byte_in};
            for (i = 0; i < 8; i = i + 1)
                c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
            crc_step = c;
        end
    endfunction

    assign crc_out = crc_step(crc_in, data);

endmodule
