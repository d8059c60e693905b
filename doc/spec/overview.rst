Overview
--------

1 Operation
~~~~~~~~~~~

atwater-int is an eight-port 1000BASE-T Layer 2 switch that reports the path,
hop latency and queue depth of every flow it carries. Each port connects to an
external PHY over RGMII. A received frame is checked, stored once in a 96 KB
shared buffer and forwarded by a 4K-entry learning table, which floods a
frame whose destination is unknown. It waits in one of four class queues of
each egress port, under strict priority for class 3 and deficit round robin
for classes 0 to 2.

At every egress port a 16-byte hop record (switch and port identifiers,
ingress timestamp, hop latency, queue depth) is pushed onto a shim stack that
follows the MAC addresses, up to a configured hop limit. A port marked as sink
strips the stack instead. Every egress copy produces a digest event. A hashed
flow table of 16K entries keeps a digest of each flow's path and quantized
latency and reports a flow only when that digest changes, and a two-bank
aging Bloom filter suppresses repeat reports within an interval. Copies
selected by a per-port sampler also produce a postcard.

Every report passes through a 32 KB ordered buffer, where it is numbered in
departure order, and leaves over a 32-bit synchronous slave-FIFO bridge to a
CYUSB3014 (FX3) USB 3 controller. The same bridge carries the host's register
commands and responses. A 1 PPS input aligns the time of day used in the
records.

2 Device
~~~~~~~~

The design targets one device, whose resources are listed below.

=====================  ===================================================
Item                   Value
=====================  ===================================================
Device                 Lattice ECP5 LFE5U-85F, speed grade 8
Package                CABGA381, 205 user I/O
LUTs                   83,640
EBR                    208 blocks of 18 Kbit
PLLs                   4, of which 2 are used
DSP                    Not used
Tools                  Yosys, nextpnr-ecp5, Project Trellis (ecppack)
=====================  ===================================================

3 Units
~~~~~~~

The design is divided into the units below. The LUT and RAM columns are the
estimates of the requirements. The EBR column is the count that the unit
chapters specify, compared with the estimate and the plan in the Budgets
chapter. It is higher than the estimate where a design review finding or the
unit's own design needed more memory. The state column records how far each
unit has been built. Every built unit also runs in the top-level testbench.

=========================================  =====  ======  =====  =====  ================  ===================
Unit                                       Count  LUTs    RAMs   EBR    RTL               State
=========================================  =====  ======  =====  =====  ================  ===================
RGMII MAC, RX FIFO, counters               8      16,000  16     33     rtl/rx, rtl/tx    RTL, unit testbench
Parser, flow key, hashing                  1      3,500   0      0      rtl/lookup        RTL, unit testbench
Learning and forwarding table, 4K entries  1      2,500   16     16     rtl/lookup        RTL, unit testbench
Shared buffer, queue manager, scheduler    1      5,000   56     69     rtl/buf           RTL, unit testbench
Egress rewrite, timestamp and depth        8      14,400  8      8      rtl/tx            RTL, unit testbench
Digest change detector, Bloom suppression  1      4,000   24     48     none              Model only
Sampler, report builder, ordered buffer    1      3,000   16     16     none              Specified only
Bridge port, registers, time, statistics   1      3,500   8      8      rtl/bridge,       RTL, unit testbench
                                                                        rtl/top
Total                                             51,900  144    198
=========================================  =====  ======  =====  =====  ================  ===================

The estimated LUT count is 62 % of the device and the specified EBR count
95 %.
No unit is padded or cut to match an estimate. Measured figures come from
synthesis and are recorded with the runs that produce them.

4 Clocks
~~~~~~~~

The switch runs in twelve clock domains, summarized below. The clock and reset
plan (``doc/clocks.rst``) gives the PLL settings, the resets and the list of
clock crossings.

================  =========  ================================================
Clock             Frequency  Source
================  =========  ================================================
rx_clk[0..7]      125 MHz    RXC of each PHY
tx_clk            125 MHz    PLL A from the 25 MHz board reference
core_clk          100 MHz    PLL A
pkt_clk           62.5 MHz   PLL A
bridge_clk        100 MHz    PLL B from the FX3 interface clock
================  =========  ================================================

Every crossing between two domains is synchronized, and each domain can be
reset alone through the CONTROL register.

5 Pins
~~~~~~

The switch uses 154 of the 205 user I/O. The PHYs are at 2.5 V in banks 7 and
6 (ports 0 to 3, left) and banks 2 and 3 (ports 4 to 7, right). The bridge,
reference clock and PPS are at 3.3 V in banks 0 and 1 on the top. The pin and
bank plan (``doc/pins.rst``) lists every pin.
