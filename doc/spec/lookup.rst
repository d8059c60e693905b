Lookup Unit
-----------

1 Design
~~~~~~~~

The lookup unit (atw_lookup) taps the ingress bus, parses every frame in
core_clk and looks up its destination in a forwarding table held in pkt_clk.
One request per frame crosses to pkt_clk through a dual-clock FIFO. There the
destination set is read, then the source set, and the source is learned in
the same pipeline. Results return through a second FIFO. A queue in core_clk
holds one entry per frame and releases the lookup results in frame order,
including those of frames that were never looked up. The parser also delivers
a flow key, a flow hash, a path hash and a latency sum for every frame, in
frame order, to the flow digest unit.

The unit contains the modules below.

======================  ==========  ===========================================
Module                  Clock       Contents
======================  ==========  ===========================================
atw_lookup              both        FIFOs, synchronizers, pending-frame queue,
                                    result and event outputs
atw_lookup_parser       core_clk    header walk, flow key, CRC hashes, set
                                    indexes of the request
atw_lookup_flow_hash,   core_clk    CRC-32C steps (ten key bytes, three
atw_lookup_path_hash,               record bytes, one set index) as flat
atw_lookup_fdb_set                  XOR networks, written by
                                    rtl/lookup/gen_lookup_hash.py
atw_lookup_table        pkt_clk     four way RAMs, lookup and learn pipeline,
                                    aging sweep, clear after reset
======================  ==========  ===========================================

2 Ports
~~~~~~~

The ingress signals follow the Ingress Bus section of the internal interface
specification and are only observed. Every port is in core_clk except
pkt_clk and its two resets.

==================  =====  ====  ==============================================
Signal              Width  Dir   Meaning
==================  =====  ====  ==============================================
core_clk            1      in    Parser, result queue, outputs
por_core            1      in    Clears the aged-event follower only
rst_core            1      in    Core domain reset
pkt_clk             1      in    Forwarding table
por_pkt             1      in    Asynchronous reset of every pkt_clk register
rst_pkt             1      in    pkt domain reset, starts a table clear
ing_valid ...       \-     in    Ingress bus tap. ing_stamp is not used
lk_valid            1      out   Result for the oldest frame without one
lk_dest             8      out   Egress ports, zero to discard
lk_class            2      out   Class of the frame
lk_flood            1      out   The frame is flooded (see 4.2)
lk_notready         1      out   The frame was not looked up, lk_dest is zero
cfg_learn_enable    1      in    Source learning on
cfg_fdb_age         20     in    Aging period in units of 65,536 pkt_clk
                                 cycles, zero stops aging
cfg_default_class   16     in    [2p+1:2p] class of untagged frames of port p
cfg_port_enable     8      in    Ports that may be a destination
pr_valid            1      out   Parse result for the next frame
pr_port             3      out   Ingress port
pr_flow_hash        32     out   CRC of pr_flow_key
pr_path_hash        32     out   CRC of the path elements of the stack
pr_latency_sum      32     out   Sum of the hop latencies of the stack
pr_hop_count        4      out   Records in an accepted stack, else zero
pr_has_shim         1      out   An accepted shim is present
pr_key_type         2      out   0 MAC pair and EtherType, 1 IPv4, 2 IPv6
pr_flow_key         320    out   Flow key, see 3.2
ev_fdb_learn        1      out   With lk_valid, a new address was learned
ev_fdb_move         1      out   With lk_valid, a learned address moved port
ev_fdb_miss         1      out   With lk_valid, a unicast destination missed
ev_fdb_full         1      out   With lk_valid, a learn found its set full
ev_fdb_aged         1      out   One pulse per entry removed by aging
ev_bad_shim         1      out   With pr_valid, the frame has a bad shim
==================  =====  ====  ==============================================

A lookup result follows the first word of its frame by about 19 core cycles
when the unit is idle (section 7). A parse result follows the last word of
its frame by 10 core cycles. The two streams are independent of each other.

The flow hash folds ten key bytes per cycle and needs four cycles per frame.
Every frame on the ingress bus must therefore span at least four words (49
bytes or more), which holds because the RX MAC drops frames under 64 bytes.
A shorter frame that follows another within four cycles takes over the
hash of the earlier one, which then gets no parse result.

3 Parser
~~~~~~~~

3.1 Header Walk
^^^^^^^^^^^^^^^

Offsets below count bytes from the first byte of the destination address.
Every byte at or beyond the frame length (ing_len) reads as zero, so a short
frame gives zero fields rather than an error.

