# =============================================================================
#  missing_port.lpf   Port bit without constraints
# =============================================================================
#! drop ALL rgmii_txd[17]
#! expect 'rgmii_txd[17]' has no LOCATE
