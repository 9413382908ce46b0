#!/usr/bin/env python3
"""Build the top-level testbench once and run each of its runs."""

import argparse
import json
import re
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
THREADS = 4
PERIOD_NS = 0.952

BENCH_TOP = "niu_tb"
BENCH_FILES = [
    "tb/models/fakeregfile_128x64.v",
    "tb/models/fakeregfile_64x64.v",
    "tb/niu_ref_pkg.sv",
    "tb/scoreboard_pkg.sv",
    "tb/core_driver.sv",
    "tb/router_model.sv",
    "tb/mesh_model.sv",
    "tb/apb_driver.sv",
    "tb/jtag_driver.sv",
    "tb/niu_tb.sv",
]
# The generated clock-gate count (tests/bench/clock_gate_count.py) is included from here
BENCH_INCLUDES = ["tb"]
RUNS = [
    "+test=workload",
    "+test=hot_tile",
    "+test=one_core",
    "+test=idle",
    "+test=latency",
    "+test=reset",
    "+test=promotion",
    "+test=saturation",
    "+test=fence",
    "+test=credit",
    "+test=mbist",
    "+test=mbist_fault +sram_stuck_bit=5",
    "+test=reset_run_write",
]

# The kit's cells that the RTL instantiates: the clock gate and the reset
# synchronizers' AND-OR select. The clock gate's model in the kit loses a gated
# edge in Verilator, so Verilator gets the bench's own models; the other
# simulator reads the kit's.
KIT_CELLS = ["platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"]
CELL_MODEL = "tb/asap7_cells_sim.v"


def rtl_files(rtl=None):
    """The RTL in the order of designs/niu.json, taken from the folder rtl if one is given."""
    design = ROOT / "designs" / "niu.json"
    if design.exists():
        files = json.loads(design.read_text())["files"]
    else:
        rest = sorted(p for p in (ROOT / "rtl").glob("*.sv") if p.name != "niu_pkg.sv")
        files = ["rtl/niu_pkg.sv"] + [str(p.relative_to(ROOT)) for p in rest]
    if rtl is None:
        return files
    return [str(Path(rtl).resolve() / Path(name).relative_to("rtl")) for name in files]


# Lines that probes compiled into the bench print at its end, after the
# bench's own verdict line.
PROBE_PREFIX = "PROBE "


def cell_files(simulator):
    if simulator == "verilator":
        return [CELL_MODEL]
    return [str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / cells) for cells in KIT_CELLS]


def file_list(simulator, extra=(), rtl=None):
    return rtl_files(rtl) + BENCH_FILES + list(extra) + cell_files(simulator)


# Without C++ optimization the bench builds in well under a minute instead of
# several, and runs about ten times slower: enough for a short run.
QUICK_BUILD = ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]


