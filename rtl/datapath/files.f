rtl/datapath/port_datapath.v
