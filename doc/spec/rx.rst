Receive Path
------------

1 Design
~~~~~~~~

The receive path (atw_rx_path) contains eight receive ports and the ingress
arbiter. Each port captures its RGMII inputs in IDDRX1F cells clocked by its
own RXC, which enters on a PCLKT pin and drives a primary clock net. The RX
MAC runs in that rx_clk at one byte per cycle. It finds the SFD, checks the
FCS, length and RX_ER, removes the FCS and writes the frame into an 8 KB
packet FIFO, 16 bytes per write. A good frame is committed with a header word
that holds its length and frame index. A bad or cut frame is rolled back and
is never seen by the core.

Only a count of committed frames crosses to core_clk, in Gray code, so the
crossing value changes by one step per good frame. The count of frames read
and the read position cross back to give the write side its free space. The
SFD of every frame is sent to core_clk by a toggle synchronizer and stamped
there with cycle_count. The ingress arbiter moves whole frames from the eight
FIFOs onto the ingress bus, round robin, and attaches to each the stamp found
under its frame index.

The path is built from the modules below.

======================  ==========  ===========================================
Module                  Clock       Contents
======================  ==========  ===========================================
atw_rx_path             both        eight ports and the arbiter
atw_rx_port             both        resets, FIFO RAM, pointer and event
                                    crossings, read pointers, truncation check
atw_rx_rgmii            rx_clk      DELAYG and IDDRX1F per input, byte
                                    assembly
atw_rx_mac              rx_clk      preamble, SFD, FCS, length checks, FIFO
                                    write side, frame index, event sources
atw_rx_clock_monitor    core_clk    RX clock presence
atw_rx_arbiter          core_clk    round-robin frame reads, ingress bus,
                                    SFD stamp table
======================  ==========  ===========================================

2 Ports
~~~~~~~

Port p uses bit p of every eight-bit bus and rgmii_rxd[4p+3:4p]. Every signal
other than the RGMII inputs is in core_clk.

==================  =====  ====  ==============================================
Signal              Width  Dir   Meaning
==================  =====  ====  ==============================================
rgmii_rxc           8      in    RXC of each PHY, 125 MHz, the port's rx_clk
rgmii_rx_ctl        8      in    RX_CTL, double data rate
rgmii_rxd           32     in    RXD[3:0] of each port, double data rate
core_clk            1      in    Core clock, 100 MHz
por_core            1      in    Power-up reset of core_clk
rst_core            1      in    Core reset, includes por_core
cfg_port_enable     8      in    A cleared bit holds the port's rx_clk domain
                                 in reset
cycle_count         32     in    Free-running core cycle counter
ing_valid           1      out   Ingress bus, see Internal Interfaces
ing_sop             1      out
ing_eop             1      out
ing_mod             4      out   len[3:0] of the frame, valid for the whole
                                 frame
ing_data            128    out
ing_port            3      out
ing_len             12     out
ing_stamp           32     out
ev_rx_good          8      out   One-cycle event pulses, one bit per port
ev_rx_fcs_err       8      out
ev_rx_runt          8      out
ev_rx_oversize      8      out
ev_rx_truncated     8      out
ev_rx_overflow      8      out
rx_clk_present      8      out   The port's RXC is present (level)
==================  =====  ====  ==============================================

The module has one parameter, DELAY_TAPS (default 64), the DELAYG setting
derived in section 9.

3 Frame Reception
~~~~~~~~~~~~~~~~~

RGMII carries the low nibble and RX_DV on the rising edge of RXC, the high
nibble and RX_DV xor RX_ER on the falling edge. A frame starts with at least
one preamble byte (0x55) followed by the SFD (0xD5), both with RX_DV high,
and ends when RX_DV falls. The frame length L counts every byte from the
first byte of the destination address to the last byte of the FCS.

Each frame that passes its SFD produces one event, chosen by the first row
of the following table that applies.

=====  ===============================================  ================  =====================
Order  Condition                                        Ingress bus       Event
=====  ===============================================  ================  =====================
1      Cut by a port hold or a core reset               nothing           ev_rx_truncated
2      L > 2,048                                        nothing           ev_rx_oversize
3      L < 64                                           nothing           ev_rx_runt
4      FCS wrong, or RX_ER high with RX_DV in any       nothing           ev_rx_fcs_err
       frame byte
5      Refused at its SFD, or out of FIFO room          nothing           ev_rx_overflow
6      None of the above                                whole frame       ev_rx_good
=====  ===============================================  ================  =====================

