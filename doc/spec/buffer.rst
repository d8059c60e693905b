Shared Buffer and Queue Manager
-------------------------------

1 Design
~~~~~~~~

The buffer unit (``atw_buffer``) stores every frame from the ingress bus once,
in 64-byte cells of a 96 KB shared store, and hands out copies of it to the
eight egress ports. It holds 32 class queues (eight ports by four classes), a
scheduler per port, and a reader per port that streams the frame's words
through one eight-way arbiter on the single read port of the store. The free
list and the reference counts live in pkt_clk. Everything else runs in
core_clk.

The main sizes are listed below.

==========================  ==========  =======================================
Item                        Value       Derivation
==========================  ==========  =======================================
Cells                       1,536       96 KB / 64 bytes
Words per cell              4           64 bytes / 16 bytes
Store word                  144 bits    128 data bits and one even-parity bit
                                        per byte
Frames per class queue      128
Frames awaiting a result    32          pending queue depth
Prefetched cells            64          one more than a 4,032-byte frame
Reference count             4 bits      at most eight copies
==========================  ==========  =======================================

The store is built as three rows of sixteen 2048x9 EBR. Each EBR holds one
byte lane and its parity bit, so a row is 2,048 words and the read side needs
only a three-way row select. The plan's arrangement of twelve rows of four
512x36 EBR uses the same 48 EBR but needs a twelve-way select of 144 bits.
With the same RAM model, synthesis gave 3,214 LUT4 for the twelve-row store
and 735 for the three-row one. The word width, depth and parity are
unchanged.

2 Ports
~~~~~~~

The ingress bus, lookup result and egress interface follow
``internal.rst``, flattened with port 0 in the lowest bits. The remaining
ports are listed below. All are in core_clk.

======================  =====  ===============================================
Signal                  Width  Meaning
======================  =====  ===============================================
cfg_reserve_cells       11     Cells every egress port may always hold
cfg_alpha_shift         3      Shared threshold shift, see section 4
cfg_drr_quantum0..2     12     DRR quantum of classes 0 to 2, in bytes
cfg_parity_inject       1      Pulse. Invert the parity bit of byte 0 of the
                               next word written
free_cells              11     Cells not held by any frame. Reads 0 while the
                               buffer is flushed
queue_cells             88     Cells queued for port p in bits 11p+10:11p
ev_ing_nocell           1      Pulse. A frame was dropped without a cell
ev_ing_notready         1      Pulse. A frame was dropped because its result
                               had lk_notready set
ev_cong_drop            32     Pulse in bit 4p+c. A copy for port p, class c
                               was refused at admission. Decoded from the
                               enqueue stage registers
core_stopping           1      Core reset notice, one cycle after the CONTROL
                               hold rises
ev_queue_flush          8      Pulse in bit p. Copies queued for port p were
                               discarded by a flush or a core_clk reset
ev_queue_flush_count    96     Copies discarded, in bits 12p+11:12p, valid
                               with ev_queue_flush
ev_ing_reset            1      Pulse. Frames not yet queued were lost to a
                               core_clk reset
ev_ing_reset_count      10     Frames lost, valid with ev_ing_reset
======================  =====  ===============================================

por_core clears only the registers that report discarded copies and lost
frames and the flops that sample their counts, which must outlive a core_clk
reset. por_pkt is
taken but not used.

3 Ingress and Cell Allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress bus is registered once. At the first word of a frame the writer
computes the cells it needs, ceil(ing_len / 64) and at least one, and accepts
the frame only if all of the following hold:

* the buffer is not flushed (section 9),
* the prefetch queue holds more cells than the frame needs,
* the pending queue of frames awaiting a result has room.

The prefetch check is made one cycle ahead, so it keeps one cell of margin
for a pop in that cycle. A frame longer than 4,032 bytes is therefore never
stored, which is far above the 2,048 bytes that the RX MAC passes. Cells move
from the allocation queue into the prefetch queue on a registered space
flag.

The head tap for telemetry (ing_head_valid, ing_head_stored, ing_head_cell)
pulses once for every frame end on the ingress bus, registered, in the cycle
after the frame's last bus word, while the writer still handles the word
before it. The stored flag is therefore formed with the flush state of that
cycle; if a flush begins in exactly the next cycle, the writer refuses the
frame at its last word and the tap still reads stored. A one-word frame,
which the RX MAC never passes, gives its pulse one cycle later from the
writer's own decision. eg_head carries the head cell with each descriptor.

An accepted frame is written one word per cycle, four words per cell, taking
cells from the head of the prefetch queue. A refused frame is not written and
is counted on ev_ing_nocell when its lookup result arrives. Words beyond the
cells reserved from ing_len are discarded. The stored length is the measured
length of the frame, or ing_len when words were discarded, so that the reader
never walks past the last cell.

Parity is generated per byte on the way in (even parity, so the parity bit is
the XOR of the byte). A cfg_parity_inject pulse inverts the parity bit of
byte 0 in the first stored word that is on the ingress bus in the cycle of the
pulse or later. Pulses before the same stored word mark that word once. The
reader flags that word on eg_perr and passes its data
unchanged.

The store address of a word is {cell, word in cell}, 13 bits, and address
bits 12:11 (cell bits 10:9) select the row, so cells 0 to 511 are in row 0,
512 to 1,023 in row 1 and 1,024 to 1,535 in row 2. Byte lane l of the word
is frame byte 16 w + l of word w, held with its parity bit 128 + l in EBR l
of the row. The free list hands out cells in order from cell 0 after a
rebuild until it wraps, and a frame takes ceil(ing_len / 64) cells, so the
frames sent before a given frame decide its row. The injection reaches lane
0 alone, so the tests that hit the other lanes move the error in the row's
RAM from the testbench (section 12).

The cells of a frame are not linked by the writer. The free list is a linked
list through a link RAM, and the allocator pops cells in list order, so
consecutive cells of one frame are already linked by the free list itself.
The prefetch queue and the allocation queue keep that order, and no cell is
ever skipped, so the chain of every stored frame is valid as soon as it is
written.

4 Lookup Results and Admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame that ends on the ingress bus, stored or not, gets a sequence
number and, when stored, an entry in the 32-deep pending queue. Lookup results
are queued and matched to frames by counting. A result is processed only after
its frame's last word has been written, so a frame is never enqueued before it
is complete. A result whose frame has no entry, or whose entry has no cells,
is finished in one cycle. A result for a frame with cells goes through a
three-cycle admission pipeline (match, admit, enqueue). The admit stage
registers one bit per port straight from its comparison, and the copy count
and the choice between keeping and freeing the frame are formed from those
bits in the enqueue stage. The stage registers load in every cycle and are
read only under their valid flags. Admission handles 33 M stored frames per
second against at most 25 M frames of 60 bytes or more on the ingress bus.
The result queue holds 64 results, which covers a burst at one result per cycle,
because at most 32 of them can belong to frames with cells.

