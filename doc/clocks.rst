=====================
Clock and Reset Plan
=====================

.. sectnum::

Design
------

The switch has twelve clock domains. Eight receive clocks come from the PHYs.
PLL A turns the 25 MHz board reference into the transmit, core and packet
clocks, and PLL B turns the FX3 interface clock into the bridge clock. Every
crossing between two domains is treated as asynchronous, including the
crossings between the outputs of PLL A, because nextpnr reports the longest
path between two clocks but applies no constraint to it. Each domain has its
own reset, asserted asynchronously and released in the domain's own clock.

Clock generation is in ``rtl/top/atw_clocks.v`` and reset generation in
``rtl/top/atw_resets.v``.

Clock Domains
-------------

The domains and their sources are listed below.

================  =========  ===========  =====================================  ==========================================
Clock             Frequency  Tolerance    Source                                 Users
================  =========  ===========  =====================================  ==========================================
rx_clk[0..7]      125 MHz    ±100 ppm     PHY RXC on a PCLKT pin                 RGMII capture, RX MAC, RX FIFO write side
tx_clk            125 MHz    ±50 ppm      PLL A CLKOP                            TX MACs, forwarded TXC
core_clk          100 MHz    ±50 ppm      PLL A CLKOS                            Ingress bus, parser, buffer, queues,
                                                                                 rewrite, reports, registers, statistics,
                                                                                 time
pkt_clk           62.5 MHz   ±50 ppm      PLL A CLKOS2                           Forwarding table, free list and reference
                                                                                 counts, flow table, Bloom filter
bridge_clk        100 MHz    of the FX3   PLL B CLKOS from fx3_pclk              Bridge port
ref_clk_25        25 MHz     ±50 ppm      Board oscillator on ULC_GPLL1T_IN      PLL A reference only
================  =========  ===========  =====================================  ==========================================

A unit whose port is on pkt_clk receives pkt_clk itself at its boundary,
never an enable derived from core_clk. The 1 PPS input is synchronized into
core_clk by the time unit.

PLL A
-----

PLL A is the EHXPLLL at the upper left corner (EHXPLL_UL), reached by
ref_clk_25 through the dedicated input ULC_GPLL1T_IN. Its feedback is taken
internally from the CLKOP divider (FEEDBK_PATH INT_OP), so the VCO runs at
f_ref / CLKI_DIV x CLKFB_DIV x CLKOP_DIV and every output is the VCO divided by
its own divider. The settings are as follows.

==============  =====  =========================================================
Parameter       Value  Result
==============  =====  =========================================================
CLKI_DIV        1      PFD at 25 / 1 = 25 MHz
CLKFB_DIV       5      VCO at 25 x 5 x 4 = 500 MHz
CLKOP_DIV       4      tx_clk at 500 / 4 = 125 MHz
CLKOS_DIV       5      core_clk at 500 / 5 = 100 MHz
CLKOS2_DIV      8      pkt_clk at 500 / 8 = 62.5 MHz
xxx_CPHASE      DIV-1  Zero static phase on every output
==============  =====  =========================================================

These values are within the ECP5 PLL limits of a 3.125 to 400 MHz PFD, a 400
to 800 MHz VCO and output dividers of 1 to 128. The outputs are phase-related,
but no path between them is timed and every crossing between them is
synchronized, so no output is placed at a particular phase. The egress ports
rely on the ratio alone. Five tx_clk cycles are exactly four core_clk cycles,
and the grant delay of each frame is derived from it (Egress Path chapter,
section 3.4).

PLL B
-----

PLL B is the EHXPLLL at the upper right corner (EHXPLL_UR), reached by
fx3_pclk through URC_GPLL1T_IN. It runs the VCO at 100 x 1 x 6 = 600 MHz with
internal feedback from CLKOP and takes bridge_clk from CLKOS, divided by 6 to
100 MHz, with a static phase shift.

==============  =================  ==============================================
Parameter       Value              Result
==============  =================  ==============================================
CLKI_DIV        1                  PFD at 100 MHz
CLKFB_DIV       1                  VCO at 100 x 1 x 6 = 600 MHz
CLKOP_DIV       6                  100 MHz, feedback only
CLKOS_DIV       6                  bridge_clk at 100 MHz
CLKOS_CPHASE    5 + P / 8          Whole VCO cycles of phase (P integer divided)
CLKOS_FPHASE    P mod 8            Eighths of a VCO cycle
==============  =================  ==============================================

P is the parameter BRIDGE_PHASE, from 0 to 47, in steps of one eighth of a
VCO cycle (208.3 ps or 7.5 degrees). bridge_clk lags CLKOP, and so the IFCLK
edge at the PLL input, by P x 208.3 ps. The default is 24 (5.0 ns, 180
degrees), the value that the I/O budget of the Bridge Port chapter selects
from the window of -3.14 to 1.46 ns for the IFCLK-to-IOLOGIC delay, with an
assumed 4.0 ns before the shift.

nextpnr connects an external CLKFB ahead of the primary clock tree, where it
cannot cancel the tree's insertion delay (DR-10). The feedback is therefore
internal, and the tree delay from PLL B to the
bridge IOLOGIC stays an assumed figure in the bridge budget until it is read
from a routed design.

Global Clocks and Constraints
-----------------------------

The design uses all sixteen primary clock nets that the ECP5 distributes.
Twelve carry clocks (eight receive clocks, tx_clk, core_clk, pkt_clk and
bridge_clk). ref_clk_25 and fx3_pclk reach their PLLs on dedicated routes and
need no primary clock. The other four carry resets, each driven through a
DCCA buffer. rst_tx_request, the core_clk request that resets every egress
port, joined them after the tenth run: as a fabric net it crossed to tx_clk in
8.17 ns against a bound of 8.0, and router1 looped on its own arcs into the
LSR pins of one tile on both looping placements that were traced
(``runs/pnr-full-10.rst``). por_core, rst_core and rst_pkt hold their global
nets through placement only, and their loads are released over fabric
routing (section Reset Release).
A place and route of the pin fixture in ``tests/unit/top/`` promotes exactly
these sixteen nets, as shown by lines such as these in the nextpnr log.

