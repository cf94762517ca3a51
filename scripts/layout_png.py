"""Draws the boxes of layout_boxes.py as a PNG with KLayout.

python3 scripts/layout_png.py BOXES.json OUTPUT.png [WIDTH]
"""
import json
import sys

import klayout.db as db
import klayout.lay as lay

data = json.load(open(sys.argv[1]))
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
colours = {"die": "#000000", "macro": "#3b6fb6", "logic": "#9aa5b1", "flop": "#d9822b",
           "clock": "#c23030", "other": "#5a8f29", "pin": "#8e44ad"}
layers = {name: layout.layer(index, 0) for index, name in enumerate(colours, start=1)}


def shape(name, coordinates):
    x0, y0, x1, y1 = coordinates
    top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1))


shape("die", data["die"])
for cell in data["cells"]:
    shape(cell["kind"], cell["box"])
for pin in data["pins"]:
    shape("pin", pin)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("layout").cell_index(), index)
for name, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(name) + 1}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = data["die"]
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 1
view.save_image(sys.argv[2], width, height)
