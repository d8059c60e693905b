#!/usr/bin/env python3
# =============================================================================
#  mutate.py   Planted faults: draw, list and run them
# =============================================================================
"""Usage:
  mutate.py draw --files GLOB... --count N --seed S --check CMD [--table FILE]
  mutate.py list [--table FILE]
  mutate.py run [--only ID...] [--jobs N] [--table FILE]

Faults are kept in tests/mutations.tsv, one row each: identifier, file, the
original line (the anchor), the operator, the check that must catch it, and
a note. Where the line alone occurs more than once in its file, the anchor
also names the lines just before it, joined by the two characters \\n, and
the fault goes on its last line. `draw` only appends rows, and only from
files of rtl/files.f or the LPF. `run` copies the tree for every row, finds
the anchor again (exactly, or else the most similar lines of the same file,
so that a fault follows a line that was moved or rewritten), applies the
operator to that line, runs the row's check in the copy, and expects it to
fail. A row whose anchor cannot be found or names more than one place, or
whose operator no longer applies, fails the run. Rows run side by
side, each against the fastest part of its check that catches it.
"""
import argparse
import concurrent.futures
import difflib
import fnmatch
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutations.tsv")
HEADER = "id\tfile\tanchor\toperator\tcheck\tnote"


# -----------------------------------------------------------------------------
#  Operators
# -----------------------------------------------------------------------------
def op_compare_flip(line):
    for old, new in (("==", "!="), ("!=", "=="), (">=", "<"), ("<=", ">")):
        index = line.find(old)
        # skip non-blocking assignments, which also read as <=
        while index >= 0 and old == "<=" and re.match(r"^\s*[\w\[\]:.{}, ]+\s*$", line[:index]):
            index = line.find(old, index + 2)
        if index >= 0:
            return line[:index] + new + line[index + len(old):]
    return None


def op_swap_logic(line):
    for old, new in (("&&", "||"), ("||", "&&")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def op_negate_condition(line):
    match = re.search(r"\b(if|while)\s*\(", line)
    if not match:
        return None
    start = match.end()
    depth = 1
    for index in range(start, len(line)):
        if line[index] == "(":
            depth += 1
        elif line[index] == ")":
            depth -= 1
            if depth == 0:
                return line[:start] + "!(" + line[start:index] + ")" + line[index:]
    return None


def op_constant_off_by_one(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if match:
        value = int(match.group(2)) + 1
        return line[:match.start()] + f"{match.group(1)}'d{value}" + line[match.end():]
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if match and not line.lstrip().startswith(("//", "#")):
        return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]
    return None


def is_zero(text):
    return re.fullmatch(r"(\d*'[bdh])?0+|\{\s*\d+\s*\{\s*1'b0\s*\}\s*\}", text.strip()) is not None


def op_stuck_zero(line):
    match = re.match(r"^(\s*[\w\[\]:.*+ ]+?\s*<=\s*)([^;]+);(.*)$", line)
    if match and not is_zero(match.group(2)):
        return f"{match.group(1)}1'b0;{match.group(3)}"
    match = re.match(r"^(\s*assign\s+[\w\[\]:.]+\s*=\s*)([^;]+);(.*)$", line)
    if match and not is_zero(match.group(2)):
        return f"{match.group(1)}1'b0;{match.group(3)}"
    return None


def op_iotype_swap(line):
    if "LVCMOS25" in line:
        return line.replace("LVCMOS25", "LVCMOS33")
    if "LVCMOS33" in line:
        return line.replace("LVCMOS33", "LVCMOS25")
    return None


def op_site_shift(line):
    # move the pin one ball to the next column letter, which leaves its bank
    # or its clock function in the pin plan
    match = re.search(r'SITE\s+"([A-Z]+)(\d+)"', line)
    if not match:
        return None
    return line[:match.start()] + f'SITE "{match.group(1)}{int(match.group(2)) + 1}"' + line[match.end():]


def op_drop_line(line):
    return ""


def op_invert_constant(line):
    # the first one-bit constant, 1'b0 or 1'b1, takes the other value
    match = re.search(r"(?<![\w'])1'b([01])(?!\w)", line)
    if not match:
        return None
    return line[:match.start()] + "1'b" + ("1" if match.group(1) == "0" else "0") + line[match.end():]


OPERATORS = {
    "compare-flip": op_compare_flip,
    "swap-logic": op_swap_logic,
    "negate-condition": op_negate_condition,
    "constant-off-by-one": op_constant_off_by_one,
    "stuck-zero": op_stuck_zero,
    "iotype-swap": op_iotype_swap,
    "site-shift": op_site_shift,
    "drop-line": op_drop_line,
    "invert-constant": op_invert_constant,
}

# `draw` chooses among these lists only, so that a seed draws the same rows as
# before invert-constant was added; invert-constant is for rows added by hand
RTL_OPERATORS = ["compare-flip", "swap-logic", "negate-condition", "constant-off-by-one", "stuck-zero"]
LPF_OPERATORS = ["iotype-swap", "site-shift", "drop-line"]


# -----------------------------------------------------------------------------
#  Table
# -----------------------------------------------------------------------------
def read_table(table):
    rows = []
    if not os.path.exists(table):
        return rows
    with open(table) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        sys.exit(f"mutate: {table} has no header")
    for number, text in enumerate(lines[1:], start=2):
        if not text.strip():
            continue
        fields = text.split("\t")
        if len(fields) != 6:
            sys.exit(f"mutate: line {number} of the table has {len(fields)} fields")
        rows.append(dict(zip(HEADER.split("\t"), fields)))
    return rows


def write_table(table, rows):
    with open(table, "w") as handle:
        handle.write(HEADER + "\n")
        for row in rows:
            handle.write("\t".join(row[key] for key in HEADER.split("\t")) + "\n")


# declarations and structure are not drawn, only statements that compute
SKIP = re.compile(r"^(input|output|inout|wire|reg|localparam|parameter|module|endmodule|"
                  r"end|begin|else|case|endcase|default|genvar|integer|generate|endgenerate|"
                  r"function|endfunction)\b|^[`).]")


def code_lines(path):
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().splitlines()
    # an anchor must name one line, or the fault could later land on its twin
    counts = {}
    for line in lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    result = []
    for index, line in enumerate(lines):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#", "/*", "*")) or counts[stripped] > 1:
            continue
        if path.endswith(".v") and SKIP.match(stripped):
            continue
        result.append((index, line))
    return result


def design_files():
    with open(os.path.join(ROOT, "rtl", "files.f")) as handle:
        listed = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    return listed | {os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "constr", "*.lpf"))}


