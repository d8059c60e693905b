# =============================================================================
#  missing_frequency.lpf   Receive clock without FREQUENCY
# =============================================================================
#! drop FREQUENCY rgmii_rxc[5]
#! expect clock input 'rgmii_rxc[5]' has no FREQUENCY PORT