.. code-block:: text

   Info:     promoting clock net bridge_clk to global network
   Info:     promoting clock net core_clk to global network
   Info:     promoting clock net rgmii_rxc[0]$TRELLIS_IO_IN to global network
   ...
   Info:     promoting clock net rst_core to global network

Promotion does not route a net. nextpnr-ecp5 routes a DCCA output onto the
global network only with one of globals 0 to 7, unless every load is a
flip-flop, distributed RAM or IOLOGIC clock pin, and it counts the clock
pins of an EBR and every LSR, CE and LUT input as fabric loads. It gives the
lowest free global to each DCCA in turn and skips, without a message, a net
that needs globals 0 to 7 once they are taken. router1 leaves every global
net to that step, so a skipped net keeps no wire at all, while the timing
report, which gives a global net zero delay, shows nothing amiss. In the
thirty-first whole-device run (568540e, ``flow/pnr_seeds.py``, seeds 1 and 3
to 6)
the eight receive clocks, whose loads include their RX FIFO EBRs, took
globals 0 to 7, and only they were routed.

.. code-block:: text

   Info: Routing globals...
   Info:     routing clock net $glbnet$rgmii_rxc[7]$TRELLIS_IO_IN using global 0
   ...
   Info:     routing clock net $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN using global 7

core_clk, pkt_clk, tx_clk, bridge_clk, por_core, rst_core, rst_pkt and
rst_tx_request have an empty ROUTING attribute in the routed design, and the
bitstream configuration of those seeds uses HPBX globals 0 to 7 only. The
pin fixture, which has no EBR, routes its twelve clocks and leaves the four
reset nets unrouted in the same way. In the routing graph of the device a
flip-flop or EBR clock pin is reached from all sixteen globals, and an LSR
pin from globals 0 to 8, 14 and 15 (within six pips, read with nextpnr's
Python interface on the pin fixture), so sixteen nets with these loads are
not beyond the device, but nextpnr does not assign them. The release check
fails on every global net with an unrouted load (Specification, Budgets
chapter, section 12.5).

Two changes give every net a global. First, the RX FIFO RAM is written in
core_clk (Receive Path chapter, section 4.1), so a receive clock loads
flip-flop, distributed RAM and IDDRX1F clock pins only, and eight nets are
left that reach fabric pins: core_clk, pkt_clk, tx_clk and bridge_clk
(EBR clock pins) and the four resets (LSR pins). Second, nextpnr routes
the DCCAs in the order of its cell table, and the DCCAs that packing
inserts come first, the net with the fewest clock loads first, so the
receive clocks would still take globals 0 to 7. ``flow/order_globals.py``
runs before placement and lets the DCCAs exchange what they carry (input,
output, enable and site together), so that the eight fabric nets are carried
by the first eight DCCAs of the order. It then repeats nextpnr's choice for
every net and fails the run if any would be left without a global, and
writes the assignment to ``global_order.tsv`` beside each seed's log. The
flow test ``tests/flow/test_order_globals.py`` routes a design of eight
clocks and eight DCCA-driven resets: nextpnr alone routes the eight clocks
and none of the resets, with the script all sixteen are routed and every
reset is on globals 0 to 7, and with nine fabric nets the script stops the
run.

Reset Release
-------------

por_core, rst_core and rst_pkt are released over fabric routing, which
nextpnr times, by copies of their release flops. Each reset is placed on its
DCCA global net, so the placer sees one set-reset net per domain, and each
copy takes the loads of one region after placement.

``flow/reset_copies.py`` runs on the synthesized netlist before nextpnr and
gives the last flop of each synchronizer its copies (12 for por_core, 40 for
rst_core and 8 for rst_pkt, about 800 loads each). A copy has the clock, data
and asynchronous set of the flop it copies and drives a net of its own
(``rst_core$region7`` for example) that has no load during placement. The
copies hold the same value in every cycle. Their data is the second flop of
the chain, which has had a full cycle to settle, so no copy takes a different
metastable sample, and the asynchronous set is released while that data is
still 1.

``flow/reset_split.py`` runs after placement. It splits the logic tiles that
hold a reset's loads into as many regions as there are copies, by recursive
bisection along the longer side at the load-weighted cut, places each copy on
the free flip-flop site nearest the centre of its region that the tile's
control set allows, and moves every load of the region onto the copy's net.
A tile is never split, because the flip-flops of an ECP5 logic tile share one
LSR net. The script stops the run if a load is left on the global net, a tile
would hold flip-flops on two set-reset nets, or a copy cannot be placed, and
writes the regions to ``reset_split.tsv`` beside each seed's log. The global
nets of the three resets are then left with no load. nextpnr routes each
release and times it as a path into the LSR pins of its domain, and the
release check reads the worst routed arc of every copy (Specification,
Budgets chapter, section 12.5).

``flow/reset_route.py`` runs after the count routes and before the router.
It routes the net of every copy as one tree on the still free fabric: it
takes the loads nearest to the copy first and joins each to the nearest wire
of the tree by a backward search from the load's pin, within the region's box
widened by six tiles, over no global clock wire and no wire that reaches
another cell's pin. The routes are bound with STRENGTH_STRONG. router1 keeps
a complete route as it is and rips a wire of it up for another net only with
a penalty that grows with the net's wire count, so a tree is given up only
where another arc has no other way, and the arcs through that wire are then
routed by router1 itself. With STRENGTH_LOCKED the first whole-device trial
stopped on an arc with no route left. The script stops the run if a load
cannot be joined or a copy's net reaches a load later than 9.0 ns after the
copy's output (the release check itself reads the margin), and writes each
net's loads, pips and latest arrival to ``reset_routes.tsv`` beside each
seed's log. nextpnr-ecp5 adds a fanout term to the delay of a pip for every
branch bound out of its source wire, so the arrivals are read from the
finished tree and equal the routed delays of every tree that router1 keeps
whole (``runs/reset-route-fanout.rst``). ``tests/flow/test_reset_tree_props.py``
checks these rules on a small design.

