#!/usr/bin/env python3
# Breaks the reset of one control output: the register behind ev_valid loses its reset term.

import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from trace_chains import Netlist, PASS_THROUGH

source, target = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) > 3 else "ev_valid"
LOGIC_CELL = re.compile(r"(AOI|OAI|AO|OA|NAND|NOR|AND|OR|INV|CKINV|BUF|HB)\d*x")


def all_of(values):
    if 0 in values:
        return 0
    return None if None in values else 1


def any_of(values):
    if 1 in values:
        return 1
    return None if None in values else 0


# Evaluate a gate of the AND, OR, AO and OA families with inputs of 0, 1 or None (unknown)
def evaluate(cell, inputs):
    kind = LOGIC_CELL.match(cell).group(1)
    values = list(inputs.values())
    if kind in ("INV", "CKINV", "BUF", "HB"):
        result = values[0]
    elif kind in ("AND", "NAND"):
        result = all_of(values)
    elif kind in ("OR", "NOR"):
        result = any_of(values)
    else:
        groups = {}
        for pin, value in inputs.items():
            groups.setdefault(pin[0], []).append(value)
        if kind.startswith("AO"):
            result = any_of([all_of(group) for group in groups.values()])
        else:
            result = all_of([any_of(group) for group in groups.values()])
    inverted = kind in ("INV", "CKINV", "NAND", "NOR", "AOI", "OAI")
    if result is None or not inverted:
        return result
    return 1 - result


# Carry constants from the seed nets through the gates that evaluate() knows
def propagate(netlist, seeds):
    values = dict(seeds)
    pending = deque(seeds)
    while pending:
        net = pending.popleft()
        for name, _pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if not LOGIC_CELL.match(cell):
                continue
            pins = netlist.pins[name]
            inputs = {pin: values.get(pin_net) for pin, pin_net in pins.items() if pin != "Y"}
            result = evaluate(cell, inputs)
            output = pins.get("Y")
            if result is not None and output not in values:
                values[output] = result
                pending.append(output)
    return values


# Find the cell behind a net, past buffers and inverters
def source_through_buffers(netlist, net):
    while net in netlist.driver:
        name, _pin = netlist.driver[net]
        if not PASS_THROUGH.match(netlist.cells[name]):
            return name
        net = netlist.pins[name]["A"]
    return None


netlist = Netlist(source)

# Find the nets that carry the core reset, and the value each holds out of reset
stage2 = [name for name in netlist.cells if "u_core_reset.stage2_q" in name]
if len(stage2) != 1:
    sys.exit("broken netlist: no single second stage of the core reset synchronizer")
reset_qn = netlist.pins[stage2[0]]["QN"]
released = propagate(netlist, {"scan_mode": 0, "rst_n": 1, reset_qn: 0})
asserted = propagate(netlist, {"scan_mode": 0, "rst_n": 1, reset_qn: 1})
reset_nets = {net: value for net, value in released.items() if asserted.get(net) not in (None, value)}
print(f"broken netlist: {len(reset_nets)} nets carry the core reset")

# Find the register behind the port, past the gate that holds the port at its reset value, and the
# gate in front of its D pin
register = source_through_buffers(netlist, port)
if register is not None and not netlist.cells[register].startswith("SDFH"):
    inputs = [net for pin, net in netlist.pins[register].items() if pin != "Y"]
    others = [net for net in inputs if net not in reset_nets]
    if len(others) == 1 and len(others) < len(inputs):
        register = source_through_buffers(netlist, others[0])
if register is None or not netlist.cells[register].startswith("SDFH"):
    sys.exit(f"broken netlist: {port} is not driven by a scan flop through buffers")
gate = source_through_buffers(netlist, netlist.pins[register]["D"])
if gate is None:
    sys.exit(f"broken netlist: no gate in front of {register}")
ties = {pin: reset_nets[net] for pin, net in netlist.pins[gate].items() if net in reset_nets}
if not ties:
    sys.exit(f"broken netlist: {gate} in front of {register} takes no reset net")

# Tie those pins to the released value
with open(source) as handle:
    text = handle.read()
start = re.search(r"\s" + re.escape(gate) + r"\s*\(", text).start()
end = text.find(");", start)
body = text[start:end]
for pin, value in ties.items():
    body = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b{value})", body)
text = text[:start] + body + text[end:]

with open(target, "w") as handle:
    handle.write(text)
tied = ", ".join(f"{pin} to {value}" for pin, value in sorted(ties.items()))
print(f"broken netlist: {netlist.cells[gate]} {gate} in front of {register} ({port}) has {tied}")
