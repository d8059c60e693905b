#!/usr/bin/env python3
# =============================================================================
#  run_tests.py   Egress path unit tests against a reference model
# =============================================================================
import os
import random
import re
import subprocess
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "tx", "unit")

TX_PERIOD_PS = 8002

# assumed clock-to-pad delay of the ODDRX1F outputs, part of ATW_TX_STAMP_NS
PAD_DELAY_NS = 4.0

# Record error on the device from every term but the count path, with the
# assumed RXC and tx_clk insertion figures, and the one-core-clock limit
DEVICE_ERROR_NS = (-7.5, 5.5)
LIMIT_NS = 10.0
BUDGET_MISS = "hop latency budget: "


def timing_offsets():
    text = open(os.path.join(ROOT, "rtl", "common", "atw_timing.vh")).read()
    rx = int(re.search(r"`define\s+ATW_RX_STAMP_NS\s+(\d+)", text).group(1))
    tx = int(re.search(r"`define\s+ATW_TX_STAMP_NS\s+(\d+)", text).group(1))
    return rx, tx


RX_NS, TX_NS = timing_offsets()

# =============================================================================
#  Reference model
# =============================================================================


class Config:
    def __init__(self, sink_mask=0xF0, hop_limit=3, max_frame=1654, switch_id=0x1234,
                 gap_min=0, gap_max=9, tx_reset_at=0, core_reset_at=0, end_cycle=20000,
                 aligned=1, answer_delay=0, first_delay=0):
        self.sink_mask = sink_mask
        self.hop_limit = hop_limit
        self.max_frame = max_frame
        self.switch_id = switch_id
        self.gap_min = gap_min
        self.gap_max = gap_max
        self.tx_reset_at = tx_reset_at
        self.core_reset_at = core_reset_at
        self.end_cycle = end_cycle
        self.aligned = aligned
        self.answer_delay = answer_delay
        self.first_delay = first_delay


class Frame:
    def __init__(self, port, data, cls=0, in_port=1, stamp=0, qdepth=0, perr_word=-1, release=0):
        self.port = port
        self.data = bytes(data)
        self.cls = cls
        self.in_port = in_port
        self.stamp = stamp
        self.qdepth = qdepth
        self.perr_word = perr_word
        self.release = release


def shim_header(version, flags, hops, limit):
    return bytes([0x88, 0xB5, (version << 4) | flags, (hops << 4) | limit])


def grant_delay(egress):
    # the rewrite keeps both offsets less the grant delay
    return RX_NS + TX_NS - egress[3]


def hop_record(cfg, frame, port, egress):
    # egress holds the stamp, the time of day at the pins, the aligned flag
    # and the offset sum less the grant delay
    stamp, pin_tod, aligned, _ = egress
    latency = (10 * (stamp - frame.stamp) + RX_NS + TX_NS - grant_delay(egress)) % (1 << 32)
    ingress = (pin_tod - latency) % (1 << 32)
    perr_flag = 1 if frame.perr_word == 0 else 0
    return (cfg.switch_id.to_bytes(2, "big")
            + bytes([(frame.in_port << 4) | port, (frame.cls << 6) | (perr_flag << 1) | aligned])
            + ingress.to_bytes(4, "big") + latency.to_bytes(4, "big")
            + min(frame.qdepth, 0xFFFF).to_bytes(2, "big") + b"\x00\x00")


def rewrite(cfg, frame, egress):
    data = frame.data
    port = frame.port
    sink = (cfg.sink_mask >> port) & 1
    offset = 16 if data[12:14] == b"\x81\x00" else 12
    has_shim = data[offset:offset + 2] == b"\x88\xb5"
    good = False
    if has_shim:
        version, flags = data[offset + 2] >> 4, data[offset + 2] & 15
        hops, limit = data[offset + 3] >> 4, data[offset + 3] & 15
        good = version == 1 and hops <= limit and offset + 6 + 16 * hops <= len(data)

    event = None
    out = data
    if sink:
        if has_shim and good:
            out = data[:offset] + data[offset + 4 + 16 * hops:]
            event = "stripped"
    elif not has_shim:
        if cfg.hop_limit != 0:
            if len(data) + 24 > cfg.max_frame:
                event = "size"
            else:
                out = (data[:offset] + shim_header(1, 0, 1, cfg.hop_limit)
                       + hop_record(cfg, frame, port, egress) + data[offset:])
                event = "pushed"
    elif good:
        if hops >= limit:
            out = data[:offset] + shim_header(version, flags | 1, hops, limit) + data[offset + 4:]
            event = "limit"
        elif len(data) + 20 > cfg.max_frame:
            out = data[:offset] + shim_header(version, flags | 2, hops, limit) + data[offset + 4:]
            event = "size"
        else:
            out = (data[:offset] + shim_header(1, flags, hops + 1, limit)
                   + hop_record(cfg, frame, port, egress) + data[offset + 4:])
            event = "pushed"

    if len(out) < 60:
        out = out + bytes(60 - len(out))
    fcs = zlib.crc32(out)
    if frame.perr_word >= 0:
        fcs ^= 0xFFFFFFFF
    return out + fcs.to_bytes(4, "little"), event


