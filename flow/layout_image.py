import os
import pya

# kinds of box and their colours: fill, frame
styles = {
    "die": (0x000000, 0x808080),
    "core": (0x101010, 0x606060),
    "cell": (0x3a7bd5, 0x3a7bd5),
    "register": (0xf0a030, 0xf0a030),
    "tap": (0x505050, 0x505050),
    "macro": (0x40c040, 0xffffff),
    "blockage": (0xc04040, 0xc04040),
    "pin": (0xffff00, 0xffff00),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("canberra_fs")
layers = {}
for number, kind in enumerate(styles):
    layers[kind] = layout.layer(number + 1, 0, kind)

with open(os.environ["LAYOUT_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (int(value) for value in corners)
        if kind == "pin":
            x1, y1, x2, y2 = x1 - 200, y1 - 200, x2 + 200, y2 + 200
        top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "canberra_fs"
view.clear_layers()
for kind, (fill, frame) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (list(styles).index(kind) + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = {"die": 1, "core": 1, "blockage": 5}.get(kind, 0)
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 1600, 820)
