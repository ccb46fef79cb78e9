#!/usr/bin/env python3
"""Layout picture from the boxes that picture.tcl writes. Usage: picture.py BOXES PNG"""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Drawing order and style of each kind of box
styles = {
    "die": ("#000000", "#ffffff", 1),
    "core": ("#808080", "#ffffff", 1),
    "blockage": ("#c04040", "#f0c0c0", 1),
    "cell": ("#3060c0", "#3060c0", 0),
    "macro": ("#404040", "#a0a0a0", 0),
    "pin": ("#e08000", "#e08000", 0),
}

layout = db.Layout()
top = layout.create_cell("picture")
layers = {}
for number, kind in enumerate(styles):
    layers[kind] = layout.layer(number + 1, 0, kind)

with open(boxes_file) as handle:
    for line in handle:
        kind, *values = line.split()
        if kind == "dbu":
            layout.dbu = 1.0 / int(values[0])
            continue
        x1, y1, x2, y2 = (int(value) for value in values)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(db.Path([db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2),
                                                     db.Point(x1, y2), db.Point(x1, y1)], 200))
        else:
            top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, (frame, fill, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
# Longer side 1600 pixels
extent = layout.top_cell().bbox()
ratio = extent.height() / max(1, extent.width())
width, height = (1600, int(1600 * ratio) + 40) if ratio <= 1 else (int(1600 / ratio) + 40, 1600)
view.save_image(png_file, width, height)
