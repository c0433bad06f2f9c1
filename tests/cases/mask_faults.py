#!/usr/bin/env python3
import sys

import klayout.db as db

# A copy of a GDS with one fault: "box LAYER DATATYPE" adds a box of 1 x 0.032 um to the top cell
# at the die's centre, "move" shifts the first inverter of the top cell by one placement site.
source, target, fault = sys.argv[1], sys.argv[2], sys.argv[3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
if fault == "box":
    layer, datatype = int(sys.argv[4]), int(sys.argv[5])
    centre = top.bbox().center()
    box = db.Box(centre.x, centre.y, centre.x + int(1.0 / layout.dbu), centre.y + int(0.032 / layout.dbu))
    top.shapes(layout.layer(layer, datatype)).insert(box)
    print(f"{target}: one box on {layer}/{datatype} at {box}")
elif fault == "move":
    inst = next(inst for inst in top.each_inst() if layout.cell(inst.cell_index).name.startswith("INVx1_"))
    name = layout.cell(inst.cell_index).name
    before = inst.trans
    inst.transform(db.Trans(int(0.054 / layout.dbu), 0))
    print(f"{target}: {name} moved from {before} to {inst.trans}")
else:
    sys.exit(f"unknown fault {fault}")
layout.write(target)
