# =============================================================================
#  test_carry_map.py   Carry map and opened chain ends
# =============================================================================
import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
DESIGN = os.path.join(CASES, "carry_chains.v")
CARRY_ENDS = os.path.join(ROOT, "flow", "carry_ends.py")

sys.path.insert(0, os.path.join(ROOT, "scripts"))
from netlist_smoke import reconnect_open_outputs  # noqa: E402


def yosys(script, folder):
    return subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, cwd=folder,
                          env=dict(os.environ, TMPDIR="/tmp"))


def synthesize(folder, carry_map=None):
    """Netlist of the case design, with the given map and opened ends, or plain."""
    netlist = os.path.join(folder, "carry_chains.json")
    if carry_map:
        steps = (f"synth_ecp5 -nowidelut -top carry_chains -run :map_gates; techmap -map {carry_map}; "
                 f"synth_ecp5 -nowidelut -top carry_chains -run map_gates:")
    else:
        steps = "synth_ecp5 -nowidelut -top carry_chains"
    result = yosys(f"read_verilog {DESIGN}; {steps}; write_json {netlist}", folder)
    assert result.returncode == 0, result.stderr
    if carry_map:
        result = subprocess.run([sys.executable, CARRY_ENDS, netlist], capture_output=True, text=True)
        assert result.returncode == 0, result.stdout
    return netlist


def prove(netlist, folder):
    """SAT proof that the netlist equals the RTL on yosys's cell models, with
    every open carry input left undefined."""
    gate = os.path.join(folder, "gate.v")
    result = yosys(f"read_json {reconnect_open_outputs(netlist, folder)}; select carry_chains; "
                   f"write_verilog -selected -noattr {gate}", folder)
    assert result.returncode == 0, result.stderr
    models = " ".join(f"+/ecp5/{name}" for name in ("common_sim.vh", "ccu2c_sim.vh"))
    script = (f"read_verilog {gate}; read_verilog {models}; hierarchy -top carry_chains; flatten; "
              f"rename carry_chains gate; read_verilog {DESIGN}; proc; rename carry_chains gold; "
              f"miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
              f"sat -verify -prove-asserts -enable_undef -set-def-inputs miter")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, cwd=folder,
                            env=dict(os.environ, TMPDIR="/tmp"))
    return result.returncode, result.stdout


def comb_count(netlist, folder):
    log = os.path.join(folder, "pack.log")
    subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", netlist, "--out-of-context", "--pack-only",
                    "--log", log], capture_output=True, text=True, cwd=folder)
    match = re.search(r"TRELLIS_COMB:\s+(\d+)/", open(log).read()) if os.path.exists(log) else None
    assert match, "nextpnr gave no TRELLIS_COMB count"
    return int(match.group(1))


# -----------------------------------------------------------------------------
#  Equivalence
# -----------------------------------------------------------------------------
def test_map_equals_rtl(tmp_path):
    netlist = synthesize(str(tmp_path), os.path.join(ROOT, "flow", "ccu2c_map.v"))
    with open(netlist) as handle:
        cells = json.load(handle)["modules"]["carry_chains"]["cells"].values()
    assert any(cell["connections"].get("CIN") == ["x"] for cell in cells), "no carry input was opened"
    code, log = prove(netlist, str(tmp_path))
    assert code == 0 and "no model found: SUCCESS" in log, log[-3000:]


def test_swapped_map_fails(tmp_path):
    netlist = synthesize(str(tmp_path), os.path.join(CASES, "ccu2c_map_swapped.v"))
    code, log = prove(netlist, str(tmp_path))
    assert code != 0 and "model found: FAIL" in log, log[-3000:]


# -----------------------------------------------------------------------------
#  Packing
# -----------------------------------------------------------------------------
def test_pack_needs_no_feed_cells(tmp_path):
    plain = tmp_path / "plain"
    mapped = tmp_path / "mapped"
    plain.mkdir()
    mapped.mkdir()
    before = comb_count(synthesize(str(plain)), str(plain))
    after = comb_count(synthesize(str(mapped), os.path.join(ROOT, "flow", "ccu2c_map.v")), str(mapped))
    assert after < before


@pytest.mark.parametrize("case", ["carry_ends_empty.json"])
def test_carry_ends_rejects_bad_netlist(tmp_path, case):
    target = tmp_path / case
    target.write_text(open(os.path.join(CASES, case)).read())
    result = subprocess.run([sys.executable, CARRY_ENDS, str(target)], capture_output=True, text=True)
    assert result.returncode == 1 and "no modules" in result.stdout
