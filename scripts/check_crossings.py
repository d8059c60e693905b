#!/usr/bin/env python3
# =============================================================================
#  check_crossings.py   Routed clock-crossing delays against their bounds
# =============================================================================
"""Usage: check_crossings.py NEXTPNR_LOG [NEXTPNR_LOG ...]

nextpnr prints, after routing, the critical path of every pair of clocks that
has a path between them. That path is the longest of the pair, so when it is
within the bound of its destination clock every crossing of the pair is. The
bounds are those of the clock and reset plan: one destination period at the
closure target for core_clk and bridge_clk (7.5 ns), the pkt_clk bound of the
lookup and buffer chapters (12 ns) and one period at 125 MHz for tx_clk and
the receive clocks (8 ns). Paths to or from '<async>' are pin paths, which the
I/O budgets cover, and are listed but not judged. The check fails when a log
has no cross-domain report, a report cannot be read, a clock is not known, or
a delay exceeds its bound.

The tx cycle counts and grant counts of the egress ports have tighter
bounds of their own and are checked net by net in the routed report by
check_count_paths.py."""
import re
import sys

BOUND_NS = {
    "core_clk":   7.5,
    "bridge_clk": 7.5,
    "pkt_clk":    12.0,
    "tx_clk":     8.0,
    "rx_clk":     8.0,
}

HEADER = re.compile(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)':")
TOTAL = re.compile(r"^Info:\s+\S+\s+[-\d.]+\s+([-\d.]+)\s")
SOURCE = re.compile(r"Source (\S+)")


def clock_name(edge):
    """'posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN' -> ('rx_clk', 'rgmii_rxc[3]')."""
    if edge == "<async>":
        return "async", "<async>"
    name = edge.split()[-1].replace("$glbnet$", "")
    name = name.replace("$TRELLIS_IO_IN", "")
    if name.startswith("rgmii_rxc["):
        return "rx_clk", name
    return name, name


def parse(text):
    """List of (from, to, delay, first source, last sink) per report."""
    reports = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        match = HEADER.search(lines[index])
        if not match:
            index += 1
            continue
        start, end = match.group(1), match.group(2)
        delay = None
        first = None
        index += 1
        while index < len(lines) and lines[index].startswith("Info:") and \
                not HEADER.search(lines[index]) and lines[index].strip() != "Info:":
            line = lines[index]
            found = TOTAL.match(line)
            if found:
                delay = float(found.group(1))
                if first is None:
                    source = SOURCE.search(line)
                    first = source.group(1) if source else "?"
            if re.search(r"ns logic, [\d.]+ ns routing", line):
                index += 1
                break
            index += 1
        reports.append((start, end, delay, first))
    return reports


def check(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    reports = parse(text)
    problems = []
    if not reports:
        problems.append("no cross-domain path report")
    print(f"{path}")
    print(f"  {'from':24s} {'to':24s} {'delay ns':>9s} {'bound':>6s} result  source")
    for start, end, delay, first in reports:
        start_kind, start_name = clock_name(start)
        end_kind, end_name = clock_name(end)
        if delay is None:
            problems.append(f"unreadable report {start} -> {end}")
            continue
        if "async" in (start_kind, end_kind):
            result, bound = "pin", "-"
        elif end_kind not in BOUND_NS:
            problems.append(f"no bound for destination clock {end_name}")
            result, bound = "UNKNOWN", "-"
        else:
            bound = BOUND_NS[end_kind]
            result = "PASS" if delay <= bound else "FAIL"
            if result == "FAIL":
                problems.append(f"{start_name} -> {end_name}: {delay:.2f} ns over {bound} ns")
            bound = f"{bound:.1f}"
        print(f"  {start_name:24s} {end_name:24s} {delay:9.2f} {bound:>6s} {result:7s} {first}")
    return problems


def main(argv):
    if not argv:
        sys.exit(__doc__)
    problems = []
    for path in argv:
        problems += [f"{path}: {text}" for text in check(path)]
    for text in problems:
        print(f"crossings: {text}")
    print(f"crossings: {'NOT met' if problems else 'met'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
