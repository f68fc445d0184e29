rtl/frontend/decode_8b10b.v
rtl/frontend/fe_symbol_aligner.v
rtl/frontend/fe_frame_parser.v
rtl/frontend/fe_link_receiver.v
rtl/frontend/packet_builder.v
