rtl/common/files.f
rtl/system/counter_ram.v
rtl/system/scrubber.v
tests/unit/system_scrubber/tb_system_scrubber.v
