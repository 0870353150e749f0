#!/usr/bin/env python3
# Slows the reset arcs of a timing model

import re
import sys

source, target = sys.argv[1:3]

# Twice the model check's tolerance, so both reset groups must fail on setup
shift = 20.0
resets = {"rst_n", "presetn"}

with open(source) as handle:
    lines = handle.read().split("\n")

# Add the shift to every constraint table of the resets' setup arcs
kind = ""
in_table = False
tables = 0
pins = set()
pin = ""
for number, line in enumerate(lines):
    match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
    if match:
        pin = match.group(1)
    if re.match(r"\s*timing\s*\(\s*\)", line):
        kind = ""
    match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
    if match:
        kind = match.group(1)
    if re.match(r"\s*(rise_constraint|fall_constraint)\s*\(", line):
        in_table = pin in resets and kind.startswith("setup")
        if in_table:
            tables += 1
            pins.add(pin)
        continue
    if in_table and re.match(r"\s*\}", line):
        in_table = False
    match = re.match(r'(\s*(?:values\s*\(\s*)?")([^"]*)(".*)$', line)
    if in_table and match:
        head, values, tail = match.groups()
        values = ",".join(f"{float(value) + shift:.2f}" for value in values.split(","))
        lines[number] = head + values + tail

if pins != resets:
    sys.exit(f"broken model: setup arcs of {sorted(pins)} only in {source}, wanted {sorted(resets)}")
with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"broken model: {target}, {tables} setup tables of {', '.join(sorted(pins))} raised by {shift:.0f} ps")
