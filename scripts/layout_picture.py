# =============================================================================
# layout_picture.py
# Picture of a routed layout GDS for the README
# =============================================================================

# klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG
#   [-rd width=PIXELS] [-rd settings=flow/settings.tcl] [-rd compare=START_GDS]

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

width    = int(globals().get("width", "800"))
settings = globals().get("settings", "flow/settings.tcl")
compare  = globals().get("compare", "")

BIN_UM       = 20.0
LEVELS       = [0.02, 0.15, 0.35, 0.60]
LEVEL_COLORS = ["#deebf7", "#9ecae1", "#4292c6", "#08519c"]
LABEL_UM     = 70.0
PIN_UM       = 24.0
NEW_UM       = 10.0

# Vias are instances too, and fill and taps cover every row evenly, so
# none of them counts in the density
NOT_LOGIC = ("VIA_", "sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__tapvpwrvgnd_")
MACRO     = "sky130_sram_"

# Signal pin shapes on met2 and met3
PIN_LAYERS = [(69, 16), (70, 16)]


def fail(message):
    print(f"layout_picture: ERROR: {message}")
    sys.exit(1)


# =============================================================================
# Routed layout
# =============================================================================

for path in (gds, settings):
    if not os.path.isfile(path):
        fail(f"no file {path}")

keepout_match = re.search(r"^set keepout_size\s+([0-9.]+)", open(settings).read(), re.M)
if keepout_match is None:
    fail(f"no keepout_size in {settings}")
keepout_um = float(keepout_match.group(1))

def instance_name(layout, inst):
    """The DEF reader keeps each instance name as property 1."""
    properties = dict(layout.properties(inst.prop_id)) if inst.prop_id else {}
    return properties.get(1)


source = db.Layout()
source.read(gds)
if len(source.top_cells()) != 1:
    fail(f"{len(source.top_cells())} top cells in {gds}")
top = source.top_cell()
die = top.dbbox()

# Instances that the start layout lacks are marked
start_names = None
if compare:
    if not os.path.isfile(compare):
        fail(f"no file {compare}")
    start = db.Layout()
    start.read(compare)
    start_names = {instance_name(start, inst) for inst in start.top_cell().each_inst()}
    start_names.discard(None)
    if not start_names:
        fail(f"no instance names in {compare}")
new_boxes = []

