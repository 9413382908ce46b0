#!/usr/bin/env python3
"""Check the top's Liberty view of one corner against the routed block's own timing.

check_liberty.py check --corner C --view VIEW.lib --block BLOCK.txt --model MODEL.txt [--tolerance-ps PS]
check_liberty.py scale-arc IN.lib OUT.lib --pin PIN --timing-type TYPE --factor F [--related-pin PIN] [--every]
check_liberty.py drop-ports IN.txt OUT.txt --prefix PREFIX

The two port tables come from tests/views/port_timing.tcl at the same corner:
BLOCK from the routed top with the partitions' views in the router, MODEL
from the view alone in a wrapper in sta. Both time every port against its own
clock at the clock port, with no input or output delay, so for the same port
and check the two numbers differ only by the view's error. They also time
each port against the other clocks, and the combinational paths from inputs
to outputs. The block table gives each clock's shortest period from the
register paths, which is held to the view's minimum_period, and each clock's
latency to its earliest and latest sink without derates, which is held to
the view's clock tree path arcs at the sharpest slew.

Tolerance. The view is a table of the block's own timing, so a correct view
differs from the block only by interpolation in its output-load tables and
by the two timers' handling of the load on the port's net. On the routed top
that was checked when this was written, that came to 1.3 ps at most at SS
and 0.6 ps at FF. A view error moves the chip's timing at the port by as
much, and the top keeps 8 ps of clock uncertainty for hold. We allow half of
that, 4 ps, so that a view error can take at most half of the hold margin.
The faults that such views are known for are far larger: the clock port's
driving cell counted into every arc (about 25 ps), the derates counted into
the delay arcs (5% of a clock-to-output of 600 to 950 ps), and another
corner's clock-to-output or minimum period (hundreds of ps).

The view's file is read first, with every statement parsed and every table's
size held to its template, so that a file cut short or with a broken line
fails before any figure is compared.
"""

import argparse
import re
import sys
from pathlib import Path

TOLERANCE_PS = 4.0
CLOCKS = ("clk", "pclk", "tck")
CHECKS = ("setup", "hold", "max_arrival", "min_arrival")
ALL_CHECKS = set(CHECKS)

# Port groups by interface, each with the checks that it must have
GROUPS = [
    ("core link 0", r"cl0_", ALL_CHECKS),
    ("core link 1", r"cl1_", ALL_CHECKS),
    ("core link 2", r"cl2_", ALL_CHECKS),
    ("core link 3", r"cl3_", ALL_CHECKS),
    ("router port 0", r"rt0_", ALL_CHECKS),
    ("router port 1", r"rt1_", ALL_CHECKS),
    ("ack events", r"ack_", {"setup", "hold"}),
    ("APB", r"apb_", ALL_CHECKS),
    ("TAP and test", r"(tms|tdi|tdo|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", ALL_CHECKS),
    ("resets", r"(rst_n|presetn|trst_n)$", {"setup"}),
]


# Ports against the clocks of other domains, by port group, with the checks
# that each must have: the test inputs into the pclk and tck registers, and
# the TAP reset into the memory test engine's registers on clk
CROSS_GROUPS = [
    ("TAP and test", "pclk", {"setup", "hold"}),
    ("TAP and test", "tck", {"setup", "hold"}),
    ("resets", "clk", {"setup"}),
]

# Input and output pairs with a combinational path: test mode and the TAP reset to tdo
COMBINATIONAL = [("test_mode", "tdo"), ("trst_n", "tdo")]


# Arcs of the view that the check leaves out, each with its reason
NOT_COMPARED = [
    "min_pulse_width of clk, pclk and tck: the timer gives only the worst pulse-width check of a session,"
    " at a sink inside the block (a partition's clock pin) on one side and at the clock port on the other,"
    " and the view leaves out the reconvergence credit that the block takes there, so the two figures"
    " do not measure the same thing",
    "the shortest delay from trst_n to tdo: the reset's hold false path removes it on both sides",
    "hold of the three reset inputs: their hold false paths remove it on both sides",
]


