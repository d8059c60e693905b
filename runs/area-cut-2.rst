Second Packed Area Cut Run
==========================

1 Cause
-------

On 7a9e2c8 ``make pack`` packs the image into 78,002 TRELLIS_COMB of
83,640 (93 %). The packer's count before packing is 77,538, so nextpnr
added 232 CCU2C while packing. 189 of them sat in front of the hand-placed
pending adders of atw_stats, whose carry input is tied low while their first
half adds, so ``flow/carry_ends.py`` cannot open it. A count of carry cells
per source line of the flat netlist then showed 306 CCU2C in chains whose
second operand is a constant and whose sum is not read, which are compares
against constants. The largest were the quantum scale of the buffer port
(111 CCU2C on two lines), the room flag of the asynchronous FIFO (52), and
the pending limit of the receive MAC (40).

yosys folds a compare against a power of two into a test of the upper bits
when the constant is written as a literal, but the scale loop compared each
quantum against ``12'd1 << (11 - c1)``, which was built as a subtractor.
A compare against any other constant is built as a carry chain whenever it
is wider than four bits.

2 Fix
-----

Every change keeps the ports and the registers of its module as they were.
The changes are listed below.

=====================  ===============================================
Module                 Change
=====================  ===============================================
atw_stats              A generate half below bit 0 of each pending
                       adder makes its zero carry with its inputs tied
                       high, so the chain input is opened. The spare
                       half above the accumulator takes the overflow.
                       The adder keeps its cell count.
atw_buf_port           The scale tests bits 11 to m of each quantum for
                       zero in place of the compare with 2^m. The last
                       word and link flags compare the frame length
                       bit by bit.
atw_async_fifo         The room flag compares the level with HIGH bit
                       by bit.
atw_rx_mac             The pending limit and the two frame length
                       limits compare bit by bit.
=====================  ===============================================

The bit by bit compare is a short function in each module that works from
bit 0 up and keeps a running "below" flag, which the constant reduces to a
few LUTs.

The carry cells per source line were counted with
``scripts/cells_by_line.py``, which reads the src attribute of every CCU2C
in the flat netlist and weights it by the number of instances of its
module. The compares against constants were listed by a second script,
which followed each chain from its first cell and kept those whose B
inputs are all constant and whose sums are not read. That script is not
committed.

3 Proofs
--------

``tests/formal/equiv/check_equiv.py`` reads a module as committed at a
given revision and as it is in the tree, renames the old copy, and runs
yosys ``equiv_make``, ``equiv_struct``, ``equiv_simple -seq 4``,
``equiv_induct -seq 4`` and ``equiv_status -assert``. Submodules are read
as black boxes and registers are matched by name. The proofs were run
against 7a9e2c8 on 79bade8, and the FIFO was proven at the parameters of
each of its instances that has a room flag and at those of the bridge. The
results are given below.

==================  ==================================  ============  =======
Module              Parameters                          Equiv cells   Result
==================  ==================================  ============  =======
atw_buf_port        defaults                            1,697         proven
atw_rx_mac          defaults                            643           proven
atw_async_fifo      ABITS 4                             600           proven
atw_async_fifo      ABITS 9, HIGH 506, FLUSH HOLD       16,537        proven
atw_async_fifo      ABITS 5, HIGH 27, FLUSH HOLD        1,137         proven
atw_async_fifo      ABITS 2, FLUSH SYNC, OWN_ASYNC 10   200           proven
atw_async_fifo      ABITS 2, FLUSH SYNC, OWN_ASYNC 01   200           proven
==================  ==================================  ============  =======

The check failed, as it must, on a buffer port whose third quantum was
tested against 2^(12 - j) (4 cells unproven) and on a FIFO that compared
the level with HIGH + 1 (1 cell unproven).

atw_stats was proven with its own proof (``make stats-equiv``), which
compares the block with its reference copy by k-induction at depth 4 and
passed in 10 s. The same proof failed with the accumulator taken from the
wrong sum bits (base case, assertion at the read data) and returned
UNKNOWN with the overflow taken from the top accumulator bit. Both proofs
run on the RTL with the carry input tied low. That the packer adds no cell
in front of the new chains is shown by the pack figures below.

4 Results
---------

``make pack BUILD=...`` was run on 7a9e2c8, on 305120c (statistics adders
and quantum scale) and on 706acd8 (all changes). The figures of the
synthesis report and of the packer are given below.

==================================  ==========  ==========  ==========
Item                                7a9e2c8     305120c     706acd8
==================================  ==========  ==========  ==========
LUT4                                49,928      49,917      50,034
CCU2C                               7,724       7,608       7,434
TRELLIS_DPR16X4                     2,027       2,027       2,027
LUT4 equivalents (report)           69,430      69,187      68,956
Flip-flops (report)                 58,512      58,511      58,511
Carry inputs opened                 1,099       1,266       1,237
LUT4 count before packing           77,538      77,295      77,064
TRELLIS_COMB after packing          78,002      77,381      77,150
TRELLIS_COMB share                  93.3 %      92.5 %      92.2 %
==================================  ==========  ==========  ==========

The cut is 852 TRELLIS_COMB. The packer now adds 43 CCU2C, against 232::

   7a9e2c8  Info:         carry LUTs:  15448/83640    18%
            Info:         TRELLIS_COMB:   78002/  83640    93%
   706acd8  Info:         carry LUTs:  14868/83640    17%
            Info:         TRELLIS_COMB:   77150/  83640    92%

In the hierarchical unit report the buffer falls from 15,970 to 14,214
LUTs, because each of its eight ports builds its own scale compares there,
while the flat netlist merges them. The receive path falls from 9,104 to
8,961 and the egress path from 14,971 to 14,889. The statistics block
gains 8 LUT4 for the generate halves' tied inputs.

One flip-flop fewer remains after synthesis from 305120c on. The proofs
match every register of the changed modules by name, so it was merged or
found constant by yosys, but which one it was was not traced. The telemetry
stage lost 24 LUT4 in the hierarchical report on 305120c without a change
to its RTL, which was not traced either.

The reset, crossing and reset keep checks of ``make synth`` passed on both
netlists. No register that their tables name was renamed.

Of the 43 CCU2C still added, 40 are the feed-in cells of chains that yosys
builds from sums of three operands. Those chains are mapped after the
project's carry map, by the stock yosys map, because the sum is kept as a
``$macc`` cell until then. Mapping them with the project's map gave the
same cell count on an 8-bit sum, so the flow was left as it was.

5 Benches
---------

The unit benches of the changed modules and of the units that hold the FIFO
were run on 706acd8 or on its comment-only successor. Their results are
given below.

==============================  =============================================
Bench                           Result
==============================  =============================================
Buffer, 13 cases                13 passed
Receive path                    17 cases and every other step passed
Transmit path, 11 cases         9 passed, 2 failed as expected
Lookup and bridge               every case passed, every planted fault caught
Telemetry                       36 passed
Top level                       12 passed
Buffer planted faults           13 of 13 caught
Whole-design lint               no Verilator warning, Icarus elaborated
Flow tests and documents        189 passed, every document parsed
==============================  =============================================

6 Not Run
---------

No layout was run. The short suite, the netlist smoke test and the planted
fault table of ``make mutate`` were not run on this branch.
