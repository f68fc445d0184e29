rtl/common/files.f
rtl/sdram/files.f
sim/models/ecp5/io_timing.v
sim/models/ecp5/io_path.v
sim/models/ecp5/ODDRX1F.v
sim/models/ecp5/IDDRX1F.v
sim/models/ecp5/BB.v
sim/models/ecp5/OB.v
sim/models/sdram_model.v
tests/unit/sdram_controller/sdram_port_driver.v
tests/unit/sdram_controller/tb_sdram_controller.v
