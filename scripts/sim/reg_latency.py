#!/usr/bin/env python3
# =============================================================================
#  reg_latency.py   Register access latencies over a suite's captures
# =============================================================================
"""Usage: reg_latency.py RUN_FOLDER [--bounds FILE]

RUN_FOLDER holds one folder per case with its capture.txt, as written by
run_suite.py (build/tb/runs/short for the short suite). Only top-level cases,
whose folders hold case.json, are read, because the bridge bench answers
commands from a model of the register file. With --bounds, every figure of
each kind that the file lists must lie within its least and most values,
and a kind without figures fails (tests/cases/latency)."""
import argparse
import collections
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))

import atw_check  # noqa: E402

ROWS = [
    ("bus_other", "reg_req to reg_ack, other registers", "core cycles"),
    ("bus_counter", "reg_req to reg_ack, counters", "core cycles"),
    ("read_request", "first SLRD# to reg_req", "ns"),
    ("ack_response", "reg_ack to last response word", "ns"),
    ("pins_other", "first SLRD# to last response word, other registers", "IFCLK cycles"),
    ("pins_counter", "first SLRD# to last response word, counters", "IFCLK cycles"),
    ("queued", "queued command to first SLRD#", "IFCLK cycles"),
]


def collect(folder):
    captures = sorted(path for path in glob.glob(os.path.join(folder, "*", "capture.txt"))
                      if os.path.exists(os.path.join(os.path.dirname(path), "case.json")))
    if not captures:
        raise ValueError("no capture.txt under %s" % folder)
    samples = collections.defaultdict(list)
    for path in captures:
        name = os.path.basename(os.path.dirname(path))
        capture = atw_check.Capture(path)
        if capture.unparsed:
            raise ValueError("%s has unparsed lines, first: %s" % (path, capture.unparsed[0]))
        for kind, values in atw_check.register_latency(capture, name).items():
            samples[kind].extend(values)
    return captures, samples


def read_bounds(path):
    bounds = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in [row[0] for row in ROWS]:
                raise ValueError("%s:%d: want a kind of %s, least and most"
                                 % (path, number, ", ".join(row[0] for row in ROWS)))
            bounds.append((words[0], int(words[1]), int(words[2])))
    if not bounds:
        raise ValueError("%s lists no bounds" % path)
    return bounds


def check_bounds(samples, bounds):
    """Lines of the verdict, and whether every figure is within its bounds."""
    lines = []
    passed = True
    for kind, least, most in bounds:
        values = samples.get(kind, [])
        if not values:
            lines.append("FAIL %s: no figures, so the bound %d to %d could not be checked"
                         % (kind, least, most))
            passed = False
            continue
        outside = [(value, name) for value, name in values if not least <= value <= most]
        numbers = [value for value, _ in values]
        if outside:
            worst = max(outside, key=lambda item: abs(item[0] - (least + most) / 2.0))
            lines.append("FAIL %s: %d of %d figures outside %d to %d, such as %d in %s"
                         % (kind, len(outside), len(values), least, most, worst[0], worst[1]))
            passed = False
        else:
            lines.append("ok   %s: %d figures, %d to %d, within %d to %d"
                         % (kind, len(values), min(numbers), max(numbers), least, most))
    return passed, lines


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--bounds")
    args = parser.parse_args()
    try:
        captures, samples = collect(args.folder)
        bounds = read_bounds(args.bounds) if args.bounds else None
    except (OSError, ValueError) as error:
        print("reg_latency: %s" % error)
        return 1

    print("%d captures, %d commands abandoned or answered 0xD"
          % (len(captures), len(samples["abandoned"])))
    for kind, label, unit in ROWS:
        values = samples[kind]
        if not values:
            print("%-52s none" % label)
            continue
        numbers = [value for value, _ in values]
        worst = max(numbers)
        common = collections.Counter(numbers).most_common(3)
        names = sorted(set(name for value, name in values if value == worst))
        if len(names) > 4:
            names = names[:4] + ["and %d more" % (len(names) - 4)]
        print("%-52s %s: %d to %d over %d, most often %s, worst in %s"
              % (label, unit, min(numbers), worst, len(numbers),
                 ", ".join("%d (%d)" % item for item in common), " ".join(names)))
    if bounds is None:
        return 0
    passed, lines = check_bounds(samples, bounds)
    print("\n".join(lines))
    print("latency bounds %s" % ("met" if passed else "NOT MET"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
