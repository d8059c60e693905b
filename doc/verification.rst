Top-Level Verification
======================

1 Testbench
-----------

The top-level testbench ``atw_tb_top`` drives the real device top
``atwater_top`` at its pins. Eight RGMII PHY models, an FX3 slave-FIFO model
with a USB host behind it, a 25 MHz reference oscillator and a PPS source make
up the board. The host configures the switch only through register commands on
the FX3 command socket, as a real host would. The testbench checks itself.
The models flag protocol and timing faults as they happen, and a Python
checker compares what the PHYs received with the bit-exact reference model in
``model/`` once the run has ended.

The files are listed below.

=============================  ==============================================
File                           Contents
=============================  ==============================================
tb/atw_tb_top.sv               Board, host program reader, output checks
tb/atw_tb_phy.sv               RGMII PHY model
tb/atw_tb_mdio.sv              Clause 22 MDIO PHY model, one per bus
tb/atw_tb_fx3.sv               FX3 slave-FIFO model and USB host
tb/atw_tb_fx3_link.sv          Board and pad delays of the bridge pins
tb/atw_tb_gray.sv              Gray step assertion and its bindings
tb/atw_tb_reset_check.sv       FIFO transfer in reset assertion, binding
tb/atw_tb_fastboot.sv          Shortened FX3 reset timers, short suite only
tb/atw_tb_bridge.sv            Bridge port harness for tests/cases/bridge
tb/atw_tb_selftest.sv          Checks of the models on known inputs
tb/prims/\*.v                   ECP5 primitive models
tb/atw_tb_dp16kd.v             DP16KD model for the netlist run
scripts/sim/gen_cases.py       Writes tests/cases/top, full and icarus
scripts/sim/atw_case.py        Reads a case, writes the stimulus files
scripts/sim/atw_check.py       Compares a capture with the reference model
scripts/sim/atw_telemetry.py   Report stream checks, called by atw_check.py
scripts/sim/check_selftest.py  The checker on made-up captures and faults
scripts/sim/run_suite.py       Builds and runs the suites
=============================  ==============================================

Every simulation runs at a 1 ps resolution (``timescale 1ns/1ps``). Clock
edges are accumulated in real arithmetic and only rounded when scheduled, so
a 100 ppm offset is exact over any run length.

2 Models
--------

2.1 ECP5 Primitives
~~~~~~~~~~~~~~~~~~~

The primitives that the RTL instantiates are modelled in ``tb/prims/`` from
the port lists of the Yosys ECP5 blackboxes and the primitives' documented
behaviour. The netlist run takes the cells that Yosys's own ``cells_sim.v``
provides from that file and only the rest from ``tb/prims/``. The modelled
behaviour is summarized below.

==========  ===================================================================
Primitive   Modelled behaviour
==========  ===================================================================
IDDRX1F     D sampled on both SCLK edges, both samples presented at the next
            rising edge, the rising-edge sample on Q0
ODDRX1F     D0 and D1 sampled at the rising edge, D0 driven for the high half
            of the cycle and D1 for the low half
DELAYG      DEL_VALUE taps of 25 ps (assumed) in USER_DEFINED mode, zero in
            the preset modes because the model clock tree has no delay
DELAYF      As DELAYG, with LOADN, MOVE and DIRECTION (low adds a tap) and
            CFLAG at either end of the 0 to 127 range
EHXPLLL     Output frequencies and static phases from the dividers,
            CPHASE/FPHASE and FEEDBK_PATH, locked to the reference edges so
            that the outputs follow its drift. LOCK rises after 64 stable
            reference periods and falls two periods after the reference
            stops, while the VCO runs on at its last rate. PFD, VCO and
            feedback settings outside the ECP5 ranges are reported as errors
BB          Tristate pad
DCCA        Clock buffer whose enable changes only while the input is low
==========  ===================================================================

A static phase is counted in VCO cycles as (CPHASE - (DIV - 1)) + FPHASE/8,
and the feedback output is aligned with the reference, so a phase on the
feedback output moves every other output the opposite way.

2.2 PHY
~~~~~~~

Each PHY model transmits on its own 125 MHz RXC with an offset and a
sinusoidal drift, the two together within +-100 ppm. The PHY's internal RGMII
delays are assumed to be 2.0 ns on both sides. Data changes at the PHY's
internal clock edges and RXC follows 2.0 ns later, and TXD is sampled 2.0 ns
after each TXC edge. The model holds RXC low while phy_reset_n is asserted,
as a real PHY does, so the host must clear PHY_RESET before traffic flows.
Between frames it sends RGMII in-band status (link up, 1000 Mb/s, full
duplex) on RXD with RX_CTL low.

The gap before a frame is counted in byte times of the PHY's own clock, so
a PHY at +100 ppm sends 12-byte gaps that are 95.99 ns long.

Faults are injected per frame: a bad FCS, RX_ER in one byte, RXC stopped
mid-frame for a given time, runt and oversize lengths. RXC can also be stopped
between frames.

On the transmit side the model checks the preamble (seven bytes and SFD), the
FCS, the inter-frame gap of at least 12 byte times, 1.0 ns of setup and hold
at its own sampling point and the TXC period during a frame. A frame held
past 4,200 bytes is an error.

Pin times are recorded as follows.

=======================  =====================================================
Event                    Time recorded
=======================  =====================================================
First byte after SFD,    The RXC rising edge at the FPGA pins that carries
receive                  the byte's low nibble
First byte after SFD,    The TXC rising edge at the ODDRX1F output that
transmit                 carries the byte's low nibble, plus 4 ns of clock
                         to pad (assumed, as in the egress timestamp budget)
=======================  =====================================================

2.3 FX3 and Host
~~~~~~~~~~~~~~~~

The FX3 model follows doc/spec/bridge.rst. It drives IFCLK at 100 MHz with an
offset, stops IFCLK while fx3_reset_n is low and for a boot time of 2 us
after it, and empties its sockets on every reset. Its outputs change at a
random point between 1.0 ns and 3.5 ns after IFCLK, and it requires 2.0 ns
setup and 0.5 ns hold on everything it samples, all figures of the bridge I/O
budget (assumed).

The simulated FPGA has no pad or clock-tree delay, so ``tb/atw_tb_fx3_link.sv``
adds the budget's figures between the FX3 model and the pins. Without them the
IOLOGIC registers of the bridge would sit half a cycle from where the budget
puts them, and command words would be captured in the wrong cycle. The delays
are listed below.

==========================  ========  =======================================
Path                        Delay     Made of (assumed)
==========================  ========  =======================================
IFCLK, FX3 to DUT pin       4.5 ns    Trace 0.5 ns, pin to IOLOGIC clock
                                      4.0 ns
FPGA outputs and DQ to FX3  3.6 ns    OREG clock to pad 3.1 ns, trace 0.5 ns
FX3 outputs and DQ to FPGA  1.45 ns   Trace 0.5 ns, pad to IOLOGIC 0.95 ns
==========================  ========  =======================================

The sockets and flags are listed below.

==========  =====  ==========  =============================================
Socket      fx3_a  Depth       Flag, high when
==========  =====  ==========  =============================================
Report      00     32,768      FLAGA, fewer than 40 words free
Response    01     16          FLAGB, fewer than 8 words free
Command     10     16          FLAGC, fewer than 2 words held
==========  =====  ==========  =============================================

A transfer sampled at IFCLK edge n changes its flag pin at edge n + 3, so the
FPGA can first see it at edge n + 4, and read data for SLRD# sampled at edge
n is valid for capture at edge n + 3.
While SLOE# is sampled asserted the model drives DQ, with a changing filler
word where no read data is due, so that a capture in the wrong cycle cannot
pass. Report words reach the host only after a 16 KB packet fills or PKTEND#
commits it, and the host drains committed words at 4 words in every 5
cycles (320 MB/s) unless stalled.

The model reports an error for any of these: a write to a full socket, a read
from an empty one, DQ driven by both sides, no idle IFCLK edge between the two
sides driving, a write while SLOE# is asserted, a strobe without SLCS# or at
address 11, an address that changes at a strobe, a setup or hold violation at
the FX3, read data due while SLOE# is deasserted, a report without marker
0xA5 or with a length other than 8, 16, 24 or 32 words, a sequence number
that does not increase, and report words left uncommitted past the bound of
the bridge chapter, section 10 (1,024 + 16 cycles after the last word, and
14 cycles more for every command read from 14 cycles before the commit fell
due). The DQ enable of the bridge is read from the bridge's bit 0 T
register, so that contention is seen even where both sides drive equal data.
In a netlist it is read from the T input of the bit 0 pad cell, because
Verilator keeps two states and cannot tell an undriven pin from a low one.

The host sends each register command as two words into the command socket and
waits up to 100 us for the response with its tag. Commands use the layout of
doc/spec/bridge.rst, section 6. A write can also be sent without waiting for
its response, so that the next command is already in the socket when a
bridge reset ends. A burst of commands with a bad opcode or marker can be
sent as fast as the command socket takes them, each of which must be
answered with status 0xE and data zero.

The model counts IFCLK edges and writes to the capture the edge of every
command read (its first SLRD#), every PKTEND# that commits report words
with the edge of the last of them, and any words still uncommitted at the
end of the run, for the commit check of section 4.

Every whole report that the host takes is written to the capture as one line
with the time of its first word, for the report checks of section 4.1. A
report with the restart flag starts the model's own sequence check again.
The packet size of 4,096 words and the report socket depth can be lowered by
a case, and FLAGA is logged at the FPGA pins, so that a case can show how
long the port saw the socket full. ``wait idle`` also waits, while the host
drains, until every report word written has been taken and none has arrived
for the given time.

2.4 MDIO PHYs
~~~~~~~~~~~~~

One model of ``tb/atw_tb_mdio.sv`` sits on each MDIO bus and answers for four
PHY addresses, 0 to 3 on bus 0 and 4 to 7 on bus 1, as the ports' PHYs
(assumed board strapping). Register r of the PHY at address p holds
0x8001 + 0x100 p + 4 r until it is written, and every register is
writable. The model takes a frame after at least 32 preamble ones that the
switch drives, samples MDIO at each MDC rising edge, and for a read of a
present PHY drives 0 in the second turnaround bit and then the data, each
bit a clock-to-output delay after the rising edge. That delay is the clause
22 maximum of 300 ns on bus 0 and zero on bus 1. The model ignores
phy_reset_n.

A rising edge with MDIO released reads high through the pull-up, but the
switch has not sent that bit, so it starts the preamble count again. The
switch's drive is taken from its MDIO output enable (mdio_oe, or the pad's T
input in a netlist), because a two-state simulator cannot tell a driven one
from the pull-up.

It reports an error for a frame after fewer than 32 driven preamble ones, an
ST other than 01, an op code other than read or write, a write turnaround
other than 10, MDIO low in the first turnaround bit of a read, MDIO released
by the switch in a bit that it sends (ST, op code, addresses and, in a write,
turnaround and data), MDIO driven by the switch while the model drives it and
a frame that is unfinished at the end. It writes every frame to the capture
(bus, op code, addresses, the 16 data bits seen on the bus, whether the PHY
is present, the driven preamble ones) and, at the end, the least MDC period,
high and low times and the least MDIO setup and hold around the rising edge
on the bits that the switch drives.

2.5 Transfers in Reset
~~~~~~~~~~~~~~~~~~~~~~

