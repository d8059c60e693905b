# =============================================================================
#  switch.py   Switch-level expected output for the top checker
# =============================================================================
"""Switch-level reference for the top-level testbench checker.

Typical use::

    from atwmodel.switch import SwitchConfig, SwitchModel

    model = SwitchModel(SwitchConfig(switch_id=0x12, sink_mask=0x80))
    for port, frame in received:              # time order, FCS included
        result = model.receive(port, frame)
        for copy in result.copies:            # ascending egress port
            ...                               # copy.port, copy.data
            error = copy.mismatch(actual_bytes)
        counters.update(result.counters)      # "RX_FRAMES[3]": 1, ...

``run(config, frames)`` does the same for a whole list. :class:`ReportModel`
gives the digest report and postcard that each egress copy is expected to
cause, from the copy's local record (``EgressCopy.local_record``). Each
:class:`EgressCopy` gives the expected bytes with FCS and a bit mask of
positions that depend on timing: the record's ingress timestamp, hop latency,
queue depth and the tod_aligned flag (record flags bit 0). The parity flag
(bit 1) is expected clear unless ``SwitchConfig.parity_dont_care`` is set.
Where a record was pushed the FCS cannot be predicted, so the four FCS bytes
are masked and :meth:`EgressCopy.mismatch` checks the FCS of the actual frame
instead.

Congestion drops are not predicted. A copy refused at admission is simply
absent at its port and counts CONG_DROPn instead of TX_FRAMES, REC_PUSHED and
the other egress counters of that copy, so the checker must remove those
increments itself. ``SwitchModel.age()`` applies a whole FDB aging period,
``SwitchModel.age_set(n)`` the visit of set n alone, and
``SwitchModel.reset_pkt()`` the table clear after a pkt_clk reset. Frames
answered as not ready are not predicted either.

Counter names are those of the register map. Per-port counters carry the
port in brackets (``"TX_BYTES[5]"``). The choices below are made where the
register map and formats leave room, and the RTL must make the same ones:

* A received frame is classified in this order: over 2,048 bytes
  (RX_OVERSIZE), under 64 bytes (RX_RUNT), RX_ER (RX_ER), bad FCS
  (RX_FCS_ERR), refused at its SFD (RX_OVERFLOW, see ``refuse``), else good.
  ``receive`` does not see RX_ER, so the checker counts those frames itself.
* FDB_MISS counts unicast destination misses only. A group destination
  floods without counting.
* BAD_SHIM counts once per good received frame, whatever its destinations.
  A shim whose records run past the end of the frame is also a bad shim.
* When the hop count has reached the limit and the frame is also too long,
  only the hop limit flag is set and only SKIP_LIMIT counts.
* HOP_LIMIT of zero leaves a frame without shim unchanged and counts nothing,
  whatever its length.
"""
from collections import Counter
from dataclasses import dataclass, field

from . import shim
from .crc import fcs, fcs_ok
from .fdb import Fdb
from .frame import HopRecord, parse
from .telemetry import DigestEvent, PostcardSampler, TelemetryUnit, postcard

MAX_RX_FRAME = 2048
MIN_FRAME = 64
PORTS = 8


# =============================================================================
#  Configuration
# =============================================================================
@dataclass
class SwitchConfig:
    """Register values, with the register map defaults."""
    switch_id: int = 0x0001
    hop_limit: int = 8
    sink_mask: int = 0x00
    max_frame: int = 1654
    port_enable: int = 0xFF
    default_class: int = 0x0000
    learn_enable: bool = True
    parity_dont_care: bool = False

    def port_class(self, port):
        return (self.default_class >> (2 * port)) & 0x3


# =============================================================================
#  Results
# =============================================================================
@dataclass
class EgressCopy:
    """One expected transmitted frame.

    ``data`` is the frame with FCS. ``dont_care`` has the same length, and a
    set bit marks a bit whose value the model cannot predict. When
    ``fcs_masked`` is true the FCS bytes are masked and must be checked by
    computing the FCS of the actual frame. ``action`` is one of the shim
    actions (pushed, skip_limit, skip_size, stripped, unchanged, bad_shim).
    """
    port: int
    data: bytes
    dont_care: bytes
    fcs_masked: bool
    action: str
    record_offset: int = None
    in_port: int = 0
    klass: int = 0
    switch_id: int = 0x0001

    def mismatch(self, actual):
        """None when ``actual`` matches, else a short description."""
        actual = bytes(actual)
        if len(actual) != len(self.data):
            return "length %d, expected %d" % (len(actual), len(self.data))
        for index, (got, want, mask) in enumerate(zip(actual, self.data, self.dont_care)):
            if (got ^ want) & ~mask & 0xFF:
                return "byte %d is 0x%02x, expected 0x%02x under mask 0x%02x" % (
                    index, got, want, mask)
        if not fcs_ok(actual):
            return "bad FCS"
        return None

    def record(self, actual):
        """The hop record pushed into ``actual``, or None."""
        if self.record_offset is None:
            return None
        start = self.record_offset
        return HopRecord.from_bytes(bytes(actual)[start:start + 16])

    def local_record(self, actual=None, flags=0, timestamp=0, latency=0, qdepth=0):
        """This hop's record for the digest event. Where a record was pushed
        it is read from ``actual``, else it is built from the timing fields
        given, which the caller takes from the report or the pin times."""
        if actual is not None and self.record_offset is not None:
            return self.record(actual)
        return HopRecord(self.switch_id, self.in_port, self.port, self.klass, flags,
                         timestamp & 0xFFFFFFFF, latency & 0xFFFFFFFF, qdepth & 0xFFFF)


