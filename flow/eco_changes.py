#!/usr/bin/env python3
"""Turn a level's ECO change list into the Tcl that the ECO stage sources ahead of its repair.

eco_changes.py CHANGES.toml OUTPUT.tcl
"""

import re
import sys
import tomllib

# Keys of each kind of change, required and optional
KINDS = {
    "resize": ({"instance", "cell"}, set()),
    "buffer": ({"net", "cell"}, {"loads", "name"}),
    "add_instance": ({"name", "cell"}, {"location"}),
    "add_net": ({"name"}, set()),
    "connect": ({"pin", "net"}, set()),
    "disconnect": ({"pin"}, set()),
    "remove_instance": ({"name"}, set()),
    "remove_net": ({"name"}, set()),
}
NEW_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_.]*$")


class ChangeError(Exception):
    pass


def tcl_word(name):
    """A name as one braced Tcl word; the timer's lookups take it as written."""
    if re.search(r"[{}\s\\*?]", name):
        raise ChangeError(f"{name!r} holds a brace, a space, a backslash or a wildcard")
    return "{" + name + "}"


def split_pin(pin):
    instance, slash, terminal = pin.rpartition("/")
    if not slash or not instance or not terminal:
        raise ChangeError(f"pin {pin!r} is not INSTANCE/PIN")
    return instance, terminal


