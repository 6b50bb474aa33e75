#!/usr/bin/env python3
# =============================================================================
# npc_pairs.py
# Abutting cell pairs that break npc.2
# =============================================================================

import argparse
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_PREFIX = "sky130_fd_sc_hd__"

# Pairs that sign-off DRC has failed on in earlier runs
KNOWN_PAIRS = [
    ("sky130_fd_sc_hd__o21ai_0", "sky130_fd_sc_hd__and2_0"),
    ("sky130_fd_sc_hd__conb_1", "sky130_fd_sc_hd__o21ai_0"),
    ("sky130_fd_sc_hd__conb_1", "sky130_fd_sc_hd__and3_1"),
]

# Orientation that turns a side of the master towards its neighbour:
# own side R faces right in N and FS, own side L faces right in FN and S
FACING_RIGHT = {"N": "R", "FS": "R", "FN": "L", "S": "L"}
FACING_LEFT = {"N": "L", "FS": "L", "FN": "R", "S": "R"}


def fail(message):
    print("npc_pairs: FAIL " + message)
    sys.exit(1)


def short(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master


def parse_arguments():
    parser = argparse.ArgumentParser(description="npc.2 pairs of abutting cells")
    parser.add_argument("--gds", default=f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
    parser.add_argument("--lef", action="append",
                        help="cell and macro LEF files, cell LEF first")
    parser.add_argument("--deck", default=f"{PDK_ROOT}/sky130A/libs.tech/klayout/drc/sky130A_mr.drc")
    parser.add_argument("--def", dest="def_file", default="build/psyllid_acq/final.def")
    parser.add_argument("--space", type=float,
                        help="spacing in um instead of the deck's value")
    parser.add_argument("--settings", default="flow/settings.tcl",
                        help="layout settings that hold npc_padding_masters")
    parser.add_argument("--profiles", action="store_true",
                        help="print the side profile of every master of the design")

    # Under klayout -zz -r the arguments come as -rd args="..."
    if os.path.basename(sys.argv[0]).endswith(".py"):
        argv = sys.argv[1:]
    else:
        argv = globals().get("args", "").split()
    options = parser.parse_args(argv)
    if not options.lef:
        options.lef = [f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]
        if os.path.exists("build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"):
            options.lef.append("build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef")
    return options


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} not found")
    with open(path) as handle:
        return handle.read()


def read_padding(settings_path):
    settings = read_text(settings_path, "settings")
    match = re.search(r"^\s*set\s+npc_padding_masters\s+\{([^}]*)\}", settings, re.M)
    if not match or not match.group(1).split():
        fail(f"no npc_padding_masters in {settings_path}")
    return set(match.group(1).split())


# =============================================================================
# Rule and layer from the DRC deck
# =============================================================================

def read_rule(deck_path):
    deck = read_text(deck_path, "DRC deck")
    layer = re.search(r"^\s*npc\s*=\s*polygons\(\s*(\d+)\s*,\s*(\d+)\s*\)", deck, re.M)
    rule = re.search(r"^\s*npc\.space\(\s*([\d.]+)\s*,\s*(\w+)\s*\)\.output\(\s*\"npc\.2\"", deck, re.M)
    if not layer or not rule:
        fail(f"npc layer or npc.2 rule not found in {deck_path}")
    if rule.group(2) != "euclidian":
        fail(f"npc.2 uses metric {rule.group(2)}, the pair check knows only euclidian")
    return (int(layer.group(1)), int(layer.group(2))), float(rule.group(1))


# =============================================================================
# Masters from LEF
# =============================================================================

def read_masters(lef_paths):
    masters = {}
    pattern = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
    for path in lef_paths:
        text = read_text(path, "LEF")
        found = 0
        for match in pattern.finditer(text):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                fail(f"macro {match.group(1)} in {path} has no SIZE or CLASS")
            masters[match.group(1)] = {
                "width": round(float(size.group(1)) * 1000),
                "height": round(float(size.group(2)) * 1000),
                "class": kind.group(1).split()[0],
            }
            found += 1
        if found == 0:
            fail(f"no macro read from {path}")
    return masters


# =============================================================================
# Cell layouts
# =============================================================================

def read_layouts(gds_path, npc_layer, masters, row_height):
    if not os.path.isfile(gds_path):
        fail(f"cell GDS {gds_path} not found")
    layout = db.Layout()
    layout.read(gds_path)
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"GDS database unit {layout.dbu} um, expected 0.001")
    npc = layout.find_layer(*npc_layer)
    boundary = layout.find_layer(236, 0)
    if npc is None:
        fail(f"layer {npc_layer[0]}/{npc_layer[1]} not in {gds_path}")

    cells = {}
    boundary_checked = 0
    for cell in layout.each_cell():
        master = masters.get(cell.name)
        if master is None or master["class"] != "CORE":
            continue
        if master["height"] != row_height:
            continue
        # A region made from a shape iterator can stay a view of the layout,
        # and empties in the klayout application once the layout is freed,
        # so the shapes are inserted into a region of its own
        region = db.Region()
        region.insert(cell.begin_shapes_rec(npc))
        region.merge()
        if boundary is not None:
            box = db.Region(cell.begin_shapes_rec(boundary)).bbox()
            if not box.empty():
                if box != db.Box(0, 0, master["width"], master["height"]):
                    fail(f"{cell.name} boundary {box} differs from its LEF SIZE")
                boundary_checked += 1
        cells[cell.name] = region
    return cells, boundary_checked


