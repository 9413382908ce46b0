#!/usr/bin/env python3
"""Power of the three workloads on the netlists of the partition and the top."""

import argparse
import csv
import gzip
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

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

# The specification's limits: standard-cell power ratios of the whole unit,
# and each level's share of the drop at 1.25 times full load
IDLE_LIMIT_PCT = 15.0
ONE_CORE_LIMIT_PCT = 40.0
IR_LIMIT_PCT = {"niu_part": 0.75, "niu": 2.25}

# SRAM estimates in mW: every cycle a read and a write, and deselected
SRAM_ACCESS_MW = {"fakeregfile_128x64": 4.0, "fakeregfile_64x64": 2.0}
SRAM_IDLE_MW = 0.2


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
    for level in ("niu_part", "niu"):
        source = ROOT / args.build_dir / level / args.stage
        for suffix in (".odb", ".def"):
            if not source.with_suffix(suffix).exists():
                fail(f"missing {source.with_suffix(suffix)}")
            shutil.copyfile(source.with_suffix(suffix), work / f"{level}{suffix}")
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

    # One model of the partition for its four copies keeps the build small
    config = work / "power.vlt"
    config.write_text("`verilator_config\nno_inline -module \"niu_part\"\n")
    files = [str(config)] + BENCH_FILES + cell_models(work, netlists) + netlists
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MODDUP", "--timescale", "1ns/1ps", "--top-module", "power_tb",
               "--Mdir", str(work / "sim"), "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "-o", "sim"] + files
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
            match = re.match(r"SRAM (\S+)\.access_count reads (\d+) writes (\d+)", line)
            if match:
                counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        if len(counts) != 4 * 9 + 2:
            fail(f"{name}: {len(counts)} SRAM counts, expected 38")
        accesses[name] = {"cycles": window / PERIOD_NS, "srams": counts}
        print(f"{name}: {seconds:.0f} s, {len(counts)} SRAMs counted")
    (work / "accesses.json").write_text(json.dumps(accesses, indent=1))


def level_env(args, work, level, report_dir):
    views = str(work / "niu_part.lib") if level == "niu" else ""
    env = dict(os.environ, FLOW_DIR=str(ROOT / "flow"), LEVEL=level, BLOCK_VIEWS=views,
               DB=str(work / f"{level}.odb"),
               SDC=str(ROOT / args.build_dir / "synth" / level / f"{level}_func.sdc"),
               REPORT_DIR=str(report_dir))
    for key in ("DB", "SDC"):
        if not Path(env[key]).exists():
            fail(f"missing {env[key]}")
    return env


GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def parse_power(path):
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            groups[fields[0]] = float(fields[4]) * 1e3
    if set(groups) != set(GROUPS):
        fail(f"{path}: power groups missing ({sorted(set(GROUPS) - set(groups))})")
    groups["cells"] = groups["Total"] - groups["Macro"] - groups["Pad"]
    return groups


def parse_annotation(path):
    counts = dict(re.findall(r"^(saif|unannotated)\s+(\d+)", path.read_text(), re.M))
    if "saif" not in counts:
        fail(f"{path}: no annotated pins")
    annotated, missing = int(counts["saif"]), int(counts.get("unannotated", 0))
    return 100.0 * annotated / (annotated + missing)


def sram_mw(accesses, name):
    """Estimate of each SRAM's power: the access rate is reads plus writes
    over twice the cycles, so that a read and a write every cycle is full."""
    load = accesses[name]
    result = {}
    for path, (reads, writes) in load["srams"].items():
        kind = "fakeregfile_64x64" if "ack" in path else "fakeregfile_128x64"
        rate = min(1.0, (reads + writes) / (2.0 * load["cycles"]))
        result[path] = (kind, rate, SRAM_IDLE_MW + (SRAM_ACCESS_MW[kind] - SRAM_IDLE_MW) * rate)
    return result


def power(args, work):
    report_dir = work / "reports"
    report_dir.mkdir(exist_ok=True)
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
    report(work, results, srams)



