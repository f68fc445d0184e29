rtl/common/files.f
rtl/system/copy_flag.v
rtl/system/spi_slave.v
rtl/system/regbus.v
rtl/system/config_copy.v
rtl/system/config_next.v
rtl/system/counter_ram.v
rtl/system/core_registers.v
sim/models/spi_master.v
tests/unit/system_regbus/tb_system_regbus.v
