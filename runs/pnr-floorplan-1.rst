Floorplan Trial on the Sixth Run's Netlist
==========================================

The netlist of the sixth whole-device run (commit 8cb10c5, no telemetry) was
placed and routed again with the regions of ``flow/floorplan.py``: each pair
of receive ports and each pair of egress ports is held in a 34-column region
between its pins and the centre, with EBR and I/O cells left free. The
command was that of ``flow/pnr_seeds.py`` (analytic placer, density 0.7,
router2) with ``--pre-place flow/floorplan.py``, on seeds 1 and 2. The region
assignment was confirmed in the log (3,166 cells in the region of receive
ports 0 and 1, about 6,500 in each egress region).

Both seeds routed with no hold violation, and core_clk became worse.

==========  ======  ===============  ===============
Clock       Target  Seed 1, regions  Seed 2, regions
==========  ======  ===============  ===============
core_clk    100     77.62            70.67
tx_clk      125     128.98           136.97
pkt_clk     62.5    89.56            79.85
bridge_clk  100     142.73           129.47
==========  ======  ===============  ===============

Against run 6 (core_clk 89.05 and 83.42 MHz on the same seeds) the limiting
path is now the receive arbiter's loop, from a port's synchronized commit
count through the pick logic to the read enable of receive port 7, with 2.0
to 2.2 ns of logic and 10.7 to 12.1 ns of routing. Holding the ports at the
edges makes that single-cycle loop cross the device twice, as the report
shows:

.. code-block:: text

   Source u_rx.g_port[5].u_port.u_sync_commit.sync_TRELLIS_FF_DI_Q...
   Sink   u_rx.g_port[7].u_port.u_ram.rd_en_LUT4_Z_C_TRELLIS_FF_Q.DI
   2.02 ns logic, 12.14 ns routing

A floorplan therefore helps only once every path between a port and the
central units is registered at both ends. The receive arbiter's pick is being
registered with a header prefetch in each port, and the floorplan is to be
tried again on that netlist. It is not used by default.
