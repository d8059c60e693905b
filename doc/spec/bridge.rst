Bridge Port
-----------

1 Design
~~~~~~~~

The bridge port is the master of a CYUSB3014 (FX3) in 32-bit synchronous
slave-FIFO mode. The FX3 drives the 100 MHz interface clock (IFCLK, on
fx3_pclk), and PLL B turns it into bridge_clk for the port. The port writes
reports to one FX3 socket, writes register responses to a second and reads
register commands from a third. Commands cross to core_clk, where the register
master runs them on the register bus, and responses cross back. An FX3 reset
sequencer in core_clk restarts the FX3 after a loss of PLL B lock.

The clock, bus width, flags, the one-cycle flag-to-write step, the 320 MB/s
sustained rate and the setup and hold figures come from the CYUSB3014
slave-FIFO article (sections 1.1, 1.2, 2.3, 3.2 and 4.2). Where the article is
silent, a choice is made here and marked (assumed). Every bridge_clk cycle is
one IFCLK cycle of 10 ns.

The unit is built from the modules below.

==================  ===========  ==============================================
Module              Clock        Contents
==================  ===========  ==============================================
atw_bridge          bridge_clk   Slave-FIFO master, IOLOGIC registers, report
                                 staging, command and response framing
atw_reg_master      core_clk     Register bus master
atw_fx3_reset       core_clk     FX3 reset pulse and PLL B lock qualification
atw_bridge_top      both         The three above and the two command and
                                 response FIFOs
==================  ===========  ==============================================

2 Pins
~~~~~~

All bridge pins are 3.3 V LVCMOS in banks 0 and 1. Every input and output,
including the output enable of fx3_dq, is registered in the IOLOGIC of its pin.
Active-low pins end in _n.

==============  =====  ===  ===================================================
Pin             Width  Dir  Use
==============  =====  ===  ===================================================
fx3_pclk        1      in   IFCLK, 100 MHz from the FX3, reference of PLL B
fx3_dq          32     io   Data, driven by the FPGA except while SLOE# is
                            asserted
fx3_slcs_n      1      out  Chip select, deasserted while por_bridge or
                            bridge_resync holds the whole port in reset,
                            asserted otherwise, in a rst_bridge hold too
fx3_slwr_n      1      out  Write strobe
fx3_slrd_n      1      out  Read strobe
fx3_sloe_n      1      out  FX3 output enable for DQ
fx3_pktend_n    1      out  Commit a short packet
fx3_a           2      out  Socket address
fx3_flaga       1      in   Report socket threshold flag
fx3_flagb       1      in   Response socket threshold flag
fx3_flagc       1      in   Command socket empty flag
fx3_reset_n     1      out  FX3 reset, from core_clk
==============  =====  ===  ===================================================

3 Sockets and Addresses
~~~~~~~~~~~~~~~~~~~~~~~

The FX3 firmware sets up three slave-FIFO sockets, each on its own thread with
its own dedicated flag (assumed firmware configuration). The address on fx3_a
selects the socket as follows.

======  ==========  =========  =====  ===========================================
fx3_a   Socket      Direction  Flag   Host endpoint and depth
======  ==========  =========  =====  ===========================================
00      Report      to FX3     FLAGA  Bulk IN. Eight 16 KB DMA buffers, 32,768
                                      words in all (section 4.1 of the article)
01      Response    to FX3     FLAGB  Bulk IN. At least 16 words (assumed)
10      Command     from FX3   FLAGC  Bulk OUT. At least 16 words (assumed)
11      none                          Never driven while a strobe is asserted
======  ==========  =========  =====  ===========================================

The host writes commands to the command endpoint in whole commands (a multiple
of 8 bytes per transfer), so a socket that is not empty holds at least one
whole command.

4 Flags
~~~~~~~

A flag is high when the port must wait. FLAGA follows section 3.2 of the
article, which gives FLAGA low as room to write. FLAGB and FLAGC use the same
polarity (assumed).

