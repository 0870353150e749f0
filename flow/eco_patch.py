#!/usr/bin/env python3
"""Functional patch of a routed netlist

Compares the netlist of a routed start layout with the netlist synthesized from changed
RTL, and writes the smallest edit that it finds to make the first behave as the second:
new gates, new registers, pins connected anew and gates that no longer serve. Nets of
both netlists are matched by their values over random cycles; every endpoint (register
data, clock-gate enable, macro input, output port) of the edited netlist is then held to
the new netlist's value over a second, independent set of cycles. Last, the equivalence
checker proves the edited netlist equal to the new one, with registers and macros cut into
inputs and outputs.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy

WIDTH = 16384
MASK = (1 << WIDTH) - 1
HELD = {"scan_en": 0}


# Cells and their functions, from Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.text = {}
        self.state_output = {}
        self.clock = None

    def signature(self):
        return tuple(sorted(self.text.items()))


def expression(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", text)
    return "(" + text.strip() + ")"


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth, index = 1, start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth, index = depth + 1, brace + 1
                else:
                    depth, index = depth - 1, close + 1
            body = text[start:index]
            cell = Cell(name)
            sequential = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
            if "clock_gating_integrated_cell" in body:
                cell.kind = "icg"
            elif sequential:
                cell.kind = "ff"
            elif re.search(r"\bis_macro_cell\s*:\s*true|\bmemory\s*\(", body) or name.startswith("fake"):
                cell.kind = "macro"
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "output":
                    cell.outputs.append(pin_name)
                    if function:
                        cell.text[pin_name] = function.group(1)
                elif direction == "input":
                    cell.inputs.append(pin_name)
                    if re.search(r"\bclock\s*:\s*true", pin_body):
                        cell.clock = pin_name
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus.group(2))
                (cell.outputs if direction and direction.group(1) == "output" else cell.inputs).append(bus.group(1))
            if cell.kind == "ff":
                first, second, ff_body = sequential.groups()
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff_body).group(1)
                clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", ff_body).group(1)
                cell.clock = clocked_on.strip()
                cell.next_state = next_state
                for pin, function in cell.text.items():
                    variable = function.strip().lstrip("(").rstrip(")").strip()
                    inverted = variable.startswith("!")
                    variable = variable.lstrip("!").strip()
                    if variable not in (first, second):
                        sys.exit(f"eco_patch: FAIL {name}.{pin} function {function} is not a state variable")
                    cell.state_output[pin] = (variable == second) != inverted
                cell.state_variable = first
            if cell.kind == "comb" and not cell.outputs:
                cell.kind = "physical"
            if cell.kind == "comb":
                for pin, function in cell.text.items():
                    if function.strip() in ("0", "1"):
                        cell.kind = "tie"
                for pin, function in cell.text.items():
                    cell.functions[pin] = compile(expression(function), f"{name}.{pin}", "eval")
            cells[name] = cell
    return cells


def flop_polarity(cell):
    """True when the first state variable takes D (scan enable low), False when it takes its complement."""
    names = {"D": 1, "SE": 0, "SI": 0}
    value = eval(compile(expression(cell.next_state), cell.name, "eval"), {"MASK": 1}, names)
    return (value & 1) == 1


# Netlists

class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.inputs, self.outputs = [], []
        self.instances = {}
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                names = [one.strip() for one in match.group(5).split(",")]
                for name in names:
                    name = self.plain(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if head == "input" else self.outputs).extend(bits)
            elif head in ("wire", "reg", "supply0", "supply1"):
                continue
            elif head == "assign":
                sys.exit(f"eco_patch: FAIL assign statements are not read: {statement[:80]}")
            else:
                self.instance(statement)
        self.index()

    @staticmethod
    def statements(body):
        statement, escaped = [], False
        position = 0
        while position < len(body):
            char = body[position]
            if escaped:
                statement.append(char)
                if char.isspace():
                    escaped = False
            elif char == "\\":
                escaped = True
                statement.append(char)
            elif char == ";":
                text = "".join(statement).strip()
                if text:
                    yield text
                statement = []
            else:
                statement.append(char)
            position += 1

    @staticmethod
    def plain(name):
        name = name.strip()
        return name[1:].strip() if name.startswith("\\") else name

    def nets_of(self, text):
        text = text.strip()
        if text.startswith("{"):
            parts, current, escaped = [], [], False
            for char in text[1:text.rindex("}")]:
                if escaped:
                    current.append(char)
                    escaped = not char.isspace()
                    continue
                if char == "\\":
                    escaped = True
                    current.append(char)
                elif char == ",":
                    parts.append("".join(current))
                    current = []
                else:
                    current.append(char)
            parts.append("".join(current))
            return [self.constant(self.plain(part)) for part in parts]
        return [self.constant(self.plain(text))] if text else []

    @staticmethod
    def constant(name):
        if re.fullmatch(r"1'b[01]", name):
            return "CONST" + name[-1]
        return name

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_patch: FAIL unparsed statement: {statement[:100]}")
        master, name, pins_text = match.group(1), self.plain(match.group(2)), match.group(3)
        if master not in self.cells:
            sys.exit(f"eco_patch: FAIL {name} is of cell {master}, which no library describes")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", pins_text):
            nets = self.nets_of(pin.group(2))
            if len(nets) == 1:
                pins[pin.group(1)] = nets[0]
            elif nets:
                width = len(nets)
                for offset, net in enumerate(nets):
                    pins[f"{pin.group(1)}[{width - 1 - offset}]"] = net
        self.instances[name] = [master, pins]

    def index(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name in self.outputs:
            self.sinks[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs or pin in cell.outputs:
                    if net in self.driver and net not in ("CONST0", "CONST1"):
                        sys.exit(f"eco_patch: FAIL net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def order(self):
        """Combinational gates, each after the gates that drive its inputs."""
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if self.cells[master].kind != "comb":
                continue
            count = 0
            for pin in self.cells[master].inputs:
                net = pins.get(pin)
                source = self.driver.get(net)
                if source and source[0] != "port" and self.cells[self.instances[source[0]][0]].kind == "comb":
                    count += 1
                    users[source[0]].append(name)
            waiting[name] = count
            if not count:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if not waiting[user]:
                    ready.append(user)
        if len(order) != len(waiting):
            sys.exit(f"eco_patch: FAIL {len(waiting) - len(order)} gates lie on combinational loops")
        return order

    def endpoints(self):
        """{key: net} for register data, clock-gate enables, macro inputs and output ports."""
        found = {}
        for name in self.outputs:
            found[("port", name)] = name
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if cell.kind == "ff" and "D" in pins:
                found[("D", name)] = pins["D"]
            elif cell.kind == "icg" and "ENA" in pins:
                found[("ENA", name)] = pins["ENA"]
            elif cell.kind == "macro":
                for pin, net in pins.items():
                    if pin.split("[")[0] in cell.inputs and pin != cell.clock and pin != "clk":
                        found[("macro", name, pin)] = net
        return found


BUS_NUMBERS = {}


def bus_numbers(seed, bus):
    """Small numbers that a bus takes in the chunks kept for them, one per cycle."""
    if (seed, bus) not in BUS_NUMBERS:
        generator = numpy.random.default_rng(list(hashlib.sha256(f"{seed}:{bus}".encode()).digest()))
        BUS_NUMBERS[(seed, bus)] = generator.integers(0, 64, size=(WIDTH // 256, 64), dtype=numpy.uint64)
    return BUS_NUMBERS[(seed, bus)]


def random_word(key, seed):
    """A start point's values: the same for the same name in both netlists, with varied densities.

    Chunks of 64 cycles take turns: one density for every start point, a density of each start
    point's own, and small numbers (below 64) on each bus, so that address decodes and equality
    compares between buses come true often enough to be seen."""
    generator = numpy.random.default_rng(list(hashlib.sha256(f"{seed}:{key}".encode()).digest()))
    chunks = WIDTH // 64
    words = generator.integers(0, 1 << 64, size=(5, chunks), dtype=numpy.uint64, endpoint=False)
    shared = (numpy.arange(chunks) // 2) % 8
    own = generator.integers(0, 8, size=chunks)
    kind = numpy.where(numpy.arange(chunks) % 2 == 0, shared, own)
    anded = [words[0], words[0] & words[1], words[0] & words[1] & words[2],
             words[0] & words[1] & words[2] & words[3] & words[4]]
    ored = [words[0], words[0] | words[1], words[0] | words[1] | words[2],
            words[0] | words[1] | words[2] | words[3] | words[4]]
    value = numpy.select([kind < 2, kind == 2, kind == 3, kind == 4, kind == 5, kind == 6, kind == 7],
                         [words[0], anded[1], ored[1], anded[2], ored[2], anded[3], ored[3]])
    small = numpy.arange(chunks) % 4 == 3
    bus = re.match(r"(.*)\[(\d+)\][^\[\]]*$", key)
    if bus and int(bus.group(2)) < 6:
        bits = (bus_numbers(seed, bus.group(1)) >> numpy.uint64(int(bus.group(2)))) & numpy.uint64(1)
        packed = (bits << numpy.arange(64, dtype=numpy.uint64)).sum(axis=1, dtype=numpy.uint64)
        value[small] = packed
    elif bus:
        value[small] = 0
    return int.from_bytes(value.astype("<u8").tobytes(), "little")


def simulate(netlist, seed):
    values = {"CONST0": 0, "CONST1": MASK}
    for name in netlist.inputs:
        values[name] = (MASK if HELD[name] else 0) if name in HELD else random_word(f"in:{name}", seed)
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell.kind == "ff":
            state = random_word(f"reg:{name}", seed)
            variable = state if flop_polarity(cell) else ~state & MASK
            for pin, second in cell.state_output.items():
                if pin in pins:
                    values[pins[pin]] = ~variable & MASK if second else variable
        elif cell.kind == "macro":
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.outputs:
                    values[net] = random_word(f"macro:{name}/{pin}", seed)
        elif cell.kind == "icg":
            for pin in cell.outputs:
                if pin in pins:
                    values[pins[pin]] = 0
        elif cell.kind == "tie":
            for pin, function in cell.text.items():
                if pin in pins:
                    values[pins[pin]] = MASK if function.strip() == "1" else 0
    for name in netlist.order():
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        scope = {"MASK": MASK}
        for pin in cell.inputs:
            scope[pin] = values.get(pins.get(pin), 0)
        for pin, code in cell.functions.items():
            if pin in pins:
                values[pins[pin]] = eval(code, scope) & MASK
    return values


def informative(value):
    count = bin(value).count("1")
    return 16 <= count <= WIDTH - 16


# The patch

class Patch:
    def __init__(self, start, new, prefix, buffer_cell, inverter_cell):
        self.start, self.new = start, new
        self.prefix = prefix
        self.buffer_cell, self.inverter_cell = buffer_cell, inverter_cell
        self.serial = 0
        self.added, self.registers, self.connections = [], [], []
        self.removed = []
        self.pairs = []
        self.places = {}
        self.output_ports = set(start.outputs)
        start.index()
        self.idle = {name for name in self.dead()}

        # Port buffers stay, since every port must keep its own buffer
        ports = set(start.inputs) | set(start.outputs)
        for name, (master, pins) in start.instances.items():
            if ports & set(pins.values()):
                self.idle.add(name)

    def dead(self):
        found = []
        for name, (master, pins) in self.start.instances.items():
            cell = self.start.cells[master]
            if cell.kind not in ("comb", "tie"):
                continue
            if all(not self.start.sinks.get(pins.get(pin)) for pin in cell.outputs if pins.get(pin)):
                found.append(name)
        return found

    def fresh(self, kind):
        self.serial += 1
        return f"{self.prefix}_{kind}_{self.serial}"

    def prepare(self, seed):
        self.start.index()
        self.start_values = simulate(self.start, seed)
        self.new_values = simulate(self.new, seed)
        self.by_value = defaultdict(list)
        for net, value in self.start_values.items():
            if net in self.start.driver:
                self.by_value[value].append(net)
        self.memo = {}

    def candidate(self, value):
        """An equal net of the start: a gate's output rather than a port, whose buffer must stay, and of
        equal gates' outputs the one with the strongest driver, which is most often the buffered copy
        that timing repair made for far loads. An output port's net feeds nothing inside."""
        port, found, strongest = None, None, -1.0
        for net in self.by_value.get(value, []):
            if net in self.output_ports:
                continue
            source = self.start.driver.get(net)
            if source[0] == "port":
                port = net
                continue
            master = self.start.instances[source[0]][0]
            cell = self.start.cells[master]
            if cell.kind in ("icg", "physical"):
                continue
            if cell.kind in ("ff", "macro", "tie") or informative(value):
                if self.drive(master) > strongest:
                    found, strongest = net, self.drive(master)
        return found if found is not None else port

    def add_instance(self, master, pins, name=None):
        name = name or self.fresh("cell")
        self.start.instances[name] = [master, dict(pins)]
        self.added.append(name)
        for pin, net in pins.items():
            cell = self.start.cells[master]
            if pin in cell.outputs:
                self.start.driver[net] = (name, pin)
            else:
                self.start.sinks[net].append((name, pin))
        return name

    def connect(self, instance, pin, net):
        self.start.instances[instance][1][pin] = net
        self.connections.append((instance, pin, net))

    def realize(self, net):
        """A net of the start netlist that carries the new netlist's net, built where none does."""
        if net in self.memo:
            return self.memo[net]
        value = self.new_values[net]
        found = self.candidate(value)
        if found is None and net in self.new.driver and self.new.driver[net][0] == "port":
            sys.exit(f"eco_patch: FAIL port {net} of the new netlist has no equal in the start")
        if found is None:
            other = self.candidate(~value & MASK)
            if other is not None:
                found = self.fresh("net")
                self.add_instance(self.inverter_cell, {"A": other, "Y": found})
        if found is not None and self.start.driver[found][0] == "port":
            # A port that the start left unread gets its own input buffer, as every port has one
            buffered = self.fresh("net")
            self.add_instance(self.buffer_cell, {"A": found, "Y": buffered})
            found = buffered
        if found is not None:
            self.memo[net] = found
            return found
        source = self.new.driver.get(net)
        if source is None:
            sys.exit(f"eco_patch: FAIL net {net} of the new netlist has no driver")
        instance, pin = source
        master, pins = self.new.instances[instance]
        cell = self.new.cells[master]
        if cell.kind == "ff":
            if instance in self.start.instances:
                sys.exit(f"eco_patch: FAIL register {instance} exists in both, but its output {net} matched nothing")
            output = self.fresh("net")
            self.memo[net] = output
            self.registers.append(instance)
            self.add_instance(master, {pin: output}, name=instance)
            clock = pins.get(cell.clock)
            self.start.instances[instance][1]["clock_domain"] = clock
            data = self.realize(pins["D"])
            self.start.instances[instance][1]["D"] = data
            self.start.sinks[data].append((instance, "D"))
            return output
        if cell.kind != "comb":
            sys.exit(f"eco_patch: FAIL net {net} comes from {cell.kind} {instance}, which the start lacks")
        output = self.fresh("net")
        self.memo[net] = output
        # Take the fastest threshold voltage of the cell: synthesis sized it for a netlist without
        # wires, and it lands among cells that layout has already tuned
        fast = re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", master)
        master = fast if fast in self.start.cells else master
        connections = {}
        for input_pin in cell.inputs:
            if input_pin in pins:
                connections[input_pin] = self.realize(pins[input_pin])
        for output_pin in cell.outputs:
            if output_pin in pins:
                connections[output_pin] = output if output_pin == pin else self.fresh("net")
        self.add_instance(master, connections)
        return output

    def through_buffers(self, netlist, net):
        """The net behind a chain of buffers that drive only the next one."""
        while True:
            source = netlist.driver.get(net)
            if not source or source[0] == "port":
                return net
            master, pins = netlist.instances[source[0]]
            cell = netlist.cells[master]
            if cell.kind != "comb" or len(cell.inputs) != 1 or cell.text.get(source[1], "").strip() != cell.inputs[0]:
                return net
            behind = pins[cell.inputs[0]]
            if netlist is self.start and len(self.start.sinks[behind]) != 1:
                return net
            net = behind

    def reaches_only_changed(self, instance):
        """True when every endpoint after this gate is one that changes."""
        seen, stack = set(), [instance]
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            master, pins = self.start.instances[name]
            cell = self.start.cells[master]
            for pin in cell.outputs:
                net = pins.get(pin)
                for sink, sink_pin in self.start.sinks.get(net, []):
                    if sink == "port":
                        if ("port", sink_pin) not in self.changed:
                            return False
                        continue
                    sink_cell = self.start.cells[self.start.instances[sink][0]]
                    if sink_cell.kind == "comb":
                        stack.append(sink)
                    elif sink_cell.kind == "ff" and sink_pin == "D":
                        if ("D", sink) not in self.changed:
                            return False
                    elif sink_cell.kind == "icg" and sink_pin == "ENA":
                        if ("ENA", sink) not in self.changed:
                            return False
                    elif sink_cell.kind == "macro":
                        if ("macro", sink, sink_pin) not in self.changed:
                            return False
                    elif sink_cell.kind == "ff":
                        return False
        return True

    def rewire(self, start_net, new_net):
        """Connect the inputs of the start's gate anew where it has the new gate's function."""
        start_net = self.through_buffers(self.start, start_net)
        new_net = self.through_buffers(self.new, new_net)
        start_source, new_source = self.start.driver.get(start_net), self.new.driver.get(new_net)
        if not start_source or not new_source or start_source[0] == "port" or new_source[0] == "port":
            return False
        start_cell = self.start.cells[self.start.instances[start_source[0]][0]]
        new_cell = self.new.cells[self.new.instances[new_source[0]][0]]
        if start_cell.kind != "comb" or new_cell.kind != "comb" or start_cell.signature() != new_cell.signature():
            return False
        if start_source[1] != new_source[1] or not self.reaches_only_changed(start_source[0]):
            return False
        start_pins = self.start.instances[start_source[0]][1]
        new_pins = self.new.instances[new_source[0]][1]
        self.pairs.append((start_net, new_net, start_source[0]))
        for pin in start_cell.inputs:
            if self.start_values.get(start_pins.get(pin)) == self.new_values.get(new_pins.get(pin)):
                continue
            if len(self.start.sinks[start_pins[pin]]) == 1 and self.rewire(start_pins[pin], new_pins[pin]):
                continue
            self.connect(start_source[0], pin, self.realize(new_pins[pin]))
        return True

    def mend(self, key, start_net, new_net):
        if self.rewire(start_net, new_net):
            return
        target = self.realize(new_net)
        if key[0] == "port":
            source = self.start.driver[start_net]
            master, pins = self.start.instances[source[0]]
            cell = self.start.cells[master]
            if cell.kind == "comb" and len(cell.inputs) == 1 and cell.text[source[1]].strip() == cell.inputs[0]:
                self.connect(source[0], cell.inputs[0], target)
            else:
                moved = self.fresh("net")
                self.connect(source[0], source[1], moved)
                self.add_instance(self.buffer_cell, {"A": target, "Y": start_net})
        elif key[0] == "D":
            self.connect(key[1], "D", target)
        elif key[0] == "ENA":
            self.connect(key[1], "ENA", target)
        else:
            self.connect(key[1], key[2], target)

    def differences(self):
        start_ends, new_ends = self.start.endpoints(), self.new.endpoints()
        changed = {}
        for key, net in new_ends.items():
            if key not in start_ends or (key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern)
                                                                  for pattern in self.inserted)):
                continue
            if self.start_values.get(start_ends[key]) != self.new_values.get(net):
                changed[key] = (start_ends[key], net)
        only_start = sorted(key for key in start_ends if key not in new_ends)
        only_new = sorted(key for key in new_ends if key not in start_ends and key[1] not in self.start.instances)
        return changed, only_start, only_new

    def cone_nets(self, netlist, nets):
        """Nets in the combinational fan-in of the given nets, these included."""
        seen, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = netlist.driver.get(net)
            if not source or source[0] == "port":
                continue
            master, pins = netlist.instances[source[0]]
            cell = netlist.cells[master]
            if cell.kind == "comb":
                stack.extend(pins[pin] for pin in cell.inputs if pin in pins)
        return seen

    def resimulate(self, net, value):
        """Values of the start with one net forced, through that net's fan-out alone."""
        values = {net: value}
        frontier = {net}
        for name in self.start_order:
            master, pins = self.start.instances[name]
            cell = self.start.cells[master]
            if not any(pins.get(pin) in frontier for pin in cell.inputs):
                continue
            scope = {"MASK": MASK}
            for pin in cell.inputs:
                other = pins.get(pin)
                scope[pin] = values[other] if other in values else self.start_values.get(other, 0)
            for pin, code in cell.functions.items():
                if pin in pins:
                    values[pins[pin]] = eval(code, scope) & MASK
                    frontier.add(pins[pin])
        return values

    def rectify(self, changed):
        """Replace single nets of the start by the new logic where that mends endpoints and breaks none.

        The new netlist's first nets that the start lacks are set against the start's nets of the changed
        cones with the fewest differing cycles; the replacement is kept that mends the most endpoints."""
        self.start_order = self.start.order()
        new_cone = self.cone_nets(self.new, [new for _, new in changed.values()])
        start_cone = self.cone_nets(self.start, [start for start, _ in changed.values()])
        lacking = {net for net in new_cone if net in self.new.driver and self.new.driver[net][0] != "port"
                   and self.candidate(self.new_values[net]) is None and self.candidate(~self.new_values[net] & MASK) is None}
        frontier = []
        for net in lacking:
            master, pins = self.new.instances[self.new.driver[net][0]]
            cell = self.new.cells[master]
            if cell.kind == "comb" and not any(pins.get(pin) in lacking for pin in cell.inputs):
                frontier.append(net)
        pool = [net for net in start_cone if net in self.start.driver and self.start.driver[net][0] != "port"
                and self.start.cells[self.start.instances[self.start.driver[net][0]][0]].kind == "comb"
                and net not in self.start.outputs]
        ends = self.start.endpoints()
        wanted = {key: self.new_values.get(net) for key, net in self.new.endpoints().items()}
        best = None
        for target in sorted(frontier):
            value = self.new_values[target]
            ranked = sorted(pool, key=lambda net: bin(self.start_values.get(net, 0) ^ value).count("1"))[:8]
            for net in ranked:
                if self.start_values.get(net) == value:
                    continue
                values = self.resimulate(net, value)
                mended, broken = 0, 0
                for key, end_net in ends.items():
                    if end_net not in values or key not in wanted:
                        continue
                    if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in self.inserted):
                        continue
                    if values[end_net] == wanted[key]:
                        mended += key in changed
                    else:
                        broken += key not in changed
                if broken == 0 and mended and (best is None or mended > best[0]):
                    best = (mended, net, target)
        if best is None:
            return False
        mended, net, target = best

        replacement = self.realize(target)
        old_driver = self.start.driver[net][0]
        new_driver = self.start.driver.get(replacement, ("port",))[0]
        if new_driver in self.added:
            self.match_drive(new_driver, old_driver)
            self.places[new_driver] = old_driver
        # Gates that build the replacement from the old net keep reading it, or the edit would close a loop
        builders = {self.start.driver[cone_net][0] for cone_net in self.cone_nets(self.start, [replacement])
                    if cone_net in self.start.driver}
        for sink, pin in list(self.start.sinks.get(net, [])):
            if sink != "port" and sink not in builders:
                self.connect(sink, pin, replacement)
        print(f"eco_patch:   {net} of the start takes the new logic of {target}, which mends {mended} endpoints")
        return True

    @staticmethod
    def drive(master):
        match = re.search(r"x(p?)(\d+)(?:p(\d+))?[a-z]*_ASAP7", master)
        if not match:
            return 1.0
        whole = float(match.group(2)) / (10 ** len(match.group(2)) if match.group(1) else 1)
        return whole + (float("0." + match.group(3)) if match.group(3) else 0.0)

    def match_drive(self, name, old_name):
        """Give a replacing gate the drive of the gate it replaces, as near as its family allows."""
        master, pins = self.start.instances[name]
        cell = self.start.cells[master]
        flavor = master.rsplit("_", 1)[1]
        family = [other for other, candidate in self.start.cells.items()
                  if candidate.kind == "comb" and candidate.signature() == cell.signature()
                  and sorted(candidate.inputs) == sorted(cell.inputs) and other.endswith("_" + flavor)
                  and not re.search(r"x(p\d+|1p\d+)[a-z]*_ASAP7", other)]
        if not family:
            return
        wanted = self.drive(self.start.instances[old_name][0])
        stronger = [other for other in family if self.drive(other) >= wanted]
        chosen = min(stronger, key=self.drive) if stronger else max(family, key=self.drive)
        self.start.instances[name][0] = chosen

    def sweep(self):
        """Remove gates whose outputs reach nothing, and report them."""
        while True:
            self.start.index()
            dead = [name for name in self.dead() if name not in self.idle]
            if not dead:
                return
            for name in dead:
                del self.start.instances[name]
                if name in self.added:
                    self.added.remove(name)
                else:
                    self.removed.append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed start layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed sources")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of added cells and nets")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--rounds", type=int, default=30)
    parser.add_argument("--prover", required=True,
                        help="equivalence checker command, called with WORK_DIR GOLDEN.v CANDIDATE.v TOP LIBERTY...")
    parser.add_argument("--proof-timeout", type=int, default=3600, help="seconds before the proof is given up")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that layout drives and the sources tie, left out of the comparison")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    print(f"eco_patch: {len(cells)} cells read from {len(args.liberty)} libraries")
    start = Netlist(args.start, cells)
    new = Netlist(args.new, cells)
    print(f"eco_patch: start {len(start.instances)} instances, new {len(new.instances)} instances")
    if set(start.inputs) != set(new.inputs) or set(start.outputs) != set(new.outputs):
        sys.exit("eco_patch: FAIL the ports differ between the start and the new netlist")
    patch = Patch(start, new, args.prefix, args.buffer, args.inverter)
    patch.inserted = args.inserted

    # Mend the endpoints that differ, round by round on fresh cycles, until five rounds in a row find none.
    # Those five rounds are the check of the edited netlist.
    clean = 0
    for round_number in range(1, args.rounds + 1):
        patch.prepare(seed=round_number)
        changed, only_start, only_new = patch.differences()
        print(f"eco_patch: round {round_number}, {len(changed)} endpoints differ, "
              f"{len(only_new)} endpoints only in the new netlist")
        if round_number == 1:
            for key in sorted(changed)[:40]:
                print(f"eco_patch:   differs {' '.join(key)}")
            for key in only_start:
                print(f"eco_patch:   only in the start {' '.join(key)}")
        if not changed and not only_new:
            clean += 1
            if clean == 5:
                break
            continue
        clean = 0
        patch.changed = changed
        if patch.rectify(changed):
            patch.sweep()
            continue
        for key, (start_net, new_net) in sorted(changed.items()):
            patch.mend(key, start_net, new_net)
        patch.sweep()
    else:
        sys.exit(f"eco_patch: FAIL endpoints still differ after {args.rounds} rounds")
    registers_missing = [name for name, (master, _) in new.instances.items()
                         if cells[master].kind == "ff" and name not in start.instances]
    if registers_missing:
        sys.exit(f"eco_patch: FAIL registers of the new netlist never built: {registers_missing[:5]}")

    # Prove the edited netlist equal to the new one, register by register, before any layout work
    # Registers of the start that the new netlist lacks and that nothing reads, the spare flops, stay out of
    # the proof, since it pairs registers by name
    unread = {name for name, (master, pins) in start.instances.items()
              if cells[master].kind == "ff" and name not in new.instances
              and not any(pin in pins for pin in cells[master].state_output)}
    if unread:
        print(f"eco_patch: {len(unread)} unread registers of the start left out of the proof, first {sorted(unread)[0]}")
    folder = Path(args.out).parent
    write_verilog(new, folder / "new.v", args.inserted)
    write_verilog(start, folder / "edited.v", args.inserted, unread)
    prove(args.prover, folder / "proof", folder / "new.v", folder / "edited.v", args.liberty, args.proof_timeout)
    print("eco_patch: the edited netlist is proved equal to the new one, registers paired by name")

    rewired = sorted({(instance, pin) for instance, pin, _ in patch.connections if instance in start.instances
                      and instance not in patch.added})
    write_tcl(args.out, patch, rewired)
    print(f"eco_patch: {len(patch.added) - len(patch.registers)} gates and {len(patch.registers)} registers added, "
          f"{len(patch.removed)} gates removed, {len(rewired)} pins of kept cells connected anew")
    print(f"eco_patch: endpoints equal on {5 * WIDTH} cycles of the last five rounds; written {args.out}")


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, patch, rewired):
    start = patch.start
    lines = ["# Generated by flow/eco_patch.py: edits that make the start netlist behave as the new one", ""]
    nets = set()
    for name in patch.added:
        for pin, net in start.instances[name][1].items():
            if pin != "clock_domain":
                nets.add(net)
    for instance, pin in rewired:
        nets.add(start.instances[instance][1][pin])
    for net in sorted(nets):
        if net.startswith(patch.prefix):
            lines.append(f"eco_net {tcl_word(net)}")
    for name in patch.removed:
        lines.append(f"eco_remove {tcl_word(name)}")
    for name in patch.added:
        master, pins = start.instances[name]
        if name in patch.registers:
            lines.append(f"eco_register {tcl_word(name)} {master} {tcl_word(pins['clock_domain'])}")
        else:
            lines.append(f"eco_cell {tcl_word(name)} {master}")
    for name, old_name in sorted(patch.places.items()):
        if name in patch.added and old_name in patch.removed:
            lines.append(f"eco_place_as {tcl_word(name)} {tcl_word(old_name)}")
    for name in patch.added:
        master, pins = start.instances[name]
        for pin, net in sorted(pins.items()):
            if pin != "clock_domain":
                lines.append(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net)}")
    for instance, pin in rewired:
        net = start.instances[instance][1][pin]
        lines.append(f"eco_connect {tcl_word(instance)} {pin} {tcl_word(net)}")
    Path(path).write_text("\n".join(lines) + "\n")


