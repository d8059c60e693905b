# =============================================================================
#  lookup_model.py   Reference parser and forwarding table for atw_lookup
# =============================================================================

POLY = 0x1EDC6F41

TPID_VLAN = 0x8100
TYPE_SHIM = 0x88B5
TYPE_IPV4 = 0x0800
TYPE_IPV6 = 0x86DD


# ----------------------------------------------------------------------------
#  CRC-32C, MSB first, preset all ones, no reflection, no final inversion
# ----------------------------------------------------------------------------
def crc32c(data, crc=0xFFFFFFFF):
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 31) & 1) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= POLY
    return crc


def fdb_set(vid, mac):
    key = ((vid & 0xFFF) << 48) | mac
    return crc32c(key.to_bytes(8, "big")) & 0x3FF


# ----------------------------------------------------------------------------
#  Parser
# ----------------------------------------------------------------------------
class ParseResult:
    def __init__(self):
        self.tagged = False
        self.vid = 0
        self.pcp = 0
        self.da = 0
        self.sa = 0
        self.has_shim = False
        self.bad_shim = False
        self.hop_count = 0
        self.path_hash = 0xFFFFFFFF
        self.latency_sum = 0
        self.key_type = 0
        self.key = bytes(40)
        self.flow_hash = 0


def parse(frame):
    length = len(frame)

    def get(offset, size=1):
        value = 0
        for index in range(offset, offset + size):
            value = (value << 8) | (frame[index] if index < length else 0)
        return value

    result = ParseResult()
    result.da = get(0, 6)
    result.sa = get(6, 6)

    # VLAN tag
    position = 12
    ether_type = get(12, 2)
    if ether_type == TPID_VLAN:
        result.tagged = True
        tci = get(14, 2)
        result.vid = tci & 0xFFF
        result.pcp = tci >> 13
        position = 16
        ether_type = get(16, 2)

    # Shim stack
    type_position = position
    if ether_type == TYPE_SHIM:
        version = get(position + 2) >> 4
        count = get(position + 3) >> 4
        limit = get(position + 3) & 0xF
        stack_end = position + 4 + 16 * count + 2
        if version == 1 and count <= limit and length >= stack_end:
            result.has_shim = True
            result.hop_count = count
            for record in range(count):
                start = position + 4 + 16 * record
                result.path_hash = crc32c(
                    bytes(get(start + n) for n in range(3)), result.path_hash)
                result.latency_sum = (result.latency_sum +
                                      get(start + 8, 4)) & 0xFFFFFFFF
            type_position = position + 4 + 16 * count
        else:
            result.bad_shim = True
    ether_type = get(type_position, 2)
    l3 = type_position + 2

    # Flow key
    if ether_type == TYPE_IPV4:
        ihl = max(get(l3) & 0xF, 5)
        proto = get(l3 + 9)
        ports = get(l3 + 4 * ihl, 4) if proto in (6, 17) else 0
        key = (get(l3 + 12, 4).to_bytes(4, "big") +
               get(l3 + 16, 4).to_bytes(4, "big") +
               bytes([proto]) + ports.to_bytes(4, "big"))
        result.key_type = 1
    elif ether_type == TYPE_IPV6:
        next_header = get(l3 + 6)
        ports = get(l3 + 40, 4) if next_header in (6, 17) else 0
        key = (get(l3 + 8, 16).to_bytes(16, "big") +
               get(l3 + 24, 16).to_bytes(16, "big") +
               bytes([next_header]) + ports.to_bytes(4, "big"))
        result.key_type = 2
    else:
        key = (result.da.to_bytes(6, "big") + result.sa.to_bytes(6, "big") +
               ether_type.to_bytes(2, "big"))
        result.key_type = 0
    result.key = key + bytes(40 - len(key))
    result.flow_hash = crc32c(result.key)
    return result


# ----------------------------------------------------------------------------
#  Forwarding table
# ----------------------------------------------------------------------------
class Table:
    WAYS = 4

    def __init__(self):
        self.sets = {}

    def clear(self):
        self.sets = {}

    def ways(self, vid, mac):
        return self.sets.setdefault(fdb_set(vid, mac), [None] * self.WAYS)

    def find(self, vid, mac):
        for way, entry in enumerate(self.ways(vid, mac)):
            if entry and entry["vid"] == vid and entry["mac"] == mac:
                return way, entry
        return None, None

    def lookup(self, parsed, port, config):
        """Returns (dest, class, flood, learn, move, miss, full)."""
        enable = config["port_enable"]
        if parsed.tagged:
            klass = parsed.pcp >> 1
        else:
            klass = (config["default_class"] >> (2 * port)) & 3
        flood_mask = enable & ~(1 << port) & 0xFF

        # Destination sees the table before this frame's own learn
        miss = 0
        if (parsed.da >> 40) & 1:
            dest, flood = flood_mask, 1
        else:
            _, entry = self.find(parsed.vid, parsed.da)
            if entry is None:
                dest, flood, miss = flood_mask, 1, 1
            else:
                target = entry["port"]
                ok = target != port and (enable >> target) & 1
                dest, flood = (1 << target) if ok else 0, 0

        learn = move = full = 0
        if config["learn_enable"] and not (parsed.sa >> 40) & 1:
            way, entry = self.find(parsed.vid, parsed.sa)
            if entry is not None:
                if entry["port"] != port:
                    entry["port"] = port
                    move = 1
                entry["hit"] = 1
            else:
                ways = self.ways(parsed.vid, parsed.sa)
                if None in ways:
                    ways[ways.index(None)] = {"vid": parsed.vid,
                                              "mac": parsed.sa,
                                              "port": port, "hit": 1}
                    learn = 1
                else:
                    full = 1
        return dest, klass, flood, learn, move, miss, full
