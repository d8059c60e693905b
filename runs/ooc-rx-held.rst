Receive Path with the Held-Start Check, Out of Context
======================================================

1 Cause and Fix
---------------

A frame whose SFD arrived while a returning RXC still held its port, in
about the first 80 ns, was neither received nor counted, because the MAC is
in reset until the core-domain monitor sees the clock change. Each port now
has a held-start check in rx_clk outside the hold. It follows the line from
an idle cycle through the preamble and drives the overflow toggle at an SFD
seen while the hold is on or has just ended. A reset synchronizer of the
registered PORT_ENABLE bit keeps it quiet while the port is disabled (Receive
Path chapter, section 7). The check adds four flip-flops and one three-flop
reset synchronizer a port.

2 Runs
------

``python3 flow/ooc.py --units atw_rx_path --seeds 1 2 --jobs 2`` was run
with ``--out`` and ``--record`` in the build folder, on 2af4ec4 and on the
RTL of 5edb7f8. These lines are from the seed 1 log of the second run:

.. code-block:: text

   Info:           TRELLIS_FF:    9467/  83640    11%
   Info:         TRELLIS_COMB:    9461/  83640    11%
   Info: Max frequency for clock     'core_clk': 164.23 MHz (PASS at 133.01 MHz)
   Info: Max frequency for clock 'rgmii_rxc[4]': 205.34 MHz (PASS at 167.00 MHz)

The figures of both runs are below (Fmax in MHz, seeds 1 and 2, the slowest
RXC of the eight).

=====================  ==============  ==============
Figure                 2af4ec4         5edb7f8
=====================  ==============  ==============
LUT4 after synthesis   5,690           5,719
TRELLIS_COMB           9,432           9,461
TRELLIS_FF             9,411           9,467
TRELLIS_RAMW           208             208
DP16KD                 32              32
core_clk, target 133   157.2, 162.6    164.2, 162.1
Slowest RXC, 167       194.9, 198.1    205.3, 208.4
=====================  ==============  ==============

Every clock meets its target on both seeds in both runs. The worst core_clk
path of all four routes runs from a port's ready flag through the
arbiter's round-robin choice, which the change does not touch, so the
differences in Fmax are those of placement. ``tests/unit/rx/enable_depth.py``
passes on both synthesized netlists. The port hold reset drives 120 flops of
each port (119 before), and the deepest rx_clk enable, that of the overflow
toggle alone, has 4 LUT levels (3 before). The widest enables keep their 48
flops and one level.

3 Not Checked
-------------

The two layouts of ``make timing`` in ``tests/unit/rx`` were not run, so the
edge layout, which missed its targets before this change, has no new
figures. Seeds 3 and 4 were not run, and neither was the whole device.
