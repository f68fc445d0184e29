rtl/common/files.f
rtl/system/counter_ram.v
tests/unit/system_counters/tb_system_counters.v