# Cell area by bin, each cell shared among the bins it overlaps
columns = int(die.width() // BIN_UM) + 1
rows    = int(die.height() // BIN_UM) + 1
cell_area = [[0.0] * columns for _ in range(rows)]
macros = []
cell_count = 0
for inst in top.each_inst():
    name = inst.cell.name
    box = inst.dbbox()
    if name.startswith(MACRO):
        macro_name = instance_name(source, inst)
        if macro_name is None:
            fail(f"a {name} instance has no instance name")
        macros.append((macro_name, box))
        continue
    if name.startswith(NOT_LOGIC):
        continue
    if start_names is not None and not name.startswith("VIA") and instance_name(source, inst) not in start_names:
        new_boxes.append(box)
    for row in range(int((box.bottom - die.bottom) // BIN_UM), int((box.top - die.bottom) // BIN_UM) + 1):
        for column in range(int((box.left - die.left) // BIN_UM), int((box.right - die.left) // BIN_UM) + 1):
            x = die.left + column * BIN_UM
            y = die.bottom + row * BIN_UM
            overlap = box & db.DBox(x, y, x + BIN_UM, y + BIN_UM)
            if not overlap.empty() and row < rows and column < columns:
                cell_area[row][column] += overlap.area()
    cell_count += 1
if not macros or cell_count == 0:
    fail(f"{len(macros)} macros and {cell_count} cells found in {gds}")
if start_names is not None and not new_boxes:
    fail(f"no cell of {gds} is new against {compare}")

# =============================================================================
# Picture layout
# =============================================================================

picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)

level_layers = [picture.layer(1, level) for level in range(len(LEVELS))]
macro_layer   = picture.layer(2, 0)
label_layer   = picture.layer(3, 0)
keepout_layer = picture.layer(4, 0)
die_layer     = picture.layer(5, 0)
pin_layer     = picture.layer(6, 0)
new_layer     = picture.layer(7, 0)

# Density levels
bin_area = BIN_UM * BIN_UM
level_regions = [db.Region() for _ in LEVELS]
for row in range(rows):
    for column in range(columns):
        density = cell_area[row][column] / bin_area
        level = sum(1 for threshold in LEVELS if density >= threshold) - 1
        if level < 0:
            continue
        x = die.left + column * BIN_UM
        y = die.bottom + row * BIN_UM
        level_regions[level].insert(db.DBox(x, y, x + BIN_UM, y + BIN_UM).to_itype(picture.dbu))
for region, layer in zip(level_regions, level_layers):
    canvas.shapes(layer).insert(region.merged())

# Macros with their store names (u_mem_t0 is T0)
text = db.TextGenerator.default_generator()
for instance_name, box in macros:
    canvas.shapes(macro_layer).insert(box)
    store = re.match(r"u_mem_([a-z]\d)", instance_name)
    label = store.group(1).upper() if store else instance_name
    glyphs = text.text(label, picture.dbu, LABEL_UM)
    glyphs.move(db.DVector(box.center().x, box.center().y).to_itype(picture.dbu) - glyphs.bbox().center())
    canvas.shapes(label_layer).insert(glyphs)

# PLL keep-out at the north-east corner of the die
keepout = db.DBox(die.right - keepout_um, die.top - keepout_um, die.right, die.top)
canvas.shapes(keepout_layer).insert(keepout)

canvas.shapes(die_layer).insert(die)

# Pins, enlarged to be seen
for layer_number, datatype in PIN_LAYERS:
    layer = source.find_layer(layer_number, datatype)
    if layer is None:
        continue
    for shape in top.shapes(layer).each():
        centre = shape.dbbox().center()
        marker = db.DBox(centre.x - PIN_UM / 2, centre.y - PIN_UM / 2, centre.x + PIN_UM / 2, centre.y + PIN_UM / 2)
        canvas.shapes(pin_layer).insert(marker & die)

# New cells, enlarged to be seen
new_region = db.Region()
for box in new_boxes:
    centre = box.center()
    new_region.insert(db.DBox(centre.x - NEW_UM / 2, centre.y - NEW_UM / 2,
                              centre.x + NEW_UM / 2, centre.y + NEW_UM / 2).to_itype(picture.dbu))
canvas.shapes(new_layer).insert(new_region.merged())

# =============================================================================
# Drawing
# =============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()


def draw(layer, fill, frame, pattern, line_width=1):
    """pattern 0 is solid, 1 hollow, 5 a hatch."""
    info = picture.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = int(fill.lstrip("#"), 16)
    node.frame_color = int(frame.lstrip("#"), 16)
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


for layer, color in zip(level_layers, LEVEL_COLORS):
    draw(layer, color, color, 0)
draw(macro_layer, "#f2f2f2", "#404040", 0, 2)
draw(label_layer, "#404040", "#404040", 0)
draw(keepout_layer, "#e6550d", "#e6550d", 5, 2)
draw(die_layer, "#ffffff", "#808080", 1)
draw(pin_layer, "#a63603", "#a63603", 0)
draw(new_layer, "#e31a1c", "#e31a1c", 0)

view.max_hier()
view.zoom_box(die.enlarged(20.0, 20.0))
height = int(width * (die.height() + 40.0) / (die.width() + 40.0))
view.save_image(png, width, height)
if not os.path.isfile(png) or os.path.getsize(png) == 0:
    fail(f"no picture written to {png}")
print(f"layout_picture: {png}, {width} x {height} pixels, {len(macros)} macros, {cell_count} cells"
      + (f", {len(new_boxes)} new against {compare}" if start_names is not None else ""))