# =============================================================================
#  Frame builders
# =============================================================================


def payload(rng, length):
    return bytes(rng.randrange(256) for _ in range(length))


def make_frame(rng, length, vlan=False, shim=None, records=0):
    head = bytes([0x02, 0, 0, 0, 0, rng.randrange(256), 0x02, 0, 0, 0, 1, rng.randrange(256)])
    if vlan:
        head += bytes([0x81, 0x00, 0x20, 0x05])
    if shim is not None:
        head += shim_header(*shim)
        head += payload(rng, 16 * records)
    head += bytes([0x08, 0x00])
    return head + payload(rng, max(0, length - len(head)))


# =============================================================================
#  Simulation
# =============================================================================


def compile_sim():
    os.makedirs(BUILD, exist_ok=True)
    binary = os.path.join(BUILD, "tb_egress.vvp")
    sources = [os.path.join(ROOT, "rtl", "common", name) for name in
               ("atw_sync_bits.v", "atw_sync_pulse.v", "atw_reset_sync.v", "atw_async_fifo.v",
                "atw_fifo_hold.v", "atw_skid.v")]
    rtl_tx = os.environ.get("ATW_TX_RTL", os.path.join(ROOT, "rtl", "tx"))
    sources += [os.path.join(rtl_tx, name) for name in
                ("atw_tx_rewrite.v", "atw_tx_mac.v", "atw_rgmii_tx.v",
                 "atw_egress_port.v", "atw_egress_path.v")]
    sources += [os.path.join(HERE, name) for name in
                ("sim_oddrx1f.v", "tb_rgmii_sink.v", "tb_egress.v")]
    subprocess.run(["iverilog", "-g2012", "-I" + os.path.join(ROOT, "rtl", "common"),
                    "-s", "tb_egress", "-o", binary] + sources, check=True)
    return binary


def run_case(binary, name, cfg, frames, plusargs=()):
    case_path = os.path.join(BUILD, name + ".case")
    log_path = os.path.join(BUILD, name + ".log")
    with open(case_path, "w") as out:
        out.write("%d %d %d %d %d %d %d %d %d %d %d %d\n" % (
            cfg.sink_mask, cfg.hop_limit, cfg.max_frame, cfg.switch_id, cfg.gap_min,
            cfg.gap_max, cfg.tx_reset_at, cfg.core_reset_at, cfg.end_cycle, cfg.aligned,
            cfg.answer_delay, cfg.first_delay))
        out.write("%d\n" % len(frames))
        for f in frames:
            out.write("%d %d %d %d %d %d %d %d\n" % (
                f.port, len(f.data), f.cls, f.in_port, f.stamp, f.qdepth, f.perr_word, f.release))
            out.write(" ".join("%02x" % b for b in f.data) + "\n")
    result = subprocess.run(["vvp", "-n", binary, "+CASE=" + case_path, "+LOG=" + log_path]
                            + list(plusargs), capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(log_path):
        raise RuntimeError("simulation failed: " + result.stdout[-2000:] + result.stderr[-2000:])
    log = parse_log(log_path)
    log["RTL"] = [line for line in result.stdout.splitlines() if line.startswith("ERROR atw_")]
    return log


def parse_log(path):
    log = {"R": [], "S": [], "G": [], "E": [], "L": [], "U": [], "X": [], "A": [], "T": [],
           "D": [], "K": [], "END": False}
    for line in open(path):
        field = line.split()
        if not field:
            continue
        kind = field[0]
        if kind == "R":
            log["R"].append({"port": int(field[1]), "time": float(field[2]), "error": int(field[3]),
                             "bytes": bytes(int(v, 16) for v in field[5:])})
        elif kind == "S":
            log["S"].append((int(field[1]), int(field[2]), float(field[3])))
        elif kind == "G":
            log["G"].append(tuple(int(v) for v in field[1:7]))
        elif kind == "T":
            log["T"].append((int(field[1]), int(field[2]), int(field[3]),
                             int(field[4], 16).to_bytes(16, "little")))
        elif kind == "E":
            log["E"].append((field[1], int(field[2]), int(field[3])))
        elif kind in ("L", "U"):
            log[kind].append((int(field[1]), float(field[2])))
        elif kind in ("X", "A"):
            log[kind].append((field[1], int(field[2])))
        elif kind == "D":
            log["D"].append((int(field[1]), int(field[2]), int(field[3])))
        elif kind == "K":
            log["K"].append((int(field[1]), int(field[2]), int(field[3])))
        elif kind == "END":
            log["END"] = True
        else:
            raise RuntimeError("unparsed log line: " + line)
    if not log["END"]:
        raise RuntimeError("log has no END line")
    return log


# =============================================================================
#  Checks
# =============================================================================


class Result:
    def __init__(self, name, expect_miss=None):
        self.name = name
        self.failures = []
        self.notes = []
        self.wire_records = {}
        self.descriptors = {}
        # An expected failure must fail, and only on misses that start with
        # expect_miss. It fails the run if it passes or misses anything else.
        self.expect_miss = expect_miss

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)

    def state(self):
        if self.expect_miss is None:
            return "PASS" if not self.failures else "FAIL"
        if not self.failures:
            return "XPASS"
        if all(text.startswith(self.expect_miss) for text in self.failures):
            return "XFAIL"
        return "FAIL"

    def report(self):
        state = self.state()
        label = {"XFAIL": "XFAIL, expected", "XPASS": "XPASS, was expected to fail"}.get(state, state)
        print("%-28s %s" % (self.name, label))
        for note in self.notes:
            print("    " + note)
        for failure in self.failures[:12]:
            print("    miss: " + failure)
        if len(self.failures) > 12:
            print("    ... %d more" % (len(self.failures) - 12))
        return state in ("PASS", "XFAIL")


