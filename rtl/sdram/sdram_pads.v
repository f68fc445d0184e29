// ============================================================================
// sdram_pads.v  SDRAM pin registers and pad buffers
// ============================================================================

module sdram_pads (
    input  wire        sdram_clk,
    input  wire        sdram_capture_clk,

    input  wire        command_cke,
    input  wire        command_cs_n,
    input  wire        command_ras_n,
    input  wire        command_cas_n,
    input  wire        command_we_n,
    input  wire [1:0]  command_ba,
    input  wire [12:0] command_a,
    input  wire [39:0] write_beat,
    input  wire        write_drive,
    output reg  [39:0] read_beat,

    output wire        sdram_clk_pad,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [4:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq,
    inout  wire [7:0]  sdram_cb
);

    // ------------------------------------------------------------------------
    // Forwarded clock
    // ------------------------------------------------------------------------

    // Forwarded inverted, so the SDRAM samples command and data in the middle
    // of the cycle in which the output registers launched them.
    wire clock_out;

    ODDRX1F clock_register (
        .SCLK (sdram_clk),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b1),
        .Q    (clock_out)
    );

    OB clock_pad (.I(clock_out), .O(sdram_clk_pad));

    // ------------------------------------------------------------------------
    // Command and address
    // ------------------------------------------------------------------------

    wire [19:0] command_bits = {command_cke, command_cs_n, command_ras_n, command_cas_n,
                                command_we_n, command_ba, command_a};
    wire [19:0] command_out;
    wire [19:0] command_pins;

    genvar i;
    generate
        for (i = 0; i < 20; i = i + 1) begin : command_lane
            ODDRX1F out_register (
                .SCLK (sdram_clk),
                .RST  (1'b0),
                .D0   (command_bits[i]),
                .D1   (command_bits[i]),
                .Q    (command_out[i])
            );

            OB pad (.I(command_out[i]), .O(command_pins[i]));
        end
    endgenerate

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a} = command_pins;

    // Byte masks are never used, because every beat carries its own check bits.
    generate
        for (i = 0; i < 5; i = i + 1) begin : mask_lane
            OB pad (.I(1'b0), .O(sdram_dqm[i]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Data and check bits
    // ------------------------------------------------------------------------

    // The pin registers of DQ and CB run on the capture clock, because an
    // IOLOGIC has one clock for input and output. The capture clock lags
    // sdram_clk by 270 degrees, so write beats and the drive enable reach it
    // straight from sdram_clk registers, with 7.5 ns for the path.
    reg [1:0] release_pipe;

    // two stages release the pins two cycles after the last beat is taken
    always @(posedge sdram_capture_clk)
        release_pipe <= {release_pipe[0], !write_drive};

    wire [39:0] lane_pins_out;
    wire [39:0] lane_pins_in;
    wire [39:0] lane_capture;

    generate
        for (i = 0; i < 40; i = i + 1) begin : data_lane
            wire unused_fall;

            ODDRX1F out_register (
                .SCLK (sdram_capture_clk),
                .RST  (1'b0),
                .D0   (write_beat[i]),
                .D1   (write_beat[i]),
                .Q    (lane_pins_out[i])
            );

            if (i < 32) begin : dq
                BB pad (.I(lane_pins_out[i]), .T(release_pipe[1]), .O(lane_pins_in[i]), .B(sdram_dq[i]));
            end else begin : cb
                BB pad (.I(lane_pins_out[i]), .T(release_pipe[1]), .O(lane_pins_in[i]), .B(sdram_cb[i-32]));
            end

            IDDRX1F in_register (
                .D    (lane_pins_in[i]),
                .SCLK (sdram_capture_clk),
                .RST  (1'b0),
                .Q0   (lane_capture[i]),
                .Q1   (unused_fall)
            );
        end
    endgenerate

    // Read beats cross to sdram_clk on its falling edge, because the next
    // rising edge follows the capture edge by only 2.5 ns. The path from the
    // capture edge then has 7.5 ns and the half-cycle path 5 ns.
    reg [39:0] read_beat_fall;

    always @(negedge sdram_clk)
        read_beat_fall <= lane_capture;

    always @(posedge sdram_clk)
        read_beat <= read_beat_fall;

endmodule
