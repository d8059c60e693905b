# =============================================================================
#  test_flow_scripts.py   Flow checkers fail on bad reports
# =============================================================================
import json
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


GLOBALS = """Info:     promoting clock net rst_core to global network
Info:     promoting clock net core_clk to global network
Info:     promoting clock net pkt_clk to global network
Info:     routing clock net $glbnet$core_clk using global 0
Info:     routing clock net $glbnet$pkt_clk using global 1
Info:     routing clock net rst_core using global 2
"""

ROUTED_PASS = GLOBALS + """Info: Routing complete.
Info: Max frequency for clock 'core_clk': 140.10 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock 'pkt_clk': 90.00 MHz (PASS at 62.50 MHz)
"""


def test_timing_met(tmp_path):
    assert run("check_timing.py", write(tmp_path, "good.log", ROUTED_PASS)).returncode == 0


def test_timing_unrouted_global_fails(tmp_path):
    # the global router skips a net with EBR or set/reset loads once globals
    # 0 to 7 are taken, and the timing report still passes its clock
    text = ROUTED_PASS.replace("Info:     routing clock net $glbnet$pkt_clk using global 1\n", "")
    result = run("check_timing.py", write(tmp_path, "skipped.log", text))
    assert result.returncode == 1 and "pkt_clk was not routed onto the global network" in result.stdout


def test_timing_unrouted_dcca_net_fails(tmp_path):
    # a DCCA of the RTL drives its net under the net's own name
    text = ROUTED_PASS.replace("Info:     routing clock net rst_core using global 2\n", "")
    result = run("check_timing.py", write(tmp_path, "skipped.log", text))
    assert result.returncode == 1 and "rst_core was not routed onto the global network" in result.stdout


