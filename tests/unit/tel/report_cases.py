#!/usr/bin/env python3
# =============================================================================
#  report_cases.py   Report builder stimulus and check against the model
# =============================================================================
import os
import random
import sys

import telbench as tb
from telbench import Misses

from atwmodel import telemetry as tm
from atwmodel.frame import HopRecord, ShimHeader
from atwmodel.framegen import IPV4, IPV6, ethernet, ipv4, ipv6

GENERATOR = "report_cases.py"

OP_REQUEST, OP_WAIT, OP_READY, OP_CORE_RST, OP_BRIDGE_MID, OP_IDLE, OP_MARK = 1, 2, 3, 4, 5, 6, 7
OP_BRIDGE_RST = 8
OP_SKIP_RATE = 9
READY_LOW, READY_HIGH, READY_RANDOM = 0, 1, 2

BUFFER_WORDS = 8192
# words that the bridge side may hold outside the buffer while stalled
PREFETCH_WORDS = 4
# 256 MB/s in bytes per core cycle
EXPORT_BYTES_PER_CYCLE = 2.56
STALL_CYCLES = 12500
# bridge_clk runs 250 ppm fast, and both cycle counts start at time zero
CORE_TO_BRIDGE = 10.0 / 9.9975


# =============================================================================
#  Report contents
# =============================================================================
def random_frame(rng):
    da = rng.getrandbits(48) & ~(1 << 40)
    sa = rng.getrandbits(48) & ~(1 << 40)
    hops = rng.choice([0, 0, 1, 3, 8, 15])
    records = [HopRecord(rng.getrandbits(16), rng.randrange(8), rng.randrange(8),
                         latency=rng.randrange(100000)) for _ in range(hops)]
    shim = ShimHeader(1, 0, hops, 15) if hops or rng.random() < 0.2 else None
    kind = rng.randrange(3)
    if kind == 0:
        payload = ipv4(rng.getrandbits(32), rng.getrandbits(32), rng.choice([6, 17, 1]))
        ethertype = IPV4
    elif kind == 1:
        payload = ipv6(rng.getrandbits(128), rng.getrandbits(128), rng.choice([6, 17, 58]))
        ethertype = IPV6
    else:
        payload = bytes(rng.getrandbits(8) for _ in range(20))
        ethertype = rng.choice([0x0806, 0x88CC, 0x1234])
    vid = rng.randrange(4096) if rng.random() < 0.3 else None
    return ethernet(da, sa, ethertype, payload, vid=vid, shim=shim, records=records,
                    length=rng.choice([64, 128, 400]), with_fcs=False)


def make_report(rng, serial, report_type, longest=False):
    """Unnumbered report bytes. The local timestamp holds the serial, so a
    delivered report names its request."""
    frame = random_frame(rng)
    if longest:
        records = [HopRecord(rng.getrandbits(16), 1, 2, latency=10) for _ in range(15)]
        frame = ethernet(2, 4, IPV6, ipv6(rng.getrandbits(128), rng.getrandbits(128)),
                         shim=ShimHeader(1, 0, 15, 15), records=records, length=400,
                         with_fcs=False)
    local = HopRecord(0x0A0B, rng.randrange(8), rng.randrange(8), rng.randrange(4), 1,
                      serial, rng.getrandbits(20), rng.getrandbits(16))
    event = tm.DigestEvent.from_frame(frame, local)
    if report_type == tm.TYPE_POSTCARD:
        return tm.postcard(event)
    flags = rng.getrandbits(2) | (tm.FLAG_BAD_SHIM if event.bad_shim else 0)
    return tm.digest_report(event, tm.quantize(rng.getrandbits(24)), flags)


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.reports = []

    def request(self, at=0, port=None, report_type=None, longest=False):
        rng = self.rng
        port = rng.randrange(8) if port is None else port
        if report_type is None:
            report_type = rng.choice([tm.TYPE_DIGEST, tm.TYPE_POSTCARD])
        serial = len(self.reports)
        self.reports.append(make_report(rng, serial, report_type, longest))
        self.op(OP_REQUEST, at, serial, port, report_type)

    def op(self, code, *args):
        # every line carries all five fields, which the reader expects
        values = (code,) + args + (0,) * (4 - len(args))
        self.lines.append(" ".join("%x" % value for value in values))

    def write(self, directory):
        tb.write_lines(os.path.join(directory, "stim.txt"), self.lines, GENERATOR)
        words = []
        for report in self.reports:
            padded = report + bytes(128 - len(report))
            words += ["%08x" % int.from_bytes(padded[4 * k:4 * k + 4], "big") for k in range(32)]
        with open(os.path.join(directory, "words.hex"), "w") as handle:
            handle.write("\n".join(words) + "\n")


