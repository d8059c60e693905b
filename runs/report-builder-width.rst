Report Builder at Four Words per Cycle
======================================

1 Cause
-------

A copy holds one of its capture unit's four staging slots until the report
builder has read its reports. The builder read one word per core cycle for
all eight ports, no faster than the bridge drains, so with a host that never
stalls the ordered buffer never filled and every excess report waited in the
slots instead. When the slots ran out, a copy lost its event and its
postcard at the slot pick, counted in DIGEST_DROP with no gap in the
numbering, where the requirements drop whole reports at the ordered buffer
with a gap. The request register also took a port only in a global turn of
eight cycles, so the wait for the builder had no bound by design, and with
16-word reports read in four cycles its free cycles would fall on the turns
of the same two ports.

2 Fix
-----

Each capture unit keeps its staging words in four 32-word lanes of
distributed RAM (lane = word bits 1:0, row = {slot, word[4:2]}), written a
word at a time and read as a 128-bit row. The stage ORs and masks rows per
lane with the same three-cycle latency. The builder reads a report of L
words in L/4 cycles, carries the request fields three cycles to its write
stage, and writes four words per cycle into the ordered buffer, whose banks
are now selected by address bits 1:0. A closure of admission cuts every
report in flight and holds rq_ready low until the builder is empty. The
request register now visits the ports in turn only in the cycles in which it
is free, so a request waits at most 8 C_max - 1 cycles (Flow Telemetry,
section 13.3). An EBR reads at most 36 bits per cycle, so the lanes could not
stay in the one EBR per unit. They take 64 DPR16X4 per unit instead and free
8 EBR.

The stage out of context fell from 132.3 and 137.7 MHz to 120.3 and 117.7
MHz with the lanes, its worst paths running from the registered
tel_rec_valid and tel_cut through six LUT levels into drop_count and the
slot flags, with about 6.8 ns routed between the two ends of a larger unit.
a030e66 registers the losses before drop_count sums them, and bf18e68 keeps
the zero test of the postcard count in a register, checked against the count
in simulation. The check reported the all-zero state before the first reset
in every top-level case, so 4565fa1 holds the register inverted
(sample_nonzero). A second copy of the registered tel_rec_valid for the write
enables of the record RAMs was tried between a030e66 and bf18e68 and not
kept: synthesis merged the two copies, and the runs gave 122.6 and 112.9 MHz
on seeds 1 and 2, within the spread that placement alone gives. The worst
paths of 4565fa1 run from read_high through the
content end RAM into the stage's lane mask (seed 1), through the walk of one
unit into the tag test (seed 2) and from wptr into the ring full test
(seed 3).

.. code-block:: text

   705397e  seed 1  Max frequency for clock 'core_clk': 132.26 MHz (FAIL at 133.01 MHz)
   89a96b1  seed 1  Max frequency for clock 'core_clk': 120.29 MHz (FAIL at 133.01 MHz)
   89a96b1  seed 2  1.29 ns logic, 7.20 ns routing
   4565fa1  seed 1  Max frequency for clock 'core_clk': 139.90 MHz (PASS at 133.01 MHz)
   4565fa1  seed 1  1.62 ns logic, 5.53 ns routing
   705397e  TRELLIS_COMB:   18621/  83640    DP16KD:      17/    208
   4565fa1  TRELLIS_COMB:   23331/  83640    DP16KD:       9/    208

3 Figures
---------

Every run used ``flow/ooc.py --units atw_tel_stage atw_report`` with
``--out`` and ``--record`` in the build folder, so runs/ooc.rst was not
rewritten. 705397e was run from an export of that commit. Counts are from
the synthesis of flow/ooc.py, TRELLIS_COMB from nextpnr. The figures of the
stage are given below.

