Egress Path Timing and Size
===========================

1 Cause and Fix
---------------

After the grant phase correction the egress path missed both out-of-context
targets. The worst core_clk paths ran from the rewrite state through
eg_ready to the enables of the first word register, the input queue and the
input slice, and the worst tx_clk paths from the MAC state through the take
of the head register to the 72 enables of its head and spare registers. Both
were fanout paths with 4.6 to 5.9 ns of routing.

The rewrite now registers whether a word can be taken from its next state,
and the MAC holds the FIFO output in two entries written alternately, so the
wide enables come from registers. The head select that this adds then put
the CRC network on the worst tx_clk path, so the CRC takes its bytes from
txd one cycle late and the first FCS byte gets its own path to txd. On
core_clk the grant phase tracker's 8-bit age sum came next, and it is now
kept in 4 bits with decoded range tests. Every step was taken on the path
that the run before it showed.

The size trims share the size and hop count subtractions, form the output
length with one adder, drop the first word's dword select into the rest of
the frame, and count MAC data bytes from 1 so that frame_last and its
subtractor go.

2 Out-of-Context Runs
---------------------

Every run used ``flow/ooc.py --units atw_egress_path --seeds 1 2`` (static
placer, core_clk at 133 MHz, tx_clk at 167 MHz). The runs on f6a8f27 and
2bd5943 were made from an export of the tree with the changes up to that
step, before they were committed, and the runs on 6ce1984 and f2bacdf in the
worktree with ``--out build/ooc``. An export of f2bacdf gave the same
figures. The figures are given below in MHz.

===========================================  ==============  ==============
Revision                                     core_clk, 1, 2  tx_clk, 1, 2
===========================================  ==============  ==============
5b12e85, before                              132.96, 133.00  160.9, 159.6
f6a8f27, accept register, MAC head entries   150.8, 146.7    155.9, 162.4
2bd5943, late CRC and MAC trims              154.3, 143.3    167.5, 168.1
6ce1984, grant phase age in 4 bits           156.3, 144.8    157.6, 171.8
f2bacdf, first FCS byte path                 159.8, 158.5    172.7, 172.2
===========================================  ==============  ==============

The run on 6ce1984 missed tx_clk on seed 1 through txd, the CRC, the FCS
byte select and back to txd (seven LUT levels), which the last change
removed. The last run also gives the counts below, against the run on
5b12e85.

.. code-block:: text

   5b12e85  TRELLIS_COMB: 16229/ 83640  TRELLIS_FF: 14305/ 83640
   f2bacdf  TRELLIS_COMB: 14233/ 83640  TRELLIS_FF: 14257/ 83640
   f2bacdf  Max frequency for clock   'tx_clk': 172.65 MHz (PASS at 167.00 MHz)
   f2bacdf  Max frequency for clock 'core_clk': 159.82 MHz (PASS at 133.01 MHz)

Synthesis gives 10,951 LUT4, 1,256 CCU2C and 14,257 flip-flops, against
12,163, 1,536 and 14,305. Each module synthesized alone went from 889 to
762 LUT4 and 126 to 108 CCU2C (atw_tx_rewrite) and from 400 to 376 LUT4
and 41 to 30 CCU2C (atw_tx_mac).

3 Cycle-Exact Comparison
------------------------

A tracer module, bound beside the unit testbench and kept in the build
folder, wrote every change of every output of ``atw_egress_path`` (eg_req,
eg_ready, the events, ev_tx_len, tel_record and its strobes, and the RGMII
pins) with its time. All seven cases, eleven simulations in all, were run on
5b12e85 and on every commit of this change, and each trace was compared
byte for byte with that of 5b12e85. All 11 traces of every commit were
identical, and ``tests/unit/tx/run_tests.py`` passed 7 of 7 cases on each.

4 Top-Level Runs
----------------

The short suite was run once on f2bacdf with ``python3
scripts/sim/run_suite.py --suite short --build build/tb --jobs 3``, and the
two full-rate cases with ``--suite full-rate --only
'transit_rate_64|line_rate_64' --build build/tbfull --jobs 2 --wall 6000``.
The results are given below against those of the Grant Phase Correction
record, which were taken on 761237d, the RTL of 5b12e85. line_rate_64 was
not run there.

