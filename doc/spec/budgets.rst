Budgets
-------

This chapter derives every rate and size that the units are built to. Rates
are decimal (1 MB/s = 10^6 B/s, 1 Mpps = 10^6 frames/s) and sizes are binary
(1 KB = 1,024 B), as in the CYUSB3014 slave-FIFO article. Frame lengths
include the FCS, as in the Formats chapter.

1 Line Rate
~~~~~~~~~~~

A frame of L bytes occupies L + 20 byte times on a gigabit line, because the
preamble with SFD adds 8 bytes and the minimum gap 12. One byte time is 8 ns.
A 64-byte frame therefore takes 84 byte times (672 ns), and one port carries
at most 10^9 / (8 x 84) = 1.488 Mpps. Eight ports carry 11.9 Mpps.

The loads below are per second and assume every port receiving at line rate.
The frame length L that gives the highest load is chosen for each resource.

2 Ingress Bus
~~~~~~~~~~~~~

The RX MAC removes the FCS, and the ingress arbiter reads a header word and
then the data words of each frame, so a frame of L bytes costs
1 + ceil((L - 4) / 16) bus cycles (Receive Path chapter, section 5). The load
is highest for 69-byte frames, whose 65 data bytes need five words.

==================  ==================  =========  ========  =====
Frame               Frames/s, 8 ports   Cycles     Load      Use
==================  ==================  =========  ========  =====
64 bytes            11.90 M             5          59.5 M/s  60 %
69 bytes            11.24 M             6          67.4 M/s  67 %
1,518 bytes         0.650 M             96         62.4 M/s  62 %
==================  ==================  =========  ========  =====

The bus runs at core_clk, 100 M cycles/s, so the worst case uses 67 % of it.
The plan gave 70.6 M cycles/s for 65-byte frames, because it counted the FCS
as data.

3 Shared Buffer
~~~~~~~~~~~~~~~

The store is three rows of sixteen 2,048 x 9 EBR, 48 EBR in all (Shared
Buffer chapter, section 1). Each EBR holds one byte lane with its parity bit,
so a row is 2,048 words of 16 bytes and the three rows hold 6,144 words, or
96 KB. In 64-byte cells this is 1,536 cells.

The write port takes one 16-byte word per core cycle. The read port does the
same for all eight rewrite units through the read arbiter. A frame is written
once, and each egress copy reads it once. An egress port cannot send more than
its line rate, so the read load of the eight ports is at most the bytes of a
full line on every port. The write load has the same bound on the ingress
side.

================================  ==============  ========  =====
Case                              Load            Capacity  Use
================================  ==============  ========  =====
64-byte frames, 4 words each      47.6 M words/s  100 M     48 %
Long frames, 8 x 125 MB/s / 16    62.5 M words/s  100 M     63 %
================================  ==============  ========  =====

The long-frame case is the worst, at 63 %. The plan quoted only the 65-byte
case with the FCS stored (58.8 M words/s, 59 %).

4 Packet-Rate Tables
~~~~~~~~~~~~~~~~~~~~

The forwarding table, the free list with its reference counts, the flow table
and the Bloom filter run in pkt_clk at 62.5 M cycles/s. Their loads are listed
below. A digest event comes from every egress copy, and the egress copies are
limited to 1.488 Mpps per egress port, 11.9 M/s in all.

===============================  ======================================  ===========  =====
Resource                         Load                                    Capacity     Use
===============================  ======================================  ===========  =====
Forwarding table                 DA lookup and SA learn per frame,       62.5 M/s     38 %
                                 2 x 11.9 M = 23.8 M/s
Free list allocations            2 cells per frame at 11.9 Mpps,         31.25 M/s    76 %
                                 23.8 M cells/s, two cycles each
Free list releases and counts    Unicast release 11.9 M/s, or flooded    62.5 M/s     38 %
                                 decrements of 23.8 M cycles/s
Flow table reads                 Two candidate sets per event, one in    62.5 M/s     19 %
                                 each table, 11.9 M/s per table          per table