class CheckError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'\s+|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[A-Za-z0-9_.+\-\[\]!\']+')


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:].split("\n", 1)[0][:60]
            raise CheckError(f"{path}:{line}: unparsed line at '{snippet}'")
        word = match.group(0)
        if not word.isspace() and word != "\\\n":
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    tokens = tokenize(text, path)
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != word:
            found = tokens[position] if position < len(tokens) else ("end of file", tokens[-1][1])
            raise CheckError(f"{path}:{found[1]}: unparsed line, '{word}' expected before '{found[0]}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        words = []
        while position < len(tokens) and tokens[position][0] != ")":
            word = tokens[position][0]
            if word in "{};:":
                raise CheckError(f"{path}:{tokens[position][1]}: unparsed line at '{word}'")
            if word != ",":
                words.append(word.strip('"'))
            position += 1
        expect(")")
        return words

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position][0] != "}":
            name, line = tokens[position]
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                raise CheckError(f"{path}:{line}: unparsed line at '{name}'")
            position += 1
            if position < len(tokens) and tokens[position][0] == ":":
                position += 1
                words = []
                while position < len(tokens) and tokens[position][0] != ";":
                    if tokens[position][0] in "{}():":
                        raise CheckError(f"{path}:{tokens[position][1]}: unparsed line at '{tokens[position][0]}'")
                    words.append(tokens[position][0].strip('"'))
                    position += 1
                expect(";")
                if len(words) != 1:
                    raise CheckError(f"{path}:{line}: unparsed line, attribute {name} has {len(words)} values")
                group.attributes[name] = words[0]
            else:
                words = arguments()
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = Group(name, words, line)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    expect(";")
                    group.complex.append((name, words, line))

    root = Group("file", [], 1)
    statements(root)
    if position != len(tokens):
        raise CheckError(f"{path}:{tokens[position][1]}: unparsed line at '{tokens[position][0]}'")
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
        raise CheckError(f"{path}: expected exactly one library group and nothing else")
    return libraries[0]


def numbers(words, path, line):
    values = []
    for word in words:
        for item in word.split(","):
            try:
                values.append(float(item))
            except ValueError:
                raise CheckError(f"{path}:{line}: unparsed number '{item}'")
    return values


def check_table(table, templates, path):
    """Hold every values() of a table to the size of its template."""
    template = table.args[0] if table.args else ""
    if template == "scalar":
        sizes = [1]
    elif template in templates:
        sizes = list(templates[template])
    else:
        raise CheckError(f"{path}:{table.line}: table {table.kind} names no known template '{template}'")
    for name, words, line in table.complex:
        if name.startswith("index_"):
            sizes[int(name[6:]) - 1] = len(numbers(words, path, line))
    found = [(words, line) for name, words, line in table.complex if name == "values"]
    if len(found) != 1:
        raise CheckError(f"{path}:{table.line}: table {table.kind} has {len(found)} values statements")
    words, line = found[0]
    rows = [numbers([word], path, line) for word in words]
    columns = sizes[1] if len(sizes) > 1 else sizes[0]
    expected_rows = sizes[0] if len(sizes) > 1 else 1
    if len(rows) != expected_rows or any(len(row) != columns for row in rows):
        raise CheckError(f"{path}:{line}: table {table.kind} is {len(rows)} rows of "
                         f"{sorted(set(len(row) for row in rows))}, template {template} wants "
                         f"{expected_rows} of {columns}")


