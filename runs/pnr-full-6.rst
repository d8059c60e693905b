Sixth Whole-Device Place and Route
==================================

The design at commit 8cb10c5 (the RTL of the last simulation runs, TX lead
70 cycles) was synthesized and routed with ``make pnr SEEDS="1 2 3 4"``, now
with the analytic placer at density 0.7 and router2. Synthesis gave 31,606
LUT4, 4,237 CCU2C, 431 TRELLIS_DPR16X4, 32,522 flip-flops and 127 EBR, which
placed as 45,968 TRELLIS_COMB (54 %). Every seed routed. No hold or min-time
violation was listed. ``ecppack --compress`` packed the configuration of seed
1 into a bitstream of 1.3 MB (not committed).

The results are given below (Fmax in MHz).

=================  ======  ======  ======  ======  ======
Clock              Target  Seed 1  Seed 2  Seed 3  Seed 4
=================  ======  ======  ======  ======  ======
core_clk           100     89.05   83.42   84.46   93.70
tx_clk             125     131.03  129.67  122.58  120.63
rgmii_rxc, worst   125     154.77  165.02  154.77  165.89
pkt_clk            62.5    83.31   88.58   89.02   87.97
bridge_clk         100     122.31  115.50  107.52  127.63
=================  ======  ======  ======  ======  ======

On the committed seed 1 every clock but core_clk met its target, and tx_clk
met it on seeds 1 and 2. core_clk failed on every seed, by 0.67 to 1.99 ns.
The summary line of the run reads:

.. code-block:: text

   committed seed 1: NOT met; other seeds met: none
   release timing: NOT met

The worst core_clk paths were of two kinds. On seeds 1 and 2 the fill count
of a TX FIFO, decoded from its synchronized read pointer, feeds the shim
decision of the rewrite unit in the same port (1.5 to 1.7 ns logic, 9.8 to
10.3 ns routing). On seeds 3 and 4 the RX arbiter's port tag selects among
the eight RX FIFO outputs, which sit near their pins, and feeds the header
decode and the stamp table address (1.5 to 2.1 ns logic, 9.2 to 9.7 ns
routing). The fixes still to make are a registered fill count at the rewrite
unit, a header prefetch in each RX port so that the arbiter's choice needs no
wide mux in the same cycle, a registered release pick in the buffer, and a
32-bit egress stream.

``placement.png`` showed seed 1 of this run, drawn by unit with
``scripts/placement_png.py``, until run 9 replaced it.
