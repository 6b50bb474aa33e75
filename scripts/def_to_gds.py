# =============================================================================
# def_to_gds.py
# Final DEF streamed to GDS with the cell layouts
# =============================================================================

# klayout -zz -r scripts/def_to_gds.py -rd design=DEF -rd out=GDS -rd map=MAP
#   -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..."

import os
import sys

import pya


# KLayout ends with status 0 and prints nothing on sys.exit with a message
def fail(message):
    print(message)
    sys.exit(1)


lef_files = lefs.split()
gds_files = gds.split()

# LEF files by absolute path, because the reader takes relative ones from the
# folder of the DEF and drops the vias of any it misses with a warning only
for path in [design, map] + lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"def_to_gds: no file {path}")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(map)
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in gds_files]
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(design, options)

# Macros take their full layout from their own GDS. The reader keeps only
# their LEF abstract where a GDS holds a whole hierarchy (the SRAM), so every
# placed master found in a GDS is cleared and copied again with its children.
placed = {cell.name: cell for cell in layout.each_cell()}
for path in gds_files:
    source = pya.Layout()
    source.read(path)
    for source_cell in source.top_cells():
        target = placed.get(source_cell.name)
        if target is None or source_cell.child_cells() == 0:
            continue
        target.clear()
        target.copy_tree(source_cell)
        print(f"def_to_gds: {source_cell.name} copied from {path}")

top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"def_to_gds: {len(top_cells)} top cells")
top = top_cells[0]

# Every placed master must have come from a GDS, not from its LEF outline
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
allowed = [name for name in missing if name.startswith("sky130_fd_sc_hd__fill_")]
missing = [name for name in missing if name not in allowed]
if missing:
    fail(f"def_to_gds: no layout for {len(missing)} cells, such as {missing[:5]}")

layout.write(out)
print(f"def_to_gds: {top.name} with {top.child_instances()} instances written to {out}")