The destination address is bytes 0 to 5 and the source address bytes 6 to 11.
If bytes 12 and 13 hold 0x8100 the frame is tagged, the TCI is bytes 14 and
15 (VID in bits 11:0, PCP in bits 15:13) and the type field T moves from
offset 12 to offset 16. Only one tag is recognized. A priority-tagged frame
(VID 0) is tagged for its class and uses VID 0 like an untagged frame.

If the type field at T holds 0x88B5 the shim header is bytes T to T+3. The
shim is accepted when all of the following hold:

* the version (byte T+2, bits 7:4) is 1,
* the hop count (byte T+3, bits 7:4) is not greater than the hop limit
  (byte T+3, bits 3:0),
* the frame is at least T + 6 + 16 x hop count bytes long, so that every
  record and the original EtherType lie inside it.

An accepted shim has its records at T + 4 + 16 x i for i from 0 to hop count
less one, newest first, and the original EtherType at E = T + 4 + 16 x hop
count. Any other frame has E = T. A frame with 0x88B5 at T whose shim is not
accepted is a bad shim. It raises ev_bad_shim, reports no shim and is parsed
with 0x88B5 as its EtherType. Note that the third condition is added here to
the bad-shim rule of the formats specification, because a stack cut off by
the end of the frame has no defined path.

The layer 3 header starts at L = E + 2 when the EtherType at E is 0x0800
(IPv4) or 0x86DD (IPv6).

* IPv4. IHL is the low nibble of byte L, and a value below 5 is taken as 5.
  The version nibble and the fragment offset are not checked. The protocol is
  byte L+9, the source address bytes L+12 to L+15 and the destination address
  bytes L+16 to L+19. For protocol 6 or 17 the four port bytes are
  L + 4 x IHL to L + 4 x IHL + 3, otherwise they are zero.
* IPv6. The next header is byte L+6, the source address bytes L+8 to L+23 and
  the destination address bytes L+24 to L+39. For next header 6 or 17 the
  four port bytes are L+40 to L+43, otherwise zero. Extension headers are not
  followed.

3.2 Flow Key
^^^^^^^^^^^^

The flow key is 40 bytes. Key byte 0 is pr_flow_key[319:312] and key byte 39
is pr_flow_key[7:0]. Every field is copied in frame byte order and unused
bytes are zero. The layout depends on the EtherType at E as shown below.

=========  ===========  ==================================================
Key type   Key bytes    Contents
=========  ===========  ==================================================
1 (IPv4)   0 to 3       Source address
           4 to 7       Destination address
           8            Protocol
           9 to 12      Source port, destination port (zero unless 6, 17)
           13 to 39     Zero
2 (IPv6)   0 to 15      Source address
           16 to 31     Destination address
           32           Next header
           33 to 36     Source port, destination port (zero unless 6, 17)
           37 to 39     Zero
0 (other)  0 to 5       Destination address
           6 to 11      Source address
           12 to 13     EtherType at E (0x88B5 for a bad shim)
           14 to 39     Zero
=========  ===========  ==================================================

3.3 Hashes
^^^^^^^^^^

Every hash is the CRC of the Forwarding Hash section of the formats
specification. The results are defined as follows.

===============  ==============================================================
Result           Definition
===============  ==============================================================
pr_flow_hash     CRC over key bytes 0 to 39
pr_path_hash     CRC over bytes 0 to 2 of every record (switch identifier,
                 then the byte holding ingress and egress port), records in
                 stack order, newest first. 0xFFFFFFFF without an accepted
                 shim
pr_latency_sum   Sum modulo 2^32 of record bytes 8 to 11 (hop latency) over
                 the same records. Zero without an accepted shim
DA set, SA set   CRC[9:0] over {0000b, VID, MAC}, eight bytes
===============  ==============================================================

4 Forwarding Table
~~~~~~~~~~~~~~~~~~

4.1 Organization
^^^^^^^^^^^^^^^^

The table holds 4,096 entries as 1,024 sets of four ways. The set of an
address is its CRC[9:0] (section 3.3). Each way is its own 1,024 x 65 RAM of
four EBR in the 1,024 x 18 shape, so a way can be written without touching
the other three, and the table uses 16 EBR. An entry is laid out as follows.

=======  =====  ================================================
Bits     Field  Meaning
=======  =====  ================================================
64       valid  Entry in use
63       hit    Used since the last aging visit
62:60    port   Port on which the address was last seen
59:48    VID    VLAN of the address
47:0     MAC    Address, first byte in bits 47:40
=======  =====  ================================================

