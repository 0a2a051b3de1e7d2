"""Draw the boxes that image.tcl wrote into a small PNG with KLayout."""
import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "die": (0x606060, 0),
    "core": (0x909090, 0),
    "keepout": (0x8a3b7a, 1),
    "macro": (0x9cd67a, 1),
    "cell": (0x5a8fd8, 1),
    "flop": (0xe0a03a, 1),
    "buffer": (0xd84a4a, 1),
    "tap": (0x404040, 1),
    "pin": (0xffe060, 1),
}

boxes_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("level")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE, 1)}
with open(boxes_file) as handle:
    for line in handle:
        kind, *coords = line.split()
        if kind not in layers:
            raise SystemExit(f"image.py: unknown kind {kind}")
        box = db.DBox(*(float(value) for value in coords))
        if kind == "pin":
            # Pins are a few tens of nm wide, so they are drawn 1 um square.
            box = db.DBox(box.center().x - 0.5, box.center().y - 0.5, box.center().x + 0.5, box.center().y + 0.5)
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, (colour, filled) in STYLE.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(STYLE).index(kind) + 1}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
bounds = top.dbbox()
height = max(1, round(width * bounds.height() / bounds.width()))
view.save_image(image_file, width, height)