@dataclass
class FrameResult:
    """Expected copies in ascending port order and counter increments.

    ``frame`` is the received frame without FCS when it was good, for
    ``telemetry.DigestEvent.from_frame`` together with the local record that
    a copy or its report shows.
    """
    copies: list = field(default_factory=list)
    counters: Counter = field(default_factory=Counter)
    dest: int = 0
    flood: bool = False
    klass: int = 0
    frame: bytes = None


# =============================================================================
#  Switch
# =============================================================================
class SwitchModel:
    def __init__(self, config=None):
        self.config = config or SwitchConfig()
        self.fdb = Fdb()

    def receive(self, port, frame):
        """Process one received frame (bytes with FCS) on ``port``."""
        config = self.config
        frame = bytes(frame)
        result = FrameResult()
        counters = result.counters
        if not (config.port_enable >> port) & 1:
            return result

        # receive checks
        if len(frame) > MAX_RX_FRAME:
            counters["RX_OVERSIZE[%d]" % port] += 1
            return result
        if len(frame) < MIN_FRAME:
            counters["RX_RUNT[%d]" % port] += 1
            return result
        if not fcs_ok(frame):
            counters["RX_FCS_ERR[%d]" % port] += 1
            return result
        counters["RX_FRAMES[%d]" % port] += 1
        counters["RX_BYTES[%d]" % port] += len(frame)

        body = frame[:-4]
        result.frame = body
        parsed = parse(body)
        if parsed.shim_bad:
            counters["BAD_SHIM"] += 1

        # lookup then learn
        lookup = self.fdb.lookup(parsed.vid, parsed.da, port, config.port_enable)
        if lookup.flood and not parsed.da_group:
            counters["FDB_MISS"] += 1
        if config.learn_enable and not parsed.sa_group:
            outcome = self.fdb.learn(parsed.vid, parsed.sa, port)
            if outcome == "learn":
                counters["FDB_LEARN"] += 1
            elif outcome == "move":
                counters["FDB_MOVE"] += 1
            elif outcome == "full":
                counters["FDB_FULL"] += 1
        klass = (parsed.pcp >> 1) if parsed.tagged else config.port_class(port)
        result.dest = lookup.dest
        result.flood = lookup.flood
        result.klass = klass

        # egress copies
        for out_port in range(PORTS):
            if (lookup.dest >> out_port) & 1:
                result.copies.append(self._egress(body, parsed, port, out_port, klass, counters))
        return result

    def refuse(self, port, frame, rx_er=False):
        """A frame refused at its SFD, which never reaches the core.

        The checks ahead of the refusal still count (Receive Path, section 3),
        and a frame that passes them counts in RX_OVERFLOW.
        """
        frame = bytes(frame)
        counters = Counter()
        if not (self.config.port_enable >> port) & 1:
            return counters
        if len(frame) > MAX_RX_FRAME:
            counters["RX_OVERSIZE[%d]" % port] += 1
        elif len(frame) < MIN_FRAME:
            counters["RX_RUNT[%d]" % port] += 1
        elif rx_er:
            counters["RX_ER[%d]" % port] += 1
        elif not fcs_ok(frame):
            counters["RX_FCS_ERR[%d]" % port] += 1
        else:
            counters["RX_OVERFLOW[%d]" % port] += 1
        return counters

    def _egress(self, body, parsed, in_port, out_port, klass, counters):
        config = self.config
        if (config.sink_mask >> out_port) & 1:
            rewrite = shim.strip(body, parsed)
            if rewrite.action == shim.STRIPPED:
                counters["STACK_STRIPPED[%d]" % out_port] += 1
        else:
            record = HopRecord(config.switch_id, in_port, out_port, klass)
            rewrite = shim.push(body, record, config.hop_limit, config.max_frame, parsed)
            if rewrite.action == shim.PUSHED:
                counters["REC_PUSHED[%d]" % out_port] += 1
            elif rewrite.action == shim.SKIP_LIMIT:
                counters["SKIP_LIMIT[%d]" % out_port] += 1
            elif rewrite.action == shim.SKIP_SIZE:
                counters["SKIP_SIZE[%d]" % out_port] += 1

        data = rewrite.frame + fcs(rewrite.frame)
        mask = bytearray(len(data))
        masked = rewrite.record_offset is not None
        if masked:
            start = rewrite.record_offset
            mask[start + 3] = 0x03 if config.parity_dont_care else 0x01
            for index in range(start + 4, start + 14):
                mask[index] = 0xFF
            for index in range(len(data) - 4, len(data)):
                mask[index] = 0xFF
        counters["TX_FRAMES[%d]" % out_port] += 1
        counters["TX_BYTES[%d]" % out_port] += len(data)
        return EgressCopy(port=out_port, data=data, dont_care=bytes(mask),
                          fcs_masked=masked, action=rewrite.action,
                          record_offset=rewrite.record_offset, in_port=in_port,
                          klass=klass, switch_id=config.switch_id)

    def age(self):
        """One FDB aging period at once. Returns its counter increments."""
        removed = self.fdb.age()
        return Counter({"FDB_AGED": removed}) if removed else Counter()

    def age_set(self, set_index):
        """Aging visit of one FDB set, for a checker that follows the sweep."""
        removed = self.fdb.age_set(set_index)
        return Counter({"FDB_AGED": removed}) if removed else Counter()

    def reset_pkt(self):
        """A pkt_clk reset clears the forwarding table without FDB_AGED."""
        self.fdb.clear()


