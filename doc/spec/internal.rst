Internal Interfaces
-------------------

The units meet at the interfaces below. Every signal is in core_clk unless a
table says otherwise. Valid strobes are active high and one cycle wide unless
stated. Buses of the eight ports are flattened with port 0 in the lowest bits.

Ingress Bus
~~~~~~~~~~~

The ingress arbiter moves whole frames from the eight RX FIFOs onto one
128-bit bus. The bus has no backpressure, so every consumer takes a word in
each cycle that ing_valid is high. A frame is never interrupted, and at most
one idle cycle separates two frames while frames are waiting.

===============  =====  =====================================================
Signal           Width  Meaning
===============  =====  =====================================================
ing_valid        1      A word is on the bus
ing_sop          1      First word of a frame
ing_eop          1      Last word of a frame
ing_mod          4      Valid bytes in the last word, 0 meaning 16
ing_data         128    Frame bytes, FCS removed
ing_port         3      Ingress port, held for the whole frame
ing_len          12     Frame length without FCS, held for the whole frame
ing_stamp        32     Core cycle count of the frame's SFD, see Timestamps,
                        held for the whole frame
===============  =====  =====================================================

Lookup Result
~~~~~~~~~~~~~

The lookup unit taps the ingress bus, parses every frame, looks up the
destination and learns the source in pkt_clk. It returns exactly one result
for every frame seen on the ingress bus, in the order of the frames.

===============  =====  =====================================================
Signal           Width  Meaning
===============  =====  =====================================================
lk_valid         1      Result for the oldest frame without one
lk_dest          8      Egress ports, ingress port already removed. Zero
                        means the frame is discarded
lk_class         2      Class, PCP[2:1] of a tagged frame, else DEFAULT_CLASS
                        of the ingress port
lk_flood         1      The destination missed and the frame is flooded
lk_notready      1      The pkt_clk domain was in reset and the frame was not
                        looked up. lk_dest is zero
===============  =====  =====================================================

Egress Interface
~~~~~~~~~~~~~~~~

Each egress port asks the buffer unit for its next frame when its TX MAC
grants a start. The buffer unit's scheduler answers with a descriptor, or with
eg_none when all four class queues of the port are empty, and then streams the
frame's words. The rewrite unit may hold eg_ready low in any cycle.

===============  =====  =====================================================
Signal           Width  Meaning
===============  =====  =====================================================
eg_req           1      Rewrite to buffer. Take the port's next frame
eg_desc_valid    1      Buffer to rewrite. A frame follows, with the fields
                        below valid in this cycle
eg_none          1      Buffer to rewrite. No frame is queued
eg_len           12     Frame length without FCS
eg_class         2      Class queue the frame came from
eg_in_port       3      Ingress port
eg_stamp         32     ing_stamp of the frame
eg_qdepth        16     Cells in the class queue at dequeue, saturating
eg_valid         1      Buffer to rewrite. A word is offered
eg_ready         1      Rewrite to buffer. The word is taken
eg_sop           1      First word
eg_eop           1      Last word
eg_mod           4      Valid bytes in the last word, 0 meaning 16
eg_data          128    Frame bytes
eg_perr          1      A parity mismatch was found in this word
===============  =====  =====================================================

Register Bus
~~~~~~~~~~~~

The bridge's register master drives one access at a time into the register
file. The file answers every request with exactly one acknowledge, at least
one cycle and at most 200 cycles later (counter accesses wait for the
statistics sweep). The acknowledge of a write that sets CONTROL bit 0 is not
passed to the master, which then waits until rst_core clears it (Bridge Port
chapter, section 11).

===============  =====  =====================================================
Signal           Width  Meaning
===============  =====  =====================================================
reg_req          1      Start an access
reg_write        1      Write when high, read when low
reg_addr         16     Byte address, bits 1:0 ignored
reg_wdata        32     Write data
reg_ack          1      Access complete
reg_rdata        32     Read data, zero for a write
reg_status       4      0 done, 1 no register at this address
===============  =====  =====================================================