def read_view(path, corner):
    """Pins of the view's cell niu as {name: (direction, {timing types and (related pin, type)}, period)}."""
    library = parse_liberty(path)
    if library.args != [f"niu_{corner}"]:
        raise CheckError(f"{path}: library {library.args} is not niu_{corner}")
    if library.attributes.get("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit {library.attributes.get('time_unit')} is not 1ps")
    templates = {}
    first_index = {}
    for template in library.children("lu_table_template"):
        indexes = {name: len(numbers(words, path, line)) for name, words, line in template.complex
                   if name.startswith("index_")}
        templates[template.args[0]] = [indexes[key] for key in sorted(indexes)]
        first_index[template.args[0]] = [numbers(words, path, line)[0] for name, words, line in template.complex
                                         if name == "index_1"]
    cells = [cell for cell in library.children("cell") if cell.args == ["niu"]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell niu")
    pins = {}
    tree_paths = {}
    pin_groups = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    for pin in pin_groups:
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            raise CheckError(f"{path}:{pin.line}: pin {pin.args} has direction {direction}")
        types = set()
        period = None
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            types.add(kind)
            types.add((timing.attributes.get("related_pin", ""), kind))
            for table in timing.groups:
                check_table(table, templates, path)
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    tree_paths[(pin.args[0], timing.attributes.get("timing_sense"), kind, table.kind)] = \
                        tree_path_value(table, first_index, path)
                if kind == "minimum_period":
                    values = [value for name, words, line in table.complex if name == "values"
                              for value in numbers(words, path, line)]
                    period = max(values + ([period] if period is not None else []))
        pins[pin.args[0]] = (direction, types, period)
    if not pins:
        raise CheckError(f"{path}: cell niu has no pins")
    return pins, tree_paths


def tree_path_value(table, first_index, path):
    """A clock tree path at the sharpest slew, which both port tables time the clock ports at."""
    indexes = [numbers(words, path, line)[0] for name, words, line in table.complex if name == "index_1"]
    template = table.args[0] if table.args else ""
    start = indexes[0] if indexes else (first_index.get(template) or [None])[0]
    if start != 0.0:
        raise CheckError(f"{path}:{table.line}: clock tree path table does not start at zero slew")
    values = [numbers(words, path, line) for name, words, line in table.complex if name == "values"]
    return values[0][0]


# Port tables

def read_table(path, side, corner):
    """The port table as own-clock entries, shortest periods and the lines between clocks."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    header = f"# port timing of niu, side {side}, corner {corner}"
    if not lines or lines[0] != header:
        raise CheckError(f"{path}:1: expected '{header}'")
    entries = {}
    periods = {}
    extra = {"cross": {}, "combinational": {}, "latency": {}}
    counts = {"input": set(), "output": set(), "none": 0}
    end = None
    value_pattern = r"(none|-?\d+\.\d+)"
    for number, line in enumerate(lines[1:], start=2):
        if end is not None:
            raise CheckError(f"{path}:{number}: unparsed line after the end line")
        match = re.fullmatch(r"# end: (\d+) inputs, (\d+) outputs, (\d+) clocks, (\d+) without a path, "
                             r"(\d+) between clocks, (\d+) combinational, (\d+) latencies", line)
        if match:
            end = tuple(int(value) for value in match.groups())
            continue
        match = re.fullmatch(r"(clk|pclk|tck) clock \1 min_period (\d+\.\d+)", line)
        if match and match.group(1) not in periods:
            periods[match.group(1)] = float(match.group(2))
            continue
        match = re.fullmatch(r"(\S+) (input|output) (clk|pclk|tck) cross_(\w+) (-?\d+\.\d+)", line)
        if match:
            port, direction, clock, check_name, value = match.groups()
            if check_name not in CHECKS or (direction == "input") != (check_name in ("setup", "hold")) \
                    or (port, clock, check_name) in extra["cross"]:
                raise CheckError(f"{path}:{number}: unparsed line '{line}'")
            extra["cross"][(port, clock, check_name)] = (direction, float(value))
            continue
        match = re.fullmatch(rf"(\S+) comb (\S+) (max_delay|min_delay) {value_pattern}", line)
        if match:
            start, finish, check_name, value = match.groups()
            if (start, finish, check_name) in extra["combinational"]:
                raise CheckError(f"{path}:{number}: {start} to {finish} {check_name} given twice")
            extra["combinational"][(start, finish, check_name)] = None if value == "none" else float(value)
            continue
        match = re.fullmatch(r"(clk|pclk|tck) latency ((?:rise|fall)_(?:rise|fall)) (min|max) (-?\d+\.\d+)", line)
        if match:
            clock, edges, side_name, value = match.groups()
            if (clock, edges, side_name) in extra["latency"]:
                raise CheckError(f"{path}:{number}: latency {clock} {edges} {side_name} given twice")
            extra["latency"][(clock, edges, side_name)] = float(value)
            continue
        match = re.fullmatch(rf"(\S+) (input|output) (clk|pclk|tck) (\w+) {value_pattern}", line)
        if not match or (match.group(2) == "input") != (match.group(4) in ("setup", "hold")) \
                or match.group(4) not in CHECKS:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        port, direction, clock, check, value = match.groups()
        if (port, check) in entries:
            raise CheckError(f"{path}:{number}: {port} {check} given twice")
        counts[direction].add(port)
        if value == "none":
            counts["none"] += 1
        entries[(port, check)] = (direction, clock, None if value == "none" else float(value))
    if end is None:
        raise CheckError(f"{path}: no end line, the table is cut short")
    found = (len(counts["input"]), len(counts["output"]), len(periods), counts["none"],
             len(extra["cross"]), len(extra["combinational"]), len(extra["latency"]))
    if end != found:
        raise CheckError(f"{path}: end line counts {end} differ from the lines read {found}")
    return entries, periods, extra


def group_of(port):
    found = [name for name, pattern, _ in GROUPS if re.match(pattern, port)]
    if len(found) != 1:
        raise CheckError(f"port {port} falls in {len(found)} groups")
    return found[0]


def check(arguments):
    corner = arguments.corner
    tolerance = arguments.tolerance_ps
    pins, tree_paths = read_view(arguments.view, corner)
    block, block_periods, block_extra = read_table(arguments.block, "block", corner)
    model, model_periods, model_extra = read_table(arguments.model, "model", corner)
    if sorted(block_periods) != sorted(CLOCKS) or model_periods:
        raise CheckError(f"the block table must give the shortest period of {' '.join(CLOCKS)}, "
                         f"and the model table none")

    faults = []
    if set(block) != set(model):
        only = sorted(set(block) ^ set(model))
        raise CheckError(f"the two tables list different ports and checks, first {only[0]}")

    # Each port in the view, with the arcs that its checks read
    needed = {"setup": "setup_", "hold": "hold_", "max_arrival": "_edge", "min_arrival": "_edge"}
    for (port, check_name), (direction, clock, value) in block.items():
        if port not in pins:
            faults.append(f"{port}: not in the view")
            continue
        if pins[port][0] != direction:
            faults.append(f"{port}: {pins[port][0]} in the view, {direction} in the block")
        if value is not None and not has_arc(pins[port][1], clock, needed[check_name]):
            faults.append(f"{port}: no {needed[check_name].strip('_')} arc on {clock} in the view for {check_name}")

    # Differences by group and check: slack for inputs, arrival for outputs.
    # A positive difference makes the view the more pessimistic for setup.
    rows = {}
    no_path = {}
    for (port, check_name), (direction, clock, block_value) in sorted(block.items()):
        group = group_of(port)
        model_value = model[(port, check_name)][2]
        if model[(port, check_name)][:2] != (direction, clock):
            faults.append(f"{port}: {check_name} on another clock or direction in the model table")
            continue
        if block_value is None and model_value is None:
            no_path.setdefault((group, check_name), []).append(port)
            continue
        if block_value is None or model_value is None:
            side = "block" if block_value is None else "view"
            faults.append(f"{port}: {check_name} has no path in the {side} only")
            continue
        difference = block_value - model_value if check_name in ("setup", "hold") else model_value - block_value
        rows.setdefault((group, check_name), []).append((difference, port, block_value, model_value))

    lines = [f"Liberty check of niu at {corner.upper()}: view {arguments.view}, tolerance {tolerance:.1f} ps",
             "setup and hold as slack with no input delay, clock-to-output as arrival (ps);"
             " difference = view minus block, in requirement terms",
             "",
             f"{'group':<14} {'check':<12} {'ports':>5} {'worst diff':>10}  {'port':<22} {'block':>10} {'view':>10}"]
    for name, _, wanted in GROUPS:
        for check_name in CHECKS:
            if check_name not in wanted:
                continue
            found = rows.get((name, check_name))
            if not found:
                faults.append(f"group {name}: no {check_name} figure on either side")
                lines.append(f"{name:<14} {check_name:<12} {'-':>5} {'missing':>10}")
                continue
            difference, port, block_value, model_value = max(found, key=lambda row: abs(row[0]))
            mark = "" if abs(difference) <= tolerance else "  MISS"
            lines.append(f"{name:<14} {check_name:<12} {len(found):>5} {difference:>10.2f}  {port:<22} "
                         f"{block_value:>10.2f} {model_value:>10.2f}{mark}")
            for row in found:
                if abs(row[0]) > tolerance:
                    faults.append(f"{row[1]}: {check_name} differs by {row[0]:.2f} ps "
                                  f"(block {row[2]:.2f}, view {row[3]:.2f})")
    for clock in CLOCKS:
        view_period = pins.get(clock, (None, None, None))[2]
        if view_period is None:
            faults.append(f"{clock}: no minimum_period in the view")
            lines.append(f"{'clocks':<14} {'min_period':<12} {'-':>5} {'missing':>10}  {clock}")
            continue
        difference = round(view_period - block_periods[clock], 2) + 0.0
        mark = "" if abs(difference) <= tolerance else "  MISS"
        lines.append(f"{'clocks':<14} {'min_period':<12} {1:>5} {difference:>10.2f}  {clock:<22} "
                     f"{block_periods[clock]:>10.2f} {view_period:>10.2f}{mark}")
        if mark:
            faults.append(f"{clock}: min_period differs by {difference:.2f} ps "
                          f"(block {block_periods[clock]:.2f}, view {view_period:.2f})")
    lines += compare_extra(pins, tree_paths, block_extra, model_extra, tolerance, faults)
    lines += ["", "Not compared:"] + [f"- {item}" for item in NOT_COMPARED] + [""]
    for (group, check_name), ports in sorted(no_path.items()):
        lines.append(f"no path on either side: {group} {check_name}: {' '.join(ports)}")
    wanted_checks = {name: wanted for name, _, wanted in GROUPS}
    for group, check_name in sorted(rows):
        if check_name not in wanted_checks[group]:
            faults.append(f"group {group}: {check_name} figures where none are expected")

    print("\n".join(lines))
    if faults:
        print(f"\nFAIL: {len(faults)} faults")
        for fault in faults[:20]:
            print(f"MISS {fault}")
        return 1
    print(f"\nPASS: niu_{corner} within {tolerance:.1f} ps of the block at every port and clock")
    return 0


def has_arc(types, related, part):
    return any(isinstance(kind, tuple) and kind[0] == related and part in kind[1] for kind in types)


def row_line(group, check_name, count, difference, name, block_value, model_value, tolerance):
    mark = "" if abs(difference) <= tolerance else "  MISS"
    return (f"{group:<14} {check_name:<12} {count:>5} {difference:>10.2f}  {name:<22} "
            f"{block_value:>10.2f} {model_value:>10.2f}{mark}")


def compare_extra(pins, tree_paths, block_extra, model_extra, tolerance, faults):
    """Rows of the arcs between clocks, the combinational arcs and the clock latency arcs."""
    lines = []
    needed = {"setup": "setup_", "hold": "hold_", "max_arrival": "_edge", "min_arrival": "_edge"}

    # Ports against the other clocks, as slack for inputs and arrival for outputs
    block_cross, model_cross = block_extra["cross"], model_extra["cross"]
    rows = {}
    for key in sorted(set(block_cross) | set(model_cross)):
        port, clock, check_name = key
        if key not in block_cross or key not in model_cross:
            side = "block" if key not in block_cross else "view"
            faults.append(f"{port}: {check_name} against {clock} has no path in the {side} only")
            continue
        direction, block_value = block_cross[key]
        model_value = model_cross[key][1]
        if port not in pins or not has_arc(pins[port][1], clock, needed[check_name]):
            faults.append(f"{port}: no {needed[check_name].strip('_')} arc on {clock} in the view for {check_name}")
        difference = block_value - model_value if check_name in ("setup", "hold") else model_value - block_value
        rows.setdefault((group_of(port), clock, check_name), []).append((difference, port, block_value, model_value))
    for group, clock, wanted in CROSS_GROUPS:
        for check_name in CHECKS:
            if check_name not in wanted:
                continue
            label = f"{check_name} {clock}"
            found = rows.pop((group, clock, check_name), None)
            if not found:
                faults.append(f"group {group}: no {check_name} figure against {clock} on either side")
                lines.append(f"{group:<14} {label:<12} {'-':>5} {'missing':>10}")
                continue
            difference, port, block_value, model_value = max(found, key=lambda row: abs(row[0]))
            lines.append(row_line(group, label, len(found), difference, port, block_value, model_value, tolerance))
            for row in found:
                if abs(row[0]) > tolerance:
                    faults.append(f"{row[1]}: {check_name} against {clock} differs by {row[0]:.2f} ps "
                                  f"(block {row[2]:.2f}, view {row[3]:.2f})")
    for group, clock, check_name in sorted(rows):
        faults.append(f"group {group}: {check_name} figures against {clock} where none are expected")

    # Combinational arcs, as arrival at the output
    block_comb, model_comb = block_extra["combinational"], model_extra["combinational"]
    if set(block_comb) != set(model_comb):
        for start, finish, check_name in sorted(set(block_comb) ^ set(model_comb)):
            side = "view" if (start, finish, check_name) in block_comb else "block"
            faults.append(f"{start} to {finish}: no combinational path in the {side}")
    pairs = sorted({(start, finish) for start, finish, _ in set(block_comb) & set(model_comb)})
    if [pair for pair in COMBINATIONAL if pair not in pairs]:
        faults.append(f"combinational: expected {COMBINATIONAL}, found {pairs}")
    for start, finish in pairs:
        if finish not in pins or not has_arc(pins[finish][1], start, "combinational"):
            faults.append(f"{start} to {finish}: no combinational arc in the view")
        for check_name in ("max_delay", "min_delay"):
            block_value = block_comb[(start, finish, check_name)]
            model_value = model_comb[(start, finish, check_name)]
            name = f"{start}>{finish}"
            if block_value is None and model_value is None:
                lines.append(f"{'combinational':<14} {check_name:<12} {1:>5} {'no path':>10}  {name}")
                continue
            if block_value is None or model_value is None:
                side = "block" if block_value is None else "view"
                faults.append(f"{name}: {check_name} has no path in the {side} only")
                continue
            difference = model_value - block_value
            lines.append(row_line("combinational", check_name, 1, difference, name, block_value, model_value,
                                  tolerance))
            if abs(difference) > tolerance:
                faults.append(f"{name}: {check_name} differs by {difference:.2f} ps "
                              f"(block {block_value:.2f}, view {model_value:.2f})")

    # Clock latency arcs at the sharpest slew: the block's latency to every
    # sink against the view's tree path tables, which the model's timer must
    # read back as they stand where it reports them
    senses = {"rise_rise": ("positive_unate", "cell_rise"), "fall_fall": ("positive_unate", "cell_fall"),
              "fall_rise": ("negative_unate", "cell_rise"), "rise_fall": ("negative_unate", "cell_fall")}
    kinds = {"min": "min_clock_tree_path", "max": "max_clock_tree_path"}
    block_latency, model_latency = block_extra["latency"], model_extra["latency"]
    view_latency = {}
    for (clock, sense, kind, table), value in tree_paths.items():
        edges = next((name for name, pair in senses.items() if pair == (sense, table)), None)
        side = next((name for name, wanted in kinds.items() if wanted == kind), None)
        if edges is None or side is None:
            raise CheckError(f"clock tree path of {clock} with sense {sense} and table {table} has no meaning here")
        view_latency[(clock, edges, side)] = value
    for key in sorted(set(block_latency) ^ set(view_latency)):
        side = "view" if key in block_latency else "block"
        faults.append(f"{key[0]}: {key[1]} {key[2]} clock latency missing in the {side}")
    for key, value in sorted(model_latency.items()):
        if key not in view_latency or abs(value - view_latency[key]) > 0.01:
            faults.append(f"{key[0]}: the timer reads {key[1]} {key[2]} latency {value:.2f} from the view, "
                          f"which holds {view_latency.get(key)}")
    for clock in CLOCKS:
        if (clock, "rise_rise", "min") not in block_latency or (clock, "rise_rise", "max") not in block_latency:
            faults.append(f"{clock}: no rising clock latency in the block table")
    for key in sorted(set(block_latency) & set(view_latency)):
        clock, edges, side = key
        difference = view_latency[key] - block_latency[key]
        lines.append(row_line(f"latency {clock}", f"{edges} {side}", 1, difference, clock, block_latency[key],
                              view_latency[key], tolerance))
        if abs(difference) > tolerance:
            faults.append(f"{clock}: {edges} {side} clock latency differs by {difference:.2f} ps "
                          f"(block {block_latency[key]:.2f}, view {view_latency[key]:.2f})")
    return lines


def scale_arc(arguments):
    """Copy a view with the delays or checks of one pin's arc scaled (the late arc where there are two), or of
    every matching arc."""
    text = Path(arguments.source).read_text().split("\n")
    start = next((index for index, line in enumerate(text) if line.strip() == f'pin("{arguments.pin}") {{'), None)
    if start is None:
        raise CheckError(f"no pin {arguments.pin} in {arguments.source}")

    # The pin's arcs as line spans
    arcs = []
    depth = 0
    for index in range(start, len(text)):
        line = text[index].strip()
        if line == "timing() {" and depth == 1:
            arcs.append([index, None])
        depth += line.count("{") - line.count("}")
        if arcs and arcs[-1][1] is None and depth == 1:
            arcs[-1][1] = index
        if depth == 0:
            break
    chosen = [(first, last) for first, last in arcs
              if any(line.strip() == f"timing_type : {arguments.timing_type};" for line in text[first:last])
              and (arguments.every or not any("sdf_cond" in line for line in text[first:last]))
              and (arguments.related_pin is None
                   or any(line.strip() == f'related_pin : "{arguments.related_pin}";' for line in text[first:last]))]
    if not chosen:
        raise CheckError(f"no {arguments.timing_type} arc on pin {arguments.pin}"
                         + (f" related to {arguments.related_pin}" if arguments.related_pin else ""))

    for first, last in chosen if arguments.every else chosen[:1]:
        table = None
        for index in range(first, last):
            match = re.match(r"\s*(\w+)\(", text[index])
            if match and match.group(1) != "values":
                table = match.group(1)
            if table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                text[index] = re.sub(r'"([-\d.,]+)"', lambda found: '"' + ",".join(
                    f"{float(value) * arguments.factor:.2f}" for value in found.group(1).split(",")) + '"', text[index])
    Path(arguments.target).write_text("\n".join(text))
    count = len(chosen) if arguments.every else 1
    print(f"scale-arc: {count} {arguments.timing_type} arcs of {arguments.pin} scaled by {arguments.factor} "
          f"in {arguments.target}")
    return 0


def drop_ports(arguments):
    """Copy a port table without the ports of one prefix, its end line counted again."""
    lines = Path(arguments.source).read_text().splitlines()
    kept = [line for line in lines if not line.startswith(arguments.prefix)]
    body = [line.split() for line in kept if not line.startswith("#")]
    own = [words for words in body if words[1] in ("input", "output") and not words[3].startswith("cross_")]
    end = (f"# end: {len({words[0] for words in own if words[1] == 'input'})} inputs, "
           f"{len({words[0] for words in own if words[1] == 'output'})} outputs, "
           f"{sum(words[1] == 'clock' for words in body)} clocks, "
           f"{sum(words[4] == 'none' for words in own)} without a path, "
           f"{len(body) - len(own) - sum(words[1] in ('clock', 'comb', 'latency') for words in body)} between clocks, "
           f"{sum(words[1] == 'comb' for words in body)} combinational, "
           f"{sum(words[1] == 'latency' for words in body)} latencies")
    kept = [end if line.startswith("# end:") else line for line in kept]
    Path(arguments.target).write_text("\n".join(kept) + "\n")
    print(f"drop-ports: {len(lines) - len(kept)} lines of {arguments.prefix}* left out in {arguments.target}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check")
    run.add_argument("--corner", required=True, choices=["ss", "tt", "ff"])
    run.add_argument("--view", required=True)
    run.add_argument("--block", required=True)
    run.add_argument("--model", required=True)
    run.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    scale = commands.add_parser("scale-arc")
    scale.add_argument("source")
    scale.add_argument("target")
    scale.add_argument("--pin", required=True)
    scale.add_argument("--timing-type", required=True)
    scale.add_argument("--factor", type=float, required=True)
    scale.add_argument("--related-pin")
    scale.add_argument("--every", action="store_true", help="every matching arc, conditional ones too")
    drop = commands.add_parser("drop-ports")
    drop.add_argument("source")
    drop.add_argument("target")
    drop.add_argument("--prefix", required=True)
    arguments = parser.parse_args()
    commands = {"check": check, "scale-arc": scale_arc, "drop-ports": drop_ports}
    try:
        return commands[arguments.command](arguments)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
