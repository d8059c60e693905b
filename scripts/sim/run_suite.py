#!/usr/bin/env python3
# =============================================================================
#  run_suite.py   Build and run the top-level simulation suites
# =============================================================================
import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(REPO, "build", "tb")
sys.path.insert(0, os.path.dirname(__file__))

import atw_case  # noqa: E402

JOBS = 3
PLUSARGS = []
TB_FILES = ["tb/atw_tb_phy.sv", "tb/atw_tb_mdio.sv", "tb/atw_tb_fx3.sv", "tb/atw_tb_fx3_link.sv",
            "tb/atw_tb_gray.sv", "tb/atw_tb_reset_check.sv", "tb/atw_tb_top.sv"]
FAST_FILES = TB_FILES + ["tb/atw_tb_fastboot.sv"]
BRIDGE_FILES = ["tb/atw_tb_fx3.sv", "tb/atw_tb_fx3_link.sv", "tb/atw_tb_gray.sv",
                "tb/atw_tb_reset_check.sv", "tb/atw_tb_bridge.sv"]
SELFTEST_FILES = ["tb/atw_tb_phy.sv", "tb/atw_tb_mdio.sv", "tb/atw_tb_gray.sv", "tb/atw_tb_reset_check.sv",
                  "tb/atw_tb_selftest.sv"]
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-WAITCONST",
                   "-Wno-ZERODLY", "-Wno-INITIALDLY", "-CFLAGS", "-O1"]


class Result:
    def __init__(self, name, passed, detail):
        self.name = name
        self.passed = passed
        self.detail = detail


def rtl_files():
    """The integrator's file list, with the unit folders as libraries."""
    listed = os.path.join(REPO, "rtl", "files.f")
    files = []
    if os.path.exists(listed):
        with open(listed) as handle:
            files = [os.path.join(REPO, line.strip()) for line in handle
                     if line.strip() and not line.startswith("#")]
    libraries = sorted(glob.glob(os.path.join(REPO, "rtl", "*", "")))
    return files, libraries


def prim_files(exclude=()):
    return [path for path in sorted(glob.glob(os.path.join(REPO, "tb", "prims", "*.v")))
            if os.path.splitext(os.path.basename(path))[0] not in exclude]


def need_tool(name):
    if shutil.which(name) is None:
        raise RuntimeError("tool %s not found" % name)


def run(command, cwd, log, timeout):
    with open(log, "w") as handle:
        handle.write("$ %s\n" % " ".join(command))
        handle.flush()
        process = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=timeout)
    return process.returncode


def tail(path, lines=15):
    try:
        with open(path) as handle:
            return "".join(handle.readlines()[-lines:])
    except OSError:
        return ""


# =============================================================================
#  Builds
# =============================================================================
def build_verilator(name, top, sources, defines, coverage=False):
    need_tool("verilator")
    directory = os.path.join(BUILD, "verilator_" + name)
    os.makedirs(directory, exist_ok=True)
    files, libraries = rtl_files()
    command = ["verilator"] + VERILATOR_FLAGS + ["-j", str(JOBS), "--top-module", top,
                                                 "-I" + os.path.join(REPO, "rtl", "common"),
                                                 "-o", "sim"]
    for library in libraries:
        command += ["-y", library]
    for define in defines:
        command.append("+define+" + define)
    if coverage:
        command += ["--coverage-line"]
    command += files + prim_files() + [os.path.join(REPO, path) for path in sources]
    log = os.path.join(directory, "build.log")
    started = time.time()
    code = run(command, directory, log, 3600)
    binary = os.path.join(directory, "obj_dir", "sim")
    if code != 0 or not os.path.exists(binary):
        raise RuntimeError("verilator build %s failed:\n%s" % (name, tail(log)))
    print("built %s in %.0f s" % (name, time.time() - started), flush=True)
    return binary


