# =============================================================================
#  lvcmos33_in_bank6.lpf   3.3 V standard in a 2.5 V bank
# =============================================================================
#! expect bank 6 mixes VCCIO
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS33;
