#!/usr/bin/env python3
# =============================================================================
# signoff_current.py
# Files against the inputs of the last sign-off run
# =============================================================================

import argparse
import hashlib
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--as", dest="key", help="input name to compare against, default the file's path")
    parser.add_argument("file")
    args = parser.parse_args()

    try:
        with open(args.report) as channel:
            inputs = json.load(channel)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  cannot read the inputs of {args.report}: {error}")
        return 1

    key = args.key or args.file
    if key not in inputs:
        print(f"FAIL  {key} is not an input of {args.report}")
        return 1

    digest = hashlib.sha256()
    try:
        with open(args.file, "rb") as channel:
            for block in iter(lambda: channel.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        print(f"FAIL  cannot read {args.file}: {error}")
        return 1

    if digest.hexdigest() != inputs[key]:
        print(f"FAIL  {args.file} differs from the {key} that {args.report} signed off")
        return 1
    print(f"PASS  {args.file} is the {key} that {args.report} signed off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
