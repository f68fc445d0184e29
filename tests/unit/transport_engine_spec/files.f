rtl/common/files.f
rtl/transport/files.f
tests/unit/transport_engine_spec/tb_transport_engine_spec.v
