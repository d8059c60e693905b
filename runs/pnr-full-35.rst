Run 35: RX FIFO EBRs beside Their Pins
======================================

1 Cause
-------

Trials of 4ef9d64 (93 % of the TRELLIS_COMB) placed in about 23 minutes
and then left about 150,000 arcs after two hours of router1
(``runs/pnr-trial-4ef9d64.rst``). Three other ways of routing the same
netlist were tried first, each on a placement of that trial or a new one,
with the resets on their global nets.

=====================================  ===========================================
Trial                                  Result
=====================================  ===========================================
router2, 4 threads, on the placements  Overuse fell from 145,808 wires to 54,733
of seeds 1 and 3                       at iteration 6, then rose at every
                                       iteration to 86,918 at iteration 13 on
                                       seed 1 (68,956 at iteration 9 on seed 3);
                                       both stopped
Static placer, seeds 1 and 2           Still in its strict legalisation of all
                                       84,430 cells after about 30 minutes;
                                       stopped
router1 without timing-driven          193,551 arcs left at 1,800 s against
placement or routing                   204,108 on the same placement with it
(``--no-tmdriv``), seed 1 placement
=====================================  ===========================================

None of them changes the picture, so the placement was read instead.
``scripts/wire_density.py`` sums the half-perimeter wire (HPWL) of every net
by the unit of its driver and spreads it over the net's bounding box. On
seed 1 of the trial the receive ports' nets carry 21.8 % of the HPWL, and
the peak of the estimate, 249.6 against a mean of 52.8, lies on them:

.. code-block:: text

   wire_density: 101996 of 111998 cells placed, HPWL 605918 tiles
        132348  21.8 %  u_rx.g_port[*].u_port
         66150  10.9 %  u_tel_stage.g_port[*].u_capture
         63269  10.4 %  u_buffer.g_port[*].u_port
   density: peak 249.6, mean of loaded tiles 52.8
     X33/Y70  249.6  u_rx.g_port[*].u_port 224.9, u_buffer.u_store.g_row[*] 10.3

The analytic placer had put the 32 RX FIFO EBRs of all eight ports in the
left part of EBR rows 70 and 82 (columns 10 to 60), where the receive pins
lie on both edges between rows 35 and 56. The receive MACs of ports 4 to 7
followed their EBRs to columns 73 to 86, 40 to 50 columns from their pins,
with their 128-bit full and last words. With 199 of 208 EBR sites in use
the legaliser has little choice, and the EBR rows are the densest wiring of
the device.

2 Fix
-----

``flow/ebr_place.py`` runs before placement, after ``flow/count_place.py``,
and fixes the four EBRs of each port at the free sites of one EBR row
nearest its RX_CTL pin. Ports 0 to 3 take the left end of rows 46 and 70,
ports 4 to 7 the right end. The MAC can then stay beside its pins, and only
the registered read data crosses the device to the arbiter. ``make pnr``
runs it on every seed, and ``tests/flow/test_ebr_place.py`` checks it on a
small design and fails it on a port of three EBRs.

On the same netlist and seeds, with nothing else changed:

==========================  ==========  ==========  ==========  ==========
Figure                      Seed 1      Seed 1,     Seed 3      Seed 3,
                                        EBRs fixed              EBRs fixed
==========================  ==========  ==========  ==========  ==========
HPWL (tiles)                605,918     588,823     622,827     566,327
Density peak                249.6       207.1       220.1       210.4
Placer wire at the end      766,047     747,912     783,316     727,205
Arcs left at 600 s          237,681     219,118     245,496     185,606
Arcs left at 1,200 s        218,620     199,994     222,129     160,546
==========================  ==========  ==========  ==========  ==========

The fixed run of seed 1 gives its last reading, at 1,138 s, in the 1,200 s
row. Both fixed runs were then stopped to give their cores to run 35.

3 Run 35
--------

Run 35 placed and routed the netlist of 17ffec3 (77,150 TRELLIS_COMB,
92 %, with the second area cut of ``runs/area-cut-2.rst``) with
``flow/pnr_seeds.py`` at 9dec39b, with ``ebr_place.py``, the count scripts
and ``order_globals.py`` as in ``make pnr``. Six seeds kept the resets on
their global nets (``--resets global``), and four seeds released them over
fabric routing from region copies as ``make pnr`` does by default. The
placer times and the arcs left at equal routing times are given below.
The machine was shared with CI and three simulation jobs, at a load of 10
to 31 on 15 cores, so the times are stretched.

