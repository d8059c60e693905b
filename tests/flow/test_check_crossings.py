# =============================================================================
#  test_check_crossings.py   Crossing checker fails on bad reports
# =============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

GOOD = """Info: Critical path report for cross-domain path 'posedge $glbnet$core_clk' -> 'posedge $glbnet$pkt_clk':
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source u_a.q_TRELLIS_FF_Q.Q
Info:    routing  2.10  2.50 Net a (34,12) -> (65,5)
Info:      setup  0.29  2.79 Source u_b.d_TRELLIS_FF_Q.DI
Info: 0.69 ns logic, 2.10 ns routing

Info: Critical path report for cross-domain path 'posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN' -> 'posedge $glbnet$core_clk':
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source u_c.q_TRELLIS_FF_Q.Q
Info:    routing  1.00  1.40 Net c (34,12) -> (65,5)
Info:      setup  0.29  1.69 Source u_d.d_TRELLIS_FF_Q.DI
Info: 0.69 ns logic, 1.00 ns routing

"""


def run(text, tmp_path):
    path = tmp_path / "nextpnr.log"
    path.write_text(text)
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_crossings.py"), str(path)],
                          capture_output=True, text=True)


def test_crossings_met(tmp_path):
    result = run(GOOD, tmp_path)
    assert result.returncode == 0 and "crossings: met" in result.stdout


def test_crossing_over_bound(tmp_path):
    result = run(GOOD.replace("1.40 Net c", "7.90 Net c").replace("1.69 Source u_d", "8.19 Source u_d"), tmp_path)
    assert result.returncode == 1 and "over 7.5 ns" in result.stdout


def test_no_report(tmp_path):
    assert run("Info: Routing complete.\n", tmp_path).returncode == 1


def test_unknown_clock(tmp_path):
    result = run(GOOD.replace("$glbnet$pkt_clk", "$glbnet$other_clk"), tmp_path)
    assert result.returncode == 1 and "no bound" in result.stdout