=====  ===========================================================  ==========
Flag   High when                                                    Threshold
=====  ===========================================================  ==========
FLAGA  The report socket has fewer than 40 words free               40 words
FLAGB  The response socket has fewer than 8 words free              8 words
FLAGC  The command socket holds fewer than 2 words                  2 words
=====  ===========================================================  ==========

A transfer sampled by the FX3 at IFCLK edge n is first reflected in the flag
value that the FX3 drives after edge n + 3, which the port's IOLOGIC captures
at edge n + 4 (flag latency of 3 cycles, assumed). The value driven after
edge n + 2 does not yet reflect it. Space freed by the host may appear in the
flag at any later time.

The port tests FLAGA only before it starts a report, and once started a report
is always written to its end. The threshold therefore covers the longest report
and every word that the flag cannot yet show when the port decides. The port
decides in the cycle after its IOLOGIC captures FLAGA. At that point up to six
earlier words are not yet reflected in the flag: three in the flag latency, one
sampled by the FX3 in the cycle of the capture, one in the fabric output
register and one in the IOLOGIC output register. The minimum threshold is therefore 32 + 6 = 38 words,
and 40 is used. FLAGB is treated in the same way for the 2-word response, which
gives a minimum of 8.

FLAGC is not tested again until 8 cycles after the last read strobe of a
command leaves the port, so that it reflects that read. The command read
sequence of section 5 is long enough for this on its own.

5 Bus Transfers
~~~~~~~~~~~~~~~

Only one transfer is on the bus at a time, and the port chooses the next one
only at a boundary (between two reports, commands or responses). When more
than one is possible, the order of preference is a response, then a command,
then a report, then a PKTEND commit of the report socket.

The FX3's bus rules below are those that the port relies on. Those not stated
in the article are assumed.

=========================  ======================================================
Rule                       Value
=========================  ======================================================
Write                      DQ and SLWR# sampled together at an IFCLK edge, one
                           word per edge while SLWR# stays asserted
Address setup              fx3_a is sampled stable for at least one edge before
                           the first strobe that uses it (assumed)
Read latency               Data for an SLRD# sampled at edge n is on DQ for
                           capture at edge n + 3 (assumed)
Output enable              The FX3 drives DQ from the edge at which it samples
                           SLOE# asserted, and releases it within one cycle of
                           sampling SLOE# deasserted (assumed)
Turnaround                 At least one cycle with neither side driving DQ,
                           both ways
PKTEND#                    Sampled with SLWR# it commits the packet including
                           that word. Sampled alone it commits the words already
                           written (assumed)
=========================  ======================================================

A report is written as back-to-back words with fx3_a at 00. The decision to
start the next report is taken in the cycle after the last word of the
previous one is issued, so consecutive reports follow without a gap while
FLAGA allows, even at the shortest (8-word) length.

A command is read in this order, counted in cycles at the pins: the FPGA
releases DQ and sets fx3_a to 10, SLOE# is asserted one cycle later, SLRD# is
asserted for exactly two cycles, the two words are captured, SLOE# is
deasserted, and the FPGA drives DQ again no earlier than two cycles after
that.

A response is two words written with fx3_a at 01, with PKTEND# asserted
together with the second word, so that the host receives it at once.

6 Register Command and Response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register command is two 32-bit words. The first is laid out as follows and
the second is the write data, which is sent but ignored for a read.

=======  =======  =============================================================
Word     Bits     Field
=======  =======  =============================================================
0        31:28    Marker, 0xC
0        27:24    Opcode. 0x1 read, 0x2 write
0        23:16    Tag, returned in the response
0        15:0     Byte address, bits 1:0 ignored
1        31:0     Write data
=======  =======  =============================================================

A response is two words.

=======  =======  =============================================================
Word     Bits     Field
=======  =======  =============================================================
0        31:28    Marker, 0xD
0        27:24    Status
0        23:16    Tag of the command
0        15:0     Address of the command as sent, bits 1:0 included
1        31:0     Read data. Zero for a write and for any nonzero status
=======  =======  =============================================================

The status takes the values below.

======  ======================================================================
Status  Meaning
======  ======================================================================
0x0     Done
0x1     No register at this address (reg_status 1)
0xD     Abandoned by a core_clk reset. A write may or may not have taken place
0xE     Bad marker or opcode. Nothing was executed
======  ======================================================================

