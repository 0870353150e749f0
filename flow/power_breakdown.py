#!/usr/bin/env python3
"""Power of a sign-off run by group"""

import argparse
import glob
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DATA_MACRO = re.compile(r"fakeram_\d+x\d+$")
STORE_MACRO = re.compile(r"fakeregfile_\d+x\d+$")
DATA_PORTS = (("clk", "ce_in"),)
STORE_PORTS = (("rclk", "ren_in"), ("wclk", "wen_in"))

GROUPS = [
    ("data_macros", "Data macros"),
    ("store_read", "Store-data macros, read clock and port"),
    ("store_write", "Store-data macros, write clock and port"),
    ("clock_tree", "Clock tree cells and their wires"),
    ("clock_gates", "Clock gates (ICG)"),
    ("registers", "Registers"),
    ("hold_buffers", "Hold buffers"),
    ("other_logic", "Other logic"),
    ("physical", "Fill, tap and end cells"),
    ("leakage_cells", "Leakage, standard cells"),
    ("leakage_macros", "Leakage, macros"),
    ("macro_budgets", "Macro budgets of the limits"),
]

HOLD_NAME = re.compile(r"hold\d+$|hold_final")
TREE_NAME = re.compile(r"clkbuf_|clkload|macro_clock_buffer_|macro_trunk_|\w+_root$")
BUFFER_MASTER = re.compile(r"(BUF|INV|CKINV|HB\d)")
REGISTER_MASTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL_MASTER = re.compile(r"(FILLER|TAPCELL|DECAP)")
KIT_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL|SRAM)$")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"power_breakdown: FAIL {message}")


def plain(name):
    return name.replace("\\", "")


