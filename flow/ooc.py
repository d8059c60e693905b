#!/usr/bin/env python3
# =============================================================================
#  ooc.py   Out-of-context timing of every unit
# =============================================================================
"""Usage: ooc.py [--out DIR] [--seeds 1 2] [--units NAME...] [--record FILE] [--from-logs]

Every unit is synthesized alone and placed and routed out of context on each
seed, side by side, with each clock a third above its rate. The table goes to
FILE (runs/ooc.rst by default). A missing unit file, a failed synthesis or
place and route, a clock with no target or no Fmax line, and a clock below
its target are failures, and any of them makes the exit code non-zero."""
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]

# unit, its file, and whether it carries tristate pads
UNITS = [
    ("atw_rx_path",     "rtl/rx/atw_rx_path.v",          False),
    ("atw_lookup",      "rtl/lookup/atw_lookup.v",       False),
    ("atw_buffer",      "rtl/buf/atw_buffer.v",          False),
    ("atw_egress_path", "rtl/tx/atw_egress_path.v",      False),
    ("atw_bridge_top",  "rtl/bridge/atw_bridge_top.v",   True),
    ("atw_regs",        "rtl/top/atw_regs.v",            False),
    ("atw_digest_top",  "rtl/tel/atw_digest_top.v",      False),
    ("atw_tel_stage",   "rtl/tel/atw_tel_stage.v",       False),
    ("atw_report",      "rtl/tel/atw_report.v",          False),
]

# MHz, a third above each clock's rate
TARGETS = {
    "core_clk":   133,
    "tx_clk":     167,
    "rgmii_rxc":  167,
    "pkt_clk":    83,
    "bridge_clk": 133,
}

CLOCK_PORT = re.compile(r"^(\w+_clk|clk|rgmii_rxc)$")
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
ROUTED = ("Routing complete", "Router2 time", "Finished routing")


# -----------------------------------------------------------------------------
#  Log reading
# -----------------------------------------------------------------------------
def read_fmax(text):
    """Post-route Fmax per clock net, or None when routing did not finish."""
    if not any(marker in text for marker in ROUTED):
        return None
    routed = text[max(text.rfind(marker) for marker in ROUTED):]
    clocks = {}
    for match in FMAX.finditer(routed):
        clocks[match.group(1)] = float(match.group(2))
    return clocks


def clock_nets(json_path, top):
    """Clock input ports of the unit, one net name per bit."""
    with open(json_path) as handle:
        module = json.load(handle)["modules"][top]
    nets = []
    for name, port in sorted(module["ports"].items()):
        if port["direction"] != "input" or not CLOCK_PORT.match(name):
            continue
        width = len(port["bits"])
        nets += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
    return nets


def target_of(net):
    return TARGETS.get(net.split("[")[0])


# -----------------------------------------------------------------------------
#  Runs
# -----------------------------------------------------------------------------
def rtl_sources():
    with open(os.path.join(ROOT, "rtl", "files.f")) as handle:
        listed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    extra = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl", "tel", "*.v")))
    sources = [path for path in listed if not path.endswith("atwater_top.v")]
    return sources + [path for path in extra if path not in sources]


def synthesize(unit, tristate, folder):
    sources = " ".join(os.path.join(ROOT, path) for path in rtl_sources())
    includes = f"-I{ROOT}/rtl/common -I{ROOT}/rtl/lookup"
    json_path = os.path.join(folder, unit + ".json")

    # the bridge is read without SYNTHESIS so that its pads become plain
    # tristates, and its I/O registers are then timed as fabric flip-flops
    defines = "" if tristate else "-DSYNTHESIS"
    script = [
        "read_verilog -lib +/ecp5/cells_bb.v",
        f"read_verilog {defines} {includes} {sources}",
        f"hierarchy -top {unit}",
        "chtype -map IDDRX1F ooc_IDDRX1F -map ODDRX1F ooc_ODDRX1F -map DELAYG ooc_DELAYG",
        f"read_verilog {ROOT}/flow/ooc_io.v",
        f"hierarchy -top {unit}",
    ]
    if tristate:
        script += ["proc", "flatten", "tribuf -formal"]
    script += [f"synth_ecp5 -top {unit} -nowidelut -run :map_gates",
               f"techmap -map {ROOT}/flow/ccu2c_map.v",
               f"synth_ecp5 -top {unit} -nowidelut -run map_gates:"]
    if tristate:
        script += ["setattr -unset syn_useioff c:* w:*"]
    script += [f"write_json {json_path}", f"tee -q -o {folder}/stat.txt stat"]
    with open(os.path.join(folder, "synth.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    code = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "synth.log"),
                           "-s", os.path.join(folder, "synth.ys")],
                          stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.exists(json_path):
        return None
    code = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "carry_ends.py"), json_path],
                          stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    return json_path if code == 0 else None


