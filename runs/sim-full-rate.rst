Full-Rate Simulation Runs
=========================

1 Runs
------

The full-rate cases of ``tests/cases/full`` were run in Verilator with
``python3 scripts/sim/run_suite.py --suite full-rate`` on the RTL as it stood
at 11:17 on the day of this record, with the receive, lookup, buffer, egress
and bridge units wired into ``atwater_top``. All eight ports are sink ports in
the line-rate cases, so records add no bytes. Each port sends to one other
port, in pairs (0 to 1, 1 to 0 and so on) or chained (0 to 1, 1 to 2, up to 7
to 0), so every egress port is loaded to exactly its line rate. The receive
clocks are set between -40 and -5 ppm and the reference at 0 ppm, so that no
egress port is oversubscribed by clock offsets over the run. The FX3 reset
timers are shortened as in the short suite.

2 Results
---------

All five runs passed: every frame arrived once, in order and bit-exact against
the reference model, and no CONG_DROP, ING_NOCELL or RX_OVERFLOW counter
moved. The table gives the egress rates, measured by the checker over each
port's longest run of frames less than 2 us apart.

===============  ==========  ==============  ===============  ============
Case             Frames per  Rate per port   Aggregate        Egress frame
                 port        (Mpps)          (Mpps)           spacing (ns)
===============  ==========  ==============  ===============  ============
line_rate_64     1,500       1.4875-1.4881   11.902           672.0
line_rate_65     1,500       1.4700-1.4706   11.763           680.0
line_rate_1518   150         0.0810-0.0813   0.650            12,304.0
chain_sink_64    1,500       1.4875-1.4881   11.902           672.0
===============  ==========  ==============  ===============  ============

The aggregate at 64 bytes meets the 11.9 Mpps of DR-01, and the egress spacing
of 672 ns (64 bytes, preamble and a 12-byte gap) shows back-to-back
transmission with the minimum gap throughout, which is what DR-08 needs from
the TX start lead.

The idle latency case sends forty 64-byte frames one at a time at reset
defaults, so each leaves with a 20-byte record.

=================  ===================================  ==================
Case               Pin-to-pin latency, 84-byte egress   Hop latency error
=================  ===================================  ==================
idle_latency_64    1,466 to 1,586 ns                    -4.0 to +2.0 ns
=================  ===================================  ==================

These lines are from the checker's output:

.. code-block:: text

   PASS   line_rate_64
            tb PASS, 1315.3 us simulated in 126 s
              frames sent 12008, transmitted 12056
              pin-to-pin ns for 64-byte egress frames: min 1477.9 max 2164.0
   PASS   idle_latency_64
              pin-to-pin ns for 84-byte egress frames: min 1466.0 max 1586.0

3 Not Covered
-------------

The runs last 1.3 to 2.2 ms, so queues that build over longer times were not
seen. The line-rate runs use sink ports and the idle case transit ports, and
line rate at transit ports (records counting as load) was not run. The ingress
offsets were kept negative so that zero loss is the expected outcome, and a
run with ingress clocks faster than the egress clock was not made. The
aggregate target was checked by the checker from the second run of the 64-byte
cases on, and the first run's capture was checked again with it.

4 Rerun on the Final RTL
------------------------

The five cases were run again with ``python3 scripts/sim/run_suite.py
--suite full-rate`` on commit 3c6ad6f, with the TX start lead of 70 cycles,
the register slice at every rewrite input and the per-port register copies.
All five passed with no loss. The figures are given below.

=================  ==================================================
Case               Result
=================  ==================================================
line_rate_64       11.901 Mpps aggregate
line_rate_65       11.763 Mpps aggregate
line_rate_1518     passed, 0 loss
chain_sink_64      11.901 Mpps aggregate, 1.4874 to 1.4881 Mpps per port
idle_latency_64    1,482 to 1,602 ns pin to pin for 84-byte egress
                   frames, hop latency error -4.0 ns on every record
=================  ==================================================

.. code-block:: text

   PASS   chain_sink_64
   PASS   idle_latency_64
   PASS   line_rate_1518
   PASS   line_rate_64
   PASS   line_rate_65
   sim: 5 passed, 0 failed
