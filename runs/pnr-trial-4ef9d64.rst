Place and Route Trials of 0271efd and 4ef9d64
==============================================

1 Setup
-------

These trials place and route the netlists of 0271efd (the four-word report
builder and the flush FIFOs, 81,092 TRELLIS_COMB after packing, 97 %) and
of 4ef9d64 (this revision's mends and the carry map, 78,002 TRELLIS_COMB,
93 %) the way the trial of 705397e did (``runs/pnr-trial-705397e.rst``):
the resets stay on their global nets, and ``flow/order_globals.py``,
``flow/count_place.py``, ``flow/count_route.py`` and ``flow/place_dump.py``
run as in ``make pnr``. The commands differ from ``command.txt`` of a
``make pnr`` seed only in the netlist (``make synth`` without
``flow/reset_copies.py``) and in the missing ``--pre-route
flow/reset_split.py flow/reset_route.py`` and ``--write``. They were started
by hand from a shell script that is not committed, with the analytic
placer (``--placer heap``, beta 0.9, no cell placement timeout) and
router1, nextpnr-ecp5 0.11.1, one core per seed, on a 15-core machine that
also ran synthesis, simulations, CI and out-of-context runs (load 10 to
20), so the times are stretched.

2 Results
---------

No seed finished routing. router1 started with about 367,000 arcs on
0271efd and 364,300 on 4ef9d64, against 333,100 on 705397e. The arcs left
at equal routing times are given below, with the placer times. Seeds 1 and
2 of 0271efd were stopped at 6,453 and 5,676 s of routing to give their
cores to the trial of 4ef9d64.

================  ===========  ========  ========  ========  ========  ========  ========  ======================
Run               Placer (s)   1,800 s   3,600 s   5,400 s   7,200 s   9,000 s   12,600 s  Last
================  ===========  ========  ========  ========  ========  ========  ========  ======================
705397e, seed 1   2,383        141,147   83,177    47,651    25,862    routed    routed    0 at 8,429 s
0271efd, seed 1   2,820        212,152   172,589   148,568   stopped                       137,746 at 6,453 s
0271efd, seed 2   3,595        200,079   162,184   137,378   stopped                       132,397 at 5,676 s
0271efd, seed 3   2,469        166,996   121,737   93,573    73,488    56,555    34,347    16,678 at 15,441 s
4ef9d64, seed 1   1,389        204,227   184,224   166,788   160,570                       153,906 at 7,698 s
4ef9d64, seed 3   1,694        211,490   189,722   170,664   152,701                       148,948 at 7,419 s
================  ===========  ========  ========  ========  ========  ========  ========  ======================

The placer time is the analytic placer and its annealing refinement
together. Seed 3 of 0271efd was ended by the script's own limit of five
hours of wall time with 16,678 arcs left, falling by about 3,500 in its
last 600 s. Both seeds of 4ef9d64 were still routing when the runs had to
stop, at about 150,000 arcs left, and they fell far more slowly than seed 3
of 0271efd at equal routing times, although their placement took less
time.

The placer's estimates after placement (Fmax in MHz, before routing) were,
for core_clk, tx_clk, pkt_clk and bridge_clk: 73.65, 97.16, 80.89 and 79.14
on seed 3 of 0271efd, 86.77, 141.48, 79.31 and 83.27 on seed 1 of
4ef9d64, and 72.75, 128.01, 90.92 and 94.44 on its seed 3.

The floorplan report of seed 1 of 4ef9d64 (``scripts/floorplan_report.py``
on the placement that ``flow/place_dump.py`` wrote) shows the telemetry
stage, 25,722 LUT positions and 1,154 RAMW, spread over nearly the whole
device (90 % box X3-124 Y2-67), with the shared buffer (X2-97 Y2-73) and
the egress path (X2-124 Y2-88) interleaved with it.

3 What Was Not Run
------------------

No timing, crossing, count path or I/O budget figure exists for these
netlists, because no seed finished routing, and no bitstream was made. The
release flow with the reset copies was not run. The carry map's lower
packing count did not make router1 faster on 4ef9d64 than on seed 3 of
0271efd. Why the routing of 4ef9d64 went slower was not examined; the
congestion of its placements was not read.
