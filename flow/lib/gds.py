# ============================================================================
# gds.py - final GDS from the DEF and the cells' layouts
# ============================================================================

import os
import re
import sys

import pya

# Settings come in as variables given with -rd.
lyt_path = lyt            # noqa: F821
def_path = def_file       # noqa: F821
lef_paths = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
gds_paths = gds.split()   # noqa: F821
empty_pattern = re.compile(empty)  # noqa: F821
out_path = out            # noqa: F821

tech = pya.Technology()
tech.load(lyt_path)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_paths
# Cells of the DEF stay empty here and take their layout from the GDS files.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Cell layouts
# A cell that an earlier file already filled keeps its layout, so the
# standard cells inside a block's GDS do not come in twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_paths:
    layout.read(path, merge)

# Cells without layout
empty_cells = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        if not empty_pattern.fullmatch(cell.name):
            empty_cells.append(cell.name)
if empty_cells:
    print("Error: cells without layout: " + " ".join(sorted(empty_cells)))
    sys.exit(1)

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(out_path)
print(f"wrote {out_path} with {len(list(top.called_cells()))} cells")