# =============================================================================
#  Cases
# =============================================================================
def case_basic(stim):
    rng = stim.rng
    stim.op(OP_READY, READY_RANDOM)
    for _ in range(300):
        stim.op(OP_WAIT, rng.choice([0, 0, 1, 5, 40]))
        stim.request()
    stim.op(OP_IDLE, 100000)


def case_admission(stim):
    rng = stim.rng
    stim.op(OP_READY, READY_LOW)
    for _ in range(600):
        stim.request()
    stim.op(OP_WAIT, 2000)
    stim.op(OP_READY, READY_HIGH)
    stim.op(OP_IDLE, 200000)
    for _ in range(60):
        stim.op(OP_WAIT, rng.choice([0, 20]))
        stim.request()
    stim.op(OP_IDLE, 100000)


def case_stall(stim):
    # 128-byte reports offered at 256 MB/s, with a 125 us stall inside
    stim.op(OP_READY, READY_HIGH)
    stim.op(OP_MARK)
    spacing = 128 / EXPORT_BYTES_PER_CYCLE
    lead = 2000
    number = 0
    phase = 0
    while True:
        at = int(number * spacing)
        if phase == 0 and at >= lead:
            stim.op(OP_READY, READY_LOW)
            phase = 1
        if phase == 1 and at >= lead + STALL_CYCLES:
            stim.op(OP_READY, READY_HIGH)
            phase = 2
        if at >= lead + STALL_CYCLES + 3000:
            break
        stim.request(at=at, longest=True)
        number += 1
    stim.op(OP_IDLE, 200000)


def case_breset(stim):
    rng = stim.rng
    stim.op(OP_READY, READY_RANDOM)
    for number in range(400):
        stim.op(OP_WAIT, rng.choice([0, 3, 10, 30]))
        stim.request()
        if number == 120:
            stim.op(OP_BRIDGE_MID, 40)
        if number == 250:
            stim.op(OP_READY, READY_LOW)
        if number == 310:
            stim.op(OP_WAIT, 500)
            stim.op(OP_BRIDGE_RST, 25)
            stim.op(OP_WAIT, 200)
            stim.op(OP_READY, READY_HIGH)
    stim.op(OP_IDLE, 100000)


def case_corereset(stim):
    rng = stim.rng
    stim.op(OP_READY, READY_HIGH)
    for _ in range(50):
        stim.op(OP_WAIT, rng.choice([0, 10]))
        stim.request()
    stim.op(OP_IDLE, 100000)

    # request in the first cycle after the reset
    stim.op(OP_CORE_RST, 20)
    stim.request()
    for _ in range(20):
        stim.request()
    stim.op(OP_IDLE, 100000)

    # reset while the builder is busy and the bridge side is stalled
    stim.op(OP_READY, READY_LOW)
    for _ in range(40):
        stim.request()
    stim.op(OP_WAIT, 15)
    stim.op(OP_CORE_RST, 30)
    for _ in range(40):
        stim.request()
    stim.op(OP_WAIT, 3000)
    stim.op(OP_READY, READY_RANDOM)
    stim.op(OP_IDLE, 100000)


