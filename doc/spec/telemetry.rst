Flow Telemetry
--------------

Every egress copy produces a digest event. The event carries hashes of the
copy's flow key and path, and its total latency, from core_clk to the digest
unit in pkt_clk. The digest unit looks the {flow hash, egress port} key up in
a 16K-entry flow table that holds the digest of the last report issued for
that key. A miss or a different digest is a change. A change is reported
unless its {flow hash, egress port, digest} key is found in either bank of a
two-bank Bloom filter, and every reported key is inserted into the active
bank. The verdict returns to core_clk, where the report staged by the rewrite
unit is released or discarded. Sampled copies also produce a postcard, which
needs no verdict. Digest reports and postcards enter the 32 KB ordered buffer,
are numbered at admission and leave through the bridge.

All hashes are the design CRC of the Forwarding Hash section of the formats
specification, written CRC(bytes) below. Bit ranges such as H[10:0] refer to
its 32-bit result. Multi-byte values enter the CRC big-endian.

1 Flow Key
~~~~~~~~~~

The parser builds the 40-byte flow key, its key type (0 layer 2, 1 IPv4,
2 IPv6), the flow hash, the path hash and the latency sum of the arriving
stack for every frame, as defined in the lookup specification, section 3.
The digest unit and the reports use them unchanged. A frame with a bad shim
has the layer 2 key with EtherType 0x88B5, path hash 0xFFFFFFFF and latency
sum zero, so its path is the local hop alone.

2 Digest Event
~~~~~~~~~~~~~~

The rewrite unit builds the local hop record for every copy, whether the
record is pushed, skipped at the limit or for size, or the stack is stripped.
The event carries the fields below across to pkt_clk. Switch ID is taken from
cfg_switch_id in pkt_clk.

==============  =====  ======================================================
Field           Width  Contents
==============  =====  ======================================================
flow_hash       32     pr_flow_hash of the frame
port            3      Egress port
in_port         3      Ingress port
path_crc        32     pr_path_hash of the frame
latency         32     Total latency in ns
tag             8      Index of the staged report in core_clk
==============  =====  ======================================================

The total latency is pr_latency_sum plus the local hop latency, modulo 2^32.
The local path element is the three bytes {SWITCH_ID, in_port, port}, laid
out as bytes 0 to 2 of the local record.

When the event queue to pkt_clk is full, when no staging slot is free, or
while pkt_clk is in reset, the event is dropped and counted in DIGEST_DROP.
Egress never waits for the digest unit. A lost event does no lasting harm,
because the next packet of the flow raises the same change again.

3 Latency Quantization and Digest
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Latency is quantized into 64 bins of four per octave. For a latency L in ns:

* Q(L) = 0 when L < 1,024.
* Otherwise, with e the index of the most significant set bit of L and m the
  two bits below it (L[e-1:e-2]), Q(L) = min(63, 1 + 4 (e - 10) + m).

The lower edge of bin b >= 1 is (4 + (b - 1) mod 4) x 2^(8 + (b - 1) div 4)
ns. A few edges are given in the table below for checking.

=====  ===========  =====  ============
Bin    Edge, ns     Bin    Edge, ns
=====  ===========  =====  ============
1      1,024        20     28,672
2      1,280        21     32,768
5      2,048        40     917,504
9      4,096        63     50,331,648
=====  ===========  =====  ============

The digest for bin b is

   D(b) = CRC({path_crc, local element, b})[15:0]

over 4 + 3 + 1 = 8 bytes, with b in one byte.

Hysteresis is applied against the stored digest, not a stored bin. With
d = L >> 4, the band of L is the pair of bins Q(L - d) and
Q(min(2^32 - 1, L + d)). An entry whose stored digest equals D of either bin
of the band is unchanged. A change always stores and reports D(Q(L)). The band
spans at most two bins, because a bin in the octave of e is 2^(e-2) wide while
d < 2^(e-3). A latency that wanders by up to a sixteenth of its value around
a bin edge therefore never toggles the digest, and one that moves by more than
that is reported.

4 Flow Table
~~~~~~~~~~~~

The flow table is two tables of 2,048 sets of four ways. Each way is a
2,048 x 36 RAM of four EBR, so the table takes 32 EBR. The 36 bits per entry
are 32 x 18,432 bits shared by 16,384 entries, and they are laid out as
follows.

=======  =====  ==============================================================
Bits     Name   Contents
=======  =====  ==============================================================
35:34    age    0 free, 3 when written or hit, less one at every sweep
33:16    tag    Key bits not implied by the set index
15:0     dig    D of the last report issued for the key
=======  =====  ==============================================================

