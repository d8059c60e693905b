#!/usr/bin/env python3
# =============================================================================
#  check_selftest.py   The checker on a made-up capture and its faults
# =============================================================================
import copy
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(__file__))

import atw_case  # noqa: E402
import atw_check  # noqa: E402
from atwmodel.crc import fcs  # noqa: E402
from atwmodel.switch import SwitchModel  # noqa: E402

CASE = """
case checker_selftest
counter RX_FRAMES[0] TX_FRAMES[1] TX_FRAMES[2] FDB_LEARN
frame 1 at 1 len 64 da ff:ff:ff:ff:ff:ff sa 02:00:00:00:00:02
frame 0 at 3 len 64 da 02:00:00:00:00:02 sa 02:00:00:00:00:01
frame 0 at 4 len 200 shim 2 8 da 02:00:00:00:00:02 sa 02:00:00:00:00:01
frame 0 at 5 len 300 da 02:00:00:00:00:02 sa 02:00:00:00:00:01
end
"""


def make_capture(case, directory):
    """A capture that a correct switch would produce for the case."""
    model = SwitchModel()
    lines = []
    counters = {}
    tx = {}
    for frame in case.frames:
        rx_time = frame.at_us * 1000.0 + 100.0
        lines.append("RXS %d %d %.3f" % (frame.port, frame.id, rx_time))
        lines.append("RXE %d %d %.3f ok %d" % (frame.port, frame.id, rx_time + 600.0, frame.length))
        result = model.receive(frame.port, frame.wire())
        for name, value in result.counters.items():
            counters[name] = counters.get(name, 0) + value
        for egress in result.copies:
            data = bytearray(egress.data)
            tx_time = rx_time + 1500.0 + 37.0 * egress.port
            if egress.record_offset is not None:
                start = egress.record_offset
                data[start + 4:start + 8] = int(rx_time + 5000).to_bytes(4, "big")
                data[start + 8:start + 12] = int(round(tx_time - rx_time)).to_bytes(4, "big")
                data[-4:] = fcs(bytes(data[:-4]))
            tx.setdefault(egress.port, []).append((tx_time, bytes(data)))
    for port, frames in tx.items():
        for index, (time, data) in enumerate(frames):
            lines.append("TXF %d %.3f %d 1 0 0 %d %s" % (port, time, len(data), index, data.hex()))
    for name in case.counters:
        lines.append("CTR %s %d 0" % (name, counters.get(name, 0)))
    lines.append("END 9000.000 0")
    with open(os.path.join(directory, "capture.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def verdict(directory, lines):
    with open(os.path.join(directory, "capture.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    checker = atw_check.Checker(directory)
    return checker.run(), checker.failures


def mutate_tx(lines, port, which, change):
    result = copy.copy(lines)
    seen = 0
    for index, line in enumerate(result):
        words = line.split()
        if words[0] == "TXF" and int(words[1]) == port:
            if seen == which:
                result[index] = change(words)
                break
            seen += 1
    return result


def flip_byte(words):
    data = bytearray.fromhex(words[8])
    data[30] ^= 0x10
    data[-4:] = fcs(bytes(data[:-4]))
    return " ".join(words[:8] + [data.hex()])


def late(words):
    return " ".join(words[:2] + ["%.3f" % (float(words[2]) + 15.0)] + words[3:])


def main():
    directory = tempfile.mkdtemp(prefix="atw_check_")
    path = os.path.join(directory, "case.case")
    with open(path, "w") as handle:
        handle.write(CASE)
    case = atw_case.Case(path)
    case.write(directory)
    good = make_capture(case, directory)

    tx_lines = [line for line in good if line.startswith("TXF 1 ")]
    swapped = [line for line in good if not line.startswith("TXF 1 ")] + \
        [tx_lines[0], tx_lines[2], tx_lines[1]]
    faults = {
        "good capture": (good, True),
        "payload byte changed": (mutate_tx(good, 1, 1, flip_byte), False),
        "frame missing": ([line for line in good if line != tx_lines[2]], False),
        "hop latency 15 ns off": (mutate_tx(good, 1, 2, late), False),
        "flow out of order": (swapped, False),
        "counter wrong": ([line.replace("CTR TX_FRAMES[1] 3", "CTR TX_FRAMES[1] 4") for line in good],
                          False),
        "no END line": ([line for line in good if not line.startswith("END")], False),
        "testbench error": (good + ["ERR 10.0 phy1 made-up fault"], False),
    }
    problems = 0
    for name, (lines, expected) in faults.items():
        passed, failures = verdict(directory, lines)
        ok = passed == expected
        problems += 0 if ok else 1
        print("%-4s %-22s checker %s%s" % ("ok" if ok else "BAD", name,
                                           "passes" if passed else "fails",
                                           "" if passed else ": " + failures[0][:60]))
    print("CHECKER SELFTEST %s" % ("PASS" if problems == 0 else "FAIL"))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
