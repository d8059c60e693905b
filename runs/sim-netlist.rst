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
the RTL. The testbench takes the DQ and MDIO enables from the T inputs of
the pad cells, which keep their instance names in the netlist. The smoke
case ends while the bridge is still held in reset (the FX3 reset lasts
1.31 ms), so it reads no register. A case with a boot is run with the
full-timer wait, because the fastboot module cannot bind to a flat netlist
(``runs/netlist-tel-formats.rst``).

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

7 Half Order of the 36-bit EBR
------------------------------

A 36-bit EBR is written through port A and read through port B, and each
port carries half of the word on its own pins (DIA and DOA, DIB and DOB).
The two tools read for this record name the halves differently, as listed
below.

==================================  ==================  ==================
Path                                Bits 17:0 on        Bits 35:18 on
==================================  ==================  ==================
Yosys 0.69, 36-bit memory to        DIA, DOA            DIB, DOB
DP16KD (lattice brams_map_16kd.v)
nextpnr 0.11.1, PDPW16KD lowered    DIA, DOB            DIB, DOA
to DP16KD (ecp5 pack.cc)
Yosys ECP5 map before               DIA, DOA            DIB, DOB
memory_libmap, through PDPW16KD
and the nextpnr lowering
==================================  ==================  ==================

The older Yosys map wired the PDPW16KD's DO 17:0 to data bits 35:18, so
after nextpnr's lowering data bits 17:0 came out on DOA there too. The two
orders differ only in the pin names of the PDPW16KD primitive, which this
design does not instantiate. ``cells_sim.v`` declares DP16KD only as a
blackbox, so no Yosys cell model says which half the silicon returns on
DOA. The netlist run uses ``tb/atw_tb_dp16kd.v``, which reads the word back
onto {DOB, DOA}, the Yosys order, and it therefore cannot reveal the order
of the silicon either.

The flattened synthesis of the RTL of 568540e (``flow/synth.tcl``) has 74
DP16KD in 36-bit mode and no PDPW16KD: the 32 receive FIFO tiles placed by
hand, the 8 TX FIFOs, 16 queue RAMs, 8 staging RAMs, 9 metadata banks and
the statistics counter RAM. Every one has bits 17:0 on DIA and DOA, read from
the netlist (for the TX FIFO, wr_data[0] on DIA0, wr_data[18] on DIB0,
rd_data[0] on DOA0 and rd_data[18] on DOB0).

``scripts/check_ebr_halves.py`` places the receive FIFO RAM, the 36-bit TX
FIFO and one PDPW16KD in a small design with nextpnr, then reads the RTL bit
of every data pin from the routed netlist and follows each pin's net into
the textcfg through the pin's fixed connection in the Trellis database (for
example ``.fixed_conn E2_JF4 JDOA16_EBR`` in MIB_EBR4 and the arc from JF4
in the CIB tile two columns east). On 8777da7, with its summary line reworded
as committed next, it passed in 6 s:

.. code-block:: text

   u_pd                     X120/Y22/EBR3  36 write and 36 read pins checked against the lowered order, 72 found in the textcfg
   u_rx.g_tile[0].u_tile    X111/Y22/EBR3  36 write and 36 read pins checked against the yosys order, 72 found in the textcfg
   u_rx.g_tile[1].u_tile    X118/Y22/EBR2  36 write and 36 read pins checked against the yosys order, 72 found in the textcfg
   u_rx.g_tile[2].u_tile    X114/Y22/EBR0  36 write and 36 read pins checked against the yosys order, 72 found in the textcfg
   u_rx.g_tile[3].u_tile    X109/Y22/EBR2  20 write and 20 read pins checked against the yosys order, 40 found in the textcfg
   u_tx.mem.0.0             X116/Y22/EBR1  36 write and 36 read pins checked against the yosys order, 72 found in the textcfg
   textcfg: 6 EBR in MODE PDPW16KD with DATA_WIDTH_R 36
   PASS   ebr_halves
   ebr halves: 1 passed, 0 failed

Every 36-bit EBR is set to the same PDPW16KD mode in the bitstream, however
it was written in the netlist, so the half order of the bitstream is set by
the routing alone, and it carries bits 17:0 on DIA and DOA in every tile of
this design. The RTL is right in the bitstream if the silicon returns on DOA
the half written through DIA, which every open-source path above assumes.
No RTL change was made, and this was not checked on a device.

With the read halves of the receive FIFO RAM exchanged in a copy of
``atw_rx_fifo_ram.v`` (``tests/flow/test_ebr_halves.py``) the check failed:

.. code-block:: text

   FAIL u_rx.g_tile[0].u_tile: DOA0 carries rx_rd[18], the yosys order puts rx_rd[0] there
   ebr halves: 0 passed, 1 failed

The flow tests also exchange the write halves, and ``make flow-test`` passed
79 tests on 8777da7 in 275 s. ``make netlist`` now runs the check after the
smoke run.

The smoke run itself now runs the case a second time on the same build with
``+atw_dp16kd_swap_halves``, which makes the DP16KD model read every 36-bit
word back onto {DOA, DOB}, and fails unless that run fails. On the netlist of
the RTL of 568540e, with the testbench and scripts of 8777da7 and a load
average of about 11, it gave:

.. code-block:: text

   built netlist simulation in 755 s
   PASS   netlist_smoke
            tb PASS, 164.6 us simulated in 20 s
            CHECK PASS 0 failures
   FAIL   netlist_smoke_swapped_halves
            frames sent 3, transmitted 0
            CHECK FAIL 9 failures
   ok     the smoke case fails with the 36-bit EBR halves swapped, as it must
   netlist: 1 passed, 0 failed

This shows that the netlist run sees a cell model and a netlist that
disagree on the order, not which order the device has.
