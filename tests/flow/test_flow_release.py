# =============================================================================
#  test_flow_release.py   Release checkers fail on bad inputs
# =============================================================================
import importlib.util
import json
import os
import shlex
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def script(path, *args, cwd=ROOT):
    return subprocess.run([sys.executable, os.path.join(ROOT, path), *args],
                          capture_output=True, text=True, cwd=cwd)


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def load(path, name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(ROOT, path))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# -----------------------------------------------------------------------------
#  Coverage
# -----------------------------------------------------------------------------
COVERAGE = "PASS   coverage\n         RTL line coverage 94.4 % (100 of 106 lines)\nsim: 25 passed, 0 failed\n"


def test_coverage_met(tmp_path):
    assert script("scripts/check_coverage.py", write(tmp_path, "log", COVERAGE), "90").returncode == 0


def test_coverage_below_target(tmp_path):
    text = COVERAGE.replace("94.4", "89.9")
    result = script("scripts/check_coverage.py", write(tmp_path, "log", text), "90")
    assert result.returncode == 1 and "below the target" in result.stdout


def test_coverage_failed_case(tmp_path):
    text = COVERAGE.replace("0 failed", "1 failed")
    assert script("scripts/check_coverage.py", write(tmp_path, "log", text), "90").returncode == 1


def test_coverage_no_figure(tmp_path):
    assert script("scripts/check_coverage.py", write(tmp_path, "log", "sim: 1 passed, 0 failed\n"),
                  "90").returncode == 1


# -----------------------------------------------------------------------------
#  Place and route seeds
# -----------------------------------------------------------------------------
def test_pnr_needs_four_seeds(tmp_path):
    result = script("flow/pnr_seeds.py", "--json", "none.json", "--lpf", "none.lpf",
                    "--out", str(tmp_path), "--seeds", "1", "2")
    assert result.returncode != 0 and "three other" in result.stderr


def test_pnr_rejects_repeated_seed(tmp_path):
    result = script("flow/pnr_seeds.py", "--json", "none.json", "--lpf", "none.lpf",
                    "--out", str(tmp_path), "--seeds", "1", "2", "2", "3")
    assert result.returncode != 0


# -----------------------------------------------------------------------------
#  Out-of-context table
# -----------------------------------------------------------------------------
OOC_LOG = """Info: Max frequency for clock 'core_clk': 90.00 MHz (FAIL at 133.00 MHz)
Info: Routing complete.
Info: Max frequency for clock  'core_clk': 140.10 MHz (PASS at 133.00 MHz)
ERROR: Max frequency for clock 'pkt_clk': 80.00 MHz (FAIL at 83.00 MHz)
"""


def test_ooc_reads_routed_fmax():
    ooc = load("flow/ooc.py", "ooc")
    assert ooc.read_fmax(OOC_LOG) == {"core_clk": 140.10, "pkt_clk": 80.00}


def test_ooc_unrouted_log():
    ooc = load("flow/ooc.py", "ooc")
    assert ooc.read_fmax("Info: Max frequency for clock 'core_clk': 90.00 MHz (PASS at 83.00 MHz)\n") is None


def test_ooc_clock_ports(tmp_path):
    ooc = load("flow/ooc.py", "ooc")
    design = {"modules": {"unit": {"ports": {
        "core_clk": {"direction": "input", "bits": [2]},
        "rgmii_rxc": {"direction": "input", "bits": [3, 4]},
        "rx_clk_present": {"direction": "input", "bits": [5]},
        "sample_clk": {"direction": "input", "bits": [6]},
        "data": {"direction": "output", "bits": [7]}}}}}
    path = write(tmp_path, "unit.json", json.dumps(design))
    nets = ooc.clock_nets(path, "unit")
    assert nets == ["core_clk", "rgmii_rxc[0]", "rgmii_rxc[1]", "sample_clk"]
    assert ooc.target_of("rgmii_rxc[1]") == 167 and ooc.target_of("sample_clk") is None


def test_ooc_missing_unit_is_a_failure(tmp_path):
    ooc = load("flow/ooc.py", "ooc")
    rows = ooc.run_unit("atw_none", "rtl/tel/atw_none.v", False, None, None)
    assert rows and all(row[3] for row in rows)
    record = str(tmp_path / "ooc.rst")
    ooc.write_record(record, [("atw_none", rows)], [1, 2], "0000000", 60.0)
    text = open(record).read()
    assert "does not exist" in text and "failed" in text


