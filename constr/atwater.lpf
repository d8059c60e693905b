# =============================================================================
#  atwater.lpf   Pins, I/O standards and clocks, CABGA381
# =============================================================================

# Trellis sets DRIVE only on 3.3 V pins, so the 2.5 V outputs carry SLEWRATE
# alone and keep the default drive strength.
#
# The complement pins of the clock inputs in use (PCLKC of every RXC pin,
# B6 beside ref_clk_25, B20 beside fx3_pclk) are left unconnected to keep
# switching noise off the clock inputs.

# =============================================================================
#  Board reference and PPS, bank 0 (3.3 V)
# =============================================================================
FREQUENCY PORT "ref_clk_25" 25 MHZ;

LOCATE COMP "ref_clk_25"       SITE "A6";    IOBUF PORT "ref_clk_25"       IO_TYPE=LVCMOS33;
LOCATE COMP "pps_in"           SITE "D9";    IOBUF PORT "pps_in"           IO_TYPE=LVCMOS33;

# =============================================================================
#  RGMII port 0, bank 7 (2.5 V)
# =============================================================================
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;

LOCATE COMP "rgmii_rxc[0]"     SITE "F2";    IOBUF PORT "rgmii_rxc[0]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[0]"  SITE "H4";    IOBUF PORT "rgmii_rx_ctl[0]"  IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]"     SITE "G5";    IOBUF PORT "rgmii_rxd[0]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]"     SITE "H5";    IOBUF PORT "rgmii_rxd[1]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]"     SITE "H3";    IOBUF PORT "rgmii_rxd[2]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]"     SITE "C1";    IOBUF PORT "rgmii_rxd[3]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[0]"     SITE "F4";    IOBUF PORT "rgmii_txc[0]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[0]"  SITE "E3";    IOBUF PORT "rgmii_tx_ctl[0]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]"     SITE "E5";    IOBUF PORT "rgmii_txd[0]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]"     SITE "F5";    IOBUF PORT "rgmii_txd[1]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]"     SITE "E4";    IOBUF PORT "rgmii_txd[2]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]"     SITE "D5";    IOBUF PORT "rgmii_txd[3]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# =============================================================================
#  RGMII port 1, bank 7 (2.5 V)
# =============================================================================
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;

LOCATE COMP "rgmii_rxc[1]"     SITE "G3";    IOBUF PORT "rgmii_rxc[1]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[1]"  SITE "D1";    IOBUF PORT "rgmii_rx_ctl[1]"  IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[4]"     SITE "D2";    IOBUF PORT "rgmii_rxd[4]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[5]"     SITE "E1";    IOBUF PORT "rgmii_rxd[5]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[6]"     SITE "A2";    IOBUF PORT "rgmii_rxd[6]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[7]"     SITE "B1";    IOBUF PORT "rgmii_rxd[7]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[1]"     SITE "C3";    IOBUF PORT "rgmii_txc[1]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[1]"  SITE "D3";    IOBUF PORT "rgmii_tx_ctl[1]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[4]"     SITE "C4";    IOBUF PORT "rgmii_txd[4]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[5]"     SITE "B4";    IOBUF PORT "rgmii_txd[5]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[6]"     SITE "A3";    IOBUF PORT "rgmii_txd[6]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[7]"     SITE "B3";    IOBUF PORT "rgmii_txd[7]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# =============================================================================
#  RGMII port 2, bank 6 (2.5 V)
# =============================================================================
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;

LOCATE COMP "rgmii_rxc[2]"     SITE "H2";    IOBUF PORT "rgmii_rxc[2]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[2]"  SITE "J4";    IOBUF PORT "rgmii_rx_ctl[2]"  IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[8]"     SITE "J5";    IOBUF PORT "rgmii_rxd[8]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[9]"     SITE "J3";    IOBUF PORT "rgmii_rxd[9]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[10]"    SITE "K3";    IOBUF PORT "rgmii_rxd[10]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[11]"    SITE "K2";    IOBUF PORT "rgmii_rxd[11]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[2]"     SITE "M4";    IOBUF PORT "rgmii_txc[2]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[2]"  SITE "N5";    IOBUF PORT "rgmii_tx_ctl[2]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[8]"     SITE "N4";    IOBUF PORT "rgmii_txd[8]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[9]"     SITE "P5";    IOBUF PORT "rgmii_txd[9]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[10]"    SITE "N3";    IOBUF PORT "rgmii_txd[10]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[11]"    SITE "M3";    IOBUF PORT "rgmii_txd[11]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# =============================================================================
#  RGMII port 3, bank 6 (2.5 V)
# =============================================================================
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;

