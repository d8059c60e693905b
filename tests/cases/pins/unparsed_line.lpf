# =============================================================================
#  unparsed_line.lpf   Malformed LOCATE statement
# =============================================================================
#! expect cannot parse
LOCATE COMP "rgmii_rxd[2]" AT "H3";
