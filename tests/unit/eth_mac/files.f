rtl/common/files.f
sim/models/ecp5/io_timing.v
sim/models/ecp5/io_path.v
sim/models/ecp5/IDDRX1F.v
sim/models/ecp5/ODDRX1F.v
sim/models/ecp5/DELAYF.v
rtl/mac/files.f
sim/models/rgmii_phy.v
tests/unit/eth_mac/tb_eth_mac.v
