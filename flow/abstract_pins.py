#!/usr/bin/env python3
"""Open the abstract's obstructions in front of the pins at the block's edges.

abstract_pins.py IN.lef OUT.lef --def BLOCK.def --gds BLOCK.gds [--clearance UM] [--margin UM] [--gap UM]

The abstract grows the routed shapes until they merge, and on the pin layer
that covers the pins themselves, so every wire that the top brings to such a
pin shorts the obstruction. Along each edge that holds pins, the obstruction
of the pin layer is cut back to the pins' depth plus a clearance, over the
x (or y) span of the pins widened by a margin. Spans closer than the gap are
joined, so that no narrow finger of obstruction stays between pins, whose
line ends broke the top's end-of-line rules. The block's supply straps (its
DEF's special wires) that the cuts reach stay obstructions, whole: they run a
little past the outline, and a top via that landed on one in a cut shorted it.
The block's own metal that the cuts open, read from its GDS, goes back as
obstructions too, apart from a column over each pin (the pin widened by the
access width on each side), where only the pin's own wire runs: a top wire
that jogged inside a cut came 15 nm from a block wire beside the pins.
"""

import argparse
import re
import sys

GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
EPSILON = 1e-6


def merge(spans, gap):
    merged = []
    for low, high in sorted(spans):
        if merged and low - merged[-1][1] < gap:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def subtract(rect, box):
    """Pieces of rect (x0, y0, x1, y1) outside box."""
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = box
    if bx0 >= x1 - EPSILON or bx1 <= x0 + EPSILON or by0 >= y1 - EPSILON or by1 <= y0 + EPSILON:
        return [rect]
    pieces = []
    if y0 < by0:
        pieces.append((x0, y0, x1, by0))
    if y1 > by1:
        pieces.append((x0, by1, x1, y1))
    low, high = max(y0, by0), min(y1, by1)
    if x0 < bx0:
        pieces.append((x0, low, bx0, high))
    if x1 > bx1:
        pieces.append((bx1, low, x1, high))
    return [p for p in pieces if p[2] - p[0] > EPSILON and p[3] - p[1] > EPSILON]


