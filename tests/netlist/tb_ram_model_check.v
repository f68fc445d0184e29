// ============================================================================
// tb_ram_model_check.v  Netlist RAM models against the RTL
// ============================================================================

`timescale 1ns / 1ps

module tb_ram_model_check;

    reg          clk;
    reg          wr_clk;
    reg  [4:0]   wr_en;
    reg  [11:0]  wr_addr;
    reg  [71:0]  wr_data;
    reg          rd_en;
    reg  [11:0]  rd_addr;
    wire [431:0] reference_data;
    wire [431:0] netlist_data;

    initial begin
        clk = 1'b0;
        forever #5.0 clk = !clk;
    end

    initial begin
        wr_clk = 1'b0;
        #1.3;
        forever #3.5 wr_clk = !wr_clk;
    end

    ram_model_check_top reference (
        .clk (clk), .wr_clk (wr_clk), .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data),
        .rd_en (rd_en), .rd_addr (rd_addr), .rd_data (reference_data)
    );

    ram_model_check_netlist netlist (
        .clk (clk), .wr_clk (wr_clk), .wr_en (wr_en), .wr_addr (wr_addr), .wr_data (wr_data),
        .rd_en (rd_en), .rd_addr (rd_addr), .rd_data (netlist_data)
    );

    // ========================================================================
    // Stimulus
    // ========================================================================
    // Addresses are drawn from a small window most of the time, so reads
    // often hit words written shortly before.
    integer seed;
    integer cycle;

    function [11:0] address;
        input integer draw;
        address = (draw[1:0] == 2'd0) ? $random(seed) : $random(seed) & 12'h03F;
    endfunction

    always @(negedge clk) begin
        wr_en   <= $random(seed);
        wr_addr <= address($random(seed));
        wr_data <= {$random(seed), $random(seed), $random(seed)};
        rd_en   <= ($random(seed) & 3) != 0;
        rd_addr <= address($random(seed));
    end

    // ========================================================================
    // Compare
    // ========================================================================
    integer passed;
    integer failed;

    initial begin
        seed    = 5;
        passed  = 0;
        failed  = 0;
        wr_en   = 5'd0;
        wr_addr = 12'd0;
        wr_data = 72'd0;
        rd_en   = 1'b0;
        rd_addr = 12'd0;
        for (cycle = 0; cycle < 6000; cycle = cycle + 1) begin
            @(posedge clk);
            #1.0;
            if (cycle > 2) begin
                if (netlist_data === reference_data)
                    passed = passed + 1;
                else begin
                    failed = failed + 1;
                    if (failed <= 5)
                        $display("%0t FAIL read data %h, expected %h", $time, netlist_data, reference_data);
                end
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
