#!/usr/bin/env python3
# Slows the APB outputs of a timing model

import re
import sys

source, target = sys.argv[1:3]

# Twice the model check's tolerance, so the APB outputs must fail on setup and on hold
shift = 20.0

with open(source) as handle:
    lines = handle.read().split("\n")

# Add the shift to every delay table of the clock-to-output arcs from pclk
related = ""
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
        related = kind = ""
    match = re.match(r'\s*related_pin\s*:\s*"?(\w+)"?', line)
    if match:
        related = match.group(1)
    match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
    if match:
        kind = match.group(1)
    if re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
        in_table = related == "pclk" and kind == "rising_edge"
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

if not tables:
    sys.exit(f"broken model: no clock-to-output arc from pclk in {source}")
with open(target, "w") as handle:
    handle.write("\n".join(lines))
print(f"broken model: {target}, {tables} delay tables of {len(pins)} outputs clocked by pclk "
      f"raised by {shift:.0f} ps")
