# =============================================================================
#  drive_on_2v5.lpf   DRIVE on a 2.5 V output
# =============================================================================
#! expect DRIVE=8 is not supported on LVCMOS25
IOBUF PORT "rgmii_txc[2]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
