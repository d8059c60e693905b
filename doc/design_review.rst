=============
Design Review
=============

.. sectnum::

Findings
--------

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its budgets.
The plan was then changed as stated in the Fix column. A second review of the
changed plan added DR-12 to DR-17, and a review of the telemetry units'
interfaces (telemetry chapter, section 13) added DR-18 to DR-26, and a review of
the area revision (capture staging in EBR, 32 receive slots, the grant phase
correction and the EBR budget) added DR-27 to DR-31. A review of the DRR quantum
scaling, the four-word report builder and the synchronous reset takes added
DR-32 to DR-35. A finding is closed when the test or run
in the Covered by column has passed on the design. Until then it is open,
even where its fix is already specified or shown in a model.

The findings are listed below.

=====  ========  ========================================  ========================================  ========================================  ======
ID     Severity  Failing case                              Fix                                       Covered by                                State
=====  ========  ========================================  ========================================  ========================================  ======
DR-01  high      Two EBR give an RX FIFO 8 bytes per       Four EBR per RX FIFO, read 128 bits       Full-rate Verilator runs on all eight     closed
                 core cycle. Eight ports of 65-byte        wide, 8 KB deep (16 more EBR)             ports at 64, 65 and 1,518 bytes with
                 frames then need 118 M cycles/s of the                                              no loss
                 100 M available, and 1,518-byte frames
                 need 124 %
DR-02  high      A 64-byte commit moves a Gray pointer     Cross a count of committed frames that    Testbench assertion that every Gray       closed
                 by eight words at once, so a sample       steps by one per frame, with the frame    update changes one bit, and a
                 taken during routing skew decodes a       length in a header word                   rolled-back frame test
                 wrong fill and streams uncommitted
                 words as a frame
DR-03  medium    Resetting rx_clk[i] or tx_clk flips the   Keep event toggles and frame index        RXC stopped mid-frame and restarted,      closed
                 SFD or TX-start toggle, creating a        through a reset of one domain (por only)  and a tx_clk reset in traffic, each
                 phantom event, and every later frame                                                followed by frames whose hop latency
                 takes its predecessor's stamp                                                       is checked to ±10 ns
DR-04  high      Sink ports, frames at the hop limit and   Every egress copy emits a digest event,   Sink-port and 1,518-byte flow tests       closed
                 full-size frames push no record, so       and the maximum frame size allows the     whose path change produces a report
                 their flows are never digested            records
DR-05  high      A postcard needs 33 bytes (IPv6: 37)      Reports of one to four 32-byte blocks,    Testbench decode of IPv4, IPv6 and        closed
                 and does not fit a 32-byte report         length in the first word, staged in       non-IP reports with an eight-hop path,
                                                           core_clk and released by the verdict      and the 125 us stall with the longest
                                                                                                     reports
DR-06  medium    Seven flooded copies share one entry,     Key on flow and egress port, latency      Bit-exact model at 8K flows with floods   closed
                 so a converging flow is suppressed for    hysteresis, bank rotation at 8,192        and alternating quanta (false
                 ever, and a latency alternating on a      inserts                                   suppression under 1 %), and a
                 bin edge puts 16,384 keys in one bank                                               testbench flood test. The model's unit
                 (2.5 % false suppression)                                                           tests of floods and bin edges pass
DR-07  medium    At load 1.0 a 4-way table of 8K           16K entries in two tables with two        Model run of 8K random flows showing      closed
                 entries leaves 19.5 % of 8K flows         candidate sets (32 EBR)                   residency, and the testbench eviction
                 without an entry, re-reporting                                                      counter
                 unchanged paths
DR-08  medium    A TX-start handshake at the end of a      The TX MAC announces the next start a     Eight sink ports chained port to port     closed
                 frame leaves 160 ns against 174 ns of     fixed lead ahead, from the length of      at minimum frames and line rate with
                 latency, so 64-byte frames fall to        the frame it is sending                   no loss
                 1.453 Mpps
DR-09  medium    A bridge reset after word 3 of a report   Resets and flushes act only at report,    Bridge reset mid-report and               closed
                 leaves 12 bytes in the FX3 socket and     command and response boundaries, FX3      mid-command in the testbench, next
                 shifts every later report, and a          reset after a PLL B unlock, fixed         report aligned and numbered with the
                 half-read command can become a write to   marker at the start of each report        gap. Murphi message model passes
                 any register
