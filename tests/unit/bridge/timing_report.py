#!/usr/bin/env python3
# =============================================================================
#  timing_report.py   Fmax and resources from a nextpnr report
# =============================================================================
import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: timing_report.py REPORT.json PNR.log TARGET_MHZ")
    report_path, log_path, target = sys.argv[1], sys.argv[2], float(sys.argv[3])

    with open(report_path) as handle:
        report = json.load(handle)
    fmax = report.get("fmax")
    if not fmax:
        sys.exit("FAIL no fmax section in " + report_path)

    # clocks
    failed = False
    print("%-24s %10s %10s" % ("Clock", "Fmax MHz", "Target"))
    for clock, figures in sorted(fmax.items()):
        achieved = figures["achieved"]
        print("%-24s %10.1f %10.1f" % (clock, achieved, target))
        if achieved < target:
            failed = True

    # resources
    usage = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
        if cell in usage:
            print("%-24s %10d" % (cell, usage[cell]["used"]))

    # the log's own verdict, so an unparsed failure is not taken for a pass
    with open(log_path) as handle:
        log = handle.read()
    if re.search(r"^ERROR", log, re.MULTILINE):
        print("FAIL nextpnr reported an error")
        failed = True

    print("FAIL" if failed else "PASS", "timing at %.0f MHz" % target)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
