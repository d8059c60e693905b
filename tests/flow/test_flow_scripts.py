# =============================================================================
#  test_flow_scripts.py   Flow checkers fail on bad reports
# =============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run(script, *args, cwd=ROOT):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *args],
                          capture_output=True, text=True, cwd=cwd)


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


ROUTED_PASS = """Info: Routing complete.
Info: Max frequency for clock 'core_clk': 140.10 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'pkt_clk': 90.00 MHz (PASS at 62.50 MHz)
"""


def test_timing_met(tmp_path):
    assert run("check_timing.py", write(tmp_path, "good.log", ROUTED_PASS)).returncode == 0


def test_timing_setup_fail(tmp_path):
    text = ROUTED_PASS + "Info: Max frequency for clock 'core_clk': 95.00 MHz (FAIL at 100.00 MHz)\n"
    result = run("check_timing.py", write(tmp_path, "bad.log", text))
    assert result.returncode == 1 and "core_clk fails" in result.stdout


def test_timing_hold_fail(tmp_path):
    text = ROUTED_PASS + "Warning: Hold/min time violation for path 'a' -> 'b': -0.2 ns\n"
    assert run("check_timing.py", write(tmp_path, "hold.log", text)).returncode == 1


def test_timing_unrouted_fails(tmp_path):
    text = "Info: Max frequency for clock 'core_clk': 140.10 MHz (PASS at 100.00 MHz)\n"
    assert run("check_timing.py", write(tmp_path, "cut.log", text)).returncode == 1


def test_timing_empty_fails(tmp_path):
    assert run("check_timing.py", write(tmp_path, "empty.log", "Info: Routing complete.\n")).returncode == 1


STAT = """
=== atwater_top ===

     1000 cells
      500   LUT4
      100   CCU2C
      300   TRELLIS_FF
        4   DP16KD
"""


def test_utilization_reads_table(tmp_path):
    result = run("utilization.py", write(tmp_path, "stat.txt", STAT))
    assert result.returncode == 0 and "700 LUT4 equivalents" in result.stdout


def test_utilization_rejects_garbage(tmp_path):
    assert run("utilization.py", write(tmp_path, "stat.txt", "nothing here\n")).returncode == 1


def test_utilization_rejects_overfull(tmp_path):
    text = STAT.replace("4   DP16KD", "209   DP16KD")
    assert run("utilization.py", write(tmp_path, "stat.txt", text)).returncode == 1


def test_utilization_rejects_ebr_over_ceiling(tmp_path):
    text = STAT.replace("4   DP16KD", "208   DP16KD")
    result = run("utilization.py", write(tmp_path, "stat.txt", text))
    assert result.returncode == 1 and "ceiling of 207" in result.stderr


def test_utilization_takes_ebr_at_ceiling(tmp_path):
    text = STAT.replace("4   DP16KD", "207   DP16KD")
    assert run("utilization.py", write(tmp_path, "stat.txt", text)).returncode == 0


PACK = """Info: Device utilisation:
Info: 	          TRELLIS_IO:   154/  365    42%
Info: 	                DCCA:    12/   56    21%
"""


def test_pack_good(tmp_path):
    assert run("check_pack.py", write(tmp_path, "pack.log", PACK)).returncode == 0


def test_pack_error(tmp_path):
    text = PACK + "ERROR: IO 'x' is unconstrained\n"
    assert run("check_pack.py", write(tmp_path, "pack.log", text)).returncode == 1


def test_pack_no_table(tmp_path):
    assert run("check_pack.py", write(tmp_path, "pack.log", "Info: nothing\n")).returncode == 1


