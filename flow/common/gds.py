import os
import re
import sys

import pya

# KLayout ends with status 0 on sys.exit with a message, and prints nothing, so a failed check
# prints its message and exits with a number.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# LEVEL
# The level is named on the command line, as in klayout -zz -rd level=aps_slice -r gds.py. A top
# level also names the slice level whose layout it merges (-rd slice_level=aps_slice).
level = globals().get("level", "")
slice_level = globals().get("slice_level", "")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
slice_levels = {"aps_slice", "aps_col_slice"}
top_levels = {"aps": "aps_slice", "aps_col": "aps_col_slice"}
build = os.path.join("build", level)
if level in slice_levels:
    design = "aps_slice"
    memories = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_32x46")
    lef_files += [os.path.join(platform, "lef", f"{memory}.lef") for memory in memories]
    part_gds = []
elif level in top_levels:
    if slice_level != top_levels[level]:
        fail(f"gds: the level {level} merges the slice level {top_levels[level]}, not {slice_level!r}")
    design = "aps"
    lef_files.append(os.path.abspath(f"build/{level}_abstract/aps_slice.lef"))
    part_gds = [f"build/{slice_level}/final.gds"]
else:
    fail(f"gds: no level {level!r}, give -rd level= one of {sorted(slice_levels | set(top_levels))}")
def_file = os.path.join(build, "final.def")
gds_file = os.path.join(build, "final.gds")

for path in part_gds:
    if not os.path.exists(path):
        fail(f"gds: no layout {path}, which the merge reads")

# The platform has no layout for any of the memories, so they stay empty cells, which sign-off
# takes as black boxes with their LEF pins.
empty_allowed = re.compile(r"^fake.*")

# DESIGN FROM DEF
# Every cell, a slice too, comes in as a ghost, to be filled from the layouts below. The LEF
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
    fail(f"gds: {def_file} holds no cell {design}")

# PART AND CELL LAYOUTS
# A slice's GDS brings its own copies of the standard cells. Those are the platform's, so a cell
# that is already there is kept and the later copy skipped.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in part_gds + cell_gds:
    layout.read(path, merge)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if not empty_allowed.match(cell.name):
            missing.append(cell.name)
        cell.ghost_cell = False
if missing:
    fail(f"gds: no layout for {', '.join(sorted(missing))}")

# TOP CELL ONLY
# Cells that the GDS files hold but the design does not use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        fail(f"gds: a second top cell {cell.name}")

# The file carries no time stamps, so that a rebuild of the same layout gives the same bytes
# and a later change can show that it starts from exactly this layout.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: wrote {gds_file}, {len(used)} cells, top {design}")
