Statistics Block Area and Equivalence
=====================================

1 Cause and Fix
---------------

The statistics block was the largest part of the register file. Each of its
188 pending accumulators had a carry-chain adder with a clear mux and an event
gate in front of it, and a 188-way AND-OR picked the swept accumulator. The
mux and gate took one LUT4 per bit beside the carry cells, and the select took
about two accumulator bits per LUT4.

Every accumulator is now a chain of CCU2C cells whose LUT4 computes
(A & B) ^ (C & D), the held bit gated by the sweep pointer and the added bit
gated by the event. The low quarter of that LUT4 is A & B, which is the
generate term, so the clear and the gate cost nothing beyond the carry cells.
The pointer is held inverted (idle) and drives the synchronous reset of a
snapshot register per accumulator, so only the swept counter's snapshot is
nonzero and the select is a plain OR of registers. The snapshot register takes
the place of the old snap_early stage, so the port timing is unchanged. The
even widths (6, 8 and 16) leave the last half of each accumulator's last cell
spare, and that half takes the first level of the OR. The WIDE counters keep
their 16-bit adders, now with the gates folded in the same way. Widths and the
overflow flag are as before.

The carry cell is instantiated directly. Its simulation model is
``tb/prims/CCU2C.v``, and the lint stub is in ``lint/ecp5_stubs.v``.

2 Resources
-----------

The block was synthesized alone by ``yosys`` with ``chparam`` set to the
parameters of atw_regs (COUNT 188, IBITS 8, the WIDE and BURST masks) and
``synth_ecp5 -top atw_stats -nowidelut``. LUT sites count LUT4 plus two per
CCU2C. The counts are given below.

.. code-block:: text

   Design                                  LUT4   CCU2C     FF   EBR   LUT sites
   previous (64d8f1e)                      2595     872   1916     1        4339
   carry-cell accumulators (c5f2bc0)        607     872   3228     1        2351
   spare halves in the select (4311ebb)     425     872   3228     1        2169

The flip-flop count grows by the 1,328 snapshot bits. The inverted pointer
replaces the old one, so its count is unchanged.

3 Out-of-Context Timing
-----------------------

``python3 flow/ooc.py --units atw_regs --seeds 1 2`` was run on each version,
with core_clk at 133 MHz. The packed counts are from the nextpnr log of seed 1,
and both seeds gave the same counts. The results are given below.

.. code-block:: text

   Commit    TRELLIS_COMB   TRELLIS_FF   Seed 1 MHz   Seed 2 MHz   Result
   64d8f1e           5890         2412        141.5        141.3   met
   c5f2bc0           3848         3724        145.4        148.2   met
   4311ebb           3698         3724        136.7        141.5   met

The critical path of every run starts at the register bus inputs
(reg_addr_in or reg_req_in) and ends at a configuration register or at
reg_rdata. Seed 1 of 4311ebb has the least margin, 3.7 MHz above the target,
on a path through the address decode alone:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source reg_addr_in_TRELLIS_FF_DI_1_Q_LUT4_Z_D_TRELLIS_FF_Q_3.Q
   Info:      setup  0.00  7.32 Source cfg_bloom_interval_TRELLIS_FF_Q_31.CE
   Info: Max frequency for clock 'core_clk': 136.67 MHz (PASS at 133.01 MHz)

4 Equivalence Check
-------------------

``make stats-equiv`` (also run by ``make unit``) proves the block equal to the
previous design, kept as ``tests/formal/stats/atw_stats_ref.v``, with the
atw_regs parameters. The miter drives both with the same free inputs, por
high in the first cycle and free afterwards, and asserts that acc_ack,
acc_rdata and pending_overflow match in every cycle. It also asserts the
internal state that makes the check inductive: every accumulator and overflow
bit, the pointer against the inverted one, the fold and host pipeline, the
snapshot OR against snap_early outside a reset, and the write data. SymbiYosys
runs it with smtbmc and yices as a k-induction of depth 4 with a 600 s limit.
The target first checks ``tb/prims/CCU2C.v`` against the Yosys ECP5 model for
the INIT values used, by SAT over all inputs. The result on 4311ebb was:

.. code-block:: text

   SAT proof finished - no model found: SUCCESS!
   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:42 (42)

A bounded check of 400 cycles was tried first and dropped. With the counter
RAMs in the model, abc bmc3 took 54 s to reach cycle 11, about twice the time
of cycle 10, and smtbmc had not finished cycle 19 after 15 minutes. Abc pdr
without the internal assertions, and smtbmc induction with them but with the
RAMs still in the model, were stopped after 22 and 20 minutes without a
result.

Differences were planted in copies of the design, outside the worktree, and
each made the check fail. The first two were run on 4311ebb with the
committed settings, the third on c5f2bc0 with a depth of 2:

.. code-block:: text

   narrow counters add 0 instead of 1    basecase FAIL at step 2, DONE (FAIL, rc=2)
   spare OR drops one input (INIT FFFC)  induction FAIL, DONE (UNKNOWN, rc=4)
   overflow taken from sum[PBITS-1]      induction FAIL, DONE (UNKNOWN, rc=4)

A difference that takes more than four cycles from reset to show at a port
gives no trace, only a failed induction, which the target counts as a
failure.

An unknown or timed-out result and a missing tool stop the target, which
passes only when SymbiYosys writes its PASS file. With ``PATH=/usr/bin:/bin``
the target stopped with error 127.

5 Tests
-------

``make lint`` passed. The short suite's register and counter cases
(``--only 'registers|smoke|datapath_errors|rx_errors|congestion'``) passed 7
of 7 on 4311ebb, and the same cases passed 7 of 7 before the spare halves were
used. ``tests/flow`` passed 46 of 46. ``make four-state`` (Icarus, X and Z
kept) passed 1 of 1 on 4311ebb, so the snapshot registers without reset leave
no unknown control output after reset.

6 Not Checked
-------------

The counter RAMs are cut from the proof. Their read data is assumed equal in
the two designs, and the registers without reset (ram_read, ram_q) are assumed
to start equal. That holds when both RAMs start with the same contents,
because every read address and write is asserted equal. How the first sweep
hides the power-up contents is the same code in both designs and is not part
of the proof. The proof samples por at clock edges. A reset pulse that
contains no rising edge leaves a stale snapshot, which is read only during the
first sweep, whose folds write and return zeros. That case was not simulated.

The whole image, the full ``make unit`` and ``make sim`` sets and the
netlist smoke test were not run with the new block, so its share of the
whole-image count is not measured. The miter copies the WIDE and BURST masks
of atw_regs instead of reading them, so a change to the masks must be made in
both files.