# Read the run's figures and the per-instance table
def read_report(run):
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    figures = report["figures"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
                "period_clk_ns"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    return report


def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path} line {number}: the parts do not add up to the total")
            if fields[0] in instances:
                fail(f"{path} line {number}: {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    return instances


# Read the toggle rate and fraction of time high of each pin
def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if "::so::activity(" not in line or not line.startswith("set "):
                continue
            found = ACTIVITY_LINE.match(line)
            if not found:
                fail(f"{path} line {number} does not parse: {line[:120]}")
            try:
                activity[plain(found.group(1))] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                fail(f"{path} line {number} does not parse: {line[:120]}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# Output pins of every master, from the kit's LEF files
def read_lef_outputs(paths):
    outputs = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    outputs[macro] = set()
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


# Components, and for each instance whether a pin of it is on a clock net
def read_def(path):
    masters = {}
    on_clock = set()
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "components":
                if words[0] != "-" or len(words) < 3 or words[-1] != ";":
                    fail(f"{path} line {number} is not a component: {line.strip()[:120]}")
                masters[plain(words[1])] = words[2]
            elif section == "nets":
                if words[0] == "-":
                    statement = [line]
                elif statement:
                    statement.append(line)
                if statement and line.rstrip().endswith(";"):
                    classify_net(statement, on_clock)
                    statement = []
    if not masters:
        fail(f"{path} has no components")
    return masters, on_clock


def classify_net(statement, on_clock):
    use = "SIGNAL"
    connections = []
    head = True
    for line in statement:
        if "+ USE" in line:
            use = line.split("+ USE", 1)[1].split()[0]
        if head:
            part = line.split(" + ", 1)[0]
            connections += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part)
            if " + " in line or line.rstrip().endswith(";"):
                head = False
    if use != "CLOCK":
        return
    for instance, _ in connections:
        if instance != "PIN":
            on_clock.add(plain(instance))


# Liberty groups as nested lists, with simple and complex attributes
def parse_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|[-+]?\d[\w.+-]*|[{}();:,]', text)
    position = 0

    def group():
        nonlocal position
        body = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return body
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                body.append((name, "attribute", value, None))
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    body.append((name, "group", arguments, group()))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    body.append((name, "complex", arguments, None))
            else:
                fail(f"{path} does not parse near '{name} {tokens[position]}'")
        return body

    return group()


def find(body, name, kind):
    return [entry for entry in body if entry[0] == name and entry[1] == kind]


# Energy per transition of each scalar input pin, in pJ, for every cell of a Liberty file
def pin_energies(path):
    library = parse_liberty(path)
    cells = {}
    for cell in [cell for top in library for cell in find(top[3] or [], "cell", "group")]:
        cells[cell[2][0]] = cell_energies(path, cell[3])
    if not cells:
        fail(f"{path} has no cell")
    return cells


def cell_energies(path, cell):
    energies = {}
    for name, kind, arguments, body in cell:
        if name != "pin" or kind != "group":
            continue
        powers = find(body, "internal_power", "group")
        if not powers:
            continue
        energy = 0.0
        for power in powers:
            if find(power[3], "when", "attribute"):
                fail(f"{path} pin {arguments[0]} has a conditional internal power, which this split does not take")
            edges = []
            for table in ("rise_power", "fall_power"):
                for entry in find(power[3], table, "group"):
                    values = [float(value) for text in find(entry[3], "values", "complex")[0][2]
                              for value in text.split(",")]
                    if max(values) - min(values) > 1e-12:
                        fail(f"{path} pin {arguments[0]}: {table} depends on slew")
                    edges.append(values[0])
            if len(edges) != 2:
                fail(f"{path} pin {arguments[0]} has {len(edges)} power tables")
            energy += sum(edges) / 2.0
        energies[arguments[0]] = energy
    return energies


# Budgets per macro from the run's configuration and the limits it includes
def macro_budgets(config):
    budgets = {}
    paths = []
    path = config
    while path:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
        paths.append(path)
        budgets = {**settings.get("power", {}).get("macro_mw", {}), **budgets}
        path = os.path.join(REPO, settings["include"]) if "include" in settings else None
    return budgets, paths


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group, in mW")
    parser.add_argument("run", help="sign-off run folder, such as build/signoff/mou")
    parser.add_argument("out", help="folder for power_breakdown.txt and power_breakdown.json")
    parser.add_argument("--config", help="sign-off configuration (default: signoff/NAME.toml of the run)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    arguments = parser.parse_args()
    run = arguments.run

    report = read_report(run)
    figures = report["figures"]
    config = arguments.config or os.path.join(REPO, "signoff", f"{report['name']}.toml")
    print(f"power_breakdown: run {run} ({report['name']}, verdict {report['verdict']})")
    instances = read_instances(os.path.join(run, "power/instances.tsv"))
    print(f"power_breakdown: {len(instances)} instances in power/instances.tsv")
    activity = read_activity(os.path.join(run, "activity/activity.tcl"))
    print(f"power_breakdown: {len(activity)} pins in activity/activity.tcl")
    masters, on_clock = read_def(os.path.join(run, "layout/final.def"))
    print(f"power_breakdown: {len(masters)} components in layout/final.def, {len(on_clock)} on clock nets")
    outputs = read_lef_outputs(sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef"))))
    energies = {}
    for path in sorted(glob.glob(os.path.join(run, "power/macro*.lib"))):
        energies.update(pin_energies(path))
    print(f"power_breakdown: Liberty of {', '.join(sorted(energies))} from power/macro*.lib")
    budgets, config_paths = macro_budgets(config)
    print(f"power_breakdown: macro budgets {budgets} from {', '.join(os.path.relpath(p, REPO) for p in config_paths)}")

    # Check that the table and the layout hold the same instances
    if set(masters) != set(instances):
        only_def = sorted(set(masters) - set(instances))[:5]
        only_table = sorted(set(instances) - set(masters))[:5]
        fail(f"layout and power table differ: only in the DEF {only_def}, only in the table {only_table}")
    for name, (cell, *_) in instances.items():
        if masters[name] != cell:
            fail(f"{name} is {masters[name]} in the DEF and {cell} in the power table")

    clock_hz = 1e9 / figures["period_clk_ns"]

    # Sort every instance into exactly one group
    members = defaultdict(list)
    name_mismatch = []
    for name, (cell, internal, switching, leakage) in instances.items():
        if cell not in outputs:
            fail(f"{name}: master {cell} is in no LEF under {arguments.lef_dir}")
        kit = bool(KIT_CELL.match(cell))
        buffer = kit and bool(BUFFER_MASTER.match(cell))
        tree = buffer and name in on_clock
        hold = bool(HOLD_NAME.match(name))
        matches = []
        if DATA_MACRO.match(cell):
            matches.append("data_macros")
        if STORE_MACRO.match(cell):
            matches.append("store")
        if kit and cell.startswith("ICG"):
            matches.append("clock_gates")
        if kit and PHYSICAL_MASTER.match(cell):
            matches.append("physical")
        if kit and REGISTER_MASTER.match(cell):
            matches.append("registers")
        if tree:
            matches.append("clock_tree")
        if hold:
            matches.append("hold_buffers")
        if kit and not matches:
            matches.append("other_logic")
        if len(matches) != 1:
            fail(f"{name} ({cell}) falls into {len(matches)} groups: {matches or 'none'}")
        if tree != bool(TREE_NAME.match(name)) and matches[0] in ("clock_tree", "other_logic"):
            name_mismatch.append(name)
        if hold and not buffer:
            fail(f"{name} is named as a hold buffer but is a {cell}")
        members[matches[0]].append(name)

    # Check each macro against its Liberty model, and split the store-data macros by port in proportion to it
    split = {"store_read": [0.0, 0.0], "store_write": [0.0, 0.0]}
    worst_model = 0.0
    for name in members["data_macros"] + members["store"]:
        cell, internal, switching, leakage = instances[name]
        model = {}
        if cell not in energies:
            fail(f"no Liberty for {cell} in power/macro*.lib")
        for pin, energy in energies[cell].items():
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            model[pin] = energy * 1e-12 * activity[key][0]
        total_model = sum(model.values())
        error = abs(total_model - internal) / internal if internal else abs(total_model)
        worst_model = max(worst_model, error)
        if error > 0.005:
            fail(f"{name}: the Liberty model gives {total_model * 1e3:.4f} mW of internal power, "
                 f"the run {internal * 1e3:.4f} mW")
        if not STORE_MACRO.match(cell):
            continue
        scale = internal / total_model
        for group, port in zip(("store_read", "store_write"), STORE_PORTS):
            split[group][0] += scale * sum(model[pin] for pin in model if pin in port)
        split["store_read"][1] += switching
        left = set(model) - {pin for port in STORE_PORTS for pin in port}
        if left:
            fail(f"{cell} has internal power on {sorted(left)}, which neither port takes")

    # Add up each group
    rows = {}
    for key, title in GROUPS:
        rows[key] = {"group": title, "instances": 0, "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0,
                     "total_mw": 0.0}
    macro_cells = {instances[name][0] for name in members["data_macros"] + members["store"]}
    for key, names in members.items():
        for name in names:
            cell, internal, switching, leakage = instances[name]
            target = "leakage_macros" if cell in macro_cells else "leakage_cells"
            rows[target]["instances"] += 1
            rows[target]["leakage_mw"] += leakage * 1e3
            if key == "store":
                continue
            rows[key]["instances"] += 1
            rows[key]["internal_mw"] += internal * 1e3
            rows[key]["switching_mw"] += switching * 1e3
    for key in ("store_read", "store_write"):
        rows[key]["instances"] = len(members["store"])
        rows[key]["internal_mw"] = split[key][0] * 1e3
        rows[key]["switching_mw"] = split[key][1] * 1e3
    counts = defaultdict(int)
    for name in members["data_macros"] + members["store"]:
        counts[instances[name][0]] += 1
    for cell in counts:
        if cell not in budgets:
            fail(f"the limits give no budget for {cell}")
    rows["macro_budgets"]["instances"] = sum(counts.values())
    rows["macro_budgets"]["budget_mw"] = sum(budgets[cell] * count for cell, count in counts.items())
    for key, row in rows.items():
        row["total_mw"] = row["internal_mw"] + row["switching_mw"] + row["leakage_mw"] + row.get("budget_mw", 0.0)
    if rows["physical"]["total_mw"] > 1e-9:
        fail(f"fill and tap cells draw {rows['physical']['total_mw']:.6f} mW")

    # Reconcile with the run's figures
    total = sum(row["total_mw"] for row in rows.values())
    instance_sum = sum(internal + switching + leakage for _, internal, switching, leakage in instances.values()) * 1e3
    budget = rows["macro_budgets"]["budget_mw"]
    macro_sum = sum(sum(instances[name][1:]) for name in members["data_macros"] + members["store"]) * 1e3
    checks = [
        ("power_mw", total, figures["power_mw"]),
        ("power_mw less the instance sum", figures["power_mw"] - instance_sum, budget),
        ("internal_power_mw", sum(value[1] for value in instances.values()) * 1e3, figures["internal_power_mw"]),
        ("switching_power_mw", sum(value[2] for value in instances.values()) * 1e3, figures["switching_power_mw"]),
        ("leakage_power_mw", sum(value[3] for value in instances.values()) * 1e3, figures["leakage_power_mw"]),
        ("macro_power_mw", macro_sum + budget, figures["macro_power_mw"]),
    ]
    for name, ours, theirs in checks:
        if abs(ours - theirs) > 1e-6 + 1e-7 * abs(theirs):
            fail(f"{name}: {ours:.6f} mW here, {theirs:.6f} mW in the run")

    # Compare the clock and register groups, leakage included, with the run's own grouping
    def with_leakage(*keys):
        return sum(sum(instances[name][1:]) for key in keys for name in members[key]) * 1e3

    compared = [("clock_power_mw", "clock tree cells and clock gates", with_leakage("clock_tree", "clock_gates")),
                ("sequential_power_mw", "registers", with_leakage("registers"))]

    # Clock pins of the macros, with their enables
    pin_rows = []
    macros = sorted(members["data_macros"]) + sorted(members["store"])
    for name in macros:
        cell = instances[name][0]
        ports = DATA_PORTS if DATA_MACRO.match(cell) else STORE_PORTS
        for clock, enable in ports:
            clock_key = f"{name}.{clock}"
            enable_key = f"{name}.{enable}"
            for key in (clock_key, enable_key):
                if key not in activity:
                    fail(f"no activity for {key}")
            toggles, _ = activity[clock_key]
            pin_rows.append({
                "instance": name,
                "clock_pin": clock,
                "enable_pin": enable,
                "clock_toggles_per_s": toggles,
                "edge_fraction": toggles / (2.0 * clock_hz),
                "enable_high": activity[enable_key][1],
                "enable_toggles_per_s": activity[enable_key][0],
                "clock_pin_mw": energies[cell][clock] * 1e-12 * toggles * 1e3,
            })
    if len(pin_rows) != len(members["data_macros"]) + 2 * len(members["store"]):
        fail("a macro clock pin is missing")

    # Write the tables
    os.makedirs(arguments.out, exist_ok=True)
    lines = [f"Power of {report['name']} on the workload, corner TT, from {os.path.abspath(run)}", ""]
    lines.append(f"{'Group':44} {'Instances':>9} {'Internal':>9} {'Switching':>9} {'Leakage':>9} "
                 f"{'Budget':>9} {'Total':>9}")
    for key, _ in GROUPS:
        row = rows[key]
        lines.append(f"{row['group']:44} {row['instances']:9d} {row['internal_mw']:9.3f} {row['switching_mw']:9.3f} "
                     f"{row['leakage_mw']:9.3f} {row.get('budget_mw', 0.0):9.3f} {row['total_mw']:9.3f}")
    lines.append(f"{'Total':44} {len(instances):9d} {'':9} {'':9} {'':9} {'':9} {total:9.3f}")
    lines.append(f"{'power_mw of report.json':44} {'':9} {'':9} {'':9} {'':9} {'':9} {figures['power_mw']:9.3f}")
    lines += [
        "",
        "All figures are in mW. The store-data macros count once in each of their two port rows.",
        f"The total is the sum of power/instances.tsv ({instance_sum:.3f} mW) and the limits' budgets "
        f"({budget:.3f} mW), which the sign-off adds once for each macro instance. It matches power_mw, "
        "internal, switching, leakage and macro power to 1e-6 mW.",
        "The store-data internal power is split by the Liberty tables: each scalar pin's energy per transition "
        "times its toggle rate, so rclk and ren_in for the read port and wclk and wen_in for the write port. "
        "The bus pins (address, data and mask) are left out, as the run's figures leave them out. "
        f"The model is within {worst_model * 100:.4f} % of each macro's figure, and the split is scaled to "
        "the figure. The macros' switching power (their read data outputs) is in the read row.",
        "Clock tree cells are buffers and inverters with a pin on a net of type CLOCK. Hold buffers are named "
        "holdN by the hold repair and hold_final by the final hold round.",
        f"Cells whose tree name and clock net disagree: {len(name_mismatch)}"
        + (f" ({', '.join(sorted(name_mismatch)[:6])})" if name_mismatch else "") + ".",
    ]
    for figure, what, ours in compared:
        if figure in figures:
            lines.append(f"With their leakage, the {what} draw {ours:.4f} mW, against {figure} {figures[figure]:.4f} mW.")
    lines += [
        "",
        f"Macro clock pins, clk at {clock_hz / 1e6:.2f} MHz. Edge fraction is the clock toggle rate over twice "
        "the clock frequency.",
        "",
        f"{'Instance':44} {'Clock':5} {'Toggles/s':>11} {'Edges':>7} {'Enable':7} {'High':>7} {'Pin mW':>7}",
    ]
    for row in pin_rows:
        lines.append(f"{row['instance']:44} {row['clock_pin']:5} {row['clock_toggles_per_s']:11.4e} "
                     f"{row['edge_fraction']:7.4f} {row['enable_pin']:7} {row['enable_high']:7.4f} "
                     f"{row['clock_pin_mw']:7.3f}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "power_breakdown.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(arguments.out, "power_breakdown.json"), "w") as handle:
        json.dump({"run": os.path.abspath(run), "name": report["name"], "power_mw": figures["power_mw"],
                   "total_mw": total, "instance_sum_mw": instance_sum, "budgets_mw": budgets,
                   "clock_mhz": clock_hz / 1e6, "model_error": worst_model,
                   "groups": [dict(key=key, **rows[key]) for key, _ in GROUPS],
                   "clock_pins": pin_rows}, handle, indent=1)
    sys.stdout.write(text)
    print(f"power_breakdown: written {arguments.out}/power_breakdown.txt and power_breakdown.json")


if __name__ == "__main__":
    main()