def descriptor_pairs(result, frames, log, port):
    # Pair each take of a descriptor with the frame that the buffer model
    # sent it for. Returns the takes as (frame number in the port's queue,
    # frame, grant) and the numbers of the frames whose descriptor was sent
    # but never taken.
    queue = [n for n, frame in enumerate(frames) if frame.port == port]
    number_of = {n: i for i, n in enumerate(queue)}
    sent = [d[2] for d in log["D"] if d[0] == port]
    result.check(sent == queue[:len(sent)], "port %d: descriptors for frames %s, queue %s"
                 % (port, sent[:8], queue[:8]))
    pairs = []
    for grant in (g for g in log["G"] if g[0] == port):
        number = number_of.get(grant[5], -1)
        if number < 0 or grant[5] not in sent or (pairs and number <= pairs[-1][0]):
            result.check(False, "port %d: take of frame %d out of order or without a descriptor"
                         % (port, grant[5]))
            continue
        pairs.append((number, frames[grant[5]], grant))
    taken = set(number for number, _, _ in pairs)
    untaken = [number_of[n] for n in sent if n in number_of and number_of[n] not in taken]
    return pairs, untaken


def compare_frames(result, cfg, frames, log, allow_loss=False, pin_shift_ps=0, late_transit=False):
    # Every report of a simulation check in the RTL is a miss. A case that
    # holds first words beyond the buffer's bound makes transit frames start
    # late, and the port's report of each is then only counted.
    reports = log["RTL"]
    if late_transit:
        late = [line for line in reports if "late with no held record" in line]
        reports = [line for line in reports if line not in late]
        result.notes.append("late starts without a held record, reported by the port: %d" % len(late))
    result.check(not reports, "RTL checks reported %d times, first: %s"
                 % (len(reports), reports[0] if reports else ""))

    # match frames, descriptors and received frames per port in order; each
    # timing entry is (stamp cycle to pins, grant delay, pin time)
    stamp_edge = {(p, s): t for p, s, t in log["S"]}
    expected_events = {}
    timing = []
    lost = {p: 0 for p in range(8)}
    for port in range(8):
        queue = [f for f in frames if f.port == port]
        grants = [g for g in log["G"] if g[0] == port]
        received = [r for r in log["R"] if r["port"] == port]
        result.check(len(grants) <= len(queue), "port %d: %d descriptors for %d frames"
                     % (port, len(grants), len(queue)))
        pairs, untaken = descriptor_pairs(result, frames, log, port)
        result.descriptors[port] = pairs

        # a core_clk reset can clear a descriptor before the rewrite takes it
        for frame_number in untaken:
            if allow_loss:
                lost[port] += 1
            else:
                result.check(False, "port %d frame %d: descriptor never taken" % (port, frame_number))

        index = 0
        for frame_number, frame, grant in pairs:
            want, event = rewrite(cfg, frame, grant[1:5])
            if event:
                expected_events[(event, port)] = expected_events.get((event, port), 0) + 1
            if frame.perr_word >= 0:
                expected_events[("parity", port)] = expected_events.get(("parity", port), 0) + 1
            got = None
            while index < len(received):
                candidate = received[index]
                index += 1
                if candidate["error"] and allow_loss:
                    continue
                got = candidate
                break
            if got is None:
                if allow_loss:
                    lost[port] += 1
                    continue
                result.check(False, "port %d frame %d not received" % (port, frame_number))
                continue
            preamble = got["bytes"][:8]
            body = got["bytes"][8:]
            if body != want and allow_loss:
                lost[port] += 1
                index -= 1
                continue
            result.check(preamble == bytes([0x55] * 7 + [0xD5]),
                         "port %d frame %d preamble %s" % (port, frame_number, preamble.hex()))
            result.check(not got["error"], "port %d frame %d has TX_ER" % (port, frame_number))
            if body != want:
                first = next((i for i in range(min(len(body), len(want))) if body[i] != want[i]),
                             min(len(body), len(want)))
                result.check(False, "port %d frame %d differs at byte %d (got %d bytes, want %d)"
                             % (port, frame_number, first, len(body), len(want)))
            if event == "pushed" and body == want:
                offset = 16 if frame.data[12:14] == b"\x81\x00" else 12
                result.wire_records[(port, frame_number)] = body[offset + 4:offset + 20]
            # a strip may start late, and the pins then follow its stamp by
            # the tx cycles logged with its start pulse as well
            late = 0
            if event == "stripped":
                starts = [k for k in log["K"] if k[0] == port]
                late = starts[index - 1][2] if index - 1 < len(starts) else None
            if late is not None and (port, grant[1]) in stamp_edge:
                pins = got["time"] - pin_shift_ps - 8000 * late
                timing.append(((pins - stamp_edge[(port, grant[1])]) / 1000.0 + PAD_DELAY_NS,
                               grant_delay(grant[1:5]), pins))
        extra = [r for r in received[index:] if not r["error"]]
        result.check(not extra, "port %d: %d unexpected frames" % (port, len(extra)))
    return expected_events, timing, lost


