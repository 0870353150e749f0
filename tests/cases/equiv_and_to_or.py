#!/usr/bin/env python3
# Breaks a placed netlist: the first AND2 that feeds a register's D pin becomes an OR2 of the same size.

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\)\s*;", re.M)
pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# Collect the nets on register data pins
data_nets = set()
for match in instance.finditer(text):
    if re.match(r"(SDFH|DFFHQN)x", match.group(1)):
        pins = dict(pin.findall(match.group(3)))
        if "D" in pins:
            data_nets.add(pins["D"])

# Swap the first AND2 that drives one of them
for match in instance.finditer(text):
    cell = match.group(1)
    if not re.match(r"AND2x\d+_ASAP7_75t_\w+$", cell):
        continue
    pins = dict(pin.findall(match.group(3)))
    if pins.get("Y") in data_nets:
        start = match.start(1)
        text = text[:start] + "OR2" + cell[4:] + text[match.end(1):]
        print(f"broken netlist: {match.group(2)} changed from {cell} to OR2{cell[4:]}, driving {pins['Y']}")
        break
else:
    sys.exit("broken netlist: no AND2 drives a register's D pin")

with open(target, "w") as handle:
    handle.write(text)
