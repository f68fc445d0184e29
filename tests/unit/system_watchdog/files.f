rtl/common/files.f
rtl/system/power_on_reset.v
rtl/system/watchdog.v
sim/models/ecp5/EHXPLLL.v
sim/models/ecp5/OSCG.v
tests/unit/system_watchdog/tb_system_watchdog.v
