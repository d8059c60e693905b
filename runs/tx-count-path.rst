Grant Phase Count Paths
=======================

1 Cause and Fix
---------------

The grant phase correction gives the newest tx edge an age of 2 ns at the
first double step of the sampled count, and never restarts while the clocks
stay locked. A count that reaches its sampling flop 2.5 ns after its edge,
skew included, makes that age 2 ns short, and every hop record 2 ns high, and
6.5 ns makes it 6 ns (DR-27). The grant count fed the delay sum directly and
was registered through that sum 20 to 30 ns after its edge, so a path near its
stated 20 ns bound could give D from the previous grant (DR-28). Neither path
was bounded in a routed report, because nextpnr prints only the longest path
of each clock pair.

The grant count is now sampled in every core cycle into grant_count_sample,
which the delay sum reads, so both counts reach their first core_clk flop
over one net with no logic between. Synthesis had merged the top bit of the
Gray copy with the top bit of the count, so that crossing net also fed the
MAC's adder. The Gray copy and grant_count are now loaded from registers, one
tx cycle after the count, and every crossing net has its sampling flop as its
only load. The bounds are derived in the Egress Path chapter, section 3.4.
The count must arrive within 0.5 to 1.0 ns and the grant count within 9.0
ns, with 0.5 ns for setup and resolution and the 0.5 ns tree skew that the
clock plan assumes. ``scripts/check_count_paths.py``
reads the arrivals per net from the nextpnr report, and ``flow/pnr_seeds.py``
now asks for ``--detailed-timing-report`` and runs the check on every seed.

2 Unit Testbench
----------------

The testbench argument COUNT_DELAY holds back the Gray count on its way to
count_meta in every port, on locked clocks with no skew. Every record of the
two new cases was shifted by exactly the step that the Egress Path chapter,
section 3.4, predicts.

.. code-block:: text

   count delayed 2.5 ns         PASS
       bench error of every record: -2.000 ns on 288 of 288 records
       grant delays [8, 10, 12, 14, 16]
       record error on the device with this shift -5.5 to 7.5 ns, limit 10
   count delayed 6.5 ns         XFAIL, expected
       bench error of every record: -6.000 ns on 288 of 288 records
       grant delays [4, 6, 8, 10, 12]
       record error on the device with this shift -1.5 to 11.5 ns, limit 10
       miss: hop latency budget: record error -1.5 to 11.5 ns, beyond 10 ns

The 2.5 ns case checks that every record carries the 2 ns shift and that the
budget check passes. The 6.5 ns case must fail the budget check and nothing
else, and the runner fails the run if it passes. A first form of the delay
forced the port's count wire from the MAC's own output. The simulator joined
the two, the count stopped, and both cases failed with D anywhere from 2 to
58 ns, so the testbench now rebuilds the Gray copy from the binary count as
the MAC registers it and delays that.

3 Routed Reports
----------------

The check was run on three reports. The kept bad report
(``tests/cases/flow/count_paths_long.json``) has one count bit at 2.0 ns and
fails on it. Two out-of-context routes of ``atw_egress_path`` (static placer,
seed 1, core_clk at 133 MHz and tx_clk at 167 MHz, with
``--detailed-timing-report``, made in the build folder) fail with no placement
constraint. On a6b8f4a 7 of the 32 count bits arrived at 1.01 to 1.19 ns,
and on a602789 14 of them at 1.02 to 1.35 ns, while every grant count bit arrived within 1.27 ns. The lines below
are from the second.

.. code-block:: text

     port  path            arrival ns      bound  result
        3  count          0.709 0.915   0.5  1.0  PASS
        5  count          0.852 1.351   0.5  1.0  FAIL
        5  grant count    1.052 1.224   0.0  9.0  PASS
   count paths: port 5 count bit 0 (g_port[5].u_port.tx_count_gray[0]): arrival 1.285 to 1.351 ns, bound 0.5 to 1.0 ns
   count paths: NOT met

The misses are small against the 2 ns grid, but they are beyond the bound
that the assumed skew and settling time leave, and nextpnr, which does not
time these nets, placed nearly half of the bits too far apart.

