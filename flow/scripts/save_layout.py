"""Placement picture from the boxes of layout_boxes.py, for klayout -b."""

import json

import pya

data = json.load(open(boxes_file))
styles = [
    ("logic", 0xb8b8b8),
    ("tap", 0x707070),
    ("buffer", 0x40b040),
    ("flop", 0xe0a020),
    ("clock gate", 0xff2020),
    ("macro", 0x4060c0),
    ("keep-out", 0xff40ff),
    ("pin", 0x000000),
    ("core", 0x000000),
]

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
for index, (kind, _) in enumerate(styles):
    layer = picture.layer(index + 1, 0)
    if kind == "core":
        outer = pya.Box(*data["core"])
        inner = outer.enlarged(-200, -200)
        canvas.shapes(layer).insert(pya.Region(outer) - pya.Region(inner))
        continue
    for x0, y0, x1, y1 in data["boxes"][kind]:
        canvas.shapes(layer).insert(pya.Box(x0, y0, x1, y1))

# The view draws the layers of a loaded file only, so the picture goes through one
picture_file = png_file.rsplit(".", 1)[0] + ".oas"
picture.write(picture_file)
view = pya.LayoutView()
view.load_layout(picture_file, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = {f"{index + 1}/0@1": colour for index, (_, colour) in enumerate(styles)}
entry = view.begin_layers()
while not entry.at_end():
    props = entry.current().dup()
    props.fill_color = colours[props.source]
    props.frame_color = colours[props.source]
    props.dither_pattern = 0
    view.set_layer_properties(entry, props)
    entry.next()
view.max_hier()
view.zoom_box(pya.DBox(*[value / 1000 for value in data["die"]]).enlarged(2, 2))
width, height = data["die"][2] - data["die"][0], data["die"][3] - data["die"][1]
scale = 2400.0 / max(width, height)
view.save_image(png_file, max(300, int(width * scale)), max(300, int(height * scale)))
