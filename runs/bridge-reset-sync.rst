Bridge Reset Taken Synchronously in the Export Path
===================================================

1 Cause
-------

rst_bridge (CONTROL bit 3, a loss of PLL B lock, por_bridge) was asserted
asynchronously into the running bridge_clk. It cleared hold_count and
hold_rd of the ordered buffer's reader at once, so rpt_valid, rpt_last and
pop could fall inside the setup and hold window of any edge. The registers
that take them as enables are not cleared by rst_bridge: stage_wr,
stage_commit and stage_open of the port (rst_hard only) and delivered_count
and delivered_gray of the reader (power-up only). At an edge that took a
report's last word their bits could settle independently, so stale staging
words could be written to the host as reports, staged reports could be lost
without a count, and the next flush could count a wrong number of drops.

The same pattern was found in the rest of the bridge and report paths by
reading the RTL and the netlist:

* The joint flush of the command and response FIFOs cleared the bridge_clk
  sides asynchronously on rst_bridge and on rst_core, and cmd_ready,
  rsp_valid and rsp_data reached the port state machine (state, out_a,
  out_drive, rsp_held, rsp_word, outstanding, lost_count).
* The same flush cleared the core_clk sides asynchronously on rst_bridge,
  and cmd_valid and rsp_ready reached the register master (busy, reg_req,
  reg_addr, reg_wdata, tag, lost), which only rst_core clears. busy could
  settle high with reg_req low, which stops the master until a core reset,
  or reg_req high with a mixed address.
* rst_hard (bridge_resync, por_bridge) cleared the port asynchronously, and
  rpt_ready reached the reader's delivered count, which bridge_resync keeps.

atw_fx3_reset has no such path.

2 Fix
-----

Every reset now reaches the bridge_clk logic of the port, of the two FIFOs
and of the reader as a synchronous clear (Bridge Port chapter, section 11).

* The port takes rst_bridge and rst_hard through one unreset two-flop
  synchronizer. Its fabric registers are cleared from it. The pin output and
  tristate registers keep rst_hard asynchronously, the flag input registers
  have no reset, and the DQ input registers keep rst_hard because they share
  the IOLOGIC's LSR with the DQ outputs (nextpnr stops on two LSR nets in one
  IOLOGIC).
* atw_async_fifo has a SYNC_FLUSH option. Each side takes the joint reset
  through its reset synchronizer and two more flops and is flushed
  synchronously, and a core_clk side also takes rst_core asynchronously
  (OWN_ASYNC), as the register master does. The default build is unchanged.
* The reader is cleared from its own synchronizer of rst_bridge, its
  committed-count synchronizer has no reset, and it raises a stop flag at its
  first cleared edge. The core_clk flush accounting settles the drop count
  seven cycles after it sees both its own buffer reset and that flag, because
  the port can still take a word at that edge.

The two extra flops on each FIFO side delay a read queued across a reset.
In the whole short suite it reached the register bus 220.0 ns after every
core_clk reset and 210.6 to 218.9 ns after the bridge_clk resets, against
200.0 ns and 190.6 to 198.9 ns on c8646b9. The register latency bounds of
the short suite still pass.

Once the reset moved off the address register stage_rd, yosys folded that
register into an EBR read port for the 64 x 33 staging, which made 208 EBR
against the ceiling of 207 (``make synth`` failed). The staging is kept in
LUT RAM with ``ram_style = "distributed"``.

3 Runs
------

The commands below were run on the RTL of a9ca88d, except the run of the
five named cases, which was made before the last FIFO edit (the write stop of
a synchronously flushed side taken from its flush flop instead of its own
reset). The whole short suite repeated those cases on a9ca88d.

.. code-block:: text

   make -C tests/unit/bridge all
   make -C tests/unit/bridge iocheck
   cd tests/unit/tel && python3 run.py digest stage report --jobs 2
   python3 scripts/sim/run_suite.py --suite short --only 'reset_bridge|tel_reset_bridge|tel_bridge_reset|pll_b_unlock|tel_export_timeout' --jobs 1
   python3 scripts/sim/run_suite.py --suite short --jobs 2
   make four-state
   TMPDIR=/tmp make synth
   make flow-test

Their results are below.