def case_coredrain(stim):
    # a core reset of 67 cycles 200 cycles after a bridge reset, inside the
    # flush drain of a full buffer with the host stalled
    rng = stim.rng
    stim.op(OP_READY, READY_LOW)
    for _ in range(600):
        stim.request()
    stim.op(OP_WAIT, 300)
    stim.op(OP_BRIDGE_RST, 25)
    stim.op(OP_WAIT, 200)
    stim.op(OP_CORE_RST, 67)
    stim.op(OP_WAIT, 100)
    stim.op(OP_READY, READY_HIGH)
    for _ in range(40):
        stim.op(OP_WAIT, rng.choice([0, 10]))
        stim.request()
    stim.op(OP_IDLE, 100000)


def case_rate(stim):
    # requests of every length from the eight ports in turn, each offered in
    # the cycle the one before is taken, into a stalled buffer that holds them
    rng = stim.rng
    stim.op(OP_READY, READY_LOW)
    for number in range(RATE_REQUESTS):
        stim.request(port=number % 8, longest=rng.random() < 0.2)
    stim.op(OP_WAIT, 200)
    stim.op(OP_READY, READY_HIGH)
    stim.op(OP_IDLE, 200000)


def flush_then_core(stim, together):
    """A full ordered buffer with the host stalled, then a bridge reset and a
    core reset while the flush drain is owed, as one CONTROL write gives
    them (together) or 200 core cycles apart. The host drains afterwards."""
    stim.op(OP_READY, READY_LOW)
    for _ in range(FLUSH_REQUESTS):
        stim.request()
    stim.op(OP_WAIT, 2000)
    stim.op(OP_BRIDGE_RST, CONTROL_BRIDGE_CYCLES)
    if not together:
        stim.op(OP_WAIT, FLUSH_CORE_DELAY)
    stim.op(OP_CORE_RST, CONTROL_CORE_CYCLES)
    stim.op(OP_WAIT, 3000)
    stim.op(OP_READY, READY_HIGH)
    for _ in range(20):
        stim.request()
    stim.op(OP_IDLE, 100000)


def case_flushcore(stim):
    flush_then_core(stim, together=False)


def case_flushboth(stim):
    flush_then_core(stim, together=True)


# A CONTROL reset lasts 64 core cycles and is released through three flops
# of its own clock. The bench asserts rst_core one core cycle after
# rst_bridge when both come from one write.
CONTROL_CORE_CYCLES = 67
CONTROL_BRIDGE_CYCLES = 67
FLUSH_CORE_DELAY = 198
FLUSH_REQUESTS = 900

FLUSH_CORE_CASES = ("flushcore", "flushboth")

def case_skip(stim):
    # reports given up in the stage in about one cycle in twelve, meeting
    # takes, admission drops with the bridge stalled and a flush
    rng = stim.rng
    stim.op(OP_SKIP_RATE, 80)
    stim.op(OP_READY, READY_RANDOM)
    for number in range(500):
        stim.op(OP_WAIT, rng.choice([0, 0, 3, 10]))
        stim.request()
        if number == 150:
            stim.op(OP_READY, READY_LOW)
        if number == 400:
            stim.op(OP_BRIDGE_RST, 25)
            stim.op(OP_WAIT, 200)
            stim.op(OP_READY, READY_HIGH)
    stim.op(OP_SKIP_RATE, 0)
    stim.op(OP_IDLE, 100000)


RATE_REQUESTS = 320
# words the builder takes per core cycle
BUILDER_WORDS = 4


# tb_report releases the power-up resets 200 ns in, at core cycle 20, and the
# bridge side has settled 16 core cycles later
POWERUP_RELEASE = 20
POWERUP_SETTLE = 16


def case_powerup(stim):
    # requests from the first cycle after the power-up reset
    stim.op(OP_READY, READY_HIGH)
    for _ in range(12):
        stim.request()
    stim.op(OP_IDLE, 100000)


CASES = {
    "powerup": case_powerup,
    "basic": case_basic,
    "admission": case_admission,
    "stall": case_stall,
    "breset": case_breset,
    "corereset": case_corereset,
    "coredrain": case_coredrain,
    "rate": case_rate,
    "flushcore": case_flushcore,
    "flushboth": case_flushboth,
    "skip": case_skip,
}


