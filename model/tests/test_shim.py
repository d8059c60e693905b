# =============================================================================
#  test_shim.py   Record push, sink strip and egress bytes
# =============================================================================
import unittest

from atwmodel import shim
from atwmodel.crc import fcs
from atwmodel.frame import HopRecord, ShimHeader, parse
from atwmodel.framegen import ethernet, ipv4
from atwmodel.switch import SwitchConfig, SwitchModel

DA = 0x02000000D00D
SA = 0x02000000500A


def upstream(count):
    return [HopRecord(0x100 + index, index % 8, (index + 1) % 8, 1, 0,
                      1000 * index, 2000 + index, index, 0) for index in range(count)]


class PushStripTest(unittest.TestCase):
    def test_new_header_untagged(self):
        frame = ethernet(DA, SA, 0x0800, ipv4(1, 2), with_fcs=False)
        record = HopRecord(0x0042, 3, 5, 2, 0, 7, 8, 9)
        out = shim.push(frame, record, 8, 1654)
        self.assertEqual(out.action, shim.PUSHED)
        self.assertEqual(out.record_offset, 16)
        self.assertEqual(out.frame[12:16], bytes([0x88, 0xB5, 0x10, 0x18]))
        self.assertEqual(out.frame[16:32], record.to_bytes())
        self.assertEqual(out.frame[32:], frame[12:])

    def test_new_header_tagged(self):
        frame = ethernet(DA, SA, 0x0800, vid=7, with_fcs=False)
        out = shim.push(frame, HopRecord(1, 0, 1), 4, 1654)
        self.assertEqual(out.frame[12:16], frame[12:16])
        self.assertEqual(out.frame[16:20], bytes([0x88, 0xB5, 0x10, 0x14]))
        self.assertEqual(out.record_offset, 20)

    def test_push_onto_stack_newest_first(self):
        records = upstream(2)
        frame = ethernet(DA, SA, 0x0800, shim=ShimHeader(1, 0, 2, 5), records=records,
                         with_fcs=False)
        record = HopRecord(0x77, 1, 2)
        out = shim.push(frame, record, 8, 1654)
        parsed = parse(out.frame)
        self.assertEqual(parsed.shim, ShimHeader(1, 0, 3, 5))
        self.assertEqual(parsed.records, [record] + records)
        self.assertEqual(parsed.ethertype, 0x0800)

    def test_hop_limit(self):
        frame = ethernet(DA, SA, 0x0800, shim=ShimHeader(1, 0, 2, 2), records=upstream(2),
                         with_fcs=False)
        out = shim.push(frame, HopRecord(1, 0, 1), 8, 1654)
        self.assertEqual(out.action, shim.SKIP_LIMIT)
        self.assertEqual(parse(out.frame).shim, ShimHeader(1, shim.FLAG_SKIP_LIMIT, 2, 2))
        self.assertEqual(len(out.frame), len(frame))

    def test_max_frame(self):
        frame = ethernet(DA, SA, 0x0800, shim=ShimHeader(1, 0, 1, 8), records=upstream(1),
                         length=1654 - 15, with_fcs=False)
        out = shim.push(frame, HopRecord(1, 0, 1), 8, 1654)
        self.assertEqual(out.action, shim.SKIP_SIZE)
        self.assertEqual(parse(out.frame).shim.flags, shim.FLAG_SKIP_SIZE)
        fits = ethernet(DA, SA, 0x0800, shim=ShimHeader(1, 0, 1, 8), records=upstream(1),
                        length=1654 - 16, with_fcs=False)
        self.assertEqual(shim.push(fits, HopRecord(1, 0, 1), 8, 1654).action, shim.PUSHED)

    def test_max_frame_new_header(self):
        frame = ethernet(DA, SA, 0x0800, length=1654 - 19, with_fcs=False)
        out = shim.push(frame, HopRecord(1, 0, 1), 8, 1654)
        self.assertEqual(out.action, shim.SKIP_SIZE)
        self.assertEqual(out.frame, frame)
        fits = ethernet(DA, SA, 0x0800, length=1654 - 20, with_fcs=False)
        self.assertEqual(shim.push(fits, HopRecord(1, 0, 1), 8, 1654).action, shim.PUSHED)

    def test_hop_limit_zero(self):
        frame = ethernet(DA, SA, 0x0800, with_fcs=False)
        out = shim.push(frame, HopRecord(1, 0, 1), 0, 1654)
        self.assertEqual((out.action, out.frame), (shim.UNCHANGED, frame))
        long_frame = ethernet(DA, SA, 0x0800, length=1654, with_fcs=False)
        out = shim.push(long_frame, HopRecord(1, 0, 1), 0, 1654)
        self.assertEqual((out.action, out.frame), (shim.UNCHANGED, long_frame))

    def test_round_trip(self):
        for vid in (None, 300):
            for length in (64, 65, 200, 1518):
                frame = ethernet(DA, SA, 0x0800, ipv4(5, 6), vid=vid, length=length,
                                 with_fcs=False)
                current = frame
                for hop in range(3):
                    current = shim.push(current, HopRecord(hop, 0, 1), 8, 1654).frame
                self.assertEqual(len(current), len(frame) + 4 + 48)
                self.assertEqual(shim.strip(current).frame, frame)

    def test_strip_pads(self):
        frame = ethernet(DA, SA, 0x0800, shim=ShimHeader(1, 0, 1, 8), records=upstream(1),
                         length=64, with_fcs=False)
        out = shim.strip(frame)
        self.assertEqual(out.action, shim.STRIPPED)
        self.assertEqual(len(out.frame), 60)
        self.assertEqual(out.frame[12:14], b"\x08\x00")
        self.assertEqual(out.frame[14:], bytes(46))

    def test_bad_shim_unchanged(self):
        for header in (ShimHeader(2, 0, 1, 8), ShimHeader(1, 0, 3, 2)):
            frame = ethernet(DA, SA, 0x0800, shim=header, records=upstream(header.hop_count),
                             with_fcs=False)
            self.assertEqual(shim.push(frame, HopRecord(1, 0, 1), 8, 1654).frame, frame)
            self.assertEqual(shim.strip(frame).frame, frame)
        short = ethernet(DA, SA, 0x0800, shim=ShimHeader(1, 0, 8, 8), records=upstream(1),
                         length=64, with_fcs=False)
        self.assertTrue(parse(short).shim_bad)

    def test_sink_without_shim(self):
        frame = ethernet(DA, SA, 0x0800, with_fcs=False)
        self.assertEqual(shim.strip(frame).action, shim.UNCHANGED)