4.2 Lookup and Learning
^^^^^^^^^^^^^^^^^^^^^^^

Frames are handled strictly in order. The destination lookup of a frame sees
the table after the learns of every earlier frame and before its own. The
destination outcomes are listed below. The flood mask is cfg_port_enable with
the bit of the ingress port cleared.

===============================  =============  ========  ==============
Destination                      lk_dest        lk_flood  Event
===============================  =============  ========  ==============
Group bit set (byte 0, bit 0)    Flood mask     1         None
Unicast, no entry                Flood mask     1         ev_fdb_miss
Unicast, entry on port q         1 << q         0         None
(enabled, not the ingress port)
Entry on the ingress port        0              0         None
Entry on a port whose enable     0              0         None
bit is clear
===============================  =============  ========  ==============

lk_flood is set for group destinations as well as for misses, because both
leave through the flood mask. Only a unicast miss counts FDB_MISS.

The source is learned when cfg_learn_enable is set and the source address
does not have its group bit set. cfg_learn_enable is sampled when the
request of the frame is sent. The source outcomes are listed below.

=========================  =======================================  ============
Source                     Table                                    Event
=========================  =======================================  ============
Entry on the same port     Hit bit set                              None
Entry on another port      Port replaced, hit bit set               ev_fdb_move
No entry, a way invalid    Lowest-numbered invalid way written,     ev_fdb_learn
                           hit bit set
No entry, set full         Unchanged                                ev_fdb_full
=========================  =======================================  ============

A tagged frame, including a priority-tagged one, gets class PCP[2:1]. An
untagged frame from port p gets cfg_default_class[2p+1:2p], sampled when
the request is sent. cfg_port_enable is sampled when the result is released.

4.3 Pipeline and Same-Set Hazard
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A request becomes two table operations, the destination read and then the
source read, issued in consecutive pkt_clk cycles. Each operation passes
four stages and leaves its write in three history stages.

======  ========  ============================================================
Stage   Name      Work
======  ========  ============================================================
0       Issue     Choose the operation, present the set to all four RAMs
1       RAM       EBR read
2       Compare   Registered RAM data, key compare per way, set and key
                  compare against the three operations ahead
3       Decide    Bypass, hit or free way, RAM write, result
4 to 6  History   Way mask and port of the write, kept for the bypass
======  ========  ============================================================

An operation reads its set in stage 0 and writes in stage 3, so its RAM data
lacks the writes of the three operations ahead of it. These include the write
that falls in the cycle of its own read, whose read data is not defined in
the EBR. The decide stage therefore replays those writes, oldest first. For
every way that an operation ahead wrote in the same set, the entry is taken
as valid, hit set, port of the writer, and key equal to the writer's key.
This is exact because a learn, move or hit update always writes exactly that
entry. The set and key comparisons are made one stage earlier so that the
replay is a 2-to-1 select per way.

As a consequence the collision rule for one MAC is simple. A destination
lookup sees the learn of every earlier frame, even the frame directly ahead of
it on the ingress bus, and never the learn of its own frame. Two frames that
learn into one set in turn take successive free ways. A frame whose
destination equals its own unknown source is flooded and then learned.

4.4 Aging
^^^^^^^^^

While cfg_fdb_age is not zero, one set is swept every cfg_fdb_age x 64
pkt_clk cycles, in increasing set order, so that every set is visited once in
each aging period of cfg_fdb_age x 65,536 cycles. In a swept set, every
valid entry with its hit bit set has the bit cleared, and every valid entry
with the bit clear is removed with one ev_fdb_aged pulse. An entry therefore
lives between one and two aging periods after its last learn or refresh. A
destination lookup does not refresh an entry. The count of the sweep timer
restarts at a pkt_clk reset and while cfg_fdb_age is zero.

A sweep is issued only into an empty pipeline, and no operation is issued
behind it until it has written, so a sweep and a learn never overlap and need
no bypass. A sweep never separates the two operations of one request. When
a sweep and a learn meet on one set, the later of the two sees the complete
result of the earlier:

* Learn first. The entry is valid with its hit bit set, and the sweep clears
  the bit. The entry survives.
* Sweep first. An entry whose hit bit was already clear is removed
  (ev_fdb_aged), and the learn then writes it again with its hit bit set
  (ev_fdb_learn). An entry whose hit bit was set survives, and the learn sets
  the bit again.

