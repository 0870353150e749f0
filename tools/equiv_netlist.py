#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[],
                        help="cell whose instances have no connections and can go")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Find the top module header
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"equiv netlist: no module {args.top} in {args.source}")
    ports = [port.strip() for port in header.group(1).split(",")]

    # Turn each removed output into a plain wire
    for name in args.remove_port:
        if name not in ports:
            sys.exit(f"equiv netlist: {args.top} has no port {name}")
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"equiv netlist: no output declaration of {name}")
        print(f"equiv netlist: output {name} is now a wire")
    start, end = header.span(1)
    text = text[:start] + ", ".join(ports) + text[end:]

    # Drop instances of unconnected cells
    for cell in args.drop_cell:
        instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+(\S+)\s*\(([^;]*)\)\s*;\n", re.M)
        connected = [match.group(1) for match in instance.finditer(text) if match.group(2).strip()]
        if connected:
            sys.exit(f"equiv netlist: {cell} {connected[0]} has connections and cannot be dropped")
        text, count = instance.subn("", text)
        print(f"equiv netlist: {count} instances of {cell} dropped")

    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