def build_icarus(name, top, sources, defines, extra=(), netlist=None, exclude_prims=()):
    need_tool("iverilog")
    directory = os.path.join(BUILD, "icarus_" + name)
    os.makedirs(directory, exist_ok=True)
    command = ["iverilog", "-g2012", "-o", "sim.vvp", "-s", top,
               "-I" + os.path.join(REPO, "rtl", "common")]
    for define in defines:
        command.append("-D" + define)
    if netlist is None:
        files, libraries = rtl_files()
        for library in libraries:
            command += ["-y", library]
        command += files
    else:
        command.append(netlist)
    timescale = os.path.join(directory, "timescale.v")
    with open(timescale, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
    command = command[:6] + [timescale] + command[6:]
    command += list(extra) + prim_files(exclude_prims) + [os.path.join(REPO, path) for path in sources]
    log = os.path.join(directory, "build.log")
    code = run(command, directory, log, 3600)
    if code != 0:
        raise RuntimeError("iverilog build %s failed:\n%s" % (name, tail(log)))
    return ["vvp", "-n", os.path.join(directory, "sim.vvp")]


# =============================================================================
#  Cases
# =============================================================================
def run_top_case(simulator, case_path, suite, wall_limit):
    name = os.path.splitext(os.path.basename(case_path))[0]
    directory = os.path.join(BUILD, "runs", suite, name)
    shutil.rmtree(directory, ignore_errors=True)
    try:
        case = atw_case.Case(case_path)
        case.write(directory)
    except (atw_case.CaseError, OSError) as error:
        return Result(name, False, "case file: %s" % error)
    log = os.path.join(directory, "sim.log")
    command = list(simulator) + ["+case_dir=" + directory, "+timeout_us=%g" % case.timeout_us]
    if "plusarg" in case.options:
        command.append("+" + case.options["plusarg"])
    if "class3_first" in case.options:
        command.append("+atw_queue_log")
    command += ["+" + plusarg for plusarg in PLUSARGS]
    limit = float(case.options.get("wall_s", wall_limit))
    started = time.time()
    try:
        run(command, directory, log, limit)
    except subprocess.TimeoutExpired:
        return Result(name, False, "wall-clock time-out after %.0f s" % limit)
    elapsed = time.time() - started
    text = tail(log, 400)
    match = re.search(r"TB_RESULT (\w+) errors=(\d+) time_ns=([\d.]+)", text)
    if not match:
        return Result(name, False, "no TB_RESULT line, crash or time-out:\n" + tail(log, 8))
    check_log = os.path.join(directory, "check.log")
    with open(check_log, "w") as handle:
        code = subprocess.run([sys.executable, os.path.join(REPO, "scripts", "sim", "atw_check.py"),
                               directory], stdout=handle, stderr=subprocess.STDOUT).returncode
    detail = "tb %s, %.1f us simulated in %.0f s\n%s" % (
        match.group(1), float(match.group(3)) / 1000.0, elapsed, tail(check_log, 60))

    # every report of a simulation check in the RTL is a failure, and in a
    # netlist run every ERROR line, which takes in the RAM model's
    with open(log, errors="replace") as handle:
        rtl_errors = [line.rstrip() for line in handle
                      if line.startswith("ERROR atw_") or suite == "netlist" and line.startswith("ERROR: ")]
    if rtl_errors:
        detail += "\nRTL checks reported %d times, first: %s" % (len(rtl_errors), rtl_errors[0])
    passed = match.group(1) == "PASS" and code == 0 and not rtl_errors
    return Result(name, passed, detail)


def run_selftest(simulator, suite):
    directory = os.path.join(BUILD, "runs", suite, "selftest")
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)
    log = os.path.join(directory, "sim.log")
    try:
        run(list(simulator) + ["+case_dir=" + directory,
                               "+reset_trace=" + os.path.join(REPO, "tests", "cases", "selftest",
                                                              "reset_check_hold.txt")],
            directory, log, 300)
    except subprocess.TimeoutExpired:
        return Result("selftest", False, "time-out")
    text = tail(log, 100)
    problems = [line for line in text.splitlines() if line.startswith("SELFTEST FAIL")]

    # loopback capture: flags and lengths of the six looped frames
    frames = []
    with open(os.path.join(directory, "selftest_capture.txt")) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "TXF":
                frames.append((int(words[3]), words[4], words[5]))
    wanted = [(64, "1", "0"), (65, "0", "0"), (1518, "1", "0"), (64, "1", "1"), (64, "1", "0")]
    seen = [frame for frame in frames if frame[0] != 30]
    if seen != wanted or len(frames) != 6:
        problems.append("loopback frames %s" % frames)
    passed = "SELFTEST PASS" in text and not problems
    return Result("selftest", passed, "\n".join(problems) or "models behave on known inputs")


