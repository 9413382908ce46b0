#!/usr/bin/env python3
"""Check the spare cells of a level's final DEF against the list that placement wrote."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

import numpy

from check_floorplan import Unreadable, def_statements, read_lef

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
SPARE_NAME = re.compile(r"^spare_(\d+)_")
OTHER_MASTERS = ("FILLER*", "DECAP*", "TAPCELL*")


def platform_lefs():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]
    if len(paths) < 5:
        raise Unreadable(f"no cell LEF files under {lef_dir}")
    return paths


def read_spare_list(path):
    groups = {}
    cells = {}
    kinds = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "kinds" and len(words) == 2:
                kinds = words[1].split(",")
            elif words[0] == "group" and len(words) == 5:
                groups[int(words[1])] = (float(words[2]), float(words[3]), int(words[4]))
            elif words[0] == "cell" and len(words) == 8:
                cells[words[3]] = {"group": int(words[1]), "kind": words[2], "master": words[4],
                                   "x": float(words[5]), "y": float(words[6]), "orient": words[7]}
            else:
                raise Unreadable(f"{path}:{number}: unparsed line {line.strip()!r}")
    if kinds is None or not groups or not cells:
        raise Unreadable(f"{path}: no kinds, groups or cells")
    return kinds, groups, cells


def read_design(path):
    """Components, nets with their connections and use, and ports of a DEF."""
    header, sections = def_statements(path)
    units = None
    for words in header:
        if words[0] == "UNITS":
            units = float(words[3])
    for key in ("COMPONENTS", "NETS"):
        if key not in sections:
            raise Unreadable(f"{path}: no {key} section")
    if units is None:
        raise Unreadable(f"{path}: no UNITS statement")
    scale = 1.0 / units
    components = {}
    for words in sections["COMPONENTS"]:
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unexpected component statement {' '.join(words[:4])}")
        component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                component["status"] = word
                component["x"] = float(words[index + 2]) * scale
                component["y"] = float(words[index + 3]) * scale
                component["orient"] = words[index + 5]
        components[words[1].replace("\\", "")] = component
    nets = {}
    for words in sections["NETS"]:
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        use = "SIGNAL"
        for position, word in enumerate(words):
            if word == "USE" and position + 1 < len(words):
                use = words[position + 1]
        nets[words[1]] = {"pins": connections, "use": use}
    return components, nets


class Checker:
    def __init__(self):
        self.misses = 0

    def report(self, ok, name, detail):
        print(f"{'PASS' if ok else 'MISS'} {name}: {detail}")
        if not ok:
            self.misses += 1


def center(component, lef):
    width, height = lef[component["master"]]["size"]
    return component["x"] + width / 2, component["y"] + height / 2


def pin_direction(lef, master, pin):
    return lef[master]["pins"].get(pin, {}).get("direction", "")


class Design:
    """A level's final DEF with its spare list, for the check and the notes."""

    def __init__(self, level, def_path, spare_path, lef_paths):
        with open(os.path.join(FLOW_DIR, f"{level}.toml"), "rb") as handle:
            self.settings = tomllib.load(handle)
        self.level = level
        self.lef = read_lef(platform_lefs() + lef_paths)
        self.kinds, self.groups, self.listed = read_spare_list(spare_path)
        self.components, self.nets = read_design(def_path)
        missing = sorted({c["master"] for c in self.components.values()} - set(self.lef))
        if missing:
            raise Unreadable(f"no LEF macro for {', '.join(missing[:5])}")
        self.net_of = {}
        self.drivers = {}
        for net, data in self.nets.items():
            for owner, pin in data["pins"]:
                self.net_of[(owner, pin)] = net
                if owner != "PIN" and owner in self.components:
                    if pin_direction(self.lef, self.components[owner]["master"], pin) == "OUTPUT":
                        self.drivers[net] = (owner, pin)
        spares = self.settings["spares"]
        self.registers = sorted(name for name, c in self.components.items()
                                if not SPARE_NAME.match(name)
                                and any(fnmatch.fnmatchcase(c["master"], p) for p in spares["register_masters"]))

    def spares(self):
        return {name: c for name, c in self.components.items() if SPARE_NAME.match(name)}

    def chain_nets(self):
        """Nets on the scan chains: those at scan inputs and at the SI pins of scan flops."""
        nets = set()
        for (owner, pin), net in self.net_of.items():
            if owner == "PIN" and fnmatch.fnmatchcase(pin, "scan_in*"):
                nets.add(net)
            elif pin == "SI" and owner in self.components and not SPARE_NAME.match(owner):
                nets.add(net)
        return nets

    def clock_nets(self):
        """Nets marked as clocks, and all reached from the clock ports through buffers, inverters and clock gates."""
        nets = {net for net, data in self.nets.items() if data["use"] == "CLOCK"}
        frontier = [self.net_of[("PIN", port)] for port in set(self.settings["scan"]["clocks"])
                    if ("PIN", port) in self.net_of]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.nets[net]["pins"]:
                if owner == "PIN" or owner not in self.components:
                    continue
                master = self.components[owner]["master"]
                if (master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A") or \
                        (master.startswith("ICG") and pin == "CLK"):
                    for out_pin in ("Y", "GCLK"):
                        following = self.net_of.get((owner, out_pin))
                        if following:
                            frontier.append(following)
        return nets | seen


def check_level(design, check):
    spares = design.spares()
    lef = design.lef
    limit = design.settings["spares"]["limit"]
    tie = design.settings["spares"]["tie"]

    # Every listed spare as placed, and nothing else by a spare's name
    absent = [name for name in design.listed if name not in spares]
    unlisted = [name for name in spares if name not in design.listed]
    check.report(not absent and not unlisted, "spares present",
                 f"{len(design.listed)} listed, {len(spares)} in the DEF, {len(absent)} missing "
                 f"{absent[:3]}, {len(unlisted)} unlisted {unlisted[:3]}")
    moved = []
    for name, entry in design.listed.items():
        component = spares.get(name)
        if component is None:
            continue
        if (component["master"] != entry["master"] or component["status"] != "FIXED"
                or abs(component["x"] - entry["x"]) > 0.0005 or abs(component["y"] - entry["y"]) > 0.0005):
            moved.append(f"{name} {component['master']} {component['status']} {component['x']} {component['y']}")
    check.report(not moved, "spares as placed", f"{len(moved)} changed or not fixed {moved[:3]}")

    # Each group has its kinds
    expected = {"flop": 1}
    for kind, master, count in design.settings["spares"]["cells"]:
        expected[kind] = count
    short = []
    for group in design.groups:
        counts = {}
        for name, entry in design.listed.items():
            if entry["group"] == group and name in spares:
                counts[entry["kind"]] = counts.get(entry["kind"], 0) + 1
        for kind, count in expected.items():
            if counts.get(kind, 0) != count:
                short.append(f"group {group} has {counts.get(kind, 0)} {kind}, wants {count}")
        if counts.get("tie", 0) < 1:
            short.append(f"group {group} has no tie cell")
    check.report(not short, "groups complete", f"{len(design.groups)} groups, {len(short)} faults {short[:3]}")

    # Inputs tied to the group's tie cells, outputs unloaded
    floating = []
    loaded = []
    for name, component in spares.items():
        match = SPARE_NAME.match(name)
        group = match.group(1)
        is_tie = component["master"] == tie
        for pin, data in lef[component["master"]]["pins"].items():
            if data["use"] not in ("SIGNAL", "CLOCK"):
                continue
            net = design.net_of.get((name, pin))
            if data["direction"] == "OUTPUT":
                if net is None:
                    continue
                others = [(o, p) for o, p in design.nets[net]["pins"] if (o, p) != (name, pin)]
                if is_tie:
                    strangers = [f"{o}/{p}" for o, p in others if o == "PIN" or not o.startswith(f"spare_{group}_")
                                 or pin_direction(lef, spares[o]["master"], p) != "INPUT"]
                    if strangers:
                        loaded.append(f"{name}/{pin} drives {strangers[:2]}")
                elif others:
                    loaded.append(f"{name}/{pin} drives {[f'{o}/{p}' for o, p in others[:2]]}")
                continue
            if is_tie:
                continue
            driver = design.drivers.get(net) if net else None
            if driver is None or not (driver[0] in spares and spares[driver[0]]["master"] == tie
                                      and SPARE_NAME.match(driver[0]).group(1) == group):
                floating.append(f"{name}/{pin} on {net or 'no net'}")
                continue
            strangers = [f"{o}/{p}" for o, p in design.nets[net]["pins"]
                         if o == "PIN" or not o.startswith(f"spare_{group}_")]
            if strangers:
                floating.append(f"{name}/{pin} shares {net} with {strangers[:2]}")
    check.report(not floating, "inputs tied", f"{len(floating)} spare inputs not on their group's tie net {floating[:3]}")
    check.report(not loaded, "outputs open", f"{len(loaded)} spare outputs with loads {loaded[:3]}")

    # Off the chains and the clocks
    chain_nets = design.chain_nets()
    clock_nets = design.clock_nets()
    on_chain = []
    on_clock = []
    for name in spares:
        for pin in lef[spares[name]["master"]]["pins"]:
            net = design.net_of.get((name, pin))
            if net in chain_nets:
                on_chain.append(f"{name}/{pin}")
            if net in clock_nets:
                on_clock.append(f"{name}/{pin}")
    check.report(not on_chain, "off the scan chains", f"{len(on_chain)} spare pins on {len(chain_nets)} chain nets {on_chain[:3]}")
    check.report(not on_clock, "off the clocks", f"{len(on_clock)} spare pins on {len(clock_nets)} clock nets {on_clock[:3]}")

    # Nearest spare of each kind to every register
    if not design.registers:
        check.report(False, "registers", "no register in the DEF")
        return {}
    points = numpy.array([center(design.components[name], lef) for name in design.registers])
    reach = {}
    for kind in design.kinds:
        places = [center(spares[name], lef) for name, entry in design.listed.items()
                  if entry["kind"] == kind and name in spares]
        if not places:
            reach[kind] = (float("inf"), None)
            continue
        places = numpy.array(places)
        worst = 0.0
        worst_register = None
        for start in range(0, len(points), 2048):
            block = points[start:start + 2048]
            distance = (numpy.abs(block[:, None, 0] - places[None, :, 0])
                        + numpy.abs(block[:, None, 1] - places[None, :, 1])).min(axis=1)
            index = int(distance.argmax())
            if distance[index] > worst:
                worst = float(distance[index])
                worst_register = design.registers[start + index]
        reach[kind] = (worst, worst_register)
    for kind, (worst, register) in reach.items():
        check.report(worst <= limit, f"reach of {kind}",
                     f"largest distance from a register {worst:.2f} um (at {register}), limit {limit} um")
    return reach


def summary(design):
    spares = design.spares()
    placed = sum(1 for c in design.components.values()
                 if c["status"] != "UNPLACED" and design.lef[c["master"]]["class"] != "BLOCK"
                 and not any(fnmatch.fnmatchcase(c["master"], p) for p in OTHER_MASTERS))
    by_master = {}
    for component in spares.values():
        by_master[component["master"]] = by_master.get(component["master"], 0) + 1
    print(f"{design.level}: {len(design.groups)} groups, {len(spares)} spare cells, "
          f"{100.0 * len(spares) / placed:.2f}% of {placed} placed cells (fill and taps left out), "
          f"{len(design.registers)} registers")
    for master in sorted(by_master):
        print(f"  {master:24s} {by_master[master]:6d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("spare_list", help="spares.txt written by the placement stage")
    parser.add_argument("--lef", action="append", default=[], help="views of blocks in the level")
    args = parser.parse_args()
    try:
        design = Design(args.level, args.def_file, args.spare_list, args.lef)
        check = Checker()
        check_level(design, check)
        summary(design)
    except (Unreadable, KeyError, ValueError, IndexError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot read the inputs: {type(error).__name__}: {error}")
        return 2
    print(f"{args.level}: {check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