Which order applies depends on when the sweep falls due in pkt_clk, not on
the frames. A sweep takes at most seven pkt_clk cycles from the table.

4.5 Reset and Clear
^^^^^^^^^^^^^^^^^^^

After rst_pkt is released the table writes every way of every set invalid,
one set per cycle, for 1,024 pkt_clk cycles (16.4 us at 62.5 MHz). Requests
that arrive during the clear are answered as not ready, in order. Frames
seen while pkt_clk is in reset get no request, and frames whose requests or
results were in a FIFO when the flush reached it lose them. All of these get a
result with lk_notready set and lk_dest zero (section 5). The aged-event
count is cleared only by por_pkt, so a table clear never produces
ev_fdb_aged.

Every pkt_clk register of the unit takes por_pkt as its asynchronous reset.
rst_pkt and rst_core reach the table through two-flop copies in pkt_clk and
clear it synchronously, two or three pkt_clk cycles after their assertion,
because the aging sweep and the aged-event count run through both resets and
take the pipeline's flags, which must not clear at an arbitrary phase of
pkt_clk. The copy of rst_pkt flushes the pkt_clk sides of both FIFOs, the
pipeline and the sweep timer and starts the clear. An operation in the
pipeline at that point is dropped, and a sweep dropped with it is not counted.

5 Result Ordering
~~~~~~~~~~~~~~~~~

Two cycles after the first word of a frame, the parser pushes a request and
the core side pushes one entry into a 64-entry pending queue. The entry holds
the ingress port, the class, the group bit of the destination, whether the
request FIFO accepted the request, and a 2-bit epoch. The epoch steps once in
every flush of the pkt_clk side, in the first core cycle in which both FIFOs
show it on their core_clk sides (Clock and Reset Plan, Clock Crossings), and
once as a core reset ends, while the queue is empty. By
then the result FIFO has delivered its last result from before the flush and
shows no other until the pkt_clk side restarts, and the request FIFO refuses
every request until then.

The oldest entry is released as soon as it can be decided:

* not accepted, or from an older epoch: at once, as not ready,
* otherwise, when its result leaves the result FIFO.

A rst_core empties the parser, the queue and both FIFOs, and a synchronized
copy of it empties the pkt_clk pipeline of requests, so that no result of a
request from before the reset is written after the FIFOs restart. A sweep
already issued goes on to its write, so that no set is skipped. Frames in progress at a
core reset get no result, and their learns may or may not be made. The
shared buffer counts these frames in ING_RESET (Shared Buffer chapter,
section 9). The ingress arbiter is reset by the same signal. The request
FIFO accepts again 16 core cycles after rst_core is released, once its
core_clk side has held its flush for 15 cycles, and a frame in that time is
answered as not ready. The table is kept through a core reset.

6 Clock Crossings
~~~~~~~~~~~~~~~~~

Every crossing of the unit is listed below. Multi-bit paths other than Gray
codes carry only quasi-static values. The bound is the routed delay that each
path must meet. nextpnr does not constrain paths between clocks, but it
reports their largest routed delay, which section 9 compares with these
bounds.

=================  ========  ========  ===========================  ================
Signal             From      To        Structure                    Bound
=================  ========  ========  ===========================  ================
Lookup request,    core_clk  pkt_clk   atw_async_fifo, 16 x 132,    7.5 ns pointers
132 bits                               Gray pointers, flush levels  and levels, 12 ns
                                                                    data
Lookup result,     pkt_clk   core_clk  atw_async_fifo, 16 x 8,      7.5 ns
8 bits                                 Gray pointers, flush levels
cfg_fdb_age        core_clk  pkt_clk   atw_sync_bits, quasi-static  12 ns
Aged count,        pkt_clk   core_clk  atw_sync_bits, Gray code     7.5 ns
8 bits                                 stepping once per pkt_clk
rst_core           core_clk  pkt_clk   atw_sync_bits, pipeline      12 ns
                                       flush only
=================  ========  ========  ===========================  ================

The bound of a Gray path is one period of the faster side, so that a sample
never sees two codes in flight. The aged count steps at most once per
pkt_clk cycle and the core side follows it one step per core_clk cycle, so
the follower never falls behind.

7 Rates and Latency
~~~~~~~~~~~~~~~~~~~

