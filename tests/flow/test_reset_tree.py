# =============================================================================
#  test_reset_tree.py   Copies of the reset release flops
# =============================================================================
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "reset_tree.py")
RESETS = ("por_core", "rst_core", "rst_pkt")


def flop(clock, data, reset, out, hdl=None):
    cell = {"type": "TRELLIS_FF", "parameters": {"SRMODE": "ASYNC", "REGSET": "SET"}, "attributes": {},
            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "CE": "input", "Q": "output"},
            "connections": {"CLK": [clock], "DI": [data], "LSR": [reset], "CE": ["1"], "Q": [out]}}
    if hdl:
        cell["attributes"]["hdlname"] = hdl
    return cell


def design(loads):
    # bits: 2 clock, 3 request, 10 + k chain data, 20 + k reset outputs, 100 on loads' outputs
    cells, netnames = {}, {"core_clk": {"bits": [2]}, "request": {"bits": [3]}}
    bit = 100
    for number, reset in enumerate(RESETS):
        cells[f"u_resets.u_{reset}.chain_2"] = flop(2, 10 + number, 3, 20 + number)
        netnames[reset] = {"bits": [20 + number]}
        netnames[f"u_resets.u_{reset}.chain_1"] = {"bits": [10 + number]}
        for instance, count in loads.items():
            for index in range(count):
                name = f"{instance}.r{reset}_{index}"
                cells[name] = flop(2, 5, 20 + number, bit, hdl=" ".join(instance.split(".") + [f"r{index}"]))
                netnames[name] = {"bits": [bit]}
                bit += 1
    # a LUT input on rst_core
    cells["u_unit.lut"] = {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
                           "connections": {"A": [21], "Z": [bit]}}
    netnames["u_unit.lut_z"] = {"bits": [bit]}
    return {"modules": {"atwater_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                        "cells": cells, "netnames": netnames}}}


def run(tmp_path, netlist, *extra):
    source = tmp_path / "in.json"
    source.write_text(json.dumps(netlist))
    target = tmp_path / "out.json"
    done = subprocess.run([sys.executable, SCRIPT, str(source), str(target),
                           "--report", str(tmp_path / "tree.txt"), *extra], capture_output=True, text=True)
    return done, (json.loads(target.read_text()) if done.returncode == 0 else None)


def test_loads_split_by_instance(tmp_path):
    done, result = run(tmp_path, design({"u_a": 5, "u_b.g_port[0]": 3, "u_b.g_port[1]": 3}), "--limit", "4")
    assert done.returncode == 0, done.stderr
    cells = result["modules"]["atwater_top"]["cells"]
    names = result["modules"]["atwater_top"]["netnames"]
    for number, reset in enumerate(RESETS):
        original = cells[f"u_resets.u_{reset}.chain_2"]
        copies = {name: cell for name, cell in cells.items() if name.startswith(f"u_resets.u_{reset}.chain_2$copy")}
        # u_a splits 4 + 1 and the two u_b ports take a group each; the LUT of
        # u_unit on rst_core takes one more
        extra = 1 if reset == "rst_core" else 0
        assert len(copies) == 3 + extra, sorted(copies)
        for name, cell in copies.items():
            for port in ("CLK", "DI", "LSR", "CE"):
                assert cell["connections"][port] == original["connections"][port]
            assert cell["parameters"] == original["parameters"]
            assert cell["attributes"]["atw_reset_copy"].startswith(reset)
        outputs = {cell["connections"]["Q"][0] for cell in [original, *copies.values()]}
        assert len(outputs) == 4 + extra
        sizes = sorted(sum(1 for cell in cells.values() if cell["type"] == "TRELLIS_FF"
                           and cell["connections"]["LSR"] == [out]) for out in outputs)
        assert sum(sizes) == 11 and max(sizes) <= 4, sizes
        assert any(f"{reset}$copy" in name for name in names)
    report = (tmp_path / "tree.txt").read_text().splitlines()
    assert report[0].startswith("reset\tcopy") and len(report) == 1 + 4 + 5 + 4


def test_driver_must_be_a_flop(tmp_path):
    netlist = design({"u_a": 2})
    netlist["modules"]["atwater_top"]["cells"]["u_resets.u_rst_core.chain_2"]["type"] = "DCCA"
    done, _ = run(tmp_path, netlist)
    assert done.returncode == 1 and "rst_core is driven by" in done.stderr


def test_missing_reset_fails(tmp_path):
    netlist = design({"u_a": 2})
    del netlist["modules"]["atwater_top"]["netnames"]["rst_pkt"]
    done, _ = run(tmp_path, netlist)
    assert done.returncode == 1 and "no net rst_pkt" in done.stderr


def test_unreadable_input_fails(tmp_path):
    source = tmp_path / "in.json"
    source.write_text("{")
    done = subprocess.run([sys.executable, SCRIPT, str(source), str(tmp_path / "out.json")],
                          capture_output=True, text=True)
    assert done.returncode == 1 and "cannot read" in done.stderr
