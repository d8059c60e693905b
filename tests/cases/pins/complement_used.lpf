# =============================================================================
#  complement_used.lpf   Signal on the complement of a clock pin
# =============================================================================
#! expect the complement of clock input 'rgmii_rxc[0]'
LOCATE COMP "mdc[0]" SITE "E2";