def check_accounting(result, log):
    # every descriptor taken is sent, cut at the pins or lost, exactly once
    seen = {}
    for kind, port, _ in log["E"]:
        seen[(kind, port)] = seen.get((kind, port), 0) + 1
    totals = {"cut": 0, "lost": 0}
    for port in range(8):
        taken = sum(1 for d in log["D"] if d[0] == port)
        good = sum(1 for r in log["R"] if r["port"] == port and not r["error"])
        cut = sum(1 for r in log["R"] if r["port"] == port and r["error"])
        cuts = seen.get(("cut", port), 0)
        lost = seen.get(("lost", port), 0)
        totals["cut"] += cuts
        totals["lost"] += lost
        result.check(cuts == cut, "port %d: ev_tx_cut %d, %d frames cut at the pins" % (port, cuts, cut))
        result.check(taken == good + cut + lost, "port %d: %d descriptors, %d sent, %d cut, %d lost"
                     % (port, taken, good, cut, lost))
    return totals


def check_events(result, log, expected, frames_sent, lost=None):
    result.check(not log["A"], "assertion in the testbench: %s" % log["A"][:3])
    seen = {}
    for kind, port, _ in log["E"]:
        seen[(kind, port)] = seen.get((kind, port), 0) + 1
    for key in set(seen) | set(expected):
        kind, port = key
        if kind in ("frame", "cut", "lost"):
            continue
        result.check(seen.get(key, 0) == expected.get(key, 0), "event %s port %d: %d, want %d"
                     % (kind, port, seen.get(key, 0), expected.get(key, 0)))
    for port in range(8):
        lengths = [value for kind, p, value in log["E"] if kind == "frame" and p == port]
        good = [len(r["bytes"]) - 8 for r in log["R"] if r["port"] == port and not r["error"]]
        result.check(lengths == good, "port %d: ev_tx_len %s, wire %s" % (port, lengths[:6], good[:6]))
    check_accounting(result, log)


def check_records(result, cfg, frames, log, want_cut=False, need_cut=False):
    # one telemetry record per descriptor, in order, equal to the record that
    # was pushed on the wire or that the model would push; cut only to a
    # tx_clk reset, and then lost; 2 marks a descriptor lost to a core reset
    kinds = {}
    for port in range(8):
        grants = [g for g in log["G"] if g[0] == port]
        records = [t for t in log["T"] if t[0] == port]
        result.check(len(records) == len(grants), "port %d: %d telemetry records for %d descriptors"
                     % (port, len(records), len(grants)))
        for (number, frame, grant), record in zip(result.descriptors[port], records):
            _, cut, cycle, got = record
            if cut == 2:
                kinds["core reset"] = kinds.get("core reset", 0) + 1
                continue
            if cut == 1:
                kinds["cut"] = kinds.get("cut", 0) + 1
                result.check(want_cut, "port %d frame %d: tel_cut without a tx_clk reset" % (port, number))
                continue
            _, event = rewrite(cfg, frame, grant[1:5])
            kind = event or "passed"
            kinds[kind] = kinds.get(kind, 0) + 1
            want = hop_record(cfg, frame, port, grant[1:5])
            # at a sink port the record leaves two cycles after its start
            # pulse, with the tx cycles past the lead in its hop latency
            if (cfg.sink_mask >> port) & 1:
                starts = [k for k in log["K"] if k[0] == port and k[1] == cycle - 2]
                result.check(len(starts) == 1, "port %d frame %d: record at cycle %d not two cycles "
                             "after a start" % (port, number, cycle))
                late = starts[0][2] if starts else 0
                if late:
                    kinds["late start"] = kinds.get("late start", 0) + 1
                    latency = (int.from_bytes(want[8:12], "big") + 8 * late) % (1 << 32)
                    want = want[:8] + latency.to_bytes(4, "big") + want[12:]
            result.check(got == want, "port %d frame %d (%s): tel_record %s, want %s"
                         % (port, number, kind, got.hex(), want.hex()))
            wire = result.wire_records.get((port, number))
            if wire is not None:
                kinds["pushed, wire compared"] = kinds.get("pushed, wire compared", 0) + 1
                result.check(got == wire, "port %d frame %d: tel_record %s, pushed %s"
                             % (port, number, got.hex(), wire.hex()))
    result.notes.append("telemetry records: " + ", ".join("%s %d" % kv for kv in sorted(kinds.items())))
    if need_cut:
        result.check(kinds.get("cut", 0) > 0, "no record with tel_cut")
    return kinds


