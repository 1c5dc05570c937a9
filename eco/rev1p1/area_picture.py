import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, cells_path, png_path = sys.argv[1:4]

# NEW CELLS
# The REVISION logic sits beside the SPI shift register. The diodes lie elsewhere on the die.
boxes = []
with open(cells_path) as cells:
    for line in cells:
        name, master, *box = line.split()
        if master != "sg13g2_antennanp":
            boxes.append(db.DBox(*(float(value) for value in box)))
if not boxes:
    sys.exit(f"area_picture: no REVISION cell in {cells_path}")
area = boxes[0]
for box in boxes[1:]:
    area += box
area = area.enlarged(8, 8)

# VIEW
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
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)

# Metal1, Metal2 and the cell outlines only, so that the new cells stand out.
shown = {(8, 0), (10, 0), (189, 0), (1000, 0)}
layer_iterator = view.begin_layers()
while not layer_iterator.at_end():
    node = layer_iterator.current()
    if (node.source_layer, node.source_datatype) not in shown:
        node.visible = False
    elif (node.source_layer, node.source_datatype) != (1000, 0):
        node.transparent = True
        node.dither_pattern = 5
    layer_iterator.next()
view.max_hier()
view.zoom_box(area)
view.save_image(png_path, 1000, int(1000 * area.height() / area.width()))
print(f"area_picture: {png_path}, {len(boxes)} cells in {area}")
