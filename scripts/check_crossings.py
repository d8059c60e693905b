#!/usr/bin/env python3
# =============================================================================
#  check_crossings.py   Routed clock-crossing delays against their bounds
# =============================================================================
"""Usage: check_crossings.py NEXTPNR_LOG [NEXTPNR_LOG ...] [--report REPORT_JSON ...]

nextpnr prints, after routing, the critical path of every pair of clocks that
has a path between them. That path is the longest of the pair, so when it is
within the bound of its destination clock every crossing of the pair is. The
bounds are those of the clock and reset plan: one destination period at the
closure target for core_clk and bridge_clk (7.5 ns), the pkt_clk bound of the
lookup and buffer chapters (12 ns) and one period at 125 MHz for tx_clk and
the receive clocks (8 ns). Paths to or from '<async>' are pin paths, which the
I/O budgets cover, and are listed but not judged.

A Gray pointer is bounded by one period of the faster side at its closure
target, which is tighter than the destination's bound only from core_clk into
pkt_clk (7.5 ns). The pair's longest path hides the pointers whenever another
path of the pair is longer, so they are read per net from the routed report
of the same run (nextpnr --report with --detailed-timing-report), given once
per log in the same order: every pkt_clk load of a source that a gray row of
the crossing list names from core_clk to pkt_clk must arrive within 7.5 ns,
and every such row must match a routed net. Without a report the pair's
longest path itself is held to 7.5 ns.

The check fails when a log has no cross-domain report, a report cannot be
read or has no per-net timing, a clock is not known, a gray row matches no
net, or a delay exceeds its bound.

The tx cycle counts and grant counts of the egress ports have tighter
bounds of their own and are checked net by net in the routed report by
check_count_paths.py."""
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BOUND_NS = {
    "core_clk":   7.5,
    "bridge_clk": 7.5,
    "pkt_clk":    12.0,
    "tx_clk":     8.0,
    "rx_clk":     8.0,
}

# Gray pointer pairs whose faster side is not the destination
GRAY_BOUND_NS = {
    ("core_clk", "pkt_clk"): 7.5,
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
    """List of (from, to, delay, first source) per report."""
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


# -----------------------------------------------------------------------------
#  Gray pointers, per net
# -----------------------------------------------------------------------------
def gray_rows(path):
    """(signal, from, to, source pattern) of every gray row of the crossing
    list on a pair of GRAY_BOUND_NS."""
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 7 and fields[0] == "row" and fields[2] == "gray" and \
                    (fields[3], fields[4]) in GRAY_BOUND_NS:
                rows.append((fields[1], fields[3], fields[4], re.compile(fields[6])))
    return rows


def arrival(endpoint):
    value = endpoint.get("delay")
    if isinstance(value, (int, float)):
        return float(value)
    if isinstance(value, list) and len(value) == 2:
        return float(max(value))
    return None


def check_gray(report_path, rows):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return [f"cannot read {report_path}: {error}"]
    timings = report.get("detailed_net_timings")
    if not timings:
        return [f"{report_path} has no per-net timing (nextpnr needs --detailed-timing-report)"]

    problems = []
    print(f"{report_path}")
    print(f"  {'Gray pointer':32s} {'from':9s} {'to':9s} {'loads':>5s} {'worst ns':>9s} {'bound':>6s} result")
    for signal, start, end, source in rows:
        bound = GRAY_BOUND_NS[(start, end)]
        loads = []
        for net in timings:
            if clock_name(net.get("event") or "<async>")[0] != start:
                continue
            if not (source.search(net.get("net", "")) or source.search(net.get("driver", ""))):
                continue
            for endpoint in net.get("endpoints") or []:
                if clock_name(endpoint.get("event") or "<async>")[0] == end:
                    loads.append((net.get("net"), endpoint.get("cell"), arrival(endpoint)))
        if not loads:
            problems.append(f"gray row '{signal}': no routed net from {start} into {end}")
            print(f"  {signal:32s} {start:9s} {end:9s} {0:5d} {'-':>9s} {bound:6.1f} MISSING")
            continue
        result = "PASS"
        for net, cell, delay in loads:
            if delay is None:
                problems.append(f"gray row '{signal}': no routed delay on {net} -> {cell}")
                result = "FAIL"
            elif delay > bound:
                problems.append(f"gray row '{signal}': {net} -> {cell} arrives at {delay:.2f} ns, "
                                f"over {bound} ns")
                result = "FAIL"
        worst = max((delay for _, _, delay in loads if delay is not None), default=None)
        shown = f"{worst:9.2f}" if worst is not None else f"{'-':>9s}"
        print(f"  {signal:32s} {start:9s} {end:9s} {len(loads):5d} {shown} {bound:6.1f} {result}")
    return problems


# -----------------------------------------------------------------------------
#  Clock pairs, from the log
# -----------------------------------------------------------------------------
def check(path, per_net):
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
            note = ""
            if (start_kind, end_kind) in GRAY_BOUND_NS and not per_net:
                bound = GRAY_BOUND_NS[(start_kind, end_kind)]
                note = " (Gray pointer bound, no per-net report)"
            result = "PASS" if delay <= bound else "FAIL"
            if result == "FAIL":
                problems.append(f"{start_name} -> {end_name}: {delay:.2f} ns over {bound} ns{note}")
            bound = f"{bound:.1f}"
        print(f"  {start_name:24s} {end_name:24s} {delay:9.2f} {bound:>6s} {result:7s} {first}")
    return problems


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][len("Usage: "):])
    parser.add_argument("logs", nargs="*")
    parser.add_argument("--report", action="append", default=[])
    parser.add_argument("--crossings", default=os.path.join(ROOT, "flow", "crossings.tsv"))
    args = parser.parse_args(argv)
    if not args.logs:
        sys.exit(__doc__)
    if args.report and len(args.report) != len(args.logs):
        sys.exit(f"check_crossings: {len(args.logs)} logs and {len(args.report)} reports, one report per log")

    problems = []
    rows = []
    if args.report:
        try:
            rows = gray_rows(args.crossings)
        except OSError as error:
            problems.append(f"cannot read {args.crossings}: {error}")
        if not rows:
            problems.append(f"{args.crossings}: no gray row from core_clk into pkt_clk")
    for index, path in enumerate(args.logs):
        problems += [f"{path}: {text}" for text in check(path, bool(args.report))]
        if args.report:
            problems += [f"{args.report[index]}: {text}" for text in check_gray(args.report[index], rows)]
    for text in problems:
        print(f"crossings: {text}")
    print(f"crossings: {'NOT met' if problems else 'met'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
