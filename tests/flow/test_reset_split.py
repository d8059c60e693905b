# =============================================================================
#  test_reset_split.py   Release copies and their regions on a small design
# =============================================================================
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
FLOW = os.path.join(ROOT, "flow")
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
COPIES = ["rst_core=4", "por_core=3", "rst_pkt=2"]


def synthesize(folder, bad=0):
    netlist = os.path.join(folder, f"reset_split_{bad}.json")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {os.path.join(CASES, 'reset_split_top.v')}; "
                    f"chparam -set WIDTH 48 -set BAD {bad} reset_split_top; "
                    f"synth_ecp5 -nowidelut -top reset_split_top; write_json {netlist}"],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return netlist


def copies(source, target, *extra):
    return subprocess.run([sys.executable, os.path.join(FLOW, "reset_copies.py"), source, target, *extra],
                          capture_output=True, text=True)


def route(netlist, folder, *before):
    split = os.path.join(folder, "split.tsv")
    done = subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", netlist, "--seed", "1", *before,
                           "--pre-route", os.path.join(FLOW, "reset_split.py"),
                           "--log", os.path.join(folder, "nextpnr.log")],
                          capture_output=True, text=True, cwd=folder,
                          env=dict(os.environ, ATW_RESET_SPLIT=split))
    rows = []
    if os.path.exists(split):
        rows = [line.split("\t") for line in open(split).read().splitlines()[1:]]
    return done, rows


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    return synthesize(str(tmp_path_factory.mktemp("reset_split")))


def test_every_load_moves_to_a_copy(netlist, tmp_path):
    target = str(tmp_path / "copies.json")
    done = copies(netlist, target, "--copies", *COPIES)
    assert done.returncode == 0, done.stderr
    done, rows = route(target, str(tmp_path))
    assert done.returncode == 0, done.stdout[-2000:] + done.stderr[-2000:]
    moved = {}
    for reset, region, copy, site, loads, tiles, span, reach in rows:
        assert copy.endswith(f"$region{region}")
        moved[reset] = moved.get(reset, 0) + int(loads)
    # each reset has 48 flip-flops of its own
    assert moved == {"rst_core": 48, "por_core": 48, "rst_pkt": 48}
    assert sum(1 for row in rows if row[0] == "rst_core") == 4
    assert "reset_split: rst_core: 48 loads" in done.stdout + done.stderr


def test_release_flop_with_other_load_is_refused(tmp_path):
    bad = synthesize(str(tmp_path), bad=1)
    done = copies(bad, str(tmp_path / "copies.json"), "--copies", *COPIES)
    assert done.returncode == 1
    assert "the release flop of rst_core also drives" in done.stderr


def test_netlist_without_copies_stops_the_run(netlist, tmp_path):
    done, rows = route(netlist, str(tmp_path))
    assert done.returncode != 0
    assert "no copies of" in done.stdout + done.stderr
    assert rows == []


def test_copies_twice_are_refused(netlist, tmp_path):
    once = str(tmp_path / "once.json")
    assert copies(netlist, once, "--copies", *COPIES).returncode == 0
    done = copies(once, str(tmp_path / "twice.json"), "--copies", *COPIES)
    assert done.returncode == 1
    assert "has copies already" in done.stderr


def test_tile_on_two_resets_stops_the_run(netlist, tmp_path):
    target = str(tmp_path / "copies.json")
    assert copies(netlist, target, "--copies", *COPIES).returncode == 0
    done, rows = route(target, str(tmp_path), "--pre-route", os.path.join(CASES, "reset_split_mixed.py"))
    assert done.returncode != 0
    assert "logic tiles hold flip-flops on two set-reset nets" in done.stdout + done.stderr