def check_timing(result, timing, low=-0.25, high=2.5):
    # The corrected offset, stamp cycle to pins plus the grant delay, must
    # equal ATW_TX_STAMP_NS. With tx_clk 250 ppm slow there is no fixed
    # phase, and the tracker, which assumes one, may place the tx edges up
    # to one VCO period (2 ns) plus the drift since its restart too early.
    # The offset itself is checked exactly on locked clocks.
    if not timing:
        result.check(False, "no frame to time")
        return []
    raw = [t for t, _, _ in timing]
    errors = [t + delay - TX_NS for t, delay, _ in timing]
    mean = sum(errors) / len(errors)
    result.notes.append("stamp to pins before the correction %.2f to %.2f ns; corrected error %.3f to %.3f ns,"
                        " mean %.3f, %d frames"
                        % (min(raw), max(raw), min(errors), max(errors), mean, len(errors)))
    result.check(low <= min(errors) and max(errors) <= high,
                 "corrected stamp off the pins by %.3f to %.3f ns, allowed %.2f to %.2f"
                 % (min(errors), max(errors), low, high))
    return errors


# =============================================================================
#  Cases
# =============================================================================


def case_rewrite(binary):
    rng = random.Random(1)
    cfg = Config(sink_mask=0xF0, hop_limit=3, max_frame=1654, end_cycle=20000,
                 answer_delay=17, first_delay=14)
    frames = []
    shapes = [
        dict(length=60), dict(length=200, vlan=True), dict(length=61),
        dict(length=90, shim=(1, 0, 1, 3), records=1), dict(length=120, vlan=True, shim=(1, 0, 2, 3), records=2),
        dict(length=100, shim=(1, 0, 3, 3), records=3), dict(length=100, vlan=True, shim=(1, 2, 3, 3), records=3),
        dict(length=1640, shim=(1, 0, 1, 3), records=1), dict(length=1640),
        dict(length=1630), dict(length=1634, vlan=True, shim=(1, 0, 0, 3), records=0),
        dict(length=80, shim=(2, 0, 1, 3), records=1), dict(length=80, shim=(1, 0, 4, 3), records=4),
        dict(length=64, shim=(1, 0, 1, 1), records=1), dict(length=77, vlan=True, shim=(1, 1, 2, 2), records=2),
        dict(length=250, shim=(1, 0, 8, 8), records=8), dict(length=60, shim=(1, 0, 3, 7), records=1),
    ]
    for port in range(8):
        for number, shape in enumerate(shapes):
            frame = make_frame(rng, **shape)
            perr = -1
            if number == 2:
                perr = 0
            elif number == 4 and len(frame) > 64:
                perr = (len(frame) - 1) // 16
            frames.append(Frame(port, frame, cls=rng.randrange(4), in_port=(port + 3) % 8,
                                stamp=rng.randrange(0, 200), qdepth=rng.choice([0, 7, 65535]),
                                perr_word=perr, release=rng.randrange(0, 3000)))
    frames.sort(key=lambda f: f.release)
    log = run_case(binary, "rewrite", cfg, frames)
    result = Result("push, strip, skip, parity")
    expected, timing, lost = compare_frames(result, cfg, frames, log)
    check_events(result, log, expected, frames, lost)
    kinds = check_records(result, cfg, frames, log)
    for kind in ("pushed, wire compared", "limit", "size", "stripped", "passed"):
        result.check(kinds.get(kind, 0) > 0, "no telemetry record of kind %s" % kind)
    check_timing(result, timing)
    result.check(not log["U"], "%d underruns" % len(log["U"]))
    late = [l for l in log["L"] if not (cfg.sink_mask >> l[0]) & 1]
    result.check(not late, "%d late starts on transit ports" % len(late))
    return result