====================================  ======================  ======================
Run                                   761237d                 f2bacdf
====================================  ======================  ======================
Short suite                           46 of 46 pass           46 of 46 pass
Short suite, hop latency error        -5.0 to +5.0 ns,        -5.0 to +5.0 ns,
                                      13,299 records          13,299 records
line_rate_64                          not run                 pass, 11.901 Mpps
transit_rate_64, hop latency error    -5.0 to +5.0 ns,        pass, -5.0 to +5.0 ns,
                                      12,056 records          12,056 records
====================================  ======================  ======================

These lines are from the checker's output, with the case put in front.

.. code-block:: text

   datapath_burst   hop latency error ns: min -5.0 mean 0.1 max 5.0 over 696 records
   line_rate_64     aggregate egress rate 11.901 Mpps
   transit_rate_64  hop latency error ns: min -5.0 mean -0.0 max 5.0 over 12056 records
   transit_rate_64  aggregate egress rate 9.615 Mpps

``scripts/check_crossings.py`` passes the logs of the f2bacdf run. The
longest tx_clk to core_clk paths are 3.18 and 2.84 ns against 7.5 ns, and
the longest core_clk to tx_clk paths 1.42 and 1.20 ns against 8 ns.

5 Not Checked
-------------

Only seeds 1 and 2 were run, and the whole image was not placed. The
tracker's range tests equal the old ones only for ages of 0 to 8 ns, which
are the only ones it can hold. The count path figure of 2 ns stays assumed.
Hold was not examined.

6 tx_clk on Three Seeds
-----------------------

6.1 Cause
~~~~~~~~~

The out-of-context table of 3a1b11d gave tx_clk 168.7 and 163.7 MHz on
seeds 1 and 2. The same run on 2aa4e97, whose egress RTL is that of
3a1b11d, repeated both figures and gave 158.3 MHz on seed 3. Every worst
tx_clk path had seven LUT levels, 1.65 ns of logic and 4.3 to 4.7 ns of
routing, and they ended in different places: the head entry enables
through the take on seeds 1 and 2, and the schedule register from the MAC
state on seed 3. These lines are from the three logs.

.. code-block:: text

   seed 1  Max frequency for clock   'tx_clk': 168.69 MHz (PASS at 167.00 MHz)
   seed 2  Max frequency for clock   'tx_clk': 163.67 MHz (FAIL at 167.00 MHz)
   seed 3  Max frequency for clock   'tx_clk': 158.35 MHz (FAIL at 167.00 MHz)
   seed 3  1.65 ns logic, 4.66 ns routing

The routed paths were read against the same netlist written before yosys
renames its nets, matched cell by cell. In it the schedule register was
reached from the state and the byte count through seven LUTs. In the
netlist of the first step below, the FIFO's empty test, a compare of two
10-bit Gray pointers that three LUT levels can hold, was a chain of five
LUTs in front of fetch. abc9 maps the flattened unit for one delay, that of its
slowest path, which is a core_clk path of the rewrite unit, and recovers
area on every shallower cone up to that depth. The tx_clk decisions
therefore come out as deep as core_clk logic that has 7.5 ns, and the
placement decides which of them is worst.

6.2 Fix
~~~~~~~

A first step removed the path of seed 3 alone. The schedule was loaded
from a register set in the cycle after started, so that neither the state
nor the byte count was decoded in its select, and a start only cleared
sched_zero. It was cycle-exact, but the run gave tx_clk 157.5, 167.2 and
174.9 MHz. The schedule path had gone, and a take path and the FIFO fetch,
at seven and six levels, took its place. The step was withdrawn.

The FIFO and the MAC of every port are now kept as modules of their own
(keep_hierarchy on u_fifo and u_mac in atw_egress_port), so that each is
mapped for its own depth. No logic is changed. With the withdrawn step as
well, seed 2 gave 177.0 MHz against 181.2 without it, so that step stays
out. The worst tx_clk path of seeds 1 and 2 now starts at the EBR read data
and ends in a MAC head entry, and that of seed 3 has five LUT levels.

