// ============================================================================
// spi_master.v  Behavioural SPI master for register access
// ============================================================================

`timescale 1ns / 1ps

module spi_master #(
    parameter real HALF_PERIOD = 50.0
) (
    output reg  sck,
    output reg  cs_n,
    output reg  mosi,
    input  wire miso
);

    initial begin
        sck  = 1'b0;
        cs_n = 1'b1;
        mosi = 1'b0;
    end

    // one byte, mode 0, MSB first
    task transfer_byte;
        input  [7:0] out_byte;
        output [7:0] in_byte;
        integer      bit_index;
        begin
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                mosi = out_byte[bit_index];
                #(HALF_PERIOD);
                sck = 1'b1;
                in_byte[bit_index] = miso;
                #(HALF_PERIOD);
                sck = 1'b0;
            end
        end
    endtask

    task write;
        input [15:0] address;
        input [31:0] data;
        reg   [7:0]  unused;
        begin
            cs_n = 1'b0;
            #(HALF_PERIOD);
            transfer_byte(8'h02, unused);
            transfer_byte(address[15:8], unused);
            transfer_byte(address[7:0], unused);
            transfer_byte(data[31:24], unused);
            transfer_byte(data[23:16], unused);
            transfer_byte(data[15:8], unused);
            transfer_byte(data[7:0], unused);
            #(HALF_PERIOD);
            cs_n = 1'b1;
            #(4.0 * HALF_PERIOD);
        end
    endtask

    task read;
        input  [15:0] address;
        output [31:0] data;
        reg    [7:0]  unused;
        begin
            cs_n = 1'b0;
            #(HALF_PERIOD);
            transfer_byte(8'h03, unused);
            transfer_byte(address[15:8], unused);
            transfer_byte(address[7:0], unused);
            transfer_byte(8'h00, unused);
            transfer_byte(8'h00, data[31:24]);
            transfer_byte(8'h00, data[23:16]);
            transfer_byte(8'h00, data[15:8]);
            transfer_byte(8'h00, data[7:0]);
            #(HALF_PERIOD);
            cs_n = 1'b1;
            #(4.0 * HALF_PERIOD);
        end
    endtask

    // A frame cut after the given number of bits, for reset and abort tests.
    task partial;
        input [63:0] frame;
        input integer bits;
        integer       index;
        begin
            cs_n = 1'b0;
            #(HALF_PERIOD);
            for (index = 0; index < bits; index = index + 1) begin
                mosi = frame[63 - index];
                #(HALF_PERIOD);
                sck = 1'b1;
                #(HALF_PERIOD);
                sck = 1'b0;
            end
            #(HALF_PERIOD);
            cs_n = 1'b1;
            #(4.0 * HALF_PERIOD);
        end
    endtask

endmodule