class Writer:
    def __init__(self):
        self.checks = []
        self.edits = []
        self.checked = set()
        self.new_instances = {}
        self.new_nets = set()

    def check(self, condition, tag, text):
        # A name that several changes use is checked once, under the first of them.
        if condition not in self.checked:
            self.checked.add(condition)
            self.checks.append(f"if {{{condition}}} {{ {self.fail(tag, text)} }}")

    def fail(self, tag, text):
        return f"error {{eco: {tag}: {text}}}"

    def need_cell(self, tag, cell):
        word = tcl_word(cell)
        self.check(f"![llength [get_lib_cells -quiet {word}]] || [[ord::get_db] findMaster {word}] eq \"NULL\"",
                   tag, f"no cell {cell}")

    def need_instance(self, tag, instance):
        if instance not in self.new_instances:
            self.check(f"[llength [get_cells -quiet {tcl_word(instance)}]] != 1", tag, f"no instance {instance}")

    def need_net(self, tag, net):
        if net not in self.new_nets:
            self.check(f"[llength [get_nets -quiet {tcl_word(net)}]] != 1", tag, f"no net {net}")

    def need_pin(self, tag, pin):
        instance, terminal = split_pin(pin)
        self.need_instance(tag, instance)
        if instance in self.new_instances:
            cell = tcl_word(self.new_instances[instance])
            self.check(f"[[[ord::get_db] findMaster {cell}] findMTerm {tcl_word(terminal)}] eq \"NULL\"",
                       tag, f"no pin {pin}")
        else:
            self.check(f"[llength [get_pins -quiet {tcl_word(pin)}]] != 1", tag, f"no pin {pin}")

    def need_new_name(self, tag, name, what):
        if not NEW_NAME.match(name):
            raise ChangeError(f"{tag}: new {what} name {name!r} must be letters, digits, '_' and '.'")
        if name in self.new_instances or name in self.new_nets:
            raise ChangeError(f"{tag}: {name} is added twice")
        lookup = "get_cells" if what == "instance" else "get_nets"
        self.check(f"[llength [{lookup} -quiet {tcl_word(name)}]]", tag, f"{what} {name} is there already")

    def note(self, text):
        self.edits.append(f"lappend eco_list_notes {{{text}}}")
        self.edits.append(f"puts {{eco: {text}}}")

    def resize(self, tag, change):
        instance, cell = change["instance"], change["cell"]
        if instance in self.new_instances:
            raise ChangeError(f"{tag}: {instance} is added by this list; give it its cell there")
        self.need_instance(tag, instance)
        self.need_cell(tag, cell)
        self.edits.append(f"if {{![replace_cell {tcl_word(instance)} {tcl_word(cell)}]}} "
                          f"{{ {self.fail(tag, f'{instance} cannot take {cell}')} }}")
        self.note(f"{tag}: {instance} resized to {cell}")

    def buffer(self, tag, change, number):
        net, cell = change["net"], change["cell"]
        # The router makes the buffer's name from this one and a number of its own.
        prefix = change.get("name", f"eco_buffer{number}")
        if not NEW_NAME.match(prefix):
            raise ChangeError(f"{tag}: buffer name {prefix!r} must be letters, digits, '_' and '.'")
        loads = change.get("loads", [])
        if not isinstance(loads, list) or not all(isinstance(load, str) for load in loads):
            raise ChangeError(f"{tag}: loads must be a list of INSTANCE/PIN strings")
        self.need_net(tag, net)
        self.need_cell(tag, cell)
        for load in loads:
            self.need_pin(tag, load)
        command = (f"set eco_buffer [insert_buffer -buffer_cell {tcl_word(cell)} -buffer_name {tcl_word(prefix)} "
                   f"-net_name {tcl_word(prefix + '_net')}")
        if loads:
            for load in loads:
                self.edits.append(f"if {{[[sta::sta_to_db_pin [get_pins {tcl_word(load)}]] getNet] ne "
                                  f"[sta::sta_to_db_net [get_nets {tcl_word(net)}]]}} "
                                  f"{{ {self.fail(tag, f'{load} is not on net {net}')} }}")
            command += f" -load_pins [get_pins [list {' '.join(tcl_word(load) for load in loads)}]]]"
        else:
            command += f" -net {tcl_word(net)}]"
        self.edits.append(command)
        where = f"on {net}" + (f" ahead of {', '.join(loads)}" if loads else "")
        self.edits.append(f"set eco_note [list {{{tag}: {cell}}} [get_full_name $eco_buffer] {{{where}}}]")
        self.edits.append("lappend eco_list_notes [join $eco_note]")
        self.edits.append("puts \"eco: [join $eco_note]\"")

    def add_instance(self, tag, change):
        name, cell = change["name"], change["cell"]
        self.need_new_name(tag, name, "instance")
        self.need_cell(tag, cell)
        self.new_instances[name] = cell
        self.edits.append(f"set eco_instance [odb::dbInst_create [ord::get_db_block] "
                          f"[[ord::get_db] findMaster {tcl_word(cell)}] {tcl_word(name)}]")
        location = change.get("location")
        if location is not None:
            if (not isinstance(location, list) or len(location) != 2
                    or not all(isinstance(value, (int, float)) for value in location)):
                raise ChangeError(f"{tag}: location must be [x, y] in um")
            self.edits.append(f"$eco_instance setLocation [dbu {location[0]}] [dbu {location[1]}]")
            self.edits.append("$eco_instance setPlacementStatus PLACED")
        self.note(f"{tag}: {cell} {name} added")

    def add_net(self, tag, change):
        name = change["name"]
        self.need_new_name(tag, name, "net")
        self.new_nets.add(name)
        self.edits.append(f"odb::dbNet_create [ord::get_db_block] {tcl_word(name)}")
        self.note(f"{tag}: net {name} added")

    def connect(self, tag, change):
        pin, net = change["pin"], change["net"]
        self.need_pin(tag, pin)
        self.need_net(tag, net)
        self.edits.append(f"set eco_iterm [sta::sta_to_db_pin [get_pins {tcl_word(pin)}]]")
        self.edits.append(f"if {{[$eco_iterm getNet] ne \"NULL\"}} "
                          f"{{ {self.fail(tag, f'{pin} is on a net already, disconnect it first')} }}")
        self.edits.append(f"$eco_iterm connect [sta::sta_to_db_net [get_nets {tcl_word(net)}]]")
        self.note(f"{tag}: {pin} connected to {net}")

    def disconnect(self, tag, change):
        pin = change["pin"]
        self.need_pin(tag, pin)
        self.edits.append(f"set eco_iterm [sta::sta_to_db_pin [get_pins {tcl_word(pin)}]]")
        self.edits.append(f"if {{[$eco_iterm getNet] eq \"NULL\"}} {{ {self.fail(tag, f'{pin} is on no net')} }}")
        self.edits.append("$eco_iterm disconnect")
        self.note(f"{tag}: {pin} disconnected")


    def remove_instance(self, tag, change):
        # Only a cell whose outputs load nothing by then may go, so that a
        # list can never cut a net that a kept cell still reads.
        name = change["name"]
        if name in self.new_instances:
            raise ChangeError(f"{tag}: {name} is added by this list")
        self.need_instance(tag, name)
        self.edits.append(f"set eco_instance [sta::sta_to_db_inst [get_cells {tcl_word(name)}]]")
        self.edits.append("foreach eco_iterm [$eco_instance getITerms] {")
        self.edits.append("  set eco_net [$eco_iterm getNet]")
        self.edits.append("  if {$eco_net eq \"NULL\" || [$eco_net isSpecial] || ![$eco_iterm isOutputSignal]} { continue }")
        self.edits.append("  if {[llength [$eco_net getITerms]] > 1 || [llength [$eco_net getBTerms]]} "
                          f"{{ {self.fail(tag, f'{name} still drives a load on [$eco_net getName]')} }}")
        self.edits.append("}")
        self.edits.append("odb::dbInst_destroy $eco_instance")
        self.note(f"{tag}: {name} removed")

    def remove_net(self, tag, change):
        name = change["name"]
        if name in self.new_nets:
            raise ChangeError(f"{tag}: {name} is added by this list")
        self.need_net(tag, name)
        self.edits.append(f"set eco_net [sta::sta_to_db_net [get_nets {tcl_word(name)}]]")
        self.edits.append(f"if {{[llength [$eco_net getITerms]] || [llength [$eco_net getBTerms]]}} "
                          f"{{ {self.fail(tag, f'net {name} still has pins')} }}")
        self.edits.append("odb::dbNet_destroy $eco_net")
        self.note(f"{tag}: net {name} removed")