Flow table writes                At most one per event, 11.9 M/s         62.5 M/s     19 %
Bloom filter                     One test and at most one insert per     62.5 M/s     19 %
                                 event, 11.9 M/s each
===============================  ======================================  ===========  =====

The plan counted the two candidate-set reads on one port (23.8 M/s, 38 %).
The Flow Telemetry chapter places the two tables in separate RAMs, each with
its own read port, so each port carries one read per event.

The free list takes two pkt_clk cycles per allocated cell on its read port,
and releases and reference counts use its write port in parallel (Shared
Buffer chapter, section 7). The allocation figure keeps the plan's two cells
per frame at the 64-byte frame rate, which bounds the real worst case (69-byte
frames, whose 65 stored bytes need two cells, at 11.24 Mpps, 22.5 M cells/s).
The plan's single figure of 57 % assumed one cycle per cell.

5 Shim Growth
~~~~~~~~~~~~~

Records are added after the buffer, so growth loads only the egress line. A
transit port adds 16 bytes to a frame that already has a shim and 20 bytes
(header and record) to a frame without one. The rewrite unit moves 16 bytes
per core cycle, 1.6 GB/s, against the 125 MB/s of the line, so it never limits
the port.

A 64-byte frame without a shim leaves a transit port as 84 bytes, which is
104 byte times on the line. A transit port can therefore send at most
10^9 / (8 x 104) = 1.202 Mpps of such frames, against the 1.488 Mpps that one
ingress port can deliver. The requirements count record bytes as load on the
egress port, so this case is congestion by design: 19 % of the frames are
refused at admission and counted per class in CONG_DROP0 to CONG_DROP3. A sink
port removes bytes and never grows a frame.

A full-size tagged frame of 1,522 bytes with eight records is
1,522 + 4 + 8 x 16 = 1,654 bytes, the default MAX_FRAME, and stays below the
2,048 bytes that the RX MAC accepts.

6 Export and Ordered Buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge bus is 32 bits at 100 MHz, a peak of 400 MB/s (the article, section
1.2). The article measures 320 MB/s sustained (section 4.2), which is 80 % of
the peak, or 3.2 bytes per cycle (section 3.3). Export must sustain 80 % of
the measured figure, 256 MB/s. A report is 32 to 128 bytes, so this is 2.0 to
8.0 M reports/s. The sources can exceed that rate for a while, and the
ordered buffer absorbs the difference up to its size, after which whole
reports are dropped and counted.

The requirements give two figures that meet here. The 32 KB ordered buffer
must ride out a 125 us host stall at 256 MB/s. With decimal rates the stall
fills

   256 x 10^6 B/s x 125 x 10^-6 s = 32,000 B,

which leaves 32,768 - 32,000 = 768 B, six of the longest (128-byte) reports,
for the report in flight and the bridge pipeline. Read as 256 x 2^20 B/s, the
same stall would fill 33,554 B, more than the buffer holds. The rate is the
external figure, and the article states its rates in decimal (100 MHz x 4
bytes = 400 MB/s), so the decimal reading is kept and the buffer stays at
32 KB.

7 Idle Latency
~~~~~~~~~~~~~~

The idle latency of a 64-byte frame is counted from the first byte after the
SFD at the RX pins to the first byte after the SFD at the TX pins. The frame
must be received whole before its FCS is known, so reception takes the first
512 ns. The plan's estimate of each stage is compared below with the figure
that the unit chapters derive.

==============================================  ========  ========  ==========================
Stage                                           Plan      Units     Source
==============================================  ========  ========  ==========================
Reception of 64 bytes                           512 ns    512 ns    Fixed
RX FIFO commit, crossing and ingress bus        100 ns    100 ns    Plan, not yet derived
Lookup, both crossings, worst with a sweep      350 ns    326 ns    Lookup 7
Admission and enqueue                           -         20 ns     Buffer 4, two cycles
Wait for a grant, request, buffer read,         350 ns    585 ns    Egress Path 3.4
rewrite, TX FIFO, preamble
Total                                           1,312 ns  1,543 ns
==============================================  ========  ========  ==========================

