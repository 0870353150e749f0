#!/usr/bin/env python3
"""Frozen macros and power grid of a change order

Compares a revision's final DEF with the DEF of its start: every macro keeps its master, place,
orientation and status, and the supply nets keep every wire and via of the grid.
"""

import argparse
import re
import sys
from pathlib import Path

# Memory macros of the base; a level with other macros names its own
MACROS = ("fakeram_256x64", "fakeregfile_32x46")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"frozen: FAIL no {name} section")
    return match.group(1)


def macros(text, masters):
    found = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if match and match.group(2) in masters:
            found[match.group(1)] = " ".join(match.group(2, 3)).split()
    return found


def grid(text):
    """The routed shapes of each supply net, as a set of normalized statements."""
    shapes = {}
    for entry in section(text, "SPECIALNETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        wiring = re.split(r"\s\+\s*(?=ROUTED|FIXED|COVER|SHIELD)", entry, maxsplit=1)
        if len(wiring) < 2:
            continue
        pieces = re.split(r"\s(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD)|NEW)\s", " " + wiring[1] + " ")
        shapes[match.group(1)] = {" ".join(piece.split()) for piece in pieces if piece.strip()}
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--macros", nargs="+", default=MACROS)
    args = parser.parse_args()
    start, final = Path(args.start).read_text(), Path(args.final).read_text()
    faults = []

    start_macros, final_macros = macros(start, args.macros), macros(final, args.macros)
    if len(start_macros) != 22:
        faults.append(f"the start holds {len(start_macros)} macros, not 22")
    for name in sorted(start_macros.keys() | final_macros.keys()):
        if start_macros.get(name) != final_macros.get(name):
            faults.append(f"macro {name} was {start_macros.get(name)}, is {final_macros.get(name)}")
    print(f"frozen: {len(final_macros)} macros compared")

    start_grid, final_grid = grid(start), grid(final)
    for net in ("VDD", "VSS"):
        if net not in start_grid:
            faults.append(f"the start has no routed supply net {net}")
            continue
        lost = start_grid[net] - final_grid.get(net, set())
        added = final_grid.get(net, set()) - start_grid[net]
        print(f"frozen: {net} grid, {len(start_grid[net])} shapes in the start, {len(lost)} lost, {len(added)} added")
        for shape in sorted(lost)[:5]:
            faults.append(f"{net} lost {shape}")
        for shape in sorted(added)[:5]:
            faults.append(f"{net} gained {shape}")

    for fault in faults:
        print(f"frozen: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("frozen: PASS, macros and power grid as in the start")


if __name__ == "__main__":
    main()
