#!/usr/bin/env python3
# =============================================================================
#  stage_cases.py   Telemetry stage stimulus and check against the model
# =============================================================================
import os
import random
import sys

import telbench as tb
from telbench import Misses

from atwmodel import telemetry as tm
from atwmodel.frame import HopRecord, ShimHeader, parse
from atwmodel.framegen import IPV4, IPV6, ethernet, ipv4, ipv6

GENERATOR = "stage_cases.py"
SWITCH_ID = 0x0A0B
PORTS = 8
MAX_WORDS = 32
HEAD_CELLS = 1536

COPY_REFUSE = 0x1
# staging slots per port, telemetry chapter section 13.3
SLOTS = 4

COPY_HOLD_START = 0x2
COPY_HOLD_END = 0x4
# first word eight cycles after the descriptor
COPY_LATE_WORDS = 0x8
# builder held from the descriptor until COPY_HOLD_END releases it
COPY_HOLD_BUILDER = 0x10

# cycles by which the stage may free a slot after the event that frees it
FREE_SLACK = 4

# cycles after its descriptor within which a copy can still take a slot that
# frees, telemetry chapter section 13.3
TAKE_WINDOW = 7


# =============================================================================
#  Frames
# =============================================================================
def mac(rng):
    return rng.getrandbits(48) & ~(1 << 40)


def records(rng, count):
    return [HopRecord(rng.getrandbits(16), rng.randrange(8), rng.randrange(8),
                      rng.randrange(4), rng.getrandbits(2), rng.getrandbits(32),
                      rng.randrange(50), rng.getrandbits(16)) for _ in range(count)]


def build_frame(rng, kind=None, hops=None, tagged=None, length=None):
    kind = kind or rng.choice(["ipv4", "ipv6", "l2", "ipv4_ihl", "ipv6_other"])
    hops = rng.choice([0, 1, 1, 8, 15, None]) if hops is None else hops
    tagged = rng.random() < 0.4 if tagged is None else tagged
    if kind == "ipv4":
        payload, ethertype = ipv4(rng.getrandbits(32), rng.getrandbits(32),
                                  rng.choice([6, 17, 1]), rng.getrandbits(16),
                                  rng.getrandbits(16)), IPV4
    elif kind == "ipv4_ihl":
        header = bytearray(rng.getrandbits(8) for _ in range(60))
        header[0] = 0x40 | rng.choice([3, 6, 15])
        header[9] = rng.choice([6, 17])
        payload, ethertype = bytes(header) + rng.getrandbits(32).to_bytes(4, "big"), IPV4
    elif kind == "ipv6":
        payload, ethertype = ipv6(rng.getrandbits(128), rng.getrandbits(128),
                                  rng.choice([6, 17]), rng.getrandbits(16),
                                  rng.getrandbits(16)), IPV6
    elif kind == "ipv6_other":
        payload, ethertype = ipv6(rng.getrandbits(128), rng.getrandbits(128), 58), IPV6
    else:
        payload = bytes(rng.getrandbits(8) for _ in range(30))
        ethertype = rng.choice([0x0806, 0x88CC, 0x9000])
    shim = None
    stack = []
    if hops is not None:
        stack = records(rng, hops)
        shim = ShimHeader(1, rng.getrandbits(2), hops, 15 if hops > 8 else 8)
    length = length or rng.choice([64, 64, 100, 200, 400, 512])
    frame = ethernet(mac(rng), mac(rng), ethertype, payload,
                     vid=rng.randrange(4096) if tagged else None, pcp=rng.randrange(8),
                     shim=shim, records=stack, length=length, with_fcs=False)
    return frame[:MAX_WORDS * 16]


