# =============================================================================
#  pin_used_twice.lpf   Two port bits on one pin
# =============================================================================
#! expect pin E5 used twice
LOCATE COMP "rgmii_txd[1]" SITE "E5";
