#!/usr/bin/env python3
"""Fail a level whose final database breaks a flow gate that signoff/pending does not list.

Reads build/LEVEL/final.metrics (router markers, slack by corner, limits on
the test inputs' nets) and build/LEVEL/gate.metrics (placement, macros,
supplies, unrouted nets, port buffers).
"""
import argparse
import fnmatch
import sys
from pathlib import Path

GATES = {
    "router_drc": ("routing", "router markers"),
    "placement_faults": ("placement", "illegal placement"),
    "macro_faults": ("macros", "macros outside the die or not fixed"),
    "supply_faults": ("grid", "unconnected supply pins or a broken grid"),
    "unrouted_nets": ("routing", "unrouted signal nets"),
    "port_faults": ("electrical", "ports without a buffer"),
    "test_input_faults": ("electrical", "slew or capacitance violations with the test inputs released"),
}
SLACK = ("setup_wns_ss_ps", "hold_wns_ss_ps", "setup_wns_ff_ps", "hold_wns_ff_ps")


def read_metrics(path):
    if not path.exists():
        raise SystemExit(f"flow gate: {path} is missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 2:
            raise SystemExit(f"flow gate: {path}:{number} cannot be read: {line!r}")
        values[words[0]] = words[1:]
    return values


def pending_keys(root):
    keys = []
    for name in ("signoff/pending", "tb/pending"):
        path = root / name
        if path.exists():
            for line in path.read_text().splitlines():
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    return any(fnmatch.fnmatchcase(f"{level}:{check}", key) or fnmatch.fnmatchcase(f"{level}:{check}:x", key)
               for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--folder", help="where final.metrics and gate.metrics lie (default build/LEVEL)")
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    folder = Path(args.folder) if args.folder else root / "build" / args.level
    final = read_metrics(folder / "final.metrics")
    gate = read_metrics(folder / "gate.metrics")
    keys = pending_keys(root)
    misses = 0
    for key, (check, what) in GATES.items():
        source = gate if key in gate else final
        if key not in source:
            print(f"MISS {args.level}: no figure {key}")
            misses += 1
            continue
        value = int(float(source[key][0]))
        if value == 0:
            print(f"ok   {args.level}: {key} 0")
        elif listed(keys, args.level, check):
            print(f"open {args.level}: {key} {value} ({what}), listed in pending")
        else:
            print(f"MISS {args.level}: {key} {value} ({what})")
            misses += 1
    for key in SLACK:
        if key not in final:
            print(f"MISS {args.level}: no figure {key}")
            misses += 1
            continue
        value = float(final[key][0])
        if value >= 0:
            print(f"ok   {args.level}: {key} {value}")
        elif listed(keys, args.level, "slack"):
            print(f"open {args.level}: {key} {value}, listed in pending")
        else:
            print(f"MISS {args.level}: {key} {value} ps")
            misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