# -----------------------------------------------------------------------------
#  Netlist smoke runner
# -----------------------------------------------------------------------------
def test_netlist_without_synthesis(tmp_path):
    result = script("scripts/netlist_smoke.py", "--json", str(tmp_path / "none.json"),
                    "--out", str(tmp_path))
    assert result.returncode == 1 and "netlist: 0 passed, 1 failed" in result.stdout


# -----------------------------------------------------------------------------
#  Stage stamps
# -----------------------------------------------------------------------------
def test_stage_session_reruns(tmp_path):
    source = write(tmp_path, "in.txt", "a\n")
    target = str(tmp_path / "out.txt")
    command = ["stage", "--in", source, "--out", target, "--",
               "sh", "-c", f"echo run >> {tmp_path}/count; cp {source} {target}"]
    os.makedirs(tmp_path / "build", exist_ok=True)
    environment = dict(os.environ, RUN_STAGE_SESSION="one")
    for session in ("one", "one", "two"):
        environment["RUN_STAGE_SESSION"] = session
        subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "run_stage.py"), *command],
                       cwd=tmp_path, env=environment, check=True, capture_output=True)
    assert (tmp_path / "count").read_text().count("run") == 2


# -----------------------------------------------------------------------------
#  Planted-fault draws
# -----------------------------------------------------------------------------
HEADER = "id\tfile\tanchor\toperator\tcheck\tnote\n"


def test_draw_appends_unique_rows(tmp_path):
    table = write(tmp_path, "faults.tsv", HEADER)
    result = script("scripts/mutate.py", "--table", table, "draw", "--files", "rtl/buf/*.v",
                    "--count", "3", "--seed", "5", "--check", "unit")
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.split("\t") for line in open(table).read().splitlines()[1:]]
    assert [row[0] for row in rows] == ["M001", "M002", "M003"]
    assert all(row[4] == "make -C tests/unit buf" for row in rows)
    for row in rows:
        lines = [line.strip() for line in open(os.path.join(ROOT, row[1]))]
        assert lines.count(row[2]) == 1


def test_draw_no_files(tmp_path):
    table = write(tmp_path, "faults.tsv", HEADER)
    result = script("scripts/mutate.py", "--table", table, "draw", "--files", "rtl/none/*.v",
                    "--count", "3", "--seed", "5", "--check", "unit")
    assert result.returncode != 0 and open(table).read() == HEADER


def test_draw_refuses_unbuilt_file(tmp_path):
    table = write(tmp_path, "faults.tsv", HEADER)
    result = script("scripts/mutate.py", "--table", table, "draw", "--files", "tests/unit/rx/tb.v",
                    "--count", "1", "--seed", "5", "--check", "unit")
    assert result.returncode != 0 and "not in rtl/files.f" in result.stderr


def test_draw_refuses_generated_file(tmp_path):
    table = write(tmp_path, "faults.tsv", HEADER)
    result = script("scripts/mutate.py", "--table", table, "draw", "--files",
                    "rtl/lookup/atw_lookup_flow_hash.v", "--count", "1", "--seed", "5", "--check", "unit")
    assert result.returncode != 0 and "only generated files" in result.stderr


def test_run_fails_on_survivor(tmp_path):
    row = "M001\trtl/common/atw_skid.v\tmodule atw_skid #(\tstuck-zero\ttrue\tno operator fits\n"
    table = write(tmp_path, "faults.tsv", HEADER + row.replace("stuck-zero\ttrue", "drop-line\ttrue"))
    result = script("scripts/mutate.py", "--table", table, "run")
    assert result.returncode == 1 and "SURVIVED" in result.stdout


def test_run_fails_on_lost_anchor(tmp_path):
    row = "M001\trtl/common/atw_skid.v\tno such line in the file at all\tdrop-line\tfalse\tlost\n"
    result = script("scripts/mutate.py", "--table", write(tmp_path, "faults.tsv", HEADER + row), "run")
    assert result.returncode == 1 and "anchor not found" in result.stdout


# The check fails only when the faulted copy differs from the tree at exactly
# the given line, and that line then reads as given.
PROBE = """import os, sys
root, path, number, expected = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
original = open(os.path.join(root, path)).read().splitlines()
faulted = open(path).read().splitlines()
changed = [index + 1 for index, (old, new) in enumerate(zip(original, faulted)) if old != new]
sys.exit(len(faulted) == len(original) and changed == [number] and faulted[number - 1].strip() == expected)
"""
MDIO = "rtl/top/atw_mdio.v"


