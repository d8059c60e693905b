Third Whole-Device Place and Route
==================================

The design at commit 0041e05 (tx_clk resets released per port, a
register slice at every rewrite input, registered RX word enables, the buffer
changes of that hour, and no bypass logic around the RX stamp table) was
synthesized and routed with ``make pnr SEEDS="1 2 3 4"``. Only seed 4
finished routing. Seed 2 was still at 4,124 overused wires after 356 router2
iterations, and seeds 1 and 3 at about 2,000 after 30, when the run was
stopped to make room for the next one.

The estimates after placement and the routed result of seed 4 are given below
(Fmax in MHz).

=================  ======  ================  ================  ==============
Clock              Target  Seed 1, placed    Seed 3, placed    Seed 4, routed
=================  ======  ================  ================  ==============
core_clk           100     75.87             80.81             60.56
tx_clk             125     112.25            109.88            124.75
pkt_clk            62.5    92.95             85.97             75.91
bridge_clk         100     146.91            126.41            135.01
rgmii_rxc, worst   125     111.79            142.39            127.37
=================  ======  ================  ================  ==============

Every RX clock passed on seed 4, and tx_clk missed by 0.26 ns on a path
inside one port. The worst core_clk path of seed 4 was one configuration
register (cfg_egress_q) feeding the rewrite unit of port 1 at the left edge,
with 14.06 ns of routing on a single net, a sign of congestion detours. The
fix that followed gives every egress port its own registered copy of the
configuration and of the time.

The routing congestion itself is not fixed. It grew from the second run, in
which every seed routed in about 6 minutes, after the buffer gained a second
copy of its store read register and the per-port register copies were added.
