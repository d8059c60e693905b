# =============================================================================
#  telemetry.py   Flow digest table, Bloom filter and reports
# =============================================================================
"""Flow digest table, Bloom suppression, postcard sampler and report formats.

A :class:`DigestEvent` is built for every egress copy. Feed the events in
order to :meth:`TelemetryUnit.event`, which returns a :class:`Verdict` with
the digest report bytes when one is issued. Call
:meth:`TelemetryUnit.interval_end` when the Bloom interval timer expires and
:meth:`TelemetryUnit.sweep` when the flow sweep timer expires. Rotation after
8,192 inserts happens inside :meth:`TelemetryUnit.event`. Reports get their
sequence number from :class:`Sequencer` at admission.
"""
from collections import Counter
from dataclasses import dataclass, field

from .crc import crc32c
from .frame import KEY_IPV6, HopRecord, key_block, parse

MASK32 = 0xFFFFFFFF

# =============================================================================
#  Sizes
# =============================================================================
TABLES = 2
FLOW_SETS = 2048
FLOW_WAYS = 4
AGE_FRESH = 3
AGE_EVICTABLE = 1

BLOOM_BANKS = 2
BLOOM_PARTITIONS = 8
PARTITION_BITS = 16384
ROTATE_INSERTS = 8192

BIN_FLOOR = 1024
BIN_MAX = 63
BAND_SHIFT = 4

REPORT_MARKER = 0xA5
TYPE_DIGEST = 1
TYPE_POSTCARD = 2
BLOCK_BYTES = 32
MAX_REPORT_BYTES = 128

FLAG_NEW = 0x1
FLAG_NO_ENTRY = 0x2
FLAG_BAD_SHIM = 0x4
FLAG_RESTART = 0x1


# =============================================================================
#  Latency quantization
# =============================================================================
def quantize(latency):
    """Bin of a total latency in ns. Four bins per octave from 1,024 ns."""
    if latency < BIN_FLOOR:
        return 0
    exponent = latency.bit_length() - 1
    mantissa = (latency >> (exponent - 2)) & 0x3
    return min(BIN_MAX, 1 + 4 * (exponent - 10) + mantissa)


def bin_floor(latency_bin):
    """Lowest latency in ns that falls in ``latency_bin``."""
    if latency_bin == 0:
        return 0
    exponent = 10 + (latency_bin - 1) // 4
    mantissa = (latency_bin - 1) % 4
    return (4 + mantissa) << (exponent - 2)


def band(latency):
    """Bins touched by latency +/- latency/16, as (low, high)."""
    spread = latency >> BAND_SHIFT
    return quantize(latency - spread), quantize(min(MASK32, latency + spread))


def total_latency(upstream, local):
    """Sum of upstream and local hop latencies, modulo 2^32."""
    return (local.latency + sum(record.latency for record in upstream)) & MASK32


# =============================================================================
#  Hashes
# =============================================================================
def path_crc(upstream):
    """CRC over the three-byte path elements of the arriving stack."""
    data = b"".join(record.path_element() for record in upstream)
    return crc32c(data)


def digest(path, local, latency_bin):
    """CRC[15:0] over {path CRC, local path element, bin}."""
    data = path.to_bytes(4, "big") + local.path_element() + bytes([latency_bin])
    return crc32c(data) & 0xFFFF


def table_hash(flow_hash, port):
    """CRC over {flow hash, egress port}."""
    return crc32c(flow_hash.to_bytes(4, "big") + bytes([port]))


def table_slots(flow_hash, port):
    """((set, tag) in table 0, (set, tag) in table 1)."""
    value = table_hash(flow_hash, port)
    set0 = value & 0x7FF
    tag0 = (value >> 11) & 0x3FFFF
    set1 = (value >> 11) & 0x7FF
    tag1 = ((value >> 22) << 8) | (value & 0xFF)
    return (set0, tag0), (set1, tag1)


def bloom_key(flow_hash, port, digest_value):
    return flow_hash.to_bytes(4, "big") + bytes([port]) + digest_value.to_bytes(2, "big")


def bloom_indices(flow_hash, port, digest_value):
    """Bit index in each of the eight partitions, by double hashing."""
    value = crc32c(bloom_key(flow_hash, port, digest_value))
    first = value & 0x3FFF
    step = value >> 18
    return [(first + index * step) & 0x3FFF for index in range(BLOOM_PARTITIONS)]


