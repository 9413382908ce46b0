#!/usr/bin/env python3
"""Change list of a functional ECO from the base and patched synthesis netlists and the routed netlist.

eco_diff.py --base BASE.v --patched PATCHED.v --routed ROUTED.v --platform ASAP7_DIR [--block-lef BLOCK.lef]
            --changes OUT.toml --summary OUT.txt

Registers are matched by name between the three netlists. A register whose
next-state cone differs between the synthesis netlists gets the patched cone,
copied under new names, on its D pin in the routed design; routed gates that
are then left without loads are removed.
"""

import argparse
import ast
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Cells whose outputs end a cone: registers, latches, clock gates, macros, blocks
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile|fakeram|niu_part)")
# Synthesis appends the register's original cell kind, which a new reset or
# enable changes, so names are compared without it.
KIND_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
# Random patterns that each cone is evaluated on, and the solver's time limit
PATTERNS = 4096
SOLVER_SECONDS = 900
SOLVER = os.environ.get("ECO_SOLVER", "z3")
NEW_CELL = "eco_cell_{}"
NEW_READ_CELL = "eco_read_{}"
NEW_READ_NET = "eco_read_net_{}"
READ_BUFFER = "BUFx2_ASAP7_75t_R"
NEW_NET = "eco_net_{}"


class DiffError(Exception):
    pass


