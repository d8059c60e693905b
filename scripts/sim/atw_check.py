# =============================================================================
#  atw_check.py   Compare a testbench capture with the reference model
# =============================================================================
import collections
import copy as copying
import json
import os
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(REPO, "model"))

import atw_case  # noqa: E402
import atw_telemetry  # noqa: E402
from atwmodel.crc import fcs, fcs_ok  # noqa: E402
from atwmodel.fdb import Fdb  # noqa: E402
from atwmodel.frame import parse  # noqa: E402
from atwmodel.switch import SwitchConfig, SwitchModel  # noqa: E402

LATENCY_TOLERANCE_NS = 10.0
STAMP_SPREAD_NS = 20.0  # in the switch's time base, scaled by the reference offset
MIN_FRAME = 64
MAX_FRAME = 2048
BYTE_NS_RX = 8.0

# Clock return (Receive Path, section 7). The clock is lost 64 to 68 core
# cycles after its last edge, the port hold ends about 80 ns after it returns,
# and rx_clk_present rises 10,260 to 10,280 ns after its first edge. Frames
# whose SFD falls in between are refused at the SFD.
RXC_LOSS_NS = 680.0
RXC_HOLD_NS = 80.0
RXC_PRESENT_NS = 10260.0
# The SFD is judged against rx_clk_present two rx flops later, so a frame
# within this band of the rise may go either way.
RXC_PRESENT_BAND_NS = (RXC_PRESENT_NS - 20.0, RXC_PRESENT_NS + 60.0)

# A copy counts as queued this long after its last byte at the RX pins. The
# idle path needs about 450 ns from there to the class queue (Egress Path,
# Idle latency), and the margin covers a lookup that waits behind others.
QUEUED_AFTER_RX_NS = 2000.0

# The MAC starts a frame LEAD tx cycles after its grant (Egress Path,
# section 3.1). The testbench counts from the edge that takes the grant to
# the edge after the start cycle, one more.
LEAD_CYCLES = 70
START_CYCLES = LEAD_CYCLES + 1
START_OFFSET_TOLERANCE_NS = 0.5
# Class shares of deficit round robin (Shared Buffer and Queue Manager,
# section 5). Over a time in which two classes are both backlogged, their
# bytes sent, each divided by its quantum, differ by less than two rounds
# plus the longest frame over each quantum. The bound below allows the
# quanta to be scaled up by a common factor of up to eight, which a
# scheduler may do to bound its decision, and a share is judged only over
# a window that holds this many rounds of every class.
DRR_SCALE = 8
DRR_MIN_ROUNDS = 16
# Class 3 head entry (Shared Buffer and Queue Manager, sections 5 and 6). A
# class wants a head fill from the cycle after a copy is written into its
# empty queue, or after its head is served. Fills run one at a time for three
# cycles each, so the entry is in place at most 2 cycles (the end of a running
# fill) after that, plus one fill of each other class, one more for every
# serve of another class meanwhile, and its own fill.
HEAD_FILL_CYCLES = 3
HEAD_WAIT_CYCLES = 2 + 3 * HEAD_FILL_CYCLES + HEAD_FILL_CYCLES
# PHY management timing (registers chapter, PHY management). A busy read
# whose request falls this close to an edge of the operation may go either way.
MDC_MIN_PERIOD_NS = 400.0
MDC_MIN_HIGH_NS = 160.0
MDC_MIN_LOW_NS = 160.0
MDIO_MIN_SETUP_NS = 10.0
MDIO_MIN_HOLD_NS = 10.0
MDIO_BUSY_BAND_NS = 20.0
# MDC stays high for a half period after the last rising edge of a frame,
# and bit 31 of MDIO_CMD clears as it falls
MDIO_BUSY_TAIL_NS = 210.0
# SFD times, from a PORT_ENABLE write's acknowledge, at which the receive port
# may see either value: the write lands a cycle before the acknowledge and
# the bit crosses a two-flop synchronizer into rx_clk ahead of the SFD test
ENABLE_BAND_NS = (-100.0, 150.0)
MDIO_CMD, MDIO_DATA = 0x0070, 0x0074
# A configuration write that changes a frame's egress rewrite (SWITCH_ID,
# HOP_LIMIT, SINK_MASK, MAX_FRAME) reaches a frame whose first byte came this
# long before its acknowledge or later, and a frame may take either value
# inside the band. The rewrite decides once per frame.
CONFIG_BAND_NS = (-4000.0, 100.0)
EGRESS_CONFIG = (0x0008, 0x0010, 0x0014, 0x0018)
# DEFAULT_CLASS is sampled when the lookup request of a frame is sent, once
# the whole frame is in its RX FIFO, so frames of up to some 400 bytes take
# the same band.
BAND_CONFIG = EGRESS_CONFIG + (0x0020,)
# PPS, PPS_NEXT and the time of day (registers chapter, Control and
# Configuration). The edge loads the next value advanced by 25 ns, and a
# TOD_LO read samples the time counter one cycle after its reg_req.
PPS_NEXT_LO, PPS_NEXT_HI, TOD_LO, TOD_HI = 0x0058, 0x005C, 0x0050, 0x0054
PPS_SYNC_NS = 25
CORE_NS = 10.0
# A try armed with a lead of L core cycles puts its edge L - 2 cycles after
# its PPS_NEXT_LO write (testbench, PPS against a PPS_NEXT_LO write).
PPS_LEAD_OFFSET = -2
# The time counter takes a rise of pps_in 20 to 30 ns after the pin (Budgets
# chapter, section 11). A level held at the pin across a core reset is no
# edge, and a rise this close to a reset edge may go either way.
PPS_TAKE_NS = (10.0, 45.0)
PPS_RESET_BAND_NS = 50.0
STATUS = 0x0044
TOD_ALIGNED = 0x4

# Report commit interval, cycles per command sequence served ahead of a
# commit, and the pipeline allowance (bridge chapter, section 10)
COMMIT_BOUND = "1024,14,16"
CONFIG_REGISTERS = {
    0x0008: ("switch_id", lambda value: value & 0xFFFF),
    0x0010: ("hop_limit", lambda value: value & 0xF),
    0x0014: ("sink_mask", lambda value: value & 0xFF),
    0x0018: ("max_frame", lambda value: value & 0xFFF),
    0x001C: ("port_enable", lambda value: value & 0xFF),
    0x0020: ("default_class", lambda value: value & 0xFFFF),
    0x0024: ("learn_enable", lambda value: bool(value & 1)),
}


class Capture:
    def __init__(self, path):
        self.rx_start = {}
        self.rx_end = {}
        self.rx_stops = []
        self.tx = collections.defaultdict(list)
        self.writes = []
        self.reads = []
        self.counters = {}
        self.errors = []
        self.end = None
        self.gray = None
        self.reports = None
        self.report_lines = []
        self.fx3_resets = []
        self.resets = []
        self.requests = []
        self.acks = []
        self.command_posts = []
        self.command_reads = []
        self.response_writes = []
        self.responses = []
        self.export_stalled = []
        self.flaga = []
        self.digest_events = []
        self.ingress_ends = []
        self.reset_census = []
        self.egress_timing = {}
        self.starts = collections.defaultdict(list)
        self.parity_words = []
        self.mdio_frames = []
        self.mdc = {}
        self.commits = []
        self.command_read_edges = []
        self.pps_edges = []
        self.pps_writes = []
        self.counter_visits = []
        self.meet_loops = []
        self.pps_arms = []
        self.pps_pin = []
        self.digest_drop_sources = None
        self.queue_log = collections.defaultdict(list)
        self.unparsed = []
        with open(path) as handle:
            for line in handle:
                self._line(line.split())

        # Counters compare as totals since power-up, so the amount that each
        # clear discarded is added back to the counter's final read.
        self.raw_counters = dict(self.counters)
        self.cleared = collections.Counter()
        names = counter_names()
        for visit in self.counter_visits:
            if visit["write"] and visit["address"] in names:
                self.cleared[names[visit["address"]]] += visit["expected"]
        for name, amount in self.cleared.items():
            if name in self.counters:
                value, status = self.counters[name]
                self.counters[name] = ((value + amount) & 0xFFFFFFFF, status)

    def _line(self, words):
        if not words:
            return
        kind = words[0]
        if kind == "RXS":
            self.rx_start[int(words[2])] = (int(words[1]), float(words[3]))
        elif kind == "RXE":
            self.rx_end[int(words[2])] = (words[4], float(words[3]))
        elif kind == "RXSTOP":
            self.rx_stops.append((int(words[1]), float(words[2]), float(words[3])))
        elif kind == "TXF":
            port = int(words[1])
            data = bytes.fromhex(words[8]) if len(words) > 8 else b""
            self.tx[port].append({
                "time": float(words[2]), "length": int(words[3]), "fcs": words[4] == "1",
                "txer": words[5] == "1", "cut": words[6] == "1", "data": data,
            })
        elif kind == "REG":
            entry = (float(words[1]), int(words[3], 16), int(words[4], 16), int(words[5], 16))
            (self.writes if words[2] == "W" else self.reads).append(entry)
        elif kind == "CTR":
            self.counters[words[1]] = (int(words[2]), int(words[3], 16))
        elif kind == "ERR":
            self.errors.append(" ".join(words[1:]))
        elif kind == "END":
            self.end = (float(words[1]), int(words[2]))
        elif kind == "GRAY":
            self.gray = (int(words[1]), int(words[2]))
        elif kind == "REPORTS":
            self.reports = (int(words[1]), int(words[2]))
        elif kind == "REP":
            self.report_lines.append((float(words[1]), [int(word, 16) for word in words[2:]]))
        elif kind == "FX3RST":
            self.fx3_resets.append((float(words[1]), int(words[2])))
        elif kind == "RSTX":
            self.resets.append((float(words[1]), words[2], int(words[3])))
        elif kind == "REGREQ":
            self.requests.append((float(words[1]), int(words[2], 16)))
        elif kind == "REGACK":
            self.acks.append((float(words[1]), int(words[2], 16), int(words[3], 16)))
        elif kind == "CMDPOST":
            self.command_posts.append((float(words[1]), int(words[2])))
        elif kind == "CMDRD":
            self.command_reads.append((float(words[1]), int(words[2]), int(words[3], 16)))
        elif kind == "RSPWR":
            self.response_writes.append((float(words[1]), int(words[2])))
        elif kind == "FLAGA":
            self.flaga.append((float(words[1]), int(words[2])))
        elif kind == "EXPST":
            self.export_stalled.append((float(words[1]), int(words[2])))
        elif kind == "DGEV":
            self.digest_events.append((float(words[1]), int(words[2]), int(words[3], 16)))
        elif kind == "INGE":
            self.ingress_ends.append((float(words[1]), int(words[2])))
        elif kind == "RSTQ":
            self.reset_census.append((float(words[1]), int(words[2]), int(words[3])))
        elif kind == "EGT":
            # EGT port desc N MIN MAX first N MAX AT_MAX gaps N MIN MAX late N
            values = [int(word) for word in words[1:2] + words[3:6] + words[7:10] + words[11:14] + words[15:16]]
            self.egress_timing[values[0]] = dict(zip(
                ("descriptors", "desc_min", "desc_max", "firsts", "first_max", "first_at_max",
                 "gaps", "gap_min", "gap_max", "late"), values[1:]))
        elif kind == "EGS":
            # EGS port grant_time header_cycles start_cycles desc first
            self.starts[int(words[1])].append({
                "grant_time": float(words[2]), "header": int(words[3]), "start": int(words[4]),
                "desc": int(words[5]), "first": int(words[6]),
            })
        elif kind == "PINJ":
            # PINJ time store_address lanes_in_error
            self.parity_words.append((float(words[1]), int(words[2], 16), int(words[3], 16)))
        elif kind == "RSP":
            self.responses.append((float(words[1]), int(words[2]), int(words[3], 16)))
        elif kind == "MDIO":
            # MDIO START END BUS OP PHY REGISTER DATA PRESENT PREAMBLE
            self.mdio_frames.append({
                "start": float(words[1]), "end": float(words[2]), "bus": int(words[3]),
                "op": words[4], "phy": int(words[5]), "register": int(words[6]),
                "data": int(words[7], 16), "present": words[8] == "1", "preamble": int(words[9])})
        elif kind == "MDC":
            # MDC BUS RISES PERIOD HIGH LOW SETUP HOLD, minima in ns
            self.mdc[int(words[1])] = dict(zip(("rises", "period", "high", "low", "setup", "hold"),
                                               [int(words[2])] + [float(word) for word in words[3:8]]))
        elif kind in ("PKTE", "PKTO"):
            # commit edge (or the last edge of the run), edge of the last word, words
            self.commits.append((int(words[1]), int(words[2]), int(words[3]), kind == "PKTO"))
        elif kind == "CMDR":
            self.command_read_edges.append(int(words[1]))
        elif kind == "PPSE":
            self.pps_edges.append(float(words[1]))
        elif kind in ("PPS", "PPSL"):
            self.pps_pin.append((float(words[1]), int(kind == "PPS")))
        elif kind == "PPSW":
            self.pps_writes.append((float(words[1]), int(words[2]), int(words[3], 16)))
        elif kind == "STV":
            # STV time address write met value expected
            self.counter_visits.append({
                "time": float(words[1]), "address": int(words[2], 16), "write": words[3] == "1",
                "met": words[4] == "1", "value": int(words[5]), "expected": int(words[6])})
        elif kind == "MEET":
            # MEET time address tries read_met clear_met
            self.meet_loops.append((float(words[1]), int(words[2], 16), int(words[3]),
                                    words[4] == "1", words[5] == "1"))
        elif kind == "PPSR":
            self.pps_arms.append((float(words[1]), int(words[2])))
        elif kind == "DDROP":
            self.digest_drop_sources = (int(words[1]), int(words[2]))
        elif kind in ("QENQ", "QDEQ"):
            # time cycle port class in_port length
            self.queue_log[int(words[3])].append({
                "kind": kind, "time": float(words[1]), "cycle": int(words[2]), "class": int(words[4]),
                "in_port": int(words[5]), "length": int(words[6])})
        elif kind == "QNONE":
            self.queue_log[int(words[3])].append({"kind": kind, "time": float(words[1]),
                                                  "cycle": int(words[2])})
        elif kind == "QFLUSH":
            self.queue_log[int(words[3])].append({"kind": kind, "time": float(words[1]),
                                                  "cycle": int(words[2]), "level": int(words[4])})
        elif kind in ("STALL", "IFSTOP", "NOTE", "DRAIN", "REFSTOP",
                      "OVF", "TXCE", "XVAL", "RXREL", "BADCMD"):
            pass
        else:
            self.unparsed.append(" ".join(words))