# =============================================================================
#  Bloom filter
# =============================================================================
class BloomFilter:
    """Two banks of eight 16 Kbit partitions, one hash per partition."""

    def __init__(self, rotate_inserts=ROTATE_INSERTS):
        self.banks = [[bytearray(PARTITION_BITS) for _ in range(BLOOM_PARTITIONS)]
                      for _ in range(BLOOM_BANKS)]
        self.active = 0
        self.inserts = 0
        self.rotate_inserts = rotate_inserts
        self.rotations = 0

    def bank_holds(self, bank, indices):
        partitions = self.banks[bank]
        return all(partitions[part][index] for part, index in enumerate(indices))

    def test(self, indices):
        return any(self.bank_holds(bank, indices) for bank in range(BLOOM_BANKS))

    def insert(self, indices):
        """Insert into the active bank. True when this insert rotated."""
        partitions = self.banks[self.active]
        for part, index in enumerate(indices):
            partitions[part][index] = 1
        self.inserts += 1
        if self.inserts >= self.rotate_inserts:
            self.rotate()
            return True
        return False

    def rotate(self):
        """Clear the older bank and make it active."""
        self.active ^= 1
        for partition in self.banks[self.active]:
            partition[:] = bytes(PARTITION_BITS)
        self.inserts = 0
        self.rotations += 1


# =============================================================================
#  Flow table
# =============================================================================
@dataclass
class FlowEntry:
    age: int = 0
    tag: int = 0
    digest: int = 0


class FlowTable:
    """Two tables of 2,048 sets of four ways. Age zero marks a free way."""

    def __init__(self):
        self.tables = [[[FlowEntry() for _ in range(FLOW_WAYS)] for _ in range(FLOW_SETS)]
                       for _ in range(TABLES)]

    def find(self, slots):
        for table, (set_index, tag) in enumerate(slots):
            for way, entry in enumerate(self.tables[table][set_index]):
                if entry.age and entry.tag == tag:
                    return table, way, entry
        return None

    def allocate(self, slots, digest_value):
        """Returns (table, way, evicted) or None when no way can be taken."""
        ways0 = self.tables[0][slots[0][0]]
        ways1 = self.tables[1][slots[1][0]]
        used0 = sum(1 for entry in ways0 if entry.age)
        used1 = sum(1 for entry in ways1 if entry.age)
        order = (0, 1) if used0 <= used1 else (1, 0)

        # free way in the less full set
        for table in order:
            for way, entry in enumerate(self.tables[table][slots[table][0]]):
                if not entry.age:
                    self._write(entry, slots[table][1], digest_value)
                    return table, way, False

        # idle way among the eight candidates
        best = None
        for table in (0, 1):
            for way, entry in enumerate(self.tables[table][slots[table][0]]):
                if entry.age <= AGE_EVICTABLE and (best is None or entry.age < best[2].age):
                    best = (table, way, entry)
        if best is None:
            return None
        self._write(best[2], slots[best[0]][1], digest_value)
        return best[0], best[1], True

    @staticmethod
    def _write(entry, tag, digest_value):
        entry.age = AGE_FRESH
        entry.tag = tag
        entry.digest = digest_value

    def sweep(self):
        """Age every entry by one. Returns the number of entries freed."""
        freed = 0
        for table in self.tables:
            for ways in table:
                for entry in ways:
                    if entry.age:
                        entry.age -= 1
                        if not entry.age:
                            freed += 1
        return freed

    def occupancy(self):
        return sum(1 for table in self.tables for ways in table for entry in ways if entry.age)


# =============================================================================
#  Events and verdicts
# =============================================================================
@dataclass
class DigestEvent:
    """One egress copy, as the rewrite unit sees it.

    ``upstream`` holds the records of the arriving stack, newest first (empty
    for a bad shim). ``local`` is this hop's record with its real timing
    fields, built whether it is pushed, skipped or the stack is stripped.
    """
    key_type: int
    key_bytes: bytes
    flow_hash: int
    port: int
    upstream: list
    local: HopRecord
    bad_shim: bool = False
    sampled: bool = False

    @classmethod
    def from_frame(cls, frame, local, sampled=False):
        """Event for an egress copy of ``frame`` (bytes without FCS, as it
        arrived at the rewrite unit) with this hop's record ``local``."""
        parsed = parse(frame)
        upstream = [] if parsed.shim_bad else list(parsed.records)
        return cls(key_type=parsed.key_type, key_bytes=parsed.key_bytes,
                   flow_hash=parsed.flow_hash(), port=local.out_port,
                   upstream=upstream, local=local, bad_shim=parsed.shim_bad,
                   sampled=sampled)


