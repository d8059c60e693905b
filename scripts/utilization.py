#!/usr/bin/env python3
# =============================================================================
#  utilization.py   Device and per-unit use from the yosys statistics
# =============================================================================
"""Usage: utilization.py STAT_FILE [--units UNITS_STAT TOP_JSON] [--report FILE]

Reads the `stat` output of the whole-design synthesis and prints LUT, FF and
EBR use against the LFE5U-85F. With --units it also reads the statistics of
the synthesis kept in hierarchy and the cells of its top module, and gives
the counts of every top-level instance against the estimate table of the
requirements. --report writes the same text to FILE. Exits non-zero when a
report has no cell table, a count cannot be read, an instance has no module
statistics, the design does not fit, or it uses more than 207 EBR."""
import argparse
import json
import re
import sys

DEVICE_LUTS = 83640
DEVICE_EBR = 208
# One EBR stays free for the link-utilization extension (Resource Budgets).
EBR_CEILING = 207
PLAN_LUTS = 51900
PLAN_EBR = 184

# LUT4 equivalents of each cell that occupies slice LUTs
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2, "L6MUX21": 0, "PFUMX": 0}
EBR_CELLS = ("DP16KD", "PDPW16KD")

# instances one level down that get a row of their own
DETAIL = {"atw_regs": ["u_stats"], "atw_lookup": ["u_parser", "u_table"]}

# estimate rows of the requirements: name, LUTs, RAMs, top-level modules
ESTIMATES = [
    ("RGMII MAC, FIFOs, counters (8)",            16000, 16, ["atw_rx_path"]),
    ("Parser, flow key, hashing, learning table",  6000, 16, ["atw_lookup"]),
    ("Shared buffer, queue manager, scheduler",    5000, 56, ["atw_buffer"]),
    ("Egress rewrite, timestamp, depth (8)",      14400,  8, ["atw_egress_path"]),
    ("Digest change detector, Bloom suppression",  4000, 24, ["atw_digest_top"]),
    ("Sampler, report builder, ordered buffer",    3000, 16, ["atw_tel_stage", "atw_report"]),
    ("Bridge port, registers, time, statistics",   3500,  8, ["atw_bridge_top", "atw_regs",
                                                               "atw_time", "atw_mdio"]),
]


# -----------------------------------------------------------------------------
#  Statistics
# -----------------------------------------------------------------------------
def last_table(text):
    # yosys prints one table per module and the design total last
    blocks = re.split(r"\n=== ", text)
    tail = blocks[-1]
    counts = {}
    # cell types only, which are upper case; the lower-case names of the
    # block (wires, cells, $scopeinfo, and the top module under kept
    # hierarchy) are left out by the pattern
    for match in re.finditer(r"^\s+(\d+)\s+(?:[\d.]+\s+)?([A-Z_$][A-Z0-9_$]*)\s*$", tail, re.M):
        counts[match.group(2)] = int(match.group(1))
    return counts


