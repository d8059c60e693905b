Out-of-Context Unit Timing
==========================

1 Method
--------

Each unit is synthesized alone with ``synth_ecp5 -nowidelut`` from the files
of the design, with the carry map of ``flow/ccu2c_map.v`` and the chain ends
opened by ``flow/carry_ends.py``, and placed and routed by ``nextpnr-ecp5 --out-of-context
--placer static`` (the heap placer for atw_tel_stage, on which the static
placer does not converge) on the LFE5U-85F, speed grade 8, CABGA381, on seeds
1 and 2 side by side. Every clock input is constrained a third above its
rate: core_clk and bridge_clk at 133 MHz, tx_clk and the receive clocks at
167 MHz, pkt_clk at 83 MHz. IDDRX1F, ODDRX1F and DELAYG can only be placed
next to a pin, so they are replaced by fabric stand-ins, and the bridge is
read without its pads. The I/O registers are therefore timed as fabric
flip-flops, and the pad paths are left to the I/O budgets.

The table is written by ``flow/ooc.py`` (``make ooc``). A missing unit file,
a failed run, a clock without a target or an Fmax line, and a clock below its
target are shown as failures.

2 Results
---------

The run took 5 minutes on commit 000b74e, whose RTL is that of c72fd21. The receive clocks of
atw_rx_path share one row, which gives the slowest of the eight. The figures
are given below.

===============  ========================  ==========  ==========  ==========  ===================
Unit             Clock                     Target MHz  Seed 1 MHz  Seed 2 MHz  Result
===============  ========================  ==========  ==========  ==========  ===================
atw_rx_path      core_clk                  133         156.4       150.5       met
atw_rx_path      rgmii_rxc[0..7], slowest  167         204.5       195.2       met
atw_lookup       core_clk                  133         144.8       133.2       met
atw_lookup       pkt_clk                   83          105.4       111.9       met
atw_buffer       core_clk                  133         133.3       142.3       met
atw_buffer       pkt_clk                   83          100.5       98.6        met
atw_egress_path  core_clk                  133         178.0       180.9       met
atw_egress_path  tx_clk                    167         182.5       187.0       met
atw_bridge_top   bridge_clk                133         181.0       177.8       met
atw_bridge_top   core_clk                  133         207.4       194.7       met
atw_regs         core_clk                  133         174.0       167.5       met
atw_digest_top   core_clk                  133         218.6       211.6       met
atw_digest_top   pkt_clk                   83          124.2       122.6       met
atw_tel_stage    core_clk                  133         126.3       135.9       seed 1 below target
atw_report       bridge_clk                133         169.0       195.0       met
atw_report       core_clk                  133         165.7       161.1       met
===============  ========================  ==========  ==========  ==========  ===================

One unit clock misses on seed 1 and meets on seed 2: atw_tel_stage
core_clk, whose RTL did not change since 4ef9d64, gives the same 126.3 MHz
from capture unit 7's ring write pointer across 60 columns into the
ring-full test. atw_buffer core_clk, which missed on seed 1 of 4ef9d64 at
127.1 MHz through port 0's class queue write address, now meets on both
seeds (133.3 and 142.3 MHz) with the quantum scale and the length flags of
the second area cut (``runs/area-cut-2.rst``). The same table on 4ef9d64
gave atw_buffer core_clk 127.1 and 137.0 MHz, atw_rx_path core_clk 144.5 and
138.2 MHz and atw_regs core_clk 179.0 and 176.4 MHz.

3 Misses of 297b8b0 and Their Fixes
-----------------------------------

On 297b8b0 two clocks missed on seed 1 and met on seed 2: atw_lookup core_clk
at 127.7 MHz and atw_tel_stage core_clk at 130.6 MHz. Both meet on both seeds
of the table above.

The lookup path ran from the parser's input word register through the shim
field tests of a tagged frame's second word (type, version, count against the
limit, fit against the frame length) and the record decision into the clock
enable of latency_r, eight LUT levels, 1.84 ns logic and 6.00 ns routing. A
first fix on a branch summed the record of every second word and dropped it
at the frame end; it moved the worst path to the first word's tests (twelve
LUT levels, 120.6 MHz on seed 1) and was not kept. b30fc6b formed every test
on the masked input word and registered the results beside it, which gave
156.2, 151.4 and 152.8 MHz on seeds 1 to 3. On the whole device, though, that
input stage took twelve LUT levels from the receive arbiter's length register
through the byte mask (``runs/pnr-full-30.rst``). 82f43cf makes the tests on
the unmasked bytes with a presence term per byte and tests the fit after the
register, which gives the figures of the table. Every version is proven
cycle-identical to the parser of e854afc by ``tests/flow/test_parser_equiv.py``.
The worst lookup paths are now the pending queue read into ev_fdb_miss (seed
1, 6.83 ns) and the request FIFO's reset synchronizer into the write enable
of its distributed RAM (seed 2, 6.96 ns).