``flow/count_place.py`` holds each port's count_gray and count_meta flops in
a region of two by two tiles, four tiles in from the port's TXC pin. It was
run only on a scratch design of two ports with pins, outside the project,
where the check passed with it (0.71 to 0.97 ns) and also without it, so it
has shown that it runs and places legally, not that it is needed or enough
on the whole device. A region of one tile could not be placed. On the whole netlist the script
found the eight TXC pins and constrained eight flops per port, but the heap
placer then stopped on the four seeds of a493224 and on two of c78c9bc (the
other two were stopped) with no legal place for bit 3 of port 7's count register in its region, so
``flow/pnr_seeds.py`` does not run it.

4 Out of Context
----------------

``python3 flow/ooc.py --units atw_egress_path --seeds 1 2 --jobs 2`` was run
on an export of 2af4ec4, on a6b8f4a, on a6b8f4a with the MAC of 2af4ec4
and on the MAC of a602789, the last two from exports in the build folder. The figures are given below in MHz, against targets of 133
MHz on core_clk and 167 MHz on tx_clk.

===========================================  ==============  ==============
MAC of the run                               core_clk, 1, 2  tx_clk, 1, 2
===========================================  ==============  ==============
2af4ec4, before                              146.9, 158.4    169.7, 172.1
a6b8f4a, count blocks kept apart by keep     149.2, 166.5    163.1, 165.9
a6b8f4a with the MAC of 2af4ec4              157.0, 162.2    171.4, 171.3
a602789, crossing registers from registers   153.8, 145.9    171.0, 167.4
===========================================  ==============  ==============

The first form kept the Gray copy and the count in blocks with the keep
attribute, and tx_clk missed its target on both seeds, by 0.04 to 0.15 ns.
Its worst tx_clk paths ran through the TX FIFO fetch logic and no count
register was on them, but the same RTL with the MAC of 2af4ec4 met, so the
keep attribute was dropped. A copy of the Gray count taken straight from the
binary count merged again, because its bit 0 is the next value of count bit
1. The committed form loads both crossing registers from registers and meets
both targets, tx_clk seed 2 by 0.4 MHz (0.01 ns). The before figures
differ from those of the egress timing record for the same egress RTL
(core_clk 159.8 and 158.5 MHz there), so the run to run spread of the static
placer is several MHz.

5 Before and After
------------------

The figures are compared below.

==============================  ==========================  ==================================
Item                            Before (2af4ec4)            After
==============================  ==========================  ==================================
TX unit testbench               7 of 7 pass                 9 of 9 as expected, 8 pass and
                                                            the 6.5 ns case fails as expected
Count path bound                2 ns, assumed               Arrival 0.5 to 1.0 ns, checked
                                                            per net on every seed
Grant count bound               20 ns, not checked          Arrival below 9.0 ns, checked per
                                                            net on every seed
Out of context, tx_clk          169.7, 172.1 MHz            171.0, 167.4 MHz
Out of context, core_clk        146.9, 158.4 MHz            153.8, 145.9 MHz
Count path check, out of        Not available               14 of 32 count bits over 1.0 ns,
context route, seed 1                                       every grant count bit passes
Short suite                     47 of 47 on c0e23cb, not    47 of 47 on a6b8f4a and on
                                rerun                       a602789 (``--jobs 2``)
Hop latency error, short suite  -5.0 to +5.0 ns             -5.0 to +5.0 ns over 13,403
                                                            records in 37 cases, both runs
==============================  ==========================  ==================================

6 Not Checked
-------------

No whole-device route of this RTL was made, so DR-27 and DR-28 stay open
until a routed report of ``make pnr`` passes the check. The out-of-context
route shows that without a placement constraint the count bound is missed,
and the pre-place script has not been tried where it matters. The 0.5 ns
tree skew, the 0.5 ns for setup and resolution and the zero hold of
count_meta are assumed. The testbench delays the count but not the grant
count, so DR-28's bound is covered by the check alone.