# The static placer does not converge on the stage unit's EBR and LUT RAM
# mix (RAM overlap stays near a third), so that unit is placed by the heap
# placer, as in its own records.
PLACER = {"atw_tel_stage": "heap"}


def place_and_route(json_path, nets, folder, seed, limit, placer="static"):
    run = os.path.join(folder, f"seed{seed}")
    os.makedirs(run, exist_ok=True)
    clocks = os.path.join(run, "clocks.py")
    with open(clocks, "w") as handle:
        for net in nets:
            handle.write(f'ctx.addClock("{net}", {target_of(net)})\n')
    log = os.path.join(run, "nextpnr.log")
    command = ["nextpnr-ecp5", *DEVICE, "--json", json_path, "--out-of-context",
               "--placer", placer, "--seed", str(seed), "--pre-pack", clocks,
               "--report", os.path.join(run, "report.json"), "--log", log]
    with open(os.path.join(run, "command.txt"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    started = time.time()
    try:
        code = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                              timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return None, f"time-out after {limit:.0f} s", time.time() - started
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    fmax = read_fmax(text)
    if fmax is None:
        return None, f"nextpnr exit {code}, routing did not finish", time.time() - started
    return fmax, "", time.time() - started


def run_unit(unit, path, tristate, args, slots):
    """Rows of (clock, target, {seed: Fmax or None}, problem) for one unit."""
    if not os.path.exists(os.path.join(ROOT, path)):
        return [("none", None, {}, f"{path} does not exist")]
    folder = os.path.join(args.out, unit)
    os.makedirs(folder, exist_ok=True)
    if args.from_logs:
        json_path = os.path.join(folder, unit + ".json")
        json_path = json_path if os.path.exists(json_path) else None
    else:
        with slots:
            json_path = synthesize(unit, tristate, folder)
    if json_path is None:
        return [("none", None, {}, f"synthesis failed, see {folder}/synth.log")]
    nets = clock_nets(json_path, unit)
    if not nets:
        return [("none", None, {}, "no clock input found")]
    unknown = [net for net in nets if target_of(net) is None]
    if unknown:
        return [(net, None, {}, "clock has no target") for net in unknown]

    results = {}
    problems = {}

    def one(seed):
        if args.from_logs:
            log = os.path.join(folder, f"seed{seed}", "nextpnr.log")
            text = open(log, errors="replace").read() if os.path.exists(log) else ""
            fmax = read_fmax(text)
            results[seed] = fmax
            problems[seed] = "" if fmax is not None else "no finished route in the log"
            return
        with slots:
            fmax, problem, elapsed = place_and_route(json_path, nets, folder, seed, args.limit,
                                                     PLACER.get(unit, "static"))
        results[seed] = fmax
        problems[seed] = problem
        print(f"ooc: {unit} seed {seed} done in {elapsed:.0f} s {problem}", flush=True)

    threads = [threading.Thread(target=one, args=(seed,)) for seed in args.seeds]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # eight receive clocks share a row, the slowest of them
    groups = {}
    for net in nets:
        groups.setdefault(net.split("[")[0], []).append(net)
    rows = []
    for group, members in groups.items():
        name = group if len(members) == 1 else f"{group}[0..{len(members) - 1}], slowest"
        figures = {}
        notes = []
        for seed in args.seeds:
            if results[seed] is None:
                figures[seed] = None
                notes.append(f"seed {seed}: {problems[seed]}")
                continue
            seen = [results[seed][net] for net in members if net in results[seed]]
            if len(seen) != len(members):
                figures[seed] = None
                notes.append(f"seed {seed}: {len(members) - len(seen)} clocks without an Fmax line")
                continue
            figures[seed] = min(seen)
            if figures[seed] < target_of(members[0]):
                notes.append(f"seed {seed} below target")
        rows.append((name, target_of(members[0]), figures, ", ".join(notes)))
    return rows


# -----------------------------------------------------------------------------
#  Record
# -----------------------------------------------------------------------------
def commit_line():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT,
                          capture_output=True, text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "flow"], cwd=ROOT,
                           capture_output=True, text=True).stdout.strip()
    return head + (" with uncommitted changes in rtl/ or flow/" if dirty else "")