def test_timing_without_promotion_fails(tmp_path):
    text = ROUTED_PASS.replace(GLOBALS, "")
    assert run("check_timing.py", write(tmp_path, "noglobal.log", text)).returncode == 1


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
    text = (GLOBALS + "Info: Routing complete.\n"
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


def test_flow_test_in_known_failures(tmp_path):
    known = write(tmp_path, "known.txt", "reset_core\tx\ntests/flow/test_a.py::test_b\tflow test\n")
    assert run("check_known_failures.py", write(tmp_path, "log", SUITE), known).returncode == 0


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


# -----------------------------------------------------------------------------
#  Floorplan report
# -----------------------------------------------------------------------------
# Nine bridge cells in one tile and one far away, a lookup carry chain that
# nextpnr extended by a feed-out cell, and the fixed cells of eight ports.
def floorplan_dump():
    lines = [f"u_bridge.u_bridge.pick_{index} X10/Y20/SLICE{'ABCD'[index // 2]}.K{index % 2}" for index in range(8)]
    lines += ["u_bridge.u_bridge.held X10/Y20/SLICEA.FF0", "u_bridge.u_bridge.far X100/Y90/SLICEA.K0",
              "u_lookup.u_parser.sum$CCU2_COMB0 X40/Y30/SLICED.K0",
              "u_lookup.u_parser.sum$CCU2_COMB1 X40/Y30/SLICED.K1",
              "$nextpnr_CCU2C_7$CCU2_COMB0 X41/Y30/SLICEA.K0",
              "u_buffer.u_store.mem.0.0 X30/Y46/EBR1"]
    for port in range(8):
        x, inner = (2, 3) if port < 4 else (124, 123)
        y = 20 + port
        lines += [f"u_rx.g_port[{port}].u_port.u_mac.state X{x + 10 if port < 4 else x - 10}/Y60/SLICEA.K0",
                  f"u_egress.g_port[{port}].u_port.u_mac.tx_state X{x}/Y{y + 1}/SLICEB.K0",
                  f"u_egress.g_port[{port}].u_port.u_fifo.mem.0.0 X{x + 2}/Y22/EBR{port % 4}"]
        lines += [f"u_egress.g_port[{port}].u_port.u_mac.count_gray_TRELLIS_FF_Q_{bit} X{x}/Y{y}/SLICEA.FF{bit % 2}"
                  for bit in range(4)]
        lines += [f"u_egress.g_port[{port}].u_port.count_meta_TRELLIS_FF_Q_{bit} X{inner}/Y{y}/SLICEA.FF{bit % 2}"
                  for bit in range(4)]
    lines += ["$gbuf$core_clk X67/Y0/TDCC7", "u_resets.u_rst_core_net X67/Y0/TDCC3"]
    lines += [f"{port}$tr_io {site}" for port, (_, site) in FLOORPLAN_PINS.items()]
    return "\n".join(lines) + "\n"


FLOORPLAN_PINS = {
    "rgmii_rxc[0]": ("F2", "X0/Y44/PIOC"), "rgmii_txc[0]": ("F4", "X0/Y20/PIOA"),
    "rgmii_rxc[1]": ("G3", "X0/Y44/PIOA"), "rgmii_txc[1]": ("C3", "X0/Y17/PIOC"),
    "rgmii_rxc[2]": ("H2", "X0/Y47/PIOC"), "rgmii_txc[2]": ("M4", "X0/Y83/PIOA"),
    "rgmii_rxc[3]": ("G2", "X0/Y47/PIOA"), "rgmii_txc[3]": ("L3", "X0/Y86/PIOC"),
    "rgmii_rxc[4]": ("J20", "X126/Y44/PIOC"), "rgmii_txc[4]": ("H18", "X126/Y20/PIOA"),
    "rgmii_rxc[5]": ("J19", "X126/Y44/PIOA"), "rgmii_txc[5]": ("G16", "X126/Y17/PIOC"),
    "rgmii_rxc[6]": ("L19", "X126/Y47/PIOC"), "rgmii_txc[6]": ("N19", "X126/Y83/PIOA"),
    "rgmii_rxc[7]": ("L20", "X126/Y47/PIOA"), "rgmii_txc[7]": ("T20", "X126/Y86/PIOC"),
}
FLOORPLAN_LPF = "".join(f'LOCATE COMP "{port}" SITE "{pin}";\n' for port, (pin, _) in FLOORPLAN_PINS.items())


FLOORPLAN_LOG = """Info:     promoting clock net rst_core to global network
Info:     promoting clock net core_clk to global network
Info:     routing clock net $glbnet$core_clk using global 0
Info:     routing clock net rst_core using global 1
"""

# flow/order_globals.py has let the two DCCAs exchange their nets
FLOORPLAN_ORDER = """order\tglobal\tloads\tnet\tDCCA cell\tsite
0\t0\tfabric\t$glbnet$core_clk\tu_resets.u_rst_core_net\tX67/Y0/TDCC3
1\t1\tfabric\trst_core\t$gbuf$core_clk\tX67/Y0/TDCC7
"""

FLOORPLAN_DOC = """Floorplan
=========

.. begin generated units
.. end generated units

.. begin generated ports
.. end generated ports

.. begin generated globals
.. end generated globals
"""


def floorplan(tmp_path, dump, *extra):
    if not (tmp_path / "global_order.tsv").exists():
        write(tmp_path, "global_order.tsv", FLOORPLAN_ORDER)
    return run("floorplan_report.py", write(tmp_path, "placement.txt", dump),
               "--lpf", write(tmp_path, "pins.lpf", FLOORPLAN_LPF), *extra)


def test_floorplan_report_tables(tmp_path):
    doc = write(tmp_path, "floorplan.rst", FLOORPLAN_DOC)
    result = floorplan(tmp_path, floorplan_dump(), "--png", str(tmp_path / "out.png"), "--rst", doc,
                       "--log", write(tmp_path, "nextpnr.log", FLOORPLAN_LOG), "--source", "a test dump")
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "out.png").read_bytes().startswith(b"\x89PNG")
    text = (tmp_path / "floorplan.rst").read_text()
    # the far cell is outside the 90 % box, the feed-out cell counts with its chain
    assert "X10-100 Y20-90" in text and "X10-10 Y20-20" in text
    assert [line.split()[3] for line in text.splitlines() if line.startswith("u_lookup")] == ["3"]
    assert "``rst_core``  1       fabric pins too  ``$gbuf$core_clk``" in text
    assert "``core_clk``  0       fabric pins too  ``u_resets.u_rst_core_net``" in text
    assert "X2/Y20, X3/Y20" in text and "from the placement of a test dump" in text