The stage path of seed 1 ran from pos through the ring read and the select
on q into vlan_tagged, and the worst core_clk path of the committed seed of
run 25 ran from proc_slot through the slot-field selects and the hop
decrement into path_left. b062ecf registers the walked slot's metadata fields
every cycle, reads the ring through its own copy of pos and tests the tag on
dword 3 of the ring word (136.9, 140.2 and 142.3 MHz on seeds 1 to 3 when run
alone). In the table of c95a056 seed 2 gave 131.9 MHz through the jump adders
into ring_pos, and 533ab25 registers the ring words of the jump targets
before their jump (141.5, 140.0 and 142.3 MHz alone). The worst stage paths
of the table run from wptr into the ring full test (seed 1, 7.25 ns) and
inside the walk registers (seed 2, 6.57 ns).

A unit run alone can differ from the table on the same seed and RTL (the
stage unit's seed 2 gave 140.2 MHz alone on b062ecf and 131.9 MHz in the
table of c95a056). yosys numbers its internal names over every file it
reads, which is taken to be the cause; this was not traced further. The
table is the figure of record. Hold was not examined.

4 Stage Unit History
--------------------

On faa5058 every unit met its clocks on both seeds, and the stage unit, the
one miss on daadc9c, met core_clk. It was also run alone on seeds 1 to 3
with ``flow/ooc.py --units atw_tel_stage --seeds 1 2 3``. Its figures before
and after the change, and on the two commits in between, are given below.

=====  ==========  ==========  ==========  ==========
Seed   2b497ad     a44754a     a869954     faa5058
=====  ==========  ==========  ==========  ==========
1      115.8 MHz   138.7 MHz   127.6 MHz   141.7 MHz
2      119.4 MHz   137.7 MHz   134.3 MHz   138.4 MHz
3      116.4 MHz   135.1 MHz   142.1 MHz   137.2 MHz
=====  ==========  ==========  ==========  ==========

On 2b497ad the worst paths ran inside the capture units, with about three
quarters of each in routing::

   seed 1  ERROR: Max frequency for clock 'core_clk': 115.75 MHz (FAIL at 133.01 MHz)
           Info: 1.65 ns logic, 6.98 ns routing
   seed 3  ERROR: Max frequency for clock 'core_clk': 116.36 MHz (FAIL at 133.01 MHz)
           Info: 1.65 ns logic, 6.94 ns routing

On seed 1 the path ran from a slot flag through the free test of the slot,
the same-cycle slot select and the descriptor's take into the enable of the
same flag, seven LUT levels. On seed 3 it ran from the slot state through
the pick of the next walk into next_len, and on seed 2 from q through the
adder and compare chains of the walk tests into a test register. The
same-cycle select of 66c7a20 put the slot state in front of every slot flag
and of the metadata request, which crosses to atw_tel_meta.

