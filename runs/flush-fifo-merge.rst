One Dual-Clock FIFO Module for Every Flush Style
================================================

1 Cause and Fix
---------------

Two modules flushed the sides of a dual-clock FIFO synchronously.
atw_async_fifo did it with its SYNC_FLUSH option for the bridge FIFOs, and
atw_flush_fifo, a near copy of it with a hold level per side, did it for the
lookup, digest and TX FIFOs. The top-level bound checks were bound to
atw_async_fifo only, so the second module had no reset check and no Gray
step check at the top level.

atw_async_fifo now takes a FLUSH parameter. JOINT is the former default,
SYNC the former SYNC_FLUSH option with OWN_ASYNC, and HOLD the handshake of
atw_flush_fifo, with its flush inputs and far outputs. atw_flush_fifo is
removed. The storage, pointers, room flag and read side are shared, and the
three terms that differ by mode (a held side keeps its fill count through a
flush, gates its fetch with the flush and masks rd_valid with the far level)
are kept as they were. The hold and joint reset logic sit in the generate
blocks g_hold and g_joint, so the crossing list names change by that prefix.

The reset check of the top-level testbench now has a rule for HOLD. A side
never transfers in its own reset or after an edge that took its own flush,
and it may transfer at its first three edges after the far hold level rises.
The lookup bench now requires every frame whose request was taken while
rst_pkt or its two-flop copy was high to be answered not ready.

2 Runs
------

Each configuration in use was compared with the module it replaces by yosys
``equiv_make`` and ``equiv_induct -seq 5`` after ``memory_map`` and
``async2sync``, with the g_hold and g_joint prefixes removed from the new
netlist so that registers pair by name. Both clocks step together in this
model. The widths were cut to 1 or 3 bits. Every one was proved equal on
5167707 and again on eb25d48.

=========================  =======================  ========
Old configuration          Used by                  Result
=========================  =======================  ========
JOINT, ABITS 4, HIGH 0     Buffer FIFOs             Proved
JOINT, ABITS 4, HIGH 10    Self-test FIFO           Proved
SYNC, ABITS 2, OWN 10      Command words            Proved
SYNC, ABITS 2, OWN 01      Response words           Proved
HOLD, ABITS 4, HIGH 0      Lookup, verdicts         Proved
HOLD, ABITS 5, HIGH 27     Digest events            Proved
HOLD, ABITS 9, HIGH 506    TX FIFO                  Proved
=========================  =======================  ========

With the read mask of HOLD taken from r_hold instead of r_far and the JOINT
write stop without the read side's reset, the same runs failed on both HOLD
and JOINT configurations.

``make synth JOBS=2`` (TMPDIR=/tmp) passed on 5167707, whose RTL differs
from the final one in comments only. The figures against
main (c61192c) are below.

=========================  ==========  ==========
Figure                     c61192c     5167707
=========================  ==========  ==========
LUT4 equivalents           67,546      67,558
TRELLIS_FF                 57,760      57,760
TRELLIS_DPR16X4            not read    2,027
EBR                        199         199
=========================  ==========  ==========

.. code-block:: text

   resets: passed
   cdc: 6007 crossing inputs, 101 list rows
   cdc: 66 rows in the plan's crossing table, 66 listed
   reset_keep: 415 findings, 68 listed misses, 347 waived, 0 not listed, 13 list rows

The unit benches and top-level cases below were run.

.. code-block:: text

   make lint                                   pass
   make -C tests/unit/lookup all               10 of 10 cases, late_answered caught
   python3 tests/unit/tel/run.py digest        tel: 13 passed, 0 failed
   python3 tests/unit/tx/run_tests.py          11 of 11 as expected, 2 expected failures
   make -C tests/unit/bridge lint test         45, 7 and 7 passed, 0 failed
   make -C tests/unit/bridge faults            12 of 12 planted faults caught
   make -C tests/unit/buf test                 10 of 10 pass
   python3 scripts/sim/run_suite.py --suite short \
       --only 'bridge_|tel_reset_|reset_core|reset_pkt|reset_tx|lookup' --jobs 1
                                               13 passed, 1 failed (selftest)
   python3 scripts/sim/run_suite.py --suite short --only no_such_case --jobs 1
                                               2 passed, 0 failed
   python3 scripts/sim/run_suite.py --suite short --jobs 2
                                               71 passed, 1 failed in 1,082 s
   python3 scripts/check_known_failures.py     known failures: as listed
   python3 -m pytest -q -p no:cacheprovider tests/flow
                                               185 passed
   python3 scripts/check_docs.py (the flow-test file list)
                                               every document ok

The self-test failed in the first short run for two reasons of its own. Its
trace reader parsed nothing, because $sscanf in Verilator reads a string
held in a fixed-width register from its leading zero bytes, and it drove the
held FIFO's flush with a nonblocking assignment at the clock edge, which the
check could sample in that same edge. The reader now uses a string and the flush
is driven at the falling edge. The second run is the self-test alone, on the
committed bench. The whole short suite was then run on ce22670, and its one
failure is tel_slot_overrun, which the known failures list holds (README
known issue 4). Its eight bridge folder cases and every reset case passed
with the reset check bound to every FIFO.

The lookup bench counts 2 requests taken in a pkt_clk reset in pktreset and
8 in resetphase, every one answered not ready, the last at core edge 4 of
the reset. The figure that the clock plan derives is 7 edges, or 10 if both
synchronizers resolve late. The bench traffic leaves gaps between requests,
so it does not reach the bound.

3 Not Checked
-------------

The proof is not kept as a test, because the modules it compares against
are gone from the tree, and it does not model two clocks. The full-rate and
coverage suites, the four-state and netlist runs, ``make unit`` as a whole
(the rx, top, stats, arbiter and rewrite benches) and the out-of-context
timing of the changed units were not run, and nothing was
placed or routed. The TRELLIS_DPR16X4 count of main was not read. No routed
run shows that a side's hold level reaches the far side within one read
cycle of the pointer step that it covers.
