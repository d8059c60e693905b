Egress Path
-----------

1 Design
~~~~~~~~

Each of the eight egress ports has a rewrite unit in core_clk, a TX FIFO of
one EBR (``atw_async_fifo`` with a room flag) that crosses from core_clk to tx_clk, a TX MAC in
tx_clk that sends
one byte per cycle, and six ODDRX1F cells that drive the RGMII pins. The
top module is ``atw_egress_path`` and one port is ``atw_egress_port``
(rewrite, FIFO and MAC), which is the unit timed out of context.

The TX MAC decides when the next frame starts. It announces the start with a
grant, a fixed lead of LEAD = 70 tx_clk cycles (560 ns) before the first
preamble byte. The rewrite unit takes the egress stamp in the core cycle in
which the grant arrives, asks the buffer unit for a frame with eg_req and
answers the grant through the TX FIFO, either with a frame or with a marker
that no frame is queued. Every grant gets exactly one answer. The egress
stamp is therefore a fixed offset from the TX pins, and when a frame is on
the wire the next grant is timed from its length, so that back-to-back
frames keep the minimum gap of 12 byte times.

2 Ports
~~~~~~~

The ports of ``atw_egress_path`` are listed below. Port p of every
flattened bus uses the slice of index p, port 0 lowest, and
rgmii_txd[4p+3:4p] belongs to port p. The egress interface follows the
Internal Interfaces section.

=================  =====  ========  ===========================================
Signal             Width  Clock     Use
=================  =====  ========  ===========================================
core_clk           1      .         Core clock, 100 MHz
por_core           1      core_clk  Power-up reset of the core domain
rst_core           1      core_clk  Reset of the core domain
core_stopping      1      core_clk  Core reset notice, one cycle after the
                                    CONTROL hold rises
tx_clk             1      .         Transmit clock, 125 MHz
por_tx_request     1      core_clk  Power-up reset request of the tx domain,
                                    released by each port's own synchronizer
rst_tx_request     1      core_clk  Reset request of the tx domain, released
                                    by each port's own synchronizer
eg_req             8      core_clk  Egress interface
eg_desc_valid      8      core_clk  Egress interface
eg_none            8      core_clk  Egress interface
eg_len             96     core_clk  Egress interface, 12 bits per port
eg_class           16     core_clk  Egress interface, 2 bits per port
eg_in_port         24     core_clk  Egress interface, 3 bits per port
eg_stamp           256    core_clk  Egress interface, 32 bits per port
eg_qdepth          128    core_clk  Egress interface, 16 bits per port
eg_valid           8      core_clk  Egress interface
eg_ready           8      core_clk  Egress interface
eg_sop             8      core_clk  Egress interface, not used
eg_eop             8      core_clk  Egress interface
eg_mod             32     core_clk  Egress interface, not used
eg_data            1024   core_clk  Egress interface, 128 bits per port
eg_perr            8      core_clk  Egress interface
cfg_switch_id      16     core_clk  SWITCH_ID
cfg_hop_limit      4      core_clk  HOP_LIMIT
cfg_sink_mask      8      core_clk  SINK_MASK
cfg_max_frame      12     core_clk  MAX_FRAME
cycle_count        32     core_clk  Time input
tod_ns             64     core_clk  Time input, bits 31:0 used
tod_aligned        1      core_clk  Time input
rgmii_txc          8      tx_clk    Forwarded transmit clock
rgmii_tx_ctl       8      tx_clk    TX_EN on the rising edge, TX_EN xor TX_ER
                                    on the falling edge
rgmii_txd          32     tx_clk    Low nibble on the rising edge
ev_tx_frame        8      core_clk  Statistics event
ev_tx_len          96     core_clk  Bytes of the frame, valid with ev_tx_frame
ev_tx_cut          8      core_clk  Statistics event, a frame cut at the pins
ev_tx_lost         8      core_clk  Statistics event, a frame taken from the
                                    buffer and lost to a reset before its
                                    first byte reached the pins
ev_rec_pushed      8      core_clk  Statistics event
ev_stack_stripped  8      core_clk  Statistics event
ev_skip_limit      8      core_clk  Statistics event
ev_skip_size       8      core_clk  Statistics event
ev_parity_err      8      core_clk  Statistics event
=================  =====  ========  ===========================================

The frame length is taken from eg_len, so eg_sop and eg_mod are not used. A
frame is read up to the word marked eg_eop, and eg_len must agree with it.

3 Start Handshake
~~~~~~~~~~~~~~~~~

3.1 Grant and answer
^^^^^^^^^^^^^^^^^^^^

The MAC issues a grant when it has no grant outstanding and either it is
idle or its schedule for the frame on the wire has run out. The grant is a
toggle that crosses to core_clk through ``atw_sync_pulse``. The rewrite unit
records cycle_count, tod_ns[31:0], tod_aligned and the grant delay of
section 3.4 in the cycle of the grant pulse, pulses eg_req in the next cycle but one and writes its answer into
the TX FIFO. Every answer from the buffer (eg_desc_valid or eg_none) is
registered on arrival and used when the rewrite unit reaches its descriptor
state.

The take of an answer is registered as well. In every cycle the rewrite unit
decodes whether its next state is the descriptor state with an answer
waiting there, counting an answer that arrives in the same cycle, and
registers the result in desc_take for a descriptor and in none_wait for an
answer of no frame. An answer is therefore used in the first cycle of the
descriptor state, or in the cycle after it arrives if the unit is already
there, as it was when the take was decoded from the answer register. The
buffer's answer lines pass one LUT before these registers, and the state
logic that follows starts from flops. The descriptor fields are enabled by a
copy of desc_take (desc_load), so that the state logic sees a lightly loaded
flop. grant_window, accept_first and accept_queue are registered from
decodes of the transitions into each group of states instead of compares of
the next state. ``tests/formal/rewrite`` proves the unit equal, output by
output in every cycle, to its form before these registers.

A grant that arrives while the previous frame is still being written is
held, with its stamp, until every input word of that frame has been taken
and its hop record built. eg_req is then raised at once, while the last
dwords of the previous frame are still being written, and its answer waits
in the register. Only one request is open at a time, and the next frame's
words are not taken before the previous frame is complete. Whether a held
grant may be taken (the rewrite unit idle, or every input word taken and the
record built) is registered from the next state, so that the take is one
LUT from four flops. A simulation check compares the registered flag with
its decode from the current state in every cycle after the first reset.

The MAC starts the answered frame exactly LEAD cycles after its grant, in the
first cycle in which the lead count is zero, provided the frame header is at
the head of the FIFO and the previous gap has ended. A frame whose header
arrives later is started when it arrives. This happens only at a sink port
that strips a stack (section 3.2), and the MAC counts the tx cycles that it
waits past the lead (section 3.5). A marker for no frame is discarded and
the MAC grants again in the next cycle.

