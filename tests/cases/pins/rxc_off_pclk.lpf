# =============================================================================
#  rxc_off_pclk.lpf   Receive clock off its PCLKT pin
# =============================================================================
#! expect clock input 'rgmii_rxc[3]' on pin L4
LOCATE COMP "rgmii_rxc[3]" SITE "L4";
