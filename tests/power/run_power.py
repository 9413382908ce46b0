#!/usr/bin/env python3
"""Power of the three workloads on the netlists of the partition and the top."""

import argparse
import contextlib
import csv
import gzip
import hashlib
import io
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_map  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent.parent
PERIOD_NS = 0.952
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]

BENCH_FILES = [
    "rtl/niu_pkg.sv",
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
    "tests/power/sram_access_count.sv",
    "tests/power/power_tb.sv",
]
LIB_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]

# Windows in steady state: the load runs from about 1.2 us to the end of the
# bench's measurement, and the idle run polls over APB from 2.5 us on.
WORKLOADS = {
    "full": {"test": "workload", "from_ns": 2000.0, "to_ns": 5000.0},
    "one_core": {"test": "one_core", "from_ns": 2000.0, "to_ns": 5000.0},
    "idle": {"test": "idle", "from_ns": 3000.0, "to_ns": 15000.0},
}

LABELS = {"full": "full load", "one_core": "one core", "idle": "idle"}

# The specification's limits: standard-cell power ratios of the whole unit,
# and each level's share of the drop, at full load and at 1.25 times
IDLE_LIMIT_PCT = 15.0
ONE_CORE_LIMIT_PCT = 40.0
IR_LOADS = {"full": 1.0, "125": 1.25}
IR_LIMIT_PCT = {"full": {"niu_part": 0.6, "niu": 1.8}, "125": {"niu_part": 0.75, "niu": 2.25}}
IR_MAPS = {"full": "ir_{level}_{net}_full.png", "125": "ir_{level}_{net}.png"}
MAP_WIDTH = {"niu_part": 240, "niu": 480}

# SRAM estimates in mW: every cycle a read and a write, and deselected
SRAM_ACCESS_MW = {"128x64": 4.0, "64x64": 2.0}
SRAM_IDLE_MW = 0.2
SRAMS_PER_SCOPE = {"partition": {"128x64": 8, "64x64": 1}, "top": {"128x64": 2}}


def fail(message):
    sys.exit(f"run_power: {message}")


def run_logged(command, log_path, cwd=ROOT, env=None):
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        tail = "".join(Path(log_path).read_text(errors="replace").splitlines(True)[-20:])
        fail(f"{command[0]} exited {result.returncode}, see {log_path}\n{tail}")
    return time.time() - start


# Cell models from the kit's Liberty functions, without delays, for the cells
# that the netlists use: the kit's own simulation models, with primitives and
# timing checks, took the simulator's front end far longer to build.
LIB_DIR = "platforms/asap7/lib/NLDM"


