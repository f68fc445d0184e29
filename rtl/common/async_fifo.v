// ============================================================================
// async_fifo.v  Gray-pointer dual-clock FIFO, first word fall-through
// ============================================================================

module async_fifo #(
    parameter WIDTH      = 72,
    parameter ADDR_WIDTH = 9,
    parameter LUTRAM     = 0
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_valid,
    output wire                  wr_ready,
    input  wire [WIDTH-1:0]      wr_data,
    output wire [ADDR_WIDTH:0]   wr_level,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    output wire                  rd_valid,
    input  wire                  rd_ready,
    output wire [WIDTH-1:0]      rd_data,
    output wire [ADDR_WIDTH:0]   rd_level
);

    // joint reset: either side's reset holds both sides
    wire wr_side_rst;
    wire rd_side_rst;

    reset_sync wr_reset (
        .clk     (wr_clk),
        .arst_in (wr_rst | rd_rst),
        .rst     (wr_side_rst)
    );

    reset_sync rd_reset (
        .clk     (rd_clk),
        .arst_in (wr_rst | rd_rst),
        .rst     (rd_side_rst)
    );

    function [ADDR_WIDTH:0] to_gray;
        input [ADDR_WIDTH:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    function [ADDR_WIDTH:0] from_gray;
        input [ADDR_WIDTH:0] value;
        integer i;
        begin
            from_gray[ADDR_WIDTH] = value[ADDR_WIDTH];
            for (i = ADDR_WIDTH - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i+1] ^ value[i];
        end
    endfunction

    // pointers
    reg  [ADDR_WIDTH:0] wr_pointer;
    reg  [ADDR_WIDTH:0] wr_gray;
    reg  [ADDR_WIDTH:0] rd_pointer;
    reg  [ADDR_WIDTH:0] rd_gray;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] rd_gray_meta;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] rd_gray_sync;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] wr_gray_meta;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] wr_gray_sync;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // Full is compared in Gray code, which keeps the conversion and the
    // subtraction off the write enable. One lap ahead differs in the two
    // top bits only.
    wire full  = wr_gray == {~rd_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_sync[ADDR_WIDTH-2:0]};
    wire write = wr_valid && wr_ready;

    assign wr_ready = !wr_side_rst && !full;
    assign wr_level = wr_pointer - from_gray(rd_gray_sync);

    always @(posedge wr_clk or posedge wr_side_rst)
        if (wr_side_rst) begin
            wr_pointer   <= 0;
            wr_gray      <= 0;
            rd_gray_meta <= 0;
            rd_gray_sync <= 0;
        end else begin
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
            if (write) begin
                wr_pointer <= wr_pointer + 1'b1;
                wr_gray    <= to_gray(wr_pointer + 1'b1);
            end
        end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    wire                empty = rd_gray == wr_gray_sync;
    wire                fetch;

    always @(posedge rd_clk or posedge rd_side_rst)
        if (rd_side_rst) begin
            rd_pointer   <= 0;
            rd_gray      <= 0;
            wr_gray_meta <= 0;
            wr_gray_sync <= 0;
        end else begin
            wr_gray_meta <= wr_gray;
            wr_gray_sync <= wr_gray_meta;
            if (fetch) begin
                rd_pointer <= rd_pointer + 1'b1;
                rd_gray    <= to_gray(rd_pointer + 1'b1);
            end
        end

    // ------------------------------------------------------------------------
    // Storage and output
    // ------------------------------------------------------------------------

    // Distributed RAM is read asynchronously at the read pointer, so the
    // head word is presented straight from the RAM. A slot becomes visible
    // only after its write has crossed two synchronizer stages, and the
    // writer never reuses a slot that is still held.
    generate
        if (LUTRAM) begin : lut_storage
            assign fetch    = !rd_side_rst && !empty && rd_ready;
            assign rd_valid = !rd_side_rst && !empty;
            assign rd_level = from_gray(wr_gray_sync) - rd_pointer;

            ram_lut_dc #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) memory (
                .wr_clk  (wr_clk),
                .wr_en   (write),
                .wr_addr (wr_pointer[ADDR_WIDTH-1:0]),
                .wr_data (wr_data),
                .rd_addr (rd_pointer[ADDR_WIDTH-1:0]),
                .rd_data (rd_data)
            );
        end else begin : block_storage
            // the block RAM output register is the fall-through stage
            reg              out_valid;
            wire [WIDTH-1:0] memory_data;

            assign fetch    = !rd_side_rst && !empty && (!out_valid || rd_ready);
            assign rd_valid = out_valid && !rd_side_rst;
            assign rd_level = from_gray(wr_gray_sync) - rd_pointer + out_valid;

            always @(posedge rd_clk or posedge rd_side_rst)
                if (rd_side_rst)
                    out_valid <= 1'b0;
                else if (fetch)
                    out_valid <= 1'b1;
                else if (rd_ready)
                    out_valid <= 1'b0;

            ram_sdp_dc #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) memory (
                .wr_clk  (wr_clk),
                .wr_en   (write),
                .wr_addr (wr_pointer[ADDR_WIDTH-1:0]),
                .wr_data (wr_data),
                .rd_clk  (rd_clk),
                .rd_en   (fetch),
                .rd_addr (rd_pointer[ADDR_WIDTH-1:0]),
                .rd_data (memory_data)
            );

            assign rd_data = memory_data;
        end
    endgenerate

endmodule
