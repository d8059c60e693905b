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
