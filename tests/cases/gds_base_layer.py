#!/usr/bin/env python3
"""GDS layer case: an extra gate shape and a standard cell moved by a site"""

import re
import sys

import klayout.db as db

SITE_WIDTH = 0.054
GATE = db.LayerInfo(7, 0)
LOGIC = re.compile(r"(?!FILLER|TAPCELL|TIE)\w+_ASAP7_75t_\w+")

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("mou")
if top is None:
    sys.exit("gds case: no cell mou")

# Move the first logic cell one site east
instance = next((item for item in top.each_inst() if LOGIC.fullmatch(item.cell.name)), None)
if instance is None:
    sys.exit("gds case: no logic cell to move")
name, old = instance.cell.name, instance.dcplx_trans.disp
instance.transform(db.DTrans(SITE_WIDTH, 0))
print(f"gds case: moved {name} from ({old.x:.3f}, {old.y:.3f}) to "
      f"({instance.dcplx_trans.disp.x:.3f}, {instance.dcplx_trans.disp.y:.3f})")

# Draw a gate box where the layout has no gate, found on a 1 um grid over the die
gate = layout.layer(GATE)
die = top.dbbox()
spot = None
for x in range(int(die.left) + 1, int(die.right)):
    for y in range(int(die.bottom) + 1, int(die.top)):
        window = db.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5)
        if top.begin_shapes_rec_touching(gate, window).at_end():
            spot = db.DBox(x - 0.1, y - 0.1, x + 0.1, y + 0.1)
            break
    if spot:
        break
if spot is None:
    sys.exit("gds case: no free spot for the gate box")
top.shapes(gate).insert(spot)
print(f"gds case: added a gate box at {spot}")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"gds case: wrote {target}")
