Tenth to Twelfth Whole-Device Place and Route
=============================================

1 Images
--------

Every run used ``flow/pnr_seeds.py``: the analytic placer at a density limit
of 0.9, router1, the committed LPF and its clock constraints, on the
LFE5U-85F, speed grade 8, CABGA381, four seeds side by side. The clocks were
constrained while routing in every run, so these are the first timing-driven
routes of the telemetry image. The netlists are listed below with their
packed use from ``nextpnr-ecp5 --pack-only``.

======  =======================================  ==============  =======
Run     RTL                                      TRELLIS_COMB    Globals
======  =======================================  ==============  =======
10      3718aa4 (the landed RTL of run 9)        65,207 (77 %)   15
11a     e714423 (capture fixes, held start)      not packed      15
11b     a493224 (grant count sampling)           not packed      15
11c/d   c78c9bc (read slots added)               65,248 (78 %)   15
12      c78c9bc with rst_tx_request on a DCCA    not packed      16
======  =======================================  ==============  =======

2 Run 10
--------

Seeds 1 to 3 placed and started routing, but router1 made no progress on
them. From its first batch every iteration ripped up other arcs, and the
count of arcs left stayed at about 300,000 for 3,000 to 9,000 iterations
(section 4), so they were stopped. Seed 4 routed in 11,037 s. Its figures
are below.

===============  ======  ==============  ===========================================
Clock            Target  Seed 4 routed   Worst path, logic + routing
===============  ======  ==============  ===========================================
core_clk         100     87.01 (FAIL)    Capture unit 7, key parse through the tag
                                         test into the ring advance, 2.72 + 8.37 ns
tx_clk           125     148.43          Port 5, RGMII control output into the
                                         MAC's padded length, 1.26 + 5.08 ns
rx, worst        125     169.64
pkt_clk          62.5    81.43           Digest ahead tag into the scrub decision,
                                         1.98 + 9.90 ns
bridge_clk       100     144.57          Bridge staging read into the output data
                                         enable, 1.44 + 5.07 ns
===============  ======  ==============  ===========================================

No hold or min-time violation was listed. ``scripts/check_crossings.py``
fails on this route on one pair:

.. code-block:: text

   core_clk                 tx_clk                        8.17    8.0 FAIL    u_resets.tx_request_TRELLIS_FF_Q.Q
   tx_clk                   core_clk                      3.39    7.5 PASS    u_egress.g_port[7].u_port.edge_age...
   crossings: NOT met

The failing path is the tx reset request, one core_clk register whose net
runs to the reset synchronizers of all eight egress ports on both edges of
the device. Its bound of one tx_clk period is that of the clock plan. The
report of this run was written without per-net delays, so the grant phase
count paths were not checked on it. ``ecppack --compress`` packs the seed's
configuration into a bitstream of 1,879,940 bytes. It was not loaded into a
device.

The worst core_clk path runs inside capture unit 7 of 3718aa4, from the key
parse through the tag test into the ring advance, with three quarters of it
in routing. The capture unit's timing
fixes of the next revision (registered staging read, walk enables formed
beside the ring read, request offer slot registered a cycle early) are not
in this netlist.

3 Run 11
--------

11a (e714423) was started beside run 10. Seeds 1 and 2 were stopped during
placement to free the machine for 11c, and seeds 3 and 4 were routing
normally when this record was written (section 6).

11b (a493224) and the first attempt at 11c ran ``flow/count_place.py``
before placing, which holds each port's tx cycle count register and its
core_clk sampling flops in a region of two by two tiles by the TXC pin. The
heap placer stopped on all four seeds of 11b and on two of 11c with the
same message, and the other two seeds of 11c were stopped:

.. code-block:: text

   ERROR: Unable to find legal placement for cell
   'u_egress.g_port[7].u_port.u_mac.count_gray_TRELLIS_FF_Q_3' of type
   'TRELLIS_FF' after 156389893 attempts

The tiles of that region hold eight flip-flop sites each, so the region is
not too small by count; the cause was not found. The flow no longer runs the
script.

11d is c78c9bc without the script. Seeds 1 and 3 looped in router1 as in
run 10 and were stopped after their placements were saved. Seed 2 routed
normally. Seed 4 stayed in the first iteration of the analytic placer for
about 90 minutes. ``runs/placement.png`` showed the placement of seed 2 by
unit, drawn from its saved placement with ``scripts/placement_png.py``: the
receive path along the bottom edge with the lookup above it, the egress path
along the sides and top, the buffer in the centre, the capture units
between them and the digest unit on the right, until run 13 replaced it
(``runs/pnr-full-13.rst``). The placement estimates of core_clk were 71.4 (seed
1), 67.8 (seed 2) and 59.8 MHz (seed 3), against 62.8 to 68.0 MHz for run
10.

4 The router1 Loop
------------------

Every seed now writes its placement before routing (``flow/place_dump.py``),
and ``flow/place_load.py`` fixes the saved placement so that a route can be
repeated without placing again. The saved placements of 11d seeds 1 and 3
were routed again with ``--debug-router`` for seven minutes each. Every one
of the 2,610 and 3,076 arcs routed in that time belonged to one net,
rst_tx_request, whose arcs into the LSR pins of a single tile ripped each
other up. On seed 1 that tile (X114/Y77) held the reset synchronizers of
egress ports 6 and 7.

Two other routes of the same placement of seed 1 were tried:

* router1 with ``--disable-router-lutperm`` looped in the same way (2,000
  iterations, 300,560 arcs left);
* router2 brought the overused wires down to 24,987 at its eighth
  iteration and then rose again (27,287 at the eleventh), as it did on every
  seed of run 9, and it was stopped.

rst_tx_request is a fabric net of 24 LSR loads. Run 12 drives it from a
DCCA onto the sixteenth and last global net, as the three widest resets
already are, which takes it out of the router and also removes the 8.17 ns
crossing of run 10.

5 Run 12
--------

Run 12 is c78c9bc with that one change (commit 25dc1e3, 16 globals
promoted). It was started at the same time as the short suite on it. Its
state when this record was written is given in section 6.

6 State at the Time of Writing
------------------------------

The seeds still running at 08:33, when this stop was made, are listed
below. Their routes had not finished, so they give no timing figure. Seed 3
of run 12 routed without the loop of section 4: its count of arcs left fell
from about 300,000 to 98,400 in 460,000 iterations, as on the seeds that
routed normally.

========  ========  =================================================
Run       Seed      State
========  ========  =================================================
11a       3         router1, 786,000 iterations, 56,932 arcs left
11a       4         router1, 674,000 iterations, 66,401 arcs left
11d       2         router1, 920,000 iterations, 11,327 arcs left
11d       4         router1, 612,000 iterations, 57,760 arcs left
12        1 and 4   analytic placer, iterations 8 and 9
12        2         placed, routing not yet started
12        3         router1, 460,000 iterations, 98,400 arcs left
========  ========  =================================================

7 Not Checked
-------------

The grant phase count paths (``scripts/check_count_paths.py``) were checked
on no routed seed, because run 10 has no per-net delays and no seed of runs
11 and 12 had finished routing. Hold was examined on run 10, seed 4 only.
The bitstream was not loaded into a device.