A result is handled as listed below, in order of precedence.

==============================  ==============================================
Case                            Outcome
==============================  ==============================================
lk_notready set                 Frame dropped and its cells freed. Counted on
                                ev_ing_notready
Frame without cells             Counted on ev_ing_nocell
lk_dest zero                    Frame dropped and its cells freed, not counted
Otherwise                       Each copy is admitted or refused as below
==============================  ==============================================

A copy of a frame of n cells for port p and class c is admitted when both
conditions hold:

* queue_cells(p) + n <= cfg_reserve_cells + (free_cells >> cfg_alpha_shift),
* class queue (p, c) holds fewer than 128 frames.

A refused copy raises bit 4p+c of ev_cong_drop. The reference count of the
frame is the number of copies admitted. When no copy is admitted the frame's
cells are freed at once. A frame with one copy sends no count to pkt_clk and
its reader frees it directly, which saves the pkt_clk work of a count for the
common unicast case.

With cfg_alpha_shift at 1 and one port congested, that port settles where
Q = R + (1,536 - Q - H) / 2, with R the reserve and H the cells held by the
other ports, so it holds at most (1,536 + 2R) / 3 cells (528 with the default
reserve of 24 and an empty buffer otherwise).

5 Queues and Scheduler
~~~~~~~~~~~~~~~~~~~~~~

Each port has a 512-entry queue RAM split into four class queues of 128
entries, plus a head entry for each class. An entry holds the head cell,
length, ingress port, ingress stamp and cell count of the frame, and a flag
that is set when the frame has more than one copy. The four head entries are
held in a distributed RAM of four words, which the dequeue reads by class,
and the head lengths of classes 0 to 2 are also held in registers for the
scheduler. An empty head entry is refilled from the queue RAM in three
cycles, one class at a time.

A request on eg_req is held until it is answered. It is answered only after
the last word of the port's previous frame has been taken on eg_valid and
eg_ready, so a descriptor never overlaps the words of the frame before it.
The scheduler then serves class 3 whenever its head entry is in place.
Otherwise it runs deficit round robin over classes 0 to 2, one class visit
per cycle, as follows:

* a class that is empty or whose head entry is not yet in place is passed
  over in the same cycle, with no visit and no deficit change,
* a class whose deficit covers its head frame's length is served and the
  length is subtracted, and the pointer stays on it,
* any other class has its scaled quantum added, and the pointer moves to the
  next class.

The deficit of an empty class is cleared. A class whose head entry is being
filled keeps its deficit and takes its turn once the entry is in place, so
the scheduler never waits on a refill while another class can be visited.

The quantum added is the register value times 2^s, with one s for all three
classes. s (0 to 10) is the smallest value for which the smallest of the
three quanta times 2^s is at least 1,024 bytes, and a quantum of zero is
taken as 1 byte. One factor keeps the ratio of the quanta, so the class
shares are those of the registers, and with the register defaults s is 0.
Each turn of a class adds at least 1,024 bytes to its deficit, so small
quanta interleave the classes in bursts of a kilobyte or more rather than
frame by frame. The scaled quanta and s are registered from the
configuration in two stages, and the scaled quanta are kept in every port,
so that no shifter lies in the scheduler's path. A deficit stays below the
longest frame plus the largest scaled quantum, 2,044 + 4,095 x 1,024 bytes,
and is held in 23 bits.

The visited class is the first class with its head entry in place at or
after the pointer, which is held one-hot, and it is found from registers in
the same cycle. The decision compares the deficit of every class with its
head length at once and picks the result with the visit flags. A deficit of
4,096 bytes or more covers every frame, so each compare takes the low 12
bits and an OR of bits 22:12. A simulation check stops the run if the
pointer is not one-hot.

eg_none is given when all four class queues are empty. On eg_desc_valid,
eg_qdepth is the cell count of the class queue including the frame being
dequeued. It cannot exceed 1,536, so it never saturates. queue_cells(p) and
the class count drop by the frame's cells one cycle after eg_desc_valid.

6 Read Arbiter and Egress Stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reader of a port issues one read request per word. The requests are
registered, and the arbiter gives each port its own slot, one cycle in
eight. The slot register is a one-hot ring that reset sets to port 0 and
that rotates by one port in every cycle. In its slot the owner is granted
whenever its registered request is high. A slot whose owner does not
request is given to a spare port, so a port that reads alone is not held
to its own slots.

A port is ready when its registered request is high and it was not granted
in either of the two previous cycles, because for two cycles after a grant
its request register still shows the word already granted. A spare cycle
can go only to a ready port whose own slot is three to seven cycles away,
that is, to ports O + 3 to O + 7 for owner O. Among those the first ready
port from O + 3 on is granted. The spare window and the order are kept in
rings that rotate with the slot register, so the choice is a fixed AND-OR
of the ready bits.

The bounds follow from the logic as below, with port P granted in cycle t.

* The grant is registered in the reader in cycle t + 1, the reader moves to
  its next word at the end of that cycle, and the request for that word is
  in the request register from t + 3.
* P never receives a spare cycle in the two cycles before its own slot, and
  its previous slot is eight cycles earlier. P is therefore ready in its own
  slot whenever its registered request is high, and is granted there.
* After a grant at t, the next slot of P lies between t + 3 and t + 8,
  because a spare grant is never given in the two cycles before the slot
  and an own grant is followed by the next slot at t + 8. The request for
  the next word is registered from t + 3, so a port that keeps requesting
  is granted again at most eight cycles after every grant, whatever the
  other ports do. Spare grants only make the gap shorter.
* A request that reaches the request register in cycle r is granted in the
  first slot of its port at or after r, by r + 7, or earlier in a spare
  cycle. Counted from the cycle in which the reader raises it, that is at
  most eight cycles.

The rates that follow are listed below, with a word of 16 bytes.

=====================================  ====================  =============
Case                                   Words                 Rate
=====================================  ====================  =============
Port among eight that keep requesting  At least 1 in 8       200 MB/s
                                       cycles
Port that reads alone                  2 in 8 cycles, gaps   400 MB/s
                                       of 3 to 5 cycles
Store read port, all ports             1 per cycle           1.6 GB/s
=====================================  ====================  =============

