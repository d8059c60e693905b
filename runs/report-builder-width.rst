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
with a gap. The request register also took a port only in a global turn, so
with reports of 16 words the free cycles fell on the same two ports' turns
and the wait for the builder had no bound.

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
the zero test of the postcard count in a register (sample_nonzero), checked
against the count in simulation. The worst paths of bf18e68 lie within the
slot and walk logic of one unit.

.. code-block:: text

   705397e  seed 1  Max frequency for clock 'core_clk': 132.26 MHz (FAIL at 133.01 MHz)
   89a96b1  seed 1  Max frequency for clock 'core_clk': 120.29 MHz (FAIL at 133.01 MHz)
   89a96b1  seed 2  1.29 ns logic, 7.20 ns routing
   bf18e68  seed 1  2.06 ns logic, 4.98 ns routing
   bf18e68  seed 3  Max frequency for clock 'core_clk': 146.5 MHz, 2.23 ns logic, 4.59 ns routing
   705397e  TRELLIS_COMB:   18621/  83640    DP16KD:      17/    208
   bf18e68  TRELLIS_COMB:   23217/  83640    DP16KD:       9/    208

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
89a96b1, lanes     12,705  1,149  11,359  1,154     9    23,214        120.3, 117.7, not run
a030e66            12,722  1,149  11,399  1,154     9    23,214        129.2, 135.8, 132.1
bf18e68, after     12,725  1,149  11,407  1,154     9    23,217        142.1, 140.3, 146.5
=================  ======  =====  ======  ========  ===  ============  =====================

A capture unit alone (synth_ecp5 -nowidelut -noflatten) went from 1,258
LUT4, 761 flip-flops, 73 DPR16X4 and one EBR to 1,417 LUT4, 993 flip-flops,
137 DPR16X4 and no EBR. The figures of the report unit are given below, its
RTL unchanged since 89a96b1.

=================  ====  =====  ===  ========  ===  ============  ===============  ===============
atw_report         LUT4  CCU2C  FF   DPR16X4   EBR  TRELLIS_COMB  core_clk, 1, 2   bridge_clk, 1, 2
=================  ====  =====  ===  ========  ===  ============  ===============  ===============
705397e, before    468   118    676  9         16   840           174.3, 171.0     192.0, 189.0
89a96b1, after     466   105    946  9         16   796           175.8, 176.4     189.1, 190.8
=================  ====  =====  ===  ========  ===  ============  ===============  ===============

The telemetry benches passed 29 of 29 cases on 705397e and pass 30 of 30 on
bf18e68, with the report case rate (320 back-to-back requests of eight ports,
7,144 words in 1,786 cycles, 4.00 words per cycle, every report held L/4
cycles). The planted fault of tests/cases/tel/report_faults.txt, a builder
that holds each report one cycle longer, fails that case at 3.39 words per
cycle. In the stage case burst, 3 copies found no slot against 47 on
705397e.

4 Not Checked
-------------

The whole device was not placed or routed, so the cost of about 4,600 more
TRELLIS_COMB at about 86 % fill and the core_clk paths of the whole design
are not known. Hold was not examined. The top-level case meet_digest_drop
fails on bf18e68's parent a030e66 (DIGEST_DROP 0, expected at least 1): its
traffic of layer 2 copies with a postcard each now drops at the ordered
buffer (3,172 gaps in 4,092 reports) instead of at the slots. The other 19
cases of the short telemetry set passed on a030e66. The bound of section
13.3 was derived, not measured.
