# Picture of the placed top

import pya

# One layer a kind of box, drawn in this order
styles = [
    ("die", 0x000000, 0x808080),
    ("partition", 0x203860, 0x6080c0),
    ("sram", 0x805020, 0xe0a040),
    ("cell", 0x9a9a9a, 0x9a9a9a),
    ("clock", 0xff3030, 0xff3030),
    ("pin", 0xffff00, 0xffff00),
]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("mps_top")
layers = {kind: layout.layer(index, 0) for index, (kind, fill, frame) in enumerate(styles)}

# Read the boxes, widening pins and clock buffers so that they show
count = 0
with open(boxes) as source:
    for line in source:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind in ("pin", "clock"):
            box = box.enlarged(600, 600)
        top.shapes(layers[kind]).insert(box)
        count += 1
print("Read", count, "boxes")

# Draw the layers with their colours
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for index, (kind, fill, frame) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Write the full picture and a small copy
view.save_image(png, 1600, 1600)
view.save_image(small, 480, 480)
print("Wrote", png, "and", small)