When frame k starts at cycle t, with W = max(length, 60) + 4 bytes on the
wire, the grant for frame k + 1 is issued at t + 19 + W - LEAD, so that frame
k + 1 starts at t + 20 + W. That leaves exactly 12 idle byte times after the
last FCS byte. The schedule is loaded in the third preamble cycle, so the
lead must not exceed 15 + 64 = 79 cycles, or minimum frames could not be sent
at line rate.

3.2 Lead
^^^^^^^^

The lead covers the longest path from the grant to the frame header at the
MAC's decision logic. The buffer unit's bounds are those of the Shared Buffer
and Queue Manager section, Read Arbiter and Egress Stream, which hold for
every value of the quanta: eg_desc_valid at most 17 cycles after eg_req, the
first eg_valid at most 14 cycles after that, and later words at most 8 cycles
apart. The path is summed in the table below, with time 0 at the tx_clk edge
that toggles the grant.

==================================================  =======  =======
Step                                                Time     Total
==================================================  =======  =======
Two-flop synchronizer to the grant pulse            20 ns    20 ns
Pending grant register, then eg_req                 20 ns    40 ns
Descriptor, up to 17 cycles                         170 ns   210 ns
First word, up to 14 cycles                         140 ns   350 ns
Register slice at the rewrite input                 10 ns    360 ns
Second word of a tagged frame, up to 8 cycles       80 ns    440 ns
Parse, check, decide, header register, FIFO write   60 ns    500 ns
Gray pointer synchronizer, EBR read, head register  32 ns    532 ns
==================================================  =======  =======

The header is at the MAC within 532 ns, 67 cycles, and LEAD is 70 cycles
(560 ns). The first data word is written one core cycle after the
header and is needed only after the 8 preamble bytes. The descriptor bound
depends neither on the quanta nor on when frames are enqueued around
eg_req. The scheduler passes over classes whose head entry is not in place,
decides within 7 visits and answers within 12 cycles, so 50 ns of the
descriptor step is margin, and with 12 cycles the header is at the MAC
within 482 ns. LEAD must stay at or below 79 cycles.

A strip at a sink port can miss the lead, because its decision needs the
input word after the stack. While the other ports read too, each input word
after the second adds 80 ns against the 28 ns left, so a strip whose
decision needs input word w (word 0 first) can start up to 80 (w - 1) - 28
ns late. Its hop latency is corrected by the measured delay (section 3.5).

A port that reads alone takes spare cycles of the read arbiter. Its first
word is granted at most 2 cycles after its registered request instead of 7,
and words 1 to 5 at most 5, 10, 13, 18 and 21 cycles after it (enumerated
over the eight slot phases). With the descriptor at 17 cycles, input word w
then reaches the rewrite input at most 340, 390, 420, 470 and 500 ns after
the grant for w = 1 to 5, against 468 ns for the header to reach the MAC in
time. On an untagged frame the shim header and k records fill bytes 12 to
15 + 16 k, so a strip of k records needs input word k + 1.
At a port that reads alone, a strip of up to two records therefore starts on
time. By these bounds a strip of three records would miss the lead by 2 ns
when the descriptor and the first grant both take their full bounds, but
the bounds of the later words do not all fall in the same slot phase. A
first grant that waits 2 cycles falls in the port's own slot, and by the
arbiter rules the next grants then follow 3, 8, 11 and 16 cycles after it,
so word 4 comes 2 cycles before its bound of 18.

The short case strip_three_records simulates that combination. It runs
with the plusarg ``atw_answer_bound``, which holds every descriptor to 17
cycles after eg_req and keeps the spare grants, and sends frames of 116 to
148 and of 1,400 to 1,570 bytes with three records from ports 0 and 2 to
sink port 1, first back to back behind a queue and then one at a time. The
results on the RTL of c2d8956 are listed below, with the lead margin
counted in tx cycles from the frame header reaching the MAC to the start.

=============================================  ==============================
Figure                                         Value
=============================================  ==============================
Frames stripped of three records               388, none late and none cut
Descriptors                                    all 17 cycles after eg_req
First word after the descriptor                at most 9 cycles, 9 on 39
                                               frames of 65 to 1,514 bytes
Smallest lead margin, at 17 and 9 cycles       3 tx cycles (24 ns)
First byte at the pins after the grant edge    644.0 ns on all 444 frames
Header held 20 ns longer (atw_strip_delay=2)   margin 1 tx cycle, no late
                                               start
Header held 30 ns longer (atw_strip_delay=3)   one tx cycle late on 45
                                               frames, the case fails
=============================================  ==============================

While the other ports read too, strips of three records start late as the
previous paragraph allows. The same traffic with ``atw_worst_grant``, run
by hand on the RTL of c2d8956, started every one of its 388 strips 14 to 25
tx cycles (112 to 200 ns) late. Section 3.5 gives the correction and the
case that checks it.

3.3 Back-to-back frames
^^^^^^^^^^^^^^^^^^^^^^^

When the grant arrives before the previous frame has been read, eg_req waits
for the previous frame's last word, because the buffer answers only after it.
Frames then follow each other in a loop of request, descriptor, words and the
next request, and the loop must not take longer than the frame takes on the
wire. The read arbiter grants a port that keeps requesting at least once in
every 8 cycles, whatever the other ports do, and more often when other ports
leave their slots idle (Shared Buffer and Queue Manager section, Read
Arbiter and Egress Stream). For a frame of n input words the loop takes at
most the core cycles below.

=================================================  ==========
Step                                               Cycles
=================================================  ==========
eg_req to eg_desc_valid, D                         17
eg_desc_valid to the first word                    14
Later words, up to 8 cycles each                   8 (n - 1)
Last word taken by the buffer to the next eg_req   3
Loop                                               26 + 8 n
=================================================  ==========

The three cycles after the last word are the register slice, the take into
the input queue and the eg_req register. A frame of L bytes without its FCS
has n = ceil(L / 16) input words and takes max(L, 60) + 24 byte times at a
sink port, 0.8 core cycles each. For each n the shortest frame is the
tightest case, which is 60 bytes for n = 4 and 16 n - 15 bytes above.
The margins are listed below, with D at 17 on every frame.

=========  ============  ==============  ===========  =============
Words n    Length L      Wire, cycles    Loop         Margin
=========  ============  ==============  ===========  =============
4          60            67.2            58           9.2
5          65            71.2            66           5.2
6          81            84.0            74           10.0
n >= 5     16 n - 15     12.8 n + 7.2    26 + 8 n     4.8 n - 18.8
=========  ============  ==============  ===========  =============