def special_frames(rng):
    """Frames for the corners of the header walk."""
    frames = []

    # bad shim, 15 records under a hop limit of 8
    stack = records(rng, 15)
    frames.append(ethernet(mac(rng), mac(rng), IPV4, ipv4(1, 2), shim=ShimHeader(1, 0, 15, 8),
                           records=stack, length=400, with_fcs=False))

    # bad version
    frames.append(ethernet(mac(rng), mac(rng), IPV6, ipv6(3, 4), vid=5,
                           shim=ShimHeader(2, 0, 1, 8), records=records(rng, 1), length=120,
                           with_fcs=False))

    # stack cut by the end of the frame
    full = ethernet(mac(rng), mac(rng), IPV4, ipv4(5, 6), shim=ShimHeader(1, 0, 3, 8),
                    records=records(rng, 3), length=128, with_fcs=False)
    frames.append(full[:60])

    # key fields beyond the frame length, tagged and untagged
    full = ethernet(mac(rng), mac(rng), IPV4, ipv4(rng.getrandbits(32), rng.getrandbits(32)),
                    vid=9, shim=ShimHeader(1, 0, 2, 8), records=records(rng, 2), length=128,
                    with_fcs=False)
    frames.append(full[:60])
    full = ethernet(mac(rng), mac(rng), IPV6, ipv6(rng.getrandbits(128), rng.getrandbits(128)),
                    shim=ShimHeader(1, 0, 1, 8), records=records(rng, 1), length=128,
                    with_fcs=False)
    frames.append(full[:64])
    full = ethernet(mac(rng), mac(rng), IPV6, ipv6(rng.getrandbits(128), rng.getrandbits(128)),
                    vid=77, length=128, with_fcs=False)
    frames.append(full[:61])

    # accepted shim without records, and the longest report
    frames.append(ethernet(mac(rng), mac(rng), IPV4, ipv4(7, 8), shim=ShimHeader(1, 0, 0, 8),
                           length=64, with_fcs=False))
    frames.append(ethernet(mac(rng), mac(rng), IPV6, ipv6(rng.getrandbits(128), 9), vid=3,
                           shim=ShimHeader(1, 0, 15, 15), records=records(rng, 15),
                           length=400, with_fcs=False))

    # priority tag, and a tag that is not 0x8100 at offset 12
    frames.append(ethernet(mac(rng), mac(rng), IPV4, ipv4(10, 11), vid=0, length=64,
                           with_fcs=False))
    frames.append(ethernet(mac(rng), mac(rng), 0x88A8, bytes(40), length=80, with_fcs=False))
    return frames


# =============================================================================
#  Stimulus
# =============================================================================
class Frame:
    def __init__(self, index, data, in_port, stored, head, rng):
        self.index = index
        self.data = data
        self.in_port = in_port
        self.stored = stored
        self.head = head
        parsed = parse(data)
        self.parsed = parsed
        self.flow_hash = parsed.flow_hash()
        self.path_hash = tm.path_crc(parsed.records)
        self.latency_sum = sum(record.latency for record in parsed.records) & tb.MASK32
        self.hop_count = parsed.shim.hop_count if parsed.shim_good else 0
        self.lookup = (rng.getrandbits(8), rng.randrange(4), rng.getrandbits(1),
                       rng.getrandbits(1))


class Copy:
    def __init__(self, index, frame, port, record, cut, gap, rec_position, flags):
        self.index = index
        self.frame = frame
        self.port = port
        self.record = record
        self.cut = cut
        self.gap = gap
        self.rec_position = rec_position
        self.flags = flags
        self.latency = (frame.latency_sum + record.latency) & tb.MASK32


