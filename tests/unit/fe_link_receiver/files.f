rtl/common/files.f
rtl/frontend/decode_8b10b.v
rtl/frontend/fe_symbol_aligner.v
rtl/frontend/fe_frame_parser.v
rtl/frontend/fe_link_receiver.v
sim/models/ecp5/DELAYF.v
sim/models/ecp5/IDDRX2F.v
sim/models/ecp5/ECLKSYNCB.v
sim/models/ecp5/CLKDIVF.v
sim/models/fe_sender.v
tests/unit/fe_link_receiver/tb_fe_link_receiver.v
