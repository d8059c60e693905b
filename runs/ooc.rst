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

The run took 12 minutes on commit daadc9c. The receive clocks of
atw_rx_path share one row, which gives the slowest of the eight. The figures
are given below.

===============  ========================  ==========  ==========  ==========  ========================================
Unit             Clock                     Target MHz  Seed 1 MHz  Seed 2 MHz  Result
===============  ========================  ==========  ==========  ==========  ========================================
atw_rx_path      core_clk                  133         162.7       161.3       met
atw_rx_path      rgmii_rxc[0..7], slowest  167         205.9       209.8       met
atw_lookup       core_clk                  133         134.8       142.6       met
atw_lookup       pkt_clk                   83          120.7       114.0       met
atw_buffer       core_clk                  133         140.7       138.4       met
atw_buffer       pkt_clk                   83          99.1        115.5       met
atw_egress_path  core_clk                  133         148.8       157.7       met
atw_egress_path  tx_clk                    167         182.4       181.2       met
atw_bridge_top   bridge_clk                133         183.0       177.9       met
atw_bridge_top   core_clk                  133         221.4       205.2       met
atw_regs         core_clk                  133         143.9       142.8       met
atw_digest_top   core_clk                  133         185.3       189.6       met
atw_digest_top   pkt_clk                   83          118.1       123.3       met
atw_tel_stage    core_clk                  133         125.7       122.1       seed 1 below target, seed 2 below target
atw_report       bridge_clk                133         192.5       171.5       met
atw_report       core_clk                  133         147.6       156.0       met
===============  ========================  ==========  ==========  ==========  ========================================

3 Worst Paths
-------------

The stage unit is the one miss. Its worst paths run inside the capture
units: on seed 1 from the interface's tag state through the ring write
index and the offer logic into the walker's busy flag (1.48 + 6.48 ns), and
on seed 2 from the slot state through the offer logic and the pick of the
next slot to walk into its length register (1.65 + 6.53 ns). A third seed,
run on 66c7a20 with the same stage RTL, gave 120.5 MHz through the slot
select of a descriptor, which since 66c7a20 also takes a slot that ends in
the same cycle, into the enables of the slot flags (1.84 + 6.47 ns). Three quarters of each path is
routing between the eight capture units and the shared metadata unit, which
the placer spreads over the device when the unit stands alone. On 289fa29,
before the same-cycle slot, the unit gave 115.3 and 126.2 MHz. The digest
unit's core_clk, which missed on seed 2 of 289fa29 (128.2 MHz) through the
tag queue count into dg_ev_accept, now meets with the registered full flag.
Hold was not examined.