=================  ======  =====  ======  ========  ===  ============  =====================
atw_tel_stage      LUT4    CCU2C  FF      DPR16X4   EBR  TRELLIS_COMB  Seeds 1, 2, 3, MHz
=================  ======  =====  ======  ========  ===  ============  =====================
705397e, before    11,211  1,146  9,446   642       17   18,621        132.3, 137.7, 128.4
89a96b1, lanes     12,705  1,149  11,359  1,154     9    23,197        120.3, 117.7, not run
a030e66            12,722  1,149  11,399  1,154     9    23,214        129.2, 135.8, 132.1
bf18e68            12,725  1,149  11,407  1,154     9    23,217        142.1, 140.3, 146.5
4565fa1, after     12,839  1,149  11,407  1,154     9    23,331        139.9, 144.1, 144.6
=================  ======  =====  ======  ========  ===  ============  =====================

A capture unit alone (synth_ecp5 -nowidelut -noflatten) went from 1,258
LUT4, 761 flip-flops, 73 DPR16X4 and one EBR to 1,416 LUT4, 993 flip-flops,
137 DPR16X4 and no EBR. The figures of the report unit are given below, its
RTL unchanged since 89a96b1.

=================  ====  =====  ===  ========  ===  ============  ===============  ===============
atw_report         LUT4  CCU2C  FF   DPR16X4   EBR  TRELLIS_COMB  core_clk, 1, 2   bridge_clk, 1, 2
=================  ====  =====  ===  ========  ===  ============  ===============  ===============
705397e, before    468   118    676  9         16   840           174.3, 171.0     192.0, 189.0
89a96b1, after     466   105    946  9         16   796           175.8, 176.4     189.1, 190.8
=================  ====  =====  ===  ========  ===  ============  ===============  ===============

The telemetry benches passed 29 of 29 cases on 705397e and pass 30 of 30 on
4565fa1, with the report case rate (320 back-to-back requests of eight ports,
7,144 words in 1,786 cycles, 4.00 words per cycle, every report held L/4
cycles). The planted fault of tests/cases/tel/report_faults.txt, a builder
that holds each report one cycle longer, fails that case at 3.39 words per
cycle. In the stage case burst, 3 copies found no slot against 47 on
705397e.

4 Top-Level Cases and Synthesis
-------------------------------

``scripts/sim/run_suite.py --suite short --only
'tel_|meet_digest_drop|meet_postcard_period|smoke' --jobs 3`` passed 19 of 20
(the 18 cases and two self-tests) on 4565fa1. meet_digest_drop fails with
DIGEST_DROP 0 against at least 1. Its 64-byte layer 2 copies at sink ports
carry two 16-word reports each, for which the bound of section 13.3 asks five
slots, but in the run no copy found its four slots busy. The excess reports
were dropped at the ordered buffer (4,092 received, 3,172 gaps in the
numbering), so the case's meetings of DIGEST_DROP had no increment to meet.

``make synth`` (TMPDIR=/tmp) passed on 4565fa1, with its reset and crossing
checks. The whole image is compared below with the synthesis of 9baa5a7,
whose RTL differs from 705397e only in comments. The LUT4 equivalents count a
DPR16X4 as two LUT4, though it packs into six TRELLIS_COMB.

.. code-block:: text

   utilization: 65589 LUT4 equivalents (78.4 % of 83640, plan 51900)
   utilization: 56791 flip-flops
   utilization: 199 EBR (95.7 % of 208, plan 184)

==================  ===================  ===========  ===
Synthesis           LUT4 equivalents     Flip-flops   EBR
==================  ===================  ===========  ===
9baa5a7, before     63,136               54,598       207
4565fa1, after      65,589               56,791       199
==================  ===================  ===========  ===

5 Not Checked
-------------

The whole device was not placed or routed, so the cost of about 4,700 more
TRELLIS_COMB at the image's fill and the core_clk paths of the whole design
are not known. Hold was not examined. The bound of section 13.3 was derived,
not measured, and no top-level case yet drives the flood or the sustained
overload of new flows.
