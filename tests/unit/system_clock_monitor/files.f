rtl/common/files.f
rtl/system/clock_monitor.v
tests/unit/system_clock_monitor/tb_system_clock_monitor.v