About 1.55 us is used of the 2 us limit, which leaves 457 ns. The egress share
grew because an idle port waits up to 150 ns for its next grant and the grant
leads the frame by 384 ns. These are derived figures, and the latency must be
measured in the top-level testbench.

8 Bloom Filter
~~~~~~~~~~~~~~

Each bank has eight partitions of 16,384 bits, one per index function, and
holds at most 8,192 keys before it rotates. Each key sets one bit in each
partition, so a partition bit is set with probability

   1 - (1 - 1/16,384)^8,192 = 0.393,

which is 1 - e^-0.5 to four places.

A key that was never inserted passes all eight partitions with probability
0.393^8 = 5.8 x 10^-4. Testing both banks at most doubles this to
1.2 x 10^-3, or 0.12 %, against the required 1 %. The figure that counts is
the one measured on the bit-exact model with the real hash functions, given in
the Flow Telemetry chapter.

9 Memory and Logic
~~~~~~~~~~~~~~~~~~

The EBR count of each unit is given below as estimated by the requirements,
as planned, and as specified by the unit chapters where they count it. The
ECP5 EBR is 18 Kbit (512 x 36, 1,024 x 18, 2,048 x 9 or 16K x 1).

=========================================  ========  ====  =========  ============================================
Unit                                       Estimate  Plan  Specified  Derivation
=========================================  ========  ====  =========  ============================================
RGMII MAC, RX FIFO, counters               16        32    33         8 KB RX FIFO of 512 x 128 bits in four EBR
                                                                      per port (DR-01), one stamp table
Parser, flow key, hashing                  0         0     0
Learning and forwarding table              16        16    16         Four ways of 1,024 entries of 65 bits, each
                                                                      way 1,024 x 72 in four EBR
Shared buffer, queue manager, scheduler    56        56    69         48 for data with parity, 16 for the class
                                                                      queues, 4 for two link RAMs, 1 for the
                                                                      reference counts
Egress rewrite                             8         8     8          One TX FIFO per port
Digest change detector, Bloom suppression  24        48    48         Flow table 16,384 x 36 bits in 32 (DR-07),
                                                                      Bloom 2 x 8 x 16 Kbit in 16
Sampler, report builder, ordered buffer    16        16    16         32 KB at 32 bits per 512 x 36 EBR
Bridge port, registers, time, statistics   8         8     8          Counters in one EBR, the rest not yet
                                                                      counted
Total                                      144       184   198        Of 208 (95 %)
=========================================  ========  ====  =========  ============================================

The shared buffer gives its reason for the 13 extra EBR in its own chapter.
With 198 of 208 EBR specified and the report staging of the rewrite units and
the bridge staging still uncounted, ten EBR remain, which leaves little room
for the link-utilization extension or a later change.

The synthesized image uses 199 of the 208 EBR (0271efd), because the
capture units' staging RAM is in distributed RAM, read as four 32-bit lanes
per cycle. The ceiling is 207, and ``scripts/utilization.py`` fails a
synthesis above it. Its field takes bytes
14 and 15 of the hop record, which are reserved today, so the record length,
the staging slots and the report formats keep their sizes.

The LUT estimate is 51,900 of 83,640, or 62 %. The first release is to be
followed by egress link utilization in each hop record and digest input, which
grows the rewrite and digest units by under a tenth, at most
0.1 x (14,400 + 4,000) = 1,840 LUTs, for 53,740 (64 %) in all. These are
estimates only. Synthesized figures replace them in the run records, and a
unit is neither padded nor cut to meet its estimate.

10 Timestamp Error
~~~~~~~~~~~~~~~~~~

The hop latency of a record is 10 x (E - S) + R + T - D, where S is
ing_stamp, E the egress stamp, R is ATW_RX_STAMP_NS, T is ATW_TX_STAMP_NS
and D the grant delay that the egress port measures for the frame (Egress
Path, section 3.4). A sink port adds 8 ns for every tx cycle that the frame
started after its lead (Egress Path, section 3.5), and the terms below
describe a frame that started on it. Let x_rx be the time from the RX pin instant to the start
of cycle S and x_tx the time from the start of cycle E to the TX pin instant.
The pins then show 10 x (E - S) + x_rx + x_tx, so the error of the record is

   e = (R - x_rx) + (T - D - x_tx).