Every atw_async_fifo instance carries a bound check that fails the run when
a write is accepted, or a read taken, while the FIFO's reset inputs say that
it must not be. In a JOINT FIFO (the buffer's allocation and release FIFOs)
that is any edge at which wr_rst or rd_rst is asserted. These are the domain
resets before the FIFO's own synchronizers, so a transfer in the cycles that
a release needs to cross is also an error. The two bridge FIFOs are SYNC
FIFOs, which flush each side synchronously (Bridge Port chapter, section 11),
so for them a transfer at the first three edges of a side's clock after a
reset input asserts is allowed, and one at any later edge of the reset is an
error. In a HOLD FIFO (the lookup, digest and TX FIFOs) a write is an error
while wr_rst or wr_flush is asserted, and a read while rd_rst is asserted or
after an edge that took rd_flush. A transfer is allowed at the first three
edges of a side's clock after the far side's reset asserts or the far side
takes its flush, which is when its hold level rises, and is an error at any
later edge while the far reset or flush lasts. The entries so taken are
flushed, and the Clock and Reset Plan gives the number of edges per FIFO.

The top-level testbench fails a register bus
request made while rst_core is asserted. It logs every edge of rst_core, rst_pkt,
rst_bridge, rst_tx_request and each port's rx_clk reset, and every register
request, and the checker gives the time from each reset release to the next
register request. The self-test shows the FIFO check failing on a JOINT FIFO whose
wr_ready is forced high through a reset and on a HOLD FIFO forced ready
through a read-side flush, and passing the same HOLD FIFO through three read
flushes in traffic. It also drives the check alone from the hand-written
trace ``tests/cases/selftest/reset_check_hold.txt``, which writes at the
first four write edges after a read-side flush and must give exactly one
error.

2.6 Reference Clock and PPS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 25 MHz reference takes an offset of up to +-50 ppm from the case. A PPS
pulse is 1 us wide and is sent when the host program asks for it, so that a
run of a few hundred microseconds can still align the time of day. A case
can also hold the pin at either level for as long as it needs, and every
rise and fall of the pin goes to the capture. The reference can be stopped
for a set time, which makes PLL A lose lock, so that por_core is asserted
until the PLL has locked again and 4,096 core cycles have passed. The
testbench logs por_core beside the domain resets.

2.7 Gray Crossings
~~~~~~~~~~~~~~~~~~

Every Gray-coded pointer or count that is sampled in another clock domain is
checked at each change for a step of exactly one bit. Changes made while the
owning side is in reset are flushes and are not checked. The assertion is
bound into the modules below in the Verilator builds, so it covers every
instance.

=================  ===============  ===========  ============================
Module             Register         Clock        Crossing
=================  ===============  ===========  ============================
atw_async_fifo     wr_gray          wr_clk       write pointer to read side
atw_async_fifo     rd_gray_r        rd_clk       read pointer to write side
atw_rx_mac         xfer_gray        rx_clk       RX FIFO transfers to core
atw_rx_port        read_gray        core_clk     RX FIFO read pointer to rx
atw_rx_port        consumed_gray    core_clk     consumed frames to rx
atw_buf_freelist   freed_gray       pkt_clk      freed cells to core
atw_lookup_table   aged_gray        pkt_clk      aged entries to core
atw_report         commit_gray      core_clk     committed reports to bridge
atw_report         read_gray        bridge_clk   read pointer to core
atw_report         delivered_gray   bridge_clk   delivered reports to core
=================  ===============  ===========  ============================

The self-test shows the assertion failing on two bad inputs. One is a
hand-driven sequence with a two-bit step, the other a running atw_async_fifo
whose write pointer is forced through a two-bit step. The check takes a
side's asynchronous clear or synchronous flush as its reset, so it covers the
pointers of every FLUSH mode and passes over the clear of a flush.

3 Test Cases
------------

Cases are text files written by ``scripts/sim/gen_cases.py`` into
``tests/cases/top`` (short suite), ``tests/cases/full`` (full-rate runs) and
``tests/cases/icarus`` (four-state and netlist runs). Each file says that it
is generated. ``scripts/sim/atw_case.py`` turns a case into one program per
PHY, a host program and a JSON description of every frame for the checker.

One directive is given per line, and ``#`` starts a comment. Times are in
microseconds and count from the moment the host has configured the switch
(the ``go`` point), except where a line gives nanoseconds. An unknown
directive, or an option that none of the scripts acts on, fails the case
with its file and line, because a misspelt option would otherwise drop its
check unnoticed.

=========================================  =================================
Directive                                  Meaning
=========================================  =================================
case NAME, timeout US, end                 Name, simulated time limit, end
option full_timers, option wall_s S        Build with the full FX3 reset
                                           timers, wall-clock limit
option max_pin_latency_ns N                Limit on pin-to-pin latency
option min_aggregate_mpps R                Lower limit on the aggregate
                                           egress rate
ref ppm X, fx3 ppm X                       Reference and IFCLK offsets
fx3 threshold|depth|latency N              FX3 socket settings
phy P ppm X [drift A PERIOD_US]            RXC offset and drift
phy P ignore_reset                         PHY ignores phy_reset_n
phy P release                              Wait for the port's rx_clk
                                           reset to be released
phy P set N, phy P wait N                  Events between programs
boot                                       Wait for the bridge, read ID and
                                           VERSION, clear PHY_RESET
go                                         Start of traffic after the
                                           configuration, implied after boot
reg write NAME|ADDR DATA [status S|any]    Register write, any for a write
                                           whose response a reset may
                                           abandon
reg read NAME|ADDR [expect D [mask M]]     Register read and check
reg read NAME|ADDR status S                Read expecting a status
reg poll NAME|ADDR DATA MASK TIMEOUT_US    Read until the value matches
frame P [at US] [gap NS] len N ...         One frame, see below
burst P count N len N|A..B ...             Frames back to back
rxc stop P at US for US                    RXC stopped between frames
wait US, wait idle US, at US               Host waits
event set N, event wait N                  Host events
pps, stall US, ifclk stop CYCLES           Board events
pps high, pps low                          PPS pin held at a level while
                                           the host goes on
ref stop US                                Reference held low for US
xcheck                                     From now on every top output
                                           must be 0 or 1
counter NAME ...                           Counters read at the end,
                                           NAME[*] for all ports
allow congestion P ..., allow drop P ...   Missing copies allowed at P
allow cut                                  Frames ended with TX_ER or a bad
                                           FCS are cut frames, not errors
expect counter NAME V [MAX]                Counter value or range
expect counter NAME dropped                Counter at least the frames
                                           marked counted that were lost,
                                           at most all frames that lost
                                           every copy
check latency|order|stamps on|off          Checker switches
telemetry full|loose                       Report checks of section 4.1
allow telemetry trailing_drops             Reports may drop after the last
                                           one the host receives
expect telemetry closed                    Digest events during a bridge
                                           reset refused, section 4.1
drain on|off                               Host drains the report socket or
                                           stops for good
fx3 packet N                               FX3 packet size in words
reg write NAME|ADDR DATA nowait            Write sent without waiting for
                                           its response
reg burst NAME|ADDR DATA MASK N            N reads back to back, each
                                           correct or abandoned (0xD)
option max_access_after_reset_ns N         Longest time from a domain reset
                                           release to the next register
                                           request
option min_egress_load F                   Lower limit on the wire load of
                                           every egress port
option min_export_mbs R                    Lower limit on the report bytes
                                           taken in the best 1 ms
option min_flaga_us T                      FLAGA must stay high this long
                                           once
option expect_export_stalled 1             export_stalled must rise
option max_backlog_gap_bytes N             Longest idle gap at a port while
                                           it has a copy queued, in byte
                                           times
expect account NAME ...                    Frame account of section 4.2
                                           with these counters
option reset_waiting N,                    At least N core resets meet a
option reset_admission N                   frame waiting for its result, or
                                           one in the admit or enqueue stage
option plusarg NAME                        Simulator run with +NAME
option worst_grant_bounds D,F,G            Every port's descriptors, first
                                           words and grant gaps at these
                                           bounds, no late start
option start_offset_ns N                   Every frame started at its lead
                                           and at the pins N ns after its
                                           grant edge
option strip_worst H,D,F                   Strips of H records at descriptor
                                           D and first word at most F,
                                           reached at least once
option parity_cover 1                      A parity error in every lane of
                                           every store row
reg bad N                                  N commands with a bad opcode or
                                           marker back to back, each
                                           answered 0xE
wait quiet US                              Wait until report words written
                                           after this line lie uncommitted
                                           and none has come for US
option pktend_bound I,P,S                  Commit bound of section 4,
                                           default 1024,14,16
reg meet NAME TRIES [open]                 Read and clear a counter until
                                           each meets an increment, at
                                           most TRIES times (section 10).
                                           With open the loop goes on at
                                           the next meet of the counter
pps write LEAD                             PPS pin LEAD cycles after the
                                           take of the next PPS_NEXT_LO
                                           write (section 10)
option meet_pps_offsets A,B,...            A PPS try with its edge at each
                                           offset from its write
option meet_drop_total 1                   DIGEST_DROP total against the
                                           losses (section 10)
option min_commit_commands K               At least one commit met K
                                           commands while it was due
option pushed_on_lead 1                    Every frame with a pushed record
                                           started on its lead
option drr_shares P                        Class shares at port P against
                                           the quanta (section 4.3)
option class3_first N                      Every decision that found a
                                           class 3 head entry in place
                                           serves class 3, judged at least
                                           N times, from the class queue
                                           log (section 4.3)
=========================================  =================================

A frame takes ``da``, ``sa`` (a MAC address, or a number that is added to
02:00:00:00:00:00), ``vlan`` and ``pcp``, ``type``, ``shim HOPS LIMIT`` for a
stack of records, ``raw HEX`` for a literal header, ``fault fcs``,
``fault rxer BYTE``, ``fault stop BYTE US``, ``after N`` and ``signal N`` for
events, ``maydrop`` for a frame sent into a reset, ``counted`` for a frame
that may be dropped but must then be counted, and ``parity`` for the frame
that receives an injected parity error. ``preamble N`` sends N preamble
bytes (1 to 7) ahead of the SFD instead of seven. ``l3 HEX`` gives the bytes after the
EtherType (an IPv4 or IPv6 header), ``path N`` sets the switch IDs of the
arriving records to 0x0A00 + 16 N + hop, and ``uplat NS`` sets the hop
latency of each of them. A burst takes ``flows K`` to cycle through K IPv4
flows of the port (IPv6 flows with ``ipv6``), ``pathevery V`` to move each
flow to a new path once in every V of its frames, staggered over the flows,
and ``from N`` to continue an earlier burst's numbering. Bytes past the
header follow the pattern (13 x id + 7 x index + index / 256) mod 256, which
the checker regenerates, so a 1,518-byte frame costs one short line.

4 Checker
---------

``scripts/sim/atw_check.py`` feeds every frame that started at the RX pins to
the reference model in the order of its first byte, applying each
configuration write at its reg_ack, which the testbench logs, or where a
capture has none at the time its response arrived. A frame whose SFD falls
from 100 ns before to 150 ns after a change of its port's PORT_ENABLE bit
may be taken or refused, and a refused one counts nothing, because the bit
crosses a synchronizer into rx_clk. A frame whose RXC stopped mid-frame
counts RX_TRUNCATED instead, and a frame with RX_ER must raise exactly one of
the receive error counters. After a lost RXC returns, a frame whose SFD falls
in the first 80 ns counts RX_OVERFLOW, and one that starts later but before
rx_clk_present rises is judged as refused at its SFD.

Each transmitted frame is matched to an expected copy at its port, the oldest
copy of each flow first. A copy must equal the model's bytes outside the
don't-care mask and carry a good FCS, or a bad FCS where a parity error was
injected. Copies of one ingress port and class must leave in order. A missing
copy is an error unless its port allows congestion, when the CONG_DROP
counters of that port must add up to the missing copies, or the frame was
marked ``maydrop``. Where a case allows cut frames, a frame that ends with
TX_ER or a bad FCS is counted as cut, and TX_CUT must lie between the frames
cut at the pins and that number plus the copies lost to the reset, because
the register map does not say whether a frame flushed before it reached the
pins counts.

The numbers that the checker applies are these.

=========================================  =================================
Check                                      Limit
=========================================  =================================
Record hop latency against the pin times   +-10 ns
Ingress timestamp against the RX pin time  20 ns spread over the run
Counters read at the end                   Exact, as the model predicts
Aggregate egress rate, where a case sets   min_aggregate_mpps
it
Pin-to-pin latency, where a case sets it   max_pin_latency_ns
Idle gap at a port with a copy queued,     max_backlog_gap_bytes
where a case sets it
eg_req to eg_desc_valid, every descriptor  D of worst_grant_bounds
eg_desc_valid to the first eg_valid        F, reached at least once
Grant gap of a reader that kept            G, every gap
requesting
Late starts at the MACs                    None
Grant edge to the first byte after SFD at  start_offset_ns +- 0.5 ns, and
the pins, where a case sets it             the start 71 tx cycles after the
                                           grant cycle
Strips of H records, where a case sets     Descriptor exactly D, first word
strip_worst                                at most F, F reached at least
                                           once
Report words committed after the last      1,024 + 16 + 14 k cycles, k the
word, every case                           commands read from 14 cycles
                                           before the commit fell due
MDC period, high and low times             400, 160 and 160 ns at least
MDIO setup and hold, switch driving        10 ns at least
=========================================  =================================

Every write of MDIO_CMD with bit 31 set must give exactly one frame, in
order, on the bus and with the op code, PHY, register and write data that it
names, and a read of an absent PHY must see 0xFFFF on the bus. Each MDIO
access is paired with its register request, and a read of MDIO_CMD must show
bit 31 set exactly when its request falls between the start's request and
the last MDC rise of its frame, a read of MDIO_DATA outside a frame the data
of the last read frame. A request within 20 ns of either edge may go either
way. A bus with a frame but no timing line fails, as does MDC toggling on a
bus without a frame.

PPS edges are judged at the pin. A rise of pps_in is an edge only when
core_clk is out of reset, so a level held at the pin across a core_clk or
power-up reset never is, and a rise within 50 ns of a reset edge may go
either way. Every edge that the time counter takes (the testbench logs it
in the cycle of the load) must come 10 to 45 ns after such a rise, and every
such rise must give one. From the edges that pass, the PPS_NEXT writes and
the power-up resets, which return PPS_NEXT to zero, the checker builds
PPS_NEXT, the time of day and tod_aligned, which an edge sets and an
assertion of rst_core clears. Every read of PPS_NEXT_LO, PPS_NEXT_HI,
TOD_LO, TOD_HI and STATUS bit 2 in every case is held to them. The time of
day is taken to run on through a core_clk reset and is not judged after a
power-up reset until the next edge. The self-test passes a capture with an
edge, a core reset and reads after it, and the same with a power-up reset
and PPS_NEXT read as zero after it. It fails an edge at the reset release
with the pin high, a rise without an edge, tod_aligned read as set after
the reset, a wrong TOD_HI and PPS_NEXT kept through the power-up reset.

The switch counts time in cycles of its own 25 MHz oscillator, which the
testbench runs up to 50 ppm off. The pin-to-pin time is therefore scaled by
the oscillator's offset before it is compared with the record, because a
frame queued for 200 us would otherwise be 10 ns off from the oscillator
alone. An egress rate is taken over the longest run of frames at a port that
are less than 2 us apart.

The checker itself is tested by ``scripts/sim/check_selftest.py``, which builds
a capture that a correct switch would give and then breaks it in seven ways
(a changed byte, a missing frame, a hop latency 15 ns off, a flow out of
order, a wrong counter, no end line, a testbench error). The report checks
and the rate and reset targets add 20 broken captures and six good ones,
listed in section 4.1, the late-start check one broken and two good, the
worst-grant check five broken and one good, the start and strip checks of
section 4.3 five broken and one good, the frame account of
section 4.2 five broken and two good, the MDIO checks ten broken (a short
MDC high time, period and hold, wrong MDIO_DATA, busy cleared early and held
late, a frame on the wrong bus, an absent PHY not high, no timing line, a
missing frame) and one good, the commit check four broken (late, late
behind eight commands, words left open, too few commands met) and two
good, the PPS check five broken and two good, the lead of pushed records two
broken and one good, the class shares three broken and one good, and the
class 3 check five broken and two good, each
described where its check is. The short suite
runs it first and fails unless every good capture passes and every broken
one fails.

The checker prints the latency error range, the pin-to-pin latency per egress
length and the frame rate per port, which are the figures the run records
quote. Where a case sets ``min_egress_load``, the load of a port is the wire
time of its frames (length plus 20 bytes of preamble and gap, in byte times
of tx_clk) over the span of its longest run without 2 us of idle line.

Where a case sets ``max_backlog_gap_bytes``, every frame at a port is
checked for a late start. A copy counts as queued 2 us after the last byte
of its frame at the RX pins, which covers the 450 ns that the idle path
needs from there to the class queue and a lookup that waits behind others.
When some copy that the port sends later was queued before the preamble of
the frame ahead began, the grant for the next frame found the queue
holding a frame, and the idle time between the two frames, counted in byte
times of tx_clk from the pin times, must not exceed the limit. A frame that
starts 0.5 byte times or more beyond it fails the case. The checker also
prints how often the frames of all eight ports end within 10 ns and within
30 ns of each other, which shows how far the readers met in the buffer.
The self-test gives it copies queued long before they leave back to back,
which pass, the same with one frame 8 ns late, which fails, and a frame
that arrives after the line went idle, which passes.

The testbench measures the egress handshake of every port in core cycles
and writes one EGT line per port at the end: eg_req to eg_desc_valid, the
descriptor to the first eg_valid, the gap between two grants of one frame
when the reader requested in every cycle between them, and the frames that
its MAC started after the lead had run out (late_start). The checker prints
the figures of every case. Where a case sets ``worst_grant_bounds``, every
descriptor of every port must take exactly D cycles, the first word at most
F cycles and at least once F, every grant gap exactly G cycles, and no MAC
may start late. A port without an EGT line fails. The self-test passes a
capture with every port at 17, 14 and 8 cycles and fails one with a late
start, one with a descriptor after 9 cycles, one whose first words come
after 12 cycles at most, one with a grant gap of 3 cycles and one with a
port's line missing.

Every word that the buffer writes to its cell store with a parity error
goes to the capture as a PINJ line, with its store address and the lanes in
error. ERR_INJECT reaches lane 0 only, so a case run with the plusarg
``atw_parity_lanes`` has the testbench move the error of the k-th injected
word to lane k mod 16 in the row's RAM half a cycle after the write, and the
line gives the lanes that the RAM then holds in error. The checker requires
one PINJ line, with one lane, for every frame marked ``parity``, and every
such frame must leave with exactly the complement of its correct FCS. With
``parity_cover`` all 48 pairs of lane and row (three rows of 2,048 words)
must be hit. The self-test passes a capture with two marked frames and fails
one whose marked frame has a good FCS, one whose FCS is off by one bit from
the complement, one without a PINJ line, one with two lanes in error, one
with PARITY_ERR one short and the same good capture under ``parity_cover``.

4.1 Reports
~~~~~~~~~~~

A case with a ``telemetry`` line has its report stream checked by
``scripts/sim/atw_telemetry.py``. Every report is decoded with the model's
parse_report and compared field by field (type, flags, length, key type, hop
count and report flags, bin, byte 11, every field of the local record, flow
key, path elements and padding) with the report that the model builds for the
copy that caused it. The restart flag and the sequence number are checked by
the numbering rules below instead.

In full mode the expectation is built copy by copy. Every copy that left an
egress port becomes a DigestEvent of the received frame and this hop's
record, and the model's TelemetryUnit and PostcardSampler (with the
POSTCARD_PERIOD written by the case) take the events in one order. Within a
port that is the transmit order. Between ports it is the order of the
transmit time plus 0.625 ns per byte, the time at which the last word of the
copy has passed the rewrite unit, which the Limits section of the telemetry
chapter leaves free. The local record is the one in the transmitted frame
where a record was pushed, which the report must then carry exactly. Where
no record was pushed (sink, skip, bad shim) the timing fields come from the
report, whose hop latency must lie within 10 ns of the pin times and whose
timestamp joins the timestamp spread check. A copy that produced no report
takes its latency from the pin times, and where the bin then depends on those
10 ns, the value that agrees with the host's stream is taken.

