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

# an SRAM's pins lie on its bottom edge, which faces down when it is placed R0 and up when it is
# mirrored (MX), and the pin edge faces the halo, where no cell and no other macro stands; the
# other edge can face another macro of a double row, whose n-well the square would join
x = box.left + 20.0
y = box.top + 1.0 if instance.dcplx_trans.is_mirror() else box.bottom - 4.0
top.shapes(nwell).insert(db.DBox(x, y, x + 3.0, y + 3.0))
layout.write(sys.argv[2])
print(f"wells_bad_input: n-well square at ({x:.2f}, {y:.2f}) um beside {instance.cell.name}")
