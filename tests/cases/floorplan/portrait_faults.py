#!/usr/bin/env python3
"""Bad copies of the portrait outline's placed DEF, one fault each, for the floorplan check."""

import argparse
import os
import re
import sys

MACRO = r'g_bank\\\[{bank}\\\]\.u_bank\.u_sram\.u_macro fakeram_256x64 \+ FIXED \( (\d+) (\d+) \) (\S+) ;'


def move_macro(text, bank, dx=0, dy=0, orient=None):
    pattern = re.compile(MACRO.format(bank=bank))
    match = pattern.search(text)
    if not match:
        raise SystemExit(f'no macro of bank {bank} in the DEF')
    x, y, old = int(match.group(1)) + dx, int(match.group(2)) + dy, match.group(3)
    line = match.group(0).replace(f'( {match.group(1)} {match.group(2)} ) {old}', f'( {x} {y} ) {orient or old}')
    return text[:match.start()] + line + text[match.end():]


def move_pin(text, port, location):
    start = text.index(f'    - {port} + NET {port} ')
    end = text.index(';', start)
    block = re.sub(r'\+ (FIXED|PLACED) \( -?\d+ -?\d+ \)', f'+ FIXED ( {location[0]} {location[1]} )',
                   text[start:end])
    if 'LAYER M4' in block and location[1] < 100:
        block = block.replace('LAYER M4 ( -42 -12 ) ( 42 12 )', 'LAYER M5 ( -12 -42 ) ( 12 42 )')
    return text[:start] + block + text[end:]


# name: the change, and the failure that the check must print for it
FAULTS = {
    'landscape_die': (lambda t: re.sub(r'DIEAREA \( 0 0 \) \( \d+ \d+ \)', 'DIEAREA ( 0 0 ) ( 232092 154710 )', t),
                      'FAIL outline'),
    'macro_off_edge': (lambda t: move_macro(t, 0, dx=1000), 'FAIL 2 macros flush with the west core edge'),
    'rows_close': (lambda t: move_macro(move_macro(t, 2, dy=-12000), 3, dy=-12000),
                   'FAIL west column pair rows'),
    'north_upright': (lambda t: move_macro(t, 4, orient='FN'), 'FAIL west column flips its north pair row only'),
    'scan_pin_beside_macro': (lambda t: move_pin(t, 'scan_in[1]', (42, 100008)), 'pins off their side: scan_in[1]'),
    'test_clk_south': (lambda t: move_pin(t, 'test_clk', (5004, 42)), 'pins off their side: test_clk'),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help="the portrait outline's placed DEF")
    parser.add_argument('--out', required=True, help='folder for the bad copies')
    args = parser.parse_args()
    text = open(args.def_path).read()
    os.makedirs(args.out, exist_ok=True)
    for name, (change, says) in FAULTS.items():
        bad = change(text)
        if bad == text:
            print(f'FAIL {name}: the change found nothing to change')
            return 1
        with open(os.path.join(args.out, name + '.def'), 'w') as out:
            out.write(bad)
        print(f'{name}\t{says}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
