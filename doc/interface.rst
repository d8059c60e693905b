======================================
atwater-int Ports and Registers
======================================

.. sectnum::
   :depth: 2

The switch is seen from outside through eight RGMII ports, a 32-bit FX3
slave-FIFO bridge and a few board pins. The bridge carries the numbered report
stream to the host, and register commands from the host with one response to
each. This document gives what a host or a board-level testbench can observe
at those pins and through the register map, and the outcome wherever two
requests can meet. Internal structure is in the Telemetry Switch
Specification, whose chapters are named below by title and section. Figures
name the run and commit they come from.

Pins
====

The device top ``atwater_top`` has the ports below. Sites, banks and I/O
standards are listed per pin in the Pin and Bank Plan and constrained in the
LPF. Vector bit 4p+3 to 4p belongs to port p.

=================  =====  ===  ========  ==========  =========================
Port               Width  Dir  Standard  Clock       Function
=================  =====  ===  ========  ==========  =========================
ref_clk_25         1      in   LVCMOS33  own         25 MHz reference, PLL A
pps_in             1      in   LVCMOS33  async       1 PPS, rising edge
rgmii_rxc          8      in   LVCMOS25  own         RXC of each PHY, 125 MHz
rgmii_rx_ctl       8      in   LVCMOS25  rgmii_rxc   RX_CTL, both edges
rgmii_rxd          32     in   LVCMOS25  rgmii_rxc   RXD[3:0], both edges
rgmii_txc          8      out  LVCMOS25  tx_clk      TXC, forwarded
rgmii_tx_ctl       8      out  LVCMOS25  tx_clk      TX_CTL, both edges
rgmii_txd          32     out  LVCMOS25  tx_clk      TXD[3:0], both edges
mdc                2      out  LVCMOS25  core_clk    MDC, bus 0 left, 1 right
mdio               2      io   LVCMOS25  core_clk    MDIO
phy_reset_n        8      out  LVCMOS25  core_clk    PHY reset, active low
fx3_pclk           1      in   LVCMOS33  own         IFCLK, 100 MHz
fx3_dq             32     io   LVCMOS33  fx3_pclk    Slave-FIFO data
fx3_slcs_n         1      out  LVCMOS33  fx3_pclk    Chip select
fx3_slwr_n         1      out  LVCMOS33  fx3_pclk    Write strobe
fx3_slrd_n         1      out  LVCMOS33  fx3_pclk    Read strobe
fx3_sloe_n         1      out  LVCMOS33  fx3_pclk    FX3 output enable
fx3_pktend_n       1      out  LVCMOS33  fx3_pclk    Packet end
fx3_a              2      out  LVCMOS33  fx3_pclk    Socket address
fx3_flaga          1      in   LVCMOS33  fx3_pclk    Report socket flag
fx3_flagb          1      in   LVCMOS33  fx3_pclk    Response socket flag
fx3_flagc          1      in   LVCMOS33  fx3_pclk    Command socket flag
fx3_reset_n        1      out  LVCMOS33  core_clk    FX3 reset, active low
=================  =====  ===  ========  ==========  =========================

Ethernet Ports
==============

Every port is a 1000BASE-T RGMII port. A PHY is expected to add its internal
delay on both RXC and TXC (assumed 2.0 ns). The I/O budgets are in the
Receive Path chapter, section 9, and the Egress Path chapter, section 9.

The RX side accepts a frame of 64 to 2,048 bytes with a good FCS. A frame
with a bad FCS or RX_ER, a runt, an oversize frame, a frame cut by a loss of
RXC and a frame that finds the RX FIFO full are dropped and counted in that
port's counters. A loss of RXC is declared after 64 core cycles without an
edge, and the port is held in reset until its clock has been back for 1,024
core cycles.

The TX side sends each frame with a 7-byte preamble, an SFD, the frame, zero
padding to 64 bytes and a new FCS, and keeps at least 12 bytes of gap. A
frame whose buffer data failed its parity check leaves with an inverted FCS.
A frame cut by a tx_clk reset ends with TX_ER.

Forwarding follows the Lookup Unit chapter. A frame leaves a transit port
with one more hop record, and a sink port strips the stack, as the Frame and
Record Formats chapter defines. The hop latency in the record is the time
from the first byte after SFD at the RX pins to the first byte after SFD at
the TX pins, within plus or minus 10 ns of that pin-to-pin time. The idle
port-to-port latency of a 64-byte frame is under 2 us (Budgets chapter,
section 7).

Bridge Bus
==========

Clock, Sockets and Flags
------------------------

The FX3 drives IFCLK at 100 MHz on fx3_pclk, and every bridge pin is sampled
and driven on its rising edge through a register in the IOLOGIC of the pin.
The bus is 32 bits wide, peaks at 400 MB/s with one word per cycle and is
taken to sustain 320 MB/s, as measured in the Cypress CYUSB3014 (FX3) slave-
FIFO article (sections 1.2, 2.3 and 4.2). Cycles and edges in sections 3 and 4
are IFCLK cycles and edges at the FX3. The FX3 firmware sets up three sockets,
each with its own flag, and fx3_a selects them as follows.

