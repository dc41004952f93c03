import os
import re
import sys

import pya

# INPUTS
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "aps"
def_file = "build/aps/final.def"
gds_file = "build/aps/final.gds"
slice_lef = "build/aps_abstract/aps_slice.lef"
slice_gds = "build/aps_slice/final.gds"
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lef_files.append(os.path.abspath(slice_lef))
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

if not os.path.exists(slice_gds):
    sys.exit(f"gds: the slice's layout {slice_gds} is not there, so the merge waits for it")

# The memories inside the slice have no layout in the platform and stay empty cells, which
# sign-off takes as black boxes with their LEF pins.
empty_allowed = re.compile(r"^fake.*")

# DESIGN FROM DEF
# Every cell, the slice too, comes in as a ghost, to be filled from the layouts below. The LEF
# paths are given in full, since relative ones count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} holds no cell {design}")

# SLICE AND CELL LAYOUTS
# The slice's GDS brings its own copies of the standard cells. Those are the platform's, so a
# cell that is already there is kept and the later copy skipped.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(slice_gds, merge)
for path in cell_gds:
    layout.read(path, merge)

slice_cell = layout.cell("aps_slice")
if slice_cell is None or slice_cell.is_empty():
    sys.exit(f"gds: {slice_gds} gave no layout for aps_slice")

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if not empty_allowed.match(cell.name):
            missing.append(cell.name)
        cell.ghost_cell = False
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

# TOP CELL ONLY
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        sys.exit(f"gds: a second top cell {cell.name}")

layout.write(gds_file)
print(f"gds: wrote {gds_file}, {len(used)} cells, top {design}, slice from {slice_gds}")
