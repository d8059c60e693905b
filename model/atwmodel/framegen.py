# =============================================================================
#  framegen.py   Test frame builder
# =============================================================================
from .crc import fcs
from .frame import ETHERTYPE_IPV4, ETHERTYPE_IPV6, TPID_VLAN, ShimHeader


def ethernet(da, sa, ethertype, payload=b"", vid=None, pcp=0, shim=None,
             records=(), length=64, with_fcs=True):
    """Frame bytes, zero padded to ``length`` including FCS."""
    frame = da.to_bytes(6, "big") + sa.to_bytes(6, "big")
    if vid is not None:
        frame += TPID_VLAN.to_bytes(2, "big") + ((pcp << 13) | vid).to_bytes(2, "big")
    if shim is not None:
        frame += shim.to_bytes() + b"".join(record.to_bytes() for record in records)
    frame += ethertype.to_bytes(2, "big") + payload
    if len(frame) < length - 4:
        frame += bytes(length - 4 - len(frame))
    return frame + fcs(frame) if with_fcs else frame


def ipv4(source, destination, protocol=17, source_port=1000, destination_port=2000,
         fragment=0):
    """IPv4 header with a TCP or UDP port pair, as a payload."""
    header = bytes([0x45, 0]) + (46).to_bytes(2, "big") + bytes(2)
    header += fragment.to_bytes(2, "big") + bytes([64, protocol]) + bytes(2)
    header += source.to_bytes(4, "big") + destination.to_bytes(4, "big")
    return header + source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")


def ipv6(source, destination, next_header=6, source_port=1000, destination_port=2000):
    """IPv6 header with a port pair, as a payload."""
    header = bytes([0x60, 0, 0, 0]) + (8).to_bytes(2, "big") + bytes([next_header, 64])
    header += source.to_bytes(16, "big") + destination.to_bytes(16, "big")
    return header + source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")


def stack(records, hop_limit=8, flags=0, version=1):
    """Shim header for ``records``, newest first."""
    return ShimHeader(version, flags, len(records), hop_limit)


IPV4 = ETHERTYPE_IPV4
IPV6 = ETHERTYPE_IPV6
