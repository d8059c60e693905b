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

The run took 25 minutes on commit 3a1b11d. The receive clocks of
atw_rx_path share one row, which gives the slowest of the eight. The figures
are given below.

===============  ========================  ==========  ==========  ==========  ========================================
Unit             Clock                     Target MHz  Seed 1 MHz  Seed 2 MHz  Result
===============  ========================  ==========  ==========  ==========  ========================================
atw_rx_path      core_clk                  133         164.2       162.1       met
atw_rx_path      rgmii_rxc[0..7], slowest  167         205.3       208.4       met
atw_lookup       core_clk                  133         134.8       142.6       met
atw_lookup       pkt_clk                   83          120.7       114.0       met
atw_buffer       core_clk                  133         138.9       139.1       met
atw_buffer       pkt_clk                   83          106.2       101.1       met
atw_egress_path  core_clk                  133         150.1       150.5       met
atw_egress_path  tx_clk                    167         168.7       163.7       seed 2 below target
atw_bridge_top   bridge_clk                133         183.0       177.9       met
atw_bridge_top   core_clk                  133         221.4       205.2       met
atw_regs         core_clk                  133         136.7       141.5       met
atw_digest_top   core_clk                  133         143.2       147.6       met
atw_digest_top   pkt_clk                   83          113.7       108.2       met
atw_tel_stage    core_clk                  133         130.5       114.6       seed 1 below target, seed 2 below target
atw_report       bridge_clk                133         192.5       171.5       met
atw_report       core_clk                  133         147.6       156.0       met
===============  ========================  ==========  ==========  ==========  ========================================
