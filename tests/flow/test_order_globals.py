# =============================================================================
#  test_order_globals.py   Global net order on a design of sixteen global nets
# =============================================================================
import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
ROUTED = re.compile(r"routing clock net (\S+) using global (\d+)")


def synthesize(folder, clocks, resets):
    netlist = os.path.join(folder, f"globals_{clocks}_{resets}.json")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {os.path.join(CASES, 'globals_top.v')}; "
                    f"chparam -set CLOCKS {clocks} -set RESETS {resets} globals_top; "
                    f"synth_ecp5 -nowidelut -top globals_top; write_json {netlist}"],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return netlist


def route(netlist, folder, *extra):
    log = os.path.join(folder, "nextpnr.log")
    result = subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", netlist,
                             "--lpf", os.path.join(ROOT, "constr", "atwater.lpf"),
                             "--placer", "heap", "--router", "router1", "--seed", "1",
                             "--log", log, *extra],
                            capture_output=True, text=True, cwd=folder,
                            env=dict(os.environ, ATW_GLOBAL_ORDER=os.path.join(folder, "order.tsv")))
    text = open(log).read() if os.path.exists(log) else ""
    return result, dict(ROUTED.findall(text))


@pytest.fixture(scope="module")
def sixteen(tmp_path_factory):
    return synthesize(str(tmp_path_factory.mktemp("globals")), 8, 8)


def test_without_script_resets_unrouted(sixteen, tmp_path):
    # nextpnr alone gives the eight clocks globals 0 to 7 and skips the resets
    result, routed = route(sixteen, str(tmp_path))
    assert result.returncode == 0, result.stderr[-2000:]
    assert len(routed) == 8
    assert all("rgmii_rxc" in net for net in routed)


def test_every_net_routed(sixteen, tmp_path):
    result, routed = route(sixteen, str(tmp_path), "--pre-place", os.path.join(ROOT, "flow", "order_globals.py"))
    assert result.returncode == 0, result.stderr[-2000:]
    assert len(routed) == 16
    assert sorted(int(number) for number in routed.values()) == list(range(16))
    for net, number in routed.items():
        if net.endswith(".rst"):
            assert int(number) < 8, (net, number)
    order = open(tmp_path / "order.tsv").read().splitlines()
    assert len(order) == 17 and order[0].startswith("order\tglobal")


def test_nine_fabric_nets_fail(tmp_path):
    netlist = synthesize(str(tmp_path), 7, 9)
    result, routed = route(netlist, str(tmp_path), "--pre-place", os.path.join(ROOT, "flow", "order_globals.py"))
    assert result.returncode != 0
    assert "would get no global; 9 nets reach fabric pins, 16 global nets in all" in result.stderr + result.stdout
    assert not routed
