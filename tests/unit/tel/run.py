#!/usr/bin/env python3
# =============================================================================
#  run.py   Build and run the telemetry unit testbenches
# =============================================================================
import argparse
import concurrent.futures
import glob
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "tel")

# keep the source folder free of byte code
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)
import digest_cases  # noqa: E402
import report_cases  # noqa: E402
import stage_cases  # noqa: E402

BENCHES = {
    "digest": ("tb_digest", "tb_digest.sv", digest_cases, "atw_digest_top"),
    "stage": ("tb_stage", "tb_stage.sv", stage_cases, "atw_tel_stage"),
    "report": ("tb_report", "tb_report.sv", report_cases, "atw_report"),
}

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-WAITCONST",
                   "-Wno-ZERODLY", "-Wno-INITIALDLY", "-CFLAGS", "-O1", "-j", "3"]
SIM_TIMEOUT = 300


def build(bench, rtl_dirs):
    top, source, module, dut = BENCHES[bench]
    if shutil.which("verilator") is None:
        raise RuntimeError("verilator not found")
    if not any(os.path.exists(os.path.join(path, dut + ".v")) for path in rtl_dirs):
        raise RuntimeError("%s.v not found in %s" % (dut, " ".join(rtl_dirs)))
    directory = os.path.join(BUILD, bench, "obj")
    os.makedirs(directory, exist_ok=True)
    command = ["verilator"] + VERILATOR_FLAGS + ["--top-module", top, "-o", "sim",
                                                 "--Mdir", directory]
    for path in rtl_dirs:
        command += ["-y", path, "-I" + path]
    command.append(os.path.join(HERE, source))
    log = os.path.join(BUILD, bench, "build.log")
    with open(log, "w") as handle:
        code = subprocess.run(command, cwd=directory, stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    binary = os.path.join(directory, "sim")
    if code != 0 or not os.path.exists(binary):
        with open(log) as handle:
            tail = "".join(handle.readlines()[-20:])
        raise RuntimeError("verilator build of %s failed:\n%s" % (bench, tail))
    return binary


def run_case(bench, binary, name, plusargs=()):
    module = BENCHES[bench][2]
    directory = os.path.join(BUILD, bench, name)
    os.makedirs(directory, exist_ok=True)
    for stale in glob.glob(os.path.join(directory, "out.txt")):
        os.remove(stale)
    started = time.time()
    lines = []
    try:
        module.generate(name, directory)
        with open(os.path.join(directory, "sim.log"), "w") as handle:
            code = subprocess.run([binary, "+case=" + directory] + ["+" + item for item in plusargs],
                                  cwd=directory, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT).returncode
        if code != 0:
            lines.append("  %s: simulator exit code %d" % (name, code))
        misses, summary = module.check(name, directory)
        lines.append("  %s: %s" % (name, summary))
        for text in misses.items[:misses.limit]:
            lines.append("  %s: %s" % (name, text))
        if len(misses.items) > misses.limit:
            lines.append("  %s: %d more" % (name, len(misses.items) - misses.limit))
        passed = code == 0 and not misses.items
        expected = getattr(module, "EXPECTED_MISSES", {}).get(name)
        if expected is not None:
            # an expected failure must miss, and on its own miss alone
            if passed:
                lines.append("  %s: passes, but is listed as an expected failure" % name)
            state = "XFAIL" if code == 0 and misses.items and all(
                text.startswith(expected) for text in misses.items) else "FAIL"
            lines.append("%s %s/%s %.0f s" % (state, bench, name, time.time() - started))
            return state == "XFAIL", state == "XFAIL", lines
    except subprocess.TimeoutExpired:
        lines.append("  %s: simulation timed out after %d s" % (name, SIM_TIMEOUT))
        passed = False
    except Exception as error:  # a checker crash is a failure
        lines.append("  %s: %s: %s" % (name, type(error).__name__, error))
        passed = False
    state = "PASS" if passed else "FAIL"
    lines.append("%s %s/%s %.0f s" % (state, bench, name, time.time() - started))
    return passed, False, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("benches", nargs="+", choices=sorted(BENCHES))
    parser.add_argument("--only", default=None, help="run only this case")
    parser.add_argument("--rtl", action="append", default=None,
                        help="RTL folder, rtl/tel and rtl/common by default")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--plusarg", action="append", default=[],
                        help="simulator plusarg for every case, such as a shifted meeting")
    parser.add_argument("--build", default=None, help="build folder, build/tel by default")
    args = parser.parse_args()
    global BUILD
    if args.build:
        BUILD = os.path.abspath(args.build)
    rtl_dirs = args.rtl or [os.path.join(ROOT, "rtl", "tel"), os.path.join(ROOT, "rtl", "common")]
    rtl_dirs = [os.path.abspath(path) for path in rtl_dirs]

    passed = failed = expected = 0
    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(len(args.benches)) as pool:
        builds = {bench: pool.submit(build, bench, rtl_dirs) for bench in args.benches}
        for bench, future in builds.items():
            try:
                binaries[bench] = future.result()
            except Exception as error:
                print("FAIL %s build: %s" % (bench, error))
                failed += len(BENCHES[bench][2].CASES)

    jobs = []
    for bench, binary in binaries.items():
        for name in BENCHES[bench][2].CASES:
            if args.only is None or args.only == name:
                jobs.append((bench, binary, name, args.plusarg))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for ok, listed, lines in pool.map(lambda job: run_case(*job), jobs):
            print("\n".join(lines), flush=True)
            if listed:
                expected += 1
            elif ok:
                passed += 1
            else:
                failed += 1
    print("tel: %d passed, %d failed, %d failed as expected" % (passed, failed, expected))
    return 0 if failed == 0 and passed + expected > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
