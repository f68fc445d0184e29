rtl/common/files.f
tests/unit/common/tb_common.v
