#!/usr/bin/env python3
"""Macro enable duty table from the monitor's lines"""

import argparse
import csv
import os
import re
import sys

PORT_LINE = re.compile(r"DUTY mou_tb\.dut\.(\S+)\.u_duty_(\w+) (\w+) window (\d+) (\d+) (\d+) "
                       r"run (\d+) (\d+) (\d+) (\d+) times (\S+) (\S+)$")
MATCH_LINE = re.compile(r"MATCH mou_tb\.dut\.(\S+)\.u_duty_match slot(\d) window (\d+) (\d+) run (\d+) (\d+)$")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}


def fail(message):
    sys.exit(f"lp-duty: FAIL {message}")


def expected_ports():
    ports = [(f"u_array.g_bank[{bank}].g_way[{way}].u_ram", "clk") for bank in range(4) for way in range(4)]
    for copy in range(3):
        for half in ("low", "high"):
            ports += [(f"u_store_data.g_copy[{copy}].u_{half}", "rclk"), (f"u_store_data.g_copy[{copy}].u_{half}", "wclk")]
    return ports


# Judge the run as the bench rules do, then take the monitor's counts
def read_log(path, status):
    with open(path) as handle:
        lines = handle.read().splitlines()
    bench = [line for line in lines if not line.startswith(("DUTY ", "MATCH ", "- "))]
    if status != 0:
        fail(f"the simulation exited with {status}, see {path}")
    if not bench or bench[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        fail(f"the bench did not pass, see {path}")
    figures = {}
    window_cycles = None
    ports = {}
    matches = {}
    for line in lines:
        if line.startswith("FIGURE "):
            _, name, value = line.split()
            figures[name] = float(value)
        found = re.match(r"\d+ accesses in (\d+) cycles$", line)
        if found:
            window_cycles = int(found.group(1))
        if line.startswith("DUTY "):
            found = PORT_LINE.match(line)
            if not found:
                fail(f"monitor line does not parse: {line}")
            scope, label, port = found.group(1), found.group(2), found.group(3)
            if label != port:
                fail(f"monitor line names {label} and {port}: {line}")
            if (scope, port) in ports:
                fail(f"{scope} {port} is counted twice")
            counts = [int(value) for value in found.groups()[3:10]]
            ports[(scope, port)] = dict(zip(("window_cycles", "window_high", "window_edges", "run_cycles", "run_high",
                                             "run_unknown", "run_edges"), counts))
            ports[(scope, port)]["first_ns"] = float(found.group(11))
            ports[(scope, port)]["last_ns"] = float(found.group(12))
        if line.startswith("MATCH "):
            found = MATCH_LINE.match(line)
            if not found:
                fail(f"monitor line does not parse: {line}")
            matches[int(found.group(2))] = [int(value) for value in found.groups()[2:]]
    return figures, window_cycles, ports, matches


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if "::so::activity(" not in line or not line.startswith("set "):
                continue
            found = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not found:
                fail(f"{path} line {number} does not parse")
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser(description="Macro enable duty table from the monitor's lines")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--out", required=True, help="folder for duty.txt and duty.csv")
    parser.add_argument("--activity", help="activity.tcl of a sign-off run to compare with")
    parser.add_argument("--limit", type=float, default=0.02, help="difference in duty that is flagged")
    arguments = parser.parse_args()

    figures, window_cycles, ports, matches = read_log(arguments.log, arguments.status)
    for name in ("workload_start_ns", "workload_end_ns"):
        if name not in figures:
            fail(f"the bench printed no FIGURE {name}")
    if window_cycles is None:
        fail("the bench printed no count of its measured cycles")

    # Every port counted once, all over the same window and run
    wanted = expected_ports()
    missing = [f"{scope}.u_macro {port}" for scope, port in wanted if (scope, port) not in ports]
    if missing:
        fail(f"{len(missing)} of {len(wanted)} ports were not counted: {', '.join(missing)}")
    extra = sorted(set(ports) - set(wanted))
    if extra:
        fail(f"ports outside the expected {len(wanted)}: {extra}")
    for slot in (0, 1):
        if slot not in matches:
            fail(f"no match count for slot {slot}")
    for (scope, port), counts in ports.items():
        if counts["window_cycles"] != window_cycles:
            fail(f"{scope} {port}: {counts['window_cycles']} window cycles, the bench measured {window_cycles}")
        if counts["run_cycles"] != ports[wanted[0]]["run_cycles"]:
            fail(f"{scope} {port}: {counts['run_cycles']} cycles in the run, {wanted[0][0]} has "
                 f"{ports[wanted[0]]['run_cycles']}")
        if counts["first_ns"] < figures["workload_start_ns"] - 0.05 or counts["last_ns"] > figures["workload_end_ns"] + 0.05:
            fail(f"{scope} {port}: window edges {counts['first_ns']} to {counts['last_ns']} ns lie outside the "
                 f"bench's {figures['workload_start_ns']} to {figures['workload_end_ns']} ns")
    print(f"lp-duty: {len(ports)} ports counted, window {window_cycles} cycles from "
          f"{figures['workload_start_ns']} to {figures['workload_end_ns']} ns, run {ports[wanted[0]]['run_cycles']} cycles")

    activity = read_activity(arguments.activity) if arguments.activity else None
    rows = []
    for scope, port in wanted:
        counts = ports[(scope, port)]
        macro = f"{scope}.u_macro"
        row = {
            "macro": macro,
            "clock_pin": port,
            "enable_pin": ENABLES[port],
            "window_cycles": counts["window_cycles"],
            "window_high": counts["window_high"],
            "window_duty": counts["window_high"] / counts["window_cycles"],
            "window_edges": counts["window_edges"],
            "run_cycles": counts["run_cycles"],
            "run_high": counts["run_high"],
            "run_unknown": counts["run_unknown"],
            "run_duty": counts["run_high"] / counts["run_cycles"],
            "run_edges": counts["run_edges"],
        }
        copy = re.search(r"g_copy\[(\d)\]", scope)
        if port == "rclk" and copy and int(copy.group(1)) < 2:
            slot = int(copy.group(1))
            row["match_window"] = matches[slot][1] / matches[slot][0]
            row["match_run"] = matches[slot][3] / matches[slot][2]
        if activity is not None:
            key = f"{macro}.{ENABLES[port]}"
            if key not in activity:
                fail(f"{arguments.activity} has no {key}")
            row["activity_high"] = activity[key][1]
            row["run_difference"] = row["run_duty"] - row["activity_high"]
            row["window_difference"] = row["window_duty"] - row["activity_high"]
        rows.append(row)

    # Write the table and the CSV
    os.makedirs(arguments.out, exist_ok=True)
    lines = [f"Enable duty of the macro clock ports on the workload, from {os.path.abspath(arguments.log)}",
             f"Window: {window_cycles} cycles from {figures['workload_start_ns']} to {figures['workload_end_ns']} ns. "
             f"Run: {rows[0]['run_cycles']} cycles from time 0 to the end.",
             "Duty is the fraction of clk rising edges at which the enable is 1. Edges are the rising edges at the "
             "macro's clock pin.",
             ""]
    header = f"{'Macro':44} {'Clock':5} {'Enable':6} {'Window':>7} {'Edges':>7} {'Run':>7} {'X':>3} {'Edges':>7} {'Match':>7}"
    if activity is not None:
        header += f" {'Activity':>8} {'Run-Act':>8} {'Win-Act':>8}"
    lines.append(header)
    flagged = []
    for row in rows:
        match = f"{row['match_window']:7.4f}" if "match_window" in row else ""
        line = (f"{row['macro']:44} {row['clock_pin']:5} {row['enable_pin']:6} {row['window_duty']:7.4f} "
                f"{row['window_edges'] / row['window_cycles']:7.4f} {row['run_duty']:7.4f} {row['run_unknown']:3d} "
                f"{row['run_edges'] / row['run_cycles']:7.4f} {match:>7}")
        if activity is not None:
            line += f" {row['activity_high']:8.4f} {row['run_difference']:8.4f} {row['window_difference']:8.4f}"
            if abs(row["run_difference"]) > arguments.limit or abs(row["window_difference"]) > arguments.limit:
                flagged.append(row)
                line += " *"
        lines.append(line)
    lines += ["", "Buffered matches (match_found), fraction of cycles:"]
    for slot in (0, 1):
        window, found, run, run_found = matches[slot]
        lines.append(f"  slot {slot}: window {found} of {window} ({found / window:.4f}), run {run_found} of {run} "
                     f"({run_found / run:.4f})")
    if activity is not None:
        lines += ["", f"Activity from {os.path.abspath(arguments.activity)}. Ports marked * differ from it by more "
                  f"than {arguments.limit} in the run or the window: {len(flagged)} of {len(rows)}, of which "
                  f"{sum(abs(row['run_difference']) > arguments.limit for row in rows)} in the run."]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "duty.txt"), "w") as handle:
        handle.write(text)
    columns = list(dict.fromkeys(key for row in rows for key in row))
    with open(os.path.join(arguments.out, "duty.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)
    sys.stdout.write(text)
    print(f"lp-duty: written {arguments.out}/duty.txt and duty.csv")


if __name__ == "__main__":
    main()
