"""Copy the pin shapes of the routing layers from datatype 16 to 20 in a sky130 GDS, in place."""
import sys

import klayout.db as db

# li1 and met1 to met5
LAYERS = (67, 68, 69, 70, 71, 72)

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
copied = 0
for number in LAYERS:
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    shapes = top.shapes(pins)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)
if not copied:
    sys.exit(f"gds_pins: no pin shapes on datatype 16 in {path}")
layout.write(path)
print(f"gds_pins: {copied} pin shapes copied to datatype 20 in {path}")
