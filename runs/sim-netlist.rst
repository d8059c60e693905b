Netlist Smoke Run in Verilator
==============================

1 Method
--------

``make netlist`` (``scripts/netlist_smoke.py``) takes the synth_ecp5 netlist
of the flow (``build/synth/atwater.json``), so the netlist is never
synthesized a second time, and writes it with ``write_verilog -noattr``. It
then builds the top-level testbench around it in Verilator with the ECP5 cell
models of the Yosys installation (``cells_sim.v`` from ``yosys-config
--datdir``, read in place with NO_INCLUDES), the primitives of ``tb/prims``
that Yosys does not model, and ``tb/atw_tb_dp16kd.v``. The smoke case
``tests/cases/icarus/netlist_smoke.case`` is run, and the capture is compared
with the reference model by ``scripts/sim/atw_check.py``.

Two cell types are renamed before the netlist is written, and the cells
used are listed so that a cell without a model stops the run. They are given
below.

==============  ===============  ===========================================
Netlist cell    Simulated as     Reason
==============  ===============  ===========================================
DP16KD          atw_tb_dp16kd    ``cells_sim.v`` has DP16KD only as a
                                 blackbox
TRELLIS_IO      BB               Verilator rejects the Yosys model (it
(BIDIR)                          compares T with z, which makes T a tristate
                                 at the top level). The runner stops if any
                                 TRELLIS_IO is not bidirectional
==============  ===============  ===========================================

Verilator keeps two states, so the ``xcheck`` directive of the case cannot
see an unknown value here. The four-state check stays with the Icarus run of
the RTL. The testbench has no name for the DQ enable in a netlist, so
contention on DQ is not checked either, and the bridge is held in reset for
the whole case in any event (the FX3 reset lasts 1.31 ms).

2 Runs
------

The first build stopped in Verilator on the pads:

.. code-block:: text

   %Error-UNSUPPORTED: netlist.v:72407:6: Unsupported: tristate in top-level IO: 'T'
   %Error: Exiting due to 34 error(s)

With the pads mapped to BB the build and the run passed. That netlist came
from a synthesis of the working tree, not of a commit. The runs are listed
below.

==============================  ========  =========  ========  ================
Netlist                         Build     Simulated  Result    Load average
==============================  ========  =========  ========  ================
Working tree, first run         9 min     18 s       pass      6 to 20
Same, port 0 TXD[0] tied low    50 min    111 s      fail      47 to 67
Commit c5cf48a                  see 3     see 3      see 3     47 to 67
==============================  ========  =========  ========  ================

The passing run reported:

.. code-block:: text

   TB_RESULT PASS errors=0 time_ns=164600.0 gray_checks=0
   frames sent 3, transmitted 9
   hop latency error ns: min -4.0 mean -4.0 max -4.0 over 9 records
   pin-to-pin ns for 84-byte egress frames: min 1522.0 max 1562.0
   pin-to-pin ns for 100-byte egress frames: min 1682.0 max 1682.0
   CHECK PASS 0 failures

To show that the run fails on a broken netlist, the rising-edge input of the
ODDRX1F of port 0 TXD[0] was tied low with ``--edit "connect -port
u_egress.g_port[0].u_rgmii.g_txd[0].u_txd D0 1'b0"``. The run failed as
expected:

.. code-block:: text

   FAIL testbench: 155530.000 phy0 frame does not start with preamble
   FAIL testbench: 155538.000 phy0 bad preamble byte
   CHECK FAIL 94 failures
   netlist: 0 passed, 1 failed

3 Status
--------

The netlist smoke test passes on a netlist of the working tree, and fails on
the broken one, in minutes of simulation instead of the 25 minutes of Icarus.
The C++ compile of the netlist dominates, at 9 minutes on a lightly loaded
machine and 50 minutes at a load average above 47. The run on the netlist of
commit c5cf48a was started in a fresh clone at that load, and its outcome is
not recorded here, so the test has no result on a commit yet.

Run on Commit e4f01b1
---------------------

``make netlist`` was run on a clean checkout of commit e4f01b1, the image with
the telemetry units, on the netlist of that checkout's ``make synth``. The
Verilator build of the netlist took 1,558 s on the shared machine and the
smoke case then simulated 164.6 us in 57 s. It passed:

.. code-block:: text

   PASS   netlist_smoke
            tb PASS, 164.6 us simulated in 57 s
            hop latency error ns: min -2.0 mean 1.6 max 2.0 over 9 records
            CHECK PASS 0 failures
   netlist: 1 passed, 0 failed

The smoke case sends no telemetry traffic, so no report crosses the netlist.

4 Run on Commit c0e23cb
-----------------------

``make netlist`` was run on the synthesized netlist of c0e23cb, whose
receive FIFO and statistics block now place DP16KD tiles and CCU2C cells by
hand. The smoke case passed:

.. code-block:: text

   built netlist simulation in 1596 s
   PASS   netlist_smoke
            tb PASS, 164.6 us simulated in 38 s
            hop latency error ns: min 1.0 mean 1.0 max 1.0 over 9 records
            CHECK PASS 0 failures
   netlist: 1 passed, 0 failed

The build shared the machine with three nextpnr processes and the CI run.
Commit 3718aa4 only moves one declaration of the capture unit, and its
netlist was neither synthesized nor simulated.

5 Run on Commit c4bc37e
-----------------------

``make netlist JOBS=3`` was run on the synthesized netlist of c4bc37e, which
adds the same-cycle capture slot, the registered tag queue flag and the RX
FIFO reset count. The smoke case passed:

.. code-block:: text

   built netlist simulation in 721 s
   PASS   netlist_smoke
            tb PASS, 164.6 us simulated in 18 s
            hop latency error ns: min 1.0 mean 1.0 max 1.0 over 9 records
            CHECK PASS 0 failures
   elapsed 748 s
   netlist: 1 passed, 0 failed

The build shared the machine with about ten nextpnr processes. The merge
that follows (3e2fd3d) moves the buffer's read arbiter into a module of its
own, and its netlist was not simulated; the buffer was shown equal to the
one before by a Yosys equivalence check run once (buffer chapter, section
12).

6 Run on Commit 82f43cf
-----------------------

``make netlist JOBS=4`` was run on the synth_ecp5 netlist of 82f43cf, with
the store's DP16KD output registers modelled, beside six nextpnr processes.
The smoke case passed.

.. code-block:: text

   built netlist simulation in 679 s
   PASS   netlist_smoke
            tb PASS, 164.6 us simulated in 25 s
              hop latency error ns: min 1.0 mean 1.0 max 1.0 over 9 records
            CHECK PASS 0 failures
   elapsed 715 s
   netlist: 1 passed, 0 failed

The netlist of 297b8b0 passed in 880 s, in a run not recorded in this file.
