Capture Staging RAM in EBR and Walk Timing, Commits f606e7f to 8fec726
=======================================================================

1 Cause and Fix
---------------

At commit e4f01b1 the packed image held 79,197 TRELLIS_COMB of 83,640 and
1,825 DPR16X4, and no seed routed. Each DPR16X4 also takes the two LUT sites
of its RAMW slice, so about 99 % of the sites were in use. The eight capture
units were the largest single overrun. Each held 105 DPR16X4, of which 64
were the four-lane staging RAM, and its lane selects were among its largest
logic.

The staging RAM of each capture unit was moved into one DP16KD, read without
the output register so that the read latency at the builder's port is
unchanged. The record no longer stalls the walker. It waits in a queue of
four 128-bit places and its four words are written in cycles in which the
walker writes nothing. A slot is not freed while its record waits, which
bounds the queue at four. The postcard end, the first key dword and the ring
key limit are now derived from the key type and hop count instead of being
held per slot, and the postcard sampler counts down to one and needs no
subtractor.

A first version (f606e7f) also derived the digest report end after the slot
select, decoded the waiting records from the queue places, and gave the
dword steps of the walker one shared adder. Out of context it reached only
90.3 and 94.7 MHz on seeds 1 and 2 with the heap placer, with the critical
path through the queue decode, the offer select and the adder. Commit 7687471
keeps the digest report end per slot, makes the mask of waiting records a
register and restores the separate adders of the walker. It costs 71 LUT4,
6 CCU2C and 28 flip-flops per unit over f606e7f.

2 Figures
---------

atw_tel_stage was synthesized alone with yosys 0.69 (read_verilog -DSYNTHESIS
of atw_tel_meta, atw_tel_capture and atw_tel_stage, then synth_ecp5 -top
atw_tel_stage -nowidelut, flattened and with -noflatten), on commit 64d8f1e
before and on the two commits of the change. The stat lines of one capture
unit of 7687471 are the following.

.. code-block:: text

          54   CCU2C
           1   DP16KD
         986   LUT4
          41   TRELLIS_DPR16X4
         979   TRELLIS_FF

The counts are listed below. A LUT site figure counts a CCU2C as two sites and
a DPR16X4 as six. The capture units differ by a few LUT4 with the port
number, and the larger count is given.

==================================  ======  =====  =====  =======  ===  =========
Unit                                LUT4    CCU2C  FF     DPR16X4  EBR  LUT sites
==================================  ======  =====  =====  =======  ===  =========
atw_tel_capture, 64d8f1e            1,199   73     536    105      0    1,975
atw_tel_capture, f606e7f            915     48     951    41       1    1,257
atw_tel_capture, 7687471            986     54     979    41       1    1,340
atw_tel_stage flattened, 64d8f1e    10,668  471    5,370  898      9    16,998
atw_tel_stage flattened, f606e7f    8,548   407    8,690  386      17   11,678
atw_tel_stage flattened, 7687471    8,925   434    8,914  386      17   12,109
==================================  ======  =====  =====  =======  ===  =========

The whole image of f606e7f was synthesized with flow/synth.tcl and packed
with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pack-only``, and
scripts/check_pack.py passed on the log. The pack figures against those of
e4f01b1, whose RTL is the same as that of 64d8f1e, are listed below. The
whole image of 7687471 was not synthesized.

================================  ===========  ===========
Item                              e4f01b1      f606e7f
================================  ===========  ===========
TRELLIS_COMB after packing        79,197       73,847
TRELLIS_RAMW after packing        1,825        1,313
DP16KD after packing              199          207 of 208
Flip-flops after synthesis        49,870       52,258
================================  ===========  ===========

With the RAMW slices the site use falls from about 99 % to 91.4 % (73,847 +
2 x 1,313 of 83,640). The flattened stage-alone figures put 7687471 about
430 LUT sites above f606e7f for the eight units.

atw_tel_stage was placed and routed out of context with the synthesis script
of flow/ooc.py and ``nextpnr-ecp5 --out-of-context`` against 133 MHz on
core_clk. The static placer that flow/ooc.py uses did not converge on
f606e7f. The RAM overlap of both seeds stayed at 35.3 % from the first few
hundred iterations on, as in these lines of seed 1, and both runs were
stopped after 32 minutes.

