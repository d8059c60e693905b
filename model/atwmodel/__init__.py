# =============================================================================
#  __init__.py   Bit-exact reference model of the atwater-int switch
# =============================================================================
"""Bit-exact reference model of the atwater-int telemetry switch.

The modules follow the units of the design:

* :mod:`atwmodel.crc` holds the CRC-32C hash and the Ethernet FCS.
* :mod:`atwmodel.frame` parses frames into forwarding fields and flow keys.
* :mod:`atwmodel.fdb` is the learning and forwarding table.
* :mod:`atwmodel.shim` pushes and strips the hop record stack.
* :mod:`atwmodel.telemetry` is the flow digest table, Bloom filter, sampler
  and report formats.
* :mod:`atwmodel.switch` is the switch-level API for the top-level checker.
* :mod:`atwmodel.stats` measures false suppression and flow table residency.
"""