class EgressBytesTest(unittest.TestCase):
    def test_transit_copy_mask(self):
        model = SwitchModel(SwitchConfig(switch_id=0x1234, port_enable=0x0F))
        frame = ethernet(DA, SA, 0x0800, ipv4(1, 2), length=100)
        result = model.receive(2, frame)
        self.assertEqual([copy.port for copy in result.copies], [0, 1, 3])
        copy = result.copies[1]
        self.assertEqual(len(copy.data), 120)
        self.assertEqual(copy.data[16:19], bytes([0x12, 0x34, 0x21]))
        self.assertEqual(copy.dont_care[19], 0x01)
        self.assertEqual(copy.dont_care[20:30], b"\xff" * 10)
        self.assertEqual(copy.dont_care[30:32], bytes(2))
        self.assertEqual(copy.dont_care[-4:], b"\xff" * 4)

        # a frame with real timing fields passes, other changes fail
        actual = bytearray(copy.data[:-4])
        actual[19] |= 0x01
        actual[20:32] = bytes(range(1, 11)) + bytes(2)
        self.assertIsNone(copy.mismatch(bytes(actual) + fcs(actual)))
        self.assertEqual(copy.mismatch(bytes(actual) + bytes(4)), "bad FCS")
        actual[18] ^= 0x10
        self.assertIn("byte 18", copy.mismatch(bytes(actual) + fcs(actual)))
        actual[18] ^= 0x10
        actual[30] = 1
        self.assertIn("byte 30", copy.mismatch(bytes(actual) + fcs(actual)))

    def test_sink_copy_exact(self):
        model = SwitchModel(SwitchConfig(sink_mask=0x80))
        model.receive(7, ethernet(SA, DA, 0x0800))
        frame = ethernet(DA, SA, 0x0800, shim=ShimHeader(1, 0, 2, 8), records=upstream(2),
                         length=200)
        result = model.receive(1, frame)
        copy = result.copies[0]
        self.assertEqual(copy.port, 7)
        self.assertFalse(copy.fcs_masked)
        self.assertEqual(copy.dont_care, bytes(len(copy.data)))
        self.assertEqual(copy.data[:-4], shim.strip(frame[:-4]).frame)
        self.assertEqual(result.counters["STACK_STRIPPED[7]"], 1)

    def test_counters(self):
        model = SwitchModel(SwitchConfig(port_enable=0x07))
        frame = ethernet(DA, SA, 0x0800, length=80)
        result = model.receive(0, frame)
        self.assertEqual(result.counters["RX_FRAMES[0]"], 1)
        self.assertEqual(result.counters["RX_BYTES[0]"], 80)
        self.assertEqual(result.counters["TX_BYTES[1]"], 100)
        self.assertEqual(result.counters["REC_PUSHED[2]"], 1)
        bad = bytearray(frame)
        bad[-1] ^= 1
        self.assertEqual(model.receive(0, bytes(bad)).counters, {"RX_FCS_ERR[0]": 1})
        self.assertEqual(model.receive(0, frame[:59] + fcs(frame[:59])).counters,
                         {"RX_RUNT[0]": 1})
        self.assertEqual(model.receive(0, ethernet(DA, SA, 0x0800, length=2049)).counters,
                         {"RX_OVERSIZE[0]": 1})
        self.assertEqual(model.receive(5, frame).counters, {})
        badshim = ethernet(DA, SA, 0x0800, shim=ShimHeader(3, 0, 0, 8))
        self.assertEqual(model.receive(0, badshim).counters["BAD_SHIM"], 1)
