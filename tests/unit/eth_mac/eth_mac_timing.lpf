# ============================================================================
# eth_mac_timing.lpf  Pins and clock targets of the MAC harness
# ============================================================================

# ============================================================================
# Clocks, a third above the real frequencies
# ============================================================================
FREQUENCY PORT "rgmii_rxc"              167.0 MHz;
FREQUENCY PORT "eth_tx_clk"             167.0 MHz;
FREQUENCY PORT "eth_tx_clk90"           167.0 MHz;
FREQUENCY PORT "core_clk"               120.0 MHz;

# ============================================================================
# RGMII, sites and standards of port 0
# ============================================================================
LOCATE COMP "rgmii_rxc"              SITE "C17" ; # bank 0 PCLKT0_0
LOCATE COMP "rgmii_txc"              SITE "D17" ; # bank 0 PCLKC0_0
LOCATE COMP "rgmii_tx_ctl"           SITE "B17" ; # bank 0 PCLKC0_1
LOCATE COMP "rgmii_txd[0]"           SITE "B16" ; # bank 0 GR_PCLK0_1
LOCATE COMP "rgmii_txd[1]"           SITE "A16" ; # bank 0 GR_PCLK0_0
LOCATE COMP "rgmii_txd[2]"           SITE "D16" ; # bank 0
LOCATE COMP "rgmii_txd[3]"           SITE "C16" ; # bank 0
LOCATE COMP "rgmii_rx_ctl"           SITE "F16" ; # bank 0
LOCATE COMP "rgmii_rxd[0]"           SITE "E16" ; # bank 0
LOCATE COMP "rgmii_rxd[1]"           SITE "C15" ; # bank 0
LOCATE COMP "rgmii_rxd[2]"           SITE "A15" ; # bank 0
LOCATE COMP "rgmii_rxd[3]"           SITE "F15" ; # bank 0
IOBUF  PORT "rgmii_rxc"              IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_txc"              IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[0]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[1]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[2]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[3]"           IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "rgmii_rx_ctl"           IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[0]"           IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[1]"           IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[2]"           IO_TYPE=LVCMOS25;
IOBUF  PORT "rgmii_rxd[3]"           IO_TYPE=LVCMOS25;

# ============================================================================
# Harness pins
# ============================================================================
# The PLL outputs enter on the primary clock pins that ports 1 to 3 use for
# RXC, and the harness pins take sites of port 1 data pins. Both are free here
# because the harness holds port 0 alone.
LOCATE COMP "core_clk"               SITE "A17" ; # bank 0 PCLKT0_1
LOCATE COMP "eth_tx_clk"             SITE "A18" ; # bank 1 PCLKT1_0
LOCATE COMP "eth_tx_clk90"           SITE "E17" ; # bank 1 PCLKT1_1
LOCATE COMP "harness_rst"            SITE "D15" ; # bank 0
LOCATE COMP "serial_in"              SITE "B14" ; # bank 0
LOCATE COMP "fold_out"               SITE "A14" ; # bank 0
IOBUF  PORT "core_clk"               IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_tx_clk"             IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_tx_clk90"           IO_TYPE=LVCMOS25;
IOBUF  PORT "harness_rst"            IO_TYPE=LVCMOS25;
IOBUF  PORT "serial_in"              IO_TYPE=LVCMOS25;
IOBUF  PORT "fold_out"               IO_TYPE=LVCMOS25 SLEWRATE=FAST;