The candidate sets and tags come from H = CRC({flow_hash, 5'b0, port}) over
five bytes, as in the table below.

=======  =============  ===================================================
Table    Set index      Tag
=======  =============  ===================================================
0        H[10:0]        H[28:11]
1        H[21:11]       {H[31:22], H[7:0]}
=======  =============  ===================================================

An event reads set H[10:0] of table 0 and set H[21:11] of table 1. A way hits
when its age is not zero and its tag equals the tag of its table. Keys are
only placed after a miss in both sets, so at most one way hits.

A new entry is placed only when a report is issued for a miss. It goes to the
candidate set with fewer used ways (table 0 on a tie), in its lowest-numbered
free way. When both sets are full, the entry replaces the first way of age 1,
searching table 0 before table 1 and lower ways first, and FLOW_EVICT counts.
When no candidate has age 1, no entry is placed, the report carries the
no-entry flag and FLOW_NOROOM counts.

The sweep runs once every FLOW_SWEEP pkt_clk cycles. It visits sets 0 to 2,047
of both tables, decrements every non-zero age and counts the entries that
reach zero in FLOW_AGED. A flow is thus freed after between two and three
sweep periods without a packet, and a flow that sends at least one packet in
every sweep period never falls below age 2, so it is never replaced.

5 Bloom Filter
~~~~~~~~~~~~~~

The filter has two banks of eight partitions. Each partition is a 16 Kbit
1,024 x 16 RAM, so the banks take 16 EBR. The Bloom key is the seven bytes
{flow_hash, 5'b0, port, dig}, and its indices are derived from
C = CRC(Bloom key) by double hashing:

   g(i) = (C[13:0] + i x C[31:18]) mod 16,384, for partition i = 0 to 7

Bit g(i) of partition i is word g(i)[13:4], bit g(i)[3:0]. A key is present
in a bank when all eight of its bits are set there, and it is present in the
filter when it is present in either bank. An insert sets the eight bits in
the active bank and increments the active bank's insert count.

The banks rotate when the active bank's insert count reaches 8,192 or when
BLOOM_INTERVAL pkt_clk cycles have passed since the last rotation, whichever
comes first. At a rotation the older bank becomes active, its count returns to
zero and it is cleared. The interval timer restarts at every rotation. A
rotation caused by an insert takes effect before the next event is tested.

Clearing a bank writes zero to its 1,024 words in 1,024 cycles. During the
clear, a word at or above the clear address reads as zero for both test and
insert, so the result equals an instant clear.

The count limit keeps every bank at or below the load of 8,192 keys at which
one bank's false-positive rate is (1 - e^-0.5)^8 = 5.8 x 10^-4, whatever the
change rate. Testing both banks at most doubles that.

6 Verdict
~~~~~~~~~

The digest unit must give the same result as processing the events one at a
time in their order of arrival. An event for a set or a Bloom word written by
the event before it must see that write, so the pipeline forwards writes to
its read stage. Each event is processed as follows.

#. Compute H, both candidate sets and tags, and look the key up.
#. On a hit, set the entry's age to 3. If the stored digest equals D of
   either bin of the band, the event is unchanged and the verdict discards the
   report. The digest is not written.
#. Otherwise the event is a change with the new digest D(Q(L)). Test the
   Bloom key of the new digest. If it is present, the change is suppressed,
   the report is discarded, REPORT_SUPPRESSED counts, and neither the entry's
   digest nor the filter is written. On a miss no entry is placed.
#. If it is absent, the report is issued and REPORT_DIGEST counts. On a hit
   the new digest is written to the entry. On a miss an entry is placed as in
   section 4. The key is then inserted into the active bank, which may rotate
   the banks.

The verdict returned to core_clk holds the tag, release or discard, Q(L) and
the report flags of section 7.

7 Reports
~~~~~~~~~

A report is one to four blocks of 32 bytes and is padded with zeros to a
whole block. The bridge specification, section 7, fixes words 0 and 1: the
marker 0xA5, the type and flags bytes, the length in words and the sequence
number. Byte 4k + j of the layout below is bits (31 - 8j):(24 - 8j) of word
k. The fields are listed below.

======  =====  ==============================================================
Byte    Bits   Field
======  =====  ==============================================================
0       7:0    Marker, 0xA5
1       7:0    Type, 1 digest report, 2 postcard
2       7:0    Flags. Bit 0 restart, set on the first report admitted after
               a core_clk reset. Other bits are zero
3       7:0    Length in words, 8, 16, 24 or 32
4..7    31:0   Sequence number
8       7:0    Key type, 0 to 2
9       7:4    Number of records in the arriving stack, 0 to 15
9       3:0    Digest report flags. Bit 0 new key (no entry hit), bit 1 no
               entry placed, bit 2 bad shim. Zero in a postcard
10      7:0    Q(L) of the digest report, zero in a postcard
11      7:0    Zero
======  =====  ==============================================================

Both report types continue with the local hop record at bytes 12 to 27,
exactly as it is pushed or would have been pushed, and the flow key from byte
28. The key takes its first 16 bytes, or all 40 for IPv6. A postcard ends
there. A digest report then carries one 4-byte element per arriving record,
newest first, each holding the record's bytes 0 to 2 and a zero byte.

The longest digest report has an IPv6 key and 15 arriving records, because a
hop count above the hop limit makes the shim bad and the hop limit field is 4
bits wide. Its length is derived in the table below.

=================================  =======
Part                               Bytes
=================================  =======
Words 0 to 2                       12
Local hop record                   16
IPv6 key, padded                   40
15 path elements                   60
Total                              128
=================================  =======

An eight-record path therefore needs 100 bytes and still takes four blocks.
An IPv4 or layer 2 postcard is 44 bytes in two blocks, and an IPv6 postcard is
68 bytes in three.

A report is admitted to the ordered buffer only if all of its blocks fit.
Its sequence number is the next value of a 32-bit counter, assigned at
admission whether the report is admitted or dropped, so a dropped report
leaves a gap in the numbering and counts in REPORT_DROP. A report flushed
from the buffer at a bridge reset, cut at its last word, or given up with its
staging slot counts there too and uses up a number (sections 13.3 and 13.6),
so the gaps in the numbering equal the increase of REPORT_DROP.
The counter and the
restart flag are set to zero and to one by a core_clk reset. Within one egress
port, reports keep the order of the copies that caused them. Between ports,
and between a postcard and the digest report of the same copy, the order is
free and the sequence number records the order of admission.

The ordered buffer holds 32,768 bytes in 16 EBR. Its size is derived from
the host stall in the bridge specification, section 9.

8 Postcard Sampler
~~~~~~~~~~~~~~~~~~

Each egress port has a counter of the copies that it sends, including those
whose stack is stripped or whose record is skipped. A copy is sampled when
the counter is zero, and the counter then advances modulo POSTCARD_PERIOD.
The first copy after a core_clk reset is therefore sampled, then every
POSTCARD_PERIOD-th copy. A period of zero disables postcards and holds the
counter. Copies refused at admission never reach the rewrite unit and are
not counted. Every sampled copy produces a postcard, which counts in
REPORT_POSTCARD.

The period is the one in force when the copy's record reaches the capture
unit. A copy that follows a write of a lower period is sampled only if the
counter is zero, and it leaves the counter at the counter plus one, modulo
the new period. The next postcard of the port therefore comes within the new
period. For example, with the counter at 37 and the period lowered from 200
to 5, the next copy leaves it at 3 and the fourth copy after the write is
sampled.

9 Registers and Counters
~~~~~~~~~~~~~~~~~~~~~~~~

The telemetry units add the registers below to the register map. They follow
its conventions and are quasi-static.

=======  ================  ====  ==========  ================================
Address  Name              Mode  Default     Contents
=======  ================  ====  ==========  ================================
0x0080   BLOOM_INTERVAL    RW    0x04000000  [31:0] pkt_clk cycles per Bloom
                                             interval (1.07 s). Zero stops
                                             the timer
0x0084   FLOW_SWEEP        RW    0x04000000  [31:0] pkt_clk cycles between
                                             flow table sweeps. Zero stops
                                             aging
0x0088   POSTCARD_PERIOD   RW    1024        [15:0] copies per postcard on
                                             each port. Zero disables
=======  ================  ====  ==========  ================================

The counters below are global and behave like those of the register map.

=======  =================  =================================================
Address  Name               Counts
=======  =================  =================================================
0x0120   DIGEST_EVENTS      Events processed by the digest unit
0x0124   DIGEST_DROP        Events lost before the digest unit: copies that
                            found no slot to take or give up, ring drops
                            and refused events
0x0128   REPORT_DIGEST      Digest reports issued
0x012C   REPORT_SUPPRESSED  Changes suppressed by the Bloom filter
0x0130   REPORT_POSTCARD    Postcards built, including those given up with
                            their staging slot
0x0134   REPORT_DROP        Reports refused at the ordered buffer, flushed
                            from it, cut at their last word or given up
                            with their staging slot
0x0138   FLOW_NEW           Entries placed
0x013C   FLOW_EVICT         Entries placed over an idle entry
0x0140   FLOW_NOROOM        Reported misses that got no entry
0x0144   FLOW_AGED          Entries freed by the sweep
0x0148   BLOOM_ROTATE       Bank rotations, for either cause
=======  =================  =================================================

10 Design Decisions
~~~~~~~~~~~~~~~~~~~

The choices below are part of this specification, each with its reason.
Each one is checked by a model unit test.

**Suppressed changes are retried.** The entry holds the digest of the last
report issued, and a suppressed change leaves it unwritten. Consider a flow
reported on path A, then on path B, that returns to A within the interval.
Its A key is still in a bank, so the change is suppressed. Had the entry been
written with A, the flow would stay on A unreported for good, and the host
would believe it was on B. With the entry left at B, every later packet on A
raises the change again, costs a Bloom test but no insert, and is reported
once A has left both banks, at most two intervals later. A false suppression
is also retried in the same way and cannot last past two rotations. The same
rule forbids placing an entry on a suppressed miss.

**Entries age and only idle entries are replaced.** Without aging, the table
fills with dead flows and every new flow loses its entry. The two-bit age
frees an idle flow after two to three sweep periods. When both candidate sets
are full, only an entry that has had no packet for a whole sweep period
(age 1) can be replaced, so a live flow never loses its entry to a
burst of short flows. The new flow is reported in every case, with the
no-entry flag when it got no way. The cost of a replacement falls on the
evicted flow: if it returns it misses, is suppressed while its key is in a
bank, and is then reported again with an unchanged digest.

**Every digest report carries the local record.** The hop latency and queue
depth of this switch then reach the host for every reported flow, not only
for sampled copies. The longest report is 128 bytes, as derived in section 7.

**Hysteresis compares digests.** Storing the last bin would take six of the
36 bits per entry. Testing the stored digest against the digests of both bins
of the band gives the same hysteresis with one more 8-byte CRC per event, and
leaves 18 bits for the tag. An unrelated key then matches a given way with
probability 2^-18, so a key without an entry is taken for another with
probability at most 8 x 2^-18 = 3.1 x 10^-5. A change of path or bin goes
unseen when its digest collides, with probability 2^-16.

**Bloom indices use double hashing.** Eight CRCs of the key with eight
different prefix bytes would not be independent. The CRC is affine over
GF(2), so prefixed CRCs of one key differ only by a constant, and every
partition would test the same bit position shifted by that constant. The
integer sum in g(i) breaks that link. Keys that share C[31:18] and C[13:0]
collide in every partition, which happens with probability 2^-28.

**The key includes the egress port.** Flooded copies of one flow then have
entries and Bloom keys of their own, so their different paths do not thrash
one entry, and the convergence of a flooded flow to one port is a change on
that port.

11 Model and Measured Figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bit-exact model of this specification is the atwmodel package under
model/. Its measurement run is ``PYTHONPATH=model python3 -m atwmodel.stats``,
and the run record in runs/model-stats.rst gives the figures and how they
were taken. The run's targets are listed below.

===============================================  ==========  ==============
Figure                                           Target      Measured
===============================================  ==========  ==============
False suppression, 8K active keys, worst case    < 1 %       0.128 %
Residency of 8,192 random keys                   >= 99 %     100 %
===============================================  ==========  ==============

The worst case is the rate with both banks one insert short of rotation.
The residency target is set by this specification, since the requirements
give none.

12 Limits
~~~~~~~~~

The following behaviours depend on timing and cannot be predicted by the
model from the frames alone. A testbench check must allow for them.

* The point in the event stream at which a timer rotation or a sweep takes
  effect. The sweep visits sets in order while events continue, so an entry
  of age 1 may be freed just before or just after an event for it.
* Admission drops at the ordered buffer, and the order of reports between
  ports.
* Events lost to DIGEST_DROP.
* The timing fields of the local record and the latency bin that follows
  from them.

13 Units and Interfaces
~~~~~~~~~~~~~~~~~~~~~~~

13.1 Units
^^^^^^^^^^

The telemetry path is built from the modules below, all in rtl/tel/.

===================  ===========  =============================================
Module               Clock        Contents
===================  ===========  =============================================
atw_tel_meta         core_clk     Frame metadata RAM indexed by head cell,
                                  lookup result hold until the metadata of the
                                  frame is written, metadata read per egress
                                  copy
atw_tel_capture      core_clk     One per egress port. Flow key and path
                                  capture from the egress stream, four report
                                  staging slots, postcard sampler, digest
                                  event
atw_tel_stage        core_clk     The metadata unit, eight capture units, the
                                  event arbiter and the verdict dispatch
atw_digest           pkt_clk      Flow table, Bloom filter, verdict pipeline,
                                  sweep, rotation and clear
atw_digest_top       both         atw_digest and its event and verdict FIFOs
atw_report           both         Report builder, numbering, admission and
                                  the 32 KB ordered buffer, read in bridge_clk
===================  ===========  =============================================

The metadata RAM holds, for every stored frame, the parse results that the
egress side cannot recover from the frame bytes alone. It is 1,536 x 108 bits
in 9 EBR, written when the parse result of a stored frame arrives and read
once per egress copy.

=======  =====  ===============================================================
Bits     Width  Contents
=======  =====  ===============================================================
31:0     32     pr_flow_hash
63:32    32     pr_path_hash
95:64    32     pr_latency_sum
97:96    2      pr_key_type
101:98   4      pr_hop_count
102      1      pr_has_shim
103      1      Bad shim (ev_bad_shim with pr_valid)
107:104  4      Zero
=======  =====  ===============================================================

The buffer processes a lookup result only after the frame's metadata has been
written, because atw_tel_meta holds each result until the parse result of the
same frame has arrived. A lookup result still follows its frame's parse result
in frame order, and results and parse results are each delivered exactly once
per frame on the ingress bus. Without this hold a frame of more than about
six words could be dequeued before its metadata is written.

The hold is a 16-entry queue and a count of frames whose metadata has been
written. The metadata is written in the cycle after the parse result. A
result that finds the queue empty and its metadata written leaves in the next
cycle, and a result that waits leaves in the cycle after its metadata is
written. The hold therefore adds 10 ns to an idle lookup, and the worst
lookup total of the lookup specification, section 7, becomes 346 ns against
the 350 ns allowed for it. The lookup unit cannot be held, so the queue must
never fill. A result arrives at the earliest three cycles after the first
word of its frame (a not-ready result) and leaves at the latest twelve cycles
after the frame's last word. Every frame spans at least four words, so no
more than four results wait at a time. The head cells wait in a second
16-entry queue from the frame's first word to its parse result, and no more
than four of them wait either. The count cannot exceed the 64 frames of the
lookup unit's pending queue, and it is 7 bits wide.

The RAM is three banks of 512 x 108 bits selected by cell[10:9], so it takes
9 EBR rather than the 12 of a 2,048-entry RAM. A bank that is not read in a
cycle has its output register reset, and the three outputs are combined by
an OR in place of a select.

A copy's metadata is read within eleven cycles of the cycle in which it takes
its staging slot, which is one to seven cycles after its descriptor (section
13.3), so within 18 cycles of the descriptor, long before the frame's cells
can be freed and reused. The egress side needs at least four
reader grants, at least three cycles apart, to finish a copy, and a freed cell
then passes the free list in pkt_clk and a new frame's parse before its entry
is written again. Each port queues its reads in copy order, with one entry
for each of its four staging slots, and reads the oldest in its own cycle of
an eight-cycle rotation. The head cell of a copy enters the queue at its
descriptor, and the slot and the request follow when the capture unit takes
the slot. The data reaches the capture unit three cycles after the pick,
which gives the eleven cycles. The metadata read leaves the
unit without an output register and is registered where it is used, in each
capture unit and in the stage, so that its long nets end at flip-flops.
Copies that follow each other within eight cycles on one port can leave
several reads waiting, and each rotation then serves one more of them. With
two waiting, the younger is read within nineteen cycles of its take, which
is still far below the reuse time of a cell. A testbench assertion in
atw_tel_meta checks that no entry is written while a read of it is waiting.

13.2 Buffer and Egress Taps
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The buffer and the egress path drive the signals below to atw_tel_stage, in
core_clk. Buses of the eight ports are flattened with port 0 in the lowest
bits.

================  =====  =====================================================
Signal            Width  Meaning
================  =====  =====================================================
ing_head_valid    1      Buffer. One pulse per frame on the ingress bus, in
                         frame order, between the frame's first word and the
                         cycle after its last word
ing_head_stored   1      Buffer. With ing_head_valid, the frame is stored
ing_head_cell     11     Buffer. With ing_head_valid, the frame's head cell
eg_head           88     Buffer. [11p+10:11p] head cell of the frame, valid
                         with eg_desc_valid[p]
tel_rec_valid     8      Egress. One pulse per descriptor taken by the port,
                         after the descriptor. At a transit port it comes no
                         later than the cycle after the frame's last word is
                         taken, at a sink port two cycles after the frame's
                         start pulse (Egress Path, section 3.5)
tel_record        1024   Egress. [128p+127:128p] the local hop record, byte 0
                         in bits 7:0, exactly as pushed or as it would have
                         been pushed
tel_cut           8      Egress. With tel_rec_valid, the frame was abandoned
                         to a tx_clk reset before its record was built, and
                         tel_record is not valid
================  =====  =====================================================

The capture unit of port p observes the egress interface of its port
(eg_desc_valid, eg_len, eg_valid, eg_ready, eg_sop, eg_eop, eg_mod, eg_data)
without driving any of it, so egress never waits for telemetry.

atw_tel_stage registers eg_head and the observed egress signals and hop
records of every port once on entry (2,280 flip-flops), and its units see
them one core cycle late. The buffer and the egress ports lie on other parts
of the device, and without the register their handshakes routed straight
into the ring write enables of the capture units, which was the worst
core_clk path of a whole-device route. Every observed signal takes the same
delay, so the order of descriptors, words and records is kept, and every
cycle count in this chapter is taken from the registered signals.

13.3 Capture and Staging
^^^^^^^^^^^^^^^^^^^^^^^^

Each capture unit has four staging slots. A copy takes the lowest-numbered free
slot, picked from the busy mask of the next cycle and taken a cycle after the
pick. The first pick is made at the descriptor, in whose next busy mask a slot
that ends in the cycle of the descriptor is already free, so a slot is never
held a cycle beyond its end. While every slot is busy the pick is made again in
every cycle, until a slot frees, the copy's first word or record arrives, or
seven cycles after the descriptor have passed. A copy can therefore take a slot
that frees up to six cycles after its descriptor, and its first word comes at
least seven cycles after the descriptor (below). A retry in which no slot
frees gives up a slot whose reports wait, if there is one, and the copy takes
it (below). A copy left without a slot has no event and no postcard, and
DIGEST_DROP counts. A slot holds report words 3
to 31, except that words 0 to 2 are formed by the report builder and the
verdict. The flow key and the arriving path elements are taken from the frame
bytes as they pass on the egress interface, following the header walk of the
lookup specification, section 3.1. A byte at or beyond eg_len reads as zero.
The key type, hop count and bad-shim flag come from the metadata, and a
testbench assertion checks that the header walk of the capture unit agrees with
them.

A copy's digest event is offered when its last word has passed, its metadata
has been read and its record has arrived. A copy with tel_cut set frees its
slot with no event and no postcard. The slot is freed when the report builder
has taken every report of the copy, or when the verdict discards it and no
postcard is due, and in either case not before its record has been written
to the staging RAM.

The life of a slot is summarized below.

==================================  ==========================================
Event                               Effect on the slot
==================================  ==========================================
Descriptor, a slot free or freed    Slot taken and metadata read
within six cycles                   requested one to seven cycles later
Metadata                            Key type, hop count and shim flags kept
Record                              Kept for words 3 to 6, hop latency and
                                    ingress port kept, postcard due when the
                                    sampler picks the copy
Record with tel_cut                 No event and no postcard. The slot is
                                    freed after the last word
Last word, metadata and record      Digest event ready
Event refused                       No digest report
Verdict                             Digest report due on release
Request taken                       Report outstanding until its rq_done
Capture and walk done, record       Slot freed
written, nothing due or
outstanding, event resolved
Retry of another copy, no slot      Slot given up to that copy if it is the
frees, slot can be given up         oldest that can be, its due reports
                                    dropped and counted in REPORT_DROP
==================================  ==========================================

A slot can be given up when its walk is done and its record written, its
event has been taken and its verdict has returned or the event was refused,
a report is still due and none is outstanding, and an older slot of the port
is not finished. A finished slot stays finished until it is freed, so a slot
behind an unfinished one has been behind it since it was taken and has never
passed the request offer. None of its reports can therefore be in the offer
registers, the request register or the builder, and the walk and record
writes of the next copy find no read of the slot in flight. The slot that the
port offers to the request register is never given up, so a port keeps
delivering its reports in copy order while its later copies lose theirs.

In a retry in which no slot frees, other than the last of the seven cycles,
the capture unit registers the oldest slot that can be given up and frees it
in the next cycle, whose retry picks it, so the copy takes it two cycles
after the retry. The first retry is one cycle after the descriptor, so the
take comes three to seven cycles after it. An older slot can finish in the
cycle in which the slot is freed, so the slot is kept out of the request
offer in that cycle. A copy whose first word or record comes in that cycle
still loses its slot, and a slot that frees on its own in that cycle can
leave the given-up slot unused. In both cases the given-up reports are still
dropped and counted. The unit registers the digest report and the postcard that were due, and
the stage adds those of all ports on rq_skip and rq_skip_postcard (section
13.5). The builder steps the sequence number once for each given-up report
and counts each in REPORT_DROP, and each given-up postcard in
REPORT_POSTCARD, so the reports leave a gap in the numbering like those
refused at the ordered buffer. Their events reached the digest unit, so
DIGEST_DROP does not count them. A simulation check in the capture unit
reports a slot given up while its request is offered, taken or read.

The slots of a port are served in copy order. Each unit keeps a 4 x 4 age
matrix in which a slot, when it is taken, marks every busy slot as older
than itself. The walk, the event offer and the verdict always pick the
oldest slot that qualifies. A slot may request only when its own record has
been written to the staging RAM and every older slot has its record and can
issue no further report, so that reports leave in copy order. Only one
report of a slot is outstanding at a time, and the second report of a copy
is requested after the rq_done of the first. The data read from a slot
therefore belongs to its one outstanding report, and the stage returns zero for words 0 to 2 and for every word from
the end of that report's content, which is word 7 + K in a postcard and word
7 + K + N in a digest report. K is 10 key words for IPv6 and 4 otherwise, and
N is the number of arriving records.

The words of a copy are written into a ring of sixteen 128-bit words in
distributed RAM as they are taken on the egress interface. A walker reads
one dword per cycle from the ring, skips the dwords that hold nothing
needed, and writes at most one report word per cycle into the staging RAM.
A ring word reaches the walker in the second cycle after it is written,
because the walker's ring test is a register (section 13.3, registers added
for timing).
It writes the destination and source to words 7 to 9 and tests bytes 12 and
13 for the VLAN tag without the metadata. It then waits for the metadata of
the copy in a cycle of its own, and jumps in the next cycle to the first path
or key dword, which was computed from the key type, hop count and shim flag
when the metadata arrived. The decision and the jump take one cycle each, so
that neither the metadata select nor the ring read is in the loop that picks
the next dword. The metadata test of the decision is a register, so the
decision sees the metadata one cycle after it arrives. Every later field is
placed from the metadata. An IP key
overwrites words 7 to 9. From the second cycle after the metadata arrives,
the words of a copy beyond the last one that its key can reach are not
written, so one word beyond that limit can still be written. The type field is at
T = 12 or 16 and the EtherType at E, both multiples of 4. The IPv4 and IPv6
fields start at 2 mod 4, so each of their report words is the upper half of
the previous dword and the lower half of the current one. A dword at or
beyond eg_len is available at once and reads as zero. The dwords visited are
listed below with e = E / 4, in the order visited.

==========  ==============  =================================================
Key         Dword           Action
==========  ==============  =================================================
All         0, 1, 2         Destination and source to words 7 to 9
All         3               VLAN tag test
All         T/4 + 1 + 4i    Path element of record i to word 7 + K + i, for
                            every arriving record
Layer 2     e               EtherType to word 10
IPv4        e, e+2, e+3     IHL, protocol, first half of the source
IPv4        e+4, e+5        Source and destination to words 7 and 8
IPv4        e+IHL           First half of the ports
IPv4        e+IHL+1         Protocol and ports to words 9 and 10, in two
                            cycles
IPv6        e+2             Next header
IPv6        e+3 to e+10     Addresses to words 7 to 14
IPv6        e+11            Next header and ports to words 15 and 16, in two
                            cycles
==========  ==============  =================================================

The ports are written as zero unless the protocol or next header is 6 or 17.

The staging RAM has one write port, and the walker always has it first. The
record of a copy is written at tel_rec_valid into a record store of eight
128-bit entries in distributed RAM, at its slot. A record of a copy without a
slot goes to entries 4 to 7, which are never read, so that the write enable
is tel_rec_valid alone. A record writer takes the lowest-numbered slot whose
record waits, one record at a time, and writes its words 3 to 6, one per
cycle, in the cycles in which the walker writes nothing. A slot is not freed
while its record waits, so its entry is not written again before it has been
copied. While the walker writes nothing, the words of a record are written
in the second to the fifth cycle after tel_rec_valid. The walker writes in at
most 16 consecutive cycles (15 path elements and the EtherType of a layer 2
key), so each word of a record waits at most 16 cycles for a free cycle, and
a record waits for at most three others. Only the request and the release of
the slot wait for the record. The event needs only its arrival.

The walker needs one cycle to start, four for the header, two for the
metadata decision and the jump, one per record and at most twelve for the
key. It never waits for a record. The metadata arrives at most 19 cycles
after the take, and at most eleven when the descriptor before on the port
came eight or more cycles earlier (section 13.1).

The slot of the next walk is picked one cycle ahead from the slots whose walk
has not started, and the walk takes the slot's length and ring base when it
starts. A copy that finds no other slot waiting is picked as its slot is taken.
An idle walker therefore starts in the cycle after the take, and a walk that
ends is followed by the next in the cycle after, as with a pick in the same
cycle. The pick is checked against the slot state when the walk starts. If its
slot was given up in that cycle (cut or lost), the next walk starts one cycle
later. A walk whose slot is given up stops after the step of that cycle, one
step later than the slot state allows, so it can write one more key or path
word of the slot. The next copy in the slot rewrites every such word before its
request. A slot that ends cleanly is freed only once its walk has ended, so
only a cut or lost slot stops a walk.

The ring accepts a word while fewer than 15 words are held, because its full
test is taken a cycle early. The key spans the ring words listed below,
counted from the word of its first visited dword to the word of its last.

==========  ===================  ============================================
Key         Dwords               Words, at most
==========  ===================  ============================================
Layer 2     e                    1
IPv4        e to e + IHL + 1     5, with IHL 15 (17 dwords)
IPv6        e + 2 to e + 11      4, behind a tag and a shim (dwords 7 to 16
                                 with no records)
==========  ===================  ============================================

The bound on the ring rests on the spacing of the descriptors of one port,
which the egress path sets. The buffer answers a request only after the last
word of the port's previous frame has been taken (Shared Buffer and Queue
Manager, sections 5 and 6). The MAC grants the next frame 19 + W - LEAD
tx_clk cycles after the start of the current one, with W at least 64 bytes,
and starts a frame no earlier than LEAD = 70 cycles after its grant (Egress
Path, section 3.1). A grant that is not held reaches eg_desc_valid no later
than 210 ns after it (Egress Path, section 3.2) and no earlier than 60 ns
after it (the two-flop synchronizer, eg_req two cycles after the grant pulse
and at least three cycles from eg_req to eg_desc_valid). Two descriptors of
one port are therefore at least 560 - 210 + 8 x 13 + 60 = 514 ns apart, which
is 51 core cycles.

The metadata arrives within eleven cycles of the take, which comes at most
seven cycles after the descriptor, and the decision sees it a cycle later, so
the jump comes within 7 + 14 = 21 cycles of the descriptor. After the jump the
walk takes one cycle per record, at most 15, and at most twelve for the key,
and it waits only for a word that has not yet arrived. A walk that does not
wait after the jump therefore ends within 21 + 15 + 12 + 1 = 49 cycles of its
descriptor, two below the spacing. The seven cycles of the take are chosen for
this bound. A walk that waits for its words after the jump ends a few cycles
after the last word it visits, and the next descriptor comes at least six
cycles after the last word of the copy (three cycles to the next eg_req, Egress
Path, section 3.3, and three more to eg_desc_valid). That case is not bounded
in cycles here.

When the walk of the copy before has ended by the descriptor, the ring holds
no word of an earlier copy when the words of a copy arrive. Until the jump
the walk holds word 0, and at most five words arrive in the 21 cycles,
because the first comes at least seven cycles after the descriptor and the
buffer grants one word in three cycles. After the jump
the walk holds the word of its current dword, at most the five words of a key
lie between it and the newest word, and of the words beyond the key limit
only the one of the cycle after the metadata can be written. At most seven
words are held, eight below the 15 at which the ring refuses a word.

A grant held behind the input of the frame before (Egress Path, section 3.1)
can bring a descriptor closer to the one before than 51 cycles, and the
arithmetic above does not cover that case either. A simulation assertion in
the capture unit therefore reports every descriptor that arrives while a
slot of the port still needs a walk, other than a walk that ends in that
cycle.

The record writes take only cycles that the walker leaves free, so none of
these counts depends on the records. The walker loses a cycle only in the
late start above, which follows a copy given up before its walk began. That
copy holds no ring words any more and its walk of at least five cycles is not
run, so the late start does not add to these counts. The extra step of a
walk that is given up is one that the walk would have taken in any case.

A word that would overwrite one still needed is not written, and its copy is
dropped like a copy without a slot: it has no event and no postcard, and
DIGEST_DROP counts once. This happens only when descriptors or words come
faster than the egress sends them. For example, a 288-byte layer 2 copy with
15 records that follows a 62-byte IPv6 copy on one port, both at one word per
cycle, needs 17 ring words. The walk starts it ten cycles after its first
word, once the IPv6 key of the copy before has been read, and then reads one
record word per cycle while one word arrives per cycle, so 15 words are held
when its 16th word arrives, and the copy is dropped. With keys of up to five
words, copies that follow each other closely can also fill the ring at one
word in two cycles, so the bound is taken from the descriptor spacing and not
from the word rate alone.

The eight capture units take turns, one cycle each, for the event arbiter,
and the request register visits them in turn in the cycles in which it is
free (section 13.5). Each unit registers the slot of its next event and the
slot that may request a cycle before it registers the event and request
offers, so an offer shows the slot state of two cycles before. A slot whose
event is due stays due until the take, and a simulation check reports a take
of an event that is no longer due. The take of a request reaches the unit
one cycle after the request register is loaded, and an offer can stay up for
three cycles after its take; an event offer stays up for one cycle after its
take. A unit is taken for an event only in its own turn, eight cycles apart,
and for a request no sooner than eight cycles after its last take, so none
of these delays can offer an event or a report twice. The stage reads the
metadata of an event a cycle after its take, from registered addresses. An
event is offered at most twelve cycles after it becomes ready, and taken in
the one cycle of its port's turn, with the latency sum of the metadata and
the hop latency of the record added in the stage. A refused event reaches
its port three cycles later, long before a verdict could.

DIGEST_DROP counts a copy without a slot when its record arrives without
tel_cut, a copy dropped by the ring when its slot is freed, and a refused
event. A copy is left without a slot only when no slot frees and none can be
given up within the seven cycles of its take, or when its first word or
record comes first. Each copy is counted at most once. A port can lose up to five copies
in one cycle (one without a slot and four slots freed after ring drops).
Every port registers the losses of a cycle and reports their count to the
stage a cycle later. The stage adds the counts of all ports and the refused
event into an 8-bit backlog and emits one pulse per cycle while the backlog
is not zero, so losses on several ports in one cycle are all counted. At the
buffer rate a port sends at most one copy in ten cycles, so the backlog does
not grow, and a simulation assertion reports an overflow.

A slot is held from the descriptor until it is freed. The hold of a 64-byte
copy with one report is summed in the table below, with R the round trip of
an event through atw_digest_top from dg_ev_valid to dg_vd_valid, W the wait
from the request offer to the builder's take, and C the report's length in
rows of four words (section 13.5).

=======================================================  ==============
Step                                                     Cycles
=======================================================  ==============
Last word (egress specification, section 3.2)            44
Record, the cycle after the last word                    1
Event offered, registered offer and turn                 12
Verdict                                                  R
Verdict at the unit, offer registered                    4
Builder wait                                             W
Report read, rq_done at the unit                         C + 3
Total for a released report                              64 + C + R + W
Total for a discarded report                             59 + R
=======================================================  ==============

R was measured in the digest testbench at 25 to 31 core cycles with the
pipeline idle (``make -C tests/unit/tel digest``, random case, pkt_clk at
62.5 MHz), 46 cycles at most in the hazard case and 73 cycles at most in the
noroom case, whose events arrive back to back. At line rate, 64-byte copies
on one port are 67.2 core cycles apart at 100 MHz. A copy finds no slot only
when the copy S places before it on the same port still holds its slot, so
with S slots no copy is lost while every hold stays at or below S x 67.2
cycles, which is 268.8 for four.

Every port has at most one request outstanding, and the request register
visits the ports in turn. The worst wait comes to a request offered while the
builder holds a report and the register has just passed its port. The
register then takes one report of each of the seven other ports before it
comes back, and each take waits for the report before it, so with C_max the
longest of these reports in rows

   W <= 8 C_max - 1

which is 31 cycles when every report is 16 words long, 47 at 24 words and 63
at 32 words. This holds whatever the load, because a port cannot queue a
second request behind its first. A port that keeps a request waiting is
therefore also taken at least once in every 8 C_max cycles.

The reports of one port are taken in copy order, so a copy can also wait for
the reports of the copies before it. With k reports per copy (two when the
copy is sampled for a postcard), the port keeps up with its copies only when
8 k C_max <= 67.2. When it does, the reports of a copy are taken within
W + 8 (k - 1) C_max of its own offer, and the copies before it add at most
J - (67.2 - 8 k C_max), where J is how much closer the offers of two copies
can come than the copies themselves. An offer comes 51 to 134 cycles after
its descriptor (the last word of a 64-byte copy at least 16 cycles after the
descriptor, the event at least 6 cycles after that and R at least 25), and
two descriptors can be 15 cycles closer than 67.2, the spread of the 60 to
210 ns from a grant to its descriptor, so J is 98 cycles. The hold is then
at most

   134 + 8 (k - 1) C_max + W + C + 3 + max(0, J - 67.2 + 8 k C_max)

At a sink port the record waits for the frame's start, so that a strip that
starts late takes its delay into the hop latency (Egress Path, section 3.5).
A frame that starts on time starts at most 500 ns after its descriptor,
because the start comes LEAD = 560 ns after the grant edge and the descriptor
at least 60 ns after it. The record follows the start by at most 48 ns, so it
arrives within 55 cycles of the descriptor instead of the 45 of the table,
which adds 10 cycles to the latest offer and to J. A strip that starts late
has its record the same time after its start, and the next copy at that port
is timed from that start, so the delay does not add up over copies.

The bound is given below for 64-byte copies at line rate with R = 73, every
port carrying the same reports, and the slots that it needs at 67.2 cycles
per copy.

====================================  ==  ==  ================  ================
Reports of each copy                  C   W   Hold, transit     Hold, sink
====================================  ==  ==  ================  ================
One of 16 words                       4   31  234.8, 4 slots    254.8, 4 slots
One of 16 words, a sampled copy       4   31  266.8, 4 slots    286.8, 5 slots
among unsampled ones
One of 24 words                       6   47  268.8, 4 slots    288.8, 5 slots
One of 32 words                       8   63  302.8, 5 slots    322.8, 5 slots
A digest report and a postcard,       4   31  298.8, 5 slots    318.8, 5 slots
16 words each
A digest report and a postcard,       6   47  No bound          No bound
24 words each
====================================  ==  ==  ================  ================

Four slots therefore hold every copy at a transit port whose report is one
of 16 words, sampled or not, and one of 24 words with no margin. Five are
needed by this bound for 32-word reports, for a postcard on every copy, and
at sink ports for all but 16-word reports of unsampled copies. A 64-byte copy
carries a 32-word report only at a sink port that strips at least 14 records
for an IPv4 or layer 2 key or 8 for IPv6. The bound is reached only when R,
the wait of every other port and the spacing of the descriptors are all at
their worst together. Within the cases the table gives enough slots for, the
bound excludes a copy that finds every slot busy. Beyond them such a copy
gives up the slot of an older copy whose reports wait, which loses those
reports whole with gaps in the numbering, as the requirements allow. The
bound does not cover ring drops and refused events, which DIGEST_DROP
counts.

Beyond 8 k C_max = 67.2 the builder falls behind until the ordered buffer is
full, after which a refused report takes one cycle and the wait shrinks
again. With 24-word reports and a postcard on every copy of all eight ports,
each port is taken once in every 48 cycles and needs two takes per 67.2
cycles. With the host draining 400 MB/s the buffer fills at three words per
cycle in about 2,730 cycles, in which each port falls about 12 copies behind,
so about 16 slots per port would be needed for every report to reach the
ordered buffer. With four, each copy that finds its slots busy gives up the
slot of an older copy whose two reports are decided and wait behind the
port's offered slot, so about 12 copies per port lose both reports in the
stage, counted in REPORT_DROP, before the loss moves to the ordered buffer.
Every copy keeps its event. A copy whose verdict discards it and that has no
postcard frees its slot after 59 + R cycles, which is 132 at most.

The staging RAM holds the 32-bit words of the four slots in four lanes of 32
words in distributed RAM. Lane k holds the words whose bits 1:0 are k, at row
{slot, word[4:2]}. A word is written into its own lane, one per cycle, and a
read gives the four lanes of one row. The read is registered with zero in
place of the row while rd_port names another port, which gives the zero that
the OR of section 13.5 needs, and registered once more before it leaves the
unit, so a row leaves the stage three cycles after rd_row. No word is
written while an outstanding report reads it, because the walk and the
record of a slot are complete before its request and the slot is taken again
only after its last rq_done, so the RAM needs no bypass. An EBR reads at most
36 bits per cycle, so four lanes in EBR would take four EBR per unit, 24
more than the image has free. The lanes take 64 DPR16X4 per unit in place of
the one EBR of a single 512 x 36 staging RAM.

The hop latency and ingress port of each slot are read only for the digest
event. They are kept in a 4 x 35 bit distributed RAM written with the record
rather than in registers, which saves about 130 LUT4 and 140 FF per unit.

Several per-slot fields are derived rather than stored. The content end and
length of a postcard follow from the key type, the first key dword is formed
at the metadata decision from the key type, hop count and shim flag, and the
key limit of the ring is kept only for the copy on the interface. The content
end of a digest report and its length in 8-word blocks are kept per slot,
formed when the metadata arrives, so that the request offer needs no adder
after its slot select. The mask of slots whose record waits is a register,
which keeps the decode of the queue off the walk and the request offer.

The sampler counts up and wraps to zero when the count plus one equals the
period. The count plus one is kept in a register of its own, a cycle behind
the count, so that the wrap test of a record is an equality with no carry
chain in the loop of the count. The count changes only at a record and in a
reduction, so the register is exact at every record, and a simulation check
compares the two there. A record that finds the count plus one above its period (after a
lower period was written) stores the count plus one and starts a
shift-and-subtract with that period, which takes the remainder in 16
cycles, one quotient bit per cycle from bit 15 down. A record comes 5 to 30
cycles after its descriptor (Egress Path chapter, sections 3.2 and 4.2), and
the descriptors of one port are at least 51 cycles apart (above), so records
of one port are at least 26 cycles apart and the reduction always ends
before the next record. A simulation check in the capture unit reports a
record that comes while the reduction runs.

The resources below were taken on commit 8d4572c by synthesizing
atw_tel_stage alone with yosys (read_verilog -DSYNTHESIS of atw_tel_meta,
atw_tel_capture and atw_tel_stage, then synth_ecp5 -top atw_tel_stage
-nowidelut -noflatten for the counts by unit, and the synthesis script of
flow/ooc.py for the flattened stage). The capture units differ by up to 28
LUT4 with the port number, and the largest count is given.

=========================  ======  =====  =====  ========  ===
Unit                       LUT4    CCU2C  FF     DPR16X4   EBR
=========================  ======  =====  =====  ========  ===
atw_tel_meta               634     16     759    6         9
atw_tel_capture            1,069   57     1,047  41        1
atw_tel_stage, own logic   732     28     405    52        0
atw_tel_stage, flattened   9,431   458    9,534  386       17
=========================  ======  =====  =====  ========  ===

In a capture unit the word ring takes 32 DPR16X4, the record store 32, the
hop latency RAM 9 and the staging lanes 64. The record store, which since
a44754a takes 32 DPR16X4 in place of a record queue of 512 flip-flops, and
the staging lanes account for most of the growth of the unit since this
table was taken. The largest parts of the logic are the dword select of the
ring, the dword formats, the record word select, the 4:1 selects of the slot
fields and the next-dword arithmetic.

The figures below compare the staging RAM in four lanes of distributed RAM
with a staging RAM in one EBR (commit 705397e). The units were synthesized as
above, and the flattened stage by the script of flow/ooc.py, whose nextpnr
runs gave the TRELLIS_COMB count.

==============================  ======  =====  ======  ========  ===  ============
Unit                            LUT4    CCU2C  FF      DPR16X4   EBR  TRELLIS_COMB
==============================  ======  =====  ======  ========  ===  ============
atw_tel_capture, one EBR        1,258   144    761     73        1
atw_tel_capture, four lanes     1,416   144    993     137       0
atw_tel_stage own, one EBR      723     28     2,787   52        0
atw_tel_stage own, four lanes   1,018   31     2,892   52        0
Flattened stage, one EBR        11,211  1,146  9,446   642       17   18,621
Flattened stage, four lanes     12,839  1,149  11,407  1,154     9    23,331
==============================  ======  =====  ======  ========  ===  ============

A DPR16X4 takes six TRELLIS_COMB, so the lanes cost the image about 3,070
TRELLIS_COMB in distributed RAM and about 1,500 LUT4 in their row selects,
the wider OR of the stage and the content masks, and they free 8 EBR.

The registers that were added for timing are listed below.

================  ============================================================
Register          Use
================  ============================================================
next_valid        A slot needs a walk, picked a cycle ahead
next_slot         That slot, the oldest of those whose walk has not started,
                  or the slot taken in this cycle
next_pick         The same slot one-hot, with which the walk start takes the
                  slot's length and ring base by an AND-OR
claimed           Set when the walk of a slot starts, in place of pdone and
                  the slot being walked for the pick
walk_done         The end of a walk, with walk_done_slot, which the slot
                  logic reads with pdone and which sets pdone a cycle later
iface_slot        Lowest free slot, with iface_has_slot, registered from the
                  next busy mask at the descriptor and while the take waits,
                  and taken in the next cycle
take_wait         The copy on the interface waits for its take, with
                  take_age the cycles since its descriptor
md_in_valid       With md_in_slot and md_in_fields, the metadata read,
                  registered in the capture unit rather than in atw_tel_meta
offer_pick        The slot that may request, a cycle before the request offer
staging_out       The staging row of the addressed port, registered from the
                  read of the four lanes, zero for any other port
wptr_walk         Copy of wptr for the ring test of the walker
ring_full         The ring holds 15 or 16 words, formed for each value of the
                  keep pointer (pos, or the base of the picked slot while the
                  walker is idle) and then selected
ring_dist         wptr_walk of the cycle before less pos less one, the ring
                  test of the walker (bit 4 clear: the word at pos is written)
ring_dist_base    The same distance from the walk's ring base, from which
                  ring_dist is formed after a jump
write_seen        The ring write of the cycle before, added to both distances
dist_owed         The write_seen of the cycle of a jump, which ring_dist
                  takes a cycle later
whole             Dword q lies wholly inside the frame length
partial           Dword q holds the frame end
beyond            Dword q lies wholly beyond the frame length
left              The frame length in dwords less q, against which the tests
                  after a step of one, two or four dwords are read
tests_vlan        The tests of the first path dword, and left_vlan its left,
                  a cycle before the jump
tests_ports       The same for the ports dword, with left_ports
tests_tagged      The same for the first key dword with and without the tag,
                  with tests_untagged, left_tagged and left_untagged, formed
                  from key_base_late, the first key dword less the tag
src               The source of the next dword, one-hot, registered from the
                  walk state that a step leads to
path_end          path_left is zero
split_ready       The metadata flag of the slot being walked, a cycle late
proc_key_type     With proc_left, proc_path and proc_end, the metadata fields
                  of the slot being walked, registered every cycle from the
                  slot arrays and read at the split. They load with meta,
                  which split_ready follows a cycle later
ring_pos          Copy of pos for the ring read, kept beside the ring
pos_vlan          The ring word of the first path dword, with pos_ports that
                  of the ports dword and pos_tagged and pos_untagged that of
                  the first key dword with and without the tag, registered
                  before their jump as their tests are
iface_stop        The interface copy takes no more ring words (lost, walk
                  done or past the key limit), from their next values
p1_format         The format of a walk write
p1_dword          Its dword, after the byte mask
p1_prev           The halfword before it
p1_proto          The protocol, with p1_ports_ok its port test. The report
                  word is formed from these in the write cycle
st_valid          With st_lane, st_row and st_data, the staging write and its
                  lane enables, registered once more next to the RAM. A
                  request waits for a write to its own slot here as in p1
lost_seen         With no_slot_seen, the copies lost in a cycle, registered
                  before drop_count sums them
sample_nonzero    The postcard count is not zero, loaded with the count
count_plus        The postcard count plus one, a cycle behind the count
evict_slot        The slot to give up, one-hot, registered a cycle before it
                  is freed
================  ============================================================

q, pos, left, ring_dist, whole, partial and beyond are loaded after a step from
values formed in parallel for each source of the next dword (the same dword,
one, two or four dwords on, the first path dword, the first key dword and the
ports dword), selected by src with an AND-OR, so that neither the walk decode
nor an adder or compare chain lies in front of them. The offer fields are
formed for every slot and combined with the one-hot offer pick by an AND-OR. A
simulation check in the capture unit compares every one of these registers,
src, claimed, the split fields, ring_pos and the ring full test with its
definition in every cycle of a walk, the jump targets' ring words through the
position of the next dword at every step, and the tag test on dword 3 of the
ring word with the test on the selected dword, and reports an offer pick with more than one slot. It also
compares sample_nonzero with the postcard count in every cycle. The stage bench
fails on any of these reports.

In atw_tel_stage, rd_data registers the OR of the eight staging rows,
meta_write, meta_row and meta_data register the metadata read for the event
RAM, and meta_valid, meta_port, meta_slot, meta_hop and meta_in_port hold a
taken event for the metadata read. In atw_tel_meta, turn_rd holds the read
index of the next port a turn ahead.


atw_tel_stage was placed and routed out of context with nextpnr-ecp5
(--85k, CABGA381, speed 8, --out-of-context, heap placer) on the netlist of
the synthesis script of flow/ooc.py, against a core_clk target of 133 MHz.
The static placer of flow/ooc.py does not converge on this unit. On commits
2af4ec4, 73f2a0c and 8d4572c the overlap of the RAM cells stayed at 35.3 %
while that of the logic fell below 5 %, and the runs were stopped after
about three minutes. Up to 2b497ad the unit met the target on no seed, and
faa5058 meets it on all three, as listed below. The first two columns are
from earlier runs.

=======  =========  =========  =========  =========  =========  =========  =========  =========
Seed     7687471    8fec726    2af4ec4    73f2a0c    8d4572c    75fd421    2b497ad    faa5058
=======  =========  =========  =========  =========  =========  =========  =========  =========
1        105.5 MHz  109.3 MHz  113.2 MHz  122.4 MHz  130.5 MHz  129.7 MHz  115.8 MHz  141.7 MHz
2        104.1 MHz  109.0 MHz  111.0 MHz  115.4 MHz  114.6 MHz  128.0 MHz  119.4 MHz  138.4 MHz
3        100.3 MHz  104.1 MHz  Not run    Not run    117.9 MHz  128.6 MHz  116.4 MHz  137.2 MHz
=======  =========  =========  =========  =========  =========  =========  =========  =========

On commit 8d4572c the worst paths of all three seeds ran in the walk of one
capture unit, from the walk state or pos through the ring test and advance
to the enables of the walk registers, with 5.7 to 6.8 ns of the 7.7 to
8.7 ns in routing. Commit 75fd421 registers those tests and the other paths
that followed them out of context in turn (the ring write enable, the
report word formats, the offer fields and the event pick). Its worst paths
run from the walk state through the decode of the next dword to pos and
its enable, and on seed 2 to the interface stop flag, seven to eight LUT
levels with 5.9 to 6.2 ns of the 7.7 to 7.8 ns in routing. The unit grew
from 9,431 to 10,680 LUT4 and from 458 to 794 CCU2C, mostly in the values
formed in parallel for each source of the next dword.

On 2b497ad, which takes a slot that ends in the cycle of the descriptor at
once, the worst paths ran from the slot flags through the same-cycle slot
select into the enables of the slot flags and into next_len, and from q
through the compare chains of the walk tests, seven LUT levels with about
three quarters of each path in routing. a44754a takes the slot a cycle after
the descriptor from a registered pick, which removes that select, and then
in turn removed the paths that followed it out of context: the shifting
record queue, whose 128-bit places took enables from the walk and the slot
state across the unit, the pick of the next walk, the walk decode in front
of pos, q and the walk tests, the compare chains of those tests, the end of
a walk into pdone and the metadata bus from atw_tel_meta into the slot
fields. It reached 138.7, 137.7 and 135.1 MHz. a869954 retries the take for
seven cycles and fell to 127.6 MHz on seed 1 through the pick of the next
walk into next_len, which faa5058 registers one-hot, with the length and
base of the slot selected at the walk start. The worst paths of faa5058,
7.05 to 7.29 ns, run from pos through the ring read and the tag test into
vlan_tagged (seed 1), from key_base_late through the adder and compare
chains of tests_tagged (seed 2) and from the walk registers through the
jump adders into pos (seed 3). Hold was not examined.

On 297b8b0 seed 1 gave 130.6 MHz through pos, the ring read and the select on
q into vlan_tagged, and on the whole device the worst core_clk path of seed 1
of run 25 ran from proc_slot through the slot-field selects and the hop
decrement into path_left. b062ecf registers the split fields, reads the ring
through ring_pos and tests the tag on dword 3 of the ring word. It gives
136.9, 140.2 and 142.3 MHz on seeds 1 to 3, and the worst paths of seeds 1
and 2 run through the jump adders into pos. In the table of every unit on
c95a056, seed 2 gave 131.9 MHz through the same adders into ring_pos. 533ab25
registers the ring words of the jump targets and gives 141.5, 140.0 and
142.3 MHz, with the worst path of each seed from wptr into the ring full
test.

The modulo sampler of 65d21cc adds 44 LUT4, 18 CCU2C and 36 flip-flops to
each unit. The stage gave 132.3 and 137.7 MHz on seeds 1 and 2, against
137.8 and 152.2 MHz before it, with the worst path of both seeds from
iface_slot through write_word into the enable of wptr and most of its delay
in nets that cross the die. Seed 1 misses 133 MHz by 0.7 MHz, and seed 3
gave 128.4 MHz.

With the staging RAM in four lanes of distributed RAM the stage gave 120.3
and 117.7 MHz on seeds 1 and 2, with the worst paths from the registered
tel_rec_valid and tel_cut through six LUT levels into drop_count and the slot
flags, and about 6.8 ns of each path in routing between two ends of the unit.
Registering the losses of a cycle before drop_count sums them (a030e66) gave
129.2, 135.8 and 132.1 MHz on seeds 1 to 3, with the worst paths still from
tel_rec_valid through six levels into the slot flags. The registered zero test
of the postcard count, sample_nonzero, takes the 16-bit compare off the
postcard decision of a record and gives 139.9, 144.1 and 144.6 MHz, with 5.0
to 5.5 ns of the 6.9 to 7.2 ns of each worst path in routing. Seed 1's runs
from read_high through the content end RAM and the lane tests into
read_kept, seed 2's through the walk of one unit into the tag test and seed
3's from wptr into the ring full test.

The first version of the give-up of a staging slot gave 120.5 and 118.8 MHz
on seeds 1 and 2, both through the sampler's wrap test, a carry chain and
seven LUT levels in the loop of the count, against 150.2 MHz on seed 1
before it. With the count plus one kept in count_plus it gave 131.2 and
128.9 MHz, seed 2 through the age pick of the slot to give up into the busy
mask and the free slot pick, nine LUT levels. With that slot registered a
cycle ahead (evict_slot) the stage gives 142.2 and 143.4 MHz, with the worst
path of both seeds from wptr into the ring full test.

13.4 Digest Event and Verdict
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

atw_digest_top takes events and returns verdicts in core_clk.

================  =====  =====================================================
Signal            Width  Meaning
================  =====  =====================================================
dg_ev_valid       1      An event is offered in this cycle
dg_ev_accept      1      The event is taken. Low while the event FIFO holds
                         27 of its 32 events or more (a registered room flag,
                         which can lag by five writes), while either side is
                         in reset or clears its tables,
                         and while admission at the ordered buffer is closed.
                         An offered event that is not taken is dropped and
                         counted in DIGEST_DROP
dg_ev_flow_hash   32     Flow hash
dg_ev_port        3      Egress port
dg_ev_in_port     3      Ingress port
dg_ev_path_crc    32     Path hash
dg_ev_latency     32     Total latency in ns
dg_ev_tag         8      {4'b0, port, bit 0 of the slot}
dg_vd_valid       1      A verdict is delivered in this cycle, never held
dg_vd_tag         8      Tag of the event
dg_vd_release     1      Issue the digest report
dg_vd_bin         6      Q(L)
dg_vd_new         1      No entry hit (report flag bit 0)
dg_vd_noentry     1      No entry placed (report flag bit 1)
================  =====  =====================================================

Every accepted event gets exactly one verdict, in event order, also across
a pkt_clk reset (section 13.7). A refused event gets none. Its slot no longer
waits for a verdict, so it is freed once its postcard, if one is due, has
been read, and DIGEST_DROP counts it once. The stage keeps the whole slot of
the offered event for the refusal. A verdict goes to the oldest slot of its
port that waits for a verdict and has bit 0 of the tag, because a port's
events are taken oldest first and verdicts return in event order. A verdict
for a port with no such slot is ignored. The digest
unit also drives one-cycle core_clk pulses for the counters of section 9
that it owns (DIGEST_EVENTS, REPORT_DIGEST, REPORT_SUPPRESSED, FLOW_NEW,
FLOW_EVICT, FLOW_NOROOM, BLOOM_ROTATE) and a count of 0 to 8 entries for
FLOW_AGED. The pkt_clk side carries these with the verdicts through one
FIFO, so they reach core_clk in the order they happened.

13.5 Report Requests
^^^^^^^^^^^^^^^^^^^^

atw_tel_stage hands finished reports to atw_report as requests, one per
report, in copy order within each port.

================  =====  =====================================================
Signal            Width  Meaning
================  =====  =====================================================
rq_valid          1      A request is offered
rq_ready          1      The request is taken
rq_port           3      Port of the staging slot
rq_slot           1      Bit 0 of the slot
rq_type           2      1 digest report, 2 postcard
rq_words          6      Report length in words, 8, 16, 24 or 32
rq_word2          32     Word 2 of the report
rd_port           3      Builder. Slot read address, port
rd_slot           1      Builder. Slot read address, bit 0 of the slot
rd_row            3      Builder. Row index r, words 4r to 4r + 3
rd_data           128    Stage. Row at that address, word 4r + k in bits
                         32k + 31:32k, three cycles later, registered in the
                         stage
rq_done           1      Builder. Pulse in the cycle in which the last row of
                         the request is addressed, with rq_done_port and
                         rq_done_slot
rq_clear          1      Builder. rst_core through a reset synchronizer and
                         two flops, which clears the builder and the request
                         register synchronously
rq_skip           5      Stage. Reports given up with their slots, 0 to 16,
                         each of which uses up a number, cleared by rq_clear
rq_skip_postcard  4      Stage. The postcards among them, 0 to 8
================  =====  =====================================================

The builder serves requests in the order it takes them, so reports of one
port are admitted in copy order. A digest report of a copy and its postcard
may be requested in either order.

The stage loads its request register from the ports in turn. In every cycle
in which the register is free (rq_valid low, or rq_valid and rq_ready both
high), it takes the offer of the port whose turn it is, if there is one, and
the turn passes to the next port. Between two takes of one port every other
port is therefore offered the register once, and a port is offered it again
no sooner than eight cycles after its take, which is longer than its offer
stays up (section 13.3).

rq_ready does not depend on rq_valid. It is low while rq_clear is high,
while an admitted report is being read, and after a closure of admission
that found a report in flight, until the builder has emptied (section 13.6).
The request register is cleared by rq_clear and by por_core, never by
rst_core directly, because the builder counts a drop from rq_valid and
rq_words, and the registers of the staging read are cleared by por_core
alone.
The request timing is given below for a report of L words, in cycles counted
from the cycle t in which rq_valid and rq_ready are both high.

===========  ========================================  ====================
Signal       Admitted report                           Dropped report
===========  ========================================  ====================
rd_port,     The request's slot from t + 1 until the   Unchanged
rd_slot      next request is taken
rd_row       r in cycle t + 1 + r for r = 0 to         Unchanged
             L/4 - 1
rd_data      Used in cycles t + 4 to t + 3 + L/4       Not used
rq_done      Cycle t + L/4                             Cycle t + 1
rq_ready     High again in cycle t + L/4               High in cycle t + 1
===========  ========================================  ====================

A report of L words therefore holds the builder for exactly L/4 cycles, and
reports follow each other without a gap. The last row is read in the cycle
of rq_done, so the stage may write a slot again from the cycle after its
rq_done. Read addresses outside the cycles above may be presented and their
data is ignored.

rq_slot, rd_slot and rq_done_slot carry bit 0 of the slot. The builder holds
one request at a time, and the rq_done of a request comes no later than the
cycle in which the next one is taken. The stage therefore keeps bit 1 of the
slot of the request taken last and joins it to rd_slot and rq_done_slot.

Each capture unit reads the row of its own staging RAM into a register and
holds zero when it is not addressed. rd_data is the registered OR of the
eight unit registers, masked for each lane by a content test that is delayed
to match, so it leaves the stage three cycles after the address without a
select across the units. The write stage of the builder therefore meets each
row three cycles after its address.

13.6 Report Builder and Ordered Buffer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

atw_report numbers every request in the cycle it takes it and decides its
admission at the same point. A report is admitted when its length does not
exceed the free words of the ordered buffer, and it is then written four
words per core cycle. Otherwise it is dropped without being read, REPORT_DROP
counts once, and its number is used up. The builder writes at 1,600 MB/s,
four times the 400 MB/s peak of the bridge bus, so reports beyond what the
bridge drains wait in the ordered buffer, and once it is full they are
dropped there whole, with a gap in the numbering. Every postcard request
taken counts once in REPORT_POSTCARD, whether it is admitted or dropped. The
words of a report are formed as follows.

=============  ==============================================================
Word           Contents
=============  ==============================================================
0              {0xA5, 6'b0 and rq_type, 7'b0 and the restart flag, 2'b0 and
               rq_words}
1              Sequence number
2              rq_word2
3 to L - 1     Staging slot words 3 to L - 1
=============  ==============================================================

The sequence number and the restart flag are held in core_clk. The number
steps at every request taken, admitted or dropped, and once more for every
report that rq_skip gives up while rq_clear is low. A given-up report counts
once in REPORT_DROP, and a given-up postcard once in REPORT_POSTCARD. The
postcards reach the counter through their own backlog of one pulse per core
cycle, beside the postcards taken. The restart flag is set by a core reset
(rq_clear) and cleared by the first admission after it.

The builder reads an admitted report as rows of four words, one row per
cycle (section 13.5). Each row reaches the write stage with its staging data
three cycles after its address, and there words 0 to 2 take lanes 0 to 2 of
the first row. The request's fields are carried along for those cycles,
because the next request can be taken two cycles after an admission. The
four words of a row are written in one cycle, one into each bank.

The ordered buffer holds 8,192 words in four banks of 2,048 x 36 bits, each
bank four EBR, so it takes 16 EBR. Address bits 1:0 select the bank and bits
12:2 the row within it. Every report is 8 to 32 words long and starts at a
multiple of eight words, so a row of the builder fills one address of all
four banks. Each entry holds the word, a first flag and a last flag, and two
bits are unused.
The write side in core_clk keeps a commit pointer and a reservation that ends
where the next report will start. The read side in bridge_clk fetches from the
RAM in two cycles into a four-word hold FIFO that drives the report input port
of the bridge (bridge specification, section 8). rpt_first and rpt_last are
the stored flags, and words leave back to back while rpt_ready is high.

A committed report is passed to bridge_clk only as a step of a Gray-coded
count of committed reports, taken one cycle after its last word has been
written. The
read side starts a report only when that count is ahead of the reports it has
started, and it learns the report's length from bits 5:0 of word 0, which
returns two cycles after its fetch, long before the last word is fetched. The
bridge side therefore sees whole reports only.

The free space is 8,192 words less the words from the read pointer, as seen in
core_clk, to the end of the last admitted report. The value used at admission
is one cycle old, which can only understate it. An admitted report holds the
builder for at least two cycles (an 8-word report), so the next take after an
admission sees the reservation that it made, and a dropped request, which is
taken in one cycle, makes none. No word is kept in reserve, so
all 8,192 words are usable and a report is refused only when fewer words than
its length are free, which leaves at most 31 words unused. During a host stall
the read pointer stands still. A stall of 125 us at 256 MB/s needs 8,000 words
(bridge specification, section 9), which leaves 192 words, or six of the
longest reports. The hold FIFO and the 64-word staging of the bridge port come
on top of that.

The clock crossings of the unit are listed below. Each bound is on the
routed delay from the source register to the first synchronizer flop, which
must stay below one period of the destination clock at its 133 MHz closure
target.

==========================  ==========  ==========  ===================  ======================
Signal                      From        To          Structure            Bound
==========================  ==========  ==========  ===================  ======================
Committed reports, 12 bits  core_clk    bridge_clk  Gray count in        7.5 ns, steps at least
                                                    atw_sync_bits        2 core cycles apart
Read pointer, 14 bits       bridge_clk  core_clk    Gray pointer in      7.5 ns
                                                    atw_sync_bits
Delivered reports, 12 bits  bridge_clk  core_clk    Gray count in        7.5 ns, steps at least
                                                    atw_sync_bits        8 bridge cycles apart
Buffer RAM data             core_clk    bridge_clk  Dual-clock EBR       Written at the edge
                                                                         that steps its count,
                                                                         read two bridge edges
                                                                         later at the earliest
Reader stop flag and core   either      core_clk    atw_sync_bits,       7.5 ns
buffer reset, as levels                             2 bits
Buffer and count resets     either      both        atw_reset_sync       Asynchronous assertion
==========================  ==========  ==========  ===================  ======================

The core side clears its pointers at once on rst_bridge or por_core. The
reader takes the same reset through its own two-flop synchronizer and is
cleared synchronously at the third or fourth bridge_clk edge, so that
rpt_valid, rpt_last and the delivered count never change at an arbitrary
phase of bridge_clk (bridge specification, section 11). It raises a stop
flag at its first cleared edge, the last edge at which the port can take a
word. The committed-count synchronizer has no reset, because the reader
stays cleared until the core side's cleared count has crossed, and the core
side holds its read pointer synchronizer in reset through the reader's
clear, so neither side acts on a pointer that steps back to zero. The counts
used for the drop accounting are cleared only by por_core and por_bridge.

Out of context, atw_report takes 507 LUT4, 105 CCU2C, 962 flip-flops, 9
DPR16X4 and 16 EBR (synth_ecp5 -nowidelut). nextpnr reaches 173.6 MHz on
core_clk and 186.4 MHz on bridge_clk with seed 1, against 133 MHz on both.
The routed delays of the crossing paths were not read from that run, and
the release run must confirm the bounds in the whole design.

The effect of each reset is summarized below.

===========  ================================================================
Reset        Effect
===========  ================================================================
rst_core     The builder runs on until rq_clear rises at the second or third
             core_clk edge after the assertion, and the builder and the
             request register are cleared at the next edge. rq_clear falls
             at the fourth edge after the release, and rq_ready is low while
             it is high. The reports in flight are abandoned without a
             count, numbering restarts at zero and the restart flag is set.
             Reports already committed stay in the buffer and are delivered
rst_bridge   Flush, numbering continues, described below
por_core,    Both sides and the drop accounting are cleared, and the buffer
por_bridge   is empty. rq_ready is low while rq_clear is high. Requests
             taken before the bridge side has left reset, and up to ten
             core cycles after, are numbered and dropped as after a
             rst_bridge release, and each counts in REPORT_DROP
===========  ================================================================

A core reset clears the staging rows and the offers of the capture units at
any phase of core_clk, so nothing read after the assertion may be committed.
A report commits one cycle after its last row is written, and only while
rq_clear is low. A row read after the assertion reaches that step at the
fourth edge at the earliest, when rq_clear is already high, so its report is
not committed and its words stay beyond the commit pointer. A request taken
before rq_clear rises is numbered in the old sequence and is either dropped
and counted in REPORT_DROP, or abandoned with the reports in flight.

A reset of bridge_clk alone has the following effects.

#. rpt_valid falls at the third or fourth bridge_clk edge after rst_bridge
   asserts, and no word is offered after that while it is asserted. A
   report counts as delivered when its last word is taken.
#. Both buffer pointers return to zero, which empties the buffer. The
   reports that were committed and not delivered, including a report cut at
   the bridge port, are counted in REPORT_DROP. The count is taken seven
   core cycles after both the core side's reset and the reader's stop flag
   are seen in core_clk, about 13 core cycles after rst_bridge asserts, and
   is then given as one REPORT_DROP pulse per core cycle. A full buffer
   takes about 1,024 such cycles.
#. A report in flight is read to its end, and rq_done is given as usual,
   but it is not committed. It counts in REPORT_DROP when its last row
   reaches the write stage. Admission stays closed for at least eight
   cycles, and the first row of a report taken before the closure reaches
   the write stage within three cycles of it, so every report in flight at a
   closure is cut. rq_ready then stays low until the builder is empty and the
   reservation has returned to the commit pointer, at most twelve cycles
   after the closure.
#. The builder keeps taking requests. Those taken while rst_bridge is
   asserted, and up to ten core cycles after its release, are numbered and
   dropped. When bridge_clk is stopped, the buffer stays closed until the
   clock runs and the release has passed.
#. Numbering continues, and no restart flag is set.

While admission is closed (a bridge_clk reset and the ten cycles after it,
power-up until the bridge side has settled, and a flush), atw_report drives
rpt_closed high in core_clk and no digest event is passed to the digest unit.
An event offered then is dropped and counted in DIGEST_DROP, like an event
refused by a full event FIFO. The flow table and the Bloom filter are
therefore never written for a report that could not be delivered, and the
flow's next packet raises the change again once the bridge is back. Without
this rule a flow first seen while the FX3 restarts (about 2.6 ms after
power-up) would get an entry and a Bloom key with its report dropped, and
would not be reported again until it changed.

REPORT_DROP has four sources that can meet in one cycle: a request dropped
at admission, the flush count, a report cut at its last word and the reports
given up in the stage. All four are added into one backlog count, which gives
at most one REPORT_DROP pulse per core cycle, so no drop is lost when they
meet. The backlog and the pulse register are cleared only at power-up and on
a PLL A loss. The backlog does not drain while rq_clear is high, so drops owed
by a flush that a core reset interrupts are counted after the reset.

Every number given out before and during the flush is therefore either
delivered or counted once in REPORT_DROP, so the gap in the numbering equals
the increase of the counter.

13.7 Digest Pipeline
^^^^^^^^^^^^^^^^^^^^

atw_digest takes one token per pkt_clk cycle. A token is an event from the
event FIFO, a maintenance token or an empty slot. The hashes, bins and Bloom
indices of an event depend on the event alone, so they are computed in five
stages before the token reads the RAMs, and the read-modify-write loop holds
only the lookup and the decision. The stages are listed below.

======  =========  ============================================================
Stage   Name       Work
======  =========  ============================================================
1       Hash       H, the key term of C, the path and hop term of the digest,
                   L - d and L + d
2       Bin        Q(L) and the two bins of the band
3       Digest     D(Q(L)) and D of both band bins, C
4, 5    Index      g(0) to g(7)
6       Issue      Both candidate sets to the eight way RAMs, g(i)[13:4] to
                   partition i of both banks
7       RAM        EBR read. Sets, tags, band digests and Bloom indices
                   compared with the four tokens ahead
8       Compare    EBR output register. Tag and band compare per way, replay
                   of the writes of the tokens two to four ahead
9       Decide     Replay of the write of the token directly ahead, hit, Bloom
                   test, placement, insert and rotation
10      Write      RAM writes, verdict and counts into the verdict FIFO
11, 12  History    Writes kept for the replay
======  =========  ============================================================

Each way of the flow table is four 2,048 x 9 EBR. The slice that holds the
age also holds tag[17:11], as shown below, so an age refresh and a sweep
write that slice alone with the tag bits they already know, and no write ever
needs the stored digest.

=======  ====================  ================================================
Slice    Entry bits            Written by
=======  ====================  ================================================
3        age, tag[17:11]       Every write
2        tag[10:2]             Placement and a reported change
1        tag[1:0], dig[15:9]   Placement and a reported change
0        dig[8:0]              Placement and a reported change
=======  ====================  ================================================

A token reads its sets and Bloom words in stage 6, and its writes land at the
end of stage 10. Its RAM data therefore lacks the writes of the four tokens
ahead of it, including the write that falls on the edge of its own read, for
which the EBR read data is not defined. These writes are replayed, oldest
first, in stage 8 for the tokens two to four ahead and in stage 9 for the
token directly ahead. Only precomputed fields are compared, in stage 7, so
the replay in stage 9 is a select per way.

* A way written by a token ahead in the same set of the same table takes the
  age that the writer wrote. A full write also supplies the tag comparison
  (the writer's tag against this token's) and the band comparison (the
  writer's new digest against D of this token's band bins).
* A Bloom insert ahead in the same bank sets this token's bit of partition i
  where g(i) is equal. Where g(i)[13:4] is equal, this token's word of the
  active bank is the word written by the youngest such insert, which already
  holds the bits of every older write, so that the word written back keeps
  them all.

Every write is computed from the token's own fields and its view of the
entry after the replay, and that view holds every write ahead of it, so no
update is lost. The result equals processing the events one at a time. An
event sees the table and the filter after the event directly ahead of it,
whether that event is for the same key, another key in the same set, or a key
that shares a Bloom word. A rotation made by a token takes effect for the
token directly behind it.

A maintenance token sweeps one set of both tables, scrubs one word of every
partition of the active bank, or both. While either is due, a maintenance
token takes every slot in which no event is waiting and at least every other
slot. Events then still get 31.25 M slots/s, and 62.5 M otherwise, against
the 11.9 M/s of the Budgets chapter, section 4. A sweep token reads set s of
both tables and writes age - 1 into every way of non-zero age. A sweep pass
is 2,048 tokens in set order and takes 2,048 to 4,096 cycles. A sweep that
falls due while a pass is still being issued starts when that pass has
issued its last set, and further expiries in that time are merged into it.
A FLOW_SWEEP below the pass time therefore lengthens the sweep period to the
pass time.

A Bloom word is 17 bits in a 1,024 x 18 EBR: the 16 filter bits and a
generation bit. A word reads as zero for test and insert unless its
generation equals that of its bank. A rotation inverts the generation of the
newly active bank, so the whole bank reads as zero from the next token on,
which is the instant clear of section 5. The scrub then rewrites each of the
1,024 words of that bank with the bank's generation. It keeps the bits
inserted since the rotation, which reach it through the bypass like any
insert, and it ensures that no word from before the rotation can match again
after the next inversion. A clear that wrote zero at a clear address would
erase the bits that an insert had written above that address during the
clear, and masking by address cannot tell such a word from an old one, so
the generation bit is used instead.

The scrub must end before the bank is inverted again. A timer rotation
therefore waits until the last scrub token has written, which is between
1,035 and about 2,060 cycles after the previous rotation, and a
BLOOM_INTERVAL below that is stretched to it. An insert rotation cannot come
that early, because it needs 8,192 inserts, and a simulation assertion in
atw_digest reports one that does. When an insert rotation and a timer
rotation fall on one token, one rotation is made and counted. The interval
timer and the sweep timer count from the end of the clear below.

After rst_pkt is released, the unit writes age zero to every way of every
set and a zero word of generation zero to every Bloom word, for 2,048 pkt_clk
cycles (32.8 us at 62.5 MHz). Bank 0 is then active with no inserts counted.
Until the clear has ended dg_ev_accept is low. Events that were in the event
FIFO or the pipeline when rst_pkt was asserted are lost. Their tags are kept
in core_clk, in a 32-entry queue that pairs tags with verdicts by order. From
the first core cycle in which the verdict FIFO shows the flush of its pkt_clk
side until the tables are ready again, every tag still held gets a verdict
with release, bin and flags zero. The ready flag of the tables alone does not
start the discards, because it can fall a cycle before a verdict from before
the reset has crossed. Every accepted event therefore still gets
exactly one verdict. A lost event counts in neither DIGEST_EVENTS nor
DIGEST_DROP.

A rst_core empties both FIFOs and the tag queue. Tokens already in the
pipeline still update the tables, but a synchronized copy of rst_core clears
their verdicts and counter pulses, so that no verdict of an event from before
the reset reaches core_clk. An event taken from the event FIFO before its
flush reaches the pkt_clk side, two or three pkt_clk cycles after the
assertion, is such a token. The tables are kept.

dg_ev_accept does not depend on dg_ev_valid. It is low while the event FIFO
holds 27 of its 32 events or more by its registered fill count, while
either side is in reset, from at most four core cycles after the assertion
of rst_pkt, which the core_clk side sees through two flops, during the clear
and while 31 events are awaiting their verdicts. An event accepted in those
four cycles is lost with the flush and gets a discard verdict. The tag queue flag is registered from a count of
30, so one more event can follow it and the count stops at 31. A simulation
check reports a count above 31. The verdict FIFO has no backpressure. At most
one entry is written per pkt_clk cycle, a verdict, an aged count or a
rotation, and one is read in every core_clk cycle in which one is visible. An
entry holds its slot for the write pointer register, two core_clk
synchronizer flops, the read, and two pkt_clk flops on the way back, at most
about 80 ns or five pkt_clk cycles, so its 16 entries never fill. A
simulation assertion in atw_digest_top reports an entry written into a full
FIFO.

The crossings of the unit are listed below. Each bound is on the routed delay
from the source register to the first synchronizer flop, below one period of
the destination clock at its closure target, or of the faster clock for a
Gray pointer.

==========================  ========  ========  ========================  ====================
Signal                      From      To        Structure                 Bound
==========================  ========  ========  ========================  ====================
Digest events, 102 bits     core_clk  pkt_clk   atw_async_fifo, 32        7.5 ns pointers,
                                                entries, Gray pointers    12 ns data
Verdicts and counts,        pkt_clk   core_clk  atw_async_fifo, 16        7.5 ns
18 bits                                         entries, Gray pointers
cfg_switch_id,              core_clk  pkt_clk   atw_sync_bits, 80 bits,   12 ns
cfg_bloom_interval,                             quasi-static
cfg_flow_sweep
rst_core                    core_clk  pkt_clk   atw_reset_sync, verdict   Asynchronous
                                                clear                     assertion
Tables ready                pkt_clk   core_clk  atw_sync_bits, cleared    Level, low for the
                                                by rst_core               2,048-cycle clear
FIFO flush levels           either    both      atw_sync_bits inside      7.5 ns, held 15
                                                atw_async_fifo            cycles
==========================  ========  ========  ========================  ====================

atw_digest_top was synthesized alone by yosys (synth_ecp5 -nowidelut) from
the whole file set and placed and routed out of context by nextpnr-ecp5 for
the LFE5U-85F-8 in CABGA381, with the static placer, 83 MHz on pkt_clk and
133 MHz on core_clk. The run is ``flow/ooc.py --units atw_digest_top`` on
seeds 1 and 2, repeated with ``--seeds 3 4``. The results are listed below.

=========  =============  =============
Seed       pkt_clk Fmax   core_clk Fmax
=========  =============  =============
1          115.7 MHz      141.7 MHz
2          119.6 MHz      139.3 MHz
3          107.0 MHz      168.9 MHz
4          114.2 MHz      160.6 MHz
Target     83 MHz         133 MHz
=========  =============  =============

The critical path of pkt_clk on seeds 1 and 2 runs from the stage 9 compare
results (s9_ahead_set, s9_ahead_tag) to the next age of the write stage. The
crossing paths have a delay of 1.11 ns at most in both directions on seeds 1
and 2. Hold was not examined. The resources of the same netlist are listed
below.

==============================  ==========  ==============================
Item                            Result      Estimate
==============================  ==========  ==============================
LUT4 after synthesis            4,069       4,000 (requirements)
CCU2C after synthesis           212
TRELLIS_COMB after placement    4,829
Distributed RAM (DPR16X4)       35
Flip-flops                      3,918
EBR                             48          24 (requirements)
==============================  ==========  ==============================

The 48 EBR are the 32 of the flow table and the 16 of the Bloom filter that
sections 4 and 5 require. The LUT count exceeds the estimate by 2 %. The
largest parts of the logic are the bypass, which compares each token with
four tokens ahead on sets, tags, digests and 14-bit Bloom indices in eight
partitions, the band compares of the eight ways and the Bloom word picks of
stages 8 and 9.