Words cross the USB bus in little-endian byte order, so bits 7:0 of a word are
the first byte of its transfer (assumed from the FX3 firmware setup). The port runs one command at a time. It does
not read the next command until the response of the last one has been written,
so responses come back in command order. A command abandoned by a bridge_clk
reset gets no response.

7 Report Stream
~~~~~~~~~~~~~~~

The host sees the report socket as a stream of whole reports, each one to four
32-byte blocks (8, 16, 24 or 32 words). The bridge fixes the framing below, and
doc/spec/telemetry.rst specifies the contents from word 2 on and bits 15:8 of
word 0.

=======  =======  =============================================================
Word     Bits     Field
=======  =======  =============================================================
0        31:24    Marker, 0xA5
0        23:16    Report type (telemetry.rst)
0        15:8     Report flags (telemetry.rst)
0        7:0      Length in words, 8, 16, 24 or 32
1        31:0     Sequence number
=======  =======  =============================================================

Sequence numbers are assigned at admission to the ordered buffer and increase
by one per admitted or dropped report, so a dropped report leaves a gap that
equals the increase of the drop counter. A report is never split, and no other
data is written to the report socket, so every report starts right after the
previous one ends. Reports reach the host in packets of up to 16 KB, and a
partial packet is committed by PKTEND# after the idle interval of section 10.

8 Report Input Port
~~~~~~~~~~~~~~~~~~~

The ordered buffer feeds the port in bridge_clk over a valid and ready
handshake. A word moves in every cycle in which rpt_valid and rpt_ready are
both high.

==========  =====  ===  ======================================================
Signal      Width  Dir  Meaning
==========  =====  ===  ======================================================
rpt_valid   1      in   A word is offered
rpt_data    32     in   Report word
rpt_first   1      in   First word of a report
rpt_last    1      in   Last word of a report
rpt_ready   1      out  The word is taken
==========  =====  ===  ======================================================

The port stages a whole report (up to 64 words, two of the longest reports)
before it writes any of it to the FX3, so a report in the FX3 socket is never
cut by a reset of its source. A report counts as delivered to the port when its
last word is taken. After rst_bridge asserts, rpt_ready falls at the third or
fourth bridge_clk edge, and the source must stop offering words by its fourth
edge (section 11). Until then words move as usual, and both sides count the
same ones. A report cut by rst_bridge before its last word is discarded by the
port and must be counted as dropped by the source. A word with rpt_first set
always starts a new report, discarding any incomplete one, and a word without
rpt_first outside a report is dropped.

9 Export Rate and Ordered Buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rates here are decimal (1 MB/s = 10^6 B/s) and sizes binary, as in the
article. The bus peaks at 100 MHz x 4 B = 400 MB/s, and the article measures
320 MB/s sustained (section 4.2). Export must sustain 256 MB/s, which is 80 %
of 320 MB/s.

A host stall of 125 us at 256 MB/s needs 256 x 10^6 x 125 x 10^-6 = 32,000 B
of buffering. The ordered buffer holds 32,768 B, which leaves 768 B, or six
of the longest (128 B) reports, for the report in flight and the staging in
the port. Read as 2^20 B/s, the same stall would need 33,554 B, more than the
buffer, so the decimal reading of the reference figure is the one kept.

The port adds 64 words (256 B) of staging, and the report socket holds
131,072 B beyond that, so the FX3 rides out a further 512 us at 256 MB/s
before the ordered buffer starts to fill. The 125 us figure is met by the
ordered buffer alone and does not count on the FX3.

10 PKTEND Interval and Export Timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When words have been written to the report socket since the last commit and
1,024 cycles (10.24 us) have passed since the last of them, the port asserts
PKTEND# alone for one cycle with fx3_a at 00. Every bridge_clk cycle after the
end of the report counts, including the cycles spent on commands, responses
and the rst_bridge hold, so register traffic does not restart the interval.
The commit has the lowest preference of section 5. It is issued at the first
boundary at which no response waits and no command can be read, and a commit
that falls due in the rst_bridge hold is issued when the hold ends. A report
written first restarts the interval. Without commands that the port answers
itself (below), the last report before an idle interval therefore waits at
most about 10.4 us in a partial FX3 buffer. A commit that finds the buffer
already sent produces a zero-length packet, which the host ignores.

