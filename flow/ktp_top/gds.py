import os
import sys

import klayout.db as db

# INPUTS
# Given on the command line with -rd: the DEF, the LEF files it was placed with,
# the layouts of its cells and blocks, the kit's technology file and the output.
top_def = globals()["def"]
lef_files = globals()["lefs"].split()
cell_layouts = globals()["layouts"].split()
technology = db.Technology()
technology.load(globals()["tech"])
output = globals()["out"]

# DEF
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.map_file = os.path.join(os.path.dirname(os.path.abspath(globals()["tech"])), config.map_file)
layout = db.Layout()
layout.read(top_def, options)
top = layout.top_cell()

# CELLS
# The LEF views of cells and blocks are swapped for their drawn layouts. Cells that
# appear in several layouts (the cells inside the engine) are the same drawing.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_layouts:
    layout.read(path, merge)

# Every cell under the top must now hold its drawing. The kit's memories name
# bit-cell frames that are empty in its own layouts.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and top.cell_index() in cell.caller_cells()
               and not cell.name.startswith("RM_IHPSG13_"))
if empty:
    print("cells without layout: " + " ".join(empty[:20]))
    sys.exit(1)

# OUTPUT
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(output, save)
print(f"wrote {output}: top cell {top.name}")