From five words on the margin grows by 4.8 cycles with every word, so
back-to-back frames keep the line rate at every length from 60 bytes to the
longest. The smallest margin is 5.2 cycles (52 ns) at 65 bytes. A transit port adds 16 or 20 bytes
to the wire time of every frame that gets a record, so its margins are 12.8
or 16 cycles larger. A sink port that strips a stack of k records reads
4 + 16 k bytes that it does not send, so its loop is that of the stored
length. It keeps up with frames arriving at the line rate of their stored
length, as from one ingress port, and a minimum frame with one record (80
bytes stored, 66 cycles against 67.2) still leaves at the line rate of its
stripped length. With two or more records, short stripped frames leave below
the line rate of their own length.

3.4 Egress timestamp
^^^^^^^^^^^^^^^^^^^^

The egress stamp is the cycle_count of the core cycle that starts at the
edge at which the grant toggle reaches its first synchronizer flop. Each port
takes cycle_count from a registered copy of its own, one cycle late, so the
value recorded in the grant pulse cycle names that cycle. The time from the
grant edge to the start of the stamp cycle depends on the phase of tx_clk
against core_clk, and the port measures it for every grant. The grant delay
D is that time plus 8 ns, and the pins follow the start of the stamp cycle by
ATW_TX_STAMP_NS - D when the frame starts on its lead (section 3.5 covers a
late start). ATW_TX_STAMP_NS is derived below.

===============================================================  ==========
Item                                                             Time
===============================================================  ==========
Grant edge to the MAC decision cycle, LEAD cycles                560 ns
Decision cycle, 8 preamble and SFD bytes, ODDRX1F register       80 ns
ODDRX1F clock to pad (assumed)                                   4 ns
Offset carried in D                                              8 ns
ATW_TX_STAMP_NS                                                  652 ns
===============================================================  ==========

The rewrite unit subtracts D from the hop latency and from the egress time of
day. The unit testbench measures 652 ns on locked clocks, exactly for every
frame. Its ODDRX1F model drives D0 for the half cycle after the capturing
edge. The real cell latency and the pad delay are assumed figures until they
are read from a routed design.

D is formed from a count of tx cycles. The MAC keeps a 4-bit count that
steps in every tx cycle and is cleared by por_tx only, with a Gray copy
(count_gray), and at each grant it stores the 3 low bits of the count of the
grant cycle in grant_count, which is held until the next grant. Both are
loaded from registers, one tx cycle after the count, so that synthesis never
merges them with a count bit of the same function. At every core edge the
port samples the Gray copy into count_meta, followed by a second flop, and
grant_count into grant_count_sample. Each sampling flop takes its MAC
register over one net with no logic between and no other load.
Five tx cycles are exactly four core cycles, so the age A of the newest tx
edge seen at a core edge follows from the step k of the sampled count,

   A(next) = A + 10 - 8 k ns.

After power-up the port waits three cycles, sets A to 2 ns at the first
double step and from then on only updates it. A step that would take A
outside 0 to 8 ns can only come from clocks that are not locked, and it
restarts this. In the cycle of the grant pulse the sample and the age belong
to the edge at which the toggle was first sampled, and

   D = A + 8 x (count seen - grant_count_sample + 1) ns.

The added step keeps the count difference positive when the toggle is seen
before the count of its own edge. D takes the values 10, 12, 14, 16 and 18
ns for the five phases (Budgets, section 10), which gives 634 to 642 ns from
the stamp cycle to the pins. A toggle caught at the later of two edges moves
the stamp cycle and D by 10 ns together, and a count caught late moves the
count and its age together, so the record depends on neither.

The age of 2 ns given at a double step is right only if the count path is
within one step of the 2 ns grid on which the tx edges fall against the core
edges. Let r be the time from a tx_clk edge to the last instant at which
count_meta still takes the count it launched, measured against the core_clk
edges at count_meta. One tx edge in five coincides with a core edge, so the
newest edge seen at the double step is the first grid point above r, and A
is right for 0 < r < 2 ns. With r from 2 to 4 ns A starts 2 ns low and every
record is 2 ns high, and with r from 6 to 8 ns every record is 6 ns high.
The steps stay legal, so nothing restarts the tracker. With r at or below 0
the count of a coincident edge is taken and every record is 2 ns low.

nextpnr reports the clock to out of count_gray and the route to count_meta
together, as the arrival at count_meta. r is made up of the terms below.

=================================================  ============================
Term                                               Value
=================================================  ============================
Clock to out and route, count_gray to count_meta   Arrival in the routed report
Setup and resolution of count_meta                 0.5 ns (assumed, nextpnr
                                                   models 0 ns)
tx_clk against core_clk insertion                  -0.5 to +0.5 ns (assumed,
                                                   Clock and Reset Plan)
=================================================  ============================

The arrival plus the skew must therefore stay within 1.5 ns, and the arrival
less the skew above 0, with the hold of count_meta taken as 0. The bound on
the routed arrival is 0.5 to 1.0 ns for each of the four bits.

nextpnr does not time tx_clk to core_clk nets, and a pre-place script
(``flow/count_place.py``) fixes both registers of each port. count_gray is
placed in the logic tile nearest the TXC pin and count_meta in a
neighbouring tile, because nextpnr gives all flops of one tile the same clock
and LSR net. Each bit is put on the pair of flop sites with the fastest route
between them, the routes of the four bits sharing no wire, and a tile pair is
accepted only when these routes take 0.45 ns or less. The script stops the
run when it does not find the four count_meta flops of a port by name, when a
count_meta flop is not fed directly by a count_gray flop, when a count flop is
packed with a LUT (the placer would move it with the LUT) or when no tile pair
near the pin qualifies. The script is not yet part of the place and route
flow. It places legally on the whole device, but the router, which sees no
timing on these nets, still took longer ways than the fastest routes for some
bits, and the routed seed missed the bound.

The grant count is read from grant_count_sample in the grant pulse cycle, so
it is the value taken at the core edge after the one that caught the toggle.
The edge that caught the toggle comes after the grant edge, so the sample is
taken at least 10 ns after it, and grant_count changes at grant edges only.
The sample is therefore right when grant_count reaches it within 10 ns less
setup and resolution (0.5 ns) and skew (0.5 ns), and the bound on the routed
arrival is 9.0 ns for each of the three bits. The sum that forms D starts
from core_clk registers and is timed by nextpnr with the rest of core_clk.

Every seed of ``make pnr`` is routed with ``--detailed-timing-report``, and
``scripts/check_count_paths.py`` reads its report. It finds the nets by
their names in the flat netlist (tx_count_gray or u_mac.count_gray, and
tx_grant_count or u_mac.grant_count, under u_egress.g_port[p].u_port), and
fails when a net is missing, when it has any load besides its sampling flop,
or when an arrival is outside its bound. A seed counts as met only when this
check passes as well.

3.5 Late start
^^^^^^^^^^^^^^

