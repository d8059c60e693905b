Packed Area Cut Run
===================

1 Cause
-------

On 3e73c5c synthesis gives 50,240 LUT4, 6,626 CCU2C and 2,027 DPR16X4 over
the whole hierarchy, which is 75,654 LUT positions, but ``make pack`` packs
the image into 81,092 TRELLIS_COMB (96.9 %). The 5,438 positions in between
are CCU2C cells that nextpnr-ecp5 adds to the carry chains while packing.
A packed egress path shows them by name (``$nextpnr_CCU2C_*``): 208 feed-in
cells and 208 feed-out cells for 1,408 CCU2C of the netlist.

nextpnr adds a feed-in cell in front of every chain whose carry input is
connected to a net, a constant net included, and a feed-out cell behind
every chain whose last carry output is connected to a net, one without
loads included. The yosys map for ``$alu`` ties the first carry input to
the constant carry-in and leaves a net on the last carry output, so almost
every chain of the image took two more CCU2C after synthesis. Each costs two
TRELLIS_COMB.

2 Fix
-----

``flow/ccu2c_map.v`` maps every ``$alu`` wider than four bits in place of
the yosys map. A constant carry-in is made by a generate half below bit 0,
whose LUT4 reads 0 so that it never propagates, and whose LUT2 gives the
constant. The last carry is read as the sum of a pass half above the top
bit. ``flow/carry_ends.py`` then opens, in the JSON netlist, the carry input
of every CCU2C whose first half ignores it and the carry output of every
CCU2C without a load, so the packer adds neither cell. A chain with a carry
input from logic keeps its feed-in. The synthesis, unit count,
out-of-context and netlist smoke flows all use the map.
``scripts/netlist_smoke.py`` gives each opened output a net of its own
again, because Verilator rejects an output port tied to a constant.

The first layout put the pass half alone at the bottom of a new cell when
the data ended on an upper half. abc9 then dropped the equal term of every
odd-width greater-than compare (``c > d`` gave 1 for ``c == d``), although
the netlist before abc9 was equal to the RTL. The map now puts a
propagating half below the pass half, and the compare matrix of widths 2
to 12 (unsigned and signed compares, sums, differences, increments,
decrements and a sum with a carry-in from logic) is equal to the RTL by SAT.
The pack figures of that first layout (77,440 TRELLIS_COMB) are not used.

``tests/flow/test_carry_map.py`` synthesizes ``tests/cases/flow/carry_chains.v``
with the map, opens the chain ends and proves the netlist equal to the RTL
by SAT on the yosys cell models, with every opened carry input undefined.
The same proof fails on ``tests/cases/flow/ccu2c_map_swapped.v``, whose
generated constant is inverted, and on the first layout. The test also
checks that the packed count falls and that ``carry_ends.py`` rejects a
netlist without modules.

3 Results
---------

``make pack JOBS=2`` was run on 3e73c5c and on the branch. The figures are
given below.

=========================  ==========  ==========
Item                       3e73c5c     Carry map
=========================  ==========  ==========
LUT4                       50,240      50,419
CCU2C                      6,626       7,351
TRELLIS_DPR16X4            2,027       2,027
Flip-flops                 57,760      57,767
EBR                        199         199
Feed cells added by pack   5,438       460
TRELLIS_COMB after pack    81,092      77,743
TRELLIS_COMB share         96.9 %      92.9 %
=========================  ==========  ==========

The map adds 725 CCU2C for the generate and pass halves and the packer then
adds 230 cells in place of 2,719. Of those 230, 189 are the hand-placed
CCU2C adders of atw_stats, whose carry input is tied low and whose first
half adds. The rest were not traced. The cut is 3,349 TRELLIS_COMB, short of the 6,500
aimed at. No RTL was changed.

``carry_ends.py`` opened 1,069 carry inputs and 1,298 carry outputs, and
the reset, crossing and reset keep checks of ``make synth`` passed on the
new netlist.

4 Timing Out of Context
-----------------------

``flow/ooc.py --seeds 1 --jobs 2`` was run on every unit with the map
(e10c5db). Every clock met its target but the core_clk of atw_lookup on
seed 1, which gave 129.1 MHz against 133. Seeds 2 and 3 of that unit gave
151.8 and 145.0 MHz, and seeds 1 and 2 of 3e73c5c gave 135.7 and
140.2 MHz. The figures are given below.

===============  ========================  ==========  ==========  =============
Unit             Clock                     Target MHz  Seed 1 MHz  TRELLIS_COMB
===============  ========================  ==========  ==========  =============
atw_rx_path      core_clk                  133         142.9       9,895
atw_rx_path      rgmii_rxc[0..7], slowest  167         189.4
atw_lookup       core_clk                  133         129.1       4,676
atw_lookup       pkt_clk                   83          110.4
atw_buffer       core_clk                  133         142.1       15,025
atw_buffer       pkt_clk                   83          101.7
atw_egress_path  core_clk                  133         176.8       14,979
atw_egress_path  tx_clk                    167         174.5
atw_bridge_top   bridge_clk                133         170.7       1,021
atw_bridge_top   core_clk                  133         215.6
atw_regs         core_clk                  133         177.1       3,523
atw_digest_top   core_clk                  133         224.0       5,105
atw_digest_top   pkt_clk                   83          118.1
atw_tel_stage    core_clk                  133         137.2       22,478
atw_report       bridge_clk                133         177.9       767
atw_report       core_clk                  133         183.8
===============  ========================  ==========  ==========  =============

The lookup path of seed 1 runs from the request FIFO's synchronized read
pointer through its Gray decode and the five-bit fill subtraction into the
write pointer enable. Seed 2 has the same worst path::

   seed 1  Info: Max frequency for clock 'core_clk': 129.08 MHz (FAIL at 133.01 MHz)
           Info: 2.41 ns logic, 5.33 ns routing
   seed 2  Info: Max frequency for clock 'core_clk': 151.84 MHz (PASS at 133.01 MHz)
           Info: 2.41 ns logic, 4.17 ns routing

The logic of that path is the same on both seeds, and the carry cells on it
replace the feed-in and feed-out cells of the old chain, so the miss is
taken to come from placement. This was not traced further, and the miss
stands. atw_buffer core_clk, which missed on seed 1 in the table of
0271efd, met at 142.1 MHz. Seed 2 was not run for the other units.

5 Netlist Smoke Test
--------------------

``make netlist JOBS=2`` was run on the netlist of the branch, with its
opened chain ends. The smoke case passed, 9 records with a hop latency
error of 1.0 ns and 84-byte frames 1,658 to 1,690 ns pin to pin, and failed
with the 36-bit EBR halves swapped (9 failures), as it must. The build took
1,010 s. The case sends three frames, so it exercises only a small part of
the compares and adders of the image.

6 Not Run
---------

The unit benches and the short suite were not run, because no RTL changed.
Seed 2 was run for atw_lookup only. No unit was placed and routed on the
whole device.
