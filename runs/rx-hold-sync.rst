Receive Port Hold Taken Synchronously
=====================================

1 Cause and Fix
---------------

Each receive port built its hold (PORT_ENABLE clear or clock lost) in
core_clk and passed it through atw_reset_sync, whose asynchronous assertion
cleared the MAC state at any phase of RXC. A PORT_ENABLE write in traffic
therefore cleared commit_due and ram_wr_en at an arbitrary instant, while the
transfer count, its Gray copy and slots, the entry and commit counts, the
committed pointer, the frame index, the event toggles and the header RAM,
which the hold keeps, took their enables from them. At an edge that was due
to commit or transfer, four or five in every 84 of a 64-byte stream, each
bit of those registers could settle on its own, and the port could go on
with wrong headers or refuse every frame until a core reset.

The hold and the disable now reach rx_clk through two-flop atw_sync_bits and
clear the MAC synchronously (Receive Path chapter, section 7). hold follows
the disable by two core cycles, so the held-start check is quiet before the
MAC stops. For a clock loss, a registered copy of the loss (loss_gate) goes
to the MAC without a synchronizer. It rises only after 64 core cycles
without an RXC edge and falls with hold, and it blocks the commit, the word
transfers and the events at the first edges after RXC returns, before the
synchronized hold arrives. No rx_clk register of the port is cleared
asynchronously by the hold any more. The clock plan lists loss_gate as a
held crossing ("Clock loss to the MAC").

The first version also gated full_word with loss_gate. Its enable LUT was
placed by the 128 word flops and the transfer logic ran through it, and
rgmii_rxc[6] and [1] of seed 1 came out at 163.4 and 164.9 MHz, below 167.
full_word is enabled by ram_wr_en again. A load at the first edges after
RXC returns carries no transfer, since core_clk takes every transfer during
the stop.

2 Runs
------

The receive path was timed with ``python3 flow/ooc.py --units atw_rx_path
--seeds 1 2 --jobs 2``, with ``--out`` and ``--record`` outside the source
tree, on 705397e (before), on c175086 (first version) and on d0eba1b (after).
These lines are from the seed 1 log of the last run:

.. code-block:: text

   Info:         TRELLIS_COMB:   10586/  83640    12%
   Info: Max frequency for clock 'rgmii_rxc[2]': 198.29 MHz (PASS at 167.00 MHz)
   Info: Max frequency for clock     'core_clk': 138.52 MHz (PASS at 133.01 MHz)

The figures of the three runs are below (Fmax in MHz on seeds 1 and 2, the
slowest RXC of the eight).

=======================  ==============  ==============  ==============
Figure                   705397e         c175086         d0eba1b
=======================  ==============  ==============  ==============
LUT4 after synthesis     6,690           6,572           6,562
TRELLIS_FF               10,924          10,924          10,924
TRELLIS_COMB (seed 1)    10,714          10,596          10,586
core_clk, target 133     156.4, 156.2    157.0, 154.3    138.5, 150.0
Slowest RXC, target 167  171.8, 199.5    163.4, 192.2    198.3, 204.2
=======================  ==============  ==============  ==============

Every clock meets its target on both seeds after the change. The worst
core_clk path of seed 1 after it runs from the good event pulse of port 1
into its count of frames held for a core reset, with 3.49 ns of routing to
where the placer put that count, and the worst of seed 2 is the arbiter's
round-robin choice, as in both seeds before. Neither path changed. The
flip-flop count is unchanged, because each port gains disable_delay and
loss_gate and the two-flop synchronizers replace two three-flop reset
synchronizers.

``TMPDIR=/tmp make synth`` on d0eba1b passed its reset and crossing checks.
The crossing check matched 1,744 register inputs to the new held row, and the
clock plan's table has 67 rows, all listed. These lines are from its output:

.. code-block:: text

   utilization: 63072 LUT4 equivalents (75.4 % of 83640, plan 51900)
   utilization: 54598 flip-flops
   u_rx           atw_rx_path          6558      947      208     8868    10996       32
   cdc:    53 sync        8       8  Port hold (core_clk -> rx_clk[*])
   cdc:    56 held     1744       8  Clock loss to the MAC (core_clk -> rx_clk[*])

The log of the same target on 705397e gives 63,136 LUT4 equivalents, 54,598
flip-flops and 9,026 LUTs for atw_rx_path.

``make`` in ``tests/unit/rx`` passed on 3f5872b, whose synthesized RTL is
that of d0eba1b: lint, the 17 cases, the failure cases graybad, xferbad,
disablebad and timebad, slots and cdc. The new case disablesweep clears
PORT_ENABLE of every port 64 times in 64-byte traffic at line rate, 0.03 to
8.0 ns after an RXC edge. At the first edge
that saw a hold the MAC was committing in 7 of the 512 holds, transferring a
word in 18, taking an SFD in 5 and holding an open frame in 411, and every
port counted each cut frame once and ended with its counts and pointers
equal on both sides. Before this change the PHY models of the bench all ran
at exactly 125 MHz, because they read their ppm offsets before the bench had
set them, so a port kept four phases against core_clk.

The short top-level cases reset_port_enable, reset_rxc_stop,
rxc_return_early, tel_reset_rx and rx_errors were run with
``scripts/sim/run_suite.py --suite short --only ... --jobs 2`` on 705397e and
on this change, and pass on both (7 of 7 with the two self-tests). The first
run of the change failed all five: the new simulation check of loss_gate
fired when por_core set loss_gate between two running RXC edges, which
Verilator, starting every flop at 0, shows at power-up. por_core clears what
the hold keeps at the same time, so the check now passes over edges at which
rx_keep is high. The release delays that the top-level checker reports
moved as below (release to the first register access).

=====================  ==============================  ==============================
Case, release          705397e                         This change
=====================  ==============================  ==============================
tel_reset_rx, rx0      192,233.0 ns, access 251.4 ns   192,249.0 ns, access 235.4 ns
tel_reset_rx, rx2      192,234.3 ns, access 250.0 ns   192,250.3 ns, access 234.0 ns
rxc_return_early, rx3  53.5, 186.9 and 247.0 ns        61.5, 194.9 and 239.0 ns
=====================  ==============================  ==============================

A PORT_ENABLE release now ends 16 ns later here, from the two core cycles
of hold behind the disable less one rx_clk synchronizer stage, and a clock
return ends 8 ns sooner, from the stage alone.

The reset keep check of the Clock and Reset Plan (``check_reset_keep.py`` of
d8b890d, not yet on this branch) was run on this netlist against its list of
that commit. It reports no finding for rx_rst or rx_off, where it reports the
port hold into the transfer, commit and event registers on the netlist of
705397e, and the list rows for that fault and its waiver match nothing.

3 Not Checked
-------------

Simulation does not make a synchronizer flop metastable, so disablesweep
shows the hold's sequence at every phase but not the settling of a flop.
The two layouts of ``make timing`` and seeds 3 and 4 were not run, and the
whole device was not placed and routed, so the routed delay from loss_gate
to the MAC, bounded by the rx_clk period, is not checked.
``tests/unit/rx/enable_depth.py`` fails on the netlists of ``flow/ooc.py``
both before and after the change, with 24 enables of 10 or 11 flops behind
2 or 3 LUT levels (the transfer slot enables, and write_full, store_ok or
the SFD toggle). An RXC that returns at the instant its loss is declared,
and a loss declared while a slow RXC still runs, could meet the rise of
loss_gate. Neither is modelled.