SPECIAL = re.compile(r"^\s*(?:\+\s*ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+"
                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")


def special_wires(path):
    """Rectangles (layer, x0, y0, x1, y1) in um of the DEF's special wires."""
    units = None
    inside = False
    wires = []
    for line in open(path):
        if units is None:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = float(match.group(1))
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            match = SPECIAL.match(line)
            if not match:
                continue
            layer, width, x0, y0, x1, y1 = match.groups()
            width = int(width)
            if width == 0:
                continue
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = width / 2
            if x0 == x1:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            wires.append((layer, *(value / units for value in rect)))
    if units is None or not inside:
        sys.exit(f"abstract_pins: {path} has no units or no special nets")
    if not wires:
        sys.exit(f"abstract_pins: no special wires read from {path}")
    return wires


def block_metal(gds, layer, boxes, columns):
    """Rectangles (x0, y0, x1, y1) in um of the block's metal on layer inside boxes, less the pin columns."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"abstract_pins: {gds} has {len(tops)} top cells")
    if layer not in GDS_LAYERS:
        sys.exit(f"abstract_pins: no GDS layer known for {layer}")
    index = layout.find_layer(GDS_LAYERS[layer], 0)
    if index is None:
        sys.exit(f"abstract_pins: {gds} has no {layer} shapes")
    dbu = layout.dbu
    metal = kdb.Region(tops[0].begin_shapes_rec(index))
    metal.merge()
    def region(rects):
        result = kdb.Region()
        for x0, y0, x1, y1 in rects:
            result.insert(kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
        return result.merged()
    opened = (metal & region(boxes)) - region(columns)
    rects = []
    for polygon in opened.decompose_trapezoids_to_region().each():
        box = polygon.bbox()
        rects.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    return rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clearance", type=float, default=0.06)
    parser.add_argument("--margin", type=float, default=0.2)
    parser.add_argument("--gap", type=float, default=0.5)
    parser.add_argument("--def", dest="block_def", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--access", type=float, default=0.03)
    args = parser.parse_args()
    straps = special_wires(args.block_def)
    lines = open(args.source).read().splitlines()

    size = next((l for l in lines if re.match(r"\s*SIZE\s", l)), None)
    if size is None:
        sys.exit("abstract_pins: no SIZE in the abstract")
    width, height = map(float, re.findall(r"[-\d.]+", size)[:2])
    obs_start = next((i for i, l in enumerate(lines) if l.strip() == "OBS"), None)
    if obs_start is None:
        sys.exit("abstract_pins: no OBS section in the abstract")

    # Signal pin shapes that touch an edge, by layer and edge
    edge_pins = {}
    layer = None
    in_pin = False
    supply = False
    for line in lines[:obs_start]:
        words = line.split()
        if words[:1] == ["PIN"]:
            in_pin, supply = True, False
        elif in_pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supply = True
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if not (in_pin and match) or supply:
            continue
        x0, y0, x1, y1 = map(float, match.groups()[1:])
        for edge, touches, depth, span in (
                ("north", y1 >= height - EPSILON, height - y0, (x0, x1)),
                ("south", y0 <= EPSILON, y1, (x0, x1)),
                ("east", x1 >= width - EPSILON, width - x0, (y0, y1)),
                ("west", x0 <= EPSILON, x1, (y0, y1))):
            if touches:
                entry = edge_pins.setdefault((layer, edge), {"depth": 0.0, "spans": [], "pins": []})
                entry["depth"] = max(entry["depth"], depth)
                entry["spans"].append((span[0] - args.margin, span[1] + args.margin))
                entry["pins"].append(span)

    # Boxes to clear, by layer
    clear = {}
    columns = {}
    for (layer, edge), entry in edge_pins.items():
        depth = entry["depth"] + args.clearance
        def edge_box(low, high):
            return {"north": (low, height - depth, high, height + 1.0),
                    "south": (low, -1.0, high, depth),
                    "east": (width - depth, low, width + 1.0, high),
                    "west": (-1.0, low, depth, high)}[edge]
        for low, high in merge(entry["spans"], args.gap):
            clear.setdefault(layer, []).append(edge_box(low, high))
        columns.setdefault(layer, []).extend(edge_box(low - args.access, high + args.access)
                                             for low, high in entry["pins"])
        print(f"abstract_pins: {layer} {edge}: {len(entry['spans'])} pins, cleared to "
              f"{depth:.3f} um in {len(merge(entry['spans'], args.gap))} spans")

    # Supply pins keep their top layer only. The rails' ends at the outline
    # come out as pins on M1 and M2 that nothing at the top joins, and the drop
    # analysis then finds the block's supply pins not fed.
    kept = []
    pin = None
    supply_layers = {}
    for line in lines[:obs_start]:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words[:1] == ["USE"] and words[1].rstrip(";") in ("POWER", "GROUND"):
            supply_layers[pin] = []
        elif pin in supply_layers and words[:1] == ["LAYER"]:
            supply_layers[pin].append(words[1])
    order = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"] and words[1] not in order and re.fullmatch(r"M\d+", words[1]):
            order[words[1]] = int(words[1][1:])
    pin = None
    skipping = False
    dropped = 0
    dropped_rects = []
    for line in lines[:obs_start]:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        if pin in supply_layers and words[:1] == ["LAYER"]:
            top = max(supply_layers[pin], key=lambda name: order.get(name, -1))
            skipping = words[1] != top
            layer = words[1]
            if skipping:
                dropped += 1
                continue
        elif pin in supply_layers and skipping and RECT.match(line):
            dropped_rects.append((layer, tuple(map(float, RECT.match(line).groups()[1:]))))
            continue
        elif words[:1] in (["END"], ["PORT"]):
            skipping = False
        kept.append(line)
    print(f"abstract_pins: {dropped} lower-layer groups left out of the supply pins")
    lines = kept + lines[obs_start:]
    obs_start = len(kept)

    output = lines[:obs_start + 1]
    removed = 0
    layer = None
    for line in lines[obs_start + 1:]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if not match or layer not in clear:
            output.append(line)
            continue
        pieces = [tuple(map(float, match.groups()[1:]))]
        for box in clear[layer]:
            pieces = [piece for rect in pieces for piece in subtract(rect, box)]
        if len(pieces) != 1 or pieces[0] != tuple(map(float, match.groups()[1:])):
            removed += 1
        indent = match.group(1)
        output.extend(f"{indent}RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;" for x0, y0, x1, y1 in pieces)
    # The supply shapes left out of the pins are still metal, and the cuts in
    # front of the pins may have opened the obstruction over them (an M5 strap
    # beside a pin shorted a top wire's via): they go back as obstructions.
    obs_end = next((i for i in range(len(output) - 1, obs_start, -1) if output[i].strip() == "END"), None)
    if obs_end is None:
        sys.exit("abstract_pins: the OBS section has no END")
    for layer, boxes in clear.items():
        metal = block_metal(args.gds, layer, boxes, columns[layer])
        dropped_rects.extend((layer, rect) for rect in metal)
        print(f"abstract_pins: {layer}: {len(metal)} rectangles of the block's own metal in the cuts kept as obstructions")
    reached = 0
    for layer, x0, y0, x1, y1 in straps:
        if any(subtract((x0, y0, x1, y1), box) != [(x0, y0, x1, y1)] for box in clear.get(layer, [])):
            dropped_rects.append((layer, (x0, y0, x1, y1)))
            reached += 1
    print(f"abstract_pins: {reached} of {len(straps)} supply straps reached by the cuts")
    restored = []
    for layer in sorted({layer for layer, _ in dropped_rects}, key=lambda name: order.get(name, -1)):
        restored.append(f"    LAYER {layer} ;")
        restored.extend(f"      RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;"
                        for shape_layer, (x0, y0, x1, y1) in dropped_rects if shape_layer == layer)
    output[obs_end:obs_end] = restored
    print(f"abstract_pins: {len(dropped_rects)} supply shapes kept as obstructions")
    open(args.target, "w").write("\n".join(output) + "\n")
    print(f"abstract_pins: {removed} obstruction rectangles cut back")
    if edge_pins and not removed:
        sys.exit("abstract_pins: pins at the edges, but no obstruction was cut back")


if __name__ == "__main__":
    main()