The script exists because router1 routes every arc from its net's source and
shares the wires of a net only by a bonus that falls with the arc's
criticality. Left to it, the 39,817 set-reset arcs of the copies spread into
wide fans, and in the release run of 99739d9 every seed placed as run 33 did
but none finished routing within the 3.75-hour limit of make pnr, with
43,126 to 162,618 of 352,245 arcs left (``runs/release-2.rst``). router2 on
the same placements did not converge either (its overused wires fell to
about 33,000 and rose again). On the placement of that run's seed 1, loaded
again by ``flow/place_load.py``, the script routed the 60 trees in 618 s
with 71,842 pips, the latest arrivals being 4.974 ns for por_core, 5.745 ns
for rst_core and 5.190 ns for rst_pkt, and router1 then had 327,424 arcs
left to route, the same count as with the resets on their global nets
(``runs/reset-route-trial.rst``).

The copies are placed only after placement because loads moved before it
give each group its own LSR net. With 115 copies (groups of at most 800
loads) and then 81 (one group per unit or unit port) in the netlist, no seed
left the analytic placer's first iteration in 31 and 29 minutes, against 73
to 111 seconds with the resets on global nets (runs 34 and 34b, ed90910,
``runs/pnr-full-33.rst`` section 5). A single flop cannot reach 30,000 LSR
pins within a core_clk period (the first whole-device run missed a tx_clk
period with rst_core on one fabric net, ``runs/pnr-full-1.rst``). No figure
exists for the insertion delay of the global network, since nextpnr gives the
DCCA and every global net zero delay and the Trellis timing database has no
arc for either, so a release over the global net could not be shown.
rst_tx_request stays on its global net. It is taken only by the egress
ports' tx_clk reset synchronizers, so its release needs no recovery slack,
and the check passes it as not applicable.

For the same reason the skew between the tx_clk and core_clk
trees is assumed. Both leave PLL A with zero static phase, and a tx_clk flop
and a core_clk flop are taken to see their edges within 0.5 ns of each other
either way (assumed). The egress grant phase correction and its count path
bound use this figure (Egress Path chapter, section 3.4). The tx_clk resets
leave the reset block as core_clk requests (por_tx_request on a fabric net,
rst_tx_request on its global net), and every egress port releases its own
through a local atw_reset_sync, so their assertion is asynchronous and only
the local release paths are timed. Each port registers por_tx_request again
in core_clk beside its synchronizer, set asynchronously, because the fabric
net across the device reached port 7's synchronizer in 8.53 ns against the
8.0 ns crossing bound on one seed of the twenty-fifth whole-device run. No
primary clock net is left.

The LPF constrains the clock inputs with FREQUENCY PORT. nextpnr derives the
PLL output constraints from the PLL parameters, as the log shows.

.. code-block:: text

   Info:     Derived frequency constraint of 100.0 MHz for net bridge_clk
   Info:     Derived frequency constraint of 125.0 MHz for net tx_clk
   Info:     Derived frequency constraint of 100.0 MHz for net core_clk
   Info:     Derived frequency constraint of 62.5 MHz for net pkt_clk

No FREQUENCY NET is written for the PLL outputs, because nextpnr lets it
override the derived value and only warns when the net name is not found.

Clock Module
------------

``atw_clocks`` has the ports below.

==============  ===  ==========================================================
Port            Dir  Meaning
==============  ===  ==========================================================
ref_clk_25      in   25 MHz board reference
fx3_pclk        in   FX3 interface clock
tx_clk          out  125 MHz
core_clk        out  100 MHz
pkt_clk         out  62.5 MHz
bridge_clk      out  100 MHz, BRIDGE_PHASE steps after fx3_pclk
pll_a_locked    out  LOCK of PLL A, asynchronous
pll_b_locked    out  LOCK of PLL B, asynchronous
==============  ===  ==========================================================

Resets
------

Each of the core, pkt, tx and bridge domains has two resets, as defined in the
internal interfaces chapter of the specification. por_<domain> is asserted at
power-up and on a loss of PLL A lock only. rst_<domain> is asserted by
por_<domain>, by the domain's CONTROL bit and, for the bridge domain, by a
loss of PLL B lock and by the bridge's request. Each RX port builds its own
rx_clk hold from its PORT_ENABLE bit and its clock-loss monitor, and its own
rx_clk copies of por_core and rst_core.

Power-up is taken from PLL A lock. While LOCK is low, every por and rst is
asserted asynchronously, so the resets reach their registers even when the
PLL A clocks have stopped. When LOCK rises, a counter in core_clk waits 4,096
cycles (40.96 us, parameter SETTLE_BITS of 12) and then releases por in every
domain. Any drop of LOCK restarts the count, so lock chatter during
acquisition keeps the design in reset. After configuration the wake-up loads
the counter's hold flag as set, because it has an asynchronous set, and the
design starts in reset even if PLL A is already locked.

A CONTROL bit arrives as a one-cycle core_clk pulse (ctl_reset_core,
ctl_reset_pkt, ctl_reset_tx or ctl_reset_bridge). It is stretched to 64 core
cycles (640 ns) so that every domain sees at least 40 of its own cycles, and a
second pulse restarts the stretch. The stretch counters run on por_core, so
that the core request is not cut short by the reset it starts.

rst_core is asserted at some phase of core_clk after the edge at which the
core request rises, so a register that outlives it cannot take the state of
the units that it clears at the next edge. The reset unit therefore also
gives core_stopping, the core request one cycle later. The register file
and every unit that counts what a core reset discards register their own
copy (stop), which rises two cycles after the reset starts and falls at the
edge before rst_core is released. They sample the cleared units through two
flops, take nothing from a sample once stop is high, and report their
counts at the edge at which stop has fallen, which is the edge that releases
rst_core (Assertion in a Running Clock).

rst_bridge is also held while pll_b_locked is low and while bridge_request is
high. bridge_request is the bridge's FX3 reset sequencer output
(bridge_resync), which covers the FX3 reset pulse and the time that PLL B lock
takes to qualify again, so the lock chatter of a restarted IFCLK is absorbed
there.