class Case:
    def __init__(self, name, rng, period, refuse=0, stall=150, verdict=(6, 40),
                 builder_stall=100):
        self.name = name
        self.rng = rng
        self.period = period
        self.refuse = refuse
        self.stall = stall
        self.verdict = verdict
        self.builder_stall = builder_stall
        self.over_rate = False
        # descriptors that come before the walk of the copy before ends,
        # None where the case spaces them closer than the egress does
        self.walk_overlaps = 0
        # copies whose slots must be given up, None where any may be
        self.evicted = None
        self.frames = []
        self.copies = []
        self.serial = 0
        # POSTCARD_PERIOD writes in traffic, (cycle, value)
        self.period_writes = []

    def frame(self, data, stored=True):
        index = len(self.frames)
        frame = Frame(index, data, self.rng.randrange(PORTS), stored,
                      (index * 7 + 3) % HEAD_CELLS, self.rng)
        self.frames.append(frame)
        return frame

    def copy(self, frame, port, gap=None, cut=False, flags=0, verdict=None):
        rng = self.rng
        release, new, noentry = verdict or (rng.random() < 0.7, rng.random() < 0.5,
                                             rng.random() < 0.2)
        bits = int(release) | (int(new) << 1) | (int(noentry) << 2)

        # a total latency unique to the copy, whose low bits choose the verdict
        total = 1000 + 8 * self.serial + bits
        total += rng.choice([0, 0, 4096, 1 << 16, 1 << 22]) * 8
        self.serial += 1
        record = HopRecord(SWITCH_ID, frame.in_port, port, rng.randrange(4),
                           rng.getrandbits(2), rng.getrandbits(32),
                           (total - frame.latency_sum) & tb.MASK32, rng.getrandbits(16))
        words = (len(frame.data) + 15) // 16
        copy = Copy(len(self.copies), frame, port, record, cut,
                    rng.choice([1, 2, 5, 20]) if gap is None else gap,
                    rng.randrange(words + 1), flags)
        self.copies.append(copy)
        return copy

    # ingress timing: head cell inside the frame, parse result ten cycles
    # after the last word, lookup result about 19 cycles after the first
    def ingress_schedule(self):
        rng = self.rng
        schedule = []
        start = 40
        last_head = last_pr = last_lk = 0
        for frame in self.frames:
            words = (len(frame.data) + 15) // 16
            head = max(last_head + 1, start + rng.randrange(words + 1))
            pr = max(last_pr + 1, start + words - 1 + 10)
            lk = max(last_lk + 1, start + 19 + rng.randrange(6))
            schedule += [(head, 1, frame.index), (pr, 2, frame.index), (lk, 3, frame.index)]
            last_head, last_pr, last_lk = head, pr, lk
            start += words + rng.choice([0, 0, 1, 1, 4, 30])
        schedule.sort()
        return schedule

    def write(self, directory):
        rng = self.rng
        data_lines = []
        info_lines = []
        for frame in self.frames:
            padded = bytearray(frame.data)
            while len(padded) < MAX_WORDS * 16:
                padded.append(rng.getrandbits(8))
            for word in range(MAX_WORDS):
                data_lines.append(bytes(reversed(padded[16 * word:16 * word + 16])).hex())
            dest, klass, flood, notready = frame.lookup
            info_lines.append("%x %x %x %08x %08x %08x %x %x %x %x %x %x %x %x" % (
                len(frame.data), int(frame.stored), frame.head, frame.flow_hash,
                frame.path_hash, frame.latency_sum, frame.hop_count,
                int(frame.parsed.shim_good), frame.parsed.key_type,
                int(frame.parsed.shim_bad), dest, klass, flood, notready))
        copy_lines = []
        for copy in self.copies:
            copy_lines.append("%x %x %x %s %x %x %x" % (
                copy.frame.index, copy.port, int(copy.cut),
                bytes(reversed(copy.record.to_bytes())).hex(), copy.gap, copy.rec_position,
                copy.flags))
        schedule = ["%x %x %x" % entry for entry in self.ingress_schedule()]
        control = ["%x %x %x %x %x %x" % (self.period, self.refuse, self.stall,
                                          self.verdict[0], self.verdict[1],
                                          self.builder_stall)]
        with open(os.path.join(directory, "frames.hex"), "w") as handle:
            handle.write("\n".join(data_lines) + "\n")
        tb.write_lines(os.path.join(directory, "info.txt"), info_lines, GENERATOR)
        tb.write_lines(os.path.join(directory, "copies.txt"), copy_lines, GENERATOR)
        tb.write_lines(os.path.join(directory, "ingress.txt"), schedule, GENERATOR)
        tb.write_lines(os.path.join(directory, "control.txt"), control, GENERATOR)
        if self.period_writes:
            tb.write_lines(os.path.join(directory, "periods.txt"),
                           ["%x %x" % write for write in self.period_writes], GENERATOR)


# =============================================================================
#  Cases
# =============================================================================
def spread_copies(case, frames, ports_per_frame=(1, 1, 2, 3), gap=(300, 500)):
    rng = case.rng
    for frame in frames:
        if not frame.stored:
            continue
        count = rng.choice(ports_per_frame)
        ports = list(range(PORTS)) if count == 8 else rng.sample(range(PORTS), count)
        for port in ports:
            case.copy(frame, port, gap=rng.randrange(*gap))


def case_basic(rng):
    case = Case("basic", rng, period=3)
    frames = [case.frame(data) for data in special_frames(rng)]
    for _ in range(150):
        frames.append(case.frame(build_frame(rng), stored=rng.random() < 0.93))
    spread_copies(case, frames, ports_per_frame=(1, 1, 2, 3, 8))
    return case