@dataclass
class Verdict:
    """Outcome of one digest event.

    ``change`` is true on a miss or a changed digest. ``suppressed`` is true
    when the Bloom test found the new key. ``report`` holds the unnumbered
    report bytes when one is issued, else None.
    """
    change: bool
    suppressed: bool
    digest: int
    latency_bin: int
    report: bytes = None
    hit: bool = False
    allocated: bool = False
    evicted: bool = False
    no_room: bool = False


# =============================================================================
#  Digest unit
# =============================================================================
class TelemetryUnit:
    def __init__(self, rotate_inserts=ROTATE_INSERTS, hysteresis=True):
        self.table = FlowTable()
        self.bloom = BloomFilter(rotate_inserts)
        self.hysteresis = hysteresis
        self.counters = Counter()

    def event(self, event):
        self.counters["DIGEST_EVENTS"] += 1
        path = path_crc(event.upstream)
        latency = total_latency(event.upstream, event.local)
        latency_bin = quantize(latency)
        new_digest = digest(path, event.local, latency_bin)
        slots = table_slots(event.flow_hash, event.port)
        found = self.table.find(slots)

        # unchanged within the hysteresis band
        if found is not None:
            entry = found[2]
            entry.age = AGE_FRESH
            low, high = band(latency) if self.hysteresis else (latency_bin, latency_bin)
            if entry.digest in (digest(path, event.local, low), digest(path, event.local, high)):
                return Verdict(change=False, suppressed=False, digest=entry.digest,
                               latency_bin=latency_bin, hit=True)

        # change, Bloom test
        indices = bloom_indices(event.flow_hash, event.port, new_digest)
        if self.bloom.test(indices):
            self.counters["REPORT_SUPPRESSED"] += 1
            return Verdict(change=True, suppressed=True, digest=new_digest,
                           latency_bin=latency_bin, hit=found is not None)

        # report and record it
        verdict = Verdict(change=True, suppressed=False, digest=new_digest,
                          latency_bin=latency_bin, hit=found is not None)
        if found is not None:
            found[2].digest = new_digest
        else:
            placed = self.table.allocate(slots, new_digest)
            if placed is None:
                verdict.no_room = True
                self.counters["FLOW_NOROOM"] += 1
            else:
                verdict.allocated = True
                verdict.evicted = placed[2]
                self.counters["FLOW_NEW"] += 1
                if placed[2]:
                    self.counters["FLOW_EVICT"] += 1
        if self.bloom.insert(indices):
            self.counters["BLOOM_ROTATE"] += 1
        flags = 0
        if found is None:
            flags |= FLAG_NEW
        if verdict.no_room:
            flags |= FLAG_NO_ENTRY
        if event.bad_shim:
            flags |= FLAG_BAD_SHIM
        verdict.report = digest_report(event, latency_bin, flags)
        self.counters["REPORT_DIGEST"] += 1
        return verdict

    def peek(self, event, swept=False, rotated=False):
        """Outcome of ``event`` without changing any state, as (issued,
        report flags). ``swept`` and ``rotated`` give the outcome as if a
        sweep or a timer rotation had come just before the event, which a
        checker needs where the Limits leave that order open."""
        path = path_crc(event.upstream)
        latency = total_latency(event.upstream, event.local)
        new_digest = digest(path, event.local, quantize(latency))
        slots = table_slots(event.flow_hash, event.port)
        drop = 1 if swept else 0
        found = None
        for table, (set_index, tag) in enumerate(slots):
            for entry in self.table.tables[table][set_index]:
                if entry.age - drop > 0 and entry.tag == tag:
                    found = entry
        if found is not None:
            low, high = band(latency) if self.hysteresis else (quantize(latency),) * 2
            if found.digest in (digest(path, event.local, low), digest(path, event.local, high)):
                return False, 0
        indices = bloom_indices(event.flow_hash, event.port, new_digest)
        banks = [self.bloom.active] if rotated else range(BLOOM_BANKS)
        if any(self.bloom.bank_holds(bank, indices) for bank in banks):
            return False, 0
        flags = 0
        if found is None:
            flags |= FLAG_NEW
            room = any(entry.age - drop <= AGE_EVICTABLE
                       for table, (set_index, _) in enumerate(slots)
                       for entry in self.table.tables[table][set_index])
            if not room:
                flags |= FLAG_NO_ENTRY
        if event.bad_shim:
            flags |= FLAG_BAD_SHIM
        return True, flags

    def interval_end(self):
        """Bloom interval timer expiry: rotate the banks."""
        self.bloom.rotate()
        self.counters["BLOOM_ROTATE"] += 1

    def sweep(self):
        """Flow sweep timer expiry: age every entry once."""
        freed = self.table.sweep()
        self.counters["FLOW_AGED"] += freed
        return freed