def module_tables(text):
    """Local cell and submodule counts of every module, keyed by name."""
    modules = {}
    for match in re.finditer(r"^=== (.+?) ===\n(.*?)(?=^=== |\Z)", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if name == "design hierarchy":
            continue
        if "Local Count" not in body:
            sys.exit(f"utilization: module {name} has no local count table")
        counts = {}
        for entry in re.finditer(r"^\s+(\d+)\s+(?:[\d.]+\s+)?(\S+)$", body, re.M):
            if entry.group(2) not in ("wires", "ports", "cells", "submodules", "memories",
                                      "processes", "$scopeinfo"):
                counts[entry.group(2)] = int(entry.group(1))
        modules[name] = counts
    return modules


def flatten(modules, name, cache):
    if name not in cache:
        total = {}
        for cell, count in modules[name].items():
            inner = flatten(modules, cell, cache) if cell in modules else {cell: 1}
            for key, value in inner.items():
                total[key] = total.get(key, 0) + count * value
        cache[name] = total
    return cache[name]


def figures(counts):
    luts = sum(counts.get(cell, 0) * weight for cell, weight in LUT_WEIGHT.items())
    return {"LUT4": counts.get("LUT4", 0), "CCU2C": counts.get("CCU2C", 0),
            "DPR16X4": counts.get("TRELLIS_DPR16X4", 0), "LUTs": luts,
            "FF": counts.get("TRELLIS_FF", 0), "EBR": sum(counts.get(cell, 0) for cell in EBR_CELLS)}


def base_name(module):
    # $paramod\name\PARAM=... and $paramod$hash\name both carry the name second
    parts = module.split("\\")
    return parts[1] if len(parts) > 1 else parts[0]


# -----------------------------------------------------------------------------
#  Report
# -----------------------------------------------------------------------------
def device_lines(counts):
    total = figures(counts)
    lines = [f"utilization: {total['LUTs']} LUT4 equivalents ({100.0 * total['LUTs'] / DEVICE_LUTS:.1f} % "
             f"of {DEVICE_LUTS}, plan {PLAN_LUTS})",
             f"utilization: {total['FF']} flip-flops",
             f"utilization: {total['EBR']} EBR ({100.0 * total['EBR'] / DEVICE_EBR:.1f} % of {DEVICE_EBR}, "
             f"plan {PLAN_EBR})"]
    for cell in sorted(counts):
        if cell not in LUT_WEIGHT and cell not in ("TRELLIS_FF",) + EBR_CELLS:
            lines.append(f"utilization: {counts[cell]} {cell}")
    return lines, total


def unit_lines(stat_path, top_path):
    with open(stat_path) as handle:
        modules = module_tables(handle.read())
    with open(top_path) as handle:
        design = json.load(handle)["modules"]
    top = design["atwater_top"]
    if "atwater_top" not in modules:
        sys.exit("utilization: no statistics for atwater_top")

    cache = {}
    instances = []
    glue = {cell: count for cell, count in modules["atwater_top"].items() if cell not in modules}
    for instance, cell in sorted(top["cells"].items()):
        if cell["type"] in modules:
            module = base_name(cell["type"])
            instances.append((instance, module, figures(flatten(modules, cell["type"], cache))))
            for inner in DETAIL.get(module, []):
                kind = design.get(cell["type"], {}).get("cells", {}).get(inner, {}).get("type")
                if kind not in modules:
                    sys.exit(f"utilization: no statistics for {instance}.{inner}")
                instances.append((f"  .{inner}", base_name(kind), figures(flatten(modules, kind, cache))))
        elif cell["type"].startswith("$paramod") or cell["type"].startswith("atw_"):
            sys.exit(f"utilization: instance {instance} of {cell['type']} has no module statistics")
    instances.append(("(top level)", "atwater_top", figures(glue)))

    columns = ("LUT4", "CCU2C", "DPR16X4", "LUTs", "FF", "EBR")
    header = f"{'Instance':<14} {'Module':<16}" + "".join(f" {name:>8}" for name in columns)
    lines = ["Per instance, hierarchical synthesis (LUTs counts CCU2C and DPR16X4 as two LUT4 each)",
             header, "-" * len(header)]
    for instance, module, values in instances:
        lines.append(f"{instance:<14} {module:<16}" + "".join(f" {values[name]:>8}" for name in columns))
    total = figures(flatten(modules, "atwater_top", cache))
    lines.append(f"{'total':<14} {'':<16}" + "".join(f" {total[name]:>8}" for name in columns))

    lines += ["", "Against the estimate table of the requirements",
              f"{'Estimate row':<44} {'LUTs':>7} {'est.':>7} {'EBR':>5} {'est.':>5}  instances"]
    found = {module: (instance, values) for instance, module, values in instances
             if not instance.startswith(" ")}
    for name, luts, rams, members in ESTIMATES:
        present = [module for module in members if module in found]
        if not present:
            lines.append(f"{name:<44} {'none':>7} {luts:>7} {'none':>5} {rams:>5}  not built")
            continue
        used = sum(found[module][1]["LUTs"] for module in present)
        ebr = sum(found[module][1]["EBR"] for module in present)
        names = ", ".join(found[module][0] for module in present)
        missing = [module for module in members if module not in found]
        note = f"{names}" + (f", without {', '.join(missing)}" if missing else "")
        lines.append(f"{name:<44} {used:>7} {luts:>7} {ebr:>5} {rams:>5}  {note}")
    return lines, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--units", nargs=2, metavar=("UNITS_STAT", "TOP_JSON"))
    parser.add_argument("--report")
    args = parser.parse_args()

    with open(args.stat) as handle:
        counts = last_table(handle.read())
    if "TRELLIS_FF" not in counts or "LUT4" not in counts:
        sys.exit(f"utilization: no cell table with LUT4 and TRELLIS_FF in {args.stat}")
    lines, total = device_lines(counts)
    if args.units:
        units, hierarchical = unit_lines(*args.units)
        lines += ["", *units, "",
                  f"The hierarchical run counts {hierarchical['LUTs']} LUT4 equivalents and "
                  f"{hierarchical['FF']} flip-flops against {total['LUTs']} and {total['FF']} of the "
                  "flattened netlist, because it cannot optimize across unit boundaries."]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if total["EBR"] > DEVICE_EBR or total["LUTs"] > DEVICE_LUTS:
        sys.exit("utilization: design does not fit the device")
    if total["EBR"] > EBR_CEILING:
        sys.exit(f"utilization: {total['EBR']} EBR, above the ceiling of {EBR_CEILING}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
