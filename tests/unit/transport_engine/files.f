rtl/common/files.f
rtl/transport/files.f
tests/unit/transport_engine/tb_transport_engine.v