At 11.9 Mpps the table performs 23.8 M reads per second against 62.5 M
pkt_clk cycles, a load of 38 %, and learns are written through the separate
write port. The shortest frame on the ingress bus (60 bytes, four words)
arrives at most every four core cycles, 25 Mpps, while the table accepts one
request every two pkt_clk cycles, 31.25 M per second. Back-to-back short
frames therefore never build a queue, except behind a sweep.

The lookup latency, from the first word of a frame on the ingress bus to its
lk_valid, adds up as below at 100 MHz and 62.5 MHz.

================================================  ===========  =======
Step                                              Cycles       ns
================================================  ===========  =======
Input register, request registered and pushed     3 core       30
Write pointer synchronized, read ahead            4 pkt        64
Destination and source operation, result push     5 pkt        80
Result pointer synchronized, read ahead           4 core       40
Release from the pending queue                    1 core       10
Idle total                                                     224
A sweep in the pipeline                           7 pkt        112
Worst total                                                    336
================================================  ===========  =======

The testbench measured 190 ns when idle and under back-to-back short frames,
and 300 ns with sweeps falling due between back-to-back short frames. It
fails a case whose idle latency exceeds 250 ns. The worst case stays within
the 350 ns allowed for the lookup in the idle latency budget.

8 Verification
~~~~~~~~~~~~~~

The unit testbench is tests/unit/lookup/tb_atw_lookup.sv and runs in Icarus
Verilog with core_clk at 100 MHz and pkt_clk at 62.1 MHz, so that the phases
drift. Its stimulus and expected results are generated by
tests/unit/lookup/gen_cases.py into tests/cases/lookup, from the reference
model tests/unit/lookup/lookup_model.py, which computes the CRC bit by bit
from the definition in section 3.3. The command below lints the unit, checks
that the committed hash networks match rtl/lookup/gen_lookup_hash.py, runs
every case, and compares the expected results of the cases that do not
depend on reset or aging timing (parse, learn, fullset, sameset, hazard and
agingload, 3,866 frames) with the project reference model in model/.

.. code-block:: sh

   make -C tests/unit/lookup all

Every lookup and parse result is compared in order, and every frame must get
exactly one of each. The cases are listed below.

==========  ======  ==========================================================
Case        Frames  Contents
==========  ======  ==========================================================
parse       400     Random tagged, untagged, shim, bad shim (version, count
                    over limit, cut-off stack), IPv4 with IHL 3 to 15, IPv6,
                    other types, long frames, gaps of 0 to 5 cycles
learn       18      Learn, move, hit on ingress port, broadcast, multicast,
                    VLAN separation, priority tag, disabled port, learning
                    off, default class, idle latency limit of 250 ns
fullset     24      Six addresses of one set with gaps, set full, moves
sameset     24      The same without gaps
hazard      400     Random same-set learns and lookups back to back, with a
                    check that the bypass was used
aging       13      cfg_fdb_age = 1, presence inside one period, removal
                    after two, refresh, ev_fdb_aged count
agingload   3,000   cfg_fdb_age = 1 under back-to-back short frames, for
                    less than one period, five addresses in one set
pktreset    765     rst_pkt for 40 and for 3 pkt_clk cycles in traffic,
                    not-ready window, empty table afterwards
corereset   161     rst_core for 64 and for 4 core cycles in traffic, frames
                    from the first cycle after release, table kept
resetphase  3,034   Eight rst_pkt and eight rst_core pulses in traffic with
                    cfg_fdb_age = 1, each asserted 0 to 8.4 ns after a core
                    edge, in steps of 1.2 ns
==========  ======  ==========================================================

Frames whose request may meet a reset have an unknown destination and a group
source, and either outcome is accepted for them. Frames between the reset and
the end of the clear must be not ready. The testbench also asserts the timing
assumptions of the design in every case: a sweep never shares stages 1 to 3
with another operation and never follows an unwritten learn, the source
operation is directly behind its destination operation, the aged count steps
one Gray bit at a time, a key never reaches the flow hash while the previous
one is still being folded, neither FIFO outside a flush nor the pending queue
refuses an entry, every frame whose request the request FIFO took while
rst_pkt or its two-flop copy was high is answered not ready, and no output is
unknown once rst_core is released. Each
check listed below was seen to fail once on a modified copy of the RTL. The
pending-queue check was not tried this way.

