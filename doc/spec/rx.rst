Receive Path
------------

1 Design
~~~~~~~~

The receive path (atw_rx_path) contains eight receive ports and the ingress
arbiter. Each port captures its RGMII inputs in IDDRX1F cells clocked by its
own RXC, which enters on a PCLKT pin and drives a primary clock net. The RX
MAC runs in that rx_clk at one byte per cycle. It finds the SFD, checks the
FCS, length and RX_ER, removes the FCS and packs the frame into 16-byte words
for an 8 KB packet FIFO. The FIFO RAM is written in core_clk: each full word,
and the commit of a good frame with its last partial word, reaches core_clk
as a transfer, a slot of two held in rx_clk and a 2-bit Gray count of
transfers. The length and frame index of a good frame are written into a
small header RAM of the port at its commit. A bad or cut frame is rolled back
and is never seen by the core.

The receive clock therefore loads flip-flop, distributed RAM and IDDRX1F
clock pins only, which lets nextpnr-ecp5 route it on globals 8 to 15 (Clock
and Reset Plan, global clocks). The count of frames taken
and the read position cross back to give the write side its free space. The
SFD of every frame is sent to core_clk by a toggle synchronizer and stamped
there with cycle_count into the port's own stamp table. Each port fetches the
headers of its committed frames ahead into a queue of two entries and streams
a taken frame itself. The ingress arbiter chooses ports round robin from
their registered flags, and the eight ports' registered outputs, zero outside
their own words, are joined by an OR onto the ingress bus.

The path is built from the modules below.

======================  ==========  ===========================================
Module                  Clock       Contents
======================  ==========  ===========================================
atw_rx_path             both        eight ports and the arbiter
atw_rx_port             both        resets, FIFO RAM, header RAM, stamp
                                    table, header queue, frame stream,
                                    pointer and event crossings, truncation
                                    check, held-start check
atw_rx_rgmii            rx_clk      DELAYG and IDDRX1F per input, byte
                                    assembly
atw_rx_mac              rx_clk      preamble, SFD, FCS, length checks, FIFO
                                    write side, frame index, event sources
atw_rx_fifo_ram         both        four DP16KD tiles of the FIFO with their
                                    output registers
atw_rx_clock_monitor    core_clk    RX clock presence
atw_rx_arbiter          core_clk    round-robin choice, word count, OR of
                                    the port outputs, ingress bus register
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
core_stopping       1      in    Core reset notice, one cycle after the
                                 CONTROL hold rises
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
ev_rx_er            8      out   RX_ER counter of each port, section 3
ev_rx_runt          8      out
ev_rx_oversize      8      out
ev_rx_truncated     8      out
ev_rx_overflow      8      out
rx_clk_present      8      out   The port's RXC is present (level)
ev_rx_reset         1      out   Pulse. A core reset discarded committed
                                 frames (section 7.1)
ev_rx_reset_count   10     out   Frames discarded, valid with ev_rx_reset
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
4      RX_ER high with RX_DV in any frame byte          nothing           ev_rx_er
5      FCS wrong                                        nothing           ev_rx_fcs_err
6      Refused at its SFD, or out of FIFO room          nothing           ev_rx_overflow
7      None of the above                                whole frame       ev_rx_good
=====  ===============================================  ================  =====================

ev_rx_er feeds the per-port counter RX_ER (offset 0x50). A frame with RX_ER
counts there and not in RX_FCS_ERR, whatever its FCS, so every frame still
counts in exactly one counter. A runt, an oversize or a cut frame with RX_ER
counts as a runt, an oversize or a cut frame.

A frame is refused at its SFD when the FIFO has no free word for its header,
when 31 committed frames of the port have not yet been fetched, while either
side of the FIFO is in reset, or while the port's RXC has returned but is not
yet present (section 7). A refused frame sends no SFD event and has no stamp.
It runs to its end and is then counted, unless a port hold cuts it, in which
case it produces no event.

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
(DR-01). Both sides are in core_clk. The read side uses the EBR output
register, so a read takes two cycles. Yosys maps no output register
into a DP16KD, so atw_rx_fifo_ram places the four tiles itself in 512 x 36
mode. In that mode DOA carries half of the read word under REGMODE_A, so
REGMODE_A and REGMODE_B are both OUTREG, as nextpnr sets them for a PDPW16KD.
CEB, OCEA and OCEB are tied high, so the tile reads in every cycle and its
output registers do not depend on which enable gates them. Each tile carries
bits 17:0 of its 36-bit slice on DIA and DOA and bits 35:18 on DIB and DOB,
the order in which Yosys maps every other 36-bit memory of the design (the
TX FIFOs among them), and nextpnr routes these DP16KD pins as named. A
PDPW16KD primitive would be lowered by nextpnr with DO 17:0 on DOB, and the
design instantiates none. ``scripts/check_ebr_halves.py`` checks the order
in a placed design (``runs/sim-netlist.rst``, section 7). Which half the
silicon returns on DOA was not checked on a device. Outside synthesis
the module is a behavioural RAM with the same two registers. A frame takes one
header word and then its data words, so a 64-byte frame takes 5 words and the
FIFO holds at most 102 such frames.

The header word has a slot, reserved at the SFD ahead of the frame's data
words, which the write side's room rules count. It is not written, because
the read side takes the length and frame index from the header RAM and steps
over the slot.

The write pointer restarts from the committed pointer at every SFD, so a
rolled-back frame leaves nothing behind. At the end of a good frame the last
partial word keeps its slot after the full words, and the frame commits
three end steps after its last byte. The committed pointer, the committed
count of the write side and the frame index advance at the commit edge.

4.1 Transfers to core_clk
^^^^^^^^^^^^^^^^^^^^^^^^^