The egress stamp is taken at the grant, a fixed LEAD before the start that
the schedule expects. A frame that starts L tx cycles after that start
reaches the pins 8 L ns later than its stamp gives, and its hop latency
must be corrected by the same amount. The ingress timestamp of the record
is the egress time less the hop latency, so it needs no correction.

The MAC counts the tx cycles from the first cycle in which the lead count is
zero to the start, saturating at 255. The count runs one cycle behind the
lead, so that neither its enable nor that of start_late passes the start
decode, and start_late takes it in the cycle after the start, at the edge at
which the started toggle changes. start_late is then held until the cycle
after the next start. The port samples it at the end of the cycle of the
frame started pulse, at least two core cycles (20 ns) after that edge.

A record that is pushed onto the frame is on the wire before its start and
cannot take the correction. The rule is therefore that only a frame whose
record is not pushed may start late. The lead of section 3.2 covers the
decision of every transit frame, so only a sink port can start a frame late,
and the correction is applied there alone. At a sink port every record
waits for its frame's start, whatever the action, and leaves with

   hop latency = recorded hop latency + 8 x start_late ns,

modulo 2^32. The record leaves on tel_rec_valid two core cycles after the
frame started pulse. The rewrite unit keeps tel_record until its next
descriptor, which can only follow the next grant, and the MAC grants again at
least 13 tx cycles after a start, so the record is still that of the
started frame. Only the hop latency field is registered again in the port.
A transit port sends its records as before, at once. In simulation the port
reports every start with start_late above zero that has no record waiting,
which would be a pushed record off its pins by the delay.

A record waiting at a sink port is released with tel_cut set when tx_held
rises before its start is seen. Its frame was then lost to the reset or cut
at the pins, because the MAC stops within two tx cycles of rst_tx while the
start pulse reaches the port at most 28 ns after the start. A core_clk reset
discards a waiting record with the rest of the unit.

The short case strip_late_reports runs with ``atw_worst_grant`` and samples
every copy for a postcard. It sends frames of 116 to 148 bytes with three
records to sink port 1, 120 from ports 0 and 2 back to back and then 30
from port 0 alone, each started from an idle MAC. Every strip that starts late must reach the host in a report
whose hop latency is within 10 ns of its pin-to-pin time and whose egress
time, the ingress timestamp plus the hop latency, is within 10 ns of the
egress time of the frames that started on time, measured against the TX pin
times. The results on the RTL before and with the correction (8406cb1) are
listed below.

=============================================  ====================  ====================
Figure                                         931a8cd               8406cb1
=============================================  ====================  ====================
Strips that started late                       150 of 150            150 of 150
Delay past the lead                            14 to 25 tx cycles    14 to 25 tx cycles
Hop latency less the pin time                  -204.3 to -107.3 ns   -4.6 to +4.7 ns
Egress time against frames started on time     -200 to -112 ns       0 ns
Failures of the case                           182                   none
=============================================  ====================  ====================

3.6 Idle latency
^^^^^^^^^^^^^^^^

An idle port is granted again after each answer of no frame. The grants
follow 12 core cycles plus the buffer's answer time apart (20 ns to the
grant pulse, 20 ns to eg_req, the answer, 10 ns in the answer register,
20 ns to write the marker, 32 ns through the FIFO and a cycle in the MAC).
A 64-byte frame that becomes ready just after such an answer waits up to
one period for the next request and then leaves its first byte after SFD at
the pins 619 ns after eg_req. The latencies below follow, with the rest of
the switch taken as 962 ns (512 ns of reception, 100 ns of RX FIFO and
ingress bus, 350 ns of lookup).

==================================  ==============  ============
Answer of no frame                  Egress share    Whole switch
==================================  ==============  ============
Within 4 cycles                     779 ns          1,741 ns
Within 17 cycles, the buffer bound  909 ns          1,871 ns
==================================  ==============  ============

Both are within the 2 us limit, but the egress share is about twice the
350 ns of the original budget. The fixed lead accounts for most of it.

4 Rewrite
~~~~~~~~~

4.1 Push and strip
^^^^^^^^^^^^^^^^^^

The shim position O is 16 when bytes 12 and 13 are 0x8100 and 12 otherwise.
A frame has a shim when bytes O and O + 1 are 0x88B5. A shim is good when its
version is 1, its hop count does not exceed its hop limit and the stack with
the original EtherType ends inside the frame (O + 6 + 16 x hop count at most
eg_len). A shim that is not good is a bad shim. The action at a port is
chosen as follows, with length meaning eg_len plus 4.

=========  ===================================  ===========================  ===================
Port       Frame                                Action                       Event
=========  ===================================  ===========================  ===================
Transit    No shim, HOP_LIMIT not 0, length     Insert header and record at  ev_rec_pushed
           + 20 within MAX_FRAME                O (20 bytes)
Transit    No shim, HOP_LIMIT not 0, length     Unchanged                    ev_skip_size
           + 20 over MAX_FRAME
Transit    No shim, HOP_LIMIT 0                 Unchanged                    none
Transit    Good shim, hop count below its       Hop count + 1, record at     ev_rec_pushed
           limit, length + 16 within MAX_FRAME  O + 4 (16 bytes)
Transit    Good shim, hop count at its limit    Flags bit 0 set              ev_skip_limit
Transit    Good shim below its limit, length    Flags bit 1 set              ev_skip_size
           + 16 over MAX_FRAME
Sink       Good shim                            Header and records removed   ev_stack_stripped
Any        Bad shim                             Unchanged                    none
Sink       No shim                              Unchanged                    none
=========  ===================================  ===========================  ===================

A frame without a shim that is too long for a new header at a HOP_LIMIT other
than 0 has nowhere to carry a flag, so it is only counted. At the hop limit the limit flag is set even if
the size would also be exceeded. The MAC pads a frame shorter than 60 bytes
with zeros before the FCS. The egress path raises no event for a bad shim, so
BAD_SHIM must be counted by the unit that parses the ingress frame.

4.2 Hop record
^^^^^^^^^^^^^^

The record fields are computed in the three cycles after the descriptor.
The egress port number is the port's own index. Flag bit 0 is tod_aligned
sampled with the egress stamp. The record is built once per frame, in the
first cycle from S_PARSE to S_DECIDE that is at least four cycles after the
descriptor, and held; the pushed dwords and tel_record (telemetry section
13.2) are both read from it, so they cannot differ. Flag bit 1 reflects
eg_perr on the words taken before the record is built, which always include
the first word. A parity error found later is marked by the inverted FCS
only.

At a transit port tel_rec_valid pulses in the cycle after the record is
built, with tel_cut low. At a sink port it pulses two cycles after the
frame started pulse (section 3.5). A descriptor whose frame is abandoned to
a tx_clk reset before that gives the pulse when the rewrite enters S_DRAIN,
with tel_cut high and tel_record not valid. One pulse therefore follows
every descriptor taken (none for eg_none). At a transit port it comes no
later than the cycle after a four-word frame's last word is taken at the
port, even when its words come one per cycle.

