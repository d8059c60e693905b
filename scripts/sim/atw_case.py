# =============================================================================
#  atw_case.py   Top-level test case reader and stimulus writer
# =============================================================================
import json
import os
import shlex
import sys
import zlib

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(REPO, "model"))

from atwmodel.frame import HopRecord, ShimHeader  # noqa: E402

# Register addresses the checker follows
REGISTERS = {
    "SWITCH_ID": 0x0008, "CONTROL": 0x000C, "HOP_LIMIT": 0x0010,
    "SINK_MASK": 0x0014, "MAX_FRAME": 0x0018, "PORT_ENABLE": 0x001C,
    "DEFAULT_CLASS": 0x0020, "LEARN_ENABLE": 0x0024, "FDB_AGE": 0x0028,
    "DRR_QUANTUM0": 0x002C, "DRR_QUANTUM1": 0x0030, "DRR_QUANTUM2": 0x0034,
    "RESERVE_CELLS": 0x0038, "ALPHA_SHIFT": 0x003C, "STATUS": 0x0044,
    "TOD_LO": 0x0050, "TOD_HI": 0x0054, "PPS_NEXT_LO": 0x0058,
    "PPS_NEXT_HI": 0x005C, "CYCLE": 0x0060, "FREE_CELLS": 0x0064,
    "ERR_INJECT": 0x0068, "MDIO_CMD": 0x0070, "MDIO_DATA": 0x0074,
    "PHY_RESET": 0x0078, "ID": 0x0000, "VERSION": 0x0004,
    "BLOOM_INTERVAL": 0x0080, "FLOW_SWEEP": 0x0084, "POSTCARD_PERIOD": 0x0088,
}

GLOBAL_COUNTERS = {
    "FDB_LEARN": 0x0100, "FDB_MOVE": 0x0104, "FDB_MISS": 0x0108,
    "FDB_FULL": 0x010C, "FDB_AGED": 0x0110, "ING_NOCELL": 0x0114,
    "ING_NOTREADY": 0x0118, "BAD_SHIM": 0x011C, "DIGEST_EVENTS": 0x0120,
    "DIGEST_DROP": 0x0124, "REPORT_DIGEST": 0x0128, "REPORT_SUPPRESSED": 0x012C,
    "REPORT_POSTCARD": 0x0130, "REPORT_DROP": 0x0134, "FLOW_NEW": 0x0138,
    "FLOW_EVICT": 0x013C, "FLOW_NOROOM": 0x0140, "FLOW_AGED": 0x0144,
    "BLOOM_ROTATE": 0x0148, "QUEUE_FLUSHED": 0x014C, "ING_RESET": 0x0150,
}
TELEMETRY_COUNTERS = ("DIGEST_EVENTS", "DIGEST_DROP", "REPORT_DIGEST", "REPORT_SUPPRESSED",
                      "REPORT_POSTCARD", "REPORT_DROP", "FLOW_NEW", "FLOW_EVICT",
                      "FLOW_NOROOM", "FLOW_AGED", "BLOOM_ROTATE")
PORT_COUNTERS = {
    "RX_FRAMES": 0x00, "RX_BYTES": 0x04, "RX_FCS_ERR": 0x08, "RX_RUNT": 0x0C,
    "RX_OVERSIZE": 0x10, "RX_TRUNCATED": 0x14, "RX_OVERFLOW": 0x18,
    "TX_FRAMES": 0x1C, "TX_BYTES": 0x20, "TX_CUT": 0x24, "REC_PUSHED": 0x28,
    "STACK_STRIPPED": 0x2C, "SKIP_LIMIT": 0x30, "SKIP_SIZE": 0x34,
    "PARITY_ERR": 0x38, "CONG_DROP0": 0x3C, "CONG_DROP1": 0x40,
    "CONG_DROP2": 0x44, "CONG_DROP3": 0x48, "QUEUE_CELLS": 0x4C, "RX_ER": 0x50, "TX_LOST": 0x54,
}

