Run 36: The Final RTL with the Resets on Their Globals
======================================================

1 Run
-----

Run 36 placed and routed the synthesis netlist of cd32d54, whose RTL is
that of c72fd21 (the sampler and FIFO hold refactor after run 35). Synthesis
gives 68,942 LUT4 equivalents, 58,512 flip-flops and 199 EBR, and nextpnr
packs them into 77,136 TRELLIS_COMB (92 %), 58,405 TRELLIS_FF and 2,027
TRELLIS_RAMW. ``flow/pnr_seeds.py`` of cd32d54 ran ten seeds side by side
with the count scripts, ``order_globals.py`` and ``ebr_place.py`` as in
``make pnr``, and with por_core, rst_core and rst_pkt kept on their global
nets, as on the trial of 705397e and run 35:

.. code-block:: text

   python3 flow/pnr_seeds.py --json build/pnr-global/atwater_c72fd21.json \
       --lpf constr/atwater.lpf --out build/pnr-global \
       --seeds 4 1 2 3 5 6 7 8 9 10 --count-routes --timeout 17000 --resets global

The same run is ``make pnr PNR_RESETS=global SEEDS="4 1 2 3 5 6 7 8 9 10"
PNR_TIMEOUT=17000``. Seed 4, the fastest of run 35, was listed first. On
this netlist it placed with the slowest routing of all, so the committed
seed of the image is seed 1, the first to route and meet timing.

The seeds ran on 15 cores and 47 GB with CI and a netlist simulation
beside them. The slowest seeds were stopped as they fell behind, to keep
memory and cores for the others: seeds 4, 5 and 9 at 2,500 to 2,800 s of
routing, seeds 6 and 8 at about 4,100 s and seed 10 at 8,448 s. The arcs
left at equal router times and each seed's placer figures are below.

======  ==========  ==========  ========  ========  ========  ========  ========  =========================
Seed    HeAP (s)    Placer      1,200 s   2,400 s   3,600 s   6,000 s   8,400 s   End
                    wire
======  ==========  ==========  ========  ========  ========  ========  ========  =========================
1       790         727,688     168,518   128,268   98,456    53,944    34,687    routed at 11,018 s
2       752         715,066     144,905   96,946    60,249    21,300    7,123     routed at 11,835 s
3       886         725,080     177,378   125,230   98,151    57,063    30,578    routed at 11,842 s
4       553         721,984     198,042   165,560                                 stopped, 159,360 at 2,788 s
5       739         730,555     185,236   146,165                                 stopped, 145,547 at 2,527 s
6       771         735,518     184,939   141,545   122,268                       stopped, 116,668 at 4,170 s
7       680         716,892     153,613   107,651   82,230    43,220    20,640    routed at 10,148 s
8       820         721,260     175,998   134,396   117,616                       stopped, 110,945 at 4,039 s
9       561         715,759     188,747   148,940                                 stopped, 146,377 at 2,628 s
10      695         723,793     157,126   121,133   101,019   67,269    42,674    stopped, 42,608 at 8,448 s
======  ==========  ==========  ========  ========  ========  ========  ========  =========================

The rate of router1 near the end differs from seed to seed. Seed 2 led from
the start (7,123 arcs at 8,400 s, against 16,596 for run 35's seed 4 at
7,200 s) but then took about 33 minutes of router time to go from 2,902 to
1,805 arcs,
and finished at 11,835 s, while seed 1 went from 34,687 arcs at 8,400 s
to none at 11,018 s. The
placer wire does not predict the order either (seeds 2 and 9 lowest).
``scripts/wire_density.py`` gives an HPWL of 558,810 tiles on seed 2 and
559,429 on seed 7 (605,918 on the 4ef9d64 trial), with the receive ports
still carrying 23.7 and 23.3 % of it.

2 Timing of the Routed Seeds
----------------------------

``flow/pnr_seeds.py`` runs its checks only once every seed has ended, so
the checks were run on seeds 1, 7, 2 and 3 as each finished, with the commands
of that script (``scripts/check_timing.py --expect-clocks 12``,
``check_count_paths.py``, ``check_crossings.py`` and ``check_io_budget.py``
on the reloaded design). The table gives the Fmax in MHz.

==============  =======  ======  =======  ==========  ==========  ==========  ====
Seed            core     tx      pkt      bridge      worst rx    best rx     Hold
==============  =======  ======  =======  ==========  ==========  ==========  ====
Target          100.00   125.00  62.50    100.00      125.00      125.00
1               103.06   168.32  95.79    131.61      141.28      208.33      0
2               99.93    167.79  92.28    139.63      145.88      214.73      0
3               98.71    169.20  89.24    127.96      173.37      217.20      0
7               87.57    171.79  94.90    131.22      126.21      212.18      0
==============  =======  ======  =======  ==========  ==========  ==========  ====

.. code-block:: text

   seed 1
   global nets: 16 promoted, 16 routed onto a global
   $glbnet$core_clk                            103.06   100.00     0.297 PASS
   $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN          141.28   125.00     0.922 PASS
   hold/min-time violations listed: 0
   timing: met