===================  ========================================================
Field                Value
===================  ========================================================
Hop latency          10 x (egress stamp - eg_stamp) + ATW_RX_STAMP_NS +
                     ATW_TX_STAMP_NS - D, modulo 2^32, and 8 x start_late
                     more at a sink port (section 3.5)
Ingress timestamp    tod_ns[31:0] of the stamp cycle + ATW_TX_STAMP_NS -
                     D, less the hop latency before the correction of a
                     sink port, modulo 2^32
Queue depth          eg_qdepth
===================  ========================================================

4.3 Byte shifter
^^^^^^^^^^^^^^^^

The plan places a pipelined 16-byte funnel shifter here. It is replaced by a
4-byte sequencer, because the TX FIFO is one EBR whose write port is 36 bits
wide, so at most 4 bytes per core cycle can be written whatever is in front
of it, and because every splice offset and length (12, 16 or 20 bytes, and
4 + 16 x hop count) is a multiple of 4. Every output word of 4 bytes is taken
from one of three sources: the first input word, a generated header or record
word, or a 4-byte lane of the current input word. The rate is 400 MB/s per
port, twice the 200 MB/s that the read arbiter guarantees and more than three
times the line rate, so no requirement is eased. The sequence for a frame is
the header word for the FIFO, the O/4 words before the shim, the generated
words, a skip of the replaced or removed input words, and the rest of the
frame. A stripped stack is skipped before the FIFO header is written, so the
MAC never waits on the records in mid-frame. The input queue holds two words,
written alternately and read in the same order, so a word is only ever
written into an empty entry. Whether a word can be taken, into the first word
register or into the queue, is registered from the next state, so the wide
enables and the input slice see one register and tx_held.

The flow key and path capture for the digest events is not built. It belongs
on the input word queue, where every input word passes once, and on the
registered parse results, which already hold the shim position and hop count.

4.4 TX FIFO words
^^^^^^^^^^^^^^^^^

Each FIFO entry is 36 bits. The formats are listed below.

=========  ======  ===========================================================
Entry      Bits    Contents
=========  ======  ===========================================================
Frame      35:32   1000
           11:0    Frame length without FCS and padding
No frame   35:32   1100
Data       35:33   000
           32      A parity error was seen in this frame so far
           31:0    Frame bytes, first byte in bits 7:0
=========  ======  ===========================================================

4.5 Input stream width
^^^^^^^^^^^^^^^^^^^^^^

The egress stream stays 128 bits wide. A 32-bit stream, serialized in each
buffer port, was considered to ease routing across the device. Its effect
is estimated below for the eight ports.

==============================  ================  ================
Item                            128-bit stream    32-bit stream
==============================  ================  ================
Stream wires, buffer to ports   1,056             288
Stream flip-flops in the ports  5,152             about 2,340
Store read bandwidth            1.6 GB/s shared   1.6 GB/s shared
Stream rate per port            200 MB/s          200 MB/s
Worst start lead (tagged)       532 ns            532 ns
Back-to-back loop, 65 bytes     66 cycles         69 cycles
==============================  ================  ================

The flip-flops are the register slice (2 x 130) and the input queue
(3 x 128) of each port, against a slice of 2 x 34 and the 20 header bytes
plus two queued dwords that a 32-bit rewrite unit must still hold. Each
buffer port would add a 4-to-1 dword select of about 45 LUT4, and the dword
select in the rewrite unit stays about the same size (the whole rewrite unit
is 762 LUT4 and 1,014 flip-flops after synth_ecp5). The store word and the
arbiter are unchanged, so the read bandwidth is too, and the 200 MB/s that
the arbiter gives each port is still above the 150 MB/s of line rate with
record growth. The untagged decision waits 3 more cycles for bytes 12 to
15 but stays below the tagged lead, which needs the second word in either
case.

The decision rests on the back-to-back loop of section 3.3. The four dwords
of a frame's last word arrive over four cycles instead of one, which adds 3
cycles to every loop and leaves 22 ns of the 712 ns of a 65-byte frame at a
sink port. The paths that failed in the whole-device runs are not stream
nets, which are registered at both ends. The narrower stream is therefore
left until the buffer can answer a request before the previous frame's last
word has been taken, which shortens the loop by more than it adds.

5 TX MAC
~~~~~~~~

The MAC sends 7 bytes of 0x55, the SFD 0xD5, the frame, zero padding to 60
bytes and the FCS, followed by at least 12 idle byte times. A data entry
with bit 32 set makes the MAC send the complement of the correct FCS, so the
receiver discards the frame, and ev_parity_err is pulsed when the last data
entry of that frame is written. If the FIFO runs empty in mid-frame the MAC
sends one cycle with TX_EN and TX_ER and drops the rest of the frame. This
happens only after a core_clk reset has flushed the FIFO.

The MAC decides only on registered copies of the FIFO output, because the
EBR clock-to-output takes most of the tx_clk period. The copies are two head
entries, written alternately and read in the same order, so that their
enables depend on registers alone and not on the take, which the MAC
decodes from its state. The clear of these entries on a reset of either
domain is registered once more next to them. The FIFO is flushed by then,
so no entry is taken in the extra cycle.

The CRC takes each frame and pad byte from the txd register in the cycle
after it is sent, so the head entries never feed the CRC network in the
same cycle. The first FCS byte is formed from the CRC with the last byte
folded in, and the other three from the CRC register.

6 Rates
~~~~~~~

A sink port sends 64-byte frames back to back at 84 byte times each, which
is 1.488 Mpps. A transit port that pushes a new header sends 104 byte times
for the same frame, so it carries at most 1.20 Mpps of minimum frames, and the
excess is congestion at the buffer.

The MAC never runs out of data in mid-frame. The header is written only
after the decision, which needs the first input word (two for a tagged frame,
and for a strip, the word after the stack). From there the rewrite unit
writes at least 16 bytes for every input word, and the input words come at
least every 80 ns, while the MAC takes 128 ns to send 16 bytes and starts
64 ns after it sees the header. The generated words make a pushed frame run
further ahead. The FIFO holds 2,048 bytes (512 entries).

The rewrite unit writes only while a room flag is set. The FIFO, built with
HIGH = 506, forms the flag from registers alone: the synchronized read pointer is decoded into
a register, the fill count is registered from it and the flag from the
count, and the rewrite unit registers the flag once more. Up to five writes
can therefore land after the write count that the flag was formed from, the
last of them the one that the flag allows, so with a stop level of H entries
the FIFO holds at most H + 4. H is 506, which keeps two entries spare. The testbench asserts that the FIFO never
holds more than 512 entries.

7 Resets
~~~~~~~~