# =============================================================================
#  Reports
# =============================================================================
def key_field(key_type, key_bytes):
    """Flow key padded to 16 bytes, or 40 for IPv6."""
    size = 40 if key_type == KEY_IPV6 else 16
    return key_block(key_bytes)[:size]


def _blocks(body):
    blocks = (len(body) + BLOCK_BYTES - 1) // BLOCK_BYTES
    padded = body + bytes(blocks * BLOCK_BYTES - len(body))
    return blocks, padded


def _frame_report(report_type, word2, local, key, tail=b""):
    body = bytes(8) + word2 + local.to_bytes() + key + tail
    blocks, padded = _blocks(body)
    assert blocks <= MAX_REPORT_BYTES // BLOCK_BYTES
    head = bytes([REPORT_MARKER, report_type, 0, blocks * BLOCK_BYTES // 4])
    return head + padded[4:]


def digest_report(event, latency_bin, flags):
    """Digest report without its sequence number (word 1 is zero)."""
    word2 = bytes([event.key_type, (len(event.upstream) << 4) | flags, latency_bin, 0])
    path = b"".join(record.path_element() + b"\x00" for record in event.upstream)
    return _frame_report(TYPE_DIGEST, word2, event.local,
                         key_field(event.key_type, event.key_bytes), path)


def postcard(event):
    """Postcard without its sequence number (word 1 is zero)."""
    word2 = bytes([event.key_type, len(event.upstream) << 4, 0, 0])
    return _frame_report(TYPE_POSTCARD, word2, event.local,
                         key_field(event.key_type, event.key_bytes))


@dataclass
class ParsedReport:
    report_type: int
    flags: int
    blocks: int
    sequence: int
    key_type: int
    hop_count: int
    report_flags: int
    latency_bin: int
    local: HopRecord
    key: bytes
    path: list = field(default_factory=list)


def parse_report(data):
    """Decode a numbered report, as the host sees it."""
    data = bytes(data)
    if data[0] != REPORT_MARKER:
        raise ValueError("no report marker")
    blocks = data[3] * 4 // BLOCK_BYTES
    key_type = data[8]
    hop_count = data[9] >> 4
    key_size = 40 if key_type == KEY_IPV6 else 16
    key = data[28:28 + key_size]
    path = []
    report_type = data[1]
    if report_type == TYPE_DIGEST:
        start = 28 + key_size
        for index in range(hop_count):
            element = data[start + 4 * index:start + 4 * index + 4]
            path.append((int.from_bytes(element[0:2], "big"), element[2] >> 4, element[2] & 0xF))
    return ParsedReport(report_type=report_type, flags=data[2], blocks=blocks,
                        sequence=int.from_bytes(data[4:8], "big"), key_type=key_type,
                        hop_count=hop_count, report_flags=data[9] & 0xF,
                        latency_bin=data[10], local=HopRecord.from_bytes(data[12:28]),
                        key=key, path=path)


# =============================================================================
#  Numbering and sampling
# =============================================================================
class Sequencer:
    """Numbers reports at admission. A dropped report uses its number."""

    def __init__(self):
        self.next = 0
        self.restart = True

    def admit(self, report, accepted=True):
        """Numbered report bytes, or None when the report was dropped."""
        number = self.next
        self.next = (self.next + 1) & MASK32
        if not accepted:
            return None
        data = bytearray(report)
        data[4:8] = number.to_bytes(4, "big")
        if self.restart:
            data[2] |= FLAG_RESTART
            self.restart = False
        return bytes(data)


class PostcardSampler:
    """One copy in ``period`` per egress port, starting with the first."""

    def __init__(self, period=1024, ports=8):
        self.period = period
        self.count = [0] * ports

    def sample(self, port):
        if not self.period:
            return False
        taken = self.count[port] == 0
        self.count[port] = (self.count[port] + 1) % self.period
        return taken