LOCATE COMP "rgmii_rxc[3]"     SITE "G2";    IOBUF PORT "rgmii_rxc[3]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[3]"  SITE "J1";    IOBUF PORT "rgmii_rx_ctl[3]"  IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[12]"    SITE "H1";    IOBUF PORT "rgmii_rxd[12]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[13]"    SITE "K1";    IOBUF PORT "rgmii_rxd[13]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[14]"    SITE "K4";    IOBUF PORT "rgmii_rxd[14]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[15]"    SITE "K5";    IOBUF PORT "rgmii_rxd[15]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[3]"     SITE "L3";    IOBUF PORT "rgmii_txc[3]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[3]"  SITE "L2";    IOBUF PORT "rgmii_tx_ctl[3]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[12]"    SITE "N2";    IOBUF PORT "rgmii_txd[12]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[13]"    SITE "M1";    IOBUF PORT "rgmii_txd[13]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[14]"    SITE "L1";    IOBUF PORT "rgmii_txd[14]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[15]"    SITE "N1";    IOBUF PORT "rgmii_txd[15]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# =============================================================================
#  RGMII port 4, bank 2 (2.5 V)
# =============================================================================
FREQUENCY PORT "rgmii_rxc[4]" 125 MHZ;

LOCATE COMP "rgmii_rxc[4]"     SITE "J20";   IOBUF PORT "rgmii_rxc[4]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[4]"  SITE "G19";   IOBUF PORT "rgmii_rx_ctl[4]"  IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[16]"    SITE "H20";   IOBUF PORT "rgmii_rxd[16]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[17]"    SITE "J18";   IOBUF PORT "rgmii_rxd[17]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[18]"    SITE "K18";   IOBUF PORT "rgmii_rxd[18]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[19]"    SITE "E20";   IOBUF PORT "rgmii_rxd[19]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[4]"     SITE "H18";   IOBUF PORT "rgmii_txc[4]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[4]"  SITE "H17";   IOBUF PORT "rgmii_tx_ctl[4]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[16]"    SITE "J17";   IOBUF PORT "rgmii_txd[16]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[17]"    SITE "J16";   IOBUF PORT "rgmii_txd[17]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[18]"    SITE "F17";   IOBUF PORT "rgmii_txd[18]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[19]"    SITE "G18";   IOBUF PORT "rgmii_txd[19]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# =============================================================================
#  RGMII port 5, bank 2 (2.5 V)
# =============================================================================
FREQUENCY PORT "rgmii_rxc[5]" 125 MHZ;

LOCATE COMP "rgmii_rxc[5]"     SITE "J19";   IOBUF PORT "rgmii_rxc[5]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[5]"  SITE "F19";   IOBUF PORT "rgmii_rx_ctl[5]"  IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[20]"    SITE "F20";   IOBUF PORT "rgmii_rxd[20]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[21]"    SITE "G20";   IOBUF PORT "rgmii_rxd[21]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[22]"    SITE "C20";   IOBUF PORT "rgmii_rxd[22]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[23]"    SITE "D19";   IOBUF PORT "rgmii_rxd[23]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[5]"     SITE "G16";   IOBUF PORT "rgmii_txc[5]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[5]"  SITE "H16";   IOBUF PORT "rgmii_tx_ctl[5]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[20]"    SITE "D18";   IOBUF PORT "rgmii_txd[20]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[21]"    SITE "E17";   IOBUF PORT "rgmii_txd[21]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[22]"    SITE "E18";   IOBUF PORT "rgmii_txd[22]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[23]"    SITE "F18";   IOBUF PORT "rgmii_txd[23]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# =============================================================================
#  RGMII port 6, bank 3 (2.5 V)
# =============================================================================
FREQUENCY PORT "rgmii_rxc[6]" 125 MHZ;

