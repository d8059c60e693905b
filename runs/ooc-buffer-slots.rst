Buffer Read Slots and Release Pick
==================================

1 Cause and Fix
---------------

The round-robin read arbiter let a port that keeps requesting wait ten
cycles for every word, and nothing stopped that gap from repeating, so 65 to
96-byte frames could start late when every descriptor took its full 17
cycles. The arbiter now serves the ports in fixed slots, one cycle in eight
each, and a reader that keeps requesting is granted exactly every 8 cycles.
The egress loop then holds at every frame length (Egress Path chapter,
section 3.3).

Out of context the worst core_clk path of both seeds at the start ran from
a synchronizer flop through the release take and the priority pick to the
clear of a copied message. Each step below was taken on the
worst path of the run before it: the next pick formed with and without the
port being taken, the fixed slots (which also remove the round robin that
seed 2 showed next), the flush report without its adder, and a register of
live for the release logic alone.

2 Runs
------

Every run used ``python3 flow/ooc.py --units atw_buffer --seeds 1 2 --jobs
2`` with its own ``--out`` and ``--record`` in the build folder, on a tree
holding the changes up to that step. The runs before each commit were made
before it was committed, with the same RTL. The figures are listed below
(core_clk Fmax in MHz, TRELLIS_COMB after placement).

==================================  ======  ======  ============
Revision                            Seed 1  Seed 2  TRELLIS_COMB
==================================  ======  ======  ============
2af4ec4, start                      138.0   133.1   13,478
1ce93cf, release pick twice         136.4   126.8   13,480
cfc0394, fixed read slots           136.9   138.1   13,430
c03b3b0, flush report               134.0   129.4   13,417
1aa9a3e, own live for release       140.0   125.4   13,451
Target                              133     133
==================================  ======  ======  ============

The worst core_clk path of each run is listed below.

==========  =======  =====================================================
Revision    Seed     Worst path (logic and routing)
==========  =======  =====================================================
2af4ec4     1, 2     synchronizer flop, take, priority pick, clear of
                     port_picked (2.12 ns and 5.1 to 5.4 ns)
1ce93cf     1        enq_r, flush sum, zero test, ev_flushed (2.16 ns and
                     5.17 ns)
1ce93cf     2        registered request, round robin, a reader's grant
                     register (2.02 ns and 5.87 ns)
cfc0394     1, 2     live, take, priority pick, clear of port_picked
                     (1.76 to 1.94 ns and 5.36 to 5.48 ns)
c03b3b0     1        live, take, priority pick, clear of port_picked
                     (1.94 ns and 5.52 ns)
c03b3b0     2        DRR deficit compare of port 3 (2.28 ns and 5.45 ns)
1aa9a3e     1, 2     pending queue read pointer, distributed RAM, sequence
                     compare, pending level (1.84 ns and 5.31 to 6.14 ns)
==========  =======  =====================================================

Some lines of the last run:

.. code-block:: text

   Info: Max frequency for clock 'core_clk': 139.96 MHz (PASS at 133.01 MHz)
   Info: Max frequency for clock 'core_clk': 125.44 MHz (FAIL at 133.01 MHz)
   Info:   clk-to-q  0.40  0.40 Source u_pending.rd_ptr_TRELLIS_FF_Q_3.Q
   Info: 1.84 ns logic, 6.14 ns routing

pkt_clk met 83 MHz in every run (91.8 to 107.7 MHz). TRELLIS_FF stayed at
6,959, TRELLIS_RAMW at 482 and DP16KD at 69.

3 Not Met and Not Checked
-------------------------

Seed 2 of the last run misses 133 MHz on the pending head match, a path
that no earlier run showed as worst. Between runs a seed moves by up to
8 MHz with changes elsewhere in the unit, because most of each path is
routing, so a single run per step does not separate the effect of a change
from that of placement. Only the worst path of each seed was read, since
nextpnr reports one path per clock. Registering the pending head match was
not tried. ``make -C tests/unit/buf timing`` and hold were not run.

4 Spare Read Slots
------------------

The fixed slots held a port that reads alone to one word in eight cycles,
so a sink port that strips three records missed the start lead and
tel_sink_1518 reported hop latencies 73 and 49 ns short. A slot whose owner
does not request now goes to the first ready port from three ports after
the owner, and no port takes a spare in the two cycles before its own slot.
The 8-cycle bound is kept (buffer chapter, section 6), and a port that reads
alone gets two words in eight cycles. The change adds the two grant history
registers and five rings that rotate with the slot register.

The run used ``python3 flow/ooc.py --units atw_buffer --seeds 1 2 --out
build/ooc-wc --jobs 2`` on the RTL of 803a8a8, before it was committed. The
figures are listed below (core_clk Fmax in MHz, counts after placement).

====================  ==============  ==============
Item                  1aa9a3e         803a8a8
====================  ==============  ==============
core_clk, seed 1      140.0           140.8
core_clk, seed 2      125.4           132.9
pkt_clk, seed 1, 2    107.7, 103.6    95.9, 103.2
TRELLIS_COMB          13,451          13,482
TRELLIS_FF            6,959           7,004
TRELLIS_RAMW          482             482
DP16KD                69              69
====================  ==============  ==============

.. code-block:: text

   Info: Max frequency for clock 'core_clk': 140.75 MHz (PASS at 133.01 MHz)
   ERROR: Max frequency for clock 'core_clk': 132.87 MHz (FAIL at 133.01 MHz)
   Info:   clk-to-q  0.40  0.40 Source u_results.wr_ptr_TRELLIS_FF_Q_1.Q
   Info: 1.48 ns logic, 5.63 ns routing
   Info: 1.65 ns logic, 5.87 ns routing

The arbiter is on neither worst path. The pending head match that limited
both seeds of the run before is not worst in this run either. The worst
path of seed 1 runs from the write pointer of the lookup result queue
through the admission start into the pending level (six LUT levels). That
of seed 2 starts at a register that feeds the pending push, passes the
nocell bit of the pending entry (pend_in[76]) and ends through a carry
chain (seven LUT levels). Yosys names the cells after neighbouring nets, so
its end register is not named clearly in the report. Both paths are mostly
routing. Registering the pending head match needs the sequence of the next
entry read one cycle ahead from a second port of the pending queue, which
is not a small change, and was not tried.

Seed 2 misses 133 MHz by 0.1 MHz. As before, a single run per change does
not separate the change from placement noise. The crossing paths were
0.95 and 0.97 ns from core_clk to pkt_clk and 2.06 and 2.35 ns from pkt_clk
to core_clk. ``make -C tests/unit/buf timing`` and hold were not run.
