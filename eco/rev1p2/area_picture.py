"""Picture of the REVISION bits that release 1.2 changes, from a GDS, for the ECO's record.

    $PYTHON_EXE eco/rev1p2/area_picture.py GDS CELLS.txt PNG

CELLS.txt is the ECO's list of the cells whose pins it reconnects (name, master, box in um), which
eco.tcl writes. They are framed in red; Metal1 to Metal3, Via1, Via2 and the cell outlines are drawn. Run it
on release 1.1's GDS and on release 1.2's for the same area before and after.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit(__doc__)
gds_path, cells_path, png_path = sys.argv[1:4]

boxes = []
with open(cells_path) as cells:
    for line in cells:
        name, master, *box = line.split()
        boxes.append(db.DBox(*(float(value) for value in box)))
if not boxes:
    sys.exit(f"area_picture: no cell in {cells_path}")
area = boxes[0]
for box in boxes[1:]:
    area += box
area = area.enlarged(4, 4)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_path)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
layout = view.active_cellview().layout()
top = view.active_cellview().cell
marker = layout.layer(1000, 0)
for box in boxes:
    top.shapes(marker).insert(box)
properties = lay.LayerPropertiesNode()
properties.source = "1000/0"
properties.frame_color = 0xff0000
properties.fill_color = 0xff0000
properties.dither_pattern = 1
properties.width = 2
view.insert_layer(view.end_layers(), properties)

# Metal1 (8/0) in grey, Metal2 (10/0) in blue, Metal3 (30/0) in green, the vias Via1 (19/0) and Via2
# (29/0) in black, and the cell outlines (189/0).
colours = {(8, 0): 0xb0b0b0, (10, 0): 0x2040ff, (30, 0): 0x00a000, (19, 0): 0x000000, (29, 0): 0x000000,
           (189, 0): 0x808080}
layer_iterator = view.begin_layers()
while not layer_iterator.at_end():
    node = layer_iterator.current()
    key = (node.source_layer, node.source_datatype)
    if key == (1000, 0):
        pass
    elif key not in colours:
        node.visible = False
    else:
        node.frame_color = colours[key]
        node.fill_color = colours[key]
        node.dither_pattern = 1 if key == (189, 0) else (0 if key in {(19, 0), (29, 0)} else 5)
        node.transparent = True
    layer_iterator.next()
view.max_hier()
view.zoom_box(area)
view.save_image(png_path, 1000, int(1000 * area.height() / area.width()))
print(f"area_picture: {png_path}, {len(boxes)} cells in {area}")