The RX stamp is a whole core cycle taken after an asynchronous crossing, so
x_rx spreads over one core cycle. For a pin instant that is uniform against
core_clk every rule that maps it to a whole cycle does this, so the RX term
always spans 10 ns. The TX side is different, because tx_clk and core_clk are
divided from one 500 MHz VCO. Every tx_clk edge lies on a 2 ns grid against
the core_clk edges, and the pattern repeats every 40 ns, which is five tx
cycles and four core cycles. The grant therefore takes one of five phases,
and the time from its tx_clk edge to the core edge at which its toggle is
first sampled is known once the phase is known. The egress port finds that
time for every grant from a tx cycle count that it samples in every core
cycle, and D is that time plus 8 ns.

The five phases are listed below. Time 0 is a core edge at which a tx edge
falls, and r is the delay from a tx_clk edge to the first synchronizer flop,
below 2 ns.

=====  ==========  ============  ==============  =================  ====
Phase  Grant edge  Toggle lands  First sampled   Newest count seen  D
                                 (core edge)     there, its age
=====  ==========  ============  ==============  =================  ====
0      0 ns        r             10 ns           8 ns edge, 2 ns    18
1      8 ns        8 + r         10 ns           8 ns edge, 2 ns    10
2      16 ns       16 + r        20 ns           16 ns edge, 4 ns   12
3      24 ns       24 + r        30 ns           24 ns edge, 6 ns   14
4      32 ns       32 + r        40 ns           32 ns edge, 8 ns   16
=====  ==========  ============  ==============  =================  ====

The toggles of phases 0 and 1 land within 2 ns of a core edge. D is not
derived from where the toggle is caught but from the count sampled at the
same edge, so either outcome gives the right record. If the phase 1 toggle
is caught at 20 ns instead of 10 ns, E names the next cycle and the count
sampled at 20 ns shows the 16 ns edge, 4 ns old and one cycle after the
grant, so D is 4 + 2 x 8 = 20 ns, and 10 x E - D is unchanged. A count sample
near an edge moves the count and its age together in the same way. The only
figure that the correction assumes is the age of 2 ns given to the newest
count after a double step. It holds while the count path (clock to out,
route, setup and the insertion skew of tx_clk against core_clk) stays above
0 and below 2 ns. A count path of 2 to 4 ns makes every record 2 ns high,
one of 6 to 8 ns 6 ns high, and one at or below 0 every record 2 ns low.
The release check holds the routed arrival of the count to 0.5 to 1.0 ns
(Egress Path, section 3.4).

The table below gives the terms with the values used in the top-level
testbench and the figures that apply to the device.

=====================================  ==============================  ==========================
Term                                   Testbench                       Device
=====================================  ==============================  ==========================
SFD toggle sampled by core_clk         x_rx uniform over (26, 36] ns   Same
(Receive Path, section 6)
RXC against core_clk insertion, SFD    0                               s = 0 to +2 ns (assumed),
toggle clock-to-out and route                                          adds to x_rx
Grant phase (Egress Path, section      Measured as D, no residue       Same while the count
3.4)                                                                   arrival is within 0.5 to
                                                                       1.0 ns (release check)
tx_clk against core_clk insertion      0                               q = -0.5 to +0.5 ns
                                                                       (assumed), adds to x_tx
TX lead, preamble and ODDRX1F          Fixed in tx_clk                 Fixed, the pad delay of
register                                                               4 ns assumed
=====================================  ==============================  ==========================