def case_period1(rng):
    # every copy sampled, one copy cut, one event refused
    case = Case("period1", rng, period=1)
    frames = [case.frame(data) for data in special_frames(rng)]
    for _ in range(60):
        frames.append(case.frame(build_frame(rng)))
    spread_copies(case, frames)
    case.copies[20].cut = True
    case.copies[45].flags |= COPY_REFUSE
    case.copies[45].gap = 600
    case.copies[46].gap = 600
    return case


def case_period0(rng):
    # no postcards, 64-byte frames at line rate on every port, which puts
    # descriptors of one port 67 core cycles apart
    case = Case("period0", rng, period=0, stall=50, verdict=(4, 12), builder_stall=0)
    frames = [case.frame(build_frame(rng, length=64)) for _ in range(400)]
    for frame in frames:
        port = rng.randrange(PORTS)
        case.copy(frame, port, gap=rng.randrange(62, 70))
    return case


def case_burst(rng):
    # 64-byte copies one to three cycles apart on each port, faster than a
    # 1 Gb/s line can take them
    case = Case("burst", rng, period=0, stall=50, verdict=(4, 12), builder_stall=0)
    case.over_rate = True
    case.walk_overlaps = None
    frames = [case.frame(build_frame(rng, length=64)) for _ in range(300)]
    for frame in frames:
        case.copy(frame, rng.randrange(PORTS), gap=rng.choice([1, 2, 3]))
    return case


def case_noslot(rng):
    # verdicts and requests held while one copy more than the slots passes
    # on port 3
    case = Case("noslot", rng, period=1)
    case.walk_overlaps = None
    frames = [case.frame(build_frame(rng, length=64)) for _ in range(SLOTS + 10)]
    # ten cycles apart keeps the words within the capture rate of section 13.3
    for number, frame in enumerate(frames[:SLOTS + 4]):
        case.copy(frame, 3, gap=200 if number == 0 else 10)
    case.copies[0].flags |= COPY_HOLD_START
    case.copies[SLOTS].flags |= COPY_HOLD_END
    for frame in frames[SLOTS + 4:]:
        case.copy(frame, rng.randrange(PORTS), gap=400)
    return case


def case_evict(rng):
    # The builder is held from the first copy on port 3 while its verdicts
    # flow, so the copies behind it keep their decided reports. Their first
    # words come eight cycles after the descriptor, as from the egress path. The fifth and
    # sixth copies find every slot busy and must take the slots of the second
    # and third, whose four reports are given up.
    case = Case("evict", rng, period=1, stall=0)
    frames = [case.frame(build_frame(rng, length=64)) for _ in range(SLOTS + 10)]
    for number, frame in enumerate(frames[:SLOTS + 2]):
        copy = case.copy(frame, 3, gap=200 if number == 0 else 120, flags=COPY_LATE_WORDS,
                         verdict=(True, False, False))
        copy.rec_position = max(1, copy.rec_position)
    case.copies[0].flags |= COPY_HOLD_BUILDER
    case.copies[SLOTS + 1].flags |= COPY_HOLD_END
    case.evicted = [1, 2]
    for frame in frames[SLOTS + 2:]:
        case.copy(frame, rng.randrange(PORTS), gap=400)
    return case


def case_refuse(rng):
    # period 3 with about one event in eight refused at random
    case = Case("refuse", rng, period=3, refuse=125)
    frames = [case.frame(build_frame(rng)) for _ in range(120)]
    spread_copies(case, frames, gap=(200, 400))
    return case


def case_longframes(rng):
    # long frames whose lookup result comes before their parse result
    case = Case("longframes", rng, period=2)
    frames = []
    for _ in range(80):
        length = rng.choice([64, 512, 512, 400])
        frames.append(case.frame(build_frame(rng, length=length)))
    spread_copies(case, frames, gap=(300, 500))
    return case


def case_walkover(rng):
    # one descriptor on port 2 a cycle after the last word of a tagged IPv6
    # copy with two records, while its walk still runs, which must fire the
    # walk assertion of the capture unit exactly once
    case = Case("walkover", rng, period=2, stall=0)
    case.walk_overlaps = 1
    first = case.frame(build_frame(rng, kind="ipv6", hops=2, tagged=True, length=128))
    second = case.frame(build_frame(rng, kind="l2", hops=0, tagged=False, length=64))
    others = [case.frame(build_frame(rng)) for _ in range(12)]
    case.copy(first, 2, gap=300)
    case.copy(second, 2, gap=1)
    for frame in others:
        case.copy(frame, rng.randrange(PORTS), gap=400)
    return case