A frame is refused at its SFD when the FIFO has no free word for its header,
when 62 committed frames of the port have not yet been read, or while either
side of the FIFO is in reset. A refused frame sends no SFD event and has no
stamp. It runs to its end and is then counted, unless a port hold cuts it,
in which case it produces no event.

The following byte patterns do not start a frame and produce no event: RX_DV
high with a first byte other than 0x55, an SFD without a preamble byte before
it, and an SFD less than 12 byte times after the last byte of the previous
frame. The last rule keeps SFD events at least 13 rx cycles apart, which the
stamp writer and the event synchronizers need (section 6). A normal
interframe gap of 12 bytes plus the 7-byte preamble puts the SFD 20 byte times
after the previous frame.

On the ingress bus a good frame has ing_len = L - 4 and occupies
ceil((L - 4) / 16) words. Bytes of the last word above ing_mod are zero. The
FCS is never carried. Frames of one port appear on the bus in the order in
which they were received.

4 Packet FIFO
~~~~~~~~~~~~~

Each port has a FIFO of 512 words of 128 bits (8 KB), held in four EBR
(DR-01). The
write side is in rx_clk and the read side in core_clk with the EBR output
register, so a read takes two cycles. A frame takes one header word and then
its data words, so a 64-byte frame takes 5 words and the FIFO holds at most
102 such frames.

The header word is written last, into a slot reserved at the SFD, and has the
following layout.

======  ===================================================================
Bits    Field
======  ===================================================================
11:0    Frame length without FCS (L - 4)
15:12   Zero
21:16   Frame index, the slot of the frame's stamp
127:22  Zero
======  ===================================================================

The write pointer restarts from the committed pointer at every SFD, so a
rolled-back frame leaves nothing behind. At the end of a good frame the last
partial word and then the header are written. The committed pointer, the
committed-frame count and the frame index advance at the clock edge that
writes the header. The count is 7 bits and Gray coded. Because it steps once per good
frame and commits are at least 76 rx cycles apart, the core sees at most one
step per update (DR-02).

Bytes reach the 128-bit packing word through two register stages. The first
holds the packed byte and its lane next to the byte logic. The second decodes
them into one write enable per byte of the word and keeps one copy of the
byte for each 32-bit lane, next to the word. No logic therefore sits between
a flop and the enable of any word byte. A full data word is written two rx
cycles after its last byte is packed. The header enters the pipeline at the
first end step, two cycles before its write, and the last partial word has
left it by then. The header is therefore still written on the commit edge.

The read side keeps its own count of frames started and a read word pointer.
A frame is available when the synchronized committed count differs from the
started count. The read word pointer (10 bits) and the count of frames whose
header has been read (7 bits) return to rx_clk in Gray code. The first gives
the free space, the second bounds the frames waiting for a stamp.

5 Ingress Arbiter
~~~~~~~~~~~~~~~~~

The arbiter serves the ports that have a frame available, round robin,
starting after the port it served last. It reads the header word of the
chosen frame and then its data words, one RAM read per cycle, and never
interrupts a frame. The header read shows as exactly one idle cycle on the
bus between two frames. The bus has no backpressure.

A frame of L bytes therefore costs 1 + ceil((L - 4) / 16) bus cycles. With
all eight ports at line rate the load is highest for 69-byte frames, whose
65 data bytes need five words. The load for some lengths is shown below.

============  ===============  ==================  =======================
Frame (L)     Cycles a frame   Frames a second     Load of 100 M cycles/s
============  ===============  ==================  =======================
64            5                8 x 1.488 M         59.5 %
65            5                8 x 1.471 M         58.8 %
69            6                8 x 1.404 M         67.4 %
1,518         96               8 x 81.3 k          62.4 %
2,048         129              8 x 60.4 k          62.4 %
============  ===============  ==================  =======================

The plan's budget of 70.6 M cycles a second for 65-byte frames counted the
FCS as data. Because the FCS is removed, the worst case here is 67.4 M.

The first data word of a frame reaches the bus five cycles after the arbiter
chooses the frame, and the last word of one frame is followed by the first
word of the next after one idle cycle when the next frame was available when
the last data word was chosen.

6 Timestamps
~~~~~~~~~~~~

ing_stamp is the cycle_count of the core cycle in which the SFD event was
taken. The pin instant is the RXC rising edge at the pins that samples the
low nibble of the first byte after the SFD, called t0 below. The path from
t0 to the stamp has the following steps.

