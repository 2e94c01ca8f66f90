# Picture of the top from its DEF: cell and macro outlines, the M9 straps and the ports, and the
# signal wires once it is routed, with the clock trunk (the port's net and the H-tree's nets up to
# the branch roots) drawn over them in one strong colour
import os
import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_lef_pins = False
lefdef.produce_net_names = True
lefdef.net_property_name = "net"
lefdef.lef_files = [lef_dir + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x256.lef")] + [tile_lef]

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# outlines of every cell and macro, the M9 straps and the ports
style = {"OUTLINE": (0x6f9fd8, 1), "M9": (0xb8d08a, 9), "M4.PIN": (0xc0504d, 0), "M5.PIN": (0xc0504d, 0),
         "M6.PIN": (0xc0504d, 0), "M7.PIN": (0xc0504d, 0)}
if "routed" in globals():
    style.update({"M2": (0xd9d9d9, 0), "M3": (0xc6dbef, 0), "M4": (0x9ecae1, 0), "M5": (0xfdd0a2, 0),
                  "M6": (0xfdae6b, 0), "M7": (0xbcbddc, 0)})
for layer in view.each_layer():
    name = str(layer.source).split()[0]
    layer.visible = name in style
    if name in style:
        layer.frame_color, layer.dither_pattern = style[name]
        layer.fill_color = layer.frame_color

# The trunk's wires, copied to a layer of their own: every net whose wires the DEF gives as
# FIXED, since the trunk stage fixes them.
fixed = set()
with open(def_file) as handle:
    in_nets = False
    name = None
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            words = line.split()
            if len(words) > 1 and words[0] == "-":
                name = words[1]
            elif name and "+ FIXED" in line:
                fixed.add(name)


def on_trunk(net):
    return net in fixed


layout = view.active_cellview().layout()
top = view.active_cellview().cell
trunk_layer = layout.layer(pya.LayerInfo(1000, 0, "TRUNK"))
trunk_shapes = 0
if "routed" in globals():
    for info in layout.layer_infos():
        if info.name not in ("M4", "M5", "M6", "M7"):
            continue
        for shape in top.shapes(layout.layer(info)).each():
            if shape.prop_id == 0:
                continue
            net = layout.properties(shape.prop_id)
            names = [str(value) for key, value in net if str(key) == "net"]
            if names and on_trunk(names[0]):
                top.shapes(trunk_layer).insert(shape.polygon)
                trunk_shapes += 1
    if trunk_shapes == 0:
        raise RuntimeError("no clock trunk wires found in " + def_file)
    node = pya.LayerPropertiesNode()
    node.source = "TRUNK 1000/0@1"
    node.frame_color = node.fill_color = 0xc00000
    node.width = 3
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = view.active_cellview().cell.bbox()
width = int(width)
view.save_image(png, width, int(width * box.height() / box.width()) + 20)
