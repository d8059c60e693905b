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

Both runs used ``python3 flow/ooc.py --units atw_rx_path --seeds 1 2``, the
first on commit 64d8f1e and the second on the RTL of commit c014583. These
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

3 Not Checked
-------------

The whole image was not synthesized or placed again, so its LUT figure is
not known. The compact and edge layouts of ``make timing`` in
``tests/unit/rx`` were not run again. nextpnr times the DOA half of a 36-bit
tile under REGMODE_A, and the order of the two 18-bit halves of the read word
follows the yosys DP16KD mapper, which the netlist model also follows.
Neither has been checked on a device.