Reports are matched to copies in order within each port and type, by ports,
class, flow key and a timestamp within 400 ns of the one that the pushed
records predict. A report that the model predicts and the host did not get
counts as dropped, and the number of those, REPORT_DROP and the visible
numbering gaps must all be equal (a case that stops the host for good allows
drops after the last report). A report the model does not predict, or any
field that differs, fails with the copy, its transmit time, the report's
number and time and the expected and received values.

Events lost for want of a staging slot (DIGEST_DROP) also depend on timing.
In a case that allows them, a copy that shows neither report is taken as
lost, while DIGEST_DROP allows, and its frame still advances the sampler, as
it does in the RTL. Because such a copy may instead have had its reports
built and then dropped, REPORT_DROP, REPORT_DIGEST, REPORT_POSTCARD,
DIGEST_EVENTS and FLOW_NEW may then exceed the model's figures by at most the
number of copies taken as lost.

A case with ``expect telemetry closed`` places each digest event exactly
instead. The testbench logs every event that the telemetry stage offers, with
its egress port and flow hash, ahead of the gate that refuses events while
the ordered buffer is closed (telemetry specification, section 13.6). The
checker pairs the logged events with the copies by port and flow hash, in
order. An event from 50 ns after rst_bridge asserts until its release came
while the buffer was closed. Its copy must give no digest report and is not
fed to the model, and the postcard of a sampled copy counts as a dropped
report. DIGEST_DROP must equal the number of these events, and for a flow
that had no entry, the next copy must bring a digest report, which is then
compared field by field like any other. An event less than 50 ns after the
assertion or 110 ns after the release may go either way, so it fails the
case, as does a copy without a logged event.

Timer expiries cannot be placed exactly (telemetry specification, Limits).
FLOW_SWEEP and BLOOM_INTERVAL writes start a timer whose first expiry may
fall anywhere in one period after the write, and each later one within one
sweep (2,048 pkt_clk cycles) or 1 us of a period after the last. Within that
window the expiry is applied at the first event whose verdict, as the host
saw it, needs it, or else at the end of the window. An insert that rotates
the banks restarts the Bloom timer. The counters read at the end are
compared with the model's, FLOW_AGED and BLOOM_ROTATE with either value where
an expiry may or may not have come before the read.

In loose mode, used where resets make the event stream unpredictable, each
report must match one copy that reached or may have reached its port, and
equal the model's report for that copy with the verdict flags taken from the
report. The counters must then cover what the host saw: REPORT_DIGEST,
REPORT_POSTCARD and REPORT_DROP at least the digest reports, postcards and
gaps received, FLOW_NEW at most REPORT_DIGEST, and DIGEST_EVENTS plus
DIGEST_DROP at most the copies.

In both modes the sequence numbers must rise strictly. The first report, and
the first after every rst_core release, must carry the restart flag, no
other report may, and the numbers before a restarted report count as a gap.
After an FX3 reset the sequence check starts again, because that loss is not
counted. A telemetry counter that is not read, or not answered, and a run in
which the model predicts reports but none reaches the host, fail with the
message that the telemetry checks could not run.

In full mode the checker also gives the model's false suppression: the
suppressed changes whose Bloom key neither live bank was given, over all
changes. The RTL's own rate is the same when its reports and
REPORT_SUPPRESSED agree with the model's, which the check demands, so the
two are compared through that counter.

The checker self-test builds, for its made-up capture, the reports that a
correct switch would send, numbered at admission, and then breaks them in
the ways listed below. Each broken capture must fail and each good one pass.

=============================  ===============================================
Capture                        Outcome
=============================  ===============================================
Reports as the model sends     Pass
them
A dropped report with its gap  Pass
and REPORT_DROP 1
A report's bin changed         Fail, field differs
A record latency changed       Fail, local record differs
Restart flag cleared on the    Fail, first report lacks the flag
first report
A gap without REPORT_DROP      Fail, gap and counter differ
REPORT_DROP 1 without a gap    Fail, gap and counter differ
A report removed               Fail, predicted report not received
Telemetry counters status 1    Fail, checks could not run
No reports at all              Fail, checks could not run
REPORT_SUPPRESSED off by one   Fail, counter differs
Loose mode, key or hop count   Fail, no copy matches or field differs
changed
Loose mode, REPORT_DIGEST      Fail, counter below the reports seen
below the reports received
A new flow's first event in a  Pass
bridge reset, refused and
counted, its next copy
reported as new
The same event let through,    Fail, reports and counters differ
its report dropped and
counted
The same, DIGEST_DROP zero     Fail, counter differs from the events
The same event 100 ns after    Fail, event too near an edge
the release
export_stalled never rises,    Fail, each target missed
egress load, export rate,
FLAGA stretch, access after a
reset beyond their limits
=============================  ===============================================

4.2 Frame Account
~~~~~~~~~~~~~~~~~

A case with an ``expect account`` line must account for every frame that its
PHYs sent. The testbench logs the port of every frame end that the buffer's
input register takes from the ingress bus. At every rise of rst_core it also
logs, from the cycle before, the frames whose end the buffer had counted and
whose result it had not yet taken, and the frames in its admit and enqueue
stages. The checker then demands the following, for cases that send good
frames only and expect every frame at every port that the model gives it:

