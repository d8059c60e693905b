Runs 33 and 34 of the Whole Device
==================================

1 Images
--------

Run 33 placed and routed df2fa91 with ``flow/pnr_seeds.py --count-routes``
on six seeds, as ``make pnr`` does: the analytic placer at a density limit of
0.9, router1, the committed LPF, on the LFE5U-85F, speed grade 8, CABGA381,
with a timeout of 11,500 s. Runs 34 and 34b placed ed90910, which released
the wide resets over fabric routing, on four seeds each, beside run 33.

====  =======  ==============================================================
Run   Commit   Change against the run before
====  =======  ==============================================================
33    df2fa91  Against ad8ce8f (run 32): the RX FIFO RAM is written in
               core_clk from transfers held in rx_clk, so a receive clock
               loads clock pins only, and ``flow/order_globals.py`` lets the
               DCCAs exchange what they carry before placement, so that the
               eight global nets that reach fabric pins take globals 0 to 7.
               Netlist SHA-256 eb174757...b5b30, the same as that of 35008f6.
34    ed90910  por_core, rst_core and rst_pkt on fabric routing from 115
               copies of their release flops, groups of at most 800 loads.
34b   ed90910  The same with one copy per unit or unit port (81 copies),
               from a change to ``flow/reset_tree.py`` that was not
               committed.
====  =======  ==============================================================

Synthesis of df2fa91 gives 61,525 LUT4 equivalents, 53,798 flip-flops and
207 EBR (ad8ce8f: 60,617, 52,526 and 207). The transfers add the full-word
copy and the core_clk write select of each port.

2 Global Nets
-------------

``flow/order_globals.py`` wrote the same assignment on every seed of run 33,
and the global router of every seed followed it:

.. code-block:: text

   Info: Routing globals...
   Info:     routing clock net $glbnet$bridge_clk using global 0
   Info:     routing clock net $glbnet$tx_clk using global 1
   Info:     routing clock net $glbnet$pkt_clk using global 2
   Info:     routing clock net $glbnet$core_clk using global 3
   Info:     routing clock net rst_tx_request using global 4
   Info:     routing clock net rst_pkt using global 5
   Info:     routing clock net rst_core using global 6
   Info:     routing clock net por_core using global 7
   Info:     routing clock net $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN using global 8
   ...
   Info:     routing clock net $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN using global 15

The configuration of seed 1 uses every one of the sixteen globals, where
those of runs 31 and 32 used HPBX00 to HPBX07 only. Counted over its
``atwater.config``, the tile connections range from 15 on global 4
(rst_tx_request, 24 loads) to 9,217 on global 3 (core_clk), and 177 to 217
on each receive clock's global.

Without the script, nextpnr would have given the receive clocks, whose DCCAs
packing inserts last, globals 0 to 7 as in runs 31 and 32, because they now
load flip-flop, LUT RAM and IDDRX1F clock pins only and such a net takes the
lowest free global. ``tests/flow/test_order_globals.py`` shows both cases on
a small design.

3 Results
---------

Seeds 1 and 4 finished routing (router1 in 114 and 123 minutes, after 26
and 20 minutes of placement, beside the other four seeds and runs 34 and
34b), and seed 5 after 222 minutes of router1 and 11 of placement.
``flow/pnr_seeds.py`` was stopped about 170 minutes after the start so that
its timeout would not end the seeds still routing, and the checks of ``make
pnr`` were run by hand on the finished seeds with the scripts of fc7f0c2 and
e59a09c. Seeds 2, 3 and 6 were stopped while routing, 251 minutes after the
start, with 75,000 to 117,000 arcs left, and are not reported.

The results are given below (Fmax in MHz). Hold lists hold or min-time
violations, and the crossing and count path columns are the checks of
``scripts/check_crossings.py`` and ``scripts/check_count_paths.py``. Every
global net has its route, so these are the first figures of this image in
which every clock is routed.

============  ====  ========  ======  =========  =======  ==========  ====  =========  ===========
Run           Seed  core_clk  tx_clk  rx, worst  pkt_clk  bridge_clk  Hold  Crossings  Count paths
============  ====  ========  ======  =========  =======  ==========  ====  =========  ===========
Target              100       125     125        62.5     100
33, df2fa91   1     103.43    141.32  180.51     97.73    148.79      met   met        met
33, df2fa91   4     91.92     169.35  170.10     103.75   137.12      met   met        met
33, df2fa91   5     104.92    153.30  172.83     94.26    142.21      met   met        met
============  ====  ========  ======  =========  =======  ==========  ====  =========  ===========

``scripts/check_timing.py`` passes seeds 1 and 5 and fails seed 4 on
core_clk, so the timing rule of the release, the committed seed and one
other, is met by seeds 1 and 5. Every count bit arrives within 0.698 to
0.775 ns on the three seeds and every grant count bit within 1.887 ns. The
worst receive crossing now starts at the packing register or the full-word
copy of a port (4.60 ns on seed 1 and 4.76 ns on seed 5, bound 7.5 ns).

