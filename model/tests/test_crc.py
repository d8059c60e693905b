# =============================================================================
#  test_crc.py   CRC-32C design hash and FCS
# =============================================================================
import unittest
import zlib

from atwmodel.crc import POLY, crc32c, crc32c_bitwise, fcs, fcs_ok

# Values from long division of P(x) x^8n + M(x) x^32 by the generator
KNOWN = [
    (b"", 0xFFFFFFFF),
    (b"\x00", 0x753541B5),
    (b"123456789", 0xFABBF0EA),
    (bytes(8), 0xAEB2EBCE),
    (b"\xff" * 8, 0x1C2D19ED),
    (bytes(range(40)), 0x2EEFD1C2),
]


def long_division(data):
    bits = 8 * len(data)
    value = (int.from_bytes(data, "big") << 32) ^ (0xFFFFFFFF << bits)
    generator = (1 << 32) | POLY
    while value.bit_length() > 32:
        value ^= generator << (value.bit_length() - 33)
    return value


class CrcTest(unittest.TestCase):
    def test_known_answers(self):
        for data, expected in KNOWN:
            self.assertEqual(crc32c(data), expected, data)
            self.assertEqual(crc32c_bitwise(data), expected, data)

    def test_three_methods_agree(self):
        value = 0x1234567
        for length in range(1, 48):
            value = (value * 1103515245 + 12345) & 0xFFFFFFFF
            data = bytes((value >> (index % 24)) & 0xFF for index in range(length))
            self.assertEqual(crc32c(data), long_division(data))
            self.assertEqual(crc32c_bitwise(data), long_division(data))

    def test_shift_register_structure(self):
        # Same register with the MPEG-2 polynomial gives that CRC's check value
        self.assertEqual(crc32c_bitwise(b"123456789", poly=0x04C11DB7), 0x0376E6E7)

    def test_fcs(self):
        self.assertEqual(zlib.crc32(b"123456789"), 0xCBF43926)
        self.assertEqual(fcs(b"123456789"), bytes([0x26, 0x39, 0xF4, 0xCB]))
        self.assertTrue(fcs_ok(b"123456789" + bytes([0x26, 0x39, 0xF4, 0xCB])))
        self.assertFalse(fcs_ok(b"123456789" + bytes([0x26, 0x39, 0xF4, 0xCA])))