A transfer is either a full word or the commit of a frame. A full word is
copied into the register full_word at the cycle the packing register holds
it, and its slot takes {0, 1, address}. The commit's slot takes {1, has a
partial word, address of the partial word}; the partial word stays in the
packing register, which is not loaded again until the next frame's first
byte. The two slots are written alternately and a 2-bit Gray count of
transfers steps with each. core_clk synchronizes the count in two flops,
takes one transfer a cycle in order, registers the slot, and in the next
cycle writes the RAM from full_word or the packing register. A commit is
counted at that same edge, so the core never sees a frame before its last
word is in the RAM, whatever the two synchronizers do.

Transfers are at least two rx cycles apart: a full word every 16 cycles and
the commit at least two cycles after the frame's last full word. A slot is
written again two transfers later, at least 16 rx cycles (127.9 ns) on;
full_word is reloaded at least 16 rx cycles on, and the packing register at
the next frame's first packed byte, at least 14 rx cycles after the commit.
core_clk writes the RAM at most six core cycles (60 ns) after the count
steps: up to two edges to capture it in the first flop, one to the second
flop, one to register the slot, one more if a second transfer is waiting,
and one to write. ``atw_rx_port`` checks in
simulation that no slot is written and no word reloaded before core_clk has
used it, and the receive unit case xferbad, which stops core_clk taking
transfers for 400 ns, shows both checks firing. The slot and word registers
are listed as held crossings in the clock plan.

Bytes reach the 128-bit packing word through two register stages. The first
holds the packed byte and its lane next to the byte logic. The second decodes
them into one write enable per byte of the word and keeps one copy of the
byte for each 32-bit lane, next to the word. No logic therefore sits between
a flop and the enable of any word byte. A full data word is handed over two
rx cycles after its last byte is packed.

The length and frame index of a good frame are also written into the port's
header RAM (32 entries of 17 bits in distributed RAM), at the commit edge and
under the low five bits of the committed count. The read side fetches headers
from that RAM, at least three core cycles after the commit edge.

The read side keeps a count of headers fetched, a fetch pointer to the next
header word and a release pointer. A frame can be fetched when the
committed count of the read side, which steps with each commit transfer,
differs from the fetched count. A fetch takes
four cycles (decision, header RAM read, stamp address, stamp read into the
queue) and places the frame's word count, length, stamp and first data address
in the queue. Each of the two tables is read through its own address register,
which has no other load, so that the placer can keep it next to the table's cells. The
header RAM address is a copy of the low bits of the fetched count. The stamp
address is loaded from the header in the third cycle, and the stamp goes from
the table straight into the queue entry. The release pointer steps once in the
cycle of a take, for the header word, and once for every data word read, so it
moves one step a cycle. It returns to rx_clk in Gray code (10 bits) and gives
the free space. The count of frames fetched (7 bits) returns the same way and
bounds the frames that hold a stamp slot.

5 Ingress Arbiter
~~~~~~~~~~~~~~~~~

Each port offers the first entry of its header queue with a registered flag
(ready) and its word count. The arbiter registers both again, so no route
from a port reaches its choice logic. It serves the ports that offer a frame,
round robin, starting after the port it served last, and sends the chosen
port a one-cycle take. The port registers the take, reads the frame's data
words from its FIFO one per cycle and drives them, with sop, eop, its port
number, the length and the stamp, from registers that are zero outside its
own words. The arbiter ORs the eight ports and registers the result as the
ingress bus. The bus has no backpressure and a frame is never interrupted.

The arbiter stays busy for the frame's word count and chooses the next frame
in the following cycle, so exactly one idle bus cycle separates two frames
while frames are waiting. A port's flag is stale for three cycles after a
take, which the arbiter never sees because every good frame keeps it busy
for at least four. With two queue entries a port taken back to back still
offers its next frame in time, because the fetch after a take completes
before the take that follows. The first data word of a frame reaches the bus
seven cycles after the choice.

A frame waits from the cycle in which the core has seen its commit for ten
cycles, which covers the fetch, the flag registers and the choice. A frame of
L bytes costs 1 + ceil((L - 4) / 16) bus cycles. With all eight ports at line
rate the load is highest for 69-byte frames, whose 65 data bytes need five
words. The load for some lengths is shown below.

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

5.1 Frames Held by One Port
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every committed frame that a port has not fetched holds a stamp slot and a
header RAM entry, and the MAC refuses a frame at its SFD when 31 of them are
held (section 6). The load figures above are long-run averages. Over a short
interval the seven other ports can keep the bus busy for longer than one port
takes to receive many small frames, so the number a port can hold is derived
here in core cycles of 10 ns. The derivation uses the figures below, for
every length L from 64 to the 2,048 bytes that the MAC accepts.

==========================================  ==================================
Figure                                      Value
==========================================  ==================================
Bus cycles of a frame, c(L)                 1 + ceil((L - 4) / 16), at most
                                            129
Commit spacing at line rate, T(L)           0.8 (L + 20), 67.2 for 64 bytes
Cost against spacing                        c(L) <= T(L) / 12.8 + 0.44
Queue entries of a port with a backlog      2
Commit to the arbiter's flag                10 to 14 cycles
Take to the MAC's view of the next fetch    10 cycles at most
==========================================  ==================================

A port p holds most frames when it receives 64-byte frames. Let its first
waiting frame reach the arbiter at t0, inside a busy period of the bus that
started x cycles earlier with no frame waiting anywhere, and let p be taken
for the (S + 1)th time at t0 + u. The frame in progress at t0 ends r cycles
later (r is at most 128), and the bus is busy from then until t0 + u with p's
S frames of 5 cycles and the frames B that the other ports start after t0.
Round robin serves every other port at most once between t0 and the first
take of p and at most once between two takes, so each of them starts at most
S + 1 frames in that interval. All frames of such a port q in the busy
period were committed after t0 - x, one after another, each at least T of
its own length after the one before. Their work before and after t0 is
therefore at most 129 + (x + u) / 12.8 + 0.44 for each frame after the first.
The bus was busy from t0 - x to t0 + r, so the other ports did all of that
work except W, the work of the frames p started before t0. This gives two
bounds.

    u <= 5 S + 7 x 129 + 7 (x + u) / 12.8 + 0.44 F - (x - W)

    u <= r + 5 S + 7 x 129 (S + 1)

