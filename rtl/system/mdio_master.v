// ============================================================================
// mdio_master.v  Clause 22 management interface master
// ============================================================================

module mdio_master #(
    parameter HALF_PERIOD = 10
) (
    input  wire        reg_clk,
    input  wire        reg_rst,

    input  wire        start,
    input  wire        read,
    input  wire [4:0]  phy,
    input  wire [4:0]  register,
    input  wire [15:0] wdata,
    output wire        busy,
    output reg  [15:0] rdata,

    output reg         mdc,
    output reg         mdio_out,
    output reg         mdio_oe,
    input  wire        mdio_in
);

    wire mdio_sampled;

    sync_bit sync_mdio (
        .clk (reg_clk),
        .rst (reg_rst),
        .d   (mdio_in),
        .q   (mdio_sampled)
    );

    reg [6:0]  bit_index;
    reg [4:0]  phase;
    reg [63:0] frame;
    reg        reading;
    reg        active;

    assign busy = active;

    // The PHY drives read data up to 300 ns after MDC rises, so data is
    // taken just before the next rising edge. The synchronizer adds 40 ns.
    always @(posedge reg_clk or posedge reg_rst)
        if (reg_rst) begin
            bit_index <= 7'd0;
            phase     <= 5'd0;
            frame     <= 64'd0;
            reading   <= 1'b0;
            active    <= 1'b0;
            rdata     <= 16'd0;
            mdc       <= 1'b0;
            mdio_out  <= 1'b1;
            mdio_oe   <= 1'b0;
        end else if (!active) begin
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;
            if (start) begin
                active    <= 1'b1;
                reading   <= read;
                bit_index <= 7'd0;
                phase     <= 5'd0;
                frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                              read ? 2'b11 : 2'b10, read ? 16'hFFFF : wdata};
            end
        end else begin
            phase <= (phase == 2*HALF_PERIOD - 1) ? 5'd0 : phase + 5'd1;

            // low phase: drive the bit
            if (phase == 5'd0) begin
                mdc      <= 1'b0;
                mdio_out <= frame[63];
                mdio_oe  <= !(reading && bit_index >= 7'd46);
            end

            // rising edge: sample, then move on
            if (phase == HALF_PERIOD) begin
                mdc <= 1'b1;
                if (reading && bit_index >= 7'd48)
                    rdata <= {rdata[14:0], mdio_sampled};
            end

            if (phase == 2*HALF_PERIOD - 1) begin
                frame     <= {frame[62:0], 1'b1};
                bit_index <= bit_index + 7'd1;
                if (bit_index == 7'd63) begin
                    active  <= 1'b0;
                    mdio_oe <= 1'b0;
                end
            end
        end

endmodule
