First Whole-Device Place and Route
==================================

The whole design at commit 157aa1c was synthesized with ``make synth`` and
placed and routed with ``make pnr SEEDS="1 2 3"`` (nextpnr-ecp5 0.11, static
placer, router2, LPF constraints only, no allow-fail option) on 2026-12-21.
The telemetry units (flow digest, Bloom filter, report builder, ordered
buffer) are not part of the design yet.

Utilization was 47,192 TRELLIS_COMB (56 %), 27,673 flip-flops (33 %) and
127 EBR (61 %). Placement took about 15 minutes and routing about 6 minutes
per seed. No hold or min-time violation was listed. The results per clock are
given below (Fmax in MHz from the routed log).

=================  ======  ======  ======  ======
Clock              Target  Seed 1  Seed 2  Seed 3
=================  ======  ======  ======  ======
core_clk           100     78.30   79.11   70.02
tx_clk             125     84.72   76.48   72.21
pkt_clk            62.5    73.51   84.26   86.37
bridge_clk         100     133.82  133.64  126.34
rgmii_rxc, worst   125     105.90  118.53  93.19
=================  ======  ======  ======  ======

Timing was not met on any seed. The failing paths had three causes.

Identical reset and bit synchronizers in different instances (the TX FIFOs
of eight ports, the TX-held flags of eight rewrite units) were merged by
yosys into one, whose output then drove all eight ports across the device.
The worst tx_clk path of seed 1 was such a reset net with 11.12 ns of
routing, and the worst core_clk and tx_clk paths of seed 3 were merged
synchronizers with 12.7 to 13.0 ns of routing. Fix: ``(* keep *)`` on the
synchronizer processes, and the four widest resets put on spare primary
clock nets through DCCA buffers.

The worst core_clk path of seed 1 ran from the bridge's register master at
the top edge through the register decode to the register file (2.02 ns logic,
10.76 ns routing). Fix: the register bus is registered at the register file,
and every unit takes its configuration from a registered copy of its own.

Every failing RX clock path stayed inside one RX MAC, from its state and
admission registers to the enable of the 128-bit word register (0.9 to 1.6 ns
logic, 4.1 to 8.5 ns routing). The unit had met 166 MHz out of context, where
its placement is compact. Fix in progress: a registered, replicated enable.

A check of the routed logs also failed to read the clock names that nextpnr
pads with spaces, so the first reading showed only the RX clocks. The checker
now reads them and requires all twelve clocks.