* the frames sent equal RX_FRAMES, RX_TRUNCATED and RX_OVERFLOW summed over
  the ports,
* no port puts more frames on the ingress bus than its RX_FRAMES,
* a frame leaves intact at every port of its copies or at none,
* the committed frames (RX_FRAMES over the ports) that did not leave equal
  the sum of the counters named on the ``expect account`` line, whether they
  were lost in an RX FIFO or after reaching the ingress bus,
* with ``option reset_waiting N`` or ``reset_admission N``, at least N core
  resets after the host's first access met a frame waiting for its result,
  or one in the admit or enqueue stage.

The counters named in the account are exempt from the comparison with the
model, and so are RX_TRUNCATED and RX_OVERFLOW, whose frames depend on the
reset's timing. The self-test gives a capture with every frame delivered,
one with a frame lost after the ingress bus and counted in ING_RESET, and
one with a frame lost in an RX FIFO and counted in ING_RESET, which pass,
and five that fail: the frame lost without a count, lost and counted twice,
lost in an RX FIFO without a count, a receive counter one too high, and a
reset census that shows no frame in admission.

4.3 Frame Starts
~~~~~~~~~~~~~~~~

The testbench writes one EGS line for every frame that a MAC starts. It
holds the time of the tx_clk edge that takes the grant, the tx cycles from
that edge to the frame header at the head of the MAC and to the start, and
the descriptor and first-word times of the descriptor that the frame
answers, paired in order. A core_clk or tx_clk reset empties the pairing,
because a descriptor taken before it may never start a frame. The EGS lines
of a port are paired with its frames at the pins in order, and a port whose
counts differ fails a case that checks starts.

Where a case sets ``start_offset_ns``, every frame must start 71 tx cycles
after the edge that took its grant (LEAD, counted to the edge after the
start cycle), and its first byte after SFD must reach the pins that long
after the grant edge, within 0.5 ns. The figure is 644 ns, which is
ATW_TX_STAMP_NS less the 8 ns that D carries (Egress Path section, Egress
timestamp). A frame that waits for its header fails both tests, and a frame
that leaves the pins late for any other reason fails the second. The
checker prints the lead margin, the tx cycles by which the header was at
the MAC before the start.

Where a case sets ``strip_worst H,D,F``, every frame that a sink port strips
of H records must have had its descriptor exactly D cycles after eg_req and
its first word at most F cycles after the descriptor, and at least one of
them must reach F. The checker prints the smallest lead margin of those
frames and of those at D and F.

The self-test passes a capture of three-record strips at the lead, with
descriptors at 17 cycles and first words at 9. It fails a frame started one
tx cycle late, a frame 8 ns late at the pins with its start logged on time,
a port with one EGS line missing, strips whose first words never reach 9
cycles and a descriptor after 12 cycles.

Where a case sets ``pushed_on_lead``, every frame that leaves with a pushed
record must start 71 tx cycles after the edge that took its grant, whatever
the port, because its record is on the wire before the start and cannot be
corrected (Egress Path chapter, section 3.5). A port whose EGS lines and
frames do not pair fails, and so does a case in which no such frame has a
logged start. The self-test passes a capture with every frame on its lead
and fails the same capture with every start a tx cycle late and with its
EGS lines left out.

Where a case sets ``drr_shares P``, the bytes that port P sends in classes
0 to 2 are held to the quanta written last. A copy counts as backlogged
from 2 us after its last byte at the RX pins, as for the late-start check,
until its preamble starts, and only copies received after the last quantum
write count. Over the longest time in which all three classes are
backlogged, the bytes of the frames started in each class are divided by
its quantum, which gives the rounds of that class. Deficit round robin keeps
the rounds of two backlogged classes less than two apart, plus the longest
frame over each quantum. The check allows the quanta to be scaled by a
common factor of up to eight, so two classes fail when their rounds differ
by more than 16 plus those two terms. A window of fewer than 16 rounds of
any class fails, because the check could not tell a share off by the
factor between two quanta. The self-test builds 80 frames of 200 bytes in
each class at one port under quanta of 256, 512 and 768 bytes and passes
them in the order of deficit round robin. It fails the same frames in plain
round robin, in the order of quanta of 2,048 bytes each, and 30 frames per
class, whose window holds 7.6 rounds.

Where a case sets ``class3_first N``, the runner adds the plusarg
``atw_queue_log``, and the testbench logs the class queues of every port
through references into the buffer. Each line carries the simulation time and
the core cycle count of its port, and the lines are listed below.

==========  ===================================  ===============================
Line        Further fields                       Written in
==========  ===================================  ===============================
QENQ        Port, class, ingress port, stored    The cycle in which the port's
            length                               enqueue register writes the
                                                 copy into its class queue
QDEQ        Port, class, ingress port, stored    The scheduler cycle that serves
            length of the head entry served      the class
QNONE       Port                                 The scheduler cycle that
                                                 answers no frame
QFLUSH      Port, level                          The first cycle at each new
                                                 level of the port's flush
                                                 register, which a core reset
                                                 sets
==========  ===================================  ===============================

The checker replays the log of each port. Every QDEQ must take the oldest
copy of its class, with the same ingress port and length, a QNONE must find
every class queue empty, and a rise of QFLUSH empties them. A class 3 head
entry is wanted from the cycle after a copy is written into an empty class 3
queue, or after class 3 is served while copies remain. Head entries are
filled one at a time in three cycles each, and only an empty one is filled
(Shared Buffer and Queue Manager chapter, sections 5 and 6). The class 3
entry is therefore in place at most 14 + 3k cycles after it is wanted, where
k is the number of serves of other classes since then: 2 cycles for a
running fill to end, one fill of each other class, one more per serve, and
its own fill. A decision in that cycle or later must serve class 3, because
class 3 is served whenever its head entry is in place, and it counts as
judged. The decisions of each port are then paired in order with its frames
at the pins, whose class and ingress port must match. Fewer than N judged
decisions fail the case, and so does a capture without the log.

The self-test passes a class 3 frame served at the first decision after it
was written, and one written 14 cycles before a decision that serves class 0
and served at the next one. It fails the same frame written 15 cycles before
that decision, served behind two frames decided after its head entry was in
place, a capture in which no decision finds it waiting, frames at the pins
in an order other than that of the decisions, and a capture without the log.

5 Running
---------

The suites are run as follows. Every command prints one line per case and
ends with ``sim: N passed, M failed``, and it exits non-zero on any failure,
crash, time-out or missing tool. ``make sim`` runs the short suite and then
holds its failures to ``tests/known_failures.txt``, which lists a failing
case with its reason and is empty while every case passes. A flow test is
listed there by its pytest node id (``tests/flow/test_x.py::test_y``).
``tests/flow/conftest.py`` marks it as a strict expected failure, so that
``make flow-test`` passes while it fails and fails once it passes, and the
short suite check passes over it.

=============================================  ==============================
Command                                        Contents
=============================================  ==============================
python3 scripts/sim/run_suite.py               Self-test, tests/cases/top
--suite short                                  and tests/cases/bridge in
                                               Verilator (CI)
python3 scripts/sim/run_suite.py               tests/cases/full in Verilator,
--suite full-rate                              outside CI
python3 scripts/sim/run_suite.py               Four-state run of the RTL and
--suite icarus                                 smoke run of the synth_ecp5
                                               netlist, in Icarus
python3 scripts/sim/run_suite.py               Short cases with Verilator line
--suite coverage                               coverage, RTL line percentage
=============================================  ==============================

The short suite took 6 minutes with four jobs and its builds in place,
before the telemetry units were wired, on a machine shared at a load average
of about 50. With the telemetry wired, a fresh build (4 minutes) and two
full-rate runs alongside, it took 16 minutes, of which pll_b_unlock, which
starts first and runs beside the others, took 11. The 10-minute aim was not
shown on this shared machine, and pll_b_unlock alone sets the floor of the
suite's wall time. The 47 cases of section 10 of the Short Simulation Suite
record took 635 s with three jobs, both builds included, and pll_b_unlock
simulated for 325 s of that. The netlist run needs about 4 minutes of
synthesis and 17 minutes for Icarus to compile the netlist before it
simulates.

``--plusarg NAME`` adds a simulator plusarg to every top-level case, for
the planted strip delay ``atw_strip_delay=N`` of section 6 among others.
``--only REGEX`` restricts a suite to matching cases, ``--jobs N`` sets the
number of cases run at once (three by default) and ``--build DIR`` moves the
builds and run folders away from ``build/tb/``, so that two runs on one tree
do not overwrite each other's simulator. Builds and run folders go to
``build/tb/`` by default, and each run folder keeps the stimulus, ``capture.txt``,
``sim.log`` and ``check.log``. Verilator is run with ``-j 3`` and ``-O1`` and
never with ``-march=native``, and at most three cases run at once. A case
fails when its ``sim.log`` holds any line of a simulation check of the RTL
(a line that starts with ``ERROR atw_``), whatever the testbench and the
checker say.

The FX3 reset pulse and PLL B lock qualification last 1.31 ms each, so the
short and full-rate builds cut both counters to 4,096 cycles with
``tb/atw_tb_fastboot.sv``. The ``pll_b_unlock`` case runs a separate build
with the full timers. A netlist is flat, so the fastboot module cannot bind
to it, and ``scripts/netlist_smoke.py`` runs every case with the full-timer
boot wait of 4 ms.

The netlist run synthesizes the RTL with ``synth_ecp5 -nowidelut`` and the
SYNTHESIS define, as the flow does, writes it with ``write_verilog`` and
simulates it in Icarus with ``cells_sim.v`` read from the Yosys data
directory in place. That file declares DP16KD only as a blackbox, so the
script renames the DP16KD cells to ``atw_tb_dp16kd`` with ``chtype`` before
writing the netlist. The model holds zeros at start, and the runner stops if
the netlist gives any RAM initial contents. A read reset clears the read
latch at the clock edge whatever the clock enable, and in 512 x 36 mode RSTB
clears both halves, because Yosys maps the synchronous read reset of a
PDPW16KD there (the telemetry metadata banks use it). A reset of an output
register, and RSTA in 512 x 36 mode, are not modelled. The model prints an
ERROR line for them, and the netlist run fails on any line of ``sim.log``
that starts with ERROR. ``cells_sim.v`` also includes
``cells_ff.vh`` and ``cells_io.vh`` twice, which Icarus rejects, so two empty
files ahead on the include path stand in for them after the runner has
checked that the netlist uses none of their cells.

6 Tests
-------

The short suite holds the tests below. The state of every test is that of
CI on ba52395 (72 passed, meet_digest_drop failed as listed), except
meet_digest_drop, whose state is that of the short suite run with its new
rounds in the DIGEST_DROP Meeting Without Increments record (section 5, 73
passed, none failed). The history
of the states was that of the last run in
the Short Simulation Suite record (section 10, 47 cases on commit 1b03797
with the RTL of e4f01b1), except for late_start_backlog, whose state is that
of its run on the RTL of 2af4ec4, and rxc_return_early, which failed on the
RTL of 2af4ec4 (RX_OVERFLOW 1 against 2) and passes with the held-start
count of the receive port. reset_core_inflight failed on the RTL of 25dc1e3,
where 3,155 frames reached the buffer and were not delivered while the
account counters held 3,133, and passed with ING_RESET, which counted the 22
others. Since its account also takes the committed frames discarded in the
RX FIFOs, it failed on the RTL of 1bf812d, where 3,197 committed frames
were not delivered (42 in the RX FIFOs) and the account counters added up
to 3,155. It passes on the RTL of c456c7e, where ING_RESET also counts the
frames discarded in the RX FIFOs (ING_RESET 64, 3,197 counted), and the
short suite passed there with 50 cases in 528 s with three jobs. Planted
fault M009 of ``tests/mutations.tsv``, which holds the receive port's count
at zero, is caught by this case.
worst_grant_backlog was added on f2349e9, where the whole short
suite passed 51 of 51 (section 14 of that record), strip_three_records
on c2d8956, where it passed 52 of 52 (section 15), and mdio_phy and
bridge_bad_commands on 6e9a3b5, where the short suite gave 52 passed and 1
failed (mdio_phy, as listed) in 498 s with three jobs. pps_reset_high,
pll_a_unlock_pps_high, drr_small_quantum, drr_small_quantum_sink,
tel_flood_all_ports and tel_overload_new_flows were added on 84a6ecb, where
the short suite gave 65 passed and these 6 failed, as listed, in 1,103 s
with three jobs, and the same on fe95cb1, with the zero quantum of
drr_small_quantum, in 970 s. The two PPS cases pass since the PPS
synchronizer change (f021c44, with pps and meet_registers).
worst_grant_classes was added on the RTL of f34ec44, where it failed on the
class 3 check alone, because the ingress bus bound that the check then used
left no grant to judge. With the class queue log it passes on the RTL of
258de21. 246 decisions found a class 3 head entry in place and each served
class 3, and no decision served another class while a class 3 copy was
queued. Of the 293 class 3 serves that found a copy queued, 47 came less
than 14 cycles after its head entry was wanted (3 at the least) and were
not judged. The other checks gave the same figures as on f34ec44: 910
frames sent and 1,006 copies delivered with every counter as the model
predicts, all 1,006 descriptors 17 cycles after eg_req, no late start at
the MACs, 544 of 544 frames with a pushed record on their lead, hop latency
-5.0 to +5.0 ns against the pins, and classes 0 to 2 at port 0 at 39.4,
45.0 and 43.6 rounds of their quanta over 314 us. It simulated 1,114 us in
57 s. DR rows refer to the design review.

