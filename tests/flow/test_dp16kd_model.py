# =============================================================================
#  test_dp16kd_model.py   Read reset of the netlist EBR model
# =============================================================================
import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
MODEL = os.path.join(ROOT, "tb", "atw_tb_dp16kd.v")


def run_bench(folder, model):
    """Netlist of ram_read_reset on the given DP16KD model, run against its RTL."""
    env = dict(os.environ, TMPDIR="/tmp")
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    cells = os.path.join(datdir, "ecp5")
    netlist = os.path.join(folder, "ram_read_reset_net.v")
    script = (f"read_verilog {os.path.join(CASES, 'ram_read_reset.v')}; "
              "synth_ecp5 -top ram_read_reset -nowidelut; "
              "select -assert-count 2 t:DP16KD r:DATA_WIDTH_B=36 %i; "
              "chtype -map DP16KD atw_tb_dp16kd; rename ram_read_reset ram_read_reset_net; "
              f"write_verilog -noattr {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=env)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]

    build = os.path.join(folder, "obj_dir")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-INITIALDLY", "-j", "2", "-I" + cells,
               "+define+NO_INCLUDES", "--top-module", "ram_read_reset_tb", "-Mdir", build, "-o", "sim",
               os.path.join(CASES, "ram_read_reset.v"), netlist, os.path.join(cells, "cells_sim.v"), model,
               os.path.join(CASES, "ram_read_reset_tb.v")]
    result = subprocess.run(command, capture_output=True, text=True, env=env)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    return subprocess.run([os.path.join(build, "sim")], capture_output=True, text=True).stdout


def test_read_reset(tmp_path):
    output = run_bench(str(tmp_path), MODEL)
    assert "RESULT PASS 2479 cycles compared" in output, output[-2000:]


def test_read_reset_ignored(tmp_path):
    with open(MODEL) as handle:
        text = handle.read()
    old = "        if (RSTB) begin\n            do_b <= 18'd0;"
    assert text.count(old) == 1
    broken = os.path.join(str(tmp_path), "atw_tb_dp16kd.v")
    with open(broken, "w") as handle:
        handle.write(text.replace(old, "        if (1'b0) begin\n            do_b <= 18'd0;"))
    output = run_bench(str(tmp_path), broken)
    assert "RESULT FAIL" in output, output[-2000:]
