#!/usr/bin/env python3
"""Picture of the static IR drop of one rail over the die, from the voltage of every supply pin.

Each 2 um square of the die shows the worst drop of the pins that stand in it, and each macro
the drop at its own pin. The scale runs from white (no drop) through yellow and red to dark
red at the worst pin of the map, and the bar on the right shows it from bottom to top. Grey
squares hold no pin. The worst drop must equal what the analysis itself reported.
"""

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

import views

BIN_UM = 2
PIXELS_PER_BIN = 4
BAR = 14
MARGIN = 6
EMPTY = (215, 215, 215)
OUTLINE = (70, 70, 70)
BACKGROUND = (255, 255, 255)
SCALE = [(0.0, (255, 255, 255)), (0.35, (255, 230, 90)), (0.7, (235, 90, 30)), (1.0, (110, 0, 0))]


def report(path, net):
    """Supply voltage, worst drop and share of the supply that the analysis printed for net."""
    with open(path) as stream:
        text = stream.read()
    blocks = re.split(r'#+ IR report #+', text)[1:]
    for block in blocks:
        name = re.search(r'^Net\s*:\s*(\S+)', block, re.M)
        if not name or name.group(1) != net:
            continue
        figures = {}
        for key, label in (('supply', 'Supply voltage'), ('worst', 'Worstcase IR drop'),
                           ('percent', 'Percentage drop'), ('power', 'Total power')):
            match = re.search(rf'^{label}\s*:\s*(\S+)', block, re.M)
            if not match:
                raise views.ViewError(f'{path}: no "{label}" for {net}')
            figures[key] = float(match.group(1))
        return figures
    raise views.ViewError(f'{path}: no IR report for {net}')


def read_def(path, macro):
    """Die size and the boxes of the macros named macro, in um."""
    units = None
    die = None
    macros = {}
    size = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif die is None and line.startswith('DIEAREA'):
                numbers = [float(value) for value in re.findall(r'-?\d+', line)]
                die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            elif line.startswith('- ') and f' {macro} ' in line:
                match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
                if not match:
                    raise views.ViewError(f'{path}: no placement on the line of {line.split()[1]}')
                macros[line.split()[1]] = (float(match.group(1)), float(match.group(2)), match.group(3))
            elif line.startswith('NETS') or line.startswith('SPECIALNETS'):
                break
    if units is None or die is None:
        raise views.ViewError(f'{path}: no units or die area')
    if not macros:
        raise views.ViewError(f'{path}: no {macro} placed')
    return units, die, macros


def macro_size(path, macro):
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf'MACRO {re.escape(macro)}\b.*?SIZE ([\d.]+) BY ([\d.]+)', text, re.S)
    if not match:
        raise views.ViewError(f'{path}: no size of {macro}')
    return float(match.group(1)), float(match.group(2))


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return SCALE[-1][1]


def write_png(path, pixels, note):
    height = len(pixels)
    width = len(pixels[0])
    raw = b''.join(b'\x00' + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    data = (b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
            + chunk(b'tEXt', b'Comment\x00' + note.encode('latin-1'))
            + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))
    with open(path + '.new', 'wb') as stream:
        stream.write(data)
    os.replace(path + '.new', path)


