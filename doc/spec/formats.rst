Frame and Record Formats
------------------------

Byte Order
~~~~~~~~~~

Every internal data bus carries frame bytes in wire order from the least
significant byte up. Byte 0 of a 128-bit word is bits [7:0] and byte 15 is bits
[127:120]. Multi-byte fields inside a frame are big-endian, as on the wire.
Frame lengths count every byte from the first byte of the destination address
to the last byte of the FCS, so that a minimum frame is 64 bytes and an
untagged full-size frame is 1,518 bytes. Inside the core the FCS is not
carried. It is checked and removed by the RX MAC and generated again by the TX
MAC, so internal lengths are frame lengths less four.

Shim Header
~~~~~~~~~~~

The shim follows the source address, or the VLAN tag when one is present. It
is a 4-byte header, then the hop records, newest first, and then the frame's
original EtherType. The header is laid out as follows.

======  ========  ===========================================================
Byte    Bits      Field
======  ========  ===========================================================
0..1    15:0      EtherType 0x88B5
2       7:4       Version, 1
2       3:0       Flags. Bit 0 is set by a hop that skipped its record at the
                  hop limit. Bit 1 is set by a hop that skipped its record
                  because the frame would exceed the maximum frame size.
                  Bits 3:2 are zero.
3       7:4       Hop count, the number of records that follow
3       3:0       Hop limit, copied from HOP_LIMIT by the hop that creates
                  the header
======  ========  ===========================================================

A frame whose header has a version other than 1, or whose hop count exceeds
its hop limit, is forwarded unchanged and counted as a bad shim.

Hop Record
~~~~~~~~~~

A hop record is 16 bytes.

======  ========  ===========================================================
Byte    Bits      Field
======  ========  ===========================================================
0..1    15:0      Switch identifier, from SWITCH_ID
2       7:4       Ingress port, 0 to 7
2       3:0       Egress port, 0 to 7
3       7:6       Class, 0 to 3
3       5:0       Flags. Bit 0 is set when the time of day has been aligned
                  to PPS since the last core reset. Bit 1 is set when a
                  parity error was detected in the frame's buffer data.
                  Other bits are zero.
4..7    31:0      Ingress timestamp, the low 32 bits of the time of day in
                  nanoseconds at the first byte after SFD on the RX pins
8..11   31:0      Hop latency in nanoseconds, from the first byte after SFD
                  on the RX pins to the first byte after SFD on the TX pins
12..13  15:0      Queue depth of the frame's class queue, in 64-byte cells,
                  when the frame was dequeued, saturating
14..15  15:0      Reserved, zero
======  ========  ===========================================================

Push and Strip Rules
~~~~~~~~~~~~~~~~~~~~

At an egress port whose bit in SINK_MASK is clear (transit), the rewrite unit
pushes one record. A frame without a shim gets a new header with hop count 1
and hop limit HOP_LIMIT. The record goes directly after the header in both
cases. No record is pushed, and the matching flag is set, when the hop count
has reached the hop limit, or when the frame length with the new bytes (16, or
20 with a new header) would exceed MAX_FRAME. A HOP_LIMIT of zero creates no
header. At a sink port the header and every record are removed and the
original EtherType is restored. A frame without a shim passes a sink port
unchanged. A frame shorter than 64 bytes after a strip is padded with zeros.

The RX MAC accepts frames up to 2,048 bytes. MAX_FRAME defaults to
1,522 + 4 + 16 x 8 = 1,654 bytes for the default hop limit of 8.

Forwarding Hash
~~~~~~~~~~~~~~~

Every hash in the design is the CRC with polynomial 0x1EDC6F41 (CRC-32C),
computed most significant bit first over the listed bytes in order, with the
register preset to 0xFFFFFFFF and no final inversion or reflection. The
forwarding table key is the 8 bytes {0000b, VID[11:0], MAC[47:0]}, big-endian,
and the set index is CRC[9:0] of that key.