def back_to_back(binary, name, title, seed, gap, cycles_per_frame):
    rng = random.Random(seed)
    count = 40
    cfg = Config(sink_mask=0xF0, hop_limit=8, gap_min=gap, gap_max=gap,
                 end_cycle=count * cycles_per_frame + 3000, answer_delay=17, first_delay=14)
    frames = []
    for port in range(8):
        for _ in range(count):
            frames.append(Frame(port, make_frame(rng, 60, vlan=port < 4), stamp=5, release=0))
    log = run_case(binary, name, cfg, frames)
    result = Result(title)
    expected, timing, lost = compare_frames(result, cfg, frames, log)
    check_events(result, log, expected, frames, lost)
    check_records(result, cfg, frames, log)
    check_timing(result, timing)
    for port in range(8):
        starts = [r["time"] for r in log["R"] if r["port"] == port]
        wire = 84 if (cfg.sink_mask >> port) & 1 else 104
        gaps = [round((b - a) / TX_PERIOD_PS, 3) for a, b in zip(starts, starts[1:])]
        result.check(len(starts) == count, "port %d sent %d of %d" % (port, len(starts), count))
        result.check(all(g == wire for g in gaps), "port %d frame spacing %s byte times, want %d"
                     % (port, sorted(set(gaps))[:5], wire))
        if port in (0, 4):
            result.notes.append("port %d: %d frames, spacing %s byte times"
                                % (port, len(starts), sorted(set(gaps))))
    result.check(not log["U"], "%d underruns" % len(log["U"]))
    result.check(not log["L"], "%d late starts" % len(log["L"]))
    return result


def case_line_rate(binary):
    return back_to_back(binary, "line_rate", "line rate, 64-byte frames", 2, 7, 120)


def case_word_gaps(binary):
    # The read arbiter can space every word of a port ten cycles apart, and
    # the buffer model also answers at its descriptor and first-word bounds.
    # Minimum frames back to back must still leave at line rate.
    return back_to_back(binary, "word_gaps", "ten-cycle word gaps", 6, 9, 140)


def case_tx_reset(binary):
    rng = random.Random(3)
    cfg = Config(sink_mask=0xF0, hop_limit=3, tx_reset_at=3000, gap_min=0, gap_max=3, end_cycle=16000)
    frames = []
    for port in range(8):
        for number in range(14):
            length = rng.choice([60, 300, 1000])
            frames.append(Frame(port, make_frame(rng, length, shim=(1, 0, 1, 3) if number % 2 else None,
                                                 records=1 if number % 2 else 0),
                                stamp=rng.randrange(100), release=0))
    log = run_case(binary, "tx_reset", cfg, frames)
    result = Result("tx_clk reset in traffic")
    expected, timing, lost = compare_frames(result, cfg, frames, log, allow_loss=True)
    check_events(result, log, expected, frames, lost)
    check_records(result, cfg, frames, log, want_cut=True)
    check_timing(result, timing)
    cut_on_wire = sum(1 for r in log["R"] if r["error"])
    result.notes.append("frames lost %d, cut on the wire with TX_ER %d, ev_tx_cut %d, ev_tx_lost %d"
                        % (sum(lost.values()), cut_on_wire,
                           sum(1 for e in log["E"] if e[0] == "cut"),
                           sum(1 for e in log["E"] if e[0] == "lost")))
    result.check(cut_on_wire > 0, "no frame was cut on the wire")
    sent = sum(1 for r in log["R"] if not r["error"])
    result.check(sent + sum(lost.values()) == len(frames), "sent %d + lost %d != %d"
                 % (sent, sum(lost.values()), len(frames)))
    return result


def case_tx_reset_early(binary):
    # the first word comes 40 cycles after the descriptor, so the reset finds
    # most ports holding a descriptor whose record is not built yet
    rng = random.Random(5)
    cfg = Config(sink_mask=0xF0, hop_limit=3, tx_reset_at=1000, gap_min=0, gap_max=3,
                 end_cycle=16000, first_delay=40)
    frames = []
    for port in range(8):
        for number in range(10):
            length = rng.choice([60, 300])
            frames.append(Frame(port, make_frame(rng, length, vlan=number % 3 == 0,
                                                 shim=(1, 0, 1, 3) if number % 2 else None,
                                                 records=1 if number % 2 else 0),
                                stamp=rng.randrange(100), release=0))
    log = run_case(binary, "tx_reset_early", cfg, frames)
    result = Result("tx_clk reset before records")
    expected, timing, lost = compare_frames(result, cfg, frames, log, allow_loss=True, late_transit=True)
    # a frame abandoned before S_DECIDE has no rewrite event, so each lost
    # frame may take one expected event with it
    seen = {}
    for kind, port, _ in log["E"]:
        seen[(kind, port)] = seen.get((kind, port), 0) + 1
    for (kind, port), want in list(expected.items()):
        missing = want - seen.get((kind, port), 0)
        if 0 < missing <= lost[port]:
            expected[(kind, port)] = want - missing
    check_events(result, log, expected, frames, lost)
    kinds = check_records(result, cfg, frames, log, want_cut=True, need_cut=True)
    sent = sum(1 for r in log["R"] if not r["error"])
    result.check(sent + sum(lost.values()) == len(frames), "sent %d + lost %d != %d"
                 % (sent, sum(lost.values()), len(frames)))
    result.check(kinds.get("cut", 0) <= sum(lost.values()), "more records cut than frames lost")
    return result


