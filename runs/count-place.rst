Count Register Placement
========================

1 Cause
-------

The first form of ``flow/count_place.py`` held each egress port's count_gray
flops (tx_clk) and count_meta flops (core_clk) in one region of two by two
tiles, four tiles in from the TXC pin, and the heap placer could not legalize
bit 3 of port 7's count register in it. A pre-place script that only reports
showed that every one of the eight regions lies on logic tiles with eight
flop sites each, so the regions were neither too small nor off the logic.

The cause is nextpnr's ECP5 tile rule. All flops of one logic tile must share
one clock net and one LSR net, not only the two flops of a slice. Flops were
bound by a pre-place script in X121/Y86, a tile of port 7's old region,
and nextpnr's own validity check gave the results below.

=======================================================  ========
Flops bound before placement                             Result
=======================================================  ========
count_gray of port 7 in slices A and B, count_meta in    invalid
slices C and D
count_gray of port 7 with one tx_clk flop of port 6      invalid
(LSR por_tx of port 6)
count_gray of port 7 in X121/Y86, count_meta in          valid
X120/Y86
=======================================================  ========

The count register therefore needs a tile that holds no flop on another clock
or reset, and its sampling flops need another. A region reserves neither. The
heap legaliser frees at most one weakly placed cell per try, so once flops of
other ports and units sat in all four tiles of port 7's region no try could
succeed. Which cells held those tiles was not recorded.

2 Fix
-----

The script now fixes the 64 flops by BEL attributes, which the placer binds
before it places anything else. count_gray goes to the logic tile nearest the
TXC pin, and count_meta to the neighbouring tile with the fastest routes.

Adjacent tiles are not enough on their own. Only some Q outputs reach a given
M input of the next tile over one span-1 wire, and two Q outputs can share the
fastest wire into a tile. With count_meta one tile inward and both registers
on fixed sites (slices A and B), the small design of section 3 put 8 of the 32
count bits over the bound (1.02 to 1.16 ns), all on the ports of the right
side. The script now reads the pip delays of the device graph, pairs the bits
one at a time over wires that no earlier bit uses, and accepts a tile pair
only when every route takes 0.45 ns or less.
The tiles chosen on the 25dc1e3 netlist are listed below, with the fastest
route delay without clock to out.

====  ========  ===============  ===============  ========
Port  TXC tile  count_gray tile  count_meta tile  Route ns
====  ========  ===============  ===============  ========
0     X0/Y20    X2/Y20           X3/Y20           0.380
1     X0/Y17    X2/Y17           X3/Y17           0.380
2     X0/Y83    X2/Y83           X3/Y83           0.380
3     X0/Y86    X2/Y86           X3/Y86           0.380
4     X126/Y20  X124/Y20         X123/Y20         0.369
5     X126/Y17  X124/Y17         X123/Y17         0.369
6     X126/Y83  X124/Y83         X123/Y83         0.369
7     X126/Y86  X124/Y86         X123/Y86         0.369
====  ========  ===============  ===============  ========

The script stops the run when the four count_meta flops of a port are not
found by name, when one of them is not fed on M by a count_gray flop, when a
count flop is packed with a LUT, or when no free tile pair within 8 columns
and 4 rows of the pin qualifies. A flop packed with a LUT is moved with it by
the placer whatever its BEL attribute says, which the small design showed
when its count_gray was loaded through an XOR.

3 Small Design
--------------

``tests/cases/flow/count_place_top.v`` holds the eight count and grant count
crossings under the netlist names of the image, on the TXC and TXD pins of
the LPF with the clocks and resets of ``tests/cases/flow/count_place.lpf``.
It was placed and routed on seed 1 with the flow's placer and router
options. The count bits compare as below.

======================================  ===============  ==================
Placement                               Count bits over  Arrival ns
======================================  ===============  ==================
No script                               2 of 32          0.698 to 1.161
count_meta one tile inward, fixed       8 of 32          0.787 to 1.155
sites
Script of section 2                     0 of 32          0.698 to 0.775
======================================  ===============  ==================

