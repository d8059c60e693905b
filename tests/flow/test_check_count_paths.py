# =============================================================================
#  test_check_count_paths.py   Count path checker fails on bad reports
# =============================================================================
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LONG = os.path.join(ROOT, "tests", "cases", "flow", "count_paths_long.json")
BAD_NET = "u_egress.g_port[5].u_port.tx_count_gray[2]"


def run(path, *args):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_count_paths.py"), str(path),
                           *args], capture_output=True, text=True)


def report(change=None):
    with open(LONG) as handle:
        nets = json.load(handle)["detailed_net_timings"]
    for net in nets:
        if net["net"] == BAD_NET:
            net["endpoints"][0]["delay"] = [0.781, 0.847]
    if change:
        nets = change(nets)
    return {"detailed_net_timings": nets}


def write(tmp_path, content):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(content))
    return path


def find(nets, name):
    return next(net for net in nets if net["net"] == name)


# -----------------------------------------------------------------------------
#  Kept bad report
# -----------------------------------------------------------------------------
def test_long_count_path(tmp_path):
    result = run(LONG)
    assert result.returncode == 1
    assert "port 5 count bit 2" in result.stdout and "bound 0.5 to 1.0 ns" in result.stdout
    assert "count paths: NOT met" in result.stdout


def test_paths_within_bounds(tmp_path):
    result = run(write(tmp_path, report()))
    assert result.returncode == 0 and "count paths: met" in result.stdout


# -----------------------------------------------------------------------------
#  Changes to the good report
# -----------------------------------------------------------------------------
def test_missing_net(tmp_path):
    name = "u_egress.g_port[2].u_port.tx_grant_count[1]"
    result = run(write(tmp_path, report(lambda nets: [net for net in nets if net["net"] != name])))
    assert result.returncode == 1 and "port 2 grant count bit 1: no net" in result.stdout


def test_net_under_other_name(tmp_path):
    def rename(nets):
        find(nets, "u_egress.g_port[4].u_port.tx_count_gray[0]")["net"] = \
            "u_egress.g_port[4].u_port.u_mac.count_gray[0]"
        return nets
    assert run(write(tmp_path, report(rename))).returncode == 0


def test_logic_before_the_flop(tmp_path):
    def through_lut(nets):
        endpoint = find(nets, "u_egress.g_port[1].u_port.tx_count_gray[3]")["endpoints"][0]
        endpoint["cell"] = "u_egress.g_port[1].u_port.count_seen_LUT4_Z"
        endpoint["port"] = "B"
        return nets
    result = run(write(tmp_path, report(through_lut)))
    assert result.returncode == 1 and "expected the data input" in result.stdout


def test_second_load(tmp_path):
    def fanout(nets):
        net = find(nets, "u_egress.g_port[6].u_port.tx_count_gray[1]")
        net["endpoints"].append({"cell": "u_egress.g_port[6].u_port.u_mac.count_next_LUT4_Z", "port": "A",
                                 "event": "posedge $glbnet$tx_clk", "delay": [0.5, 0.6]})
        return nets
    result = run(write(tmp_path, report(fanout)))
    assert result.returncode == 1 and "2 loads" in result.stdout


def test_short_count_path(tmp_path):
    def short(nets):
        find(nets, "u_egress.g_port[0].u_port.tx_count_gray[2]")["endpoints"][0]["delay"] = [0.42, 0.47]
        return nets
    result = run(write(tmp_path, report(short)))
    assert result.returncode == 1 and "port 0 count bit 2" in result.stdout


def test_late_grant_count(tmp_path):
    def late(nets):
        find(nets, "u_egress.g_port[7].u_port.tx_grant_count[2]")["endpoints"][0]["delay"] = [9.02, 9.11]
        return nets
    result = run(write(tmp_path, report(late)))
    assert result.returncode == 1 and "port 7 grant count bit 2" in result.stdout


def test_no_net_timing(tmp_path):
    result = run(write(tmp_path, {"fmax": {}, "critical_paths": []}))
    assert result.returncode == 1 and "--detailed-timing-report" in result.stdout