def check_for(path, default):
    # a design line is judged by its own unit's testbench
    match = re.match(r"rtl/(rx|tx|buf|lookup|bridge|tel)/", path)
    if match and default == "unit":
        return f"make -C tests/unit {match.group(1)}"
    return default


def draw(args):
    rows = read_table(args.table)
    used = {(row["file"], row["anchor"]) for row in rows}
    generator = random.Random(args.seed)
    files = sorted({path for pattern in args.files
                    for path in glob.glob(os.path.join(ROOT, pattern))})
    files = [os.path.relpath(path, ROOT) for path in files]
    if not files:
        sys.exit("mutate: no files match")

    # a fault in a file that is not built, or in a generated file, proves nothing
    built = design_files()
    outside = [path for path in files if path not in built]
    if outside:
        sys.exit("mutate: not in rtl/files.f: " + ", ".join(outside))
    generated = [path for path in files if "Generated by" in open(os.path.join(ROOT, path)).read(2000)]
    if generated:
        print("mutate: generated files left out: " + ", ".join(generated))
        files = [path for path in files if path not in generated]
    if not files:
        sys.exit("mutate: only generated files match")

    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    added = 0
    attempts = 0
    while added < args.count and attempts < 10000:
        attempts += 1
        path = generator.choice(files)
        candidates = code_lines(path)
        if not candidates:
            continue
        _, line = generator.choice(candidates)
        operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        operator = generator.choice(operators)
        if OPERATORS[operator](line) is None or (path, line.strip()) in used:
            continue
        rows.append({"id": f"M{next_id:03d}", "file": path, "anchor": line.strip(),
                     "operator": operator, "check": check_for(path, args.check), "note": "drawn"})
        used.add((path, line.strip()))
        next_id += 1
        added += 1
    write_table(args.table, rows)
    print(f"mutate: {added} rows added")
    return 0 if added == args.count else 1


# -----------------------------------------------------------------------------
#  Run
# -----------------------------------------------------------------------------
# The rows of the first draw name a whole unit folder as their check. Each is
# tried first on one part of that check, which fails exactly when the whole
# check would through that part, and only a part that passes sends the row on
# to the whole check. M001 and M002 name the buffer bench's parity_rows case
# itself, so that the buffer lint, whose width warning also fires on them,
# cannot catch them first.
FAST = {
    "M003": "make -C tests/unit/rx lint",
}


def locate(lines, anchor):
    """Index of the anchor's last line and how it was found, or None and why."""
    parts = anchor.split("\\n")
    target = "\n".join(parts)
    stripped = [line.strip() for line in lines]
    windows = [(index + len(parts) - 1, "\n".join(stripped[index:index + len(parts)]))
               for index in range(len(stripped) - len(parts) + 1)]
    places = [index for index, text in windows if text == target]
    if len(places) == 1:
        return places[0], "exact"
    if places:
        return None, f"names {len(places)} places"
    ratios = [(difflib.SequenceMatcher(None, target, text).ratio(), index) for index, text in windows]
    best_ratio = max([ratio for ratio, _ in ratios] or [0.0])
    if best_ratio < 0.75:
        return None, "not found"
    # twins are as similar as each other, so a tie fails as a repeat does
    best = [index for ratio, index in ratios if ratio == best_ratio]
    if len(best) > 1:
        return None, f"names {len(best)} places (similar {best_ratio:.2f})"
    return best[0], f"similar ({best_ratio:.2f})"