F is the number of frames of the other ports after their first. W includes
p's frame in progress at t0, and is at most x + r. The second bound is the
cap of S + 1 frames on every other port, which the first one does not
apply (DR-30). The term 7 x / 12.8 - x + W is at most 100.8 cycles over
every x. When p's own frame opens the busy period it was committed at least
67.2 cycles before p's first waiting frame and chosen within 14 cycles of
its commit, so x is then at least 63.2. p commits from at most 14 cycles
before t0, and the MAC sees the fetch that follows the (S + 1)th take at
most 10 cycles after it, so at an SFD at most
floor((u + 24) / 67.2) + 1 - S - 2 committed frames are unfetched, S of them
taken and two in the queue. The script ``tests/unit/rx/slot_bound.py``
evaluates both bounds for every S, and gives the following figures.

====  ===============  ==========  ===============  ==========
S     u, first bound   Unfetched   u, both bounds   Unfetched
====  ===============  ==========  ===============  ==========
0     2,215.3          32          1,031.0          14
1     2,233.1          31          1,939.0          27
2     2,251.0          30          2,251.0          30
3     2,268.8          30          2,268.8          30
4     2,286.6          29          2,286.6          29
====  ===============  ==========  ===============  ==========

Without the cap the bound is 32 unfetched frames at S = 0, above the limit.
With it the bound is 30, at S = 2 and 3, where the cap no longer binds. That
is one frame below the limit, so no frame is refused at line rate, and with
the frame being received 31 of the 32 slots are in use. Fewer taken frames
leave the other ports too few turns to fill the interval, and more taken
frames are fetched. A table of 16 slots would not be enough, because the
burst pattern below leaves 27 frames of one port unfetched, against a limit
of 15.

The bound is reached only in part by real traffic. Each port's frames must
be ready at its own turn, so after the first round the other ports can only
send frames that shrink from round to round. The script also searches such
patterns, in which p's 2,048-byte frame opens the busy period, every other
port commits its first frame at the same time and each later one just in
time for its turn. The worst of them leaves 28 frames unfetched, at S = 3
with first frames of 2,024 bytes. The burst test of section 10 drives a
pattern of this kind and reaches 27 unfetched frames at an SFD.

6 Timestamps
~~~~~~~~~~~~

ing_stamp is a cycle_count value that names a core cycle at a fixed mean
offset after the pins. The pin instant is the RXC rising edge at the pins
that samples the low nibble of the first byte after the SFD, called t0
below. The path from t0 to the stamp has the following steps.

================================================  ============  =====================
Step                                              Clock         Time after t0
================================================  ============  =====================
IDDRX1F presents the SFD byte                     rx_clk        0 ns
SFD byte in the capture register                  rx_clk        8 ns
SFD found, toggle flop changes                    rx_clk        16 ns
First synchronizer flop samples (edge c1)         core_clk      16 to 26 ns
Second flop, pulse decoded (sfd_core)             core_clk      c1 + 10 ns
Pulse registered, stamp written                   core_clk      c1 + 20 ns
================================================  ============  =====================

Each port holds its own registered copy of cycle_count, so the stamp written
in the cycle of the registered pulse is the count of the cycle that starts at
c1 + 10 ns. The time from t0 to the start of the stamped cycle is therefore
greater than 26 ns and at most 36 ns, uniformly spread over one core cycle.
The mean is 31 ns, so ATW_RX_STAMP_NS is 31 and a stamp is within 5 ns of it.
The error of this offset against the pin time is derived with the TX side in
the Budgets chapter, section 10.

Each port keeps its stamps in its own table of 32 slots (distributed RAM).
The frame index counts committed frames of the port and travels with the SFD
event and in the header. A rolled-back frame does not advance it, so the next
frame takes the same slot and overwrites the stale stamp. Because the index
is held from the SFD until the frame commits, at least 60 rx cycles later,
the core samples it directly when the SFD event arrives. The stamp is written
in the cycle of the registered SFD pulse, at least 40 core cycles before the
frame's header can be fetched, and is copied into the queue entry by the
fetch.

A slot is in use from the SFD of its frame until its header is fetched. The
MAC refuses a frame when 31 committed frames of the port are not yet
fetched, so at most 31 committed frames and the one being received hold
slots, all 32. The header RAM holds at most 31 entries in use. Section 5.1
shows that the limit is not reached at line rate. The crossing counts stay 7
bits wide, although 6 would hold every count that can be outstanding.

The frame index and the SFD toggle are cleared by por_core only. Neither a
port hold nor a core reset changes them, so a reset never creates a phantom
SFD event (DR-03). Every MAC event drives its toggle at the edge of the state
change it reports, and the header RAM is written at the commit edge, so an
RXC that stops after an edge leaves no event or entry to follow when it
returns.

7 Clock Loss and Resets
~~~~~~~~~~~~~~~~~~~~~~~

RXC divided by four is synchronized into core_clk. The monitor declares the
clock lost when this signal has not changed for 64 core cycles, which is
between 64 and 68 core cycles after the last RXC edge, and clears the loss at
the first change. It declares the clock present after 1,024 core cycles in
which no two changes were more than 8 cycles apart. rx_clk_present shows the
state and is read directly as STATUS bit 8 + p. It is low after por_core and
after a loss.

When RXC returns, rx_clk_present rises more than 10,260 ns and at most
10,280 ns after its first rising edge: up to 18 ns until the divided clock
changes at the first synchronizer flop, 20 ns through the synchronizer and
the monitor, and 1,024 cycles of qualification. The same delay applies after
por_core, counted from the first RXC edge after its release.

A port is held while its PORT_ENABLE bit is clear, while its clock is lost,
and during por_core. The hold ends at the first change of the returning
clock, so the MAC runs again about 50 ns after RXC returns. Until
rx_clk_present is high the MAC refuses every frame at its SFD and counts it
in RX_OVERFLOW, or in the counter of an earlier row of section 3.

