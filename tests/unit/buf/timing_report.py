#!/usr/bin/env python3
# =============================================================================
#  timing_report.py   Fmax and utilization from a nextpnr report
# =============================================================================
import json
import sys

TARGETS = {"core_clk": 133.0, "pkt_clk": 83.0}
CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_report.py report.json")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)

    fmax = report.get("fmax")
    util = report.get("utilization")
    if not fmax or not util:
        sys.exit("FAIL report has no fmax or utilization section")

    failed = False
    print("%-10s %10s %10s" % ("clock", "fmax MHz", "target"))
    for clock, target in TARGETS.items():
        entry = next((v for k, v in fmax.items() if k == clock or k.startswith(clock + "$")), None)
        if entry is None:
            print("%-10s %10s %10.1f  FAIL not in report" % (clock, "-", target))
            failed = True
            continue
        achieved = entry["achieved"]
        verdict = "ok" if achieved >= target else "FAIL"
        failed |= achieved < target
        print("%-10s %10.1f %10.1f  %s" % (clock, achieved, target, verdict))

    for cell in CELLS:
        if cell in util:
            print("%-12s %6d of %6d" % (cell, util[cell]["used"], util[cell]["available"]))
    sys.exit(1 if failed else 0)


main()