def expected_tail(expected, result):
    """The entries that _expect has just added for ``result``."""
    return [expected[copy.port][-1] for copy in result.copies]


def counter_names():
    """Counter names by address."""
    names = {address: name for name, address in atw_case.GLOBAL_COUNTERS.items()}
    for port in range(8):
        for name, offset in atw_case.PORT_COUNTERS.items():
            names[0x1000 + 0x100 * port + offset] = "%s[%d]" % (name, port)
    return names


def is_counter(address):
    """Addresses served by the statistics sweep."""
    if 0x0100 <= address <= 0x0150:
        return True
    offset = address & 0xFF
    return 0x1000 <= address < 0x1800 and (offset <= 0x48 or offset in (0x50, 0x54))


def register_latency(capture, name=""):
    """Register access latencies of one capture, each as (value, name).

    bus_*: reg_req to reg_ack in core cycles. pins_*: the FX3 edge of the
    first SLRD# of a command to the edge that takes the second word of its
    response, in IFCLK cycles. read_request and ack_response: the two pin to
    bus legs in ns. queued: the host's post of a command to its first SLRD#,
    in IFCLK cycles. Answers with status 0xD and commands without a response
    are left out of the pin figures and counted under abandoned."""
    samples = collections.defaultdict(list)
    requests = capture.requests
    for index, (time, address) in enumerate(requests):
        following = requests[index + 1][0] if index + 1 < len(requests) else float("inf")
        acks = [ack for ack, _, _ in capture.acks if time < ack < following]
        if acks:
            kind = "bus_counter" if is_counter(address) else "bus_other"
            samples[kind].append((round((acks[0] - time) / 10.0), name))

    reads = capture.command_reads
    for index, (time, tag, address) in enumerate(reads):
        following = reads[index + 1][0] if index + 1 < len(reads) else float("inf")
        posted = [post for post, post_tag in capture.command_posts if post_tag == tag and post <= time]
        if posted:
            samples["queued"].append((round((time - posted[-1]) / 10.0), name))
        written = [write for write, write_tag in capture.response_writes
                   if write_tag == tag and time < write < following]
        status = [answer for when, answer_tag, answer in capture.responses
                  if answer_tag == tag and time < when]
        if not written or not status or status[0] == 0xD:
            samples["abandoned"].append((0, name))
            continue
        kind = "pins_counter" if is_counter(address) else "pins_other"
        samples[kind].append((round((written[0] - time) / 10.0), name))
        request = [entry for entry, _ in requests if time < entry < following]
        ack = [entry for entry, _, _ in capture.acks if time < entry < following]
        if request:
            samples["read_request"].append((round(request[0] - time), name))
        if ack:
            samples["ack_response"].append((round(written[0] - ack[0]), name))
    return samples