Seed 1 meets every clock with no hold violation. Its worst core_clk path,
9.70 ns (3.13 ns logic, 6.57 ns routing), runs from the telemetry stage's
request word count (``u_tel_stage.rq_words``) through a carry chain of the
report builder to its admit register. Seed 7 misses core_clk by 1.419 ns.
Its worst path, 11.42 ns (2.19 ns logic, 9.23 ns routing), is the Gray to
binary decode of the ordered buffer's delivered count in the report builder
(``delivered_bin_core`` in ``rtl/tel/atw_report.v``), which synthesis maps
as a chain of ten LUT4 from the synchronizer's last flop to the
``delivered_bin`` register. Each bit of the 12-bit decode is an XOR of at
most 12 bits, two LUT4 levels when built bit by bit, and the read pointer's 14-bit decode beside it has the
same form. Seed 2 misses core_clk by 0.007 ns. Its worst path, 10.01 ns
(2.19 ns logic, 7.81 ns routing), runs from the lookup's pending read
pointer through its distributed RAM to the clock enable of the result
FIFO's read side. Seed 3 misses core_clk by 0.131 ns, on a path of 10.13 ns
(2.72 ns logic, 7.41 ns routing) from the receive arbiter's frame length
through the shared buffer's cell count adder to its pending push register.
The three missing paths lie in three different units, so no one change
of the RTL explains them. The RTL was not changed, because the layout is of the
final RTL.

3 Sign-off Checks of Seed 1
---------------------------

===========================  ===============================  =====================================
Check                        Bound                            Seed 1 (seeds 2, 3 and 7)
===========================  ===============================  =====================================
Count paths, count           0.5 to 1.0 ns                    0.698 to 0.775 ns (the same)
Count paths, grant count     9.0 ns                           at most 1.270 ns (1.587, 1.616, 1.932 ns)
Gray pointers core to pkt    7.5 ns, net by net               worst 1.85 ns (2.04, 1.57, 2.40 ns)
Other crossings              destination bound                met, worst 5.67 ns against 7.5 ns
RGMII receive                margin positive                  setup 0.645, hold 0.753 ns
RGMII transmit               margin positive                  0.166 ns
FX3 input, output            margin positive                  4.013 and 2.463, 4.495 and 2.137 ns
PPS                          margin positive                  0.623 ns (0.888, 1.264, 0.832 ns)
MDIO                         margin positive                  above 102 ns
Global nets                  16, every one routed             16 of 16 routed to every load
Reset recovery               slack shown                      **not shown**, 3 rows failed
Bitstream                    packs                            ``ecppack --compress``, 2,028,086 bytes
===========================  ===============================  =====================================

The I/O budget check gives 106 rows, 103 of them met, and fails the three
reset releases onto global nets, which nextpnr gives no delay (README known
issue 7). Only their allowances are printed: por_core 8.130 ns, rst_core
8.239 ns and rst_pkt 13.488 ns on seed 1.

.. code-block:: text

   I/O budget: 106 rows, 3 failed
     FAILED Release por_core: recovery slack: no device figure for the DCCA and global tree insertion
     FAILED Release rst_core: recovery slack: no device figure for the DCCA and global tree insertion
     FAILED Release rst_pkt: recovery slack: no device figure for the DCCA and global tree insertion

The bitstream was packed from seed 1's configuration with the command of
``make bitstream``, which after the ``make pnr`` form of section 1 is
``make bitstream SEEDS=1``. It is not committed, and no device was
programmed.

4 Release Rule
--------------

Four seeds finished routing. Only seed 1 meets every clock; seeds 2, 3 and
7 miss core_clk by 0.007, 0.131 and 1.419 ns. The release rule needs the
committed seed and one other, so it is not met on the clocks, and every
seed fails the reset recovery rows with the resets on their globals.
``flow/pnr_seeds.py`` ran its own checks after the last seed ended and
gives the same verdicts (its summary names seed 4, listed first, as the
committed seed):

.. code-block:: text

   === seed 1: nextpnr exit 0 after 3.50 h, timing met, count paths met, crossings met, I/O budgets NOT met
   === seed 2: nextpnr exit 1 after 3.72 h, timing NOT met, count paths met, crossings met, I/O budgets NOT met
   === seed 3: nextpnr exit 1 after 3.75 h, timing NOT met, count paths met, crossings met, I/O budgets NOT met
   === seed 7: nextpnr exit 1 after 3.22 h, timing NOT met, count paths met, crossings met, I/O budgets NOT met
   committed seed 4: NOT met; other seeds met: none
   release timing: NOT met

The six stopped seeds show as not met there, from logs that end while
routing.

An ECO of seed 2, whose miss is 0.007 ns, was tried three ways and did
not run. A
script given to ``nextpnr-ecp5 --run`` reloaded the routed design of seed 2,
ripped up the 11 nets of its worst core_clk path and called the router
again. The reload restores the placement and routing, but ``Arch::route``
first routes the global network again, in the order of the reloaded cell
table, which differs from the run's: the first attempt stopped with
``cannot route global from X0/Y0/G_CLKO_RDCC0 to X0/Y0/G_ULPCLK0`` (a
receive clock given global 0, which bridge_clk holds). With the nets into
and out of every DCCA ripped up as well, the DCCA exchange of
``flow/order_globals.py`` stopped with ``IndexError: dict::at()`` in
``connectPort``: the DCCAs that the packer inserts have no CE port in the
written design, and the four reset DCCAs carry their CE to the constant.
A third attempt made the exchange itself and left CE unconnected where the
port is missing. The global router then gave the fabric nets globals 0 to 7
again, but stopped with ``failed to route HPBX0500 to X49/Y50/SLICED.K0.C``,
a LUT input that it could no longer reach through the fabric wires that
the kept routing of the other nets holds. An ECO that leaves the global
network as routed needs a router entry that skips it, and none was found
in the Python interface of nextpnr-ecp5 0.11.1, whose ``ctx.route()`` runs
``Arch::route`` whole. The script is not part of
the tree.

5 What Was Not Run
------------------

The fabric reset release of ``make pnr`` was not run on this netlist, so
the recovery slack of the three resets is still not read. The full release run (``make release``) was not
run on this commit. The netlist smoke test was run on this netlist in
Verilator and passed in 984 s, and it failed with the 36-bit EBR halves
swapped (9 failures), as it must. ``scripts/check_ebr_halves.py`` passed.
