# =============================================================================
#  test_reg_latency.py   Register latency bounds on made-up captures
# =============================================================================
import os
import subprocess
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(REPO, "scripts", "sim", "reg_latency.py")
BOUNDS = os.path.join(REPO, "tests", "cases", "latency", "register_map.bounds")
TIGHT = os.path.join(REPO, "tests", "cases", "latency", "tight.bounds")


def capture(folder, counter_cycles, other_cycles=4):
    """One case folder with an ID read and an RX_FRAMES[3] read, each given
    as reg_req and reg_ack at core_clk edges."""
    case = folder / "case_a"
    case.mkdir()
    (case / "case.json").write_text("{}\n")
    lines = ["REGREQ 1000.000 0000", "REGACK %.3f 0000 0" % (1000.0 + 10.0 * other_cycles),
             "REGREQ 3000.000 1300", "REGACK %.3f 1300 0" % (3000.0 + 10.0 * counter_cycles),
             "END 9000.000 0"]
    (case / "capture.txt").write_text("\n".join(lines) + "\n")
    return str(folder)


def run(folder, bounds):
    process = subprocess.run([sys.executable, SCRIPT, folder, "--bounds", bounds],
                             capture_output=True, text=True)
    return process.returncode, process.stdout


def test_within_bounds(tmp_path):
    code, text = run(capture(tmp_path, 197), BOUNDS)
    assert code == 0, text
    assert "latency bounds met" in text


def test_counter_past_bound(tmp_path):
    code, text = run(capture(tmp_path, 198), BOUNDS)
    assert code == 1
    assert "FAIL bus_counter" in text


def test_other_register_late(tmp_path):
    code, text = run(capture(tmp_path, 100, other_cycles=5), BOUNDS)
    assert code == 1
    assert "FAIL bus_other" in text


def test_tightened_bound_fails(tmp_path):
    code, text = run(capture(tmp_path, 197), TIGHT)
    assert code == 1
    assert "outside 9 to 150" in text


def test_no_counter_access_fails(tmp_path):
    case = tmp_path / "case_a"
    case.mkdir()
    (case / "case.json").write_text("{}\n")
    (case / "capture.txt").write_text("REGREQ 1000.000 0000\nREGACK 1040.000 0000 0\nEND 9000.000 0\n")
    code, text = run(str(tmp_path), BOUNDS)
    assert code == 1
    assert "could not be checked" in text
