# Copy pin shapes onto drawn metal
# The platform's layer map streams pins to datatype 251, and the KLayout deck reads
# metal on datatype 0 alone, so each pin shape is added to its layer's metal.
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(metal).insert(shape)
        copied += 1
layout.write(gds)
print(f"pin shapes copied to metal: {copied}")