def mdio_line(text, offset=0):
    lines = [line.strip() for line in open(os.path.join(ROOT, MDIO))]
    assert lines.count(text) == 1
    return lines.index(text) + 1 + offset


def run_one(tmp_path, anchor, operator, number, expected):
    probe = write(tmp_path, "probe.py", PROBE)
    check = " ".join(shlex.quote(part) for part in (sys.executable, probe, ROOT, MDIO, str(number), expected))
    row = "\t".join(("M001", MDIO, anchor, operator, check, "hand")) + "\n"
    return script("scripts/mutate.py", "--table", write(tmp_path, "faults.tsv", HEADER + row), "run")


@pytest.mark.parametrize("before", ["selected  <= bus;", "selected  <= 1'b0;"])
def test_run_two_line_anchor_takes_its_last_line(tmp_path, before):
    number = mdio_line(before, 1)
    result = run_one(tmp_path, before + "\\nphase     <= 1'b0;", "drop-line", number, "")
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"{MDIO}:{number} drop-line (exact) -> caught" in result.stdout


def test_run_fails_on_repeated_anchor(tmp_path):
    row = f"M001\t{MDIO}\tphase     <= 1'b0;\tdrop-line\ttrue\ttwice\n"
    result = script("scripts/mutate.py", "--table", write(tmp_path, "faults.tsv", HEADER + row), "run")
    assert result.returncode == 1 and "anchor names 2 places" in result.stdout, result.stdout


def test_locate_several_lines():
    mutate = load("scripts/mutate.py", "mutate")
    lines = ["begin", "  a <= 1'b0;", "  b <= 1'b0;", "end", "begin", "  a <= 1'b0;", "  b <= 1'b0;", "  c <= 1'b1;"]
    assert mutate.locate(lines, "a <= 1'b0;\\nb <= 1'b0;") == (None, "names 2 places")
    assert mutate.locate(lines, "b <= 1'b0;\\nc <= 1'b1;") == (7, "exact")
    assert mutate.locate(lines, "b <= 1'b0;\\nc <= 1'b1 ;")[0] == 7


def test_locate_similar_tie_fails():
    mutate = load("scripts/mutate.py", "mutate")
    lines = ["begin", "  a <= 1'b0;", "  b <= 1'b1;", "end", "  a <= 1'b0;", "  c <= 1'b1;"]
    assert mutate.locate(lines, "a <= 1'b0 ;")[0] is None
    assert mutate.locate(lines, "a <= 1'b0 ;")[1].startswith("names 2 places")
    assert mutate.locate(lines, "a <= 1'b0;\\nc <= 1'b1 ;") == (5, "similar (0.98)")


@pytest.mark.parametrize("line, faulted", [
    ("reading   <= 1'b0;", "reading   <= 1'b1;"),
    ("mdio_out  <= 1'b1;", "mdio_out  <= 1'b0;"),
])
def test_run_invert_constant(tmp_path, line, faulted):
    number = mdio_line(line)
    result = run_one(tmp_path, line, "invert-constant", number, faulted)
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"{MDIO}:{number} invert-constant (exact) -> caught" in result.stdout


def test_run_invert_constant_without_constant(tmp_path):
    number = mdio_line("shift     <= frame;")
    result = run_one(tmp_path, "shift     <= frame;", "invert-constant", number, "shift     <= frame;")
    assert result.returncode == 1
    assert "operator invert-constant no longer applies to: shift     <= frame;" in result.stdout


@pytest.mark.parametrize("line, faulted", [
    ("shift <= {shift[62:0], 1'b0};", "shift <= {shift[62:0], 1'b1};"),
    ("hit <= valid ? 1'b1 : 1'b0;", "hit <= valid ? 1'b0 : 1'b0;"),
    ("count <= 4'b0001;", None),
])
def test_invert_constant_one_bit_only(line, faulted):
    mutate = load("scripts/mutate.py", "mutate")
    assert mutate.OPERATORS["invert-constant"](line) == faulted


def test_invert_constant_leaves_wide_constant():
    mutate = load("scripts/mutate.py", "mutate")
    assert mutate.OPERATORS["invert-constant"]("status <= {31'b0, done};") is None