def read_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    """A flat gate-level netlist: ports, and instances with their pin connections."""

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.ports = {}
        self.instances = {}
        self.parse(path)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                raise DiffError(f"{path}: no LEF view of cell {master} ({name})")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise DiffError(f"{path}: cell {master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise DiffError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split("endmodule")
        if len(body) != 2 or body[1].strip():
            raise DiffError(f"{path}: expected exactly one module")
        statements = body[0].split(";")
        # Escaped names end at white space and may hold ';' only in theory; none here.
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.declare(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] in ("assign", "reg"):
                raise DiffError(f"{path}: unexpected statement '{statement[:60]}'")
            else:
                self.instance(statement)

    def declare(self, direction, rest):
        match = re.match(r"^(?:\[(\d+):(\d+)\]\s*)?(.+)$", rest.strip(), re.S)
        high, low, names = match.groups()
        for name in names.split(","):
            name = net_name(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def instance(self, statement):
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise DiffError(f"{self.path}: unparsed statement '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {}
        # .PIN(net) or .PIN({net, ...}) with the most significant bit first
        tokens = re.findall(r"\\\S+|\.\w+|[(){},]|[^\s(){},]+", connections)
        position = 0
        while position < len(tokens):
            pin = tokens[position]
            if not pin.startswith(".") or tokens[position + 1] != "(":
                raise DiffError(f"{self.path}: unparsed connections of {name} at '{pin}'")
            end = tokens.index(")", position + 2)
            inside = [t for t in tokens[position + 2:end] if t not in "{},"]
            if len(inside) == 1 and tokens[position + 2] != "{":
                pins[pin[1:]] = net_name(inside[0])
            elif inside:
                for bit, net in enumerate(reversed(inside)):
                    pins[f"{pin[1:]}[{bit}]"] = net_name(net)
            position = end + 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        for net in pins.values():
            if "'" in net:
                raise DiffError(f"{self.path}: constant {net} on {name}")
        self.instances[net_name(name)] = (master, pins)

    def inputs(self, name):
        master, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT")

    def registers(self):
        found = {}
        for name, (master, _) in self.instances.items():
            if SEQUENTIAL.match(master):
                key = KIND_SUFFIX.sub("", name)
                if key in found:
                    raise DiffError(f"{self.path}: registers {found[key]} and {name} share the name {key}")
                found[key] = name
        return found

    def is_leaf(self, net):
        """A cone ends at an input port, an undriven net or a sequential cell's output."""
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "":
            return True
        return bool(SEQUENTIAL.match(self.instances[driver[0]][0]))

    def leaf(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            raise DiffError(f"{self.path}: net {net} in a cone has no driver")
        if driver[0] == "":
            return ("port", driver[1])
        return ("pin", KIND_SUFFIX.sub("", driver[0]), driver[1])


def platform_views(platform):
    """The cell and register-file LEFs, and the typical Liberty of every cell group, of the kit."""
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / "lef" / f"{macro}.lef" for macro in ("fakeregfile_128x64", "fakeregfile_64x64")]
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise DiffError(f"no typical Liberty of {group} {vt} in {platform}")
            libs.append(found[0])
    for path in lefs:
        if not path.exists():
            raise DiffError(f"no LEF {path}")
    return [str(path) for path in lefs], [str(path) for path in libs]


def read_functions(paths):
    """Output functions of the library's combinational cells, as Python expressions on the input pins."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell, pin = match.group(2), None
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\w\s()~&|^]+", text):
                        raise DiffError(f"{path}: cell {cell} pin {pin}: unread function '{match.group(1)}'")
                    functions[cell][pin] = (compile(text, f"{cell}/{pin}", "eval"), ast.parse(text, mode="eval").body)
    return functions


class Values:
    """Net values of a netlist under random values of its cone leaves, many patterns a word."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}

    def leaf_value(self, leaf):
        seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest()[:8], "big")
        return random.Random(seed).getrandbits(self.width)

    def of(self, net):
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if self.netlist.is_leaf(current):
                self.memo[current] = self.leaf_value(self.netlist.leaf(current))
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master = self.netlist.instances[name][0]
            inputs = self.netlist.inputs(name)
            missing = sorted({n for _, n in inputs if n not in self.memo})
            if missing:
                if current in visiting:
                    raise DiffError(f"{self.netlist.path}: a combinational loop through {current}")
                visiting.add(current)
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise DiffError(f"no function of {master}/{pin} in the libraries")
            values = {p: self.memo[n] for p, n in inputs}
            if isinstance(function[1], ast.Constant):
                self.memo[current] = self.mask if function[1].value else 0
            else:
                self.memo[current] = eval(function[0], {"__builtins__": {}}, values) & self.mask
            visiting.discard(current)
            stack.pop()
        return self.memo[net]


def smt_term(node, names):
    """A library function as an SMT-LIB term, with its pins replaced by the names given."""
    if isinstance(node, ast.Name):
        return names[node.id]
    if isinstance(node, ast.Constant) and node.value in (0, 1):
        return "true" if node.value else "false"
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return f"(not {smt_term(node.operand, names)})"
    if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.BitAnd, ast.BitOr, ast.BitXor)):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
        return f"({operator} {smt_term(node.left, names)} {smt_term(node.right, names)})"
    raise DiffError(f"unread function term {ast.dump(node)[:60]}")


class Formulas:
    """SMT-LIB definitions of a netlist's nets, written as they are first needed."""

    def __init__(self, netlist, functions, prefix, leaves, lines):
        self.netlist = netlist
        self.functions = functions
        self.prefix = prefix
        self.leaves = leaves
        self.lines = lines
        self.names = {}

    def leaf_name(self, leaf):
        if leaf not in self.leaves:
            self.leaves[leaf] = f"leaf{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[leaf]} Bool)")
        return self.leaves[leaf]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            if self.netlist.is_leaf(current):
                self.names[current] = self.leaf_name(self.netlist.leaf(current))
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            inputs = self.netlist.inputs(name)
            missing = sorted({n for _, n in inputs if n not in self.names})
            if missing:
                stack.extend(missing)
                continue
            master = self.netlist.instances[name][0]
            term = smt_term(self.functions[master][pin][1], {p: self.names[n] for p, n in inputs})
            self.names[current] = f"{self.prefix}{len(self.names)}"
            self.lines.append(f"(define-fun {self.names[current]} () Bool {term})")
            stack.pop()
        return self.names[net]