==========================  ==================================================
Run                         Result
==========================  ==================================================
Bridge unit benches         tb_bridge 45 of 45, tb_export_reset 7 of 7 at
                            100 MHz and at 25 MHz, 12 planted faults caught
IOLOGIC packing             43 IOLOGIC cells on 43 pins, pass
Telemetry unit benches      29 passed, 0 failed
Short suite, five cases     7 passed, 0 failed, with the two self-tests
Short suite                 65 passed, 0 failed in 1,387 s, the eight bridge
                            cases included
Four-state run              pass
``make synth``              63,128 LUT4 equivalents, 54,619 flip-flops, 207
                            EBR, reset and crossing checks pass (66 plan rows
                            listed)
``make flow-test``          168 passed. The document check first failed on a
                            table of this record and passed after it was
                            rewritten
Default atw_async_fifo      Proved equal to that of 705397e by yosys
                            equiv_induct, ABITS 4, HIGH 0 and 10
==========================  ==================================================

tb_export_reset runs the reader into the port and asserts rst_bridge 60
times, from two cycles before the edge that takes a report's last word to
three after it, in eighths of a cycle and also 1 ps either side of the edge.
After each reset it drains the stream and requires every report that the
port took whole to reach the host and the missing numbers to equal the
REPORT_DROP pulses. These lines are from its two logs:

.. code-block:: text

   60 reset points, 60 with the last word taken at the expected edge
   4544 requests, 2269 reports at the host, 2275 numbers missing, 2275 drops counted, 2269 taken whole by the port
   12872 requests, 2329 reports at the host, 10543 numbers missing, 10543 drops counted, 2329 taken whole by the port

It fails on three planted faults: the port taking words while its reset
request is up (ready_in_hold), a reader that never raises its stop flag
(reader_never_stops), and a drop count settled without waiting for the
reader (settle_before_reader), which is caught at 25 MHz only. The bench is
a zero-delay simulation, so it cannot show a register settling between two
values, and at 100 MHz it passes on the RTL of 705397e as well. The fault itself is
structural.

``flow/ooc.py --units atw_report atw_bridge_top --seeds 1 2`` was run on
705397e and on a9ca88d, with ``--out`` and ``--record`` in the build folder.
The figures are below (Fmax in MHz, seeds 1 and 2).

===========================  ==============  ==============
Figure                       705397e         a9ca88d
===========================  ==============  ==============
atw_report LUT4              468             467
atw_report flip-flops        676             681
atw_report bridge_clk        192.0, 189.0    187.8, 163.8
atw_report core_clk          174.3, 171.0    166.8, 178.5
atw_bridge_top LUT4          554             633
atw_bridge_top flip-flops    689             705
atw_bridge_top DPR16X4       66              66
atw_bridge_top bridge_clk    183.0, 177.9    177.0, 187.6
atw_bridge_top core_clk      221.4, 205.2    199.5, 211.9
===========================  ==============  ==============

Every clock meets its 133 MHz target on both seeds. The bridge grows by 79
LUT4 and 16 flip-flops for the synchronous clears, the flush synchronizers
and the reset request. The slowest report path, seed 2 on bridge_clk, is the
reader's fetch decision into the clock enable of length_known, and the
slowest bridge path on seed 1 runs from the command FIFO's read pointer
synchronizer through cmd_ready into rsp_word.

A scratch reading of both netlists by the rule that no register kept through
an asynchronous reset may take its data, enable, synchronous reset or RAM
write inputs from a register that the reset clears while the clock runs
found, on 705397e, the staging pointers, the delivered count, the hold FIFO
and the register master fed from asynchronously cleared registers. On
a9ca88d the only bridge_clk findings in the bridge and report units are the
first flops of the reset synchronizers and the DQ input registers feeding
cmd_word0 and the command FIFO's write data under rst_hard. Those are read
only in a command read whose command the FIFO flush of the same reset
discards.

4 Not Checked
-------------

The whole-device place and route and the release checks were not run, so
the reset synchronizers and the new crossing sources have no routed
figures. ``make unit`` was run only for the bridge and telemetry benches.
The core_clk side of the ordered buffer still clears its pointers
asynchronously on rst_bridge, and commit_ptr, commit_count and commit_gray
take write_commit, which rst_core clears asynchronously. These are outside
this change.
