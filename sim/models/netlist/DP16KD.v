// ============================================================================
// DP16KD.v  Block RAM model for netlist simulation
// ============================================================================

`timescale 1ns / 1ps

module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";
    parameter GSR                 = "ENABLED";
    parameter INIT_DATA           = "STATIC";
    parameter WID                 = 0;
    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;

    // ========================================================================
    // Pins
    // ========================================================================
    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        clock_a   = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire        clock_b   = (CLKBMUX == "INV") ? !CLKB : CLKB;
    wire        enable_a  = CEA && {CSA2, CSA1, CSA0} == 3'b000;
    wire        enable_b  = CEB && {CSB2, CSB1, CSB0} == 3'b000;

    reg  [17:0] out_a;
    reg  [17:0] out_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

    // ========================================================================
    // Configuration check
    // ========================================================================
    // Only the modes that synthesis produces for this design are modelled.
    // Anything else stops the run instead of simulating an approximation.
    localparam WIDE = (DATA_WIDTH_A == 36);

    initial
        if (!(DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)) ||
            REGMODE_A != "NOREG" || REGMODE_B != "NOREG" ||
            CSDECODE_A != "0b000" || CSDECODE_B != "0b000") begin
            $display("FAIL DP16KD %m: unsupported mode, widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
            $finish;
        end

    always @(posedge clock_b)
        if (WIDE && enable_b && WEB) begin
            $display("FAIL DP16KD %m: write on port B of a 36-bit RAM is not modelled");
            $finish;
        end

    // ========================================================================
    // Contents
    // ========================================================================
    // Each INITVAL holds 16 words of 18 bits, one in every 20-bit field. A
    // 36-bit word n is stored as words 2n (bits 17:0) and 2n+1 (bits 35:18).
    localparam [20479:0] INIT_ALL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    reg [17:0] memory [0:1023];

    integer index;

    initial begin
        for (index = 0; index < 1024; index = index + 1)
            memory[index] = INIT_ALL[320 * (index / 16) + 20 * (index % 16) +: 18];
        out_a = 18'd0;
        out_b = 18'd0;
    end

    // ========================================================================
    // Addressing
    // ========================================================================
    // A 9-bit port selects the half word with address bit 3. An 18-bit port
    // uses address bits 1:0 as byte enables, a 36-bit port bits 3:0.
    wire [9:0]  word_a     = WIDE ? {address_a[13:5], 1'b0} : address_a[13:4];
    wire [9:0]  word_b     = WIDE ? {address_b[13:5], 1'b0} : address_b[13:4];
    wire [1:0]  lanes_low  = (DATA_WIDTH_A == 9) ? (address_a[3] ? 2'b10 : 2'b01) : address_a[1:0];
    wire [1:0]  lanes_high = address_a[3:2];
    wire [17:0] write_low  = (DATA_WIDTH_A == 9) ? {data_a[8:0], data_a[8:0]} : data_a;

    wire [1:0]  lanes_b    = (DATA_WIDTH_B == 9) ? (address_b[3] ? 2'b10 : 2'b01) : address_b[1:0];
    wire [17:0] write_b    = (DATA_WIDTH_B == 9) ? {data_b[8:0], data_b[8:0]} : data_b;

    wire [17:0] stored_a   = memory[word_a];
    wire [17:0] stored_b   = memory[word_b];
    wire [17:0] stored_b1  = memory[word_b + 10'd1];
    wire [17:0] merged_a   = {lanes_low[1] ? write_low[17:9] : stored_a[17:9],
                              lanes_low[0] ? write_low[8:0]  : stored_a[8:0]};
    wire [17:0] merged_b   = {lanes_b[1] ? write_b[17:9] : stored_b[17:9],
                              lanes_b[0] ? write_b[8:0]  : stored_b[8:0]};

    // ========================================================================
    // Write, port A
    // ========================================================================
    // Each port writes only its own half words, because a 9-bit write on the
    // other port may change the other half of the same word in that cycle.
    always @(posedge clock_a)
        if (enable_a && WEA) begin
            if (lanes_low[0])
                memory[word_a][8:0] <= write_low[8:0];
            if (lanes_low[1])
                memory[word_a][17:9] <= write_low[17:9];
            if (WIDE) begin
                if (lanes_high[0])
                    memory[word_a + 10'd1][8:0] <= data_b[8:0];
                if (lanes_high[1])
                    memory[word_a + 10'd1][17:9] <= data_b[17:9];
            end
        end

    // ========================================================================
    // Write, port B
    // ========================================================================
    // Writes of both ports to one word in one cycle are not modelled.
    always @(posedge clock_b)
        if (!WIDE && enable_b && WEB) begin
            if (lanes_b[0])
                memory[word_b][8:0] <= write_b[8:0];
            if (lanes_b[1])
                memory[word_b][17:9] <= write_b[17:9];
        end

    // ========================================================================
    // Read data
    // ========================================================================
    function [17:0] narrow;
        input integer width;
        input         half;
        input [17:0]  word;
        narrow = (width != 9) ? word : half ? {9'd0, word[17:9]} : {9'd0, word[8:0]};
    endfunction

    wire [17:0] read_a = !WEA || WRITEMODE_A == "READBEFOREWRITE" ? narrow(DATA_WIDTH_A, address_a[3], stored_a) :
                         WRITEMODE_A == "WRITETHROUGH"            ? narrow(DATA_WIDTH_A, address_a[3], merged_a) : out_a;
    wire [17:0] read_b = !WEB || WRITEMODE_B == "READBEFOREWRITE" ? narrow(DATA_WIDTH_B, address_b[3], stored_b) :
                         WRITEMODE_B == "WRITETHROUGH"            ? narrow(DATA_WIDTH_B, address_b[3], merged_b) : out_b;

    // The output latches clear on their port reset, at once in ASYNC mode.
    wire reset_a       = WIDE ? 1'b0 : RSTA;
    wire reset_b       = RSTB;
    wire async_reset_a = RESETMODE == "ASYNC" && reset_a;
    wire async_reset_b = RESETMODE == "ASYNC" && reset_b;

    generate
        if (WIDE) begin : pseudo_dual_port
            always @(posedge clock_b or posedge async_reset_b)
                if (reset_b) begin
                    out_a <= 18'd0;
                    out_b <= 18'd0;
                end else if (enable_b) begin
                    out_a <= stored_b;
                    out_b <= stored_b1;
                end
        end else begin : true_dual_port
            always @(posedge clock_a or posedge async_reset_a)
                if (reset_a)
                    out_a <= 18'd0;
                else if (enable_a)
                    out_a <= read_a;

            always @(posedge clock_b or posedge async_reset_b)
                if (reset_b)
                    out_b <= 18'd0;
                else if (enable_b)
                    out_b <= read_b;
        end
    endgenerate

endmodule