======================  =========================================  ===========  =====
Test                    Checks                                     Covers       State
======================  =========================================  ===========  =====
checker_selftest        Checker passes 26 correct captures and     Checker      pass
                        fails 89 broken ones
selftest                PHY loopback through IDDRX1F and ODDRX1F,  DR-02,       pass
                        PLL frequencies, phase and lock, DELAYG,   models
                        Gray check failing on two bad inputs,
                        MDIO model on hand-driven frames failing
                        on a short preamble, a preamble bit, an
                        address bit or a data bit left released,
                        a bad turnaround and contention
smoke                   Boot, ID, defaults, learn and unicast at   Host path    pass
                        64, 128 and 1,518 bytes, FREE_CELLS
registers               Defaults, read-back, unused bits,          Register     pass
                        status 1, counter clear, STATUS            map
learn_flood             Unknown unicast, broadcast and group       Forwarding   pass
                        floods, learning, station move, discard
                        on the ingress port, 24 stations
learning_off            LEARN_ENABLE 0 keeps flooding              Forwarding   pass
vlan                    One station in two VLANs, PCP class,       Forwarding   pass
                        DEFAULT_CLASS
shim                    Push at hop one and onto stacks, hop       Formats      pass
                        limit, bad version and count, sink strip
                        and padding, MAX_FRAME skip, HOP_LIMIT 0
short_stalls            Short frames at line rate on four ports    Rates,       pass
                        while the host stalls                      bridge
rx_errors               Bad FCS, runt, oversize, 2,048 bytes,      Errors       pass
                        RX_ER, RXC stopped mid-frame, counters
parity                  ERR_INJECT gives a bad FCS and PARITY_ERR  Buffer       pass
parity_store            One parity error in every byte lane of     Buffer       pass
                        every store row (48 frames, run with
                        atw_parity_lanes), each frame sent with
                        the complement of its FCS and counted in
                        PARITY_ERR at its port, TX_CUT zero,
                        FREE_CELLS back to 1,536
congestion              Five ports into one, floods refused only   DR-11        pass
                        there, CONG_DROP equal to the missing
                        copies, FREE_CELLS back to 1,536
drift                   All ports at +-100 ppm with drift          Clocks       pass
pps                     PPS alignment, STATUS, TOD                 Time         pass
pps_reset_high          PPS pin raised, a CONTROL core reset 1.5   Time         pass
                        us later with the pin held high for 40
                        us, PPS_NEXT, STATUS and the time of day
                        read 10 us after the rise, then a rise
                        after the pin fell that must load the
                        time
pll_a_unlock_pps_high   The same across a loss of PLL A lock with  Time         pass
                        the pin high, the reference stopped for 1
                        us, PPS_NEXT back at 0 and tod_aligned
                        clear after the power-up reset, then a
                        rise that loads the time
reset_port_enable       PORT_ENABLE cleared and set in traffic     Resets       pass
reset_rxc_stop          RXC stopped between frames and mid-frame,  DR-03        pass
                        frames from the rx_clk reset release on,
                        hop latency checked
rxc_return_early        RXC of port 3 stopped for 2 us three       DR-03        pass
                        times, a frame with its SFD 56 ns and
                        then 8 ns (one preamble byte) after the
                        first returning edge, counted once each
                        in RX_OVERFLOW (the count so far read
                        after each), frames after rx_clk_present
                        rises received, the third time with the
                        port disabled and a second frame 3 us
                        after the return, neither counted,
                        records and other ports unchanged
late_start_backlog      Eight sink ports at line rate, 64 to 104-  Rates        pass
                        byte tagged frames (most 69 to 72 bytes),
                        about 48 copies queued per port from
                        floods, classes 0 to 3 with quanta of 52,
                        56 and 60 bytes, frame ends of the eight
                        ports within 30 ns of each other, no late
                        start (idle gap of 12 byte times while a
                        copy is queued), TX_CUT, TX_LOST and
                        CONG_DROP zero
worst_grant_backlog     As late_start_backlog with 248 slots of    Rates        pass
                        64 to 104 bytes, then 24 of 1,518 bytes
                        with the default quanta behind three to
                        five queued copies, run with
                        atw_worst_grant (Shared Buffer and Queue
                        Manager chapter, section 6). Every
                        descriptor 17 cycles after eg_req, first
                        words at most 14 cycles after it and
                        every grant gap 8 cycles at all eight
                        ports, no late start at the MACs or the
                        pins, no loss, TX_CUT, TX_LOST and
                        CONG_DROP zero
worst_grant_classes     Transit ports 0 to 3 and sink ports 4 to   DR-33        pass
                        7, run with atw_worst_grant, MAX_FRAME
                        2,048 and DEFAULT_CLASS 0xE4E4. Each port
                        is first kept queued with 1,504 to 2,048-
                        byte frames of one class while 64 to
                        600-byte frames of the other classes and
                        64 to 160-byte class 3 frames arrive at
                        random spacings, then port 0 is offered
                        classes 0 to 2 above their shares under
                        quanta of 128, 256 and 384 bytes. Every
                        descriptor 17 cycles after eg_req, no
                        late start at the MACs, every frame with
                        a pushed record on its lead, hop latency
                        within 10 ns of the pins, no loss, class
                        shares at port 0 and class 3 served at
                        every decision that found its head entry
                        in place, at least 5 (section 4.3)
strip_three_records     Frames of 116 to 148 and 1,400 to 1,570    Rates        pass
                        bytes with three records from ports 0
                        and 2 to sink port 1, which reads alone,
                        back to back behind a queue and then from
                        an idle MAC, run with atw_answer_bound
                        (Shared Buffer and Queue Manager chapter,
                        section 6). Every strip with its
                        descriptor at 17 cycles and its first
                        word at most 9, 9 reached, every frame
                        started at its lead and 644 ns from grant
                        edge to pins, no gap longer than 12 byte
                        times behind a queued copy, no loss,
                        TX_CUT and TX_LOST zero
strip_late_reports      Frames of 116 to 148 bytes with three      Hop          pass
                        records to sink port 1, 120 back to back   latency
                        from ports 0 and 2 and 30 from port 0
                        alone, run with atw_worst_grant and every
                        copy sampled for a postcard. At least 100
                        strips start late, and each reaches the
                        host with its hop latency and egress
                        time within 10 ns of its pins (Egress
                        Path chapter, section 3.5). Fails on
                        931a8cd
drr_small_quantum       Untagged frames of port 0 in class 2 with  Hop          pass
                        DRR_QUANTUM2 at 1 byte and then at 0,      latency
                        1,518-byte frames one at a time into
                        transit port 3, every frame with a pushed
                        record on its lead and its record within
                        10 ns of its pins
drr_small_quantum_sink  Ports 0, 2 and 4 load sink port 1 in       Hop          pass
                        classes 0 to 2 under quanta of 64, 100     latency,
                        and 1 bytes, every copy a postcard held    DRR
                        to its pins, then 200-byte frames under
                        quanta of 256, 512 and 768 bytes with the
                        class shares held to the quanta
reset_core              CONTROL core reset in traffic, access at   Resets       pass
                        once, frames into the rebuild counted on
                        ING_NOCELL, frames after it delivered
reset_core_inflight     Ten CONTROL core resets 40 us apart with   Resets       pass
                        every port at line rate, frame account of
                        section 4.2 (ING_RESET, QUEUE_FLUSHED,
                        ING_NOCELL, ING_NOTREADY, TX_LOST,
                        TX_CUT, CONG_DROP0) over every committed
                        frame, RX FIFO losses included, resets
                        that meet frames waiting for a result and
                        in admission, frames after the last
                        rebuild delivered
reset_pkt               As reset_core for pkt_clk, ING_NOTREADY,   Resets       pass
                        relearning
reset_tx                CONTROL tx reset in traffic, hop latency   DR-03        pass
                        of the frames after
reset_bridge            CONTROL bridge reset between accesses,     DR-09        pass
                        access at once
pll_b_unlock            IFCLK stopped, FX3 reset sequence with     Resets       pass
                        full timers, access after
mdio_phy                Reference at +50 ppm. Reads and writes of  PHY          pass
                        PHY registers on both buses with busy      management
                        seen and cleared, fields read back, data
                        through MDIO_DATA, write read back,
                        absent PHYs (0xFFFF, bus high), a write
                        on bus 1 that leaves bus 0 alone, clause
                        22 MDC and MDIO timing, 32 preamble ones
                        and every bit of the switch driven
bridge_bad_commands     120 bad commands back to back in report    Bridge       pass
                        traffic, then 150 from 2 us after the
                        last report word past the PKTEND
                        interval, each answered 0xE, the commit
                        within 1,024 + 16 + 14 k cycles with at
                        least 50 commands met while it was due,
                        reports checked in full
datapath_default        Forwarding and the hop-one push with       Forwarding   pass
                        stacks at reset defaults, no host
datapath_errors         Receive faults at reset defaults, frame    Errors,      pass
                        at the rx_clk reset release                DR-03
datapath_burst          Short frames as fast as record growth      Rates        pass
                        allows, port pairs, no host
tel_path_return         Paths A, B, A, the return suppressed       DR-13        pass
                        until both banks have aged out
                        (BLOOM_INTERVAL 1,250), a real change
                        made a false
                        positive by a key with the same C[31:18]
                        and C[13:0], retried and reported
tel_sweep               FLOW_SWEEP 8,000, live flows keep their    Telemetry    pass
                        entries, dead flows freed (FLOW_AGED) and
                        reported as new on a new path
tel_flood_edge          Flooded flow with a key per port, then     DR-06        pass
                        one port, total latency alternating
                        across the 65,536 ns bin edge without a
                        report, then beyond the band
tel_eviction            Ten keys of one set pair, the ninth with   DR-07        pass
                        no room (FLOW_NOROOM, no-entry flag), the
                        tenth placed over an idle way after about
                        two sweep periods (FLOW_SWEEP 16,000),
                        about 700 us
tel_sink_1518           Sink strip, and 1,518-byte frames with     DR-04        pass
                        and without a record, each reported on a
                        path change
tel_formats             IPv4, IPv6 and layer 2 keys behind eight   DR-05        pass
                        records, 15 records at limit 15 (128-byte
                        report), 15 at limit 8 (bad shim), TCP
                        and a protocol without ports, postcards
tel_local_record        Local record of digest reports and         Telemetry    pass
                        postcards against the pushed record, a
                        sink copy's record against the pins,
                        tod_aligned after PPS, parity flag
tel_bridge_reset        Two bridge resets in report traffic with   DR-09        pass
                        commands queued across them, reports
                        aligned, flushed ones counted as gaps
tel_bridge_new_flows    18 new flows, three per bridge reset with  DR-18        pass
                        their events inside the closed window, no
                        report and DIGEST_DROP 18, then each flow
                        reported as new by its next copy