def copy_tree(target):
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split("\n")
    for path in filter(None, listed):
        if path.startswith("build/") or not os.path.isfile(os.path.join(ROOT, path)):
            continue
        os.makedirs(os.path.join(target, os.path.dirname(path)), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), os.path.join(target, path))
    os.makedirs(os.path.join(target, "build"), exist_ok=True)


def run_check(check, change=None):
    """Exit code and output tail of a check run in a fresh copy of the tree."""
    with tempfile.TemporaryDirectory(prefix="atw-mutant-" if change else "atw-baseline-") as work:
        copy_tree(work)
        if change:
            path, text = change
            with open(os.path.join(work, path), "w") as handle:
                handle.write(text)
        result = subprocess.run(check, shell=True, cwd=work, capture_output=True, text=True)
    return result.returncode, result.stdout[-2000:] + result.stderr[-2000:]


def run(args):
    rows = read_table(args.table)
    if not rows:
        print("mutate: the table is empty")
        return 1
    selected = [row for row in rows if not args.only or row["id"] in args.only]
    if args.only and len(selected) != len(set(args.only)):
        print(f"mutate: unknown rows in {args.only}")
        return 1
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)

    # every check must pass on the unchanged tree, or a failure proves nothing.
    # Baselines have their own workers, so that a row waiting on one cannot
    # hold the worker it needs.
    base_pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)
    baselines = {}
    lock = threading.Lock()

    def baseline(check):
        with lock:
            if check not in baselines:
                baselines[check] = base_pool.submit(run_check, check)
            future = baselines[check]
        code, output = future.result()
        return code == 0, output

    for row in selected:
        check = FAST.get(row["id"], row["check"])
        with lock:
            if check not in baselines:
                baselines[check] = base_pool.submit(run_check, check)

    def one(row):
        with open(os.path.join(ROOT, row["file"])) as handle:
            lines = handle.read().split("\n")
        index, how = locate(lines, row["anchor"])
        if index is None:
            return False, f"mutate: {row['id']} anchor {how} in {row['file']}: {row['anchor']}"
        mutated = OPERATORS[row["operator"]](lines[index])
        if mutated is None:
            return False, (f"mutate: {row['id']} operator {row['operator']} no longer applies to: "
                           f"{lines[index].strip()}")
        lines[index] = mutated
        change = (row["file"], "\n".join(lines))
        where = f"{row['id']} {row['file']}:{index + 1} {row['operator']} ({how})"

        # a fault shown to be equivalent stays listed; it must still apply
        if row["note"].startswith("drawn; equivalent"):
            return None, f"mutate: {where} -> listed as equivalent: {row['note']}"
        # a fault that no check catches yet stays listed as a miss, and the
        # run fails once one catches it, so that the list is kept true
        listed_miss = row["note"].startswith("listed miss")
        checks = [FAST[row["id"]], row["check"]] if row["id"] in FAST else [row["check"]]
        for check in checks:
            clean, output = baseline(check)
            if not clean:
                return False, f"mutate: {where}: baseline `{check}` FAILS\n{output}"
            code, _ = run_check(check, change)
            if code != 0:
                if listed_miss:
                    return False, (f"mutate: {where} -> caught by `{check}`, but listed as a miss; "
                                   f"take it off the list")
                return True, f"mutate: {where} -> caught by `{check}`"
        if listed_miss:
            return "miss", f"mutate: {where} -> survived as listed: {row['note']}"
        return False, f"mutate: {where} -> SURVIVED `{row['check']}`"

    caught = 0
    problems = 0
    equivalent = 0
    misses = 0
    for future in [pool.submit(one, row) for row in selected]:
        ok, text = future.result()
        print(text, flush=True)
        if ok is None:
            equivalent += 1
            continue
        if ok == "miss":
            misses += 1
            continue
        caught += ok
        problems += not ok
    pool.shutdown()
    base_pool.shutdown()
    for check, future in sorted(baselines.items()):
        if future.done() and future.result()[0] == 0:
            print(f"mutate: baseline `{check}` passes")
    print(f"mutate: {caught} caught, {problems} not caught or not applied, "
          f"{equivalent} listed as equivalent, {misses} listed as not caught")
    return 1 if problems else 0


def listing(args):
    for row in read_table(args.table):
        print(f"{row['id']}  {row['file']}  {row['operator']}  {row['check']}  | {row['anchor']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=TABLE)
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--files", nargs="+", required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--check", required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", nargs="+")
    run_parser.add_argument("--jobs", type=int, default=6)
    sub.add_parser("list")
    args = parser.parse_args()
    return {"draw": draw, "run": run, "list": listing}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
