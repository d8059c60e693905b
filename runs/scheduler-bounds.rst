Scheduler Visit and Descriptor Bounds
=====================================

1 Cause and Fix
---------------

The scheduler of a port visited one class per cycle and moved its pointer
past an empty class only by visiting it. After a reset the pointer is on
class 0, and after a serve it stays on the served class, so a lone frame
that needs two quanta took two visits on empty classes before each addition
and was served at visit 9, against V = 7 of the Shared Buffer chapter,
section 6 (DR-32). The scheduler also waited on a class with frames whose
head entry was still being filled, and gave class 3 priority as soon as it
had a frame, so enqueues that arrived during a decision could hold it past
the 17-cycle descriptor bound that the lead of the Egress Path chapter uses
(DR-33).

The pointer now goes in the same cycle to the first class with its head
entry in place at or after it. An empty class and a class whose head is
being filled cost no visit and keep their deficits, and the deficit of an
empty class is cleared. Class 3 is served once its head entry is in place.
A decision then takes at most 3 ceil(Lmax / Qmin) + 1 = 7 visits from the
first head entry in place, which is there by cycle 4, so eg_desc_valid comes
at most 12 cycles after eg_req. The derivation is in the Shared Buffer
chapter, section 6. The egress bound stays at 17 cycles and LEAD at 70.

The first form picked the visited class into the shared deficit, length and
quantum multiplexers in front of the deficit subtract, which put the
scheduler on the worst core_clk path out of context on both seeds. On seed
1 it ran from a scheduler register through the visit pick, the multiplexers
and the 24-bit subtract into the deficit, 8.8 ns in all. Each class now forms its served and added deficit from its own
registers, and the visit only picks one at the register input. The
high-deficit flag is decoded from the deficit instead of registered, because
a class that is alone can now be visited in consecutive cycles.

2 Runs
------

The buffer bench cases were run with Icarus Verilog on the RTL of main at
c61192c (before) and on this change, the cases drr_alone and drr_timing
without ``+expect=bound``. The results are listed below.

=========================  ==============================  ==================================
Case                       Before                          After
=========================  ==============================  ==================================
sched_bounds, lone frames  9 visits, 11 cycles, fails      3 visits, 5 cycles, passes
sched_bounds, all 313      18 cycles (enqueues at 3, 7     8 cycles, 6 visits, passes
requests                   and 11 cycles), fails
drr_alone                  8 or 9 visits, expected         3 visits, 5 cycles, passes
                           failure
drr_timing                 18 cycles, expected failure     5 cycles, passes
=========================  ==============================  ==================================

The bench reports the worst request of sched_bounds as below.

.. code-block:: text

   lone frames: 54 requests, descriptor at most 5 cycles after eg_req, at most 3 visits
   all requests: 313, descriptor at most 8 cycles after eg_req (enqueues of classes 0 to 3
   at -8 -5 -2 1), at most 6 visits, bound 12 cycles and 7 visits
   PASS sched_bounds

The review's case of DR-33 (class 3 at 14 cycles, 20 cycles) was not met
exactly by the grid. With the enqueue cycle taken at the port's enq input,
the old RTL answered that timing in 15 cycles, and the grid's worst was 18.

atw_buffer was timed out of context with ``python3 flow/ooc.py --units
atw_buffer --seeds 1 2 --jobs 2``. The core_clk figures in MHz against the
target of 133 are listed below, with the counts from ``synth_ecp5
-nowidelut``. The main row is that of ``runs/ooc.rst`` (0271efd), and its
counts were synthesized from main at 3e73c5c, whose buffer RTL is the same.
The counts of the first form were not kept.

====================================  ======  ======  ======  =====  =====
Revision                              Seed 1  Seed 2  LUT4    CCU2C  FF
====================================  ======  ======  ======  =====  =====
main                                  130.1   136.7   8,348   1,641  7,547
Visit pick into the shared subtract   113.6   114.0
Per-class deficit steps (cb09d98)     138.2   133.3   7,281   2,016  7,507
====================================  ======  ======  ======  =====  =====

pkt_clk met 83 MHz on both seeds (99.8 and 105.7 MHz). The worst core_clk
path of seed 1 runs from a port's deq_class through the head entry RAM into
the reader's link flag (1.65 ns logic, 5.58 ns routing), and that of seed 2
from a port's enqueue register through the queue write address and the fill
pick into the RAM entry adder (2.43 ns logic, 5.07 ns routing). Neither
passes through the scheduler. Seed 2 is 3.4 MHz below main and seed 1 8.1
MHz above it. The per-class steps trade about 1,070 LUT4 of multiplexers
for 375 CCU2C.

3 Failures and Not Run
----------------------

The top-level cases that depend on the scheduler were run with
``python3 scripts/sim/run_suite.py --suite short --only
'late_start_backlog|worst_grant_backlog|strip_three_records|drr' --jobs 1``.
All 7 passed (with the checker and model self-tests) in 7 minutes. In
strip_three_records every descriptor is still held to 17 cycles, and the
388 strips of three records kept a lead margin of 3 to 6 tx cycles, as
listed in the Egress Path chapter, section 3.2. line_rate_64 is a case of
the full-rate suite and was not run.

``make -C tests/unit buf`` (lint, the 13 bench cases and the planted
faults) took 22 minutes. Lint and all 13 cases passed, and 12 of the 13
planted faults were caught. The high-deficit flag fault failed because its
text no longer matched the realigned line. With its text mended, that fault
alone was run on a copy with the quanta case, which failed with 4 misses of
V, so it is caught. The whole planted list was not run again.

The first form missed 133 MHz on both seeds and was replaced before it was
committed. No top-level case with ``atw_worst_grant`` searches the enqueue
timing, seeds 3 to 6 were not placed, and neither ``make synth`` nor a place
and route of the whole design was run, so the LUT figures of the README are
not updated.
