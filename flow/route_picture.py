# Routed layout picture from the GDS
# Draws the macro outlines and the signal wires of M3 to M7 in the top cell. Power
# straps and rails are left out by their width, and cells and fill by hierarchy, so
# that the channels and the routing can be read.
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
narrow = int(round(0.1 / layout.dbu))

# Copy the macro outlines from the final stage's rectangle dump
# The kit's macro GDS cells are empty, so their outlines come from the database.
outline = layout.layer(1000, 0)
scale = 1000.0 * layout.dbu
with open(rectangles) as source:
    for line in source:
        kind, *box = line.split()
        if kind == "macro":
            x1, y1, x2, y2 = (int(round(int(value) / scale)) for value in box)
            top.shapes(outline).insert(pya.Box(x1, y1, x2, y2))

# Copy each layer's signal wires, narrower than any strap
wires = [(30, 0x3b82c4), (40, 0x2fa36b), (50, 0xd9a03a), (60, 0xc0392b), (70, 0x8e44ad)]
for number, _ in wires:
    source = layout.find_layer(number, 0)
    target = layout.layer(number + 1000, 0)
    if source is None:
        continue
    for shape in top.shapes(source).each():
        box = shape.bbox()
        if min(box.width(), box.height()) < narrow:
            top.shapes(target).insert(shape)

# Drop the cells, vias and every other layer
top.clear_insts()
keep = {1000} | {number + 1000 for number, _ in wires}
for index in layout.layer_indexes():
    if layout.get_info(index).layer not in keep:
        layout.delete_layer(index)

# Draw the outlines first and the wires over them
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1
layers = [(1000, 0xc8cde0, 0x1f2d5a)] + [(number + 1000, color, color) for number, color in wires]
for number, fill, frame in layers:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
box = top.dbbox()
view.save_image(png, int(width), int(int(width) * box.height() / box.width()))
print(f"picture {png}")