def read_changes(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    unknown = set(data) - {"changes"}
    if unknown:
        raise ChangeError(f"unknown key {sorted(unknown)[0]!r}; the list is 'changes'")
    changes = data.get("changes")
    if not isinstance(changes, list):
        raise ChangeError("no list 'changes' (write changes = [] for none)")
    return changes


def write_tcl(source, changes):
    writer = Writer()
    for number, change in enumerate(changes, 1):
        if not isinstance(change, dict) or change.get("type") not in KINDS:
            raise ChangeError(f"change {number}: type must be one of {', '.join(KINDS)}")
        kind = change["type"]
        tag = f"change {number} ({kind})"
        required, optional = KINDS[kind]
        keys = set(change) - {"type"}
        if required - keys:
            raise ChangeError(f"{tag}: no {sorted(required - keys)[0]}")
        if keys - required - optional:
            raise ChangeError(f"{tag}: unknown key {sorted(keys - required - optional)[0]}")
        for key in (required | optional & keys) - {"loads", "location"}:
            if not isinstance(change[key], str):
                raise ChangeError(f"{tag}: {key} must be a string")
        try:
            if kind == "buffer":
                writer.buffer(tag, change, number)
            else:
                getattr(writer, kind)(tag, change)
        except ChangeError as error:
            if str(error).startswith(tag):
                raise
            raise ChangeError(f"{tag}: {error}") from None

    count = f"{len(changes)} change" + ("" if len(changes) == 1 else "s")
    lines = [f"# Written by flow/eco_changes.py from {source}: {count}",
             f"set eco_list_source {tcl_word(source)}",
             f"set eco_list_count {len(changes)}",
             "set eco_list_notes {}"]
    if writer.checks:
        lines += ["", "# Every name that the list uses, before any edit"] + writer.checks
    if writer.edits:
        lines += ["", "# Edits"] + writer.edits
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    source, target = sys.argv[1], sys.argv[2]
    try:
        text = write_tcl(source, read_changes(source))
    except (ChangeError, tomllib.TOMLDecodeError, OSError) as error:
        sys.exit(f"eco_changes: {source}: {error}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