tel_flood_all_ports     From empty tables one IPv4 broadcast of    Telemetry    pass
                        its own flow per port, 64 + 8p bytes 320p
                        ns apart, then 31 unicast new flows, all
                        87 digest reports and 8 postcards, no
                        gap, DIGEST_DROP and REPORT_DROP 0
tel_overload_new_flows  Every port at line rate, every 64-byte     Telemetry    pass
                        frame a new flow (4,856 copies, about 760
                        MB/s of reports), DIGEST_DROP 0,
                        REPORT_DROP at least 1 and equal to the
                        gaps
tel_slot_overrun        Every port at line rate, every 64-byte     Telemetry    pass
                        copy a new IPv6 flow with a postcard at
                        a sink port (a 24-word digest report and
                        a 24-word postcard each, 2,456 copies),
                        DIGEST_DROP 0, REPORT_DROP at least 1
                        and equal to the gaps, every report
                        against the model (README known issue 4)
tel_export_timeout      Host stops for good, export_stalled        Bridge       pass
                        rises, registers answered, REPORT_DROP
tel_reset_tx, bridge,   Each domain reset alone in report          Resets       pass
rx                      traffic, reads back to back across the
                        release, first access within 400 ns,
                        reports checked loosely
tel_reset_core, pkt     The same for core_clk and pkt_clk          Resets       pass
meet_registers          MDIO_CMD written while busy (ignored),     Meetings     pass
                        12 PPS_NEXT_LO writes, each with its PPS
                        pin raised a set number of cycles after
                        the take of the write, every edge in its
                        intended cycle (2 before the write to 3
                        after it), PPS_NEXT and TOD_LO against
                        the rule
meet_counters           A read and a clear of RX_FRAMES[0] and of  Meetings     pass
                        RX_BYTES[2] repeated until each met an
                        increment in its visit cycle, then 180
                        reads and 180 clears of eight port
                        counters in line-rate traffic, cleared
                        amounts plus final counts equal to the
                        model's totals
meet_digest_drop        32 rounds of a pkt_clk reset from idle,    Meetings     pass
                        a broadcast from every port once the
                        buffer has rebuilt, then 16 64-byte
                        frames per port at line rate to sink
                        ports while the digest tables still
                        clear and refuse every event. A read and
                        a clear of DIGEST_DROP repeated, four
                        tries a round, until each met a loss
                        pulse, cleared amounts plus the final
                        read equal to the losses at the backlog
                        input, every frame and counter exact
meet_config_queue       DEFAULT_CLASS, LEARN_ENABLE, FDB_AGE, the  Meetings     pass
                        DRR quanta, RESERVE_CELLS and
                        ALPHA_SHIFT written in traffic with port
                        5 congested, frames near a class change
                        under either value, drops counted
meet_config_telemetry   POSTCARD_PERIOD, BLOOM_INTERVAL and        Meetings     pass
                        FLOW_SWEEP written while flows report
meet_postcard_period    POSTCARD_PERIOD lowered from 200 to 2      Meetings     pass
                        after the first postcard, postcards
                        within the new period
meet_drops              Reads and clears of REPORT_DROP and        Meetings     pass
                        DIGEST_DROP during the flush after a
                        bridge reset, one read and one clear in
                        the flush train, drops equal to the gaps
meet_config             30 writes of SWITCH_ID, HOP_LIMIT,         Meetings     pass
                        SINK_MASK and MAX_FRAME in traffic, each
                        copy near a change under one value, at
                        least one under each
register_latency        Bus latencies of every case within the     Register     pass
                        Register Map's bounds                      map
bridge cases (8)        tests/cases/bridge in the bridge harness   Bridge,      pass
                                                                   DR-09
======================  =========================================  ===========  =====

The full-rate, coverage and Icarus runs are listed below, with their records.

=====================  =========================================  ===========  =====
Test                   Checks                                     Covers       State
=====================  =========================================  ===========  =====
line_rate_64, 65,      All ports at line rate in pairs, sink      DR-01        pass
1518                   ports, zero loss, 11.9 Mpps at 64 bytes
chain_sink_64          Each port to the next at line rate, sink   DR-08        pass
                       ports, zero loss
idle_latency_64        64-byte frames one at a time, pin to pin   Latency      pass
                       under 2 us
transit_rate_64,       Transit ports, ingress gap widened by the  Rates        pass
shim, 1518             record bytes, every egress port at line
                       rate with its records, zero loss
transit_congested_64   Transit ports at full ingress rate,        Rates        pass
                       egress at line rate, loss only as
                       CONG_DROP equal to the missing copies
rx_plus_100ppm_64,     Every RXC at +100 or -100 ppm against the  Clocks       pass
rx_minus_100ppm_64     reference, sink ports at line rate for
                       4.4 ms, zero loss
tel_rate_8k            8,192 flows at line rate, postcards on     Telemetry    pass
                       every third copy and path changes, 301
                       MB/s offered, no loss, DIGEST_DROP zero,
                       256 MB/s over 1 ms, false suppression
tel_rate_stall_125     257 MB/s offered, 134 us host stall (125   Telemetry    pass
                       us of FLAGA after the 4 KB socket fills),
                       REPORT_DROP zero
tel_rate_stall_200     The same with a 209 us stall, drops        Telemetry    pass
                       counted as a gap, numbering resumed
coverage               RTL line coverage of the short cases       Release      98.0 %
four_state             Icarus RTL run, every top output known     Four-state   pass
                       after reset
netlist_smoke          Same traffic on the synth_ecp5 netlist     Netlist      pass
=====================  =========================================  ===========  =====

The records are runs/sim-short.rst, runs/sim-full-rate.rst,
runs/sim-coverage.rst and runs/sim-icarus.rst. The four-state check was shown
firing once by running four_state with ``+xcheck_demo``, which forces X onto
one output. The states are those of the release run of b476090, where
every full-rate case passed with DIGEST_DROP zero. Of these runs only the
netlist smoke test was repeated on the RTL after 705397e: on the netlist of
cd32d54 (RTL of c72fd21) it passed, and it failed with the 36-bit EBR halves
swapped, as it must. A full-rate failure is kept in the run
record and this table, because ``tests/known_failures.txt`` holds the short
suite alone. The four-state run passed again on the RTL with the telemetry units
wired, with this testbench.

The grant properties of the buffer's read arbiter are proven by induction in
``tests/formal/arbiter``, which ``make unit`` runs, and the planted fault
M010 must fail that proof in ``make mutate``. The properties and the depth
of the proof are given in the Shared Buffer and Queue Manager chapter,
section 6.

The rewrite unit with registered answer takes is proven equal to its form
before that change by ``tests/formal/rewrite``, which ``make unit`` also
runs. The miter drives both forms from the same free inputs after a reset,
asserts every output and every register equal in every cycle, and closes by
k-induction at depth 3. The header register, which has no reset, is assumed
equal at the start. The proof reads the RTL with SYNTHESIS defined, so the
simulation-only strip delay is left out of it.

7 Limits of the Testbench
-------------------------

The bridge pins carry the assumed delays of the I/O budget and the RGMII pins
none, so the setup and hold checks at the FX3 and the PHY cover the phases
chosen in the RTL and the budget's figures, not the routed design. The
IDDRX1F, ODDRX1F and DELAYG models follow the primitives' documented
behaviour, and their latencies and tap size have not been compared with the
silicon.

The FX3 model treats the report socket as one FIFO with a threshold, as
doc/spec/bridge.rst does, while a real FX3 flag follows each DMA buffer.
The MDIO model has no pad or board delay, so its setup and hold figures are
those of the core clock edges, and the switch's sampling of read data is
judged only by the data it returns. The model answers at every address it
holds and ignores phy_reset_n. The commit check places commits by the FX3's
own IFCLK edges, so a commit that the host never sees for another reason (an
FX3 reset) is not judged.

The order of events
between ports is an estimate from the transmit times, so two events of
different ports that meet on one Bloom bit or candidate set within about a
frame time may be taken in the other order than the RTL took them. The reset
cases take a register access to a release by reading back to back (one read
about every 300 ns), so the access meets the release within one host round
trip rather than in its first cycle. A command queued while rst_core or
rst_bridge is held does reach the register bus 210 to 220 ns after the
release, the time the FIFOs need to leave their flush and the port to read
the command. tel_eviction needs the tenth key to come while an idle way has
age 1, and the sweep phase that the RTL takes after the FLOW_SWEEP write
decides that, so the case may end with a free way instead of an eviction on
another build, which the checker accepts. Reports are checked in loose mode
in the reset cases, where the verdicts are not predicted. The
PPS input is not checked against TOD_LO beyond the alignment flag, because the
specification does not give the PPS input delay.

A simulator clears a register at the instant of an asynchronous reset, so
a reset that meets a clock edge of a register that it keeps cannot split that
register's bits in any simulation here. That hazard is checked on the
synthesized netlist instead by ``scripts/check_reset_keep.py`` in ``make
synth``, beside the reset and crossing checks, with the criterion given in
the Clock and Reset Plan, section Assertion in a Running Clock. Its listed
faults are reported as misses until they are mended, and its own tests in
``tests/flow`` run it on a kept counter enabled by an asynchronously cleared
flag, on the same design mended, on a reset that clears both, on an OR of two
resets and on list rows that match nothing.

The testbench reaches into the design by name in seven places: the bridge's
DQ enable register, the MDIO output enables (in a netlist, the T inputs of
their pad cells), the rx_clk reset of each port, the FX3 reset counter that the
short suite moves ahead, the digest events of the telemetry stage, the
buffer's frame and result counts and stage flags for the reset census of
section 4.2, and the Gray bindings. A renamed signal stops the build rather
than passing silently.
Runs are repeatable for one build, but a rebuild can order events of the same
instant in different clock domains differently, so cycle-level details such
as which frame a reset cuts can change between builds.

tel_bridge_new_flows times its frames from the host event that precedes each
bridge reset, so that on the present RTL every event falls 194 ns or more
inside the reset. The time from a frame's end to its event varies by about
200 ns with the frame length and the ingress arbitration, and a change to the
ingress or egress pipeline can move an event into the bands at the edges,
where the checker fails the case instead of judging it. The event times come
from the design itself, so the case shows that events offered while
rst_bridge is asserted never reach the digest unit, but not the exact cycle
at which rpt_closed rises or falls.

A frame is in the admit or enqueue stage in about one core cycle of four at
line rate, so reset_core_inflight makes ten resets and needs one of them to
meet such a frame. On the present RTL three do, and seven meet frames that
wait for their results. A change that moves the phase of the resets can
leave none in admission, and the case then fails on that check instead of
passing without having tested the stage.

In reset_port_enable the frames that follow the re-enable in the same burst
are allowed to drop, so that test does not prove that the first frame after
the rx_clk reset is received. reset_rxc_stop and datapath_errors do, because
they start their frame at the release of that reset.

late_start_backlog keeps every reader busy and ends the frames of all eight
ports within 30 ns of each other about 230 times, but the testbench cannot
force the arbiter into its ten-cycle pattern, so a pass shows that the
pattern did not arise in this traffic, not that it cannot. The 2 us after
which the checker counts a copy as queued is a margin, not a bound. A copy
that waits longer in the lookup would leave its gap unjudged, and one that
is counted too early would make a late start out of a gap that the
switch could not close. rxc_return_early places the SFD by the preamble
length, because the PHY model starts a frame at the first edge of the
returning clock, so the SFD falls 56 ns after that edge with seven preamble
bytes and 8 ns after it with one.

8 Telemetry Unit Testbenches
----------------------------

The flow digest (atw_digest_top), the telemetry stage (atw_tel_stage) and the
report builder (atw_report) each have a unit testbench in ``tests/unit/tel``.
Each testbench drives its unit at its ports in Verilator (``--binary
--timing``) and logs every transfer it sees. A Python script writes the
stimulus of each case from the reference model into ``build/tel/`` and then
checks the log against the same model, so no case file is committed. The
expected values come from the telemetry specification and the model only.

The files are listed below.

================================  ===========================================
File                              Contents
================================  ===========================================
tests/unit/tel/tb_digest.sv       Event driver and verdict monitor
tests/unit/tel/tb_stage.sv        Buffer, egress, digest and builder models
tests/unit/tel/tb_report.sv       Staging slots and bridge report input port
tests/unit/tel/digest_cases.py    Digest cases and check
tests/unit/tel/stage_cases.py     Stage cases and check
tests/unit/tel/report_cases.py    Report cases and check
tests/unit/tel/telbench.py        Affine solver for CRC targets, log reader
tests/unit/tel/run.py             Builds, runs and checks every case
================================  ===========================================

