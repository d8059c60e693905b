Fourth Whole-Device Place and Route
===================================

The design at commit 229d6a7 (every egress port with its own registered copy
of the configuration and the time) was synthesized and placed on seeds 1 to 4
with the static placer. Synthesis gave 40,991 LUT4 equivalents, 32,522
flip-flops and 127 EBR. No seed finished routing. After 18 to 250 router2
iterations the overuse still stood at 1,380 to 5,380 wires and was not
falling, and the runs were stopped to make room for the next attempt. The placement covered the whole
die in a dense block.

The estimates after placement are given below (Fmax in MHz).

========  ========  ========  ========================
Seed      core_clk  tx_clk    Router2 at stop
========  ========  ========  ========================
1         84.94     126.12    iteration 23, 4,618 over
2         80.21     117.99    iteration 41, 2,991 over
3         75.87     143.91    iteration 250, 1,380 over
4         75.23     102.34    iteration 18, 5,380 over
========  ========  ========  ========================

The placement estimates of core_clk rose by about 5 MHz against the third
run, which is what the register copies were for, but the added registers
made the routing harder still. The next attempt spreads the placement with
the analytic placer at a maximum density of 0.7 (``--placer heap
--placer-heap-beta 0.7``), because the static placer packs the design into a
block that the router cannot clear.