def run_bridge_case(simulator, case_path, suite):
    name = "bridge/" + os.path.splitext(os.path.basename(case_path))[0]
    directory = os.path.join(BUILD, "runs", suite, name.replace("/", "_"))
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)
    log = os.path.join(directory, "sim.log")
    try:
        run(list(simulator) + ["+case=" + case_path, "+case_dir=" + directory], directory, log, 900)
    except subprocess.TimeoutExpired:
        return Result(name, False, "wall-clock time-out")
    text = tail(log, 200)
    match = re.search(r"TB_RESULT (\w+) errors=(\d+)", text)
    if not match:
        return Result(name, False, "no TB_RESULT line:\n" + tail(log, 8))
    return Result(name, match.group(1) == "PASS", tail(log, 12))


# =============================================================================
#  Suites
# =============================================================================
def cases(folder):
    return sorted(glob.glob(os.path.join(REPO, "tests", "cases", folder, "*.case")))


def parallel(jobs):
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = [pool.submit(*job) for job in jobs]
        for future in futures:
            result = future.result()
            report(result)
            results.append(result)
    return results


def report(result):
    print("%-6s %s" % ("PASS" if result.passed else "FAIL", result.name), flush=True)
    for line in result.detail.splitlines():
        print("         " + line)


def run_checker_selftest():
    process = subprocess.run([sys.executable, os.path.join(REPO, "scripts", "sim", "check_selftest.py")],
                             capture_output=True, text=True, timeout=300)
    return Result("checker_selftest", process.returncode == 0 and "CHECKER SELFTEST PASS" in process.stdout,
                  process.stdout + process.stderr[-2000:])


def run_latency_bounds(folder):
    bounds = os.path.join(REPO, "tests", "cases", "latency", "register_map.bounds")
    process = subprocess.run([sys.executable, os.path.join(REPO, "scripts", "sim", "reg_latency.py"),
                              folder, "--bounds", bounds], capture_output=True, text=True, timeout=600)
    lines = [line for line in process.stdout.splitlines() if line.startswith(("ok ", "FAIL", "reg_latency"))]
    return Result("register_latency", process.returncode == 0 and "latency bounds met" in process.stdout,
                  "\n".join(lines) + process.stderr[-2000:])


def suite_short(args):
    results = [run_checker_selftest()]
    report(results[-1])
    selftest = build_verilator("selftest", "atw_tb_selftest", SELFTEST_FILES,
                               ["ATW_TB_GRAY_BIND", "ATW_TB_ROOT=atw_tb_selftest"])
    results.append(run_selftest([selftest], "short"))
    report(results[-1])

    top_cases = cases("top")
    if args.only:
        top_cases = [path for path in top_cases if re.search(args.only, path)]
    slow_cases = [path for path in top_cases if "option full_timers" in open(path).read()]
    fast_cases = [path for path in top_cases if path not in slow_cases]
    # the slow cases start first, so that they run alongside the others
    jobs = []
    if slow_cases:
        simulator = [build_verilator("top_full_timers", "atw_tb_top", TB_FILES, ["ATW_TB_GRAY_BIND"])]
        jobs += [(run_top_case, simulator, path, "short", args.wall) for path in slow_cases]
    if fast_cases:
        simulator = [build_verilator("top", "atw_tb_top", FAST_FILES, ["ATW_TB_GRAY_BIND"])]
        jobs += [(run_top_case, simulator, path, "short", args.wall) for path in fast_cases]
    results += parallel(jobs)

    # the measured register latencies against the Register Map's bounds
    if not args.only:
        results.append(run_latency_bounds(os.path.join(BUILD, "runs", "short")))
        report(results[-1])

    bridge_cases = cases("bridge")
    if bridge_cases and not args.only:
        try:
            simulator = [build_verilator("bridge", "atw_tb_bridge", BRIDGE_FILES,
                                         ["ATW_TB_GRAY_BIND", "ATW_TB_ROOT=atw_tb_bridge"])]
            results += parallel([(run_bridge_case, simulator, path, "short")
                                 for path in bridge_cases])
        except RuntimeError as error:
            for path in bridge_cases:
                results.append(Result("bridge/" + os.path.basename(path), False, str(error)))
                report(results[-1])
    return results


def suite_full(args):
    full_cases = cases("full")
    if args.only:
        full_cases = [path for path in full_cases if re.search(args.only, path)]
    simulator = [build_verilator("top", "atw_tb_top", FAST_FILES, ["ATW_TB_GRAY_BIND"])]
    return parallel([(run_top_case, simulator, path, "full", 6 * 3600) for path in full_cases])


