#!/usr/bin/env python3
# Copies the RTL and makes load slot 0 take its array row a cycle after the read, from the held macro output.

import os
import shutil
import sys

source, target = sys.argv[1:3]


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"late load: expected one copy of {old.strip()!r} in mou_load_pipe.sv, found {text.count(old)}")
    return text.replace(old, new)


# Copy the sources and point the file list at the copy
os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    if name.endswith(".sv"):
        shutil.copy(os.path.join(source, name), os.path.join(target, name))
with open(os.path.join(source, "files.f")) as handle:
    lines = handle.read().splitlines()
with open(os.path.join(target, "files.f"), "w") as handle:
    for line in lines:
        if line.endswith(".sv"):
            line = os.path.join(target, os.path.basename(line))
        handle.write(line + "\n")

# Read slot 0's row from the macro in the cycle after the capture cycle
path = os.path.join(target, "mou_load_pipe.sv")
with open(path) as handle:
    text = handle.read()
late_row = """    logic [3:0]  macro_late_q;
    logic [63:0] array_late;

    always_ff @(posedge clk) begin
      macro_late_q <= macro;
    end

    assign array_late = (s == 0) ? array_dword[macro_late_q] : array_q;

    // Replace forwarded bytes, then align and extend
"""
text = replace_once(text, "    // Replace forwarded bytes, then align and extend\n", late_row)
text = replace_once(text, ": array_q[b*8 +: 8];", ": array_late[b*8 +: 8];")
with open(path, "w") as handle:
    handle.write(text)
print(f"late load: {path} reads slot 0's row from the macro a cycle late")
