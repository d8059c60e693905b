Netlist Run of tel_formats
==========================

1 First Difference
------------------

The short case tel_formats passes on the RTL but failed on the synth_ecp5
netlists of 4ef9d64 (with the carry map) and 0271efd (without it), each
run by ``scripts/netlist_smoke.py --case tests/cases/top/tel_formats.case``.
The RTL was run again without ``tb/atw_tb_fastboot.sv``, as the netlist
build is, and the two captures were compared line by line. Both runs
time out the boot poll at the same instant:

.. code-block:: text

   FX3RST 1356306.758 0
   ERR 1457306.758 tb register poll timed out
   ERR 1557306.758 tb register read status
   ERR 1657306.758 tb register write status
   ERR 1759306.758 tb register write status

The bridge reads its first command at 2,667.8 us in both. The first line
that differs is the response to that command:

.. code-block:: text

   RTL      RSPWR 2668085.040 1
            RSP 2668095.039 1 0 0000 41545731
   netlist  RSPWR 2668085.040 0
            ERR 2668085.040 fx3 response does not start with marker 0xD
            RSP 2668095.039 0 0 0000 00000000

The timing is the same to the picosecond and every word is zero, so the
FX3 model never saw the FPGA drive DQ.

2 Causes in the Testbench
-------------------------

Two faults of the netlist mode (ATW_NETLIST) caused the failure. Neither
is in the RTL or the netlist.

The testbench had no name for the DQ enable in a netlist and passed an X to
``tb/atw_tb_fx3_link.sv``, which then took any pin value that the FX3 does
not drive as the FPGA's. Verilator keeps two states, so the X became 0 and
``pin_drive === 1'bx`` was false. A five-line bench shows it:

.. code-block:: text

   Verilator 5.046  fpga on, fx3 off: fpga_drive=0 pad=a seen=0
   Icarus           fpga on, fx3 off: fpga_drive=1 pad=a seen=a

The link therefore never passed the FPGA's words to the FX3. The
testbench now takes the DQ enable from the T input of the bit 0 pad cell
(``dut.\u_bridge.u_bridge.g_dq[0].u_pad .T``), whose instance name the
netlist keeps. The MDIO enables are taken from their pad cells in the same
way, which also turns on the MDIO contention check in a netlist.

The fastboot module binds to ``atw_fx3_reset``, which a flat netlist does
not contain, so the FX3 reset and the PLL B qualification take their full
2.7 ms there. The boot poll of a case without ``option full_timers`` waits
600 us only, and the register writes of the boot and of the case then
timed out while the bridge was still in reset. ``scripts/netlist_smoke.py``
now runs every case with the full-timer boot wait.

The netlist smoke case reads no register and its bridge stays in reset,
which is why it passed with both faults.

3 Results
---------

The runs are compared in the table below. The netlist is that of 4ef9d64
(``net4ef9.json``), built in 890 s with ``--jobs 2``.

=================================  =========  ===========  ========  =======
Run                                Simulated  Frames sent  Reports   Result
                                                on
=================================  =========  ===========  ========  =======
RTL, fastboot (short suite)        240.8 us   63           70        pass
RTL, full timers, 600 us boot      2,739 us   21           42        fail
RTL, full timers, 4 ms boot        2,783 us   63           70        pass
Netlist, before                    4,000 us   49           1,776     fail
Netlist, after                     2,781 us   63           70        fail
=================================  =========  ===========  ========  =======

After the fix the testbench passes on the netlist. The 63 frames at the
pins equal those of the RTL with full timers in content and time, and the
26 register responses and 13 counter values are equal too. The counter
reads come 1.9 us earlier, because the reports ahead of them are shorter.
The checker still fails with 20 failures, from two sources.

Reports 0 to 55 (the layer 2 keys of the flooded frames) are equal word for
word. Reports 56 to 69, the keyed frames sent after the POSTCARD_PERIOD
write, differ. The netlist gives every one of them a layer 2 key and no
hop records, where the RTL gives IPv4 and IPv6 keys and the records of the
shim:

.. code-block:: text

   RTL      REP 2753386.800 a5020010 00000038 01000000 00014500 0028eb09 00000741 00020000 c0a80001 c0a80002 0604d200 ...
   netlist  REP 2753206.817 a5020010 00000038 00000000 00014500 0028eb09 00000741 00020000 02000000 00060200 00000005 0800...

The layer 2 key of the netlist carries EtherType 0x0800, yet its key type
is 0. In ``atw_lookup_parser`` the key and its type are chosen by one test
of ``rec_type`` against 0x0800 and registered in the same cycle, so the
netlist run shows a value that the RTL cannot produce. Frame 9, whose shim
the RTL accepts, gets EtherType 0x88B5 in its key, so the shim test failed
too. The frames themselves leave with their records pushed as in the RTL.

The other failure is the restart flag of report 0, which the checker
accepts only after a core_clk reset line (RSTX) in the capture. The netlist
mode writes no RSTX lines, so this failure follows from the capture and not
from the report, which equals the RTL's.

4 Not Found and Not Run
-----------------------

