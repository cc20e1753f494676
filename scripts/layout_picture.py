import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
colors = {
    "die": "#000000",
    "macro": "#404040",
    "ingress": "#1f77b4",
    "queue": "#2ca02c",
    "buffer": "#17becf",
    "merge": "#d62728",
    "time": "#ff7f0e",
    "registers": "#9467bd",
    "clock": "#e377c2",
    "other": "#c8c8c8",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tarsier_tsi")
layers = {name: layout.layer(number, 0, name) for number, name in enumerate(colors)}

with open(boxes) as handle:
    for line in handle:
        unit, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        if unit == "die":
            top.shapes(layers[unit]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 400))
        else:
            top.shapes(layers[unit]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "tarsier_tsi"
for name, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colors).index(name)}/0@{index + 1}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 700, 960)
