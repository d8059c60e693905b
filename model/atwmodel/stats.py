# =============================================================================
#  stats.py   False suppression and flow table residency
# =============================================================================
"""Run with ``python3 -m atwmodel.stats`` from the model directory.

False suppression is counted on digest events that are a change (a miss or a
changed digest) whose {flow hash, egress port, digest} key was not inserted
into either Bloom bank since that bank was last cleared, yet the Bloom test
finds it. The rate is false suppressions over all such events. Residency is
the fraction of 8,192 new {flow hash, egress port} keys that are given an
entry when they are placed one after another in an empty table.
"""
import argparse
import random
import sys
import time

from . import telemetry as tm
from .crc import crc32c
from .frame import KEY_IPV4, HopRecord, key_block

ACTIVE_KEYS = 8192
FLOODED_FLOWS = 141
FLOOD_COPIES = 7
UNICAST_FLOWS = ACTIVE_KEYS - FLOODED_FLOWS * FLOOD_COPIES
SWITCH_ID = 0x0009
SUPPRESSION_TARGET = 0.01
RESIDENCY_TARGET = 0.99


# =============================================================================
#  Flow population
# =============================================================================
def ipv4_key(source, destination, source_port, destination_port, protocol=6):
    return (source.to_bytes(4, "big") + destination.to_bytes(4, "big") + bytes([protocol])
            + source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big"))


def flow_hash(key):
    return crc32c(key_block(key))


def make_flows(count, rng, sequential):
    """Flow keys, random 5-tuples or consecutive source ports."""
    keys = []
    for index in range(count):
        if sequential:
            keys.append(ipv4_key(0x0A000001, 0x0A010001 + index // 50000,
                                 10000 + index % 50000, 80))
        else:
            keys.append(ipv4_key(rng.getrandbits(32), rng.getrandbits(32),
                                 rng.getrandbits(16), rng.getrandbits(16),
                                 rng.choice((6, 17))))
    return keys


class Flow:
    """One {flow, egress port} key and the way its traffic behaves."""

    def __init__(self, key, port, ingress, paths, mode, rng):
        self.key = key
        self.hash = flow_hash(key)
        self.port = port
        self.ingress = ingress
        self.paths = paths
        self.path = rng.choice(paths)
        self.mode = mode
        self.packets = 0
        if mode == "edge":
            self.latency = tm.bin_floor(rng.randrange(14, 40))
        else:
            self.latency = rng.randrange(2000, 60000)

    def next_latency(self, rng):
        self.packets += 1
        if self.mode == "edge":
            spread = self.latency >> 6
            return self.latency + spread if self.packets % 2 else self.latency - spread - 1
        if self.mode == "toggle":
            return self.latency if self.packets % 2 else self.latency * 3 // 2
        return self.latency + rng.randrange(-self.latency // 50, self.latency // 50 + 1)

    def event(self, rng):
        latency = self.next_latency(rng)
        upstream = [HopRecord(switch, 1, 2, 0, 0, 0, latency // (len(self.path) + 1), 0)
                    for switch in self.path]
        local_latency = latency - sum(record.latency for record in upstream)
        local = HopRecord(SWITCH_ID, self.ingress, self.port, 0, 0, 0, local_latency, 0)
        return tm.DigestEvent(key_type=KEY_IPV4, key_bytes=self.key, flow_hash=self.hash,
                              port=self.port, upstream=upstream, local=local)


def population(rng, sequential, edge_share, toggle_share):
    paths = [[rng.randrange(1, 200) for _ in range(rng.randrange(0, 5))] for _ in range(64)]
    keys = make_flows(UNICAST_FLOWS + FLOODED_FLOWS, rng, sequential)
    flows = []
    for index, key in enumerate(keys):
        draw = rng.random()
        mode = "edge" if draw < edge_share else "toggle" if draw < edge_share + toggle_share else "steady"
        ingress = rng.randrange(8)
        if index < UNICAST_FLOWS:
            port = (ingress + 1 + rng.randrange(7)) % 8
            flows.append([Flow(key, port, ingress, paths, mode, rng)])
        else:
            copies = [Flow(key, port, ingress, paths, mode, rng)
                      for port in range(8) if port != ingress]
            for copy in copies[1:]:
                copy.path = copies[0].path
                copy.latency = copies[0].latency
            flows.append(copies)
    return flows


# =============================================================================
#  False suppression
# =============================================================================
def suppression_run(sequential, intervals, packets, seed, hysteresis=True,
                    rotate_inserts=tm.ROTATE_INSERTS, edge_share=0.3, toggle_share=0.05,
                    move_share=0.3):
    rng = random.Random(seed)
    flows = population(rng, sequential, edge_share, toggle_share)
    unit = tm.TelemetryUnit(rotate_inserts=rotate_inserts, hysteresis=hysteresis)
    inserted = [set(), set()]
    figures = {"events": 0, "changes": 0, "absent": 0, "false": 0, "reports": 0,
               "suppressed": 0, "max_inserts": 0}

    def follow_rotation(before):
        if unit.bloom.rotations != before:
            inserted[unit.bloom.active] = set()

    for _ in range(intervals):
        # path moves for this interval
        for copies in flows:
            if rng.random() < move_share:
                path = rng.choice(copies[0].paths)
                for copy in copies:
                    copy.path = path

        schedule = [copies for copies in flows for _ in range(packets)]
        rng.shuffle(schedule)
        for copies in schedule:
            for flow in copies:
                active = unit.bloom.active
                rotations = unit.bloom.rotations
                verdict = unit.event(flow.event(rng))
                figures["events"] += 1
                key = (flow.hash, flow.port, verdict.digest)
                if verdict.change:
                    figures["changes"] += 1
                    if key not in inserted[0] and key not in inserted[1]:
                        figures["absent"] += 1
                        figures["false"] += verdict.suppressed
                    elif not verdict.suppressed:
                        raise AssertionError("Bloom miss on an inserted key")
                figures["suppressed"] += verdict.suppressed
                if verdict.report is not None:
                    figures["reports"] += 1
                    inserted[active].add(key)
                    figures["max_inserts"] = max(figures["max_inserts"], len(inserted[active]))
                follow_rotation(rotations)

        rotations = unit.bloom.rotations
        unit.interval_end()
        follow_rotation(rotations)
        unit.sweep()

    figures["rate"] = figures["false"] / figures["absent"] if figures["absent"] else 1.0
    figures["rotations"] = unit.bloom.rotations
    return figures


def full_bank_run(sequential, seed, tests=200000):
    """Both banks one insert short of rotation, then fresh keys tested."""
    rng = random.Random(seed)
    bloom = tm.BloomFilter()
    keys = make_flows(2 * (tm.ROTATE_INSERTS - 1) + tests, rng, sequential)
    hashes = [flow_hash(key) for key in keys]
    position = 0
    for bank in range(2):
        for _ in range(tm.ROTATE_INSERTS - 1):
            bloom.insert(tm.bloom_indices(hashes[position], position % 8, rng.getrandbits(16)))
            position += 1
        if bank == 0:
            bloom.rotate()
    false = 0
    for index in range(position, len(keys)):
        false += bloom.test(tm.bloom_indices(hashes[index], index % 8, rng.getrandbits(16)))
    return {"events": tests, "changes": tests, "absent": tests, "false": false,
            "rate": false / tests}


# =============================================================================
#  Residency
# =============================================================================
def residency_run(sequential, seed, two_tables=True):
    rng = random.Random(seed)
    keys = make_flows(ACTIVE_KEYS, rng, sequential)
    table = tm.FlowTable()
    resident = 0
    for key in keys:
        port = rng.randrange(8)
        slots = tm.table_slots(flow_hash(key), port)
        if two_tables:
            resident += table.allocate(slots, 0) is not None
        else:
            # one 8K-entry table of 2,048 sets, for comparison
            ways = table.tables[0][slots[0][0]]
            free = [entry for entry in ways if not entry.age]
            if free:
                free[0].age = tm.AGE_FRESH
                resident += 1
    return resident / len(keys)


# =============================================================================
#  Main
# =============================================================================
def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m atwmodel.stats")
    parser.add_argument("--intervals", type=int, default=10)
    parser.add_argument("--packets", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    start = time.time()

    print("%-34s %9s %9s %8s %8s %9s" % ("false suppression", "events", "changes",
                                          "absent", "false", "rate"))
    runs = [
        ("random keys", dict(sequential=False)),
        ("sequential keys", dict(sequential=True)),
        ("random keys, no hysteresis", dict(sequential=False, hysteresis=False)),
        ("random keys, plan before DR-06", dict(sequential=False, hysteresis=False,
                                                rotate_inserts=1 << 30)),
    ]
    results = {}
    for name, options in runs:
        figures = suppression_run(intervals=args.intervals, packets=args.packets,
                                  seed=args.seed, **options)
        results[name] = figures
        print("%-34s %9d %9d %8d %8d %9.5f" % (name, figures["events"], figures["changes"],
                                                figures["absent"], figures["false"],
                                                figures["rate"]))
        print("%-34s reports %d, suppressed %d, rotations %d, peak bank keys %d" % (
            "", figures["reports"], figures["suppressed"], figures["rotations"],
            figures["max_inserts"]))

    for name, sequential in (("both banks full, random keys", False),
                             ("both banks full, sequential keys", True)):
        figures = full_bank_run(sequential, args.seed)
        results[name] = figures
        print("%-34s %9d %9d %8d %8d %9.5f" % (name, figures["events"], figures["changes"],
                                                figures["absent"], figures["false"],
                                                figures["rate"]))

    print()
    print("%-34s %9s" % ("residency of 8,192 keys", "fraction"))
    residency = {}
    for name, options in [("16K entries, two candidate sets", dict(sequential=False)),
                          ("16K entries, sequential keys", dict(sequential=True)),
                          ("8K entries, one set", dict(sequential=False, two_tables=False))]:
        residency[name] = residency_run(seed=args.seed, **options)
        print("%-34s %9.5f" % (name, residency[name]))

    suppression = max(results[name]["rate"] for name in (
        "random keys", "sequential keys", "both banks full, random keys",
        "both banks full, sequential keys"))
    resident = min(residency["16K entries, two candidate sets"],
                   residency["16K entries, sequential keys"])
    passed = suppression < SUPPRESSION_TARGET and resident >= RESIDENCY_TARGET
    print()
    print("run time %.0f s" % (time.time() - start))
    print("STATS false_suppression=%.6f target<%.2f residency=%.5f target>=%.2f result=%s" % (
        suppression, SUPPRESSION_TARGET, resident, RESIDENCY_TARGET,
        "PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
