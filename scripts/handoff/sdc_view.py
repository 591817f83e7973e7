#!/usr/bin/env python3
"""Turn the constraints that the timing session wrote into the hand-off SDC of one mode.

Commands that differ only in their ports or pins are joined into one, whole buses are
written as NAME[*], the drivers lose the name of the slow library so that the file serves
both corners, and the header says where the file comes from.
"""

import argparse
import re
import sys

import views

OBJECTS = re.compile(r'^(?P<head>.*?)\s+\[(?P<kind>get_ports|get_pins) \{(?P<name>[^{}\s]+)\}\]$')
NUMBER = re.compile(r'^-?\d+\.\d+$')
GROUPED = {'set_input_delay', 'set_output_delay', 'set_load', 'set_driving_cell', 'set_case_analysis',
           'set_input_transition', 'set_max_transition', 'set_max_capacitance', 'set_max_fanout'}
SECTIONS = {'Timing Constraints': 'timing', 'Environment': 'environment', 'Design Rules': 'design rules'}


def logical_lines(text):
    lines = []
    pending = ''
    for line in text.splitlines():
        if line.endswith('\\'):
            pending += line[:-1].rstrip() + ' '
            continue
        lines.append(pending + line.strip() if pending else line)
        pending = ''
    if pending:
        raise views.ViewError('the file ends inside a continued line')
    return lines


def tidy(head):
    words = head.split()
    if words and words[0] == 'set_driving_cell' and '-library' in words:
        at = words.index('-library')
        del words[at:at + 2]
    words = [word.rstrip('0').rstrip('.') if NUMBER.match(word) else word for word in words]
    return ' '.join(words)


def object_list(kind, names, bus_bits):
    names = sorted(set(names), key=views.natural_key)
    if kind == 'get_ports':
        for bus, bits in bus_bits.items():
            if bits <= set(names):
                names = [name for name in names if name not in bits] + [f'{bus}[*]']
        names = sorted(names, key=views.natural_key)
    return f'[{kind} {{{" ".join(names)}}}]'


def convert(text, ports, references, mode, source):
    bus_bits = {bus: bits for bus, bits in views.buses(ports).items()}
    body = []
    groups = {}
    commands = 0
    for line in logical_lines(text):
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith('#'):
            label = stripped.lstrip('#').strip()
            if label in SECTIONS:
                body.append(('label', SECTIONS[label]))
            continue
        commands += 1
        match = OBJECTS.match(stripped)
        if not match or stripped.split()[0] not in GROUPED:
            body.append(('line', tidy(stripped)))
            continue
        key = (tidy(match.group('head')), match.group('kind'))
        if key not in groups:
            groups[key] = []
            body.append(('group', key))
        groups[key].append(match.group('name'))
    if not commands:
        raise views.ViewError('no constraint in the file')
    if not any(kind == 'line' and value.startswith('create_clock') for kind, value in body):
        raise views.ViewError('no clock in the file')

    out = [f'# uaru_fec, {mode} mode: constraints for the hand-off',
           f'# Made by flow/handoff_sdc.tcl and scripts/handoff/sdc_view.py from {source}.',
           '# Times are in ps and loads in fF.']
    rows = [row for row in references if row[0] == mode]
    if rows:
        out += ['#',
                '# Port budgets count from the clock arrival at the -reference_pin register, the one',
                '# nearest the mean arrival over its clock\'s registers. Arrivals in ps, midway between',
                '# early and late:',
                '#']
        seen = []
        for _, clock, pin, _, _, _ in rows:
            if (clock, pin) not in seen:
                seen.append((clock, pin))
        for clock, pin in seen:
            figures = {corner: (arrival, mean) for m, c, p, corner, arrival, mean in rows if (c, p) == (clock, pin)}
            slow, fast = figures.get('slow'), figures.get('fast')
            if not slow or not fast:
                raise views.ViewError(f'{mode}: {clock} at {pin} lacks a corner')
            out.append(f'#   {clock}: {pin}')
            out.append(f'#     SS {slow[0]} (mean {slow[1]}), FF {fast[0]} (mean {fast[1]})')
    out.append('')
    body = [entry for index, entry in enumerate(body)
            if entry[0] != 'label' or (index + 1 < len(body) and body[index + 1][0] != 'label')]
    for kind, value in body:
        if kind == 'label':
            out += ['', f'# {value}']
        elif kind == 'line':
            out.append(value)
        else:
            head, objects = value
            out.append(f'{head} {object_list(objects, groups[value], bus_bits)}')
    return '\n'.join(out) + '\n'


def read_references(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 6 or fields[3] not in ('slow', 'fast'):
                raise views.ViewError(f'{path}:{number}: cannot read {line.strip()!r}')
            rows.append(tuple(fields))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--raw', required=True, help='SDC as the timing session wrote it')
    parser.add_argument('--ports', required=True)
    parser.add_argument('--references', required=True)
    parser.add_argument('--mode', required=True)
    parser.add_argument('--source', required=True, help='file with the line that names the database')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        with open(args.raw) as stream:
            text = stream.read()
        with open(args.source) as stream:
            source = stream.read().strip()
        view = convert(text, views.read_ports(args.ports), read_references(args.references), args.mode, source)
    except (OSError, views.ViewError) as error:
        print(f'sdc_view: {error}', file=sys.stderr)
        return 1
    views.write_text(args.out, view)
    print(f'{args.out}: {view.count(chr(10))} lines')
    return 0


if __name__ == '__main__':
    sys.exit(main())