def suite_icarus(args):
    results = []
    defines = []
    simulator = build_icarus("rtl", "atw_tb_top", TB_FILES, defines)
    if args.only and not re.search(args.only, "four_state"):
        simulator = None
    if simulator:
        results.append(run_top_case(simulator, os.path.join(REPO, "tests", "cases", "icarus",
                                                         "four_state.case"), "icarus", 3 * 3600))
        report(results[-1])
    if args.only and not re.search(args.only, "netlist_smoke"):
        return results

    # netlist smoke test on yosys's own cell models, read in place
    need_tool("yosys")
    directory = os.path.join(BUILD, "netlist")
    os.makedirs(directory, exist_ok=True)
    netlist = os.path.join(directory, "atwater_net.v")
    files, libraries = rtl_files()
    script = os.path.join(directory, "synth.ys")
    with open(script, "w") as handle:
        handle.write("verilog_defines -DSYNTHESIS\n")
        handle.write("verilog_defaults -add -I%s -I%s\n" % (os.path.join(REPO, "rtl", "common"),
                                                          os.path.join(REPO, "rtl", "lookup")))
        handle.write("read_verilog -I%s -I%s %s\n" % (os.path.join(REPO, "rtl", "common"),
                                                     os.path.join(REPO, "rtl", "lookup"), " ".join(files)))
        handle.write("hierarchy -top atwater_top %s\n" % " ".join("-libdir " + lib for lib in libraries))
        handle.write("synth_ecp5 -top atwater_top -nowidelut -run :map_gates\n")
        handle.write("techmap -map %s\n" % os.path.join(REPO, "flow", "ccu2c_map.v"))
        handle.write("synth_ecp5 -top atwater_top -nowidelut -run map_gates:\n")
        # the cell library has DP16KD only as a blackbox, so the RAMs take the
        # testbench's own model under another name
        handle.write("chtype -map DP16KD atw_tb_dp16kd\n")
        handle.write("write_verilog -noattr %s\n" % netlist)
    log = os.path.join(directory, "yosys.log")
    if run(["yosys", "-q", "-l", log, "-s", script], directory, os.path.join(directory, "run.log"),
           3 * 3600) != 0 or not os.path.exists(netlist):
        results.append(Result("netlist_smoke", False, "yosys failed:\n" + tail(log)))
        report(results[-1])
        return results
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                            text=True).stdout.strip()
    cells = os.path.join(datdir, "ecp5", "cells_sim.v")
    in_cells = set(re.findall(r"^\s*module\s+(\w+)", open(cells).read(), re.M))
    for include in ("common_sim.vh", "cells_ff.vh", "cells_io.vh", "ccu2c_sim.vh"):
        path = os.path.join(datdir, "ecp5", include)
        if os.path.exists(path):
            in_cells |= set(re.findall(r"^\s*module\s+(\S+)", open(path).read(), re.M))
    # cells_sim.v includes cells_ff.vh and cells_io.vh twice, once through
    # common_sim.vh, which Icarus rejects. Empty stand-ins found first on the
    # include path drop both; the netlist uses neither file's cells.
    stubs = os.path.join(BUILD, "icarus_netlist", "include")
    os.makedirs(stubs, exist_ok=True)
    for name in ("cells_ff.vh", "cells_io.vh"):
        with open(os.path.join(stubs, name), "w") as handle:
            handle.write("// empty: the netlist instantiates TRELLIS_FF and TRELLIS_IO directly\n")
    text = open(netlist).read()
    if re.search(r"INITVAL_\w+\(320'h0*[1-9a-f]", text):
        raise RuntimeError("netlist has RAM contents, which atw_tb_dp16kd does not load")
    used = set(re.findall(r"^\s*(FD1\w+|IFS1\w+|OFS1\w+|BB\w*|IB\w*|OB\w*)\s", open(netlist).read(), re.M))
    if used:
        raise RuntimeError("netlist uses cells of the dropped include files: %s" % sorted(used))
    simulator = build_icarus("netlist", "atw_tb_top", TB_FILES + ["tb/atw_tb_dp16kd.v"], ["ATW_NETLIST"],
                             extra=["-I" + stubs, "-I" + os.path.join(datdir, "ecp5"), cells],
                             netlist=netlist, exclude_prims=in_cells)
    results.append(run_top_case(simulator, os.path.join(REPO, "tests", "cases", "icarus",
                                                         "netlist_smoke.case"), "netlist", 6 * 3600))
    results[-1].name = "netlist_smoke"
    report(results[-1])
    return results