With R = 31 and T = 652 the RX term lies in [-5, +5) ns and the TX term is
zero in the testbench, so the error lies in [-5, +5) ns, with 5 ns of margin
on each side of the 10 ns limit. In the device s and q move the error to
[-7.5, +5.5) ns with the assumed figures, which leaves 2.5 ns. A count path of
2.5 ns, skew included, would move this to [-5.5, +7.5) ns, and one of 6.5 ns
to [-1.5, +11.5) ns, beyond the limit. R stays the mean of the RX
term, and T is the offset that the egress unit testbench measures exactly on
locked clocks, so the record can be centred on the device once s, q and the
pad delay have been read from a routed design. The short top-level suite
reports the error as its hop latency error line, which must stay within -10
and +10 ns.

11 PPS Input
~~~~~~~~~~~~

The PPS edge is synchronized into core_clk by two flops. The first samples
pps_in at the first core edge after the pin, the pulse is decoded from the
second, and the time of day is loaded at the edge after that, 20 to 30 ns
after the pin (two to three core cycles), uniformly spread. tod_ns names the
time of day at the edge that starts its cycle, so the unit loads PPS_NEXT plus
25 ns, the mean of that delay, and the loaded time is within 5 ns of the
time since the pin. The delay from the pad to the first flop adds to the
error. It is the LVCMOS33 input buffer and the routed path to the first
synchronizer flop, which nextpnr does not time because pps_in has no clock.
The release check adds the two and holds the sum within 3.0 ns (section 12).
The unit
testbench of the time unit sweeps the pin across the core cycle in 0.25 ns
steps and measured -4.88 to +4.88 ns, and it fails when the load is advanced
by 30 ns.

12 External Interface Timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every external interface is timed from its pins to its first register or
from its last register to its pins, and nextpnr times none of these paths.
The receive, transmit and bridge budgets are derived in their own chapters
(Receive Path section 9, Egress Path section 9, Bridge Port section 16) and
the PPS input in section 11. This section gives the device figures that they
share, the budgets of the remaining interfaces and the release check that
recomputes all of them from a routed design.

12.1 Device Figures
^^^^^^^^^^^^^^^^^^^

The device figures below are those of speed grade 8 in the Trellis timing
database (``ECP5/timing/speed_8/cells.json``), as minimum to maximum over its
corners.

==================================  ================  ===============================
Figure                              Value (ns)        Database cell and arc
==================================  ================  ===============================
LVCMOS25 pad to PADDI               0.826 to 0.876    PIO:IOTYPE=LVCMOS25
LVCMOS25 PADDO to pad               1.736 to 1.766    PIO:IOTYPE=LVCMOS25
LVCMOS25 PADDT to pad               1.747 to 1.940    PIO:IOTYPE=LVCMOS25
LVCMOS33 pad to PADDI               0.921 to 0.970    PIO:IOTYPE=LVCMOS33
LVCMOS33 PADDO to pad               1.819 to 2.193    PIO:IOTYPE=LVCMOS33
LVCMOS33 PADDT to pad               2.113 to 2.542    PIO:IOTYPE=LVCMOS33
IDDRX1F setup and hold of DI        0.305 and 0.197   IOLOGIC:MODE=IDDRX1F
ODDRX1F CLK to IOLDO                0.739 to 0.743    IOLOGIC:MODE=ODDRX1F
IREG setup and hold of DI           0.317 and 0.258   IOLOGIC:MODE=IREG
OREG CLK to IOLDO                   1.018             IOLOGIC:MODE=OREG
TSREG CLK to IOLTO                  0.763             IOLOGIC:MODE=TSREG
Slice flip-flop CLK to Q            0.329 to 0.395    SLOGICB
Slice flip-flop LSR setup           0.287             SLOGICB
LUT input A to F                    0.153 to 0.180    SLOGICB
==================================  ================  ===============================

The DELAYG step, the PLL, the DCCA and the primary clock network have no
figure in the database, and the project holds no Lattice figure for them, so
a budget that needs one uses an assumed figure. nextpnr gives the DCCA zero
delay, reports every net on the global network with zero delay, and puts each
pip of that network in the default class of its Trellis import (50 ps), which
is not a measured delay. A routed design therefore shows the structure of a
clock or reset tree but never its insertion delay.

12.2 MDIO
^^^^^^^^^