The hold is formed in core_clk and clears the MAC synchronously, so it never
changes at an arbitrary phase of a running RXC. The registers that a hold
keeps (the transfer count, its Gray copy and slots, the entry count, the
committed pointer and count, the frame index, the event toggles and the
header RAM) take their enables from the MAC and therefore change only with
it. The signals of the hold are listed below.

=============  ========  ==============================================================
Signal         Clock     Function
=============  ========  ==============================================================
disabled       core_clk  The PORT_ENABLE bit is clear
hold           core_clk  disabled two cycles later, or the clock is lost
loss_gate      core_clk  The clock is lost, registered in the same cycle as hold
rx_hold        rx_clk    hold through two flops (atw_sync_bits)
rx_off         rx_clk    disabled through two flops, clears the held-start check
rx_rst         rx_clk    rx_hold or loss_gate. The MAC is cleared at every edge that
                         sees it
=============  ========  ==============================================================

When PORT_ENABLE is cleared in traffic, the MAC runs on until rx_hold
reaches it, two or three RXC edges after hold rises, and is cleared at that
edge. A commit, transfer or event due at that edge still takes place, and the
frame in progress is dropped.

When RXC stops, the MAC keeps the state of its last edge, and hold rises with
the loss. At the first edges after RXC returns, rx_hold still shows the level
from before the stop. loss_gate reaches the MAC without a synchronizer. It
clears the MAC at those edges and blocks its commit, its word transfers and
every event, so the state in which RXC stopped changes no register that the
hold keeps. full_word and the packing register may still load at those
edges, which disturbs no write, because core_clk has taken every transfer
while RXC was stopped.

loss_gate rises only after 64 core cycles without a change of the divided
clock, when no RXC edge is running, or with por_core. por_core clears the
counts, pointers, frame index and toggles that the hold keeps at the same
time, through rx_keep and rx_flush, and no header entry is read before a
commit writes it again. loss_gate falls in the same core cycle as hold, and
the MAC then sees rx_hold high for at least one more edge. Its routed delay
to the MAC must stay below the rx_clk period (section 8). A simulation check
in each port reports a change of loss_gate between two RXC edges less than
100 ns apart while rx_hold and rx_keep are low. An RXC that returns within a
few nanoseconds of the loss being declared could meet the rise of loss_gate,
as a glitching clock could.

Because hold follows disabled by two core cycles in both directions, rx_off
reaches the held-start check at least one RXC edge before the MAC stops, and
releases it at least one edge before the MAC runs again.

A frame whose SFD arrives while the port is still held, in about the first
50 ns, is not received either. A held-start check in rx_clk, outside the
hold, follows the line from an idle cycle through the preamble and counts
such an SFD in RX_OVERFLOW. It counts at the SFD, whatever the later bytes,
because the held MAC checks none of them. The MAC needs its preamble flag
from the edge before the SFD, so the check counts an SFD at every edge at
which loss_gate is high or the MAC was cleared at the edge before, and every
SFD is counted by exactly one of the two. The check is cleared while
PORT_ENABLE is clear (rx_off), so a disabled port counts no frame. The same
applies in the hold that follows por_core. A held start drives the overflow
toggle, at least a frame away from any frame end of the port. Two held
starts fewer than four rx cycles apart, which only a line fault can produce,
may be counted once. The resets have the effects below.

=================  ==============================================================
Reset              Effect
=================  ==============================================================
Port hold          The frame in progress is rolled back and counted as
                   ev_rx_truncated. Committed frames stay in the FIFO and are
                   still forwarded. The frame index and the event toggles are
                   kept. Other ports are not affected. Frames that start while
                   the port is held are not received. They are counted as
                   ev_rx_overflow after a clock return and not counted while
                   PORT_ENABLE is clear
rst_core           Both sides of every FIFO are cleared by the same
                   asynchronous assertion, so no pointer is seen to jump.
                   Committed frames whose end has not reached the ingress
                   bus are discarded and counted in ING_RESET (section
                   7.1). A frame in progress is counted as ev_rx_truncated,
                   and a frame whose SFD arrives before both sides have left
                   reset is counted as ev_rx_overflow. The bus is idle while
                   rst_core is high. Events are still delivered
por_core           As rst_core, and in addition every port is held, the
                   frame indexes, toggles and stamps are cleared, and the
                   clocks must be seen again before the ports start
=================  ==============================================================

Each port makes its rx_clk resets in its own synchronizers, atw_reset_sync
for por_core and rst_core and atw_sync_bits for the hold and PORT_ENABLE, so
no rx_clk reset net leaves the port. rx_rst reaches the set-reset input of
115 flops of the port, all in synchronous mode (LSR_OVER_CE).

The write side accepts a frame only after its own reset synchronizer and two
further flops have seen rst_core low, which is after the read side has left
reset. A cut frame is detected in core_clk for a port hold: the port marks a
frame open at its SFD event and closed at its end event, and eight cycles
after the hold starts an open frame is counted as truncated. The last event
of the MAC before a hold comes from the edge at which rx_hold first reaches
it, at most 32 ns after hold rises, and is seen in core_clk at most 70 ns
after hold rises, before the check.

7.1 Frames Discarded by a Core Reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A committed frame whose end has not been sampled on the ingress bus when
rst_core rises is lost with the FIFO. Each port counts such frames in a
7-bit register (held) that only por_core clears. held steps up on the
port's good event in core_clk and down when the end of one of its frames is
sampled on the ingress bus. The down step comes from a copy of the port's
share of the bus eop register, with the same reset, so it matches the
shared buffer's own count of bus ends (Shared Buffer chapter, section 9).
The copy is cleared by rst_core at any phase of core_clk, so held takes it
through two flops and takes none from the cycle in which the port's copy of
core_stopping rises, two cycles after the edge at which the reset starts.
A frame whose end is in the bus register when the reset rises is counted
here, and a frame whose end was sampled at the edge before is counted by
the buffer. held is at most 35, for 31 unfetched frames, two in
the header queue, one being read and one in the bus register.

