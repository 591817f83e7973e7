"""Counts the distinct DRC windows that one or more sign-off runs checked.

Each sign-off DRC folder holds one GDS clip per window (windowN.gds). A clip keeps the die's
extent and the whole length of the straps and rails that cross it, so a window is found from the
layers that the clip holds only near it: the median centre of the layers narrower than two windows
gives its column, that of the layers lower than two windows its row, in the die's grid of windows of
at most 10 um (24 by 16 on this die). A single layer is not enough, since one with a lone shape
near the clip's edge points to the next window. Runs with other seeds are joined.

    python3 scripts/drc_windows.py FOLDER [FOLDER ...]
"""
import glob
import math
import os
import statistics
import sys

import klayout.db as db


def windows(folder):
    found = set()
    paths = sorted(glob.glob(os.path.join(folder, 'window*.gds')))
    if not paths:
        raise SystemExit(f'FAIL no window clips in {folder}')
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            raise SystemExit(f'FAIL {path} has no top cell')
        die = top.dbbox()
        columns = math.ceil(die.width() / 10.0 - 1e-9)
        rows = math.ceil(die.height() / 10.0 - 1e-9)
        width = die.width() / columns
        height = die.height() / rows
        boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        boxes = [box for box in boxes if not box.empty() and box != die]
        xs = [box.center().x for box in boxes if box.width() < 2 * width]
        ys = [box.center().y for box in boxes if box.height() < 2 * height]
        if not xs or not ys:
            raise SystemExit(f'FAIL {path} has no layer confined to one window')
        found.add((int(statistics.median(xs) / width), int(statistics.median(ys) / height)))
    return found, columns * rows


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    union = set()
    total = 0
    for folder in sys.argv[1:]:
        own, total = windows(folder)
        union |= own
        print(f'{folder}: {len(own)} windows')
    print(f'distinct windows: {len(union)} of {total}')


if __name__ == '__main__':
    main()
