Grant Phase Correction
======================

1 Cause and Fix
---------------

The hop latency error of the short suite spanned -8.0 to +10.0 ns against
the 10 ns limit. The egress stamp was a whole core cycle taken where the
grant toggle was first sampled, so the time from the grant's tx_clk edge to
the stamp cycle took five values 2 ns apart and added 8 ns of spread to the
10 ns of the RX side.

Each egress port now samples a 4-bit Gray count of tx cycles in every core
cycle and tracks the age of the newest tx edge it has seen, from the fixed
ratio of five tx cycles to four core cycles. At a grant it measures the grant
delay D, the time from the grant edge to the stamp cycle plus 8 ns, and the
rewrite unit subtracts it. ATW_TX_STAMP_NS is 652 ns. The derivation is in the
Budgets chapter, section 10, and the Egress Path chapter, section 3.4.

2 Unit Testbench
----------------

``python3 tests/unit/tx/run_tests.py`` passes 7 of 7 cases. The new grant
phase sweep runs locked clocks with tx_clk delayed by 0 to 1.95 ns.

.. code-block:: text

   grant phase sweep            PASS
       skew    0 ps: 288 frames, corrected error 0.000 to 0.000 ns, grant delays [10, 12, 14, 16, 18]
       skew 1950 ps: 288 frames, corrected error 0.000 to 0.000 ns, grant delays [10, 12, 14, 16, 18]
       frames per grant phase {0: 275, 1: 321, 2: 268, 3: 307, 4: 269}
   7 of 7 cases passed

With D held at 14 ns in a scratch copy of the RTL (``ATW_TX_RTL``), the same
case failed.

.. code-block:: text

   miss: skew 0 ps: corrected stamp off the pins by -4.000 to 4.000 ns, allowed -0.01 to 0.01
   0 of 1 cases passed

3 Top-Level Runs
----------------

The short suite was run with ``python3 scripts/sim/run_suite.py --suite
short --build build/tb --jobs 3`` on 761237d, and from an export of
64d8f1e, the revision before, into the build folder. The full-rate cases
were run with ``--suite full-rate --jobs 2 --wall 6000`` on 761237d. The figures are compared below. The hop latency
range is taken over the hop latency error lines of every case.

=========================================  ======================  ======================
Run                                        Before                  After
=========================================  ======================  ======================
Short suite                                46 of 46 pass           46 of 46 pass
Short suite, hop latency error             -8.0 to +10.0 ns,       -5.0 to +5.0 ns, 13,299
                                           13,299 records in 36    records in 36 cases
                                           cases
Full rate, transit_rate_64                 within -8.0 to +10.0    -5.0 to +5.0 ns, 12,056
                                           ns                      records
Full rate, transit_congested_64            within -8.0 to +10.0    -5.0 to +5.0 ns, 10,768
                                           ns                      records
Full rate, rx_plus_100ppm_64               11.905 Mpps, no loss    11.905 Mpps, no loss
Full rate, rx_minus_100ppm_64              11.903 Mpps, no loss    11.903 Mpps, no loss
=========================================  ======================  ======================

The full-rate before figures are those of the Full-Rate Simulation Runs
record, not rerun here. The two RX offset cases use sink ports only, so their
frames carry no hop record, and the checker prints no hop latency line for
them. Their reports are not checked for latency either. These lines are from
the checker's output, with the revision and the case put in front.

.. code-block:: text

   64d8f1e  datapath_burst   hop latency error ns: min -8.0 mean 1.2 max 10.0 over 696 records
   761237d  datapath_burst   hop latency error ns: min -5.0 mean 0.1 max 5.0 over 696 records
   761237d  transit_rate_64  hop latency error ns: min -5.0 mean -0.0 max 5.0 over 12056 records
   761237d  rx_plus_100ppm_64  aggregate egress rate 11.905 Mpps

4 Out of Context
----------------

``python3 flow/ooc.py --units atw_egress_path --seeds 1 2`` was run on the
revision before the change and on three forms of the new logic, the last of
them the committed one. The figures are given below in MHz, against targets
of 133 MHz on core_clk and 167 MHz on tx_clk.

=======================================  ==============  ==============
Revision                                 core_clk, 1, 2  tx_clk, 1, 2
=======================================  ==============  ==============
64d8f1e, before                          140.4, 149.3    169.8, 173.3
966dbae, 32-bit offset registers         136.4, 129.6    160.0, 151.2
10-bit offset registers, not committed   134.5, 125.8    153.0, 160.3
761237d, pin time of day at the grant    132.96, 133.00  160.9, 159.6
=======================================  ==============  ==============

Every form misses on both clocks. nextpnr reports the last form's core_clk
as 132.96 and 133.00 MHz, both failing at its 133.01 MHz constraint, and
``flow/ooc.py`` flags seed 1. The worst paths are the ones of the
revision before, from the MAC to the TX FIFO read side and from the rewrite
state to the input slice enables, with 4.6 to 6.1 ns of routing, and no path
through the new logic is among them. The longest tx_clk to core_clk path is
the grant count through the delay sum into grant_lag (2.29 and 2.46 ns),
which ``scripts/check_crossings.py`` passes. Synthesis gives 12,163 LUT4,
1,536 CCU2C and 14,305 flip-flops, against 12,386, 1,304 and 13,961 before.

.. code-block:: text

   atw_egress_path  core_clk  133         133.0       133.0       seed 1 below target
   atw_egress_path  tx_clk    167         160.9       159.6       seed 1 below target, seed 2 below target

5 Not Checked
-------------

The out-of-context targets are missed, as section 4 shows. The count path
figure of 2 ns that the tracker assumes is not read from a routed design,
because nextpnr reports only the longest path of each clock pair, and the
tx_clk to core_clk insertion skew and the pad delay remain assumed. The
drifting unit cases cannot check D exactly, because their clocks have no
fixed ratio. The change adds two crossings and has had no independent design
review. No hardware was run.
