Sixteenth to Eighteenth Whole-Device Place and Route
====================================================

1 Images
--------

Every run used ``flow/pnr_seeds.py`` with router1, the committed LPF and
its clock constraints and ``--detailed-timing-report``, on the LFE5U-85F,
speed grade 8, CABGA381. Seeds ran side by side, between eight and twelve
nextpnr processes at a time, with simulation runs beside them. The netlists
are listed below with their packed use, as nextpnr printed it.

======  ==================================================  ==============  =============
Run     RTL                                                 TRELLIS_COMB    TRELLIS_FF
======  ==================================================  ==============  =============
16      1bf812d (the netlist of run 14)                     68,067 (81 %)   54,774 (65 %)
17      66c7a20, same-cycle capture slot, tag queue flag    not recorded    not recorded
18      c4bc37e, 66c7a20 and the RX FIFO reset count        68,492 (81 %)   54,972 (65 %)
19      daadc9c, RX_BYTES event registered                  not recorded    not recorded
======  ==================================================  ==============  =============

The merge that follows c4bc37e (3e2fd3d) moves the buffer's read arbiter into
a module of its own. The buffer was shown equal to the one before by a Yosys
equivalence check run once (buffer chapter, section 12), and that netlist
was not placed.

2 Placement
-----------

At 81 % of the logic the analytic placer spends most of its time in the
legalization of its first iteration, which starts from a solution with
almost every cell on a few spots (spread wire length about 1.8 million).
With the legalization limit removed (known issue 18) that step took the
times below, at the density limit of ``pnr_seeds.py`` (0.9) and at 0.8.

=====  =======  =============  ==========================================
Run    Density  Seeds          First iteration
=====  =======  =============  ==========================================
16     0.9      2, 4           1,490 s and 1,611 s
16     0.9      5, 6           not finished after 59 min
18     0.9      1, 2, 3, 4     not finished after 157 min
18     0.8      5, 6           397 s and 1,640 s
18     0.8      7              not finished after 108 min
18     0.8      8              stopped by nextpnr after about 70 min,
                               unable to find a legal placement
=====  =======  =============  ==========================================

The lower density limit is therefore no cure: seed 6 at 0.8 took as long as
the seeds that placed at 0.9. The static placer was tried beside it. It
placed seeds 1 and 3 of run 16, seed 1 of run 17 and seed 3 of run 18 in
about 25 minutes, but its core_clk estimates (62.6 to 73.1 MHz) were below
the best of the analytic placer's (64.6 to 78.8), and seeds 7 and 8 of run 16 and 1, 2 and 4
of run 18 stayed in its strict legalization for 35 to 50 minutes and were
stopped. Run 17 was stopped in placement when c456c7e was merged, so that
the machine's cores went to the RTL of this revision.

3 Routed Results
----------------

Seed 2 of run 16 (1bf812d) is the only seed of these runs that finished. It
took 3,073 s in the analytic placer and 9,863 s in router1, with no router
loop. Every clock but core_clk is met, with no hold or min-time violation
listed, and the clock crossing check passes. core_clk misses by 0.142 ns.

=======  ========  ======  =========  ========  ==========  ====  =========  ===========
Seed     core_clk  tx_clk  rx, worst  pkt_clk   bridge_clk  Hold  Crossings  Count paths
=======  ========  ======  =========  ========  ==========  ====  =========  ===========
Target   100       125     125        62.5      100
2        98.60     162.10  148.68     87.66     105.52      met   met        23 bits out
=======  ========  ======  =========  ========  ==========  ====  =========  ===========

The best routed core_clk before was 87.67 MHz (run 12 seed 2). The worst
path no longer runs through the capture unit or the event FIFO. It starts
at the receive arbiter's ing_valid by the RX ports and ends in the
statistics block, through the RX_BYTES event of port 5, which atw_regs
formed from the ingress bus without a register:

.. code-block:: text

   clk-to-q  0.40  0.40 Source u_rx.u_arbiter.ing_valid_TRELLIS_FF_Q.Q
   routing   1.16  1.55 Net ing_valid (47,80) -> (47,61)
   routing   1.87  3.61 ... (47,61) -> (83,61)
   logic     0.35  5.31 Source u_regs.u_stats.g_pending[127].g_cell[1].u_add$CCU2_COMB0.FCO
   logic     0.29  5.99 Source u_regs.u_stats.g_pending[127].g_cell[8].u_add$CCU2_COMB1.F
   routing   2.15  9.84 Net u_regs.u_stats.snap_next_LUT4_Z_7_D[1] (97,60) -> (69,50)
   setup     0.00 10.14 ... u_regs.u_stats ... TRELLIS_FF_Q.DI
   2.52 ns logic, 7.63 ns routing

Commit daadc9c registers that event's pulse and amount at the register file,
which takes the 4.95 ns from the arbiter to the adder off the path. Run 19
is daadc9c. The worst paths of the other clocks are 1.84 ns logic and
7.64 ns routing (bridge_clk), 6.14 and 5.27 ns (pkt_clk) and 4.26 and 1.91 ns
(tx_clk).

``runs/placement.png`` shows this placement by unit, drawn from its saved
placement with ``scripts/placement_png.py``: the receive path (blue) along
the bottom with the lookup (green) above it, the egress path (orange) down
both sides, the buffer (red) across the middle, the capture units (cyan) in
the upper half, the digest unit (olive) at the lower right, and the bridge
and report builder (purple, pink) at the top right.

The count paths fail on 23 of 32 bits, at up to 2.08 ns against the bound of
0.5 to 1.0 ns, because ``flow/count_place.py`` and ``flow/count_route.py``
are not in ``make pnr`` (known issue 3). The grant counts pass, at 2.69 ns
at most against 9.0. The routed
seed was packed with ``ecppack --compress`` into a bitstream of 1,919,398
bytes, whose timing is not met; it was not loaded into a device.

4 Not Done
----------

No seed of the RTL of this revision finished. Seeds 5 and 6 of run 18 at a
density of 0.8 were routing on c4bc37e (95,549 and about 81,000 arcs left
after 5,285 and 3,600 s) when they were stopped together with the stalled
seeds of that run by a process match that was meant for the stalled seeds
only. Run 19 (daadc9c) was started at 23:59 and could not finish before the
end of this work, because a route takes two to three hours after placement;
its state at that time is given below.

At 01:04, 65 minutes after its start, all ten seeds of run 19 (1 to 5 at
the density limit of 0.9, 5 to 9 at 0.8) were still in the first iteration
of the analytic placer, and no placement estimate of daadc9c exists. They
were stopped then, so that the final CI run had the machine.
