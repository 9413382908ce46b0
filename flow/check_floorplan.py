#!/usr/bin/env python3
"""Hold a placed level (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import sys
import tomllib

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(FLOW_DIR)

# Targets from the specification (floorplan, scan and layers)
TARGETS = {
    "niu_part": {
        "utilization": 0.62,
        "chains": 8,
        "chain_clocks": ["clk"] * 8,
        "top_layer": "M6",
        "stripe_share": (0.30, 0.37),   # a third of the M6 tracks kept free
    },
    "niu": {
        "chains": 4,
        "chain_clocks": ["clk", "clk", "pclk", "tck"],
        "top_layer": "M7",
        "supply_layers": ["M8", "M9"],
        "aspect": (1.45, 1.75),        # about 1.6:1
        "channel_max": 12.0,
        "band_min": 33.6,              # ledger SRAMs upright
        "partitions": 4,
    },
}
TAP_REACH = 30.0            # um to a tap along each well
PLACEMENT_MARGIN = 0.04     # repair at placement may add this much utilization
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Unreadable(Exception):
    pass


# LEF: sizes, classes and pin directions and sides
def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        macro = None
        pin = None
        in_port = False
        with handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "pins": {}, "pin_x": []}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif pin is not None and words[0] == "RECT" and macro["pins"][pin]["use"] == "SIGNAL":
                    macro["pin_x"].append((float(words[1]) + float(words[3])) / 2)
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE")
    return macros


# DEF: statements by section
def def_statements(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    sections = {}
    header = []
    current = None
    for statement in text.split(";"):
        words = statement.split()
        while words:
            if current is None:
                if words[0] == "END" and len(words) > 2:
                    words = words[2:]
                    continue
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS",
                                "REGIONS", "GROUPS", "NONDEFAULTRULES", "STYLES", "FILLS"):
                    current = words[0]
                    sections[current] = []
                    words = words[2:]
                    continue
                header.append(words)
                break
            if words[0] == "END" and len(words) >= 2 and words[1] == current:
                current = None
                words = words[2:]
                continue
            sections[current].append(words)
            break
    return header, sections


def parse_def(path):
    header, sections = def_statements(path)
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "special": [], "nets": {}}
    for words in header:
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if w not in ("DIEAREA", "(", ")")]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append({"x": float(words[3]), "y": float(words[4]),
                                   "count": int(words[7]), "step": float(words[11])})
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or ROW statements")
    scale = 1.0 / design["units"]
    design["die"] = [value * scale for value in design["die"]]
    for row in design["rows"]:
        for key in ("x", "y", "step"):
            row[key] *= scale
    for key in ("COMPONENTS", "PINS", "NETS"):
        if key not in sections:
            raise Unreadable(f"{path}: no {key} section")

    for words in sections["COMPONENTS"]:
        if words[0] != "-":
            raise Unreadable(f"{path}: unexpected component statement {' '.join(words[:4])}")
        component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = float(words[index + 2]) * scale
                component["y"] = float(words[index + 3]) * scale
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component

    for words in sections["PINS"]:
        pin = {"net": None, "use": "SIGNAL", "direction": None, "layers": [], "x": None, "y": None,
               "rects": []}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                numbers = [float(w) * scale for w in words[index + 2:index + 10] if w not in ("(", ")")][:4]
                pin["rects"].append((words[index + 1], numbers))
            elif word in ("PLACED", "FIXED", "COVER") and pin["x"] is None:
                pin["x"] = float(words[index + 2]) * scale
                pin["y"] = float(words[index + 3]) * scale
            index += 1
        design["pins"][words[1]] = pin

    for words in sections.get("BLOCKAGES", []):
        if len(words) > 2 and words[1] == "LAYER":
            layer = words[2]
            numbers = [float(w) * scale for w in words if w.lstrip("-").replace(".", "").isdigit()]
            for start in range(0, len(numbers) - 3, 4):
                design["blockages"].append((layer, numbers[start:start + 4]))

    for words in sections.get("SPECIALNETS", []):
        net = words[1]
        index = 2
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED") and index + 2 < len(words):
                layer = words[index + 1]
                width = float(words[index + 2]) * scale
                points = []
                scan = index + 3
                while scan < len(words) and words[scan] not in ("NEW",) and len(points) < 2:
                    if words[scan] == "(":
                        points.append((words[scan + 1], words[scan + 2]))
                        scan += 4
                    else:
                        scan += 1
                if len(points) == 2 and all(p != "*" for point in points for p in point):
                    (x0, y0), (x1, y1) = [(float(a) * scale, float(b) * scale) for a, b in points]
                    half = width / 2
                    design["special"].append((net, layer, (min(x0, x1) - (half if x0 == x1 else 0),
                                                           min(y0, y1) - (half if y0 == y1 else 0),
                                                           max(x0, x1) + (half if x0 == x1 else 0),
                                                           max(y0, y1) + (half if y0 == y1 else 0))))
                index = scan
            else:
                index += 1

    for words in sections["NETS"]:
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections
    return design


class Checker:
    def __init__(self):
        self.misses = 0

    def report(self, ok, name, detail):
        print(f"{'PASS' if ok else 'MISS'} {name}: {detail}")
        if not ok:
            self.misses += 1


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def box_of(component, lef):
    width, height = lef[component["master"]]["size"]
    if ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pins_side(master, orient):
    """Edge that a macro's signal pins face once placed: west, east or mixed."""
    width = master["size"][0]
    xs = master["pin_x"]
    if not xs:
        return "none"
    left = all(x < width / 2 for x in xs)
    right = all(x > width / 2 for x in xs)
    if orient in ("MY", "R180"):
        left, right = right, left
    return "west" if left else "east" if right else "mixed"


