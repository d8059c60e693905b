# =============================================================================
#  test_check_reset_keep.py   Reset keep check on small synthesized designs
# =============================================================================
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
CLOCKS = os.path.join(CASES, "cdc_crossings.tsv")
FINDING = "count <- flag"


@pytest.fixture(scope="module")
def designs(tmp_path_factory):
    folder = tmp_path_factory.mktemp("reset_keep")
    netlists = {}
    for variant, name in enumerate(("async", "sync", "both", "either")):
        netlist = str(folder / f"reset_keep_{name}.json")
        subprocess.run(["yosys", "-q", "-p",
                        f"read_verilog {os.path.join(CASES, 'reset_keep_top.v')}; "
                        f"chparam -set VARIANT {variant} reset_keep_top; "
                        f"synth_ecp5 -nowidelut -top reset_keep_top; write_json {netlist}"],
                       check=True, env=dict(os.environ, TMPDIR="/tmp"))
        netlists[name] = netlist
    return netlists


def run(tmp_path, netlist, rows=""):
    keep = tmp_path / "reset_keep.tsv"
    keep.write_text(rows)
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_reset_keep.py"),
                           str(netlist), CLOCKS, str(keep)], capture_output=True, text=True)


def lines(result, text):
    return [line for line in result.stdout.splitlines() if text in line]


def test_counter_enabled_by_cleared_flag_fails(designs, tmp_path):
    result = run(tmp_path, designs["async"])
    assert result.returncode == 1, result.stdout
    found = lines(result, FINDING)
    assert len(found) == 1
    assert found[0].split()[1:4] == ["FAIL", "rst_a", "a_clk"]
    assert "[rst_a_in]" in found[0]


def test_enable_cleared_from_synchronizer_passes(designs, tmp_path):
    result = run(tmp_path, designs["sync"])
    assert result.returncode == 0, result.stdout
    assert "0 findings" in result.stdout and "reset_keep: passed" in result.stdout


def test_reset_clearing_both_passes(designs, tmp_path):
    result = run(tmp_path, designs["both"])
    assert result.returncode == 0, result.stdout
    assert "0 findings" in result.stdout


def test_or_of_two_resets_counts_for_each(designs, tmp_path):
    result = run(tmp_path, designs["either"])
    assert result.returncode == 1
    found = lines(result, FINDING)
    assert len(found) == 2
    assert any("[rst_a_in]" in line for line in found)
    assert any("[rst_b_in]" in line for line in found)


def test_listed_miss_passes_and_is_reported(designs, tmp_path):
    result = run(tmp_path, designs["async"], "miss\trst_a\t^count$\t^flag$\tkept for the test\n")
    assert result.returncode == 0, result.stdout
    assert lines(result, FINDING)[0].split()[1] == "miss"
    assert "1 listed misses" in result.stdout


def test_listed_miss_that_no_longer_occurs_fails(designs, tmp_path):
    result = run(tmp_path, designs["sync"], "miss\trst_a\t^count$\t^flag$\tkept for the test\n")
    assert result.returncode == 1
    assert "line 1: miss row matches no finding" in result.stdout


def test_waiver_row_matching_nothing_fails(designs, tmp_path):
    result = run(tmp_path, designs["sync"], "waive\t.\t^nothing$\t.\tno such register\n")
    assert result.returncode == 1
    assert "line 1: waive row matches no finding" in result.stdout


def test_waiver_over_listed_miss_fails(designs, tmp_path):
    rows = "miss\trst_a\t^count$\t.\tkept for the test\nwaive\t.\tcount\t.\tsafe for the test\n"
    result = run(tmp_path, designs["async"], rows)
    assert result.returncode == 1
    assert "matches miss and waive rows, lines 1, 2" in result.stdout


def test_unreadable_row_fails(designs, tmp_path):
    result = run(tmp_path, designs["async"], "waive\t.\tcount\n")
    assert result.returncode == 1 and "reset_keep: FAILED" in result.stdout


def test_unreadable_netlist_fails(tmp_path):
    netlist = tmp_path / "netlist.json"
    netlist.write_text("{\"modules\": ")
    result = run(tmp_path, netlist)
    assert result.returncode == 1 and "reset_keep: FAILED" in result.stdout


def test_netlist_without_flip_flops_fails(tmp_path):
    netlist = tmp_path / "netlist.json"
    ports = {"clk_a": {"direction": "input", "bits": [2]}, "go": {"direction": "input", "bits": [3]},
             "y": {"direction": "output", "bits": [4]}}
    cell = {"type": "LUT4", "parameters": {"INIT": "0000000000000010"},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": [3], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [4]}}
    netlist.write_text(json.dumps({"modules": {"top": {"ports": ports, "cells": {"inv": cell},
                                                       "netnames": {}}}}))
    result = run(tmp_path, netlist)
    assert result.returncode == 1 and "no flip-flops in the netlist" in result.stdout
