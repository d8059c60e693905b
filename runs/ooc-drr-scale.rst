DRR Quantum Scaling
===================

1 Cause and Fix
---------------

A port added one quantum per scheduler visit, so a head frame of L bytes
behind a quantum Q waited about 3 ceil(L / Q) visits for its descriptor.
The 17-cycle descriptor bound and the TX start lead of 70 tx cycles assume
at most 7 visits, which only quanta of 1,022 bytes or more give. With a
1-byte quantum a 1,518-byte frame waited about 4,550 core cycles, started
far past its lead and carried a wrong hop latency. A zero quantum never let
its class be served.

Each port now adds its quantum scaled by 2^s, one s for all three classes,
the smallest for which the smallest quantum times 2^s is at least 1,024
bytes, and takes a zero quantum as 1 byte. The class shares keep the ratio
of the registers, and a decision takes at most 3 x 2 + 1 = 7 visits for
every register value (Shared Buffer and Queue Manager chapter, sections 5
and 6). The scaled quanta are registered in two stages from the
configuration, and the deficits grow from 13 to 23 bits.

Out of context the wider deficits put the scheduler decision on the worst
core_clk path of every seed. The path ran from the pointer through the
three-way deficit and length multiplexers into the 24-bit subtract, and
from its sign through the serve logic to the enables of the pointer and the
head flags (seed 1: 2.50 ns of logic and 6.49 ns of routing). The decision
was shortened in the steps below, each placed and routed on the same three
seeds:

* the serve compare takes the low 12 bits and an OR of bits 22:12, while
  the full subtract only steps the deficit,
* every class is compared at once from its registers, and the pointer
  picks the result,
* bits 22:12 come from a flag registered one cycle after the deficit, which
  is in time because a stepped class is visited again two visits later at
  the earliest (a simulation check stops the run if it is not),
* the pointer has a one-hot copy, and serve, the pointer step and the head
  flag clears are formed per class from it.

After the last step the scheduler was off the worst path of every seed, and
the worst path of seed 1 ran from a port's enqueue register through the
RAM entry adder to its flag. That flag is now decoded from the registered
count, as the frame flag already was.

2 Runs
------

Every run used ``python3 flow/ooc.py --units atw_buffer`` with its own
``--out`` and ``--record`` in the build folder, on a copy of the tree at each
step, with at most three runs at once. The baseline is main at 705397e. The
rows without a commit are trees that were not committed. The figures are
listed below (core_clk Fmax in MHz against a target of 133, LUT4 and CCU2C
from ``synth_ecp5 -nowidelut`` for the whole unit).

=========================================  ======  ======  ======  =====  =====
Revision                                   Seed 1  Seed 2  Seed 3  LUT4   CCU2C
=========================================  ======  ======  ======  =====  =====
705397e, main                              138.3   143.7   132.7   7,249  1,330
6eefdff, scaled quanta, 23-bit deficits    111.2   129.4   117.0   8,121  1,497
Serve compare on 12 bits and an OR         120.9   123.8   128.4   8,136  1,536
Every class compared from registers        120.5   126.4   121.5   8,216  1,620
Registered flag for bits 22:12             131.5   125.0   120.7   8,230  1,629
One-hot pointer, per-class serve terms     136.8   133.3   147.5   8,286  1,638
Per-class head flag clears                 138.2   134.4   134.0   8,300  1,622
43795a0, scale formed in its own block     128.9   141.6   128.2   8,305  1,635
3d184ae, RAM entry flag decoded            138.5   138.7   135.5   8,332  1,641
=========================================  ======  ======  ======  =====  =====

The last two rows before 3d184ae differ only in the block that forms the
scale, which yosys maps with a few more cells. Their figures moved by -9.3,
+7.2 and -5.8 MHz, which is the spread of the placement from one netlist to
the next. The baseline and the final tree were therefore also placed on
seeds 4 to 6, with the results below.

================  ======  ======  ======  ======  ======  ======
Revision          Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Seed 6
================  ======  ======  ======  ======  ======  ======
705397e, main     138.3   143.7   132.7   145.5   129.1   132.4
3d184ae           138.5   138.7   135.5   135.7   134.9   135.9
Target            133     133     133     133     133     133
================  ======  ======  ======  ======  ======  ======

Main misses the target on seeds 3, 5 and 6 and 3d184ae meets it on all
six. pkt_clk met its target of 83 MHz in every run (89.6 to 114.7 MHz). The
worst core_clk paths of 3d184ae are listed below. None passes through the
scheduler.

==========  ==========================================================
Seeds       Worst path (logic and routing)
==========  ==========================================================
1, 3        admission message or release reset synchronizer, through
            the release take and priority pick to port_picked (1.94 ns
            and 5.28 to 5.44 ns)
2, 5, 6     a port's enqueue register through the cell step to its
            class cell count (2.32 to 2.38 ns and 4.83 to 5.09 ns)
4           a port's enqueue flag into its queued count (1.81 ns and
            5.56 ns)
==========  ==========================================================

3 Area
------

3d184ae takes 15,856 TRELLIS_COMB and 7,547 TRELLIS_FF after placement
against 13,959 and 6,691 on main, that is 1,083 LUT4, 311 CCU2C and 856
flip-flops more in synthesis. The flip-flops are the three scaled quanta of
22 bits kept in every port, the ten added bits of each deficit, the
high-deficit flags and the one-hot pointer, about 102 per port, and one
shared copy of the first scaling stage, which yosys merges across the eight
ports. The LUTs are mostly the wider deficit step and its multiplexers, and
the CCU2C the three 12-bit compares of every port.

4 Failures and Not Run
----------------------

6eefdff formed the scale in a combinational block that Icarus ran only when
a quantum changed, so a bench case that never writes the quanta saw an
unknown scale. Its rate case failed with decisions of more than 7 visits
and 450 errors. 43795a0 forms the scale in its register block, and the rate
case passes.

``make -C tests/unit/buf timing``, ``make synth`` and a place and route of
the whole design were not run, so the LUT figures of the README are not
updated for this change.
