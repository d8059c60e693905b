#!/usr/bin/env python3
# =============================================================================
#  netlist_smoke.py   Smoke case on the synthesized netlist in Verilator
# =============================================================================
"""Usage: netlist_smoke.py [--json FILE] [--out DIR] [--case FILE] [--edit CMD]

Writes the synth_ecp5 netlist of the flow as Verilog, builds it with the
top-level testbench in Verilator against the ECP5 cell models of the Yosys
installation, runs the smoke case and compares the capture with the reference
model. The case is run again with the halves of every 36-bit EBR read back
the other way, and must fail there. --edit applies a Yosys command to the
netlist before it is written, to show the run failing on a broken netlist.
Ends with 'netlist: N passed, M failed' and exits non-zero on any failure,
crash, time-out or missing tool."""
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts", "sim"))

import atw_case  # noqa: E402

TB_FILES = ["tb/atw_tb_phy.sv", "tb/atw_tb_mdio.sv", "tb/atw_tb_fx3.sv", "tb/atw_tb_fx3_link.sv",
            "tb/atw_tb_gray.sv", "tb/atw_tb_top.sv", "tb/atw_tb_dp16kd.v"]
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-WAITCONST",
                   "-Wno-ZERODLY", "-Wno-INITIALDLY", "-CFLAGS", "-O1"]


def fail(reason):
    print(f"FAIL   netlist_smoke: {reason}")
    print("netlist: 0 passed, 1 failed")
    sys.exit(1)


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                              timeout=timeout).returncode


def tail(path, count=15):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-count:])


