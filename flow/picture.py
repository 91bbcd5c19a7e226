# Layout picture from a rectangle dump
import pya

colors = {
    "die": 0xf4f4f4,
    "macro": 0x5a6fa8,
    "cell": 0x9ccf8c,
    "flop": 0xd98c3a,
    "clock": 0xc02060,
    "pin": 0x202020,
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tgl")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors, 1)}
scale = float(dbu)
with open(rectangles) as source:
    for line in source:
        kind, *box = line.split()
        x1, y1, x2, y2 = (int(round(int(value) / scale / layout.dbu)) for value in box)
        if kind == "pin":
            x1, y1, x2, y2 = x1 - 600, y1 - 600, x2 + 600, y2 + 600
        top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

# Draw the die first and the pins last
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
for number, (kind, color) in enumerate(colors.items(), 1):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = color
    props.frame_color = 0x404040 if kind == "macro" else color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(png, int(width), int(int(width) * box.height() / box.width()))
print(f"picture {png}")