==============  ===========  ========  ========  ========  ========  =========================
Run             Placer (s)   1,200 s   1,800 s   2,400 s   3,600 s   Last
==============  ===========  ========  ========  ========  ========  =========================
Global, 1       1,441        155,372   133,151   119,732   107,880   99,342 at 4,922 s
Global, 2       1,698        152,267   125,751   113,029   89,111    81,515 at 4,667 s
Global, 3       1,815        149,199   125,484   110,960   87,886    83,367 at 4,565 s
Global, 4       1,558        133,984   110,185   91,030    66,375    57,454 at 4,846 s
Global, 5       1,498        167,481   140,139   123,625   104,609   95,548 at 4,338 s
Global, 6       1,573        152,521   127,945   111,614   88,121    80,665 at 4,833 s
Fabric, 1       1,264        197,747   177,038   164,399             163,343 at 3,005 s
Fabric, 2       1,295        176,003   150,129   134,848             134,068 at 2,981 s
Fabric, 3       1,365        193,049   170,469   157,318             157,168 at 2,891 s
Fabric, 4       814          206,238   193,788   182,764             173,173 at 2,856 s
==============  ===========  ========  ========  ========  ========  =========================

Every global seed was ahead of both seeds of the 4ef9d64 trial, and seed 4
was ahead of seed 1 of the 705397e trial, which routed (141,147 arcs at
1,800 s, 83,177 at 3,600 s). The fabric seeds carry about 4 GB more each
for the reset trees (6.8 GB against 2.5 GB) and were behind.

The first attempt ended at about 4,900 s of routing. With the ten seeds,
CI and its compilers the machine ran out of its 47 GB, every job stalled
(one router step of seed 4 took 426 s), and the shell that had started the
jobs was restarted, which ended all of them. No seed had finished.

The global seeds 1 to 6 were then started again by hand with the same
command and ``--pre-place flow/place_load.py`` after the other scripts, so
that each took its saved placement instead of placing again (the placer's
wire of seed 4 reloaded, 720,159, equals its first run's). Seed 5, the
slowest, was stopped after 10 minutes to free its core, and the fabric
seeds were not started again. CI ran beside them at low priority. router2
with six threads on the saved placement of seed 4 brought the overuse down
from 139,797 wires to 42,859 at its sixth iteration, against 54,733 on the
4ef9d64 placement, and then rose again at every iteration to 50,861 at the
tenth, when it was stopped.

==============  ========  ========  ========  ========  ========  =========================
Rerun           1,200 s   1,800 s   2,400 s   3,600 s   5,400 s   Last
==============  ========  ========  ========  ========  ========  =========================
Seed 1          159,121   135,306   123,256   100,269   86,033    52,156 at 8,052 s
Seed 2          159,052   126,797   109,644   85,234    52,999    22,353 at 8,060 s
Seed 3          150,082   127,646   110,674   83,393    51,331    29,769 at 8,054 s
Seed 4          139,960   110,672   95,750    62,282    34,364    10,472 at 8,063 s
Seed 6          159,328   131,043   109,426   77,332    47,086    23,606 at 8,060 s
==============  ========  ========  ========  ========  ========  =========================

No seed had finished routing when this revision was made, after about
8,063 s of the rerun. Seed 4 had 10,472 arcs left. It was ahead of the
routed seed of 705397e at 7,200 s (16,596 arcs against 25,862), but its
rate had fallen to about 300 arcs a minute, where 705397e finished at
8,429 s. The other seeds had 22,353 to 52,156 left. No timing, crossing, count
path or I/O budget figure exists for run 35, and no bitstream was made.

4 What Was Not Run
------------------

The fabric seeds were not started again, so the recovery slack of the
reset release (README known issue 7) was not read. ``pnr_seeds.py`` did not
run its checks on the rerun, which was started by hand; they are to be run
on the routed seeds with the commands of ``flow/pnr_seeds.py``. The saved
placements of the global seeds are in the run's folder
(``seedN/placement_first.txt``) with the rerun command
(``seedN/command_reload.txt``), outside the repository. The RTL of c72fd21
(the sampler and FIFO hold refactor) came after the netlist of run 35 and
needs a placement of its own.
