#!/usr/bin/env python3
"""Compare the hand-off constraints with the flow's own, read on the same routed database.

check_sdc.py table --check-dir DIR --levels "L..." --modes "M..." --corners "C..."
check_sdc.py compare --flow FLOW.txt --handoff HANDOFF.txt

Each figures file comes from tests/handoff/sdc_timing.tcl: worst setup and
hold slack, the endpoints constrained and unconstrained for each check, and
the constraints as the timer holds them (write_sdc, beside it as .sdc). A
hand-off file passes where every figure equals the flow's to the 0.001 ps
that the files give, and the timer holds the same constraint lines.

The functional, shift and memory-test files are compared in sta (hand-off,
without the helper) against OpenROAD (flow), on the sign-off parasitics. The
view files are compared in the router on both sides, because the router wrote
the models and its copy of the helper picks other reference registers than
OpenSTA's. The view files are then also read in sta alone, which must succeed.
"""

import argparse
import re
import sys
from pathlib import Path

KEYS = ("setup_wns_ps", "hold_wns_ps", "endpoints", "max_constrained", "max_unconstrained",
        "min_constrained", "min_unconstrained")


class CheckError(Exception):
    pass


def read_figures(path, side):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not lines or not re.fullmatch(rf"# sdc timing of \S+, mode \S+, corner \S+, side {side}", lines[0]):
        raise CheckError(f"{path}:1: not a figures file of side {side}")
    figures = {}
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        if ended:
            raise CheckError(f"{path}:{number}: unparsed line after the end line")
        if line == "end":
            ended = True
            continue
        match = re.fullmatch(r"(\w+) (\S+)", line)
        if not match or match.group(1) in figures:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        figures[match.group(1)] = match.group(2)
    if not ended:
        raise CheckError(f"{path}: no end line, the file is cut short")
    missing = [key for key in ("constraints",) + KEYS if key not in figures]
    if missing:
        raise CheckError(f"{path}: no {' '.join(missing)}")
    for key in KEYS:
        try:
            figures[key] = float(figures[key]) if key.endswith("_ps") else int(figures[key])
        except ValueError:
            raise CheckError(f"{path}: {key} is '{figures[key]}'")
    return figures


def held_constraints(path):
    """The constraints that write_sdc gave, without its comments."""
    sdc = Path(str(path) + ".sdc")
    try:
        lines = sdc.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {sdc}: {error.strerror}")
    kept = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not any(line.startswith("create_clock") for line in kept):
        raise CheckError(f"{sdc}: no clock in the constraints as held")
    return kept


def compare(flow_path, handoff_path):
    """Faults of one hand-off file against the flow, and the two sets of figures."""
    flow = read_figures(flow_path, "flow")
    handoff = read_figures(handoff_path, "handoff")
    faults = []
    for key in KEYS:
        if flow[key] != handoff[key]:
            faults.append(f"{key} differs: flow {flow[key]}, hand-off {handoff[key]}")
    # write_sdc lists some objects in the timer's own order, which differs from
    # session to session, so the lines are compared sorted.
    flow_lines = sorted(held_constraints(flow_path))
    handoff_lines = sorted(held_constraints(handoff_path))
    if flow_lines != handoff_lines:
        at = next((index for index, pair in enumerate(zip(flow_lines, handoff_lines)) if pair[0] != pair[1]),
                  min(len(flow_lines), len(handoff_lines)))
        first = flow_lines[at] if at < len(flow_lines) else "(end)"
        second = handoff_lines[at] if at < len(handoff_lines) else "(end)"
        column = next((index for index, pair in enumerate(zip(first, second)) if pair[0] != pair[1]),
                      min(len(first), len(second)))
        start = max(0, column - 30)
        faults.append(f"constraints as held differ at sorted line {at + 1} of {len(flow_lines)}: "
                      f"flow '...{first[start:start + 80]}', hand-off '...{second[start:start + 80]}'")
    return faults, flow, handoff, len(flow_lines)


