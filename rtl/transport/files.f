rtl/transport/lean_microcode_rom.v
rtl/transport/admission_copy_lean.v
rtl/transport/transport_engine.v