=====  ========  ========  =====  =================================  ===========
fx3_a  Socket    Data      Flag   Flag high when                     Depth
=====  ========  ========  =====  =================================  ===========
00     Report    to FX3    FLAGA  fewer than 40 words free           32,768
                                                                     words
01     Response  to FX3    FLAGB  fewer than 8 words free            16 words
                                                                     or more
10     Command   from FX3  FLAGC  fewer than 2 words held            16 words
                                                                     or more
11     none                       never driven with a strobe
=====  ========  ========  =====  =================================  ===========

A flag is high when the port must wait. For FLAGA this is the polarity of
section 3.2 of the article, in which FLAGA low means room to write, and the
report socket depth is its eight 16 KB DMA buffers (section 4.1). The socket
map, the polarity of FLAGB and FLAGC, the three thresholds and the depths of
the response and command sockets are firmware settings and are assumed. A
transfer that the FX3 samples at edge n first shows in the flag that the FX3
drives after edge n + 3 (a flag latency of three cycles, assumed), which the
port captures at edge n + 4. Space freed by the host can show at any later
edge. The setup and hold figures at the FX3 (2.0 and 0.5 ns into it, 3.5 and
1.0 ns out of it, article section 2.3) are assumed and are used in the I/O
budget of the Bridge Port chapter, section 16.

Transfers and Their Order
-------------------------

Only one transfer is on the bus at a time, and the port picks the next one
only at a boundary between two reports, commands or responses. When more than
one is possible it takes a waiting response first, then a command, then a
report, then a commit of the report socket. A command is read only when no
earlier access is in progress and no response is waiting, so the switch holds
at most one host access at a time. A response that finds FLAGB high waits for
it, and no command is read meanwhile, while reports go on. The transfers are
framed at the pins as in the table below.

============  =====  =========================================================
Transfer      fx3_a  Strobes at the FX3
============  =====  =========================================================
Report        00     SLWR# on L consecutive edges with words 0 to L - 1 on DQ,
                     PKTEND# high
Response      01     SLWR# on two consecutive edges, PKTEND# with the second
                     word
Command read  10     DQ released, SLOE# asserted one edge later, SLRD# on
                     exactly two consecutive edges, each word captured three
                     edges after its SLRD# (read latency, assumed), DQ driven
                     again no earlier than two edges after SLOE# is released
Commit        00     PKTEND# alone on one edge
============  =====  =========================================================

fx3_a is stable for at least one edge before the first strobe that uses it,
so a change of socket costs one cycle. SLCS# is deasserted while por_bridge or
bridge_resync holds the whole port in reset, and asserted otherwise, in a
rst_bridge hold too. The FX3 model of the top-level and bridge testbenches checks at
every edge that fx3_a is stable before its strobe, that no write meets an
enabled FX3 output, that DQ turns around through an idle edge, that no socket
is written full or read empty, and the setup and hold figures.

Report Stream
=============

Framing
-------

The report socket carries whole reports and nothing else. A report is one to
four blocks of 32 bytes (8, 16, 24 or 32 words), is written in one transfer
and is never split, and the next report starts in the word after it. Its
first two words frame it as below. The contents from word 2 on are given in
the Flow Telemetry chapter, section 7.

=====  =====  ================================================================
Word   Bits   Field
=====  =====  ================================================================
0      31:24  Marker, 0xA5
0      23:16  Type, 1 digest report, 2 postcard
0      15:8   Flags. Bit 8 is the restart flag, other bits zero
0      7:0    Length in words, 8, 16, 24 or 32
1      31:0   Sequence number
=====  =====  ================================================================

Words cross USB in little-endian byte order, so the first byte of a report in
the host buffer is its length (assumed from the firmware setup). A host
frames the stream by the length alone, and the marker confirms the framing.
Reports reach the host in FX3 packets of up to 16 KB. A full packet is sent
at once and a partial one waits for the commit of section 4.3.

FLAGA and Report Start
----------------------

The port tests FLAGA only before the first word of a report, and a report
that has started is always written to its end, so the port never waits
inside a report. When the port captures FLAGA low at edge k and a whole
report is staged, the FX3 samples the first word at edge k + 3, or at edge
k + 4 when fx3_a must first change to 00. This keeps the one cycle between
a valid flag and the first write that section 3.2 of the article gives. When
FLAGA stays low, consecutive reports follow each other without an idle edge.

The threshold covers the longest report and every word that the flag cannot
yet show when the port decides. Up to six earlier words are not yet
reflected then: three in the flag latency, one sampled by the FX3 in the
cycle of the capture and two in the output registers. The threshold must
therefore be at least 32 + 6 = 38 words, and 40 is used. No word is written
to a full report socket, which the FX3 model of the top-level testbench
checks at every edge of every case.

