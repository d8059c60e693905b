# =============================================================================
#  test_wire_density.py   Wire length and density report on a small netlist
# =============================================================================
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "wire_density.py")


def netlist(path):
    # u_a.q drives two loads of u_b and u_c; u_b.q drives u_c
    cells = {
        "u_a.q": {"type": "TRELLIS_FF", "port_directions": {"Q": "output", "DI": "input"},
                  "connections": {"Q": [2], "DI": [5]}},
        "u_b.q": {"type": "TRELLIS_FF", "port_directions": {"Q": "output", "DI": "input"},
                  "connections": {"Q": [3], "DI": [2]}},
        "u_c.q": {"type": "TRELLIS_FF", "port_directions": {"Q": "output", "DI": "input"},
                  "connections": {"Q": [4], "DI": [2, 3]}},
    }
    path.write_text(json.dumps({"modules": {"top": {"attributes": {"top": 1}, "cells": cells}}}))
    return str(path)


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)


def test_lengths_by_unit(tmp_path):
    placement = tmp_path / "placement.txt"
    placement.write_text("u_a.q X2/Y2/SLICEA.FF0\nu_b.q X6/Y2/SLICEA.FF0\nu_c.q X6/Y5/SLICEA.FF0\n")
    result = run(netlist(tmp_path / "net.json"), str(placement))
    assert result.returncode == 0, result.stderr
    # net 2 spans X2..X6, Y2..Y5 (7 tiles), net 3 spans Y2..Y5 (3 tiles)
    assert "HPWL 10 tiles" in result.stdout
    assert "7  70.0 %  u_a\n" in result.stdout
    assert "3  30.0 %  u_b\n" in result.stdout


def test_placement_of_another_design(tmp_path):
    placement = tmp_path / "placement.txt"
    placement.write_text("u_a.q X2/Y2/SLICEA.FF0\nother X6/Y2/SLICEA.FF0\n")
    result = run(netlist(tmp_path / "net.json"), str(placement))
    assert result.returncode != 0
    assert "only 1 of 3 cells" in result.stdout + result.stderr
