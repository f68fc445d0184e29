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
    // IOLOGIC has one clock for input and output. Write data crosses from
    // sdram_clk through a falling-edge register, which leaves half a period
    // each way for a capture phase between 0 and 180 degrees.
    reg [39:0] write_beat_fall;
    reg        write_drive_fall;

    always @(negedge sdram_clk) begin
        write_beat_fall  <= write_beat;
        write_drive_fall <= write_drive;
    end

    // Two stages on the enable match the output register latency of the data.
    reg [1:0] release_pipe;

    always @(posedge sdram_capture_clk)
        release_pipe <= {release_pipe[0], !write_drive_fall};

    wire [39:0] lane_pins_out;
    wire [39:0] lane_pins_in;
    wire [39:0] lane_capture;

    generate
        for (i = 0; i < 40; i = i + 1) begin : data_lane
            wire unused_fall;

            ODDRX1F out_register (
                .SCLK (sdram_capture_clk),
                .RST  (1'b0),
                .D0   (write_beat_fall[i]),
                .D1   (write_beat_fall[i]),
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

    // capture to sdram_clk, fixed phase from one PLL
    always @(posedge sdram_clk)
        read_beat <= lane_capture;

endmodule
