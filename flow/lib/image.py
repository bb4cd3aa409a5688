# Picture of a placed block from the boxes that picture.tcl lists, drawn by KLayout

import os
import pya

kinds = {
    "strap": (1, 0x34345a),
    "tap": (2, 0x505050),
    "logic": (3, 0xa8a8a8),
    "buffer": (4, 0x66a61e),
    "flop": (5, 0xd95f02),
    "gate": (6, 0xe7298a),
    "macro": (7, 0x4a78b0),
    "pin": (8, 0xffe000),
    "outline": (9, 0xffffff),
}

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for kind, (number, colour) in kinds.items()}
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if kind == "pin":
            box = box.enlarged(600, 0)
        cell.shapes(layers[kind]).insert(box)

drawing = out + ".oas"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.clear_layers()
for kind, (number, colour) in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = 0x1a1a1a if kind in ("macro", "logic", "flop", "buffer") else colour
    properties.dither_pattern = 1 if kind == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, int(size), int(size))
os.remove(drawing)
