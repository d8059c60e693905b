# =============================================================================
#  test_count_place.py   Count flop placement on a small design
# =============================================================================
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]


def synthesize(folder, *defines):
    netlist = os.path.join(folder, "count_place.json")
    options = " ".join(f"-D{define}" for define in defines)
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {options} {os.path.join(CASES, 'count_place_top.v')}; "
                    f"synth_ecp5 -nowidelut -top count_place_top; write_json {netlist}"],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return netlist


def place(netlist, folder, *extra, env=None):
    return subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", netlist,
                           "--lpf", os.path.join(ROOT, "constr", "atwater.lpf"),
                           "--lpf", os.path.join(CASES, "count_place.lpf"),
                           "--placer", "heap", "--placer-heap-beta", "0.9", "--router", "router1", "--seed", "1",
                           "--pre-place", os.path.join(ROOT, "flow", "count_place.py"), *extra],
                          capture_output=True, text=True, cwd=folder, env=env)


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    return synthesize(str(tmp_path_factory.mktemp("count_place")))


# -----------------------------------------------------------------------------
#  Placed and routed
# -----------------------------------------------------------------------------
def test_count_paths_met(netlist, tmp_path):
    report = tmp_path / "report.json"
    result = place(netlist, str(tmp_path), "--report", str(report), "--detailed-timing-report")
    assert result.returncode == 0, result.stderr[-2000:]
    assert result.stdout.count("count_place: port") == 8
    check = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_count_paths.py"), str(report)],
                           capture_output=True, text=True)
    assert check.returncode == 0 and "count paths: met" in check.stdout, check.stdout


def test_placement_reloaded(netlist, tmp_path):
    dump = tmp_path / "placement.txt"
    first = place(netlist, str(tmp_path),
                  "--pre-route", os.path.join(ROOT, "flow", "place_dump.py"),
                  env=dict(os.environ, ATW_PLACE_DUMP=str(dump)))
    assert first.returncode == 0, first.stderr[-2000:]
    again = place(netlist, str(tmp_path), "--no-route",
                  "--pre-place", os.path.join(ROOT, "flow", "place_load.py"),
                  env=dict(os.environ, ATW_PLACE_DUMP=str(dump)))
    assert again.returncode == 0, again.stderr[-2000:]
    assert ", 0 left to the placer" in again.stdout


# -----------------------------------------------------------------------------
#  Bad netlists
# -----------------------------------------------------------------------------
def test_missing_count_flop(netlist, tmp_path):
    with open(netlist) as handle:
        design = json.load(handle)
    cells = design["modules"]["count_place_top"]["cells"]
    name = "u_egress.g_port[3].u_port.count_meta_TRELLIS_FF_Q_1"
    cells[name.replace("count_meta", "count_held")] = cells.pop(name)
    renamed = tmp_path / "renamed.json"
    renamed.write_text(json.dumps(design))
    result = place(str(renamed), str(tmp_path))
    assert result.returncode != 0
    assert "count_place: port 3 has 3 flops named" in result.stdout + result.stderr


def test_count_register_behind_lut(tmp_path):
    result = place(synthesize(str(tmp_path), "COUNT_PLACE_LUT"), str(tmp_path))
    assert result.returncode != 0
    assert "is packed with a LUT" in result.stdout + result.stderr
