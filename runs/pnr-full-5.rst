Fifth Whole-Device Place and Route
==================================

The netlist of the fourth run (commit 229d6a7) was placed again with the
analytic placer at a maximum density of 0.7 and routed with router2, on seeds
1 and 2:

.. code-block:: text

   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constr/atwater.lpf
       --placer heap --placer-heap-beta 0.7 --router router2 --seed N

Both seeds routed, in about 4 minutes of router2 against the 30 to 350
unfinished iterations of the static placements. Placement took about
14 minutes. No hold or min-time violation was listed. The results are given
below (Fmax in MHz).

=================  ======  ======  ======
Clock              Target  Seed 1  Seed 2
=================  ======  ======  ======
core_clk           100     89.01   93.03
tx_clk             125     122.62  123.76
rgmii_rxc, worst   125     169.26  158.45
pkt_clk            62.5    83.58   81.93
bridge_clk         100     106.11  107.00
=================  ======  ======  ======

Every RX clock, pkt_clk and bridge_clk passed on both seeds. core_clk and
tx_clk did not. The worst core_clk paths were the buffer's release pick,
which chooses among the eight ports' release messages in one cycle (seed 1,
9.40 ns of routing), and the write side of one port's TX FIFO (seed 2). The
worst tx_clk paths stayed inside one TX MAC with 6.2 to 6.7 ns of routing.

The placement was drawn by unit with ``scripts/placement_png.py`` (buffer
red, egress orange, receive path blue, lookup green, registers brown, bridge
purple). The egress ports sit at both sides next to their pins, the buffer
across the top half and the receive path along the bottom. The committed
picture shows the sixth run, which is placed the same way.

Following this run the flow places with the analytic placer at density 0.7.
