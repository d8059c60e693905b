# =============================================================================
#  test_check_resets.py   Reset checker fails on unreset flip-flops
# =============================================================================
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

ALLOW = "^u_keep\\.  kept for the test\n"


def flop(clock, reset, data=9, output=10):
    connections = {"CLK": [clock], "LSR": [reset], "CE": ["1"], "DI": [data], "Q": [output]}
    return {"type": "TRELLIS_FF", "parameters": {}, "connections": connections}


def netlist(cells):
    nets = {"core_clk": {"bits": [2]}, "pkt_clk": {"bits": [3]}, "rst_core": {"bits": [4]},
            "tx_clk": {"bits": [5]}, "u_keep.d": {"bits": [11]}, "u_other.d": {"bits": [12]},
            "u_keep.q": {"bits": [13]}}
    return {"modules": {"atwater_top": {"cells": cells, "netnames": nets}}}


def run(tmp_path, cells, allow=ALLOW):
    design = tmp_path / "atwater.json"
    design.write_text(json.dumps(netlist(cells)))
    allow_path = tmp_path / "no_reset.txt"
    allow_path.write_text(allow)
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_resets.py"),
                           str(design), str(allow_path)], capture_output=True, text=True)


def test_every_flop_reset(tmp_path):
    cells = {"u_a.q_TRELLIS_FF_Q": flop(2, 4), "u_keep.q_TRELLIS_FF_Q": flop(2, "0"),
             "u_tx.q_TRELLIS_FF_Q": flop(5, "0")}
    result = run(tmp_path, cells)
    assert result.returncode == 0 and "resets: passed" in result.stdout


def test_unreset_core_flop(tmp_path):
    cells = {"u_a.q_TRELLIS_FF_Q": flop(2, "0"), "u_keep.q_TRELLIS_FF_Q": flop(2, "0")}
    result = run(tmp_path, cells)
    assert result.returncode == 1 and "1 without a reset: u_a.q" in result.stdout


def test_unreset_pkt_flop(tmp_path):
    cells = {"u_b.q_TRELLIS_FF_Q": flop(3, "0"), "u_keep.q_TRELLIS_FF_Q": flop(2, "0")}
    assert run(tmp_path, cells).returncode == 1


def test_unused_allow_pattern(tmp_path):
    result = run(tmp_path, {"u_a.q_TRELLIS_FF_Q": flop(2, 4)})
    assert result.returncode == 1 and "matches nothing" in result.stdout


def test_no_flops(tmp_path):
    assert run(tmp_path, {}).returncode == 1


def test_flop_named_after_another_net(tmp_path):
    # a kept register whose cell yosys named after a net of other logic is
    # found by the names of its output or input net
    cells = {"u_x.y_TRELLIS_FF_Q": flop(2, "0", data=11), "u_z.w_TRELLIS_FF_DI": flop(2, "0", output=13)}
    result = run(tmp_path, cells)
    assert result.returncode == 0 and "allowed     2" in result.stdout


def test_flop_named_after_another_net_unlisted(tmp_path):
    cells = {"u_keep.q_TRELLIS_FF_Q": flop(2, "0"), "u_x.y_TRELLIS_FF_Q": flop(2, "0", data=12)}
    result = run(tmp_path, cells)
    assert result.returncode == 1 and "1 without a reset: u_x.y" in result.stdout