A reset of one domain alone has the effects below. eg_req and eg_ready are
low while rst_core is asserted. They are also low while rst_tx is asserted,
from the fifth core cycle on, once the reset has passed its synchronizer and
a request already started has been issued.

=========  ====================================================================
Reset      Effect
=========  ====================================================================
rst_tx     The frame on the wire ends with one cycle of TX_EN and TX_ER and
           ev_tx_cut pulses for it. The MAC forgets its grant, and the TX FIFO
           is flushed. The rewrite unit ignores grants and abandons a frame
           in progress. When the reset ends, ev_tx_lost pulses once for every
           descriptor taken whose frame was not started, and the rewrite unit
           reads the remaining words of an abandoned frame from the buffer
           without writing them. A grant in that time is answered with no
           frame. The MAC grants again 16 cycles after release. The toggles
           are kept. A record waiting at a sink port for a start that has
           not been seen leaves with tel_cut.
rst_core   The rewrite unit is cleared and the TX FIFO is flushed. The MAC
           ends the frame on the wire with TX_ER when the FIFO runs empty,
           and ev_tx_cut pulses for it. A frame already in its padding or FCS
           is sent and counted on ev_tx_frame. The MAC drops its outstanding
           grant and its head registers and grants again 16 cycles after the
           reset is seen to end. From the edge that releases rst_core,
           ev_tx_lost pulses once for every descriptor taken whose frame was
           not started.
por_tx     As rst_tx, and the toggles and the reported length are cleared.
=========  ====================================================================

Every descriptor taken from the buffer therefore ends in exactly one of
ev_tx_frame, ev_tx_cut and ev_tx_lost. The counts of descriptors taken and
frames started, the three event registers and the receiving side of the
MAC's event toggles are cleared by por_core only, so that the events of a
core_clk reset are still seen. eg_desc_valid comes from a register that
rst_core clears at any phase of core_clk, so the count of descriptors taken
samples it through two flops and takes none from the cycle in which the
port's copy of core_stopping rises, two cycles after the edge at which the
reset starts. A descriptor on eg_desc_valid after that edge is therefore not
counted here, and the buffer counts it as discarded instead.

Each side of the TX FIFO is cleared asynchronously by its own reset only, and
the other side empties itself when it sees that side's flush level through
two flops (Clock and Reset Plan, Clock Crossings). The tx_clk side takes
por_tx as its asynchronous reset and is flushed by a two-flop copy of rst_tx,
because the MAC's head registers run through rst_tx and take its read flags.
The room flag that the rewrite unit registers therefore never falls at an
arbitrary phase of core_clk. Words written in the two or three core cycles
before a tx_clk reset is seen are flushed with the rest.

8 Clock Crossings
~~~~~~~~~~~~~~~~~

Every crossing of a port is listed below. Bounds on routed delay are for
the release timing run.

=====================  =========  =========  =======================  ===================================
Signal                 From       To         Structure                Bound
=====================  =========  =========  =======================  ===================================
TX FIFO entries        core_clk   tx_clk     atw_async_fifo, 10-bit   Gray pointer skew below 8 ns
                                             Gray pointers each way
FIFO flush levels      both       both       atw_sync_bits inside     Level held 15 cycles, below 8 ns
                                             atw_async_fifo
Grant                  tx_clk     core_clk   atw_sync_pulse           Events at least 150 ns apart
tx cycle count         tx_clk     core_clk   4-bit Gray count, two    Arrival 0.5 to 1.0 ns (section
                                             flops                    3.4), bit skew below 8 ns
Grant count            tx_clk     core_clk   3-bit register held      Arrival below 9.0 ns (section 3.4)
                                             from one grant to the
                                             next, sampled every
                                             core cycle and read in
                                             the grant pulse cycle
Frame started          tx_clk     core_clk   atw_sync_pulse           Events at least 672 ns apart
Frame sent             tx_clk     core_clk   atw_sync_pulse           Events at least 672 ns apart
Frame cut              tx_clk     core_clk   atw_sync_pulse           Events at least 672 ns apart
Frame length           tx_clk     core_clk   Register held 12 tx      Routed delay below 20 ns
                                             cycles, read on the
                                             frame sent pulse
Start delay, 8 bits    tx_clk     core_clk   start_late, held from    Routed delay below 20 ns
                                             one start to the next,
                                             read on the frame
                                             started pulse
rst_tx level           tx_clk     core_clk   atw_sync_bits            Level
rst_core level         core_clk   tx_clk     atw_sync_bits            Level
rst_tx assertion       async      tx_clk     atw_sync_bits            Level
=====================  =========  =========  =======================  ===================================

9 RGMII Transmit Timing
~~~~~~~~~~~~~~~~~~~~~~~

TX_CTL and TXD[3:0] leave ODDRX1F cells clocked by tx_clk. TXC leaves an
ODDRX1F with D0 = 1 and D1 = 0, so it is edge-aligned with the data, and the
PHY delays it internally. The six cells of a port are alike, so the skew at
the pins is the spread of the tx_clk tree over the port's IOLOGIC plus the
spread of the cells themselves. The budget at the PHY is given below, with
assumed figures marked and device figures from the Trellis timing database
(speed grade 8).

==========================================================  ========
Item                                                        Value
==========================================================  ========
Half period of tx_clk                                       4.0 ns
PHY internal TX clock delay (assumed)                       2.0 ns
tx_clk tree skew over the IOLOGIC of one port (assumed)     0.5 ns
ODDRX1F clock to IOLDO, 0.739 to 0.743 ns (Trellis)         0.004 ns
LVCMOS25 PADDO to pad, 1.736 to 1.766 ns (Trellis)          0.030 ns
Board trace mismatch (assumed)                              0.1 ns
TXC duty-cycle error (assumed)                              0.2 ns
Setup at the PHY, 2.0 - 0.534 - 0.1 - 0.2                   1.166 ns
Hold at the PHY, 4.0 - 2.0 - 0.534 - 0.1 - 0.2              1.166 ns
PHY setup and hold requirement (assumed)                    1.0 ns
Margin, setup and hold                                      0.166 ns
==========================================================  ========

nextpnr gives the tx_clk global no delay, so the tree skew stays assumed.
The release check confirms from the routed design that all six outputs of
every port are ODDRX1F cells in their pins' IOLOGIC on a routed tx_clk
(Budgets chapter, section 12).

10 Verification
~~~~~~~~~~~~~~~

The unit testbench drives ``atw_egress_path`` with a model of the buffer
unit and decodes the RGMII pins of all eight ports. Its reference model,
written from the Frame and Record Formats section, checks every frame byte,
the FCS, the events, ev_tx_len and the time from the stamp cycle to the pins
plus D against ATW_TX_STAMP_NS. tx_clk runs 250 ppm slow in every case but
the grant phase sweep, so that the crossings see every phase. The clocks then
have no fixed ratio, and the port may place the tx edges up to one VCO
period (2 ns) and the drift since its last restart early, so those cases
allow -0.25 to +2.5 ns. The sweep runs tx_clk locked at five cycles to four
and allows 0.01 ns. The command is ``python3 tests/unit/tx/run_tests.py``.
The cases are listed below.

