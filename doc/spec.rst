==========================================
atwater-int Telemetry Switch Specification
==========================================

.. sectnum::
   :depth: 1

atwater-int is an eight-port gigabit Layer 2 switch in a Lattice ECP5
LFE5U-85F that records, at every hop, where a frame came from, how long it
stayed and how full its queue was, and reports each flow to a host over USB 3
whenever its path or latency changes. Frames are received over RGMII, stored
once in a shared buffer with byte parity, forwarded by a learning table and
sent from four class queues per port. The records travel with the frame in a
shim stack, and the reports leave through an ordered, numbered buffer and an
FX3 slave-FIFO bridge that also carries the host's register access.

The pin and bank plan, the clock and reset plan and the design review table
are kept as documents of their own (``doc/pins.rst``, ``doc/clocks.rst`` and
``doc/design_review.rst``).

.. include:: spec/overview.rst

.. include:: spec/formats.rst

.. include:: spec/registers.rst

.. include:: spec/internal.rst

.. include:: spec/rx.rst

.. include:: spec/lookup.rst

.. include:: spec/buffer.rst

.. include:: spec/egress.rst

.. include:: spec/telemetry.rst

.. include:: spec/bridge.rst

.. include:: spec/budgets.rst
