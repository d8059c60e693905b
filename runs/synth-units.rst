Resources by Unit, Commit e4f01b1
=================================

The whole image at commit e4f01b1 was synthesized by ``make synth``, which
runs the flat synthesis of ``flow/synth.tcl`` and a hierarchical one of
``flow/synth_units.tcl`` (``synth_ecp5 -nowidelut -noflatten``) side by
side. The flat netlist, which is the one placed, counts 67,123 LUT4
equivalents (80.3 % of 83,640, CCU2C and DPR16X4 counted as two LUT4 each),
49,870 flip-flops and 199 of 208 EBR. The hierarchical run counts 68,544
LUT4 equivalents and 50,434 flip-flops, because it cannot optimize across
unit boundaries. Its figures per top-level instance are given below.

.. code-block:: text

   Instance       Module               LUT4    CCU2C  DPR16X4     LUTs       FF      EBR
   -------------------------------------------------------------------------------------
   u_bridge       atw_bridge_top        596       31       66      790      689        0
   u_buffer       atw_buffer           9400     1603      354    13314     8810       69
   u_clocks       atw_clocks              0        0        0        0        0        0
   u_digest       atw_digest_top       4930      329       35     5658     3686       48
   u_egress       atw_egress_path     12441     1304        0    15049    13919        8
   u_lookup       atw_lookup           4103       99       47     4395     3706       16
     .u_parser    atw_lookup_parser     2878       32        0     2942     2299        0
     .u_table     atw_lookup_table     1051       37        0     1125     1068       16
   u_mdio         atw_mdio              100       10        0      120      102        0
   u_regs         atw_regs             3292      884        0     5060     2412        1
     .u_stats     atw_stats            2599      872        0     4343     1916        1
   u_report       atw_report            463      118        9      717      676       16
   u_resets       atw_resets             51       22        0       95       67        0
   u_rx           atw_rx_path          6563      828      416     9051    10723       32
   u_tel_stage    atw_tel_stage       10932      608      898    13944     5376        9
   u_time         atw_time              123      108        0      339      164        0
   (top level)    atwater_top            12        0        0       12      104        0
   total                              53006     5944     1825    68544    50434      199
   

The same figures against the rows of the requirements' estimate table are
given below. The estimates are estimates, and the design was neither padded
nor cut to meet them.

.. code-block:: text

   Estimate row                                    LUTs    est.   EBR  est.  instances
   RGMII MAC, FIFOs, counters (8)                  9051   16000    32    16  u_rx
   Parser, flow key, hashing, learning table       4395    6000    16    16  u_lookup
   Shared buffer, queue manager, scheduler        13314    5000    69    56  u_buffer
   Egress rewrite, timestamp, depth (8)           15049   14400     8     8  u_egress
   Digest change detector, Bloom suppression       5658    4000    48    24  u_digest
   Sampler, report builder, ordered buffer        14661    3000    25    16  u_tel_stage, u_report
   Bridge port, registers, time, statistics        6309    3500     1     8  u_bridge, u_regs, u_time, u_mdio

The shared buffer is 2.7 times its estimate; its split by block was not
measured. The sampler, report builder and ordered
buffer row is almost five times its estimate: each of the eight capture units
takes about 1,180 LUT4 with four staging slots, against about 300 aimed at.
The receive path grew from 6,307 to 11,451 TRELLIS_COMB in the header
prefetch of each port (out of context), and stays below its estimate. After
packing, nextpnr counted 79,197 TRELLIS_COMB (94 %) for this netlist.