def liberty_cells(paths):
    cells = {}
    cell = pin = group = None
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as lib:
            for line in lib:
                line = line.strip()
                match = re.match(r"cell \((\S+)\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "ff": None, "latch": None})
                    pin = group = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin \((\S+)\)", line)
                if match:
                    pin, group = match.group(1), "pin"
                    continue
                match = re.match(r"(ff|latch) \((\w+),\s*(\w+)\)", line)
                if match:
                    group = match.group(1)
                    cell[group] = {"state": match.group(2), "inverse": match.group(3)}
                    continue
                if line.startswith("statetable"):
                    cell["statetable"] = True
                match = re.match(r"(direction|function|next_state|clocked_on|clear|preset|enable|data_in)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if not match:
                    continue
                key, value = match.groups()
                if group == "pin" and key == "direction":
                    if value == "input":
                        cell["inputs"].append(pin)
                    elif value == "output":
                        cell["outputs"].setdefault(pin, None)
                elif group == "pin" and key == "function":
                    cell["outputs"][pin] = value
                elif group in ("ff", "latch"):
                    cell[group][key] = value
    return cells


def verilog_expression(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def cell_module(name, cell):
    ports = cell["inputs"] + list(cell["outputs"])
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in cell["inputs"]]
    lines += [f"  output {pin};" for pin in cell["outputs"]]
    if cell.get("statetable"):
        # integrated clock gate: enable latched while the clock is low
        if set(ports) != {"CLK", "ENA", "SE", "GCLK"}:
            fail(f"{name}: a state table that is not a clock gate")
        lines += ["  reg IQ;", "  always @* if (!CLK) IQ = ENA | SE;", "  assign GCLK = CLK & IQ;"]
    elif cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["state"], ff["inverse"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        events = [f"posedge {verilog_expression(ff['clocked_on'])}"]
        body = f"{state} <= {verilog_expression(ff['next_state'])};"
        if "clear" in ff or "preset" in ff:
            lines += [f"  wire clear_on = {verilog_expression(ff.get('clear', '0'))};",
                      f"  wire preset_on = {verilog_expression(ff.get('preset', '0'))};"]
            events += ["posedge clear_on", "posedge preset_on"]
            body = f"if (clear_on) {state} <= 1'b0; else if (preset_on) {state} <= 1'b1; else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")
    elif cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["state"], latch["inverse"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @* if ({verilog_expression(latch['enable'])}) {state} = {verilog_expression(latch['data_in'])};"]
    for pin, function in cell["outputs"].items():
        if cell.get("statetable") and pin == "GCLK":
            continue
        if function is None:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cell_models(work, netlists):
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", Path(netlist).read_text(), re.M))
    lib_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / LIB_DIR
    paths = [path for group in LIB_GROUPS for path in lib_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*")]
    if len(paths) != len(LIB_GROUPS):
        fail(f"expected {len(LIB_GROUPS)} RVT libraries in {lib_dir}, found {len(paths)}")
    cells = liberty_cells(paths)
    modules = []
    for name in sorted(used):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", name)
        # Taps and the routed netlist's fillers have no logic
        if base.startswith(("TAPCELL", "FILLER", "DECAP")):
            modules.append(f"module {name} ();\nendmodule\n")
            continue
        if base not in cells:
            fail(f"no Liberty cell for {name}")
        modules.append(cell_module(name, cells[base]))
    target = work / "cells.v"
    target.write_text("// Generated by tests/power/run_power.py from the kit's Liberty functions\n"
                      "`timescale 1ns/1ps\n" + "".join(modules))
    return [str(target)]


# Verilator refuses an instance that shares its name with a net, which the
# layout's buffer trees make: the copy renames such instances, and the
# activity file gets their names back.
RENAMED = "__power_inst"


def simulation_netlist(source, target):
    nets = set()
    lines = source.read_text().splitlines(True)
    for line in lines:
        match = re.match(r"\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", line)
        if match:
            nets.add(match.group(1))
    renamed = 0
    for index, line in enumerate(lines):
        match = re.match(r"(\s*[A-Za-z_]\w*\s+)(\S+)(\s*\(.*)", line, re.S)
        if match and match.group(2) in nets and not line.lstrip().startswith("module"):
            lines[index] = match.group(1) + match.group(2) + RENAMED + match.group(3)
            renamed += 1
    target.write_text("".join(lines))
    return renamed


def build(args, work):
    # Snapshots of the databases, with netlists written from them, so that a
    # later run of the flow cannot part the activity from the layout it
    # annotates.
    pnr = shlex.split(args.pnr)
    netlists = []
    database = {"commit": git_state()}
    for level in ("niu_part", "niu"):
        source = ROOT / args.build_dir / level / args.stage
        # a routed stage brings its extracted wires
        suffixes = (".odb", ".def", ".metrics") + ((".spef",) if args.stage == "final" else ())
        for suffix in suffixes:
            if not source.with_suffix(suffix).exists():
                fail(f"missing {source.with_suffix(suffix)}")
            shutil.copyfile(source.with_suffix(suffix), work / f"{level}{suffix}")
        with open(work / f"{level}.odb", "rb") as odb:
            digest = hashlib.file_digest(odb, "sha256").hexdigest()
        database[level] = {"odb": str(source.with_suffix(".odb").relative_to(ROOT)), "sha256": digest,
                           "run": run_of(level, args.stage, work / f"{level}.metrics")}
        script = work / f"write_{level}.tcl"
        script.write_text(f"read_db {work / (level + '.odb')}\nwrite_verilog {work / (level + '_layout.v')}\n")
        run_logged(pnr + [str(script)], work / f"write_{level}.log")
        target = work / f"{level}.v"
        renamed = simulation_netlist(work / f"{level}_layout.v", target)
        print(f"{level}: {renamed} instances renamed for the simulator")
        netlists.append(str(target))
    # the partition's typical view, the corner of every power figure
    view = ROOT / args.build_dir / "niu_part" / "niu_part_tt.lib"
    if not view.exists():
        fail(f"missing {view}")
    shutil.copyfile(view, work / "niu_part.lib")
    (work / "database.json").write_text(json.dumps(database, indent=1))

    # One model of the partition for its four copies keeps the build small
    config = work / "power.vlt"
    config.write_text("`verilator_config\nno_inline -module \"niu_part\"\n")
    files = [str(config)] + BENCH_FILES + cell_models(work, netlists) + netlists
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MODDUP", "--timescale", "1ns/1ps", "--top-module", "power_tb",
               "--Mdir", str(work / "sim"), "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "-o", "sim", f"-I{ROOT / 'tb'}"] + files
    seconds = run_logged(command, work / "build.log")
    print(f"gate-level build {seconds:.0f} s")


def run_checked(name, log_path):
    text = log_path.read_text(errors="replace")
    if "POWER WINDOW END" not in text:
        fail(f"{name}: the run ended before its window closed, see {log_path}")
    bad = [line for line in text.splitlines()
           if "BENCH FAIL" in line or line.startswith("%Error") or "ERROR" in line or "POWER FAIL" in line]
    if bad:
        fail(f"{name}: {bad[0]} (see {log_path})")


# The trace counts times from zero and toggles from the window's start: the
# duration becomes the window, renamed instances get their names back, and a
# second copy scales every toggle count for the IR run.
def fix_activity(raw, target, window_ns, scale=1.0):
    text = raw.read_text()
    unit = re.search(r"\(TIMESCALE\s+1(\w+)\)", text)
    if not unit or unit.group(1) not in ("ps", "ns"):
        fail(f"{raw}: unknown time scale")
    duration = round(window_ns * (1000 if unit.group(1) == "ps" else 1))
    text, count = re.subn(r"\(DURATION\s+\d+\)", f"(DURATION {duration})", text, count=1)
    if count != 1:
        fail(f"{raw}: no duration")
    text = text.replace(RENAMED, "")
    # the database keeps brackets in instance names escaped
    text = re.sub(r"\(INSTANCE (\S+)", lambda m: "(INSTANCE " + re.sub(r"(?<!\\)([\[\]])", r"\\\1", m.group(1)), text)
    if scale != 1.0:
        text = re.sub(r"\(TC (\d+)\)", lambda m: f"(TC {round(int(m.group(1)) * scale)})", text)
    target.write_text(text)


def simulate(args, work):
    simulator = work / "sim" / "sim"
    if not simulator.exists():
        fail(f"missing simulator {simulator}; run the build step")
    accesses = {}
    for name, load in WORKLOADS.items():
        raw = work / f"{name}.raw.saif"
        log_path = work / f"{name}.log"
        command = [str(simulator), f"+test={load['test']}", f"+power_from_ns={load['from_ns']}",
                   f"+power_to_ns={load['to_ns']}", f"+power_file={raw}", f"+period_ns={PERIOD_NS}"]
        seconds = run_logged(command, log_path)
        run_checked(name, log_path)
        window = load["to_ns"] - load["from_ns"]
        fix_activity(raw, work / f"{name}.saif", window)
        if name == "full":
            fix_activity(raw, work / "full_x1.25.saif", window, scale=1.25)
        raw.unlink()
        counts = {}
        for line in log_path.read_text().splitlines():
            if not line.startswith("SRAM "):
                continue
            match = re.fullmatch(r"SRAM (\S+)\.access_count (\d+x\d+) reads (\d+) writes (\d+)", line)
            if not match or match.group(2) not in SRAM_ACCESS_MW:
                fail(f"{name}: unparsed line '{line}' in {log_path}")
            counts[match.group(1)] = {"kind": match.group(2), "reads": int(match.group(3)),
                                      "writes": int(match.group(4))}
        check_sram_set(name, counts)
        accesses[name] = {"cycles": window / PERIOD_NS, "srams": counts}
        print(f"{name}: {seconds:.0f} s, {len(counts)} SRAMs counted")
    (work / "accesses.json").write_text(json.dumps(accesses, indent=1))


def check_sram_set(name, counts):
    for scope in PARTITIONS + [None]:
        kinds = {}
        for path, count in counts.items():
            if scope_of(path) == scope:
                kinds[count["kind"]] = kinds.get(count["kind"], 0) + 1
        expected = SRAMS_PER_SCOPE["top" if scope is None else "partition"]
        if kinds != expected:
            fail(f"{name}: SRAMs of {scope or 'the top'} are {kinds}, expected {expected}")


def scope_of(path):
    match = re.search(r"\.dut\.(u_part\d)\.", path)
    return match.group(1) if match else None


# Database and scripts behind the figures: the row of runs/runs.csv whose
# figures equal the stage's metrics names the run.
RUN_FIGURES = {"cells": "cells", "setup_wns_ps": "setup_wns_ss_ps", "hold_wns_ps": "hold_wns_ss_ps",
               "setup_wns_ff_ps": "setup_wns_ff_ps", "hold_wns_ff_ps": "hold_wns_ff_ps",
               "cell_area_um2": "cell_area_um2", "clock_latency_ps": "clock_latency_ss_ps"}


def run_of(level, stage, metrics_path):
    metrics = dict(line.split(None, 1) for line in metrics_path.read_text().splitlines() if len(line.split()) > 1)
    table = ROOT / "runs" / "runs.csv"
    if not table.exists():
        fail(f"missing {table}")
    with open(table, newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if row["level"] == level and row["stage"] == stage]
    matches = [row for row in rows if all(row.get(column, "") == metrics.get(key, "").strip()
                                          for column, key in RUN_FIGURES.items())]
    if not matches:
        return {"name": None, "netlist": None}
    return {"name": matches[-1]["run"].removesuffix(f"_{stage}"), "netlist": matches[-1]["netlist"]}


READ_FILES = set(BENCH_FILES) | {"tb/clock_gates.svh", "Makefile", "flow/power.tcl", "flow/ir.tcl", "flow/power_views.tcl",
                                 "flow/timing.tcl", "runs/runs.csv"}


def git_state():
    # A patched copy of the repository (the ECO's) has no git; it names its source.
    source = ROOT / "eco_source.txt"
    if not (ROOT / ".git").exists() and source.exists():
        words = source.read_text().split()
        if not words:
            fail(f"{source} names no commit")
        return {"commit": " ".join(words), "changed": []}

    def git(*words):
        result = subprocess.run(["git", "--no-optional-locks", *words], cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"git {' '.join(words)}: {result.stderr.strip()}")
        return result.stdout

    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    return {"commit": git("rev-parse", "--short", "HEAD").strip(), "changed": changed}


def level_env(args, work, level, report_dir):
    views = str(work / "niu_part.lib") if level == "niu" else ""
    env = dict(os.environ, FLOW_DIR=str(ROOT / "flow"), LEVEL=level, BLOCK_VIEWS=views,
               DB=str(work / f"{level}.odb"),
               SDC=str(ROOT / args.build_dir / "synth" / level / f"{level}_func.sdc"),
               REPORT_DIR=str(report_dir))
    spef = work / f"{level}.spef"
    env["SPEF"] = str(spef) if spef.exists() else ""
    for key in ("DB", "SDC"):
        if not Path(env[key]).exists():
            fail(f"missing {env[key]}")
    return env


GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COLUMNS = ("internal", "switching", "leakage", "total")


# Figures in mW. Registers take their clock pins' power, and the clock tree
# its buffers, inverters and clock gates; leakage is split off all three.
def parse_power(path):
    if not path.exists():
        fail(f"missing {path}")
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] not in GROUPS:
            continue
        try:
            values = [float(field) * 1e3 for field in fields[1:5]]
        except ValueError:
            fail(f"{path}: unparsed line '{line}'")
        if len(values) != 4:
            fail(f"{path}: unparsed line '{line}'")
        group = dict(zip(COLUMNS, values))
        if abs(sum(values[:3]) - values[3]) > 0.02 * values[3] + 1e-3:
            fail(f"{path}: {fields[0]} columns do not add up to its total")
        groups[fields[0]] = group
    if set(groups) != set(GROUPS):
        fail(f"{path}: power groups missing ({sorted(set(GROUPS) - set(groups))})")
    cell_groups = [groups[name] for name in ("Sequential", "Combinational", "Clock")]
    return {
        "groups": groups,
        "clock_tree": groups["Clock"]["internal"] + groups["Clock"]["switching"],
        "registers": groups["Sequential"]["internal"] + groups["Sequential"]["switching"],
        "combinational": groups["Combinational"]["internal"] + groups["Combinational"]["switching"],
        "leakage": sum(group["leakage"] for group in cell_groups),
        "cells": sum(group["total"] for group in cell_groups),
        "macro": groups["Macro"]["total"],
    }


def parse_annotation(path):
    if not path.exists():
        fail(f"missing {path}")
    counts = dict(re.findall(r"^(saif|unannotated)\s+(\d+)", path.read_text(), re.M))
    if "saif" not in counts or "unannotated" not in counts:
        fail(f"{path}: no annotated or unannotated pin count")
    annotated, missing = int(counts["saif"]), int(counts["unannotated"])
    return 100.0 * annotated / (annotated + missing)


def sram_mw(accesses, name):
    """Estimate of each SRAM's power: the access rate is reads plus writes
    over twice the cycles, so that a read and a write every cycle is full."""
    load = accesses[name]
    result = {}
    for path, count in load["srams"].items():
        kind = count["kind"]
        rate = min(1.0, (count["reads"] + count["writes"]) / (2.0 * load["cycles"]))
        upper = min(1.0, (count["reads"] + count["writes"]) / load["cycles"])
        result[path] = {"kind": kind, "rate": rate, "mw": SRAM_IDLE_MW + (SRAM_ACCESS_MW[kind] - SRAM_IDLE_MW) * rate,
                        "upper_mw": SRAM_IDLE_MW + (SRAM_ACCESS_MW[kind] - SRAM_IDLE_MW) * upper}
    return result


def power(args, work):
    report_dir = work / "reports"
    if report_dir.exists():
        shutil.rmtree(report_dir)
    report_dir.mkdir()
    accesses = json.loads((work / "accesses.json").read_text())
    pnr = shlex.split(args.pnr)
    results = {}
    for level, scopes in (("niu_part", PARTITIONS), ("niu", ["dut"])):
        activity = []
        for name in WORKLOADS:
            for scope in scopes:
                activity += [f"{level}.{name}.{scope}", f"power_tb/bench/dut/{scope}" if scope != "dut"
                             else "power_tb/bench/dut", str(work / f"{name}.saif")]
        env = level_env(args, work, level, report_dir)
        env["ACTIVITY"] = " ".join(activity)
        seconds = run_logged(pnr + [str(ROOT / "flow" / "power.tcl")], work / f"power_{level}.log", env=env)
        print(f"{level}: power {seconds:.0f} s")
        for name in WORKLOADS:
            for scope in scopes:
                key = f"{level}.{name}.{scope}"
                results[key] = parse_power(report_dir / f"{key}.power")
                results[key]["annotated"] = parse_annotation(report_dir / f"{key}.annotation")
    srams = {name: sram_mw(accesses, name) for name in WORKLOADS}
    (work / "power.json").write_text(json.dumps({"cells": results, "srams": srams}, indent=1))
    print(summary_text(results, srams), end="")


PARTS = ("clock_tree", "registers", "combinational", "leakage", "cells")


def level_rows(results, srams, name):
    """Power of each partition copy, the four together, the top and the unit."""
    rows = {}
    for scope in PARTITIONS:
        row = {part: results[f"niu_part.{name}.{scope}"][part] for part in PARTS}
        row["srams"] = sum(sram["mw"] for path, sram in srams[name].items() if scope_of(path) == scope)
        row["srams_upper"] = sum(sram["upper_mw"] for path, sram in srams[name].items() if scope_of(path) == scope)
        rows[scope] = row
    rows["partitions"] = {key: sum(rows[scope][key] for scope in PARTITIONS) for key in rows[PARTITIONS[0]]}
    top = {part: results[f"niu.{name}.dut"][part] for part in PARTS}
    top["srams"] = sum(sram["mw"] for path, sram in srams[name].items() if scope_of(path) is None)
    top["srams_upper"] = sum(sram["upper_mw"] for path, sram in srams[name].items() if scope_of(path) is None)
    rows["top"] = top
    rows["unit"] = {key: rows["partitions"][key] + top[key] for key in top}
    return rows


def ratios(results, srams):
    units = {name: level_rows(results, srams, name)["unit"] for name in WORKLOADS}
    figures = {}
    for name, limit in (("idle", IDLE_LIMIT_PCT), ("one_core", ONE_CORE_LIMIT_PCT)):
        figures[name] = {
            "limit": limit,
            "cells": 100.0 * units[name]["cells"] / units["full"]["cells"],
            "with_srams": 100.0 * (units[name]["cells"] + units[name]["srams"])
            / (units["full"]["cells"] + units["full"]["srams"]),
            "with_srams_upper": 100.0 * (units[name]["cells"] + units[name]["srams_upper"])
            / (units["full"]["cells"] + units["full"]["srams_upper"]),
        }
    return figures


def summary_text(results, srams):
    lines = [f"{'mW':12s} {'clock':>7s} {'regs':>7s} {'comb':>7s} {'leak':>7s} {'cells':>7s} {'SRAMs':>7s}"]
    for name in WORKLOADS:
        lines.append(LABELS[name])
        for label, row in level_rows(results, srams, name).items():
            lines.append(f"  {label:10s} " + " ".join(f"{row[key]:7.3f}" for key in PARTS + ("srams",)))
    for name, figure in ratios(results, srams).items():
        lines.append(f"{name}/full: cells {figure['cells']:.1f}%, with SRAMs {figure['with_srams']:.1f}% "
                     f"(limit {figure['limit']:.0f}%)")
    return "\n".join(lines) + "\n"


# Bumps on a square pitch over the outline, VDD and VSS alternating as on a
# checkerboard, each a square source of the bump's size on the top layer
def bump_sources(die, pitch, size, supply, work):
    (x0, y0, x1, y1) = die
    files = {"VDD": [], "VSS": []}
    columns = int((x1 - x0) // pitch)
    rows = int((y1 - y0) // pitch)
    margin_x = (x1 - x0 - columns * pitch) / 2 + pitch / 2
    margin_y = (y1 - y0 - rows * pitch) / 2 + pitch / 2
    for i in range(columns):
        for j in range(rows):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            voltage = supply if net == "VDD" else 0.0
            files[net].append(f"{x0 + margin_x + i * pitch:.3f}, {y0 + margin_y + j * pitch:.3f}, {size}, {voltage}")
    paths = {}
    for net, entries in files.items():
        if not entries:
            fail(f"no {net} bump on a die of {x1 - x0:.1f} by {y1 - y0:.1f} um")
        paths[net] = work / f"bumps_{net}.loc"
        paths[net].write_text("\n".join(entries) + "\n")
    return paths, columns * rows


def die_area(def_path):
    text = def_path.read_text(errors="replace")[:200000]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return tuple(int(v) / units for v in box.groups())


def ir(args, work):
    saved = json.loads((work / "power.json").read_text())
    results, srams = saved["cells"], saved["srams"]
    pnr = shlex.split(args.pnr)
    maps_dir = ROOT / args.maps_dir
    figures = {}
    for level in ("niu_part", "niu"):
        figures[level] = {}
        for load, factor in IR_LOADS.items():
            report_dir = work / f"ir_{level}_{load}"
            if report_dir.exists():
                shutil.rmtree(report_dir)
            report_dir.mkdir()
            env = level_env(args, work, level, report_dir)
            env["ACTIVITY"] = str(work / ("full.saif" if factor == 1.0 else "full_x1.25.saif"))
            env["SUPPLY_V"] = str(args.supply)
            inst_power = []
            if level == "niu_part":
                # the busiest copy of the partition at full load
                scope = max(PARTITIONS, key=lambda s: results[f"niu_part.full.{s}"]["cells"])
                env["SCOPE"] = f"power_tb/bench/dut/{scope}"
                for path, sram in srams["full"].items():
                    if scope_of(path) == scope:
                        inst_power += [sram_instance(path, scope), f"{factor * sram['mw'] * 1e-3:.6g}"]
            else:
                scope = "dut"
                env["SCOPE"] = "power_tb/bench/dut"
                for part in PARTITIONS:
                    part_mw = results[f"niu_part.full.{part}"]["cells"] + sum(
                        sram["mw"] for path, sram in srams["full"].items() if scope_of(path) == part)
                    inst_power += [part, f"{factor * part_mw * 1e-3:.6g}"]
                for path, sram in srams["full"].items():
                    if scope_of(path) is None:
                        inst_power += [sram_instance(path, None), f"{factor * sram['mw'] * 1e-3:.6g}"]
                paths, count = bump_sources(die_area(work / f"{level}.def"),
                                            args.bump_pitch, args.bump_size, args.supply, report_dir)
                env["VSRC_VDD"], env["VSRC_VSS"] = str(paths["VDD"]), str(paths["VSS"])
            env["INST_POWER"] = " ".join(inst_power)
            log_path = work / f"ir_{level}_{load}.log"
            seconds = run_logged(pnr + [str(ROOT / "flow" / "ir.tcl")], log_path, env=env)

            figure = parse_ir(log_path, args.supply)
            figure["scope"] = scope
            figure["power_mw"] = parse_power(report_dir / "ir_power.rpt")
            if factor == 1.0:
                expected = results[f"{level}.full.{scope}"]["cells"]
                if abs(figure["power_mw"]["cells"] - expected) > 0.02 * expected:
                    fail(f"{level}: cells take {figure['power_mw']['cells']:.2f} mW in the IR run at full load "
                         f"against {expected:.2f} mW in the power run")
            for net in ("VDD", "VSS"):
                figure[net].update(worst_point(report_dir / f"{net}.voltage.csv", net, args.supply,
                                               figure[net]["worst_mv"], maps_dir / IR_MAPS[load].format(level=level, net=net),
                                               IR_LIMIT_PCT[load][level], MAP_WIDTH[level]))
            figures[level][load] = figure
            print(f"{level} at {factor:g} x full load: IR {seconds:.0f} s, cells {figure['power_mw']['cells']:.2f} mW, " +
                  ", ".join(f"{net} {figure[net]['worst_mv']:.2f} mV ({figure[net]['worst_pct']:.2f}%) "
                            f"at {figure[net]['x']:.1f}, {figure[net]['y']:.1f} um" for net in ("VDD", "VSS")))
    (work / "ir.json").write_text(json.dumps(figures, indent=1))


def sram_instance(path, scope):
    """Netlist name of an SRAM from its simulated path."""
    inner = path.split(".dut.", 1)[1]
    if scope:
        inner = inner.split(f"{scope}.", 1)[1]
    return inner


# The voltage file holds the cells' supply terminals, the report the worst
# node of the whole grid: the two may differ by the last grid segment, but
# by more only if they come from different runs.
def worst_point(path, net, supply, reported_mv, png, limit_pct, width):
    if not path.exists():
        fail(f"missing {path}")
    names, xs, ys, drops = ir_map.read_drops(path, net, supply)
    peak = int(drops.argmax())
    cell_mv = 1e3 * drops[peak]
    if abs(cell_mv - reported_mv) > max(0.05, 0.02 * reported_mv):
        fail(f"{path}: worst cell terminal {cell_mv:.3f} mV against a reported worst {reported_mv:.3f} mV")
    ir_map.draw(png, xs, ys, drops, supply, limit_pct, width)
    return {"x": float(xs[peak]), "y": float(ys[peak]), "instance": names[peak], "cell_mv": cell_mv,
            "map": str(png.relative_to(ROOT))}


def parse_ir(log_path, supply):
    text = log_path.read_text(errors="replace")
    figures = {}
    for net in ("VDD", "VSS"):
        block = re.search(rf"Net\s*:\s*{net}\b(.*?)(?=Net\s*:|\Z)", text, re.S)
        worst = block and re.search(r"Worstcase IR drop\s*:\s*([-\d.eE+]+)\s*(m?V)", block.group(1))
        if not worst:
            fail(f"{log_path}: no worst-case drop for {net}")
        volts = float(worst.group(1)) * (1e-3 if worst.group(2) == "mV" else 1.0)
        figures[net] = {"worst_mv": volts * 1e3, "worst_pct": 100.0 * volts / supply}
    return figures


def check_power(args, work, path=None):
    misses = []
    saved = json.loads((path or work / "power.json").read_text())
    for name, figure in ratios(saved["cells"], saved["srams"]).items():
        verdict = "ok" if figure["cells"] <= figure["limit"] else "MISS"
        print(f"{verdict:4s} standard-cell {name}/full {figure['cells']:.1f}% (limit {figure['limit']:.0f}%), "
              f"with SRAMs {figure['with_srams']:.1f}%")
        if figure["cells"] > figure["limit"]:
            misses.append(name)
    for key, value in saved["cells"].items():
        if value["annotated"] < 95.0:
            print(f"MISS activity of {key} covers {value['annotated']:.1f}% of the pins")
            misses.append(key)
    if misses:
        fail(f"{len(misses)} miss(es): {', '.join(misses)}")


def check_ir(args, work, path=None):
    misses = []
    for level, loads in json.loads((path or work / "ir.json").read_text()).items():
        if set(loads) != set(IR_LOADS):
            fail(f"{level}: IR figures for {sorted(loads)}, expected {sorted(IR_LOADS)}")
        for load, figures in loads.items():
            limit = IR_LIMIT_PCT[load][level]
            for net in ("VDD", "VSS"):
                drop = figures[net]["worst_pct"]
                verdict = "ok" if drop <= limit else "MISS"
                print(f"{verdict:4s} {level} {net} drop {drop:.2f}% at {IR_LOADS[load]:g} x full load (limit {limit}%)")
                if drop > limit:
                    misses.append(f"{level} {net} at {IR_LOADS[load]:g} x")
    if misses:
        fail(f"{len(misses)} miss(es): {', '.join(misses)}")


def table(args, work):
    saved = json.loads((work / "power.json").read_text())
    results, srams = saved["cells"], saved["srams"]
    irs = json.loads((work / "ir.json").read_text())
    database = json.loads((work / "database.json").read_text())
    accesses = json.loads((work / "accesses.json").read_text())
    now = git_state()

    def run_name(level):
        # a run added to runs/runs.csv after the snapshot is named too
        run = database[level]["run"]
        if not run["name"]:
            run = run_of(level, args.stage, work / f"{level}.metrics")
        name = f"``{run['name']}``" if run["name"] else "a run that ``runs/runs.csv`` does not list"
        return (f"{name} (``{database[level]['odb']}``, SHA-256 {database[level]['sha256'][:12]}, "
                f"{run['netlist'] or 'netlist unknown'})")

    def commit_text(state):
        changed = [path for path in state["changed"] if path in READ_FILES or path.startswith("tests/power/")]
        text = f"commit {state['commit']}"
        if changed:
            text += " with uncommitted changes to " + ", ".join(f"``{path}``" for path in changed)
        return text

    lines = [
        f".. Generated by tests/power/run_power.py (--steps table) from {work.relative_to(ROOT)}; rerun"
        " ``make power ir`` rather than edit.",
        "",
        f"Power and static drop of the partition at {run_name('niu_part')} and the top at {run_name('niu')},"
        f" made by ``make power ir`` at {commit_text(database['commit'])}.",
    ]
    if commit_text(now) != commit_text(database["commit"]):
        lines[-1] += f" The table was written at {commit_text(now)}."
    extracted = all((work / f"{level}.spef").exists() for level in ("niu_part", "niu"))
    wires = "the extracted wires of the routed levels" if extracted else "wires estimated from placement"
    lines += [
        "Every figure is at TT (0.70 V, 25 C), the specification's corner for power and IR drop, from the"
        f" typical Liberty views of all three threshold flavours and {wires}.",
        "Activity comes from the gate-level runs of the testbench on both levels' netlists over the windows"
        " below, with every pin annotated from the run's own SAIF file.",
        "",
        ".. list-table:: Workloads",
        "   :header-rows: 1",
        "",
        "   * - Load",
        "     - Run",
        "     - Window (ns)",
        "     - Cycles",
    ]
    for name, load in WORKLOADS.items():
        lines += [f"   * - {LABELS[name]}", f"     - ``+test={load['test']}``",
                  f"     - {load['from_ns']:.0f} to {load['to_ns']:.0f}", f"     - {accesses[name]['cycles']:.0f}"]
    lines += [
        "",
        "Registers include their clock pins, and the clock tree its buffers, inverters and clock gates.",
        "Leakage is that of all standard cells, split off the three groups before it.",
        f"An SRAM takes {SRAM_IDLE_MW} mW deselected, rising in proportion to its access rate to"
        f" {SRAM_ACCESS_MW['128x64']:g} mW (128x64) or {SRAM_ACCESS_MW['64x64']:g} mW (64x64) when accessed every cycle.",
        "The access rate is the reads and writes counted at its ports in the window over twice the cycles,"
        " so that a read and a write in every cycle count as full access.",
        "If every read or write counted as a full cycle of access instead, the SRAMs would take the"
        " figures in the last column.",
        "",
    ]
    headers = ["Level", "Clock tree", "Registers", "Combinational", "Leakage", "Standard cells", "SRAMs",
               "With SRAMs", "SRAMs, each access a cycle"]
    names = {scope: f"partition ``{scope}``" for scope in PARTITIONS}
    names.update(partitions="partitions, four", top="top", unit="unit (top and four partitions)")
    for name in WORKLOADS:
        lines += [f".. list-table:: Power at {LABELS[name]} (mW, TT)", "   :header-rows: 1", ""]
        lines += ["   * - " + headers[0]] + [f"     - {header}" for header in headers[1:]]
        for label, row in level_rows(results, srams, name).items():
            values = [row["clock_tree"], row["registers"], row["combinational"], row["leakage"], row["cells"],
                      row["srams"], row["cells"] + row["srams"], row["srams_upper"]]
            cells = [f"{value:.3f}" if index == 3 else f"{value:.2f}" for index, value in enumerate(values)]
            if label in ("partitions", "unit"):
                cells = [f"**{cell}**" if index == 4 else cell for index, cell in enumerate(cells)]
            lines += [f"   * - {names[label]}"] + [f"     - {cell}" for cell in cells]
        lines.append("")
    full_macro = sum(results[f"niu_part.full.{scope}"]["macro"] for scope in PARTITIONS) + results["niu.full.dut"]["macro"]
    lines += [
        f"The SRAMs' own Liberty views, which the power analysis reads but the table leaves out, give"
        f" {full_macro:.2f} mW for all 38 at full load.",
        "",
        ".. list-table:: The unit's ratios to full load",
        "   :header-rows: 1",
        "",
        "   * - Ratio",
        "     - Standard cells",
        "     - Limit",
        "     - Result",
        "     - With SRAMs",
        "     - With SRAMs, each access a cycle",
    ]
    for name, figure in ratios(results, srams).items():
        lines += [f"   * - {LABELS[name]} / full load", f"     - {figure['cells']:.1f}%", f"     - {figure['limit']:.0f}%",
                  "     - meets" if figure["cells"] <= figure["limit"] else "     - misses",
                  f"     - {figure['with_srams']:.1f}%", f"     - {figure['with_srams_upper']:.1f}%"]
    lines += [
        "",
        "The limits are the specification's, for the standard cells of the unit. With SRAMs the ratios are"
        " estimates and are not judged.",
        "",
        "The drop is static. The partition is the copy that takes most power at full load, fed at its own"
        " pins. The top is fed from flip-chip bumps on a"
        f" {args.bump_pitch:g} um checkerboard, each a {args.bump_size:g} um source on M9, and each partition"
        " is a current sink of its cells and SRAMs at full load. SRAMs take their estimates above. At 1.25 times"
        " full load every toggle count is scaled by 1.25, and so are the SRAMs and partitions. Clock nets and"
        " leakage do not follow the toggle counts, so that run takes less than 1.25 times the cells' power."
        " Static drop is linear in the currents, so 1.25 times the full-load drop is given beside it; it meets"
        " the limit at 1.25 times exactly when the full-load drop meets its own. Percentages are"
        f" of {args.supply:.2f} V. The worst point is the cell supply terminal with the largest drop, and the"
        " map's black frame marks it. A map shows the worst drop in each bin, blue at none and red at the limit"
        " and above.",
        "",
        ".. list-table:: Static drop",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Rail",
        "     - Load",
        "     - Worst drop",
        "     - Full-load drop times the factor",
        "     - Worst point (x, y in um)",
        "     - Limit",
        "     - Result",
        "     - Map",
    ]
    for level in ("niu_part", "niu"):
        for load, factor in IR_LOADS.items():
            for net in ("VDD", "VSS"):
                figure = irs[level][load][net]
                limit = IR_LIMIT_PCT[load][level]
                instance = figure["instance"].replace("\\", "")
                lines += [f"   * - {'partition' if level == 'niu_part' else 'top'}", f"     - {net}",
                          f"     - {'full load' if factor == 1.0 else f'{factor:g} x full load'}",
                          f"     - {figure['worst_mv']:.2f} mV ({figure['worst_pct']:.2f}%)",
                          "     -" if factor == 1.0 else
                          f"     - {factor * irs[level]['full'][net]['worst_mv']:.2f} mV "
                          f"({factor * irs[level]['full'][net]['worst_pct']:.2f}%)",
                          f"     - {figure['x']:.1f}, {figure['y']:.1f} (``{instance}``)",
                          f"     - {limit}%",
                          "     - meets" if figure["worst_pct"] <= limit else "     - misses",
                          f"     - ``{figure['map']}``"]
    lines.append("")
    target = ROOT / args.table
    target.write_text("\n".join(lines))
    print(f"wrote {target.relative_to(ROOT)}")


# The checks must reject damaged copies of this run's own reports
def self_test(args, work):
    scratch = work / "self_test"
    if scratch.exists():
        shutil.rmtree(scratch)
    scratch.mkdir()
    report = work / "reports" / "niu_part.full.u_part0.power"
    text = report.read_text()
    ir_log = work / "ir_niu_full.log"
    voltages = work / "ir_niu_full" / "VDD.voltage.csv"
    power = json.loads((work / "power.json").read_text())
    irs = json.loads((work / "ir.json").read_text())

    def damaged(name, content):
        path = scratch / name
        path.write_text(content)
        return path

    over = json.loads(json.dumps(power))
    for scope in PARTITIONS:
        over["cells"][f"niu_part.idle.{scope}"]["cells"] = over["cells"][f"niu_part.full.{scope}"]["cells"]
    high = json.loads(json.dumps(irs))
    high["niu"]["full"]["VSS"]["worst_pct"] = 1.9
    partial = json.loads(json.dumps(irs))
    del partial["niu_part"]["full"]
    cases = [
        ("power report without its clock group",
         lambda: parse_power(damaged("no_clock.power", re.sub(r"^Clock .*\n", "", text, flags=re.M)))),
        ("power report with an unparsed figure",
         lambda: parse_power(damaged("unparsed.power", text.replace("Combinational  ", "Combinational  x", 1)))),
        ("annotation report without the unannotated count",
         lambda: parse_annotation(damaged("no_count.annotation", "saif        235477\n"))),
        ("IR log without the VSS report",
         lambda: parse_ir(damaged("no_vss.log", ir_log.read_text().split("Net              : VSS")[0]), args.supply)),
        ("voltage file with no nodes",
         lambda: worst_point(damaged("empty.csv", voltages.read_text().splitlines(True)[0]), "VDD", args.supply,
                             1.0, scratch / "empty.png", 1.0, 60)),
        ("voltage file from another run",
         lambda: worst_point(voltages, "VDD", args.supply, 2 * irs["niu"]["full"]["VDD"]["worst_mv"] + 1.0,
                             scratch / "other.png", 1.0, 60)),
        ("SRAM count with a macro missing",
         lambda: check_sram_set("self-test", dict(list(json.loads((work / "accesses.json").read_text())
                                                      ["full"]["srams"].items())[1:]))),
        ("idle power equal to full load in the partitions",
         lambda: check_power(args, work, damaged("over.json", json.dumps(over)))),
        ("top VSS drop of 1.9% at full load",
         lambda: check_ir(args, work, damaged("high.json", json.dumps(high)))),
        ("IR figures without the partition at full load",
         lambda: check_ir(args, work, damaged("partial.json", json.dumps(partial)))),
    ]
    passed = []
    for label, case in cases:
        try:
            with contextlib.redirect_stdout(io.StringIO()):
                case()
        except SystemExit as stop:
            print(f"rejects {label} as it must ({str(stop.code).splitlines()[0]})")
            continue
        passed.append(label)
    if passed:
        fail(f"self-test: accepted {', '.join(passed)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="2_4_place")
    parser.add_argument("--build-dir", default="build")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pnr", default="openroad -no_init -exit -threads 4")
    parser.add_argument("--steps", default="build,simulate,power")
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--bump-size", type=float, default=10.0)
    parser.add_argument("--maps-dir", default="runs")
    parser.add_argument("--table", default="runs/power_table.rst")
    args = parser.parse_args()
    work = ROOT / args.build_dir / "power" / args.stage
    work.mkdir(parents=True, exist_ok=True)
    steps = {"build": build, "simulate": simulate, "power": power, "ir": ir, "table": table, "self-test": self_test,
             "check-power": check_power, "check-ir": check_ir}
    for step in args.steps.split(","):
        if step not in steps:
            fail(f"no step {step} (steps: {', '.join(steps)})")
        started = time.time()
        steps[step](args, work)
        print(f"step {step}: {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
