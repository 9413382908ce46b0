#!/usr/bin/env python3
"""Derive a level's outline from its netlist and settings, and write the floorplan as Tcl."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
import tomllib

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# A partition's M5 pins meet the top's M5 tracks (pitch 0.048 um) only where
# its origin is a multiple of that pitch as well as of the site.
PARTITION_STEP = 0.432


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path, top):
    """Masters of the top module's instances, in netlist order."""
    masters = []
    inside = False
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                masters.append(match.group(1))
    if not masters:
        sys.exit(f"floorplan: no instances of module {top} in {path}")
    return masters


def snap(value, step, how=round):
    return how(value / step - 1e-9) * step


def platform_lefs():
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) + \
        glob.glob(os.path.join(lef_dir, "fakeregfile_*.lef"))


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def partition_outline(settings, netlist):
    plan = settings["floorplan"]
    sizes = lef_sizes(platform_lefs())
    scan_area = sizes[plan["scan_cell"]][0] * ROW_HEIGHT
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    missing = set()
    for master in netlist_masters(netlist, "niu_part"):
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if height > ROW_HEIGHT + 1e-6:
            macro_area += width * height
        elif fnmatch.fnmatch(master, plan["plain_flops"]):
            cell_area += max(width * height, scan_area)
            flops += 1
        else:
            cell_area += width * height
    if missing:
        sys.exit(f"floorplan: no LEF size for {sorted(missing)}")

    # Taps: one each end of a row and one every two tap distances, as estimated
    target = plan["utilization"]
    core_area = (cell_area + macro_area) / target
    width = math.sqrt(core_area / plan["aspect"])
    rows = core_area / width / ROW_HEIGHT
    tap_width = sizes[settings["taps"]["master"]][0]
    taps = rows * (2 + width / settings["taps"]["distance"])
    core_area = (cell_area + macro_area + taps * tap_width * ROW_HEIGHT) / target
    width = snap(math.sqrt(core_area / plan["aspect"]), SITE_WIDTH)
    height = snap(core_area / width, ROW_HEIGHT)
    width = fit_east_pins(width, settings, sizes)
    if "core" in plan:
        width, height = plan["core"]
    return {
        "width": width, "height": height, "cell_area": cell_area,
        "macro_area": macro_area, "flops": flops,
        "utilization": (cell_area + macro_area + taps * tap_width * ROW_HEIGHT) / (width * height),
    }


def fit_east_pins(width, settings, sizes):
    """Widen the core by whole sites until the east column's pin edge falls between two M5 tracks."""
    tracks = settings["macros"].get("pin_edge_tracks")
    if not tracks:
        return width
    offset, pitch, low, high = (tracks[key] for key in ("offset", "pitch", "phase_min", "phase_max"))
    macro_width = max(sizes[master][0] for column in settings["macro_column"] if column["edge"] == "east"
                      for master in column["masters"])
    for extra in range(round(pitch / 0.006) + 1):
        trial = width + extra * SITE_WIDTH
        phase = (trial - macro_width - offset) % pitch
        if low <= phase <= high:
            return round(trial, 3)
    sys.exit(f"floorplan: no core width within {pitch} um of {width:.3f} puts the east pins between M5 tracks")


def partition_script(settings, outline):
    width, height = outline["width"], outline["height"]
    lines = [
        f"# Partition outline: {width:.3f} by {height:.3f} um, derived from the netlist",
        f"# cells {outline['cell_area']:.0f} um2 with {outline['flops']} scan flops, "
        f"SRAMs {outline['macro_area']:.0f} um2, estimated utilization {100 * outline['utilization']:.1f}%",
        "",
        f"initialize_floorplan -die_area {{0 0 {width:.3f} {height:.3f}}} "
        f"-core_area {{0 0 {width:.3f} {height:.3f}}} -site {settings['floorplan']['site']}",
        "",
        "# SRAM columns, pins facing the logic",
    ]
    for column in settings["macro_column"]:
        lines.append(
            f"place_macro_column {column['edge']} {column['orient']} "
            f"{tcl_list(column['masters'])} {tcl_list(column['instances'])}")
    routing = settings["routing"]
    lines += [
        "",
        "# M6 stripes kept free for the top",
        f"block_stripes {routing['stripe_layer']} {routing['stripe_period']} "
        f"{routing['stripe_height']} {routing['stripe_offset']}",
    ]
    pins = settings["pins"]
    if "places" in pins:
        return as_procs(lines, listed_pins_lines(pins))
    pin_lines = []
    for edge, region in (("south", "bottom:*"), ("north", "top:*")):
        pin_lines.append(f"constrain_pins {tcl_list(pins[edge])} {region}")
    pin_lines.append(f"constrain_pins {tcl_list(pins['north_east'])} "
                     f"top:{width - pins['north_east_span']:.2f}-{width:.2f}")
    pin_lines.append(place_pins_line(pins))
    return as_procs(lines, pin_lines)


def listed_pins_lines(pins):
    """Pins at the places of a released abstract (flow/pin_list.py wrote the file)."""
    return ["# Every signal pin where the released abstract has it",
            f"place_listed_pins [file join $::env(FLOW_DIR) {pins['places']}]"]


def place_pins_line(pins):
    return (f"place_pins -hor_layers {tcl_list(pins['layers_horizontal'])} "
            f"-ver_layers {tcl_list(pins['layers_vertical'])} -min_distance 0.096 -corner_avoidance 2")


