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
