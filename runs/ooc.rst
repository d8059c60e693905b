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

The table was read from the logs of the last run on commit e4f01b1. The receive clocks of
atw_rx_path share one row, which gives the slowest of the eight. The figures
are given below.

===============  ========================  ==========  ==========  ==========  ==========================================================================
Unit             Clock                     Target MHz  Seed 1 MHz  Seed 2 MHz  Result
===============  ========================  ==========  ==========  ==========  ==========================================================================
atw_rx_path      core_clk                  133         157.9       152.9       met
atw_rx_path      rgmii_rxc[0..7], slowest  167         212.4       203.7       met
atw_lookup       core_clk                  133         132.8       138.3       seed 1 below target
atw_lookup       pkt_clk                   83          116.2       106.1       met
atw_buffer       core_clk                  133         120.7       128.6       seed 1 below target, seed 2 below target
atw_buffer       pkt_clk                   83          81.4        101.8       seed 1 below target
atw_egress_path  core_clk                  133         140.4       149.3       met
atw_egress_path  tx_clk                    167         169.8       173.3       met
atw_bridge_top   bridge_clk                133         172.1       182.7       met
atw_bridge_top   core_clk                  133         218.1       242.2       met
atw_regs         core_clk                  133         141.5       141.3       met
atw_digest_top   core_clk                  133         142.6       158.4       met
atw_digest_top   pkt_clk                   83          108.3       115.9       met
atw_tel_stage    core_clk                  133         failed      failed      seed 1: no finished route in the log, seed 2: no finished route in the log
atw_report       bridge_clk                133         191.4       182.8       met
atw_report       core_clk                  133         163.2       173.6       met
===============  ========================  ==========  ==========  ==========  ==========================================================================

The atw_tel_stage runs used the static placer, which had not finished placing
the unit with its four staging slots per port after about 90 minutes, so no
figure is given for it. With two slots per port and the analytic placer it
reached 116.7, 103.2 and 107.2 MHz on seeds 1 to 3 (telemetry chapter,
section 13.3). The unit chapters give their own out-of-context figures with
other placer settings, which differ from this table: atw_buffer met 133 MHz
on core_clk on all four seeds there (buffer chapter).
