#!/usr/bin/env python3
"""Writes into each staging slot, from the top-level bench and the partition stress bench."""

import argparse
import concurrent.futures
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tools"))
import run_bench  # noqa: E402

PROBE = "tests/staging/slot_probe.sv"
STRESS_TOP = "stress_tb"
STRESS_FILES = [
    "tb/models/fakeregfile_128x64.v",
    "tb/models/fakeregfile_64x64.v",
    "tb/niu_ref_pkg.sv",
    "tb/scoreboard_pkg.sv",
    PROBE,
    "tests/staging/stress_tb.sv",
]
SEEDS = list(range(1, 17))
STRESS_CYCLES = 1000000
RUN_LIMIT_S = 900

CLASSES = {"g_wide[0]": "stores", "g_wide[1]": "replies", "u_ack_class": "acks"}
CHANNELS = ["escape", "adaptive 1", "adaptive 2"]
KIND_ORDER = [(c, k) for c in CLASSES.values() for k in CHANNELS]
PACKET_FLITS = {"stores": 3, "replies": 3, "acks": 1}

LINE = re.compile(r"^PROBE slots (\S+) depth (\d+) flits (\d+) writes ((?:\d+ )+)max (\d+) stray (\d+) edges (\d+)$")


def fail(message):
    sys.exit(f"run_slots: {message}")


# probe lines
def channel_of(name):
    """(partition, class, channel) of a probe's hierarchical name, or None."""
    part = re.search(r"\bu_part(\d)?\.", name)
    klass = next((label for key, label in CLASSES.items() if f".{key}." in name), None)
    channel = re.search(r"\.g_channel\[(\d)\]\.u_channel\.", name)
    if not part or not klass or not channel or int(channel.group(1)) > 2:
        return None
    return (part.group(1) or "-", klass, CHANNELS[int(channel.group(1))])


def rtl_depths(stage_depth=None):
    """Slots of each class's channels: STAGE_DEPTH for stores and replies, the package's depth for acknowledgments."""
    part = re.search(r"parameter\s+int\s+STAGE_DEPTH\s*=\s*(\d+)", (ROOT / "rtl" / "niu_part.sv").read_text())
    ack = re.search(r"localparam\s+int\s+ACK_STAGE_DEPTH\s*=\s*(\d+)", (ROOT / "rtl" / "niu_pkg.sv").read_text())
    if not part or not ack:
        fail("no STAGE_DEPTH in rtl/niu_part.sv or no ACK_STAGE_DEPTH in rtl/niu_pkg.sv")
    wide = stage_depth if stage_depth is not None else int(part.group(1))
    return {"stores": wide, "replies": wide, "acks": int(ack.group(1))}


def parse_log(path, channels, depths):
    """The probe records of one log, keyed by channel; a list of problems if any."""
    records = {}
    problems = []
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if not line.startswith(run_bench.PROBE_PREFIX):
            continue
        match = LINE.match(line)
        if not match:
            problems.append(f"unparsed probe line: {line}")
            continue
        name, line_depth, flits, writes, level, stray, edges = match.groups()
        writes = [int(w) for w in writes.split()]
        key = channel_of(name)
        if key is None:
            problems.append(f"probe line of an unknown channel: {name}")
        elif key in records:
            problems.append(f"second probe line for {name}")
        elif int(line_depth) != depths[key[1]] or len(writes) != depths[key[1]]:
            problems.append(f"{name}: depth {line_depth} with {len(writes)} slots, expected {depths[key[1]]}")
        elif int(flits) != PACKET_FLITS[key[1]]:
            problems.append(f"{name}: {flits} flits a packet, expected {PACKET_FLITS[key[1]]}")
        elif int(stray):
            problems.append(f"{name}: {stray} commits outside the slots")
        else:
            records[key] = {"writes": writes, "max": int(level), "edges": int(edges)}
    if len(records) != channels:
        problems.append(f"{len(records)} probe lines of {channels} channels")
    return records, problems


