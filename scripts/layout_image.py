#==============================================================================
# layout_image.py : PNG of a placed layout, drawn by KLayout
#==============================================================================
# klayout -zz -r scripts/layout_image.py -rd boxes=IN.txt -rd image=OUT.png
# Cells grey, macros blue with their pin edge in red, clock gates orange,
# spare cells green, used spares black, metal revision pairs purple, ports
# red. Lines of kind wire (a metal-only change's new wire) are drawn black.
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("r2c")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(
    ["die", "core", "cell", "tap", "macro", "edge", "gate", "spare", "pair", "pin", "used", "wire"], start=1)}

with open(boxes) as source:
    for line in source:
        words = line.split()
        kind = words[0]
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        box = pya.DBox(x0, y0, x1, y1)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                       pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.3))
            continue
        if kind in ("pin", "gate", "spare", "pair"):
            box = box.enlarged(0.6, 0.6)
        if kind == "used":
            box = box.enlarged(1.2, 1.2)
        if kind == "wire":
            box = box.enlarged(0.15, 0.15)
        top.shapes(layers[kind]).insert(box)
        if kind == "macro":
            edge = x0 if words[5] == "west" else x1 - 1.5
            top.shapes(layers["edge"]).insert(pya.DBox(edge, y0, edge + 1.5, y1))

drawing = image + ".oas"
layout.write(drawing)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(drawing, True)
view.clear_layers()
styles = {"die": (0x000000, 0x000000, 1), "core": (0x808080, 0x808080, 1), "cell": (0xa0a0a0, 0xb8b8b8, 0),
          "tap": (0x40a040, 0x40a040, 0), "macro": (0x2050c0, 0x90b0f0, 0), "edge": (0xd02020, 0xd02020, 0),
          "gate": (0xe08000, 0xf0a000, 0), "spare": (0x108020, 0x30c050, 0), "pair": (0x6020a0, 0x9050e0, 0),
          "pin": (0xd02020, 0xd02020, 0), "used": (0x000000, 0x000000, 0), "wire": (0x000000, 0x000000, 0)}
for kind, layer in layers.items():
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{index + 1}"
    frame, fill, dither = styles[kind]
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image, 700, 1000)
import os
os.remove(drawing)
