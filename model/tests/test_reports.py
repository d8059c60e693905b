# =============================================================================
#  test_reports.py   Expected reports per egress copy and verdict peeking
# =============================================================================
import random
import unittest

from atwmodel import telemetry as tm
from atwmodel.crc import fcs
from atwmodel.frame import HopRecord
from atwmodel.switch import ReportModel, SwitchConfig, SwitchModel

BROADCAST = bytes.fromhex("ffffffffffff")


def frame(sa, length=64):
    body = BROADCAST + sa.to_bytes(6, "big") + bytes.fromhex("88b6")
    body += bytes(length - 4 - len(body))
    return body + fcs(body)


class ReportModelTest(unittest.TestCase):
    def test_flood_gives_a_report_per_copy_and_one_postcard_each(self):
        switch = SwitchModel(SwitchConfig())
        reports = ReportModel(postcard_period=2)
        result = switch.receive(0, frame(0x020000000001))
        self.assertEqual(len(result.copies), 7)
        for copy in result.copies:
            local = copy.local_record(latency=1500, timestamp=77)
            verdict, card = reports.copy(result.frame, local)
            report = tm.parse_report(verdict.report)
            self.assertEqual(report.report_flags, tm.FLAG_NEW)
            self.assertEqual((report.local.in_port, report.local.out_port), (0, copy.port))
            self.assertEqual(tm.parse_report(card).local, local)
        self.assertEqual(reports.counters["REPORT_POSTCARD"], 7)

        # second copy on each port: unchanged, not sampled
        result = switch.receive(0, frame(0x020000000001))
        for copy in result.copies:
            verdict, card = reports.copy(result.frame, copy.local_record(latency=1510))
            self.assertIsNone(verdict.report)
            self.assertIsNone(card)

    def test_core_reset_restarts_the_sampler(self):
        reports = ReportModel(postcard_period=4)
        self.assertTrue(reports.sampler.sample(3))
        self.assertFalse(reports.sampler.sample(3))
        reports.reset_core()
        self.assertTrue(reports.sampler.sample(3))


class PeekTest(unittest.TestCase):
    def test_peek_agrees_with_event(self):
        rng = random.Random(5)
        unit = tm.TelemetryUnit(rotate_inserts=64)
        for _ in range(3000):
            local = HopRecord(1, rng.randrange(8), rng.randrange(8), latency=rng.choice((900, 1500, 4000)))
            event = tm.DigestEvent(key_type=0, key_bytes=bytes(14), flow_hash=rng.randrange(40),
                                   port=local.out_port, upstream=[], local=local)
            if rng.random() < 0.02:
                unit.sweep()
            issued, flags = unit.peek(event)
            verdict = unit.event(event)
            self.assertEqual(issued, verdict.report is not None)
            if issued:
                self.assertEqual(flags, tm.parse_report(verdict.report).report_flags)

    def test_peek_after_sweep_and_rotation(self):
        unit = tm.TelemetryUnit()
        local = HopRecord(1, 0, 1, latency=1500)
        event = tm.DigestEvent(key_type=0, key_bytes=bytes(14), flow_hash=9, port=1,
                               upstream=[], local=local)
        unit.event(event)
        unit.sweep()
        unit.sweep()
        self.assertEqual(unit.peek(event), (False, 0))
        self.assertEqual(unit.peek(event, swept=True), (False, 0))

        # a freed entry misses, and its key still sits in the live bank
        unit.sweep()
        self.assertEqual(unit.peek(event), (False, 0))
        self.assertEqual(unit.peek(event, rotated=True), (False, 0))
        unit.interval_end()
        self.assertEqual(unit.peek(event, rotated=True), (True, tm.FLAG_NEW))