The count follows the good event rather than the Gray count. The good event
is what RX_FRAMES counts, and its toggle and synchronizer are cleared by
por_core only, so it survives the reset that it is counted for. Two kinds
of frame are therefore included that the core never sees as committed: a
frame committed within the last two or three core cycles before the reset,
whose count is still in the synchronizer, and a frame committed in the two
rx cycles in which write_ok is still high after rst_core has cleared the
committed count. The write side commits nothing once write_ok is low, at
most three rx cycles after rst_core rises, and its last good event reaches
core_clk within about six core cycles of the reset, which lasts 64. A
simulation check in every port reports a good event more than 16 cycles
into a reset, which would be missed by the count taken at its end.

At the edge that releases rst_core, when the port's copy of core_stopping
has fallen, each port copies held into its result register and restarts
held from that cycle's good event. atw_rx_path
adds the eight results through three register stages and reports the sum on
ev_rx_reset and ev_rx_reset_count three cycles later. The register file
adds this report to the buffer's ev_ing_reset report in one register and
counts both in ING_RESET. The two reports of one reset are three cycles
apart, and the sum keeps the count correct if they ever meet. Every new path
starts and ends at a register, and the widest adder is the 12-bit sum in the
register file.

The frames are counted in ING_RESET rather than in a counter of their own.
ING_RESET already counts the frames that a core reset loses between the
ingress bus and the class queues, and a frame discarded in an RX FIFO is the
same loss one stage earlier, caused by a reset that the host itself
requested. With both in one counter, every committed frame of one copy is
either delivered or counted once in ING_RESET, ING_NOCELL, ING_NOTREADY,
CONG_DROP0 to CONG_DROP3, QUEUE_FLUSHED, TX_LOST or TX_CUT. A counter per port would add eight counters to the statistics
sweep and lengthen it, and every counter access, from 189 to 197 cycles.

8 Clock Crossings
~~~~~~~~~~~~~~~~~

Each port makes the crossings below. The bound is the largest routed delay
allowed from the source register to the first synchronizer flop, or from
loss_gate to the MAC, the rx_clk period. nextpnr does not apply it and it
has not been checked on a routed design of the full device.

============================  ==========  ==========  ===============================  =======================================
Signal                        From        To          Structure                        What bounds it
============================  ==========  ==========  ===============================  =======================================
RX_CTL, RXD[3:0]              PHY         rx_clk      DELAYG and IDDRX1F               I/O budget, section 9
Transfer count, 2 bit         rx_clk      core_clk    Gray count, two flops            One step per transfer, at least 2 rx
                                                                                       cycles apart (section 4.1)
Release pointer, 10 bit       core_clk    rx_clk      Gray pointer, two flops          One step per cycle at most
Frames fetched, 7 bit         core_clk    rx_clk      Gray count, two flops            One step per fetch
Transfer slot, 11 bit         rx_clk      core_clk    Held, read two flops after the   Rewritten at least 16 rx cycles later
                                                      count                            (section 4.1)
Write words, 128 bit          rx_clk      core_clk    Held, written into the EBR two   Reloaded at least 14 rx cycles later
                                                      flops after the count            (section 4.1)
SFD event                     rx_clk      core_clk    Toggle (atw_sync_pulse)          SFDs at least 13 rx cycles apart
Frame index, 5 bit            rx_clk      core_clk    Sampled with the SFD event       Stable for 60 rx cycles after the SFD
Header fields, 17 bit         rx_clk      core_clk    Distributed RAM, written at      Read at least three core cycles after
                                                      the commit edge                  the count that covers it is seen
Frame end events, 7 toggles   rx_clk      core_clk    Toggle (atw_sync_pulse)          Frame ends at least 13 rx cycles apart
Good event into the reset     rx_clk      core_clk    The good event toggle, cleared   No commit later than three rx cycles
count (section 7.1)                                   by por_core only                 into a core reset of 64 core cycles
RXC divided by 4              rx_clk      core_clk    Two flops                        Presence only
Clock present                 core_clk    rx_clk      Two flops (atw_sync_bits)        Level, admission only
Port hold                     core_clk    rx_clk      Two flops (atw_sync_bits)        Level, clears the MAC synchronously
PORT_ENABLE clear (rx_off)    core_clk    rx_clk      Two flops (atw_sync_bits)        Level, ahead of the port hold by two
                                                                                       core cycles
Clock loss (loss_gate)        core_clk    rx_clk      Register, no synchronizer        Changes only with RXC stopped or
                                                                                       rx_hold high (section 7)
por_core, rst_core            core_clk    rx_clk      atw_reset_sync                   Asynchronous assertion
rst_core to the MAC           core_clk    rx_clk      Reset synchronizer, two flops    Level
============================  ==========  ==========  ===============================  =======================================

9 I/O Timing Budget
~~~~~~~~~~~~~~~~~~~

The PHY's internal RX delay places RXC near the middle of each data bit at
the pins. Inside the device RXC passes its pad buffer, the PCLKT input and
the primary clock network to the IDDRX1F cells, while each data input passes
its own pad buffer and a DELAYG in USER_DEFINED mode. Both pad buffers are
LVCMOS25 inputs, so the DELAYG must match only the clock tree. The capture
window at the IDDRX1F is then the window at the pins, less the error of the
match.

The budget uses the figures below. Device figures come from the Trellis
timing database (speed grade 8), the others are assumed, and the release
check reads DEL_VALUE and the clock route of every input from the routed
design (Budgets chapter, section 12).

====  ===================================================  ============  =====================
Ref   Figure                                               Value         Source
====  ===================================================  ============  =====================
A1    PHY internal RX clock delay                          2.0 ns        assumed
A2    PHY skew between RXC and data, without delay         +-0.5 ns      assumed
A3    Board mismatch between RXC and data traces           +-0.1 ns      assumed
A4    RXC tree, PCLKT input to IOLOGIC clock               1.6 ns        assumed
A5    LVCMOS25 pad to PADDI, RXC and data alike            0.826 to      Trellis database
                                                           0.876 ns
A6    DELAYG step                                          25 ps         assumed
A7    IDDRX1F setup and hold                               0.305 /       Trellis database
                                                           0.197 ns