``tests/flow/test_count_place.py`` (part of ``make flow-test``, 58 s) routes
this design with the script and requires ``scripts/check_count_paths.py`` to
pass. It also requires the run to stop with the script's message when one
count_meta flop of port 3 is renamed in the netlist and when count_gray is
loaded through a LUT.

4 Whole Device
--------------

The synthesized netlist of 25dc1e3 was placed and routed on seeds 2 and 4
with the command of ``flow/pnr_seeds.py`` and
``--pre-place flow/count_place.py``, side by side. Both seeds placed legally
with each of the 64 count flops on its fixed site, as the saved placements
show. A first run with the fixed sites of section 2 also placed legally on
both seeds and was stopped during routing when the small design showed its
slot problem.

The check of seed 2 gave the lines below.

.. code-block:: text

     port  path            arrival ns      bound  result
        2  count          0.787 1.097   0.5  1.0  FAIL
        3  count          0.709 0.775   0.5  1.0  PASS
        4  count          0.698 1.163   0.5  1.0  FAIL
        6  count          0.698 0.764   0.5  1.0  PASS
   count paths: port 4 count bit 0 (u_egress.g_port[4].u_port.tx_count_gray[0]): arrival 1.097 to 1.163 ns, bound 0.5 to 1.0 ns
   count paths: NOT met

Seed 4 placed legally as well, but router1 was slow on it. It was stopped
after 7,238 s of routing, at iteration 929,000 with 20,129 arcs left, so it
gives no routed figure.

The routes before and after are compared below. The routes without the
script are the two finished seeds of 25dc1e3 made before this change, of
which only the count bits and the two clocks below are carried over.

=========================  ===================  ==================  ===================  ==============
Item                       Seed 2, no script    Seed 2, script      Seed 4, no script    Seed 4, script
=========================  ===================  ==================  ===================  ==============
Count bits over 1.0 ns     11 of 32             5 of 32             11 of 32             not routed
Late bits, arrival ns      0.93 to 1.43         0.952 to 1.163      0.93 to 1.43         not routed
Grant count bits, 9.0 ns   not carried over     met, up to 1.463    not carried over     not routed
core_clk MHz (100)         87.67                88.61               84.27                not routed
tx_clk MHz (125)           141.88               144.45              158.35               not routed
Other clocks               not carried over     met                 not carried over     not routed
Crossings                  not carried over     met                 not carried over     not routed
=========================  ===================  ==================  ===================  ==============

Every count bit that missed on seed 2 had a fastest route of 0.369 or 0.380 ns
in the empty device, which gives about 0.70 to 0.78 ns with clock to out. Its
arrival of 0.95 to 1.16 ns matches the routes of two or three wires seen in
the small design. The router sees no timing on these nets, so it is free to
take a longer way when other nets want the short one, and the misses come from
routing rather than from the placement, which section 5 addresses.

5 Locked Count Routes
---------------------

router1 orders its first pass by each arc's delay estimate times its
criticality. The count nets cross from tx_clk to core_clk, which nextpnr does
not time, so their criticality is zero and they are routed after every timed
net near the TXC pins. A wire already taken then costs them the full rip-up
penalty, and a free longer way is cheaper.

``flow/count_route.py`` runs with ``--pre-route``. It finds the 32 count arcs
as ``flow/count_place.py`` finds the flops, searches the device graph within
two tiles of each port's count tiles for the fastest route of every bit by
pip delay, and keeps the four routes of a port free of shared wires and of
wires that end on another cell pin. Each route is bound, source wire and
pips, with STRENGTH_LOCKED. Other loads of a count net are left to the router.

How router1 treats such a net was read in ``common/route/router1.cc`` of the
nextpnr source (the YosysHQ repository, not compared line by line with the
0.11.1 release that is installed). Its setup walks every arc back from the
sink through the net's bound wires and queues only arcs that do not reach the
source, and it unbinds only wires below STRENGTH_LOCKED that no arc uses.
Its route search skips every wire and pip that another net holds above
STRENGTH_STRONG, so no other net can rip a locked wire up, and the optional
timing rip-up passes over nets that hold such wires. With 0.11.1 a
post-route script of the flow test found all 128 locked pips of the small
design still bound to their count nets after routing.