================================  ===========================  ==========
Modification                      Check that failed            Case
================================  ===========================  ==========
Oldest bypass layer removed       Lookup result                hazard
Tagged hop latency lane wrong     Parse result                 parse
Sweep never issued                Lookup result, aged count    aging
Epoch never steps                 Lookup result                pktreset
Aged count in binary              Gray step                    aging
Table never takes a request       Request FIFO full            sameset
Sweep issued into a busy stage    Sweep isolation              agingload
Frames of 20 bytes                Flow hash busy               not kept
Result fields loaded every cycle  Unknown output               every case
Lost frame answered from result   Late request answered        pktreset
================================  ===========================  ==========

The second to last row is an earlier state of the RTL, in which lk_dest and
lk_class were loaded from the empty pending queue after reset. The last row
is kept as ``tests/cases/lookup/late_answered.sed``, which the faults target
of the lookup Makefile applies to a copy of atw_lookup.v, and pktreset must
fail on that copy with the late request check.

9 Resources and Timing
~~~~~~~~~~~~~~~~~~~~~~

The figures below are from yosys synth_ecp5 and nextpnr-ecp5 out of context
(LFE5U-85F, speed 8, CABGA381, static placer), with core_clk constrained to
133 MHz and pkt_clk to 83 MHz, run by ``flow/ooc.py --units atw_lookup``,
which fails when a clock misses its target.

The parser makes its shim field tests (type, version and count against the
limit) on the unmasked input bytes, with the presence of each byte taken
from eop and the modulus alone, and registers them beside the input word.
The fit of the stack in the frame length is tested after the register from
the registered room. On 297b8b0, where every test lay behind the input
register, seed 1 gave 127.7 MHz through the second word's tests into the
enable of the latency sum (eight LUT levels). b30fc6b made every test,
the fit included, on the masked input word. Out of context it gave the
figures below, but on the whole device (run 28, seed 5) the input stage
took twelve LUT levels from the receive arbiter's length register through
the byte mask into the flags and missed core_clk by 0.259 ns. 82f43cf keeps
the mask off the tests. Every version is cycle-identical to the parser of
e854afc, which ``tests/flow/test_parser_equiv.py`` proves with yosys
``equiv_induct``.

The achieved frequencies of b30fc6b on three seeds are listed below. Every
seed meets both targets. Hold is not reported by this flow.

====  ==============  =============  ==========================================
Seed  core_clk (MHz)  pkt_clk (MHz)  Critical core_clk path
====  ==============  =============  ==========================================
1     156.2           119.8          Request FIFO read pointer to its fill test
2     151.4           115.5          Layer 3 realignment into the IPv4 ports
3     152.8           123.3          Pending queue read to the table-full event
====  ==============  =============  ==========================================

Routing makes up two thirds to three quarters of each critical path. Seeds 4
to 6 gave 143.0, 143.7 and 147.1 MHz, each through the request FIFO's fill
test.

The resources are listed below. The parser and table figures come from
separate synthesis runs of those modules, and the whole unit is a single
flattened run, so the parts do not add up exactly.

================  =====  =====  ===========  ====
Part              LUT4   FF     LUTRAM (x4)  EBR
================  =====  =====  ===========  ====
atw_lookup        4,171  4,232  47           16
Parser            3,082  2,299  0            0
Table             1,310  1,600  0            16
Planned parser    3,500                      0
Planned table     2,500                      16
================  =====  =====  ===========  ====

Most table flip-flops are the keys carried through the pipeline and the
second read register of each way RAM, which synthesis places in fabric
rather than in the EBR.

10 Limitations
~~~~~~~~~~~~~~

The following weaknesses are known.

* The routed delays between the clocks were read from the out-of-context
  runs only. Hold timing was not reported by this flow.
* The aging case under traffic is shorter than one aging period, so no entry
  is removed under load. The meeting of a sweep with a learn on one set is
  covered by the isolation assertion, not by a directed test.
* The request FIFO (16 entries) and the pending queue (64 entries) are sized
  for frames of at least four words. A long burst of shorter frames fills
  the request FIFO, and the frames that do not fit are answered as not
  ready. The testbench asserts that this never happens in its cases.
* The parser needs four cycles per frame for the flow hash (section 2).
* The expected results of the aging, pktreset and corereset cases come only
  from the testbench's own model, which was written from this specification
  together with the RTL.
* The testbench runs in Icarus Verilog only. Verilator is used for lint, and
  no line coverage was measured.
* The bad-shim rule adds the length condition of section 3.1, and lk_flood
  is also set for group destinations (section 4.2). Both are local readings
  of the interface specifications.
* Frames whose lookup is in flight at a core reset get no result. The
  buffer counts them, not this unit.