The export must sustain 256 MB/s, 80 % of the article's 320 MB/s. The
figures below were taken by ``make full-rate`` on 82f43cf, whose export path
RTL is that of this release, and were not run again for this chapter.

========================================  ===================================
Case                                      Result
========================================  ===================================
tel_rate_8k, 8K flows at line rate        301.8 MB/s over the best 1 ms,
                                          24,460 reports, no gap
tel_rate_stall_125, host stall of 125 us  FLAGA high 126.5 us, no gap,
                                          REPORT_DROP 0
tel_rate_stall_200, host stall of 200 us  One gap of 301 reports, counted,
                                          numbering resumed
========================================  ===================================

Commit and Export Timeout
-------------------------

When words have been written to the report socket since the last commit and
1,024 cycles (10.24 us) have passed since the last of them, the port asserts
PKTEND# alone for one edge with fx3_a at 00. Every cycle after the end of
the report counts, including the cycles spent on commands, responses and a
bridge reset hold. The commit itself is issued at the next boundary after a
waiting response or command, and a commit that falls due in a bridge reset
hold is issued when the hold ends. A report therefore waits at most about
10.4 us in a partial packet, unless the host keeps the port busy with
commands that it answers 0xE itself (section 7). A commit that finds the packet
already sent gives a zero-length packet, which the host ignores. The FX3
model fails a case when a written report word stays uncommitted for 1,040
cycles, and no case of the short suite on ae7428a failed this check.

When FLAGA stays high for 16,384 cycles (163.84 us) while a whole report is
staged and the port is idle, the export timeout expires and the port raises
export_stalled. Because a report never waits inside the bus, the port is
then at a report boundary, it keeps serving commands and responses, and it
writes the next report in order once FLAGA falls. export_stalled is not
connected to a pin or register in this release, so the timeout itself cannot
be seen by the host. In tel_export_timeout (short suite, ae7428a) it rose at
344.6 us while the host had stopped draining, and the register accesses made
during the stall were answered.

Numbering and Gaps
------------------

Each report request is numbered when the report builder takes it, from a
32-bit counter that steps once per request, whether the report is admitted
to the ordered buffer or dropped, and wraps. A dropped report leaves a gap
in the numbering and counts in REPORT_DROP. A copy that never produces a
report consumes no number. The table below lists what leaves a gap and what
does not.

====================================  =====================  ==================
Event                                 Numbering              Counter
====================================  =====================  ==================
Report admitted and delivered         One number             REPORT_DIGEST or
                                                             REPORT_POSTCARD
Report refused for want of room       Gap of one             REPORT_DROP
Report committed but not delivered    Gap, numbering         REPORT_DROP
at a bridge reset                     continues
Report being written at a bridge      Gap of one             REPORT_DROP, at
reset                                                        its last word
Request during a bridge reset and     Gap of one each        REPORT_DROP
ten core cycles after it
Report given up with its staging      Gap of one each        REPORT_DROP, and
slot to a later copy of the port                             REPORT_POSTCARD
                                                             for a postcard
Copy that found no slot to take or    None                   DIGEST_DROP
give up, lost in the capture ring,
event refused, or event while
admission is closed
Change suppressed by the Bloom        None                   REPORT_SUPPRESSED
filter
core_clk reset                        Restarts at zero,      None for the
                                      restart flag on the    report being
                                      first report admitted  written
FX3 restart after a PLL B unlock      Continues              REPORT_DROP for
                                                             the ordered
                                                             buffer only
====================================  =====================  ==================

Between two core_clk resets and two FX3 restarts, the sum of the gaps equals
the increase of REPORT_DROP. The drop counts reach the counter as one pulse
per core cycle, and a flush of a full buffer starts about 13 core cycles
after the bridge reset and takes about 1,024 more, so the comparison holds
once about 11 us have passed since the bridge reset or the last admission
drop. A core reset inside such a flush holds the remaining pulses until it
has ended, so they count after the reset and the gaps before it are matched
by the increase over both sequences together. The top-level checker requires the missing numbers to equal REPORT_DROP
in the telemetry cases checked in full and bounds REPORT_DROP by them in the
others. On ae7428a tel_bridge_reset missed 18 numbers with REPORT_DROP at 18,
and tel_reset_bridge 2 with REPORT_DROP at 2. After an FX3 restart the reports
held in the FX3 and in the staging of the bridge port are lost without a
count, so the host restarts its sequence check. A report whose restart flag is
set also starts a new sequence.

Resets and the Stream
---------------------

