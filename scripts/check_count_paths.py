#!/usr/bin/env python3
# =============================================================================
#  check_count_paths.py   Routed grant phase count paths against their bounds
# =============================================================================
"""Usage: check_count_paths.py REPORT_JSON [--prefix u_egress.] [--ports 8]

REPORT_JSON is the report of a routed nextpnr-ecp5 run made with --report and
--detailed-timing-report. For every egress port the check reads the routed
arrival of the tx cycle count (four Gray bits) at its sampling flops
count_meta, and of the grant count (three bits) at grant_count_sample. The
arrival is nextpnr's clock-to-out plus routing, from the launching tx_clk edge.

The bounds are those of the Egress Path chapter, section 3.4. The check fails
when the report has no per-net timing, a net is missing, a net has any load
besides its one core_clk sampling flop, or an arrival is outside its bound."""
import argparse
import json
import sys

# Every core edge lies on a 2 ns grid against the tx edges. Setup and the
# resolution of the first flop take 0.5 ns, which nextpnr does not model,
# and the tx_clk and core_clk trees may differ by 0.5 ns either way (assumed,
# nextpnr gives both global nets zero delay).
GRID_NS = 2.0
SETTLE_NS = 0.5
SKEW_NS = 0.5
CORE_PERIOD_NS = 10.0

COUNT_LIMITS = (SKEW_NS, GRID_NS - SETTLE_NS - SKEW_NS)
GRANT_LIMITS = (0.0, CORE_PERIOD_NS - SETTLE_NS - SKEW_NS)

# path, bits, names of the net (the port's wire and the MAC's register), sampling flop
PATHS = [
    ("count", 4, ("u_port.tx_count_gray", "u_port.u_mac.count_gray"), "u_port.count_meta", COUNT_LIMITS),
    ("grant count", 3, ("u_port.tx_grant_count", "u_port.u_mac.grant_count"), "u_port.grant_count_sample",
     GRANT_LIMITS),
]

FLOP_INPUTS = ("M", "DI")


def clock_of(event):
    """'posedge $glbnet$core_clk' -> 'core_clk'."""
    if not event:
        return ""
    return event.split()[-1].replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def delays(endpoint):
    value = endpoint.get("delay")
    if isinstance(value, (int, float)):
        return float(value), float(value)
    if isinstance(value, list) and len(value) == 2:
        return float(value[0]), float(value[1])
    return None


def check_net(net, port_prefix, flop, limits):
    """Returns (min, max, problem) for one count bit."""
    if clock_of(net.get("event")) != "tx_clk" or net.get("port") != "Q":
        return None, None, f"driven by {net.get('driver')}.{net.get('port')} on {net.get('event')}, " \
                           "not by a tx_clk register"
    endpoints = net.get("endpoints") or []
    if len(endpoints) != 1:
        names = ", ".join(f"{e.get('cell')}.{e.get('port')}" for e in endpoints) or "none"
        return None, None, f"{len(endpoints)} loads ({names}), one sampling flop expected"
    endpoint = endpoints[0]
    cell = endpoint.get("cell", "")
    if clock_of(endpoint.get("event")) != "core_clk" or not cell.startswith(port_prefix + flop) \
            or endpoint.get("port") not in FLOP_INPUTS:
        return None, None, f"load {cell}.{endpoint.get('port')} on {endpoint.get('event')}, " \
                           f"expected the data input of {port_prefix + flop}"
    found = delays(endpoint)
    if found is None:
        return None, None, "no routed delay"
    low, high = found
    if low < limits[0] or high > limits[1]:
        return low, high, f"arrival {low:.3f} to {high:.3f} ns, bound {limits[0]:.1f} to {limits[1]:.1f} ns"
    return low, high, None


def check(report, prefix, ports):
    problems = []
    timings = report.get("detailed_net_timings")
    if not timings:
        return ["the report has no per-net timing (nextpnr needs --detailed-timing-report)"], []
    nets = {entry.get("net"): entry for entry in timings}
    rows = []
    for port in range(ports):
        port_prefix = f"{prefix}g_port[{port}]."
        for path, bits, names, flop, limits in PATHS:
            lows, highs, result = [], [], "PASS"
            for bit in range(bits):
                candidates = [f"{port_prefix}{name}[{bit}]" for name in names]
                net = next((nets[name] for name in candidates if name in nets), None)
                if net is None:
                    problems.append(f"port {port} {path} bit {bit}: no net {' or '.join(candidates)}")
                    result = "FAIL"
                    continue
                low, high, problem = check_net(net, port_prefix, flop, limits)
                if low is not None:
                    lows.append(low)
                    highs.append(high)
                if problem:
                    problems.append(f"port {port} {path} bit {bit} ({net.get('net')}): {problem}")
                    result = "FAIL"
            span = f"{min(lows):.3f} {max(highs):.3f}" if lows else "    -     -"
            rows.append(f"  {port:4d}  {path:12s} {span:>13s}  {limits[0]:4.1f} {limits[1]:4.1f}  {result}")
    return problems, rows


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--prefix", default="u_egress.")
    parser.add_argument("--ports", type=int, default=8)
    args = parser.parse_args(argv)

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"count paths: cannot read {args.report}: {error}")
        print("count paths: NOT met")
        return 1

    problems, rows = check(report, args.prefix, args.ports)
    print(args.report)
    print(f"  {'port':4s}  {'path':12s} {'arrival ns':>13s}  {'bound':>9s}  result")
    for row in rows:
        print(row)
    for text in problems:
        print(f"count paths: {text}")
    print(f"count paths: {'NOT met' if problems else 'met'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
