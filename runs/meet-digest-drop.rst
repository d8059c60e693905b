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