def as_procs(outline_lines, pin_lines):
    """The outline runs first; pins follow the grid, so that they keep clear of its straps."""
    body = ["proc plan_outline {} {"] + ["  " + line if line else "" for line in outline_lines] + ["}", ""]
    body += ["proc plan_pins {} {"] + ["  " + line if line else "" for line in pin_lines] + ["}"]
    return body


def top_script(settings, partition_lef):
    plan = settings["floorplan"]
    sizes = lef_sizes([partition_lef])
    if plan["partition"] not in sizes:
        sys.exit(f"floorplan: {partition_lef} has no MACRO {plan['partition']}")
    part_width, part_height = sizes[plan["partition"]]
    count = len(plan["partition_instances"])
    width = plan["west_margin"] + count * part_width + (count - 1) * plan["channel"] + plan["east_margin"]
    width = snap(width, SITE_WIDTH, math.ceil)
    strip = snap(plan["south_strip"], ROW_HEIGHT, math.ceil)
    band = snap(plan["north_band"], ROW_HEIGHT, math.ceil)
    height = strip + part_height + band
    ratio = width / height
    if not plan["aspect_min"] <= ratio <= plan["aspect_max"]:
        sys.exit(f"floorplan: die {width:.2f} by {height:.2f} um has ratio {ratio:.2f}, "
                 f"outside {plan['aspect_min']} to {plan['aspect_max']}")
    lines = [
        f"# Die {width:.3f} by {height:.3f} um (ratio {ratio:.2f}), partitions "
        f"{part_width:.3f} by {part_height:.3f} um",
        "",
        f"initialize_floorplan -die_area {{0 0 {width:.3f} {height:.3f}}} "
        f"-core_area {{0 0 {width:.3f} {height:.3f}}} -site {plan['site']}",
        "",
        "# Partitions in a row along the south edge, above the port buffer strip",
    ]
    # One partition pitch, rounded down to the grid, so that no channel grows past its width
    x_positions = []
    part_pitch = snap(part_width + plan["channel"], PARTITION_STEP, math.floor)
    for index, name in enumerate(plan["partition_instances"]):
        x = snap(plan["west_margin"], PARTITION_STEP) + index * part_pitch
        x_positions.append(x)
        lines.append(f"place_partition {name} {x:.3f} {strip:.3f}")
    lines += ["", "# Ledger SRAMs upright in the north band"]
    band_bottom = strip + part_height
    for row in settings["macro_row"]:
        lines.append(
            f"place_macro_row {band_bottom:.3f} {height:.3f} {tcl_list(row['orient'])} "
            f"{tcl_list([f'{x:.3f}' for x in row['x']])} {tcl_list(row['masters'])} {tcl_list(row['instances'])}")

    for region in settings.get("region", []):
        lines += ["", f"# {region['comment']}",
                  f"place_region {region['name']} {width - region['width']:.3f} {band_bottom:.3f} "
                  f"{width:.3f} {height:.3f} {tcl_list(region['instances'])}"]

    pins = settings["pins"]
    if "places" in pins:
        return as_procs(lines, listed_pins_lines(pins))
    pin_lines = ["# Core links under their partitions"]
    for index, x in enumerate(x_positions):
        pin_lines.append(f"constrain_pins {{cl{index}_*}} bottom:{x + 1:.2f}-{x + part_width - 1:.2f}")
    centre = width / 2
    span = pins["router_span"] * width / 2
    pin_lines += [
        "",
        "# Clock and reset at the centre of the north edge, router ports around them",
        f"constrain_pins {tcl_list(pins['north_centre'])} top:{centre - 2:.2f}-{centre + 2:.2f}",
        f"constrain_pins {tcl_list([p for p in pins['north'] if p not in pins['north_centre']])} "
        f"top:{centre - span:.2f}-{centre + span:.2f}",
        "",
        "# APB, JTAG and scan on the east edge, beside the band that holds their logic",
        f"constrain_pins {tcl_list(pins['east'])} right:{band_bottom:.2f}-{height:.2f}",
        place_pins_line(pins),
    ]
    return as_procs(lines, pin_lines)


def tcl_value(value):
    if isinstance(value, list):
        return tcl_list([tcl_value(item) for item in value])
    if isinstance(value, str) and (" " in value or not value):
        return "{" + value + "}"
    return str(value)


def settings_script(settings):
    """Flow settings as Tcl variables, named section_key."""
    lines = ["# Written by flow/floorplan.py from the level's settings"]
    for section in ("routing", "power", "taps", "scan", "timing", "place"):
        for key, value in settings.get(section, {}).items():
            lines.append(f"set {section}_{key} {tcl_value(value)}")
    lines.append(f"set macro_halo {tcl_list([str(v) for v in settings['macros']['halo']])}")
    if "partition" in settings["floorplan"]:
        lines.append(f"set partition_master {settings['floorplan']['partition']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("settings")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("settings_output")
    parser.add_argument("--partition-lef")
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    if "partition" in settings["floorplan"]:
        if not args.partition_lef:
            sys.exit("floorplan: a top needs --partition-lef")
        lines = top_script(settings, args.partition_lef)
    else:
        outline = partition_outline(settings, args.netlist)
        lines = partition_script(settings, outline)
        print(f"floorplan: core {outline['width']:.3f} x {outline['height']:.3f} um, "
              f"estimated utilization {100 * outline['utilization']:.1f}%")

    with open(args.output, "w") as handle:
        handle.write("# Written by flow/floorplan.py from the netlist and the level's settings\n")
        handle.write("\n".join(lines) + "\n")
    with open(args.settings_output, "w") as handle:
        handle.write("\n".join(settings_script(settings)) + "\n")


if __name__ == "__main__":
    main()
