#!/usr/bin/env python3
"""Design description of a speed grade: design.json with the clk period of the grade."""

import argparse
import json
import sys

NOTE = "written by scripts/grade_design.py from {source}; edit {source} and run make grade-design"


def grade(source, period_ns):
    design = json.load(open(source))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"FAIL {source}: expected one clock on port clk, found {len(clocks)}")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    source_note = design.pop("generated", None)
    note = NOTE.format(source=source)
    if source_note:
        note += f" ({source} is {source_note})"
    return {"generated": note, **design}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail when --out differs from what would be written")
    args = parser.parse_args()

    text = json.dumps(grade(args.source, args.period_ns), indent=2) + "\n"
    if args.check:
        try:
            current = open(args.out).read()
        except OSError as error:
            sys.exit(f"FAIL {args.out}: {error}")
        if current != text:
            sys.exit(f"FAIL {args.out} is stale against {args.source}: run make grade-design")
        print(f"{args.out} matches {args.source} at clk {args.period_ns} ns")
        return
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