def report(work, results, srams):
    def level_mw(level, name):
        scopes = PARTITIONS if level == "niu_part" else ["dut"]
        return sum(results[f"{level}.{name}.{scope}"]["cells"] for scope in scopes)

    def sram_total(name, top):
        return sum(mw for path, (_, _, mw) in srams[name].items() if ("u_part" in path) != top)

    lines = [f"{'level':14s} {'full mW':>9s} {'one core':>9s} {'idle':>9s} {'idle/full':>10s} {'one/full':>9s}"]
    rows = {}
    for label, level in (("partition x4", "niu_part"), ("top", "niu")):
        rows[label] = [level_mw(level, name) for name in WORKLOADS]
    rows["chip"] = [a + b for a, b in zip(rows["partition x4"], rows["top"])]
    rows["SRAM (est.)"] = [sram_total(name, False) + sram_total(name, True) for name in WORKLOADS]
    for label, (full, one, idle) in rows.items():
        lines.append(f"{label:14s} {full:9.2f} {one:9.2f} {idle:9.2f} {100 * idle / full:9.1f}% {100 * one / full:8.1f}%")
    for key, value in sorted(results.items()):
        lines.append(f"  {key:32s} cells {value['cells']:8.3f} mW  clock {value['Clock']:7.3f}  annotated {value['annotated']:.1f}%")
    text = "\n".join(lines) + "\n"
    (work / "power_summary.txt").write_text(text)
    print(text, end="")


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
    figures = {}
    for level in ("niu_part", "niu"):
        report_dir = work / f"ir_{level}"
        report_dir.mkdir(exist_ok=True)
        env = level_env(args, work, level, report_dir)
        env["ACTIVITY"] = str(work / "full_x1.25.saif")
        env["SUPPLY_V"] = str(args.supply)
        inst_power = []
        if level == "niu_part":
            # the busiest copy of the partition at full load
            scope = max(PARTITIONS, key=lambda s: results[f"niu_part.full.{s}"]["cells"])
            env["SCOPE"] = f"power_tb/bench/dut/{scope}"
            for path, (_, _, mw) in srams["full"].items():
                if f".{scope}." in path:
                    inst_power += [sram_instance(path, scope), f"{1.25 * mw * 1e-3:.6g}"]
        else:
            env["SCOPE"] = "power_tb/bench/dut"
            for part in PARTITIONS:
                part_mw = results[f"niu_part.full.{part}"]["cells"] + sum(
                    mw for path, (_, _, mw) in srams["full"].items() if f".{part}." in path)
                inst_power += [part, f"{1.25 * part_mw * 1e-3:.6g}"]
            for path, (_, _, mw) in srams["full"].items():
                if "u_part" not in path:
                    inst_power += [sram_instance(path, None), f"{1.25 * mw * 1e-3:.6g}"]
            paths, count = bump_sources(die_area(work / f"{level}.def"),
                                        args.bump_pitch, args.bump_size, args.supply, report_dir)
            env["VSRC_VDD"], env["VSRC_VSS"] = str(paths["VDD"]), str(paths["VSS"])
            print(f"{level}: {count} bumps on a {args.bump_pitch} um pitch")
        env["INST_POWER"] = " ".join(inst_power)
        log_path = work / f"ir_{level}.log"
        seconds = run_logged(pnr + [str(ROOT / "flow" / "ir.tcl")], log_path, env=env)
        figures[level] = parse_ir(log_path, args.supply)
        for net in ("VDD", "VSS"):
            figures[level][net].update(drop_apart(report_dir / f"{net}.voltage.csv", net, args.supply))
        figures[level]["power_mw"] = parse_power(report_dir / "ir_power.rpt")
        print(f"{level}: IR {seconds:.0f} s " + ", ".join(
            f"{net} {figures[level][net]['worst_mv']:.2f} mV ({figures[level][net]['worst_pct']:.2f}%), "
            f"apart from clock gates {figures[level][net]['apart_mv']:.2f} mV at {figures[level][net]['apart_instance']}"
            for net in ("VDD", "VSS")))
        print(f"{level}: cells {figures[level]['power_mw']['cells']:.2f} mW in the IR run")
    (work / "ir.json").write_text(json.dumps(figures, indent=1))


def sram_instance(path, scope):
    """Netlist name of an SRAM from its simulated path."""
    inner = path.split(".dut.", 1)[1]
    if scope:
        inner = inner.split(f"{scope}.", 1)[1]
    return inner


# Before the clock tree, each clock gate drives all its registers itself, so
# the tree's whole current comes out of one cell. The drop is also given
# without the rows next to clock gates (6 um either side).
def drop_apart(path, net, supply):
    rows = []
    with open(path) as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                         supply - volts if net == "VDD" else volts))
    if not rows:
        fail(f"{path}: no nodes")
    gates = [(x, y) for name, x, y, _ in rows if name.endswith("u_icg")]
    apart = [row for row in rows if all(abs(row[1] - x) > 6.0 or abs(row[2] - y) > 0.3 for x, y in gates)]
    worst = max(apart, key=lambda row: row[3])
    return {"apart_mv": worst[3] * 1e3, "apart_pct": 100.0 * worst[3] / supply,
            "apart_at": [worst[1], worst[2]], "apart_instance": worst[0]}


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


def check_power(args, work):
    misses = []
    saved = json.loads((work / "power.json").read_text())["cells"]
    chip = {name: sum(saved[f"niu_part.{name}.{part}"]["cells"] for part in PARTITIONS) + saved[f"niu.{name}.dut"]["cells"]
            for name in WORKLOADS}
    for name, limit in (("idle", IDLE_LIMIT_PCT), ("one_core", ONE_CORE_LIMIT_PCT)):
        ratio = 100.0 * chip[name] / chip["full"]
        verdict = "ok" if ratio <= limit else "MISS"
        print(f"{verdict:4s} standard-cell {name}/full {ratio:.1f}% (limit {limit:.0f}%)")
        if ratio > limit:
            misses.append(name)
    for key, value in saved.items():
        if value["annotated"] < 95.0:
            print(f"MISS activity of {key} covers {value['annotated']:.1f}% of the pins")
            misses.append(key)
    if misses:
        fail(f"{len(misses)} miss(es): {', '.join(misses)}")


def check_ir(args, work):
    misses = []
    for level, figures in json.loads((work / "ir.json").read_text()).items():
        for net in ("VDD", "VSS"):
            drop = figures[net]["worst_pct"]
            verdict = "ok" if drop <= IR_LIMIT_PCT[level] else "MISS"
            print(f"{verdict:4s} {level} {net} drop {drop:.2f}% at 1.25x (limit {IR_LIMIT_PCT[level]}%)")
            if drop > IR_LIMIT_PCT[level]:
                misses.append(f"{level} {net}")
    if misses:
        fail(f"{len(misses)} miss(es): {', '.join(misses)}")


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
    args = parser.parse_args()
    work = ROOT / args.build_dir / "power" / args.stage
    work.mkdir(parents=True, exist_ok=True)
    for step in args.steps.split(","):
        {"build": build, "simulate": simulate, "power": power, "ir": ir, "check-power": check_power,
         "check-ir": check_ir}[step](args, work)


if __name__ == "__main__":
    main()
