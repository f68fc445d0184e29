rtl/common/files.f
rtl/datapath/port_datapath.v
tests/unit/port_datapath/tb_port_datapath.v
