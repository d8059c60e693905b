#!/usr/bin/env python3
# =============================================================================
#  digest_cases.py   Digest unit stimulus and check against the model
# =============================================================================
import bisect
import copy
import json
import os
import random
import sys

import telbench as tb
from telbench import Affine, CheckError, Misses, PreparedSolve

from atwmodel import telemetry as tm
from atwmodel.frame import HopRecord

GENERATOR = "digest_cases.py"
SWITCH_ID = 0x0A0B

OP_EVENT, OP_WAIT, OP_IDLE, OP_AGED, OP_AT_REF, OP_PKT_RST, OP_MODEL = 1, 2, 3, 4, 5, 6, 7
OP_CONFIG, OP_PERSIST, OP_DUE, OP_BOTH = 8, 9, 10, 11
MODEL_SWEEP = 1

COUNTERS = ("DIGEST_EVENTS", "REPORT_DIGEST", "REPORT_SUPPRESSED", "FLOW_NEW",
            "FLOW_EVICT", "FLOW_NOROOM", "FLOW_AGED", "BLOOM_ROTATE")

# clear of 2,048 sets after a pkt_clk reset, in core cycles
CLEAR_CORE = int(2048 * tb.PKT_NS / tb.CORE_NS)
# core cycles for the synchronizer to see a pkt_clk reset
RESET_SEEN = 4
# verdict and rotate pulse alignment, core cycles
SLACK = 3
# events that may await their verdicts, and the event FIFO mark with the
# writes its registered room flag can lag
TAG_QUEUE = 31
EVENT_HIGH = 27
ROOM_LAG = 5
# cases that must meet a full queue with an offer and no verdict at least
# this often
HELD_FULL = {"tagfull": 50}
# cases that must meet a timer rotation with an insert in one pkt_clk cycle
ROTATION_MEETS = {"rotmeet": 1, "rotboth": 1}
# cases whose timer rotation must fall on the insert that rotates by count
BOTH_MEETS = {"rotboth": 1}
# core cycles from an insert in the rotation cycle to its rotate pulse
MEET_PULSE = 64


# =============================================================================
#  Events
# =============================================================================
class Flow:
    def __init__(self, flow_hash, port, in_port, paths, latency):
        self.flow_hash = flow_hash
        self.port = port
        self.in_port = in_port
        self.paths = paths
        self.latency = latency


def random_path(rng, length=None):
    length = rng.choice([0, 1, 1, 2, 3, 4, 8]) if length is None else length
    return [(rng.getrandbits(16), rng.randrange(8), rng.randrange(8)) for _ in range(length)]


def make_event(flow_hash, port, in_port, path, latency):
    upstream = [HopRecord(switch, inp, out) for switch, inp, out in path]
    local = HopRecord(SWITCH_ID, in_port, port, latency=latency & tb.MASK32)
    return tm.DigestEvent(key_type=0, key_bytes=b"", flow_hash=flow_hash, port=port,
                          upstream=upstream, local=local)


class Stimulus:
    def __init__(self, name, interval=0, sweep=0):
        self.name = name
        self.lines = ["%x %x %x %x 0 0 0" % (OP_CONFIG, SWITCH_ID, interval, sweep)]
        self.events = []

    def event(self, flow_hash, port, in_port, path, latency, gap=0, persist=True):
        event = make_event(flow_hash, port, in_port, path, latency)
        path_hash = tm.path_crc(event.upstream)
        code = OP_PERSIST if persist else OP_EVENT
        self.lines.append("%x %x %08x %x %08x %08x %x" % (
            code, gap, flow_hash, (in_port << 4) | port, path_hash,
            latency & tb.MASK32, 200000))
        self.events.append([flow_hash, port, in_port, path, latency & tb.MASK32])

    def flow_event(self, flow, path_index=0, latency=None, gap=0, persist=True):
        self.event(flow.flow_hash, flow.port, flow.in_port, flow.paths[path_index],
                   flow.latency if latency is None else latency, gap, persist)

    def op(self, code, *args):
        # every line carries all seven fields, which the reader expects
        values = (code,) + args + (0,) * (6 - len(args))
        self.lines.append(" ".join("%x" % value for value in values))

    def write(self, directory):
        tb.write_lines(os.path.join(directory, "stim.txt"), self.lines, GENERATOR)
        with open(os.path.join(directory, "events.json"), "w") as handle:
            json.dump(self.events, handle)


def random_flows(rng, count, paths=3):
    flows = []
    for _ in range(count):
        flows.append(Flow(rng.getrandbits(32), rng.randrange(8), rng.randrange(8),
                          [random_path(rng) for _ in range(paths)],
                          rng.choice([300, 2000, 5000, 30000, 900000, 60000000])
                          + rng.randrange(1000)))
    return flows


