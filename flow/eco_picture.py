# ---------------------------------------------------------------------------
# eco_picture.py  PNG of a metal-only change's region
# ---------------------------------------------------------------------------

# Run as: klayout -zz -r flow/eco_picture.py -rd def_file=... -rd lefs="..."
#         -rd prefix=eco_r1_ -rd output=...

import pya

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]

# ---------------------------------------------------------------- layout
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_net_names = True
config.net_property_name = "net"
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_pins = True
config.produce_via_geometry = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ---------------------------------------------------------------- the change's wires
eco = layout.layer(pya.LayerInfo(1000, 0, "ECO"))
window = pya.Box()
wires = 0
for info in layout.layer_infos():
    if info.name not in ROUTING:
        continue
    index = layout.layer(info)
    for shape in top.shapes(index).each():
        if not shape.has_prop_id():
            continue
        name = shape.property("net")
        if name is None or not str(name).startswith(prefix):
            continue
        top.shapes(eco).insert(shape.polygon if shape.is_polygon() or shape.is_path() else shape.box)
        window += shape.bbox()
        wires += 1
if wires == 0:
    raise RuntimeError(f"eco_picture: no wire of a net that starts with {prefix}")
window = window.enlarged(int(3 * layout.dbu ** -1), int(3 * layout.dbu ** -1))
print(f"eco_picture: {wires} shapes of the change in {window.width() * layout.dbu:.1f} x "
      f"{window.height() * layout.dbu:.1f} um")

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


# Other wires stay pale, so that the change's wires stand out in red.
show("OUTLINE", 0x808080, 1)
for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
    show(name, 0xdadada, 1)
show("ECO", 0xe00000, 0, 3)

view.set_config("background-color", "#ffffff")
view.zoom_box(pya.DBox(window.left * layout.dbu, window.bottom * layout.dbu,
                       window.right * layout.dbu, window.top * layout.dbu))
width = 800
height = max(200, int(width * window.height() / max(1, window.width())))
view.save_image(output, width, height)
print(f"eco_picture: {output}")