A port that reads alone settles into a grant in its own slot, another three
cycles later as a spare, and a wait of five cycles, because the two cycles
before its slot are closed to it. The round-robin arbiter that the slots
replaced gave such a port one word in three cycles and could leave a busy
port 10 cycles between words. A port at 1 Gb/s needs one word every 12.8
cycles. The egress path is sized for the bound of 8 cycles (Egress Path
section, Back-to-back frames), and the faster rate of a port that reads
alone shortens the start of frames at a sink port that strips a stack
(Egress Path section, Lead).

The arbiter is the module ``atw_buf_arbiter``. Two simulation checks in it
stop the run when a registered request stays high for eight cycles without a
grant, and when a slot owner was granted in one of the two cycles before its
slot or more than one port is granted.

The same properties are proven on the RTL by ``tests/formal/arbiter``, which
``make unit`` runs. Its harness leaves rd_req free after a reset in the first
cycle, counts the slot owner itself, keeps copies of the registered request
and of the last two grants, and counts the cycles in a row in which a
registered request went without a grant. The design is read with the
SYNTHESIS define, as in synthesis, so the simulation checks and the worst
pattern below are not part of the proven logic. The assertions are listed
below, each checked in every cycle outside reset.

===============  ============================================================
Property         Assertion
===============  ============================================================
Request bound    No registered request goes eight cycles in a row without a
                 grant
Slot lead        The slot owner was granted in neither of the two cycles
                 before its slot
One grant        At most one port is granted in a cycle
Requested word   A grant goes only to a port whose registered request is
                 high and that was granted in neither of the two cycles
                 before
Own slot         The slot owner is granted whenever its registered request
                 is high
===============  ============================================================

The proof is a k-induction (smtbmc with Yices) of depth 10. The harness also
asserts that every ring equals its reset value rotated by the owner count and
that the request and grant registers equal its copies, which excludes ring
states that no reset reaches. A broken request bound shows only after seven
cycles of waiting, so the induction needs seven steps. It is undecided at a
depth of 6 and passes at 7 to 10, so depth 10 leaves three steps to spare.
The planted fault M010 (before2 held at zero) fails the proof on the ring
assertion, and with the ring assertions taken out a bounded check from reset
fails it on the one-grant property.

A simulation run can put every reader at its bounds at once. The plusarg
``atw_worst_grant``, read only outside SYNTHESIS, makes the arbiter withhold
every spare grant, so that each port is granted in its own slot alone, and
makes every port hold its answer to 17 cycles after eg_req for a descriptor
and 16 for eg_none, the bounds below for every value of the quanta. The
reader does not request before its descriptor is out. The scheduler still
decides at its usual time, because a decision held in the scheduler would
be changed by a frame enqueued during the hold. An answer that comes later than its bound is
not held, and the testbench counts it. The wait for the first grant then
follows the slot phase and reaches 7 cycles on about one frame in eight. The
top-level case worst_grant_backlog runs with it (Top-Level Verification,
section 6). The plusarg ``atw_answer_bound`` holds the answers in the same
way but keeps the spare grants, so that a port that reads alone waits at
most 2 cycles for its first grant. The case strip_three_records runs with
it (Egress Path section, Lead).

The grant is registered in every reader, next to the state it enables. No
grant can reach a reader whose request was low in both of the two previous
cycles. The flagged words that complete a frame cut by a flush (section 9)
are pushed only in that state, so their push does not look at the grant.

When it reads word 0 of a cell, the reader also reads the cell's link from
the core-side copy of the link RAM, and the link returns long before word 4
can be requested. After the grant, a read takes six cycles: address select,
address register, EBR read register, EBR output register, row select, and
the write into the port's eight-word output FIFO, which drives eg_valid. The
EBR output register is the DP16KD's own (REGMODE_B OUTREG), placed by hand in
``atw_buf_row``, because yosys maps none. With a fabric register in its
place, the EBR's 4.25 ns clock to output and the route to that register made
the worst core_clk path of seed 1 of run 23 (347bb26, 0.060 ns short,
``runs/pnr-full-20.rst``). The row select register takes the addressed row
in an AND-OR with one-hot row flags, registered beside the output registers
and repeated for each copy and byte lane so that each flag drives nine bits.
The row select register is built twice, one copy for ports 0 to 3 and one
for ports 4 to 7, so that no data bit drives more than four FIFOs. Parity is
checked per byte lane on each row's output register, and the sixteen lane
flags of the addressed row are registered with the data and combined in the
FIFO write cycle. The output FIFO stores the data, the last-word flag and the
parity flag of each word. It never holds words of two frames, because a
descriptor waits for the last word of the previous frame, so eg_sop and
eg_mod are driven from registers of the reader. A reader requests only while
its FIFO and the words in flight leave room. The words granted and not yet
taken are counted in a register of their own, and the flags for the last
word, for words left and for a link to read are updated with the count of
words still to read, so that no adder lies between the reader state and its
request or release.

A copy is released when the grant for its last word reaches the reader. The
release then reaches pkt_clk through the release queue, long after the data
has left the store. The port whose message is taken next is chosen one cycle
ahead into a one-hot register (admission messages first, then the lowest
port). In the same cycle its message is copied into a register that is
cleared for every other port, so the choice of message is an OR of eight
registers. A two-entry register stage in front of the release queue takes a
message whenever its spare entry is free. A port holds at most one message,
and its reader does not request its next last word while the message is
waiting.

The latency from eg_req to eg_desc_valid and on to the first eg_valid is
bounded as listed below. The cycle in which eg_req is high is cycle 0, and the
previous frame of the port must have been taken.

=============================================  ==============================
Step                                           Cycles, at most
=============================================  ==============================
eg_req to the first scheduler cycle            1
Wait for the first head entry                  3
Visits after the first, V - 1                  6
Decision to eg_desc_valid                      2
eg_desc_valid to the registered request        1
Wait for the grant                             7
Grant to the first eg_valid                    6
=============================================  ==============================

The scheduler runs from cycle 1. The frame and RAM entry counts of a class
turn nonzero in the same cycle, two cycles after its enqueue, so a class
with frames and no head entry in place has its head in a fill or waiting for
one. If no head entry is in place in cycle 1, a fill is therefore running in
cycle 1 or starts in it, and as a fill takes three cycles the first head
entry is in place by cycle 4. A head entry stays in place until its class is
served, so from the first visit on the scheduler visits a class in every
cycle until it decides. When all four queues are empty in cycle 1, eg_none
follows in cycle 2.

