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
routing rather than from the placement. Routing the 32 count nets on these
routes before the main route, with their wires locked, is the next step, and
until then ``flow/pnr_seeds.py`` does not run the script.

5 Not Checked
-------------

No route with locked count routes was made. Seeds 1 and 3 were not run. Hold
on seed 2 is covered by ``scripts/check_timing.py`` alone (no violation
listed), and no bitstream was packed from it. Which nets held the short wires
of the five late bits was not examined. The short suite was not run, because
no RTL changed. The per-port lines of the routes without the script are not
repeated here, only their count and range of late bits.
