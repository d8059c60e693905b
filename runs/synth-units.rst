Resources by Unit, Commit 4db2e79
=================================

The whole image at commit 4db2e79 was synthesized by ``make synth``, which
runs the flat synthesis of ``flow/synth.tcl`` and a hierarchical one of
``flow/synth_units.tcl`` (``synth_ecp5 -nowidelut -noflatten``) side by
side. The flat netlist, which is the one placed, counts 57,505 LUT4
equivalents (68.8 % of 83,640, CCU2C and DPR16X4 counted as two LUT4 each),
51,284 flip-flops and 207 of 208 EBR. After packing, nextpnr counts 66,991
TRELLIS_COMB (80 %), against 79,197 (94 %) at commit e4f01b1. A DPR16X4 takes
six TRELLIS_COMB (four RAM LUTs and the two LUTs of its write slice), so the
count of distributed RAM weighs three times more in the packed figure than
in the LUT4 equivalents. The hierarchical run counts 58,733 LUT4 equivalents
and 52,756 flip-flops, because it cannot optimize across unit boundaries.
Its figures per top-level instance are given below.

.. code-block:: text

   Instance       Module               LUT4    CCU2C  DPR16X4     LUTs       FF      EBR
   -------------------------------------------------------------------------------------
   u_bridge       atw_bridge_top        596       31       66      790      689        0
   u_buffer       atw_buffer           6919     1339      482    10561     6948       69
   u_clocks       atw_clocks              0        0        0        0        0        0
   u_digest       atw_digest_top       4181      212       35     4675     3918       48
   u_egress       atw_egress_path     12307     1544        0    15395    14263        8
   u_lookup       atw_lookup           4103       99       47     4395     3706       16
     .u_parser    atw_lookup_parser     2878       32        0     2942     2299        0
     .u_table     atw_lookup_table     1051       37        0     1125     1068       16
   u_mdio         atw_mdio              100       10        0      120      102        0
   u_regs         atw_regs             1109      884        0     2877     3724        1
     .u_stats     atw_stats             416      872        0     2160     3228        1
   u_report       atw_report            463      118        9      717      676       16
   u_resets       atw_resets             51       22        0       95       67        0
   u_rx           atw_rx_path          5726      852      208     7846     9475       32
   u_tel_stage    atw_tel_stage        9187      476      386    10911     8920       17
   u_time         atw_time              123      108        0      339      164        0
   (top level)    atwater_top            12        0        0       12      104        0
   total                              44877     5695     1233    58733    52756      207
   

The same figures against the rows of the requirements' estimate table are
given below. The estimates are estimates, and the design was neither padded
nor cut to meet them.

.. code-block:: text

   Estimate row                                    LUTs    est.   EBR  est.  instances
   RGMII MAC, FIFOs, counters (8)                  7846   16000    32    16  u_rx
   Parser, flow key, hashing, learning table       4395    6000    16    16  u_lookup
   Shared buffer, queue manager, scheduler        10561    5000    69    56  u_buffer
   Egress rewrite, timestamp, depth (8)           15395   14400     8     8  u_egress
   Digest change detector, Bloom suppression       4675    4000    48    24  u_digest
   Sampler, report builder, ordered buffer        11628    3000    33    16  u_tel_stage, u_report
   Bridge port, registers, time, statistics        4126    3500     1     8  u_bridge, u_regs, u_time, u_mdio

The reductions since e4f01b1 come from these changes, each recorded with its
unit run: the staging RAM of each capture unit in one EBR with a record queue
(``runs/synth-capture.rst``), the stamp and header tables of the receive
ports at 32 entries (``runs/ooc-rx-tables.rst``), the buffer's counters,
scheduler, head entries and store select (buffer chapter, section 11), the
statistics accumulators built from carry cells with the sweep clear inside
them (``runs/synth-stats.rst``), and the digest unit's forwarding and bin
logic (``runs/digest-area.rst``). The grant phase correction added 240 CCU2C
and about 340 flip-flops to the egress path (``runs/sim-tx-phase.rst``). The shared
buffer is still twice its estimate and the telemetry row almost four times,
because each of the eight capture units keeps its word ring (16 x 128 bits in
distributed RAM) and walker.