# =============================================================================
# Side geometry
# =============================================================================

# The npc shapes that come within reach of a side are kept for that side.
# The reach is the rule plus the furthest that npc stands past a cell edge
# (5 nm in o32ai_2).
def side_geometry(region, width, reach):
    right = region.interacting(db.Region(db.Box(width - reach, -10**6, width + reach, 10**6)))
    left = region.interacting(db.Region(db.Box(-reach, -10**6, reach, 10**6)))

    # Side at x = 0 with the cell to the left of it
    right = right.transformed(db.Trans(-width, 0))
    left = left.transformed(db.Trans.M90)
    return {"R": right, "L": left}


def signature(region):
    return tuple(sorted(str(polygon) for polygon in region.each()))


def profile(region, width, side, space):
    band = db.Box(0, -10**6, space, 10**6) if side == "L" else \
        db.Box(width - space, -10**6, width, 10**6)
    near = region & db.Region(band)
    levels = sorted({point.y for polygon in near.each() for point in polygon.each_point_hull()})
    steps = []
    for low, high in zip(levels, levels[1:]):
        slab = near & db.Region(db.Box(-10**6, low, 10**6, high))
        if slab.is_empty():
            continue
        box = slab.bbox()
        distance = box.left if side == "L" else width - box.right
        if steps and steps[-1][2] == distance and steps[-1][1] == low:
            steps[-1][1] = high
        else:
            steps.append([low, high, distance])
    return steps


def format_profile(steps):
    if not steps:
        return "none"
    return " ".join(f"{distance / 1000:.3f}@{low / 1000:.3f}-{high / 1000:.3f}"
                    for low, high, distance in steps)


# =============================================================================
# Pair check
# =============================================================================

def markers(region, space):
    return region.space_check(space).polygons()


# Side a of the left cell and side b of the right cell meet at x = 0. Markers
# that either cell shows alone are taken off, so only the pair's own count.
def pair_gap(left, right, space):
    right = right.transformed(db.Trans.M90)
    combined = (left + right).merged()
    pairs = combined.space_check(space)
    if pairs.is_empty():
        return None
    own = markers(left, space) + markers(right, space)
    if own.is_empty():
        return min(pair.distance() for pair in pairs.each())
    gaps = [pair.distance() for pair in pairs.each()
            if not (db.Region(pair.bbox().enlarged(1, 1)) - own.sized(1)).is_empty()]
    return min(gaps) if gaps else None


# =============================================================================
# Least padding
# =============================================================================

