#!/usr/bin/env python3
"""Structure of one two-flop synchronizer in a flat netlist.

Sign-off's crossings check lists no crossing into the APB block's power-up
synchronizer (u_apb.u_power_sync), whose source register also feeds the
level synchronizer. This script stands in for that one crossing. The first
stage's data must come from the source register through buffers and
inverters alone, and its output must reach the second stage's data pin and
nothing else but a scan input, again through buffers and inverters. Both
stages must be clocked from the destination clock port.
"""
import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__import__("os").path.abspath(__file__)))
import netlist  # noqa: E402
from cells import SimulationError  # noqa: E402

REPEATER = re.compile(r"^(BUF|INV|HB\dx)")
FLOP = re.compile(r"^(DFF|SDF)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK"}


def clean(name):
    return name.lstrip("\\")


class Graph:
    def __init__(self, module):
        self.instances = {clean(name): value for name, value in module.instances.items()}
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in OUTPUT_PINS:
                        self.drivers[bit] = (name, master)
                    else:
                        self.loads.setdefault(bit, []).append((name, master, pin))
        for left, right in module.aliases:
            if right in self.drivers:
                self.drivers[left] = self.drivers[right]
            self.loads.setdefault(right, []).extend(self.loads.get(left, []))

    def flop(self, prefix):
        found = [name for name, (master, _) in self.instances.items()
                 if name.startswith(prefix) and FLOP.match(master)]
        if len(found) != 1:
            raise SimulationError(f"{len(found)} registers named {prefix}*, expected one")
        return found[0]

    def net(self, instance, pin):
        pins = self.instances[instance][1]
        if pin not in pins or len(pins[pin]) != 1:
            raise SimulationError(f"{instance} has no single-bit pin {pin}")
        return pins[pin][0]

    def output_pin(self, instance):
        pins = self.instances[instance][1]
        for pin in ("QN", "Q"):
            if pin in pins:
                return pin
        raise SimulationError(f"{instance} has no output pin")

    def source(self, net):
        """The first register, gate or port behind a net, through repeaters."""
        for _ in range(64):
            if net not in self.drivers:
                return net, None
            name, master = self.drivers[net]
            if not REPEATER.match(master):
                return name, master
            net = self.net(name, "A")
        raise SimulationError(f"more than 64 repeaters behind {net}")

    def fanout(self, net):
        """Every pin other than a repeater's that a net reaches, through repeaters."""
        reached = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, master, pin in self.loads.get(current, []):
                if REPEATER.match(master):
                    queue.append(self.net(name, "Y"))
                else:
                    reached.append((name, pin))
        return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--module", default="niu")
    parser.add_argument("--sync", default="u_apb.u_power_sync")
    parser.add_argument("--source", default="part_rst_n")
    parser.add_argument("--clock", default="pclk")
    parser.add_argument("--self-test", action="store_true",
                        help="add a gate on the first stage's output, which must fail the check")
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
        if args.module not in modules:
            raise SimulationError(f"no module {args.module} in {args.netlist}")
        graph = Graph(modules[args.module])
        stage1 = graph.flop(f"{args.sync}.stage1")
        stage2 = graph.flop(f"{args.sync}.stage2")
        faults = []

        source, master = graph.source(graph.net(stage1, "D"))
        if master is None or not FLOP.match(master) or not source.startswith(args.source):
            faults.append(f"{stage1}/D comes from {source} ({master}), not from the register {args.source}")

        output = graph.output_pin(stage1)
        if args.self_test:
            graph.loads[graph.net(stage1, output)].append(("self_test_load", "NAND2xp33_ASAP7_75t_R", "A"))
        # the scan chain may pass on from the first stage
        reached = [load for load in graph.fanout(graph.net(stage1, output)) if load[1] != "SI"]
        if reached != [(stage2, "D")]:
            faults.append(f"{stage1}/{output} reaches {reached}, not {stage2}/D alone")

        for stage in (stage1, stage2):
            clock_source, clock_master = graph.source(graph.net(stage, "CLK"))
            if clock_master is not None or clock_source != args.clock:
                faults.append(f"{stage}/CLK comes from {clock_source} ({clock_master}), not the port {args.clock}")
    except (SimulationError, OSError, KeyError) as error:
        print(f"sync_check: FAIL {error}")
        return 1

    for fault in faults:
        print(f"sync_check: FAIL {fault}")
    if args.self_test:
        if faults:
            print("sync_check: the added load is found, as it must be")
            return 0
        print("sync_check: FAIL the added load was not found")
        return 1
    if faults:
        return 1
    print(f"sync_check: PASS {args.source} -> {stage1} -> {stage2}, both on {args.clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
