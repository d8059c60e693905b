Eighth Whole-Device Place and Route
===================================

The design at commit e4f01b1 was synthesized with ``make synth`` on a clean
checkout and placed and routed with ``make pnr SEEDS="1 2 3 4"``, which runs
``flow/pnr_seeds.py`` with the analytic placer at a density limit of 0.9 and
router2, on four seeds side by side. The density limit was raised from 0.7
because the seventh run's image already used 83 % of the LUTs. The RTL holds
the registered receive arbiter pick with a header prefetch in each port, the
registered TX FIFO room flag, the registered release pick, admission,
prefetch and reader paths of the buffer, the registered event and request
offers of the stage unit, and four staging slots per port.

The packer reported the use below.

.. code-block:: text

   Info:           DP16KD:     199/    208    95%
   Info:     TRELLIS_COMB:   79197/  83640    94%
   Info:     TRELLIS_RAMW:    1825/  10455    17%

The analytic placer took 2,417 to 3,589 s per seed on the shared machine.
The placement estimates of the seeds that had finished placing when this
record was written are listed below (Fmax in MHz).

==========  ======  ======  ======
Clock       Target  Seed 2  Seed 3
==========  ======  ======  ======
core_clk    100     54.71   64.06
tx_clk      125     117.08  120.67
rx, worst   125     134.64  115.14
pkt_clk     62.5    79.33   87.04
bridge_clk  100     115.41  105.63
==========  ======  ======  ======

Seed 3 reached routing first. router2's overused wires fell to 39,290 at
iteration 7 and then rose again, as in the seventh run but about six times
higher:

.. code-block:: text

   Info:     iter=1 wires=1379154 overused=114068 overuse=135559 archfail=NA
   Info:     iter=7 wires=1513781 overused=39290 overuse=40267 archfail=NA
   Info:     iter=9 wires=1540294 overused=43110 overuse=44287 archfail=NA

When this record was written, seed 3 was at routing iteration 13 with 57,980
overused wires, seed 2 at iteration 11 with 47,933 and seed 1 at iteration 9
with 42,006, each rising again, and seed 4 was in its annealing refinement. The runs
were stopped unfinished.

No seed routed, so no timing, hold or crossing figure of the whole device
exists for this image, and the bitstream was not packed. The cause is the
size of the image: 94 % of the LUTs after packing against the plan's 62 %.
The registers added to break the long paths and the two extra staging slots
per port raised the use from 83 % in the seventh run. The next run needs a
smaller image first, above all the eight capture units of the stage unit
(about 1,180 LUT4 each), before any further timing fix can be judged.