def suite_coverage(args):
    need_tool("verilator_coverage")
    simulator = [build_verilator("coverage", "atw_tb_top", FAST_FILES, ["ATW_TB_GRAY_BIND"],
                                 coverage=True)]
    directory = os.path.join(BUILD, "coverage")
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)
    jobs = []
    for path in cases("top"):
        name = os.path.splitext(os.path.basename(path))[0]
        jobs.append((run_top_case, simulator + ["+verilator+coverage+file+%s/%s.dat" % (directory, name)],
                     path, "coverage", args.wall))
    results = parallel(jobs)
    data = sorted(glob.glob(os.path.join(directory, "*.dat")))
    if not data:
        results.append(Result("coverage", False, "no coverage data written"))
        report(results[-1])
        return results
    merged = os.path.join(directory, "merged.dat")
    subprocess.run(["verilator_coverage", "--write", merged] + data, check=True)
    annotated = os.path.join(directory, "annotated")
    subprocess.run(["verilator_coverage", "--annotate", annotated, "--annotate-all", "--annotate-min", "1", merged],
                   check=True, capture_output=True)
    covered, total, per_file = line_coverage(annotated)
    percent = 100.0 * covered / total if total else 0.0
    lines = ["RTL line coverage %.1f %% (%d of %d lines), release target 90 %%" % (percent, covered, total)]
    for name, (hit, points) in sorted(per_file.items(), key=lambda item: item[1][0] / max(item[1][1], 1)):
        lines.append("%-28s %5.1f %% (%d of %d)" % (name, 100.0 * hit / max(points, 1), hit, points))
    results.append(Result("coverage", total > 0, "\n".join(lines)))
    report(results[-1])
    return results


def line_coverage(annotated):
    """Lines of rtl/ with a coverage point, and those hit at least once."""
    rtl_names = set(os.path.basename(path) for path in
                    glob.glob(os.path.join(REPO, "rtl", "**", "*.v"), recursive=True))
    covered = total = 0
    per_file = {}
    for path in glob.glob(os.path.join(annotated, "**", "*"), recursive=True):
        if os.path.basename(path) not in rtl_names:
            continue
        hit = points = 0
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"^([ %])(\d+)\s", line)
                if match:
                    points += 1
                    if match.group(1) == " " and int(match.group(2)) > 0:
                        hit += 1
        per_file[os.path.basename(path)] = (hit, points)
        covered += hit
        total += points
    return covered, total, per_file


def main():
    global BUILD, JOBS
    parser = argparse.ArgumentParser()
    parser.add_argument("--suite", required=True, choices=["short", "full-rate", "icarus", "coverage"])
    parser.add_argument("--only", help="regular expression on case paths")
    parser.add_argument("--wall", type=float, default=900.0, help="wall-clock limit per case, s")
    parser.add_argument("--build", help="build and run folder, default build/tb")
    parser.add_argument("--jobs", type=int, default=JOBS, help="cases run at once")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="simulator plusarg added to every top-level case, such as a planted fault")
    parser.add_argument("--elaborate", action="store_true",
                        help="with --suite icarus: build the RTL model only and run no case")
    args = parser.parse_args()

    JOBS = args.jobs
    PLUSARGS.extend(args.plusarg)
    if args.build:
        BUILD = os.path.abspath(args.build)

    started = time.time()
    if args.elaborate:
        if args.suite != "icarus":
            sys.exit("run_suite: --elaborate goes with --suite icarus")
        # Icarus refuses a use ahead of its declaration, which Verilator and
        # Yosys let through
        try:
            build_icarus("rtl", "atw_tb_top", TB_FILES, [])
        except (RuntimeError, OSError, subprocess.SubprocessError) as error:
            print("FAIL   icarus elaboration: %s" % error)
            sys.exit(1)
        print("icarus: RTL and testbench elaborated")
        sys.exit(0)
    try:
        results = {"short": suite_short, "full-rate": suite_full, "icarus": suite_icarus,
                   "coverage": suite_coverage}[args.suite](args)
    except (RuntimeError, OSError, subprocess.SubprocessError) as error:
        print("FAIL   %s: %s" % (args.suite, error))
        print("sim: 0 passed, 1 failed")
        sys.exit(1)
    passed = sum(1 for result in results if result.passed)
    failed = len(results) - passed
    if not results:
        failed = 1
        print("FAIL   no cases found")
    print("elapsed %.0f s" % (time.time() - started))
    print("sim: %d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
