rtl/transport/admission_core.v
rtl/transport/admission_copy.v
rtl/transport/transport_engine.v
