# Track usage picture from the global route's guide usage
# Draws one layer's share of used tracks in each window, with the macro outlines.
import pya

levels = [(0.0, 0xf2f2f2), (0.3, 0xfde0a8), (0.5, 0xf9b45c), (0.6, 0xf07c2e), (0.7, 0xd9431f), (0.8, 0x8c1010)]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("usage")
shapes = [layout.layer(number, 0) for number in range(1, len(levels) + 1)]
outline = layout.layer(100, 0)
scale = 1000.0 * layout.dbu

# Fill each window with the colour of its usage level
with open(usage) as source:
    for line in source:
        name, *fields = line.split()
        if name == "die":
            x1, y1, x2, y2 = (int(round(int(value) / scale)) for value in fields)
            top.shapes(shapes[0]).insert(pya.Box(x1, y1, x2, y2))
            continue
        if name != layer:
            continue
        x1, y1, x2, y2 = (int(round(int(value) / scale)) for value in fields[:4])
        value = float(fields[4])
        index = max(number for number, (start, _) in enumerate(levels) if value >= start)
        top.shapes(shapes[index]).insert(pya.Box(x1, y1, x2, y2))

# Add the macro outlines
with open(rectangles) as source:
    for line in source:
        kind, *box = line.split()
        if kind == "macro":
            x1, y1, x2, y2 = (int(round(int(value) / scale)) for value in box)
            top.shapes(outline).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for number, (_, color) in enumerate(levels, 1):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "100/0@1"
props.frame_color = 0x1f2d5a
props.dither_pattern = 1
props.width = 2
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(png, int(width), int(int(width) * box.height() / box.width()))
print(f"picture {png}")
