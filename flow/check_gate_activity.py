#!/usr/bin/env python3
"""Gated macro clock pins against their enables' duty"""

import argparse
import csv
import re
import sys

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCKS = {"fakeram_256x64": ("clk",), "fakeregfile_32x46": ("rclk", "wclk")}


def fail(message):
    sys.exit(f"gate-activity: FAIL {message}")


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path} line {number} does not parse: {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(path):
    instances = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has another header")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                fail(f"{path} line {number} has {len(row)} fields")
            if row[1] in CLOCKS:
                instances[row[0]] = (row[1], float(row[2]))
    return instances


# Energy of one clock edge, from the rise and fall tables of the macro's clock pin
def clock_energy(path, pin):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"pin\({pin}\)\s*\{{(.*?)\n    \}}", text, re.S)
    if not match:
        fail(f"no pin {pin} in {path}")
    values = re.findall(r"(?:rise|fall)_power\(\w+\)\s*\{\s*index_1\s*\([^)]*\);\s*values\s*\(\"([\d.]+),", match.group(1))
    if len(values) != 2 or values[0] != values[1]:
        fail(f"the clock pin {pin} in {path} has no single edge energy")
    return float(values[0]) * 1e-12


def main():
    parser = argparse.ArgumentParser(description="Toggle rate of each gated macro clock pin against its enable's duty")
    parser.add_argument("run", help="sign-off run folder, with activity/activity.tcl and power/instances.tsv")
    parser.add_argument("duty", help="duty.csv of the workload's enable duty")
    parser.add_argument("--limit", type=float, default=0.02, help="largest difference of fractions of cycles")
    parser.add_argument("--power-limit", type=float, default=0.05, help="largest difference of power fractions")
    arguments = parser.parse_args()

    activity = read_activity(f"{arguments.run}/activity/activity.tcl")
    instances = read_instances(f"{arguments.run}/power/instances.tsv")
    energies = {"fakeram_256x64": clock_energy(f"{arguments.run}/power/macro0.lib", "clk"),
                "fakeregfile_32x46": clock_energy(f"{arguments.run}/power/macro1.lib", "rclk")}
    if "clk" not in activity:
        fail("no activity for the port clk")
    clock_rate = activity["clk"][0]

    with open(arguments.duty) as handle:
        ports = list(csv.DictReader(handle))
    if len(ports) != 28:
        fail(f"{arguments.duty} has {len(ports)} ports, not 28")

    # Each clock pin's edges against its enable's duty over the whole run
    misses = []
    duties = {}
    print(f"gate-activity: clock {clock_rate / 2e6:.1f} MHz, limits {arguments.limit} of cycles and {arguments.power_limit} of power")
    print(f"{'Macro':44s} {'Pin':5s} {'Duty':>7s} {'Edges':>7s} {'Diff':>7s}")
    for port in ports:
        key = f"{port['macro']}.{port['clock_pin']}"
        if key not in activity:
            fail(f"no activity for {key}")
        edges = activity[key][0] / clock_rate
        duty = float(port["run_duty"])
        duties.setdefault(port["macro"], []).append(duty)
        difference = edges - duty
        print(f"{port['macro']:44s} {port['clock_pin']:5s} {duty:7.4f} {edges:7.4f} {difference:+7.4f}")
        if abs(difference) > arguments.limit:
            misses.append(f"{key} has edges in {edges:.4f} of cycles, its enable {port['enable_pin']} is high in {duty:.4f}")

    # Each macro's internal power against what its clock edges at that duty would draw
    print(f"{'Macro':44s} {'Power':>9s} {'Full':>9s} {'Share':>7s} {'Duty':>7s}")
    for macro, macro_duties in sorted(duties.items()):
        if macro not in instances:
            fail(f"no power for {macro}")
        cell, internal = instances[macro]
        if len(macro_duties) != len(CLOCKS[cell]):
            fail(f"{macro} has {len(macro_duties)} gated clock pins, not {len(CLOCKS[cell])}")
        full = energies[cell] * clock_rate * len(macro_duties)
        share = internal / full
        mean = sum(macro_duties) / len(macro_duties)
        print(f"{macro:44s} {internal * 1e3:7.3f}mW {full * 1e3:7.3f}mW {share:7.4f} {mean:7.4f}")
        if abs(share - mean) > arguments.power_limit:
            misses.append(f"{macro} draws {share:.4f} of its full clock power, its enables are high in {mean:.4f}")

    for miss in misses:
        print(f"gate-activity: MISS {miss}")
    if misses:
        fail(f"{len(misses)} misses")
    print(f"gate-activity: PASS, {len(ports)} gated clock pins follow their enables")


if __name__ == "__main__":
    main()