A8    Tracking error of DELAYG against the clock tree      +-0.3 ns      assumed
A9    RXC jitter at the IOLOGIC                            0.1 ns        assumed
====  ===================================================  ============  =====================

The delay setting is A4 / A6 = 1.6 ns / 25 ps = 64 steps (DELAY_TAPS). The
two pad buffers differ by at most the 0.05 ns spread of A5. The window at
the pins, for either edge with a 4.0 ns bit time, is A1 - A2 - A3 = 1.4 ns
of setup and (4.0 - A1) - A2 - A3 = 1.4 ns of hold. The margins at the
IDDRX1F follow.

=======  ==============  =========  ====  ====  ====  ========
Check    Window at pins  Cell (A7)  A5    A8    A9    Margin
=======  ==============  =========  ====  ====  ====  ========
Setup    1.4 ns          0.305      0.05  0.3   0.1   0.645 ns
Hold     1.4 ns          0.197      0.05  0.3   0.1   0.753 ns
=======  ==============  =========  ====  ====  ====  ========

nextpnr does not time the DDR input path, and it has no delay for the clock
tree (A4) or the DELAYG (A6), so these margins rest on the assumed figures.
The routed design confirms only that every input is an IDDRX1F in its pin's
IOLOGIC with DEL_VALUE 64 on a routed RXC.

10 Verification
~~~~~~~~~~~~~~~

The unit testbench (``tests/unit/rx``) drives all eight ports from RGMII PHY
models whose clocks run at -100 to +100 ppm, with data changing 2 ns after
each RXC edge. Behavioural IDDRX1F and DELAYG models stand in for the device
cells, and the DELAYG model has no delay. The checker compares every frame on
the ingress bus byte by byte with the frame sent, checks its length, port,
order and stamp offset (26 to 36 ns, section 6), counts every event, and
fails when two frames are more than one idle cycle apart while a frame was
waiting (section 5), when a port is taken with an empty header queue, or when
rx_clk_present rises outside 10,260 to 10,280 ns after RXC returns. Every
Gray crossing (transfer count, frames taken, release pointer) has a checker
that fails when an update outside reset changes more than one bit, and the
port's own checks stop the run when a transfer slot or word is reloaded
before core_clk has used it (section 4.1). At the
end of every test the good events must equal the frames on the bus plus the
frames reported on ev_rx_reset_count, and corereset and corecommit must
report at least one. Each count and pointer of the write side must then
also equal its copy on the read side (commit count and committed count,
transfer count and transfers taken, committed pointer and release pointer),
the entry count must equal the low bits of the commit count, and the frame
index must equal the good events modulo 32. A second testbench checks the
PPS load of the time unit (Budgets chapter, section 11).
``make`` in that folder runs lint, every test below and the checkers'
own failure cases. The results below are from that run.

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
clockreturn    As clockstop, but frames follow as soon as RXC returns. The     pass
               15 frames of the qualification window must count as
               RX_OVERFLOW
commitstop     RXC of port 4 stops for 3 us right after the commit edge of a   pass
               frame, which must count once, as good
portdisable    PORT_ENABLE of port 6 cleared for 2 us during a frame           pass
corereset      rst_core for 64 cycles with all ports at line rate              pass
corereset1518  rst_core for 64 cycles during 1,518-byte frames, so every       pass
               port has a frame cut
corecommit     rst_core for 64 cycles from the first core edge after a         pass
               commit of port 0, which the core has not yet seen
backlog64      Arbiter blocked for 50 us with 64-byte frames at line rate, so  pass
               the 31-frame limit refuses frames, then drained. Every port
               must reach exactly 31 unfetched frames at an SFD
backlog1518    Arbiter blocked for 80 us with 1,518-byte frames, so frames     pass
               run out of FIFO room, then drained
backlogone     Port 0 alone, arbiter blocked for 30 us, then drained back to   pass
               back with one idle cycle between frames
burst          Port 0 is served first with a 2,040-byte frame and then sends   pass
               64-byte frames. Ports 1 to 7 commit 2,048-byte frames with it
               and then frames sized to be ready at each turn (section 5.1).
               No frame may be refused
heldstart      RXC of port 5 stops in the gap after a frame, and the next      pass
               frame starts with a two-byte preamble as RXC returns, so its
               SFD reaches the MAC 40 ns later with the port held. It must
               count once as RX_OVERFLOW
heldoff        As heldstart, with PORT_ENABLE of port 5 clear from the stop    pass
               until rx_clk_present rises. Nothing may be counted
disablesweep   PORT_ENABLE of every port cleared for 40 core cycles every      pass
               163 cycles, 64 times, in 64-byte traffic at line rate. A frame
               that the MAC has open at the first edge of the hold, or whose
               SFD it takes there, must count as truncated, the SFD events
               must equal the good and truncated events, and every hold
               phase against RXC must occur in 0.5 ns steps
disablebad     As disablesweep, with the entry and commit counts of port 0     fails as
               one step ahead after its tenth hold, which the end check must   required
               report
graybad        A transfer count is forced two bits away, which the checker     fails as
               must report                                                     required
xferbad        core_clk stops taking port 0's transfers for 400 ns, which the  fails as
               port's transfer checks must report                              required
time           PPS pin swept over the core cycle, load time and value, then     pass
               rst_core released with the pin high, an edge inside a core
               reset and por_core released with the pin high, cycle_count
               running through the core reset
timebad        Time of day loaded with a 30 ns advance                         fails as
                                                                               required
releasebad     The time unit that takes a held pin level as an edge at a       fails as
               reset release (tests/cases/rx/atw_time_release_edge.v)          required
=============  ==============================================================  ==========

Over the 64-byte test the stamp offset ran from 26.00 ns to 36.00 ns with a
mean of 31.68 ns, and over the 65-byte test from 26.01 ns to 35.98 ns with a
mean of 31.11 ns. Every PHY clock but that of port 4 drifts against core_clk
at its offset, so the spread is swept over the core cycle.