8.1 Digest
~~~~~~~~~~

core_clk runs at 100 MHz and pkt_clk at 62.5 MHz, 80 ppm slow and with its
own phase. Each event is offered for one cycle. An event that dg_ev_accept
refuses is dropped, as the stage would drop it, except in sequences where
the case needs every event, which offer the event again until it is taken.
The checker feeds the accepted events in order to the model's TelemetryUnit
and compares every verdict. The tag, release and bin are compared on every
verdict, and the new and no-entry flags on released ones, since they are
report flags. The counter pulses are summed and compared at every idle point
and at the end.

The checker also counts, at the end of every cycle, the events that await
their verdicts, from the offers accepted and the verdicts seen at the ports.
The count must never exceed 31. Outside a pkt_clk reset and its clear, an
offer may be refused only if 27 or more events awaited their verdicts in one
of the five cycles before it, because the room flag of the event FIFO can lag
by five writes. Every ERROR line that the RTL prints to the simulator log is
a miss.

Keys are built by solving the CRC of the table hash or the Bloom key for
chosen output bits, because the CRC is affine in its input. This places keys
in one candidate set pair, in one Bloom word, or on the same eight Bloom bits
as another key.

Where the specification leaves timing open (telemetry specification, section
12), the model follows what the unit shows:

* A rotate pulse that no insert explains is a timer rotation, applied before
  the first event whose verdict comes more than three cycles after it. When
  it lies within three cycles of a verdict, both orders are kept and the
  first one that the later verdicts contradict is dropped.
* Sweeps are applied in the model at fixed points in the stimulus. The case
  is arranged so that no verdict depends on where a sweep falls, and the
  steps that need an entry of a given age are timed from the cycle at which
  the FLOW_AGED pulses of keys placed before the first sweep add up.
* After a pkt_clk reset the model restarts empty. An event accepted before
  the release whose verdict comes after the assertion is in flight, and only
  its tag and order are checked, plus its contents when it is released.

The cases are listed below.

==========  =================================================================
Case        Checks
==========  =================================================================
random      3,000 events of 300 flows and 20 flooded flows, path and latency
            changes, gaps of 0 to 9 cycles
hazard      Back-to-back events to one key, miss then hit on one key, ten
            keys of one set pair, keys of one table 0 set, keys of one Bloom
            word
aba         Paths A, B, A with BLOOM_INTERVAL at 4,000 cycles, suppression
            until A has left both banks
falsepos    A changed digest whose Bloom bits are set by another key, which is
            suppressed and retried
hysteresis  Latencies alternating across eight bin edges, steps of more than
            a sixteenth, both ends of the range
sweep       FLOW_SWEEP at 16,384 cycles, live keys refreshed every quarter
            period and never aged, dead keys freed and then suppressed, no
            room at ages 3 and 2, eviction at age 1
table16k    16,384 keys that fill every way, rotation at 8,192 inserts, 256
            keys with no room, every key hit again
pktreset    pkt_clk reset in a stream offered in every cycle, no acceptance
            within four cycles of the assertion or during the 2,048-cycle
            clear, one verdict per accepted event, event in the first cycle
            that dg_ev_accept rises
resetphase  Eight pkt_clk resets of 3 or 40 cycles in streams offered in
            every cycle, each asserted 0 to 8.4 ns after a core edge in steps
            of 1.2 ns, with the checks of pktreset
tagfull     Path changes of 512 flows offered in every cycle up to the insert
            rotation and through the scrub after it, then a pkt_clk reset
            with 30 events awaiting verdicts, at least 50 offers refused with
            31 events awaiting and no verdict leaving
rotmeet     120 new flows offered back to back from 40 cycles before the
            timer falls due, at least one insert in the rotation cycle, then
            after the next rotation each flow to another path and back
rotboth     16,392 new flows offered back to back, the timer started so that
            it falls due on the 8,192nd insert after the first rotation, one
            rotation for both causes, then the 12 flows around that insert to
            another path and back
==========  =================================================================

In rotmeet the testbench logs every pkt_clk cycle in which an insert meets
a timer rotation, with the number of the inserting event. The checker holds
that rotation back from the readings of the first rule above and applies it
right after the event, as the Bloom rule of the Ports and Registers document
states. A key inserted before the rotation is cleared by the next one, and
one inserted after it is kept, so the return to the first path tells the two
apart. With the rotation applied before the inserting event instead, the
check fails on that flow's return (event 175).

In rotboth the timer is stopped (BLOOM_INTERVAL zero) until the insert count
after the first rotation is 40 short of 8,192. With events offered in every
cycle and no sweep, every pkt_clk cycle then inserts, so the testbench writes
BLOOM_INTERVAL to 38 in that cycle (40 less the two cycles of the
configuration synchronizer) and back to zero at the next rotation. The
checker needs a logged meeting whose insert also rotates by count, and it
applies no second rotation for the timer. The model's one rotation then
matches one rotate pulse, and an unexplained pulse fails the case because
the case sets no interval of its own. The return of the flows to their first
path shows that the bank holding the last 8,192 keys was kept. With
``--plusarg both_shift=1`` the insert rotation comes first and restarts the
timer, and with ``both_shift=-1`` the timer rotates on the 8,191st insert.
Both runs fail on the missing double rotation.

The verdict output has no stall, so no case can hold the verdicts back.
They are slowed only by maintenance tokens, which take every other pkt_clk
slot while a sweep or a scrub is due. tagfull uses the scrub after the insert
rotation, in which the verdicts come three or four core cycles apart while
every offer waits, and the queue meets its limit 102 times with an offer
refused and no verdict leaving. A tag queue flag moved from 30 to 31 (M011
in ``tests/mutations.tsv``) lets 32 events await their verdicts. The count
at the ports shows this in hazard, table16k, noroom, pktreset and tagfull,
and the unit's own check reports it in table16k, noroom and tagfull. With
that flag, the oldest tag is overwritten only if two verdicts come five or
more cycles apart while 29 or more events wait and an offer is pending. At
the clock rates of the specification this does not happen, and with that
flag no verdict of any case carries a wrong tag.

8.2 Stage
~~~~~~~~~

The testbench plays the buffer, the egress path, the digest unit and the
report builder around atw_tel_stage. Frames are built with the model's frame
builder, and their parse results, head cells and lookup results are given in
frame order at the ingress times of the lookup specification, section 2, so
that the lookup result of a long frame arrives before its parse result. A
copy's descriptor is given only after the stage has passed its frame's
lookup result. Its words come with random gaps and eg_ready stalls, the
bytes beyond eg_len are random, and its record comes at a random point from
the cycle after the descriptor to the cycle after the last word. Fields are
random outside their valid cycles.

Every accepted event gets its verdict 4 to 40 cycles later. The generator
gives each copy a unique total latency whose bits 2:0 choose the verdict
(release, new, no entry), so the checker knows the verdict without the
digest. The builder takes one request at a time, reads words 3 onwards with
rd_data three cycles after the address, and gives rq_done.

The checker matches events to copies by port and latency in copy order. It
compares every event field with the parse results and the record, and every
request (type, length, word 2 and words 3 onwards) with the model's
digest_report and postcard. The two reports of one copy may come in either
order. The postcard sampler of the model counts every copy sent on the port.
A copy without an event must have found every slot busy at its descriptor,
where a slot counts as busy until four cycles after the rq_done of its last
report, its discarding verdict or its cut record. A copy with an event must
have found a slot whose freeing event came no later than seven cycles after
its descriptor, the window in which the capture unit retries its take. DIGEST_DROP must equal the
refused events plus the copies without a slot.

The testbench logs every slot that a capture unit gives up, with its port,
and every cycle in which rq_skip is not zero. A copy whose reports are all
missing from the requests of its port takes the next logged give-up of the
port, which must come after its verdict, and is then free from that cycle. A
give-up left over fails the case. The reports of the given-up copies must
equal the sum of rq_skip, and their postcards the sum of rq_skip_postcard. The lookup results must pass
unchanged, in order, and none before its frame's parse result. Every ERROR
line that the RTL prints to the simulator log is a miss, except the walk
assertion of the capture unit (a descriptor while a walk of the port is
open), which must fire exactly as often as the case expects: never, except in
burst and noslot, which take any count, and in walkover.

The capture unit also reports a slot taken while it is busy or while its
walk runs, a record that arrives for a slot whose record still waits, a
claimed mask or a registered dword source that differs from its definition,
and left, the dwords left before the frame end, that differs from its
definition (with the other walk tests), and a ring full test that differs
from the one of the keep pointer. Each of the following was planted
by hand in a copy of a44754a and failed all eight stage cases of the time:
claimed never set (the claimed and walk checks), the header always one dword
on in the registered source (the source checks), a step of two taken as one
in left (the walk test check) and a record marked waiting on the wrong slot
(the record check). Two plants passed every case. A record of a copy without
a slot written into the lower half of the record store corrupts a record
only when it arrives while the record of slot 3 still waits, and pdone set
for a slot taken in the cycle in which its cut or lost walk ends needs that
meeting. Both rest on the design, not on a case. The tests of the first key
dword with and without the tag, swapped, passed every case until keyedge was
added, which fails with the swap. On faa5058 a full test moved to another
count fired the ring full check, in ten cases for the busy walker and in
nine for the picked slot of an idle walker, while a full test held at zero
for an idle walker passed every case, because no case fills the ring while
the walker is idle. A keep pointer that named the picked slot a cycle late
dropped copies with a slot free in five cases. The digest unit reports a tag queue of
more than 31 events, and a full flag planted at 32 failed hazard, table16k,
noroom and pktreset of the digest bench. None of these plants is kept in
``tests/mutations.tsv``. The flag
moved to 31 is kept there as M011 (section 8.1).

The cases are listed below.

===========  =================================================================
Case         Checks
===========  =================================================================
basic        POSTCARD_PERIOD 3, IPv4, IPv6 and layer 2 keys, tagged and
             untagged, 0, 1, 8 and 15 records, bad shims, a stack cut by the
             frame end, key fields beyond eg_len, floods to all ports, frames
             that are not stored
period1      Every copy sampled, one copy cut, one event refused
period0      No postcards, 64-byte frames at line rate on every port, slots
             run out
burst        As period0 with copies one to three cycles apart on one port,
             beyond what a 1 Gb/s line can take
noslot       Verdicts and requests held while three copies pass one port
evict        The builder held from the first of six copies on port 3, 120
             cycles apart, while their verdicts flow, every copy sampled and
             released. The fifth and sixth copies must give up the slots of
             the second and third (four reports skipped, two of them
             postcards), no copy may lose its event. It fails with the
             give-up held off, as before the slots could be given up
refuse       POSTCARD_PERIOD 3, one event in eight refused at random
longframes   Frames of up to 512 bytes, POSTCARD_PERIOD 2, lookup hold
walkover     A descriptor on port 2 one cycle after the last word of a tagged
             IPv6 copy with two records, which must fire the walk assertion
             exactly once
keyedge      Frames cut at every length from four bytes before to seven
             bytes after their first key dword, but not below 60 bytes,
             tagged and untagged, IPv4, IPv6 and layer 2, with two and three
             records, POSTCARD_PERIOD 2
latewords    As period0 with every first word eight cycles after its
             descriptor and every record after the first word, so that a
             copy can take a slot that frees after its descriptor
periodwrite  POSTCARD_PERIOD 40, then 14 writes at set cycles in traffic,
             among them 200 to 7, to 1, to 0 and back, and 60000 to 2. Each
             copy is sampled under the period in force in the cycle its record
             reaches the capture unit, and the writes logged by the testbench
             must be those of the case
===========  =================================================================

8.3 Report
~~~~~~~~~~

bridge_clk runs 250 ppm fast. The testbench holds the staging slots, loads a
slot when it requests a report and fills it with a marker pattern at rq_done,
so that a read of a free slot shows in the report. The port model takes
words with rpt_ready high, low or random, drops rpt_ready when rst_bridge
asserts and raises it in the first cycle after the release. A word offered
later than the fourth bridge_clk edge after rst_bridge asserts is an error.
Report contents
come from the model's digest_report and postcard, with the request number in
the timestamp field.

