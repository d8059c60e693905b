#!/usr/bin/env python3
# =============================================================================
#  check_equiv.py   Module against its own earlier revision
# =============================================================================
"""Usage: check_equiv.py --rev REV --module NAME --file PATH [--lib PATH...]
                       [--param NAME=VALUE...] [--work DIR] [--seq N]

Reads the module from PATH as committed at REV and from the working tree,
with the --lib files as black boxes and the --param values set on both, and proves the two equal at their ports
and registers by induction (yosys equiv_make, equiv_simple, equiv_induct).
Registers are matched by name, so a cut that renames a register fails here.
Any unproven cell, a missing tool or a file that will not read fails."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rev", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--file", required=True)
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--param", nargs="*", default=[])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "formal", "equiv"))
    parser.add_argument("--seq", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    shown = subprocess.run(["git", "-C", ROOT, "show", f"{args.rev}:{args.file}"],
                           capture_output=True, text=True)
    if shown.returncode != 0:
        sys.exit(f"check_equiv: {args.file} at {args.rev}: {shown.stderr.strip()}")
    pattern = rf"\bmodule\s+{re.escape(args.module)}\b"
    if not re.search(pattern, shown.stdout):
        sys.exit(f"check_equiv: no module {args.module} in {args.file} at {args.rev}")
    old = os.path.join(args.work, f"{args.module}_gold.v")
    with open(old, "w") as handle:
        handle.write(re.sub(pattern, f"module {args.module}_gold", shown.stdout, count=1))

    includes = "-I rtl/common -I rtl/lookup"
    settings = ""
    for item in args.param:
        name, _, value = item.partition("=")
        if not name or not value:
            sys.exit(f"check_equiv: --param {item} is not NAME=VALUE")
        settings += f" -set {name} {value}"
    chparam = f"chparam{settings} {args.module}_gold {args.module}" if settings else ""
    libs = " ".join(args.lib)
    script = f"""
read_verilog -DSYNTHESIS {includes} -lib {libs}
read_verilog -DSYNTHESIS {includes} {old}
read_verilog -DSYNTHESIS {includes} {args.file}
{chparam}
hierarchy -check
proc
memory_map
async2sync
opt_clean
equiv_make {args.module}_gold {args.module} equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq {args.seq}
equiv_induct -seq {args.seq}
equiv_status -assert
"""
    if not args.lib:
        script = script.replace(f"read_verilog -DSYNTHESIS {includes} -lib \n", "")
    tag = "_".join([args.module] + [re.sub(r"\W", "", item) for item in args.param])
    log = os.path.join(args.work, f"{tag}.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=ROOT,
                                capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        sys.exit("check_equiv: yosys is not installed")
    except subprocess.TimeoutExpired:
        sys.exit(f"check_equiv: {args.module} timed out, see {log}")
    status = [line for line in open(log) if "unproven $equiv" in line or "Equivalence successfully proven" in line]
    print("".join(status).strip() or result.stderr.strip()[-2000:])
    if result.returncode != 0:
        sys.exit(f"check_equiv: {args.module} is not proven equal to {args.rev}, see {log}")
    print(f"check_equiv: {args.module} equals its version at {args.rev}")


if __name__ == "__main__":
    main()
