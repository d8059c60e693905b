# =============================================================================
#  test_check_crossings.py   Crossing checker fails on bad reports
# =============================================================================
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
LATE_LOG = os.path.join(CASES, "crossings_gray_late.log")
LATE_REPORT = os.path.join(CASES, "crossings_gray_late.json")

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


def check(*arguments):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_crossings.py"), *map(str, arguments)],
                          capture_output=True, text=True)


def run(text, tmp_path):
    path = tmp_path / "nextpnr.log"
    path.write_text(text)
    return check(path)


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


# -----------------------------------------------------------------------------
#  Gray pointers from core_clk into pkt_clk
# -----------------------------------------------------------------------------
# The case routes bit 0 of the lookup request write pointer at 11.50 ns and
# bit 1 at 1.00 ns, which passes the 12 ns bound of pkt_clk.
def pair_row(output, start, end):
    return next(line.split() for line in output.splitlines() if line.split()[:2] == [start, end])


def test_gray_pointer_late_in_log():
    result = check(LATE_LOG)
    assert pair_row(result.stdout, "core_clk", "pkt_clk")[2:5] == ["11.50", "7.5", "FAIL"]
    assert result.returncode == 1 and "no per-net report" in result.stdout


def test_gray_pointer_late_in_report():
    result = check(LATE_LOG, "--report", LATE_REPORT)
    assert pair_row(result.stdout, "core_clk", "pkt_clk")[2:5] == ["11.50", "12.0", "PASS"]
    assert result.returncode == 1
    assert "u_lookup.u_req_fifo.wr_gray[0] -> u_lookup.u_req_fifo.u_wptr.meta_TRELLIS_FF_Q arrives at 11.50 ns, " \
           "over 7.5 ns" in result.stdout
    assert result.stdout.count("arrives at") == 1


def test_gray_pointers_within_bound(tmp_path):
    # the pair's longest path is now the quasi-static FDB_AGE value, whose
    # bound stays 12 ns
    text = open(LATE_LOG).read()
    for late, other in [("u_lookup.u_req_fifo.wr_gray_TRELLIS_FF_Q.Q", "cfg_lookup_q_TRELLIS_FF_Q_12.Q"),
                        ("11.10 11.50 Net u_lookup.u_req_fifo.wr_gray[0]", " 9.30  9.70 Net cfg_lookup_q[20]"),
                        ("u_lookup.u_req_fifo.u_wptr.meta_TRELLIS_FF_Q.M", "u_lookup.u_age_sync.meta_TRELLIS_FF_Q_3.M"),
                        ("0.00 11.50", "0.00  9.70"), ("11.10 ns routing", "9.30 ns routing")]:
        text = text.replace(late, other)
    log = tmp_path / "nextpnr.log"
    log.write_text(text)
    report = tmp_path / "report.json"
    report.write_text(open(LATE_REPORT).read().replace("[11.43, 11.5]", "[1.03, 1.1]"))
    result = check(log, "--report", report)
    assert result.returncode == 0 and "crossings: met" in result.stdout, result.stdout
    assert check(log).returncode == 1


def test_gray_row_without_net(tmp_path):
    report = tmp_path / "report.json"
    design = json.load(open(LATE_REPORT))
    design["detailed_net_timings"] = [net for net in design["detailed_net_timings"]
                                      if not net["driver"].startswith("u_digest.u_events.")]
    report.write_text(json.dumps(design))
    result = check(LATE_LOG, "--report", report)
    assert result.returncode == 1 and "'Digest events, 102 bits': no routed net" in result.stdout


def test_report_without_net_timing(tmp_path):
    report = tmp_path / "report.json"
    report.write_text('{"critical_paths": []}')
    result = check(LATE_LOG, "--report", report)
    assert result.returncode == 1 and "--detailed-timing-report" in result.stdout


def test_one_report_per_log():
    result = check(LATE_LOG, LATE_LOG, "--report", LATE_REPORT)
    assert result.returncode != 0 and "one report per log" in result.stderr