Every reset is released through a three-stage atw_reset_sync in its own
clock, except the RX port hold. That hold reaches rx_clk through a two-flop
atw_sync_bits and clears the MAC synchronously, because the registers that
it keeps (transfer and commit counts, committed pointer, frame index, event
toggles) take their enables from the MAC while RXC runs. Only a registered
copy of the clock loss reaches the MAC without a synchronizer, and it
changes only while RXC is stopped or the synchronized hold is high
(Receive Path chapter, section 7). The tx_clk resets are released in each
egress port, from two core_clk requests of the reset unit (por_tx_request
and rst_tx_request), and each port registers por_tx_request once more in
core_clk before its synchronizer. The table below gives the release of each
reset after its last source ends.

===============  ====================================  ================================
Reset            Sources                               Release after the last source
===============  ====================================  ================================
por_core         PLL A lock                            3 + 4,096 + 3 core cycles
por_pkt          PLL A lock                            3 + 4,096 core cycles, then 3
                                                       pkt cycles
por_tx           PLL A lock                            3 + 4,096 + 1 core cycles, then 3
                                                       tx cycles
por_bridge       PLL A lock                            3 + 4,096 core cycles, then 3
                                                       bridge cycles
rst_core         As por_core, ctl_reset_core           64 + 3 core cycles after the
                                                       pulse
rst_pkt          As por_pkt, ctl_reset_pkt             64 core cycles, then 3 pkt
                                                       cycles
rst_tx           As por_tx, ctl_reset_tx               64 + 1 core cycles, then 3 tx
                                                       cycles
rst_bridge       As por_bridge, ctl_reset_bridge,      64 core cycles, then 3 bridge
                 pll_b_locked low, bridge_request      cycles, or 3 bridge cycles after
                                                       lock or request
===============  ====================================  ================================

``atw_resets`` has the ports below. Every output is asserted asynchronously.
The por and rst outputs are released on an edge of their own clock, and the
two tx requests on a core_clk edge.

================  ===  ======================================================
Port              Dir  Meaning
================  ===  ======================================================
pll_a_locked      in   LOCK of PLL A
pll_b_locked      in   LOCK of PLL B
bridge_request    in   Hold rst_bridge, from the FX3 reset sequencer
core_clk          in   Clock of the core domain and of the stretch counters
ctl_reset_core    in   CONTROL bit 0, one-cycle core_clk pulse
ctl_reset_pkt     in   CONTROL bit 1, one-cycle core_clk pulse
ctl_reset_tx      in   CONTROL bit 2, one-cycle core_clk pulse
ctl_reset_bridge  in   CONTROL bit 3, one-cycle core_clk pulse
pkt_clk           in   Clock of the pkt domain
bridge_clk        in   Clock of the bridge domain
por_core          out  Power-up reset, core_clk
rst_core          out  Domain reset, core_clk
core_stopping     out  Core request one core cycle later, core_clk
por_pkt           out  Power-up reset, pkt_clk
rst_pkt           out  Domain reset, pkt_clk
por_tx_request    out  Power-up request for the tx domain, core_clk, fabric net
rst_tx_request    out  Domain request for the tx domain, core_clk, global net
por_bridge        out  Power-up reset, bridge_clk
rst_bridge        out  Domain reset, bridge_clk
================  ===  ======================================================

Reset of One Domain
-------------------

No port accepts a transfer while the logic behind it is in reset, and every
dual-clock FIFO is flushed on both sides. The write side of a FIFO may still
take entries for a few of its cycles after the far side's reset asserts, as
given per FIFO at the end of this section, and entries so written are
flushed. A reset of one domain alone has the effects below, collected from
the unit chapters of the specification, which remain the reference.

===========  ==============  =============================================================  ================
Reset        Unit            Effect                                                         Chapter
===========  ==============  =============================================================  ================
Port hold    Receive path    The frame in progress is rolled back and counted as            Receive Path 7
(rx_clk[i])                  RX_TRUNCATED. Committed frames are still forwarded, the
                             frame index and event toggles are kept, and other ports are
                             not affected. Frames that start during the hold are neither
                             received nor counted
rst_tx       Egress          The frame on the wire ends with TX_EN and TX_ER for one        Egress Path 7
                             cycle and counts in TX_CUT, the TX FIFO is flushed and the
                             rewrite unit drains the frame in progress from the buffer.
                             Frames taken and not started are reported lost once the
                             reset ends. Grants resume 16 cycles after release, and the
                             toggles are kept
rst_core     Receive path    Both sides of every RX FIFO are cleared, committed frames      Receive Path 7
                             not yet on the ingress bus are discarded and counted in
                             ING_RESET, a frame in progress counts as truncated and the
                             ingress bus is idle
rst_core     Lookup          Parser, pending queue and both FIFOs are emptied, the          Lookup 5
                             pkt_clk pipeline is flushed, and frames in progress get no
                             result
rst_core     Buffer          Queues, frames awaiting a result and output FIFOs are          Buffer 9
                             emptied and the free list is rebuilt. Until then frames are
                             not stored and eg_req is answered with eg_none. The copies
                             discarded from the queues and the frames lost ahead of them
                             are reported after the reset
rst_core     Egress          The rewrite unit is cleared and the TX FIFO flushed. The MAC   Egress Path 7
                             ends its frame with TX_ER, which counts in TX_CUT, and
                             grants again 16 cycles after the reset ends. Frames taken
                             and not started are reported lost after the reset
rst_core     Telemetry       Report numbering restarts at zero, and the first report        Flow Telemetry 7
                             admitted afterwards carries the restart flag
rst_core     Bridge          A register access in flight is completed on the bus and        Bridge Port 11
                             answered with status 0xD
rst_pkt      Lookup          The forwarding table is cleared in 1,024 pkt_clk cycles        Lookup 4.5
                             (16.4 us). Frames meanwhile get lk_notready and count as
                             ING_NOTREADY
rst_pkt      Buffer          The free list and reference counts are rebuilt in 1,536        Buffer 9
                             pkt_clk cycles (24.6 us) while the core side flushes the
                             buffer and reports the copies it discards. A reader in
                             mid-frame finishes it with eg_perr set
rst_pkt      Telemetry       Digest events are dropped and counted in DIGEST_DROP while     Flow Telemetry 2
                             pkt_clk is in reset
rst_bridge   Bridge          Taken at the next report, command or response boundary. The    Bridge Port 11
                             bus stays idle while asserted, an incomplete staged report
                             is discarded, a command in flight gets no response, and the
                             command and response FIFOs are flushed
