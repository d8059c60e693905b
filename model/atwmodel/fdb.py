# =============================================================================
#  fdb.py   Learning and forwarding table
# =============================================================================
from dataclasses import dataclass

from .crc import crc32c

SETS = 1024
WAYS = 4


@dataclass
class FdbEntry:
    valid: bool = False
    vid: int = 0
    mac: int = 0
    port: int = 0
    hit: bool = False


def fdb_set_index(vid, mac):
    """CRC[9:0] over {4'b0, VID[11:0], MAC[47:0]}, big-endian."""
    key = ((vid & 0xFFF) << 48) | (mac & 0xFFFFFFFFFFFF)
    return crc32c(key.to_bytes(8, "big")) & (SETS - 1)


@dataclass
class Lookup:
    dest: int
    flood: bool
    hit_port: int = None


class Fdb:
    """4,096 entries, 1,024 sets of four ways, keyed by {VID, MAC}."""

    def __init__(self):
        self.sets = [[FdbEntry() for _ in range(WAYS)] for _ in range(SETS)]

    def find(self, vid, mac):
        for entry in self.sets[fdb_set_index(vid, mac)]:
            if entry.valid and entry.vid == vid and entry.mac == mac:
                return entry
        return None

    def lookup(self, vid, da, in_port, port_enable):
        """Destination mask with the ingress port removed. Zero discards."""
        flood_mask = port_enable & ~(1 << in_port) & 0xFF
        if (da >> 40) & 1:
            return Lookup(dest=flood_mask, flood=True)
        entry = self.find(vid, da)
        if entry is None:
            return Lookup(dest=flood_mask, flood=True)
        if entry.port == in_port or not (port_enable >> entry.port) & 1:
            return Lookup(dest=0, flood=False, hit_port=entry.port)
        return Lookup(dest=1 << entry.port, flood=False, hit_port=entry.port)

    def learn(self, vid, sa, in_port):
        """Returns 'hit', 'move', 'learn' or 'full'."""
        entry = self.find(vid, sa)
        if entry is not None:
            entry.hit = True
            if entry.port == in_port:
                return "hit"
            entry.port = in_port
            return "move"
        for entry in self.sets[fdb_set_index(vid, sa)]:
            if not entry.valid:
                entry.valid = True
                entry.vid = vid
                entry.mac = sa
                entry.port = in_port
                entry.hit = True
                return "learn"
        return "full"

    def age_set(self, set_index):
        """Aging visit of one set. Returns the number of entries removed."""
        removed = 0
        for entry in self.sets[set_index]:
            if not entry.valid:
                continue
            if entry.hit:
                entry.hit = False
            else:
                entry.valid = False
                removed += 1
        return removed

    def age(self):
        """Aging visit of every set. Returns the number of entries removed."""
        return sum(self.age_set(set_index) for set_index in range(SETS))

    def clear(self):
        for ways in self.sets:
            for entry in ways:
                entry.valid = False
                entry.hit = False