.. code-block:: text

   Info: overlap: COMB=99.3%, FF=99.1%, RAM=85.3%, MUL=0.0%
   Info: overlap: COMB=14.7%, FF=4.4%, RAM=35.3%, MUL=0.0%
   Info: overlap: COMB=0.4%, FF=0.2%, RAM=35.3%, MUL=0.0%

The heap placer finished in about six minutes a seed. Its results are listed
below.

==========  ==========  ==========
Commit      Seed 1      Seed 2
==========  ==========  ==========
f606e7f     90.3 MHz    94.7 MHz
7687471     105.5 MHz   104.1 MHz
==========  ==========  ==========

The critical path of both seeds of 7687471 runs in the walk of one capture
unit, from the slot state to the ring read register.

.. code-block:: text

   Info: 2.70 ns logic, 6.78 ns routing
   Info: 2.75 ns logic, 6.85 ns routing

3 Tests
-------

``make lint`` passed. ``make -C tests/unit/tel all`` passed 22 of 22 on every
commit of the change. The stage cases give the same counts on all of them,
and against 64d8f1e they differ only in the timing-dependent figures of two
cases (burst, which is over rate, 37 copies without a slot against 34, and
refuse, 31 refused events against 25). The telemetry cases of the short suite
(``run_suite.py --suite short --only tel``) passed 16 of 16 on 22e1d3d,
f606e7f and 7687471. tel_rate_8k of the full-rate suite passed on all three
with DIGEST_DROP 0, REPORT_DROP 0 and 301.8 MB/s of export over the best
millisecond. The whole short suite (``run_suite.py --suite short --jobs 4``)
passed 46 of 46 on f606e7f and on 7687471.

4 Not Checked
-------------

The image was not placed or routed, so routability and timing of the whole
design are unknown, and the out-of-context target of 133 MHz is not met.
Hold was not examined. The record queue adds 512 flip-flops to each capture
unit. The bound of the queue and the no-bypass rule of the EBR rest on the
argument of the telemetry chapter, section 13.3, and on the simulation
assertion of a queue overflow, which did not fire in any of the runs above.

5 Walk Timing, Commit 8fec726
-----------------------------

On 7687471 the out-of-context critical path of seeds 1, 2 and 3 ran in the
walk of one capture unit. It started at a slot state flip-flop, went through
the age select of the next walk (oldest and index_of), the 4:1 select of the
slot length, the start select of the load length and the carry chain of the
length compare, and ended at the byte mask register of the walk. The start
of a walk was decided and loaded in the same cycle.

The fixes, in the order they were made, are listed below with their cost,
taken on atw_tel_capture synthesized alone (port 0, 967 LUT4 and 979 FF on
7687471).

#. The slot of the next walk, its length and its ring base are registered a
   cycle ahead, leaving out the slot being walked, and the walk loads them
   whenever it is idle. A copy whose descriptor finds no other slot waiting
   is taken from the descriptor, so an idle walker still starts in the cycle
   after the descriptor. The start is checked against the slot state, so a
   slot given up in that cycle delays the next walk by one cycle. This costs
   44 LUT4 and 17 FF, of which 22 LUT4 are the descriptor bypass. A first
   version that also kept the first byte mask of each slot cost 62 LUT4 and
   was dropped.
#. After the first version of fix 1 the critical path of both seeds ran from the slot
   state through free_now and the abort test to the enables of the walk
   registers (94.2 and 99.6 MHz). The abort now only clears proc_busy, and
   the step of that cycle still goes through. This costs 2 LUT4.
#. The request offer then led on seed 1, through the offer select and the
   rounding of the digest report end to rq_offer_words (108.8 MHz). The
   length in 8-word blocks is now formed per slot from the metadata, which
   saves 9 LUT4 and adds 12 FF.
#. On seed 2 of fixes 1 and 2 (94.7 MHz) and on seeds 2 and 3 of fixes 1
   to 3 (90.4 and 102.1 MHz), the select of the lowest free slot, which also
   drives the metadata unit, was placed next to that unit, and the path from
   the busy mask went there and back (nets of 3.2 and 2.1 ns on seed 2).
   free_any and free_slot are now registers loaded from the next busy mask,
   which costs 9 LUT4 and 3 FF.