In disablesweep the 512 holds fell 0.03 ns to 8.0 ns after an RXC edge, and
port 4, at 0 ppm, kept four phases. At the first edge that saw the hold the
MAC was committing a frame in 7 of them, making a word transfer in 18,
taking an SFD in 5 and holding an open frame in 411. Each port received 110
or 111 frames and counted 51 to 53 as truncated. In disablebad the end check
reports a commit count of 50 for port 0 against 49 on the read side, and the
headers fetched after the planted step stall the ingress bus.

In the backlog tests every committed frame must reach the bus with its own
stamp, and every frame that does not must be counted as ev_rx_overflow. The
testbench also records, for every port, the most committed frames not yet
fetched that the MAC saw at an SFD. The figures of port 0 are below, and the
other ports of backlog64 and backlog1518 differ by at most one frame.

===========  ===========  ========  ============  =========================
Test         Frames sent  Received  RX_OVERFLOW   Most unfetched at an SFD
===========  ===========  ========  ============  =========================
backlog64    100          58        42            31
backlog1518  20           18        2             3
backlogone   100          88        12            31
burst        100          100       0             27
===========  ===========  ========  ============  =========================

With the earlier tables of 64 entries and the limit of 62, backlog64
received 89 frames a port and backlogone all 100. The expectations of both
tests are written in terms of the events seen, so only the check that
backlog64 reaches the limit names the number 31. The
waiting check was seen to fail (five idle cycles) on a copy of the port whose
queue held one entry and fetched only outside a stream. clockreturn failed
on the path before the clock window was counted (no overflow event, 15
wanted), and commitstop failed on the path before events drove their toggles
directly (one truncated event besides the good one). heldstart failed on the
path before the held-start check (no overflow event, one wanted), and
heldoff passed there. Both fail unless the SFD reaches the MAC with the port
held.

In corereset and corecommit every port lost one committed frame (8 reported
in one report), and in corereset1518 three frames were lost. In corecommit the
reset rose with one commit of port 0 not yet seen by the core, and the
latest good event arrived three core cycles into the reset. With the port's
result register held at zero, corereset fails (8 good events without a frame
on the bus, 0 reported).

The following are not covered by these tests: a commit in the rx cycles
after rst_core rises while write_ok is still high, glitches on a stopping
RXC, an RXC that returns at the instant its loss is declared, an SFD at the
edge where the hold ends or at the edge after it (the held cases place it
one edge inside the hold), PORT_ENABLE set while RXC is stopped, a held
start whose frame is cut by a second clock loss, the IDDRX1F and DELAYG
timing in silicon, and the routed delays of the crossings in the full
design. Simulation never makes a synchronizer flop metastable, so it shows
the hold's crossings only at the edges that the clocks happen to give.

11 Implementation Results
~~~~~~~~~~~~~~~~~~~~~~~~~

The path is timed out of context with ``make timing`` in ``tests/unit/rx``,
which runs yosys synth_ecp5 and then nextpnr-ecp5 for the LFE5U-85F, speed
grade 8, CABGA381, with router2, on seeds 1 to 4 side by side. A pre-pack
script sets 133 MHz on core_clk and 167 MHz on every RXC. Because nextpnr
places IDDRX1F and DELAYG only at a top-level pin, the timing copy of
atw_rx_rgmii uses the behavioural models of the testbench, so the capture
flops are in the fabric and the input path is left to section 9. Out of
context nextpnr placed no DCCA, so the primary clock delays of the full
design are not represented.

Two layouts are run. In the compact layout the static placer places the
path freely. In the edge layout the heap placer (density 0.7, as in the full
device) holds the FIFO RAMs and capture flops of ports 0 to 3 in the left
columns and of ports 4 to 7 in the right columns, where their pins put them.
The edge layout reproduces the whole-device failure of the sixth
place-and-route record, 83 to 102 MHz on core_clk before the change. The
results of the path before the header fetch and of the path now are below
(Fmax in MHz, the worst RXC of the eight).

=========  ======  =============  ============  =============  ============
Layout     Seed    core_clk       core_clk      Worst RXC      Worst RXC
                   before         now           before         now
=========  ======  =============  ============  =============  ============
Compact    1       124.3          127.4         173.7          192.8
Compact    2       119.5          117.6         169.9          181.6
Compact    3       106.1          143.1         175.5          174.6
Compact    4       105.9          117.7         158.0          192.1
Edges      1       83.2           84.6          104.3          96.7
Edges      2       101.8          80.8          132.9          96.8
Edges      3       86.3           79.9          138.9          93.4
Edges      4       93.6           95.1          125.6          111.5
=========  ======  =============  ============  =============  ============

Every RXC now meets 167 MHz on all four compact seeds, but core_clk meets
133 MHz only on seed 3, so the target of seed 1 and one other seed is not
met. The arbiter's eight-way selection has gone from every critical path.
The worst compact paths now run from the address register of a distributed
RAM (the stamp table or the header RAM) across 4 to 6 ns of routing to its
cells, and in one seed through the round-robin choice. The worst edge paths
start at a FIFO EBR, whose data leave without a register (4.26 ns clock to
output) because the second read register of atw_ram_sdp maps to a fabric
flip-flop, and cross up to 7.6 ns to where the placer put that flip-flop.

Both tables were then cut to 32 entries and given their own address
registers, and the FIFO read data now leave the EBR through its output
register (sections 4 and 6). The path was run before and after this change
with ``flow/ooc.py --units atw_rx_path --seeds 1 2``, which uses the static
placer and the default router with the same clock targets. The figures are
below (Fmax in MHz, the worst RXC of the eight).

======  ===========  ===========  ===========  ===========
Seed    core_clk,    core_clk,    Worst RXC,   Worst RXC,
        64 entries   32 entries   64 entries   32 entries
======  ===========  ===========  ===========  ===========
1       157.9        149.2        212.4        209.6
2       152.9        153.3        203.7        191.4
======  ===========  ===========  ===========  ===========

