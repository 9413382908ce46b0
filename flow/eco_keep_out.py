#!/usr/bin/env python3
"""Boxes that a partition's ECO must keep its wires out of: the top's wires over the partition's places.

eco_keep_out.py TOP.def PARTITION_MASTER LAYER SPACING_UM OUTPUT.tcl

The top routes over each placed copy of the partition wherever the released
abstract left the layer free. Each wire, via pad and patch of the top on that
layer is written in the coordinates of every copy, grown by the spacing, as a
Tcl list of boxes in um; the ECO keeps those that fall on its die.
"""

import re
import sys

# Half sizes of the layer's shapes at a via or a wire end, in um (ASAP7 M6)
HALF_WIDTH = 0.016
VIA_PAD = (0.027, 0.016)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip())
    path, master, layer, spacing, output = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5]
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"eco_keep_out: {path} has no UNITS")
    units = float(units.group(1))
    places = re.findall(rf"^\s*- (\S+) {re.escape(master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
    if not places:
        sys.exit(f"eco_keep_out: {path} places no {master}")
    if any(orient != "N" for _, _, _, orient in places):
        sys.exit(f"eco_keep_out: only copies in orientation N are handled: {places}")
    nets = text.split("\nNETS ", 1)
    if len(nets) != 2 or "\nEND NETS" not in nets[1]:
        sys.exit(f"eco_keep_out: {path} has no NETS section")
    body = nets[1].split("\nEND NETS", 1)[0]

    # Shapes of the layer, in DEF units: wires, via pads and patches
    boxes = []
    for part in re.split(r"\b(?:ROUTED|NEW)\s+", body):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != layer:
            continue
        points = []
        index = 1
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            index += 1 if words[index] == "TAPER" else 2
        while index < len(words) and words[index] == "(":
            x, y = words[index + 1], words[index + 2]
            x = points[-1][0] if x == "*" else float(x)
            y = points[-1][1] if y == "*" else float(y)
            points.append((x, y))
            index = words.index(")", index) + 1
        if not points:
            sys.exit(f"eco_keep_out: unparsed wiring '{part[:60]}'")
        half = HALF_WIDTH * units
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        rest = words[index:index + 6]
        x, y = points[-1]
        if rest[:1] == ["RECT"] and len(rest) >= 6:
            numbers = [float(value) for value in words[index + 2:index + 6]]
            boxes.append((x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]))
        elif rest[:1] and rest[0] not in (";", "+"):
            boxes.append((x - VIA_PAD[0] * units, y - VIA_PAD[1] * units, x + VIA_PAD[0] * units, y + VIA_PAD[1] * units))
        elif len(points) == 1:
            boxes.append((x - half, y - half, x + half, y + half))

    grow = spacing * units
    found = set()
    for _, px, py, _ in places:
        px, py = float(px), float(py)
        for x0, y0, x1, y1 in boxes:
            found.add((round((x0 - px - grow) / units, 4), round((y0 - py - grow) / units, 4),
                       round((x1 - px + grow) / units, 4), round((y1 - py + grow) / units, 4)))
    with open(output, "w") as handle:
        handle.write(f"# Written by flow/eco_keep_out.py from {path}: {layer} shapes of the top over {master}\n")
        handle.write(f"set eco_keep_out_layer {layer}\n")
        handle.write("set eco_keep_out {\n")
        for box in sorted(found):
            handle.write("  {" + " ".join(f"{value:.4f}" for value in box) + "}\n")
        handle.write("}\n")
    print(f"eco_keep_out: {len(boxes)} {layer} shapes of the top, {len(found)} boxes over {len(places)} copies of {master}")


if __name__ == "__main__":
    main()
