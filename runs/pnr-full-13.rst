Twelfth to Fourteenth Whole-Device Place and Route
==================================================

1 Images
--------

Every run used ``make pnr`` (``flow/pnr_seeds.py``): the analytic placer at
a density limit of 0.9, router1, the committed LPF and its clock constraints,
``--detailed-timing-report``, on the LFE5U-85F, speed grade 8, CABGA381,
four seeds side by side. Each seed was checked by ``scripts/check_timing.py``,
``scripts/check_count_paths.py`` and ``scripts/check_crossings.py``. The
netlists are listed below with their packed use, as nextpnr printed it.

======  ==========================================  ==============  =============
Run     RTL                                         TRELLIS_COMB    TRELLIS_FF
======  ==========================================  ==============  =============
12      25dc1e3, tx reset request on a global net   65,263 (78 %)   51,905 (62 %)
13      75fd421, capture unit walk registers        67,682 (80 %)   52,618 (62 %)
======  ==========================================  ==============  =============

2 Run 12
--------

Run 12 was started again from a clean build folder. All four seeds placed
in about 15 minutes and routed without the router1 loop of the tenth run,
in 4,424 to 6,730 s of router1 time, so the tx reset request on its own
global net has removed that loop on every seed tried. The routed figures
are below (MHz).

=======  ========  ======  =========  ========  ==========  ====  =========  ===========
Seed     core_clk  tx_clk  rx, worst  pkt_clk   bridge_clk  Hold  Crossings  Count paths
=======  ========  ======  =========  ========  ==========  ====  =========  ===========
Target   100       125     125        62.5      100
1        82.08     149.86  175.41     95.05     120.16      met   met        13 bits out
2        87.67     141.88  162.58     86.24     117.98      met   met        11 bits out
3        77.67     137.89  164.91     84.70     126.61      met   met        18 bits out
4        84.27     158.35  165.34     82.63     130.58      met   met        11 bits out
=======  ========  ======  =========  ========  ==========  ====  =========  ===========

Every clock but core_clk is met on every seed, with no hold or min-time
violation listed, and the clock crossing check passes on every seed: the
tx reset request crossing of run 10 (8.17 ns against 8.0) is gone with the
global net. The worst core_clk paths fall in two places:

.. code-block:: text

   seed 2  u_egress.g_port[7].u_port.u_tx_held.sync -> u_buffer port 7 word_out
           -> u_tel_stage capture 7 take -> write_word       1.48 + 9.93 ns
   seed 4  u_tel_stage capture 3 ring read -> walk decode
           -> proc_busy -> offer_open enable                 2.70 + 9.17 ns
   seed 1  u_digest.u_events read pointer synchronizer -> fill difference
           -> full -> dg_ev_accept -> take -> tag_write      12.18 ns
   seed 3  the same path as seed 1                           12.87 ns

The capture unit paths of seeds 2 and 4 are those that commits 75fd421 and
0f7e08f rebuild (registered walk tests, one-hot offer fields, a registered
interface stop flag) and that 52942ee shortens with a register stage on the
observed egress interface. The event FIFO path of seeds 1 and 3 runs from
the synchronized read pointer through the fill difference into the accept,
and the event FIFO now uses the registered room flag of ``atw_async_fifo``
(HIGH 11 of 16).

The grant phase count paths are checked on a routed image for the first
time, and they fail on every seed: 11 to 18 of the 32 Gray count bits arrive
at their sampling flops at 0.93 to 1.43 ns against the bound of 0.5 to
1.0 ns. Ports 5, 6 and 7 fail on every seed. The placement script that would
hold each port's count flops by its TXC pin is not in the flow (known issue
3 of the README). The lines below are from seed 2.

.. code-block:: text

   count paths: port 3 count bit 3 (u_egress.g_port[3].u_port.tx_count_gray[3]): arrival 1.361 to 1.427 ns, bound 0.5 to 1.0 ns
   count paths: port 5 count bit 0 (u_egress.g_port[5].u_port.tx_count_gray[0]): arrival 1.058 to 1.124 ns, bound 0.5 to 1.0 ns
   count paths: port 7 count bit 3 (u_egress.g_port[7].u_port.tx_count_gray[3]): arrival 1.324 to 1.390 ns, bound 0.5 to 1.0 ns
   count paths: NOT met

3 Run 13
--------