def case_latewords(rng):
    # as period0 with every first word eight cycles after its descriptor, as
    # the egress path gives it, and every record after the first word, so
    # that a copy that finds every slot busy can take one that frees later
    case = Case("latewords", rng, period=0, stall=50, verdict=(4, 12), builder_stall=0)
    frames = [case.frame(build_frame(rng, length=64)) for _ in range(400)]
    for frame in frames:
        copy = case.copy(frame, rng.randrange(PORTS), gap=rng.randrange(62, 70),
                         flags=COPY_LATE_WORDS)
        copy.rec_position = max(1, copy.rec_position)
    return case


def case_keyedge(rng):
    # frames cut around their first key dword, tagged and untagged, so that
    # the tests of the jump to the key meet the frame end
    case = Case("keyedge", rng, period=2)
    frames = []
    for tagged in (False, True):
        for hops in (2, 3):
            for kind in ("ipv4", "ipv6", "l2"):
                full = build_frame(rng, kind=kind, hops=hops, tagged=tagged, length=128)
                edge = 12 + 4 * tagged + 4 + 16 * hops + (8 if kind == "ipv6" else 0)
                for cut in range(max(60, edge - 4), edge + 8):
                    frames.append(case.frame(full[:cut]))
    spread_copies(case, frames, gap=(300, 500))
    return case


def case_periodwrite(rng):
    # POSTCARD_PERIOD written in traffic, lowered well below the counts, to
    # one, to zero and back, and raised, with copies 300 to 500 cycles apart
    # on each port and writes that fall anywhere between their records
    case = Case("periodwrite", rng, period=40)
    frames = [case.frame(data) for data in special_frames(rng)]
    for _ in range(300):
        frames.append(case.frame(build_frame(rng)))
    spread_copies(case, frames, ports_per_frame=(1, 2, 3, 8))
    cycle = 9000
    for value in (3, 200, 7, 1, 0, 5, 60000, 2, 0, 13, 1024, 6, 9, 4):
        case.period_writes.append((cycle, value))
        cycle += rng.randrange(2500, 4500)
    return case


CASES = {
    "basic": case_basic,
    "period1": case_period1,
    "period0": case_period0,
    "burst": case_burst,
    "noslot": case_noslot,
    "evict": case_evict,
    "refuse": case_refuse,
    "longframes": case_longframes,
    "walkover": case_walkover,
    "keyedge": case_keyedge,
    "latewords": case_latewords,
    "periodwrite": case_periodwrite,
}


def generate(name, directory):
    case = CASES[name](random.Random("stage-" + name))
    case.write(directory)


