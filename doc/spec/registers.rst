Register Map
------------

Registers are 32 bits wide at word-aligned byte addresses. They are reached
over the bridge with the register command of the Bridge section. Bits not
listed read as zero and ignore writes. Configuration registers keep their
values through a reset of any single domain and return to their defaults only
at power-up or after a loss of PLL A lock. A read of an address not listed
returns status 1 and data zero, and a write to it changes nothing. A read
of a WO register returns status 0 and data zero.

Control and Configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

The following registers control the switch.

=======  =================  ====  ==========  ===================================
Address  Name               Mode  Default     Contents
=======  =================  ====  ==========  ===================================
0x0000   ID                 RO    0x41545731  ASCII "ATW1"
0x0004   VERSION            RO    0x00010000  Major 15:8 of the upper half,
                                              minor in the lower half
0x0008   SWITCH_ID          RW    0x0001      [15:0] switch identifier
0x000C   CONTROL            WO    0           Write 1 to a bit to reset one
                                              domain for 64 core cycles:
                                              [0] core_clk, [1] pkt_clk,
                                              [2] tx_clk, [3] bridge_clk
0x0010   HOP_LIMIT          RW    8           [3:0] hop limit written into new
                                              shim headers
0x0014   SINK_MASK          RW    0x00        [7:0] ports that strip the stack
0x0018   MAX_FRAME          RW    1654        [11:0] maximum frame length
                                              inside the telemetry domain
0x001C   PORT_ENABLE        RW    0xFF        [7:0] a cleared bit holds the
                                              port's rx_clk domain in reset
0x0020   DEFAULT_CLASS      RW    0x0000      [2p+1:2p] class of untagged
                                              frames received on port p
0x0024   LEARN_ENABLE       RW    1           [0] source address learning
0x0028   FDB_AGE            RW    286102      [19:0] aging time in units of
                                              65,536 pkt_clk cycles (300 s).
                                              Zero disables aging
0x002C   DRR_QUANTUM0       RW    1536        [11:0] class 0 quantum in bytes.
                                              Zero is taken as 1. The three
                                              quanta are scaled by one power
                                              of two to 1,024 bytes or more
                                              (Shared Buffer and Queue
                                              Manager, section 5)
0x0030   DRR_QUANTUM1       RW    1536        [11:0] class 1 quantum, as
                                              DRR_QUANTUM0
0x0034   DRR_QUANTUM2       RW    1536        [11:0] class 2 quantum, as
                                              DRR_QUANTUM0
0x0038   RESERVE_CELLS      RW    24          [10:0] cells reserved per egress
                                              port
0x003C   ALPHA_SHIFT        RW    1           [2:0] a port may hold up to
                                              free cells >> ALPHA_SHIFT beyond
                                              its reserve
0x0044   STATUS             RO    -           [0] PLL A locked, [1] PLL B
                                              locked, [2] tod_aligned,
                                              [3] a statistics accumulator
                                              overflowed (never expected),
                                              [15:8] RX clock present per port
0x0050   TOD_LO             RO    -           Time of day [31:0]. A read
                                              latches TOD_HI. CYCLE, the time
                                              of day and PPS_NEXT run on
                                              through a reset of core_clk
                                              alone and are cleared only at
                                              power-up and after a loss of
                                              PLL A lock
0x0054   TOD_HI             RO    -           Time of day [63:32], as latched
0x0058   PPS_NEXT_LO        RW    0           [31:0] of the time of day loaded
                                              at the next PPS edge
0x005C   PPS_NEXT_HI        RW    0           [63:32] of the same value. It
                                              advances by 10^9 at every PPS edge
0x0060   CYCLE              RO    -           cycle_count
0x0064   FREE_CELLS         RO    1536        Free buffer cells
0x0068   ERR_INJECT         WO    0           [0] invert the parity bit of byte
                                              0 of the next word written to
                                              the shared buffer. Pulses before
                                              the same stored word mark that
                                              word once
0x0070   MDIO_CMD           RW    0           [31] start, reads 1 while busy,
                                              [30] bus (0 left, 1 right),
                                              [29:28] op (01 write, 10 read),
                                              [25:21] PHY, [20:16] register,
                                              [15:0] write data
0x0074   MDIO_DATA          RO    0           [15:0] last read data
0x0078   PHY_RESET          RW    0xFF        [7:0] drives phy_reset_n low
                                              where a bit is set
0x0080   BLOOM_INTERVAL     RW    0x04000000  [31:0] pkt_clk cycles per Bloom
                                              interval. Zero stops the timer
0x0084   FLOW_SWEEP         RW    0x04000000  [31:0] pkt_clk cycles between
                                              flow table sweeps. Zero stops
                                              aging
0x0088   POSTCARD_PERIOD    RW    1024        [15:0] copies per postcard on
                                              each port. Zero disables
=======  =================  ====  ==========  ===================================

PHY Management
~~~~~~~~~~~~~~

The switch is the station management entity of two MDIO buses of IEEE Std
802.3, clause 22. Bus 0 (mdc[0], mdio[0]) reaches the PHYs of ports 0 to 3 on
the left side and bus 1 those of ports 4 to 7 on the right. The PHY addresses
are set by the board.