Run 13 is 75fd421, whose capture unit registers the walk's ring, end and
metadata tests, selects pos and the tests after a step from values formed
for every source of the next dword, registers the interface stop flag and
the staging write, forms the offer fields from the one-hot pick and picks
the event slot a cycle ahead. Its placement estimates of core_clk were 67.3
to 69.3 MHz, against 58.9 to 65.4 on run 12. Three seeds routed; seed 2 was
still routing at 97,487 arcs after 6,730 s when this record was written.

=======  ========  ======  =========  ========  ==========  ====  =========  ===========
Seed     core_clk  tx_clk  rx, worst  pkt_clk   bridge_clk  Hold  Crossings  Count paths
=======  ========  ======  =========  ========  ==========  ====  =========  ===========
1        87.52     142.51  169.18     79.42     119.77      met   met        19 bits out
3        81.69     141.68  153.35     86.38     121.34      met   met        17 bits out
4        87.52     151.52  164.53     91.68     120.61      met   met        16 bits out
=======  ========  ======  =========  ========  ==========  ====  =========  ===========

The walk paths of run 12 are gone from the top of the list. Seeds 1 and 4
now end at the capture unit's interface stop flag, which is formed from the
egress handshake of the buffer port across the device, and seed 3 again at
the digest event FIFO:

.. code-block:: text

   seed 1  u_egress port 1 rewrite take_first -> u_buffer port 1 word_out
           (2.71 + 2.07 ns of routing) -> capture 1 iface_stop_next     2.38 + 9.05 ns
   seed 3  u_digest.u_events read pointer synchronizer -> take
           -> tag_write enable                                          2.39 + 9.85 ns

Commit 52942ee registers the observed egress interface at the stage, which
takes the buffer and egress handshakes off every capture unit path, and
90bc907 and 1bf812d give the event FIFO its registered room flag.

The placement picture of run 13 seed 1 that stood here was replaced by that
of run 16 seed 2 (``runs/pnr-full-16.rst``).

4 Run 14
--------

Run 14 is 1bf812d: 75fd421 and 0f7e08f in the capture unit, the register
stage on the observed egress interface (52942ee), the ING_RESET count
(f2385a9), the egress port's TX FIFO and MAC kept as modules for synthesis
(e726d08) and the digest event FIFO's registered room flag, 32 deep with the
flag at 27. It packs into 68,067 TRELLIS_COMB (81 %) and 54,774 TRELLIS_FF
(65 %). The first attempt stopped on every seed within five minutes:

.. code-block:: text

   Info: Running main analytical placer, max placement attempts per cell = 10000.
   ERROR: Unable to find legal placement for cell 'u_digest.u_digest.g_bank[1].g_part[2].u_ram.g_outreg.rd_q2_TRELLIS_FF_Q_1' of type 'TRELLIS_FF' after 10001 attempts

nextpnr forms that limit as the cell count squared over the divisor of
``--placer-heap-cell-placement-timeout`` in a 32-bit int, which wraps from
46,341 cells on and falls back to 10,000; run 13 had drawn a positive limit
of 251,198,995. ``flow/pnr_seeds.py`` now passes 0, which removes the limit,
and run 14 was started again. Seeds 2 and 4 placed (estimates of core_clk
76.30 and 64.57 MHz, against 67.3 to 69.3 for run 13) and went on to route;
seeds 1 and 3 were still in the analytic placer's first iteration after 80
minutes. Their state at the time of writing is in section 6.

5 Run 15
--------

Run 15 was e090a4e, which let the walk distances take the ring write of the
same cycle. Out of context that put the ring write enable, placed by the 32
ring RAMs, into the distance adders (``runs/ooc.rst``), so the change was
taken back (289fa29) and run 15 was stopped during placement; three of its
four seeds were still in the analytic placer's first iteration after 20
minutes.

6 State at the Time of Writing
------------------------------

At 19:13, the seeds of run 14 stood as below. None had finished, so run 14
gives no routed figure yet.

========  =================================================
Seed      State
========  =================================================
1 and 3   analytic placer, first iteration, after 124 minutes
2         router1, 963,000 iterations, 37,479 arcs left
4         router1, 557,000 iterations, 125,006 arcs left
========  =================================================

7 Not Checked
-------------

No seed of the RTL of record (1bf812d) has finished routing, so its core_clk
figure, hold, crossings and count paths are open. No bitstream was packed
from runs 12 to 14, and none was loaded into a device. The reset insertion
delay of the global nets is still the assumed 3.0 ns (known issue 7).
