# ---------------------------------------------------------------------------
# merge_gds.py  final GDS from the DEF and cell layouts
# ---------------------------------------------------------------------------

import os
import sys

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
block_lefs = blocks.split() if "blocks" in globals() else []
block_layouts = block_gds.split() if "block_gds" in globals() else []

# ---------------------------------------------------------------- DEF with the kit's layer map
# The LEF paths are given in full, because the technology file counts them
# from the DEF's folder and would otherwise drop the vias with a warning.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] + \
    [os.path.join(kit, "lef", "fakeram_256x64.lef")] + block_lefs
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ---------------------------------------------------------------- cell layouts
# Each cell takes the first layout that holds it. Blocks come first, since
# their GDS also carries kit cells that are read again from the kit.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
cell_files = block_layouts + \
    [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
for path in cell_files:
    layout.read(path, cell_options)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
missing = [name for name in missing if not name.startswith("fakeram")]
if missing:
    print("merge_gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# ---------------------------------------------------------------- pins
# Pin shapes are drawn on the metal too, so that a wire that ends at the
# pin's edge still meets metal under its label.
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    pin = layout.layer(info)
    metal = layout.layer(info.layer, 0)
    top.shapes(metal).insert(top.shapes(pin))

# The library's time stamps are written as zero, so that the same DEF and
# cell layouts give the same bytes at any date.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"merge_gds: {output} with {layout.cells()} cells, top {top.name}")
