rtl/datapath/staging_memory.v
rtl/datapath/staging_ram.v
rtl/datapath/port_datapath.v