# Proof of the edit: both netlists as combinational Verilog of library cells, registers and macros
# cut into inputs and outputs, proved by the equivalence checker

VERDICT = re.compile(r"verdict (equivalent|not-equivalent|undecided|refused|failed)(?: (.*))?")


def port_name(prefix, key):
    return prefix + hashlib.sha1(repr(key).encode()).hexdigest()[:16]


def write_verilog(netlist, path, inserted, unread=frozenset()):
    inputs, outputs, body = [], [], []
    names = {}
    ports = {}

    def wire(net):
        if net not in names:
            names[net] = f"w{len(names)}"
        return names[net]

    def constant(net, value):
        body.append(f"  assign {wire(net)} = 1'b{value};")

    # Cut the start points into inputs
    for name in netlist.inputs:
        if name in HELD:
            constant(name, HELD[name])
        else:
            port = port_name("i", name)
            ports[port] = f"input {name}"
            inputs.append(port)
            body.append(f"  assign {wire(name)} = {port};")
    constant("CONST0", 0)
    constant("CONST1", 1)
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if name in unread:
            continue
        if cell.kind == "ff":
            state = port_name("r", name)
            ports[state] = f"register {name}"
            inputs.append(state)
            for pin, second in cell.state_output.items():
                if pin in pins:
                    inverted = (not flop_polarity(cell)) != second
                    body.append(f"  assign {wire(pins[pin])} = {'~' if inverted else ''}{state};")
        elif cell.kind == "macro":
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.outputs:
                    port = port_name("m", (name, pin))
                    ports[port] = f"macro {name} {pin}"
                    inputs.append(port)
                    body.append(f"  assign {wire(net)} = {port};")
        elif cell.kind == "icg":
            for pin in cell.outputs:
                if pin in pins:
                    constant(pins[pin], 0)
        elif cell.kind == "tie":
            for pin, function in cell.text.items():
                if pin in pins:
                    constant(pins[pin], function.strip())

    # Keep the gates as cells of the library, under their own names
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell.kind != "comb" or name in unread:
            continue
        connections = [f".{pin}({wire(pins.get(pin, 'CONST0'))})" for pin in cell.inputs]
        connections += [f".{pin}({wire(pins[pin])})" for pin in cell.outputs if pin in pins]
        body.append(f"  {master} \\{name} ({', '.join(connections)});")

    # Cut the endpoints into outputs
    for key, net in netlist.endpoints().items():
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in inserted):
            continue
        if key[0] == "D" and key[1] in unread:
            continue
        port = port_name("e", key)
        ports[port] = "endpoint " + " ".join(key)
        outputs.append(port)
        body.append(f"  assign {port} = {wire(net)};")

    inputs.sort()
    outputs.sort()
    lines = [f"module mou ({', '.join(inputs + outputs)});"]
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {name};" for name in names.values()]
    lines += body
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    Path(path).with_suffix(".ports").write_text("".join(f"{port} {what}\n" for port, what in sorted(ports.items())))