# =============================================================================
#  Check
# =============================================================================
def report_words(data):
    return [int.from_bytes(data[4 * k:4 * k + 4], "big") for k in range(len(data) // 4)]


def same_report(request, report):
    """The request carries exactly this report."""
    words = report_words(report)
    if request["type"] != report[1] or request["words"] != len(words):
        return False
    got = [request["word2"]] + [request["data"].get(index) for index in range(3, len(words))]
    return got == words[2:]


def check(name, directory):
    misses = Misses()
    case = CASES[name](random.Random("stage-" + name))
    log = tb.read_log(os.path.join(directory, "out.txt"))

    events = []
    verdicts = {}
    requests = []
    reads = {}
    dones = []
    lookups = []
    parses = {}
    drops = []
    skips = []
    evictions = {}
    period_writes = []
    described = {}
    lasts = {}
    recs = {}
    # assertions of the RTL, which print to the simulator's own log
    overlaps = 0
    with open(os.path.join(directory, "sim.log"), errors="replace") as handle:
        for text in handle:
            if not text.startswith("ERROR"):
                continue
            if "before the previous walk ended" in text:
                overlaps += 1
            else:
                misses.add("RTL: " + text.strip())
    if case.walk_overlaps is not None:
        misses.check(overlaps == case.walk_overlaps,
                     "%d descriptors before the previous walk ended, %d expected"
                     % (overlaps, case.walk_overlaps))

    for entry in log:
        kind = entry[0]
        values = [int(value, 16) if kind in "EVQR" and index > 0 else value
                  for index, value in enumerate(entry)]
        if kind == "ERR":
            misses.add("testbench: " + " ".join(entry[1:]))
        elif kind == "E":
            cycle, accepted, tag, port, in_port, flow, path, latency = values[1:9]
            events.append(dict(cycle=cycle, accepted=accepted, tag=tag, port=port,
                               in_port=in_port, flow=flow, path=path, latency=latency))
        elif kind == "V":
            cycle, tag, release, latency_bin, new, noentry = values[1:7]
            verdicts.setdefault(tag, []).append((cycle, release, latency_bin, new, noentry))
        elif kind == "Q":
            cycle, port, slot, report_type, words, word2 = values[1:7]
            requests.append(dict(cycle=cycle, port=port, slot=slot, type=report_type,
                                 words=words, word2=word2, data={}))
        elif kind == "R":
            cycle, request, word, data = values[1:5]
            requests[request]["data"][word] = data
        elif kind == "D":
            dones.append((int(entry[1]), int(entry[2]), int(entry[3])))
        elif kind == "L":
            lookups.append(tuple(int(value) for value in entry[1:6]))
        elif kind == "P":
            parses[int(entry[2])] = int(entry[1])
        elif kind == "X":
            drops.append(int(entry[1]))
        elif kind == "K":
            skips.append((int(entry[1]), int(entry[2]), int(entry[3])))
        elif kind == "G":
            evictions.setdefault(int(entry[2]), []).append(int(entry[1]))
        elif kind == "C":
            described[int(entry[2])] = int(entry[1])
        elif kind == "T":
            lasts[int(entry[2])] = int(entry[1])
        elif kind == "B":
            recs[int(entry[2])] = int(entry[1])
        elif kind == "W":
            period_writes.append((int(entry[1]), int(entry[2])))

    # lookup results, in order, each after its own parse result
    misses.check(len(lookups) == len(case.frames), "%d lookup results passed for %d frames"
                 % (len(lookups), len(case.frames)))
    for frame, (cycle, dest, klass, flood, notready) in zip(case.frames, lookups):
        misses.check((dest, klass, flood, notready) == frame.lookup,
                     "frame %d lookup result %s, expected %s" % (
                         frame.index, (dest, klass, flood, notready), frame.lookup))
        if frame.index in parses:
            misses.check(cycle >= parses[frame.index],
                         "frame %d lookup result at cycle %d, before its parse result at %d"
                         % (frame.index, cycle, parses[frame.index]))

    # Postcard sampling counts every copy sent on the port, under the period
    # in force when the capture unit takes its record. The unit sees the
    # record a cycle after the stage does, and a write from the cycle the
    # stage first sees it.
    misses.check(period_writes == [(cycle + 1, value) for cycle, value in case.period_writes],
                 "period writes logged %s, the case has %s" % (period_writes, case.period_writes))
    sampler = tm.PostcardSampler(case.period, PORTS)
    sampled = {}
    for copy in case.copies:
        misses.check(copy.index in described, "copy %d was never sent" % copy.index)
        seen = recs.get(copy.index, 0) + 1
        for cycle, value in period_writes:
            if cycle <= seen:
                sampler.period = value
        sampled[copy.index] = sampler.sample(copy.port)
        sampler.period = case.period

    # match events to copies by port and latency, in copy order
    pending = {port: [copy for copy in case.copies if copy.port == port] for port in range(PORTS)}
    event_of = {}
    for event in events:
        queue = pending[event["port"]]
        found = None
        for position, copy in enumerate(queue):
            if copy.latency == event["latency"]:
                found = position
                break
        if found is None:
            misses.add("event at cycle %d (port %d, latency %d) matches no copy"
                       % (event["cycle"], event["port"], event["latency"]))
            continue
        copy = queue[found]
        del queue[:found + 1]
        event_of[copy.index] = event
        frame = copy.frame
        want = (frame.flow_hash, frame.path_hash, copy.record.in_port, copy.port << 1)
        got = (event["flow"], event["path"], event["in_port"], event["tag"] & 0xFE)
        misses.check(want == got, "copy %d event flow, path, in_port, tag %s, expected %s"
                     % (copy.index, ["%x" % value for value in got],
                        ["%x" % value for value in want]))
        misses.check(not copy.cut, "copy %d was cut but has an event" % copy.index)
        if copy.index in lasts:
            misses.check(event["cycle"] > lasts[copy.index],
                         "copy %d event at cycle %d, last word at %d"
                         % (copy.index, event["cycle"], lasts[copy.index]))
        if copy.index in recs:
            misses.check(event["cycle"] > recs[copy.index],
                         "copy %d event at cycle %d, record at %d"
                         % (copy.index, event["cycle"], recs[copy.index]))

    # expected reports of every copy that kept its slot
    expected = {}
    verdict_of = {}
    used_verdicts = {}
    for copy in case.copies:
        model_event = tm.DigestEvent.from_frame(copy.frame.data, copy.record)
        reports = []
        event = event_of.get(copy.index)
        if event is not None and event["accepted"]:
            tag = event["tag"]
            queue = verdicts.get(tag, [])
            position = used_verdicts.get(tag, 0)
            later = [entry for entry in queue[position:] if entry[0] > event["cycle"]]
            if later:
                verdict = later[0]
                used_verdicts[tag] = queue.index(verdict) + 1
                verdict_of[copy.index] = verdict
                cycle, release, latency_bin, new, noentry = verdict
                misses.check(latency_bin == tm.quantize(copy.latency),
                             "testbench bin %d for latency %d" % (latency_bin, copy.latency))
                if release:
                    flags = new | (noentry << 1)
                    if copy.frame.parsed.shim_bad:
                        flags |= tm.FLAG_BAD_SHIM
                    reports.append(tm.digest_report(model_event, latency_bin, flags))
            else:
                misses.add("copy %d event has no verdict" % copy.index)
        if event is not None and sampled[copy.index]:
            reports.append(tm.postcard(model_event))
        expected[copy.index] = reports

    # requests per port in copy order, the two of one copy in either order
    by_port = {port: [request for request in requests if request["port"] == port]
               for port in range(PORTS)}
    request_of = {}
    unrequested = set()
    # A copy whose slot was given up has none of its reports requested. The
    # slots of a port are given up in copy order, so each eviction logged on
    # the port goes to the next copy whose reports are missing.
    evicted_at = {}
    for port in range(PORTS):
        queue = list(by_port[port])
        port_evictions = list(evictions.get(port, []))
        for copy in [copy for copy in case.copies if copy.port == port]:
            wanted = list(expected[copy.index])
            request_of[copy.index] = []
            if wanted and port_evictions and \
                    not (queue and any(same_report(queue[0], report) for report in wanted)):
                cycle = port_evictions.pop(0)
                evicted_at[copy.index] = cycle
                decided = verdict_of.get(copy.index, (None,))[0]
                misses.check(decided is not None and decided < cycle,
                             "copy %d given up at cycle %d, verdict at %s"
                             % (copy.index, cycle, decided))
                continue
            while wanted:
                if not queue:
                    misses.add("copy %d: %d reports never requested" % (copy.index, len(wanted)))
                    unrequested.add(copy.index)
                    break
                request = queue.pop(0)
                match = [report for report in wanted if report[1] == request["type"]]
                if not match:
                    misses.add("copy %d: request of type %d, expected types %s"
                               % (copy.index, request["type"], [r[1] for r in wanted]))
                    continue
                report = match[0]
                wanted.remove(report)
                request_of[copy.index].append(request)
                words = report_words(report)
                got = [None, None, request["word2"]] + [request["data"].get(index)
                                                         for index in range(3, request["words"])]
                misses.check(request["words"] == len(words),
                             "copy %d type %d: %d words, expected %d"
                             % (copy.index, report[1], request["words"], len(words)))
                misses.check(all(request["data"].get(index) == 0 for index in range(3)),
                             "copy %d type %d: words 0 to 2 read %s, not zero" % (
                                 copy.index, report[1],
                                 [request["data"].get(index) for index in range(3)]))
                for index in range(2, min(len(words), len(got))):
                    if got[index] != words[index]:
                        misses.add("copy %d type %d word %d is %s, expected %08x" % (
                            copy.index, report[1], index,
                            "none" if got[index] is None else "%08x" % got[index],
                            words[index]))
                        break
                event = event_of.get(copy.index)
                if event is not None:
                    misses.check(request["slot"] == event["tag"] & 1,
                                 "copy %d request from slot %d, event tag %02x"
                                 % (copy.index, request["slot"], event["tag"]))
        for request in queue:
            misses.add("port %d request of type %d at cycle %d matches no copy"
                       % (port, request["type"], request["cycle"]))
        for cycle in port_evictions:
            misses.add("port %d slot given up at cycle %d, no copy lost its reports"
                       % (port, cycle))

    # every report given up is one number skipped
    given_up = sum(len(expected[index]) for index in evicted_at)
    postcards_given_up = sum(1 for index in evicted_at for report in expected[index]
                             if report[1] == 2)
    skipped = sum(count for cycle, count, postcards in skips)
    postcards_skipped = sum(postcards for cycle, count, postcards in skips)
    misses.check(skipped == given_up, "%d report numbers skipped, %d reports given up"
                 % (skipped, given_up))
    misses.check(postcards_skipped == postcards_given_up,
                 "%d postcards skipped, %d given up" % (postcards_skipped, postcards_given_up))

    # a copy without an event lost its slot, and only when both were busy
    freed = {}
    done_cycles = {}
    for cycle, port, slot in dones:
        done_cycles.setdefault((port, slot), []).append(cycle)
    for copy in case.copies:
        taken = request_of.get(copy.index, [])
        if copy.index in evicted_at:
            freed[copy.index] = evicted_at[copy.index]
        elif copy.index in unrequested:
            # a report never requested keeps its slot
            freed[copy.index] = None
        elif taken:
            finish = []
            for request in taken:
                later = [cycle for cycle in done_cycles.get((copy.port, request["slot"]), [])
                         if cycle >= request["cycle"]]
                finish.append(later[0] if later else None)
            freed[copy.index] = None if None in finish else max(finish)
        elif copy.index in verdict_of:
            freed[copy.index] = verdict_of[copy.index][0]
        elif copy.index in event_of:
            freed[copy.index] = event_of[copy.index]["cycle"]
        elif copy.cut:
            freed[copy.index] = recs.get(copy.index)
    no_slot = 0
    for port in range(PORTS):
        holders = []
        for copy in [copy for copy in case.copies if copy.port == port]:
            start = described.get(copy.index)
            if start is None:
                continue
            busy = [other for other in holders
                    if freed.get(other.index) is None
                    or freed[other.index] + FREE_SLACK >= start]
            certain = [other for other in holders
                       if freed.get(other.index) is None or freed[other.index] > start + TAKE_WINDOW]
            if copy.index in event_of or copy.cut:
                misses.check(len(certain) < SLOTS, "copy %d got a slot while copies %s held every slot"
                             % (copy.index, [other.index for other in certain]))
                holders.append(copy)
            else:
                no_slot += 1
                # Words at one per cycle outrun the capture's word ring, which
                # section 13.3 of the telemetry chapter lets drop a copy (counted
                # in DIGEST_DROP below) with a slot free. The rate a port can
                # really deliver never does.
                misses.check(len(busy) >= SLOTS or case.over_rate,
                             "copy %d dropped with a slot free (holders %s)"
                             % (copy.index, [(other.index, freed.get(other.index))
                                             for other in holders[-SLOTS:]]))

    # DIGEST_DROP, refused events plus copies without a slot
    refused = sum(1 for event in events if not event["accepted"])
    misses.check(len(drops) == refused + no_slot, "%d ev_digest_drop pulses, %d refused and "
                 "%d without a slot" % (len(drops), refused, no_slot))

    # case rules
    with_events = len(event_of)
    if name == "noslot":
        misses.check(SLOTS not in event_of, "copy %d of the held port got a slot" % SLOTS)
    if name == "period1":
        misses.check(refused >= 1, "no event refused")
        misses.check(20 not in event_of, "cut copy 20 has an event")
    if name in ("basic", "longframes", "period1", "keyedge", "evict"):
        misses.check(no_slot == 0, "%d copies without a slot, none expected" % no_slot)
    if case.evicted is not None:
        misses.check(sorted(evicted_at) == case.evicted, "copies %s given up, expected %s"
                     % (sorted(evicted_at), case.evicted))
    misses.check(with_events >= len(case.copies) // 2,
                 "only %d of %d copies gave an event" % (with_events, len(case.copies)))
    summary = ("%d frames, %d copies, %d events, %d refused, %d without a slot, %d given up, "
               "%d requests" % (len(case.frames), len(case.copies), len(events), refused, no_slot,
                                len(evicted_at), len(requests)))
    return misses, summary


if __name__ == "__main__":
    mode, name, directory = sys.argv[1:4]
    if mode == "gen":
        generate(name, directory)
    else:
        misses, summary = check(name, directory)
        print("  %s: %s" % (name, summary))
        sys.exit(0 if misses.report(name) else 1)
