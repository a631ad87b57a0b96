# Stretches the cdef_valid pin shapes of the hand-off GDS 1 um out past the die's left edge
import os
import sys

import klayout.db as db

PIN = "cdef_valid"
STRETCH_UM = 1.0

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
stretch = round(STRETCH_UM / layout.dbu)

# PIN SHAPES ON THE EDGE
# The router names each shape's net in property 1.
changed = 0
for layer in layout.layer_indexes():
    for shape in list(top.shapes(layer).each()):
        if shape.is_box() and shape.box.left == 0 and shape.property(1) == PIN:
            box = shape.box
            shape.box = db.Box(box.left - stretch, box.bottom, box.right, box.top)
            changed += 1
if not changed:
    sys.exit(f"views_gds_pin: no shape of {PIN} on the left edge of {path}")

options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(path + ".damaged", options)
os.replace(path + ".damaged", path)
print(f"{path}: {changed} shapes of {PIN} stretched {STRETCH_UM:g} um past the left edge")