def prove(prover, folder, golden, candidate, liberty, timeout):
    """Run the checker and accept only its own word that the netlists are equivalent."""
    command = shlex.split(prover) + [str(folder), str(golden), str(candidate), "mou"] + list(liberty)
    print(f"eco_patch: proving {candidate.name} against {golden.name} in {folder}", flush=True)
    try:
        proof = subprocess.run(command, stdout=subprocess.PIPE, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"eco_patch: FAIL the equivalence checker gave no answer in {timeout} s")
    except OSError as error:
        sys.exit(f"eco_patch: FAIL the equivalence checker could not run: {error}")

    lines = proof.stdout.splitlines()
    verdicts = [VERDICT.fullmatch(line) for line in lines]
    if len(lines) != 1 or not verdicts[0]:
        for line, verdict in zip(lines, verdicts):
            if not verdict:
                print(f"eco_patch:   unparsed line from the equivalence checker: {line[:200]}")
        sys.exit(f"eco_patch: FAIL the equivalence checker gave {len(lines)} lines, not one verdict")
    word, detail = verdicts[0].group(1), verdicts[0].group(2) or ""
    print(f"eco_patch: equivalence checker verdict {word} (exit {proof.returncode}) {detail}".rstrip())
    if word != "equivalent" or proof.returncode != 0:
        sys.exit(f"eco_patch: FAIL the equivalence checker says {word} (exit {proof.returncode}), so the edited netlist "
                 f"is not proved equal to the new one. The log is in {folder}, and {golden.with_suffix('.ports').name} "
                 f"and {candidate.with_suffix('.ports').name} name the cut points.")


if __name__ == "__main__":
    main()