A delivered report runs from rpt_first to rpt_last and must equal the
model's report numbered by its order of request since the last core reset,
with the restart flag on the first one admitted. A report left incomplete is
allowed only where a bridge reset asserted during it. In every core reset
epoch, the lost reports plus the reports given up on rq_skip must equal the
REPORT_DROP pulses, where a core reset may abandon one more, the report being
written. A given-up report uses up the number after any request taken in its
cycle. REPORT_POSTCARD must equal the postcards taken plus those given up on
rq_skip_postcard, and rq_done must follow the requests in order. With the
bridge stalled from the start, the admitted reports must be those that a
greedy fill of 8,192 to 8,196 words admits, the upper values allowing for
words held outside the buffer by the read side.

The cases are listed below.

==========  =================================================================
Case        Checks
==========  =================================================================
powerup     Twelve requests from the first cycle after the power-up reset,
            none dropped, gap equal to REPORT_DROP
basic       300 requests of both types with random rpt_ready, none dropped
admission   600 requests with the bridge stalled, admission of whole reports
            only, numbering resumed after the drops
stall       128-byte reports at 256 MB/s with rpt_ready low for 125 us
            (12,500 cycles, 32,000 B), none dropped
breset      rst_bridge in the middle of a report and with a full buffer,
            flushed reports counted, numbering continued
corereset   Request in the first cycle after a core reset, numbering from
            zero with the restart flag, core reset while the builder is busy
flushcore   900 requests with the bridge stalled, then rst_bridge and, 198
            core cycles later, a 67-cycle rst_core inside the flush drain.
            REPORT_DROP must equal the numbers not delivered
flushboth   The same with rst_core one core cycle after rst_bridge, as one
            CONTROL write sets both
coredrain   600 requests with the bridge stalled, then rst_bridge and, 200
            core cycles later, a 67-cycle rst_core inside the flush drain.
            Some owed drops must be counted after the core reset
skip        500 requests while rq_skip gives up 1 to 16 reports (up to 8
            postcards) in about one cycle in twelve, with random rpt_ready,
            the bridge then stalled and a bridge reset. Some give-ups must
            fall in the cycle of a take and of an admission drop. It fails
            with rq_skip left out of the numbering, of REPORT_DROP or of
            REPORT_POSTCARD
==========  =================================================================

The pulses of an epoch are counted until the next epoch starts, and an
epoch that had a bridge reset may leave owed drops to the next one, because
the drain of a flush pauses through a core reset and goes on after it. Every
other epoch must match exactly, and the last must owe nothing. In flushcore
and flushboth the pulses of the whole run are also compared with the numbers
not delivered in all epochs, and the bench requires that no report of the
first epoch was delivered and that the builder was idle at the core reset.
On the RTL of c61192c, where rst_core cleared the drop pulse, REPORT_DROP
reached 832 and 845 against 900 in those two cases, and coredrain counted
152 of 220 owed drops. ``run.py`` still reports a case that a module lists
in ``EXPECTED_MISSES`` as XFAIL when every miss starts with its listed text,
and no report case is listed now.

8.4 Results
~~~~~~~~~~~

All three benches together take under one minute. The last run of ``make
-C tests/unit/tel all``, on 3e9a114 whose telemetry RTL is that of 297b8b0,
ended with ``tel: 26 passed, 0 failed`` with two jobs. With the modulo
sampler of 65d21cc and the periodwrite case, ``run.py digest stage report
--jobs 2`` ended with ``tel: 29 passed, 0 failed``. periodwrite starts 38
reductions and fails on the count-down sampler of d03bfce. On the RTL of
c61192c, ``run.py report --jobs 1`` passed 7 of 7 before flushcore and
flushboth were added, and afterwards ended with ``tel: 7 passed, 0 failed,
2 failed as expected``. The digest and stage benches were not run then. With
the synchronized core reset of the builder (8b7c3d8) merged with those
cases, ``run.py report --jobs 2`` ended with ``tel: 10 passed, 0 failed, 0
failed as expected``.

Each bench was shown to fail once on a scratch copy whose expected values
were broken (digest bin, stage report word 3, report sequence number). The
queue checks of section 8.1 were seen to fail on scratch copies of
atw_digest_top with the tag queue flag moved. At 31 the count reached 32 in
hazard, table16k, noroom, pktreset and tagfull, and the ERROR lines of the
unit's own check were misses in three of them. At 25 the same five cases
refused offers with fewer than 27 events awaiting verdicts. At 29 only
tagfull failed, because its queue no longer reached 31.

8.5 Limits
~~~~~~~~~~

The benches do not cover a core_clk reset of atw_digest_top or of
atw_tel_stage. Apart from burst, noslot and walkover, the stage cases keep
the descriptors of one port at least 67 cycles apart, the 64-byte frame time
of a 1 Gb/s line. The
sampler reading for a copy without a slot or a cut copy is not tested at a
period above one, because the telemetry specification does not say whether
such a copy advances the counter. Which copy a timer rotation or a sweep
falls next to is taken from the unit's own pulses, so an error in that
timing alone would not be seen.

9 Register Bench
----------------

``tests/unit/top/tb_atw_regs_meet.v`` runs atw_regs with its statistics
block, atw_time and atw_mdio in Icarus Verilog, driven by a register bus
master that behaves as the bridge's. It places an event at a chosen cycle
from the sweep pointer or from the request and reads the outcome back
through registers. The steps are listed below, each against the rule of the
Requests That Meet table of the Ports and Registers document.

======================  ==================================================  ======
Step                    Contents                                            Result
======================  ==================================================  ======
Counter meetings        RX_FRAMES[3], RX_BYTES[3] (a cycle behind the       pass
                        ingress bus) and TX_BYTES[5], one event from 2
                        cycles before to 2 after the sweep visit, each
                        read and cleared. REPORT_DROP and DIGEST_DROP
                        with trains of 7, 255 and 400 pulses. The read
                        returns the events before the visit and nothing
                        is lost or counted twice
PPS_NEXT and PPS edge   PPS_NEXT_LO written 2 cycles before to 2 after the  pass
                        edge from an old value that carries into the
                        upper half, PPS_NEXT and the loaded time of day
                        compared, an edge between the two halves
MDIO_CMD while busy     A start while busy is answered with zero data and   pass
                        ignored, a start decided in the last busy cycles
                        is ignored and one in the first free cycle taken
Latency                 Every access against the Register Map's bounds,     pass
                        a counter read at each of the 189 sweep phases,
                        9 to 197 cycles
Missed meetings         The same bench with ``+event_shift=1``, every       fails as
                        counter event and PPS edge a cycle late, must       it must
                        fail its meeting checks
======================  ==================================================  ======

The bench runs in ``tests/unit/top/run.sh`` (sim_regs_meet and
sim_regs_meet_missed) and takes about a minute. In the ``make unit`` run of
this revision it passed 303 checks, the missed-meeting run failed as it
must, ``tel: 27 passed, 0 failed`` with rotmeet, and the whole target
passed in 1,005 s with four jobs. The short suite with the four meeting
cases and the latency check gave ``sim: 60 passed, 0 failed`` in 812 s with
four jobs, and the counter scoreboard of the top-level testbench agreed
with all 1,709 counter accesses of its cases. The four-state and netlist
runs were not repeated with the scoreboard, which the netlist run leaves
out.

10 Meetings at the Top Level
----------------------------

A top-level case cannot place two requests in one cycle by time alone,
because the bridge crossing, the FX3 model and the clock offsets move a
register access by several cycles from run to run. The meeting cases
therefore either repeat an access until the log shows the meeting, or place
the second request from the first one inside the switch. Each check below
reads the capture and fails the case when its meeting did not happen.

=====================  ===============================================  ==============
Check                  Method                                           Seen failing
=====================  ===============================================  ==============
Counter loops          ``reg meet NAME TRIES`` reads and clears one     A loop on
                       counter until the scoreboard has seen a read     TX_BYTES[3] in
                       and a clear whose visit cycle took an event of   traffic of one
                       that counter, and logs the tries. A loop that    frame length,
                       ends without both fails the case. A loop left    600 tries.
                       open goes on at the next meet of its counter,    meet_digest_drop
                       and one still open at the end fails the case     with its old
                                                                        bursts
PPS placement          ``pps write LEAD`` raises the PPS pin 1 ns       ``+pps_shift=1``,
                       after the core_clk edge LEAD cycles after the    all 12 tries a
                       edge that samples the register master's take     cycle late
                       of the next PPS_NEXT_LO write. Each try must
                       put its edge LEAD - 2 cycles after the write
DIGEST_DROP total      The testbench sums the port losses and refused   Checker self
                       events at the backlog input and the pulses at    test, a loss
                       its output. With ``option meet_drop_total``      or a pulse
                       both must equal the cleared amounts plus the     short
                       final read, and at least one loss is needed
Class band             A frame within 4 us before to 100 ns after a     meet_config_queue
                       DEFAULT_CLASS acknowledge may carry either       without the
                       class in its record                              band, 4 frames
Postcard period        A POSTCARD_PERIOD write takes effect at its      meet_config_telemetry
                       acknowledge, and a copy that starts at the       with the write at
                       pins up to 2 us later counts under either        its response,
                       period. Each port takes the write at the         meet_postcard_period
                       earliest copy of the band, or the first after    with the write moved
                       it, that the postcards of its next 32 copies
                       agree with
=====================  ===============================================  ==============

Two things were found while the cases were built. First, the visit of a
counter comes at a fixed phase of the 189-cycle sweep, and tx_clk shares
PLL A with core_clk, so frames of one length at line rate count at a fixed
phase to the sweep. A TX counter can then miss its visit cycle for the
whole case, as TX_BYTES[3] did in 600 tries, and an RX counter moves only
with the 50 ppm or so by which its clock drifts. meet_counters therefore
sends frames of 64 to 100 bytes, and its loops watch RX_FRAMES[0] and
RX_BYTES[2]. Second, the capture units counted postcards down from the
period loaded at the last postcard, which the Flow Telemetry chapter does
not describe, and meet_postcard_period showed it (12 postcards against the
model's 152). The sampler now counts up modulo the period in force at each
record, and the case passes.

The band of the postcard period first switched the model's period only at
a copy whose own postcard differed between the two periods, which happens
only when one of them is zero. Between two nonzero periods the difference
shows only in later postcards, so the model kept the old period for every
copy of the band and expected 152 postcards where the corrected RTL, which
takes the new period at the first record after the acknowledge, sent 156.
The checker now keeps the period of each port apart and places the switch
by the postcards of the port's next 32 copies, as the table gives it. With
the write acknowledge of meet_postcard_period moved 3 us earlier or 3 us
later in the capture, the check fails as it must.

Since the staging slots can be given up, no traffic loses a digest event,
so meet_digest_drop takes its DIGEST_DROP pulses from the digest clear
after a pkt_clk reset. The lookup table and the buffer are ready after
16.4 us and 24.6 us, the digest tables only after 32.8 us, and frames sent
in between are delivered while their events are refused. Each round resets
pkt_clk with no frame in flight, so the frame and counter checks stay
exact. About one access in twenty meets a pulse, and the case met both
after 36 tries in 9 of its 32 rounds. With its old bursts the case fails
with no loss at all, and with a clear that also discards the increment of
its visit cycle, planted in a copy of the statistics block, it fails its
counter read and its DIGEST_DROP total.

On this revision the short suite gave ``sim: 63 passed, 1 failed`` in 933 s
with four jobs, the failure being meet_postcard_period as listed in
``tests/known_failures.txt``, and ``register_latency`` passed on 2,349 bus
figures of other registers and 2,470 of counters. The telemetry benches gave
``tel: 28 passed, 0 failed`` with rotboth in 42 s with two jobs. The other
unit benches, the Icarus four-state run and the netlist run were not
repeated, and the Icarus build was only elaborated.

With the modulo sampler of 65d21cc and the per-port band of the checker,
the short suite gave ``sim: 64 passed, 0 failed`` in 1,061 s with four jobs
and no known failure was left then. meet_postcard_period received 156 postcards
against the model's 156 and meet_config_telemetry 468 against 468. The other
unit benches, the Icarus runs and the netlist run were not repeated.