A command that goes to the register bus leaves a boundary free while the port
waits for its response, because the next command is not read before that
response has been written, so it delays a due commit by one command read at
most. A command that the port answers itself (status 0xE, or 0xD while the
command FIFO refuses writes) is followed at once by its response, and the
next command is read at the boundary after it, so no boundary is left free
for the commit. Such a sequence takes 14 cycles from the boundary at which
the command is chosen, as counted below.

======  ==============================================================
Cycles  Step
======  ==============================================================
1       DQ released, fx3_a set to 10
1       SLOE# asserted
2       SLRD# asserted
7       Read latency, both words captured, SLOE# released, two idle
        cycles before the port drives DQ again
1       fx3_a set to 01
2       Response words, PKTEND# with the second
======  ==============================================================

A commit that falls due while the host keeps such commands in the command
socket is issued after the last of them. Let k be the number of commands
read from 14 cycles before the commit fell due until it is issued. At the
FX3 pins the commit then comes at most 1,024 + 14 k + 16 cycles after the
last report word, where 16 cycles cover the port's pipeline and the address
change back to 00. The delay has no bound of its own, because a host can
refill the command socket as fast as the port reads it. It is bounded only by
the number of such commands that the host sends back to back. The same
commands hold back reports, which rank below commands, and a run of them
longer than the ordered buffer can absorb makes reports drop and count
(section 9).

If FLAGA stays high for 16,384 cycles (163.84 us) while a whole report is
staged and the port is idle, the port enters the stopped state and asserts
export_stalled (a bridge_clk level). Because
a started report always finishes, the port is already at a report boundary
when it stops. It keeps serving commands and responses while stopped, and
when FLAGA falls it leaves the stopped state and writes the next report in
order.

11 Resets and Flushes
~~~~~~~~~~~~~~~~~~~~~

A reset of bridge_clk alone (rst_bridge, from CONTROL bit 3) is taken by the
port at the next boundary. A report in progress is written to its end from the
staging buffer, a command being read is read to its second word and then
discarded, and a response being written is written to its end. The port then
stays idle, with SLCS# asserted and the bus quiet, until rst_bridge is
released. Complete reports in the staging buffer are kept and written in order
afterwards. The command and response FIFOs are flushed on both sides, so a
command in progress in core_clk is abandoned and gets no response.

A reset of core_clk alone (rst_core) abandons the access in progress, and
the port answers the command with status 0xD. Apart from power-up and a PLL A
loss, a core reset is started only by a CONTROL write that sets bit 0, and
that write is the access abandoned. The port recognises the core reset by the
command FIFO refusing writes for four consecutive cycles while a command is
outstanding, which a reset of its own domain cannot cause because
its own request arrives within three cycles. A command read while the FIFO
refuses writes is also answered with 0xD.

por_bridge, and the FX3 restart of section 12, reset the whole port, staging
included. The FX3 restarts with empty sockets, so anything it held is lost.
The host must restart its sequence check after an FX3 reset, because that gap
is not counted by the drop counter.

Every reset reaches the bridge_clk logic of the port, of the two FIFOs and of
the ordered buffer's reader as a synchronous clear, so that no register kept
by a reset (the staging pointers, the port state, the reader's delivered
count) sees another register change at an arbitrary phase of bridge_clk. The
register master and the core_clk sides of the FIFOs take rst_core in the same
way, because the register file and the time counter, which a core reset
keeps, take the master's request, address and data. The mechanism is as
follows.

* rst_bridge and the port's hard reset (rst_hard, from por_bridge or
  bridge_resync) pass one two-flop synchronizer, which has no reset. The
  port's fabric registers are cleared from its hard reset output and take
  rst_bridge at the next boundary from its other output.
