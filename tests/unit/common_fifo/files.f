rtl/common/files.f
tests/unit/common_fifo/frame_fifo_bench.v
tests/unit/common_fifo/frame_fifo_spec_bench.v
tests/unit/common_fifo/frame_fifo_upset_bench.v
tests/unit/common_fifo/record_fifo_spec_bench.v
tests/unit/common_fifo/record_fifo_upset_bench.v
tests/unit/common_fifo/tb_common_fifo.v