def prove_equal(pairs, base, patched, functions, work, name="eco_diff"):
    """Which pairs of nets of two netlists differ, proved by the SMT solver pair by pair."""
    lines, leaves = ["(set-option :print-success false)"], {}
    base_formulas = Formulas(base, functions, "b", leaves, lines)
    patched_formulas = Formulas(patched, functions, "p", leaves, lines)
    for base_net, patched_net in pairs:
        first, second = base_formulas.of(base_net), patched_formulas.of(patched_net)
        lines.append(f"(push 1)\n(assert (distinct {first} {second}))\n(check-sat)\n(pop 1)")
    query = Path(work) / f"{name}.smt2"
    query.write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run([SOLVER, "-smt2", f"-T:{SOLVER_SECONDS}", str(query)], capture_output=True, text=True)
    except OSError as error:
        raise DiffError(f"the SMT solver {SOLVER} cannot run: {error}")
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(pairs) or not set(answers) <= {"sat", "unsat"}:
        raise DiffError(f"the SMT solver gave no answer for every cone (exit {result.returncode}, "
                        f"{len(answers)} answers for {len(pairs)}): {(result.stdout + result.stderr)[-300:]}")
    return [answer == "sat" for answer in answers]


def cone(netlist, nets, stops=()):
    """The combinational cells behind the nets, in an order where each cell follows its drivers."""
    order, seen = [], set()
    for root in nets:
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if netlist.is_leaf(net) or net in stops:
                continue
            name, pin = netlist.drivers[net]
            if expanded:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((net, True))
            for _, other in netlist.inputs(name):
                stack.append((other, False))
    return order


