# =============================================================================
#  ooc_clocks.py   Clock targets for the egress path timing run
# =============================================================================
ctx.addClock("core_clk", 133)
ctx.addClock("tx_clk", 167)
