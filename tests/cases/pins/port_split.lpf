# =============================================================================
#  port_split.lpf   RGMII port spread over two banks
# =============================================================================
#! expect RGMII port 2 is split over banks
LOCATE COMP "rgmii_txd[10]" SITE "K16";
