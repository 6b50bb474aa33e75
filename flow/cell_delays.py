#!/usr/bin/env python3
# =============================================================================
# cell_delays.py
# Negative cell delays in SDF files
# =============================================================================

"""List every cell arc (IOPATH) of the given SDF files with a negative delay.

    python3 flow/cell_delays.py [--out FILE] SDF...

A value written with a minus sign counts as negative, -0.000 too, since the
gate-level simulator clamps what it reads as negative. Each arc found is one
line "INSTANCE CELLTYPE FROM TO VALUE FILE", worst first, to FILE or the
standard output. Exit status: 0 with none found, 1 with some found, 2 when a
file cannot be read, holds no cell arc, or has an IOPATH that the script
cannot parse.
"""

import argparse
import re
import sys

TRIPLE = re.compile(r"\((-?[0-9.]*):(-?[0-9.]*):(-?[0-9.]*)\)")
IOPATH = re.compile(r"\(IOPATH\s+(\((?:pos|neg)edge\s+\S+\)|\S+)\s+(\S+)\s+(.*)$")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*([^)]*)\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]*)"\)')


def scan(path):
    """Return (arcs, negatives) of one SDF file; raise ValueError on a bad line."""
    arcs = 0
    negatives = []
    celltype = instance = None
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            match = CELLTYPE.match(line)
            if match:
                celltype, instance = match.group(1), None
                continue
            match = INSTANCE.match(line)
            if match:
                instance = match.group(1)
                continue
            if "(IOPATH" not in line:
                continue
            match = IOPATH.search(line)
            triples = TRIPLE.findall(match.group(3)) if match else []
            values = [value for triple in triples for value in triple if value != ""]
            if not values or celltype is None or instance is None:
                raise ValueError(f"{path}:{number}: cannot parse {line.strip()}")
            for value in values:
                float(value)
            arcs += 1
            negative = [value for value in values if value.startswith("-")]
            if negative:
                worst = min(negative, key=float)
                negatives.append((float(worst), instance, celltype,
                                  match.group(1), match.group(2), worst, path))
    return arcs, negatives


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", help="file for the list, else the standard output")
    parser.add_argument("sdf", nargs="+")
    args = parser.parse_args()

    found = []
    for path in args.sdf:
        try:
            arcs, negatives = scan(path)
        except (OSError, ValueError) as error:
            print(f"cell_delays: {error}", file=sys.stderr)
            return 2
        if arcs == 0:
            print(f"cell_delays: {path} holds no cell arc", file=sys.stderr)
            return 2
        print(f"cell_delays: {path}: {arcs} cell arcs, {len(negatives)} with a negative delay",
              file=sys.stderr)
        found.extend(negatives)

    lines = [" ".join(entry[1:]) for entry in sorted(found)]
    text = "".join(line + "\n" for line in lines)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
