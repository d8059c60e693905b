#!/usr/bin/env python3
# =============================================================================
#  planted.py   Planted builder faults that the report bench must catch
# =============================================================================
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "tel", "planted")
FAULTS = os.path.join(ROOT, "tests", "cases", "tel", "report_faults.txt")


def read_faults(path):
    lines = [line.rstrip("\n") for line in open(path)]
    lines = [line for line in lines if line.strip() and not line.startswith("#")]
    if len(lines) % 4 != 0 or not lines:
        raise SystemExit("planted: %s does not hold whole faults of four lines" % path)
    return [tuple(lines[index:index + 4]) for index in range(0, len(lines), 4)]


def main():
    survivors = 0
    for index, (name, old, new, case) in enumerate(read_faults(FAULTS)):
        work = os.path.join(BUILD, str(index))
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl", "tel"), work)
        path = os.path.join(work, name.strip())
        text = open(path).read()
        if text.count(old + "\n") != 1:
            print("fault %d: text not found once in %s" % (index, name))
            survivors += 1
            continue
        with open(path, "w") as handle:
            handle.write(text.replace(old + "\n", new + "\n"))
        run = subprocess.run([sys.executable, os.path.join(HERE, "run.py"), "report",
                              "--only", case.strip(), "--jobs", "1",
                              "--rtl", work, "--rtl", os.path.join(ROOT, "rtl", "common"),
                              "--build", os.path.join(work, "bench")],
                             capture_output=True, text=True, timeout=1800)
        caught = ("FAIL report/" + case.strip()) in run.stdout
        print("fault %d %-14s %-6s %s" % (index, name.strip(), case.strip(),
                                          "caught" if caught else "MISSED"))
        if not caught:
            print(run.stdout[-2000:])
        survivors += 0 if caught else 1
    sys.exit(1 if survivors else 0)


main()