def jitter(rng, latency, spread=0.03):
    return max(0, int(latency * (1 + rng.uniform(-spread, spread))))


# =============================================================================
#  Cases
# =============================================================================
def case_random(rng):
    stim = Stimulus("random")
    flows = random_flows(rng, 300)

    # flooded copies: one flow hash on several ports
    for flow in flows[:20]:
        for port in range(8):
            if port != flow.port:
                flows.append(Flow(flow.flow_hash, port, flow.in_port, flow.paths, flow.latency))
    current = {id(flow): 0 for flow in flows}
    for _ in range(3000):
        flow = rng.choice(flows)
        if rng.random() < 0.15:
            current[id(flow)] = rng.randrange(len(flow.paths))
        latency = jitter(rng, flow.latency)
        if rng.random() < 0.05:
            latency = latency * 3
        stim.flow_event(flow, current[id(flow)], latency, gap=rng.choice([0, 0, 1, 2, 5, 9]),
                        persist=rng.random() < 0.5)
    stim.op(OP_IDLE)
    return stim


def case_hazard(rng):
    stim = Stimulus("hazard")
    port = 5

    # one key, every event a change, back to back
    flow = Flow(rng.getrandbits(32), port, 1, [random_path(rng, n) for n in (1, 2, 3)], 5000)
    for step in range(60):
        stim.flow_event(flow, step % 3, 5000 + 2000 * (step % 4))
    stim.op(OP_IDLE)

    # miss then hit on the same key, back to back, for many keys
    for _ in range(200):
        key = Flow(rng.getrandbits(32), rng.randrange(8), 2, [random_path(rng, 2)], 7000)
        stim.flow_event(key)
        stim.flow_event(key)
    stim.op(OP_IDLE)

    # ten keys whose candidate sets are the same pair
    solver = PreparedSolve(Affine(tb.table_function(port), 32), 0x1FFFFFFF, rng)
    target0, target1 = 0x155, 0x2AA
    pair = []
    for index in range(10):
        value = target0 | (target1 << 11) | (index << 22)
        pair.append(Flow(solver.solve(value, rng), port, 3, [random_path(rng, 1), []], 20000))
    for key in pair:
        stim.flow_event(key)
    for _ in range(80):
        key = rng.choice(pair)
        stim.flow_event(key, rng.randrange(2), rng.choice([20000, 20100, 45000]))
    stim.op(OP_IDLE)

    # keys that share only the table 0 set, so the less full set alternates
    share = PreparedSolve(Affine(tb.table_function(port), 32), 0x7FF, rng)
    neighbours = [Flow(share.solve(0x3C3, rng), port, 4, [random_path(rng, 1)], 9000)
              for _ in range(14)]
    for key in neighbours:
        stim.flow_event(key)
    for key in neighbours:
        stim.flow_event(key)
    stim.op(OP_IDLE)

    # keys whose first Bloom index falls in one partition word
    for _ in range(6):
        path = random_path(rng, 1)
        local = HopRecord(SWITCH_ID, 6, port)
        value = tm.digest(tm.path_crc([HopRecord(*p) for p in path]), local, tm.quantize(3000))
        bloom = Affine(tb.bloom_function(port, value), 32)
        word = rng.getrandbits(10) << 4
        keys = [Flow(bloom.solve(0x3FF0, word, rng), port, 6, [path], 3000) for _ in range(8)]
        for key in keys:
            stim.flow_event(key)
        for key in keys:
            stim.flow_event(key)
    stim.op(OP_IDLE)
    return stim


def case_aba(rng):
    # Bloom timer of 4,000 pkt_clk cycles, about 6,400 core cycles
    stim = Stimulus("aba", interval=4000)
    flows = [Flow(rng.getrandbits(32), 2, 1, [random_path(rng, 2), random_path(rng, 3)], 6000)
             for _ in range(4)]
    filler = random_flows(rng, 40)
    for flow in flows:
        stim.flow_event(flow, 0, gap=20)
        stim.flow_event(flow, 1, gap=20)
    for step in range(110):
        flow = flows[step % len(flows)]
        stim.flow_event(flow, 0, jitter(rng, 6000, 0.01), gap=300)
        if step % 3 == 0:
            other = rng.choice(filler)
            stim.flow_event(other, rng.randrange(3), gap=17)
    stim.op(OP_IDLE)
    return stim