The worst core_clk path of both seeds runs from the descriptor flag of
shared buffer port 2 into egress port 2's rewrite, through its descriptor
start and record cut logic, ten LUT levels to a state register:

.. code-block:: text

   clk-to-q  0.40 u_buffer.g_port[2].u_port.none_pulse_TRELLIS_FF_DI.Q
   routing   2.40 ... -> u_egress.g_port[2].u_port.u_rewrite.start_desc_LUT4_Z.D
   routing   2.38 ... -> u_egress.g_port[2].u_port.u_rewrite.rec_cut_LUT4_C_Z_LUT4_D_Z_LUT4_Z_1.D
   ...
   setup     0.00 u_egress.g_port[2].u_port.u_tx_held.sync_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.DI
   10.88 ns, 8.68 ns of it routing            (seed 4, 91.92 MHz)

Seed 1 takes the same path in 9.67 ns (7.47 ns routing). The rewrite's
state logic also gave the worst path of run 32 seed 6 (port 3, 9.13 ns).
Seed 5's worst core_clk path is in the shared buffer's pending FIFO, from
one read pointer bit to another through seven LUT levels (9.53 ns, 7.88 ns
routing).

4 I/O Budgets and Reset Release
-------------------------------

``scripts/check_io_budget.py`` reloaded the routed design of seeds 1, 4 and
5 and failed each on 3 of 107 rows, the recovery slack of por_core, rst_core
and rst_pkt, which has no figure (section 5). Every other row passes. The
check first failed the eight forwarded TXC pins, because the packer ties
their ODDRX1F data inputs to constants and the check had asked for driven
data inputs. It now asks for the ODDRX1F mode, a driven output and data tied
high and low (e59a09c).

======================================  ========  ========  ==================================
Row                                     Seed 1    Seed 4    Note
======================================  ========  ========  ==================================
Global nets routed                      16 of 16  16 of 16  every load reached
RGMII receive, setup and hold           0.645,    0.645,    assumed clock tree and PHY delay
                                        0.753     0.753
RGMII transmit, setup and hold at PHY   0.166     0.166     assumed tree skew 0.5 ns
FX3 input setup and hold                4.013,    4.013,    IFCLK insertion assumed 4.0 ns,
                                        2.463     2.463     BRIDGE_PHASE 24
FX3 output setup and hold               4.495,    4.495,
                                        2.137     2.137
PPS, pad to first flop                  1.089     1.222     against 3.0 ns, 0.900 on seed 5
rst_core recovery allowance             7.958     7.901     not a slack, 7.724 on seed 5
rst_tx_request recovery                 n/a       n/a       taken by tx_clk synchronizers
======================================  ========  ========  ==================================

The margins that rest on the clock trees use the assumed figures of the
Budgets chapter, section 12, because nextpnr gives a routed global net no
delay. The transmit and bridge margins equal the hand-made figures of run 31
for the same reason: only the routes to and from the IOLOGIC change them,
and every pin is registered in its IOLOGIC.

5 Reset Release Over Fabric Routing
-----------------------------------

The recovery of a reset released onto a global net cannot be shown, because
the global network has no delay figure (Clock and Reset Plan, Reset
Release). Runs 34 and 34b tried the other way that the clock plan names:
por_core, rst_core and rst_pkt without their DCCAs, each driven by copies of
the last flop of its synchronizer, made after synthesis by
``flow/reset_tree.py``. A copy has the clock, data and set of the flop it
copies, and the gate-level smoke case passed on that netlist (996 s).

Neither placed. Every flip-flop of an ECP5 logic tile shares one LSR net,
and with the resets split into many nets the analytic placer's strict
legalization did not finish its first iteration.

===  ======  =============================  ====================================
Run  Copies  Groups                         Analytic placer
===  ======  =============================  ====================================
33   none    three global reset nets        first iteration in 73 to 111 s
34   115     at most 800 loads, cut by      no seed past the first iteration in
             name inside an instance        31 minutes, stopped
34b  81      one per unit or unit port      no seed past the first iteration in
                                            29 minutes, stopped
===  ======  =============================  ====================================

The copies were taken out again (1b5076f). The placer had already spent
1,413 s of seed 1's analytic placement of run 33 in strict legalization, at
86 % of the TRELLIS_COMB, so there is little room for more control sets.

6 Not Done
----------

Seeds 2, 3 and 6 were not finished. Seeds 1 and 5 meet every clock, hold,
crossing and count path bound, and seed 4 misses core_clk by 0.88 ns, but
``make pnr`` fails every seed on the reset recovery of section 5, so the
release rule is not met. The rewrite path of
section 3 was not changed. No bitstream was packed, and none of these runs
was loaded into a device.
