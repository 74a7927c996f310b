# ----------------------------------------------------------------------------
# gds_cell_moved.py
# Planted fault: one logic cell moved in the final GDS
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

gds_file = os.environ.get("GDS", "build/shrikebill/final/final.gds")
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# First logic cell by instance name, so that every run moves the same one.
# The DEF reader keeps each instance name in property 1.
physical = re.compile(r"sg13g2_(fill|decap|antenna|tie|IOPad|Corner|Filler)")
cells = {}
for instance in top.each_inst():
    cell_name = instance.cell.name
    name = instance.property(1)
    if name is not None and cell_name.startswith("sg13g2_") and not physical.match(cell_name):
        cells[str(name)] = instance
if not cells:
    print(f"gds_cell_moved: no named logic cell in the top cell of {gds_file}")
    sys.exit(1)
name = min(cells)
instance = cells[name]

shift = round(5 / layout.dbu)
x, y = instance.trans.disp.x * layout.dbu, instance.trans.disp.y * layout.dbu
instance.transform(db.Trans(db.Vector(shift, 0)))
print(f"gds_cell_moved: {name} ({instance.cell.name}) at {x:.3f} {y:.3f} um moved 5 um east in {gds_file}")

# Replace the file, so that a linked build is left alone
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(gds_file + ".fault", options)
os.replace(gds_file + ".fault", gds_file)
