#!/usr/bin/env python3
# =============================================================================
#  cross_check.py   Lookup cases against the project reference model
# =============================================================================
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from atwmodel.fdb import Fdb  # noqa: E402
from atwmodel.frame import parse  # noqa: E402
from atwmodel.telemetry import path_crc  # noqa: E402

# Cases whose results do not depend on reset or aging timing
CASES = ["parse", "learn", "fullset", "sameset", "hazard", "agingload"]


def lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if not line.startswith("#")]


def frames(path):
    """Yields (config, port, frame bytes) in command order."""
    config = None
    rows = lines(path)
    index = 0
    while index < len(rows):
        row = rows[index]
        if row[0] == "C":
            config = [int(value, 16) for value in row[1:]]
        elif row[0] == "F":
            port, length, words = int(row[1], 16), int(row[2], 16), int(row[4])
            data = b""
            for word in rows[index + 1:index + 1 + words]:
                data += int(word[1], 16).to_bytes(16, "big")[::-1]
            index += words
            yield config, port, data[:length]
        index += 1


def check(name):
    base = os.path.join(ROOT, "tests", "cases", "lookup", name)
    lookups = lines(base + ".lk")
    parses = lines(base + ".pr")
    fdb = Fdb()
    errors = 0
    for number, (config, port, frame) in enumerate(frames(base + ".cmd")):
        learn_enable, _, default_class, port_enable = config
        parsed = parse(frame)
        shim = parsed.shim_good
        got = [port, parsed.flow_hash(),
               path_crc(parsed.records) if shim else 0xFFFFFFFF,
               sum(record.latency for record in parsed.records) & 0xFFFFFFFF,
               parsed.shim.hop_count if shim else 0, int(shim),
               parsed.key_type, int(parsed.shim_bad), parsed.key_block().hex()]
        want = parses[number]
        want = [int(value, 16) for value in want[:8]] + [want[8]]

        lookup = fdb.lookup(parsed.vid, parsed.da, port, port_enable)
        miss = int(lookup.flood and not parsed.da_group)
        outcome = None
        if learn_enable and not parsed.sa_group:
            outcome = fdb.learn(parsed.vid, parsed.sa, port)
        klass = ((parsed.pcp >> 1) if parsed.tagged
                 else (default_class >> (2 * port)) & 3)
        got_lookup = [lookup.dest, klass, int(lookup.flood), 0,
                      int(outcome == "learn"), int(outcome == "move"), miss,
                      int(outcome == "full")]
        want_lookup = [int(value, 16) for value in lookups[number][:8]]

        if got != want or got_lookup != want_lookup:
            errors += 1
            if errors <= 5:
                print("%s frame %d differs" % (name, number))
                print("  model %s %s" % (got_lookup, got[:8]))
                print("  cases %s %s" % (want_lookup, want[:8]))
    print("%s: %d frames, %d differ" % (name, len(lookups), errors))
    return errors == 0


def main():
    results = [check(name) for name in CASES]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