The stage was synthesized with the script of flow/ooc.py and placed and
routed with the command below, on seeds 1 and 2 side by side and then seed
3, with clocks.py holding ``ctx.addClock("core_clk", 133)``. The same
command ran on 7687471 (RTL of 5ffb042) and on 8fec726.

.. code-block:: text

   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json atw_tel_stage.json
       --out-of-context --placer heap --seed N --pre-pack clocks.py
       --report report.json --log nextpnr.log

The results are listed below. The intermediate rows are the RTL after the
fix named, before the fixes that follow it.

====================================  =========  =========  =========
RTL                                   Seed 1     Seed 2     Seed 3
====================================  =========  =========  =========
7687471                               105.5 MHz  104.1 MHz  100.3 MHz
Fix 1, with per-slot byte masks       94.2 MHz   99.6 MHz   not run
Fixes 1 and 2, without the bypass     108.8 MHz  94.7 MHz   not run
Fixes 1, 2 and 3                      96.2 MHz   90.4 MHz   102.1 MHz
8fec726, fixes 1 to 4                 109.3 MHz  109.0 MHz  104.1 MHz
====================================  =========  =========  =========

The worst paths of 8fec726 are the following. Seeds 1 and 3 run from the
walk state through the next-dword decision and the length compare to the
byte mask register, and seed 2 from the slot state through the request
offer select to the registered content end (lines 701 and 709 of
atw_tel_capture.v). The summary lines of seeds 1, 2 and 3 are these.

.. code-block:: text

   Info: 2.70 ns logic, 6.45 ns routing
   Info: 2.02 ns logic, 7.16 ns routing
   Info: 2.70 ns logic, 6.90 ns routing

On the row of fixes 1, 2 and 3 the worst path of seed 1 was in the event
arbiter of atw_tel_stage, from turn through the 8:1 select of ev_slot to the
address of event_meta and take_meta, with two nets of 3.0 and 3.2 ns. That
logic was not changed, and its slack on 8fec726 was not read.

With -noflatten the largest capture unit grows from 986 to 1,042 LUT4 and
from 979 to 1,011 FF, with 54 CCU2C and 41 DPR16X4 as before, which is 1,340
to 1,396 LUT sites (4.2 %). The flattened stage grows from 8,925 to 9,195
LUT4 and from 8,914 to 9,170 FF, or 12,109 to 12,379 LUT sites.

6 Tests of the Walk Timing
--------------------------

``make lint`` passed on every changed row of the table above, and ``make -C
tests/unit/tel all`` passed 22 of 22 on each. Fix 1 with per-slot byte masks
and fixes 1 to 3 gave every count of 7687471. Without the descriptor bypass
period0 lost 29 copies for want of a slot and burst 36, because an idle
walker started a cycle later. With the registered free slot three stage
cases give other counts, listed below. A simulation check that free_any and
free_slot equal the select of the busy mask in every cycle ran in all seven
stage cases on the same logic and never fired, and with the free slot as a
select the counts are those of 7687471 again. The cause of the new counts
was not found, and the two versions were not compared trace against trace.

==========  ==========================  =======  =======
Case        Count                       7687471  8fec726
==========  ==========================  =======  =======
period0     Copies without a slot       25       27
burst       Copies without a slot       37       33
refuse      Refused events              31       34
==========  ==========================  =======  =======

The telemetry cases of the short suite (``run_suite.py --suite short --only
tel --build build/tb --jobs 1``, one job because place and route ran beside
it) passed 16 of 16 on 8fec726 in 837 s. tel_rate_8k of the full-rate suite
(``--suite full-rate --only tel_rate_8k --jobs 1 --wall 6000``) passed with
DIGEST_DROP 0 on the RTL of fixes 1 to 3 (301.8 MB/s of export over the best
millisecond, 1,022 s) and on 8fec726 (the same 301.8 MB/s and 49,208
events for 49,208 copies, 1,065 s).

.. code-block:: text

   PASS   tel_rate_8k
            export over the best 1 ms 301.8 MB/s, FLAGA high 0.0 us at most
            model: 49208 events, 10804 digest reports, 12 suppressed, 13656 postcards