==========================  =================================================
Case                        Contents
==========================  =================================================
Push, strip, skip, parity   Untagged and tagged frames with and without a
                            shim at transit and sink ports, skips at the hop
                            limit and at MAX_FRAME, bad shims, a stack longer
                            than its frame, padding after a strip, parity
                            errors in the first and the last word
Line rate                   40 minimum frames per port with the buffer at
                            its bounds (14, 13 and 8 cycles), tagged at the
                            transit ports
Ten-cycle word gaps         As line rate, with the descriptor 17 cycles
                            after eg_req, the first word 14 cycles after it
                            and every later word 10 cycles apart. Frames
                            must leave at 84 and 104 byte times with no late
                            start
tx_clk reset                A 640 ns reset in traffic
tx_clk reset before         A 640 ns reset while the ports wait 40 cycles
records                     for their first words, so that records are cut
core_clk reset              A 640 ns reset in traffic
tx_clk reset at four        The tx_clk reset case with 48 frames, the reset
phases                      raised at each of four successive core cycles,
                            so that it meets the TX FIFO's flush levels and
                            the room flag at four phases of tx_clk
core_clk reset at two       The same for rst_core at two core cycles. At
phases                      the first of them the reset clears a descriptor
                            of port 0 in the cycle after it was sent, before
                            the rewrite unit takes it, and the frame must be
                            counted on ev_tx_lost alone
Grant phase sweep           288 frames of 60 to 129 bytes with idle gaps on
                            locked clocks, for each tx_clk delay of 0, 0.5,
                            1.0, 1.5 and 1.95 ns, which stands for the
                            routed delay of the toggle and the count. The
                            grant falls in all five phases. The phase 0
                            toggle lands on a core edge with no delay, and
                            the phase 1 toggle 0.05 ns before one at 1.95 ns
Count delayed 2.5 ns        As the sweep with no tx_clk delay, but with the
                            count alone held back by 2.5 ns on its way to
                            count_meta (testbench argument COUNT_DELAY).
                            Every record must be off the pins by exactly the
                            2 ns shift of section 3.4, and the budget check
                            must pass
Count delayed 6.5 ns        As above with 6.5 ns and a 6 ns shift. It is an
                            expected failure: the budget check must fail and
                            no other check may, and the run fails if the case
                            passes
==========================  =================================================

The budget check adds the shift of the records to the device range of the
record error (Budgets, section 10, [-7.5, +5.5) ns without the count path)
and fails when the sum leaves the 10 ns limit.

Every case also checks one telemetry record per descriptor, in order, equal
to the model's record for pushed, skipped, stripped and passed frames and to
the record bytes on the wire for pushed frames, and tel_cut only in a tx_clk
reset. At a transit port the record must come no later than the cycle after
the frame's last word is taken. At a sink port it must come exactly two
cycles after the frame's start pulse, and its hop latency must be the
model's plus 8 ns for every tx cycle that the testbench logs in start_late
with that pulse. Stripped frames are timed from the stamp cycle to the pins
with the same 8 ns per logged cycle taken off. The tx_clk reset case that
holds first words for 40 cycles breaks the buffer bound, so transit frames
start late there too, and the port's report of each such start is counted
rather than taken as a miss.

On 8406cb1 the push, strip, skip and parity case had 24 strips that started
late at the sink ports and timed 136 frames, strips included, with a
corrected error of 0.177 to 2.161 ns. tx_clk reset before records had 40
records of late sink frames and 35 late starts at transit ports reported.
Every case gave its expected result.

Every case also checks that every descriptor on eg_desc_valid ends in exactly
one of a frame sent, a frame with TX_ER at the pins or an ev_tx_lost pulse,
that ev_tx_cut equals the frames with TX_ER at the pins of its port, and that
no TX FIFO ever holds more than 512 entries. The testbench logs with each
take of a descriptor the frame that the buffer model sent it for, and the
checker pairs frames with takes by that number. A descriptor that a core_clk
reset clears before the take has no take, so pairing by order would give each
later frame of the port the take of the frame after it. A take with no
descriptor since the last take or reset is a miss.

All nine cases give their expected result, eight passing and the 6.5 ns
case failing on the budget check alone. In the sweep the corrected offset
equals ATW_TX_STAMP_NS exactly for all 1,440 frames, with D from 10 to 18
ns, while the uncorrected offset spans 634 to 642 ns. With D held at 14 ns
the sweep fails with errors of -4 to +4 ns. The drifting cases measure 0.17
to 2.16 ns. With the count delayed by 2.5 ns every one of 288 records is
2.000 ns off (D from 8 to 16 ns), which puts the device range at [-5.5,
+7.5) ns, and with 6.5 ns every record is 6.000 ns off (D from 4 to 12 ns)
and the range reaches +11.5 ns.

Before the start request was moved ahead of the previous frame's last
dwords, the ten-cycle case failed with 132 late starts at the sink ports and
frames spaced up to 87 byte times. Before ev_tx_lost was added and the cut
event was taken from the MAC, the tx_clk reset case failed because one port
counted two cuts for one frame with TX_ER, and the core_clk reset case
failed because no cut or lost frame was counted.

The short top-level suite was run on this revision and passed 31 of 32
cases. reset_pkt failed on one hop record that was 10.1 ns above the pin
time against the 10 ns limit. Its errors spanned -8.0 to +10.0 ns, against
-7.8 to +9.9 ns on the previous RTL, so the stamp offset is unchanged and
the miss is the lack of margin in that limit. With the grant delay of section
3.4 the short suite passes 46 of 46 cases, and the errors of its 13,299
records lie within -5.0 and +5.0 ns.

Every case also checks that eg_req and eg_ready stay low in reset and that
no control output is unknown after power-up. The loop of section 3.3 was
run by hand on the unit testbench, with 30 frames per port back to back and
the buffer model at the bounds of the slot arbiter (descriptor 17 cycles
after eg_req, first word 14 cycles after it, later words 8 cycles apart).
Frames of 60, 64, 65, 80, 81, 96 and 97 bytes left exactly max(L, 60) + 24
byte times apart at the sink ports and 20 more at the transit ports, with no
late start. With later words 10 cycles apart, as the earlier round-robin
arbiter allowed, 65-byte frames started late 108 times at the sink ports and
were spaced 89 to 94 byte times. Not covered by the testbench: a
HOP_LIMIT of zero, a change of configuration in traffic, metastable sampling
on the crossings, eg_len disagreeing with eg_eop, the shared read arbiter
(each port of the buffer model has its own delays), and the exact phase
relation of the two PLL A clocks (tx_clk runs 250 ppm slow instead).