Let x be the class of the first visit. Its deficit is zero or more and its
head frame is at most Lmax bytes, and each visit that does not serve it adds
at least Qmin, so x is served at its visit ceil(Lmax / Qmin) + 1 at the
latest, with Lmax the longest queued frame and Qmin the smallest scaled
quantum. After an addition the pointer moves forward and passes over
classes without a head entry, and it stays only on a class that it serves,
so between two visits to x each other class is visited at most once. That
holds also for a class whose head entry comes in place during the decision.
A decision therefore takes at most V = 3 ceil(Lmax / Qmin) + 1 visits.
Class 3 is served in the first cycle in which its head entry is in place,
which can only end a decision sooner. Frames are at most 2,044 bytes, and
Qmin is at least 1,024 bytes for every register value (section 5), so V is
at most 3 x 2 + 1 = 7. The last visit is then in cycle 10 at the latest and
eg_desc_valid in cycle 12, the sum of the first four rows of the table.

The bound given to the egress path is 17 cycles for eg_desc_valid and 16 for
eg_none, and the first eg_valid follows eg_desc_valid by at most 14 cycles,
whatever the quanta. The scheduler's own 12 cycles leave 5 of the 17 spare.
The buffer bench case sched_bounds checks 12 cycles and 7 visits on every
request. It serves 2,044 and 1,600-byte frames one at a time from a class
other than the one served before, under six quanta settings. Under the
default quanta it then raises eg_req with a 2,044-byte frame queued in class
2 and enqueues 64-byte frames of classes 0, 1 and 3 on a grid of offsets
from 4 cycles before to 16 cycles after eg_req, each alone and all three
together at least 3 cycles apart, because admission enqueues at most one
frame in three cycles. It repeats the offsets near 3, 7 and 10 to 16 cycles
with 2,044-byte frames in classes 0 and 1. Last, it enqueues 2,044-byte
frames in classes 0 to 2 in every order from 8 cycles before to 4 cycles
after eg_req, and a class 3 frame after them. Every enqueue is checked to
fall in its planned cycle. The results are listed below.

=========================================  ========  ==========  ======
Requests                                   Count     Descriptor  Visits
=========================================  ========  ==========  ======
Lone frames, six quanta settings           54        5           3
Enqueue timings, default quanta            259       8           6
=========================================  ========  ==========  ======

The descriptor column gives the most cycles after eg_req and the visits
column the most visits of one decision. The latest descriptor came with
2,044-byte frames of classes 0 to 2 enqueued 8, 5 and 2 cycles before eg_req
and the class 3 frame 1 cycle after it.

V is listed below for some values of the smallest quantum register, in
bytes, with Lmax of 2,044 bytes.

==================  ===  =====================  ==
Smallest quantum    s    Qmin                   V
==================  ===  =====================  ==
0 or 1              10   1,024                  7
64                  4    1,024                  7
100                 4    1,600                  7
1,023               1    2,046                  4
1,024               0    1,024                  7
1,536 (default)     0    1,536                  7
2,044 to 4,095      0    2,044 to 4,095         4
==================  ===  =====================  ==

7 Free List and Reference Counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The free list is a singly linked list through a 1,536-entry link RAM in
pkt_clk, with head and tail registers. The tail cell is never handed out, so
one cell stays in the list and a release always has a cell to link from.

* An allocation sends the head cell into the allocation queue and reads the
  head's link to find the next head. It takes two pkt_clk cycles.
* A release writes the frame's head cell into the link of the list tail and
  makes the frame's tail the new tail. It takes one cycle whatever the frame
  length, and uses the write port while allocations use the read port.
* A count message writes the reference count of a frame, indexed by its head
  cell.
* A decrement reads the count and writes it back one lower in the next
  cycle. At one it releases the frame instead.

Every link write also goes to a second link RAM that the readers use in
core_clk, so the two copies always hold the same links.

The rate budget at 62.5 MHz is worked out below for 65-byte frames at 11.9 M
frames per second. The plan's figure of two cells per frame is kept, although
the 61 bytes stored without the FCS fit in one cell. Allocations and messages
use separate RAM ports and run in parallel.

=====================================  ==============  ===========  ======
Work                                   Load            Capacity     Use
=====================================  ==============  ===========  ======
Allocations, 2 cycles each             23.8 M cells/s  31.25 M/s    76 %
Unicast releases, 1 cycle each         11.9 M/s        62.5 M/s     19 %
Decrements of shared frames, 2 cycles  11.9 M/s        31.25 M/s    38 %
=====================================  ==============  ===========  ======

The decrement row is the worst case for messages. Copies leave at most at the
egress line rate, 8 x 1.488 M per second, even when every frame is flooded,
and the count messages of shared frames add at most one cycle per frame.

The released cell count crosses to core_clk as a 12-bit Gray counter. A
release adds the frame's cells to a backlog and the counter then steps once
per pkt_clk cycle, so every change is a single bit. free_cells is 1,536 less
the cells taken by the writer plus the cells counted back, and may lag a
release by the backlog.

8 Collisions
~~~~~~~~~~~~

The outcomes below hold wherever two requests meet on one frame, cell or
counter.

=============================================  ==============================
Case                                           Outcome
=============================================  ==============================
Two copies of one frame release in the same    The release messages are
cycle                                          serialized by a fixed-priority
                                               arbiter (admission first, then
                                               port 0 to 7). Both decrements
                                               are applied, one after the
                                               other, and the second one
                                               frees the frame
A copy releases before the frame's count       Cannot happen. The count
arrives                                        message leaves admission
                                               before the copy is enqueued
                                               and has priority over the
                                               releases
Allocation and release of the same cell        The allocator never hands out
                                               the list tail, so the link it
                                               reads is never the one a
                                               release writes. A released
                                               cell is allocated again only
                                               after every cell ahead of it
Admission while the same queue is dequeued     Admission may compare counts
                                               that still hold the frame
                                               being dequeued, which only
                                               errs towards refusing. An
                                               enqueue and a dequeue that
                                               meet are applied in the same
                                               cycle
Write and read of one store word               Cannot happen, because a cell
                                               is written only before its
                                               frame is admitted and read only
                                               after
=============================================  ==============================

9 Resets
~~~~~~~~

The unit takes rst_core and rst_pkt. The pkt_clk side is reset by either of
them, through a reset synchronizer in pkt_clk, and then rebuilds the free
list and clears every reference count in a sweep of 1,536 pkt_clk cycles
(24.6 us). The core side is flushed while pkt_clk is not ready, which covers
both resets. Both dual-clock queues are emptied on both sides by either
reset.

A reset of each domain alone has the effects listed below.

=========  ==================================================================
Reset      Effect
=========  ==================================================================
rst_core   Every core_clk register returns to its reset value. Queues,
           frames awaiting a result and output FIFOs are emptied, and frames
           in flight are lost and counted. The free list is rebuilt. Until it
           is ready, frames on the ingress bus are not stored and eg_req is
           answered with eg_none