DR-10  medium    nextpnr connects CLKFB ahead of the       PLL B with internal feedback and a        Bridge I/O budget with routed clock       open
                 primary clock tree, so the tree delay     static phase (BRIDGE_PHASE) chosen from   delays from the release run
                 adds in full to the IFCLK-to-register     the I/O budget, tree delay assumed
                 path and breaks input hold                until read from a routed design
DR-11  medium    The reference count is set to the         Count only the copies actually            Flood with one congested port, after      closed
                 number of egress ports. A flooded copy    admitted                                  which FREE_CELLS returns to 1,536 at
                 refused at a congested port never                                                   idle
                 releases, and 1,536 cells leak in
                 about a millisecond
DR-12  high      FLAGA leaves room only for the words in   Threshold of the longest report plus      Murphi pipeline and message models,       closed
                 the output pipeline. A 32-word report     the words the flag cannot yet show        with the plan's threshold kept as a
                 started as the host stops draining        (38, 40 used), flag tested only before    failing case (pass). Case
                 stalls mid-report, the timeout never      a report starts                           plan_threshold_hang in the testbench
                 reaches a boundary, register traffic
                 waits and a bridge reset never acts
DR-13  high      A flow reported on A, then B, returns to  The table holds the digest of the last    Model unit test of the return to a        closed
                 A within the interval. The change is      report issued, and a suppressed change    suppressed path (passes), and a
                 suppressed, the table stores A and the    leaves the entry unwritten                testbench case with the same sequence
                 host shows B for good. A false positive
                 on a real change does the same
DR-14  high      Resetting the FX3 after a PLL B unlock    One timed FX3 reset pulse per unlock      Case ifclk_stop in the testbench, with    closed
                 stops IFCLK, which unlocks PLL B again,   from core_clk, PLL B lock ignored from    an FX3 model whose IFCLK stops in
                 so the reset repeats or the FX3 never     the pulse and from power-up until it      reset, showing exactly one pulse and
                 leaves reset                              has been stable for a set time            register access afterwards
DR-15  high      Entries are never freed. With 1,000       Two-bit age and a background sweep,       Model unit tests of sweep and victim      closed
                 long-lived flows and 100 new short        replacement only of an idle entry when    choice and of long-lived flows among
                 flows per second, the sets fill with      both candidate sets are full              short ones (pass), and a testbench
                 dead flows within minutes and new flows                                             sweep test
                 miss or evict live ones
DR-16  high      A buffer parity error leaves the switch   Carry a parity-error flag with the data   ERR_INJECT test: the frame leaves with    closed
                 under a freshly computed, valid FCS       through the rewrite and TX FIFO. The TX   a bad FCS and PARITY_ERR counts
                                                           MAC ends the frame with an inverted FCS
                                                           and counts it
DR-17  high      Queue depth reaches the host only for     Every digest report carries the local     Model unit test of the longest report     closed
                 sampled packets, because the sink strips  hop record, and the 128-byte report       (passes), and testbench decode of the
                 the stack and a digest report carries     length is rechecked (it holds)            local record in digest reports
                 no hop record
DR-18  high      A flow first seen while the FX3 restarts  No event reaches the digest unit while    Top-level case tel_bridge_new_flows, 18   closed
                 after power-up (2.6 ms) gets an entry     the ordered buffer is closed for a        new flows during bridge resets, each
                 and a Bloom key while its report is       bridge reason (rpt_closed), counted in    reported after it. Planted fault M007
                 dropped, so it is not reported until it   DIGEST_DROP
                 changes
DR-19  high      An event refused by the digest FIFO gets  A refused event frees its slot and        Stage bench case refuse, digest bench     closed
                 no verdict, so its staging slot is never  counts once; every accepted event gets    case pktreset, top-level case
                 freed, and after a pkt_clk reset both     one verdict, discard verdicts for events  tel_reset_pkt
                 slots of every port are pinned            lost at a pkt_clk reset
DR-20  medium    Two staging slots per port may not cover  Round trip measured and slot count        Stage bench at line-rate spacing and the  closed
                 the verdict round trip plus the report    derived in the telemetry chapter,         full-rate telemetry run with DIGEST_DROP
                 builder's wait when a new flow floods     section 13.3                              zero
                 seven ports at line rate
DR-21  medium    A sampled copy without a slot loses its   The copy counts in DIGEST_DROP and the    Stage bench cases noslot and period1      closed
                 postcard with no count and no gap         sampler still advances, stated in
                                                           section 13.3
