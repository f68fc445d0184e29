rtl/common/files.f
rtl/frontend/files.f
rtl/transport/files.f
rtl/datapath/files.f
rtl/sdram/files.f
rtl/mac/files.f
rtl/system/copy_flag.v
rtl/system/spi_slave.v
rtl/system/regbus.v
rtl/system/config_copy.v
rtl/system/config_next.v
rtl/system/counter_ram.v
rtl/system/core_registers.v
rtl/system/scrubber.v
rtl/system/clock_monitor.v
rtl/system/power_on_reset.v
rtl/system/watchdog.v
rtl/system/mdio_master.v
rtl/system/readout_top.v
