#!/usr/bin/env python3
"""Gcell edges over the router's adjusted capacity, drawn over a DEF

Usage: congestion_map.py --report CONGESTION.rpt --def DESIGN.def --lef LEF... --png MAP.png [--scale PX_PER_UM]
"""

import argparse
import re
import struct
import sys
import zlib

ENTRY = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
                   r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)


def read_report(path):
    with open(path) as handle:
        text = handle.read()
    edges = [(kind, int(capacity), int(usage), int(over), *map(float, box))
             for kind, capacity, usage, over, *box in ENTRY.findall(text)]
    if text.count("violation type") != len(edges):
        raise SystemExit(f"congestion_map: FAIL {path} has {text.count('violation type')} entries, {len(edges)} parse")
    return edges


def read_sizes(paths):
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
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in die.groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    macros, cells = [], []
    for found in re.finditer(r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.M):
        master, x, y, orient = found.groups()
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master not in sizes:
            raise SystemExit(f"congestion_map: FAIL no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        (macros if master.startswith("fake") else cells).append(box)
    return die, macros, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=4.0)
    args = parser.parse_args()

    edges = read_report(args.report)
    die, macros, cells = read_def(args.def_path, read_sizes(args.lef))
    scale = args.scale
    width = int(round((die[2] - die[0]) * scale)) + 1
    height = int(round((die[3] - die[1]) * scale)) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, max(x0, int((box[2] - die[0]) * scale) - 1))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, max(y0, int((die[3] - box[1]) * scale) - 1))
        for row in range(y0, y1 + 1):
            start = (row * width + x0) * 3
            pixels[start:start + (x1 - x0 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)

    # Cell density in light blue by bins of a micron, macros in grey, then the edges over capacity on top,
    # orange for one or two tracks over and red for more
    bin_size = 1.0
    columns = int((die[2] - die[0]) / bin_size) + 1
    density = [0.0] * (columns * (int((die[3] - die[1]) / bin_size) + 1))
    for x0, y0, x1, y1 in cells:
        index = int((y0 - die[1]) / bin_size) * columns + int((x0 - die[0]) / bin_size)
        density[index] += (x1 - x0) * (y1 - y0) / (bin_size * bin_size)
    for index, share in enumerate(density):
        if share > 0:
            level = int(255 - 110 * min(1.0, share))
            x = die[0] + (index % columns) * bin_size
            y = die[1] + (index // columns) * bin_size
            fill((x, y, x + bin_size, y + bin_size), (level, level, 255))
    for box in macros:
        fill(box, (170, 170, 170))
    counts = {}
    for kind, capacity, usage, over, *box in edges:
        colour = (255, 150, 0) if over <= 2 else (220, 0, 0)
        fill(box, colour)
        edges_over, tracks_over, worst = counts.get(kind, (0, 0, 0))
        counts[kind] = (edges_over + 1, tracks_over + over, max(worst, over))
    for box in ((die[0], die[1], die[2], die[1] + 1 / scale), (die[0], die[3] - 1 / scale, die[2], die[3]),
                (die[0], die[1], die[0] + 1 / scale, die[3]), (die[2] - 1 / scale, die[1], die[2], die[3])):
        fill(box, (0, 0, 0))
    write_png(args.png, width, height, pixels)

    total_edges = sum(value[0] for value in counts.values())
    total_tracks = sum(value[1] for value in counts.values())
    for kind in sorted(counts):
        edges_over, tracks_over, worst = counts[kind]
        print(f"congestion_map: {kind.lower()} {edges_over} edges over the adjusted capacity by {tracks_over} tracks, "
              f"at most {worst}")
    print(f"congestion_map: {total_edges} edges over the adjusted capacity by {total_tracks} tracks, map in {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
