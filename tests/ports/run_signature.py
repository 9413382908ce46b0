#!/usr/bin/env python3
"""Partition port signatures over every bench run, and their comparison between two RTL trees."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tools"))
import run_bench  # noqa: E402

SIGNATURE = "tests/ports/port_signature.sv"
LINE = re.compile(r"^PORTSIG (\S+) edges (\d+) signature ([0-9a-f]{16}) masked ([0-9a-f]{16})$")


def rtl_files(tree):
    design = json.loads((tree / "designs" / "niu.json").read_text())
    return [str(tree / name) for name in design["files"]]


def build(tree, out, clock_gates=None):
    out.mkdir(parents=True, exist_ok=True)
    files = rtl_files(tree) + [str(ROOT / name) for name in run_bench.BENCH_FILES + [run_bench.CELL_MODEL, SIGNATURE]]
    includes = [ROOT / folder for folder in run_bench.BENCH_INCLUDES]
    if clock_gates is not None:
        # ahead of the committed include, which holds the count of this project's table
        (out / "clock_gates.svh").write_text(f"// Written by tests/ports/run_signature.py for a tree of another release\n"
                                             f"localparam int CLOCK_GATES = {clock_gates};\n")
        includes.insert(0, out)
    # The RTL's own assertions are compiled in, so a run also checks them.
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP",
               "--top-module", run_bench.BENCH_TOP, "--Mdir", str(out / "verilator"), "-j", str(run_bench.THREADS),
               "--build-jobs", str(run_bench.THREADS), "-o", "sim"] + [f"-I{folder}" for folder in includes] + files
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"build failed, see {out / 'build.log'}")
    return out / "verilator" / "sim"


def run_all(simulator, out):
    misses = run_bench.listed_misses()
    results = {}
    for plusargs in run_bench.RUNS:
        name = plusargs.lstrip("+").replace(" +", ",").replace("=", "_")
        log_path = out / f"{name}.log"
        with open(log_path, "w") as log:
            subprocess.run([str(simulator)] + plusargs.split() + [f"+period_ns={run_bench.PERIOD_NS}"],
                           cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        text = log_path.read_text(errors="replace").splitlines()
        bench_log = out / f"{name}.bench.log"
        bench_log.write_text("\n".join(line for line in text if not line.startswith("PORTSIG")) + "\n")
        passed, _ = run_bench.verdict(bench_log)
        listed = []
        if not passed:
            other, rows = run_bench.unlisted(bench_log, misses)
            listed = rows if rows and not other else []
        lines = [LINE.match(line.strip()) for line in text if line.startswith("PORTSIG")]
        if not lines or None in lines:
            sys.exit(f"{name}: no signature, or an unparsed PORTSIG line, in {log_path}")
        results[name] = {"passed": passed, "listed": listed, "ports": {m.group(1): [int(m.group(2)), m.group(3), m.group(4)] for m in lines}}
        state = "PASS" if passed else f"FAIL listed: {' '.join(listed)}" if listed else "FAIL"
        print(f"{name:28s} {state} {len(lines)} partitions")
    return results


def compare(first, second, masked=False):
    a = json.loads(Path(first).read_text())
    b = json.loads(Path(second).read_text())
    differ = 0
    if sorted(a) != sorted(b) or not a:
        print(f"the runs differ: {sorted(a)} against {sorted(b)}")
        return 1
    listed = 0
    for run in sorted(a):
        # A run that fails only on misses listed in signoff/pending is named, not
        # counted: its port signatures are still compared below.
        for label, result in (("first", a[run]), ("second", b[run])):
            if result["passed"]:
                continue
            if result.get("listed"):
                print(f"{run}: the bench failed in the {label} design only on listed misses: {' '.join(result['listed'])}")
                listed += 1
            else:
                print(f"{run}: the bench failed in the {label} design")
                differ += 1
        if sorted(a[run]["ports"]) != sorted(b[run]["ports"]) or len(a[run]["ports"]) != 4:
            print(f"{run}: the partitions differ")
            differ += 1
            continue
        for part in sorted(a[run]["ports"]):
            first_entry, second_entry = a[run]["ports"][part], b[run]["ports"][part]
            if len(first_entry) != 3 or len(second_entry) != 3:
                print(f"{run}: a result file without both signatures")
                return 1
            full = first_entry[:2] == second_entry[:2]
            rest = first_entry[0] == second_entry[0] and first_entry[2] == second_entry[2]
            same = rest if masked else full
            differ += not same
            edges, signature, other = second_entry
            state = "same" if full else "same but PROMOTIONS reads" if rest else "DIFFERENT"
            print(f"{run:28s} {part.split('.')[-2]:8s} {edges:8d} edges  {state:26s} {signature} {other}")
    print(f"{listed} runs failing only on listed misses")
    print(f"{differ} differences")
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", help="checkout whose rtl/ and designs/niu.json are simulated")
    parser.add_argument("--out", help="build and result folder")
    parser.add_argument("--compare", nargs=2, metavar="JSON", help="compare two result files")
    parser.add_argument("--masked", action="store_true", help="compare with the data of PROMOTIONS reads left out")
    parser.add_argument("--clock-gates", type=int, help="the tree's own count of clock gates, where it is not the "
                        "specification's (another release)")
    args = parser.parse_args()
    if args.compare:
        return compare(*args.compare, masked=args.masked)
    if not args.tree or not args.out:
        parser.error("--tree and --out, or --compare")
    out = Path(args.out).resolve()
    start = time.time()
    simulator = build(Path(args.tree).resolve(), out, args.clock_gates)
    results = run_all(simulator, out)
    (out / "signatures.json").write_text(json.dumps(results, indent=1))
    print(f"{time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
