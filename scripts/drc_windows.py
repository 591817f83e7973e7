"""Counts the distinct DRC windows that one or more sign-off runs checked.

Each sign-off DRC folder holds one GDS clip per window (windowN.gds). A clip keeps the die's
extent and the whole length of the straps and rails that cross it, and the cells around its window
as well. Its window is the one, in the die's grid of windows of at most 10 um (24 by 16 on this
die), that holds the centres of most of the clip's shapes smaller than a window. Runs with other
seeds are joined, and --map draws the joined windows, north at the top.

    python3 scripts/drc_windows.py [--map] FOLDER [FOLDER ...]
"""
import collections
import glob
import math
import os
import sys

import klayout.db as db


def clip_window(path):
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
    counts = collections.Counter()
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() < width and box.height() < height:
                centre = box.center()
                counts[(int((centre.x - die.left) / width), int((centre.y - die.bottom) / height))] += 1
            shapes.next()
    if not counts:
        raise SystemExit(f'FAIL {path} has no shape smaller than a window')
    ranked = counts.most_common(2)
    if len(ranked) > 1 and ranked[1][1] == ranked[0][1]:
        raise SystemExit(f'FAIL {path}: windows {ranked[0][0]} and {ranked[1][0]} hold as many shapes')
    return ranked[0][0], (columns, rows)


def windows(folder):
    paths = sorted(glob.glob(os.path.join(folder, 'window*.gds')))
    if not paths:
        raise SystemExit(f'FAIL no window clips in {folder}')
    found = set()
    grid = None
    for path in paths:
        window, grid = clip_window(path)
        found.add(window)
    return found, grid


def main():
    arguments = sys.argv[1:]
    draw = '--map' in arguments
    folders = [argument for argument in arguments if argument != '--map']
    if not folders:
        raise SystemExit(__doc__)
    union = set()
    grid = None
    for folder in folders:
        own, own_grid = windows(folder)
        if grid is not None and own_grid != grid:
            raise SystemExit(f'FAIL {folder} has a grid of {own_grid}, the others {grid}')
        grid = own_grid
        union |= own
        print(f'{folder}: {len(own)} windows')
    columns, rows = grid
    print(f'distinct windows: {len(union)} of {columns * rows}')
    if draw:
        for row in reversed(range(rows)):
            print(''.join('#' if (column, row) in union else '.' for column in range(columns)))


if __name__ == '__main__':
    main()
