#!/usr/bin/env python3
# =============================================================================
#  check_pack.py   Read a nextpnr pack log for errors and utilisation
# =============================================================================
"""Usage: check_pack.py NEXTPNR_LOG

Fails when the log holds an ERROR line, has no utilisation table, or shows a
cell class over its capacity. Prints the utilisation rows and the nets that
nextpnr promoted to the global clock network."""
import re
import sys

ROW = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def main(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    problems = []
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    problems += errors
    rows = ROW.findall(text)
    if not rows:
        problems.append("no utilisation table")
    for name, used, available, _ in rows:
        print(f"pack: {name:16s} {int(used):7d} / {int(available):7d}")
        if int(used) > int(available):
            problems.append(f"{name} over capacity")
    globals_promoted = re.findall(r"promoting (?:clock net )?(\S+) to global network", text)
    print(f"pack: {len(globals_promoted)} nets promoted to the global network")
    for problem in problems:
        print(f"pack: {problem}")
    print("pack: " + ("passed" if not problems else "FAILED"))
    return 1 if problems else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