def table(arguments):
    levels, modes, corners = arguments.levels.split(), arguments.modes.split(), arguments.corners.split()
    root = Path(arguments.check_dir)
    lines = ["Hand-off SDC against the flow's own on the routed database (slack in ps)", "",
             f"{'level':<9} {'mode':<6} {'corner':<6} {'setup':>9} {'hold':>9} {'ends':>6} "
             f"{'unconstrained':>13} {'held':>5}  result"]
    faults = []
    for level in levels:
        for mode in modes:
            for corner in corners:
                name = f"{level} {mode} {corner}"
                try:
                    found, flow, handoff, held = compare(root / level / f"flow_{mode}_{corner}.txt",
                                                         root / level / f"handoff_{mode}_{corner}.txt")
                    expected = f"{level}_{mode}_{corner}.sdc"
                    if Path(handoff["constraints"]).name != expected:
                        found.append(f"the hand-off side read {handoff['constraints']}, not {expected}")
                    if mode == "views":
                        alone = read_figures(root / level / f"sta_views_{corner}.txt", "handoff")
                        if Path(alone["constraints"]).name != expected:
                            found.append(f"sta read {alone['constraints']}, not {expected}")
                except CheckError as error:
                    faults.append(f"{name}: {error}")
                    lines.append(f"{level:<9} {mode:<6} {corner:<6} {'-':>9} {'-':>9} {'-':>6} {'-':>13} "
                                 f"{'-':>5}  MISS")
                    continue
                faults.extend(f"{name}: {fault}" for fault in found)
                unconstrained = f"{flow['max_unconstrained']}/{flow['min_unconstrained']}"
                lines.append(f"{level:<9} {mode:<6} {corner:<6} {flow['setup_wns_ps']:>9.3f} "
                             f"{flow['hold_wns_ps']:>9.3f} {flow['endpoints']:>6} {unconstrained:>13} "
                             f"{held:>5}  {'MISS' if found else 'same'}")
                if mode == "views":
                    unconstrained = f"{alone['max_unconstrained']}/{alone['min_unconstrained']}"
                    lines.append(f"{'':<9} {'':<6} {'':<6} {alone['setup_wns_ps']:>9.3f} "
                                 f"{alone['hold_wns_ps']:>9.3f} {alone['endpoints']:>6} {unconstrained:>13} "
                                 f"{'':>5}  read alone in sta")
    lines += ["", "Functional, shift and memory-test files: sta against OpenROAD on the sign-off parasitics.",
              "View files: the router on both sides on the flow's SPEF, then read alone in sta."]
    print("\n".join(lines))
    if faults:
        print(f"\nFAIL: {len(faults)} faults")
        for fault in faults[:20]:
            print(f"MISS {fault}")
        return 1
    count = len(levels) * len(modes) * len(corners)
    print(f"\nPASS: {count} hand-off files give the flow's figures and constraints")
    return 0


def compare_one(arguments):
    faults, flow, handoff, held = compare(arguments.flow, arguments.handoff)
    print(f"flow {arguments.flow}: setup {flow['setup_wns_ps']:.3f}, hold {flow['hold_wns_ps']:.3f} ps")
    print(f"hand-off {arguments.handoff}: setup {handoff['setup_wns_ps']:.3f}, hold {handoff['hold_wns_ps']:.3f} ps")
    if faults:
        print(f"FAIL: {len(faults)} faults")
        for fault in faults:
            print(f"MISS {fault}")
        return 1
    print(f"PASS: the same figures and {held} constraints as held")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("table")
    run.add_argument("--check-dir", required=True)
    run.add_argument("--levels", required=True)
    run.add_argument("--modes", required=True)
    run.add_argument("--corners", required=True)
    one = commands.add_parser("compare")
    one.add_argument("--flow", required=True)
    one.add_argument("--handoff", required=True)
    arguments = parser.parse_args()
    try:
        return {"table": table, "compare": compare_one}[arguments.command](arguments)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
