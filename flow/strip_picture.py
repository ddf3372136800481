# ---------------------------------------------------------------------------
# strip_picture.py  PNG of the grade top's strip around the ingress
# ---------------------------------------------------------------------------

# Run as: klayout -zz -r flow/strip_picture.py -rd def_file=... -rd lefs="..."
#         -rd area="x0 y0 x1 y1" -rd output=...
#
# Over the pale wires of the area (in um), the clk trunk
# is drawn in blue, the stream ports' own nets in red and the ingress cells
# in green, so that the ingress between the banks, the trunk and the port
# paths can be seen.

import pya

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_net_names = True
config.net_property_name = "net"
config.instance_property_name = "inst"
config.produce_cell_outlines = False
config.cell_outline_layer = "OUTLINE"
config.produce_pins = False
config.produce_via_geometry = True
config.produce_special_routing = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

x0, y0, x1, y1 = (float(value) for value in area.split())
window = pya.Box(int(x0 / layout.dbu), int(y0 / layout.dbu), int(x1 / layout.dbu), int(y1 / layout.dbu))

# ---------------------------------------------------------------- highlights
trunk = layout.layer(pya.LayerInfo(1001, 0, "TRUNK"))
stream = layout.layer(pya.LayerInfo(1002, 0, "STREAM"))
ingress = layout.layer(pya.LayerInfo(1003, 0, "INGRESS"))
counts = {"trunk": 0, "stream": 0, "ingress": 0}
for info in layout.layer_infos():
    if info.name not in ROUTING:
        continue
    for shape in top.shapes(layout.layer(info)).each():
        if not shape.has_prop_id():
            continue
        name = str(shape.property("net") or "")
        target = None
        if name.startswith("clk_trunk"):
            target, kind = trunk, "trunk"
        elif name.startswith("st_"):
            target, kind = stream, "stream"
        if target is not None:
            top.shapes(target).insert(shape.polygon if shape.is_polygon() or shape.is_path() else shape.box)
            counts[kind] += 1
for instance in top.each_inst():
    name = str(instance.property("inst") or "")
    if name.startswith("u_ingress."):
        top.shapes(ingress).insert(instance.bbox())
        counts["ingress"] += 1
for kind, count in counts.items():
    if count == 0:
        raise RuntimeError(f"strip_picture: nothing of the {kind} was found")
print("strip_picture: " + ", ".join(f"{count} shapes of the {kind}" for kind, count in counts.items()))

# ---------------------------------------------------------------- drawing
view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()


def show(name, colour, pattern, width=1):
    for info in layout.layer_infos():
        if info.name != name:
            continue
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)


for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
    show(name, 0xececec, 1)
show("INGRESS", 0x30c030, 0, 1)
show("STREAM", 0xe00000, 0, 2)
show("TRUNK", 0x1040e0, 0, 3)

view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(pya.DBox(x0, y0, x1, y1))
width = 1200
height = int(width * (y1 - y0) / (x1 - x0))
view.save_image(output, width, height)
print(f"strip_picture: wrote {output}, {width} x {height}")