def test_unreadable_report(tmp_path):
    path = tmp_path / "report.json"
    path.write_text('{"detailed_net_timings": [')
    assert run(path).returncode == 1
    assert run(tmp_path / "missing.json").returncode == 1


# -----------------------------------------------------------------------------
#  Place and route flow
# -----------------------------------------------------------------------------
# reset_copies.py runs on the netlist before any seed, so the stand-in nextpnr
# gets the small design of the reset flow tests
@pytest.fixture(scope="module")
def small(tmp_path_factory):
    netlist = str(tmp_path_factory.mktemp("small") / "small.json")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {os.path.join(ROOT, 'tests', 'cases', 'flow', 'reset_split_top.v')}; "
                    f"chparam -set WIDTH 8 reset_split_top; synth_ecp5 -nowidelut -top reset_split_top; "
                    f"write_json {netlist}"], check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return netlist


def stand_in(tmp_path, script="exit 1"):
    tools = tmp_path / "bin"
    tools.mkdir()
    fake = tools / "nextpnr-ecp5"
    fake.write_text(f"#!/bin/sh\n{script}\n")
    fake.chmod(0o755)
    return dict(os.environ, PATH=f"{tools}{os.pathsep}{os.environ['PATH']}")


def test_seeds_ask_for_net_timing(tmp_path, small):
    # a stand-in nextpnr that fails at once, so only the commands are written
    environment = stand_in(tmp_path)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "pnr_seeds.py"),
                             "--json", small, "--lpf", "none.lpf", "--out", str(tmp_path / "pnr"),
                             "--seeds", "1", "2", "3", "4"],
                            capture_output=True, text=True, cwd=ROOT, env=environment)
    assert result.returncode == 1 and "count paths NOT met" in result.stdout
    for seed in (1, 2, 3, 4):
        command = (tmp_path / "pnr" / f"seed{seed}" / "command.txt").read_text()
        assert "--report" in command and "--detailed-timing-report" in command
        assert "count_place.py" not in command and "count_route.py" not in command


def test_seeds_with_count_routes(tmp_path, small):
    environment = stand_in(tmp_path)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "pnr_seeds.py"),
                             "--json", small, "--lpf", "none.lpf", "--out", str(tmp_path / "pnr"),
                             "--seeds", "1", "2", "3", "4", "--count-routes"],
                            capture_output=True, text=True, cwd=ROOT, env=environment)
    assert result.returncode == 1
    command = (tmp_path / "pnr" / "seed1" / "command.txt").read_text()
    assert "--pre-place" in command and "count_place.py" in command
    assert "--pre-route" in command and "count_route.py" in command
    assert "reset_split.py" in command and "pnr/atwater_pnr.json" in command


def test_seed_past_its_time_is_reported_unrouted(tmp_path, small):
    # the seeds sleep, the reload of the I/O check fails at once
    environment = stand_in(tmp_path, 'case "$*" in *--seed*) exec sleep 30;; esac; exit 1')
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "pnr_seeds.py"),
                             "--json", small, "--lpf", "none.lpf", "--out", str(tmp_path / "pnr"),
                             "--seeds", "1", "2", "3", "4", "--timeout", "2"],
                            capture_output=True, text=True, cwd=ROOT, env=environment)
    assert result.returncode == 1
    assert "=== seed 3: nextpnr exit not routed, stopped after 0.00 h" in result.stdout


def test_netlist_the_copies_refuse_stops_every_seed(tmp_path):
    environment = stand_in(tmp_path)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "pnr_seeds.py"),
                             "--json", "none.json", "--lpf", "none.lpf", "--out", str(tmp_path / "pnr"),
                             "--seeds", "1", "2", "3", "4"],
                            capture_output=True, text=True, cwd=ROOT, env=environment)
    assert result.returncode != 0 and "reset_copies.py failed" in result.stderr
    assert not (tmp_path / "pnr" / "seed1").exists()