7 Not Checked
-------------

The target of 133 MHz is still missed by about 2 ns on every seed. The walk
decision to the byte mask and the request offer select are the next paths
to split. Hold was not examined, and the whole image was not synthesized or
placed with this RTL. Only the worst path of each run was read, because
nextpnr reports one path per clock.

8 Stage Timing and Staging Read, Commits 36f9e0e to 8d4572c
-----------------------------------------------------------

The worst paths of atw_tel_stage out of context were listed for seeds 1 and
2 of 2af4ec4 from the SDF that nextpnr wrote, not only the one path that its
log gives. The ten worst endpoints of the two seeds fell into five groups:
the request offer of a capture unit (slot state through the offer select to
the registered offer, 8.83 ns on seed 1), the walk (next-dword decision and
length compare to the byte mask, 9.01 ns on seed 2), the ring pointer
through wptr - pos to the walk enables (8.59 ns), the turn select in front of
event_meta in the stage (8.59 ns) and the turn select of the copy queue in
the metadata unit (8.30 ns). In addition, the OR of the eight staging reads
was fed straight from the EBR, whose clock-to-data delay without the output
register is about 4.1 ns, and ran to an output port, so it was not timed out
of context.

The fixes are listed below with their cost in the largest capture unit
(yosys -noflatten of the stage).

#. The staging read is registered, with a flip-flop after the EBR latch in
   each unit and the OR registered in the stage. The read latency grows from
   one to three cycles, and the report builder presents rd_word two cycles
   earlier, so a report still holds it for L cycles. 32 FF a unit, 20 LUT4
   and 33 FF in the stage.
#. The byte mask and end test of the walk are formed from q beside the ring
   read. 8 LUT4, 5 FF fewer.
#. The slot that may request is registered a cycle before the offer. The
   request then waits at most ten cycles for its turn instead of nine, and
   the hold of a released copy grows by one cycle. 7 LUT4, 4 FF.
#. The stage reads event_meta a cycle after the take. An event leaves one
   cycle later and a refusal reaches its port after three cycles. 41 FF in
   the stage.
#. The metadata unit registers the read index of the next port a turn ahead.
   7 LUT4 fewer, 2 FF.
#. The walker keeps its own copy of wptr, and the ring test is bit 4 of
   wptr - pos - 1. 31 LUT4, 3 CCU2C, 5 FF.

The largest capture unit grows from 1,042 to 1,069 LUT4, from 54 to 57
CCU2C and from 1,011 to 1,047 FF, which is 1,396 to 1,429 LUT sites
(+2.4 %). No EBR is added. The flattened stage grows from 9,191 to 9,431
LUT4, 434 to 458 CCU2C and 9,170 to 9,534 FF.

``python3 flow/ooc.py --units atw_tel_stage --seeds 1 2`` was run on
2af4ec4, on 73f2a0c (fixes 1 to 4) and on 8d4572c, with ``--record`` in the
build folder. Its static placer did not converge on any of them. The RAM
overlap stayed at 35.3 % while the logic overlap fell below 5 %, as in these
lines of seed 1 on 8d4572c, and the runs were stopped after about three
minutes.

.. code-block:: text

   Info: overlap: COMB=4.5%, FF=2.6%, RAM=35.3%, MUL=0.0%
   ooc: 0 met, 1 failed or missed

The netlist of flow/ooc.py was then placed and routed with the heap placer
by the command of section 5 with ``--sdf`` added. The results are listed
below.

======================  =========  =========  ============  ====================
Commit                  Seed 1     Seed 2     TRELLIS_COMB  Worst path
======================  =========  =========  ============  ====================
2af4ec4                 113.2 MHz  111.0 MHz  12,873        Offer (1), walk (2)
73f2a0c, fixes 1 to 4   122.4 MHz  115.4 MHz  13,025        Walk enables
8d4572c, fixes 1 to 6   130.5 MHz  114.6 MHz  13,193        Walk enables
======================  =========  =========  ============  ====================

TRELLIS_COMB is the count after packing in the nextpnr log (of 83,640).

The summary lines of the worst paths on 8d4572c are these.

.. code-block:: text

   Info: 1.98 ns logic, 5.69 ns routing
   Info: 1.98 ns logic, 6.75 ns routing

