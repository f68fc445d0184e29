rtl/common/files.f
tests/unit/common_ecc/tb_common_ecc.v