def table(results, seeds):
    header = ["Unit", "Clock", "Target MHz"] + [f"Seed {seed} MHz" for seed in seeds] + ["Result"]
    body = []
    for unit, rows in results:
        for clock, target, figures, problem in rows:
            cells = [unit, clock, "" if target is None else str(target)]
            cells += ["failed" if figures.get(seed) is None else f"{figures[seed]:.1f}" for seed in seeds]
            cells.append(problem or "met")
            body.append(cells)
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


def write_record(path, results, seeds, commit, elapsed):
    timing = ("The table was read from the logs of the last run" if elapsed is None
              else f"The run took {elapsed / 60:.0f} minutes")
    text = f"""Out-of-Context Unit Timing
==========================

1 Method
--------

Each unit is synthesized alone with ``synth_ecp5 -nowidelut`` from the files
of the design, with the carry map of ``flow/ccu2c_map.v`` and the chain ends
opened by ``flow/carry_ends.py``, and placed and routed by ``nextpnr-ecp5 --out-of-context
--placer static`` (the heap placer for atw_tel_stage, on which the static
placer does not converge) on the LFE5U-85F, speed grade 8, CABGA381, on seeds
{' and '.join(str(seed) for seed in seeds)} side by side. Every clock input is constrained a third above its
rate: core_clk and bridge_clk at 133 MHz, tx_clk and the receive clocks at
167 MHz, pkt_clk at 83 MHz. IDDRX1F, ODDRX1F and DELAYG can only be placed
next to a pin, so they are replaced by fabric stand-ins, and the bridge is
read without its pads. The I/O registers are therefore timed as fabric
flip-flops, and the pad paths are left to the I/O budgets.

The table is written by ``flow/ooc.py`` (``make ooc``). A missing unit file,
a failed run, a clock without a target or an Fmax line, and a clock below its
target are shown as failures.

2 Results
---------

{timing} on commit {commit}. The receive clocks of
atw_rx_path share one row, which gives the slowest of the eight. The figures
are given below.

{table(results, seeds)}
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "flow", "ooc"))
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2])
    parser.add_argument("--units", nargs="+")
    parser.add_argument("--record", default=os.path.join(ROOT, "runs", "ooc.rst"))
    parser.add_argument("--jobs", type=int, default=12, help="tool runs at once")
    parser.add_argument("--limit", type=float, default=3 * 3600, help="wall-clock limit per run, s")
    parser.add_argument("--from-logs", action="store_true",
                        help="table from the logs in --out, without running the tools")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    for tool in ("yosys", "nextpnr-ecp5"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            sys.exit(f"ooc: {tool} is missing")
    selected = [unit for unit in UNITS if not args.units or unit[0] in args.units]
    if not selected:
        sys.exit("ooc: no unit selected")

    started = time.time()
    stamp = os.path.join(args.out, "commit.txt")
    if args.from_logs:
        commit = open(stamp).read().strip() if os.path.exists(stamp) else "unknown"
    else:
        commit = commit_line()
        os.makedirs(args.out, exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(commit + "\n")
    slots = threading.Semaphore(args.jobs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(selected)) as pool:
        futures = [pool.submit(run_unit, unit, path, tristate, args, slots)
                   for unit, path, tristate in selected]
        results = [(unit, future.result()) for (unit, _, _), future in zip(selected, futures)]

    write_record(args.record, results, args.seeds, commit,
                 None if args.from_logs else time.time() - started)
    print(table(results, args.seeds))
    failed = sum(1 for _, rows in results for row in rows if row[3])
    print(f"ooc: {sum(len(rows) for _, rows in results) - failed} met, {failed} failed or missed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