atw_mdio drives MDC with a half period of 21 core cycles (210 ns, a 420 ns
period).
It changes MDIO at the core edge that lowers MDC, and the PHY samples it at
the rising edge. Read data is taken at the core edge that raises MDC, one MDC
period after the rising edge that made the PHY drive it. The PHY figures are
the limits of IEEE 802.3 clause 22.3.4 (10 ns setup, 10 ns hold, 0 to 300 ns
from MDC to read data), and each board trace is taken as 0.5 ns (assumed).
The register and pad delays are those of section 12.1, and the routed fabric
delays of mdc, mdio and its output enable come from the routed design.

===============  ===========================================================
Check            Margin
===============  ===========================================================
Output setup     210 - (latest MDIO at the pin - earliest MDC at the pin) - 10
Output hold      210 - (latest MDC at the pin - earliest MDIO at the pin) - 10
Read setup       420 - (MDC out + 2 x 0.5 + 300 + pad + route to the register)
===============  ===========================================================

Each margin is above 85 ns, so the check guards only against a broken route.

12.3 Reference Clocks
^^^^^^^^^^^^^^^^^^^^^

ref_clk_25 reaches PLL A and fx3_pclk reaches PLL B through the dedicated
input of each PLL, and neither has a setup or hold relation to a register.
Their budget is the PLL's operating range, with the dividers read from the
routed design.

=====  =========  ========  ===========================  ======================
PLL    Reference  PFD       VCO                          Margin to the limits
=====  =========  ========  ===========================  ======================
A      25 MHz     25 MHz    500 MHz                      21.9 MHz (PFD),
                                                         100 MHz (VCO)
B      100 MHz    100 MHz   600 MHz                      96.9 MHz (PFD),
                                                         200 MHz (VCO)
=====  =========  ========  ===========================  ======================

The limits are a PFD of 3.125 to 400 MHz and a VCO of 400 to 800 MHz (clock
and reset plan, section 3).

12.4 PHY and FX3 Resets
^^^^^^^^^^^^^^^^^^^^^^^

phy_reset_n[7:0] are the PHY_RESET register bits, inverted on their way to
the pins. They are levels that the host holds for the PHY's minimum reset
width, so they have no timing relation to a clock. fx3_reset_n is held low
for 131,072 core cycles (1.31 ms), assumed to exceed the FX3's minimum reset
width, for which the reference documents give no figure. The check confirms
only that every reset output has a routed driver.

12.5 Release Check
^^^^^^^^^^^^^^^^^^

``make pnr`` reloads the routed design of every seed in nextpnr-ecp5, which
restores its placement and routing, and ``flow/io_delays.py`` writes the
pins, the IOLOGIC settings, the global nets and the reset release paths of
that design. ``scripts/check_io_budget.py`` recomputes every margin of this
section, of section 11 and of the three interface chapters with the database
figures, and prints one row each. It fails on a negative margin, on a pin
whose registers are not in its IOLOGIC or are clocked by another net, on a
DELAYG other than 64 taps, on a global net with a load that is not routed,
on a reset released onto a global net into loads of its own clock, whose
recovery slack it cannot show, and on a figure, database entry or routed
design that it cannot read. A reset on a global net whose every load is in
another clock domain (rst_tx_request, taken by the egress ports' tx_clk
reset synchronizers) passes with the row "not applicable". A seed whose check
fails is not met.

por_core, rst_core and rst_pkt are released by region copies of their
release flops over fabric routing (Clock and Reset Plan, Reset Release). For
each of them the check requires that no load is left on the global net and
that every copy is loaded, routed and clocked like the flop it copies. Its
recovery slack is the period of its clock less the worst release path of all
its copies, which is the flip-flop clock to out, the routed delay of the
copy's longest arc into an LSR pin and the LSR setup time of the SLOGICB cell.
Like every fabric path that nextpnr times, it takes both flip-flops to see
the clock edge at the same time. The copies' nets are routed as trees by
``flow/reset_route.py`` before the router starts (Clock and Reset Plan,
Reset Release), and the check reads the delays of the routed design,
whichever router placed the last wire.

