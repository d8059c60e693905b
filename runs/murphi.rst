Bridge Protocol Models
----------------------

The two Murphi models of the bridge were run with Rumur v2025.02.02-1 (Debian
package rumur), each verifier compiled with ``cc -O2 -mcx16`` and run on three
threads. ``make -C verif/murphi model`` runs both models and seven fault
variants. Both models passed on Mon Dec 21 09:32 UTC 2026, before any bridge
RTL was written.

1 Results
~~~~~~~~~

The models and variants gave the results below. A variant passes when the
verifier reports the error named in the Makefile.

======================  =========  ============  =======  =====================
Run                     States     Rules fired   Time     Result
======================  =========  ============  =======  =====================
pipe                    130,794    3,139,056     23 s     No error found
msg                     283,332    1,409,159     2 s      No error found
pipe_plan_threshold     137,377    2,960,905     < 10 s   Bounded wait exceeded
pipe_threshold_short    65,553     1,323,144     < 10 s   Write to full socket
pipe_capture_early      2,403      24,408        < 1 s    Command word missed
pipe_turnaround         3,751      41,304        < 1 s    DQ contention
msg_plan_threshold      53,118     214,949       < 1 s    Deadlock
msg_reset_anytime       1,087      3,142         < 1 s    Misaligned command
msg_flush_uncounted     2,060      5,908         < 1 s    Uncounted gap
======================  =========  ============  =======  =====================

The table is from the last run, on Mon Dec 21 10:02 UTC 2026, after the RTL
was written and with the models unchanged. The whole target took 80 s.

State and rule counts of the failing variants vary slightly from run to run,
because the three verifier threads reach the error in a different order.

``make model`` was run again on 3e2fd3d with Rumur v2025.02.02-1 from
Debian's packages, the models unchanged. Both models passed with the state
and rule counts of the table (pipe 130,794 states in 15 s, msg 283,332 in
2 s), and all seven variants were caught. The machine was shared with about
ten nextpnr processes.

2 Threshold Hang
~~~~~~~~~~~~~~~~

The plan's FLAGA rule was run as a variant of the pipeline model, with the
threshold set to the words in the output pipeline (7 at model size) and the
flag tested before every word. The verifier found a report of two words started with room for
one, after which the host stopped draining. The port waited inside the report
for a flag that never fell, so a pending register command and the bridge
reset both waited forever::

    invariant "register access completes while reports are stalled" failed

The message model found the same case as a deadlock once the host stops for
good. The fix is to test FLAGA only before a report starts, with a threshold
of the longest report plus the six words that the flag cannot yet show. At
model size that is 2 + 6 = 8, and a threshold of 7 with the same rule writes
to a full socket, so 8 is the exact minimum. The full-size figure is
32 + 6 = 38, and 40 is used.

======================  ===========  =============  ===========================
Rule                    Threshold    Flag tested    Result
======================  ===========  =============  ===========================
Plan                    7            every word     Register access starved
Start only, too low     7            word 0         Word written to full socket
Start only, fixed       8            word 0         No error found
======================  ===========  =============  ===========================

The full-size cases plan_threshold_hang, threshold_minimum and threshold_short
in tests/cases/bridge/ carry these three results to the testbench.

3 Other Findings
~~~~~~~~~~~~~~~~

The first pipeline run failed its bounded-wait invariant because the model
allowed a new bridge reset in every cycle, which holds the port in reset for
ever. That is a fault of the environment, not of the port, and the models now
allow one bridge reset per run.

A bridge reset with a command held by the port must drop only that command.
An early message model charged the loss to the host's next command, which was
still in the FX3 socket. That was an error in the model's bookkeeping, and the
model now records which command each loss belongs to. Taking the reset at any time instead of at a boundary leaves the
second command word in the socket, and the next command is read misaligned
(msg_reset_anytime, kept as reset_mid_command.case).

The command read sequence was checked against the assumed read latency and
output enable timing. Capturing a cycle early reads an undriven bus, and
driving DQ again two cycles early collides with the FX3.

4 Limits
~~~~~~~~

Both models run well inside the five-minute limit, so nothing was cut for
time. They are small by construction, and the following is left out:

* The message model has four reports of one or two words, an ordered buffer of
  three words, a report socket of two words, two register commands and one
  bridge reset. Core resets, the FX3 restart and PKTEND are not in it.
* The pipeline model has reports of one or two words, a report socket of 10
  words, one host command at a time and one bridge reset. The register bus is
  a fixed two-cycle delay, and the FX3 reflects host drains with the same
  three-cycle latency as writes, not at arbitrary later times.
* Data values are not modelled, only the order and kind of every word.
* Neither model covers the clock crossings, which use atw_async_fifo.
