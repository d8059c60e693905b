Release Run of 99739d9
======================

1 Run
-----

``make release`` was started once on a fresh clone of 99739d9 (the RTL of
df2fa91) with ``build/`` linked to an empty folder. ``scripts/release.py``
ran up to six parts side by side and started place and route once synthesis
had passed. The synthesized netlist is byte for byte that of run 33
(SHA-256 eb17475759a5...b5b30). Before nextpnr, ``flow/reset_copies.py``
gave the release flops of por_core, rst_core and rst_pkt 12, 40 and 8
unloaded copies, and ``flow/reset_split.py`` moved every set/reset load of
those three resets off its global net onto the copy of its region before
routing (clock and reset plan, section 6, Reset Release). Other builds and
simulations shared the machine for the first three hours.

2 Results
---------

Every part but place and route and the bitstream passed. The release ended
after 14,876 s (4.13 hours) and failed, because no seed finished routing
within the 3.75-hour limit of ``make pnr``.

===========  =======  ========  ===========================================
Part         Result   Time s    Figures
===========  =======  ========  ===========================================
synth        passed   1,355     61,525 LUT4 equivalents, 53,798 FF, 207 EBR;
                                reset and crossing checks passed
pnr          failed   13,520    no seed routed in 3.75 h (section 3)
bitstream    not run            needs pnr
full-rate    passed   2,101     14 of 14
ooc          passed   852       16 of 16 unit clocks met
coverage     passed   1,395     98.0 % of RTL lines
netlist      passed   874       smoke case passes, fails with the EBR
                                halves swapped; EBR half order checked
sim-strict   passed   1,477     55 of 55
unit         passed   1,349     every bench, both proofs
pack         passed   20
four-state   passed   280
model        passed   116       both models, every variant caught
lint         passed   16
flow-test    passed   518       141 tests, every document parses
model-test   passed   8
model-stats  passed   52
pincheck     passed   2
===========  =======  ========  ===========================================

3 Place and Route
-----------------

Placement was unchanged in kind from run 33: the copies carry no load while
the placers run. The analytic placer took 918 s on seed 1 and 1,559 to
1,738 s on seeds 2 to 4. The split moved 4,405, 30,753 and 4,659 loads onto
the copies on seed 1, and the router then had 352,245 arcs against 327,637
on run 33. ``flow/pnr_seeds.py`` stopped all four seeds at the limit, after
178 to 192 minutes of router1.

=====  =============  ===============  ===========================
Seed   Router1, min   Arcs left        Run 33, same seed
=====  =============  ===============  ===========================
1      192            96,978           routed in 114 min
2      178            75,790           stopped, 75,000 to 117,000
                                       arcs left at 251 min
3      179            43,126           stopped, as seed 2
4      181            162,618          routed in 123 min
=====  =============  ===============  ===========================

When run 33's seed 1 had finished routing, after 114 minutes, seed 1 of this
run still had 126,942 arcs left. The copies' nets add 24,608 arcs to the
router's count, in the logic tiles that the data nets also use. Only seed 1
was compared with run 33 at equal routing time. The checks ran and failed as they must on a design that is not routed:

.. code-block:: text

   === seed 1: nextpnr exit not routed, stopped after 3.75 h, timing NOT met, ...
   timing: routing did not finish
   count paths: cannot read build/pnr/seed1/report.json: ...
   crossings: build/pnr/seed1/nextpnr.log: no cross-domain path report
   check_io_budget: cannot check: reloading build/pnr/seed1/routed.json failed ...
   committed seed 1: NOT met; other seeds met: none
   release timing: NOT met

No timing, recovery slack or I/O margin of the fabric release was therefore
read. The interim Fmax lines of the unfinished seeds are not results.

4 Not Done
----------

The release is not met: no seed was routed, so the bitstream did not run.
Releasing the three resets from region copies has now been tried three
times. Copies in the netlist stalled the analytic placer (runs 34 and 34b),
and copies loaded only after placement leave the design too slow to route
in the time limit (this run). The planted faults are not a release part.
No bitstream was loaded into a device.