def test_floorplan_report_reads_json(tmp_path):
    cells = {"u_rx.a": {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X5/Y6/SLICEA.K0"}},
             "u_rx.b": {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X5/Y6/SLICEA.FF0"}}}
    design = write(tmp_path, "routed.json", json.dumps({"modules": {"top": {"cells": cells}}}))
    result = run("floorplan_report.py", design)
    assert result.returncode == 0 and "1 LUT, 1 FF, 0 EBR" in result.stdout, result.stdout + result.stderr


def test_floorplan_report_rejects_bad_line(tmp_path):
    result = floorplan(tmp_path, floorplan_dump() + "not a placement line\n")
    assert result.returncode == 1 and "unreadable line" in result.stderr


def test_floorplan_report_rejects_unknown_unit(tmp_path):
    result = floorplan(tmp_path, floorplan_dump() + "u_sampler.a X9/Y9/SLICEA.K0\n")
    assert result.returncode == 1 and "u_sampler" in result.stderr


def test_floorplan_report_rejects_unknown_bel(tmp_path):
    result = floorplan(tmp_path, floorplan_dump() + "u_rx.a X9/Y9/DQSBUFM\n")
    assert result.returncode == 1 and "bels of unknown kind" in result.stderr


def test_floorplan_report_global_order_must_match_log(tmp_path):
    doc = write(tmp_path, "floorplan.rst", FLOORPLAN_DOC)
    write(tmp_path, "global_order.tsv", FLOORPLAN_ORDER.replace("1\t1\tfabric\trst_core", "1\t2\tfabric\trst_core"))
    result = floorplan(tmp_path, floorplan_dump(), "--rst", doc,
                       "--log", write(tmp_path, "nextpnr.log", FLOORPLAN_LOG), "--source", "a test dump")
    assert result.returncode == 1 and "rst_core: global 2 in" in result.stderr and ", 1 in the log" in result.stderr


def test_floorplan_report_needs_every_block(tmp_path):
    doc = write(tmp_path, "floorplan.rst", FLOORPLAN_DOC.replace(".. begin generated globals\n", ""))
    result = floorplan(tmp_path, floorplan_dump(), "--rst", doc,
                       "--log", write(tmp_path, "nextpnr.log", FLOORPLAN_LOG), "--source", "a test dump")
    assert result.returncode == 1 and "no single generated block 'globals'" in result.stderr


def test_floorplan_report_needs_promoted_nets(tmp_path):
    doc = write(tmp_path, "floorplan.rst", FLOORPLAN_DOC)
    result = floorplan(tmp_path, floorplan_dump(), "--rst", doc,
                       "--log", write(tmp_path, "nextpnr.log", "Info: Routing complete.\n"), "--source", "x")
    assert result.returncode == 1 and "no promoted global net" in result.stderr


def test_floorplan_report_needs_count_flops(tmp_path):
    dump = "".join(line + "\n" for line in floorplan_dump().splitlines()
                   if "g_port[5].u_port.count_meta" not in line)
    result = floorplan(tmp_path, dump, "--rst", write(tmp_path, "floorplan.rst", FLOORPLAN_DOC),
                       "--log", write(tmp_path, "nextpnr.log", FLOORPLAN_LOG), "--source", "x")
    assert result.returncode == 1 and "port 5: count flops" in result.stderr


def test_floorplan_report_pin_off_its_site(tmp_path):
    dump = floorplan_dump().replace("rgmii_txc[3]$tr_io X0/Y86/PIOC", "rgmii_txc[3]$tr_io X0/Y86/PIOD")
    result = floorplan(tmp_path, dump, "--rst", write(tmp_path, "floorplan.rst", FLOORPLAN_DOC),
                       "--log", write(tmp_path, "nextpnr.log", FLOORPLAN_LOG), "--source", "x")
    assert result.returncode == 1 and "rgmii_txc[3]: placed at X0/Y86/PIOD" in result.stderr


def test_floorplan_report_fills_seed_block(tmp_path):
    text = FLOORPLAN_DOC + "\n.. begin generated seeds\n.. end generated seeds\n"
    log = write(tmp_path, "nextpnr.log", FLOORPLAN_LOG)
    doc = write(tmp_path, "floorplan.rst", text)
    result = floorplan(tmp_path, floorplan_dump(), "--rst", doc, "--log", log, "--source", "x")
    assert result.returncode == 1 and "does not fill: ['seeds']" in result.stderr
    dump = write(tmp_path, "placement.txt", floorplan_dump())
    result = floorplan(tmp_path, floorplan_dump(), "--rst", doc, "--log", log, "--source", "x",
                       "--seed", f"1={dump}", "--seed", f"2={dump}")
    assert result.returncode == 0, result.stderr
    assert "X10 Y20" in (tmp_path / "floorplan.rst").read_text().split("generated seeds")[1]


# rst_core released by two copies of its flop, the second placed outside its
# region because no tile there had room for its control set
FLOORPLAN_COPIES = """u_resets.rst_core_sync_TRELLIS_FF_Q X67/Y2/SLICEA.FF0
u_resets.rst_core_sync_TRELLIS_FF_Q$region0 X20/Y30/SLICEA.FF0
u_resets.rst_core_sync_TRELLIS_FF_Q$region1 X90/Y60/SLICEB.FF1
"""

FLOORPLAN_SPLIT = """reset\tregion\tcopy\tsite\tloads\ttiles\tspan\treach (tiles)
rst_core\t0\tu_resets.rst_core_sync_TRELLIS_FF_Q$region0\tX20/Y30/SLICEA.FF0\t700\t100\tX2-60 Y2-93\t40
rst_core\t1\tu_resets.rst_core_sync_TRELLIS_FF_Q$region1\tX90/Y60/SLICEB.FF1\t690\t120\tX61-124 Y2-50\t55
"""


def floorplan_split(tmp_path, dump, split):
    if split is not None:
        write(tmp_path, "reset_split.tsv", split)
    doc = write(tmp_path, "floorplan.rst", FLOORPLAN_DOC + "\n.. begin generated resets\n.. end generated resets\n")
    return floorplan(tmp_path, dump, "--rst", doc, "--png", str(tmp_path / "out.png"),
                     "--log", write(tmp_path, "nextpnr.log", FLOORPLAN_LOG), "--source", "x")


def test_floorplan_report_split_reset_has_no_load(tmp_path):
    result = floorplan_split(tmp_path, floorplan_dump() + FLOORPLAN_COPIES, FLOORPLAN_SPLIT)
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "floorplan.rst").read_text()
    assert "``rst_core``  1       none after the split  ``$gbuf$core_clk``" in text
    assert "``core_clk``  0       fabric pins too       ``u_resets.u_rst_core_net``" in text
    # the copies count with the reset unit
    assert [line.split()[4] for line in text.splitlines() if line.startswith("u_resets")] == ["3"]
    row = [line for line in text.splitlines() if line.startswith("rst_core ")]
    assert " ".join(row[0].split()) == "rst_core 1 2 1,390 690 / 695 / 700 100 / 110 / 120 40 / 47.5 / 55 1 2"


def test_floorplan_report_copies_need_the_split(tmp_path):
    result = floorplan_split(tmp_path, floorplan_dump() + FLOORPLAN_COPIES, None)
    assert result.returncode == 1 and "2 reset copies in the placement, but no" in result.stderr


def test_floorplan_report_split_must_match_placement(tmp_path):
    moved = FLOORPLAN_SPLIT.replace("X90/Y60/SLICEB.FF1", "X90/Y61/SLICEB.FF1")
    result = floorplan_split(tmp_path, floorplan_dump() + FLOORPLAN_COPIES, moved)
    assert result.returncode == 1 and "is at X90/Y60/SLICEB.FF1 in the placement, X90/Y61" in result.stderr
    dropped = "".join(line + "\n" for line in FLOORPLAN_SPLIT.splitlines() if "$region1" not in line)
    result = floorplan_split(tmp_path, floorplan_dump() + FLOORPLAN_COPIES, dropped)
    assert result.returncode == 1 and "has no region for the copies" in result.stderr


def test_floorplan_report_unknown_loads_kind(tmp_path):
    write(tmp_path, "global_order.tsv", FLOORPLAN_ORDER.replace("1\t1\tfabric", "1\t1\tnone"))
    result = floorplan_split(tmp_path, floorplan_dump(), None)
    assert result.returncode == 1 and "loads 'none' in the assignment" in result.stderr


def test_floorplan_report_unparsed_span(tmp_path):
    bad = FLOORPLAN_SPLIT.replace("X61-124 Y2-50", "X61-124")
    result = floorplan_split(tmp_path, floorplan_dump() + FLOORPLAN_COPIES, bad)
    assert result.returncode == 1 and "unparsed span 'X61-124'" in result.stderr


# Reset region table of an earlier run, left between units and ports. The
# trailing blanks and the tab catch a rewrite that tidies whitespace.
FLOORPLAN_KEPT = (".. begin generated resets\n"
                  ".. Generated by scripts/floorplan_report.py from the placement of seed 3, do not edit by hand.\n"
                  "\n"
                  "========  ======  ======  \n"
                  "Reset     Region  Copies\n"
                  "========  ======  ======  \n"
                  "rst_core  0\t      1       \n"
                  "rst_core  1       1\n"
                  "========  ======  ======  \n"
                  "\n"
                  ".. end generated resets\n")


def floorplan_keep(tmp_path, *keep):
    doc = FLOORPLAN_DOC.replace(".. begin generated ports\n", FLOORPLAN_KEPT + "\n.. begin generated ports\n")
    result = floorplan(tmp_path, floorplan_dump(), "--rst", write(tmp_path, "floorplan.rst", doc),
                       "--log", write(tmp_path, "nextpnr.log", FLOORPLAN_LOG), "--source", "a test dump", *keep)
    return result, doc, (tmp_path / "floorplan.rst").read_bytes()


def test_floorplan_report_keeps_resets_block(tmp_path):
    result, _, after = floorplan_keep(tmp_path, "--keep", "resets")
    assert result.returncode == 0, result.stdout + result.stderr
    assert after.count(FLOORPLAN_KEPT.encode()) == 1
    text = after.decode()
    assert text.startswith("Floorplan\n=========\n\n.. begin generated units\n")
    assert text.count("from the placement of a test dump") == 3
    assert [line.split()[3] for line in text.splitlines() if line.startswith("u_lookup")] == ["3"]
    assert "``rst_core``  1       fabric pins too  ``$gbuf$core_clk``" in text
    assert "X2/Y20, X3/Y20" in text.split("generated ports")[1]


def test_floorplan_report_unfilled_resets_block_fails(tmp_path):
    result, before, after = floorplan_keep(tmp_path)
    assert result.returncode == 1 and "does not fill: ['resets']" in result.stderr
    assert after == before.encode()


def test_floorplan_report_keep_needs_the_block(tmp_path):
    result, before, after = floorplan_keep(tmp_path, "--keep", "resets", "--keep", "nonesuch")
    assert result.returncode == 1 and "['nonesuch'] to keep" in result.stderr
    assert after == before.encode()


def test_floorplan_report_keep_of_filled_block_fails(tmp_path):
    result, before, after = floorplan_keep(tmp_path, "--keep", "resets", "--keep", "units")
    assert result.returncode == 1 and "['units'], which --keep names" in result.stderr
    assert after == before.encode()
