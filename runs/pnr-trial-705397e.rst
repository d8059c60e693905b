Place and Route Trial of 705397e with the Resets on Their Global Nets
=====================================================================

1 Setup
-------

The release runs of 99739d9 and b476090 released por_core, rst_core and
rst_pkt over fabric routing and no seed routed within 3.75 hours
(``runs/release-2.rst``, ``runs/release-3.rst``). This trial places and
routes the netlist of 705397e, the RTL of the release run of b476090 with
the late-strip correction and the postcard period fix, the way run 33 did:
the resets stay on their global nets, with no copies, split or trees, and
``flow/order_globals.py``, ``flow/count_place.py``, ``flow/count_route.py``
and ``flow/place_dump.py`` run as in ``make pnr``. The commands differ from
``command.txt`` of a ``make pnr`` seed only in the netlist (``make synth``
of 705397e without ``flow/reset_copies.py``) and in the missing
``--pre-route flow/reset_split.py flow/reset_route.py`` and ``--write``.
They were started by hand from a shell script that is not committed.
nextpnr-ecp5 0.11.1, router1, one core per seed, on a 15-core machine that
also ran synthesis, simulations and out-of-context runs (load 13 to 25),
so the times are stretched.

Synthesis gave 63,136 LUT4 equivalents, 54,598 flip-flops and 207 EBR, and
packing 74,470 TRELLIS_COMB (89 %), 54,491 TRELLIS_FF and 1,515
TRELLIS_RAMW.

2 Results
---------

Seed 1 of the analytic placer routed. The two other runs were stopped to
give their cores to simulations.

=====================  ===========  ===========  ============  ====================
Run                    Placer time  Router1      Arcs left     Result
=====================  ===========  ===========  ============  ====================
Seed 1, heap, 0.9      2,383 s      8,429 s      0             Routed, timing met
Seed 2, heap, 0.9      4,081 s      7,249 s      104,138       Stopped
Seed 1, static         938 s (SA)   2,363 s      227,004       Stopped
=====================  ===========  ===========  ============  ====================

router1 started with about 333,100 arcs on every run. The static
placer's own stage before its refinement printed no time. The arcs left at
equal routing times show how much harder the other two placements were.

=========  ==========  ==========  ==========
Routing    Heap, 1     Heap, 2     Static, 1
=========  ==========  ==========  ==========
1,800 s    141,147     195,811     236,523
3,600 s    83,177      151,648     stopped
5,400 s    47,651      118,991
7,200 s    25,862      104,630
=========  ==========  ==========  ==========

The static placer's placement estimate was the lowest (core_clk 72.4 MHz,
pkt_clk 58.1 MHz) and router1 made the least progress on it, as on runs 16
and 9.

Routed seed 1, Fmax in MHz:

============  =======  =======  =================  =======  ==========
Clock         core     tx       worst rx (port 0)  pkt      bridge
============  =======  =======  =================  =======  ==========
Target        100      125      125                62.5     100
Seed 1        106.54   164.61   162.05             95.62    142.29
============  =======  =======  =================  =======  ==========

The worst core_clk path runs from the receive arbiter's ing_len into the
buffer's pending push (9.39 ns, 2.45 ns logic and 6.94 ns routing).
``scripts/check_timing.py`` finds every clock met with no hold or min-time
violation listed. ``scripts/check_crossings.py`` with the routed report
passes, the Gray pointers from core_clk into pkt_clk arriving within 1.12 to
1.44 ns of the 7.5 ns bound, and ``scripts/check_count_paths.py`` passes
with every count bit at 0.698 to 0.764 ns.

3 What Was Not Run
------------------

The I/O budget check was not run, because the routed design was not
written, and the reset release has no figure, because the resets are on
global nets that nextpnr gives no delay (README known issue 7). No
bitstream was made. The RTL changes after 705397e (the synchronous port
hold and bridge reset, the DRR quantum scaling, the four-word report
builder and the flush FIFOs) were not placed. They raise packing to
81,129 TRELLIS_COMB (97 %) on 622bfb0.