a44754a picks the slot at the descriptor from the next busy mask and takes
it in the next cycle, which frees the same slots and moves the metadata
request and the start of an idle walk by one cycle (telemetry chapter,
sections 13.1 and 13.3). With that path gone the next ones were taken in
turn, each from a run of the three seeds: the record queue of four shifting
128-bit places, whose enables reached from the slot state and the walk
across the unit (now a record store by slot in distributed RAM written on
every record), the pick of the next walk (an AND-OR over the one-hot oldest
slot and a claimed flag per slot), the compare chains of the walk tests
(tests from left, the dwords left before the frame end, and the jump
targets' tests registered before the jump), the metadata bus from
atw_tel_meta (registered where it is used), the end of a walk into pdone (a
cycle later through walk_done) and the walk decode in front of pos, q and
the tests (the next dword source registered one-hot a step ahead). The runs
in between gave, on seeds 1 to 3, 105.2, 120.8 and 125.1 MHz with the slot
take alone, 125.1, 126.0 and 121.1 with the record store and the pick,
129.1, 133.0 and 132.4 with the claimed flags and the tests from left,
126.5, 130.3 and 131.4 with those tests written without a compare chain, and
132.0, 127.0 and 123.6 with the metadata registered at its users and
walk_done. The registered source gave the figures of a44754a.

a44754a lost one copy in tel_rate_8k (DIGEST_DROP 1), and a869954 retries
the take for up to seven cycles after the descriptor while every slot is
busy. Its seed 1 fell to 127.6 MHz through the pick of the next walk into
next_len, with a 2.63 ns net from the slot state to the slot fields.
faa5058 registers the pick one-hot and selects the slot's length and base
at the walk start, and forms the ring full test for every value of the keep
pointer before the select.

The worst paths of faa5058 are 7.05 to 7.29 ns::

   seed 1  Info: Max frequency for clock 'core_clk': 141.70 MHz (PASS at 133.01 MHz)
           Info: 1.65 ns logic, 5.40 ns routing
   seed 3  Info: Max frequency for clock 'core_clk': 137.23 MHz (PASS at 133.01 MHz)
           Info: 1.94 ns logic, 5.34 ns routing

On seed 1 the path runs from pos through the ring read and the tag test into
vlan_tagged, on seed 2 from key_base_late through the adder and compare
chains of tests_tagged, and on seed 3 from the walk registers through the
jump adders into pos. The stage unit packs into 17,650 TRELLIS_COMB (15,790
on 2b497ad) and 8,934 flip-flops (12,534), because the record store takes
256 DPR16X4 in place of 4,096 flip-flops.

The atw_egress_path, atw_bridge_top and atw_digest_top figures differ from
those of daadc9c and moved again between runs on 704ce03 and faa5058, which
differ only in rtl/tel. yosys numbers its internal names over every file it
reads, and the differences are taken to come from those names; this was not
traced further. Hold was not examined. No seed of faa5058 was routed on the
whole device.

5 Postcard Sampler
------------------

The postcard sampler of each capture unit was changed from a count down
from the period to a count up modulo the period in force at each record,
with a 16-cycle shift-and-subtract after a lowered period (Flow Telemetry
chapter, section 13.3). atw_tel_stage was run alone with ``flow/ooc.py
--units atw_tel_stage`` on seeds 1 and 2. The run on d03bfce, before the
change, gave exactly the figures of the table above.

The first version loaded the divisor and its step count with the record,
which put 35 more loads on each port's registered tel_rec_valid. Both seeds
then missed, with the worst paths starting at obs_rec_valid and running
through the record_busy and iface_stop logic, 1.48 ns logic and 6.43 ns
routing on seed 1. 65d21cc lets the divisor follow POSTCARD_PERIOD while no
reduction runs, so only the count and the reducing flag load with the
record. The figures are given below.

=========  ==========  ==========  ======  ======  ======  ====================
Commit     Seed 1      Seed 2      LUT4    CCU2C   FF      Result
=========  ==========  ==========  ======  ======  ======  ====================
d03bfce    137.8 MHz   152.2 MHz   10,859  1,002   9,158   met
604b22e    126.6 MHz   119.9 MHz   11,214  1,146   9,446   both seeds missed
65d21cc    132.3 MHz   137.7 MHz   11,211  1,146   9,446   seed 1 missed
=========  ==========  ==========  ======  ======  ======  ====================

On 65d21cc the worst paths do not pass through the sampler::

   seed 1  ERROR: Max frequency for clock 'core_clk': 132.26 MHz (FAIL at 133.01 MHz)
           Info: 0.75 ns logic, 6.81 ns routing
   seed 2  Info: Max frequency for clock 'core_clk': 137.74 MHz (PASS at 133.01 MHz)
           Info: 0.75 ns logic, 6.51 ns routing

Both run from iface_slot of one capture unit through write_word into the
clock enable of wptr, three LUT levels whose nets cross the die (a 3.53 ns
net on seed 1). The sampler adds 44 LUT4, 18 CCU2C and 36 flip-flops to
each unit, and the stage packs into 18,621 TRELLIS_COMB against 17,917 on
d03bfce, which moved the placement. Seed 1 remains 0.7 MHz short of 133 MHz
and is an open miss. Seeds 3 and 4 and the whole device were not run.

6 Buffer Miss on 0271efd
------------------------

atw_buffer misses core_clk on seed 1 by 2.9 MHz (130.1 MHz, 7.68 ns). The
worst path is the admission loop: from the read pointer of the lookup
result FIFO (u_results.rd_ptr) through lk_valid, the pending queue's head
and adm_start back into the same pointer's enable, 1.48 ns of logic and
6.21 ns of routing. Seed 2 gives 136.7 MHz. The DRR change that came
before it reached 138.5 and 138.7 MHz on these seeds on its own branch,
and on 705397e seeds 3, 5 and 6 already gave 132.7, 129.1 and 132.4 MHz
(``runs/ooc-drr-scale.rst``), so this loop is marginal against the aim on
some placements. It was not changed.
atw_tel_stage, whose seed 1 missed on the postcard branch (section 5), gives
150.2 and 144.0 MHz since the four-word report builder.
