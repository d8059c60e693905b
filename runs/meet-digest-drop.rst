DIGEST_DROP Meeting Without Increments
======================================

1 Cause
-------

The short case meet_digest_drop reads and clears DIGEST_DROP in one loop
until a read and a clear have each been served in a cycle that carries a
DIGEST_DROP pulse. Its bursts of 64-byte IPv6 copies once lost events for
want of a staging slot. Since the slot give-up (Flow Telemetry, section
13.3) those copies give up an older slot instead, and the run on 258de21
shows no loss at all:

.. code-block:: text

   MEET 2440427.069 0124 600 0 0
   DDROP 0 0
   FAIL counter DIGEST_DROP is 0, expected 1 to 100000
   FAIL DIGEST_DROP: no read met an increment in its visit cycle in 600 tries ending at 2440427.1 ns
   FAIL DIGEST_DROP total: no copy was lost, the case needs losses

2 Visit Schedule
----------------

The 1,200 accesses of the loop follow each other at 1,890.08 ns intervals,
which is 189 core cycles at the reference offset of the case (-41 ppm).
Every access is served at the first visit after its request, and the next
request reaches the statistics block before the following visit, so the
loop takes every visit of DIGEST_DROP while it runs. The backlog of the
telemetry stage can give a pulse in any cycle, and the two sample flops in
front of the statistics block delay it by two cycles without removing any
cycle. A meeting is therefore possible whenever pulses arrive during the loop.

This was confirmed with a probe case that was not kept. It used the clocks
and boot of meet_digest_drop, 520 frames of 64 to 80 bytes per port at line
rate to the neighbouring port (new IPv6 flows, every port a sink, a postcard
for every copy), and eight rounds of a CONTROL write of 2 (pkt_clk reset)
followed by a loop of ten tries. The results are given below.

=========================  ===============  ==============================
Run                        DIGEST_DROP      Accesses that met a pulse
=========================  ===============  ==============================
meet_digest_drop, 258de21  0 losses         0 of 1,200 (600 tries)
Probe, 8 pkt_clk resets    633 losses,      4 in 80 tries (3 clears in
                           633 pulses       rounds 4, 6 and 8, 1 read in
                                            round 5)
=========================  ===============  ==============================

Each pkt_clk reset gave about 79 refused events. The probe failed its other
checks, because it had no end line and no final counter read.

3 Sources
---------

No other source lasts through the loop with the RTL of 258de21. The
figures below come from the specification.

=======================  ======================================================
Source                   Reason it gives no increments during the loop
=======================  ======================================================
Full event FIFO          The digest pipeline takes an event in at least every
                         other pkt_clk cycle (31.25 M/s), and eight ports of
                         64-byte copies offer at most 11.9 M/s
Tag queue                It refuses at 30 events in flight, and the round trip
                         holds a few
Closed admission         Only a bridge reset, power-up or a flush closes it,
                         and a bridge reset also stops the register path that
                         the loop uses
pkt_clk reset            Only a CONTROL write or a PLL A loss starts it. The
                         top has no reset pin, a PLL A loss resets every
                         domain and the counters, and PLL B drives rst_bridge
                         alone
Ring drop                It needs descriptors of one port closer than 51
                         cycles, which the capture unit's assertion reports
                         as an error
No slot                  At a descriptor, the three slots other than the
                         offered one must all wait for their walk or verdict.
                         Copies of a port come at least 51 cycles apart (67.2
                         at 64 bytes), so the verdict would have to take more
                         than about 73 cycles after the event
=======================  ======================================================

A pkt_clk reset between tries is the only source found. It cannot keep the
case's counter checks, because frames near each reset are lost and counted
in ING_NOTREADY or flushed, and the cleared forwarding table floods and
learns again. The checker must then allow drops on every port, which
removes the exact RX_FRAMES, TX_FRAMES, TX_BYTES, REC_PUSHED and FDB_LEARN
checks. The case is therefore left as it is and stays listed.

4 Not Run
---------

The verdict round trip was not measured in a top-level run, so the no-slot
bound above rests on the hold table of section 13.3. The probe was run once,
on one seed. ``python3 scripts/sim/run_suite.py --suite short --only 'meet_'
--jobs 2`` on 258de21 passed both self-tests and seven of the eight meet_*
cases, with meet_digest_drop failing as listed, in 206 s.

