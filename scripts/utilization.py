#!/usr/bin/env python3
# =============================================================================
#  utilization.py   Summarize yosys cell counts against the device
# =============================================================================
"""Reads the `stat` output of the whole-design synthesis and prints LUT, FF
and EBR use against the LFE5U-85F. Exits non-zero when the report has no
top-level cell table or a count cannot be read."""
import re
import sys

DEVICE_LUTS = 83640
DEVICE_EBR = 208
PLAN_LUTS = 51900
PLAN_EBR = 184

# LUT4 equivalents of each cell that occupies slice LUTs
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 2, "L6MUX21": 0, "PFUMX": 0}


def last_table(text):
    # yosys prints one table per module and the design total last
    blocks = re.split(r"\n=== ", text)
    tail = blocks[-1]
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+(?:[\d.]+\s+)?([A-Za-z_$][\w$]*)\s*$", tail, re.M):
        if match.group(2) not in ("wires", "ports", "cells", "$scopeinfo"):
            counts[match.group(2)] = int(match.group(1))
    return counts


def main(path):
    with open(path) as handle:
        text = handle.read()
    counts = last_table(text)
    if "TRELLIS_FF" not in counts or "LUT4" not in counts:
        sys.exit(f"utilization: no cell table with LUT4 and TRELLIS_FF in {path}")
    luts = sum(counts.get(cell, 0) * weight for cell, weight in LUT_WEIGHT.items())
    ebr = counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0)
    ffs = counts["TRELLIS_FF"]
    print(f"utilization: {luts} LUT4 equivalents ({100.0 * luts / DEVICE_LUTS:.1f} % of {DEVICE_LUTS}, plan {PLAN_LUTS})")
    print(f"utilization: {ffs} flip-flops")
    print(f"utilization: {ebr} EBR ({100.0 * ebr / DEVICE_EBR:.1f} % of {DEVICE_EBR}, plan {PLAN_EBR})")
    for cell in sorted(counts):
        if cell not in LUT_WEIGHT and cell not in ("TRELLIS_FF", "DP16KD", "PDPW16KD"):
            print(f"utilization: {counts[cell]} {cell}")
    if ebr > DEVICE_EBR or luts > DEVICE_LUTS:
        sys.exit("utilization: design does not fit the device")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: utilization.py STAT_FILE")
    sys.exit(main(sys.argv[1]))
