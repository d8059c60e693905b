#!/usr/bin/env python3
# =============================================================================
#  timing_report.py   Fmax per seed against targets from nextpnr reports
# =============================================================================
# The first report is the committed seed. The run passes when that seed and
# at least one other meet every target.
import argparse
import json
import sys

CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW")


def read_report(path, targets):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, None, "cannot read %s: %s" % (path, error)
    fmax = report.get("fmax")
    util = report.get("utilization")
    if not fmax or not util:
        return None, None, "%s has no fmax or utilization section" % path
    achieved = {}
    for clock in targets:
        entry = next((v for k, v in fmax.items() if k == clock or k.startswith(clock + "$")), None)
        if entry is None or "achieved" not in entry:
            return None, None, "%s has no figure for %s" % (path, clock)
        achieved[clock] = float(entry["achieved"])
    return achieved, util, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", action="append", required=True, metavar="CLOCK=MHZ")
    parser.add_argument("reports", nargs="+", help="seed 1 first")
    args = parser.parse_args()

    targets = {}
    for item in args.target:
        clock, _, value = item.partition("=")
        try:
            targets[clock] = float(value)
        except ValueError:
            sys.exit("FAIL bad target %s" % item)

    print("%-28s" % "report" + "".join("%12s" % c for c in targets) + "  verdict")
    met = []
    failed = False
    util_first = None
    for path in args.reports:
        achieved, util, error = read_report(path, targets)
        if error:
            print("FAIL " + error)
            failed = True
            met.append(False)
            continue
        util_first = util_first or util
        ok = all(achieved[c] >= t for c, t in targets.items())
        met.append(ok)
        print("%-28s" % path.split("/")[-1] + "".join("%12.1f" % achieved[c] for c in targets)
              + ("  met" if ok else "  missed"))
    print("%-28s" % "target" + "".join("%12.1f" % t for t in targets.values()))

    for cell in CELLS:
        if util_first and cell in util_first:
            print("%-12s %6d of %6d" % (cell, util_first[cell]["used"], util_first[cell]["available"]))

    passed = not failed and met[0] and any(met[1:])
    print("first seed %s, other seeds met: %d of %d, %s"
          % ("met" if met[0] else "NOT met", sum(met[1:]), len(met) - 1, "PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


main()