================================================  ============  =====================
Step                                              Clock         Time after t0
================================================  ============  =====================
IDDRX1F presents the SFD byte                     rx_clk        0 ns
SFD byte in the MAC input register                rx_clk        8 ns
SFD found, event register set                     rx_clk        16 ns
Toggle flop changes                               rx_clk        24 ns
First synchronizer flop samples (edge c1)         core_clk      24 to 34 ns
Second flop, pulse decoded                        core_clk      c1 + 10 ns
Pulse registered in the port                      core_clk      c1 + 20 ns
cycle_count of the cycle starting at c1 + 20 ns   core_clk      44 to 54 ns
is stored
================================================  ============  =====================

The time from t0 to the start of the stamped cycle is therefore greater than
44 ns and at most 54 ns, uniformly spread over one core cycle. The mean is
49 ns, so ATW_RX_STAMP_NS is 49 and a stamp is within 5 ns of it. The figure
assumes that the RXC insertion delay equals that of core_clk. Their
difference is to be read from a routed design and added.

Stamps are kept in one EBR of 512 words, 64 slots per port. The frame index
counts committed frames of the port and travels with the SFD event and in
the header. A rolled-back frame does not advance it, so the next frame takes
the same slot and overwrites the stale stamp. Because the index is held from
the SFD until the frame commits, at least 60 rx cycles later, the core
samples it directly when the SFD event arrives. A stamp waits in a per-port
register until the port's write turn, which comes every eight cycles, and is
written in the following cycle. The wait is shorter than the 13 rx cycles
(10 core cycles) between two SFDs of a port.

A slot is in use from the SFD of its frame until its header is read. The MAC
refuses a frame when 62 committed frames of the port are unread, so at most
62 committed frames and the one being received hold slots, 63 of the 64.

The frame index and the SFD toggle are cleared by por_core only. Neither a
port hold nor a core reset changes them, so a reset never creates a phantom
SFD event (DR-03).

7 Clock Loss and Resets
~~~~~~~~~~~~~~~~~~~~~~~

RXC divided by four is synchronized into core_clk. The monitor declares the
clock lost when this signal has not changed for 64 core cycles, which is
between 64 and 68 core cycles after the last RXC edge. It declares the clock
present again after 1,024 core cycles in which no two changes were more than
8 cycles apart. rx_clk_present shows the state. It is low after por_core until
the clock has been seen for 1,024 cycles.

A port is held in reset while its PORT_ENABLE bit is clear, while its clock is
lost, and during por_core. The resets have the effects below.

=================  ==============================================================
Reset              Effect
=================  ==============================================================
Port hold          The frame in progress is rolled back and counted as
                   ev_rx_truncated. Committed frames stay in the FIFO and are
                   still forwarded. The frame index and the event toggles are
                   kept. Other ports are not affected. Frames that start while
                   the port is held are not received and are not counted
rst_core           Both sides of every FIFO are cleared by the same
                   asynchronous assertion, so no pointer is seen to jump.
                   Committed frames not yet read are discarded without an
                   event. A frame in progress is counted as ev_rx_truncated,
                   and a frame whose SFD arrives before both sides have left
                   reset is counted as ev_rx_overflow. The bus is idle while
                   rst_core is high. Events are still delivered
por_core           As rst_core, and in addition every port is held, the
                   frame indexes, toggles and stamps are cleared, and the
                   clocks must be seen again before the ports start
=================  ==============================================================

Each port makes its three rx_clk resets (port hold, por_core, rst_core) in
its own atw_reset_sync instances, so no rx_clk reset net leaves the port.
The port hold reset drives 116 flops of the port.

The write side accepts a frame only after its own reset synchronizer and two
further flops have seen rst_core low, which is after the read side has left
reset. A cut frame is detected in core_clk for a port hold: the port marks a
frame open at its SFD event and closed at its end event, and eight cycles
after the hold starts an open frame is counted as truncated.

8 Clock Crossings
~~~~~~~~~~~~~~~~~

Each port makes the crossings below. The bound is the largest routed delay
allowed from the source register to the first synchronizer flop, the rx_clk
period. nextpnr does not apply it and it has not been checked on a routed
design of the full device.

