# =============================================================================
#  test_count_route.py   Count routes locked before routing, small design
# =============================================================================
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]


def synthesize(folder):
    netlist = os.path.join(folder, "count_route.json")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog -DCOUNT_ROUTE_BUSY {os.path.join(CASES, 'count_place_top.v')}; "
                    f"synth_ecp5 -nowidelut -top count_place_top; write_json {netlist}"],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return netlist


def run(netlist, folder, *extra, routes=None):
    environment = dict(os.environ, ATW_COUNT_ROUTES=str(routes)) if routes else None
    return subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", netlist,
                           "--lpf", os.path.join(ROOT, "constr", "atwater.lpf"),
                           "--lpf", os.path.join(CASES, "count_place.lpf"),
                           "--placer", "heap", "--placer-heap-beta", "0.9", "--router", "router1", "--seed", "1",
                           *extra],
                          capture_output=True, text=True, cwd=folder, env=environment)


def busy_run(netlist, folder, report, *extra, routes=None):
    return run(netlist, folder,
               "--pre-place", os.path.join(ROOT, "flow", "count_place.py"),
               "--pre-place", os.path.join(CASES, "count_route_busy.py"),
               *extra, "--report", str(report), "--detailed-timing-report", routes=routes)


def check(report):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_count_paths.py"), str(report)],
                          capture_output=True, text=True)


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    return synthesize(str(tmp_path_factory.mktemp("count_route")))


# -----------------------------------------------------------------------------
#  Busy count tiles
# -----------------------------------------------------------------------------
# The near LUTs take the count bits' span-2 wires, so the bits miss their
# bound when the router alone routes them and meet it when they are locked.
def test_count_routes_locked(netlist, tmp_path):
    routes = tmp_path / "routes.txt"
    kept = os.path.join(CASES, "count_route_kept.py")

    locked = busy_run(netlist, str(tmp_path), tmp_path / "locked.json",
                      "--pre-route", os.path.join(ROOT, "flow", "count_route.py"), "--post-route", kept,
                      routes=routes)
    assert locked.returncode == 0, locked.stderr[-2000:]
    assert locked.stdout.count("count_route: port") == 8
    assert "count_route_kept: 128 of 128 locked pips kept" in locked.stdout
    result = check(tmp_path / "locked.json")
    assert result.returncode == 0 and "count paths: met" in result.stdout, result.stdout

    alone = busy_run(netlist, str(tmp_path), tmp_path / "alone.json")
    assert alone.returncode == 0, alone.stderr[-2000:]
    result = check(tmp_path / "alone.json")
    assert result.returncode == 1 and "count paths: NOT met" in result.stdout, result.stdout

    # The same locked route list does not hold on the router's own routes
    unlocked = busy_run(netlist, str(tmp_path), tmp_path / "unlocked.json", "--post-route", kept, routes=routes)
    assert unlocked.returncode != 0
    assert "count_route_kept: pips lost" in unlocked.stdout + unlocked.stderr


# -----------------------------------------------------------------------------
#  Bad netlist
# -----------------------------------------------------------------------------
def test_missing_count_flop(netlist, tmp_path):
    with open(netlist) as handle:
        design = json.load(handle)
    cells = design["modules"]["count_place_top"]["cells"]
    name = "u_egress.g_port[3].u_port.count_meta_TRELLIS_FF_Q_1"
    cells[name.replace("count_meta", "count_held")] = cells.pop(name)
    renamed = tmp_path / "renamed.json"
    renamed.write_text(json.dumps(design))
    result = run(str(renamed), str(tmp_path), "--pre-route", os.path.join(ROOT, "flow", "count_route.py"))
    assert result.returncode != 0
    assert "count_route: port 3 has 3 flops named" in result.stdout + result.stderr
