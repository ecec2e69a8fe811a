"""Finish a streamed sky130 GDS in place: copy the pin shapes of the routing layers from datatype 16 to 20,
and move the metal fill, which the stream step writes into a cell of its own (NAME_DEF_FILL), into the top
cell, where sign-off's decks look for added shapes."""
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

fill_cells = [cell for cell in layout.each_cell() if cell.name == f"{top.name}_DEF_FILL"]
fill_shapes = 0
for fill in fill_cells:
    placed = [instance for instance in top.each_inst() if instance.cell_index == fill.cell_index()]
    if len(placed) != 1 or fill.child_cells() or fill.parent_cells() != 1:
        sys.exit(f"gds_pins: {fill.name} is not placed once in {top.name} alone, or holds cells")
    fill_shapes = sum(fill.shapes(index).size() for index in layout.layer_indexes())
    placed[0].flatten()
    layout.delete_cell(fill.cell_index())
layout.write(path)
print(f"gds_pins: {copied} pin shapes copied to datatype 20 and {fill_shapes} fill shapes moved into {top.name} in {path}")
