#!/usr/bin/env python3
"""Power breakdown case: a copy of a sign-off run with a short table line or a wrong total"""

import json
import os
import sys

source, target, case = sys.argv[1:4]

# Link the large files, copy the ones that a case changes
for folder, name in (("layout", "final.def"), ("activity", "activity.tcl"), ("power", "macro0.lib"),
                     ("power", "macro1.lib"), ("power", "instances.tsv"), (".", "report.json")):
    os.makedirs(os.path.join(target, folder), exist_ok=True)
    path = os.path.join(target, folder, name)
    if os.path.lexists(path):
        os.remove(path)
    if not (case == "short_line" and name == "instances.tsv") and not (case == "total_off" and name == "report.json"):
        os.symlink(os.path.abspath(os.path.join(source, folder, name)), path)

if case == "short_line":
    with open(os.path.join(source, "power/instances.tsv")) as reader, \
            open(os.path.join(target, "power/instances.tsv"), "w") as writer:
        for number, line in enumerate(reader, 1):
            writer.write(line.rsplit("\t", 1)[0] + "\n" if number == 1001 else line)
elif case == "total_off":
    with open(os.path.join(source, "report.json")) as handle:
        report = json.load(handle)
    report["figures"]["power_mw"] += 0.5
    with open(os.path.join(target, "report.json"), "w") as handle:
        json.dump(report, handle)
else:
    sys.exit(f"power case: no case {case}")
print(f"power case: wrote {target} ({case})")