DR-22  medium    Clearing a Bloom bank behind a moving     A generation bit per Bloom word gives an  Digest bench cases against the model      closed
                 address erases bits inserted above it     exact instant clear, and a background     with rotations and inserts in high words
                 during the clear, so a suppressed key is  pass rewrites the bank
                 reported again
DR-23  medium    A bridge flush that clears the pointers   Pointers cleared by rst_bridge, counts    Report bench case breset                  closed
                 but not the report counts could replay    only at power-up, flushed reports added
                 stale reports or count drops twice        to a flushed total
DR-24  medium    Three REPORT_DROP sources (admission,     One backlog count gives at most one       Report bench cases breset and admission   closed
                 flush, cut report) can meet in one cycle  pulse per cycle
                 and lose a count
DR-25  low       A postcard copies slot words that hold    Staging reads beyond a postcard's key     Stage bench case basic against the        closed
                 path elements into its zero padding       return zero                               model's postcards
DR-26  low       The EBR budget counts 207 of 208 with     EBR ceiling of 207 checked at synthesis   Synthesis EBR check (207 of 208 on        closed
                 the metadata RAM, and the telemetry       (DR-31), crossings listed in the clock    82f43cf, 207 DP16KD packed on 568540e)
                 crossings were not listed                 plan                                      and the crossing check of make pnr on
                                                                                                     every finished seed of runs 27 to 30
DR-27  medium    A count path of 2.5 ns (6.5 ns) from the  The count reaches count_meta over one     TX bench cases with the count delayed by  closed
                 tx cycle count to its first core_clk      net, and the release check holds its      2.5 ns (every record 2.000 ns off,
                 flop makes the age tracker start 2 ns (6  routed arrival to 0.5 to 1.0 ns, within   budget check passes) and 6.5 ns (6.000
                 ns) low and never restart, so every hop   1.5 ns with the 0.5 ns skew. Unit cases   ns off, budget check fails as expected).
                 record is 2 ns (6 ns) high, and at 6 ns   delay the count by 2.5 and 6.5 ns. A      The count path check fails on the kept
                 the device bound reaches +11.5 ns;        pre-place script fixes the count flops    report and on an out-of-context route of
                 tx_clk to core_clk insertion skew adds    beside TXC pins and a pre-route script    the egress path. Every count bit within
                 to the path                               locks their routes, both in make pnr      its bound (0.698 to 0.775 ns) on every
                                                                                                     seed of runs 21 to 30 routed with both
                                                                                                     scripts
DR-28  low       A phase 1 grant launched at 8 ns is       grant_count is sampled in every core      The count path check fails on a report    closed
                 caught at 10 ns and its D is registered   cycle and the D sum reads the sample, so  with a grant count at 9.11 ns. TX bench
                 at 30 ns, so a grant count routed near    the crossing is one net and the sum a     and short suite with the sampled grant
                 the stated 20 ns bound reads the          timed core_clk path. The routed arrival   count. Every grant count bit of the
                 previous grant's count and D is wrong by  is bounded by 9.0 ns (10 ns less setup    routed seeds of runs 12, 13 and 16
                 a multiple of 8 ns                        and skew) on every routed seed            arrives within 2.69 ns, and of runs 21
                                                                                                     to 30 within 1.9 ns
DR-29  low       The ring bound of section 13.3 assumes    Key spans corrected (IPv4 five words,     Stage bench case walkover, where the      closed
                 keys of at most three words, but an IPv4  IPv6 four), the bound taken from a        walk assertion must fire once; the tel
                 key with IHL 15 spans five and an IPv6    descriptor spacing of 51 core cycles      cases of the short suite and
                 key behind a tag and a shim four; at one  for grants that are not held, and a       tel_rate_8k with no firing
                 word in two cycles a 288-byte layer 2     simulation assertion in the capture
                 copy with 15 records after a 62-byte      unit that a descriptor never arrives
                 IPv6 copy is dropped. The egress spaces   while a walk of the port is open
                 a port's descriptors 60 or more core
                 cycles apart, so it does not occur there
DR-30  low       The unfetched-frame inequality of         Per-port cap of S + 1 frames added. With  ``tests/unit/rx/slot_bound.py``: 30       closed
                 Receive Path section 5.1 does not cap     it the bound is 30 unfetched frames, one  with the cap (32 without), worst
                 each other port's frames by the takes,    below the limit, at S = 2 and 3           pattern found 28
                 so at S = 0 it gives 31 unfetched
                 frames, the refusal limit
