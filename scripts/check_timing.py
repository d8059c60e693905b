#!/usr/bin/env python3
# =============================================================================
#  check_timing.py   Read a nextpnr log for Fmax and hold results
# =============================================================================
"""Usage: check_timing.py NEXTPNR_LOG [--expect-clocks N]

Takes the last 'Max frequency' line of every clock, which nextpnr prints after
routing, and every hold/min-time violation line. Prints one row per clock and
exits non-zero when a clock fails, a hold violation is listed, no clock is
found, the log does not show that routing finished, or a net promoted to the
global network was not routed onto one.

nextpnr-ecp5 routes a global net with a load other than a flip-flop, LUTRAM
or IOLOGIC clock pin (an EBR clock or a set/reset pin, for example) only
onto globals 0 to 7, skips such a net without a message when those are
taken, and times a global net as if it had no delay, routed or not. The
promoted nets are therefore matched to the global router's lines."""
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"Hold/min time violation")
PROMOTED = re.compile(r"promoting clock net (\S+) to global network")
# a net that packing promotes is routed as $glbnet$<net>, the output of a DCCA
# of the RTL under its own name
GLOBAL = re.compile(r"routing clock net (?:\$glbnet\$)?(\S+) using global (\d+)")


def parse(text):
    clocks = {}
    for match in FMAX.finditer(text):
        clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    holds = len(HOLD.findall(text))
    routed = ("Routing complete" in text) or ("Router2 time" in text) or ("Finished routing" in text)
    return clocks, holds, routed


def main(argv):
    if not argv:
        sys.exit(__doc__)
    path = argv[0]
    expect = None
    if "--expect-clocks" in argv:
        expect = int(argv[argv.index("--expect-clocks") + 1])
    with open(path, errors="replace") as handle:
        text = handle.read()
    clocks, holds, routed = parse(text)
    problems = []
    promoted = PROMOTED.findall(text)
    on_global = dict(GLOBAL.findall(text))
    if not promoted:
        problems.append("no global promotion lines")
    for net in promoted:
        if net not in on_global:
            problems.append(f"global net {net} was not routed onto the global network")
    print(f"global nets: {len(promoted)} promoted, {sum(net in on_global for net in promoted)} routed onto a global")
    if not routed:
        problems.append("routing did not finish")
    if not clocks:
        problems.append("no clock frequency lines")
    if expect is not None and len(clocks) != expect:
        problems.append(f"{len(clocks)} clocks timed, {expect} expected")
    print(f"{'clock':40s} {'Fmax MHz':>9s} {'target':>8s} {'slack ns':>9s} result")
    for name in sorted(clocks):
        achieved, result, target = clocks[name]
        slack = 1000.0 / target - 1000.0 / achieved
        print(f"{name:40s} {achieved:9.2f} {target:8.2f} {slack:9.3f} {result}")
        if result != "PASS":
            problems.append(f"clock {name} fails")
    print(f"hold/min-time violations listed: {holds}")
    if holds:
        problems.append(f"{holds} hold violations")
    for problem in problems:
        print(f"timing: {problem}")
    print("timing: " + ("met" if not problems else "NOT met"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
