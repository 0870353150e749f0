#!/usr/bin/env python3
"""Standard-cell area and routed wire of each layer, by floorplan region, from a final DEF.

The regions follow the data macros of the array as the base floorplan places them (specification,
Floorplan): the west band west of the array, the east band east of it, the pin channel between the
two macros of each bank column (north and south rows together), the halo gaps between columns, and
the central channel between the two macro rows. Where the data macros stand in a single row, as in the
64 KB derivative, the regions are the band beside the row, the row's ends, the pin channel of each
facing pair and the gaps between pairs. Cells count by the corner of their box inside a region.
Wire counts by the length of each routed segment inside a region, against the tracks of that layer
over the region's area, so usage is wire length over track length (power and macro blockages are not
taken off the tracks).

With --guides, the global route's guides (one line a guide: net, layer, box in um) count the same way,
each guide by its extent along the layer's preferred direction.

With --functions, the table is by function instead, from any placed or final DEF: each cell counts
for the unit whose name it carries, and an unnamed cell for the unit of the nearest registers that it
feeds (scan inputs aside), or failing that of the nearest registers that feed it. Beside the area it
gives each function's centroid and the span in x of the middle 80% of its area.

Usage: area_table.py --def FINAL.def --lef LEF... [--guides GUIDES.txt] [--csv OUT.csv] [--functions]
                     [--data-macro MASTER]
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

# Preferred pitches of the signal layers, in um (the kit's technology LEF)
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}

CATEGORIES = ["logic", "port buffers", "repair", "hold", "clock", "spares"]


def category(name):
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("hold"):
        return "hold"
    if name.startswith(("clkbuf", "clkload", "macro_clock_buffer")) or name.endswith("_root"):
        return "clock"
    if name.startswith(("input", "output")):
        return "port buffers"
    if re.match(r"(rebuffer|load_slew|remap|wire|split|max_cap|max_length|gate|place)\d", name):
        return "repair"
    return "logic"


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path, sizes):
    comps = []
    segments = []
    units = None
    core = None
    rows = []
    section = None
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, _, step, _ = found.groups()
        rows.append((int(x) / units, int(y) / units, int(x) / units + int(count) * int(step) / units))
    comp_text = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in comp_text.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry, re.S)
        if not found:
            if entry.strip():
                raise SystemExit(f"area_table: unparsed component: {entry.strip()[:80]}")
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            raise SystemExit(f"area_table: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        comps.append((name, master, int(x) / units, int(y) / units, width, height))
    net_text = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for found in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", net_text):
        layer = found.group(1)
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", found.group(2))
        last = None
        for px, py in points:
            x = last[0] if px == "*" else int(px) / units
            y = last[1] if py == "*" else int(py) / units
            if last is not None and (x, y) != last:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
    return comps, segments, rows


# Functions by instance name, first match
FUNCTIONS = [("load pipe", ("u_load_pipe.",)),
             ("drain, fill and eviction", ("u_drain.", "u_fill.", "u_evict.")),
             ("store buffer and store data", ("u_store_buffer.", "u_store_data.")),
             ("alias file", ("u_alias.",)),
             ("arbitration, control and array", ("u_arbiter.", "u_control.", "u_array.")),
             ("spares", ("spare_",))]
REST = "the rest"
# Pins that end no data cone: scan, clock and enables of the test logic
UNTRACED_PINS = {"SI", "SE", "CLK"}


def read_pin_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.M | re.S):
                found = re.search(r"DIRECTION (\w+)", pin.group(2))
                if found:
                    name = re.sub(r"\[\d+\]$", "", pin.group(1))
                    directions[(macro.group(1), name)] = found.group(1)
    return directions


def function_of_name(name):
    for function, prefixes in FUNCTIONS:
        if name.startswith(prefixes):
            return function
    return None


def function_table(path, sizes, directions):
    """Cell area by function, with the centroid and the middle span in x"""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    comp_text = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             comp_text, re.M):
        name, master, x, y, orient = found.groups()
        if master.startswith(("FILLER", "TAPCELL", "DECAP", "fake")):
            continue
        if master not in sizes:
            raise SystemExit(f"area_table: no LEF size for {master}")
        width, height = sizes[master]
        cells[name.replace("\\", "")] = (master, int(x) / units + width / 2, int(y) / units + height / 2, width * height)

    # Connections: each net's driver and its loads, among the standard cells
    driver_of = {}
    inputs_of = {name: [] for name in cells}
    outputs_of = {name: [] for name in cells}
    loads_of = {}
    net_text = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in net_text.split(";"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        net = found.group(1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            inst = inst.replace("\\", "")
            if inst == "PIN" or inst not in cells:
                continue
            master = cells[inst][0]
            base_pin = re.sub(r"\[\d+\]$", "", pin)
            direction = directions.get((master, base_pin))
            if direction is None:
                raise SystemExit(f"area_table: no direction of {master}/{pin}")
            if direction == "OUTPUT":
                driver_of[net] = inst
                outputs_of[inst].append(net)
            elif pin not in UNTRACED_PINS:
                inputs_of[inst].append(net)
                loads_of.setdefault(net, []).append(inst)

    # Named cells first; unnamed ones take the most common function of the nearest named registers
    # that they feed, level by level backwards
    function = {name: function_of_name(name) for name in cells}
    sequential = {name for name, (master, *_rest) in cells.items() if re.match(r"(SDF|DFF|ICG|DHL|DLL)", master)}
    frontier = [name for name in cells if function[name] and name in sequential]
    while frontier:
        votes = {}
        for name in frontier:
            for net in inputs_of[name]:
                driver = driver_of.get(net)
                if driver and function[driver] is None and driver not in sequential:
                    votes.setdefault(driver, {}).setdefault(function[name], 0)
                    votes[driver][function[name]] += 1
        for name, counts in votes.items():
            function[name] = max(sorted(counts), key=counts.get)
        frontier = list(votes)

    # Cones that end at macros or ports only: the function of the nearest registers that feed them
    frontier = [name for name in cells if function[name] and name in sequential]
    while frontier:
        votes = {}
        for name in frontier:
            for net in outputs_of[name]:
                for load in loads_of.get(net, []):
                    if function[load] is None:
                        votes.setdefault(load, {}).setdefault(function[name], 0)
                        votes[load][function[name]] += 1
        for name, counts in votes.items():
            function[name] = max(sorted(counts), key=counts.get)
        frontier = list(votes)

    table = {}
    for name, (master, x, y, area) in cells.items():
        table.setdefault(function[name] or REST, []).append((x, y, area))
    return table


def print_function_table(table, csv_path):
    heading = ["function", "cells", "area um2", "share %", "centroid x um", "centroid y um", "x span um"]
    total = sum(area for members in table.values() for _, _, area in members)
    lines = [heading]
    for function in [f for f, _ in FUNCTIONS] + [REST]:
        members = table.get(function, [])
        if not members:
            continue
        area = sum(a for _, _, a in members)
        x = sum(px * a for px, _, a in members) / area
        y = sum(py * a for _, py, a in members) / area
        ordered = sorted(members)
        running = 0.0
        low = high = None
        for px, _, a in ordered:
            running += a
            if low is None and running >= 0.1 * area:
                low = px
            if high is None and running >= 0.9 * area:
                high = px
        lines.append([function, str(len(members)), f"{area:.0f}", f"{100 * area / total:.1f}", f"{x:.1f}", f"{y:.1f}",
                      f"{low:.0f}-{high:.0f}"])
    lines.append(["all", str(sum(len(m) for m in table.values())), f"{total:.0f}", "100.0", "", "", ""])
    widths = [max(len(line[i]) for line in lines) for i in range(len(heading))]
    for line in lines:
        print("  ".join(value.rjust(width) for value, width in zip(line, widths)))
    if csv_path:
        with open(csv_path, "w", newline="") as handle:
            csv.writer(handle).writerows(lines)


def regions_of(comps, core, data_macro):
    """Regions as lists of boxes (x0, y0, x1, y1) in um, from the data macros' places"""
    rams = [c for c in comps if c[1] == data_macro]
    if len(rams) != 16:
        raise SystemExit(f"area_table: {len(rams)} data macros of {data_macro}, expected 16")
    core_x0, core_y0, core_x1, core_y1 = core
    x0 = min(c[2] for c in rams)
    x1 = max(c[2] + c[4] for c in rams)
    ys = sorted({c[3] for c in rams})
    xs = sorted({round(c[2], 3) for c in rams})
    width = rams[0][4]
    if len(ys) == 1:
        return row_regions(core, ys[0], ys[0] + rams[0][5], xs, width)
    if len(ys) != 2:
        raise SystemExit("area_table: the data macros are neither in one row nor in two")
    south_top = ys[0] + rams[0][5]
    north_bottom = ys[1]
    rows_south = (core_y0, south_top)
    rows_north = (north_bottom, core_y1)
    regions = [("west band", [(core_x0, core_y0, x0, core_y1)]),
               ("east band", [(x1, core_y0, core_x1, core_y1)]),
               ("central channel", [(x0, south_top, x1, north_bottom)])]
    macro_boxes = []
    for index in range(0, len(xs), 2):
        left, right = xs[index], xs[index + 1]
        regions.append((f"pin channel {index // 2}",
                        [(left + width, y0, right, y1) for y0, y1 in (rows_south, rows_north)]))
        macro_boxes += [(x, y0, x + width, y1) for x in (left, right) for y0, y1 in (rows_south, rows_north)]
        if index + 2 < len(xs) and xs[index + 2] > right + width + 1e-3:
            regions.append((f"column gap {index // 2}",
                            [(right + width, y0, xs[index + 2], y1) for y0, y1 in (rows_south, rows_north)]))
    regions.append(("over the data macros", macro_boxes))
    bounds = f"array x {x0:.2f} to {x1:.2f} um, central channel y {south_top:.2f} to {north_bottom:.2f} um"
    return regions, bounds