def generate(name, directory):
    stim = Stimulus(random.Random("report-" + name))
    if name != "powerup":
        stim.op(OP_WAIT, 100)
    CASES[name](stim)
    stim.write(directory)


# =============================================================================
#  Check
# =============================================================================
def load_reports(directory):
    words = open(os.path.join(directory, "words.hex")).read().split()
    reports = []
    for start in range(0, len(words), 32):
        raw = b"".join(int(word, 16).to_bytes(4, "big") for word in words[start:start + 32])
        length = raw[3] * 4
        reports.append(raw[:length])
    return reports


def greedy(sizes, capacity):
    used = 0
    admitted = []
    for size in sizes:
        if used + size <= capacity:
            used += size
            admitted.append(True)
        else:
            admitted.append(False)
    return admitted


def check(name, directory):
    misses = Misses()
    reports = load_reports(directory)
    log = tb.read_log(os.path.join(directory, "out.txt"))

    taken = []
    finished = []
    drops = []
    postcards = []
    words = []
    bridge_resets = []
    core_resets = []
    ready_changes = []
    closed_changes = []
    skips = []
    for entry in log:
        kind = entry[0]
        if kind == "ERR":
            misses.add("testbench: " + " ".join(entry[1:]))
        elif kind == "Q":
            taken.append(tuple(int(value) for value in entry[1:5]))
        elif kind == "F":
            finished.append(tuple(int(value) for value in entry[1:4]))
        elif kind == "D":
            drops.append(int(entry[1]))
        elif kind == "C":
            postcards.append(int(entry[1]))
        elif kind == "W":
            words.append((int(entry[1]), int(entry[2], 16), int(entry[3]), int(entry[4])))
        elif kind == "RB":
            bridge_resets.append((int(entry[1]), int(entry[2])))
        elif kind == "RC":
            core_resets.append((int(entry[1]), int(entry[2])))
        elif kind == "RY":
            ready_changes.append((int(entry[1]), int(entry[3])))
        elif kind == "X":
            closed_changes.append((int(entry[1]), entry[2]))
        elif kind == "K":
            skips.append(tuple(int(value) for value in entry[1:4]))
        elif kind == "END":
            end = int(entry[1])

    # rpt_closed is high from power-up until the bridge side has settled and
    # through every bridge reset (section 13.6), so that the top level holds
    # digest events back while no report can be admitted
    def closed_at(core_cycle):
        level = None
        for cycle, value in closed_changes:
            if cycle > core_cycle:
                break
            level = value
        return level == "1"

    misses.check(closed_changes and closed_changes[0][1] == "1",
                 "rpt_closed not high after power-up")
    levels = [(cycle, level) for cycle, level in bridge_resets]
    for index, (cycle, level) in enumerate(levels):
        if level != 1:
            continue
        release = next((other for other, value in levels[index + 1:] if value == 0), None)
        if release is None:
            continue
        start = int(cycle / CORE_TO_BRIDGE)
        stop = int(release / CORE_TO_BRIDGE) + 10
        misses.check(any(closed_at(core) for core in range(start, stop + 1)),
                     "rpt_closed stayed low through the bridge reset at bridge cycle %d" % cycle)

    # core reset epochs, each with its own numbering
    starts = [0] + [cycle for cycle, level in core_resets if level == 0]
    asserts = [cycle for cycle, level in core_resets if level == 1] + [end + 1]

    def epoch_of(cycle):
        return sum(1 for start in starts[1:] if cycle >= start)

    epochs = [[] for _ in starts]
    for cycle, serial, port, slot in taken:
        epochs[epoch_of(cycle)].append((cycle, serial, port, slot))
    # A report given up in the stage uses up a number after any request
    # taken in the same cycle.
    skips_by_epoch = [[] for _ in starts]
    for cycle, count, cards in skips:
        skips_by_epoch[epoch_of(cycle)].append((cycle, count, cards))
    request_of = {}
    for number, epoch in enumerate(epochs):
        for position, (cycle, serial, port, slot) in enumerate(epoch):
            sequence = position + sum(count for when, count, cards in skips_by_epoch[number]
                                      if when < cycle)
            request_of[serial] = (number, sequence, port, slot, cycle)

    # whole reports on the bridge side
    reset_cycles = [cycle for cycle, level in bridge_resets if level == 1]
    delivered = []
    current = None
    cut = 0

    def cut_by_reset(first_cycle, next_cycle):
        return any(first_cycle <= cycle <= next_cycle for cycle in reset_cycles)

    for cycle, data, first, last in words:
        if first:
            if current is not None:
                if cut_by_reset(current[0], cycle):
                    cut += 1
                else:
                    misses.add("report from bridge cycle %d cut without a reset" % current[0])
            current = [cycle, []]
        elif current is None:
            misses.add("word %08x without rpt_first at bridge cycle %d" % (data, cycle))
            continue
        current[1].append(data)
        if last:
            delivered.append(current)
            current = None
    if current is not None:
        misses.add("report from bridge cycle %d never ended" % current[0])

    # contents and numbering
    last_sequence = {}
    seen = set()
    delivered_by_epoch = [[] for _ in starts]
    for first_cycle, body in delivered:
        raw = b"".join(word.to_bytes(4, "big") for word in body)
        if len(raw) < 28:
            misses.add("report of %d words at bridge cycle %d" % (len(body), first_cycle))
            continue
        serial = int.from_bytes(raw[16:20], "big")
        if serial not in request_of or serial in seen:
            misses.add("report at bridge cycle %d names request %d, not outstanding"
                       % (first_cycle, serial))
            continue
        seen.add(serial)
        epoch, sequence, port, slot, cycle = request_of[serial]
        delivered_by_epoch[epoch].append(serial)
        expected = bytearray(reports[serial])
        expected[4:8] = sequence.to_bytes(4, "big")

        # restart flag on the first report admitted in the epoch, which is
        # unknown where a bridge reset may have flushed an earlier one
        first = not delivered_by_epoch[epoch][:-1]
        flushed = any(starts[epoch] * CORE_TO_BRIDGE - 5 <= cycle <= first_cycle
                      for cycle in reset_cycles)
        if first:
            expected[2] |= tm.FLAG_RESTART
            if flushed:
                expected[2] = raw[2] if len(raw) > 2 else expected[2]
        if raw != bytes(expected):
            for index in range(0, max(len(raw), len(expected)), 4):
                if raw[index:index + 4] != bytes(expected[index:index + 4]):
                    misses.add("request %d (epoch %d, sequence %d) at bridge cycle %d: word %d "
                               "is %s, expected %s" % (serial, epoch, sequence, first_cycle,
                                                       index // 4, raw[index:index + 4].hex(),
                                                       bytes(expected[index:index + 4]).hex()))
                    break
        previous = last_sequence.get(epoch, -1)
        misses.check(sequence > previous, "sequence %d after %d in epoch %d"
                     % (sequence, previous, epoch))
        last_sequence[epoch] = sequence

    # Losses equal the drop count, in every epoch that ended idle. The pulses
    # of an epoch run until the next one starts, and the owed drops of a
    # flush that a core reset interrupts are given after it, so an epoch with
    # a bridge reset may leave drops to the next.
    ends_busy = set()
    for number in range(1, len(starts)):
        before = [entry for entry in epochs[number - 1]]
        done_before = [entry for entry in finished if starts[number - 1] <= entry[0]
                       < asserts[number - 1]]
        if len(done_before) != len(before):
            ends_busy.add(number - 1)
    lost_total = 0
    carry = 0
    carried = 0
    for number, epoch in enumerate(epochs):
        lost = len(epoch) - len(delivered_by_epoch[number])
        lost_total += lost
        window = (starts[number], starts[number + 1] if number + 1 < len(starts) else end + 1)
        pulses = sum(1 for cycle in drops if window[0] <= cycle < window[1])
        cards = [serial for cycle, serial, port, slot in epoch
                 if reports[serial][1] == tm.TYPE_POSTCARD]
        cards_delivered = [serial for serial in delivered_by_epoch[number]
                           if reports[serial][1] == tm.TYPE_POSTCARD]
        card_pulses = sum(1 for cycle in postcards if window[0] <= cycle < window[1])
        skipped = sum(count for cycle, count, cards_given in skips_by_epoch[number])
        cards_skipped = sum(cards_given for cycle, count, cards_given in skips_by_epoch[number])
        misses.check(card_pulses == len(cards) + cards_skipped,
                     "epoch %d: %d postcard pulses, %d postcards taken, %d given up, %d "
                     "delivered" % (number, card_pulses, len(cards), cards_skipped,
                                    len(cards_delivered)))

        # a core reset abandons only the report being written, uncounted
        owed = lost + skipped + carry - pulses
        if number in ends_busy and owed >= 1:
            owed -= 1
        flushed = any(window[0] * CORE_TO_BRIDGE <= cycle < window[1] * CORE_TO_BRIDGE
                      for cycle in reset_cycles)
        may_carry = flushed and number + 1 < len(starts)
        misses.check(owed >= 0 and (owed == 0 or may_carry),
                     "epoch %d: %d reports lost, %d given up, with %d owed from before, %d "
                     "ev_report_drop pulses" % (number, lost, skipped, carry, pulses))
        carry = max(owed, 0) if may_carry else 0
        carried += carry

    # rq_done for every request, in order
    for number, epoch in enumerate(epochs):
        window = (starts[number], asserts[number])
        done = [(port, slot) for cycle, port, slot in finished if window[0] <= cycle < window[1]]
        want = [(port, slot) for cycle, serial, port, slot in epoch]
        if number in ends_busy:
            misses.check(done == want[:len(done)], "epoch %d: rq_done order differs" % number)
        else:
            misses.check(done == want, "epoch %d: %d rq_done for %d requests, or out of order"
                         % (number, len(done), len(want)))

    # case rules
    summary = "%d requests, %d delivered, %d lost, %d cut at a bridge reset" % (
        len(taken), len(delivered), lost_total, cut)
    # after power-up the builder may drop, and count, what it takes before
    # the bridge side has left reset and settled, and nothing after that
    if name == "powerup":
        late = [serial for cycle, serial, port, slot in epochs[0]
                if cycle >= POWERUP_RELEASE + POWERUP_SETTLE]
        missing = [serial for serial in late if serial not in seen]
        misses.check(not missing, "%d requests taken at core cycle %d or later were not "
                     "delivered" % (len(missing), POWERUP_RELEASE + POWERUP_SETTLE))
    if name in ("basic", "stall", "corereset"):
        for number, epoch in enumerate(epochs):
            if number not in ends_busy:
                misses.check(len(delivered_by_epoch[number]) == len(epoch),
                             "epoch %d: %d of %d reports delivered, none may drop"
                             % (number, len(delivered_by_epoch[number]), len(epoch)))
    if name == "admission":
        rise = [cycle for cycle, mode in ready_changes if mode != READY_LOW][0]
        stalled = [serial for cycle, serial, port, slot in taken if cycle < rise]
        sizes = [len(reports[serial]) // 4 for serial in stalled]
        got = [serial in seen for serial in stalled]
        fits = [capacity for capacity in range(BUFFER_WORDS, BUFFER_WORDS + PREFETCH_WORDS + 1)
                if greedy(sizes, capacity) == got]
        if fits:
            summary += ", stalled admission matches %d words" % fits[0]
        else:
            want = greedy(sizes, BUFFER_WORDS)
            first = next(index for index in range(len(got)) if got[index] != want[index])
            misses.add("stalled admission differs from a %d-word buffer at request %d "
                       "(%d words, %d words before it): admitted %s"
                       % (BUFFER_WORDS, stalled[first], sizes[first], sum(
                           size for size, kept in zip(sizes[:first], got[:first]) if kept),
                          got[first]))
        misses.check(lost_total > 0, "no report dropped with the bridge stalled")
    if name == "breset":
        misses.check(lost_total > 0, "no report flushed by the bridge resets")
    if name == "coredrain":
        summary += ", %d drops counted after the core reset" % carried
        misses.check(carried > 0, "the core reset fell outside the flush drain")
    if name == "skip":
        take_cycles = set(cycle for cycle, serial, port, slot in taken)
        drop_cycles = set(cycle for cycle, serial, port, slot in taken if serial not in seen)
        met_take = sum(1 for cycle, count, cards in skips if cycle in take_cycles)
        met_drop = sum(1 for cycle, count, cards in skips if cycle in drop_cycles)
        summary += ", %d give-ups of %d reports, %d in the cycle of a take, %d of a drop" % (
            len(skips), sum(count for cycle, count, cards in skips), met_take, met_drop)
        misses.check(met_take > 0 and met_drop > 0,
                     "no give-up met a take (%d) or a drop (%d)" % (met_take, met_drop))
    if name == "rate":
        summary += ", " + check_rate(misses, reports, taken, finished, seen)
    if name in FLUSH_CORE_CASES:
        # REPORT_DROP counts every pulse from power-up, in reset or not
        flushed = len(epochs[0]) - len(delivered_by_epoch[0])
        summary += ", %d numbers used before the core reset, %d not delivered, %d " \
                   "ev_report_drop pulses in all" % (len(epochs[0]), flushed, len(drops))
        misses.check(len(core_resets) == 2 and not ends_busy,
                     "testbench: the builder was busy at the core reset")
        misses.check(flushed > 0 and len(delivered_by_epoch[0]) == 0,
                     "testbench: the buffer was not flushed whole")
        misses.check(len(drops) == lost_total, "REPORT_DROP %d against %d numbers not "
                     "delivered" % (len(drops), lost_total))
    return misses, summary


def check_rate(misses, reports, taken, finished, seen):
    """A report of L words holds the builder L/4 cycles, rq_done comes in
    the last of them, and back-to-back requests of all eight ports drain at
    four words per cycle."""
    misses.check(len(seen) == len(taken) == RATE_REQUESTS,
                 "%d of %d requests taken, %d delivered" % (len(taken), RATE_REQUESTS, len(seen)))
    ports = set(port for cycle, serial, port, slot in taken)
    misses.check(ports == set(range(8)), "requests came from ports %s" % sorted(ports))
    for index, (cycle, serial, port, slot) in enumerate(taken):
        hold = len(reports[serial]) // 4 // BUILDER_WORDS
        if index + 1 < len(taken):
            gap = taken[index + 1][0] - cycle
            misses.check(gap == hold, "request %d of %d words held the builder %d cycles, "
                         "expected %d" % (serial, len(reports[serial]) // 4, gap, hold))
        if index < len(finished):
            misses.check(finished[index][0] == cycle + hold,
                         "request %d taken at cycle %d has its rq_done at %d, expected %d"
                         % (serial, cycle, finished[index][0], cycle + hold))
    words = sum(len(reports[serial]) // 4 for cycle, serial, port, slot in taken)
    span = taken[-1][0] + len(reports[taken[-1][1]]) // 4 // BUILDER_WORDS - taken[0][0]
    rate = words / span if span else 0.0
    misses.check(abs(rate - BUILDER_WORDS) < 1e-9, "%d words taken in %d cycles, %.3f words per "
                 "cycle" % (words, span, rate))
    return "%d words in %d cycles, %.2f words per cycle" % (words, span, rate)


if __name__ == "__main__":
    mode, name, directory = sys.argv[1:4]
    if mode == "gen":
        generate(name, directory)
    else:
        misses, summary = check(name, directory)
        print("  %s: %s" % (name, summary))
        sys.exit(0 if misses.report(name) else 1)