rst_pkt    The free list is rebuilt. The core side sees the reset within
           four core_clk cycles and flushes the buffer. Queues are emptied.
           A reader in the middle of a frame delivers the words already read
           and completes the frame with eg_perr set on every remaining word,
           so the frame keeps its length and is flagged bad. Frames awaiting
           a result, and frames that arrive before the rebuild ends, are
           dropped when their result arrives
=========  ==================================================================

A frame completed with eg_perr after a rst_pkt leaves the TX pins with its
full length and an inverted FCS, as a frame with a buffer parity error does.
It ends without TX_ER, so it is counted in PARITY_ERR and not in TX_CUT. Its
poisoned words carry whatever the read port last returned to that group of
four readers, which is often an earlier word of the same frame.

Such a copy is reported from the words as read, so its reports can carry a
wrong key, and its record has flag bit 1 only when a poisoned word came
before the record was built.

Frames dropped by a flush are counted on ev_ing_notready when their result
has lk_notready set and on ev_ing_nocell otherwise. Copies removed from the
class queues are counted per port on ev_queue_flush, with their number on
ev_queue_flush_count. A flush reports them two cycles after the cycle in
which the port clears its queues, together with an enqueue that meets the
flush. A core_clk reset clears the queues asynchronously, at any phase of
core_clk, so each port samples through two flops, at every edge, the number
of copies that a reset after that edge would discard (the queued copies,
the enqueue register and a descriptor on eg_desc_valid that the egress port
has not yet taken). A register cleared by por_core only takes the sample
until the port's own copy of core_stopping (Clock and Reset Plan,
Resets) rises, two cycles after the edge at which the core reset starts,
so it keeps the number for that edge. It is reported at the edge that
releases rst_core. A copy being read when a
core_clk reset comes has been handed out with its descriptor and is counted
by the egress path. free_cells reads 0 while the buffer is flushed and 1,536
when it is ready again.

A core_clk reset loses a frame from the edge at which the input register
takes its last word until its copies reach the enqueue registers of the
ports. Such a frame has ended in the input register or on the ingress bus,
awaits its result, or is in the admit or enqueue stage. It is counted
whatever its result would have been, except a frame with lk_notready set in
the enqueue stage, which ev_ing_notready has already counted. A frame whose
result is taken without cells is still counted for a reset right after that
edge, because the reset clears its ev_ing_nocell or ev_ing_notready pulse
before the statistics take it. At every edge, two flops cleared by por_core
only sample the count that a reset after that edge would lose, and
registers cleared by por_core only take the sample until the buffer's copy
of core_stopping rises, as in the ports. The count is formed from registers
alone, as the frames ended less the results taken, plus one for each of a
frame end in the input register, a frame end on the ingress bus and a frame
leaving the admit stage without lk_notready. The sum is reported on
ev_ing_reset and ev_ing_reset_count at the edge that releases rst_core and
counts in ING_RESET, together with the
committed frames that the reset discards in the RX FIFOs (Receive Path
chapter, section 7.1).

ev_cong_drop is a decode of the enqueue stage registers, which the register
file samples through two flops of its own, so a copy refused in the enqueue
stage before the edge at which a core reset starts is still counted in
CONG_DROP. b_valid is cleared by the reset, so no pulse is repeated.

Frames that had cells before a flush are recognized by an epoch number kept
in the pending queue, which changes at every flush, so their results never
enqueue a stale cell. No cell is handed out before the rebuild has finished,
and the core side stops issuing reads within four core_clk cycles of the
reset, so no reader reads a cell that a reset has freed. The data store is
not touched by the rebuild, so words read just before the flush are still
correct.

After a rst_core, the first lookup result must belong to the first frame on
the ingress bus after the reset. The lookup unit's own crossing must drop
results of earlier frames.

10 Clock Crossings
~~~~~~~~~~~~~~~~~~

Every crossing of the unit is listed below.

=====================  ========  ========  ====================  ============================
Signal                 From      To        Structure             Bound
=====================  ========  ========  ====================  ============================
Allocated cells (11)   pkt_clk   core_clk  atw_async_fifo, 16    Gray pointers, one bit per
                                           entries               step
Release messages (35)  core_clk  pkt_clk   atw_async_fifo, 16    Gray pointers, one bit per
                                           entries               step
Released cell count    pkt_clk   core_clk  atw_sync_bits, 12     Gray count, one step per
(12)                                       bits                  pkt_clk cycle
pkt_ready              pkt_clk   core_clk  atw_sync_bits         Level, held for the 1,536
                                                                 cycle rebuild at least
rst_core               core_clk  pkt_clk   atw_reset_sync        Asynchronous assertion
Link RAM, core copy    pkt_clk   core_clk  dual-clock EBR        A link is read at least one
                       write     read                            queue crossing after it was
                                                                 written
=====================  ========  ========  ====================  ============================

The routed delay of each crossing path must stay below one period of the
destination clock (7.5 ns at core_clk, 12 ns at pkt_clk). The Gray pointers
from core_clk into pkt_clk (the write pointer of the release queue and the
read pointer of the allocation queue) take the 7.5 ns of the faster side. The
out-of-context runs of section 11 report at most 1.13 ns from core_clk to
pkt_clk and 1.99 ns from pkt_clk to core_clk.

11 Resources and Timing
~~~~~~~~~~~~~~~~~~~~~~~

The EBR of the unit are counted below.

=====================  =====  ================================================
Memory                 EBR    Organization
=====================  =====  ================================================
Cell store             48     3 rows of 16 x 2048x9
Class queues           16     8 ports x 512 x 66 bits, 2 EBR each
Link RAM               4      2 copies of 2048 x 11 bits
Reference counts       1      2048 x 4 bits
Total                  69
=====================  =====  ================================================

The plan estimates 56. The difference is the class queues, which keep the
whole descriptor of every copy so that a port never waits for a shared
descriptor RAM, and the second link RAM, which gives the readers their own
read port in core_clk.

The unit is synthesized with yosys (synth_ecp5) and placed and routed out of
context by nextpnr-ecp5 for the LFE5U-85F-8 in CABGA381, with the static
placer and targets of 133 MHz on core_clk and 83 MHz on pkt_clk.
``make -C tests/unit/buf timing`` places seeds 1 to 4 at once and fails
unless seed 1 and one other seed meet both targets.

The core_clk results of the previous revision, of each step of this one and
of the final netlist are listed below (Fmax in MHz). pkt_clk met its target
on every seed of the first and last rows (84.3 to 108.9 MHz).