DR-31  low       DR-26's fix (slots in LUT RAM, 200 EBR)   DR-26 restated with a check against a     ``scripts/utilization.py`` in make        closed
                 no longer holds: the staging slots moved  ceiling of 207, and the utilization       synth fails above 207 EBR (flow test
                 into EBR and the count is 207 of 208,     change held to the record's reserved      with 208); 82f43cf synthesizes to 207
                 leaving one EBR for the utilization       bits
                 change
DR-32  medium    The scheduler's pointer can start on an   The pointer passes over an empty class    Buffer bench cases drr_alone and          closed
                 empty class: after reset it is on class   and a class without a head entry in the   sched_bounds: at most 3 visits and 5
                 0, and after a serve it stays on the      same cycle, with no visit, so V = 3       cycles (8 or 9 visits and 11 cycles on
                 served class. One 1,600-byte frame in     ceil(L / Q) + 1 holds (Shared Buffer      the RTL before the fix)
                 class 2 alone under the default quanta    chapter, sections 5 and 6)
                 takes visits on two empty classes before
                 each addition and is served at visit 9,
                 with eg_desc_valid at cycle 11, so V is
                 3 ceil(L / Q) + 3, not 3 ceil(L / Q) + 1
DR-33  medium    The scheduler waits on a nonempty class   A class without a head entry is passed    Buffer bench cases drr_timing and         closed
                 whose head is being filled, and class 3   over with no deficit change, and class 3  sched_bounds: at most 5 and 8 cycles
                 takes priority as soon as it is           is served once its head entry is in       (18 on the RTL before the fix). Short
                 nonempty. With a 2,044-byte frame in      place. eg_desc_valid then comes within    case worst_grant_classes: no descriptor
                 class 2, frames of classes 0 and 1        12 cycles of eg_req against the bound of  past 17 cycles, every pushed record on
                 enqueued 3 and 7 cycles after eg_req and  17, so the lead sum stays 532 ns (482 ns  its lead, class 3 served at all 246
                 a class 3 frame at 14, eg_desc_valid      at 12 cycles) and LEAD stays 70           decisions that found its head entry in
                 comes at cycle 20 against the bound of                                              place
                 17, which raises the lead sum of the
                 Egress Path chapter from 532 to 562 ns
                 against the 560 ns of LEAD, so a tagged
                 transit frame can start one tx cycle
                 late with its record 8 ns off
DR-34  high      REPORT_DROP loses counts when a core      The drop pulse is cleared only by         Report bench flushcore and flushboth:     closed
                 reset falls in the flush drain of a       por_core, and the owed drops pause while  REPORT_DROP 900 against 900 numbers not
                 bridge reset: with the ordered buffer     rq_clear, a two-flop copy of rst_core,    delivered, 832 and 845 before the fix.
                 full and the host stalled, a 67-cycle     is high and resume after it. The builder  coredrain: the 220 drops owed at the
                 rst_core 200 cycles after rst_bridge      is cleared from the same copy, so the     core reset all counted, 152 before the
                 leaves 68 of 1,976 used numbers           report builder row of the reset keep      fix
                 uncounted (54 when both resets come from  check is gone
                 one CONTROL write), because the drop
                 pulse is cleared by rst_core while the
                 owed count keeps draining
DR-35  low       The flush FIFOs are said to accept for    The Clock and Reset Plan (Reset of One    Lookup bench pktreset and resetphase,     closed
                 up to three cycles after the far side's   Domain) gives the write edges per FIFO    which answer every request taken in a
                 reset, but the lookup request FIFO's      after the far domain reset, derived from  pkt_clk reset not ready (2 and 8) and
                 pkt_clk side is flushed from rst_pkt      the RTL, 7 for the lookup request FIFO    every frame once, and fail on the
                 through two flops and a hold register,    (10 if its synchronizers resolve late)    planted late_answered copy
                 so its core side accepts for up to about  and 0 to 6 for the others
                 nine core cycles. Every such entry is
                 answered as not ready by the epoch, and
                 no frame is lost
=====  ========  ========================================  ========================================  ========================================  ======

Evidence
--------

The table below gives, for every finding, the tests and runs that cover it
and the last run of each on record. The current RTL is that of 568540e, which
changed only the register file's write decode and the statistics block's
select after 82f43cf. The short suite, the full-rate suite, the unit benches
and the model runs were repeated on it (commits df4d01d and f4ddc51 carry the
same RTL). The routed checks of ``make pnr`` were last read on run 30
(82f43cf), because run 31 of 568540e was still routing. A model result shows
a fix in the specification or a model and does not close a finding by
itself.

=====  ==============================================  =====================================  ======
ID     Tests and runs                                  Last run on record                     State
=====  ==============================================  =====================================  ======
DR-01  line_rate_64, line_rate_65, line_rate_1518      Full-rate suite, f4ddc51               closed
DR-02  Gray step check bound into every top-level      Short suite, df4d01d                   closed
       case, selftest, rx_errors, reset_rxc_stop
DR-03  reset_rxc_stop, rxc_return_early, reset_tx,     Short suite, df4d01d                   closed
       datapath_errors
DR-04  tel_sink_1518                                   Short suite, df4d01d                   closed
DR-05  tel_formats, tel_rate_stall_125                 Short suite, df4d01d; full-rate        closed
                                                       suite, f4ddc51
DR-06  Model flood and bin-edge tests, model           ``make model-test``, 4a4755e; ``make   closed
       measurement at 8K keys, tel_flood_edge          model-stats``, f4ddc51; short suite,
                                                       df4d01d
DR-07  Model residency of 8K keys, tel_eviction        ``make model-stats``, f4ddc51; short   closed
                                                       suite, df4d01d
DR-08  chain_sink_64                                   Full-rate suite, f4ddc51               closed
DR-09  Bridge cases reset_mid_report and               Short suite, df4d01d; ``make model``,  closed
       reset_mid_command, reset_bridge,                3e2fd3d, models unchanged since
       tel_bridge_reset, Murphi message model
DR-10  Bridge I/O budget with the routed clock         ``scripts/check_io_budget.py`` on      open
       delays of the release run                       run 33 seeds 1 and 4, bridge margins
                                                       2.137 to 4.495 ns with bridge_clk
                                                       routed and an assumed IFCLK
                                                       insertion, no release run
DR-11  congestion                                      Short suite, df4d01d                   closed
DR-12  Murphi pipeline and message models, bridge      ``make model``, 3e2fd3d; short suite,  closed
       case plan_threshold_hang                        df4d01d
DR-13  Model test of the return to a suppressed        ``make model-test``, 4a4755e; short    closed
       path, tel_path_return                           suite, df4d01d
DR-14  Bridge case ifclk_stop, pll_b_unlock            Short suite, df4d01d                   closed
DR-15  Model sweep and victim tests, tel_sweep         ``make model-test``, 4a4755e; short    closed
                                                       suite, df4d01d
DR-16  parity (ERR_INJECT)                             Short suite, df4d01d                   closed
DR-17  Model test of the longest report,               ``make model-test``, 4a4755e; short    closed
       tel_local_record                                suite, df4d01d
DR-18  tel_bridge_new_flows, report bench, planted     Short suite, df4d01d; unit benches,    closed
       fault M007                                      f4ddc51; ``make mutate`` in CI,
                                                       f029ee1
DR-19  Stage bench refuse, digest bench pktreset,      Unit benches, f4ddc51; short suite,    closed
       tel_reset_pkt                                   df4d01d
DR-20  Stage bench at line-rate spacing, tel_rate_8k   Unit benches and full-rate suite,      closed
       with DIGEST_DROP 0                              f4ddc51
DR-21  Stage bench noslot and period1                  Unit benches, f4ddc51                  closed
DR-22  Digest bench cases against the model            Unit benches, f4ddc51                  closed
DR-23  Report bench breset                             Unit benches, f4ddc51                  closed
DR-24  Report bench breset and admission               Unit benches, f4ddc51                  closed
DR-25  Stage bench basic                               Unit benches, f4ddc51                  closed
DR-26  EBR ceiling in ``make synth``, crossing check   207 EBR and 207 DP16KD on df2fa91;     closed
       of ``make pnr``                                 crossings on run 33 seeds 1 and 4,
                                                       every clock routed
DR-27  TX bench, count path flow tests, count path     Unit benches, f4ddc51; ``make          closed
       check on routed seeds                           flow-test``, df4d01d; run 33 seeds 1
                                                       and 4, tx_clk and core_clk routed
DR-28  The same as DR-27                               As DR-27                               closed
DR-29  Stage bench walkover, telemetry cases of the    Unit benches, short suite and          closed
       short suite, tel_rate_8k                        full-rate suite, df4d01d and f4ddc51
DR-30  ``tests/unit/rx/slot_bound.py``                 Unit benches, f4ddc51                  closed
DR-31  ``scripts/utilization.py`` in ``make synth``    ``make flow-test``, df4d01d;           closed
       and its flow test with 208 EBR                  ``make synth``, 82f43cf
DR-32  Buffer bench drr_alone and sched_bounds         Buffer bench cases alone on the RTL    closed
                                                       of cb09d98, pass
DR-33  Buffer bench drr_timing and sched_bounds,       Buffer bench on 258de21, 13 of 13;     closed
       short case worst_grant_classes                  short case worst_grant_classes on
                                                       258de21 with the class queue log,
                                                       passes
DR-34  Report bench flushcore, flushboth and           Report bench on 8b7c3d8 merged with    closed
       coredrain                                       main, 10 of 10
DR-35  Lookup bench late request check and             Unit benches, ea731fa                  closed
       late_answered, clock plan table
=====  ==============================================  =====================================  ======

The runs on the RTL of 568540e gave the results below. The suites were run
with ``python3 scripts/sim/run_suite.py --suite short --jobs 3`` and
``--suite full-rate --jobs 3``, the unit benches with ``make unit JOBS=3``
and the rest with their make targets.

=========================================  ========  ==========================================
Run                                        Commit    Result
=========================================  ========  ==========================================
Short suite (``runs/sim-short.rst``,       df4d01d   51 passed, 0 failed, known failures as
section 15)                                          listed (empty)
Full-rate suite                            f4ddc51   14 passed, 0 failed
(``runs/sim-full-rate.rst``, section 12)
Unit benches                               f4ddc51   Every bench passes, the telemetry benches
                                                     26 of 26, the TX bench's 6.5 ns count case
                                                     failing its budget check as it must, the
                                                     statistics and arbiter proofs by induction
``make model-test``                        4a4755e   53 passed
``make model-stats``                       f4ddc51   False suppression 0.128 % at worst,
(``runs/model-stats.rst``, section 5)                residency 1.00000, PASS
``make flow-test``                         df4d01d   85 passed, every document parses
=========================================  ========  ==========================================

DR-10 stays open until a release run checks the bridge I/O budget with its
routed clock. nextpnr gives the routed bridge_clk net no delay, so the IFCLK
insertion stays an assumed figure even then. DR-18 is covered by the report unit bench, in which rpt_closed is
high through every bridge reset, and by tel_bridge_new_flows at the top
level, which fails when the gate is removed from the digest events. DR-29
was closed on 8d4572c. Its walk assertion fired once in the stage case
walkover, as that case requires, and not in the telemetry cases of the short
suite or in tel_rate_8k, and a top-level case now fails on any such line. The
descriptor spacing of 51 cycles covers grants that are not held, and a held
grant rests on the assertion alone. DR-30 is closed on a computed bound. The
review gave 29 frames for the capped inequality, and the script gives 30
because it also counts the rest of p's frame in progress at t0 and the flag
and fetch delays. The receive bench checks the limit itself (backlog64) and
one pattern of the kind that the bound covers (burst), not the bound.

DR-26, DR-27 and DR-28 were opened again when runs 31 and 32 were found to
leave core_clk, pkt_clk, tx_clk, bridge_clk and the four reset nets without
a route while timing them with no delay (``runs/pnr-full-31.rst``, section
2). They are closed again on run 33 (df2fa91), the first run whose sixteen
global nets are all routed: on seeds 1 and 4 the crossing check passes,
every count bit arrives within 0.698 to 0.775 ns of its 0.5 to 1.0 ns
window and every grant count bit within 1.887 ns of its 9.0 ns bound
(``runs/pnr-full-33.rst``). The count flops are fixed by their TXC pins
(``flow/count_place.py``) and their routes locked before routing
(``flow/count_route.py``), both part of ``make pnr``. nextpnr gives a
routed clock net no delay, so the tx_clk to core_clk tree skew of these
paths is the assumed 0.5 ns of the clock plan.

The model measurement of DR-06 and DR-07 was made on the model alone, and
the Murphi models of DR-09 and DR-12 were last run on 3e2fd3d. Neither
depends on the RTL.
