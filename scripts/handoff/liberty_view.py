#!/usr/bin/env python3
"""Turn a timing model as the session wrote it into the hand-off Liberty view.

The header says where the model comes from and what its arcs hold. In the shift model each
scan port's arcs are moved into the frame of the test_clk rise that group 0 passes: the
writer measures them from the rise that the port's own group passes, which comes 1.25 ns
later for each group.
"""

import argparse
import json
import sys

import liberty
import views

CORNERS = {'slow': 'SS', 'fast': 'FF'}
SHIFT_CLOCK = 'test_clk'


def offsets(chains_path):
    """Offset in ps of every scan port, from the rise of its group in the chain file."""
    with open(chains_path) as stream:
        definition = json.load(stream)
    rise = {group['group']: group['rise_ns'] for group in definition['groups']}
    found = {}
    for chain in definition['chains']:
        if chain['group'] not in rise:
            raise views.ViewError(f'chain {chain["chain"]} is in group {chain["group"]}, which has no rise')
        found[chain['scan_in']] = ('input', round(rise[chain['group']] * 1000.0, 3))
        found[chain['scan_out']] = ('output', round(rise[chain['group']] * 1000.0, 3))
    if len(found) != 2 * len(definition['chains']) or not found:
        raise views.ViewError('the chain file names a scan port twice')
    return found


def fold(lines, ports):
    moved = {}

    def edit(arc, table, values):
        if arc.pin not in ports:
            return None
        direction, offset = ports[arc.pin]
        if arc.related != SHIFT_CLOCK:
            raise views.ViewError(f'{arc.pin} has an arc from {arc.related}, not from {SHIFT_CLOCK}')
        if direction == 'input' and arc.kind in ('setup_rising', 'hold_rising') \
                and table in ('rise_constraint', 'fall_constraint'):
            step = -offset if arc.kind == 'setup_rising' else offset
        elif direction == 'output' and arc.kind == 'rising_edge' and table in ('cell_rise', 'cell_fall'):
            step = offset
        elif table in ('rise_transition', 'fall_transition') and arc.kind == 'rising_edge':
            return None
        else:
            raise views.ViewError(f'{arc.pin} has a {arc.kind} arc with {table}, which the frame does not cover')
        moved.setdefault(arc.pin, set()).add((arc.kind, arc.early, table))
        return [[value + step for value in row] for row in values]

    liberty.walk(lines, edit)
    # setup and hold, or early and late, each with a rise and a fall table
    for port in ports:
        if len(moved.get(port, ())) != 4:
            raise views.ViewError(f'{port}: {len(moved.get(port, ()))} tables moved, not 4')
    return moved


def convert(text, mode, corner, source, chains):
    lines = text.split('\n')
    if lines and lines[0].startswith('/* generated-by:'):
        lines = lines[1:]
    if not lines or not lines[0].startswith('library ('):
        raise views.ViewError('the model does not start with its library')
    notes = [f'uaru_fec, {mode} mode at {CORNERS[corner]}: timing model for the hand-off.',
             f'Made by flow/handoff_model.tcl and scripts/handoff/liberty_view.py from {source}.',
             'Setup and hold arcs include the OCV derates of the mode\'s constraints. Clock-to-output',
             'and clock tree arcs are nominal, so the chip derates them as it derates its own cells.']
    if mode == 'shift':
        moved = fold(lines, offsets(chains))
        notes += ['Scan ports are timed from the test_clk rise that shift group 0 passes. Group g',
                  'passes the rise 1.25 g ns later, and the arcs of its scan_in and scan_out include',
                  f'that offset ({len(moved)} ports moved).']
    else:
        liberty.walk(lines)
    body = '\n'.join(lines)
    if 'generated-by' in body:
        raise views.ViewError('the model still carries the stamp of the program that wrote it')
    header = '/* ' + '\n   '.join(notes) + ' */'
    return header + '\n' + body


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--raw', required=True)
    parser.add_argument('--mode', required=True, choices=('func', 'shift'))
    parser.add_argument('--corner', required=True, choices=sorted(CORNERS))
    parser.add_argument('--source', required=True, help='file with the line that names the database')
    parser.add_argument('--chains', required=True, help='scan_chains.json of the flow')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        with open(args.raw) as stream:
            text = stream.read()
        with open(args.source) as stream:
            source = stream.read().strip()
        view = convert(text, args.mode, args.corner, source, args.chains)
    except (OSError, ValueError, KeyError, views.ViewError) as error:
        print(f'liberty_view: {args.raw}: {error}', file=sys.stderr)
        return 1
    views.write_text(args.out, view)
    print(f'{args.out}: {args.mode} at {CORNERS[args.corner]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