# Exact least vertex cover by branching on an uncovered edge. Ties on the
# number of masters go to the cover with the fewest padded instances.
def least_cover(edges, weight):
    best = [None]

    def cost(cover):
        return (len(cover), sum(weight(node) for node in cover))

    def search(cover, remaining):
        if best[0] is not None and len(cover) > len(best[0]):
            return
        open_edges = [edge for edge in remaining if edge[0] not in cover and edge[1] not in cover]
        if not open_edges:
            if best[0] is None or cost(cover) < cost(best[0]):
                best[0] = set(cover)
            return
        if best[0] is not None and len(cover) + 1 > len(best[0]):
            return
        degree = {}
        for a, b in open_edges:
            degree[a] = degree.get(a, 0) + 1
            degree[b] = degree.get(b, 0) + 1
        a, b = max(open_edges, key=lambda edge: max(degree[edge[0]], degree[edge[1]]))
        search(cover | {a}, open_edges)
        if a != b:
            search(cover | {b}, open_edges)

    search(frozenset(), list(edges))
    return best[0] or set()


# =============================================================================
# Placement
# =============================================================================

def read_components(def_path):
    text = read_text(def_path, "DEF")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"no UNITS or COMPONENTS section in {def_path}")
    if units.group(1) != "1000":
        fail(f"DEF units {units.group(1)} per um, expected 1000")
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            fail(f"unplaced or unparsed component in {def_path}: {statement[:80]}")
        name, master, x, y, orient = match.groups()
        if orient not in FACING_RIGHT:
            fail(f"component {name} has orientation {orient}")
        components.append((name, master, int(x), int(y), orient))
    if len(components) != int(section.group(1)):
        fail(f"{def_path} declares {section.group(1)} components, {len(components)} read")
    return components


# =============================================================================
# Main
# =============================================================================