A write of MDIO_CMD with bit 31 set starts one frame on the bus that bit 30
selects: 32 preamble bits of 1, ST (01), the op code of bits 29:28, the PHY
and register addresses, the turnaround and 16 data bits, each field most
significant bit first. A write sends bits 15:0 of MDIO_CMD. A read releases
MDIO for the turnaround and takes the 16 bits that the PHY drives. MDC runs
at core_clk / 42 (a 420 ns period, 21 cycles high and 21 low), which stays
above the 400 ns minimum with the reference 50 ppm fast. After the last
rising edge MDC stays high, and a write keeps driving MDIO, for a half
period before MDC falls and the frame ends. Bit 31 reads 1 from the write
until that fall, and bits 30:28 and 25:0 read back as written. MDIO_DATA is valid while bit 31 reads 0 and holds
the data of the last read. The host must wait for bit 31 to clear before it
writes MDIO_CMD again. MDC of the other bus stays low, and its MDIO is not
driven.

No PHY answers at an absent address, so the pull-up of the pin holds MDIO
high and the read returns 0xFFFF in MDIO_DATA. No status bit shows this.

The timing at the pins follows clause 22 (sections 22.2.2.13 and 22.3.4) and
must hold at every reference offset within 50 ppm. It is listed below.

==============================================  ==========================
Figure                                          Limit
==============================================  ==========================
MDC period                                      At least 400 ns (2.5 MHz)
MDC high time and low time                      At least 160 ns each
MDIO setup to the MDC rising edge, driven by    At least 10 ns
the switch
MDIO hold after the MDC rising edge, driven by  At least 10 ns
the switch
MDIO valid after the MDC rising edge, driven    0 to 300 ns
by the PHY
==============================================  ==========================

Counters
~~~~~~~~

Every counter is 32 bits and wraps. Every counter reads zero after power-up
and after a loss of PLL A lock. Counters are held in one EBR and updated
by a sweep that visits each of the 189 counters once every 189 core cycles. A
counter access waits for the counter's next visit after the request and
returns every event up to the cycle before that visit, and reg_ack follows
reg_req by at most 197 core cycles (the sweep period and eight cycles of
pipeline). The register file registers the request on entry, its address
selects a cycle later and its read value a cycle after that, so that the
acknowledge, the status and the counter request start from flip-flops.
Every other access is acknowledged four cycles after reg_req. A write of
any value clears a counter at that visit, and the events of the visit's
cycle and later are counted, so no event is lost. Global counters are listed first.

The events of the units that a core reset clears (the lookup, the buffer's
admission stages, the egress rewrite units, the digest, telemetry stage and
report builder, and the ingress bus for RX_BYTES) reach the counters through
two flops in the register file, two cycles later than the others. The reset
clears those units at any phase of core_clk, so an event register can be
sampled half cleared. The samples taken from the edge at which a CONTROL
core reset starts, which the register file's copy of core_stopping covers,
are not counted, so an event formed at that edge is never counted.

=======  =================  ====================================================
Address  Name               Counts
=======  =================  ====================================================
0x0100   FDB_LEARN          New addresses learned
0x0104   FDB_MOVE           Learned addresses that moved to another port
0x0108   FDB_MISS           Destination lookups that missed (floods)
0x010C   FDB_FULL           Learns refused because the set was full
0x0110   FDB_AGED           Entries removed by aging
0x0114   ING_NOCELL         Frames dropped for lack of a free cell
0x0118   ING_NOTREADY       Frames dropped while pkt_clk was in reset
0x011C   BAD_SHIM           Frames with a shim that was not understood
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
0x0138   FLOW_NEW           Flow table entries placed
0x013C   FLOW_EVICT         Entries placed over an idle entry
0x0140   FLOW_NOROOM        Reported misses that got no entry
0x0144   FLOW_AGED          Entries freed by the sweep
0x0148   BLOOM_ROTATE       Bloom bank rotations, for either cause
0x014C   QUEUE_FLUSHED      Copies discarded from the class queues of any port
                            by a buffer flush or a core_clk reset
0x0150   ING_RESET          Frames lost to a core_clk reset after their
                            commit to an RX FIFO and before their copies
                            were queued
=======  =================  ====================================================

Each port p has a block at 0x1000 + 0x100 x p.

======  ==============  ====================================================
Offset  Name            Counts
======  ==============  ====================================================
0x00    RX_FRAMES       Good frames committed to the RX FIFO
0x04    RX_BYTES        Bytes of those frames, FCS included
0x08    RX_FCS_ERR      Frames with a bad FCS
0x0C    RX_RUNT         Frames under 64 bytes
0x10    RX_OVERSIZE     Frames over 2,048 bytes
0x14    RX_TRUNCATED    Frames cut by a loss of RXC or a port reset
0x18    RX_OVERFLOW     Frames refused at their SFD or dropped because the
                        RX FIFO was full
0x1C    TX_FRAMES       Frames sent
0x20    TX_BYTES        Bytes sent, FCS included
0x24    TX_CUT          Frames cut at the pins (ended with TX_ER) by a reset
                        of tx_clk or core_clk
0x28    REC_PUSHED      Records pushed
0x2C    STACK_STRIPPED  Stacks removed at a sink port
0x30    SKIP_LIMIT      Records skipped at the hop limit
0x34    SKIP_SIZE       Records skipped for MAX_FRAME
0x38    PARITY_ERR      Frames sent with a buffer parity error
0x3C    CONG_DROP0      Class 0 copies refused at admission
0x40    CONG_DROP1      Class 1 copies refused at admission
0x44    CONG_DROP2      Class 2 copies refused at admission
0x48    CONG_DROP3      Class 3 copies refused at admission
0x4C    QUEUE_CELLS     Cells queued for the port now (gauge, read only)
0x50    RX_ER           Frames in which RX_ER was seen
0x54    TX_LOST         Frames taken from the buffer and lost to a reset
                        before their first byte reached the pins
======  ==============  ====================================================
