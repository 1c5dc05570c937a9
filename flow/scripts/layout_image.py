import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, png_path = sys.argv[1], sys.argv[2]

# LAYERS
styles = {
    "die": (0xf4f4f4, 0x808080, 0),
    "core": (0xffffff, 0x404040, 0),
    "pad": (0x9fb8d8, 0x3a5a8a, 0),
    "macro": (0x7fa7c9, 0x1f4f7f, 0),
    "keepout": (0xe06060, 0xa00000, 2),
    "cell": (0xd9a441, 0xb07a10, 0),
    "flop": (0x4f9a4f, 0x2f6a2f, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(styles)}

# SHAPES
with open(shapes_path) as shapes:
    for line in shapes:
        kind, *box = line.split()
        x0, y0, x1, y1 = (float(value) for value in box)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placed"
for name, (fill, frame, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(name) + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1200, 1200)
