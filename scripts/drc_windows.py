"""Counts the distinct DRC windows that one or more sign-off runs checked.

Each sign-off DRC folder holds one GDS clip per window (windowN.gds). A clip keeps the die's
extent and the whole length of the straps and rails that cross it, and the cells around its window
as well. Its window is the one, in the die's grid of windows of at most 10 um (24 by 16 on this
die), that holds the centres of most of the clip's shapes smaller than a window. Runs with other
seeds are joined, and --map draws the joined windows, north at the top. Clips are read by
JOBS processes (default 4).

    python3 scripts/drc_windows.py [--map] [--jobs JOBS] FOLDER [FOLDER ...]
"""
import collections
import glob
import math
import multiprocessing
import os
import sys

import klayout.db as db


class ClipError(Exception):
    pass


def clip_window(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise ClipError(f'{path} has no top cell')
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
        raise ClipError(f'{path} has no shape smaller than a window')
    ranked = counts.most_common(2)
    if len(ranked) > 1 and ranked[1][1] == ranked[0][1]:
        raise ClipError(f'{path}: windows {ranked[0][0]} and {ranked[1][0]} hold as many shapes')
    return ranked[0][0], (columns, rows)


def clips(folder):
    paths = sorted(glob.glob(os.path.join(folder, 'window*.gds')))
    if not paths:
        raise SystemExit(f'FAIL no window clips in {folder}')
    return paths


def main():
    arguments = sys.argv[1:]
    draw = '--map' in arguments
    if draw:
        arguments.remove('--map')
    jobs = 4
    if '--jobs' in arguments:
        position = arguments.index('--jobs')
        jobs = int(arguments[position + 1])
        del arguments[position:position + 2]
    folders = arguments
    if not folders:
        raise SystemExit(__doc__)
    paths = {folder: clips(folder) for folder in folders}
    everything = [path for folder in folders for path in paths[folder]]
    try:
        with multiprocessing.Pool(jobs) as pool:
            placed = dict(zip(everything, pool.map(clip_window, everything)))
    except ClipError as error:
        raise SystemExit(f'FAIL {error}')
    grids = {grid for _, grid in placed.values()}
    if len(grids) != 1:
        raise SystemExit(f'FAIL the clips have different grids: {sorted(grids)}')
    union = set()
    for folder in folders:
        own = {placed[path][0] for path in paths[folder]}
        union |= own
        print(f'{folder}: {len(own)} windows')
    columns, rows = grids.pop()
    print(f'distinct windows: {len(union)} of {columns * rows}')
    if draw:
        for row in reversed(range(rows)):
            print(''.join('#' if (column, row) in union else '.' for column in range(columns)))


if __name__ == '__main__':
    main()
