#!/usr/bin/env python3
# =============================================================================
# handoff_signoff.py
# Sign-off figures and parasitics for the hand-off views
# =============================================================================

import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

MODES = ("func", "shift")
DELAY = re.compile(r"^set_(?:input|output)_delay\s.*-clock \[get_clocks \{([^}]+)\}\]")
REFERENCE = re.compile(r"\s-reference_pin \[get_pins \{([^}]+)\}\]")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tcl_dict(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_dict(item)}" for key, item in value.items()) + "}"
    if isinstance(value, float):
        return repr(value)
    return "{" + value + "}" if re.search(r"[\s\[\]$\\\"]", str(value)) else str(value)


def references(sdc_file):
    try:
        lines = sdc_file.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {sdc_file}: {error}")
    pins = {}
    for line in lines:
        delay = DELAY.match(line)
        reference = REFERENCE.search(line)
        if delay and reference:
            pins.setdefault(delay.group(1), set()).add(reference.group(1))
    for clock, found in pins.items():
        if len(found) != 1:
            fail(f"{sdc_file} counts the budgets of {clock} from {len(found)} registers")
    if not pins:
        fail(f"{sdc_file} holds no port delay with a reference pin")
    return {clock: found.pop() for clock, found in pins.items()}


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off output folder of the run")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, as the repository names it")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True, help="hand-off folder")
args = parser.parse_args()

signoff = Path(args.signoff)
report_file = signoff / "report.json"
try:
    report = json.loads(report_file.read_text())
    figures = report["figures"]
    inputs = report["inputs"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read {report_file}: {error}")
# A level whose failures all stand in signoff/pending (verdict OPEN) still
# hands off its best routed database, marked as not signed off
if report.get("verdict") == "OPEN":
    print(f"NOTE  {report_file} has the verdict OPEN: the views are of a layout that is not signed off,"
          " and signoff/pending lists what failed")
elif report.get("verdict") != "PASS":
    fail(f"{report_file} has the verdict {report.get('verdict')}, not PASS")

# The parasitics belong to this layout only while the DEF is the one that
# sign-off read
if args.def_file not in inputs:
    fail(f"{report_file} holds no hash of {args.def_file}")
if not Path(args.def_file).is_file() or sha256(args.def_file) != inputs[args.def_file]:
    fail(f"{args.def_file} differs from the DEF that sign-off timed")
print(f"PASS  {args.def_file} is the DEF that sign-off timed")

# Parasitics
out = Path(args.out)
for corner in args.corners:
    spef = signoff / "parasitics" / f"{corner}.spef"
    if not spef.is_file() or spef.stat().st_size == 0:
        fail(f"{spef} is missing or empty")
    target = out / f"{args.design}.{corner}.spef"
    shutil.copyfile(spef, target)
    print(f"PASS  {target} copied from {spef}")

# Figures
# Worst slack, mean clock arrival and reference pins of every mode and
# corner. The reference pins come from the constraints as sign-off's timer
# held them, which it writes out beside its reports.
found = {}
for mode in MODES:
    for corner in args.corners:
        entry = {}
        for side in ("setup", "hold"):
            name = f"{side}_slack_{mode}_{corner}_ns"
            if name not in figures:
                fail(f"{report_file} has no figure {name}")
            entry[side] = float(figures[name])
        prefix = "clock_arrival_"
        suffix = f"_{mode}_{corner}_ns"
        entry["means"] = {name[len(prefix):-len(suffix)]: float(value) for name, value in figures.items()
                          if name.startswith(prefix) and name.endswith(suffix)}
        if not entry["means"]:
            fail(f"{report_file} has no clock arrival for {mode} at {corner}")
        entry["references"] = references(signoff / "timing" / mode / corner / "effective.sdc")
        found.setdefault(mode, {})[corner] = entry

work = out / "work"
work.mkdir(parents=True, exist_ok=True)
(work / "signoff.tcl").write_text(tcl_dict(found)[1:-1] + "\n")
print(f"PASS  sign-off figures of {len(args.corners)} corners in {work / 'signoff.tcl'}")