PLL A loss   All             por of every domain, as at power-up. After a PLL B unlock      Bridge Port 12
PLL B loss                   the FX3 is reset once by the sequencer in core_clk
===========  ==============  =============================================================  ================

Every dual-clock FIFO is an atw_async_fifo instance, and its FLUSH parameter
sets how a reset of one side reaches the other. In a JOINT FIFO either reset
clears both sides at once. In a SYNC FIFO each side takes the joint reset
through its reset synchronizer and two more flops. In a HOLD FIFO each side
raises a hold level with its own reset, or at the first edge of its clock
that takes its flush input. The write side sees the far level through two
flops and stops after the second of its edges that follow the rise. A far
side whose flush
input is a two-flop copy of its domain reset raises the level at its third
edge after the reset asserts. A registered room flag (HIGH above zero) falls
one write edge after the stop, and an entry offered at that edge is refused
inside the FIFO although the writer sees the flag high.

With write period Tw and far period Tf, a HOLD FIFO therefore takes entries
at up to ceil(3 Tf / Tw) + 2 write edges after the far domain reset asserts
when the far side takes a two-flop copy as its flush, at up to 2 when it
takes the reset itself, and at one more edge with a room flag. A first
synchronizer flop that resolves a cycle late adds a cycle of its own clock,
and the last column allows this for every synchronizer on the path. The
figures for every FIFO are given in
the table below, at 100 MHz core_clk, 62.5 MHz pkt_clk and 125 MHz tx_clk,
as write edges after the far domain reset asserts.

==========================  ==========  =================================  =====  ===============
FIFO                        Write side  Far side flushed by                Edges  With late flops
==========================  ==========  =================================  =====  ===============
Lookup request (HOLD)       core_clk    rst_pkt through two pkt_clk flops  7      10
Lookup result (HOLD)        pkt_clk     rst_core                           2      3
Digest events (HOLD, room)  core_clk    rst_pkt                            3      4
Verdicts and counts (HOLD)  pkt_clk     rst_core                           2      3
TX FIFO (HOLD, room)        core_clk    rst_tx through two tx_clk flops    6      8
Allocated cells (JOINT)     pkt_clk     rst_core                           0      0
Release messages (JOINT)    core_clk    rst_pkt, rst_core                  0      0
Command words (SYNC)        bridge_clk  por_core, rst_core, rst_bridge     2      3
Response words (SYNC)       core_clk    rst_core, rst_bridge               2      3
==========================  ==========  =================================  =====  ===============

The lookup request figure is ceil(48 / 10) + 2 = 7, or ceil(64 / 10) + 3 =
10, and the TX FIFO figure is ceil(24 / 10) + 2 + 1 = 6, or
ceil(32 / 10) + 3 + 1 = 8. The rewrite unit also takes its room flag away
through a two-flop core_clk copy of rst_tx, so it stops writing the TX FIFO
earlier than the FIFO alone would. Every lookup request taken in a pkt_clk
reset is flushed unread, and its frame is answered not ready when the epoch
steps. The lookup bench checks this for every such request in pktreset and
resetphase (2 and 8 requests, the last at core edge 4 of the reset), and
every frame of both cases is answered exactly once. An event taken in the
digest FIFO's window gets a discard verdict (Flow Telemetry chapter).

Assertion in a Running Clock
----------------------------

An asynchronous reset clears its flip-flops at any phase of their clock, so a
register of that clock which the reset keeps must not take its data, clock
enable or synchronous set/reset, and a RAM must not take its write inputs,
from a flip-flop that the reset clears. ``scripts/check_reset_keep.py``
checks this on the netlist in ``make synth``. Every flip-flop, input pin or
PLL output that reaches an asynchronous LSR pin through logic is a reset
source, except a reset synchronizer stage, which asserts only with its own
input. The flip-flops that a source clears are found by evaluating the LSR
nets in three-valued logic, through the resets that it sets in turn, so an
LSR net that ORs two resets belongs to both. A flip-flop, distributed RAM or
EBR write port of the same clock that the source does not clear is kept, and
a cleared flip-flop that reaches one of its inputs through logic alone is a
finding. A register cleared synchronously from a synchronizer of the reset
is kept, and the first flop of a two-flop synchronizer is not. The counts of
what a core reset discards and the statistics events take the state of the
cleared units through such a pair of flops, which only por_core clears, and
use no sample taken after the edge at which the reset starts (Resets), so a
half-cleared sample is never counted. Every finding must match a row of
``flow/reset_keep.tsv``, either a fault that stands in the README known
issues or a waiver with its reason, and a row that matches nothing or a
finding that matches both kinds fails the check.

On the netlist that ``make synth`` builds from the merge of the slot give-up
(6e16cc2, with the give-up row below) the check finds 361 findings, none of
them a listed fault, all waived for the reasons in the table below. The
counts of a row can change from one synthesis to the next with the names
that yosys gives unnamed flip-flops.

=================================================  ==========================================================
Kept elements                                      Reason
=================================================  ==========================================================
Anything kept through por_core, por_pkt and the    Asserted only at power-up and on a PLL A unlock, with
count resets                                       every other reset, and written again before it is read
Command registers at rst_hard                      Loaded from the DQ input registers, which keep
                                                   rst_hard asynchronously, only while a command is
                                                   read, and the same reset ends the read and
                                                   flushes the command FIFO
FIFO and queue storage, per-request and per-cell   The same reset clears the pointers, and each table
tables                                             entry is written for its request or cell before it
                                                   is read
Data, read and pipeline registers                  Loaded again before the valid flag that the same reset
                                                   clears is set
RX MAC pointers and header RAM at rst_core         No frame is admitted until write_ok, two flops after
                                                   the flush, is high again
Forwarding table, digest tables and free list      Cleared or rebuilt by their sweep after the reset
Buffer prefetch queue and release stage at         Cleared by live and rel_live, two core cycles after
rst_pkt                                            the same reset
Digest stage live flags at rst_core                One bit per event, and the core side discards the
                                                   verdicts either way
Telemetry stage staging read and request register  Rows read after the assertion reach only reports whose
at rst_core                                        commit rq_clear stops, and a request loaded from an offer
                                                   being cleared is a real one with fields cut short, dropped
                                                   and counted or abandoned
