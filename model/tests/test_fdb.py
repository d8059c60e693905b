# =============================================================================
#  test_fdb.py   Forwarding and learning rules
# =============================================================================
import unittest

from atwmodel.fdb import WAYS, Fdb, fdb_set_index
from atwmodel.framegen import ethernet
from atwmodel.switch import SwitchConfig, SwitchModel

MAC_A = 0x0200000000A1
MAC_B = 0x0200000000B2
GROUP = 0x01005E000001


def same_set_macs(count, vid=0):
    target = fdb_set_index(vid, 0x020000100000)
    found = []
    mac = 0x020000100000
    while len(found) < count:
        if fdb_set_index(vid, mac) == target:
            found.append(mac)
        mac += 1
    return found


class FdbTest(unittest.TestCase):
    def test_set_index_known(self):
        self.assertEqual(fdb_set_index(0, 0x001122334455), 206)
        self.assertEqual(fdb_set_index(100, 0x020000000001), 493)

    def test_lookup_before_learn(self):
        model = SwitchModel()
        # A frame to its own source misses, then learns
        first = model.receive(2, ethernet(MAC_A, MAC_A, 0x0800))
        self.assertTrue(first.flood)
        self.assertEqual(first.dest, 0xFF & ~(1 << 2))
        self.assertEqual(first.counters["FDB_MISS"], 1)
        self.assertEqual(first.counters["FDB_LEARN"], 1)
        second = model.receive(2, ethernet(MAC_A, MAC_A, 0x0800))
        self.assertEqual(second.dest, 0)
        self.assertEqual(second.copies, [])

    def test_hit_miss_group(self):
        model = SwitchModel(SwitchConfig(port_enable=0x7F))
        model.receive(5, ethernet(MAC_B, MAC_A, 0x0800))
        result = model.receive(1, ethernet(MAC_A, MAC_B, 0x0800))
        self.assertEqual(result.dest, 1 << 5)
        self.assertFalse(result.flood)
        group = model.receive(1, ethernet(GROUP, MAC_B, 0x0800))
        self.assertEqual(group.dest, 0x7F & ~(1 << 1))
        self.assertEqual(group.counters["FDB_MISS"], 0)

    def test_vid_separates(self):
        model = SwitchModel()
        model.receive(5, ethernet(MAC_B, MAC_A, 0x0800, vid=10))
        self.assertEqual(model.receive(1, ethernet(MAC_A, MAC_B, 0x0800, vid=10)).dest, 1 << 5)
        self.assertTrue(model.receive(1, ethernet(MAC_A, MAC_B, 0x0800)).flood)

    def test_disabled_port_discards(self):
        model = SwitchModel()
        model.receive(6, ethernet(MAC_B, MAC_A, 0x0800))
        model.config.port_enable = 0xBF
        self.assertEqual(model.receive(0, ethernet(MAC_A, MAC_B, 0x0800)).dest, 0)

    def test_move(self):
        model = SwitchModel()
        model.receive(3, ethernet(MAC_B, MAC_A, 0x0800))
        moved = model.receive(4, ethernet(MAC_B, MAC_A, 0x0800))
        self.assertEqual(moved.counters["FDB_MOVE"], 1)
        self.assertEqual(model.receive(0, ethernet(MAC_A, MAC_B, 0x0800)).dest, 1 << 4)

    def test_full_set(self):
        model = SwitchModel()
        macs = same_set_macs(WAYS + 1)
        for mac in macs[:WAYS]:
            self.assertEqual(model.receive(0, ethernet(MAC_B, mac, 0x0800)).counters["FDB_LEARN"], 1)
        refused = model.receive(0, ethernet(MAC_B, macs[WAYS], 0x0800))
        self.assertEqual(refused.counters["FDB_FULL"], 1)
        self.assertTrue(model.receive(1, ethernet(macs[WAYS], MAC_B, 0x0800)).flood)

    def test_lowest_invalid_way(self):
        fdb = Fdb()
        macs = same_set_macs(4)
        for mac in macs[:3]:
            self.assertEqual(fdb.learn(0, mac, 1), "learn")
        ways = fdb.sets[fdb_set_index(0, macs[0])]
        ways[1].valid = False
        self.assertEqual(fdb.learn(0, macs[3], 2), "learn")
        self.assertEqual(ways[1].mac, macs[3])
        self.assertFalse(ways[3].valid)

    def test_aging(self):
        model = SwitchModel()
        model.receive(3, ethernet(MAC_B, MAC_A, 0x0800))
        self.assertEqual(model.age(), {})
        model.receive(3, ethernet(MAC_B, MAC_A, 0x0800))
        self.assertEqual(model.age(), {})
        self.assertEqual(model.age()["FDB_AGED"], 1)
        self.assertTrue(model.receive(0, ethernet(MAC_A, MAC_B, 0x0800)).flood)

    def test_age_one_set_and_clear(self):
        model = SwitchModel()
        model.receive(3, ethernet(MAC_B, MAC_A, 0x0800))
        index = fdb_set_index(0, MAC_A)
        self.assertEqual(model.age_set((index + 1) % 1024), {})
        self.assertEqual(model.age_set(index), {})
        self.assertEqual(model.age_set(index), {"FDB_AGED": 1})
        model.receive(3, ethernet(MAC_B, MAC_A, 0x0800))
        model.reset_pkt()
        self.assertTrue(model.receive(0, ethernet(MAC_A, MAC_B, 0x0800)).flood)

    def test_learn_disabled_and_group_source(self):
        model = SwitchModel(SwitchConfig(learn_enable=False))
        model.receive(3, ethernet(MAC_B, MAC_A, 0x0800))
        self.assertTrue(model.receive(0, ethernet(MAC_A, MAC_B, 0x0800)).flood)
        model = SwitchModel()
        self.assertEqual(model.receive(3, ethernet(MAC_B, GROUP, 0x0800)).counters["FDB_LEARN"], 0)

    def test_class(self):
        model = SwitchModel(SwitchConfig(default_class=0x2 << 6))
        self.assertEqual(model.receive(3, ethernet(MAC_B, MAC_A, 0x0800)).klass, 2)
        self.assertEqual(model.receive(3, ethernet(MAC_B, MAC_A, 0x0800, vid=5, pcp=7)).klass, 3)
        self.assertEqual(model.receive(3, ethernet(MAC_B, MAC_A, 0x0800, vid=5, pcp=2)).klass, 1)