def test_stage_skips_on_same_content(tmp_path):
    source = tmp_path / "in.txt"
    source.write_text("a\n")
    target = tmp_path / "out.txt"
    command = ["stage", "--in", str(source), "--out", str(target), "--",
               "sh", "-c", f"echo run >> {tmp_path}/count; cp {source} {target}"]
    os.makedirs(tmp_path / "build", exist_ok=True)
    assert run("run_stage.py", *command, cwd=tmp_path).returncode == 0
    assert run("run_stage.py", *command, cwd=tmp_path).returncode == 0
    assert (tmp_path / "count").read_text().count("run") == 1
    os.utime(source)
    assert run("run_stage.py", *command, cwd=tmp_path).returncode == 0
    assert (tmp_path / "count").read_text().count("run") == 1
    source.write_text("b\n")
    assert run("run_stage.py", *command, cwd=tmp_path).returncode == 0
    assert (tmp_path / "count").read_text().count("run") == 2


def test_stage_missing_input_fails(tmp_path):
    result = run("run_stage.py", "stage", "--in", str(tmp_path / "none"), "--", "true", cwd=tmp_path)
    assert result.returncode != 0


def test_docs_good(tmp_path):
    assert run("check_docs.py", write(tmp_path, "good.rst", "Title\n=====\n\nText.\n")).returncode == 0


def test_docs_bad_heading(tmp_path):
    text = "Title\n=====\n\nA\n---\n\nB\n~\n\nC\n^^^^^^\n\nD\n~~~~~~\n\nE\n\"\"\"\"\"\"\n\nF\n^^^^^^\n"
    assert run("check_docs.py", write(tmp_path, "bad.rst", text)).returncode == 1


def test_docs_missing_include(tmp_path):
    text = "Title\n=====\n\n.. include:: nothere.rst\n"
    assert run("check_docs.py", write(tmp_path, "inc.rst", text)).returncode == 1


def test_timing_reads_padded_clock_names(tmp_path):
    text = ("Info: Routing complete.\n"
            "Info: Max frequency for clock                   '$glbnet$core_clk': 78.30 MHz (FAIL at 100.00 MHz)\n"
            "Info: Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 149.39 MHz (PASS at 125.00 MHz)\n")
    result = run("check_timing.py", write(tmp_path, "padded.log", text), "--expect-clocks", "2")
    assert result.returncode == 1 and "core_clk fails" in result.stdout


def test_timing_counts_clocks(tmp_path):
    result = run("check_timing.py", write(tmp_path, "good.log", ROUTED_PASS), "--expect-clocks", "12")
    assert result.returncode == 1 and "2 clocks timed, 12 expected" in result.stdout


SUITE = "PASS smoke\nFAIL reset_core\nPASS vlan\nsim: 2 passed, 1 failed\n"


def test_known_failure_listed(tmp_path):
    known = write(tmp_path, "known.txt", "reset_core\tbuffer reset recovery\n")
    assert run("check_known_failures.py", write(tmp_path, "log", SUITE), known).returncode == 0


def test_unknown_failure(tmp_path):
    known = write(tmp_path, "known.txt", "")
    assert run("check_known_failures.py", write(tmp_path, "log", SUITE), known).returncode == 1


def test_stale_known_failure(tmp_path):
    known = write(tmp_path, "known.txt", "reset_core\tx\nvlan\tfixed since\n")
    assert run("check_known_failures.py", write(tmp_path, "log", SUITE), known).returncode == 1


def test_known_failures_truncated_log(tmp_path):
    known = write(tmp_path, "known.txt", "reset_core\tx\n")
    assert run("check_known_failures.py", write(tmp_path, "log", "FAIL reset_core\n"), known).returncode == 1


def test_placement_png_reads_dump(tmp_path):
    dump = write(tmp_path, "placement.txt", "u_rx.g_port[0].a X10/Y20/SLICEA\nu_buffer.b X40/Y30/SLICEC\n")
    result = run("placement_png.py", dump, str(tmp_path / "out.png"))
    assert result.returncode == 0 and (tmp_path / "out.png").read_bytes().startswith(b"\x89PNG")


def test_placement_png_rejects_bad_dump(tmp_path):
    dump = write(tmp_path, "placement.txt", "u_rx.g_port[0].a X10/Y20/SLICEA\nnot a placement line\n")
    assert run("placement_png.py", dump, str(tmp_path / "out.png")).returncode == 1
