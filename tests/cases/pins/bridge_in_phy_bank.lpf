# =============================================================================
#  bridge_in_phy_bank.lpf   Bridge pin in a PHY bank
# =============================================================================
#! expect the plan puts it in bank 0 or 1
LOCATE COMP "fx3_flagb" SITE "R16";
IOBUF PORT "fx3_flagb" IO_TYPE=LVCMOS25;
