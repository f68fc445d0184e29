rtl/common/files.f
rtl/datapath/files.f
tests/unit/port_datapath/tb_port_datapath.v