def check_common(check, level, design, lef, settings, targets, limits):
    components = design["components"]
    die = design["die"]

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in lef})
    if unknown:
        raise Unreadable(f"no LEF for masters {unknown[:5]}")
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    check.report(not unplaced, "placed", f"{len(components) - len(unplaced)} of {len(components)} instances placed")

    macros = {name: c for name, c in components.items() if lef[c["master"]]["class"].startswith("BLOCK")}
    allowed = settings["macros"]["allowed_orient"]
    bad_orient = [f"{name} {ORIENT.get(c['orient'], c['orient'])}" for name, c in macros.items()
                  if ORIENT.get(c["orient"], c["orient"]) not in allowed + (["R0"] if level == "niu" else [])]
    check.report(not bad_orient, "macro orientation",
                 f"{len(macros)} macros in {sorted({ORIENT.get(c['orient']) for c in macros.values()})}"
                 + (f", not allowed: {bad_orient[:3]}" if bad_orient else ""))

    outside = [name for name, c in macros.items()
               if not (die[0] - 1e-6 <= box_of(c, lef)[0] and box_of(c, lef)[2] <= die[2] + 1e-6
                       and die[1] - 1e-6 <= box_of(c, lef)[1] and box_of(c, lef)[3] <= die[3] + 1e-6)]
    names = sorted(macros)
    overlapping = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                   if overlap(box_of(macros[a], lef), box_of(macros[b], lef))]
    check.report(not outside and not overlapping, "macros inside and apart",
                 f"{len(outside)} outside the die, {len(overlapping)} overlapping pairs")

    # Keep-out: no standard cell inside a macro's halo
    halo_x, halo_y = settings["macros"]["halo"]
    halos = [(name, (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y))
             for name, b in ((n, box_of(c, lef)) for n, c in macros.items())]
    intruders = []
    for name, c in components.items():
        if name in macros or c["status"] == "UNPLACED" or lef[c["master"]]["class"].startswith("CORE WELLTAP"):
            continue
        cell = box_of(c, lef)
        for macro_name, box in halos:
            if overlap(cell, box):
                intruders.append(f"{name} in {macro_name}")
                break
    check.report(not intruders, "macro keep-out",
                 f"{len(intruders)} cells within {halo_x} by {halo_y} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))

    # Routing layers: settings, limits and the specification agree, and no pin lies above
    routing = settings["routing"]
    top = targets["top_layer"]
    layer_number = lambda layer: int(layer[1:]) if layer[1:].isdigit() else 0
    agree = (routing["top_layer"] == top and routing["signal_layers"].split("-")[-1] == top
             and limits.get("routing", {}).get("top_layer") == top)
    check.report(agree, "routing layers",
                 f"flow {routing['signal_layers']} (top {routing['top_layer']}), limits "
                 f"{limits.get('routing', {}).get('top_layer')}, specification {top}")
    high = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"
            and any(layer_number(layer) > layer_number(top) for layer in pin["layers"])]
    check.report(not high, "pin layers", f"{len(high)} signal pins above {top}")

    # Taps: every point of every row within reach of a tap in that row
    taps = {}
    for c in components.values():
        if lef[c["master"]]["class"].startswith("CORE WELLTAP") and c["status"] != "UNPLACED":
            taps.setdefault(round(c["y"], 3), []).append(c["x"])
    uncovered = []
    for row in design["rows"]:
        x0, x1 = row["x"], row["x"] + row["count"] * row["step"]
        xs = sorted(x for x in taps.get(round(row["y"], 3), []) if x0 - 1e-6 <= x < x1)
        if not xs or xs[0] - x0 > TAP_REACH or x1 - xs[-1] > TAP_REACH + 0.2 or \
                any(b - a > 2 * TAP_REACH for a, b in zip(xs, xs[1:])):
            uncovered.append(f"{x0:.2f},{row['y']:.2f}")
    check.report(not uncovered, "taps", f"{len(design['rows'])} rows, {len(uncovered)} with a point over "
                 f"{TAP_REACH} um from a tap" + (f", such as the row at {uncovered[0]}" if uncovered else ""))

    # Pin sides
    pins = settings["pins"]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        for edge, coordinate in (("south", ("y", die[1])), ("north", ("y", die[3])),
                                 ("north_east", ("y", die[3])),
                                 ("east", ("x", die[2])), ("west", ("x", die[0]))):
            if edge in pins and matches(name, pins[edge]):
                if abs(pin[coordinate[0]] - coordinate[1]) > 0.5:
                    misplaced.append(f"{name} not on the {edge} edge")
                break
        else:
            misplaced.append(f"{name} has no side")
    check.report(not misplaced, "pin sides", f"{len(design['pins'])} pins"
                 + (f", {len(misplaced)} misplaced, such as {misplaced[:3]}" if misplaced else ""))
    return macros


