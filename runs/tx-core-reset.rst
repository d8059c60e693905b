core_clk Reset at Two Phases in the TX Bench
============================================

1 Cause
-------

The TX unit case core_clk reset at two phases failed at its first reset,
raised 1.7 ns after the core edge of cycle 2000, with the misses below. It
failed the same way on the RTL of 9f880f4, before the flush FIFOs.

.. code-block:: text

   miss: rst_core at 2000: port 0: 2 unexpected frames
   miss: rst_core at 2000: sent 39 + lost 10 != 48

The accounting check of the same run passed. Port 0 took six descriptors,
sent four frames, cut one at the pins and pulsed ev_tx_lost once. A scratch
monitor, kept outside the repository, printed the port 0 signals below in
every core cycle, sampled at the edge.

.. code-block:: text

   cycle rst_core desc_valid frame desc_take eg_ready desc_sync desc_taken unstarted ev_tx_lost ev_tx_cut
    2000        0          1     3         0        1         0          0         0          0         0
    2001        1          0     3         0        0         0          0         0          0         0
    2002        1          0     3         0        0         1          1         0          0         0
    2003        1          0     3         0        0         0          0         1          0         0
    2008        1          0     3         0        0         0          0         1          0         1
    2069        0          0     3         0        1         0          0         0          1         0
    2092        0          1     4         0        1         0          0         0          0         0
    2093        0          0     4         1        1         0          0         0          0         0

The descriptor of frame 3 is on eg_desc_valid at the edge of cycle 2000, and
the reset clears the rewrite unit's answer register before desc_take can
rise, so frame 3 is never taken. The port's two-flop copy counts the
descriptor at cycle 2002, ahead of core_stop, and ev_tx_lost pulses for it
after the release. eg_ready stays low through the reset, and the buffer model
drops frame 3, so none of its words leaves the buffer. The ev_tx_cut pulse
belongs to frame 2, which was on the wire. This is the rst_core behaviour of
the Egress Path chapter, section 7, and no signal shows a frame counted on
ev_tx_lost whose words reach the MAC.

The fault was in the checker. It paired the frames of a port with the takes
of descriptors by their order, so frame 3 was compared with the take of
frame 4 and frame 4 with that of frame 5. Neither matched, the compare that
tolerates loss counted both as lost, and frames 4 and 5 at the pins were left
over as unexpected. The RTL sent frames 4 and 5 correctly. The model's
rewrite of frame 4 with the take logged for frame 4 equals the fourth frame
received at port 0, and the same holds for frame 5.

2 Fix
-----

The testbench logs the buffer model's frame number with each descriptor,
and with each take the number of the descriptor seen since the last take. A
core_clk reset clears that number, and a take without one is logged as a
testbench assertion. The checker pairs frames with takes by number,
checks that descriptors follow the port's queue and that takes keep their
order, and counts a frame whose descriptor was sent and never taken as lost
in the reset cases and as a miss in the others. The RTL is unchanged.

3 Results
---------

``python3 tests/unit/tx/run_tests.py`` was run before and after the change
on the same RTL. The figures are compared below.

=======================================  ======================  ======================
Run                                      Before                  After
=======================================  ======================  ======================
core_clk reset at two phases             XFAIL, two misses at    PASS
                                         2000
Frames lost, rst_core at 2000 and 2003   10 and 6                9 and 6
TX bench                                 11 of 11 as expected,   11 of 11 as expected,
                                         9 passed                10 passed
core_clk reset at two phases, 9f880f4    XFAIL, same two misses  PASS
=======================================  ======================  ======================

Every other case printed the same lines before and after. The 9f880f4 rows
come from an export of that revision with the testbench of each column,
without its core_stopping port and with the FIFO depth check on the pointers
alone, since that RTL has neither.

4 Planted Faults
----------------

The case was run on three scratch copies of the TX RTL (``ATW_TX_RTL``),
each with one fault, and failed on every one.

=============================================  =====================================================
Fault                                          First miss
=============================================  =====================================================
Started frames stay in the unstarted count,    rst_core at 2000: port 0: 6 descriptors, 4 sent,
so sent frames are also counted lost           1 cut, 0 lost, and 12 more at both resets
The descriptor count also stops on             rst_core at 2000: port 0: 6 descriptors, 4 sent,
core_stopping, so the frame of cycle 2000 is   1 cut, 0 lost, the only miss
not counted
The rewrite unit's answer_valid is kept        rst_core at 2000: port 0: take of frame -1 out of
through rst_core                               order or without a descriptor, on all eight ports
=============================================  =====================================================

5 Not Checked
-------------

The RTL did not change, so lint, synthesis and the short suite were not run
for this change. The scratch monitor and the planted copies are not kept.
Of the logs of every case, only that of the reset at cycle 2000 has a
descriptor that was sent and never taken, so no other case exercises that
path. No planted fault sent a descriptor out of the queue's order or took
one out of order. Both checks were seen to fail only on copies of the log of
that run with two descriptor numbers or two takes of port 0 swapped, checked
with the compare of the case in a scratch script.
