Seventh Whole-Device Place and Route, First Image with Telemetry
================================================================

The design at commit 669b4ed, the first with the telemetry units wired in,
was synthesized with ``flow/synth.tcl`` and placed and routed with the
command of the sixth run (analytic placer at density 0.7, router2) on seeds
1 to 4 side by side. The machine ran other jobs at the same time (load
average 30 to 55 on 15 cores), so the run times below are long.

Synthesis gave 48,392 LUT4, 5,517 CCU2C, 1,053 TRELLIS_DPR16X4, 42,582
flip-flops and 200 of 208 EBR. The placer reported the use below.

.. code-block:: text

   Info:           DP16KD:     200/    208    96%
   Info:       TRELLIS_FF:   42475/  83640    50%
   Info:     TRELLIS_COMB:   70200/  83640    83%
   Info:     TRELLIS_RAMW:    1053/  10455    10%

The image is 24,200 TRELLIS_COMB larger than in the sixth run. The telemetry
units account for most of it: the stage unit (metadata RAM, eight capture
units and staging slots) took 8,212 LUT4, 700 CCU2C and 542 DPR16X4 in a
hierarchical synthesis, each capture unit about 900 LUT4, and the digest unit
4,782 LUT4 and 329 CCU2C. The parser's flow and path hashes, which synthesis
had removed while nothing used them, are now kept.

Placement ended with the estimates below (Fmax in MHz before routing).

==========  ======  ======  ======  ======  ======
Clock       Target  Seed 1  Seed 2  Seed 3  Seed 4
==========  ======  ======  ======  ======  ======
core_clk    100     55.94   64.44   53.71   68.18
tx_clk      125     129.38  105.65  107.05  100.39
pkt_clk     62.5    71.21   76.59   70.87   81.75
bridge_clk  100     97.88   106.33  100.96  89.81
==========  ======  ======  ======  ======  ======

No seed finished routing. router2 brought the overused wires down to about
6,000 by iteration 13 and then lost ground on every seed, to 14,457 on seed 1
at iteration 25, so the runs were stopped after about 50 minutes of routing.

.. code-block:: text

   Info:     iter=13 wires=1288817 overused=5967 overuse=5997 archfail=NA
   Info:     iter=17 wires=1299790 overused=6364 overuse=6407 archfail=NA
   Info:     iter=25 wires=1331995 overused=14457 overuse=14623 archfail=NA

The cause is the size of the image. At 83 % of the LUTs the placer cannot
reach its density limit of 0.7, so the bins are filled unevenly and the
router finds no legal solution. The capture units run at 97.7 to 100.4 MHz
out of context, below the 133 MHz target, and set the core_clk estimate.

The fixes that followed are registered event and request offers and a
two-cycle metadata decision in the stage unit (103 to 117 MHz out of
context), the registered receive arbiter pick, and the registered buffer and
egress paths. The capture units were not made smaller, so the next run is
placed at a density limit above the LUT use.
