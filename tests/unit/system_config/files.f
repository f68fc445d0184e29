rtl/common/files.f
rtl/system/config_copy.v
rtl/system/config_next.v
rtl/system/counter_ram.v
rtl/system/core_registers.v
tests/unit/system_config/tb_system_config.v