FAULTS = {"none": 0, "fcs": 1, "rxer": 2, "stop": 3}

# Options that run_suite.py, this reader or atw_check.py act on
OPTIONS = {
    # run and stimulus
    "full_timers", "plusarg", "wall_s",

    # checker targets
    "class3_first", "drr_shares", "expect_export_stalled", "late_strips",
    "max_access_after_reset_ns", "max_backlog_gap_bytes", "max_pin_latency_ns",
    "min_aggregate_mpps", "min_commit_commands", "min_egress_load", "min_export_mbs",
    "min_flaga_us", "parity_cover", "pktend_bound", "pushed_on_lead", "reset_admission",
    "reset_waiting", "start_offset_ns", "strip_worst", "worst_grant_bounds",

    # meetings
    "meet_config", "meet_counters", "meet_drop_total", "meet_ignored_mdio", "meet_pps",
    "meet_pps_offsets",
}
BYTE_NS = 8.0


class CaseError(Exception):
    pass


def counter_address(name):
    if "[" in name:
        base, port = name[:-1].split("[")
        return 0x1000 + 0x100 * int(port) + PORT_COUNTERS[base]
    return GLOBAL_COUNTERS[name]


def expand_counter_names(pattern):
    """RX_FRAMES[*] names all eight ports."""
    if pattern.endswith("[*]"):
        base = pattern[:-3]
        if base not in PORT_COUNTERS:
            raise CaseError("unknown counter %s" % pattern)
        return ["%s[%d]" % (base, port) for port in range(8)]
    if "[" in pattern:
        base = pattern.split("[")[0]
        if base not in PORT_COUNTERS:
            raise CaseError("unknown counter %s" % pattern)
    elif pattern not in GLOBAL_COUNTERS:
        raise CaseError("unknown counter %s" % pattern)
    return [pattern]


def parse_number(text):
    return int(text, 0)


def parse_mac(text):
    if ":" in text:
        return int(text.replace(":", ""), 16)
    return 0x020000000000 | parse_number(text)


def pattern_byte(frame_id, index):
    """Payload byte past the explicit prefix, as the PHY model makes it."""
    return (frame_id * 13 + (frame_id >> 8) * (index | 1) + index * 7 + (index >> 8)) & 0xFF


def ipv4_header(source, destination, protocol, source_port, destination_port):
    header = bytes([0x45, 0, 0, 100, 0, 1, 0, 0, 64, protocol, 0, 0])
    header += source.to_bytes(4, "big") + destination.to_bytes(4, "big")
    return header + source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")


def ipv6_header(source, destination, protocol, source_port, destination_port):
    header = bytes([0x60, 0, 0, 0, 0, 40, protocol, 64])
    header += source.to_bytes(16, "big") + destination.to_bytes(16, "big")
    return header + source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")


# =============================================================================
#  Frames
# =============================================================================
class Frame:
    def __init__(self, frame_id, port):
        self.id = frame_id
        self.port = port
        self.at_us = 0.0
        self.gap_ns = 12 * BYTE_NS
        self.length = 64
        self.da = 0x020000000002
        self.sa = 0x020000000001 + port
        self.vid = None
        self.pcp = 0
        self.ethertype = 0x88B6
        self.shim = None
        self.raw = None
        self.fault = "none"
        self.fault_byte = 0
        self.fault_ns = 0.0
        self.maydrop = False
        self.parity = False
        self.counted = False
        self.after = None
        self.signal = None
        self.l3 = b""
        self.path = 0
        self.upstream_ns = None
        self.preamble = 7

    def prefix(self):
        if self.raw is not None:
            return bytes(self.raw)
        head = self.da.to_bytes(6, "big") + self.sa.to_bytes(6, "big")
        if self.vid is not None:
            head += (0x8100).to_bytes(2, "big")
            head += ((self.pcp << 13) | self.vid).to_bytes(2, "big")
        if self.shim is not None:
            hops, limit, flags = self.shim
            head += ShimHeader(1, flags, hops, limit).to_bytes()
            for hop in range(hops):
                latency = 1200 + 37 * hop if self.upstream_ns is None else self.upstream_ns
                record = HopRecord(switch_id=0x0A00 + 0x10 * self.path + hop,
                                   in_port=(hop + 1) % 8, out_port=(hop + 3) % 8,
                                   klass=hop % 4, flags=0, timestamp=0x10000000 + 977 * hop,
                                   latency=latency, qdepth=hop)
                head += record.to_bytes()
        head += self.ethertype.to_bytes(2, "big")
        return head + self.l3

    def body(self):
        """Frame bytes without FCS, as sent."""
        prefix = self.prefix()
        count = max(self.length - 4, 0)
        data = bytearray(prefix[:count])
        for index in range(len(data), count):
            data.append(pattern_byte(self.id, index))
        return bytes(data)

    def wire(self):
        """Frame bytes with the FCS the PHY sends."""
        body = self.body()
        crc = zlib.crc32(body) & 0xFFFFFFFF
        if self.fault == "fcs":
            crc ^= 1
        return body + crc.to_bytes(4, "little")


