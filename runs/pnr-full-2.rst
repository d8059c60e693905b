Second Whole-Device Place and Route
===================================

The design at commit 696170f (synchronizers kept apart, the four widest
resets on DCCA global nets, the register bus and each unit's configuration
registered) was synthesized and routed on seeds 1 to 3 with the same flow as
the first run. Utilization was 47,223 TRELLIS_COMB, 27,991 flip-flops and
127 EBR, with 16 global nets (12 clocks and 4 resets). No hold violation was
listed.

The results per clock are given below (Fmax in MHz).

=================  ======  ======  ======  ======
Clock              Target  Seed 1  Seed 2  Seed 3
=================  ======  ======  ======  ======
core_clk           100     64.78   73.68   72.30
tx_clk             125     110.35  97.39   77.49
pkt_clk            62.5    94.81   80.76   88.73
bridge_clk         100     130.28  125.27  128.92
=================  ======  ======  ======  ======

The merged synchronizers and the register decode no longer appear. tx_clk
improved on two seeds but failed on all three. Its worst path on seeds 2 and
3 ran from the single por_tx register to the eight TX MACs (0.68 ns logic,
9.6 to 12.2 ns routing), because por_tx had no global net left. Fix: the
tx_clk resets leave the reset block as core_clk requests, and every egress
port releases its own (commit after this run).

core_clk got worse on seed 1. Its worst paths were the RX arbiter's stamp
table (seed 1, 13.78 ns routing), and on seeds 2 and 3 the output FIFO of a
buffer port feeding the shim logic of its rewrite unit near the pins (11.6
to 11.8 ns routing). Fix: a two-entry register slice at the input of every
rewrite unit. The RX arbiter path is still open.
