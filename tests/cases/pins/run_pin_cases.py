#!/usr/bin/env python3
# =============================================================================
#  run_pin_cases.py   Pin checker on the real and faulty LPFs
# =============================================================================
# A case in this folder is applied to constr/atwater.lpf. Its statements
# replace the statements of the same kind for the same port bit, lines it
# cannot match are appended as they are, "#! drop KIND BIT" removes statements
# (KIND is LOCATE, IOBUF, FREQUENCY or ALL) and "#! expect TEXT" is a text the
# checker must print.
import glob
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
CHECKER = os.path.join(ROOT, "scripts", "pin_check.py")
BASE_LPF = os.path.join(ROOT, "constr", "atwater.lpf")
CASES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "pins", "*.lpf")))


def statement_key(command):
    words = command.split()
    if len(words) >= 3 and words[0] in ("LOCATE", "IOBUF", "FREQUENCY"):
        return words[0], words[2].strip('"')
    return None


def compose(case_path):
    base = re.sub(r"#[^\n]*", "", open(BASE_LPF).read())
    statements = [s.strip() for s in base.split(";") if s.strip()]

    drops = set()
    expects = []
    overlay = []
    for line in open(case_path).read().split("\n"):
        if line.startswith("#! drop "):
            kind, bit = line.split()[2:4]
            drops.add((kind, bit))
        elif line.startswith("#! expect "):
            expects.append(line[len("#! expect "):].strip())
        elif line.strip() and not line.startswith("#"):
            overlay.append(line)
            key = statement_key(line.split(";")[0])
            if key:
                drops.add(key)

    kept = []
    for command in statements:
        key = statement_key(command)
        if key and (key in drops or ("ALL", key[1]) in drops):
            continue
        kept.append(command + ";")
    return "\n".join(kept + overlay) + "\n", expects


def run_checker(*args):
    result = subprocess.run([sys.executable, CHECKER] + list(args),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
    return result.returncode, result.stdout


# -----------------------------------------------------------------------------
#  Tests
# -----------------------------------------------------------------------------
def test_real_lpf_passes():
    code, output = run_checker("--lpf", BASE_LPF)
    assert code == 0, output
    assert "PASS" in output, output


def test_cases_present():
    assert len(CASES) >= 4, "no faulty LPF cases found in tests/cases/pins"


def check_case(case_path):
    text, expects = compose(case_path)
    assert expects, "%s has no expect line" % case_path
    with tempfile.TemporaryDirectory() as folder:
        lpf = os.path.join(folder, os.path.basename(case_path))
        with open(lpf, "w") as handle:
            handle.write(text)
        code, output = run_checker("--lpf", lpf)
    assert code != 0, "%s passed the checker:\n%s" % (case_path, output)
    for expect in expects:
        assert expect in output, "%s: '%s' not reported:\n%s" % (case_path, expect, output)


def test_faulty_cases_fail():
    for case_path in CASES:
        check_case(case_path)


def test_missing_database_fails():
    code, output = run_checker("--iodb", os.path.join(ROOT, "no_such_iodb.json"))
    assert code != 0 and "cannot read Trellis" in output, output


def test_pin_tables_current():
    code, output = run_checker("--rst-check", os.path.join(ROOT, "doc", "pins.rst"))
    assert code == 0, output


def test_stale_pin_tables_fail():
    text = open(os.path.join(ROOT, "doc", "pins.rst")).read()
    head, generated = text.split(".. begin generated pin tables")
    stale = head + ".. begin generated pin tables" + generated.replace("SLEWRATE=FAST", "SLEWRATE=SLOW", 1)
    assert stale != text, "no generated pin table in doc/pins.rst"
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "pins.rst")
        with open(path, "w") as handle:
            handle.write(stale)
        code, output = run_checker("--rst-check", path)
    assert code != 0 and "stale" in output, output


def test_missing_top_fails():
    code, output = run_checker("--top", os.path.join(ROOT, "no_such_top.v"))
    assert code != 0 and "cannot read top level" in output, output


# -----------------------------------------------------------------------------
#  Standalone run
# -----------------------------------------------------------------------------
def main():
    checks = [("real LPF", test_real_lpf_passes), ("case count", test_cases_present),
              ("missing database", test_missing_database_fails), ("missing top", test_missing_top_fails),
              ("pin tables current", test_pin_tables_current), ("stale pin tables", test_stale_pin_tables_fail)]
    checks += [(os.path.basename(path), lambda path=path: check_case(path)) for path in CASES]
    passed = failed = 0
    for name, function in checks:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
        else:
            passed += 1
            print("ok   %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