def test_draw_leaves_out_invert_constant(tmp_path):
    mutate = load("scripts/mutate.py", "mutate")
    assert "invert-constant" in mutate.OPERATORS
    assert "invert-constant" not in mutate.RTL_OPERATORS + mutate.LPF_OPERATORS

    table = write(tmp_path, "faults.tsv", HEADER)
    result = script("scripts/mutate.py", "--table", table, "draw", "--files", "rtl/top/*.v",
                    "--count", "60", "--seed", "11", "--check", "true")
    assert result.returncode == 0, result.stdout + result.stderr
    rows = [line.split("\t") for line in open(table).read().splitlines()[1:]]
    assert len(rows) == 60 and all(row[3] != "invert-constant" for row in rows)


# -----------------------------------------------------------------------------
#  Per-unit resources
# -----------------------------------------------------------------------------
FLAT = """
=== atwater_top ===

     1000 cells
      500   LUT4
      100   CCU2C
      300   TRELLIS_FF
        4   DP16KD
"""

UNITS = """
=== atw_rx_path ===

        +----------Local Count, excluding submodules.
        |
       30 wires
        2 submodules
        2   atw_rx_port

=== atw_rx_port ===

        +----------Local Count, excluding submodules.
        |
       12 cells
       10   LUT4
        2   TRELLIS_FF

=== atwater_top ===

        +----------Local Count, excluding submodules.
        |
        5 cells
        4   LUT4
        1   TRELLIS_FF
        1 submodules
        1   atw_rx_path

=== design hierarchy ===

        +----------Count including submodules.
"""


def test_units_per_instance(tmp_path):
    top = {"modules": {"atwater_top": {"cells": {"u_rx": {"type": "atw_rx_path"}}}}}
    result = script("scripts/utilization.py", write(tmp_path, "stat.txt", FLAT), "--units",
                    write(tmp_path, "units.txt", UNITS), write(tmp_path, "top.json", json.dumps(top)))
    assert result.returncode == 0, result.stdout + result.stderr
    row = [line.split() for line in result.stdout.splitlines() if line.startswith("u_rx")][0]
    assert row[:4] == ["u_rx", "atw_rx_path", "20", "0"] and row[6] == "4"


def test_units_missing_module(tmp_path):
    top = {"modules": {"atwater_top": {"cells": {"u_tel": {"type": "atw_digest_top"}}}}}
    result = script("scripts/utilization.py", write(tmp_path, "stat.txt", FLAT), "--units",
                    write(tmp_path, "units.txt", UNITS), write(tmp_path, "top.json", json.dumps(top)))
    assert result.returncode == 1 and "no module statistics" in result.stderr


# -----------------------------------------------------------------------------
#  Release runner
# -----------------------------------------------------------------------------
# A stand-in for make that fails the targets named in FAIL and records each
# target it was asked for, with its -o options.
FAKE_MAKE = """#!/bin/sh
echo "$@" >> "$CALLS"
for target in $FAIL; do
    [ "$target" = "$(eval echo \\${$#})" ] && exit 2
done
exit 0
"""


def release(tmp_path, fail, *parts):
    fake = write(tmp_path, "make.sh", FAKE_MAKE)
    os.chmod(fake, 0o755)
    calls = tmp_path / "calls.txt"
    env = dict(os.environ, CALLS=str(calls), FAIL=fail)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/release.py"),
                             "--make", fake, "--log", str(tmp_path / "log"), "--parts", *parts],
                            capture_output=True, text=True, cwd=ROOT, env=env)
    return result, calls.read_text() if calls.exists() else ""


def test_release_all_pass(tmp_path):
    result, calls = release(tmp_path, "", "synth", "pnr", "bitstream", "lint")
    assert result.returncode == 0, result.stdout
    assert "release: 4 passed, 0 failed" in result.stdout
    assert "-o synth pnr" in calls


def test_release_failed_need_stops_its_parts(tmp_path):
    result, calls = release(tmp_path, "synth", "synth", "pnr", "bitstream", "lint")
    assert result.returncode == 1
    assert "pnr" not in calls.replace("synth", "")
    assert "release: pnr          FAILED" in result.stdout
    assert "release: lint         passed" in result.stdout
    assert "release: 1 passed, 3 failed" in result.stdout


def test_release_needs_listed(tmp_path):
    result, _ = release(tmp_path, "", "pnr")
    assert result.returncode != 0
    assert "parts needed but not listed" in result.stderr
