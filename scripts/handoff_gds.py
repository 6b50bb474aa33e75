# =============================================================================
# handoff_gds.py
# Hand-off GDS read back against the LEF outline
# =============================================================================

# klayout -zz -r scripts/handoff_gds.py -rd gds=GDS -rd lef=LEF -rd top=CELL

import os
import re
import sys

import pya


# KLayout ends with status 0 and prints nothing on sys.exit with a message,
# so a failure prints its line and exits with 1.
def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


for path in (gds, lef):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")

# Outline of the abstract
with open(lef) as lef_file:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef_file.read(), re.M)
if size is None:
    fail(f"{lef} has no SIZE")
lef_width, lef_height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
layout.read(gds)
top_names = [cell.name for cell in layout.top_cells()]
if top not in top_names:
    fail(f"GDS top cells {top_names} do not include {top}")

# The cell outline on the die, within a hundredth of a micron
cell = layout.cell(top)
box = cell.dbbox()
matches = (abs(box.left) < 0.01 and abs(box.bottom) < 0.01
           and abs(box.right - lef_width) < 0.01 and abs(box.top - lef_height) < 0.01)
print(f"GDS: top cell {top}, {box.width():.2f} x {box.height():.2f} um at ({box.left:.2f}, {box.bottom:.2f}), "
      f"{layout.cells()} cells, {len(top_names)} top cell(s)")
if not matches:
    fail(f"GDS outline {box} differs from the LEF size {lef_width} x {lef_height} um")
print(f"PASS  GDS top cell {top} matches the LEF outline {lef_width} x {lef_height} um")