* Only the registers of the pins take rst_hard asynchronously, so that the
  bus is quiet while bridge_clk is stopped, and the flag registers have no
  reset. The DQ input registers share the LSR of the DQ outputs. The port
  reads them only in a command read, whose command the FIFO flush of the
  same reset discards.
* The command and response FIFOs flush each side synchronously. Their joint
  reset passes the side's reset synchronizer and two more flops, and a write
  side accepts nothing until the read side has left its flush. The core_clk
  sides are cleared at once only by por_core, and rst_core joins the joint
  reset.
* The register master is cleared at once only by por_core. rst_core passes a
  reset synchronizer and two more flops, as on the FIFO sides, and clears the
  master at the third core_clk edge after it asserts. The top level withholds
  from the master the acknowledge of a write that sets CONTROL bit 0, so the
  master stays busy with that write and starts no access until that clear.
  No request therefore reaches the register bus while rst_core is asserted,
  and the request, address and data stay steady when it asserts.
* The reader of the ordered buffer is cleared from its own synchronizer of
  rst_bridge, and its committed-count synchronizer has no reset. It raises a
  stop flag at its first cleared edge, and the core_clk side settles the
  flush count only once it has seen that flag, because the port can take a
  word up to that edge.

Each side therefore acts on a reset at the third or fourth edge of its own
clock after the reset asserts. In bridge_clk the asynchronous assertion
reaches only reset synchronizers, the pin registers and, at power-up, the
delivered count, and in the register path of core_clk only por_core acts at
once. A FIFO side clears its pointer no earlier than its third edge and the
other side stops reading by its own third edge, which is safe
because core_clk and bridge_clk are within a factor of two of each other. A
side whose clock is stopped is cleared when the clock returns, within the
hold of rst_bridge, which cannot be released without bridge_clk edges.

The effect of each reset is summarized below.

=================  ===================  ======================================
Reset              Where it acts        Effect
=================  ===================  ======================================
rst_bridge         Next boundary        Bus idle while asserted, incomplete
                                        staged report discarded, command in
                                        flight abandoned without response
rst_core           Third or fourth      Access in flight answered with 0xD
                   core_clk edge
por_bridge         Pins at once,        Whole port, staging included
                   fabric at the third
                   or fourth edge
bridge_resync      As por_bridge        Whole port, staging included, and
                                        FX3 reset
=================  ===================  ======================================

12 FX3 Reset Sequence
~~~~~~~~~~~~~~~~~~~~~

The FX3 drives IFCLK, which is PLL B's only reference. Resetting the FX3 stops
IFCLK and so unlocks PLL B again, which must not start another reset. The
sequencer in core_clk therefore works as follows:

1. From por_core, fx3_reset_n is held low for 131,072 core cycles (1.31 ms,
   assumed to exceed the FX3's minimum reset width).
2. After the pulse, PLL B's lock is ignored until it has been high for 131,072
   consecutive core cycles (1.31 ms). Every drop of lock restarts that count,
   and no pulse is issued while counting.
3. Once lock is qualified, a drop of lock issues exactly one pulse as in step 1
   and returns to step 2.

bridge_resync is asserted from por_core and from every qualified drop of lock
until lock is qualified again. It holds the whole port in reset, and the
clock and reset unit uses it to hold rst_bridge. If the FX3 never returns,
the sequencer waits in step 2 and issues no further pulse.

13 Register Bus Master
~~~~~~~~~~~~~~~~~~~~~~

The master drives the register bus of doc/spec/internal.rst. reg_req is a
one-cycle pulse, and reg_write, reg_addr and reg_wdata are held from that
cycle until reg_ack. A new access starts no earlier than the cycle after
reg_ack. The master accepts no command while rst_core is asserted, and takes
a command only while the response FIFO accepts writes. If the response FIFO
refuses writes at any time during the access, a bridge_clk reset has flushed
it, and the response is discarded when reg_ack arrives.

14 Unit Ports
~~~~~~~~~~~~~

atw_bridge_top has the FX3 pins of section 2 except fx3_pclk, which goes to
PLL B in the clock unit, and the ports below. The report input port is that of
section 8 and the register bus that of doc/spec/internal.rst.

===============  =====  ===  ===========  =====================================
Port             Width  Dir  Clock        Use
===============  =====  ===  ===========  =====================================
bridge_clk       1      in                PLL B output
por_bridge       1      in   bridge_clk   Power-up reset
rst_bridge       1      in   bridge_clk   Domain reset, taken at a boundary
pllb_locked      1      in   none         PLL B lock, synchronized inside
core_clk         1      in                PLL A core clock
por_core         1      in   core_clk     Power-up reset, FX3 sequencer only
rst_core         1      in   core_clk     Domain reset
reg_*            -      -    core_clk     Register bus master
rpt_*            -      -    bridge_clk   Report input port
export_stalled   1      out  bridge_clk   Export timeout has expired
bridge_resync    1      out  core_clk     Hold rst_bridge, FX3 restarting
===============  =====  ===  ===========  =====================================

The clock and reset unit must assert rst_bridge while bridge_resync is high
and whenever PLL B is unlocked. export_stalled is not in the register map. It
is provided for a status bit or counter and must be synchronized by its
consumer.

The parameters below set the timings of sections 10 and 12. Testbenches may
shorten PULSE_CYCLES and STABLE_CYCLES, and the device uses the defaults.

================  =========  ==================================================
Parameter         Default    Use
================  =========  ==================================================
PKTEND_IDLE       1,024      Idle bridge cycles before a PKTEND commit
EXPORT_TIMEOUT    16,384     Bridge cycles of FLAGA before export_stalled
PULSE_CYCLES      131,072    Core cycles of fx3_reset_n low
STABLE_CYCLES     131,072    Core cycles of steady lock before re-arming
================  =========  ==================================================

15 Clock Crossings
~~~~~~~~~~~~~~~~~~

Every crossing of the unit is listed below. The bound is on the routed delay
of the crossing path, which must stay below one period of the destination
clock at its 133 MHz closure target (7.5 ns). The out-of-context placement
of the unit routes them at 1.12 ns (bridge_clk to core_clk) and 1.63 ns
(core_clk to bridge_clk) at most, and the release run must confirm the bound
in the whole design.

==================  ==========  ==========  =========================  =========
Signal              From        To          Structure                  Bound
==================  ==========  ==========  =========================  =========
Command words       bridge_clk  core_clk    atw_async_fifo, 57 bits,   7.5 ns
                                            4 entries, Gray pointers
Response words      core_clk    bridge_clk  atw_async_fifo, 60 bits,   7.5 ns
                                            4 entries, Gray pointers
FIFO joint resets   either      both        atw_reset_sync, then       7.5 ns
                                            atw_sync_bits per side,
                                            and the read side's flush
                                            to the write side
rst_bridge request  bridge_clk  bridge_clk  atw_sync_bits, 2 flops,    7.5 ns
                    (async)                 with rst_hard
bridge_resync       core_clk    bridge_clk  atw_reset_sync, 3 flops    7.5 ns
pllb_locked         PLL B       core_clk    atw_sync_bits, 2 flops,    7.5 ns
                                            qualified 1.31 ms
export_stalled      bridge_clk  consumer    Level, consumer            7.5 ns
                                            synchronizes
==================  ==========  ==========  =========================  =========

16 I/O Timing Budget
~~~~~~~~~~~~~~~~~~~~

Every bridge signal is registered in the IOLOGIC of its pin, so the budget
depends only on pad and IOLOGIC delays, the board and the phase of
bridge_clk. The figures are taken from the sources below. Device figures are
those of speed grade 8 in the Trellis timing database.

=============================================  ==============  ===============
Figure                                         Value           Source
=============================================  ==============  ===============
FX3 input setup and hold                       2.0 / 0.5 ns    Article 2.3,
                                                               assumed
FX3 output delay after IFCLK, max and min      3.5 / 1.0 ns    Article 2.3,
                                                               assumed
Board trace, every FX3 signal and IFCLK        0.5 ns          Assumed
Trace mismatch                                 0.2 ns          Assumed
LVCMOS33 pad to IOLOGIC                        0.92 to 0.97    Trellis
                                               ns              database
IREG setup and hold                            0.317 / 0.258   Trellis
                                               ns              database
OREG clock to pad (1.018 + 1.819 to 2.193)     2.84 to 3.21    Trellis
                                               ns              database
TSREG clock to pad (0.763 + 2.113 to 2.542)    2.88 to 3.31    Trellis
                                               ns              database
IFCLK pin to IOLOGIC clock, no phase shift     4.0 ns          Assumed
=============================================  ==============  ===============

The last figure covers the input buffer, PLL B and the primary clock tree.
nextpnr takes PLL B's feedback ahead of the tree, so the PLL does not cancel
the tree's delay. Of its parts only the LVCMOS33 input buffer has a device
figure (0.92 to 0.97 ns). nextpnr gives the DCCA no delay and puts every pip
of the global network in the default class of its Trellis import, which
carries no measured delay, so a routed design cannot replace the figure and
it stays assumed (Budgets chapter, section 12). Let t be the delay from the
IFCLK edge at the FPGA pin to the IOLOGIC clock edge. Times are referred to the IFCLK edge at the FX3, and a bus
transfer takes exactly one cycle in each direction.

Input capture:

* Setup: 10 + t - 0.317 must be at least 3.5 + 0.2 + 0.97 = 4.67, so
  t must be at least -5.01 ns.
* Hold: t + 0.258 must be at most 1.0 - 0.2 + 0.921 = 1.721, so
  t must be at most 1.46 ns.

Output launch, where the signal crosses the board twice relative to IFCLK:

* Setup: 1.0 + t + 3.31 + 0.2 must be at most 10 - 2.0, so t must be at most
  3.49 ns.
* Hold: 1.0 + t + 2.84 - 0.2 must be at least 0.5, so t must be at least
  -3.14 ns.

The window is -3.14 to 1.46 ns, 4.60 ns wide with its centre at -0.84 ns.
bridge_clk is therefore set to lag the IFCLK edge at PLL B's input by 5.0 ns
(180 degrees, BRIDGE_PHASE = 24 steps of 208.3 ps at the 600 MHz VCO of
doc/clocks.rst), which gives t = 4.0 - 5.0 = -1.0 ns. The margins are then
2.14 ns (output hold), 2.46 ns (input hold), 4.01 ns (input setup) and
4.49 ns (output setup). The assumed insertion delay may lie anywhere from
1.86 to 6.46 ns before a margin is lost.

The release check takes BRIDGE_PHASE from PLL B's CLKOS_CPHASE and
CLKOS_FPHASE in the routed design and recomputes these margins with it. It
also fails unless every one of the 42 bus pins has its registers in its own
IOLOGIC (IREG for the flags, OREG for the strobes and address, all three for
DQ) on a routed bridge_clk.

17 Implementation
~~~~~~~~~~~~~~~~~

The IOLOGIC registers are plain flip-flops marked syn_useioff, which
nextpnr-ecp5 places in the pin's IOLOGIC (IREG, OREG and TSREG modes). Three
rules follow from what nextpnr accepts:

* The input, output and tristate registers of one pin share the IOLOGIC's
  single LSR, and nextpnr refuses two LSR nets in one IOLOGIC, so every DQ
  and output register uses the port's hard reset (por_bridge or
  bridge_resync). The flag registers, alone in their IOLOGIC, have no reset.
