#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
SCAN_FLOP = re.compile(r"SDF[HL]x")
PASS_THROUGH = re.compile(r"(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"(INV|CKINV)")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = dict(PIN.findall(body))
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]

    # Find the port that clocks an instance, through buffers and clock gates
    def clock_port(self, name):
        net = self.pins[name].get("CLK")
        for _ in range(64):
            if net not in self.driver:
                return net
            source, _pin = self.driver[net]
            cell = self.cells[source]
            if cell.startswith("ICG"):
                net = self.pins[source]["CLK"]
            elif PASS_THROUGH.match(cell):
                net = self.pins[source]["A"]
            else:
                return None
        return None


# Find the SI pins and scan_out ports that a net reaches through buffers and inverters
def next_scan_sinks(netlist, net):
    sinks = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            sinks.append(("port", current, inversions))
        for name, pin in netlist.loads.get(current, []):
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                sinks.append(("flop", name, inversions))
            elif PASS_THROUGH.match(cell) and pin == "A":
                step = 1 if INVERTING.match(cell) else 0
                pending.append((netlist.pins[name]["Y"], inversions + step))
    return sinks


# Walk one chain and return its flops, its inversions and the errors found
def trace(netlist, port):
    flops = []
    inversions = 0
    net = f"scan_in[{port}]"
    on_chain = set()
    while True:
        sinks = next_scan_sinks(netlist, net)
        if not sinks:
            where = flops[-1] if flops else net
            return flops, inversions, [f"chain {port} stops after {len(flops)} flops at {where}"]
        if len(sinks) > 1:
            names = ", ".join(sink[1] for sink in sinks[:4])
            return flops, inversions, [f"chain {port} forks after {len(flops)} flops into {names}"]
        kind, name, steps = sinks[0]
        inversions += steps
        if kind == "port":
            if name != f"scan_out[{port}]":
                return flops, inversions, [f"chain {port} ends at {name}"]
            return flops, inversions, []
        if name in on_chain:
            return flops, inversions, [f"chain {port} loops back to {name}"]
        on_chain.add(name)
        flops.append(name)
        inversions += 1
        net = netlist.pins[name].get("QN")
        if net is None:
            return flops, inversions, [f"chain {port} reaches {name}, which has no QN net"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file to receive the chain table as plusargs")
    parser.add_argument("--unchained", action="append", default=[],
                        help="name pattern of scan flops that may stay off the chains while their clock is tied")
    args = parser.parse_args()

    print(f"trace chains: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    scan_flops = netlist.scan_flops()
    print(f"trace chains: {len(netlist.cells)} instances, {len(scan_flops)} scan flops", flush=True)

    # Walk every chain
    errors = []
    chained = defaultdict(list)
    rows = []
    for port in range(args.chains):
        flops, inversions, found = trace(netlist, port)
        errors += found
        for name in flops:
            chained[name].append(port)
        clocks = sorted({str(netlist.clock_port(name)) for name in flops})
        if len(clocks) > 1:
            errors.append(f"chain {port} mixes clocks {', '.join(clocks)}")
        rows.append((port, clocks[0] if clocks else "-", len(flops), inversions))

    # Check that each scan flop is on one chain
    unchained = [name for name in scan_flops if name not in chained]
    spares = [name for name in unchained if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.unchained)]
    for name in spares:
        driver = netlist.driver.get(netlist.pins[name].get("CLK"))
        if driver is None or not netlist.cells[driver[0]].startswith("TIE"):
            errors.append(f"{name} is off the chains but its clock is not tied")
    if spares:
        print(f"trace chains: {len(spares)} spare flops off the chains, clocks tied", flush=True)
    unchained = [name for name in unchained if name not in spares]
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    repeated = [name for name, ports in chained.items() if len(ports) > 1]
    if repeated:
        errors.append(f"{len(repeated)} scan flops on several chains, first {repeated[0]}")

    print("chain  clock  flops  inversions  scan_out")
    for port, clock, length, inversions in rows:
        parity = "inverted" if inversions % 2 else "true"
        print(f"{port:5}  {clock:5}  {length:5}  {inversions:10}  {parity}")
    print(f"trace chains: {sum(row[2] for row in rows)} flops on {args.chains} chains")

    if errors:
        for error in errors:
            print(f"trace chains: ERROR {error}")
        sys.exit(1)

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for port, _clock, length, inversions in rows:
                handle.write(f"+chain_length_{port}={length}\n+chain_inverts_{port}={inversions % 2}\n")
        print(f"trace chains: table written to {args.plusargs}")


if __name__ == "__main__":
    main()
