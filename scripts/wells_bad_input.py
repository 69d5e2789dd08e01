# words: good GDS, bad GDS
# An unconnected n-well square 1 um from the pin edge of an SRAM, which the kit's NW.b1
# (1.8 um between n-wells of different nets) must flag.
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
nwell = layout.layer(31, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        box = instance.dbbox()
        break
else:
    sys.exit("wells_bad_input: no SRAM in the layout")

# below the bottom edge in the cell's frame is the pin edge of an R0 macro, so this lands
# either in a pin halo or beside a pinless edge, clear of any tie
x = box.left + 20.0
y = box.bottom - 4.0 if box.bottom > 10.0 else box.top + 1.0
top.shapes(nwell).insert(db.DBox(x, y, x + 3.0, y + 3.0))
layout.write(sys.argv[2])
print(f"wells_bad_input: n-well square at ({x:.2f}, {y:.2f}) um beside {instance.cell.name}")
