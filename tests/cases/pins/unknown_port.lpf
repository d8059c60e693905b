# =============================================================================
#  unknown_port.lpf   Constraint on a port bit that does not exist
# =============================================================================
#! expect 'rgmii_rxd[32]' is not a port bit
LOCATE COMP "rgmii_rxd[32]" SITE "L5";
