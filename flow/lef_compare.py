#!/usr/bin/env python3
"""Compare two abstracts of one block: size, pins, and obstructions by layer.

lef_compare.py RELEASED.lef NEW.lef

Exits 0 when size and pins agree (obstructions are reported, not judged),
1 when they differ, 2 when a file cannot be read.
"""

import re
import sys
from collections import defaultdict


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"lef_compare: {error}")
        sys.exit(2)
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M)
    if len(macros) != 1:
        print(f"lef_compare: {path} holds {len(macros)} macros, expected one")
        sys.exit(2)
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (.*?) ;", body, re.M)
    pins = dict(re.findall(r"^\s*PIN (\S+)$(.*?)^\s*END \1$", body, re.S | re.M))
    obstructions = defaultdict(set)
    block = re.search(r"^\s*OBS$(.*?)^\s*END$", body, re.S | re.M)
    layer = None
    for line in (block.group(1).splitlines() if block else []):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            obstructions[layer].add(" ".join(words[1:5]))
    if not size or not pins:
        print(f"lef_compare: {path} has no SIZE or no PIN")
        sys.exit(2)
    return name, size.group(1), pins, obstructions


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    first, second = read(sys.argv[1]), read(sys.argv[2])
    differs = False
    print(f"{first[0]}: {sys.argv[1]} against {sys.argv[2]}")
    if first[0] != second[0] or first[1] != second[1]:
        print(f"DIFFERS macro or size: {first[0]} {first[1]} against {second[0]} {second[1]}")
        differs = True
    else:
        print(f"same size {first[1]}")
    changed = sorted(pin for pin in set(first[2]) | set(second[2]) if first[2].get(pin) != second[2].get(pin))
    if changed:
        print(f"DIFFERS pins: {len(changed)}, such as {' '.join(changed[:5])}")
        differs = True
    else:
        print(f"same pins: {len(first[2])}, names, directions, uses and shapes")
    for layer in sorted(set(first[3]) | set(second[3])):
        old, new = first[3][layer], second[3][layer]
        state = "same" if old == new else f"{len(old - new)} rectangles gone, {len(new - old)} new"
        print(f"obstructions {layer}: {len(old)} and {len(new)} rectangles, {state}")
    sys.exit(1 if differs else 0)


if __name__ == "__main__":
    main()