Every clock meets its target on both seeds in both runs. After the change
the worst core_clk path of both seeds runs from a port's ready flag through
the round-robin choice (6.70 ns and 6.52 ns), and no path from a table
address or a FIFO EBR is the worst. Before it, the worst path of seed 2 ran
from a FIFO EBR (4.10 ns clock to output) over 2.44 ns of routing to the
fabric copy of the second read register. The fall of seed 1 on core_clk is
on the arbiter path, which the change leaves as it was.

The two layouts of ``make timing`` were then run on seeds 1 and 2 only, with
``ooc_timing.sh`` now reading the RTL with SYNTHESIS defined, so that the
FIFO takes its DP16KD tiles as in the device flow. Seeds 3 and 4 were not
run. The figures are below next to the column "now" of the table above,
which was not run again (Fmax in MHz).

=========  ======  ===========  ===========  ===========  ===========
Layout     Seed    core_clk,    core_clk,    Worst RXC,   Worst RXC,
                   64 entries   32 entries   64 entries   32 entries
=========  ======  ===========  ===========  ===========  ===========
Compact    1       127.4        138.2        192.8        188.4
Compact    2       117.6        135.2        181.6        180.3
Edges      1       84.6         113.3        96.7         87.0
Edges      2       80.8         129.6        96.8         92.1
=========  ======  ===========  ===========  ===========  ===========

core_clk now meets 133 MHz on both compact seeds, and every RXC meets 167
MHz there. The edge layout still misses on both clocks. Its worst core_clk
paths run from the queue count of a port to the stamp field of its queue
entry (7.9 ns of routing), because the stamp now goes from the table into
the entry and the entry follows the table, and from the FIFO read address to
an EBR held at the edge (7.2 ns of routing). Its RXC paths stay inside the
MAC, with up to 10.6 ns of routing, and the change does not touch them.
``make enables`` on the compact netlist gives the same figures as in the
table below.

``make enables`` in the same folder reads the compact netlist and fails when
a clock enable of eight or more rx_clk flops has more than one LUT level
ahead of it, or when a port's rx_clk reset reaches a flop of another port. A
carry chain counts as one level. Its figures are below.

==========================================================  ===============
rx_clk figure                                               Value
==========================================================  ===============
Widest enable (crc, byte_count, fill)                       48 flops,
                                                            1 level
Most levels ahead of an enable of 8 or more flops           1
Most levels ahead of any enable                             3
Most levels ahead of a data input (Gray decode)             6
Port hold reset                                             119 flops, in
                                                            its own port
==========================================================  ===============

The resources used are listed below. The flip-flop count includes 160 capture
flops that are in the IOLOGIC in the full design.

====================  ============  ============  ============
Resource              Before the    64 entries    32 entries
                      header fetch
====================  ============  ============  ============
TRELLIS_COMB          6,307         11,451        9,437
TRELLIS_FF            6,861         10,659        9,411
TRELLIS_RAMW          0             416           208
DP16KD (EBR)          33            32            32
====================  ============  ============  ============

Each port uses four EBR for its FIFO. The stamp and header tables are in
distributed RAM, so the path uses one EBR fewer than before the header fetch
and the plan's count of four a port holds. The logic grew by 5,144 cells
with the header fetch, mostly the registered port outputs, the header queues
and the distributed RAM. The 32-entry tables take 26 DPR16X4 a port (16 for
the stamps, 10 for the headers) instead of 52. With the second FIFO read
register inside the EBR, 1,024 fabric flip-flops are gone. The last column
is from the flow/ooc.py run above, whose synthesis gives the same counts as
``make timing`` for the 64-entry path.

The held-start check of section 7 was timed with ``flow/ooc.py --units
atw_rx_path --seeds 1 2`` before and after it was added. The figures are
below (Fmax in MHz, the slowest RXC of the eight).

======================  ==============  ==============
Figure                  Before          After
======================  ==============  ==============
TRELLIS_COMB            9,432           9,461
TRELLIS_FF              9,411           9,467
core_clk, seeds 1, 2    157.2, 162.6    164.2, 162.1
Worst RXC, seeds 1, 2   194.9, 198.1    205.3, 208.4
======================  ==============  ==============

Every clock meets its target on both seeds. The worst core_clk path is the
arbiter's round-robin choice in both runs, which the check does not touch.
On these netlists the port hold reset drives 120 flops (119 before), and the
deepest rx_clk enable, that of the overflow toggle alone, has 4 LUT levels
(3 before). The two layouts of ``make timing`` were not run again.

The reset count of section 7.1 was synthesized with ``make synth`` before
and after it was added (1bf812d and c456c7e). The figures are below, from
the hierarchical run for the units and from the flattened netlist for the
whole design.

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
atw_rx_path LUT4                       5,752           5,890
atw_rx_path CCU2C                      852             915
atw_rx_path flip-flops                 9,531           9,724
atw_regs LUT4 equivalents              2,937           2,983
atw_regs flip-flops                    3,758           3,770
Whole design, LUT4 equivalents         58,209          58,446
Whole design, flip-flops               54,881          55,078
=====================================  ==============  ==============

The 193 new flip-flops of the path are 16 in each port and 65 in the sum.
The path and the register file were then timed with ``flow/ooc.py --units
atw_rx_path atw_regs --seeds 1 2`` on c456c7e. The figures before are those
of the out-of-context record on e090a4e, whose receive path and register
file are those of 1bf812d (Fmax in MHz, the slowest RXC of the eight).

=======================  ==============  ==============
Figure                   Before          After
=======================  ==============  ==============
atw_rx_path core_clk     164.2, 162.1    162.7, 161.3
atw_rx_path worst RXC    205.3, 208.4    205.9, 209.8
atw_regs core_clk        148.2, 143.7    152.7, 148.6
=======================  ==============  ==============

Every clock meets its target on both seeds. The worst core_clk paths are
still the arbiter's round-robin choice in the path and the address decode in
the register file, and no register of the count appears in the critical path
reports. The two layouts of ``make timing`` were not run, and the whole
device was not placed and routed with the change.