# =============================================================================
#  Case
# =============================================================================
class Case:
    def __init__(self, path, options=None):
        self.path = path
        self.name = os.path.splitext(os.path.basename(path))[0]
        self.timeout_us = 3000.0
        self.frames = []
        self.phy = [[] for _ in range(8)]
        self.host = []
        self.counters = []
        self.allow_congestion = set()
        self.allow_drop = set()
        self.allow_cut = False
        self.account = []
        self.allow_telemetry = set()
        self.expect_telemetry = set()
        self.telemetry = None
        self.expect_counters = {}
        self.rx_error_frames = []
        self.checks = {"latency": True, "order": True, "stamps": True}
        self.options = dict(options or {})
        unknown = sorted(set(self.options) - OPTIONS)
        if unknown:
            raise CaseError("unknown options %s" % ", ".join(unknown))
        self._next_id = 1
        self.boot_end = None
        self.ref_ppm = 0.0
        self.go_seen = False
        self.meet_open = None
        self._read(path)

    # -------------------------------------------------------------------------
    def _new_frame(self, port, words, index):
        frame = Frame(self._next_id, port)
        self._next_id += 1
        while index < len(words):
            key = words[index]
            if key == "at":
                frame.at_us = float(words[index + 1]); index += 2
            elif key == "gap":
                frame.gap_ns = float(words[index + 1]); index += 2
            elif key == "len":
                frame.length = int(words[index + 1]); index += 2
            elif key == "da":
                frame.da = parse_mac(words[index + 1]); index += 2
            elif key == "sa":
                frame.sa = parse_mac(words[index + 1]); index += 2
            elif key == "vlan":
                frame.vid = parse_number(words[index + 1]); index += 2
            elif key == "pcp":
                frame.pcp = parse_number(words[index + 1]); index += 2
            elif key == "type":
                frame.ethertype = parse_number(words[index + 1]); index += 2
            elif key == "shim":
                frame.shim = (int(words[index + 1]), int(words[index + 2]), 0); index += 3
            elif key == "shimflags":
                hops, limit, _ = frame.shim
                frame.shim = (hops, limit, parse_number(words[index + 1])); index += 2
            elif key == "l3":
                frame.l3 = bytes.fromhex(words[index + 1]); index += 2
            elif key == "path":
                frame.path = int(words[index + 1]); index += 2
            elif key == "uplat":
                frame.upstream_ns = int(words[index + 1]); index += 2
            elif key == "preamble":
                frame.preamble = int(words[index + 1]); index += 2
            elif key == "raw":
                frame.raw = bytes.fromhex(words[index + 1]); index += 2
            elif key == "fault":
                kind = words[index + 1]
                if kind not in FAULTS:
                    raise CaseError("unknown fault %s" % kind)
                frame.fault = kind
                index += 2
                if kind in ("rxer", "stop"):
                    frame.fault_byte = int(words[index]); index += 1
                if kind == "stop":
                    frame.fault_ns = float(words[index]) * 1000.0; index += 1
            elif key == "maydrop":
                frame.maydrop = True; index += 1
            elif key == "parity":
                frame.parity = True; index += 1
            elif key == "counted":
                frame.maydrop = True
                frame.counted = True
                index += 1
            elif key == "after":
                frame.after = int(words[index + 1]); index += 2
            elif key == "signal":
                frame.signal = int(words[index + 1]); index += 2
            else:
                raise CaseError("unknown frame field %s" % key)
        if frame.length > 4200 or frame.length < 8:
            raise CaseError("frame length %d outside the model's range" % frame.length)
        if not 1 <= frame.preamble <= 7:
            raise CaseError("preamble of %d bytes" % frame.preamble)
        return frame

    def _add_frame(self, frame):
        self.frames.append(frame)
        if frame.after is not None:
            self.phy[frame.port].append("WAIT %d" % frame.after)
        prefix = frame.prefix()[:max(frame.length - 4, 0)]
        if frame.preamble != 7:
            self.phy[frame.port].append("PREAMBLE %d" % frame.preamble)
        line = "F %d %.3f %.3f %d %d %d %.3f %d" % (
            frame.id, frame.at_us * 1000.0, frame.gap_ns, frame.length,
            FAULTS[frame.fault], frame.fault_byte, frame.fault_ns, len(prefix))
        if prefix:
            line += " " + " ".join("%02x" % byte for byte in prefix)
        self.phy[frame.port].append(line)
        if frame.signal is not None:
            self.phy[frame.port].append("SET %d" % frame.signal)

    # -------------------------------------------------------------------------
    def _read(self, path):
        with open(path) as handle:
            lines = handle.readlines()
        for number, text in enumerate(lines, 1):
            text = text.split("#", 1)[0].strip()
            if not text:
                continue
            words = shlex.split(text)
            try:
                self._line(words)
            except (CaseError, ValueError, IndexError, KeyError) as error:
                raise CaseError("%s:%d: %s" % (path, number, error))

    def _line(self, words):
        key = words[0]
        if key == "case":
            self.name = words[1]
        elif key == "timeout":
            self.timeout_us = float(words[1])
        elif key == "option":
            # a misspelt option would otherwise drop its check unseen
            if words[1] not in OPTIONS:
                raise CaseError("unknown option %s" % words[1])
            self.options[words[1]] = words[2] if len(words) > 2 else "1"
        elif key == "ref":
            if words[1] == "stop":
                # the reference held low for this many us, while the host goes on
                self.host.append("REFSTOP %.3f" % (float(words[2]) * 1000.0))
            else:
                self.ref_ppm = float(words[2])
                self.host.insert(0, "REFPPM %s" % self.ref_ppm)
        elif key == "fx3":
            if words[1] == "ppm":
                self.host.insert(0, "FX3PPM %s" % float(words[2]))
            else:
                self.host.insert(0, "FX3 %s %d" % (words[1], int(words[2])))
        elif key == "phy":
            port = int(words[1])
            if words[2] == "ppm":
                ppm = float(words[3])
                drift, period = 0.0, 1000.0
                if len(words) > 4 and words[4] == "drift":
                    drift, period = float(words[5]), float(words[6])
                if abs(ppm) + abs(drift) > 100.0:
                    raise CaseError("RXC offset beyond 100 ppm")
                self.phy[port].insert(0, "CLOCK %.3f %.3f %.3f" % (ppm, drift, period * 1000.0))
            elif words[2] == "ignore_reset":
                self.phy[port].insert(0, "NORESET")
            elif words[2] == "release":
                self.phy[port].append("RELEASE")
            elif words[2] == "set":
                self.phy[port].append("SET %d" % int(words[3]))
            elif words[2] == "wait":
                self.phy[port].append("WAIT %d" % int(words[3]))
            else:
                raise CaseError("unknown phy setting")
        elif key == "boot":
            self._boot()
        elif key == "go":
            self._go(len(self.host))
        elif key == "reg":
            self._reg(words[1:])
        elif key == "counter":
            for pattern in words[1:]:
                for name in expand_counter_names(pattern):
                    if name not in self.counters:
                        self.counters.append(name)
        elif key == "frame":
            self._add_frame(self._new_frame(int(words[1]), words, 2))
        elif key == "burst":
            port = int(words[1])
            count = int(words[3]) if words[2] == "count" else 1
            rest = words[4:] if words[2] == "count" else words[2:]
            lengths = None
            if "len" in rest and ".." in rest[rest.index("len") + 1]:
                low, high = rest[rest.index("len") + 1].split("..")
                lengths = (int(low), int(high))
                rest = list(rest)
                rest[rest.index("len") + 1] = low
            family6 = "ipv6" in rest
            rest = [word for word in rest if word != "ipv6"]
            flows, every, start = 0, 0, 0
            for word, value in zip(rest, rest[1:]):
                if word == "flows":
                    flows = int(value)
                elif word == "pathevery":
                    every = int(value)
                elif word == "from":
                    start = int(value)
            rest = [word for position, word in enumerate(rest)
                    if word not in ("flows", "pathevery", "from")
                    and (position == 0 or rest[position - 1] not in ("flows", "pathevery", "from"))]
            first = True
            for index in range(count):
                frame = self._new_frame(port, rest, 0)
                if flows:
                    # flows taken in turn, each moving to a new path once in
                    # every so many visits, the flows staggered
                    number = start + index
                    flow = number % flows
                    if family6:
                        frame.ethertype = 0x86DD
                        frame.l3 = ipv6_header(0x20010DB8 << 96 | port << 16 | 1,
                                               0x20010DB8 << 96 | 0x80 << 16 | port << 16 | 1,
                                               17, 1024 + flow, 80)
                    else:
                        frame.ethertype = 0x0800
                        frame.l3 = ipv4_header(0x0A000001 | (port << 16), 0x0A800001 | (port << 16),
                                               17, 1024 + flow, 80)
                    if every:
                        frame.path = ((number // flows + flow % every) // every) % 200
                if not first:
                    frame.at_us = 0.0
                    frame.after = None
                if lengths:
                    span = lengths[1] - lengths[0] + 1
                    frame.length = lengths[0] + (frame.id * 7919) % span
                if index != count - 1:
                    frame.signal = None
                first = False
                self._add_frame(frame)
        elif key == "rxc":
            port = int(words[2])
            at_us = float(words[4])
            for_us = float(words[6])
            self.phy[port].append("STOP %.3f %.3f" % (at_us * 1000.0, for_us * 1000.0))
        elif key == "at":
            self.host.append("AT %.3f" % (float(words[1]) * 1000.0))
        elif key == "wait":
            if words[1] == "idle":
                self.host.append("IDLE %.3f" % (float(words[2]) * 1000.0))
            elif words[1] == "quiet":
                self.host.append("RQUIET %.3f" % (float(words[2]) * 1000.0))
            else:
                self.host.append("WAITNS %.3f" % (float(words[1]) * 1000.0))
        elif key == "pps":
            if len(words) > 2 and words[1] == "write":
                # a pulse this many core cycles after the register master
                # takes the next PPS_NEXT_LO write
                self.host.append("PPSWR %d" % int(words[2]))
            elif len(words) > 1 and words[1] in ("high", "low"):
                # the pin held at a level until the next change
                self.host.append("PPSPIN %d" % (words[1] == "high"))
            elif len(words) > 2 and words[1] == "at":
                # a pulse at this time from the start of traffic, in us,
                # while the host program goes on
                self.host.append("PPSAT %.3f" % (float(words[2]) * 1000.0))
            else:
                self.host.append("PPS 1000")
        elif key == "stall":
            self.host.append("STALL %.3f" % (float(words[1]) * 1000.0))
        elif key == "ifclk":
            self.host.append("IFSTOP %d" % int(words[2]))
        elif key == "event":
            self.host.append("%s %d" % ("SET" if words[1] == "set" else "WAIT", int(words[2])))
        elif key == "xcheck":
            self.host.append("XCHECK")
        elif key == "note":
            self.host.append("NOTE %s" % words[1])
        elif key == "allow":
            ports = [int(word) for word in words[2:]] if words[1] in ("congestion", "drop") else []
            if words[1] == "cut":
                self.allow_cut = True
            elif words[1] == "telemetry":
                self.allow_telemetry.update(words[2:])
            elif words[1] == "congestion":
                self.allow_congestion.update(ports)
            elif words[1] == "drop":
                self.allow_drop.update(ports)
            else:
                raise CaseError("unknown allowance")
        elif key == "expect":
            if words[1] == "telemetry":
                if not set(words[2:]) <= {"closed"}:
                    raise CaseError("unknown telemetry expectation")
                self.expect_telemetry.update(words[2:])
                return
            if words[1] == "account":
                # frames that reached the buffer and did not leave equal
                # the sum of these counters
                for pattern in words[2:]:
                    for name in expand_counter_names(pattern):
                        if name not in self.account:
                            self.account.append(name)
                        if name not in self.counters:
                            self.counters.append(name)
                return
            if words[1] != "counter":
                raise CaseError("unknown expectation")
            if words[3] == "dropped":
                # the counter equals the frames that lost every copy
                self.expect_counters[words[2]] = "dropped"
                if words[2] not in self.counters:
                    self.counters.append(words[2])
                return
            low = int(words[3], 0)
            high = int(words[4], 0) if len(words) > 4 else low
            for name in expand_counter_names(words[2]):
                self.expect_counters[name] = (low, high)
                if name not in self.counters:
                    self.counters.append(name)
        elif key == "telemetry":
            if words[1] not in ("full", "loose"):
                raise CaseError("telemetry mode full or loose")
            self.telemetry = words[1]
            for name in TELEMETRY_COUNTERS:
                if name not in self.counters:
                    self.counters.append(name)
        elif key == "drain":
            self.host.append("DRAIN %d" % (1 if words[1] == "on" else 0))
        elif key == "check":
            if words[1] not in self.checks:
                raise CaseError("unknown check %s" % words[1])
            if len(words) != 3 or words[2] not in ("on", "off"):
                raise CaseError("check %s takes on or off" % words[1])
            self.checks[words[1]] = words[2] == "on"
        elif key == "end":
            self._end()
        else:
            raise CaseError("unknown directive %s" % key)

    def _go(self, position):
        # every PHY holds its traffic until the host has configured the
        # switch, and frame times count from there
        self.go_seen = True
        self.host.insert(position, "SET 255")
        for port in range(8):
            self.phy[port].insert(self._setup_lines(port), "WAIT 255")

    def _setup_lines(self, port):
        count = 0
        for line in self.phy[port]:
            if line.startswith("CLOCK") or line.startswith("NORESET"):
                count += 1
        return count

    def _boot(self):
        # Wait for the bridge, then release the PHYs from reset. Full FX3
        # timers take 2.7 ms, the shortened ones about 130 us.
        limit = 4000000 if "full_timers" in self.options else 600000
        self.host.append("POLL 0000 41545731 ffffffff %d" % limit)
        self.host.append("R 0004 00010000 ffffffff")
        self.host.append("W 0078 00000000")
        self.host.append("WAITNS 2000")
        self.boot_end = len(self.host)

    def _reg(self, words):
        op = words[0]
        if op == "meet":
            # Read and clear one counter until each meets an increment. A
            # loop left open goes on at the next meet of the same counter.
            address = counter_address(words[1])
            left_open = len(words) > 3 and words[3] == "open"
            if len(words) > 3 and not left_open:
                raise CaseError("unknown meet field %s" % words[3])
            if self.meet_open not in (None, address):
                raise CaseError("meet of %s while a loop of another counter is open" % words[1])
            self.meet_open = address if left_open else None
            self.host.append("MEET %04x %d %d" % (address, int(words[2]), left_open))
            return
        if op == "bad":
            name, address = None, None
        else:
            name = words[1]
            address = REGISTERS[name] if name in REGISTERS else parse_number(name)
        if op == "write":
            data = parse_number(words[2])
            if len(words) > 3 and words[3] == "nowait":
                self.host.append("WN %04x %08x" % (address, data))
            elif len(words) > 3 and words[3] == "status" and words[4] == "any":
                self.host.append("WA %04x %08x" % (address, data))
            elif len(words) > 3 and words[3] == "status":
                self.host.append("WS %04x %08x %x" % (address, data, parse_number(words[4])))
            else:
                self.host.append("W %04x %08x" % (address, data))
        elif op == "read":
            data, mask = 0, 0
            status = None
            index = 2
            while index < len(words):
                if words[index] == "expect":
                    data, mask = parse_number(words[index + 1]), 0xFFFFFFFF
                    index += 2
                elif words[index] == "mask":
                    mask = parse_number(words[index + 1]); index += 2
                elif words[index] == "status":
                    status = parse_number(words[index + 1]); index += 2
                else:
                    raise CaseError("unknown read field %s" % words[index])
            if status is not None:
                self.host.append("RS %04x %x" % (address, status))
            else:
                self.host.append("R %04x %08x %08x" % (address, data, mask))
        elif op == "burst":
            data = parse_number(words[2])
            mask = parse_number(words[3])
            self.host.append("RBURST %04x %08x %08x %d" % (address, data, mask, int(words[4])))
        elif op == "bad":
            count = int(words[1])
            if not 1 <= count <= 250:
                raise CaseError("a burst of 1 to 250 bad commands")
            self.host.append("BAD %d" % count)
        elif op == "poll":
            data = parse_number(words[2])
            mask = parse_number(words[3])
            timeout = float(words[4]) * 1000.0
            self.host.append("POLL %04x %08x %08x %.1f" % (address, data, mask, timeout))
        else:
            raise CaseError("unknown register operation %s" % op)

    def _end(self):
        if self.meet_open is not None:
            raise CaseError("meet loop left open at the end")
        if self.boot_end is not None and not self.go_seen:
            self._go(self.boot_end)
        for name in self.counters:
            self.host.append("CTR %04x %s" % (counter_address(name), name))
        self.host.append("END")
        for port in range(8):
            self.phy[port].append("END")

    # -------------------------------------------------------------------------
    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        for port in range(8):
            with open(os.path.join(directory, "phy%d.txt" % port), "w") as handle:
                handle.write("\n".join(self.phy[port]) + "\n")
        with open(os.path.join(directory, "host.txt"), "w") as handle:
            handle.write("\n".join(self.host) + "\n")
        frames = {}
        for frame in self.frames:
            frames[frame.id] = {
                "port": frame.port, "wire": frame.wire().hex(), "fault": frame.fault,
                "maydrop": frame.maydrop, "parity": frame.parity, "counted": frame.counted,
                "stop_ns": frame.fault_ns,
            }
        meta = {
            "name": self.name, "frames": frames, "counters": self.counters,
            "allow_congestion": sorted(self.allow_congestion),
            "allow_drop": sorted(self.allow_drop), "allow_cut": self.allow_cut,
            "account": self.account,
            "telemetry": self.telemetry, "allow_telemetry": sorted(self.allow_telemetry),
            "expect_telemetry": sorted(self.expect_telemetry),
            "expect_counters": self.expect_counters, "checks": self.checks,
            "options": self.options, "timeout_us": self.timeout_us, "ref_ppm": self.ref_ppm,
        }
        with open(os.path.join(directory, "case.json"), "w") as handle:
            json.dump(meta, handle)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: atw_case.py CASE OUTDIR")
    try:
        Case(sys.argv[1]).write(sys.argv[2])
    except CaseError as error:
        sys.exit("case error: %s" % error)


if __name__ == "__main__":
    main()