def row_regions(core, row_bottom, row_top, xs, width):
    """Regions of a single row of facing pairs against one core edge: the band on the row's other side,
    the ends of the row's strip beside it, the pin channel of each pair and the gaps between pairs"""
    core_x0, core_y0, core_x1, core_y1 = core
    north = row_bottom - core_y0 > core_y1 - row_top
    band = (core_x0, core_y0, core_x1, row_bottom) if north else (core_x0, row_top, core_x1, core_y1)
    regions = [("band", [band])]
    if xs[0] > core_x0 + 1e-3:
        regions.append(("west end", [(core_x0, row_bottom, xs[0], row_top)]))
    if xs[-1] + width < core_x1 - 1e-3:
        regions.append(("east end", [(xs[-1] + width, row_bottom, core_x1, row_top)]))
    macro_boxes = []
    for index in range(0, len(xs), 2):
        left, right = xs[index], xs[index + 1]
        regions.append((f"pin channel {index // 2}", [(left + width, row_bottom, right, row_top)]))
        macro_boxes += [(x, row_bottom, x + width, row_top) for x in (left, right)]
        if index + 2 < len(xs) and xs[index + 2] > right + width + 1e-3:
            regions.append((f"pair gap {index // 2}", [(right + width, row_bottom, xs[index + 2], row_top)]))
    regions.append(("over the data macros", macro_boxes))
    bounds = f"one row from x {xs[0]:.2f} to {xs[-1] + width:.2f} um, y {row_bottom:.2f} to {row_top:.2f} um"
    return regions, bounds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--guides")
    parser.add_argument("--csv")
    parser.add_argument("--functions", action="store_true")
    parser.add_argument("--data-macro", default="fakeram_256x64")
    args = parser.parse_args()
    sizes = read_lef_sizes(args.lef)
    if args.functions:
        print_function_table(function_table(args.def_path, sizes, read_pin_directions(args.lef)), args.csv)
        return 0
    comps, segments, rows = read_def(args.def_path, sizes)
    row_height = 0.27
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    core_x0, core_y0, core_x1, core_y1 = core
    regions, bounds = regions_of(comps, core, args.data_macro)

    def region_of(x, y):
        for name, boxes in regions:
            if any(bx0 <= x < bx1 and by0 <= y < by1 for bx0, by0, bx1, by1 in boxes):
                return name
        return None

    # Free row area of each region: row sites not under a macro
    macros = [c for c in comps if c[1].startswith("fake")]
    area = defaultdict(lambda: defaultdict(float))
    free = defaultdict(float)
    step = 0.54
    for rx0, ry, rx1 in rows:
        x = rx0
        while x < rx1:
            cx, cy = x + step / 2, ry + row_height / 2
            if not any(m[2] <= cx < m[2] + m[4] and m[3] <= cy < m[3] + m[5] for m in macros):
                name = region_of(cx, cy)
                if name:
                    free[name] += step * row_height
            x += step
    unplaced = 0
    for name, master, x, y, width, height in comps:
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master.startswith("fake"):
            continue
        region = region_of(x + width / 2, y + height / 2)
        if region is None:
            unplaced += 1
            continue
        area[region][category(name)] += width * height
    if unplaced:
        raise SystemExit(f"area_table: {unplaced} cells in no region")

    # Region boxes for the wires: extents along x and y
    wire = defaultdict(lambda: defaultdict(float))
    for layer, ax, ay, bx, by in segments:
        if layer not in PITCH:
            continue
        length = abs(bx - ax) + abs(by - ay)
        pieces = max(1, int(length / 0.5))
        for index in range(pieces):
            t = (index + 0.5) / pieces
            region = region_of(ax + (bx - ax) * t, ay + (by - ay) * t)
            if region:
                wire[region][layer] += length / pieces

    guide = defaultdict(lambda: defaultdict(float))
    if args.guides:
        with open(args.guides) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 6:
                    raise SystemExit(f"area_table: unparsed guide: {line.strip()}")
                layer = fields[1]
                if layer not in PITCH:
                    continue
                gx0, gy0, gx1, gy1 = map(float, fields[2:])
                if layer in HORIZONTAL:
                    ax, ay, bx, by = gx0, (gy0 + gy1) / 2, gx1, (gy0 + gy1) / 2
                else:
                    ax, ay, bx, by = (gx0 + gx1) / 2, gy0, (gx0 + gx1) / 2, gy1
                length = abs(bx - ax) + abs(by - ay)
                pieces = max(1, int(length / 0.5))
                for index in range(pieces):
                    t = (index + 0.5) / pieces
                    region = region_of(ax + (bx - ax) * t, ay + (by - ay) * t)
                    if region:
                        guide[region][layer] += length / pieces

    names = [name for name, _ in regions]
    heading = ["region", "row area um2"] + [f"{c} um2" for c in CATEGORIES] + ["cells um2", "density %"] + \
        [f"{layer} %" for layer in PITCH] + ([f"GR {layer} %" for layer in PITCH] if args.guides else [])
    lines = [heading]
    totals = defaultdict(float)
    for name in names:
        cells = sum(area[name].values())
        full = sum((bx1 - bx0) * (by1 - by0) for bx0, by0, bx1, by1 in dict(regions)[name])
        usage = [100.0 * wire[name][layer] / (full / PITCH[layer]) if full else 0.0 for layer in PITCH]
        if args.guides:
            usage += [100.0 * guide[name][layer] / (full / PITCH[layer]) if full else 0.0 for layer in PITCH]
        lines.append([name, f"{free[name]:.0f}"] + [f"{area[name][c]:.0f}" for c in CATEGORIES] +
                     [f"{cells:.0f}", f"{100 * cells / free[name]:.1f}" if free[name] else "-"] +
                     [f"{u:.1f}" for u in usage])
        totals["free"] += free[name]
        totals["cells"] += cells
        for c in CATEGORIES:
            totals[c] += area[name][c]
    lines.append(["all", f"{totals['free']:.0f}"] + [f"{totals[c]:.0f}" for c in CATEGORIES] +
                 [f"{totals['cells']:.0f}", f"{100 * totals['cells'] / totals['free']:.1f}"] + ["" for _ in heading[len(CATEGORIES) + 4:]])
    print(f"area_table: core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, {bounds}")
    widths = [max(len(str(line[i])) for line in lines) for i in range(len(heading))]
    for line in lines:
        print("  ".join(str(value).rjust(width) for value, width in zip(line, widths)))
    if args.csv:
        with open(args.csv, "w") as handle:
            for line in lines:
                handle.write(",".join(line) + "\n")


if __name__ == "__main__":
    sys.exit(main())
