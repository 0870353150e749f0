#!/usr/bin/env python3
# Breaks one scan chain: the middle flop of chain 3 gets its SI pin tied low.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from trace_chains import Netlist, trace

source, target = sys.argv[1:3]
chain = 3

# Find the middle flop of the chain
netlist = Netlist(source)
flops, _inversions, errors = trace(netlist, chain)
if errors or not flops:
    sys.exit(f"broken netlist: chain {chain} of {source} is not whole to begin with")
victim = flops[len(flops) // 2]
old_net = netlist.pins[victim]["SI"]

# Tie its SI pin in the text
with open(source) as handle:
    text = handle.read()
start = text.find(victim + " ")
end = text.find(");", start)
if start < 0 or end < 0:
    sys.exit(f"broken netlist: {victim} not found in the text")
body, count = re.subn(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"broken netlist: SI pin of {victim} not found")
text = text[:start] + body + text[end:]

with open(target, "w") as handle:
    handle.write(text)
print(f"broken netlist: SI of {victim} (flop {len(flops) // 2} of {len(flops)} on chain {chain}) "
      f"tied low, was {old_net}")
