#!/usr/bin/env python3
"""A picture of a small window of a GDS: the pSD band (pSD, 14/0), Metal1 (8/0) and the cells' outlines
(189/4 in the kit's cells), for a layout rule marker and its neighbours.

    python3 scripts/zoom_picture.py GDS X Y HALF PNG [TITLE]

X and Y are the window's centre and HALF its half width, in um; the picture is 800 x 800 pixels.
"""
import sys

import klayout.db as db
import klayout.lay as lay

gds, x, y, half, png = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
layout = db.Layout()
layout.read(gds)
top = layout.top_cells()[0]
box = db.DBox(x - half, y - half, x + half, y + half)
window = layout.cell(layout.clip(top.cell_index(), box.to_itype(layout.dbu)))
window.name = "zoom"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "zoom"
styles = [("189/4", 0xffffff, 0x404040, 1, 2), ("8/0", 0x8080ff, 0x4040c0, 5, 1), ("14/0", 0xe08040, 0xa04000, 0, 2)]
for source, fill, frame, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(box)
view.save_image(png, 800, 800)
