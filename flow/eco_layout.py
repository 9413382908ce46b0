#!/usr/bin/env python3
"""What an ECO changed in a level's layout, from the released and the ECO'd DEF.

eco_layout.py RELEASED.def ECO.def OUTPUT.txt
"""

import re
import sys
from collections import defaultdict

FILL = re.compile(r"^(FILLER|TAPCELL)")


def sections(path):
    """The COMPONENTS, NETS and SPECIALNETS sections of a DEF, as statements."""
    found = {}
    name = None
    statements = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and name is None:
                name, statements, current = words[0], [], []
                continue
            if name and words[0] == "END" and len(words) > 1 and words[1] == name:
                found[name] = statements
                name = None
                continue
            if name:
                current.append(line.strip())
                if line.rstrip().endswith(";"):
                    statements.append(" ".join(current))
                    current = []
    for wanted in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if wanted not in found:
            sys.exit(f"eco_layout: {path} has no {wanted} section")
    return found


def components(statements):
    cells = {}
    for statement in statements:
        match = re.match(r"^- (\S+) (\S+)(.*);$", statement)
        if not match:
            sys.exit(f"eco_layout: unparsed component '{statement[:80]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def nets(statements):
    routes = {}
    for statement in statements:
        match = re.match(r"^- (\S+)(.*);$", statement)
        if not match:
            sys.exit(f"eco_layout: unparsed net '{statement[:80]}'")
        name, rest = match.groups()
        wiring = rest.split("+ ROUTED", 1)
        routes[name] = wiring[1] if len(wiring) == 2 else ""
    return routes


def layer_use(wiring, vias):
    """Wire length in DEF units by layer, and via counts by the via's lower layer."""
    use = defaultdict(float)
    for part in re.split(r"\bNEW\b", wiring):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                if x == "*":
                    x = points[-1][0]
                if y == "*":
                    y = points[-1][1]
                points.append((float(x), float(y)))
                index = words.index(")", index) + 1
            elif words[index] in ("RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE"):
                break
            else:
                via = words[index]
                use[f"via {vias.get(via, via)}"] += 1
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            use[layer] += abs(x1 - x0) + abs(y1 - y0)
    return use


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    released, changed = sections(sys.argv[1]), sections(sys.argv[2])
    units = 1000.0
    for path in sys.argv[1:3]:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                    break

    before, after = components(released["COMPONENTS"]), components(changed["COMPONENTS"])
    added = sorted(n for n in after if n not in before and not FILL.match(after[n][0]))
    removed = sorted(n for n in before if n not in after and not FILL.match(before[n][0]))
    resized = sorted(n for n in after if n in before and after[n][0] != before[n][0]
                     and not FILL.match(after[n][0]) and not FILL.match(before[n][0]))
    moved = sorted(n for n in after if n in before and after[n][1] != before[n][1] and not FILL.match(after[n][0]))
    fill_before = sum(1 for master, _ in before.values() if FILL.match(master))
    fill_after = sum(1 for master, _ in after.values() if FILL.match(master))

    old_routes, new_routes = nets(released["NETS"]), nets(changed["NETS"])
    rerouted = sorted(n for n in new_routes if n in old_routes and new_routes[n] != old_routes[n])
    new_nets = sorted(n for n in new_routes if n not in old_routes)
    gone_nets = sorted(n for n in old_routes if n not in new_routes)
    layers_before, layers_after = defaultdict(float), defaultdict(float)
    for name in rerouted + gone_nets:
        for layer, amount in layer_use(old_routes[name], {}).items():
            layers_before[layer] += amount
    for name in rerouted + new_nets:
        for layer, amount in layer_use(new_routes[name], {}).items():
            layers_after[layer] += amount

    lines = [f"Layout of {sys.argv[2]} against {sys.argv[1]}", ""]
    lines.append(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}; "
                 f"fill and taps {fill_before} before, {fill_after} after")
    lines.append(f"nets routed again {len(rerouted)}, added {len(new_nets)}, removed {len(gone_nets)}")
    lines.append("supply wiring " + ("unchanged" if released["SPECIALNETS"] == changed["SPECIALNETS"] else "CHANGED"))
    lines.append("")
    lines.append("Wiring of the changed nets by layer (um of wire, or vias), before and after:")
    changed_layers = []
    for layer in sorted(set(layers_before) | set(layers_after)):
        scale = 1.0 if layer.startswith("via") else units
        first, second = layers_before[layer] / scale, layers_after[layer] / scale
        lines.append(f"  {layer:10s} {first:12.1f} {second:12.1f}")
        if first != second:
            changed_layers.append(layer)
    lines.append("layers changed: " + (" ".join(changed_layers) if changed_layers else "none"))
    lines.append("")
    for title, names in (("cells added", added), ("cells removed", removed), ("cells resized", resized),
                         ("cells moved", moved), ("nets routed again", rerouted), ("nets added", new_nets),
                         ("nets removed", gone_nets)):
        lines.append(f"{title}: " + " ".join(names))
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6 + len(set(layers_before) | set(layers_after)) + 2]))


if __name__ == "__main__":
    main()
