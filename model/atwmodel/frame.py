# =============================================================================
#  frame.py   Frame parser, shim stack and flow key
# =============================================================================
from dataclasses import dataclass, field

from .crc import crc32c

TPID_VLAN = 0x8100
ETHERTYPE_SHIM = 0x88B5
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
SHIM_VERSION = 1
SHIM_HEADER_BYTES = 4
RECORD_BYTES = 16

KEY_L2 = 0
KEY_IPV4 = 1
KEY_IPV6 = 2
KEY_BLOCK_BYTES = 40
PORT_PROTOCOLS = (6, 17)


# =============================================================================
#  Hop record
# =============================================================================
@dataclass
class HopRecord:
    switch_id: int
    in_port: int
    out_port: int
    klass: int = 0
    flags: int = 0
    timestamp: int = 0
    latency: int = 0
    qdepth: int = 0
    reserved: int = 0

    def to_bytes(self):
        return (self.switch_id.to_bytes(2, "big")
                + bytes([(self.in_port << 4) | self.out_port,
                         (self.klass << 6) | self.flags])
                + self.timestamp.to_bytes(4, "big")
                + self.latency.to_bytes(4, "big")
                + self.qdepth.to_bytes(2, "big")
                + self.reserved.to_bytes(2, "big"))

    @classmethod
    def from_bytes(cls, raw):
        return cls(switch_id=int.from_bytes(raw[0:2], "big"),
                   in_port=raw[2] >> 4, out_port=raw[2] & 0xF,
                   klass=raw[3] >> 6, flags=raw[3] & 0x3F,
                   timestamp=int.from_bytes(raw[4:8], "big"),
                   latency=int.from_bytes(raw[8:12], "big"),
                   qdepth=int.from_bytes(raw[12:14], "big"),
                   reserved=int.from_bytes(raw[14:16], "big"))

    def path_element(self):
        """Three bytes that the digest covers: switch ID and both ports."""
        return self.to_bytes()[0:3]


# =============================================================================
#  Parsed frame
# =============================================================================
@dataclass
class ShimHeader:
    version: int
    flags: int
    hop_count: int
    hop_limit: int

    def to_bytes(self):
        return (ETHERTYPE_SHIM.to_bytes(2, "big")
                + bytes([(self.version << 4) | self.flags,
                         (self.hop_count << 4) | self.hop_limit]))


@dataclass
class ParsedFrame:
    da: int
    sa: int
    tagged: bool
    vid: int
    pcp: int
    shim_offset: int
    shim: ShimHeader = None
    shim_bad: bool = False
    records: list = field(default_factory=list)
    ethertype: int = 0
    l3_offset: int = 0
    key_type: int = KEY_L2
    key_bytes: bytes = b""

    @property
    def da_group(self):
        return bool((self.da >> 40) & 1)

    @property
    def sa_group(self):
        return bool((self.sa >> 40) & 1)

    @property
    def shim_good(self):
        return self.shim is not None and not self.shim_bad

    def key_block(self):
        """Forty-byte flow key, zero padded."""
        return key_block(self.key_bytes)

    def flow_hash(self):
        return crc32c(self.key_block())


def key_block(key_bytes):
    return key_bytes + bytes(KEY_BLOCK_BYTES - len(key_bytes))


def _field(frame, offset, length):
    """Bytes of a field. Bytes at or beyond the end of the frame read as zero."""
    data = bytes(frame[offset:offset + length])
    return data + bytes(length - len(data))


def parse(frame):
    """Parse frame bytes without FCS. The frame must be at least 14 bytes."""
    frame = bytes(frame)
    da = int.from_bytes(frame[0:6], "big")
    sa = int.from_bytes(frame[6:12], "big")
    offset = 12
    tagged = False
    vid = 0
    pcp = 0
    if int.from_bytes(frame[12:14], "big") == TPID_VLAN and len(frame) >= 18:
        tci = int.from_bytes(frame[14:16], "big")
        tagged = True
        vid = tci & 0xFFF
        pcp = tci >> 13
        offset = 16
    parsed = ParsedFrame(da=da, sa=sa, tagged=tagged, vid=vid, pcp=pcp,
                         shim_offset=offset)

    # shim stack
    ethertype = int.from_bytes(frame[offset:offset + 2], "big")
    if ethertype == ETHERTYPE_SHIM and offset + SHIM_HEADER_BYTES <= len(frame):
        byte2 = frame[offset + 2]
        byte3 = frame[offset + 3]
        parsed.shim = ShimHeader(version=byte2 >> 4, flags=byte2 & 0xF,
                                 hop_count=byte3 >> 4, hop_limit=byte3 & 0xF)
        stack_end = offset + SHIM_HEADER_BYTES + RECORD_BYTES * parsed.shim.hop_count
        if (parsed.shim.version != SHIM_VERSION
                or parsed.shim.hop_count > parsed.shim.hop_limit
                or stack_end + 2 > len(frame)):
            parsed.shim_bad = True
        else:
            for index in range(parsed.shim.hop_count):
                start = offset + SHIM_HEADER_BYTES + RECORD_BYTES * index
                parsed.records.append(HopRecord.from_bytes(frame[start:start + RECORD_BYTES]))
            offset = stack_end
            ethertype = int.from_bytes(frame[offset:offset + 2], "big")
    parsed.ethertype = ethertype
    parsed.l3_offset = offset + 2
    _flow_key(parsed, frame)
    return parsed


def _ports(frame, offset, protocol):
    if protocol not in PORT_PROTOCOLS:
        return bytes(4)
    return _field(frame, offset, 4)


def _flow_key(parsed, frame):
    l3 = parsed.l3_offset
    if parsed.ethertype == ETHERTYPE_IPV4:
        header = _field(frame, l3, 20)
        length = max(5, header[0] & 0xF)
        protocol = header[9]
        parsed.key_type = KEY_IPV4
        parsed.key_bytes = (header[12:16] + header[16:20] + bytes([protocol])
                            + _ports(frame, l3 + 4 * length, protocol))
    elif parsed.ethertype == ETHERTYPE_IPV6:
        header = _field(frame, l3, 40)
        protocol = header[6]
        parsed.key_type = KEY_IPV6
        parsed.key_bytes = (header[8:24] + header[24:40] + bytes([protocol])
                            + _ports(frame, l3 + 40, protocol))
    else:
        parsed.key_type = KEY_L2
        parsed.key_bytes = (parsed.da.to_bytes(6, "big") + parsed.sa.to_bytes(6, "big")
                            + parsed.ethertype.to_bytes(2, "big"))
