# =============================================================================
# metal_holes.py
# Holes under the kit's minimum hole area in the routing of a DEF
# =============================================================================

# klayout -zz -r flow/metal_holes.py -rd design=DEF -rd lefs="TECH.lef ..."
#   -rd limits="met1=0.14 met2=0.14 met3=0.2 met4=0.2" -rd out=NETS
#
# A hole is an area that one layer's shapes enclose. The router can close
# one with the wires of a single net, as a loop, and the kit's rules (m1.7,
# m2.7, m3.7, m4.7) forbid holes below a minimum area. Every shape of the
# DEF's routing and special wiring on each listed layer is merged, and each
# hole under the layer's limit is written to the output with the nets whose
# shapes bound it, one line each: layer, hole centre x and y in um, area in
# um2 and the nets. The output is written even when it is empty, so a reader
# can tell a clean routing from a check that did not run.

import os
import sys

import pya


# KLayout ends with status 0 and prints nothing on sys.exit with a message
def fail(message):
    print(f"metal_holes: {message}")
    sys.exit(1)


lef_files = lefs.split()
for path in [design] + lef_files:
    if not os.path.isfile(path):
        fail(f"no file {path}")

layer_limits = {}
for item in limits.split():
    name, _, value = item.partition("=")
    layer_limits[name] = float(value)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.net_property_name = "net"
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(design, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"{len(top_cells)} top cells in {design}")
top = top_cells[0]
dbu = layout.dbu

indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
lines = []
for layer_name, limit in layer_limits.items():
    if layer_name not in indexes:
        fail(f"no layer {layer_name} in {design}")
    index = indexes[layer_name]
    # Wires are shapes of the top cell, and vias are cells of their own
    merged = pya.Region(top.begin_shapes_rec(index))
    merged.merge()
    holes = merged.holes().with_area(0, int(limit / dbu / dbu), False)
    for hole in holes.each():
        box = hole.bbox().enlarged(1, 1)
        nets = set()
        for shape in top.shapes(index).each_touching(box):
            net = shape.property("net")
            if net is not None:
                nets.add(str(net))
        centre = box.center()
        lines.append(f"{layer_name} {centre.x * dbu:.3f} {centre.y * dbu:.3f} "
                     f"{hole.area() * dbu * dbu:.4f} {' '.join(sorted(nets))}")
        if not nets:
            fail(f"a hole of {hole.area() * dbu * dbu:.4f} um2 on {layer_name} at "
                 f"({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) is bounded by no net's wires")
    print(f"metal_holes: {layer_name}: {holes.count()} holes under {limit} um2")

with open(out, "w") as channel:
    for line in lines:
        channel.write(line + "\n")
print(f"metal_holes: {len(lines)} holes written to {out}")