def trace_clock(design, lef, component_name, pin_name, drivers):
    """Clock port behind a clock pin, through buffers, inverters and clock gates."""
    net = design["net_of"].get((component_name, pin_name))
    for _ in range(64):
        if net is None:
            return None
        connections = design["nets"][net]
        ports = [pin for owner, pin in connections if owner == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        owner, pin = driver
        master = design["components"][owner]["master"]
        if master.startswith("ICG"):
            net = design["net_of"].get((owner, "CLK"))
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            net = design["net_of"].get((owner, "A"))
        else:
            return None
    return None


def check_scan(check, level, design, lef, settings, targets):
    scan = settings["scan"]
    components = design["components"]
    design["net_of"] = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            design["net_of"][(owner, pin)] = net
            if owner != "PIN" and owner in components:
                master = lef[components[owner]["master"]]
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    drivers[net] = (owner, pin)

    # Spare flops are tied off and never stitched
    flops = {name for name, c in components.items() if c["master"].startswith("SDFH") and not name.startswith("spare_")}

    def reached(net, want):
        """Flop SI pins or scan_out ports on a net or behind its buffers and inverters."""
        found = []
        frontier = [net]
        for _ in range(32):
            following = []
            for current in frontier:
                for owner, pin in design["nets"].get(current, []):
                    if owner == "PIN":
                        if want == "port" and fnmatch.fnmatchcase(pin, "scan_out*"):
                            found.append(pin)
                    elif want == "flop" and owner in flops and pin == "SI":
                        found.append(owner)
                    elif pin == "A" and components[owner]["master"].startswith(("BUF", "INV")):
                        following.append(design["net_of"].get((owner, "Y")))
            frontier = [n for n in following if n is not None]
            if not frontier:
                break
        return found

    chains = []
    for port in sorted(design["pins"]):
        if not fnmatch.fnmatchcase(port, "scan_in*"):
            continue
        net = design["pins"][port]["net"]
        chain = []
        seen = set()
        while True:
            following = reached(net, "flop")
            if len(following) != 1 or following[0] in seen:
                break
            flop = following[0]
            seen.add(flop)
            chain.append(flop)
            net = design["net_of"].get((flop, "QN"))
        if not chain:
            continue
        ends = reached(net, "port")
        chains.append((port, ends[0] if len(ends) == 1 else None, chain))

    complete = [c for c in chains if c[1] is not None]
    check.report(len(complete) == targets["chains"] == scan["chains"] == len(chains), "scan chains",
                 f"{len(complete)} complete of {len(chains)} found, flow {scan['chains']}, target {targets['chains']}")
    stitched = sum(len(c[2]) for c in chains)
    excluded = [f for f in flops if matches(f, scan["exclude"])]
    check.report(stitched == len(flops) - len(excluded), "scan coverage",
                 f"{stitched} of {len(flops)} scan flops on chains, {len(excluded)} left out by name")

    clocks = []
    mixed = []
    for port, end, chain in chains:
        sources = {trace_clock(design, lef, flop, "CLK", drivers) for flop in chain}
        if len(sources) != 1 or None in sources:
            mixed.append(f"{port}: {sorted(str(s) for s in sources)}")
        clocks.append(sorted(str(s) for s in sources)[0])
    check.report(not mixed, "chains on one clock", "; ".join(mixed) if mixed else f"chain clocks {clocks}")
    check.report(sorted(clocks) == sorted(targets["chain_clocks"]), "chain clocks",
                 f"{sorted(clocks)} against {sorted(targets['chain_clocks'])}")
    bad_ends = [f"{port} ends on {chain[-1]}" for port, end, chain in chains
                if matches(chain[-1], scan["no_chain_end"])]
    check.report(not bad_ends, "chain ends", "; ".join(bad_ends) if bad_ends else "no chain ends on a synchronizer's first stage")


def check_partition(check, design, lef, settings, targets, macros):
    die = design["die"]
    core = (min(r["x"] for r in design["rows"]), min(r["y"] for r in design["rows"]),
            max(r["x"] + r["count"] * r["step"] for r in design["rows"]),
            max(r["y"] for r in design["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for c in design["components"].values():
        width, height = lef[c["master"]]["size"]
        if lef[c["master"]]["class"].startswith(("CORE", "BLOCK")):
            used += width * height
    utilization = used / core_area
    plan = settings["floorplan"]
    target = targets["utilization"]
    check.report(abs(plan["utilization"] - target) < 1e-6, "utilization setting",
                 f"flow {100 * plan['utilization']:.0f}%, target {100 * target:.0f}%")
    check.report(target - 0.02 <= utilization <= target + plan["utilization_tolerance"] + PLACEMENT_MARGIN,
                 "utilization", f"{100 * utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core")

    for column in settings["macro_column"]:
        members = [name for name, c in macros.items()
                   if c["master"] in column["masters"] and matches(name.replace("\\", ""), column["instances"])]
        edge = column["edge"]
        flush = [name for name in members
                 if abs((box_of(macros[name], lef)[0] - core[0]) if edge == "west"
                        else (core[2] - box_of(macros[name], lef)[2])) > 0.01]
        facing = "east" if edge == "west" else "west"
        wrong = [name for name in members
                 if pins_side(lef[macros[name]["master"]], ORIENT[macros[name]["orient"]]) != facing]
        check.report(members and not flush and not wrong, f"{edge} SRAM column",
                     f"{len(members)} SRAMs, {len(flush)} not flush with the {edge} edge, "
                     f"{len(wrong)} with pins not facing {facing}")

    # M6 stripes for the top, and the straps clear of them
    routing = settings["routing"]
    stripes = [box for layer, box in design["blockages"] if layer == routing["stripe_layer"]]
    full_width = [b for b in stripes if b[0] <= core[0] + 0.01 and b[2] >= core[2] - 0.01]
    share = sum(b[3] - b[1] for b in full_width) / (core[3] - core[1])
    low, high = targets["stripe_share"]
    check.report(low <= share <= high and len(full_width) == len(stripes), "M6 stripes",
                 f"{len(stripes)} stripes, {100 * share:.1f}% of the core height kept free "
                 f"(target {100 * low:.0f} to {100 * high:.0f}%)")
    straps = [box for net, layer, box in design["special"] if layer == routing["stripe_layer"]]
    crossing = [s for s in straps if any(overlap(s, b) for b in stripes)]
    power_pins = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")
                  and routing["stripe_layer"] in pin["layers"]]
    check.report(straps and not crossing and power_pins, "M6 straps",
                 f"{len(straps)} straps, {len(crossing)} in a stripe, supply pins on M6: {sorted(power_pins)}")


def check_top(check, design, lef, settings, targets, macros):
    die = design["die"]
    plan = settings["floorplan"]
    width, height = die[2] - die[0], die[3] - die[1]
    low, high = targets["aspect"]
    check.report(low <= width / height <= high, "outline",
                 f"{width:.1f} x {height:.1f} um, ratio {width / height:.2f} (target {low} to {high})")

    parts = sorted(((c["x"], name, c) for name, c in design["components"].items()
                    if c["master"] == plan["partition"]), key=lambda item: item[0])
    check.report(len(parts) == targets["partitions"] and all(ORIENT[c["orient"]] == "R0" for _, _, c in parts)
                 and [n for _, n, _ in parts] == plan["partition_instances"], "partitions",
                 f"{[n for _, n, _ in parts]} in {sorted({ORIENT[c['orient']] for _, _, c in parts})}")
    boxes = [box_of(c, lef) for _, _, c in parts]
    channels = [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    same_row = len({round(b[1], 3) for b in boxes}) == 1
    check.report(same_row and channels and max(channels) <= targets["channel_max"] + 1e-3 and min(channels) > 0,
                 "channels", f"{[round(c, 2) for c in channels]} um (at most {targets['channel_max']}), "
                 f"one row: {same_row}")
    if boxes:
        band = die[3] - max(b[3] for b in boxes)
        strip = min(b[1] for b in boxes) - die[1]
        check.report(band >= targets["band_min"] and strip > 0, "north band and south strip",
                     f"band {band:.2f} um (at least {targets['band_min']}), strip {strip:.2f} um")

        ledger = [name for name, c in macros.items() if c["master"] != plan["partition"]]
        outside = [name for name in ledger if box_of(macros[name], lef)[1] < max(b[3] for b in boxes)]
        check.report(ledger and not outside, "ledger SRAMs in the band",
                     f"{len(ledger)} SRAMs, {len(outside)} below the band")
        ordered = sorted(ledger, key=lambda name: macros[name]["x"])
        sides = [pins_side(lef[macros[name]["master"]], ORIENT[macros[name]["orient"]]) for name in ordered]
        check.report(len(sides) == 2 and sides == ["east", "west"], "ledger SRAMs face their logic",
                     f"pins facing {sides}, west to east")

        cores = {}
        for index, box in enumerate(boxes):
            for name, pin in design["pins"].items():
                if fnmatch.fnmatchcase(name, f"cl{index}_*") and pin["x"] is not None:
                    cores.setdefault(index, []).append(box[0] <= pin["x"] <= box[2])
        stray = sum(ok.count(False) for ok in cores.values())
        check.report(len(cores) == len(boxes) and stray == 0, "core links under their partitions",
                     f"{sum(len(ok) for ok in cores.values())} pins, {stray} outside their partition's span")

        for region in settings.get("region", []):
            x0, y0 = die[2] - region["width"], max(b[3] for b in boxes)
            members = [(name, c) for name, c in design["components"].items()
                       if matches(name.replace("\\", ""), region["instances"]) and c["x"] is not None]
            outside = [name for name, c in members if c["x"] < x0 - 1e-3 or c["y"] < y0 - 1e-3]
            check.report(members and not outside, f"region {region['name']}",
                         f"{len(members)} instances, {len(outside)} outside x >= {x0:.1f}, y >= {y0:.1f}")

    centre = (die[0] + die[2]) / 2
    far = [name for name in settings["pins"]["north_centre"]
           if name not in design["pins"] or abs(design["pins"][name]["x"] - centre) > 5.0]
    check.report(not far, "clock and reset at the north centre", f"{len(far)} of them farther than 5 um")

    supply = {layer for net, layer, box in design["special"]}
    missing = [layer for layer in targets["supply_layers"] if layer not in supply]
    check.report(not missing, "supply layers", f"straps on {sorted(supply)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="views of blocks in the level")
    args = parser.parse_args()

    try:
        with open(os.path.join(FLOW_DIR, f"{args.level}.toml"), "rb") as handle:
            settings = tomllib.load(handle)
        with open(os.path.join(REPO_DIR, "signoff", f"{args.level}.limits.toml"), "rb") as handle:
            limits = tomllib.load(handle)
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lef_paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lef_paths += [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]
        lef = read_lef(lef_paths + args.lef)
        design = parse_def(args.def_file)

        check = Checker()
        targets = TARGETS[args.level]
        macros = check_common(check, args.level, design, lef, settings, targets, limits)
        check_scan(check, args.level, design, lef, settings, targets)
        if args.level == "niu":
            check_top(check, design, lef, settings, targets, macros)
        else:
            check_partition(check, design, lef, settings, targets, macros)
    except (Unreadable, KeyError, ValueError, IndexError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot read the inputs: {type(error).__name__}: {error}")
        return 2

    print(f"{args.level}: {check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