def case_core_reset(binary):
    rng = random.Random(4)
    cfg = Config(sink_mask=0x0F, hop_limit=3, core_reset_at=3000, gap_min=0, gap_max=3, end_cycle=16000)
    frames = []
    for port in range(8):
        for number in range(14):
            length = rng.choice([60, 300, 1000])
            frames.append(Frame(port, make_frame(rng, length, vlan=number % 3 == 0,
                                                 shim=(1, 0, 2, 3) if number % 2 else None,
                                                 records=2 if number % 2 else 0),
                                stamp=rng.randrange(100), release=0))
    log = run_case(binary, "core_reset", cfg, frames)
    result = Result("core_clk reset in traffic")
    # events of frames lost in the reset are not counted, so only totals are compared
    expected, timing, lost = compare_frames(result, cfg, frames, log, allow_loss=True)
    check_records(result, cfg, frames, log)
    pushed = sum(1 for e in log["E"] if e[0] in ("pushed", "stripped"))
    result.check(pushed <= sum(expected.get((k, p), 0) for k in ("pushed", "stripped") for p in range(8)),
                 "more rewrite events than frames")
    result.check(not log["A"], "assertion in the testbench: %s" % log["A"][:3])
    check_timing(result, timing)
    cut_on_wire = sum(1 for r in log["R"] if r["error"])
    totals = check_accounting(result, log)
    result.notes.append("frames lost %d, cut on the wire with TX_ER %d, ev_tx_cut %d, ev_tx_lost %d"
                        % (sum(lost.values()), cut_on_wire, totals["cut"], totals["lost"]))
    result.check(totals["lost"] > 0, "no frame was lost before the pins")
    result.check(cut_on_wire > 0, "no frame was cut on the wire")
    sent = sum(1 for r in log["R"] if not r["error"])
    result.check(sent + sum(lost.values()) == len(frames), "sent %d + lost %d != %d"
                 % (sent, sum(lost.values()), len(frames)))
    return result


def case_grant_phase(binary):
    # Five tx cycles locked to four core cycles, as PLL A makes them. tx_clk
    # is delayed by the skew, which stands for the routed delay of the grant
    # toggle and the count, so the pins are read back by the skew. Frame
    # lengths and idle grants move the grant over all five phases. With no
    # skew the phase 0 toggle lands on a core edge, and at 1.95 ns the phase
    # 1 toggle lands 0.05 ns before one.
    result = Result("grant phase sweep")
    phases = {}
    for skew_ps in (0, 500, 1000, 1500, 1950):
        rng = random.Random(7 + skew_ps)
        cfg = Config(sink_mask=0xF0, hop_limit=3, gap_min=0, gap_max=4, end_cycle=14000)
        frames = []
        for port in range(8):
            release = 0
            for _ in range(36):
                release += rng.choice([0, 0, 0, 40, 90, 170])
                frames.append(Frame(port, make_frame(rng, rng.randrange(60, 130), vlan=rng.random() < 0.3),
                                    stamp=rng.randrange(100), release=release))
        frames.sort(key=lambda f: f.release)
        log = run_case(binary, "grant_phase_%d" % skew_ps, cfg, frames,
                       ("+TX_HALF=4000", "+TX_FIRST=%d" % (5000 + skew_ps)))
        part = Result("skew %d ps" % skew_ps)
        expected, timing, lost = compare_frames(part, cfg, frames, log, pin_shift_ps=skew_ps)
        check_events(part, log, expected, frames, lost)
        check_records(part, cfg, frames, log)
        part_errors = check_timing(part, timing, low=-0.01, high=0.01)
        for _, delay, pins in timing:
            phase = int(round((pins - 5000) / 8000.0)) % 5
            phases[phase] = phases.get(phase, 0) + 1
        result.notes.append("skew %4d ps: %d frames, corrected error %.3f to %.3f ns, grant delays %s"
                            % (skew_ps, len(part_errors), min(part_errors or [0]), max(part_errors or [0]),
                               sorted(set(delay for _, delay, _ in timing))))
        result.failures += ["skew %d ps: %s" % (skew_ps, text) for text in part.failures]
    result.notes.append("frames per grant phase %s" % dict(sorted(phases.items())))
    result.check(len(phases) == 5 and min(phases.values()) >= 50, "phases not all covered: %s" % phases)
    return result


def check_budget(result, errors):
    # A bench error of -e ns is a record e ns high. Added to the device's
    # other terms, the record error must stay within one core clock.
    shifts = [-error for error in errors]
    low = DEVICE_ERROR_NS[0] + min(shifts)
    high = DEVICE_ERROR_NS[1] + max(shifts)
    result.notes.append("record error on the device with this shift %.1f to %.1f ns, limit %.0f"
                        % (low, high, LIMIT_NS))
    result.check(-LIMIT_NS <= low and high <= LIMIT_NS,
                 BUDGET_MISS + "record error %.1f to %.1f ns, beyond %.0f ns" % (low, high, LIMIT_NS))


