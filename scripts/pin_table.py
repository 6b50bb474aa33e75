#!/usr/bin/env python3
# =============================================================================
# pin_table.py
# Pin tables of a routed DEF for the integration notes
# =============================================================================

import argparse
import hashlib
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

SIDES = ("west", "north", "east", "south")

BEGIN_MARK = ".. pin table begin"
END_MARK   = ".. pin table end"

PIN_START = re.compile(r"^- (\S+)$")
SHAPE     = re.compile(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PLACEMENT = re.compile(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)$")
KEYWORD   = re.compile(r"\+ (NET|DIRECTION|USE) (\S+)")


class DefError(Exception):
    pass


# =============================================================================
# DEF reader
# =============================================================================

def statements(text):
    """Splits the PINS section into pin statements, each a list of clauses."""
    section = re.search(r"^PINS (\d+) ;\s*$(.*?)^END PINS\s*$", text, re.M | re.S)
    if section is None:
        raise DefError("no PINS section")
    declared = int(section.group(1))
    pins = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        clauses = re.split(r" (?=\+ )", statement)
        pins.append(clauses)
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(pins)} read")
    return pins


def parse_pin(clauses):
    head = PIN_START.match(clauses[0])
    if head is None:
        raise DefError(f"pin statement not read: {clauses[0][:80]}")
    name = head.group(1)
    attributes = {}
    for clause in clauses[1:]:
        found = KEYWORD.fullmatch(clause)
        if found:
            attributes[found.group(1)] = found.group(2)

    # Shapes of each port, moved by the port's own placement
    placed = []
    shapes = []
    for clause in clauses[1:]:
        if clause == "+ PORT":
            if shapes:
                raise DefError(f"{name}: port without placement")
            continue
        if clause == "+ SPECIAL" or KEYWORD.fullmatch(clause):
            continue
        shape = SHAPE.match(clause)
        if shape:
            layer = shape.group(1)
            x0, y0, x1, y1 = (int(value) for value in shape.group(2, 3, 4, 5))
            shapes.append((layer, x0, y0, x1, y1))
            continue
        placement = PLACEMENT.match(clause)
        if placement:
            if placement.group(4) != "N":
                raise DefError(f"{name}: orientation {placement.group(4)} is not handled")
            if not shapes:
                raise DefError(f"{name}: placement without a shape")
            x, y = int(placement.group(2)), int(placement.group(3))
            placed.extend((layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in shapes)
            shapes = []
            continue
        raise DefError(f"{name}: clause not read: {clause[:80]}")
    if shapes:
        raise DefError(f"{name}: shape without placement")
    if not placed:
        raise DefError(f"{name}: no placed shape")
    if "DIRECTION" not in attributes:
        raise DefError(f"{name}: no direction")
    return {
        "name": name,
        "direction": attributes["DIRECTION"].lower(),
        "use": attributes.get("USE", "SIGNAL"),
        "shapes": placed,
    }


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if units is None or die is None or design is None:
        raise DefError("no UNITS, DIEAREA or DESIGN line")
    pins = [parse_pin(clauses) for clauses in statements(text)]
    return {
        "design": design.group(1),
        "dbu": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "pins": pins,
        "sha256": hashlib.sha256(text.encode()).hexdigest(),
    }


# =============================================================================
# Sides and positions
# =============================================================================

def side_of(shape, die):
    _, x0, y0, x1, y1 = shape
    die_x0, die_y0, die_x1, die_y1 = die
    touches = []
    if x0 == die_x0:
        touches.append("west")
    if x1 == die_x1:
        touches.append("east")
    if y0 == die_y0:
        touches.append("south")
    if y1 == die_y1:
        touches.append("north")
    if len(touches) != 1:
        raise DefError(f"shape {shape} touches {len(touches)} die edges")
    return touches[0]


def along_edge(side, x, y):
    """Sort key: west and east from north to south, north and south from west to east."""
    return -y if side in ("west", "east") else x


def micron(value, dbu):
    return f"{value / dbu:.3f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def signal_rows(design):
    dbu = design["dbu"]
    rows = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise DefError(f"{pin['name']}: {len(pin['shapes'])} shapes, one expected")
        shape = pin["shapes"][0]
        layer, x0, y0, x1, y1 = shape
        side = side_of(shape, design["die"])
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        rows.append({
            "key": (SIDES.index(side), along_edge(side, x, y), natural(pin["name"])),
            "cells": [
                pin["name"],
                pin["direction"],
                side,
                layer,
                f"{micron(x1 - x0, dbu)} x {micron(y1 - y0, dbu)}",
                micron(x, dbu),
                micron(y, dbu),
            ],
        })
    if not rows:
        raise DefError("no signal pin")
    rows.sort(key=lambda row: row["key"])
    return [row["cells"] for row in rows]


def supply_rows(design):
    """One row a supply net and side; shapes at one place count once."""
    dbu = design["dbu"]
    places = defaultdict(set)
    layers = defaultdict(set)
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            layer, x0, y0, x1, y1 = shape
            side = side_of(shape, design["die"])
            centre = (y0 + y1) // 2 if side in ("west", "east") else (x0 + x1) // 2
            width = (y1 - y0) if side in ("west", "east") else (x1 - x0)
            places[(pin["name"], side)].add((centre, width))
            layers[(pin["name"], side)].add(layer)
    if not places:
        raise DefError("no supply pin")
    rows = []
    for (net, side), found in sorted(places.items(), key=lambda item: (item[0][0], SIDES.index(item[0][1]))):
        centres = sorted(centre for centre, _ in found)
        widths = sorted({width for _, width in found})
        steps = sorted({later - earlier for earlier, later in zip(centres, centres[1:])})
        pitch = micron(steps[0], dbu) if len(steps) == 1 else "varies" if steps else ""
        rows.append([
            net,
            side,
            ", ".join(sorted(layers[(net, side)])),
            str(len(centres)),
            ", ".join(micron(width, dbu) for width in widths),
            micron(centres[0], dbu),
            micron(centres[-1], dbu),
            pitch,
        ])
    return rows


# =============================================================================
# Tables
# =============================================================================

def rst_table(header, rows):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def tables(design):
    signals = signal_rows(design)
    supplies = supply_rows(design)
    lines = [f".. Generated by scripts/pin_table.py from DEF {design['sha256'][:16]}, do not edit", ""]
    lines += textwrap.wrap("The signal pins are listed below by side, in their order along each edge, "
                           "with the size and the centre of each pin shape.", 78) + [""]
    lines += rst_table(["Pin", "Dir", "Side", "Layer", "Shape um", "x um", "y um"], signals)
    lines += [""] + textwrap.wrap("The supply pins are listed below by net and side, with the width of each "
                                  "pin along the edge and the centres of the first and last pin.", 78) + [""]
    lines += rst_table(["Net", "Side", "Layer", "Pins", "Width um", "First um", "Last um", "Pitch um"], supplies)
    return lines, len(signals)


def update(document, lines):
    try:
        text = Path(document).read_text()
    except OSError as error:
        raise DefError(f"cannot read {document}: {error.strerror}")
    begin = text.find(BEGIN_MARK + "\n")
    end = text.find(END_MARK + "\n")
    if text.count(BEGIN_MARK + "\n") != 1 or text.count(END_MARK + "\n") != 1 or end < begin:
        raise DefError(f"{document} must hold the line '{BEGIN_MARK}' once, and '{END_MARK}' once after it")
    head = text[:begin]
    tail = text[end + len(END_MARK) + 1:]
    Path(document).write_text(head + BEGIN_MARK + "\n\n" + "\n".join(lines) + "\n\n" + END_MARK + "\n" + tail)


def main():
    parser = argparse.ArgumentParser(description="Pin tables of a routed DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--update", metavar="RST", help="replace the tables between the markers of this document")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
        lines, count = tables(design)
        if arguments.update:
            update(arguments.update, lines)
            print(f"pin_table: {count} signal pins of {design['design']} written to {arguments.update}")
        else:
            print("\n".join(lines))
    except DefError as error:
        print(f"pin_table: ERROR: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