LOCATE COMP "rgmii_rxc[6]"     SITE "L19";   IOBUF PORT "rgmii_rxc[6]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[6]"  SITE "L16";   IOBUF PORT "rgmii_rx_ctl[6]"  IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[24]"    SITE "L17";   IOBUF PORT "rgmii_rxd[24]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[25]"    SITE "L18";   IOBUF PORT "rgmii_rxd[25]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[26]"    SITE "M18";   IOBUF PORT "rgmii_rxd[26]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[27]"    SITE "N16";   IOBUF PORT "rgmii_rxd[27]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[6]"     SITE "N19";   IOBUF PORT "rgmii_txc[6]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[6]"  SITE "N20";   IOBUF PORT "rgmii_tx_ctl[6]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[24]"    SITE "P19";   IOBUF PORT "rgmii_txd[24]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[25]"    SITE "P18";   IOBUF PORT "rgmii_txd[25]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[26]"    SITE "P20";   IOBUF PORT "rgmii_txd[26]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[27]"    SITE "R20";   IOBUF PORT "rgmii_txd[27]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# =============================================================================
#  RGMII port 7, bank 3 (2.5 V)
# =============================================================================
FREQUENCY PORT "rgmii_rxc[7]" 125 MHZ;

LOCATE COMP "rgmii_rxc[7]"     SITE "L20";   IOBUF PORT "rgmii_rxc[7]"     IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl[7]"  SITE "M17";   IOBUF PORT "rgmii_rx_ctl[7]"  IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[28]"    SITE "N18";   IOBUF PORT "rgmii_rxd[28]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[29]"    SITE "P17";   IOBUF PORT "rgmii_rxd[29]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[30]"    SITE "N17";   IOBUF PORT "rgmii_rxd[30]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[31]"    SITE "P16";   IOBUF PORT "rgmii_rxd[31]"    IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc[7]"     SITE "T20";   IOBUF PORT "rgmii_txc[7]"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl[7]"  SITE "U20";   IOBUF PORT "rgmii_tx_ctl[7]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[28]"    SITE "T19";   IOBUF PORT "rgmii_txd[28]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[29]"    SITE "R18";   IOBUF PORT "rgmii_txd[29]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[30]"    SITE "U19";   IOBUF PORT "rgmii_txd[30]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[31]"    SITE "T18";   IOBUF PORT "rgmii_txd[31]"    IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# =============================================================================
#  PHY management, left bus in bank 7, right bus in bank 2 (2.5 V)
# =============================================================================
LOCATE COMP "mdc[0]"           SITE "B2";    IOBUF PORT "mdc[0]"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "mdio[0]"          SITE "C2";    IOBUF PORT "mdio[0]"          IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "mdc[1]"           SITE "D20";   IOBUF PORT "mdc[1]"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "mdio[1]"          SITE "E19";   IOBUF PORT "mdio[1]"          IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_reset_n[0]"   SITE "B5";    IOBUF PORT "phy_reset_n[0]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_reset_n[1]"   SITE "C5";    IOBUF PORT "phy_reset_n[1]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_reset_n[2]"   SITE "P1";    IOBUF PORT "phy_reset_n[2]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_reset_n[3]"   SITE "P2";    IOBUF PORT "phy_reset_n[3]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_reset_n[4]"   SITE "E16";   IOBUF PORT "phy_reset_n[4]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_reset_n[5]"   SITE "F16";   IOBUF PORT "phy_reset_n[5]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_reset_n[6]"   SITE "U18";   IOBUF PORT "phy_reset_n[6]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "phy_reset_n[7]"   SITE "U17";   IOBUF PORT "phy_reset_n[7]"   IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# =============================================================================
#  FX3 slave FIFO, banks 0 and 1 (3.3 V)
# =============================================================================
FREQUENCY PORT "fx3_pclk" 100 MHZ;

