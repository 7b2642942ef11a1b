import pya

# COLOURS, drawn in this order
colours = {
    "die": 0x404040, "blockage": 0xe0c060, "macro": 0x3060c0, "logic": 0x70b070,
    "buffer": 0xc07030, "flop": 0xb03030, "gate": 0x8000c0, "tap": 0x909090,
    "pin": 0x000000,
}

# BOXES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(colours)}
with open(boxes) as source:
    for line in source:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

# DRAW
box = top.bbox()
scale = 1600.0 / max(box.width(), box.height())
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colours).index(kind) + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if kind in ("die", "blockage") else 0
    node.transparent = kind in ("die", "blockage")
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(box.width() * scale), int(box.height() * scale))
