#!/usr/bin/env python3
"""Feed points of the block's M8 supply pins, as sign-off's [power] sources lines.

The core grid's upper straps cross each M8 pin every 43.2 um, VDD's from 21.6 um and VSS's from 43.2 um
(half a pitch apart), so a point stands at each crossing that falls on the pin.

Usage: feed_points.py DEF
"""

import re
import sys

PITCH = 43.2
FIRST = {"VDD": 21.6, "VSS": 43.2}


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        raise SystemExit("feed_points: no SPECIALNETS")
    for entry in special.group(1).split(";"):
        found = re.match(r"\s*-\s+(VDD|VSS)\s", entry)
        if not found:
            continue
        net = found.group(1)
        points = []
        for x0, y0, x1, y1 in re.findall(r"M8 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", entry):
            if y0 != y1:
                raise SystemExit(f"feed_points: an M8 stripe of {net} is not horizontal")
            y = int(y0) / units
            x = FIRST[net]
            while x <= int(x1) / units:
                if x >= int(x0) / units:
                    points.append((x, y))
                x += PITCH
        if not points:
            raise SystemExit(f"feed_points: no M8 stripe of {net}")
        points.sort(key=lambda point: (point[1], point[0]))
        print(f"sources.{net} = [" + ", ".join(f'["M8", {x:.2f}, {y:.2f}]' for x, y in points) + "]")
        print(f"# {net}: {len(points)} points", file=sys.stderr)


if __name__ == "__main__":
    main()