The small design of section 3 with the plain RTL routes every bit on its
fastest route, with or without the script, so it cannot show the fault. The
busy form (``COUNT_ROUTE_BUSY``) adds four timed LUTs per port, which
``tests/cases/flow/count_route_busy.py`` fixes on the first LUT of each slice
of the count_gray tile, and eight LUTs in the tile beyond count_meta that
they feed. Those LUT outputs can drive only the span-2 wires that the count
bits take. Every form was routed on seed 1 with ``flow/count_place.py``, and
the check gave the results below.

===========  ===================  ===============  ===============
Design       Pre-route            Count bits over  Arrival ns
===========  ===================  ===============  ===============
Plain        none (section 3)     0 of 32          0.698 to 0.775
Plain        count_route.py       0 of 32          0.698 to 0.775
Busy         none                 17 of 32         0.698 to 1.332
Busy         count_route.py       0 of 32          0.698 to 0.775
===========  ===================  ===============  ===============

The busy form misses on all eight ports without the script, in the range
seen on the whole device, and meets with it. ``tests/flow/test_count_route.py``
(157 s) routes the busy form both ways and requires the check to pass only
with the locked routes. It also requires every locked pip to be bound after
routing, the same pip list to fail that test on the router's own routes, and
the script to stop on a renamed count_meta flop.

6 Whole Device With Locked Routes
---------------------------------

The synthesized netlist of 5303c6d (RTL of 1bf812d) was placed and routed on
seed 2 with the options of ``flow/pnr_seeds.py`` (analytic placer at a
density limit of 0.9 without a per-cell legalization limit, router1),
``flow/count_place.py`` as pre-place script and ``flow/place_dump.py`` and
``flow/count_route.py`` as pre-route scripts. Eight whole-device runs of
other work shared the machine. The placer took 1,566 s and put the count
flops on the tiles of section 2. The pre-route step locked all 32 routes on
their fastest wires of the empty device.

.. code-block:: text

   count_route: port 0 routes 0.380 to 0.380 ns, 16 pips locked
   count_route: port 4 routes 0.369 to 0.369 ns, 16 pips locked

router1 had not finished when the run was stopped, after 8,953 s of
routing, at iteration 1,143,000 with 25,286 arcs left. The arcs
left fell by about 700 a second in the first 94 s and by about 5 a second in
the last 2,650 s, so the run left no routed report.

.. code-block:: text

   Info: Routing 311341 arcs.
   Info:     100000 |    15811      84188 |  165   835 |    249707|       1.03      94.04|
   Info:     500000 |   131141     365966 |  335   647 |    115252|       4.29    1356.39|
   Info:    1000000 |   344984     649779 |  477   523 |     38230|       6.59    6297.66|
   Info:    1143000 |   415484     722246 |  542   458 |     25286|      69.79    8952.86|

The seed therefore gives no routed count path, core_clk or other clock
figure. The estimates after placement were 69.38 MHz for core_clk and
96.70 MHz for bridge_clk, below their 100 MHz, and 123.47 MHz for
rgmii_rxc[4], below its 125 MHz. These are placement estimates only.

7 Not Checked
-------------

No whole-device route with locked count routes has finished, so the bound is
not shown on the image, and both scripts stay out of ``make pnr``. Whether
the locked routes slow router1 was not measured, because no route of the
same netlist without them was made here. Seeds 1 and 3 of 25dc1e3 were not
run. Hold on seed 2 of 25dc1e3 is covered by ``scripts/check_timing.py``
alone (no violation listed), and no bitstream was packed from it. Which nets
held the short wires of the five late bits of 25dc1e3 was not examined. The
short suite was not run, because no RTL changed. The per-port lines of the
routes without the script are not repeated here, only their count and range
of late bits.