def routed_net(routed, registers, leaf):
    """The routed design's net for a cone leaf; an input port's own buffer is looked through."""
    if leaf[0] == "port":
        net = leaf[1]
        if net not in routed.drivers:
            raise DiffError(f"the routed design has no input port {net}")
        loads = routed.loads.get(net, [])
        if len(loads) == 1 and loads[0][0]:
            master, pins = routed.instances[loads[0][0]]
            if master.startswith("BUF"):
                outputs = [n for p, n in pins.items() if p == "Y"]
                if outputs:
                    return outputs[0]
        return net
    _, register, pin = leaf
    name = registers.get(register)
    if name is None:
        raise DiffError(f"the routed design has no register or macro {register}")
    net = routed.instances[name][1].get(pin)
    if net is None:
        raise DiffError(f"{name}/{pin} is on no net in the routed design")
    return net


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder, with lef/ and lib/NLDM/")
    parser.add_argument("--block-lef", action="append", default=[], help="LEF of a hardened block in the netlists")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        lefs, libs = platform_views(Path(args.platform))
        directions = read_directions(lefs + args.block_lef)
        functions = read_functions(libs)
        base = Netlist(args.base, directions)
        patched = Netlist(args.patched, directions)
        routed = Netlist(args.routed, directions)
        if set(base.ports) != set(patched.ports) or set(base.ports) != set(routed.ports):
            raise DiffError("the three netlists differ in their ports")

        base_registers = base.registers()
        patched_registers = patched.registers()
        routed_registers = routed.registers()
        added = sorted(set(patched_registers) - set(base_registers))
        removed = sorted(set(base_registers) - set(patched_registers))
        if added or removed:
            raise DiffError(f"registers added {added[:5]} or removed {removed[:5]}: this script handles cones only")
        missing = sorted(set(base_registers) - set(routed_registers))
        if missing:
            raise DiffError(f"registers of synthesis missing in the routed design: {missing[:5]}")

        # Register inputs and outputs whose function changed, with the cone
        # leaves (ports and register outputs) matched by name. Random patterns
        # find most changes; every cone that they leave equal is then proved
        # equal, or found changed, by the SMT solver.
        base_values, patched_values = Values(base, functions, PATTERNS), Values(patched, functions, PATTERNS)
        points = []
        for key in sorted(patched_registers):
            base_pins = base.instances[base_registers[key]][1]
            patched_pins = patched.instances[patched_registers[key]][1]
            master = patched.instances[patched_registers[key]][0]
            if set(base_pins) != set(patched_pins):
                raise DiffError(f"register {key} changed its pins")
            for pin in sorted(patched_pins):
                if directions[master][pin] != "OUTPUT":
                    points.append((key, pin, base_pins[pin], patched_pins[pin]))
        for port in sorted(p for p, d in patched.ports.items() if d == "output"):
            if port not in base.drivers and port in patched.drivers:
                raise DiffError(f"output {port} is driven only in the patched netlist")
            if port in patched.drivers:
                points.append(("", port, port, port))
        differs = [base_values.of(b) != patched_values.of(p) for _, _, b, p in points]
        undecided = [index for index, differ in enumerate(differs) if not differ]
        proved = prove_equal([points[i][2:] for i in undecided], base, patched, functions, Path(args.changes).parent)
        for index, differ in zip(undecided, proved):
            differs[index] = differ
        solver_found = sum(proved)

        changed = []
        for (key, pin, _, _), differ in zip(points, differs):
            if not differ:
                continue
            if not key:
                raise DiffError(f"the cone of output {pin} changed, and only register cones are copied")
            if pin != "D":
                raise DiffError(f"register {key}: the cone of pin {pin} changed, and only D cones are copied")
            changed.append(key)

        # The patched cones, copied once each
        roots = [patched.instances[patched_registers[key]][1]["D"] for key in changed]
        cells = cone(patched, roots)
        new_cells = {name: NEW_CELL.format(number) for number, name in enumerate(cells, 1)}
        new_nets = {}
        for name in cells:
            master, pins = patched.instances[name]
            for pin, net in sorted(pins.items()):
                if directions[master][pin] == "OUTPUT":
                    new_nets[net] = NEW_NET.format(len(new_nets) + 1)

        # Every routed net that the copy reads gets one buffer of its own,
        # placed by its driver, which drives all of the copy's loads on it. A
        # released net thus gains one load, and its timing barely moves.
        isolated = {}
        for name in cells:
            for _, net in patched.inputs(name):
                if net not in new_nets:
                    routed_name = routed_net(routed, routed_registers, patched.leaf(net))
                    if routed_name not in isolated:
                        isolated[routed_name] = len(isolated) + 1

        def mapped(net):
            if net in new_nets:
                return new_nets[net]
            routed_name = routed_net(routed, routed_registers, patched.leaf(net))
            return NEW_READ_NET.format(isolated[routed_name]) if routed_name in isolated else routed_name

        changes = []
        for net in new_nets.values():
            changes.append({"type": "add_net", "name": net})
        for routed_name, number in isolated.items():
            changes.append({"type": "add_net", "name": NEW_READ_NET.format(number)})
            changes.append({"type": "add_instance", "name": NEW_READ_CELL.format(number), "cell": READ_BUFFER})
            changes.append({"type": "connect", "pin": f"{NEW_READ_CELL.format(number)}/A", "net": routed_name})
            changes.append({"type": "connect", "pin": f"{NEW_READ_CELL.format(number)}/Y",
                            "net": NEW_READ_NET.format(number)})
        for name in cells:
            changes.append({"type": "add_instance", "name": new_cells[name], "cell": patched.instances[name][0]})
        for name in cells:
            master, pins = patched.instances[name]
            for pin, net in sorted(pins.items()):
                changes.append({"type": "connect", "pin": f"{new_cells[name]}/{pin}", "net": mapped(net)})

        # Each changed register's D pin moves to its new cone
        old_nets = []
        for key in changed:
            register = routed_registers[key]
            old_nets.append(routed.instances[register][1]["D"])
            changes.append({"type": "disconnect", "pin": f"{register}/D"})
            changes.append({"type": "connect", "pin": f"{register}/D",
                            "net": mapped(patched.instances[patched_registers[key]][1]["D"])})

        # Routed gates left without loads, swept back from the old D nets. A
        # net that the copy reads stays, with its driver.
        read = {change["net"] for change in changes if change["type"] == "connect"}
        cut = {(routed_registers[key], "D") for key in changed}
        dead = set()
        candidates = list(old_nets)
        while candidates:
            net = candidates.pop()
            driver = routed.drivers.get(net)
            if driver is None or driver[0] == "" or driver[0] in dead:
                continue
            master, pins = routed.instances[driver[0]]
            if SEQUENTIAL.match(master):
                continue
            outputs = [n for p, n in pins.items() if directions[master][p] == "OUTPUT"]
            if any(output in routed.ports or output in read for output in outputs):
                continue
            if all(load in cut or load[0] in dead for output in outputs for load in routed.loads.get(output, [])):
                dead.add(driver[0])
                candidates.extend(n for p, n in pins.items() if directions[master][p] != "OUTPUT")
        # Removal follows the loads back, so that no removed cell still drives a kept one
        removal = [name for name in cone(routed, old_nets) if name in dead][::-1]
        if set(removal) != dead:
            raise DiffError("the dead gates are not all in the old cones")
        dead_nets = sorted({n for name in removal for p, n in routed.instances[name][1].items()
                            if directions[routed.instances[name][0]][p] == "OUTPUT"})
        for name in removal:
            changes.append({"type": "remove_instance", "name": name})
        for net in dead_nets:
            changes.append({"type": "remove_net", "name": net})
        # Existing nets that gain or lose a pin, for the bound on nets routed again
        gaining = {change["net"] for change in changes if change["type"] == "connect"} - set(new_nets.values())
        losing = set(old_nets) | {n for name in removal for p, n in routed.instances[name][1].items()
                                  if directions[routed.instances[name][0]][p] != "OUTPUT"}
        changed_nets = (gaining | losing) - set(dead_nets)
    except (DiffError, OSError) as error:
        sys.exit(f"eco_diff: {error}")

    with open(args.changes, "w") as handle:
        handle.write(f"# Written by flow/eco_diff.py from {args.base}, {args.patched} and {args.routed}\n")
        handle.write(f"# {len(changed)} registers with a new next-state cone, {len(cells)} cells added, "
                     f"{len(removal)} removed\n")
        handle.write("changes = [\n")
        for change in changes:
            fields = ", ".join(f"{key} = {toml_string(value)}" for key, value in change.items())
            handle.write(f"  {{ {fields} }},\n")
        handle.write("]\n")

    masters = defaultdict(int)
    for name in cells:
        masters[patched.instances[name][0]] += 1
    with open(args.summary, "w") as handle:
        handle.write(f"registers compared {len(patched_registers)}, with a new next-state cone {len(changed)}\n")
        handle.write(f"points compared {len(points)}: {len(points) - len(undecided)} differ on random patterns, "
                     f"{len(undecided)} proved by the solver, of which {solver_found} differ\n")
        handle.write(f"cells added {len(cells)} and {len(isolated)} buffers, nets added {len(new_nets) + len(isolated)}\n")
        handle.write(f"cells removed {len(removal)}, nets removed {len(dead_nets)}\n")
        handle.write(f"register D pins moved {len(changed)}\n")
        handle.write(f"existing nets that gain or lose a pin {len(changed_nets)}\n")
        handle.write("registers: " + " ".join(changed) + "\n")
        handle.write("cells added by master: " + " ".join(f"{m}={n}" for m, n in sorted(masters.items())) + "\n")
        handle.write("cells removed: " + " ".join(removal) + "\n")
    print("eco_diff: " + "; ".join(open(args.summary).read().splitlines()[0:5]))


if __name__ == "__main__":
    main()
