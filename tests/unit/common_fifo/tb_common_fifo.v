// ============================================================================
// tb_common_fifo.v  Frame and record FIFO tests
// ============================================================================
`timescale 1ns/1ps

module tb_common_fifo;

    // 90 MHz and 125 MHz, each way round, with unrelated start phases
    wire [31:0] passed [0:12];
    wire [31:0] failed [0:12];
    wire [12:0] done;

    frame_fifo_bench #(.WR_HALF(5.5556), .RD_HALF(3.9998), .RD_START(1.1)) frame_up (
        .passed (passed[0]), .failed (failed[0]), .done (done[0]));

    frame_fifo_bench #(.WR_HALF(3.9998), .RD_HALF(5.5556), .RD_START(3.7)) frame_down (
        .passed (passed[1]), .failed (failed[1]), .done (done[1]));

    // another read clock phase
    frame_fifo_bench #(.WR_HALF(5.5556), .RD_HALF(3.9998), .RD_START(2.3)) frame_phase (
        .passed (passed[2]), .failed (failed[2]), .done (done[2]));

    // read-ahead words kept on a stall, as in the SDRAM write buffer
    frame_fifo_bench #(.WR_HALF(5.5556), .RD_HALF(5.0), .RD_START(1.7), .FLUSH_ON_STALL(0)) frame_hold (
        .passed (passed[3]), .failed (failed[3]), .done (done[3]));

    // checks from the specification, both clock ratios and both stall modes
    frame_fifo_spec_bench #(.WR_HALF(5.5556), .RD_HALF(3.9998), .RD_START(1.3)) spec_up (
        .passed (passed[4]), .failed (failed[4]), .done (done[4]));

    frame_fifo_spec_bench #(.WR_HALF(5.0), .RD_HALF(5.5556), .RD_START(2.9)) spec_down (
        .passed (passed[5]), .failed (failed[5]), .done (done[5]));

    frame_fifo_spec_bench #(.WR_HALF(5.5556), .RD_HALF(5.0), .RD_START(0.7), .FLUSH_ON_STALL(0)) spec_hold (
        .passed (passed[6]), .failed (failed[6]), .done (done[6]));

    // Record FIFO from its specification: writes faster, reads faster and
    // near equal. The start phases keep the edges of the two clocks apart.
    record_fifo_spec_bench #(.WR_HALF(4.0), .RD_HALF(5.5556), .RD_START(1.13), .SEED(11)) record_down (
        .passed (passed[7]), .failed (failed[7]), .done (done[7]));

    record_fifo_spec_bench #(.WR_HALF(5.5556), .RD_HALF(4.0), .RD_START(2.31), .SEED(23)) record_up (
        .passed (passed[8]), .failed (failed[8]), .done (done[8]));

    record_fifo_spec_bench #(.WR_HALF(5.0), .RD_HALF(5.05), .RD_START(0.73), .SEED(37)) record_near (
        .passed (passed[9]), .failed (failed[9]), .done (done[9]));

    // upsets outside the pointers, 125 MHz writes and 90 MHz reads
    record_fifo_upset_bench #(.WR_HALF(4.0), .RD_HALF(5.5556), .RD_START(1.37)) record_upset (
        .passed (passed[10]), .failed (failed[10]), .done (done[10]));

    // frame FIFO reset upsets and scrub in a write reset, both stall modes
    frame_fifo_upset_bench #(.WR_HALF(4.0), .RD_HALF(5.5556), .RD_START(1.37)) frame_upset (
        .passed (passed[11]), .failed (failed[11]), .done (done[11]));

    frame_fifo_upset_bench #(.WR_HALF(5.5556), .RD_HALF(4.0), .RD_START(2.61), .FLUSH_ON_STALL(0)) frame_upset_hold (
        .passed (passed[12]), .failed (failed[12]), .done (done[12]));

    integer total_passed;
    integer total_failed;
    integer bench;

    initial begin
        wait (&done);
        #10;
        total_passed = 0;
        total_failed = 0;
        for (bench = 0; bench < 13; bench = bench + 1) begin
            total_passed = total_passed + passed[bench];
            total_failed = total_failed + failed[bench];
        end
        $display("%0d passed, %0d failed", total_passed, total_failed);
        $finish;
    end

    // a bench that never finishes is itself a failure
    initial begin
        #20000000;
        total_passed = 0;
        total_failed = 1;
        for (bench = 0; bench < 13; bench = bench + 1) begin
            total_passed = total_passed + passed[bench];
            total_failed = total_failed + failed[bench];
        end
        $display("FAIL timeout, benches done %b", done);
        $display("%0d passed, %0d failed", total_passed, total_failed);
        $finish;
    end

endmodule
