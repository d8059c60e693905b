# =============================================================================
#  crc.py   CRC-32C design hash and Ethernet FCS
# =============================================================================
import zlib

POLY = 0x1EDC6F41
PRESET = 0xFFFFFFFF
MASK32 = 0xFFFFFFFF


def crc32c_bitwise(data, crc=PRESET, poly=POLY):
    """Design hash, one bit at a time, MSB first, no reflection or final xor."""
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ poly) & MASK32
            else:
                crc = (crc << 1) & MASK32
    return crc


def _make_table():
    table = []
    for index in range(256):
        table.append(crc32c_bitwise(bytes([index]), crc=0))
    return table


_TABLE = _make_table()


def crc32c(data, crc=PRESET):
    """Design hash, table driven. Same result as :func:`crc32c_bitwise`."""
    table = _TABLE
    for byte in data:
        crc = ((crc << 8) & MASK32) ^ table[(crc >> 24) ^ byte]
    return crc


def fcs(data):
    """Ethernet FCS bytes in wire order for frame bytes without FCS."""
    return (zlib.crc32(bytes(data)) & MASK32).to_bytes(4, "little")


def fcs_ok(frame):
    """True when the last four bytes of ``frame`` are its correct FCS."""
    return len(frame) >= 4 and fcs(frame[:-4]) == bytes(frame[-4:])
