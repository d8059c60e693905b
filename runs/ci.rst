Continuous Integration Run Time
===============================

1 Arrangement
-------------

``.ci/run`` runs the nine CI steps in five lanes side by side, and the steps
of one lane in turn. Each step writes its output to ``build/ci/STEP.log``, and
the console shows one line when a step starts and one when it ends, with the
first error lines and the last lines of the log for a step that failed. The
run ends with a table of the steps and the line ``ci: N passed, M failed``.
The lanes are given below.

====  ===================================  ==========================================
Lane  Steps                                Notes
====  ===================================  ==========================================
1     lint, pincheck, model-test,          Short steps, in turn
      flow-test
2     unit                                 ``make -k -j8 --output-sync=target``, so
                                           the receive cases, the buffer simulation
                                           and its faults run side by side
3     sim                                  Short suite, four cases at a time
4     synth, then pack                     Flattened and hierarchical synthesis side
                                           by side. pack finds the synthesis stamp
                                           and does not synthesize again, and is
                                           failed unrun if synth failed
5     mutate                               Every planted fault side by side, each on
                                           the fastest part of its check
====  ===================================  ==========================================

The planted faults took most of the former 19 minutes in baseline and mutant
runs of the whole buffer and receive bench folders. Each fault now runs first
on one part of its check (the buffer lint, the receive lint, the pin check),
and falls back to the whole check only when that part passes. A part that
fails makes the whole check fail, so a catch there is a catch by the check.

2 Measurement
-------------

A fresh clone of commit c5cf48a was run with ``HOME=$(mktemp -d) CI=true bash
.ci/run``. The clone held that commit plus the uncommitted flow files that
this arrangement needs (``Makefile``, ``.ci/run``, ``tests/unit/Makefile``,
``flow/pnr_seeds.py``, ``flow/synth_units.tcl``, ``flow/ooc.py``,
``flow/ooc_io.v``, the scripts ``mutate.py``, ``run_stage.py``,
``utilization.py``, ``netlist_smoke.py`` and ``check_coverage.py``, and
``tests/flow/test_flow_release.py``). The telemetry RTL and benches were not
in it. Every tool was already installed, so nothing was fetched.

The machine was shared with place and route runs, full-rate simulations and
out-of-context runs of other work, at a load average of 47 to 67 on its 15
cores for the whole run. The figures below are therefore about three to four
times those of an idle machine. The earlier run is the one of commit fc84456
in steps taken one after another.

=====================================  ===========  ===========
Step                                   Earlier, s   This run, s
=====================================  ===========  ===========
lint, pincheck, model-test, flow-test  60           154
and pack together
unit                                   720          1,849
sim                                    600          2,312
synth                                  360          1,642
mutate                                 1,140        18
Wall time                              2,880        2,312
=====================================  ===========  ===========

.. code-block:: text

   ci: sim passed in 2312 s
   ci: unit        FAILED
   ci: wall time 2312 s, logs in build/ci
   ci: failed steps: unit
   ci: 8 passed, 1 failed

The short suite gave ``sim: 32 passed, 0 failed`` and set the wall time. Its
runner builds the selftest, top, full-timer and bridge images one after
another (62, 218, 324 and 64 s in this run) and runs at most three cases at a
time, so on an idle machine it stays near the 7 to 9 minutes of the suite's
own record, which is then the length of CI.

3 Failures and Gaps
-------------------

The unit step failed only because ``tests/unit/tel/Makefile`` was not in the
clone, so the telemetry benches could not run. Every other bench passed,
including the eight buffer faults. The planted faults were all caught
(``mutate: 4 caught, 0 not caught or not applied``), but M001 and M002 are
caught only by the width warning of the buffer lint, because stuck-zero
writes a one-bit zero into the 16-bit parity select. Each of the seven buffer
simulation cases passed with M001 in place. M002 was run against the lint
only.

CI was not timed on an idle machine, and the apt and pip installation paths
of ``.ci/run`` were not exercised, because every tool was present.

3 Run with the Telemetry Units
------------------------------

A fresh clone of commit 6a6f314, with the telemetry units, their unit
benches and the 46-case short suite, was run with ``HOME=$(mktemp -d)
CI=true bash .ci/run`` while a four-seed place and route, a netlist build and
other simulations shared the machine (load average about 22). It took 1,294
s of wall time. Eight steps passed and sim failed:

.. code-block:: text

   ci: unit passed in 974 s
   ci: sim FAILED in 1005 s
   ci: sim | sim: 42 passed, 4 failed
   ci: synth passed in 1268 s
   ci: pack passed in 26 s
   ci: mutate passed in 142 s
   ci: 8 passed, 1 failed

The four failed cases were checker faults against the receive and telemetry
chapters, corrected in commit c47c19c, on which the whole short suite passes
46 of 46 (``runs/sim-short.rst``, section 9). CI was not run again in full on
that commit.

4 Run on Commit a9ab9ed
-----------------------

A fresh clone of commit a9ab9ed, with the corrected checker and an empty
known-failure list, was run the same way while the eighth whole-device run
(four nextpnr processes) and the out-of-context runs shared the machine. Every
step passed:

.. code-block:: text

   ci: mutate passed in 98 s
   ci: unit passed in 638 s
   ci: sim passed in 689 s
   ci: synth passed in 916 s
   ci: pack passed in 21 s
   ci: 9 passed, 0 failed
   ci: wall time 937 s, logs in build/ci

Synthesis set the wall time. The apt and pip install paths of ``.ci/run`` were
not exercised, because every tool was already installed.

5 Run on Commit 7442032
-----------------------

A fresh clone of commit 7442032 (the area revision, with the statistics
block's equivalence proof in the unit step) was run with an empty HOME while
four nextpnr processes and a Verilator netlist build shared the machine.
Every step passed:

.. code-block:: text

   ci: unit        passed    615 s
   ci: sim         passed    695 s
   ci: synth       passed    700 s
   ci: pack        passed     19 s
   ci: mutate      passed     78 s
   ci: wall time 719 s, logs in build/ci
   ci: 9 passed, 0 failed

The short suite set the wall time. As before, the apt and pip install paths
of ``.ci/run`` were not exercised, because every tool was already installed.
The Debian package names given there for sby and yices-smt2 were not tried.

A second fresh clone, of commit 074d777 (the RTL of 3718aa4, with the capture
unit's declaration moved), passed the same way on a quieter machine:

.. code-block:: text

   ci: unit        passed    597 s
   ci: sim         passed    649 s
   ci: synth       passed    644 s
   ci: wall time 667 s, logs in build/ci
   ci: 9 passed, 0 failed

6 Run on Commit dd4715c
-----------------------

A fresh clone of commit dd4715c (the RTL of 25dc1e3, with the Icarus
elaboration in the lint step) was run with an empty HOME while eight
nextpnr processes shared the machine. Every step passed:

.. code-block:: text

   ci: lint        passed     35 s
   ci: pincheck    passed      5 s
   ci: model-test  passed     20 s
   ci: flow-test   passed     22 s
   ci: unit        passed    820 s
   ci: sim         passed    921 s
   ci: synth       passed    864 s
   ci: pack        passed     23 s
   ci: mutate      passed     84 s
   ci: wall time 921 s, logs in build/ci
   ci: 9 passed, 0 failed

The short suite, now 49 cases, set the wall time. As before, the apt and
pip install paths of ``.ci/run`` were not exercised, because every tool was
already installed.

7 Run on Commit 4d29453
-----------------------

A fresh clone of commit 4d29453 (the RTL of 1bf812d, 50 short cases) was run
with an empty HOME on a new machine of the same kind, while six nextpnr
processes shared it. Every step passed:

.. code-block:: text

   ci: lint        passed     18 s
   ci: pincheck    passed      3 s
   ci: model-test  passed      8 s
   ci: flow-test   passed     15 s
   ci: unit        passed    305 s
   ci: sim         passed    446 s
   ci: synth       passed    440 s
   ci: pack        passed     15 s
   ci: mutate      passed     44 s
   ci: wall time 455 s, logs in build/ci
   ci: 9 passed, 0 failed

The short suite set the wall time. The apt and pip install paths of
``.ci/run`` were not exercised: the new machine lacked pytest, which was
installed with pip before the run, and every other tool was present.

8 Run on Commit 3c0d4a8
-----------------------

A fresh clone of commit 3c0d4a8 (the RTL of 3e2fd3d, 51 short cases, the
arbiter proof in the unit set and ten planted faults) was run with an empty
HOME while about a dozen nextpnr processes and two simulation runs shared the
machine. Every step passed:

.. code-block:: text

   ci: lint        passed     28 s
   ci: pincheck    passed      3 s
   ci: model-test  passed     11 s
   ci: flow-test   passed    124 s
   ci: unit        passed    490 s
   ci: sim         passed    664 s
   ci: synth       passed    602 s
   ci: pack        passed     16 s
   ci: mutate      passed    601 s
   ci: wall time 664 s, logs in build/ci
   ci: 9 passed, 0 failed

The planted faults gave 9 caught and M006 listed as equivalent. The short
suite again set the wall time. The apt and pip install paths of
``.ci/run`` were not exercised, because every tool was already present.

9 Run on Commit 06850dc
-----------------------

A fresh clone of commit 06850dc (the RTL of daadc9c, 51 short cases, the
count route flow test and eleven planted faults) was run with an empty HOME,
with no nextpnr process beside it. Every step passed:

.. code-block:: text

   ci: lint        passed     18 s
   ci: pincheck    passed      1 s
   ci: model-test  passed      5 s
   ci: flow-test   passed    216 s
   ci: unit        passed    266 s
   ci: sim         passed    448 s
   ci: synth       passed    362 s
   ci: pack        passed     17 s
   ci: mutate      passed    389 s
   ci: wall time 448 s, logs in build/ci
   ci: 9 passed, 0 failed

The planted faults gave 9 caught, M006 listed as equivalent and M011 listed
as not caught, which the digest bench has caught since. flow-test ran 66 tests and the short
suite 51 cases. The apt and pip install paths of ``.ci/run`` were not
exercised, because every tool was already present.

10 Fresh Clone of 31dcbe8
-------------------------

A fresh clone of commit 31dcbe8 (the RTL of 347bb26, with the reset check
in the synth step and its flow tests) was run with an empty HOME while ten
nextpnr processes and a full-rate run shared the machine. Every step passed:

.. code-block:: text

   ci: lint        passed     30 s
   ci: pincheck    passed      3 s
   ci: model-test  passed     11 s
   ci: flow-test   passed    431 s
   ci: unit        passed    539 s
   ci: sim         passed    711 s
   ci: synth       passed    709 s
   ci: pack        passed     19 s
   ci: mutate      passed    688 s
   ci: wall time 728 s, logs in build/ci
   ci: 9 passed, 0 failed

The planted faults gave 10 caught and M006 listed as equivalent. flow-test
ran 72 tests and the short suite 51 cases. The apt and pip install paths of
``.ci/run`` were not exercised, because every tool was already present.

11 Fresh Clone of fcb9c4a
-------------------------

A fresh clone of commit fcb9c4a (the RTL of 297b8b0 with its documents) was
run with an empty HOME while five nextpnr processes of run 25 shared the
machine. Every step passed:

.. code-block:: text

   ci: lint        passed     22 s
   ci: pincheck    passed      4 s
   ci: model-test  passed     10 s
   ci: flow-test   passed    371 s
   ci: unit        passed    437 s
   ci: sim         passed    578 s
   ci: synth       passed    608 s
   ci: pack        passed     15 s
   ci: mutate      passed    562 s
   ci: wall time 623 s, logs in build/ci
   ci: 9 passed, 0 failed

The planted faults gave 10 caught and M006 listed as equivalent. M001 and
M002 were placed on the most similar lines (ratio 0.95), because their
anchors still named the row registers that 297b8b0 replaced; the anchors
were then moved to the new parity lines. flow-test ran 74 tests and the
short suite 51 cases. The apt and pip install paths of ``.ci/run`` were not
exercised, because every tool was already present.

12 Fresh Clone of 9df8942
-------------------------

A fresh clone of 9df8942, whose markup check also covers ``runs/``, was run
with an empty HOME while three nextpnr processes and the coverage run shared
the machine. Every step passed:

.. code-block:: text

   ci: lint        passed     17 s
   ci: pincheck    passed      3 s
   ci: model-test  passed      7 s
   ci: flow-test   passed    322 s
   ci: unit        passed    402 s
   ci: sim         passed    539 s
   ci: synth       passed    509 s
   ci: pack        passed     13 s
   ci: mutate      passed    486 s
   ci: wall time 539 s, logs in build/ci
   ci: 9 passed, 0 failed

The planted faults gave 10 caught and M006 listed as equivalent, with M001
and M002 now on their exact anchors. flow-test ran 74 tests and the short
suite 51 cases.

13 Fresh Clone of f029ee1
-------------------------

A fresh clone of f029ee1, the RTL of 82f43cf with its records, was run with
an empty HOME while six nextpnr processes shared the machine. Every step
passed:

.. code-block:: text

   ci: lint        passed     23 s
   ci: pincheck    passed      4 s
   ci: model-test  passed      9 s
   ci: flow-test   passed    315 s
   ci: unit        passed    383 s
   ci: sim         passed    531 s
   ci: synth       passed    495 s
   ci: pack        passed     16 s
   ci: mutate      passed    478 s
   ci: wall time 531 s, logs in build/ci
   ci: 9 passed, 0 failed

The planted faults gave 10 caught and M006 listed as equivalent. flow-test
ran 76 tests, two more than before for the parser's equivalence proof and
its planted inverted flag, and the short suite 51 cases.

14 Fresh Clone of 309c78d
-------------------------

A fresh clone of 309c78d, the RTL of ad8ce8f with the crossing check, the
I/O budget check and the new top-level cases, was run with an empty HOME
(``env -i`` with PATH only) beside the release run and two nextpnr
processes. Every step passed:

.. code-block:: text

   ci: lint        passed     42 s
   ci: pincheck    passed      6 s
   ci: model-test  passed     18 s
   ci: flow-test   passed    705 s
   ci: unit        passed    773 s
   ci: sim         passed    979 s
   ci: synth       passed   1006 s
   ci: pack        passed     29 s
   ci: mutate      passed    884 s
   ci: wall time 1035 s, logs in build/ci

The planted faults gave 15 caught, M012 to M016 among them, and M006 listed
as equivalent. flow-test ran 121 tests and the short suite 55 cases. The
release run shared the machine, so the step times are not comparable with
those of section 13.

15 Fresh Clone of 0d27e59
-------------------------

A fresh clone of 0d27e59, the RTL of df2fa91 with the RX FIFO transfers, the
global order script and the run 33 records, was run with an empty HOME
(``env -i`` with PATH only) beside four nextpnr processes of run 33. Every
step passed:

.. code-block:: text

   ci: lint        passed     28 s
   ci: pincheck    passed      4 s
   ci: model-test  passed     15 s
   ci: flow-test   passed    435 s
   ci: unit        passed    481 s
   ci: sim         passed    652 s
   ci: synth       passed    676 s
   ci: pack        passed     28 s
   ci: mutate      passed    565 s
   ci: wall time 704 s, logs in build/ci

The planted faults gave 15 caught and M006 listed as equivalent. flow-test
ran 130 tests and the short suite 55 cases. The clone before it, of
adba80e, failed flow-test on a malformed table of the design review, which
0d27e59 mends.

16 Fresh Clone of 2993cb2
-------------------------

A fresh clone of 2993cb2 (the registered rewrite take, the reset trees, the
meeting cases and the reset tree tests) was run with HOME set to an empty
folder, beside the four nextpnr processes of the release run of b476090 and
two branch simulations. Every step passed:

.. code-block:: text

   ci: lint        passed     33 s
   ci: pincheck    passed      5 s
   ci: model-test  passed     18 s
   ci: flow-test   passed   1161 s
   ci: unit        passed   1136 s
   ci: sim         passed   1310 s
   ci: synth       passed   1088 s
   ci: pack        passed     37 s
   ci: mutate      passed   1030 s
   ci: wall time 1310 s, logs in build/ci

flow-test ran 168 tests. The short suite gave 63 passed and 1 failed, the
listed known failure meet_postcard_period, which the known-failures check
holds as listed. The planted faults gave 15 caught and M006 listed as
equivalent. The wall time of 1,310 s is above the aim of about twenty
minutes with the machine shared; the flow tests alone grew from 435 s to
1,161 s with the reset tree tests, which place and route small designs.

17 Fresh Clone of 9baa5a7
-------------------------

A fresh clone of 9baa5a7, with the late-strip correction and the postcard
period fix, was run with HOME set to an empty folder on an otherwise idle
machine. Every step passed:

.. code-block:: text

   ci: lint        passed     30 s
   ci: pincheck    passed      5 s
   ci: model-test  passed     13 s
   ci: flow-test   passed    865 s
   ci: unit        passed    769 s
   ci: sim         passed   1087 s
   ci: synth       passed    804 s
   ci: pack        passed     38 s
   ci: mutate      passed    777 s
   ci: wall time 1087 s, logs in build/ci

flow-test ran 168 tests and the short suite 65 cases, none failed. The
planted faults gave 15 caught and M006 listed as equivalent.

18 Fresh Clones of 622bfb0 and 0271efd
--------------------------------------

Two fresh clones were run with HOME set to an empty folder, on a machine
that also ran one or two place and route jobs. 622bfb0 has the PPS edge,
the synchronous port hold and bridge reset, the DRR quantum scaling, the
four-word report builder and the flush FIFOs. 0271efd adds the register
path's synchronous core reset and the slot overrun case. Every step passed
on both:

.. code-block:: text

   ci: lint        passed     25 s
   ci: pincheck    passed      4 s
   ci: model-test  passed      9 s
   ci: flow-test   passed    569 s
   ci: unit        passed    825 s
   ci: sim         passed    742 s
   ci: synth       passed    653 s
   ci: pack        passed     43 s
   ci: mutate      passed    539 s
   ci: wall time 825 s, logs in build/ci

These are the figures of 0271efd; 622bfb0 took 943 s of wall time. On
0271efd flow-test ran 185 tests and the short suite gave 71 passed and 1
failed, tel_slot_overrun as listed, and on 622bfb0 70 passed and 1 failed,
meet_digest_drop as then listed. The planted faults gave 15 caught and
M006 listed as equivalent on both. Synthesis of 0271efd gives 67,546 LUT4
equivalents, 57,760 flip-flops and 199 EBR, the reset keep check 410
findings with 68 listed and 342 waived, and packing 81,092 TRELLIS_COMB.

A third fresh clone, of 4f4abf6, whose RTL differs from 0271efd by one
comment and whose other changes are documents, passed every step in 620 s
of wall time on an idle machine, with the same counts (flow-test 185, short
suite 71 passed and tel_slot_overrun failed as listed, 15 planted faults
caught).

19 Fresh Clone of 4ef9d64
-------------------------

A fresh clone of 4ef9d64 was run with HOME set to an empty folder, on a
machine that also ran three place and route jobs. It has the synchronous
report builder, the reset-loss and statistics samples, the scheduler that
passes over empty classes, the staging slot give-up, the one FIFO module
with its HOLD mode and the carry map. Every step passed:

.. code-block:: text

   ci: lint        passed     22 s
   ci: pincheck    passed      3 s
   ci: model-test  passed     11 s
   ci: flow-test   passed    501 s
   ci: unit        passed    974 s
   ci: sim         passed    702 s
   ci: synth       passed    583 s
   ci: pack        passed     34 s
   ci: mutate      passed    491 s
   ci: wall time 974 s, logs in build/ci

flow-test ran 189 tests. The short suite gave 71 passed and 2 failed,
meet_digest_drop and worst_grant_classes, both as listed. The unit benches
passed, the telemetry benches 36 of 36 and the TX bench 11 of 11 as
expected with its two listed failures. The planted faults gave 15 caught
and M006 listed as equivalent. Synthesis gives 69,430 LUT4 equivalents
(with the carry map a CCU2C counts as two), 58,512 flip-flops and 199 EBR,
the reset keep check 354 findings, none listed as a fault and all waived,
and packing 78,002 TRELLIS_COMB.

A second fresh clone, of ba52395, which adds the class queue log of the
testbench and documents, passed every step in 947 s of wall time with a
netlist simulation and three place and route jobs beside it. The short
suite gave 72 passed and 1 failed, meet_digest_drop as listed, with
worst_grant_classes passing, and the other counts were those above.

A third fresh clone, of e969837, which adds the netlist mode's pad-cell
enables and full boot wait and documents, passed every step in 906 s with
the same counts (short suite 72 passed and meet_digest_drop failed as
listed, flow-test 189, 15 planted faults caught).

20 Fresh Clone of 8d40cb0 with Debian's python3
-----------------------------------------------

A fresh clone of fd7b224 was run with an empty HOME and a PATH of
``/usr/local/bin:/usr/bin:/bin`` only, so that Debian's own python3 (3.13)
ran every script. It failed in one second, before its first step:

.. code-block:: text

   error: externally-managed-environment
   ci: pytest could not be installed
   ci: 0 passed, 1 failed

Debian's python3 refuses pip installs into the system (PEP 668), and the
runs before it had found pytest and docutils in the python3 of the login
PATH. Since 8d40cb0 ``.ci/run`` installs ``python3-pytest``,
``python3-docutils`` and ``python3-numpy`` with apt-get when its python3
lacks the module, and tries pip only after that. A fresh clone of 8d40cb0
run the same way installed the first two and passed every step, at low
priority beside five place and route jobs:

.. code-block:: text

   ci: lint        passed     29 s
   ci: pincheck    passed      2 s
   ci: model-test  passed     13 s
   ci: flow-test   passed    730 s
   ci: unit        passed   1030 s
   ci: sim         passed    784 s
   ci: synth       passed    712 s
   ci: pack        passed     29 s
   ci: mutate      passed    592 s
   ci: wall time 1030 s, logs in build/ci

flow-test ran 303 tests, 15 more than on c72fd21 (the check directive of
the case files and the floorplan report's kept blocks). The short suite gave
73 passed and 0 failed. The telemetry benches passed 36 of 36 and the TX
bench 11 of 11 as expected, with its one listed failure. The planted faults
gave 15 caught and M006 listed as equivalent. Synthesis gives 68,942 LUT4
equivalents, 58,512 flip-flops and 199 EBR, the crossing check 6,007
inputs under 101 rows, the reset keep check 355 findings, all waived, and
packing 77,136 TRELLIS_COMB.

A fresh clone of 00fb8f5, with the run 36 documents, was run the same way
with the machine otherwise idle and Debian's packages already installed.
It passed every step in 929 s of wall time, with flow-test 303 passed, the
short suite 73 passed and 0 failed, 15 planted faults caught and the same
synthesis and packing counts.

Since 785efed the missing Python modules are installed in one apt-get run,
as the missing tools are. The install block run alone with a module that
no package provides printed ``ci: installing python3-...``, fell back to
pip, was refused and ended with ``ci: 0 passed, 1 failed``. A fresh clone
of e7b5db7, whose modules were already installed, passed every step in
915 s with the same counts.

21 Fresh Clone of 720a749, MDIO Preamble
----------------------------------------

An MDIO master whose phase starts at 1 (``phase <= 1'b1`` in the start
branch of ``rtl/top/atw_mdio.v``) raises MDC half a period after the start
with MDIO still released, and then drives only 31 preamble ones. The bus
reads high through the pull-up at that first edge, so the MDIO model saw
32 ones and every test passed. This fault is planted as M017. The context
anchor and the invert-constant operator that it needs were added to
``scripts/mutate.py`` in 83ae79e and mended in a1c1c31.

Since 720a749 the model counts a preamble one only where the switch's
output enable is on, and reports a bit of ST, op code, addresses or write
turnaround and data that the switch leaves released. The results before and
after, each with ``mutate.py run --only M017`` or the cases named:

=============================  ===================  ======================
Run                            Model of b9bbf69     Model of 720a749
=============================  ===================  ======================
mdio_phy with M017             pass (survived)      fails, 31 preamble
                                                    bits on every frame
meet_registers with M017       not run              fails, 31 preamble
                                                    bits on every frame
mdio_phy, unchanged RTL        pass                 pass
selftest                       fails 4 new checks   pass
=============================  ===================  ======================

.. code-block:: text

   FAIL testbench: 145182.741 mdio0 frame after fewer than 32 preamble bits
   FAIL mdio: frame at 145182.7 ns has 31 preamble bits

The old model fails the selftest's new frames because it neither flags a
released bit nor counts 32 after two released edges (it counts 34). The
checker selftest adds a capture with 31 preamble bits and fails 89 broken
captures.

A fresh clone of 720a749 was run with an empty HOME and a PATH of
``/usr/local/bin:/usr/bin:/bin``, with the machine otherwise idle. Every
step passed:

.. code-block:: text

   ci: lint        passed     19 s
   ci: pincheck    passed      2 s
   ci: model-test  passed      8 s
   ci: flow-test   passed    673 s
   ci: unit        passed   1026 s
   ci: sim         passed    683 s
   ci: synth       passed    622 s
   ci: pack        passed     31 s
   ci: mutate      passed    502 s
   ci: wall time 1026 s, logs in build/ci

flow-test ran 316 tests, 13 more than on 8d40cb0 (the context anchors and
the invert-constant operator). The short suite gave 73 passed and 0 failed.
The planted faults gave 16 caught, M017 among them, and M006 listed as
equivalent. Synthesis gives 68,942 LUT4 equivalents, as on 8d40cb0, since
the RTL is unchanged.

Fresh clones of c2401f0, which adds the README rows and this section, and
of 3f13833, which rewords section 2.4 of the verification plan and a
selftest comment, were run the same way, each alone on the machine. Both
passed every step, in 1,165 s and 1,031 s of wall time, with the same
counts (flow-test 316, short suite 73 passed and 0 failed, 16 planted
faults caught, M006 equivalent).