The cause of the key difference was not found. Two explanations fit the
evidence and neither was tested: a fault in the netlist's logic for the
parser's equality tests, or an ordering race in the Verilator run of the
netlist between flops that the RTL updates on one edge. The netlist of
0271efd, synthesized without the carry map, was then run with the fixed
testbench (``scripts/netlist_smoke.py --case
tests/cases/top/tel_formats.case``, 651 s to build, 2,781.0 us simulated).
Its testbench passes and the checker finds the same 20 failures: 70 reports
with reports 56 to 69 matching no copy of the model, 14 predicted reports
not received and the restart flag of report 0, The netlist of 4ef9d64 synthesized without the carry map
(plain ``synth_ecp5 -nowidelut``) fails the same way, with reports 56 to 69
matching no copy, so the carry map is not the cause of the difference. No unit was
synthesized alone, and the Icarus netlist run was not repeated. With the
36-bit EBR halves swapped the same netlist sent on no frame and received no
report (65 failures), as the script requires.

5 Cause in the EBR Model
------------------------

The key fields were lost in the testbench's DP16KD model, not in the
netlist. The unit was found by mixed simulation. The RTL testbench (with
fastboot) was built with ``atw_tel_meta`` alone replaced by its
``synth_ecp5 -nowidelut`` netlist on the same model, and it failed as the
whole netlist does, with reports 56 to 69 matching no copy of the model.
The capture units' own check of the metadata against their header walk
fired there, and it never fires on the RTL:

.. code-block:: text

   ERROR atw_tel_capture 5: header walk 01, metadata 00
   ERROR atw_tel_capture 1: header walk 61, metadata 00
   ERROR atw_tel_capture 3: header walk 7e, metadata 00

A probe on the metadata read of the telemetry stage gives the first signal
that differs, the read of the first keyed frame. The parse result written
before it is the same in both runs (key type 1, no shim):

.. code-block:: text

   RTL     185153.2 meta read port 5 slot 0 fields 01 hash 62eec574
   mixed   185153.2 meta read port 5 slot 0 fields 00 hash 0002c574

Each metadata bank clears its read register in every cycle in which it is
not read, and Yosys maps each bank to three 512 x 36 EBRs with that clear
on RSTB as a synchronous read reset. The model cleared DOB alone, and only
on the rising edge of RSTB. A read followed by an idle cycle raises RSTB
just after the read edge, so bits 18 to 35 of every EBR were cleared
before the capture unit registered them, while bits 0 to 17 kept the word.
The fields at bits 96 to 103 (key type, hop count, shim and bad shim flags)
lie in the upper half of the third EBR and always read 0, so every keyed
frame was walked as a layer 2 frame without a shim. The flooded frames of
reports 0 to 55 have zero fields, which is why they matched. Of the 192
DP16KD cells of the netlist only the nine of the metadata banks drive a
read reset.

The model now clears the read latch at every clock edge with the reset
high, whatever the clock enable, and in 512 x 36 mode RSTB clears both
halves, as the Yosys memory map of a PDPW16KD assumes. The hardware
behaviour was taken from that map and was not checked otherwise. A reset of
an output register, or RSTA in 512 x 36 mode, prints an ERROR line, and
``scripts/netlist_smoke.py`` now fails on any ERROR line in ``sim.log``.
The flow test ``tests/flow/test_dp16kd_model.py`` runs a 72-bit RAM with
the same read reset against its netlist on the model. It passes on the
fixed model and fails with the reset ignored, and on the old model 1,758
of its 2,479 compared cycles differ.

6 Results After the Fix
-----------------------

The runs below are compared by their checker results. The netlist of
7a9e2c8 is the same file, byte for byte, as that of 4ef9d64.

======================================  ========  ===========  ==========
Run                                     Reports   Failures     Result
======================================  ========  ===========  ==========
Mixed, atw_tel_meta netlist, old model  70        19           fail
Mixed, atw_tel_meta netlist, new model  70        0            pass
Netlist, old model                      70        20           fail
Netlist, new model                      70        1            fail
Netlist, new model, reset log           70        0            pass
======================================  ========  ===========  ==========

The one failure left by the new model was the restart flag of report 0,
because the netlist mode logged no reset edges. The names of the five
top-level reset nets (por_core, rst_core, rst_pkt, rst_bridge and
rst_tx_request) survive in the flat netlist, so the testbench now logs
their edges there too, and the checker finds the core_clk release at
43,550.7 ns ahead of that report. The last row is the run of
``scripts/netlist_smoke.py --case tests/cases/top/tel_formats.case --jobs
2`` on the netlist of 7a9e2c8 (886 s to build, 2,782.9 us simulated in
327 s):

.. code-block:: text

   reports received 70 (63 digest, 7 postcards), visible gaps 0
   CHECK PASS 0 failures
   ok     the smoke case fails with the 36-bit EBR halves swapped, as it must
   netlist: 1 passed, 0 failed

Against the RTL run with full timers and the 4 ms boot, all 70 reports are
equal word for word, as are the 26 register responses, the 13 counter
values and every frame line, each at the same time to the picosecond. The
swapped-halves run still sends on no frame and receives no report (65
failures). A run whose log was given one model ERROR line, with an
otherwise passing capture, was failed by the runner.

The mixed runs were built with Verilator from the RTL file list, with
``rtl/tel/atw_tel_meta.v`` left out and its netlist, ``cells_sim.v`` and
the model added. The script that built them is not in the project. The
default netlist smoke case passes on the same build (9 frames, 0
failures). The short suite gives 72 passed and meet_digest_drop failed, as
listed, in 757 s with three jobs. The Icarus netlist run and ``make
netlist`` (with ``scripts/check_ebr_halves.py``) were not run. The
Icarus suite's netlist run counts only ``ERROR atw_`` lines, so it does not
see the model's ERROR lines.
