rtl/frontend/packet_builder.v
tests/unit/packet_builder/link_source.v
tests/unit/packet_builder/tb_packet_builder.v
