# =============================================================================
#  clocks.py   nextpnr clock targets for the buffer unit
# =============================================================================
ctx.addClock("core_clk", 133)
ctx.addClock("pkt_clk", 83)
