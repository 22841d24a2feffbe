import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]

# One colour for each unit group, macros grey.
colours = {"die": 0xf4f4f4, "macro": 0x9a9a9a, "shared": 0x2f6fb3, "dma": 0x222222,
           "lane0": 0xd2552a, "lane1": 0x3c9a3c, "lane2": 0x8e44ad, "lane3": 0xc8a21e}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sst_lookup")
layers = {}
for number, group in enumerate(colours):
    layers[group] = layout.layer(number + 1, 0)

with open(boxes_file) as handle:
    for line in handle:
        group, x1, y1, x2, y2 = line.split()
        top.shapes(layers[group]).insert(db.DBox(float(x1), float(y1), float(x2), float(y2)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "sst_lookup"
for group, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(group) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 820)
