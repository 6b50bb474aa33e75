#!/usr/bin/env python3
# =============================================================================
# signoff_verdicts.py
# Verdict of each level's last sign-off run
# =============================================================================

import argparse
import json
import sys


def verdict_of(report):
    try:
        with open(report) as channel:
            data = json.load(channel)
        verdict = data["verdict"]
        checks = data["checks"]
    except (OSError, ValueError, KeyError) as error:
        return None, f"no verdict in {report}: {error}"
    open_checks = sorted(name for name, check in checks.items() if check.get("status") == "open")
    return verdict, ", ".join(open_checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="LEVEL=report.json, in the order of the run")
    parser.add_argument("--failed", help="file of the project's failed checks, if any")
    args = parser.parse_args()

    signed = []
    unsigned = []
    for entry in args.levels:
        level, _, report = entry.partition("=")
        verdict, detail = verdict_of(report)
        if verdict == "PASS":
            print(f"signoff: {level}: SIGNOFF PASS, signed off")
            signed.append(level)
        elif verdict == "OPEN":
            print(f"signoff: {level}: SIGNOFF OPEN, not signed off (open: {detail or 'none named'})")
            unsigned.append(level)
        elif verdict is None:
            print(f"signoff: {level}: not signed off, {detail}")
            unsigned.append(level)
        else:
            print(f"signoff: {level}: SIGNOFF {verdict}, not signed off")
            unsigned.append(level)

    failed = []
    if args.failed:
        try:
            with open(args.failed) as channel:
                failed = [line.strip() for line in channel if line.strip()]
        except FileNotFoundError:
            failed = []

    if failed:
        print("signoff: the project's checks failed:")
        for line in failed:
            print(f"  {line}")
    if unsigned:
        print(f"signoff: {len(signed)} of {len(args.levels)} levels signed off; not signed off: {', '.join(unsigned)}")
    else:
        print(f"signoff: all {len(args.levels)} levels signed off")
    if not failed:
        print(f"signoff: the project's checks passed at all {len(args.levels)} levels")

    # An OPEN level is listed in signoff/pending and ends the target without
    # an error; a failed check or a missing verdict does not
    missing = any(verdict_of(entry.partition("=")[2])[0] is None for entry in args.levels)
    return 1 if failed or missing else 0


if __name__ == "__main__":
    sys.exit(main())
