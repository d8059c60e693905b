Out-of-Context Unit Timing
==========================

1 Method
--------

Each unit is synthesized alone with ``synth_ecp5 -nowidelut`` from the files
of the design, and placed and routed by ``nextpnr-ecp5 --out-of-context
--placer static`` (the heap placer for atw_tel_stage, on which the static
placer does not converge) on the LFE5U-85F, speed grade 8, CABGA381, on seeds
1 and 2 side by side. Every clock input is constrained a third above its
rate: core_clk and bridge_clk at 133 MHz, tx_clk and the receive clocks at
167 MHz, pkt_clk at 83 MHz. IDDRX1F, ODDRX1F and DELAYG can only be placed
next to a pin, so they are replaced by fabric stand-ins, and the bridge is
read without its pads. The I/O registers are therefore timed as fabric
flip-flops, and the pad paths are left to the I/O budgets.

The table is written by ``flow/ooc.py`` (``make ooc``). A missing unit file,
a failed run, a clock without a target or an Fmax line, and a clock below its
target are shown as failures.

2 Results
---------

The table was read from the logs of the last runs. atw_tel_stage was run on
commit 289fa29, whose RTL is that of 1bf812d, and every other unit on the tree
of e090a4e, which differs from it only in the capture unit (14 minutes for
all units, 5 for the stage alone). The receive clocks of
atw_rx_path share one row, which gives the slowest of the eight. The figures
are given below.

===============  ========================  ==========  ==========  ==========  ========================================
Unit             Clock                     Target MHz  Seed 1 MHz  Seed 2 MHz  Result
===============  ========================  ==========  ==========  ==========  ========================================
atw_rx_path      core_clk                  133         164.2       162.1       met
atw_rx_path      rgmii_rxc[0..7], slowest  167         205.3       208.4       met
atw_lookup       core_clk                  133         134.8       142.6       met
atw_lookup       pkt_clk                   83          120.7       114.0       met
atw_buffer       core_clk                  133         140.7       135.3       met
atw_buffer       pkt_clk                   83          107.0       102.8       met
atw_egress_path  core_clk                  133         148.8       157.7       met
atw_egress_path  tx_clk                    167         182.4       181.2       met
atw_bridge_top   bridge_clk                133         183.2       184.3       met
atw_bridge_top   core_clk                  133         206.1       226.1       met
atw_regs         core_clk                  133         148.2       143.7       met
atw_digest_top   core_clk                  133         147.0       128.2       seed 2 below target
atw_digest_top   pkt_clk                   83          110.8       117.0       met
atw_tel_stage    core_clk                  133         115.3       126.2       seed 1 below target, seed 2 below target
atw_report       bridge_clk                133         192.5       171.5       met
atw_report       core_clk                  133         147.6       156.0       met
===============  ========================  ==========  ==========  ==========  ========================================

3 Worst Paths
-------------

The stage unit's worst paths run from the report request register through
the capture unit's record queue move into the enables of its 128-bit places
(seed 1, 1.29 + 7.38 ns) and from the registered egress observation of port
7 into its walk (seed 2, 1.65 + 6.27 ns). With the register stage on the
observed egress interface (52942ee) the unit holds 2,280 more flip-flops,
and out of context, where its inputs are unplaced ports, it fell from
125.6 and 133.0 MHz on 0f7e08f to the figures above; the register is there
for the distance to the buffer and the egress ports on the whole device,
which this run does not have. The digest unit's core_clk path on seed 2 runs
from the tag queue pointers through their difference into dg_ev_accept and
the event FIFO write (7.8 ns). Hold was not examined.