def case_falsepos(rng):
    stim = Stimulus("falsepos")
    for attempt in range(20):
        port, other_port = 4, 6
        path_a, path_b = random_path(rng, 1), random_path(rng, 2)
        flow = rng.getrandbits(32)
        latency = 3000
        changed = make_event(flow, port, 1, path_b, latency)
        digest_b = tm.digest(tm.path_crc(changed.upstream), changed.local, tm.quantize(latency))
        target = tm.crc32c(tm.bloom_key(flow, port, digest_b))

        # another flow whose Bloom key lands on the same eight bits
        path_other = random_path(rng, 1)
        other_event = make_event(0, other_port, 2, path_other, latency)
        digest_other = tm.digest(tm.path_crc(other_event.upstream), other_event.local,
                                 tm.quantize(latency))
        bloom = Affine(tb.bloom_function(other_port, digest_other), 32)
        other = bloom.solve(0xFFFC3FFF, target, rng, avoid=(flow,))
        if tm.bloom_indices(other, other_port, digest_other) != \
                tm.bloom_indices(flow, port, digest_b):
            continue

        # check the construction on the model before using it
        unit = tm.TelemetryUnit()
        unit.event(make_event(other, other_port, 2, path_other, latency))
        unit.event(make_event(flow, port, 1, path_a, latency))
        verdict = unit.event(make_event(flow, port, 1, path_b, latency))
        if not verdict.suppressed:
            continue
        stim.event(other, other_port, 2, path_other, latency, gap=10)
        stim.event(flow, port, 1, path_a, latency, gap=10)
        stim.event(flow, port, 1, path_b, latency, gap=10)
        stim.event(flow, port, 1, path_b, latency, gap=10)
        stim.event(flow, port, 1, path_a, latency, gap=0)
        stim.event(flow, port, 1, path_b, latency, gap=0)
        if len(stim.events) >= 30:
            break
    if not stim.events:
        raise CheckError("no false positive found")
    stim.op(OP_IDLE)
    return stim


