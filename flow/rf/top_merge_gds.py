import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["GDS_DEF"]
part_lef = os.path.abspath(os.environ["GDS_PART_LEF"])
part_gds = os.environ["GDS_PART"]
gds_file = os.environ["GDS_OUT"]
top_name = os.environ["GDS_TOP"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# TECHNOLOGY
# Layer map and reader settings come from the platform's technology file. Its
# LEF paths count from the DEF's folder, so every LEF is given here in full,
# the partition's abstract among them.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for tag in ("L", "R", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
lef_files.append(os.path.join(platform, "lef", "fakeregfile_128x64.lef"))
lef_files.append(part_lef)
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False

# TOP
# Every cell whose LEF names a foreign cell, the partition included, comes in
# as an empty placeholder that the GDS files below fill.
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge_gds: {def_file} has no cell {top_name}")

# CELL LAYOUTS
# The kit's cells first, then the partition. A cell that is already drawn
# keeps its layout, so the partition's copies of the kit's cells are not
# added a second time; only its own cell and cells that the top lacks come
# from its file.
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for tag in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"), gds_options)
layout.read(part_gds, gds_options)

part = layout.cell("feq_part")
if part is None or part.is_empty():
    sys.exit(f"merge_gds: {part_gds} gave no layout for feq_part")

used = set(top.called_cells()) | {top.cell_index()}
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
layout.delete_cells(unused)

# EMPTY CELLS
# The register files are abstract views with no layout in the kit, so their cells stay
# empty; any other empty cell is a cell that has no GDS.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

# PINS
# The DEF reader puts the top's pin shapes on datatype 251 only. They are
# copied to the drawing datatype, as in the partition's GDS.
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    pins = layout.layer(info)
    drawing = layout.layer(db.LayerInfo(info.layer, 0))
    top.shapes(drawing).insert(top.shapes(pins))

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file}, {len(top.called_cells())} cells under {top_name}, "
      f"feq_part from {part_gds}")
