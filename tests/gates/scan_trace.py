"""Scan chains traced through a netlist, from each scan_in bit to its scan_out bit."""
import re

from cells import PINLESS_CELLS, SimulationError

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|DLL|DHL|SDF|ASYNC)")
SPARE = re.compile(r"^spare_\d+_")
TIE = re.compile(r"^TIE")
MEMORY_OUTPUTS = {"fakeregfile_128x64": {"rdata_out"}, "fakeregfile_64x64": {"rdata_out"}}


def base_name(master):
    return FLAVOUR.sub("", master)


class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []        # instance names, partition flops as "u_part0/name"
        self.falling = []      # per flop: clocked on the falling edge
        self.clocks = set()
        self.inverters = 0

    @property
    def length(self):
        return len(self.flops)

    @property
    def inverted(self):
        return (len(self.flops) + self.inverters) % 2 == 1

    @property
    def latency(self):
        """Shift cycles from scan_in to scan_out, with inputs driven after the
        rising edge and outputs sampled before it. A falling-edge flop behind a
        rising-edge one, or behind the port, adds no cycle."""
        cycles = 0
        previous_falling = False
        for falling in self.falling:
            if not falling or previous_falling:
                cycles += 1
            previous_falling = falling
        return cycles


class Level:
    def __init__(self, module, cell_ports, blocks=None):
        """blocks: traced Level of each hardened block master in the netlist."""
        self.module = module
        self.blocks = blocks or {}
        self.alias = {}
        for left, right in module.aliases:
            self.alias[self.find(left)] = self.find(right)
        self.driver = {}
        self.loads = {}
        self.input_ports = set()
        self.output_ports = {}
        for name, (direction, _, _) in module.ports.items():
            for bit in module.port_bits(name):
                net = self.find(bit)
                if direction == "input":
                    self.input_ports.add(net)
                    self.driver[net] = ("port", bit)
                else:
                    self.output_ports.setdefault(net, []).append(bit)
        for instance, (master, pins) in module.instances.items():
            outputs = self.outputs_of(master, cell_ports)
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    net = self.find(bit)
                    pin_bit = pin if len(bits) == 1 and not self.is_block(master) else f"{pin}[{position}]"
                    if pin in outputs:
                        if net in self.driver:
                            raise SimulationError(f"{module.name}: net {net} has two drivers")
                        self.driver[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        self.clock_cache = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def is_block(self, master):
        return master in self.blocks

    def outputs_of(self, master, cell_ports):
        if master in self.blocks:
            block = self.blocks[master].module
            return {name for name, (direction, _, _) in block.ports.items() if direction == "output"}
        if master in MEMORY_OUTPUTS:
            return MEMORY_OUTPUTS[master]
        base = base_name(master)
        if base not in cell_ports:
            if any(master.startswith(cell[:-1]) for cell in PINLESS_CELLS):
                return set()
            raise SimulationError(f"{self.module.name}: no model for {master}")
        return {pin for pin, direction in cell_ports[base] if direction == "output"}

    def master(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.find(bits[0])

    def block_pin_net(self, instance, pin, position):
        bits = self.module.instances[instance][1].get(pin)
        if not bits or position >= len(bits):
            return None
        return self.find(bits[position])

    def scan_flops(self):
        return [name for name, (master, _) in self.module.instances.items()
                if SCAN_FLOP.match(master) and not self.is_spare(name)]

    def is_spare(self, instance):
        """A spare flop of the layout: named as one, with its clock tied off."""
        if not SPARE.match(instance):
            return False
        driver = self.driver.get(self.pin_net(instance, "CLK"))
        return driver is not None and driver[0] != "port" and bool(TIE.match(base_name(self.master(driver[0]))))

    def other_sequentials(self):
        return sorted(name for name, (master, _) in self.module.instances.items()
                      if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master))

    def clock_of(self, net):
        """Clock port behind a clock pin and whether it arrives inverted."""
        path = []
        inverted = False
        for _ in range(256):
            if net in self.clock_cache:
                port, tail = self.clock_cache[net]
                inverted ^= tail
                break
            path.append((net, inverted))
            driver = self.driver.get(net)
            if driver is None:
                raise SimulationError(f"{self.module.name}: clock net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                port = pin
                break
            base = base_name(self.master(instance))
            if BUFFER.match(base):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(base):
                inverted = not inverted
                net = self.pin_net(instance, "A")
            elif CLOCK_GATE.match(base):
                net = self.pin_net(instance, "CLK")
            else:
                raise SimulationError(f"{self.module.name}: clock net {net} is driven by {instance} "
                                      f"({self.master(instance)}), which is no buffer, inverter or clock gate")
            if net is None:
                raise SimulationError(f"{self.module.name}: open input on clock cell {instance}")
        else:
            raise SimulationError(f"{self.module.name}: clock path from {path[0][0]} does not end")
        for step_net, step_inverted in path:
            self.clock_cache[step_net] = (port, inverted ^ step_inverted)
        return port, inverted

    def next_sink(self, net, scan_out):
        """The one scan element that a net reaches through buffers and inverters."""
        sinks = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inverters = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit in self.output_ports.get(current, []):
                if bit.startswith("scan_out["):
                    sinks.append(("port", bit, inverters))
            for instance, pin in self.loads.get(current, []):
                master = self.master(instance)
                base = base_name(master)
                if SCAN_FLOP.match(master) and pin == "SI":
                    sinks.append(("flop", instance, inverters))
                elif self.is_block(master) and pin.startswith("scan_in["):
                    sinks.append(("block", (instance, pin), inverters))
                elif pin == "A" and (BUFFER.match(base) or INVERTER.match(base)):
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        frontier.append((output, inverters + (1 if INVERTER.match(base) else 0)))
        if len(sinks) != 1:
            described = ", ".join(f"{kind} {name}" for kind, name, _ in sinks) or "nothing"
            raise SimulationError(f"{self.module.name}: net {net} reaches {described} on the way to {scan_out}")
        return sinks[0]

    def trace(self):
        chains = []
        visited = {}
        blocks_passed = set()
        scan_inputs = self.module.port_bits("scan_in") if "scan_in" in self.module.ports else []
        for index, scan_in in enumerate(scan_inputs):
            scan_out = f"scan_out[{index}]"
            chain = Chain(index, scan_in, scan_out)
            net = self.find(scan_in)
            while True:
                kind, name, inverters = self.next_sink(net, scan_out)
                chain.inverters += inverters
                if kind == "port":
                    if name != scan_out:
                        raise SimulationError(f"{self.module.name}: chain from {scan_in} ends at {name}, not {scan_out}")
                    break
                if kind == "flop":
                    if name in visited:
                        raise SimulationError(f"{self.module.name}: {name} is on chains {visited[name]} and {index}")
                    visited[name] = index
                    port, falling = self.clock_of(self.pin_net(name, "CLK"))
                    chain.flops.append(name)
                    chain.falling.append(falling)
                    chain.clocks.add(port)
                    net = self.pin_net(name, "QN")
                    if net is None:
                        raise SimulationError(f"{self.module.name}: {name} has no QN net")
                    continue
                instance, pin = name
                block = self.blocks[self.master(instance)]
                position = int(pin[len("scan_in["):-1])
                blocks_passed.add((instance, position))
                inner = block.chains[position]
                clock_net = self.pin_net(instance, "clk")
                port, falling = self.clock_of(clock_net)
                chain.flops.extend(f"{instance}/{flop}" for flop in inner.flops)
                chain.falling.extend(edge ^ falling for edge in inner.falling)
                chain.inverters += inner.inverters
                chain.clocks.add(port)
                net = self.block_pin_net(instance, "scan_out", position)
                if net is None:
                    raise SimulationError(f"{self.module.name}: {instance} has no net on scan_out[{position}]")
            if len(chain.clocks) != 1:
                raise SimulationError(f"{self.module.name}: chain {index} mixes clocks {sorted(chain.clocks)}")
            chains.append(chain)
        flops = self.scan_flops()
        left_out = [name for name in flops if name not in visited]
        if left_out:
            raise SimulationError(f"{self.module.name}: {len(left_out)} scan flops are on no chain, "
                                  f"such as {left_out[0]}")
        for instance, (master, _) in self.module.instances.items():
            if self.is_block(master):
                passed = {position for name, position in blocks_passed if name == instance}
                if len(passed) != len(self.blocks[master].chains):
                    raise SimulationError(f"{self.module.name}: {len(passed)} chains pass {instance}, "
                                          f"which has {len(self.blocks[master].chains)}")
        self.chains = chains
        return chains