# tables
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def add(total, records):
    for key, record in records.items():
        entry = total.setdefault(key, {"writes": [0] * len(record["writes"]), "max": 0})
        entry["writes"] = [a + b for a, b in zip(entry["writes"], record["writes"])]
        entry["max"] = max(entry["max"], record["max"])


def slot_table(records, by_partition):
    depth = max((len(record["writes"]) for record in records.values()), default=0)
    header = (["Class", "Channel"] + (["Part"] if by_partition else [])
              + [f"Slot {i}" for i in range(depth)] + ["Max level"])
    parts = sorted({key[0] for key in records})
    rows = []
    for klass, channel in KIND_ORDER:
        for part in parts if by_partition else [None]:
            keys = [key for key in records if key[1:] == (klass, channel) and (part is None or key[0] == part)]
            if not keys:
                continue
            slots = len(records[keys[0]]["writes"])
            writes = [sum(records[key]["writes"][i] for key in keys) for i in range(slots)] + ["-"] * (depth - slots)
            level = max(records[key]["max"] for key in keys)
            rows.append([klass, channel] + ([part] if by_partition else []) + writes + [level])
    return rst_table(header, rows)


def unwritten(total, label):
    misses = []
    for key, record in sorted(total.items()):
        empty = [i for i, w in enumerate(record["writes"]) if w == 0]
        if empty:
            part = "" if key[0] == "-" else f" partition {key[0]}"
            misses.append(f"{label}{part} {key[1]} {key[2]}: slot {', '.join(map(str, empty))} never written")
    return misses


# runs
def bench_verdict(path, code, kind):
    """PASS, FAIL, or FAIL on misses listed in signoff/pending alone (the rows named)."""
    if kind == "bench":
        passed, _ = run_bench.verdict(path)
        if passed or code != 0:
            return "PASS" if passed and code == 0 else "FAIL"
        other, rows = run_bench.unlisted(path, run_bench.listed_misses())
        return f"FAIL listed: {' '.join(rows)}" if rows and not other else "FAIL"
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines()]
    failed = any(line.startswith(("STRESS FAIL", "%Error")) or "Assertion failed" in line for line in lines)
    return "PASS" if code == 0 and not failed and "STRESS PASS" in lines else "FAIL"


def run_all(jobs, runs):
    """Run (name, command, log) entries, at most jobs at once; returns {name: exit code}."""
    def one(entry):
        name, command, log = entry
        return name, run_bench.run_logged(["timeout", str(RUN_LIMIT_S)] + command, log)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(pool.map(one, runs))