* DQ is driven through a BB instance whose T input comes straight from the
  tristate register, which holds high for released. An inferred tristate
  puts an inverter between the two and the register then cannot be packed.
* Each DQ bit has its own kept always block. Otherwise synthesis merges the
  32 identical tristate registers into one flip-flop, which no IOLOGIC can
  hold.

The 43 IOLOGIC cells (32 DQ, 7 outputs, 3 flags and fx3_reset_n) are checked
by a trial placement on bank 0 and bank 1 pins. Report staging is a 64 x 33
LUT RAM read asynchronously, so the word for the bus is registered once in
the fabric and once in the IOLOGIC, which is the pipeline that the threshold
of section 4 assumes.

18 Protocol Models
~~~~~~~~~~~~~~~~~~

The export and register protocol was checked with two Murphi models before
the RTL was written, as recorded in runs/murphi.rst. The message model covers
two report sources, admission and numbering, the staging, the report socket,
the register path through both FIFOs, a host that drains, stalls and may stop
for good, the export timeout, and one bridge reset. The pipeline model runs
the port cycle by cycle with its fabric and IOLOGIC registers, the flag
latency and thresholds of all three sockets, the read latency, SLOE# and the
DQ turnaround, PKTEND# and one bridge reset.

The models found the following, and each result is in this document:

* The plan's threshold (room for the pipeline words only, flag tested before
  every word) lets a report start that cannot finish once the host stops. The
  port then waits inside the report, so neither the export timeout nor a
  bridge reset reaches a boundary, and register traffic stops. The fix is the
  threshold and start-only test of section 4. At model size (reports of up to
  two words) the threshold must be exactly 2 + 6 = 8, and 7 writes to a full
  socket.
* A bridge reset taken inside a command leaves the second word in the socket
  and every later command is misaligned. Resets are taken at boundaries.
* Capturing a command word one cycle early, or driving DQ again before the
  second idle cycle after SLOE#, fails.

The counterexamples are kept as the cases plan_threshold_hang, threshold_short
and reset_mid_command in tests/cases/bridge/.

The following were decided here rather than found in the reference: the
socket map and flag polarity of sections 3 and 4, the flag latency of three
cycles, the read latency, the command and response layouts, the report
staging, the 0xD and 0xE statuses, the PKTEND interval, the export timeout,
and the FX3 reset timings.

The models leave out data values, the clock crossings, core resets, the FX3
restart and PKTEND in the message model, and host drains seen by the FX3 flag
later than writes are. These are covered by the unit testbench only.

19 Case File Format
~~~~~~~~~~~~~~~~~~~

Bridge test cases are text files in tests/cases/bridge/ with the suffix .case.
Each line is one action or check, taken in order, and # starts a comment. Times
are in units of 10 ns (one IFCLK cycle), counted whether IFCLK runs or not.
Tags, counts and lengths are decimal, and addresses, data
and status are hexadecimal with a 0x prefix. The runner's FX3 model starts with the values of
this document (threshold 40, latency 3, report socket 32,768 words), drains the
report socket at 4 words in every 5 cycles (320 MB/s) while draining is on,
and starts with draining on.

The lines below are defined.

==============================  ===============================================
Line                            Action
==============================  ===============================================
fx3 threshold W                 Set the FLAGA threshold to W words free
fx3 depth W                     Set the report socket depth to W words
fx3 latency N                   Set the flag latency to N cycles
source N L                      Queue N reports of L words at the report port
drain on                        Host drains the report socket
drain off                       Host stops draining the report socket
stall N                         drain off, wait N, drain on
wait N                          Let N cycles pass
read T A                        Host sends a read of address A with tag T
write T A D                     Host sends a write of D to address A, tag T
raw W0 W1                       Host sends two raw command words
reset report K                  Assert rst_bridge for 16 cycles in the cycle
                                the FX3 model takes word K of a report
reset command K                 Same, when the port reads word K (0 or 1) of
                                a command
reset core N                    Assert rst_core for N core cycles
ifclk stop N                    Stop IFCLK for N cycles
expect response T S D [N]       The response with tag T, status S and data D
                                arrives, within N cycles of its command when
                                N is given
expect noresponse T             No response with tag T arrives by the end
expect reports N                Exactly N whole reports reach the host by the
                                end
expect overflow                 A word is written to a full socket. Without
                                this line that is an error
==============================  ===============================================

The runner also checks these at every cycle of every case: no word is written
to a full socket and none is read from an empty one, DQ is never driven by
both sides in one cycle, every report starts with marker 0xA5 and has the
length it states, and sequence numbers increase strictly. A case passes when
every expect line holds and none of the checks has failed. The case ends
20,000 cycles after its last line, with draining on. The sequence check
restarts after an ifclk stop line, as the host's does after an FX3 reset.