Time Inputs
~~~~~~~~~~~

The time unit drives three signals to every unit that stamps or records time.

===============  =====  =====================================================
Signal           Width  Meaning
===============  =====  =====================================================
cycle_count      32     Free-running core cycle counter, wraps
tod_ns           64     Time of day in nanoseconds, advances 10 per cycle
tod_aligned      1      The time of day has been loaded at a PPS edge since
                        the last core reset
===============  =====  =====================================================

A PPS edge is a rise at pps_in after the pin has been read low. The pin's
synchronizer and edge register are cleared only by por_core, and they are
cleared to the high level, so a pin held high while a power-up or core reset
ends is never an edge, however long the pulse. After either release the
first edge is the first rise that follows a low reading of the pin.

cycle_count, tod_ns and PPS_NEXT are cleared only by por_core and run on
through a core reset, and an edge during a core reset loads the time of day
and advances PPS_NEXT as any other edge does. A core reset clears
tod_aligned. It is set again by the first edge whose time of day is loaded
after the reset has ended, 20 to 30 ns after the pin (Budgets chapter,
section 11).

Timestamps
~~~~~~~~~~

A timestamp is a cycle_count value. Each side adds a fixed pin offset, set in
``rtl/common/atw_timing.vh`` by the unit that owns it:

* ATW_RX_STAMP_NS is the mean time from the first byte after SFD on the RX
  pins to the core cycle whose cycle_count is ing_stamp.
* ATW_TX_STAMP_NS less the grant delay D of the frame is the time from the
  core cycle whose cycle_count is the egress stamp to the first byte after
  SFD on the TX pins. The egress port measures D for every grant.

Hop latency is 10 x (egress stamp - ing_stamp) + ATW_RX_STAMP_NS +
ATW_TX_STAMP_NS - D, modulo 2^32. The ingress timestamp in the record is the
tod_ns of the egress stamp cycle, less the hop latency, plus ATW_TX_STAMP_NS
and less D.

Statistics Events
~~~~~~~~~~~~~~~~~

Units report events to the statistics block as one-cycle pulses in core_clk,
one bit per port where the event belongs to a port. The names follow the
counters of the register map (for example ev_rx_fcs_err[7:0] increments
RX_FCS_ERR of each port). Byte counters are fed from the ingress bus and from
the rewrite unit's output length.

Resets
~~~~~~

Each domain has two resets, both asserted asynchronously and released in the
domain's own clock by atw_reset_sync. A unit takes them as inputs named after
the domain.

===============  ===========  ================================================
Signal           Domain       Asserted by
===============  ===========  ================================================
por_<domain>     that domain  Power-up and loss of PLL A lock only. It clears
                              state that must survive a reset of the domain
                              alone, such as event toggles and frame indexes
rst_<domain>     that domain  por_<domain>, the domain's CONTROL bit, and for
                              bridge_clk a loss of PLL B lock and the FX3
                              reset sequencer
===============  ===========  ================================================

The domains are core, pkt, tx and bridge. The tx_clk logic sits at both edges
of the device, so its two resets leave the reset block as core_clk requests
(por_tx_request and rst_tx_request) and every egress port releases them
itself. Each RX port makes its own rx reset from por_core, its PORT_ENABLE
bit and its clock-loss monitor.

Configuration
~~~~~~~~~~~~~

The register file drives configuration as core_clk signals named ``cfg_`` and the
register's name in lower case (cfg_hop_limit, cfg_sink_mask, cfg_max_frame,
cfg_switch_id, cfg_port_enable, cfg_default_class, cfg_learn_enable,
cfg_fdb_age, cfg_drr_quantum0 to 2, cfg_reserve_cells, cfg_alpha_shift). A
unit in another domain passes them through atw_sync_bits. They are
quasi-static and are changed by the host only while the affected traffic is
idle. ERR_INJECT arrives as the one-cycle pulse cfg_parity_inject.