The table below gives the effect of each reset on the report stream and on
the register path. CONTROL resets last 64 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Reset
     - Report stream
     - Register path
   * - bridge_clk (CONTROL bit 3, PLL B unlock)
     - Taken at the next boundary. The report on the bus is finished, and
       complete reports staged in the port (up to 64 words) are kept and
       written after the hold. The ordered buffer is flushed and counted, and
       numbering continues. The bus is idle with SLCS# asserted during the
       hold
     - An access in core_clk is abandoned without a response. Commands wait
       in the FX3 until the hold ends
   * - core_clk (CONTROL bit 0)
     - Numbering restarts at zero with the restart flag. Reports already
       committed are delivered with their old numbers. The report being
       written and the copies in the capture units are lost without a count
     - An access in progress is answered with status 0xD. Commands wait in
       the FX3 until the command FIFO is out of reset
   * - FX3 restart (PLL B unlock after lock was qualified)
     - The FX3 is held in reset for 1.31 ms, and lock must then hold for
       1.31 ms. The FX3 sockets and the port staging restart empty, and the
       ordered buffer is flushed and counted
     - Commands wait until the restart ends
   * - pkt_clk (CONTROL bit 1)
     - No gap. Tables and Bloom banks are cleared in 32.8 us. Events lost in
       the digest pipeline are not counted, events refused during the clear
       count in DIGEST_DROP, and every flow is then reported again as new
     - Not affected
   * - tx_clk (CONTROL bit 2)
     - A copy cut before its record gives no report and no DIGEST_DROP count
     - Not affected

A bridge_clk reset reaches the bridge port, its two FIFOs and the reader of
the ordered buffer through synchronizers and clears them synchronously, at the
third or fourth bridge_clk edge after it asserts (Bridge Port chapter,
section 11). Until then words move to the port as usual. A report whose last
word the port has taken by then is staged whole and written after the hold,
and a report that it has begun is discarded and counted in REPORT_DROP, so
the gaps in the numbering still equal the increase of REPORT_DROP. The flush
count is taken once the reader has stopped. A command that reaches the
core_clk side in those cycles can still run on the register bus, and it gets
no response.

A core_clk reset reaches the report builder and the request register of the
telemetry stage in the same way, through a synchronizer, at the third or
fourth core_clk edge after it asserts. A report commits one cycle after its
last word is written and only before that clear, so a report holding a word
read after the assertion never reaches the host (Telemetry chapter, section
13.6).

Register Access
===============

Commands and Responses
----------------------

The host writes commands to the command socket in whole commands of two
words, and each command gets one response on the response socket, in command
order. The words of a command (C0, C1) and of a response (R0, R1) are laid
out as below.

=====  =====  ===============================================================
Word   Bits   Field
=====  =====  ===============================================================
C0     31:28  Command marker, 0xC
C0     27:24  Opcode, 0x1 read, 0x2 write
C0     23:16  Tag, returned in the response
C0     15:0   Byte address, bits 1:0 ignored
C1     31:0   Write data, ignored for a read
R0     31:28  Response marker, 0xD
R0     27:24  Status
R0     23:16  Tag of the command
R0     15:0   Address of the command as sent, bits 1:0 included
R1     31:0   Read data, zero for a write and for any nonzero status
=====  =====  ===============================================================

The status takes the values below.

======  ======================================================================
Status  Meaning
======  ======================================================================
0x0     Done
0x1     No register at this address, read data zero, nothing written
0xD     Abandoned by a core_clk reset. A write may or may not have taken place
0xE     Bad marker or opcode. Nothing was executed
======  ======================================================================

A write to a read-only register is answered 0x0 and changes nothing. A write
that sets CONTROL bit 0 is always answered 0xD, because its acknowledge is
not passed to the register master and its own reset abandons it, and one that
sets bit 3 gets no response at all. The host must not wait for either. On ae7428a this held for
every such write of the short suite (12 with bit 0, 11 with bit 3).

Measured Latency
----------------

The latencies below were measured over the top-level cases of the short
suite on c8646b9, whose RTL is that of ad8ce8f (``python3
scripts/sim/run_suite.py --suite short``, 55 passed, 0 failed). The FX3 model
logs the edge at which it samples the first SLRD# of each command and the
edge at which it takes the second word of each response, and the testbench
logs reg_req and reg_ack at core_clk edges. The checker pairs them by tag and
prints the figures of each case, and ``scripts/sim/reg_latency.py`` sums them
over the run folder. Commands answered 0xD or not answered are left out of
the pin figures (23 commands, all of them CONTROL writes of section 5.1), and
so are the 270 bad commands of bridge_bad_commands, which the port answers
0xE itself 11 cycles after their first SLRD#. Bus figures are in core cycles
and pin figures in IFCLK cycles.

=============================================  ========  =======  =====  ===========================
Path                                           Best      Worst    Count  Worst in case
=============================================  ========  =======  =====  ===========================
reg_req to reg_ack, other registers            4         4        2,096  every case
reg_req to reg_ack, counters                   9         196      1,234  reset_core_inflight,
                                                                         tel_bridge_reset
First SLRD# to reg_req                         99 ns     110 ns   3,307  reset_core_inflight
reg_ack to last response word                  90 ns     237 ns   3,307  tel_reset_bridge
First SLRD# to last response word,             24        38       2,073  tel_reset_bridge
other registers
First SLRD# to last response word, counters    29        216      1,234  reset_core_inflight,
                                                                         tel_bridge_reset
