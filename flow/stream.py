# Layout stream-out with the kit's cell layouts

import os
import re
import sys

import klayout.db as db

technology_file = os.environ["STREAM_TECH"]
def_file = os.environ["STREAM_DEF"]
gds_out = os.environ["STREAM_GDS"]
lef_files = os.environ["STREAM_LEFS"].split()
cell_gds = os.environ["STREAM_CELL_GDS"].split()
allow_empty = re.compile(os.environ.get("STREAM_ALLOW_EMPTY", "^$"))

# Read the DEF, with macros left as empty cells for the GDS to fill
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files]
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
print(f"stream: read {def_file}, {layout.cells()} cells")

# Fill the empty cells from the cell layouts
kit_cells = set()
for gds in cell_gds:
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(gds, gds_options)
    library = db.Layout()
    library.read(gds)
    kit_cells |= {cell.name for cell in library.each_cell()}
    print(f"stream: merged {gds}")

# Merge the hardened blocks. Their via cells can carry the same names as this level's
# with other shapes, and a merge would keep this level's, so every cell of a block
# that is not a kit cell or an empty macro gets the block's name in front.
for gds in os.environ.get("STREAM_BLOCK_GDS", "").split():
    block = db.Layout()
    block.read(gds)
    block_top = block.top_cell()
    renamed = 0
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index() or cell.name in kit_cells or allow_empty.match(cell.name):
            continue
        cell.name = f"{block_top.name}_{cell.name}"
        renamed += 1
    copy = f"{gds_out}.{block_top.name}.gds"
    block.write(copy)
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(copy, gds_options)
    os.remove(copy)
    print(f"stream: merged {gds}, {renamed} of its own cells renamed")

# Fail on any cell still empty, but for those allowed to have no layout
design = os.environ["STREAM_TOP"]
top = layout.cell(design)
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        if not allow_empty.match(cell.name):
            empty.append(cell.name)
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

# Drop the top cells that the cell libraries brought along
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_out, options)
print(f"stream: written {gds_out}, top cell {top.name}")
