import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
top_name = os.environ["GDS_TOP"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# TECHNOLOGY
# Layer map and reader settings come from the platform's technology file. Its
# LEF paths count from the DEF's folder, so every LEF is given here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for tag in ("L", "R", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
for macro in ("fakeram7_128x64", "fakeregfile_128x64"):
    lef_files.append(os.path.join(platform, "lef", f"{macro}.lef"))
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Regions and placement blockages guide the placer only, and the layer map has
# no layer for them.
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False

# DEF
# Cells whose LEF names a foreign cell come in empty and take their layout
# from the cell GDS below.
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream_gds: {def_file} has no cell {top_name}")

# CELL LAYOUTS
for tag in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

# Cells of the libraries that the design does not use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
layout.delete_cells(unused)

# EMPTY CELLS
# The SRAMs are abstract views with no layout in the kit, so their cells stay
# empty; any other empty cell is a cell that has no GDS.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("stream_gds: no layout for " + ", ".join(sorted(missing)))

# PINS
# The DEF reader puts pin shapes on datatype 251 only. They are copied to the
# drawing datatype, so that a wire of the level above that ends on a pin meets
# metal of this block.
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    pins = layout.layer(info)
    drawing = layout.layer(db.LayerInfo(info.layer, 0))
    top.shapes(drawing).insert(top.shapes(pins))

layout.write(gds_file)
print(f"stream_gds: wrote {gds_file}, {len(top.called_cells())} cells under {top_name}")