11 Resources and Timing
~~~~~~~~~~~~~~~~~~~~~~~

The whole ``atw_egress_path`` is placed and routed out of context by
``python3 flow/ooc.py --units atw_egress_path --seeds 1 2 3``, with the
static placer, core_clk constrained to 133 MHz and tx_clk to 167 MHz, a third
above their rates. nextpnr places an ODDRX1F only beside a pad, so the run
replaces the 48 output cells by a register stand-in that keeps both capture
registers. The unit passes when both clocks meet their targets on every seed.
``tests/unit/tx/ooc_timing.sh`` places the same unit on seeds 1 to 4 and was
not run for the figures below.

The figures of f2bacdf are compared below with those of 5b12e85, the grant
phase correction, from the same command (Fmax in MHz).

=======================  ===============  ===============
Figure                   5b12e85          f2bacdf
=======================  ===============  ===============
core_clk, seeds 1, 2     132.96, 133.00   159.8, 158.5
tx_clk, seeds 1, 2       160.9, 159.6     172.7, 172.2
TRELLIS_COMB             16,229           14,233
TRELLIS_FF               14,305           14,257
LUT4 after synth_ecp5    12,163           10,951
CCU2C after synth_ecp5   1,536            1,256
=======================  ===============  ===============

On 5b12e85 the worst core_clk paths ran from the rewrite state through
eg_ready to the enables of the first word and the input queue, and the worst
tx_clk paths from the MAC state through the take of the head register to the
enables of its 72 head and spare flip-flops, with 4.6 to 5.9 ns of routing.
Four changes removed them, each from the cause of the path that the run
before it showed:

* whether a word can be taken is registered from the next state (section
  4.3), so the wide enables see one register and tx_held,
* the MAC head registers are two entries written alternately (section 5), so
  their enables no longer depend on the take,
* the CRC takes its bytes from txd one cycle late, and the first FCS byte
  has its own path to txd (section 5), after the head select had put the
  CRC network on the worst tx_clk path,
* the age of the grant phase tracker (section 3.4) is kept in 4 bits and its
  range tests are decoded from the age and the count step, after its 8-bit
  sum and compares had become the worst core_clk path.

Both clocks now meet their targets on both seeds. The worst tx_clk paths
stay inside one MAC, with 1.65 ns of logic and 4.1 ns of routing, and the
worst core_clk paths run from the rewrite control registers into the FIFO
write data register, with 1.65 ns of logic and 4.6 to 4.7 ns of routing.

The resources after synth_ecp5 are given below, each module synthesized
alone. The LUT equivalent counts two LUTs for every CCU2C.

===============  =========  ======  =====  ==========  ======  ===
Unit             Revision   LUT4    CCU2C  LUT equiv.  FF      EBR
===============  =========  ======  =====  ==========  ======  ===
atw_tx_rewrite   5b12e85    889     126    1,141       1,011   0
atw_tx_rewrite   f2bacdf    762     108    978         1,014   0
atw_tx_mac       5b12e85    400     41     482         229     0
atw_tx_mac       f2bacdf    376     30     436         220     0
atw_egress_port  5b12e85    1,520   193    1,906       1,682   1
atw_egress_port  f2bacdf    1,373   157    1,687       1,676   1
===============  =========  ======  =====  ==========  ======  ===

The rewrite shares one subtraction between both size tests and one between
both hop count tests, forms the output length of every mode with one adder
and takes the first word into the rest of the frame from its dword 3 alone.
The MAC counts data bytes from 1, so it needs no frame_last register and
subtractor, and its data and pad bytes share one CRC network. Each change
of this revision, for timing or for size, was compared cycle for cycle with
the revision before it, and every output of ``atw_egress_path`` was
identical in all eleven runs of the unit testbench. The path also contains 48 ODDRX1F cells.

The longest tx_clk to core_clk path of seed 1 is the rst_tx level into the
reset of the TX FIFO pointer synchronizer (3.18 ns), and that of seed 2 the
grant count through the delay sum into its register (2.84 ns), within its
bound because the count is held. Hold was not examined.

The FIFO and the MAC of every port are kept as modules of their own in
synthesis (keep_hierarchy on u_fifo and u_mac). abc9 maps a flattened
netlist for the delay of its slowest path, which in this unit is a core_clk
path of the rewrite unit, and recovers area on every shallower cone up to
that depth. Flattened, the MAC's start and take and the FIFO's empty test
were mapped up to seven LUT levels deep, and on 2aa4e97 tx_clk missed its
target on seeds 2 and 3. Kept apart, each module is mapped for its own
depth. The logic is unchanged, and all thirteen runs of the unit testbench
give the same outputs and MAC events as before, cycle for cycle.

The figures of e726d08 are compared below with those of 2aa4e97 on seeds 1
to 3 (Fmax in MHz).

=======================  ===================  ===================
Figure                   2aa4e97              e726d08
=======================  ===================  ===================
core_clk, seeds 1, 2, 3  150.1, 150.5, 155.2  148.8, 157.7, 152.9
tx_clk, seeds 1, 2, 3    168.7, 163.7, 158.3  182.4, 181.2, 182.9
TRELLIS_COMB             14,241               14,325
TRELLIS_FF               14,313               14,337
LUT4 after synth_ecp5    10,959               11,043
CCU2C after synth_ecp5   1,256                1,256
=======================  ===================  ===================

The worst tx_clk path of seeds 1 and 2 now runs from the EBR read data into
a MAC head entry, with 4.26 ns of clock to output and 1.2 ns of routing, and
that of seed 3 has five LUT levels. The whole-device synthesis keeps the two
modules as well, and the device has not been placed with them.

The late start correction of section 3.5 adds a saturating count and the
held start_late register to each MAC, and a sampled count, a 32-bit adder and
the held latency field to each port. Its figures, from the same command on
seeds 1 and 2, are compared below with those of 4628473 (Fmax in MHz).

=======================  ===================  ===================
Figure                   4628473              8406cb1
=======================  ===================  ===================
core_clk, seeds 1, 2     176.4, 170.6         178.4, 169.2
tx_clk, seeds 1, 2       176.8, 183.9         167.6, 184.2
=======================  ===================  ===================

Both enables of the count come from registers. With either of them taken
through the start or the grant decode, seed 1 missed tx_clk at 165.7 or
164.6 MHz. On 8406cb1 the worst tx_clk path of seed 1 runs from a MAC's
reset synchronizer through the grant decode, with 4.67 ns of routing, and
meets its target by 0.6 MHz. ``make synth`` gives 62,253 LUT4 equivalents,
54,310 flip-flops and 207 EBR for the whole design, against 61,513, 53,821
and 207 before.
