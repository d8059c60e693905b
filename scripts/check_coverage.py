#!/usr/bin/env python3
# =============================================================================
#  check_coverage.py   Hold the RTL line coverage to its target
# =============================================================================
"""Usage: check_coverage.py SUITE_LOG TARGET_PERCENT

Reads the 'RTL line coverage X %' line of the coverage suite and its closing
'sim: N passed, M failed' line. Fails when either is missing, a case failed,
or the coverage is below the target."""
import re
import sys


def main(path, target):
    with open(path, errors="replace") as handle:
        text = handle.read()
    problems = []
    summary = re.findall(r"^sim: (\d+) passed, (\d+) failed$", text, re.M)
    if not summary:
        problems.append("the suite log has no closing line")
    elif int(summary[-1][1]):
        problems.append(f"{summary[-1][1]} cases failed")
    figures = re.findall(r"RTL line coverage ([\d.]+) %", text)
    if not figures:
        problems.append("no line coverage figure")
    else:
        percent = float(figures[-1])
        print(f"coverage: {percent:.1f} % of RTL lines, target {target:g} %")
        if percent < target:
            problems.append(f"{percent:.1f} % is below the target")
    for problem in problems:
        print(f"coverage: {problem}")
    print("coverage: " + ("met" if not problems else "NOT met"))
    return 1 if problems else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], float(sys.argv[2])))
