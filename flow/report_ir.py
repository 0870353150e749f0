#!/usr/bin/env python3
"""Worst points and a coarse map of the static drop, from sign-off's ir/NET.voltage.csv files.

Usage: report_ir.py IR_DIR SUPPLY_V [--bin UM] [--worst N]
The drop of VDD is SUPPLY_V minus the voltage, that of VSS the voltage itself.
Fails when a net's file is missing, empty or has a line that does not parse.
"""
import argparse
import csv
import sys


def read_drops(path, supply, net):
    drops = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        need = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not need <= set(reader.fieldnames):
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {sorted(need)}")
        for number, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: does not parse: {row}")
            drop = supply - volts if net == "VDD" else volts
            drops.append((drop, x, y, row["Instance"], row["Layer"]))
    if not drops:
        raise ValueError(f"{path}: no points")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir")
    parser.add_argument("supply", type=float)
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    for net in ("VDD", "VSS"):
        try:
            drops = read_drops(f"{args.ir_dir}/{net}.voltage.csv", args.supply, net)
        except (OSError, ValueError) as error:
            print(f"ir: FAIL {error}")
            return 1
        drops.sort(reverse=True)
        worst = drops[0][0]
        print(f"ir: {net} worst drop {worst * 1000:.2f} mV, {100 * worst / args.supply:.3f}% of {args.supply} V, "
              f"{len(drops)} points")
        seen = set()
        shown = 0
        for drop, x, y, inst, layer in drops:
            key = (round(x / 2), round(y / 2))
            if key in seen:
                continue
            seen.add(key)
            print(f"ir: {net} {100 * drop / args.supply:.3f}% at ({x:.2f}, {y:.2f}) {layer} {inst}")
            shown += 1
            if shown == args.worst:
                break
        # Coarse map: each bin's worst drop in tenths of a percent, north up
        width = max(x for _, x, _, _, _ in drops)
        height = max(y for _, _, y, _, _ in drops)
        columns = int(width // args.bin) + 1
        rows = int(height // args.bin) + 1
        grid = [[0.0] * columns for _ in range(rows)]
        for drop, x, y, _, _ in drops:
            row, column = int(y // args.bin), int(x // args.bin)
            grid[row][column] = max(grid[row][column], drop)
        print(f"ir: {net} map, worst drop per {args.bin:g} um bin in tenths of a percent, north up, west left")
        for row in reversed(grid):
            print("ir:   " + "".join(f"{min(99, int(1000 * d / args.supply)):3d}" for d in row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