Telemetry stage give-up registers at rst_core      Each capture unit's give-up flops are taken bit for bit,
                                                   and a flop being cleared can only fall, so only the
                                                   give-ups of that cycle are lost, whose numbers the
                                                   restart drops
=================================================  ==========================================================

Clock Crossings
---------------

Every crossing uses one of four structures: a dual-clock FIFO or RAM with
Gray pointers, a toggle synchronizer for events (atw_sync_pulse), a two-flop
synchronizer for levels and quasi-static values (atw_sync_bits), or an
asynchronous reset released by atw_reset_sync. The lookup request and result
FIFOs, the digest event and verdict FIFOs and the TX FIFOs are atw_async_fifo
instances built with FLUSH set to HOLD, in which no reset crosses. Each side
is cleared asynchronously by its own reset only and flushed synchronously by
an input of its own clock. A
side in reset or flush raises a hold level that stays up for 15 of its cycles
after the cause ends, and the other side sees it through atw_sync_bits,
clears its pointer, refuses writes and masks its read flag while it is high.
The two synchronizers of the far side can resolve a cycle apart, so a read
taken from a pointer caught in its jump can be registered before the level is
seen, and the mask hides it until the flush clears it. The level must
therefore reach its first flop no later than one read cycle after the
pointer that it covers, which the bound of its row gives. The buffer's
allocation and release FIFOs are built with FLUSH set to JOINT, so their two
sides are cleared together by an asynchronous joint reset. The bridge FIFOs
are built with FLUSH set to SYNC, which flushes each side synchronously
(Bridge Port chapter, section 11). The bound is the routed delay
from the source register to the first synchronizer flop that each crossing
must meet, or the rule that makes it safe, as its unit chapter states it.
nextpnr applies no bound between clocks, but it prints a critical path report
for every pair of clocks, from which the release run reads the routed delays.
The two grant phase counts of each egress port are read per net from the
routed report instead, and so are the Gray pointers from core_clk into
pkt_clk, because their bounds are tighter than the longest path of the pair.
``scripts/check_crossings.py`` compares the delays of every pair and of
those pointers with their bounds on every seed of ``make pnr``. Every seed
that finished routing in runs 27 to 30 keeps the longest path of every pair
within its bound, 12 ns into pkt_clk (``runs/pnr-full-30.rst``). The
pointers have not yet been read per net from a routed run.

``scripts/check_cdc.py`` shows that the table below lists every crossing of
the synthesized netlist. It traces the clock pin of every flip-flop, IOLOGIC
register and RAM port to its PLL output or clock input, and finds every
register or RAM input whose combinational fan-in reaches a register, RAM or
input pin of another domain, and every block RAM written in one domain and
read in another. Each crossing must match a row of ``flow/crossings.tsv``,
which names a row of this table, the netlist registers on both sides and
the structure that is checked: a two-flop chain with no logic ahead of the
first flop, a Gray-coded count or pointer built the same way, an
asynchronous set or reset, a dual-clock RAM, a value held while it is read,
or an input pin sampled by the port of its own PHY. An unlisted crossing, a
row that matches nothing, a structure of another kind, a clock of unknown
source or a row of this table without a list entry fails ``make synth``.
The output of a reset synchronizer belongs to its own clock, so the
asynchronous assertion that it passes on is not followed further.

The crossings listed by the unit chapters are collected below, per unit.

==========================================  ==============  ==============  ================================  ======================================
Signal                                      From            To              Structure                         Bound
==========================================  ==============  ==============  ================================  ======================================
**Receive path, per port**
RX_CTL, RXD[3:0]                            PHY             rx_clk          DELAYG and IDDRX1F                I/O budget of the Receive Path
RX FIFO transfer count, 2 bits              rx_clk          core_clk        Gray count, two flops             One step per RX FIFO write or commit,
                                                                                                              at least 2 rx cycles apart
Read word pointer, 10 bits                  core_clk        rx_clk          Gray pointer, two flops           One step per word read
Frames fetched, 7 bits                      core_clk        rx_clk          Gray count, two flops             One step per fetch
RX FIFO transfer slot, 11 bits              rx_clk          core_clk        Held, read two flops after the    Each slot rewritten at least 16 rx
                                                                            count                             cycles later, checked in simulation
RX FIFO write words, 128 bits               rx_clk          core_clk        Held, written into the core_clk   Reloaded at least 14 rx cycles later,
                                                                            EBR two flops after the count     checked in simulation
SFD event                                   rx_clk          core_clk        Toggle                            SFDs at least 13 rx cycles apart
Frame index, 5 bits                         rx_clk          core_clk        Sampled with the SFD event        Stable for 60 rx cycles after the SFD
Header fields, 17 bits                      rx_clk          core_clk        Distributed RAM, written at the   Read at least three core cycles after
                                                                            commit edge                       the count that covers it is seen
Frame end events, 7 toggles                 rx_clk          core_clk        Toggle                            Frame ends at least 13 rx cycles apart
Good event into the reset count             rx_clk          core_clk        Toggle, cleared by por_core only  No commit later than three rx cycles
                                                                                                              into a core reset of 64 core cycles
RXC divided by 4                            rx_clk          core_clk        Two flops                         Presence only
Clock present                               core_clk        rx_clk          Two flops                         Level, admission only
Port hold                                   core_clk        rx_clk          atw_sync_bits, two flops          Level, clears the MAC synchronously
Port disable                                core_clk        rx_clk          atw_sync_bits, two flops          Level, two core cycles ahead of the
                                                                                                              port hold
por_core, rst_core                          core_clk        rx_clk          atw_reset_sync                    Asynchronous assertion
Clock loss to the MAC                       core_clk        rx_clk          Held, changes only while RXC is   rx_clk period
                                                                            stopped or the port hold is high