def main():
    options = parse_arguments()
    npc_layer, deck_space = read_rule(options.deck)
    space_um = options.space if options.space is not None else deck_space
    space = round(space_um * 1000)
    print(f"Rule: npc.2 space {deck_space:.3f} um euclidian on merged npc "
          f"{npc_layer[0]}/{npc_layer[1]}, checked at {space_um:.3f} um")

    masters = read_masters(options.lef)
    row_height = masters.get(CELL_PREFIX + "inv_1", {}).get("height")
    if row_height is None:
        fail("inv_1 not in the cell LEF, row height unknown")
    cells, boundary_checked = read_layouts(options.gds, npc_layer, masters, row_height)
    multi_height = sorted(name for name, master in masters.items()
                          if master["class"] == "CORE" and master["height"] != row_height)
    missing = sorted(name for name, master in masters.items()
                     if master["class"] == "CORE" and master["height"] == row_height
                     and name not in cells)
    print(f"Library: {len(cells)} single-height cells, boundary 236/0 equal to LEF SIZE "
          f"in {boundary_checked}, {len(multi_height)} multi-height cells and "
          f"{len(missing)} without layout left out")

    # Cells alone
    own_faults = sorted(name for name, region in cells.items()
                        if not region.space_check(space).is_empty())
    print(f"Cells with npc.2 markers of their own: {len(own_faults)}"
          + (f" ({', '.join(short(name) for name in own_faults)})" if own_faults else ""))

    # Rows cannot interact if npc keeps half the rule from the top and bottom edges
    edge_distance = {}
    for name, region in cells.items():
        if region.is_empty():
            continue
        box = region.bbox()
        edge_distance[name] = (box.bottom, row_height - box.top)

    # Side geometry, grouped by shape so that each distinct pair is checked once
    overhang = max(max(0, -region.bbox().left, region.bbox().right - masters[name]["width"])
                   for name, region in cells.items() if not region.is_empty())
    reach = space + overhang + 1
    sides = {}
    groups = {}
    for name, region in cells.items():
        width = masters[name]["width"]
        for side, geometry in side_geometry(region, width, reach).items():
            if geometry.is_empty():
                continue
            key = signature(geometry)
            sides[(name, side)] = key
            groups.setdefault(key, geometry)
    keys = sorted(groups)
    print(f"Sides with npc within {reach / 1000:.3f} um of the edge: {len(sides)}, "
          f"{len(keys)} distinct")

    # Pairs of distinct sides
    # Both cells of a pair in a row FS are mirrored in y together, and the
    # space check does not change under a mirror, so rows N cover FS and S.
    gap_of = {}
    for i, key_a in enumerate(keys):
        for key_b in keys[i:]:
            gap = pair_gap(groups[key_a], groups[key_b], space)
            if gap is not None:
                gap_of[(key_a, key_b)] = gap
                gap_of[(key_b, key_a)] = gap

    by_key = {}
    for node, key in sides.items():
        by_key.setdefault(key, []).append(node)
    conflicts = {}
    for (key_a, key_b), gap in gap_of.items():
        for node_a in by_key[key_a]:
            for node_b in by_key[key_b]:
                edge = tuple(sorted((node_a, node_b)))
                conflicts[edge] = gap

    # Design
    components = read_components(options.def_file)
    use_count = {}
    for _, master, _, _, _ in components:
        use_count[master] = use_count.get(master, 0) + 1
    unknown = sorted(master for master in use_count if master not in masters)
    if unknown:
        fail(f"DEF masters not in any LEF: {', '.join(unknown)}")
    used = {master for master in use_count if master in cells}
    blocks = sorted(master for master in use_count
                    if masters[master]["class"] == "BLOCK")
    outside = sorted(master for master in use_count
                     if master not in cells and masters[master]["class"] != "BLOCK")
    if outside:
        fail(f"DEF uses cells outside the analysis: {', '.join(outside)}")
    print(f"Design: {len(components)} components, {len(used)} cell masters, "
          f"{len(blocks)} macro masters left out")

    bottom = sorted(edge_distance[name][0] for name in used if name in edge_distance)
    top = sorted(edge_distance[name][1] for name in used if name in edge_distance)
    print(f"npc to the bottom edge at least {bottom[0] / 1000:.3f} um, to the top edge "
          f"at least {top[0] / 1000:.3f} um in the design's cells")
    if bottom[0] * 2 < space or top[0] * 2 < space:
        fail("cells in neighbouring rows can break npc.2, which this check does not cover")

    # Pairs and partners
    def report(scope, names):
        edges = {edge: gap for edge, gap in conflicts.items()
                 if edge[0][0] in names and edge[1][0] in names}
        taking_part = sorted({node[0] for edge in edges for node in edge})
        print()
        print(f"{scope}: {len(edges)} violating side pairs among {len(taking_part)} masters")
        return edges, taking_part

    library_edges, library_masters = report("Library", set(cells))
    for line_start in range(0, len(library_masters), 8):
        print("  " + " ".join(short(name) for name in library_masters[line_start:line_start + 8]))
    design_edges, design_masters = report("Design", used)

    print()
    print("Masters of the design in violating pairs, with their partners")
    print(f"  {'master':<18} {'uses':>5}  side  partners (side, gap um)")
    for master in design_masters:
        for side in ("L", "R"):
            partners = sorted((other, gap) for edge, gap in design_edges.items()
                              for node, other in (edge, edge[::-1]) if node == (master, side))
            if not partners:
                continue
            text = ", ".join(f"{short(name)}.{other_side} {gap / 1000:.3f}"
                             for (name, other_side), gap in partners)
            print(f"  {short(master):<18} {use_count[master]:>5}  {side:<4}  {text}")

    print()
    print("Placements that break the rule, left cell first (mirror images left out)")
    seen = set()
    for (node_a, node_b), gap in sorted(design_edges.items()):
        for left, right in ((node_a, node_b), (node_b, node_a)):
            orient_left = "N" if left[1] == "R" else "FN"
            orient_right = "N" if right[1] == "L" else "FN"
            image = (right[0], "FN" if orient_right == "N" else "N",
                     left[0], "FN" if orient_left == "N" else "N")
            if image in seen:
                continue
            seen.add((left[0], orient_left, right[0], orient_right))
    for left, orient_left, right, orient_right in sorted(seen):
        print(f"  {short(left):<18} {orient_left:<2} | {short(right):<18} {orient_right:<2}")

    print()
    print("Side profiles, npc distance from the edge over a range of y (um)")
    for master in sorted(used) if options.profiles else design_masters:
        width = masters[master]["width"]
        for side in ("L", "R"):
            steps = profile(cells[master], width, side, space)
            print(f"  {short(master):<18} {side}  {format_profile(steps)}")

    # Least padding
    def weight(node):
        return use_count.get(node if isinstance(node, str) else node[0], 0)

    print()
    for scope, edges in (("Library", library_edges), ("Design", design_edges)):
        master_edges = {tuple(sorted((a[0], b[0]))) for a, b in edges}
        master_cover = least_cover(master_edges, weight)
        side_cover = least_cover(set(edges), weight)
        print(f"{scope}: least padding on both sides {len(master_cover)} masters, "
              f"on single sides {len(side_cover)} sides of "
              f"{len({node[0] for node in side_cover})} masters")
        print("  Both sides: " + " ".join(short(name) for name in sorted(master_cover)))
        print("  Single sides: " + " ".join(f"{short(name)}.{side}"
                                             for name, side in sorted(side_cover)))
        if scope == "Design":
            print("  Padded instances: " + str(sum(weight(name) for name in master_cover)))

    # Padding of the flow
    # The placer pads the sides in its own frame, not in the master's, and
    # mirrors cells in x, so a padded master has both sides padded.
    padded = read_padding(options.settings)
    open_pairs = sorted(edge for edge in design_edges
                        if edge[0][0] not in padded and edge[1][0] not in padded)
    print()
    print(f"npc_padding_masters: {' '.join(short(name) for name in sorted(padded))}, "
          f"{len(open_pairs)} violating side pairs of the design left open")
    for node_a, node_b in open_pairs:
        print(f"  {short(node_a[0])}.{node_a[1]} with {short(node_b[0])}.{node_b[1]}")

    # Known pairs
    print()
    missing_known = []
    for master_a, master_b in KNOWN_PAIRS:
        gaps = [gap for edge, gap in conflicts.items()
                if {edge[0][0], edge[1][0]} == {master_a, master_b}]
        status = f"reported, least gap {min(gaps) / 1000:.3f} um" if gaps else "MISSING"
        print(f"Known pair {short(master_a)} with {short(master_b)}: {status}")
        if not gaps:
            missing_known.append(f"{short(master_a)}/{short(master_b)}")

    # Abutting pairs in the placement
    rows = {}
    for name, master, x, y, orient in components:
        if master in cells:
            rows.setdefault(y, []).append((x, x + masters[master]["width"], name, master, orient))
    abutting = 0
    padded_abutting = 0
    risky = []
    for y in sorted(rows):
        row = sorted(rows[y])
        for left, right in zip(row, row[1:]):
            if right[0] < left[1]:
                fail(f"{left[2]} and {right[2]} overlap at y {y / 1000:.3f}")
            if right[0] != left[1]:
                continue
            abutting += 1
            if (left[3] in padded and not cells[right[3]].is_empty()) or \
                    (right[3] in padded and not cells[left[3]].is_empty()):
                padded_abutting += 1
            edge = tuple(sorted(((left[3], FACING_RIGHT[left[4]]), (right[3], FACING_LEFT[right[4]]))))
            if edge in conflicts:
                risky.append((left, right, y, conflicts[edge]))
    print()
    print(f"Placement: {abutting} abutting cell pairs, {padded_abutting} of them with a "
          f"padded master ({', '.join(short(name) for name in sorted(padded))}) beside "
          f"a cell with npc, {len(risky)} predicted to break npc.2")
    for left, right, y, gap in risky[:40]:
        print(f"  {left[2]} ({short(left[3])} {left[4]}) | {right[2]} ({short(right[3])} {right[4]}) "
              f"at ({right[0] / 1000:.3f}, {y / 1000:.3f}) gap {gap / 1000:.3f}")
    if len(risky) > 40:
        print(f"  ... {len(risky) - 40} more")

    print()
    if missing_known:
        fail("known pairs not reported: " + ", ".join(missing_known))
    if open_pairs:
        fail(f"npc_padding_masters leaves {len(open_pairs)} violating side pairs open")
    if risky:
        fail(f"{len(risky)} abutting pairs in {options.def_file} break npc.2")
    print("npc_pairs: PASS")


main()
