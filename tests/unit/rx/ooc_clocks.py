# =============================================================================
#  ooc_clocks.py   Out-of-context clock targets for nextpnr
# =============================================================================
ctx.addClock("core_clk", 133)
for port in range(8):
    ctx.addClock("rgmii_rxc[%d]" % port, 167)