.. code-block:: text

   seed 1  clk-to-q  4.26  4.26 Source g_port[2].u_port.u_fifo.mem.0.0.DOB16
   seed 1  4.26 ns logic, 1.22 ns routing
   seed 3  1.29 ns logic, 4.17 ns routing

6.3 Out-of-Context Runs
~~~~~~~~~~~~~~~~~~~~~~~

Every run used ``flow/ooc.py --units atw_egress_path --seeds 1 2 3 --jobs
3`` with ``--record`` pointed into the build folder, so runs/ooc.rst was not
rewritten. The runs on 2aa4e97 and e726d08 were made in the worktree, and
the two steps before them from exports of the tree. An export with the
attribute on the MAC module instead of its instance gave the figures of
e726d08. The figures are given below in MHz.

============================================  ===================  ===================
Revision                                      core_clk, 1, 2, 3    tx_clk, 1, 2, 3
============================================  ===================  ===================
2aa4e97, before                               150.1, 150.5, 155.2  168.7, 163.7, 158.3
schedule load register                        143.3, 165.7, 144.7  157.5, 167.2, 174.9
schedule load register, kept FIFO and MAC     151.7, 147.9, 153.4  184.6, 177.0, 183.1
e726d08, kept FIFO and MAC                    148.8, 157.7, 152.9  182.4, 181.2, 182.9
============================================  ===================  ===================

The counts of the last run are given below against those of 2aa4e97.

.. code-block:: text

   2aa4e97  TRELLIS_COMB: 14241/ 83640  TRELLIS_FF: 14313/ 83640
   e726d08  TRELLIS_COMB: 14325/ 83640  TRELLIS_FF: 14337/ 83640

Synthesis gives 11,043 LUT4, 1,256 CCU2C and 14,337 flip-flops, against
10,959, 1,256 and 14,313. ``scripts/check_crossings.py`` passes the logs of
all three seeds of e726d08. The longest core_clk to tx_clk paths are 1.21
to 1.43 ns against 8 ns, and the longest tx_clk to core_clk paths 1.96 to
2.40 ns against 7.5 ns.

Seed 1 of 2aa4e97 and of the export with the kept modules was routed again
with
``--detailed-timing-report`` and read by ``scripts/check_count_paths.py
--prefix ''``. Both find every count and grant count net under the names of
section 3.4 of the Egress Path chapter, each with its one sampling flop.
Out of context the count arrivals miss their bound of 0.5 to 1.0 ns on 19
of 32 bits before and 15 after, because no run here holds the count
registers near each other.

6.4 Cycle-Exact Comparison and Tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracer of section 3 was rebuilt in the build folder with the MAC's
grant, start, done, cut, take, schedule flag, count copies and byte stream
added to the outputs. All nine cases, thirteen simulations in all, were
traced on 2aa4e97, on the withdrawn step and on e726d08, and every trace of
both was identical to that of 2aa4e97. A MAC with HOLDOFF set to 17 passed
the line rate case but changed its trace, so a shift of one cycle is seen.

On the tree of e726d08, before it was committed, ``make -C tests/unit tx``
gave 9 of 9 cases as expected, the 6.5 ns count delay failing on the budget
check alone. ``make sim`` passed 49 cases with no failure, and its known
failures were as listed. ``make lint`` was clean.

The whole-device synthesis now keeps the FIFO and MAC modules too. ``make
pack`` (with ``make synth``) passed on e726d08 and gave 55,923 LUT4
equivalents, 52,037 flip-flops and 207 EBR after synthesis, and 65,221
TRELLIS_COMB and 51,930 TRELLIS_FF after packing. ``scripts/utilization.py``
now reads the hierarchy table at the end of the flattened run's statistics,
so its report gains one line, ``utilization: 102268 atwater_top``, which
counts cells and not a cell type.

6.5 Not Checked
~~~~~~~~~~~~~~~

The whole device was not placed or routed, so how much of the margin it
takes back is not known, and ``make netlist`` was not run on the kept
hierarchy. Only seeds 1 to 3 were run, and hold was not examined. core_clk
moved by 1.3 to 7.2 MHz on the three seeds with no change to its logic, and
its paths were not read. ``tests/unit/tx/ooc_timing.sh`` was not run.
