// ============================================================================
// spi_slave.v  Oversampled SPI slave, mode 0
// ============================================================================

module spi_slave (
    input  wire        reg_clk,
    input  wire        reg_rst,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso,

    output wire        bus_valid,
    output reg         bus_write,
    output reg  [15:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire [31:0] bus_rdata
);

    localparam [7:0] COMMAND_WRITE = 8'h02;
    localparam [7:0] COMMAND_READ  = 8'h03;

    // Pad synchronizers without reset, so that after a reset the slave knows
    // whether CS_N was already low and can skip a frame it only saw in part.
    wire sck;
    wire cs_n;
    wire mosi;

    sync_bit sync_sck (
        .clk (reg_clk),
        .rst (1'b0),
        .d   (spi_sck),
        .q   (sck)
    );

    sync_bit sync_cs_n (
        .clk (reg_clk),
        .rst (1'b0),
        .d   (spi_cs_n),
        .q   (cs_n)
    );

    sync_bit sync_mosi (
        .clk (reg_clk),
        .rst (1'b0),
        .d   (spi_mosi),
        .q   (mosi)
    );

    reg  sck_last;
    wire sck_rise = sck && !sck_last;

    always @(posedge reg_clk or posedge reg_rst)
        if (reg_rst)
            sck_last <= 1'b0;
        else
            sck_last <= sck;

    // frame shifter
    reg  [6:0]  bit_count;
    reg  [31:0] shift_in;
    reg  [7:0]  command;
    reg  [31:0] shift_out;
    reg         armed;
    reg         valid_next;
    wire [2:0]  valid_copies;
    wire [31:0] shifted = {shift_in[30:0], mosi};

    // The request strobe is held three times and voted, so that one upset
    // cannot repeat the last access.
    assign bus_valid = (valid_copies[0] & valid_copies[1]) | (valid_copies[0] & valid_copies[2])
                       | (valid_copies[1] & valid_copies[2]);

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : valid_copy
            (* keep_hierarchy *)
            copy_flag flag (
                .clk (reg_clk),
                .rst (reg_rst),
                .d   (valid_next),
                .q   (valid_copies[c])
            );
        end
    endgenerate

    always @(*) begin
        valid_next = 1'b0;
        if (!cs_n && sck_rise && armed) begin
            if (bit_count == 7'd23 && command == COMMAND_READ)
                valid_next = 1'b1;
            if (bit_count == 7'd55 && command == COMMAND_WRITE)
                valid_next = 1'b1;
        end
    end

    always @(posedge reg_clk or posedge reg_rst)
        if (reg_rst) begin
            bit_count <= 7'd0;
            armed     <= 1'b0;
            shift_in  <= 32'd0;
            command   <= 8'd0;
            shift_out <= 32'd0;
            spi_miso  <= 1'b0;
            bus_write <= 1'b0;
            bus_addr  <= 16'd0;
            bus_wdata <= 32'd0;
        end else begin
            if (cs_n) begin
                bit_count <= 7'd0;
                armed     <= 1'b1;
                spi_miso  <= 1'b0;
            end else if (sck_rise && armed) begin
                shift_in <= shifted;
                if (bit_count != 7'd127)
                    bit_count <= bit_count + 7'd1;

                if (bit_count == 7'd7)
                    command <= shifted[7:0];

                // address complete: a read is issued now and answered during the dummy byte
                if (bit_count == 7'd23) begin
                    bus_addr <= shifted[15:0];
                    if (command == COMMAND_READ)
                        bus_write <= 1'b0;
                end

                if (bit_count == 7'd55 && command == COMMAND_WRITE) begin
                    bus_write <= 1'b1;
                    bus_wdata <= shifted;
                end

                // MISO changes just after the master has sampled on the rising edge
                if (bit_count == 7'd31 && command == COMMAND_READ) begin
                    shift_out <= {bus_rdata[30:0], 1'b0};
                    spi_miso  <= bus_rdata[31];
                end else begin
                    shift_out <= {shift_out[30:0], 1'b0};
                    spi_miso  <= shift_out[31];
                end
            end
        end

endmodule
