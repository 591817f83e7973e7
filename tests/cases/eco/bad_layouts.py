#!/usr/bin/env python3
"""Bad inputs for the base check and the base digest check, made from a GDS and its DEF."""

import argparse
import os
import re
import sys

import klayout.db as db


def standard_cell_instances(top):
    for instance in top.each_inst():
        if instance.cell.name.endswith("_ASAP7_75t_L"):
            yield instance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # one cell moved by a site
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    instance = next(standard_cell_instances(top))
    instance.transform(db.Trans(db.Vector(int(round(0.054 / layout.dbu)), 0)))
    print(f"moved {instance.cell.name} by 0.054 um")
    layout.write(os.path.join(args.out, "moved_cell.gds"))

    # one inverter swapped for a larger one
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    larger = layout.cell("INVx2_ASAP7_75t_L")
    if larger is None:
        sys.exit("bad_layouts: the layout holds no INVx2_ASAP7_75t_L")
    for instance in standard_cell_instances(top):
        if instance.cell.name == "INVx1_ASAP7_75t_L":
            instance.cell_index = larger.cell_index()
            print("swapped an INVx1_ASAP7_75t_L for INVx2_ASAP7_75t_L")
            break
    else:
        sys.exit("bad_layouts: the layout places no INVx1_ASAP7_75t_L")
    layout.write(os.path.join(args.out, "swapped_cell.gds"))

    # a shape on a layer that the kit does not have
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    top.shapes(layout.layer(63, 0)).insert(db.Box(0, 0, 400, 400))
    layout.write(os.path.join(args.out, "unknown_layer.gds"))

    # an LVT implant drawn over an SLVT cell
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    instance = next((instance for instance in top.each_inst() if instance.cell.name.endswith("_ASAP7_75t_SL")), None)
    if instance is None:
        sys.exit("bad_layouts: the layout places no SLVT cell")
    top.shapes(layout.layer(98, 0)).insert(instance.bbox())
    print(f"drew LVT over {instance.cell.name} at {instance.bbox()}")
    layout.write(os.path.join(args.out, "extra_vt.gds"))

    # one component moved by a site in the DEF
    text = open(args.def_file).read()
    start = text.index("\nCOMPONENTS ")
    place = re.compile(r"(\+ PLACED \( )(\d+)( \d+ \))")
    match = place.search(text, start)
    moved = f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}"
    with open(os.path.join(args.out, "moved_component.def"), "w") as out:
        out.write(text[:match.start()] + moved + text[match.end():])
    print(f"moved the component at offset {match.start()} of the DEF by 54 units")


if __name__ == "__main__":
    main()