def count_delay(binary, delay_ps, shift_ns, expect_miss=None):
    # Locked clocks without skew, grants over all five phases as in the
    # sweep, and the count alone delayed on its way to the sampling flops.
    # The age tracker then starts low by the grid steps the delay spans,
    # and never restarts, so every record carries the same shift.
    result = Result("count delayed %.1f ns" % (delay_ps / 1000.0), expect_miss)
    rng = random.Random(11 + delay_ps)
    cfg = Config(sink_mask=0xF0, hop_limit=3, gap_min=0, gap_max=4, end_cycle=14000)
    frames = []
    for port in range(8):
        release = 0
        for _ in range(36):
            release += rng.choice([0, 0, 0, 40, 90, 170])
            frames.append(Frame(port, make_frame(rng, rng.randrange(60, 130), vlan=rng.random() < 0.3),
                                stamp=rng.randrange(100), release=release))
    frames.sort(key=lambda f: f.release)
    log = run_case(binary, "count_delay_%d" % delay_ps, cfg, frames,
                   ("+TX_HALF=4000", "+TX_FIRST=5000", "+COUNT_DELAY=%d" % delay_ps))
    expected, timing, lost = compare_frames(result, cfg, frames, log)
    check_events(result, log, expected, frames, lost)
    check_records(result, cfg, frames, log)
    if not timing:
        result.check(False, "no frame to time")
        return result

    errors = [t + delay - TX_NS for t, delay, _ in timing]
    spread = {}
    for error in errors:
        spread[round(error, 3)] = spread.get(round(error, 3), 0) + 1
    result.notes.append("bench error of every record: " + ", ".join(
        "%.3f ns on %d" % item for item in sorted(spread.items())) + " of %d records" % len(errors))
    result.notes.append("grant delays %s" % sorted(set(delay for _, delay, _ in timing)))
    off = [error for error in errors if abs(error + shift_ns) > 0.01]
    result.check(not off, "%d of %d records not shifted by %.1f ns, errors %.3f to %.3f"
                 % (len(off), len(errors), shift_ns, min(errors), max(errors)))
    check_budget(result, errors)
    return result


def case_count_delay_short(binary):
    return count_delay(binary, 2500, 2.0)


def case_count_delay_long(binary):
    return count_delay(binary, 6500, 6.0, expect_miss=BUDGET_MISS)


def reset_phase_runs(binary, result, name, runs, seed):
    # Each reset starts at another core cycle, so that it meets the TX FIFO's
    # flush levels, the room flag and the MAC's head registers at other
    # phases of tx_clk against core_clk. Every miss names its run.
    counts = []
    for index, (tx_at, core_at) in enumerate(runs):
        rng = random.Random(seed + index)
        cfg = Config(sink_mask=0xF0, hop_limit=3, tx_reset_at=tx_at, core_reset_at=core_at,
                     gap_min=0, gap_max=3, end_cycle=9000)
        frames = []
        for port in range(8):
            for number in range(6):
                length = rng.choice([60, 300, 1000])
                frames.append(Frame(port, make_frame(rng, length, shim=(1, 0, 1, 3) if number % 2 else None,
                                                     records=1 if number % 2 else 0),
                                    stamp=rng.randrange(100), release=0))
        log = run_case(binary, "%s_%d" % (name, index), cfg, frames)
        run = Result(name)
        expected, timing, lost = compare_frames(run, cfg, frames, log, allow_loss=True)
        if tx_at:
            check_events(run, log, expected, frames, lost)
        else:
            check_accounting(run, log)
        run.check(not log["A"], "assertion in the testbench: %s" % log["A"][:3])
        check_timing(run, timing)
        sent = sum(1 for r in log["R"] if not r["error"])
        run.check(sent + sum(lost.values()) == len(frames), "sent %d + lost %d != %d"
                  % (sent, sum(lost.values()), len(frames)))
        label = "%s at %d" % ("rst_tx" if tx_at else "rst_core", tx_at or core_at)
        result.failures += ["%s: %s" % (label, text) for text in run.failures]
        counts.append("%s: lost %d" % (label, sum(lost.values())))
    result.notes.append(", ".join(counts))
    return result


def case_tx_reset_phases(binary):
    return reset_phase_runs(binary, Result("tx_clk reset at four phases"), "tx_phase",
                            [(2000, 0), (2001, 0), (2002, 0), (2003, 0)], 20)


def case_core_reset_phases(binary):
    # At cycle 2000 the reset clears a descriptor of port 0 in the cycle
    # after it was sent, before the rewrite takes it
    return reset_phase_runs(binary, Result("core_clk reset at two phases"),
                            "core_phase", [(0, 2000), (0, 2003)], 24)


def main():
    binary = compile_sim()
    names = sys.argv[1:]
    cases = [case_rewrite, case_line_rate, case_word_gaps, case_tx_reset, case_tx_reset_early,
             case_core_reset, case_tx_reset_phases, case_core_reset_phases, case_grant_phase, case_count_delay_short,
             case_count_delay_long]
    if names:
        cases = [case for case in cases if case.__name__[5:] in names]
    results = [case(binary) for case in cases]
    passed = [r.report() for r in results]
    expected = sum(1 for r in results if r.state() == "XFAIL")
    print("%d of %d cases as expected, %d passed and %d failed as expected"
          % (sum(passed), len(passed), sum(passed) - expected, expected))
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
