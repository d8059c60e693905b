Out-of-Context Unit Timing
==========================

1 Method
--------

Each unit is synthesized alone with ``synth_ecp5 -nowidelut`` from the files
of the design, and placed and routed by ``nextpnr-ecp5 --out-of-context
--placer static`` on the LFE5U-85F, speed grade 8, CABGA381, on seeds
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

The table was read from the logs of the last run on commit c5cf48a with the telemetry RTL and flow/ changes uncommitted. The receive clocks of
atw_rx_path share one row, which gives the slowest of the eight. The figures
are given below.

===============  ========================  ==========  ==========  ==========  ==========================================================================
Unit             Clock                     Target MHz  Seed 1 MHz  Seed 2 MHz  Result
===============  ========================  ==========  ==========  ==========  ==========================================================================
atw_rx_path      core_clk                  133         131.9       118.7       seed 1 below target, seed 2 below target
atw_rx_path      rgmii_rxc[0..7], slowest  167         184.7       174.2       met
atw_lookup       core_clk                  133         139.4       128.0       seed 2 below target
atw_lookup       pkt_clk                   83          114.6       120.9       met
atw_buffer       core_clk                  133         124.6       119.4       seed 1 below target, seed 2 below target
atw_buffer       pkt_clk                   83          106.3       97.2        met
atw_egress_path  core_clk                  133         143.1       126.2       seed 2 below target
atw_egress_path  tx_clk                    167         142.9       150.7       seed 1 below target, seed 2 below target
atw_bridge_top   bridge_clk                133         179.3       177.7       met
atw_bridge_top   core_clk                  133         220.8       215.2       met
atw_regs         core_clk                  133         140.8       137.9       met
atw_digest_top   core_clk                  133         142.6       158.4       met
atw_digest_top   pkt_clk                   83          108.3       115.9       met
atw_tel_stage    core_clk                  133         failed      failed      seed 1: no finished route in the log, seed 2: no finished route in the log
atw_report       bridge_clk                133         185.9       182.7       met
atw_report       core_clk                  133         163.9       187.9       met
===============  ========================  ==========  ==========  ==========  ==========================================================================