def case_hysteresis(rng):
    stim = Stimulus("hysteresis")
    edges = [tm.bin_floor(latency_bin) for latency_bin in (1, 2, 5, 9, 20, 21, 40, 63)]
    for edge in edges:
        flow = Flow(rng.getrandbits(32), rng.randrange(8), 0, [random_path(rng, 2)], edge)
        stim.flow_event(flow, 0, edge, gap=4)
        for step in range(30):
            offset = max(1, (edge >> 5) * step // 30)
            latency = edge - offset if step % 2 else edge + offset
            stim.flow_event(flow, 0, latency, gap=rng.choice([0, 3]))

        # more than a sixteenth away, then back
        stim.flow_event(flow, 0, edge + (edge >> 3), gap=2)
        stim.flow_event(flow, 0, edge + (edge >> 3) - (edge >> 6), gap=0)
        stim.flow_event(flow, 0, edge, gap=0)
        stim.flow_event(flow, 0, edge - (edge >> 4) - 1, gap=0)

    # wandering latencies, and the ends of the range
    for base in (700, 1023, 1100, 77777, 4000000000, 0xFFFFFFFF):
        flow = Flow(rng.getrandbits(32), rng.randrange(8), 7, [random_path(rng, 1)], base)
        latency = base
        for _ in range(40):
            stim.flow_event(flow, 0, latency, gap=rng.choice([0, 2]))
            latency = min(tb.MASK32, max(0, int(latency * rng.uniform(0.95, 1.05))))
    stim.op(OP_IDLE)
    return stim


def case_sweep(rng):
    # FLOW_SWEEP of 16,384 pkt_clk cycles
    period = 16384
    stim = Stimulus("sweep", sweep=period)

    def core(pkt_cycles):
        return int(pkt_cycles * tb.PKT_NS / tb.CORE_NS)

    # one candidate set pair kept clear of every other key
    solver = PreparedSolve(Affine(tb.table_function(1), 32), 0x1FFFFFFF, rng)
    target0, target1 = 0x123, 0x456

    def clear_of_pair(flow):
        slots = tm.table_slots(flow.flow_hash, flow.port)
        return slots[0][0] not in (target0,) and slots[1][0] not in (target1,)

    markers = []
    while len(markers) < 12:
        flow = Flow(rng.getrandbits(32), rng.randrange(8), 0, [random_path(rng, 1)], 4000)
        if clear_of_pair(flow):
            markers.append(flow)

    # the last marker sits in the top set, so its aging ends the sweep
    top = PreparedSolve(Affine(tb.table_function(2), 32), 0x7FF, rng)
    markers.append(Flow(top.solve(0x7FF, rng), 2, 0, [random_path(rng, 1)], 4000))
    live = []
    while len(live) < 16:
        flow = Flow(rng.getrandbits(32), rng.randrange(8), 3, [random_path(rng, 2)], 9000)
        if clear_of_pair(flow):
            live.append(flow)

    # phase A, every key new
    for flow in markers + live:
        stim.flow_event(flow, gap=5)

    # phase B, live keys refreshed every quarter period until the markers age out
    for burst in range(12):
        stim.op(OP_WAIT, core(period // 4))
        for flow in live:
            stim.flow_event(flow, gap=3)
        if burst in (1, 5, 9):
            stim.op(OP_MODEL, MODEL_SWEEP)
    stim.op(OP_AGED, len(markers), core(3 * period))

    # phase C, timed from the end of the third sweep
    targets = [Flow(solver.solve(target0 | (target1 << 11) | (index << 22), rng), 1, 5,
                    [random_path(rng, 1)], 12000) for index in range(11)]
    actions = []
    actions.append((50, "fill"))
    actions.append((150, "noroom"))
    actions.append((250, "dead"))
    for step in range(16):
        actions.append((1000 + step * core(period // 4), "live"))
    actions.append((core(period + 8192), "aged2"))
    actions.append((core(2 * period + 8192), "aged1"))
    actions.sort()
    for when, action in actions:
        stim.op(OP_AT_REF, when)
        if action == "fill":
            for flow in targets[:8]:
                stim.flow_event(flow, gap=2)
        elif action == "noroom":
            stim.flow_event(targets[8], gap=2)
        elif action == "dead":
            for flow in markers:
                stim.flow_event(flow, gap=2)
        elif action == "live":
            for flow in live:
                stim.flow_event(flow, gap=3)
        elif action == "aged2":
            stim.op(OP_MODEL, MODEL_SWEEP)
            stim.flow_event(targets[9], gap=2)
        elif action == "aged1":
            stim.op(OP_MODEL, MODEL_SWEEP)
            stim.flow_event(targets[10], gap=2)
            for flow in targets[:8]:
                stim.flow_event(flow, gap=2)
            stim.flow_event(targets[10], gap=2)
    stim.op(OP_IDLE)
    return stim


def case_table16k(rng):
    stim = Stimulus("table16k")
    keys = []
    solvers = [PreparedSolve(Affine(tb.table_function(port), 32), 0x1FFFFFFF, rng)
               for port in range(8)]
    for way in range(8):
        for set_index in range(2048):
            port = set_index % 8
            value = set_index | (set_index << 11) | (way << 22)
            keys.append((solvers[port].solve(value, rng), port))
    path = random_path(rng, 2)

    # fill, then overflow, then every key again
    for flow, port in keys:
        stim.event(flow, port, 1, path, 5000)
    stim.op(OP_IDLE)
    for _ in range(256):
        set_index = rng.randrange(2048)
        port = set_index % 8
        value = set_index | (set_index << 11) | (rng.randrange(8, 128) << 22)
        stim.event(solvers[port].solve(value, rng), port, 1, path, 5000)
    stim.op(OP_IDLE)
    order = list(keys)
    rng.shuffle(order)
    for flow, port in order:
        stim.event(flow, port, 1, path, 5000)
    stim.op(OP_IDLE)
    return stim


def case_noroom(rng):
    """A full table, then misses that find no room, each sent three times
    back to back: the second and third must find the key the first inserted,
    through the write-to-read forwarding of every Bloom partition."""
    stim = Stimulus("noroom")
    solvers = [PreparedSolve(Affine(tb.table_function(port), 32), 0x1FFFFFFF, rng)
               for port in range(8)]
    path = random_path(rng, 2)
    for way in range(8):
        for set_index in range(2048):
            port = set_index % 8
            value = set_index | (set_index << 11) | (way << 22)
            stim.event(solvers[port].solve(value, rng), port, 1, path, 5000)
    stim.op(OP_IDLE)
    for _ in range(300):
        set_index = rng.randrange(2048)
        port = set_index % 8
        value = set_index | (set_index << 11) | (rng.randrange(8, 128) << 22)
        flow = solvers[port].solve(value, rng)
        for _ in range(3):
            stim.event(flow, port, 1, path, 5000, gap=0)
    stim.op(OP_IDLE)
    return stim


def case_pktreset(rng):
    stim = Stimulus("pktreset")
    flows = random_flows(rng, 60)
    for _ in range(200):
        stim.flow_event(rng.choice(flows), rng.randrange(3), gap=3)
    stim.op(OP_IDLE)

    # reset in the middle of a stream offered in every cycle
    stim.op(OP_PKT_RST, 150, 40)
    for _ in range(600):
        stim.flow_event(rng.choice(flows), rng.randrange(3), gap=0, persist=False)
    stim.flow_event(flows[0], 0, gap=0, persist=True)
    for _ in range(300):
        stim.flow_event(rng.choice(flows), rng.randrange(3), gap=rng.choice([0, 3]))
    stim.op(OP_IDLE)
    return stim


def case_resetphase(rng):
    """pkt_clk resets in streams offered in every cycle, each asserted at
    another fraction of a core cycle, so that the flush meets the event and
    verdict FIFOs and the tag queue at many phases."""
    stim = Stimulus("resetphase")
    flows = random_flows(rng, 60)
    for _ in range(100):
        stim.flow_event(rng.choice(flows), rng.randrange(3), gap=3)
    stim.op(OP_IDLE)
    for phase in range(8):
        stim.op(OP_PKT_RST, 40 + 7 * phase, rng.choice([3, 40]), phase * 12)
        for _ in range(150):
            stim.flow_event(rng.choice(flows), rng.randrange(3), gap=0, persist=False)
        stim.flow_event(flows[0], 0, gap=0, persist=True)
        for _ in range(100):
            stim.flow_event(rng.choice(flows), rng.randrange(3), gap=rng.choice([0, 3]))
        stim.op(OP_IDLE)
    return stim


def case_tagfull(rng):
    """Events offered in every cycle through the scrub that follows the
    insert rotation, when the events get every other pkt_clk slot and the
    verdicts come three or four cycles apart, then a pkt_clk reset with the
    queue full."""
    stim = Stimulus("tagfull")
    unit = tm.TelemetryUnit()
    flows = [Flow(rng.getrandbits(32), rng.randrange(8), rng.randrange(8), [], 0)
             for _ in range(512)]

    # every event a path change, so that each report inserts into the Bloom filter
    def change(flow):
        path = random_path(rng, rng.choice([1, 2, 3]))
        latency = rng.choice([800, 3000, 20000, 700000])
        stim.event(flow.flow_hash, flow.port, flow.in_port, path, latency)
        unit.event(make_event(flow.flow_hash, flow.port, flow.in_port, path, latency))

    # up to the rotation, then about twice what the scrub lets through
    while unit.bloom.rotations == 0:
        change(rng.choice(flows))
    for _ in range(2000):
        change(rng.choice(flows))
    stim.op(OP_IDLE)

    # reset 300 cycles into a stream, then events from the end of the clear
    stim.op(OP_PKT_RST, 300, 40)
    for _ in range(400):
        change(rng.choice(flows))
    stim.op(OP_IDLE)
    return stim


def case_rotmeet(rng):
    """New flows back to back across the timer rotation, so that one of them
    inserts in the rotation cycle. After the next rotation every flow moves
    to another path and back: a key inserted before the rotation has been
    cleared by then and is reported, one inserted after it is suppressed."""
    stim = Stimulus("rotmeet", interval=3000)
    flows = [Flow(rng.getrandbits(32), rng.randrange(8), rng.randrange(8),
                  [random_path(rng, 2), random_path(rng, 3)], 5000) for _ in range(120)]
    stim.op(OP_DUE, 40)
    for flow in flows:
        stim.flow_event(flow, 0)
    stim.op(OP_IDLE)
    stim.op(OP_DUE, 0)
    stim.op(OP_WAIT, 200)
    for flow in flows:
        stim.flow_event(flow, 1, gap=2)
        stim.flow_event(flow, 0, gap=2)
    stim.op(OP_IDLE)
    return stim


def case_rotboth(rng):
    """The Bloom timer falls due on the 8,192nd insert after a rotation by
    count, so that both causes rotate on one event. New flows are offered
    back to back from the first rotation on, and the bench starts the timer
    (BLOOM_INTERVAL from zero) when the count is 40 inserts from its end.
    Flows inserted on either side of that event then move to another path
    and back, which tells which bank kept their keys."""
    stim = Stimulus("rotboth")
    unit = tm.TelemetryUnit()
    flows = []

    # every event a report, so that each offer inserts
    def new_flow():
        while True:
            flow = Flow(rng.getrandbits(32), rng.randrange(8), rng.randrange(8),
                        [random_path(rng, 2), random_path(rng, 1)], 5000)
            event = make_event(flow.flow_hash, flow.port, flow.in_port, flow.paths[0], 5000)
            if unit.peek(event)[0]:
                break
        unit.event(event)
        flows.append(flow)
        stim.flow_event(flow, 0)

    for _ in range(tm.ROTATE_INSERTS):
        new_flow()
    stim.op(OP_BOTH, 40)
    for _ in range(tm.ROTATE_INSERTS + 200):
        new_flow()
    stim.op(OP_IDLE)

    # the last keys before the double rotation and the first after it
    meeting = 2 * tm.ROTATE_INSERTS - 1
    for flow in flows[meeting - 6:meeting + 6]:
        stim.flow_event(flow, 1, gap=4)
        stim.flow_event(flow, 0, gap=4)
    stim.op(OP_IDLE)
    return stim


CASES = {
    "random": case_random,
    "hazard": case_hazard,
    "aba": case_aba,
    "falsepos": case_falsepos,
    "hysteresis": case_hysteresis,
    "sweep": case_sweep,
    "table16k": case_table16k,
    "noroom": case_noroom,
    "pktreset": case_pktreset,
    "resetphase": case_resetphase,
    "tagfull": case_tagfull,
    "rotmeet": case_rotmeet,
    "rotboth": case_rotboth,
}


def generate(name, directory):
    rng = random.Random("digest-" + name)
    stim = CASES[name](rng)
    stim.write(directory)


# =============================================================================
#  Check
# =============================================================================
class Candidate:
    """One reading of where the timer rotations fell among the events."""

    def __init__(self, unit):
        self.unit = unit
        self.used = set()

    def clone(self):
        other = Candidate(copy.deepcopy(self.unit))
        other.used = set(self.used)
        return other


def load_stimulus(directory):
    with open(os.path.join(directory, "events.json")) as handle:
        events = json.load(handle)
    interval = 0
    markers = {}
    position = 0
    with open(os.path.join(directory, "stim.txt")) as handle:
        for text in handle:
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            code = int(words[0], 16)
            if code == OP_CONFIG:
                interval = int(words[2], 16)
            elif code in (OP_EVENT, OP_PERSIST):
                position += 1
            elif code == OP_MODEL:
                markers.setdefault(position, []).append(int(words[1], 16))
    return events, interval, markers


class QueueTrace:
    """Events accepted and not yet answered by a verdict, counted at the
    ports at the end of every cycle, and the refused offers against it."""

    def __init__(self, accepts, refused, verdicts):
        steps = {}
        for cycle in accepts.values():
            steps[cycle] = steps.get(cycle, 0) + 1
        for verdict in verdicts:
            steps[verdict[0]] = steps.get(verdict[0], 0) - 1
        self.cycles = sorted(steps)
        self.levels = []
        level = 0
        for cycle in self.cycles:
            level += steps[cycle]
            self.levels.append(level)
        self.answered = {verdict[0] for verdict in verdicts}
        self.refused = sorted({cycle for cycle, _ in refused})

    def at(self, cycle):
        """Count at the end of ``cycle``."""
        index = bisect.bisect_right(self.cycles, cycle) - 1
        return self.levels[index] if index >= 0 else 0

    def peak(self):
        return max(self.levels, default=0)

    def over(self, limit):
        return [(cycle, level) for cycle, level in zip(self.cycles, self.levels)
                if level > limit]

    def held(self):
        """Cycles in which an offer was refused with the queue full and no
        verdict leaving, so that only the full flag held it off."""
        return sum(1 for cycle in self.refused
                   if self.at(cycle - 1) == TAG_QUEUE and cycle not in self.answered)


def expected_verdict(verdict):
    return (verdict.report is not None, verdict.latency_bin, not verdict.hit, verdict.no_room)


def check(name, directory):
    misses = Misses()
    events, interval, markers = load_stimulus(directory)
    log = tb.read_log(os.path.join(directory, "out.txt"))

    accepts = {}
    refused = []
    verdicts = []
    pulses = []
    resets = []
    idles = []
    meetings = []
    for words in log:
        kind = words[0]
        if kind == "ERR":
            misses.add("testbench: " + " ".join(words[1:]))
        elif kind == "A":
            accepts[int(words[2])] = int(words[1])
        elif kind == "N":
            refused.append((int(words[1]), int(words[2])))
        elif kind == "V":
            verdicts.append([int(value) for value in words[1:]])
        elif kind == "P":
            pulses.append([int(value) for value in words[1:]])
        elif kind == "RP":
            resets.append((int(words[1]), int(words[2])))
        elif kind == "I":
            idles.append(int(words[1]))
        elif kind == "M":
            meetings.append((int(words[1]), int(words[2]), int(words[3])))
        elif kind == "END":
            end = int(words[1])

    # reset windows as (asserted, released)
    windows = []
    for cycle, level in resets:
        if level == 1:
            windows.append([cycle, None])
        elif windows:
            windows[-1][1] = cycle
    for window in windows:
        if window[1] is None:
            window[1] = end
        for index, cycle in accepts.items():
            if window[0] + RESET_SEEN <= cycle <= window[1] + CLEAR_CORE:
                misses.add("event %d accepted at cycle %d, pkt_clk reset %d..%d and clear"
                           % (index, cycle, window[0], window[1]))

    accepted = sorted(accepts)
    misses.check(len(verdicts) == len(accepted),
                 "%d events accepted, %d verdicts" % (len(accepted), len(verdicts)))

    # tag queue bound at the ports
    queue = QueueTrace(accepts, refused, verdicts)
    over = queue.over(TAG_QUEUE)
    if over:
        misses.add("more than %d events awaiting their verdicts in %d cycles, %d at cycle %d"
                   % (TAG_QUEUE, len(over), over[0][1], over[0][0]))

    # refusals outside a reset and its clear need a full event FIFO or queue
    excused = [(0, min(accepts.values(), default=end))]
    for window in windows:
        excused.append((window[0], min((cycle for cycle in accepts.values()
                                        if cycle > window[1]), default=end)))
    early = [cycle for cycle in queue.refused
             if not any(low <= cycle <= high for low, high in excused)
             and max(queue.at(cycle - back) for back in range(1, ROOM_LAG + 1)) < EVENT_HIGH]
    if early:
        misses.add("%d offers refused with fewer than %d events awaiting verdicts, first at "
                   "cycle %d" % (len(early), EVENT_HIGH, early[0]))

    # a case built to fill the queue must meet it full with an offer waiting
    held = queue.held()
    if name in HELD_FULL:
        misses.check(held >= HELD_FULL[name],
                     "offer refused at a full queue with no verdict in %d cycles, want %d"
                     % (held, HELD_FULL[name]))

    # checks of the RTL itself
    simulator_log = os.path.join(directory, "sim.log")
    if not os.path.exists(simulator_log):
        misses.add("no simulator log")
    else:
        with open(simulator_log) as handle:
            for text in handle:
                if text.startswith("ERROR"):
                    misses.add("RTL: " + text.strip())

    # epoch of each accepted event relative to the resets
    def epoch_of(accept_cycle, verdict_cycle):
        epoch = 0
        for window in windows:
            if accept_cycle > window[1]:
                epoch += 1
            elif verdict_cycle >= window[0]:
                return epoch, False
        return epoch, True

    rotations = [pulse[0] for pulse in pulses if pulse[8]]

    # A timer rotation in the cycle of an insert takes effect after that
    # event and before the next, so its pulse is held back from the readings
    # and applied right after the event.
    reserved = {}
    for meet_cycle, ordinal, by_count in meetings:
        if by_count:
            # the model rotates on this insert by count, and the timer adds none
            continue
        later = [pulse for pulse, pulse_cycle in enumerate(rotations)
                 if meet_cycle - SLACK <= pulse_cycle <= meet_cycle + MEET_PULSE]
        if later:
            reserved[later[0]] = ordinal
        else:
            misses.add("timer rotation on the insert of event %d at cycle %d has no rotate pulse"
                       % (ordinal, meet_cycle))
    if name in ROTATION_MEETS:
        misses.check(len(meetings) >= ROTATION_MEETS[name],
                     "%d timer rotations met an insert, the case needs %d"
                     % (len(meetings), ROTATION_MEETS[name]))
    both = [meeting for meeting in meetings if meeting[2]]
    if name in BOTH_MEETS:
        misses.check(len(both) >= BOTH_MEETS[name],
                     "%d timer rotations fell on an insert that rotated by count, the case needs %d"
                     % (len(both), BOTH_MEETS[name]))

    def apply_reserved(number):
        for pulse, ordinal in reserved.items():
            if ordinal == number:
                for candidate in candidates:
                    candidate.used.add(pulse)
                    candidate.unit.interval_end()
    candidates = [Candidate(tm.TelemetryUnit())]
    current_epoch = 0
    epoch_start = [0] + [window[1] for window in windows]

    def epoch_at(cycle):
        return sum(1 for window in windows if cycle > window[1])

    # counters at every idle point, against the model at that point
    snapshots = []
    idle_points = []
    for idle in idles:
        before = sum(1 for index in accepted if accepts[index] <= idle)
        idle_points.append((before, idle))

    def take_snapshots(number):
        while idle_points and idle_points[0][0] <= number:
            before, idle = idle_points.pop(0)
            if epoch_at(idle) == current_epoch and not any(
                    window[0] <= idle <= window[1] for window in windows):
                snapshots.append((idle, dict(candidates[0].unit.counters)))

    position = 0
    checked = 0
    uncertain = 0
    for number, index in enumerate(accepted):
        # sweep markers up to this event
        while position <= index:
            for marker in markers.get(position, []):
                if marker == MODEL_SWEEP:
                    for candidate in candidates:
                        candidate.unit.sweep()
            position += 1
        if number >= len(verdicts):
            break
        cycle, tag, release, latency_bin, new, noentry = verdicts[number]
        misses.check(tag == index & 0xFF, "verdict %d has tag %d, event %d" % (number, tag, index))
        epoch, certain = epoch_of(accepts[index], cycle)
        if epoch != current_epoch:
            current_epoch = epoch
            candidates = [Candidate(tm.TelemetryUnit())]
        take_snapshots(number)
        flow_hash, port, in_port, path, latency = events[index]
        event = make_event(flow_hash, port, in_port, path, latency)

        # timer rotations seen before or around this verdict
        if interval:
            grown = []
            for candidate in candidates:
                options = [candidate]
                for pulse, pulse_cycle in enumerate(rotations):
                    if pulse in candidate.used or pulse in reserved or pulse_cycle < epoch_start[epoch]:
                        continue
                    if pulse_cycle < cycle - SLACK:
                        for option in options:
                            option.used.add(pulse)
                            option.unit.interval_end()
                    elif pulse_cycle <= cycle + SLACK:
                        forks = []
                        for option in options:
                            fork = option.clone()
                            fork.used.add(pulse)
                            fork.unit.interval_end()
                            forks.append(fork)
                        options = options + forks
                grown.extend(options)
            candidates = grown[:16]

        # the event itself
        survivors = []
        first_miss = None
        for candidate in candidates:
            rotated = candidate.unit.bloom.rotations
            verdict = candidate.unit.event(event)
            want = expected_verdict(verdict)
            got = (bool(release), latency_bin, bool(new), bool(noentry))
            good = want[0] == got[0] and want[1] == got[1]
            if want[0] and got[0]:
                good = good and want[2:] == got[2:]
            if candidate.unit.bloom.rotations != rotated:
                match = [pulse for pulse, pulse_cycle in enumerate(rotations)
                         if pulse not in candidate.used
                         and cycle - SLACK <= pulse_cycle <= cycle + 2 * SLACK]
                if match:
                    candidate.used.add(match[0])
                elif certain:
                    good = False
                    want = want + ("rotate pulse",)
            if good:
                survivors.append(candidate)
            elif first_miss is None:
                first_miss = (want, got)
        if not certain:
            uncertain += 1
            if release:
                misses.check(bool(survivors),
                             "event %d in flight at the pkt reset released with %s"
                             % (index, first_miss))
            candidates = candidates[:1]
            apply_reserved(number)
            continue
        checked += 1
        if survivors:
            candidates = survivors
        else:
            want, got = first_miss
            misses.add("event %d (cycle %d, flow %08x port %d latency %d): expected release, "
                       "bin, new, noentry %s, got %s" % (index, cycle, flow_hash, port,
                                                         latency, want, got))
            candidates = candidates[:1]
        apply_reserved(number)
    take_snapshots(len(accepted))

    # rotate pulses that no reading explains
    unit = candidates[0].unit
    unused = [pulse_cycle for pulse, pulse_cycle in enumerate(rotations)
              if pulse not in candidates[0].used and pulse_cycle >= epoch_start[current_epoch]]
    if interval == 0:
        misses.check(not unused, "rotate pulses without a rotation due at cycles %s" % unused[:5])

    # counters since the last pkt reset, at the idle points and the end
    def sums(until, since):
        totals = dict.fromkeys(COUNTERS, 0)
        for pulse in pulses:
            if since <= pulse[0] <= until:
                for column, counter in enumerate(COUNTERS):
                    totals[counter] += pulse[column + 1]
        return totals

    final = dict(unit.counters)
    final["BLOOM_ROTATE"] = unit.bloom.rotations
    points = snapshots + [(end, final)]
    for idle, model in points:
        totals = sums(idle, epoch_start[epoch_at(idle)])
        for counter in COUNTERS:
            if counter == "BLOOM_ROTATE" and interval and idle != end:
                continue
            if counter == "FLOW_AGED" and idle != end:
                continue
            misses.check(totals[counter] == model.get(counter, 0),
                         "%s pulses %d, model %d, at cycle %d"
                         % (counter, totals[counter], model.get(counter, 0), idle))

    # a run that checked almost nothing is a failure
    floor = 0.1 if windows else 0.3
    misses.check(checked > 0 and len(accepted) >= floor * len(events),
                 "only %d of %d events accepted" % (len(accepted), len(events)))

    summary = ("%d offered, %d accepted, %d verdicts checked, %d in flight at a reset, "
               "queue peak %d, held full %d" % (
                   len(events), len(accepted), checked, uncertain, queue.peak(), held))
    if meetings:
        summary += ", timer rotation on the insert of event %s" % " ".join(
            str(ordinal) + (" (also by count)" if by_count else "")
            for _, ordinal, by_count in meetings)
    return misses, summary


# =============================================================================
#  Main
# =============================================================================
if __name__ == "__main__":
    mode, name, directory = sys.argv[1:4]
    if mode == "gen":
        generate(name, directory)
    else:
        misses, summary = check(name, directory)
        print("  %s: %s" % (name, summary))
        sys.exit(0 if misses.report(name) else 1)
