# Picture of a placed level from its cell boxes (flow/lib/image.tcl), run as:
#   klayout -zz -r flow/lib/image.py -rd cell_file=CSV -rd image_file=PNG
import pya

colors = {
    "die": 0x000000, "top": 0x9e9e9e, "u_quat": 0x4caf50, "u_rotate": 0x2196f3,
    "u_recip": 0xff9800, "u_slab": 0x9c27b0, "u_reduce": 0xf44336, "slot": 0x101010,
    "tap": 0xd0d0d0, "pin": 0xe91e63,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, group in enumerate(colors):
    layers[group] = layout.layer(number + 1, 0)

with open(cell_file) as handle:
    for line in handle:
        group, *corners = line.strip().split(",")
        x0, y0, x1, y1 = (int(value) for value in corners)
        if group == "die":
            outline = pya.Box(x0, y0, x1, y1)
            corners = [pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1), pya.Point(x0, y1), pya.Point(x0, y0)]
            top.shapes(layers[group]).insert(pya.Path(corners, 60))
        else:
            top.shapes(layers[group]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for number, group in enumerate(colors):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@{index + 1}"
    node.fill_color = colors[group]
    node.frame_color = colors[group]
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(outline.left * 0.001 - 1, outline.bottom * 0.001 - 1, outline.right * 0.001 + 1, outline.top * 0.001 + 1))
view.save_image(image_file, 1600, 660)
