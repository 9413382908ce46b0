#!/usr/bin/env python3
"""Cells and flops per RTL unit from a synthesis run that keeps the hierarchy (its report_cell_usage by module)."""

import argparse
import re
import sys
from collections import defaultdict

HEADER = re.compile(r"^=== (\S+)( hierarchy)? ===$")
CELL = re.compile(r"^(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULE = re.compile(r"^(\d+)\s+-\s+(\S+)$")
SKIPPED = re.compile(r"^(\d+\s+-\s+(ports|port bits|submodules)|\d+\s+[\d.]+\s+cells|Chip area for (top )?module .*|"
                     r"of which used for sequential elements: .*)$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


def parse(path):
    modules = {}
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            header = HEADER.match(line)
            if header:
                # The whole design's block repeats the cells of every module, so it only checks the sum.
                name = "(design)" if header.group(1) == "design" else header.group(1)
                current = modules.setdefault(name, {"cells": 0, "flops": 0, "children": defaultdict(int)})
                continue
            if current is None or SKIPPED.match(line):
                continue
            cell = CELL.match(line)
            if cell:
                count, name = int(cell.group(1)), cell.group(3)
                if not name.startswith("fakeregfile_"):
                    current["cells"] += count
                    current["flops"] += count if FLOP.match(name) else 0
                continue
            child = SUBMODULE.match(line)
            if child:
                current["children"][child.group(2)] += int(child.group(1))
                continue
            sys.exit(f"{path}:{number}: unparsed line: {line}")
    if not modules:
        sys.exit(f"{path}: no module blocks")
    return modules


def unit_name(module):
    return re.sub(r"(__[0-9a-f]{8})?(\$\d+)?$", "", module)


def per_unit(modules, top):
    if top not in modules:
        sys.exit(f"no module {top} in the report")
    totals = defaultdict(lambda: [0, 0, 0])

    def walk(module, copies):
        if module not in modules:
            sys.exit(f"submodule {module} has no block in the report")
        entry = modules[module]
        unit = totals[unit_name(module)]
        unit[0] += copies
        unit[1] += copies * entry["cells"]
        unit[2] += copies * entry["flops"]
        for child, count in entry["children"].items():
            walk(child, copies * count)

    walk(top, 1)
    design = modules.get("(design)")
    if design is None:
        sys.exit("the report has no design hierarchy block to check the sum against")
    if sum(unit[1] for unit in totals.values()) != design["cells"]:
        sys.exit(f"the units add up to {sum(unit[1] for unit in totals.values())} cells, the design to {design['cells']}")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="cell usage by module of the new design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--before", help="the same report of the earlier design, for a before and after table")
    args = parser.parse_args()
    after = per_unit(parse(args.report), args.top)
    before = per_unit(parse(args.before), args.top) if args.before else None
    units = sorted(set(after) | set(before or {}), key=lambda name: -(after.get(name) or [0, 0, 0])[1])
    if before:
        print(f"{'unit':24s} {'copies':>6s} {'cells before':>12s} {'after':>8s} {'flops before':>12s} {'after':>8s}")
    else:
        print(f"{'unit':24s} {'copies':>6s} {'cells':>8s} {'flops':>8s}")
    for name in units + ["total"]:
        if name == "total":
            row = [0, sum(v[1] for v in after.values()), sum(v[2] for v in after.values())]
            old = [0, sum(v[1] for v in before.values()), sum(v[2] for v in before.values())] if before else None
        else:
            row = after.get(name, [0, 0, 0])
            old = before.get(name, [0, 0, 0]) if before else None
        copies = str(row[0] or (old[0] if old else 0)) if name != "total" else ""
        if before:
            print(f"{name:24s} {copies:>6s} {old[1]:12d} {row[1]:8d} {old[2]:12d} {row[2]:8d}")
        else:
            print(f"{name:24s} {copies:>6s} {row[1]:8d} {row[2]:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