============================  ==========  ==========  ===============================  =======================================
Signal                        From        To          Structure                        What bounds it
============================  ==========  ==========  ===============================  =======================================
RX_CTL, RXD[3:0]              PHY         rx_clk      DELAYG and IDDRX1F               I/O budget, section 9
Committed-frame count, 7 bit  rx_clk      core_clk    Gray count, two flops            One step per good frame, at least 76
                                                                                       rx cycles apart
Read word pointer, 10 bit     core_clk    rx_clk      Gray pointer, two flops          One step per word read
Frames read, 7 bit            core_clk    rx_clk      Gray count, two flops            One step per header read
FIFO RAM data                 rx_clk      core_clk    Dual-clock EBR                   Written by the edge that changes its
                                                                                       count, read two core cycles later
SFD event                     rx_clk      core_clk    Toggle (atw_sync_pulse)          SFDs at least 13 rx cycles apart
Frame index, 6 bit            rx_clk      core_clk    Sampled with the SFD event       Stable for 60 rx cycles after the SFD
Frame end events, 6 toggles   rx_clk      core_clk    Toggle (atw_sync_pulse)          Frame ends at least 13 rx cycles apart
RXC divided by 4              rx_clk      core_clk    Two flops                        Presence only
Port hold                     core_clk    rx_clk      atw_reset_sync                   Asynchronous assertion
por_core, rst_core            core_clk    rx_clk      atw_reset_sync                   Asynchronous assertion
rst_core to the MAC           core_clk    rx_clk      Reset synchronizer, two flops    Level
============================  ==========  ==========  ===============================  =======================================

9 I/O Timing Budget
~~~~~~~~~~~~~~~~~~~

The PHY's internal RX delay places RXC near the middle of each data bit at
the pins. Inside the device RXC reaches the IDDRX1F cells through the PCLKT
input and the primary clock network, so the data inputs are delayed by the
same amount with DELAYG in USER_DEFINED mode. The capture window at the
IDDRX1F is then the window at the pins, less the error of the match.

The budget uses the figures below. Every figure marked as assumed must be
replaced by a data sheet or routed value before release.

====  =================================================  ==========  ==========
Ref   Figure                                             Value       Source
====  =================================================  ==========  ==========
A1    PHY internal RX clock delay                        2.0 ns      assumed
A2    PHY skew between RXC and data, without delay       +-0.5 ns    assumed
A3    Board mismatch between RXC and data traces         +-0.1 ns    assumed
A4    RXC insertion delay, pin to IOLOGIC                2.0 ns      assumed
A5    Data delay, pin to IOLOGIC, without DELAYG         0.4 ns      assumed
A6    DELAYG step                                        25 ps       assumed
A7    IDDRX1F setup and hold, each, with clock jitter    0.3 ns      assumed
A8    Tracking error of DELAYG against the clock tree    +-0.3 ns    assumed
====  =================================================  ==========  ==========

The delay setting is (A4 - A5) / A6 = 1.6 ns / 25 ps = 64 steps. The window
at the pins, for either edge with a 4.0 ns bit time, is A1 - A2 - A3 = 1.4 ns
of setup and (4.0 - A1) - A2 - A3 = 1.4 ns of hold. The margins at the
IDDRX1F follow.

=======  ================  ========  ========  ================  ========
Check    Window at pins    A7        A8        Rounding of A6    Margin
=======  ================  ========  ========  ================  ========
Setup    1.4 ns            0.3 ns    0.3 ns    0.0125 ns         0.79 ns
Hold     1.4 ns            0.3 ns    0.3 ns    0.0125 ns         0.79 ns
=======  ================  ========  ========  ================  ========

nextpnr does not time the DDR input path, so these margins rest on the
assumed figures alone.

10 Verification
~~~~~~~~~~~~~~~

The unit testbench (``tests/unit/rx``) drives all eight ports from RGMII PHY
models whose clocks run at -100 to +100 ppm, with data changing 2 ns after
each RXC edge. Behavioural IDDRX1F and DELAYG models stand in for the device
cells, and the DELAYG model has no delay. The checker compares every frame on
the ingress bus byte by byte with the frame sent, checks its length, port,
order and stamp offset, counts events, and fails when two frames are more than
one idle cycle apart while a frame was waiting, or when an SFD finds the
previous stamp of its port still unwritten. Every Gray crossing (committed
count, frames read, read pointer) has a checker that fails when an update
outside reset changes more than one bit. ``make`` in that folder runs lint,
every test below and the Gray checker's own failure case. The results below
are from that run.