=============================================  ========  =======  =====  ===========================

Of the pin figures for other registers, 2,017 were 24 cycles. The longer
ones waited behind a report that had started while the access was in
core_clk. A response waits for at most one such report of up to 32 words
while the host drains the response socket.

The bus figures follow from the register file. It registers the request on
entry, its address selects a cycle later and its read value a cycle after
that, so every access other than a counter is acknowledged four cycles after
reg_req. A counter access reaches the statistics block five cycles after
reg_req, waits there for the sweep to reach its counter (up to 188 cycles,
because the sweep visits the 189 counters in turn) and is acknowledged four
cycles after that visit, so it takes 9 to 197 cycles. The run reached 9 and
196.

These bounds are checked. ``scripts/sim/reg_latency.py --bounds`` fails when
any bus figure of a kind lies outside its bounds in
``tests/cases/latency/register_map.bounds`` (other registers 4 to 4, counters
9 to 197 core cycles) or when a kind has no figures, and the short suite
ends with that check as its register_latency result. With the counter bound
tightened to 150 cycles (``tight.bounds``) it fails, as the flow tests show
on made-up captures and as it did on the captures of the short suite. The
register bench measures every access of its own run in the same way and
reads one counter at each of its 189 sweep phases, which gives exactly 9 to
197 cycles. The pin figures have no bound in the Register Map and are only
reported.

A command also waits in the FX3 before its first SLRD#. On ae7428a, of 1,876 commands,
1,775 were read 6 or 7 cycles after the host wrote them (the FLAGC latency
and the start of the read sequence), and 25 waited 8 to 19 cycles while the
port finished a report or a commit. The other 76 waited for the port to
leave a reset. They took 60 to 207 cycles across a core_clk or bridge_clk
reset, 4,181 or 4,182 cycles for bridge_resync to end at the start of each
case under the shortened testbench timers, and up to 131,145 cycles across
the FX3 restart of pll_b_unlock, which runs the full timers (the lock
qualification of 1.31 ms). Commands posted during that restart were executed
when the port came back, although the host had given up waiting for their
responses.

Access After a Domain Reset
---------------------------

The register path runs in core_clk and bridge_clk only, so a reset of
rx_clk, tx_clk or pkt_clk leaves it untouched, and configuration keeps its
values through a reset of any single domain. A reset of core_clk or
bridge_clk flushes both command and response FIFOs, and neither side takes a
command until both have left reset. The testbench fails a case on any
reg_req while rst_core is asserted. The top-level reset cases keep a read
queued in the FX3 when each reset ends, and the delay from the release of the
reset to the reg_req of that read is listed below (short suite, ae7428a,
RTL of 568540e). On c8646b9, with the longer register access of ad8ce8f, the
core_clk figures were again 200.0 ns and the bridge_clk figures 190.6 to
198.9 ns. On a9ca88d, whose command and response FIFOs take each reset
through two more flops on each side, the short suite gave 220.0 ns after
every core_clk reset, 210.6 to 218.9 ns after the bridge_clk resets and
217.5 ns after the PLL B unlock.

====================  ===================  ==================================
Reset                 Release to reg_req   Cases
====================  ===================  ==================================
core_clk              200.0 ns in each of  reset_core, reset_core_inflight
                      12 resets            (10), tel_reset_core
bridge_clk            190.7 to 198.9 ns    tel_bridge_new_flows (6),
                                           tel_bridge_reset (2),
                                           tel_reset_bridge
PLL B unlock          197.5 ns             pll_b_unlock
pkt_clk               246.0 and 248.0 ns   reset_pkt, tel_reset_pkt
tx_clk                230.0 ns             tel_reset_tx
rx_clk, PORT_ENABLE   396.1 and 397.4 ns   tel_reset_rx
rx_clk, RXC return    23.5 to 249.0 ns     rxc_return_early (3)
====================  ===================  ==================================

Cases that queue no read at the release (reset_bridge, reset_tx,
reset_port_enable, reset_rxc_stop and rx_errors) are not listed.

After a core_clk or bridge_clk reset the queued read therefore reaches the
register bus about 22 core cycles after the release, not in its first cycle,
because the FIFOs must leave their joint reset and the port must read the
command (listed among the known issues). For the other domains the figure is
only the phase of the host's back-to-back reads, whose round trip is about
300 ns, and in tel_reset_rx the rx_clk reset ends with the PORT_ENABLE write,
so the next read follows that write's response.

Registers
=========

.. include:: spec/registers.rst

Requests That Meet
==================

