#!/usr/bin/env python3
"""Design description of a metal-only ECO: design.json with the fix's patched RTL and bench entries."""

import argparse
import json
import sys


def eco_design(source, eco, rtl_folder):
    design = json.load(open(source))
    changes = json.load(open(f"{eco}/bench.json"))
    note = (f"written by scripts/eco_design.py from {source} and {eco}/bench.json; "
            f"edit those and run make eco-design")

    # RTL from the patched copy that make metal-eco-rtl writes
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            sys.exit(f"FAIL {source}: {name} is not under rtl/")
        files.append(f"{rtl_folder}/{name[len('rtl/'):]}")
    design["files"] = files

    # Bench entries that the fix changes, each named exactly
    entries = design["bench"]["plusargs"]
    for old, new in changes["replace"].items():
        if entries.count(old) != 1:
            sys.exit(f"FAIL {eco}/bench.json: entry {old!r} is not in {source} exactly once")
        entries[entries.index(old)] = new
    return {"generated": note, **{key: value for key, value in design.items() if key != "generated"}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="design.json")
    parser.add_argument("--eco", required=True, help="the fix's folder, eco/NAME")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail when --out differs from what would be written")
    args = parser.parse_args()

    text = json.dumps(eco_design(args.source, args.eco, args.rtl), indent=2) + "\n"
    if args.check:
        try:
            current = open(args.out).read()
        except OSError as error:
            sys.exit(f"FAIL {args.out}: {error}")
        if current != text:
            sys.exit(f"FAIL {args.out} is stale against {args.source} and {args.eco}: run make eco-design")
        print(f"{args.out} matches {args.source} and {args.eco}")
        return
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