def stress_files():
    return run_bench.rtl_files() + STRESS_FILES + run_bench.cell_files("verilator")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/slots", help="output folder under the project")
    parser.add_argument("--skip-bench", action="store_true", help="leave out the top-level bench")
    parser.add_argument("--skip-stress", action="store_true", help="leave out the stress bench")
    parser.add_argument("--no-build", action="store_true", help="run the benches already built")
    parser.add_argument("--seeds", type=int, nargs="*", default=SEEDS)
    parser.add_argument("--cycles", type=int, default=STRESS_CYCLES, help="traffic cycles of each stress run")
    parser.add_argument("--stage-depth", type=int, help="STAGE_DEPTH of the stress bench's partition, default the RTL's")
    parser.add_argument("--jobs", type=int, default=run_bench.THREADS)
    parser.add_argument("--parse", nargs="*", metavar="LOG", help="only read these logs, of either bench")
    parser.add_argument("--expect-all", action="store_true", help="fail when any slot of any channel was never written")
    parser.add_argument("--report", help="file for every table, default slots.rst in the build folder")
    args = parser.parse_args()

    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    start = time.time()
    timings = []
    problems = []
    sections = []
    totals = {}

    if args.parse is not None:
        if not args.parse:
            fail("--parse names no log")
        groups = {}
        for name in args.parse:
            path = Path(name)
            if not path.exists():
                problems.append(f"{path}: no such log")
                continue
            stress = any(line.startswith("STRESS ") for line in path.read_text(errors="replace").splitlines())
            groups.setdefault("stress" if stress else "bench", []).append((path.stem, path, 0))
    else:
        groups = {}
        if not args.skip_bench:
            if args.no_build:
                simulator = [str(build / "bench" / "verilator" / "sim")]
            else:
                began = time.time()
                simulator = run_bench.build_verilator(files=run_bench.file_list("verilator", [PROBE]), build=build / "bench")
                timings.append(("bench build", time.time() - began))
            runs = []
            for plusargs in run_bench.RUNS:
                name = plusargs.lstrip("+").replace(" +", ",").replace("test=", "")
                log = build / "bench" / f"{name.replace('=', '_').replace(',', '_')}.log"
                runs.append((name, simulator + plusargs.split() + [f"+period_ns={run_bench.PERIOD_NS}"], log))
            began = time.time()
            codes = run_all(args.jobs, runs)
            timings.append((f"bench runs ({len(runs)})", time.time() - began))
            groups["bench"] = [(name, log, codes[name]) for name, _, log in runs]
        if not args.skip_stress:
            stress_depth = rtl_depths(args.stage_depth)["stores"]
            stress_dir = build / f"stress_d{stress_depth}"
            if args.no_build:
                simulator = [str(stress_dir / "verilator" / "sim")]
            else:
                began = time.time()
                simulator = run_bench.build_verilator(top=STRESS_TOP, files=stress_files(), build=stress_dir,
                                                      parameters=[f"STAGE_DEPTH={stress_depth}"])
                timings.append(("stress build", time.time() - began))
            runs = [(f"seed {seed}", simulator + [f"+seed={seed}", f"+cycles={args.cycles}"],
                     stress_dir / f"seed_{seed}.log") for seed in args.seeds]
            began = time.time()
            codes = run_all(args.jobs, runs)
            timings.append((f"stress runs ({len(runs)} x {args.cycles} cycles)", time.time() - began))
            groups["stress"] = [(name, log, codes[name]) for name, _, log in runs]

    ran = 0
    summary = []
    for kind, entries in groups.items():
        channels = 36 if kind == "bench" else 9
        depths = rtl_depths(None if kind == "bench" else args.stage_depth)
        total = {}
        for name, log, code in entries:
            ran += 1
            state = bench_verdict(log, code, kind)
            if state == "FAIL":
                problems.append(f"{kind} {name} failed (exit {code}), see {log}")
            records, found = parse_log(log, channels, depths)
            problems += [f"{log}: {p}" for p in found]
            add(total, records)
            stats = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("STRESS ")]
            where = log.relative_to(ROOT) if log.is_relative_to(ROOT) else log
            sections.append(f"{kind} {name} ({where})\n\n" + "".join(f"    {line}\n" for line in stats[:-1])
                            + ("\n" if stats else "") + slot_table(records, kind == "bench"))
            cycles = next((line.split()[4] for line in stats if line.startswith("STRESS seed")), "")
            summary.append(f"{kind} {name}: {state}, {len(records)} probe lines"
                           + (f", {cycles} cycles" if cycles else ""))
        totals[kind] = total
        tables = [f"{kind}, all {len(entries)} runs\n\n" + slot_table(total, kind == "bench")]
        if kind == "bench":
            tables.append(f"{kind}, all {len(entries)} runs and partitions\n\n" + slot_table(total, False))
        sections += tables
        summary += [""] + [table + "\n" for table in tables]

    if ran == 0:
        problems.append("no run was made or read")

    report = Path(args.report) if args.report else build / "slots.rst"
    report.write_text("\n\n".join(sections) + "\n")
    print("\n".join(summary))
    print(f"every table: {report}")
    for step, seconds in timings:
        print(f"{step}: {seconds:.1f} s")
    print(f"total {time.time() - start:.1f} s")

    misses = [miss for label, total in totals.items() for miss in unwritten(total, label)]
    if args.expect_all:
        for miss in misses:
            print(f"UNWRITTEN {miss}")
    for problem in problems:
        print(f"ERROR {problem}")
    if problems:
        return 1
    if args.expect_all and misses:
        print(f"{len(misses)} channels with slots never written")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