# =============================================================================
#  Reports
# =============================================================================
class ReportModel:
    """Digest reports and postcards expected for egress copies, fed in the
    order that the digest unit takes their events. Reports are unnumbered,
    as :func:`telemetry.digest_report` and :func:`telemetry.postcard` give
    them."""

    def __init__(self, postcard_period=1024):
        self.unit = TelemetryUnit()
        self.sampler = PostcardSampler(postcard_period)
        self.counters = self.unit.counters

    def set_period(self, period):
        self.sampler.period = period & 0xFFFF

    def copy(self, frame, local):
        """Reports of one copy of ``frame`` (received bytes without FCS) with
        this hop's record ``local``. Returns (verdict, postcard or None)."""
        sampled = self.sampler.sample(local.out_port)
        event = DigestEvent.from_frame(frame, local, sampled)
        verdict = self.unit.event(event)
        card = None
        if sampled:
            card = postcard(event)
            self.counters["REPORT_POSTCARD"] += 1
        return verdict, card

    def reset_core(self):
        """A core_clk reset restarts every port's sampler."""
        self.sampler.count = [0] * len(self.sampler.count)

    def reset_pkt(self):
        """A pkt_clk reset clears the flow table and both Bloom banks."""
        counters = self.unit.counters
        self.unit = TelemetryUnit()
        self.unit.counters = counters


def run(config, frames):
    """Expected results for a time-ordered list of (port, frame) pairs."""
    model = SwitchModel(config)
    return [model.receive(port, frame) for port, frame in frames]


# =============================================================================
#  Counter addresses
# =============================================================================
GLOBAL_COUNTERS = {
    "FDB_LEARN": 0x0100, "FDB_MOVE": 0x0104, "FDB_MISS": 0x0108,
    "FDB_FULL": 0x010C, "FDB_AGED": 0x0110, "ING_NOCELL": 0x0114,
    "ING_NOTREADY": 0x0118, "BAD_SHIM": 0x011C,
}
PORT_COUNTERS = {
    "RX_FRAMES": 0x00, "RX_BYTES": 0x04, "RX_FCS_ERR": 0x08, "RX_RUNT": 0x0C,
    "RX_OVERSIZE": 0x10, "RX_TRUNCATED": 0x14, "RX_OVERFLOW": 0x18,
    "TX_FRAMES": 0x1C, "TX_BYTES": 0x20, "TX_CUT": 0x24, "REC_PUSHED": 0x28,
    "STACK_STRIPPED": 0x2C, "SKIP_LIMIT": 0x30, "SKIP_SIZE": 0x34,
    "PARITY_ERR": 0x38, "CONG_DROP0": 0x3C, "CONG_DROP1": 0x40,
    "CONG_DROP2": 0x44, "CONG_DROP3": 0x48,
}


def counter_address(name):
    """Register address of a counter name such as "TX_FRAMES[2]"."""
    if "[" in name:
        base, port = name[:-1].split("[")
        return 0x1000 + 0x100 * int(port) + PORT_COUNTERS[base]
    return GLOBAL_COUNTERS[name]
