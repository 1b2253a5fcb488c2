#!/usr/bin/env python3
# ===========================================================================
# stream_gds.py : routed DEF to GDS with the cells' layouts
# ===========================================================================

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

# Kit cells come first. A hardened block's GDS repeats them, and the first
# copy of a name is kept.
library = db.Layout()
for path in os.environ["CELL_GDS"].split():
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    library.read(path, options)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The LEFs are named by absolute path, because the reader would otherwise
# look for them beside the DEF and drop the vias with only a warning.
lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
config.macro_layouts = [library]
config.macro_resolution_mode = 0

layout = db.Layout()
layout.dbu = library.dbu
layout.read(def_file, options)

top = layout.top_cell()

# ---------------------------------------------------------------------------
# Every placed master must have its own layout
# ---------------------------------------------------------------------------

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if library.has_cell(cell.name) and cell.is_empty():
        missing.append(cell.name)
    elif not library.has_cell(cell.name) and not cell.name.lower().startswith("via"):
        if cell.bbox().empty():
            missing.append(cell.name)
if missing:
    sys.exit("cells without layout: " + " ".join(sorted(missing)))

layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top.name}, {layout.cells()} cells")
