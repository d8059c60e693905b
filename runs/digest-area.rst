Digest Unit Area Run
====================

1 Cause
-------

The whole image did not route, and atw_digest was one of the units above its
estimate. Removal trials on atw_digest alone (yosys synth_ecp5 -nowidelut
-noflatten) showed where its LUTs went. The Bloom word of stage 8 set the bit
of each insert ahead into the word read from the RAM, through one decoder per
source and partition. Without it the unit lost 710 LUT4. Every indexed bit
write of the form ``word[i*16 + index] = 1`` also built an adder for the bit
offset, which took 72 CCU2C. The latency bin was a 22-step chain with a
compare, 81 LUT4 and 8 CCU2C for each of the three bins.

2 Fix
-----

Four commits change atw_digest.v. The pipeline depth, the stages at which
each write is replayed and the RAM write data are unchanged.

#. An insert ahead into the same word of the active bank now forwards the
   whole word it wrote, which already holds every older bit, in stage 8 from
   the three history stages and in stage 9 from the token directly ahead.
   Two 128-bit history words (h2_word, h3_word) are added for this.
#. The bit of the Bloom word write is set through a decoder.
#. The stage 8 word is one AND-OR over one-hot picks of the three inserts
   ahead and the two banks.
#. The bin searches the leading one in bits 25 to 10 only, because every
   value from 7 x 2^23 up saturates at bin 63.

Each step is given below, with the unit synthesized alone.

========================  ======  =====  =====
atw_digest                LUT4    CCU2C  FF
========================  ======  =====  =====
Before                    4,323   299    2,708
Whole-word forward        3,968   227    2,940
Decoder for the bit       3,942   203    2,940
One-hot word picks        3,698   203    2,940
Leading one from bit 25   3,562   182    2,940
========================  ======  =====  =====

3 Results
---------

``flow/ooc.py --units atw_digest_top --seeds 1 2`` was run on 64d8f1e and on
70d0929, and seeds 3 and 4 on 70d0929 only. The placed cell counts are the
same on every seed of one commit. They are compared below.

============================  =============  =============
Item                          64d8f1e        70d0929
============================  =============  =============
LUT4 after synthesis          4,771          4,069
CCU2C after synthesis         329            212
TRELLIS_COMB                  5,941          4,829
TRELLIS_FF                    3,686          3,918
TRELLIS_RAMW                  35             35
DP16KD                        48             48
pkt_clk Fmax, seeds 1 and 2   108.3, 115.9   115.7, 119.6
core_clk Fmax, seeds 1 and 2  142.6, 158.4   141.7, 139.3
============================  =============  =============

Seeds 3 and 4 of 70d0929 gave 107.0 and 114.2 MHz on pkt_clk and 168.9 and
160.6 MHz on core_clk. The pkt_clk critical path of seed 1 is listed below.

.. code-block:: text

   Info: Max frequency for clock  'pkt_clk': 115.74 MHz (PASS at 83.00 MHz)
   Info:   clk-to-q  0.40  0.40 Source u_digest.s9_ahead_tag_TRELLIS_FF_Q.Q
   Info: 2.02 ns logic, 6.62 ns routing

Equality with 64d8f1e was checked in simulation. A copy of the digest
testbench, kept out of the repository, logged every output of atw_digest_top
in every core_clk cycle, and the result FIFO input and every flow table and
Bloom RAM write of atw_digest in every pkt_clk cycle. Both designs ran the
nine digest cases on the same stimulus files, and again on 36 further files
made by the same case generators with four other random seeds, and all logs
are identical. A trial that dropped the oldest word source made the RAM write
logs of five cases differ while every verdict stayed the same, so the RAM log
is needed to see a lost forward. The new bin function was proved equal to the
old one over all 33-bit inputs with a yosys miter and sat.

The telemetry unit testbenches pass 22 of 22 cases (9 digest, 7 stage, 6
report), and make lint is clean. The telemetry cases of the short top-level
suite (``scripts/sim/run_suite.py --suite short --only tel``) pass 16 of 16,
the 14 tel cases and the checker and model self-tests.

4 Not Checked
-------------

No miter of the whole unit was attempted, so equality rests on the 45 traced
runs and on the argument that the youngest matching insert holds every older
bit of the word. The whole-design synthesis kept in hierarchy (Resources by
Unit) was not repeated, so its digest row still gives the figures before this
change. Hold was not examined.