def modules_in(path):
    with open(path, errors="replace") as handle:
        return set(re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", handle.read(), re.M))


# -----------------------------------------------------------------------------
#  Netlist
# -----------------------------------------------------------------------------
def reconnect_open_outputs(json_path, folder):
    """Copy of the netlist with each open carry output on a net of its own.

    flow/carry_ends.py leaves a CCU2C carry output without a load at x for
    nextpnr, and Verilator rejects an output port tied to a constant."""
    with open(json_path) as handle:
        design = json.load(handle)
    for module in design["modules"].values():
        bits = [bit for net in module.get("netnames", {}).values() for bit in net["bits"]
                if isinstance(bit, int)]
        fresh = max(bits, default=1) + 1
        for cell in module.get("cells", {}).values():
            directions = cell.get("port_directions", {})
            for port, connected in cell.get("connections", {}).items():
                if directions.get(port) != "output":
                    continue
                for index, bit in enumerate(connected):
                    if bit == "x":
                        connected[index] = fresh
                        fresh += 1
    copy = os.path.join(folder, "netlist_in.json")
    with open(copy, "w") as handle:
        json.dump(design, handle)
    return copy


def write_netlist(json_path, folder, edit):
    netlist = os.path.join(folder, "atwater_net.v")
    commands = [f"read_json {reconnect_open_outputs(json_path, folder)}"]

    # Verilator takes the T input of the Yosys TRELLIS_IO model for a
    # tristate, because the model compares it with z, so the bidirectional
    # pads get the testbench BB model instead. The other RAM and pad cells
    # are left alone.
    commands += ["select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d",
                 "setparam -unset DIR t:TRELLIS_IO",
                 "chtype -map TRELLIS_IO BB"]

    # the cell library has DP16KD only as a blackbox
    commands += ["chtype -map DP16KD atw_tb_dp16kd"]
    if edit:
        commands += [edit]
    commands += [f"write_verilog -noattr {netlist}"]
    script = os.path.join(folder, "netlist.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    if run(["yosys", "-q", "-s", script], os.path.join(folder, "yosys.log")) != 0:
        fail("yosys could not write the netlist:\n" + tail(os.path.join(folder, "yosys.log")))
    with open(netlist) as handle:
        text = handle.read()
    if re.search(r"INITVAL_\w+\(320'h0*[1-9a-f]", text):
        fail("the netlist has RAM contents, which atw_tb_dp16kd does not load")
    return netlist, set(re.findall(r"^  (\w+) (?:#\(|\\?[^\s;=]+\s*\()", text, re.M))


# -----------------------------------------------------------------------------
#  Build
# -----------------------------------------------------------------------------
def build(netlist, used, folder, jobs):
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    cells = os.path.join(datdir, "ecp5", "cells_sim.v")
    if not os.path.exists(cells):
        fail(f"no {cells}")

    # cells_sim.v includes cells_ff.vh and cells_io.vh twice, and NO_INCLUDES
    # drops both, so the netlist must use none of their cells
    from_cells = set()
    for name in ("cells_sim.v", "common_sim.vh", "ccu2c_sim.vh"):
        from_cells |= modules_in(os.path.join(datdir, "ecp5", name))
    prims = [path for path in sorted(glob.glob(os.path.join(ROOT, "tb", "prims", "*.v")))
             if os.path.splitext(os.path.basename(path))[0] not in from_cells]
    models = from_cells | {"atw_tb_dp16kd"}
    for path in prims:
        models |= modules_in(path)
    unknown = sorted(used - models)
    if unknown:
        fail("netlist cells without a model: " + ", ".join(unknown))

    sources = [os.path.join(ROOT, path) for path in TB_FILES]
    command = ["verilator", *VERILATOR_FLAGS, "-j", str(jobs), "--top-module", "atw_tb_top",
               "-I" + os.path.join(ROOT, "rtl", "common"), "-I" + os.path.join(datdir, "ecp5"),
               "+define+NO_INCLUDES", "+define+ATW_NETLIST", "-Mdir", os.path.join(folder, "obj_dir"),
               "-o", "sim", netlist, cells, *prims, *sources]
    log = os.path.join(folder, "build.log")
    started = time.time()
    code = run(command, log, cwd=folder, timeout=3 * 3600)
    binary = os.path.join(folder, "obj_dir", "sim")
    if code != 0 or not os.path.exists(binary):
        fail("Verilator build failed:\n" + tail(log))
    print(f"built netlist simulation in {time.time() - started:.0f} s", flush=True)
    return binary


# -----------------------------------------------------------------------------
#  Case
# -----------------------------------------------------------------------------
def run_case(binary, case_path, folder, wall, name="netlist_smoke", plusargs=()):
    directory = os.path.join(folder, "run" if not plusargs else "run_" + name)
    shutil.rmtree(directory, ignore_errors=True)
    # The fastboot bind cannot reach into a flat netlist, so the FX3 reset
    # and the PLL B qualification run their full 2.7 ms and a boot must
    # wait for them.
    try:
        case = atw_case.Case(case_path, options={"full_timers": "1"})
        case.write(directory)
    except (atw_case.CaseError, OSError) as error:
        fail(f"case file: {error}")
    log = os.path.join(directory, "sim.log")
    started = time.time()
    try:
        run([binary, "+case_dir=" + directory, "+timeout_us=%g" % case.timeout_us, *plusargs], log,
            cwd=directory, timeout=wall)
    except subprocess.TimeoutExpired:
        fail(f"wall-clock time-out after {wall:.0f} s")
    elapsed = time.time() - started
    match = re.search(r"TB_RESULT (\w+) errors=(\d+) time_ns=([\d.]+)", tail(log, 400))
    if not match:
        fail("no TB_RESULT line, crash or time-out in %s:\n" % name + tail(log, 8))
    check_log = os.path.join(directory, "check.log")
    code = run([sys.executable, os.path.join(ROOT, "scripts", "sim", "atw_check.py"), directory], check_log)

    # the cell models report what they do not model on lines of their own
    with open(log, errors="replace") as handle:
        model_errors = [line.rstrip() for line in handle if line.startswith("ERROR")]
    passed = match.group(1) == "PASS" and code == 0 and not model_errors
    print("%-6s %s" % ("PASS" if passed else "FAIL", name))
    print("         tb %s, %.1f us simulated in %.0f s" % (match.group(1), float(match.group(3)) / 1000.0, elapsed))
    for line in tail(check_log, 60).splitlines():
        print("         " + line)
    if model_errors:
        print("         %d ERROR lines in sim.log, first: %s" % (len(model_errors), model_errors[0]))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", default=os.path.join(ROOT, "build", "synth", "atwater.json"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "flow", "netlist"))
    parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", "icarus", "netlist_smoke.case"))
    parser.add_argument("--edit", help="Yosys command applied to the netlist before it is written")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--wall", type=float, default=3600.0, help="wall-clock limit of the run, s")
    args = parser.parse_args()

    for tool in ("yosys", "yosys-config", "verilator"):
        if shutil.which(tool) is None:
            fail(f"tool {tool} not found")
    if not os.path.exists(args.json):
        fail(f"no netlist {args.json}, run make synth first")
    folder = os.path.abspath(args.out)
    os.makedirs(folder, exist_ok=True)

    started = time.time()
    netlist, used = write_netlist(os.path.abspath(args.json), folder, args.edit)
    binary = build(netlist, used, folder, args.jobs)
    passed = run_case(binary, os.path.abspath(args.case), folder, args.wall)

    # The 36-bit EBR halves read back the other way must break the case, or
    # the run could not see a netlist and cell model that disagree on them.
    swapped = run_case(binary, os.path.abspath(args.case), folder, args.wall,
                       "netlist_smoke_swapped_halves", ["+atw_dp16kd_swap_halves"])
    if swapped:
        print("FAIL   the smoke case passed with the 36-bit EBR halves swapped")
    else:
        print("ok     the smoke case fails with the 36-bit EBR halves swapped, as it must")
    passed = passed and not swapped
    print("elapsed %.0f s" % (time.time() - started))
    print("netlist: %d passed, %d failed" % (int(passed), int(not passed)))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