# Bank 1 holds IFCLK and DQ[30:0]. DQ[31] sits across the boundary in bank 0
# because the last free pin of bank 1 is the complement B20.

LOCATE COMP "fx3_pclk"         SITE "A19";   IOBUF PORT "fx3_pclk"         IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[0]"        SITE "B19";   IOBUF PORT "fx3_dq[0]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[1]"        SITE "A18";   IOBUF PORT "fx3_dq[1]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[2]"        SITE "B18";   IOBUF PORT "fx3_dq[2]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[3]"        SITE "A17";   IOBUF PORT "fx3_dq[3]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[4]"        SITE "C17";   IOBUF PORT "fx3_dq[4]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[5]"        SITE "B17";   IOBUF PORT "fx3_dq[5]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[6]"        SITE "D16";   IOBUF PORT "fx3_dq[6]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[7]"        SITE "C16";   IOBUF PORT "fx3_dq[7]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[8]"        SITE "B16";   IOBUF PORT "fx3_dq[8]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[9]"        SITE "A16";   IOBUF PORT "fx3_dq[9]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[10]"       SITE "E15";   IOBUF PORT "fx3_dq[10]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[11]"       SITE "D15";   IOBUF PORT "fx3_dq[11]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[12]"       SITE "C15";   IOBUF PORT "fx3_dq[12]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[13]"       SITE "B15";   IOBUF PORT "fx3_dq[13]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[14]"       SITE "A15";   IOBUF PORT "fx3_dq[14]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[15]"       SITE "E14";   IOBUF PORT "fx3_dq[15]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[16]"       SITE "D14";   IOBUF PORT "fx3_dq[16]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[17]"       SITE "C14";   IOBUF PORT "fx3_dq[17]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[18]"       SITE "A14";   IOBUF PORT "fx3_dq[18]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[19]"       SITE "E13";   IOBUF PORT "fx3_dq[19]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[20]"       SITE "D13";   IOBUF PORT "fx3_dq[20]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[21]"       SITE "C13";   IOBUF PORT "fx3_dq[21]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[22]"       SITE "B13";   IOBUF PORT "fx3_dq[22]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[23]"       SITE "A13";   IOBUF PORT "fx3_dq[23]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[24]"       SITE "A12";   IOBUF PORT "fx3_dq[24]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[25]"       SITE "E12";   IOBUF PORT "fx3_dq[25]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[26]"       SITE "D12";   IOBUF PORT "fx3_dq[26]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[27]"       SITE "C12";   IOBUF PORT "fx3_dq[27]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[28]"       SITE "B12";   IOBUF PORT "fx3_dq[28]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[29]"       SITE "E11";   IOBUF PORT "fx3_dq[29]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[30]"       SITE "D11";   IOBUF PORT "fx3_dq[30]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_dq[31]"       SITE "B11";   IOBUF PORT "fx3_dq[31]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_slcs_n"       SITE "B9";    IOBUF PORT "fx3_slcs_n"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_slwr_n"       SITE "B10";   IOBUF PORT "fx3_slwr_n"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_slrd_n"       SITE "A9";    IOBUF PORT "fx3_slrd_n"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_sloe_n"       SITE "C10";   IOBUF PORT "fx3_sloe_n"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_pktend_n"     SITE "E10";   IOBUF PORT "fx3_pktend_n"     IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_a[0]"         SITE "D10";   IOBUF PORT "fx3_a[0]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_a[1]"         SITE "C9";    IOBUF PORT "fx3_a[1]"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "fx3_flaga"        SITE "C11";   IOBUF PORT "fx3_flaga"        IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_flagb"        SITE "A10";   IOBUF PORT "fx3_flagb"        IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_flagc"        SITE "A11";   IOBUF PORT "fx3_flagc"        IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_reset_n"      SITE "E9";    IOBUF PORT "fx3_reset_n"      IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# =============================================================================
#  Derived clocks
# =============================================================================
# tx_clk, core_clk, pkt_clk and bridge_clk get their constraints from the PLL
# parameters in nextpnr. No FREQUENCY NET is given for them, because nextpnr
# lets it override the derived value and only warns about a net name it cannot
# find.
