rtl/common/secded_encode.v
rtl/common/secded_decode.v
rtl/common/vote3.v
rtl/common/ram_sdp.v
rtl/transport/admission_core.v
rtl/transport/admission_copy.v
rtl/transport/transport_engine.v
tests/unit/transport_engine/tb_transport_engine.v