rst_core to the MAC                         core_clk        rx_clk          Reset synchronizer, two flops     Level
**Lookup**
Lookup request, 132 bits                    core_clk        pkt_clk         atw_async_fifo, 16 x 132          Gray pointers 7.5 ns, RAM data 12 ns
Lookup result, 8 bits                       pkt_clk         core_clk        atw_async_fifo, 16 x 8            7.5 ns
cfg_fdb_age                                 core_clk        pkt_clk         atw_sync_bits, quasi-static       12 ns
Aged count, 8 bits                          pkt_clk         core_clk        atw_sync_bits, Gray code          7.5 ns
rst_core                                    core_clk        pkt_clk         atw_sync_bits, pipeline flush     12 ns
**Buffer**
Allocated cells, 11 bits                    pkt_clk         core_clk        atw_async_fifo, 16 entries        Gray pointers, below 7.5 ns
Release messages, 35 bits                   core_clk        pkt_clk         atw_async_fifo, 16 entries        Gray pointers, below 7.5 ns, RAM data
                                                                                                              below 12 ns
Released cell count, 12 bits                pkt_clk         core_clk        atw_sync_bits, Gray count         One step per pkt_clk cycle, below
                                                                                                              7.5 ns
pkt_ready                                   pkt_clk         core_clk        atw_sync_bits                     Level, held for the rebuild
rst_core                                    core_clk        pkt_clk         atw_reset_sync                    Asynchronous assertion
Link RAM, core copy                         pkt_clk         core_clk        Dual-clock EBR                    Read at least one queue crossing
                                                                                                              after it was written
**Egress, per port**
TX FIFO entries                             core_clk        tx_clk          atw_async_fifo, 10-bit Gray       Pointer skew below 8 ns
                                                                            pointers
FIFO flush levels                           both            both            atw_sync_bits in atw_async_fifo   Level, held 15 cycles, below 8 ns
Grant                                       tx_clk          core_clk        atw_sync_pulse                    Events at least 150 ns apart
tx cycle count, 4 bits                      tx_clk          core_clk        Gray count, two flops             Arrival 0.5 to 1.0 ns, one net,
                                                                                                              release check
Grant count, 3 bits                         tx_clk          core_clk        Register held from one grant to   Arrival below 9.0 ns, one net,
                                                                            the next, sampled every core      release check
                                                                            cycle, read in the grant pulse
                                                                            cycle
Frame started                               tx_clk          core_clk        atw_sync_pulse                    Events at least 672 ns apart
Frame sent                                  tx_clk          core_clk        atw_sync_pulse                    Events at least 672 ns apart
Frame cut                                   tx_clk          core_clk        atw_sync_pulse                    Events at least 672 ns apart
Frame length                                tx_clk          core_clk        Register held 12 tx cycles, read  Routed delay below 20 ns
                                                                            on the frame sent pulse
Start delay, 8 bits                         tx_clk          core_clk        Register held from one start to   Routed delay below 20 ns
                                                                            the next, read on the frame
                                                                            started pulse
rst_tx level                                tx_clk          core_clk        atw_sync_bits                     Level
rst_core level                              core_clk        tx_clk          atw_sync_bits                     Level
rst_tx assertion                            async           tx_clk          atw_sync_bits                     Level
**Flow telemetry**
Digest events, 102 bits                     core_clk        pkt_clk         atw_async_fifo, 32 entries        Gray pointers 7.5 ns, RAM data 12 ns
Verdicts and counts, 18 bits                pkt_clk         core_clk        atw_async_fifo, 16 entries        7.5 ns
cfg_switch_id, BLOOM_INTERVAL, FLOW_SWEEP   core_clk        pkt_clk         atw_sync_bits, quasi-static       12 ns
Digest tables ready                         pkt_clk         core_clk        atw_sync_bits                     Level, low for the 2,048-cycle
                                                                                                              clear
rst_core                                    core_clk        pkt_clk         atw_reset_sync                    Asynchronous assertion
Committed reports, 12 bits                  core_clk        bridge_clk      Gray count, atw_sync_bits         7.5 ns, steps at least 2 core
                                                                                                              cycles apart
Ordered buffer read pointer, 14 bits        bridge_clk      core_clk        Gray pointer, atw_sync_bits       7.5 ns
Delivered reports, 12 bits                  bridge_clk      core_clk        Gray count, atw_sync_bits         7.5 ns
Ordered buffer RAM data                     core_clk        bridge_clk      Dual-clock EBR                    Written before its count steps
Ordered buffer resets                       either          core_clk        atw_sync_bits, 2 bits, the        7.5 ns
                                                                            reader's stop flag and the core
                                                                            side's buffer reset
Ordered buffer and count resets             either          both            atw_reset_sync per side           Asynchronous assertion
**Bridge**
Command words                               bridge_clk      core_clk        atw_async_fifo, 57 bits,          7.5 ns
                                                                            4 entries
Response words                              core_clk        bridge_clk      atw_async_fifo, 60 bits,          7.5 ns
                                                                            4 entries
FIFO joint resets                           either          both            Inside atw_async_fifo, each       7.5 ns
                                                                            side flushed synchronously
rst_bridge request                          async           bridge_clk      atw_sync_bits, two flops, with    7.5 ns
                                                                            rst_hard
bridge_resync                               core_clk        bridge_clk      atw_reset_sync, three flops       7.5 ns
pllb_locked                                 PLL B           core_clk        atw_sync_bits, qualified for      7.5 ns
                                                                            1.31 ms
export_stalled                              bridge_clk      consumer        Level, synchronized by the        7.5 ns, none while the output
                                                                            consumer                          is left open at the top level
**Clocks and resets**
pll_a_locked                                PLL A           core_clk        atw_reset_sync                    Asynchronous assertion
Domain resets, por and rst                  core_clk        pkt, tx,        atw_reset_sync per domain         Asynchronous assertion
                                                            bridge
pll_b_locked                                PLL B           bridge_clk      atw_reset_sync (rst_bridge)       Asynchronous assertion
**Time, registers and MDIO**
pps_in                                      board           core_clk        atw_sync_bits                     External input
mdio input                                  PHY             core_clk        Sampled at the edge that raises   One MDC period after the PHY drives
                                                                            MDC                               it
pll_a_locked, pll_b_locked to STATUS        PLL A, PLL B    core_clk        atw_sync_bits, 2 bits             7.5 ns
==========================================  ==============  ==============  ================================  ======================================