=============  ==============================================================  ==========
Test           Traffic and disturbance                                         Result
=============  ==============================================================  ==========
line64         100 frames of 64 bytes on every port at line rate               pass
line65         100 frames of 65 bytes on every port at line rate               pass
errors         Port 2 mixes bad FCS, RX_ER, runts, oversize and 2,048-byte     pass
               frames with good ones, port 3 sends 64 to 1,518 bytes, the
               rest line rate
clockstop      RXC of port 5 stops for 3 us 30 bytes into a frame, and the     pass
               next frame starts as soon as rx_clk_present returns
portdisable    PORT_ENABLE of port 6 cleared for 2 us during a frame           pass
corereset      rst_core for 64 cycles with all ports at line rate              pass
corereset1518  rst_core for 64 cycles during 1,518-byte frames, so every       pass
               port has a frame cut
backlog64      Arbiter blocked for 50 us with 64-byte frames at line rate, so  pass
               the 62-frame limit refuses frames, then drained
backlog1518    Arbiter blocked for 80 us with 1,518-byte frames, so frames     pass
               run out of FIFO room, then drained
graybad        A commit count is forced two bits away, which the checker must  fails as
               report                                                          required
=============  ==============================================================  ==========

Over the 64-byte test the stamp offset ran from 44.5 ns to 53.2 ns with a
mean of 49.95 ns. The eight ports give eight fixed clock phases, so the
spread is sampled, not swept.

In the backlog tests every committed frame must reach the bus with its own
stamp, and every frame that does not must be counted as ev_rx_overflow.

The following are not covered by these tests: a core reset aligned with a
commit, a port hold in the cycle of a commit, glitches on a stopping RXC, the
IDDRX1F and DELAYG timing in silicon, and the routed delays of the crossings
in the full design. If RXC stops in the single cycle between a commit and
the flip of its good-event toggle, the frame is forwarded but is counted both
as truncated and, once the clock returns, as good.

11 Implementation Results
~~~~~~~~~~~~~~~~~~~~~~~~~

The path was timed out of context with ``make timing`` in
``tests/unit/rx``. It runs yosys synth_ecp5 and then nextpnr-ecp5 for the
LFE5U-85F, speed grade 8, CABGA381, with the static placer and seed 1. A
pre-pack script sets 133 MHz on core_clk and 166 MHz on every RXC, and nextpnr
reports the Fmax of each clock. Because nextpnr places IDDRX1F and DELAYG
only at a top-level pin, the timing copy of atw_rx_rgmii uses the behavioural
models of the testbench, so the DDR capture flops are in the fabric and the
input path is left to section 9. Out of context nextpnr placed no DCCA, so
the delays of the primary clock network in the full design are not
represented.

The routed results are below.

=====================  ==========  ====================
Clock                  Target      Fmax
=====================  ==========  ====================
core_clk               133 MHz     154.0 MHz
rgmii_rxc[0] to [7]    166 MHz     189.3 to 219.4 MHz
=====================  ==========  ====================

The worst RXC is port 1 at 189.3 MHz, on a path inside the MAC's frame
control. The largest routed delay between registers of different clocks was
2.17 ns (core_clk to the port hold synchronizer), within the 8 ns bound of
section 8, but that figure is for this placement only.

Out of context the placement is compact, so the structure of the rx_clk
logic is also checked on the netlist, because it decides the routing load in
the full device. ``make enables`` in the same folder reads the netlist of
``make timing`` and fails when a clock enable of eight or more rx_clk flops
has more than one LUT level ahead of it, or when a port's rx_clk reset
reaches a flop of another port. A carry chain counts as one level. Its
figures are below.

==========================================================  ===============
rx_clk figure                                               Value
==========================================================  ===============
Enable of each byte of the packing word                     one flop, 8
                                                            flops
Widest enable (crc, byte_count, fill)                       48 flops,
                                                            1 level
Most levels ahead of an enable of 8 or more flops           1
Most levels ahead of any enable (2 flops)                   3
Most levels ahead of a data input (Gray decode)             6
Port hold reset                                             116 flops, in
                                                            its own port
==========================================================  ===============

The resources used are listed below. The flip-flop count includes 160 capture
flops that are in the IOLOGIC in the full design.

====================  ========
Resource              Used
====================  ========
TRELLIS_COMB          6,321
TRELLIS_FF            6,936
DP16KD (EBR)          33
====================  ========

Each port uses four EBR for its FIFO and the stamp table uses one. The plan
counted four EBR a port, so the stamp table is one EBR more than the plan.
