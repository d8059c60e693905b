#!/usr/bin/env python3
# =============================================================================
#  pnr_seeds.py   Place and route the device on several seeds
# =============================================================================
"""Runs nextpnr-ecp5 once per seed, side by side (nextpnr uses one core), and
checks each routed log with scripts/check_timing.py, each report with
scripts/check_count_paths.py and both with scripts/check_crossings.py, and
reloads each routed design for scripts/check_io_budget.py. With
--count-routes the count flops are fixed before placement (count_place.py)
and their routes locked before routing (count_route.py). order_globals.py
lets the global nets that reach fabric pins take globals 0 to 7 before
placement. por_core, rst_core and rst_pkt
are placed on their global nets and released over fabric routing:
reset_copies.py gives each release flop its copies before nextpnr, and
reset_split.py moves the loads of each region onto one copy after placement,
so that nextpnr routes and times every release; with --resets global they
stay on their global nets, untimed, as in the trials. ebr_place.py fixes the
RX FIFO EBRs beside their pins. The first seed is the committed one, and at
least three others must follow it. A seed is met when it meets every clock
with no hold violation and its grant phase count paths are within their
bounds, and its I/O budgets and reset release pass. The release needs the
committed seed and at least one other. Every
seed is reported, and no option lets timing fail or a clock go
unconstrained."""
import argparse
import os
import subprocess
import sys
import time

DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
FLOW = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    # The static placer packed the design too tightly to route. The analytic
    # placer's density limit must stay above the LUT use: 0.7 routed the
    # image at 54 %, but at 83 % it could not be met and routing diverged.
    parser.add_argument("--placer", default="heap")
    parser.add_argument("--density", default="0.9")
    # router2 did not converge on any seed of the telemetry image at 80 % of
    # the LUTs and above, while router1 routed an 83 % placement of it.
    parser.add_argument("--router", default="router1")
    # router1 can rip the same arcs up without end on some placements; such a
    # seed is stopped and reported as not routed
    parser.add_argument("--timeout", type=float, default=5 * 3600, help="seconds a seed may take")
    # The router sees no timing on the tx_clk to core_clk count nets, so the
    # count flops are fixed by their TXC pins and their routes locked first
    parser.add_argument("--count-routes", action="store_true",
                        help="run flow/count_place.py before placement and flow/count_route.py before routing")
    # The trials of 705397e, 0271efd and 4ef9d64 kept the resets on their
    # global nets, which routes where the fabric release did not, but leaves
    # the release untimed (the I/O budget check then fails on it).
    parser.add_argument("--resets", choices=("fabric", "global"), default="fabric",
                        help="release por_core, rst_core and rst_pkt over fabric copies or keep them on their globals")
    args = parser.parse_args()
    if len(set(args.seeds)) != len(args.seeds) or len(args.seeds) < 4:
        sys.exit("pnr_seeds: the committed seed and at least three other distinct seeds are needed")

    # the release flops' copies, shared by every seed
    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.abspath(args.json)
    if args.resets == "fabric":
        netlist = os.path.join(args.out, "atwater_pnr.json")
        copies = subprocess.run([sys.executable, os.path.join(FLOW, "reset_copies.py"), args.json, netlist,
                                 "--report", os.path.join(args.out, "reset_copies.tsv")],
                                capture_output=True, text=True)
        print(copies.stdout + copies.stderr, end="")
        if copies.returncode != 0:
            sys.exit("pnr_seeds: reset_copies.py failed")

    jobs = {}
    for seed in args.seeds:
        folder = os.path.join(args.out, f"seed{seed}")
        os.makedirs(folder, exist_ok=True)
        command = ["nextpnr-ecp5", *DEVICE,
                   "--json", netlist, "--lpf", args.lpf,
                   "--placer", args.placer, "--router", args.router, "--seed", str(seed),
                   *(["--placer-heap-beta", args.density] if args.placer == "heap" else []),
                   # The analytic placer's limit of legalization attempts per
                   # cell is the cell count squared over this value, formed in
                   # a 32-bit int, which wraps from 46,341 cells on and falls
                   # back to 10,000 attempts. Zero removes the limit.
                   *(["--placer-heap-cell-placement-timeout", "0"] if args.placer == "heap" else []),
                   "--textcfg", os.path.join(folder, "atwater.config"),
                   "--report", os.path.join(folder, "report.json"),
                   "--detailed-timing-report",
                   "--placed-svg", os.path.join(folder, "placement.svg"),
                   # each reset's loads onto the copy of their region, then
                   # the placement as routed
                   *(["--pre-route", os.path.join(FLOW, "reset_split.py")] if args.resets == "fabric" else []),
                   "--pre-route", os.path.join(FLOW, "place_dump.py"),
                   # the global nets that reach fabric pins take globals 0 to 7
                   "--pre-place", os.path.join(FLOW, "order_globals.py"),
                   "--log", os.path.join(folder, "nextpnr.log")]
        if args.count_routes:
            command += ["--pre-place", os.path.join(FLOW, "count_place.py"),
                        "--pre-route", os.path.join(FLOW, "count_route.py")]
        # the RX FIFO EBRs beside their pins, on the sites the count script left
        command += ["--pre-place", os.path.join(FLOW, "ebr_place.py")]
        # each region copy's reset net as one locked tree, after the count
        # routes so that it takes none of their wires
        if args.resets == "fabric":
            command += ["--pre-route", os.path.join(FLOW, "reset_route.py")]
        # the routed design, reloaded by the I/O and reset release checks
        command += ["--write", os.path.join(folder, "routed.json")]
        with open(os.path.join(folder, "command.txt"), "w") as handle:
            handle.write(" ".join(command) + "\n")
        environment = dict(os.environ, ATW_PLACE_DUMP=os.path.join(folder, "placement.txt"),
                           ATW_GLOBAL_ORDER=os.path.join(folder, "global_order.tsv"),
                           ATW_COUNT_ROUTES=os.path.join(folder, "count_routes.txt"),
                           ATW_RESET_SPLIT=os.path.join(folder, "reset_split.tsv"),
                           ATW_RESET_ROUTES=os.path.join(folder, "reset_routes.tsv"))
        jobs[seed] = subprocess.Popen(command, stdout=subprocess.DEVNULL, env=environment,
                                      stderr=open(os.path.join(folder, "stderr.txt"), "w"))

    started = time.monotonic()
    ended = {}
    while len(ended) < len(jobs) and time.monotonic() - started < args.timeout:
        for seed, job in jobs.items():
            if seed not in ended and job.poll() is not None:
                ended[seed] = f"{job.returncode} after {(time.monotonic() - started) / 3600:.2f} h"
        time.sleep(5)
    for seed, job in jobs.items():
        if seed not in ended:
            job.kill()
            job.wait()
            ended[seed] = f"not routed, stopped after {args.timeout / 3600:.2f} h"

    results = {}
    for seed in jobs:
        code = ended[seed]
        folder = os.path.join(args.out, f"seed{seed}")
        check = subprocess.run([sys.executable, "scripts/check_timing.py",
                                os.path.join(folder, "nextpnr.log"), "--expect-clocks", "12"],
                               capture_output=True, text=True)
        paths = subprocess.run([sys.executable, "scripts/check_count_paths.py",
                                os.path.join(folder, "report.json")],
                               capture_output=True, text=True)
        crossings = subprocess.run([sys.executable, "scripts/check_crossings.py",
                                    os.path.join(folder, "nextpnr.log"),
                                    "--report", os.path.join(folder, "report.json")],
                                   capture_output=True, text=True)
        # The reload takes several GB, so the seeds are read one at a time.
        io = subprocess.run([sys.executable, "scripts/check_io_budget.py", os.path.join(folder, "io_delays.json"),
                             "--routed", os.path.join(folder, "routed.json"), "--lpf", args.lpf],
                            capture_output=True, text=True)
        with open(os.path.join(folder, "io_budget.txt"), "w") as handle:
            handle.write(io.stdout + io.stderr)
        io_lines = [line for line in io.stdout.splitlines()
                    if line.startswith(("I/O budget", "  FAILED", "check_io_budget"))]
        verdict = 0 if check.returncode == paths.returncode == crossings.returncode == io.returncode == 0 else 1
        results[seed] = (code, verdict, check.stdout + paths.stdout + crossings.stdout + "\n".join(io_lines) + "\n",
                         check.returncode, paths.returncode, crossings.returncode, io.returncode)

    lines = []
    for seed in args.seeds:
        code, _, text, timing, paths, crossings, io = results[seed]
        lines.append(f"=== seed {seed}: nextpnr exit {code}, timing {'met' if timing == 0 else 'NOT met'}, "
                     f"count paths {'met' if paths == 0 else 'NOT met'}, "
                     f"crossings {'met' if crossings == 0 else 'NOT met'}, "
                     f"I/O budgets {'met' if io == 0 else 'NOT met'} (seed{seed}/io_budget.txt)")
        lines.append(text.rstrip())
    committed = args.seeds[0]
    others = [seed for seed in args.seeds[1:] if results[seed][1] == 0]
    met = results[committed][1] == 0 and bool(others)
    lines.append(f"committed seed {committed}: {'met' if results[committed][1] == 0 else 'NOT met'}; "
                 f"other seeds met: {others or 'none'}")
    lines.append("release timing: " + ("met" if met else "NOT met"))
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary)
    print(summary, end="")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