The flow telemetry rows come from the telemetry chapter, sections 13.6 and
13.7. The statistics, register and MDIO units have no chapter of their own,
and their rows are taken from the RTL. The telemetry rst_core and the
ordered buffer and count resets were found by the netlist check and are
released by atw_reset_sync.

On the netlist that ``make synth`` builds from 0271efd
(``python3 scripts/check_cdc.py build/synth/atwater.json flow/crossings.tsv
--plan doc/clocks.rst``), the check finds 6,007 crossing inputs, and every
one matches one of the 101 list rows. The rows are given below by structure.

=========================  =========
Structure                  List rows
=========================  =========
Two-flop chain             36
Gray count or pointer      27
Asynchronous set or reset  17
Dual-clock RAM             12
Held value                 7
Input pin                  2
=========================  =========

Good event into the reset count, rst_core to the MAC, rst_tx assertion and
rst_bridge request have no crossing of their own in the netlist and are
carried by the rows named in the list, and export_stalled has none while its
output is left open. ``make -C tests/unit/rx cdc`` runs the same check on the
receive path synthesized alone, in about 30 s, against the rows of the receive
path.

Register Resets and Logic Tiles
-------------------------------

An ECP5 logic tile holds eight flip-flops, and nextpnr places flip-flops in
one tile only when they share the clock and the set/reset signal. The clock
enable is shared by the two flip-flops of a slice. A unit whose control
registers take rst_core while its data registers take no reset therefore
needs separate tiles for the two groups. At 81 % of the LUTs the analytic
placer's legalization then moved the flip-flops of these mixed groups back and
forth for up to several hours (``runs/pnr-full-20.rst``).

Every core_clk register takes rst_core and every pkt_clk register takes
rst_pkt as an asynchronous reset, data registers included, unless it is kept
at its own reset (por_core, a synchronizer's reset, a sweep clear) for a
reason given with it. The pkt_clk registers of the lookup unit take por_pkt and
act on rst_pkt and rst_core through two-flop copies, and the tx_clk side of
each TX FIFO takes por_tx and a copy of rst_tx, because registers that run
through those resets take their flags (Assertion in a Running Clock). The reset costs no logic, because it uses the
flip-flop's own set/reset input, and both nets are on the global network. A
data register cleared by the domain reset is read only after a valid flag that
the same reset clears has been set again. The resets are written in the RTL,
so every simulation runs with them.

The registers that stay without a reset are listed in ``flow/no_reset.txt``
with their reasons: the buffer's read pipeline next to its sync-cleared row
registers, the FIFO and RAM read registers that would otherwise leave the RAM
read port, the statistics block and the configuration pipeline at the top
level. ``scripts/check_resets.py`` fails ``make synth`` when any other
core_clk or pkt_clk flip-flop of the netlist has no reset, or when a pattern
of the list matches nothing.

Floorplan and Stream Width
--------------------------

The image is placed without regions (Floorplan chapter). ``make pnr`` runs a
pre-place script that fixes the tx cycle count register of each egress port and its
sampling flops next to the port's TXC pin (Egress Path chapter, section
3.4), and the port's TX FIFO EBR at the nearest free EBR site, because the
EBR's read data reaches the MAC without an output register. A pre-route
script then locks the 32 count routes. A trial that held each pair of
receive ports and each pair of egress ports in a region between its pins and
the centre (``flow/floorplan.py``, ``runs/pnr-floorplan-1.rst``) lowered
core_clk from 89.05 and 83.42 MHz to 77.62 and 70.67 MHz on the same seeds,
because the receive arbiter's one-cycle loop then crossed the device twice.
The arbiter's pick has since been registered, but the image now fills 97 % of
the LUTs after packing (81,092 TRELLIS_COMB on 0271efd), and a region would
have to hold its ports at that density as well, so no second trial was
made.

The egress stream stays 128 bits wide. A 32-bit stream would take about 2,800
fewer flip-flops, but it adds three cycles to the back-to-back loop of a sink
port and leaves 2 ns of the 672 ns of a minimum frame (egress chapter,
section 4.5), and the failing whole-device paths are not stream nets.

Verification
------------

``tests/unit/top/run.sh`` runs the tests below. The reset testbench and the
clock testbench run in Icarus Verilog, the clock testbench on the PLL model in
``tb/prims/EHXPLLL.v``.

=======================  =====================================================  ======
Step                     Contents                                               Result
=======================  =====================================================  ======
lint_resets              Verilator -Wall on atw_resets                          pass
lint_clocks              Verilator -Wall on atw_clocks with the Yosys cell      pass
                         list
sim_resets               Power-up, each CONTROL bit alone with its duration,    38 of 38
                         retrigger, PLL B unlock with the clock stopped,
                         bridge request, PLL A unlock with the clocks
                         stopped, lock chatter, por only on PLL A, every
                         release on an edge of its own clock
sim_clocks               Output frequencies, bridge_clk phase, PLL B unlock on  8 of 8
                         an IFCLK stop with PLL A unaffected
pnr_fixture              Place and route of every top-level port with both      pass
                         PLLs, the reset unit and the RGMII and bridge I/O
                         cells, sixteen global nets, PLL placement, no
                         warning, bitstream packs
pack_phase_0, _47        nextpnr pack of atw_clocks at both BRIDGE_PHASE ends   pass
phase_out_of_range       BRIDGE_PHASE of 48 stops synthesis                     pass
=======================  =====================================================  ======

The results are those of ``bash tests/unit/top/run.sh`` on 4a4755e, whose RTL
is that of 568540e, in which all ten steps passed (the two pin checks of the
pin and bank plan among them). The reset testbench was seen to fail on
planted faults (no PLL B term, a 32-cycle stretch, a CONTROL bit driving two
domains, stretch counters on rst_core). It synchronizes por_tx_request into
tx_clk directly, without the core_clk register that each egress port puts in
front of its synchronizer, so the extra core cycle of the por_tx release is
not simulated there. The clock testbench checks the parameters against the PLL model
only, so the phase convention of real silicon is not covered.

Out of context, ``atw_resets`` takes 53 LUT4, 22 CCU2C and 72 flip-flops and
reaches 264.8 MHz on core_clk against the 133 MHz target (nextpnr, static
placer, seed 1).