On seed 2 of 8d4572c the worst path runs from pos through the ring test and
advance to the enable of the vlan_tagged register, with two nets of 1.79 and
1.42 ns that go out to a logic cell 19 columns away and back. Fix 6 moved
seed 1 from 122.4 to 130.5 MHz and left seed 2 where it was. Seed 3 was run
on 8d4572c alone and reached 117.9 MHz, with the same kind of path (8.48 ns,
6.39 ns of it in routing).

The ring bound of the telemetry chapter, section 13.3, was rewritten for
review finding DR-29. The key spans are five words for IPv4 with IHL 15 and
four for IPv6 behind a tag and a shim, and the bound now rests on a
descriptor spacing of 51 core cycles, derived from the grant schedule of the
MAC and the lead budget for grants that are not held. A simulation assertion
in the capture unit reports a descriptor that arrives while a walk of its
port is open. The stage bench now counts the ERROR lines of the RTL, and its
new case walkover must fire the assertion exactly once.

9 Tests of the Stage Timing
---------------------------

``make lint`` passed on 8d4572c. The telemetry unit benches were run with
``python3 run.py digest``, ``stage`` and ``report`` in tests/unit/tel, each
with ``--jobs 2`` so as to stay within two jobs, which runs the cases of
``make -C tests/unit/tel all`` and the new one. They passed 23 of 23 (9
digest, 8 stage, 6 report). walkover printed the line below once, and on a
scratch copy with the assertion disabled it failed with ``0 descriptors
before the previous walk ended, 1 expected``. burst fired the assertion 54
times and noslot 4 times, both over the egress rate, and no other case fired
it. The stage counts that depend on timing moved as listed below, mostly
because the bench builder now waits three cycles for each word, as the real
builder always did, and because events and offers leave a cycle later.

.. code-block:: text

   ERROR atw_tel_capture 2: descriptor before the previous walk ended

==========  ==========================  =======  =======
Case        Count                       2af4ec4  8d4572c
==========  ==========================  =======  =======
period0     Copies without a slot       27       48
burst       Copies without a slot       33       43
refuse      Refused events              34       41
==========  ==========================  =======  =======

The telemetry cases of the short suite (``run_suite.py --suite short --only
tel --build build/tb --jobs 2``) passed on 8d4572c, ``sim: 17 passed, 0
failed`` in 499 s, which is the fifteen tel cases and the two self-tests.
The suite does not count the ERROR lines of the RTL, so the simulator logs
were searched, and none of them holds an ERROR line of a telemetry unit.
tel_rate_8k of the full-rate suite (``run_suite.py --suite full-rate --only
tel_rate_8k --build build/tbfull --jobs 1 --wall 6000``) passed on 8d4572c in
990 s, with DIGEST_DROP 0, 49,208 events for 49,208 copies, 301.8 MB/s of
export over the best millisecond and no ERROR line of the RTL in its log.

.. code-block:: text

   PASS   tel_rate_8k
            export over the best 1 ms 301.8 MB/s, FLAGA high 0.0 us at most
            model: 49208 events, 10804 digest reports, 12 suppressed, 13656 postcards

10 Not Checked
--------------

The target of 133 MHz is not met on any seed. Seed 1 misses it by 0.14 ns
and seeds 2 and 3 by 1.2 and 1.0 ns, all in the enables of the walk, where
most of the delay is routing. The static placer of flow/ooc.py does not
converge on this unit, so its table was not used, and the heap figures come
from the same netlist placed outside the script. Hold was not examined. The
whole image was not synthesized, packed or placed with this RTL, so the path
from the registered rd_data of the stage to the builder, and the EBR count of
the image, were not checked there. No EBR was added to the stage. The cost of
each fix was taken by synthesis alone, and out of context only three points
of the series were run, so the gain of each fix is not separated. The
descriptor spacing of 51 cycles covers grants that are not held. A held
grant, and a walk that waits for its words after the jump, rest on the
assertion, which fired in none of the top-level runs above. The top-level
suites still do not count the ERROR lines of the RTL. ``make -C tests/unit/tel
all`` was not run as such, because it runs six jobs, and its cases were run
bench by bench with two.
