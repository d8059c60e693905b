# =============================================================================
#  test_telemetry.py   Flow digest, Bloom suppression and reports
# =============================================================================
import random
import unittest

from atwmodel import telemetry as tm
from atwmodel.frame import KEY_IPV4, KEY_IPV6, HopRecord, ShimHeader
from atwmodel.framegen import IPV4, IPV6, ethernet, ipv4, ipv6

DA = 0x02000000D00D
SA = 0x02000000500A


def flow_event(flow, path, latency=3000, port=3, switch_id=0x0009):
    """Event for flow number ``flow`` arriving over ``path`` (switch IDs)."""
    upstream = [HopRecord(switch, 1, 2, 0, 0, 0, 1000, 0) for switch in path]
    local = HopRecord(switch_id, 0, port, 0, 0, 0, latency - 1000 * len(path), 0)
    key = flow.to_bytes(4, "big") + bytes(9)
    return tm.DigestEvent(key_type=KEY_IPV4, key_bytes=key,
                          flow_hash=tm.crc32c(key + bytes(27)),
                          port=port, upstream=upstream, local=local)


class QuantizeTest(unittest.TestCase):
    def test_bins(self):
        self.assertEqual(tm.quantize(0), 0)
        self.assertEqual(tm.quantize(1023), 0)
        self.assertEqual(tm.quantize(1024), 1)
        self.assertEqual(tm.quantize(1279), 1)
        self.assertEqual(tm.quantize(1280), 2)
        self.assertEqual(tm.quantize(2047), 4)
        self.assertEqual(tm.quantize(2048), 5)
        self.assertEqual(tm.quantize(0xFFFFFFFF), 63)
        edges = {1: 1024, 2: 1280, 5: 2048, 9: 4096, 20: 28672, 21: 32768,
                 40: 917504, 63: 50331648}
        for latency_bin, edge in edges.items():
            self.assertEqual(tm.bin_floor(latency_bin), edge)
        for latency_bin in range(1, 64):
            floor = tm.bin_floor(latency_bin)
            self.assertEqual(tm.quantize(floor), latency_bin)
            self.assertEqual(tm.quantize(floor - 1), latency_bin - 1)

    def test_band(self):
        self.assertEqual(tm.band(5000), (tm.quantize(4688), tm.quantize(5312)))
        edge = tm.bin_floor(20)
        self.assertEqual(tm.band(edge), (19, 20))
        self.assertEqual(tm.band(edge - 1), (19, 20))
        for latency in (0, 1, 1023, 1024, 99999, 0xFFFFFFFF):
            low, high = tm.band(latency)
            self.assertLessEqual(high - low, 1)

    def test_hysteresis_on_bin_edge(self):
        unit = tm.TelemetryUnit()
        edge = tm.bin_floor(20)
        first = unit.event(flow_event(1, [5], latency=edge))
        self.assertIsNotNone(first.report)
        for step in range(40):
            latency = edge - 1 - step * 7 if step % 2 else edge + step * 7
            verdict = unit.event(flow_event(1, [5], latency=latency))
            self.assertFalse(verdict.change, latency)

        # a real move of one bin and a half is a change
        moved = unit.event(flow_event(1, [5], latency=edge * 3 // 2))
        self.assertTrue(moved.change)
        self.assertIsNotNone(moved.report)


class HashTest(unittest.TestCase):
    def test_known_indices(self):
        event = flow_event(7, [1, 2])
        self.assertEqual(event.flow_hash, 0x38E95CEC)
        self.assertEqual(tm.table_hash(event.flow_hash, 3), 0x2551FCB5)
        self.assertEqual(tm.table_slots(0x38E95CEC, 3), ((0x4B5, 0x0AA3F), (0x23F, 0x095B5)))
        self.assertEqual(tm.crc32c(tm.bloom_key(0x38E95CEC, 3, 0xBEEF)), 0x4AC4E8DE)
        self.assertEqual(tm.bloom_indices(0x38E95CEC, 3, 0xBEEF),
                         [10462, 15247, 3648, 8433, 13218, 1619, 6404, 11189])

    def test_known_digest(self):
        upstream = [HopRecord(0x0021, 1, 2), HopRecord(0x0105, 7, 0)]
        path = tm.path_crc(upstream)
        self.assertEqual(path, tm.crc32c(bytes.fromhex("002112010570")))
        self.assertEqual(path, 0xE0A0E31B)
        self.assertEqual(tm.path_crc([]), 0xFFFFFFFF)
        self.assertEqual(tm.digest(path, HopRecord(0x0042, 3, 5), 17), 0xB628)

    def test_flow_keys(self):
        from atwmodel.frame import parse
        frame = ethernet(DA, SA, IPV4, ipv4(0x0A000001, 0x0A000002, 6, 80, 443), vid=3,
                         shim=ShimHeader(1, 0, 1, 8), records=[HopRecord(1, 2, 3)],
                         with_fcs=False)
        parsed = parse(frame)
        self.assertEqual(parsed.key_type, KEY_IPV4)
        self.assertEqual(parsed.key_bytes, bytes.fromhex("0a0000010a00000206005001bb"))
        self.assertEqual(parsed.flow_hash(), tm.crc32c(parsed.key_bytes + bytes(27)))
        fragment = parse(ethernet(DA, SA, IPV4, ipv4(1, 2, 17, 80, 443, fragment=5),
                                  with_fcs=False))
        self.assertEqual(fragment.key_bytes[9:13], bytes.fromhex("005001bb"))
        icmp = parse(ethernet(DA, SA, IPV4, ipv4(1, 2, 1, 80, 443), with_fcs=False))
        self.assertEqual(icmp.key_bytes[8:13], bytes([1, 0, 0, 0, 0]))
        v6 = parse(ethernet(DA, SA, IPV6, ipv6(1 << 100, 2, 17, 53, 54), with_fcs=False))
        self.assertEqual(v6.key_type, KEY_IPV6)
        self.assertEqual(len(v6.key_bytes), 37)
        self.assertEqual(v6.key_bytes[32:], bytes([17, 0, 53, 0, 54]))
        short_ihl = bytearray(ethernet(DA, SA, IPV4, ipv4(1, 2, 6, 80, 443), with_fcs=False))
        short_ihl[14] = 0x43
        self.assertEqual(parse(bytes(short_ihl)).key_bytes[9:13], bytes.fromhex("005001bb"))
        records = [HopRecord(1, 2, 3), HopRecord(4, 5, 6)]
        cut = ethernet(DA, SA, IPV4, ipv4(0x01020304, 0x05060708), shim=ShimHeader(1, 0, 2, 8),
                       records=records, with_fcs=False)[:60]
        self.assertEqual(parse(cut).key_bytes, bytes(8) + bytes([17]) + bytes(4))
        l2 = parse(ethernet(DA, SA, 0x88F7, with_fcs=False))
        self.assertEqual(l2.key_bytes, DA.to_bytes(6, "big") + SA.to_bytes(6, "big") + b"\x88\xf7")
        self.assertEqual(len(l2.key_block()), 40)


class BloomTest(unittest.TestCase):
    def test_rotation_at_inserts(self):
        bloom = tm.BloomFilter()
        first = tm.bloom_indices(1, 0, 0)
        bloom.insert(first)
        for value in range(2, 8192):
            self.assertFalse(bloom.insert(tm.bloom_indices(value, 0, 0)))
        self.assertEqual(bloom.active, 0)
        self.assertTrue(bloom.insert(tm.bloom_indices(99999, 0, 0)))
        self.assertEqual((bloom.active, bloom.inserts), (1, 0))
        self.assertTrue(bloom.test(first))
        bloom.rotate()
        self.assertFalse(bloom.test(first))

    def test_flood_copies_are_separate_keys(self):
        unit = tm.TelemetryUnit()
        for port in range(7):
            self.assertIsNotNone(unit.event(flow_event(3, [4], port=port)).report)
        self.assertEqual(unit.table.occupancy(), 7)
        for port in range(7):
            self.assertFalse(unit.event(flow_event(3, [4], port=port)).change)


class LostChangeTest(unittest.TestCase):
    def test_return_to_suppressed_path_is_reported_later(self):
        unit = tm.TelemetryUnit()
        path_a = [11, 12]
        path_b = [21, 22]
        self.assertIsNotNone(unit.event(flow_event(5, path_a)).report)
        self.assertIsNotNone(unit.event(flow_event(5, path_b)).report)

        # back on A inside the interval, suppressed and left unwritten
        for _ in range(5):
            verdict = unit.event(flow_event(5, path_a))
            self.assertTrue(verdict.change)
            self.assertTrue(verdict.suppressed)
            self.assertIsNone(verdict.report)
        unit.interval_end()
        self.assertTrue(unit.event(flow_event(5, path_a)).suppressed)

        # A ages out of both banks, then it is reported once
        unit.interval_end()
        verdict = unit.event(flow_event(5, path_a))
        self.assertIsNotNone(verdict.report)
        self.assertEqual(tm.parse_report(verdict.report).path, [(11, 1, 2), (12, 1, 2)])
        self.assertFalse(unit.event(flow_event(5, path_a)).change)


class FlowAgingTest(unittest.TestCase):
    def test_long_flows_not_rereported(self):
        rng = random.Random(3)
        unit = tm.TelemetryUnit()
        long_flows = list(range(1000))
        reports = {flow: 0 for flow in long_flows}
        next_short = 1 << 20
        for _ in range(8):
            live_short = []
            for _ in range(6500):
                live_short.append(next_short)
                next_short += 1
            order = [(flow, 1) for flow in long_flows] + [(flow, 2) for flow in live_short]
            rng.shuffle(order)
            for flow, packets in order:
                for _ in range(packets):
                    verdict = unit.event(flow_event(flow, [7]))
                    if verdict.report is not None and flow in reports:
                        reports[flow] += 1
            unit.interval_end()
            unit.sweep()
        self.assertEqual(set(reports.values()), {1})
        self.assertGreater(unit.counters["FLOW_EVICT"], 0)
        self.assertGreater(unit.counters["FLOW_AGED"], 0)

    def test_victim_choice(self):
        table = tm.FlowTable()
        slots = ((5, 100), (9, 200))
        ages = [[3, 2, 1, 3], [3, 1, 3, 2]]
        for table_index in (0, 1):
            for way, age in enumerate(ages[table_index]):
                entry = table.tables[table_index][slots[table_index][0]][way]
                entry.age, entry.tag = age, way + 10
        self.assertEqual(table.allocate(slots, 0x1234), (0, 2, True))
        table.tables[1][9][1].age = 1
        self.assertEqual(table.allocate(((5, 101), (9, 201)), 0x1234), (1, 1, True))
        self.assertIsNone(table.allocate(((5, 102), (9, 202)), 0x1234))

    def test_less_full_set(self):
        table = tm.FlowTable()
        table.tables[0][5][0].age = 3
        self.assertEqual(table.allocate(((5, 1), (9, 2)), 0), (1, 0, False))
        self.assertEqual(table.allocate(((5, 3), (9, 4)), 0), (0, 1, False))

    def test_sweep_frees_idle(self):
        unit = tm.TelemetryUnit()
        unit.event(flow_event(1, [2]))
        self.assertEqual([unit.sweep() for _ in range(2)], [0, 0])
        unit.event(flow_event(1, [2]))
        self.assertEqual([unit.sweep() for _ in range(3)], [0, 0, 1])

        # the returning flow is still in the Bloom banks, so no entry is made
        verdict = unit.event(flow_event(1, [2]))
        self.assertTrue(verdict.suppressed)
        self.assertEqual(unit.table.occupancy(), 0)
        unit.interval_end()
        unit.interval_end()
        verdict = unit.event(flow_event(1, [2]))
        self.assertIsNotNone(verdict.report)
        self.assertTrue(verdict.allocated)


class ReportTest(unittest.TestCase):
    def longest_event(self, hops):
        key = bytes(range(37))
        upstream = [HopRecord(0x100 + hop, hop % 8, 7 - hop % 8, 0, 0, 0, 900, 0)
                    for hop in range(hops)]
        local = HopRecord(0x0042, 1, 6, 3, 1, 0x11223344, 1500, 77, 0)
        return tm.DigestEvent(key_type=KEY_IPV6, key_bytes=key, flow_hash=tm.crc32c(key),
                              port=6, upstream=upstream, local=local)

    def test_longest_digest_report_fits(self):
        # header 12, local record 16, IPv6 key 40, 4 per upstream hop
        for hops, size in ((8, 100), (15, 128)):
            self.assertEqual(12 + 16 + 40 + 4 * hops, size)
            report = tm.digest_report(self.longest_event(hops), 5, 0)
            self.assertEqual(len(report), 128)
            self.assertEqual(report[3], 32)

    def test_report_fields(self):
        event = self.longest_event(8)
        report = tm.Sequencer().admit(tm.digest_report(event, 9, tm.FLAG_NEW))
        parsed = tm.parse_report(report)
        self.assertEqual(report[0:4], bytes([0xA5, 1, 1, 32]))
        self.assertEqual(parsed.report_type, tm.TYPE_DIGEST)
        self.assertEqual(parsed.flags, tm.FLAG_RESTART)
        self.assertEqual(parsed.sequence, 0)
        self.assertEqual(parsed.hop_count, 8)
        self.assertEqual(parsed.report_flags, tm.FLAG_NEW)
        self.assertEqual(parsed.latency_bin, 9)
        self.assertEqual(parsed.local, event.local)
        self.assertEqual(parsed.key, bytes(range(37)) + bytes(3))
        self.assertEqual(parsed.path[7], (0x107, 7, 0))
        self.assertEqual(report[100:], bytes(28))

    def test_postcard(self):
        event = self.longest_event(3)
        self.assertEqual(len(tm.postcard(event)), 96)
        event.key_type, event.key_bytes = KEY_IPV4, bytes(13)
        card = tm.postcard(event)
        self.assertEqual(len(card), 64)
        self.assertEqual(card[0:4], bytes([0xA5, tm.TYPE_POSTCARD, 0, 16]))
        self.assertEqual(card[12:28], event.local.to_bytes())

    def test_numbering_gap(self):
        sequencer = tm.Sequencer()
        card = tm.postcard(self.longest_event(0))
        numbers = []
        for accepted in (False, True, True, False, True):
            report = sequencer.admit(card, accepted)
            if report is not None:
                numbers.append((tm.parse_report(report).sequence, report[2] & 1))
        self.assertEqual(numbers, [(1, 1), (2, 0), (4, 0)])

    def test_sampler(self):
        sampler = tm.PostcardSampler(period=4)
        taken = [sampler.sample(2) for _ in range(9)]
        self.assertEqual(taken, [True, False, False, False, True, False, False, False, True])
        self.assertTrue(sampler.sample(3))
        self.assertFalse(tm.PostcardSampler(period=0).sample(0))

    def test_event_from_frame(self):
        records = [HopRecord(0x21, 1, 2, 0, 0, 5, 4000, 3)]
        frame = ethernet(DA, SA, IPV4, ipv4(1, 2), shim=ShimHeader(1, 0, 1, 8),
                         records=records, with_fcs=False)
        local = HopRecord(0x22, 3, 4, 1, 0, 9, 2000, 1)
        event = tm.DigestEvent.from_frame(frame, local)
        self.assertEqual(event.upstream, records)
        self.assertEqual(tm.total_latency(event.upstream, local), 6000)
        wrapped = [HopRecord(1, 0, 1, latency=0xFFFFFF00), HopRecord(2, 0, 1, latency=0x200)]
        self.assertEqual(tm.total_latency(wrapped, local), 0x100 + 2000)
        self.assertEqual(event.port, 4)
        bad = ethernet(DA, SA, IPV4, shim=ShimHeader(2, 0, 1, 8), records=records,
                       with_fcs=False)
        verdict = tm.TelemetryUnit().event(tm.DigestEvent.from_frame(bad, local))
        self.assertEqual(tm.parse_report(verdict.report).report_flags,
                         tm.FLAG_NEW | tm.FLAG_BAD_SHIM)