def draw(args):
    figures = report(args.log, args.net)
    units, die, macros = read_def(args.def_file, args.macro)
    width_um, height_um = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    macro_width, macro_height = macro_size(args.macro_lef, args.macro)
    columns, rows = math.ceil(width_um / BIN_UM), math.ceil(height_um / BIN_UM)
    grid = [[None] * columns for _ in range(rows)]
    worst = (-1.0, None)
    count = 0
    macro_drop = {}
    with open(args.csv) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row['Voltage'])
            drop = (figures['supply'] - voltage) if args.net == 'VDD' else voltage
            count += 1
            if drop > worst[0]:
                worst = (drop, row)
            name = row['Instance']
            if name in macros:
                macro_drop[name] = max(drop, macro_drop.get(name, 0.0))
                continue
            column = min(int(float(row['X location']) / BIN_UM), columns - 1)
            line = min(int(float(row['Y location']) / BIN_UM), rows - 1)
            grid[line][column] = drop if grid[line][column] is None else max(grid[line][column], drop)
    if not count:
        raise views.ViewError(f'{args.csv} holds no pin')
    if set(macro_drop) != set(macros):
        raise views.ViewError(f'{len(set(macros) - set(macro_drop))} macros have no voltage in {args.csv}')
    # The analysis prints three significant digits.
    if abs(worst[0] - figures['worst']) > 0.005 * figures['worst'] + 1e-6:
        raise views.ViewError(f'worst drop {worst[0] * 1000:.3f} mV in {args.csv}, '
                              f'{figures["worst"] * 1000:.3f} mV in {args.log}')

    boxes = []
    for name, (x, y, orientation) in macros.items():
        across, up = (macro_height, macro_width) if orientation in ('E', 'W', 'FE', 'FW') else (macro_width, macro_height)
        left, bottom = x / units, y / units
        boxes.append((left, bottom, left + across, bottom + up))
        for line in range(int(bottom / BIN_UM), min(math.ceil((bottom + up) / BIN_UM), rows)):
            for column in range(int(left / BIN_UM), min(math.ceil((left + across) / BIN_UM), columns)):
                grid[line][column] = macro_drop[name]

    scale = worst[0]
    map_width, map_height = columns * PIXELS_PER_BIN, rows * PIXELS_PER_BIN
    pixels_per_um = PIXELS_PER_BIN / BIN_UM
    width = MARGIN + map_width + MARGIN + BAR + MARGIN
    height = MARGIN + map_height + MARGIN
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for line in range(rows):
        for column in range(columns):
            value = grid[line][column]
            shade = EMPTY if value is None else colour(value / scale)
            for dy in range(PIXELS_PER_BIN):
                y = MARGIN + map_height - 1 - (line * PIXELS_PER_BIN + dy)
                for dx in range(PIXELS_PER_BIN):
                    pixels[y][MARGIN + column * PIXELS_PER_BIN + dx] = shade
    for left, bottom, right, top in boxes + [(0.0, 0.0, width_um, height_um)]:
        x0, x1 = MARGIN + round(left * pixels_per_um), MARGIN + round(right * pixels_per_um) - 1
        y0, y1 = MARGIN + map_height - round(top * pixels_per_um), MARGIN + map_height - round(bottom * pixels_per_um) - 1
        for x in range(max(x0, MARGIN), min(x1, MARGIN + map_width - 1) + 1):
            pixels[max(y0, MARGIN)][x] = OUTLINE
            pixels[min(y1, MARGIN + map_height - 1)][x] = OUTLINE
        for y in range(max(y0, MARGIN), min(y1, MARGIN + map_height - 1) + 1):
            pixels[y][max(x0, MARGIN)] = OUTLINE
            pixels[y][min(x1, MARGIN + map_width - 1)] = OUTLINE
    bar_left = MARGIN + map_width + MARGIN
    for y in range(map_height):
        shade = colour(1.0 - y / (map_height - 1))
        for x in range(BAR):
            pixels[MARGIN + y][bar_left + x] = shade
    write_png(args.out, pixels, f'{args.name}: static IR drop, made by scripts/handoff/ir_map.py')

    drop_mv = worst[0] * 1000
    share = figures['percent']
    where = worst[1]
    print(f'FIGURE {args.name}_mv {drop_mv:.2f}')
    print(f'FIGURE {args.name}_pct {share:.2f}')
    print(f'{args.name}: worst {drop_mv:.2f} mV ({share:.2f}% of the supply) at {where["Instance"]}/{where["Terminal"]} '
          f'({float(where["X location"]):.1f}, {float(where["Y location"]):.1f}) um, {count} pins, '
          f'{figures["power"] * 1000:.1f} mW, {args.out} {width} x {height}')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--name', required=True, help='name of the map in the figures it prints')
    parser.add_argument('--net', required=True, choices=('VDD', 'VSS'))
    parser.add_argument('--csv', required=True, help='voltage of every supply pin')
    parser.add_argument('--log', required=True, help='log of the analysis with its IR report')
    parser.add_argument('--def', dest='def_file', required=True, help='the routed DEF, for die and macros')
    parser.add_argument('--macro', default='fakeram_256x64')
    parser.add_argument('--macro-lef', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        return draw(args)
    except (OSError, ValueError, KeyError, views.ViewError) as error:
        print(f'FAIL ir_map {args.name}: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