=====================================  ======  ======  ======  ======
Revision                               Seed 1  Seed 2  Seed 3  Seed 4
=====================================  ======  ======  ======  ======
Previous                               123.9   122.2   123.4   122.6
Release pick, admit bits registered    128.9   105.2   128.5   126.3
Stage registers, prefetch space flag   129.5   126.2   134.8   131.7
Reader position flags                  131.4   134.3   134.8   120.6
Committed word counter (final)         138.2   139.9   139.1   135.6
Target                                 133     133     133     133
=====================================  ======  ======  ======  ======

Every seed of the final netlist meets both targets. Each step removed the
worst paths of the row above it. Those of the previous revision ran from the
admission limit through the eight port comparisons to the keep and free
flags. The next ran from the lookup result queue into the stage-1 enables,
from the prefetch queue's comparators into the allocation queue's read
pointer, and from a reader's word index through its adders to the release
message. The last two rows removed the word index adders and the sum of
the output FIFO count and the words in flight from the request. The worst
paths now have 1.7 to 2.2 ns of logic and 5.0 to 5.7 ns of routing, from an
output FIFO pointer to the request and from a port's enqueue register into
admission.

The resources of that netlist, before the area revision that follows, are
listed below with the placement figures of seed 1.

==============================  ==========  ==================================
Item                            Result      Estimate
==============================  ==========  ==================================
LUT4 after synthesis            9,214       5,000 (plan)
CCU2C after synthesis           1,592
TRELLIS_COMB after placement    15,890
Distributed RAM (DPR16X4)       354
Flip-flops                      8,821
EBR                             69          56 (plan)
==============================  ==========  ==================================

The previous revision had 8,966 LUT4, 1,377 CCU2C and 8,464 flip-flops. The
routed crossing paths were at most 1.99 ns from pkt_clk to core_clk and
1.13 ns from core_clk to pkt_clk (``scripts/check_crossings.py``). Hold was
not examined. The result still moves by several MHz between seeds and small
changes, because most of each path is routing between the eight ports and
the shared logic, whose EBR spread them over the die.

A later revision cut the area of the unit without a change at its ports.
Every register that was placed for timing is kept. The unit was
synthesized alone with ``synth_ecp5 -nowidelut -noflatten`` before it
(commit 64d8f1e) and after it (commit 5d60aee), with the counts per module
listed below. A port is counted once, and its output FIFO is listed with it.

========================  ==========================  ========================
Module                    Before                      After
========================  ==========================  ========================
atw_buf_port, each        972 LUT4, 175 CCU2C,        666 LUT4, 140 CCU2C,
                          34 DPR16X4, 821 FF          50 DPR16X4, 565 FF
atw_buffer, shared logic  954 LUT4, 126 CCU2C,        820 LUT4, 126 CCU2C,
                          1,186 FF                    1,374 FF
Cell store with its rows  435 LUT4, 724 FF            304 LUT4, 722 FF
Free list                 187 LUT4, 18 CCU2C, 123 FF  unchanged
Pending queue             110 LUT4, 9 CCU2C,          unchanged
                          46 DPR16X4, 12 FF
Whole unit                9,632 LUT4, 1,595 CCU2C,    6,919 LUT4, 1,315 CCU2C,
                          354 DPR16X4, 8,810 FF       482 DPR16X4, 6,948 FF
========================  ==========================  ========================

Most of the saving is in the eight ports. The 69-bit select of the four head
registers took about 200 LUT4 per port, and the head entries are now read
from a four-word distributed RAM. A count stepped by an increment and a
decrement in one expression was built from full adders in LUTs and now uses
one adder. The deficit round robin computed all three classes at once and
now steps only the class under its pointer. In the shared logic the row select
of the store became an OR of rows that their output register clears, and the
release pick became an OR of registers cleared for the ports not picked. The
output FIFO drops the start flag and mod, and the head entry carries a shared
flag in place of the copy count.

The revision was placed and routed with ``python3 flow/ooc.py --units
atw_buffer --seeds 1 2``, which maps without wide LUTs, unlike ``make -C
tests/unit/buf timing``. The results are listed below, with Fmax in MHz.

=========================  ==============  ==============
Item                       Before          After
=========================  ==============  ==============
TRELLIS_COMB               16,084          13,469
TRELLIS_RAMW               354             482
TRELLIS_FF                 8,821           6,959
DP16KD                     69              69
core_clk, seed 1 and 2     120.7, 128.6    127.8, 129.1
pkt_clk, seed 1 and 2      81.4, 101.8     91.7, 104.3
=========================  ==============  ==============

Counting two LUT sites for each TRELLIS_RAMW, the unit takes 14,433 sites
against 16,792 before. Neither revision meets 133 MHz on core_clk in this
flow. The revision raised core_clk by 7.1 MHz on seed 1 and by 0.5 MHz on
seed 2, and pkt_clk now meets its target on both seeds. The worst core_clk
path of seed 1 runs from the live synchronizer through the release take and
the priority pick to the clear of the copied message of port 7, with 2.12 ns
of logic and 5.71 ns of routing. That of seed 2 runs from a registered
request through the round robin to the grant port register, with 1.84 ns of
logic and 5.91 ns of routing. ``make -C tests/unit/buf timing`` was not run
on this revision.

The slot arbiter of section 6 and three path changes followed, each placed
and routed with the same ``flow/ooc.py`` command on seeds 1 and 2. The
starting point, commit 2af4ec4, reached 138.0 and 133.1 MHz in this run,
above the 127.8 and 129.1 MHz recorded for 5d60aee. The core_clk results
after each step are listed below (Fmax in MHz, TRELLIS_COMB after placement).

=====================================  ======  ======  ============
Revision                               Seed 1  Seed 2  TRELLIS_COMB
=====================================  ======  ======  ============
Start (2af4ec4)                        138.0   133.1   13,478
Next release pick formed twice         136.4   126.8   13,480
Fixed read slots                       136.9   138.1   13,430
Flush report without the sum           134.0   129.4   13,417
Release logic with its own live        140.0   125.4   13,451
Target                                 133     133
=====================================  ======  ======  ============

pkt_clk met its target in every run (91.8 to 107.7 MHz), and the crossing
paths stayed at or below 1.45 ns from core_clk to pkt_clk and 2.60 ns from
pkt_clk to core_clk. TRELLIS_FF stayed at 6,959, TRELLIS_RAMW at 482 and
DP16KD at 69, so the unit ends 27 LUT sites below its start.

