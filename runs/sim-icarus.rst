Icarus Runs: Four-State and Netlist Smoke
=========================================

1 Four-State Run
----------------

``tests/cases/icarus/four_state.case`` runs the RTL in Icarus Verilog 13,
where X and Z are kept. The PHYs ignore phy_reset_n, so no register access is
needed, and from 12 us on (PLL A locks at about 2.6 us) every output of the
top except the bidirectional MDIO and DQ pins is sampled every 3.7 ns and
must be 0 or 1. Three frames are then forwarded at 150 us. The run passed:

.. code-block:: text

   PASS   four_state
            tb PASS, 164.5 us simulated in 70 s
            frames sent 3, transmitted 9

No output was unknown at any sample, including fx3_slcs_n and the other bridge
outputs, which stay in reset for the whole run because the FX3 is held in
reset for 1.31 ms. The check was shown to fire by running the same case with
``+xcheck_demo``, which forces X onto fx3_slwr_n for 100 ns after the check
is enabled:

.. code-block:: text

   XVAL 13001.800 txc 00000000 ctl 00000000 txd 00000000 mdc 00 prst 00000000 fx3 1x111 00 0
   ERROR: 13001.800 ns tb unknown value on a top-level output

2 Netlist Smoke Run
-------------------

The same traffic is run on the synthesized netlist by
``tests/cases/icarus/netlist_smoke.case``. The netlist comes from
``synth_ecp5 -top atwater_top -nowidelut`` with the SYNTHESIS define, as in the
flow, written with ``write_verilog -noattr``, and is simulated with Yosys's
``cells_sim.v`` read from the Yosys data directory. That file includes
``cells_ff.vh`` and ``cells_io.vh`` twice, once through ``common_sim.vh``,
which Icarus rejects, so two empty stand-ins placed ahead on the include path
drop both. The runner first checks that the netlist uses none of the cells of
those two files (it uses TRELLIS_FF and TRELLIS_IO directly).

The netlist holds 33,170 LUT4, 27,601 TRELLIS_FF, 4,144 CCU2C, 431
TRELLIS_DPR16X4 and 127 DP16KD cells, plus the 40 IDDRX1F, 48 ODDRX1F, 40
DELAYG and 2 EHXPLLL cells taken from ``tb/prims`` (figures of the first
netlist). Synthesis takes 4
minutes, Icarus takes 17 minutes to compile the netlist with the testbench,
and the run of 163 us takes about 25 minutes.

The first run failed:

.. code-block:: text

   XVAL 43852.400 txc 11111111 ctl xxxxxxxx txd XXXXXXXX mdc 00 prst 00000000 fx3 11111 00 0
   ERROR: 43852.400 ns tb unknown value on a top-level output
   TB_RESULT FAIL errors=1 time_ns=162800.0 gray_checks=0

No frame left the switch, and TX_CTL and TXD of every port went unknown at
43.9 us. The cause is in the testbench setup: ``cells_sim.v`` declares DP16KD
only as a blackbox, so the 127 block RAMs of the netlist drove nothing. The
fix is the model ``tb/atw_tb_dp16kd.v`` (36-bit mode with port A writing and
port B reading, 18-, 9- and 4-bit modes with 9-bit byte enables on the low
address bits, zero initial contents) and a ``chtype -map DP16KD
atw_tb_dp16kd`` step before ``write_verilog``. Its 36-bit mode was checked on
a write and read-back of two words. The second attempt stopped in Icarus
elaboration because the model lacked the INITVAL parameters, and the third
because the top had meanwhile gained four DCCA cells, for which
``tb/prims/DCCA.v`` was then written.

3 Status
--------

The four-state run passed. The fourth netlist attempt compiled and had been
simulating for 30 minutes when this record was written, with its output
going to build/tb/runs/netlist/netlist_smoke. Its outcome is not recorded
here, so the netlist smoke test counts as not passed.

4 Four-State Run with the Telemetry Units
-----------------------------------------

The four-state case was run again with ``python3 scripts/sim/run_suite.py
--suite icarus --only four_state`` on a clean checkout of commit e4f01b1, with
the telemetry units in the top. It passed (``sim: 1 passed, 0 failed``, 172 s),
so no control output was unknown after reset. The netlist smoke test now runs
in Verilator and is recorded in ``runs/sim-netlist.rst``.