class Checker:
    def __init__(self, case_dir):
        with open(os.path.join(case_dir, "case.json")) as handle:
            self.case = json.load(handle)
        self.capture = Capture(os.path.join(case_dir, "capture.txt"))
        self.failures = []
        self.notes = []
        self.latency_errors = []
        self.stamp_offsets = []
        self.report_timing = collections.defaultdict(list)
        self.pin_latency = collections.defaultdict(list)
        self.cut_frames = collections.Counter()
        self.flushed_frames = collections.Counter()
        self.sent = collections.defaultdict(list)
        self.lost = collections.defaultdict(list)
        self.window_frames = {}
        self.enable_frames = {}
        self.parity_sent = []
        self.ignored_starts = []
        self.config_frames = {}
        self.config_slack = {}
        self.config_taken = collections.Counter()
        self.telemetry = None

    def fail(self, text):
        self.failures.append(text)

    # -------------------------------------------------------------------------
    def run(self):
        capture = self.capture
        if capture.end is None:
            self.fail("capture has no END line, the run did not finish")
        for line in capture.unparsed:
            self.fail("unparsed capture line: %s" % line[:80])
        for error in capture.errors:
            self.fail("testbench: %s" % error)

        expected, counters = self._model()
        matched = self._match(expected)
        self._drops(expected, matched, counters)
        self._counters(counters)
        self._parity_words()
        self._account()
        if self.case.get("telemetry"):
            self.telemetry = atw_telemetry.TelemetryCheck(self)
            self.telemetry.run()
        self._stamps()
        self._rate_target()
        self._late_starts()
        self._worst_grant()
        self._start_offsets()
        self._strip_worst()
        self._late_strips()
        self._pushed_on_lead()
        self._drr_shares()
        self._class3_first()
        self._resets()
        self._mdio()
        self._commits()
        self._counter_meetings()
        self._pps()
        return not self.failures

    @staticmethod
    def counter_addresses(names):
        return [atw_case.counter_address(name) for name in names]

    # -------------------------------------------------------------------------
    def _model(self):
        """Feed frames to the model in RX pin order, with register writes."""
        capture = self.capture
        frames = self.case["frames"]
        config = SwitchConfig()
        model = SwitchModel(config)
        counters = collections.Counter()
        events = []
        for frame_id, info in frames.items():
            frame_id = int(frame_id)
            if frame_id not in capture.rx_start:
                if not info["maydrop"]:
                    self.fail("frame %d was never sent by its PHY" % frame_id)
                continue
            events.append((capture.rx_start[frame_id][1], 1, frame_id))
        # a pkt_clk reset clears the table when rst_pkt asserts, where the
        # capture shows it, else when the CONTROL write is answered
        pkt_resets = [time for time, name, level in capture.resets if name == "pkt" and level == 1]
        enable_changes = []
        previous_enable = SwitchConfig().port_enable
        for time, address, data, status in capture.writes:
            if address in CONFIG_REGISTERS and status == 0:
                # a write takes effect at its acknowledge inside the switch,
                # which the host sees some hundred ns later
                acked = [ack for ack, ack_address, _ in capture.acks if ack_address == address and ack <= time]
                effect = acked[-1] if acked else time
                events.append((effect, 0, (address, data)))
                if address == 0x001C:
                    enable_changes.append((effect, (previous_enable ^ data) & 0xFF))
                    previous_enable = data & 0xFF
            elif address == 0x000C and data & 0x2:
                earlier = [reset for reset in pkt_resets if reset <= time]
                events.append((earlier[-1] if earlier else time, 2, None))
        events.sort(key=lambda event: (event[0], event[1] == 1))
        returns = self._clock_returns()

        # egress configuration changes, each with the value before and after
        egress_changes = []
        values = {}
        for time, kind, item in events:
            if kind == 0 and item[0] in BAND_CONFIG:
                name, convert = CONFIG_REGISTERS[item[0]]
                before = values.get(name, getattr(SwitchConfig(), name))
                values[name] = convert(item[1])
                egress_changes.append((time, name, before, values[name]))

        expected = collections.defaultdict(list)
        for time, kind, item in events:
            if kind == 2:
                # a pkt_clk reset clears the forwarding table
                model.fdb = Fdb()
                continue
            if kind == 0:
                name, convert = CONFIG_REGISTERS[item[0]]
                setattr(config, name, convert(item[1]))
                continue
            info = frames[str(item)]
            port = info["port"]
            wire = bytes.fromhex(info["wire"])
            window = self._window(returns[port], time)

            # a frame whose SFD meets a change of its port's PORT_ENABLE bit
            # may be taken or refused, so it is expected with the port on
            if any(changed >> port & 1 and ENABLE_BAND_NS[0] <= time - effect <= ENABLE_BAND_NS[1]
                   for effect, changed in enable_changes) and window is None:
                enabled = config.port_enable
                config.port_enable |= 1 << port
                result = model.receive(port, wire)
                config.port_enable = enabled
                counters.update(result.counters)
                self.enable_frames[item] = (port, result.counters)
                self._expect(expected, item, info, time, result)
                continue
            end = capture.rx_end.get(item)

            # SFD during the port hold: counted at the SFD whatever follows,
            # unless PORT_ENABLE holds the port (Receive Path, 7)
            if window == "hold":
                back = time - max(point for point in returns[port] if point <= time)
                self.notes.append("frame %d on port %d: first byte %.1f ns after its RXC returned, "
                                  "in the port hold" % (item, port, back))
                if (config.port_enable >> port) & 1:
                    counters["RX_OVERFLOW[%d]" % port] += 1
                continue
            # a frame cut by the hold counts as truncated, unless it was
            # refused at its SFD (Receive Path, 3)
            if end is None or end[0] == "stopped":
                if window != "refused":
                    counters["RX_TRUNCATED[%d]" % port] += 1
                continue

            # RX_ER ahead of the FCS check, RX_OVERFLOW in the clock window
            rx_er = info["fault"] == "rxer"
            if window == "refused" or (rx_er and MIN_FRAME <= len(wire) <= MAX_FRAME):
                counters.update(model.refuse(port, wire, rx_er))
                continue
            config.parity_dont_care = info["parity"]
            near = [change for change in egress_changes
                    if CONFIG_BAND_NS[0] <= time - change[0] <= CONFIG_BAND_NS[1]]
            other = None
            if near:
                # the same frame under the other value of each change near it
                alternative = copying.deepcopy(model)
                for effect, name, before, after in near:
                    setattr(alternative.config, name, after if time < effect else before)
                other = alternative.receive(port, wire)
            result = model.receive(port, wire)
            config.parity_dont_care = False
            counters.update(result.counters)
            if window == "either" and result.copies:
                self.window_frames[item] = (port, result.counters)
            self._expect(expected, item, info, time, result)
            if other is not None and [copy.port for copy in other.copies] == \
                    [copy.port for copy in result.copies]:
                if any(a.data != b.data for a, b in zip(other.copies, result.copies)):
                    for entry, copy in zip(expected_tail(expected, result), other.copies):
                        entry["other"] = copy
                    self.config_frames[item] = (result.counters, other.counters)
                else:
                    # the pins cannot show which value was taken, so each
                    # counter may hold either count
                    for name in set(result.counters) | set(other.counters):
                        change = other.counters.get(name, 0) - result.counters.get(name, 0)
                        low, high = self.config_slack.get(name, (0, 0))
                        self.config_slack[name] = (low + min(change, 0), high + max(change, 0))
        return expected, counters

    @staticmethod
    def _expect(expected, item, info, time, result):
        """Adds the copies of a received frame to the expected lists."""
        parsed = parse(result.frame) if result.copies else None
        for copy in result.copies:
            expected[copy.port].append({
                "id": item, "copy": copy, "in_port": info["port"], "class": result.klass,
                "rx_time": time, "maydrop": info["maydrop"], "parity": info["parity"],
                "counted": info.get("counted", False), "frame": result.frame,
                "key_type": parsed.key_type, "key_bytes": parsed.key_bytes,
            })

    def _clock_returns(self):
        """Times at which a lost RXC returns, per port."""
        frames = self.case["frames"]
        returns = collections.defaultdict(list)
        stops = list(self.capture.rx_stops)
        for frame_id, (kind, time) in self.capture.rx_end.items():
            info = frames.get(str(frame_id))
            if kind == "stopped" and info is not None:
                stops.append((info["port"], time, info.get("stop_ns", 0.0)))
        for port, time, length in stops:
            if length > RXC_LOSS_NS:
                returns[port].append(time + length)
        for port in returns:
            returns[port].sort()
        return returns

    @staticmethod
    def _window(returns, time):
        """Where a frame starting at ``time`` falls after the last RXC return."""
        earlier = [point for point in returns if point <= time]
        if not earlier:
            return None
        delay = time - earlier[-1]
        if delay < RXC_HOLD_NS:
            return "hold"
        if delay < RXC_PRESENT_BAND_NS[0]:
            return "refused"
        if delay <= RXC_PRESENT_BAND_NS[1]:
            return "either"
        return None

    # -------------------------------------------------------------------------
    def _match(self, expected):
        """Match each transmitted frame to an expected copy at its port."""
        capture = self.capture
        matched = set()
        for port in range(8):
            pending = list(expected[port])
            last_in_flow = {}
            for actual in capture.tx[port]:
                # a frame ended with TX_ER or a bad FCS is a cut frame, which
                # only a reset that cuts frames may leave behind
                broken = actual["cut"] or actual["txer"] or actual["length"] != len(actual["data"])
                if broken and self.case.get("allow_cut"):
                    self.cut_frames[port] += 1
                    continue
                # a frame cut by a buffer flush leaves at full length with an
                # inverted FCS and no TX_ER, and counts in PARITY_ERR, not TX_CUT
                if not actual["fcs"] and self.case.get("allow_cut"):
                    self.flushed_frames[port] += 1
                    continue
                if broken:
                    self.fail("port %d: frame at %.1f ns cut or truncated" % (port, actual["time"]))
                    continue
                # the oldest copy of each flow first, then any copy
                heads = {}
                for index, entry in enumerate(pending):
                    heads.setdefault((entry["in_port"], entry["class"]), index)
                order = sorted(heads.values())
                found = self._find(pending, order, actual["data"])
                if found is None:
                    found = self._find(pending, range(len(pending)), actual["data"])
                if found is None:
                    # a frame near a configuration change may take either value
                    for index, entry in enumerate(pending):
                        other = entry.get("other")
                        if other is not None and len(other.data) == len(actual["data"]) and \
                                other.mismatch(actual["data"]) is None:
                            entry["copy"] = other
                            entry["took_other"] = True
                            found = index
                            break
                if found is None:
                    closest = self._closest(pending, actual["data"])
                    self.fail("port %d: unexpected frame at %.1f ns, %d bytes%s"
                              % (port, actual["time"], len(actual["data"]), closest))
                    continue
                entry = pending.pop(found)
                matched.add((entry["id"], port))
                self.sent[port].append((entry, actual))
                self._check_copy(port, entry, actual, last_in_flow)
        return matched

    @staticmethod
    def _find(pending, indexes, data):
        for index in indexes:
            entry = pending[index]
            if len(entry["copy"].data) != len(data):
                continue
            problem = entry["copy"].mismatch(data)
            if problem == "bad FCS" and entry["parity"]:
                problem = None
            if problem is None:
                return index
        return None

    def _closest(self, pending, data):
        best = None
        for entry in pending[:64]:
            problem = entry["copy"].mismatch(data)
            if best is None or (problem and not problem.startswith("length")):
                best = (entry["id"], problem)
                if problem and not problem.startswith("length"):
                    break
        if best is None:
            return ", nothing expected"
        return ", nearest frame %d: %s" % best

    def _check_copy(self, port, entry, actual, last_in_flow):
        copy = entry["copy"]
        flow = (entry["in_port"], entry["class"])
        if self.case["checks"].get("order", True):
            previous = last_in_flow.get(flow)
            if previous is not None and previous > entry["id"]:
                self.fail("port %d: frame %d sent after frame %d of the same flow"
                          % (port, entry["id"], previous))
        last_in_flow[flow] = entry["id"]

        # a buffer parity error makes the MAC send the complement of the FCS
        if entry["parity"]:
            data = actual["data"]
            inverted = bytes(byte ^ 0xFF for byte in fcs(data[:-4]))
            if fcs_ok(data):
                self.fail("port %d: frame %d with an injected parity error left with a good FCS"
                          % (port, entry["id"]))
            elif data[-4:] != inverted:
                self.fail("port %d: frame %d with an injected parity error left with an FCS that is "
                          "not the complement of the correct one" % (port, entry["id"]))
            else:
                self.parity_sent.append((entry["id"], port))

        pin_time = actual["time"] - entry["rx_time"]
        self.pin_latency[len(actual["data"])].append(pin_time)
        limit = self.case["options"].get("max_pin_latency_ns")
        if limit is not None and pin_time > float(limit):
            self.fail("port %d: frame %d took %.1f ns pin to pin, limit %s ns"
                      % (port, entry["id"], pin_time, limit))
        record = copy.record(actual["data"])
        if record is None:
            return

        # The switch counts time in cycles of its own reference oscillator, so
        # the pin interval is compared in that time base. A 50 ppm oscillator
        # would otherwise add 10 ns to every 200 us of queueing.
        scale = 1.0 + 1.0e-6 * self.case.get("ref_ppm", 0.0)
        error = record.latency - pin_time * scale
        self.latency_errors.append(error)
        if self.case["checks"].get("latency", True) and abs(error) > LATENCY_TOLERANCE_NS:
            self.fail("port %d: frame %d hop latency %d ns, pins show %.1f ns (%.1f ns of the switch)"
                      % (port, entry["id"], record.latency, pin_time, pin_time * scale))
        self.stamp_offsets.append(((record.timestamp - int(round(entry["rx_time"] * scale))) % (1 << 32),
                                   entry["id"]))

    # -------------------------------------------------------------------------
    def _drops(self, expected, matched, counters):
        # frames near a configuration change count under the value they took
        for frame_id, (primary, other) in self.config_frames.items():
            entries = [entry for port in range(8) for entry in expected[port] if entry["id"] == frame_id]
            if any(entry.get("took_other") for entry in entries):
                counters.subtract(primary)
                counters.update(other)
                self.config_taken["other"] += 1
            else:
                self.config_taken["own"] += 1
        if self.config_frames:
            self.notes.append("frames near a configuration change: %d took the value at their "
                              "first byte, %d the other" % (self.config_taken["own"],
                                                            self.config_taken["other"]))
        needed = self.case["options"].get("meet_config")
        if needed is not None and min(self.config_taken["own"], self.config_taken["other"]) < int(needed):
            self.fail("frames near a configuration change took the value at their first byte %d times and "
                      "the other %d times, the case needs %s of each"
                      % (self.config_taken["own"], self.config_taken["other"], needed))

        allow_congestion = set(self.case["allow_congestion"])
        allow_drop = set(self.case["allow_drop"])
        self.congestion = collections.Counter()

        # a frame at the edge of the clock window that reached no port was
        # refused at its SFD
        refused = set()
        for frame_id, (in_port, increments) in self.window_frames.items():
            if not any(entry_id == frame_id for entry_id, _ in matched):
                refused.add(frame_id)
                counters.subtract(increments)
                counters["RX_OVERFLOW[%d]" % in_port] += 1
                self.notes.append("frame %d at the end of the clock window was refused" % frame_id)

        # a frame at a PORT_ENABLE change that reached no port was refused
        # with its port off, which counts nothing
        for frame_id, (in_port, increments) in self.enable_frames.items():
            if not any(entry_id == frame_id for entry_id, _ in matched):
                refused.add(frame_id)
                counters.subtract(increments)
                self.notes.append("frame %d at a PORT_ENABLE change was refused" % frame_id)

        for port in range(8):
            for entry in expected[port]:
                if (entry["id"], port) in matched or entry["id"] in refused:
                    continue
                copy = entry["copy"]
                if port in allow_congestion or port in allow_drop or entry["maydrop"]:
                    if entry["maydrop"] or port in allow_drop:
                        self.lost[port].append(entry)
                    counters["TX_FRAMES[%d]" % port] -= 1
                    counters["TX_BYTES[%d]" % port] -= len(copy.data)
                    for action, name in (("pushed", "REC_PUSHED"), ("stripped", "STACK_STRIPPED"),
                                         ("skip_limit", "SKIP_LIMIT"), ("skip_size", "SKIP_SIZE")):
                        if copy.action == action:
                            counters["%s[%d]" % (name, port)] -= 1
                    if port in allow_congestion and not entry["maydrop"]:
                        counters["CONG_DROP%d[%d]" % (entry["class"], port)] += 1
                        self.congestion[port] += 1
                    elif entry["maydrop"] or port in allow_drop:
                        counters["MAYDROP[%d]" % port] += 1
                    continue
                self.fail("port %d: frame %d missing" % (port, entry["id"]))
        for port in range(8):
            for entry in expected[port]:
                if entry["parity"] and (entry["id"], port) in matched:
                    counters["PARITY_ERR[%d]" % port] += 1
            counters["PARITY_ERR[%d]" % port] += self.flushed_frames[port]

        # frames that lost every copy, for the ingress drop counters
        copies = collections.defaultdict(int)
        arrived = collections.defaultdict(int)
        for port in range(8):
            for entry in expected[port]:
                copies[entry["id"]] += 1
                if (entry["id"], port) in matched:
                    arrived[entry["id"]] += 1
        self.copies = copies
        self.arrived = arrived
        self.whole_drops = sum(1 for frame_id in copies if copies[frame_id] and not arrived[frame_id])
        counted = set(entry["id"] for port in range(8) for entry in expected[port] if entry["counted"])
        self.counted_drops = sum(1 for frame_id in counted if not arrived[frame_id])

    # -------------------------------------------------------------------------
    def _counters(self, counters):
        capture = self.capture
        expect = self.case["expect_counters"]
        for name in self.case["counters"]:
            if name not in capture.counters:
                self.fail("counter %s was not read" % name)
                continue
            value, status = capture.counters[name]
            if status != 0:
                continue
            if name in expect and expect[name] == "dropped":
                # frames sent after the reset that were dropped must all be
                # counted, and frames lost in the flush may be
                if not self.counted_drops <= value <= self.whole_drops:
                    self.fail("counter %s is %d, expected %d to %d dropped frames"
                              % (name, value, self.counted_drops, self.whole_drops))
                continue
            if name in expect:
                low, high = expect[name]
                if not low <= value <= high:
                    self.fail("counter %s is %d, expected %d to %d" % (name, value, low, high))
                continue
            base = name.split("[")[0]
            port = int(name[:-1].split("[")[1]) if "[" in name else None
            if base in atw_telemetry.COUNTERS:
                continue
            if base == "TX_CUT" and self.case.get("allow_cut"):
                # Frames cut at the pins must be counted. Whether a frame
                # flushed before it reached the pins counts is not specified,
                # so each copy lost to the reset may add one.
                low = self.cut_frames[port]
                high = low + counters.get("MAYDROP[%d]" % port, 0)
                if not low <= value <= high:
                    self.fail("counter %s is %d, %d frames cut at the pins and %d other copies lost"
                              % (name, value, low, high - low))
                continue
            if base.startswith("CONG_DROP") and port in self.case["allow_congestion"]:
                continue
            # the account judges its own counters and the receive drops
            if self.case.get("account") and (name in self.case["account"] or
                                             base in ("RX_TRUNCATED", "RX_OVERFLOW")):
                continue
            if port is not None and counters.get("MAYDROP[%d]" % port) and base in (
                    "TX_FRAMES", "TX_BYTES", "REC_PUSHED", "STACK_STRIPPED", "SKIP_LIMIT",
                    "SKIP_SIZE", "RX_FRAMES", "RX_BYTES"):
                continue
            want = counters.get(name, 0) & 0xFFFFFFFF
            low, high = self.config_slack.get(name, (0, 0))
            if low != high and want + low <= value <= want + high:
                continue
            if value != want:
                self.fail("counter %s is %d, model expects %d" % (name, value, want))

        # congestion drops must match the counters
        for port in self.case["allow_congestion"]:
            names = ["CONG_DROP%d[%d]" % (klass, port) for klass in range(4)]
            if all(name in capture.counters for name in names):
                total = sum(capture.counters[name][0] for name in names)
                self.notes.append("port %d: %d copies refused, CONG_DROP sum %d"
                                  % (port, self.congestion[port], total))
                if total != self.congestion[port]:
                    self.fail("port %d: %d copies missing, CONG_DROP counters sum to %d"
                              % (port, self.congestion[port], total))
            else:
                self.fail("port %d: congestion allowed but CONG_DROP counters not read" % port)

    # -------------------------------------------------------------------------
    def _parity_words(self):
        """One store word in error for every frame that the case marks, one
        lane each, and with the option parity_cover every lane of every row
        of the store hit. The store is three rows of 2,048 words."""
        words = self.capture.parity_words
        marked = [int(frame_id) for frame_id, info in self.case["frames"].items()
                  if info["parity"] and int(frame_id) in self.capture.rx_start]
        if len(words) != len(marked):
            self.fail("%d store words written with a parity error, the case marks %d frames"
                      % (len(words), len(marked)))
        hits = set()
        for time, address, lanes in words:
            if bin(lanes).count("1") != 1:
                self.fail("store word 0x%04x written at %.1f ns has lanes 0x%04x in error, not one"
                          % (address, time, lanes))
            hits.update((address >> 11, lane) for lane in range(16) if lanes >> lane & 1)
        if words:
            self.notes.append("parity errors in %d store words, %d of the 48 lane and row pairs, "
                              "frames sent with the inverted FCS %d"
                              % (len(words), len(hits), len(self.parity_sent)))
        if self.case["options"].get("parity_cover"):
            missing = sorted({(row, lane) for row in range(3) for lane in range(16)} - hits)
            if missing:
                self.fail("no parity error in %d lane and row pairs of the store, first row %d lane %d"
                          % (len(missing), missing[0][0], missing[0][1]))

    # -------------------------------------------------------------------------
    def _account(self):
        """Every frame sent is delivered or counted. At the RX pins a frame
        counts as received, truncated or refused. A received frame either
        leaves every port it was sent to, or the case's account counters
        count it, wherever it was lost."""
        names = self.case.get("account")
        if not names:
            return
        capture = self.capture
        frames = self.case["frames"]

        def value(name):
            if name not in capture.counters:
                self.fail("account: counter %s was not read" % name)
                return 0
            count, status = capture.counters[name]
            if status != 0:
                self.fail("account: counter %s answered with status %d" % (name, status))
                return 0
            return count

        # receive side, good frames only
        sent = list(capture.rx_start)
        for frame_id in sent:
            if frames[str(frame_id)]["fault"] != "none":
                self.fail("account: frame %d has a fault, the account takes good frames only" % frame_id)
        received = [value("RX_FRAMES[%d]" % port) for port in range(8)]
        dropped = sum(value("%s[%d]" % (base, port)) for base in ("RX_TRUNCATED", "RX_OVERFLOW")
                      for port in range(8))
        if len(sent) != sum(received) + dropped:
            self.fail("account: %d frames sent, RX_FRAMES, RX_TRUNCATED and RX_OVERFLOW add up to %d"
                      % (len(sent), sum(received) + dropped))

        # RX FIFO to ingress bus
        on_bus = collections.Counter(port for _, port in capture.ingress_ends)
        discarded = 0
        for port in range(8):
            if on_bus[port] > received[port]:
                self.fail("account: port %d put %d frames on the ingress bus, RX_FRAMES is %d"
                          % (port, on_bus[port], received[port]))
            discarded += max(received[port] - on_bus[port], 0)

        # ingress bus to the pins
        for frame_id in sent:
            wanted = self.copies.get(frame_id, 0)
            if wanted == 0:
                self.fail("account: frame %d has no copy in the model, which the account cannot judge"
                          % frame_id)
            elif 0 < self.arrived[frame_id] < wanted:
                self.fail("account: frame %d left %d of its %d ports, which the account cannot judge"
                          % (frame_id, self.arrived[frame_id], wanted))
        delivered = sum(1 for frame_id in sent if self.copies.get(frame_id) and
                        self.arrived[frame_id] == self.copies[frame_id])
        lost = sum(received) - delivered
        counted = {name: value(name) for name in names}
        if lost != sum(counted.values()):
            self.fail("account: %d committed frames were not delivered (%d in the RX FIFOs, %d past "
                      "the ingress bus), the account counters add up to %d"
                      % (lost, discarded, lost - discarded, sum(counted.values())))
        self.notes.append("account: %d frames sent, %d received, %d truncated or refused, %d left in "
                          "RX FIFOs, %d on the ingress bus, %d delivered, %d lost and %d counted"
                          % (len(sent), sum(received), dropped, discarded, sum(on_bus.values()),
                             delivered, lost, sum(counted.values())))
        self.notes.append("account counters: %s" % ", ".join(
            "%s %d" % (name, count) for name, count in counted.items() if count))

        # the resets must meet the frames that the case is about
        requests = [time for time, _ in capture.requests]
        booted = requests[0] if requests else float("inf")
        census = [(time, waiting, admission) for time, waiting, admission in capture.reset_census
                  if time >= booted]
        for time, waiting, admission in census:
            self.notes.append("core reset at %.1f ns: %d frames waiting for a result, %d in admission"
                              % (time, waiting, admission))
        for option, index, text in (("reset_waiting", 1, "a frame waiting for its lookup result"),
                                    ("reset_admission", 2, "a frame in the admission pipeline")):
            needed = self.case["options"].get(option)
            if needed is None:
                continue
            met = sum(1 for entry in census if entry[index] > 0)
            if met < int(needed):
                self.fail("account: %d of %d core resets met %s, the case needs %s"
                          % (met, len(census), text, needed))

    # -------------------------------------------------------------------------
    def _stamps(self):
        if not self.case["checks"].get("stamps", True) or len(self.stamp_offsets) < 2:
            return
        first = self.stamp_offsets[0][0]
        spread = [((offset - first + (1 << 31)) % (1 << 32)) - (1 << 31)
                  for offset, _ in self.stamp_offsets]
        if max(spread) - min(spread) > STAMP_SPREAD_NS:
            self.fail("ingress timestamps move by %.1f ns against the RX pin times"
                      % (max(spread) - min(spread)))

    # -------------------------------------------------------------------------
    def _resets(self):
        """Register access after each domain reset ends, and the export
        timeout where a case expects it."""
        self.access_delays = []
        requests = [time for time, _ in self.capture.requests]

        # only resets asserted after the host's first access count, the
        # others are power-up and PHY start-up
        booted = requests[0] if requests else float("inf")
        asserted = {}
        for time, name, level in self.capture.resets:
            if level == 1:
                asserted[name] = time
                continue
            if asserted.get(name, 0.0) < booted:
                continue
            later = [request for request in requests if request >= time]
            if later:
                self.access_delays.append((name, time, later[0] - time))
        limit = self.case["options"].get("max_access_after_reset_ns")
        if limit is not None:
            released = self.access_delays
            if not released:
                self.fail("no domain reset ended with a register access after it")
            for name, time, delay in released:
                if delay > float(limit):
                    self.fail("first register access %.1f ns after the %s reset ended at %.1f ns, limit %s ns"
                              % (delay, name, time, limit))
        longest = self.flaga_stretch()
        limit = self.case["options"].get("min_flaga_us")
        if limit is not None and longest < float(limit) * 1000.0:
            self.fail("FLAGA held high for %.1f us at most, the case needs %s us" % (longest / 1000.0, limit))
        limit = self.case["options"].get("min_export_mbs")
        if limit is not None and self.export_rate() < float(limit):
            self.fail("export %.1f MB/s over the best 1 ms, target %s MB/s" % (self.export_rate(), limit))
        if self.case["options"].get("expect_export_stalled"):
            if not any(level == 1 for _, level in self.capture.export_stalled):
                self.fail("export_stalled never rose")

    def flaga_stretch(self):
        """Longest FLAGA high after the FX3 has booted and the host has
        made its first access."""
        booted = self.capture.requests[0][0] if self.capture.requests else 0.0
        longest = 0.0
        rose = None
        for time, level in self.capture.flaga:
            if time < booted:
                continue
            if level and rose is None:
                rose = time
            elif not level and rose is not None:
                longest = max(longest, time - rose)
                rose = None
        return longest

    def export_rate(self, window_ns=1.0e6):
        """Report bytes the host took in the best window, in MB/s."""
        reports = [(time, 4 * len(words)) for time, words in self.capture.report_lines]
        best = 0
        total = 0
        start = 0
        for index, (time, size) in enumerate(reports):
            total += size
            while reports[start][0] < time - window_ns:
                total -= reports[start][1]
                start += 1
            if reports[-1][0] - reports[0][0] >= window_ns:
                best = max(best, total)
        return best / window_ns * 1000.0

    # -------------------------------------------------------------------------
    def rates(self):
        """Egress rate per port over its longest run of frames under 2 us apart."""
        rates = {}
        for port in range(8):
            times = [frame["time"] for frame in self.capture.tx[port]]
            best = (0, 0)
            start = 0
            for index in range(1, len(times) + 1):
                if index == len(times) or times[index] - times[index - 1] > 2000.0:
                    if index - start > best[1] - best[0]:
                        best = (start, index)
                    start = index
            if best[1] - best[0] > 1:
                first, last = best[0], best[1] - 1
                rates[port] = (len(times), last - first + 1,
                               (last - first) / (times[last] - times[first]) * 1000.0)
        return rates

    def loads(self):
        """Wire occupancy per port over its longest run, preamble and gap
        included, in the tx_clk time base."""
        byte_ns = 8.0 / (1.0 + 1.0e-6 * self.case.get("ref_ppm", 0.0))
        loads = {}
        for port in range(8):
            frames = self.capture.tx[port]
            best = (0, 0)
            start = 0
            for index in range(1, len(frames) + 1):
                # a run ends where the line has been idle for 2 us
                if index == len(frames) or frames[index]["time"] - frames[index - 1]["time"] > \
                        (frames[index - 1]["length"] + 20) * byte_ns + 2000.0:
                    if index - start > best[1] - best[0]:
                        best = (start, index)
                    start = index
            first, last = best[0], best[1] - 1
            if last - first < 2:
                continue
            busy = sum((frames[index]["length"] + 20) * byte_ns for index in range(first, last))
            loads[port] = busy / (frames[last]["time"] - frames[first]["time"])
        return loads

    def _rate_target(self):
        target = self.case["options"].get("min_aggregate_mpps")
        if target is not None:
            aggregate = sum(rate for _, _, rate in self.rates().values())
            if aggregate < float(target):
                self.fail("aggregate egress rate %.3f Mpps, target %s Mpps" % (aggregate, target))
        target = self.case["options"].get("min_egress_load")
        if target is not None:
            loads = self.loads()
            for port in range(8):
                if port not in loads:
                    self.fail("port %d: no run of frames to measure its egress load" % port)
                elif loads[port] < float(target):
                    self.fail("port %d: egress load %.5f of line rate, target %s"
                              % (port, loads[port], target))

    # -------------------------------------------------------------------------
    def backlog_gaps(self):
        """Idle byte times before every frame that had a copy queued for its
        port when the frame ahead of it started, per port."""
        byte_ns = 8.0 / (1.0 + 1.0e-6 * self.case.get("ref_ppm", 0.0))
        gaps = {}
        for port in range(8):
            sent = self.sent[port]
            queued = [entry["rx_time"] + (len(entry["frame"]) + 4) * BYTE_NS_RX + QUEUED_AFTER_RX_NS
                      for entry, _ in sent]
            # earliest queue time among the copies still to leave
            earliest = list(queued)
            for index in range(len(earliest) - 2, -1, -1):
                earliest[index] = min(earliest[index], earliest[index + 1])
            gaps[port] = []
            for index in range(len(sent) - 1):
                ahead = sent[index][1]
                start = ahead["time"] - 8 * byte_ns
                if earliest[index + 1] > start:
                    continue
                gap = (sent[index + 1][1]["time"] - ahead["time"]) / byte_ns - ahead["length"] - 8
                gaps[port].append((gap, sent[index + 1][0]["id"], sent[index + 1][1]["time"]))
        return gaps

    def _late_starts(self):
        limit = self.case["options"].get("max_backlog_gap_bytes")
        if limit is None:
            return
        gaps = self.backlog_gaps()
        if not any(gaps.values()):
            self.fail("no frame left behind a queued copy, so no start could be judged")
        for port in range(8):
            late = [gap for gap in gaps[port] if gap[0] > float(limit) + 0.5]
            for gap, frame_id, time in late[:4]:
                self.fail("port %d: frame %d started late at %.1f ns, %.2f idle byte times with a copy queued"
                          % (port, frame_id, time, gap))
            if len(late) > 4:
                self.fail("port %d: %d more late starts" % (port, len(late) - 4))

    def _worst_grant(self):
        """With every spare grant withheld and every descriptor held, each
        port must see its descriptor, first word and grant gap at their
        bounds, and no MAC may start a frame late."""
        bounds = self.case["options"].get("worst_grant_bounds")
        if bounds is None:
            return
        descriptor, first, gap = (int(value) for value in bounds.split(","))
        timing = self.capture.egress_timing
        for port in range(8):
            if port not in timing:
                self.fail("port %d: no EGT line, so the egress timing could not be judged" % port)
                continue
            entry = timing[port]
            if entry["descriptors"] == 0 or entry["desc_min"] != descriptor or entry["desc_max"] != descriptor:
                self.fail("port %d: %d descriptors %d to %d cycles after eg_req, all must take %d"
                          % (port, entry["descriptors"], entry["desc_min"], entry["desc_max"], descriptor))
            if entry["firsts"] == 0 or entry["first_max"] != first:
                self.fail("port %d: first word at most %d cycles after its descriptor, the bound %d must be reached"
                          % (port, entry["first_max"], first))
            if entry["gaps"] == 0 or entry["gap_min"] != gap or entry["gap_max"] != gap:
                self.fail("port %d: %d grant gaps of %d to %d cycles, all must take %d"
                          % (port, entry["gaps"], entry["gap_min"], entry["gap_max"], gap))
            if entry["late"]:
                self.fail("port %d: %d frames started late at the MAC" % (port, entry["late"]))

    def paired_starts(self):
        """Each frame at the pins with the EGS line of its start, per port.
        A port whose starts and frames differ in number gives None."""
        pairs = {}
        for port in range(8):
            starts = self.capture.starts.get(port, [])
            frames = self.capture.tx.get(port, [])
            pairs[port] = list(zip(starts, frames)) if len(starts) == len(frames) else None
        return pairs

    def _start_offsets(self):
        """Every frame must start at its lead at the MAC and reach the pins a
        fixed time after its grant edge."""
        target = self.case["options"].get("start_offset_ns")
        if target is None:
            return
        target = float(target)
        offsets = []
        margins = []
        for port, pairs in self.paired_starts().items():
            if pairs is None:
                self.fail("port %d: %d frame starts logged against %d frames at the pins"
                          % (port, len(self.capture.starts.get(port, [])), len(self.capture.tx.get(port, []))))
                continue
            late = []
            for start, frame in pairs:
                offset = frame["time"] - start["grant_time"]
                offsets.append(offset)
                margins.append(START_CYCLES - start["header"])
                if start["start"] != START_CYCLES or abs(offset - target) > START_OFFSET_TOLERANCE_NS:
                    late.append((frame["time"], offset, start))
            for time, offset, start in late[:4]:
                self.fail("port %d: frame at %.1f ns started %d tx cycles after its grant (lead %d), "
                          "first byte %.1f ns after the grant edge against %.0f ns, header at the MAC "
                          "after %d cycles, descriptor %d and first word %d core cycles"
                          % (port, time, start["start"], START_CYCLES, offset, target, start["header"],
                             start["desc"], start["first"]))
            if len(late) > 4:
                self.fail("port %d: %d more frames off their lead" % (port, len(late) - 4))
        if not offsets:
            self.fail("no frame start was logged, so no start could be judged")
            return
        self.notes.append("starts at the pins over %d frames: %.1f to %.1f ns after the grant edge, "
                          "lead margin of the header %d to %d tx cycles"
                          % (len(offsets), min(offsets), max(offsets), min(margins), max(margins)))

    def _strip_worst(self):
        """Frames that a sink port strips of ``hops`` records must each see
        their descriptor at its bound and their first word within the bound
        of a port that reads alone, and that pair must be reached."""
        option = self.case["options"].get("strip_worst")
        if option is None:
            return
        hops, descriptor, first = (int(value) for value in option.split(","))
        frames = self.case["frames"]
        paired = {}
        for port, pairs in self.paired_starts().items():
            for start, frame in pairs or []:
                paired[id(frame)] = start
        stripped = []
        for port in range(8):
            for entry, actual in self.sent[port]:
                wire = bytes.fromhex(frames[str(entry["id"])]["wire"])
                if wire[12:14] != b"\x88\xb5" or wire[15] >> 4 != hops:
                    continue
                if len(actual["data"]) != len(wire) - 4 - 16 * hops:
                    continue
                start = paired.get(id(actual))
                if start is None:
                    self.fail("port %d: frame %d has no logged start" % (port, entry["id"]))
                    continue
                stripped.append((port, entry["id"], actual, start))
        if not stripped:
            self.fail("no frame was stripped of %d records" % hops)
            return
        off = [item for item in stripped if item[3]["desc"] != descriptor or not 0 <= item[3]["first"] <= first]
        for port, frame_id, actual, start in off[:4]:
            self.fail("port %d: frame %d took descriptor %d and first word %d cycles, bounds %d and %d"
                      % (port, frame_id, start["desc"], start["first"], descriptor, first))
        worst = [item for item in stripped if item[3]["desc"] == descriptor and item[3]["first"] == first]
        if not worst:
            self.fail("no frame stripped of %d records met descriptor %d and first word %d cycles"
                      % (hops, descriptor, first))
        margins = [START_CYCLES - item[3]["header"] for item in stripped]
        text = "strips of %d records: %d frames, lead margin %d to %d tx cycles" % (
            hops, len(stripped), min(margins), max(margins))
        if worst:
            least = min(worst, key=lambda item: START_CYCLES - item[3]["header"])
            lengths = sorted(len(item[2]["data"]) for item in worst)
            text += "; at descriptor %d and first word %d: %d frames of %d to %d bytes at the pins, " \
                    "lead margin at least %d tx cycles (port %d, frame %d at %.1f ns)" % (
                        descriptor, first, len(worst), lengths[0], lengths[-1],
                        START_CYCLES - least[3]["header"], least[0], least[1], least[2]["time"])
        self.notes.append(text)

    def _late_strips(self):
        """Every frame stripped of ``hops`` records that started after its
        lead must reach the host in a report whose hop latency and egress
        time (ingress timestamp plus hop latency) agree with its pin time to
        one core clock, the egress time against that of the frames started
        on time. At least ``least`` strips must start late."""
        option = self.case["options"].get("late_strips")
        if option is None:
            return
        hops, least = (int(value) for value in option.split(","))
        frames = self.case["frames"]
        starts = {}
        for port, pairs in self.paired_starts().items():
            if pairs is None:
                self.fail("port %d: frame starts and frames at the pins do not pair" % port)
                continue
            for start, frame in pairs:
                starts[id(frame)] = start
        on_time = []
        late = []
        for port in range(8):
            for entry, actual in self.sent[port]:
                start = starts.get(id(actual))
                timing = self.report_timing.get((port, entry["id"]), [])
                if start is None:
                    continue
                delay = start["start"] - START_CYCLES
                if delay <= 0:
                    on_time.extend(egress for _, egress in timing)
                    continue
                wire = bytes.fromhex(frames[str(entry["id"])]["wire"])
                if wire[12:14] != b"\x88\xb5" or wire[15] >> 4 != hops:
                    self.fail("port %d: frame %d started %d tx cycles late and is no strip of %d records"
                              % (port, entry["id"], delay, hops))
                    continue
                late.append((port, entry["id"], delay, timing))
        if len(late) < least:
            self.fail("%d strips of %d records started late, the case needs %d" % (len(late), hops, least))
        if not on_time:
            self.fail("no report of a frame started on time, so no egress time to compare with")
            return
        on_time.sort()
        reference = on_time[len(on_time) // 2]
        misses = []
        errors = []
        for port, frame_id, delay, timing in late:
            if not timing:
                misses.append("port %d: frame %d started %d tx cycles late and no report shows it"
                              % (port, frame_id, delay))
            for error, egress in timing:
                drift = ((egress - reference + (1 << 31)) % (1 << 32)) - (1 << 31)
                errors.append((error, drift))
                if abs(error) > LATENCY_TOLERANCE_NS or abs(drift) > LATENCY_TOLERANCE_NS:
                    misses.append("port %d: frame %d started %d tx cycles late, hop latency %.1f ns and "
                                  "egress time %d ns off its pins" % (port, frame_id, delay, error, drift))
        for text in misses[:6]:
            self.fail(text)
        if len(misses) > 6:
            self.fail("%d more late strips off their pins" % (len(misses) - 6))
        if late:
            delays = [item[2] for item in late]
            text = "late strips of %d records: %d, %d to %d tx cycles after the lead" % (
                hops, len(late), min(delays), max(delays))
            if errors:
                text += ", hop latency %.1f to %.1f ns and egress time %d to %d ns off the pins" % (
                    min(e for e, _ in errors), max(e for e, _ in errors),
                    min(d for _, d in errors), max(d for _, d in errors))
            self.notes.append(text)

    def _pushed_on_lead(self):
        """Every frame that leaves with a pushed record must start on its
        lead, because its record is on the wire before the start (Egress
        Path chapter, section 3.5)."""
        if not self.case["options"].get("pushed_on_lead"):
            return
        starts = {}
        for port, pairs in self.paired_starts().items():
            if pairs is None:
                self.fail("port %d: %d frame starts logged against %d frames at the pins"
                          % (port, len(self.capture.starts.get(port, [])), len(self.capture.tx.get(port, []))))
                continue
            for start, frame in pairs:
                starts[id(frame)] = start
        judged = 0
        late = []
        for port in range(8):
            for entry, actual in self.sent[port]:
                start = starts.get(id(actual))
                if entry["copy"].action != "pushed" or start is None:
                    continue
                judged += 1
                if start["start"] != START_CYCLES:
                    late.append((port, entry["id"], actual, start))
        for port, frame_id, actual, start in late[:4]:
            self.fail("port %d: frame %d with a pushed record started %d tx cycles after its grant at "
                      "%.1f ns, lead %d, descriptor %d core cycles after eg_req"
                      % (port, frame_id, start["start"], actual["time"], START_CYCLES, start["desc"]))
        if len(late) > 4:
            self.fail("%d more frames with a pushed record off their lead" % (len(late) - 4))
        if not judged:
            self.fail("no frame with a pushed record has a logged start, so no lead could be judged")
            return
        self.notes.append("frames with a pushed record: %d, %d on their lead" % (judged, judged - len(late)))

    def _drr_shares(self):
        """Bytes sent per class at one port while classes 0 to 2 were all
        backlogged, against the ratio of the quanta in force. A copy counts
        as backlogged from the time it is surely queued until its start."""
        option = self.case["options"].get("drr_shares")
        if option is None:
            return
        port = int(option)
        quanta = {0: 1536, 1: 1536, 2: 1536}
        writes = {0x002C: 0, 0x0030: 1, 0x0034: 2}
        byte_ns = 8.0 / (1.0 + 1.0e-6 * self.case.get("ref_ppm", 0.0))
        sent = self.sent[port]
        changes = []
        for time, address, data, status in sorted(self.capture.writes):
            if address in writes and status == 0:
                changes.append(time)
                quanta[writes[address]] = data & 0xFFF
        last_change = changes[-1] if changes else 0.0

        # copies taken after the last quantum write, each backlogged from
        # its queue time to its start
        spans = {klass: [] for klass in range(3)}
        for entry, actual in sent:
            klass = entry["class"]
            if klass not in spans or entry["rx_time"] < last_change:
                continue
            queued = entry["rx_time"] + (len(entry["frame"]) + 4) * BYTE_NS_RX + QUEUED_AFTER_RX_NS
            start = actual["time"] - 8 * byte_ns
            if queued < start:
                spans[klass].append((queued, start))

        def covered(intervals):
            merged = []
            for low, high in sorted(intervals):
                if merged and low <= merged[-1][1]:
                    merged[-1] = (merged[-1][0], max(merged[-1][1], high))
                else:
                    merged.append((low, high))
            return merged

        window = None
        common = covered(spans[0])
        for klass in (1, 2):
            other = covered(spans[klass])
            common = [(max(a, c), min(b, d)) for a, b in common for c, d in other if max(a, c) < min(b, d)]
        if common:
            window = max(common, key=lambda span: span[1] - span[0])
        if window is None:
            self.fail("port %d: classes 0 to 2 were never all backlogged, so no share could be judged" % port)
            return
        low, high = window
        served = collections.Counter()
        longest = 0
        for entry, actual in sent:
            start = actual["time"] - 8 * byte_ns
            if entry["class"] in quanta and low <= start < high:
                served[entry["class"]] += len(entry["frame"]) + 4
                longest = max(longest, len(entry["frame"]) + 4)
        rounds = {klass: served[klass] / float(max(quanta[klass], 1)) for klass in range(3)}
        self.notes.append("port %d shares from %.1f to %.1f ns with quanta %s: bytes %s, %s rounds"
                          % (port, low, high, "/".join(str(quanta[k]) for k in range(3)),
                             "/".join(str(served[k]) for k in range(3)),
                             "/".join("%.1f" % rounds[k] for k in range(3))))
        if min(rounds.values()) < DRR_MIN_ROUNDS:
            self.fail("port %d: the window with classes 0 to 2 backlogged holds %.1f rounds of its least "
                      "served class, the share check needs %d" % (port, min(rounds.values()), DRR_MIN_ROUNDS))
            return
        for first in range(3):
            for second in range(first + 1, 3):
                bound = 2 * DRR_SCALE + longest / float(max(quanta[first], 1)) + \
                    longest / float(max(quanta[second], 1))
                if abs(rounds[first] - rounds[second]) > bound:
                    self.fail("port %d: classes %d and %d sent %d and %d bytes while both were backlogged, "
                              "%.1f and %.1f of their quanta %d and %d, more than %.1f apart"
                              % (port, first, second, served[first], served[second], rounds[first],
                                 rounds[second], quanta[first], quanta[second], bound))

    def _class3_first(self):
        """Every scheduler decision at a port while a class 3 copy is queued
        there with its head entry surely in place must serve class 3, and the
        frames at the pins follow the decisions in order and class. At least
        ``least`` decisions must find such a copy."""
        option = self.case["options"].get("class3_first")
        if option is None:
            return
        least = int(option)
        log = self.capture.queue_log
        if not log:
            self.fail("the capture has no class queue log, so no class 3 decision could be judged")
            return

        # a decision cannot see a copy written in its own cycle
        rank = {"QFLUSH": 0, "QDEQ": 1, "QNONE": 1, "QENQ": 2}
        judged = 0
        misses = []
        for port in range(8):
            queues = {klass: collections.deque() for klass in range(4)}
            wanted = None
            other_serves = []
            served = []
            for event in sorted(log.get(port, []), key=lambda item: (item["cycle"], rank[item["kind"]])):
                kind, cycle = event["kind"], event["cycle"]
                if kind == "QFLUSH":
                    if event["level"]:
                        for queue in queues.values():
                            queue.clear()
                        wanted = None
                    continue
                if kind == "QENQ":
                    queues[event["class"]].append(event)
                    if event["class"] == 3 and len(queues[3]) == 1:
                        wanted = cycle + 1
                    continue

                sure = False
                if queues[3]:
                    fills = sum(1 for serve in other_serves if wanted <= serve < cycle)
                    sure = cycle >= wanted + HEAD_WAIT_CYCLES + HEAD_FILL_CYCLES * fills
                judged += sure
                if kind == "QNONE":
                    queued = sum(len(queue) for queue in queues.values())
                    if queued:
                        self.fail("port %d: no frame answered at %.1f ns with %d copies queued"
                                  % (port, event["time"], queued))
                    continue
                klass = event["class"]
                if sure and klass != 3:
                    misses.append((port, event, queues[3][0]))
                if not queues[klass]:
                    self.fail("port %d: class %d served at %.1f ns with none of its copies queued"
                              % (port, klass, event["time"]))
                    continue
                oldest = queues[klass].popleft()
                if (oldest["in_port"], oldest["length"]) != (event["in_port"], event["length"]):
                    self.fail("port %d: class %d served a copy from port %d of %d bytes at %.1f ns, its "
                              "oldest copy is from port %d of %d bytes"
                              % (port, klass, event["in_port"], event["length"], event["time"],
                                 oldest["in_port"], oldest["length"]))
                if klass == 3:
                    wanted = cycle + 1 if queues[3] else None
                else:
                    other_serves.append(cycle)
                served.append(event)

            # the frames at the pins in the order of the decisions
            sent = self.sent[port]
            if len(served) != len(sent):
                self.fail("port %d: %d class queue decisions against %d frames at the pins"
                          % (port, len(served), len(sent)))
                continue
            for event, (entry, actual) in zip(served, sent):
                if (entry["class"], entry["in_port"]) != (event["class"], event["in_port"]):
                    self.fail("port %d: frame at %.1f ns is of class %d from port %d, its decision at %.1f "
                              "ns served class %d from port %d"
                              % (port, actual["time"], entry["class"], entry["in_port"], event["time"],
                                 event["class"], event["in_port"]))
                    break

        for port, event, waiting in misses[:4]:
            self.fail("port %d: class %d served at %.1f ns although a class 3 copy from port %d was "
                      "written at %.1f ns with its head entry in place"
                      % (port, event["class"], event["time"], waiting["in_port"], waiting["time"]))
        if len(misses) > 4:
            self.fail("%d more decisions served another class ahead of class 3" % (len(misses) - 4))
        if judged < least:
            self.fail("%d decisions found a class 3 head entry in place, the class 3 check needs %d"
                      % (judged, least))
            return
        self.notes.append("decisions that found a class 3 head entry in place: %d, %d of them served class 3"
                          % (judged, judged - len(misses)))

    def common_ends(self, window_ns):
        """Groups of frame ends at the pins within ``window_ns`` of the first
        end of the group, counted by the number of ports in the group."""
        byte_ns = 8.0 / (1.0 + 1.0e-6 * self.case.get("ref_ppm", 0.0))
        ends = sorted((frame["time"] + frame["length"] * byte_ns, port)
                      for port in range(8) for frame in self.capture.tx[port])
        counts = collections.Counter()
        index = 0
        while index < len(ends):
            first = ends[index][0]
            ports = set()
            while index < len(ends) and ends[index][0] < first + window_ns:
                ports.add(ends[index][1])
                index += 1
            counts[len(ports)] += 1
        return counts

    # -------------------------------------------------------------------------
    def _paired_accesses(self, address):
        """Host accesses of one address with the time of their register
        request, in order. None when the two lists do not pair up."""
        accesses = sorted([(time, "W", data, status) for time, where, data, status in self.capture.writes
                           if where == address] +
                          [(time, "R", data, status) for time, where, data, status in self.capture.reads
                           if where == address])
        requests = [time for time, where in self.capture.requests if where == address]
        if len(requests) != len(accesses) or any(request > access[0]
                                                 for request, access in zip(requests, accesses)):
            return None
        return [(request,) + access for request, access in zip(requests, accesses)]

    def _mdio(self):
        """Every MDIO_CMD start gives one frame on its bus with its fields,
        within the clause 22 timing, and the busy flag and MDIO_DATA agree
        with the frames on the bus."""
        capture = self.capture
        commands = self._paired_accesses(MDIO_CMD)
        starts = [entry for entry in commands or [] if entry[2] == "W" and entry[4] == 0 and entry[3] >> 31]
        if not capture.mdio_frames and not starts:
            return
        if commands is None:
            self.fail("mdio: MDIO_CMD accesses do not pair with register requests")
            return
        frames = sorted(capture.mdio_frames, key=lambda frame: frame["start"])

        # a start written while a frame runs is ignored and answered 0x0
        taken = []
        for start in starts:
            running = [frame for frame in frames[:len(taken)]
                       if start[0] < frame["end"] + MDIO_BUSY_TAIL_NS - MDIO_BUSY_BAND_NS]
            if running:
                self.ignored_starts.append(start)
                self.notes.append("mdio: start 0x%08x at %.1f ns written while busy, ignored"
                                  % (start[3], start[0]))
            else:
                taken.append(start)
        starts = taken
        if len(frames) != len(starts):
            self.fail("mdio: %d starts written, %d frames on the buses" % (len(starts), len(frames)))
        for start, frame in zip(starts, frames):
            value = start[3]
            wanted = {"bus": (value >> 30) & 1, "op": {1: "W", 2: "R"}.get((value >> 28) & 3, "?"),
                      "phy": (value >> 21) & 31, "register": (value >> 16) & 31}
            frame["request"] = start[0]
            for field, want in wanted.items():
                if frame[field] != want:
                    self.fail("mdio: frame at %.1f ns has %s %s, MDIO_CMD 0x%08x asks for %s"
                              % (frame["start"], field, frame[field], value, want))
            if frame["start"] < start[0]:
                self.fail("mdio: frame at %.1f ns began before its start at %.1f ns" % (frame["start"], start[0]))
            if wanted["op"] == "W" and frame["data"] != value & 0xFFFF:
                self.fail("mdio: write frame at %.1f ns carries 0x%04x, MDIO_CMD 0x%08x"
                          % (frame["start"], frame["data"], value))
            if frame["op"] == "R" and not frame["present"] and frame["data"] != 0xFFFF:
                self.fail("mdio: read of absent PHY %d on bus %d gave 0x%04x on the bus, all ones expected"
                          % (frame["phy"], frame["bus"], frame["data"]))
            if frame["preamble"] < 32:
                self.fail("mdio: frame at %.1f ns has %d preamble bits" % (frame["start"], frame["preamble"]))

        # clause 22 timing on every bus that carried a frame
        for bus in sorted(set(frame["bus"] for frame in frames)):
            timing = capture.mdc.get(bus)
            if timing is None or timing["rises"] == 0:
                self.fail("mdio: no MDC timing line for bus %d, which carried frames" % bus)
                continue
            for field, limit, text in (("period", MDC_MIN_PERIOD_NS, "MDC period"),
                                       ("high", MDC_MIN_HIGH_NS, "MDC high time"),
                                       ("low", MDC_MIN_LOW_NS, "MDC low time"),
                                       ("setup", MDIO_MIN_SETUP_NS, "MDIO setup to MDC"),
                                       ("hold", MDIO_MIN_HOLD_NS, "MDIO hold after MDC")):
                if timing[field] < limit:
                    self.fail("mdio: bus %d %s %.3f ns at the least, at least %.0f ns required"
                              % (bus, text, timing[field], limit))
        for bus, timing in capture.mdc.items():
            if timing["rises"] and bus not in set(frame["bus"] for frame in frames):
                self.fail("mdio: MDC of bus %d toggled %d times without a frame for it" % (bus, timing["rises"]))

        # busy from the start's request until MDC falls after the last bit
        timed = [frame for frame in frames if "request" in frame]
        for request, _, kind, value, status in commands:
            if kind != "R" or status != 0:
                continue
            near = any(abs(request - frame["request"]) < MDIO_BUSY_BAND_NS or
                       abs(request - frame["end"] - MDIO_BUSY_TAIL_NS) < MDIO_BUSY_BAND_NS
                       for frame in timed)
            busy = any(frame["request"] < request < frame["end"] + MDIO_BUSY_TAIL_NS for frame in timed)
            if not near and bool(value >> 31) != busy:
                self.fail("mdio: MDIO_CMD read at %.1f ns shows busy %d, the bus says %d"
                          % (request, value >> 31, busy))

        # MDIO_DATA holds the data of the last read frame
        data_reads = self._paired_accesses(MDIO_DATA)
        if data_reads is None:
            self.fail("mdio: MDIO_DATA accesses do not pair with register requests")
            return
        for request, _, kind, value, status in data_reads:
            if kind != "R" or status != 0:
                continue
            if any(frame["request"] - MDIO_BUSY_BAND_NS < request < frame["end"] + MDIO_BUSY_BAND_NS
                   for frame in timed):
                continue
            earlier = [frame for frame in timed if frame["op"] == "R" and frame["end"] < request]
            want = earlier[-1]["data"] if earlier else 0
            if value != want:
                self.fail("mdio: MDIO_DATA read at %.1f ns gave 0x%04x, the last read frame carried 0x%04x"
                          % (request, value, want))

    def _commits(self):
        """Report words are committed within the PKTEND interval after the
        last of them, extended by one command sequence for every command the
        port read from one sequence before the commit fell due."""
        capture = self.capture
        interval, per_command, slack = (int(value) for value in
                                        self.case["options"].get("pktend_bound", COMMIT_BOUND).split(","))
        reads = sorted(capture.command_read_edges)
        self.commit_figures = []
        for edge, last, words, open_end in capture.commits:
            due = last + interval
            commands = sum(1 for read in reads if due - per_command < read <= edge)
            bound = due + slack + per_command * commands
            self.commit_figures.append((edge - last, commands, bound - last, open_end))
            if edge > bound:
                self.fail("%d report words %s %d cycles after the last of them, bound %d with %d commands read"
                          % (words, "still open" if open_end else "committed", edge - last,
                             bound - last, commands))
        needed = self.case["options"].get("min_commit_commands")
        if needed is not None:
            most = max([commands for _, commands, _, _ in self.commit_figures] or [0])
            if most < int(needed):
                self.fail("at most %d commands were read while a commit was due, the case needs %s"
                          % (most, needed))

    # -------------------------------------------------------------------------
    def _counter_meetings(self):
        """Every counter access returns the events before its sweep visit
        (the testbench fails a case on any other value). A case that names
        accesses in meet_counters needs at least one of each whose visit cycle
        took an event of its own counter, and one in meet_ignored_mdio needs
        that many MDIO_CMD starts written while busy."""
        visits = self.capture.counter_visits
        wrong = [visit for visit in visits if not visit["write"] and visit["value"] != visit["expected"]]
        for visit in wrong[:4]:
            self.fail("counter 0x%04x read at %.1f ns returned %d, its events give %d"
                      % (visit["address"], visit["time"], visit["value"], visit["expected"]))
        self.meetings = collections.Counter()
        for visit in visits:
            if visit["met"]:
                self.meetings[("clear" if visit["write"] else "read", visit["address"])] += 1
        wanted = self.case["options"].get("meet_counters")
        for item in (wanted.split(",") if wanted else []):
            kind, name = item.split(":")
            count = sum(self.meetings[(kind, atw_case.counter_address(choice))]
                        for choice in name.split("|"))
            self.notes.append("%s of %s in the cycle of its increment: %d times" % (kind, name, count))
            if count == 0:
                self.fail("no %s of %s met an increment in its visit cycle, the case needs one"
                          % (kind, name))
        needed = self.case["options"].get("meet_ignored_mdio")
        if needed is not None and len(self.ignored_starts) < int(needed):
            self.fail("%d MDIO_CMD starts written while busy, the case needs %s"
                      % (len(self.ignored_starts), needed))

        # read and clear loops, each until both have met an increment
        names = counter_names()
        for time, address, tries, read_met, clear_met in self.capture.meet_loops:
            name = names.get(address, "0x%04x" % address)
            self.notes.append("%s: %d tries until a read and a clear met an increment, read %s, clear %s"
                              % (name, tries, "met" if read_met else "not met",
                                 "met" if clear_met else "not met"))
            for kind, met in (("read", read_met), ("clear", clear_met)):
                if not met:
                    self.fail("%s: no %s met an increment in its visit cycle in %d tries ending at %.1f ns"
                              % (name, kind, tries, time))

        # DIGEST_DROP against the losses that entered its backlog
        if self.case["options"].get("meet_drop_total"):
            sources = self.capture.digest_drop_sources
            counted = self.capture.counters.get("DIGEST_DROP")
            if sources is None or counted is None:
                self.fail("DIGEST_DROP total: no %s in the capture"
                          % ("DDROP line" if sources is None else "final DIGEST_DROP read"))
            else:
                losses, pulses = sources
                value = counted[0]
                cleared = self.capture.cleared.get("DIGEST_DROP", 0)
                self.notes.append("DIGEST_DROP: %d losses, %d counter pulses, %d cleared and %d read "
                                  "at the end" % (losses, pulses, cleared, value - cleared))
                if losses == 0:
                    self.fail("DIGEST_DROP total: no copy was lost, the case needs losses")
                if pulses != losses or value != losses:
                    self.fail("DIGEST_DROP total: %d losses, %d counter pulses, %d cleared plus read"
                              % (losses, pulses, value))

    def _core_resets(self):
        """rst_core as intervals (asserted, released), and por_core assertions.
        rst_core is asserted from power-up until its first release, unless
        the capture logs no core reset at all."""
        intervals = []
        logged = any(name == "core" for _, name, _ in self.capture.resets)
        asserted = 0.0 if logged else None
        por = []
        for time, name, level in sorted(self.capture.resets):
            if name == "por" and level == 1:
                por.append(time)
            if name != "core":
                continue
            if level == 1 and asserted is None:
                asserted = time
            elif level == 0 and asserted is not None:
                intervals.append((asserted, time))
                asserted = None
        if asserted is not None:
            intervals.append((asserted, float("inf")))
        return intervals, por

    def _pps_edges(self, intervals):
        """The PPS edges that the time counter took, each held to a rise of
        pps_in that came while core_clk was out of reset. Returns the edges
        that a rise explains."""
        capture = self.capture
        rises = [time for time, level in capture.pps_pin if level]
        levels = sorted(capture.pps_pin)
        marks = [point for interval in intervals for point in interval if point != float("inf")]

        def state(time):
            if any(abs(time - mark) < PPS_RESET_BAND_NS for mark in marks):
                return "either"
            return "reset" if any(low <= time < high for low, high in intervals) else "counted"

        used = set()
        taken = []
        for edge in capture.pps_edges:
            source = [rise for rise in rises
                      if PPS_TAKE_NS[0] <= edge - rise <= PPS_TAKE_NS[1] and state(rise) != "reset"]
            if source:
                used.add(source[0])
                taken.append(edge)
                continue
            before = [(time, level) for time, level in levels if time <= edge]
            pin = "pin high since %.1f ns" % before[-1][0] if before and before[-1][1] else "pin low"
            released = [high for _, high in intervals if high <= edge]
            if released:
                pin += ", core_clk out of reset since %.1f ns" % released[-1]
            self.fail("PPS edge taken at %.1f ns with no rising edge at pps_in before it (%s)" % (edge, pin))
        for rise in rises:
            if state(rise) == "counted" and rise not in used:
                self.fail("rising edge at pps_in at %.1f ns loaded no time of day" % rise)
        return taken

    def _pps(self):
        """PPS_NEXT, tod_aligned and the time of day against the rises of the
        PPS pin. Only a rise that comes while core_clk is out of reset is an
        edge, so a level held across a reset never is. A write and an edge in
        one cycle: the write takes effect, and the edge loads the value held
        before the write and does not advance it. A core_clk reset clears
        tod_aligned and a power-up reset returns PPS_NEXT to zero."""
        capture = self.capture
        status_reads = [read for read in capture.reads if read[1] == STATUS and read[3] == 0]
        if not capture.pps_edges and not capture.pps_writes and not capture.pps_pin and not status_reads:
            return
        intervals, por = self._core_resets()
        edges = self._pps_edges(intervals)
        steps = sorted([(time, 0, (high, data)) for time, high, data in capture.pps_writes] +
                       [(time, 1, None) for time in edges] + [(time, 2, None) for time in por])
        reads = sorted((time, address, data) for time, address, data, status in capture.reads
                       if address in (PPS_NEXT_LO, PPS_NEXT_HI, TOD_LO, TOD_HI, STATUS) and status == 0)
        requests = collections.defaultdict(list)
        for time, address in capture.requests:
            requests[address].append(time)
        next_value = 0
        loads = []
        history = []
        meetings = 0
        index = 0
        while index < len(steps):
            time = steps[index][0]
            cycle = [step for step in steps[index:] if abs(step[0] - time) < 1.0]
            index += len(cycle)
            if any(kind == 2 for _, kind, _ in cycle):
                next_value = 0
                loads.append((time, None))
                history.append((time, next_value))
                continue
            writes = [item for _, kind, item in cycle if kind == 0]
            edge = any(kind == 1 for _, kind, _ in cycle)
            if edge:
                loads.append((time, next_value + PPS_SYNC_NS))
                if writes:
                    meetings += 1
            for high, data in writes:
                next_value = (next_value & 0xFFFFFFFF) | (data << 32) if high else \
                             (next_value & ~0xFFFFFFFF) | data
            if edge and not writes:
                next_value = (next_value + 1000000000) & (1 << 64) - 1
            history.append((time, next_value))

        # tod_aligned is set by an edge and cleared when rst_core asserts
        aligned = sorted([(time, 1) for time in edges] + [(low, 0) for low, _ in intervals])

        # each read against the value of the cycle it samples
        period = CORE_NS / (1.0 + 1.0e-6 * self.case.get("ref_ppm", 0.0))
        latched = None
        for time, address, data in reads:
            earlier = [request for request in requests[address] if request <= time]
            if not earlier:
                continue
            sample = earlier[-1] + period
            if address == TOD_HI:
                # the upper half of the time that the last TOD_LO read sampled
                if latched is not None and data != latched >> 32:
                    self.fail("TOD_HI read at %.1f ns returned 0x%08x, the PPS edges give 0x%08x"
                              % (time, data, latched >> 32))
                continue
            if address == STATUS:
                if any(abs(sample - point) < PPS_RESET_BAND_NS for point, _ in aligned):
                    continue
                before = [level for point, level in aligned if point < sample]
                want = before[-1] if before else 0
                if bool(data & TOD_ALIGNED) != bool(want):
                    self.fail("STATUS read at %.1f ns shows tod_aligned %d, the PPS pin and the core "
                              "resets give %d" % (time, bool(data & TOD_ALIGNED), want))
                continue
            if address == TOD_LO:
                done = [(load_time, value) for load_time, value in loads if load_time < sample + 1.0]
                latched = None
                if not done or done[-1][1] is None:
                    continue
                load_time, value = done[-1]
                latched = (value + int(round((sample - load_time) / period)) * 10) & (1 << 64) - 1
                want = latched & 0xFFFFFFFF
            else:
                held = [value for step_time, value in history if step_time < sample + 1.0]
                value = held[-1] if held else 0
                want = value >> 32 if address == PPS_NEXT_HI else value & 0xFFFFFFFF
            if data != want:
                self.fail("register 0x%04x read at %.1f ns returned 0x%08x, the PPS edges and "
                          "writes give 0x%08x" % (address, time, data, want))
        self.notes.append("PPS edges %d of %d pin rises, PPS_NEXT writes %d, %d of them in the cycle of "
                          "an edge" % (len(edges), len([1 for _, level in capture.pps_pin if level]),
                                       len(capture.pps_writes), meetings))

        # tries placed against the take of their PPS_NEXT_LO write
        placed = collections.Counter()
        for arm_time, lead in capture.pps_arms:
            later = [edge for edge in capture.pps_edges if edge > arm_time]
            writes = [time for time, high, _ in capture.pps_writes if time > arm_time and not high]
            if not later or not writes:
                self.fail("PPS try at %.1f ns: no %s after it" % (arm_time, "edge" if not later else "write"))
                continue
            offset = int(round((later[0] - writes[0]) / period))
            placed[offset] += 1
            if offset != lead + PPS_LEAD_OFFSET:
                self.fail("PPS try at %.1f ns: edge %d cycles after its PPS_NEXT_LO write, the case "
                          "placed it at %d" % (arm_time, offset, lead + PPS_LEAD_OFFSET))
        if placed:
            self.notes.append("PPS tries by edge cycle less write cycle: %s" % ", ".join(
                "%d: %d" % item for item in sorted(placed.items())))
        needed = self.case["options"].get("meet_pps_offsets")
        for offset in (needed.split(",") if needed else []):
            if placed[int(offset)] == 0:
                self.fail("no PPS try put its edge %s cycles after its write" % offset)

        needed = self.case["options"].get("meet_pps")
        if needed is not None and meetings < int(needed):
            self.fail("%d PPS_NEXT writes met a PPS edge in its cycle, the case needs %s"
                      % (meetings, needed))

    # -------------------------------------------------------------------------
    def summary(self):
        lines = []
        capture = self.capture
        sent = len(capture.rx_start)
        received = sum(len(frames) for frames in capture.tx.values())
        lines.append("frames sent %d, transmitted %d" % (sent, received))
        if self.cut_frames:
            lines.append("cut frames per port %s" % dict(sorted(self.cut_frames.items())))
        if self.flushed_frames:
            lines.append("frames cut by a buffer flush per port %s"
                         % dict(sorted(self.flushed_frames.items())))
        if self.latency_errors:
            lines.append("hop latency error ns: min %.1f mean %.1f max %.1f over %d records" % (
                min(self.latency_errors), sum(self.latency_errors) / len(self.latency_errors),
                max(self.latency_errors), len(self.latency_errors)))
        if len(self.pin_latency) > 6:
            values = [value for group in self.pin_latency.values() for value in group]
            lines.append("pin-to-pin ns over %d egress lengths: min %.1f max %.1f" % (
                len(self.pin_latency), min(values), max(values)))
        else:
            for length in sorted(self.pin_latency):
                values = self.pin_latency[length]
                lines.append("pin-to-pin ns for %d-byte egress frames: min %.1f max %.1f" % (
                    length, min(values), max(values)))
        rates = self.rates()
        for port, (count, run, rate) in sorted(rates.items()):
            lines.append("port %d: %d frames, %.4f Mpps over a run of %d" % (port, count, rate, run))
        if rates:
            lines.append("aggregate egress rate %.3f Mpps" % sum(rate for _, _, rate in rates.values()))
        if "min_egress_load" in self.case["options"]:
            loads = self.loads()
            if loads:
                lines.append("egress load of line rate: min %.5f max %.5f" % (
                    min(loads.values()), max(loads.values())))
        if "max_backlog_gap_bytes" in self.case["options"]:
            gaps = self.backlog_gaps()
            values = [gap for port in gaps for gap, _, _ in gaps[port]]
            if values:
                lines.append("gaps behind a queued copy: %d, idle byte times min %.2f max %.2f"
                             % (len(values), min(values), max(values)))
            ends = self.common_ends(10.0)
            lines.append("frame ends within 10 ns on 8, 6 or more, 4 or more ports: %d, %d, %d"
                         % (ends[8], sum(ends[n] for n in range(6, 9)), sum(ends[n] for n in range(4, 9))))
            lines.append("frame ends within 30 ns on 8 ports: %d" % self.common_ends(30.0)[8])
        timing = [entry for entry in capture.egress_timing.values() if entry["descriptors"]]
        if timing:
            first_max = max(entry["first_max"] for entry in timing)
            gapped = [entry for entry in timing if entry["gaps"]] or [{"gap_min": 0, "gap_max": 0}]
            lines.append("egress timing over %d descriptors, cycles: eg_req to descriptor %d to %d, first word at most %d "
                         "(%d times), grant gaps %d to %d, late starts %d"
                         % (sum(entry["descriptors"] for entry in timing),
                            min(entry["desc_min"] for entry in timing),
                            max(entry["desc_max"] for entry in timing), first_max,
                            sum(entry["first_at_max"] for entry in timing if entry["first_max"] == first_max),
                            min(entry["gap_min"] for entry in gapped),
                            max(entry["gap_max"] for entry in gapped),
                            sum(entry["late"] for entry in timing)))
        if capture.gray:
            lines.append("gray steps checked %d, multi-bit %d" % capture.gray)
        if capture.reports:
            lines.append("reports received %d, sequence gaps %d" % capture.reports)
        for name, time, delay in getattr(self, "access_delays", [])[:12]:
            lines.append("%s reset ended at %.1f ns, first register access %.1f ns later"
                         % (name, time, delay))
        samples = register_latency(self.capture)

        def span(values):
            values = [value for value, _ in values]
            return "%d, %d to %d" % (len(values), min(values), max(values)) if values else "0"
        if self.capture.requests:
            lines.append("reg_req to reg_ack, core cycles: other registers %s; counters %s"
                         % (span(samples["bus_other"]), span(samples["bus_counter"])))
        if self.capture.command_reads:
            lines.append("first SLRD# to last response word, IFCLK cycles: other registers %s; "
                         "counters %s; queued command to first SLRD# %s"
                         % (span(samples["pins_other"]), span(samples["pins_counter"]),
                            span(samples["queued"])))
        if self.capture.report_lines:
            lines.append("export over the best 1 ms %.1f MB/s, FLAGA high %.1f us at most"
                         % (self.export_rate(), self.flaga_stretch() / 1000.0))
        for time, level in self.capture.export_stalled[:6]:
            lines.append("export_stalled %d at %.1f ns" % (level, time))
        figures = [entry for entry in getattr(self, "commit_figures", []) if not entry[3]]
        if figures:
            age, commands, bound, _ = max(figures, key=lambda entry: (entry[1], entry[0]))
            lines.append("report commits %d, longest %d cycles after the last word; most commands met "
                         "%d, at %d cycles against a bound of %d"
                         % (len(figures), max(entry[0] for entry in figures), commands, age, bound))
        for frame in self.capture.mdio_frames[:12]:
            lines.append("mdio bus %d %s PHY %d register %d data 0x%04x%s, %.1f to %.1f ns"
                         % (frame["bus"], frame["op"], frame["phy"], frame["register"], frame["data"],
                            "" if frame["present"] else " (absent)", frame["start"], frame["end"]))
        for bus, timing in sorted(self.capture.mdc.items()):
            if timing["rises"]:
                lines.append("mdc bus %d: %d rises, least period %.3f, high %.3f, low %.3f, setup %.3f, "
                             "hold %.3f ns" % (bus, timing["rises"], timing["period"], timing["high"],
                                               timing["low"], timing["setup"], timing["hold"]))
        if self.telemetry is not None:
            lines.extend(self.telemetry.figures)
        lines.extend(self.notes[:16])
        return lines


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: atw_check.py CASE_RUN_DIR")
    checker = Checker(sys.argv[1])
    try:
        passed = checker.run()
    except (OSError, ValueError, KeyError) as error:
        print("CHECK FAIL checker could not run: %s" % error)
        sys.exit(2)
    for line in checker.summary():
        print("  " + line)
    for failure in checker.failures[:40]:
        print("  FAIL " + failure)
    if len(checker.failures) > 40:
        print("  ... %d more" % (len(checker.failures) - 40))
    print("CHECK %s %d failures" % ("PASS" if passed else "FAIL", len(checker.failures)))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