5 Rounds of pkt_clk Resets From Idle
------------------------------------

The probe above reset pkt_clk in traffic, which loses frames. The clears of
one pkt_clk reset end at different times, however. The lookup table is
clear after 1,024 pkt_clk cycles (16.4 us) and the buffer has rebuilt its
free list after 1,536 (24.6 us), while the digest tables take 2,048
(32.8 us) and every event offered until then is refused and counted in
DIGEST_DROP. Frames sent between the rebuild and the end of the digest clear
are stored, forwarded and delivered as usual and lose only their events.

meet_digest_drop now runs 32 rounds. Each round writes CONTROL with 2 while
no frame is in flight, polls FREE_CELLS until the rebuild has ended, sends
one broadcast from every port so that the table learns the stations again,
and 1.5 us later sends 16 64-byte frames per port at line rate to the
neighbouring port. The read and clear loop runs four tries in each round.
``reg meet NAME TRIES open`` leaves the loop open between rounds, so that
the CONTROL write, the poll and the idle wait can run between its parts, and
the testbench logs one loop with the tries of all rounds. A loop left open
at the end, or one of another counter started over it, fails the case.
Because no frame meets a reset, no frame is marked as one that may drop,
and the exact RX_FRAMES, RX_BYTES, TX_FRAMES, TX_BYTES, REC_PUSHED,
FDB_LEARN and FDB_MISS checks stay. ING_NOCELL, ING_NOTREADY and
QUEUE_FLUSHED are read as well and must be zero. The checker already clears
the model's forwarding table at each rst_pkt assertion, so it was not
changed.

Each round gives about 73 refusals, one for each copy that leaves from
about 26 us to 35 us after the reset ends, when eight ports at line rate
send 11.9 copies per microsecond.
The round is restarted from a host event, so the phase of the copies to the
189-cycle statistics sweep is drawn afresh in every round. A run of the case
shows the following.

.. code-block:: text

   PASS   meet_digest_drop
            tb PASS, 1846.9 us simulated in 95 s
              DIGEST_DROP: 36 tries until a read and a clear met an increment, read met, clear met
              DIGEST_DROP: 2325 losses, 2325 counter pulses, 644 cleared and 1681 read at the end
            CHECK PASS 0 failures

The read met a pulse in round 4 and the clear in round 9. The same case
with the clock offsets of seeds 101, 102 and 103 met both by rounds 4, 5 and
5. With frames of 64 to 100 bytes, as meet_counters uses, seeds 55, 101 and
102 needed 12, 12 and 9 rounds, so the case keeps 64-byte frames, which
give the most copies per cycle. The table below compares the runs.

=================================  ===========  ==========  ============  ==========
Run                                Losses       Tries       Meetings      Result
=================================  ===========  ==========  ============  ==========
Old bursts, new testbench          0            600         none          6 failures
32 rounds, seed 55                 2,325        36          read, clear   pass
32 rounds, planted clear fault     2,325        36          read, clear   3 failures
=================================  ===========  ==========  ============  ==========

The planted fault was made in a copy of atw_stats.v that was not kept. A
clear there also discarded the increment of its own visit cycle, against
the rule of the Requests That Meet table. The case failed as shown below.

.. code-block:: text

   FAIL testbench: 1846815.720 tb counter read differs from the events before its sweep visit
   FAIL counter 0x0124 read at 1846815.7 ns returned 1680, its events give 1681
   FAIL DIGEST_DROP total: 2325 losses, 2325 counter pulses, 2324 cleared plus read

The whole short suite on ccb6f96, ``make sim JOBS=3``, gave ``sim: 73
passed, 0 failed`` in 674 s with three cases at a time, and the known
failures check passed with an empty list. ``register_latency`` passed on 5,438 bus figures
of other registers and 2,776 of counters. ``make flow-test`` passed its
286 tests, among them four new ones of the case reader that refuse a loop
left open, a loop of another counter started over it and a misspelt field.

The three seed variants and the frame length variants were probes and are
not kept. The case was run on Verilator only, not on Icarus or a netlist,
and only the short suite was run, not the full-rate or coverage runs.
