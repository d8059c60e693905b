Receive Path with 32-Entry Tables, Out of Context
=================================================

1 Cause and Fix
---------------

The whole image packed to 79,197 TRELLIS_COMB of 83,640 with 1,825
TRELLIS_DPR16X4 (eighth place-and-route record). Each receive port held a
stamp table of 64 x 32 bits and a header RAM of 64 x 18 bits in 52 DPR16X4,
416 for the path. The receive path chapter also named the address registers
of these tables and the unregistered FIFO EBR data as the worst core_clk
paths of its out-of-context layouts.

Both tables were cut to 32 entries, and the MAC's limit on committed frames
not yet fetched went from 62 to 31. The receive path chapter, section 5.1,
derives that at most 30 such frames can be held at line rate with any frame
lengths. Each table is now read through its own address register. The FIFO
storage moved to atw_rx_fifo_ram, which instantiates four DP16KD tiles in
512 x 36 mode with REGMODE_A and REGMODE_B set to OUTREG, because yosys maps
no output register into a DP16KD and the second read register of
atw_ram_sdp had been a fabric flip-flop.

2 Runs
------

The two runs of ``python3 flow/ooc.py --units atw_rx_path --seeds 1 2`` were
made on commit 64d8f1e and on the RTL of commit c014583. These
lines are from the seed 1 log of the second run:

.. code-block:: text

   Info:                 DP16KD:      32/    208    15%
   Info:             TRELLIS_FF:    9411/  83640    11%
   Info:           TRELLIS_COMB:    9437/  83640    11%
   Info:           TRELLIS_RAMW:     208/  10455     1%
   Info: Max frequency for clock     'core_clk': 149.21 MHz (PASS at 133.01 MHz)

The synthesized netlist has 32 DP16KD cells, each with DATA_WIDTH_A and
DATA_WIDTH_B of 36, REGMODE_A and REGMODE_B of OUTREG, and CEB, OCEA and
OCEB tied high. The figures of both runs are below (Fmax in MHz, seeds 1
and 2).

=====================  ==============  ==============
Figure                 64 entries      32 entries
=====================  ==============  ==============
TRELLIS_COMB           11,451          9,437
TRELLIS_FF             10,659          9,411
TRELLIS_RAMW           416             208
DP16KD                 32              32
core_clk, target 133   157.9, 152.9    149.2, 153.3
Slowest RXC, 167       212.4, 203.7    209.6, 191.4
=====================  ==============  ==============

The worst core_clk path of seed 2 ran from a FIFO EBR output (4.10 ns clock
to output, 2.44 ns of routing) to the fabric read register before the
change. After it, the worst path of both seeds runs from a port's ready flag
through the arbiter's round-robin choice.

The compact and edge layouts of ``tests/unit/rx/ooc_timing.sh`` were run on
seeds 1 and 2 after the change. core_clk reached 138.2 and 135.2 MHz in the
compact layout (127.4 and 117.6 recorded before) and 113.3 and 129.6 MHz in
the edge layout (84.6 and 80.8 recorded before). The slowest RXC reached
188.4 and 180.3 MHz compact and 87.0 and 92.1 MHz at the edges. The edge
layout misses both targets on both seeds.

3 Tests
-------

These tests were run on the RTL of commit c014583. ``make -C tests/unit/rx
all`` passed lint and all 13 cases, and graybad and timebad failed as
required. ``python3 scripts/sim/run_suite.py --suite short --build build/tb
--jobs 3`` passed 46 of 46 cases, run with three jobs instead of four to stay
within three parallel jobs. ``python3 scripts/sim/run_suite.py --suite
full-rate --only line_rate_64 --build build/tbfull --jobs 1 --wall 6000`` passed
(CHECK PASS, 0 failures) with 12,008 frames sent and 11.901 Mpps of aggregate
egress.

4 Not Checked
-------------

The whole image was not synthesized or placed again, so its LUT figure is not
known. Seeds 3 and 4 of the two layouts were not run, and the earlier figures
of seeds 1 and 2 were taken from the receive path chapter, not run again. The
tiles follow the yosys DP16KD mapper, which reads the low half of the 36-bit
word from DOA, as do the netlist model and every other 36-bit EBR of the
design. nextpnr's own lowering of a PDPW16KD puts that half on DOB instead.
Which of the two the silicon does has not been checked on a device, and
neither has the output register.