def build_verilator(top=BENCH_TOP, files=None, build=None, parameters=(), options=()):
    """Build a bench with Verilator into build/verilator; returns the command that runs it."""
    build = Path(build) if build else BUILD
    out = build / "verilator"
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MODDUP", "--top-module", top, "--Mdir", str(out), "-j", str(THREADS),
               "--build-jobs", str(THREADS), "-o", "sim"] + [f"-G{parameter}" for parameter in parameters]
    command += [f"-I{folder}" for folder in BENCH_INCLUDES] + list(options)
    command += files if files is not None else file_list("verilator")
    with open(build / "verilator_build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"build failed, see {build / 'verilator_build.log'}")
    return [str(out / "sim")]


def poppy_command(top, files, build):
    """The four-state command for a bench; plusargs are added to it."""
    listing = Path(build) / "poppy_files.f"
    listing.parent.mkdir(parents=True, exist_ok=True)
    listing.write_text("\n".join(files) + "\n")
    includes = [word for folder in BENCH_INCLUDES for word in ("-I", folder)]
    return ["poppy", "sim", "-f", str(listing)] + includes + ["--top", top, "--threads", "1", "--timescale", "1ns/1ps"]


def run_logged(command, log_path):
    """Run a bench command into a log; returns its exit code."""
    with open(log_path, "w") as log:
        return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode


def run_poppy(plusargs, log_path, extra=(), rtl=None):
    command = poppy_command(BENCH_TOP, file_list("poppy", extra, rtl), BUILD)
    run_logged(command + plusargs.split() + [f"+period_ns={PERIOD_NS}"], log_path)


# Failures of the held testbench that are listed, each against a row of
# signoff/pending: a regular expression for the failure's message, a tab, and
# the row's name. A run that fails on these alone stays a failing run; this only
# tells such a run from one with a failure that nobody has listed.
MISSES = ROOT / "tests" / "bench_misses.txt"
PENDING = ROOT / "signoff" / "pending"
FAIL_LINE = re.compile(r"^BENCH FAIL @\d+ (.*)$")
FAIL_SUMMARY = re.compile(r"^BENCH FAIL (\d+) errors$")


def listed_misses(path=MISSES, pending=PENDING):
    """The listed misses as (pattern, pending row); an unreadable or unmatched list stops the run."""
    rows = {line.split(None, 1)[0] for line in pending.read_text().splitlines() if line.strip()}
    misses = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or fields[1] not in rows:
            sys.exit(f"{path}:{number}: not a pattern, a tab and a row of {pending.name}: {line!r}")
        misses.append((re.compile(fields[0]), fields[1]))
    return misses


def unlisted(log_path, misses):
    """The failures of a failing run that no listed miss accounts for, and the rows of those that one does."""
    lines = [line.strip() for line in log_path.read_text(errors="replace").splitlines()]
    other = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    rows, count = [], 0
    summaries = [int(m.group(1)) for m in map(FAIL_SUMMARY.match, lines) if m]
    for line in lines:
        failure = FAIL_LINE.match(line)
        if failure:
            count += 1
            row = next((row for pattern, row in misses if pattern.fullmatch(failure.group(1))), None)
            if row:
                rows.append(row)
            else:
                other.append(line)
        elif line.startswith("BENCH FAIL") and not FAIL_SUMMARY.match(line):
            other.append(line)
    if summaries != [count]:
        other.append(f"the bench reports {summaries} errors at its end, {count} failure lines")
    return other, sorted(set(rows))


def verdict(log_path):
    lines = [line.strip() for line in log_path.read_text(errors="replace").splitlines()]
    own = [line for line in lines if line and not line.startswith("- ") and not line.startswith("poppy:")
           and not line.startswith(PROBE_PREFIX) and not re.match(r"^\S+:\d+: warning:", line)]
    failed = any(("BENCH FAIL" in line) or line.startswith("%Error") or "Assertion failed" in line for line in lines)
    passed = bool(own) and own[-1] == "BENCH PASS" and not failed
    figures = [line for line in lines if line.startswith("FIGURE")]
    return passed, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=["verilator", "poppy"], default="verilator")
    parser.add_argument("--only", nargs="*", help="plusargs entries or test names to run")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--build", help="output folder under the project, default build/tb")
    parser.add_argument("--extra", nargs="*", default=[], help="probe files compiled after the bench's own")
    parser.add_argument("--classify", metavar="LOG", help="only read a run's log: exit 0 on a pass, "
                        "2 on a failure of listed misses alone, 1 otherwise")
    parser.add_argument("--misses", default=str(MISSES), help="the list of misses, default tests/bench_misses.txt")
    parser.add_argument("--pending", default=str(PENDING), help="the rows that the misses name, default signoff/pending")
    parser.add_argument("--rtl", help="folder of the RTL files that designs/niu.json names, default rtl/")
    parser.add_argument("--quick-build", action="store_true", help="build without C++ optimization, for a short run")
    args = parser.parse_args()

    global BUILD
    if args.build:
        BUILD = ROOT / args.build

    misses = listed_misses(Path(args.misses), Path(args.pending))
    if args.classify:
        passed, _ = verdict(Path(args.classify))
        if passed:
            print("PASS")
            return 0
        other, rows = unlisted(Path(args.classify), misses)
        print("\n".join(["FAIL"] + other) if other or not rows else f"FAIL listed: {' '.join(rows)}")
        return 1 if other or not rows else 2
    runs = RUNS
    if args.only:
        runs = [r for r in RUNS if r in args.only or r.split("=", 1)[1].split()[0] in args.only]
    BUILD.mkdir(parents=True, exist_ok=True)

    if args.simulator == "verilator":
        start = time.time()
        simulator = ([str(BUILD / "verilator" / "sim")] if args.no_build
                     else build_verilator(files=file_list("verilator", args.extra, args.rtl),
                                          options=QUICK_BUILD if args.quick_build else ()))
        print(f"build {time.time() - start:.1f} s")

    total = 0.0
    failures = 0
    listed = 0
    for plusargs in runs:
        name = plusargs.lstrip("+").replace(" +", ",")
        log_path = BUILD / f"{args.simulator}_{name.replace('=', '_').replace(',', '_')}.log"
        start = time.time()
        if args.simulator == "verilator":
            with open(log_path, "w") as log:
                subprocess.run(simulator + plusargs.split() + [f"+period_ns={PERIOD_NS}"],
                               cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        else:
            run_poppy(plusargs, log_path, args.extra, args.rtl)
        seconds = time.time() - start
        total += seconds
        passed, figures = verdict(log_path)
        failures += not passed
        state = "PASS"
        if not passed:
            other, rows = unlisted(log_path, misses)
            state = "FAIL" if other or not rows else f"FAIL listed: {' '.join(rows)}"
            listed += state != "FAIL"
        print(f"{name:24s} {state:4s} {seconds:6.1f} s  {' '.join(f.split(None, 1)[1] for f in figures)}")
    print(f"total {total:.1f} s, {failures} failing, of them {listed} only on listed misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