The worst path of both seeds at the start ran from a synchronizer flop,
which nextpnr names after the release queue's reset synchronizer, through
the release take and the eight-port priority chain to the clear of one
port's copied message (seven LUT levels, 5.1 to 5.4 ns of routing). The next pick is now formed from registers with
and without the port being taken, and the take only selects between them.
The first run after that showed the round robin on seed 2 (registered
request to a reader's grant register, nine LUT levels) and, on seed 1, a
port's enqueue register through the adder of the flush report to
ev_flushed. The fixed slots remove the round robin, and the flush report is
now decided from the queued count and the enqueue flag without their sum.
The release pick was then still worst on both seeds, starting at the live
synchronizer, whose flush net reaches most of the unit. The release logic
now takes the flush from a register of its own, one cycle late.

In the last run the release pick is no longer the worst path of either
seed. Both now run from the read pointer of the pending queue through its
distributed RAM and the sequence compare of the head entry into the pending
level (eight LUT levels with the RAM, 5.3 and 6.1 ns of routing), and seed 2
misses its target with 125.4 MHz. The middle rows show that a change
elsewhere in the unit moves a seed by up to 8 MHz, because most of each path
is routing. Registering the match of the pending head is the next step and
was not tried. ``make -C tests/unit/buf timing`` was not run.

The count of frames lost to a core_clk reset (section 9) added 8 LUT4, 10
CCU2C and 24 flip-flops to the unit in the hierarchical run of ``make
synth`` (10,576 to 10,604 LUT4 equivalents). Its registers are fed from
registers only, through at most one 10-bit carry chain and two LUT levels,
and it adds only fan-out to existing registers. It was not placed and
routed.

The scaled quanta of section 5 added 1,083 LUT4, 311 CCU2C and 856
flip-flops to the unit in the synthesis of ``flow/ooc.py`` (8,332 LUT4,
1,641 CCU2C and 7,547 flip-flops), and the decision now compares every class
from its registers. Out of context core_clk reached 138.5, 138.7, 135.5,
135.7, 134.9 and 135.9 MHz on seeds 1 to 6 (commit 3d184ae), against 138.3,
143.7, 132.7, 145.5, 129.1 and 132.4 MHz for the revision before, and the
scheduler lies on the worst path of no seed. The steps that led there are
recorded in ``runs/ooc-drr-scale.rst``.

The pass over classes without a head entry (section 5) puts the visit pick
in front of the deficit step, so every class forms its served and added
deficit from its own registers and the visit picks one at the register
input. The unit then takes 7,281 LUT4, 2,016 CCU2C and 7,507 flip-flops in
the same synthesis, and core_clk reached 138.2 and 133.3 MHz on seeds 1 and
2 with the scheduler on neither worst path (``runs/scheduler-bounds.rst``).

12 Verification
~~~~~~~~~~~~~~~

The unit testbench is ``tests/unit/buf/tb_atw_buffer.sv``. ``make -C
tests/unit/buf test`` lints the RTL and runs every test in Icarus Verilog.
The tests are listed below.

============  =================================================================
Test          Checks
============  =================================================================
rate          6,000 frames of 60 bytes over eight ingress ports, 3,000 back to
              back and 3,000 with one idle cycle, with eight readers. No drop,
              every word compared, no port waits more than eight cycles for a
              word
flood         1,000 flooded 460-byte frames with port 7 not drained. Port 7
              alone refuses copies and settles at its shared threshold, every
              other copy arrives, and free_cells returns to 1,536 once port 7
              is drained
sched         A backlog of 10 class 3 and 300 class 0 to 2 frames of 124
              bytes on port 0 with quanta 256, 512 and 1,024 bytes, scaled to
              1,024, 2,048 and 4,096. Class 3 leaves first, and the first 172
              other frames (three rounds) split 1 to 2 to 4 within two
quanta        Port 0 drained from a core reset under ten sets of quanta:
              0, 1, 64, 100, 1,023, 1,024 and 4,095 bytes in all three
              classes, then 0, 2 and 3, then 64, 100 and 128, then 1,023,
              1,024 and 4,095. Every class is kept four frames deep with
              frames of 60 to 2,044 bytes, the first of each class 2,044
              bytes. Each descriptor and its visit count equal those of a
              model of section 5, no decision at any port takes more than 7
              visits, and the bytes of each class over its scaled quantum
              agree within 4 across the classes
parity        One word with injected parity is flagged on exactly that word
parity_rows   64 frames of 1,536 bytes fill the store once, each with one
              injected word, whose error the bench moves to lane k mod 16 in
              the row's RAM half a cycle after the write. Every lane of
              every row must be hit (read back from the RAM), and exactly the
              64 injected words flagged
reset_core    rst_core in traffic, then again with a frame in the first cycle
              after the release. Cells return to 1,536 and traffic resumes
reset_pkt     The same with rst_pkt, with lookup results held back until the
              rebuild has ended, so the pending queue fills and stale results
              arrive after the flush
rebuild       rst_core and then rst_pkt from idle, each followed by traffic
              through the rebuild. A frame that starts before sweep cell 1,400
              must be dropped, a frame that starts 100 cycles after the core
              side is ready again must leave at every destination port, and
              one near the end may go either way. Every dropped frame is
              counted once on ev_ing_nocell or ev_ing_notready
reset_cong    600 flooded 460-byte frames with port 7 not drained, and
              rst_core asserted right after the edge that forms the
              ev_cong_drop pulse of a copy refused at port 7
drr_alone     Three frames of 1,500 to 2,044 bytes in one class of port 0
              with the other classes empty and the pointer on an empty class,
              after a core reset and after a serve of another class, under
              quanta of 1,536 (default), 0, 64, 100 and 1,023 bytes. No
              decision may take more than V of section 6 for the longest
              frame queued
sched_bounds  313 requests at port 0: lone 1,600 and 2,044-byte frames in a
              class other than the one served before under six quanta
              settings, then 64 and 2,044-byte frames of classes 0, 1 and 3
              enqueued on a grid of cycles around eg_req behind 2,044 bytes in
              class 2, and 2,044-byte frames in classes 0 to 2 in every order.
              Every decision takes at most 7 visits and every descriptor comes
              within 12 cycles of eg_req, and every enqueue falls in its
              planned cycle
drr_timing    60 trials at port 0, each with a long frame (1,537 to 2,044
              bytes) queued in one class and the lookup results of the other
              classes given 0 to 20 cycles after eg_req or not at all. Every
              descriptor must come within 17 cycles of eg_req, and the first
              must be of a class that class 3 priority and DRR give from the
              pointer and deficits at eg_req for some head fill time of each
              late class, up to 8 cycles after its enqueue
============  =================================================================

drr_alone and drr_timing were written from this specification apart from
the RTL, and sched_bounds from the derivation of section 6, where its grid
and results are given. drr_alone takes at most 3 visits (2 at quanta of
1,023 bytes) and its descriptors come within 5 cycles of eg_req, and the 60
trials of drr_timing within 5 cycles. ``make -C tests/unit/buf sim`` runs a
case listed as an expected failure with ``+expect=bound`` and requires it to
end XFAIL, which the testbench reports when every error is a miss of the
visit or descriptor bound. No case is listed at present.

With the earlier round-robin arbiter the rebuild test failed on the grant
check. Just after the rebuild, one reader was granted while it was alone, six
other readers then started together, and the round robin served those six
first, so the first reader waited nine cycles. The slots of section 6
replaced that arbiter, and the gap is now at most eight cycles in every
case.

The rate test measured at most 9 cycles from eg_req to eg_desc_valid, 20
cycles to the first word and 8 cycles between the words of one port (18
cycles to the first word with the round robin). In the last phase of the
flood test port 7 drains its backlog alone, and its words were at most 5
cycles apart, as the spare cycles of section 6 allow. The flood test left
port 7 holding 528 cells, as derived in section 4, with 934 of its 1,000 copies
refused. The DRR test served 24, 49 and 99 frames of classes 0, 1 and 2 in
its window, against 24.6, 49.1 and 98.3 for the ratio of the quanta.

In the quanta test a class that is backlogged from cleared deficits has
received a or a + 1 scaled quanta Q, where a is the same for every class,
and holds a deficit below Lmax + Q. Because Lmax is below 2 Q, its bytes
served over Q lie between a - 3 and a + 1, so the three classes agree within
4. They differed by at most 2.0 in every set. The results are listed below.

=========================  ===============  =========  =======================
Quanta                     Decisions        Most       Byte shares, served
                           modelled         visits     and quanta ratio
=========================  ===============  =========  =======================
0, 1, 64, 100 or 1,024     20 to 24 per     7          within 0.05 of 1/3
in all classes             set
1,023 or 4,095 in all      22 and 26        4          within 0.05 of 1/3
classes
0, 2, 3                    96               6          0.166, 0.331, 0.503
                                                       against 0.167, 0.333,
                                                       0.500
64, 100, 128               100              6          0.229, 0.336, 0.435
                                                       against 0.219, 0.342,
                                                       0.438
1,023, 1,024, 4,095        95               4          0.167, 0.172, 0.661
                                                       against 0.167, 0.167,
                                                       0.667
=========================  ===============  =========  =======================

On the port RTL before the scaling (commit 705397e) the quanta test fails in
its first set, because a zero quantum never lets a class be served and the
first decision passes 7 visits. Started from the 1-byte set on a copy of the
testbench, its first decision took 6,133 visits (3 x 2,044 + 1) and the
descriptor came 6,135 cycles after eg_req.

The testbench also checks, in every test, the following properties:

* the ownership of every cell, which must be allocated only when free,
  written only after allocation, read only while held by a frame and released
  only while held,
* a single-bit change of the Gray count at every pkt_clk edge,
* a grant within nine cycles of a new request, and within eight cycles of
  the previous grant for a reader that keeps requesting,
* a grant register in every reader equal to the arbiter's grant of the
  cycle before, and no grant at a reader whose request was low in both of
  the two previous cycles,
* the latency bounds of section 6 for ports that never hold eg_ready low,
* at most 7 scheduler visits for every decision at every port, a visit
  being a cycle in which the scheduler looks at a class and not one in
  which it waits for a head refill,
* an eg_stamp equal to the ing_stamp of the frame whose words follow,
* no overflow of the lookup result queue and no decrement of a zero count,
* agreement of the registered prefetch and pending levels with the queue
  counts,
* at the end of every test, and after each reset in the reset and rebuild
  tests, that every copy admitted to a port was handed out with a
  descriptor, reported on ev_queue_flush or is still queued, and in the
  reset_core and reset_pkt tests that the reset discarded at least one
  queued copy,
* at the same points, that every frame end taken by the input register was
  settled once, by the ev_ing_nocell or ev_ing_notready pulse of its result
  when no reset follows in the next cycle, by leaving the enqueue stage, or
  in a count on ev_ing_reset, and in the reset_core test that the reset lost
  at least one frame,
* at the same points, that every copy refused in the enqueue stage had one
  ev_cong_drop pulse.

reset_cong failed on the RTL before ev_cong_drop was cleared by por_core
only (457 copies refused, 456 pulses) and passes with the fix (457 and
457).

On the RTL before ev_queue_flush was added, reset_core and reset_pkt failed
this check at every port (171 copies admitted and neither handed out nor
reported). Both now report 171 discarded copies. The reset_core test
reports one frame lost ahead of the queues, and with the count of frames
awaiting a result removed it fails both frame checks (1,467 frame ends, 1,466
settled and none reported).

``make -C tests/unit/buf planted`` copies the RTL, plants one of twelve
faults in each copy (a unicast copy released as shared, a reference count
one too high, no parity injection, port 7 passed over in its slot while port
0 requests, no flush epoch, no DRR deficit charge, unscaled quanta, a zero
quantum of class 0 kept at zero, a high-deficit flag held at zero, a wrong
ingress stamp, no sequence number for a frame that ends while the buffer is
flushed, no count of the frames awaiting a result at a core_clk reset) and
requires the test named for it to fail. All twelve are caught. The
high-deficit flag fault stops the quanta test in its 4,095-byte set through
the simulation check of section 5. The slot fault stops the rate test through the
simulation check of section 6, at 26,785 ns with the spare cycles (26,625 ns
without them), with the message that port 7 requested for eight cycles
without a grant. The spare-cycle check was tried by hand on a copy whose
spare window starts at owner + 1, and it stopped the rate test at 26,355 ns.

The arbiter was moved into ``atw_buf_arbiter`` and the answer hold of the
worst pattern (section 6) was added without a change to the synthesized
logic. This was checked with Yosys (equiv_make, equiv_simple and
equiv_struct) on ``atw_buffer`` read with the SYNTHESIS define against the
revision before (5303c6d), with the RAM modules kept as cells, and all
35,432 equivalence cells were proven. The check is not kept as a test.

parity_rows was added because the parity test places its one error in row
0. With the row 1 parity flags held at zero (planted fault M001) the parity
test still passes, while parity_rows fails with 21 of its 64 injected words
not flagged (43 flagged). ``make mutate`` runs M001 and M002 (row 2) on
``make -C tests/unit/buf sim TESTS=parity_rows``, which catches both in
about 15 s; before, only the width warning of the buffer lint caught them.
The top-level case parity_store does the same through the whole switch
(Top-Level Verification, section 6).

The following are not covered by a test: a frame whose words run past its
ing_len, the free list running down to its last cell, and a reset during
the two-cycle decrement in pkt_clk.