The table below gives the outcome wherever two requests can meet on one
address or resource, with the case that exercises it. Where the
specification gives no outcome, the rule below is the one that the RTL
follows and a host can rely on. Stage, digest and report bench cases are
those of the telemetry unit benches, and lookup and buffer bench cases those
of their units. The register bench is ``tests/unit/top/tb_atw_regs_meet.v``,
which runs the register file, the statistics block, the time counter and the
MDIO master and places each event at a chosen cycle from the request. A
top-level case that is built to meet fails when its capture shows no
meeting in the intended cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Requests
     - Outcome
     - Case
   * - Report and response on the bridge
     - At a boundary a waiting response goes first, then a command, then a
       report, then a commit. A report on the bus is finished first, so a
       response waits for at most one report
     - reset_pkt, rxc_return_early, tel_reset_bridge, tel_reset_pkt,
       tel_reset_rx and tel_reset_tx (responses behind a report, 28 to 38
       cycles)
   * - Reports and register traffic over time
     - Reports cannot hold off a command for more than one report. Valid
       commands leave the bus to reports while each access is in core_clk.
       Commands with a bad marker or opcode, which the port answers 0xE
       itself, leave no such time, so a host that queues them back to back
       holds off reports and the commit for as long as it does
     - bridge_bad_commands (150 bad commands back to back, each delaying
       a due commit by 14 cycles, bridge chapter, section 10)
   * - Register access while export is stalled
     - Served as usual. FLAGA is tested only at a report start, so the port
       is never held inside a report
     - tel_export_timeout, bridge bench stall_timeout and
       plan_threshold_hang
   * - Two register commands
     - Executed one at a time in the order they were read, each answered
       before the next is read
     - Every top-level case
   * - Counter read and its increment in one cycle
     - A read is served at its counter's sweep visit and returns every
       increment up to the cycle before that visit. An increment in the
       visit cycle or later is returned by the next read. None is lost
     - Register bench: RX_FRAMES, RX_BYTES and TX_BYTES with one event 2 and
       1 cycles before the visit, in it and 1 and 2 cycles after it, pass.
       meet_counters: a read and a clear of RX_FRAMES[0] and of RX_BYTES[2]
       repeated in line-rate traffic until each met an increment in its
       visit cycle (78 and 295 tries), then 180 reads of eight port
       counters, pass. Every counter access of every top-level case is
       compared with the testbench's own count of the events before its
       visit
   * - Counter clear and its increment in one cycle
     - A write clears the counter at its sweep visit and is answered with
       data zero. Increments since the previous visit and before the clearing
       visit are cleared, those of the visit cycle and later are kept
     - Register bench, the same offsets and counters, pass. meet_counters:
       the clears of the two loops above in the cycle of an increment and
       180 more clears, the cleared amounts plus the final counts equal to
       the model's totals, pass. meet_digest_drop: the same for DIGEST_DROP,
       pass
   * - REPORT_DROP or DIGEST_DROP cleared while drops are pending
     - Both reach the counter through a backlog of one pulse per core cycle,
       so a drop made before the clear can count after it. A full flush gives
       about 1,024 pulses. None is lost
     - Register bench: trains of 7 pulses from 3 cycles before the visit and
       from the visit, and of 400 (REPORT_DROP) and 255 (DIGEST_DROP) pulses
       across it, read and cleared, pass. meet_drops: reads and clears of
       REPORT_DROP and DIGEST_DROP during the flush after a bridge reset, a
       read and a clear in the flush train, the cleared amounts plus the
       final count equal to the 393 missing numbers, pass
   * - DIGEST_DROP read or cleared in the cycle of an increment
     - As for any counter, a read returns the losses counted before its
       visit and a clear keeps those of the visit cycle and later. Losses
       leave the backlog as one pulse per cycle, so the cleared amounts plus
       the final read equal the copies lost
     - meet_digest_drop: 64-byte frames on eight sink ports at line rate
       while the digest tables clear after a pkt_clk reset and refuse every
       event, in 32 rounds. A read and a clear each met a loss pulse in its
       visit cycle (36 tries), and the cleared amounts plus the final read
       equal the 2,325 losses, pass
   * - REPORT_DROP sources in one cycle
     - An admission drop, the flush count, a report cut at its last word and
       the reports given up with their staging slots add into one backlog,
       so every drop is counted once
     - Report bench breset, admission and skip (given-up reports in the
       cycles of takes and admission drops and through a flush)
   * - DIGEST_DROP sources in one cycle
     - Losses of all eight ports and a refused event add into one 8-bit
       backlog, so every loss is counted once
     - Stage bench burst (copies lost on several ports), noslot and refuse
   * - Digest event and sweep of its entry
     - The pipeline takes one token per cycle, an event or a sweep, never
       both, and each sees the complete result of the token ahead. Both
       orders are possible. If the sweep comes first and frees an entry of
       age 1, the event misses and is a change, reported as new unless its
       key is in a Bloom bank, where it is suppressed and no entry is placed.
       If the event comes first, the entry is refreshed to age 3 and the
       sweep leaves it at 2
     - Digest bench sweep against the model. tel_eviction and tel_sweep,
       whose checker accepts either order
   * - Bloom rotation and an insert in one cycle
     - The event that inserts is tested against both banks as they were,
       and its key goes into the bank that was active, which becomes the
       older bank and is kept. The rotation takes effect for the next event,
       which sees the new active bank empty. The 8,192nd insert rotates in
       its own cycle. An insert rotation and a timer rotation on one event
       make one rotation, counted once
     - Digest bench tagfull (insert rotation, against the model), aba
       (timer rotations, either placement accepted) and rotmeet (new flows
       back to back across the timer rotation, the insert of event 27 in its
       cycle, checked with the rotation after that event, pass; with the
       rotation placed before it the check fails) and rotboth (the timer
       started so that it falls due on the 8,192nd insert, event 16,383
       rotated once for both causes and the bank of its key kept, pass; with
       the timer a cycle late or early the case fails)
   * - Bloom insert and the clear of a bank
     - A rotated bank reads as zero from the next event by its generation
       bit, and inserts made during the scrub are kept
     - Digest bench cases against the model
   * - Digest write and read of one set
     - The event after a write sees it, by forwarding
     - Digest bench hazard
   * - Postcard and digest report of one copy
     - The order is free. The digest report goes first when its verdict has
       come by the time the port's request is formed, the postcard otherwise.
       A host matches them by the local record, not by order
     - smoke, in which the first flooded frame gives both orders
   * - Reports of different ports
     - The order is free, and the sequence number records the order of
       admission. Within one port reports keep the order of their copies
     - Every telemetry case (the checker matches reports per port)
   * - Report admission and a full buffer
     - Whole reports only. A dropped report consumes its sequence number
     - tel_rate_stall_200 (full-rate), report bench admission
   * - Report admission and a bridge_clk reset
     - Every report not yet delivered to the bridge port is flushed and
       counted in REPORT_DROP, and requests are numbered and dropped until
       the buffer reopens. Digest events are refused meanwhile
     - tel_bridge_reset, tel_reset_bridge, tel_bridge_new_flows, report
       bench breset, bridge bench tb_export_reset
   * - Report admission and a core_clk reset
     - Numbering restarts at zero with the restart flag, and committed
       reports are delivered with their old numbers
     - tel_reset_core, report bench corereset
   * - Register access and a core_clk reset
     - Answered 0xD. A write may or may not have taken place, and one that
       sets CONTROL bit 0 is always answered 0xD
     - reset_core, reset_core_inflight, tel_reset_core
   * - Register access and a bridge_clk reset
     - No response. A write that sets CONTROL bit 3 never gets one
     - reset_bridge, tel_bridge_reset, tel_reset_bridge,
       tel_bridge_new_flows
   * - Register access in the first cycle after a domain reset
     - Served once the register path is out of reset, about 22 core cycles
       after a core_clk or bridge_clk reset, and at once after the others
       (section 5.3)
     - The top-level reset cases of section 5.3
   * - PPS_NEXT write and a PPS edge
     - The write takes effect. The edge loads the value held before the
       write, plus 25 ns, into the time of day and does not advance
       PPS_NEXT, so the value written is loaded unchanged at the next edge.
       A write in an earlier cycle is loaded by the edge, and one in a later
       cycle replaces its half of the advanced value. An edge between the
       writes of the two halves advances the half written first, so a host
       writes both halves in the same second, well clear of an edge
     - Register bench: PPS_NEXT_LO written 2 cycles before to 2 cycles after
       the edge, PPS_NEXT and the loaded time of day compared, and an edge
       between the two halves, pass. meet_registers: 12 tries, each with its
       PPS pin raised a set number of cycles after the register master takes
       the write, two with the edge at each of 2 cycles before the write to
       3 after it, every try at its intended cycle and every PPS_NEXT and
       TOD_LO read against this rule, pass; with the pins a cycle late
       (``+pps_shift=1``) every try is off its cycle and the case fails
   * - TOD_LO read and the time of day
     - TOD_HI returns the upper half of the same cycle as the TOD_LO read
       that latched it, until the next TOD_LO read
     - pps
   * - MDIO_CMD write while the MDIO master is busy
     - Ignored, and answered 0x0 with data zero. MDIO_CMD keeps the command
       of the frame on the bus and no second frame starts. A write takes
       effect from the first cycle in which bit 31 reads 0
     - Register bench: a write while busy, and writes decided 2 and 1 cycles
       before and 0 and 1 cycles after the end of busy, pass. meet_registers
       (the checker takes a start written while a frame runs as ignored),
       pass
   * - Egress configuration write and traffic
     - A write of SWITCH_ID, HOP_LIMIT, SINK_MASK or MAX_FRAME applies to
       every copy whose egress rewrite decides after the write's
       acknowledge. The rewrite decides once per copy as its frame leaves
       the class queue, so each copy is built and counted wholly under the
       old or the new value. With no queue built up, a copy whose first byte
       arrived from 4 us before the acknowledge to 100 ns after it may take
       either value, and every later copy takes the new one
     - meet_config: 30 writes while four ports send, 185 copies near a
       change, 113 built under the old value and 72 under the new, none mixed,
       lost or miscounted, pass
   * - Configuration write and traffic, in general
     - The Internal Interfaces chapter takes the registers of the rows below
       as quasi-static. A host may still write them in traffic, and then
       every frame is looked up, admitted, queued, rewritten and counted
       wholly under the old or the new value, and none is lost or counted
       twice. ERR_INJECT marks the next buffer word and has its own cases
       (parity, parity_store). PHY_RESET drives the pins only and no case
       writes it in traffic
     - meet_config_queue and meet_config_telemetry, every frame and counter
       against the model
   * - DEFAULT_CLASS or LEARN_ENABLE write and traffic
     - Each frame takes the value in force when its lookup request is sent,
       once the whole frame is in its RX FIFO (Lookup Unit chapter, section
       4.2), so a frame whose first byte arrived from 4 us before the
       acknowledge to 100 ns after it may take either value. Frames already
       queued keep their class. While a queue is built up, frames of one flow
       queued under two classes can leave out of order. A cleared
       LEARN_ENABLE keeps the entries already learned
     - meet_config_queue: DEFAULT_CLASS and LEARN_ENABLE each written twice
       while six ports send, 18 frames near a change of class, 14 under the
       value at their first byte and 4 under the other, pass. Reordering
       across classes is not exercised
   * - FDB_AGE write and traffic
     - The sweep takes the new period once it has crossed into pkt_clk. Zero
       stops aging and restarts the sweep (Lookup Unit chapter, section 4.4).
       A frame in flight is affected only when its entry ages out
     - meet_config_queue: 0, 1,000,000 and 286,102 written in traffic, no
       entry aged within the case, pass
   * - DRR_QUANTUM0 to 2, RESERVE_CELLS or ALPHA_SHIFT write and traffic
     - A new quantum is in force from the third core cycle after the
       acknowledge and is added at the next visit of its class that does
       not serve it, and
       deficits already earned are kept. A write that changes the smallest
       quantum can change the common scale of the quanta (Shared Buffer and
       Queue Manager chapter, section 5), and with it the amount added to
       every class. Every admission decision after the acknowledge uses the
       new reserve and shift, and copies already admitted stay, so a queue
       can exceed a lowered limit until it drains. Every refused copy counts
       in its CONG_DROP counter
     - meet_config_queue: port 5 loaded at three times its rate in classes 0
       to 2 while the quanta, RESERVE_CELLS (8, 64, 24) and ALPHA_SHIFT (3,
       0, 1) were written, 409 copies refused and 409 counted, no other
       frame lost or reordered within its flow, FREE_CELLS back to 1,536,
       pass
   * - BLOOM_INTERVAL or FLOW_SWEEP write and traffic
     - The timer compares its count since the last rotation or sweep with
       the new value within three pkt_clk cycles of the write, so a
       value at or below the count rotates or starts a sweep at once, and
       zero stops the timer. The 32 bits cross in atw_sync_bits, so for one
       pkt_clk cycle the compare can see a mix of old and new bits, and a
       write can give one early rotation or sweep. Simulation cannot show
       this, and FDB_AGE crosses in the same way
     - meet_config_telemetry: three writes of each, 0 among them, while four
       ports send flows that change path, every report against the model
       with the timers placed within their jitter, pass. Digest bench
       rotboth starts the timer from zero in traffic
   * - POSTCARD_PERIOD write and traffic
     - The counter of each port advances modulo the new period from the
       first copy whose record is built after the acknowledge, so the next
       postcard of a port comes within the new period (Flow Telemetry
       chapter, section 8). A count above a lowered period is reduced
       modulo it by that copy
     - meet_config_telemetry: four writes in traffic, the postcards seen
       within this rule and the checker's band of 2 us at the pins after
       the acknowledge, pass. meet_postcard_period: the period lowered from
       200 to 2 after the first postcard and raised to 50, 156 postcards
       against the model's 156 with each port's switch placed in the band,
       pass. Stage bench periodwrite: 14 writes at exact cycles, among them
       200 to 7, to 1, to 0 and back, pass
   * - PORT_ENABLE write and traffic
     - A frame whose SFD falls from 100 ns before to 150 ns after a change
       of its port's bit may be taken or refused
     - reset_port_enable, tel_reset_rx
   * - Learn and lookup of one MAC
     - A destination lookup sees the learn of every earlier frame and never
       the learn of its own frame (Lookup Unit chapter, section 4.3)
     - Lookup bench hazard and sameset
   * - Aging sweep and learn on one set
     - The later sees the complete result of the earlier. Both orders are
       possible (Lookup Unit chapter, section 4.4)
     - Lookup bench aging and agingload
   * - Two egress copies releasing one frame
     - Serialized, both decrements apply, and the second frees the frame
       (Shared Buffer and Queue Manager chapter, section 8)
     - Buffer bench flood
   * - Allocation and release of one cell
     - Cannot meet, because the tail cell is never allocated (Shared Buffer
       and Queue Manager chapter, section 8)
     - Cell ownership check of every buffer bench test
